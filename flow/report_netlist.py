#!/usr/bin/env python3
import argparse
import collections
import glob
import gzip
import os
import re
import sys

LIBERTY_ITEM = re.compile(
    r'\b(cell|pin|bus)\s*\(\s*"?([^\s")]+)"?\s*\)'
    r'|\bdirection\s*:\s*"?(\w+)'
    r'|\b(ff|latch)\s*\('
    r'|\b(clock_gating_integrated_cell)\b')
VT_SUFFIX = re.compile(r'_ASAP7_75t_(L|SL|R|SRAM)$')

HEADER_START = re.compile(r'^module\s+(\S+)\s*\(')
DECLARATION = re.compile(r'^\s*(input|output|inout|wire|reg)\s+(?:signed\s+)?(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*;$')
ASSIGN = re.compile(r'^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;$')
INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($')
CONNECTION = re.compile(r'^\s*\.([A-Za-z_][\w$]*)\((.*)\),?$')
INSTANCE_END = re.compile(r'^\s*\);$')
TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d+)'b([01xz]+)|(\[)\s*(\d+)\s*(?::\s*(\d+)\s*)?\]|([{},]))")


class ParseError(Exception):
    pass


def base_name(cell):
    return VT_SUFFIX.sub('', cell)


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        cell = None
        pin = None
        for match in LIBERTY_ITEM.finditer(text):
            group, name, direction, sequential, gate = match.groups()
            if group == 'cell':
                cell = {'outputs': set(), 'inputs': set(), 'kind': None}
                cells[base_name(name)] = cell
                pin = None
            elif group in ('pin', 'bus'):
                pin = name
            elif direction and cell is not None and pin is not None:
                (cell['outputs'] if direction == 'output' else cell['inputs']).add(pin)
                pin = None
            elif sequential and cell is not None and cell['kind'] is None:
                cell['kind'] = 'flop'
            elif gate and cell is not None:
                cell['kind'] = 'clock_gate'
    return cells


def default_liberty():
    directory = os.path.join(os.environ.get('FLOW_HOME', ''), 'platforms/asap7/lib/NLDM')
    paths = []
    for group in ('AO', 'INVBUF', 'OA', 'SIMPLE', 'SEQ'):
        paths += glob.glob(os.path.join(directory, f'asap7sc7p5t_{group}_LVT_SS_nldm_*.lib*'))
    paths += glob.glob(os.path.join(directory, 'fakeram7_*.lib'))
    if len(paths) < 6:
        raise ParseError(f'cell libraries not found under {directory}')
    return paths


def expand(expression, widths, where):
    bits = []
    position = 0
    depth = 0
    expression = expression.strip()
    while position < len(expression):
        match = TOKEN.match(expression, position)
        if not match:
            raise ParseError(f'{where}: cannot read "{expression[position:]}"')
        position = match.end()
        escaped, plain, size, value, bracket, high, low, symbol = match.groups()
        name = escaped or plain
        if name:
            if name not in widths:
                raise ParseError(f'{where}: undeclared net {name}')
            bits.append([name, None, None])
        elif value is not None:
            if len(value) != int(size):
                raise ParseError(f'{where}: constant {match.group(0).strip()}')
            bits += [['constant', value_bit, None] for value_bit in value]
        elif bracket:
            if not bits or bits[-1][0] == 'constant' or bits[-1][1] is not None:
                raise ParseError(f'{where}: stray select')
            bits[-1][1] = int(high)
            bits[-1][2] = int(low if low is not None else high)
        elif symbol == '{':
            depth += 1
        elif symbol == '}':
            depth -= 1
        elif symbol == ',' and depth == 0:
            raise ParseError(f'{where}: comma outside concatenation')
    if depth != 0:
        raise ParseError(f'{where}: unbalanced braces')

    result = []
    for name, high, low in bits:
        if name == 'constant':
            result.append(f"1'b{high}")
            continue
        declared = widths[name]
        if declared is None:
            if high is not None:
                raise ParseError(f'{where}: select on scalar {name}')
            result.append(name)
            continue
        if high is None:
            high, low = declared
        step = -1 if high >= low else 1
        for index in range(high, low + step, step):
            result.append(f'{name}[{index}]')
    return result


