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
FILES = ("verilog", "spef", "lef", "liberty", "slacks", "standalone")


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
        self.spef = os.path.join(self.work, f"{name}.spef")

    def inputs(self):
        needed = {
            "database": self.database,
            "gds": os.path.join(self.dir, "final", "6_final.gds"),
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
                    "VIEW_ORFS_VARS": self.files["orfs_vars"],
                    "VIEW_LIBERTY_DIR": os.path.join(self.work, "liberty")})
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


def resolve_sdc(level, mode, corner=None):
    """Writes a mode's constraints with at_mean_arrival's choices and every variable in place.

    With a corner, the session reads that corner alone, as the sign-off command does, and the file goes
    to CORNER/LEVEL_MODE.sdc under the level's folder; else all three corners pick one register.
    """
    source = level.files[f"sdc_{mode}"]
    name = f"{mode}_{corner}" if corner else mode
    standalone = os.path.join(level.work, f"standalone_{name}.sdc")
    corners = {"corners": corner} if corner else {}
    log = level.session("resolve", f"resolve_{name}", sdc=source, spef=level.spef, standalone=standalone,
                        slacks=os.path.join(level.work, f"slacks_{name}_original.txt"), **corners)
    references = dict(re.findall(r"^VIEW reference (\S+) (.+)$", log, re.M))
    arrivals = re.findall(r"^VIEW arrival (\S+) (\S+) (\S+) (\S+)$", log, re.M)
    if not os.path.isfile(standalone):
        raise RuntimeError(f"{shown(source)}: no standalone copy was written, see {shown(level.work)}")
    with open(standalone) as handle:
        text = handle.read()

    # Only comments may still name a variable, the sign-off procedures or a Tcl construct
    commands = [line for line in text.splitlines() if line and not line.startswith("#")]
    leftover = [line for line in commands
                if re.search(r"(?:^|\s)\$|\{\*\}|/opt/signoff|mean_arrival|^(?:set|source|if|foreach|proc)\b", line)
                and not re.fullmatch(r"set ::sta_\w+ \S+", line.strip())]
    if leftover:
        raise RuntimeError(f"{shown(source)}: the standalone copy still holds '{leftover[0]}'")

    head = [f"{level.name}, mode {mode}: {shown(source)} as a standalone SDC, written by {SCRIPT}",
            f"from {shown(level.database)} and its extracted parasitics ({revision()}).",
            "Every variable is written in, loops and conditions are unrolled, and no file of the sign-off",
            "tool is read. Each port budget is referenced to the register that at_mean_arrival chose on this layout,",
            "whose clock arrival lies nearest the mean at every corner. Clocks are propagated.",
            "Arrivals after the tree (ps):",
            ""]
    for clock in sorted(references):
        head.append(f"  {clock}: {references[clock]}")
        head += [f"    {corner:8} mean {mean:>8}   reference {own:>8}"
                 for name, corner, mean, own in arrivals if name == clock]
    if corner:
        head[4] = (f"whose clock arrival lies nearest the mean, with the {corner} corner read alone as the sign-off "
                   "command reads it. Clocks are propagated.")
        target = os.path.join(level.out, corner, f"{level.name}_{mode}.sdc")
        os.makedirs(os.path.dirname(target), exist_ok=True)
    else:
        target = level.target(f"_{mode}.sdc")
    with open(target, "w") as handle:
        handle.write("".join(f"# {line}".rstrip() + "\n" for line in head) + "\n" + text)

    # The copy, read without the procedures, must give every port the same slack
    # as the original
    level.session("check", f"check_{name}", sdc=target, spef=level.spef,
                  slacks=os.path.join(level.work, f"slacks_{name}_resolved.txt"), **corners)
    compare_slacks(os.path.join(level.work, f"slacks_{name}_original.txt"),
                   os.path.join(level.work, f"slacks_{name}_resolved.txt"), target)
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
    level.session("liberty", f"liberty_{corner}", corner=corner, sdc=view_sdc, spef=level.spef,
                  liberty=target)
    liberty_comment(target, [f"Timing model of {level.name} at the {corner} corner, mode func, written by {SCRIPT}",
                             f"(OpenROAD write_timing_model) from {shown(level.database)} ({revision()})"])


