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
import json
import os
import re
import shutil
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


def edited_rtl(script, name, folder):
    """A copy of rtl/ with one file edited by a sed script."""
    os.makedirs(folder, exist_ok=True)
    for file in os.listdir(levels.path("rtl")):
        shutil.copy(levels.path("rtl", file), folder)
    sed_copy(script, levels.path("rtl", name), os.path.join(folder, name))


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


def spef_without_nets(netlist, spef, folder, count=20):
    """A slice sign-off folder with the final netlist and a SPEF whose first COUNT nets are cut out."""
    os.makedirs(os.path.join(folder, "layout"), exist_ok=True)
    os.makedirs(os.path.join(folder, "parasitics"), exist_ok=True)
    link = os.path.join(folder, "layout", "final.v")
    if os.path.lexists(link):
        os.remove(link)
    os.symlink(netlist, link)
    with open(spef) as handle:
        text = handle.read()
    cut = re.subn(r"^\*D_NET .*?^\*END\n", "", text, count=count, flags=re.M | re.S)
    if cut[1] != count:
        sys.exit(f"bad_inputs: fewer than {count} nets in {spef}")
    with open(os.path.join(folder, "parasitics", "SS.spef"), "w") as handle:
        handle.write(cut[0])


def powered_srams(source, folder, internal_mw=2.85):
    """The slice's power table and report as if the power run had read the kit's SRAM view.

    Each SRAM gets 2.85 mW of internal power (1.345 pJ a clock edge at 1.06 GHz),
    and the macro figure rises by as much, so only the macros' own Liberty
    power is wrong.
    """
    os.makedirs(os.path.join(folder, "power"), exist_ok=True)
    with open(os.path.join(source, "power", "power.tcl")) as handle:
        script = handle.read()
    with open(os.path.join(folder, "power", "power.tcl"), "w") as handle:
        handle.write(script)
    with open(os.path.join(source, "power", "instances.tsv")) as handle:
        lines = handle.read().split("\n")
    added = 0
    for index, line in enumerate(lines[1:], 1):
        field = line.split("\t")
        if len(field) == 6 and field[1] == "fakeram_256x64":
            field[2] = repr(float(field[2]) + internal_mw / 1000)
            field[5] = repr(float(field[5]) + internal_mw / 1000)
            lines[index] = "\t".join(field)
            added += 1
    if added == 0:
        sys.exit(f"bad_inputs: no fakeram_256x64 in {source}/power/instances.tsv")
    with open(os.path.join(folder, "power", "instances.tsv"), "w") as handle:
        handle.write("\n".join(lines))
    with open(os.path.join(source, "report.json")) as handle:
        report = json.load(handle)
    report["figures"]["macro_power_mw"] += added * internal_mw
    with open(os.path.join(folder, "report.json"), "w") as handle:
        json.dump(report, handle)


def later_insertion(source, target):
    """The slice's slow view with its longest clock insertion 50 ps later."""
    with open(source) as handle:
        text = handle.read()
    pattern = r'(timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")([0-9.]+)'
    text, count = re.subn(pattern, lambda found: found.group(1) + f"{float(found.group(2)) + 50:.5f}", text)
    if count != 1:
        sys.exit(f"bad_inputs: {count} clock insertion arcs in {source}, expected one")
    with open(target, "w") as handle:
        handle.write(text)


def broken_document(folder):
    """A document folder with one file whose section underline is too short."""
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "broken.rst"), "w") as handle:
        handle.write("Probe pipeline\n=====\n\nThe title's underline is shorter than the title.\n")


