#!/usr/bin/env python3
"""Runs each of the project's own checks on a damaged input, which it must reject.

Each case runs one check as make signoff runs it, with one input replaced by
a damaged copy from tests/cases/checks/ (or made here from the real input),
and passes only when the check exits non-zero and prints the failure that the
damage must cause. A check that accepts its damaged input, or fails for
another reason (a missing file, a crash), fails the case. Run after the own
checks, since most cases read the final netlists and sign-off folders.
"""

import argparse
import os
import re
import subprocess
import sys

import levels

CASES = levels.path("tests", "cases", "checks")
WORK = levels.path("build", "checks", "bad_inputs")
SRAM_VIEW = os.path.join(levels.PLATFORM, "lib", "NLDM", "fakeram_256x64.lib")


def sed_copy(script, source, target):
    with open(source) as handle:
        text = handle.read()
    for line in open(script):
        found = re.match(r"s/(.*)/(.*)/$", line.strip())
        if found:
            text, count = re.subn(found.group(1), found.group(2), text)
            if count == 0:
                sys.exit(f"bad_inputs: {levels.relative(script)} changes nothing in {source}")
    with open(target, "w") as handle:
        handle.write(text)


def swapped_channels(source, target):
    """The slice's channel file with the first two flops of channel 0 swapped."""
    with open(source) as handle:
        lines = handle.read().split("\n")
    flops = [index for index, line in enumerate(lines) if line.startswith("  flop ")]
    if len(flops) < 2:
        sys.exit(f"bad_inputs: fewer than two flops in {source}")
    first, second = flops[0], flops[1]
    lines[first], lines[second] = lines[second], lines[first]
    with open(target, "w") as handle:
        handle.write("\n".join(lines))


def cases():
    """Name, command, extra environment and the line the rejection must print."""
    os.makedirs(WORK, exist_ok=True)
    lib_copy = os.path.join(WORK, "fakeram_256x64_edited.lib")
    channels_copy = os.path.join(WORK, "hj_slice_channels_swapped.txt")
    slice_final = levels.path("build", "signoff", "hj_slice", "layout", "final.v")
    return [
        ("xcheck.py, a slice whose result valid has no reset",
         ["python3", "scripts/xcheck.py", "--level", "hj_slice",
          "--netlist", f"hj_slice={os.path.join(CASES, 'xcheck_slice_unreset.v')}",
          "--work", os.path.join(WORK, "xcheck")], {}, r"FAIL  hj_slice/res_valid: unknown", None),
        ("sram_power_free_lib.py, a view with a shorter read delay",
         ["python3", "scripts/sram_power_free_lib.py", "--check", lib_copy], {}, r"FAIL  timing: .* differ",
         lambda: sed_copy(os.path.join(CASES, "fakeram_timing_edit.sed"), SRAM_VIEW, lib_copy)),
        ("bump_sources.py, a top with one M9 strap a rail",
         ["python3", "scripts/bump_sources.py", "--layout", os.path.join(CASES, "bump_grid_sparse.def"),
          "--output", os.path.join(WORK, "bump_sources.toml")], {}, r"FAIL  bumps: .* none under", None),
        ("targets.py, a top channel 300 flops longer than the others",
         ["python3", "scripts/targets.py", "--only", "scan_balance",
          "--scan-channels", f"hj_top={os.path.join(CASES, 'scan_channels_unbalanced.txt')}",
          "--work", os.path.join(WORK, "targets")], {}, r"FAIL", None),
        ("bist_netlist_sim.py, an SRAM model whose writes OR into the array",
         ["python3", "scripts/bist_netlist_sim.py",
          "--sram-model", os.path.join(CASES, "fakeram_256x64_or_writes.v"),
          "--work", os.path.join(WORK, "bist")], {}, r"FAIL", None),
        ("flat_timing.tcl, func with a setup uncertainty of a whole period",
         ["sta", "-no_init", "-no_splash", "-exit", "scripts/flat_timing.tcl"],
         {"FLAT_SDC_func": os.path.join(CASES, "flat_timing_late_func.sdc"), "FLAT_MODES": "func",
          "FLAT_OUT": os.path.join(WORK, "flat_timing"), "FLAT_JOBS": "2"}, r"FAIL +func", None),
        ("scan_shift_sim.py, a slice channel file with two flops swapped",
         ["python3", "scripts/scan_shift_sim.py", "hj_slice", "--netlist", slice_final,
          "--channels", channels_copy, "--work", os.path.join(WORK, "scan")], {}, r"FAIL",
         lambda: swapped_channels(levels.path("build", "hj_slice", "scan_channels.txt"), channels_copy)),
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--only", help="run only the cases whose name contains this text")
    args = parser.parse_args()
    failures = 0
    ran = 0
    for name, command, extra, expected, prepare in cases():
        if args.only and args.only not in name:
            continue
        ran += 1
        log = os.path.join(WORK, re.sub(r"\W+", "_", name.split(",")[0]) + ".log")
        if prepare:
            prepare()
        environment = dict(os.environ, **extra)
        result = subprocess.run(command, cwd=levels.ROOT, env=environment, capture_output=True, text=True)
        output = result.stdout + result.stderr
        with open(log, "w") as handle:
            handle.write(output)
        if result.returncode == 0:
            verdict = "FAIL (accepted the damaged input)"
        elif not re.search(expected, output):
            verdict = f"FAIL (exit {result.returncode} without /{expected}/; see {levels.relative(log)})"
        else:
            verdict = "pass (rejected)"
        failures += not verdict.startswith("pass")
        print(f"{verdict:<12}  {name}", flush=True)
    if ran == 0:
        print("bad_inputs: no case ran")
        return 1
    print(f"{ran - failures} rejected as they must be, {failures} not")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
