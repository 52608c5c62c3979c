import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def parse_expression(items, position):
    """One connection, as a list of bit nets, most significant first."""
    token = items[position]
    if token == "{":
        bits = []
        position += 1
        while items[position] != "}":
            part, position = parse_expression(items, position)
            bits.extend(part)
            if items[position] == ",":
                position += 1
        return bits, position + 1
    if re.match(r"\d+'", token):
        width, value = token.split("'")
        base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
        digits = value[1:].replace("_", "")
        if re.search(r"[xXzZ]", digits):
            return [f"1'b{digits[-1].lower()}"] * int(width), position + 1
        number = int(digits, base)
        return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))], position + 1
    name = identifier(token)
    position += 1
    if position < len(items) and items[position] == "[":
        high = int(items[position + 1])
        if items[position + 2] == ":":
            low = int(items[position + 3])
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)], position + 5
        return [f"{name}[{high}]"], position + 3
    return [("@" + name)], position


def resolve(module, bits):
    """Whole-net references become their bits once the declarations are known."""
    resolved = []
    for bit in bits:
        if bit.startswith("@"):
            resolved.extend(module.bits(bit[1:]))
        else:
            resolved.append(bit)
    return resolved


def parse(text):
    items = tokens(text)
    modules = {}
    position = 0
    module = None
    while position < len(items):
        token = items[position]
        if token == "module":
            module = Module(identifier(items[position + 1]))
            modules[module.name] = module
            position += 2
            while items[position] != ";":
                position += 1
            position += 1
            continue
        if token == "endmodule":
            module = None
            position += 1
            continue
        if module is None:
            position += 1
            continue
        if token in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
            kind = token
            position += 1
            span = None
            if items[position] == "[":
                span = (int(items[position + 1]), int(items[position + 3]))
                position += 5
            while items[position] != ";":
                if items[position] != ",":
                    name = identifier(items[position])
                    if span:
                        module.ranges[name] = span
                    if kind in ("input", "output", "inout"):
                        module.directions[name] = kind
                        module.ports.append(name)
                position += 1
            position += 1
            continue
        if token == "assign":
            target, position = parse_expression(items, position + 1)
            source, position = parse_expression(items, position + 1)
            module.assigns.append((target, source))
            position += 1
            continue
        cell = identifier(token)
        position += 1
        if items[position] == "#":
            depth = 0
            position += 1
            while True:
                depth += {"(": 1, ")": -1}.get(items[position], 0)
                position += 1
                if depth == 0:
                    break
        name = identifier(items[position])
        position += 1
        pins = {}
        position += 1
        while items[position] != ")":
            if items[position] == ".":
                pin = identifier(items[position + 1])
                position += 3
                if items[position] == ")":
                    pins[pin] = []
                else:
                    pins[pin], position = parse_expression(items, position)
                position += 1
            else:
                position += 1
        module.instances.append(Instance(cell, name, pins))
        position += 2
    for module in modules.values():
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                instance.pins[pin] = resolve(module, bits)
        module.assigns = [(resolve(module, target), resolve(module, source)) for target, source in module.assigns]
    return modules


def cell_outputs(model_text):
    """Output pins of each cell in a model file."""
    outputs = {}
    for match in re.finditer(r"^module\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)^endmodule", model_text, re.M | re.S):
        names = set()
        for declaration in re.finditer(r"^\s*output\s+([^;]+);", match.group(3), re.M):
            names.update(part.strip() for part in declaration.group(1).split(","))
        outputs[match.group(1)] = names
    return outputs


def instance_span(text, name):
    """Start and end of one instance statement in netlist text."""
    forms = [re.escape("\\" + name) + r"\s"]
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        forms.append(re.escape(name) + r"\b")
    for form in forms:
        match = re.search(r"(?m)^\s*[\w$]+\s+" + form + r"\s*\(", text)
        if match:
            return match.start(), text.index(";", match.end()) + 1
    raise KeyError(f"instance {name} not found")


def connect_pin(text, name, pin, net):
    """The netlist text with one pin of one instance moved to another net."""
    start, end = instance_span(text, name)
    statement = text[start:end]
    changed, count = re.subn(r"\.(" + re.escape(pin) + r")\s*\((?:[^()]*)\)", lambda match: f".{match.group(1)}({net})", statement, count=1)
    if count != 1:
        raise KeyError(f"pin {pin} of {name} not found")
    return text[:start] + changed + text[end:]
