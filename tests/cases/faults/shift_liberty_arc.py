#!/usr/bin/env python3
# ============================================================================
# shift_liberty_arc.py : deliberate fault, one setup arc made longer
# ============================================================================

# Adds a fixed delay to every value of one input pin's setup tables in a
# Liberty view, in place. The read-back check must then fail on the port
# group's setup slack against sign-off.

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Lengthen the setup arc of one Liberty pin")
    parser.add_argument("liberty", nargs="?", default="build/views/hobby_ilp_SS.lib")
    parser.add_argument("--pin", default="px_valid")
    parser.add_argument("--add-ps", type=float, default=25.0)
    args = parser.parse_args()

    with open(args.liberty) as stream:
        lines = stream.read().split("\n")
    inside_pin = inside_setup = False
    changed = 0
    for index, line in enumerate(lines):
        stripped = line.strip()
        if stripped.startswith("pin("):
            inside_pin = stripped == f'pin("{args.pin}") {{'
            inside_setup = False
        elif inside_pin and stripped.startswith("timing_type"):
            inside_setup = stripped == "timing_type : setup_rising;"
        elif inside_pin and inside_setup and '"' in stripped and re.search(r"\d", stripped):
            def shifted(match):
                return ",".join(f"{float(value) + args.add_ps:g}" for value in match.group(1).split(","))
            lines[index] = re.sub(r'"([-\d.,e]+)"', lambda match: '"' + shifted(match) + '"', line)
            changed += 1
    if not changed:
        sys.exit(f"shift_liberty_arc: no setup table of pin {args.pin} in {args.liberty}")
    with open(args.liberty, "w") as stream:
        stream.write("\n".join(lines))
    print(f"shift_liberty_arc: {changed} table rows of {args.pin} moved by {args.add_ps:g} ps in {args.liberty}")


if __name__ == "__main__":
    main()
