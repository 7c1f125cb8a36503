#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# netlist_units.py
# Routed netlists, Liberty cells and RTL units
# ----------------------------------------------------------------------------

import bisect
import gzip
import re
from collections import Counter, defaultdict


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class Table:
    """One lookup table with its axes named by the template's variables."""

    def __init__(self, variables, index_1, index_2, values):
        self.variables = variables
        self.index_1 = index_1
        self.index_2 = index_2
        self.values = values

    def lookup(self, **axes):
        """Value at the named axes, interpolated or extrapolated linearly as the timer does."""
        first = axes[self.variables[0]]
        if len(self.variables) == 1 or not self.index_2:
            return interpolate_1d(self.index_1, self.values[0], first)
        second = axes[self.variables[1]]
        return interpolate_2d(self.index_1, self.index_2, self.values, first, second)


def bracket(index, value):
    if len(index) == 1:
        return 0, 0, 0.0
    position = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
    low, high = index[position], index[position + 1]
    return position, position + 1, (value - low) / (high - low)


def interpolate_1d(index, values, value):
    low, high, share = bracket(index, value)
    return values[low] + share * (values[high] - values[low])


def interpolate_2d(index_1, index_2, values, first, second):
    row_low, row_high, row_share = bracket(index_1, first)
    column_low, column_high, column_share = bracket(index_2, second)
    low = values[row_low][column_low] + column_share * (values[row_low][column_high] - values[row_low][column_low])
    high = values[row_high][column_low] + column_share * (values[row_high][column_high] - values[row_high][column_low])
    return low + row_share * (high - low)


class Arc:
    def __init__(self, pin, related, timing_type, sense):
        self.pin = pin
        self.related = related
        self.timing_type = timing_type
        self.sense = sense
        self.tables = {}


class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.clock_pins = set()
        self.clock_gate = False
        self.sequential = False
        self.arcs = []


