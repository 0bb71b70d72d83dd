# ============================================================================
# break_chain.py
# Netlist copy with one scan fault for the negative run
# ============================================================================

import argparse
import pathlib
import re
import sys

import scan_chains

FAULTS = ("swap", "cut", "clock-gate")

# ----------------------------------------------------------------------------
# Netlist text
# ----------------------------------------------------------------------------
def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def reconnect(text, cell, instance, pin, net):
    header = re.search(r"^\s*" + re.escape(cell) + r"\s+" + re.escape(verilog_name(instance)) + r"\s*\(", text, re.M)
    if not header:
        sys.exit(f"no instance {instance} in the netlist text")
    end = text.index(";", header.end())
    statement = text[header.end():end]
    connection = re.search(r"\.\s*" + pin + r"\s*\(([^()]*)\)", statement)
    if not connection:
        sys.exit(f"no pin {pin} on {instance}")
    start = header.end() + connection.start(1)
    stop = header.end() + connection.end(1)
    previous = text[start:stop].strip()
    return text[:start] + net + text[stop:], previous


def flop_at(graph, chain, position):
    traced = scan_chains.trace_chain(graph, chain, {}, [])
    if traced is None:
        sys.exit(f"chain {chain} does not trace in the original netlist")
    flops = [name for kind, name, _, _ in traced[0] if kind == "flop"]
    return flops[min(position, len(flops) - 1)]

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="edec")
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--fault", choices=FAULTS, default="swap")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    netlist = scan_chains.read_netlist(arguments.netlist, arguments.top)
    kit_cells = {cell for cell, _ in netlist.instances.values() if scan_chains.KIT_CELL.search(cell)}
    graph = scan_chains.Graph(netlist, scan_chains.pin_directions(arguments.liberty_dir, kit_cells))
    text = pathlib.Path(arguments.netlist).read_text()

    # SI of a flop early on chain 1 and of a flop late on chain 2 exchanged
    if arguments.fault == "swap":
        first = flop_at(graph, 1, 100)
        second = flop_at(graph, 2, 2000)
        first_net = graph.pin_net(first, "SI")
        second_net = graph.pin_net(second, "SI")
        text, _ = reconnect(text, graph.cell(first), first, "SI", verilog_name(second_net))
        text, _ = reconnect(text, graph.cell(second), second, "SI", verilog_name(first_net))
        change = f"SI of {first} and {second} exchanged"

    # SI of a flop in the middle of chain 3 tied low
    elif arguments.fault == "cut":
        flop = flop_at(graph, 3, 1500)
        text, previous = reconnect(text, graph.cell(flop), flop, "SI", "1'b0")
        change = f"SI of {flop} tied low instead of {previous}"

    # A clock gate left closed in shift, which only the simulation sees
    else:
        gates = sorted(name for name, (cell, _) in netlist.instances.items() if scan_chains.CLOCK_GATE.match(cell))
        if not gates:
            sys.exit("no clock gate in the netlist")
        text, previous = reconnect(text, graph.cell(gates[0]), gates[0], "SE", "1'b0")
        change = f"SE of clock gate {gates[0]} tied low instead of {previous}"

    pathlib.Path(arguments.out).write_text(text)
    print(f"SCAN_FAULT {arguments.fault}: {change}")


if __name__ == "__main__":
    main()
