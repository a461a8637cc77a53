#!/usr/bin/env python3
# =============================================================================
# mutant_miter.py   Induction proof of a flow-read mutant against the RTL
# =============================================================================

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

TOP    = "flow_read_proof"
MODELS = "tests/cases/proof_cell_models.sv"
MACRO  = "u_flow.u_macro"

MACRO_OUTPUTS = ["u_flow.macro_dout0", "u_flow.macro_dout1"]
MACRO_INPUTS  = ["u_flow.clock0", "u_flow.port0_select_n", "u_flow.port0_write_n",
                 "u_flow.port0_mask", "u_flow.port0_addr", "u_flow.port0_wdata",
                 "u_flow.clock1", "u_flow.port1_select_n", "u_flow.port1_addr"]

# Registers that may differ between the designs, each equal only where it
# is read: the port 1 capture in a scrub check and in the read slot of an
# ordered descriptor, the stage's entry time while an ordered descriptor is
# staged, and the capture's load enable nowhere.
UNPAIRED = ["u_flow.port1_read_pending", "u_flow.port1_rdata", "u_order.entry_time"]

CONDITIONS = """\
  wire read_used = \\gold_u_order.scrub_check  ||
                   (\\gold_u_order.stage_phase [1] && \\gold_u_order.stage_ordered  &&
                    !\\gold_u_order.entry_forwarded );
  wire entry_used = \\gold_u_order.stage_valid  && \\gold_u_order.stage_ordered ;

  always @* if (checked && read_used) helper_rdata: assert (\\gold_u_flow.port1_rdata  == \\gate_u_flow.port1_rdata );
  always @* if (checked && entry_used) helper_entry_time: assert (\\gold_u_order.entry_time  == \\gate_u_order.entry_time );
"""


def fail(message):
    print(f"mutant_miter: {message}", file=sys.stderr)
    sys.exit(2)


