import argparse
import fnmatch
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import NetlistError, read_model_directions, read_netlists  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF[HL]\w*_ASAP7_")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_")
INVERTER = re.compile(r"^(CK)?INV\w*_ASAP7_")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_")


class ScanError(Exception):
    pass


# the netlist flattened below its top module, nets merged across hierarchy and assigns
class Design:

    def __init__(self, modules, top, models):
        if top not in modules:
            raise ScanError(f"top module {top} is not in the netlist")
        self.modules = modules
        self.top = modules[top]
        self.models = models
        self.parent = {}
        self.cells = []
        self.hierarchy_ports = []
        self.missing = set()
        self.physical = {}
        self.flatten(self.top, "")
        if self.missing:
            raise ScanError("no simulation model for " + ", ".join(sorted(self.missing)))
        self.index()

    def find(self, key):
        parent = self.parent
        root = key
        while parent.get(root, root) != root:
            root = parent[root]
        while key != root:
            parent[key], key = root, parent[key]
        return root

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[first] = second

    @staticmethod
    def key(prefix, bit):
        if bit[0] == "const":
            return ("#const", bit[1])
        return (prefix + bit[0], bit[1])

    def flatten(self, module, prefix):
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.union(self.key(prefix, target), self.key(prefix, source))

        for master, name, connections, line in module.instances:
            path = prefix + name
            if master in self.modules:
                child = self.modules[master]
                for pin, bits in connections.items():
                    if pin not in child.directions:
                        raise ScanError(f"{path}: {master} has no port {pin}")
                    ports = child.bits_of(pin)
                    if len(ports) != len(bits):
                        raise ScanError(f"{path}.{pin}: {len(bits)} bits for a port of {len(ports)}")
                    for port, bit in zip(ports, bits):
                        inner = self.key(path + "/", port)
                        self.union(inner, self.key(prefix, bit))
                        self.hierarchy_ports.append((path, port, inner))
                self.flatten(child, path + "/")
                continue

            if master not in self.models:
                if PHYSICAL.match(master) and not connections:
                    self.physical[master] = self.physical.get(master, 0) + 1
                    continue
                self.missing.add(master)
                continue
            pins = {}
            for pin, bits in connections.items():
                if pin not in self.models[master]:
                    raise ScanError(f"{path}: {master} has no pin {pin}")
                if len(bits) == 1:
                    pins[pin] = self.key(prefix, bits[0])
                elif bits:
                    for offset, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{offset}]"] = self.key(prefix, bit)
            self.cells.append((path, master, pins))

    def index(self):
        self.loads = {}
        self.drivers = {}
        for number, (path, master, pins) in enumerate(self.cells):
            directions = self.models[master]
            for pin, key in pins.items():
                root = self.find(key)
                if directions[pin.split("[")[0]] == "output":
                    self.drivers.setdefault(root, []).append((number, pin))
                else:
                    self.loads.setdefault(root, []).append((number, pin))
        self.port_of_net = {}
        for port in self.top.port_order:
            for bit in self.top.bits_of(port):
                root = self.find(self.key("", bit))
                self.port_of_net.setdefault(root, []).append((port, bit[1], self.top.directions[port]))
        self.hierarchy_of_net = {}
        for path, port, key in self.hierarchy_ports:
            self.hierarchy_of_net.setdefault(self.find(key), []).append((path, port))
        self.clock_roots = {}

    def port_net(self, name, bit):
        if name not in self.top.directions:
            raise ScanError(f"{self.top.name} has no port {name}")
        for candidate in self.top.bits_of(name):
            if candidate[1] == bit or (bit == 0 and candidate[1] is None):
                return self.find(self.key("", candidate))
        raise ScanError(f"{self.top.name} has no port bit {name}[{bit}]")

    # the input port behind a clock net, through buffers, inverters and clock gates
    def clock_root(self, net):
        start = net
        for _ in range(64):
            if net in self.clock_roots:
                root = self.clock_roots[net]
                break
            inputs = [port for port, _, direction in self.port_of_net.get(net, []) if direction == "input"]
            if inputs:
                root = inputs[0]
                break
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                root = None
                break
            number, _ = drivers[0]
            path, master, pins = self.cells[number]
            if CLOCK_GATE.match(master):
                net = self.find(pins["CLK"])
            elif BUFFER.match(master) or INVERTER.match(master):
                net = self.find(pins["A"])
            else:
                root = None
                break
        else:
            root = None
        self.clock_roots[start] = root
        return root

    # flops from scan_in[index] to scan_out[index], with inversions and hierarchy ports crossed
    def trace(self, index):
        net = self.port_net("scan_in", index)
        out_net = self.port_net("scan_out", index)
        flops = []
        seen = set()
        inversions = 0
        crossed = []
        while True:
            scan_inputs = []
            reaches_out = None
            pending = [(net, 0)]
            visited = {net}
            while pending:
                current, inverted = pending.pop()
                crossed.extend(self.hierarchy_of_net.get(current, []))
                if current == out_net:
                    reaches_out = inverted
                for number, pin in self.loads.get(current, []):
                    path, master, pins = self.cells[number]
                    if SCAN_FLOP.match(master) and pin == "SI":
                        scan_inputs.append((number, inverted))
                    elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A" and "Y" in pins:
                        following = self.find(pins["Y"])
                        if following not in visited:
                            visited.add(following)
                            pending.append((following, inverted ^ bool(INVERTER.match(master))))
            if len(scan_inputs) > 1:
                names = ", ".join(self.cells[number][0] for number, _ in scan_inputs[:3])
                return flops, inversions, crossed, f"one net feeds {len(scan_inputs)} scan inputs ({names})"
            if scan_inputs and reaches_out is not None:
                return flops, inversions, crossed, "scan_out taps the chain before its end"
            if not scan_inputs:
                if reaches_out is None:
                    where = self.cells[flops[-1]][0] if flops else f"scan_in[{index}]"
                    return flops, inversions, crossed, f"breaks after {len(flops)} flops, at {where}"
                return flops, inversions + reaches_out, crossed, None
            number, inverted = scan_inputs[0]
            if number in seen:
                return flops, inversions, crossed, "loops back on itself"
            seen.add(number)
            flops.append(number)
            inversions += inverted + 1
            if "QN" not in self.cells[number][2]:
                return flops, inversions, crossed, f"{self.cells[number][0]} has no QN net"
            net = self.find(self.cells[number][2]["QN"])


