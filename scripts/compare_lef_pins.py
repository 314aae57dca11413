#!/usr/bin/env python3
# ============================================================================
# compare_lef_pins.py : size and pins of two abstracts
# ============================================================================

import argparse
import re
import sys


def read_abstract(path):
    size = None
    pins = {}
    pin = None
    layer = None
    in_obstruction = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (words[1], words[3])
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "PIN" and not in_obstruction:
            pin = words[1]
            pins[pin] = {"direction": None, "use": None, "shapes": []}
        elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin is not None and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            numbers = re.findall(r"-?[0-9.]+", line)
            pins[pin]["shapes"].append((layer, tuple(float(value) for value in numbers[:4])))
    if size is None:
        raise ValueError(f"{path}: no SIZE")
    if not pins:
        raise ValueError(f"{path}: no PIN")
    for entry in pins.values():
        entry["shapes"].sort()
    return size, pins


def main():
    parser = argparse.ArgumentParser(description="Compare the size and pins of two LEF abstracts")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()

    try:
        reference_size, reference_pins = read_abstract(args.reference)
        size, pins = read_abstract(args.candidate)
    except (OSError, ValueError) as error:
        print(f"compare_lef_pins: FAIL, {error}")
        return 1

    problems = []
    if size != reference_size:
        problems.append(f"size {size[0]} x {size[1]}, reference {reference_size[0]} x {reference_size[1]}")
    for name in sorted(set(reference_pins) | set(pins)):
        if name not in pins:
            problems.append(f"pin {name} missing")
        elif name not in reference_pins:
            problems.append(f"pin {name} not in the reference")
        elif pins[name] != reference_pins[name]:
            problems.append(f"pin {name} differs: {pins[name]} against {reference_pins[name]}")

    print(f"compare_lef_pins: {len(pins)} pins, size {size[0]} x {size[1]}, against {args.reference}")
    for problem in problems[:20]:
        print(f"compare_lef_pins: {problem}")
    if problems:
        print(f"compare_lef_pins: FAIL, {len(problems)} differences")
        return 1
    print("compare_lef_pins: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
