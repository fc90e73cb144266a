#!/usr/bin/env python3
"""Hand-off views of each level from its final database, under build/views/handoff/LEVEL/."""

import argparse
import functools
import hashlib
import os
import re
import shutil
import subprocess
import sys

import levels

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "bist", "shift")
SCRIPT = "scripts/views.py"
TCL = levels.path("scripts", "views.tcl")
THREADS = 4
# Session variables that name a file, which must exist once the session ends
FILES = ("verilog", "spef", "lef", "liberty", "slacks")


class Missing(Exception):
    pass


class Level:
    def __init__(self, name, build, out):
        self.name = name
        self.build = build
        self.dir = os.path.join(build, name)
        self.out = os.path.join(out, name)
        self.work = os.path.join(out, "work", name)
        self.database = os.path.join(self.dir, "final", "6_final.odb")
        self.slice = os.path.join(build, "hj_slice")

    def inputs(self):
        needed = {
            "database": self.database,
            "gds": os.path.join(self.dir, "final", "6_final.gds"),
            "scan": os.path.join(self.dir, "scan_channels.txt"),
            "orfs_vars": os.path.join(self.dir, "orfs", "objects", "asap7", self.name, "base", "vars.tcl"),
        }
        if self.name == "hj_slice":
            needed["lef"] = os.path.join(self.dir, "hj_slice.lef")
            needed["sram_lib"] = os.path.join(levels.PLATFORM, "lib", "NLDM", "fakeram_256x64.lib")
        for corner in CORNERS:
            needed[f"slice_{corner}"] = os.path.join(self.slice, f"hj_slice_{corner}.lib")
        for mode in MODES:
            needed[f"sdc_{mode}"] = levels.path("constraints", f"{self.name}_{mode}.sdc")
        missing = [name for name in needed.values() if not os.path.isfile(name)]
        if missing:
            raise Missing(", ".join(shown(name) for name in missing))
        return needed

    def macro_libraries(self, corner):
        if self.name == "hj_slice":
            return self.files["sram_lib"]
        return self.files[f"slice_{corner}"]

    def session(self, step, log_name, **variables):
        env = dict(os.environ)
        env.update({"VIEW_STEP": step, "VIEW_LEVEL": self.name, "VIEW_DB": self.database,
                    "VIEW_ORFS_VARS": self.files["orfs_vars"]})
        env.update({f"VIEW_MACRO_LIBS_{corner}": self.macro_libraries(corner) for corner in CORNERS})
        env.update({f"VIEW_{key.upper()}": value for key, value in variables.items()})
        log = os.path.join(self.work, f"{log_name}.log")
        with open(log, "w") as handle:
            result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(THREADS), TCL],
                                    cwd=levels.ROOT, env=env, stdout=handle, stderr=subprocess.STDOUT)
        with open(log) as handle:
            text = handle.read()
        if result.returncode != 0 or re.search(r"^\[ERROR", text, re.M):
            tail = " ".join(text.strip().splitlines()[-3:])
            raise RuntimeError(f"openroad step {step} failed (exit {result.returncode}), see {shown(log)}: {tail}")
        written = [value for key, value in variables.items() if key in FILES]
        missing = [name for name in written if not os.path.isfile(name)]
        if missing:
            tail = " ".join(text.strip().splitlines()[-2:])
            raise RuntimeError(f"openroad step {step} wrote no {shown(missing[0])}, see {shown(log)}: {tail}")
        return text

    def target(self, suffix):
        return os.path.join(self.out, f"{self.name}{suffix}")


def shown(name):
    return levels.relative(os.path.abspath(name))


@functools.lru_cache(maxsize=None)
def revision():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=levels.ROOT, capture_output=True, text=True)
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=levels.ROOT,
                           capture_output=True, text=True)
    if head.returncode != 0:
        return "unknown revision"
    return head.stdout.strip() + ("-dirty" if dirty.stdout.strip() else "")


def with_header(path, lines, comment):
    """Puts comment lines ahead of a file's text."""
    with open(path) as handle:
        text = handle.read()
    head = "".join(f"{comment} {line}\n" if line else f"{comment}\n" for line in lines)
    with open(path, "w") as handle:
        handle.write(head + text)


def copy_with_header(source, target, lines, comment):
    shutil.copyfile(source, target)
    with_header(target, lines, comment)


def liberty_comment(path, lines):
    """Liberty has block comments only."""
    with open(path) as handle:
        text = handle.read()
    with open(path, "w") as handle:
        handle.write("/*\n" + "".join(f" * {line}\n" for line in lines) + " */\n" + text)