def read_listing(path):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if number == 1 and text.startswith("#"):
                continue
            match = re.fullmatch(r"chain (\d+) (\S+) (\d+)", text)
            if match:
                current = int(match.group(1))
                chains[current] = {"clock": match.group(2), "length": int(match.group(3)), "flops": []}
            elif current is not None and text and " " not in text:
                # the database escapes brackets in instance names, the netlist does not
                chains[current]["flops"].append(text.replace("\\", ""))
            else:
                raise ScanError(f"{path}:{number}: cannot read '{text}'")
    for index, chain in chains.items():
        if chain["length"] != len(chain["flops"]):
            raise ScanError(f"{path}: chain {index} says {chain['length']} flops and lists {len(chain['flops'])}")
    return chains


# zeros to fill, a walking one, zeros, alternating bits, random bits, zeros to empty
def stimulus(index, longest):
    fill = longest + 16
    generator = random.Random(7919 * (index + 1))
    bits = [0] * fill + [1] + [0] * 31
    bits += [cycle % 2 for cycle in range(64)]
    bits += [generator.randrange(2) for _ in range(128)]
    bits += [0] * fill
    return bits, fill


def prepare(arguments):
    models = read_model_directions(arguments.models)
    modules = read_netlists(arguments.netlist)
    design = Design(modules, arguments.top, models)

    listings = {}
    for entry in arguments.listing:
        module, _, path = entry.rpartition("=")
        listings[module or arguments.top] = read_listing(path)
    own_listing = listings.get(arguments.top, {})

    scan_in_bits = design.top.bits_of("scan_in")
    indices = sorted(bit[1] if bit[1] is not None else 0 for bit in scan_in_bits)
    chains = []
    chained = set()
    for index in indices:
        flops, inversions, crossed, problem = design.trace(index)
        chained.update(flops)
        names = [design.cells[number][0] for number in flops]
        problems = [problem] if problem else []

        clocks = sorted({str(design.clock_root(design.find(design.cells[number][2]["CLK"]))) for number in flops
                         if "CLK" in design.cells[number][2]})
        if len(clocks) > 1:
            problems.append("flops on clocks " + " and ".join(clocks))
        if "None" in clocks:
            problems.append("a flop's clock does not trace to an input port")

        entries = {(path, port[0], port[1]) for path, port in crossed if port[0] in ("scan_in", "scan_out")}
        instances = {path for path, _, _ in entries}
        expected = None
        source = None
        prefix = ""
        if index in own_listing:
            expected = own_listing[index]
            prefix = ""
            source = f"{arguments.top} chain {index}"
        elif len(instances) == 1:
            instance = instances.pop()
            inner = {(port, bit) for path, port, bit in entries}
            numbers = {bit for port, bit in inner}
            master = next((master for master, name, _, _ in design.top.instances if name == instance), None)
            if len(numbers) == 1 and master in listings:
                inner_index = numbers.pop()
                if inner_index in listings[master]:
                    expected = listings[master][inner_index]
                    prefix = instance + "/"
                    source = f"{instance} chain {inner_index}"
                    if arguments.stride:
                        position = re.search(r"(\d+)$", instance)
                        if not position or arguments.stride * int(position.group(1)) + inner_index != index:
                            problems.append(f"numbering: {source} is on scan_in[{index}]")
        if expected is not None and not prefix and len(clocks) == 1 and clocks[0] != expected["clock"]:
            problems.append(f"clocked by {clocks[0]}, listed on {expected['clock']}")
        if expected is None:
            problems.append("no chain in the listings")
            expected_flops = []
        else:
            expected_flops = [prefix + name for name in expected["flops"]]
            if not problem and names != expected_flops:
                if len(names) != len(expected_flops):
                    problems.append(f"{len(names)} flops traced, {len(expected_flops)} listed")
                else:
                    first = next(position for position, (a, b) in enumerate(zip(names, expected_flops)) if a != b)
                    problems.append(f"order differs from the listing at flop {first} ({names[first]})")

        if names and fnmatch.fnmatchcase(names[-1], arguments.last_exclude):
            problems.append(f"ends on {names[-1]}")

        clock = clocks[0] if len(clocks) == 1 and clocks[0] != "None" else (expected or {}).get("clock", "clk")
        length = len(names) if not problem else len(expected_flops)
        chains.append({
            "index": index,
            "clock": clock,
            "traced": len(names) if not problem else None,
            "listed": len(expected_flops) if expected is not None else None,
            "source": source,
            "length": length,
            "parity": inversions % 2 if not problem else length % 2,
            "last": names[-1] if names else None,
            "problems": problems,
        })

    os.makedirs(arguments.out, exist_ok=True)
    longest = max(chain["length"] for chain in chains) if chains else 0
    domains = {}
    for chain in chains:
        domains.setdefault(chain["clock"], []).append(chain)
    periods = {}
    for position, clock in enumerate(sorted(domains, key=lambda name: (name != "clk", name))):
        periods[clock] = 10 + 4 * position
    cycles = None
    for clock, members in domains.items():
        rows = []
        for column, chain in enumerate(members):
            bits, fill = stimulus(chain["index"], longest)
            chain["column"] = column
            chain["walking_one"] = fill
            chain["stimulus"] = "".join(map(str, bits))
            rows.append(bits)
            cycles = len(bits)
        with open(os.path.join(arguments.out, f"stimulus_{clock}.mem"), "w") as handle:
            for cycle in range(cycles):
                handle.write("".join(str(rows[column][cycle]) for column in reversed(range(len(members)))) + "\n")

    # every scan flop must be on a chain; flops without a scan twin are only reported
    unchained = [path for number, (path, master, _) in enumerate(design.cells)
                 if SCAN_FLOP.match(master) and number not in chained]
    plain = [path for path, master, _ in design.cells if PLAIN_FLOP.match(master)]

    write_bench(arguments, design, domains, periods, cycles)
    plan = {"top": arguments.top, "netlist": arguments.netlist, "cycles": cycles, "periods": periods,
            "cells": len(design.cells), "physical": sum(design.physical.values()), "chains": chains,
            "unchained": unchained, "plain": plain}
    with open(os.path.join(arguments.out, "plan.json"), "w") as handle:
        json.dump(plan, handle, indent=1)
    flops = sum(1 for _, master, _ in design.cells if SCAN_FLOP.match(master))
    print(f"{arguments.top}: {len(design.cells)} cells ({flops} scan flops, {sum(design.physical.values())} physical-only "
          f"cells left out), {len(chains)} chains, {cycles} shift cycles")
    return 0


