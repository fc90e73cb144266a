#!/usr/bin/env python3
"""Holds the slice's Liberty views against the flat timing of the routed top, at SS and FF."""

import argparse
import os
import re
import sys

import levels

# How far the view may stray from the flat run (ps), by the check that the
# value feeds in the top's sign-off: the top's repair margins beyond the
# specification's uncertainties, 10 ps for setup and 5 ps for hold. The
# insertion moves the slices' registers against the top's in the top's
# clock tree balancing, which the hold bound covers at both corners. The
# bounds are derived in the Integration notes, section Timing views.
SETUP_BOUND = 10.0
HOLD_BOUND = 5.0
BOUNDS = {"SS": {"max_clock_tree_path": HOLD_BOUND, "min_clock_tree_path": HOLD_BOUND,
                 "setup_rising": SETUP_BOUND, "rising_edge": SETUP_BOUND, "falling_edge": SETUP_BOUND},
          "FF": {"max_clock_tree_path": HOLD_BOUND, "min_clock_tree_path": HOLD_BOUND,
                 "hold_rising": HOLD_BOUND, "rising_edge": HOLD_BOUND, "falling_edge": HOLD_BOUND}}
SLICES = levels.SLICES
# Flat run folder and the slice view that it is held against
CORNERS = {"SS": "slow", "FF": "fast"}
# Delay arcs get the top's derate, as the top's timing gives it to the
# slice's cells; setup and hold are checks and are used as written
DERATED = {"max_clock_tree_path": "late", "min_clock_tree_path": "early"}
CLOCKED = ("rising_edge", "falling_edge")
HEADER = "instance\tpin\tarc\trise\tfall\trise_index\tfall_index"


def read_liberty(path):
    """{(pin, timing_type): {"rise": value or (index, values), "fall": ...}} of the cell."""
    with open(path) as handle:
        text = handle.read()
    arcs = {}
    for pin in re.finditer(r'^    pin\("([^"]+)"\) \{\n(.*?)^    \}', text, re.M | re.S):
        for group in re.finditer(r"timing\(\) \{\n(.*?)\n      \}", pin.group(2), re.S):
            body = group.group(1)
            kind = re.search(r"timing_type : (\w+);", body)
            if not kind:
                raise ValueError(f"{path}: an arc of {pin.group(1)} has no timing_type")
            tables = {}
            for name, table in re.findall(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\(\w+\) \{(.*?)\}",
                                          body, re.S):
                edge = "rise" if "rise" in name else "fall"
                values = [float(value) for value in re.search(r'values\("([^"]*)"\)', table).group(1).split(",")]
                index = re.search(r'index_1\("([^"]*)"\)', table)
                if index:
                    loads = [float(value) for value in index.group(1).split(",")]
                    if len(loads) != len(values):
                        raise ValueError(f"{path}: {pin.group(1)} {kind.group(1)} has {len(loads)} loads "
                                         f"and {len(values)} values")
                    tables[edge] = (loads, values)
                elif len(values) == 1:
                    tables[edge] = values[0]
                else:
                    raise ValueError(f"{path}: {pin.group(1)} {kind.group(1)} is a table without an index")
            arcs[(pin.group(1), kind.group(1))] = tables
    if not arcs:
        raise ValueError(f"{path}: no pin with a timing arc")
    return arcs


def at_index(table, load):
    """A scalar, or a table read at the load or input slew, linear between points and beyond the ends."""
    if not isinstance(table, tuple):
        return table
    loads, values = table
    if load is None:
        raise ValueError("a table arc without a load or slew in the flat report")
    position = 1
    while position < len(loads) - 1 and loads[position] < load:
        position += 1
    low, high = loads[position - 1], loads[position]
    share = (load - low) / (high - low)
    return values[position - 1] + share * (values[position] - values[position - 1])


def read_flat(path):
    """[(instance, pin, arc, {"rise": value, "fall": value}, {"rise": index, "fall": index})] from slice_arcs.tsv.

    The index is the effective load of an output and the slew at an input.
    """
    rows = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    header = [line for line in lines if line and not line.startswith("#")][:1]
    if header != [HEADER]:
        raise ValueError(f"{levels.relative(path)}: the header is not {HEADER.replace(chr(9), ', ')}")
    for number, line in enumerate(lines, 1):
        if not line or line.startswith("#") or line == header[0]:
            continue
        fields = line.split("\t")
        if len(fields) != 7 or not re.fullmatch(r"u_slice_\d+", fields[0]):
            raise ValueError(f"{levels.relative(path)} line {number} is not understood: {line}")
        try:
            values = {edge: float(text) for edge, text in zip(("rise", "fall"), fields[3:5]) if text != "-"}
            load = {edge: float(text) for edge, text in zip(("rise", "fall"), fields[5:7]) if text != "-"}
        except ValueError:
            raise ValueError(f"{levels.relative(path)} line {number} is not understood: {line}") from None
        rows.append((fields[0], fields[1], fields[2], values, load))
    return rows


