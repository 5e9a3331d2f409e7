#!/usr/bin/env python3
"""Four-state reset check of the control outputs of a final netlist."""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "tb" / "gate"))
import gate_netlist as gn  # noqa: E402

WINDOW = "mvc_window"
# scan_out is left out: in func mode it shows the last flop of a chain, often
# one without a reset, and it controls nothing
CONTROL = {
    "mvc_top": [r"mem_\w*valid", r"mem_\w*ready", r"ctl_\w*ready", r"ctl_\w*valid", "ctl_irq",
                "vout_de", "vout_hsync", "vout_vsync", "clk_ctl_out"],
    "mvc_window": [r"\w*_valid", r"\w*_ready", "status_busy", "status_field_done"],
}
RESETS = ["rst_core_n", "rst_ctl_n", "rst_mem_n", "rst_vout_n"]
# low once rst_ctl_n has been low for its minimum length, up to the first
# clk_ctl_out edge after its release
CTL_LOW = ["ctl_bvalid", "ctl_rvalid", "ctl_irq"]
CTL_CLOCK = "clk_ctl_out"
# Start states: every register unknown, random, or random with the clk_ctl
# reset sequence low and the response, interrupt and CONTROL bit 0 flops
# high, a state in which clk_ctl would not run in rst_ctl_n unless the
# sequence is reset. The windows are tested with rst_core_n alone.
STARTS = {"mvc_top": [("x", 0), ("random", 1), ("random", 2), ("set", 1)],
          "mvc_window": [("x", 0), ("random", 1), ("random", 2)]}
SEQUENCE = re.compile(r"u_clock_reset\.(?!u_(core|mem|vout)_reset\.|u_core_edge_sync\.)")
SET_HIGH = [re.compile(r"u_registers\.g_global\[1\]\.g_lane\[0\]\.g_stored\.u_lane\.q\[0\]")]
# hold delay cells pass their input on as a buffer does
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd[123]_1)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
SET_LOW_CODE, SET_HIGH_CODE = 1, 2
CLOCKS = ["clk_core", "clk_mem", "clk_vout"]
CLOCK_PINS = {"CLK", "GATE_N", "A_CLK", "B_CLK", "clk_core"}
DELAY = 0.1
CLOCK_SOURCE_DELAY = 0.05
MODULE_HEAD = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([\w\s,]+?)\s*;", re.M)


def kit_modules(path):
    """Port order, directions and widths of each model in a kit file, and whether it holds state."""
    found = {}
    for name, order, body in MODULE_HEAD.findall(gn.require(path, "kit model").read_text()):
        ports = {}
        for direction, msb, lsb, names in DECLARATION.findall(body):
            width = abs(int(msb) - int(lsb)) + 1 if msb else 0
            for port in names.replace("\n", " ").split(","):
                ports[port.strip()] = (direction, width)
        state = bool(re.search(r"\bihp_(dff|latch)\w*\s*\(", body))
        found[name] = ([port.strip() for port in order.split(",")], ports, state)
    return found


def delayed_outputs(name, ports, state):
    """The outputs that get a delay: a register's Q and an SRAM's read data, never a gated clock."""
    if name.startswith("RM_IHPSG13_"):
        return [port for port, (direction, _) in ports.items() if direction == "output"]
    if state:
        return [port for port, (direction, _) in ports.items() if direction == "output" and port.startswith("Q")]
    return []


# the start value of a register from its instance path, the start state and the seed
START_PACKAGE = """package xcheck_start;
  integer mode = -1;
  integer seed = 1;

  function automatic [31:0] mix(input [31:0] value);
    reg [31:0] m;
    begin
      m = value ^ (value >> 16);
      m = m * 32'h7feb352d;
      m = m ^ (m >> 15);
      m = m * 32'h846ca68b;
      mix = m ^ (m >> 16);
    end
  endfunction

  function automatic logic value(input string path, input integer set);
    reg [31:0] hash;
    integer i;
    begin
      if (mode < 0) begin
        mode = $test$plusargs("start=random") ? 1 : $test$plusargs("start=set") ? 2 : 0;
        if (!$value$plusargs("seed=%d", seed))
          seed = 1;
      end
      hash = seed;
      for (i = 0; i < path.len(); i = i + 1)
        hash = mix(hash ^ path[i]);
      if (mode == 0)
        value = 1'bx;
      else if (mode == 2 && set != 0)
        value = set == 2;
      else
        value = hash[0];
    end
  endfunction
endpackage
"""


