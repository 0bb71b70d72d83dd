# ============================================================================
# break_view.py
# Writes a hand-off view with one fault
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--fault", required=True, choices=["lef-pin", "sdc-source", "liberty-arc", "gds-cell"])
parser.add_argument("--view", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def fail(reason):
    print(f"break_view: {reason}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    with open(path) as handle:
        return handle.read()


def write_text(path, text):
    with open(path, "w") as handle:
        handle.write(text)


# ----------------------------------------------------------------------------
# East pin moved to the west edge
# ----------------------------------------------------------------------------
if arguments.fault == "lef-pin":
    text = read_text(arguments.view)
    pattern = re.compile(r"(  PIN cmd0_valid\n(?:.*\n)*?\s+RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;)")
    match = pattern.search(text)
    if not match:
        fail("no pin cmd0_valid with a rectangle")
    x1, y1, x2, y2 = (float(value) for value in match.group(2, 3, 4, 5))
    moved = f"0 {y1:g} {x2 - x1:g} {y2:g}"
    text = text[:match.start(2)] + moved + text[match.end(5):]
    write_text(arguments.out, text)
    print(f"break_view: cmd0_valid moved from x {x1:g} to the west edge")

# ----------------------------------------------------------------------------
# Constraints that source a file
# ----------------------------------------------------------------------------
elif arguments.fault == "sdc-source":
    lines = read_text(arguments.view).split("\n")
    clock = next((index for index, line in enumerate(lines) if line.startswith("create_clock")), None)
    if clock is None:
        fail("no create_clock line")
    lines.insert(clock, "source /opt/signoff/sdc.tcl")
    write_text(arguments.out, "\n".join(lines))
    print("break_view: source line added before the first clock")

# ----------------------------------------------------------------------------
# Setup arc 100 ps later
# ----------------------------------------------------------------------------
elif arguments.fault == "liberty-arc":
    text = read_text(arguments.view)
    pin = re.search(r'\n    pin\("cmd0_valid"\) \{\n', text)
    if not pin:
        fail("no pin cmd0_valid")
    arc = re.compile(r'(timing_type : setup_rising;\n(?:.*\n)*?\s+values\(")([-0-9.]+)("\);\n(?:.*\n)*?\s+values\(")([-0-9.]+)("\))')
    following = text.find("\n    pin(", pin.end())
    match = arc.search(text, pin.end())
    if not match or (following >= 0 and match.start() > following):
        fail("no setup arc on cmd0_valid")
    rise = float(match.group(2)) + 100.0
    fall = float(match.group(4)) + 100.0
    text = (text[:match.start(2)] + f"{rise:.5f}" + match.group(3) + f"{fall:.5f}" + text[match.end(4):])
    write_text(arguments.out, text)
    print(f"break_view: cmd0_valid setup arc moved by 100 ps to {rise:.2f} and {fall:.2f} ps")

# ----------------------------------------------------------------------------
# GDS without one standard cell
# ----------------------------------------------------------------------------
elif arguments.fault == "gds-cell":
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(arguments.view)
    used = sorted(layout.cell(index).name for index in layout.top_cell().each_child_cell())
    victim = next((layout.cell(name) for name in used if name.endswith("_ASAP7_75t_L")), None)
    if victim is None:
        fail("no standard cell under the top cell")
    name = victim.name
    layout.delete_cell(victim.cell_index())
    layout.write(arguments.out)
    print(f"break_view: cell {name} and its instances deleted")