def top_derates(sdc):
    """The top's design-wide cell derates, early and late, from its func constraints."""
    with open(sdc) as handle:
        text = handle.read()
    found = dict(re.findall(r"^set_timing_derate -(early|late) ([0-9.]+) -cell_delay\s*$", text, re.M))
    if set(found) != {"early", "late"}:
        raise ValueError(f"{levels.relative(sdc)}: no design-wide early and late cell derates")
    return {side: float(value) for side, value in found.items()}


def compare(tally, corner, liberty, rows, derates):
    flat_keys = set()
    for kind, bound in BOUNDS[corner].items():
        worst = None
        count = over = 0
        for instance, pin, arc, values, load in rows:
            if arc != kind:
                continue
            flat_keys.add((pin, arc))
            tables = liberty.get((pin, arc))
            if tables is None:
                tally.check(False, f"{corner}/{arc}/{instance}/{pin}",
                            "the flat run times this arc, and the Liberty has none")
                continue
            if arc in DERATED:
                factor = derates[DERATED[arc]]
            elif arc in CLOCKED:
                factor = derates["late" if corner == "SS" else "early"]
            else:
                factor = 1.0
            for edge, flat in values.items():
                if edge not in tables:
                    tally.check(False, f"{corner}/{arc}/{instance}/{pin}/{edge}", "no such table in the Liberty")
                    continue
                model = factor * at_index(tables[edge], load.get(edge))
                error = model - flat
                count += 1
                over += abs(error) > bound
                if worst is None or abs(error) > abs(worst[0]):
                    worst = (error, f"{instance}/{pin} {edge}", model, flat)
        if count == 0:
            tally.check(False, f"{corner}/{kind}", "the flat report holds no such arc")
            continue
        error, where, model, flat = worst
        tally.check(over == 0, f"{corner}/{kind}",
                    f"{count} values, {over} more than {bound:.0f} ps off; worst {error:+.1f} ps at {where} "
                    f"(Liberty {model:.1f}, flat {flat:.1f})")

    # Arcs of the view that the flat run never saw are listed, not failed,
    # since a pin that the top ties off has no path in the flat run
    unseen = sorted({f"{pin} {arc}" for pin, arc in liberty if arc in BOUNDS[corner]} -
                    {f"{pin} {arc}" for pin, arc in flat_keys})
    if unseen:
        tally.note(f"{corner}: {len(unseen)} Liberty arcs without a flat path, first {', '.join(unseen[:4])}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", default=levels.path("build", "checks", "flat_timing"),
                        help="folder of the flat run (default build/checks/flat_timing)")
    parser.add_argument("--views", default=levels.path("build", "hj_slice"),
                        help="folder of hj_slice_slow.lib and hj_slice_fast.lib (default build/hj_slice)")
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE",
                        help="another Liberty file for SS or FF")
    args = parser.parse_args()

    tally = levels.Tally(f"slice_liberty_check: hj_slice's Liberty against the flat run, bounds {SETUP_BOUND:.0f} ps "
                         f"on setup and {HOLD_BOUND:.0f} ps on hold and insertion")
    replaced = dict(item.split("=", 1) for item in args.liberty)
    try:
        derates = top_derates(levels.path("constraints", "hj_top_func.sdc"))
    except (OSError, ValueError) as error:
        tally.check(False, "derates", str(error))
        return tally.close()
    tally.note(f"top derates early {derates['early']}, late {derates['late']}")

    for corner, view in CORNERS.items():
        lib = replaced.get(corner, os.path.join(args.views, f"hj_slice_{view}.lib"))
        flat = os.path.join(args.flat, f"func_{corner}", "slice_arcs.tsv")
        missing = [name for name in (lib, flat) if not os.path.isfile(name)]
        for name in missing:
            tally.missing(f"{corner}/input", name)
        if missing:
            continue
        try:
            liberty = read_liberty(lib)
            rows = read_flat(flat)
        except ValueError as error:
            tally.check(False, f"{corner}/input", str(error))
            continue
        instances = sorted({row[0] for row in rows})
        if instances != [f"u_slice_{index}" for index in range(SLICES)]:
            tally.check(False, f"{corner}/instances", f"the flat report has {', '.join(instances) or 'none'}")
            continue
        tally.note(f"{corner}: {levels.relative(lib)} against {levels.relative(flat)}")
        try:
            compare(tally, corner, liberty, rows, derates)
        except ValueError as error:
            tally.check(False, f"{corner}/compare", str(error))
    return tally.close()


if __name__ == "__main__":
    sys.exit(main())
