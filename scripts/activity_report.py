#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys
from collections import defaultdict


class InputError(Exception):
    pass


# ACTIVITY
# Sign-off writes one set line per pin or port and closes the file with the block that applies them.
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_TRAILER = [
    'foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] '
    'sta::set_power_input_port_activity] {',
    'foreach object $objects {',
    'set name [string map {\\\\ {} / .} [get_full_name $object]]',
    'if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }',
    '}',
    '}',
]


def read_activity(path):
    with open(path) as handle:
        lines = handle.read().split('\n')
    if lines and lines[-1] == '':
        lines.pop()
    activity = {}
    closed = False
    for number, line in enumerate(lines, 1):
        if line.startswith('foreach '):
            if [text.strip() for text in lines[number - 1:]] != ACTIVITY_TRAILER:
                raise InputError(f'{path}:{number}: the closing block differs from the one sign-off writes')
            closed = True
            break
        match = ACTIVITY_LINE.match(line)
        if not match:
            raise InputError(f'{path}:{number}: unparsed line: {line[:100]}')
        name = re.sub(r'\\(.)', r'\1', match.group(1))
        try:
            rate, duty = float(match.group(2)), float(match.group(3))
        except ValueError:
            raise InputError(f'{path}:{number}: unparsed numbers: {line[:100]}')
        if rate < 0 or not 0 <= duty <= 1:
            raise InputError(f'{path}:{number}: rate {rate} or duty {duty} out of range')
        if name in activity:
            raise InputError(f'{path}:{number}: {name} given twice')
        activity[name] = (rate, duty)
    if not closed:
        raise InputError(f'{path}: no closing block, so the file is cut short')
    if not activity:
        raise InputError(f'{path}: no activity lines')
    return activity


def pin_activity(activity, name):
    if name not in activity:
        raise InputError(f'no activity for {name}')
    return activity[name]


# POWER PER INSTANCE
INSTANCE_COLUMNS = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']


