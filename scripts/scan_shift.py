#!/usr/bin/env python3
"""Shift check of the scan chains in a final netlist."""

import argparse
import random
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "tb" / "gate"))
import gate_netlist as gn  # noqa: E402

CHAIN_LINE = re.compile(r"^chain (\d+) length (\d+) domains (\S+)$")
WINDOW = "mvc_window"
MARGIN = 128
JOBS = 4


def read_chains(path):
    lengths = []
    for number, line in enumerate(gn.require(path, "chain report").read_text().splitlines(), 1):
        if not line.strip():
            continue
        found = CHAIN_LINE.match(line.strip())
        if not found:
            raise gn.CheckError(f"{path}:{number}: unparsed line: {line}")
        if int(found.group(1)) != len(lengths):
            raise gn.CheckError(f"{path}:{number}: chain {found.group(1)} out of order")
        lengths.append(int(found.group(2)))
    if not lengths:
        raise gn.CheckError(f"{path}: no chains")
    return lengths


def window_ports(top, windows):
    """Which window chain each top scan port reaches through buffers, from both ends."""
    inputs = {}
    for bit, net in enumerate(top.port_bits("scan_in")):
        _, sinks = top.reach(net)
        for instance, pin, index in sinks:
            if instance in windows and pin == "scan_in":
                inputs.setdefault(bit, []).append((instance, index))
    outputs = {}
    ports = set(top.port_bits("scan_out"))
    for instance in windows:
        for index in range(len(gn.bits(top.instances[instance][1]["scan_out"]))):
            nets, _ = top.reach(top.pin_net(instance, "scan_out", index))
            for net in nets & ports:
                outputs.setdefault(int(net.split("[")[1][:-1]), []).append((instance, index))
    return inputs, outputs


def plan(args):
    """Chains as (label, scan bit, expected length) and the netlists that the simulation reads."""
    text, modules = gn.read_netlist(gn.require(args.netlist, "netlist"))
    top = gn.module(modules, args.level, args.netlist)
    for port in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if port not in top.ports:
            raise gn.CheckError(f"{args.level} has no port {port}")
    width = top.ports["scan_in"][1]
    if top.ports["scan_out"][1] != width:
        raise gn.CheckError("scan_in and scan_out differ in width")
    own = read_chains(args.chains)
    netlists = [Path(args.netlist)]
    windows = sorted(instance for instance, (cell, _) in top.instances.items() if cell == WINDOW)
    cells = top.cells() - {WINDOW}

    chains = []
    problems = []
    mapped = {}
    if windows:
        _, window_modules = gn.read_netlist(gn.require(args.window_netlist, "window netlist"))
        window = gn.module(window_modules, WINDOW, args.window_netlist)
        cells |= window.cells()
        netlists.append(Path(args.window_netlist))
        window_lengths = read_chains(args.window_chains)
        if window.ports["scan_in"][1] != len(window_lengths):
            raise gn.CheckError(f"{WINDOW} has {window.ports['scan_in'][1]} scan_in bits and {len(window_lengths)} chains")
        inputs, outputs = window_ports(top, windows)
        reached = {instance: set() for instance in windows}
        for bit in sorted(set(inputs) | set(outputs)):
            entry, exit_ = inputs.get(bit, []), outputs.get(bit, [])
            if len(entry) == 1 and entry == exit_:
                instance, index = entry[0]
                mapped[bit] = (f"{instance} chain {index}", window_lengths[index])
                reached[instance].add(index)
            else:
                problems.append(f"scan_in[{bit}] reaches {entry or 'no window'}, "
                                f"scan_out[{bit}] comes from {exit_ or 'no window'}")
        for instance in windows:
            missing = sorted(set(range(len(window_lengths))) - reached[instance])
            if missing:
                problems.append(f"{instance} chains {missing} are not wired to top scan ports")

    # the flow gives each of the level's own chains the next free port in bit order
    free = [bit for bit in range(width) if bit not in mapped]
    if len(free) != len(own):
        problems.append(f"{len(free)} scan ports left for {len(own)} chains in {args.chains}")
    for chain, (bit, length) in enumerate(zip(free, own)):
        mapped[bit] = (f"chain {chain}", length)
    for bit in range(width):
        if bit in mapped:
            label, length = mapped[bit]
            chains.append((label, bit, length))
    return text, top, netlists, cells, chains, problems


