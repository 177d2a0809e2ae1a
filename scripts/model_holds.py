"""Prints the largest hold time that each Liberty model asks for, by port group.

Usage: model_holds.py VIEWS_DIR

Reads the max files ssbs_<mode>_<corner>.lib of the four timing models in
VIEWS_DIR and, for every input pin, the largest value of the rise and fall
constraint tables of its hold_rising arcs. It prints, for each model, the
largest of these on the clk inputs, the APB inputs and scan_in, with the pin
that asks for it. doc/integration.rst, section "Port timing", quotes it.
A missing file, a group that does not close, or a model without any hold arc
stops it with an error.
"""
import os
import re
import sys

MODELS = ['func_ss', 'func_ff', 'shift_ss', 'shift_ff']
TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*"?([^";]*)"?\s*;|values\s*\(([^;]*)\)\s*;', re.S)
NUMBER = re.compile(r'-?\d+(?:\.\d+)?(?:[eE]-?\d+)?')


def holds(path):
    if not os.path.isfile(path):
        sys.exit(f'missing model {path}')
    with open(path) as library:
        text = library.read()
    stack = []
    found = {}
    for match in TOKEN.finditer(text):
        if match.group(1):
            stack.append({'kind': match.group(1), 'name': match.group(2).strip().strip('"'),
                          'attributes': {}, 'values': []})
        elif match.group(0) == '}':
            if not stack:
                sys.exit(f'{path}: a group closes that never opened')
            group = stack.pop()
            if group['kind'] == 'timing' and group['attributes'].get('timing_type', '').startswith('hold'):
                pins = [g['name'] for g in stack if g['kind'] == 'pin']
                if not pins or not group['values']:
                    sys.exit(f'{path}: a hold arc without a pin or without values')
                found[pins[-1]] = max([found.get(pins[-1], float('-inf'))] + group['values'])
            elif stack and group['kind'] in ('rise_constraint', 'fall_constraint'):
                stack[-1]['values'].extend(group['values'])
        elif match.group(3):
            if stack:
                stack[-1]['attributes'][match.group(3)] = match.group(4).strip()
        elif match.group(5) is not None and stack:
            stack[-1]['values'].extend(float(v) for v in NUMBER.findall(match.group(5)))
    if stack:
        sys.exit(f'{path}: {len(stack)} groups left open')
    if not found:
        sys.exit(f'{path}: no hold arc')
    return found


def main(views):
    groups = [('clk inputs', lambda pin: not pin.startswith(('apb_', 'scan_in'))),
              ('APB inputs', lambda pin: pin.startswith('apb_')),
              ('scan_in', lambda pin: pin.startswith('scan_in'))]
    print(f"{'model':10s} {'ports':12s} {'hold, ps':>10s}  pin")
    for model in MODELS:
        found = holds(os.path.join(views, f'ssbs_{model}.lib'))
        for label, member in groups:
            pins = [(value, pin) for pin, value in found.items() if member(pin)]
            if pins:
                value, pin = max(pins)
                print(f'{model:10s} {label:12s} {value:10.1f}  {pin}')
            else:
                print(f'{model:10s} {label:12s} {"-":>10s}  no hold arc')


if __name__ == '__main__':
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
