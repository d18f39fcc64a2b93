#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from pathlib import Path


class NetlistError(Exception):
    pass


# liberty

def liberty_lines(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        pending = ""
        for line in handle:
            line = line.rstrip("\n")
            if line.endswith("\\"):
                pending += line[:-1]
                continue
            yield pending + line
            pending = ""


GROUP_OPEN = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        stack = []
        cell = None
        group = None
        for line in liberty_lines(path):
            opened = GROUP_OPEN.match(line)
            if opened:
                kind, name = opened.group(1), opened.group(2).replace('"', "").strip()
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = None
                    if name in wanted and name not in cells:
                        cell = {"name": name, "pins": {}, "ff": None, "latch": None, "statetable": False, "icg": None}
                        cells[name] = cell
                elif cell is not None and len(stack) == 3:
                    if kind == "pin":
                        group = cell["pins"].setdefault(name, {})
                    elif kind in ("ff", "latch"):
                        variables = [part.strip() for part in name.split(",")]
                        group = {"variables": variables}
                        cell[kind] = group
                    elif kind == "statetable":
                        cell["statetable"] = True
                        group = None
                    else:
                        group = None
                if line.rstrip().endswith("}"):
                    stack.pop()
                continue
            if line.strip().startswith("}"):
                if stack:
                    stack.pop()
                if len(stack) < 3:
                    group = None
                if len(stack) < 2:
                    cell = None
                continue
            if cell is None:
                continue
            attribute = ATTRIBUTE.match(line)
            if not attribute:
                continue
            key, value = attribute.group(1), attribute.group(2).strip()
            if len(stack) == 2 and key == "clock_gating_integrated_cell":
                cell["icg"] = value
            elif len(stack) == 3 and group is not None:
                group[key] = value
    return cells


# boolean functions of liberty, as token lists

TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(\S))")


