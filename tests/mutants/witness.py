#!/usr/bin/env python3
"""Bounded search for a difference at the result port between a mutated partition and the RTL.

usage: witness.py MUTANT OUTDIR [--depth STEPS] [--engine ENGINE] [--timeout SECONDS] [--rtl DIR]

Both copies are whole, each with its own history macros, and only res_valid and res_data are
compared. A FAIL is a witness that the mutant changes the port, and the script exits 0 only
then. It never reports a pass.
"""
import json
import pathlib
import shutil
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import prove  # noqa: E402

# The macro model keeps every word, zero at power-up in both copies, and returns the
# addressed word in the cycle after a read.
MACRO = """module sram_512x32 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic        read,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);
  logic [31:0] words [512];
  initial for (int i = 0; i < 512; i++) words[i] = 32'd0;

  always_ff @(posedge clk) begin
    if (enable && write) words[address] <= write_data;
    if (enable && read && !write) read_data <= words[address];
  end
endmodule
"""

# The snapshot registers load at the clk_core edge that ends a cycle with the strobe high,
# as the clock gate lets them, so they are written as enabled registers.
GATED = "always_ff @(posedge snapshot_clock or negedge rst_n) begin"
ENABLED = "always_ff @(posedge clk_core or negedge rst_n) begin"

HARNESS = """
  (* anyconst *) reg [1:0] ring_phase;
  reg  [1:0] ring_count = 2'd0;
  wire [1:0] ring_step = ring_count - ring_phase;
  wire       ring_edge = ring_step == 2'd0;
  always @($global_clock) ring_count <= ring_count + 2'd1;

  wire [79:0] take_now = {shared_ccw_take_word, shared_ccw_take_index, shared_ccw_take_toggle,
                          shared_cw_take_word, shared_cw_take_index, shared_cw_take_toggle};
  reg  [79:0] take_last = '0;
  always @($global_clock) take_last <= take_now;

  wire [1:0]      took = {ring_edge && rst_n && (shared_ccw_take_toggle != take_last[40]),
                          ring_edge && rst_n && (shared_cw_take_toggle != take_last[0])};
  wire [1:0][6:0] took_index = {shared_ccw_take_index, shared_cw_take_index};
  reg  [1:0]      recent_took = 2'd0;
  reg  [1:0][6:0] recent_index = '0;

  always @($global_clock) begin
    if (!rst_n) begin
      recent_took <= 2'd0;
    end else if (ring_edge) begin
      recent_took <= took;
      recent_index <= took_index;
    end
  end

  // reset first, then the take spacing that the takes proof of prove_rotation.py shows
  reg started = 1'b0;
  always @($global_clock) started <= 1'b1;

  always @* begin
    if (!started)
      assume (!rst_n);
    if (!rst_n)
      assume (take_now == 80'd0);
    else if (!ring_edge)
      assume (take_now == take_last);
    assume (scan_en == 1'b0 && scan_mode == 1'b0);
    assume (!(took[0] && took[1] && took_index[0] == took_index[1]));
    for (integer now = 0; now < 2; now = now + 1)
      for (integer before = 0; before < 2; before = before + 1)
        assume (!(took[now] && recent_took[before] && took_index[now] == recent_index[before]));

    assert (gold_res_valid == gate_res_valid);
    if (gold_res_valid)
      assert (gold_res_data == gate_res_data);
  end
endmodule
"""


def copy(source, target, patch):
    target.mkdir(parents=True)
    rtl = target / "rtl"
    rtl.mkdir()
    for f in prove.FILES:
        shutil.copy(source / f, rtl / f)
    if patch:
        subprocess.run(["patch", "-p1", "-s", "-d", str(target), "-i", str(patch)], check=True)
    writer = (rtl / "hist_writer.sv").read_text()
    if writer.count(GATED) != 1:
        return False
    (rtl / "hist_writer.sv").write_text(writer.replace(GATED, ENABLED).replace(
        "    end else begin\n      snapshot_position <= position;",
        "    end else if (tb_strobe) begin\n      snapshot_position <= position;"))
    (rtl / "sram_512x32.sv").write_text(MACRO)
    return "else if (tb_strobe)" in (rtl / "hist_writer.sv").read_text()


