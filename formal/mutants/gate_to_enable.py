#!/usr/bin/env python3
"""Rewrite the miss unit's gated clock as a clock enable, for a single-clock proof.

The unit's registers are clocked by one root clock gate (acu_clock_gate u_gate). A register on the
gate's output loads at a rising edge of clk exactly when the gate's enable or test enable was high
before that edge, so each 'always_ff @(posedge unit_clk) begin' becomes
'always_ff @(posedge clk) if (unit_enable) begin'. The script stops if the gate or the blocks are
not found in the expected form, so that a proof never runs on a partly rewritten copy.
"""
import argparse
import re
import sys

GATE = re.compile(
    r"^  acu_clock_gate u_gate \(\n"
    r"    \.clk\s+\(clk\),\n"
    r"    \.enable\s+\((?P<enable>.+)\),\n"
    r"    \.test_enable\s+\((?P<test>.+)\),\n"
    r"    \.gclk\s+\(unit_clk\)\n"
    r"  \);\n",
    re.MULTILINE,
)
BLOCK = "always_ff @(posedge unit_clk) begin"


def rewrite(text, module, new_module):
    """Return the rewritten text and the number of blocks moved onto the enable."""
    header = f"module {module} ("
    if text.count(header) != 1:
        raise ValueError(f"expected one '{header}'")
    text = text.replace(header, f"module {new_module} (")
    gates = list(GATE.finditer(text))
    if len(gates) != 1:
        raise ValueError(f"expected one root gate u_gate, found {len(gates)}")
    gate = gates[0]
    enable = (f"  logic unit_enable;\n"
              f"  assign unit_enable = ({gate['enable']}) | ({gate['test']});\n")
    text = text[:gate.start()] + enable + text[gate.end():]
    blocks = text.count(BLOCK)
    if blocks == 0:
        raise ValueError("no block on unit_clk")
    text = text.replace(BLOCK, "always_ff @(posedge clk) if (unit_enable) begin")
    rest = [line for line in text.splitlines() if "unit_clk" in line and line.strip() != "logic unit_clk;"]
    if rest:
        raise ValueError(f"unit_clk still used: {rest[0].strip()}")
    return text, blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--module", required=True, help="name of the module in the source")
    parser.add_argument("--name", required=True, help="name of the rewritten module")
    args = parser.parse_args()
    with open(args.source) as handle:
        text = handle.read()
    try:
        text, blocks = rewrite(text, args.module, args.name)
    except ValueError as error:
        sys.exit(f"gate_to_enable: {args.source}: {error}")
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"gate_to_enable: {args.output}: {blocks} blocks on the enable")


if __name__ == "__main__":
    main()
