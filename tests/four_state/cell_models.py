# ============================================================================
# cell_models.py
# Four-state cell models and port wrapper from Liberty
# ============================================================================

import argparse
import gzip
import itertools
import pathlib
import re
import sys

VT_TAGS   = {"_L": "LVT", "_R": "RVT", "_SL": "SLVT"}
NO_SIGNAL = "1'b0"

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Yosys writes one indented cell per statement with its pins on later lines,
# and OpenROAD starts the pins on the cell's own line. Both are read statement
# by statement, and a statement of any other kind stops the run.
IDENTIFIER  = r"(?:\\\S+(?=\s|$)|[A-Za-z_][A-Za-z0-9_$]*)"
STATEMENT   = re.compile(r"(?:\\\S+\s|[^;\\])+;")
DECLARATION = re.compile(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(" + IDENTIFIER + r"(?:\s*,\s*" + IDENTIFIER + r")*)\s*;$", re.S)
INSTANCE    = re.compile(r"(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\(.*\)\s*;$", re.S)
KEYWORDS    = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def without_comments(netlist_text):
    return re.sub(r"/\*.*?\*/|//[^\n]*", " ", netlist_text, flags=re.S)


def module_statements(netlist_text, top=None):
    modules = {}
    for chunk in re.split(r"\bendmodule\b", without_comments(netlist_text)):
        statements = [match.group(0).strip() for match in STATEMENT.finditer(chunk)]
        rest = STATEMENT.sub("", chunk).strip()
        if rest:
            raise ValueError("unparsed netlist text: " + rest[:80])
        if not statements:
            continue
        header = re.match(r"module\s+(" + IDENTIFIER + r")", statements[0])
        if not header:
            raise ValueError("unparsed netlist statement: " + statements[0][:80])
        modules[header.group(1)] = statements[1:]
    if top is None:
        return modules
    if top not in modules:
        raise ValueError(f"no module {top} in the netlist")
    return modules[top]


def netlist_instances(netlist_text):
    instances = []
    for statements in module_statements(netlist_text).values():
        for statement in statements:
            keyword = re.match(r"\S+", statement).group(0)
            if keyword in KEYWORDS:
                if keyword in ("input", "output", "inout", "wire") and not DECLARATION.match(statement):
                    raise ValueError("unparsed declaration: " + statement[:80])
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise ValueError("unparsed netlist statement: " + statement[:80])
            instances.append((match.group(1), match.group(2)))
    return instances


def netlist_cells(netlist_text):
    return {cell for cell, _ in netlist_instances(netlist_text)}


# Each port maps to its direction, its highest bit (-1 for a scalar) and
# whether its bits are escaped scalar ports (True) or one vector port (False).
def netlist_ports(netlist_text, top):
    ports = {}
    bits = {}
    for statement in module_statements(netlist_text, top):
        match = DECLARATION.match(statement)
        if not match or match.group(1) == "wire":
            continue
        direction, high, low, names = match.groups()
        if direction == "inout":
            raise ValueError("inout port in " + statement[:80])
        for name in re.findall(IDENTIFIER, names):
            bit = re.fullmatch(r"\\([A-Za-z_][A-Za-z0-9_]*)\[(\d+)\]", name)
            if bit:
                name, index = bit.group(1), int(bit.group(2))
                bits.setdefault(name, set())
                if index in bits[name] or (name in ports and not ports[name][2]):
                    raise ValueError(f"port {name} declared twice")
                bits[name].add(index)
                if name in ports:
                    ports[name][1] = max(ports[name][1], index)
                else:
                    ports[name] = [direction, index, True]
                continue
            name = name.lstrip("\\")
            if name in ports:
                raise ValueError(f"port {name} declared twice")
            if high is None:
                ports[name] = [direction, -1, False]
            elif int(low) == 0 and int(high) >= 0:
                ports[name] = [direction, int(high), False]
            else:
                raise ValueError("port range other than [N:0] in " + statement[:80])
    for name, indices in bits.items():
        if len(indices) != ports[name][1] + 1:
            raise ValueError(f"port {name} misses bits below {ports[name][1]}")
    return ports


def known_modules(paths):
    names = set()
    for path in paths:
        names |= set(re.findall(r"^\s*module\s+(\w+)", pathlib.Path(path).read_text(), re.M))
    return names

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
def liberty_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as stream:
            return stream.read()
    return path.read_text()


def group_body(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError("unbalanced Liberty group")


def top_groups(body, kind):
    groups = []
    for match in re.finditer(r"\b" + kind + r"\s*\(([^)]*)\)\s*\{", body):
        groups.append((match.group(1).replace('"', "").strip(), group_body(body, match.start())))
    return groups


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def find_cells(liberty_dir, wanted):
    found = {}
    for suffix, vt in VT_TAGS.items():
        names = {cell for cell in wanted if cell.endswith("_ASAP7_75t" + suffix)}
        if not names:
            continue
        for path in sorted(liberty_dir.glob(f"asap7sc7p5t_*_{vt}_SS_nldm_*.lib*")):
            if "FAKE" in path.name:
                continue
            text = liberty_text(path)
            for name in names - found.keys():
                start = text.find(f"cell ({name})")
                if start >= 0:
                    found[name] = group_body(text, start)
            if names <= found.keys():
                break
    return found

# ----------------------------------------------------------------------------
# Boolean functions
# ----------------------------------------------------------------------------
def verilog_expression(function):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", function)
    output = []
    previous = None
    for token in tokens:
        operand_start = token == "(" or token == "!" or re.match(r"[A-Za-z_01]", token)
        if operand_start and previous is not None and (previous == ")" or previous == "'" or re.match(r"[A-Za-z_01]", previous)):
            output.append("&")
        if token == "'":
            output.insert(operand_begin(output), "~")
        elif token == "!":
            output.append("~")
        elif token in "*&":
            output.append("&")
        elif token in "+|":
            output.append("|")
        elif token in "01":
            output.append("1'b" + token)
        else:
            output.append(token)
        previous = token
    return " ".join(output).replace("~ ", "~").replace("( ", "(").replace(" )", ")")


def operand_begin(output):
    if output[-1] != ")":
        return len(output) - 1
    depth = 0
    for index in range(len(output) - 1, -1, -1):
        depth += output[index] == ")"
        depth -= output[index] == "("
        if depth == 0:
            return index
    return 0


def preset_value(code):
    return {"L": "1'b0", "H": "1'b1", "X": "1'bx"}.get(code)

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------
def pin_list(body):
    pins = []
    for name, pin in top_groups(body, "pin"):
        direction = attribute(pin, "direction")
        function = attribute(pin, "function") or attribute(pin, "state_function")
        pins.append((name, direction, function))
    return pins


def flop_model(ff_names, ff, census):
    state, state_inverse = [name.strip() for name in ff_names.split(",")]
    next_state = verilog_expression(attribute(ff, "next_state"))
    clock = verilog_expression(attribute(ff, "clocked_on"))
    clear = attribute(ff, "clear")
    preset = attribute(ff, "preset")
    lines = [
        f"  reg  {state}, {state_inverse}, clock_last;",
        f"  wire clock      = {clock};",
        f"  wire next_state = {next_state};",
        f"  wire clear      = {verilog_expression(clear) if clear else NO_SIGNAL};",
        f"  wire preset     = {verilog_expression(preset) if preset else NO_SIGNAL};",
        "  reg  value;",
        "",
        "  function merge(input a, input b);",
        "    merge = (a === b) ? a : 1'bx;",
        "  endfunction",
        "",
        "  always @(clock or clear or preset) begin",
        f"    value = {state};",
        "    if (clock_last === 1'b0 && clock === 1'b1)",
        "      value = next_state;",
        "    else if (clock_last !== clock && clock_last !== 1'b1 && clock !== 1'b0)",
        f"      value = merge({state}, next_state);",
        "    if (clear === 1'b1) value = 1'b0;",
        "    else if (clear !== 1'b0) value = merge(value, 1'b0);",
        "    if (preset === 1'b1) value = 1'b1;",
        "    else if (preset !== 1'b0) value = merge(value, 1'b1);",
        f"    {state} <= value;",
        f"    {state_inverse} <= ~value;",
    ]
    both_first = preset_value(attribute(ff, "clear_preset_var1"))
    both_second = preset_value(attribute(ff, "clear_preset_var2"))
    if clear and preset and both_first:
        lines += [
            "    if (clear === 1'b1 && preset === 1'b1) begin",
            f"      {state} <= {both_first};",
            f"      {state_inverse} <= {both_second or '~' + both_first};",
            "    end",
        ]
    lines += ["    clock_last = clock;", "  end"]
    if census:
        lines += [
            "",
            f"  initial {census}.flops = {census}.flops + 1;",
            f"  always @({census}.census)",
            f"    if ($isunknown({state})) begin",
            f"      {census}.unknown_flops = {census}.unknown_flops + 1;",
            '      $display("FOUR_STATE unknown flop %m");',
            "    end",
        ]
    return lines


def latch_model(latch_names, latch):
    if attribute(latch, "clear") or attribute(latch, "preset"):
        raise ValueError("latch clear and preset are not modelled")
    state, state_inverse = [name.strip() for name in latch_names.split(",")]
    return [
        f"  reg  {state}, {state_inverse};",
        f"  wire enable  = {verilog_expression(attribute(latch, 'enable'))};",
        f"  wire data_in = {verilog_expression(attribute(latch, 'data_in'))};",
        "  reg  value;",
        "",
        "  function merge(input a, input b);",
        "    merge = (a === b) ? a : 1'bx;",
        "  endfunction",
        "",
        "  always @(enable or data_in) begin",
        f"    value = {state};",
        "    if (enable === 1'b1)",
        "      value = data_in;",
        "    else if (enable !== 1'b0)",
        f"      value = merge({state}, data_in);",
        f"    {state} <= value;",
        f"    {state_inverse} <= ~value;",
        "  end",
    ]


def statetable_model(body):
    match = re.search(r"statetable\s*\(\s*\"([^\"]*)\"\s*,\s*\"([^\"]*)\"\s*\)\s*\{(.*?)\}", body, re.S)
    inputs = match.group(1).split()
    state = match.group(2).strip()
    table = re.search(r"table\s*:\s*\"(.*?)\"", match.group(3).replace("\\\n", " "), re.S).group(1)
    rows = []
    for row in table.split(","):
        fields = [field.split() for field in row.replace("\\", " ").split(":")]
        rows.append((fields[0], fields[1][0], fields[2][0]))

    def next_value(levels, current):
        for row_inputs, row_state, row_next in rows:
            if all(code in "-" or (code == "H") == bool(level) for code, level in zip(row_inputs, levels)):
                if row_state not in "-" and (row_state == "H") != bool(current):
                    continue
                return {"L": 0, "H": 1, "N": current}.get(row_next, "x")
        return "x"

    lines = [f"  reg {state};", "", f"  always @({' or '.join(inputs)})", "    case ({" + ", ".join(
        f"known({name})" for name in inputs + [state]) + "})"]
    for pattern in itertools.product("01x", repeat=len(inputs) + 1):
        choices = [(0, 1) if code == "x" else (int(code),) for code in pattern]
        results = {next_value(levels[:-1], levels[-1]) for levels in itertools.product(*choices)}
        result = results.pop() if len(results) == 1 else "x"
        literal = "".join(pattern)
        lines.append(f"      {len(pattern)}'b{literal}: {state} <= 1'b{result};")
    lines += [f"      default: {state} <= 1'bx;", "    endcase"]
    lines = lines[:2] + [
        "  function known(input level);",
        "    known = (level === 1'bz) ? 1'bx : level;",
        "  endfunction",
        "",
    ] + lines[2:]
    return lines


def cell_model(name, body, census):
    pins = pin_list(body)
    ports = [pin for pin, direction, _ in pins if direction in ("input", "output")]
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin, direction, _ in pins:
        if direction in ("input", "output"):
            lines.append(f"  {direction:<6} {pin};")
    flops = top_groups(body, "ff")
    if flops:
        lines += flop_model(*flops[0], census)
    elif "statetable" in body:
        lines += statetable_model(body)
    elif top_groups(body, "latch"):
        lines += latch_model(*top_groups(body, "latch")[0])
    for pin, direction, function in pins:
        if direction == "output":
            lines.append(f"  assign {pin} = {verilog_expression(function)};")
    lines += ["endmodule", ""]
    return lines

# ----------------------------------------------------------------------------
# Port wrapper
# ----------------------------------------------------------------------------
def wrapper(top, ports):
    lines = [f"module {top}_vector_ports ("]
    names = list(ports)
    for index, name in enumerate(names):
        direction, high = ports[name][:2]
        width = f"[{high}:0] " if high >= 0 else ""
        separator = "," if index < len(names) - 1 else ""
        lines.append(f"  {direction:<6} wire {width}{name}{separator}")
    lines += [");", "", f"  {top} dut ("]
    connections = []
    for name, port in ports.items():
        high = port[1]
        escaped = port[2] if len(port) > 2 else high >= 0
        if escaped:
            connections += [f"    .\\{name}[{bit}] ({name}[{bit}])" for bit in range(high + 1)]
        else:
            connections.append(f"    .{name} ({name})")
    lines += [",\n".join(connections), "  );", "", "endmodule", ""]
    return lines

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="edec")
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--kit-models", nargs="*", default=[])
    parser.add_argument("--own-models", nargs="*", default=[])
    parser.add_argument("--census", help="bench module that counts unknown flops")
    parser.add_argument("--cells-out", required=True)
    parser.add_argument("--wrapper-out", required=True)
    arguments = parser.parse_args()

    netlist_text = pathlib.Path(arguments.netlist).read_text()
    try:
        instances = netlist_instances(netlist_text)
        ports = netlist_ports(netlist_text, arguments.top)
    except ValueError as error:
        sys.exit(f"{arguments.netlist}: {error}")
    if not instances or not ports:
        sys.exit(f"{arguments.netlist}: no cells or no ports in module {arguments.top}")
    used = {cell for cell, _ in instances}
    modelled = known_modules(arguments.kit_models) | known_modules(arguments.own_models)
    wanted = used - modelled
    cells = find_cells(pathlib.Path(arguments.liberty_dir), wanted)
    missing = sorted(wanted - cells.keys())
    if missing:
        sys.exit("no Liberty cell for " + " ".join(missing))

    lines = ["// Generated by cell_models.py from the Liberty function strings", "`timescale 1ns/1ps", ""]
    for name in sorted(cells):
        try:
            lines += cell_model(name, cells[name], arguments.census)
        except (ValueError, AttributeError) as error:
            sys.exit(f"{name}: {error}")
    pathlib.Path(arguments.cells_out).write_text("\n".join(lines))
    pathlib.Path(arguments.wrapper_out).write_text(
        "\n".join(["// Generated by cell_models.py from the netlist ports", "`timescale 1ns/1ps", ""]
                  + wrapper(arguments.top, ports)))
    escaped = sum(1 for port in ports.values() if port[2])
    print(f"instances {len(instances)}, ports {len(ports)} ({escaped} as escaped bits)")
    print(f"cells used {len(used)}, kit or own models {len(used & modelled)}, generated {len(cells)}")

if __name__ == "__main__":
    main()
