#!/usr/bin/env python3
# ===========================================================================
# cone_equiv.py : combinational cone equivalence, one run
# ===========================================================================
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

JOB = Path(__file__).resolve().parent / "cone.yaml"


def no_answer(message):
    print("cone_equiv: no verdict: " + message)
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description="Prove a gate-level cone equal to its reference.")
    parser.add_argument("--golden", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--work", required=True, help="a new folder for the run")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--wall", type=int, default=120)
    args = parser.parse_args()

    # The checker refuses a path through a symbolic link and inputs in its own folder.
    work = Path(args.work).resolve()
    (work / "in").mkdir(parents=True)
    (work / "out").mkdir()
    shutil.copyfile(args.golden, work / "in" / "golden.v")
    shutil.copyfile(args.candidate, work / "in" / "candidate.v")
    libraries = ", ".join("'%s'" % Path(path).resolve() for path in args.lib)
    job = JOB.read_text().replace("@LIBERTY_FILES@", libraries).replace("@WALL_SECONDS@", str(args.wall))
    (work / "job.yaml").write_text(job)

    try:
        run = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, capture_output=True, text=True,
                             timeout=args.wall + 60)
    except subprocess.TimeoutExpired:
        no_answer("eqcheck ran past %d s in %s" % (args.wall + 60, work))
    (work / "run.log").write_text(run.stdout + run.stderr)
    lines = [line for line in (run.stdout + run.stderr).splitlines() if "Verdict:" in line]
    verdict = lines[-1].split("Verdict:", 1)[1].strip() if lines else "none"

    # Only exit 0 with EQUIVALENT passes, and only exit 1 with NOT-EQUIVALENT differs.
    try:
        reported = json.loads((work / "out" / "report.json").read_text()).get("verdict")
    except (OSError, ValueError):
        reported = None
    if run.returncode == 0 and reported == "EQUIVALENT":
        print("cone_equiv: equal: " + verdict[:200])
        return 0
    if run.returncode == 1 and reported == "NOT-EQUIVALENT":
        print("cone_equiv: differ: " + verdict[:200])
        return 1
    no_answer("eqcheck exit %d, report %s, %s (%s)" % (run.returncode, reported, verdict[:300], work / "run.log"))


if __name__ == "__main__":
    sys.exit(main())
