# fails with: distance: registers out of reach
import re
import sys

# The cluster taken out. It must be the only one within the spare distance of some
# control registers, so pick it again whenever the spare stage moves its clusters.
CLUSTER = 36

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
stem = f"spare_{CLUSTER:03d}_"

# its cells
start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS")
components, removed = re.subn(rf"\n\s*- {stem}\S+ [^;]*;", "", text[start:end])
if not removed:
    sys.exit(f"no cell named {stem}* in {source}")
components = re.sub(r"COMPONENTS \d+", lambda match: f"COMPONENTS {int(match.group(0).split()[1]) - removed}", components, count=1)
text = text[:start] + components + text[end:]

# their pins, and the nets left with none
start = text.index("\nNETS ")
end = text.index("\nEND NETS")
kept = []
dropped = 0
for statement in text[start:end].split(";"):
    edited = re.sub(rf"\(\s*{stem}\S+\s+\S+\s*\)\s?", "", statement)
    if edited != statement and re.match(r"\s*- \S+", edited) and not re.search(r"\(", re.split(r"\s\+\s", edited, maxsplit=1)[0]):
        dropped += 1
        continue
    kept.append(edited)
nets = ";".join(kept)
nets = re.sub(r"NETS \d+", lambda match: f"NETS {int(match.group(0).split()[1]) - dropped}", nets, count=1)
text = text[:start] + nets + text[end:]

open(target, "w").write(text)
print(f"{removed} cells and {dropped} nets of cluster {CLUSTER:03d} taken out")
