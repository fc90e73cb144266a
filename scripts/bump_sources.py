#!/usr/bin/env python3
"""Supply feed points of the top for signoff: one checkerboard bump array, each bump as points on its M9 straps."""

import argparse
import os
import re
import subprocess
import sys

import levels

PITCH = 50.0
LAYER = "M9"
TARGET = levels.path("build", "views", "bump_sources.toml")

# The pad of a bump is taken as a 16 um square, and each strap under it gets
# a feed point every 2 um along the part that the pad covers. No pad size is
# specified, and a smaller pad gives fewer points and so a larger drop.
PAD = 16.0
POINT_STEP = 2.0

DUMP = """
set source {SOURCE}
if {[string match *.def $source]} {
  foreach lef {LEFS} { read_lef $lef }
  read_def $source
} else {
  read_db $source
}
set block [ord::get_db_block]
set units [expr { double([$block getDbUnitsPerMicron]) }]
proc um { value } { expr { $value / $::units } }
set die [$block getDieArea]
puts "DIE [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "LAYER" } { continue }
      puts "STRAP [$net getName] [$net getSigType] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    }
  }
}
"""


def read_layout(source):
    lefs = [os.path.join(levels.PLATFORM, "lef", name) for name in
            ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef")]
    lefs += [levels.path("build", "hj_slice", "hj_slice.lef"),
             os.path.join(levels.PLATFORM, "lef", "fakeram_256x64.lef")]
    script = DUMP.replace("{SOURCE}", "{" + source + "}").replace("LAYER", LAYER)
    script = script.replace("{LEFS}", "{" + " ".join(name for name in lefs if os.path.exists(name)) + "}")
    folder = levels.path("build", "checks", "bumps")
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, "dump.tcl")
    with open(path, "w") as handle:
        handle.write(script)
    result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", path],
                            capture_output=True, text=True, cwd=levels.ROOT)
    die = re.search(r"^DIE (\S+) (\S+) (\S+) (\S+)$", result.stdout, re.M)
    straps = {}
    for net, kind, *box in re.findall(r"^STRAP (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$", result.stdout, re.M):
        straps.setdefault(kind, []).append((net, *map(float, box)))
    return result, (tuple(map(float, die.groups())) if die else None), straps


