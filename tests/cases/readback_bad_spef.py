#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# readback_bad_spef.py - zts extraction with one net's capacitance scaled
# ----------------------------------------------------------------------------

"""Usage: readback_bad_spef.py GOOD_SPEF NETLIST_RESULT BAD_SPEF

Scales every capacitance of the net at the worst setup endpoint (the last
word of the setup line of the netlist read-back's result) by ten. The
netlist read-back must fail on setup/func/SS."""

import sys

SCALE = 10.0


def main():
    good, result, bad = sys.argv[1:4]
    with open(result) as handle:
        setup = [line.split() for line in handle if line.split()[2:3] == ["setup"]]
    if len(setup) != 1:
        print(f"readback_bad_spef.py: no setup line in {result}", file=sys.stderr)
        sys.exit(1)
    net = setup[0][5]

    index = None
    in_net = in_caps = False
    scaled = 0
    with open(good) as source, open(bad, "w") as target:
        for line in source:
            words = line.split()
            if index is None and len(words) == 2 and words[0].startswith("*") and words[1].replace("\\", "") == net:
                index = words[0]
            elif words[:1] == ["*D_NET"]:
                in_net = index is not None and words[1] == index
                if in_net:
                    line = f"*D_NET {words[1]} {float(words[2]) * SCALE:.6g}\n"
            elif words[:1] == ["*CAP"]:
                in_caps = in_net
            elif words[:1] in (["*RES"], ["*END"], ["*CONN"]):
                in_caps = False
                in_net = in_net and words[0] != "*END"
            elif in_caps and len(words) in (3, 4) and words[0].isdigit():
                words[-1] = f"{float(words[-1]) * SCALE:.6g}"
                line = " ".join(words) + "\n"
                scaled += 1
            target.write(line)
    if not scaled:
        print(f"readback_bad_spef.py: no capacitance of {net} found", file=sys.stderr)
        sys.exit(1)
    print(f"readback_bad_spef.py: {scaled} capacitances of {net} ({index}) scaled by {SCALE:g}")


if __name__ == "__main__":
    main()
