#!/usr/bin/env python3
# ============================================================================
# hold_correlation.py : flow hold slack against sign-off, by endpoint
# ============================================================================

import argparse
import math
import statistics
import sys
from pathlib import Path

SCENES = {
    "FF":       ("func",  "FF"),
    "FF_shift": ("shift", "FF"),
    "SS":       ("func",  "SS"),
    "SS_shift": ("shift", "SS"),
}

# write_hold_slacks keeps the endpoints at or below this slack
FLOW_WINDOW_PS = 60.0

START_GROUPS = ("west", "apb", "scan", "reset", "registers")


class InputError(Exception):
    pass


def flow_slacks(path):
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3:
            raise InputError(f"{path}:{number}: {len(fields)} fields, 3 expected")
        endpoint, _start, slack = fields
        try:
            value = float(slack)
        except ValueError:
            value = math.nan
        if not math.isfinite(value):
            raise InputError(f"{path}:{number}: slack '{slack}' is not a number")
        slacks[endpoint.replace("\\", "")] = value
    if not slacks:
        raise InputError(f"{path} holds no endpoint")
    return slacks


# Sign-off keeps the worst row of each endpoint; its file ends with "end"
def signoff_slacks(path):
    slacks = {}
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise InputError(f"{path} does not end with its end line (cut short?)")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] != "slack" or len(fields) < 2 or fields[1] != "min":
            continue
        if len(fields) != 7:
            raise InputError(f"{path}:{number}: {len(fields)} fields in a slack row, 7 expected")
        try:
            slack = float(fields[4]) * 1000.0
        except ValueError:
            slack = math.nan
        if not math.isfinite(slack):
            raise InputError(f"{path}:{number}: slack '{fields[4]}' is not a number")
        endpoint, start = fields[5], fields[6]
        if endpoint not in slacks or slack < slacks[endpoint][0]:
            slacks[endpoint] = (slack, start)
    if not slacks:
        raise InputError(f"{path} holds no hold slack row")
    return slacks


def endpoint_class(endpoint):
    if "u_macro/" in endpoint:
        return "memory"
    if endpoint.endswith("/SI"):
        return "scan"
    if "/" not in endpoint:
        return "port"
    return "register"


def start_group(start):
    if "/" in start:
        return "registers"
    port = start.split("[")[0]
    if port.startswith(("px_", "tok_")):
        return "west"
    if port.startswith("apb_"):
        return "apb"
    if port.startswith("scan_in"):
        return "scan"
    if port in ("rst_core_n", "presetn"):
        return "reset"
    return "other_port"


def percentile(values, share):
    return values[min(len(values) - 1, int(len(values) * share))]


def statistics_row(scene, name, values):
    if not values:
        return f"{scene:9} {name:10} {0:6d} {'-':>6} {'-':>6} {'-':>6} {'-':>6} {'-':>6}"
    values = sorted(values)
    return (f"{scene:9} {name:10} {len(values):6d} {statistics.mean(values):6.2f} "
            f"{percentile(values, 0.01):6.2f} {percentile(values, 0.05):6.2f} "
            f"{values[0]:6.2f} {values[-1]:6.2f}")


def read_scenes(flow_prefix, signoff_dir):
    scenes = {}
    for scene, (mode, corner) in SCENES.items():
        flow_file = Path(f"{flow_prefix}_{scene}.tsv")
        signoff_file = signoff_dir / mode / corner / "sta.tsv"
        for path in (flow_file, signoff_file):
            if not path.is_file():
                raise InputError(f"{path} is missing")
        scenes[scene] = (flow_slacks(flow_file), signoff_slacks(signoff_file))
    return scenes


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--flow", type=Path, help="folder of hold_census.tcl")
    source.add_argument("--flow-prefix", help="prefix of a stage's slack files, as 4_hold_slack")
    parser.add_argument("--signoff", required=True, type=Path, help="timing folder of a sign-off run")
    args = parser.parse_args()

    flow_prefix = args.flow_prefix if args.flow_prefix else str(args.flow / "hold_slack")
    try:
        scenes = read_scenes(flow_prefix, args.signoff)
    except (InputError, OSError, UnicodeDecodeError) as error:
        print(f"hold_correlation: FAIL, {error}")
        return 1
    print(f"hold_correlation: flow {flow_prefix}_<scene>.tsv, sign-off {args.signoff}")

    # Endpoints of both sides
    common = {}
    for scene, (flow, signoff) in scenes.items():
        common[scene] = [endpoint for endpoint in flow if endpoint in signoff]
        if not common[scene]:
            print(f"hold_correlation: FAIL, no {scene} endpoint of the flow is in sign-off")
            return 1

    # By endpoint class
    print(f"{'scene':9} {'class':9} {'ends':>6} {'mean':>6} {'p1':>6} {'p5':>6} {'min':>6} {'max':>6}")
    for scene, (flow, signoff) in scenes.items():
        groups = {"all": []}
        for endpoint in common[scene]:
            difference = signoff[endpoint][0] - flow[endpoint]
            groups["all"].append(difference)
            groups.setdefault(endpoint_class(endpoint), []).append(difference)
        for name, values in groups.items():
            values.sort()
            print(f"{scene:9} {name:9} {len(values):6d} {statistics.mean(values):6.2f} "
                  f"{percentile(values, 0.01):6.2f} {percentile(values, 0.05):6.2f} "
                  f"{values[0]:6.2f} {values[-1]:6.2f}")

    # By sign-off startpoint
    print()
    print(f"{'scene':9} {'start':10} {'ends':>6} {'mean':>6} {'p1':>6} {'p5':>6} {'min':>6} {'max':>6}")
    for scene, (flow, signoff) in scenes.items():
        groups = {name: [] for name in START_GROUPS}
        for endpoint in common[scene]:
            difference = signoff[endpoint][0] - flow[endpoint]
            groups.setdefault(start_group(signoff[endpoint][1]), []).append(difference)
        for name, values in groups.items():
            print(statistics_row(scene, name, values))
        print(statistics_row(scene, "all", [value for values in groups.values() for value in values]))

    # Endpoints of one side only
    print()
    print(f"{'scene':9} {'flow':>6} {'sign-off':>8} {'both':>6} {'flow_only':>9} {'signoff_only':>12}")
    for scene, (flow, signoff) in scenes.items():
        signoff_only = sum(1 for endpoint, (slack, _start) in signoff.items()
                           if slack <= FLOW_WINDOW_PS and endpoint not in flow)
        print(f"{scene:9} {len(flow):6d} {len(signoff):8d} {len(common[scene]):6d} "
              f"{len(flow) - len(common[scene]):9d} {signoff_only:12d}")

    print("hold_correlation: differences are sign-off minus flow, in ps; signoff_only counts "
          f"sign-off endpoints at or below {FLOW_WINDOW_PS:.0f} ps that the flow does not list")
    return 0


if __name__ == "__main__":
    sys.exit(main())
