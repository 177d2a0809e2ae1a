import re
import sys
from bisect import bisect_left

liberty_path, ports_path, sdc_path, report_path = sys.argv[1:5]


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    position = min(max(bisect_left(index, x), 1), len(index) - 1)
    x0, x1 = index[position - 1], index[position]
    y0, y1 = values[position - 1], values[position]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def numbers(text):
    return [float(value) for value in re.split(r'[,\s"]+', text) if value]


# liberty arcs per pin
text = open(liberty_path).read()
arcs = {}
for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
    name = match.group(1)
    depth = 0
    for position in range(match.end() - 1, len(text)):
        if text[position] == '{':
            depth += 1
        elif text[position] == '}':
            depth -= 1
            if depth == 0:
                break
    body = text[match.end():position]
    for timing in re.finditer(r'timing\(\)\s*\{(.*?related_pin\s*:\s*"(\w+)".*?timing_type\s*:\s*(\w+).*?)\n      \}', body, re.S):
        tables = []
        for table in re.finditer(r'(rise_constraint|fall_constraint|cell_rise|cell_fall)\([^)]*\)\s*\{(.*?)\}', timing.group(1), re.S):
            index = re.search(r'index_1\(([^)]*)\)', table.group(2))
            values = re.search(r'values\(([^)]*)\)', table.group(2))
            tables.append((numbers(index.group(1)) if index else [0.0], numbers(values.group(1))))
        arcs.setdefault(name, {})[timing.group(3)] = (timing.group(2), tables)

# port loads from the constraints
loads = {}
for match in re.finditer(r'set_load\s+-pin_load\s+([\d.]+)\s+\[get_ports\s+\{([^}]+)\}\]', open(sdc_path).read()):
    loads[match.group(2)] = float(match.group(1))

rows = []
unchecked = []
with open(ports_path) as table:
    header = table.readline().split()
    if header != ['port', 'kind', 'clock', 'block_ps']:
        sys.exit(f'{ports_path}: unexpected header {header}')
    for line in table:
        fields = line.split()
        if len(fields) != 4:
            sys.exit(f'{ports_path}: unparsed line {line.rstrip()}')
        port, kind, clock = fields[:3]
        timing_type = 'setup_rising' if kind == 'setup' else 'rising_edge'
        # a port without a setup check in the block must have none in the model either
        if fields[3] == 'none':
            if timing_type in arcs.get(port, {}):
                sys.exit(f'{liberty_path}: {timing_type} arc on {port}, which has no check in the block')
            unchecked.append(port)
            continue
        block = float(fields[3])
        if timing_type not in arcs.get(port, {}):
            sys.exit(f'{liberty_path}: no {timing_type} arc on {port}')
        related, tables = arcs[port][timing_type]
        if related != clock or not tables:
            sys.exit(f'{liberty_path}: {port} {timing_type} is related to {related}, the block path to {clock}')
        if kind == 'setup':
            model = max(values[0] for index, values in tables)
        else:
            if port not in loads:
                sys.exit(f'{sdc_path}: no set_load on {port}')
            model = max(interpolate(index, values, loads[port]) for index, values in tables)
        bus = port.split('[')[0]
        rows.append((bus, port, kind, clock, model, block))

if not rows:
    sys.exit(f'{ports_path}: no ports')

lines = [
    f'Liberty model {liberty_path}',
    f'against the block paths in {ports_path}, loads from {sdc_path}',
    'setup: Liberty setup_rising constraint, worse of rise and fall, against the data delay from the port less',
    'the capture clock latency plus the library setup time. clock_to_output: Liberty rising_edge delay at the',
    'port load, worse of rise and fall, against the data arrival at the port from the launch edge.',
    'Clock uncertainty is in neither value. Values in ps, difference is Liberty less block.',
    '',
    f'{"port":<24} {"kind":<16} {"clock":<6} {"bits":>4} {"Liberty":>9} {"block":>9} {"difference":>10} {"worst bit difference":>21}',
]
for bus in dict.fromkeys(row[0] for row in rows):
    members = [row for row in rows if row[0] == bus]
    model = max(row[4] for row in members)
    block = max(row[5] for row in members)
    worst = max(members, key=lambda row: abs(row[4] - row[5]))
    lines.append(f'{bus:<24} {members[0][2]:<16} {members[0][3]:<6} {len(members):>4} {model:>9.1f} {block:>9.1f} '
                 f'{model - block:>10.1f} {worst[4] - worst[5]:>10.1f} {worst[1]:>10}')
lines.append('')
lines.append(f'without a setup check in block and model: {" ".join(unchecked) if unchecked else "none"}')
lines.append('')
lines.append(f'{"bit":<24} {"kind":<16} {"clock":<6} {"Liberty":>9} {"block":>9} {"difference":>10}')
for bus, port, kind, clock, model, block in rows:
    lines.append(f'{port:<24} {kind:<16} {clock:<6} {model:>9.1f} {block:>9.1f} {model - block:>10.1f}')
open(report_path, 'w').write('\n'.join(lines) + '\n')
print('\n'.join(lines[:7 + 1 + len(set(row[0] for row in rows))]))
print('read back passed')
