#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R)$")
FLOP_DELAY = "0.1"


class Failure(Exception):
    pass


# VERILOG
def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def statements(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)(^|\s)//.*$", " ", text)
    return text.split(";")


def bus_bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def module_ports(path):
    """Ports of every module in a Verilog file, {module: {port: (direction, msb, lsb)}}."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//.*", "", text)
    declaration = re.compile(r"\b(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?"
                             r"(\w+(?:\s*,\s*(?!input|output|inout)\w+)*)")
    found = {}
    for match in re.finditer(r"\bmodule\s+(\w+)\s*(.*?)\bendmodule\b", text, flags=re.S):
        name, body = match.groups()
        header = re.match(r"\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;", body, flags=re.S)
        order = re.findall(r"(\w+)\s*(?:,|$)", header.group(1)) if header else []
        ports = {}
        for direction, msb, lsb, names in declaration.findall(body):
            for port in re.split(r"\s*,\s*", names.strip()):
                ports[port] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
        found[name] = {port: ports[port] for port in order if port in ports} or ports
    return found


class Netlist:
    """A flat module as the layout tool writes it: instances, the nets on their pins, and aliases."""

    def __init__(self, path):
        self.module = None
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.alias = {}
        for statement in statements(path):
            self.read(path, re.sub(r"^\s*endmodule\b", "", statement).strip())
        if not self.module:
            raise Failure(f"{path}: no module")

    def find(self, net):
        root = net
        while root in self.alias:
            root = self.alias[root]
        while net != root:
            self.alias[net], net = root, self.alias[net]
        return root

    def bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            return [bit for part in expression[1:-1].split(",") for bit in self.bits(part)]
        if expression.startswith("\\"):
            return [expression.split()[0]]
        constant = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", expression)
        if constant:
            digits = constant.group(2).replace("_", "").rjust(int(constant.group(1)), "0")
            return [f"1'b{digit}" for digit in digits]
        selection = re.fullmatch(r"(\w+)\s*\[(\d+)(?::(\d+))?\]", expression)
        if selection:
            name, high, low = selection.groups()
            return bus_bits(name, int(high), int(low if low is not None else high))
        if expression in self.buses:
            return bus_bits(expression, *self.buses[expression])
        return [expression]

    def read(self, path, statement):
        if not statement:
            return
        header = re.match(r"^module\s+(\\\S+|\w+)", statement)
        if header:
            if self.module:
                raise Failure(f"{path}: more than one module, the netlist must be flat")
            self.module = header.group(1)
            return
        declaration = re.match(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", statement, flags=re.S)
        if declaration:
            kind, msb, lsb, names = declaration.groups()
            for name in names.split(","):
                name = name.strip()
                if msb is not None:
                    self.buses[name] = (int(msb), int(lsb))
                if kind != "wire":
                    self.ports[name] = (kind, int(msb) if msb else None, int(lsb) if lsb else None)
            return
        assignment = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement, flags=re.S)
        if assignment:
            for left, right in zip(self.bits(assignment.group(1)), self.bits(assignment.group(2))):
                left = self.find(left)
                right = self.find(right)
                if left != right:
                    self.alias[left] = right
            return
        instance = re.match(r"^(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, flags=re.S)
        if not instance:
            raise Failure(f"{path}: cannot read '{statement[:80]}'")
        cell, name, body = instance.groups()
        pins = {pin: self.bits(net) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
        self.instances[name] = (cell, pins)


# CELL MODELS
def kit_cells(files):
    """The kit's RVT cells by base name, with their ports and kind (flop, buffer, inverter or logic)."""
    cells = {}
    for path in files:
        text = Path(path).read_text()
        ports = module_ports(path)
        for match in re.finditer(r"\bmodule\s+(\w+)\b(.*?)\bendmodule\b", text, flags=re.S):
            name, body = match.groups()
            base = CELL_NAME.match(name)
            if not base or base.group(2) != "R":
                continue
            function = re.sub(r"\bspecify\b.*?\bendspecify\b", "", body, flags=re.S)
            primitives = re.findall(r"^\s*(\w+)\s*\(", function, flags=re.M)
            if any(primitive.startswith("altos_dff") for primitive in primitives):
                kind = "flop"
            elif primitives == ["buf"]:
                kind = "buffer"
            elif primitives == ["not"]:
                kind = "inverter"
            else:
                kind = "logic"
            cells[base.group(1)] = {"model": name, "kind": kind, "ports": ports.get(name, {})}
    return cells


