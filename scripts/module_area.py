#!/usr/bin/env python3
"""Cells, area, tie cells, tied and unloaded cells of each kept module of a synthesized netlist.

    module_area.py [--top NAME] [--depth N] [--module NAME]... [--csv | --cells] NETLIST LIBERTY...

Nets are followed through every module port. A cell is tied when one of its inputs is
held constant by a tie cell or a constant in the netlist, directly or through
combinational cells that the constant decides, in whatever module the tie cell is. A
cell is unloaded when no cell input and no top-level output reads any of its outputs.
"""
import argparse
import csv
import gzip
import re
import sys


def fail(message):
    sys.exit(f'module_area: {message}')


def open_text(path):
    try:
        if path.endswith('.gz'):
            return gzip.open(path, 'rt')
        return open(path)
    except OSError as error:
        fail(f'cannot read {path}: {error.strerror}')


# liberty

class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.directions = {}
        self.functions = {}

    def is_tie(self):
        outputs = [pin for pin, direction in self.directions.items() if direction == 'output']
        return bool(outputs) and all(self.functions.get(pin) in ('0', '1') for pin in outputs)


GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(area|direction|function)\s*:\s*"?([^";]*?)"?\s*;?\s*$')


def read_liberty(paths):
    cells = {}
    for path in paths:
        stack = []
        cell = None
        pin = None
        found = 0
        with open_text(path) as handle:
            for number, line in enumerate(handle, 1):
                if '{' in line:
                    match = GROUP.match(line)
                    if not match:
                        fail(f'{path}:{number}: unparsed group: {line.strip()[:80]}')
                    kind, name = match.group(1), match.group(2).strip().strip('"')
                    stack.append(kind)
                    if kind == 'cell' and len(stack) == 2:
                        cell = LibertyCell(name)
                    elif kind in ('pin', 'bus') and cell and len(stack) == 3:
                        pin = name
                elif cell and ('area' in line or 'direction' in line or 'function' in line):
                    match = ATTRIBUTE.match(line)
                    if match:
                        key, value = match.group(1), match.group(2).strip()
                        if key == 'area' and len(stack) == 2:
                            cell.area = float(value)
                        elif key == 'direction' and pin and len(stack) == 3:
                            cell.directions[pin] = value
                        elif key == 'function' and pin and len(stack) == 3:
                            cell.functions[pin] = value
                for _ in range(line.count('}')):
                    if not stack:
                        fail(f'{path}:{number}: unbalanced braces')
                    kind = stack.pop()
                    if kind == 'cell' and len(stack) == 1:
                        if cell.area is None:
                            fail(f'{path}: cell {cell.name} has no area')
                        known = cells.get(cell.name)
                        if known and known.area != cell.area:
                            fail(f'{path}: cell {cell.name} again with another area')
                        cells[cell.name] = cell
                        cell = None
                        found += 1
                    elif kind in ('pin', 'bus') and len(stack) == 2:
                        pin = None
        if stack:
            fail(f'{path}: ends inside a {stack[-1]} group')
        if not found:
            fail(f'{path}: no cells')
    return cells


# liberty functions in three values, None for unknown

FUNCTION_TOKEN = re.compile(r'\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!()*&+|^\'])')
FUNCTION_TOKENS = {}


def evaluate(function, values):
    tokens = FUNCTION_TOKENS.get(function)
    if tokens is None:
        tokens = FUNCTION_TOKEN.findall(function)
        if ''.join(tokens) != re.sub(r'\s+', '', function):
            fail(f'unparsed liberty function: {function}')
        FUNCTION_TOKENS[function] = tokens
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either(first, second):
        if first == 1 or second == 1:
            return 1
        return 0 if first == 0 and second == 0 else None

    def both(first, second):
        if first == 0 or second == 0:
            return 0
        return 1 if first == 1 and second == 1 else None

    def primary():
        token = take()
        if token == '!':
            value = primary()
            return None if value is None else 1 - value
        if token == '(':
            value = alternatives()
            take()
        elif token in ('0', '1'):
            value = int(token)
        else:
            value = values.get(token)
        while peek() == "'":
            take()
            value = None if value is None else 1 - value
        return value

    def product():
        value = primary()
        while peek() in ('*', '&'):
            take()
            value = both(value, primary())
        return value

    def parity():
        value = product()
        while peek() == '^':
            take()
            other = product()
            value = None if value is None or other is None else value ^ other
        return value

    def alternatives():
        value = parity()
        while peek() in ('+', '|'):
            take()
            value = either(value, parity())
        return value

    return alternatives()


