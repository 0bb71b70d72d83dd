# ============================================================================
# verilator_models.py
# Two-state Verilator cell models and netlist top from Liberty
# ============================================================================

import argparse
import itertools
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "four_state"))

import cell_models  # noqa: E402

KIT_CELL = re.compile(r"\b([A-Za-z0-9]+_ASAP7_75t_(?:L|R|SL))\b")
NO_TERM  = "1'b0"

# ----------------------------------------------------------------------------
# Sequential cells
# ----------------------------------------------------------------------------
def edge_event(expression):
    match = re.fullmatch(r"\s*(!?)\s*([A-Za-z_][A-Za-z0-9_]*)\s*", expression.replace("(", "").replace(")", ""))
    if not match:
        raise ValueError(f"no single-pin edge in '{expression}'")
    return ("negedge " if match.group(1) else "posedge ") + match.group(2)


def flop_model(ff_names, ff):
    state, state_inverse = [item.strip() for item in ff_names.split(",")]
    clear = cell_models.attribute(ff, "clear")
    preset = cell_models.attribute(ff, "preset")
    events = [edge_event(cell_models.attribute(ff, "clocked_on"))]
    events += [edge_event(item) for item in (clear, preset) if item]
    lines = [
        f"  reg  {state};",
        f"  wire {state_inverse} = ~{state};",
        "",
        f"  always @({' or '.join(events)})",
    ]
    branch = "    "
    if clear:
        lines.append(f"{branch}if ({cell_models.verilog_expression(clear)}) {state} <= 1'b0;")
        branch = "    else "
    if preset:
        lines.append(f"{branch}if ({cell_models.verilog_expression(preset)}) {state} <= 1'b1;")
        branch = "    else "
    lines.append(f"{branch}{state} <= {cell_models.verilog_expression(cell_models.attribute(ff, 'next_state'))};")
    return lines


def latch_model(latch_names, latch):
    state, state_inverse = [item.strip() for item in latch_names.split(",")]
    if cell_models.attribute(latch, "clear") or cell_models.attribute(latch, "preset"):
        raise ValueError("latch with clear or preset")
    enable = cell_models.verilog_expression(cell_models.attribute(latch, "enable"))
    data = cell_models.verilog_expression(cell_models.attribute(latch, "data_in"))
    return [
        f"  reg  {state};",
        f"  wire {state_inverse} = ~{state};",
        "",
        "  always_latch",
        f"    if ({enable}) {state} = {data};",
    ]


def statetable_rows(body):
    match = re.search(r"statetable\s*\(\s*\"([^\"]*)\"\s*,\s*\"([^\"]*)\"\s*\)\s*\{(.*?)\}", body, re.S)
    inputs = match.group(1).split()
    state = match.group(2).strip()
    table = re.search(r"table\s*:\s*\"(.*?)\"", match.group(3).replace("\\\n", " "), re.S).group(1)
    rows = []
    for row in table.split(","):
        fields = [field.split() for field in row.replace("\\", " ").split(":")]
        rows.append((fields[0], fields[1][0], fields[2][0]))
    return inputs, state, rows


# A statetable becomes a latch that loads a sum of minterms wherever its next
# state does not depend on the present state.
def statetable_model(body):
    inputs, state, rows = statetable_rows(body)
    load_terms = []
    high_terms = []
    for levels in itertools.product((0, 1), repeat=len(inputs)):
        for row_inputs, row_state, row_next in rows:
            if all(code == "-" or (code == "H") == bool(level) for code, level in zip(row_inputs, levels)):
                if row_state != "-":
                    raise ValueError("statetable row depends on the present state")
                if row_next not in "LH":
                    break
                term = " & ".join(name if level else f"~{name}" for name, level in zip(inputs, levels))
                load_terms.append(f"({term})")
                if row_next == "H":
                    high_terms.append(f"({term})")
                break
    return [
        f"  reg  {state};",
        "",
        "  always_latch",
        f"    if ({' | '.join(load_terms) or NO_TERM}) {state} = {' | '.join(high_terms) or NO_TERM};",
    ]

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
def cell_model(name, body):
    pins = cell_models.pin_list(body)
    ports = [pin for pin, direction, _ in pins if direction in ("input", "output")]
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin, direction, _ in pins:
        if direction in ("input", "output"):
            lines.append(f"  {direction:<6} {pin};")
    flops = cell_models.top_groups(body, "ff")
    latches = cell_models.top_groups(body, "latch")
    if flops:
        lines += flop_model(*flops[0])
    elif latches:
        lines += latch_model(*latches[0])
    elif "statetable" in body:
        lines += statetable_model(body)
    for pin, direction, function in pins:
        if direction == "output":
            lines.append(f"  assign {pin} = {cell_models.verilog_expression(function)};")
    lines += ["endmodule", ""]
    return lines

# ----------------------------------------------------------------------------
# Netlist top
# ----------------------------------------------------------------------------
# The netlist keeps bus ports as escaped bits, so the bench's vector ports
# reach it through a module that takes the top's name.
def netlist_top(netlist_text, top, netlist_module):
    renamed, count = re.subn(r"^module " + top + r"\b", "module " + netlist_module, netlist_text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"no module {top} in the netlist")
    wrapper = cell_models.wrapper(netlist_module, cell_models.netlist_ports(netlist_text, top))
    wrapper[0] = f"module {top} ("
    return renamed, wrapper

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sources", nargs="+", required=True)
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--cells-out", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--top", default="edec")
    parser.add_argument("--netlist-out")
    parser.add_argument("--wrapper-out")
    arguments = parser.parse_args()

    used = set()
    for source in arguments.sources:
        used |= set(KIT_CELL.findall(pathlib.Path(source).read_text()))
    cells = cell_models.find_cells(pathlib.Path(arguments.liberty_dir), used)
    missing = sorted(used - cells.keys())
    if missing:
        sys.exit("no Liberty cell for " + " ".join(missing))

    lines = ["// Generated by verilator_models.py from the Liberty function strings", "`timescale 1ns/1ps", ""]
    for name in sorted(cells):
        try:
            lines += cell_model(name, cells[name])
        except (ValueError, AttributeError) as error:
            sys.exit(f"{name}: {error}")
    pathlib.Path(arguments.cells_out).write_text("\n".join(lines))

    if arguments.netlist:
        renamed, wrapper = netlist_top(pathlib.Path(arguments.netlist).read_text(), arguments.top,
                                       arguments.top + "_netlist")
        pathlib.Path(arguments.netlist_out).write_text(renamed)
        pathlib.Path(arguments.wrapper_out).write_text(
            "\n".join(["// Generated by verilator_models.py from the netlist ports", "`timescale 1ns/1ps", ""] + wrapper))
    print(f"cells used {len(used)}, generated {len(cells)}")


if __name__ == "__main__":
    main()
