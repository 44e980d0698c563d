#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_bad_lef.py - zts abstract with a pin and an obstruction misplaced
# ----------------------------------------------------------------------------

"""Usage: handoff_bad_lef.py GOOD_LEF BAD_LEF

Moves the first rast_ pin from the west edge to the east edge, and widens the
first M7 obstruction over the first reserved track. The abstract read-back
must fail on placed_pins, pin_sides and reserved_tracks."""

import re
import sys


def main():
    good, bad = sys.argv[1:3]
    with open(good) as handle:
        lines = handle.read().splitlines()
    width = next(float(m.group(1)) for m in (re.match(r"\s*SIZE\s+(\S+)\s+BY", line) for line in lines) if m)

    pin = None
    moved = obstructed = False
    layer = None
    for index, line in enumerate(lines):
        words = line.replace(";", " ").split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["OBS"]:
            pin = None
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and pin and pin.startswith("rast_") and not moved:
            x0, y0, x1, y1 = map(float, words[1:5])
            lines[index] = f"        RECT {width - x1:.4f} {y0:.4f} {width - x0:.4f} {y1:.4f} ;"
            print(f"handoff_bad_lef.py: {pin} moved to the east edge")
            moved = True
        elif words[:1] == ["RECT"] and pin is None and layer == "M7" and not obstructed:
            x0, y0, x1, y1 = map(float, words[1:5])
            lines[index] = f"      RECT 0.0000 {y0:.4f} {x1:.4f} {y1:.4f} ;"
            print(f"handoff_bad_lef.py: M7 obstruction from {x0} widened to the west edge")
            obstructed = True
    if not (moved and obstructed):
        print("handoff_bad_lef.py: no rast_ pin or no M7 obstruction found", file=sys.stderr)
        sys.exit(1)
    with open(bad, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