def read_instances(path):
    instances = {}
    with open(path) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header != INSTANCE_COLUMNS:
            raise InputError(f'{path}:1: columns {header}, expected {INSTANCE_COLUMNS}')
        for number, line in enumerate(handle, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6:
                raise InputError(f'{path}:{number}: unparsed line: {line[:100]}')
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise InputError(f'{path}:{number}: unparsed numbers: {line[:100]}')
            instances[fields[0]] = {'cell': fields[1], 'internal': values[0], 'switching': values[1],
                                    'leakage': values[2], 'total': values[3]}
    if not instances:
        raise InputError(f'{path}: no instances')
    return instances


REPORT_FIGURES = ['power_mw', 'internal_power_mw', 'switching_power_mw', 'clock_power_mw', 'sequential_power_mw',
                  'combinational_power_mw', 'macro_power_mw', 'pad_power_mw', 'workload_ns']


def read_report(path):
    with open(path) as handle:
        figures = json.load(handle).get('figures')
    if not isinstance(figures, dict):
        raise InputError(f'{path}: no figures')
    missing = [name for name in REPORT_FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise InputError(f'{path}: figures missing: {", ".join(missing)}')
    return figures


# LIBERTY
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S).replace('\\\n', ' ')
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def group(kind, arguments):
        nonlocal position
        result = {'kind': kind, 'args': arguments, 'attrs': {}, 'groups': []}
        while position < len(tokens):
            name = tokens[position]
            position += 1
            if name == '}':
                return result
            if name == ';':
                continue
            following = tokens[position] if position < len(tokens) else ''
            if following == ':':
                # A simple attribute is one token, and the SRAM Liberty leaves out some semicolons
                result['attrs'][name] = tokens[position + 1].strip('"')
                position += 2
                if position < len(tokens) and tokens[position] == ';':
                    position += 1
            elif following == '(':
                position += 1
                values = []
                while tokens[position] != ')':
                    if tokens[position] != ',':
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == '{':
                    position += 1
                    result['groups'].append(group(name, values))
                else:
                    result['attrs'].setdefault(name, values)
            else:
                raise InputError(f'{path}: unparsed Liberty text near {" ".join(tokens[position - 3:position + 3])}')
        return result

    libraries = [item for item in group('file', [])['groups'] if item['kind'] == 'library']
    if len(libraries) != 1:
        raise InputError(f'{path}: no library group')
    return libraries[0]


def numbers(value):
    text = ' '.join(value) if isinstance(value, list) else value
    return [float(item) for item in re.split(r'[,\s]+', text) if item]


def interpolate(index, values, point):
    if len(index) < 2:
        return values[0]
    low = 0
    while low < len(index) - 2 and point > index[low + 1]:
        low += 1
    fraction = (point - index[low]) / (index[low + 1] - index[low])
    return values[low] + fraction * (values[low + 1] - values[low])


def table_value(table, slew):
    values = numbers(table['attrs'].get('values', ['0']))
    index = numbers(table['attrs']['index_1']) if 'index_1' in table['attrs'] else []
    return interpolate(index, values, slew) if len(index) == len(values) else values[0]


def when_literals(text):
    literals = {}
    for term in re.split(r'[*&]', text.replace('(', ' ').replace(')', ' ')):
        term = term.strip()
        if term:
            literals[term.lstrip('!').strip()] = not term.startswith('!')
    return literals


def cell_kinds(library, slew):
    kinds = {}
    for cell in library['groups']:
        if cell['kind'] != 'cell':
            continue
        pins = {pin['args'][0]: pin for pin in cell['groups'] if pin['kind'] == 'pin'}
        info = {'pins': {name: pin['attrs'].get('direction', '') for name, pin in pins.items()}}
        flops = [item for item in cell['groups'] if item['kind'] == 'ff']
        if flops:
            clock = flops[0]['attrs']['clocked_on'].strip('()! ')
            info.update(kind='flop', clock=clock, held_energy=held_clock_energy(cell['args'][0], pins[clock], slew))
        elif 'clock_gating_integrated_cell' in cell['attrs']:
            clocks = [name for name, pin in pins.items() if pin['attrs'].get('clock_gate_clock_pin') == 'true']
            outputs = [name for name, pin in pins.items() if pin['attrs'].get('clock_gate_out_pin') == 'true']
            info.update(kind='gate', input=clocks[0], output=outputs[0])
        else:
            inputs = [name for name, direction in info['pins'].items() if direction == 'input']
            outputs = [name for name, direction in info['pins'].items() if direction == 'output']
            function = pins[outputs[0]]['attrs'].get('function', '') if len(outputs) == 1 else ''
            function = re.sub(r'[\s()]', '', function)
            if len(inputs) == 1 and function in (inputs[0], '!' + inputs[0]):
                info.update(kind='buffer', input=inputs[0], output=outputs[0])
            else:
                info.update(kind='logic')
        kinds[cell['args'][0]] = info
    return kinds


# Clock-pin energy of a cycle in which D equals Q with reset and scan off, in pJ
def held_clock_energy(cell, pin, slew):
    energies = []
    for item in pin['groups']:
        if item['kind'] != 'internal_power':
            continue
        literals = when_literals(item['attrs'].get('when', ''))
        if 'D' not in literals or 'Q' not in literals or literals['D'] != literals['Q']:
            continue
        if not literals.get('RESET_B', True) or literals.get('SCE', False):
            continue
        parts = {part['kind']: table_value(part, slew) for part in item['groups']}
        energies.append(parts.get('rise_power', 0.0) + parts.get('fall_power', 0.0))
    if not energies:
        raise InputError(f'{cell}: no clock-pin energy for a held cycle in the Liberty')
    return sum(energies) / len(energies)


# Clock-pin energies of each SRAM port by enable state, in pJ per edge
def sram_clock_states(library):
    cells = {}
    for cell in library['groups']:
        if cell['kind'] != 'cell':
            continue
        ports = {}
        for pin in cell['groups']:
            name = pin['args'][0] if pin['kind'] == 'pin' else ''
            if not re.fullmatch(r'[A-Z]_CLK', name):
                continue
            states = []
            for item in pin['groups']:
                if item['kind'] != 'internal_power' or 'when' not in item['attrs']:
                    continue
                parts = {part['kind']: table_value(part, 0.1) for part in item['groups']}
                states.append((when_literals(item['attrs']['when']), parts.get('rise_power', 0.0),
                               parts.get('fall_power', 0.0)))
            ports[name[0]] = states
        if ports:
            cells[cell['args'][0]] = ports
    return cells


# NETLIST
STATEMENT = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$', re.S)
CONNECTION = re.compile(r'(?:^|[\s,(])\.([\w$]+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^(){}\s]*)\s*\)')
PIN_START = re.compile(r'(?:^|[\s,(])\.[\w$]+\s*\(')
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'endmodule'}


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith('\\') else text


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r'^\s*//[^\n]*', '', handle.read(), flags=re.M)
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    cells, pins, nets = {}, {}, defaultdict(list)
    for statement in text.split(';'):
        words = statement.split()
        if not words or words[0] in KEYWORDS:
            continue
        match = STATEMENT.match(statement)
        if not match:
            raise InputError(f'{path}: unparsed statement: {" ".join(words)[:100]}')
        cell, instance, connections = match.group(1), net_name(match.group(2)), match.group(3)
        found = CONNECTION.findall(connections)
        if len(found) != len(PIN_START.findall(connections)):
            raise InputError(f'{path}: unparsed connections of {instance}')
        cells[instance] = cell
        pins[instance] = {}
        for pin, net in found:
            if net and not net.startswith('{'):
                pins[instance][pin] = net_name(net)
                nets[net_name(net)].append((instance, pin))
    if not cells:
        raise InputError(f'{path}: no instances')
    return cells, pins, nets


