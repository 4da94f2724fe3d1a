import os
import stat
import subprocess
import sys
import textwrap
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CHECKS = ROOT / "checks"
CHAINS = 16


def run_script(script, *arguments):
    return subprocess.run([sys.executable, str(CHECKS / script), *map(str, arguments)],
                          capture_output=True, text=True, check=False, cwd=ROOT)


def result_line(output):
    lines = [line for line in output.splitlines() if line.startswith("CHECK ")]
    assert len(lines) == 1, output
    return lines[0]


# LAYOUT INPUTS
def small_def(masters, die=(0, 0, 24320, 24320)):
    components = "\n".join(f"    - cell_{index} {master} + PLACED ( 2160 2160 ) N ;"
                           for index, master in enumerate(masters))
    return textwrap.dedent(f"""\
        VERSION 5.8 ;
        DESIGN sohag_acu ;
        UNITS DISTANCE MICRONS 1000 ;
        DIEAREA ( {die[0]} {die[1]} ) ( {die[2]} {die[3]} ) ;
        COMPONENTS {len(masters)} ;
        """) + components + "\nEND COMPONENTS\nEND DESIGN\n"


SMALL_LEF = textwrap.dedent("""\
    VERSION 5.8 ;
    MACRO BLOCK_ASAP7_75t_L
      CLASS CORE ;
      SIZE 10.0 BY 10.0 ;
    END BLOCK_ASAP7_75t_L
    MACRO TAPCELL_ASAP7_75t_L
      CLASS CORE WELLTAP ;
      SIZE 1.0 BY 1.0 ;
    END TAPCELL_ASAP7_75t_L
    END LIBRARY
    """)
SMALL_CONFIG = textwrap.dedent("""\
    export FLOOR_CORE_MARGIN := 2.16
    export FLOOR_UTILISATION := 0.53
    export CHECK_UTILISATION_TOLERANCE := 0.025
    export FLOW_MACROS := fakeram_256x64
    """)


def test_slvt_share_passes_under_limit(tmp_path):
    layout = tmp_path / "layout.def"
    layout.write_text(small_def(["INVx1_ASAP7_75t_SL"] + ["INVx1_ASAP7_75t_L"] * 9 + ["FILLER_ASAP7_75t_SL"] * 20))
    result = run_script("slvt_share.py", "--def", layout, "--out", tmp_path)
    assert result.returncode == 0, result.stdout
    assert result_line(result.stdout) == "CHECK slvt_share PASS 10.00% <=25%"


def test_slvt_share_fails_over_limit(tmp_path):
    layout = tmp_path / "layout.def"
    layout.write_text(small_def(["INVx1_ASAP7_75t_SL"] * 3 + ["INVx1_ASAP7_75t_R"] * 7))
    result = run_script("slvt_share.py", "--def", layout, "--out", tmp_path)
    assert result.returncode == 1
    assert result_line(result.stdout).startswith("CHECK slvt_share FAIL 30.00%")
    assert (tmp_path / "slvt_share.txt").read_text().splitlines()[-1].startswith("CHECK slvt_share FAIL")


def test_slvt_share_fails_without_components(tmp_path):
    layout = tmp_path / "layout.def"
    layout.write_text("VERSION 5.8 ;\nDESIGN sohag_acu ;\nEND DESIGN\n")
    result = run_script("slvt_share.py", "--def", layout, "--out", tmp_path)
    assert result.returncode == 1
    assert "could not run" in result_line(result.stdout)


def run_utilisation(tmp_path, masters):
    (tmp_path / "cells.lef").write_text(SMALL_LEF)
    (tmp_path / "config.mk").write_text(SMALL_CONFIG)
    (tmp_path / "layout.def").write_text(small_def(masters))
    return run_script("utilisation.py", "--def", tmp_path / "layout.def", "--config", tmp_path / "config.mk",
                      "--lef", tmp_path / "cells.lef", "--out", tmp_path)


