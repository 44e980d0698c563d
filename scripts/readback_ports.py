#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# readback_ports.py - port list of the zts RTL top, and a wrapper
# ----------------------------------------------------------------------------

"""Usage: readback_ports.py DESIGN_JSON WRAPPER_V

Writes a top level (zts_top) with one zts instance and every port wired out.
The parser takes the ANSI port list of the top module and fails on any item
that it can't read."""

import json
import os
import re
import sys

ITEM = re.compile(r"^(?:(input|output|inout)\s+)?(?:(?:wire|reg|logic)\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_]\w*)$")


def rtl_ports(design_json):
    """[(name, direction, msb, lsb)] of the top module, msb None for a scalar."""
    with open(design_json) as handle:
        design = json.load(handle)
    top = design["top"]
    root = os.path.dirname(os.path.abspath(design_json))
    for path in design["files"]:
        with open(os.path.join(root, path)) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", re.sub(r"/\*.*?\*/", "", text, flags=re.S))
        found = re.search(rf"\bmodule\s+{top}\b", text)
        if found:
            break
    else:
        raise ValueError(f"no module {top} in the files of {design_json}")

    # The header runs to the first semicolon. A parameter list is skipped by
    # its balanced parentheses.
    header = text[found.end():text.index(";", found.end())].strip()
    if header.startswith("#"):
        depth = 0
        for index, char in enumerate(header):
            depth += {"(": 1, ")": -1}.get(char, 0)
            if char == ")" and depth == 0:
                header = header[index + 1:].strip()
                break
    if not (header.startswith("(") and header.endswith(")")):
        raise ValueError(f"port list of {top} not read")

    ports = []
    direction = None
    msb = lsb = None
    for item in header[1:-1].split(","):
        item = " ".join(item.split())
        match = ITEM.match(item)
        if not match:
            raise ValueError(f"port item of {top} not read: {item!r}")
        if match.group(1):
            direction = match.group(1)
            msb, lsb = (int(match.group(2)), int(match.group(3))) if match.group(2) else (None, None)
        elif direction is None:
            raise ValueError(f"port {match.group(4)} of {top} has no direction")
        ports.append((match.group(4), direction, msb, lsb))
    if not ports:
        raise ValueError(f"{top} has no ports")
    return ports


def port_bits(ports):
    """{bit name: direction}, as LEF and netlists name bus bits."""
    bits = {}
    for name, direction, msb, lsb in ports:
        if msb is None:
            bits[name] = direction
        else:
            for index in range(min(msb, lsb), max(msb, lsb) + 1):
                bits[f"{name}[{index}]"] = direction
    return bits


def main():
    if len(sys.argv) != 3:
        print(__doc__, file=sys.stderr)
        sys.exit(1)
    try:
        ports = rtl_ports(sys.argv[1])
    except (ValueError, OSError, KeyError) as error:
        print(f"readback_ports.py: {error}", file=sys.stderr)
        sys.exit(1)
    lines = ["module zts_top ("]
    lines.append(",\n".join(f"    {name}" for name, _, _, _ in ports))
    lines.append(");")
    for name, direction, msb, lsb in ports:
        width = f" [{msb}:{lsb}]" if msb is not None else ""
        lines.append(f"    {direction}{width} {name};")
    lines.append("")
    lines.append("    zts u_zts (")
    lines.append(",\n".join(f"        .{name}({name})" for name, _, _, _ in ports))
    lines.append("    );")
    lines.append("endmodule")
    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"readback_ports.py: {sys.argv[2]}: {len(ports)} ports, {len(port_bits(ports))} bits")


if __name__ == "__main__":
    main()