def write_bench(arguments, design, domains, periods, cycles):
    holds = dict(entry.split("=") for entry in arguments.hold)
    top = design.top
    lines = ["`timescale 1ns/1ps", "", "module tlr_scan_bench;", ""]
    connections = []
    chain_of = {}
    for clock, members in domains.items():
        lines.append(f"  reg {clock} = 1'b0;")
        lines.append(f"  reg [{len(members) - 1}:0] drive_{clock} = {len(members)}'d0;")
        lines.append(f"  reg [{len(members) - 1}:0] stimulus_{clock} [0:{cycles - 1}];")
        for chain in members:
            chain_of[chain["index"]] = (clock, chain["column"])
    for port in top.port_order:
        direction = top.directions[port]
        width = top.port_width(port)
        declared = f"[{width - 1}:0] " if top.ranges.get(port) else ""
        if direction == "inout":
            raise ScanError(f"inout port {port} is not driven by the bench")
        if port in domains:
            connections.append(f".{port}({port})")
            continue
        if port == "scan_in":
            bits = []
            for bit in top.bits_of(port):
                clock, column = chain_of[bit[1] if bit[1] is not None else 0]
                bits.append(f"drive_{clock}[{column}]")
            connections.append(".scan_in({" + ", ".join(bits) + "})")
            continue
        if direction == "input":
            value = int(holds.get(port, "0"))
            fill = f"{{{width}{{1'b1}}}}" if value else f"{width}'d0"
            lines.append(f"  wire {declared}{port} = {fill};")
        else:
            lines.append(f"  wire {declared}{port};")
        connections.append(f".{port}({port})")
    lines.append("  integer log;")
    lines.append("")
    lines.append(f"  {top.name} dut (")
    lines.append(",\n".join("    " + connection for connection in connections))
    lines.append("  );")
    lines.append("")

    lines.append("  initial begin")
    for clock in domains:
        lines.append(f"    $readmemb(\"{os.path.abspath(arguments.out)}/stimulus_{clock}.mem\", stimulus_{clock});")
    lines.append(f"    log = $fopen(\"{os.path.abspath(arguments.out)}/observed.txt\", \"w\");")
    lines.append("    fork")
    for clock, members in domains.items():
        half = periods[clock] // 2
        outputs = ", ".join(f"scan_out[{chain['index']}]" for chain in reversed(members))
        lines += [
            "      begin",
            f"        for (int cycle = 0; cycle <= {cycles}; cycle++) begin",
            "          #1;",
            f"          $fwrite(log, \"{clock} %0d %b\\n\", cycle, {{{outputs}}});",
            f"          if (cycle < {cycles}) drive_{clock} = stimulus_{clock}[cycle];",
            f"          #{half - 1};",
            f"          {clock} = 1'b1;",
            f"          #{half};",
            f"          {clock} = 1'b0;",
            "        end",
            "      end",
        ]
    lines += ["    join", "    $fclose(log);", "    $finish;", "  end", "", "endmodule", ""]

    # tap and filler cells have no function and no pins
    for master in sorted(design.physical):
        lines += [f"module {master};", "endmodule", ""]
    with open(os.path.join(arguments.out, "tlr_scan_bench.sv"), "w") as handle:
        handle.write("\n".join(lines))


