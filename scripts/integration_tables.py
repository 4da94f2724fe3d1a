#!/usr/bin/env python3

import argparse
import math
import re
import sys
import tomllib
from pathlib import Path

EDGES = ["north", "south", "east", "west"]
STEP_TOLERANCE = 0.15
MAX_STEP = 2.0
FORWARD_CELLS = ("BUF", "HB", "INV", "CKINV")
CLOCK_CELLS = {"BUF": ("A", "Y"), "HB": ("A", "Y"), "INV": ("A", "Y"), "CKINV": ("A", "Y"), "ICG": ("CLK", "GCLK")}
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


class InputError(Exception):
    pass


def family(master):
    return next((prefix for prefix in sorted(CLOCK_CELLS, key=len, reverse=True) if master.startswith(prefix)), None)


# DEF
def read_def(path):
    design = None
    units = None
    die = None
    declared = None
    statements = []
    current = []
    inside = False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not inside:
                if words[:1] == ["DESIGN"] and len(words) > 1:
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["DIEAREA"]:
                    if len(words) != 10:
                        raise InputError(f"{path}: DIEAREA is not a rectangle")
                    die = [float(words[index]) for index in (2, 3, 6, 7)]
                elif words[:1] == ["PINS"]:
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            for word in words:
                if word == ";":
                    statements.append(current)
                    current = []
                else:
                    current.append(word)
        else:
            raise InputError(f"{path}: no complete PINS section")
    if design is None or units is None or die is None:
        raise InputError(f"{path}: DESIGN, UNITS or DIEAREA missing before PINS")
    if current:
        raise InputError(f"{path}: unterminated pin statement {' '.join(current[:4])}")
    if len(statements) != declared:
        raise InputError(f"{path}: PINS declares {declared} pins but holds {len(statements)}")

    die = [value / units for value in die]
    pins = {}
    for words in statements:
        if words[0] != "-" or len(words) < 2:
            raise InputError(f"{path}: cannot read pin statement {' '.join(words[:4])}")
        name = words[1].replace("\\", "")
        shapes = []
        place = None
        for index, word in enumerate(words):
            if word == "LAYER":
                try:
                    box = [float(words[index + k]) / units for k in (3, 4, 7, 8)]
                except (IndexError, ValueError):
                    raise InputError(f"{path}: cannot read the LAYER shape of pin {name}") from None
                shapes.append((words[index + 1], box))
            elif word in ("PLACED", "FIXED", "COVER"):
                try:
                    place = (float(words[index + 2]) / units, float(words[index + 3]) / units, words[index + 5])
                except (IndexError, ValueError):
                    raise InputError(f"{path}: cannot read the placement of pin {name}") from None
        if not shapes or place is None:
            raise InputError(f"{path}: pin {name} has no layer shape or no placement")
        if place[2] not in ORIENTATIONS:
            raise InputError(f"{path}: pin {name} has unknown orientation {place[2]}")
        pins[name] = pin_geometry(name, shapes, place, die)
    return design, die, pins


def pin_geometry(name, shapes, place, die):
    x, y, orientation = place
    turn = ORIENTATIONS[orientation]
    boxes = []
    for layer, (left, bottom, right, top) in shapes:
        corners = [turn(left, bottom), turn(right, top)]
        xs = sorted(x + corner[0] for corner in corners)
        ys = sorted(y + corner[1] for corner in corners)
        boxes.append((layer, (xs[0], ys[0], xs[1], ys[1])))
    layer, (left, bottom, right, top) = boxes[0]
    distances = {"west": left - die[0], "east": die[2] - right, "south": bottom - die[1], "north": die[3] - top}
    edge = min(distances, key=distances.get)
    if distances[edge] > 0.001:
        raise InputError(f"pin {name} does not touch the die boundary")
    along = (left + right) / 2 if edge in ("north", "south") else (bottom + top) / 2
    return {"edge": edge, "layer": layer, "along": along}


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Netlist:
    def __init__(self):
        self.ports = {}
        self.cells = {}
        self.aliases = {}

    def net(self, name):
        seen = set()
        while name in self.aliases:
            if name in seen:
                raise InputError(f"assigns form a loop at net {name}")
            seen.add(name)
            name = self.aliases[name]
        return name