def read_netlist(path, library):
    widths = {}
    directions = {}
    instances = []
    aliases = []
    module = None
    current = None
    in_header = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            where = f'{path}:{number}'
            stripped = line.strip()
            if in_header:
                if stripped.endswith(');'):
                    in_header = False
                continue
            if not stripped or (stripped.startswith('/*') and stripped.endswith('*/')):
                continue
            if current is not None:
                match = CONNECTION.match(line)
                if match:
                    current['pins'].append((match.group(1), match.group(2), where))
                    continue
                if INSTANCE_END.match(line):
                    instances.append(current)
                    current = None
                    continue
                raise ParseError(f'{where}: unexpected line in instance: {stripped}')
            match = HEADER_START.match(stripped)
            if match:
                if module is not None:
                    raise ParseError(f'{where}: second module {match.group(1)}, the netlist must be flat')
                module = match.group(1)
                in_header = not stripped.endswith(');')
                continue
            if stripped == 'endmodule':
                continue
            match = DECLARATION.match(line)
            if match:
                kind, high, low, name = match.groups()
                widths[name] = (int(high), int(low)) if high is not None else None
                if kind != 'wire' and kind != 'reg':
                    directions[name] = kind
                continue
            match = ASSIGN.match(line)
            if match:
                aliases.append((match.group(1), match.group(2), where))
                continue
            match = INSTANCE.match(line)
            if match:
                cell, name = match.groups()
                if base_name(cell) not in library:
                    raise ParseError(f'{where}: cell {cell} is in no library')
                current = {'cell': cell, 'name': name, 'pins': []}
                continue
            raise ParseError(f'{where}: cannot read line: {stripped}')
    if current is not None:
        raise ParseError(f'{path}: instance {current["name"]} not closed')
    if module is None:
        raise ParseError(f'{path}: no module')
    return widths, directions, instances, aliases


def cell_class(cell, library):
    name = base_name(cell)
    kind = library[name]['kind']
    if kind == 'flop':
        return 'flops'
    if kind == 'clock_gate':
        return 'clock gates'
    if name.startswith('fakeram'):
        return 'macros'
    if name.startswith('INV'):
        return 'inverters'
    if name.startswith(('BUF', 'HB')):
        return 'buffers'
    if name.startswith('TIE'):
        return 'ties'
    return 'other logic'


class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


def print_table(title, rows, total=None):
    print(f'{title:<28} {"cells":>8}')
    for label, count in rows:
        print(f'  {label:<26} {count:>8}')
    if total is not None:
        print(f'  {"total":<26} {total:>8}')
    print()


