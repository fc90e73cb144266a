#!/usr/bin/env python3
"""Damages a stitched slice netlist, so that the scan shift simulation must fail.

Channel 0 gets two neighbouring flops swapped (mis-ordered, same length) and
channel 1 loses one flop (broken, one cycle short).

    python3 tests/cases/scan_damage.py CHANNELS NETLIST DAMAGED_NETLIST
"""

import re
import sys

SWAP_POSITION = 100
SKIP_POSITION = 200


def chain_flops(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "channel":
                current = chains.setdefault(int(words[1]), [])
            elif words and words[0] == "flop":
                current.append(words[1].replace("\\", ""))
    return chains


def pin_net(text, instance, pin):
    block = re.search(r"\s\\" + re.escape(instance) + r" \s*\((.*?)\);", text, re.S)
    if not block:
        sys.exit(f"scan_damage: no instance {instance}")
    net = re.search(r"\." + pin + r"\(([^()]*)\)", block.group(1))
    return block, net


def connect(text, instance, pin, new_net):
    block, net = pin_net(text, instance, pin)
    start = block.start(1) + net.start(1)
    end = block.start(1) + net.end(1)
    return text[:start] + new_net + text[end:]


def output_net(text, instance):
    return pin_net(text, instance, "QN")[1].group(1)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    chains = chain_flops(sys.argv[1])
    with open(sys.argv[2]) as handle:
        text = handle.read()

    # Swap B and C in A -> B -> C -> D
    flops = chains[0]
    a, b, c, d = flops[SWAP_POSITION - 1:SWAP_POSITION + 3]
    a_out, b_out, c_out = (output_net(text, name) for name in (a, b, c))
    text = connect(text, c, "SI", a_out)
    text = connect(text, b, "SI", c_out)
    text = connect(text, d, "SI", b_out)

    # Bypass X in W -> X -> Y
    flops = chains[1]
    w, x, y = flops[SKIP_POSITION - 1:SKIP_POSITION + 2]
    text = connect(text, y, "SI", output_net(text, w))

    with open(sys.argv[3], "w") as handle:
        handle.write(text)
    print(f"scan_damage: channel 0 swaps {b} and {c}; channel 1 skips {x}")


if __name__ == "__main__":
    main()
