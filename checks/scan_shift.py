#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from common import CheckError, read_file, run_check  # noqa: E402
from netlist import loads_by_net, read_netlist  # noqa: E402

CHAINS = 16
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


def next_stage(net, end_port, cells, loads):
    """Scan inputs reached from a net through buffers and inverters, and whether the chain's output is."""
    found = []
    reaches_end = False
    pending = [(net, 0)]
    visited = set()
    while pending:
        current, inversions = pending.pop()
        if current in visited:
            continue
        visited.add(current)
        if current == end_port:
            reaches_end = True
            end_inversions = inversions
        for cell, pin in loads.get(current, []):
            master, pins = cells[cell]
            if pin == "SI" and SCAN_FLOP.match(master):
                found.append((cell, inversions))
            elif pin == "A" and BUFFER.match(master) and "Y" in pins:
                pending.append((pins["Y"], inversions))
            elif pin == "A" and INVERTER.match(master) and "Y" in pins:
                pending.append((pins["Y"], inversions + 1))
    return found, (end_inversions if reaches_end else None)


def trace(netlist_path):
    cells = read_netlist(read_file(netlist_path, "netlist"))
    loads = loads_by_net(cells)
    flops = {name for name, (master, _) in cells.items() if SCAN_FLOP.match(master)}
    chains = []
    faults = []
    seen = set()
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        end_port = f"scan_out[{chain}]"
        length = 0
        inversions = 0
        while True:
            found, end_inversions = next_stage(net, end_port, cells, loads)
            if end_inversions is not None and not found:
                inversions += end_inversions
                break
            if len(found) != 1:
                faults.append(f"chain {chain} {'forks' if found else 'breaks'} after {length} flops at net {net}")
                length = None
                break
            flop, extra = found[0]
            if flop in seen:
                faults.append(f"chain {chain} runs into {flop} a second time")
                length = None
                break
            seen.add(flop)
            length += 1
            inversions += extra + 1
            net = cells[flop][1].get("QN")
            if net is None:
                faults.append(f"scan flop {flop} has no QN connection")
                length = None
                break
        chains.append({"chain": chain, "length": length, "inverted": inversions % 2 if length else None})
    missing = len(flops - seen)
    if missing:
        faults.append(f"{missing} of {len(flops)} scan flops are in no chain")
    return {"chains": chains, "faults": faults, "flops": len(flops)}


def flow_lengths(report):
    lengths = {}
    if report and Path(report).is_file():
        for line in Path(report).read_text().splitlines():
            words = line.split()
            if len(words) >= 3 and words[0].isdigit() and words[2].isdigit():
                lengths[int(words[0])] = int(words[2])
    return lengths


def command_trace(args):
    try:
        found = trace(args.netlist)
    except CheckError as error:
        found = {"chains": [], "faults": [f"trace failed: {error}"], "flops": 0}
    Path(args.trace).parent.mkdir(parents=True, exist_ok=True)
    Path(args.trace).write_text(json.dumps(found, indent=1) + "\n")
    words = []
    for item in found["chains"]:
        if item["length"]:
            words.append(f"+length{item['chain']}={item['length']}")
            words.append(f"+inverted{item['chain']}={item['inverted']}")
    Path(args.plusargs).write_text("\n".join(words) + "\n")
    return 0


def judge(args, result):
    trace_path = Path(args.trace)
    if not trace_path.is_file():
        raise CheckError(f"no chain trace at {trace_path}")
    found = json.loads(trace_path.read_text())
    result.note(f"netlist {args.netlist}")
    for fault in found["faults"]:
        result.note(f"trace: {fault}")
    if found["faults"]:
        return result.finish(False, f"{len(found['faults'])}_trace_faults", "0_broken_chains")

    reported = flow_lengths(args.chains_report)
    for item in found["chains"]:
        if item["chain"] in reported and reported[item["chain"]] != item["length"]:
            result.note(f"note: chain {item['chain']} has {item['length']} flops in the netlist and "
                        f"{reported[item['chain']]} in {args.chains_report}")

    log = read_file(args.log, "simulation log")
    status_path = Path(args.log + ".status")
    if not status_path.is_file() or status_path.read_text().strip() != "0":
        raise CheckError(f"the shift simulation did not end cleanly ({args.log})")
    results = {}
    for match in re.finditer(r"^CHAIN (\d+) length (\d+) inverted (\d) shifted (\d+) mismatches (\d+)", log, re.M):
        results[int(match.group(1))] = (int(match.group(2)), int(match.group(4)), int(match.group(5)))
    if sorted(results) != list(range(CHAINS)):
        raise CheckError(f"the shift simulation reported chains {sorted(results)}, not 0 to {CHAINS - 1}")
    broken = []
    for item in found["chains"]:
        length, shifted, mismatches = results[item["chain"]]
        if length != item["length"] or shifted <= length:
            raise CheckError(f"chain {item['chain']} was shifted {shifted} bits for {length} flops, "
                             f"against {item['length']} in the netlist")
        result.note(f"chain {item['chain']}: {length} flops, output {'inverted' if item['inverted'] else 'true'}, "
                    f"{mismatches} wrong bits of {shifted - length}")
        if mismatches:
            broken.append(item["chain"])
    verdict = re.findall(r"^SCAN (PASS|FAIL)$", log, re.M)
    if verdict[-1:] != (["FAIL"] if broken else ["PASS"]):
        raise CheckError("the shift simulation's verdict does not match its chain lines")
    longest = max(item["length"] for item in found["chains"])
    result.note(f"scan flops {found['flops']}, longest chain {longest}")

    # Core chains within one flop of each other, so that shift takes no longer than it must
    core = [item["length"] for item in found["chains"][:CHAINS - 1]]
    spread = max(core) - min(core)
    result.note(f"core chains hold {min(core)} to {max(core)} flops")
    remarks = []
    if broken:
        remarks.append("broken: " + " ".join(map(str, broken)))
    if spread > 1:
        remarks.append(f"core chains unbalanced: {min(core)} to {max(core)} flops")
    return result.finish(not broken and spread <= 1, f"{len(broken)}_broken_of_{CHAINS}", "0_broken_chains",
                         ", ".join(remarks))


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("trace", "judge"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--trace", required=True)
    parser.add_argument("--plusargs")
    parser.add_argument("--log")
    parser.add_argument("--chains-report")
    parser.add_argument("--out")
    args = parser.parse_args(argv)
    if args.step == "trace":
        return command_trace(args)
    return run_check("scan_shift", args.out, lambda result: judge(args, result))


if __name__ == "__main__":
    sys.exit(main())
