# ============================================================================
# scan_chains.py
# Traces the scan chains of a netlist from port to port
# ============================================================================

import argparse
import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "four_state"))

import cell_models  # noqa: E402

SCAN_FLOP    = re.compile(r"^SDFHx\d+_ASAP7_75t_(L|R|SL)$")
LOCKUP_LATCH = re.compile(r"^DLLx\d+_ASAP7_75t_(L|R|SL)$")
BUFFER       = re.compile(r"^(BUF|HB)[A-Za-z0-9]*_ASAP7_75t_(L|R|SL)$")
INVERTER     = re.compile(r"^(INV|CKINVDC)[A-Za-z0-9]*_ASAP7_75t_(L|R|SL)$")
CLOCK_GATE   = re.compile(r"^ICGx[A-Za-z0-9]*_ASAP7_75t_(L|R|SL)$")
KIT_CELL     = re.compile(r"_ASAP7_75t_(L|R|SL)$")
SCAN_OUTPUT  = re.compile(r"^scan_out\[\d+\]$")
CLOCK_PORTS  = ("core_clk", "ahb_clk")
SEARCH_LIMIT = 20000

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.assigns = []


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token[1:] if token.startswith("\\") else token


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)


def net_reference(items):
    if not items:
        return None
    if items[0] == "{":
        parts, current, depth = [], [], 0
        for item in items[1:-1]:
            if item == "," and depth == 0:
                parts.append(net_reference(current))
                current = []
            else:
                depth += (item == "[") - (item == "]")
                current.append(item)
        parts.append(net_reference(current))
        return parts
    if "'" in items[0]:
        return "const:" + items[0]
    return "".join(items)


def read_netlist(path, top):
    netlist = Netlist()
    inside = False
    for statement in statements(pathlib.Path(path).read_text()):
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            inside = statement[1] == top
            continue
        if not inside:
            continue
        if head == "endmodule":
            inside = False
            if len(statement) > 1 and statement[1] == "module":
                inside = statement[2] == top
            continue
        if head in ("input", "output", "inout"):
            names = statement[1:]
            bits = [None]
            if names and names[0] == "[":
                high, low = int(names[1]), int(names[3])
                bits = range(min(high, low), max(high, low) + 1)
                names = names[5:]
            for name in [item for item in names if item != ","]:
                for bit in bits:
                    netlist.ports[name if bit is None else f"{name}[{bit}]"] = head
        elif head in ("wire", "supply0", "supply1", "tri"):
            continue
        elif head == "assign":
            equals = statement.index("=")
            netlist.assigns.append((net_reference(statement[1:equals]), net_reference(statement[equals + 1:])))
        else:
            cell, name = statement[0], statement[1]
            pins = {}
            index = statement.index("(") + 1
            while index < len(statement) - 1:
                if statement[index] == ".":
                    pin = statement[index + 1]
                    depth, start = 0, index + 2
                    for end in range(start, len(statement)):
                        depth += (statement[end] == "(") - (statement[end] == ")")
                        if depth == 0:
                            break
                    pins[pin] = net_reference(statement[start + 1:end])
                    index = end + 1
                else:
                    index += 1
            netlist.instances[name] = (cell, pins)
    if not netlist.instances:
        sys.exit(f"no instances of module {top} in {path}")
    return netlist

# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
# An assign is a buffer from its right side to its left side.
class Graph:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.unknown_cells = set()
        for name, direction in netlist.ports.items():
            if direction == "input":
                self.drivers[name].append(("port", name, None))
            else:
                self.loads[name].append(("port", name, None))
        for target, source in netlist.assigns:
            if isinstance(target, list) or isinstance(source, list):
                sys.exit("concatenation in an assign is not traced")
            self.drivers[target].append(("assign", source, None))
            self.loads[source].append(("assign", target, None))
        for name, (cell, pins) in netlist.instances.items():
            pin_directions = directions.get(cell)
            if pin_directions is None:
                self.unknown_cells.add(cell)
                continue
            for pin, net in pins.items():
                for bit in (net if isinstance(net, list) else [net]):
                    if bit is None or bit.startswith("const:"):
                        continue
                    if pin_directions.get(pin) == "output":
                        self.drivers[bit].append(("pin", name, pin))
                    else:
                        self.loads[bit].append(("pin", name, pin))

    def cell(self, name):
        return self.netlist.instances[name][0]

    def pin_net(self, name, pin):
        return self.netlist.instances[name][1].get(pin)

    # Loads of the chain reached from a net through buffers, inverters and
    # assigns, each with the inversions and cells on its way
    def chain_loads(self, start, faults):
        found = {}
        queue = collections.deque([(start, 0, 0)])
        seen = {start}
        while queue:
            net, inversions, cells = queue.popleft()
            if len(self.drivers[net]) != 1:
                faults.append(f"net {net} has {len(self.drivers[net])} drivers")
            for kind, name, pin in self.loads[net]:
                next_net, step = None, 0
                if kind == "port":
                    if SCAN_OUTPUT.match(name):
                        found[("port", name, None)] = (inversions, cells)
                elif kind == "assign":
                    next_net = name
                else:
                    cell = self.cell(name)
                    if SCAN_FLOP.match(cell) and pin == "SI":
                        found[("flop", name, pin)] = (inversions, cells)
                    elif LOCKUP_LATCH.match(cell) and pin == "D":
                        found[("latch", name, pin)] = (inversions, cells)
                    elif BUFFER.match(cell) or INVERTER.match(cell):
                        next_net = self.pin_net(name, "Y")
                        step = 1 if INVERTER.match(cell) else 0
                if next_net and next_net not in seen:
                    seen.add(next_net)
                    queue.append((next_net, inversions + step, cells + (kind == "pin")))
            if len(seen) > SEARCH_LIMIT:
                faults.append(f"search from {start} passed {SEARCH_LIMIT} nets")
                break
        return found

    # Port at the root of a net, through buffers, inverters, clock gates and
    # assigns, with the inversions on the way
    def root(self, net, memo):
        path = []
        inversions = 0
        while net not in memo:
            path.append((net, inversions))
            if len(path) > 64 or len(self.drivers[net]) != 1:
                break
            kind, name, pin = self.drivers[net][0]
            if kind == "port":
                memo[net] = (name, 0)
                break
            if kind == "assign":
                net = name
                continue
            cell = self.cell(name)
            if BUFFER.match(cell) or INVERTER.match(cell):
                inversions += 1 if INVERTER.match(cell) else 0
                net = self.pin_net(name, "A")
            elif CLOCK_GATE.match(cell) and pin == "GCLK":
                net = self.pin_net(name, "CLK")
            else:
                break
            if net is None or net.startswith("const:"):
                break
        port, tail = memo.get(net, (None, 0))
        for visited, offset in path:
            memo[visited] = (port, tail + inversions - offset)
        return memo[path[0][0]] if path else memo[net]

# ----------------------------------------------------------------------------
# Liberty pin directions
# ----------------------------------------------------------------------------
def pin_directions(liberty_dir, cells):
    found = cell_models.find_cells(pathlib.Path(liberty_dir), cells)
    return {cell: {pin: direction for pin, direction, _ in cell_models.pin_list(body)}
            for cell, body in found.items()}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
def trace_chain(graph, chain, clocks, faults):
    net = f"scan_in[{chain}]"
    if net not in graph.netlist.ports:
        faults.append(f"chain {chain}: no port {net}")
        return None
    elements = []
    inversions = 0
    buffers = 0
    seen = set()
    while True:
        local = []
        loads = graph.chain_loads(net, local)
        faults += [f"chain {chain}: {fault}" for fault in local]
        if len(loads) != 1:
            names = ", ".join(f"{name}.{pin}" if pin else name for _, name, pin in loads) or "nothing"
            faults.append(f"chain {chain}: after {len(elements)} elements {net} reaches {names}")
            return None
        (kind, name, _), (path_inversions, path_cells) = next(iter(loads.items()))
        inversions += path_inversions
        buffers += path_cells
        if kind == "port":
            if name != f"scan_out[{chain}]":
                faults.append(f"chain {chain}: ends at {name}")
                return None
            break
        if name in seen:
            faults.append(f"chain {chain}: loops at {name}")
            return None
        seen.add(name)
        if kind == "flop":
            inversions += 1
            net = graph.pin_net(name, "QN")
        else:
            net = graph.pin_net(name, "Q")
        clock, clock_inversions = graph.root(graph.pin_net(name, "CLK"), clocks)
        elements.append((kind, name, clock, clock_inversions))
        if net is None:
            faults.append(f"chain {chain}: {name} has no output net")
            return None
    return elements, inversions, buffers


