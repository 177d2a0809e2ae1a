import re
import sys
from bisect import bisect_left

liberty_path, arcs_path, sdc_path, report_path = sys.argv[1:5]

KINDS = ['setup', 'hold', 'max_clock_to_output', 'min_clock_to_output', 'max_clock_tree', 'min_clock_tree']
TIMING_TYPES = {'setup': 'setup_rising', 'hold': 'hold_rising', 'max_clock_to_output': 'rising_edge',
                'min_clock_to_output': 'rising_edge', 'max_clock_tree': 'max_clock_tree_path',
                'min_clock_tree': 'min_clock_tree_path'}
GROUPS = [('s_axis_re_', 'RE input'), ('m_axis_llr_', 'decoder'), ('crc_', 'decoder'), ('status_', 'status'),
          ('irq', 'interrupt'), ('apb_', 'APB'), ('scan_', 'scan'), ('rst_n', 'resets'), ('presetn', 'resets'),
          ('clk', 'clocks'), ('pclk', 'clocks')]


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    position = min(max(bisect_left(index, x), 1), len(index) - 1)
    x0, x1 = index[position - 1], index[position]
    y0, y1 = values[position - 1], values[position]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def numbers(text):
    return [float(value) for value in re.split(r'[,\s"\\]+', text) if value]


def group_of(port):
    for prefix, group in GROUPS:
        if port == prefix or port.startswith(prefix):
            return group
    sys.exit(f'{port}: no port group')


def block_of(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == '{':
            depth += 1
        elif text[position] == '}':
            depth -= 1
            if depth == 0:
                return text[start + 1:position]
    sys.exit(f'{liberty_path}: unbalanced group at {start}')


# liberty arcs: pin -> list of (related pin, timing type, {table: (index, values)})
text = open(liberty_path).read()
arcs = {}
for match in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text):
    body = block_of(text, match.end() - 1)
    for timing in re.finditer(r'\btiming\(\)\s*\{', body):
        group = block_of(body, timing.end() - 1)
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
        timing_type = re.search(r'timing_type\s*:\s*(\w+)', group)
        if not timing_type:
            sys.exit(f'{liberty_path}: timing group without timing_type on {match.group(1)}')
        tables = {}
        for table in re.finditer(r'\b(rise_constraint|fall_constraint|cell_rise|cell_fall)\(\w*\)\s*\{', group):
            content = block_of(group, table.end() - 1)
            index = re.search(r'index_1\(([^)]*)\)', content)
            values = re.search(r'values\(([^)]*)\)', content)
            if not values:
                sys.exit(f'{liberty_path}: {table.group(1)} without values on {match.group(1)}')
            tables[table.group(1)] = (numbers(index.group(1)) if index else [0.0], numbers(values.group(1)))
        arcs.setdefault(match.group(1), []).append(
            (related.group(1) if related else None, timing_type.group(1), tables))

# port loads from the constraints
loads = {}
for match in re.finditer(r'set_load\s+-pin_load\s+([\d.]+)\s+\[get_ports\s+\{([^}]+)\}\]', open(sdc_path).read()):
    loads[match.group(2)] = float(match.group(1))


def model_value(port, kind, clock, edge):
    timing_type = TIMING_TYPES[kind]
    found = [(related, tables) for related, arc_type, tables in arcs.get(port, []) if arc_type == timing_type]
    if kind in ('max_clock_tree', 'min_clock_tree'):
        found = [(clock, tables) for related, tables in found]
    found = [tables for related, tables in found if related == clock]
    if not found:
        return None
    if kind in ('setup', 'hold'):
        key = f'{edge}_constraint'
    else:
        key = f'cell_{edge}'
    values = []
    for tables in found:
        if key not in tables:
            sys.exit(f'{liberty_path}: {port} {timing_type} arc without {key}')
        index, table = tables[key]
        if kind.endswith('clock_to_output'):
            if port not in loads:
                sys.exit(f'{sdc_path}: no set_load on {port}')
            values.append(interpolate(index, table, loads[port]))
        else:
            if len(table) != 1:
                sys.exit(f'{liberty_path}: {port} {timing_type} {key} is not a single value')
            values.append(table[0])
    return min(values) if kind.startswith('min') else max(values)


