import re
import sys

# one west pin to the south edge, on the south pins' layer, so that only its edge is wrong
PIN = "adc_sample[5]"
SOUTH_SHAPE = ("M5", "RECT  80.01 0 80.034 0.3 ;")

source, target = sys.argv[1], sys.argv[2]
with open(source) as file:
    text = file.read()

block = re.search(r"  PIN %s\n.*?  END %s\n" % (re.escape(PIN), re.escape(PIN)), text, re.S)
if block is None:
    print(f"moved pin: no pin {PIN} in {source}")
    sys.exit(1)
moved = re.sub(r"LAYER \S+ ;", f"LAYER {SOUTH_SHAPE[0]} ;", block.group(0))
moved = re.sub(r"RECT [^;]*;", SOUTH_SHAPE[1], moved)
with open(target, "w") as file:
    file.write(text[:block.start()] + moved + text[block.end():])
print(f"moved pin: {PIN} moved to the south edge in {target}")
