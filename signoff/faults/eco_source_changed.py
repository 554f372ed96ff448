import sys

# DELIBERATE TEST BUG
# Release 1.4's status change made in release 1.1's source too: the revision field read 1 in the RTL that releases
# 1.1 to 1.3 and the grade are built from.
rtl_file = sys.argv[1]
with open(rtl_file) as source:
    text = source.read()
old = "assign status_word = {6'd0,"
if old not in text:
    sys.exit(f"no status word assignment in {rtl_file}")
with open(rtl_file, "w") as target:
    target.write(text.replace(old, "assign status_word = {4'd1, 2'd0,"))
print(f"set the revision field in {rtl_file}")
