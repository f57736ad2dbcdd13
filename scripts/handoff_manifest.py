#!/usr/bin/env python3
"""Manifest of the hand-off set"""

import argparse
import hashlib
import json
import subprocess
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout


def inside(path, folder):
    try:
        Path(path).resolve().relative_to(Path(folder).resolve())
        return True
    except ValueError:
        return False


# Find the sign-off run that made or read a source
# A run's report lists every input it read with its hash, and its own outputs
# lie in its folder.
def find_run(source, digest, runs, inputs):
    for level, run in runs.items():
        if inside(source, run):
            return run, "output of the run"
    for level, run in runs.items():
        recorded = inputs[level].get(source)
        if recorded == digest:
            return run, "read by the run"
        if recorded is not None:
            return run, "CHANGED since the run read it"
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", type=Path, required=True, help="folder of the set")
    parser.add_argument("--run", action="append", required=True, help="LEVEL=sign-off run folder")
    parser.add_argument("--file", action="append", default=[], help="NAME=SOURCE of a copied file")
    parser.add_argument("--written", action="append", default=[], help="NAME=SCRIPT of a file written in the set")
    parser.add_argument("--maker", action="append", default=[], help="FOLDER=SCRIPT that made the files of a folder")
    parser.add_argument("--release", required=True, help="release that the set carries")
    parser.add_argument("--clock", required=True, help="NAME=PERIOD in ns of the clock that the release runs at")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    # Read the runs and the state of the tree
    runs = dict(entry.split("=", 1) for entry in args.run)
    inputs = {}
    verdicts = {}
    for level, run in runs.items():
        report = json.loads((Path(run) / "report.json").read_text())
        inputs[level] = report["inputs"]
        verdicts[level] = report["verdict"]
    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=all").splitlines()]
    tree = f"dirty ({len(changed)} paths)" if changed else "clean"
    tracked = set(git("ls-files").splitlines())
    print(f"handoff_manifest: commit {commit}, tree {tree}")

    # Match the files in the set with the listed ones
    sources = dict(entry.split("=", 1) for entry in args.file)
    scripts = dict(entry.split("=", 1) for entry in args.written)
    makers = dict(entry.split("=", 1) for entry in args.maker)
    present = sorted(str(path.relative_to(args.handoff)) for path in args.handoff.rglob("*") if path.is_file())
    present = [name for name in present if name != args.out.name]
    failures = [f"{name} is not listed" for name in present if name not in sources and name not in scripts]
    failures += [f"{name} is missing" for name in list(sources) + list(scripts) if name not in present]

    # Give each file its source, run and commit
    rows = []
    for name in present:
        digest = sha256(args.handoff / name)
        source = sources.get(name) or scripts.get(name)
        if source is None:
            rows.append([name, str((args.handoff / name).stat().st_size), digest, "-", "-", f"{commit} {tree}",
                         "NOT LISTED"])
            continue
        run, note = find_run(source, digest, runs, inputs)
        level = name.split("/")[0]
        if run is None and level in runs:
            run = runs[level]
        if name in scripts:
            note = f"written by {source}"
        elif note is None and str(Path(source).parent) in makers:
            note = f"made by {makers[str(Path(source).parent)]}"
        elif note is None and source in tracked:
            note = "differs from the commit" if source in changed else "as committed"
        elif note is None:
            note = "not committed"
        if note.startswith("CHANGED"):
            failures.append(f"{name}: {source} changed since {run} read it")
        rows.append([name, str((args.handoff / name).stat().st_size), digest, source, run or "-",
                     f"{commit} {tree}", note])

    # Write the manifest
    runs_text = ", ".join(f"{run} ({verdicts[level]})" for level, run in runs.items())
    clock, period = args.clock.split("=", 1)
    lines = [f"# Release {args.release} hand-off set, written by scripts/handoff_manifest.py, for the sign-off runs {runs_text}",
             f"# Release {args.release} runs {clock} at {float(period) * 1e3:g} ps"]
    if changed:
        lines.append(f"# Paths that differ from commit {commit}: {' '.join(changed)}")
    lines.append("\t".join(["file", "bytes", "sha256", "source", "run", "commit", "note"]))
    lines += ["\t".join(row) for row in rows]
    args.out.write_text("\n".join(lines) + "\n")
    print(f"handoff_manifest: {len(rows)} files listed in {args.out}")

    for failure in failures:
        print(f"handoff_manifest: FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
