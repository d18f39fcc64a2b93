#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys
import time

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
CLOCK_PINS = {"CLK", "clk"}
SCAN_PINS = {"SI", "SE"}
BIASES = [(1, 1), (1, 2), (0, 2), (1, 3), (0, 3), (1, 5), (0, 5)]
BLOCK = 512
BLOCKS = 32
PATTERNS = BLOCK * BLOCKS
REUSE_CANDIDATES = 16
MASK = (1 << PATTERNS) - 1


def base_name(name):
    if name.startswith("$"):
        return name
    return name.split("$")[0]


def pin_bit(pin, index, width):
    return f"{pin}[{index}]" if width > 1 else pin


def random_word(key):
    # The same boundary signal gets the same patterns in both netlists. In each block of patterns every signal leans
    # towards 0 or 1 by its own draw, so that wide terms of mixed polarity (a step count at its limit while the
    # context is ready and not issuing) take both values.
    seed = hashlib.sha256(repr(key).encode()).digest()

    def uniform(bits):
        nonlocal seed
        word = 0
        while word.bit_length() < bits:
            seed = hashlib.sha256(seed).digest()
            word = (word << 256) | int.from_bytes(seed, "big")
        return word & ((1 << bits) - 1)

    word = 0
    for _ in range(BLOCKS):
        ones, depth = BIASES[uniform(8) % len(BIASES)]
        block = uniform(BLOCK)
        for _ in range(depth - 1):
            block = block | uniform(BLOCK) if ones else block & uniform(BLOCK)
        word = (word << BLOCK) | block
    return word & MASK


# Liberty functions: ! and ' invert, then ^, then * & or a space, then + |
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def operand():
        token = take()
        if token == "!":
            result = f"(~{operand()})"
        elif token == "(":
            result = f"({disjunction()})"
            take()
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "MASK"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def exclusive():
        result = operand()
        while peek() == "^":
            take()
            result = f"({result} ^ {operand()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {conjunction()})"
        return result

    expression = disjunction()
    return eval(f"lambda v: ({expression}) & MASK", {"MASK": MASK})


def read_functions(paths, wanted):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as channel:
            cell = None
            pin = None
            for line in channel:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell in wanted and pin is not None:
                    functions.setdefault(cell, {})[pin] = compile_function(match.group(1))
    return functions


