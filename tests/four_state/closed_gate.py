# ============================================================================
# closed_gate.py
# Netlist copy with one register behind a closed gate
# ============================================================================

import argparse
import pathlib
import re
import sys

import cell_models

GATE_CELL = "ICGx1_ASAP7_75t_L"
TIE_CELL  = "TIELOx1_ASAP7_75t_R"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="edec")
    parser.add_argument("--register", default="g_lane[0].u_lane.command_queue.ready_reg$")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = pathlib.Path(arguments.netlist).read_text()
    names = [name for _, name in cell_models.netlist_instances(text) if arguments.register in name]
    if len(names) != 1:
        sys.exit(f"{len(names)} instances match {arguments.register}")
    instance = re.search(r"^[ \t]*\S+[ \t]+" + re.escape(names[0]) + r"\s*\(", text, re.M)
    statement_end = text.index(";", instance.end())
    statement = text[instance.start():statement_end]
    clock = re.search(r"\.CLK\(\s*(" + cell_models.IDENTIFIER + r")\s*\)", statement)
    if not clock:
        sys.exit(f"no CLK pin on {names[0]}")
    gated = statement[:clock.start()] + ".CLK(closed_gate_clock)" + statement[clock.end():]

    # The new wires go right after the header, before their first use
    header_end = text.index(";", re.search(r"^module\s+" + arguments.top + r"\b", text, re.M).end()) + 1
    module_end = text.index("endmodule", statement_end)
    wires = ["", "  wire closed_gate_clock;", "  wire closed_gate_enable;"]
    cells = [
        f"  {TIE_CELL} closed_gate_tie (.L(closed_gate_enable));",
        f"  {GATE_CELL} closed_gate (.CLK({clock.group(1)} ), .ENA(closed_gate_enable), "
        ".SE(scan_en), .GCLK(closed_gate_clock));",
        "",
    ]
    text = (text[:header_end] + "\n".join(wires) + text[header_end:instance.start()] + gated
            + text[statement_end:module_end] + "\n".join(cells) + text[module_end:])
    pathlib.Path(arguments.out).write_text(text)
    print(f"{names[0]} clocked from {clock.group(1)} through a gate with its enable tied low")


if __name__ == "__main__":
    main()
