# ----------------------------------------------------------------------------
# trunk_route.py - clock trunks of zts routed ahead of the other nets
# ----------------------------------------------------------------------------

# Usage: ZTS_DB=in.odb ZTS_OUT=out.odb ZTS_DRC=trunk_drc.rpt ZTS_THREADS=8
#        openroad -python -exit flow/trunk_route.py
#
# The product routes clock trunks on M6 and M7 only, apart from the via stack
# at each pin. The detailed router takes no layer range for one net: with
# every net routed together it took trunks through M5 and M4 (4,738 shapes
# on 220 trunk nets in flow-13's routing, on guides held to M6 and M7), and
# it moved routed trunks again when later nets were routed.
#
# Here the trunk nets without wires are routed before the rest, with M2 to
# M5 blocked outside a window round each of their pins. Then every trunk net
# is held: its wire is copied as special wiring and the net made special,
# which the router reads as fixed metal and never moves. The net keeps its
# own wire, which the router does not read while the net is special.
# trunk_release.tcl ends the hold once the other nets are routed, so that
# extraction and timing read the trunks as ordinary nets.

import os
import re
import sys

import odb
from openroad import Design, Tech

HOLD = "zts_trunk_hold"
GUIDES = "zts_trunk_guides"
WIRE = "zts_trunk_wire"
TRUNK_LAYERS = ("M6", "M7")
REACH = 1000  # dbu: the via stack at a pin, as the rule check allows it
STACK_LAYER = "M5"
TREE_CELL = re.compile(r"^(BUF|INV|CKINV|HB|ICG)")


def fail(message):
    print(f"[ERROR FLW-0940] {message}")
    sys.exit(1)


for name in ("ZTS_DB", "ZTS_OUT", "ZTS_DRC"):
    if name not in os.environ:
        fail(f"{name} is not set")

tech = Tech()
design = Design(tech)
# openroad -threads does not reach the Tcl side in Python mode (one thread).
threads = int(os.environ.get("ZTS_THREADS", "0"))
if threads < 1:
    fail("ZTS_THREADS must name the thread count")
design.evalTclString(f"set_thread_count {threads}")
design.readDb(os.environ["ZTS_DB"])
block = design.getBlock()


# Nets from the clock ports through buffers, inverters and clock gates that
# drive no register or memory (the tracing of trunk_guides.tcl), less nets
# that drive nothing.
def trunk_nets():
    visit = []
    for port in ("clk", "hclk"):
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            fail(f"no clock port {port}")
        visit.append(bterm.getNet())
    seen = set()
    trunks = []
    while visit:
        net = visit.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        leaf = False
        loads = 0
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            loads += 1
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.isBlock() or not TREE_CELL.match(master.getName()) \
                    or iterm.getMTerm().getName() not in ("A", "CLK"):
                leaf = True
                continue
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    visit.append(output.getNet())
        # A net that drives nothing (a buffer whose registers went) has
        # nothing to route.
        if not leaf and (loads or net.getBTerms()):
            trunks.append(net)
    return trunks


trunks = trunk_nets()
trunk_names = {net.getName() for net in trunks}
if not trunks:
    fail("no clock trunk nets found")
for net in block.getNets():
    if net.isSpecial() and net.getSigType() not in ("POWER", "GROUND") \
            and not odb.dbBoolProperty_find(net, HOLD):
        fail(f"signal net {net.getName()} is special but not held by a trunk pass")

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

OP = odb.dbWireDecoder


