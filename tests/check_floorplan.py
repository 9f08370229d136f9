#!/usr/bin/env python3
"""python3 tests/check_floorplan.py [--stage floorplan|route] [--case X.def] [--settings X.mk] [DB]

A case is a DEF excerpt whose pins replace the database's, placed by their
position within the excerpt's own DIEAREA. At the route stage its M7 wires are
added to the database's in the same way.
"""

import argparse
import bisect
import glob
import os
import re
import shutil
import sys

try:
    import odb
except ImportError:
    openroad = shutil.which("openroad")
    if openroad is None:
        sys.exit("check_floorplan: openroad is not installed")
    os.execv(openroad, [openroad, "-python", "-exit", "-no_splash", os.path.abspath(__file__)]
             + sys.argv[1:])

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
MACRO_MASTER = "fakeregfile_128x64"
MACRO_PATH = re.compile(r"u_in\\?\[(\d+)\\?\][./]u_ram[./]")
PORTS = ["link0", "link1", "link2", "link3", "host", "mem"]
SIDE = {"link0": "west", "link1": "west", "link2": "east", "link3": "east",
        "host": "south", "mem": "south"}
UPPER = {"link0": True, "link1": False, "link2": True, "link3": False}
CENTRE_PINS = ["clk", "ref_clk", "rst_n", "ref_rst_n", "scan_en", "test_mode"]

UTILIZATION = 0.46
MIN_CHANNEL = 15.0
SCAN_CHAINS = {"clk": 16, "ref_clk": 1}
SIGNAL_LAYERS = ("M2", "M7")
SUPPLY_LAYERS = ("M8", "M9")
RESERVED_FRACTION = 1.0 / 3.0

misses = []