def test_utilisation_at_target_passes(tmp_path):
    # The core is 20 x 20 um, so 2 blocks and 12 taps give 212 um2, or 53%.
    result = run_utilisation(tmp_path, ["BLOCK_ASAP7_75t_L"] * 2 + ["TAPCELL_ASAP7_75t_L"] * 12)
    assert result.returncode == 0, result.stdout
    assert result_line(result.stdout) == "CHECK utilisation PASS 53.00% 53+-2.5%"


def test_utilisation_over_target_fails(tmp_path):
    result = run_utilisation(tmp_path, ["BLOCK_ASAP7_75t_L"] * 3)
    assert result.returncode == 1
    assert result_line(result.stdout).startswith("CHECK utilisation FAIL 75.00%")


def test_utilisation_fails_on_unknown_cell(tmp_path):
    result = run_utilisation(tmp_path, ["BLOCK_ASAP7_75t_L", "NAND9x1_ASAP7_75t_L"])
    assert result.returncode == 1
    assert "no LEF size for NAND9x1_ASAP7_75t_L" in result.stdout


# BENCH LOGS
def write_run(folder, lines, status=0):
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / "run.log"
    log.write_text("\n".join(lines) + "\n")
    (folder / "run.log.status").write_text(f"{status}\n")
    return log


COUNTING_MODEL = textwrap.dedent("""\
    module fakeram_256x64 (input clk, input ce_in);
      always @(posedge clk) if (ce_in === 1'b1)
        acu_sram_activity_pkg::chip_enable_cycles = acu_sram_activity_pkg::chip_enable_cycles + 1;
    endmodule
    """)


def idle_log(cycles, verdict="BENCH PASS"):
    return ["run idle seed 1 clk 0.943 ns pclk 10.000 ns", "FIGURE idle_start_ns 703", "FIGURE idle_end_ns 3532",
            f"FIGURE idle_chip_enable_cycles {cycles}", verdict]


def test_idle_chip_enables_pass_with_none(tmp_path):
    model = tmp_path / "fakeram_256x64.v"
    model.write_text(COUNTING_MODEL)
    log = write_run(tmp_path / "idle", idle_log(0))
    result = run_script("idle_chip_enables.py", "--log", log, "--model", model, "--out", tmp_path)
    assert result.returncode == 0, result.stdout
    assert result_line(result.stdout) == "CHECK idle_chip_enables PASS 0_cycles 0_cycles"


def test_idle_chip_enables_fail_on_enable(tmp_path):
    model = tmp_path / "fakeram_256x64.v"
    model.write_text(COUNTING_MODEL)
    log = write_run(tmp_path / "idle", idle_log(3, "BENCH FAIL: 1 errors in idle"))
    result = run_script("idle_chip_enables.py", "--log", log, "--model", model, "--out", tmp_path)
    assert result.returncode == 1
    assert result_line(result.stdout).startswith("CHECK idle_chip_enables FAIL 3_cycles")


def test_idle_chip_enables_fail_without_counting_model(tmp_path):
    model = tmp_path / "fakeram_256x64.v"
    model.write_text("module fakeram_256x64 (input clk, input ce_in);\nendmodule\n")
    log = write_run(tmp_path / "idle", idle_log(0))
    result = run_script("idle_chip_enables.py", "--log", log, "--model", model, "--out", tmp_path)
    assert result.returncode == 1
    assert "does not count its chip-enable cycles" in result.stdout


def test_idle_chip_enables_fail_on_missing_figure(tmp_path):
    model = tmp_path / "fakeram_256x64.v"
    model.write_text(COUNTING_MODEL)
    log = write_run(tmp_path / "idle", idle_log(0)[:3] + ["BENCH PASS"])
    result = run_script("idle_chip_enables.py", "--log", log, "--model", model, "--out", tmp_path)
    assert result.returncode == 1
    assert "prints no FIGURE idle_chip_enable_cycles" in result.stdout


