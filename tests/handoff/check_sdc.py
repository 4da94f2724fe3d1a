#!/usr/bin/env python3

import argparse
import concurrent.futures
import math
import os
import re
import subprocess
import sys
from pathlib import Path

CHECKS = [("ss", "max", "setup at SS"), ("ff", "min", "hold at FF")]
KNOWN_WARNINGS = re.compile(r"STA-1212")  # the ASAP7 cell libraries' timing groups on output pins


def run_session(args, mode, corner, side, role, sdc):
    out = args.out / f"{mode}_{corner}_{role}.txt"
    log = args.out / f"{mode}_{corner}_{role}.log"
    out.unlink(missing_ok=True)
    env = dict(os.environ)
    env.update(
        CHECK_CORNER=corner,
        CHECK_SIDE=side,
        CHECK_SOURCE="1" if role == "source" else "0",
        CHECK_SDC=str(sdc),
        CHECK_NETLIST=str(args.handoff / f"{args.design}.v"),
        CHECK_SPEF=str(args.handoff / f"{args.design}_{corner}.spef"),
        CHECK_OUT=str(out),
    )
    command = [args.tool, "-no_splash", "-threads", "1", "-exit", str(Path(__file__).with_name("sdc_slacks.tcl"))]
    with open(log, "w") as handle:
        status = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                timeout=args.timeout).returncode
    if status != 0 or not out.exists():
        raise RuntimeError(f"{args.tool} exit {status} without figures, see {log}")
    figures = read_figures(out)
    figures["messages"] = sorted({line for line in log.read_text(errors="replace").splitlines()
                                  if re.search(r"WARNING|ERROR|^Error", line) and not KNOWN_WARNINGS.search(line)})
    return figures


def read_figures(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) == 2 and words[0] in ("worst", "total"):
            key, value = words
        elif len(words) == 3 and words[0] == "port":
            key, value = "port " + words[1], words[2]
        else:
            raise ValueError(f"{path}:{number}: unparsed line '{line}'")
        figures[key] = float(value) if value.upper() not in ("INF", "-INF") else math.copysign(math.inf, -1 if value.startswith("-") else 1)
    for key in ("worst", "total"):
        if key not in figures:
            raise ValueError(f"{path}: no {key} slack")
    return figures


def difference(first, second):
    if math.isinf(first) or math.isinf(second):
        return 0.0 if first == second else math.inf
    return abs(first - second)


def compare(source, generated, tolerance):
    # A constraint that the generated file drops shows as a warning of the timer.
    misses = [f"message only with the generated file: {line}" for line in generated["messages"]
              if line not in source["messages"]]
    for key in sorted((set(source) | set(generated)) - {"messages"}):
        if key not in source or key not in generated:
            misses.append(f"{key} only in the {'source' if key in source else 'generated'} figures")
        elif difference(source[key], generated[key]) > tolerance:
            misses.append(f"{key}: source {source[key]:.3f} ps, generated {generated[key]:.3f} ps")
    largest = max((difference(source[key], generated[key]) for key in source if key.startswith("port ") and key in generated),
                  default=math.inf)
    return misses, largest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", type=Path, required=True, help="folder with the netlist and SPEF")
    parser.add_argument("--sdc-dir", type=Path, help="folder with the generated SDCs (default: --handoff)")
    parser.add_argument("--constraints", type=Path, default=Path("constraints"))
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--design", default="sohag_acu")
    parser.add_argument("--source-name", default="sohag_acu", help="committed mode files are NAME_MODE.sdc")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "mbist"])
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800, help="s per session")
    parser.add_argument("--tool", default="openroad")
    args = parser.parse_args()
    sdc_dir = args.sdc_dir or args.handoff
    args.out.mkdir(parents=True, exist_ok=True)

    sessions = {}
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for mode in args.modes:
            for corner, side, _ in CHECKS:
                sources = {"source": args.constraints / f"{args.source_name}_{mode}.sdc",
                           "generated": sdc_dir / f"{args.design}_{mode}.sdc"}
                for role, sdc in sources.items():
                    sessions[mode, corner, role] = pool.submit(run_session, args, mode, corner, side, role, sdc)

    lines = [f"{'mode':6} {'check':12} {'worst source':>13} {'worst gen.':>11} {'TNS source':>11} {'TNS gen.':>9} "
             f"{'ports':>5} {'max port diff':>13}  result"]
    failed = False
    for mode in args.modes:
        for corner, side, label in CHECKS:
            try:
                source = sessions[mode, corner, "source"].result()
                generated = sessions[mode, corner, "generated"].result()
            except Exception as error:
                lines.append(f"{mode:6} {label:12} FAIL: {error}")
                failed = True
                continue
            misses, largest = compare(source, generated, args.tolerance)
            ports = sum(1 for key in source if key.startswith("port "))
            lines.append(f"{mode:6} {label:12} {source['worst']:13.2f} {generated['worst']:11.2f} {source['total']:11.2f} "
                         f"{generated['total']:9.2f} {ports:5d} {largest:13.3f}  {'FAIL' if misses else 'pass'}")
            for miss in misses[:20]:
                lines.append(f"    {miss}")
            if len(misses) > 20:
                lines.append(f"    ... {len(misses) - 20} more")
            failed = failed or bool(misses)

    lines.append(f"tolerance {args.tolerance} ps: {'FAIL' if failed else 'PASS'}")
    text = "\n".join(lines) + "\n"
    (args.out / "summary.txt").write_text(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
