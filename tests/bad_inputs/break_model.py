"""Makes one figure of a timing model optimistic, for the bad-input case of the model comparison.

Usage: break_model.py SOURCE TARGET PORT TIMING_TYPE TABLE CHANGE [INDEX]

Adds CHANGE to the INDEX-th value (from 0, default 0) of the table TABLE in the first
timing group of type TIMING_TYPE of pin PORT. With TIMING_TYPE '-', TABLE names a
simple attribute of the pin, such as max_capacitance, and CHANGE is added to it.
"""
import re
import sys

source, target, port, timing_type, table, change = sys.argv[1:7]
index = int(sys.argv[7]) if len(sys.argv) > 7 else 0
text = open(source).read()

# the pin's group, then its timing group of that type, then the table's values
pin = re.search(r'\bpin\("' + re.escape(port) + r'"\)\s*\{', text)
if not pin:
    sys.exit(f'{source}: no pin {port}')
if timing_type == '-':
    attribute = re.compile(r'\b' + table + r'\s*:\s*([-\d.]+)\s*;')
    match = attribute.search(text, pin.end())
    if not match or text.rfind('pin(', 0, match.start()) != pin.start():
        sys.exit(f'{source}: no {table} on {port}')
    old = float(match.group(1))
    new = old + float(change)
    text = text[:match.start(1)] + f'{new:.2f}' + text[match.end(1):]
    open(target, 'w').write(text)
    print(f'edited {port} {table}: {old:.2f} to {new:.2f}')
    sys.exit(0)
arc = re.compile(r'timing_type\s*:\s*' + timing_type + r'\s*;.*?\b' + table + r'\([^)]*\)\s*\{.*?values\("([^"]+)"\)', re.S)
match = arc.search(text, pin.end())
if not match or text.rfind('pin(', 0, match.start()) != pin.start():
    sys.exit(f'{source}: no {timing_type} {table} on {port}')
values = match.group(1).split(',')
if index >= len(values):
    sys.exit(f'{source}: {port} {timing_type} {table} has {len(values)} values, no value {index}')
old = float(values[index])
new = old + float(change)
values[index] = f'{new:.5f}'
text = text[:match.start(1)] + ','.join(values) + text[match.end(1):]
open(target, 'w').write(text)
print(f'edited {port} {timing_type} {table} value {index}: {old:.2f} to {new:.2f} ps')
