# ============================================================================
# eco_compare.py: routed wire and cells of the ECO against its start
# ============================================================================
#
# openroad -python -exit eco/eco_compare.py START.odb ECO.odb

import hashlib
import sys

import odb


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def wire_summary(net):
    wire = net.getWire()
    if wire is None:
        return 0, 0, ""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    length = 0
    vias = 0
    previous = None
    digest = hashlib.sha1()
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            previous = None
            digest.update(f"P{decoder.getLayer().getName()}".encode())
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            if previous is not None:
                length += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
            digest.update(f"({point[0]},{point[1]})".encode())
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            vias += 1
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            digest.update(f"V{via.getName()}".encode())
    return length, vias, digest.hexdigest()


def summary(block):
    nets = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        nets[net.getName()] = wire_summary(net)
    cells = {}
    for inst in block.getInsts():
        if inst.getMaster().isFiller():
            continue
        cells[inst.getName()] = (inst.getMaster().getName(), tuple(inst.getOrigin()), inst.getOrient())
    return nets, cells


start_block, eco_block = read(sys.argv[1]), read(sys.argv[2])
micron = start_block.getDbUnitsPerMicron()
start_nets, start_cells = summary(start_block)
eco_nets, eco_cells = summary(eco_block)

rerouted = sorted(name for name in eco_nets if name in start_nets and eco_nets[name][2] != start_nets[name][2])
new_nets = sorted(name for name in eco_nets if name not in start_nets)
added = sorted(name for name in eco_cells if name not in start_cells)
removed = sorted(name for name in start_cells if name not in eco_cells)
resized = sorted(name for name in eco_cells if name in start_cells and eco_cells[name][0] != start_cells[name][0])
moved = sorted(name for name in eco_cells if name in start_cells and eco_cells[name][0] == start_cells[name][0]
               and eco_cells[name][1:] != start_cells[name][1:])

start_length = sum(value[0] for value in start_nets.values()) / micron
eco_length = sum(value[0] for value in eco_nets.values()) / micron
start_vias = sum(value[1] for value in start_nets.values())
eco_vias = sum(value[1] for value in eco_nets.values())

print(f"eco_compare: signal wire {start_length:.0f} um to {eco_length:.0f} um ({eco_length - start_length:+.0f} um)")
print(f"eco_compare: signal vias {start_vias} to {eco_vias} ({eco_vias - start_vias:+d})")
print(f"eco_compare: cells added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}")
print(f"eco_compare: nets rerouted {len(rerouted)}, new nets {len(new_nets)}")
for name in moved + removed + resized:
    print(f"eco_compare: changed cell {name}")
for name in rerouted:
    print(f"eco_compare: rerouted {name}")
