#!/usr/bin/env python3
"""Stage runner: runs a level's stages in order, skipping those whose inputs hash the same."""

import argparse
import functools
import glob
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW = os.path.join(ROOT, "flow")
RTL = os.path.join(ROOT, "rtl")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
THREADS = int(os.environ.get("FLOW_THREADS", "8"))

# With HJ_SLICE_VIEWS=placed the top is synthesized against views of the
# placed slice (flow/placed_views.tcl, run by make), so that CI can check the
# top's constraints without routing the slice first
SLICE_VIEWS = os.environ.get("HJ_SLICE_VIEWS", "routed") != "placed"
PLACED_VIEWS = os.path.join(ROOT, "build", "hj_slice", "placed_views")

# The platform bars *x1p*, *xp*, SDF* and ICG* already. DFFHQx4 and DFFLQx4
# have no scan twin, so they are barred too and flops map to DFFHQNx1 and
# DFFLQNx1, which are swapped to SDFH and SDFL later.
DONT_USE = "*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*"

# Mapped with SLVT, a third of the slice's cells were SLVT against a limit of
# a quarter, and its paths met the clock without them. Synthesis therefore
# maps to LVT and RVT, and SLVT is left to the repairs after it.
SYNTH_DONT_USE = DONT_USE + " *_ASAP7_75t_SL"

# What the top reads of the routed slice
SLICE_OUTPUTS = ["hj_slice.lef", "hj_slice_slow.lib", "hj_slice_typical.lib", "hj_slice_fast.lib",
                 "scan_channels.txt", os.path.join("final", "6_final.def")]

# Core clock period for the interim constraints (ps)
CORE_PERIOD = 943.3

LEVELS = {
    "hj_slice": {
        "stages": ["synth", "floorplan", "global_place", "stitch", "place", "cts", "global_route",
                   "route", "eco", "final", "abstract"],
        "blackboxes": [],
    },
    "hj_top": {
        "stages": ["synth", "floorplan", "global_place", "stitch", "place", "cts", "global_route",
                   "route", "eco", "final"],
        "blackboxes": ["hj_slice"],
    },
}


def level_dir(level):
    return os.path.join(ROOT, "build", level)


def orfs_dirs(level):
    home = os.path.join(level_dir(level), "orfs")
    tail = os.path.join("asap7", level, "base")
    return {kind: os.path.join(home, kind, tail) for kind in ("results", "logs", "reports", "objects")}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def rtl_files(top, blackboxes):
    """Files that the level's top module reaches, found by module name and include."""
    defined = {}
    texts = {}
    for path in sorted(glob.glob(os.path.join(RTL, "*.v")) + glob.glob(os.path.join(RTL, "*.sv"))):
        with open(path) as handle:
            texts[path] = strip_comments(handle.read())
        for name in re.findall(r"^\s*module\s+(\w+)", texts[path], re.M):
            defined[name] = path
    if top not in defined:
        sys.exit(f"run.py: no module {top} under rtl/")
    files = []
    includes = set()
    pending = [defined[top]]
    while pending:
        path = pending.pop()
        if path in files:
            continue
        files.append(path)
        text = texts[path]
        for name in re.findall(r'`include\s+"([^"]+)"', text):
            includes.add(os.path.join(RTL, name))
        own = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
        for word in set(re.findall(r"\b[A-Za-z_]\w*\b", text)):
            if word in defined and word not in own and word not in blackboxes:
                pending.append(defined[word])
    return sorted(files), sorted(includes)


@functools.lru_cache(maxsize=None)
def sdc_file(level):
    """The mode's constraints once they exist, else interim ones written here."""
    for pattern in (f"{level}.sdc", f"{level}_func.sdc", f"{level}.func.sdc", f"{level}*func*.sdc"):
        found = sorted(glob.glob(os.path.join(ROOT, "constraints", pattern)))
        if found:
            return found[0]
    path = os.path.join(level_dir(level), "interim.sdc")
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(INTERIM_SDC.format(period=CORE_PERIOD, half=CORE_PERIOD / 2))
    print(f"run.py: no constraints/{level}*.sdc yet, using the interim {path}")
    return path


INTERIM_SDC = """\
# Interim constraints written by flow/run.py until the mode's SDC exists
create_clock -name clk_core -period {period} [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_input_delay {half} -clock clk_core [all_inputs -no_clocks]
set_output_delay {half} -clock clk_core [all_outputs]
set_load 4 [all_outputs]
"""