def array(die, pad):
    """Bump centers at the pitch, centered on the outline with every pad inside it."""
    x0, y0, x1, y1 = die
    columns = int((x1 - x0 - pad) // PITCH) + 1
    rows = int((y1 - y0 - pad) // PITCH) + 1
    left = (x0 + x1 - (columns - 1) * PITCH) / 2
    bottom = (y0 + y1 - (rows - 1) * PITCH) / 2
    return columns, rows, [(row, column, left + column * PITCH, bottom + row * PITCH)
                           for row in range(rows) for column in range(columns)]


def feed_points(straps, x, y, pad):
    """Points on the straps of one rail that a pad centred at (x, y) covers."""
    points = []
    half = pad / 2
    for _, sx0, sy0, sx1, sy1 in straps:
        vertical = (sy1 - sy0) >= (sx1 - sx0)
        low_x, high_x = max(sx0, x - half), min(sx1, x + half)
        low_y, high_y = max(sy0, y - half), min(sy1, y + half)
        if low_x >= high_x or low_y >= high_y:
            continue
        if vertical:
            along = [low_y + step * POINT_STEP for step in range(int((high_y - low_y) // POINT_STEP) + 1)]
            points += [((low_x + high_x) / 2, value) for value in along]
        else:
            along = [low_x + step * POINT_STEP for step in range(int((high_x - low_x) // POINT_STEP) + 1)]
            points += [(value, (low_y + high_y) / 2) for value in along]
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", help="the top's database or DEF (default: its final database, "
                                         "else build/hj_top/2_floorplan.odb)")
    parser.add_argument("--pad", type=float, default=PAD, help=f"pad size in um (default {PAD:g})")
    parser.add_argument("--output", default=TARGET)
    args = parser.parse_args()

    tally = levels.Tally("bump_sources: checkerboard bumps at 50 um pitch as M9 feed points")
    source = args.layout
    if not source:
        final = levels.final_database("hj_top")
        source = final if os.path.exists(final) else levels.path("build", "hj_top", "2_floorplan.odb")
    source = os.path.abspath(source)
    if not os.path.exists(source):
        tally.missing("layout", source)
        return tally.close()
    tally.note(f"layout {levels.relative(source)}")

    result, die, straps = read_layout(source)
    if result.returncode != 0 or not die:
        tally.check(False, "layout", f"openroad could not read it (exit {result.returncode}): "
                    + " ".join(result.stderr.strip().splitlines()[-2:]))
        return tally.close()
    tally.note(f"outline {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
    rails = {}
    for kind in ("POWER", "GROUND"):
        found = straps.get(kind, [])
        nets = sorted({strap[0] for strap in found})
        tally.check(len(nets) == 1, f"straps/{kind.lower()}",
                    f"{len(found)} {LAYER} straps on {', '.join(nets) or 'no net'}")
        if len(nets) == 1:
            rails[kind] = (nets[0], found)
    if len(rails) != 2:
        return tally.close()

    # Checkerboard: VDD where row + column is even
    columns, rows, bumps = array(die, args.pad)
    sources = {rails["POWER"][0]: [], rails["GROUND"][0]: []}
    counts = dict.fromkeys(sources, 0)
    bare = []
    for row, column, x, y in bumps:
        net, rail_straps = rails["POWER" if (row + column) % 2 == 0 else "GROUND"]
        points = feed_points(rail_straps, x, y, args.pad)
        counts[net] += 1
        if not points:
            bare.append(f"{net} bump at ({x:.1f}, {y:.1f})")
        sources[net] += points
    tally.note(f"{columns} columns x {rows} rows at {PITCH:g} um, pad {args.pad:g} um: "
               + ", ".join(f"{count} {net} bumps ({len(sources[net])} points)" for net, count in counts.items()))
    tally.check(not bare, "bumps", f"{len(bumps) - len(bare)} of {len(bumps)} bumps have a strap of their rail "
                f"under the pad" + (f"; none under {', '.join(bare[:4])}" + (" ..." if len(bare) > 4 else "")
                                     if bare else ""))
    tally.check(all(counts.values()) and abs(counts[rails["POWER"][0]] - counts[rails["GROUND"][0]]) <= 1,
                "balance", ", ".join(f"{count} {net}" for net, count in counts.items()))

    # Fragment, only when every bump is fed, so signoff never reads a partial array
    if tally.failures:
        if os.path.exists(args.output):
            os.remove(args.output)
        tally.note(f"no fragment written, {levels.relative(os.path.abspath(args.output))} removed")
        return tally.close()
    lines = [f"# Written by scripts/bump_sources.py from {levels.relative(source)}: {len(bumps)} bumps at "
             f"{PITCH:g} um pitch in a VDD/VSS checkerboard, each as points on the {LAYER} straps under its "
             f"{args.pad:g} um pad", "[power.sources]"]
    for net, points in sources.items():
        lines.append(f"{net} = [")
        lines += [f'  ["{LAYER}", {x:.3f}, {y:.3f}],' for x, y in points]
        lines.append("]")
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    tally.note(f"wrote {levels.relative(os.path.abspath(args.output))}")

    # The top's configuration, which includes the fragment through the
    # slice views' file, must still read
    validate = subprocess.run(["signoff", "validate", "signoff/hj_top.toml"], capture_output=True,
                              text=True, cwd=levels.ROOT)
    tally.check(validate.returncode == 0, "validate", "signoff validate of the top's configuration with the "
                "fragment included: " + (" ".join((validate.stdout + validate.stderr).split())[-200:] or "no output"))
    return tally.close()


if __name__ == "__main__":
    sys.exit(main())
