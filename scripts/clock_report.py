#!/usr/bin/env python3
"""Clock tree report: skew, insertion delay and port registers at SS and FF.

Measures each clock over all its registers and SRAM clock pins in a layout,
one timer session per corner (scripts/clock_report.tcl), and fails where a
register on a port path lies further from its clock's mean arrival than the
limit, or where a clock has no built tree. With --leads it also fails an SRAM
clock whose lead on the register mean at SS lies outside its window, and with
--skew-max a register skew above that bound at any corner. The windows are
release 1.1's unless --windows names a table of another part's (macro, low
and high lead in ps, tab-separated, # for comments).

  clock_report.py --def F.def [--spef F.spef] --out DIR [--leads] [--skew-max PS]
                  [--windows TABLE] [--sdc F.sdc]
  clock_report.py --judge DIR      (judge latency files measured before)
"""

import argparse
import glob
import os
import statistics
import subprocess
import sys

CORNERS = {"slow": "SS", "fast": "FF"}
FLAVOURS = ["L", "SL"]

# Lead windows of the SRAM clocks at SS, in ps (specification, Clock tree).
# The tone memories all take the least upper bound of the four.
LEAD_WINDOWS_PS = {
    "u_aggressor_ram": (35.0, 55.0),
    "u_statistics_ram": (35.0, 87.0),
    "u_serving_ram": (35.0, 163.0),
    "u_llr_ram_0": (35.0, 112.0),
    "u_llr_ram_1": (35.0, 118.0),
    "u_llr_ram_2": (35.0, 259.0),
    "u_tone_ram_0": (35.0, 149.0),
    "u_tone_ram_1": (35.0, 149.0),
    "u_tone_ram_2": (35.0, 149.0),
    "u_tone_ram_3": (35.0, 149.0),
}