def cases():
    """Name, command, extra environment and the line the rejection must print."""
    os.makedirs(WORK, exist_ok=True)
    lib_copy = os.path.join(WORK, "fakeram_256x64_edited.lib")
    channels_copy = os.path.join(WORK, "hj_slice_channels_swapped.txt")
    slice_final = levels.path("build", "signoff", "hj_slice", "layout", "final.v")
    slow_view = levels.path("build", "hj_slice", "hj_slice_slow.lib")
    slow_copy = os.path.join(WORK, "hj_slice_slow_late_insertion.lib")
    rtl_copy = os.path.join(WORK, "reset_uses_rtl")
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
        ("targets.py, a top configuration that reads the slice as RTL and so no bump feed points",
         ["python3", "scripts/targets.py", "--only", "ir_drop", "--var", "slice=rtl",
          "--work", os.path.join(WORK, "targets")], {},
         r"FAIL  ir_drop/feeds: no file that signoff/hj_top.toml reads gives power.sources", None),
        ("targets.py, a slice power table with the kit's internal power on every SRAM",
         ["python3", "scripts/targets.py", "--only", "macro_power",
          "--signoff", f"hj_slice={os.path.join(WORK, 'targets_power', 'hj_slice')}",
          "--work", os.path.join(WORK, "targets")], {},
         r"FAIL  macro_power/hj_slice: \d+ macros \(expected \d+\) with at most [1-9]",
         lambda: powered_srams(levels.signoff_dir("hj_slice"), os.path.join(WORK, "targets_power", "hj_slice"))),
        ("bist_netlist_sim.py, an SRAM model whose writes OR into the array",
         ["python3", "scripts/bist_netlist_sim.py",
          "--sram-model", os.path.join(CASES, "fakeram_256x64_or_writes.v"),
          "--work", os.path.join(WORK, "bist")], {},
         r"FAIL  clean/status: done 1, running 0, fail bits: u_slice_0 way 0, ", None),
        ("flat_timing.tcl, func with a setup uncertainty of a whole period",
         ["sta", "-no_init", "-no_splash", "-exit", "scripts/flat_timing.tcl"],
         {"FLAT_SDC_func": os.path.join(CASES, "flat_timing_late_func.sdc"), "FLAT_MODES": "func",
          "FLAT_CORNERS": "SS", "FLAT_OUT": os.path.join(WORK, "flat_timing"), "FLAT_JOBS": "1"},
         r"FAIL  func/SS/setup: worst slack -\d", None),
        ("flat_timing.tcl, a slice SPEF with 20 nets cut out",
         ["sta", "-no_init", "-no_splash", "-exit", "scripts/flat_timing.tcl"],
         {"FLAT_SIGNOFF_SLICE": os.path.join(WORK, "flat_spef", "hj_slice"), "FLAT_MODES": "func",
          "FLAT_CORNERS": "SS", "FLAT_OUT": os.path.join(WORK, "flat_timing_spef"), "FLAT_JOBS": "1"},
         r"FAIL  func/SS/parasitics: [1-9]\d* drivers with loads and no parasitics",
         lambda: spef_without_nets(slice_final, os.path.join(levels.signoff_dir("hj_slice"), "parasitics", "SS.spef"),
                                   os.path.join(WORK, "flat_spef", "hj_slice"))),
        ("scan_shift_sim.py, a slice channel file with two flops swapped",
         ["python3", "scripts/scan_shift_sim.py", "hj_slice", "--netlist", slice_final,
          "--channels", channels_copy, "--work", os.path.join(WORK, "scan")], {}, r"FAIL",
         lambda: swapped_channels(levels.path("build", "hj_slice", "scan_channels.txt"), channels_copy)),
        ("scan_channels.py, a slice channel file with two flops swapped",
         ["python3", "scripts/scan_channels.py", "--slice-channels", channels_copy,
          "--out", os.path.join(WORK, "scan_channels"), "--work", os.path.join(WORK, "scan_channels", "work")], {},
         r"FAIL  channel \d+: .*; element \d+ is flop \S+ \S+ \S+, simulated flop ",
         lambda: swapped_channels(levels.path("build", "hj_slice", "scan_channels.txt"), channels_copy)),
        ("check_floorplan.tcl, slice settings with 60% utilization and M7 for signals",
         ["openroad", "-exit", "-no_init", "scripts/check_floorplan.tcl"],
         {"LEVEL": "hj_slice", "DB": levels.path("build", "hj_slice", "3_place.odb"),
          "SETTINGS": levels.path("tests", "cases", "check_floorplan_bad_settings.tcl")},
         r"check_floorplan: hj_slice FAILED", None),
        ("check_docs.py, a document whose title underline is too short",
         ["python3", "scripts/check_docs.py", os.path.join(WORK, "documents")], {},
         r"broken\.rst:2: \(WARNING/2\) Title underline too short(.|\n)*0 passed, 1 failed", lambda: broken_document(os.path.join(WORK, "documents"))),
        ("slice_liberty_check.py, a slow view with its clock insertion 50 ps late",
         ["python3", "scripts/slice_liberty_check.py", "--liberty", f"SS={slow_copy}"], {},
         r"FAIL  SS/max_clock_tree_path: .* off; worst \+[3-9]\d\.\d ps", lambda: later_insertion(slow_view, slow_copy)),
        ("reset_uses.py, a PHASE_REQ refusal that takes the core reset's hclk copy as data",
         ["python3", "scripts/reset_uses.py", "--rtl", rtl_copy, "--work", os.path.join(WORK, "reset_uses")], {},
         r"FAIL  u_core_reset_ahb reaches u_ahb_regs\.hresp\n",
         lambda: edited_rtl(os.path.join(CASES, "reset_uses_ahb_regs.sed"), "hj_ahb_regs.v", rtl_copy)),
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
