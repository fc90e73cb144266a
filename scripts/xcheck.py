#!/usr/bin/env python3
"""Four-state reset simulation: no control output may be unknown once the resets have acted."""

import argparse
import os
import re
import subprocess
import sys

import levels

# Control outputs and the clock domain whose reset governs each
CONTROLS = {
    "hj_top": [(f"ing{lane}_ready", "rst_core_n") for lane in range(levels.SLICES)]
    + [(f"egr{lane}_valid", "rst_core_n") for lane in range(levels.SLICES)]
    + [("hreadyout", "hresetn"), ("hresp", "hresetn"), ("tdo_en", "trst_n")],
    "hj_slice": [("res_valid", "rst_n")]
    + [(f"ins_{name}", "rst_n") for name in ("dequeue", "busy", "displacement", "stash", "overflow")]
    + [("bist_done", "rst_n")],
}

# The slice has no minimum reset of its own. Its rst_n comes from the top's
# core reset through a register pipeline, so it is held for the core reset's
# minimum length.
SLICE_RESET = "rst_core_n"


def testbench(level, cycles):
    periods = levels.clock_periods()
    lengths = levels.reset_lengths()
    core = periods["clk_core"]
    lines = ["`timescale 1ps/10fs", "module xcheck_tb;", levels.instance(level), ""]

    # Clocks
    clocks = ["clk_core"] if level == "hj_slice" else ["clk_core", "hclk", "tck"]
    for clock in clocks:
        lines.append(f"    always #{periods[clock] / 2:.3f} {clock} = ~{clock};")

    # Resets, all asserted together and each released after its minimum
    # length. At the top they start just after a falling edge of tck, so the
    # shortest trst_n spans no falling edge, the worst case for the TAP's
    # falling-edge flops.
    resets = sorted({reset for _, reset in CONTROLS[level]})
    lines += [f"    real from_{reset} = 1.0e30;" for reset in resets]
    lines += ["", "    initial begin", f"        #{20 * core:.1f};", "        @(posedge clk_core);", "        #100;"]
    if level == "hj_slice":
        edges = round(lengths[SLICE_RESET] / core)
        lines += ["        rst_n = 1'b0;", f"        repeat ({edges}) @(posedge clk_core);", "        #100;",
                  "        rst_n = 1'b1;", "        from_rst_n = $realtime;"]
    else:
        ahb_edges = round(lengths["hresetn"] / periods["hclk"])
        lines += [
            "        @(negedge tck);",
            "        #100;",
            "        rst_core_n = 1'b0;",
            "        hresetn = 1'b0;",
            "        trst_n = 1'b0;",
            "        fork",
            f"            begin #{lengths['rst_core_n']:.1f}; rst_core_n = 1'b1; from_rst_core_n = $realtime; end",
            f"            begin repeat ({ahb_edges}) @(posedge hclk); #100; hresetn = 1'b1;",
            "                from_hresetn = $realtime; end",
            f"            begin #{lengths['trst_n']:.1f}; trst_n = 1'b1; from_trst_n = $realtime; end",
            "        join",
        ]
    lines += [f"        #{cycles * core:.1f};", "        report;", "        $finish;", "    end", ""]

    # Samples on every clock edge once the output's reset has acted
    for index, (name, reset) in enumerate(CONTROLS[level]):
        lines.append(f"    integer samples_{index} = 0, unknown_{index} = 0;")
        lines.append(f"    real first_{index} = 0.0;")
    lines.append(f"    always @({' or '.join(clocks)}) begin")
    for index, (name, reset) in enumerate(CONTROLS[level]):
        lines += [f"        if ($realtime >= from_{reset}) begin",
                  f"            samples_{index} = samples_{index} + 1;",
                  f"            if ((^{name}) === 1'bx) begin",
                  f"                if (unknown_{index} == 0) first_{index} = $realtime;",
                  f"                unknown_{index} = unknown_{index} + 1;",
                  "            end",
                  "        end"]
    lines += ["    end", "", "    task report;", "    begin"]
    for reset in resets:
        lines.append(f'        $display("RESET {reset} released at %0.3f ns", from_{reset} / 1000.0);')
    for index, (name, reset) in enumerate(CONTROLS[level]):
        lines.append(f'        $display("XCHECK {name} {reset} %0d %0d %0.3f %b", samples_{index}, unknown_{index}, '
                     f'first_{index} / 1000.0, {name});')
    data = [name for name, direction, _, _ in levels.ports(level)
            if direction == "out" and name not in dict(CONTROLS[level])]
    for name in data:
        lines.append(f'        $display("DATA {name} %b", {name});')
    lines += ["    end", "    endtask", "", "endmodule", ""]
    return "\n".join(lines)


