# ==============================================================================
# mo1_logic.py : netlist reading and bit-parallel logic simulation
# ==============================================================================
import gzip
import hashlib
import re
from collections import defaultdict

WIDTH = 2048
MASK = (1 << WIDTH) - 1
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}


class LogicError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty functions
# ------------------------------------------------------------------------------
def read_functions(paths):
    """Cell -> {output pin: Liberty function}, for combinational outputs."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match.start() for match in re.finditer(r"\n\s*cell \(", text)] + [len(text)]
        for begin, end in zip(starts, starts[1:]):
            chunk = text[begin:end]
            cell = re.match(r"\s*cell \((\S+)\)", chunk).group(1)
            pins = {}
            marks = [match for match in re.finditer(r"\n\s*pin \((\w+)\)", chunk)]
            for index, match in enumerate(marks):
                body = chunk[match.end() : marks[index + 1].start() if index + 1 < len(marks) else len(chunk)]
                direction = re.search(r"direction : (\w+);", body)
                function = re.search(r'\n\s*function : "([^"]+)";', body)
                if direction and direction.group(1) == "output" and function:
                    pins[match.group(1)] = function.group(1)
            functions[cell] = pins
    return functions


def compile_function(text):
    """A Liberty function as Python code over the masked words of its pins."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!'*&+|^()01]", text)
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
            value = disjunction()
            if take() != ")":
                raise LogicError(f"unbalanced function {text}")
        elif token == "!":
            value = f"(MASK ^ {primary()})"
            return value
        elif token in ("0", "1"):
            value = "0" if token == "0" else "MASK"
        else:
            value = f"v[{token!r}]"
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    def conjunction():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = f"({value} ^ {conjunction()})"
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {exclusive()})"
        return value

    code = disjunction()
    if position != len(tokens):
        raise LogicError(f"function not read to its end: {text}")
    return eval(f"lambda v, MASK=MASK: {code}")


# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------
def read_netlist(path):
    """Ports and instances of a flat netlist, names without escapes."""
    text = open(path).read()
    module = text.index("module")
    header_end = text.index(";", module)
    inputs, outputs = [], []
    for match in re.finditer(r"\n\s*(input|output)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([^;]+);", text):
        names = [name.strip().lstrip("\\") for name in match.group(5).split(",")]
        for name in names:
            bits = [name] if not match.group(2) else \
                [f"{name}[{index}]" for index in range(min(int(match.group(3)), int(match.group(4))),
                                                      max(int(match.group(3)), int(match.group(4))) + 1)]
            (inputs if match.group(1) == "input" else outputs).extend(bits)
    body = text[header_end:]
    instances = {}
    identifier = r"(\\\S+\s|[A-Za-z_][\w$]*)"
    pattern = re.compile(r"\n\s*([A-Za-z_]\w*)\s+" + identifier + r"\s*\((.*?)\);", re.S)
    for match in pattern.finditer(body):
        cell, name, ports = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
        if cell in ("wire", "input", "output", "assign", "module", "endmodule"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", ports):
            if net.startswith("{"):
                # A bus of a macro, most significant bit first
                bits = [bit.strip().lstrip("\\") for bit in re.findall(r"\\\S+\s|[^,{}\s]+", net)]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = net.strip().lstrip("\\")
        instances[name] = (cell, pins)
    assigns = {}
    for match in re.finditer(r"\n\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", body):
        assigns[match.group(1).strip().lstrip("\\")] = match.group(2).strip().lstrip("\\")
    return inputs, outputs, instances, assigns


def is_register(cell):
    return cell.startswith(("DFF", "SDF"))


# Each source word holds segments of different densities of ones, so that
# rare conjunctions such as a full address decode are seen too
DENSITIES = ((1, "and"), (4, "and"), (4, "or"), (6, "and"), (6, "or"), (2, "and"), (2, "or"), (1, "or"))
SEGMENT = WIDTH // len(DENSITIES)


def seeded(name):
    digest = b""
    counter = 0
    while len(digest) * 8 < WIDTH * 6 * len(DENSITIES):
        digest += hashlib.sha256(f"{name}:{counter}".encode()).digest()
        counter += 1
    bits = int.from_bytes(digest, "big")
    word = 0
    for index, (count, kind) in enumerate(DENSITIES):
        value = (1 << SEGMENT) - 1 if kind == "and" else 0
        for _ in range(count):
            part = bits & ((1 << SEGMENT) - 1)
            bits >>= SEGMENT
            value = value & part if kind == "and" else value | part
        word |= value << (index * SEGMENT)
    return word & MASK


class Simulation:
    """One random evaluation of every net. Registers, macro outputs and ports
    draw words seeded by their names, so two netlists agree on them."""

    def __init__(self, netlist, functions, constants, extra_states=None):
        inputs, _, instances, assigns = netlist
        self.instances = instances
        self.value = {}
        self.driver = {}
        for port in inputs:
            self.value[port] = constants.get(port, seeded("port:" + port))
        self.value["1'b0"] = 0
        self.value["1'b1"] = MASK
        pending = defaultdict(list)
        count = {}
        self.compiled = {}
        for name, (cell, pins) in instances.items():
            outputs = {pin: net for pin, net in pins.items() if pin in OUTPUT_PINS and net}
            for pin, net in outputs.items():
                self.driver[net] = (name, pin)
            if is_register(cell):
                state = seeded("register:" + register_key(name))
                for pin, net in outputs.items():
                    self.value[net] = state if pin == "Q" else MASK ^ state
                continue
            if cell.startswith("fakeram"):
                for pin, net in pins.items():
                    if pin.startswith("rd_out") and net:
                        self.driver[net] = (name, pin)
                        self.value[net] = seeded(f"macro:{name}:{pin}")
                continue
            if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            if cell.startswith("TIELO"):
                self.value[pins["L"]] = 0
                continue
            if cell.startswith("TIEHI"):
                self.value[pins["H"]] = MASK
                continue
            if cell.startswith("ICG"):
                self.value[pins["GCLK"]] = seeded("clock:" + name)
                continue
            if cell not in functions:
                raise LogicError(f"no function for {cell}")
            for pin in outputs:
                if pin not in functions[cell]:
                    raise LogicError(f"no function for {cell} {pin}")
            self.compiled.setdefault(cell, {pin: compile_function(text) for pin, text in functions[cell].items()})
            inputs_of = [net for pin, net in pins.items() if pin not in OUTPUT_PINS and net]
            count[name] = len(inputs_of)
            for net in inputs_of:
                pending[net].append(name)
        for name in extra_states or {}:
            self.value[name] = extra_states[name]

        # Nets that nothing drives (open spare inputs of a broken layout)
        self.undriven = sorted(net for net in pending if net not in self.value and net not in self.driver)
        for net in self.undriven:
            self.value[net] = seeded("undriven:" + net)

        # Evaluation in order of readiness
        ready = [name for name, left in count.items() if left == 0]
        for net in list(self.value):
            for name in pending.get(net, ()):
                count[name] -= 1
                if count[name] == 0:
                    ready.append(name)
        while ready:
            name = ready.pop()
            cell, pins = instances[name]
            words = {pin: self.value[net] for pin, net in pins.items() if pin not in OUTPUT_PINS and net}
            for pin, function in self.compiled[cell].items():
                net = pins.get(pin)
                if net:
                    self.value[net] = function(words)
                    for reader in pending.get(net, ()):
                        count[reader] -= 1
                        if count[reader] == 0:
                            ready.append(reader)
        for alias, source in assigns.items():
            if source in self.value:
                self.value[alias] = self.value[source]
        self.unevaluated = sorted(name for name, remaining in count.items() if remaining > 0)
        if self.unevaluated:
            raise LogicError(f"{len(self.unevaluated)} cells on a loop or an unknown net, e.g. {self.unevaluated[0]}")


def register_key(name):
    """Register name without the synthesis suffix, so both netlists agree."""
    return re.sub(r"\$_\w+$", "", name)
