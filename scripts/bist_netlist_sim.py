#!/usr/bin/env python3
"""March C- BIST through the TAP on the final netlists: a clean run, and one with a stuck-at bit in one macro."""

import argparse
import os
import re
import subprocess
import sys

import levels

IDCODE = 0x1484A001
IR_BIST = 0b1000
IR_BIST_STATUS = 0b1001

# Tester wait in Run-Test/Idle after the BIST Update-IR, as the specification
# gives it for a fixed-time pattern
WAIT_TCK = 128


def testbench(ways):
    periods = levels.clock_periods()
    lengths = levels.reset_lengths()
    status_bits = 2 + levels.SLICES * ways
    return f"""`timescale 1ps/10fs
module bist_tb;
{levels.instance("hj_top")}

    always #{periods["clk_core"] / 2:.3f} clk_core = ~clk_core;
    always #{periods["hclk"] / 2:.3f} hclk = ~hclk;
    always #{periods["tck"] / 2:.3f} tck = ~tck;

    // TMS and TDI change on the falling edge, TDO is taken on the rising edge
    reg out_bit;

    task step(input tms_value, input tdi_value);
    begin
        @(negedge tck);
        tms = tms_value;
        tdi = tdi_value;
        @(posedge tck);
        out_bit = tdo;
    end
    endtask

    reg [3:0] ir_out;

    task shift_ir(input [3:0] code);
        integer index;
    begin
        step(1, 0);
        step(1, 0);
        step(0, 0);
        step(0, 0);
        for (index = 0; index < 4; index = index + 1) begin
            step(index == 3, code[index]);
            ir_out[index] = out_bit;
        end
        step(1, 0);
        step(0, 0);
    end
    endtask

    reg [{status_bits - 1}:0] dr_out;

    real captured;

    task shift_dr(input integer length);
        integer index;
    begin
        dr_out = 0;
        step(1, 0);
        step(0, 0);
        captured = $realtime;
        step(0, 0);
        for (index = 0; index < length; index = index + 1) begin
            step(index == length - 1, 0);
            dr_out[index] = out_bit;
        end
        step(1, 0);
        step(0, 0);
    end
    endtask

    real started;

    initial begin
        #{20 * periods["clk_core"]:.1f};
        @(posedge hclk);
        #100;
        rst_core_n = 1'b0;
        hresetn = 1'b0;
        trst_n = 1'b0;
        fork
            begin #{lengths["rst_core_n"]:.1f}; rst_core_n = 1'b1; end
            begin repeat ({round(lengths["hresetn"] / periods["hclk"])}) @(posedge hclk); #100; hresetn = 1'b1; end
            begin #{lengths["trst_n"]:.1f}; trst_n = 1'b1; end
        join

        // IDCODE is the instruction after reset
        step(0, 0);
        shift_dr(32);
        $display("IDCODE %h", dr_out[31:0]);

        shift_ir(4'b{IR_BIST:04b});
        $display("CAPTURE_IR %b", ir_out);
        started = $realtime;
        repeat ({WAIT_TCK}) step(0, 0);

        shift_ir(4'b{IR_BIST_STATUS:04b});
        shift_dr({status_bits});
        $display("STATUS %b after %0.3f us", dr_out, (captured - started) / 1.0e6);
        $finish;
    end

    initial begin
        #{40.0e6:.1f};
        $display("TIMEOUT");
        $finish;
    end

endmodule
"""