def write_cells(path, netlists, kit, own_models):
    """Each LVT and SLVT cell of the netlists as a shell around the kit's RVT model."""
    used = {}
    for netlist in netlists:
        for cell, pins in netlist.instances.values():
            used[cell] = used.get(cell, False) or bool(pins)
    lines = ["// Generated by chains.py from the netlists' cells and the kit's RVT models.", "`timescale 1ns/1ps", ""]
    for cell in sorted(used):
        if cell in own_models:
            continue
        base = CELL_NAME.match(cell)
        if not base or base.group(1) not in kit:
            if used[cell]:
                raise Failure(f"no model for cell {cell}")
            lines += [f"module {cell};", "endmodule", ""]
            continue
        entry = kit[base.group(1)]
        names = list(entry["ports"])
        lines.append(f"module {cell} ({', '.join(names)});")
        connections = []
        for name in names:
            direction = entry["ports"][name][0]
            lines.append(f"  {direction} {name};")
            # A flop output comes 100 ps after the clock, so that a flop on a later delta cycle of a
            # buffered or gated clock still takes its neighbour's old value.
            if entry["kind"] == "flop" and direction == "output":
                lines.append(f"  wire {name}_cell;")
                lines.append(f"  assign #{FLOP_DELAY} {name} = {name}_cell;")
                connections.append(f".{name}({name}_cell)")
            else:
                connections.append(f".{name}({name})")
        lines.append(f"  {entry['model']} u_cell ({', '.join(connections)});")
        lines += ["endmodule", ""]
    Path(path).write_text("\n".join(lines))