def wrapper(name, suffix, order, ports, outputs, delay, state):
    lines = [f"module {name}{suffix} ({', '.join(order)});"]
    if state:
        lines.append("  parameter SET = 0;")
    for port in order:
        direction, width = ports[port]
        span = f"[{width - 1}:0] " if width else ""
        lines.append(f"  {direction} {span}{port};")
        if port in outputs:
            lines.append(f"  wire {span}{port}_undelayed;")
    pins = ", ".join(f".{port}({port}_undelayed)" if port in outputs else f".{port}({port})" for port in order)
    lines.append(f"  {name} u_cell ({pins});")
    if not state:
        for port in outputs:
            lines.append(f"  assign #({delay}) {port} = {port}_undelayed;")
        lines.append("endmodule\n")
        return "\n".join(lines)

    # A register shows its start value until its cell first gives a known
    # one, which a reset or a clock edge does. The kit's models have no
    # initial value of their own.
    lines.append("  string path;")
    for port in outputs:
        lines.append(f"  reg {port}_held;")
        lines.append(f"  assign {port} = {port}_held;")
        lines.append(f"  always @({port}_undelayed) {port}_held <= #({delay}) {port}_undelayed;")
    lines.append("  initial begin")
    lines.append('    $sformat(path, "%m");')
    for port in outputs:
        invert = "~" if "N" in port[1:] else ""
        lines.append(f"    {port}_held = {invert}xcheck_start::value(path, SET);")
    lines.append(f"    #({delay});")
    for port in outputs:
        lines.append(f"    if ({port}_undelayed !== 1'bx) {port}_held = {port}_undelayed;")
    lines.append("  end")
    lines.append("endmodule\n")
    return "\n".join(lines)


def clock_sources(module, models):
    """Registers whose output reaches a clock pin through logic, such as a clock divider."""
    drivers = {}
    for instance, (cell, pins) in module.instances.items():
        if cell not in models:
            continue
        _, ports, _ = models[cell]
        for pin, value in pins.items():
            if ports.get(pin, ("input",))[0] == "output":
                for net in gn.bits(value):
                    drivers[net] = instance
    for left, right in module.assigns:
        drivers.setdefault(left, ("assign", right))
    nets = []
    for instance, (cell, pins) in module.instances.items():
        for pin, value in pins.items():
            if pin in CLOCK_PINS:
                nets.extend(gn.bits(value))
    found = set()
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            continue
        if isinstance(driver, tuple):
            nets.append(driver[1])
            continue
        cell, pins = module.instances[driver]
        _, ports, state = models[cell]
        if state and "GCLK" not in ports:
            found.add(driver)
            continue
        for pin, value in pins.items():
            direction = ports.get(pin, ("output",))[0]
            # a clock gate's enable is latched, so only its clock input leads back to a clock
            if direction == "input" and not ("GCLK" in ports and pin != "CLK"):
                nets.extend(gn.bits(value))
    return found


def rename(text, module, renames, settings):
    """The netlist with the cell of each named instance replaced, and its start setting."""
    pattern = re.compile(r"^(\s*)(" + gn.NAME + r")(\s+)(" + gn.NAME + r")(\s*\()", re.M)

    def swap(found):
        instance = found.group(4)
        new = renames.get(instance)
        if new is None:
            return found.group(0)
        if instance in settings:
            new += f" #(.SET({settings[instance]}))"
        return found.group(1) + new + found.group(3) + instance + found.group(5)

    return pattern.sub(swap, text)


def register_behind(module, models, net):
    """The register that drives a net through buffers and inverters, and whether it is inverted."""
    drivers = {}
    for instance, (cell, pins) in module.instances.items():
        if cell not in models:
            continue
        for pin, value in pins.items():
            if models[cell][1].get(pin, ("input",))[0] == "output":
                for bit in gn.bits(value):
                    drivers[bit] = (instance, pin)
    copies = {left: right for left, right in module.assigns}
    inverted = False
    for _ in range(64):
        if net in copies:
            net = copies[net]
            continue
        if net not in drivers:
            break
        instance, pin = drivers[net]
        cell, pins = module.instances[instance]
        if models[cell][2] and "GCLK" not in models[cell][1]:
            return instance, inverted != ("N" in pin[1:])
        if not (BUFFER.match(cell) or INVERTER.match(cell)) or "A" not in pins:
            break
        inverted ^= bool(INVERTER.match(cell))
        net = gn.bits(pins["A"])[0]
    raise gn.CheckError(f"no register found behind {net}")


