#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

MODULE = re.compile(r"^=== (\S+) ===$")
CELL_LINE = re.compile(r"^\s+(\d+)\s+(\d+\.\d+)\s+(\S+)$")
INSTANCE_LINE = re.compile(r"^\s+(\d+)\s+-\s+(\S+)$")
VARIANT = re.compile(r"(\$\d+|__[0-9a-f]{8})+$")
LIBRARY_CELL = re.compile(r"_ASAP7_75t_[LRS]+$|^fakeram")
COUNT_WORDS = {"ports", "wires", "memories", "processes", "cells", "submodules"}
FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")


class ReportError(Exception):
    pass


def read_modules(path):
    """Library cells and sub-module instances of each module in synthesis's cell usage report."""
    if not path.is_file():
        raise ReportError(f"missing {path}")
    modules = {}
    current = None
    for line in path.read_text().splitlines():
        match = MODULE.match(line)
        if match:
            current = match.group(1)
            modules[current] = {"cells": defaultdict(int), "children": defaultdict(int)}
            continue
        if line.startswith("==="):
            # the summary of the whole hierarchy repeats every cell
            current = None
            continue
        if current is None:
            continue
        match = CELL_LINE.match(line)
        if match and LIBRARY_CELL.search(match.group(3)):
            modules[current]["cells"][match.group(3)] += int(match.group(1))
            continue
        match = INSTANCE_LINE.match(line)
        if match and match.group(2) not in COUNT_WORDS:
            modules[current]["children"][match.group(2)] += int(match.group(1))
    if not modules:
        raise ReportError(f"no module in {path}")
    return modules


def roll_up(modules, name):
    """Library cells of a module and of every module below it."""
    module = modules[name]
    cells = defaultdict(int, module["cells"])
    for child, count in module["children"].items():
        if child not in modules:
            raise ReportError(f"module {name} instantiates {child}, which the report does not list")
        for cell, number in roll_up(modules, child).items():
            cells[cell] += number * count
    return cells


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args(argv)
    try:
        modules = read_modules(args.report)
        if args.top not in modules:
            raise ReportError(f"{args.report} has no module {args.top}")
        units = defaultdict(lambda: {"instances": 0, "cells": 0, "flops": 0, "gates": 0})
        for child, count in sorted(modules[args.top]["children"].items()):
            cells = roll_up(modules, child)
            unit = units[VARIANT.sub("", child)]
            unit["instances"] += count
            for cell, number in cells.items():
                if cell.startswith("fakeram"):
                    continue
                unit["cells"] += number * count
                unit["flops"] += number * count if FLOP.match(cell) else 0
                unit["gates"] += number * count if CLOCK_GATE.match(cell) else 0
        top_cells = modules[args.top]["cells"]
        glue = {
            "instances": 1,
            "cells": sum(n for cell, n in top_cells.items() if not cell.startswith("fakeram")),
            "flops": sum(n for cell, n in top_cells.items() if FLOP.match(cell)),
            "gates": sum(n for cell, n in top_cells.items() if CLOCK_GATE.match(cell)),
        }
    except ReportError as error:
        print(f"unit_cells: {error}", file=sys.stderr)
        return 1

    rows = sorted(units.items(), key=lambda item: -item[1]["cells"])
    total = sum(unit["cells"] for _, unit in rows) + glue["cells"]
    lines = [
        f"Standard cells by unit after synthesis ({args.label}), written by ``make unit-cells``.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Unit",
        "     - Instances",
        "     - Cells",
        "     - Flops",
        "     - Clock gates",
        "     - Share",
    ]
    for name, unit in rows + [("top level (not in a unit)", glue)]:
        lines += [
            f"   * - ``{name}``" if not name.startswith("top") else f"   * - {name}",
            f"     - {unit['instances']}",
            f"     - {unit['cells']:,}",
            f"     - {unit['flops']:,}",
            f"     - {unit['gates']:,}",
            f"     - {100.0 * unit['cells'] / total:.1f}%",
        ]
    lines += ["   * - Total", "     -", f"     - {total:,}", "     -", "     -", "     - 100%", ""]
    args.out.write_text("\n".join(lines))
    print(f"unit_cells: {len(rows)} units, {total} cells, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
