#!/usr/bin/env python3
"""Scan channel definition of hj_top for hand-off, traced in both final routed databases."""

import argparse
import json
import os
import re
import subprocess
import sys

SCRIPT = "scripts/scan_channels.py"
TOP = "hj_top"
SLICE = "hj_slice"
SCAN_ENABLE = "scan_en"
CLOCKS = {TOP: {"clk_core", "hclk", "tck"}, SLICE: {"clk_core"}}

# Cells that the trace passes through on a scan link or a clock path
BUFFER = r"^(BUF|HB)"
INVERTER = r"^INV"
CLOCK_GATE = r"^ICG"


# Database side, run inside OpenROAD's Python

def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def is_port(term):
    import odb
    return isinstance(term, odb.dbBTerm)


def signal_input(inst):
    inputs = [iterm for iterm in inst.getITerms()
              if iterm.isInputSignal() and iterm.getSigType() not in ("POWER", "GROUND")]
    if len(inputs) != 1:
        raise RuntimeError(f"{inst.getName()} ({inst.getMaster().getName()}) has {len(inputs)} inputs, not one")
    return inputs[0]


class Tracer:
    def __init__(self, block, blocks):
        self.block = block
        self.blocks = blocks
        self.roots = {}

    def root(self, net, through_gates):
        """The port behind a net, through buffers and inverters (and clock
        gates for a clock), with the count of inversions."""
        key = (net.getName(), through_gates)
        if key in self.roots:
            return self.roots[key]
        start = net
        inversions = 0
        for _ in range(200):
            driver = driver_of(net)
            if driver is None:
                raise RuntimeError(f"net {start.getName()} has no driver")
            if is_port(driver):
                found = (driver.getName(), inversions % 2)
                break
            inst = driver.getInst()
            master = inst.getMaster().getName()
            if through_gates and re.match(CLOCK_GATE, master):
                net = inst.findITerm("CLK").getNet()
                continue
            if re.match(INVERTER, master):
                inversions += 1
            elif not re.match(BUFFER, master):
                found = (f"{inst.getName()}/{driver.getMTerm().getName()} ({master})", inversions % 2)
                break
            net = signal_input(inst).getNet()
        else:
            raise RuntimeError(f"net {start.getName()} reaches no port in 200 cells")
        self.roots[key] = found
        return found

    def pin_root(self, inst, pin, through_gates):
        net = inst.findITerm(pin).getNet()
        if net is None:
            return (f"{inst.getName()}/{pin} unconnected", 0)
        return self.root(net, through_gates)

    def chain(self, scan_out):
        """Elements from a scan_out port back to its scan_in port, in shift order."""
        bterm = self.block.findBTerm(scan_out)
        net = bterm.getNet()
        elements = []
        inverters = 0
        buffers = 0
        while True:
            if net is None:
                raise RuntimeError(f"{scan_out}: the chain breaks at an unconnected pin")
            driver = driver_of(net)
            if driver is None:
                raise RuntimeError(f"{scan_out}: net {net.getName()} has no driver")
            if is_port(driver):
                scan_in = driver.getName()
                break
            inst = driver.getInst()
            master = inst.getMaster().getName()
            pin = driver.getMTerm().getName()
            if inst.isBlock():
                segment = self.blocks.get(master, {}).get(pin)
                if segment is None:
                    raise RuntimeError(f"{scan_out}: {inst.getName()}/{pin} of {master} is no traced segment end")
                clocks = {}
                for clock in segment["clocks"]:
                    clocks[clock] = self.pin_root(inst, clock, True)
                enable = self.pin_root(inst, SCAN_ENABLE, False)
                elements.append({"kind": "segment", "instance": inst.getName(), "module": master,
                                 "in": segment["scan_in"], "out": pin, "clocks": clocks, "enable": enable[0]})
                net = inst.findITerm(segment["scan_in"]).getNet()
            elif re.match(BUFFER, master):
                buffers += 1
                net = signal_input(inst).getNet()
            elif re.match(INVERTER, master):
                inverters += 1
                net = signal_input(inst).getNet()
            elif re.match(r"^SDF(H|L)", master) and pin == "QN":
                clock, inverted = self.pin_root(inst, "CLK", True)
                rising = master.startswith("SDFH") != bool(inverted)
                enable = self.pin_root(inst, "SE", False)
                elements.append({"kind": "flop", "name": inst.getName(), "cell": master, "clock": clock,
                                 "edge": "rise" if rising else "fall", "enable": enable[0]})
                net = inst.findITerm("SI").getNet()
            elif re.match(r"^D(LL|HL)", master) and pin == "Q":
                clock, inverted = self.pin_root(inst, "CLK", True)
                low = master.startswith("DLL") != bool(inverted)
                elements.append({"kind": "lockup", "name": inst.getName(), "cell": master, "clock": clock,
                                 "edge": "low" if low else "high"})
                net = inst.findITerm("D").getNet()
            else:
                raise RuntimeError(f"{scan_out}: the chain passes {inst.getName()}/{pin} ({master})")
            if len(elements) + buffers + inverters > 100000:
                raise RuntimeError(f"{scan_out}: the chain does not reach a port")
        elements.reverse()
        return {"scan_in": scan_in, "scan_out": scan_out, "elements": elements, "inverters": inverters,
                "buffers": buffers}


