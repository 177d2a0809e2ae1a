"""Writes the reStructuredText table of doc/integration.rst, "Liberty model accuracy".

Usage: model_table.py VIEWS_DIR

Reads the four comparison reports ssbs_<mode>_<corner>_model_check.rpt that
scripts/compare_model.py wrote in VIEWS_DIR and prints, for each port group and
kind of arc, the worst optimism of each model in ps (fF for the output load
limit). A row that a report lacks, or one without a judged arc, is printed as
'-'. The table in the document is this script's output for the build that the
document names.
"""
import os
import sys

MODELS = [('func', 'ss'), ('func', 'ff'), ('shift', 'ss'), ('shift', 'ff')]
KINDS = {'setup': 'setup', 'hold': 'hold', 'max_clock_to_output': 'max clock to output',
         'min_clock_to_output': 'min clock to output', 'max_clock_tree': 'max clock tree',
         'min_clock_tree': 'min clock tree', 'max_capacitance': 'output load limit',
         'max_transition': 'input transition limit'}

views = sys.argv[1]
rows = {}
order = []
for mode, corner in MODELS:
    path = os.path.join(views, f'ssbs_{mode}_{corner}_model_check.rpt')
    with open(path) as report:
        lines = report.read().splitlines()
    try:
        start = next(n for n, line in enumerate(lines) if line.startswith('group ')) + 1
    except StopIteration:
        sys.exit(f'{path}: no summary table')
    found = 0
    for line in lines[start:]:
        if not line.strip():
            break
        group, kind, arcs, worst = line[0:10].strip(), line[11:31].strip(), line[32:37].strip(), line[38:53].strip()
        if kind not in KINDS or not arcs.isdigit():
            sys.exit(f'{path}: unparsed line {line}')
        if (group, kind) not in rows:
            rows[(group, kind)] = {}
            order.append((group, kind))
        rows[(group, kind)][(mode, corner)] = float(worst) if worst else None
        found += 1
    if not found:
        sys.exit(f'{path}: empty summary table')


def cell(value):
    if value is None:
        return '-'
    text = f'{value:.2f}'
    if text in ('0.00', '-0.00'):
        return '0.00'
    return text if text.startswith('-') else '+' + text


groups = list(dict.fromkeys(group for group, kind in order))
out = ['.. list-table::', '   :header-rows: 1', '', '   * - Ports', '     - Arc']
out += [f'     - {mode} {corner.upper()}' for mode, corner in MODELS]
for group in groups:
    for kind in KINDS:
        if (group, kind) not in rows:
            continue
        out.append(f'   * - {group}')
        out.append(f'     - {KINDS[kind]}')
        for model in MODELS:
            value = cell(rows[(group, kind)].get(model))
            out.append('     -' if value == '-' else f'     - {value}')
print('\n'.join(out))
