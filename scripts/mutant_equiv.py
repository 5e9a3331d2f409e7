#!/usr/bin/env python3
"""Formal equivalence of a mutated RTL module against the design, for mutants
that no bench run can tell apart."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
MODELS = ROOT / "scripts" / "mutant_equiv"

WINDOW_FILES = [
    "mvc_reset_sync.sv", "mvc_sram_1p_512x32.sv", "mvc_sram_1p_256x16.sv", "window_fetch.sv",
    "motion_detector.sv", "edge_interpolator.sv", "motion_blend.sv", "vertical_scaler.sv",
    "window_writeback.sv", "window_control.sv", "mvc_window.sv",
]
ARBITER_FILES = ["mvc_sync.sv", "mvc_clock_gate.sv", "mvc_async_fifo.sv", "memory_axi_master.sv", "memory_arbiter.sv"]

# scope: the module proved, its RTL, whether gated_register is taken as an
# enable flop, its clock, its resets, the inputs held and the modules cut out.
# A cut module's outputs become inputs of the miter, shared by both copies, and
# its inputs are compared like outputs. Cutting the crossing FIFOs and the AXI
# master leaves the arbiter in clk_core alone; their outputs are then free,
# which only adds behaviour.
SCOPES = {
    "mvc_window": {
        "files": WINDOW_FILES, "enable_flops": True, "clocks": ["clk_core"],
        "resets": ["rst_core_n"], "hold": {"test_mode": 0, "scan_en": 0, "scan_in": 0},
    },
    "memory_arbiter": {
        "files": ARBITER_FILES, "enable_flops": True, "clocks": ["clk_core"],
        "resets": ["rst_core_sync_n", "rst_mem_sync_n"], "hold": {"test_mode": 0},
        "cut": ["mvc_async_fifo", "memory_axi_master"],
    },
}

# each mutant as an edit of one RTL file: the text that must occur exactly once
# in it and the text that replaces it
MUTANTS = {
    "arbiter-pass-count-no-reset": {
        "scope": "memory_arbiter",
        "survivor": "mvc_top survivor 98: rtl/memory_arbiter.sv:515: u_arbiter.pass_count is never reset",
        "file": "memory_arbiter.sv",
        "edits": [
            ("      pass_select       <= '0;\n      pass_count        <= '0;\n",
             "      pass_select       <= '0;\n"),
            ("      pass_select       <= write_grant;\n      pass_count        <= '0;\n",
             "      pass_select       <= write_grant;\n"),
            ("      pass_count <= pass_count + 2'd1;\n      if (pass_count == 2'd3) begin",
             "      if (pass_count == 2'd3) begin"),
        ],
        "method": "induction",
        "differ": ["pass_count"],
        "invariants": ["(gold_pass_select == 4'd0) || (gold_pass_count == gate_pass_count)"],
        "extra": """
  always_ff @(posedge clk_core) begin
    if (aw_push) begin
      pass_count <= '0;
    end else if (pass_beat) begin
      pass_count <= pass_count + 2'd1;
    end
  end
