"""Reading and editing of the flat Verilog netlists that OpenROAD writes."""

import os
import re
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
STDCELL_VERILOG = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
STDCELL_LIBERTY = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_VERILOG = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAM_CORES = {"1P": "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              "2P": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"}

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
MODULE = re.compile(r"^\s*module\s+(" + NAME + r")\s*\((.*?)\);(.*?)^\s*endmodule\b", re.M | re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(" + NAME + r")\s*;", re.M)
STATEMENT = re.compile(r"^\s*(" + NAME + r")\s+(" + NAME + r")\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", re.M)
KEYWORDS = {"input", "output", "inout", "wire", "assign", "module", "endmodule", "reg", "supply0", "supply1"}

# cells that pass a scan bit on unchanged: input, output and hold buffers
PASS_CELLS = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
LOCKUP = re.compile(r"^sg13g2_dllrq_\d+$")


class CheckError(Exception):
    """A condition under which a check cannot run, which counts as a failure."""


def require(path, what):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing {what}: {path}")
    return path


def tool(name):
    found = shutil.which(name)
    if not found:
        raise CheckError(f"missing tool: {name}")
    return found


def bits(value):
    """The nets of a pin connection, least significant first."""
    value = value.strip()
    if value.startswith("{"):
        return [part.strip() for part in reversed(value[1:-1].split(","))]
    return [value]


class Module:
    def __init__(self, name, body):
        self.name = name
        self.body = body
        self.ports = {}
        for direction, msb, lsb, port in PORT.findall(body):
            width = abs(int(msb) - int(lsb)) + 1 if msb else 0
            self.ports[port] = (direction, width)
        self.instances = {}
        for cell, instance, pins in STATEMENT.findall(body):
            if cell in KEYWORDS:
                continue
            self.instances[instance] = (cell, dict(PIN.findall(pins)))
        self.assigns = [(left, right) for left, right in ASSIGN.findall(body)]
        self._loads = None

    def cells(self):
        return {cell for cell, _ in self.instances.values()}

    def port_bits(self, port):
        width = self.ports[port][1]
        return [port] if width == 0 else [f"{port}[{bit}]" for bit in range(width)]

    def pin_net(self, instance, pin, bit=0):
        return bits(self.instances[instance][1][pin])[bit]

    def loads(self):
        """Every net's loads as (instance, pin, bit), and the nets that assigns copy it to."""
        if self._loads is None:
            loads = {}
            for instance, (_, pins) in self.instances.items():
                for pin, value in pins.items():
                    for bit, net in enumerate(bits(value)):
                        loads.setdefault(net, []).append((instance, pin, bit))
            for left, right in self.assigns:
                loads.setdefault(right, []).append((None, left, 0))
            self._loads = loads
        return self._loads

    def reach(self, net, through_lockups=False):
        """Nets and pins that a net reaches through buffers and assigns, and optionally lockup latches."""
        loads = self.loads()
        nets = [net]
        seen = set()
        sinks = []
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin, bit in loads.get(net, []):
                if instance is None:
                    nets.append(pin)
                    continue
                cell, pins = self.instances[instance]
                if PASS_CELLS.match(cell) and pin == "A" and "X" in pins:
                    nets.append(bits(pins["X"])[0])
                elif through_lockups and LOCKUP.match(cell) and pin == "D" and "Q" in pins:
                    nets.append(bits(pins["Q"])[0])
                else:
                    sinks.append((instance, pin, bit))
        return seen, sinks

    def chain(self, start, limit=100000):
        """Scan flops in shift order from a scan_in bit."""
        order = []
        net = start
        while len(order) < limit:
            _, sinks = self.reach(net, through_lockups=True)
            following = [instance for instance, pin, _ in sinks
                         if pin == "SCD" and self.instances[instance][0].startswith("sg13g2_sdf")]
            if len(following) != 1:
                break
            order.append(following[0])
            net = self.pin_net(following[0], "Q")
        return order


def read_netlist(path):
    text = Path(path).read_text()
    modules = {}
    for name, _, body in MODULE.findall(text):
        modules[name] = Module(name, body)
    if not modules:
        raise CheckError(f"no module in {path}")
    return text, modules


def module(modules, name, path):
    if name not in modules:
        raise CheckError(f"module {name} not found in {path}")
    return modules[name]


def set_pin(text, instance, pin, net):
    """The netlist with one pin of one instance connected to another net, or left open."""
    head = re.compile(r"^(\s*\S+\s+" + re.escape(instance) + r"\s*\()(.*?)(\);)", re.M | re.S)
    found = head.search(text)
    if not found:
        raise CheckError(f"instance {instance} not found")
    # an escaped name ends at white space
    value = f".{pin}({net} )" if net.startswith("\\") else f".{pin}({net})"
    pins, count = re.subn(r"\." + pin + r"\s*\(\s*.*?\s*\)(?=\s*[,)]|\s*$)", lambda _: value, found.group(2), flags=re.S)
    if count != 1:
        raise CheckError(f"pin {pin} of {instance} not found")
    return text[:found.start(2)] + pins + text[found.end(2):]


def sram_files(cells):
    """The kit's SRAM models for the macros that a netlist instantiates."""
    files = []
    for cell in sorted(cells):
        if not cell.startswith("RM_IHPSG13_"):
            continue
        files.append(require(SRAM_VERILOG / f"{cell}.v", f"SRAM model of {cell}"))
        core = SRAM_VERILOG / SRAM_CORES[cell.split("_")[2]]
        if core not in files:
            files.append(require(core, "SRAM core model"))
    return files


def module_names(path):
    return set(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))


def liberty_models(out):
    """Cell models that Yosys derives from the Liberty functions."""
    require(STDCELL_LIBERTY, "standard-cell Liberty")
    log = out.with_suffix(".log")
    command = [tool("yosys"), "-q", "-l", str(log), "-p",
               f"read_liberty -ignore_miss_func {STDCELL_LIBERTY}; write_verilog -noattr {out}"]
    if subprocess.run(command).returncode != 0 or not out.is_file():
        raise CheckError(f"yosys could not write cell models (log: {log})")
    return out


def wrapper_ports(module_, drive):
    """Port connections of a wrapper: drive(port, direction, width) gives the expression or None."""
    lines = []
    for port, (direction, width) in module_.ports.items():
        expression = drive(port, direction, width)
        if expression is None:
            expression = ""
        lines.append(f"    .{port} ({expression})")
    return ",\n".join(lines)