def digest_files(paths):
    result = hashlib.sha256()
    for path in paths:
        result.update(os.path.relpath(path, ROOT).encode())
        with open(path, "rb") as handle:
            result.update(hashlib.sha256(handle.read()).digest())
    return result.hexdigest()


def tool_versions():
    versions = []
    for command in (["openroad", "-version"], ["yosys", "-V"]):
        output = subprocess.run(command, capture_output=True, text=True).stdout.strip()
        versions.append(output.splitlines()[-1] if output else "")
    return " ".join(versions)


def run_logged(command, log_path, env=None):
    os.makedirs(os.path.dirname(log_path), exist_ok=True)
    print("run.py:", " ".join(command) if len(" ".join(command)) < 300 else command[0] + " ...")
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=ROOT, env=env, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            sys.stdout.write(line)
        return process.wait()


class Stage:
    def __init__(self, level, name):
        self.level = level
        self.name = name
        self.dir = level_dir(level)
        self.key_path = os.path.join(self.dir, "keys", name)

    def previous(self):
        stages = LEVELS[self.level]["stages"]
        index = stages.index(self.name)
        return Stage(self.level, stages[index - 1]) if index else None

    def inputs(self):
        """Files and settings that decide the stage's result."""
        level = self.level
        settings = [f"threads={THREADS}", f"stage={self.name}", f"level={level}"]
        files = []
        if self.name == "synth":
            sources, includes = rtl_files(level, LEVELS[level]["blackboxes"])
            files += sources + includes + [os.path.join(FLOW, level, "config.mk"), sdc_file(level)]
            settings += [f"dont_use={DONT_USE}", f"synth_dont_use={SYNTH_DONT_USE}", tool_versions()]
            if level == "hj_top":
                # The slice by what the top reads of it, so that the top is
                # built again when those files' content changes
                if SLICE_VIEWS:
                    files += [os.path.join(level_dir("hj_slice"), name) for name in SLICE_OUTPUTS]
                else:
                    settings.append("slice=placed")
                    files += [os.path.join(PLACED_VIEWS, name)
                              for name in ("hj_slice.lef", "hj_slice_slow.lib", "hj_slice_fast.lib")]
        else:
            files += [sdc_file(level), os.path.join(FLOW, "common.tcl"),
                      os.path.join(FLOW, level, "settings.tcl")]
            files += STAGE_SCRIPTS[self.name](level)
            settings.append("previous=" + self.previous().stored_key())
            if self.name == "stitch" and not os.path.exists(SCAN_STITCH):
                settings.append("scan_stitch=absent")
        return files, settings

    def key(self):
        files, settings = self.inputs()
        return hashlib.sha256((digest_files(files) + "\n".join(settings)).encode()).hexdigest()

    def stored_key(self):
        if os.path.exists(self.key_path):
            with open(self.key_path) as handle:
                return handle.read().strip()
        return "none"

    def outputs(self):
        results = orfs_dirs(self.level)["results"]
        return {
            "synth": [os.path.join(results, "1_synth.odb"), os.path.join(results, "1_2_yosys.v")],
            "floorplan": [os.path.join(self.dir, "2_floorplan.odb")],
            "global_place": [os.path.join(self.dir, "3_1_global_place.odb")],
            "stitch": [os.path.join(self.dir, "3_2_stitch.odb")],
            "place": [os.path.join(self.dir, "3_place.odb")],
            "cts": [os.path.join(self.dir, "4_cts.odb")],
            "global_route": [os.path.join(self.dir, "5_1_global_route.odb")],
            "route": [os.path.join(self.dir, "5_2_route.odb")],
            "eco": [os.path.join(self.dir, "5_3_eco.odb")],
            "final": [os.path.join(self.dir, "final", name) for name in
                      ("6_final.odb", "6_final.def", "6_final.gds")],
            "abstract": [os.path.join(self.dir, f"{self.level}.lef"),
                         os.path.join(self.dir, f"{self.level}_slow.lib"),
                         os.path.join(self.dir, f"{self.level}_typical.lib"),
                         os.path.join(self.dir, f"{self.level}_fast.lib")],
        }[self.name]

    def up_to_date(self):
        return self.stored_key() == self.key() and all(os.path.exists(p) for p in self.outputs())

    def execute(self):
        if os.path.exists(self.key_path):
            os.remove(self.key_path)
        key = self.key()
        start = time.time()
        if self.name == "synth":
            status = self.run_synth()
        else:
            status = self.run_openroad()
        elapsed = time.time() - start
        with open(os.path.join(self.dir, "logs", f"{self.name}.time"), "w") as handle:
            handle.write(f"{elapsed:.0f} s at {THREADS} threads\n")
        if status != 0:
            sys.exit(f"run.py: {self.level} {self.name} failed (exit {status}) after {elapsed:.0f} s")
        missing = [p for p in self.outputs() if not os.path.exists(p)]
        if missing:
            sys.exit(f"run.py: {self.level} {self.name} wrote no {missing[0]}")
        os.makedirs(os.path.dirname(self.key_path), exist_ok=True)
        with open(self.key_path, "w") as handle:
            handle.write(key + "\n")
        print(f"run.py: {self.level} {self.name} done in {elapsed:.0f} s")

    def orfs_command(self, target, dont_use):
        sources, _ = rtl_files(self.level, LEVELS[self.level]["blackboxes"])
        return ["make", "-f", os.path.join(FLOW_HOME, "Makefile"), "--no-print-directory",
                f"DESIGN_CONFIG={os.path.join(FLOW, self.level, 'config.mk')}",
                f"WORK_HOME={os.path.join(self.dir, 'orfs')}",
                f"NUM_CORES={THREADS}",
                f"DONT_USE_CELLS={dont_use}",
                f"VERILOG_FILES={' '.join(sources)}",
                f"VERILOG_INCLUDE_DIRS={RTL}",
                f"SDC_FILE={sdc_file(self.level)}",
                *([] if SLICE_VIEWS or self.level != "hj_top" else [f"SLICE_VIEWS={PLACED_VIEWS}"]),
                target]

    def run_synth(self):
        # ORFS judges by file dates, which a fresh checkout resets, so its
        # outputs are cleared and it always runs when the key differs.
        for path in orfs_dirs(self.level).values():
            shutil.rmtree(path, ignore_errors=True)
        log = os.path.join(self.dir, "logs", "synth.log")
        status = run_logged(self.orfs_command("synth", SYNTH_DONT_USE), log)
        if status == 0:
            vars_log = os.path.join(self.dir, "logs", "vars.log")
            status = run_logged(self.orfs_command("vars", DONT_USE), vars_log)
        return status

    def run_openroad(self):
        env = dict(os.environ)
        env.update({
            "FLOW_DIR": FLOW,
            "LEVEL": self.level,
            "LEVEL_DIR": self.dir,
            "ORFS_RESULTS": orfs_dirs(self.level)["results"],
            "ORFS_VARS": os.path.join(orfs_dirs(self.level)["objects"], "vars.tcl"),
            "FLOW_SDC": sdc_file(self.level),
            "THREADS": str(THREADS),
            "SLICE_DIR": level_dir("hj_slice"),
            "STAGE": self.name,
        })
        os.makedirs(os.path.join(self.dir, "reports"), exist_ok=True)
        script = os.path.join(FLOW, f"{self.name}.tcl")
        if self.name == "floorplan":
            script = os.path.join(FLOW, self.level, "floorplan.tcl")
        command = ["openroad", "-exit", "-no_init", "-threads", str(THREADS), script]
        if self.name not in SESSIONS:
            status = run_logged(command, os.path.join(self.dir, "logs", f"{self.name}.log"), env)
        else:
            variable, values = SESSIONS[self.name]
            for value in values:
                env[variable] = value
                status = run_logged(command, os.path.join(self.dir, "logs", f"{self.name}_{value}.log"), env)
                if status != 0:
                    break
        env["FLOW_SHIFT_SDC"] = os.path.join(ROOT, "constraints", f"{self.level}_shift.sdc")
        for following in FOLLOWING_SCRIPTS.get((self.level, self.name), []):
            if status != 0:
                break
            log = os.path.join(self.dir, "logs", f"{self.name}_{os.path.splitext(os.path.basename(following))[0]}.log")
            status = run_logged(command[:-1] + [os.path.join(FLOW, following)], log, env)
        return status


