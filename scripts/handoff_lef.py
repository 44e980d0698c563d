#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_lef.py - abstract LEF of zts with free reserved tracks
# ----------------------------------------------------------------------------

"""Usage: handoff_lef.py BLOAT_LEF SHAPES_LEF TRACKS OUT_LEF"""

import re
import sys

FULL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
GRID_LAYER = "M8"


def fail(message):
    print(f"handoff_lef.py: {message}", file=sys.stderr)
    sys.exit(1)


def read_tracks(path):
    tracks = {"reserved": []}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "die":
                tracks["die"] = [float(word) for word in words[1:5]]
            elif words[0] == "layer":
                tracks["layer"] = words[1]
            elif words[0] in ("width", "pitch"):
                tracks[words[0]] = float(words[1])
            elif words[0] == "reserved":
                tracks["reserved"].append(float(words[1]))
            else:
                fail(f"{path}: unread line: {line.strip()}")
    for key in ("die", "layer", "width", "pitch"):
        if key not in tracks:
            fail(f"{path}: no {key}")
    if not tracks["reserved"]:
        fail(f"{path}: no reserved tracks")
    return tracks


def split_macro(text, path):
    """Lines before the OBS section, the OBS section, and the lines after it."""
    lines = text.splitlines()
    try:
        start = next(i for i, line in enumerate(lines) if line.strip() == "OBS")
    except StopIteration:
        fail(f"{path}: no OBS section")
    end = next((i for i in range(start + 1, len(lines)) if lines[i].strip() == "END"), None)
    if end is None:
        fail(f"{path}: OBS section not closed")
    return lines[:start], lines[start + 1:end], lines[end + 1:]


def obs_rects(lines, path):
    rects = {}
    layer = None
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
            rects.setdefault(layer, [])
        elif words[0] == "RECT" and layer and len(words) == 5:
            rects[layer].append(tuple(float(word) for word in words[1:5]))
        else:
            fail(f"{path}: unread OBS line: {line.strip()}")
    return rects


def main():
    if len(sys.argv) != 5:
        fail(__doc__)
    bloat_path, shapes_path, tracks_path, out_path = sys.argv[1:]
    tracks = read_tracks(tracks_path)
    with open(bloat_path) as handle:
        head, bloat_obs, tail = split_macro(handle.read(), bloat_path)
    with open(shapes_path) as handle:
        _, shapes_obs, _ = split_macro(handle.read(), shapes_path)

    size = next((re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line) for line in head
                 if re.match(r"\s*SIZE\s", line)), None)
    if not size:
        fail(f"{bloat_path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    x0, y0, x1, y1 = tracks["die"]
    if abs((x1 - x0) - width) > 1e-3 or abs((y1 - y0) - height) > 1e-3:
        fail(f"die {x1 - x0} x {y1 - y0} against SIZE {width} x {height}")

    # The bloated abstract must cover the outline on every layer that stays
    # fully obstructed.
    bloat = obs_rects(bloat_obs, bloat_path)
    for layer in FULL_LAYERS + [tracks["layer"]]:
        if (0.0, 0.0, width, height) not in bloat.get(layer, []):
            fail(f"{bloat_path}: no outline obstruction on {layer}")
    grid = obs_rects(shapes_obs, shapes_path).get(GRID_LAYER, [])
    if not grid:
        fail(f"{shapes_path}: no {GRID_LAYER} shapes")

    # A free strip is the reserved wire and its spacing on each side, so that
    # a top-level wire on the track is legal against the obstruction. The
    # block's own wires on the next tracks lie just outside it.
    reach = tracks["pitch"] - tracks["width"] / 2
    strips = []
    low = 0.0
    for centre in sorted(x - x0 for x in tracks["reserved"]):
        left, right = centre - reach, centre + reach
        if left > low + 1e-6:
            strips.append((low, 0.0, min(left, width), height))
        low = max(low, right)
    if low < width - 1e-6:
        strips.append((low, 0.0, width, height))

    obs = ["  OBS"]
    for layer in FULL_LAYERS:
        obs += [f"    LAYER {layer} ;", f"      RECT 0 0 {width:.4f} {height:.4f} ;"]
    obs.append(f"    LAYER {tracks['layer']} ;")
    obs += [f"      RECT {a:.4f} {b:.4f} {c:.4f} {d:.4f} ;" for a, b, c, d in strips]
    obs.append(f"    LAYER {GRID_LAYER} ;")
    obs += [f"      RECT {a:.4f} {b:.4f} {c:.4f} {d:.4f} ;" for a, b, c, d in grid]
    obs.append("  END")

    banner = [
        "# zts abstract from the routed database. M1 to M6 are obstructed over the",
        f"# outline, {tracks['layer']} everywhere but the {len(tracks['reserved'])} reserved tracks "
        f"(one in five, {reach:.3f} um",
        "# each side of the centre), and M8 only by the supply grid. VDD and VSS are",
        "# pins on M9.",
    ]
    with open(out_path, "w") as handle:
        handle.write("\n".join(banner + head + obs + tail) + "\n")
    print(f"handoff_lef.py: {out_path}: {len(strips)} {tracks['layer']} rectangles, {len(grid)} {GRID_LAYER} shapes")


if __name__ == "__main__":
    main()