def wire_boxes(wire):
    """The wire's shapes: ('rect', layer, x0, y0, x1, y1) or ('via', via, x, y)."""
    shapes = []
    # The decoder's patch offsets can't be read from Python (getRect takes
    # output references), so they are read from the wire's own opcodes: a
    # patch is opcode 14 with its four offsets in that entry and the next
    # three. The decoder meets them in the same order.
    patches = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & 0x1F == 14:
            patches.append(tuple(wire.getData(index + k) for k in range(4)))
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None  # (x, y, ext) of the last point on the current path
    while True:
        op = decoder.next()
        if op == OP.END_DECODE:
            break
        if op in (OP.PATH, OP.JUNCTION, OP.SHORT, OP.VWIRE):
            layer = decoder.getLayer()
            point = None
        elif op in (OP.POINT, OP.POINT_EXT):
            if op == OP.POINT:
                x, y = decoder.getPoint()
                ext = None
            else:
                x, y, ext = decoder.getPoint_ext()
            if point is not None and (x, y) != point[:2]:
                x0, y0, ext0 = point
                horizontal = y == y0
                preferred = (layer.getDirection() == "HORIZONTAL") == horizontal
                width = layer.getWidth() if preferred or not layer.getWrongWayWidth() \
                    else layer.getWrongWayWidth()
                half = width // 2
                begin = half if ext0 is None else ext0
                end = half if ext is None else ext
                if (x, y) < (x0, y0):
                    x0, y0, x, y = x, y, x0, y0
                    begin, end = end, begin
                if horizontal:
                    shapes.append(("rect", layer, x0 - begin, y0 - half, x + end, y + half))
                else:
                    shapes.append(("rect", layer, x0 - half, y0 - begin, x + half, y + end))
            point = (x, y, ext)
        elif op in (OP.TECH_VIA, OP.VIA):
            via = decoder.getTechVia() if op == OP.TECH_VIA else decoder.getVia()
            shapes.append(("via", via, point[0], point[1]))
            # The path goes on from the via's other layer.
            bottom = via.getBottomLayer()
            layer = via.getTopLayer() if layer.getName() == bottom.getName() else bottom
            point = (point[0], point[1], None)
        elif op == OP.RECT:
            if not patches:
                fail(f"more patches decoded than stored in the wire of {wire.getNet().getName()}")
            left, bottom, right, top = patches.pop(0)
            shapes.append(("rect", layer, point[0] + left, point[1] + bottom,
                           point[0] + right, point[1] + top))
    if patches:
        fail(f"{len(patches)} patches of {wire.getNet().getName()} not decoded")
    return shapes


def wire_text(wire):
    """The wire as text that set_wire and trunk_release.tcl encode again:
    'P layer' starts a path, 'p x y' and 'e x y ext' are points, 't via' and
    'v via' tech and block vias, 'r x0 y0 x1 y1' a patch."""
    patches = [tuple(wire.getData(index + k) for k in range(4))
               for index in range(wire.length()) if wire.getOpcode(index) & 0x1F == 14]
    ops = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        op = decoder.next()
        if op == OP.END_DECODE:
            break
        if op == OP.PATH:
            ops.append(f"P {decoder.getLayer().getName()}")
        elif op == OP.POINT:
            ops.append("p %d %d" % tuple(decoder.getPoint()))
        elif op == OP.POINT_EXT:
            ops.append("e %d %d %d" % tuple(decoder.getPoint_ext()))
        elif op == OP.TECH_VIA:
            ops.append(f"t {decoder.getTechVia().getName()}")
        elif op == OP.VIA:
            ops.append(f"v {decoder.getVia().getName()}")
        elif op == OP.RECT:
            ops.append("r %d %d %d %d" % patches.pop(0))
        else:
            fail(f"wire of {wire.getNet().getName()} has a decoder op {op} that a hold can't keep")
    return ";".join(ops)


def set_wire(net, text):
    """Gives the net the wire that wire_text wrote, in place of its own."""
    tech_db = block.getDb().getTech()
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    for item in text.split(";"):
        fields = item.split()
        kind, args = fields[0], fields[1:]
        if kind == "P":
            encoder.newPath(tech_db.findLayer(args[0]), "ROUTED")
        elif kind == "p":
            encoder.addPoint(int(args[0]), int(args[1]))
        elif kind == "e":
            encoder.addPoint(int(args[0]), int(args[1]), int(args[2]), 0)
        elif kind == "t":
            encoder.addTechVia(tech_db.findVia(args[0]))
        elif kind == "v":
            encoder.addVia(block.findVia(args[0]))
        elif kind == "r":
            encoder.addRect(*(int(a) for a in args))
    encoder.end()


