"""Compares a timing model's arcs with the block's own, as scripts/model_arcs.tcl wrote them.

Usage: compare_model.py BLOCK_ARCS MODEL_ARCS REPORT

Each table has the columns port, kind, clock, edge, load and value. An arc is
optimistic when the model makes the chip's check easier than the block does: less
setup or hold, a shorter maximum or a longer minimum delay, a longer clock tree path
for max or a shorter one for min, or a larger load or slower transition allowed at a
pin. An arc fails when it is optimistic by more than 1 ps or 1% of the block's
figure, whichever is larger (1% for a load), or when only one side has it. A
clock-to-output arc at a load above the block's own max_capacitance for that output
is listed and not judged, since the model forbids that load.
"""
import sys

block_path, model_path, report_path = sys.argv[1:4]

KINDS = ['setup', 'hold', 'max_clock_to_output', 'min_clock_to_output', 'max_clock_tree', 'min_clock_tree',
         'max_capacitance', 'max_transition']
LOWER_IS_OPTIMISTIC = {'setup', 'hold', 'max_clock_to_output', 'max_clock_tree'}
GROUPS = [('s_axis_re_', 'RE input'), ('m_axis_llr_', 'decoder'), ('crc_', 'decoder'), ('status_', 'status'),
          ('irq', 'interrupt'), ('apb_', 'APB'), ('scan_', 'scan'), ('rst_n', 'resets'), ('presetn', 'resets'),
          ('clk', 'clocks'), ('pclk', 'clocks')]


def group_of(port):
    for prefix, group in GROUPS:
        if port == prefix or port.startswith(prefix):
            return group
    sys.exit(f'{port}: no port group')


# arc tables: (port, kind, edge, load) -> {clock: value}, with an empty dict where nothing is checked
def read_arcs(path):
    arcs = {}
    with open(path) as table:
        header = table.readline().split()
        if header != ['port', 'kind', 'clock', 'edge', 'load', 'value']:
            sys.exit(f'{path}: unexpected header {header}')
        for line in table:
            fields = line.split()
            if len(fields) != 6 or fields[1] not in KINDS or fields[3] not in ('rise', 'fall', '-'):
                sys.exit(f'{path}: unparsed line {line.rstrip()}')
            port, kind, clock, edge, load, value = fields
            try:
                load = None if load == '-' else float(load)
                value = None if value == 'none' else float(value)
            except ValueError:
                sys.exit(f'{path}: unparsed line {line.rstrip()}')
            if (load is None) != (kind not in ('max_clock_to_output', 'min_clock_to_output')):
                sys.exit(f'{path}: a load where none belongs, or none where one does: {line.rstrip()}')
            key = (port, kind, edge, load)
            entry = arcs.setdefault(key, {})
            if value is not None:
                if clock in entry:
                    sys.exit(f'{path}: {line.rstrip()} is there twice')
                entry[clock] = value
    if not arcs:
        sys.exit(f'{path}: no arcs')
    return arcs


block = read_arcs(block_path)
model = read_arcs(model_path)
if not any(key[1] == 'max_capacitance' for key in block):
    sys.exit(f'{block_path}: no max_capacitance')

# the block's own limit on each output's load
limits = {}
for (port, kind, edge, load), values in block.items():
    if kind == 'max_capacitance' and values:
        limits[port] = next(iter(values.values()))

rows = []
unchecked = []
beyond = 0
for key in sorted(set(block) | set(model), key=lambda key: (key[0], key[1], key[2], key[3] or 0.0)):
    port, kind, edge, load = key
    if key not in block or key not in model:
        sys.exit(f'{port} {kind} {edge} {load} is in only one of {block_path} and {model_path}')
    if not block[key] and not model[key]:
        unchecked.append(key)
    for clock in sorted(set(block[key]) | set(model[key])):
        block_value = block[key].get(clock)
        model_value = model[key].get(clock)
        row = [port, kind, clock, edge, load, model_value, block_value, None, 'pass']
        if block_value is None:
            row[8] = 'no block check'
        elif model_value is None:
            row[8] = 'no model arc'
        else:
            optimism = block_value - model_value if kind in LOWER_IS_OPTIMISTIC else model_value - block_value
            if kind == 'max_capacitance':
                tolerance = 0.01 * abs(block_value)
            else:
                tolerance = max(1.0, 0.01 * abs(block_value))
            row[7] = optimism
            if load is not None and port in limits and load > limits[port]:
                row[8] = 'beyond'
                beyond += 1
            elif optimism > tolerance:
                row[8] = 'FAIL'
        rows.append(row)


