#!/usr/bin/env python3

import argparse
import json
import math
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).parent
CORNERS = ["ss", "tt", "ff"]
TOP_CHECKS = [("ss", "max"), ("tt", "max"), ("tt", "min"), ("ff", "min")]
KNOWN_WARNINGS = {"STA-1212"}  # the ASAP7 cell libraries' timing groups on output pins


def session(tool, script, out, env_extra, timeout):
    """Runs one fresh session and returns its figures and messages."""
    log = out.with_suffix(".log")
    out.unlink(missing_ok=True)
    env = dict(os.environ, CHECK_OUT=str(out), **env_extra)
    with open(log, "w") as handle:
        status = subprocess.run([tool, "-no_splash", "-exit", str(HERE / script)], env=env, stdout=handle,
                                stderr=subprocess.STDOUT, timeout=timeout).returncode
    text = log.read_text(errors="replace")
    errors = [line for line in text.splitlines() if line.startswith("Error") or "[ERROR" in line]
    warnings = {}
    for code in re.findall(r"\[WARNING (\S+)\]", text):
        if code not in KNOWN_WARNINGS:
            warnings[code] = warnings.get(code, 0) + 1
    if status != 0 or not out.exists():
        errors.append(f"{tool} exit {status}, see {log}")
    figures = [line.split() for line in out.read_text().splitlines()] if out.exists() else []
    return figures, errors, warnings


def rows(figures, key):
    """The words after the key on every line that begins with it."""
    return [words[1:] for words in figures if words and words[0] == key]


def first(figures, key, default=None):
    found = rows(figures, key)
    return " ".join(found[0]) if found else default


def netlist_ports(path):
    bits = 0
    for line in path.read_text().splitlines():
        match = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*\S+;", line)
        if match:
            bits += abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
        elif line.startswith("endmodule"):
            break
    return bits


def number(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return math.nan


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--design", default="sohag_acu")
    parser.add_argument("--design-json", type=Path, default=Path("design.json"))
    parser.add_argument("--timeout", type=int, default=1800, help="s per session")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    design = json.loads(args.design_json.read_text())
    clocks = sorted(clock["port"] for clock in design["clocks"])
    die = (float(os.environ["FLOOR_CORE_WIDTH"]) + 2 * float(os.environ["FLOOR_CORE_MARGIN"]),
           float(os.environ["FLOOR_CORE_HEIGHT"]) + 2 * float(os.environ["FLOOR_CORE_MARGIN"]))
    ports = netlist_ports(args.handoff / f"{args.design}.v")
    lines = [f"netlist ports (bits): {ports}"]
    misses = []

    def judge(name, passed, text):
        lines.append(f"{name:28} {'pass' if passed else 'FAIL'}  {text}")
        if not passed:
            misses.append(name)

    def messages(name, errors, warnings):
        for error in errors:
            lines.append(f"    {name}: {error}")
        if warnings:
            lines.append(f"    {name} warnings: " + ", ".join(f"{key} x{value}" for key, value in sorted(warnings.items())))

    # ABSTRACT
    lef, errors, warnings = session("openroad", "read_lef.tcl", args.out / "lef.txt",
                                    {"CHECK_LEF": str(args.handoff / f"{args.design}.lef")}, args.timeout)
    messages("lef", errors, warnings)
    width, height = number(first(lef, "width")), number(first(lef, "height"))
    kinds = {words[0]: int(words[1]) for words in rows(lef, "pin_type")}
    sides = ", ".join(f"{side} {count}" for side, count in sorted(rows(lef, "pin_side")))
    judge("lef read", not errors and first(lef, "class") == "BLOCK", f"class {first(lef, 'class')}, {first(lef, 'pins')} pins")
    judge("lef size", abs(width - die[0]) < 1e-3 and abs(height - die[1]) < 1e-3,
          f"{width} x {height} um, die {die[0]:.3f} x {die[1]:.3f} um")
    judge("lef signal pins", kinds.get("SIGNAL") == ports, f"{kinds.get('SIGNAL')} ({sides})")
    judge("lef obstructions", number(first(lef, "obstructions")) > 0, f"{first(lef, 'obstructions')} shapes")

    # TIMING VIEWS
    roles = {}
    for corner in CORNERS:
        library, errors, warnings = session("sta", "read_liberty.tcl", args.out / f"liberty_{corner}.txt",
                                            {"CHECK_LIBERTY": str(args.handoff / f"{args.design}_{corner}.lib")},
                                            args.timeout)
        messages(f"liberty {corner}", errors, warnings)
        roles[corner] = sorted(rows(library, "arc_role"))
        judge(f"liberty {corner} read", not errors and first(library, "library") == f"{args.design}_{corner}",
              f"library {first(library, 'library')}, {first(library, 'arc_sets')} arc sets")
        library_clocks = sorted(first(library, "clocks", "").split())
        judge(f"liberty {corner} pins", number(first(library, "pins")) == ports and library_clocks == clocks,
              f"{first(library, 'pins')} pins, clocks {' '.join(library_clocks)}")
    judge("liberty arcs alike", all(roles[corner] == roles[CORNERS[0]] for corner in CORNERS),
          ", ".join(f"{role} {count}" for role, count in roles[CORNERS[0]]))

    # BLACK BOX IN A TOP
    outputs = {}
    for corner, side in TOP_CHECKS:
        top, errors, warnings = session("sta", "top_timing.tcl", args.out / f"top_{corner}_{side}.txt",
                                        {"CHECK_CORNER": corner, "CHECK_SIDE": side,
                                         "CHECK_LIBERTY": str(args.handoff / f"{args.design}_{corner}.lib")}, args.timeout)
        messages(f"top {corner}", errors, warnings)
        slacks = {name: number(value) for name, value in rows(top, "pin")}
        unmet = [name for name, slack in slacks.items() if not 0 <= slack < math.inf]
        check = "setup" if side == "max" else "hold"
        worst = number(first(top, "worst"))
        judge(f"top {check} at {corner.upper()}", not errors and bool(slacks) and not unmet and worst >= 0,
              f"worst {worst:.1f} ps over {len(slacks)} block pins"
              + (f", not met or untimed: {' '.join(unmet)}" if unmet else ""))
        for name, slack in slacks.items():
            lines.append(f"    {corner} {check} slack at u_block/{name}: {slack:.1f}")
        outputs[corner] = {name: (number(early), number(late)) for name, early, late in rows(top, "clock_to_output")}

    # The fast view must carry the fast clock-to-output, below the slow view's early value.
    for name, (slow_early, slow_late) in sorted(outputs["ss"].items()):
        fast_early, fast_late = outputs["ff"].get(name, (math.nan, math.nan))
        judge(f"clock to {name}", fast_late < slow_early,
              f"SS {slow_early:.1f} to {slow_late:.1f} ps, FF {fast_early:.1f} to {fast_late:.1f} ps")
    if not outputs["ss"]:
        judge("clock to output", False, "no clock-to-output arcs found")

    lines.append(f"{'PASS' if not misses else 'FAIL: ' + ', '.join(misses)}")
    text = "\n".join(lines) + "\n"
    (args.out / "summary.txt").write_text(text)
    print(text, end="")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
