#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_reader import read_chains, read_def, read_lef, read_lef_list, unescape  # noqa: E402
from liberty_models import write_models  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LIBERTY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
SHIFT_PERIOD = 40
LATCHES = ("sg13g2_dl",)


def identifier(name):
    name = unescape(name)
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def write_module(design, macros, handle, broken=None):
    """One Verilog module from a DEF; broken is (instance, pin) to tie low."""
    ports = [pin for pin in design.pins.values() if not pin.special]
    handle.write("module %s(%s);\n" % (design.name, ", ".join(identifier(pin.name) for pin in ports)))
    for pin in ports:
        handle.write("  %s %s;\n" % ("output" if pin.direction == "OUTPUT" else "input", identifier(pin.name)))

    connections = {}
    for index, (net, terms) in enumerate(sorted(design.nets.items())):
        wire = "n%d" % index
        handle.write("  wire %s;\n" % wire)
        for owner, pin in terms:
            if owner == "PIN":
                port = design.pins.get(pin)
                if port is None or port.special:
                    continue
                if port.direction == "OUTPUT":
                    handle.write("  assign %s = %s;\n" % (identifier(pin), wire))
                else:
                    handle.write("  assign %s = %s;\n" % (wire, identifier(pin)))
            else:
                connections.setdefault(owner, {})[pin] = wire

    for name, pins in sorted(connections.items()):
        component = design.components.get(name)
        if component is None:
            continue
        macro = macros.get(component.master)
        signal = {}
        for pin, wire in pins.items():
            if macro is not None and macro.pins.get(pin, ("", "SIGNAL"))[1] in ("POWER", "GROUND"):
                continue
            if broken == (name, pin):
                wire = "1'b0"
            signal[pin] = wire
        if signal:
            body = ", ".join(".%s(%s)" % (identifier(pin), wire) for pin, wire in sorted(signal.items()))
            handle.write("  %s %s(%s);\n" % (component.master, identifier(name), body))
    handle.write("endmodule\n\n")


def chain_ports(design):
    indices = []
    for name in design.pins:
        match = re.fullmatch(r"scan_in\[(\d+)\]", name)
        if match:
            indices.append(int(match.group(1)))
    return max(indices) + 1


def block_inputs(design):
    """For each scan_in port, the first pin past port buffers that it reaches."""
    nets_of = {}
    for net, terms in design.nets.items():
        for owner, pin in terms:
            nets_of[(owner, pin)] = net
    found = {}
    for name in design.pins:
        match = re.fullmatch(r"scan_in\[(\d+)\]", name)
        if not match:
            continue
        net = nets_of.get(("PIN", name))
        driver = None
        for _ in range(64):
            if net is None:
                break
            # antenna diodes beside a block's pins load the net but pass nothing on
            loads = [(owner, pin) for owner, pin in design.nets[net] if owner != "PIN" and (owner, pin) != driver
                     and not design.components[owner].master.startswith("sg13g2_antenna")]
            if len(loads) != 1:
                break
            owner, pin = loads[0]
            if design.components[owner].master.startswith(("sg13g2_buf_", "sg13g2_dlygate")) and pin == "A":
                driver = (owner, "X")
                net = nets_of.get(driver)
                continue
            found[int(match.group(1))] = (owner, pin)
            break
    return found


def reset_sources(design, macros):
    """Scan flops whose output reaches asynchronous resets of flops or blocks, with the count reached."""
    drivers = {}
    for net, terms in design.nets.items():
        for owner, pin in terms:
            component = design.components.get(owner)
            if component and macros.get(component.master) and macros[component.master].pins.get(pin, ("",))[0] == "OUTPUT":
                drivers[net] = (owner, component.master)
    nets_of = {}
    for net, terms in design.nets.items():
        for owner, pin in terms:
            nets_of[(owner, pin)] = net
    sources = {}
    for name, component in design.components.items():
        if component.master.startswith("sg13g2_sdf"):
            net = nets_of.get((name, "RESET_B"))
        elif (name, "rst_n") in nets_of:
            net = nets_of[(name, "rst_n")]
        else:
            continue
        for _ in range(64):
            if net not in drivers:
                break
            owner, master = drivers[net]
            if master.startswith("sg13g2_sdf"):
                sources[owner] = sources.get(owner, 0) + 1
                break
            if not re.match(r"sg13g2_(buf|inv)_", master):
                break
            net = nets_of.get((owner, "A"))
    return sources


