#!/usr/bin/env python3
"""Turn the supply pins of a Liberty view that write_timing_model wrote into supply pins.

write_timing_model lists the block's VDD and VSS as input pins without arcs. This script rewrites the
view in place: each of them becomes a pg_pin (VDD primary_power, VSS primary_ground) with a voltage name,
and the library gets a voltage_map for each at the view's nominal voltage and 0 V. It fails when the view
does not hold exactly those two pins without arcs, or already has a voltage map.

Usage: liberty_supplies.py VIEW
"""
import re
import sys

PIN = re.compile(r'^(\s*)pin\("(VDD|VSS)"\)\s*\{\s*$')
NOMINAL = re.compile(r'^\s*nom_voltage\s*:\s*([-0-9.eE+]+)\s*;\s*$')


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    path = sys.argv[1]
    lines = open(path).readlines()
    if any('voltage_map' in line or 'pg_pin' in line for line in lines):
        sys.exit(f'liberty_supplies: {path} already has supply pins or a voltage map')
    nominal = [NOMINAL.match(line).group(1) for line in lines if NOMINAL.match(line)]
    if len(nominal) != 1:
        sys.exit(f'liberty_supplies: {path} has {len(nominal)} nom_voltage lines')

    out = []
    found = []
    index = 0
    while index < len(lines):
        match = PIN.match(lines[index])
        if not match:
            out.append(lines[index])
            index += 1
            continue
        indent, name = match.groups()
        depth = 0
        for end in range(index, len(lines)):
            depth += lines[end].count('{') - lines[end].count('}')
            if depth == 0:
                break
        body = ''.join(lines[index + 1:end])
        if 'timing' in body or 'direction : input;' not in body:
            sys.exit(f'liberty_supplies: pin {name} in {path} is not an input without arcs')
        kind = 'primary_power' if name == 'VDD' else 'primary_ground'
        out.append(f'{indent}pg_pin("{name}") {{\n')
        out.append(f'{indent}  voltage_name : {name};\n')
        out.append(f'{indent}  pg_type : {kind};\n')
        out.append(f'{indent}}}\n')
        found.append(name)
        index = end + 1
    if sorted(found) != ['VDD', 'VSS']:
        sys.exit(f'liberty_supplies: {path} has supply pins {found}, not VDD and VSS')

    # the voltage map goes after the nominal operating point, at library level
    for position, line in enumerate(out):
        if NOMINAL.match(line):
            indent = re.match(r'^(\s*)', line).group(1)
            out[position + 1:position + 1] = [f'{indent}voltage_map (VDD, {nominal[0]});\n',
                                              f'{indent}voltage_map (VSS, 0.0);\n']
            break
    with open(path, 'w') as handle:
        handle.writelines(out)
    print(f'liberty_supplies: {path}: VDD and VSS as supply pins, VDD at {nominal[0]} V')


if __name__ == '__main__':
    main()
