#!/usr/bin/env python3
# ============================================================================
# move_lef_pin.py : deliberate fault, one abstract pin on the wrong side
# ============================================================================

# Mirrors the shapes of one pin of the LEF abstract about the outline's
# vertical centre line, in place, so that a west pin lands on the east edge.
# The read-back check must then fail on the pin's side and shape.

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Move one LEF pin to the opposite side")
    parser.add_argument("lef", nargs="?", default="build/views/hobby_ilp.lef")
    parser.add_argument("--pin", default="px_valid")
    args = parser.parse_args()

    with open(args.lef) as stream:
        lines = stream.read().split("\n")
    width = None
    inside = False
    moved = 0
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["SIZE"]:
            width = float(words[1])
        elif words[:2] == ["PIN", args.pin]:
            inside = True
        elif words[:2] == ["END", args.pin]:
            inside = False
        elif inside and words[:1] == ["RECT"] and width is not None:
            x1, y1, x2, y2 = (float(word) for word in words[1:5])
            indent = re.match(r"\s*", line).group(0)
            lines[index] = f"{indent}RECT  {width - x2:g} {y1:g} {width - x1:g} {y2:g} ;"
            moved += 1
    if not moved:
        sys.exit(f"move_lef_pin: no shapes of pin {args.pin} in {args.lef}")
    with open(args.lef, "w") as stream:
        stream.write("\n".join(lines))
    print(f"move_lef_pin: {moved} shapes of {args.pin} mirrored in {args.lef}")


if __name__ == "__main__":
    main()
