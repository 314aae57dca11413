#!/usr/bin/env python3
# ============================================================================
# compare_clock_arrival.py : clock insertion delay against a reference layout
# ============================================================================

import argparse
import re
import sys

TABLE = "Clock insertion delay"
CLOCKS = ("clk_core", "pclk")
CORNERS = ("SS", "TT", "FF")
JUDGED_CORNERS = ("SS", "FF")
LIMIT_PS = 5.0

JUDGED = (("Netlist and SPEF (ps)", "netlist and SPEF"), ("Sign-off (ps)", "sign-off"))
RANGE = "Liberty min - max (ps)"
NUMBER = re.compile(r"^-?(\d{1,3}(,\d{3})+|\d+)(\.\d+)?$")


def number(text):
    text = text.strip()
    if not NUMBER.match(text):
        raise ValueError(f"'{text}' is not a number")
    return float(text.replace(",", ""))


def table_lines(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    heads = [index for index, line in enumerate(lines) if line.strip() == f".. table:: {TABLE}"]
    if len(heads) != 1:
        raise ValueError(f"{path}: {len(heads)} tables named '{TABLE}', one expected")
    rules = []
    index = heads[0] + 1
    while index < len(lines) and not lines[index].strip():
        index += 1
    for index in range(index, len(lines)):
        stripped = lines[index].strip()
        if stripped and set(stripped) <= {"=", " "}:
            rules.append(index)
            if len(rules) == 3:
                break
        elif not stripped or not rules:
            break
    if len(rules) != 3:
        raise ValueError(f"{path}: table '{TABLE}' is not a closed simple table")
    return lines, rules


def read_rows(path):
    lines, (top, middle, bottom) = table_lines(path)

    # Column spans from the top rule
    spans = [match.span() for match in re.finditer(r"=+", lines[top])]
    starts = [start for start, _ in spans] + [None]

    def cells(line):
        return [line[starts[column]:starts[column + 1]].strip() for column in range(len(spans))]

    header = cells(lines[top + 1])
    needed = ["Clock", "Corner", RANGE] + [title for title, _ in JUDGED]
    missing = [title for title in needed if title not in header]
    if missing:
        raise ValueError(f"{path}: table '{TABLE}' has no column {', '.join(missing)}")
    position = {title: header.index(title) for title in needed}

    rows = {}
    for index in range(middle + 1, bottom):
        if not lines[index].strip():
            continue
        values = cells(lines[index])
        key = (values[position["Clock"]], values[position["Corner"]])
        if key in rows:
            raise ValueError(f"{path}: row {key[0]} {key[1]} appears twice")
        try:
            bounds = values[position[RANGE]].split(" - ")
            if len(bounds) != 2:
                raise ValueError(f"'{values[position[RANGE]]}' is not a range")
            row = {"min": number(bounds[0]), "max": number(bounds[1])}
            for title, name in JUDGED:
                row[name] = number(values[position[title]])
        except ValueError as error:
            raise ValueError(f"{path}: row {key[0]} {key[1]} line {index + 1}: {error}") from None
        rows[key] = row

    absent = [f"{clock} {corner}" for clock in CLOCKS for corner in CORNERS if (clock, corner) not in rows]
    if absent:
        raise ValueError(f"{path}: no row for {', '.join(absent)}")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Compare the clock insertion delay of two views checks")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()

    try:
        reference = read_rows(args.reference)
        candidate = read_rows(args.candidate)
    except (OSError, ValueError) as error:
        print(f"clock-match: FAIL, {error}")
        return 1

    print(f"clock-match: reference {args.reference}")
    print(f"clock-match: candidate {args.candidate}")
    print()
    layout = "{:<9} {:<7} {:<17} {:>10} {:>10} {:>11} {:>6}  {}"
    print(layout.format("Clock", "Corner", "Figure (ps)", "Reference", "Candidate", "Difference", "Limit", "Result"))
    print(layout.format("-" * 9, "-" * 7, "-" * 17, "-" * 10, "-" * 10, "-" * 11, "-" * 6, "-" * 10).rstrip())

    failures = []
    judged = 0
    for clock in CLOCKS:
        for corner in CORNERS:
            before = reference[(clock, corner)]
            after = candidate[(clock, corner)]
            figures = [(name, True) for _, name in JUDGED] + [("Liberty min", False), ("Liberty max", False)]
            for name, is_arrival in figures:
                key = name.split()[-1] if name.startswith("Liberty") else name
                difference = round(after[key] - before[key], 3)
                limit = f"{LIMIT_PS:.1f}"
                if not is_arrival:
                    result, limit = "record", "-"
                elif corner not in JUDGED_CORNERS:
                    result, limit = "not judged", "-"
                else:
                    judged += 1
                    result = "pass" if abs(difference) <= LIMIT_PS else "FAIL"
                    if result == "FAIL":
                        failures.append(f"{clock} {corner} {name} {difference:+.1f} ps")
                print(layout.format(clock, corner, name, f"{before[key]:.1f}", f"{after[key]:.1f}",
                                    f"{difference:+.1f}", limit, result))

    print()
    if failures:
        print(f"clock-match: FAIL {len(failures)} of {judged} arrivals over {LIMIT_PS:.1f} ps: {', '.join(failures)}")
        return 1
    print(f"clock-match: {judged} arrivals at SS and FF within {LIMIT_PS:.1f} ps of the reference")
    print("clock-match: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