# SDC resolution
ARRIVAL_CALL = re.compile(r"\[at_mean_arrival\s+(\w+)\s*\]")
HELPER_LINE = re.compile(r"^[ \t]*source[ \t]+/opt/signoff/sdc\.tcl[ \t]*\n", re.M)
PROPAGATED_BLOCK = re.compile(
    r"^if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n"
    r"(\s*set_propagated_clock \[all_clocks\]\n)\}\n", re.M)


def resolve_sdc(level, mode):
    """Evaluates at_mean_arrival on the final layout and writes the SDC with its choice in place of the call."""
    source = level.files[f"sdc_{mode}"]
    log = level.session("resolve", f"resolve_{mode}", sdc=source, spef=level.target(".spef"),
                        slacks=os.path.join(level.work, f"slacks_{mode}_original.txt"))
    references = dict(re.findall(r"^VIEW reference (\S+) (.+)$", log, re.M))
    arrivals = re.findall(r"^VIEW arrival (\S+) (\S+) (\S+) (\S+)$", log, re.M)

    with open(source) as handle:
        text = handle.read()
    calls = set(ARRIVAL_CALL.findall(text))
    unresolved = sorted(calls - references.keys())
    if unresolved:
        raise RuntimeError(f"{shown(source)}: at_mean_arrival gave no register for {', '.join(unresolved)}")

    def replace(match):
        return f"[list -clock {match.group(1)} -reference_pin [get_pins {{{references[match.group(1)]}}}]]"

    text = ARRIVAL_CALL.sub(replace, text)
    text, helpers = HELPER_LINE.subn("", text)
    # The hand-off is of the routed layout, so its clocks are propagated
    # whatever the reading tool sets
    text = PROPAGATED_BLOCK.sub(lambda match: match.group(1).lstrip(), text)
    leftover = re.findall(r"^.*(?:/opt/signoff|mean_arrival|clock_arrival).*$", text, re.M)
    if calls and not helpers or leftover:
        raise RuntimeError(f"{shown(source)}: cannot resolve the line {leftover[0] if leftover else 'source'}")

    head = [f"{level.name}, mode {mode}: {shown(source)} with the port budgets' reference registers written in,",
            f"by {SCRIPT} from {shown(level.database)} and its extracted parasitics ({revision()}).",
            "Each reference register is the one that at_mean_arrival chose, whose clock arrival lies nearest the",
            "mean at every corner. Clocks are propagated. Arrivals after the tree (ps):",
            ""]
    for clock in sorted(references):
        head.append(f"  {clock}: {references[clock]}")
        head += [f"    {corner:8} mean {mean:>8}   reference {own:>8}"
                 for name, corner, mean, own in arrivals if name == clock]
    target = level.target(f"_{mode}.sdc")
    with open(target, "w") as handle:
        handle.write("".join(f"# {line}".rstrip() + "\n" for line in head) + "\n" + text)

    # The resolved copy, read without the helper, must give every port the
    # same slack as the original
    level.session("check", f"check_{mode}", sdc=target, spef=level.target(".spef"),
                  slacks=os.path.join(level.work, f"slacks_{mode}_resolved.txt"))
    compare_slacks(os.path.join(level.work, f"slacks_{mode}_original.txt"),
                   os.path.join(level.work, f"slacks_{mode}_resolved.txt"), target)
    return target


def compare_slacks(original, resolved, target):
    with open(original) as handle:
        before = handle.read().splitlines()
    with open(resolved) as handle:
        after = handle.read().splitlines()
    if not before:
        raise RuntimeError(f"no port slack was read for {shown(target)}")
    differing = [line.split()[0] for line, other in zip(before, after) if line != other]
    if len(before) != len(after) or differing:
        raise RuntimeError(f"{shown(target)} times {len(differing)} ports differently from its source, "
                           f"first {differing[0] if differing else 'count'}")


