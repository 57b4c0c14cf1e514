#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# chain_trace.py
# Scan chain lengths and polarity from a netlist
# ---------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

# Scan flops: SI is the scan input, QN the only output, so each one inverts
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
PLAIN_FLOP = re.compile(r"^DFF\w*_ASAP7_75t_(R|L|SL)$")

# Lockup latches pass data on within the same shift cycle
LATCH = re.compile(r"^D[HL]Lx\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(R|L|SL)$")

SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
NET = re.compile(rf"({IDENTIFIER})\s*(\[\d+\])?")


# ---------------------------------------------------------------------------
# Cell pin directions
# ---------------------------------------------------------------------------
def read_cell_outputs(cell_dir):
    """Output pin names of every cell model in cell_dir."""
    outputs = {}
    module = None
    for path in sorted(Path(cell_dir).glob("*.v")) + sorted(Path(cell_dir).glob("*.sv")):
        for line in path.read_text(errors="replace").splitlines():
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                module = found.group(1)
                outputs.setdefault(module, set())
                continue
            found = re.match(r"\s*output\s+(?:reg\s+|logic\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+)", line)
            if found and module:
                for name in found.group(1).split(","):
                    name = name.strip().rstrip(";")
                    if name:
                        outputs[module].add(name)
    return outputs


# ---------------------------------------------------------------------------
# Netlist reading
# ---------------------------------------------------------------------------
def normalise(name, index):
    """One bit of a net as a single string."""
    if name.startswith("\\"):
        name = name[1:]
    return name + (index or "")


