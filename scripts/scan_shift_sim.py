#!/usr/bin/env python3
"""Scan shift simulation of a level's stitched netlist, chain by chain."""

import argparse
import glob
import os
import random
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_MODELS = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")
SRAM_MODEL = os.path.join(ROOT, "tb", "fakeram_256x64.v")
SLICE = "hj_slice"

# Half a period, in ns, at 100 MHz
HALF_PERIOD = 5.0

# The kit's models switch their outputs in zero time, so a flop behind a
# clock gate or a tree buffer would see the new value of the flop before it
# on the same edge. Flop and latch outputs get this delay (ns) to model
# clock-to-output time.
CLOCK_TO_OUTPUT = 0.02

# Snapshots of every flop, in successive cycles once the chains are full.
# Successive cycles catch two neighbours that were swapped even where their
# bits agree in one of them.
SNAPSHOTS = 4

# Cycles of each output that are checked, from the first bit to arrive
OUTPUT_BITS = 64


class Channel:
    def __init__(self, index, scan_in, scan_out, flops, shift, inversion):
        self.index = index
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.flops = flops
        self.shift = shift
        self.inversion = inversion
        self.elements = []
        self.segment = None


def read_channels(path):
    channels = []
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "channel":
                fields = dict(zip(words[4::2], words[5::2]))
                current = Channel(int(words[1]), words[2], words[3], int(fields["flops"]),
                                  int(fields["shift"]), int(fields["inversion"]))
                channels.append(current)
            elif words[0] in ("flop", "lockup"):
                kind, name, cell, clock, edge = words[:5]
                current.elements.append((kind, [name.replace("\\", "")], cell, clock, edge))
            elif words[0] == "segment":
                current.segment = (words[1], words[2], words[3], words[4])
            elif words[0] == "end":
                current = None
    if not channels:
        sys.exit(f"scan_shift_sim: no channels in {path}")
    return channels


def expand(channel, segments):
    """The channel's elements with a hardened segment's own elements put in."""
    elements = list(channel.elements)
    if channel.segment:
        instance, pin_in, _pin_out, _block = channel.segment
        inner = segments.get(pin_in)
        if inner is None:
            sys.exit(f"scan_shift_sim: no {SLICE} segment from {pin_in}")
        for kind, path, cell, clock, edge in inner.elements:
            elements.append((kind, [instance] + path, cell, clock, edge))
    return elements


def stages(elements):
    """Cycle in which each flop holds the bit that scan_in took in cycle 0,
    at the strobe before the next rising edge, and the cycle at the end."""
    cycle = 0
    phase = "rise"
    result = []
    for kind, path, _cell, _clock, edge in elements:
        if edge == "rise":
            cycle += 1
            phase = "rise"
        elif edge == "fall":
            if phase == "fall":
                cycle += 1
            phase = "fall"
        else:
            phase = "fall"
        if kind == "flop":
            result.append((path, cycle))
    return result, cycle


def write_netlist(odb, path):
    script = path + ".tcl"
    with open(script, "w") as handle:
        handle.write(f"read_db {odb}\nwrite_verilog {path}\n")
    status = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", script],
                            capture_output=True, text=True)
    if status.returncode != 0 or not os.path.exists(path):
        sys.exit(f"scan_shift_sim: could not write a netlist from {odb}\n{status.stdout[-2000:]}")


def module_ports(netlist, module):
    with open(netlist) as handle:
        text = handle.read()
    body = re.search(r"\bmodule\s+" + module + r"\b(.*?)\bendmodule", text, re.S)
    if not body:
        sys.exit(f"scan_shift_sim: no module {module} in {netlist}")
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                              body.group(1), re.M):
        size = 1
        if width:
            high, low = map(int, width[1:-1].split(":"))
            size = abs(high - low) + 1
        for name in names.split(","):
            ports.append((direction, name.strip(), size))
    return ports