""",
    },
    "writeback-beat-not-cleared": {
        "scope": "mvc_window",
        "survivor": "mvc_window survivor 92: rtl/window_writeback.sv:291: the case match for "
                    "'if (load_beat) begin' stuck at 1, in the logic of u_writeback.beat",
        "file": "window_writeback.sv",
        "edits": [
            ("            wr_req_valid <= 1'b0;\n            beat         <= '0;\n",
             "            wr_req_valid <= 1'b0;\n"),
        ],
        "invariants": [
            "(gold_u_writeback_write_state == 2'd2) || (gold_u_writeback_beat == 2'd0)",
            "(gate_u_writeback_write_state == 2'd2) || (gate_u_writeback_beat == 2'd0)",
        ],
    },
    "reset-sync-early-release": {
        "scope": "mvc_window",
        "survivor": "mvc_window survivor 109: rtl/mvc_reset_sync.sv:11: u_reset_sync.stage1 stuck at 1",
        "file": "mvc_reset_sync.sv",
        "edits": [("      stage2 <= stage1;", "      stage2 <= 1'b1;")],
    },
    "scaler-previous-word-in-stalls": {
        "scope": "mvc_window",
        "method": "claims",
        "survivor": "mvc_window survivor 1: rtl/vertical_scaler.sv:175: u_blend.advance stuck at 1 in "
                    "'advance && scale_token5', in the logic of u_scaler.u_previous_word.u_gate.enable",
        "file": "vertical_scaler.sv",
        "edits": [
            ("    .enable    (advance && scale_token5 && ahead_has_m && !ahead_x[0]),",
             "    .enable    (1'b1 && scale_token5 && ahead_has_m && !ahead_x[0]),"),
        ],
        # a word taken early in a stall is the one taken at its end, since the
        # line SRAM is read only while advance is high, and it is not read
        # from previous_word in between
        "claims": [("vertical_scaler.sv", "",
                    ["!(scale_token5 && ahead_has_m && !ahead_x[0] && in_token)", "advance || !line_enable"])],
    },
    "scaler-existing-select": {
        "scope": "mvc_window",
        "method": "claims",
        "survivor": "mvc_top survivor 0: rtl/vertical_scaler.sv:212: u_window1.u_scaler.in_has_e stuck at 1 "
                    "in 'step_existing && in_has_e'",
        "file": "vertical_scaler.sv",
        "edits": [("      select_d = step_existing && in_has_e;", "      select_d = step_existing;")],
        "claims": [("vertical_scaler.sv", "", ["!(scale_token7 && !in_token && step_existing && !in_has_e)"])],
    },
    "window-idle-without-edge-blend": {
        "scope": "mvc_window",
        "method": "claims",
        "survivor": "mvc_top survivor 25: rtl/mvc_window.sv:161: 'edge_busy || blend_busy' stuck at 0, "
                    "in the logic of u_window0.u_control.pipeline_idle",
        "file": "mvc_window.sv",
        "edits": [("    .pipeline_idle     (!(edge_busy || blend_busy || scaler_busy || writeback_busy)),",
                   "    .pipeline_idle     (!(1'b0 || scaler_busy || writeback_busy)),")],
        # field done needs token_q clear, so the two idle terms agree wherever
        # they are read
        "claims": [("mvc_window.sv", "",
                    ["!((edge_busy || blend_busy) && !scaler_busy && (token[6:1] == 6'd0))"])],
    },
    "fetch-stream-at-field-start": {
        "scope": "mvc_window",
        "method": "claims",
        "survivor": "mvc_window survivor 111: rtl/window_fetch.sv:233: u_control.field_start stuck at 0 as the "
                    "condition of 'end else if (field_start) begin', in the logic of u_fetch.rd_req_stream",
        "file": "window_fetch.sv",
        "edits": [("      update       <= 1'b0;\n      done         <= '0;\n",
                   "      update       <= 1'b0;\n      done         <= '0;\n"
                   "      if (picked) begin\n        rd_req_stream <= picked_stream;\n      end\n")],
        "claims": [("window_fetch.sv", "", ["!(field_start && picked)"])],
    },
    "writeback-lane-slot-no-reset": {
        "scope": "mvc_window",
        "method": "claims",
        "survivor": "mvc_window survivor 22: rtl/window_writeback.sv:203: u_writeback.lane_slot is never reset",
        "file": "window_writeback.sv",
        "edits": [
            ("      lane_slot      <= '0;\n", ""),
            ("          lane_slot[pixel_lane] <= target;\n", ""),
        ],
        "extra": """
  always_ff @(posedge clk_core) begin
    if (pixel_write && word_end && burst_start) begin
      lane_slot[pixel_lane] <= target;
    end
  end
""",
        # lane_slot is read only through target, away from a burst's first
        # word, and after every reset each lane's first word comes first
        "claims": [("window_writeback.sv", """
  logic [1:0] lane_written;
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      lane_written <= '0;
    end else if (pixel_write && word_end && burst_start) begin
      lane_written[pixel_lane] <= 1'b1;
    end
  end