GROUP_START = re.compile(r"^(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
INDEX = re.compile(r"^(index_[12]|variable_[12])\s*[(:]\s*\"?([^\");]*)")
TABLE_GROUPS = {"cell_rise", "cell_fall", "rise_constraint", "fall_constraint"}


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        raise InputError(f"{path} cannot be read: {error}") from error


def read_liberty(paths, wanted, tables=False):
    """Pins, clock pins, sequential kind and, with tables, the delay and constraint tables
    of the wanted cells. The first file that holds a cell gives it, as in the timer."""
    cells = {}
    for path in paths:
        read_liberty_file(path, wanted, tables, cells)
    return cells


def read_liberty_file(path, wanted, tables, cells):
    templates = {}
    added = []
    stack = []
    cell = None
    skip_depth = None
    pin = None
    arc = None
    table = None
    values = None
    in_comment = False
    with open_text(path) as handle:
        try:
            lines = handle.readlines()
        except (OSError, EOFError) as error:
            raise InputError(f"{path} cannot be read: {error}") from error
    for raw in lines:
        line = raw.strip()
        if in_comment:
            in_comment = "*/" not in line
            continue
        if line.startswith("/*"):
            in_comment = "*/" not in line
            continue
        if values is not None:
            values.append(line)
            text = " ".join(values)
            if text.count("(") <= text.count(")"):
                table["values"] = parse_values(text)
                values = None
            continue
        if line.endswith("{"):
            match = GROUP_START.match(line)
            kind, argument = (match.group(1), match.group(2).strip()) if match else ("", "")
            stack.append(kind)
            if skip_depth is not None:
                continue
            if kind == "cell" and len(stack) == 2:
                if argument in wanted and argument not in cells:
                    cell = LibertyCell(argument)
                else:
                    skip_depth = len(stack)
            elif kind == "lu_table_template":
                table = {"template": argument, "variables": {}}
                templates[argument] = table
            elif cell is not None and kind == "pin" and len(stack) == 3:
                pin = argument
                cell.pins[pin] = "internal"
            elif cell is not None and kind in ("ff", "latch", "statetable") and len(stack) == 3:
                cell.sequential = True
            elif pin is not None and kind == "timing":
                arc = Arc(pin, None, "combinational", None)
                cell.arcs.append(arc)
            elif arc is not None and tables and kind in TABLE_GROUPS:
                table = {"template": argument, "variables": {}}
                arc.tables[kind] = table
            continue
        if line.startswith("}"):
            kind = stack.pop() if stack else ""
            depth = len(stack) + 1
            if skip_depth is not None:
                if depth == skip_depth:
                    skip_depth = None
                continue
            if kind == "cell" and depth == 2 and cell is not None:
                cells[cell.name] = cell
                added.append(cell)
                cell = None
            elif kind == "pin" and depth == 3:
                pin = None
            elif kind == "timing":
                arc = None
            elif kind in TABLE_GROUPS or kind == "lu_table_template":
                table = None
            continue
        if skip_depth is not None:
            continue
        if table is not None:
            if line.startswith("values"):
                values = [line]
                if line.count("(") <= line.count(")"):
                    table["values"] = parse_values(line)
                    values = None
                continue
            match = INDEX.match(line)
            if match:
                key, text = match.groups()
                if key.startswith("index"):
                    table[key] = [float(word) for word in text.replace(",", " ").split()]
                else:
                    table["variables"][key] = text.strip()
            continue
        match = ATTRIBUTE.match(line)
        if not match or cell is None:
            continue
        key, value = match.group(1), match.group(2).strip()
        if arc is not None:
            if key == "related_pin":
                arc.related = value
            elif key == "timing_type":
                arc.timing_type = value
            elif key == "timing_sense":
                arc.sense = value
        elif pin is not None:
            if key == "direction":
                cell.pins[pin] = value
            elif key == "clock" and value == "true":
                cell.clock_pins.add(pin)
        elif key == "clock_gating_integrated_cell":
            cell.clock_gate = True
    if tables:
        for found in added:
            for arc in found.arcs:
                for kind, raw_table in list(arc.tables.items()):
                    arc.tables[kind] = finish_table(raw_table, templates, path)


def parse_values(text):
    rows = re.findall(r"\"([^\"]*)\"", text)
    return [[float(word) for word in row.replace(",", " ").split()] for row in rows]


def finish_table(raw, templates, path):
    template = templates.get(raw["template"], {"variables": {}})
    variables = [template["variables"].get(key) for key in ("variable_1", "variable_2")]
    variables = [name for name in variables if name]
    index_1 = raw.get("index_1", template.get("index_1"))
    index_2 = raw.get("index_2", template.get("index_2"))
    values = raw.get("values")
    if not variables or index_1 is None or values is None:
        raise InputError(f"{path}: table of template {raw['template']} is incomplete")
    return Table(variables, index_1, index_2 or [], values)


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_bits = {}
        self.instances = {}


TOKEN = re.compile(r"\\\S+|[(){},.]|[^\s(){},.\\]+")
DECLARATION = re.compile(r"^(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", re.S)
SKIPPED = ("wire", "reg", "assign", "supply0", "supply1", "tri")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, skip_masters=re.compile(r"^(FILLER|TAPCELL)")):
    """Modules of a flat structural netlist as written by the layout tool."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"{path} cannot be read: {error}") from error
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    module = None
    for statement in text.split(";"):
        statement = statement.strip()
        while statement.startswith("endmodule"):
            module = None
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        if statement.startswith("module"):
            name = statement.split()[1].split("(")[0]
            module = Module(plain(name))
            modules[module.name] = module
            continue
        if module is None:
            raise InputError(f"{path}: statement outside a module: {statement[:60]}")
        declaration = DECLARATION.match(statement)
        if declaration:
            direction, msb, lsb, names = declaration.groups()
            for name in names.split(","):
                name = plain(name.strip())
                if not name:
                    continue
                module.ports[name] = direction
                if msb is None:
                    module.port_bits[name] = [name]
                else:
                    step = -1 if int(msb) >= int(lsb) else 1
                    module.port_bits[name] = [f"{name}[{bit}]" for bit in range(int(msb), int(lsb) + step, step)]
            continue
        if statement.split(None, 1)[0] in SKIPPED:
            continue
        parse_instance(statement, module, skip_masters, path)
    if not modules:
        raise InputError(f"{path} holds no module")
    return modules


def parse_instance(statement, module, skip_masters, path):
    tokens = TOKEN.findall(statement)
    if len(tokens) < 3 or tokens[2] != "(":
        raise InputError(f"{path}: statement not understood: {statement[:60]}")
    master, name = tokens[0], plain(tokens[1])
    if skip_masters.match(master):
        return
    instance = Instance(name, master)
    position = 3
    while position < len(tokens):
        if tokens[position] != ".":
            position += 1
            continue
        pin = tokens[position + 1]
        position += 3
        nets = []
        depth = 0
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                depth += 1
            elif token == ")":
                if depth == 0:
                    break
                depth -= 1
            elif token not in ("{", "}", ","):
                nets.append(plain(token))
            position += 1
        instance.pins[pin] = nets
        position += 1
    module.instances[name] = instance


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Level:
    """One routed level: its module, the cells' Liberty views and the nets between them."""

    def __init__(self, module, cells, blocks=None, path=""):
        self.design = module.name
        self.module = module
        self.blocks = blocks or {}
        self.cells = cells
        masters = {instance.master for instance in self.module.instances.values()}
        unknown = sorted(master for master in masters if master not in self.cells and master not in self.blocks)
        if unknown:
            raise InputError(f"{path}: no Liberty view of {', '.join(unknown[:5])}")
        self.driver = {}
        self.loads = defaultdict(list)
        for instance in self.module.instances.values():
            for pin, nets in instance.pins.items():
                direction = self.direction(instance, pin)
                for net in nets:
                    if direction == "output":
                        self.driver[net] = (instance.name, pin)
                    elif direction == "input":
                        self.loads[net].append((instance.name, pin))
        for port, direction in self.module.ports.items():
            for bit in self.module.port_bits[port]:
                if direction == "input":
                    self.driver[bit] = (None, bit)
                else:
                    self.loads[bit].append((None, bit))

    def direction(self, instance, pin):
        if instance.master in self.blocks:
            return self.blocks[instance.master].ports.get(pin, "input")
        return self.cells[instance.master].pins.get(pin, "internal")

    def liberty(self, name):
        return self.cells.get(self.module.instances[name].master)

    def is_register(self, name):
        cell = self.liberty(name)
        return cell is not None and cell.sequential and not cell.clock_gate

    def is_clock_gate(self, name):
        cell = self.liberty(name)
        return cell is not None and cell.clock_gate

    def is_block(self, name):
        return self.module.instances[name].master in self.blocks

    def input_nets(self, name, with_clocks=False):
        instance = self.module.instances[name]
        cell = self.cells.get(instance.master)
        for pin, nets in instance.pins.items():
            if self.direction(instance, pin) != "input":
                continue
            if cell is not None and pin in cell.clock_pins and not with_clocks:
                continue
            yield from nets

    def output_nets(self, name):
        instance = self.module.instances[name]
        for pin, nets in instance.pins.items():
            if self.direction(instance, pin) == "output":
                yield from nets