def cells_used(netlists):
    used = set()
    for netlist in netlists:
        with open(netlist) as handle:
            used.update(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", handle.read(), re.M))
    return used


def write_cell_library(used, path):
    """The kit's models for each threshold flavour that the netlists use,
    with the clock-to-output delay on flops and latches."""
    units = {}
    for source in sorted(glob.glob(os.path.join(CELL_MODELS, "asap7sc7p5t_*.v"))):
        with open(source) as handle:
            text = handle.read()
        for match in re.finditer(r"\b(module|primitive)\s+(\w+).*?\bend\1\b", text, re.S):
            units.setdefault(match.group(2), match.group(0))
    if not units:
        sys.exit(f"scan_shift_sim: no cell models under {CELL_MODELS}")
    lines = [f"// Cell models written by scripts/scan_shift_sim.py from {CELL_MODELS}\n`timescale 1ns/10ps"]
    lines += [text for name, text in units.items() if not name.endswith("_ASAP7_75t_R")]
    missing = []
    for cell in sorted(used):
        base = re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", cell)
        if base not in units:
            if re.match(r"(TAPCELL|FILLER|DECAP)", cell):
                lines.append(f"module {cell}; endmodule")
            else:
                missing.append(cell)
            continue
        text = units[base].replace(base, cell, 1)
        if re.search(r"\baltos_(dff|latch)", text) and not cell.startswith("ICG"):
            text = re.sub(r"\bbuf\s*\((QN?,)", rf"buf #({CLOCK_TO_OUTPUT}) (\1", text)
        lines.append(text)
    if missing:
        sys.exit(f"scan_shift_sim: no model for {', '.join(missing)}")
    with open(path, "w") as handle:
        handle.write("\n\n".join(lines) + "\n")


def escaped(path):
    return ".".join(f"\\{name} " for name in path)


def write_testbench(path, level, ports, clocks, width, cycles, pattern_file, result_file,
                    snapshot_cycles, probes):
    connections = []
    for direction, name, size in ports:
        if name in clocks:
            connections.append(f".{name}(clock)")
        elif name in ("scan_en", "test_mode"):
            connections.append(f".{name}(1'b1)")
        elif name == "scan_in":
            connections.append(f".scan_in(scan_in)")
        elif name == "scan_out":
            connections.append(f".scan_out(scan_out)")
        elif direction == "input":
            connections.append(f".{name}({size}'d0)")
    snapshot = []
    for start in range(0, len(probes), 256):
        group = ", ".join(f"dut.{escaped(probe)}.QN" for probe in probes[start:start + 256])
        snapshot.append(f"            $fwrite(result, \"%b\", {{{group}}});")
    condition = " || ".join(f"cycle == {cycle}" for cycle in snapshot_cycles)
    text = f"""// Scan shift testbench, written by scripts/scan_shift_sim.py
`timescale 1ns/10ps
module scan_shift_tb;
    reg clock = 1'b0;
    reg [{width - 1}:0] scan_in = {width}'d0;
    wire [{width - 1}:0] scan_out;
    reg [{width - 1}:0] pattern [0:{cycles - 1}];
    integer cycle;
    integer result;

    {level} dut (
        {(',' + chr(10) + '        ').join(connections)}
    );

    initial begin
        $readmemb("{pattern_file}", pattern);
        result = $fopen("{result_file}", "w");
        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
            clock = 1'b1;
            #1 scan_in = pattern[cycle];
            #{HALF_PERIOD - 1} clock = 1'b0;
            #{HALF_PERIOD - 1} $fdisplay(result, "out %0d %b", cycle, scan_out);
            if ({condition}) begin
                $fwrite(result, "snapshot %0d ", cycle);
{chr(10).join(snapshot)}
                $fwrite(result, "\\n");
            end
            #1;
        end
        $fclose(result);
        $finish;
    end
endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=[SLICE, "hj_top"])
    parser.add_argument("--netlist", help="stitched netlist of the level (else written from --odb)")
    parser.add_argument("--odb", help="stitched database of the level (default build/LEVEL/3_place.odb)")
    parser.add_argument("--channels", help="channel definition (default build/LEVEL/scan_channels.txt)")
    parser.add_argument("--slice-netlist", help="the slice's netlist, for the top")
    parser.add_argument("--slice-odb", help="the slice's database, for the top (default build/hj_slice/3_place.odb)")
    parser.add_argument("--slice-channels", help="the slice's channel definition, for the top")
    parser.add_argument("--work", help="folder for the testbench and logs (default build/LEVEL/scan_sim)")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    level = args.level
    build = os.path.join(ROOT, "build")
    work = os.path.abspath(args.work or os.path.join(build, level, "scan_sim"))
    os.makedirs(work, exist_ok=True)

    # Netlists and channel definitions
    netlist = os.path.abspath(args.netlist) if args.netlist else None
    if not netlist:
        netlist = os.path.join(work, f"{level}.v")
        write_netlist(os.path.abspath(args.odb or os.path.join(build, level, "3_place.odb")), netlist)
    channels = read_channels(args.channels or os.path.join(build, level, "scan_channels.txt"))
    netlists = [netlist]
    segments = {}
    if level != SLICE:
        slice_netlist = os.path.abspath(args.slice_netlist) if args.slice_netlist else None
        if not slice_netlist:
            slice_netlist = os.path.join(work, f"{SLICE}.v")
            write_netlist(os.path.abspath(args.slice_odb or os.path.join(build, SLICE, "3_place.odb")),
                          slice_netlist)
        netlists.append(slice_netlist)
        slice_channels = args.slice_channels or os.path.join(build, SLICE, "scan_channels.txt")
        segments = {channel.scan_in: channel for channel in read_channels(slice_channels)}

    # Expected stage and inversion of every flop
    width = max(channel.index for channel in channels) + 1
    chains = {}
    clocks = set()
    failures = {}
    for channel in channels:
        elements = expand(channel, segments)
        clocks.update(clock for _kind, _path, _cell, clock, _edge in elements)
        flops, shift = stages(elements)
        chains[channel.index] = (channel, flops, shift)
        problems = []
        if len(flops) != channel.flops:
            problems.append(f"{len(flops)} flops listed, {channel.flops} declared")
        if shift != channel.shift:
            problems.append(f"shift of {shift} cycles from its elements, {channel.shift} declared")
        if len(flops) % 2 != channel.inversion:
            problems.append(f"inversion {channel.inversion} declared for {len(flops)} flops")
        for (path, stage), (previous_path, previous_stage) in zip(flops[1:], flops):
            if stage == previous_stage:
                problems.append(f"{'/'.join(path)} takes the same bit as {'/'.join(previous_path)}")
        if problems:
            failures[channel.index] = problems
    deepest = max(shift for _channel, _flops, shift in chains.values())
    snapshot_cycles = [deepest + offset for offset in range(SNAPSHOTS)]
    cycles = deepest + max(SNAPSHOTS, OUTPUT_BITS)

    # Random bits into every scan_in in every cycle
    generator = random.Random(args.seed)
    bits = {index: [generator.randint(0, 1) for _ in range(cycles)] for index in chains}
    pattern_file = os.path.join(work, "patterns.mem")
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            word = ["0"] * width
            for index in chains:
                word[width - 1 - index] = str(bits[index][cycle])
            handle.write("".join(word) + "\n")

    # Testbench, models and the run
    probes = []
    for index in sorted(chains):
        probes += [path for path, _stage in chains[index][1]]
    ports = module_ports(netlist, level)
    clock_ports = [name for _direction, name, _size in ports if name in clocks]
    if sorted(clock_ports) != sorted(clocks):
        sys.exit(f"scan_shift_sim: clocks {sorted(clocks)} of the channels are not all ports of {level}")
    result_file = os.path.join(work, "shift.log")
    bench = os.path.join(work, "scan_shift_tb.v")
    library = os.path.join(work, "cells.v")
    write_testbench(bench, level, ports, clocks, width, cycles, pattern_file, result_file,
                    snapshot_cycles, probes)
    write_cell_library(cells_used(netlists), library)
    timescale = os.path.join(work, "timescale.v")
    with open(timescale, "w") as handle:
        handle.write("`timescale 1ns/10ps\n")
    binary = os.path.join(work, "scan_shift.vvp")
    command = ["iverilog", "-o", binary, "-s", "scan_shift_tb", library, SRAM_MODEL,
               timescale] + netlists + [bench]
    print(f"scan_shift_sim: {level}, {len(chains)} chains, {cycles} cycles at 100 MHz, clocks {' '.join(sorted(clocks))}")
    compiled = subprocess.run(command, capture_output=True, text=True)
    errors = [line for line in compiled.stderr.splitlines() if "sorry: ifnone" not in line]
    if compiled.returncode != 0:
        sys.exit("scan_shift_sim: iverilog failed\n" + "\n".join(errors[-40:]))
    if os.path.exists(result_file):
        os.remove(result_file)
    ran = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, cwd=work)
    if ran.returncode != 0 or not os.path.exists(result_file):
        sys.exit("scan_shift_sim: the simulation did not finish\n" + ran.stdout[-2000:] + ran.stderr[-2000:])

    # Outputs and snapshots against the patterns
    outputs = {}
    snapshots = {}
    with open(result_file) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "out":
                outputs[int(words[1])] = words[2]
            elif words[0] == "snapshot":
                snapshots[int(words[1])] = words[2] if len(words) > 2 else ""
    if len(outputs) != cycles or sorted(snapshots) != snapshot_cycles:
        sys.exit(f"scan_shift_sim: the simulation wrote {len(outputs)} of {cycles} cycles")

    offset = 0
    passed = 0
    for index in sorted(chains):
        channel, flops, shift = chains[index]
        problems = failures.get(index, [])
        wrong = []
        for step in range(OUTPUT_BITS):
            value = outputs[shift + step][width - 1 - index]
            expected = str(bits[index][step] ^ channel.inversion)
            if value != expected:
                wrong.append((shift + step, value, expected))
        if wrong:
            cycle, value, expected = wrong[0]
            problems.append(f"{channel.scan_out} wrong in {len(wrong)} of {OUTPUT_BITS} cycles, first in cycle "
                            f"{cycle} ({value} for {expected})")
        misplaced = []
        for number, (path, stage) in enumerate(flops):
            inverted = (number + 1) % 2
            for cycle in snapshot_cycles:
                value = snapshots[cycle][offset + number]
                expected = str(bits[index][cycle - stage] ^ inverted)
                if value != expected:
                    misplaced.append((path, number + 1, cycle, value))
                    break
        offset += len(flops)
        if misplaced:
            path, position, cycle, value = misplaced[0]
            problems.append(f"{len(misplaced)} flops off their place, first {'/'.join(path)} at position "
                            f"{position} ({value} in cycle {cycle})")
        status = "FAIL" if problems else "pass"
        print(f"  channel {index:2d}  {channel.scan_in} -> {channel.scan_out}  {len(flops)} flops, shift {shift}, "
              f"inversion {channel.inversion}: {status}")
        for problem in problems:
            print(f"      {problem}")
        passed += 0 if problems else 1
    print(f"{passed} passed, {len(chains) - passed} failed")
    return 0 if passed == len(chains) else 1


if __name__ == "__main__":
    sys.exit(main())
