# fails with: base_layers
import re
import sys

# A spare that the change left free, moved right by one placement site.
SPARE = "spare_040_nand2_0"

source, target = sys.argv[1], sys.argv[2]
if len(sys.argv) > 3:
    taken = [line.split()[2] for line in open(sys.argv[3]).read().split("\n\n")[0].splitlines()[1:]]
    if SPARE in taken:
        sys.exit(f"{SPARE} is taken in {sys.argv[3]}, so pick a free spare")

text = open(source).read()
scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
site = int(re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+) ", text, re.M).group(1))

placed = re.compile(rf"(\n\s*- {SPARE} \S+ \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))")
match = placed.search(text)
if not match:
    sys.exit(f"no placed cell {SPARE} in {source}")
x = int(match.group(2))
edited = f"{match.group(1)}{x + site} {match.group(3)}{match.group(4)}"
open(target, "w").write(text[:match.start()] + edited + text[match.end():])
print(f"{SPARE} moved from x {x / scale:.3f} um to {(x + site) / scale:.3f} um")