def check(condition, message):
    print(("ok    " if condition else "MISS  ") + message)
    if not condition:
        misses.append(message)


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as text:
            for line in text:
                match = re.match(r"\s*(?:export\s+)?([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


def default_database():
    found = glob.glob(os.path.join(ROOT, "build/flow/results/asap7/wenchi_rtr/base/3_place.odb"))
    found += glob.glob(os.path.join(ROOT, "build/flow/results/asap7/wenchi_rtr/base/3_3_place_gp.odb"))
    if not found:
        sys.exit("check_floorplan: no placed database under build/flow; run make ci-place")
    return max(found, key=os.path.getmtime)


def pin_boxes(block):
    boxes = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                boxes[bterm.getName()] = (box.getTechLayer().getName(),
                                          (box.xMin() + box.xMax()) // 2,
                                          (box.yMin() + box.yMax()) // 2)
    return boxes


def apply_case(path, boxes, die):
    """Move pins as a DEF excerpt places them, scaled from its DIEAREA onto the die."""
    text = open(path).read()
    area = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not area:
        sys.exit(f"check_floorplan: {path} has no DIEAREA")
    x0, y0, x1, y1 = map(int, area.groups())
    pins = re.findall(r"-\s+(\S+)\s+\+\s+NET.*?LAYER\s+(\S+).*?PLACED\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                      text, re.S)
    if not pins:
        sys.exit(f"check_floorplan: {path} places no pin")
    for name, layer, x, y in pins:
        fx, fy = (int(x) - x0) / (x1 - x0), (int(y) - y0) / (y1 - y0)
        boxes[name] = (layer, int(die.xMin() + fx * die.dx()), int(die.yMin() + fy * die.dy()))
        print(f"case  {name} moved to {layer} at {fx:.2f}, {fy:.2f} of the die")


def edge_of(x, y, die, tolerance):
    if x - die.xMin() <= tolerance:
        return "west"
    if die.xMax() - x <= tolerance:
        return "east"
    if y - die.yMin() <= tolerance:
        return "south"
    if die.yMax() - y <= tolerance:
        return "north"
    return "inside"


def flit_bits(name):
    match = re.search(r"_(rx|tx)_flit\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else None


def check_pins(block, boxes, macros, um):
    die = block.getDieArea()
    tolerance = um(2.0)
    centre_x = (die.xMin() + die.xMax()) // 2
    centre_y = (die.yMin() + die.yMax()) // 2
    for port in PORTS:
        names = [n for n in boxes if n.startswith(port + "_")]
        sides = {edge_of(x, y, die, tolerance) for _, x, y in (boxes[n] for n in names)}
        check(sides == {SIDE[port]}, f"pins: {port} ({len(names)}) all on the {SIDE[port]} edge,"
                                     f" found {sorted(sides)}")
        if SIDE[port] in ("west", "east"):
            upper = all(boxes[n][2] > centre_y for n in names)
            lower = all(boxes[n][2] < centre_y for n in names)
            half = "upper" if UPPER[port] else "lower"
            check(upper if UPPER[port] else lower, f"pins: {port} in the {half} half")
        else:
            west = all(boxes[n][1] < centre_x for n in names)
            east = all(boxes[n][1] > centre_x for n in names)
            where = "west" if port == "host" else "east"
            check(west if port == "host" else east, f"pins: {port} {where} of centre")

        # flit bits in order, each direction along the edge, beside the port's macros
        along = 2 if SIDE[port] in ("west", "east") else 1
        for channel in ("rx", "tx"):
            bits = sorted((flit_bits(n)[1], boxes[n][along]) for n in names
                          if flit_bits(n) and flit_bits(n)[0] == channel)
            steps = [b[1] - a[1] for a, b in zip(bits, bits[1:])]
            ordered = len(bits) == 128 and (all(s > 0 for s in steps) or all(s < 0 for s in steps))
            check(ordered, f"pins: {port}_{channel}_flit in bit order")
        spans = [(box.yMin(), box.yMax()) if along == 2 else (box.xMin(), box.xMax())
                 for box in (inst.getBBox() for inst in macros[port])]
        low, high = min(s[0] for s in spans), max(s[1] for s in spans)
        positions = [boxes[n][along] for n in names]
        inside = sum(low - um(10) <= p <= high + um(10) for p in positions)
        check(inside == len(positions), f"pins: {port} within 10 um of its macros' span"
                                        f" ({inside} of {len(positions)})")

    scan = [n for n in boxes if re.match(r"scan_(in|out)\[", n)]
    middle = CENTRE_PINS + scan
    south = all(edge_of(boxes[n][1], boxes[n][2], die, tolerance) == "south" for n in middle)
    near = all(abs(boxes[n][1] - centre_x) <= die.dx() * 0.1 for n in middle)
    host_end = max(boxes[n][1] for n in boxes if n.startswith("host_"))
    mem_start = min(boxes[n][1] for n in boxes if n.startswith("mem_"))
    between = all(host_end < boxes[n][1] < mem_start for n in middle)
    check(south and near and between,
          f"pins: clocks, resets and test pins ({len(middle)}) at the centre of the south edge")
    layers = {boxes[n][0] for n in boxes}
    low, high = SIGNAL_LAYERS
    check(all(low <= layer <= high for layer in layers), f"pins: signal pins on {sorted(layers)}")


def find_macros(block):
    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == MACRO_MASTER:
            match = MACRO_PATH.search(inst.getName())
            index = int(match.group(1)) if match else -1
            macros.setdefault(PORTS[index] if 0 <= index < len(PORTS) else "?", []).append(inst)
    return macros


def pin_side(inst):
    """Edge of the macro that holds its signal pins."""
    box = inst.getBBox()
    xs, ys = [], []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        xs.append((pin.xMin() + pin.xMax()) / 2)
        ys.append((pin.yMin() + pin.yMax()) / 2)
    x, y = sum(xs) / len(xs), sum(ys) / len(ys)
    gaps = {"west": x - box.xMin(), "east": box.xMax() - x, "south": y - box.yMin(),
            "north": box.yMax() - y}
    return min(gaps, key=gaps.get)


def check_macros(block, settings, um, to_um):
    core = block.getCoreArea()
    macros = find_macros(block)
    check(sorted(macros) == sorted(PORTS) and all(len(macros[p]) == 2 for p in PORTS),
          f"macros: two {MACRO_MASTER} under u_in[p].u_ram for each of the six ports")
    if sorted(macros) != sorted(PORTS):
        return macros
    channel_goal = max(MIN_CHANNEL, float(settings.get("FLOORPLAN_CHANNEL", 0)))
    # a link pair stands two deep from its edge; a south pair stands upright
    # on the south edge, side by side, its outer macro further from the
    # centre, so it is judged as a west (host) or east (mem) pair turned a
    # quarter, with both macros on the south edge
    facing = {"west": "east", "east": "west", "host": "east", "mem": "west"}
    flush = um(0.1)
    for port in PORTS:
        side = SIDE[port]
        turn = side if side != "south" else ("west" if port == "host" else "east")
        boxes = sorted((inst.getBBox() for inst in macros[port]),
                       key=lambda b: {"west": b.xMin(), "east": -b.xMax()}[turn])
        outer, inner = boxes
        edge_gap = {"west": outer.xMin() - core.xMin(), "east": core.xMax() - outer.xMax(),
                    "south": outer.yMin() - core.yMin()}[side]
        check(0 <= edge_gap <= um(0.05) + flush, f"macros: {port} outer macro flush with the"
                                                 f" {side} core edge ({to_um(edge_gap):.3f} um)")
        if side == "south":
            inner_gap = inner.yMin() - core.yMin()
            check(0 <= inner_gap <= um(0.05) + flush,
                  f"macros: {port} inner macro on the south core edge ({to_um(inner_gap):.3f} um)")
        channel = {"west": inner.xMin() - outer.xMax(), "east": outer.xMin() - inner.xMax()}[turn]
        check(to_um(channel) >= MIN_CHANNEL - 0.05,
              f"macros: {port} channel {to_um(channel):.2f} um, at least {MIN_CHANNEL} um"
              f" (flow asks {channel_goal:.1f})")
        aligned = outer.yMin() == inner.yMin()
        check(aligned, f"macros: {port} pair stands two deep, one behind the other")
        for inst in macros[port]:
            check(pin_side(inst) == facing[side if side != "south" else port],
                  f"macros: {inst.getName()} pins face the block centre ({pin_side(inst)})")
            check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                  f"macros: {inst.getName()} fixed ({inst.getPlacementStatus()})")
    return macros


def check_keepouts(block, macros, settings, um, to_um):
    halo_goal = um(float(settings.get("MACRO_ROWS_HALO_X", 1)))
    blockages = [b.getBBox() for b in block.getBlockages() if b.isSoft()]
    for port in PORTS:
        for inst in macros[port]:
            halo = inst.getHalo()
            sizes = (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) if halo else (0,)
            check(halo is not None and min(sizes) >= halo_goal,
                  f"keep-out: {inst.getName()} halo {to_um(min(sizes)):.2f} um")
        a, b = (inst.getBBox() for inst in macros[port])
        lo, hi = sorted([a, b], key=lambda box: box.xMin())
        channel = (lo.xMax(), lo.yMin(), hi.xMin(), lo.yMax())
        area = (channel[2] - channel[0]) * (channel[3] - channel[1])
        covered = 0
        for box in blockages:
            dx = min(box.xMax(), channel[2]) - max(box.xMin(), channel[0])
            dy = min(box.yMax(), channel[3]) - max(box.yMin(), channel[1])
            covered += max(dx, 0) * max(dy, 0)
        check(covered >= 0.7 * area, f"keep-out: {port} channel under a soft blockage"
                                     f" ({100 * covered / area:.0f}%)")

    # no cell inside a macro's halo, once the cells are legal
    rows = list(block.getRows())
    row_height = rows[0].getSite().getHeight()
    origin = min(row.getOrigin()[1] for row in rows)
    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.isPlaced()]
    if any((inst.getLocation()[1] - origin) % row_height for inst in cells):
        print("info  keep-out: cells not yet legalized, halo occupancy left to the placed database")
        return
    keepouts = []
    for port in PORTS:
        for inst in macros[port]:
            box = inst.getBBox()
            keepouts.append((box.xMin() - halo_goal + 1, box.yMin() - halo_goal + 1,
                             box.xMax() + halo_goal - 1, box.yMax() + halo_goal - 1))
    intruders = 0
    for inst in cells:
        box = inst.getBBox()
        for x0, y0, x1, y1 in keepouts:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                intruders += 1
                break
    check(intruders == 0, f"keep-out: {intruders} cells inside a macro halo")


def check_utilization(block, settings, to_um, judge=True):
    core = block.getCoreArea()
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = to_um(master.getWidth()) * to_um(master.getHeight())
        if master.isBlock():
            macros += area
        elif master.getType() not in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER"):
            cells += area
    utilization = (cells + macros) / (to_um(core.dx()) * to_um(core.dy()))
    goal = float(settings.get("FLOORPLAN_UTILIZATION", 0))
    check(abs(goal - UTILIZATION) < 1e-6, f"utilization: floorplan sized at {goal:.2f}")
    figure = (f"utilization: {100 * utilization:.1f}% of the core"
              f" ({cells:.0f} um2 cells, {macros:.0f} um2 macros)")
    if judge:
        check(abs(utilization - UTILIZATION) <= 0.04, figure + ", within 4 points of 46%")
    else:
        print("info  " + figure)
    aspect = core.dx() / core.dy()
    check(1.3 <= aspect <= 1.5, f"outline: {to_um(core.dx()):.1f} x {to_um(core.dy()):.1f} um,"
                                f" aspect {aspect:.2f}")


def driver_of(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return ("port", bterm.getName())
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return ("pin", iterm)
    return (None, None)


def is_repeater(name):
    return re.match(r"(BUF|HB\d|INV|CKINV)", name) is not None


def clock_port(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        kind, what = driver_of(net)
        if kind == "port":
            return what
        if kind != "pin":
            return None
        inst = what.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif is_repeater(master):
            net = next(t for t in inst.getITerms() if t.isInputSignal()).getNet()
        else:
            return None
    return None


def next_in_chain(net):
    """Scan inputs and ports reached from a net through repeaters."""
    found, frontier, seen = [], [net], set()
    while frontier:
        net = frontier.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append(("port", bterm.getName()))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith("SDF") and iterm.getMTerm().getName() == "SI":
                found.append(("flop", inst))
            elif is_repeater(master):
                frontier.extend(t.getNet() for t in inst.getITerms() if t.isOutputSignal())
    return found


def check_scan(block):
    flops = [i for i in block.getInsts() if i.getMaster().getName().startswith("SDF")]
    chains = {}
    chained = set()
    broken = []
    for bterm in block.getBTerms():
        match = re.match(r"scan_in\[(\d+)\]$", bterm.getName())
        if not match:
            continue
        index = int(match.group(1))
        found = next_in_chain(bterm.getNet())
        members, clocks = [], set()
        while len(found) == 1 and found[0][0] == "flop":
            flop = found[0][1]
            if flop.getName() in chained:
                break
            chained.add(flop.getName())
            members.append(flop)
            clocks.add(clock_port(flop.findITerm("CLK")))
            found = next_in_chain(flop.findITerm("QN").getNet())
        end = found[0][1] if len(found) == 1 and found[0][0] == "port" else None
        if end != f"scan_out[{index}]" or not members:
            broken.append(f"scan_in[{index}] ({len(members)} flops, ends at {end or found[:2]})")
            continue
        chains[index] = (clocks, len(members))
    per_clock = {}
    for clocks, _ in chains.values():
        key = ",".join(sorted(str(c) for c in clocks))
        per_clock[key] = per_clock.get(key, 0) + 1
    check(not broken, f"scan: every chain runs from scan_in[k] to scan_out[k]"
                      + (f"; broken: {broken[:3]}" if broken else ""))
    check(per_clock == SCAN_CHAINS, f"scan: {len(chains)} chains by clock {per_clock},"
                                    f" expected {SCAN_CHAINS}")
    check(len(chained) == len(flops) and flops,
          f"scan: {len(chained)} of {len(flops)} scan flops in a chain")
    lengths = [n for _, n in chains.values()]
    if lengths:
        print(f"info  scan: chain lengths {min(lengths)} to {max(lengths)}")


def check_layers(block, settings):
    low, high = SIGNAL_LAYERS
    check(settings.get("MIN_ROUTING_LAYER") == low and settings.get("MAX_ROUTING_LAYER") == high,
          f"layers: signals routed on {settings.get('MIN_ROUTING_LAYER')}"
          f" to {settings.get('MAX_ROUTING_LAYER')}")
    supply = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    supply.setdefault(box.getTechLayer().getName(), 0)
                    supply[box.getTechLayer().getName()] += 1
    check(all(layer in supply for layer in SUPPLY_LAYERS),
          f"layers: supply mesh on {', '.join(SUPPLY_LAYERS)}")
    check("M7" not in supply, "layers: no supply strap on M7")
    pins = {box.getTechLayer().getName() for net in block.getNets()
            if net.getSigType() in ("POWER", "GROUND")
            for bterm in net.getBTerms() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
    check(pins == {"M9"}, f"layers: supply pins on {sorted(pins)}")


def check_reservation(block, to_um):
    tech = block.getDb().getTech()
    m7 = tech.findLayer("M7")
    check(m7.getDirection() == "VERTICAL", f"reservation: M7 runs {m7.getDirection().lower()},"
                                           " the bus's north-south direction")
    grid = block.findTrackGrid(m7)
    origin, count, step = grid.getGridPatternX(0)
    tracks = [origin + k * step for k in range(count)]
    die = block.getDieArea()
    bands = sorted((o.getBBox() for o in block.getObstructions()
                    if o.getBBox().getTechLayer().getName() == "M7"), key=lambda b: b.xMin())
    check(bool(bands), f"reservation: {len(bands)} M7 obstructions")
    if not bands:
        return bands
    full = all(b.yMin() <= die.yMin() and b.yMax() >= die.yMax() for b in bands)
    check(full, "reservation: every M7 obstruction spans the die from south to north")
    reserved = [t for t in tracks if any(b.xMin() <= t <= b.xMax() for b in bands)]
    fraction = len(reserved) / len(tracks)
    check(abs(fraction - RESERVED_FRACTION) <= 0.01,
          f"reservation: {len(reserved)} of {len(tracks)} M7 tracks ({100 * fraction:.1f}%)")
    inner = bands[1:-1]
    widths = {round((b.xMax() - b.xMin()) / step) for b in inner}
    pitches = {b.xMin() - a.xMin() for a, b in zip(inner, inner[1:])}
    check(len(widths) == 1 and len(pitches) == 1,
          f"reservation: regular bands ({sorted(widths)} tracks wide, pitch"
          f" {sorted(to_um(p) for p in pitches)} um)")
    pitch = max(pitches) if pitches else 0
    check(bands[0].xMin() - die.xMin() <= pitch and die.xMax() - bands[-1].xMax() <= pitch,
          "reservation: bands repeat over the whole width")
    overlaps = 0
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                shapes = []
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    if via is not None and "M7" in (via.getTopLayer().getName(),
                                                     via.getBottomLayer().getName()):
                        shapes.append(box)
                elif box.getTechLayer().getName() == "M7":
                    shapes.append(box)
                for shape in shapes:
                    if any(shape.xMin() < b.xMax() and shape.xMax() > b.xMin() for b in bands):
                        overlaps += 1
    check(overlaps == 0, f"reservation: {overlaps} supply shapes on M7 inside the reserved tracks")
    return bands


def case_wires(path, die):
    """M7 segments of a DEF excerpt, placed by their position within its DIEAREA."""
    text = open(path).read()
    area = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not area:
        sys.exit(f"check_floorplan: {path} has no DIEAREA")
    x0, y0, x1, y1 = map(int, area.groups())
    wires = []
    for xa, ya, xb, yb in re.findall(r"(?:ROUTED|NEW)\s+M7\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                                     r"\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)", text):
        xb = xa if xb == "*" else xb
        yb = ya if yb == "*" else yb
        xs = [die.xMin() + (int(x) - x0) / (x1 - x0) * die.dx() for x in (xa, xb)]
        ys = [die.yMin() + (int(y) - y0) / (y1 - y0) * die.dy() for y in (ya, yb)]
        wires.append((min(xs), min(ys), max(xs), max(ys)))
    if not wires:
        sys.exit(f"check_floorplan: {path} has no M7 wire")
    print(f"case  {len(wires)} M7 wires added from {path}")
    return wires


def check_routed_wires(block, bands, extra, to_um):
    """No signal or clock wire, and no via that lands on M7, inside a reserved band."""
    shapes = list(extra)
    via_boxes = {}
    length = 0
    wired = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        wired += 1
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    via = box.getTechVia() or box.getVia()
                    if via.getName() not in via_boxes:
                        via_boxes[via.getName()] = [(b.xMin(), b.yMin(), b.xMax(), b.yMax())
                                                    for b in via.getBoxes()
                                                    if b.getTechLayer().getName() == "M7"]
                    x, y = box.getViaXY()
                    shapes.extend((x + x0, y + y0, x + x1, y + y1)
                                  for x0, y0, x1, y1 in via_boxes[via.getName()])
                elif box.getTechLayer().getName() == "M7":
                    length += max(box.getDX(), box.getDY())
                    shapes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    check(wired > 0, f"routing: {wired} nets have wires")
    print(f"info  routing: {to_um(length):.0f} um of signal wire on M7")
    starts = [b.xMin() for b in bands]
    inside = []
    for shape in shapes:
        k = bisect.bisect_left(starts, shape[2])
        if k and shape[0] < bands[k - 1].xMax():
            inside.append(shape)
    check(not inside, f"reservation: {len(inside)} signal wires or vias on M7 inside the reserved tracks"
                      + (f", first at x = {to_um(inside[0][0]):.3f} um" if inside else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", nargs="?")
    parser.add_argument("--case", help="DEF excerpt whose pins replace the database's")
    parser.add_argument("--settings", help="settings file read after the flow's own")
    parser.add_argument("--stage", choices=("place", "floorplan", "route"), default="place",
                        help="floorplan leaves out the chains, which are stitched in placement;"
                             " route checks the reservation and the layers on a routed database")
    args = parser.parse_args()

    flow = os.path.join(ROOT, "flow")
    paths = [os.path.join(flow, name) for name in
             ("config.mk", "synth.mk", "floorplan.mk", "place.mk", "cts.mk")]
    if args.settings:
        paths.append(args.settings)
    settings = read_settings(paths)

    path = args.database or default_database()
    print(f"info  database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()

    def um(value):
        return int(round(value * scale))

    def to_um(value):
        return value / scale

    if args.stage == "route":
        check_utilization(block, settings, to_um, judge=False)
        check_layers(block, settings)
        bands = check_reservation(block, to_um)
        extra = case_wires(args.case, block.getDieArea()) if args.case else []
        if bands:
            check_routed_wires(block, bands, extra, to_um)
        finish()

    boxes = pin_boxes(block)
    if args.case:
        apply_case(args.case, boxes, block.getDieArea())

    check_utilization(block, settings, to_um)
    macros = check_macros(block, settings, um, to_um)
    if sorted(macros) == sorted(PORTS):
        check_keepouts(block, macros, settings, um, to_um)
        check_pins(block, boxes, macros, um)
    if args.stage == "place":
        check_scan(block)
    check_layers(block, settings)
    check_reservation(block, to_um)
    finish()


def finish():
    if misses:
        print(f"check_floorplan: {len(misses)} misses")
        sys.exit(1)
    print("check_floorplan: all targets met")
    sys.exit(0)


if __name__ == "__main__":
    main()