def take_guides(net):
    """Removes the net's guides and returns them."""
    guides = [(g.getLayer(), g.getViaLayer(), g.getBox(), g.isCongested(), g.isJumper(),
               g.isConnectedToTerm()) for g in net.getGuides()]
    for guide in list(net.getGuides()):
        odb.dbGuide_destroy(guide)
    return guides


def give_guides(net, guides):
    for layer, via_layer, box, congested, jumper, to_term in guides:
        guide = odb.dbGuide_create(net, layer, via_layer, box, congested)
        guide.setIsJumper(jumper)
        guide.setIsConnectedToTerm(to_term)
    return len(guides)


def fix(net):
    """Copies the net's wire as special wiring and makes the net special.

    The router reads a special net's special wiring as fixed metal, and stops
    on guides of a special net (DRT-0218), so they are taken off.
    """
    swire = odb.dbSWire_create(net, "ROUTED")
    shapes = wire_boxes(net.getWire())
    for shape in shapes:
        if shape[0] == "rect":
            _, layer, x0, y0, x1, y1 = shape
            odb.dbSBox_create(swire, layer, x0, y0, x1, y1, "STRIPE")
        else:
            _, via, x, y = shape
            odb.dbSBox_create(swire, via, x, y, "STRIPE")
    guides = take_guides(net)
    net.setSpecial()
    return len(shapes), guides


def unfix(net, guides):
    net.destroySWires()
    net.clearSpecial()
    give_guides(net, guides)


def hold(nets):
    """Holds trunk nets until trunk_release.tcl or the next pass.

    The guides go into a property, so that a later pass can route the net
    again, and so does the wire: in flow-14's second pass a held net came out
    of the router without its wire.
    """
    boxes = 0
    for net in nets:
        count, guides = fix(net)
        odb.dbBoolProperty_create(net, HOLD, True)
        text = ";".join(f"{g[0].getName()} {g[1].getName() if g[1] else '-'} {g[2].xMin()} "
                        f"{g[2].yMin()} {g[2].xMax()} {g[2].yMax()} {int(g[3])} {int(g[4])} "
                        f"{int(g[5])}" for g in guides)
        odb.dbStringProperty_create(net, GUIDES, text)
        odb.dbStringProperty_create(net, WIRE, wire_text(net.getWire()))
        boxes += count
    return boxes


def restore_wire(net):
    """Gives a held net back the wire that it was held with."""
    stored = odb.dbStringProperty_find(net, WIRE)
    if stored is None:
        fail(f"held trunk net {net.getName()} has no stored wire")
    set_wire(net, stored.getValue())


def unhold(net):
    """Ends the hold of an earlier pass and gives the net its wire and guides
    back."""
    tech_db = block.getDb().getTech()
    stored = odb.dbStringProperty_find(net, WIRE)
    if stored is not None:
        set_wire(net, stored.getValue())
        odb.dbProperty_destroy(stored)
    elif net.getWire() is None:
        fail(f"held trunk net {net.getName()} has neither a wire nor a stored one")
    net.destroySWires()
    net.clearSpecial()
    odb.dbProperty_destroy(odb.dbBoolProperty_find(net, HOLD))
    stored = odb.dbStringProperty_find(net, GUIDES)
    if stored is None:
        fail(f"held trunk net {net.getName()} has no stored guides")
    guides = []
    for item in filter(None, stored.getValue().split(";")):
        layer, via_layer, x0, y0, x1, y1, congested, jumper, to_term = item.split()
        guides.append((tech_db.findLayer(layer), None if via_layer == "-" else tech_db.findLayer(via_layer),
                       odb.Rect(int(x0), int(y0), int(x1), int(y1)), bool(int(congested)),
                       bool(int(jumper)), bool(int(to_term))))
    odb.dbProperty_destroy(stored)
    give_guides(net, guides)


