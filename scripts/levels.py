"""Where each level's sign-off files are, and the pieces that the project's own checks share."""

import json
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
LEVELS = ("hj_slice", "hj_top")
SLICES = 8
SRAM_MODEL = os.path.join(ROOT, "tb", "fakeram_256x64.v")


def path(*parts):
    return os.path.join(ROOT, *parts)


def relative(name):
    return os.path.relpath(name, ROOT) if name.startswith(ROOT) else name


def ways():
    with open(path("rtl", "hj_params.vh")) as handle:
        found = re.search(r"`define\s+HJ_WAYS\s+(\d+)", handle.read())
    if not found:
        sys.exit("levels.py: no HJ_WAYS in rtl/hj_params.vh")
    return int(found.group(1))


def signoff_config(level):
    with open(path("signoff", f"{level}.toml"), "rb") as handle:
        return tomllib.load(handle)


def final_database(level):
    return path(signoff_config(level)["files"]["odb"])


def signoff_dir(level):
    return path("build", "signoff", level)


# The final netlist that signoff writes from the routed database
def final_netlist(level, folder=None):
    return os.path.join(folder or signoff_dir(level), "layout", "final.v")


def signoff_report(level, folder=None):
    return os.path.join(folder or signoff_dir(level), "report.json")


def design(level):
    name = "design.json" if level == "hj_top" else os.path.join("designs", f"{level}.json")
    with open(path(name)) as handle:
        return json.load(handle)


def rtl_sources(level):
    spec = design(level)
    return [path(name) for name in spec["files"]], [path(name) for name in spec["inc"]]


def clock_periods():
    """Period of each clock in ps, as design.json states it."""
    return {clock["port"]: 1000.0 * clock["period_ns"] for clock in design("hj_top")["clocks"]}


def reset_lengths():
    """Minimum length of each top reset in ps, from the Interface specification's table."""
    with open(path("doc", "interface.rst")) as handle:
        text = handle.read()
    periods = clock_periods()
    lengths = {}
    for reset in ("rst_core_n", "hresetn", "trst_n"):
        found = re.search(rf"\* - ``{reset}``\s*\n\s*- (\d+(?:\.\d+)?) (?:``(\w+)`` cycles|(ns))", text)
        if not found:
            sys.exit(f"levels.py: no minimum length of {reset} in doc/interface.rst")
        count, clock, unit = found.groups()
        lengths[reset] = float(count) * (1000.0 if unit == "ns" else periods[clock])
    return lengths


# Ports by the Interface specification, with each input's idle value
def ports(level):
    if level == "hj_slice":
        table = [("clk_core", "in", 1, 0), ("rst_n", "in", 1, 1),
                 ("probe_valid", "in", 1, 0), ("probe_key", "in", 32, 0), ("probe_row", "in", 32, 0),
                 ("build_valid", "in", 1, 0), ("build_key", "in", 32, 0), ("build_payload", "in", 31, 0),
                 ("cfg_phase", "in", 3, 0), ("cfg_clear", "in", 1, 0), ("cfg_seed_valid", "in", 1, 0),
                 ("cfg_seed_addr", "in", 6, 0), ("cfg_seed_data", "in", 32, 0), ("bist_start", "in", 1, 0),
                 ("scan_in", "in", 2, 0), ("scan_en", "in", 1, 0), ("test_mode", "in", 1, 0),
                 ("res_valid", "out", 1, None), ("res_row", "out", 32, None), ("res_payload", "out", 31, None),
                 ("res_hit", "out", 1, None)]
        table += [(f"ins_{name}", "out", 1, None) for name in ("dequeue", "busy", "displacement", "stash", "overflow")]
        table += [("bist_done", "out", 1, None), ("bist_fail", "out", ways(), None), ("scan_out", "out", 2, None)]
        return table
    table = [("clk_core", "in", 1, 0), ("rst_core_n", "in", 1, 1)]
    for lane in range(SLICES):
        table += [(f"ing{lane}_valid", "in", 1, 0), (f"ing{lane}_ready", "out", 1, None),
                  (f"ing{lane}_key", "in", 32, 0), (f"ing{lane}_row", "in", 32, 0), (f"ing{lane}_phase", "in", 1, 0)]
    for lane in range(SLICES):
        table += [(f"egr{lane}_valid", "out", 1, None), (f"egr{lane}_row", "out", 32, None),
                  (f"egr{lane}_payload", "out", 31, None), (f"egr{lane}_hit", "out", 1, None)]
    table += [("hclk", "in", 1, 0), ("hresetn", "in", 1, 1), ("hsel", "in", 1, 0), ("haddr", "in", 12, 0),
              ("htrans", "in", 2, 0), ("hwrite", "in", 1, 0), ("hsize", "in", 3, 2), ("hwdata", "in", 32, 0),
              ("hready", "in", 1, 1), ("hrdata", "out", 32, None), ("hreadyout", "out", 1, None),
              ("hresp", "out", 1, None),
              ("tck", "in", 1, 0), ("tms", "in", 1, 1), ("tdi", "in", 1, 0), ("tdo", "out", 1, None),
              ("tdo_en", "out", 1, None), ("trst_n", "in", 1, 1),
              ("scan_in", "in", 16, 0), ("scan_out", "out", 16, None), ("scan_en", "in", 1, 0),
              ("test_mode", "in", 1, 0)]
    return table


