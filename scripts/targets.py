#!/usr/bin/env python3
"""Targets that signoff does not measure, each read from a level's final database or sign-off reports."""

import argparse
import glob
import gzip
import json
import os
import re
import subprocess
import sys
import tomllib

import levels
import sram_power_free_lib

SLVT_SHARE = 25.0
HOLD_SHARE = 8.0
UTILIZATION = 54.0
# The floorplan sets 54% from the synthesized area. The tree, hold buffers
# and repairs add to it afterwards, so the final figure may lie 3 points
# either side, the tolerance that the floorplan check also allows.
UTILIZATION_TOLERANCE = 3.0
SKEW_PS = 100.0
CHANNEL_UM = 12.0
IR_DROP_PCT = 3.0 / 1.25
SCAN_BALANCE = 5.0
STITCH_SHARE = 10.0
PLANNED_CELLS = {"hj_slice": 21000, "hj_top": 15000}
ITEMS = ("cells", "slvt", "hold_buffers", "utilization", "skew", "channels", "macro_power", "ir_drop", "scan_balance",
         "stitch_wire")
SRAM = "fakeram_256x64"
SUPPLIES = ("VDD", "VSS")

# OpenROAD's hold repair names the buffers that it inserts hold<N>
HOLD_PATTERN = r"^hold\d+$"

DUMP = r"""
read_db $::env(TARGETS_DB)
set block [ord::get_db_block]
set units [expr { double([$block getDbUnitsPerMicron]) }]
set out [open $::env(TARGETS_OUT) w]

proc um { value } { format %.4f [expr { $value / $::units }] }
proc center { box } {
  list [um [expr { ([$box xMin] + [$box xMax]) / 2 }]] [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

foreach {kind box} [list DIE [$block getDieArea] CORE [$block getCoreArea]] {
  puts $out "$kind\t[um [$box xMin]]\t[um [$box yMin]]\t[um [$box xMax]]\t[um [$box yMax]]"
}

# Instances
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  puts $out [join [list INST [$inst getName] [$master getName] [$master getType] [$master isBlock] \
    [um [$master getWidth]] [um [$master getHeight]] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] \
    [um [$box yMax]] [$inst getPlacementStatus]] "\t"]
}

# Routed wire of every signal net, in um
set routed [dict create]
set wires $::env(TARGETS_OUT).wires
report_wire_length -net [get_nets *] -detailed_route -file $wires
set handle [open $wires]
foreach line [split [read $handle] "\n"] {
  if { [regexp {^drt: (\S+) ([0-9.]+)} $line -> name length] } {
    dict set routed $name $length
  }
}
close $handle

# The scan sinks of each net: SI of a scan flop, D of a lockup latch,
# scan_in of a slice and the scan_out ports
set total 0.0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } { continue }
  set length [expr { [dict exists $routed [$net getName]] ? [dict get $routed [$net getName]] : 0.0 }]
  set total [expr { $total + $length }]
  set driver {- -}
  set sinks {}
  set others 0
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set cell [[[$iterm getInst] getMaster] getName]
    set block_pin [[[$iterm getInst] getMaster] isBlock]
    if { [$iterm isOutputSignal] } {
      set driver [center [$iterm getBBox]]
    } elseif { ($pin eq "SI" && [string match SDF* $cell]) || ($pin eq "D" && [regexp {^D[HL]Lx} $cell])
               || ($block_pin && [string match scan_in* $pin]) } {
      lappend sinks {*}[center [$iterm getBBox]]
    } else {
      incr others
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    if { [$bterm getIoType] eq "INPUT" } {
      set driver [center $box]
    } elseif { [string match scan_out* [$bterm getName]] } {
      lappend sinks {*}[center $box]
    } else {
      incr others
    }
  }
  if { [llength $sinks] } {
    puts $out [join [list SCAN [$net getName] $length $others {*}$driver {*}$sinks] "\t"]
  }
}
puts $out "WIRE\t$total"
close $out
"""