# POWER
SMALL_VCD = textwrap.dedent("""\
    $timescale 1 ps $end
    $scope module sohag_acu_tb $end
    $var reg 1 ! clk $end
    $scope module dut $end
    $var wire 1 ! clk $end
    $var wire 1 " net_a $end
    $scope module cell_a $end
    $var wire 1 " Y $end
    $var wire 1 # delayed_A $end
    $upscope $end
    $upscope $end
    $upscope $end
    $enddefinitions $end
    #0
    $dumpvars
    0!
    0"
    0#
    $end
    #500
    1!
    1"
    #1000
    0!
    #1500
    1!
    0"
    #2000
    0!
    #2500
    1!
    #3000
    0!
    """)

FAKE_POWER = textwrap.dedent("""\
    #!{python}
    import os
    name = os.path.basename(os.environ["CHECK_VCD"]).split(".")[0]
    cells = {{"idle": {idle}, "one_lane": {one_lane}, "full_load": 10.0}}[name] * 1e-3
    print("Annotated {annotated} pin activities.")
    print("leaf pins 1000")
    print("Sequential {{0:.3e}} 0 {leakage:.3e} {{0:.3e}} 50.0%".format(cells / 2))
    print("Combinational {{0:.3e}} 0 {leakage:.3e} {{0:.3e}} 30.0%".format(cells / 4))
    print("Clock {{0:.3e}} 0 0 {{0:.3e}} 20.0%".format(cells / 4))
    print("Macro 1.0e-03 0 1.0e-04 1.1e-03 0%")
    print("Pad 0 0 0 0 0%")
    """)


def power_case(tmp_path, idle=1.0, one_lane=3.0, annotated=990, with_spef=True, idle_verdict="BENCH PASS",
               leakage_mw=0.02):
    tool = tmp_path / "fake_power.py"
    tool.write_text(FAKE_POWER.format(python=sys.executable, idle=idle, one_lane=one_lane, annotated=annotated,
                                      leakage=leakage_mw * 1e-3 / 2))
    tool.chmod(tool.stat().st_mode | stat.S_IEXEC)
    layout = tmp_path / "layout.def"
    layout.write_text("VERSION 5.8 ;\n")
    spef = tmp_path / "layout.spef"
    if with_spef:
        spef.write_text("*SPEF\n")
        os.utime(spef, (layout.stat().st_mtime + 10, layout.stat().st_mtime + 10))
    arguments = ["--def", layout, "--spef", spef if with_spef else "", "--sdc", tmp_path / "none.sdc",
                 "--clock-ns", "0.943", "--openroad", str(tool), "--work", tmp_path / "work", "--out", tmp_path]
    windows = {"idle": ("idle_start_ns", "idle_end_ns"), "one_lane": ("load_start_ns", "load_end_ns"),
               "full_load": ("load_start_ns", "load_end_ns")}
    for name, (start, end) in windows.items():
        verdict = idle_verdict if name == "idle" else "BENCH PASS"
        log = write_run(tmp_path / name, [f"run {name} seed 1 clk 0.943 ns pclk 10.000 ns",
                                          f"FIGURE {start} 1", f"FIGURE {end} 2", verdict])
        (tmp_path / name / "wave.vcd").write_text(SMALL_VCD)
        arguments += ["--run", f"{name}={log}"]
    return run_script("power_ratios.py", *arguments)


