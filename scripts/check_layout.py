#!/usr/bin/env python3
"""Floorplan and scan check of the placed pdcch_frontend."""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

# Floorplan targets
UTILIZATION_START = 0.53
UTILIZATION_PLACED_MAX = 0.75
ASPECT_RANGE = (1.4, 1.6)
FLUSH_TOLERANCE_UM = 0.05
CLOCK_PIN_WINDOW_UM = 10.0
SOUTH_ROW = [("u_statistics_ram", "u_aggressor_ram"),
             ("u_tone_ram_0", "u_tone_ram_1"),
             ("u_tone_ram_2", "u_tone_ram_3")]
NORTH_ROW = [("u_serving_ram", "u_llr_ram_0"),
             ("u_llr_ram_1", "u_llr_ram_2")]
PIN_SIDES = [(r"^(tone_|serving_|scan_)", "west"),
             (r"^soft_", "east"),
             (r"^ahb_", "north"),
             (r"^(core_clk|core_rst_n|fabric_clk|fabric_rst_n)$", "north middle")]

# Scan targets: chains 0 to 6 on core_clk, chain 7 on fabric_clk
CHAIN_CLOCKS = ["core_clk"] * 7 + ["fabric_clk"]
CHAIN_SPREAD_MAX = 1.10

# Spare flops hold their own state and stay off the chains, with SE on scan_en
SPARE = re.compile(r"spare_g\d+_\w+")

# Cells that timing repair puts on a net with one input A and one output Y: buffers,
# delay cells and inverters, the clock inverters included
REPEATERS = ("BUF", "HB", "INV", "CKINV")

# Routing layers
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
SUPPLY_TOP_LAYERS = {"M8", "M9"}
ROUTING_SETTINGS = {"MIN_ROUTING_LAYER": "M2", "MAX_ROUTING_LAYER": "M7"}

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def statements(text, section):
    body = re.search(r"^%s\b.*?$(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not body:
        return []
    return [s.strip() for s in body.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = [float(v) / design["units"] for v in die.groups()]

    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    design["rows"] = [tuple(float(v) for v in row) for row in rows]

    components = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        components[words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / design["units"] if place else None,
            "y": float(place.group(3)) / design["units"] if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for statement in statements(text, "PINS"):
        words = statement.split()
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        net = re.search(r"\+\s+NET\s+(\S+)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        pins[words[1]] = {
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(2)) / design["units"] if place else None,
            "y": float(place.group(3)) / design["units"] if place else None,
            "net": net.group(1) if net else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    design["pins"] = pins

    nets = {}
    for statement in statements(text, "NETS"):
        name = statement.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
    design["nets"] = nets

    special_layers = set()
    for statement in statements(text, "SPECIALNETS"):
        special_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement))
    design["supply_layers"] = special_layers
    signal_layers = set()
    for statement in statements(text, "NETS"):
        signal_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement))
    design["signal_layers"] = signal_layers

    blockages = []
    body = re.search(r"^BLOCKAGES\b.*?$(.*?)^END BLOCKAGES", text, re.S | re.M)
    if body:
        for statement in body.group(1).split(";"):
            if "PLACEMENT" in statement and "SOFT" in statement:
                for rect in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                    blockages.append([float(v) / design["units"] for v in rect])
    design["soft_blockages"] = blockages
    return design


