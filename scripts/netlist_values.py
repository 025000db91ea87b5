# Netlist reading and random-value simulation for ECOs

import random
import re

RANDOM_BITS = 5120
COUNT_BITS = 4096
SIGNATURE_BITS = RANDOM_BITS + COUNT_BITS
MASK = (1 << SIGNATURE_BITS) - 1


# Liberty functions

def _tokens(text):
    return re.findall(r"[A-Za-z_][A-Za-z_0-9]*|[01]|[()!'*&|+^]", text)


def _parse_function(text):
    """Turn a Liberty function into a Python expression over pin names."""
    tokens = _tokens(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = expression()
            take()
        elif token == "!":
            value = f"(~{primary()})"
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "MASK"
        else:
            value = f"v['{token}']"
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def term():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def xor_term():
        value = term()
        while peek() == "^":
            take()
            value = f"({value} ^ {term()})"
        return value

    def expression():
        value = xor_term()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {xor_term()})"
        return value

    return expression()


def read_liberty(paths):
    """Pins and functions of each cell; sequential cells are marked."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                next_open = text.find("{", index)
                next_close = text.find("}", index)
                if next_open != -1 and next_open < next_close:
                    depth += 1
                    index = next_open + 1
                else:
                    depth -= 1
                    index = next_close + 1
            body = text[start:index]
            cell = {"inputs": [], "outputs": {}, "sequential": False, "next_state": None, "clock_gate": False}
            if re.search(r"\b(ff|latch|statetable)\s*\(", body):
                cell["sequential"] = True
            if "clock_gating_integrated_cell" in body:
                cell["clock_gate"] = True
            next_state = re.search(r'next_state\s*:\s*"([^"]*)"', body)
            if next_state:
                cell["next_state"] = next_state.group(1)
            for pin in re.finditer(r'\bpin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', body):
                pin_body = body[pin.end():pin.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                if not direction:
                    continue
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body.split("pin (")[0])
                if direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
                elif direction.group(1) == "output":
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            cells[name] = cell
    for cell in cells.values():
        cell["compiled"] = {}
        if cell["sequential"]:
            continue
        for pin, function in cell["outputs"].items():
            if function is not None:
                cell["compiled"][pin] = eval("lambda v: (" + _parse_function(function) + ") & MASK", {"MASK": MASK})
    return cells


# Structural Verilog

def _clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "").strip()


def read_netlist(path):
    """Instances, ports and assigns of a flat structural netlist."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, flags=re.S)
    body = module.group(3)
    inputs, outputs, widths = [], [], {}
    instances = []
    assigns = []
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "wire", "inout"):
            declaration = re.match(r"(input|output|wire|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, flags=re.S)
            for name in re.split(r",\s*", declaration.group(5).strip().rstrip(";")):
                name = _clean(name)
                if not name:
                    continue
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                if head == "input":
                    inputs.extend(bits)
                elif head == "output":
                    outputs.extend(bits)
            continue
        if head == "assign":
            left, right = statement[len("assign"):].rstrip(";").split("=", 1)
            assigns.append((_net(left), _net(right)))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;?$", statement, flags=re.S)
        if not match:
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()\s]*)\s*\)", match.group(3)):
            if pin.group(2).strip():
                pins[pin.group(1)] = _net(pin.group(2))
        instances.append((_clean(match.group(2)), match.group(1), pins))
    return {"inputs": inputs, "outputs": outputs, "instances": instances, "assigns": assigns}


def _net(text):
    text = text.strip()
    if text in ("1'b0", "1'h0"):
        return "1'b0"
    if text in ("1'b1", "1'h1"):
        return "1'b1"
    return _clean(text)


# Simulation

# Patterns come in groups, and each source takes its own density of ones in each group, so
# that a wide decode such as one register address meets both sparse and dense data
DENSITIES = ((1, 2), (1, 8), (7, 8), (1, 32), (31, 32))
GROUPS = 10
GROUP_BITS = RANDOM_BITS // GROUPS


