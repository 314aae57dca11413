#!/usr/bin/env python3
# ============================================================================
# hold_correlation.py : flow hold slack against sign-off, by endpoint
# ============================================================================

import argparse
import statistics
import sys
from pathlib import Path

SCENES = {
    "FF":       ("func",  "FF"),
    "FF_shift": ("shift", "FF"),
    "SS":       ("func",  "SS"),
    "SS_shift": ("shift", "SS"),
}


def flow_slacks(path):
    slacks = {}
    for line in path.read_text().splitlines():
        endpoint, _start, slack = line.split("\t")
        slacks[endpoint.replace("\\", "")] = float(slack)
    return slacks


def signoff_slacks(path):
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] == "min":
            endpoint = fields[5]
            slack = float(fields[4]) * 1000.0
            slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    return slacks


def endpoint_class(endpoint):
    if "u_macro/" in endpoint:
        return "memory"
    if endpoint.endswith("/SI"):
        return "scan"
    if "/" not in endpoint:
        return "port"
    return "register"


def percentile(values, share):
    return values[min(len(values) - 1, int(len(values) * share))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, type=Path, help="folder of hold_census.tcl")
    parser.add_argument("--signoff", required=True, type=Path, help="timing folder of a sign-off run")
    args = parser.parse_args()

    print(f"{'scene':9} {'class':9} {'ends':>6} {'mean':>6} {'p1':>6} {'p5':>6} {'min':>6} {'max':>6}")
    for scene, (mode, corner) in SCENES.items():
        flow_file = args.flow / f"hold_slack_{scene}.tsv"
        signoff_file = args.signoff / mode / corner / "sta.tsv"
        for path in (flow_file, signoff_file):
            if not path.is_file():
                print(f"hold_correlation: FAIL, {path} is missing")
                return 1
        flow = flow_slacks(flow_file)
        signoff = signoff_slacks(signoff_file)
        missing = [endpoint for endpoint in flow if endpoint not in signoff]
        if missing or not flow:
            print(f"hold_correlation: FAIL, {len(missing)} of {len(flow)} {scene} endpoints not in sign-off")
            return 1
        groups = {"all": []}
        for endpoint, slack in flow.items():
            difference = signoff[endpoint] - slack
            groups["all"].append(difference)
            groups.setdefault(endpoint_class(endpoint), []).append(difference)
        for name, values in groups.items():
            values.sort()
            print(f"{scene:9} {name:9} {len(values):6d} {statistics.mean(values):6.2f} "
                  f"{percentile(values, 0.01):6.2f} {percentile(values, 0.05):6.2f} "
                  f"{values[0]:6.2f} {values[-1]:6.2f}")
    print("hold_correlation: differences are sign-off minus flow, in ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