def strays(net):
    """Shapes of the net below M6, other than V6 cuts, more than REACH from
    every pin of the net: the product's rule, as the rule check reads it."""
    return len(stray_boxes(net))


def pin_boxes_of(net):
    boxes = [iterm.getBBox() for iterm in net.getITerms()]
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            boxes.extend(bpin.getBoxes())
    return boxes


def rect_key(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def near(box, pin):
    return box[0] < pin.xMax() + REACH and box[2] > pin.xMin() - REACH and \
        box[1] < pin.yMax() + REACH and box[3] > pin.yMin() - REACH


def stack_footprint(net):
    """The net's metal on M2 to M5 at its pins (within REACH), as boxes per
    layer, and the pins with no M5 metal: the room that its via stacks took
    in the last pass."""
    pins = pin_boxes_of(net)
    boxes = {name: [] for name in WINDOWS}
    for shape in wire_boxes(net.getWire()):
        if shape[0] == "rect":
            _, layer, x0, y0, x1, y1 = shape
            if layer.getName() in boxes:
                boxes[layer.getName()].append((x0, y0, x1, y1))
        else:
            _, via, x, y = shape
            for box in via.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() in boxes:
                    boxes[layer.getName()].append((box.xMin() + x, box.yMin() + y,
                                                   box.xMax() + x, box.yMax() + y))
    # Each box is cut to the reach of the pin it lies by: a long run that
    # starts at a pin would open the whole run.
    clipped = {name: [] for name in WINDOWS}
    for name, layer_boxes in boxes.items():
        for b in layer_boxes:
            for p in pins:
                if near(b, p):
                    clipped[name].append((max(b[0], p.xMin() - REACH), max(b[1], p.yMin() - REACH),
                                          min(b[2], p.xMax() + REACH), min(b[3], p.yMax() + REACH)))
    bare = {rect_key(p) for p in pins if not any(near(b, p) for b in clipped[STACK_LAYER])}
    return clipped, bare


def stray_boxes(net):
    """The boxes of the shapes that strays() counts."""
    pins = pin_boxes_of(net)
    found = []
    for shape in wire_boxes(net.getWire()):
        if shape[0] == "rect":
            _, layer, x0, y0, x1, y1 = shape
            if layer.getName() in TRUNK_LAYERS:
                continue
        else:
            _, via, x0, y0 = shape
            x1, y1 = x0, y0
            if via.getBottomLayer().getName() in TRUNK_LAYERS:
                continue
        if not any(near((x0, y0, x1, y1), p) for p in pins):
            found.append((x0, y0, x1, y1))
    return found


def clear_access_points():
    """Removes the router's pin access data from the database.

    With most pins off their nets, the router writes access points for the
    trunk pins only, and the next router run stopped in writing its own
    (signal 11 in dbITerm::setAccessPoint, flow-14's second pass). Without
    them the next run finds every pin's access again, as after the tree.
    """
    count = 0
    for access_point in list(block.getAccessPoints()):
        odb.dbAccessPoint_destroy(access_point)
        count += 1
    for iterm in block.getITerms():
        iterm.clearPrefAccessPoints()
    for inst in block.getInsts():
        inst.setPinAccessIdx(-1)
    return count


# ----------------------------------------------------------------------------
# Route the trunks alone
# ----------------------------------------------------------------------------

# Routed alone on guides held to M6 and M7, the trunks still took 4,947
# shapes below M6 on 224 nets (flow-13's global route): short M5 jogs with
# their V5 cuts, 1 to 19 um from any pin, where a run on M6 changes track.
# So for the session M2 to M5 are blocked outside a window round each pin
# of the nets being routed, the via stack's room, and the trunks can only
# jog on M6 and M7. With 0.9 um windows on every layer (19% of the die) the
# jogs moved into other trunks' windows: 3,049 shapes on 187 nets
# (flow-14's first trunk pass). With 0.3 um windows on M5, which every jog
# down from M6 crosses, the router kept 36 violations from its fifth to its
# ninth iteration and was stopped. So the windows stay at 0.9 um, within
# the product's allowance for the via stack, and further passes route the
# strays again with the windows of their own pins only.
#
# Those passes took the strays only from 1,736 to 1,509 shapes (flow-14):
# every stray of a pass lay in the window of another net of the same pass
# (1,971 such pairs among 143 nets), and M2 to M5 blockage windows can't be
# kept to one net. V5 blocked outside 0.5 um of each pin as well left 1,395
# shapes on 164 nets, the stray V5 cuts spread evenly over 0 to 0.5 um from
# other nets' pins. A later pass therefore opens M5, which every excursion
# below M6 crosses, only where the net's own via stacks stood in the last
# pass (its M5 metal within REACH of its pins, cut to that reach),
# FOOTPRINT_MARGIN round it. A pin that had no such metal gets a window of
# BARE_MARGIN on M5: in a trial with 0.9 um there, 92 of the 242 stray V5
# cuts that the pass left lay in such windows of other nets.
#
# With M2 to M4 still open 0.9 um round every pin of a later pass, the
# windows of neighbouring pins join into open M2 to M4 regions, and a net
# can go down inside its own footprint and run on M4 through the windows of
# other nets of the pass. A later pass now
# opens every layer, M2 to M4 as well as M5, only at the net's own metal
# of that layer within REACH of its pins in the pass before,
# FOOTPRINT_MARGIN round it, and BARE_MARGIN round a pin that had no M5
# metal.
WINDOWS = {"M2": 900, "M3": 900, "M4": 900, "M5": 900}
FOOTPRINT_MARGIN = 100
BARE_MARGIN = 500
LATER_PASS_ITERATIONS = 20


# A pass first ends the hold of an earlier pass, and a trunk whose wire
# strays below M6 away from its pins loses the wire, to be routed again.
# Trunk nets that have wires are then held. If some have none, the other
# nets are set aside for the session: those with wires are held as fixed
# metal like the trunks, those without are taken off their pins, and both
# lose their guides, so that the router routes nothing but the trunks. All
# get their pins, wires and guides back afterwards.
trunk_pass = int(os.environ.get("ZTS_TRUNK_PASS", "1"))
for net in trunks:
    if odb.dbBoolProperty_find(net, HOLD):
        unhold(net)
rerouted = 0
footprints = {}
# A stray of one net lies in the open room of another net routed in the same
# pass (section 2 of run flow-15's record), so a later pass routes only
# strays whose stray shapes lie in no other chosen net's room: the
# footprints and bare-pin windows that the pass opens for it. The others
# keep their wires for the next pass.
# In a trial on flow-15's third pass, 15 of 62 strays so chosen took 3.8
# minutes and 11 came out clean; routed all together, the 75 of the third
# pass took the strays only from 810 to 772 shapes.
candidates = [net for net in trunks
              if net.getWire() is not None and list(net.getGuides()) and strays(net)]
room = {}
stray_shapes = {}
for net in candidates:
    footprints[net.getName()] = stack_footprint(net)
    stack, bare = footprints[net.getName()]
    room[net.getName()] = [(p.xMin() - BARE_MARGIN, p.yMin() - BARE_MARGIN, p.xMax() + BARE_MARGIN,
                            p.yMax() + BARE_MARGIN) for p in pin_boxes_of(net) if rect_key(p) in bare] + \
        [(b[0] - FOOTPRINT_MARGIN, b[1] - FOOTPRINT_MARGIN, b[2] + FOOTPRINT_MARGIN,
          b[3] + FOOTPRINT_MARGIN) for layer_boxes in stack.values() for b in layer_boxes]
    stray_shapes[net.getName()] = stray_boxes(net)
conflicts = {name: set() for name in room}
for a in room:
    for b in room:
        if a != b and any(s[0] < w[2] and s[2] > w[0] and s[1] < w[3] and s[3] > w[1]
                          for s in stray_shapes[a] for w in room[b]):
            conflicts[a].add(b)
            conflicts[b].add(a)
chosen = set()
for name in sorted(conflicts, key=lambda n: (len(conflicts[n]), n)):
    if not conflicts[name] & chosen:
        chosen.add(name)
for net in candidates:
    if net.getName() in chosen:
        odb.dbWire_destroy(net.getWire())
        rerouted += 1
    else:
        del footprints[net.getName()]
if candidates:
    print(f"[INFO FLW-0949] Pass {trunk_pass}: {len(chosen)} of {len(candidates)} strays routed "
          f"again, none with a stray shape in another's room "
          f"({sum(len(c) for c in conflicts.values()) // 2} such pairs).")
routed = [net for net in trunks if net.getWire() is not None]
unrouted = [net for net in trunks if net.getWire() is None]
boxes = hold(routed)
fixed = []
skipped = []
guide_count = 0
if unrouted:
    for net in block.getNets():
        if net.getName() in trunk_names or net.getSigType() in ("POWER", "GROUND"):
            continue
        if net.getWire() is not None:
            text = wire_text(net.getWire())
            _, guides = fix(net)
            fixed.append((net, guides, text))
        else:
            guides = take_guides(net)
            iterms = list(net.getITerms())
            for iterm in iterms:
                iterm.disconnect()
            skipped.append((net, guides, iterms))
        guide_count += len(guides)
print(f"[INFO FLW-0941] Pass {trunk_pass}: {len(trunks)} trunk nets, {len(unrouted)} to route "
      f"({rerouted} of them strayed below M6); {len(fixed)} other nets held and "
      f"{len(skipped)} without wires set aside ({guide_count} guides).")



def complement(windows, x0, y0, x1, y1):
    """Rectangles covering (x0, y0)-(x1, y1) less the windows, by slabs."""
    ys = sorted({y0, y1} | {min(max(w[1], y0), y1) for w in windows}
                | {min(max(w[3], y0), y1) for w in windows})
    rects = []
    previous = None  # (free intervals, slab start)
    for ya, yb in zip(ys, ys[1:]):
        covered = sorted((w[0], w[2]) for w in windows if w[1] < yb and w[3] > ya)
        free = []
        x = x0
        for a, b in covered:
            if a > x:
                free.append((x, min(a, x1)))
            x = max(x, b)
        if x < x1:
            free.append((x, x1))
        free = tuple(f for f in free if f[1] > f[0])
        if previous is not None and free == previous[0]:
            continue
        if previous is not None:
            rects.extend((a, previous[1], b, ya) for a, b in previous[0])
        previous = (free, ya)
    if previous is not None:
        rects.extend((a, previous[1], b, y1) for a, b in previous[0])
    return rects


blockages = []
failed = set()
if unrouted:
    # Layer -> windows (x0, y0, x1, y1) where the layer stays open.
    open_boxes = {name: [] for name in WINDOWS}
    pin_count = 0
    for net in unrouted:
        stack, bare = footprints.get(net.getName(), (None, None))
        for pin in pin_boxes_of(net):
            pin_count += 1
            for name, margin in WINDOWS.items():
                if stack is not None:
                    if rect_key(pin) not in bare:
                        continue
                    margin = BARE_MARGIN
                open_boxes[name].append((pin.xMin() - margin, pin.yMin() - margin,
                                         pin.xMax() + margin, pin.yMax() + margin))
        # A net routed again opens each layer only where its own metal stood
        # within reach of its pins in the pass before.
        for name, layer_boxes in (stack or {}).items():
            for b in layer_boxes:
                open_boxes[name].append((b[0] - FOOTPRINT_MARGIN, b[1] - FOOTPRINT_MARGIN,
                                         b[2] + FOOTPRINT_MARGIN, b[3] + FOOTPRINT_MARGIN))
    die = block.getDieArea()
    die_area = die.dx() * die.dy()
    tech_db = block.getDb().getTech()
    shares = []
    done = {}
    for name, windows in open_boxes.items():
        key = tuple(sorted(windows))
        if key not in done:
            rects = complement(windows, die.xMin(), die.yMin(), die.xMax(), die.yMax())
            area = sum((r[2] - r[0]) * (r[3] - r[1]) for r in rects)
            if not rects or area >= die_area:
                fail(f"blockage of {len(rects)} rectangles covers {area} of {die_area}")
            done[key] = (rects, area)
        rects, area = done[key]
        layer = tech_db.findLayer(name)
        for r in rects:
            blockages.append(odb.dbObstruction_create(block, layer, *r))
        shares.append(f"{name} {100.0 * area / die_area:.1f}%")
    stacked = sum(1 for net in unrouted if net.getName() in footprints)
    print(f"[INFO FLW-0943] Blocked outside {pin_count} pin windows: {', '.join(shares)} "
          f"of the die; {STACK_LAYER} open only at the last pass's via stacks on {stacked} nets.")
    clear_access_points()
    # A later pass routes few nets in rooms cut to their own stacks. In run
    # flow-17 such passes ended clean within 16 iterations or stayed at one
    # or two violations to the router's 64th (passes 5 and 7, about 20
    # minutes each), after which the nets named lose their wires anyway; so
    # a later pass stops at LATER_PASS_ITERATIONS.
    limit = "" if trunk_pass == 1 else f" -droute_end_iter {LATER_PASS_ITERATIONS}"
    design.evalTclString(f"detailed_route -output_drc {os.environ['ZTS_DRC']} -verbose 1{limit}")
    # Held trunks are fixed metal to every later routing, which can't mend
    # a rule violation on them. A net of this pass that a violation names
    # loses its wire instead: the next pass routes it again with the
    # windows of its own pins, and after the last pass the main routing
    # routes it with the other nets.
    unrouted_names = {net.getName() for net in unrouted}
    markers = 0
    failed = set()
    with open(os.environ["ZTS_DRC"]) as report:
        for line in report:
            if line.startswith("violation type"):
                markers += 1
            elif line.strip().startswith("srcs:"):
                named = {word[4:] for word in line.split() if word.startswith("net:")}
                named &= unrouted_names
                if not named:
                    fail(f"a rule violation of the trunk pass names no net of the pass: {line.strip()}")
                failed |= named
    if markers and not failed:
        fail(f"{markers} rule violations left by the trunk pass, in {os.environ['ZTS_DRC']}")
    for name in sorted(failed):
        net = block.findNet(name)
        if net is None:
            fail(f"no net {name} of the trunk pass's rule violations")
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        print(f"[WARNING FLW-0948] Pass {trunk_pass}: trunk net {name} left without a wire "
              f"after {markers} rule violations of the pass.")
for blockage in blockages:
    odb.dbObstruction_destroy(blockage)
if unrouted:
    clear_access_points()
restored = 0
for net, guides, text in fixed:
    unfix(net, guides)
    set_wire(net, text)
    restored += len(guides)
for net, guides, iterms in skipped:
    for iterm in iterms:
        iterm.connect(net)
    restored += give_guides(net, guides)
if restored != guide_count:
    fail(f"{restored} of {guide_count} guides made again")
for net in routed:
    restore_wire(net)
missing = [net.getName() for net in unrouted if net.getWire() is None and net.getName() not in failed]
if missing:
    fail(f"{len(missing)} trunk nets without wires after the trunk pass, first {missing[0]}")
unrouted = [net for net in unrouted if net.getWire() is not None]
wireless = [net for net in trunks if net.getWire() is None]
trunks = [net for net in trunks if net.getWire() is not None]
left = {net.getName(): strays(net) for net in trunks}
left = {name: count for name, count in left.items() if count}
boxes += hold(unrouted)
print(f"[INFO FLW-0942] Pass {trunk_pass}: held {len(trunks)} trunk nets as fixed metal "
      f"({boxes} shapes), {len(unrouted)} of them routed here; {sum(left.values())} shapes "
      f"below M6 away from the pins on {len(left)} nets"
      + (f", first {next(iter(left))}" if left else "")
      + f"; {len(wireless)} trunk nets without a wire.")


design.writeDb(os.environ["ZTS_OUT"])
