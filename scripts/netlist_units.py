# ============================================================================
# netlist_units.py  Flat netlist reader and unit of every cell
# ============================================================================

import re

# Rows for cells that no single unit claims
OUTPUTS = "block outputs"
SHARED = "shared"
UNLOADED = "unloaded"

UNIT_ORDER = ["g_bank[0]", "g_bank[1]", "g_bank[2]", "g_bank[3]", "u_evcbank", "u_ports", "u_front",
              "u_status", "u_ahb", "u_cfg", "u_cfg_cdc", "u_sweep", "u_init", "u_reset_sync"]

ATTRIBUTION_RULE = (
    "A cell whose instance name has a hierarchical head (g_bank[0], u_ports) belongs to that unit. "
    "Every other cell belongs to the units of the named cells and block outputs that its outputs "
    "reach first, tracing forward through unnamed cells only. Where these are one unit, the cell is "
    "that unit's, where they are several it is shared, and where it drives nothing it is unloaded.")


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r"""
    (?P<space>\s+|\\\n)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<group>[A-Za-z_][\w.]*\s*\((?P<argument>[^)]*)\)\s*\{)
  | (?P<close>\})
  | (?P<complex>[A-Za-z_][\w.]*\s*\([^)]*\)\s*;)
  | (?P<simple>(?P<key>[A-Za-z_][\w.]*)\s*:\s*(?P<value>"[^"]*"|[^;\n]*?)[ \t]*(;|(?=\n)))
""", re.X | re.S)


# The kit's SRAM Liberty leaves the semicolon off some attributes, so the
# end of the line also ends one.


class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.directions = {}
        self.flop = False
        self.latch = False
        self.clock_gate = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(f"{path}: {error.strerror}")
        stack = []
        cell = None
        position = 0
        while position < len(text):
            match = LIBERTY_TOKEN.match(text, position)
            if not match:
                line = text.count("\n", 0, position) + 1
                raise NetlistError(f"{path}:{line}: unparsed Liberty text {text[position:position + 40]!r}")
            position = match.end()
            if match.group("group"):
                kind = match.group("group").split("(")[0].strip()
                argument = match.group("argument").strip().strip('"')
                stack.append((kind, argument))
                if kind == "cell" and len(stack) == 2:
                    cell = LibertyCell(argument)
                    cells[argument] = cell
                elif cell and len(stack) == 3:
                    if kind == "ff":
                        cell.flop = True
                    elif kind == "latch":
                        cell.latch = True
            elif match.group("close"):
                if not stack:
                    line = text.count("\n", 0, position) + 1
                    raise NetlistError(f"{path}:{line}: unbalanced brace")
                kind, _ = stack.pop()
                if kind == "cell" and len(stack) == 1:
                    cell = None
            elif match.group("simple") and cell:
                key, value = match.group("key"), match.group("value").strip('"')
                if key == "area" and len(stack) == 2:
                    cell.area = float(value)
                elif key == "clock_gating_integrated_cell" and len(stack) == 2:
                    cell.clock_gate = True
                elif key == "direction" and stack[-1][0] == "pin":
                    cell.directions[stack[-1][1]] = value
        if stack:
            raise NetlistError(f"{path}: {len(stack)} groups left open")
    for cell in cells.values():
        if cell.area is None:
            raise NetlistError(f"Liberty cell {cell.name} has no area")
    return cells


