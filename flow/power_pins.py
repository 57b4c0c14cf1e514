# ---------------------------------------------------------------------------
# power_pins.py
# Cell-pin activity from a window's net activity
# ---------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);\s*$", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^(){}]*?)\s*\)")
ENTRY = re.compile(r"^\s*\((\S+) (\(T0 .*\))\)\s*$")


def scope_nets(saif_path, scope):
    # Header lines and the net entries of one instance scope
    header = []
    nets = {}
    stack = []
    for line in Path(saif_path).read_text().splitlines():
        text = line.strip()
        if not stack and not text.startswith("(INSTANCE"):
            header.append(line)
            continue
        if text.startswith("(INSTANCE"):
            stack.append(text.split()[1])
        elif text == "(NET":
            stack.append("NET")
        elif text == ")":
            if stack:
                stack.pop()
        elif stack == scope + ["NET"]:
            match = ENTRY.match(line)
            if match:
                nets[match.group(1).replace("\\", "")] = match.group(2)
    if header and header[-1].strip() == ")":
        header.pop()
    return header, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--scope", required=True, help="instance path in the SAIF file, with /")
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    scope = args.scope.split("/")

    header, nets = scope_nets(args.input, scope)
    if not nets:
        sys.exit(f"power_pins: no nets of {args.scope} in {args.input}")

    # Each cell pin takes the activity of its net
    lines = header[:]
    for depth, name in enumerate(scope):
        lines.append(" " * (depth + 1) + f"(INSTANCE {name}")
    indent = " " * (len(scope) + 1)
    lines.append(indent + "(NET")
    for name, durations in nets.items():
        lines.append(indent + f" ({name} {durations})")
    lines.append(indent + ")")
    cells = 0
    pins = 0
    for match in INSTANCE.finditer(Path(args.netlist).read_text()):
        instance = match.group(2).lstrip("\\")
        entries = []
        for pin, net in CONNECTION.findall(match.group(3)):
            if net in nets:
                entries.append(indent + f"  ({pin} {nets[net]})")
        if entries:
            lines.append(indent + f"(INSTANCE {instance}")
            lines.append(indent + " (NET")
            lines += entries
            lines.append(indent + " )")
            lines.append(indent + ")")
            cells += 1
            pins += len(entries)
    for depth in reversed(range(len(scope))):
        lines.append(" " * (depth + 1) + ")")
    lines.append(")")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"power_pins: {len(nets)} nets, {pins} pins of {cells} cells")


if __name__ == "__main__":
    main()
