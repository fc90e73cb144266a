#!/usr/bin/env python3
"""Digests of every stage's result in one or two build folders; with two, fails on any difference."""

import argparse
import concurrent.futures
import hashlib
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
import run  # noqa: E402

DEF_SCRIPT = "read_db $::env(DB)\nwrite_def $::env(DEF)\n"


def sha256(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def def_digest(database):
    """A database by the DEF that it writes, since the file itself may hold more than the design."""
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "def.tcl")
        with open(script, "w") as handle:
            handle.write(DEF_SCRIPT)
        out = os.path.join(folder, "stage.def")
        env = dict(os.environ, DB=database, DEF=out)
        result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", script], env=env,
                                capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(out):
            raise RuntimeError(f"openroad could not write the DEF of {database}:\n{result.stdout[-2000:]}")
        return sha256(out)


def results(build):
    """(level, stage, file) of every result that the stages write, GDS aside, which holds a date."""
    found = []
    for level, spec in run.LEVELS.items():
        for stage in spec["stages"]:
            for path in run.Stage(level, stage).outputs():
                relative = os.path.relpath(path, os.path.join(ROOT, "build"))
                if not relative.endswith(".gds"):
                    found.append((level, stage, relative))
    return found


def digests(build, workers):
    entries = results(build)
    for level, stage, relative in entries:
        if not os.path.exists(os.path.join(build, relative)):
            sys.exit(f"stage_digests: {os.path.join(build, relative)} is missing")
    with concurrent.futures.ThreadPoolExecutor(workers) as pool:
        jobs = {}
        for level, stage, relative in entries:
            path = os.path.join(build, relative)
            jobs[relative] = pool.submit(def_digest if path.endswith(".odb") else sha256, path)
        return [(level, stage, relative, jobs[relative].result()) for level, stage, relative in entries]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("builds", nargs="+", help="one or two build folders")
    parser.add_argument("-j", type=int, default=4, help="sessions at a time")
    args = parser.parse_args()
    if len(args.builds) > 2:
        parser.error("one or two build folders")
    tables = [digests(os.path.abspath(build), args.j) for build in args.builds]
    differ = 0
    for index, (level, stage, relative, digest) in enumerate(tables[0]):
        line = f"{level:9} {stage:13} {relative:45} {digest[:16]}"
        if len(tables) == 2:
            other = tables[1][index][3]
            same = other == digest
            differ += not same
            line += f" {other[:16]} {'same' if same else 'DIFFERENT'}"
        print(line)
    if len(tables) == 2:
        print(f"stage_digests: {len(tables[0]) - differ} of {len(tables[0])} results the same")
        sys.exit(1 if differ else 0)


if __name__ == "__main__":
    main()
