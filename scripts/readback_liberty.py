#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# readback_liberty.py - model against block on the interface paths
# ----------------------------------------------------------------------------

"""Usage: readback_liberty.py CORNER BLOCK_PATHS MODEL_PATHS

Exits 1 when a setup or hold slack of the model differs from the block's by
more than the tolerance, or when a path is missing on either side."""

import sys

# The output tables are timed on the block at the top's load (the hand-off's
# timing script), and the model interpolates between their indices: on the
# layout of release run flow-19 the SS output paths read within 0.2 ps of the
# block's, and the writer's own tables, which leave the top's load off the
# port wire, up to 3.3 ps early. Input checks match to the printed digit.
TOLERANCE_PS = 3.0

# The writer keeps the late clock-to-output only, so hold at an output is a
# known optimism of the model, printed and not judged.
JUDGED = {("input", "setup"), ("input", "hold"), ("output", "setup")}


def read_paths(path):
    paths = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if len(words) != 6:
                raise ValueError(f"{path}: unread line: {line.strip()}")
            interface, port, check, slack, start, end = words
            kind = "input" if start == port else "output" if end == port else None
            if slack != "none" and kind is None:
                raise ValueError(f"{path}: path of {port} neither starts nor ends there")
            paths[(interface, port, check)] = (kind, None if slack == "none" else float(slack), start, end)
    if not paths:
        raise ValueError(f"{path}: no paths")
    return paths


def main():
    if len(sys.argv) != 4:
        print(__doc__, file=sys.stderr)
        sys.exit(1)
    corner = sys.argv[1]
    try:
        block = read_paths(sys.argv[2])
        model = read_paths(sys.argv[3])
    except (ValueError, OSError) as error:
        print(f"FAIL  inputs           {error}")
        sys.exit(1)

    failures = 0
    if set(block) != set(model):
        print(f"FAIL  paths            block and model time different paths: {sorted(set(block) ^ set(model))}")
        failures += 1
    for key in sorted(set(block) & set(model), key=lambda key: list(block).index(key)):
        interface, port, check = key
        kind, block_slack, start, end = block[key]
        model_slack = model[key][1]
        name = f"{port}/{check}"
        if block_slack is None or model_slack is None:
            print(f"FAIL  {name:<24} no path (block {block_slack}, model {model_slack})")
            failures += 1
            continue
        delta = model_slack - block_slack
        detail = f"model {model_slack:9.3f} ps, block {block_slack:9.3f} ps, {delta:+7.3f} ps ({start} to {end})"
        if (kind, check) not in JUDGED:
            print(f"NOTE  {name:<24} {detail}")
        elif abs(delta) > TOLERANCE_PS:
            print(f"FAIL  {name:<24} {detail}")
            failures += 1
        else:
            print(f"PASS  {name:<24} {detail}")

    if failures:
        print(f"LIBERTY READ-BACK {corner} FAILED: {failures} beyond {TOLERANCE_PS} ps")
        sys.exit(1)
    print(f"LIBERTY READ-BACK {corner} PASSED within {TOLERANCE_PS} ps")


if __name__ == "__main__":
    main()