def source_value(key, seed=1):
    """Random value of a source, the same in every netlist for the same key."""
    generator = random.Random(f"{seed}:{key}")
    value = 0
    for index in range(GROUPS):
        ones, total = DENSITIES[generator.randrange(len(DENSITIES))]
        draws = [generator.getrandbits(GROUP_BITS) for _ in range(max(1, total.bit_length() - 1))]
        group = draws[0]
        for draw in draws[1:]:
            group = group & draw if 2 * ones < total else group | draw
        value |= group << (index * GROUP_BITS)

    # In the last patterns every input bus counts through its values, so that each address
    # of a decoder is met; other sources stay random there
    match = re.match(r"port:(.*)\[(\d+)\]$", key)
    if match:
        bit = int(match.group(2))
        counted = 0
        for pattern in range(COUNT_BITS):
            if (pattern >> bit) & 1:
                counted |= 1 << pattern
    else:
        counted = generator.getrandbits(COUNT_BITS)
    return value | (counted << RANDOM_BITS)


def simulate(netlist, cells, held=None, seed=1):
    """Values of every net, with register, macro and port sources drawn by name.

    Returns (values, observed): observed maps (instance, pin) of register and macro
    inputs, and ("port", name) of outputs, to nets."""
    held = held or {}
    values = {"1'b0": 0, "1'b1": MASK}
    aliases = {}
    for left, right in netlist["assigns"]:
        aliases[left] = right
    for port in netlist["inputs"]:
        values[port] = held[port] if port in held else source_value("port:" + port, seed)
    drivers = {}
    observed = {}
    pending = []
    for name, cell_name, pins in netlist["instances"]:
        cell = cells.get(cell_name)
        if cell is None:
            # Macros: outputs are sources, inputs are observed
            for pin, net in pins.items():
                if pin.startswith(("A_DOUT", "B_DOUT", "DOUT")):
                    values[net] = source_value(f"{name}/{pin}", seed)
                else:
                    observed[(name, pin)] = net
            continue
        if cell["sequential"]:
            for pin, net in pins.items():
                if pin in cell["outputs"]:
                    base = source_value(name, seed)
                    values[net] = (~base & MASK) if pin.endswith("N") and pin != "Q" else base
                elif pin not in ("CLK", "SCD", "SCE", "GCLK"):
                    observed[(name, pin)] = net
            continue
        outputs = [pin for pin in pins if pin in cell["outputs"]]
        if not outputs:
            continue
        pending.append((name, cell, pins, outputs))
        for pin in outputs:
            drivers[pins[pin]] = len(pending) - 1
    for port in netlist["outputs"]:
        observed[("port", port)] = port

    # Evaluate in dependency order
    order = []
    state = {}
    for start in range(len(pending)):
        if start in state:
            continue
        stack = [(start, 0)]
        while stack:
            index, stage = stack.pop()
            if stage == 0:
                if index in state:
                    continue
                state[index] = 1
                stack.append((index, 1))
                _, cell, pins, outputs = pending[index]
                for pin in cell["inputs"]:
                    net = pins.get(pin)
                    while net in aliases and net not in drivers:
                        net = aliases[net]
                    if net in drivers and drivers[net] not in state:
                        stack.append((drivers[net], 0))
            else:
                state[index] = 2
                order.append(index)
    for index in order:
        name, cell, pins, outputs = pending[index]
        inputs = {}
        for pin in cell["inputs"]:
            net = pins.get(pin)
            while net not in values and net in aliases:
                net = aliases[net]
            inputs[pin] = held.get(net, values.get(net, 0)) if net is not None else 0
        for pin in outputs:
            function = cell["compiled"].get(pin)
            values[pins[pin]] = function(inputs) if function else 0
    for left in aliases:
        net = left
        while net not in values and net in aliases:
            net = aliases[net]
        values[left] = values.get(net, 0)
    return values, observed