""", ["!(pixel_valid && word_end && !burst_start && !lane_written[pixel_lane])"])],
    },
    "scaler-phase-at-field-start": {
        "scope": "mvc_window",
        "method": "claims",
        "survivor": "mvc_window survivor 24: rtl/vertical_scaler.sv:115: u_scaler.step_phase_missing[1] stuck at 1 "
                    "in 'end else if (field_start) begin', in the logic of u_scaler.step_phase_missing "
                    "(Yosys's $mux, pin B, bit 1 of 4)",
        "file": "vertical_scaler.sv",
        "edits": [("      derive         <= 1'b1;\n    end else begin",
                   "      derive         <= 1'b1;\n      step_phase_missing[1] <= 1'b1;\n    end else begin")],
        # the first step of a field rewrites the phase before its first pixel
        # enters the scaler's first stage
        "claims": [("vertical_scaler.sv", """
  logic fresh_field;
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fresh_field <= 1'b0;
    end else if (field_start) begin
      fresh_field <= 1'b1;
    end else if (latch_step) begin
      fresh_field <= 1'b0;
    end
  end
""", ["!(fresh_field && in_token)"])],
    },
    "control-x-at-field-start": {
        "scope": "mvc_window",
        "method": "claims",
        "survivor": "mvc_window survivor 21: rtl/window_control.sv:240: u_control.x[7] inverted in "
                    "'end else if (start_cycle) begin', in the logic of u_control.x (Yosys's $mux, pin B, bit 7 of 10)",
        "file": "window_control.sv",
        "edits": [("      pace_limit  <= (pace == 16'd0) ? 16'd0 : pace - 16'd1;\n",
                   "      pace_limit  <= (pace == 16'd0) ? 16'd0 : pace - 16'd1;\n      x[7]        <= !x[7];\n")],
        # bit 7 of x leaves the control only through tag0 at a slot token and
        # through the read slot's count (take_x is bits 4:0), and the first
        # step of a field clears x before either comes
        "claims": [("window_control.sv", """
  logic x_stale;
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      x_stale <= 1'b0;
    end else if (start_cycle) begin
      x_stale <= 1'b1;
    end else if (advance && step_go) begin
      x_stale <= 1'b0;
    end
  end
""", ["!(x_stale && (token[0] || read_slot))"])],
    },
    "fetch-history-pointer-bit-3": {
        "scope": "mvc_window",
        "method": "claims",
        "survivor": "mvc_window survivor 23: rtl/window_fetch.sv:109: bit 3 of the value after "
                    "'read_ptr[s] <= (read_ptr[s] == last_word[s]) ? 4'd0 : read_ptr[s] + 4'd1;' stuck at 0 in "
                    "'end else if (field_start) begin', in the logic of u_fetch.read_ptr "
                    "(Yosys's $mux, pin A, bit 3 of 16)",
        "file": "window_fetch.sv",
        # bit 3 of the 16 is stream 3's, the history's
        "edits": [("- 4'((s == 3) && drop);\n      end\n",
                   "- 4'((s == 3) && drop);\n      end\n      read_ptr[3][3] <= 1'b0;\n")],
        # the history buffer holds words 0 to 5, so the pointer's next value
        # never sets bit 3
        "claims": [("window_fetch.sv", """
  logic [3:0] history_read_next;
  assign history_read_next = pop[3] ? ((read_ptr[3] == last_word[3]) ? 4'd0 : read_ptr[3] + 4'd1)
                                    : read_ptr[3];
""", ["read_ptr[3] <= last_word[3]", "!history_read_next[3]"])],
    },
    # bad input of the claims: the phase taken as stale until the next reset,
    # which the first missing pixel of the field disproves
    "phase-claim-too-long": {
        "scope": "mvc_window",
        "method": "claims",
        "survivor": "no survivor: the claim of mvc_window survivor 24 without its end at the step latch",
        "file": "vertical_scaler.sv",
        "edits": [("      derive         <= 1'b1;\n    end else begin",
                   "      derive         <= 1'b1;\n      step_phase_missing[1] <= 1'b1;\n    end else begin")],
        "claims": [("vertical_scaler.sv", """
  logic fresh_field;
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fresh_field <= 1'b0;
    end else if (field_start) begin
      fresh_field <= 1'b1;
    end
  end
