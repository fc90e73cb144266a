#!/usr/bin/env python3
"""Checks that a copy of another domain's reset reaches flops only as their synchronous reset."""

import argparse
import itertools
import json
import os
import re
import subprocess
import sys

import levels

COPIES = ("u_ahb_reset_core", "u_tap_reset_core", "u_core_reset_ahb", "u_core_reset_tap")
SEQUENTIAL_LIBERTY = os.path.join(levels.PLATFORM, "lib", "NLDM", "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")

# Flops outside the handshakes that may take a copy as their synchronous
# reset, each alone: no other flop has to take the same edge
OWN_RESET = {
    "u_core_ctrl.status_force": "set by the reset, so that the core delivers its status once the link is out of reset",
    "u_core_ctrl.status_link_up": "the one flop through which the link reset reaches the status word's load enable",
    "u_counters.snap_low": "snapshot copy strobe of the core's receiver, held off by the reset",
    "u_counters.snap_high": "snapshot copy strobe of the core's receiver, held off by the reset",
}

# Flop cells are named after their register before flattening, with this suffix
FLOP_SUFFIX = "_flop"


def yosys(script, work, name):
    with open(os.path.join(work, f"{name}.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    log = os.path.join(work, f"{name}.log")
    result = subprocess.run(["yosys", "-q", "-l", log, os.path.join(work, f"{name}.ys")],
                            capture_output=True, text=True)
    return result.returncode == 0, log


def elaborate(rtl, work):
    """The flattened top with its gates split into single bits and its registers kept whole."""
    spec = levels.design("hj_top")
    files = [os.path.join(rtl, os.path.relpath(name, "rtl")) for name in spec["files"]]
    includes = " ".join("-I" + os.path.join(rtl, os.path.relpath(name, "rtl")) for name in spec["inc"])
    macros = [name for name in files if os.path.basename(name)[:-2] in spec["macros"]]
    others = [name for name in files if name not in macros]
    registers = "t:$*dff* t:$*latch* %u"
    script = [f"read_liberty -lib {SEQUENTIAL_LIBERTY}"]
    script += [f"read_verilog -lib -sv {includes} {name}" for name in macros]
    script += [f"read_verilog -sv {includes} {' '.join(others)}",
               f"hierarchy -check -top {spec['top']}",
               "proc",
               f"rename -wire -suffix {FLOP_SUFFIX} {registers}",
               "flatten",
               f"techmap {registers} %n",
               "opt_expr",
               "opt_clean",
               f"write_json {os.path.join(work, 'top.json')}"]
    passed, log = yosys(script, work, "top")
    if not passed:
        return None, log
    with open(os.path.join(work, "top.json")) as handle:
        return json.load(handle)["modules"][spec["top"]], log


def is_flop(cell):
    return re.match(r"\$\w*(dff|latch)", cell["type"]) or cell["type"] in ("$sr", "$ff")


def is_gate(cell):
    return cell["type"].startswith("$_") and not is_flop(cell)


def flop_bit(name, cell, index):
    label = name[:-len(FLOP_SUFFIX)] if name.endswith(FLOP_SUFFIX) else name
    return label if len(cell["connections"]["Q"]) == 1 else f"{label}[{index}]"


def reached(top, copy_bit):
    """Flop data bits, and any other cell pins, that the copy reaches through gates alone."""
    readers = {}
    for name, cell in top["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                for index, bit in enumerate(bits):
                    readers.setdefault(bit, []).append((name, port, index))

    data, other = set(), set()
    seen, queue = {copy_bit}, [copy_bit]
    while queue:
        for name, port, index in readers.get(queue.pop(), []):
            cell = top["cells"][name]
            if is_gate(cell):
                for bit in cell["connections"]["Y"]:
                    if bit not in seen:
                        seen.add(bit)
                        queue.append(bit)
            elif is_flop(cell) and port == "D":
                data.add((name, index))
            else:
                other.add((name, port))
    return data, other


def cone(top, drivers, copy_bit, data_bit, fresh):
    """The gates that drive one data bit, back to the copy, flops, ports and black boxes, twice over.

    The second half has its own copy input and shares the free inputs, so that
    SAT can compare the data bit with the copy at 0 and at 1.
    """
    cells = {}
    leaves = set()
    seen, queue = {data_bit}, [data_bit]
    while queue:
        bit = queue.pop()
        if bit == copy_bit:
            continue
        if bit not in drivers:
            leaves.add(bit)
            continue
        name = drivers[bit]
        if name in cells:
            continue
        cell = top["cells"][name]

        # An undefined constant may be either value after synthesis, so it becomes a free input
        connections = {port: [next(fresh) if bit in ("x", "z") else bit for bit in bits]
                       for port, bits in cell["connections"].items()}
        cells[name] = {"type": cell["type"], "parameters": cell["parameters"],
                       "port_directions": cell["port_directions"], "connections": connections}
        for port, bits in connections.items():
            if cell["port_directions"][port] == "input":
                for input_bit in bits:
                    if isinstance(input_bit, int) and input_bit not in seen:
                        seen.add(input_bit)
                        queue.append(input_bit)

    second = {copy_bit: next(fresh)}
    for cell in cells.values():
        for bit in cell["connections"]["Y"]:
            second[bit] = next(fresh)
    for name, cell in list(cells.items()):
        cells[name + "_other"] = dict(cell, connections={port: [second.get(bit, bit) for bit in bits]
                                                         for port, bits in cell["connections"].items()})
    ports = {"copy": ("input", [copy_bit]), "copy_other": ("input", [second[copy_bit]]),
             "free": ("input", sorted(leaves)), "d": ("output", [data_bit]), "d_other": ("output", [second[data_bit]])}
    return {"ports": {name: {"direction": direction, "bits": bits} for name, (direction, bits) in ports.items() if bits},
            "cells": cells, "netnames": {}}


def prove(cones, work):
    """Which cones SAT proves to give 0, to give 1, or the same value with the copy at 0 and at 1."""
    with open(os.path.join(work, "cones.json"), "w") as handle:
        json.dump({"modules": {f"cone_{index}": module for index, module in enumerate(cones)}}, handle)
    script = ["read_json " + os.path.join(work, "cones.json")]
    claims = {"zero": "-set copy 0 -prove d 0", "one": "-set copy 0 -prove d 1",
              "same": "-set copy 0 -set copy_other 1 -prove d d_other"}
    for index in range(len(cones)):
        for claim, options in claims.items():
            script += [f"log PROOF cone_{index} {claim}", f"sat -timeout 60 {options} cone_{index}"]
    passed, log = yosys(script, work, "cones")
    if not passed:
        return None, log

    # A proof that timed out or did not run leaves no SUCCESS line, so it counts as disproved
    with open(log) as handle:
        text = handle.read()
    proven = set()
    for name, claim, body in re.findall(r"^PROOF (cone_\d+) (\w+)\n(.*?)(?=^PROOF |\Z)", text, re.S | re.M):
        if "SAT proof finished - no model found: SUCCESS!" in body:
            proven.add((name, claim))
    return [{claim for claim in claims if (f"cone_{index}", claim) in proven}
            for index in range(len(cones))], log


def instances(top, module):
    return sorted(name for name, cell in top["cells"].items()
                  if cell["type"] == "$scopeinfo" and cell["attributes"].get("module") == module)


def check_copy(top, drivers, instance, fresh, work):
    """The flops that the copy reaches, sorted by the use that is proven, and the failures."""
    copy_bit = top["netnames"][f"{instance}.rst_out_n"]["bits"][0]
    data, other = reached(top, copy_bit)

    synchronizers = {f"{name}.stage1" for name in instances(top, "hj_sync")}
    handshakes = tuple(f"{name}." for module in ("hj_handshake_sender", "hj_handshake_receiver")
                       for name in instances(top, module))
    uses = {"unaffected": 0, "reset": 0, "synchronizer": 0}
    failures = []

    # A reset use passes inside a handshake, or on a flop of OWN_RESET
    def reset_use(label):
        if label.startswith(handshakes) or re.sub(r"\[\d+\]$", "", label) in OWN_RESET:
            uses["reset"] += 1
        else:
            failures.append(f"{label} (as a synchronous reset outside a handshake)")

    to_prove = []
    for name, index in sorted(data):
        cell = top["cells"][name]
        label = flop_bit(name, cell, index)
        data_bit = cell["connections"]["D"][index]
        if label in synchronizers and data_bit == copy_bit:
            uses["synchronizer"] += 1
        elif data_bit == copy_bit:
            reset_use(label)
        else:
            to_prove.append((label, data_bit))

    if to_prove:
        verdicts, log = prove([cone(top, drivers, copy_bit, data_bit, fresh) for label, data_bit in to_prove], work)
        if verdicts is None:
            failures.append(f"every flop, since the proofs did not run (see {levels.relative(log)})")
            verdicts = [set()] * len(to_prove)
        for (label, data_bit), proven in zip(to_prove, verdicts):
            if proven & {"zero", "one"}:
                reset_use(label)
            elif "same" in proven:
                uses["unaffected"] += 1
            else:
                failures.append(label)
    for name, port in sorted(other):
        label = name[:-len(FLOP_SUFFIX)] if name.endswith(FLOP_SUFFIX) else name
        failures.append(f"{label} ({top['cells'][name]['type']} pin {port})")
    total = len(data) + sum(len(top["cells"][name]["connections"].get("Q", [None])) for name, port in other)
    return total, uses, failures


def grouped(labels):
    bits = {}
    for label in labels:
        name, note = re.match(r"(\S+)(.*)", label).groups()
        bits.setdefault((re.sub(r"\[\d+\]$", "", name), note), []).append(label)
    return [labels[0] if len(labels) == 1 else f"{base} ({len(labels)} bits){note}"
            for (base, note), labels in bits.items()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default=levels.path("rtl"), help="folder that stands for rtl/ in design.json")
    parser.add_argument("--work", default=levels.path("build", "checks", "reset_uses"))
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    top, log = elaborate(os.path.abspath(args.rtl), args.work)
    if top is None:
        with open(log) as handle:
            errors = [line.strip() for line in handle if "ERROR" in line]
        print(f"FAIL  yosys: {errors[0] if errors else 'no design'}; see {levels.relative(log)}")
        return 1

    found = instances(top, "hj_reset_sync")
    missing = [name for name in COPIES if name not in found or f"{name}.rst_out_n" not in top["netnames"]]
    if not found or missing:
        print(f"FAIL  copies: hj_reset_sync instances {found or 'none'}, missing {missing}")
        return 1

    drivers = {}
    for name, cell in top["cells"].items():
        if is_gate(cell):
            for bit in cell["connections"]["Y"]:
                drivers[bit] = name
    used = [bit for net in top["netnames"].values() for bit in net["bits"]]
    used += [bit for cell in top["cells"].values() for bits in cell["connections"].values() for bit in bits]
    fresh = itertools.count(1 + max(bit for bit in used if isinstance(bit, int)))

    print(f"{'copy':<18} {'flops reached':>13} {'unaffected':>10} {'as reset':>9} {'as synchronizer input':>22} "
          f"{'failures':>9}")
    failures = []
    for instance in COPIES:
        work = os.path.join(args.work, instance)
        os.makedirs(work, exist_ok=True)
        total, uses, missed = check_copy(top, drivers, instance, fresh, work)
        print(f"{instance:<18} {total:>13} {uses['unaffected']:>10} {uses['reset']:>9} {uses['synchronizer']:>22} "
              f"{len(missed):>9}")
        failures += [(instance, label) for label in grouped(missed)]

    for instance, label in failures:
        print(f"FAIL  {instance} reaches {label}")
    print("reset uses: " + ("FAILED" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