def prepare(name, rtl, work):
    files = " ".join(str(rtl / f) for f in prove.FILES)
    takes = " ".join(f"ring_conc/w:{w}" for w in prove.TAKES)
    renames = "\n".join(f"rename {w}.i shared_{w}" for w in prove.TAKES)
    return f"""
design -reset
read_slang --ignore-assertions --top ring_conc {files} {prove.HERE / 'cells.sv'}
hierarchy -top ring_conc
proc
flatten
expose -cut {takes}
delete -output {" ".join(f"ring_conc/o:{w}" for w in prove.TAKES)}
cd ring_conc
{renames}
cd ..
opt_clean
rename ring_conc {name}
write_rtlil {work / (name + '.il')}
write_json {work / (name + '.json')}
"""


def main():
    args = sys.argv[1:]
    if len(args) < 2:
        print(__doc__)
        return 2
    mutant, out = args[0], pathlib.Path(args[1]).resolve()

    def option(name, default):
        return args[args.index(name) + 1] if name in args else default

    depth = int(option("--depth", "40"))
    engine = option("--engine", "smtbmc yices")
    timeout = int(option("--timeout", "1800"))
    patches = sorted((prove.HERE / "patches").glob(mutant + "_*.patch"))
    if len(patches) != 1:
        print(f"no single patch for {mutant}")
        return 2
    patch = patches[0]
    rtl = prove.ECO_RTL if patch.stem.startswith("eco_") else prove.RTL
    if "--rtl" in args:
        rtl = pathlib.Path(option("--rtl", "")).resolve()

    work = out / ("witness_" + patch.stem)
    if work.exists():
        shutil.rmtree(work)
    if not (copy(rtl, work / "gold", None) and copy(rtl, work / "gate", patch)):
        print(f"{patch.stem}: ERROR, the snapshot registers could not be rewritten")
        return 2
    (work / "prepare.ys").write_text(prepare("gold", work / "gold" / "rtl", work)
                                     + prepare("gate", work / "gate" / "rtl", work))
    result = subprocess.run(["yosys", "-q", "-l", str(work / "prepare.log"), str(work / "prepare.ys")],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f"{patch.stem}: ERROR, the copies could not be prepared (see {work / 'prepare.log'})")
        return 2

    ports = json.loads((work / "gold.json").read_text())["modules"]["gold"]["ports"]
    inputs = [(n, len(p["bits"])) for n, p in ports.items() if p["direction"] == "input"]
    outputs = [(n, len(p["bits"])) for n, p in ports.items() if p["direction"] == "output"]
    lines = ["module witness_top ("]
    lines.append(",\n".join(f"  input [{width - 1}:0] {n}" for n, width in inputs))
    lines.append(");")
    for side in ("gold", "gate"):
        lines += [f"  wire [{width - 1}:0] {side}_{n};" for n, width in outputs]
        connections = [f".{n}({n})" for n, _ in inputs] + [f".{n}({side}_{n})" for n, _ in outputs]
        lines.append(f"  {side} u_{side} (" + ", ".join(connections) + ");")
    (work / "witness_top.sv").write_text("\n".join(lines) + "\n" + HARNESS)

    (work / "witness.sby").write_text(f"""[options]
mode bmc
depth {depth}
timeout {timeout}

[engines]
{engine}

[script]
read_rtlil gold.il
read_rtlil gate.il
read_verilog -sv -formal witness_top.sv
hierarchy -top witness_top
proc
flatten
setundef -undriven -zero
setundef -init -zero

[files]
{work / 'gold.il'}
{work / 'gate.il'}
{work / 'witness_top.sv'}
""")
    status, log = prove.run_sby(work, "witness", "sby.log")
    step = next((line.split()[-1] for line in log.splitlines() if "failed assertion" in line), None)
    if status == "FAIL":
        print(f"{patch.stem}: FAIL at step {step}, the result port differs ({engine})")
        return 0
    elif status == "PASS":
        print(f"{patch.stem}: no difference at the result port within {depth} steps ({engine})")
    else:
        print(f"{patch.stem}: {status} ({engine})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
