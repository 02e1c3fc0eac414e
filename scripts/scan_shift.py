#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  Trace and shift every scan chain of a netlist
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
FLOP = re.compile(r"^SDF")
REGISTER = re.compile(r"^(SDF|DFF)")


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bhd][0-9a-fA-FxzXZ]+|\[[^\]]*\]|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for token in TOKEN.findall(text):
        if token.startswith("\\"):
            yield token[1:]
        else:
            yield re.sub(r"\s+", "", token)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.assigns = {}


def bits(name, declared_range):
    if declared_range is None:
        return [name]
    high, low = (int(value) for value in declared_range.strip("[]").split(":"))
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


# Module ports and instances
def read_modules(paths, structural):
    modules = {}
    for path in paths:
        with open(path) as handle:
            stream = list(tokens(handle.read()))
        position = 0
        while position < len(stream):
            if stream[position] != "module":
                position += 1
                continue
            module = Module(stream[position + 1])
            modules[module.name] = module
            position += 2
            while stream[position] != "endmodule":
                token = stream[position]
                if token in ("input", "output", "inout"):
                    direction = token
                    position += 1
                    declared_range = None
                    while stream[position] in ("logic", "wire", "reg", "signed") or stream[position].startswith("["):
                        if stream[position].startswith("["):
                            declared_range = stream[position]
                        position += 1
                    while True:
                        name = stream[position]
                        module.ports[name] = (direction, bits(name, declared_range))
                        position += 1
                        if stream[position] != "," or stream[position + 1] in ("input", "output", "inout"):
                            break
                        position += 1
                    continue
                if structural and token == "assign":
                    module.assigns[stream[position + 1]] = stream[position + 3]
                    position += 5
                    continue
                if structural and re.match(r"^[A-Za-z_]", token) and token != "wire" and stream[position + 2] == "(":
                    master, name = token, stream[position + 1]
                    position += 3
                    connections = {}
                    while stream[position] != ")":
                        if stream[position] == ",":
                            position += 1
                            continue
                        pin = stream[position + 1]
                        position += 3
                        nets = []
                        depth = 0
                        while depth or stream[position] != ")":
                            token = stream[position]
                            if token == "{":
                                depth += 1
                            elif token == "}":
                                depth -= 1
                            elif token != ",":
                                nets.append(token)
                            position += 1
                        position += 1
                        connections[pin] = nets
                    module.instances.append((master, name, connections))
                    position += 2
                    continue
                position += 1
    return modules


