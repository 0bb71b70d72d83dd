# ============================================================================
# unknown_flops.py
# Unknown flops after reset against the explained list
# ============================================================================

import argparse
import re
import sys
from collections import Counter

FLOP_LINE = re.compile(r"^FOUR_STATE unknown flop \S*?netlist\.dut\.(\S+)")


def register_name(instance):
    name = instance.replace("\\", "")
    name = name.split("$", 1)[0]
    return re.sub(r"\[\d+\]", "", name)


def read_explained(path):
    explained = {}
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 2)
        if len(fields) < 3:
            raise ValueError(f"{path}: unparsed line: {line}")
        explained[fields[0]] = (int(fields[1]), fields[2])
    return explained


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--explained", required=True)
    arguments = parser.parse_args()

    explained = read_explained(arguments.explained)
    counted = None
    unknown = Counter()
    for line in open(arguments.log):
        match = FLOP_LINE.match(line)
        if match:
            unknown[register_name(match.group(1))] += 1
        count = re.match(r"^FOUR_STATE flops unknown (\d+) of (\d+)", line)
        if count:
            counted = int(count.group(1))
    if counted is None:
        print("FOUR_STATE FAIL no flop census in the log")
        return 1
    if sum(unknown.values()) != counted:
        print(f"FOUR_STATE FAIL {sum(unknown.values())} unknown flops named, {counted} counted")
        return 1

    failures = 0
    for register, bits in sorted(unknown.items()):
        if register not in explained:
            print(f"FOUR_STATE {register:<40} {bits:>4} unknown  UNEXPLAINED")
            failures += 1
        elif bits > explained[register][0]:
            print(f"FOUR_STATE {register:<40} {bits:>4} unknown  MORE THAN {explained[register][0]}")
            failures += 1
        else:
            print(f"FOUR_STATE {register:<40} {bits:>4} unknown  {explained[register][1]}")
    if failures:
        print(f"FOUR_STATE FAIL {failures} registers unknown beyond the explained list")
        return 1
    print(f"FOUR_STATE explained {counted} unknown flops in {len(unknown)} registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