def trace(database, blocks_file, output):
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    blocks = {}
    if blocks_file:
        with open(blocks_file) as handle:
            inner = json.load(handle)
        blocks[inner["level"]] = {chain["scan_out"]: {"scan_in": chain["scan_in"], "clocks": sorted(
            {element["clock"] for element in chain["elements"] if element["kind"] != "segment"})}
            for chain in inner["chains"]}
    tracer = Tracer(block, blocks)

    ports = sorted((bterm.getName() for bterm in block.getBTerms()
                    if re.match(r"^scan_out\[\d+\]$", bterm.getName())), key=lambda name: int(name[9:-1]))
    chains = [tracer.chain(port) for port in ports]

    chained = {element["name"] for chain in chains for element in chain["elements"] if element["kind"] != "segment"}
    loose = []
    nonscan = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if inst.isBlock() or inst.getName() in chained or inst.findITerm("CLK") is None:
            continue
        if re.match(r"^SDF(H|L)", master):
            loose.append(inst.getName())
        elif re.match(r"^(DFF|DHL|DLL|ASYNC)", master):
            nonscan.append({"name": inst.getName(), "cell": master, "clock": tracer.pin_root(inst, "CLK", True)[0]})
    with open(output, "w") as handle:
        json.dump({"level": block.getName(), "database": database, "chains": chains, "loose": sorted(loose),
                   "nonscan": sorted(nonscan, key=lambda entry: entry["name"])}, handle)


# Hand-off side, plain Python

def run_trace(database, blocks_file, output, log):
    command = ["openroad", "-python", "-exit", "-no_init", "-threads", "1", os.path.abspath(__file__),
               "--trace", database, "--json", output]
    if blocks_file:
        command += ["--blocks", blocks_file]
    if os.path.exists(output):
        os.remove(output)
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(output):
        with open(log) as handle:
            tail = handle.read().strip().splitlines()[-3:]
        return None, f"openroad exit {status} on {database}: {' / '.join(tail)}"
    with open(output) as handle:
        return json.load(handle), None


def flatten(chain, segments):
    """Segments of a top chain in shift order, each with its own elements,
    and the chain's elements with top-level paths, clocks and edges."""
    parts = []
    flat = []
    inverters = chain["inverters"]
    for element in chain["elements"]:
        if element["kind"] != "segment":
            if not parts or parts[-1]["instance"] != TOP:
                parts.append({"instance": TOP, "module": TOP, "in": None, "out": None, "elements": []})
            parts[-1]["elements"].append(element)
            flat.append(dict(element, path=[element["name"]]))
            continue
        inner = segments[element["out"]]
        inverters += inner["inverters"]
        part = {"instance": element["instance"], "module": element["module"], "in": element["in"],
                "out": element["out"], "elements": []}
        for item in inner["elements"]:
            clock, inverted = element["clocks"][item["clock"]]
            edge = item["edge"]
            if inverted:
                edge = {"rise": "fall", "fall": "rise", "low": "high", "high": "low"}[edge]
            item = dict(item, clock=clock, edge=edge)
            if item["kind"] == "flop" and item["enable"] == SCAN_ENABLE:
                item["enable"] = element["enable"]
            part["elements"].append(item)
            flat.append(dict(item, path=[element["instance"], item["name"]]))
        parts.append(part)

    # Ends of the top's own stretches
    for index, part in enumerate(parts):
        if part["instance"] != TOP:
            continue
        part["in"] = chain["scan_in"] if index == 0 else f"{parts[index - 1]['instance']}/{parts[index - 1]['out']}"
        part["out"] = (chain["scan_out"] if index == len(parts) - 1
                       else f"{parts[index + 1]['instance']}/{parts[index + 1]['in']}")
    return parts, flat, inverters


