#!/usr/bin/env python3
import argparse
import re
import sys
from array import array
from collections import defaultdict

import numpy

from activity_report import InputError, percent, split_path, table


# PIPELINE STAGES
# Stage s of a lane holds the crossing that entered the input register s edges earlier, and stage_valid[s] marks it.
# The histogram stages count from the edge that takes the increment request into read_valid.
LANE_STAGES = {'charge_a': 1, 'next_charge_a': 1, 'product_low_b': 2, 'product_high_b': 2, 'energy_c': 3,
               'energy_d': 4, 'over_d': 4, 'energy': 5, 'over': 5, 'phase': 5}
DIVIDER_STAGES = {'divisor_1': 2, 'remainder_1': 2, 'quotient_1': 2, 'divisor_2': 3, 'remainder_2': 3,
                  'quotient_2': 3, 'phase': 4}
HIST_STAGES = {'read_valid': 0, 'read_address': 0, 'access_valid': 1, 'access_address': 1, 'access_forward': 1,
               'data_valid': 2, 'data_address': 2, 'data_forward': 2, 'a_data': 2, 'forward_1': 3, 'forward_2': 4}

# These also take bus reads on idle cycles: the phase register the table lookup, a_data the host read of port A.
BUS_USE = ('phase', 'a_data')


def register_rule(name):
    parts = split_path(name)
    leaf = re.sub(r"\[\d+\]$", "", parts[-1])
    pair = re.search(r'g_pair\[(\d+)\]', name)
    if '.u_lane_' in name and '.g_table[' not in name:
        channel = 2 * int(pair.group(1)) + (1 if '.u_lane_odd' in name else 0)
        stages = DIVIDER_STAGES if '.u_divider.' in name else LANE_STAGES
        if leaf in stages:
            return 'lane', stages[leaf], channel, int(pair.group(1))
    if '.u_hist.' in name and leaf in HIST_STAGES:
        return 'hist', HIST_STAGES[leaf], None, int(pair.group(1))
    return None, None, None, None


# WAVEFORM
def read_header(handle, path):
    scopes, names = [], defaultdict(list)
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == '$scope':
            scopes.append(words[2])
        elif words[0] == '$upscope':
            scopes.pop()
        elif words[0] == '$var':
            if words[-1] != '$end' or len(words) not in (6, 7):
                raise InputError(f'{path}: unparsed variable: {line.strip()}')
            width, code, name = int(words[2]), words[3], words[4]
            low = 0
            if len(words) == 7:
                bounds = re.fullmatch(r'\[(\d+)(?::(\d+))?\]', words[5])
                if not bounds:
                    raise InputError(f'{path}: unparsed range: {line.strip()}')
                low = int(bounds.group(2) if bounds.group(2) is not None else bounds.group(1))
            names['.'.join(scopes + [name])].append((code, width, low))
        elif words[0] == '$enddefinitions':
            return names
        elif words[0] in ('$date', '$version', '$timescale', '$comment') and words[-1] != '$end':
            for more in handle:
                if more.split() and more.split()[-1] == '$end':
                    break
    raise InputError(f'{path}: no $enddefinitions')


def value_bits(text, width):
    if len(text) < width:
        text = (text[0] if text[0] in 'xz' else '0') * (width - len(text)) + text
    return text[-width:]


def main():
    parser = argparse.ArgumentParser(description='Toggles of the partition\'s data path registers by crossing state')
    parser.add_argument('--vcd', required=True)
    parser.add_argument('--registers', required=True, help='flop table written by activity_report.py')
    parser.add_argument('--scope', default='lumi_quad_tb.dut')
    parser.add_argument('--clock-mhz', type=float, default=100.2)
    parser.add_argument('--gate-uw', type=float, required=True, help='power of one clock gate')
    parser.add_argument('--noise', type=int, default=6, help='pedestal noise of the bench, charge counts either side')
    parser.add_argument('--same-run', action='store_true',
                        help='the waveform is of the run that gave the flop table\'s activity, so compare them')
    parser.add_argument('--out', required=True)
    options = parser.parse_args()
    try:
        with open(options.out, 'w') as out:
            analyse(options, out)
    except (InputError, OSError, ValueError, KeyError) as error:
        print(f'waveform_toggles: {error}', file=sys.stderr)
        sys.exit(1)
    print(f'waveform_toggles: written to {options.out}')


