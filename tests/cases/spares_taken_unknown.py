# fails with: taken: spare_032_xor2_1 is not a spare of the layout
import shutil
import sys

# The change's list names a second XOR2 in cluster 032, which has only one.
TAKEN = "spare_032_xor2_0"
UNKNOWN = "spare_032_xor2_1"

source, target, listing = sys.argv[1], sys.argv[2], sys.argv[3]
shutil.copyfile(source, target)

lines = open(listing).read().split("\n")
rows = [number for number, line in enumerate(lines) if line.split()[2:3] == [TAKEN]]
if not rows:
    sys.exit(f"{TAKEN} is not in {listing}")
words = lines[rows[0]].split(" ")
lines[rows[0]] = " ".join(UNKNOWN if word == TAKEN else word for word in words)
open(listing, "w").write("\n".join(lines))
print(f"{TAKEN} listed as {UNKNOWN}")
