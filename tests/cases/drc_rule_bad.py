# ----------------------------------------------------------------------------
# drc_rule_bad.py - GDS with V7 cuts that M7 does not enclose
# ----------------------------------------------------------------------------

# Usage: $PYTHON_EXE tests/cases/drc_rule_bad.py OUT.gds
# check_drc_rule.py must find V7.M7.EN.1 here. The shapes are a supply via
# stack's M7, V7 and M8 with the lower six of its nine cuts left out, as a
# DRC window of release run flow-19 held them: the top cut then has no M7
# beyond it on any side.

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("zts")
shapes = {
    70: [(192.100, 57.729, 192.132, 58.385), (192.100, 57.757, 192.132, 58.357)],
    75: [(192.100, 58.197, 192.132, 58.229), (192.100, 58.275, 192.132, 58.307),
         (192.100, 58.353, 192.132, 58.385)],
    80: [(191.359, 57.721, 192.881, 58.393)],
}
for layer, boxes in shapes.items():
    for box in boxes:
        top.shapes(layout.layer(layer, 0)).insert(db.DBox(*box))
layout.write(sys.argv[1])
