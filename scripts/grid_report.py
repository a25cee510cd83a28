#!/usr/bin/env python3
# ============================================================================
# grid_report.py: grid figures, headroom and drop maps per workload
# ============================================================================

import argparse
import contextlib
import csv
import io
import json
import math
import re
import statistics
import struct
import subprocess
import sys
import tempfile
import zlib
from collections import defaultdict
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
import grid_check as check  # noqa: E402

SCALES        = (1.0, 1.25)
DROP_LIMIT_MV = check.DROP_SHARE * check.SUPPLY_VOLTS * 1e3
LAYERS        = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4",
                 "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

FRACTIONS     = ["1/6", "1/3", "1/2", "2/3", "5/6"]

MAP_WIDTH     = 480
BAR_HEIGHT    = 12
EMPTY_COLOUR  = (228, 228, 228)
RAMP          = [(0.00, (24, 36, 120)), (0.25, (40, 116, 214)), (0.50, (56, 190, 150)),
                 (0.75, (240, 214, 58)), (1.00, (200, 32, 32))]

WIRE_TEXT = re.compile(r"^(\S+) \((-?[\d.]+), (-?[\d.]+)\) ([\d.]+) mA on ([\d.]+) um, ")
VIA_TEXT  = re.compile(r"^(\S+) \((-?[\d.]+), (-?[\d.]+)\) ([\d.]+) mA over (\d+) cuts, ([\d.]+) mA a cut, ")


# ----------------------------------------------------------------------------
# Grid check at one scale
# ----------------------------------------------------------------------------

def run_check(tables, geometry, limits, scale, power_mw):
    """The grid check's own rails and printed report, as grid_check.py gives them."""
    for vias in geometry[3].values():
        for via in vias:
            via.current = 0.0
    rails = []
    for net, kind in sorted(geometry[0].items()):
        rails.append(check.check_rail(net, kind, tables, geometry, limits, scale, power_mw))
    if {kind for kind in geometry[0].values()} != {"POWER", "GROUND"}:
        raise check.InputError("the database lacks a power or a ground net")
    text = io.StringIO()
    with contextlib.redirect_stdout(text):
        failed = check.report(rails, scale, power_mw)
    return rails, text.getvalue(), failed


def element(layer, text):
    """Current, size and place of a worst element from the check's own line."""
    match = (VIA_TEXT if layer.startswith(("Via", "TopVia")) else WIRE_TEXT).match(text)
    if not match or match.group(1) != layer:
        raise check.InputError(f"grid check line not read: {text}")
    place = (float(match.group(2)), float(match.group(3)))
    if layer.startswith(("Via", "TopVia")):
        return {"current_ma": float(match.group(4)), "cuts": int(match.group(5)),
                "per_cut_ma": float(match.group(6)), "place": place}
    return {"current_ma": float(match.group(4)), "width_um": float(match.group(5)), "place": place}


def describe(part):
    x, y = part["place"]
    if "cuts" in part:
        return f"{part['per_cut_ma']:.4f} mA a cut over {part['cuts']} cuts at ({x:.2f}, {y:.2f})"
    return f"{part['current_ma']:.3f} mA on {part['width_um']:.2f} um at ({x:.2f}, {y:.2f})"


def position(x, die_width):
    sixths = round(x / die_width * 6)
    if not 1 <= sixths <= 5:
        raise check.InputError(f"tap at x {x:.1f} lies at no sixth of the die width")
    return FRACTIONS[sixths - 1]


# ----------------------------------------------------------------------------
# Die of the solved layout
# ----------------------------------------------------------------------------