""", ["!(fresh_field && in_token)"])],
    },
    # bad input of the claims: x taken as stale until the next reset, which
    # the first read slot of the field disproves
    "x-claim-too-long": {
        "scope": "mvc_window",
        "method": "claims",
        "survivor": "no survivor: the claim of mvc_window survivor 21 without its end at the first step",
        "file": "window_control.sv",
        "edits": [("      pace_limit  <= (pace == 16'd0) ? 16'd0 : pace - 16'd1;\n",
                   "      pace_limit  <= (pace == 16'd0) ? 16'd0 : pace - 16'd1;\n      x[7]        <= !x[7];\n")],
        "claims": [("window_control.sv", """
  logic x_stale;
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      x_stale <= 1'b0;
    end else if (start_cycle) begin
      x_stale <= 1'b1;
    end
  end
""", ["!(x_stale && (token[0] || read_slot))"])],
    },
}


def fail(message):
    print(f"mutant_equiv: ERROR {message}")
    sys.exit(2)


def mutate(text, mutant):
    for old, new in mutant["edits"]:
        if text.count(old) != 1:
            fail(f"{mutant['file']}: the text to change occurs {text.count(old)} times, not once")
        text = text.replace(old, new)
    if "extra" in mutant:
        head, tail = text.rsplit("endmodule", 1)
        text = head + mutant["extra"] + "\nendmodule" + tail
    return text


def run(command, log, cwd, timeout):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return None


def build_copy(name, scope, files, work, top, keep_asserts=False):
    """Reads one copy, flattens it and turns the SRAM arrays and the cut
    modules into ports."""
    cut = scope.get("cut", [])
    sources = [str(f) for f in files] + [str(MODELS / "models.sv")]
    if scope["enable_flops"]:
        sources.append(str(MODELS / "gated_register.sv"))
    # each parameter set of a cut module keeps its own port widths only when
    # the hierarchy is kept
    hierarchy = " --keep-hierarchy" if cut else ""
    script = work / f"{name}.ys"
    script.write_text("\n".join([
        f"read_slang -D SYNTHESIS{hierarchy} --top {top} " + " ".join(sources),
        f"hierarchy -top {top}",
    ] + [f"blackbox {module}$*" for module in cut] + [
        "proc",
        # the design's own assertions hold only for a well-behaved environment
        "chformal -remove" if not keep_asserts else "delete t:$print t:$check n:*mutant_claim* %d",
        "flatten",
        "memory -nomap",
        "memory_map",
        "opt_clean",
        "expose -dff",
        "expose -evert t:mutant_equiv_read_*" + "".join(f" t:{m}$*" for m in cut),
        "setundef -init -zero",
        "opt_clean",
        f"rename {top} {name}",
        f"write_rtlil {name}.il",
        f"write_json {name}.json",
    ]) + "\n")
    if run(["yosys", "-q", "-l", f"{name}.log", "-s", script.name], work / f"{name}.out", work, 900) != 0:
        fail(f"yosys could not read the {name} copy (see {work / (name + '.log')})")
    ports = json.loads((work / f"{name}.json").read_text())["modules"][name]["ports"]
    return {port: (info["direction"], len(info["bits"])) for port, info in ports.items()}


def escape(port):
    return port if re.fullmatch(r"[A-Za-z_]\w*", port) else f"\\{port} "


def write_miter(work, scope, copies, mutant):
    """Both copies on the same inputs, with each reset asserted in the first
    cycle and the held inputs tied. Every port and register of both copies
    must match in every cycle, except the registers that the mutant may
    change, for which its own invariants stand; together they make the claim
    inductive. A register that one copy lost is left uncompared."""
    clock = scope["clocks"][0]
    free = set(mutant.get("differ", []))
    gold, gate = copies["gold"], copies["gate"]
    inputs = [p for p, (d, _) in gold.items() if d == "input" and p not in scope["hold"]]
    compared = [p for p, (d, w) in gold.items() if d == "output" and gate.get(p) == (d, w) and p not in free]
    lines = ["module mutant_miter ("]
    lines.append(",\n".join(f"  input wire [{gold[p][1] - 1}:0] {escape(p)}" for p in inputs))
    lines.append(");")
    lines.append("  reg started = 1'b0;")
    lines.append(f"  always @(posedge {clock}) started <= 1'b1;")
    for copy, ports in copies.items():
        for port, (direction, width) in ports.items():
            if direction == "output":
                lines.append(f"  wire [{width - 1}:0] {copy}_{flat(port)};")
    for copy, ports in copies.items():
        connections = []
        for port, (direction, width) in ports.items():
            if direction == "output":
                connections.append(f"    .{escape(port)}({copy}_{flat(port)})")
            elif port in scope["hold"]:
                connections.append(f"    .{escape(port)}({width}'d{scope['hold'][port]})")
            elif port in scope["resets"]:
                connections.append(f"    .{escape(port)}({port} & {{{width}{{started}}}})")
            else:
                connections.append(f"    .{escape(port)}({escape(port)})")
        lines.append(f"  {copy} u_{copy} (\n" + ",\n".join(connections) + "\n  );")
    # One property, so that the prover works on the whole claim at once. The
    # mutant's invariants are proved first, on the same miter, and then taken
    # as constraints of the main claim.
    terms = [f"(gold_{flat(port)} == gate_{flat(port)})" for port in compared]
    lines.append(f"  wire [{len(terms) - 1}:0] holds = {{\n    " + ",\n    ".join(terms) + "\n  };")
    invariants = mutant.get("invariants", [])
    lines.append("  wire invariants = " + (" && ".join(f"({i})" for i in invariants) or "1'b1") + ";")
    # both copies start from the same zeros, so each claim holds from the
    # first cycle on, reset or not, and needs no start condition
    lines.append("`ifdef INVARIANTS")
    lines.append("  always @* assert (invariants);")
    lines.append("`elsif TOGETHER")
    lines.append("  always @* assert (invariants && (&holds));")
    lines.append("`else")
    lines.append("  always @* assume (invariants);")
    lines.append("  always @* assert (&holds);")
    lines.append("`endif")
    lines.append("endmodule")
    (work / "miter.sv").write_text("\n".join(lines) + "\n")
    missing = free - set(gold) - set(gate)
    if missing:
        fail(f"no register named {', '.join(sorted(missing))}")
    alone = sorted((set(gold) ^ set(gate)) - free)
    if alone:
        print(f"mutant_equiv: {work.name}: in one copy only, not compared: {', '.join(alone)}")


def flat(port):
    return re.sub(r"\W", "_", port)


def write_model(work, name, define, top="mutant_miter", copies=("gold", "gate")):
    """The miter as an AIGER model: async resets taken on the clock, every
    flop starting from zero."""
    (work / f"{name}.ys").write_text("\n".join([f"read_rtlil {copy}.il" for copy in copies] + [
        f"read_verilog -formal {define} miter.sv",
        f"prep -top {top}",
        "async2sync",
        "chformal -lower",
        "flatten",
        "setundef -undriven -anyseq",
        "opt -full",
        "techmap",
        "opt -fast",
        "memory_map -formal",
        "formalff -clk2ff -ff2anyinit",
        "simplemap",
        "dffunmap",
        "aigmap",
        "opt_clean",
        f"write_aiger -I -B -zinit {name}.aig",
    ]) + "\n")
    if run(["yosys", "-q", "-l", f"{name}.log", "-s", f"{name}.ys"], work / f"{name}.out", work, 900) != 0:
        fail(f"yosys could not write the {name} model (see {work / (name + '.log')})")


def abc(work, name, commands, seconds):
    """Runs ABC on a model; proved, differs (with the frame) or undecided."""
    status = run(["yosys-abc", "-c", f"read_aiger {name}.aig; " + commands], work / f"{name}_abc.out",
                 work, seconds + 60)
    text = (work / f"{name}_abc.out").read_text()
    if status == 0 and "Property proved." in text:
        return "proved", None
    frame = re.search(r"was asserted in frame (\d+)", text)
    if status == 0 and frame:
        return "differs", int(frame.group(1))
    return "undecided", None


def induction(work, name, mutant, seconds):
    """k-induction of the claim and the invariants together, for a scope
    small enough that the solver needs no sweep."""
    (work / "induction.sby").write_text(f"""[options]