class Netlist:
    def __init__(self, path, top, macros):
        self.macros = set(macros)
        with open(path) as channel:
            module = json.load(channel)["modules"][top]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.names = {}
        for name, net in module["netnames"].items():
            bits = net["bits"]
            offset = net.get("offset", 0)
            for index, bit in enumerate(bits):
                if not isinstance(bit, int):
                    continue
                label = f"{name}[{index + offset}]" if len(bits) > 1 else name
                if bit not in self.names or not net.get("hide_name", 0):
                    self.names[bit] = label
        self.drivers = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                width = len(port["bits"])
                for index, bit in enumerate(port["bits"]):
                    self.drivers[bit] = ("port", pin_bit(name, index, width))
        self.boundary = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                sys.exit(f"eco_diff: no pin directions for {name} ({cell['type']})")
            if not self.is_logic_type(cell["type"]):
                self.boundary[base_name(name)] = name
            for pin, bits in cell["connections"].items():
                if directions[pin] != "output":
                    continue
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        self.drivers[bit] = ("cell", name, pin, index, len(bits))
        self.loads = {}
        for cell in self.cells.values():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] != "output":
                    for bit in bits:
                        self.loads[bit] = self.loads.get(bit, 0) + 1
        self.port_bits = {bit for port in self.ports.values() if port["direction"] == "output" for bit in port["bits"]}
        self.values = {}

    def types(self):
        return {cell["type"] for cell in self.cells.values()}

    def inputs(self, name):
        cell = self.cells[name]
        return [(pin, bits) for pin, bits in sorted(cell["connections"].items())
                if cell["port_directions"][pin] != "output"]

    def is_logic_type(self, cell_type):
        return not SEQUENTIAL.match(cell_type) and cell_type not in self.macros

    def is_logic(self, name):
        return self.is_logic_type(self.cells[name]["type"])

    # every net's value over the random patterns, register outputs and inputs being the free variables
    def simulate(self, functions, word):
        self.values = {}
        for start in list(self.drivers):
            stack = [start]
            while stack:
                bit = stack[-1]
                if bit in self.values:
                    stack.pop()
                    continue
                driver = self.drivers.get(bit)
                if driver is None:
                    self.values[bit] = word(("undriven", self.names.get(bit, bit)))
                    stack.pop()
                    continue
                if driver[0] == "port":
                    self.values[bit] = word(driver)
                    stack.pop()
                    continue
                _, name, pin, index, width = driver
                if not self.is_logic(name):
                    self.values[bit] = word(("register", base_name(name), pin_bit(pin, index, width)))
                    stack.pop()
                    continue
                missing = [b for _, bits in self.inputs(name) for b in bits
                           if isinstance(b, int) and b not in self.values]
                if missing:
                    stack.extend(missing)
                    continue
                inputs = {}
                for input_pin, bits in self.inputs(name):
                    inputs[input_pin] = self.value(bits[0])
                cell_type = self.cells[name]["type"]
                if cell_type not in functions or pin not in functions[cell_type]:
                    sys.exit(f"eco_diff: no function for {cell_type} pin {pin}")
                self.values[bit] = functions[cell_type][pin](inputs)
                stack.pop()

    def term(self, bit):
        if not isinstance(bit, int):
            return ("const", "1" if bit == "1" else "0")
        driver = self.drivers.get(bit)
        if driver is None:
            return ("free", ("undriven", self.names.get(bit, bit)))
        if driver[0] == "port":
            return ("free", driver)
        _, name, pin, index, width = driver
        if not self.is_logic(name):
            return ("free", ("register", base_name(name), pin_bit(pin, index, width)))
        return ("net", bit)

    # the nets between a register input and the hold buffers in front of it, as the ECO finds them
    def buffer_chain(self, bit):
        nets = []
        for _ in range(16):
            if self.term(bit)[0] != "net" or self.loads.get(bit) != 1 or bit in self.port_bits:
                break
            name = self.drivers[bit][1]
            inputs = self.inputs(name)
            if not re.match(r"(BUF|HB)", self.cells[name]["type"]) or len(inputs) != 1 or len(inputs[0][1]) != 1:
                break
            nets.append(bit)
            bit = inputs[0][1][0]
        return nets

    def cone(self, bits):
        found = set()
        stack = [bit for bit in bits if isinstance(bit, int)]
        while stack:
            bit = stack.pop()
            if self.term(bit)[0] != "net":
                continue
            name = self.drivers[bit][1]
            if name in found:
                continue
            found.add(name)
            stack.extend(b for _, bits in self.inputs(name) for b in bits if isinstance(b, int))
        return found

    def value(self, bit):
        if bit == "1":
            return (1 << (2 * PATTERNS)) - 1
        if not isinstance(bit, int):
            return 0
        return self.values[bit]


def endpoints(netlist):
    found = {}
    for base, name in netlist.boundary.items():
        for pin, bits in netlist.inputs(name):
            if pin in CLOCK_PINS:
                continue
            for index, bit in enumerate(bits):
                found[(base, pin_bit(pin, index, len(bits)))] = bit
    for name, port in netlist.ports.items():
        if port["direction"] == "output":
            width = len(port["bits"])
            for index, bit in enumerate(port["bits"]):
                found[("port", pin_bit(name, index, width))] = bit
    return found