def read_netlist(path, top):
    tokens = [token for token in TOKEN.findall(Path(path).read_text()) if not token.startswith(("//", "/*"))]
    modules = [tokens[index + 1] for index, token in enumerate(tokens) if token == "module"]
    if top not in modules:
        raise InputError(f"{path}: no module {top}")
    start = next(index for index, token in enumerate(tokens) if token == "module" and tokens[index + 1] == top)
    netlist = Netlist()
    statement = []
    for token in tokens[start:]:
        if token == "endmodule":
            break
        if token != ";":
            statement.append(token)
            continue
        read_statement(path, netlist, statement, set(modules))
        statement = []
    else:
        raise InputError(f"{path}: module {top} has no endmodule")
    return netlist


def read_statement(path, netlist, words, modules):
    head = words[0] if words else ""
    if head in ("input", "output", "inout"):
        width = 1
        low = 0
        names = [word for word in words[1:] if word not in ("wire", "reg", "logic")]
        ranged = bool(names) and names[0] == "["
        if ranged:
            high, low = int(names[1]), int(names[3])
            width = abs(high - low) + 1
            low = min(high, low)
            names = names[5:]
        for name in names:
            if name == ",":
                continue
            name = name.lstrip("\\")
            bits = [name] if not ranged else [f"{name}[{low + bit}]" for bit in range(width)]
            for bit in bits:
                netlist.ports[bit] = head
    elif head == "assign":
        equals = words.index("=") if "=" in words else 0
        left = net_name(words[1:equals])
        right = net_name(words[equals + 1:])
        if left is None or right is None:
            raise InputError(f"{path}: cannot read assign {' '.join(words)}")
        netlist.aliases[left] = right
    elif head in ("module", "wire", "supply0", "supply1") or not words:
        return
    else:
        if head in modules:
            raise InputError(f"{path}: instance of module {head} found, the netlist must be flat")
        if len(words) < 3 or words[2] != "(":
            raise InputError(f"{path}: cannot read statement {' '.join(words[:6])}")
        name = words[1].lstrip("\\")
        pins = {}
        index = 3
        while index < len(words) and words[index] == ".":
            pin = words[index + 1]
            if words[index + 2] != "(":
                raise InputError(f"{path}: cannot read pin {pin} of {name}")
            close = words.index(")", index + 3)
            expression = words[index + 3:close]
            pins[pin] = net_name(expression)
            index = close + 1
            if index < len(words) and words[index] == ",":
                index += 1
        netlist.cells[name] = {"master": head, "pins": pins}


def net_name(expression):
    if len(expression) == 1 and not expression[0][0].isdigit():
        return expression[0].lstrip("\\")
    if len(expression) == 4 and expression[1] == "[" and expression[3] == "]":
        return f"{expression[0].lstrip(chr(92))}[{expression[2]}]"
    return None


# SCAN CHAINS
def trace_chains(netlist):
    loads = {}
    drivers = {}
    for name, cell in netlist.cells.items():
        kind = family(cell["master"])
        for pin, net in cell["pins"].items():
            if net is None:
                continue
            net = netlist.net(net)
            loads.setdefault(net, []).append((name, pin))
            if kind and pin == CLOCK_CELLS[kind][1]:
                drivers[net] = name

    count = sum(1 for port in netlist.ports if port.startswith("scan_in["))
    if count == 0:
        raise InputError("the netlist has no scan_in port")
    chains = []
    owner = {}
    for chain in range(count):
        start = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        if start not in netlist.ports or end not in netlist.ports:
            raise InputError(f"scan chain {chain} has no {start} or {end} port")
        net = netlist.net(start)
        flops = []
        inversions = 0
        while True:
            reached, ended, inverted = scan_loads(netlist, loads, net, end)
            if ended and not reached:
                inversions += inverted
                break
            if len(reached) != 1 or ended:
                raise InputError(f"scan chain {chain} breaks after {len(flops)} flops at net {net}")
            flop, inverted_here = reached[0]
            if flop in owner:
                raise InputError(f"scan chain {chain} runs into flop {flop} of chain {owner[flop]}")
            owner[flop] = chain
            flops.append(flop)
            pins = netlist.cells[flop]["pins"]
            output = "QN" if pins.get("QN") else "Q"
            inversions += inverted_here + (output == "QN")
            net = netlist.net(pins[output]) if pins.get(output) else None
            if net is None:
                raise InputError(f"scan flop {flop} of chain {chain} has no output net")
        clocks = sorted({clock_port(netlist, drivers, flop) for flop in flops})
        chains.append({"chain": chain, "flops": len(flops), "clocks": clocks, "inverted": inversions % 2 == 1})
    scan_flops = [name for name, cell in netlist.cells.items() if cell["master"].startswith("SDF")]
    left_out = len(scan_flops) - len(owner)
    if left_out:
        raise InputError(f"{left_out} scan flops are in no chain")
    return chains


