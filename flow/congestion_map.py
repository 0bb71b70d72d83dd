# ============================================================================
# congestion_map.py
# Global-route demand and capacity of edec per gcell
# ============================================================================

import csv
import os
import sys

import numpy
import odb


# OpenROAD's Python prints a traceback for SystemExit, so the script leaves
# through os._exit to keep the message last in the log.
def fail(message):
    print(f"congestion_map: error: {message}", file=sys.stderr, flush=True)
    sys.stdout.flush()
    os._exit(1)


if len(sys.argv) != 3:
    fail("usage: congestion_map.py DATABASE OUTPUT.npz")
database, output = sys.argv[1:]
layers = ["M2", "M3", "M4", "M5", "M6", "M7"]

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
if not os.path.isfile(database):
    fail(f"no database {database}")
db = odb.dbDatabase.create()
odb.read_db(db, database)
if db.getChip() is None or db.getChip().getBlock() is None:
    fail(f"{database} holds no block")
block = db.getChip().getBlock()
tech = db.getTech()
grid = block.getGCellGrid()
if grid is None:
    fail(f"{database} holds no global-route grid")
die = block.getDieArea()
grid_x = numpy.array(list(grid.getGridX()) + [die.xMax()], dtype=numpy.int64)
grid_y = numpy.array(list(grid.getGridY()) + [die.yMax()], dtype=numpy.int64)
columns = len(grid_x) - 1
rows = len(grid_y) - 1
print(f"congestion_map: {database}, {columns} x {rows} gcells of "
      f"{(grid_x[1] - grid_x[0]) / block.getDbUnitsPerMicron():.2f} um")

banks = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        bbox = inst.getBBox()
        banks.append((bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax()))
if not banks:
    fail(f"no bank in {database}")
direction = {name: "H" if tech.findLayer(name).getDirection() == "HORIZONTAL" else "V"
             for name in layers}
shape = {name: (rows, columns - 1) if direction[name] == "H" else (columns, rows - 1)
         for name in layers}

# ----------------------------------------------------------------------------
# Demand from the route guides
# ----------------------------------------------------------------------------
# A guide on a layer spans whole gcells. Along the layer's direction it
# uses each edge between two of its gcells once per net, however many of
# the net's guides overlap there.
used = {name: [] for name in layers}
guide_count = 0
net_count = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    edges_of_net = {name: set() for name in layers}
    routed = False
    for guide in net.getGuides():
        name = guide.getLayer().getName()
        routed = True
        if name not in edges_of_net:
            continue
        guide_count += 1
        box = guide.getBox()
        c1 = int(numpy.searchsorted(grid_x, box.xMin(), "right")) - 1
        c2 = int(numpy.searchsorted(grid_x, box.xMax() - 1, "right")) - 1
        r1 = int(numpy.searchsorted(grid_y, box.yMin(), "right")) - 1
        r2 = int(numpy.searchsorted(grid_y, box.yMax() - 1, "right")) - 1
        if direction[name] == "H":
            width = columns - 1
            for row in range(r1, r2 + 1):
                edges_of_net[name].update(range(row * width + c1, row * width + c2))
        else:
            width = rows - 1
            for column in range(c1, c2 + 1):
                edges_of_net[name].update(range(column * width + r1, column * width + r2))
    if routed:
        net_count += 1
    for name in layers:
        used[name].extend(edges_of_net[name])
demand = {}
if guide_count == 0:
    fail(f"{database} holds no route guides on {layers[0]} to {layers[-1]}")
for name in layers:
    counts = numpy.bincount(numpy.array(used[name], dtype=numpy.int64),
                            minlength=shape[name][0] * shape[name][1])
    demand[name] = counts.reshape(shape[name])
    if demand[name].sum() == 0:
        fail(f"no guide runs along {name}")
print(f"congestion_map: {net_count} routed nets, {guide_count} guide boxes on {layers[0]} to {layers[-1]}")

