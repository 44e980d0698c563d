#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# readback_netlist.py - netlist and SPEF slack against sign-off's figures
# ----------------------------------------------------------------------------

"""Usage: readback_netlist.py REPORT_JSON RESULT...

Each RESULT file holds the worst setup and hold slack of one mode and corner.
Exits 1 on a figure more than the tolerance from sign-off's, or on a figure
or file that can't be read."""

import json
import sys

# The same netlist, extraction, cell views and SDC are timed, so the figures
# agree but for rounding in the parasitics' reduction. Hold read 0.12 ps
# apart on flow-08, and 1 ps leaves room for that alone.
TOLERANCE_PS = 1.0


def main():
    if len(sys.argv) < 3:
        print(__doc__, file=sys.stderr)
        sys.exit(1)
    failures = 0
    try:
        with open(sys.argv[1]) as handle:
            figures = json.load(handle)["figures"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  inputs           sign-off report not read: {error}")
        sys.exit(1)

    rows = 0
    for path in sys.argv[2:]:
        try:
            with open(path) as handle:
                lines = [line.split() for line in handle if line.strip()]
        except OSError as error:
            print(f"FAIL  inputs           {error}")
            failures += 1
            continue
        if len(lines) != 2 or any(len(words) != 6 for words in lines):
            print(f"FAIL  inputs           {path}: not two result lines")
            failures += 1
            continue
        for mode, corner, check, slack, endpoint, _ in lines:
            key = f"{check}_slack_{mode}_{corner}_ns"
            name = f"{check}/{mode}/{corner}"
            if key not in figures:
                print(f"FAIL  {name:<16} sign-off has no figure {key}")
                failures += 1
                continue
            signoff = figures[key] * 1000
            delta = float(slack) - signoff
            verdict = "FAIL" if abs(delta) > TOLERANCE_PS else "PASS"
            print(f"{verdict}  {name:<16} hand-off {float(slack):8.3f} ps, sign-off {signoff:8.3f} ps, {delta:+6.3f} ps at {endpoint}")
            failures += verdict == "FAIL"
            rows += 1

    if failures or not rows:
        print(f"NETLIST READ-BACK FAILED: {failures} beyond {TOLERANCE_PS} ps")
        sys.exit(1)
    print(f"NETLIST READ-BACK PASSED within {TOLERANCE_PS} ps")


if __name__ == "__main__":
    main()
