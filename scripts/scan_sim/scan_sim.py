#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys
import time

import liberty
import netlist

HERE = os.path.dirname(os.path.abspath(__file__))
CONTROL_PORTS = ("clk", "pclk", "rst_n", "presetn", "scan_en", "test_mode", "scan_in", "scan_out")
PATTERN_BITS = 256


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inversions = 0
        self.clocks = set()
        self.error = None


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--build", required=True)
    parser.add_argument("--platform-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                               "platforms", "asap7"))
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--build-timeout", type=int, default=1800)
    parser.add_argument("--run-timeout", type=int, default=3600)
    return parser.parse_args()


# CONNECTIVITY
def connectivity(design, cells):
    drivers = {}
    loads = {}
    for bit, direction in design.ports.items():
        if direction == "input":
            drivers[design.net(bit)] = ("port", bit)
        else:
            loads.setdefault(design.net(bit), []).append(("port", bit))
    for instance, (cell_type, pins) in design.cells.items():
        cell = cells.get(cell_type)
        if cell is None:
            continue
        for pin, bits in pins.items():
            if len(bits) != 1:
                raise ValueError("%s pin %s has %d bits" % (instance, pin, len(bits)))
            net = design.net(bits[0])
            direction = cell.pins.get(pin)
            if direction == "output":
                if net in drivers:
                    raise ValueError("net %s has two drivers (%s and %s)" % (net, drivers[net][0], instance))
                drivers[net] = (instance, pin)
            elif direction == "input":
                loads.setdefault(net, []).append((instance, pin))
            else:
                raise ValueError("%s has no pin %s" % (cell_type, pin))
    return drivers, loads


def pin_net(design, instance, pin):
    bits = design.cells[instance][1].get(pin)
    return design.net(bits[0]) if bits else None


def clock_root(design, cells, drivers, net, roots):
    path = []
    root = None
    while net is not None and net not in roots and len(path) < 200:
        path.append(net)
        driver = drivers.get(net)
        if driver is None:
            break
        instance, pin = driver
        if instance == "port":
            root = pin
            break
        cell = cells[design.cells[instance][0]]
        if cell.clock_gate:
            net = pin_net(design, instance, "CLK")
        elif cell.single_input_function():
            net = pin_net(design, instance, [name for name, way in cell.pins.items() if way == "input"][0])
        else:
            break
    if net in roots:
        root = roots[net]
    for visited in path:
        roots[visited] = root
    return root


# CHAIN TRACE
# From a net the chain goes on through buffers and inverters to the SI pin of
# the next scan flop or to a scan_out port. Branches that reach neither, and
# other output ports, are functional fanout and are left alone.
def next_stages(design, cells, loads, net):
    found = []
    pending = [(net, 0)]
    expanded = set()
    while pending:
        current, inversions = pending.pop()
        if current in expanded:
            continue
        expanded.add(current)
        for instance, pin in loads.get(current, []):
            if instance == "port":
                if pin.startswith("scan_out["):
                    found.append(("port", pin, inversions))
                continue
            cell = cells[design.cells[instance][0]]
            if cell.is_scan_flop() and pin == "SI":
                found.append(("flop", instance, inversions))
            elif cell.single_input_function():
                output = pin_net(design, instance, cell.output())
                if output is not None:
                    pending.append((output, inversions + (1 if cell.is_inverter() else 0)))
    return found


def trace(design, cells, drivers, loads, index):
    chain = Chain(index)
    net = design.net("scan_in[%d]" % index)
    members = set()
    while True:
        found = next_stages(design, cells, loads, net)
        if not found:
            chain.error = "ends at net %s after %d flops" % (net, len(chain.flops))
            return chain
        if len(found) > 1:
            names = ", ".join(name for _, name, _ in found[:4])
            chain.error = "branches after %d flops to %s" % (len(chain.flops), names)
            return chain
        kind, name, inversions = found[0]
        chain.inversions += inversions
        if kind == "port":
            if name != "scan_out[%d]" % index:
                chain.error = "reaches %s after %d flops" % (name, len(chain.flops))
            return chain
        if name in members:
            chain.error = "loops back to %s" % name
            return chain
        members.add(name)
        chain.flops.append(name)
        chain.inversions += 1
        net = pin_net(design, name, "QN")
        if net is None:
            chain.error = "flop %s has no QN net" % name
            return chain


# SCAN CONE
# Only the logic that can reach a scan input, a scan enable, a clock pin or a
# scan output is simulated. Every other pin is left open, so in the four-state
# simulation it is X, and a flop that captures its functional input while
# shifting puts X on its chain instead of a plausible value.
def scan_cone(design, cells, drivers):
    kept = set()
    nets = set()
    undriven = set()
    pending = []
    for instance, (cell_type, pins) in design.cells.items():
        cell = cells.get(cell_type)
        if cell is not None and (cell.is_scan_flop() or cell.clock_gate):
            pending.append(instance)
    pending += ["port " + bit for bit in design.ports if bit.startswith("scan_out[")]
    while pending:
        item = pending.pop()
        if item.startswith("port "):
            inputs = [design.net(item[5:])]
        else:
            if item in kept:
                continue
            kept.add(item)
            cell_type, pins = design.cells[item]
            cell = cells[cell_type]
            if cell.is_scan_flop():
                names = ["SI", "SE", "CLK"]
            elif cell.clock_gate:
                names = ["CLK", "SE"]
            else:
                names = [pin for pin, direction in cell.pins.items() if direction == "input"]
            inputs = [design.net(pins[name][0]) for name in names if name in pins]
            nets.update(design.net(bits[0]) for pin, bits in pins.items() if cell.pins.get(pin) == "output")
        for net in inputs:
            if net in nets:
                continue
            nets.add(net)
            driver = drivers.get(net)
            if driver is None:
                if not net.startswith("1'b"):
                    undriven.add(net)
            elif driver[0] != "port":
                pending.append(driver[0])
    return kept, nets, sorted(undriven)


def written(name, design):
    if name in design.ports or name.startswith("1'b"):
        return name
    if name.startswith("\\"):
        return name + " "
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def write_cone(path, design, cells, kept, nets):
    lines = ["module %s (%s);" % (design.name, ", ".join(name for name, _, _ in design.port_order))]
    for name, direction, bit_range in design.port_order:
        width = "[%d:%d] " % (bit_range[0], bit_range[-1]) if bit_range else ""
        lines.append("  %s %s%s;" % (direction, width, name))
    for net in sorted(nets):
        if net not in design.ports and not net.startswith("1'b"):
            lines.append("  wire %s;" % written(net, design))
    for bit in design.ports:
        net = design.net(bit)
        if net != bit:
            target, source = (bit, net) if design.ports[bit] == "output" else (net, bit)
            lines.append("  assign %s = %s;" % (written(target, design), written(source, design)))
    for instance in sorted(kept):
        cell_type, pins = design.cells[instance]
        connections = [".%s(%s)" % (pin, written(design.net(bits[0]), design))
                       for pin, bits in pins.items() if design.net(bits[0]) in nets]
        lines.append("  %s %s(%s);" % (cell_type, written(instance, design), ", ".join(connections)))
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# SIMULATION FILES
def write_models(path, design, cells, kept):
    with open(path, "w") as handle:
        for cell_type in sorted({design.cells[instance][0] for instance in kept}):
            handle.write(liberty.verilog_module(cells[cell_type]))


def write_wrapper(path, design, chains):
    lines = ["module scan_dut (",
             "    input clk, pclk, rst_n, presetn, scan_en, test_mode,",
             "    input [%d:0] scan_in," % (chains - 1),
             "    output [%d:0] scan_out" % (chains - 1),
             ");",
             "  %s dut (" % design.name]
    connections = []
    for name, direction, bit_range in design.port_order:
        if name in CONTROL_PORTS:
            connections.append("    .%s(%s)" % (name, name))
        elif direction == "input":
            connections.append("    .%s('0)" % name)
        else:
            connections.append("    .%s()" % name)
    lines.append(",\n".join(connections))
    lines += ["  );", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_parameters(path, chains, cycles):
    def table(name, kind, values):
        lines = ["function automatic %s %s(int chain);" % (kind, name), "    case (chain)"]
        lines += ["        %d: return %d;" % (index, value) for index, value in enumerate(values)]
        lines += ["        default: return -1;" if kind == "int" else "        default: return 1'b0;",
                  "    endcase", "endfunction", ""]
        return "\n".join(lines)

    with open(path, "w") as handle:
        handle.write("localparam int CHAINS = %d;\n" % len(chains))
        handle.write("localparam int CYCLES = %d;\n" % cycles)
        handle.write("localparam int PATTERN_BITS = %d;\n\n" % PATTERN_BITS)
        handle.write(table("on_pclk", "bit", [1 if chain.clocks == {"pclk"} else 0 for chain in chains]))
        handle.write(table("traced_length", "int",
                           [len(chain.flops) if chain.error is None else -1 for chain in chains]))
        handle.write(table("traced_inverted", "bit", [chain.inversions % 2 for chain in chains]))


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return "timeout after %d s" % timeout


def main():
    options = arguments()
    os.makedirs(options.build, exist_ok=True)
    report_path = os.path.join(options.build, "report.txt")
    if os.path.exists(report_path):
        os.remove(report_path)
    started = time.time()

    # NETLIST AND CELLS
    if not os.path.isfile(options.netlist):
        print("FAIL: no netlist %s" % options.netlist)
        return 2
    design = netlist.read(options.netlist)
    missing = [name for name in CONTROL_PORTS if name not in design.ports and name + "[0]" not in design.ports]
    if missing:
        print("FAIL: the netlist has no port %s" % ", ".join(missing))
        return 2
    chain_count = sum(1 for bit in design.ports if bit.startswith("scan_in["))
    if chain_count != options.chains or sum(1 for bit in design.ports if bit.startswith("scan_out[")) != chain_count:
        print("FAIL: %d scan inputs where %d chains are expected" % (chain_count, options.chains))
        return 1

    used = {cell_type for cell_type, _ in design.cells.values()}
    suffixes = {"_L": "LVT", "_SL": "SLVT", "_R": "RVT"}
    thresholds = {suffixes[suffix] for suffix in suffixes for cell_type in used
                  if cell_type.endswith("_ASAP7_75t" + suffix)}
    library_dir = os.path.join(options.platform_dir, "lib", "NLDM")
    libraries = [path for threshold in sorted(thresholds)
                 for path in sorted(glob.glob(os.path.join(library_dir, "*_%s_TT_nldm_*.lib*" % threshold)))
                 if "FAKE" not in path]
    if not libraries:
        print("FAIL: no Liberty files under %s" % options.platform_dir)
        return 2
    cells = liberty.read(libraries, used)

    print("netlist %s: %d instances, %d cell types, read in %.0f s"
          % (options.netlist, len(design.cells), len(used), time.time() - started))

    # TRACE
    drivers, loads = connectivity(design, cells)
    scan_flops = [instance for instance, (cell_type, _) in design.cells.items()
                  if cell_type in cells and cells[cell_type].is_scan_flop()]
    roots = {}
    chains = []
    for index in range(chain_count):
        chain = trace(design, cells, drivers, loads, index)
        for flop in chain.flops:
            chain.clocks.add(clock_root(design, cells, drivers, pin_net(design, flop, "CLK"), roots) or "none")
        chains.append(chain)
    chained = {}
    for chain in chains:
        for flop in chain.flops:
            chained.setdefault(flop, []).append(chain.index)
    unchained = [flop for flop in scan_flops if flop not in chained]
    shared = [flop for flop, indices in chained.items() if len(indices) > 1]

    # SIMULATION
    kept, nets, undriven = scan_cone(design, cells, drivers)
    cycles = max(len(chain.flops) for chain in chains) + PATTERN_BITS
    cone_netlist = os.path.join(options.build, "scan_cone.v")
    write_cone(cone_netlist, design, cells, kept, nets)
    write_models(os.path.join(options.build, "cells.v"), design, cells, kept)
    write_wrapper(os.path.join(options.build, "scan_dut.sv"), design, chain_count)
    write_parameters(os.path.join(options.build, "scan_chains.svh"), chains, cycles)
    sources = [os.path.join(options.build, name) for name in ("cells.v", "scan_cone.v", "scan_dut.sv")]
    sources.append(os.path.join(HERE, "scan_shift_tb.sv"))
    # Icarus runs the cone in four states, which the open pins need.
    simulation = os.path.join(options.build, "scan_shift_tb.vvp")
    icarus = ["iverilog", "-g2012", "-o", simulation, "-I", options.build, "-s", "scan_shift_tb"] + sources
    build_started = time.time()
    status = run(icarus, os.path.join(options.build, "build.log"), options.build_timeout)
    build_seconds = time.time() - build_started
    if status != 0:
        print("FAIL: the simulation build failed (%s), see %s" % (status, os.path.join(options.build, "build.log")))
        return 2

    run_started = time.time()
    simulation_log = os.path.join(options.build, "sim.log")
    status = run(["vvp", "-n", simulation], simulation_log, options.run_timeout)
    run_seconds = time.time() - run_started
    results = {}
    with open(simulation_log) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 6 and fields[0] == "SCAN":
                results[int(fields[1])] = [int(field) for field in fields[2:]]
    if status != 0 or len(results) != chain_count:
        print("FAIL: the simulation did not finish (%s), see %s" % (status, simulation_log))
        return 2

    # REPORT
    def polarity(inverted):
        return "inverted" if inverted else "true"

    report = ["%5s  %-5s %7s %10s %9s %10s  %s"
              % ("chain", "clock", "length", "inversions", "measured", "mismatches", "result")]
    failed = 0
    for chain in chains:
        delay, inverted, mismatches, compared = results[chain.index]
        problems = []
        if chain.error:
            problems.append(chain.error)
        if not chain.flops:
            problems.append("no flops")
        elif len(chain.clocks) != 1 or "none" in chain.clocks:
            problems.append("clocks %s" % ", ".join(sorted(chain.clocks)))
        if delay < 0:
            problems.append("scan_out never repeats scan_in")
        elif chain.error is None and (delay != len(chain.flops) or inverted != chain.inversions % 2):
            problems.append("measured %d %s, traced %d %s" % (delay, polarity(inverted),
                                                             len(chain.flops), polarity(chain.inversions % 2)))
        if mismatches > 0:
            problems.append("%d of %d bits wrong" % (mismatches, compared))
        failed += 1 if problems else 0
        report.append("%5d  %-5s %7d %10d %9s %10s  %s" % (
            chain.index, "/".join(sorted(chain.clocks)) or "-", len(chain.flops), chain.inversions,
            delay if delay >= 0 else "-", mismatches if mismatches >= 0 else "-",
            "FAIL (" + "; ".join(problems) + ")" if problems else "pass"))

    report.append("scan flops %d, on chains %d, on no chain %d, on two chains %d"
                  % (len(scan_flops), len(chained), len(unchained), len(shared)))
    report += ["  not on a chain: %s" % flop for flop in unchained[:10]]
    report.append("simulated %d of %d instances, %d nets in the scan cone without a driver"
                  % (len(kept), len(design.cells), len(undriven)))
    report += ["  no driver: %s" % net for net in undriven[:10]]
    report.append("shift cycles %d, build %.0f s, run %.0f s, total %.0f s"
                  % (cycles, build_seconds, run_seconds, time.time() - started))
    if failed or unchained or shared or undriven or not scan_flops:
        report.append("FAIL: %d of %d chains fail, %d scan flops on no chain" % (failed, chain_count, len(unchained)))
    else:
        report.append("PASS: %d chains, %d scan flops" % (chain_count, len(scan_flops)))
    print("\n".join(report))
    with open(report_path, "w") as handle:
        handle.write("\n".join(report) + "\n")
    return 0 if report[-1].startswith("PASS") else 1

if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print("FAIL: %s" % error)
        sys.exit(2)