def split_nets(expression):
    """Bits of a pin connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        expression = expression[1:-1]
    nets = []
    for part in expression.split(","):
        part = part.strip()
        if not part or re.match(r"^\d+'[bhd]", part):
            nets.append(None)
            continue
        found = NET.fullmatch(part)
        nets.append(normalise(found.group(1), found.group(2)) if found else None)
    return nets


def read_modules(paths):
    """Modules of the netlist files: ports and instances with their pins."""
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        for body in re.findall(r"^module\s.*?^endmodule", text, re.S | re.M):
            name = re.match(r"module\s+(\S+)", body).group(1)
            ports = {}
            for direction, width, names in re.findall(
                    r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
                for port in names.split(","):
                    ports[port.strip()] = (direction, width)
            instances = []
            statements = re.finditer(
                rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((\s*\..*?)\);\s*$", body, re.S | re.M)
            for statement in statements:
                master, instance, pins_text = statement.groups()
                pins = {}
                for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins_text):
                    pins[pin] = split_nets(expression)
                instances.append((master, normalise(instance, None), pins))
            assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M)
            modules[name] = {"ports": ports, "instances": instances, "assigns": assigns}
    return modules


def port_bits(ports, name):
    """Bit names of a port, least significant first."""
    direction, width = ports[name]
    if not width:
        return [name]
    high, low = (int(x) for x in width[1:-1].split(":"))
    return [f"{name}[{bit}]" for bit in range(min(low, high), max(low, high) + 1)]


# ---------------------------------------------------------------------------
# Chain tracing
# ---------------------------------------------------------------------------
class TraceError(Exception):
    pass


class Tracer:
    def __init__(self, modules, cell_outputs):
        self.modules = modules
        self.cell_outputs = cell_outputs
        self.chains = {}

    def output_pins(self, master):
        if master in self.modules:
            return {port for port, (direction, _) in self.modules[master]["ports"].items()
                    if direction == "output"}
        if master not in self.cell_outputs:
            raise TraceError(f"no model for cell {master}")
        return self.cell_outputs[master]

    def drivers(self, module):
        """Net to (instance index, master, output pin, bit) for one module."""
        table = {}
        for number, (master, name, pins) in enumerate(module["instances"]):
            # Cells without pins (taps, fill) need no model
            if not pins:
                continue
            outputs = self.output_pins(master)
            for pin, nets in pins.items():
                if pin in outputs:
                    width = len(nets)
                    for position, net in enumerate(nets):
                        if net is not None:
                            table[net] = (number, master, pin, width - 1 - position)
        for target, source in module["assigns"]:
            target_net = normalise(*NET.fullmatch(target).groups())
            source_net = normalise(*NET.fullmatch(source).groups())
            table[target_net] = ("assign", source_net)
        return table

    def trace_module(self, name):
        """Per scan_out bit: (source scan_in bit, flops, inverts, flop names)."""
        if name in self.chains:
            return self.chains[name]
        module = self.modules[name]
        drivers = self.drivers(module)
        scan_in_bits = set(port_bits(module["ports"], SCAN_IN))
        result = {}
        used_flops = set()
        used_blocks = set()
        for out_bit, out_net in enumerate(port_bits(module["ports"], SCAN_OUT)):
            net = out_net
            flops = 0
            latches = 0
            order = []
            inverts = 0
            visited = set()
            while net not in scan_in_bits:
                if net in visited:
                    raise TraceError(f"{name}: chain {out_bit} loops at net {net}")
                visited.add(net)
                driver = drivers.get(net)
                if driver is None:
                    raise TraceError(f"{name}: chain {out_bit} has no driver at net {net}")
                if driver[0] == "assign":
                    net = driver[1]
                    continue
                number, master, pin, bit = driver
                instance = module["instances"][number]
                pins = instance[2]
                if SCAN_FLOP.match(master):
                    if number in used_flops:
                        raise TraceError(f"{name}: flop {instance[1]} on two chains")
                    used_flops.add(number)
                    order.append(instance[1])
                    flops += 1
                    inverts ^= 1
                    net = pins["SI"][0]
                elif BUFFER.match(master):
                    net = pins["A"][0]
                elif LATCH.match(master):
                    latches += 1
                    net = pins["D"][0]
                elif INVERTER.match(master):
                    inverts ^= 1
                    net = pins["A"][0]
                elif master in self.modules and pin == SCAN_OUT:
                    inner = self.trace_module(master)[bit]
                    if (number, bit) in used_blocks:
                        raise TraceError(f"{name}: {instance[1]} chain {bit} used twice")
                    used_blocks.add((number, bit))
                    flops += inner["flops"]
                    latches += inner["latches"]
                    inverts ^= inner["inverts"]
                    source_bit = int(inner["source"].split("[")[1].rstrip("]"))
                    net = pins[SCAN_IN][len(pins[SCAN_IN]) - 1 - source_bit]
                else:
                    raise TraceError(f"{name}: chain {out_bit} reaches {master} {instance[1]}.{pin}")
                if net is None:
                    raise TraceError(f"{name}: chain {out_bit} reaches a constant")
            order.reverse()
            result[out_bit] = {"source": net, "flops": flops, "inverts": inverts, "latches": latches,
                               "order": order}

        # Every scan flop on exactly one chain
        scan_flops = [i for i, instance in enumerate(module["instances"]) if SCAN_FLOP.match(instance[0])]
        missing = [module["instances"][i][1] for i in scan_flops if i not in used_flops]
        if missing:
            raise TraceError(f"{name}: {len(missing)} scan flops on no chain, first {missing[0]}")

        # Every chain of every block on exactly one chain here
        for number, (master, instance_name, pins) in enumerate(module["instances"]):
            if master in self.modules:
                for bit in range(len(port_bits(self.modules[master]["ports"], SCAN_OUT))):
                    if (number, bit) not in used_blocks:
                        raise TraceError(f"{name}: chain {bit} of {instance_name} on no chain")
        self.chains[name] = result
        return result


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", required=True, action="append")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    cell_outputs = {}
    for directory in arguments.cells:
        cell_outputs.update(read_cell_outputs(directory))
    modules = read_modules(arguments.netlists)
    if arguments.top not in modules:
        print(f"chain_trace: module {arguments.top} not in the netlists")
        return 1

    tracer = Tracer(modules, cell_outputs)
    try:
        chains = tracer.trace_module(arguments.top)
    except TraceError as error:
        print(f"chain_trace: FAIL {error}")
        return 1

    lines = [f"+chain_count={len(chains)}"]
    for bit, chain in sorted(chains.items()):
        if chain["source"] != f"{SCAN_IN}[{bit}]":
            print(f"chain_trace: FAIL scan_out[{bit}] comes from {chain['source']}")
            return 1
        polarity = "inverting" if chain["inverts"] else "not inverting"
        print(f"chain {bit}: {chain['flops']} flops, {chain['latches']} lockup latches, {polarity}")
        lines.append(f"+chain_length_{bit}={chain['flops']}")
        lines.append(f"+chain_inverts_{bit}={chain['inverts']}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    for name, module_chains in tracer.chains.items():
        total = sum(chain["flops"] for chain in module_chains.values())
        plain = sum(1 for instance in modules[name]["instances"] if PLAIN_FLOP.match(instance[0]))
        print(f"{name}: {total} scan flops on {len(module_chains)} chains, {plain} flops without scan")
    return 0


if __name__ == "__main__":
    sys.exit(main())
