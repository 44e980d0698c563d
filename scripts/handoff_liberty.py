#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_liberty.py - header and supply pins of a zts timing model
# ----------------------------------------------------------------------------

"""Usage: handoff_liberty.py RAW_LIB CORNER OUT_LIB

RAW_LIB.loads holds the clock-to-output figures that handoff_timing.tcl timed
on the block with the top's load on each output; they replace the writer's
values at the table indices above the pin's own capacitance."""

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
    "Clock-to-output delays and slews at a load above the pin capacitance are",
    "the block's own, timed with that load less the pin capacitance on the port.",
]

TABLES = (("cell_rise", 0), ("cell_fall", 1), ("rise_transition", 2), ("fall_transition", 3))


def fail(message):
    print(f"handoff_liberty.py: {message}", file=sys.stderr)
    sys.exit(1)


def read_loads(path):
    """{pin: {index: (rise_delay, fall_delay, rise_slew, fall_slew)}}"""
    loads = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 7:
                fail(f"{path}: unread line: {line.strip()}")
            name, index = words[0], words[1]
            try:
                figures = tuple(float(word) for word in words[3:])
                float(index)
            except ValueError:
                fail(f"{path}: unread line: {line.strip()}")
            if index in loads.setdefault(name, {}):
                fail(f"{path}: {name} at {index} twice")
            loads[name][index] = figures
    if not loads:
        fail(f"{path}: no figures")
    return loads


def output_pins(text):
    """(name, capacitance, start, end) of each output pin with a timing group"""
    headers = list(re.finditer(r'\n(\s*)(pin|bus)\("([^"]+)"\)\s*\{', text))
    pins = []
    for number, header in enumerate(headers):
        if header.group(2) != "pin":
            continue
        end = headers[number + 1].start() if number + 1 < len(headers) else len(text)
        body = text[header.end():end]
        direction = re.match(r'\s*direction\s*:\s*(\w+);', body)
        if not direction:
            fail(f"pin {header.group(3)}: no direction")
        if direction.group(1) != "output" or "timing()" not in body:
            continue
        capacitance = re.match(r'\s*direction\s*:\s*output;\s*capacitance\s*:\s*([\d.]+);', body)
        if not capacitance:
            fail(f"output {header.group(3)}: no capacitance")
        pins.append((header.group(3), float(capacitance.group(1)), header.end(), end))
    return pins


def set_output_tables(text, loads):
    pieces = []
    last = 0
    done = set()
    for name, capacitance, start, end in output_pins(text):
        body = text[start:end]
        figures = loads.get(name, {})
        for table, column in TABLES:
            match = re.search(table + r'\(\w+\)\s*\{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\);', body)
            if not match or body.count(table + "(") != 1:
                fail(f"pin {name}: no single {table} table")
            indices = [word.strip() for word in match.group(1).split(",")]
            values = [word.strip() for word in match.group(2).split(",")]
            if len(indices) != len(values):
                fail(f"pin {name}: {table} has {len(indices)} indices and {len(values)} values")
            for position, index in enumerate(indices):
                if float(index) - capacitance > 0.0005:
                    if index not in figures:
                        fail(f"pin {name}: no figure at {index} fF (pin capacitance {capacitance})")
                    values[position] = f"{figures[index][column]:.5f}"
            body = body[:match.start(2)] + ",".join(values) + body[match.end(2):]
        unused = set(index for index in figures if float(index) - capacitance <= 0.0005)
        if unused:
            fail(f"pin {name}: figures at {sorted(unused)} fF lie under its capacitance {capacitance}")
        pieces.append(text[last:start])
        pieces.append(body)
        last = end
        done.add(name)
    pieces.append(text[last:])
    stray = set(loads) - done
    if stray:
        fail(f"figures for pins without a clocked output arc: {sorted(stray)[:5]}")
    return "".join(pieces), len(done)


def main():
    if len(sys.argv) != 4:
        fail(__doc__)
    raw_path, corner, out_path = sys.argv[1:]
    with open(raw_path) as handle:
        text = handle.read()
    text, count = set_output_tables(text, read_loads(raw_path + ".loads"))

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
    print(f"handoff_liberty.py: {out_path}, output tables of {count} pins timed at the top's load")


if __name__ == "__main__":
    main()
