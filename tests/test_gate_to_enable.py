import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "formal" / "mutants" / "gate_to_enable.py"
RTL = ROOT / "rtl" / "acu_miss_unit.sv"


def run(source, output, module="acu_miss_unit"):
    return subprocess.run([sys.executable, str(SCRIPT), str(source), str(output), "--module", module, "--name", "gold"],
                          capture_output=True, text=True)


def test_rewrites_every_block_of_the_miss_unit(tmp_path):
    out = tmp_path / "gold.sv"
    result = run(RTL, out)
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    blocks = RTL.read_text().count("always_ff @(posedge unit_clk) begin")
    assert blocks > 0
    assert f"{blocks} blocks on the enable" in result.stdout
    assert text.count("always_ff @(posedge clk) if (unit_enable) begin") == blocks
    assert "acu_clock_gate" not in text
    assert "assign unit_enable = ((|miss_valid) | wake | ~reset_n | ~reset_n_early) | (test_mode);" in text
    assert text.startswith(RTL.read_text().split("module acu_miss_unit (")[0] + "module gold (")


def test_stops_without_the_gate(tmp_path):
    source = tmp_path / "no_gate.sv"
    source.write_text("module acu_miss_unit (\n  input logic clk\n);\n"
                      "  logic unit_clk;\n  always_ff @(posedge unit_clk) begin\n  end\nendmodule\n")
    result = run(source, tmp_path / "out.sv")
    assert result.returncode != 0
    assert "expected one root gate u_gate, found 0" in result.stderr
    assert not (tmp_path / "out.sv").exists()


def test_stops_on_a_block_left_on_the_gated_clock(tmp_path):
    text = RTL.read_text().replace("always_ff @(posedge unit_clk) begin", "always_ff @(posedge unit_clk)\n  begin", 1)
    source = tmp_path / "moved.sv"
    source.write_text(text)
    result = run(source, tmp_path / "out.sv")
    assert result.returncode != 0
    assert "unit_clk still used" in result.stderr


def test_stops_on_another_module_name(tmp_path):
    result = run(RTL, tmp_path / "out.sv", module="acu_other")
    assert result.returncode != 0
    assert "expected one 'module acu_other ('" in result.stderr
