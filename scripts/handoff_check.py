#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

INTERFACES = ['bl_', 'axi_', 'pn_', 'cfg_', 'scan_']
CHECKS = [('input', 'setup'), ('input', 'hold'), ('output', 'setup'), ('output', 'hold')]
SIGNOFF_CORNERS = {'slow': 'SS', 'typical': 'TT', 'fast': 'FF'}
WORST_PORTS = 3
EXACT = 0.0015          # ps, the sessions print three decimals
# Timing-view arcs are tables interpolated at the top's own slews and loads,
# and the top's port driver sees the view's pin capacitance in place of the
# block's port net. A view may also read less slack than the block, because
# one arc holds the worse edge of every endpoint of the port: on the R9 layout
# pn_ready's view took the falling edge at 326.6 ps of setup, where the
# block's worst path rises and needs 320.0 ps. That errs on the safe side for
# the chip, so it has a wider bound than a view that reads more slack.
VIEW_TOLERANCE = 4.0    # ps, view reads more slack than the block
VIEW_PESSIMISM = 10.0   # ps, view reads less slack than the block

faults = []


def fault(message):
    faults.append(message)
    print(f"handoff check: FAIL {message}")


def table(out, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)] if rows else [len(h) for h in header]
    rule = '  '.join('=' * width for width in widths)
    out.append(rule)
    out.append('  '.join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    out.append(rule)
    for row in rows:
        out.append('  '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    out.append(rule)
    out.append('')


def number(value):
    return f"{value:+.2f}"


# LAYOUT VIEWS
def read_def(path):
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [int(v) for v in re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups()]
    section = re.search(r'\nPINS \d+ ;(.*?)\nEND PINS', text, re.S)
    if not section:
        sys.exit(f"handoff check: FAIL no PINS in {path}")
    pins = {}
    for chunk in section.group(1).split('\n    - ')[1:]:
        name = chunk.split()[0]
        direction = re.search(r'\+ DIRECTION (\w+)', chunk)
        use = re.search(r'\+ USE (\w+)', chunk)
        shapes = set()
        for port in chunk.split('+ PORT')[1:]:
            place = re.search(r'\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)', port)
            if not place:
                sys.exit(f"handoff check: FAIL pin {name} of {path} has no placement")
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            if orient != 'N':
                sys.exit(f"handoff check: FAIL pin {name} of {path} is placed {orient}, which the check does not read")
            for layer, x1, y1, x2, y2 in re.findall(r'\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', port):
                shapes.add((layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))
        pins[name] = {'direction': direction.group(1) if direction else None,
                      'use': use.group(1) if use else 'SIGNAL', 'shapes': shapes}
    return units, die, pins


def read_lef(path, units):
    text = open(path).read()
    size = re.search(r'\n\s*SIZE ([\d.]+) BY ([\d.]+) ;', text)
    if not size:
        sys.exit(f"handoff check: FAIL no SIZE in {path}")
    width, height = (round(float(v) * units) for v in size.groups())
    pins = {}
    for name, body in re.findall(r'\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)', text, re.S):
        direction = re.search(r'DIRECTION (\w+)', body)
        use = re.search(r'USE (\w+)', body)
        shapes = set()
        layer = None
        for line in body.split('\n'):
            found = re.match(r'\s*LAYER (\S+) ;', line)
            if found:
                layer = found.group(1)
            found = re.match(r'\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;', line)
            if found:
                shapes.add((layer, *(round(float(v) * units) for v in found.groups())))
        pins[name] = {'direction': direction.group(1) if direction else None,
                      'use': use.group(1) if use else 'SIGNAL', 'shapes': shapes}
    obstructions = {}
    found = re.search(r'\n  OBS\n(.*?)\n  END\n', text, re.S)
    layer = None
    for line in (found.group(1).split('\n') if found else []):
        match = re.match(r'\s*LAYER (\S+) ;', line)
        if match:
            layer = match.group(1)
            obstructions.setdefault(layer, [])
        match = re.match(r'\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;', line)
        if match:
            obstructions[layer].append(tuple(round(float(v) * units) for v in match.groups()))
    return (width, height), pins, obstructions


def edge(shapes, width, height):
    sides = set()
    for _, x1, y1, x2, y2 in shapes:
        if x1 <= 0:
            sides.add('west')
        if x2 >= width:
            sides.add('east')
        if y1 <= 0:
            sides.add('south')
        if y2 >= height:
            sides.add('north')
    return ' '.join(sorted(sides)) or 'inside'


def check_layout(args, out):
    units, die, def_pins = read_def(args.def_file)
    (width, height), lef_pins, obstructions = read_lef(os.path.join(args.views, f"{args.design}.lef"), units)
    out += ['Abstract against the final DEF', '-' * 30, '']
    die_size = (die[2] - die[0], die[3] - die[1])
    if (die[0], die[1]) != (0, 0) or die_size != (width, height):
        fault(f"LEF outline {width / units} x {height / units} um, DEF die {die_size[0] / units} x {die_size[1] / units} um")
    for name in sorted(set(def_pins) - set(lef_pins)):
        fault(f"LEF pin {name} is missing")
    for name in sorted(set(lef_pins) - set(def_pins)):
        fault(f"LEF pin {name} is not in the DEF")
    summary = {}
    for name in sorted(set(def_pins) & set(lef_pins)):
        want, have = def_pins[name], lef_pins[name]
        if want['direction'] != have['direction'] or want['use'] != have['use']:
            fault(f"LEF pin {name} is {have['direction']} {have['use']}, DEF {want['direction']} {want['use']}")
        if want['shapes'] != have['shapes']:
            moved = sorted(have['shapes'] ^ want['shapes'])[0]
            fault(f"LEF pin {name} differs from the DEF in layer or place, at {moved[0]} "
                  f"({moved[1] / units}, {moved[2] / units})")
        layers = ' '.join(sorted({shape[0] for shape in have['shapes']}))
        side = 'M9 straps' if have['use'] in ('POWER', 'GROUND') else edge(have['shapes'], width, height)
        key = (side, layers)
        summary[key] = summary.get(key, 0) + 1
        if have['use'] in ('POWER', 'GROUND') and layers != 'M9':
            fault(f"LEF supply pin {name} is on {layers}, not on M9")
    supplies = [name for name, pin in lef_pins.items() if pin['use'] in ('POWER', 'GROUND')]
    if not supplies:
        fault("LEF has no supply pins")
    covered = []
    for layer in ['M%d' % level for level in range(1, 8)]:
        if not any(x1 <= 0 and y1 <= 0 and x2 >= width and y2 >= height for x1, y1, x2, y2 in obstructions.get(layer, [])):
            fault(f"LEF obstruction does not cover {layer}")
        else:
            covered.append(layer)
    for name in supplies:
        for layer, x1, y1, x2, y2 in lef_pins[name]['shapes']:
            for ox1, oy1, ox2, oy2 in obstructions.get(layer, []):
                if ox1 < x2 and x1 < ox2 and oy1 < y2 and y1 < oy2:
                    fault(f"LEF obstruction on {layer} covers supply pin {name}")
                    break
    out.append(f"Outline {width / units} x {height / units} um, {len(lef_pins)} pins in the LEF and "
               f"{len(def_pins)} in the DEF. Obstructions cover the outline on {', '.join(covered)} and "
               f"are also drawn on {', '.join(sorted(set(obstructions) - set(covered))) or 'no other layer'}.")
    out.append('')
    table(out, ['edge', 'layer', 'pins'], [(side, layers, count) for (side, layers), count in sorted(summary.items())])


# TIMING
def read_tsv(path):
    if not os.path.exists(path):
        fault(f"no result {path}")
        return None
    result = {'port': {}, 'worst': {}, 'clock': {}, 'budget': {}, 'check_setup': [], 'procedures': None}
    for line in open(path):
        fields = line.rstrip('\n').split('\t')
        kind = fields[0]
        if kind == 'port':
            _, direction, check, port, slack, role, clock, far = fields
            key = (direction, check, port)
            if key not in result['port'] or float(slack) < result['port'][key][0]:
                result['port'][key] = (float(slack), clock, far)
        elif kind == 'worst':
            _, side, role, is_port, slack, pin = fields
            result['worst'][(role, is_port)] = (float(slack), pin)
        elif kind == 'clock':
            _, clock, mean, pin, early, late = fields
            result['clock'][clock] = (float(mean), pin, float(early), float(late))
        elif kind == 'budget':
            _, port, command, side, clock, referenced, delay = fields
            result['budget'][port] = (clock, referenced == '1')
        elif kind == 'check_setup_line':
            result['check_setup'].append(fields[1])
        elif kind == 'procedures':
            result['procedures'] = fields[1:]
    return result


def interface(port):
    return next((prefix for prefix in INTERFACES if port.startswith(prefix)), None)


def worst_ports(ports, prefix, check):
    keys = [key for key in ports if key[:2] == check and key[2].startswith(prefix)]
    return sorted(keys, key=lambda key: (ports[key][0], key[2]))[:WORST_PORTS]


def check_constraints(args, out, mode, corner, block, views):
    label = f"{mode} {corner}"
    if views['procedures'] != ['0', '0']:
        fault(f"constraints {label}: the session holds the sign-off SDC procedures ({views['procedures']})")
    log = os.path.join(args.readback, f"views_{mode}_{corner}.log")
    text = open(log).read() if os.path.exists(log) else ''
    read = re.search(r'handoff timing: reading .*?\n(.*?)handoff timing: constraints read', text, re.S)
    if not read:
        fault(f"constraints {label}: no record of reading them in {log}")
    else:
        for line in read.group(1).split('\n'):
            if re.search(r'warning|error', line, re.I):
                fault(f"constraints {label}: {line.strip()}")
    extra = sorted(set(views['check_setup']) - set(block['check_setup']))
    missing = sorted(set(block['check_setup']) - set(views['check_setup']))
    if extra:
        fault(f"constraints {label}: check_setup reports '{extra[0]}' and {len(extra) - 1} more beyond the flow's")
    if missing:
        fault(f"constraints {label}: check_setup leaves out '{missing[0]}' and {len(missing) - 1} more of the flow's")
    rows = []
    largest = 0.0
    for key, (slack, _, _) in block['port'].items():
        if not interface(key[2]):
            continue
        if key not in views['port']:
            fault(f"port timing views {label} {key[2]} {key[0]} {key[1]}: not constrained")
            continue
        difference = views['port'][key][0] - slack
        largest = max(largest, abs(difference))
        if abs(difference) > EXACT:
            fault(f"port timing views {label} {key[2]} {key[0]} {key[1]}: {difference:+.3f} ps against the flow's constraints")
    for key in views['port']:
        if interface(key[2]) and key not in block['port']:
            fault(f"port timing views {label} {key[2]} {key[0]} {key[1]}: constrained only in the hand-off")
    for prefix in INTERFACES:
        for check in CHECKS:
            for key in worst_ports(block['port'], prefix, check):
                have = views['port'].get(key, (float('nan'),))[0]
                rows.append((mode, corner, f"{key[2]}", f"{check[0][:-3] if check[0] == 'output' else 'in'} {check[1]}",
                             f"{block['port'][key][0]:.3f}", f"{have:.3f}", f"{have - block['port'][key][0]:+.3f}"))
    return rows, largest, len(views['check_setup'])


def check_timing_view(args, corner, block, top, accepted):
    rows = []
    worst = 0.0
    for key, (slack, clock, _) in block['port'].items():
        prefix = interface(key[2])
        if not prefix or prefix == 'scan_':
            continue
        if key not in top['port']:
            fault(f"timing view {corner} {key[2]} {key[0]} {key[1]}: no arc at the top")
            continue
        budget = block['budget'].get(key[2])
        if budget is None:
            fault(f"timing view {corner} {key[2]}: no budget in the block's constraints")
            continue
        expected = 0.0
        if budget[1]:
            mean, _, early, late = block['clock'][budget[0]]
            expected = {('input', 'setup'): late - mean, ('input', 'hold'): mean - early,
                        ('output', 'setup'): mean - late, ('output', 'hold'): early - mean}[key[:2]]
        difference = top['port'][key][0] - slack
        residual = difference - expected
        if -VIEW_PESSIMISM <= residual <= VIEW_TOLERANCE:
            worst = max(worst, abs(residual))
            continue
        # A view merges every endpoint of a port into one arc, so a port
        # away from the interface's worst can drift further. That is only
        # accepted where neither figure comes within the drift of the worst.
        bound = block['port'][worst_ports(block['port'], prefix, key[:2])[0]][0]
        if key not in worst_ports(block['port'], prefix, key[:2]) and \
                min(slack, top['port'][key][0] - expected) > bound + abs(residual):
            accepted.append((corner, key[2], f"{'out' if key[0] == 'output' else 'in'} {key[1]}", f"{slack:.2f}",
                             f"{top['port'][key][0]:.2f}", number(residual), f"{bound:.2f}"))
            continue
        worst = max(worst, abs(residual))
        fault(f"timing view {corner} {key[2]} {key[0]} {key[1]}: top {top['port'][key][0]:.2f}, block {slack:.2f} ps, "
              f"{residual:+.2f} ps beyond the reference pin's derated arrival")
    for prefix in INTERFACES[:-1]:
        for check in CHECKS:
            for key in worst_ports(block['port'], prefix, check):
                if key not in top['port']:
                    continue
                budget = block['budget'].get(key[2], ('-', False))
                difference = top['port'][key][0] - block['port'][key][0]
                expected = 0.0
                if budget[1]:
                    mean, _, early, late = block['clock'][budget[0]]
                    expected = {('input', 'setup'): late - mean, ('input', 'hold'): mean - early,
                                ('output', 'setup'): mean - late, ('output', 'hold'): early - mean}[key[:2]]
                rows.append((corner, key[2], f"{'out' if check[0] == 'output' else 'in'} {check[1]}",
                             f"{block['port'][key][0]:.2f}", f"{top['port'][key][0]:.2f}", number(difference),
                             number(expected), number(difference - expected)))
    return rows, worst


def signoff_items(path):
    report = json.load(open(path))
    items = {}
    for item in report.get('checks', {}).get('slack', {}).get('items', []):
        found = re.match(r'([-\d.e+]+) ns', item.get('text', ''))
        if found:
            decimals = len(found.group(1).split('.')[1]) if '.' in found.group(1) else 0
            items[item['name']] = (float(found.group(1)) * 1000.0, 0.5 * 10 ** (3 - decimals) + EXACT)
    if not items:
        fault(f"no slack items in {path}")
    return items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--design', required=True)
    parser.add_argument('--views', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--block', required=True)
    parser.add_argument('--readback', required=True)
    parser.add_argument('--signoff', required=True)
    parser.add_argument('--modes', required=True)
    parser.add_argument('--corners', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    modes, corners = args.modes.split(), args.corners.split()

    out = [f"Read-back of {args.views}", '=' * (13 + len(args.views)), '',
           f"Final layout {args.def_file}, sign-off report {args.signoff}. Slack in ps.", '']
    check_layout(args, out)

    block = {(mode, corner): read_tsv(os.path.join(args.block, f"block_{mode}_{corner}.tsv"))
             for mode in modes for corner in corners}
    views = {(mode, corner): read_tsv(os.path.join(args.readback, f"views_{mode}_{corner}.tsv"))
             for mode in modes for corner in corners}
    top = {corner: read_tsv(os.path.join(args.readback, f"top_{corner}.tsv")) for corner in corners}
    if faults:
        finish(args, out)

    # Constraints
    rows, summary = [], []
    for mode in modes:
        for corner in corners:
            found, largest, setup_lines = check_constraints(args, out, mode, corner, block[(mode, corner)], views[(mode, corner)])
            rows += found
            reference = ', '.join(f"{clock} {value[1]}" for clock, value in sorted(block[(mode, corner)]['clock'].items()))
            summary.append((mode, corner, len(block[(mode, corner)]['port']), f"{largest:.3f}", setup_lines))
    out += ['Hand-off constraints against the flow constraints', '-' * 48, '',
            'The netlist and SPEF of the hand-off with the resolved constraints, read in a session without the '
            'sign-off SDC procedures, against the final DEF with the flow constraints and the procedures. Ports timed, the '
            'largest difference of any port and the count of check_setup lines (which must be the same set in both).', '']
    table(out, ['mode', 'corner', 'port checks', 'largest difference', 'check_setup lines'], summary)
    table(out, ['mode', 'corner', 'port', 'check', 'flow', 'hand-off', 'difference'], rows)

    # Timing views
    rows, summary, accepted = [], [], []
    for corner in corners:
        found, worst = check_timing_view(args, corner, block[('func', corner)], top[corner], accepted)
        rows += found
        clocks = block[('func', corner)]['clock']
        summary.append((corner, f"{worst:.2f}") + tuple(f"{clocks[c][0]:.1f} ({clocks[c][2]:.1f} to {clocks[c][3]:.1f})"
                                                        for c in ('clk_fab', 'clk_pix', 'clk_cfg')))
    out += ['Timing views in a trial top', '-' * 27, '',
            'Each corner\'s view in a top that wires every port out and sets the budgets, with the mean insertion of '
            'the block\'s clock added where a budget counts from the mean arrival. Expected is the part that the '
            'block\'s own timing takes from the reference pin\'s derated arrival (late for setup, early for hold) in '
            'place of the mean. A residual must stay within %.1f ps where the view reads more slack than the block, '
            'and within %.1f ps where it reads less. Mean insertion with the reference pin\'s early '
            'and late arrival, in ps:' % (VIEW_TOLERANCE, VIEW_PESSIMISM), '']
    table(out, ['corner', 'largest residual held', 'clk_fab', 'clk_pix', 'clk_cfg'], summary)
    table(out, ['corner', 'port', 'check', 'block', 'top', 'difference', 'expected', 'residual'], rows)
    out += ['Ports away from the worst whose residual is larger. The view merges all endpoints of a port into one '
            'arc, and each of these keeps more slack than the worst port of its interface by more than its residual, '
            'at the top and in the block.', '']
    table(out, ['corner', 'port', 'check', 'block', 'top', 'residual', 'interface worst'], accepted)

    # Against sign-off
    items = signoff_items(args.signoff)
    rows = []
    for mode in modes:
        for corner in corners:
            for role, is_port, name in (('setup', '0', 'setup'), ('output setup', '1', 'output_setup'),
                                         ('hold', '0', 'hold'), ('output hold', '1', 'output_hold')):
                item = f"{name}/{mode}/{SIGNOFF_CORNERS[corner]}"
                have = views[(mode, corner)]['worst'].get((role, is_port))
                flow = block[(mode, corner)]['worst'].get((role, is_port))
                if item not in items:
                    fault(f"sign-off report has no item {item}")
                    continue
                if have is None:
                    fault(f"hand-off {mode} {corner} has no {role} endpoint")
                    continue
                want, tolerance = items[item]
                if abs(have[0] - want) > tolerance:
                    fault(f"hand-off {item}: {have[0]:.3f} ps, sign-off {want:.3f} ps")
                rows.append((item, f"{want:.2f}", f"{have[0]:.2f}", f"{flow[0]:.2f}" if flow else '-',
                             f"{have[0] - want:+.2f}", have[1]))
    out += ['Hand-off netlist, SPEF and constraints against sign-off', '-' * 55, '',
            'Worst slack of every endpoint kind, from the views session and from the block session of the same '
            'mode and corner.', '']
    table(out, ['item', 'sign-off', 'hand-off', 'flow', 'difference', 'endpoint'], rows)
    finish(args, out)


def finish(args, out):
    out.append(f"Verdict: {'FAIL, ' + str(len(faults)) + ' faults' if faults else 'PASS'}.")
    for message in faults:
        out.append(f"- {message}")
    with open(args.out, 'w') as channel:
        channel.write('\n'.join(out) + '\n')
    if faults:
        print(f"handoff check: FAIL {len(faults)} faults, see {args.out}")
        sys.exit(1)
    print(f"handoff check: PASS, see {args.out}")
    sys.exit(0)


if __name__ == '__main__':
    main()
