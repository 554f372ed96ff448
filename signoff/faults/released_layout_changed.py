import re
import sys

# DELIBERATE TEST BUG
# One cell of a released routed layout moved by a site, as a rebuild from changed files would leave it.
def_file = sys.argv[1]
with open(def_file) as source:
    text = source.read()
match = re.search(r"^( *- \S+ \S+ \+ PLACED \( )(\d+) ", text, re.MULTILINE)
if match is None:
    sys.exit(f"no placed cell in {def_file}")
moved = f"{match.group(1)}{int(match.group(2)) + 54} "
with open(def_file, "w") as target:
    target.write(text[:match.start()] + moved + text[match.end():])
print(f"moved one cell in {def_file}")