# CLOCK NETWORK
# A pad passes its pad pin to p2c, a bond pad is metal alone, and any other cell outside the standard-cell Liberty
# is a macro whose clock pins are sinks.
def trace_clocks(ports, cells, pins, nets, kinds):
    driver = {}
    tree, sinks, others = {}, {}, []
    queue = [(port, port, None) for port in ports]
    seen = set()
    while queue:
        net, root, gate = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in nets:
            raise InputError(f'clock net {net} is not in the netlist')
        for instance, pin in nets[net]:
            cell = cells[instance]
            kind = kinds.get(cell)
            if cell.startswith('bondpad'):
                continue
            if 'IOPad' in cell:
                if pin == 'pad' and 'p2c' in pins[instance]:
                    driver[pins[instance]['p2c']] = instance
                    queue.append((pins[instance]['p2c'], root, gate))
                continue
            sink = {'root': root, 'gate': gate, 'driver': driver.get(net), 'net': net}
            if kind is None:
                sinks[(instance, pin)] = sink
            elif kind['pins'].get(pin) == 'output':
                continue
            elif kind['kind'] in ('buffer', 'gate') and pin == kind['input']:
                output = pins[instance][kind['output']]
                tree[instance] = {'root': root, 'gate': gate, 'net': output}
                driver[output] = instance
                queue.append((output, root, instance if kind['kind'] == 'gate' else gate))
            elif kind['kind'] == 'flop' and pin == kind['clock']:
                sinks[(instance, pin)] = sink
            else:
                others.append((instance, pin, net))
    return tree, sinks, others


# REGISTER NAMES
def split_path(name):
    parts, depth, current = [], 0, ''
    for character in name:
        depth += {'[': 1, ']': -1}.get(character, 0)
        if character == '.' and depth == 0:
            parts.append(current)
            current = ''
        else:
            current += character
    return parts + [current]


def register_of(instance):
    if re.fullmatch(r'spare_\d+_ff\d', instance):
        return 'spare flops', instance, instance
    if re.fullmatch(r'scan_hop_\d+', instance):
        return 'scan hops', instance, instance
    base = instance.split('$')[0]
    parts = split_path(base)
    prefix = parts[:-1]
    while prefix and prefix[-1].startswith('g_'):
        prefix.pop()
    unit = '.'.join(prefix) or '(own registers)'
    register = '.'.join(parts[:-1] + [re.sub(r'\[\d+\]$', '', parts[-1])])
    return unit, register, base