def function_tokens(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            break
        position = match.end()
        if match.group(1):
            tokens.append(("name", match.group(1)))
        elif match.group(2):
            tokens.append(("const", match.group(2)))
        elif match.group(3):
            symbol = match.group(3)
            if symbol not in "!*&+|^()":
                raise NetlistError(f"unsupported symbol {symbol!r} in function {text!r}")
            tokens.append(("op", symbol))
    # juxtaposition is an AND in liberty
    result = []
    for token in tokens:
        if result:
            left = result[-1]
            ends_operand = left[0] in ("name", "const") or left == ("op", ")")
            starts_operand = token[0] in ("name", "const") or token in (("op", "("), ("op", "!"))
            if ends_operand and starts_operand:
                result.append(("op", "*"))
        result.append(token)
    return result


# precedence of liberty: inversion, then XOR, then AND, then OR
def function_tree(text):
    tokens = function_tokens(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", "")

    def binary(operators, operand, kind):
        nonlocal position
        node = operand()
        while peek()[0] == "op" and peek()[1] in operators:
            position += 1
            node = (kind, node, operand())
        return node

    def unary():
        nonlocal position
        token = peek()
        position += 1
        if token == ("op", "!"):
            return ("not", unary())
        if token[0] in ("name", "const"):
            return token
        if token == ("op", "("):
            node = disjunction()
            if peek() != ("op", ")"):
                raise NetlistError(f"unbalanced parentheses in function {text!r}")
            position += 1
            return node
        raise NetlistError(f"unexpected {token[1]!r} in function {text!r}")

    def exclusive():
        return binary("^", unary, "xor")

    def conjunction():
        return binary("*&", exclusive, "and")

    def disjunction():
        return binary("+|", conjunction, "or")

    tree = disjunction()
    if position != len(tokens):
        raise NetlistError(f"unparsed rest of function {text!r}")
    return tree


def function_names(text):
    names = set()

    def walk(node):
        if node[0] == "name":
            names.add(node[1])
        elif node[0] != "const":
            for child in node[1:]:
                walk(child)

    walk(function_tree(text))
    return names


def function_verilog(text, rename=None):
    rename = rename or {}
    symbols = {"and": " & ", "or": " | ", "xor": " ^ "}

    def emit(node):
        if node[0] == "name":
            return rename.get(node[1], node[1])
        if node[0] == "const":
            return "1'b" + node[1]
        if node[0] == "not":
            return "~" + emit(node[1])
        return "(" + emit(node[1]) + symbols[node[0]] + emit(node[2]) + ")"

    return emit(function_tree(text))


def function_value(text, values):
    def value(node):
        if node[0] == "name":
            if node[1] not in values:
                raise NetlistError(f"function {text!r} uses {node[1]}, which has no value")
            return bool(values[node[1]])
        if node[0] == "const":
            return node[1] == "1"
        if node[0] == "not":
            return not value(node[1])
        left, right = value(node[1]), value(node[2])
        return {"and": left and right, "or": left or right, "xor": left != right}[node[0]]

    return value(function_tree(text))


def input_pins(cell):
    return sorted(name for name, pin in cell["pins"].items() if pin.get("direction") == "input")


def output_pins(cell):
    return sorted(name for name, pin in cell["pins"].items() if pin.get("direction") == "output")


# a scan flop passes SI or its inverse to its output while SE is high, whatever D is
def scan_polarity(cell):
    ff = cell["ff"]
    if ff is None or "SI" not in cell["pins"] or "SE" not in cell["pins"]:
        return None
    outputs = output_pins(cell)
    if len(outputs) != 1:
        return None
    first = ff["variables"][0]
    polarity = set()
    for data in (0, 1):
        for scan_in in (0, 1):
            values = {pin: 0 for pin in input_pins(cell)}
            values.update({"SE": 1, "SI": scan_in, "D": data})
            state = function_value(ff["next_state"], values)
            output = function_value(cell["pins"][outputs[0]]["function"], {first: state})
            polarity.add(int(output) ^ scan_in)
    if len(polarity) != 1:
        raise NetlistError(f"{cell['name']} does not pass SI to {outputs[0]} while SE is high")
    return {"output": outputs[0], "inverts": polarity.pop()}


# a buffer or inverter: one input, one output that follows it
def follower_polarity(cell):
    inputs = input_pins(cell)
    outputs = output_pins(cell)
    if cell["ff"] or cell["latch"] or cell["icg"] or len(inputs) != 1 or len(outputs) != 1:
        return None
    function = cell["pins"][outputs[0]].get("function")
    if function is None:
        return None
    low = function_value(function, {inputs[0]: 0})
    high = function_value(function, {inputs[0]: 1})
    if low == high:
        return None
    return {"input": inputs[0], "output": outputs[0], "inverts": int(low)}


def clock_gate_pins(cell):
    pins = {}
    for name, pin in cell["pins"].items():
        for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
            if pin.get(role) == "true":
                pins[role] = name
    return pins


def cell_model(cell):
    name = cell["name"]
    inputs = input_pins(cell)
    outputs = output_pins(cell)
    lines = [f"module {name} ({', '.join(inputs + outputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]

    if cell["icg"]:
        if cell["icg"] != "latch_posedge_precontrol":
            raise NetlistError(f"{name}: clock gate of kind {cell['icg']} has no model")
        pins = clock_gate_pins(cell)
        if set(pins) != {"clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"}:
            raise NetlistError(f"{name}: clock gate pins not found")
        clock = pins["clock_gate_clock_pin"]
        lines += [
            "  reg enable_latch;",
            "  always_latch begin",
            f"    if (!{clock}) begin",
            f"      enable_latch = {pins['clock_gate_enable_pin']} | {pins['clock_gate_test_pin']};",
            "    end",
            "  end",
            f"  assign {pins['clock_gate_out_pin']} = {clock} & enable_latch;",
            "endmodule",
        ]
        return "\n".join(lines)

    if cell["latch"] or cell["statetable"]:
        raise NetlistError(f"{name}: latch and state-table cells have no model")

    rename = {}
    if cell["ff"]:
        ff = cell["ff"]
        first, second = ff["variables"][0], ff["variables"][1]
        state = "state_" + first
        rename[first] = state
        for pin in outputs:
            if second in function_names(cell["pins"][pin].get("function", "")):
                raise NetlistError(f"{name}: output {pin} uses the inverted state {second}")
        clock = ff["clocked_on"].strip()
        match = re.fullmatch(r"(!?)\s*(\w+)", clock)
        if not match:
            raise NetlistError(f"{name}: clock {clock!r} has no model")
        edges = [("negedge " if match.group(1) else "posedge ") + match.group(2)]
        branches = []
        for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if key not in ff:
                continue
            match = re.fullmatch(r"(!?)\s*\(?\s*(\w+)\s*\)?", ff[key].strip())
            if not match:
                raise NetlistError(f"{name}: {key} {ff[key]!r} has no model")
            edges.append(("negedge " if match.group(1) else "posedge ") + match.group(2))
            branches.append((key, f"{match.group(1)}{match.group(2)}", value))
        if len(branches) == 2:
            both = ff.get("clear_preset_var1", "")
            if both == "H":
                branches.reverse()
            elif both != "L":
                raise NetlistError(f"{name}: clear_preset_var1 {both!r} has no model")
        lines.append(f"  reg {state};")
        lines.append(f"  always @({' or '.join(edges)}) begin")
        keyword = "if"
        for _, condition, value in branches:
            lines.append(f"    {keyword} ({condition}) {state} <= {value};")
            keyword = "else if"
        next_state = function_verilog(ff["next_state"])
        if branches:
            lines.append(f"    else {state} <= {next_state};")
        else:
            lines.append(f"    {state} <= {next_state};")
        lines.append("  end")

    for pin in outputs:
        function = cell["pins"][pin].get("function")
        if function is None:
            raise NetlistError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {function_verilog(function, rename)};")
    lines.append("endmodule")
    return "\n".join(lines)


# verilog netlists as OpenROAD writes them

VERILOG_TOKEN = re.compile(
    r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(.))", re.S)


def verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    position = 0
    while True:
        match = VERILOG_TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        if match.group(1):
            tokens.append(("escaped", match.group(1)))
        elif match.group(2):
            tokens.append(("name", match.group(2)))
        elif match.group(3):
            tokens.append(("based", match.group(3)))
        elif match.group(4):
            tokens.append(("number", match.group(4)))
        elif match.group(5).strip():
            tokens.append(("symbol", match.group(5)))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.assigns = []


def based_bits(text):
    size, rest = text.split("'")
    base, digits = rest[0].lower(), rest[1:].replace("_", "")
    width = int(size)
    if base != "b":
        value = int(digits, {"h": 16, "d": 10, "o": 8}[base])
        digits = format(value, "b")
    digits = digits.rjust(width, "0")[-width:]
    return [f"const{digit}" for digit in digits]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", "")

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def expect(self, value):
        token = self.take()
        if token[1] != value:
            raise NetlistError(f"expected {value!r}, found {token[1]!r} at token {self.position}")
        return token

    def range(self):
        self.expect("[")
        high = int(self.take()[1])
        low = high
        if self.peek()[1] == ":":
            self.take()
            low = int(self.take()[1])
        self.expect("]")
        return high, low

    def bits(self, module):
        token = self.peek()
        if token[1] == "{":
            self.take()
            bits = []
            while True:
                bits += self.bits(module)
                if self.peek()[1] == ",":
                    self.take()
                    continue
                self.expect("}")
                return bits
        if token[0] == "based":
            self.take()
            return based_bits(token[1])
        if token[0] == "escaped":
            self.take()
            return [token[1]]
        if token[0] == "name":
            self.take()
            name = token[1]
            if self.peek()[1] == "[":
                high, low = self.range()
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            if name in module.vectors:
                high, low = module.vectors[name]
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            return [name]
        raise NetlistError(f"unexpected {token[1]!r} in a connection")


def read_netlist(path):
    parser = Parser(verilog_tokens(Path(path).read_text()))
    modules = {}
    while parser.peek()[0] != "end":
        if parser.take()[1] != "module":
            continue
        module = Module(parser.take()[1])
        modules[module.name] = module
        parser.expect("(")
        while parser.peek()[1] != ")":
            token = parser.take()
            if token[0] in ("name", "escaped"):
                module.port_order.append(token[1])
        parser.expect(")")
        parser.expect(";")
        while True:
            token = parser.take()
            keyword = token[1]
            if keyword == "endmodule":
                break
            if token[0] == "end":
                raise NetlistError(f"{module.name} has no endmodule")
            if keyword in ("input", "output", "inout", "wire"):
                vector = None
                if parser.peek()[1] == "[":
                    vector = parser.range()
                while True:
                    name = parser.take()[1]
                    if vector:
                        module.vectors[name] = vector
                    if keyword != "wire":
                        module.ports[name] = (keyword, vector)
                    if parser.peek()[1] == ",":
                        parser.take()
                        continue
                    parser.expect(";")
                    break
            elif keyword == "assign":
                left = parser.bits(module)
                parser.expect("=")
                right = parser.bits(module)
                parser.expect(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
                module.assigns += list(zip(left, right))
            elif token[0] in ("name", "escaped"):
                master = keyword
                instance = parser.take()[1]
                parser.expect("(")
                connections = {}
                while parser.peek()[1] != ")":
                    parser.expect(".")
                    pin = parser.take()[1]
                    parser.expect("(")
                    bits = [] if parser.peek()[1] == ")" else parser.bits(module)
                    parser.expect(")")
                    connections[pin] = bits
                    if parser.peek()[1] == ",":
                        parser.take()
                parser.expect(")")
                parser.expect(";")
                module.instances.append((master, instance, connections))
            else:
                raise NetlistError(f"unexpected {keyword!r} in {module.name}")
    return modules


def port_bits(name, vector):
    if not vector:
        return [name]
    high, low = vector
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


# headers of block models: ANSI modules or netlists
def block_ports(path, name):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(r"\bmodule\s+" + re.escape(name) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        return None
    ports = {}
    order = []
    for direction, high, low, names in re.findall(
            r"\b(input|output|inout)\b\s*(?:logic|wire|reg)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([A-Za-z_][\w\s,]*?)\s*[;,)]",
            match.group(1)):
        for port in re.split(r"\s*,\s*", names.strip()):
            if port and port not in ports:
                ports[port] = (direction, (int(high), int(low)) if high else None)
                order.append(port)
    return ports, order


def stub_model(name, ports, order):
    lines = [f"module {name} ({', '.join(order)});"]
    for port in order:
        direction, vector = ports[port]
        width = f" [{vector[0]}:{vector[1]}]" if vector else ""
        lines.append(f"  {direction}{width} {port};")
    for port in order:
        if ports[port][0] == "output":
            lines.append(f"  assign {port} = '0;")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    arguments = argparse.ArgumentParser()
    arguments.add_argument("--netlist", required=True)
    arguments.add_argument("--out", required=True)
    arguments.add_argument("--liberty", nargs="+", required=True)
    arguments.add_argument("--model", nargs="*", default=[])
    arguments.add_argument("--stub", nargs="*", default=[], help="MODULE=FILE, a block whose outputs are held low")
    arguments.add_argument("--clock", nargs="+", required=True)
    arguments.add_argument("--high", nargs="*", default=[])
    arguments.add_argument("--chains", type=int, help="chains of this level's own, every scan output if not given")
    arguments.add_argument("--chain-clock", nargs="*", default=[], help="CHAIN=PORT")
    arguments.add_argument("--max-length", type=int, required=True)
    options = arguments.parse_args()

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    errors = []

    modules = read_netlist(options.netlist)
    if len(modules) != 1:
        raise NetlistError(f"{options.netlist} holds {len(modules)} modules, not one")
    top = next(iter(modules.values()))
    masters = {master for master, _, _ in top.instances}

    # models of the blocks
    blocks = {}
    for path in options.model:
        for name in re.findall(r"\bmodule\s+(\w+)", Path(path).read_text()):
            found = block_ports(path, name)
            blocks[name] = {"ports": found[0], "stub": None}
    stubs = []
    for item in options.stub:
        name, path = item.split("=", 1)
        found = block_ports(path, name)
        if found is None:
            raise NetlistError(f"no module {name} in {path}")
        blocks[name] = {"ports": found[0], "stub": True}
        if name in masters:
            stubs.append(stub_model(name, *found))

    cells = read_liberty(options.liberty, masters - set(blocks))
    missing = sorted(masters - set(blocks) - set(cells))
    if missing:
        raise NetlistError(f"no liberty cell or model for {', '.join(missing)}")
    models = [cell_model(cells[name]) for name in sorted(cells)]
    scan_kind = {name: scan_polarity(cell) for name, cell in cells.items()}
    follower_kind = {name: follower_polarity(cell) for name, cell in cells.items()}
    (out / "cells.sv").write_text("\n\n".join(models) + "\n")
    (out / "stubs.sv").write_text("\n\n".join(stubs) + "\n")

    # connectivity
    def pin_direction(master, pin):
        if master in cells:
            return cells[master]["pins"].get(pin, {}).get("direction")
        return blocks[master]["ports"].get(pin, (None, None))[0]

    drivers = {}
    for master, instance, connections in top.instances:
        for pin, bits in connections.items():
            direction = pin_direction(master, pin)
            if direction is None:
                raise NetlistError(f"{instance} ({master}) has no pin {pin}")
            if master in blocks:
                vector = blocks[master]["ports"][pin][1]
                names = port_bits(pin, vector)
            else:
                names = [pin]
            if len(names) != len(bits):
                raise NetlistError(f"{instance}.{pin} joins {len(bits)} bits to {len(names)}")
            if direction != "output":
                continue
            for name, bit in zip(names, bits):
                if bit in drivers:
                    raise NetlistError(f"{bit} has two drivers")
                drivers[bit] = (master, instance, name, connections)
    aliases = dict(top.assigns)
    input_ports = {}
    for port, (direction, vector) in top.ports.items():
        if direction == "input":
            for bit in port_bits(port, vector):
                input_ports[bit] = port

    # clock port behind a clock pin, through buffers, inverters and clock gates
    clock_memo = {}

    def clock_root(net):
        trail = []
        while True:
            if net in clock_memo:
                root = clock_memo[net]
                break
            trail.append(net)
            if net in input_ports:
                root = net
                break
            if net in aliases:
                net = aliases[net]
                continue
            if net not in drivers or len(trail) > 256:
                root = None
                break
            master, instance, _, connections = drivers[net]
            cell = cells.get(master)
            follower = follower_kind.get(master)
            if cell and cell["icg"]:
                net = connections[clock_gate_pins(cell)["clock_gate_clock_pin"]][0]
            elif follower:
                net = connections[follower["input"]][0]
            else:
                root = None
                break
        for item in trail:
            clock_memo[item] = root
        return root

    # chains, traced back from each scan output
    scan_flops = {}
    for master, instance, connections in top.instances:
        if scan_kind.get(master):
            scan_flops[instance] = (master, connections)
    if "scan_out" not in top.ports or "scan_in" not in top.ports:
        raise NetlistError(f"{top.name} has no scan_in or scan_out")
    scan_width = len(port_bits("scan_out", top.ports["scan_out"][1]))
    chain_clock = dict(item.split("=", 1) for item in options.chain_clock)
    if options.chains is None:
        options.chains = scan_width

    chains = []
    blocked = []
    seen = {}
    for index in range(scan_width):
        net = f"scan_out[{index}]"
        flops = []
        inverts = 0
        visited = set()
        start = None
        problem = None
        while True:
            if net in visited:
                problem = f"loops at {net}"
                break
            visited.add(net)
            if net in input_ports:
                start = net
                break
            if net in aliases:
                net = aliases[net]
                continue
            if net.startswith("const"):
                problem = f"is tied to {net[-1]} behind {len(flops)} flops"
                break
            if net not in drivers:
                problem = f"meets undriven net {net} behind {len(flops)} flops"
                break
            master, instance, pin, connections = drivers[net]
            if master in blocks:
                problem = f"block {instance} ({master}) pin {pin}"
                break
            cell = cells[master]
            scan = scan_kind[master]
            follower = follower_kind[master]
            if scan and pin == scan["output"]:
                flops.append(instance)
                inverts ^= scan["inverts"]
                net = connections["SI"][0]
            elif follower:
                inverts ^= follower["inverts"]
                net = connections[follower["input"]][0]
            elif not input_pins(cell):
                problem = f"is tied off by {instance} ({master}) behind {len(flops)} flops"
                break
            else:
                problem = f"meets {instance} ({master}) pin {pin}, neither a scan flop nor a buffer or inverter"
                break
        if problem and problem.startswith("block ") and not flops:
            blocked.append((index, problem))
            continue
        flops.reverse()
        clocks = sorted({str(clock_root(scan_flops[flop][1]["CLK"][0])) for flop in flops})
        chain = {"index": index, "flops": flops, "inverts": inverts, "start": start, "clocks": clocks}
        chains.append(chain)
        if problem:
            errors.append(f"chain {index} {problem}")
        elif start != f"scan_in[{index}]":
            errors.append(f"chain {index} starts at {start}, not at scan_in[{index}]")
        if len(flops) > options.max_length:
            errors.append(f"chain {index} holds {len(flops)} flops, more than {options.max_length}")
        if len(clocks) != 1:
            errors.append(f"chain {index} holds flops of clocks {', '.join(clocks)}")
        expected = chain_clock.get(str(index))
        if expected and clocks != [expected]:
            errors.append(f"chain {index} is clocked by {', '.join(clocks)}, not {expected}")
        for flop in flops:
            if flop in seen:
                errors.append(f"{flop} is on chains {seen[flop]} and {index}")
            seen[flop] = index

    if [chain["index"] for chain in chains] != list(range(options.chains)):
        errors.append(f"scan outputs {[chain['index'] for chain in chains]} lead to chains, expected 0 to {options.chains - 1}")
    off_chain = sorted(set(scan_flops) - set(seen))
    if off_chain:
        errors.append(f"{len(off_chain)} scan flops are on no chain, first {off_chain[0]}")
    other_flops = sorted(instance for master, instance, _ in top.instances
                         if master in cells and (cells[master]["ff"] or cells[master]["latch"]) and instance not in scan_flops)

    # wrapper that holds the test pins
    held = {}
    for port in options.clock:
        held[port] = "clock"
    for port in options.high:
        held[port] = "1'b1"
    for port in list(held) + ["scan_in", "scan_out"]:
        if port not in top.ports:
            raise NetlistError(f"{top.name} has no port {port}")
    lines = [
        "module scan_dut (",
        "  input  logic clock,",
        f"  input  logic [{scan_width - 1}:0] scan_in,",
        f"  output logic [{scan_width - 1}:0] scan_out",
        ");",
        "",
        f"  {top.name} dut ("]
    connections = []
    for port in top.port_order:
        direction, vector = top.ports[port]
        if port in held:
            connections.append(f"    .{port}({held[port]})")
        elif port in ("scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif direction == "input":
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}()")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    (out / "scan_dut.sv").write_text("\n".join(lines))

    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    count = max(len(chains), 1)
    lengths = [len(chain["flops"]) for chain in chains] or [0]
    package = [
        "package scan_chains;",
        f"  localparam int PORTS = {scan_width};",
        f"  localparam int CHAINS = {count};",
        f"  localparam int MAX_LENGTH = {max(lengths)};",
        f"  localparam int PORT [CHAINS] = {array([chain['index'] for chain in chains] or [0])};",
        f"  localparam int LENGTH [CHAINS] = {array(lengths)};",
        f"  localparam bit INVERTS [CHAINS] = {array([chain['inverts'] for chain in chains] or [0])};",
        "endpackage",
        "",
    ]
    (out / "scan_chains.sv").write_text("\n".join(package))

    report = [f"netlist {options.netlist}", f"module {top.name}, {len(top.instances)} instances"]
    for chain in chains:
        report.append(f"TRACE chain={chain['index']} start={chain['start']} length={len(chain['flops'])} "
                      f"inverts={chain['inverts']} clock={','.join(chain['clocks'])}")
    for index, problem in blocked:
        report.append(f"BLOCK chain={index} {problem.split(' pin ')[0].replace('block ', '')}")
    report.append(f"scan flops {len(scan_flops)}, on chains {len(seen)}, other sequential cells {len(other_flops)}")
    for instance in other_flops:
        report.append(f"  {instance}")
    for error in errors:
        report.append(f"ERROR {error}")
    report.append(f"TRACE {'PASS' if not errors else 'FAIL'} chains={len(chains)} errors={len(errors)}")
    (out / "chains.txt").write_text("\n".join(report) + "\n")
    print("\n".join(line for line in report if not line.startswith("BLOCK") and not line.startswith("  ")))
    return 1 if errors else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print(f"ERROR {type(error).__name__}: {error}")
        sys.exit(2)