def write_harness(path, netlist, chains):
    """The level under test, with every input but the clock and the scan ports held."""
    lines = ["// Generated by chains.py from the level's ports.",
             "`timescale 1ns/1ps",
             "module scanshift_dut (",
             "  input  wire clk,",
             "  input  wire scan_en,",
             f"  input  wire [{chains - 1}:0] scan_in,",
             f"  output wire [{chains - 1}:0] scan_out",
             ");",
             "",
             f"  {netlist.module} level ("]
    connections = []
    for name, (direction, msb, lsb) in netlist.ports.items():
        width = abs(msb - lsb) + 1 if msb is not None else 1
        if name in ("clk", "scan_en", "scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif direction == "input":
            # The resets are active low and held inactive. No flop resets asynchronously.
            value = "1" if name.endswith("rst_n") else "0"
            connections.append(f"    .{name}({{{width}{{1'b{value}}}}})")
        else:
            connections.append(f"    .{name}()")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


# CHAIN TRACE
class Level:
    """Chains of one netlist, followed from each scan input through flops, buffers, inverters and partitions."""

    def __init__(self, netlist, kit, partitions, chains):
        self.netlist = netlist
        self.kit = kit
        self.partitions = partitions
        self.chains = chains
        self.loads = {}
        self.pin_nets = {}
        self.outputs = {}
        self.flops = []
        self.plain_flops = []
        for name, (cell, pins) in netlist.instances.items():
            if self.kind(cell) == "flop":
                (self.flops if "SI" in pins else self.plain_flops).append(name)
            for pin, nets in pins.items():
                if cell in partitions:
                    pin_bits = bus_bits(pin, *partitions[cell]["ports"][pin][1:])
                else:
                    pin_bits = [pin]
                for pin_bit, net in zip(pin_bits, nets):
                    net = netlist.find(net)
                    self.pin_nets[(name, pin_bit)] = net
                    self.loads.setdefault(net, []).append((name, pin_bit))
        for name, (direction, msb, lsb) in netlist.ports.items():
            if direction == "output":
                for bit in bus_bits(name, msb, lsb):
                    self.outputs.setdefault(netlist.find(bit), []).append(bit)

    def kind(self, cell):
        base = CELL_NAME.match(cell)
        if base and base.group(1) in self.kit:
            return self.kit[base.group(1)]["kind"]
        return "partition" if cell in self.partitions else "other"

    def endpoints(self, net):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
        found = []
        pending = [(net, 0)]
        visited = set()
        while pending:
            net, inverters = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            for bit in self.outputs.get(net, []):
                if bit.startswith("scan_out["):
                    found.append(("port", bit, inverters))
            for instance, pin in self.loads.get(net, []):
                kind = self.kind(self.netlist.instances[instance][0])
                if kind == "flop" and pin == "SI":
                    found.append(("flop", instance, inverters))
                elif kind == "partition" and pin.startswith("scan_in["):
                    found.append(("partition", (instance, pin), inverters))
                elif kind in ("buffer", "inverter") and pin == "A" and (instance, "Y") in self.pin_nets:
                    pending.append((self.pin_nets[(instance, "Y")], inverters + (kind == "inverter")))
        return found

    def follow(self, chain, taken, entered):
        entry = {"chain": chain, "length": 0, "inverters": 0, "end": None, "faults": [], "segments": []}
        own = 0
        net = self.netlist.find(f"scan_in[{chain}]")
        while True:
            reached = self.endpoints(net)
            if not reached:
                entry["faults"].append(f"ends after {entry['length']} flops without reaching a scan output")
                break
            if len(reached) > 1:
                names = ", ".join(str(item[1]) for item in reached[:4])
                entry["faults"].append(f"forks after {entry['length']} flops into {names}")
                break
            kind, target, inverters = reached[0]
            entry["inverters"] += inverters
            if kind == "port":
                entry["end"] = target
                break
            if kind == "flop":
                if target in taken:
                    entry["faults"].append(f"meets flop {target} of chain {taken[target]}")
                    break
                taken[target] = chain
                entry["length"] += 1
                own += 1
                net = self.pin_nets.get((target, "QN"))
                continue
            if target in entered:
                entry["faults"].append(f"enters {'/'.join(target)} a second time")
                break
            entered[target] = chain
            instance, pin = target
            inner = self.partitions[self.netlist.instances[instance][0]]["chains"][int(pin[8:-1])]
            if own:
                entry["segments"].append(["own", own])
                own = 0
            entry["segments"].append([instance, inner["chain"], inner["length"]])
            entry["length"] += inner["length"]
            entry["inverters"] += inner["inverters"]
            entry["faults"] += [f"in {instance}: {fault}" for fault in inner["faults"]]
            if inner["end"] is None:
                break
            net = self.pin_nets.get((instance, inner["end"]))
        if own:
            entry["segments"].append(["own", own])
        if entry["end"] and entry["end"] != f"scan_out[{chain}]":
            entry["faults"].append(f"ends on {entry['end']}")
        return entry

    def trace(self):
        taken = {}
        entered = {}
        chains = [self.follow(chain, taken, entered) for chain in range(self.chains)]
        inside = 0
        missed = []
        for instance, (cell, pins) in sorted(self.netlist.instances.items()):
            if cell not in self.partitions:
                continue
            inside += self.partitions[cell]["scan_flops"]
            missed += [f"{instance}/scan_in[{chain}]" for chain in range(self.chains)
                       if (instance, f"scan_in[{chain}]") not in entered]
        return {
            "level": self.netlist.module,
            "scan_flops": len(self.flops) + inside,
            "own_scan_flops": len(self.flops),
            "off_chain": sorted(set(self.flops) - set(taken), key=natural),
            "partition_chains_missed": missed,
            "plain_flops": sorted(self.plain_flops, key=natural),
            "chains": chains,
        }


# COMMANDS
def prepare(options):
    kit = kit_cells(options.kit)
    own_models = set()
    for path in options.model:
        own_models.update(module_ports(path))

    partitions = {}
    netlists = []
    for path in options.partition:
        netlist = Netlist(path)
        result = Level(netlist, kit, {}, options.chains).trace()
        result["ports"] = netlist.ports
        partitions[netlist.module] = result
        netlists.append(netlist)
        print_trace(result)
    netlist = Netlist(options.netlist)
    netlists.append(netlist)
    result = Level(netlist, kit, partitions, options.chains).trace()
    result["partitions"] = {name: {key: value for key, value in entry.items() if key != "ports"}
                            for name, entry in partitions.items()}
    print_trace(result)

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    write_cells(out / "cells.v", netlists, kit, own_models | set(partitions))
    write_harness(out / "harness.v", netlist, options.chains)
    (out / "trace.json").write_text(json.dumps(result, indent=1) + "\n")
    print(f"cycles {max(entry['length'] for entry in result['chains']) + options.margin}")


def print_trace(result):
    for entry in result["chains"]:
        print(f"trace {result['level']} chain {entry['chain']}: {entry['length']} flops, "
              f"{entry['inverters']} inverters, {'; '.join(entry['faults']) or 'ok'}")
    print(f"trace {result['level']}: {result['scan_flops']} scan flops, {len(result['off_chain'])} on no chain, "
          f"{len(result['plain_flops'])} flops without scan")


def report(options):
    result = json.loads(Path(options.trace).read_text())
    shifted = {}
    notes = {}
    for line in Path(options.log).read_text().splitlines():
        match = re.match(r"^scanshift: chain (\d+) length (\d+) inverted (\d) mismatches (\d+)", line)
        if match:
            shifted[int(match.group(1))] = tuple(int(group) for group in match.groups()[1:])
            continue
        match = re.match(r"^scanshift: chain (\d+) (.*)$", line)
        if match:
            notes.setdefault(int(match.group(1)), []).append(match.group(2))

    status = 0
    print(f"{result['level']}: {'chain':>5} {'flops':>7} {'shifted':>7} {'inverts':>7}  result")
    for entry in result["chains"]:
        chain = entry["chain"]
        faults = list(entry["faults"])
        if entry["inverters"] % 2:
            faults.append(f"an odd number of inverters ({entry['inverters']}) between the flops")
        if chain in shifted:
            length, inverted, mismatches = shifted[chain]
            if length != entry["length"]:
                faults.append(f"shifts through in {length} cycles but holds {entry['length']} flops")
            if inverted != length % 2:
                faults.append(f"returns the pattern {'inverted' if inverted else 'uninverted'} after {length} flops")
            if mismatches:
                faults.append(f"{mismatches} bits differ after the pattern first returns")
            columns = (str(length), "yes" if inverted else "no")
        else:
            columns = ("-", "-")
        faults += notes.get(chain, [])
        if faults:
            status = 1
        print(f"{result['level']}: {chain:>5} {entry['length']:>7} {columns[0]:>7} {columns[1]:>7}  "
              f"{'; '.join(faults) or 'pass'}")

    for entry in result["chains"]:
        if any(segment[0] != "own" for segment in entry["segments"]):
            order = ", ".join(f"{segment[0]} {segment[-1]}" for segment in entry["segments"])
            print(f"{result['level']}: chain {entry['chain']} runs through {order}")

    total = sum(value[0] for value in shifted.values())
    print(f"{result['level']}: {result['scan_flops']} scan flops, {total} shifted through, "
          f"{len(result['off_chain'])} on no chain, {len(result['plain_flops'])} without scan")
    if total != result["scan_flops"]:
        status = 1
    for label, names in (("on no chain", result["off_chain"]), ("without scan", result["plain_flops"]),
                         ("partition chain on no chain", result["partition_chains_missed"])):
        if names:
            status = 1
        for name in names[:8]:
            print(f"{result['level']}: {label}: {name}")
        if len(names) > 8:
            print(f"{result['level']}: {label}: {len(names) - 8} more")
    return status


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    preparing = commands.add_parser("prepare")
    preparing.add_argument("--netlist", required=True)
    preparing.add_argument("--partition", action="append", default=[])
    preparing.add_argument("--kit", action="append", required=True)
    preparing.add_argument("--model", action="append", default=[])
    preparing.add_argument("--out", required=True)
    preparing.add_argument("--chains", type=int, default=8)
    preparing.add_argument("--margin", type=int, default=256)
    reporting = commands.add_parser("report")
    reporting.add_argument("--trace", required=True)
    reporting.add_argument("--log", required=True)
    options = parser.parse_args()
    try:
        if options.command == "prepare":
            prepare(options)
            return 0
        return report(options)
    except (Failure, OSError) as failure:
        print(f"chains: {failure}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