def where(row):
    text = row[0]
    if row[3] != '-':
        text += ' ' + row[3]
    if row[4] is not None:
        text += f' {row[4]:g}fF'
    return text


failures = [row for row in rows if row[8] not in ('pass', 'beyond')]
lines = [
    f'model arcs {model_path}',
    f'block arcs {block_path}',
    'Times in ps from the block pins, loads in fF. Optimism is how much easier the model makes the chip check',
    'than the block: less setup or hold, a shorter maximum or a longer minimum delay, a larger load or a slower',
    'transition allowed. An arc fails beyond 1 ps or 1% (1% for a load). Clock-to-output arcs at a load above',
    "the block's own max_capacitance of the output are listed and not judged.",
    '',
    f'{"group":<10} {"kind":<20} {"arcs":>5} {"worst optimism":>15} {"at":<34} {"model":>9} {"block":>9} {"failing":>8}',
]
for group in dict.fromkeys(group for prefix, group in GROUPS):
    for kind in KINDS:
        members = [row for row in rows if group_of(row[0]) == group and row[1] == kind]
        if not members:
            continue
        judged = [row for row in members if row[7] is not None and row[8] != 'beyond']
        failing = len([row for row in members if row[8] not in ('pass', 'beyond')])
        if judged:
            worst = max(judged, key=lambda row: row[7])
            lines.append(f'{group:<10} {kind:<20} {len(judged):>5} {worst[7]:>15.2f} {where(worst):<34} '
                         f'{worst[5]:>9.2f} {worst[6]:>9.2f} {failing:>8}')
        else:
            lines.append(f'{group:<10} {kind:<20} {0:>5} {"":>15} {"":<34} {"":>9} {"":>9} {failing:>8}')
lines.append('')
lines.append(f'{len(rows) - beyond} arcs compared, {len(failures)} failing; {beyond} clock-to-output arcs above '
             "the block's max_capacitance not judged")
for port, kind, clock, edge, load, model_value, block_value, optimism, verdict in failures:
    model_text = 'none' if model_value is None else f'{model_value:.2f}'
    block_text = 'none' if block_value is None else f'{block_value:.2f}'
    optimism_text = '' if optimism is None else f', optimism {optimism:.2f}'
    load_text = '' if load is None else f' {load:g}fF'
    lines.append(f'FAIL {port} {kind} {clock} {edge}{load_text}: model {model_text}, block {block_text}'
                 f'{optimism_text}')
summary = len(lines)
lines.append('')
lines.append('no check in block or model: ' + (' '.join(sorted({f'{port}:{kind}' for port, kind, edge, load in unchecked}))
                                                 or 'none'))
lines.append('')
lines.append(f'{"port":<24} {"kind":<20} {"clock":<6} {"edge":<5} {"load":>7} {"model":>9} {"block":>9} '
             f'{"optimism":>9} verdict')
for port, kind, clock, edge, load, model_value, block_value, optimism, verdict in rows:
    model_text = 'none' if model_value is None else f'{model_value:.2f}'
    block_text = 'none' if block_value is None else f'{block_value:.2f}'
    optimism_text = '' if optimism is None else f'{optimism:.2f}'
    load_text = '-' if load is None else f'{load:g}'
    lines.append(f'{port:<24} {kind:<20} {clock:<6} {edge:<5} {load_text:>7} {model_text:>9} {block_text:>9} '
                 f'{optimism_text:>9} {verdict}')
open(report_path, 'w').write('\n'.join(lines) + '\n')
print('\n'.join(lines[:summary]))
if failures:
    print('MODEL COMPARISON FAIL')
    sys.exit(1)
print('MODEL COMPARISON PASS')
