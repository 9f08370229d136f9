#!/usr/bin/env python3
"""python3 tests/check_abstract.py [--case X.lef] LEF DB

Holds the block's abstract to the chip's M7 reservation: every reserved M7
track (under the database's own M7 obstructions) is open over the whole block,
every other M7 track is obstructed over its whole height, signal pins lie on
the routing layers and the supply pins on M9. A case is a LEF excerpt whose
M7 obstructions replace the abstract's, scaled from its own SIZE onto the die.
"""

import argparse
import os
import re
import shutil
import sys

try:
    import odb
except ImportError:
    openroad = shutil.which("openroad")
    if openroad is None:
        sys.exit("check_abstract: openroad is not installed")
    os.execv(openroad, [openroad, "-python", "-exit", "-no_splash", os.path.abspath(__file__)]
             + sys.argv[1:])

SIGNAL_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
SUPPLY_LAYER = "M9"

misses = []


def check(condition, message):
    print(("ok    " if condition else "MISS  ") + message)
    if not condition:
        misses.append(message)


def read_lef(path):
    """SIZE, pins {name: (use, {layers})} and OBS rectangles by layer of the one macro."""
    text = open(path).read()
    macro = re.search(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M)
    if not macro:
        sys.exit(f"check_abstract: {path} has no MACRO")
    body = macro.group(2)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        sys.exit(f"check_abstract: {path} has no SIZE")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        use = re.search(r"USE\s+(\w+)", pin)
        pins[name] = (use.group(1) if use else "SIGNAL", set(re.findall(r"LAYER\s+(\S+)", pin)))
    obstructions = {}
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    if obs:
        layer = None
        for line in obs.group(1).splitlines():
            match = re.match(r"\s*LAYER\s+(\S+)", line)
            if match:
                layer = match.group(1)
                continue
            match = re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)",
                             line)
            if match and layer:
                obstructions.setdefault(layer, []).append(tuple(float(v) for v in match.groups()))
            elif line.strip():
                sys.exit(f"check_abstract: unread line in OBS of {path}: {line.strip()}")
    return macro.group(1), (float(size.group(1)), float(size.group(2))), pins, obstructions


def covered(spans, low, high):
    """Whether the union of (low, high) spans covers low to high."""
    reach = low
    for start, end in sorted(spans):
        if start > reach + 1e-6:
            break
        reach = max(reach, end)
    return reach >= high - 1e-6


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("database")
    parser.add_argument("--case", help="LEF excerpt whose M7 obstructions replace the abstract's")
    args = parser.parse_args()
    for path in (args.lef, args.database) + ((args.case,) if args.case else ()):
        if not os.path.isfile(path):
            sys.exit(f"check_abstract: {path} does not exist")

    name, size, pins, obstructions = read_lef(args.lef)
    print(f"info  abstract {args.lef}, macro {name}, {size[0]} x {size[1]} um, {len(pins)} pins")
    if args.case:
        _, case_size, _, case_obstructions = read_lef(args.case)
        sx, sy = size[0] / case_size[0], size[1] / case_size[1]
        obstructions["M7"] = [(x0 * sx, y0 * sy, x1 * sx, y1 * sy)
                              for x0, y0, x1, y1 in case_obstructions.get("M7", [])]
        print(f"case  M7 obstructions of {args.case}: {len(obstructions['M7'])} rectangles")

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    check(name == block.getName(), f"macro {name} is the block {block.getName()}")
    check(abs(size[0] - die.dx() / dbu) < 1e-3 and abs(size[1] - die.dy() / dbu) < 1e-3,
          f"size {size[0]} x {size[1]} um equals the die")

    # tracks of M7, reserved where the block's own obstructions lie
    m7 = db.getTech().findLayer("M7")
    half = m7.getWidth() // 2
    origin, count, step = block.findTrackGrid(m7).getGridPatternX(0)
    bands = [(o.getBBox().xMin(), o.getBBox().xMax()) for o in block.getObstructions()
             if o.getBBox().getTechLayer().getName() == "M7"]
    check(bool(bands), f"database has {len(bands)} M7 reservation bands")
    if not bands:
        finish()
    tracks = [origin + k * step for k in range(count)]
    reserved = [t for t in tracks if any(lo <= t <= hi for lo, hi in bands)]
    usable = [t for t in tracks if not any(lo <= t <= hi for lo, hi in bands)]
    print(f"info  M7: {len(reserved)} reserved and {len(usable)} block tracks of {count}")

    # compared in database units, since a rectangle that ends exactly on a
    # track's edge must count as covering it
    rectangles = [tuple(round(v * dbu) for v in box) for box in obstructions.get("M7", [])]
    height = die.dy()
    blocked = []
    for track in reserved:
        x = track - die.xMin()
        if any(x0 < x + half and x1 > x - half and y1 > 0 and y0 < height
               for x0, y0, x1, y1 in rectangles):
            blocked.append(x)
    check(not blocked, f"reserved M7 tracks left open: {len(blocked)} of {len(reserved)} obstructed"
                       + (f", first at x = {blocked[0] / dbu:.3f} um" if blocked else ""))
    open_tracks = []
    for track in usable:
        x = track - die.xMin()
        spans = [(y0, y1) for x0, y0, x1, y1 in rectangles if x0 <= x - half and x1 >= x + half]
        if not covered(spans, 0, height):
            open_tracks.append(x)
    check(not open_tracks, f"block M7 tracks obstructed: {len(open_tracks)} of {len(usable)} left open"
                           + (f", first at x = {open_tracks[0] / dbu:.3f} um" if open_tracks else ""))

    # pins
    signal = {n: layers for n, (use, layers) in pins.items() if use not in ("POWER", "GROUND")}
    supply = {n: layers for n, (use, layers) in pins.items() if use in ("POWER", "GROUND")}
    stray = sorted(n for n, layers in signal.items() if not layers <= set(SIGNAL_LAYERS))
    check(signal and not stray, f"{len(signal)} signal pins on {'-'.join(SIGNAL_LAYERS[::5])}"
                                + (f"; off them: {stray[:3]}" if stray else ""))
    ports = {b.getName() for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")}
    check(ports == set(signal), f"signal pins match the block's {len(ports)} ports")
    check(set(supply) == {"VDD", "VSS"} and all(layers == {SUPPLY_LAYER} for layers in supply.values()),
          f"supply pins {sorted(supply)} on {sorted(set().union(*supply.values())) if supply else []}")
    finish()


def finish():
    if misses:
        print(f"check_abstract: {len(misses)} misses")
        sys.exit(1)
    print("check_abstract: the abstract keeps the M7 reservation open")
    sys.exit(0)


if __name__ == "__main__":
    main()