class Layout:
    """What the dump of one level's database gives."""

    def __init__(self, path):
        self.cells = []
        self.scan = []
        self.wire = 0.0
        self.die = self.core = None
        with open(path) as handle:
            for line in handle:
                field = line.rstrip("\n").split("\t")
                if field[0] in ("DIE", "CORE"):
                    setattr(self, field[0].lower(), tuple(map(float, field[1:])))
                elif field[0] == "INST":
                    name, master, kind, block = field[1:5]
                    width, height, x0, y0, x1, y1 = map(float, field[5:11])
                    self.cells.append({"name": name, "master": master, "type": kind, "block": block == "1",
                                       "area": width * height, "box": (x0, y0, x1, y1)})
                elif field[0] == "SCAN":
                    net, length, others = field[1], float(field[2]), int(field[3])
                    driver = None if field[4] == "-" else (float(field[4]), float(field[5]))
                    sinks = list(map(float, field[6:]))
                    self.scan.append((net, length, others, driver, list(zip(sinks[::2], sinks[1::2]))))
                elif field[0] == "WIRE":
                    self.wire = float(field[1])

    def logic(self):
        """Standard cells, without macros, taps, fill and decap, as signoff counts placed cells."""
        return [cell for cell in self.cells if not cell["block"]
                and cell["type"] not in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")
                and not re.match(r"(TAPCELL|FILLER|DECAP)", cell["master"])]


def dump(level, database, work):
    out = os.path.join(work, f"{level}_layout.tsv")
    script = os.path.join(work, "dump.tcl")
    with open(script, "w") as handle:
        handle.write(DUMP)
    env = dict(os.environ, TARGETS_DB=database, TARGETS_OUT=out)
    result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", script],
                            capture_output=True, text=True, env=env)
    if result.returncode != 0 or not os.path.exists(out):
        return None, (result.stdout + result.stderr).strip().splitlines()[-1:]
    return Layout(out), []


def read_channels(path):
    """Shift length of each channel in the stitcher's channel definition.

    A channel opens with 'channel INDEX SCAN_IN SCAN_OUT flops N shift C ...'
    and lists its flops, lockups and slice segments until 'end'. The flops
    counted in the list must match the header.
    """
    channels = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "channel" and len(words) >= 4:
                fields = dict(zip(words[4::2], words[5::2]))
                if "flops" not in fields or "shift" not in fields:
                    raise ValueError(f"channel {words[1]} has no flops or shift count")
                current = words[1]
                channels[current] = {"shift": int(fields["shift"]), "flops": int(fields["flops"]), "counted": 0}
            elif words[0] == "end":
                current = None
            elif current is not None and words[0] == "flop":
                channels[current]["counted"] += 1
            elif current is not None and words[0] == "segment":
                segment = dict(zip(words[5::2], words[6::2]))
                channels[current]["counted"] += int(segment.get("flops", 0))
    return channels


def configuration(path, overrides):
    """Every file that a sign-off configuration reads, as signoff follows its includes.

    Include paths are relative to the project's root and may hold *, $PDK_ROOT,
    $FLOW_HOME and entries of [vars], which -D (here --var) overrides. Each
    entry is (file, tables, the file that included it).
    """
    with open(path, "rb") as handle:
        top = tomllib.load(handle)
    variables = {"FLOW_HOME": levels.FLOW_HOME, "PDK_ROOT": os.environ.get("PDK_ROOT", "")}
    variables.update({name: str(value) for name, value in top.get("vars", {}).items()})
    variables.update(overrides)

    def expand(entry):
        def value(match):
            name = match.group(1) or match.group(2)
            if not variables.get(name):
                raise ValueError(f"${name} in the include {entry} has no value")
            return variables[name]
        return re.sub(r"\$\{(\w+)\}|\$(\w+)", value, entry)

    files = []
    missing = []

    def visit(name, tables, parent):
        files.append((name, tables, parent))
        include = tables.get("include", [])
        for entry in [include] if isinstance(include, str) else include:
            pattern = expand(entry)
            found = sorted(glob.glob(levels.path(pattern))) if "*" in pattern else [levels.path(pattern)]
            if not found or not os.path.exists(found[0]):
                missing.append((pattern, name))
                continue
            for child in found:
                if any(child == seen for seen, _, _ in files):
                    continue
                with open(child, "rb") as handle:
                    visit(child, tomllib.load(handle), name)

    visit(os.path.abspath(path), top, None)
    return files, missing


