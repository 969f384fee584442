#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import time
from collections import defaultdict

# registers whose output is a clock, by the name of the clock they make
GENERATED_CLOCKS = {r"u_clocks/divide_q\b": "cfg_clk"}

# first stages of sync_2ff and reset_sync
SYNC_FIRST_STAGE = re.compile(r"(^|/)stage1_q(\[\d+\])?(\$|$)")

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{},.;:=#])")
DECLARATION = re.compile(
    r"\b(input|output|inout)\s+(?:reg\s+|wire\s+|logic\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?"
    r"([A-Za-z_][\w$]*(?:\s*,\s*(?!input\b|output\b|inout\b)[A-Za-z_][\w$]*)*)")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def module_blocks(text):
    for match in re.finditer(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)(.*?)\bendmodule\b", text, flags=re.S):
        yield match.group(1).lstrip("\\"), match.group(2)


def read_ports(paths):
    """pin directions and ranges of every module in the cell models"""
    ports = {}
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        for name, body in module_blocks(text):
            pins = {}
            for direction, msb, lsb, names in DECLARATION.findall(body):
                for pin in re.split(r"\s*,\s*", names.strip()):
                    pins[pin] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
            ports[name] = pins
    return ports


class Netlist:
    def __init__(self, path, ports):
        with open(path) as handle:
            text = strip_comments(handle.read())
        blocks = list(module_blocks(text))
        if not blocks:
            raise SystemExit(f"no module in {path}")
        self.name, body = blocks[-1]
        self.ports = ports
        self.port_bits = {}
        self.declared = {}
        self.instances = []
        self.parse(body)
        self.index()

    def parse(self, body):
        tokens = []
        for match in TOKEN.finditer(body):
            escaped, word, constant, number, symbol = match.groups()
            if escaped is not None:
                tokens.append(("net", "\\" + escaped))
            elif word is not None:
                tokens.append(("word", word))
            elif constant is not None:
                tokens.append(("const", constant))
            elif number is not None:
                tokens.append(("number", number))
            else:
                tokens.append(("symbol", symbol))

        aliases = []
        statement = []
        for token in tokens:
            if token == ("symbol", ";"):
                if statement:
                    self.statement(statement, aliases)
                statement = []
            else:
                statement.append(token)

        # assign a = b joins two names of one net
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in aliases:
            a, b = find(left), find(right)
            if a != b:
                parent[a] = b
        if parent:
            for instance in self.instances:
                instance[2] = {pin: find(net) for pin, net in instance[2].items()}
            self.port_bits = {bit: (direction, find(bit)) for bit, (direction, _) in self.port_bits.items()}

    def statement(self, tokens, aliases):
        kind, word = tokens[0]
        if kind == "symbol":
            return
        if word in ("input", "output", "inout"):
            msb = lsb = None
            position = 1
            if tokens[1] == ("symbol", "["):
                msb, lsb = int(tokens[2][1]), int(tokens[4][1])
                position = 6
            for token in tokens[position:]:
                if token[0] == "word":
                    self.declared[token[1]] = (word, msb, lsb)
                    if msb is None:
                        self.port_bits[token[1]] = (word, token[1])
                    else:
                        for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                            self.port_bits[f"{token[1]}[{bit}]"] = (word, f"{token[1]}[{bit}]")
            return
        if word in ("wire", "reg", "module", "supply0", "supply1"):
            return
        if word == "assign":
            equals = tokens.index(("symbol", "="))
            left = self.expression(tokens[1:equals])
            right = self.expression(tokens[equals + 1:])
            aliases.extend(zip(left, right))
            return

        # cell instance: CELL NAME ( .PIN(expr), ... )
        cell = word
        name = tokens[1][1]
        pins = {}
        position = 3
        while position < len(tokens):
            if tokens[position] == ("symbol", "."):
                pin = tokens[position + 1][1]
                depth = 0
                start = position + 3
                end = start
                while True:
                    token = tokens[end]
                    if token == ("symbol", "("):
                        depth += 1
                    elif token == ("symbol", ")"):
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                bits = self.expression(tokens[start:end])
                declared = self.ports.get(cell, {}).get(pin)
                if declared and declared[1] is not None:
                    msb, lsb = declared[1], declared[2]
                    order = range(msb, lsb - 1, -1) if msb >= lsb else range(msb, lsb + 1)
                    for bit, net in zip(order, bits):
                        if net is not None:
                            pins[f"{pin}[{bit}]"] = net
                elif bits and bits[0] is not None:
                    pins[pin] = bits[0]
                position = end + 1
            else:
                position += 1
        self.instances.append([name.lstrip("\\"), cell, pins])

    def expression(self, tokens):
        """bits of a connection, most significant first"""
        bits = []
        position = 0
        while position < len(tokens):
            kind, value = tokens[position]
            if kind == "net":
                bits.append(value)
            elif kind == "word":
                if position + 1 < len(tokens) and tokens[position + 1] == ("symbol", "["):
                    if tokens[position + 3] == ("symbol", ":"):
                        msb, lsb = int(tokens[position + 2][1]), int(tokens[position + 4][1])
                        step = -1 if msb >= lsb else 1
                        bits.extend(f"{value}[{bit}]" for bit in range(msb, lsb + step, step))
                        position += 5
                    else:
                        bits.append(f"{value}[{tokens[position + 2][1]}]")
                        position += 3
                elif value in self.declared and self.declared[value][1] is not None:
                    _, msb, lsb = self.declared[value]
                    step = -1 if msb >= lsb else 1
                    bits.extend(f"{value}[{bit}]" for bit in range(msb, lsb + step, step))
                else:
                    bits.append(value)
            elif kind == "const":
                size, digits = value.split("'")
                number = int(digits[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[digits[0].lower()])
                bits.extend(f"const{(number >> bit) & 1}" for bit in range(int(size) - 1, -1, -1))
            position += 1
        return bits

    def direction(self, cell, pin):
        return self.ports[cell].get(pin.split("[")[0], ("input",))[0]

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for number, (name, cell, pins) in enumerate(self.instances):
            declared = self.ports.get(cell)
            if declared is None:
                raise SystemExit(f"{self.name}: no model of cell {cell} ({name})")
            for pin, net in pins.items():
                if self.direction(cell, pin) == "output":
                    self.driver[net] = (number, pin)
                else:
                    self.loads[net].append((number, pin))
        self.output_bits = {net: bit for bit, (direction, net) in self.port_bits.items() if direction == "output"}
        self.input_bits = {net: bit for bit, (direction, net) in self.port_bits.items() if direction == "input"}
        self.by_name = {instance[0]: number for number, instance in enumerate(self.instances)}


def kind_of(cell):
    if re.match(r"(BUF|HB\d)", cell):
        return "buffer"
    if cell.startswith("INV"):
        return "inverter"
    if re.match(r"SDF", cell):
        return "scan"
    if re.match(r"(DFF|DHL|DLL)", cell):
        return "latch" if re.match(r"(DHL|DLL)", cell) else "flop"
    if cell.startswith("ICG"):
        return "gate"
    if cell.startswith("TIE"):
        return "tie"
    return "logic"


class Level:
    def __init__(self, netlist, partition=None):
        self.netlist = netlist
        self.partition = partition
        self.root_memo = {}

    def roots(self, net, depth=0):
        """functional clock sources of a net, scan ports left out"""
        if net in self.root_memo:
            return self.root_memo[net]
        self.root_memo[net] = frozenset()
        netlist = self.netlist
        found = set()
        if net in netlist.input_bits:
            port = netlist.input_bits[net]
            if not port.startswith("scan_"):
                found.add(port)
        elif net in netlist.driver and depth < 200:
            number, pin = netlist.driver[net]
            name, cell, pins = netlist.instances[number]
            kind = kind_of(cell)
            if kind in ("buffer", "inverter"):
                found |= self.roots(pins.get("A"), depth + 1)
            elif kind == "gate":
                found |= self.roots(pins.get("CLK"), depth + 1)
            elif kind in ("scan", "flop", "latch"):
                found.add(clock_name(name))
            elif kind == "logic":
                for input_pin, input_net in pins.items():
                    if netlist.direction(cell, input_pin) == "input":
                        found |= self.roots(input_net, depth + 1)
        result = frozenset(found)
        self.root_memo[net] = result
        return result

    def follow(self, net, parity=0, latches=(), seen=None):
        """chain successors of a net through buffers, inverters and latches"""
        seen = set() if seen is None else seen
        if net is None or net in seen:
            return []
        seen.add(net)
        netlist = self.netlist
        found = []
        if netlist.output_bits.get(net, "").startswith("scan_out["):
            found.append(("port", netlist.output_bits[net], parity, latches))
        for number, pin in netlist.loads.get(net, []):
            name, cell, pins = netlist.instances[number]
            kind = kind_of(cell)
            if kind == "buffer" and pin == "A":
                found += self.follow(pins.get("Y"), parity, latches, seen)
            elif kind == "inverter" and pin == "A":
                found += self.follow(pins.get("Y"), parity ^ 1, latches, seen)
            elif kind == "latch" and pin == "D":
                found += self.follow(pins.get("Q"), parity, latches + (name,), seen)
            elif kind == "scan" and pin == "SI":
                found.append(("flop", number, parity, latches))
            elif self.partition is not None and cell == self.partition.netlist.name and pin.startswith("scan_in["):
                found.append(("partition", (number, int(pin[8:-1])), parity, latches))
        return found

    def chain(self, index):
        """members of one chain: (flop name, domain, latches before it), and its polarity"""
        netlist = self.netlist
        start = next((net for net, bit in netlist.input_bits.items() if bit == f"scan_in[{index}]"), None)
        members = []
        parity = 0
        problem = None
        net = start
        limit = len(netlist.instances) + 1
        while True:
            successors = self.follow(net)
            if not successors:
                problem = f"broken after {members[-1][0] if members else 'scan_in'}"
                break
            if len(successors) > 1:
                problem = f"forks after {members[-1][0] if members else 'scan_in'} into {len(successors)} branches"
                break
            kind, target, link_parity, latches = successors[0]
            parity ^= link_parity
            if kind == "port":
                if target != f"scan_out[{index}]":
                    problem = f"ends at {target}"
                break
            if kind == "flop":
                name, cell, pins = netlist.instances[target]
                members.append((name, self.roots(pins.get("CLK")), latches))
                output = "QN" if "QN" in pins else "Q"
                parity ^= output == "QN"
                net = pins.get(output)
            else:
                number, inner = target
                name, cell, pins = netlist.instances[number]
                inner_members, inner_parity, inner_problem = self.partition.chains[inner]
                if inner_problem:
                    problem = f"{name}: chain {inner} {inner_problem}"
                    break
                for flop, domain, inner_latches in inner_members:
                    mapped = frozenset().union(*(self.roots(pins.get(port)) for port in domain)) if domain else domain
                    members.append((f"{name}/{flop}", mapped, latches + inner_latches))
                    latches = ()
                parity ^= inner_parity
                net = pins.get(f"scan_out[{inner}]")
            if len(members) > limit:
                problem = "loops"
                break
        return members, parity, problem

    def trace(self):
        count = len([bit for bit in self.netlist.input_bits.values() if bit.startswith("scan_in[")])
        self.chains = {index: self.chain(index) for index in range(count)}
        return self.chains


def clock_name(register):
    for pattern, clock in GENERATED_CLOCKS.items():
        if re.search(pattern, register):
            return clock
    return register


def domain_text(domain):
    return "+".join(sorted(domain)) if domain else "none"


def run_simulation(binary, cycles, log):
    started = time.time()
    result = subprocess.run([binary, f"+cycles={cycles}"], capture_output=True, text=True)
    with open(log, "w") as handle:
        handle.write(result.stdout)
        handle.write(result.stderr)
    measured = defaultdict(dict)
    for line in result.stdout.splitlines():
        match = re.match(r"(\w+) chain (\d+) (?:delay (\d+)\s+(true|inverted)|no match, (.*))", line)
        if match:
            level, chain, delay, polarity, closest = match.groups()
            measured[level][int(chain)] = (int(delay), polarity) if delay else closest
    finished = "SCAN DONE" in result.stdout
    return measured, finished, time.time() - started


def chain_table(level, measured):
    """the level's chains against the shifted patterns, and what fails"""
    netlist = level.netlist
    scan_flops = {instance[0] for instance in netlist.instances if kind_of(instance[1]) == "scan"}
    plain_flops = [instance[0] for instance in netlist.instances if kind_of(instance[1]) == "flop"]
    chained = {name for members, _, _ in level.chains.values() for name, _, _ in members}
    failures = []
    lines = [f"{netlist.name}: {len(level.chains)} chains, {len(scan_flops)} scan flops of its own, "
             f"{len(plain_flops)} flops without scan",
             f"{'chain':>5} {'flops':>6} {'inv':>4} {'scan_out':>8} {'shifted':>14}  clock, last flop"]

    for index, (members, parity, problem) in sorted(level.chains.items()):
        inverters = parity ^ (len(members) % 2)
        polarity = "inverted" if parity else "true"
        result = measured.get(index)
        shown = f"{result[0]} {result[1]}" if isinstance(result, tuple) else "none"

        # clock domains in chain order, and the first change without a lockup latch
        clocks = []
        crossing = None
        for position, (name, domain, latches) in enumerate(members):
            text = domain_text(domain)
            if not clocks or clocks[-1] != text:
                if clocks and not latches and crossing is None:
                    crossing = f"{members[position - 1][0]} ({clocks[-1]}) to {name} ({text})"
                clocks.append(text)
        last = members[-1][0] if members else "-"
        lines.append(f"{index:>5} {len(members):>6} {inverters:>4} {polarity:>8} {shown:>14}  "
                     f"{' > '.join(clocks) or 'none'}, {last}")

        prefix = f"{netlist.name} chain {index}"
        if problem:
            failures.append(f"{prefix} {problem}")
            continue
        if not members:
            failures.append(f"{prefix} holds no flop")
        if result is None:
            failures.append(f"{prefix} was not simulated")
        elif isinstance(result, str):
            failures.append(f"{prefix} shifted no pattern to scan_out ({result})")
        elif result != (len(members), polarity):
            failures.append(f"{prefix} shifted with delay {result[0]} {result[1]}, "
                            f"the netlist gives {len(members)} {polarity}")
        if crossing:
            failures.append(f"{prefix} changes clock without a lockup latch: {crossing}")
        if any(not domain for _, domain, _ in members):
            failures.append(f"{prefix} holds a flop without a functional clock")
        if members and SYNC_FIRST_STAGE.search(members[-1][0]):
            failures.append(f"{prefix} ends on a synchronizer's first stage: {members[-1][0]}")

    loose = scan_flops - chained
    if loose:
        failures.append(f"{netlist.name}: {len(loose)} scan flops on no chain, such as {sorted(loose)[0]}")
    return lines, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="gf_chan netlist")
    parser.add_argument("--top", required=True, help="gf_rx netlist, with gf_chan as a cell")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--sim", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    started = time.time()
    ports = read_ports(arguments.models)
    partition = Level(Netlist(arguments.partition, ports))
    partition.trace()
    ports[partition.netlist.name] = partition.netlist.declared
    top = Level(Netlist(arguments.top, ports), partition)
    top.trace()
    traced = time.time() - started

    longest = max(len(members) for level in (partition, top) for members, _, _ in level.chains.values())
    cycles = longest + 256
    measured, finished, simulated = run_simulation(arguments.sim, cycles, arguments.report + ".sim.log")

    lines = []
    failures = []
    for level in (partition, top):
        level_lines, level_failures = chain_table(level, measured.get(level.netlist.name, {}))
        lines += level_lines + [""]
        failures += level_failures
    if not finished:
        failures.append("the simulation did not finish")

    lines.append(f"traced in {traced:.1f} s, {cycles} shift cycles simulated in {simulated:.1f} s")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"SCAN {'FAIL' if failures else 'PASS'}")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