# ----------------------------------------------------------------------------
# Verilog
# ----------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<mark>[()\[\]{},;.:=])
""", re.X)

DECLARATIONS = ("input", "output", "inout", "wire")


class Instance:
    def __init__(self, name, cell, line):
        self.name = name
        self.cell = cell
        self.line = line
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ranges = {}
        self.outputs = set()
        self.instances = []
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def tokenize(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise NetlistError(f"{path}: {error.strerror}")

    # Comments become blanks of the same lines, so line numbers stay true.
    text = re.sub(r"/\*.*?\*/|//[^\n]*", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)

    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: unparsed text {text[position:position + 40]!r}")
        kind = match.lastgroup
        value = match.group(0)
        if kind == "escaped":
            tokens.append(("name", value[1:], line))
        elif kind != "space":
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class Statement:
    def __init__(self, path, tokens):
        self.path = path
        self.tokens = tokens
        self.index = 0

    def fail(self, what):
        line = self.tokens[min(self.index, len(self.tokens) - 1)][2]
        raise NetlistError(f"{self.path}:{line}: {what}")

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, kind=None, value=None):
        if self.index >= len(self.tokens):
            self.fail("statement ends early")
        token = self.tokens[self.index]
        if (kind and token[0] != kind) or (value and token[1] != value):
            self.fail(f"expected {value or kind}, found {token[1]!r}")
        self.index += 1
        return token[1]

    def done(self):
        if self.index != len(self.tokens):
            self.fail(f"unexpected {self.tokens[self.index][1]!r}")


def bits(statement, netlist):
    if statement.peek() == "{":
        statement.take(value="{")
        result = bits(statement, netlist)
        while statement.peek() == ",":
            statement.take(value=",")
            result += bits(statement, netlist)
        statement.take(value="}")
        return result
    if statement.tokens[statement.index][0] == "number":
        value = statement.take("number")
        width = int(value.split("'")[0]) if "'" in value and value.split("'")[0] else 1
        return [None] * width
    name = statement.take("name")
    if statement.peek() == "[":
        statement.take(value="[")
        high = int(statement.take("number"))
        low = high
        if statement.peek() == ":":
            statement.take(value=":")
            low = int(statement.take("number"))
        statement.take(value="]")
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    if name in netlist.ranges:
        high, low = netlist.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def read_netlist(path):
    tokens = tokenize(path)
    netlist = Netlist(path)
    position = 0
    while position < len(tokens):
        if tokens[position][1] == "endmodule":
            if netlist.module is None:
                raise NetlistError(f"{path}:{tokens[position][2]}: endmodule outside a module")
            position += 1
            if position < len(tokens):
                raise NetlistError(f"{path}:{tokens[position][2]}: text after the module; only one flat module is read")
            return netlist
        end = position
        while end < len(tokens) and tokens[end][1] != ";":
            end += 1
        if end == len(tokens):
            raise NetlistError(f"{path}:{tokens[position][2]}: statement without its semicolon")
        statement = Statement(path, tokens[position:end])
        read_statement(statement, netlist)
        position = end + 1
    raise NetlistError(f"{path}: no endmodule")


def read_statement(statement, netlist):
    head = statement.peek()

    # Module header
    if head == "module":
        if netlist.module is not None:
            statement.fail("second module; only one flat module is read")
        statement.take()
        netlist.module = statement.take("name")
        statement.take(value="(")
        while statement.peek() != ")":
            statement.take("name")
            if statement.peek() == ",":
                statement.take(value=",")
        statement.take(value=")")
        statement.done()
        return
    if netlist.module is None:
        statement.fail("statement outside a module")

    # Declarations
    if head in DECLARATIONS:
        statement.take()
        span = None
        if statement.peek() == "[":
            statement.take(value="[")
            high = int(statement.take("number"))
            statement.take(value=":")
            low = int(statement.take("number"))
            statement.take(value="]")
            span = (high, low)
        while True:
            name = statement.take("name")
            if span:
                netlist.ranges[name] = span
            if head == "output":
                if span:
                    step = -1 if span[0] >= span[1] else 1
                    netlist.outputs.update(f"{name}[{index}]" for index in range(span[0], span[1] + step, step))
                else:
                    netlist.outputs.add(name)
            if statement.peek() != ",":
                break
            statement.take(value=",")
        statement.done()
        return

    # Net aliases
    if head == "assign":
        statement.take()
        left = bits(statement, netlist)
        statement.take(value="=")
        right = bits(statement, netlist)
        statement.done()
        if len(left) != len(right):
            statement.fail("assign of unequal widths")
        for target, source in zip(left, right):
            if target is None:
                statement.fail("assign to a constant")
            if source is not None and netlist.net(source) != netlist.net(target):
                netlist.alias[netlist.net(source)] = netlist.net(target)
        return

    # Cell instance
    line = statement.tokens[0][2]
    cell = statement.take("name")
    instance = Instance(statement.take("name"), cell, line)
    statement.take(value="(")
    while statement.peek() != ")":
        statement.take(value=".")
        pin = statement.take("name")
        statement.take(value="(")
        instance.pins[pin] = [] if statement.peek() == ")" else bits(statement, netlist)
        statement.take(value=")")
        if statement.peek() == ",":
            statement.take(value=",")
    statement.take(value=")")
    statement.done()
    netlist.instances.append(instance)


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

def named_unit(instance_name):
    if "." in instance_name:
        return instance_name.split(".", 1)[0]
    return None


def check_cells(netlist, liberty, blocks):
    unknown = sorted({instance.cell for instance in netlist.instances
                      if instance.cell not in liberty and instance.cell not in blocks})
    if unknown:
        first = next(instance for instance in netlist.instances if instance.cell == unknown[0])
        raise NetlistError(f"{netlist.path}:{first.line}: unknown cell {unknown[0]} "
                           f"({len(unknown)} unknown in all: {' '.join(unknown[:8])})")


def loads_of(netlist):
    loads = {}
    for index, instance in enumerate(netlist.instances):
        for pin, nets in instance.pins.items():
            for net in nets:
                if net is not None:
                    loads.setdefault(netlist.net(net), []).append(index)
    return loads


def output_nets(instance, liberty):
    directions = liberty[instance.cell].directions
    nets = []
    for pin, connected in instance.pins.items():
        if pin not in directions:
            raise NetlistError(f"pin {pin} of {instance.name} is not a pin of {instance.cell}")
        if directions[pin] == "output":
            nets += [net for net in connected if net is not None]
    return nets


def attribute(netlist, liberty):
    loads = loads_of(netlist)
    outputs = {netlist.net(net) for net in netlist.outputs}
    instances = netlist.instances
    reach = [None] * len(instances)
    for index, instance in enumerate(instances):
        unit = named_unit(instance.name)
        if unit:
            reach[index] = frozenset([unit])
        elif instance.cell not in liberty:
            raise NetlistError(f"{netlist.path}:{instance.line}: macro {instance.name} has no unit in its name")

    # Forward trace with an explicit stack, as buffer and carry chains run
    # deeper than Python's recursion limit.
    state = [0] * len(instances)
    for start in range(len(instances)):
        if reach[start] is not None:
            continue
        stack = [start]
        while stack:
            index = stack[-1]
            if reach[index] is not None:
                stack.pop()
                continue
            nets = [netlist.net(net) for net in output_nets(instances[index], liberty)]
            following = [load for net in nets for load in loads.get(net, []) if load != index]
            if state[index] == 0:
                state[index] = 1
                for load in following:
                    if reach[load] is None:
                        if state[load] == 1:
                            raise NetlistError(f"{netlist.path}: loop of unnamed cells through "
                                               f"{instances[load].name} and {instances[index].name}")
                        stack.append(load)
                continue
            found = set()
            for load in following:
                found |= reach[load]
            if any(net in outputs for net in nets):
                found.add(OUTPUTS)
            reach[index] = frozenset(found)
            state[index] = 2
            stack.pop()

    units = []
    for found in reach:
        if len(found) == 1:
            units.append(next(iter(found)))
        elif found:
            units.append(SHARED)
        else:
            units.append(UNLOADED)
    return units, reach


def unit_order(units):
    seen = set(units)
    head = [unit for unit in UNIT_ORDER if unit in seen]
    rest = sorted(seen - set(UNIT_ORDER) - {OUTPUTS, SHARED, UNLOADED})
    tail = [unit for unit in (OUTPUTS, SHARED, UNLOADED) if unit in seen]
    return head + rest + tail
