import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "worst_paths.py"


def path_text(start, slack):
    return (f"Startpoint: {start}\n"
            "Endpoint: sink\n"
            "Path Type: max\n\n"
            "                                        0.1000   data arrival time\n"
            f"                                        {slack:.4f}   slack ({'MET' if slack >= 0 else 'VIOLATED'})\n\n\n")


def make_run(folder, slacks):
    for mode in ("func", "shift", "mbist"):
        for check, corner in (("setup", "SS"), ("hold", "FF")):
            report = folder / "timing" / mode / corner / f"{check}.rpt"
            report.parent.mkdir(parents=True, exist_ok=True)
            report.write_text("[WARNING STA-1010] No common period.\n"
                              + "".join(path_text(f"{mode}_{index}", slack) for index, slack in enumerate(slacks)))


def run(folder, out):
    return subprocess.run([sys.executable, str(SCRIPT), str(folder), "--label", "test", "--out", str(out)],
                          capture_output=True, text=True, check=False)


def test_takes_the_least_slack_of_each_report(tmp_path):
    make_run(tmp_path / "run", [0.0500, 0.0123, 0.3000])
    result = run(tmp_path / "run", tmp_path / "out.rst")
    assert result.returncode == 0, result.stderr
    text = (tmp_path / "out.rst").read_text()
    assert text.count("slack 12.3 ps") == 6
    assert "Startpoint: func_1" in text and "Startpoint: func_0" not in text


def test_missing_report_fails(tmp_path):
    make_run(tmp_path / "run", [0.0500])
    (tmp_path / "run" / "timing" / "mbist" / "FF" / "hold.rpt").unlink()
    result = run(tmp_path / "run", tmp_path / "out.rst")
    assert result.returncode == 1
    assert "missing report" in result.stderr
    assert not (tmp_path / "out.rst").exists()


def test_path_without_slack_fails(tmp_path):
    make_run(tmp_path / "run", [0.0500])
    report = tmp_path / "run" / "timing" / "func" / "SS" / "setup.rpt"
    report.write_text(report.read_text().replace("slack (MET)", "slack"))
    result = run(tmp_path / "run", tmp_path / "out.rst")
    assert result.returncode == 1
    assert "without exactly one slack line" in result.stderr
