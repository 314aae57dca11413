#!/usr/bin/env python3
# ============================================================================
# sweep_compare.py : where a mutant's sweep first reads a bit elsewhere
# ============================================================================

import re
import sys

ROW = re.compile(r"^NOTE: sweep phase (\S+) row (\d+): offsets (-?\d+) to (-?\d+), (\d+) failed$")
SEEN = re.compile(r"^NOTE: sweep phase (\S+) row (\d+): bit first read (\S*)$")
READS = {"r": "at once", "f": "in the fourth cycle", "e": "after the event", ".": "never"}


def read_sweep(path):
    rows, seen = {}, {}
    for line in open(path):
        match = ROW.match(line.rstrip("\n"))
        if match:
            rows[match[1], match[2]] = int(match[3])
        match = SEEN.match(line.rstrip("\n"))
        if match:
            seen[match[1], match[2]] = match[3]
    if not seen or set(rows) != set(seen):
        sys.exit("sweep_compare: %s holds no complete sweep" % path)
    return rows, seen


def main(design_log, mutant_log):
    rows, design = read_sweep(design_log)
    _, mutant = read_sweep(mutant_log)
    if set(design) != set(mutant):
        sys.exit("sweep_compare: the two sweeps ran other phases or rows")

    moved = {}
    for key in sorted(design):
        if len(design[key]) != len(mutant[key]):
            sys.exit("sweep_compare: phase %s row %s ran other offsets" % key)
        for index, (before, after) in enumerate(zip(design[key], mutant[key])):
            if before != after:
                moved.setdefault((key[1], before, after), []).append((key[0], rows[key] + index))

    if not moved:
        print("sweep_compare: no bit is first read elsewhere")
        return 1
    for (row, before, after), places in sorted(moved.items()):
        offsets = sorted({offset for _, offset in places})
        phases = len({phase for phase, _ in places})
        print("sweep_compare: row %s, bit first read %s instead of %s, %d offsets at %d phases (%s cycles from the clear)"
              % (row, READS[after], READS[before], len(places), phases, ", ".join(str(o) for o in offsets)))
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: sweep_compare.py DESIGN_LOG MUTANT_LOG")
    sys.exit(main(sys.argv[1], sys.argv[2]))