class Prover:
    # Every claim that two nets are equal is proven by Yosys's SAT on both netlists, cut at registers, macros and
    # ports. The cells are modelled from the Liberty files by Yosys itself, not by the simulation's parser.
    def __init__(self, netlists, liberty, yosys, stem, timeout):
        self.netlists = netlists
        self.liberty = liberty
        self.yosys = yosys
        self.stem = stem
        self.timeout = timeout

    def reference(self, side, bit, free, used):
        kind, item = self.netlists[side].term(bit)
        if kind == "const":
            return f"1'b{item}"
        if kind == "free":
            # a net without a driver is a variable of its own netlist
            if item[0] == "undriven":
                item = (*item, side)
            if item not in free:
                free[item] = f"v{len(free)}"
            return free[item]
        used[side].add(item)
        return f"{side}{item}"

    def write(self, pairs, path):
        free = {}
        used = {side: set() for side in self.netlists}
        body = []
        for side, netlist in self.netlists.items():
            cone = netlist.cone([bit for pair in pairs for pair_side, bit in pair if pair_side == side])
            for index, name in enumerate(sorted(cone)):
                cell = netlist.cells[name]
                pins = []
                for pin, bits in sorted(cell["connections"].items()):
                    if len(bits) != 1:
                        sys.exit(f"eco_diff: {name} ({cell['type']}) has a bus on pin {pin}")
                    bit = bits[0]
                    if cell["port_directions"][pin] == "output":
                        if isinstance(bit, int):
                            used[side].add(bit)
                            pins.append(f".{pin}({side}{bit})")
                    else:
                        pins.append(f".{pin}({self.reference(side, bit, free, used)})")
                body.append(f"  {cell['type']} {side}c{index} ({', '.join(pins)});")
        checks = []
        for index, ((side_a, bit_a), (side_b, bit_b)) in enumerate(pairs):
            first = self.reference(side_a, bit_a, free, used)
            second = self.reference(side_b, bit_b, free, used)
            checks.append(f"  \\$equiv e{index} (.A({first}), .B({second}), .Y(proof[{index}]));")
        with open(path, "w") as channel:
            inputs = "".join(f"input {name}, " for name in free.values())
            channel.write(f"module eco_proof({inputs}output [{len(pairs) - 1}:0] proof);\n")
            for side in self.netlists:
                for bit in sorted(used[side]):
                    channel.write(f"  wire {side}{bit};\n")
            channel.write("\n".join(body + checks) + "\n")
            channel.write("endmodule\n")

    # One Yosys run proves the pairs in order. A run that times out keeps the verdicts that it logged, the pair
    # that it was working on counts as undecided, and the rest go to a new run.
    def run(self, label, pairs):
        script = f"{self.stem}_{label}.ys"
        netlist = f"{self.stem}_{label}.v"
        log = f"{self.stem}_{label}.log"
        self.write(pairs, netlist)
        with open(script, "w") as channel:
            for path in self.liberty:
                channel.write(f"read_liberty -ignore_miss_func {path}\n")
            channel.write(f"read_verilog -icells {netlist}\n")
            channel.write("hierarchy -check -top eco_proof\n")
            channel.write("flatten\n")
            # only plain gates may stand between the cuts, so that no cell is a black box or keeps state
            channel.write("select -assert-none eco_proof/t:* eco_proof/t:$_*_ %d eco_proof/t:$equiv %d "
                          "eco_proof/t:$scopeinfo %d\n")
            channel.write("select -assert-none eco_proof/t:$_*DFF* eco_proof/t:$_*LATCH* %u eco_proof/t:$_SR_* %u\n")
            channel.write("equiv_simple\n")
            channel.write("equiv_status\n")
        try:
            with open(log, "w") as channel:
                result = subprocess.run(["stdbuf", "-oL", self.yosys, "-s", script], stdout=channel,
                                        stderr=subprocess.STDOUT, timeout=self.timeout)
            finished = True
        except subprocess.TimeoutExpired:
            finished = False
        except OSError as error:
            sys.exit(f"eco_diff: the proof cannot run: {error}")
        if finished and result.returncode:
            sys.exit(f"eco_diff: the proof stopped with an error, see {log}")

        verdicts = {}
        trying = None
        total = proven = unproven = None
        refuted = set()
        with open(log) as channel:
            for line in channel:
                match = re.search(r"Trying to prove \$equiv for \\proof(?: \[(\d+)\])?:", line)
                if match:
                    trying = int(match.group(1) or 0)
                if trying is not None and re.search(r"\bsuccess!\s*$", line):
                    verdicts[trying] = "equal"
                    trying = None
                elif trying is not None and re.search(r"\bfailed\.\s*$", line):
                    verdicts[trying] = "different"
                    trying = None
                match = re.match(r"Found (\d+) \$equiv cells in eco_proof:", line)
                if match:
                    total = int(match.group(1))
                match = re.match(r"\s*Of those cells (\d+) are proven and (\d+) are unproven\.", line)
                if match:
                    proven, unproven = int(match.group(1)), int(match.group(2))
                match = re.match(r"\s*Unproven \$equiv \\?e(\d+):", line)
                if match:
                    refuted.add(int(match.group(1)))
        if not finished:
            if trying is None:
                trying = min((index for index in range(len(pairs)) if index not in verdicts), default=None)
            if trying is not None:
                verdicts[trying] = "undecided"
            return verdicts, False
        if total != len(pairs) or proven is None or proven + unproven != total or len(refuted) != unproven:
            sys.exit(f"eco_diff: the proof's status does not account for its {len(pairs)} pairs, see {log}")
        for index in range(len(pairs)):
            if index in refuted:
                verdicts[index] = "different" if verdicts.get(index) == "different" else "undecided"
            elif verdicts.get(index, "equal") != "equal":
                sys.exit(f"eco_diff: pair {index} failed in the SAT log but counts as proven, see {log}")
            else:
                verdicts[index] = "equal"
        return verdicts, True

    def prove(self, label, pairs, attempts=4):
        verdicts = [None] * len(pairs)
        free = {}
        used = {side: set() for side in self.netlists}
        waiting = []
        for index, (first, second) in enumerate(pairs):
            if self.reference(*first, free, used) == self.reference(*second, free, used):
                verdicts[index] = "equal"
            else:
                waiting.append(index)
        start = time.time()
        for attempt in range(attempts):
            if not waiting:
                break
            found, finished = self.run(f"{label}_{attempt}" if attempt else label, [pairs[i] for i in waiting])
            for position, verdict in found.items():
                verdicts[waiting[position]] = verdict
            waiting = [index for index in waiting if verdicts[index] is None]
            if finished:
                break
            print(f"eco_diff: proof of the {label} timed out after {self.timeout} s, {len(waiting)} pairs left")
        for index in waiting:
            verdicts[index] = "undecided"
        counts = {verdict: verdicts.count(verdict) for verdict in ("equal", "different", "undecided")}
        print(f"eco_diff: {label}: {len(pairs)} pairs, {counts['equal']} proven equal, {counts['different']} "
              f"shown different, {counts['undecided']} undecided, in {time.time() - start:.0f} s")
        return verdicts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="the routed netlist of revision A as Yosys JSON")
    parser.add_argument("--after", required=True, help="the patched RTL's synthesized netlist as Yosys JSON")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--macros", nargs="*", default=[], help="cell types taken as registers at their pins")
    parser.add_argument("--nets", required=True, help="net names of the routed database, one a line")
    parser.add_argument("--ignore", nargs="*", default=[], help="output ports that scan insertion rewired")
    parser.add_argument("--force", nargs="*", default=[],
                        help="registers whose inputs count as changed even where the patterns show no difference")
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--proof-timeout", type=float, default=1800, help="seconds for each Yosys run of the proof")
    options = parser.parse_args()

    before = Netlist(options.before, options.top, options.macros)
    after = Netlist(options.after, options.top, options.macros)
    functions = read_functions(options.liberty, before.types() | after.types())
    with open(options.nets) as channel:
        routed_nets = set(line.rstrip("\n") for line in channel)

    def routed_name(name):
        for candidate in (name.replace("[", "\\[").replace("]", "\\]"), name):
            if candidate in routed_nets:
                return candidate
        return None

    ends_before = endpoints(before)
    ends_after = endpoints(after)
    new_registers = sorted(set(after.boundary) - set(before.boundary))
    removed_registers = sorted(set(before.boundary) - set(after.boundary))
    compared = []
    for key in sorted(ends_after):
        if key[0] == "port" and any(re.fullmatch(pattern.replace("*", ".*"), key[1]) for pattern in options.ignore):
            continue
        if key[0] != "port" and key[0] not in before.boundary:
            continue
        compared.append(key)

    def differences():
        found = 0
        for key in compared:
            if key not in ends_before:
                continue
            found |= before.value(ends_before[key]) ^ after.value(ends_after[key])
        return found

    # The first patterns are random. The second are drawn around the first ones in which any register input
    # differs, since a change shows only in the states where the new logic acts.
    for netlist in (before, after):
        netlist.simulate(functions, random_word)
    first = differences()
    positions = [index for index in range(PATTERNS) if first >> index & 1][:BLOCK]
    copies = PATTERNS // max(len(positions), 1)
    spread = sum(1 << (copy * len(positions)) for copy in range(copies))

    def second_word(key):
        if not positions:
            return random_word(("again", key))
        word = random_word(key)
        seed = random_word(("flip", key))
        picked = 0
        for index, position in enumerate(positions):
            picked |= (word >> position & 1) << index
        flips = seed & random_word(("flip", "second", key)) & random_word(("flip", "third", key))
        return ((picked * spread) ^ flips) & MASK

    first_values = {}
    for netlist in (before, after):
        first_values[id(netlist)] = netlist.values
        netlist.simulate(functions, second_word)
        netlist.values = {bit: first_values[id(netlist)][bit] | value << PATTERNS for bit, value in netlist.values.items()}
    everything = (1 << (2 * PATTERNS)) - 1
    def forced(key):
        return any(re.fullmatch(pattern.replace("*", ".*"), key[0]) for pattern in options.force)

    print(f"eco_diff: {len(positions)} of the first patterns show a change, each drawn {copies} times again")

    # The patterns only find differences and candidates. An input that they show unchanged is changed unless the
    # proof says otherwise.
    prover = Prover({"b": before, "a": after}, options.liberty, options.yosys, os.path.splitext(options.out)[0] + "_proof",
                    options.proof_timeout)
    shown = [key for key in compared
             if key not in ends_before or forced(key) or before.value(ends_before[key]) != after.value(ends_after[key])]
    candidates = [key for key in compared if key not in shown]
    verdicts = prover.prove("inputs", [(("b", ends_before[key]), ("a", ends_after[key])) for key in candidates])
    unproven = {key for key, verdict in zip(candidates, verdicts) if verdict != "equal"}
    changed = [key for key in compared if key in shown or key in unproven]
    print(f"eco_diff: {len(shown)} register inputs and outputs differ in the patterns, {len(unproven)} more fail "
          f"the proof, {len(candidates) - len(unproven)} are proven unchanged")

    # A net of revision A with the same patterns is a candidate for reuse. A net that reads a register to be removed
    # is not, since it would lose its driver, and neither is a net behind the hold buffers of a changed input, which
    # will carry the new function.
    removed = set(removed_registers)
    rewired = set()
    for key in changed:
        if key in ends_before:
            rewired.update(before.buffer_chain(ends_before[key]))

    def reads_removed(bit):
        for name in before.cone([bit]):
            for _, bits in before.inputs(name):
                for input_bit in bits:
                    kind, item = before.term(input_bit)
                    if kind == "free" and item[0] == "register" and item[1] in removed:
                        return True
        return False

    reusable = {}
    for bit, value in before.values.items():
        driver = before.drivers.get(bit)
        if driver is None or driver[0] != "cell" or not before.is_logic(driver[1]) or bit in rewired:
            continue
        name = routed_name(before.names.get(bit, ""))
        if name is not None and len(reusable.setdefault(value, [])) < REUSE_CANDIDATES:
            if not removed or not reads_removed(bit):
                reusable[value].append((bit, name))

    # every net that the copy can reach is checked against its candidates and against constants
    roots = [ends_after[key] for key in changed]
    for base in new_registers:
        roots.extend(bit for _, bits in after.inputs(after.boundary[base]) for bit in bits)
    obligations = []
    for name in sorted(after.cone(roots)):
        for pin, bits in after.cells[name]["connections"].items():
            if after.cells[name]["port_directions"][pin] != "output":
                continue
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                value = after.values[bit]
                for before_bit, routed in reusable.get(value, []):
                    obligations.append((bit, ("b", before_bit), routed))
                if value in (0, everything):
                    obligations.append((bit, ("b", "1" if value else "0"), None))
    verdicts = prover.prove("reuse", [(first, ("a", bit)) for bit, first, _ in obligations])
    reused = {}
    constant = {}
    for (bit, first, routed), verdict in zip(obligations, verdicts):
        if verdict != "equal":
            continue
        if routed is not None:
            reused.setdefault(bit, routed)
        else:
            constant[bit] = first[1]

    if not changed and not new_registers and not removed_registers:
        sys.exit("eco_diff: no register input differs between the netlists")
    cells = {}
    nets = {}
    lines = []
    taken = {}

    def net_of(bit):
        if bit not in nets:
            nets[bit] = f"{options.prefix}_net_{len(nets)}"
        return nets[bit]

    def source(bit):
        if not isinstance(bit, int):
            return ["const", "1" if bit == "1" else "0"]
        driver = after.drivers.get(bit)
        if driver is None:
            sys.exit(f"eco_diff: {after.names.get(bit, bit)} has no driver in the patched netlist")
        if driver[0] == "port":
            return ["port", driver[1]]
        _, name, pin, index, width = driver
        if not after.is_logic(name):
            return ["register", base_name(name), pin_bit(pin, index, width)]
        if bit in reused:
            taken[bit] = reused[bit]
            return ["net", reused[bit]]
        if bit in constant:
            return ["const", constant[bit]]
        copy(name)
        return ["new", net_of(bit)]

    def copy(name):
        if name in cells:
            return
        cells[name] = f"{options.prefix}_cell_{len(cells)}"
        cell = after.cells[name]
        connections = []
        for pin, bits in sorted(cell["connections"].items()):
            for index, bit in enumerate(bits):
                label = pin_bit(pin, index, len(bits))
                if cell["port_directions"][pin] == "output":
                    if isinstance(bit, int):
                        connections.append([label, "new", net_of(bit)])
                else:
                    connections.append([label, *source(bit)])
        lines.append(["cell", cells[name], cell["type"], connections])

    for base in new_registers:
        name = after.boundary[base]
        connections = []
        for pin, bits in sorted(after.cells[name]["connections"].items()):
            for index, bit in enumerate(bits):
                label = pin_bit(pin, index, len(bits))
                if after.cells[name]["port_directions"][pin] == "output":
                    if isinstance(bit, int):
                        connections.append([label, "new", net_of(bit)])
                else:
                    connections.append([label, *source(bit)])
        lines.append(["register", base, after.cells[name]["type"], connections])
    for base, pin in changed:
        bit = ends_after[(base, pin)]
        lines.append(["output" if base == "port" else "endpoint", base, pin, *source(bit)])
    for base in removed_registers:
        lines.append(["remove", base])

    def tcl(item):
        if isinstance(item, list):
            return "{" + " ".join(tcl(part) for part in item) + "}"
        text = str(item)
        return "{" + text + "}" if re.search(r"[\s\\\[\]{}$\";]", text) else text

    with open(options.out, "w") as channel:
        for line in lines:
            channel.write(" ".join(tcl(part) for part in line) + "\n")
    print(f"eco_diff: {len(changed)} register inputs and outputs changed, {len(new_registers)} registers added, "
          f"{len(removed_registers)} removed, {len(cells)} cells to copy, {len(set(taken.values()))} nets reused")


if __name__ == "__main__":
    main()
