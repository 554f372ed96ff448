import sys

# DELIBERATE TEST BUG
# Release 1.5's mirrored query SRAMs made in the released top's floorplan script, which releases 1.0 to 1.4 and the
# grade read: the case that the released files' digests guard.
script = sys.argv[1]
with open(script) as source:
    text = source.read()
old = "-location [list [snap [expr {$x + $query_centre}] $grid] $sram_y] -orientation R0 -exact"
if old not in text:
    sys.exit(f"no query SRAM placement in {script}")
with open(script, "w") as target:
    target.write(text.replace(old, old.replace("-orientation R0", "-orientation MY")))
print(f"query SRAMs mirrored in {script}")
