#!/usr/bin/env python3

import argparse
import datetime
import hashlib
import json
import subprocess
import sys
from pathlib import Path


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_run(report):
    if not report.exists():
        return {"report": str(report), "verdict": "no sign-off run"}
    data = json.loads(report.read_text())
    written = datetime.datetime.fromtimestamp(report.stat().st_mtime, datetime.timezone.utc)
    return {
        "report": str(report),
        "verdict": data.get("verdict", "unknown"),
        "time": written.isoformat(timespec="seconds"),
        "not_run": data.get("not_run", []),
        "inputs": data.get("inputs", {}),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True, help="report.json of the full sign-off run")
    parser.add_argument("--design-json", type=Path, default=Path("design.json"))
    args = parser.parse_args()
    design = json.loads(args.design_json.read_text())

    manifest = args.handoff / "manifest.json"
    files = sorted(path for path in args.handoff.iterdir() if path.is_file() and path != manifest)
    # Untracked files count too, because they can change what the build reads.
    changes = git("status", "--porcelain")
    record = {
        "design": design["top"],
        "clocks": {clock["port"]: clock["period_ns"] for clock in design["clocks"]},
        "commit": git("rev-parse", "HEAD"),
        "tree_clean": not changes,
        "changed_files": changes.splitlines(),
        "signoff": signoff_run(args.signoff),
        "files": [{"name": path.name, "bytes": path.stat().st_size, "sha256": sha256(path)} for path in files],
    }
    manifest.write_text(json.dumps(record, indent=2) + "\n")
    verdict = record["signoff"]["verdict"]
    print(f"{manifest}: {len(files)} files, commit {record['commit'][:12]}"
          f"{'' if record['tree_clean'] else ' with local changes'}, sign-off: {verdict}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
