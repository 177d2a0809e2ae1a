"""The port nets of a SPEF, as a SPEF of their own.

OpenSTA 3.1 drops a net's SPEF parasitics once set_load changes the load on it after
timing has run: the new load then sees no wire, or the parasitics reduced for the old
load (doc/integration.rst, "Liberty model accuracy"). The sessions that time the block
at several output loads read this file again after each change, which annotates the
port nets anew and leaves every other net as it was.

Usage: port_spef.py SOURCE.spef TARGET.spef
Keeps the header, the *PORTS section, every *D_NET whose *CONN holds a port, and the
name map entries that those nets use, and names the ports that have no net (ports
that nothing inside reads or drives).
"""
import re
import sys

source, target = sys.argv[1:3]
header = []
names = {}
ports = []
port_lines = []
nets = []
section = 'header'
block = []
with open(source) as spef:
    for line in spef:
        text = line.strip()
        if section == 'header':
            if text == '*NAME_MAP':
                section = 'names'
            else:
                header.append(line)
            continue
        if section == 'names':
            if text == '*PORTS':
                section = 'ports'
            elif text:
                index, _, name = text.partition(' ')
                if not re.fullmatch(r'\*\d+', index) or not name:
                    sys.exit(f'{source}: unparsed name map line {text}')
                names[index] = line
            continue
        if section == 'ports':
            if text.startswith('*D_NET'):
                section = 'nets'
            elif text:
                fields = text.split()
                if len(fields) < 2 or fields[1] not in ('I', 'O', 'B'):
                    sys.exit(f'{source}: unparsed port line {text}')
                ports.append(fields[0])
                port_lines.append(line)
                continue
            else:
                continue
        if text.startswith('*D_NET'):
            if block:
                sys.exit(f'{source}: *D_NET inside a net: {text}')
            block = [line]
        elif block:
            block.append(line)
            if text == '*END':
                nets.append(block)
                block = []
        elif text:
            sys.exit(f'{source}: line outside a net: {text}')
if section != 'nets' or block:
    sys.exit(f'{source}: no complete *NAME_MAP, *PORTS and *D_NET sections')

kept = []
found = set()
for block in nets:
    conn = False
    has_port = False
    for line in block:
        text = line.strip()
        if text == '*CONN':
            conn = True
        elif text.startswith('*') and not text.startswith(('*P ', '*I ')):
            conn = False
        elif conn and text.startswith('*P '):
            has_port = True
            found.add(text.split()[1])
    if has_port:
        kept.append(block)
missing = [port for port in ports if port not in found]
if not ports or not kept:
    sys.exit(f'{source}: {len(ports)} ports, {len(kept)} port nets')

used = set()
for block in kept:
    for line in block:
        used.update(re.findall(r'\*\d+', line))
with open(target, 'w') as out:
    out.writelines(header)
    out.write('*NAME_MAP\n')
    out.writelines(names[index] for index in sorted(used & names.keys(), key=lambda index: int(index[1:])))
    out.write('\n*PORTS\n')
    out.writelines(port_lines)
    for block in kept:
        out.write('\n')
        out.writelines(block)
print(f'{target}: {len(kept)} port nets of {len(nets)} nets, {len(ports)} ports; '
      f'without a net: {" ".join(missing) or "none"}')
