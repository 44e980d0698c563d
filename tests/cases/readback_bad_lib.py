#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# readback_bad_lib.py - zts timing model with two arcs changed
# ----------------------------------------------------------------------------

"""Usage: readback_bad_lib.py GOOD_LIB BAD_LIB

Adds 10 ps to the setup check of rast_valid and to the clock-to-output of
dt_token_valid. The Liberty read-back must fail on rast_valid/setup and
dt_token_valid/setup."""

import re
import sys

SHIFT_PS = 10.0


def shift_group(text, pin, timing_type, tables):
    """Adds SHIFT_PS to every value of the named tables in one timing group."""
    start = text.index(f'pin("{pin}")')
    group = text.index(f"timing_type : {timing_type};", start)
    end = text.index("timing()", group) if "timing()" in text[group:] else len(text)
    end = min(end, text.index("pin(", group))
    body = text[group:end]

    def shifted(match):
        values = ",".join(f"{float(value) + SHIFT_PS:.5f}" for value in match.group(2).split(","))
        return f'{match.group(1)}values("{values}")'

    pattern = re.compile(r'((?:' + "|".join(tables) + r')\([^)]*\)\s*\{(?:\s*index_1\([^)]*\);)?\s*)values\("([^"]*)"\)')
    body, count = pattern.subn(shifted, body)
    if not count:
        raise ValueError(f"no {timing_type} tables on {pin}")
    return text[:group] + body + text[end:]


def main():
    good, bad = sys.argv[1:3]
    with open(good) as handle:
        text = handle.read()
    try:
        text = shift_group(text, "rast_valid", "setup_rising", ["rise_constraint", "fall_constraint"])
        text = shift_group(text, "dt_token_valid", "rising_edge", ["cell_rise", "cell_fall"])
    except ValueError as error:
        print(f"readback_bad_lib.py: {error}", file=sys.stderr)
        sys.exit(1)
    with open(bad, "w") as handle:
        handle.write(text)
    print(f"readback_bad_lib.py: rast_valid setup and dt_token_valid clock-to-output {SHIFT_PS:+.0f} ps")


if __name__ == "__main__":
    main()
