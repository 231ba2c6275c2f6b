# fails with: spare: spare_032_nand2_0 A is on metal_next0, which no spare tie cell drives
import sys

# A spare that the change left free, in a cluster that the change took from, with one input
# moved from its tie net onto a net of the change.
SPARE = "spare_032_nand2_0"
PIN = "A"
TIE_NET = "spare_032_low"
NET = "metal_next0"

source, target = sys.argv[1], sys.argv[2]
if len(sys.argv) > 3:
    taken = [line.split()[2] for line in open(sys.argv[3]).read().split("\n\n")[0].splitlines()[1:]]
    if SPARE in taken:
        sys.exit(f"{SPARE} is taken in {sys.argv[3]}, so pick a free spare")

text = open(source).read()
start = text.index("\nNETS ")
end = text.index("\nEND NETS")
nets = text[start:end]
member = f" ( {SPARE} {PIN} )"

# off the tie net
head = nets.index(f"\n    - {TIE_NET} ")
if nets.find(member, head, nets.index(";", head)) < 0:
    sys.exit(f"{SPARE} {PIN} is not on {TIE_NET} in {source}")
at = nets.index(member, head)
nets = nets[:at] + nets[at + len(member):]

# onto the net of the change
head = nets.find(f"\n    - {NET} ")
if head < 0:
    sys.exit(f"no net {NET} in {source}")
at = head + len(f"\n    - {NET}")
nets = nets[:at] + member + nets[at:]

open(target, "w").write(text[:start] + nets + text[end:])
print(f"{SPARE} {PIN} moved from {TIE_NET} to {NET}")
