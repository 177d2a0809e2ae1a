#!/usr/bin/env python3
"""Broken copies of the ECO's DEF and scan DEF for tests/bad_inputs/eco.sh."""
import re
import sys


def move_wire(source, touched, target):
    """moves the first M2 point of the first routed untouched net by 36 units and prints its name"""
    with open(touched) as handle:
        names = {line.strip() for line in handle if line.strip()}
    lines = open(source).read().split('\n')
    in_nets = False
    current = None
    victim = None
    for index, line in enumerate(lines):
        if line.startswith('NETS '):
            in_nets = True
        elif line.startswith('END NETS'):
            break
        if not in_nets:
            continue
        if line.lstrip().startswith('- '):
            current = line.split()[1]
        match = re.search(r'\+ ROUTED M2 \( (\d+) ', line)
        if match and current not in names:
            lines[index] = line[:match.start(1)] + str(int(match.group(1)) + 36) + line[match.end(1):]
            victim = current
            break
    with open(target, 'w') as handle:
        handle.write('\n'.join(lines))
    print(victim or '')


def unbalance(source, target):
    """moves 40 members of chain 1 into chain 0 under made-up names"""
    out = []
    chain = None
    moved = 0
    for line in open(source).read().split('\n'):
        if line.startswith('- '):
            chain = line.split()[1]
        if chain and chain.startswith('chain_1_') and '( IN SI )' in line and moved < 40:
            moved += 1
            continue
        out.append(line)
        if chain and chain.startswith('chain_0_') and line.strip() == '+ FLOATING' and moved == 0:
            out.extend(f'    extra_{index} ( IN SI ) ( OUT QN )' for index in range(40))
    with open(target, 'w') as handle:
        handle.write('\n'.join(out))


if __name__ == '__main__':
    if sys.argv[1] == '--chains':
        unbalance(*sys.argv[2:])
    else:
        move_wire(*sys.argv[1:])
