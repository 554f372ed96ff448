import re
import sys

# DELIBERATE TEST BUG
# The first input of a spare gate on its island's low tie leaves the tie net in the routed DEF, as if a spare had
# been left floating.
def_file = sys.argv[1]
with open(def_file) as source:
    text = source.read()
match = re.search(r"( \( (spare_\w+_nand2\d) (\w+) \))", text[text.index("\nNETS "):])
if match is None:
    sys.exit(f"no spare NAND2 input on a net in {def_file}")
start = text.index("\nNETS ") + match.start(1)
text = text[:start] + text[start + len(match.group(1)):]
with open(def_file, "w") as target:
    target.write(text)
print(f"took {match.group(2)}/{match.group(3)} off its tie net")