def timing_model(level, corner, func_sdc):
    """The top's Liberty at one corner, from its resolved func SDC less set_driving_cell."""
    # write_timing_model counts an input's driving cell into every arc, so
    # the view's constraints leave it out, as the slice's abstract does
    with open(func_sdc) as handle:
        text = handle.read()
    text = re.sub(r"^\s*set_driving_cell\b.*\n", "", text, flags=re.M)
    view_sdc = os.path.join(level.work, "liberty_func.sdc")
    with open(view_sdc, "w") as handle:
        handle.write(f"# {shown(func_sdc)} less set_driving_cell, written by {SCRIPT}\n" + text)
    target = level.target(f"_{corner}.lib")
    level.session("liberty", f"liberty_{corner}", corner=corner, sdc=view_sdc, spef=level.target(".spef"),
                  liberty=target)
    liberty_comment(target, [f"Timing model of {level.name} at the {corner} corner, mode func, written by {SCRIPT}",
                             f"(OpenROAD write_timing_model) from {shown(level.database)} ({revision()})"])


# TAP instruction map from the RTL, held against the Interface specification
def tap_map(target):
    with open(levels.path("rtl", "hj_tap.v")) as handle:
        rtl = handle.read()
    codes = {name: code for name, code in re.findall(r"localparam \[3:0\] IR_(\w+)\s*=\s*4'b([01]{4});", rtl)}
    idcode = re.search(r"localparam \[31:0\] IDCODE_VALUE\s*=\s*32'h([0-9A-Fa-f_]+);", rtl)
    capture = re.search(r"state == CAPTURE_IR\)\s*\n\s*ir_shift <= IR_(\w+);", rtl)
    reset = re.search(r"state == TEST_LOGIC_RESET\)\s*\n\s*ir <= IR_(\w+);", rtl)
    status = re.search(r"localparam STATUS_BITS = 2 \+ LANES \* WAYS;", rtl)
    with open(levels.path("rtl", "hj_params.vh")) as handle:
        lanes = re.search(r"`define\s+HJ_LANES\s+(\d+)", handle.read())
    if not (codes and idcode and capture and reset and status and lanes):
        raise RuntimeError("rtl/hj_tap.v or rtl/hj_params.vh: the instruction codes, IDCODE, Capture-IR value, "
                           "status length or lane count were not found")
    idcode = "0x" + idcode.group(1).replace("_", "").upper()
    lanes, ways = int(lanes.group(1)), levels.ways()
    status_bits = 2 + lanes * ways

    with open(levels.path("doc", "interface.rst")) as handle:
        spec = handle.read()
    table = dict((name, code) for code, name in re.findall(r"\* - ([01]{4})\S*\s*\n\s*- ``(\w+)``", spec))
    spec_id = re.search(r"``IDCODE``\s*\n\s*- 32 bits, 0x([0-9A-Fa-f_]+)", spec)
    disagree = [name for name in ("IDCODE", "BIST", "BIST_STATUS") if codes.get(name) != table.get(name)]
    if not spec_id or "0x" + spec_id.group(1).replace("_", "").upper() != idcode:
        disagree.append("IDCODE value")
    if disagree:
        raise RuntimeError(f"rtl/hj_tap.v and the Interface specification differ on {', '.join(disagree)}")

    width = 12
    lines = [f"# TAP instruction map of hj_top, generated by {SCRIPT} from rtl/hj_tap.v and rtl/hj_params.vh",
             f"# ({revision()}). IEEE 1149.1, no boundary scan. Instructions and data shift in and out",
             "# least significant bit first.",
             "ir_length 4",
             f"ir_capture {codes[capture.group(1)]}",
             f"reset_instruction {reset.group(1)}",
             f"idcode {idcode}",
             "",
             "# code    instruction   dr_bits  data register",
             f"{codes['IDCODE']}      {'IDCODE':{width}}  32       identification, {idcode}",
             f"{codes['BIST']}      {'BIST':{width}}  1        bypass; each Update-IR of this code starts one BIST run",
             f"{codes['BIST_STATUS']}      {'BIST_STATUS':{width}}  {status_bits:<7}  BIST status, captured in Capture-DR",
             f"other     {'BYPASS':{width}}  1        bypass, captures 0",
             "",
             "# BIST_STATUS bits; fail bits read 0 while done is 0",
             "bit 0   done",
             "bit 1   running"]
    for slice_index in range(lanes):
        for way in range(ways):
            lines.append(f"bit {2 + ways * slice_index + way:<3} fail u_slice_{slice_index} way {way}")
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def manifest(level, sources):
    lines = [f"# Hand-off views of {level.name}, written by {SCRIPT} ({revision()})",
             "# sha256, file, source"]
    for name in sorted(os.listdir(level.out)):
        if name == "MANIFEST":
            continue
        with open(os.path.join(level.out, name), "rb") as handle:
            digest = hashlib.file_digest(handle, "sha256").hexdigest()
        lines.append(f"{digest}  {name}  {sources.get(name, SCRIPT)}")
    with open(os.path.join(level.out, "MANIFEST"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def build_level(level):
    level.files = level.inputs()
    stamps = {name: os.stat(name).st_mtime_ns for name in level.files.values()}
    shutil.rmtree(level.out, ignore_errors=True)
    shutil.rmtree(level.work, ignore_errors=True)
    os.makedirs(level.out)
    os.makedirs(level.work)
    database = shown(level.database)
    written = f"written by {SCRIPT} from {database} ({revision()})"
    sources = {}

    # Layout
    gds = level.target(".gds")
    shutil.copyfile(level.files["gds"], gds)
    sources[os.path.basename(gds)] = shown(level.files["gds"])

    # Netlist, parasitics and, for the top, the abstract
    physical = {"verilog": level.target(".v"), "spef": level.target(".spef")}
    if level.name == "hj_top":
        physical["lef"] = level.target(".lef")
    level.session("physical", "physical", **physical)
    with_header(physical["verilog"], [f"Netlist of {level.name}, scan stitched, {written}"], "//")
    with_header(physical["spef"], [f"Parasitics of {level.name} (OpenROAD extract_parasitics with the platform's",
                                    f"rules, one set for every corner), {written}"], "//")
    if level.name == "hj_top":
        with_header(physical["lef"], [f"Abstract of hj_top (OpenROAD write_abstract_lef), {written}"], "#")
    else:
        lef = level.target(".lef")
        copy_with_header(level.files["lef"], lef,
                         ["Abstract of hj_slice, written by flow/abstract.tcl (OpenROAD write_abstract_lef)",
                          f"and copied by {SCRIPT} ({revision()})"], "#")
        sources[os.path.basename(lef)] = shown(level.files["lef"])

    # Constraints of every mode with the helper's choice written in
    resolved = {mode: resolve_sdc(level, mode) for mode in MODES}
    for mode in MODES:
        sources[os.path.basename(resolved[mode])] = shown(level.files[f"sdc_{mode}"])

    # Timing views by corner
    for corner in CORNERS:
        if level.name == "hj_slice":
            target = level.target(f"_{corner}.lib")
            shutil.copyfile(level.files[f"slice_{corner}"], target)
            liberty_comment(target, [f"Timing model of hj_slice at the {corner} corner, mode func, written by",
                                     f"flow/abstract.tcl (OpenROAD write_timing_model), copied by {SCRIPT}"])
            sources[os.path.basename(target)] = shown(level.files[f"slice_{corner}"])
        else:
            timing_model(level, corner, resolved["func"])

    # Test
    scan = os.path.join(level.out, f"{level.name}_scan_channels.txt")
    shutil.copyfile(level.files["scan"], scan)
    sources[os.path.basename(scan)] = shown(level.files["scan"])
    if level.name == "hj_top":
        tap_map(os.path.join(level.out, "hj_top_tap.txt"))

    # A flow run that rewrites the level meanwhile leaves views of two layouts
    changed = [name for name, stamp in stamps.items()
               if not os.path.isfile(name) or os.stat(name).st_mtime_ns != stamp]
    if changed:
        raise RuntimeError(f"{shown(changed[0])} changed during the run, so the views disagree; run again")
    manifest(level, sources)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="*", help=f"some of {', '.join(levels.LEVELS)} (default: both)")
    parser.add_argument("--build", default=levels.path("build"), help="folder that holds the levels' builds")
    parser.add_argument("--out", default=levels.path("build", "views", "handoff"), help="default: build/views/handoff")
    args = parser.parse_args()

    unknown = [name for name in args.levels if name not in levels.LEVELS]
    if unknown:
        parser.error(f"no level {', '.join(unknown)}")

    failed = []
    for name in args.levels or levels.LEVELS:
        level = Level(name, os.path.abspath(args.build), os.path.abspath(args.out))
        print(f"views: {name}", flush=True)
        try:
            build_level(level)
        except Missing as missing:
            failed.append(name)
            shutil.rmtree(level.out, ignore_errors=True)
            print(f"views: {name} FAILED, missing {missing}; build the level first (make slice-abstract top-final)",
                  flush=True)
        except (RuntimeError, OSError) as error:
            failed.append(name)
            shutil.rmtree(level.out, ignore_errors=True)
            print(f"views: {name} FAILED: {error}", flush=True)
        else:
            print(f"views: {name} written to {shown(level.out)}", flush=True)
    if failed:
        print(f"views: no complete views of {', '.join(failed)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
