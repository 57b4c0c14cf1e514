#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# break_chain.py
# Netlist copy with one scan connection cut or swapped
# ---------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

from chain_trace import Tracer, read_cell_outputs, read_modules


def si_span(text, instance):
    """Start and end of the SI connection of one instance in the text."""
    escaped = "\\" + instance + " "
    start = text.find(" " + escaped)
    if start < 0:
        start = text.find(" " + instance + " (")
    if start < 0:
        raise SystemExit(f"break_chain: instance {instance} not found")
    found = re.compile(r"\.SI\(([^)]*)\)").search(text, start)
    return found.start(1), found.end(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", required=True, action="append")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--mode", choices=["cut", "swap"], default="cut")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    arguments = parser.parse_args()

    cell_outputs = {}
    for directory in arguments.cells:
        cell_outputs.update(read_cell_outputs(directory))
    modules = read_modules([arguments.netlist])
    order = Tracer(modules, cell_outputs).trace_module(arguments.top)[arguments.chain]["order"]

    # Flop in the middle of the chain, and the one after it
    middle = len(order) // 2
    first = order[middle]
    second = order[middle + 1]
    text = Path(arguments.netlist).read_text()

    if arguments.mode == "cut":
        # SI of the middle flop tied low
        start, end = si_span(text, first)
        text = text[:start] + "1'b0" + text[end:]
        print(f"break_chain: chain {arguments.chain}, SI of {first} (flop {middle + 1}) tied low")
    else:
        # SI nets of two neighbouring flops exchanged
        first_start, first_end = si_span(text, first)
        second_start, second_end = si_span(text, second)
        first_net = text[first_start:first_end]
        second_net = text[second_start:second_end]
        spans = sorted([(first_start, first_end, second_net), (second_start, second_end, first_net)])
        for start, end, net in reversed(spans):
            text = text[:start] + net + text[end:]
        print(f"break_chain: chain {arguments.chain}, SI of {first} and {second} "
              f"(flops {middle + 1} and {middle + 2}) swapped")

    Path(arguments.copy).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
