#!/usr/bin/env python3
"""Writes the [frozen] table of an ECO's sign-off configuration from the cell lists of its layout stage.

usage: eco_frozen.py CELLS_TXT START_DEF OUT_TOML
"""

import sys

REASON = ("the ECO keeps the release's ports, pins, pin order, outline, placement and clock tree; the new "
          "flip-flops join the tree on leaf nets of the core clock, the removed gates drive nothing once the changed "
          "cones are rewired, and the moved cells were resized by timing repair and legalized")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip())
    cells, start, out = sys.argv[1:]
    groups = {"flop_added": [], "removed": [], "moved": []}
    with open(cells) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] in groups:
                groups[words[0]].append(words[1])
    if not groups["flop_added"] or not groups["removed"]:
        sys.exit(f"eco_frozen: {cells} lists no added flip-flop or no removed cell")

    lines = [f"# written by scripts/eco_frozen.py from {cells}; make eco1-frozen renews it", "[frozen]",
             f'start = "{start}"',
             'keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]', "except = ["]
    titles = {"flop_added": "new flip-flops of the clock tree", "removed": "gates that drive nothing after the patch",
              "moved": "cells resized and legalized by timing repair"}
    for kind, names in groups.items():
        lines.append(f"  # {titles[kind]}: {len(names)}")
        lines.extend(f'  "{name}",' for name in sorted(names))
    lines += ["]", f'reason = "{REASON}"']
    with open(out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"eco_frozen: {len(groups['flop_added'])} flip-flops, {len(groups['removed'])} removed, "
          f"{len(groups['moved'])} moved")


if __name__ == "__main__":
    main()
