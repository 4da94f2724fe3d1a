import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "merge_sdc.py"

SLOW = """create_clock -name clk -period 943.0000 [get_ports {clk}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {ram_a/ram_a}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {ram_b/ram_b}]
set_input_delay 425.0000 -clock [get_clocks {clk}] -reference_pin [get_pins {r_slow/CLK}] -max -add_delay [get_ports {a}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -reference_pin [get_pins {r_slow/CLK}] -min -add_delay [get_ports {a}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -reference_pin [get_pins {r_slow/CLK}] -min -add_delay [get_ports {y}]
"""

FAST = """create_clock -name clk -period 943.0000 [get_ports {clk}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {ram_b/ram_b}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {ram_a/ram_a}]
set_input_delay 425.0000 -clock [get_clocks {clk}] -reference_pin [get_pins {r_fast/CLK}] -max -add_delay [get_ports {a}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -reference_pin [get_pins {r_fast/CLK}] -min -add_delay [get_ports {a}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -reference_pin [get_pins {r_fast/CLK}] -min -add_delay [get_ports {y}]
"""

ARRIVALS = "r_slow/CLK\t100.0\t110.0\nr_fast/CLK\t102.5\t112.0\n"


def run(tmp_path, slow, fast):
    (tmp_path / "slow.sdc").write_text(slow)
    (tmp_path / "fast.sdc").write_text(fast)
    (tmp_path / "fast.arrivals").write_text(ARRIVALS)
    return subprocess.run([sys.executable, str(SCRIPT), "--slow", str(tmp_path / "slow.sdc"),
                           "--fast", str(tmp_path / "fast.sdc"), "--fast-arrivals", str(tmp_path / "fast.arrivals"),
                           "--out", str(tmp_path / "out.sdc")], capture_output=True, text=True, check=False)


def test_min_delays_move_to_the_fast_reference(tmp_path):
    result = run(tmp_path, SLOW, FAST)
    assert result.returncode == 0, result.stderr
    text = (tmp_path / "out.sdc").read_text()
    assert "set_input_delay 2.5000 -clock [get_clocks {clk}] -reference_pin [get_pins {r_slow/CLK}] -min" in text
    assert "set_output_delay -2.5000 -clock [get_clocks {clk}] -reference_pin [get_pins {r_slow/CLK}] -min" in text
    assert "set_input_delay 425.0000 -clock [get_clocks {clk}] -reference_pin [get_pins {r_slow/CLK}] -max" in text
    assert "r_fast" not in text


def test_lines_in_another_order_are_accepted(tmp_path):
    result = run(tmp_path, SLOW, FAST)
    assert result.returncode == 0, result.stderr
    assert (tmp_path / "out.sdc").read_text().count("set_timing_derate") == 2


def test_derates_come_out_in_one_order(tmp_path):
    outputs = []
    for slow in (SLOW, SLOW.replace("{ram_a/ram_a}", "{ram_c/ram_c}").replace("{ram_b/ram_b}", "{ram_a/ram_a}")
                 .replace("{ram_c/ram_c}", "{ram_b/ram_b}")):
        result = run(tmp_path, slow, FAST)
        assert result.returncode == 0, result.stderr
        outputs.append((tmp_path / "out.sdc").read_text())
    assert outputs[0] == outputs[1]
    lines = outputs[0].splitlines()
    assert lines[3].endswith("{ram_a/ram_a}]") and lines[4].endswith("{ram_b/ram_b}]")


def test_a_line_that_differs_fails(tmp_path):
    result = run(tmp_path, SLOW, FAST.replace("-early 0.9000 [get_lib_cells {ram_a", "-early 0.8000 [get_lib_cells {ram_a"))
    assert result.returncode != 0
    assert "disagree" in result.stderr
    assert not (tmp_path / "out.sdc").exists()
