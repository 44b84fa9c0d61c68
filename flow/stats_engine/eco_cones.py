#!/usr/bin/env python3
"""Fan-in cones of the ECO's registers in a synthesized netlist, written as Tcl lists
for the ECO stage of the top."""

import argparse
import gzip
import re
import sys


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        opener = gzip.open if path.endswith(".gz") else open
        macro = pin = None
        with opener(path, "rt") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


def split_bus(text):
    text = text.strip()
    if text.startswith("{"):
        return [bit.strip() for bit in text.strip("{} ").split(",")]
    return [text]


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    module = re.search(r"\bmodule\s+\w+\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"eco_cones: no module in {path}")
    body = module.group(2)

    ports = {}
    widths = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width.strip("[]").split(":"))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
                widths[name] = high - low + 1
            else:
                ports[name] = direction

    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.M | re.S)
    for master, name, connections in statement.findall(body):
        if master in ("input", "output", "wire", "assign"):
            continue
        if name.startswith("\\"):
            name = name[1:]
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", connections):
            bits = split_bus(value)
            if len(bits) == 1 and not value.strip().startswith("{"):
                pins[pin] = normal_net(bits[0])
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = normal_net(bit)
        instances[name] = (master, pins)
    return ports, instances


def normal_net(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].strip()
    return net


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--registers", required=True, help="file of register names, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    ports, instances = read_netlist(args.netlist)

    drivers = {}
    loads = {}
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = ("port", port)
        else:
            loads.setdefault(port, []).append(("port", port))
    for name, (master, pins) in instances.items():
        if master not in directions:
            sys.exit(f"eco_cones: no LEF for {master} ({name})")
        for pin, net in pins.items():
            base = pin.split("[")[0]
            direction = directions[master].get(pin, directions[master].get(base))
            if direction is None:
                sys.exit(f"eco_cones: {master} has no pin {pin} ({name})")
            if direction == "OUTPUT":
                if net in drivers:
                    sys.exit(f"eco_cones: net {net} has two drivers")
                drivers[net] = ("cell", name, pin)
            else:
                loads.setdefault(net, []).append(("cell", name, pin))

    def is_register(master):
        return "CLK" in directions[master]

    def is_gate(master):
        return not is_register(master) and re.match(r".*_ASAP7_75t_[RLS]+$", master) is not None

    wanted = [line.split() for line in open(args.registers) if line.strip() and not line.startswith("#")]
    registers = []
    new_registers = []
    for name, kind in wanted:
        if kind not in ("new", "changed"):
            sys.exit(f"eco_cones: {name} is neither new nor changed")
        matches = [inst for inst in instances if inst == name or re.fullmatch(re.escape(name) + r"\$_\w+_", inst)]
        if len(matches) != 1:
            sys.exit(f"eco_cones: {name} matches {len(matches)} registers of the netlist")
        registers.append(matches[0])
        if kind == "new":
            new_registers.append(matches[0])

    cone = {}
    cone_nets = {}
    boundary = {}

    def reference(net):
        if net in cone_nets:
            return ["net", cone_nets[net]]
        if net in boundary:
            return boundary[net]
        driver = drivers.get(net)
        if driver is None:
            sys.exit(f"eco_cones: net {net} has no driver")
        if driver[0] == "port":
            boundary[net] = ["port", driver[1]]
            return boundary[net]
        name, pin = driver[1], driver[2]
        master = instances[name][0]
        if is_gate(master):
            cone_nets[net] = f"eco_net_{len(cone_nets)}"
            if name not in cone:
                cone[name] = None
                cone[name] = {pin_name: reference(pin_net) for pin_name, pin_net in instances[name][1].items()}
            return ["net", cone_nets[net]]
        boundary[net] = ["reg" if is_register(master) else "pin", name, pin]
        return boundary[net]

    register_data = {}
    for name in registers:
        register_data[name] = reference(instances[name][1]["D"])

    # A new register may feed only the listed cones, or another register would change too
    for name in new_registers:
        for pin, net in instances[name][1].items():
            if directions[instances[name][0]][pin] != "OUTPUT":
                continue
            for load in loads.get(net, []):
                if load[0] == "cell" and load[1] not in cone and not (load[1] in registers and load[2] == "D"):
                    sys.exit(f"eco_cones: {name}/{pin} also feeds {load[1]}/{load[2]}, outside the listed cones")

    def tcl(items):
        return "{" + " ".join(items) + "}"

    with open(args.out, "w") as out:
        out.write(f"# Generated by flow/stats_engine/eco_cones.py from {args.netlist}; do not edit.\n")
        out.write(f"# {len(registers)} registers, {len(cone)} gates, {len(cone_nets)} nets, {len(boundary)} inputs\n")
        out.write("set eco_registers {\n")
        for name in registers:
            master = instances[name][0]
            kind = "new" if name in new_registers else "changed"
            out.write(f"  {tcl([name, master, kind, tcl(register_data[name])])}\n")
        out.write("}\n")
        out.write("set eco_gates {\n")
        for index, (name, pins) in enumerate(cone.items()):
            master = instances[name][0]
            connections = []
            for pin, ref in pins.items():
                connections += [pin, tcl(ref)]
            out.write(f"  {tcl([f'eco_cell_{index}', master, tcl(connections)])}\n")
        out.write("}\n")
    print(f"eco cones: {len(registers)} registers, {len(cone)} gates, {len(cone_nets)} nets, "
          f"{len(boundary)} inputs, written to {args.out}")


if __name__ == "__main__":
    main()