def read_config(path):
    """Settings of a config.mk, with those of the files it includes first."""
    settings = {}
    with open(path) as config:
        for line in config:
            include = re.match(r"\s*include\s+(?:\$\(abspath\s+)?([^\s)]+)\)?\s*$", line)
            if include:
                settings.update(read_config(include.group(1)))
                continue
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def macro_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def check_floorplan(design, sizes):
    print("Floorplan")
    rows = design["rows"]
    core = [min(r[0] for r in rows) / design["units"], min(r[1] for r in rows) / design["units"],
            max(r[0] + r[2] * r[4] for r in rows) / design["units"],
            max(r[1] + r[3] * 270 for r in rows) / design["units"]]
    width = core[2] - core[0]
    height = core[3] - core[1]
    check(ASPECT_RANGE[0] <= width / height <= ASPECT_RANGE[1],
          f"core {width:.1f} x {height:.1f} um, aspect {width / height:.2f}")

    macros = {}
    cell_area = 0.0
    for name, component in design["components"].items():
        master = component["master"]
        if master not in sizes:
            check(False, f"{name}: master {master} has no LEF size")
            continue
        match = re.match(r"^(u_[a-z0-9_]+)[./]u_macro$", name.replace("\\", ""))
        if master.startswith("fakeram"):
            macros[match.group(1) if match else name] = component
        elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            cell_area += sizes[master][0] * sizes[master][1]
    macro_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in macros.values())
    utilization = (cell_area + macro_area) / (width * height)
    check(utilization <= UTILIZATION_PLACED_MAX,
          f"utilization {100 * utilization:.1f}% after placement (starting target "
          f"{100 * UTILIZATION_START:.0f}%, ceiling {100 * UTILIZATION_PLACED_MAX:.0f}%)")

    check(len(macros) == 10, f"{len(macros)} SRAM macros found")
    boxes = {}
    for name, component in macros.items():
        check(component["status"] in ("FIXED", "FIRM", "COVER", "PLACED"), f"{name} placed ({component['status']})")
        boxes[name] = macro_box(component, sizes)

    # Orientation: left of each pair mirrored (FN in DEF), right one R0 (N)
    for row in (SOUTH_ROW, NORTH_ROW):
        for left, right in row:
            for name, orient in ((left, "FN"), (right, "N")):
                if name in macros:
                    check(macros[name]["orient"] == orient,
                          f"{name} orientation {macros[name]['orient']}, planned {orient}")

    # Rows flush with their edges, pairs back to back, macros inside the core
    tolerance = FLUSH_TOLERANCE_UM
    if all(name in boxes for pair in SOUTH_ROW + NORTH_ROW for name in pair):
        south = [boxes[name] for pair in SOUTH_ROW for name in pair]
        north = [boxes[name] for pair in NORTH_ROW for name in pair]
        check(all(abs(b[1] - core[1]) <= tolerance for b in south), "south row flush with the south edge")
        check(abs(south[0][0] - core[0]) <= tolerance, "south row starts at the west edge")
        check(all(abs(b[3] - core[3]) <= tolerance for b in north), "north row flush with the north edge")
        check(abs(north[-1][2] - core[2]) <= tolerance, "north row flush with the east edge")
        for row in (SOUTH_ROW, NORTH_ROW):
            for (left_a, right_a), (left_b, _) in zip(row, row[1:]):
                check(abs(boxes[right_a][2] - boxes[left_b][0]) <= tolerance,
                      f"{right_a} and {left_b} back to back")
        for name, box in boxes.items():
            inside = box[0] >= core[0] - 1e-3 and box[1] >= core[1] - 1e-3 and \
                box[2] <= core[2] + 1e-3 and box[3] <= core[3] + 1e-3
            check(inside, f"{name} inside the core")

        # Keep-outs: a soft blockage over each pin channel, no cell on a macro
        for row in (SOUTH_ROW, NORTH_ROW):
            for left, right in row:
                channel = [boxes[left][2], boxes[left][1], boxes[right][0], boxes[left][3]]
                covered = any(b[0] <= channel[0] + tolerance and b[2] >= channel[2] - tolerance and
                              b[1] <= channel[1] + tolerance and b[3] >= channel[3] - tolerance
                              for b in design["soft_blockages"])
                check(covered, f"soft blockage over the {left} | {right} channel "
                               f"({channel[2] - channel[0]:.1f} um)")
        overlaps = 0
        for name, component in design["components"].items():
            master = component["master"]
            if master.startswith("fakeram") or component["x"] is None:
                continue
            cell = [component["x"], component["y"],
                    component["x"] + sizes[master][0], component["y"] + sizes[master][1]]
            for box in boxes.values():
                if cell[0] < box[2] and box[0] < cell[2] and cell[1] < box[3] and box[1] < cell[3]:
                    overlaps += 1
        check(overlaps == 0, f"{overlaps} cells on a macro")
    return core


def check_pins(design, core):
    print("Pins")
    die = design["die"]
    middle = (die[0] + die[2]) / 2
    for pattern, side in PIN_SIDES:
        names = [n for n, p in design["pins"].items() if re.search(pattern, n) and p["use"] == "SIGNAL"]
        wrong = []
        for name in names:
            pin = design["pins"][name]
            if pin["x"] is None:
                wrong.append(name)
            elif side == "west" and abs(pin["x"] - die[0]) > 1.0:
                wrong.append(name)
            elif side == "east" and abs(pin["x"] - die[2]) > 1.0:
                wrong.append(name)
            elif side.startswith("north") and abs(pin["y"] - die[3]) > 1.0:
                wrong.append(name)
            elif side == "north middle" and abs(pin["x"] - middle) > CLOCK_PIN_WINDOW_UM:
                wrong.append(name)
        check(names and not wrong,
              f"{len(names)} pins matching {pattern} on the {side} edge" + (f", not: {wrong[:4]}" if wrong else ""))


def check_layers(design, settings):
    print("Routing layers")
    for key, value in ROUTING_SETTINGS.items():
        check(settings.get(key) == value, f"{key} = {settings.get(key)}, planned {value}")
    pin_layers = {p["layer"] for p in design["pins"].values() if p["use"] == "SIGNAL"}
    check(pin_layers <= SIGNAL_LAYERS, f"signal pins on {sorted(pin_layers)}")
    check(design["signal_layers"] <= SIGNAL_LAYERS, f"signal wires on {sorted(design['signal_layers']) or 'none yet'}")
    check(SUPPLY_TOP_LAYERS <= design["supply_layers"], f"supply grid on {sorted(design['supply_layers'])}")