def die_size(def_path):
    if not def_path.is_file():
        raise check.InputError(f"{def_path} not found")
    units = None
    with open(def_path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                if units is None or len(words) != 10 or words[2:4] != ["0", "0"]:
                    raise check.InputError(f"{def_path}:{number}: DIEAREA not read: {line.strip()}")
                return float(words[6]) / units, float(words[7]) / units
            elif words[:1] == ["COMPONENTS"]:
                break
    raise check.InputError(f"{def_path} gives no DIEAREA")


# ----------------------------------------------------------------------------
# Solver tables complete
# ----------------------------------------------------------------------------

# A table cut at a line end parses cleanly, so its segment count is held to
# the resistor count that the solver's log gives.
def check_complete(folder, net):
    log = folder / "ir" / f"{net}.log"
    if not log.is_file():
        raise check.InputError(f"{log} not found")
    counts = [line.split(":")[1].strip() for line in log.read_text().splitlines()
              if line.startswith("Number of resistors")]
    if len(counts) != 1 or not counts[0].isdigit():
        raise check.InputError(f"{log} gives no resistor count")
    table = folder / "ir" / f"{net}.current.csv"
    with open(table) as stream:
        rows = sum(1 for line in stream if line.strip()) - 1
    if rows != int(counts[0]):
        raise check.InputError(f"{table} holds {rows} segments, the solver's log {counts[0]}")


# ----------------------------------------------------------------------------
# Figures of one workload
# ----------------------------------------------------------------------------

def workload_figures(name, folder, out, limits, geometry, die):
    report_path = folder / "report.json"
    if not report_path.is_file():
        raise check.InputError(f"{report_path} not found")
    power_mw = json.loads(report_path.read_text()).get("figures", {}).get("power_mw")
    if power_mw is None or power_mw <= 0:
        raise check.InputError(f"{report_path} gives no power_mw")

    figures = {"name": name, "power_mw": power_mw, "scales": {}, "failed": 0}
    for scale in SCALES:
        rails, text, failed = run_check(folder / "ir", geometry, limits, scale, power_mw)
        (out / f"check_{scale:.2f}.txt").write_text(text)
        figures["failed"] += failed
        figures["scales"][scale] = rails

    rows = [("power", "", "", 1.0, f"{power_mw:.2f}", "mW", "", "", "")]
    for scale, rails in figures["scales"].items():
        for rail in rails:
            drop_mv, where = rail.summary["drop"]
            rows.append(("drop", rail.net, "", scale, f"{drop_mv:.2f}", "mV", f"{DROP_LIMIT_MV:.1f}",
                         f"{drop_mv / DROP_LIMIT_MV:.3f}", where))
            for tap, amperes in sorted(rail.summary["taps"], key=lambda entry: entry[0].x0):
                x = (tap.x0 + tap.x1) / 2
                allowed = check.DENSITY_USE * limits[tap.layer] * (tap.x1 - tap.x0)
                rows.append(("tap", rail.net, tap.layer, scale, f"{amperes * 1e3:.2f}", "mA",
                             f"{allowed:.1f}", f"{amperes * 1e3 / allowed:.3f}",
                             f"{tap.kind} {position(x, die[0])} x {x:.1f}"))
            total, expected = rail.summary["total"]
            rows.append(("taps together", rail.net, "", scale, f"{total:.2f}", "mA", "", "",
                         f"from the power {expected:.2f} mA"))
            for layer in LAYERS:
                if layer not in rail.summary["layers"]:
                    continue
                share, text = rail.summary["layers"][layer]
                rows.append(("density", rail.net, layer, scale, f"{share * check.DENSITY_USE:.4f}",
                             "of DC limit", f"{check.DENSITY_USE:.2f}", f"{share:.4f}",
                             describe(element(layer, text))))

    # Headroom, with the load's distribution held and its size scaled
    judged = figures["scales"][check.LOAD_SCALE]
    drop_rail = max(judged, key=lambda rail: rail.summary["drop"][0])
    drop_power = power_mw * DROP_LIMIT_MV / drop_rail.summary["drop"][0]
    worst = (-1.0, None, None, None)
    for rail in judged:
        for layer, (share, text) in rail.summary["layers"].items():
            if share > worst[0]:
                worst = (share, rail.net, layer, text)
    density_power = power_mw / worst[0]
    figures["headroom"] = {"drop_rail": drop_rail.net, "drop_power_mw": drop_power,
                           "density_rail": worst[1], "density_layer": worst[2],
                           "density_text": worst[3], "density_power_mw": density_power,
                           "density_element": element(worst[2], worst[3])}
    rows.append(("headroom drop", drop_rail.net, "", check.LOAD_SCALE, f"{drop_power:.1f}", "mW",
                 f"{DROP_LIMIT_MV:.1f}", "", "power at which this rail reaches the limit"))
    rows.append(("headroom density", worst[1], worst[2], check.LOAD_SCALE, f"{density_power:.1f}", "mW",
                 f"{check.DENSITY_USE:.2f}", "", describe(element(worst[2], worst[3]))))

    with open(out / "figures.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["item", "rail", "layer", "scale", "value", "unit", "limit", "share of limit", "where"])
        writer.writerows(rows)
    return figures


# ----------------------------------------------------------------------------
# Drop maps
# ----------------------------------------------------------------------------

def ramp(values):
    colours = numpy.zeros(values.shape + (3,))
    stops = [stop for stop, _ in RAMP]
    for channel in range(3):
        colours[..., channel] = numpy.interp(values, stops, [colour[channel] for _, colour in RAMP])
    return colours.astype(numpy.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + row.tobytes() for row in pixels)

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    path.write_bytes(b"\x89PNG\r\n\x1a\n"
                     + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def rail_drops(folder, net, kind):
    rows = check.read_table(folder / "ir" / f"{net}.voltage.csv", check.VOLTAGE_COLUMNS)
    where = f"{net}.voltage.csv"
    x = numpy.array([check.number(row[3], where) for row in rows])
    y = numpy.array([check.number(row[4], where) for row in rows])
    volts = numpy.array([check.number(row[5], where) for row in rows])
    nominal = check.SUPPLY_VOLTS if kind == "POWER" else 0.0
    return x, y, numpy.abs(volts - nominal) * 1e3


def drop_maps(folder, out, nets, die, title, power_mw):
    """Worst pin drop in each pixel, at 1.25 times, one colour scale for both rails."""
    scale = check.LOAD_SCALE
    width = MAP_WIDTH
    height = round(MAP_WIDTH * die[1] / die[0])
    drops = {net: rail_drops(folder, net, kind) for net, kind in sorted(nets.items())}
    top = max(float(values.max()) for _, _, values in drops.values()) * scale
    for net, (x, y, values) in drops.items():
        if x.min() < 0 or y.min() < 0 or x.max() > die[0] or y.max() > die[1]:
            raise check.InputError(f"{net}.voltage.csv has a pin outside the die")
        column = numpy.minimum((x / die[0] * width).astype(int), width - 1)
        row = numpy.minimum(((die[1] - y) / die[1] * height).astype(int), height - 1)
        worst = numpy.full((height, width), -1.0)
        numpy.maximum.at(worst, (row, column), values * scale)
        pixels = ramp(numpy.clip(worst / top, 0.0, 1.0))
        pixels[worst < 0] = EMPTY_COLOUR
        bar = numpy.repeat(ramp(numpy.linspace(0.0, 1.0, width))[numpy.newaxis], BAR_HEIGHT, axis=0)
        gap = numpy.full((6, width, 3), 255, dtype=numpy.uint8)
        raw = out / f"drop_{net}.raw.png"
        write_png(raw, numpy.concatenate([pixels, gap, bar]))
        label = f"{net} static drop, {title}, at {scale:g} times {power_mw:.2f} mW"
        command = ["magick", str(raw), "-background", "white", "-fill", "black",
                   "-font", "DejaVu-Sans", "-pointsize", "12",
                   "-gravity", "north", "-splice", "0x18", "-annotate", "+0+2", label,
                   "-gravity", "south", "-splice", "0x16",
                   "-gravity", "southwest", "-annotate", "+2+1", "0 mV",
                   "-gravity", "southeast", "-annotate", "+2+1", f"{top:.2f} mV",
                   "-gravity", "south", "-annotate", "+0+1", f"worst {float(values.max()) * scale:.2f} mV, "
                   f"limit {DROP_LIMIT_MV:.0f} mV, no pin in grey",
                   str(out / f"drop_{net}.png")]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=120)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise check.InputError(f"magick did not run: {error}")
        if result.returncode != 0:
            raise check.InputError(f"magick failed: {result.stderr.strip()[-300:]}")
        raw.unlink()


# ----------------------------------------------------------------------------
# Grid as built
# ----------------------------------------------------------------------------

def as_built(geometry_path):
    """Strap sizes and cut counts of the database, from the check's own dump."""
    wires = defaultdict(list)
    vias = defaultdict(list)
    taps = set()
    pins = defaultdict(lambda: [math.inf, math.inf, -math.inf, -math.inf])
    with open(geometry_path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] in ("wire", "tap"):
                    box = tuple(map(float, fields[3:7]))
                    if fields[0] == "tap":
                        taps.add((fields[1], box))
                    wires[(fields[0], fields[1], fields[2])].append(box)
                elif fields[0] == "via":
                    x0, y0, x1, y1 = map(float, fields[5:9])
                    vias[(fields[1], fields[2])].append((x0, y0, x1, y1, int(fields[9])))
                elif fields[0] == "macro":
                    box = pins[fields[7]]
                    x0, y0, x1, y1 = map(float, fields[3:7])
                    pins[fields[7]] = [min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1)]
                elif fields[0] not in ("units", "net", "cell"):
                    raise ValueError
            except (IndexError, ValueError):
                raise check.InputError(f"{geometry_path}:{number}: geometry line not read")

    # A macro grid reaches past the macro's supply pins, so its extent is the
    # pins joined with the Metal5 straps over them.
    straps = [box for (kind, net, layer), boxes in wires.items() if layer == "Metal5" for box in boxes]
    macros = {}
    for instance, box in pins.items():
        for x0, y0, x1, y1 in straps:
            if x0 < box[2] and x1 > box[0] and y0 < box[3] and y1 > box[1]:
                box = [min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1)]
        macros[instance] = box

    def over_macro(x, y):
        return any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in macros.values())

    def order(layer):
        return LAYERS.index(layer) if layer in LAYERS else len(LAYERS)

    rows = []
    for (kind, net, layer), boxes in sorted(wires.items(), key=lambda item: (item[0][1], order(item[0][2]))):
        if kind == "wire":
            boxes = [box for box in boxes if (net, box) not in taps]
        widths = defaultdict(list)
        for x0, y0, x1, y1 in boxes:
            widths[round(min(x1 - x0, y1 - y0), 2)].append((x0, y0, x1, y1))
        for width, group in sorted(widths.items()):
            vertical = all(y1 - y0 > x1 - x0 for x0, y0, x1, y1 in group)
            centres = sorted(((x0 + x1) / 2 if vertical else (y0 + y1) / 2) for x0, y0, x1, y1 in group)
            steps = [round(b - a, 2) for a, b in zip(centres, centres[1:]) if b - a > width]
            pitch = f"{statistics.median(steps):.2f}" if kind == "wire" and len(steps) >= 2 else ""
            rows.append(("tap pin" if kind == "tap" else "wire", net, layer, f"{width:.2f}", len(group), pitch, ""))

    for (net, cut), found in sorted(vias.items(), key=lambda item: (item[0][0], order(item[0][1]))):
        counts = defaultdict(int)
        for x0, y0, x1, y1, cuts in found:
            over = cut in ("Via4", "TopVia1") and over_macro((x0 + x1) / 2, (y0 + y1) / 2)
            place = "macro grid" if over else "core grid"
            counts[(place, cuts, f"{x1 - x0:.2f} x {y1 - y0:.2f}")] += 1
        for (place, cuts, size), arrays in sorted(counts.items()):
            rows.append(("via array", net, cut, size, arrays, place, cuts))

    for instance, box in sorted(macros.items()):
        label = instance.split("/")[0].removeprefix("u_").upper()
        master = f"{pins[instance][2] - pins[instance][0]:.2f} x {pins[instance][3] - pins[instance][1]:.2f}"
        for (net, cut), found in sorted(vias.items()):
            if cut not in ("Via4", "TopVia1"):
                continue
            inside = sum(cuts for x0, y0, x1, y1, cuts in found
                         if box[0] <= (x0 + x1) / 2 <= box[2] and box[1] <= (y0 + y1) / 2 <= box[3])
            rows.append(("macro cuts", net, cut, master, label, "", inside))
    return rows


