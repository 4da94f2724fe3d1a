#!/usr/bin/env python3
import argparse
import filecmp
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from common import CheckError, need_figure, read_run, run_check  # noqa: E402
from vcd_window import cut  # noqa: E402

HERE = Path(__file__).resolve().parent
WINDOWS = {"idle": ("idle_start_ns", "idle_end_ns"),
           "one_lane": ("load_start_ns", "load_end_ns"),
           "full_load": ("load_start_ns", "load_end_ns")}
CELL_GROUPS = ("Sequential", "Combinational", "Clock")
GROUP_LINE = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", re.M)
ACTIVITY_COVERAGE = 0.9


def parse_power(text, report):
    groups = {}
    for match in GROUP_LINE.finditer(text):
        groups[match.group(1)] = [float(value) for value in match.groups()[1:]]
    missing = [group for group in CELL_GROUPS + ("Macro",) if group not in groups]
    if missing:
        raise CheckError(f"{report} has no power of group {', '.join(missing)}")
    annotated = re.search(r"^Annotated (\d+) pin activities", text, re.M)
    pins = re.search(r"^leaf pins (\d+)", text, re.M)
    if not annotated or not pins:
        raise CheckError(f"{report} does not say how many pins took their activity from the simulation")
    return {
        "cells_mw": 1e3 * sum(groups[group][3] for group in CELL_GROUPS),
        "leakage_mw": 1e3 * sum(groups[group][2] for group in CELL_GROUPS),
        "macro_mw": 1e3 * groups["Macro"][3],
        "annotated": int(annotated.group(1)),
        "pins": int(pins.group(1)),
    }


def check_parasitics(spef, layout):
    """Parasitics of a sign-off run are taken only when that run's layout is this one."""
    if not spef.is_file():
        raise CheckError(f"no parasitics at {spef}")
    if not layout.is_file():
        raise CheckError(f"no DEF at {layout}")
    extracted_from = spef.parent.parent / "layout" / "final.def"
    if extracted_from.is_file():
        if not filecmp.cmp(extracted_from, layout, shallow=False):
            raise CheckError(f"{spef} was extracted from {extracted_from}, which differs from {layout}")
    elif spef.stat().st_mtime < layout.stat().st_mtime:
        raise CheckError(f"{spef} is older than {layout}")


def find_parasitics(candidates, layout, result):
    for candidate in candidates:
        try:
            check_parasitics(Path(candidate), layout)
            return candidate
        except CheckError as error:
            result.note(f"not taken: {error}")
    return ""


def prepare(name, log, args, result):
    run = read_run(log)
    if run["status"] != 0:
        raise CheckError(f"the {name} run exited with status {run['status']} ({log})")
    period = re.search(r"^run \S+ seed \d+ clk (\S+) ns", run["text"], re.M)
    if not period or abs(float(period.group(1)) - args.clock_ns) > 0.01 * args.clock_ns:
        raise CheckError(f"the {name} run did not clock clk at the SDC's {args.clock_ns} ns")
    start = need_figure(run, WINDOWS[name][0], log)
    end = need_figure(run, WINDOWS[name][1], log)
    if end <= start:
        raise CheckError(f"the {name} window ends at {end} ns, before its start at {start} ns")
    source = Path(log).parent / "wave.vcd"
    if not source.is_file():
        raise CheckError(f"no waveform of the {name} run at {source}")
    window = Path(args.work) / f"{name}.vcd"
    window.parent.mkdir(parents=True, exist_ok=True)
    variables, changes = cut(source, window, start, end, args.scope)
    result.note(f"{name}: bench {run['verdict']}, window {start:g} to {end:g} ns, "
                f"{variables} signals, {changes} changes")
    return {"run": run, "window": window, "report": Path(args.work) / f"{name}.power.txt"}