# netlist

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<constant>\d+'[bB][01xXzZ_]+)
  | (?P<based>\d+'[sS]?[hHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{},;:.=\#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)
SKIPPED = ('space', 'comment', 'attribute')


def tokenize(path):
    with open_text(path) as handle:
        text = handle.read()
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind in SKIPPED:
            line += value.count('\n')
            continue
        if kind == 'other':
            fail(f'{path}:{line}: unparsed text: {text[match.start():match.start() + 60].splitlines()[0]}')
        if kind == 'based':
            fail(f'{path}:{line}: constant {value} is not in binary (write_verilog -nohex -nodec)')
        if kind == 'escaped':
            kind, value = 'name', value[1:]
        tokens.append((kind, value, line))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.cells = []
        self.assigns = []

    def bits(self, wire):
        span = self.ranges.get(wire)
        if span is None:
            return [(wire, None)]
        high, low = span
        step = -1 if high >= low else 1
        return [(wire, index) for index in range(high, low + step, step)]


class Parser:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path)
        self.position = 0

    def error(self, message):
        line = self.tokens[self.position][2] if self.position < len(self.tokens) else 'end'
        fail(f'{self.path}:{line}: {message}')

    def peek(self):
        if self.position >= len(self.tokens):
            self.error('unexpected end of file')
        return self.tokens[self.position]

    def take(self, value=None, kind=None):
        token = self.peek()
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            self.error(f'expected {value or kind}, found {token[1]}')
        self.position += 1
        return token[1]

    def modules(self):
        modules = {}
        while self.position < len(self.tokens):
            self.take('module')
            module = self.module()
            if module.name in modules:
                self.error(f'module {module.name} twice')
            modules[module.name] = module
        return modules

    def range(self):
        self.take('[')
        high = int(self.take(kind='number'))
        self.take(':')
        low = int(self.take(kind='number'))
        self.take(']')
        return high, low

    def module(self):
        module = Module(self.take(kind='name'))
        if self.peek()[1] == '(':
            self.take('(')
            while self.peek()[1] != ')':
                module.ports.append(self.take(kind='name'))
                if self.peek()[1] == ',':
                    self.take(',')
            self.take(')')
        self.take(';')
        while True:
            keyword = self.peek()[1]
            if keyword == 'endmodule':
                self.take()
                break
            if keyword in ('input', 'output', 'inout', 'wire'):
                self.declaration(module)
            elif keyword == 'assign':
                self.take()
                left = self.expression(module)
                self.take('=')
                right = self.expression(module)
                self.take(';')
                if len(left) != len(right):
                    self.error('assignment of unequal widths')
                module.assigns.append((left, right))
            elif self.peek()[0] == 'name':
                self.instance(module)
            else:
                self.error(f'unparsed statement at {keyword}')
        for port in module.ports:
            if port not in module.directions:
                self.error(f'port {port} of {module.name} has no direction')
        return module

    def declaration(self, module):
        keyword = self.take()
        if self.peek()[1] == 'signed':
            self.take()
        span = self.range() if self.peek()[1] == '[' else None
        while True:
            name = self.take(kind='name')
            if span is not None:
                module.ranges[name] = span
            if keyword != 'wire':
                module.directions[name] = keyword
            if self.peek()[1] != ',':
                break
            self.take(',')
        self.take(';')

    def expression(self, module):
        token = self.peek()
        if token[1] == '{':
            self.take('{')
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] != ',':
                    break
                self.take(',')
            self.take('}')
            return bits
        if token[0] == 'constant':
            self.take()
            width, digits = token[1].split("'")
            width = int(width)
            digits = digits[1:].replace('_', '').lower().rjust(width, '0')[-width:]
            return [('constant', digit) for digit in digits]
        name = self.take(kind='name')
        if self.peek()[1] != '[':
            return module.bits(name)
        self.take('[')
        high = int(self.take(kind='number'))
        if self.peek()[1] == ':':
            self.take(':')
            low = int(self.take(kind='number'))
            self.take(']')
            step = -1 if high >= low else 1
            return [(name, index) for index in range(high, low + step, step)]
        self.take(']')
        return [(name, high)]

    def instance(self, module):
        kind = self.take(kind='name')
        if self.peek()[1] == '#':
            self.error(f'parameters on instance of {kind}')
        name = self.take(kind='name')
        self.take('(')
        connections = {}
        while self.peek()[1] != ')':
            self.take('.')
            pin = self.take(kind='name')
            self.take('(')
            connections[pin] = [] if self.peek()[1] == ')' else self.expression(module)
            self.take(')')
            if self.peek()[1] == ',':
                self.take(',')
        self.take(')')
        self.take(';')
        module.cells.append((kind, name, connections))


