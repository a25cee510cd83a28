#!/usr/bin/env python3
# ============================================================================
# grid_check.py: supply drop, tap currents and current density
# ============================================================================

import argparse
import csv
import json
import math
import os
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# ----------------------------------------------------------------------------
# Specification figures
# ----------------------------------------------------------------------------

SUPPLY_VOLTS  = 1.2
DROP_SHARE    = 0.02
DENSITY_USE   = 0.70
LOAD_SCALE    = 1.25
TAP_BALANCE   = 0.02
TAPS_PER_RAIL = 5

CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

BUCKET_UM     = 10.0
TOUCH_UM      = 0.002
VIA_REACH_UM  = 10.0


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Technology limits
# ----------------------------------------------------------------------------

def read_limits(lef_path):
    """DCCURRENTDENSITY AVERAGE of each layer: mA per um of width, or per cut."""
    if not lef_path.is_file():
        raise InputError(f"technology LEF {lef_path} not found")
    layers = {}
    name = None
    for number, line in enumerate(lef_path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) >= 2 and not line.startswith((" ", "\t")):
            name = words[1]
            layers[name] = None
        elif name and words[0] == "END" and len(words) >= 2 and words[1] == name:
            name = None
        elif name and words[0] == "DCCURRENTDENSITY":
            try:
                if words[1] != "AVERAGE":
                    raise ValueError
                layers[name] = float(words[2].rstrip(";"))
            except (IndexError, ValueError):
                raise InputError(f"{lef_path}:{number}: DCCURRENTDENSITY not read: {line.strip()}")
    return layers


def limit_of(limits, layer):
    limit = limits.get(layer)
    if limit is None:
        raise InputError(f"the technology LEF gives no DCCURRENTDENSITY for {layer}")
    return limit


# ----------------------------------------------------------------------------
# Grid geometry
# ----------------------------------------------------------------------------

def dump_geometry(odb, target):
    """Supply wires, vias, taps and macro supply pins of the database, by OpenROAD."""
    if not odb.is_file():
        raise InputError(f"database {odb} not found")
    environment = dict(os.environ, GRID_CHECK_ODB=str(odb), GRID_CHECK_GEOMETRY=str(target))
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
               str(ROOT / "scripts" / "grid_check.tcl")]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise InputError(f"geometry dump did not run: {error}")
    if result.returncode != 0 or not target.is_file():
        raise InputError(f"geometry dump failed: {(result.stdout + result.stderr).strip()[-400:]}")


class Box:
    __slots__ = ("layer", "x0", "y0", "x1", "y1", "kind", "cuts", "cut_layer", "current")

    def __init__(self, layer, x0, y0, x1, y1, kind, cuts=0, cut_layer=None):
        self.layer = layer
        self.x0, self.y0, self.x1, self.y1 = x0, y0, x1, y1
        self.kind = kind
        self.cuts = cuts
        self.cut_layer = cut_layer
        self.current = 0.0

    def holds(self, x, y):
        return (self.x0 - TOUCH_UM <= x <= self.x1 + TOUCH_UM
                and self.y0 - TOUCH_UM <= y <= self.y1 + TOUCH_UM)

    def distance(self, x, y):
        return math.hypot(max(self.x0 - x, 0.0, x - self.x1), max(self.y0 - y, 0.0, y - self.y1))

    def short_side(self):
        return min(self.x1 - self.x0, self.y1 - self.y0)

    def centre(self):
        return (self.x0 + self.x1) / 2, (self.y0 + self.y1) / 2


