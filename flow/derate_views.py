import gzip
import re
import sys

kind, factor, source, target = sys.argv[1], float(sys.argv[2]), sys.argv[3], sys.argv[4]
suffix = sys.argv[5] if len(sys.argv) > 5 else ''
number = re.compile(r'-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?')


def scaled(match):
    return f'{float(match.group(0)) * factor:.6g}'


def open_text(path, mode):
    if path.endswith('.gz'):
        return gzip.open(path, mode + 't')
    return open(path, mode)


# liberty: delay tables only
# Derates scale cell delays, so transition and constraint tables stay as they are.
def liberty(lines):
    depth = 0
    group_depth = None
    count = 0
    for line in lines:
        if depth == 0 and re.match(r'\s*library\s*\(', line):
            line = re.sub(r'library\s*\(\s*"?([^")\s]+)"?\s*\)', rf'library (\1{suffix})', line)
        if group_depth is None and re.match(r'\s*cell_(rise|fall)\s*\(', line):
            group_depth = depth
            count += 1
        elif group_depth is not None and 'index_' not in line and '"' in line:
            line = re.sub(r'"[^"]*"', lambda text: number.sub(scaled, text.group(0)), line)
        depth += line.count('{') - line.count('}')
        if group_depth is not None and depth <= group_depth:
            group_depth = None
        yield line
    if not count:
        sys.exit(f'{source}: no cell_rise or cell_fall table')


# spef: resistances only
# Wire delay follows R times C, and scaling C would also change the drivers' loads.
def spef(lines):
    section = False
    count = 0
    for line in lines:
        if line.startswith('*R_UNIT') and line.split()[1:] != ['1', 'OHM']:
            sys.exit(f'{source}: unexpected {line.strip()}')
        if line.startswith('*RES'):
            section = True
        elif line.startswith('*'):
            section = False
        elif section and line.strip():
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f'{source}: unparsed resistor line {line.rstrip()}')
            fields[3] = f'{float(fields[3]) * factor:.6g}'
            line = ' '.join(fields) + '\n'
            count += 1
        yield line
    if not count:
        sys.exit(f'{source}: no resistor')


edit = {'liberty': liberty, 'spef': spef}[kind]
with open_text(source, 'r') as input_file, open(target, 'w') as output_file:
    output_file.writelines(edit(input_file))