def flop_count(chain):
    return sum(1 for _, _, _, cell in chain if not cell.startswith(LATCHES))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--block", action="append", default=[], help="NAME=DEF:CHAINS of a hardened block")
    parser.add_argument("--work", required=True)
    parser.add_argument("--break", dest="broken", help="CHAIN:POSITION whose scan input is tied low")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    design = read_def(args.def_file)
    lefs = read_lef_list(os.path.splitext(args.def_file)[0] + ".lefs")
    chains = read_chains(args.chains)
    blocks = []
    for entry in args.block:
        name, paths = entry.split("=", 1)
        block_def, block_chains = paths.split(":", 1)
        block = read_def(block_def)
        if block.name != name:
            sys.exit("scan shift: %s holds %s, not %s" % (block_def, block.name, name))
        blocks.append((block, read_chains(block_chains)))
        lefs += read_lef_list(os.path.splitext(block_def)[0] + ".lefs")
    macros = read_lef(sorted(set(path for path in lefs if not path.endswith(tuple(b.name + ".lef" for b, _ in blocks)))))

    # chain lengths, those of the blocks through their instances' ports
    lengths = {chain: flop_count(rows) for chain, rows in chains.items()}
    block_chains = {block.name: rows for block, rows in blocks}
    for chain, (owner, pin) in block_inputs(design).items():
        master = design.components[owner].master
        if master in block_chains:
            lengths[chain] = flop_count(block_chains[master][int(re.search(r"\d+", pin).group())])

    broken = None
    if args.broken:
        chain, position = (int(value) for value in args.broken.split(":"))
        rows = chains[chain]
        broken = (next(instance for order, instance, _, _ in rows if order == position), "SCD")
        print("scan shift: %s/SCD of chain %d tied low" % (broken[0], chain))

    # netlist, cell models and bench parameters
    masters = {component.master for component in design.components.values()}
    for block, _ in blocks:
        masters |= {component.master for component in block.components.values()}
        masters.discard(block.name)
    netlist = os.path.join(args.work, "netlist.v")
    with open(netlist, "w") as handle:
        for block, _ in blocks:
            write_module(block, macros, handle)
        write_module(design, macros, handle, broken)
        ports = chain_ports(design)
        # Where the level has its own scan clock port, the functional clocks stay low, so a
        # clock mux that fails to select the scan clock shows as a failed chain.
        clocks = [pin.name for pin in design.pins.values() if pin.name.startswith("clk_")]
        if "clk_scan" in clocks:
            clocks = ["clk_scan"]
        handle.write("module scan_dut(input clk, input scan_mode, input scan_en, input rst_n,\n")
        handle.write("                input [%d:0] scan_in, output [%d:0] scan_out);\n" % (ports - 1, ports - 1))
        bindings = []
        for pin in design.pins.values():
            if pin.special:
                continue
            if pin.name in clocks:
                bindings.append((pin.name, "clk"))
            elif pin.name in ("scan_mode", "scan_en", "rst_n") or re.fullmatch(r"scan_(in|out)\[\d+\]", pin.name):
                bindings.append((pin.name, pin.name))
            elif pin.direction != "OUTPUT":
                bindings.append((pin.name, "1'b0"))
        body = ",\n    ".join(".%s(%s)" % (identifier(pin), wire) for pin, wire in bindings)
        handle.write("  %s dut(\n    %s);\nendmodule\n" % (design.name, body))

    models = os.path.join(args.work, "cells.v")
    missing = write_models([CELL_LIBERTY], masters, macros, models)
    if missing:
        sys.exit("scan shift: no model for %s" % ", ".join(sorted(missing)))

    order = sorted(lengths)
    with open(os.path.join(args.work, "scan_chains.svh"), "w") as handle:
        handle.write("localparam int CHAIN_PORTS = %d;\n" % ports)
        handle.write("localparam int CHAIN_COUNT = %d;\n" % len(order))
        handle.write("localparam int CHAIN_PORT [CHAIN_COUNT] = '{%s};\n" % ", ".join(str(chain) for chain in order))
        handle.write("localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{%s};\n" % ", ".join(str(lengths[chain]) for chain in order))
        handle.write("localparam int MAX_LENGTH = %d;\n" % max(lengths.values()))
        handle.write("localparam real SHIFT_PERIOD = %d.0;\n" % SHIFT_PERIOD)
    missing_chains = [chain for chain in range(ports) if chain not in lengths]
    if missing_chains:
        sys.exit("scan shift: no chain list entry for scan ports %s" % missing_chains)

    # build and run
    bench = os.path.join(ROOT, "tests", "scan", "scan_shift_tb.sv")
    build = os.path.join(args.work, "obj")
    command = ["verilator", "--binary", "--timing", "-O1", "--top-module", "scan_shift_tb", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-LATCH", "-Wno-COMBDLY", "-Wno-MULTIDRIVEN",
               "--x-assign", "unique", "--x-initial", "unique", "--build-jobs", str(args.jobs),
               "-I" + args.work, "--Mdir", build, "-o", "scan_shift", models, netlist, bench]
    with open(os.path.join(args.work, "build.log"), "w") as log:
        if subprocess.call(command, stdout=log, stderr=subprocess.STDOUT) != 0:
            sys.exit("scan shift: the bench did not build, see %s" % log.name)
    run = subprocess.run([os.path.join(build, "scan_shift"), "+verilator+rand+reset+2",
                          "+verilator+seed+%d" % args.seed], capture_output=True, text=True)
    with open(os.path.join(args.work, "run.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    print(run.stdout.strip())
    if run.returncode != 0 or "SCAN SHIFT PASS" not in run.stdout:
        # a reset that comes from a register changes with the shifted data
        for source, count in sorted(reset_sources(design, macros).items(), key=lambda item: -item[1]):
            print("note: %s drives the asynchronous reset of %d flops or blocks while the chains shift" % (source, count))
        sys.exit(1)


if __name__ == "__main__":
    main()