# REPORT
def table(out, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    for row in [header] + rows:
        out.write('  '.join(str(cell).rjust(width) if index else str(cell).ljust(width)
                            for index, (cell, width) in enumerate(zip(row, widths))).rstrip() + '\n')
    out.write('\n')


def percent(part, whole):
    return f'{100.0 * part / whole:.1f}' if whole else '-'


def main():
    parser = argparse.ArgumentParser(description='Activity and power of one level from its sign-off run')
    parser.add_argument('--level', required=True)
    parser.add_argument('--activity', required=True)
    parser.add_argument('--instances', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--sram-liberty', action='append', default=[])
    parser.add_argument('--clock', action='append', required=True, help='clock port; the first is the core clock')
    parser.add_argument('--valid', required=True, help='pin or port whose one-cycle pulses are the crossings')
    parser.add_argument('--data-pins', required=True, help='glob of the input data ports')
    parser.add_argument('--data-clock', required=True, help='clock port that carries one crossing a cycle')
    parser.add_argument('--lanes', nargs='*', default=[], help='globs of the lane units')
    parser.add_argument('--sram-need', action='append', default=[],
                        help='CELL:PORT:READS:WRITES, accesses of one SRAM port that one crossing needs')
    parser.add_argument('--crossing-rate', type=float, default=0.4, help='crossings per core cycle in operation')
    parser.add_argument('--pedestal-model', nargs=4, type=int, metavar=('LOW', 'HIGH', 'NOISE_LOW', 'NOISE_HIGH'),
                        help='pedestal and noise ranges of the data pins\' channels for a pedestal-only estimate')
    parser.add_argument('--clock-slew', type=float, default=0.055, help='clock-pin slew in ns for Liberty tables')
    parser.add_argument('--held-limit', type=float, default=0.9, help='held-cycle share of a gating candidate')
    parser.add_argument('--keep', nargs='*', default=[],
                        help='globs of units whose flops keep their clock (spares, synchronizers)')
    parser.add_argument('--toggle-scale', type=float,
                        help='data toggles per crossing in operation against this run\'s; gives the estimate in '
                             'operation, which suits a level whose data path runs only on crossings')
    parser.add_argument('--registers', help='TSV of every flop')
    parser.add_argument('--out', required=True)
    options = parser.parse_args()

    try:
        activity = read_activity(options.activity)
        instances = read_instances(options.instances)
        figures = read_report(options.report)
        kinds = cell_kinds(read_liberty(options.liberty), options.clock_slew)
        sram_states = {}
        for path in options.sram_liberty:
            sram_states.update(sram_clock_states(read_liberty(path)))
        cells, pins, nets = read_netlist(options.netlist)
        needs = {}
        for item in options.sram_need:
            cell, port, reads, writes = item.split(':')
            needs[(cell, port)] = (float(reads), float(writes))
        with open(options.out, 'w') as out:
            write_report(out, options, activity, instances, figures, kinds, sram_states, cells, pins, nets, needs)
    except (InputError, OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f'activity_report: {error}', file=sys.stderr)
        sys.exit(1)
    print(f'activity_report: {options.level} written to {options.out}')


def write_report(out, options, activity, instances, figures, kinds, sram_states, cells, pins, nets, needs):
    window = figures['workload_ns'] * 1e-9
    core = options.clock[0]
    core_rate = pin_activity(activity, core)[0] / 2
    core_cycles = core_rate * window
    valid_rate = pin_activity(activity, options.valid)[0] / 2
    crossings = valid_rate * window
    total_mw = figures['power_mw']

    # WINDOW
    out.write(f'{options.level}: activity of the sign-off workload run\n\n')
    out.write(f'window {figures["workload_ns"] / 1000:.2f} us, {core} {core_rate / 1e6:.2f} MHz, '
              f'{core_cycles:.0f} cycles\n')
    out.write(f'crossings {crossings:.0f} ({options.valid} pulses), {crossings / core_cycles:.3f} per {core} cycle '
              f'against {options.crossing_rate} in operation\n\n')

    # DATA PINS
    data_clock = pin_activity(activity, options.data_clock)[0] / 2
    data = {name: value for name, value in activity.items() if '.' not in name and
            fnmatch.fnmatchcase(name, options.data_pins)}
    if not data:
        raise InputError(f'no ports match {options.data_pins}')
    rates = sorted(rate for rate, duty in data.values())
    mean = sum(rates) / len(rates)
    out.write(f'data pins {options.data_pins}: {len(rates)}, toggles per second mean {mean / 1e6:.2f} M, '
              f'min {rates[0] / 1e6:.2f} M, max {rates[-1] / 1e6:.2f} M, '
              f'{mean / data_clock:.3f} per {options.data_clock} cycle ({data_clock / 1e6:.2f} MHz)\n')
    if options.pedestal_model:
        pedestal_pins(out, options, data, data_clock, instances, pins)
    out.write('\n')

    # CLOCK NETWORK
    roots = options.clock
    tree, sinks, others = trace_clocks(roots, cells, pins, nets, kinds)
    flops = {instance: sink for (instance, pin), sink in sinks.items()
             if kinds.get(cells[instance], {}).get('kind') == 'flop'}
    all_flops = [instance for instance, cell in cells.items() if kinds.get(cell, {}).get('kind') == 'flop']
    unclocked = [instance for instance in all_flops if instance not in flops]
    direct_sinks = defaultdict(int)
    for sink in sinks.values():
        direct_sinks[sink['driver']] += 1

    # REGISTERS
    rows = []
    for instance in all_flops:
        kind = kinds[cells[instance]]
        if instance not in instances:
            raise InputError(f'{instance} has no power in {options.instances}')
        clock_rate = pin_activity(activity, f'{instance}.{kind["clock"]}')[0]
        q_rate = pin_activity(activity, f'{instance}.Q')[0]
        cycles = clock_rate / 2
        held = max(0.0, 1.0 - q_rate / cycles) if cycles else 1.0
        unit, register, base = register_of(instance)
        sink = flops.get(instance)
        leaf = sink['driver'] if sink else None
        leaf_share = instances[leaf]['total'] / direct_sinks[leaf] if leaf in instances and direct_sinks[leaf] else 0.0
        rows.append({'instance': instance, 'cell': cells[instance], 'unit': unit, 'register': register,
                     'enable': '$_DFFE_' in instance, 'gate': sink['gate'] if sink else None,
                     'cycles': cycles, 'q_rate': q_rate, 'held': held, 'power': instances[instance]['total'],
                     'held_energy': kind['held_energy'], 'leaf': leaf_share})
    if options.registers:
        with open(options.registers, 'w') as handle:
            handle.write('instance\tunit\tregister\tenable\tgate\tclock_cycles_per_s\tq_toggles_per_s\t'
                         'held_share\theld_energy_pj\tinternal_w\tswitching_w\tleaf_share_w\n')
            for row in rows:
                power = instances[row['instance']]
                handle.write(f'{row["instance"]}\t{row["unit"]}\t{row["register"]}\t{int(row["enable"])}\t'
                             f'{row["gate"] or ""}\t{row["cycles"]:.6g}\t{row["q_rate"]:.6g}\t{row["held"]:.4f}\t'
                             f'{row["held_energy"]:.6g}\t{power["internal"]:.6g}\t{power["switching"]:.6g}\t'
                             f'{row["leaf"]:.6g}\n')

    gates = [name for name, item in tree.items() if kinds[cells[name]]['kind'] == 'gate']
    gate_power = sum(instances[name]['total'] for name in gates) / len(gates) if gates else 0.0
    energies = sorted({(row['cell'], row['held_energy']) for row in rows})
    out.write('held-cycle clock-pin energy from the typical Liberty at a clock slew of '
              f'{options.clock_slew} ns: ' + ', '.join(f'{cell} {energy:.4f} pJ' for cell, energy in energies) + '\n')
    out.write(f'existing clock gates: {len(gates)}, mean power {gate_power * 1e6:.2f} uW each (instances), '
              f'taken as the cost of every new gate\n')
    out.write(f'flops {len(all_flops)}, on a traced clock {len(flops)}')
    if unclocked:
        out.write(f', not reached from {", ".join(roots)}: {len(unclocked)} ({", ".join(unclocked[:4])})')
    out.write('\n\n')

    # LANE TOGGLES
    lanes = [row for row in rows if any(fnmatch.fnmatchcase(row['unit'], pattern) for pattern in options.lanes)]
    if lanes:
        lane_q = sum(row['q_rate'] for row in lanes) / len(lanes)
        out.write(f'lane registers ({" ".join(options.lanes)}): {len(lanes)} flops, Q toggles per second mean '
                  f'{lane_q / 1e6:.3f} M, {lane_q / core_rate:.4f} per {core} cycle, '
                  f'{lane_q * window / crossings if crossings else 0:.3f} per crossing\n\n')

    # CLOCK GATING CANDIDATES
    limit = options.held_limit
    units = defaultdict(list)
    for row in rows:
        units[row['unit']].append(row)
    sequential_w = figures['sequential_power_mw'] * 1e-3
    clock_w = figures['clock_power_mw'] * 1e-3
    out.write(f'registers per unit; held = 1 - Q toggles / clock cycles of its own clock pin, candidates are held in '
              f'at least {limit:.0%} of their cycles; units marked kept must see every clock edge\n')
    header = ['unit', 'flops', 'gated', 'DFFE', 'Mcyc/s', 'Q/cyc', 'held', 'cand', 'cand DFFE', 'cand gated',
              'flop mW', '% seq', 'cand mW', 'cand %seq', 'leaf mW', 'cand %clk']
    activity_rows, saving_rows = [], []
    totals = defaultdict(float)
    for unit in sorted(units):
        items = units[unit]
        kept = any(fnmatch.fnmatchcase(unit, pattern) for pattern in options.keep)
        candidates = [row for row in items if row['held'] >= limit and row['cycles'] > 0 and not kept]
        cycles = sum(row['cycles'] for row in items)
        q = sum(row['q_rate'] for row in items)
        power = sum(row['power'] for row in items)
        candidate_power = sum(row['power'] for row in candidates)
        candidate_leaf = sum(row['leaf'] for row in candidates)
        activity_rows.append([unit + (' (kept)' if kept else ''), len(items), sum(1 for row in items if row['gate']),
                              sum(1 for row in items if row['enable']), f'{cycles / len(items) / 1e6:.1f}',
                              f'{q / cycles:.3f}' if cycles else '-',
                              f'{1 - q / cycles:.3f}' if cycles else '-', len(candidates),
                              sum(1 for row in candidates if row['enable']),
                              sum(1 for row in candidates if row['gate']), f'{power * 1e3:.3f}',
                              percent(power, sequential_w), f'{candidate_power * 1e3:.3f}',
                              percent(candidate_power, sequential_w), f'{candidate_leaf * 1e3:.3f}',
                              percent(candidate_leaf, clock_w)])

        # Gating stops the clock pin in held cycles and the leaf net below the new gate in the same share. One new
        # gate serves each RTL register that is not already behind a gate.
        flop_saving = sum(row['held_energy'] * 1e-12 * row['cycles'] * row['held'] for row in candidates)
        leaf_saving = sum(row['leaf'] * row['held'] for row in candidates)
        new_gates = len({row['register'] for row in candidates if not row['gate']})
        ungated = [row for row in candidates if not row['gate']]
        flop_saving_ungated = sum(row['held_energy'] * 1e-12 * row['cycles'] * row['held'] for row in ungated)
        leaf_saving_ungated = sum(row['leaf'] * row['held'] for row in ungated)
        net = flop_saving_ungated + leaf_saving_ungated - new_gates * gate_power
        enabled = [row for row in ungated if row['enable']]
        enabled_gates = len({row['register'] for row in enabled})
        enabled_net = sum(row['held_energy'] * 1e-12 * row['cycles'] * row['held'] + row['leaf'] * row['held']
                          for row in enabled) - enabled_gates * gate_power
        saving_rows.append([unit + (' (kept)' if kept else ''), len(candidates), len(ungated), new_gates,
                            f'{flop_saving_ungated * 1e6:.1f}', f'{leaf_saving_ungated * 1e6:.1f}',
                            f'{new_gates * gate_power * 1e6:.1f}', f'{net * 1e6:.1f}', len(enabled),
                            f'{enabled_net * 1e6:.1f}', f'{(flop_saving - flop_saving_ungated) * 1e6:.1f}'])
        for key, value in (('flops', len(items)), ('candidates', len(candidates)), ('power', power),
                           ('candidate_power', candidate_power), ('candidate_leaf', candidate_leaf),
                           ('enable', sum(1 for row in candidates if row['enable'])),
                           ('gated', sum(1 for row in candidates if row['gate'])),
                           ('ungated', len(ungated)), ('new_gates', new_gates), ('flop_saving', flop_saving_ungated),
                           ('leaf_saving', leaf_saving_ungated), ('net', net),
                           ('gated_saving', flop_saving - flop_saving_ungated), ('cycles', cycles), ('q', q),
                           ('enabled', len(enabled)), ('enabled_net', enabled_net)):
            totals[key] += value
    activity_rows.append(['total', int(totals['flops']), sum(1 for row in rows if row['gate']),
                          sum(1 for row in rows if row['enable']),
                          f'{totals["cycles"] / totals["flops"] / 1e6:.1f}', f'{totals["q"] / totals["cycles"]:.3f}',
                          f'{1 - totals["q"] / totals["cycles"]:.3f}', int(totals['candidates']),
                          int(totals['enable']), int(totals['gated']), f'{totals["power"] * 1e3:.3f}',
                          percent(totals['power'], sequential_w), f'{totals["candidate_power"] * 1e3:.3f}',
                          percent(totals['candidate_power'], sequential_w),
                          f'{totals["candidate_leaf"] * 1e3:.3f}', percent(totals['candidate_leaf'], clock_w)])
    table(out, header, activity_rows)
    out.write(f'sequential_power_mw {figures["sequential_power_mw"]:.3f}, clock_power_mw '
              f'{figures["clock_power_mw"]:.3f} (report); leaf mW is the power of the tree cell that drives a flop\'s '
              'clock net, shared over the sinks on that net\n\n')
    out.write('estimated saving of gating the candidates that no gate serves yet, in uW (typical corner): clock-pin '
              'energy of the held cycles, the leaf share in the same proportion, less one gate per RTL register; '
              'DFFE flops have their enable in the RTL already\n')
    saving_rows.append(['total', int(totals['candidates']), int(totals['ungated']), int(totals['new_gates']),
                        f'{totals["flop_saving"] * 1e6:.1f}', f'{totals["leaf_saving"] * 1e6:.1f}',
                        f'{totals["new_gates"] * gate_power * 1e6:.1f}', f'{totals["net"] * 1e6:.1f}',
                        int(totals['enabled']), f'{totals["enabled_net"] * 1e6:.1f}',
                        f'{totals["gated_saving"] * 1e6:.1f}'])
    table(out, ['unit', 'cand', 'no gate', 'new gates', 'flop uW', 'leaf uW', 'gates uW', 'net uW', 'DFFE',
                'DFFE net uW', 'behind gates uW'], saving_rows)
    out.write(f'net saving {totals["net"] * 1e3:.3f} mW of {total_mw:.2f} mW '
              f'({percent(totals["net"] * 1e3, total_mw)} %); "behind gates" is the clock-pin energy that held cycles '
              'still cost behind the existing gates\n\n')

    # SRAMS
    srams = [name for name, cell in cells.items() if cell in sram_states]
    operation_sram = sram_instances = 0.0
    if srams:
        operation_sram, sram_instances = write_srams(out, options, activity, instances, figures, cells, srams,
                                                     sram_states, needs, window, crossings, core_rate)

    # IN OPERATION
    # The tree and the flops' clock pins cost the same in operation. The rest of the sequential and the
    # combinational power follows the data, so it scales with the crossing rate and the toggles per crossing.
    # The SRAMs take their tied-enable figure in operation.
    if options.toggle_scale is None:
        write_tree(out, roots, tree, others, gates, instances, figures, total_mw)
        return
    clock_pins_w = sum(row['held_energy'] * 1e-12 * row['cycles'] for row in rows)
    data_w = sequential_w - clock_pins_w + figures['combinational_power_mw'] * 1e-3
    rate = options.crossing_rate / (crossings / core_cycles)
    sram_w = operation_sram if srams else figures['macro_power_mw'] * 1e-3
    estimate = clock_w + clock_pins_w + data_w * rate * options.toggle_scale + sram_w + \
        figures['pad_power_mw'] * 1e-3 + (figures['macro_power_mw'] * 1e-3 - sram_instances if srams else 0.0)
    out.write(f'in operation (estimate): clock tree {clock_w * 1e3:.3f} mW and flop clock pins '
              f'{clock_pins_w * 1e3:.3f} mW as measured; data-dependent flop and combinational power '
              f'{data_w * 1e3:.3f} mW x {rate:.2f} (crossing rate) x {options.toggle_scale:.2f} '
              f'(toggles per crossing); '
              f'SRAMs {sram_w * 1e3:.3f} mW; pads and other macros as measured: {estimate * 1e3:.2f} mW against '
              f'{total_mw:.2f} mW\n\n')

    write_tree(out, roots, tree, others, gates, instances, figures, total_mw)


def write_tree(out, roots, tree, others, gates, instances, figures, total_mw):
    tree_w = sum(instances[name]['total'] for name in tree if name in instances)
    out.write(f'clock tree: {len(tree)} cells traced from {", ".join(roots)} ({len(gates)} clock gates), '
              f'{tree_w * 1e3:.3f} mW in instances against clock_power_mw {figures["clock_power_mw"]:.3f}\n')
    by_root = defaultdict(float)
    for name, item in tree.items():
        by_root[item['root']] += instances.get(name, {'total': 0.0})['total']
    for root in roots:
        out.write(f'  {root}: {by_root[root] * 1e3:.3f} mW\n')
    if others:
        out.write(f'  clock nets also reach {len(others)} other pins, for example '
                  + ', '.join(f'{instance}/{pin}' for instance, pin, net in others[:4]) + '\n')
    pads = defaultdict(lambda: [0, 0.0])
    for name, item in instances.items():
        if 'IOPad' in item['cell']:
            pads[item['cell']][0] += 1
            pads[item['cell']][1] += item['total']
    out.write(f'shares of power_mw {total_mw:.2f}: clock {figures["clock_power_mw"]:.3f} mW '
              f'({percent(figures["clock_power_mw"], total_mw)} %), pads {figures["pad_power_mw"]:.3f} mW '
              f'({percent(figures["pad_power_mw"], total_mw)} %), macros {figures["macro_power_mw"]:.3f} mW '
              f'({percent(figures["macro_power_mw"], total_mw)} %), sequential {figures["sequential_power_mw"]:.3f} mW '
              f'({percent(figures["sequential_power_mw"], total_mw)} %)\n')
    for cell, (count, power) in sorted(pads.items(), key=lambda item: -item[1][1]):
        out.write(f'  {cell}: {count} pads, {power * 1e3:.3f} mW\n')


# The pins of a channel carry code bits 2k+1 and 2k in turn, so a pin toggles when the two bits differ and again
# when the next crossing's high bit differs from this one's low bit.
def code_of(charge):
    charge = max(0, min(952, charge))
    if charge < 64:
        return charge
    if charge < 192:
        return 64 | ((charge - 64) >> 1)
    if charge < 448:
        return 128 | ((charge - 192) >> 2)
    return 192 | ((charge - 448) >> 3)


def pedestal_pin_toggles(bit, pedestal, noise):
    codes = [code_of(pedestal + offset) for offset in range(-noise, noise + 1)]
    toggles = 0.0
    for first in codes:
        for second in codes:
            high, low, next_high = first >> (2 * bit + 1) & 1, first >> (2 * bit) & 1, second >> (2 * bit + 1) & 1
            toggles += (high != low) + (low != next_high)
    return toggles / len(codes) ** 2


def pedestal_pins(out, options, data, data_clock, instances, pins):
    low, high, noise_low, noise_high = options.pedestal_model
    out.write(f'pedestal-only estimate, pedestal {low} to {high} and noise +-{noise_low} to +-{noise_high} drawn '
              'evenly, toggles per crossing by pin bit (measured / pedestal-only):\n')
    model_total, measured_total = 0.0, 0.0
    expected_by_bit = {}
    for bit in range(4):
        model = [pedestal_pin_toggles(bit, pedestal, noise) for pedestal in range(low, high + 1)
                 for noise in range(noise_low, noise_high + 1)]
        expected = sum(model) / len(model)
        measured = [rate / data_clock for name, (rate, duty) in data.items() if name.endswith(f'[{bit}]')]
        mean = sum(measured) / len(measured)
        expected_by_bit[bit] = expected
        model_total += expected * len(measured)
        measured_total += mean * len(measured)
        out.write(f'  pin [{bit}] (code bits {2 * bit + 1} and {2 * bit}): {mean:.3f} / {expected:.3f}\n')
    out.write(f'  all pins: {measured_total / len(data):.3f} / {model_total / len(data):.3f} toggles per crossing\n')

    # Pad power taken as proportional to the pad pin's toggles
    by_cell = defaultdict(lambda: [0, 0.0, 0.0])
    for name, item in instances.items():
        port = pins.get(name, {}).get('pad')
        if 'IOPad' not in item['cell'] or port not in data or data[port][0] == 0:
            continue
        bit = int(re.search(r'\[(\d+)\]$', port).group(1))
        entry = by_cell[item['cell']]
        entry[0] += 1
        entry[1] += item['total']
        entry[2] += item['total'] / data[port][0] * expected_by_bit[bit] * data_clock
    for cell, (count, measured, pedestal) in sorted(by_cell.items()):
        out.write(f'  {cell} on data pins: {count} pads, {measured * 1e3:.3f} mW measured, '
                  f'{pedestal * 1e3:.3f} mW at the pedestal-only rate (power taken as proportional to toggles)\n')


def write_srams(out, options, activity, instances, figures, cells, srams, sram_states, needs, window, crossings,
                core_rate):
    out.write('SRAM accesses from the enable duties (accesses = duty x clock cycles); power from instances rests on '
              'the SRAM Liberty alone and is an estimate\n')
    rows = []
    totals = defaultdict(float)
    for name in sorted(srams):
        cell = cells[name]
        instance_w = instances[name]['total'] if name in instances else 0.0
        independent_w, joint_w, operation_w = 0.0, 0.0, 0.0
        for port, states in sorted(sram_states[cell].items()):
            clock_rate, clock_duty = pin_activity(activity, f'{name}.{port}_CLK')
            if clock_rate == 0:
                continue
            cycles = clock_rate / 2 * window
            duty = {signal: pin_activity(activity, f'{name}.{port}_{signal}')[1] for signal in ('MEN', 'WEN', 'REN')}
            write_duty, read_duty, _ = access_states(duty)
            writes, reads = write_duty * cycles, read_duty * cycles
            accesses = duty['MEN'] * cycles
            if (cell, port) not in needs:
                raise InputError(f'no --sram-need for port {port} of {cell}')
            need_reads, need_writes = needs[(cell, port)]
            independent_w += port_power(states, duty, clock_rate, independent=True, prefix=port)
            joint_w += port_power(states, duty, clock_rate, independent=False, prefix=port)

            # In operation a crossing comes every 1/rate cycles and needs the accesses given for it
            operation = {'WEN': need_writes * options.crossing_rate, 'REN': need_reads * options.crossing_rate}
            operation['MEN'] = operation['WEN'] + operation['REN']
            operation_w += port_power(states, operation, core_rate * 2, independent=False, prefix=port)
            rows.append([name, port, f'{accesses:.0f}', f'{reads:.0f}', f'{writes:.0f}',
                         f'{reads / crossings:.3f}', f'{writes / crossings:.3f}', f'{need_reads:g}', f'{need_writes:g}',
                         f'{(reads - need_reads * crossings):.0f}', f'{(writes - need_writes * crossings):.0f}'])
        totals['instances'] += instance_w
        totals['independent'] += independent_w
        totals['joint'] += joint_w
        totals['operation'] += operation_w
        out.write(f'{name}: instances {instance_w * 1e3:.3f} mW; clock pins from the Liberty with the enables taken '
                  f'as independent {independent_w * 1e3:.3f} mW, with the enables as the RTL ties them '
                  f'{joint_w * 1e3:.3f} mW, in operation at {options.crossing_rate} crossings per cycle '
                  f'{operation_w * 1e3:.3f} mW\n')
    out.write('\n')
    table(out, ['SRAM', 'port', 'accesses', 'reads', 'writes', 'reads/cross', 'writes/cross', 'need r', 'need w',
                'reads beyond', 'writes beyond'], rows)
    total_mw = figures['power_mw']
    out.write(f'SRAMs together: instances {totals["instances"] * 1e3:.3f} mW '
              f'({percent(totals["instances"] * 1e3, total_mw)} % of {total_mw:.2f} mW); Liberty clock pins with '
              f'independent enables {totals["independent"] * 1e3:.3f} mW, with tied enables '
              f'{totals["joint"] * 1e3:.3f} mW, in operation {totals["operation"] * 1e3:.3f} mW '
              '(every SRAM figure an estimate on the SRAM Liberty alone)\n\n')
    return totals['operation'], totals['instances']


# Joint states of one port as the wrappers drive it. Every access is a cycle with MEN high. A write enable tied
# high makes every access a write, and one that toggles is high only within an access. A read enable is tied, the
# inverse of the write enable, or high only within a read, which sets its level outside an access.
def access_states(duty):
    tied_high = {signal: duty[signal] >= 1.0 - 1e-9 for signal in ('WEN', 'REN')}
    writes = duty['MEN'] if tied_high['WEN'] else duty['WEN']
    reads = duty['MEN'] - writes
    inverse = 0.0 < duty['WEN'] < 1.0 and abs(duty['WEN'] + duty['REN'] - 1.0) < 1e-6
    idle_wen = int(tied_high['WEN'])
    idle_ren = int(tied_high['REN'] or inverse)
    joint = {(1, 1, int(tied_high['REN'])): writes, (1, idle_wen, 1): reads, (0, idle_wen, idle_ren): 1.0 - duty['MEN']}
    return writes, reads, joint


# Power of one port's clock pin: each when state's energy times the chance of that state. Independent enables
# multiply their duties, which is what a power tool without correlation does.
def port_power(states, duty, clock_toggles, independent, prefix):
    if independent:
        def chance(literals):
            value = 1.0
            for signal, level in literals.items():
                high = duty[signal.split('_', 1)[1]]
                value *= high if level else 1.0 - high
            return value
    else:
        joint = access_states(duty)[2]

        def chance(literals):
            value = 0.0
            for (men, wen, ren), weight in joint.items():
                levels = {'MEN': men, 'WEN': wen, 'REN': ren}
                if all(levels[signal.split('_', 1)[1]] == level for signal, level in literals.items()):
                    value += weight
            return value
    power = 0.0
    for literals, rise, fall in states:
        power += chance(literals) * (rise + fall) * 1e-12 * clock_toggles / 2
    return power


if __name__ == '__main__':
    main()
