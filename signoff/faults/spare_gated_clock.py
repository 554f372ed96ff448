import re
import sys

# DELIBERATE TEST BUG
# The first spare flop's clock pin leaves its register leaf in the routed DEF for the output of a clock gate, as if
# the spare had been joined to the nearest leaf whatever its kind.
def_file = sys.argv[1]
with open(def_file) as source:
    text = source.read()
nets = text.index("\nNETS ")
gates = set(re.findall(r"^\s*- (\S+) ICG\w+", text[:nets], re.M))
pin = re.search(r" \( (spare_\w+_flop\d) CLK \)", text[nets:])
if not gates or pin is None:
    sys.exit(f"no clock gate or no spare flop in {def_file}")
text = text[:nets + pin.start()] + text[nets + pin.end():]
nets = text.index("\nNETS ")
for gate in sorted(gates):
    output = re.search(r"\( " + re.escape(gate) + r" GCLK \)", text[nets:])
    if output is not None:
        break
else:
    sys.exit(f"no clock gate output on a net in {def_file}")
at = nets + output.end()
text = text[:at] + f" ( {pin.group(1)} CLK )" + text[at:]
with open(def_file, "w") as target:
    target.write(text)
print(f"moved {pin.group(1)}/CLK onto the output of clock gate {gate}")