class Index:
    """Boxes bucketed on a square grid, for point look-ups."""

    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, key, box):
        for i in range(int(box.x0 // BUCKET_UM), int(box.x1 // BUCKET_UM) + 1):
            for j in range(int(box.y0 // BUCKET_UM), int(box.y1 // BUCKET_UM) + 1):
                self.buckets[(key, i, j)].append(box)

    def near(self, key, x, y, reach=0):
        i, j = int(x // BUCKET_UM), int(y // BUCKET_UM)
        found = []
        for di in range(-reach, reach + 1):
            for dj in range(-reach, reach + 1):
                found.extend(self.buckets.get((key, i + di, j + dj), ()))
        return found


def read_geometry(path):
    nets, shapes, vias, taps = {}, defaultdict(Index), defaultdict(Index), defaultdict(list)
    via_list = defaultdict(list)
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "net":
                    nets[fields[1]] = fields[2]
                elif fields[0] in ("wire", "macro", "cell", "tap"):
                    net, layer = fields[1], fields[2]
                    box = Box(layer, *map(float, fields[3:7]), fields[0])
                    shapes[net].add(layer, box)
                    if fields[0] == "tap":
                        taps[net].append(box)
                elif fields[0] == "via":
                    net, cut, bottom, top = fields[1:5]
                    x0, y0, x1, y1 = map(float, fields[5:9])
                    cuts = int(fields[9])
                    if cuts < 1:
                        raise ValueError
                    via = Box((bottom, top), x0, y0, x1, y1, "via", cuts, cut)
                    vias[net].add((bottom, top), via)
                    via_list[net].append(via)
                    for layer in (bottom, top):
                        shapes[net].add(layer, Box(layer, x0, y0, x1, y1, "pad"))
                elif fields[0] != "units":
                    raise ValueError
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: geometry line not read")
    if not nets:
        raise InputError(f"{path} lists no supply net")
    return nets, shapes, vias, via_list, taps


# ----------------------------------------------------------------------------
# Solver tables
# ----------------------------------------------------------------------------

def read_table(path, columns):
    if not path.is_file():
        raise InputError(f"table {path} not found")
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = [name.strip() for name in next(reader, [])]
        missing = [name for name in columns if name not in header]
        if missing:
            raise InputError(f"{path} lacks the column(s) {', '.join(missing)}")
        positions = [header.index(name) for name in columns]
        rows = []
        for number, row in enumerate(reader, 2):
            if not row:
                continue
            try:
                rows.append([row[position] for position in positions])
            except IndexError:
                raise InputError(f"{path}:{number}: short row")
    if not rows:
        raise InputError(f"{path} holds no rows")
    return rows


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise InputError(f"{where}: '{text}' is not finite")
    return value


# ----------------------------------------------------------------------------
# One rail
# ----------------------------------------------------------------------------

class Rail:
    def __init__(self, net):
        self.net = net
        self.passed = 0
        self.failures = []
        self.summary = {}

    def judge(self, name, share, text):
        if share <= 1.0:
            self.passed += 1
        else:
            self.failures.append((name, text() if callable(text) else text))


def wire_width(shapes, net, layer, start, end):
    """The shorter side of the widest supply shape holding both ends of a segment.

    Where merged solver nodes leave no single shape under both ends, the
    narrower of the two ends' widest shapes is taken.
    """
    middle = ((start[0] + end[0]) / 2, (start[1] + end[1]) / 2)
    candidates = shapes[net].near(layer, *middle)
    both = [box for box in candidates if box.holds(*start) and box.holds(*end)]
    if both:
        return max(box.short_side() for box in both)
    ends = []
    for point in (start, end):
        holding = [box for box in shapes[net].near(layer, *point) if box.holds(*point)]
        if not holding:
            return None
        ends.append(max(box.short_side() for box in holding))
    return min(ends)


def nearest_via(vias, net, pair, start, end):
    best, best_distance = None, VIA_REACH_UM
    seen = set()
    for key in (pair, pair[::-1]):
        for point in (start, end):
            for via in vias[net].near(key, *point, reach=1):
                if id(via) in seen:
                    continue
                seen.add(id(via))
                distance = via.distance(*start) + via.distance(*end)
                if distance <= best_distance:
                    best, best_distance = via, distance
    return best


def check_rail(net, kind, tables, geometry, limits, scale, power_mw):
    nets, shapes, vias, via_list, taps = geometry
    rail = Rail(net)
    nominal = SUPPLY_VOLTS if kind == "POWER" else 0.0

    # Static drop
    rows = read_table(tables / f"{net}.voltage.csv", VOLTAGE_COLUMNS)
    worst, worst_row = -1.0, None
    for row in rows:
        volts = number(row[5], f"{net}.voltage.csv")
        if (volts - nominal) * (1 if kind == "POWER" else -1) > 1e-6:
            raise InputError(f"{net}.voltage.csv: {volts} V lies beyond the supply of {nominal} V")
        drop = abs(volts - nominal)
        if drop > worst:
            worst, worst_row = drop, row
    drop = worst * scale
    limit = DROP_SHARE * SUPPLY_VOLTS
    where = f"{worst_row[0]} ({float(worst_row[3]):.1f}, {float(worst_row[4]):.1f})"
    rail.judge("drop", drop / limit, f"{drop * 1e3:.2f} mV at {where}, limit {limit * 1e3:.1f} mV")
    rail.summary["drop"] = (drop * 1e3, where)

    # Segments and vias
    segments = read_table(tables / f"{net}.current.csv", CURRENT_COLUMNS)
    # The solver feeds the rail at the nodes inside each tap pin, so a tap's
    # current is what crosses the pin's outline on its layer or leaves it
    # through a via.
    tap_boxes = [Box(tap.layer, tap.x0, tap.y0, tap.x1, tap.y1, "tap") for tap in taps[net]]
    rail.judge("taps", 0.0 if len(tap_boxes) == TAPS_PER_RAIL else 2.0,
               f"{len(tap_boxes)} tap pins, {TAPS_PER_RAIL} specified")
    if not tap_boxes:
        raise InputError(f"{net} has no tap pin in the database")
    tap_current = [0.0] * len(tap_boxes)
    worst_wire = (-1.0, "")
    by_layer = {}
    for row in segments:
        layer0, layer1 = row[0], row[3]
        start = (number(row[1], f"{net}.current.csv"), number(row[2], f"{net}.current.csv"))
        end = (number(row[4], f"{net}.current.csv"), number(row[5], f"{net}.current.csv"))
        amperes = number(row[6], f"{net}.current.csv") * scale
        if amperes < 0:
            amperes = -amperes

        for index, tap in enumerate(tap_boxes):
            inside0 = layer0 == tap.layer and tap.holds(*start)
            inside1 = layer1 == tap.layer and tap.holds(*end)
            if inside0 != inside1:
                tap_current[index] += amperes

        if layer0 == layer1:
            width = wire_width(shapes, net, layer0, start, end)
            if width is None or width <= 0:
                if amperes > 0:
                    raise InputError(f"{net}: segment on {layer0} from {start} to {end} lies on no supply shape")
                continue
            allowed = DENSITY_USE * limit_of(limits, layer0) * 1e-3 * width
            share = amperes / allowed

            def text():
                return (f"{layer0} ({(start[0] + end[0]) / 2:.2f}, {(start[1] + end[1]) / 2:.2f}) "
                        f"{amperes * 1e3:.3f} mA on {width:.2f} um, {share:.0%} of 70% of the limit")
            rail.judge("wire", share, text)
            if share > worst_wire[0]:
                worst_wire = (share, text())
            if share > by_layer.get(layer0, (-1.0,))[0]:
                by_layer[layer0] = (share, text())
        else:
            via = nearest_via(vias, net, (layer0, layer1), start, end)
            if via is None:
                if amperes > 0:
                    raise InputError(f"{net}: via from {layer0} {start} to {layer1} {end} matches no via array")
                continue
            via.current += amperes

    worst_via = (-1.0, "")
    for via in via_list[net]:
        per_cut = via.current / via.cuts
        allowed = DENSITY_USE * limit_of(limits, via.cut_layer) * 1e-3
        share = per_cut / allowed
        x, y = via.centre()
        text = (f"{via.cut_layer} ({x:.2f}, {y:.2f}) {via.current * 1e3:.3f} mA over {via.cuts} cuts, "
                f"{per_cut * 1e3:.4f} mA a cut, {share:.0%} of 70% of the limit")
        rail.judge("via", share, text)
        if share > worst_via[0]:
            worst_via = (share, text)
        if share > by_layer.get(via.cut_layer, (-1.0,))[0]:
            by_layer[via.cut_layer] = (share, text)
    rail.summary["wire"] = worst_wire
    rail.summary["via"] = worst_via
    rail.summary["layers"] = by_layer

    # Tap currents
    total = sum(tap_current)
    middle = max(tap.y1 for tap in tap_boxes) / 2
    for tap, amperes in zip(tap_boxes, tap_current):
        tap.kind = "north" if tap.y0 > middle else "south"
        width = tap.x1 - tap.x0
        allowed = DENSITY_USE * limit_of(limits, tap.layer) * 1e-3 * width
        rail.judge("tap", amperes / allowed,
                   f"{tap.kind} tap at x {(tap.x0 + tap.x1) / 2:.1f}: {amperes * 1e3:.2f} mA, "
                   f"{amperes / allowed:.0%} of 70% of the limit on its {width:.0f} um pin")
    rail.summary["taps"] = [(tap, amperes) for tap, amperes in zip(tap_boxes, tap_current)]
    expected = power_mw * 1e-3 * scale / SUPPLY_VOLTS
    balance = abs(total - expected) / expected
    rail.judge("balance", balance / TAP_BALANCE,
               f"taps carry {total * 1e3:.2f} mA against {expected * 1e3:.2f} mA from the power, "
               f"{balance:.1%} apart")
    rail.summary["total"] = (total * 1e3, expected * 1e3)
    return rail


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def report(rails, scale, power_mw):
    print(f"grid check at {scale:g} times {power_mw:.2f} mW, supply {SUPPLY_VOLTS} V")
    for rail in rails:
        summary = rail.summary
        taps = sorted(summary["taps"], key=lambda entry: -entry[1])
        print()
        print(f"{rail.net}")
        print(f"  {'worst drop':<20} {summary['drop'][0]:8.2f} mV   at {summary['drop'][1]}")
        for tap, amperes in sorted(summary["taps"], key=lambda entry: entry[0].x0):
            print(f"  {'tap ' + tap.kind + ' x ' + format((tap.x0 + tap.x1) / 2, '.1f'):<20} "
                  f"{amperes * 1e3:8.2f} mA")
        print(f"  {'worst tap':<20} {taps[0][1] * 1e3:8.2f} mA")
        print(f"  {'taps together':<20} {summary['total'][0]:8.2f} mA   from the power {summary['total'][1]:.2f} mA")
        print(f"  {'worst wire':<20} {summary['wire'][0]:8.1%}      {summary['wire'][1]}")
        print(f"  {'worst via':<20} {summary['via'][0]:8.1%}      {summary['via'][1]}")
        for layer in sorted(summary["layers"], key=lambda name: -summary["layers"][name][0]):
            share, text = summary["layers"][layer]
            print(f"  {'  on ' + layer:<20} {share:8.1%}      {text}")
    print()
    passed = failed = 0
    for rail in rails:
        passed += rail.passed
        for name, text in rail.failures:
            failed += 1
            print(f"FAIL {rail.net} {name}: {text}")
    print(f"grid: {passed} passed, {failed} failed")
    return failed


def main():
    parser = argparse.ArgumentParser(description="Supply drop, tap currents and current density of the grid.")
    parser.add_argument("--signoff", type=Path,
                        help="a sign-off run's folder: tables from ir/, power from report.json, layout/final.odb")
    parser.add_argument("--tables", type=Path, help="folder of NET.voltage.csv and NET.current.csv")
    parser.add_argument("--odb", type=Path, help="the database that the tables were solved on")
    parser.add_argument("--power-mw", type=float, help="the workload's power that the tables were solved at")
    parser.add_argument("--scale", type=float, default=LOAD_SCALE,
                        help="factor from the tables' load to the judged load (default 1.25)")
    parser.add_argument("--lef", type=Path,
                        default=Path(os.environ.get("PDK_ROOT", "/nonexistent"))
                        / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef")
    parser.add_argument("--geometry", type=Path, help="a geometry file written before, in place of the database")
    arguments = parser.parse_args()

    try:
        tables, odb, power_mw = arguments.tables, arguments.odb, arguments.power_mw
        if arguments.signoff:
            tables = tables or arguments.signoff / "ir"
            odb = odb or arguments.signoff / "layout" / "final.odb"
            if power_mw is None:
                report_path = arguments.signoff / "report.json"
                if not report_path.is_file():
                    raise InputError(f"{report_path} not found")
                figures = json.loads(report_path.read_text()).get("figures", {})
                if "power_mw" not in figures:
                    raise InputError(f"{report_path} gives no power_mw")
                power_mw = float(figures["power_mw"])
        if tables is None or power_mw is None or (odb is None and arguments.geometry is None):
            raise InputError("give --signoff, or --tables, --power-mw and --odb")
        if power_mw <= 0:
            raise InputError(f"power of {power_mw} mW is not a load")

        limits = read_limits(arguments.lef)
        if arguments.geometry:
            geometry = read_geometry(arguments.geometry)
        else:
            with tempfile.TemporaryDirectory() as folder:
                target = Path(folder) / "geometry.tsv"
                dump_geometry(odb, target)
                geometry = read_geometry(target)

        rails = []
        for net, kind in sorted(geometry[0].items()):
            rails.append(check_rail(net, kind, tables, geometry, limits, arguments.scale, power_mw))
        if {kind for kind in geometry[0].values()} != {"POWER", "GROUND"}:
            raise InputError("the database lacks a power or a ground net")
    except InputError as error:
        print(f"grid: cannot run: {error}")
        print("grid: 0 passed, 1 failed")
        return 2

    return 1 if report(rails, arguments.scale, power_mw) else 0


if __name__ == "__main__":
    sys.exit(main())
