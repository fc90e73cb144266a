#!/usr/bin/env python3
"""Run-time copy of the kit's fakeram_256x64 Liberty without its power, so signoff counts only macro_mw."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

import levels

SOURCE = os.path.join(levels.PLATFORM, "lib", "NLDM", "fakeram_256x64.lib")
TARGET = levels.path("build", "views", "fakeram_256x64_nopower.lib")
POWER_GROUPS = {"internal_power", "leakage_power"}
POWER_ATTRIBUTES = {"cell_leakage_power"}


class Node:
    def __init__(self, kind, name, args, start):
        self.kind = kind
        self.name = name
        self.args = args
        self.start = start
        self.end = start
        self.children = []


def parse(text):
    """Liberty statements as a tree, each with its character span."""
    position = 0
    length = len(text)

    def skip():
        nonlocal position
        while position < length:
            if text.startswith("/*", position):
                position = text.index("*/", position) + 2
            elif text[position] in " \t\r\n\\":
                position += 1
            else:
                return

    def until(stops):
        nonlocal position
        begin = position
        while position < length and text[position] not in stops:
            if text[position] == '"':
                position = text.index('"', position + 1)
            position += 1
        return text[begin:position]

    def statements(parent):
        nonlocal position
        while True:
            skip()
            if position >= length or text[position] == "}":
                return
            start = position
            name = re.match(r"[A-Za-z_][\w.]*", text[position:])
            if not name:
                raise ValueError(f"unexpected {text[position:position + 20]!r} at offset {position}")
            position += len(name.group(0))
            skip()
            if text[position] == ":":
                position += 1
                node = Node("attribute", name.group(0), "", start)
                until(";\n")
                if position < length and text[position] == ";":
                    position += 1
            elif text[position] == "(":
                position += 1
                args = until(")")
                position += 1
                saved = position
                skip()
                if position < length and text[position] == "{":
                    position += 1
                    node = Node("group", name.group(0), args.strip(), start)
                    statements(node)
                    skip()
                    position += 1
                else:
                    node = Node("complex", name.group(0), args.strip(), start)
                    position = saved
                    skip()
                    if position < length and text[position] == ";":
                        position += 1
                    else:
                        position = saved
            else:
                raise ValueError(f"no ':' or '(' after {name.group(0)} at offset {start}")
            node.end = position
            parent.children.append(node)

    root = Node("group", "file", "", 0)
    statements(root)
    skip()
    if position != length:
        raise ValueError(f"unbalanced braces at offset {position}")
    root.end = length
    return root


def walk(node, context=()):
    for child in node.children:
        yield child, context
        yield from walk(child, context + (f"{child.name}({child.args})",))


def strip_power(text):
    """The text with every power group and leakage attribute cut out, whole lines included."""
    spans = []
    for node, _ in walk(parse(text)):
        if (node.kind == "group" and node.name in POWER_GROUPS) or node.name in POWER_ATTRIBUTES:
            begin = text.rfind("\n", 0, node.start) + 1
            if text[begin:node.start].strip():
                begin = node.start
            end = node.end
            if text[end:].split("\n", 1)[0].strip() == "":
                end = text.find("\n", end) + 1 or len(text)
            spans.append((begin, end))
    kept = []
    last = 0
    for begin, end in sorted(spans):
        if begin < last:
            continue
        kept.append(text[last:begin])
        last = end
    kept.append(text[last:])
    return "".join(kept), len(spans)


def normal(text):
    return re.sub(r"\s+|\\\n", "", text)


def summary(root, text):
    """Timing groups by their pin, power statements, and every other attribute of a cell."""
    timing = {}
    power = []
    other = {}
    for node, context in walk(root):
        where = "/".join(part for part in context if part.split("(")[0] in ("cell", "pin", "bus"))
        if node.kind == "group" and node.name == "timing":
            timing.setdefault(where, []).append(normal(text[node.start:node.end]))
        elif node.name in POWER_GROUPS or node.name in POWER_ATTRIBUTES:
            power.append(f"{where or 'library'}/{node.name}")
        elif node.kind != "group" and "timing()" not in context and not any(
                part.split("(")[0] in POWER_GROUPS for part in context):
            other.setdefault(where, []).append(normal(text[node.start:node.end]))
    return timing, power, other


def sta_power(lib, label, tally):
    """Power of one macro at the core clock in OpenSTA, with its pins switching."""
    period = levels.clock_periods()["clk_core"] / 1000.0
    with tempfile.TemporaryDirectory() as folder:
        netlist = os.path.join(folder, "one_macro.v")
        with open(netlist, "w") as handle:
            handle.write("module one_macro (input clk, input ce, input we, input [7:0] addr, input [63:0] wd,\n"
                         "                  output [63:0] rd);\n"
                         "  fakeram_256x64 u_sram (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr),\n"
                         "                         .wd_in(wd), .rd_out(rd));\nendmodule\n")
        script = os.path.join(folder, "power.tcl")
        with open(script, "w") as handle:
            handle.write(f"read_liberty {{{lib}}}\nread_verilog {netlist}\nlink_design one_macro\n"
                         f"create_clock -name clk -period {period} [get_ports clk]\n"
                         "set_power_activity -input -activity 0.5\n"
                         "set_power_activity -input_ports ce -activity 0.0 -duty 1.0\n"
                         "report_power -digits 6\n")
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], capture_output=True, text=True)
    total = re.search(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", result.stdout, re.M)
    if result.returncode != 0 or not total or "Error" in result.stdout + result.stderr:
        lines = (result.stdout + result.stderr).strip().splitlines()
        tally.check(False, f"sta/{label}", "OpenSTA could not read the view or report its power: "
                    + (lines[-1] if lines else "no output"))
        return None
    internal, switching, leakage, whole = (float(value) * 1000.0 for value in total.groups())
    tally.note(f"OpenSTA, {label}: one macro at {1 / period:.2f} GHz, internal {internal:.4f} mW, "
               f"leakage {leakage:.4f} mW, total {whole:.4f} mW")
    return internal + leakage


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", default=SOURCE, help="the kit's Liberty")
    parser.add_argument("--output", default=TARGET)
    parser.add_argument("--check", metavar="FILE", help="only compare FILE, an existing copy, with the kit's view")
    args = parser.parse_args()

    tally = levels.Tally("sram_power_free_lib: fakeram_256x64 timing view without power")
    if not os.path.exists(args.source):
        tally.missing("source", args.source)
        return tally.close()
    with open(args.source) as handle:
        original = handle.read()

    # Copy
    if args.check:
        target = args.check
        if not os.path.exists(target):
            tally.missing("copy", target)
            return tally.close()
        with open(target) as handle:
            copy = handle.read()
    else:
        target = args.output
        stripped, removed = strip_power(original)
        copy = (f"/* Written by scripts/sram_power_free_lib.py from {args.source}: internal_power and leakage "
                f"removed, timing unchanged */\n" + stripped)
        os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
        with open(target, "w") as handle:
            handle.write(copy)
        tally.note(f"wrote {levels.relative(os.path.abspath(target))}, {removed} power statements removed")

    # Timing unchanged, power gone
    try:
        kit_timing, kit_power, kit_other = summary(parse(original), original)
        new_timing, new_power, new_other = summary(parse(copy), copy)
    except ValueError as error:
        tally.check(False, "parse", str(error))
        return tally.close()
    arcs = sum(len(groups) for groups in kit_timing.values())
    changed = [where for where in sorted(set(kit_timing) | set(new_timing))
               if kit_timing.get(where) != new_timing.get(where)]
    tally.check(arcs > 0 and not changed, "timing",
                f"{arcs} timing groups on {len(kit_timing)} pins, "
                + (f"differ on {', '.join(changed)}" if changed else "identical to the kit's"))
    other_changed = [where for where in sorted(set(kit_other) | set(new_other))
                     if kit_other.get(where) != new_other.get(where)]
    tally.check(not other_changed, "attributes",
                "cell and pin attributes other than power "
                + (f"differ on {', '.join(other_changed)}" if other_changed else "identical to the kit's"))
    tally.check(kit_power and not new_power, "power",
                f"{len(kit_power)} power statements in the kit's view, {len(new_power)} left"
                + (f" ({', '.join(new_power[:4])})" if new_power else ""))

    kit_mw = sta_power(args.source, "kit's view", tally)
    copy_mw = sta_power(os.path.abspath(target), "copy", tally)
    if kit_mw is not None and copy_mw is not None:
        tally.check(copy_mw == 0.0 and kit_mw > 0.0, "sta",
                    f"internal and leakage power of one macro {copy_mw:.4f} mW in the copy (must be 0), "
                    f"{kit_mw:.4f} mW in the kit's view")
    return tally.close()


if __name__ == "__main__":
    sys.exit(main())
