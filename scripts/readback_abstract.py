#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# readback_abstract.py - abstract LEF against RTL, floorplan and layout
# ----------------------------------------------------------------------------

"""Usage: readback_abstract.py LEF_DUMP DB_DUMP DESIGN_JSON PINS_TCL GDS

Exits 1 on any failed item, or on an input that can't be read. Needs the
klayout module for the GDS item."""

import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from readback_ports import port_bits, rtl_ports  # noqa: E402

FULL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
GRID_LAYER = "M8"
SUPPLY_LAYER = "M9"
SIDES = {"left": "W", "right": "E", "top": "N", "bottom": "S"}
GDS_LAYERS = {"M7": (70, 0)}
EPS = 1e-4

failures = 0


def result(name, bad, detail):
    global failures
    verdict = "FAIL" if bad else "PASS"
    print(f"{verdict}  {name:<16} {detail}")
    if bad:
        failures += 1


def read_dump(path):
    dump = {"pins": {}, "obs": {}, "grid": [], "reserved": []}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "size" and len(words) == 3:
                dump["size"] = (float(words[1]), float(words[2]))
            elif words[0] == "pin" and len(words) == 9:
                pin = dump["pins"].setdefault(words[1], {"direction": words[2], "use": words[3], "rects": []})
                pin["rects"].append((words[4], *map(float, words[5:9])))
            elif words[0] == "obs" and len(words) == 6:
                dump["obs"].setdefault(words[1], []).append(tuple(map(float, words[2:6])))
            elif words[0] == "grid" and len(words) == 6:
                dump["grid"].append(tuple(map(float, words[2:6])))
            elif words[0] == "reserved" and len(words) == 5:
                dump["reserved"].append((words[1], *map(float, words[2:5])))
            else:
                raise ValueError(f"{path}: unread line: {line.strip()}")
    if "size" not in dump:
        raise ValueError(f"{path}: no size")
    return dump


def pin_sides(path):
    """[(pattern, side)] from the floorplan's set_io_pin_constraint lines."""
    sides = []
    with open(path) as handle:
        for line in handle:
            if not line.strip().startswith("set_io_pin_constraint"):
                continue
            match = re.search(r"-pin_names \[ports ([^\]]+)\]\s+-region \[span (\w+)\b", line)
            if not match or match.group(2) not in SIDES:
                raise ValueError(f"{path}: pin constraint not read: {line.strip()}")
            for pattern in match.group(1).split():
                sides.append((pattern, SIDES[match.group(2)]))
    if not sides:
        raise ValueError(f"{path}: no pin constraints")
    return sides


def edges(rect, size):
    _, x0, y0, x1, y1 = rect
    width, height = size
    found = set()
    if abs(x0) < EPS:
        found.add("W")
    if abs(x1 - width) < EPS:
        found.add("E")
    if abs(y0) < EPS:
        found.add("S")
    if abs(y1 - height) < EPS:
        found.add("N")
    return found


def uncovered(target, rects):
    """Area of the target rectangle that no rectangle covers."""
    x0, y0, x1, y1 = target
    clipped = [(max(a, x0), max(b, y0), min(c, x1), min(d, y1)) for a, b, c, d in rects]
    clipped = [r for r in clipped if r[2] > r[0] + EPS and r[3] > r[1] + EPS]
    xs = sorted({x0, x1, *[r[0] for r in clipped], *[r[2] for r in clipped]})
    ys = sorted({y0, y1, *[r[1] for r in clipped], *[r[3] for r in clipped]})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        column = [r for r in clipped if r[0] <= left + EPS and r[2] >= right - EPS]
        for low, high in zip(ys, ys[1:]):
            if not any(r[1] <= low + EPS and r[3] >= high - EPS for r in column):
                area += (right - left) * (high - low)
    return area


def gds_intrusions(gds, layer, zones, size):
    """Shapes of the GDS layer that reach into the free zones, and the first one."""
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(gds)
    top = layout.top_cell()
    box = top.dbbox()
    if abs(box.left) > EPS or abs(box.bottom) > EPS or abs(box.right - size[0]) > EPS or abs(box.top - size[1]) > EPS:
        raise ValueError(f"{gds}: outline {box} against the abstract's {size}")
    index = layout.find_layer(*GDS_LAYERS[layer])
    if index is None:
        raise ValueError(f"{gds}: no layer {GDS_LAYERS[layer]}")
    shapes = kdb.Region(top.begin_shapes_rec(index))
    free = kdb.Region()
    for low, high in zones:
        free.insert(kdb.DBox(low, 0, high, size[1]).to_itype(layout.dbu))
    hits = shapes & free
    first = next(iter(hits.each()), None)
    return shapes.count(), hits.count(), (first.bbox().to_dtype(layout.dbu) if first else None)


