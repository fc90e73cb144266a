#!/usr/bin/env python3
"""March C- BIST through the TAP on the final netlists: a clean run, and runs with a stuck-at bit in one macro."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

import levels

IDCODE = 0x1484A001
IR_LENGTH = 4
IR_CAPTURE = "0001"
IR_BYPASS = 0b1111
IR_BIST = 0b1000
IR_BIST_STATUS = 0b1001

# Tester wait in Run-Test/Idle after the BIST Update-IR, as the specification
# gives it for a fixed-time pattern
WAIT_TCK = 128

# Shifted through BYPASS, bit 0 first
BYPASS_PATTERN = "10110010"

# Stuck macros of the default run: the far slice's last way, a middle one and
# the first, so that the first and last fail bits of the status word are seen
STUCK_CASES = ("7:4:63:0", "5:2:17:1", "0:0:0:1")

# Simulations side by side, each single-threaded
PARALLEL = 3

# Wall time of one simulation, in seconds
RUN_LIMIT = 3600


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

    // TMS and TDI change on the falling edge, TDO is taken on the rising
    // edge. Every rising edge is logged, so the sequences can be read back.
    reg out_bit;
    integer edge_count = 0;

    task step(input tms_value, input tdi_value);
    begin
        @(negedge tck);
        tms = tms_value;
        tdi = tdi_value;
        @(posedge tck);
        out_bit = tdo;
        edge_count = edge_count + 1;
        $display("TCK %0d tms %b tdi %b tdo %b", edge_count, tms, tdi, out_bit);
    end
    endtask

    reg [{IR_LENGTH - 1}:0] ir_out;

    task shift_ir(input [{IR_LENGTH - 1}:0] code);
        integer index;
    begin
        step(1, 0);
        step(1, 0);
        step(0, 0);
        step(0, 0);
        for (index = 0; index < {IR_LENGTH}; index = index + 1) begin
            step(index == {IR_LENGTH - 1}, code[index]);
            ir_out[index] = out_bit;
        end
        step(1, 0);
        step(0, 0);
        $display("CAPTURE_IR %b", ir_out);
    end
    endtask

    reg [{status_bits - 1}:0] dr_out;

    real captured;

    task shift_dr(input integer length, input [{status_bits - 1}:0] data);
        integer index;
    begin
        dr_out = 0;
        step(1, 0);
        step(0, 0);
        captured = $realtime;
        step(0, 0);
        for (index = 0; index < length; index = index + 1) begin
            step(index == length - 1, data[index]);
            dr_out[index] = out_bit;
        end
        step(1, 0);
        step(0, 0);
    end
    endtask

    real started;

    initial begin
        // A census run only lets every macro model report itself
        if ($test$plusargs("census")) begin
            #1;
            $display("CENSUS");
            $finish;
        end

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
        $display("RESET_DONE");

        // IDCODE is the instruction after reset
        step(0, 0);
        shift_dr(32, 0);
        $display("IDCODE %h", dr_out[31:0]);

        shift_ir({IR_LENGTH}'b{IR_BYPASS:0{IR_LENGTH}b});
        shift_dr({len(BYPASS_PATTERN)}, {len(BYPASS_PATTERN)}'b{BYPASS_PATTERN[::-1]});
        $display("BYPASS %b", dr_out[{len(BYPASS_PATTERN) - 1}:0]);

        shift_ir({IR_LENGTH}'b{IR_BIST:0{IR_LENGTH}b});
        started = $realtime;
        $display("WAIT_START");
        repeat ({WAIT_TCK}) step(0, 0);

        shift_ir({IR_LENGTH}'b{IR_BIST_STATUS:0{IR_LENGTH}b});
        shift_dr({status_bits}, 0);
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
    """Macros whose fail bit is set, from the status word (bit 0 first)."""
    named = []
    for slice_index in range(levels.SLICES):
        for way in range(ways):
            if status[2 + ways * slice_index + way] == "1":
                named.append((slice_index, way))
    return named


def macro_path(slice_index, way):
    return f"u_slice_{slice_index}.g_way[{way}].u_way.u_sram"


def stuck_case(text, ways):
    fields = text.split(":")
    if len(fields) != 4 or not all(field.isdigit() for field in fields):
        raise ValueError(f"--stuck takes SLICE:WAY:BIT:VALUE, got {text}")
    slice_index, way, bit, value = map(int, fields)
    if not (slice_index < levels.SLICES and way < ways and bit < 64 and value < 2):
        raise ValueError(f"--stuck {text}: slice 0 to {levels.SLICES - 1}, way 0 to {ways - 1}, bit 0 to 63, "
                         "value 0 or 1")
    return slice_index, way, bit, value


def simulate(binary, folder, name, plusargs):
    log = os.path.join(folder, f"{name}.log")
    with open(log, "w") as handle:
        try:
            process = subprocess.run(["vvp", "-n", binary] + plusargs, stdout=handle, stderr=subprocess.STDOUT,
                                     cwd=folder, timeout=RUN_LIMIT)
            status = process.returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    with open(log) as handle:
        return status, handle.read()


def netlist_macros(files):
    """SRAM macros in the netlists: macros in one slice times slice instances in the top."""
    texts = {}
    for name in files:
        with open(name) as handle:
            texts[name] = handle.read()
    per_slice = sum(len(re.findall(r"^\s*fakeram_256x64\s", text, re.M)) for text in texts.values()
                    if re.search(r"^module hj_slice\b", text, re.M))
    slices = sum(len(re.findall(r"^\s*hj_slice\s+\S+\s*\(", text, re.M)) for text in texts.values()
                 if re.search(r"^module hj_top\b", text, re.M))
    return per_slice, slices


def check_tap(tally, name, text):
    """IDCODE, Capture-IR and BYPASS of one run."""
    idcode = re.search(r"^IDCODE (\S+)$", text, re.M)
    tally.check(idcode is not None and idcode.group(1) == f"{IDCODE:08x}", f"{name}/idcode",
                f"0x{idcode.group(1) if idcode else 'nothing'}, expected 0x{IDCODE:08x}")
    captures = re.findall(r"^CAPTURE_IR (\S+)$", text, re.M)
    tally.check(len(captures) == 3 and set(captures) == {IR_CAPTURE}, f"{name}/capture_ir",
                f"{' '.join(captures) or 'nothing'} shifted out of Capture-IR in 3 instruction loads, "
                f"expected {IR_CAPTURE} each")
    bypass = re.search(r"^BYPASS ([01xz]+)$", text, re.M)
    expected = "0" + BYPASS_PATTERN[:-1]
    seen = bypass.group(1)[::-1] if bypass else "nothing"
    tally.check(seen == expected, f"{name}/bypass",
                f"{seen} out for {BYPASS_PATTERN} in (bit 0 first), expected {expected}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", choices=("netlist", "rtl"), default="netlist",
                        help="the final netlists of both levels (default) or the RTL")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE",
                        help="use FILE as the level's netlist in place of its final one")
    parser.add_argument("--sram-model", default=levels.SRAM_MODEL)
    parser.add_argument("--stuck", action="append", metavar="SLICE:WAY:BIT:VALUE",
                        help=f"a run with that bit stuck; repeatable (default {' '.join(STUCK_CASES)})")
    parser.add_argument("--work", default=levels.path("build", "checks", "bist"))
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)

    ways = levels.ways()
    macros = levels.SLICES * ways
    try:
        stuck = [stuck_case(text, ways) for text in args.stuck or STUCK_CASES]
    except ValueError as error:
        parser.error(str(error))
    if len(set((slice_index, way) for slice_index, way, _bit, _value in stuck)) != len(stuck):
        parser.error("each stuck run must name another macro")
    tally = levels.Tally(f"bist_netlist_sim: March C- through the TAP ({args.source}), "
                         f"{macros} macros, {len(stuck)} stuck runs")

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
        else:
            per_slice, slices = netlist_macros(files)
            tally.check(per_slice == ways and slices == levels.SLICES, "netlist/macros",
                        f"{per_slice} fakeram_256x64 in hj_slice, {slices} hj_slice in hj_top, "
                        f"{per_slice * slices} macros; expected {ways} x {levels.SLICES}")
    print("design: " + ", ".join(levels.relative(name) for name in files), flush=True)

    # Build once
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

    # Census, clean and stuck runs, at most PARALLEL at once. The census
    # marks every macro model stuck and stops at once, so each model names
    # itself in the log.
    runs = {"census": ["+census", "+stuck_macro=u_sram"], "clean": []}
    for slice_index, way, bit, value in stuck:
        runs[f"stuck_{slice_index}_{way}"] = [f"+stuck_macro={macro_path(slice_index, way)}",
                                              f"+stuck_bit={bit}", f"+stuck_value={value}"]
    with concurrent.futures.ThreadPoolExecutor(max_workers=PARALLEL) as pool:
        futures = {name: pool.submit(simulate, binary, folder, name, plusargs) for name, plusargs in runs.items()}
        outputs = {name: future.result() for name, future in futures.items()}

    # Census: every macro of every slice, once
    status, text = outputs["census"]
    found = re.findall(r"^fakeram_256x64: bit \d+ stuck at \d in bist_tb\.dut\.(\S+)", text, re.M)
    places = []
    for path in found:
        place = re.match(r"u_slice_(\d+)\.\S*g_way\[(\d+)\]", path)
        places.append((int(place.group(1)), int(place.group(2))) if place else path)
    expected_places = [(slice_index, way) for slice_index in range(levels.SLICES) for way in range(ways)]
    tally.check(status == 0 and "CENSUS" in text and sorted(places, key=str) == sorted(expected_places, key=str),
                "census/macros", f"{len(found)} macro models in the simulated design, "
                f"{len(set(places) & set(expected_places))} of the {macros} slice and way places")

    # Results
    for name in runs:
        if name == "census":
            continue
        status, text = outputs[name]
        log = levels.relative(os.path.join(folder, f"{name}.log"))
        word = re.search(r"^STATUS ([01xz]+) after (\S+) us$", text, re.M)
        if status != 0 or "TIMEOUT" in text or not word:
            tally.check(False, f"{name}/run", f"vvp exit {status}, no complete TAP sequence (see {log})")
            continue
        check_tap(tally, name, text)
        status_word = word.group(1)[::-1]
        if len(status_word) != 2 + macros:
            tally.check(False, f"{name}/status", f"{len(status_word)} status bits, expected {2 + macros}")
            continue
        done, running = status_word[0], status_word[1]
        named = fail_bits(status_word, ways)
        listing = ", ".join(f"u_slice_{s} way {w}" for s, w in named) or "none"
        summary = (f"done {done}, running {running}, fail bits: {listing} (captured {word.group(2)} us "
                   "after the start)")
        if "x" in status_word or "z" in status_word:
            tally.check(False, f"{name}/status", f"unknown bits in {word.group(1)}")
        elif name == "clean":
            tally.check(done == "1" and running == "0" and not named, "clean/status",
                        f"{summary}; expected none of {macros}")
        else:
            slice_index, way = map(int, name.split("_")[1:])
            models = re.findall(r"^fakeram_256x64: bit (\d+) stuck at (\d) in (\S+)", text, re.M)
            if len(models) != 1:
                tally.check(False, f"{name}/model", f"{len(models)} SRAM models took "
                            f"+stuck_macro={macro_path(slice_index, way)}, expected one")
                continue
            tally.note("stuck bit {} at {} in {}".format(*models[0]))
            tally.check(done == "1" and running == "0" and named == [(slice_index, way)], f"{name}/status",
                        f"{summary}; expected exactly u_slice_{slice_index} way {way} "
                        f"(bit {2 + ways * slice_index + way})")
    return tally.close()


if __name__ == "__main__":
    sys.exit(main())
