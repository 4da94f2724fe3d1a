#!/usr/bin/env python3
import argparse
from collections import Counter
import re
import sys
from pathlib import Path

PORT_DELAY = re.compile(r"^set_(input|output)_delay (-?[0-9.]+) (.*) -(min|max) ")
REFERENCE = re.compile(r" -reference_pin \[get_pins \{([^}]*)\}\]")
LIBRARY = re.compile(r"^(set_driving_cell) -library \S+")
CELL_DERATE = re.compile(r"^set_timing_derate .*\[get_lib_cells ")


def read_lines(path):
    return [LIBRARY.sub(r"\1", line) for line in path.read_text().splitlines()]


def port_key(line):
    """A line without its reference pin, and a port delay also without its value."""
    line = REFERENCE.sub("", line)
    match = PORT_DELAY.match(line)
    return line[:match.start(2)] + line[match.end(2):] if match else line


def read_arrivals(path):
    arrivals = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("\t")
        try:
            arrivals[words[0]] = (float(words[1]), float(words[2]))
        except (IndexError, ValueError):
            sys.exit(f"{path}:{number}: unparsed line '{line}'")
    return arrivals


def shifted(slow_line, fast_line, arrivals, number):
    """The slow corner's -min delay, moved so that it times at the fast corner as against the fast one's register."""
    slow_pin = REFERENCE.search(slow_line)
    fast_pin = REFERENCE.search(fast_line)
    if not slow_pin and not fast_pin:
        return slow_line
    if not slow_pin or not fast_pin or " -clock_fall" in slow_line:
        sys.exit(f"line {number}: reference pins that can't be joined:\n  {slow_line}\n  {fast_line}")
    if slow_pin.group(1) == fast_pin.group(1):
        return slow_line
    for name in (slow_pin.group(1), fast_pin.group(1)):
        if name not in arrivals:
            sys.exit(f"line {number}: no arrival at the fast corner for {name}")
    match = PORT_DELAY.match(slow_line)
    delay = float(match.group(2))
    # The timer takes the early arrival at the reference pin for every -min delay. It adds to
    # an input's arrival and takes from an output's required time.
    offset = arrivals[fast_pin.group(1)][0] - arrivals[slow_pin.group(1)][0]
    delay += offset if match.group(1) == "input" else -offset
    return slow_line[:match.start(2)] + f"{delay:.4f}" + slow_line[match.end(2):]


def sorted_derates(lines):
    """Each run of library cell derates in a fixed order, since the timer's order changed with the build folder."""
    result = []
    derates = []
    for line in lines + [""]:
        if CELL_DERATE.match(line):
            derates.append(line)
            continue
        result.extend(sorted(derates))
        derates = []
        result.append(line)
    return result[:-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", type=Path, required=True, help="SDC written at the setup corner")
    parser.add_argument("--fast", type=Path, required=True, help="SDC written at the hold corner")
    parser.add_argument("--fast-arrivals", type=Path, required=True,
                        help="clock arrivals at the hold corner of the reference pins of both files")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    slow = read_lines(args.slow)
    fast = read_lines(args.fast)
    arrivals = read_arrivals(args.fast_arrivals)
    if len(slow) != len(fast):
        sys.exit(f"{args.slow} has {len(slow)} lines and {args.fast} {len(fast)}: the two corners disagree")

    # Port delays count from a register near the mean clock arrival, which the committed
    # constraints choose again at every corner. A port keeps one reference pin here, the slow
    # corner's, and the -min delays take the difference to the fast corner's register, so that
    # setup at SS and hold at FF are timed exactly as with the committed constraints.
    joined = ["# Port delays count from the clock arrival at their reference pin, the register nearest the mean",
              "# arrival at SS. The -min delays are offset to the register nearest the mean at FF. Times are in ps."]
    # The timer writes some groups of lines, such as the derates of several library cells, in
    # an order of its own, so the two files are compared as sets of lines and each port delay
    # of the slow file is paired with the fast file's line for the same port and edge.
    slow_keys = Counter(map(port_key, slow))
    fast_keys = Counter(map(port_key, fast))
    if slow_keys != fast_keys:
        differ = sorted(((slow_keys - fast_keys) + (fast_keys - slow_keys)).elements())
        sys.exit("the two corners disagree on " + "\n  ".join([""] + differ[:6]))
    fast_delays = {port_key(line): line for line in fast if PORT_DELAY.match(line)}
    for number, slow_line in enumerate(slow, 1):
        match = PORT_DELAY.match(slow_line)
        if match and match.group(4) == "min":
            joined.append(shifted(slow_line, fast_delays[port_key(slow_line)], arrivals, number))
        else:
            joined.append(slow_line)

    args.out.write_text("\n".join(sorted_derates(joined)) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
