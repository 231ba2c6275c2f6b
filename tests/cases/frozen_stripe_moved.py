# fails with: layer/M8
import re
import sys

# The first M8 stripe of VDD moved up by 1 um, as a grid edit on the ECO's layout would.
NET = "VDD"
SHIFT_UM = 1.0

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
shift = round(SHIFT_UM * scale)

start = text.index("\nSPECIALNETS ")
end = text.index("\nEND SPECIALNETS")
net = text.index(f"\n    - {NET} ", start, end)
stripe = re.compile(r"(M8 \d+ \+ SHAPE STRIPE \( )(-?\d+) (-?\d+)( \) \( )(\*|-?\d+) (\*|-?\d+)( \))")
match = stripe.search(text, net, end)
if not match:
    sys.exit(f"no M8 stripe of {NET} in {source}")


def moved(value):
    return value if value == "*" else str(int(value) + shift)


x0, y0, x1, y1 = match.group(2), match.group(3), match.group(5), match.group(6)
edited = f"{match.group(1)}{x0} {moved(y0)}{match.group(4)}{x1} {moved(y1)}{match.group(7)}"
open(target, "w").write(text[:match.start()] + edited + text[match.end():])
print(f"{NET} M8 stripe at y {int(y0) / scale:.3f} um moved to {(int(y0) + shift) / scale:.3f} um")