def main():
    parser = argparse.ArgumentParser(description='Cell classes, inverters and buffers of a flat Yosys netlist.')
    parser.add_argument('netlist')
    parser.add_argument('--liberty', nargs='*', help='cell libraries (default: the ASAP7 SS LVT views and fakeram7 macros)')
    arguments = parser.parse_args()

    try:
        library = read_liberty(arguments.liberty or default_liberty())
        widths, directions, instances, aliases = read_netlist(arguments.netlist, library)

        # nets joined by assign
        nets = Nets()
        for left, right, where in aliases:
            left_bits = expand(left, widths, where)
            right_bits = expand(right, widths, where)
            if len(left_bits) != len(right_bits):
                raise ParseError(f'{where}: assign of {len(right_bits)} bits to {len(left_bits)}')
            for left_bit, right_bit in zip(left_bits, right_bits):
                nets.join(right_bit, left_bit)

        # drivers and loads per net
        classes = {}
        drivers = collections.defaultdict(list)
        loads = collections.defaultdict(list)
        for port, direction in directions.items():
            for bit in expand(port, widths, 'port ' + port):
                if direction == 'input':
                    drivers[nets.find(bit)].append(('input port', None, None))
                elif direction == 'output':
                    loads[nets.find(bit)].append(('output port', None))
                else:
                    raise ParseError(f'inout port {port} is not handled')
        for instance in instances:
            cell = library[base_name(instance['cell'])]
            kind = cell_class(instance['cell'], library)
            classes[instance['name']] = kind
            instance['bits'] = {}
            for pin, expression, where in instance['pins']:
                if pin not in cell['outputs'] and pin not in cell['inputs']:
                    raise ParseError(f'{where}: {instance["cell"]} has no pin {pin}')
                bits = [nets.find(bit) for bit in expand(expression, widths, where)]
                instance['bits'][pin] = bits
                for bit in bits:
                    if bit.startswith("1'b"):
                        continue
                    if pin in cell['outputs']:
                        drivers[bit].append((kind, pin, instance))
                    else:
                        loads[bit].append((kind, pin))

        def driver_of(bit, through_buffers=False):
            if bit.startswith("1'b"):
                return 'constant'
            found = drivers.get(bit, [])
            if len(found) > 1:
                raise ParseError(f'net {bit} has {len(found)} drivers')
            if not found:
                return 'undriven'
            kind, pin, instance = found[0]
            if through_buffers and kind == 'buffers':
                return driver_of(instance['bits']['A'][0], True)
            return {
                'flops': f'flop {pin}',
                'macros': 'SRAM output',
                'input port': 'input port',
                'inverters': 'inverter',
                'buffers': 'buffer',
                'ties': 'tie',
                'clock gates': 'clock gate',
            }.get(kind, 'logic')

        def load_kinds(bit):
            kinds = set()
            for kind, pin in loads.get(bit, []):
                if kind == 'flops':
                    kinds.add(f'flop {pin}')
                elif kind == 'macros':
                    kinds.add('SRAM input')
                elif kind == 'output port':
                    kinds.add('output port')
                elif kind == 'clock gates':
                    kinds.add('clock gate')
                elif kind == 'buffers':
                    kinds.add('buffer')
                elif kind == 'inverters':
                    kinds.add('inverter')
                else:
                    kinds.add('logic')
            return ' + '.join(sorted(kinds)) if kinds else 'nothing'

        # cells by class
        counts = collections.Counter(classes.values())
        order = ['flops', 'inverters', 'buffers', 'ties', 'clock gates', 'macros', 'other logic']
        print_table('class', [(name, counts[name]) for name in order], sum(counts.values()))

        types = collections.Counter(instance['cell'] for instance in instances
                                    if classes[instance['name']] in ('inverters', 'buffers'))
        print_table('inverter and buffer types', sorted(types.items(), key=lambda item: -item[1]))

        # inverters
        inverters = [instance for instance in instances if classes[instance['name']] == 'inverters']
        by_driver = collections.Counter()
        by_source = collections.Counter()
        by_load = collections.Counter()
        for instance in inverters:
            by_driver[driver_of(instance['bits']['A'][0])] += 1
            by_source[driver_of(instance['bits']['A'][0], True)] += 1
            by_load[load_kinds(instance['bits']['Y'][0])] += 1
        print_table('inverters by driver', by_driver.most_common(), len(inverters))
        print_table('inverters by driver behind buffers', by_source.most_common(), len(inverters))
        print_table('inverters by load', by_load.most_common(), len(inverters))

        # buffers
        buffers = [instance for instance in instances if classes[instance['name']] == 'buffers']
        by_driver = collections.Counter()
        by_source = collections.Counter()
        by_fanout = collections.Counter()
        buckets = [(0, '0'), (1, '1'), (2, '2'), (4, '3-4'), (8, '5-8'), (16, '9-16'), (32, '17-32')]
        for instance in buffers:
            by_driver[driver_of(instance['bits']['A'][0])] += 1
            by_source[driver_of(instance['bits']['A'][0], True)] += 1
            fanout = len(loads.get(instance['bits']['Y'][0], []))
            label = next((label for limit, label in buckets if fanout <= limit), 'over 32')
            by_fanout[label] += 1
        print_table('buffers by driver', by_driver.most_common(), len(buffers))
        print_table('buffers by driver behind buffers', by_source.most_common(), len(buffers))
        labels = [label for _, label in buckets] + ['over 32']
        print_table('buffers by fan-out', [(label, by_fanout[label]) for label in labels if by_fanout[label]], len(buffers))
    except (ParseError, OSError, KeyError, IndexError) as error:
        print(f'report_netlist: {error}', file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
