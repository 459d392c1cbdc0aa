#!/usr/bin/env python3
import re
import sys

liberty, cell_name, target = sys.argv[1:4]
text = open(liberty).read()

widths = {}
for name, body in re.findall(r'type \("?(\w+)"?\) \{(.*?)\}', text, re.S):
    low = re.search(r'bit_from : (\d+)', body)
    high = re.search(r'bit_to : (\d+)', body)
    if not low or not high:
        sys.exit(f"handoff top: cannot read the range of bus type {name} in {liberty}")
    widths[name] = (int(low.group(1)), int(high.group(1)))

cell = re.search(r'\n  cell \("?%s"?\) \{(.*)' % re.escape(cell_name), text, re.S)
if not cell:
    sys.exit(f"handoff top: no cell {cell_name} in {liberty}")

# Ports and the bits of a bus stand four spaces in, their attributes deeper.
ports = []
lines = cell.group(1).split('\n')
for number, line in enumerate(lines):
    found = re.match(r'    (pin|bus) ?\("?([^")]+)"?\) \{', line)
    if not found:
        continue
    kind, name = found.groups()
    if '[' in name:
        continue
    direction = bus_type = None
    for inner in lines[number + 1:]:
        if re.match(r'    \S', inner):
            break
        direction = direction or (re.match(r'      direction : (\w+);', inner) or [None, None])[1]
        bus_type = bus_type or (re.match(r'      bus_type : "?(\w+)"?;', inner) or [None, None])[1]
    if direction not in ('input', 'output'):
        sys.exit(f"handoff top: port {name} of {cell_name} has direction {direction}")
    span = ''
    if kind == 'bus':
        if bus_type not in widths:
            sys.exit(f"handoff top: bus {name} of {cell_name} has no type with a range")
        span = '[%d:%d] ' % widths[bus_type]
    ports.append((name, direction, span))

if not ports:
    sys.exit(f"handoff top: {cell_name} in {liberty} has no ports")

with open(target, 'w') as out:
    out.write(f"// Written by scripts/handoff_top.py from {liberty.split('/')[-1]}.\n")
    out.write("module handoff_top (%s);\n" % ', '.join(name for name, _, _ in ports))
    for name, direction, span in ports:
        out.write(f"  {direction} {span}{name};\n")
    out.write(f"  {cell_name} u_block (\n")
    out.write(',\n'.join(f"    .{name}({name})" for name, _, _ in ports))
    out.write("\n  );\nendmodule\n")
print(f"handoff top: {len(ports)} ports of {cell_name}")