def read_levels(partition_path, top_path, liberty_paths, partition="lane_pair", top="vector_engine",
                tables=False, extra_cells=lambda masters: ()):
    """Partition and top of the engine, their cells read once from the Liberty files."""
    partition_modules = read_netlist(partition_path)
    top_modules = read_netlist(top_path)
    for modules, name, path in ((partition_modules, partition, partition_path), (top_modules, top, top_path)):
        if name not in modules:
            raise InputError(f"{path} has no module {name}")
    partition_module = partition_modules[partition]
    top_module = top_modules[top]
    masters = {instance.master for module in (partition_module, top_module) for instance in module.instances.values()}
    masters.discard(partition)
    cells = read_liberty(liberty_paths, masters | set(extra_cells(masters)), tables)
    return (Level(partition_module, cells, path=partition_path),
            Level(top_module, cells, blocks={partition: partition_module}, path=top_path))


# ----------------------------------------------------------------------------
# RTL units
# ----------------------------------------------------------------------------

def split_hierarchy(name):
    """Dotted RTL path of an instance name, with the dots inside brackets kept."""
    parts = []
    depth = 0
    current = ""
    for character in name:
        if character == "[":
            depth += 1
        elif character == "]":
            depth -= 1
        if character == "." and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    parts.append(current)
    return parts


def name_unit(name, design):
    """Unit of a named instance: its path down to the first module instance (u_*), with
    generate indices dropped, so that g_lane[1].u_mac is counted with g_lane[0].u_mac."""
    parts = split_hierarchy(name.split("$", 1)[0])
    if len(parts) == 1:
        return design
    kept = []
    for part in parts[:-1]:
        kept.append(re.sub(r"\[\d+\]", "", part))
        if part.startswith("u_"):
            break
    return ".".join(kept)


SYNTHESIZED = re.compile(r"^_\d+_$")


def attribute_units(level, skipped=frozenset(), block_unit="partition pins"):
    """Unit of every instance. Registers, clock gates and macros take the unit of their
    name. Other cells take the unit of the sinks that they feed at the fewest cell
    stages, by the most loads, and cells that feed no sink take the unit of their
    nearest sources. Instances in skipped are neither crossed nor given a unit."""
    units = {}
    module = level.module
    for name, instance in module.instances.items():
        if name in skipped:
            continue
        if level.is_block(name):
            units[name] = block_unit
        elif (level.is_register(name) or level.is_clock_gate(name) or len(split_hierarchy(name)) > 1
              or not instance.master.endswith(("_R", "_L", "_SL"))):
            units[name] = name_unit(name, level.design)

    def spread(frontier, neighbours):
        while frontier:
            votes = defaultdict(Counter)
            for name in frontier:
                for other in neighbours(name):
                    if other is not None and other not in units and other not in skipped:
                        votes[other][units[name]] += 1
            frontier = []
            for other, counter in votes.items():
                units[other] = max(counter.items(), key=lambda item: (item[1], item[0]))[0]
                frontier.append(other)

    def drivers(name):
        for net in level.input_nets(name):
            driver = level.driver.get(net)
            if driver:
                yield driver[0]

    def loads(name):
        for net in level.output_nets(name):
            for load, _pin in level.loads.get(net, ()):
                yield load

    seeds = list(units)
    spread(seeds, drivers)
    spread([name for name in units], loads)
    for name in module.instances:
        if name not in units and name not in skipped:
            units[name] = "unattributed"
    return units


def name_class(name):
    """Name class of an instance made by the layout tool, digits folded (rebuffer12 -> rebuffer*)."""
    return re.sub(r"\d+", "*", name)
