import argparse
import csv
import json
import re
import sys
from collections import defaultdict

from lef_macros import read_lefs

# UNITS OF THE PARTITION
# Registers, clock gates (as enable endpoints) and macros, by instance name. The first rule that matches wins.
QUAD_RULES = [
    (r"\.u_hist\.u_ram\.u_sram$", "histogram SRAMs"),
    (r"\.u_hist\.", "histogram engine and forwarding"),
    (r"\.u_lane\w*\.g_table\[", "phase correction tables"),
    (r"\.u_lane\w*\.(u_divider\.|phase\[)", "phase divider"),
    (r"\.u_lane\w*\.(next_)?charge_a\[", "linearization and pedestal"),
    (r"\.u_lane\w*\.(product_low_b|product_high_b|energy_c|energy_d|energy)\[", "gain and energy"),
    (r"\.u_lane\w*\.over(_d)?\$", "window and threshold"),
    (r"^(sum_|g_two_slots\.|g_one_slot\.)", "quadrant sum and hit mask"),
    (r"^u_bus\.", "bus"),
    (r"^u_clear\.", "clear engine"),
    (r"^(code|next_code|buffer_in|buffer_notice|valid_in|dp_clear|clear_start|clear_start_buffer|active_buffer|flight_count"
     r"|valid_second|stage_valid|stage_slot|stage_buffer)(\[|\$)", "input registers and control"),
    (r"^u_crossing_gate\.", "input registers and control"),
    (r"^spare_", "spares"),
]

# Output ports, where a cone ends at one.
QUAD_PORTS = [
    (r"^s_axi_", "bus"),
    (r"^sum_", "quadrant sum and hit mask"),
    (r"^scan_out", "scan pins"),
]

# UNITS OF THE TOP
TOP_RULES = [
    (r"^u_core\.g_bank\[\d\]\.u_bank\.u_ram\d\.u_sram$", "accumulator SRAMs"),
    (r"^u_core\.g_bank\[\d\]\.u_bank\.", "bank logic"),
    (r"^u_receive\.", "ADC receive with capture and FIFO"),
    (r"^u_core\.u_align\.", "alignment"),
    (r"^u_core\.u_sequence\.", "bunch counter and sequence"),
    (r"^u_core\.u_window\.", "window"),
    (r"^u_core\.u_summary\.", "summary"),
    (r"^u_core\.u_regs\.", "registers"),
    (r"^u_core\.(u_clear\.|dp_clear\$)", "clear"),
    (r"^u_spi_bridge\.", "SPI target and AXI bridge"),
    (r"^u_axi_interconnect\.", "AXI interconnect"),
    (r"^(u_core_reset_sync|u_adc_reset_sync|u_axi_clock_gate)\.|^axi_phase\$", "resets and bus clock phase"),
    (r"^scan_hop_\d+$", "scan hops and scan pins"),
    (r"^u_quad(\d)$", "partition u_quad\\1"),
    (r"^spare_", "spares"),
]

# Partition pins and pad inputs, where a cone of the top ends at one.
TOP_PINS = [
    (r"^lumi_quad/(smp_code|smp_next)$", "alignment"),
    (r"^lumi_quad/(smp_valid|smp_buffer|smp_clear_start|smp_clear_buffer)$", "bunch counter and sequence"),
    (r"^lumi_quad/smp_dp_clear$", "clear"),
    (r"^lumi_quad/s_axi_", "AXI interconnect"),
    (r"^lumi_quad/(axi_phase|rst_n)$", "resets and bus clock phase"),
    (r"^lumi_quad/(scan_en|test_mode|scan_in)$", "scan hops and scan pins"),
    (r"^u_pad_spi_miso/", "SPI target and AXI bridge"),
    (r"^u_pad_irq/", "registers"),
    (r"^g_adc_ch0[23]\[\d+\]\.u_pad/", "scan hops and scan pins"),
]

# Macro pins end a cone at the logic that drives them, not at the macro's own unit.
MACRO_PIN_UNITS = {
    "histogram SRAMs": "histogram engine and forwarding",
    "accumulator SRAMs": "bank logic",
}

