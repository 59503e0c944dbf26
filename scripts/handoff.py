#!/usr/bin/env python3
# ===========================================================================
# handoff.py : one level's hand-off folder, manifest and checksums
# ===========================================================================
import argparse
import hashlib
import re
import shutil
import subprocess
import sys
from pathlib import Path

CONTENTS = {
    ".gds": "layout",
    ".lef": "abstract",
    ".v": "final netlist",
    ".spef": "parasitics",
    ".sdc": "constraints",
    ".csv": "pin table",
}


def describe(name, source):
    """What a file holds, read from its name and, for Liberty, from its header."""
    if name.endswith(".lib"):
        header = source.open(errors="replace").read(4096)
        corner = re.search(r"library \(\w+_(\w+)\)", header)
        voltage = re.search(r"nom_voltage : ([0-9.]+);", header)
        temperature = re.search(r"nom_temperature : (-?[0-9.]+);", header)
        if not (corner and voltage and temperature):
            raise ValueError(f"{source} has no library name, nominal voltage or temperature")
        return (f"timing view, {corner.group(1).upper()} corner, {float(voltage.group(1)):.2f} V, "
                f"{float(temperature.group(1)):.0f} C")
    if name.endswith(".sdc"):
        mode = name.split(".")[-2]
        return f"constraints, {mode} mode"
    for suffix, content in CONTENTS.items():
        if name.endswith(suffix):
            return content
    raise ValueError(f"{name} is of no kind that the hand-off knows")


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True, check=True)
        status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                                capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise ValueError(f"cannot read the commit: {error}")
    state = "with uncommitted changes to tracked files" if status.stdout.strip() else "clean"
    return head.stdout.strip(), state


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Copies one level's hand-off files and writes their manifest.")
    parser.add_argument("--level", required=True, help="design name of the level")
    parser.add_argument("--out", required=True, help="hand-off folder, emptied first")
    parser.add_argument("--note", action="append", default=[], help="line for the manifest's notes")
    parser.add_argument("files", nargs="+", help="NAME=ORIGIN for each file")
    args = parser.parse_args()

    # A failed hand-off leaves no folder behind, so no earlier one passes for it.
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)

    items = []
    missing = []
    for item in args.files:
        name, separator, origin = item.partition("=")
        if not separator or not name or "/" in name:
            sys.exit(f"handoff: FAIL cannot read '{item}', expected NAME=ORIGIN")
        source = Path(origin)
        if not source.is_file() or source.stat().st_size == 0:
            missing.append(origin)
            continue
        items.append((name, origin, source))
    if missing:
        sys.exit(f"handoff: FAIL {args.level}: missing or empty {' '.join(missing)}")
    if len({name for name, _, _ in items}) != len(items):
        sys.exit(f"handoff: FAIL {args.level}: two files share a name")

    try:
        rows = [(name, origin, describe(name, source)) for name, origin, source in items]
        head, state = commit()
    except (OSError, ValueError) as error:
        sys.exit(f"handoff: FAIL {args.level}: {error}")

    out.mkdir(parents=True)
    sums = []
    for name, origin, source in items:
        shutil.copyfile(source, out / name)
        sums.append(f"{sha256(out / name)}  {name}")
    (out / "SHA256SUMS").write_text("\n".join(sums) + "\n")

    table = [("File", "Origin", "Content")] + rows + [("SHA256SUMS", "-", "checksums of the files above")]
    widths = [max(len(row[column]) for row in table) for column in range(3)]
    title = f"{args.level} hand-off views"
    lines = [title, "=" * len(title), "", f"Written by make handoff from commit {head} ({state}).", ""]
    for row in table:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("")
    if args.note:
        lines += ["Notes", "-----"] + [f"- {note}" for note in args.note] + [""]
    (out / "README.txt").write_text("\n".join(lines))
    print(f"handoff: {args.level}: {len(items)} files in {out} from commit {head} ({state})")


if __name__ == "__main__":
    main()