def platform_files(corner):
    """LEF and Liberty files of the platform for one corner."""
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    libs = []
    for flavour in FLAVOURS:
        lefs += glob.glob(os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_*.lef"))
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            libs += sorted(glob.glob(os.path.join(
                platform, "lib", "NLDM", f"asap7sc7p5t_{group}_{flavour}VT_{CORNERS[corner]}_nldm_*.lib*")))
    lefs += [os.path.join(platform, "lef", name) for name in ("fakeram7_256x256.lef", "fakeram_256x128.lef")]
    libs += [os.path.join(platform, "lib", "NLDM", name) for name in ("fakeram7_256x256.lib", "fakeram_256x128.lib")]
    for path in lefs + libs:
        if not os.path.exists(path):
            sys.exit(f"clock report: missing {path}")
    return platform, lefs, libs


def measure(args):
    """Run one timer session per corner, side by side."""
    os.makedirs(args.out, exist_ok=True)
    runs = []
    for corner in CORNERS:
        platform, lefs, libs = platform_files(corner)
        env = dict(os.environ)
        env.update({
            "PLATFORM_DIR": platform,
            "CLOCK_REPORT_LEFS": " ".join(lefs),
            "CLOCK_REPORT_LIBS": " ".join(libs),
            "CLOCK_REPORT_DEF": args.layout,
            "CLOCK_REPORT_SPEF": args.spef or "",
            "CLOCK_REPORT_SDC": args.sdc,
            "CLOCK_REPORT_OUT": os.path.join(args.out, f"{corner}.tsv"),
        })
        log = open(os.path.join(args.out, f"{corner}.log"), "w")
        command = [args.timer, "-exit", "-no_init", "-threads", "2",
                   os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_report.tcl")]
        runs.append((corner, subprocess.Popen(command, env=env, stdout=log, stderr=subprocess.STDOUT), log))
    failed = False
    for corner, process, log in runs:
        process.wait()
        log.close()
        if process.returncode != 0:
            print(f"clock report: the {corner} corner session failed, see {log.name}")
            failed = True
    if failed:
        sys.exit(1)


def read_windows(path):
    """Lead windows from a table: macro, low and high bound in ps."""
    windows = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[:3] == ["macro", "low_ps", "high_ps"]:
                continue
            try:
                name, low, high = fields[0], float(fields[1]), float(fields[2])
            except (IndexError, ValueError):
                sys.exit(f"clock report: FAIL (unparsed line {number} of {path}: {line.rstrip()})")
            if low > high:
                sys.exit(f"clock report: FAIL ({name} has a closed window in {path}: {low:g} to {high:g} ps)")
            windows[name] = (low, high)
    if not windows:
        sys.exit(f"clock report: FAIL ({path} holds no window)")
    return windows


def judge(folder, limit, leads=False, skew_max=None):
    """Print the figures of each clock and corner; return the faults."""
    faults = []
    lines = []
    seen_macros = set()
    for corner in CORNERS:
        path = os.path.join(folder, f"{corner}.tsv")
        if not os.path.exists(path):
            faults.append(f"{corner}: no latencies ({path})")
            continue
        clocks = {}
        with open(path) as handle:
            next(handle)
            for row in handle:
                clock, kind, port, latency, pin = row.rstrip("\n").split("\t")
                clocks.setdefault(clock, []).append((kind, port == "1", float(latency), pin))
        for clock in sorted(clocks):
            entries = clocks[clock]
            registers = [entry[2] for entry in entries if entry[0] == "register"]
            macros = [entry for entry in entries if entry[0] == "macro"]
            every = [entry[2] for entry in entries]
            if not registers:
                faults.append(f"{clock} {corner}: no registers")
                continue
            mean = statistics.fmean(registers)
            if max(every) <= 0.0:
                faults.append(f"{clock} {corner}: no clock tree (all latencies 0)")
            ports = [entry for entry in entries if entry[1] and entry[0] == "register"]
            worst_port = max(ports, key=lambda entry: abs(entry[2] - mean), default=None)
            worst_macro = max(macros, key=lambda entry: abs(entry[2] - mean), default=None)
            lines.append(
                f"{clock:10s} {CORNERS[corner]}  registers {len(registers):6d}  macros {len(macros):2d}  "
                f"insertion mean {mean:6.1f} min {min(every):6.1f} max {max(every):6.1f}  "
                f"skew {max(every) - min(every):5.1f} (registers {max(registers) - min(registers):5.1f})  "
                f"port registers {len(ports):5d}, worst "
                + (f"{worst_port[2] - mean:+5.1f}" if worst_port else "  n/a")
                + "  macros worst "
                + (f"{worst_macro[2] - mean:+5.1f}" if worst_macro else "  n/a"))
            for kind, port, latency, pin in ports:
                if abs(latency - mean) > limit:
                    faults.append(f"{clock} {CORNERS[corner]}: port register {pin} at {latency:.1f} ps, "
                                  f"{latency - mean:+.1f} ps from the mean {mean:.1f} (limit {limit:g})")
            register_skew = max(registers) - min(registers)
            if skew_max is not None and register_skew > skew_max:
                faults.append(f"{clock} {CORNERS[corner]}: register skew {register_skew:.1f} ps "
                              f"(limit {skew_max:g})")

            # Lead of each SRAM clock on the register mean
            if not macros or not leads:
                continue
            macro_leads = sorted((pin.split(".")[0], mean - latency) for _, _, latency, pin in macros)
            lines.append(f"{clock:10s} {CORNERS[corner]}  SRAM leads  "
                         + "  ".join(f"{name} {lead:.1f}" for name, lead in macro_leads))
            if CORNERS[corner] != "SS":
                continue
            for name, lead in macro_leads:
                seen_macros.add(name)
                window = LEAD_WINDOWS_PS.get(name)
                if window is None:
                    faults.append(f"{clock} SS: SRAM clock of {name} has no lead window")
                elif not window[0] <= lead <= window[1]:
                    faults.append(f"{clock} SS: lead of {name} {lead:.1f} ps, window {window[0]:g} to {window[1]:g}")
    if leads:
        for name in sorted(set(LEAD_WINDOWS_PS) - seen_macros):
            faults.append(f"SS: no SRAM clock pin of {name}")
    return lines, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="layout", help="layout to measure")
    parser.add_argument("--spef", help="extracted parasitics; placement estimates without")
    parser.add_argument("--sdc", default="constraints/pdcch_frontend_func.sdc")
    parser.add_argument("--timer", default="openroad")
    parser.add_argument("--out", help="folder for the latency files")
    parser.add_argument("--judge", help="judge the latency files in this folder, measuring nothing")
    parser.add_argument("--limit", type=float, default=30.0, help="port register offset from the mean, ps")
    parser.add_argument("--leads", action="store_true", help="hold each SRAM clock lead at SS to its window")
    parser.add_argument("--skew-max", type=float, help="largest register skew of a clock at any corner, ps")
    parser.add_argument("--windows", help="table of lead windows (default: release 1.1's)")
    args = parser.parse_args()
    if args.windows:
        LEAD_WINDOWS_PS.clear()
        LEAD_WINDOWS_PS.update(read_windows(args.windows))
    if args.judge:
        folder = args.judge
    else:
        if not args.layout or not args.out:
            parser.error("give --def and --out, or --judge")
        measure(args)
        folder = args.out
    lines, faults = judge(folder, args.limit, args.leads, args.skew_max)
    for line in lines:
        print(line)
    for fault in faults[:20]:
        print("FAIL " + fault)
    if len(faults) > 20:
        print(f"FAIL ... {len(faults) - 20} more")
    bounds = [f"port registers within {args.limit:g} ps"]
    if args.skew_max is not None:
        bounds.append(f"register skew within {args.skew_max:g} ps")
    if args.leads:
        bounds.append("SRAM leads in their windows")
    print(f"clock report: {'FAIL' if faults else 'PASS'} ({len(faults)} faults; {', '.join(bounds)})")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