def test_power_ratios_pass(tmp_path):
    result = power_case(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert result_line(result.stdout) == ("CHECK power_ratios PASS idle=10.0%,one_lane=30.0%,leakage=0.02mW "
                                          "idle<=15%,one_lane<=40%,leakage<=1mW")


def test_power_ratios_fail_on_idle_power(tmp_path):
    result = power_case(tmp_path, idle=2.0)
    assert result.returncode == 1
    assert result_line(result.stdout).startswith("CHECK power_ratios FAIL idle=20.0%,one_lane=30.0%")


def test_power_ratios_fail_on_one_lane_power(tmp_path):
    result = power_case(tmp_path, one_lane=4.5)
    assert result.returncode == 1
    assert "one_lane=45.0%" in result_line(result.stdout)


def test_power_ratios_fail_on_leakage(tmp_path):
    result = power_case(tmp_path, leakage_mw=1.2)
    assert result.returncode == 1
    assert result_line(result.stdout).startswith("CHECK power_ratios FAIL idle=10.0%,one_lane=30.0%,leakage=1.20mW")


def test_power_ratios_estimate_never_passes(tmp_path):
    result = power_case(tmp_path, with_spef=False)
    assert result.returncode == 1
    line = result_line(result.stdout)
    assert line.startswith("CHECK power_ratios FAIL idle=10.0%") and "estimate" in line


def test_power_ratios_fail_on_failed_bench(tmp_path):
    result = power_case(tmp_path, idle_verdict="BENCH FAIL: 2 errors in idle")
    assert result.returncode == 1
    assert "bench failed in idle" in result_line(result.stdout)


def test_power_ratios_fail_on_unmatched_activity(tmp_path):
    result = power_case(tmp_path, annotated=400)
    assert result.returncode == 1
    assert "gave activity to 40.0% of the pins only" in result_line(result.stdout)


def test_power_window_keeps_cell_pins_inside_the_window(tmp_path):
    source = tmp_path / "wave.vcd"
    source.write_text(SMALL_VCD)
    target = tmp_path / "window.vcd"
    result = run_script("vcd_window.py", source, target, "--from-ns", "1", "--to-ns", "2.5",
                        "--scope", "sohag_acu_tb/dut")
    assert result.returncode == 0, result.stderr
    text = target.read_text()
    assert "delayed_A" not in text and " Y $end" in text
    assert text.split("$enddefinitions $end\n")[1] == "#0\n$dumpvars\n0!\n1\"\n$end\n#500\n1!\n0\"\n#1000\n0!\n#1500\n1!\n"


def test_power_window_fails_past_the_end(tmp_path):
    source = tmp_path / "wave.vcd"
    source.write_text(SMALL_VCD)
    result = run_script("vcd_window.py", source, tmp_path / "window.vcd", "--from-ns", "1", "--to-ns", "9",
                        "--scope", "sohag_acu_tb/dut")
    assert result.returncode != 0
    assert "before the window's end" in result.stderr


# NETLISTS FOR THE SIMULATIONS
PORTS = textwrap.dedent("""\
    input clk, rst_n, pclk, presetn, test_mode, scan_en,
    input [3:0] req_valid, input [207:0] req_addr, input [63:0] req_td_id, input [95:0] req_qpn,
    input [51:0] req_length, input [3:0] req_write, input [31:0] req_tag,
    output [3:0] req_ready, output [3:0] verdict_valid, output [43:0] verdict_data,
    output walk_req_valid, input walk_req_ready, output [63:0] walk_req_data,
    input walk_fill_valid, output walk_fill_ready, input [63:0] walk_fill_data,
    input apb_psel, apb_penable, apb_pwrite, input [11:0] apb_paddr, input [31:0] apb_pwdata,
    output [31:0] apb_prdata, output apb_pready, apb_pslverr, apb_irq,
    input [15:0] scan_in, output [15:0] scan_out""")


def chain_netlist(flops_per_chain=3, broken=None, stuck=None, longer=()):
    """Sixteen chains of inverting scan flops; a broken chain loses a link, a stuck flop never selects SI,
    and each chain named in longer gets two more flops."""
    cells = []
    for chain in range(CHAINS):
        clock = "pclk" if chain == CHAINS - 1 else "clk"
        previous = f"scan_in[{chain}]"
        for index in range(flops_per_chain + (2 if chain in longer else 0)):
            name = f"chain{chain}_flop{index}"
            select = "1'b0" if (chain, index) == stuck else "scan_en"
            scan_input = "1'b0" if (chain, index) == broken else previous
            cells.append(f"  wire {name}_q;")
            cells.append(f"  SDFHx1_ASAP7_75t_R {name} (.CLK({clock}), .D(1'b0), .SE({select}), "
                         f".SI({scan_input}), .QN({name}_q));")
            previous = f"{name}_q"
        cells.append(f"  BUFx2_ASAP7_75t_R scan_out_buffer_{chain} (.A({previous}), .Y(scan_out[{chain}]));")
    return f"module sohag_acu (\n{PORTS}\n);\n" + "\n".join(cells) + "\nendmodule\n"


def run_make(tmp_path, netlist_text, target):
    netlist = tmp_path / "layout.v"
    netlist.write_text(netlist_text)
    return subprocess.run(
        ["make", "--no-print-directory", "-f", "checks/checks.mk", target, f"CHECK_NETLIST={netlist}",
         f"CHECK_DEF={tmp_path / 'layout.def'}", f"CHECK_DIR={tmp_path / 'checks'}",
         f"FLOW_RESULTS={tmp_path}", "CHECK_MACRO_MODELS="],
        capture_output=True, text=True, check=False, cwd=ROOT)


def test_scan_shift_passes_on_whole_chains(tmp_path):
    result = run_make(tmp_path, chain_netlist(), "scan-shift")
    assert result.returncode == 0, result.stdout + result.stderr
    assert result_line(result.stdout) == "CHECK scan_shift PASS 0_broken_of_16 0_broken_chains"
    assert "chain 4: 3 flops, output inverted" in result.stdout


def test_scan_shift_fails_on_broken_chain(tmp_path):
    result = run_make(tmp_path, chain_netlist(broken=(5, 1)), "scan-shift")
    assert result.returncode != 0
    assert "chain 5 breaks after 1 flops" in result.stdout
    assert result_line(result.stdout).startswith("CHECK scan_shift FAIL")


def test_scan_shift_fails_on_flop_that_never_shifts(tmp_path):
    # The trace finds the chain whole, so only the simulation can see that its second flop never shifts.
    result = run_make(tmp_path, chain_netlist(stuck=(9, 1)), "scan-shift")
    assert result.returncode != 0
    assert result_line(result.stdout).startswith("CHECK scan_shift FAIL 1_broken_of_16")
    assert "broken: 9" in result.stdout


def test_scan_shift_fails_on_unbalanced_core_chains(tmp_path):
    # Every chain shifts, but chain 6 holds two flops more than the other core chains.
    result = run_make(tmp_path, chain_netlist(longer=(6,)), "scan-shift")
    assert result.returncode != 0
    assert result_line(result.stdout).startswith("CHECK scan_shift FAIL 0_broken_of_16")
    assert "core chains unbalanced: 3 to 5 flops" in result.stdout


def test_xcheck_fails_on_unreset_output(tmp_path):
    cells = [f"  TIELOx1_ASAP7_75t_R tie_{index} (.L({port}));" for index, port in enumerate(
             ["req_ready[0]", "req_ready[1]", "req_ready[2]", "req_ready[3]", "verdict_valid[0]",
              "verdict_valid[1]", "verdict_valid[2]", "verdict_valid[3]", "walk_req_valid", "walk_fill_ready",
              "apb_pready", "apb_pslverr"])]
    cells.append("  wire irq_q;")
    cells.append("  DFFHQNx1_ASAP7_75t_R irq_flop (.CLK(pclk), .D(irq_q), .QN(irq_q));")
    cells.append("  BUFx2_ASAP7_75t_R irq_buffer (.A(irq_q), .Y(apb_irq));")
    netlist = f"module sohag_acu (\n{PORTS}\n);\n" + "\n".join(cells) + "\nendmodule\n"
    result = run_make(tmp_path, netlist, "xcheck")
    assert result.returncode != 0
    assert "XCHECK unknown apb_irq" in result.stdout
    assert result_line(result.stdout).startswith("CHECK xcheck FAIL")
