import re
import sys

source, mode, reference_file, out_file = sys.argv[1:]
text = open(source).read()
reference = open(reference_file).read().strip()

# The mode is chosen by the first block that sets SIGNOFF_MODE, which is replaced by the fixed mode.
choice = re.compile(r"^if \{!\[info exists SIGNOFF_MODE\]\} \{\n.*?\n\}\n", re.M | re.S)
if len(choice.findall(text)) != 1:
    sys.exit(f"mode_sdc: {source} does not choose SIGNOFF_MODE in one block")
text = choice.sub(f"set SIGNOFF_MODE {mode}\n", text)

# The helper that finds the port budgets' reference is replaced by the reference it found on the routed layout.
helper = re.compile(r"^source \S*sdc\.tcl\n", re.M)
arrival = re.compile(r"\[at_mean_arrival clk\]")
if len(helper.findall(text)) != 1 or not arrival.search(text) or not reference.startswith("-clock clk"):
    sys.exit(f"mode_sdc: {source} or {reference_file} does not name the port reference as expected")
text = helper.sub("", text)
text = arrival.sub("{" + reference + "}", text)
with open(out_file, "w") as sdc:
    sdc.write(f"# Written by make handoff from {source} with the mode fixed to {mode}\n")
    sdc.write(text)
