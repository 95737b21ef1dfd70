#!/usr/bin/env python3
"""Workload power breakdown of a sign-off build."""

import argparse
import json
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

TOLERANCE = 0.001
SELDOM = 0.05
KINDS = ("internal", "switching", "leakage")
GROUPS = [
    ("sram", "SRAM macros, model"),
    ("clock_tree", "clock tree buffers and inverters"),
    ("clock_gate", "clock gates"),
    ("register", "registers"),
    ("logic", "combinational logic"),
    ("hold", "hold buffers"),
    ("repeater", "repeaters"),
    ("physical", "fill, decap and tap cells"),
]
REPAIR = re.compile(r"^((hold|rebuffer|split|load_slew|input|output|wire|max_cap|max_length)\d+|port_buffer_\S+)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
BIT_INDEX = re.compile(r"(\[\d+\])+$")
CELL_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


class Failure(Exception):
    pass


report_file = None


def report(line=""):
    print(line, flush=True)
    report_file.write(line + "\n")
    report_file.flush()


def read_table(path, columns):
    """Rows of a tab-separated table as dicts, with number columns converted."""
    if not os.path.isfile(path):
        raise Failure(f"missing input {path}")
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != list(columns):
            raise Failure(f"{path}:1: header {header}, expected {list(columns)}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                raise Failure(f"{path}:{number}: unparsed line: {line.rstrip()}")
            row = {}
            for (name, kind), value in zip(columns.items(), fields):
                try:
                    row[name] = kind(value)
                except ValueError:
                    raise Failure(f"{path}:{number}: unparsed {name} '{value}'")
                if kind is float and not math.isfinite(row[name]):
                    raise Failure(f"{path}:{number}: {name} is {value}")
            rows.append(row)
    return rows


def read_config(path):
    """Fixed macro power per SRAM cell, from the sign-off configuration and its include."""
    if not os.path.isfile(path):
        raise Failure(f"missing input {path}")
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    macro_mw = dict(config.get("power", {}).get("macro_mw", {}))
    # Take the include from the project root, as the sign-off command does
    # (one file or a list of files)
    includes = config.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    for name in includes:
        included = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(path))), name)
        if not os.path.isfile(included):
            raise Failure(f"missing input {included}")
        with open(included, "rb") as handle:
            macro_mw.update(tomllib.load(handle).get("power", {}).get("macro_mw", {}))
    if not macro_mw:
        raise Failure(f"no [power] macro_mw in {path}")
    return macro_mw


def bank_name(instance):
    return BIT_INDEX.sub("", CELL_SUFFIX.sub("", instance))


def unit_name(instance):
    return instance.split(".")[0]


def mw(watts):
    return watts * 1e3


def classify(row, clock_drivers, macro_mw):
    name, cell = row["instance"], row["cell"]
    if cell in macro_mw:
        return "sram"
    if name in clock_drivers and not cell.startswith("ICG"):
        return "clock_tree"
    if cell.startswith("ICG"):
        return "clock_gate"
    if row["register"]:
        return "register"
    if PHYSICAL.match(cell):
        return "physical"
    if REPAIR.match(name):
        return "hold" if name.startswith("hold") else "repeater"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off build folder")
    parser.add_argument("--tt", required=True, help="folder of the TT tables")
    parser.add_argument("--ss", required=True, help="folder of the SS tables")
    parser.add_argument("--config", default="signoff/pdcch_frontend.toml")
    parser.add_argument("--out", required=True, help="report file")
    arguments = parser.parse_args()

    global report_file
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    report_file = open(arguments.out, "w")
    try:
        breakdown(arguments)
    except Failure as failure:
        report(f"POWER FAILED: {failure}")
        return 1
    report("power breakdown: PASS")
    return 0


