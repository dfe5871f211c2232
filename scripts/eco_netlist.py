import gzip
import re

import numpy


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def braced(text, start):
    depth = 1
    index = start
    while depth:
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        index += 1
    return text[start:index - 1]


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.buses = {}
        self.sequential = False
        self.macro = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            body = braced(text, match.end())
            cell = Cell(match.group(1))
            cell.sequential = bool(re.search(r"\b(ff|latch|clock_gating_integrated_cell|statetable)\s*[\(:]", body))
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                bus_body = braced(body, bus.end())
                direction = re.search(r"direction\s*:\s*\"?(\w+)", bus_body)
                cell.buses[bus.group(1)] = direction.group(1) if direction else "input"
                cell.macro = True
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = braced(body, pin.end())
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                direction = direction.group(1) if direction else None
                if direction == "input":
                    cell.inputs.append(pin.group(1))
                elif direction == "output":
                    cell.outputs[pin.group(1)] = function.group(1) if function else None
            if re.search(r"\bis_macro_cell\s*:\s*true", body):
                cell.macro = True
            cells[cell.name] = cell
    return cells


# liberty function strings as expressions on numpy bit vectors
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[()!'*&+|^])")


def compile_function(text, pins):
    tokens = FUNCTION_TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(~{primary()})"
        if token == "(":
            inner = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            result = f"({inner})"
        elif token in ("0", "1"):
            result = "zero" if token == "0" else "one"
        else:
            if token not in pins:
                raise ValueError(f"function {text} names {token}")
            result = f"v[{pins.index(token)}]"
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def product():
        result = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {primary()})"
        return result

    def exclusive():
        result = product()
        while peek() == "^":
            take()
            result = f"({result} ^ {product()})"
        return result

    def expression():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {exclusive()})"
        return result

    body = expression()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text}")
    return eval(f"lambda v, zero, one: {body}")


def clean(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].strip()
    return net


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        text = read_text(path)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for statement in text.split(";"):
            self.statement(statement.strip())
        self.drivers = {}
        self.loads = {}
        for name, (cell_name, pins) in self.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                raise SystemExit(f"eco: no library cell {cell_name} for {name}")
            for pin, net in pins.items():
                nets = net if isinstance(net, list) else [net]
                direction = "output" if pin in cell.outputs else cell.buses.get(pin, "input")
                for bit, single in enumerate(reversed(nets)):
                    if single is None:
                        continue
                    key = (name, pin if not isinstance(net, list) else f"{pin}[{bit}]")
                    if direction == "output":
                        if single in self.drivers:
                            raise SystemExit(f"eco: net {single} has two drivers")
                        self.drivers[single] = key
                    else:
                        self.loads.setdefault(single, []).append(key)

    def statement(self, text):
        if not text:
            return
        if text.startswith("endmodule"):
            text = text[len("endmodule"):].strip()
            if not text:
                return
        head = text.split(None, 1)[0]
        if head in ("module", "wire"):
            return
        if head in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)", text, re.S)
            for name in match.group(5).split(","):
                name = clean(name)
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = head
                else:
                    self.ports[name] = head
            return
        if head == "assign":
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)", text, re.S)
            self.aliases[clean(match.group(1))] = clean(match.group(2))
            return
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", text, re.S)
        if not match:
            raise SystemExit(f"eco: unparsed netlist statement: {text[:100]}")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", match.group(3)):
            value = pin.group(2).strip()
            if value.startswith("{"):
                pins[pin.group(1)] = [clean(part) for part in value[1:-1].split(",")]
            else:
                pins[pin.group(1)] = clean(value) if value else None
        self.instances[clean(match.group(2))] = (match.group(1), pins)

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def leaf(self, net):
        # a register, a macro, a primary input or a constant ends a cone
        net = self.resolve(net)
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            return "constant"
        driver = self.drivers.get(net)
        if driver is None:
            return "input"
        cell = self.cells[self.instances[driver[0]][0]]
        if cell.sequential or cell.macro:
            return "state"
        return None

    def fanin(self, net):
        driver = self.drivers[self.resolve(net)]
        cell_name, pins = self.instances[driver[0]]
        cell = self.cells[cell_name]
        return driver, cell, [pins.get(pin) for pin in cell.inputs]


class Evaluator:
    """bit-parallel values of nets over a set of patterns of the leaves"""

    def __init__(self, netlist, words, leaf_values, constants):
        self.netlist = netlist
        self.words = words
        self.zero = numpy.zeros(words, dtype=numpy.uint64)
        self.one = ~self.zero
        self.leaf_values = leaf_values
        self.constants = constants
        self.values = {}
        self.functions = {}

    def leaf_key(self, net):
        net = self.netlist.resolve(net)
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return ("input", net)
        name, pin = driver
        cell = self.netlist.cells[self.netlist.instances[name][0]]
        if cell.macro:
            return ("macro", name, pin)
        return ("state", name, cell.outputs.get(pin) or "IQ")

    def value(self, net):
        net = self.netlist.resolve(net)
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0") or current is None:
                self.values[current] = self.zero
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                self.values[current] = self.one
                stack.pop()
                continue
            kind = self.netlist.leaf(current)
            if kind is not None:
                self.values[current] = self.leaf(current)
                stack.pop()
                continue
            driver, cell, inputs = self.netlist.fanin(current)
            missing = [self.netlist.resolve(n) if n is not None else None for n in inputs]
            missing = [n for n in missing if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.function(cell, driver[1])
            arguments = [self.values[self.netlist.resolve(n)] if n is not None else self.zero for n in inputs]
            self.values[current] = function(arguments, self.zero, self.one)
            stack.pop()
        return self.values[net]

    def function(self, cell, pin):
        key = (cell.name, pin)
        if key not in self.functions:
            text = cell.outputs.get(pin)
            if text is None:
                raise SystemExit(f"eco: {cell.name}/{pin} has no function")
            self.functions[key] = compile_function(text, cell.inputs)
        return self.functions[key]

    def leaf(self, net):
        key = self.leaf_key(net)
        if key[0] == "input":
            if key[1] in self.constants:
                return self.one if self.constants[key[1]] else self.zero
            return self.leaf_values(("input", key[1]))
        if key[0] == "macro":
            return self.leaf_values(("macro", key[1], key[2]))
        name, function = key[1], key[2]
        state = self.leaf_values(("state", name))
        if function.strip() in ("IQN", "!IQ", "IQ'"):
            return ~state
        if function.strip() in ("IQ", "!IQN"):
            return state
        raise SystemExit(f"eco: register output function {function} of {name} is not read")
