# ============================================================================
# lower_hold_slack.py : deliberate test bug, 1 ps of hold lost
# ============================================================================

# Lowers the func FF hold slack of a sign-off report.json in place, as if
# recovery had lost it, so that the recovery check must fail.

import json
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/signoff/post_recovery/report.json"
with open(path) as handle:
    report = json.load(handle)

name = "hold_slack_func_FF_ns"
report["figures"][name] -= 0.001

with open(path, "w") as handle:
    json.dump(report, handle, indent=1)
print(f"{path}: {name} lowered by 1 ps")
