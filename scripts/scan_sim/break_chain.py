#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

import liberty
import netlist
import scan_sim


def instance_span(text, name):
    escaped = name + " " if name.startswith("\\") else name
    match = re.search(r"^\s*\w+\s+" + re.escape(escaped) + r"\s*\(", text, re.M)
    if match is None:
        raise ValueError("no instance %s in the netlist" % name)
    return match.start(), text.index(");", match.end()) + 2


def reconnect(text, name, pin, net):
    start, end = instance_span(text, name)
    block = text[start:end]
    written = net + " " if net.startswith("\\") else net
    changed, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda match: ".%s(%s)" % (pin, written), block)
    if count != 1:
        raise ValueError("%s has no single %s pin" % (name, pin))
    return text[:start] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--platform-dir", required=True)
    parser.add_argument("--swap", type=int, nargs=2, default=(3, 5))
    parser.add_argument("--hold", type=int, default=9)
    options = parser.parse_args()

    design = netlist.read(options.netlist)
    used = {cell_type for cell_type, _ in design.cells.values()}
    libraries = [path for path in glob.glob(os.path.join(options.platform_dir, "lib", "NLDM", "*_TT_nldm_*.lib*"))
                 if "FAKE" not in path and "_SRAM_" not in path]
    cells = liberty.read(libraries, used)
    drivers, loads = scan_sim.connectivity(design, cells)
    first, second = [scan_sim.trace(design, cells, drivers, loads, index) for index in options.swap]
    held = scan_sim.trace(design, cells, drivers, loads, options.hold)
    for chain in (first, second, held):
        if chain.error or len(chain.flops) < 10:
            raise ValueError("chain %d is not whole in the good netlist" % chain.index)

    with open(options.netlist) as handle:
        text = handle.read()

    # SWAPPED SCAN INPUTS
    # The first flops of two chains trade their SI nets, so each scan input
    # runs into the other chain and ends at the other scan_out.
    first_flop, second_flop = first.flops[0], second.flops[0]
    first_net = design.cells[first_flop][1]["SI"][0]
    second_net = design.cells[second_flop][1]["SI"][0]
    text = reconnect(text, first_flop, "SI", second_net)
    text = reconnect(text, second_flop, "SI", first_net)

    # HELD STAGE
    # One flop in the middle of a chain loses its scan enable and captures its
    # functional input while shifting. The chain traces whole, so only the
    # simulation can see this.
    held_flop = held.flops[len(held.flops) // 2]
    text = reconnect(text, held_flop, "SE", "1'b0")

    os.makedirs(os.path.dirname(os.path.abspath(options.output)), exist_ok=True)
    with open(options.output, "w") as handle:
        handle.write(text)
    print("chains %d and %d swapped at %s and %s, chain %d held at %s"
          % (first.index, second.index, first_flop, second_flop, held.index, held_flop))


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print("break_chain: %s" % error)
        sys.exit(1)