def start_settings(module, models, level):
    """Registers given a fixed value in the set start state, by instance."""
    if not any(start == "set" for start, _ in STARTS[level]):
        return {}
    settings = {}
    for instance, (cell, _) in module.instances.items():
        if cell in models and models[cell][2] and SEQUENCE.match(instance.lstrip("\\")):
            settings[instance] = SET_LOW_CODE
    if not settings:
        raise gn.CheckError("no register of the clk_ctl reset sequence found")
    for pattern in SET_HIGH:
        found = [instance for instance, (cell, _) in module.instances.items()
                 if cell in models and models[cell][2] and pattern.match(instance.lstrip("\\"))]
        if len(found) != 1:
            raise gn.CheckError(f"{len(found)} registers match {pattern.pattern}, expected one")
        settings[found[0]] = SET_HIGH_CODE
    for port in CTL_LOW:
        instance, inverted = register_behind(module, models, port)
        settings[instance] = SET_LOW_CODE if inverted else SET_HIGH_CODE
    return settings


def prepare(path, name, models, work, level, mutate_reset=None):
    """A simulation copy of one netlist: registers and SRAMs behind their delay wrappers."""
    text, modules = gn.read_netlist(gn.require(path, "netlist"))
    module = gn.module(modules, name, path)
    sources = clock_sources(module, models)
    renames = {}
    for instance, (cell, _) in module.instances.items():
        if cell in models and delayed_outputs(cell, models[cell][1], models[cell][2]):
            renames[instance] = cell + ("__clock_source" if instance in sources else "__delayed")
    settings = start_settings(module, models, level) if name == level else {}
    for instance, code in sorted(settings.items()):
        print(f"set start: {instance.lstrip(chr(92))} {'high' if code == SET_HIGH_CODE else 'low'}")
    text = rename(text, module, renames, settings)
    if mutate_reset:
        loads = module.loads().get(mutate_reset, [])
        if not loads:
            raise gn.CheckError(f"{mutate_reset} has no load in {path}")
        for instance, pin, _ in loads:
            if instance is None:
                raise gn.CheckError(f"{mutate_reset} is copied by an assign in {path}")
            text = gn.set_pin(text, instance, pin, "")
        print(f"mutation: {mutate_reset} disconnected from {len(loads)} pins in {name}")
    out = work / f"{name}.v"
    out.write_text(text)
    return out, module, sources, renames


def control_bits(module, level):
    patterns = [re.compile(pattern + r"$") for pattern in CONTROL[level]]
    selected = []
    for port, (direction, width) in module.ports.items():
        if direction == "output" and any(pattern.match(port) for pattern in patterns):
            selected.extend(module.port_bits(port))
    return selected