def check_chains(design):
    print("Scan chains")
    components = design["components"]
    pin_net = {}
    net_pins = design["nets"]
    for net, pins in net_pins.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}

    def driver_of(net):
        for inst, pin in net_pins.get(net, []):
            if inst == "PIN":
                if pin in port_net and not pin.startswith(("soft_", "ahb_hrdata", "ahb_hready", "ahb_hresp", "scan_out")):
                    return ("PIN", pin)
            elif pin in ("QN", "Q", "Y", "GCLK", "L", "H"):
                return (inst, pin)
        return None

    def clock_of(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            driver = driver_of(net) if net else None
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            master = components[driver[0]]["master"]
            if master.startswith("ICG"):
                net = pin_net.get((driver[0], "CLK"))
            elif re.match(r"^(BUF|INV|CKINV|HB)", master):
                net = pin_net.get((driver[0], "A"))
            else:
                return None
        return None

    flops = {n for n, c in components.items() if c["master"].startswith("SDFH") and not SPARE.fullmatch(n)}
    spares = [n for n, c in components.items() if c["master"].startswith("SDFH") and SPARE.fullmatch(n)]
    if spares:
        print(f"  {len(spares)} spare flops left off the chains and the scan enable count")
    plain = [n for n, c in components.items() if re.match(r"^DFF|^DHL|^DLL", c["master"])]
    check(not plain, f"{len(plain)} flops without scan" + (f": {plain[:3]}" if plain else ""))

    # Loads of each net, to walk from scan_in through SI pins
    loads = defaultdict(list)
    for net, pins in net_pins.items():
        for inst, pin in pins:
            loads[net].append((inst, pin))

    # Nets that a net reaches through buffers and inverters, which timing
    # repair may put on a scan path, the port buffers included
    def through_buffers(net):
        found = []
        frontier = [net]
        while frontier:
            current = frontier.pop()
            if current is None or current in found:
                continue
            found.append(current)
            for inst, pin in loads.get(current, []):
                if pin == "A" and inst != "PIN" and components[inst]["master"].startswith(REPEATERS):
                    frontier.append(pin_net.get((inst, "Y")))
        return found

    seen = set()
    lengths = defaultdict(list)
    for index, clock in enumerate(CHAIN_CLOCKS):
        net = port_net.get(f"scan_in[{index}]")
        chain = []
        while net:
            step = [(i, p) for n in through_buffers(net) for i, p in loads[n]
                    if p == "SI" and i in flops and i not in seen]
            if not step:
                break
            inst = step[0][0]
            seen.add(inst)
            chain.append(inst)
            net = pin_net.get((inst, "QN"))
        out_net = port_net.get(f"scan_out[{index}]")
        end_ok = bool(chain) and out_net in through_buffers(pin_net.get((chain[-1], "QN")))
        clocks = {clock_of(inst) for inst in chain}
        check(chain and end_ok, f"chain {index}: {len(chain)} flops from scan_in[{index}] to scan_out[{index}]")
        check(clocks == {clock}, f"chain {index} clocked by {sorted(c or '?' for c in clocks)}, planned {clock}")
        check(not chain or "first_stage" not in chain[-1],
              f"chain {index} ends on {chain[-1] if chain else 'nothing'}, not a synchronizer's first stage")
        lengths[clock].append(len(chain))
    check(seen == flops, f"{len(seen)} of {len(flops)} scan flops on a chain")
    core_lengths = lengths["core_clk"]
    if core_lengths and min(core_lengths):
        check(max(core_lengths) / min(core_lengths) <= CHAIN_SPREAD_MAX,
              f"core chain lengths {min(core_lengths)} to {max(core_lengths)}")

    # scan_en reaches every SE pin through buffers only
    enable_pins = 0
    frontier = [port_net.get("scan_en")]
    visited = set()
    while frontier:
        net = frontier.pop()
        if not net or net in visited:
            continue
        visited.add(net)
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                continue
            if pin in ("SE",):
                enable_pins += 0 if SPARE.fullmatch(inst) else 1
            elif pin == "A" and components[inst]["master"].startswith(REPEATERS):
                frontier.append(pin_net.get((inst, "Y")))
    check(enable_pins >= len(flops), f"scan_en reaches {enable_pins} SE pins for {len(flops)} scan flops")
    check(len(visited) > 1 or not flops, f"scan_en drives a buffer tree of {len(visited) - 1} nets")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", required=True, help="folder of the flow's results")
    parser.add_argument("--config", required=True, help="the flow's settings (config.mk)")
    parser.add_argument("--def", dest="def_file", help="placed DEF, default RESULTS/3_place.def")
    arguments = parser.parse_args()

    def_file = arguments.def_file or os.path.join(arguments.results, "3_place.def")
    lef_folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = glob.glob(os.path.join(lef_folder, "asap7sc7p5t_28_*_1x_220121a.lef")) + \
        [os.path.join(lef_folder, "fakeram7_256x256.lef"), os.path.join(lef_folder, "fakeram_256x128.lef")]
    print(f"Checking {def_file} against {arguments.config}")
    sizes = read_lef_sizes(lefs)
    design = read_def(def_file)
    settings = read_config(arguments.config)

    core = check_floorplan(design, sizes)
    check_pins(design, core)
    check_layers(design, settings)
    check_chains(design)

    if failures:
        print(f"LAYOUT CHECK FAILED: {len(failures)} of the checks above")
        return 1
    print("LAYOUT CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