# ----------------------------------------------------------------------------
# Hierarchical net queries
# ----------------------------------------------------------------------------
class Design:
    def __init__(self, netlists, models):
        self.modules = read_modules(netlists, True)
        self.cells = read_modules(models, False)
        self.drivers = {}
        self.pins = {}
        for module in self.modules.values():
            drivers = {}
            pins = {}
            for name, (direction, port_bits) in module.ports.items():
                if direction == "input":
                    for bit in port_bits:
                        drivers[bit] = ("port", bit)
            for lhs, rhs in module.assigns.items():
                drivers[lhs] = ("assign", rhs)
            for master, name, connections in module.instances:
                definition = self.definition(master)
                pin_bits = {}
                for pin, nets in connections.items():
                    if definition is None or pin not in definition.ports or not nets:
                        continue
                    direction, declared_bits = definition.ports[pin]
                    if len(nets) == 1 and len(declared_bits) > 1 and nets[0] in module.ports:
                        nets = module.ports[nets[0]][1]
                    if len(nets) != len(declared_bits):
                        sys.exit(f"scan_shift: {module.name}/{name}.{pin} has {len(nets)} nets for {len(declared_bits)} bits")
                    for bit, net in zip(declared_bits, nets):
                        pin_bits[bit] = net
                        if direction == "output":
                            drivers[net] = ("pin", name, master, bit)
                pins[name] = pin_bits
            self.drivers[module.name] = drivers
            self.pins[module.name] = pins

    def definition(self, master):
        return self.modules.get(master) or self.cells.get(master)

    def missing(self):
        used = {master for module in self.modules.values() for master, _, _ in module.instances}
        return sorted(master for master in used if self.definition(master) is None)

    # Flops below a module
    def flops(self, module_name, path=""):
        found = []
        for master, name, _ in self.modules[module_name].instances:
            if REGISTER.match(master):
                found.append(path + name)
            elif master in self.modules:
                found.extend(self.flops(master, path + name + "/"))
        return found

    # Chain traced back from scan_out
    def trace(self, top, chain):
        stack = []
        module = top
        net = f"scan_out[{chain}]"
        flops = []
        inversions = 0
        for _ in range(1000000):
            path = "".join(instance + "/" for _, instance in stack)
            driver = self.drivers[module].get(net)
            if driver is None:
                return flops, inversions, f"net {path}{net} has no driver"
            if driver[0] == "port":
                if not stack:
                    if driver[1] != f"scan_in[{chain}]":
                        return flops, inversions, f"starts at {driver[1]}"
                    return flops, inversions, ""
                parent, instance = stack.pop()
                net = self.pins[parent][instance][driver[1]]
                module = parent
                continue
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, instance, master, pin = driver
            connections = self.pins[module][instance]
            if master in self.modules:
                stack.append((module, instance))
                module = master
                net = pin
            elif FLOP.match(master):
                flops.append(path + instance)
                if pin == "QN":
                    inversions += 1
                net = connections.get("SI")
            elif BUFFER.match(master):
                net = connections.get("A")
            elif INVERTER.match(master):
                inversions += 1
                net = connections.get("A")
            else:
                return flops, inversions, f"reaches {master} {path}{instance}"
            if net is None:
                return flops, inversions, f"{path}{instance} has an open input"
            if len(flops) != len(set(flops)):
                return flops, inversions, f"passes {flops[-1]} twice"
        return flops, inversions, "does not end"


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def simulate(arguments, design, cycles, fabric_mask, out):
    stubs = os.path.join(out, "physical_cells.v")
    with open(stubs, "w") as handle:
        for master in design.missing():
            if PHYSICAL.match(master):
                handle.write(f"module {master};\nendmodule\n")
    binary = os.path.join(out, "scan.vvp")
    command = ["iverilog", "-g2012", f"-DDUT={arguments.top}", "-s", "dtlb_scan_tb", "-o", binary,
               f"-Pdtlb_scan_tb.CHAINS={len(arguments.clocks)}", f"-Pdtlb_scan_tb.CYCLES={cycles}",
               f"-Pdtlb_scan_tb.FABRIC_CHAINS={fabric_mask}"]
    if fabric_mask:
        command.append("-DFABRIC")
    command += [os.path.join(PROJECT, "tb", "dtlb_scan_tb.sv")] + arguments.netlist + arguments.models + [stubs]
    with open(os.path.join(out, "iverilog.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            return None, "iverilog failed, see iverilog.log"
    with open(os.path.join(out, "vvp.log"), "w") as log:
        try:
            result = subprocess.run(["vvp", "-n", binary], stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            return None, f"vvp ran past {arguments.timeout} s"
    if result.returncode != 0:
        return None, "vvp failed, see vvp.log"
    measured = {}
    with open(os.path.join(out, "vvp.log")) as log:
        for line in log:
            fields = line.split()
            if len(fields) == 7 and fields[0] == "CHAIN":
                measured[int(fields[1])] = fields[2:]
    return measured, ""


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True, help="planned clock of each chain, in order")
    parser.add_argument("--stitched", nargs="*", default=[],
                        help="REPORT,FIRST,PREFIX: the flow's scan_chains.txt, whose chain k is chain FIRST+k here, "
                             "with PREFIX before its flop names")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    design = Design(arguments.netlist, arguments.models)
    if arguments.top not in design.modules:
        sys.exit(f"scan_shift: no module {arguments.top} in {' '.join(arguments.netlist)}")
    missing = [master for master in design.missing() if not PHYSICAL.match(master)]
    if missing:
        print(f"FAIL models       no model for {' '.join(missing[:8])}")
        sys.exit(1)

    failures = 0
    lines = []

    def report(verdict, item, detail):
        nonlocal failures
        lines.append(f"{verdict:<4} {item:<12} {detail}")
        print(lines[-1], flush=True)
        if verdict == "FAIL":
            failures += 1

    # Structure
    ports = design.modules[arguments.top].ports
    widths = [len(ports[name][1]) if name in ports else 0 for name in ("scan_in", "scan_out")]
    report("PASS" if widths == [len(arguments.clocks)] * 2 else "FAIL", "chains",
           f"scan_in {widths[0]} and scan_out {widths[1]} bits, {len(arguments.clocks)} chains planned")
    all_flops = design.flops(arguments.top)
    traced = []
    traced_flops = []
    chained = set()
    for chain, clock in enumerate(arguments.clocks):
        flops, inversions, broken = design.trace(arguments.top, chain)
        traced.append((len(flops), inversions % 2, broken))
        traced_flops.append(flops)
        chained.update(flops)
        if broken:
            report("FAIL", f"trace_{chain}", f"{clock} {len(flops)} flops back from scan_out[{chain}], then {broken}")
    report("PASS" if len(chained) == len(all_flops) else "FAIL", "coverage",
           f"{len(chained)} of {len(all_flops)} flops on a chain")

    # Stitched chains
    stitched = {}
    for entry in arguments.stitched:
        path, first, prefix = (entry.split(",") + [""])[:3]
        if not os.path.exists(path):
            report("FAIL", "stitched", f"no stitch report {path}")
            continue
        with open(path) as handle:
            for line in handle:
                fields = line.replace("\\", "").split()
                if len(fields) == 6 and fields[0].isdigit():
                    stitched[int(first) + int(fields[0])] = (int(fields[2]), prefix + fields[4], prefix + fields[5])
    if arguments.stitched:
        for chain, clock in enumerate(arguments.clocks):
            flops = traced_flops[chain]
            if chain not in stitched:
                report("FAIL", f"stitch_{chain}", "not in the stitch reports")
                continue
            count, first, last = stitched[chain]

            # The trace runs back from scan_out, so its last flop is the first
            ends = (flops[-1], flops[0]) if flops else ("", "")
            ok = len(flops) == count and ends == (first, last)
            report("PASS" if ok else "FAIL", f"stitch_{chain}",
                   f"{len(flops)} flops from {ends[0]} to {ends[1]}" +
                   ("" if ok else f", stitched {count} from {first} to {last}"))

    # Shift
    fabric_mask = sum(1 << chain for chain, clock in enumerate(arguments.clocks) if clock == "fabric_clk")
    cycles = max([length for length, _, _ in traced] + [len(all_flops) // len(arguments.clocks)]) + 128
    measured, error = simulate(arguments, design, cycles, fabric_mask, arguments.out)
    if measured is None:
        report("FAIL", "shift", error)
    else:
        for chain, clock in enumerate(arguments.clocks):
            length, inverted, broken = traced[chain]
            if chain not in measured:
                report("FAIL", f"chain_{chain}", "no result from the simulation")
                continue
            shifted_clock, shifted, shifted_inverted, wrong, compared = measured[chain]
            ok = not broken and shifted == str(length) and int(shifted_inverted) == inverted \
                and wrong == "0" and shifted_clock == clock
            report("PASS" if ok else "FAIL", f"chain_{chain}",
                   f"{shifted_clock} length {shifted} (traced {length}), "
                   f"{'inverted' if int(shifted_inverted) else 'true'} (traced {'inverted' if inverted else 'true'}), "
                   f"{wrong} of {compared} bits wrong")

    summary = f"scan_shift {arguments.top}: {len(arguments.clocks)} chains, {failures} failed"
    print(summary)
    with open(os.path.join(arguments.out, "report.txt"), "w") as handle:
        handle.write("\n".join(lines + [summary]) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