def lockup_faults(chain, elements):
    faults = []
    previous = None
    latch = None
    for kind, name, clock, inversions in elements:
        if kind == "latch":
            latch = (name, clock, inversions)
            continue
        # A flop with no clock port at its root is reported on its own
        if previous and previous[1] != clock and None not in (previous[1], clock):
            if latch is None:
                faults.append(f"chain {chain}: {previous[0]} on {previous[1]} feeds {name} on {clock} "
                              "with no lockup latch")
            elif latch[1] != previous[1] or latch[2] % 2:
                faults.append(f"chain {chain}: lockup latch {latch[0]} is not clocked by {previous[1]}")
        elif latch is not None:
            faults.append(f"chain {chain}: lockup latch {latch[0]} sits inside one clock domain")
        previous = (name, clock)
        latch = None
    return faults

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="edec")
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--plusargs-out", required=True)
    arguments = parser.parse_args()

    netlist = read_netlist(arguments.netlist, arguments.top)
    kit_cells = {cell for cell, _ in netlist.instances.values() if KIT_CELL.search(cell)}
    graph = Graph(netlist, pin_directions(arguments.liberty_dir, kit_cells))
    scan_flops = {name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell)}
    print(f"SCAN_TRACE {len(netlist.instances)} instances, {len(scan_flops)} scan flops, "
          f"cells without Liberty: {' '.join(sorted(graph.unknown_cells)) or 'none'}")

    faults = []
    clocks = {}
    plusargs = []
    lengths = []
    on_chain = collections.Counter()
    for chain in range(arguments.chains):
        traced = trace_chain(graph, chain, clocks, faults)
        if traced is None:
            print(f"SCAN_TRACE chain {chain}  broken")
            continue
        elements, inversions, buffers = traced
        flops = [element for element in elements if element[0] == "flop"]
        latches = [element for element in elements if element[0] == "latch"]
        domains = [clock for _, _, clock, _ in flops]
        crossings = sum(1 for first, second in zip(domains, domains[1:])
                        if first != second and None not in (first, second))
        on_chain.update(name for _, name, _, _ in flops)
        faults += lockup_faults(chain, elements)
        unclocked = [name for _, name, clock, _ in flops if clock not in CLOCK_PORTS]
        if unclocked:
            faults.append(f"chain {chain}: {len(unclocked)} flops with no clock port at the root of their clock, "
                          f"first {unclocked[0]} on net {graph.pin_net(unclocked[0], 'CLK')}")
        lengths.append(len(flops))
        plusargs += [f"+length{chain}={len(flops)}", f"+inversions{chain}={inversions}"]
        print(f"SCAN_TRACE chain {chain}  length {len(flops):5d}  inversions {inversions:5d}  "
              f"ahb_clk {domains.count('ahb_clk'):4d}  core_clk {domains.count('core_clk'):5d}  "
              f"crossings {crossings}  lockup latches {len(latches)}  buffers {buffers}")

    # Chain membership and balance
    missing = scan_flops - on_chain.keys()
    twice = [name for name, count in on_chain.items() if count > 1]
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, first {sorted(missing)[0]}")
    if twice:
        faults.append(f"{len(twice)} scan flops on two chains, first {sorted(twice)[0]}")
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"chains unbalanced, {min(lengths)} to {max(lengths)} flops")

    # Scan enable of every flop
    roots = {}
    wrong_enable = []
    for name in scan_flops:
        net = graph.pin_net(name, "SE")
        port, inversions = (None, 0) if not net or net.startswith("const:") else graph.root(net, roots)
        if port != "scan_en" or inversions % 2:
            wrong_enable.append(name)
    if wrong_enable:
        faults.append(f"{len(wrong_enable)} scan flops with SE not driven by scan_en, first {sorted(wrong_enable)[0]}")
    print(f"SCAN_TRACE {len(on_chain)} of {len(scan_flops)} scan flops on the chains, "
          f"{len(scan_flops) - len(wrong_enable)} with SE from scan_en")

    for fault in faults[:40]:
        print(f"SCAN_TRACE fault {fault}")
    pathlib.Path(arguments.plusargs_out).write_text("\n".join(plusargs) + "\n")
    if faults or len(lengths) != arguments.chains:
        print(f"SCAN_TRACE FAIL {len(faults)} faults")
        sys.exit(1)
    print(f"SCAN_TRACE PASS {arguments.chains} chains, {min(lengths)} to {max(lengths)} flops")


if __name__ == "__main__":
    main()
