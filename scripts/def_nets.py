#!/usr/bin/env python3
"""Routed nets of an ECO's DEF files.

    def_nets.py compare BEFORE AFTER TOUCHED         nets whose wires differ; fails on an untouched one
    def_nets.py scandef BASE STITCHES OUT            scan DEF with the new registers after their neighbours
    def_nets.py wires ROUTED TOUCHED OUT             touched nets' wiring as wire encoder calls for openroad
    def_nets.py moved EDITED ROUTED NEAR OUT         nets of NEAR whose wiring the route changed
    def_nets.py classes DEF NAMES                    class of each named net by its use and pins
"""
import re
import sys


def read_nets(path):
    """header lines, net entries by name in order, and the lines after the section"""
    with open(path) as handle:
        lines = handle.read().split('\n')
    start = next((i for i, line in enumerate(lines) if re.match(r'^NETS \d+ ;', line)), None)
    if start is None:
        sys.exit(f'def_nets: {path} has no NETS section')
    end = next((i for i in range(start, len(lines)) if lines[i].startswith('END NETS')), None)
    if end is None:
        sys.exit(f'def_nets: {path} has no END NETS')
    nets = {}
    order = []
    entry = []
    for line in lines[start + 1:end]:
        if not entry:
            if not line.strip():
                continue
            if not line.lstrip().startswith('- '):
                sys.exit(f'def_nets: {path}: unparsed line in NETS: {line[:80]}')
        entry.append(line)
        if line.rstrip().endswith(';'):
            name = entry[0].split()[1]
            if name in nets:
                sys.exit(f'def_nets: {path}: net {name} twice')
            nets[name] = entry
            order.append(name)
            entry = []
    if entry:
        sys.exit(f'def_nets: {path}: NETS ends inside an entry')
    if len(nets) != int(lines[start].split()[1]):
        sys.exit(f'def_nets: {path}: NETS counts {lines[start].split()[1]}, holds {len(nets)}')
    return lines[:start + 1], nets, order, lines[end:]


def wiring(entry):
    """the routing statements of a net entry, from its first + ROUTED, + FIXED or + COVER"""
    text = ' '.join(line.strip() for line in entry)
    match = re.search(r'\+ (ROUTED|FIXED|COVER|NOSHIELD) ', text)
    if not match:
        return ''
    wires = text[match.start():]
    # properties after the wiring (+ USE, + WEIGHT and the like) are not wires
    wires = re.split(r' \+ (?!ROUTED|FIXED|COVER|NOSHIELD)', wires)[0]
    return wires.rstrip(' ;')


