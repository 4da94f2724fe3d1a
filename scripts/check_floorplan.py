#!/usr/bin/env python3

import argparse
import fnmatch
import os
import re
import sys
from pathlib import Path

# Lane buses with their width per lane. Lane i of a bus occupies bits [W*i+W-1 : W*i].
LANE_BUSES = {
    "req_valid": 1, "req_ready": 1, "req_addr": 52, "req_td_id": 16, "req_qpn": 24,
    "req_length": 13, "req_write": 1, "req_tag": 8, "verdict_valid": 1, "verdict_data": 11,
}
EAST_PORTS = ["apb_*", "pclk", "presetn", "test_mode", "scan_en", "scan_in*", "scan_out*"]
WEST_PORTS = ["clk", "rst_n"]
ORIENT_MIRRORED = "FN"
ORIENT_PLAIN = "N"


# SETTINGS
def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            value = match.group(2)
            value = value.replace("$(FLOW_HOME)", os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
            settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return sizes


def default_lefs(settings):
    platform = Path(settings["FLOW_PLATFORM"]) / "lef"
    paths = [platform / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in settings["FLOW_VT"].split()]
    paths += [platform / f"{macro}.lef" for macro in settings["FLOW_MACROS"].split()]
    return paths


# DEF
def statements(text, section):
    match = re.search(rf"^{section}\b.*?;(.*?)^END {section}\b", text, re.S | re.M)
    if not match:
        return []
    return [part.split() for part in re.split(r"\s;\s", match.group(1)) if part.strip()]


def read_def(path):
    text = Path(path).read_text()
    layout = {"components": {}, "pins": {}, "nets": {}, "blockages": []}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    layout["die"] = die
    for words in statements(text, "COMPONENTS"):
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (float(words[index + 2]) / units, float(words[index + 3]) / units, words[index + 5])
        layout["components"][name] = {"master": master, "place": place}
    for words in statements(text, "PINS"):
        name = words[1]
        pin = {"layer": None, "place": None, "box": None}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layer"] = words[index + 1]
                pin["box"] = [float(words[index + k]) / units for k in (3, 4, 7, 8)]
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["place"] = (float(words[index + 2]) / units, float(words[index + 3]) / units)
        layout["pins"][name] = pin
    for words in statements(text, "NETS"):
        name = words[1]
        members = []
        index = 2
        while index < len(words) and words[index] == "(":
            members.append((words[index + 1], words[index + 2]))
            index += 4
        layout["nets"][name] = members
    for words in statements(text, "BLOCKAGES"):
        if words[1] == "PLACEMENT" and "RECT" in words:
            at = words.index("RECT")
            layout["blockages"].append([float(words[at + k]) / units for k in (2, 3, 6, 7)])
    return layout


# CHECKS
class Checker:
    def __init__(self, layout, settings, sizes):
        self.layout = layout
        self.settings = settings
        self.sizes = sizes
        self.faults = []
        self.notes = []

    def fault(self, message):
        self.faults.append(message)

    def size(self, master):
        if master not in self.sizes:
            self.fault(f"no LEF size for {master}")
            return (0.0, 0.0)
        return self.sizes[master]

    def core(self):
        margin = float(self.settings["FLOOR_CORE_MARGIN"])
        x0, y0, x1, y1 = self.layout["die"]
        return (x0 + margin, y0 + margin, x1 - margin, y1 - margin)

    def macros(self):
        found = []
        macro_masters = self.settings["FLOW_MACROS"].split()
        for name, component in self.layout["components"].items():
            if component["master"] in macro_masters:
                found.append((name, component))
        return sorted(found, key=lambda item: item[1]["place"][0] if item[1]["place"] else 0.0)

    def check_utilisation(self):
        x0, y0, x1, y1 = self.core()
        used = 0.0
        for component in self.layout["components"].values():
            if component["place"] is None:
                self.fault("unplaced components in the DEF")
                return
            width, height = self.size(component["master"])
            used += width * height
        share = used / ((x1 - x0) * (y1 - y0))
        target = float(self.settings["FLOOR_UTILISATION"])
        tolerance = float(self.settings["CHECK_UTILISATION_TOLERANCE"])
        self.notes.append(f"utilisation {100 * share:.2f}% (target {100 * target:.0f}%)")
        if abs(share - target) > tolerance:
            self.fault(f"utilisation {100 * share:.2f}% is more than {100 * tolerance:.1f} points from {100 * target:.0f}%")

    def check_macros(self):
        macros = self.macros()
        if len(macros) != 12:
            self.fault(f"{len(macros)} macros, not 12")
            return
        x0, y0, x1, y1 = self.core()
        bottoms = {round(component["place"][1], 3) for _, component in macros}
        if bottoms != {round(y0, 3)}:
            self.fault(f"macros do not all stand on the south core edge: {sorted(bottoms)}")
        qp_master = "fakeram7_256x32"
        masters = [component["master"] for _, component in macros]
        if masters[:2] != [qp_master] * 2 or masters[-2:] != [qp_master] * 2 or qp_master in masters[2:-2]:
            self.fault("QP macros are not paired at the two ends of the row")
        channels = []
        for west, east in zip(macros[0::2], macros[1::2]):
            west_name, west_component = west
            east_name, east_component = east
            if west_component["place"][2] != ORIENT_MIRRORED or east_component["place"][2] != ORIENT_PLAIN:
                self.fault(f"pair {west_name} / {east_name} is oriented {west_component['place'][2]} / "
                           f"{east_component['place'][2]}, not {ORIENT_MIRRORED} / {ORIENT_PLAIN}")
            if west_component["master"] == "fakeram_256x64":
                if bank_of(west_name) != bank_of(east_name):
                    self.fault(f"pair {west_name} / {east_name} joins two page banks")
            west_right = west_component["place"][0] + self.size(west_component["master"])[0]
            channels.append(east_component["place"][0] - west_right)
        for west, east in zip(macros[1:-1:2], macros[2::2]):
            right = west[1]["place"][0] + self.size(west[1]["master"])[0]
            if east[1]["place"][0] < right:
                self.fault(f"{west[0]} overlaps {east[0]}")
        if channels and max(channels) - min(channels) > 0.06:
            self.fault(f"pin channels differ: {min(channels):.3f} to {max(channels):.3f} um")
        if channels:
            self.notes.append(f"pin channels {min(channels):.3f} um")

    def keepouts(self):
        macros = self.macros()
        boxes = []
        for (_, west), (_, east) in zip(macros, macros[1:]):
            width, height = self.size(west["master"])
            boxes.append((west["place"][0] + width, west["place"][1], east["place"][0], west["place"][1] + height))
        if macros:
            x0, _, x1, _ = self.core()
            top = max(component["place"][1] + self.size(component["master"])[1] for _, component in macros)
            boxes.append((x0, top, x1, top + float(self.settings["MACRO_HALO_TOP"])))
        return boxes

    def check_keepouts(self):
        boxes = self.keepouts()
        blocked = self.layout["blockages"]
        for box in boxes:
            if not any(covers(blockage, box) for blockage in blocked):
                self.fault(f"keep-out {fmt_box(box)} has no placement blockage")
        macro_masters = set(self.settings["FLOW_MACROS"].split())
        intruders = []
        for name, component in self.layout["components"].items():
            if component["master"] in macro_masters or component["place"] is None:
                continue
            width, height = self.size(component["master"])
            x = component["place"][0] + width / 2
            y = component["place"][1] + height / 2
            if any(box[0] < x < box[2] and box[1] < y < box[3] for box in boxes):
                intruders.append(name)
        if intruders:
            self.fault(f"{len(intruders)} cells stand in keep-outs, such as {intruders[0]}")

    def edge_of(self, name):
        pin = self.layout["pins"].get(name)
        if pin is None or pin["place"] is None:
            self.fault(f"port {name} is missing or unplaced")
            return None, None
        x, y = pin["place"]
        x0, y0, x1, y1 = self.layout["die"]
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        return min(distances, key=distances.get), (x, y)

    def check_pins(self):
        die = self.layout["die"]
        centre_x = (die[0] + die[2]) / 2
        macro_top = max((component["place"][1] + self.size(component["master"])[1]
                         for _, component in self.macros()), default=0.0)
        lane_spans = {}
        for name in sorted(self.layout["pins"]):
            edge, place = self.edge_of(name)
            if edge is None:
                continue
            match = re.match(r"^(\w+)\[(\d+)\]$", name)
            bus, bit = (match.group(1), int(match.group(2))) if match else (name, 0)
            if bus in LANE_BUSES:
                if edge != "north":
                    self.fault(f"{name} is on the {edge} edge, not north")
                lane = bit // LANE_BUSES[bus]
                low, high = lane_spans.get(lane, (place[0], place[0]))
                lane_spans[lane] = (min(low, place[0]), max(high, place[0]))
            elif name.startswith("walk_"):
                if edge != "south" or place[0] < centre_x:
                    self.fault(f"{name} is not on the south edge east of the centre")
            elif any(fnmatch.fnmatchcase(name, pattern) for pattern in EAST_PORTS):
                if edge != "east" or place[1] < macro_top:
                    self.fault(f"{name} is not on the east edge above the macro row")
            elif name in WEST_PORTS:
                if edge != "west":
                    self.fault(f"{name} is on the {edge} edge, not west")
            else:
                self.fault(f"port {name} belongs to no pin group")
        lanes = sorted(lane_spans)
        for lane, following in zip(lanes, lanes[1:]):
            if lane_spans[lane][1] >= lane_spans[following][0]:
                self.fault(f"north pins of lane {lane} and lane {following} are out of order")

    def check_chains(self):
        nets = self.layout["nets"]
        pin_net = {}
        port_net = {}
        for net, members in nets.items():
            for component, pin in members:
                if component == "PIN":
                    port_net[pin] = net
                else:
                    pin_net[(component, pin)] = net
        components = self.layout["components"]
        scan_flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
        patterns = self.settings["SCAN_SYNC_PATTERNS"].split()
        core_chains = int(self.settings["SCAN_CORE_CHAINS"])
        lengths = []
        seen = set()
        for chain in range(core_chains + 1):
            net = port_net.get(f"scan_in[{chain}]")
            end = f"scan_out[{chain}]"
            length = 0
            while net is not None:
                loads, reaches_end = self.scan_loads(net, end, scan_flops, pin_net)
                if reaches_end and not loads:
                    break
                if len(loads) == 1:
                    flop = loads[0]
                    if flop in seen:
                        self.fault(f"scan chain {chain} loops at {flop}")
                        break
                    seen.add(flop)
                    if any(fnmatch.fnmatchcase(flop.replace("\\", ""), pattern) for pattern in patterns):
                        self.fault(f"synchroniser flop {flop} is in scan chain {chain}")
                    length += 1
                    net = pin_net.get((flop, "QN"))
                else:
                    self.fault(f"scan chain {chain} breaks after {length} flops")
                    net = None
            if net is None:
                lengths.append(0)
                continue
            lengths.append(length)
        self.notes.append(f"scan chain lengths {lengths}")
        if any(length == 0 for length in lengths):
            self.fault("some scan chains are empty or broken")
        core = lengths[:core_chains]
        if core and max(core) - min(core) > 1:
            self.fault(f"core scan chains are unbalanced: {min(core)} to {max(core)} flops")
        missing = len(scan_flops - seen)
        if missing:
            self.fault(f"{missing} scan flops are in no chain")

    def scan_loads(self, net, end, scan_flops, pin_net):
        """Scan inputs and the scan output reached from a net, through the buffers that repair adds."""
        nets = self.layout["nets"]
        components = self.layout["components"]
        loads = []
        reaches_end = False
        pending = [net]
        visited = set()
        while pending:
            current = pending.pop()
            if current in visited or current is None:
                continue
            visited.add(current)
            for component, pin in nets.get(current, []):
                if component == "PIN" and pin == end:
                    reaches_end = True
                elif pin == "SI" and component in scan_flops:
                    loads.append(component)
                elif pin == "A" and components.get(component, {}).get("master", "").startswith("BUF"):
                    pending.append(pin_net.get((component, "Y")))
        return loads, reaches_end

    def check_layers(self):
        layers = [f"M{level}" for level in range(1, 8)]
        low = self.settings.get("MIN_ROUTING_LAYER")
        high = self.settings.get("MAX_ROUTING_LAYER")
        if high != "M7" or low not in layers:
            self.fault(f"signal routing layers are {low} to {high}, not within M1 to M7 up to M7")


def bank_of(name):
    return name.replace("\\", "").rsplit(".", 2)[0]


def covers(outer, inner):
    slack = 0.002
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def fmt_box(box):
    return "(" + ", ".join(f"{value:.3f}" for value in box) + ")"


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--lef", action="append", default=[], help="LEF files for cell sizes; default the platform's")
    parser.add_argument("--report")
    args = parser.parse_args(argv)

    settings = read_config(args.config)
    sizes = read_lef_sizes(args.lef or default_lefs(settings))
    checker = Checker(read_def(args.def_path), settings, sizes)
    for check in (checker.check_layers, checker.check_utilisation, checker.check_macros,
                  checker.check_keepouts, checker.check_pins, checker.check_chains):
        check()

    lines = [f"note: {note}" for note in checker.notes]
    lines += [f"FAIL: {fault}" for fault in checker.faults]
    lines.append("floorplan check " + ("failed" if checker.faults else "passed") + f": {args.def_path}")
    text = "\n".join(lines) + "\n"
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    sys.stdout.write(text)
    return 1 if checker.faults else 0


if __name__ == "__main__":
    sys.exit(main())
