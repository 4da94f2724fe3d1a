#!/usr/bin/env python3
"""Reads the hand-off GDS against the hand-off abstract, as chip integration would.

It checks that the stream has one top cell named as the block, that the die outline equals the
abstract's size at the origin and holds every shape, that each signal pin of the abstract has a
pin shape of the same box on its layer and a label with its name inside it, that drawn metal
covers every supply pin shape of the abstract, and that every cell placed in the top has a
layout except the SRAM macros, whose layout the chip adds. Each failed item is named on the
last line; a file that can't be read fails.
"""

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as kdb

# The kit's stream layers: drawn metal n0/0, its labels n0/2, its pin shapes n0/251, the die
# outline 235/0.
METAL = {"M1": 19, **{f"M{index}": index * 10 for index in range(2, 10)}}
DRAWN, LABEL, PIN = 0, 2, 251
OUTLINE = (235, 0)


def read_lef(path):
    """The block's macro from an abstract LEF: name, size and each pin's use and shapes."""
    macro, size, pins = None, None, {}
    pin = use = layer = None
    for raw in path.read_text().splitlines():
        words = raw.replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO" and macro is None:
            macro = words[1]
        elif key == "SIZE" and macro and size is None:
            size = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin, use, layer = words[1], "SIGNAL", None
            pins[pin] = {"use": use, "shapes": []}
        elif key == "USE" and pin:
            pins[pin]["use"] = words[1]
        elif key == "LAYER" and pin:
            layer = words[1]
        elif key == "RECT" and pin and layer:
            numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[0-9.]+", word)]
            pins[pin]["shapes"].append((layer, tuple(numbers[:4])))
        elif key == "END" and len(words) > 1 and words[1] == pin:
            pin = layer = None
        elif key == "OBS":
            pin = layer = None
    return macro, size, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--design-json", type=Path, default=Path("design.json"))
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    macros = set(json.loads(args.design_json.read_text())["macros"])
    lines, misses = [], []

    def judge(name, passed, text):
        lines.append(f"{name:24} {'pass' if passed else 'FAIL'}  {text}")
        if not passed:
            misses.append(name)

    def finish():
        lines.append("PASS" if not misses else "FAIL: " + ", ".join(misses))
        text = "\n".join(lines) + "\n"
        (args.out / "summary.txt").write_text(text)
        print(text, end="")
        return 1 if misses else 0

    # ABSTRACT
    try:
        name, size, pins = read_lef(args.lef)
    except (OSError, ValueError, IndexError) as error:
        judge("abstract read", False, f"{args.lef}: {error}")
        return finish()
    signal = {pin: entry for pin, entry in pins.items() if entry["use"] not in ("POWER", "GROUND")}
    supply = {pin: entry for pin, entry in pins.items() if entry["use"] in ("POWER", "GROUND")}
    unknown = sorted({layer for entry in pins.values() for layer, _ in entry["shapes"]} - set(METAL))
    judge("abstract read", bool(name and size and signal and supply) and not unknown,
          f"macro {name}, {len(signal)} signal and {len(supply)} supply pins"
          + (f", layers not in the stream map: {' '.join(unknown)}" if unknown else ""))
    if misses:
        return finish()

    # STREAM
    layout = kdb.Layout()
    try:
        layout.read(str(args.gds))
    except RuntimeError as error:
        judge("stream read", False, f"{args.gds}: {error}")
        return finish()
    tops = layout.top_cells()
    judge("stream read", True, f"{layout.cells()} cells, database unit {layout.dbu} um")
    judge("top cell", len(tops) == 1 and tops[0].name == name,
          "top cells " + " ".join(cell.name for cell in tops) + f", abstract {name}")
    top = layout.cell(name) if layout.cell(name) else tops[0]

    def box(numbers):
        return kdb.DBox(*numbers).to_itype(layout.dbu)

    def layer(number, datatype):
        found = layout.find_layer(number, datatype)
        return found if found is not None else layout.layer(number, datatype)

    # OUTLINE
    die = box((0.0, 0.0, *size))
    outlines = [shape.bbox() for shape in top.shapes(layer(*OUTLINE)).each()]
    judge("die outline", outlines == [die],
          f"{len(outlines)} outline shapes, " + ", ".join(str(outline.to_dtype(layout.dbu)) for outline in outlines)
          + f"; abstract {size[0]:.3f} x {size[1]:.3f} um")
    judge("shapes inside the die", die.contains(top.bbox().p1) and die.contains(top.bbox().p2),
          f"extent {top.bbox().to_dtype(layout.dbu)}")

    # SIGNAL PINS
    pin_shapes, labels = {}, {}
    for metal, number in METAL.items():
        pin_shapes[metal] = {shape.bbox() for shape in top.shapes(layer(number, PIN)).each() if shape.is_box()
                             or shape.is_polygon() or shape.is_path()}
        for shape in top.shapes(layer(number, LABEL)).each():
            if shape.is_text():
                labels.setdefault(shape.text.string, []).append((metal, shape.text.trans.disp))
    lost, moved, unlabelled = [], [], []
    for pin, entry in sorted(signal.items()):
        if not entry["shapes"]:
            lost.append(pin)
            continue
        for metal, numbers in entry["shapes"]:
            expected = box(numbers)
            if expected not in pin_shapes[metal]:
                (moved if any(expected.overlaps(found) or expected.touches(found) for found in pin_shapes[metal])
                 else lost).append(pin)
            if not any(found_metal == metal and expected.contains(kdb.Point(point.x, point.y))
                       for found_metal, point in labels.get(pin, [])):
                unlabelled.append(pin)
    stray = sorted(set(labels) - set(pins))
    judge("signal pin shapes", not lost and not moved,
          f"{len(signal) - len(set(lost + moved))} of {len(signal)} pins have their abstract's box"
          + (f"; missing {' '.join(sorted(set(lost))[:8])}" if lost else "")
          + (f"; other box {' '.join(sorted(set(moved))[:8])}" if moved else ""))
    judge("signal pin labels", not unlabelled and not stray,
          f"{len(signal) - len(set(unlabelled))} of {len(signal)} pins labelled inside their box"
          + (f"; unlabelled {' '.join(sorted(set(unlabelled))[:8])}" if unlabelled else "")
          + (f"; labels without a pin {' '.join(stray[:8])}" if stray else ""))

    # SUPPLY PINS
    for pin, entry in sorted(supply.items()):
        metals = sorted({metal for metal, _ in entry["shapes"]})
        uncovered = 0
        for metal in metals:
            drawn = kdb.Region(top.begin_shapes_rec(layer(METAL[metal], DRAWN)))
            drawn.merge()
            wanted = kdb.Region([box(numbers) for found, numbers in entry["shapes"] if found == metal])
            uncovered += (wanted - drawn).count()
        judge(f"supply pin {pin}", bool(entry["shapes"]) and uncovered == 0,
              f"{len(entry['shapes'])} shapes on {' '.join(metals)}, {uncovered} not covered by drawn metal")

    # CELLS
    placed = Counter()
    for instance in top.each_inst():
        placed[layout.cell(instance.cell_index).name] += instance.size()
    # The stream writes each via of the routing as a cell named VIA_*.
    vias = sum(count for cell, count in placed.items() if cell.startswith("VIA_"))
    cells = {cell: count for cell, count in placed.items() if not cell.startswith("VIA_")}
    empty = {cell: count for cell, count in placed.items() if layout.cell(cell).bbox().empty()}
    judge("cells with a layout", bool(cells) and set(empty) <= macros,
          f"{sum(cells.values())} cell instances of {len(cells)} cells, {vias} vias; without layout: "
          + (", ".join(f"{cell} x{count}" for cell, count in sorted(empty.items())) or "none")
          + f" (SRAM macros {' '.join(sorted(macros))})")
    return finish()


if __name__ == "__main__":
    sys.exit(main())