# block arcs against model arcs
rows = []
unchecked = []
compared = set()
with open(arcs_path) as table:
    header = table.readline().split()
    if header != ['port', 'kind', 'clock', 'edge', 'block_ps']:
        sys.exit(f'{arcs_path}: unexpected header {header}')
    for line in table:
        fields = line.split()
        if len(fields) != 5 or fields[1] not in KINDS or fields[3] not in ('rise', 'fall'):
            sys.exit(f'{arcs_path}: unparsed line {line.rstrip()}')
        port, kind, clock, edge, block = fields
        if block == 'none':
            unchecked.append((port, kind, edge))
            continue
        block = float(block)
        model = model_value(port, kind, clock, edge)
        compared.add((port, TIMING_TYPES[kind], clock if not kind.endswith('clock_tree') else None))
        if model is None:
            rows.append((port, kind, clock, edge, None, block, None, 'missing'))
            continue
        # optimism: how much easier the model makes the chip's check than the block
        optimism = model - block if kind.startswith('min_') else block - model
        tolerance = max(1.0, 0.01 * abs(block))
        verdict = 'FAIL' if optimism > tolerance else 'pass'
        rows.append((port, kind, clock, edge, model, block, optimism, verdict))

if not rows:
    sys.exit(f'{arcs_path}: no arcs')

# every model arc must meet a block arc, except the 0 ps minimum of an unchecked output
extra = []
for port, port_arcs in arcs.items():
    for related, timing_type, tables in port_arcs:
        key = (port, timing_type, related if not timing_type.endswith('clock_tree_path') else None)
        if key in compared:
            continue
        if timing_type == 'rising_edge' and all(value == 0.0 for name in ('cell_rise', 'cell_fall')
                                                for value in tables[name][1]):
            continue
        extra.append(f'{port} {timing_type} {related}')

failures = [row for row in rows if row[7] != 'pass']
lines = [
    f'Liberty model {liberty_path}',
    f'against the block arcs in {arcs_path}, loads from {sdc_path}',
    'Times in ps from the block pins. Optimism is how much easier the model makes the chip check than the',
    'block: less setup or hold, a shorter maximum or a longer minimum delay. An arc fails beyond 1 ps or 1%.',
    '',
    f'{"group":<10} {"kind":<20} {"arcs":>5} {"worst optimism":>15} {"at":<28} {"model":>9} {"block":>9} {"failing":>8}',
]
for group in dict.fromkeys(group for prefix, group in GROUPS):
    for kind in KINDS:
        members = [row for row in rows if group_of(row[0]) == group and row[1] == kind]
        if not members:
            continue
        judged = [row for row in members if row[6] is not None]
        failing = len([row for row in members if row[7] != 'pass'])
        if judged:
            worst = max(judged, key=lambda row: row[6])
            lines.append(f'{group:<10} {kind:<20} {len(members):>5} {worst[6]:>15.2f} {worst[0] + " " + worst[3]:<28} '
                         f'{worst[4]:>9.2f} {worst[5]:>9.2f} {failing:>8}')
        else:
            lines.append(f'{group:<10} {kind:<20} {len(members):>5} {"":>15} {"":<28} {"":>9} {"":>9} {failing:>8}')
lines.append('')
lines.append(f'{len(rows)} arcs compared, {len(failures)} failing, {len(extra)} model arcs without a block arc')
for port, kind, clock, edge, model, block, optimism, verdict in failures:
    model_text = 'none' if model is None else f'{model:.2f}'
    optimism_text = '' if optimism is None else f', optimism {optimism:.2f}'
    lines.append(f'FAIL {port} {kind} {clock} {edge}: model {model_text}, block {block:.2f}{optimism_text}')
for arc in extra:
    lines.append(f'FAIL {arc}: no block arc')
summary = len(lines)
lines.append('')
lines.append('without a check in the block: ' + (' '.join(sorted({f'{port}:{kind}' for port, kind, edge in unchecked}))
                                                  or 'none'))
lines.append('')
lines.append(f'{"port":<24} {"kind":<20} {"clock":<6} {"edge":<5} {"model":>9} {"block":>9} {"optimism":>9}')
for port, kind, clock, edge, model, block, optimism, verdict in rows:
    model_text = 'none' if model is None else f'{model:.2f}'
    optimism_text = '' if optimism is None else f'{optimism:.2f}'
    lines.append(f'{port:<24} {kind:<20} {clock:<6} {edge:<5} {model_text:>9} {block:>9.2f} {optimism_text:>9}')
open(report_path, 'w').write('\n'.join(lines) + '\n')
print('\n'.join(lines[:summary]))
if failures or extra:
    print('MODEL COMPARISON FAIL')
    sys.exit(1)
print('MODEL COMPARISON PASS')