def main():
    if len(sys.argv) != 6:
        print(__doc__, file=sys.stderr)
        sys.exit(1)
    lef_path, db_path, design_json, pins_tcl, gds = sys.argv[1:]
    try:
        lef = read_dump(lef_path)
        layout = read_dump(db_path)
        rtl = port_bits(rtl_ports(design_json))
        sides = pin_sides(pins_tcl)
    except (ValueError, OSError, KeyError) as error:
        print(f"FAIL  inputs           {error}")
        sys.exit(1)

    size = lef["size"]
    result("outline", abs(size[0] - layout["size"][0]) > EPS or abs(size[1] - layout["size"][1]) > EPS,
           f"abstract {size[0]} x {size[1]} um, layout {layout['size'][0]} x {layout['size'][1]} um")

    # ------------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------------

    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(rtl) - set(signals))
    extra = sorted(set(signals) - set(rtl))
    turned = sorted(name for name in set(rtl) & set(signals) if signals[name]["direction"] != rtl[name].upper())
    result("ports", missing or extra or turned,
           f"{len(signals)} signal pins against {len(rtl)} RTL port bits; "
           f"missing {missing[:3]}, extra {extra[:3]}, direction {turned[:3]}"
           if missing or extra or turned else f"{len(rtl)} RTL port bits, names and directions alike")

    moved = []
    for name, pin in lef["pins"].items():
        placed = layout["pins"].get(name)
        if not placed or sorted(pin["rects"]) != sorted(placed["rects"]) or pin["direction"] != placed["direction"]:
            moved.append(name)
    moved += sorted(set(layout["pins"]) - set(lef["pins"]))
    result("placed_pins", moved, f"{len(moved)} pins differ from the layout, first {moved[0]}" if moved else
           f"{len(lef['pins'])} pins on the layers and places of the layout")

    wrong = []
    counts = {}
    for name, pin in sorted(signals.items()):
        wanted = {side for pattern, side in sides if fnmatch.fnmatchcase(name, pattern)}
        found = set().union(*(edges(rect, size) for rect in pin["rects"]))
        if len(wanted) != 1 or found != wanted:
            wrong.append(f"{name} on {''.join(sorted(found)) or 'no edge'}, floorplan {''.join(sorted(wanted)) or 'none'}")
        else:
            side = next(iter(wanted))
            layers = {rect[0] for rect in pin["rects"]}
            counts.setdefault(side, set()).update(layers)
    result("pin_sides", wrong, f"{len(wrong)} pins off their floorplan edge, first {wrong[0]}" if wrong else
           "every signal pin on its floorplan edge, " +
           ", ".join(f"{side} on {'/'.join(sorted(layers))}" for side, layers in sorted(counts.items())))

    supplies = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    off = [name for name, pin in supplies.items() if {rect[0] for rect in pin["rects"]} != {SUPPLY_LAYER}]
    result("supply_pins", sorted(supplies) != ["VDD", "VSS"] or off,
           f"supply pins {sorted(supplies)}, on {SUPPLY_LAYER} only: {not off}")

    # ------------------------------------------------------------------------
    # Obstructions
    # ------------------------------------------------------------------------

    if not layout["reserved"]:
        result("reserved_tracks", 1, "no reserved tracks in the layout dump")
        sys.exit(1)
    layer = layout["reserved"][0][0]
    spans = [(x - width / 2, x + width / 2) for _, x, width, _ in layout["reserved"]]
    reach = [pitch - width / 2 for _, _, width, pitch in layout["reserved"]][0]
    zones = [(x - reach, x + reach) for _, x, _, _ in layout["reserved"]]
    rects = lef["obs"].get(layer, [])
    over = [r for r in rects for low, high in spans if r[0] < high - EPS and r[2] > low + EPS]
    result("reserved_tracks", over or not rects,
           f"{len(over)} {layer} obstructions over reserved tracks, first {over[0] if over else None}" if over or not rects
           else f"{len(rects)} {layer} obstructions clear of {len(spans)} reserved tracks")

    outline = (0.0, 0.0, size[0], size[1])
    open_area = {name: uncovered(outline, lef["obs"].get(name, [])) for name in FULL_LAYERS}
    open_area[layer] = uncovered(outline, rects + [(low, 0.0, high, size[1]) for low, high in zones])
    gaps = {name: area for name, area in open_area.items() if area > EPS}
    result("obstruction", gaps,
           f"open area in um2 beyond the reserved tracks: {gaps}" if gaps else
           f"{', '.join(FULL_LAYERS)} and {layer} obstructed over the outline but the reserved tracks "
           f"({reach:.3f} um each side)")

    grid = lef["obs"].get(GRID_LAYER, [])
    loose = [r for r in grid if uncovered(r, layout["grid"]) > EPS]
    others = sorted(set(lef["obs"]) - set(FULL_LAYERS) - {layer, GRID_LAYER})
    result("grid_only", loose or others or not grid,
           f"{len(grid)} {GRID_LAYER} obstructions on the supply grid's shapes, {len(loose)} off it; "
           f"obstructions on other layers: {others or 'none'}")

    try:
        count, hits, first = gds_intrusions(gds, layer, zones, size)
        result("gds_tracks", hits, f"{hits} of {count} {layer} shapes of the GDS reach into the open tracks, first {first}"
               if hits else f"{count} {layer} shapes of the GDS clear of the open tracks")
    except (ImportError, ValueError, OSError, RuntimeError) as error:
        result("gds_tracks", 1, f"GDS not read: {error}")

    if failures:
        print(f"ABSTRACT READ-BACK FAILED: {failures}")
        sys.exit(1)
    print("ABSTRACT READ-BACK PASSED")


if __name__ == "__main__":
    main()