def handoff_text(channels, header):
    lines = list(header)
    for channel in channels:
        flops = sum(1 for element in channel["flat"] if element["kind"] == "flop")
        lockups = len(channel["flat"]) - flops
        lines.append(f"channel {channel['index']} {channel['scan_in']} {channel['scan_out']} flops {flops} "
                     f"shift {channel['shift']} inversion {channel['inversion']} segments {len(channel['parts'])} "
                     f"lockups {lockups}")
        for number, part in enumerate(channel["parts"]):
            part_flops = sum(1 for element in part["elements"] if element["kind"] == "flop")
            lines.append(f"  segment {number} {part['instance']} {part['module']} {part['in']} {part['out']} "
                         f"flops {part_flops} lockups {len(part['elements']) - part_flops}")
            for element in part["elements"]:
                lines.append(f"    {element['kind']} {element['name']} {element['cell']} {element['clock']} "
                             f"{element['edge']}")
        lines.append("end")
    return lines


def read_handoff(path):
    """Channels of a hand-off file: ports, counts and flattened elements."""
    channels = {}
    current = None
    instance = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "channel":
                fields = dict(zip(words[4::2], words[5::2]))
                current = {"index": int(words[1]), "scan_in": words[2], "scan_out": words[3],
                           "flops": int(fields["flops"]), "shift": int(fields["shift"]),
                           "inversion": int(fields["inversion"]), "segments": [], "elements": []}
                channels[current["index"]] = current
            elif words[0] == "segment" and current:
                instance = words[2]
                current["segments"].append((words[2], words[4], words[5], int(words[7])))
            elif words[0] in ("flop", "lockup") and current:
                path = [words[1]] if instance == TOP else [instance, words[1]]
                current["elements"].append((words[0], path, words[2], words[3], words[4]))
            elif words[0] == "end":
                current = None
            elif words[0] != "nonscan":
                raise ValueError(f"{path}: unparsed line: {line.strip()}")
    return channels


def unescaped(path):
    return "/".join(name.replace("\\", "") for name in path)


