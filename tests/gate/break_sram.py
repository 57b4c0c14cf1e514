#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# break_sram.py
# Netlist copy with one SRAM write-data bit tied high
# ---------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

# SRAM write-data pin and its width
DATA_PIN = "wd_in"
DATA_WIDTH = 128


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instance", default="u_prof.u_sram_d2.u_ram")
    parser.add_argument("--bit", type=int, default=5)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    start = text.find(" \\" + arguments.instance + " ")
    if start < 0:
        start = text.find(" " + arguments.instance + " (")
    if start < 0:
        print(f"break_sram: instance {arguments.instance} not found")
        return 1
    found = re.compile(r"\." + DATA_PIN + r"\(\{([^}]*)\}\)").search(text, start)
    nets = found.group(1).split(",")
    if len(nets) != DATA_WIDTH:
        print(f"break_sram: {DATA_PIN} has {len(nets)} bits, expected {DATA_WIDTH}")
        return 1

    # Concatenations list the most significant bit first
    position = DATA_WIDTH - 1 - arguments.bit
    nets[position] = re.sub(r"\S+", "1'b1", nets[position], count=1)
    text = text[:found.start(1)] + ",".join(nets) + text[found.end(1):]
    Path(arguments.copy).write_text(text)
    print(f"break_sram: {arguments.instance} {DATA_PIN}[{arguments.bit}] tied high")
    return 0


if __name__ == "__main__":
    sys.exit(main())
