# ----------------------------------------------------------------------------
# check_drc_rule.py - one rule of the kit's DRC deck on a whole GDS
# ----------------------------------------------------------------------------

# Usage: python3 scripts/check_drc_rule.py RULE GDS WORK_DIR
# The rule's own line and the input layers it names are taken from the
# kit's deck and run flat on the whole layout, with no windows. Exits 1 on
# any marker, and on anything that stops the check from running.

import os
import re
import subprocess
import sys


def fail(message):
    print(f"FAIL  drc_rule     {message}")
    sys.exit(1)


if len(sys.argv) != 4:
    fail("usage: check_drc_rule.py RULE GDS WORK_DIR")
rule, gds, work = sys.argv[1:]
deck_path = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "drc", "asap7.lydrc")
if not os.path.isfile(deck_path):
    fail(f"no kit deck at {deck_path}")
if not os.path.isfile(gds):
    fail(f"no GDS at {gds}")

# Rule line and its input layers
lines = open(deck_path).read().splitlines()
rule_lines = [line for line in lines if f'.output("{rule}"' in line]
if len(rule_lines) != 1:
    fail(f"{len(rule_lines)} lines of the deck output {rule}")
inputs = {}
for line in lines:
    match = re.match(r"^\s*(\w+)\s*=\s*(.*)$", line)
    if match:
        inputs[match.group(1)] = match.group(2).strip()
names = sorted(set(re.findall(r"\b([a-z]\w*)\.", rule_lines[0])))
layers = []
for name in names:
    if name not in inputs:
        fail(f"{rule} names {name}, which the deck does not define")
    if not re.fullmatch(r"input\(\d+,\s*\d+\)", inputs[name]):
        fail(f"{rule} names {name}, defined as {inputs[name]} and not as a layer")
    layers.append(f"{name} = {inputs[name]}")

# Flat run on the whole layout
os.makedirs(work, exist_ok=True)
deck = os.path.join(work, "rule.drc")
report = os.path.join(work, "rule.lyrdb")
with open(deck, "w") as out:
    out.write("# made by scripts/check_drc_rule.py from the kit's deck\n")
    out.write('source($input)\nreport("rule", $report)\nflat\n')
    out.write("\n".join(layers) + "\n" + rule_lines[0] + "\n")
if os.path.exists(report):
    os.remove(report)
try:
    run = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"report={report}"],
                         capture_output=True, text=True, timeout=3600)
except (OSError, subprocess.TimeoutExpired) as error:
    fail(f"klayout did not run: {error}")
if run.returncode != 0 or not os.path.isfile(report):
    fail(f"klayout exit {run.returncode}, report {'present' if os.path.isfile(report) else 'missing'}")
text = open(report).read()
if "<items" not in text:
    fail(f"no item list in {report}")
markers = re.findall(r"<value>polygon: \(([-0-9.]+),([-0-9.]+);", text)
if text.count("<item>") != len(markers):
    fail(f"{text.count('<item>')} items in {report}, {len(markers)} with a polygon")
if markers:
    fail(f"{rule}: {len(markers)} markers on the whole layout, first at ({markers[0][0]}, {markers[0][1]})")
print(f"PASS  drc_rule     {rule}: 0 markers on the whole layout, flat, layers {', '.join(names)}")
