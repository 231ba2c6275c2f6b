#!/usr/bin/env python3
"""Explains each random-run failure of the form 'line L beat K holds H in the DRAM, the last write was W'.

For every such line in the logs, finds the single extra flip that, added to the bench's planned uncorrectable
flip (bits 0 and 1 of the beat's first 40-bit word), makes the SEC-DED decoder return H in place of W as a
corrected word. The code's columns are read from the bench package. Exits 1 if a failure has no such flip.
"""

import glob
import re
import sys


def columns(package):
    text = open(package).read()
    block = re.search(r"COLUMNS \[32\] = '\{(.*?)\};", text, re.S).group(1)
    return [int(value, 16) for value in re.findall(r"8'h([0-9a-f]{2})", block)]


def main():
    package, logs = sys.argv[1], sys.argv[2:]
    code = columns(package)
    if len(code) != 32:
        sys.exit("triple_errors.py: no 32 code columns in " + package)

    def check(data):
        bits = 0
        for i in range(32):
            if data >> i & 1:
                bits ^= code[i]
        return bits

    def decode(word):
        data = word & 0xFFFFFFFF
        syndrome = (word >> 32) ^ check(data)
        if syndrome in code:
            return data ^ (1 << code.index(syndrome))
        return data if syndrome in [0] + [1 << i for i in range(8)] else None

    pattern = re.compile(r"BENCH FAIL cycle (\d+): line 0x(\w+) beat (\d) holds 0x(\w+) in the DRAM, the last write was 0x(\w+)")
    found = unexplained = 0
    paths = sorted(set(sum((glob.glob(log) for log in logs), [])))
    if not paths:
        sys.exit("triple_errors.py: no logs match " + " ".join(logs))
    for path in paths:
        match = pattern.search(open(path, errors="replace").read())
        if not match:
            continue
        found += 1
        cycle, line, beat, held, written = match.groups()
        held, written = int(held, 16), int(written, 16)
        low_held, low_written = held & 0xFFFFFFFF, written & 0xFFFFFFFF
        flips = []
        if held >> 32 == written >> 32:
            word = (check(low_written) << 32 | low_written) ^ 0b11
            flips = [bit for bit in range(2, 40) if decode(word ^ (1 << bit)) == low_held]
        if not flips:
            unexplained += 1
        print(f"{path}: line 0x{line} beat {beat}, data differs in 0x{low_held ^ low_written:08x}, "
              f"third flip at {' or '.join(map(str, flips)) if flips else 'none: not a triple error'}")
    print(f"{found} data failures, {found - unexplained} explained by a third flip in the planned word")
    sys.exit(1 if unexplained else 0)


if __name__ == "__main__":
    main()
