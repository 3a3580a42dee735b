import re
import sys


def pins(path):
    text = open(path).read()
    result = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        name, body = match.groups()
        lines = [" ".join(line.split()) for line in body.splitlines() if line.strip()]
        result[name] = lines
    if not result:
        sys.exit(f"PINS FAIL: no PIN in {path}")
    return result


before = pins(sys.argv[1])
after = pins(sys.argv[2])
differences = []
for name in sorted(set(before) | set(after)):
    if name not in after:
        differences.append(f"{name}: missing in {sys.argv[2]}")
    elif name not in before:
        differences.append(f"{name}: not in {sys.argv[1]}")
    elif before[name] != after[name]:
        differences.append(f"{name}: differs")
for line in differences[:20]:
    print(line)
if differences:
    sys.exit(f"PINS FAIL: {len(differences)} of {len(before)} pins differ")
print(f"PINS EQUAL: {len(before)} pins of {sys.argv[2]} equal those of {sys.argv[1]}")