# flattened connectivity

class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, node):
        root = node
        while self.parent.setdefault(root, root) != root:
            root = self.parent[root]
        while node != root:
            self.parent[node], node = root, self.parent[node]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


def node(path, bit):
    if bit[0] == 'constant':
        return ('constant', bit[1])
    return (path, bit[0], bit[1])


def base_name(module_name):
    return module_name.split('$')[0]


class Design:
    def __init__(self, modules, library, top):
        self.modules = modules
        self.library = library
        self.top = top
        self.nets = Nets()
        self.instances = []
        self.cells = {}
        self.walk('', top, frozenset())
        self.connect()
        self.propagate()

    def walk(self, path, module_name, trail):
        if module_name in trail:
            fail(f'module {module_name} instantiates itself')
        module = self.modules[module_name]
        self.instances.append((path, module_name))
        for left, right in module.assigns:
            for first, second in zip(left, right):
                self.nets.join(node(path, first), node(path, second))
        for kind, name, connections in module.cells:
            child_path = f'{path}/{name}' if path else name
            if kind in self.modules:
                child = self.modules[kind]
                for port, bits in connections.items():
                    if port not in child.directions:
                        fail(f'{module_name}: {name} connects {port}, which {kind} has no port of')
                    port_bits = child.bits(port)
                    if bits and len(bits) != len(port_bits):
                        fail(f'{module_name}: {name}.{port} has {len(bits)} bits for a port of {len(port_bits)}')
                    for outer, inner in zip(bits, port_bits):
                        self.nets.join(node(path, outer), node(child_path, inner))
                self.walk(child_path, kind, trail | {module_name})
            elif kind in self.library:
                cell = self.library[kind]
                pins = []
                for pin, bits in connections.items():
                    if pin not in cell.directions:
                        fail(f'{module_name}: {name} connects {pin}, which {kind} has no pin of')
                    pins.extend((pin, node(path, bit)) for bit in bits)
                self.cells[(path, name)] = (kind, pins)
            else:
                fail(f'{module_name}: {name} is a {kind}, which is neither a module nor a Liberty cell')

    def connect(self):
        self.loads = {}
        top = self.modules[self.top]
        for port in top.ports:
            if top.directions[port] != 'input':
                for bit in top.bits(port):
                    self.loads.setdefault(self.nets.find(node('', bit)), set()).add(('port', port))
        resolved = {}
        for key, (kind, pins) in self.cells.items():
            directions = self.library[kind].directions
            resolved[key] = (kind, [(pin, self.nets.find(net)) for pin, net in pins])
            for pin, net in resolved[key][1]:
                if directions[pin] != 'output':
                    self.loads.setdefault(net, set()).add(key)
        self.cells = resolved

    def propagate(self):
        literals = [net for net in self.nets.parent if net[0] == 'constant' and net[1] in '01']
        self.constant = {self.nets.find(net): int(net[1]) for net in literals}
        pending = list(self.cells)
        while pending:
            key = pending.pop()
            kind, pins = self.cells[key]
            cell = self.library[kind]
            values = {pin: self.constant.get(net) for pin, net in pins if cell.directions[pin] != 'output'}
            for pin, net in pins:
                function = cell.functions.get(pin)
                if cell.directions[pin] != 'output' or function is None or net in self.constant:
                    continue
                value = evaluate(function, values)
                if value is not None:
                    self.constant[net] = value
                    pending.extend(reader for reader in self.loads.get(net, ()) if reader[0] != 'port')

    def classify(self, key):
        kind, pins = self.cells[key]
        cell = self.library[kind]
        if cell.is_tie():
            return ['tie']
        classes = []
        inputs = [net for pin, net in pins if cell.directions[pin] != 'output']
        outputs = [net for pin, net in pins if cell.directions[pin] == 'output']
        if any(net in self.constant for net in inputs):
            classes.append('tied')
        if 'output' in cell.directions.values():
            if not any(self.loads.get(net, set()) - {key} for net in outputs):
                classes.append('unloaded')
        return classes


