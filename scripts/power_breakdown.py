#!/usr/bin/env python3
"""Split a sign-off power table by cell group and by unit, using the routed netlist for cells without a unit name."""

import argparse
import collections
import re
import sys
import tomllib

UNITS = (
    ("capture", ("u_capture.", "eco_fill_restart_gate")),
    ("error", ("u_error.",)),
    ("tap slices", ("g_tap[",)),
    ("window", ("u_window.",)),
    ("update", ("u_update.",)),
    ("APB bridge", ("u_apb_bridge.", "eco_apb_pslverr_gate")),
    ("AXI pass-through", ("u_axi.",)),
    ("top level and clock", ("u_rst_", "reset_", "clk_reset_", "scan_out_gate_", "clkbuf_")),
    ("ADC", ("u_adc",)),
)
TOP = "top level and clock"
# A macro at the top lends its unit to no cell that drives it.
UNLENT = {"ADC"}

MACROS = ("rx_adc", "fakeregfile_", "fakeram7_")
GROUPS = ("clock tree buffers", "clock gates", "registers", "combinational logic", "macros")

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)


class BreakdownError(Exception):
    pass


def cell_group(instance, cell):
    if cell.startswith(MACROS):
        return "macros"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC")):
        return "registers"
    if instance.startswith("clkbuf_"):
        return "clock tree buffers"
    return "combinational logic"


def named_unit(instance):
    for unit, prefixes in UNITS:
        if instance.startswith(prefixes):
            return unit
    return None


def read_power(path):
    table = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise BreakdownError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise BreakdownError(f"{path}:{number}: {len(fields)} fields")
            table[fields[0]] = (fields[1], *map(float, fields[2:]))
    return table


def nets_of(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",") if part.strip()]
    return [text] if text else []


def read_netlist(path):
    """Instances with their cell, and for each net its driver and loads."""
    with open(path) as handle:
        text = handle.read()
    cells = {}
    drivers = {}
    loads = collections.defaultdict(list)
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        cells[name] = cell
        macro = cell.startswith(MACROS)
        for pin, net_text in PIN.findall(body):
            for net in nets_of(net_text):
                if macro:
                    output = pin.endswith("_out") or pin == "DOUT"
                else:
                    output = pin in OUTPUT_PINS
                if output:
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    if not cells:
        raise BreakdownError(f"{path}: no instance read")
    return cells, drivers, loads


def outputs_of(drivers):
    outputs = collections.defaultdict(list)
    for net, (name, _) in drivers.items():
        outputs[name].append(net)
    return outputs


def inputs_of(loads):
    inputs = collections.defaultdict(list)
    for net, sinks in loads.items():
        for name, _ in sinks:
            inputs[name].append(net)
    return inputs


def assign_units(cells, drivers, loads):
    """Cells without a unit name take the unit that most of their loads have, else that of their drivers."""
    unit = {name: named_unit(name) for name in cells}
    outputs = outputs_of(drivers)
    inputs = inputs_of(loads)
    open_cells = [name for name in cells if unit[name] is None]
    for direction in ("loads", "drivers"):
        changed = True
        while changed:
            changed = False
            for name in open_cells:
                if unit[name] is not None:
                    continue
                votes = collections.Counter()
                if direction == "loads":
                    for net in outputs.get(name, ()):
                        for sink, _ in loads.get(net, ()):
                            if unit.get(sink) and unit[sink] not in UNLENT:
                                votes[unit[sink]] += 1
                else:
                    for net in inputs.get(name, ()):
                        source = drivers.get(net)
                        if source and unit.get(source[0]) and unit[source[0]] not in UNLENT:
                            votes[unit[source[0]]] += 1
                if votes:
                    unit[name] = votes.most_common(1)[0][0]
                    changed = True
    return unit


def gated_registers(cells, drivers, loads):
    """Registers and tree buffers behind each clock gate, through the clock tree's buffers and inverters."""
    outputs = outputs_of(drivers)
    behind = {}
    for name, cell in cells.items():
        if not cell.startswith("ICG"):
            continue
        registers = []
        buffers = []
        stack = [net for net in outputs[name] if drivers[net][1] == "GCLK"]
        while stack:
            net = stack.pop()
            for sink, pin in loads.get(net, ()):
                sink_cell = cells[sink]
                if sink_cell.startswith(("BUF", "INV", "CKINV")):
                    buffers.append(sink)
                    stack.extend(outputs[sink])
                elif cell_group(sink, sink_cell) == "registers":
                    registers.append(sink)
                else:
                    raise BreakdownError(f"clock gate {name} drives {sink} ({sink_cell}) pin {pin}")
        behind[name] = (registers, buffers)
    return behind


