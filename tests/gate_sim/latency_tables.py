# ============================================================================
# latency_tables.py
# Bank-by-bank read latency of two bench runs compared
# ============================================================================

import argparse
import pathlib
import re
import sys

TABLE_TITLE      = "read latency in core cycles, bank by bank"
TABLE_HEADER     = re.compile(r"^bank((?:\s+thread\d+)+)\s*$")

# Uncontended read latency of every bank, Merula-EDEC interface
# specification, section 7.3
SPECIFIED_CYCLES = 5

# ----------------------------------------------------------------------------
# Bench log
# ----------------------------------------------------------------------------
def read_table(path):
    lines = pathlib.Path(path).read_text(errors="replace").splitlines()
    if TABLE_TITLE not in lines:
        return None, "no latency table"
    start = lines.index(TABLE_TITLE) + 1
    header = TABLE_HEADER.match(lines[start]) if start < len(lines) else None
    if not header:
        return None, "latency table without its header line"
    threads = len(header.group(1).split())
    table = {}
    for line in lines[start + 1:]:
        if line.startswith("FIGURE"):
            break
        fields = line.split()
        if len(fields) != threads + 1 or not all(field.isdigit() for field in fields):
            return None, f"unparsed table line '{line}'"
        table[int(fields[0])] = [int(field) for field in fields[1:]]
    if not table:
        return None, "latency table without banks"
    return table, None


def bench_verdict(path):
    lines = [line.strip() for line in pathlib.Path(path).read_text(errors="replace").splitlines()]
    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    return verdicts[-1] if verdicts else "no BENCH verdict"

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl-log", required=True)
    parser.add_argument("--netlist-log", required=True)
    arguments = parser.parse_args()

    faults = []
    tables = {}
    for name, path in (("rtl", arguments.rtl_log), ("netlist", arguments.netlist_log)):
        verdict = bench_verdict(path)
        print(f"READ_LATENCY {name:<7} bench {verdict}")
        if verdict != "BENCH PASS":
            faults.append(f"{name} bench {verdict}")
        table, error = read_table(path)
        if error:
            faults.append(f"{name} {error}")
        tables[name] = table or {}

    rtl = tables["rtl"]
    netlist = tables["netlist"]
    threads = max((len(row) for row in list(rtl.values()) + list(netlist.values())), default=0)
    banks = sorted(set(rtl) | set(netlist))

    print("READ_LATENCY read latency in core cycles, RTL | netlist")
    print("READ_LATENCY bank  " + " ".join(f"{'t' + str(t):>3}" for t in range(threads))
          + "  | " + " ".join(f"{'t' + str(t):>3}" for t in range(threads)) + "  result")
    for bank in banks:
        rtl_row = rtl.get(bank)
        netlist_row = netlist.get(bank)
        result = "same"
        if rtl_row is None or netlist_row is None:
            result = "MISSING"
        elif rtl_row != netlist_row:
            result = "DIFFERS"
        elif any(cycles != SPECIFIED_CYCLES for cycles in rtl_row):
            result = f"NOT {SPECIFIED_CYCLES}"
        if result != "same":
            faults.append(f"bank {bank} {result.lower()}")
        cells = []
        for row in (rtl_row, netlist_row):
            cells.append(" ".join(f"{value:>3}" for value in row) if row else " ".join(["  -"] * threads))
        print(f"READ_LATENCY {bank:>4}  {cells[0]}  | {cells[1]}  {result}")

    if faults:
        print(f"READ_LATENCY FAIL {len(faults)} faults: " + ", ".join(faults[:8]))
        sys.exit(1)
    print(f"READ_LATENCY PASS {len(banks)} banks, {threads} threads, {SPECIFIED_CYCLES} cycles on RTL and netlist")


if __name__ == "__main__":
    main()