def instance(level):
    """Declarations of every port of the level and its instance dut, for a testbench."""
    lines = []
    for name, direction, width, idle in ports(level):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "in":
            lines.append(f"    reg  {vector}{name} = {width}'d{idle};")
        else:
            lines.append(f"    wire {vector}{name};")
    connections = ",\n".join(f"        .{name}({name})" for name, _, _, _ in ports(level))
    lines.append(f"\n    {level} dut (\n{connections}\n    );")
    return "\n".join(lines)


def cell_models(folder):
    """Kit cell models for every Vt flavour, with 10 ps on each register output.

    The kit ships RVT models only, so LVT and SLVT copies are made by name.
    Clock trees are zero-delay in simulation, so a flop behind more buffers
    would see its neighbour's new value on the same edge. The small delay on
    flop and latch outputs keeps every capture on the old value.
    """
    source = os.path.join(PLATFORM, "verilog", "stdcell")
    kinds = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
    texts = []
    for kind in kinds:
        found = [name for name in os.listdir(source) if name.startswith(f"asap7sc7p5t_{kind}_RVT")]
        if len(found) != 1:
            sys.exit(f"levels.py: expected one {kind} model under {source}, found {len(found)}")
        with open(os.path.join(source, found[0])) as handle:
            text = handle.read()
        if kind == "SEQ":
            text, count = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", r"\1buf #0.01 (\2, \3);", text,
                                  flags=re.M)
            if count == 0:
                sys.exit("levels.py: no register output found in the kit's sequential models")
        texts.append(text)
    # Taps, fill and decap have no function and no model; empty modules let
    # a netlist that lists them elaborate
    physical = ("DECAPx1", "DECAPx2", "DECAPx2b", "DECAPx4", "DECAPx6", "DECAPx10", "FILLER", "FILLERxp5",
                "TAPCELL", "TAPCELL_WITH_FILLER")
    texts += [f"module {name}_ASAP7_75t_R;\nendmodule\n" for name in physical]
    rvt = "\n".join(texts)
    models = [rvt] + [re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", rvt) for vt in ("L", "SL")]
    os.makedirs(folder, exist_ok=True)
    target = os.path.join(folder, "asap7_cells.v")
    with open(target, "w") as handle:
        handle.write("// Written by scripts/levels.py from the kit's RVT cell models\n")
        handle.write("\n".join(models))
    return target


class Tally:
    """Counts checks and prints each with its figure."""

    def __init__(self, title):
        print(title, flush=True)
        self.passes = 0
        self.failures = 0

    def check(self, ok, name, text):
        if ok:
            self.passes += 1
        else:
            self.failures += 1
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {text}", flush=True)
        return ok

    def missing(self, name, what):
        return self.check(False, name, f"missing {relative(what)}")

    def note(self, text):
        print(f"      {text}", flush=True)

    def close(self):
        print(f"{self.passes} passed, {self.failures} failed", flush=True)
        return 1 if self.failures or not self.passes else 0