def check(arguments):
    with open(os.path.join(arguments.out, "plan.json")) as handle:
        plan = json.load(handle)
    cycles = plan["cycles"]
    observed = {}
    path = os.path.join(arguments.out, "observed.txt")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = re.fullmatch(r"(\w+) (\d+) ([01xz]+)", line.strip())
            if not match:
                raise ScanError(f"{path}:{number}: cannot read '{line.strip()}'")
            observed.setdefault(match.group(1), {})[int(match.group(2))] = match.group(3)

    failures = 0
    rows = []
    for chain in plan["chains"]:
        problems = list(chain["problems"])
        samples = observed.get(chain["clock"], {})
        if sorted(samples) != list(range(cycles + 1)):
            problems.append(f"{len(samples)} of {cycles + 1} samples on {chain['clock']}")
            output = ""
        else:
            width = len(samples[0])
            output = "".join(samples[cycle][width - 1 - chain["column"]] for cycle in range(cycles + 1))

        length = chain["length"]
        parity = chain["parity"]
        stimulus = chain["stimulus"]
        first_bit = None
        mismatches = unknown = 0
        if output:
            start = chain["walking_one"]
            background = output[start]
            for cycle in range(start + 1, cycles + 1):
                if output[cycle] in "01" and output[cycle] != background:
                    first_bit = cycle - start
                    break
            for cycle in range(length, cycles + 1):
                if output[cycle] not in "01":
                    unknown += 1
                elif int(output[cycle]) != int(stimulus[cycle - length]) ^ parity:
                    mismatches += 1
            if background not in "01":
                problems.append("scan_out unknown when the walking one enters")
            if first_bit is None:
                problems.append(f"walking one never seen, expected after {length} cycles")
            elif first_bit != length:
                problems.append(f"walking one after {first_bit} cycles, expected {length}")
            if unknown:
                problems.append(f"{unknown} unknown bits after {length} cycles")
            if mismatches:
                problems.append(f"{mismatches} of {cycles + 1 - length} bits differ")
        status = "pass" if not problems else "FAIL"
        failures += bool(problems)
        rows.append((chain["index"], chain["clock"], chain["source"] or "-", chain["traced"], chain["listed"],
                     first_bit, "inverted" if parity else "true", mismatches + unknown, status, problems))

    header = ("chain", "clock", "listing", "traced", "listed", "first bit", "parity", "bad bits", "result")
    table = [header] + [tuple("-" if value is None else str(value) for value in row[:-1]) for row in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    report = [f"{plan['top']}: {', '.join(plan['netlist'])}",
              f"{plan['cells']} cells, {cycles} shift cycles, periods {plan['periods']} ns", ""]
    for row in table:
        report.append("  ".join(value.rjust(width) for value, width in zip(row, widths)))
    for row in rows:
        for problem in row[-1]:
            report.append(f"chain {row[0]}: {problem}")
    if plan["plain"]:
        report.append(f"{len(plan['plain'])} flops or latches without scan: " + ", ".join(plan["plain"][:8]))
    if plan["unchained"]:
        failures += 1
        report.append(f"FAIL {len(plan['unchained'])} scan flops on no chain: " + ", ".join(plan["unchained"][:8]))
    report.append(f"{len(rows) - sum(1 for row in rows if row[-1])} of {len(rows)} chains pass")
    text = "\n".join(report) + "\n"
    with open(os.path.join(arguments.out, "result.txt"), "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if failures or not rows else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--netlist", nargs="+", required=True)
    first.add_argument("--top", required=True)
    first.add_argument("--models", nargs="+", required=True)
    first.add_argument("--listing", nargs="+", default=[], help="[module=]scan_chains.txt")
    first.add_argument("--hold", nargs="*", default=[], help="input=value held through the shift")
    first.add_argument("--stride", type=int, default=0, help="chains per instance in the top's numbering")
    first.add_argument("--last-exclude", default="*sync*stage1*")
    first.add_argument("--out", required=True)
    second = commands.add_parser("check")
    second.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "prepare":
            for path in arguments.netlist + arguments.models + [entry.rpartition("=")[2] for entry in arguments.listing]:
                if not os.path.isfile(path):
                    raise ScanError(f"missing file {path}")
            return prepare(arguments)
        return check(arguments)
    except (ScanError, NetlistError, OSError) as error:
        print(f"scan shift: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