def measure(args, result):
    runs = dict(item.split("=", 1) for item in args.run)
    if sorted(runs) != sorted(WINDOWS):
        raise CheckError(f"runs {sorted(runs)} given, {sorted(WINDOWS)} needed")
    if args.spef:
        check_parasitics(Path(args.spef), Path(args.def_path))
    else:
        args.spef = find_parasitics(args.spef_search.split(), Path(args.def_path), result)
    result.note(f"layout {args.def_path}")
    result.note(f"parasitics {args.spef or 'estimated from placement'}")

    prepared = {name: prepare(name, log, args, result) for name, log in runs.items()}

    # Three single-threaded power runs go side by side.
    jobs = {}
    for name, item in prepared.items():
        environment = dict(os.environ, CHECK_DEF=args.def_path, CHECK_SPEF=args.spef or "", CHECK_SDC=args.sdc,
                           CHECK_CLOCK_TREE=str(args.clock_tree), CHECK_SCOPE=args.scope,
                           CHECK_VCD=str(item["window"]))
        log = open(item["report"], "w")
        command = shlex.split(args.openroad) + [str(HERE / "power.tcl")]
        jobs[name] = (subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=environment), log)
    powers = {}
    for name, (process, log) in jobs.items():
        try:
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            raise CheckError(f"the power run of {name} took over {args.timeout} s")
        log.close()
        report = prepared[name]["report"]
        if status != 0:
            raise CheckError(f"the power run of {name} exited with status {status} ({report})")
        powers[name] = parse_power(report.read_text(errors="replace"), report)

    for name, power in powers.items():
        coverage = power["annotated"] / max(power["pins"], 1)
        result.note(f"{name}: standard cells {power['cells_mw']:.4f} mW, "
                    f"of which leakage {power['leakage_mw']:.4f} mW; macros {power['macro_mw']:.4f} mW (left out); activity on {power['annotated']} of "
                    f"{power['pins']} pins")
        if coverage < ACTIVITY_COVERAGE:
            raise CheckError(f"the {name} waveform gave activity to {100 * coverage:.1f}% of the pins only")

    full = powers["full_load"]["cells_mw"]
    if full <= 0:
        raise CheckError("full_load standard-cell power is not positive")
    idle = 100 * powers["idle"]["cells_mw"] / full
    one_lane = 100 * powers["one_lane"]["cells_mw"] / full
    leakage = max(power["leakage_mw"] for power in powers.values())
    passed = idle <= args.idle_limit and one_lane <= args.one_lane_limit and leakage <= args.leakage_limit
    bench_failed = [name for name, item in prepared.items() if not item["run"]["passed"]]
    remarks = []
    if bench_failed:
        remarks.append("bench failed in " + ", ".join(sorted(bench_failed)))
    if not args.spef:
        remarks.append("estimate on placement parasitics, no extracted parasitics of the routed layout")
    return result.finish(passed and not remarks, f"idle={idle:.1f}%,one_lane={one_lane:.1f}%,leakage={leakage:.2f}mW",
                         f"idle<={args.idle_limit:g}%,one_lane<={args.one_lane_limit:g}%,leakage<={args.leakage_limit:g}mW",
                         "; ".join(remarks))


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", default="", help="parasitics that must belong to the DEF")
    parser.add_argument("--spef-search", default="", help="parasitics to take if one belongs to the DEF")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--clock-ns", type=float, required=True)
    parser.add_argument("--clock-tree", type=int, default=0)
    parser.add_argument("--scope", default="sohag_acu_tb/dut")
    parser.add_argument("--run", action="append", default=[], help="NAME=LOG, with wave.vcd beside the log")
    parser.add_argument("--openroad", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--idle-limit", type=float, default=15.0)
    parser.add_argument("--one-lane-limit", type=float, default=40.0)
    parser.add_argument("--leakage-limit", type=float, default=1.0, help="standard-cell leakage at SS in mW")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)
    return run_check("power_ratios", args.out, lambda result: measure(args, result))


if __name__ == "__main__":
    sys.exit(main())