def bank_of(register):
    name = re.sub(r"\$.*$", "", register)
    return re.sub(r"(\[\d+\])+$", "", name)


def milliwatts(value):
    return f"{1000.0 * value:.2f}"


def print_table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(title)
    print()
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--netlist", required=True, help="the routed netlist that the run read")
    parser.add_argument("--limits", required=True, help="the limits file whose [power] macro_mw the run added")
    arguments = parser.parse_args()

    try:
        power = read_power(arguments.power)
        cells, drivers, loads = read_netlist(arguments.netlist)
        with open(arguments.limits, "rb") as handle:
            macro_mw = tomllib.load(handle)["power"]["macro_mw"]
    except (BreakdownError, OSError, ValueError, KeyError) as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1

    missing = [name for name in power if name not in cells]
    if missing:
        print(f"power_breakdown: {len(missing)} instances of the power table are not in the netlist, "
              f"first {missing[0]}", file=sys.stderr)
        return 1

    units = assign_units(cells, drivers, loads)

    # The run adds macro_mw to every instance of the named macros.
    added_mw = sum(macro_mw.get(cell, 0.0) for cell, *_ in power.values())

    # groups
    by_group = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in GROUPS}
    by_unit = {unit: [0, 0.0, 0.0, 0.0] for unit, _ in UNITS}
    unplaced = [0, 0.0]
    for name, (cell, internal, switching, leakage, total) in power.items():
        if total == 0.0 and cell.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        group = cell_group(name, cell)
        entry = by_group[group]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total
        unit = units.get(name)
        if unit is None:
            unit = TOP
            unplaced[0] += 1
            unplaced[1] += total
        slot = by_unit[unit]
        if group == "macros":
            slot[2] += total + macro_mw.get(cell, 0.0) / 1000.0
        else:
            slot[0] += 1
            slot[1] += total - leakage
            slot[3] += leakage

    sum_total = sum(entry[4] for entry in by_group.values())
    rows = []
    for group in GROUPS:
        count, internal, switching, leakage, total = by_group[group]
        rows.append([group, count, milliwatts(internal), milliwatts(switching), milliwatts(leakage), milliwatts(total)])
    rows.append(["memories from macro_mw", "", "", "", "", f"{added_mw:.2f}"])
    rows.append(["total", sum(entry[0] for entry in by_group.values()),
                 milliwatts(sum(e[1] for e in by_group.values())), milliwatts(sum(e[2] for e in by_group.values())),
                 milliwatts(sum(e[3] for e in by_group.values())), f"{1000.0 * sum_total + added_mw:.2f}"])
    print_table("Power by group (mW)", ["group", "cells", "internal", "switching", "leakage", "total"], rows)

    rows = []
    for unit, _ in UNITS:
        count, dynamic, macro, leakage = by_unit[unit]
        rows.append([unit, count, milliwatts(dynamic), milliwatts(leakage), milliwatts(dynamic + leakage),
                     milliwatts(macro), milliwatts(dynamic + leakage + macro)])
    columns = list(zip(*by_unit.values()))
    rows.append(["total", sum(columns[0]), milliwatts(sum(columns[1])), milliwatts(sum(columns[3])),
                 milliwatts(sum(columns[1]) + sum(columns[3])), milliwatts(sum(columns[2])),
                 milliwatts(sum(columns[1]) + sum(columns[2]) + sum(columns[3]))])
    print_table("Power by unit (mW; macros with macro_mw)",
                ["unit", "cells", "dynamic", "leakage", "logic", "macros", "total"], rows)
    if unplaced[0]:
        print(f"{unplaced[0]} cells ({1000.0 * unplaced[1]:.4f} mW) reached no unit by connection and count under {TOP}")
        print()

    # leakage by threshold voltage
    flavours = ("R", "L", "SL")
    leakage = {group: dict.fromkeys(flavours, 0.0) for group in GROUPS if group != "macros"}
    counts = dict.fromkeys(flavours, 0)
    for name, (cell, internal, switching, leak, total) in power.items():
        group = cell_group(name, cell)
        if group == "macros" or cell.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        flavour = cell.rsplit("_", 1)[-1]
        if flavour not in flavours:
            print(f"power_breakdown: no threshold voltage in cell {cell} of {name}", file=sys.stderr)
            return 1
        leakage[group][flavour] += leak
        counts[flavour] += 1
    rows = [[group] + [f"{1e3 * values[f]:.3f}" for f in flavours] + [f"{1e3 * sum(values.values()):.3f}"]
            for group, values in leakage.items()]
    rows.append(["cells"] + [counts[f] for f in flavours] + [sum(counts.values())])
    rows.append(["total"] + [f"{1e3 * sum(v[f] for v in leakage.values()):.3f}" for f in flavours]
                + [f"{1e3 * sum(sum(v.values()) for v in leakage.values()):.3f}"])
    print_table("Cell leakage by threshold voltage (mW; macros apart)", ["group", "RVT", "LVT", "SLVT", "all"], rows)

    # clock tree by domain and behind the gates
    try:
        behind = gated_registers(cells, drivers, loads)
    except BreakdownError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1
    gated_buffers = {buffer for registers, buffers in behind.values() for buffer in buffers}
    tree = collections.defaultdict(lambda: [0, 0.0])
    for name, (cell, internal, switching, leakage, total) in power.items():
        if cell_group(name, cell) != "clock tree buffers":
            continue
        if name in gated_buffers:
            domain = "clk, behind the gates"
        elif name.endswith("axi_clk"):
            domain = "axi_clk"
        elif name.endswith("apb_clk"):
            domain = "apb_clk"
        else:
            domain = "clk, ahead of the gates"
        tree[domain][0] += 1
        tree[domain][1] += total
    leaf = collections.defaultdict(lambda: [0, 0.0])
    for name, (cell, internal, switching, leakage, total) in power.items():
        if name.startswith("clkbuf_leaf_"):
            size = re.sub(r"_ASAP7.*$", "", cell)
            leaf[size][0] += 1
            leaf[size][1] += total
    rows = [[domain, count, milliwatts(total)] for domain, (count, total) in sorted(tree.items())]
    print_table("Clock tree buffers by clock", ["tree", "buffers", "total"], rows)
    rows = [[size, count, milliwatts(total)] for size, (count, total) in sorted(leaf.items(), key=lambda item: -item[1][1])]
    print_table("Leaf buffers by size", ["cell", "buffers", "total"], rows)

    rows = []
    for gate in sorted(behind, key=lambda name: (len(name), name)):
        registers, buffers = behind[gate]
        banks = collections.Counter(bank_of(register) for register in registers)
        register_power = sum(power[register][4] for register in registers)
        buffer_power = sum(power[buffer][4] for buffer in buffers)
        names = ", ".join(f"{bank.rsplit('.', 1)[-1]} {count}" for bank, count in sorted(banks.items()))
        rows.append([gate.replace(".u_icg", ""), power[gate][0].replace("_ASAP7_75t", ""), len(registers), len(buffers),
                     milliwatts(register_power), milliwatts(buffer_power), milliwatts(power[gate][4]), names])
    rows.append(["total", "", sum(len(r) for r, _ in behind.values()), len(gated_buffers),
                 milliwatts(sum(power[r][4] for regs, _ in behind.values() for r in regs)),
                 milliwatts(sum(power[b][4] for b in gated_buffers)),
                 milliwatts(sum(power[g][4] for g in behind)), ""])
    print_table("Clock gates and the registers behind them (mW)",
                ["gate", "cell", "registers", "buffers", "registers mW", "buffers mW", "gate mW", "banks"], rows)

    # every register bank
    banks = collections.defaultdict(lambda: [0, 0.0, set()])
    gated = {register for registers, _ in behind.values() for register in registers}
    for name, cell in cells.items():
        if cell_group(name, cell) != "registers":
            continue
        bank = re.sub(r"g_tap\[\d+\]", "g_tap[*]", bank_of(name))
        bank = re.sub(r"\.g_(\w+)\[\d+\]", r".g_\1[*]", bank)
        entry = banks[bank]
        entry[0] += 1
        entry[1] += power[name][4] if name in power else 0.0
        entry[2].add("gated" if name in gated else "free")
    rows = [[bank, count, milliwatts(total), "/".join(sorted(kinds))]
            for bank, (count, total, kinds) in sorted(banks.items(), key=lambda item: -item[1][0])]
    print_table("Register banks (all slices together)", ["bank", "bits", "total", "clock"], rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