def power_run_libraries(folder):
    """The Liberty files that the sign-off power run read, from its script."""
    script = os.path.join(folder, "power", "power.tcl")
    if not os.path.exists(script):
        return None, f"missing {levels.relative(script)}"
    with open(script) as handle:
        found = re.search(r"^set ::so::libs \[list (.*)\]$", handle.read(), re.M)
    if not found:
        return None, f"no Liberty list in {levels.relative(script)}"
    return re.findall(r'"([^"]+)"', found.group(1)), ""


def liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--only", action="append", choices=ITEMS, help="measure only these items")
    parser.add_argument("--db", action="append", default=[], metavar="LEVEL=FILE",
                        help="read FILE in place of the level's final database")
    parser.add_argument("--signoff", action="append", default=[], metavar="LEVEL=DIR",
                        help="the folder of the level's whole sign-off run (default build/signoff/LEVEL)")
    parser.add_argument("--scan-channels", action="append", default=[], metavar="LEVEL=FILE",
                        help="the level's scan channel definition (default build/LEVEL/scan_channels.txt)")
    parser.add_argument("--var", action="append", default=[], metavar="NAME=VALUE",
                        help="a [vars] entry of the top's configuration, as signoff run -D sets it")
    parser.add_argument("--arrivals", default=levels.path("build", "checks", "flat_timing"),
                        help="output folder of scripts/flat_timing.tcl")
    parser.add_argument("--hold-pattern", default=HOLD_PATTERN, help="instance names of the hold buffers")
    parser.add_argument("--work", default=levels.path("build", "checks", "targets"))
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)

    def pairs(entries, option):
        found = {}
        for entry in entries:
            name, _, value = entry.partition("=")
            if name not in levels.LEVELS or not value:
                parser.error(f"{option} takes LEVEL=VALUE, got {entry}")
            found[name] = os.path.abspath(value)
        return found

    databases = pairs(args.db, "--db")
    signoff = pairs(args.signoff, "--signoff")
    channel_files = pairs(args.scan_channels, "--scan-channels")
    items = args.only or ITEMS
    os.makedirs(args.work, exist_ok=True)
    tally = levels.Tally("targets: the specification's targets that signoff does not measure")

    # Final databases, read once each
    layouts = {}
    if set(items) & {"cells", "slvt", "hold_buffers", "utilization", "channels", "stitch_wire"}:
        for level in levels.LEVELS:
            database = databases.get(level) or levels.final_database(level)
            if not os.path.exists(database):
                tally.missing(f"{level}/database", database)
                continue
            layout, error = dump(level, database, args.work)
            if layout is None:
                tally.check(False, f"{level}/database", f"openroad could not read {levels.relative(database)}: "
                            + " ".join(error))
                continue
            tally.note(f"{level}: {levels.relative(database)}")
            layouts[level] = layout

    def counted(level, figure):
        """A level's figure counted flat, with the top's eight slices."""
        return figure(layouts[level]) * (levels.SLICES if level == "hj_slice" else 1)

    # Cell counts against the plan (reported, not judged)
    if "cells" in items:
        for level in layouts:
            count = len(layouts[level].logic())
            tally.note(f"cells/{level}: {count} against the planned {PLANNED_CELLS[level]} "
                       f"({100.0 * count / PLANNED_CELLS[level] - 100:+.0f}%)")

    # SLVT share of cells, each level and flat
    if "slvt" in items:
        for level in levels.LEVELS:
            if level not in layouts:
                continue
            cells = layouts[level].logic()
            slvt = sum(cell["master"].endswith("_ASAP7_75t_SL") for cell in cells)
            share = 100.0 * slvt / max(len(cells), 1)
            tally.check(cells and share <= SLVT_SHARE, f"slvt/{level}",
                        f"{slvt} of {len(cells)} cells, {share:.1f}% (at most {SLVT_SHARE:g}%)")
        if len(layouts) == 2:
            total = sum(counted(level, lambda layout: len(layout.logic())) for level in layouts)
            slvt = sum(counted(level, lambda layout: sum(cell["master"].endswith("_ASAP7_75t_SL")
                                                          for cell in layout.logic())) for level in layouts)
            tally.check(slvt <= SLVT_SHARE / 100 * total, "slvt/flat",
                        f"{slvt} of {total} cells with the eight slices, {100.0 * slvt / max(total, 1):.1f}%")

    # Hold buffers' share of cell area, each level and flat
    if "hold_buffers" in items:
        pattern = re.compile(args.hold_pattern)

        def hold_area(layout):
            return sum(cell["area"] for cell in layout.logic() if pattern.match(cell["name"]))

        def cell_area(layout):
            return sum(cell["area"] for cell in layout.logic())

        for level in levels.LEVELS:
            if level not in layouts:
                continue
            held, area = hold_area(layouts[level]), cell_area(layouts[level])
            count = sum(bool(pattern.match(cell["name"])) for cell in layouts[level].logic())
            tally.check(area > 0 and held < HOLD_SHARE / 100 * area, f"hold_buffers/{level}",
                        f"{count} buffers named {args.hold_pattern}, {held:.1f} of {area:.1f} um2, "
                        f"{100.0 * held / max(area, 1e-9):.2f}% (under {HOLD_SHARE:g}%)")
        if len(layouts) == 2:
            held = sum(counted(level, hold_area) for level in layouts)
            area = sum(counted(level, cell_area) for level in layouts)
            tally.check(held < HOLD_SHARE / 100 * area, "hold_buffers/flat",
                        f"{held:.1f} of {area:.1f} um2 with the eight slices, {100.0 * held / area:.2f}%")

    # Slice utilization: cells, taps and macros over the core
    if "utilization" in items and "hj_slice" in layouts:
        layout = layouts["hj_slice"]
        used = sum(cell["area"] for cell in layout.cells if cell["type"] != "CORE_SPACER"
                   and not cell["master"].startswith("FILLER"))
        x0, y0, x1, y1 = layout.core
        share = 100.0 * used / ((x1 - x0) * (y1 - y0))
        tally.check(abs(share - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization/hj_slice",
                    f"{share:.1f}% of the {x1 - x0:.2f} x {y1 - y0:.2f} um core "
                    f"({UTILIZATION:g}% +/- {UTILIZATION_TOLERANCE:g} points)")

    # Top channels between the placed slices
    if "channels" in items and "hj_top" in layouts:
        slices = sorted((cell["box"], cell["name"]) for cell in layouts["hj_top"].cells
                        if re.match(r"u_slice_\d+$", cell["name"]))
        slices.sort(key=lambda entry: entry[0][1])
        if len(slices) != levels.SLICES:
            tally.check(False, "channels/hj_top", f"{len(slices)} slice instances, expected {levels.SLICES}")
        else:
            widths = [(upper[0][1] - lower[0][3], lower[1], upper[1]) for lower, upper in zip(slices, slices[1:])]
            widest = max(widths)
            tally.check(all(0 <= width <= CHANNEL_UM for width, _, _ in widths), "channels/hj_top",
                        f"{len(widths)} channels of {min(widths)[0]:.2f} to {widest[0]:.2f} um, widest between "
                        f"{widest[1]} and {widest[2]} (at most {CHANNEL_UM:g} um)")

    # Core clock skew through both levels, from the flat run's arrivals
    if "skew" in items:
        for corner in ("SS", "FF"):
            path = os.path.join(args.arrivals, f"func_{corner}", "clock_arrivals.tsv")
            if not os.path.exists(path):
                tally.missing(f"skew/{corner}", path)
                continue
            with open(path) as handle:
                text = handle.read()
            source = re.search(r"^# inputs: (.*)$", text, re.M)
            arrivals = [(float(late), pin) for pin, _, late, _ in
                        re.findall(r"^(\S+)\t(\S+)\t(\S+)\t(\S+)$", text, re.M) if pin != "pin"]
            if not arrivals:
                tally.check(False, f"skew/{corner}", f"no arrivals in {levels.relative(path)}")
                continue
            early, late = min(arrivals), max(arrivals)
            skew = late[0] - early[0]
            inside = sum(pin.startswith("u_slice_") for _, pin in arrivals)
            final = source and source.group(1).startswith("final")
            text = (f"{skew:.1f} ps over {len(arrivals)} registers ({inside} in the slices), from {early[0]:.1f} ps "
                    f"at {early[1]} to {late[0]:.1f} ps at {late[1]} (at most {SKEW_PS:g} ps)")
            if not final:
                text += "; the flat run timed " + (source.group(1) if source else "unknown inputs")
            tally.check(final and skew <= SKEW_PS, f"skew/{corner}", text)

    # Macro power: the SRAM view carries none, so each macro counts macro_mw once
    if "macro_power" in items:
        view = levels.relative(sram_power_free_lib.TARGET)
        macros = [macro for macro in levels.signoff_config("hj_slice").get("macro", []) if macro["name"] == SRAM]
        views = []
        for macro in macros:
            lib = macro.get("lib", {})
            views += list(lib.values()) if isinstance(lib, dict) else [lib]
        given = ", ".join(sorted(set(views))) or "no Liberty, so the kit's view"
        tally.check(views and all(name == view for name in views), "macro_power/config",
                    f"signoff/hj_slice.toml gives {SRAM} {given}; scripts/sram_power_free_lib.py writes {view}")

        folder = signoff.get("hj_slice") or levels.signoff_dir("hj_slice")
        libraries, error = power_run_libraries(folder)
        if libraries is None:
            tally.check(False, "macro_power/liberty", error)
        else:
            read = []
            for name in libraries:
                if not os.path.exists(name):
                    tally.missing("macro_power/liberty", name)
                    continue
                text = liberty_text(name)
                if re.search(rf"\bcell\s*\(\s*\"?{SRAM}\"?\s*\)", text):
                    read.append((name, text))
            if len(read) != 1:
                tally.check(False, "macro_power/liberty", f"the power run read {len(read)} Liberty files with "
                            f"cell {SRAM}: {', '.join(levels.relative(name) for name, _ in read) or 'none'}")
            else:
                name, text = read[0]
                first = text.split("\n", 1)[0]
                try:
                    _, power, _ = sram_power_free_lib.summary(sram_power_free_lib.parse(text), text)
                except ValueError as error:
                    power = [f"unreadable ({error})"]
                written = "scripts/sram_power_free_lib.py" in first
                shown = os.path.relpath(os.path.realpath(name), os.path.realpath(folder))
                shown = levels.relative(name) if shown.startswith("..") else f"{shown} of {levels.relative(folder)}"
                tally.check(written and not power, "macro_power/liberty",
                            f"the power run read {shown} for {SRAM}, "
                            + ("signoff's copy of the view that scripts/sram_power_free_lib.py writes"
                               if written else f"not written by scripts/sram_power_free_lib.py (first line {first[:80]})")
                            + (f", with {len(power)} power statements ({', '.join(power[:3])})" if power
                               else ", with no internal or leakage power"))

        # Each macro's own Liberty power is zero, and sign-off's macro figure
        # is macro_mw once per macro plus the switching of the nets that the
        # macros drive, which OpenSTA books to the driver as for any cell
        table = os.path.join(folder, "power", "instances.tsv")
        report = levels.signoff_report("hj_slice", signoff.get("hj_slice"))
        if not os.path.exists(table):
            tally.missing("macro_power/hj_slice", table)
        elif not os.path.exists(report):
            tally.missing("macro_power/hj_slice", report)
        else:
            with open(levels.path("signoff", "hj_slice.limits.toml"), "rb") as handle:
                macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {}).get(SRAM)
            with open(table) as handle:
                header = handle.readline().rstrip("\n").split("\t")
                rows = [line.rstrip("\n").split("\t") for line in handle]
            with open(report) as handle:
                figure = json.load(handle).get("figures", {}).get("macro_power_mw")
            columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
            if header != columns or not macro_mw or figure is None:
                tally.check(False, "macro_power/hj_slice", f"{levels.relative(table)} has the columns {header} "
                            f"(expected {columns}), macro_mw {macro_mw}, macro_power_mw {figure}")
            else:
                own = [[1000.0 * float(value) for value in row[2:6]] for row in rows if row[1] == SRAM]
                liberty = max((internal + leakage for internal, _, leakage, _ in own), default=0.0)
                switching = [value for _, value, _, _ in own]
                expected = len(own) * macro_mw + sum(total for _, _, _, total in own)
                tally.check(len(own) == levels.ways() and liberty == 0.0 and abs(figure - expected) <= 1e-6,
                            "macro_power/hj_slice",
                            f"{len(own)} macros (expected {levels.ways()}) with at most {liberty:.4f} mW of internal "
                            f"and leakage power each; sign-off's macro power {figure:.4f} mW against {len(own)} x "
                            f"{macro_mw} mW + {expected - len(own) * macro_mw:.4f} mW in the macros' own rows "
                            f"= {expected:.4f} mW, the rows holding {sum(switching):.4f} mW of switching on the "
                            f"macros' output nets ({min(switching, default=0):.4f} to "
                            f"{max(switching, default=0):.4f} mW each)")

        # The top counts each slice with the slice's own run, SRAMs included
        table = os.path.join(signoff.get("hj_top") or levels.signoff_dir("hj_top"), "power", "instances.tsv")
        reports = [levels.signoff_report(level, signoff.get(level)) for level in levels.LEVELS]
        absent = [name for name in [table] + reports if not os.path.exists(name)]
        if absent:
            tally.missing("macro_power/hj_top", absent[0])
        else:
            with open(table) as handle:
                rows = [line.rstrip("\n").split("\t") for line in handle.readlines()[1:]]
            figures = []
            for report in reports:
                with open(report) as handle:
                    figures.append(json.load(handle).get("figures", {}))
            slice_mw, top_mw = figures[0].get("power_mw"), figures[1].get("macro_power_mw")
            copies = [1000.0 * float(row[5]) for row in rows if len(row) > 5 and row[1] == "hj_slice"]
            srams = sum(len(row) > 1 and row[1] == SRAM for row in rows)
            if slice_mw is None or top_mw is None:
                tally.check(False, "macro_power/hj_top", f"no power_mw in the slice's report ({slice_mw}) or "
                            f"macro_power_mw in the top's ({top_mw})")
            else:
                expected = len(copies) * slice_mw + sum(copies)
                tally.check(len(copies) == levels.SLICES and srams == 0 and abs(top_mw - expected) <= 1e-6 * expected,
                            "macro_power/hj_top",
                            f"macro power {top_mw:.4f} mW against {len(copies)} slices x {slice_mw:.4f} mW of the "
                            f"slice's run + {sum(copies):.4f} mW of their own Liberty = {expected:.4f} mW; "
                            f"{srams} SRAMs outside the slices")

    # Static IR drop, the two levels' figures added
    if "ir_drop" in items:
        overrides = dict(entry.partition("=")[::2] for entry in args.var)
        if not all(overrides) or not all(overrides.values()):
            parser.error(f"--var takes NAME=VALUE, got {' '.join(args.var)}")
        top_config = levels.path("signoff", "hj_top.toml")
        try:
            files, missing = configuration(top_config, overrides)
        except (ValueError, OSError, tomllib.TOMLDecodeError) as error:
            files, missing = None, []
            tally.check(False, "ir_drop/feeds", f"signoff/hj_top.toml could not be followed: {error}")
        if files is not None:
            chain = {name: parent for name, _, parent in files}
            sources = [(name, tables["power"]["sources"]) for name, tables, _ in files
                       if "sources" in tables.get("power", {})]
            settings = ", ".join(f"{name} = {value}" for name, value in sorted(overrides.items()))
            read = ", ".join(levels.relative(name) for name, _, _ in files)
            points = {}
            if missing:
                tally.check(False, "ir_drop/feeds", "; ".join(f"{levels.relative(parent)} includes {pattern}, which "
                                                           f"does not exist" for pattern, parent in missing))
            elif len(sources) != 1:
                counted = f"{len(sources)} files that signoff/hj_top.toml reads give" if sources else \
                    "no file that signoff/hj_top.toml reads gives"
                tally.check(False, "ir_drop/feeds", f"{counted} power.sources"
                            + (f" ({settings})" if settings else "") + f"; it reads {read}")
            else:
                name, table = sources[0]
                path = []
                parent = chain[name]
                while parent:
                    path.append(levels.relative(parent))
                    parent = chain[parent]
                with open(name) as handle:
                    first = handle.readline()
                points = {net: len(table.get(net, [])) for net in SUPPLIES}
                shapes = all(isinstance(point, list) and len(point) == 3 for net in SUPPLIES
                             for point in table.get(net, []))
                written = first.startswith("# Written by scripts/bump_sources.py")
                tally.check(all(points.values()) and shapes and written and set(table) == set(SUPPLIES),
                            "ir_drop/feeds",
                            f"power.sources from {levels.relative(name)}, included through "
                            f"{' from '.join(path)}: " + ", ".join(f"{net} {count} points" for net, count in
                                                                  points.items())
                            + ("" if written else "; not written by scripts/bump_sources.py")
                            + ("" if set(table) == set(SUPPLIES) else f"; nets {', '.join(sorted(table))}"))

            # The top's sign-off run must have fed each rail at those points
            report = levels.signoff_report("hj_top", signoff.get("hj_top"))
            if points and os.path.exists(report):
                with open(report) as handle:
                    notes = " ".join(json.load(handle).get("checks", {}).get("ir", {}).get("notes", []))
                used = {net: int(count) for net, count in re.findall(r"(\w+) at the (\d+) points of power\.sources",
                                                                     notes)}
                tally.check(used == points, "ir_drop/feeds/signoff",
                            f"the top's ir check fed {', '.join(f'{net} at {count}' for net, count in used.items()) or 'no rail'}"
                            f" points of power.sources, the configuration gives "
                            + ", ".join(f"{net} {count}" for net, count in points.items()))
            elif points:
                tally.missing("ir_drop/feeds/signoff", report)

        # Each level's drop
        drops = {}
        for level in levels.LEVELS:
            report = levels.signoff_report(level, signoff.get(level))
            if not os.path.exists(report):
                tally.missing(f"ir_drop/{level}", report)
                continue
            with open(report) as handle:
                data = json.load(handle)
            figure = data.get("figures", {}).get("ir_drop_pct")
            check = data.get("checks", {}).get("ir", {})
            if figure is None or not check:
                tally.check(False, f"ir_drop/{level}", f"{levels.relative(report)} has no ir check or ir_drop_pct "
                            f"(verdict {data.get('verdict')})")
                continue
            drops[level] = float(figure)
            tally.note(f"ir_drop/{level}: {drops[level]:.3f}% ({check.get('status')} in sign-off, "
                       f"power {data.get('figures', {}).get('power_mw', 'unknown')} mW)")
        if len(drops) == 2:
            total = sum(drops.values())
            tally.check(total <= IR_DROP_PCT, "ir_drop/sum",
                        f"{drops['hj_slice']:.3f}% + {drops['hj_top']:.3f}% = {total:.3f}% at the sustained-probe "
                        f"power (at most {IR_DROP_PCT:.1f}%, which is 3% at 1.25 times that power)")

    # Scan balance
    if "scan_balance" in items:
        expected = {"hj_slice": 2, "hj_top": 16}
        for level in levels.LEVELS:
            path = channel_files.get(level) or levels.path("build", level, "scan_channels.txt")
            if not os.path.exists(path):
                tally.missing(f"scan_balance/{level}", path)
                continue
            try:
                channels = read_channels(path)
            except ValueError as error:
                tally.check(False, f"scan_balance/{level}", f"{levels.relative(path)}: {error}")
                continue
            uneven = [f"{name} lists {channel['counted']} flops against {channel['flops']}"
                      for name, channel in channels.items() if channel["counted"] != channel["flops"]]
            if len(channels) != expected[level] or uneven:
                tally.check(False, f"scan_balance/{level}", f"{len(channels)} channels in {levels.relative(path)}, "
                            f"expected {expected[level]}" + (f"; channel {uneven[0]}" if uneven else ""))
                continue
            lengths = [channel["shift"] for channel in channels.values()]
            mean = sum(lengths) / len(lengths)
            longest, shortest = max(lengths), min(lengths)
            worst = max(abs(length - mean) for length in lengths)
            tally.check(worst <= SCAN_BALANCE / 100 * mean and longest - shortest < SCAN_BALANCE / 100 * mean,
                        f"scan_balance/{level}",
                        f"{len(lengths)} channels of {shortest} to {longest} shift cycles, mean {mean:.1f}, "
                        f"furthest {100.0 * worst / mean:.2f}% from it, "
                        f"spread {100.0 * (longest - shortest) / mean:.2f}% (within {SCAN_BALANCE:g}%)")
            if level == "hj_slice":
                tally.check(longest - shortest <= 1, "scan_balance/hj_slice/segments",
                            f"the two segments differ by {longest - shortest} shift cycles (at most 1)")

    # Stitch wire against routed signal wire
    if "stitch_wire" in items:
        for level in levels.LEVELS:
            if level not in layouts:
                continue
            layout = layouts[level]
            stitch = 0.0
            shared = 0
            undriven = 0
            for _, length, others, driver, sinks in layout.scan:
                if others == 0 and length > 0:
                    stitch += length
                elif driver is None:
                    undriven += 1
                else:
                    # A net that also feeds logic: its stitch share is the
                    # Manhattan distance from the driver to each scan sink
                    shared += 1
                    stitch += sum(abs(x - driver[0]) + abs(y - driver[1]) for x, y in sinks)
            if undriven:
                tally.check(False, f"stitch_wire/{level}/drivers", f"{undriven} scan nets have no driver")
            report = levels.signoff_report(level, signoff.get(level))
            if os.path.exists(report):
                with open(report) as handle:
                    routed = json.load(handle).get("figures", {}).get("wire_length_um")
                if routed:
                    tally.note(f"stitch_wire/{level}: sign-off gives {routed} um of routed signal wire")
            if layout.wire <= 0:
                tally.check(False, f"stitch_wire/{level}", "the database has no routed signal wire")
                continue
            share = 100.0 * stitch / layout.wire
            tally.check(share < STITCH_SHARE, f"stitch_wire/{level}",
                        f"{stitch:.0f} of {layout.wire:.0f} um routed signal wire, {share:.2f}% over "
                        f"{len(layout.scan)} scan nets, {shared} of them shared with logic and taken as the "
                        f"distance to their scan pins (under {STITCH_SHARE:g}%)")
    return tally.close()


if __name__ == "__main__":
    sys.exit(main())
