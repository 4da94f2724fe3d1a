#!/usr/bin/env python3
"""Shows the hand-off GDS read-back failing on bad copies of a real hand-off GDS.

Each copy breaks one thing that chip integration relies on; the read-back must fail on it with
the named item, and pass on the unchanged file. Prints one line a copy and exits 1 unless every
copy failed as expected and the original passed.
"""

import argparse
import subprocess
import sys
from pathlib import Path

import klayout.db as kdb

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "handoff"))
import read_gds  # noqa: E402


def first_signal_pin(lef):
    name, size, pins = read_gds.read_lef(lef)
    for pin, entry in sorted(pins.items()):
        if entry["use"] not in ("POWER", "GROUND") and entry["shapes"]:
            return name, pin, entry["shapes"][0]
    raise SystemExit(f"{lef}: no signal pin")


def first_supply_shape(lef):
    name, size, pins = read_gds.read_lef(lef)
    for pin, entry in sorted(pins.items()):
        if entry["use"] in ("POWER", "GROUND") and entry["shapes"]:
            return pin, entry["shapes"][0]
    raise SystemExit(f"{lef}: no supply pin")


def break_copy(source, target, kind, lef):
    layout = kdb.Layout()
    layout.read(str(source))
    top = layout.top_cell()
    design, pin, (metal, numbers) = first_signal_pin(lef)
    number = read_gds.METAL[metal]
    pin_box = kdb.DBox(*numbers).to_itype(layout.dbu)
    shift = kdb.Trans(kdb.DVector(0.5, 0).to_itype(layout.dbu))
    if kind == "top renamed":
        top.name = design + "_copy"
    elif kind == "pin shape moved":
        shapes = top.shapes(layout.layer(number, read_gds.PIN))
        for shape in list(shapes.each_overlapping(pin_box)):
            shape.transform(shift)
    elif kind == "label renamed":
        shapes = top.shapes(layout.layer(number, read_gds.LABEL))
        for shape in list(shapes.each_overlapping(pin_box)):
            if shape.is_text() and shape.text.string == pin:
                shape.text = kdb.Text(pin + "_x", shape.text.trans)
    elif kind == "outline shrunk":
        shapes = top.shapes(layout.layer(*read_gds.OUTLINE))
        for shape in list(shapes.each()):
            shape.box = shape.bbox().enlarged(-1000, -1000)
    elif kind == "supply strap removed":
        supply, (supply_metal, supply_numbers) = first_supply_shape(lef)
        supply_box = kdb.DBox(*supply_numbers).to_itype(layout.dbu)
        shapes = top.shapes(layout.layer(read_gds.METAL[supply_metal], read_gds.DRAWN))
        for shape in list(shapes.each_overlapping(supply_box)):
            shapes.erase(shape)
    elif kind == "cell layout cleared":
        names = sorted(layout.cell(instance.cell_index).name for instance in top.each_inst()
                       if "ASAP7" in layout.cell(instance.cell_index).name)
        layout.cell(names[0]).clear()
    layout.write(str(target))


# Each bad copy and the read-back item that must fail on it.
COPIES = [
    ("top renamed", "top cell"),
    ("pin shape moved", "signal pin shapes"),
    ("label renamed", "signal pin labels"),
    ("outline shrunk", "die outline"),
    ("supply strap removed", "supply pin"),
    ("cell layout cleared", "cells with a layout"),
]


def read_back(gds, lef, design_json, out):
    result = subprocess.run([sys.executable, str(Path(read_gds.__file__)), "--gds", str(gds), "--lef", str(lef),
                             "--design-json", str(design_json), "--out", str(out)],
                            capture_output=True, text=True, check=False)
    last = (result.stdout.strip().splitlines() or ["(no output)"])[-1]
    return result.returncode, last


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--design-json", type=Path, default=Path("design.json"))
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    lines, wrong = [], 0
    status, last = read_back(args.gds, args.lef, args.design_json, args.out / "original")
    good = status == 0 and last == "PASS"
    wrong += not good
    lines.append(f"{'original':22} {'passes' if good else 'WRONG'}  {last}")
    for index, (kind, item) in enumerate(COPIES):
        copy = args.out / f"copy_{index}.gds"
        break_copy(args.gds, copy, kind, args.lef)
        status, last = read_back(copy, args.lef, args.design_json, args.out / f"copy_{index}")
        failed = status == 1 and last.startswith("FAIL:") and any(name.startswith(item) for name in last[len("FAIL: "):].split(", "))
        wrong += not failed
        lines.append(f"{kind:22} {'fails' if failed else 'WRONG'}  {last}")
        copy.unlink()
    lines.append(f"{len(COPIES) + 1 - wrong} of {len(COPIES) + 1} as expected")
    text = "\n".join(lines) + "\n"
    (args.out / "summary.txt").write_text(text)
    print(text, end="")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