def compare(tally, written, simulated, slice_segments):
    """The hand-off channels against those that scan_shift_sim.py shifts through."""
    import scan_shift_sim

    for index in sorted(set(written) | {channel.index for channel in simulated}):
        mine = written.get(index)
        theirs = next((channel for channel in simulated if channel.index == index), None)
        name = f"channel {index}"
        if mine is None or theirs is None:
            tally.check(False, name, "only in the " + ("simulation's files" if mine is None else "hand-off file"))
            continue
        try:
            elements = scan_shift_sim.expand(theirs, slice_segments)
        except SystemExit as error:
            tally.check(False, name, str(error))
            continue
        flops, shift = scan_shift_sim.stages(elements)
        own_flops, own_shift = scan_shift_sim.stages(mine["elements"])
        problems = []
        if (mine["scan_in"], mine["scan_out"]) != (theirs.scan_in, theirs.scan_out):
            problems.append(f"ports {mine['scan_in']} -> {mine['scan_out']}, simulated {theirs.scan_in} -> "
                            f"{theirs.scan_out}")
        if not (mine["flops"] == len(own_flops) == len(flops) == theirs.flops):
            problems.append(f"{mine['flops']} flops ({len(own_flops)} listed), simulated {len(flops)}")
        if not (mine["shift"] == own_shift == shift == theirs.shift):
            problems.append(f"shift {mine['shift']} ({own_shift} from its elements), simulated {shift}")
        if mine["inversion"] != theirs.inversion:
            problems.append(f"inversion {mine['inversion']}, simulated {theirs.inversion}")

        # Segment order: the top's own stretch, then the slice segment
        expected = [(TOP, sum(1 for kind, *_ in theirs.elements if kind == "flop"))]
        if theirs.segment:
            instance, pin_in, pin_out, _block = theirs.segment
            expected.append((instance, pin_in, pin_out, slice_segments[pin_in].flops))
        got = [(TOP, count) if instance == TOP else (instance, pin_in, pin_out, count)
               for instance, pin_in, pin_out, count in mine["segments"]]
        if got != expected:
            problems.append(f"segments {got}, simulated {expected}")

        # Every element in order, with its clock and edge
        ours = [(kind, unescaped(path), clock, edge) for kind, path, _cell, clock, edge in mine["elements"]]
        simulated_elements = [(kind, unescaped(path), clock, edge) for kind, path, _cell, clock, edge in elements]
        if ours != simulated_elements:
            position = next((number for number, (left, right) in enumerate(zip(ours, simulated_elements))
                             if left != right), min(len(ours), len(simulated_elements)))
            left = " ".join(ours[position]) if position < len(ours) else "nothing"
            right = " ".join(simulated_elements[position]) if position < len(simulated_elements) else "nothing"
            problems.append(f"element {position + 1} is {left}, simulated {right}")
        tally.check(not problems, name, f"{mine['scan_in']} -> {mine['scan_out']}, {mine['flops']} flops, shift "
                    f"{mine['shift']}, inversion {mine['inversion']}, {len(mine['segments'])} segments"
                    + ("" if not problems else "; " + "; ".join(problems)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trace", help=argparse.SUPPRESS)
    parser.add_argument("--json", help=argparse.SUPPRESS)
    parser.add_argument("--blocks", help=argparse.SUPPRESS)
    parser.add_argument("--top-odb", help="default: build/hj_top/final/6_final.odb")
    parser.add_argument("--slice-odb", help="default: build/hj_slice/final/6_final.odb")
    parser.add_argument("--channels", help="the top's channel file that the shift simulation reads "
                        "(default build/hj_top/scan_channels.txt)")
    parser.add_argument("--slice-channels", help="the slice's (default build/hj_slice/scan_channels.txt)")
    parser.add_argument("--out", help="folder of the hand-off file (default build/views/handoff)")
    parser.add_argument("--work", help="folder for the traces and their logs (default build/checks/scan_channels)")
    args = parser.parse_args()

    # Inside OpenROAD: trace one database
    if args.trace:
        trace(args.trace, args.blocks, args.json)
        return 0

    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import levels
    import scan_shift_sim

    build = levels.path("build")
    top_odb = os.path.abspath(args.top_odb or os.path.join(build, TOP, "final", "6_final.odb"))
    slice_odb = os.path.abspath(args.slice_odb or os.path.join(build, SLICE, "final", "6_final.odb"))
    top_channels = os.path.abspath(args.channels or os.path.join(build, TOP, "scan_channels.txt"))
    slice_channels = os.path.abspath(args.slice_channels or os.path.join(build, SLICE, "scan_channels.txt"))
    out = os.path.abspath(args.out or os.path.join(build, "views", "handoff"))
    work = os.path.abspath(args.work or os.path.join(build, "checks", "scan_channels"))
    os.makedirs(work, exist_ok=True)
    tally = levels.Tally(f"scan_channels: {TOP} channels from {levels.relative(top_odb)} and "
                         f"{levels.relative(slice_odb)}")

    missing = [name for name in (top_odb, slice_odb, top_channels, slice_channels) if not os.path.exists(name)]
    for name in missing:
        tally.missing("input", name)
    if missing:
        return tally.close()

    # Trace both levels, the slice first, since the top goes through its segments
    traced = {}
    slice_json = os.path.join(work, f"{SLICE}.json")
    for level, database, blocks in ((SLICE, slice_odb, None), (TOP, top_odb, slice_json)):
        result, error = run_trace(database, blocks, os.path.join(work, f"{level}.json"),
                                  os.path.join(work, f"{level}_trace.log"))
        if error:
            tally.check(False, f"{level}/trace", error)
            return tally.close()
        traced[level] = result
        chains = result["chains"]
        flops = sum(1 for chain in chains for element in chain["elements"] if element["kind"] == "flop")
        tally.check(chains and not result["loose"], f"{level}/trace",
                    f"{len(chains)} chains, {flops} scan flops in them, {len(result['loose'])} scan flops outside"
                    + (f" (first {result['loose'][0]})" if result["loose"] else "")
                    + f", {len(result['nonscan'])} sequential cells without scan")
        enables = {element["enable"] for chain in chains for element in chain["elements"]
                   if element["kind"] != "lockup"}
        tally.check(enables == {SCAN_ENABLE}, f"{level}/scan_enable",
                    f"SE of every scan flop from {', '.join(sorted(enables))}, expected {SCAN_ENABLE}")
        clocks = {element["clock"] for chain in chains for element in chain["elements"] if element["kind"] != "segment"}
        clocks |= {root for chain in chains for element in chain["elements"] if element["kind"] == "segment"
                   for root, _inverted in element["clocks"].values()}
        tally.check(clocks and clocks <= CLOCKS[level], f"{level}/clocks",
                    f"scan elements clocked from {', '.join(sorted(clocks))}")

    # Flatten the top's channels and write the hand-off file
    segments = {chain["scan_out"]: chain for chain in traced[SLICE]["chains"]}
    channels = []
    for chain in traced[TOP]["chains"]:
        parts, flat, inverters = flatten(chain, segments)
        elements = [(element["kind"], element["path"], element["cell"], element["clock"], element["edge"])
                    for element in flat]
        flops, shift = scan_shift_sim.stages(elements)
        channels.append({"index": int(chain["scan_out"][9:-1]), "scan_in": chain["scan_in"],
                         "scan_out": chain["scan_out"], "parts": parts, "flat": flat, "shift": shift,
                         "inversion": (len(flops) + inverters) % 2})
    tally.check(len(channels) == 16 and [channel["index"] for channel in channels] == list(range(16)),
                f"{TOP}/channels", f"{len(channels)} channels, scan_out[0] to scan_out[{len(channels) - 1}]")
    lengths = [sum(1 for element in channel["flat"] if element["kind"] == "flop") for channel in channels]
    if lengths:
        mean = sum(lengths) / len(lengths)
        tally.note(f"channel lengths {min(lengths)} to {max(lengths)} flops, mean {mean:.2f}, longest "
                   f"{100.0 * (max(lengths) - mean) / mean:+.2f}%")

    revision = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=levels.ROOT, capture_output=True,
                              text=True).stdout.strip() or "unknown revision"
    header = [
        f"# Scan channels of {TOP} with its {SLICE} segments, written by {SCRIPT} from",
        f"# {levels.relative(top_odb)} and {levels.relative(slice_odb)} ({revision}).",
        "#",
        "# channel <index> <scan_in> <scan_out> flops <count> shift <cycles> inversion <0|1> segments <count>"
        " lockups <count>",
        "#   segment <number> <instance> <module> <from> <to> flops <count> lockups <count>",
        "#     flop <instance> <cell> <clock> <rise|fall>",
        "#     lockup <instance> <cell> <clock> <low|high>",
        "# Segments and their elements are listed in shift order from scan_in. Instance",
        "# names are those of the segment's own level. Clocks are hj_top's ports, and an",
        "# edge is the one on which the element shifts from that port (a lockup latch is",
        "# transparent while its clock is low or high). Every scan flop has only QN, so it",
        "# inverts. A bit that scan_in takes in cycle 0 is at scan_out in cycle <shift>,",
        "# inverted when inversion is 1. Sequential cells outside the chains follow as",
        "#   nonscan <instance path> <cell> <clock>",
    ]
    lines = handoff_text(channels, header)
    for entry in traced[TOP]["nonscan"]:
        lines.append(f"nonscan {entry['name']} {entry['cell']} {entry['clock']}")
    slices = sorted({part["instance"] for channel in channels for part in channel["parts"] if part["module"] == SLICE})
    for instance in slices:
        for entry in traced[SLICE]["nonscan"]:
            lines.append(f"nonscan {instance}/{entry['name']} {entry['cell']} {entry['clock']}")
    os.makedirs(out, exist_ok=True)
    target = os.path.join(out, "scan_channels.txt")
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"written: {levels.relative(target)}", flush=True)

    # The written file against the channels of the shift simulation
    try:
        written = read_handoff(target)
    except (ValueError, KeyError, IndexError) as error:
        tally.check(False, "read back", str(error))
        return tally.close()
    try:
        simulated = scan_shift_sim.read_channels(top_channels)
        slice_segments = {channel.scan_in: channel for channel in scan_shift_sim.read_channels(slice_channels)}
    except (SystemExit, KeyError, ValueError, IndexError) as error:
        tally.check(False, "simulation channels", f"{levels.relative(top_channels)}: {error}")
        return tally.close()
    tally.note(f"against {levels.relative(top_channels)} and {levels.relative(slice_channels)}, "
               "as scripts/scan_shift_sim.py expands them")
    compare(tally, written, simulated, slice_segments)
    return tally.close()


if __name__ == "__main__":
    sys.exit(main())
