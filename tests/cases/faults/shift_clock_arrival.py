#!/usr/bin/env python3
# ============================================================================
# shift_clock_arrival.py : deliberate fault, later clock arrival in a report
# ============================================================================

# Adds a delay to the register arrival of one clock at one corner in the
# clock insertion delay table of a views check report, in place. The
# netlist and SPEF figure, the sign-off figure or both are moved, and each
# keeps its column, so the report still reads as a table.

import argparse
import re
import sys

COLUMNS = {"netlist": ["Netlist and SPEF (ps)"], "signoff": ["Sign-off (ps)"],
           "both": ["Netlist and SPEF (ps)", "Sign-off (ps)"]}


def main():
    parser = argparse.ArgumentParser(description="Shift one clock arrival in a views check report")
    parser.add_argument("report")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--ps", type=float, default=6.0)
    parser.add_argument("--column", choices=sorted(COLUMNS), default="both")
    args = parser.parse_args()

    with open(args.report) as handle:
        lines = handle.read().split("\n")
    try:
        head = lines.index(".. table:: Clock insertion delay")
    except ValueError:
        sys.exit("clock fault: no clock insertion delay table")
    rules = [index for index in range(head + 1, min(head + 40, len(lines)))
             if lines[index].strip() and set(lines[index].strip()) <= {"=", " "}][:3]
    if len(rules) != 3:
        sys.exit("clock fault: clock insertion delay table not closed")
    spans = [match.span() for match in re.finditer(r"=+", lines[rules[0]])]
    header = [lines[rules[0] + 1][start:end].strip() for start, end in spans]

    for index in range(rules[1] + 1, rules[2]):
        line = lines[index]
        fields = [line[start:end].strip() for start, end in spans]
        if fields[:2] != [args.clock, args.corner]:
            continue
        for title in COLUMNS[args.column]:
            start, end = spans[header.index(title)]
            value = float(fields[header.index(title)].replace(",", ""))
            text = f"{value + args.ps:.1f}"
            if len(text) > end - start:
                sys.exit(f"clock fault: {text} does not fit the column {title}")
            line = line[:start] + text.ljust(end - start) + line[end:]
            print(f"clock fault: {args.clock} {args.corner} {title} {value:.1f} to {text}")
        lines[index] = line
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines))
        return
    sys.exit(f"clock fault: no row {args.clock} {args.corner}")


if __name__ == "__main__":
    main()