def read_registers(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        for number, line in enumerate(handle, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(header):
                raise InputError(f'{path}:{number}: unparsed line')
            rows.append(dict(zip(header, fields)))
    if not rows:
        raise InputError(f'{path}: no registers')
    return rows


def analyse(options, out):
    flops = read_registers(options.registers)
    scope = options.scope
    with open(options.vcd) as handle:
        names = read_header(handle, options.vcd)

        def find(name):
            if name not in names:
                raise InputError(f'{options.vcd}: no variable {name}')
            return names[name][0]

        # Every flop maps to one bit of an RTL variable
        bits = {}
        missing = []
        for row in flops:
            base = row['instance'].split('$')[0]
            match = re.fullmatch(r'(.*?)(?:\[(\d+)\])?', base)
            variable, bit = f'{scope}.{match.group(1)}', int(match.group(2) or 0)
            if variable not in names:
                if row['unit'] not in ('spare flops', 'scan hops'):
                    missing.append(base)
                continue
            code, width, low = names[variable][0]
            bits.setdefault(code, []).append((width - 1 - (bit - low), row))
        if missing:
            raise InputError(f'{len(missing)} flops have no variable in the waveform, for example {missing[:3]}')

        control = {key: find(f'{scope}.{name}') for key, name in (
            ('clock', 'clk_core'), ('valid_in', 'valid_in'), ('stage_valid', 'stage_valid'),
            ('smp_valid', 'smp_valid'), ('smp_code', 'smp_code'), ('smp_next', 'smp_next'), ('code', 'code'),
            ('pedestal', 'pedestal'), ('threshold', 'threshold'), ('sum_valid', 'sum_valid'),
            ('sum_hits', 'sum_hits'))}
        for pair in range(2):
            for name in ('read_valid', 'access_valid', 'data_valid', 'read_address'):
                control[f'{name}{pair}'] = find(f'{scope}.g_pair[{pair}].u_pair.u_hist.{name}')
            for side, lane in (('even', 2 * pair), ('odd', 2 * pair + 1)):
                control[f'over{lane}'] = find(f'{scope}.g_pair[{pair}].u_pair.g_parallel.u_lane_{side}.over')
        watched = {code for code, width, low in control.values()} | set(bits)
        widths = {}
        for entries in names.values():
            for code, width, low in entries:
                widths[code] = width

        value = {code: 'x' * widths[code] for code in watched}
        before = {}
        edges = []
        toggled_edges, toggled_flops = array('I'), array('I')
        index = {row['instance']: number for number, row in enumerate(flops)}
        other_toggles = 0
        port_toggles = [0, 0]
        clock = control['clock'][0]

        def close_step():
            nonlocal other_toggles
            if clock in before and before[clock] == '0' and value[clock] == '1':
                record = {key: value[code] for key, (code, width, low) in control.items()}
                edge = len(edges)
                edges.append(record)
                for code, old in before.items():
                    if code not in bits:
                        continue
                    new = value[code]
                    for position, row in bits[code]:
                        if old[position] != new[position] and old[position] in '01' and new[position] in '01':
                            toggled_edges.append(edge)
                            toggled_flops.append(index[row['instance']])
                for key in ('smp_code', 'smp_next'):
                    code = control[key][0]
                    if code in before:
                        port_toggles[0 if record['valid_in'] == '1' else 1] += \
                            sum(a != b for a, b in zip(before[code], value[code]))
            else:
                for code, old in before.items():
                    if code in bits and old != value[code]:
                        other_toggles += sum(a != b for a, b in zip(old, value[code]))
            before.clear()

        for line in handle:
            line = line.strip()
            if not line:
                continue
            first = line[0]
            if first == '#':
                close_step()
            elif first in '01xz':
                code = line[1:]
                if code in value:
                    before.setdefault(code, value[code])
                    value[code] = first
            elif first == 'b':
                text, code = line[1:].split()
                if code in value:
                    before.setdefault(code, value[code])
                    value[code] = value_bits(text, widths[code])
            elif first == 'r' or line in ('$dumpvars', '$end', '$dumpall', '$dumpon', '$dumpoff'):
                continue
            else:
                raise InputError(f'{options.vcd}: unparsed value line after the header: {line[:80]}')
        close_step()
    if len(edges) < 100:
        raise InputError(f'{options.vcd}: only {len(edges)} clock edges')
    report(options, out, flops, edges, numpy.array(toggled_edges), numpy.array(toggled_flops), other_toggles,
           port_toggles)


def bit(text, index):
    return text[len(text) - 1 - index] == '1'


def field(text, low, width):
    part = text[len(text) - low - width:len(text) - low]
    return int(part, 2) if set(part) <= set('01') else None


def charge(code):
    base = (0, 64, 192, 448)[code >> 6]
    return base + ((code & 63) << (code >> 6))


def report(options, out, flops, edges, toggled_edges, toggled_flops, other_toggles, port_toggles):
    count = len(edges)
    seconds = count / (options.clock_mhz * 1e6)
    edge_numbers = numpy.arange(count)

    # VALID OF EACH STAGE AFTER EACH EDGE
    stage = numpy.zeros((6, count), bool)
    stage[0] = [edge['valid_in'] == '1' for edge in edges]
    for s in range(1, 6):
        stage[s] = [bit(edge['stage_valid'], s - 1) for edge in edges]
    hist = numpy.zeros((2, 5, count), bool)
    for pair in range(2):
        for depth, name in enumerate(('read_valid', 'access_valid', 'data_valid')):
            hist[pair, depth] = [edge[f'{name}{pair}'] == '1' for edge in edges]
        hist[pair, 3, 1:] = hist[pair, 2, :-1]
        hist[pair, 4, 2:] = hist[pair, 2, :-2]
    idle = ~(stage.any(axis=0) | hist.any(axis=(0, 1)))

    # CROSSINGS AND CODES
    # A crossing enters the input register at edge e0, and its stage E result is there at edge e0 + 5.
    crossings = numpy.flatnonzero(stage[0])
    over = numpy.zeros((4, count), bool)
    judged = numpy.zeros(count, bool)
    for e0 in crossings:
        if e0 + 5 < count and stage[5][e0 + 5]:
            judged[e0] = True
            for k in range(4):
                over[k, e0] = bit(edges[e0 + 5][f'over{k}'], 0)
    channel_rows = []
    for k in range(4):
        pedestal_level = zero = counted = 0
        for e0 in crossings:
            code = field(edges[e0]['code'], 8 * k, 8)
            pedestal = field(edges[e0]['pedestal'], 10 * k, 10)
            if code is None or pedestal is None:
                continue
            counted += 1
            level = charge(code)
            pedestal_level += abs(level - pedestal) <= options.noise
            zero += level <= pedestal
        hits = sum(1 for edge in edges if edge['sum_valid'] == '1' and bit(edge['sum_hits'], k))
        threshold = field(edges[crossings[-1]]['threshold'], 16 * k, 16)
        channel_rows.append([k, threshold, int(judged.sum()), percent(over[k, judged].sum(), judged.sum()),
                             percent(pedestal_level, counted), percent(zero, counted),
                             percent(hits, judged.sum())])
    summaries = sum(1 for edge in edges if edge['sum_valid'] == '1')
    hit_total = sum(edge['sum_hits'].count('1') for edge in edges if edge['sum_valid'] == '1')
    out.write(f'partition workload on the RTL: {count} clk_core edges ({seconds * 1e6:.2f} us), {len(crossings)} '
              f'crossings ({len(crossings) / count:.3f} per cycle), {summaries} summaries, '
              f'{hit_total / max(summaries, 1):.2f} hits per crossing of 4 channels\n')
    out.write(f'idle edges (no crossing in the input register, a lane stage or a histogram stage): '
              f'{int(idle.sum())} ({percent(idle.sum(), count)} %)\n')
    out.write(f'smp_code and smp_next port bits toggled {port_toggles[0]} times at edges with a crossing and '
              f'{port_toggles[1]} times at edges without one\n\n')
    # An increment into the word of the channel's previous increment could be held back and merged
    same, requests = defaultdict(int), defaultdict(int)
    for pair in range(2):
        previous = {}
        for r in numpy.flatnonzero(hist[pair, 0]):
            address = field(edges[r][f'read_address{pair}'], 0, 10)
            channel = 2 * pair + (address >> 8 & 1)
            requests[channel] += 1
            same[channel] += previous.get(channel) == address
            previous[channel] = address
    out.write('increments into the same SRAM word as the channel\'s previous one: ' + ', '.join(
        f'channel {c} {percent(same[c], requests[c])} %' for c in sorted(requests)) +
        f', all {percent(sum(same.values()), sum(requests.values()))} %\n')
    out.write(f'codes per channel (threshold as programmed at the last crossing, pedestal level = charge within '
              f'{options.noise} of PEDESTAL)\n')
    table(out, ['channel', 'threshold', 'crossings', 'above threshold %', 'pedestal level %', 'charge <= pedestal %',
                'hits %'], channel_rows)

    # TOGGLES BY STATE
    # A toggle of a lane or histogram register at edge e is put with its own stage's crossing when there is one,
    # and that crossing's channel gives its threshold state. A histogram request taken at edge r is the even
    # channel of the crossing in stage D, or else the odd channel of the crossing in stage E.
    rules = [register_rule(row['instance'].split('$')[0]) for row in flops]
    kind = numpy.array([rule[0] or '' for rule in rules])
    depth = numpy.array([rule[1] if rule[1] is not None else 0 for rule in rules])
    lane_channel = numpy.array([rule[2] if rule[2] is not None else 0 for rule in rules])
    pair = numpy.array([rule[3] if rule[3] is not None else 0 for rule in rules])
    leaf = [split_path(row['instance'].split('$')[0])[-1].split('[')[0] for row in flops]
    even_request = numpy.zeros(count, bool)
    even_request[1:] = stage[4][:-1]

    chosen = kind[toggled_flops] != ''
    e, f = toggled_edges[chosen], toggled_flops[chosen]
    k, d, p = kind[f], depth[f], pair[f]
    is_lane = k == 'lane'
    valid = numpy.where(is_lane, stage[d, e], hist[p, numpy.minimum(d, 4), e])
    request = numpy.clip(e - d, 0, count - 1)
    crossing = numpy.where(is_lane, e - d, numpy.where(even_request[request], request - 5, request - 6))
    channel = numpy.where(is_lane, lane_channel[f], 2 * p + numpy.where(even_request[request], 0, 1))
    attributed = valid & (crossing >= 0) & judged[numpy.clip(crossing, 0, count - 1)]
    below = attributed & ~over[channel, numpy.clip(crossing, 0, count - 1)]

    out.write('toggles of lane and histogram registers (RTL run, one count per flop and edge); "own stage invalid" '
              'counts edges after which the register\'s stage holds no crossing\n')
    names = numpy.array([f'{kind[n]} {"s" + str(depth[n])} {leaf[n]}' for n in range(len(flops))])
    rows = []
    for name in sorted(set(names[f])):
        mask = names[f] == name
        rows.append([name + (' (bus use)' if name.split()[-1] in BUS_USE else ''), int(mask.sum()),
                     percent((~stage[0][e[mask]]).sum(), mask.sum()), percent(idle[e[mask]].sum(), mask.sum()),
                     percent((~valid[mask]).sum(), mask.sum()), percent(below[mask].sum(), attributed[mask].sum())])
    rows.append(['all', len(e), percent((~stage[0][e]).sum(), len(e)), percent(idle[e].sum(), len(e)),
                 percent((~valid).sum(), len(e)), percent(below.sum(), attributed.sum())])
    table(out, ['register (kind, stage, name)', 'toggles', '% input valid low', '% partition idle',
                '% own stage invalid', '% below threshold'], rows)
    out.write('per channel, toggles put with a crossing of the channel: ' + ', '.join(
        f'channel {c} {int((attributed & (channel == c)).sum())} '
        f'({percent((below & (channel == c)).sum(), (attributed & (channel == c)).sum())} % below threshold)'
        for c in range(4)) + '\n')
    out.write(f'register toggles at other times than a rising clk_core edge (reset): {other_toggles}\n\n')

    # CROSS-CHECK WITH SIGN-OFF'S ACTIVITY
    per_flop = numpy.bincount(toggled_flops, minlength=len(flops))
    data_path = kind != ''
    out.write(f'lane and histogram Q toggles: {int(per_flop[data_path].sum())}, '
              f'{per_flop[data_path].sum() / len(crossings):.1f} per crossing')
    if options.same_run:
        signoff = numpy.array([float(row['q_toggles_per_s']) for row in flops]) * seconds
        out.write(f', against {signoff[data_path].sum():.0f} in sign-off\'s activity of the final netlist')
    out.write('\n\n')

    # ESTIMATE OF A STAGE-VALID ENABLE
    # Each lane or histogram stage takes its clock only while its own valid is high. Saved: the clock-pin energy of
    # the cycles without a crossing, the leaf share in the same proportion and the flop's own toggles in those
    # cycles, less one new gate for each stage register. Bus-use registers need their bus slot too and are left out.
    unit_energy = defaultdict(lambda: [0.0, 0.0])
    for row in flops:
        flop_energy = float(row['held_energy_pj']) * 1e-12
        unit_energy[row['unit']][0] += float(row['internal_w']) + float(row['switching_w']) \
            - flop_energy * float(row['clock_cycles_per_s']) * float(row['held_share'])
        unit_energy[row['unit']][1] += float(row['q_toggles_per_s'])
    invalid_toggles = numpy.bincount(f[~valid], minlength=len(flops))
    clock_w = leaf_w = data_w = 0.0
    groups = set()
    for n, row in enumerate(flops):
        if not kind[n] or leaf[n] in BUS_USE:
            continue
        invalid = int((~(stage[depth[n]] if kind[n] == 'lane' else hist[pair[n], depth[n]])).sum())
        clock_w += float(row['held_energy_pj']) * 1e-12 * invalid / seconds
        leaf_w += float(row['leaf_share_w']) * invalid / count
        energy, rate = unit_energy[row['unit']]
        data_w += invalid_toggles[n] * (energy / rate if rate else 0.0) / seconds
        groups.add((row['unit'], kind[n], int(depth[n])))
    gates_w = len(groups) * options.gate_uw * 1e-6
    out.write(f'stage-valid enable on lanes and histogram engines (bus-use registers left out): clock pins '
              f'{clock_w * 1e3:.3f} mW, leaf share {leaf_w * 1e3:.3f} mW, flop toggles in cycles without a crossing '
              f'{data_w * 1e3:.3f} mW, less {len(groups)} gates at {options.gate_uw:.2f} uW = '
              f'{(clock_w + leaf_w + data_w - gates_w) * 1e3:.3f} mW per partition (typical corner, estimate)\n')


if __name__ == '__main__':
    main()