mode prove
depth {mutant.get('depth', 3)}
timeout {seconds}

[engines]
smtbmc yices

[script]
read_rtlil gold.il
read_rtlil gate.il
read_verilog -formal -DTOGETHER miter.sv
prep -top mutant_miter
async2sync

[files]
{work / 'gold.il'}
{work / 'gate.il'}
{work / 'miter.sv'}
""")
    run(["sby", "-f", "induction.sby"], work / "induction.out", work, seconds + 300)
    verdict = re.search(r"DONE \((\w+), rc=\d+\)", (work / "induction.out").read_text())
    verdict = verdict.group(1) if verdict else "ERROR"
    if verdict == "PASS":
        print(f"mutant_equiv: {name}: EQUIVALENT (k-induction, depth {mutant.get('depth', 3)}): "
              f"{mutant['survivor']}")
        return 0
    if verdict == "FAIL":
        print(f"mutant_equiv: {name}: DIFFERS (sby base case): {mutant['survivor']}")
        return 1
    print(f"mutant_equiv: {name}: UNDECIDED ({verdict}): {mutant['survivor']}")
    return 1


def claims(work, name, mutant, seconds):
    """The design alone, with assertions added to its RTL that the mutated
    signal equals the original wherever it is read, or that the mutated
    register is written before it is read again. Each assertion proved
    means that the mutant follows the design in every reachable state."""
    scope = SCOPES[mutant["scope"]]
    (work / "claim_rtl").mkdir()
    edited = {}
    number = 0
    for file, declarations, conditions in mutant["claims"]:
        body = edited.get(file, (ROOT / "rtl" / file).read_text())
        head, tail = body.rsplit("endmodule", 1)
        checks = []
        for condition in conditions:
            number += 1
            checks.append(f"    mutant_claim_{number}: assert ({condition});")
        text = declarations + "\n  always_comb begin\n" + "\n".join(checks) + "\n  end\n"
        edited[file] = head + text + "\nendmodule" + tail
    for file, body in edited.items():
        (work / "claim_rtl" / file).write_text(body)
    files = [work / "claim_rtl" / f if f in edited else ROOT / "rtl" / f for f in scope["files"]]
    ports = build_copy("gold", scope, files, work, mutant["scope"], keep_asserts=True)
    clock = scope["clocks"][0]
    inputs = [p for p, (d, _) in ports.items() if d == "input" and p not in scope["hold"]]
    lines = ["module mutant_claim ("]
    lines.append(",\n".join(f"  input wire [{ports[p][1] - 1}:0] {escape(p)}" for p in inputs))
    lines.append(");")
    lines.append("  reg started = 1'b0;")
    lines.append(f"  always @(posedge {clock}) started <= 1'b1;")
    connections = []
    for port, (direction, width) in ports.items():
        if direction == "output":
            continue
        if port in scope["hold"]:
            connections.append(f"    .{escape(port)}({width}'d{scope['hold'][port]})")
        elif port in scope["resets"]:
            connections.append(f"    .{escape(port)}({port} & {{{width}{{started}}}})")
        else:
            connections.append(f"    .{escape(port)}({escape(port)})")
    lines.append("  gold u_gold (\n" + ",\n".join(connections) + "\n  );")
    lines.append("endmodule")
    (work / "miter.sv").write_text("\n".join(lines) + "\n")
    write_model(work, "claim", "", top="mutant_claim", copies=("gold",))
    result, frame = abc(work, "claim", f"fold; strash; orpos; pdr -T {seconds}", seconds)
    if result == "proved":
        print(f"mutant_equiv: {name}: UNOBSERVABLE ({number} of {number} claims proved in the design): "
              f"{mutant['survivor']}")
        return 0
    if result == "differs":
        print(f"mutant_equiv: {name}: CLAIM FAILS in cycle {frame}: {mutant['survivor']}")
        return 1
    print(f"mutant_equiv: {name}: UNDECIDED after {seconds} s: {mutant['survivor']}")
    return 1


def prove(name, mutant, out, seconds):
    scope = SCOPES[mutant["scope"]]
    work = out / name
    if work.exists():
        shutil.rmtree(work)
    (work / "gate_rtl").mkdir(parents=True)
    gold_files = [ROOT / "rtl" / f for f in scope["files"]]
    for f in scope["files"]:
        if not (ROOT / "rtl" / f).is_file():
            fail(f"rtl/{f} is missing")
    text = (ROOT / "rtl" / mutant["file"]).read_text()
    (work / "gate_rtl" / mutant["file"]).write_text(mutate(text, mutant))
    gate_files = [work / "gate_rtl" / f if f == mutant["file"] else ROOT / "rtl" / f for f in scope["files"]]
    if mutant.get("method") == "claims":
        return claims(work, name, mutant, seconds)

    gold_ports = build_copy("gold", scope, gold_files, work, mutant["scope"])
    gate_ports = build_copy("gate", scope, gate_files, work, mutant["scope"])
    inputs = {copy: {p: v for p, v in ports.items() if v[0] == "input"}
              for copy, ports in (("gold", gold_ports), ("gate", gate_ports))}
    if inputs["gold"] != inputs["gate"]:
        fail("the two copies have different inputs")
    write_miter(work, scope, {"gold": gold_ports, "gate": gate_ports}, mutant)
    invariants = mutant.get("invariants", [])
    if mutant.get("method") == "induction":
        return induction(work, name, mutant, seconds)
    if invariants:
        write_model(work, "invariants", "-DINVARIANTS")
        result, _ = abc(work, "invariants", f"fold; strash; pdr -T {seconds}", seconds)
        if result != "proved":
            print(f"mutant_equiv: {name}: UNDECIDED, its invariants were not proved ({result}): "
                  f"{mutant['survivor']}")
            return 1
    # a short bounded run first, which finds most mutants that differ
    write_model(work, "main", "")
    result, frame = abc(work, "main", "fold; strash; bmc3 -F 40 -T 120", 120)
    if result == "differs":
        print(f"mutant_equiv: {name}: DIFFERS in cycle {frame}: {mutant['survivor']}")
        return 1
    # signal correspondence merges the two copies wherever they agree, under
    # the invariants, and PDR decides what is left
    sweep = "scorr -c" if invariants else "scorr"
    result, frame = abc(work, "main", f"strash; {sweep}; pdr -T {seconds}", seconds)
    if result == "proved":
        print(f"mutant_equiv: {name}: EQUIVALENT ({len(invariants)} invariants): {mutant['survivor']}")
        return 0
    if result == "differs":
        print(f"mutant_equiv: {name}: DIFFERS in cycle {frame}: {mutant['survivor']}")
        return 1
    print(f"mutant_equiv: {name}: UNDECIDED after {seconds} s: {mutant['survivor']}")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="mutants to prove (default: all)")
    parser.add_argument("--out", default=str(ROOT / "build" / "mutant_equiv"))
    parser.add_argument("--seconds", type=int, default=1800, help="limit of each proof")
    parser.add_argument("--list", action="store_true")
    args = parser.parse_args()
    if args.list:
        for name, mutant in MUTANTS.items():
            print(f"{name}: {mutant['survivor']}")
        return 0
    names = args.names or list(MUTANTS)
    for name in names:
        if name not in MUTANTS:
            fail(f"no mutant named {name}")
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    failed = [name for name in names if prove(name, MUTANTS[name], out, args.seconds) != 0]
    print(f"mutant_equiv: {len(names) - len(failed)} of {len(names)} proved"
          + (f"; not proved: {', '.join(failed)}" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
