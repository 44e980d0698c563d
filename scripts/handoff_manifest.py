#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_manifest.py - mode SDCs, README and manifest of the hand-off
# ----------------------------------------------------------------------------

"""Usage: handoff_manifest.py sdc SIGNOFF_TOML OUT_DIR
       handoff_manifest.py manifest OUT_DIR DATABASE SIGNOFF_REPORT RULES_STATUS"""

import hashlib
import json
import os
import shutil
import sys
import tomllib

README = """zts hard block, hand-off views

The views were built from the routed database
  {database}
  sha256 {database_sha}
Sign-off's report of that database reads {verdict}, with a worst setup
slack of {setup_ns} ns and a worst hold slack of {hold_ns} ns.

zts.gds           final layout with fill, as streamed by the flow
zts.lef           abstract: pins as placed, M1 to M7 obstructed over the
                  outline except the reserved M7 tracks (one in five),
                  M8 only by the supply grid, VDD and VSS on M9
zts_CORNER.lib    timing model in function mode at SS, TT and FF
zts.v, zts.pg.v   netlist of the layout, without and with supplies
zts_CORNER.spef   sign-off's extraction of the routed database, copied
                  unchanged. The kit has one RC set, so the three files
                  hold the same parasitics and differ only by name.
zts_MODE.sdc      the constraints sign-off reads for each mode (they
                  source the machine's /opt/signoff/sdc.tcl); outside
                  OpenROAD they name the memories to its clock arrival
                  average, which leaves them out
zts_rules.rpt     the project's rule check on the database ({rules})

The memories have typical-only views, so timing through them is an
estimate. The timing models carry no on-chip variation derate and only the
late clock-to-output, as the Liberty header says.
"""


# The port budgets count from the register that at_mean_arrival of the
# sign-off machine's SDC helper chooses, nearest the mean clock arrival with
# the memories left out. The helper finds the memories only through an
# OpenROAD database, so a timer without one (OpenSTA's sta) averages their
# clock pins too and chooses another register. The hand-off SDC names them
# to it in that case, so that every timer chooses sign-off's register.
HELPER = "source /opt/signoff/sdc.tcl"
MEMORIES = """# Hand-off: without an OpenROAD database the helper can't find the
# memories, which its clock arrival average leaves out; they are named here.
if {{[info commands ::ord::get_db] eq ""}} {{
    proc ::clock_arrival::macros {{}} {{ return {{{names}}} }}
}}"""


def fail(message):
    print(f"handoff_manifest.py: {message}", file=sys.stderr)
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def copy_sdc(toml_path, out_dir):
    root = os.path.dirname(os.path.dirname(os.path.abspath(toml_path)))
    with open(toml_path, "rb") as handle:
        config = tomllib.load(handle)
    modes = config.get("mode", [])
    if not modes:
        fail(f"{toml_path}: no modes")
    macros = [macro.get("name", "") for macro in config.get("macro", [])]
    if not macros or "" in macros:
        fail(f"{toml_path}: no [[macro]] names")
    for mode in modes:
        if len(mode.get("sdc", [])) != 1:
            fail(f"{toml_path}: mode {mode.get('name')} has {len(mode.get('sdc', []))} SDC files, one expected")
        source = os.path.join(root, mode["sdc"][0])
        with open(source) as handle:
            lines = handle.read().split("\n")
        at = [index for index, line in enumerate(lines) if line.strip() == HELPER]
        if len(at) != 1:
            fail(f"{source}: {len(at)} lines '{HELPER}', one expected")
        lines[at[0] + 1:at[0] + 1] = MEMORIES.format(names=" ".join(macros)).split("\n")
        with open(os.path.join(out_dir, f"zts_{mode['name']}.sdc"), "w") as handle:
            handle.write("\n".join(lines))
        print(f"handoff_manifest.py: {mode['sdc'][0]} as zts_{mode['name']}.sdc, memories {' '.join(macros)} named")


def manifest(out_dir, database, report_path, rules_status):
    try:
        with open(report_path) as handle:
            report = json.load(handle)
        with open(rules_status) as handle:
            status = int(handle.read().strip())
    except (OSError, ValueError) as error:
        fail(str(error))
    figures = report.get("figures", {})
    text = README.format(
        database=database, database_sha=sha256(database), verdict=report.get("verdict", "no verdict"),
        setup_ns=figures.get("setup_slack_ns", "?"), hold_ns=figures.get("hold_slack_ns", "?"),
        rules="passed" if status == 0 else f"FAILED, exit {status}")
    with open(os.path.join(out_dir, "README.txt"), "w") as handle:
        handle.write(text)

    names = sorted(name for name in os.listdir(out_dir)
                   if os.path.isfile(os.path.join(out_dir, name)) and name != "MANIFEST.txt")
    lines = [f"{'file':<18} {'bytes':>12}  sha256"]
    for name in names:
        path = os.path.join(out_dir, name)
        lines.append(f"{name:<18} {os.path.getsize(path):>12}  {sha256(path)}")
    with open(os.path.join(out_dir, "MANIFEST.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "sdc":
        copy_sdc(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 6 and sys.argv[1] == "manifest":
        manifest(*sys.argv[2:])
    else:
        fail(__doc__)


if __name__ == "__main__":
    main()