def run(command, folder, log, timeout):
    with open(folder / log, "w") as output:
        try:
            return subprocess.run(command, cwd=folder, stdout=output, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return None


# -----------------------------------------------------------------------------
# Design copies
# -----------------------------------------------------------------------------

def copy_design(folder, files, patch):
    for side in ("golden", "changed"):
        for name in files:
            target = folder / side / name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(name, target)
    with open(patch) as text:
        result = subprocess.run(["patch", "-s", "-p1", "-d", str(folder / "changed")], stdin=text,
                                capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"{patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")


def design_script(side, name, files):
    sources = " ".join([MODELS] + [f"{side}/{file}" for file in files])
    return "\n".join([
        f"read_slang --ignore-assertions -top {TOP} {sources}",
        f"hierarchy -top {TOP}",
        "proc",
        "flatten",
        "memory -nomap",
        "memory_map",
        "opt_clean",
        f"delete c:{MACRO}",
        "expose -input " + " ".join(f"w:{wire}" for wire in MACRO_OUTPUTS),
        "expose " + " ".join(f"w:{wire}" for wire in MACRO_INPUTS),
        f"rename {TOP} {name}",
        f"design -stash {name}",
    ])


def write_miter(folder, files):
    models = folder / MODELS
    models.parent.mkdir(parents=True, exist_ok=True)
    shutil.copy(MODELS, models)
    script = "\n".join([
        design_script("golden", "gold", files),
        design_script("changed", "gate", files),
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        "expose -dff -shared gold gate",
        "miter -equiv -flatten -make_outputs gold gate miter",
        "hierarchy -top miter",
        "write_rtlil miter.il",
    ]) + "\n"
    (folder / "miter.ys").write_text(script)
    if run(["yosys", "-q", "-l", "miter.log", "miter.ys"], folder, "miter.out", 600) != 0:
        fail(f"the miter was not built, see {folder}/miter.log")


# -----------------------------------------------------------------------------
# Wrapper
# -----------------------------------------------------------------------------

def escaped(name):
    return "\\" + name + " "


def label(name):
    return re.sub(r"[^A-Za-z0-9]", "_", name)


def write_wrapper(folder, helpers):
    text  = (folder / "miter.il").read_text()
    start = text.index("module \\miter")
    body  = text[start:text.index("\nend\n", start)]
    ports = {}
    for match in re.finditer(r"^\s*wire (?:width (\d+) )?(input|output) \d+ \\(\S+)", body, re.M):
        ports[match.group(3)] = (match.group(2), int(match.group(1) or 1))

    inputs  = [name for name, (kind, _) in ports.items()
               if kind == "input" and name not in ("in_clk", "in_rst_n")]
    compared = sorted(name[5:] for name, (kind, _) in ports.items()
                      if kind == "output" and name.startswith("gold_"))
    claims   = [name for name in compared if "." not in name or name in MACRO_INPUTS]
    paired   = [name for name in compared if name not in claims and name not in UNPAIRED]
    missing  = [name for name in UNPAIRED if name not in compared]
    if helpers and missing:
        fail(f"registers not found in both designs: {' '.join(missing)}")

    lines = ["module top ("]
    lines.append(",\n".join(f"  input wire [{ports[name][1] - 1}:0] {escaped(name)}" for name in inputs))
    lines.append(");")
    lines.append("""
  reg       clk   = 1'b0;
  reg [2:0] phase = 3'd0;

  always @($global_clock) begin
    clk <= !clk;
    if (phase != 3'd4) phase <= phase + 3'd1;
  end

  wire rst_n   = phase >= 3'd3;
  wire checked = phase == 3'd4;
""")
    for name in compared:
        width = ports["gold_" + name][1]
        lines.append(f"  wire [{width - 1}:0] {escaped('gold_' + name)};")
        lines.append(f"  wire [{width - 1}:0] {escaped('gate_' + name)};")

    connections  = [f"    .{escaped(name)}({escaped(name)})" for name in inputs]
    connections += ["    .in_clk(clk)", "    .in_rst_n(rst_n)"]
    connections += [f"    .{escaped(side + '_' + name)}({escaped(side + '_' + name)})"
                    for name in compared for side in ("gold", "gate")]
    lines.append("\n  miter u_miter (\n" + ",\n".join(connections) + "\n  );\n")

    # Power-up shared by both designs, but for the unpaired registers
    for name in paired:
        lines.append(f"  always @* if (phase == 3'd0) start_{label(name)}: "
                     f"assume ({escaped('gold_' + name)} == {escaped('gate_' + name)});")
    lines.append("")
    for name in claims:
        lines.append(f"  always @* if (checked) claim_{label(name)}: "
                     f"assert ({escaped('gold_' + name)} == {escaped('gate_' + name)});")
    if helpers:
        lines.append("")
        for name in paired:
            lines.append(f"  always @* if (checked) helper_{label(name)}: "
                         f"assert ({escaped('gold_' + name)} == {escaped('gate_' + name)});")
        lines.append("")
        lines.append(CONDITIONS)
    lines.append("endmodule")
    (folder / "top.v").write_text("\n".join(lines) + "\n")
    return len(claims), len(paired)


# -----------------------------------------------------------------------------
# Proof
# -----------------------------------------------------------------------------

def write_job(folder, mode, depth):
    engine = "smtbmc yices"
    (folder / "proof.sby").write_text(f"""[options]
mode {mode}
multiclock on
depth {depth}

[engines]
{engine}

[script]
read_rtlil miter.il
read_verilog -formal top.v
hierarchy -top top
proc
flatten

[files]
miter.il
top.v
""")


def verdict(folder, expect, status):
    log = (folder / "proof.log").read_text() if (folder / "proof.log").exists() else ""
    done = re.search(r"DONE \((\w+), rc=(\d+)\)", log)
    failed = re.findall(r"failed assertion top\.(\w+) at .* step (\d+)", log)
    if status is None:
        return 2, "the proof ran out of time"
    if done is None:
        return 2, "the proof did not end, see proof.log"
    if done.group(1) == "PASS":
        if expect == "equivalent":
            return 0, "equivalent from a reset, by induction"
        return 2, "no difference within the depth"
    if done.group(1) == "FAIL" and failed:
        name, step = failed[0]
        if name.startswith("claim_"):
            return 1, f"different: {name[6:]} differs at step {step}"
        return 2, f"a helper invariant fails ({name} at step {step}), so the proof says nothing"
    return 2, f"the proof ended with {done.group(1)}, see proof.log"


def main():
    parser = argparse.ArgumentParser(description="Proves a mutant of the flow-read path against the RTL.")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--expect", choices=("equivalent", "different"), required=True)
    parser.add_argument("--depth", type=int, default=12)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    folder = pathlib.Path(arguments.folder).resolve()
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)

    copy_design(folder, arguments.files, arguments.patch)
    write_miter(folder, arguments.files)

    # An expected difference is searched for on the claims alone, so that a
    # trace shows outputs or macro pins that differ from a reset.
    helpers = arguments.expect == "equivalent"
    claims, paired = write_wrapper(folder, helpers)
    write_job(folder, "prove" if helpers else "bmc", arguments.depth)
    status = run(["sby", "-f", "proof.sby"], folder, "proof.log", arguments.timeout)

    code, text = verdict(folder, arguments.expect, status)
    print(f"{claims} outputs and macro pins compared, {paired} registers paired: {text}")
    sys.exit(code)


if __name__ == "__main__":
    main()