def read_touched(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def compare(before, after, touched):
    _, old, old_order, _ = read_nets(before)
    _, new, new_order, _ = read_nets(after)
    touched = set(read_touched(touched))
    changed = [name for name in old_order if name in new and wiring(old[name]) != wiring(new[name])]
    added = [name for name in new_order if name not in old]
    removed = [name for name in old_order if name not in new]
    routed = sum(1 for name in old_order if wiring(old[name]))
    untouched = [name for name in changed + removed if name not in touched]
    print(f'nets before {len(old)}, after {len(new)}, routed before {routed}')
    print(f'wires differ {len(changed)}, nets added {len(added)}, nets removed {len(removed)}')
    for label, names in (('wires differ', changed), ('added', added), ('removed', removed)):
        for name in names:
            print(f'  {label:12s} {name}{"" if name in touched else "  (not touched by the ECO)"}')
    missing = [name for name in touched if name not in new]
    for name in missing:
        print(f'  touched net {name} is not in {after}')
    if untouched or missing:
        print(f'DEF NETS FAIL: {len(untouched)} untouched nets differ, {len(missing)} touched nets missing')
        return 1
    print(f'DEF NETS PASS: only touched nets differ')
    return 0


def scandef(base, stitches, out):
    with open(base) as handle:
        text = handle.read()
    with open(stitches) as handle:
        pairs = [line.split() for line in handle if line.strip()]
    for neighbour, register in pairs:
        member = re.compile(r'^(\s+)' + re.escape(neighbour) + r' \( IN SI \) \( OUT QN \)$', re.M)
        found = member.findall(text)
        if len(found) != 1:
            sys.exit(f'def_nets: {neighbour} is {len(found)} times a chain member of {base}')
        text = member.sub(lambda match: match.group(0) + '\n' + match.group(1) + register + ' ( IN SI ) ( OUT QN )',
                          text)
    # each segment's MAXBITS follows its member count
    lines = text.split('\n')
    for index, line in enumerate(lines):
        match = re.match(r'^(\s+\+ PARTITION \S+ MAXBITS )\d+$', line)
        if match:
            count = 0
            for following in lines[index + 1:]:
                if following.strip().startswith('+ STOP'):
                    break
                if '( IN SI )' in following:
                    count += 1
            lines[index] = match.group(1) + str(count)
    with open(out, 'w') as handle:
        handle.write('\n'.join(lines))
    print(f'def_nets: {len(pairs)} registers stitched into {out}')

    # chain lengths, each segment counted in its chain
    lengths = {}
    chain = None
    for line in lines:
        match = re.match(r'^- chain_(\d+)_', line)
        if match:
            chain = int(match.group(1))
            lengths.setdefault(chain, 0)
        elif '( IN SI )' in line and chain is not None:
            lengths[chain] += 1
    if not lengths:
        sys.exit(f'def_nets: no chains in {out}')
    mean = sum(lengths.values()) / len(lengths)
    worst = 0.0
    print('chain  flops  deviation_pct')
    for chain in sorted(lengths):
        deviation = 100 * (lengths[chain] - mean) / mean
        worst = max(worst, abs(deviation))
        print(f'{chain:5d}  {lengths[chain]:5d}  {deviation:13.2f}')
    print(f'mean {mean:.1f}, largest deviation {worst:.2f}%')
    if worst > 5:
        sys.exit(f'def_nets: a chain is {worst:.2f}% from the mean, more than 5%')


def wires(routed, touched, out):
    _, nets, _, _ = read_nets(routed)
    names = read_touched(touched)
    lines = []
    for name in names:
        if name not in nets:
            sys.exit(f'def_nets: touched net {name} is not in {routed}')
        text = wiring(nets[name])
        if not text.startswith('+ ROUTED '):
            sys.exit(f'def_nets: touched net {name} has no + ROUTED wiring in {routed}')
        tokens = text[len('+ ROUTED '):].replace('(', ' ( ').replace(')', ' ) ').split()
        lines.append('wire_begin {%s}' % name)
        position = 0
        last = None
        first = True
        while position < len(tokens):
            token = tokens[position]
            if token == 'NEW' or first:
                if token == 'NEW':
                    position += 1
                lines.append(f'wire_path {tokens[position]}')
                position += 1
                last = None
                first = False
            elif token == '(':
                values = []
                position += 1
                while tokens[position] != ')':
                    values.append(tokens[position])
                    position += 1
                position += 1
                if len(values) not in (2, 3):
                    sys.exit(f'def_nets: {name}: point ( {" ".join(values)} ) not understood')
                x = last[0] if values[0] == '*' else int(values[0])
                y = last[1] if values[1] == '*' else int(values[1])
                last = (x, y)
                lines.append(f'wire_point {x} {y}' + (f' {int(values[2])}' if len(values) == 3 else ''))
            elif token == 'RECT':
                if tokens[position + 1] != '(' or tokens[position + 6] != ')':
                    sys.exit(f'def_nets: {name}: RECT not understood')
                lines.append('wire_rect ' + ' '.join(tokens[position + 2:position + 6]))
                position += 7
            elif re.match(r'^[A-Za-z_]\w*$', token) and last is not None:
                lines.append(f'wire_via {token}')
                position += 1
            else:
                sys.exit(f'def_nets: {name}: token {token} not understood')
        lines.append('wire_end')
    with open(out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print(f'def_nets: wiring of {len(names)} touched nets written to {out}')


def moved(edited, routed, near, out):
    _, before, _, _ = read_nets(edited)
    _, after, _, _ = read_nets(routed)
    names = [name for name in read_touched(near) if wiring(before[name]) != wiring(after[name])]
    with open(out, 'w') as handle:
        handle.write(''.join(name + '\n' for name in names))
    print(f'def_nets: the route moved {len(names)} of {len(read_touched(near))} nets near the touched ones')


def classes(path, names_file):
    _, nets, _, _ = read_nets(path)
    for name in read_touched(names_file):
        if name not in nets:
            sys.exit(f'def_nets: net {name} is not in {path}')
        text = ' '.join(line.strip() for line in nets[name])
        pins = re.findall(r'\( (\S+) (\S+) \)', text.split('+')[0])
        kinds = {pin for _, pin in pins}
        if '+ USE CLOCK' in text:
            kind = 'clock'
        elif 'SE' in kinds:
            kind = 'scan enable'
        elif 'SI' in kinds:
            kind = 'scan stitch and data'
        elif any(inst == 'PIN' for inst, _ in pins):
            kind = 'port'
        else:
            kind = 'data'
        print(f'{kind:22s} {len(pins):3d} pins  {name}')


if __name__ == '__main__':
    command = sys.argv[1] if len(sys.argv) > 1 else ''
    if command == 'compare' and len(sys.argv) == 5:
        sys.exit(compare(*sys.argv[2:]))
    elif command == 'scandef' and len(sys.argv) == 5:
        scandef(*sys.argv[2:])
    elif command == 'classes' and len(sys.argv) == 4:
        classes(*sys.argv[2:])
    elif command == 'moved' and len(sys.argv) == 6:
        moved(*sys.argv[2:])
    elif command == 'wires' and len(sys.argv) == 5:
        wires(*sys.argv[2:])
    else:
        sys.exit(__doc__)