def count(design, depth, listing=None):
    def group(path):
        if depth is None or not path:
            return path
        return '/'.join(path.split('/')[:depth])

    rows = {}
    for path, module_name in design.instances:
        key = group(path)
        if key not in rows:
            rows[key] = {'instance': key or design.top, 'module': base_name(module_name),
                         'cells': 0, 'area': 0.0, 'tie': 0, 'tied': 0, 'unloaded': 0}

    for (path, name), (kind, _) in design.cells.items():
        row = rows[group(path)]
        row['cells'] += 1
        row['area'] += design.library[kind].area
        for label in design.classify((path, name)):
            row[label] += 1
            if listing is not None:
                listing.append((label, f'{path}/{name}' if path else name, kind))
    return sorted(rows.values(), key=lambda row: row['instance'] if row['instance'] != design.top else '')


def main():
    parser = argparse.ArgumentParser(description='per module cells, area, tie cells, tied and unloaded cells')
    parser.add_argument('netlist')
    parser.add_argument('liberty', nargs='+')
    parser.add_argument('--top', help='top module, by default the one that no module instantiates')
    parser.add_argument('--depth', type=int, help='fold instances below this depth into their parent')
    parser.add_argument('--module', action='append', default=None,
                        help='module that must be found, by name before any $ (default ssbs_accumulator_file)')
    parser.add_argument('--csv', action='store_true', help='comma separated output')
    parser.add_argument('--cells', action='store_true', help='list every tie, tied and unloaded cell instead')
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    modules = Parser(arguments.netlist).modules()
    if not modules:
        fail(f'{arguments.netlist}: no modules')

    if arguments.top:
        if arguments.top not in modules:
            fail(f'top module {arguments.top} is not in {arguments.netlist}')
        top = arguments.top
    else:
        used = {kind for module in modules.values() for kind, _, _ in module.cells}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            fail(f'{len(tops)} modules are instantiated by none, give --top: {" ".join(tops[:5])}')
        top = tops[0]

    design = Design(modules, library, top)
    listing = [] if arguments.cells else None
    rows = count(design, arguments.depth, listing)

    for wanted in arguments.module or ['ssbs_accumulator_file']:
        if not any(base_name(module_name) == wanted for _, module_name in design.instances):
            fail(f'module {wanted} is not in the hierarchy of {top}')

    if listing is not None:
        for label, name, kind in sorted(listing):
            print(f'{label:<8}  {name}  {kind}')
        return

    total = {'instance': 'total', 'module': '', 'cells': 0, 'area': 0.0, 'tie': 0, 'tied': 0, 'unloaded': 0}
    for row in rows:
        for key in ('cells', 'area', 'tie', 'tied', 'unloaded'):
            total[key] += row[key]

    columns = ['instance', 'module', 'cells', 'area', 'tie', 'tied', 'unloaded']
    if arguments.csv:
        writer = csv.writer(sys.stdout)
        writer.writerow(['instance', 'module', 'cells', 'area_um2', 'tie_cells', 'tied_cells', 'unloaded_cells'])
        for row in rows + [total]:
            writer.writerow([f'{row[key]:.3f}' if key == 'area' else row[key] for key in columns])
        return

    width = max(len(row['instance']) for row in rows + [total])
    module_width = max(len(row['module']) for row in rows)
    print(f'{"instance":<{width}}  {"module":<{module_width}}  {"cells":>7}  {"area um2":>10}  '
          f'{"tie":>4}  {"tied":>5}  {"unloaded":>8}')
    for row in rows + [total]:
        print(f'{row["instance"]:<{width}}  {row["module"]:<{module_width}}  {row["cells"]:>7}  '
              f'{row["area"]:>10.3f}  {row["tie"]:>4}  {row["tied"]:>5}  {row["unloaded"]:>8}')


if __name__ == '__main__':
    main()
