import re
import sys

source, target, port, timing_type, table, change = sys.argv[1:7]
text = open(source).read()

# the pin's group, then its timing group of that type, then the table's values
pin = re.search(r'\bpin\("' + re.escape(port) + r'"\)\s*\{', text)
if not pin:
    sys.exit(f'{source}: no pin {port}')
arc = re.compile(r'timing_type\s*:\s*' + timing_type + r'\s*;.*?\b' + table + r'\([^)]*\)\s*\{\s*values\("([^"]+)"\)', re.S)
match = arc.search(text, pin.end())
if not match or text.rfind('pin(', 0, match.start()) != pin.start():
    sys.exit(f'{source}: no {timing_type} {table} on {port}')
old = float(match.group(1))
new = old + float(change)
text = text[:match.start(1)] + f'{new:.5f}' + text[match.end(1):]
open(target, 'w').write(text)
print(f'edited {port} {timing_type} {table}: {old:.2f} to {new:.2f} ps')