# CLOCKS
# Roots are port nets or the outputs of named cells (a pad, or the gate that makes clk_axi). Clock cells on the
# trunk keep the names that the trunk script gave them.
QUAD_CLOCKS = [("clk_core", "port", "clk_core")]
TOP_CLOCKS = [
    ("clk_core", "cell", "u_pad_clk_core"),
    ("clk_adc", "cell", "u_pad_adc_clk"),
    ("SCK", "cell", "u_pad_spi_sck"),
    ("clk_axi", "cell", "u_axi_clock_gate.u_cell"),
]
TRUNK_CELLS = r"^(clk_trunk_|clk_adc_south)"

PAD_KINDS = [
    (r"^sg13g2_IOPadIn$", "pads: inputs"),
    (r"^sg13g2_IOPad(Tri)?Out", "pads: outputs"),
    (r"^sg13g2_IOPadInOut", "pads: bidirectional"),
    (r"^sg13g2_IOPad(Vdd|Vss)$", "pads: core supply"),
    (r"^sg13g2_IOPadIO(Vdd|Vss)$", "pads: IO supply"),
]

NO_LOAD = "remainder: cone reaches no register, macro or port"
TOLERANCE_MW = 1e-6


def fail(message):
    print(f"power_units: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def first_match(rules, name):
    for pattern, unit in rules:
        match = re.search(pattern, name)
        if match:
            return match.expand(unit)
    return None


# NETLIST
def statements(text):
    """Statements of a flat netlist with their first line, split at semicolons outside escaped names."""
    text = re.sub(r"(?m)^\s*//.*$", "", text)
    start = 0
    index = 0
    line = 1
    start_line = 1
    length = len(text)
    while index < length:
        char = text[index]
        if char == "\\":
            while index < length and not text[index].isspace():
                index += 1
            continue
        if char == ";":
            yield start_line, text[start:index]
            start = index + 1
            start_line = line
        elif char == "\n":
            line += 1
            if not text[start:index].strip():
                start_line = line
        index += 1
    yield start_line, text[start:]


NAME = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(rf"^([A-Za-z_]\w*)\s+({NAME})\s*\((.*)\)$", re.S)
CONNECTION = re.compile(rf"\s*\.([A-Za-z_]\w*)\s*\(\s*(\{{[^}}]*\}}|{NAME})?\s*\)\s*(,|$)", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", re.S)


def net_name(token):
    return token.strip().lstrip("\\")


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    module = None
    ports = {}
    cells = {}
    ended = False
    for number, statement in statements(text):
        body = statement.strip()
        if not body:
            continue
        if ended:
            fail(f"{path}:{number}: text after endmodule: {body[:80]}")
        if body.startswith("module "):
            module = body.split()[1].split("(")[0]
            continue
        if body == "endmodule" or body.endswith("\nendmodule") or body.startswith("endmodule"):
            rest = body.replace("endmodule", "", 1).strip()
            if rest:
                fail(f"{path}:{number}: can't read: {rest[:80]}")
            ended = True
            continue
        declaration = DECLARATION.match(body)
        if declaration:
            kind, high, low, name = declaration.groups()
            if kind != "wire":
                bits = [name] if high is None else [f"{name}[{bit}]" for bit in
                                                     range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                for bit in bits:
                    ports[bit] = kind
            continue
        instance = INSTANCE.match(body)
        if not instance:
            fail(f"{path}:{number}: can't read: {' '.join(body.split())[:100]}")
        master, name, pins_text = instance.groups()
        pins = {}
        position = 0
        pins_text = pins_text.strip()
        while position < len(pins_text):
            connection = CONNECTION.match(pins_text, position)
            if not connection or connection.end() == position:
                fail(f"{path}:{number}: can't read the pins of {net_name(name)}: "
                     f"{' '.join(pins_text[position:].split())[:80]}")
            pin, value, _ = connection.groups()
            if value is None:
                nets = []
            elif value.startswith("{"):
                items = [item.strip() for item in value[1:-1].split(",")]
                if any(not re.fullmatch(NAME, item) for item in items):
                    fail(f"{path}:{number}: can't read the nets on {net_name(name)}/{pin}")
                nets = [net_name(item) for item in items]
            else:
                nets = [net_name(value)]
            pins[pin] = nets
            position = connection.end()
        cells[net_name(name)] = (master, pins)
    if module is None or not ended:
        fail(f"{path}: no complete module")
    return module, ports, cells


# POWER TABLE
def read_power(path):
    table = {}
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            fail(f"{path}: header {header}, expected {expected}")
        for number, row in enumerate(reader, 2):
            if len(row) != 6:
                fail(f"{path}:{number}: {len(row)} columns")
            try:
                values = [float(value) for value in row[2:]]
            except ValueError:
                fail(f"{path}:{number}: can't read the power figures")
            if row[0] in table:
                fail(f"{path}:{number}: {row[0]} twice")
            table[row[0]] = (row[1], values)
    if not table:
        fail(f"{path}: no instances")
    return table


def def_components(path):
    names = set()
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return names
            elif inside:
                words = line.split()
                if len(words) > 2 and words[0] == "-":
                    names.add(words[1].replace("\\", ""))
    fail(f"{path}: no COMPONENTS section")


def figures(path, keys):
    with open(path) as stream:
        report = json.load(stream)
    values = report.get("figures", {})
    for key in keys:
        if not isinstance(values.get(key), (int, float)):
            fail(f"{path}: no figure {key}")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--power", required=True, help="per-instance power table of the sign-off run")
    parser.add_argument("--report", required=True, help="report.json of the same sign-off run")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells, SRAMs, pads, partition")
    parser.add_argument("--def", dest="def_file", help="final DEF, which holds the physical cells")
    parser.add_argument("--partition-report", help="report.json of the partition's run, at the top")
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--cells", help="where to write each cell's units and shares")
    args = parser.parse_args()

    macros, _ = read_lefs(args.lef)
    module, ports, cells = read_netlist(args.netlist)
    table = read_power(args.power)
    if module == "lumi_quad":
        rules, endpoint_rules, clocks = QUAD_RULES, QUAD_PORTS, QUAD_CLOCKS
    elif module == "lumi_top":
        rules, endpoint_rules, clocks = TOP_RULES, TOP_PINS, TOP_CLOCKS
        if not args.partition_report:
            fail("the top needs --partition-report")
    else:
        fail(f"no unit rules for module {module}")

    # TABLE AGAINST NETLIST
    # The netlist writer leaves out cells without logic, which the final DEF holds.
    physical_only = [name for name in table if name not in cells]
    placed = def_components(args.def_file) if args.def_file else set()
    for name in physical_only:
        master = macros.get(table[name][0])
        if master is None or not master.physical:
            fail(f"{name} ({table[name][0]}) of the power table is not in the netlist")
        if args.def_file and name not in placed:
            fail(f"{name} ({table[name][0]}) is in neither the netlist nor the DEF")
    for name, (master, pins) in cells.items():
        if name not in table:
            fail(f"{name} of the netlist is not in the power table")
        if table[name][0] != master:
            fail(f"{name} is a {master} in the netlist and a {table[name][0]} in the power table")
        if master not in macros:
            fail(f"no LEF for {master} ({name})")
        for pin in pins:
            if pin not in macros[master].pins:
                fail(f"{master} has no pin {pin} ({name})")

    # CONNECTIVITY
    drivers = {}
    loads = defaultdict(list)
    for port, kind in ports.items():
        if kind == "input":
            drivers[port] = ("port", port)
        elif kind == "output":
            loads[port].append(("port", port))
    for name, (master, pins) in cells.items():
        directions = macros[master].pins
        for pin, nets in pins.items():
            for net in nets:
                if directions[pin] == "OUTPUT":
                    if net in drivers:
                        fail(f"net {net} has two drivers, {drivers[net]} and {name}/{pin}")
                    drivers[net] = (name, pin)
                elif directions[pin] == "INPUT":
                    loads[net].append((name, pin))

    def outputs(name):
        master, pins = cells[name]
        return [net for pin in macros[master].outputs() for net in pins.get(pin, [])]

    def is_register(master):
        pins = macros[master].pins
        return ("CLK" in pins or "GATE" in pins) and "GCLK" not in pins and macros[master].kind == "CORE"

    def is_gate(master):
        return "GCLK" in macros[master].pins

    # CLOCK TREES
    # Buffers, inverters and gates reached from a root through their clock input are clock cells. The trace
    # stops at registers, macros and any cell with more than one input.
    clock_of = {}
    generated = {root: clock for clock, kind, root in clocks if kind == "cell"}
    for clock, kind, root in clocks:
        if kind == "port":
            if root not in ports:
                fail(f"no clock port {root}")
            pending = [root]
        else:
            if root not in cells:
                fail(f"no clock root cell {root}")
            pending = outputs(root)
            if macros[cells[root][0]].kind == "CORE":
                clock_of[root] = clock
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads.get(net, []):
                if name == "port" or name in generated:
                    continue
                master = cells[name][0]
                if macros[master].kind != "CORE":
                    continue
                gate = is_gate(master) and pin == "CLK"
                single = len(macros[master].inputs()) == 1 and len(macros[master].outputs()) == 1
                if gate or single:
                    if name in clock_of and clock_of[name] != clock:
                        fail(f"{name} is on the trees of {clock_of[name]} and {clock}")
                    clock_of[name] = clock
                    pending.extend(outputs(name))
        if not any(owner == clock for owner in clock_of.values()):
            fail(f"no clock cell traced from {root} ({clock})")

    def clock_unit(name):
        master = cells[name][0]
        role = "gates" if is_gate(master) else "trunk" if re.search(TRUNK_CELLS, name) else "tree"
        return f"clock {clock_of[name]}: {role}"

    # CELLS WITH A UNIT OF THEIR OWN
    own = {}
    for name, (master, _) in table.items():
        macro = macros.get(master)
        if name.startswith("spare_"):
            own[name] = "spares"
        elif macro is None:
            fail(f"no LEF for {master} ({name})")
        elif macro.physical:
            if macro.kind.startswith("PAD") or macro.kind.startswith("COVER"):
                own[name] = "pads: fill, corners and bond pads"
            elif macro.kind == "CORE ANTENNACELL":
                own[name] = "physical: antenna diodes"
            elif macro.kind == "CORE WELLTAP":
                own[name] = "physical: taps"
            else:
                own[name] = "physical: fill and decap"
        elif macro.kind.startswith("PAD"):
            kind = first_match(PAD_KINDS, master)
            if kind is None:
                fail(f"no pad kind for {master} ({name})")
            own[name] = kind
        elif name in clock_of:
            own[name] = clock_unit(name)
        elif macro.kind.startswith("BLOCK") or is_register(master):
            unit = first_match(rules, name)
            if unit is None:
                fail(f"no unit rule places {master} {name}")
            own[name] = unit
        elif is_gate(master):
            fail(f"clock gate {name} is on no traced clock tree")

    # CONE ENDPOINTS
    # Each endpoint pin gets a bit. A register, clock gate or macro pin ends a cone, and so does a clock cell
    # or an output port.
    endpoint_units = []
    endpoint_bit = {}

    def endpoint(key, unit):
        if key not in endpoint_bit:
            endpoint_bit[key] = len(endpoint_units)
            endpoint_units.append(unit)
        return 1 << endpoint_bit[key]

    load_units = {}

    def load_unit(name, pin):
        key = (name, pin)
        if key not in load_units:
            load_units[key] = find_load_unit(name, pin)
        return load_units[key]

    def find_load_unit(name, pin):
        if name == "port":
            unit = first_match(endpoint_rules, pin)
            if unit is None:
                fail(f"no unit rule for output port {pin}")
            return unit
        master = cells[name][0]
        macro = macros[master]
        if name in clock_of and not (is_gate(master) and pin != "CLK"):
            return clock_unit(name)
        if macro.kind.startswith("BLOCK"):
            unit = own[name]
            if master == "lumi_quad":
                unit = first_match(endpoint_rules, f"lumi_quad/{pin}")
                if unit is None:
                    fail(f"no unit rule for partition pin {pin}")
            return MACRO_PIN_UNITS.get(unit, unit)
        if macro.kind.startswith("PAD"):
            unit = first_match(endpoint_rules, f"{name}/{pin}")
            if unit is None:
                fail(f"no unit rule for pad input {name}/{pin}")
            return unit
        if is_register(master) or is_gate(master):
            unit = first_match(rules, name)
            if unit is None:
                fail(f"no unit rule places {master} {name}")
            return unit
        return None

    cone = {}

    def cone_of(start):
        stack = [(start, False)]
        active = set()
        while stack:
            name, expanded = stack.pop()
            if name in cone:
                continue
            following = []
            bits = 0
            for net in outputs(name):
                for load, pin in loads.get(net, []):
                    unit = load_unit(load, pin)
                    if unit is not None:
                        bits |= endpoint((load, pin), unit)
                    else:
                        following.append(load)
            if not expanded:
                active.add(name)
                stack.append((name, True))
                for load in following:
                    if load in active:
                        fail(f"combinational loop through {name} and {load}")
                    if load not in cone:
                        stack.append((load, False))
            else:
                for load in following:
                    bits |= cone[load]
                cone[name] = bits
                active.discard(name)
        return cone[start]

    # SUMS
    # A cell whose cone reaches several units is split in proportion to the endpoint pins of each.
    for name in table:
        if name not in own:
            cone_of(name)
    masks = defaultdict(int)
    for position, unit in enumerate(endpoint_units):
        masks[unit] |= 1 << position
    sums = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0.0])
    shared_cells = 0
    shared_mw = 0.0
    placements = []
    areas = defaultdict(float)
    for name, (master, values) in table.items():
        milliwatts = [value * 1e3 for value in values]
        if name in own:
            shares = {own[name]: 1.0}
        else:
            bits = cone[name]
            counts = {unit: (bits & mask).bit_count() for unit, mask in masks.items() if bits & mask}
            if not counts:
                shares = {NO_LOAD: 1.0}
            else:
                total = sum(counts.values())
                shares = {unit: count / total for unit, count in counts.items()}
                if len(shares) > 1:
                    shared_cells += 1
                    shared_mw += milliwatts[3]
        placements.append((name, master, shares))
        for unit, share in shares.items():
            areas[unit] += share * macros[master].area
            row = sums[unit]
            row[0] += share
            for column in range(4):
                row[column + 1] += share * milliwatts[column]

    sums.setdefault(NO_LOAD, [0.0, 0.0, 0.0, 0.0, 0.0])
    if args.cells:
        with open(args.cells, "w") as stream:
            stream.write("instance\tcell\tunits\n")
            for name, master, shares in placements:
                text = "; ".join(f"{unit} {share:.3f}" for unit, share in sorted(shares.items()))
                stream.write(f"{name}\t{master}\t{text}\n")

    # PARTITIONS
    # Sign-off counts each partition at its own run's power, and its instance shows 0 in the top's table.
    notes = []
    parts = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"]
    signoff = figures(args.report, parts + (["macro_power_mw", "pad_power_mw"] if module == "lumi_top" else []))
    expected_total = signoff["power_mw"]
    if module == "lumi_top":
        partition = figures(args.partition_report, parts)
        instances = [name for name, (master, _) in table.items() if master == "lumi_quad"]
        for name in instances:
            if any(table[name][1]):
                fail(f"partition {name} has power in the top's table")
            row = sums[own[name]]
            for column, key in enumerate(["internal_power_mw", "switching_power_mw", "leakage_power_mw",
                                          "power_mw"]):
                row[column + 1] += partition[key]
        sram_mw = sum(values[3] * 1e3 for master, values in table.values()
                      if macros[master].kind.startswith("BLOCK") and master != "lumi_quad")
        macro_mw = len(instances) * partition["power_mw"] + sram_mw
        if abs(macro_mw - signoff["macro_power_mw"]) > TOLERANCE_MW:
            fail(f"partitions and SRAMs give {macro_mw:.6f} mW, sign-off's macro_power_mw is "
                 f"{signoff['macro_power_mw']:.6f} mW")
        notes.append(f"The {len(instances)} partition instances show 0 in the top's table. Sign-off adds each at "
                     f"its own run's figure ({partition['power_mw']:.3f} mW), and its macro_power_mw of "
                     f"{signoff['macro_power_mw']:.2f} mW is {len(instances)} x {partition['power_mw']:.3f} mW "
                     f"plus the SRAMs ({sram_mw:.3f} mW).")
        pad_mw = sum(row[4] for unit, row in sums.items() if unit.startswith("pads:"))
        if abs(pad_mw - signoff["pad_power_mw"]) > TOLERANCE_MW:
            fail(f"pads give {pad_mw:.6f} mW, sign-off's pad_power_mw is {signoff['pad_power_mw']:.6f} mW")

    # CHECK AGAINST SIGN-OFF
    total = [sum(row[column] for row in sums.values()) for column in range(5)]
    if abs(total[4] - expected_total) > TOLERANCE_MW:
        fail(f"units sum to {total[4]:.6f} mW, sign-off's power_mw is {expected_total:.6f} mW")
    if module == "lumi_quad":
        for column, key in [(1, "internal_power_mw"), (2, "switching_power_mw"), (3, "leakage_power_mw")]:
            if abs(total[column] - signoff[key]) > TOLERANCE_MW:
                fail(f"units sum to {total[column]:.6f} mW of {key}, sign-off has {signoff[key]:.6f} mW")
    notes.append(f"The units sum to {total[4]:.4f} mW against sign-off's power_mw of {expected_total:.4f} mW.")
    notes.append(f"{shared_cells} cells ({shared_mw:.4f} mW) have a cone that reaches several units and are "
                 f"split in proportion to the endpoint pins of each unit.")
    if physical_only:
        found = "and the DEF but not" if args.def_file else "but not"
        notes.append(f"{len(physical_only)} cells without logic are in the power table {found} in the netlist.")

    # TABLES
    rows = sorted(sums.items(), key=lambda item: -item[1][4])
    with open(args.tsv, "w") as stream:
        stream.write("unit\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\tshare_pct\tarea_um2\n")
        for unit, row in rows:
            stream.write(f"{unit}\t{row[0]:.1f}\t{row[1]:.6f}\t{row[2]:.6f}\t{row[3]:.6f}\t{row[4]:.6f}\t"
                         f"{100 * row[4] / total[4]:.3f}\t{areas[unit]:.1f}\n")
        stream.write(f"total\t{total[0]:.1f}\t{total[1]:.6f}\t{total[2]:.6f}\t{total[3]:.6f}\t{total[4]:.6f}\t"
                     f"100.000\t{sum(areas.values()):.1f}\n")

    def figure(value, digits):
        return f"{round(value, digits) + 0.0:.{digits}f}"

    areas["total"] = sum(areas.values())
    header = ["Unit", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (uW)", "Total (mW)", "Share (%)",
              "Area (um2)"]
    body = [[unit, figure(row[0], 0), figure(row[1], 3), figure(row[2], 3), figure(1e3 * row[3], 2),
             figure(row[4], 3), figure(100 * row[4] / total[4], 1), figure(areas[unit], 0)]
            for unit, row in rows + [("total", total)]]
    widths = [max(len(line[column]) for line in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    title = f"Power of {module} by unit"
    lines = [title, "=" * len(title), "",
             f"Power table {args.power}, netlist {args.netlist}.", "", rule,
             "  ".join(text.ljust(width) for text, width in zip(header, widths)), rule]
    for line in body:
        lines.append("  ".join(text.ljust(width) for text, width in zip(line, widths)))
    lines += [rule, ""] + [note + "\n" for note in notes]
    with open(args.rst, "w") as stream:
        stream.write("\n".join(lines))

    for line in body:
        print(f"{line[0]:52s} {line[5]:>8s} mW")
    print("\n".join(notes))
    print("power_units: PASS")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        fail(error)
