#!/usr/bin/env python3
# ============================================================================
# grade_design.py : design file of a speed grade
# ============================================================================

import json
import sys


def main(design_path, period_ns):
    design = json.load(open(design_path))
    for clock in design["clocks"]:
        if clock["port"] == "clk_core":
            clock["period_ns"] = period_ns
            clock["target_ns"] = period_ns
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: grade_design.py DESIGN_JSON PERIOD_NS")
    main(sys.argv[1], float(sys.argv[2]))
