# ============================================================================
# compare_recovery.py : sign-off slack before and after Vt recovery
# ============================================================================

import argparse
import json
import sys
import tomllib

CORNERS = ("SS", "TT", "FF")


def load(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return None, f"{path} unreadable: {error}"
    if not isinstance(report.get("figures"), dict):
        return None, f"{path} holds no figures"
    slack = report.get("checks", {}).get("slack", {})
    if slack.get("status") not in ("pass", "fail"):
        return None, f"{path} holds no slack check that ran"
    return report, None


def figure(report, name):
    value = report["figures"].get(name)
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        return None
    return float(value)


# Sign-off gives no total negative slack, only the worst. The total is zero
# while the worst is not negative, and undecided otherwise.
def total_negative(worst):
    if worst is None or worst < 0:
        return None
    return 0.0


def item_slacks(report):
    slacks = {}
    for item in report["checks"]["slack"].get("items", []):
        name = item.get("name", "")
        if name.startswith(("output_setup/", "output_hold/")):
            try:
                slacks[name] = float(item["text"].split()[0]) * 1000.0
            except (KeyError, IndexError, ValueError):
                slacks[name] = None
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Fail if recovery lost sign-off slack")
    parser.add_argument("before", help="report.json of sign-off on the layout before recovery")
    parser.add_argument("after", help="report.json of sign-off on the layout after recovery")
    parser.add_argument("--config", default="signoff/hobby_ilp.toml", help="sign-off configuration, for its modes")
    args = parser.parse_args()

    with open(args.config, "rb") as handle:
        modes = [mode["name"] for mode in tomllib.load(handle).get("mode", [])]
    if not modes:
        print(f"recovery-check: FAIL, no modes in {args.config}")
        return 1

    before, error_before = load(args.before)
    after, error_after = load(args.after)
    for error in (error_before, error_after):
        if error:
            print(f"recovery-check: FAIL, {error}")
    if error_before or error_after:
        return 1

    # Worst slack of each mode and corner, in ps
    rows = []
    for mode in modes:
        for kind in ("setup", "hold"):
            for corner in CORNERS:
                name = f"{kind}_slack_{mode}_{corner}_ns"
                old, new = figure(before, name), figure(after, name)
                rows.append((name, None if old is None else old * 1000.0, None if new is None else new * 1000.0))
        name = f"setup_slack_{mode}_SS_ns"
        old, new = figure(before, name), figure(after, name)
        rows.append((f"setup_tns_{mode}_SS", total_negative(old), total_negative(new)))

    failures = 0
    print(f"{'figure':30s} {'before ps':>11s} {'after ps':>11s} {'change':>9s}")
    for name, old, new in rows:
        if old is None or new is None:
            verdict = "FAIL missing or undecided"
            failures += 1
        elif new < old:
            verdict = "FAIL worse"
            failures += 1
        else:
            verdict = "pass"
        text = [f"{value:11.3f}" if value is not None else f"{'-':>11s}" for value in (old, new)]
        change = f"{new - old:+9.3f}" if old is not None and new is not None else f"{'-':>9s}"
        print(f"{name:30s} {text[0]} {text[1]} {change}  {verdict}")

    # Port paths are shown but not judged: each mode's worst is in the rows above
    old_items, new_items = item_slacks(before), item_slacks(after)
    for name in sorted(set(old_items) | set(new_items)):
        old, new = old_items.get(name), new_items.get(name)
        text = [f"{value:11.3f}" if value is not None else f"{'-':>11s}" for value in (old, new)]
        change = f"{new - old:+9.3f}" if old is not None and new is not None else f"{'-':>9s}"
        print(f"{name:30s} {text[0]} {text[1]} {change}  not judged")

    if failures:
        print(f"recovery-check: FAIL ({failures} of {len(rows)} figures worse, missing or undecided)")
        return 1
    print(f"recovery-check: pass ({len(rows)} figures no worse after recovery)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
