# ============================================================================
# cut_demand.py
# Cut demand and capacity of the edec middle band
# ============================================================================

import bisect
import collections
import csv
import math
import os
import re
import sys

import odb

flow_dir = os.path.dirname(os.path.abspath(__file__))
repository_root = os.path.dirname(flow_dir)


def fail(message):
    print(f"cut_demand: error: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# The flow's Tcl settings are read as plain text, so that this script needs
# no Tcl session and follows any change of the reservation or adjustments.
def tcl_values(path, pattern):
    with open(path) as stream:
        return re.findall(pattern, stream.read(), re.MULTILINE)


settings = dict(tcl_values(os.path.join(flow_dir, "settings.tcl"),
                           r"^set\s+(\w+)\s+([-\w.]+)\s*$"))
adjustment = {}
for block in tcl_values(os.path.join(flow_dir, "settings.tcl"),
                        r"^set\s+route_adjustments\s+\{([^}]*)\}"):
    pairs = block.split()
    adjustment.update({pairs[i]: float(pairs[i + 1]) for i in range(0, len(pairs) - 1, 2)})

build_dir = os.environ.get("FLOW_BUILD",
                           os.path.join(repository_root, "build", "flow", "edec"))
database = os.environ.get("CUT_DEMAND_DB", os.path.join(build_dir, "5_1_grt.odb"))
output_dir = os.environ.get("CUT_DEMAND_OUT", build_dir)
run_name = os.environ.get("CUT_DEMAND_RUN", os.path.basename(database))
# Share of named cells whose name fits no unit before the script stops
unknown_limit = float(os.environ.get("CUT_DEMAND_UNKNOWN_LIMIT", "0.005"))
# Nets of more pins than this do not vote in the unit propagation.
vote_fanout = 32
propagation_rounds = 8
cut_step_um = 20.0
hot_spot_um = [float(v) for v in os.environ.get("CUT_DEMAND_HOT_SPOT", "175 95 270 225").split()]

layers = ["M2", "M3", "M4", "M5", "M6", "M7"]
for layer in layers:
    if layer not in adjustment:
        fail(f"flow/settings.tcl's route_adjustments give no adjustment for {layer}")

if not os.path.isfile(database):
    fail(f"no database {database}")
os.makedirs(output_dir, exist_ok=True)

db = odb.dbDatabase.create()
odb.read_db(db, database)
chip = db.getChip()
if chip is None or chip.getBlock() is None:
    fail(f"{database} holds no block")
block = chip.getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def to_dbu(value):
    return int(round(value * dbu))


# ----------------------------------------------------------------------------
# Banks and the middle band
# ----------------------------------------------------------------------------
sram_master = settings["sram_master"]
core = block.getCoreArea()
banks = [inst for inst in block.getInsts() if inst.getMaster().getName() == sram_master]
if not banks:
    fail(f"no {sram_master} instance in {database}")
core_middle = (core.yMin() + core.yMax()) // 2
north = sorted((b for b in banks if b.getBBox().yMin() > core_middle), key=lambda b: b.getBBox().xMin())
south = sorted((b for b in banks if b.getBBox().yMin() <= core_middle), key=lambda b: b.getBBox().xMin())
band_low = max(b.getBBox().yMax() for b in south)
band_high = min(b.getBBox().yMin() for b in north)
print(f"cut_demand: {database}, middle band y {um(band_low):.2f} to {um(band_high):.2f} um")

# ----------------------------------------------------------------------------
# Units of named cells
# ----------------------------------------------------------------------------
unit_patterns = [
    (r"g_lane\[(\d)\]\.",           "lane{0}"),
    (r"g_station\[(\d)\]\.",        "station{0}"),
    (r"g_column\[(\d)\]\.",         "station{0}"),
    (r"g_return\[(\d)\]\.",         "return{0}"),
    (r"u_arbiter\.",                "arbiter"),
    (r"u_bank_arbiter\.",           "arbiter"),
    (r"u_save_restore\.",           "save_restore"),
    (r"u_tile_input\.",             "tile_input"),
    (r"u_registers\.",              "registers"),
    (r"u_(core|ahb)_reset_sync\.",  "reset_sync"),
    (r"core_reset_clock_lead$",     "reset_sync"),
    (r"^g_bank\[\d+\]\..*_lead$",    "clock"),
]
unit_patterns = [(re.compile(pattern), unit) for pattern, unit in unit_patterns]
# Cells that synthesis, repair and the clock tree add carry no hierarchy.
anonymous_pattern = re.compile(
    r"^(_\d+_|(wire|hold|load_slew|rebuffer|split|clone|max_length|max_cap|"
    r"fanout|place|input|output|buffer|repair_setup|repair_hold)\d*|split|scan_lockup_\d+)$")
clock_pattern = re.compile(r"^(clkbuf|delaybuf|clkload|cts)_")
physical_pattern = re.compile(r"^(PHY_EDGE_ROW|TAP_TAPCELL_ROW|FILLER|DECAP|TIE)")


def named_unit(name):
    for pattern, unit in unit_patterns:
        match = pattern.search(name)
        if match:
            return unit.format(*match.groups())
    return None


def unit_class(unit):
    return re.sub(r"\d+$", "", unit)


insts = list(block.getInsts())
index_of = {inst.getId(): k for k, inst in enumerate(insts)}
unit = [None] * len(insts)
unknown = collections.Counter()
named = 0
for k, inst in enumerate(insts):
    name = inst.getName().replace("\\", "")
    master = inst.getMaster()
    if master.getName() == sram_master:
        unit[k] = "bank"
    elif master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER", "ENDCAP_PRE", "ENDCAP_POST") \
            or physical_pattern.match(name):
        unit[k] = "physical"
    elif anonymous_pattern.match(name):
        continue
    elif clock_pattern.match(name):
        # Clock buffers carry the name of the clock net that they drive.
        unit[k] = named_unit(name.split("_", 3)[-1] + ".") or "clock"
    else:
        named += 1
        found = named_unit(name)
        if found is None:
            unknown[re.sub(r"[\[\].\d]+.*$", "", name)] += 1
        unit[k] = found
unknown_count = sum(unknown.values())
if unknown_count:
    print(f"cut_demand: {unknown_count} named cells fit no unit: "
          + ", ".join(f"{prefix} {count}" for prefix, count in unknown.most_common(8)))
if named == 0 or unknown_count > unknown_limit * named:
    fail(f"{unknown_count} of {named} named cells fit no unit, above the limit of {unknown_limit:.1%}")

# ----------------------------------------------------------------------------
# Nets and pin places
# ----------------------------------------------------------------------------
# Scan chains join flops of any two units, so their pins decide no unit.
scan_pins = {"SI", "SE"}
signal_nets = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    pins = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if inst.getMaster().isBlock():
            box = iterm.getBBox()
        else:
            box = inst.getBBox()
        pins.append((index_of[inst.getId()], (box.xMin() + box.xMax()) // 2,
                     (box.yMin() + box.yMax()) // 2, iterm.isOutputSignal(),
                     iterm.getMTerm().getName() in scan_pins))
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        pins.append((-1, (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2,
                     bterm.getIoType() == "INPUT", False))
    if len(pins) >= 2:
        signal_nets.append((net, pins))

# ----------------------------------------------------------------------------
# Unit propagation to unnamed cells
# ----------------------------------------------------------------------------
# Unnamed cells take the unit that most of their decided neighbours have,
# over nets of up to vote_fanout pins. Each round decides from the units
# known before it, so the result does not depend on the order of cells.
neighbours = collections.defaultdict(list)
drivers = collections.defaultdict(list)
for net, pins in signal_nets:
    if len(pins) > vote_fanout or net.getSigType() == "CLOCK":
        continue
    cells = [p[0] for p in pins if p[0] >= 0 and not p[4]]
    driver = [p[0] for p in pins if p[0] >= 0 and p[3]]
    for k in cells:
        if unit[k] is None:
            neighbours[k].extend(c for c in cells if c != k)
            drivers[k].extend(d for d in driver if d != k)
voting = lambda u: u is not None and u not in ("bank", "physical", "clock")
rounds_used = 0
for round_number in range(propagation_rounds):
    decided = {}
    for k, around in neighbours.items():
        if unit[k] is not None:
            continue
        votes = collections.Counter(unit[c] for c in around if voting(unit[c]))
        if not votes:
            continue
        best = max(votes.values())
        tied = sorted(u for u, count in votes.items() if count == best)
        choice = tied[0]
        if len(tied) > 1:
            for d in drivers[k]:
                if unit[d] in tied:
                    choice = unit[d]
                    break
        decided[k] = choice
    if not decided:
        break
    rounds_used = round_number + 1
    for k, choice in decided.items():
        unit[k] = choice
undecided = sum(1 for u in unit if u is None)
for k, u in enumerate(unit):
    if u is None:
        unit[k] = "other"
print(f"cut_demand: units propagated in {rounds_used} rounds, {undecided} cells left as other")

# ----------------------------------------------------------------------------
# Unit summary
# ----------------------------------------------------------------------------
def percentile(values, fraction):
    return values[min(len(values) - 1, int(fraction * len(values)))]


members = collections.defaultdict(list)
for k, inst in enumerate(insts):
    members[unit[k]].append(inst)
unit_rows = []
for name in sorted(members):
    group = members[name]
    area = 0.0
    xs, ys = [], []
    box = [math.inf, math.inf, -math.inf, -math.inf]
    for inst in group:
        b = inst.getBBox()
        area += um(b.xMax() - b.xMin()) * um(b.yMax() - b.yMin())
        xs.append(um(b.xMin() + b.xMax()) / 2)
        ys.append(um(b.yMin() + b.yMax()) / 2)
        box = [min(box[0], um(b.xMin())), min(box[1], um(b.yMin())),
               max(box[2], um(b.xMax())), max(box[3], um(b.yMax()))]
    xs.sort()
    ys.sort()
    unit_rows.append({
        "unit": name, "cells": len(group), "area_um2": round(area, 1),
        "centroid_x": round(sum(xs) / len(xs), 1), "centroid_y": round(sum(ys) / len(ys), 1),
        "x10": round(percentile(xs, 0.1), 1), "x90": round(percentile(xs, 0.9), 1),
        "y10": round(percentile(ys, 0.1), 1), "y90": round(percentile(ys, 0.9), 1),
        "box_x1": round(box[0], 1), "box_y1": round(box[1], 1),
        "box_x2": round(box[2], 1), "box_y2": round(box[3], 1)})


def write_csv(name, rows):
    path = os.path.join(output_dir, name)
    with open(path, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(rows[0].keys()))
        writer.writeheader()
        writer.writerows(rows)
    print(f"cut_demand: wrote {path}")


write_csv("cut_demand_units.csv", unit_rows)

# ----------------------------------------------------------------------------
# Unit pairs of nets
# ----------------------------------------------------------------------------
pair_names = ["bank-station", "writer-station", "station-return", "return-reader",
              "arbiter", "station-internal", "lane-internal", "writer-writer", "other"]


def net_pair(units):
    classes = {unit_class(u) for u in units}
    writers = classes & {"lane", "save_restore"}
    if "bank" in classes and "station" in classes:
        return "bank-station"
    if "station" in classes and writers:
        return "writer-station"
    if "station" in classes and "return" in classes:
        return "station-return"
    if "return" in classes and writers:
        return "return-reader"
    if "arbiter" in classes:
        return "arbiter"
    if classes == {"station"}:
        return "station-internal"
    if classes == {"lane"} and len(units) == 1:
        return "lane-internal"
    if classes <= {"lane", "save_restore"}:
        return "writer-writer"
    return "other"


nets = []
for net, pins in signal_nets:
    units = {("port" if p[0] < 0 else unit[p[0]]) for p in pins if not p[4]} - {"physical"}
    pair = net_pair(units)
    xs = [p[1] for p in pins]
    ys = [p[2] for p in pins]
    nets.append((net, pair, "+".join(sorted(units)), min(xs), max(xs), min(ys), max(ys)))

# ----------------------------------------------------------------------------
# Cuts
# ----------------------------------------------------------------------------
# A cut is a segment. A vertical cut at x spans y1 to y2 and a net crosses
# it when its pins lie on both sides of x and their extent in y meets the
# span, so that its tree can cross inside the span.
cuts = []
margin = to_dbu(1.0)


def add_cut(name, axis, position, low, high):
    if axis == "x" and not core.xMin() + margin < position < core.xMax() - margin:
        return
    for cut in cuts:
        if cut["axis"] == axis and abs(cut["position"] - position) < margin and cut["low"] == low:
            if name not in cut["name"]:
                cut["name"] += ", " + name
            return
    cuts.append({"name": name, "axis": axis, "position": position, "low": low, "high": high})


for k, bank in enumerate(north):
    box = bank.getBBox()
    if bank.getOrient() in ("R0", "MX"):
        channel = box.xMin() - to_dbu(float(settings["bank_channel"])) // 2
        add_cut("pair edge", "x", box.xMax(), band_low, band_high)
    else:
        channel = box.xMax() + to_dbu(float(settings["bank_channel"])) // 2
        add_cut("pair edge", "x", box.xMin(), band_low, band_high)
    add_cut("channel centre", "x", channel, band_low, band_high)
step = to_dbu(cut_step_um)
for position in range(step, core.xMax(), step):
    add_cut(f"{um(position):.0f} um", "x", position, band_low, band_high)
cuts.sort(key=lambda c: c["position"])
hx1, hy1, hx2, hy2 = (to_dbu(v) for v in hot_spot_um)
cuts += [
    {"name": "hot spot west",  "axis": "x", "position": hx1, "low": hy1, "high": hy2},
    {"name": "hot spot east",  "axis": "x", "position": hx2, "low": hy1, "high": hy2},
    {"name": "hot spot south", "axis": "y", "position": hy1, "low": hx1, "high": hx2},
    {"name": "hot spot north", "axis": "y", "position": hy2, "low": hx1, "high": hx2},
]
# A cut on a global-route cell edge would fall between two guide boxes.
gcell_grid = block.getGCellGrid()
for cut in cuts:
    edges = (gcell_grid.getGridX() if cut["axis"] == "x" else gcell_grid.getGridY()) if gcell_grid else []
    if cut["position"] in set(edges):
        cut["position"] += 1

# ----------------------------------------------------------------------------
# Capacity
# ----------------------------------------------------------------------------
# Tracks that cross a cut run across its axis, so a vertical cut is crossed
# by the horizontal layers only. A track is taken by a supply strap or by
# the chip top's M7 reservation when the strap or obstruction, widened by
# the layer's spacing, meets the track's wire at the cut.
def tracks_across(layer, axis):
    grid = block.findTrackGrid(layer)
    found = set()
    if axis == "x":
        for k in range(grid.getNumGridPatternsY()):
            origin, count, spacing = grid.getGridPatternY(k)
            found.update(origin + n * spacing for n in range(count))
    else:
        for k in range(grid.getNumGridPatternsX()):
            origin, count, spacing = grid.getGridPatternX(k)
            found.update(origin + n * spacing for n in range(count))
    return sorted(found)


straps = collections.defaultdict(list)
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                continue
            straps[box.getTechLayer().getName()].append(
                (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
reservations = collections.defaultdict(list)
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box.getTechLayer() is not None:
        reservations[box.getTechLayer().getName()].append(
            (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def taken(boxes, axis, position, track, reach):
    for x1, y1, x2, y2 in boxes:
        if axis == "x":
            if x1 <= position <= x2 and y1 - reach < track < y2 + reach:
                return True
        elif y1 <= position <= y2 and x1 - reach < track < x2 + reach:
            return True
    return False


def capacity(cut):
    axis, position, low, high = cut["axis"], cut["position"], cut["low"], cut["high"]
    # Without a global route the layer is derated as a whole.
    gcells = []
    if gcell_grid is not None:
        gcells = gcell_grid.getGridY() if axis == "x" else gcell_grid.getGridX()
    result = {}
    for name in layers:
        layer = tech.findLayer(name)
        crossing = (layer.getDirection() == "HORIZONTAL") == (axis == "x")
        if not crossing:
            result[name] = (0, 0, 0, 0)
            continue
        reach = layer.getWidth() // 2 + layer.getSpacing()
        near = lambda boxes: [b for b in boxes
                              if (b[0] <= position <= b[2] if axis == "x" else b[1] <= position <= b[3])]
        layer_straps = near(straps[name])
        layer_reserved = near(reservations[name])
        tracks = power = reserved = 0
        free_by_gcell = collections.Counter()
        for track in tracks_across(layer, axis):
            if not low <= track <= high:
                continue
            tracks += 1
            if taken(layer_straps, axis, position, track, reach):
                power += 1
            elif taken(layer_reserved, axis, position, track, 0):
                reserved += 1
            else:
                free_by_gcell[bisect.bisect_right(gcells, track)] += 1
        # The global router derates each cell edge and rounds down.
        offered = sum(int(free * (1.0 - adjustment[name])) for free in free_by_gcell.values())
        result[name] = (tracks, power, reserved, offered)
    return result


# ----------------------------------------------------------------------------
# Demand from pins, guides and wires
# ----------------------------------------------------------------------------
def crosses(cut, x1, x2, y1, y2):
    if cut["axis"] == "x":
        return x1 < cut["position"] < x2 and y1 <= cut["high"] and y2 >= cut["low"]
    return y1 < cut["position"] < y2 and x1 <= cut["high"] and x2 >= cut["low"]


cuts_by_axis = {}
for axis in ("x", "y"):
    chosen = sorted((c for c in cuts if c["axis"] == axis), key=lambda c: c["position"])
    cuts_by_axis[axis] = ([c["position"] for c in chosen], chosen)


def spanned(x1, y1, x2, y2, axes=("x", "y")):
    found = []
    for axis in axes:
        positions, chosen = cuts_by_axis[axis]
        first, last = (x1, x2) if axis == "x" else (y1, y2)
        middle = (y1 + y2) // 2 if axis == "x" else (x1 + x2) // 2
        for k in range(bisect.bisect_right(positions, first), bisect.bisect_left(positions, last)):
            if chosen[k]["low"] <= middle <= chosen[k]["high"]:
                found.append(chosen[k])
    return found


guide_axes = {}
for name in layers:
    guide_axes[name] = ("x",) if tech.findLayer(name).getDirection() == "HORIZONTAL" else ("y",)
cut_of = {}
guide_count = 0
wire_count = 0
for cut in cuts:
    cut["pairs"] = collections.Counter()
    cut["unit_sets"] = collections.Counter()
    cut["guides"] = collections.Counter()
    cut["wires"] = collections.Counter()
    cut["capacity"] = capacity(cut)
path_itr = odb.dbWirePathItr()
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for net, pair, unit_set, x1, x2, y1, y2 in nets:
    for cut in cuts:
        if crosses(cut, x1, x2, y1, y2):
            cut["pairs"][pair] += 1
            cut["unit_sets"][(pair, unit_set)] += 1
    seen = set()
    for guide in net.getGuides():
        guide_count += 1
        name = guide.getLayer().getName()
        if name not in guide_axes:
            continue
        box = guide.getBox()
        for cut in spanned(box.xMin(), box.yMin(), box.xMax(), box.yMax(), guide_axes[name]):
            seen.add((id(cut), name))
            cut_of[id(cut)] = cut
    for key, name in seen:
        cut_of[key]["guides"][name] += 1
    wire = net.getWire()
    if wire is None:
        continue
    path_itr.begin(wire)
    while path_itr.getNextPath(path):
        while path_itr.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                continue
            wire_count += 1
            for cut in spanned(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()):
                cut["wires"][path_shape.layer.getName()] += 1
print(f"cut_demand: {len(nets)} nets, {guide_count} guide boxes, {wire_count} wire segments")

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
empty = [cut["name"] for cut in cuts if sum(cut["pairs"].values()) == 0]
if empty:
    fail(f"no net crosses cut {', '.join(empty)}")

cut_rows = []
for cut in cuts:
    row = {"run": run_name, "cut": cut["name"], "axis": cut["axis"],
           "position_um": round(um(cut["position"]), 2),
           "from_um": round(um(cut["low"]), 2), "to_um": round(um(cut["high"]), 2)}
    for pair in pair_names:
        row[pair] = cut["pairs"][pair]
    row["nets"] = sum(cut["pairs"].values())
    free_total = offered_total = 0
    for name in layers:
        tracks, power, reserved, offered = cut["capacity"][name]
        row[f"{name}_tracks"] = tracks
        row[f"{name}_power"] = power
        row[f"{name}_reserved"] = reserved
        row[f"{name}_free"] = tracks - power - reserved
        row[f"{name}_offered"] = offered
        row[f"{name}_guides"] = cut["guides"][name]
        row[f"{name}_wires"] = cut["wires"][name]
        free_total += tracks - power - reserved
        offered_total += offered
    row["free"] = free_total
    row["offered"] = offered_total
    row["guides"] = sum(cut["guides"].values())
    row["wires"] = sum(cut["wires"].values())
    row["nets_per_offered"] = round(row["nets"] / offered_total, 3) if offered_total else ""
    cut_rows.append(row)
write_csv("cut_demand_cuts.csv", cut_rows)

set_rows = []
for cut in cuts:
    for (pair, unit_set), count in cut["unit_sets"].most_common(12):
        set_rows.append({"run": run_name, "cut": cut["name"],
                         "position_um": round(um(cut["position"]), 2),
                         "pair": pair, "units": unit_set, "nets": count})
write_csv("cut_demand_unit_sets.csv", set_rows)

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def rst_table(header, rows):
    widths = [max(len(str(v)) for v in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * w for w in widths)
    line = lambda values: "  ".join(str(v).rjust(w) if k else str(v).ljust(w)
                                     for k, (v, w) in enumerate(zip(values, widths))).rstrip()
    return "\n".join([rule, line(header), rule] + [line(r) for r in rows] + [rule])


short = {"bank-station": "B-S", "writer-station": "W-S", "station-return": "S-R",
         "return-reader": "R-L", "arbiter": "Arb", "station-internal": "S-S",
         "lane-internal": "L-L", "writer-writer": "W-W", "other": "Oth"}
header = ["Cut", "At (um)"] + [short[p] for p in pair_names] + ["Nets"] \
    + [f"{n} free/GRT" for n in ("M2", "M4", "M6")] + ["GRT", "Guides", "Wires"]
rows = []
for row in cut_rows:
    if row["axis"] != "x":
        continue
    rows.append([row["cut"], f"{row['position_um']:.1f}"] + [row[p] for p in pair_names]
                + [row["nets"]] + [f"{row[n + '_free']}/{row[n + '_offered']}" for n in ("M2", "M4", "M6")]
                + [row["offered"], row["guides"], row["wires"]])
header_box = ["Edge", "At (um)"] + [short[p] for p in pair_names] + ["Nets"] \
    + [f"{n} free/GRT" for n in ("M3", "M5", "M7")] + ["GRT", "Guides", "Wires"]
rows_box = []
for row in cut_rows:
    if not row["cut"].startswith("hot spot"):
        continue
    crossing = ("M2", "M4", "M6") if row["axis"] == "x" else ("M3", "M5", "M7")
    rows_box.append([row["cut"], f"{row['axis']} = {row['position_um']:.1f}"] + [row[p] for p in pair_names]
                    + [row["nets"]] + [f"{row[n + '_free']}/{row[n + '_offered']} ({n})" for n in crossing]
                    + [row["offered"], row["guides"], row["wires"]])
with open(os.path.join(output_dir, "cut_demand_table.rst"), "w") as stream:
    stream.write(f"Cut demand of {run_name}, generated by flow/cut_demand.py\n\n")
    stream.write(rst_table(header, rows) + "\n\n")
    stream.write(rst_table(header_box, rows_box) + "\n")
print(rst_table(header, rows))
print(rst_table(header_box, rows_box))
