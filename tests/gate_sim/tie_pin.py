# ============================================================================
# tie_pin.py
# Netlist copy with one instance pin tied to a constant
# ============================================================================

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instance", required=True, help="instance name as written, without the escape")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--value", default="1'b0")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = pathlib.Path(arguments.netlist).read_text()
    header = re.search(r"^\s*\w+\s+\\?" + re.escape(arguments.instance) + r"\s*\(", text, re.M)
    if not header:
        sys.exit(f"no instance {arguments.instance}")
    end = text.index(";", header.end())
    connection = re.search(r"\.\s*" + arguments.pin + r"\s*\(([^()]*)\)", text[header.end():end])
    if not connection:
        sys.exit(f"no pin {arguments.pin} on {arguments.instance}")
    start = header.end() + connection.start(1)
    stop = header.end() + connection.end(1)
    print(f"{arguments.instance}.{arguments.pin} tied to {arguments.value} instead of {text[start:stop].strip()}")
    pathlib.Path(arguments.out).write_text(text[:start] + arguments.value + text[stop:])


if __name__ == "__main__":
    main()