def mutate(text, top, work):
    """A copy with the scan inputs of two chains crossed and one chain cut."""
    starts = top.port_bits("scan_in")
    flops = [top.chain(starts[index]) for index in range(3)]
    for index, order in enumerate(flops):
        if len(order) < 8:
            raise gn.CheckError(f"chain from scan_in[{index}] traced to {len(order)} flops only")
    position = min(len(flops[0]), len(flops[1])) // 3
    first, second = flops[0][position], flops[1][position]
    first_net, second_net = top.pin_net(first, "SCD"), top.pin_net(second, "SCD")
    text = gn.set_pin(text, first, "SCD", second_net)
    text = gn.set_pin(text, second, "SCD", first_net)
    cut = flops[2][len(flops[2]) // 2]
    text = gn.set_pin(text, cut, "SCD", "")
    print(f"mutation: SCD of {first} and {second} (flop {position + 1} of chains 0 and 1) swapped, "
          f"SCD of {cut} (flop {len(flops[2]) // 2 + 1} of chain 2) left open")
    path = work / "mutated.v"
    path.write_text(text)
    return path


def wrapper(top, path):
    def drive(port, direction, width):
        if direction != "input":
            return "scan_out" if port == "scan_out" else None
        if port == "scan_in":
            return "scan_in"
        if port.startswith("clk_"):
            return "clock"
        if re.fullmatch(r"rst_\w+_n", port) or port in ("scan_en", "test_mode"):
            return "1'b1"
        return f"{max(width, 1)}'d0"

    width = top.ports["scan_in"][1]
    path.write_text(
        "module scan_shift_dut (\n"
        "  input  logic             clock,\n"
        f"  input  logic [{width - 1}:0] scan_in,\n"
        f"  output logic [{width - 1}:0] scan_out\n"
        ");\n\n"
        f"  {top.name} u_dut (\n{gn.wrapper_ports(top, drive)}\n  );\n\n"
        "endmodule\n")
    return path


def compare(chains, stimulus, trace, cycles):
    """Per-chain verdicts; a failing chain is matched against every input to say where its bits went."""
    source = {bit: "".join("1" if word >> bit & 1 else "0" for word in stimulus) for _, bit, _ in chains}
    seen = {bit: "".join("1" if word >> bit & 1 else "0" for word in trace) for _, bit, _ in chains}
    failures = []
    lines = []
    for label, bit, length in chains:
        compared = cycles - length
        if compared < MARGIN:
            failures.append(label)
            lines.append(f"{label:22} scan bit {bit:2}  length {length:4}  FAIL: only {compared} bits compared")
            continue
        if seen[bit][length:] == source[bit][:compared]:
            lines.append(f"{label:22} scan bit {bit:2}  length {length:4}  pass, {compared} bits")
            continue
        failures.append(label)
        first = next(cycle for cycle in range(length, cycles) if seen[bit][cycle] != source[bit][cycle - length])
        found = [(other, delay) for other in source for delay in range(cycles - MARGIN)
                 if seen[bit][delay:] == source[other][:cycles - delay]]
        if found:
            where = ", ".join(f"scan_in[{other}] delayed {delay}" for other, delay in found[:4])
            detail = f"scan_out[{bit}] repeats {where}"
        else:
            tail = set(seen[bit][length:])
            detail = (f"scan_out[{bit}] stuck at {tail.pop()}" if len(tail) == 1
                      else f"scan_out[{bit}] repeats no scan_in bit at any delay")
        lines.append(f"{label:22} scan bit {bit:2}  length {length:4}  FAIL: first mismatch in cycle {first}, {detail}")
    return lines, failures


def run(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    text, top, netlists, cells, chains, problems = plan(args)
    if problems:
        for problem in problems:
            print(f"problem: {problem}")
        raise gn.CheckError(f"scan ports and chains do not match ({len(problems)} problems)")
    if args.mutate:
        netlists[0] = mutate(text, top, work)

    # Verilator with cell models from the Liberty functions, because all its flops
    # sample before any of them updates, however many buffers each clock passes.
    # Icarus with the kit's zero-delay models lets a flop behind a deeper clock
    # tree take its neighbour's new bit, and it is slower on the whole top.
    verilator = gn.tool("verilator")
    models = gn.liberty_models(work / "cells.v")
    clock_gates = gn.ROOT / "tb/gate/clock_gates.v"
    srams = gn.sram_files(cells)
    known = gn.module_names(models) | gn.module_names(clock_gates) | {WINDOW}
    known |= {cell for cell in cells if cell.startswith("RM_IHPSG13_") and (gn.SRAM_VERILOG / f"{cell}.v").is_file()}
    unknown = sorted(cells - known)
    if unknown:
        raise gn.CheckError(f"no simulation model for {', '.join(unknown)}")

    width = top.ports["scan_in"][1]
    longest = max(length for _, _, length in chains)
    cycles = 2 * longest + MARGIN
    generator = random.Random(args.seed)
    columns = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(width)]
    stimulus = [sum(columns[bit][cycle] << bit for bit in range(width)) for cycle in range(cycles)]
    digits = (width + 3) // 4
    (work / "stimulus.hex").write_text("".join(f"{word:0{digits}x}\n" for word in stimulus))

    dut = wrapper(top, work / "scan_shift_dut.sv")
    sources = [models, clock_gates, *srams, *netlists, dut, gn.ROOT / "tb/gate/scan_shift_tb.sv"]
    build = [verilator, "--binary", "--timing", "-j", str(JOBS), "--top-module", "scan_shift_tb",
             "-Mdir", str(work / "obj"), "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-MULTIDRIVEN", "+define+FUNCTIONAL", f"-GWIDTH={width}", f"-GCYCLES={cycles}", *map(str, sources)]
    start = time.monotonic()
    with open(work / "build.log", "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode != 0:
            raise gn.CheckError(f"verilator build failed (log: {work / 'build.log'})")
    built = time.monotonic()
    trace_path = work / "trace.hex"
    trace_path.unlink(missing_ok=True)
    simulation = [str(work / "obj/Vscan_shift_tb"), f"+stimulus={work / 'stimulus.hex'}", f"+trace={trace_path}"]
    with open(work / "run.log", "w") as log:
        status = subprocess.run(simulation, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    finished = time.monotonic()
    if status != 0 or "SCAN DONE" not in (work / "run.log").read_text():
        raise gn.CheckError(f"simulation did not finish (log: {work / 'run.log'})")
    try:
        trace = [int(line, 16) for line in trace_path.read_text().split()]
    except ValueError as error:
        raise gn.CheckError(f"unparsed trace line in {trace_path}: {error}")
    if len(trace) != cycles:
        raise gn.CheckError(f"trace holds {len(trace)} of {cycles} cycles")

    print(f"{args.level}: {len(chains)} chains, {cycles} shift cycles at 25 MHz, "
          f"build {built - start:.0f} s, simulation {finished - built:.0f} s")
    lines, failures = compare(chains, stimulus, trace, cycles)
    print("\n".join(lines))
    if failures:
        print(f"SCAN FAIL {args.level}: {len(failures)} of {len(chains)} chains failed ({', '.join(failures)})")
        return 1
    print(f"SCAN PASS {args.level}: {len(chains)} of {len(chains)} chains shift with their lengths from scan_chains.txt")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=["mvc_window", "mvc_top"], default="mvc_window")
    parser.add_argument("--netlist")
    parser.add_argument("--chains")
    parser.add_argument("--window-netlist", default="build/mvc_window/final/6_final.v")
    parser.add_argument("--window-chains", default="build/mvc_window/scan_chains.txt")
    parser.add_argument("--work")
    parser.add_argument("--mutate", action="store_true", help="cross chains 0 and 1 and cut chain 2 in a copy")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    args.netlist = args.netlist or f"build/{args.level}/final/6_final.v"
    args.chains = args.chains or f"build/{args.level}/scan_chains.txt"
    args.work = args.work or f"build/{args.level}/scan_shift{'_mutated' if args.mutate else ''}"
    try:
        return run(args)
    except (gn.CheckError, subprocess.TimeoutExpired) as error:
        print(f"SCAN FAIL {args.level}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