def run(args):
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    models = kit_modules(gn.STDCELL_VERILOG / "sg13g2_stdcell.v")
    udp = gn.require(gn.STDCELL_VERILOG / "sg13g2_udp.v", "kit primitives")

    _, modules = gn.read_netlist(gn.require(args.netlist, "netlist"))
    top = gn.module(modules, args.level, args.netlist)
    windows = [instance for instance, (cell, _) in top.instances.items() if cell == WINDOW]
    cells = top.cells() - {WINDOW}
    if windows:
        _, window_modules = gn.read_netlist(gn.require(args.window_netlist, "window netlist"))
        cells |= gn.module(window_modules, WINDOW, args.window_netlist).cells()
    srams = gn.sram_files(cells)
    for sram in srams:
        models.update({name: entry for name, entry in kit_modules(sram).items() if name.startswith("RM_IHPSG13_")})
    unknown = sorted(cell for cell in cells if cell not in models)
    if unknown:
        raise gn.CheckError(f"no kit model for {', '.join(unknown)}")

    reset = args.mutate_reset
    netlist, top, sources, renames = prepare(args.netlist, args.level, models, work, args.level, reset)
    netlists = [netlist]
    renamed = set(renames.values())
    if windows:
        window_netlist, _, window_sources, window_renames = prepare(args.window_netlist, WINDOW, models, work,
                                                                    args.level)
        netlists.append(window_netlist)
        renamed |= set(window_renames.values())
        sources |= {f"{WINDOW}/{instance}" for instance in window_sources}
    for instance in sorted(sources):
        print(f"clock source register: {instance} (Q delay {CLOCK_SOURCE_DELAY} ns)")

    # Icarus runs the kit models with zero delay, so a register whose clock passes
    # more buffers than its neighbour's would take the neighbour's new value in
    # the same time step. Every Q and SRAM output therefore gets a delay in a
    # wrapper, and registers that make a clock get a shorter one so that the
    # divided clock still edges ahead of the data launched with it.
    lines = []
    for name in sorted(renamed):
        base, suffix = name.split("__")
        order, ports, state = models[base]
        delay = CLOCK_SOURCE_DELAY if suffix == "clock_source" else DELAY
        lines.append(wrapper(base, "__" + suffix, order, ports, delayed_outputs(base, ports, state), delay,
                             state and not base.startswith("RM_IHPSG13_")))
    wrappers = work / "delayed_cells.v"
    wrappers.write_text("`timescale 1ns / 1ps\n\n" + START_PACKAGE + "\n" + "\n".join(lines))

    control = control_bits(top, args.level)
    if not control:
        raise gn.CheckError("no control outputs selected")
    present = [name for name in RESETS if name in top.ports]
    mask = sum(1 << index for index, name in enumerate(RESETS) if name in top.ports)
    ctl_low = sum(1 << index for index, name in enumerate(control) if name in CTL_LOW)
    ctl_clock = sum(1 << index for index, name in enumerate(control) if name == CTL_CLOCK)
    if "rst_ctl_n" in present and (bin(ctl_low).count("1") != len(CTL_LOW) or not ctl_clock):
        raise gn.CheckError(f"{', '.join(CTL_LOW)} and {CTL_CLOCK} are not all among the control outputs")

    def connect(port, direction, width):
        if direction == "output":
            return f"port_{port}"
        if port in CLOCKS or port in RESETS:
            return port
        return f"{max(width, 1)}'d0"

    outputs = [(port, width) for port, (direction, width) in top.ports.items() if direction == "output"]
    selected = ", ".join(re.sub(r"^(\w+)", r"port_\1", bit) for bit in reversed(control))
    dut = work / "xcheck_dut.v"
    dut.write_text(
        "module xcheck_dut (\n"
        + "".join(f"  input  {name},\n" for name in CLOCKS + RESETS)
        + f"  output [{len(control) - 1}:0] control\n);\n\n"
        + "".join(f"  wire [{max(width, 1) - 1}:0] port_{port};\n" for port, width in outputs)
        + f"\n  {top.name} u_dut (\n{gn.wrapper_ports(top, connect)}\n  );\n\n"
        + f"  assign control = {{{selected}}};\n\nendmodule\n")
    (work / "control.txt").write_text("".join(f"{index} {name}\n" for index, name in enumerate(control)))

    iverilog = gn.tool("iverilog")
    vvp = gn.tool("vvp")
    image = work / "xcheck.vvp"
    image.unlink(missing_ok=True)
    compile_ = [iverilog, "-g2012", "-DFUNCTIONAL", "-o", str(image), "-s", "xcheck_reset_tb",
                f"-Pxcheck_reset_tb.WIDTH={len(control)}", f"-Pxcheck_reset_tb.RESETS={mask}",
                f"-Pxcheck_reset_tb.CTL_LOW={ctl_low}", f"-Pxcheck_reset_tb.CTL_CLOCK={ctl_clock}",
                str(udp), str(gn.STDCELL_VERILOG / "sg13g2_stdcell.v"), *map(str, srams), str(wrappers),
                *map(str, netlists), str(dut), str(gn.ROOT / "tb/gate/xcheck_reset_tb.sv")]
    start = time.monotonic()
    with open(work / "compile.log", "w") as log:
        status = subprocess.run(compile_, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    if status != 0 or not image.is_file():
        raise gn.CheckError(f"iverilog failed (log: {work / 'compile.log'})")
    compiled = time.monotonic()
    outputs = []
    for start_state, seed in STARTS[args.level]:
        name = f"{start_state}_{seed}" if seed else start_state
        with open(work / f"run_{name}.log", "w") as log:
            status = subprocess.run([vvp, "-n", str(image), f"+start={start_state}", f"+seed={seed}"],
                                    stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout, cwd=work).returncode
        output = (work / f"run_{name}.log").read_text()
        if status != 0 or "XCHECK DONE" not in output:
            raise gn.CheckError(f"simulation did not finish (log: {work / f'run_{name}.log'})")
        outputs.append((name, output))
    finished = time.monotonic()
    return report(args.level, control, present, outputs, compiled - start, finished - compiled)


def compact(names):
    """Output bits grouped by port, with runs of bits as ranges: scan_out[0-3,5]."""
    ports = {}
    for name in names:
        base, _, index = name.partition("[")
        ports.setdefault(base, []).append(int(index[:-1]) if index else None)
    parts = []
    for base, indices in ports.items():
        if indices == [None]:
            parts.append(base)
            continue
        indices.sort()
        runs = []
        for index in indices:
            if runs and index == runs[-1][1] + 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
        parts.append(base + "[" + ",".join(f"{low}" if low == high else f"{low}-{high}" for low, high in runs) + "]")
    return ", ".join(parts)


def phases_of(output, control, expected):
    phases = {}
    order = []
    for line in output.splitlines():
        if not line.startswith("XCHECK"):
            continue
        fields = line.split()
        if fields[:2] == ["XCHECK", "PHASE"] and len(fields) == 5 and fields[3] == "start":
            order.append(fields[2])
            phases[fields[2]] = {"samples": None, "bad": {}, "high": {}}
        elif fields[:2] == ["XCHECK", "PHASE"] and len(fields) == 5 and fields[3] == "end":
            phases[fields[2]]["samples"] = int(fields[4])
        elif fields[:2] == ["XCHECK", "X"] and len(fields) == 6 and fields[2] in phases and fields[3].isdigit() \
                and int(fields[3]) < len(control):
            phases[fields[2]]["bad"].setdefault(control[int(fields[3])], (fields[4], float(fields[5])))
        elif fields[:2] == ["XCHECK", "HIGH"] and len(fields) == 5 and fields[2] in phases and fields[3].isdigit() \
                and int(fields[3]) < len(control):
            phases[fields[2]]["high"].setdefault(control[int(fields[3])], float(fields[4]))
        elif fields[:2] != ["XCHECK", "DONE"]:
            raise gn.CheckError(f"unparsed line: {line}")
    if order != expected or any(entry["samples"] is None for entry in phases.values()):
        raise gn.CheckError(f"phases run: {order}, expected {expected}")
    return order, phases


def report(level, control, present, outputs, compile_seconds, run_seconds):
    expected = ["power_on", *present] + (["all"] if len(present) > 1 else [])
    print(f"{level}: iverilog {compile_seconds:.0f} s, vvp {run_seconds:.0f} s, "
          f"{len(control)} control outputs: {compact(control)}")
    failed = set()
    high = set()
    for start_name, output in outputs:
        order, phases = phases_of(output, control, expected)
        print(f"start {start_name}")
        for name in order:
            entry = phases[name]
            if entry["samples"] == 0:
                raise gn.CheckError(f"phase {name} took no samples in start {start_name}")
            findings = []
            if entry["bad"]:
                failed |= set(entry["bad"])
                first = min(moment for _, moment in entry["bad"].values())
                findings.append(f"X or Z on {len(entry['bad'])} from {first:.1f} ns: "
                                f"{compact([bit for bit in control if bit in entry['bad']])}")
            if entry["high"]:
                high |= set(entry["high"])
                first = min(entry["high"].values())
                findings.append(f"high in rst_ctl_n on {len(entry['high'])} from {first:.1f} ns: "
                                f"{compact([bit for bit in control if bit in entry['high']])}")
            print(f"phase {name:11} {entry['samples']:6} samples  {'; '.join(findings) or 'clean'}")
    if failed or high:
        parts = []
        if failed:
            parts.append(f"X or Z on {len(failed)} of {len(control)} control outputs "
                         f"({compact([bit for bit in control if bit in failed])})")
        if high:
            parts.append(f"high in rst_ctl_n on {compact([bit for bit in control if bit in high])}")
        print(f"XCHECK FAIL {level}: {'; '.join(parts)}")
        return 1
    low = f", {', '.join(CTL_LOW)} low in rst_ctl_n" if "rst_ctl_n" in present else ""
    print(f"XCHECK PASS {level}: no X or Z on {len(control)} control outputs after power-on and each reset"
          f"{low}, from {len(outputs)} start states")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["mvc_window", "mvc_top"], default="mvc_window")
    parser.add_argument("--netlist")
    parser.add_argument("--window-netlist", default="build/mvc_window/final/6_final.v")
    parser.add_argument("--work")
    parser.add_argument("--mutate-reset", metavar="PORT", help="leave this reset port unconnected in a copy")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    args.netlist = args.netlist or f"build/{args.level}/final/6_final.v"
    args.work = args.work or f"build/{args.level}/xcheck_reset{'_mutated' if args.mutate_reset else ''}"
    try:
        return run(args)
    except (gn.CheckError, subprocess.TimeoutExpired) as error:
        print(f"XCHECK FAIL {args.level}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
