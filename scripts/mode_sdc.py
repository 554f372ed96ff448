import re
import sys

# usage: mode_sdc.py SOURCE MODE REFERENCE OUT [PERIOD_PS]
source, mode, reference_file, out_file = sys.argv[1:5]
period = sys.argv[5] if len(sys.argv) > 5 else None
text = open(source).read()
reference = open(reference_file).read().strip()

# The functional period is chosen by one block that reads PERIOD_PS, which is replaced by the grade's period where
# one is given, and kept as it stands otherwise.
period_choice = re.compile(r"^if \{!\[info exists PERIOD_PS\]\} \{\n.*?\n\}\n", re.M | re.S)
if len(period_choice.findall(text)) != 1:
    sys.exit(f"mode_sdc: {source} does not choose PERIOD_PS in one block")
if period is not None:
    text = period_choice.sub(f"set PERIOD_PS {int(period)}\n", text)

# The mode is chosen by the first block that sets SIGNOFF_MODE, which is replaced by the fixed mode.
choice = re.compile(r"^if \{!\[info exists SIGNOFF_MODE\]\} \{\n.*?\n\}\n", re.M | re.S)
if len(choice.findall(text)) != 1:
    sys.exit(f"mode_sdc: {source} does not choose SIGNOFF_MODE in one block")
text = choice.sub(f"set SIGNOFF_MODE {mode}\n", text)

# The choice of the port budgets' reference (a register named as PORT_REFERENCE, or the helper that finds the one
# nearest the mean) is replaced by the reference that it gave on the routed layout.
helper = re.compile(r"^source \S*sdc\.tcl\n", re.M)
reference_choice = re.compile(r"^# The port budgets count from the register nearest.*?^if \{\[info exists PORT_REFERENCE\].*?"
                              r"^\} else \{\n\s*set outside \[at_mean_arrival clk\]\n\}\n", re.M | re.S)
if len(helper.findall(text)) != 1 or len(reference_choice.findall(text)) != 1 or not reference.startswith("-clock clk"):
    sys.exit(f"mode_sdc: {source} or {reference_file} does not name the port reference as expected")
text = helper.sub("", text)
text = reference_choice.sub("set outside {" + reference + "}\n", text)
with open(out_file, "w") as sdc:
    fixed = f"the mode fixed to {mode}" + (f" and the period to {int(period)} ps" if period is not None else "")
    sdc.write(f"# Written by make handoff from {source} with {fixed}\n")
    sdc.write(text)
