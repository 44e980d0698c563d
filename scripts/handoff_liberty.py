#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_liberty.py - header and supply pins of a zts timing model
# ----------------------------------------------------------------------------

"""Usage: handoff_liberty.py RAW_LIB CORNER OUT_LIB"""

import re
import sys

NOTE = [
    "zts timing model, corner {corner}, function mode (scan_en and test_mode at 0),",
    "from the routed database and sign-off's extraction of that corner.",
    "The memories have typical-only views, so figures through them are estimates.",
    "Arcs are at nominal derate: write_timing_model sets the SDC's on-chip",
    "variation aside, so the top level applies its own derates to this cell.",
    "Clock-to-output arcs hold the late arrival only, so hold at the outputs",
    "reads optimistic against the block's early clock-to-output.",
    "Input checks are taken with an ideal input edge and no driving cell.",
]


def fail(message):
    print(f"handoff_liberty.py: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail(__doc__)
    raw_path, corner, out_path = sys.argv[1:]
    with open(raw_path) as handle:
        text = handle.read()

    # The writer lists the supplies as plain inputs. They become pg_pins on
    # the corner's nominal voltage.
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)\s*;", text, re.M)
    if not voltage:
        fail(f"{raw_path}: no nom_voltage")
    text = text.replace(voltage.group(0), voltage.group(0) +
                        f"\n  voltage_map (VDD, {voltage.group(1)});\n  voltage_map (VSS, 0.0);", 1)
    for name, kind in (("VDD", "primary_power"), ("VSS", "primary_ground")):
        pattern = re.compile(r'^(\s*)pin\("' + name + r'"\)\s*\{\s*direction\s*:\s*input;\s*capacitance\s*:\s*[\d.]+;\s*\}',
                             re.M)
        if len(pattern.findall(text)) != 1:
            fail(f"{raw_path}: supply pin {name} not found once")
        text = pattern.sub(lambda match: f'{match.group(1)}pg_pin("{name}") {{\n{match.group(1)}  pg_type : {kind};\n'
                           f'{match.group(1)}  voltage_name : {name};\n{match.group(1)}}}', text)

    note = [line.format(corner=corner) for line in NOTE]
    comment = re.compile(r'^(\s*)comment\s*:\s*"[^"]*"\s*;', re.M)
    if not comment.search(text):
        fail(f"{raw_path}: no library comment")
    text = comment.sub(lambda match: f'{match.group(1)}comment : "{" ".join(note)}";', text, count=1)
    header = "/*\n" + "".join(f" * {line}\n" for line in note) + " */\n"
    with open(out_path, "w") as handle:
        handle.write(header + text)
    print(f"handoff_liberty.py: {out_path}")


if __name__ == "__main__":
    main()