def fail_bits(status, ways):
    """Names of the macros whose fail bit is set, from the status word (bit 0 first)."""
    named = []
    for slice_index in range(levels.SLICES):
        for way in range(ways):
            if status[2 + ways * slice_index + way] == "1":
                named.append((slice_index, way))
    return named


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", choices=("netlist", "rtl"), default="netlist",
                        help="the final netlists of both levels (default) or the RTL")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE",
                        help="use FILE as the level's netlist in place of its final one")
    parser.add_argument("--sram-model", default=levels.SRAM_MODEL)
    parser.add_argument("--stuck-slice", type=int, default=5)
    parser.add_argument("--stuck-way", type=int, default=2)
    parser.add_argument("--stuck-bit", type=int, default=17)
    parser.add_argument("--stuck-value", type=int, choices=(0, 1), default=1)
    parser.add_argument("--work", default=levels.path("build", "checks", "bist"))
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)

    ways = levels.ways()
    tally = levels.Tally(f"bist_netlist_sim: March C- through the TAP ({args.source})")
    if not (0 <= args.stuck_slice < levels.SLICES and 0 <= args.stuck_way < ways and 0 <= args.stuck_bit < 64):
        parser.error(f"the stuck macro must be one of {levels.SLICES} slices x {ways} ways, bit 0 to 63")

    # Design files
    overrides = {}
    for entry in args.netlist:
        name, _, file = entry.partition("=")
        if name not in levels.LEVELS or not file:
            parser.error(f"--netlist takes LEVEL=FILE, got {entry}")
        overrides[name] = os.path.abspath(file)
    includes = []
    if args.source == "rtl":
        files, includes = levels.rtl_sources("hj_top")
    else:
        files = [overrides.get(level) or levels.final_netlist(level) for level in ("hj_top", "hj_slice")]
        missing = [name for name in files if not os.path.exists(name)]
        for name in missing:
            tally.missing("netlist", name)
        if missing:
            tally.note("the RTL stands in for the missing netlists")
            args.source = "rtl"
            files, includes = levels.rtl_sources("hj_top")
    print("design: " + ", ".join(levels.relative(name) for name in files), flush=True)

    # Build once, run clean and stuck side by side
    folder = os.path.join(args.work, args.source)
    os.makedirs(folder, exist_ok=True)
    bench = os.path.join(folder, "bist_tb.v")
    with open(bench, "w") as handle:
        handle.write(f"// Written by scripts/bist_netlist_sim.py ({args.source})\n")
        handle.write(testbench(ways))
    binary = os.path.join(folder, "bist.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "bist_tb"] + [f"-I{name}" for name in includes]
    command += [bench] + files + [os.path.abspath(args.sram_model), levels.cell_models(args.work)]
    compiled = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(folder, "compile.log"), "w") as handle:
        handle.write(" ".join(command) + "\n" + compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        errors = [line for line in compiled.stderr.splitlines() if "error" in line.lower()][:5]
        tally.check(False, "compile", "iverilog failed: " + "; ".join(errors))
        return tally.close()

    stuck_path = f"u_slice_{args.stuck_slice}.g_way[{args.stuck_way}].u_way.u_sram"
    runs = {
        "clean": [],
        "stuck": [f"+stuck_macro={stuck_path}", f"+stuck_bit={args.stuck_bit}", f"+stuck_value={args.stuck_value}"],
    }
    processes = {}
    for name, plusargs in runs.items():
        log = open(os.path.join(folder, f"{name}.log"), "w")
        processes[name] = (subprocess.Popen(["vvp", "-n", binary] + plusargs, stdout=log, stderr=subprocess.STDOUT,
                                            cwd=folder), log)
    outputs = {}
    for name, (process, log) in processes.items():
        process.wait()
        log.close()
        with open(log.name) as handle:
            outputs[name] = (process.returncode, handle.read())

    # Results
    for name in runs:
        status, text = outputs[name]
        log = levels.relative(os.path.join(folder, f"{name}.log"))
        idcode = re.search(r"^IDCODE (\S+)$", text, re.M)
        word = re.search(r"^STATUS ([01xz]+) after (\S+) us$", text, re.M)
        if status != 0 or "TIMEOUT" in text or not idcode or not word:
            tally.check(False, f"{name}/run", f"vvp exit {status}, no complete TAP sequence (see {log})")
            continue
        tally.check(idcode.group(1) == f"{IDCODE:08x}", f"{name}/idcode",
                    f"0x{idcode.group(1)}, expected 0x{IDCODE:08x}")
        capture = re.search(r"^CAPTURE_IR (\S+)$", text, re.M)
        tally.check(capture and capture.group(1) == "0001", f"{name}/capture_ir",
                    f"{capture.group(1) if capture else 'nothing'} shifted out of Capture-IR, expected 0001")
        status_word = word.group(1)[::-1]
        done, running = status_word[0], status_word[1]
        named = fail_bits(status_word, ways)
        listing = ", ".join(f"u_slice_{s} way {w}" for s, w in named) or "none"
        summary = f"done {done}, running {running}, fail bits: {listing} (captured {word.group(2)} us after the start)"
        if "x" in status_word or "z" in status_word:
            tally.check(False, f"{name}/status", f"unknown bits in {word.group(1)}")
        elif name == "clean":
            tally.check(done == "1" and running == "0" and not named, "clean/status", summary)
        else:
            models = re.findall(r"^fakeram_256x64: bit (\d+) stuck at (\d) in (\S+)", text, re.M)
            if len(models) != 1:
                tally.check(False, "stuck/model", f"{len(models)} SRAM models took +stuck_macro={stuck_path}, "
                            "expected one")
                continue
            tally.note("stuck bit {} at {} in {}".format(*models[0]))
            expected = [(args.stuck_slice, args.stuck_way)]
            tally.check(done == "1" and running == "0" and named == expected, "stuck/status",
                        f"{summary}; expected exactly u_slice_{args.stuck_slice} way {args.stuck_way}")
    return tally.close()


if __name__ == "__main__":
    sys.exit(main())