# ----------------------------------------------------------------------------
# Capacity per gcell edge
# ----------------------------------------------------------------------------
# The global router stores per gcell and layer its nominal track count and
# a usage that holds its wires together with the tracks that blockages and
# the layer adjustment take. Nominal less usage is the room left, and the
# room left plus the guides' demand is the capacity that the router offered.
# Capacity from the track grids alone misses how the router derates tracks
# next to supply straps and reservations.
capacity = {}
for name in layers:
    layer = tech.findLayer(name)
    room = numpy.zeros((rows, columns), dtype=numpy.int64)
    nominal = 0
    for row in range(rows):
        for column in range(columns):
            offered = int(grid.getCapacity(layer, column, row))
            nominal += offered
            room[row, column] = offered - int(grid.getUsage(layer, column, row))
    if nominal == 0:
        fail(f"{database} holds no congestion map of the global router on {name}")
    room = room[:, :-1] if direction[name] == "H" else room[:-1, :].T
    capacity[name] = numpy.maximum(room + demand[name], 0)

# ----------------------------------------------------------------------------
# Usage per gcell
# ----------------------------------------------------------------------------
# A gcell takes the mean demand and capacity of its two edges along each
# layer. Its usage on a layer is undefined without capacity, and its total
# usage is the demand of all six layers over their capacity.
def per_gcell(values, name):
    values = values.astype(float) if direction[name] == "H" else values.T.astype(float)
    if direction[name] == "H":
        padded = numpy.full((rows, columns + 1), numpy.nan)
        padded[:, 1:-1] = values
        pair = (padded[:, :-1], padded[:, 1:])
    else:
        padded = numpy.full((rows + 1, columns), numpy.nan)
        padded[1:-1, :] = values
        pair = (padded[:-1, :], padded[1:, :])
    return numpy.nanmean(numpy.stack(pair), axis=0)


gcell_demand = numpy.stack([per_gcell(demand[name], name) for name in layers])
gcell_capacity = numpy.stack([per_gcell(capacity[name], name) for name in layers])
with numpy.errstate(divide="ignore", invalid="ignore"):
    usage = numpy.where(gcell_capacity > 0, gcell_demand / gcell_capacity, numpy.nan)
    total = gcell_demand.sum(axis=0) / gcell_capacity.sum(axis=0)
worst = numpy.nanmax(numpy.where(numpy.isnan(usage), -1.0, usage), axis=0)
worst[worst < 0] = numpy.nan
worst_layer = numpy.argmax(numpy.where(numpy.isnan(usage), -1.0, usage), axis=0)

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
summary = []
for k, name in enumerate(layers):
    layer_usage = usage[k][~numpy.isnan(usage[k])]
    row = {"layer": name, "direction": direction[name],
           "capacity": int(capacity[name].sum()), "demand": int(demand[name].sum()),
           "usage_percent": round(100.0 * demand[name].sum() / max(capacity[name].sum(), 1), 2),
           "edges_over_90": int(((demand[name] > 0.9 * capacity[name]) & (demand[name] > 0)).sum()),
           "edges_over_100": int((demand[name] > capacity[name]).sum()),
           "gcells_worst": int(((worst_layer == k) & (worst > 0)).sum()),
           "gcells_counted": int(layer_usage.size)}
    summary.append(row)
    print("congestion_map: " + ", ".join(f"{key} {value}" for key, value in row.items()))
for level in (0.5, 0.7, 0.8, 0.9, 1.0):
    print(f"congestion_map: {int((worst >= level).sum())} of {worst.size} gcells at or above "
          f"{level:.0%} on their worst layer, {int((total >= level).sum())} over all layers")

summary_path = os.path.splitext(output)[0] + ".csv"
with open(summary_path, "w", newline="") as stream:
    writer = csv.DictWriter(stream, fieldnames=list(summary[0].keys()))
    writer.writeheader()
    writer.writerows(summary)
numpy.savez_compressed(output, grid_x=grid_x, grid_y=grid_y, total=total, worst=worst,
                       worst_layer=worst_layer, usage=usage, layers=numpy.array(layers),
                       **{f"capacity_{n}": capacity[n] for n in layers},
                       **{f"demand_{n}": demand[n] for n in layers},
                       banks=numpy.array(banks, dtype=numpy.int64),
                       die=numpy.array([die.xMin(), die.yMin(), die.xMax(), die.yMax()]),
                       dbu=block.getDbUnitsPerMicron(), database=os.path.abspath(database))
print(f"congestion_map: wrote {output} and {summary_path}")
