#!/usr/bin/env python3
import argparse
import sys

from activity_report import InputError, read_instances, read_liberty, read_netlist


# SPEF
# Total capacitance of one net in pF. The names map is read first, since the nets are written by number.
def net_capacitance(path, net):
    names = {}
    with open(path) as handle:
        in_map = False
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == '*C_UNIT' and words[1:] != ['1', 'PF']:
                raise InputError(f'{path}: capacitance unit {" ".join(words[1:])}, expected 1 PF')
            if words[0] == '*NAME_MAP':
                in_map = True
            elif in_map and len(words) == 2 and words[0][1:].isdigit():
                names[words[1]] = words[0]
            elif words[0] == '*D_NET' and words[1] == names.get(net, net):
                return float(words[2])
    raise InputError(f'{path}: no *D_NET for {net}')


def pin_capacitance(library, cell, pin):
    for item in library['groups']:
        if item['kind'] == 'cell' and item['args'][0] == cell:
            for group in item['groups']:
                if group['kind'] == 'pin' and group['args'][0] == pin:
                    return float(group['attrs']['capacitance'])
    raise InputError(f'no pin {pin} of {cell} in the Liberty')


def main():
    parser = argparse.ArgumentParser(description='Switching power of the net from a clock pad to its first buffer')
    parser.add_argument('--spef', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--instances', required=True)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--pad', required=True, help='pad instance of the clock')
    parser.add_argument('--volts', type=float, default=1.2)
    parser.add_argument('--mhz', type=float, default=100.2)
    parser.add_argument('--buffer', default='sg13g2_buf_16', help='buffer a buffered arm would add')
    parser.add_argument('--buffers', type=int, default=2, help='buffers a buffered arm would add')
    parser.add_argument('--out', required=True)
    options = parser.parse_args()
    try:
        cells, pins, nets = read_netlist(options.netlist)
        if options.pad not in pins or 'p2c' not in pins[options.pad]:
            raise InputError(f'{options.netlist}: no p2c pin of {options.pad}')
        arm = pins[options.pad]['p2c']
        loads = [(instance, pin) for instance, pin in nets[arm] if instance != options.pad]
        if len(loads) != 1:
            raise InputError(f'{arm} has {len(loads)} loads, {loads[:4]}')
        load, load_pin = loads[0]
        wire = net_capacitance(options.spef, arm)
        library = read_liberty(options.liberty)
        load_capacitance = pin_capacitance(library, cells[load], load_pin)
        instances = read_instances(options.instances)
        volts, hertz = options.volts, options.mhz * 1e6
        with open(options.out, 'w') as out:
            out.write(f'{options.pad} drives {arm} into {load}/{load_pin} ({cells[load]})\n')
            out.write(f'wire capacitance {wire * 1e3:.2f} fF (typical SPEF), load pin '
                      f'{load_capacitance * 1e3:.2f} fF\n')
            for switched, label in ((wire, 'wire'), (wire + load_capacitance, 'wire and load pin')):
                out.write(f'C V^2 f of the {label}: {switched * 1e-12 * volts ** 2 * hertz * 1e6:.2f} uW at '
                          f'{volts} V and {options.mhz} MHz\n')
            for name in (options.pad, load):
                item = instances[name]
                out.write(f'{name}: internal {item["internal"] * 1e6:.2f} uW, switching {item["switching"] * 1e6:.2f} '
                          f'uW (instances)\n')

            # A buffered arm keeps the wire, so its C V^2 f stays. The buffers add their own input pins and
            # internal energy at the clock rate, taken from the present first buffer's figure per cycle.
            buffer_pin = pin_capacitance(library, options.buffer, 'A')
            first = instances[load]
            added = options.buffers * (first['internal'] + buffer_pin * 1e-12 * volts ** 2 * hertz)
            out.write(f'a buffered arm with {options.buffers} x {options.buffer}: the wire charge stays, the '
                      f'buffers add about {added * 1e6:.1f} uW (internal power of {load} each, and their input '
                      f'pins at {buffer_pin * 1e3:.2f} fF)\n')
    except (InputError, OSError, ValueError, KeyError) as error:
        print(f'clock_arm_power: {error}', file=sys.stderr)
        sys.exit(1)
    print(f'clock_arm_power: written to {options.out}')


if __name__ == '__main__':
    main()