def scan_loads(netlist, loads, net, end):
    """Scan inputs reached from a net through buffers and inverters, and whether the chain's output is."""
    reached = []
    ended = False
    inverted_at_end = 0
    pending = [(net, 0)]
    visited = set()
    while pending:
        current, inverted = pending.pop()
        if current in visited:
            continue
        visited.add(current)
        if current == netlist.net(end):
            ended = True
            inverted_at_end = inverted
        for name, pin in loads.get(current, []):
            master = netlist.cells[name]["master"]
            if pin == "SI" and master.startswith("SDF"):
                reached.append((name, inverted))
            elif pin == "A" and master.startswith(FORWARD_CELLS):
                output = netlist.cells[name]["pins"].get("Y")
                if output:
                    pending.append((netlist.net(output), inverted ^ ("INV" in master)))
    return reached, ended, inverted_at_end


def clock_port(netlist, drivers, flop):
    net = netlist.net(netlist.cells[flop]["pins"].get("CLK") or "")
    for _ in range(256):
        if netlist.ports.get(net) == "input":
            return net
        driver = drivers.get(net)
        if driver is None:
            raise InputError(f"clock of scan flop {flop} stops at net {net}, which no buffer or clock gate drives")
        cell = netlist.cells[driver]
        net = netlist.net(cell["pins"].get(CLOCK_CELLS[family(cell["master"])][0]) or "")
    raise InputError(f"clock of scan flop {flop} does not reach a port")


# BUMPS
def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def place_bumps(die, pitch, size):
    centre_x = (die[0] + die[2]) / 2
    centre_y = (die[1] + die[3]) / 2
    reach = int(math.ceil(max(die[2] - die[0], die[3] - die[1]) / pitch))
    bumps = []
    for j in range(-reach, reach + 1):
        for i in range(-reach, reach + 1):
            x = centre_x + pitch * i
            y = centre_y + pitch * j
            left, right = max(die[0], x - size / 2), min(die[2], x + size / 2)
            bottom, top = max(die[1], y - size / 2), min(die[3], y + size / 2)
            if left >= right or bottom >= top:
                continue
            rail = "VDD" if (i + j) % 2 == 0 else "VSS"
            bumps.append({"i": i, "j": j, "x": x, "y": y, "rail": rail, "box": (left, bottom, right, top), "feeds": 0})
    if not bumps:
        raise InputError("no bump reaches the die")
    return bumps


def match_sources(bumps, path):
    sources = tomllib.loads(Path(path).read_text()).get("sources")
    if not sources or set(sources) != {"VDD", "VSS"}:
        raise InputError(f"{path}: no sources.VDD and sources.VSS lists")
    slack = 0.001
    for rail, points in sources.items():
        for layer, x, y in points:
            under = [bump for bump in bumps if bump["rail"] == rail
                     and bump["box"][0] - slack <= x <= bump["box"][2] + slack
                     and bump["box"][1] - slack <= y <= bump["box"][3] + slack]
            if len(under) != 1:
                raise InputError(f"{path}: {rail} feed point ({layer}, {x}, {y}) lies under no bump of its rail")
            under[0]["feeds"] += 1
    for bump in bumps:
        if bump["feeds"] == 0:
            raise InputError(f"{path}: bump {bump['i']},{bump['j']} ({bump['rail']}) has no feed point")


