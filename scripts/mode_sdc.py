import re
import sys

source, mode, out_file = sys.argv[1:]
text = open(source).read()

# The mode is chosen by the first block that sets SIGNOFF_MODE, which is replaced by the fixed mode.
choice = re.compile(r"^if \{!\[info exists SIGNOFF_MODE\]\} \{\n.*?\n\}\n", re.M | re.S)
if len(choice.findall(text)) != 1:
    sys.exit(f"mode_sdc: {source} does not choose SIGNOFF_MODE in one block")
text = choice.sub(f"set SIGNOFF_MODE {mode}\n", text)
with open(out_file, "w") as sdc:
    sdc.write(f"# Written by make handoff from {source} with the mode fixed to {mode}\n")
    sdc.write(text)
