# ============================================================================
# check_views_gds.py
# Holds the hand-off GDS to the final DEF
# ============================================================================

import argparse
import re
import sys

import klayout.db as kdb

VERDICT = "CHECK_VIEWS_GDS"

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--settings", required=True)
arguments = parser.parse_args()

failures = 0
items = 0


def verdict(item, passed, detail):
    global failures, items
    print(f"{'PASS' if passed else 'FAIL':<4} {item:<12} {detail}", flush=True)
    items += 1
    failures += 0 if passed else 1


def give_up(reason):
    print(f"{VERDICT} FAIL {reason}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Frozen outline and SRAM master
# ----------------------------------------------------------------------------
settings = {}
with open(arguments.settings) as handle:
    for line in handle:
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
try:
    margin = float(settings["core_margin"])
    die_width = float(settings["core_width"]) + 2 * margin
    die_height = float(settings["core_height"]) + 2 * margin
    sram_master = settings["sram_master"]
    design_name = settings["design_name"]
except (KeyError, ValueError) as error:
    give_up(f"no frozen outline in {arguments.settings}: {error}")

# ----------------------------------------------------------------------------
# Masters placed in the DEF
# ----------------------------------------------------------------------------
masters = {}
in_components = False
with open(arguments.def_file) as handle:
    for line in handle:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                masters[match.group(2)] = masters.get(match.group(2), 0) + 1
if not masters:
    give_up(f"no COMPONENTS section in {arguments.def_file}")
print(f"{VERDICT} DEF {arguments.def_file}: {sum(masters.values())} instances of {len(masters)} masters")

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
layout = kdb.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    give_up(f"cannot read {arguments.gds}: {error}")
print(f"{VERDICT} GDS {arguments.gds}: {layout.cells()} cells, database unit {layout.dbu} um")

# Top cell
top_names = [cell.name for cell in layout.top_cells()]
verdict("top", top_names == [design_name], f"top cells {', '.join(top_names) or 'none'}, expected {design_name}")

# Die size
top = layout.cell(design_name) if layout.has_cell(design_name) else None
if top is None:
    verdict("die", False, f"no cell {design_name}")
else:
    box = top.dbbox()
    tolerance = layout.dbu
    matches = (abs(box.left) <= tolerance and abs(box.bottom) <= tolerance
               and abs(box.width() - die_width) <= tolerance and abs(box.height() - die_height) <= tolerance)
    verdict("die", matches,
            f"{box.width():.3f} x {box.height():.3f} um at ({box.left:.3f}, {box.bottom:.3f}), "
            f"frozen die {die_width:.3f} x {die_height:.3f} um")

# Standard cells
missing = []
empty = []
for name in sorted(masters):
    if name == sram_master:
        continue
    if not layout.has_cell(name):
        missing.append(name)
    elif layout.cell(name).bbox().empty():
        empty.append(name)
cell_count = len(masters) - (1 if sram_master in masters else 0)
faults = []
if missing:
    faults.append(f"{len(missing)} missing: {', '.join(missing[:5])}")
if empty:
    faults.append(f"{len(empty)} empty: {', '.join(empty[:5])}")
verdict("cells", not faults,
        f"{cell_count - len(missing) - len(empty)} of {cell_count} standard cell masters present with layout"
        + (f"; {'; '.join(faults)}" if faults else ""))

# SRAM
if sram_master not in masters:
    verdict("sram", False, f"no {sram_master} in the DEF")
elif not layout.has_cell(sram_master):
    verdict("sram", False, f"{sram_master} placed {masters[sram_master]} times in the DEF, no such cell in the GDS")
else:
    sram = layout.cell(sram_master)
    state = "empty, since its abstract has no layout" if sram.bbox().empty() else "with layout"
    verdict("sram", True, f"{sram_master} present, {state}, {sram.parent_cells()} parent, {masters[sram_master]} instances in the DEF")

if failures:
    print(f"{VERDICT} FAIL {failures} of {items} items")
    sys.exit(1)
print(f"{VERDICT} PASS {items} items")