def sources(level, source, overrides):
    """Design files for the run, or the list of missing ones."""
    if source == "rtl":
        files, includes = levels.rtl_sources(level)
        return files, includes, []
    wanted = [level] if level == "hj_slice" else ["hj_top", "hj_slice"]
    files = [overrides.get(name) or levels.final_netlist(name) for name in wanted]
    return files, [], [name for name in files if not os.path.exists(name)]


def simulate(level, source, overrides, cycles, sram_model, work, tally):
    files, includes, missing = sources(level, source, overrides)
    for name in missing:
        tally.missing(f"{level}/netlist", name)
    if missing:
        tally.note(f"{level}: the RTL stands in for the missing netlist")
        source = "rtl"
        files, includes, _ = sources(level, source, overrides)
    print(f"{level}: {source} from " + ", ".join(levels.relative(name) for name in files), flush=True)

    folder = os.path.join(work, f"{level}_{source}")
    os.makedirs(folder, exist_ok=True)
    bench = os.path.join(folder, "xcheck_tb.v")
    with open(bench, "w") as handle:
        handle.write(f"// Written by scripts/xcheck.py for {level} ({source})\n")
        handle.write(testbench(level, cycles))
    cells = levels.cell_models(work)
    binary = os.path.join(folder, "xcheck.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "xcheck_tb"]
    command += [f"-I{name}" for name in includes] + [bench] + files + [sram_model, cells]
    compiled = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(folder, "compile.log"), "w") as handle:
        handle.write(" ".join(command) + "\n" + compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        errors = [line for line in compiled.stderr.splitlines() if "error" in line.lower()][:5]
        tally.check(False, f"{level}/compile", "iverilog failed: " + "; ".join(errors))
        return

    run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, cwd=folder)
    with open(os.path.join(folder, "run.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    results = re.findall(r"^XCHECK (\S+) (\S+) (\d+) (\d+) (\S+) (\S+)$", run.stdout, re.M)
    if run.returncode != 0 or len(results) != len(CONTROLS[level]):
        tally.check(False, f"{level}/run", f"vvp exit {run.returncode}, {len(results)} of "
                    f"{len(CONTROLS[level])} outputs reported (see {levels.relative(folder)}/run.log)")
        return
    for line in re.findall(r"^RESET .*$", run.stdout, re.M):
        tally.note(line)
    for name, reset, samples, unknown, first, value in results:
        samples, unknown = int(samples), int(unknown)
        if samples == 0:
            tally.check(False, f"{level}/{name}", f"never sampled after {reset} was released")
        elif unknown:
            tally.check(False, f"{level}/{name}", f"unknown in {unknown} of {samples} samples after {reset} "
                        f"was released, first at {float(first):.3f} ns, {value} at the end")
        else:
            tally.check(True, f"{level}/{name}", f"known in all {samples} samples after {reset} was released, "
                        f"{value} at the end")
    unknown_data = [name for name, value in re.findall(r"^DATA (\S+) (\S+)$", run.stdout, re.M)
                    if re.search(r"[xz]", value)]
    tally.note(f"data outputs still unknown at the end: {', '.join(unknown_data) or 'none'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=levels.LEVELS, action="append",
                        help="level to simulate (default: both)")
    parser.add_argument("--source", choices=("netlist", "rtl"), default="netlist",
                        help="the final netlists (default) or the RTL")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE",
                        help="use FILE as the level's netlist in place of its final one")
    parser.add_argument("--cycles", type=int, default=1000,
                        help="core cycles simulated after the resets (default 1000)")
    parser.add_argument("--sram-model", default=levels.SRAM_MODEL)
    parser.add_argument("--work", default=levels.path("build", "checks", "xcheck"))
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)

    overrides = {}
    for entry in args.netlist:
        name, _, file = entry.partition("=")
        if name not in levels.LEVELS or not file:
            parser.error(f"--netlist takes LEVEL=FILE, got {entry}")
        overrides[name] = os.path.abspath(file)

    tally = levels.Tally(f"xcheck: four-state reset simulation ({args.source})")
    for level in args.level or levels.LEVELS:
        simulate(level, args.source, overrides, args.cycles, os.path.abspath(args.sram_model), args.work, tally)
    return tally.close()


if __name__ == "__main__":
    sys.exit(main())
