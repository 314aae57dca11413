#!/usr/bin/env python3
# ============================================================================
# eco_design.py : design file of the patched source copy
# ============================================================================

import json
import sys


def moved(path, source):
    if path.startswith(("rtl/", "tb/", "model/", "sim/")):
        return f"{source}/{path}"
    return path


def main(design_path, source):
    design = json.load(open(design_path))
    design["files"] = [moved(path, source) for path in design["files"]]
    design["bench"]["files"] = [moved(path, source) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"], source)
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: eco_design.py DESIGN_JSON SOURCE_DIR")
    main(sys.argv[1], sys.argv[2])