# TAP instruction map from the RTL, held against the Interface specification
def tap_map(target):
    with open(levels.path("rtl", "hj_tap.v")) as handle:
        rtl = handle.read()
    with open(levels.path("rtl", "hj_top.v")) as handle:
        top = handle.read()
    codes = {name: code for name, code in re.findall(r"localparam \[3:0\] IR_(\w+)\s*=\s*4'b([01]{4});", rtl)}
    # IEEE 1149.1 gives BYPASS the all-ones code, and the RTL decodes it only
    # as "any other code"
    bypass_code = "1111"
    register = re.search(r"^\s*reg \[(\d+):0\] ir;", rtl, re.M)
    version = re.search(r"localparam \[3:0\]\s+IDCODE_VERSION\s*=\s*4'h([0-9A-Fa-f]);", rtl)
    part = re.search(r"localparam \[15:0\]\s+IDCODE_PART\s*=\s*16'h([0-9A-Fa-f_]+);", rtl)
    fields = re.search(r"IDCODE_VALUE\s*=\s*\{IDCODE_VERSION, IDCODE_PART, MANUFACTURER_ID, 1'b1\};", rtl)
    manufacturer = re.search(r"parameter \[10:0\]\s+TAP_MANUFACTURER_ID\s*=\s*11'h([0-9A-Fa-f]+)", top)
    passed = re.search(r"\.MANUFACTURER_ID\(TAP_MANUFACTURER_ID\)\s*\)\s*u_tap\b", top)
    capture = re.search(r"state == CAPTURE_IR\)\s*\n\s*ir_shift <= IR_(\w+);", rtl)
    reset = re.search(r"state == TEST_LOGIC_RESET\)\s*\n\s*ir <= IR_(\w+);", rtl)
    status = re.search(r"localparam STATUS_BITS = 2 \+ LANES \* WAYS;", rtl)
    with open(levels.path("rtl", "hj_params.vh")) as handle:
        lanes = re.search(r"`define\s+HJ_LANES\s+(\d+)", handle.read())
    if not (codes and register and version and part and fields and manufacturer and passed and capture and reset
            and status and lanes):
        raise RuntimeError("rtl/hj_tap.v, rtl/hj_top.v or rtl/hj_params.vh: the instruction codes, IDCODE fields, "
                           "manufacturer parameter, Capture-IR value, status length or lane count were not found")
    if bypass_code in codes.values():
        raise RuntimeError(f"rtl/hj_tap.v gives {bypass_code}, the BYPASS code, to another instruction")
    ir_length = int(register.group(1)) + 1
    manufacturer = int(manufacturer.group(1), 16)
    idcode_value = int(version.group(1), 16) << 28 | int(part.group(1).replace("_", ""), 16) << 12
    idcode_value |= manufacturer << 1 | 1
    idcode = f"0x{idcode_value:08X}"
    lanes, ways = int(lanes.group(1)), levels.ways()
    status_bits = 2 + lanes * ways
    lengths = {"IDCODE": 32, "BYPASS": 1, "BIST": 1, "BIST_STATUS": status_bits}
    all_codes = dict(codes, BYPASS=bypass_code)

    # The Interface specification's TAP table
    with open(levels.path("doc", "interface.rst")) as handle:
        spec = handle.read()
    table = dict((name, code) for code, name in re.findall(r"\* - ([01]{4})\S*\s*\n\s*- ``(\w+)``", spec))
    spec_id = re.search(r"``IDCODE``\s*\n\s*- 32 bits, 0x([0-9A-Fa-f_]+)", spec)
    disagree = [name for name in ("IDCODE", "BIST", "BIST_STATUS") if codes.get(name) != table.get(name)]
    if not spec_id or "0x" + spec_id.group(1).replace("_", "").upper() != idcode:
        disagree.append("IDCODE value")
    if disagree:
        raise RuntimeError(f"rtl/hj_tap.v and the Interface specification differ on {', '.join(disagree)}")

    # The Production test document: instruction table, Capture-IR, IDCODE and status bits
    with open(levels.path("doc", "production_test.rst")) as handle:
        document = handle.read()
    rows = re.findall(r"\* - ``([01]{4})``\s*\n\s*- ``(\w+)``\s*\n\s*- [^\n]+\n\s*- (\d+)\n", document)
    documented = {name: (code, int(length)) for code, name, length in rows}
    bits = {}
    for slice_index, row in re.findall(r"\* - ``u_slice_(\d+)``((?:\s*\n\s*- \d+)+)", document):
        for way, bit in enumerate(re.findall(r"- (\d+)", row)):
            bits[(int(slice_index), way)] = int(bit)
    disagree = []
    if documented != {name: (all_codes[name], length) for name, length in lengths.items()}:
        disagree.append("instruction codes or data register lengths")
    if not re.search(rf"has a {ir_length}-bit instruction register", document):
        disagree.append("instruction register length")
    if f"Capture-IR loads ``{codes[capture.group(1)]}``" not in document:
        disagree.append("Capture-IR value")
    if f"the IDCODE is 0x{idcode_value >> 16:04X}_{idcode_value & 0xFFFF:04X}" not in document:
        disagree.append("IDCODE value")
    if bits != {(s, w): 2 + ways * s + w for s in range(lanes) for w in range(ways)}:
        disagree.append("BIST_STATUS bit map")
    if disagree:
        raise RuntimeError(f"rtl/hj_tap.v and the Production test document differ on {', '.join(disagree)}")

    width = 12
    lines = [f"# TAP instruction map of hj_top, generated by {SCRIPT} from rtl/hj_tap.v, rtl/hj_top.v and",
             f"# rtl/hj_params.vh ({revision()}). IEEE 1149.1, no boundary scan. Instructions and data shift in",
             "# and out least significant bit first. Update-DR has no effect on any data register.",
             f"ir_length {ir_length}",
             f"ir_capture {codes[capture.group(1)]}",
             f"reset_instruction {reset.group(1)}",
             f"idcode {idcode}",
             "# IDCODE fields: version in bits 31:28, part number in 27:12, JEDEC manufacturer code in 11:1",
             f"idcode_version 0x{int(version.group(1), 16):X}",
             f"idcode_part 0x{int(part.group(1).replace('_', ''), 16):04X}",
             f"idcode_manufacturer 0x{manufacturer:03X} (hj_top parameter TAP_MANUFACTURER_ID, set by chip integration)",
             "",
             "# code    instruction   dr_bits  data register",
             f"{codes['IDCODE']}      {'IDCODE':{width}}  {lengths['IDCODE']:<7}  identification, captures {idcode}",
             f"{bypass_code}      {'BYPASS':{width}}  {lengths['BYPASS']:<7}  bypass, captures 0",
             f"{codes['BIST']}      {'BIST':{width}}  {lengths['BIST']:<7}  bypass, captures 0; each Update-IR of this "
             "code starts one BIST run",
             f"{codes['BIST_STATUS']}      {'BIST_STATUS':{width}}  {status_bits:<7}  BIST status, captured in "
             "Capture-DR",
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
    physical = {"verilog": level.target(".v"), "spef": level.spef}
    if level.name == "hj_top":
        physical["lef"] = level.target(".lef")
    level.session("physical", "physical", **physical)
    with_header(physical["verilog"], [f"Netlist of {level.name}, scan stitched, {written}"], "//")

    # ASAP7 has one set of extraction rules, so the three corners get the
    # same extraction under their own names
    for corner in CORNERS:
        copy_with_header(level.spef, level.target(f"_{corner}.spef"),
                         [f"Parasitics of {level.name} for the {corner} corner, {written}.",
                          "OpenROAD extract_parasitics with the platform's only rules file, so the slow, typical",
                          "and fast files hold the same values."], "//")
    if level.name == "hj_top":
        with_header(physical["lef"], [f"Abstract of hj_top (OpenROAD write_abstract_lef), {written}"], "#")
    else:
        lef = level.target(".lef")
        copy_with_header(level.files["lef"], lef,
                         ["Abstract of hj_slice, written by flow/abstract.tcl (OpenROAD write_abstract_lef)",
                          f"and copied by {SCRIPT} ({revision()})"], "#")
        sources[os.path.basename(lef)] = shown(level.files["lef"])

    # Standalone constraints of every mode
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
    if level.name == "hj_top":
        tap_map(os.path.join(level.out, "hj_top_tap.txt"))

    # A flow run that rewrites the level meanwhile leaves views of two layouts
    changed = [name for name, stamp in stamps.items()
               if not os.path.isfile(name) or os.stat(name).st_mtime_ns != stamp]
    if changed:
        raise RuntimeError(f"{shown(changed[0])} changed during the run, so the views disagree; run again")
    manifest(level, sources)


def build_constraints(level, corners):
    """The standalone constraints of every mode and each corner alone, for the flat timing check."""
    level.files = level.inputs()
    shutil.rmtree(level.out, ignore_errors=True)
    shutil.rmtree(level.work, ignore_errors=True)
    os.makedirs(level.out)
    os.makedirs(level.work)
    level.session("physical", "physical", verilog=os.path.join(level.work, f"{level.name}.v"), spef=level.spef,
                  lef=os.path.join(level.work, f"{level.name}.lef"))
    for corner in corners:
        for mode in MODES:
            resolve_sdc(level, mode, corner)


def scan_channels(build, out):
    """The channel definition of both levels, from the script that writes it."""
    script = levels.path("scripts", "scan_channels.py")
    if not os.path.isfile(script):
        raise Missing(shown(script))
    target = os.path.join(out, "scan_channels.txt")
    if os.path.exists(target):
        os.remove(target)
    command = [sys.executable, script, "--out", out, "--work", os.path.join(out, "work", "scan_channels")]
    for level, option in (("hj_top", "top"), ("hj_slice", "slice")):
        command += [f"--{option}-odb", os.path.join(build, level, "final", "6_final.odb")]
    command += ["--channels", os.path.join(build, "hj_top", "scan_channels.txt"),
                "--slice-channels", os.path.join(build, "hj_slice", "scan_channels.txt")]
    result = subprocess.run(command, cwd=levels.ROOT, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(target):
        tail = " ".join((result.stdout + result.stderr).strip().splitlines()[-3:])
        raise RuntimeError(f"{shown(script)} exited {result.returncode} and wrote "
                           f"{'' if os.path.isfile(target) else 'no '}{shown(target)}: {tail}")
    with open(target, "rb") as handle:
        digest = hashlib.file_digest(handle, "sha256").hexdigest()
    with open(os.path.join(out, "MANIFEST"), "w") as handle:
        handle.write(f"# Hand-off views of both levels, written by {SCRIPT} ({revision()})\n"
                     "# sha256, file, source\n"
                     f"{digest}  scan_channels.txt  {shown(script)}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="*", help=f"some of {', '.join(levels.LEVELS)} (default: both)")
    parser.add_argument("--build", default=levels.path("build"), help="folder that holds the levels' builds")
    parser.add_argument("--out", default=levels.path("build", "views", "handoff"), help="default: build/views/handoff")
    parser.add_argument("--sdc-only", action="store_true",
                        help="write only the standalone SDC of every mode, each corner read alone "
                             "(LEVEL/CORNER/LEVEL_MODE.sdc under --out)")
    parser.add_argument("--corner", action="append", choices=CORNERS,
                        help="with --sdc-only, a corner to resolve (default: slow and fast)")
    args = parser.parse_args()

    unknown = [name for name in args.levels if name not in levels.LEVELS]
    if unknown:
        parser.error(f"no level {', '.join(unknown)}")

    failed = []
    for name in args.levels or levels.LEVELS:
        level = Level(name, os.path.abspath(args.build), os.path.abspath(args.out))
        print(f"views: {name}", flush=True)
        try:
            if args.sdc_only:
                build_constraints(level, args.corner or ["slow", "fast"])
            else:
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
    if args.sdc_only:
        return 1 if failed else 0
    print("views: scan channels", flush=True)
    try:
        scan_channels(os.path.abspath(args.build), os.path.abspath(args.out))
    except Missing as missing:
        failed.append("scan channels")
        print(f"views: scan channels FAILED, missing {missing}", flush=True)
    except (RuntimeError, OSError) as error:
        failed.append("scan channels")
        print(f"views: scan channels FAILED: {error}", flush=True)
    else:
        print(f"views: scan channels written to {shown(os.path.join(args.out, 'scan_channels.txt'))}", flush=True)

    if failed:
        print(f"views: no complete views of {', '.join(failed)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