# ----------------------------------------------------------------------------
# Tables for the specification
# ----------------------------------------------------------------------------

def grid_table(header, rows):
    widths = [max(len(str(line[index])) for line in [header] + rows) for index in range(len(header))]
    rule = "+" + "+".join("-" * (width + 2) for width in widths) + "+"
    lines = [rule, "| " + " | ".join(str(cell).ljust(width) for cell, width in zip(header, widths)) + " |",
             rule.replace("-", "=")]
    for line in rows:
        lines.append("| " + " | ".join(str(cell).ljust(width) for cell, width in zip(line, widths)) + " |")
        lines.append(rule)
    return "\n".join(lines)


def percent(share):
    return f"{share * 100:.1f}%"


def rst_tables(workloads, built, limits):
    text = [".. Written by scripts/grid_report.py from the sign-off tables. Do not edit.", ""]

    text.append("The power and the worst static drop of each rail are listed in the following table.")
    text.append("")
    rows = []
    for figures in workloads:
        for rail in figures["scales"][1.25]:
            nominal = next(r for r in figures["scales"][1.0] if r.net == rail.net).summary["drop"][0]
            drop, where = rail.summary["drop"]
            rows.append([figures["title"], f"{figures['power_mw']:.2f} mW", rail.net, f"{nominal:.2f} mV",
                         f"{drop:.2f} mV", percent(drop / DROP_LIMIT_MV), where])
    text.append(grid_table(["Workload", "Power", "Rail", "Drop at 1.0", "Drop at 1.25", "Share of 24 mV",
                            "Worst pin (x, y um)"], rows))
    text.append("")

    text.append("The current of each tap at 1.25 times the workload's power is listed in the following table.")
    text.append("")
    header = ["Edge", "Position"]
    for figures in workloads:
        header += [f"VDD, {figures['short']}", f"VSS, {figures['short']}"]
    pairs = {}
    for column, figures in enumerate(workloads):
        for rail in figures["scales"][1.25]:
            for tap, amperes in rail.summary["taps"]:
                key = (tap.kind, position((tap.x0 + tap.x1) / 2, figures["die"][0]))
                pairs.setdefault(key, {})[(column, rail.net)] = amperes * 1e3
    rows = []
    for key in sorted(pairs, key=lambda key: (key[0] != "north", FRACTIONS.index(key[1]))):
        line = [key[0].capitalize(), key[1]]
        for column in range(len(workloads)):
            line += [f"{pairs[key][(column, net)]:.2f} mA" for net in ("VDD", "VSS")]
        rows.append(line)
    line = ["Total", ""]
    for figures in workloads:
        for net in ("VDD", "VSS"):
            rail = next(r for r in figures["scales"][1.25] if r.net == net)
            line.append(f"{rail.summary['total'][0]:.2f} mA")
    rows.append(line)
    line = ["From the power", ""]
    for figures in workloads:
        for net in ("VDD", "VSS"):
            rail = next(r for r in figures["scales"][1.25] if r.net == net)
            line.append(f"{rail.summary['total'][1]:.2f} mA")
    rows.append(line)
    text.append(grid_table(header, rows))
    text.append("")

    text.append("The worst current density of each layer at 1.25 times the workload's power is listed in the "
                "following table as a share of the layer's DC limit in the technology LEF. The target is 70%.")
    text.append("")
    header = ["Layer", "DC limit"]
    for figures in workloads:
        header += [f"VDD, {figures['short']}", f"VSS, {figures['short']}"]
    rows = []
    for layer in LAYERS:
        unit = "mA a cut" if layer.startswith(("Via", "TopVia")) else "mA/um"
        line = [layer, f"{limits[layer]:g} {unit}"]
        for figures in workloads:
            for net in ("VDD", "VSS"):
                rail = next(r for r in figures["scales"][1.25] if r.net == net)
                entry = rail.summary["layers"].get(layer)
                line.append(percent(entry[0] * check.DENSITY_USE) if entry else "no supply wire")
        rows.append(line)
    text.append(grid_table(header, rows))
    text.append("")

    text.append("The worst element of each workload is listed in the following table.")
    text.append("")
    rows = []
    for figures in workloads:
        for rail in figures["scales"][1.25]:
            for kind in ("wire", "via"):
                share, line = rail.summary[kind]
                layer = line.split(" ")[0]
                part = element(layer, line)
                size = (f"{part['current_ma']:.3f} mA on {part['width_um']:.2f} um" if kind == "wire"
                        else f"{part['per_cut_ma']:.4f} mA a cut, {part['cuts']} cuts")
                rows.append([figures["title"], rail.net, layer, f"({part['place'][0]:.1f}, {part['place'][1]:.1f})",
                             size, percent(share * check.DENSITY_USE)])
    text.append(grid_table(["Workload", "Rail", "Layer", "Place (x, y um)", "Current", "Share of DC limit"], rows))
    text.append("")

    text.append("The headroom of each workload is listed in the following table. A static solve is linear in "
                "the load, so the drop and every current scale with the power while the load's distribution "
                "is held.")
    text.append("")
    rows = []
    for figures in workloads:
        room = figures["headroom"]
        rows.append([figures["title"], f"{figures['power_mw']:.2f} mW",
                     f"{room['drop_rail']}, {room['drop_power_mw']:.1f} mW",
                     f"{room['density_layer']} on {room['density_rail']}, {room['density_power_mw']:.1f} mW"])
    text.append(grid_table(["Workload", "Power", "24 mV at 1.25 times", "70% at 1.25 times"], rows))
    text.append("")

    text.append("The straps and via arrays of the database are listed in the following table, for each rail.")
    text.append("")
    rows = []
    for kind, net, layer, width, count, pitch, cuts in built:
        if kind in ("wire", "tap pin"):
            rows.append([kind.capitalize(), net, layer, f"{width} um", f"{count:,}", f"{pitch} um" if pitch else "", ""])
        elif kind == "via array":
            rows.append([f"Via array, {pitch}", net, layer, f"{width} um", f"{count:,}", "", str(cuts)])
    text.append(grid_table(["Element", "Rail", "Layer", "Width or array", "Count", "Pitch", "Cuts each"], rows))
    text.append("")

    text.append("The cuts of each macro grid are listed in the following table, for each rail.")
    text.append("")
    groups = defaultdict(list)
    for kind, net, layer, size, label, _, cuts in built:
        if kind == "macro cuts":
            groups[size].append((label, net, layer, cuts))
    rows = []
    for size, entries in sorted(groups.items()):
        labels = sorted({label for label, _, _, _ in entries})
        line = [", ".join(labels)]
        for net in ("VDD", "VSS"):
            for layer in ("Via4", "TopVia1"):
                counts = [cuts for _, n, l, cuts in entries if n == net and l == layer]
                line.append(f"{min(counts):,}" if min(counts) == max(counts) else f"{min(counts):,} to {max(counts):,}")
        rows.append(line)
    text.append(grid_table(["Macros", "VDD Via4", "VDD TopVia1", "VSS Via4", "VSS TopVia1"],
                           rows))
    text.append("")
    return "\n".join(text)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Grid figures, headroom and drop maps of the peak workloads.")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--workload", nargs=4, action="append", required=True,
                        metavar=("NAME", "SIGNOFF", "TITLE", "SHORT"),
                        help="a sign-off run's folder with ir/, report.json and layout/final.odb")
    parser.add_argument("--lef", type=Path,
                        default=check.Path(check.os.environ.get("PDK_ROOT", "/nonexistent"))
                        / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef")
    arguments = parser.parse_args()

    failed = 0
    try:
        limits = check.read_limits(arguments.lef)
        missing = [layer for layer in LAYERS if limits.get(layer) is None]
        if missing:
            raise check.InputError(f"the technology LEF gives no DCCURRENTDENSITY for {', '.join(missing)}")
        workloads = []
        built = None
        for name, folder, title, short in arguments.workload:
            folder = Path(folder)
            out = arguments.out / name
            out.mkdir(parents=True, exist_ok=True)
            die = die_size(folder / "layout" / "final.def")
            for net in ("VDD", "VSS"):
                for table in ("voltage", "current"):
                    if not (folder / "ir" / f"{net}.{table}.csv").is_file():
                        raise check.InputError(f"{folder / 'ir' / f'{net}.{table}.csv'} not found")
                check_complete(folder, net)

            with tempfile.TemporaryDirectory() as scratch:
                geometry_path = Path(scratch) / "geometry.tsv"
                check.dump_geometry(folder / "layout" / "final.odb", geometry_path)
                geometry = check.read_geometry(geometry_path)
                grid = as_built(geometry_path)
            if built is not None and grid != built:
                raise check.InputError(f"{folder} was solved on another grid than the first workload")
            built = grid
            figures = workload_figures(name, folder, out, limits, geometry, die)
            figures.update(title=title, short=short, die=die)
            drop_maps(folder, out, geometry[0], die, title, figures["power_mw"])
            failed += figures["failed"]
            workloads.append(figures)
            room = figures["headroom"]
            print(f"grid report {name}: {figures['power_mw']:.2f} mW, 24 mV at 1.25 times on "
                  f"{room['drop_rail']} at {room['drop_power_mw']:.1f} mW, 70% on {room['density_layer']} "
                  f"({room['density_rail']}) at {room['density_power_mw']:.1f} mW, "
                  f"{figures['failed']} check item(s) failed")

        with open(arguments.out / "grid.csv", "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["element", "rail", "layer", "width or extent", "count or macro", "pitch", "cuts"])
            writer.writerows(built)
        (arguments.out / "tables.rst").write_text(rst_tables(workloads, built, limits))
    except check.InputError as error:
        print(f"grid report: cannot run: {error}")
        return 2

    print(f"grid report: written to {arguments.out}, {failed} check item(s) failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
