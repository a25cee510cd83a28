#!/usr/bin/env python3
# ==============================================================================
# handoff_lef.py: obstructions of the block's abstract LEF
# ==============================================================================

import argparse
import re
import subprocess
import sys

import klayout.db as kdb

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

# Metal1 to TopMetal1 carry signals all over the block, so they are closed
# except around the signal pins. TopMetal2 carries only the supply grid,
# which is closed with the kit's wide-metal space (TM2.bR, 5.0 um beside a
# line wider than 5 um) and the rest left to the chip.
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SUPPLY_LAYER   = "TopMetal2"
SUPPLY_SPACE   = 5.0


class InputError(Exception):
    pass


def layer_pitches(tech_lef):
    pitches = {}
    layer = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "LAYER":
                layer = words[1]
            elif layer and len(words) >= 2 and words[0] == "PITCH":
                pitches[layer] = float(words[1])
            elif layer and words[:2] == ["END", layer]:
                layer = None
    missing = [name for name in ROUTING_LAYERS if name not in pitches]
    if missing:
        raise InputError(f"{tech_lef} gives no pitch for {', '.join(missing)}")
    return pitches


def read_shapes(path):
    units = None
    die = None
    pins = {}
    wires = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words[:1] == ["units"] and len(words) == 2:
                units = int(words[1])
            elif len(words) == 7 and words[0] in ("die", "pin", "wire"):
                box = kdb.Box(*(int(value) for value in words[3:7]))
                if words[0] == "die":
                    die = box
                elif words[0] == "pin":
                    pins.setdefault(words[1], []).append((words[2], box))
                else:
                    wires.append((words[2], box))
            else:
                raise InputError(f"{path}:{number}: unparsed line '{line.strip()}'")
    if units is None or die is None or not pins or not wires:
        raise InputError(f"{path} lacks units, die, pins or supply wires")
    return units, die, pins, wires


def split_raw_lef(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if not match:
        raise InputError(f"{path} has no OBS section")
    occupied = re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(1), re.M)
    unknown = [name for name in occupied if name not in ROUTING_LAYERS]
    if unknown:
        raise InputError(f"{path} obstructs layers {unknown}, which the abstract does not expect")
    return text[:match.start()], text[match.end():], occupied


def rectangles(region):
    boxes = []
    for polygon in region.decompose_trapezoids_to_region(kdb.Polygon.TD_htrapezoids).each():
        box = polygon.bbox()
        if kdb.Polygon(box).area() != polygon.area():
            raise InputError(f"obstruction piece {polygon} is not a rectangle")
        boxes.append(box)
    return sorted(boxes, key=lambda box: (box.bottom, box.left))


# Heights at which no obstruction lies anywhere across the width
def free_bands(boxes, die):
    bands = []
    level = die.bottom
    for bottom, top in sorted((box.bottom, box.top) for box in boxes):
        if bottom > level:
            bands.append((level, bottom))
        level = max(level, top)
    if level < die.top:
        bands.append((level, die.top))
    return bands


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--raw", required=True, help="abstract from write_abstract_lef")
    parser.add_argument("--shapes", required=True, help="pins and supply shapes from handoff_lef.tcl")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--header", action="append", default=[], help="a line of the header comment")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        pitches = layer_pitches(args.tech_lef)
        units, die, pins, wires = read_shapes(args.shapes)
        head, tail, occupied = split_raw_lef(args.raw)
    except (InputError, OSError, ValueError) as error:
        sys.exit(f"handoff_lef: {error}")

    # Pin cut-outs
    signal_cuts = {name: kdb.Region() for name in ROUTING_LAYERS}
    supply_pins = kdb.Region()
    for name, shapes in pins.items():
        for layer, box in shapes:
            if layer not in signal_cuts:
                sys.exit(f"handoff_lef: pin {name} is on {layer}, which the abstract does not expect")
            if name in ("VDD", "VSS"):
                if layer != SUPPLY_LAYER:
                    sys.exit(f"handoff_lef: supply pin {name} is on {layer}, not {SUPPLY_LAYER}")
                supply_pins.insert(box)
            else:
                # One pitch all round keeps the pin reachable.
                signal_cuts[layer].insert(box.enlarged(round(pitches[layer] * units)))

    # Obstructions by layer
    die_region = kdb.Region(die)
    obstructions = {}
    for layer in occupied:
        if layer == SUPPLY_LAYER:
            grid = kdb.Region([box for wire_layer, box in wires if wire_layer == layer])
            grid.merged_semantics = True
            closed = (grid.sized(round(SUPPLY_SPACE * units)) & die_region) - supply_pins
        else:
            closed = die_region - signal_cuts[layer]
        obstructions[layer] = rectangles(closed)

    supply_obstruction = obstructions.get(SUPPLY_LAYER, [])
    free = die_region - kdb.Region(supply_obstruction)
    bands = free_bands(supply_obstruction, die)

    # LEF
    def microns(value):
        return f"{value / units:.3f}".rstrip("0").rstrip(".")

    lines = ["  OBS"]
    for layer in ROUTING_LAYERS:
        if layer not in obstructions:
            continue
        lines.append(f"    LAYER {layer} ;")
        for box in obstructions[layer]:
            lines.append(f"      RECT {microns(box.left)} {microns(box.bottom)} {microns(box.right)} {microns(box.top)} ;")
    lines.append("  END")

    header = [f"# {line}".rstrip() for line in args.header]
    if bands:
        heights = sorted({high - low for low, high in bands})
        header.append(f"# {SUPPLY_LAYER} is free outside the supply grid and {SUPPLY_SPACE:g} um beyond it. {len(bands)} free bands")
        header.append(f"# of {microns(heights[0])} to {microns(heights[-1])} um cross the whole width between "
                      f"y = {microns(bands[0][0])} and {microns(bands[-1][1])} um.")
    else:
        header.append(f"# {SUPPLY_LAYER} is free outside the supply grid and {SUPPLY_SPACE:g} um beyond it, but no band crosses the block.")
    with open(args.out, "w") as handle:
        handle.write("\n".join(header) + "\n\n" + head + "\n".join(lines) + "\n" + tail)

    print(f"handoff_lef: obstructions on {', '.join(occupied)}")
    for layer in ROUTING_LAYERS:
        if layer in obstructions:
            print(f"  {layer:10s} {len(obstructions[layer]):5d} rectangles")
    print(f"  {SUPPLY_LAYER} free area {free.area() / units / units / 1e6:.3f} mm2 of "
          f"{die_region.area() / units / units / 1e6:.3f} mm2, {len(bands)} bands across the width")
    for low, high in bands:
        print(f"    y {microns(low):>8s} to {microns(high):>8s} um ({(high - low) / units:.2f} um)")


if __name__ == "__main__":
    main()