# Scripts that a level runs after a stage's own, each in a session of its
# own on the database that the stage wrote
FOLLOWING_SCRIPTS = {
    ("hj_slice", "place"): ["mirror.tcl"],
    ("hj_slice", "cts"): ["mirror.tcl"],
    ("hj_top", "place"): ["mirror.tcl"],
    ("hj_top", "cts"): ["shift_hold.tcl", "mirror.tcl"],
    ("hj_top", "eco"): ["hj_top/eco_shift.tcl", "hj_top/eco_route.tcl", "hj_top/eco_extract.tcl",
                        "hj_top/eco_slew.tcl", "hj_top/eco_extract_slew.tcl",
                        "hj_top/eco_trim_shift.tcl", "hj_top/eco_trim.tcl"],
}

# Written separately; the stitch stage sources it once it exists
SCAN_STITCH = os.path.join(FLOW, "scan_stitch.tcl")


def following_inputs(level, stage):
    """A stage's following scripts and, when it has any, the shift constraints that they read."""
    scripts = [os.path.join(FLOW, script) for script in FOLLOWING_SCRIPTS.get((level, stage), [])]
    shared = [os.path.join(ROOT, "constraints", f"{level}_shift.sdc")]
    shared += existing(os.path.join(FLOW, level, "shift_clocks.tcl"))
    shared += [os.path.join(ROOT, "scripts", "ungated_liberty.tcl")] * bool(shared[1:])
    return scripts + shared * bool(scripts)


