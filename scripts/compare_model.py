import sys

block_path, model_path, report_path = sys.argv[1:4]

KINDS = ['setup', 'hold', 'max_clock_to_output', 'min_clock_to_output', 'max_clock_tree', 'min_clock_tree']
GROUPS = [('s_axis_re_', 'RE input'), ('m_axis_llr_', 'decoder'), ('crc_', 'decoder'), ('status_', 'status'),
          ('irq', 'interrupt'), ('apb_', 'APB'), ('scan_', 'scan'), ('rst_n', 'resets'), ('presetn', 'resets'),
          ('clk', 'clocks'), ('pclk', 'clocks')]


def group_of(port):
    for prefix, group in GROUPS:
        if port == prefix or port.startswith(prefix):
            return group
    sys.exit(f'{port}: no port group')


# arc tables: (port, kind, edge) -> {clock: value}, with an empty dict where nothing is checked
def read_arcs(path):
    arcs = {}
    with open(path) as table:
        header = table.readline().split()
        if header != ['port', 'kind', 'clock', 'edge', 'ps']:
            sys.exit(f'{path}: unexpected header {header}')
        for line in table:
            fields = line.split()
            if len(fields) != 5 or fields[1] not in KINDS or fields[3] not in ('rise', 'fall'):
                sys.exit(f'{path}: unparsed line {line.rstrip()}')
            port, kind, clock, edge, value = fields
            entry = arcs.setdefault((port, kind, edge), {})
            if value != 'none':
                entry[clock] = float(value)
    if not arcs:
        sys.exit(f'{path}: no arcs')
    return arcs


block = read_arcs(block_path)
model = read_arcs(model_path)

rows = []
unchecked = []
for key in sorted(set(block) | set(model)):
    port, kind, edge = key
    if key not in block or key not in model:
        sys.exit(f'{port} {kind} {edge} is in only one of {block_path} and {model_path}')
    if not block[key] and not model[key]:
        unchecked.append(key)
    for clock in sorted(set(block[key]) | set(model[key])):
        block_value = block[key].get(clock)
        model_value = model[key].get(clock)
        if block_value is None:
            rows.append((port, kind, clock, edge, model_value, None, None, 'no block check'))
        elif model_value is None:
            rows.append((port, kind, clock, edge, None, block_value, None, 'no model arc'))
        else:
            # optimism: how much easier the model makes the chip's check than the block
            optimism = model_value - block_value if kind.startswith('min_') else block_value - model_value
            tolerance = max(1.0, 0.01 * abs(block_value))
            rows.append((port, kind, clock, edge, model_value, block_value, optimism,
                         'FAIL' if optimism > tolerance else 'pass'))

failures = [row for row in rows if row[7] != 'pass']
lines = [
    f'model arcs {model_path}',
    f'block arcs {block_path}',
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
lines.append(f'{len(rows)} arcs compared, {len(failures)} failing')
for port, kind, clock, edge, model_value, block_value, optimism, verdict in failures:
    model_text = 'none' if model_value is None else f'{model_value:.2f}'
    block_text = 'none' if block_value is None else f'{block_value:.2f}'
    optimism_text = '' if optimism is None else f', optimism {optimism:.2f}'
    lines.append(f'FAIL {port} {kind} {clock} {edge}: model {model_text}, block {block_text}{optimism_text}')
summary = len(lines)
lines.append('')
lines.append('no check in block or model: ' + (' '.join(sorted({f'{port}:{kind}' for port, kind, edge in unchecked}))
                                                 or 'none'))
lines.append('')
lines.append(f'{"port":<24} {"kind":<20} {"clock":<6} {"edge":<5} {"model":>9} {"block":>9} {"optimism":>9}')
for port, kind, clock, edge, model_value, block_value, optimism, verdict in rows:
    model_text = 'none' if model_value is None else f'{model_value:.2f}'
    block_text = 'none' if block_value is None else f'{block_value:.2f}'
    optimism_text = '' if optimism is None else f'{optimism:.2f}'
    lines.append(f'{port:<24} {kind:<20} {clock:<6} {edge:<5} {model_text:>9} {block_text:>9} {optimism_text:>9}')
open(report_path, 'w').write('\n'.join(lines) + '\n')
print('\n'.join(lines[:summary]))
if failures:
    print('MODEL COMPARISON FAIL')
    sys.exit(1)
print('MODEL COMPARISON PASS')