def breakdown(arguments):
    instance_columns = {"instance": str, "cell": str, "register": int,
                        "internal_w": float, "switching_w": float, "leakage_w": float}
    report(f"power breakdown of {arguments.run}")

    # Read the run's figures and the tables of both corners
    report_path = os.path.join(arguments.run, "report.json")
    if not os.path.isfile(report_path):
        raise Failure(f"missing input {report_path}")
    with open(report_path) as handle:
        figures = json.load(handle)["figures"]
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
        if key not in figures:
            raise Failure(f"{report_path}: no figure {key}")
    macro_mw = read_config(arguments.config)
    tt = read_table(os.path.join(arguments.tt, "instances.tsv"), instance_columns)
    ss = read_table(os.path.join(arguments.ss, "instances.tsv"), instance_columns)
    nets = read_table(os.path.join(arguments.tt, "clock_nets.tsv"),
                      {"net": str, "parent": str, "root": str, "gate": str, "driver": str, "driver_cell": str,
                       "loads": int})
    sinks = read_table(os.path.join(arguments.tt, "clock_sinks.tsv"),
                       {"instance": str, "cell": str, "pin": str, "net": str, "root": str, "gate": str})
    activity = {row["pin"]: row for row in read_table(
        os.path.join(arguments.tt, "activity.tsv"),
        {"pin": str, "direction": str, "density": float, "duty": float})}
    report(f"read {len(tt)} instances at TT, {len(ss)} at SS, {len(nets)} clock nets, "
           f"{len(sinks)} clock sinks, {len(activity)} pin activities")

    def pin_activity(pin):
        if pin not in activity:
            raise Failure(f"no activity on {pin}")
        return activity[pin]

    # Group every instance
    clock_drivers = {row["driver"] for row in nets}
    power = {row["instance"]: row for row in tt}
    group_of = {row["instance"]: classify(row, clock_drivers, macro_mw) for row in tt}
    sums = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(int)
    for row in tt:
        group = group_of[row["instance"]]
        counts[group] += 1
        for kind in KINDS:
            sums[group][kind] += row[kind + "_w"]
    macro_counts = defaultdict(int)
    for row in tt:
        if row["cell"] in macro_mw:
            macro_counts[row["cell"]] += 1
    fixed_mw = sum(macro_mw[cell] * count for cell, count in macro_counts.items())
    kinds_mw = {kind: mw(sum(sums[group][kind] for group in sums)) for kind in KINDS}
    total_mw = sum(kinds_mw.values()) + fixed_mw

    # Workload power by group and kind
    report()
    report("Workload power at TT (mW)")
    report(f"{'group':34s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s} {'share':>6s}")
    for group, label in GROUPS:
        values = [mw(sums[group][kind]) for kind in KINDS]
        report(f"{label:34s} {counts[group]:7d} {values[0]:9.3f} {values[1]:9.3f} {values[2]:9.3f} "
               f"{sum(values):9.3f} {100 * sum(values) / total_mw:5.1f}%")
    adder = ", ".join(f"{count} x {macro_mw[cell]} mW" for cell, count in sorted(macro_counts.items()))
    report(f"{'SRAM macros, fixed adder':34s} {'':7s} {'':9s} {'':9s} {'':9s} {fixed_mw:9.3f} "
           f"{100 * fixed_mw / total_mw:5.1f}%  ({adder})")
    report(f"{'total':34s} {len(tt):7d} {kinds_mw['internal']:9.3f} {kinds_mw['switching']:9.3f} "
           f"{kinds_mw['leakage']:9.3f} {total_mw:9.3f}")

    # Check the total and each kind against the sign-off figures
    checks = [("total", total_mw, figures["power_mw"])]
    checks += [(kind, kinds_mw[kind], figures[f"{kind}_power_mw"]) for kind in KINDS]
    for name, value, expected in checks:
        error = abs(value - expected) / expected
        verdict = "pass" if error <= TOLERANCE else "FAIL"
        report(f"{verdict}  {name}: {value:.4f} mW against sign-off {expected:.4f} mW ({100 * error:.4f}%)")
        if error > TOLERANCE:
            raise Failure(f"{name} {value:.4f} mW differs from the sign-off figure {expected:.4f} mW "
                          f"by more than {100 * TOLERANCE:.1f}%")

    # Leakage at SS on the same netlist
    if {row["instance"] for row in ss} != set(power):
        raise Failure("the SS and TT tables hold different instances")
    ss_leakage = defaultdict(float)
    for row in ss:
        ss_leakage[group_of[row["instance"]]] += row["leakage_w"]
    report()
    report("Leakage at SS (mW); the SRAM views are typical only, so their figure is the TT one")
    report(f"{'group':34s} {'TT':>9s} {'SS':>9s}")
    for group, label in GROUPS:
        report(f"{label:34s} {mw(sums[group]['leakage']):9.4f} {mw(ss_leakage[group]):9.4f}")
    report(f"{'total':34s} {kinds_mw['leakage']:9.4f} {mw(sum(ss_leakage.values())):9.4f}")

    # SRAM clock edges against accesses
    clock_ports = sorted({row["root"] for row in nets})
    cycle_rate = {port: pin_activity(port)["density"] / 2 for port in clock_ports}
    report()
    report("SRAM clock edges against accesses on the workload (millions per second)")
    report(f"{'macro':18s} {'edges':>8s} {'reads':>8s} {'writes':>8s} {'idle':>6s} "
           f"{'internal':>9s} {'at access':>9s}")
    saving_mw = 0.0
    for row in sorted(tt, key=lambda row: row["instance"]):
        if row["cell"] not in macro_mw:
            continue
        macro = row["instance"]
        wrapper = macro.rsplit(".", 1)[0]
        edges = pin_activity(f"{macro}.clk")["density"] / 2
        enable = pin_activity(f"{macro}.ce_in")["duty"]
        write = pin_activity(f"{macro}.we_in")["duty"]

        # Accesses count per core clock cycle, since a gated macro clock has
        # fewer edges than the cycles in which its enables are sampled
        if "core_clk" not in cycle_rate:
            raise Failure("no core_clk among the clock roots")
        cycles = cycle_rate["core_clk"]
        reads = (enable - write) * cycles
        writes = write * cycles

        # Check that the write enable is only high with the enable: the
        # wrapper's read capture gate counts the reads on its own
        gate_reads = pin_activity(f"{wrapper}.u_read_gate.u_cell.ENA")["duty"] * cycles
        if abs(gate_reads - reads) > 0.01 * max(reads, 1.0):
            raise Failure(f"{macro}: {reads / 1e6:.3f} M reads/s from ce_in and we_in, "
                          f"{gate_reads / 1e6:.3f} M from the read gate")
        accesses = reads + writes
        internal = mw(row["internal_w"])
        at_access = internal * accesses / edges
        saving_mw += internal - at_access
        report(f"{wrapper:18s} {edges / 1e6:8.1f} {reads / 1e6:8.1f} {writes / 1e6:8.1f} "
               f"{100 * (1 - accesses / cycles):5.1f}% {internal:9.3f} {at_access:9.3f}")
    report(f"internal power of the macros if clocked only on access: {saving_mw:.2f} mW less (estimate)")

    # Register bits behind clock gates, per unit
    gate_bits = defaultdict(int)
    unit_bits = defaultdict(lambda: defaultdict(int))
    unit_power = defaultdict(lambda: defaultdict(float))
    ungated_banks = defaultdict(list)
    registers = [row for row in sinks if row["instance"] in power and power[row["instance"]]["register"]]
    if len(registers) != sum(row["register"] for row in tt):
        raise Failure(f"{len(registers)} registers on the clock trees, "
                      f"{sum(row['register'] for row in tt)} in the netlist")
    for row in registers:
        unit = unit_name(row["instance"])
        state = "ungated" if row["gate"] == "-" else "gated"
        unit_bits[unit][state] += 1
        register_power = power[row["instance"]]
        unit_power[unit][state] += sum(register_power[kind + "_w"] for kind in KINDS)
        if row["gate"] == "-":
            ungated_banks[(row["root"], bank_name(row["instance"]))].append(row["instance"])
        else:
            gate_bits[row["gate"]] += 1
    gates = sorted(row["instance"] for row in tt if row["cell"].startswith("ICG"))
    gate_duty = {gate: pin_activity(f"{gate}.ENA")["duty"] for gate in gates}
    report()
    report("Register bits behind clock gates, per unit (register power in mW)")
    report(f"{'unit':22s} {'gates':>5s} {'gated':>6s} {'ungated':>7s} {'duty':>6s} {'gated mW':>9s} {'ungated mW':>10s}")
    for unit in sorted(unit_bits, key=lambda unit: -sum(unit_bits[unit].values())):
        unit_gates = [gate for gate in gates if unit_name(gate) == unit]
        gated = unit_bits[unit]["gated"]
        weighted = sum(gate_bits[gate] * gate_duty[gate] for gate in unit_gates)
        duty = f"{100 * weighted / gated:5.1f}%" if gated else f"{'-':>6s}"
        report(f"{unit:22s} {len(unit_gates):5d} {gated:6d} {unit_bits[unit]['ungated']:7d} {duty} "
               f"{mw(unit_power[unit]['gated']):9.3f} {mw(unit_power[unit]['ungated']):10.3f}")
    all_gated = sum(bits["gated"] for bits in unit_bits.values())
    report(f"{'total':22s} {len(gates):5d} {all_gated:6d} {len(registers) - all_gated:7d}  (duty: "
           f"enable duty weighted by the bits behind each gate)")
    report()
    report("Clock gates: bits directly behind each gate and its enable duty")
    width = max(len(gate) for gate in gates)
    for gate in gates:
        report(f"  {gate:{width}s} {gate_bits[gate]:5d} {100 * gate_duty[gate]:6.2f}%")

    # Largest ungated register banks and their data toggle rates
    bank_figures = []
    for (root, bank), members in ungated_banks.items():
        toggles = 0.0
        for member in members:
            outputs = [pin for pin in (f"{member}.QN", f"{member}.Q") if pin in activity]
            if not outputs:
                raise Failure(f"no output activity on {member}")
            toggles += activity[outputs[0]]["density"]
        rate = toggles / len(members) / cycle_rate[root]
        bank_power = sum(power[member][kind + "_w"] for member in members for kind in KINDS)
        bank_figures.append((bank, root, len(members), rate, bank_power))
    bank_figures.sort(key=lambda figures: (-figures[2], figures[0]))
    report()
    report("Largest ungated register banks (toggles: output changes per bit per cycle)")
    report(f"{'bank':64s} {'clock':>10s} {'bits':>5s} {'toggles':>8s} {'mW':>7s}")
    for bank, root, bits, rate, bank_power in bank_figures[:20]:
        report(f"{bank:64s} {root:>10s} {bits:5d} {100 * rate:7.2f}% {mw(bank_power):7.3f}")
    seldom = [figures for figures in bank_figures if figures[3] < SELDOM]
    report(f"ungated banks whose output changes in under {100 * SELDOM:.0f}% of cycles: {len(seldom)} banks, "
           f"{sum(figures[2] for figures in seldom)} bits, {mw(sum(figures[4] for figures in seldom)):.3f} mW")

    # Clock tree power by part: SRAM branches (nets that lead only to SRAM
    # clock pins), below clock gates, and the rest
    children = defaultdict(list)
    for row in nets:
        children[row["parent"]].append(row["net"])
    net_sinks = defaultdict(list)
    for row in sinks:
        net_sinks[row["net"]].append(row["cell"] in macro_mw)
    sram_only = {}

    def leads_to_sram_only(net):
        if net not in sram_only:
            below = [leads_to_sram_only(child) for child in children[net]] + net_sinks[net]
            sram_only[net] = bool(below) and all(below)
        return sram_only[net]

    parts = defaultdict(lambda: [0, 0.0])
    for row in nets:
        if group_of.get(row["driver"]) != "clock_tree":
            continue
        if leads_to_sram_only(row["net"]):
            part = "SRAM clock branches"
        elif row["gate"] != "-":
            part = "below clock gates"
        else:
            part = "ungated tree to registers"
        parts[part][0] += 1
        parts[part][1] += sum(power[row["driver"]][kind + "_w"] for kind in KINDS)
    report()
    report("Clock tree buffers and inverters by part of the tree (mW)")
    for part in ("ungated tree to registers", "below clock gates", "SRAM clock branches"):
        report(f"{part:34s} {parts[part][0]:5d} {mw(parts[part][1]):9.3f}")

    # Clock nets that draw most: the net's switching and its driver's internal power
    report()
    report("Clock nets that draw most (mW): switching of the net and internal power of its driver")
    report(f"{'net':44s} {'driver cell':22s} {'loads':>5s} {'switching':>9s} {'internal':>9s} {'total':>7s}")
    drawn = []
    for row in nets:
        if row["driver"].startswith("port:"):
            continue
        driver = power[row["driver"]]
        drawn.append((driver["switching_w"] + driver["internal_w"], row, driver))
    for draw, row, driver in sorted(drawn, key=lambda item: -item[0])[:10]:
        report(f"{row['net']:44s} {row['driver_cell']:22s} {row['loads']:5d} {mw(driver['switching_w']):9.3f} "
               f"{mw(driver['internal_w']):9.3f} {mw(draw):7.3f}")
    port_nets = [row["net"] for row in nets if row["driver"].startswith("port:")]
    report(f"(the nets from the clock ports, {', '.join(port_nets)}, have no driving cell and no share in the total)")


if __name__ == "__main__":
    sys.exit(main())