def existing(*paths):
    return [path for path in paths if os.path.exists(path)]


# Stages that run their script in several sessions, one for each value
SESSIONS = {
    "eco": ("ECO_STEP", ["extract", "repair"]),
    "abstract": ("ABSTRACT_CORNER", ["slow", "typical", "fast"]),
    "placed_views": ("ABSTRACT_CORNER", ["slow", "fast"]),
}


STAGE_SCRIPTS = {
    "floorplan": lambda level: [os.path.join(FLOW, level, "floorplan.tcl"),
                                os.path.join(FLOW, level, "pdn.tcl"),
                                os.path.join(FLOW, "scan_swap.tcl")],
    "global_place": lambda level: [os.path.join(FLOW, "global_place.tcl")]
    + existing(os.path.join(FLOW, level, "regions.tcl")),
    "stitch": lambda level: [os.path.join(FLOW, "stitch.tcl")] + existing(SCAN_STITCH),
    "place": lambda level: [os.path.join(FLOW, "place.tcl"), os.path.join(FLOW, "picture.py")]
    + following_inputs(level, "place"),
    "cts": lambda level: [os.path.join(FLOW, "cts.tcl"), os.path.join(FLOW, "clock_balance.tcl")]
    + existing(os.path.join(FLOW, level, "clock_tree.tcl")) + following_inputs(level, "cts"),
    "global_route": lambda level: [os.path.join(FLOW, "global_route.tcl")],
    "route": lambda level: [os.path.join(FLOW, "route.tcl")],
    "eco": lambda level: [os.path.join(FLOW, "eco.tcl")] + following_inputs(level, "eco")
    + existing(os.path.join(FLOW, level, "vt_trim.tcl"), os.path.join(FLOW, level, "eco_procs.tcl")),
    "final": lambda level: [os.path.join(FLOW, "final.tcl"), os.path.join(FLOW, "picture.py")],
    "abstract": lambda level: [os.path.join(FLOW, "abstract.tcl")],
}


def bring_up(level, name, force):
    stage = Stage(level, name)
    previous = stage.previous()
    if previous:
        bring_up(level, previous.name, False)
    if stage.name == "synth" and level == "hj_top" and SLICE_VIEWS:
        bring_up("hj_slice", "abstract", False)
    if force or not stage.up_to_date():
        stage.execute()
    else:
        print(f"run.py: {level} {name} is up to date")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("stage")
    parser.add_argument("--force", action="store_true", help="run the stage even when its key matches")
    args = parser.parse_args()
    if args.level == "hj_slice" and args.stage == "placed_views":
        bring_up("hj_slice", "place", False)
        sys.exit(Stage("hj_slice", "placed_views").run_openroad())
    if args.stage not in LEVELS[args.level]["stages"]:
        parser.error(f"{args.level} has the stages {', '.join(LEVELS[args.level]['stages'])}")
    bring_up(args.level, args.stage, args.force)


if __name__ == "__main__":
    main()
