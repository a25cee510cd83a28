# ============================================================================
# antenna_nets.py: strict antenna ratios at the SRAM inputs
# ============================================================================
#
# openroad -python -exit eco/antenna_nets.py DATABASE REPORT [LIMIT]
#
# A diode or driver protects a gate at a layer only where the metal up to
# that layer joins them, as in the strict antenna deck. The macro's own
# cumulative ratio (ANTENNAMAXAREACAR) is added to the routed one. Vias and
# the router's small patches are left out.

import sys

import odb

database, report = sys.argv[1], sys.argv[2]
limit = float(sys.argv[3]) if len(sys.argv) > 3 else 0.0

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
micron = block.getDbUnitsPerMicron()


# ----------------------------------------------------------------------------
# Union-find on (level, x, y) nodes
# ----------------------------------------------------------------------------

class Nodes:
    def __init__(self):
        self.parent = {}

    def find(self, node):
        self.parent.setdefault(node, node)
        root = node
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[node] != root:
            self.parent[node], node = root, self.parent[node]
        return root

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


# ----------------------------------------------------------------------------
# Wire of one net as segments, patches and vias
# ----------------------------------------------------------------------------

def decode(wire):
    segments = []
    vias = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    level = None
    previous = None
    width = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            level = layer.getRoutingLevel()
            width = layer.getWidth()
            previous = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            node = (level, point[0], point[1])
            if previous is not None and previous != node:
                segments.append((level, previous[1], previous[2], node[1], node[2], width))
            elif previous is None:
                segments.append((level, node[1], node[2], node[1], node[2], 0))
            previous = node
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            bottom = via.getBottomLayer().getRoutingLevel()
            top = via.getTopLayer().getRoutingLevel()
            x, y = previous[1], previous[2]
            vias.append((bottom, top, x, y))
            level = top if level == bottom else bottom
            layer = via.getTopLayer() if level == top else via.getBottomLayer()
            width = layer.getWidth()
            previous = (level, x, y)
    return segments, vias


def segment_area(segment):
    level, x1, y1, x2, y2, width = segment
    length = abs(x2 - x1) + abs(y2 - y1)
    return (length + width) * width if length else 0


def on_segment(x, y, segment):
    level, x1, y1, x2, y2, width = segment
    return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2)


# ----------------------------------------------------------------------------
# Pins of the net: shapes, gate area and diffusion area
# ----------------------------------------------------------------------------

def pin_shapes(iterm):
    shapes = []
    for layer, rect in iterm.getGeometries():
        if layer is None or layer.getRoutingLevel() == 0:
            continue
        shapes.append((layer.getRoutingLevel(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
    return shapes


def gate_area(mterm):
    model = mterm.getDefaultAntennaModel()
    if model is None:
        return 0.0
    return max([area for area, layer in model.getGateArea()] or [0.0])


def macro_car(mterm):
    model = mterm.getDefaultAntennaModel()
    if model is None:
        return 0.0
    return max([ratio for ratio, layer in model.getMaxAreaCAR()] or [0.0])


def diffusion_area(mterm):
    return max([area for area, layer in mterm.getDiffArea()] or [0.0])


# ----------------------------------------------------------------------------
# Strict cumulative ratio at one macro input
# ----------------------------------------------------------------------------

def strict_ratio(net, macro_iterm):
    wire = net.getWire()
    if wire is None:
        return None
    segments, vias = decode(wire)
    pins = []
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        protects = iterm.isOutputSignal() or iterm.getInst().getMaster().getType() == "CORE_ANTENNACELL"
        pins.append((iterm, pin_shapes(iterm), gate_area(mterm) if iterm.isInputSignal() else 0.0, protects))
    top_level = max([segment[0] for segment in segments] + [via[1] for via in vias] + [1])
    start_level = min(shape[0] for shape in pin_shapes(macro_iterm))
    internal = macro_car(macro_iterm.getMTerm())
    cumulative = internal
    worst = (internal, start_level, 0.0)
    joined = None
    for judged in range(1, top_level + 1):
        nodes = Nodes()
        kept = [segment for segment in segments if segment[0] <= judged]
        for segment in kept:
            nodes.join((segment[0], segment[1], segment[2]), (segment[0], segment[3], segment[4]))
        for bottom, top, x, y in vias:
            if top <= judged:
                nodes.join((bottom, x, y), (top, x, y))
        points = list(nodes.parent)
        for point in points:
            for segment in kept:
                if segment[0] == point[0] and on_segment(point[1], point[2], segment):
                    nodes.join(point, (segment[0], segment[1], segment[2]))
        members = {}
        for iterm, shapes, gate, protects in pins:
            roots = set()
            for level, x1, y1, x2, y2 in shapes:
                if level > judged:
                    continue
                for point in points:
                    if point[0] == level and x1 <= point[1] <= x2 and y1 <= point[2] <= y2:
                        roots.add(nodes.find(point))
            members[iterm.getId()] = roots
        macro_roots = members[macro_iterm.getId()]
        if not macro_roots:
            continue
        protected = any(protects and members[iterm.getId()] & macro_roots for iterm, shapes, gate, protects in pins)
        gates = sum(gate for iterm, shapes, gate, protects in pins if members[iterm.getId()] & macro_roots)
        metal = sum(segment_area(segment) for segment in kept
                    if segment[0] == judged and nodes.find((segment[0], segment[1], segment[2])) in macro_roots)
        if protected and joined is None:
            joined = judged
        if not protected and gates > 0:
            cumulative += metal / micron / micron / gates
        if cumulative > worst[0]:
            worst = (cumulative, judged, gates)
    return worst + (joined,)


# ----------------------------------------------------------------------------
# Every macro input
# ----------------------------------------------------------------------------

level_names = {layer.getRoutingLevel(): layer.getName() for layer in db.getTech().getLayers() if layer.getRoutingLevel()}
rows = []
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or not iterm.isInputSignal() or net.getSigType() in ("POWER", "GROUND"):
            continue
        result = strict_ratio(net, iterm)
        if result is None:
            continue
        ratio, level, gates, joined = result
        rows.append((ratio, inst.getName(), iterm.getMTerm().getName(), net.getName(),
                     level_names.get(level, "-"), gates, level_names.get(joined, "none")))

rows.sort(reverse=True)
with open(report, "w") as channel:
    channel.write("ratio\tinstance\tpin\tnet\tlayer\tgate_um2\tjoined\n")
    for ratio, inst, pin, net, layer, gates, joined in rows:
        channel.write(f"{ratio:.1f}\t{inst}\t{pin}\t{net}\t{layer}\t{gates:.4f}\t{joined}\n")
over = [row for row in rows if row[0] > limit] if limit else []
print(f"antenna_nets: {len(rows)} macro inputs, worst strict ratio {rows[0][0]:.1f} at {rows[0][1]}/{rows[0][2]}")
if limit:
    print(f"antenna_nets: {len(over)} over {limit:g}")