# TABLES
def bus_of(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def pin_rows(pins, edge):
    buses = {}
    for name, pin in pins.items():
        if pin["edge"] == edge:
            bus, bit = bus_of(name)
            buses.setdefault(bus, []).append((bit, pin))
    rows = []
    for bus, bits in buses.items():
        if bits[0][0] is None:
            rows.append((bits[0][1]["along"], f"``{bus}``", bits[0][1]["layer"], f"{bits[0][1]['along']:.3f}", ""))
            continue
        bits.sort(key=lambda item: item[0])
        for run in split_runs(bits):
            rows.append(run_row(bus, run))
    rows.sort(key=lambda row: row[0])
    return [row[1:] for row in rows]


def split_runs(bits):
    runs = [[bits[0]]]
    for bit, pin in bits[1:]:
        run = runs[-1]
        previous_bit, previous = run[-1]
        steps = [b["along"] - a["along"] for (_, a), (_, b) in zip(run, run[1:])]
        steps.append(pin["along"] - previous["along"])
        regular = max(steps) - min(steps) <= STEP_TOLERANCE and 0 < min(steps) * max(steps)
        if bit == previous_bit + 1 and regular and max(abs(step) for step in steps) <= MAX_STEP:
            run.append((bit, pin))
        else:
            runs.append([(bit, pin)])
    return runs


def run_row(bus, run):
    low_bit, low = run[0]
    high_bit, high = run[-1]
    layers = [pin["layer"] for _, pin in run]
    if len(set(layers)) == 1:
        layer = layers[0]
    elif all(a != b for a, b in zip(layers, layers[1:])) and len(set(layers)) == 2:
        layer = f"{layers[0]} and {layers[1]} in turn"
    else:
        layer = ", ".join(sorted(set(layers)))
    if len(run) == 1:
        return (low["along"], f"``{bus}[{low_bit}]``", layer, f"{low['along']:.3f}", "")
    pitch = (high["along"] - low["along"]) / (len(run) - 1)
    span = f"{low['along']:.3f} to {high['along']:.3f}"
    return (min(low["along"], high["along"]), f"``{bus}[{high_bit}:{low_bit}]``", layer, span, f"{pitch:.3f}")


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    return lines


def block(name, lines):
    return [f".. START {name}", ""] + lines + ["", f".. END {name}", ""]


def render(sources, pins, bumps, chains, fed):
    lines = [f".. Generated by scripts/integration_tables.py from {', '.join(sources)}. Do not edit.", ""]
    for edge in EDGES:
        rows = pin_rows(pins, edge)
        lines += block(f"pins {edge}", list_table(["Pin or bus", "Layer", "Position (um)", "Pitch (um)"], rows))
    bump_header = ["i", "j", "x (um)", "y (um)", "Rail"] + (["Feed points"] if fed else [])
    bump_rows = [[str(bump["i"]), str(bump["j"]), f"{bump['x']:.3f}", f"{bump['y']:.3f}", bump["rail"]]
                 + ([str(bump["feeds"])] if fed else []) for bump in bumps]
    lines += block("bumps", list_table(bump_header, bump_rows))
    chain_rows = [[str(chain["chain"]), ", ".join(f"``{clock}``" for clock in chain["clocks"]), str(chain["flops"]),
                   "yes" if chain["inverted"] else "no"] for chain in chains]
    lines += block("chains", list_table(["Chain", "Clock", "Flops", "Inverted at scan_out"], chain_rows))
    return "\n".join(lines).rstrip("\n") + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--sources", help="feed points written by the power grid stage, to check the bumps against")
    parser.add_argument("--out", help="rst file to write; default standard output")
    args = parser.parse_args(argv)

    try:
        design, die, pins = read_def(args.def_path)
        netlist = read_netlist(args.netlist, design)

        missing = sorted(set(netlist.ports) - set(pins))
        extra = sorted(set(pins) - set(netlist.ports))
        if missing:
            raise InputError(f"ports without a pin in the DEF: {len(missing)}, such as {missing[0]}")
        if extra:
            raise InputError(f"DEF pins that are no port of the netlist: {len(extra)}, such as {extra[0]}")

        chains = trace_chains(netlist)

        settings = read_config(args.config)
        bumps = place_bumps(die, float(settings["BUMP_PITCH"]), float(settings["BUMP_SIZE"]))
        if args.sources:
            match_sources(bumps, args.sources)
    except (InputError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"integration tables: {error}", file=sys.stderr)
        return 1

    inputs = [Path(path).name for path in (args.def_path, args.netlist, args.sources) if path]
    text = render(inputs, pins, bumps, chains, bool(args.sources))
    if args.out:
        Path(args.out).write_text(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
