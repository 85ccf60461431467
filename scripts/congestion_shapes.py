# Global-route overflow boxes from a congestion report, as shapes for scripts/layout_image.py
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: congestion_shapes.py CONGESTION_REPORT > SHAPES")

count = 0
with open(sys.argv[1]) as report:
    for line in report:
        match = re.search(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)", line)
        if match:
            x0, y0, x1, y1 = (round(float(value) * 1000) for value in match.groups())
            print("congestion", x0, y0, x1, y1)
            count += 1
if count == 0:
    sys.exit(f"no overflow boxes in {sys.argv[1]}")
