#!/usr/bin/env python3
"""Proof that mutant 29 (write position never reset) changes no output of ring_conc.

usage: prove_rotation.py OUTDIR [--only takes|lane|rotation] [--star any|all|SUBMODULE]
                         [--jobs JOBS] [--control slot|spacing|diverge|symmetry|data]
                         [--engine ENGINE] [--depth STEPS] [--timeout SECONDS] [--rtl DIR]

Without --only the three proofs run in turn. --control runs a deliberately wrong variant
from the zero start, which must FAIL. With --rtl build/eco/src/rtl the mutant is rebuilt by
patches/eco_29_position_reset.patch.
"""
import concurrent.futures
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import prove  # noqa: E402

PATCH = prove.HERE / "patches" / "29_position_reset.patch"
ECO_PATCH = prove.HERE / "patches" / "eco_29_position_reset.patch"
LANE = prove.LANE

# registers of the mutant that keep their own value
KEPT = ["u_writer.position", "u_writer.pending_position", LANE + "issue_position"]
DATAPATH = ["newest_word", "newest_distance", "sample_side", "sample_spacing", "sample_distance",
            "divide_side", "divide_spacing", "divide_remainder", "divide_quotient", "divide_dividend",
            "product_newest", "product_status", "product_saturated", "product_low", "product_high",
            "correction_status", "correction_newest", "correction_saturated", "correction"]

# side_t is 47 bits, present at bit 46 and index at bits 45:39
SIDE = 47
STAGES = 4


def local(name):
    name = name.replace(LANE, "lane_").replace("u_writer.", "writer_")
    return re.sub(r"\W", "_", name)


def datapath_checks():
    lines = ["    if (newest_present_now)"]
    lines.append("      assert (gold_lane_newest_word == gate_lane_newest_word && gold_lane_newest_distance == gate_lane_newest_distance);")
    lines.append("    assert (gold_lane_sample_side[46:39] == gate_lane_sample_side[46:39]);")
    lines.append("    if (gold_lane_sample_side[46])")
    lines.append("      assert (gold_lane_sample_side == gate_lane_sample_side && gold_lane_sample_spacing == gate_lane_sample_spacing"
                 " && gold_lane_sample_distance == gate_lane_sample_distance);")
    for k in range(STAGES):
        side = f"[{SIDE * k + 46}:{SIDE * k}]"
        tag = f"[{SIDE * k + 46}:{SIDE * k + 39}]"
        word12 = f"[{12 * k + 11}:{12 * k}]"
        word16 = f"[{16 * k + 15}:{16 * k}]"
        lines.append(f"    assert (gold_lane_divide_side{tag} == gate_lane_divide_side{tag});")
        lines.append(f"    if (gold_lane_divide_side[{SIDE * k + 46}])")
        lines.append(f"      assert (gold_lane_divide_side{side} == gate_lane_divide_side{side}"
                     f" && gold_lane_divide_spacing{word12} == gate_lane_divide_spacing{word12}"
                     f" && gold_lane_divide_remainder{word12} == gate_lane_divide_remainder{word12}"
                     f" && gold_lane_divide_quotient{word16} == gate_lane_divide_quotient{word16}"
                     f" && gold_lane_divide_dividend{word16} == gate_lane_divide_dividend{word16});")
    product = ["newest", "status", "saturated", "low", "high"]
    correction = ["status", "newest", "saturated"]
    lines.append("    if (gold_lane_product_present)")
    lines.append("      assert (" + " && ".join(f"gold_lane_product_{w} == gate_lane_product_{w}" for w in product) + ");")
    lines.append("    if (gold_lane_correction_present)")
    lines.append("      assert (" + " && ".join(f"gold_lane_correction_{w} == gate_lane_correction_{w}" for w in correction)
                 + " && gold_lane_correction == gate_lane_correction);")
    return lines


HARNESS = """
  // tracked submodule
  STAR
  wire       star_bank = star[0];
  wire [5:0] star_row = star[6:1];

  // ring cycles and takes
  // clk_ring rises at any of the four clk_core edges after the zero start
  (* anyconst *) reg [1:0] ring_phase;
  reg  [1:0] ring_count = 2'd0;
  wire [1:0] ring_step = ring_count - ring_phase;
  wire       ring_edge = ring_step == 2'd0;
  always @($global_clock) ring_count <= ring_count + 2'd1;

  wire [79:0] take_now = {shared_ccw_take_word, shared_ccw_take_index, shared_ccw_take_toggle,
                          shared_cw_take_word, shared_cw_take_index, shared_cw_take_toggle};
  reg  [79:0] take_last = '0;
  always @($global_clock) take_last <= take_now;

  // The take registers are reset with the partition and hold their value until the next
  // clk_ring edge after it.
  always @* begin
    if (!rst_n)
      assume (take_now == 80'd0);
    else if (!ring_edge)
      assume (take_now == take_last);
    assume (scan_en == 1'b0 && scan_mode == 1'b0);
  end

  wire [1:0]      took = {ring_edge && rst_n && (shared_ccw_take_toggle != take_last[40]),
                          ring_edge && rst_n && (shared_cw_take_toggle != take_last[0])};
  wire [1:0][6:0] took_index = {shared_ccw_take_index, shared_cw_take_index};
  reg  [1:0]      recent_took = 2'd0;
  reg  [1:0][6:0] recent_index = '0;
  reg  [1:0]      older_took = 2'd0;
  reg  [1:0][6:0] older_index = '0;

  always @($global_clock) begin
    if (!rst_n) begin
      recent_took <= 2'd0;
      older_took <= 2'd0;
    end else if (ring_edge) begin
      recent_took <= took;
      recent_index <= took_index;
      older_took <= recent_took;
      older_index <= recent_index;
    end
  end

  // take spacing, shown by the takes proof
  always @* begin
    if (SPACING) begin
      assume (!(took[0] && took[1] && took_index[0] == took_index[1]));
      for (integer now = 0; now < 2; now = now + 1)
        for (integer before = 0; before < 2; before = before + 1)
          assume (!(took[now] && recent_took[before] && took_index[now] == recent_index[before]));
    end
  end

  // snapshot, taken at the clk_core edge that ends a cycle with the strobe high
  reg  [383:0] snapshot_gold = '0;
  reg  [383:0] snapshot_gate = '0;
  reg  [511:0] snapshot_count = '0;
  wire [383:0] snapshot_gold_now = rst_n ? snapshot_gold : 384'd0;
  wire [383:0] snapshot_gate_now = rst_n ? snapshot_gate : 384'd0;
  wire [511:0] snapshot_count_now = rst_n ? snapshot_count : 512'd0;

  always @($global_clock) begin
    if (!rst_n) begin
      snapshot_gold <= '0;
      snapshot_gate <= '0;
      snapshot_count <= '0;
    end else if (gold_lane_start) begin
      snapshot_gold <= gold_writer_position;
      snapshot_gate <= gate_writer_position;
      snapshot_count <= gold_writer_count;
    end
  end

  // history of the tracked submodule
  reg  [7:0][31:0] memory_gold;
  reg  [7:0][31:0] memory_gate;
  wire        write_gold = gold_bank_write[star_bank] && gold_bank_address[9 * star_bank + 3 +: 6] == star_row;
  wire        write_gate = gate_bank_write[star_bank] && gate_bank_address[9 * star_bank + 3 +: 6] == star_row;
  wire [2:0]  write_slot_gold = gold_bank_address[9 * star_bank +: 3];
  wire [2:0]  write_slot_gate = gate_bank_address[9 * star_bank +: 3];
  wire [31:0] write_word_gold = gold_bank_write_data[32 * star_bank +: 32];
  wire [31:0] write_word_gate = gate_bank_write_data[32 * star_bank +: 32];

  // The macros power up with any contents, which need not agree between the copies.
  reg started = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
    if (!started) begin
      memory_gold <= power_up_gold;
      memory_gate <= power_up_gate;
    end
    if (write_gold)
      memory_gold[write_slot_gold] <= write_word_gold;
    if (write_gate)
      memory_gate[write_slot_gate] <= write_word_gate;
  end

  reg  [1:0]      read_last = 2'd0;
  reg  [1:0][8:0] address_gold_last = '0;
  reg  [1:0][8:0] address_gate_last = '0;

  always @($global_clock) begin
    read_last <= gold_bank_read;
    address_gold_last <= gold_bank_address;
    address_gate_last <= gate_bank_address;
  end

  // A read of another row gives a free word. The mutant sees the original's word on every
  // read but those of the tracked submodule while it is present, which it takes from its own
  // memory. The lane proof shows that no other word reaches a result, and the tracked
  // submodule's own check covers every other submodule at earlier cycles.
  wire [1:0]       shared_word;
  wire [1:0]       tracked_read;
  wire [1:0][31:0] data_gold;
  wire [1:0][31:0] data_gate;

  for (genvar bank = 0; bank < 2; bank = bank + 1) begin : g_bank
    assign tracked_read[bank] = read_last[bank] && star_bank == bank && address_gold_last[bank][8:3] == star_row;
    wire [2:0] slot_gate = address_gate_last[bank][2:0] + SLOT_ERROR;
    assign shared_word[bank] = gold_lane_granted_valid && gold_lane_granted_present && gold_lane_granted_bank == bank;
    assign data_gold[bank] = tracked_read[bank] ? memory_gold[address_gold_last[bank][2:0]] : free_gold[bank];
    assign data_gate[bank] = tracked_read[bank] && shared_word[bank] ? memory_gate[slot_gate]
                             : shared_word[bank] && !SYMMETRY ? free_gate[bank] : data_gold[bank];
  end

  // slots written since the last reset, in the original
  reg  [7:0] written = 8'd0;
  wire [7:0] written_now = rst_n ? written : 8'd0;

  always @($global_clock) begin
    if (!rst_n)
      written <= 8'd0;
    else if (write_gold)
      written <= written_now | (8'd1 << write_slot_gold);
  end

  // turn of the tracked submodule
  // A select by star is written as a loop, which leaves the solver one comparison with
  // star for each submodule. With a part select at a variable base the induction timed
  // out after 10 minutes.
  reg  [2:0] position_gold;
  reg  [2:0] position_gate;
  reg  [3:0] count_gold;
  reg  [2:0] snapshot_slot_gold;
  reg  [2:0] snapshot_slot_gate;
  reg  [3:0] snapshot_count_star;

  always @* begin
    position_gold = 3'd0;
    position_gate = 3'd0;
    count_gold = 4'd0;
    snapshot_slot_gold = 3'd0;
    snapshot_slot_gate = 3'd0;
    snapshot_count_star = 4'd0;
    for (integer submodule = 0; submodule < 128; submodule = submodule + 1)
      if (star == submodule) begin
        position_gold = gold_writer_position[3 * submodule +: 3];
        position_gate = gate_writer_position[3 * submodule +: 3];
        count_gold = gold_writer_count[4 * submodule +: 4];
        snapshot_slot_gold = snapshot_gold_now[3 * submodule +: 3];
        snapshot_slot_gate = snapshot_gate_now[3 * submodule +: 3];
        snapshot_count_star = snapshot_count_now[4 * submodule +: 4];
      end
  end

  wire [2:0] turn = position_gate - position_gold;
  reg  [2:0] turn_last = 3'd0;
  wire [7:0][2:0] rotated;
  wire [8:1][2:0] behind;

  for (genvar slot = 0; slot < 8; slot = slot + 1) begin : g_slot
    assign rotated[slot] = slot + turn;
    assign behind[slot + 1] = position_gold - (slot + 1);
  end
  reg        reset_last = 1'b1;

  always @($global_clock) begin
    turn_last <= turn;
    reset_last <= !rst_n;
  end

  // writes of the tracked submodule in flight
  wire [3:0] in_flight = {
    gold_writer_event_valid[1] && gold_writer_event_index[13:7] == star,
    gold_writer_event_valid[0] && gold_writer_event_index[6:0] == star,
    gold_writer_pending_valid[1] && gold_writer_pending_index[13:7] == star,
    gold_writer_pending_valid[0] && gold_writer_pending_index[6:0] == star};

  wire       issue_star = gold_lane_issue_valid && gold_lane_issue_index == star;
  wire [2:0] read_slot_gold = gold_bank_address[9 * star_bank +: 3];
  wire [2:0] read_slot_gate = gate_bank_address[9 * star_bank +: 3];
  wire       read_star = gold_bank_read[star_bank] && gold_bank_address[9 * star_bank + 3 +: 6] == star_row;
  wire [2:0] issue_newest = gold_lane_issue_position - 3'd1;
  wire [2:0] issue_oldest = gold_lane_issue_position - 3'd2;
  wire [2:0] snapshot_newest = snapshot_slot_gold - 3'd1;
  wire [2:0] snapshot_oldest = snapshot_slot_gold - 3'd2;

  // On release 1.2 a write may wait until the next clk_ring edge (LATE), so its count
  // can follow at the step after that edge, when the takes it came from are the older ones.
  // Its wait then rests on the lane's reads over four cycles, and the induction takes 4 steps.
  always @* begin
    if (CHECKS) begin
      // pins
      assert (gold_bank_enable == gate_bank_enable && gold_bank_write == gate_bank_write
              && gold_bank_read == gate_bank_read && gold_bank_write_data == gate_bank_write_data);
      for (integer bank = 0; bank < 2; bank = bank + 1)
        if (gold_bank_enable[bank])
          assert (gold_bank_address[9 * bank + 3 +: 6] == gate_bank_address[9 * bank + 3 +: 6]);

      // turn between the copies
      if (rst_n && !reset_last)
        assert (turn == turn_last);
      if (write_gold)
        assert (write_slot_gate == write_slot_gold + turn);
      if (read_star)
        assert (read_slot_gate == read_slot_gold + turn);
      for (integer channel = 0; channel < 2; channel = channel + 1)
        if (in_flight[channel])
          assert (gate_writer_pending_position[3 * channel +: 3] == gold_writer_pending_position[3 * channel +: 3] + turn);
      if (gold_lane_running)
        assert (snapshot_slot_gate == snapshot_slot_gold + turn);
      if (issue_star)
        assert (gate_lane_issue_position == gold_lane_issue_position + turn);
      for (integer slot = 0; slot < 8; slot = slot + 1)
        if (written_now[slot])
          assert (memory_gate[rotated[slot]] == memory_gold[slot]);
      for (integer bank = 0; bank < 2; bank = bank + 1)
        if (tracked_read[bank] && shared_word[bank])
          assert (data_gate[bank] == data_gold[bank]);

      // reads of a present submodule hit slots written since the reset
      if (read_star && gold_lane_issue_present)
        assert (written_now[read_slot_gold]);
      if (issue_star && gold_lane_issue_present)
        assert (written_now[issue_newest] && written_now[issue_oldest]);
      if (snapshot_count_star >= 4'd2)
        assert (written_now[snapshot_newest] && written_now[snapshot_oldest]);
      for (integer back = 1; back <= 8; back = back + 1)
        if (count_gold >= back)
          assert (written_now[behind[back]]);

      // history writes in the original
      assert (!rst_n || gold_writer_toggle_seen == {take_last[40], take_last[0]});
      for (integer channel = 0; channel < 2; channel = channel + 1) begin
        if (gold_writer_pending_valid[channel])
          assert ((ring_step != 2'd0 || LATE) && gold_writer_pending_wait[2 * channel +: 2] == ring_step - 2'd1);
        if (gold_writer_event_valid[channel])
          assert (ring_step != 2'd1 || LATE);
      end
      if (SPACING) begin
        assert (in_flight == 4'd0 || in_flight == 4'd1 || in_flight == 4'd2 || in_flight == 4'd4 || in_flight == 4'd8);
        for (integer channel = 0; channel < 2; channel = channel + 1)
          if (in_flight[channel] || (in_flight[channel + 2] && ring_step != 2'd1))
            assert (recent_took[channel] && recent_index[channel] == star);
          else if (in_flight[channel + 2])
            assert (LATE && older_took[channel] && older_index[channel] == star);
      end
      for (integer channel = 0; channel < 2; channel = channel + 1) begin
        if (in_flight[channel])
          assert (gold_writer_pending_position[3 * channel +: 3] == position_gold);
        if (in_flight[channel + 2])
          assert (written_now[position_gold]);
      end

      // lane of the original
      assert (gold_lane_lookup_index[6:0] == gold_lane_lookup_step);
      assert (!gold_lane_issue_valid || gold_lane_running);
      if (LATE) begin
        assert (!gold_lane_issue_phase || gold_lane_issue_valid);
        assert (!gold_lane_issue_valid || gold_lane_lookup_index == {1'b0, gold_lane_issue_index} + 8'd1);
      end
    end
  end

  always @* begin
    // result port and the registers that the copies share
    assert (gold_res_valid == gate_res_valid && gold_res_data == gate_res_data);
"""


def wrapper(ports, merged, settings, star):
    inputs = [(n, p) for n, p in ports.items() if p["direction"] == "input"]
    outputs = [(n, p) for n, p in ports.items() if p["direction"] == "output"]
    modelled = ["shared_bank_read_data", "shared_snapshot_position", "shared_snapshot_count"]
    free = [(n, p) for n, p in inputs if n not in modelled]
    lines = ["module proof_top ("]
    lines.append(",\n".join([f"  input [{len(p['bits']) - 1}:0] {n}" for n, p in free]
                            + ["  input [1:0][31:0] free_gold", "  input [1:0][31:0] free_gate",
                               "  input [7:0][31:0] power_up_gold", "  input [7:0][31:0] power_up_gate"]))
    lines.append(");")
    for name, value in settings.items():
        lines.append(f"  localparam {name} = {value};")
    for n, p in outputs:
        lines.append(f"  wire [{len(p['bits']) - 1}:0] gold_{local(n)}, gate_{local(n)};")
    for side in ("gold", "gate"):
        connections = [f".{n}({n})" for n, _ in free]
        connections += [".shared_bank_read_data(data_" + side + ")",
                        ".shared_snapshot_position(snapshot_" + side + "_now)",
                        ".shared_snapshot_count(snapshot_count_now)"]
        connections += [f".{prove.escaped(n)}({side}_{local(n)})" for n, _ in outputs]
        if side == "gate":
            connections += [f".{prove.escaped(n + '.i')}(gold_{local(n)})" for n in merged]
        lines.append(f"  {side} u_{side} (" + ", ".join(connections) + ");")
    declaration = "(* anyconst *) reg [6:0] star;" if star is None else f"localparam [6:0] star = 7'd{star};"
    lines.append(HARNESS.rstrip("\n").replace("STAR", declaration))
    for n in merged:
        lines.append(f"    assert (gold_{local(n)} == gate_{local(n)});")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def run_sby(work, name, options, engine, files, script):
    (work / f"{name}.sby").write_text(f"""[options]
{options if options.startswith("mode") else "mode prove" + chr(10) + options}

[engines]
{engine}

[script]
{script}

[files]
{chr(10).join(str(f) for f in files)}
""")
    return prove.run_sby(work, name, f"{name}.log")[0]


def takes(work, engine, depth, timeout):
    files = " ".join(str(prove.RTL / f) for f in prove.FILES)
    takes = " ".join(f"ring_conc/w:u_break.{w}" for w in prove.TAKES)
    (work / "takes.ys").write_text(f"""
read_slang --ignore-assertions --top ring_conc {files} {prove.HERE / 'cells.sv'}
hierarchy -top ring_conc
proc
flatten
expose -cut ring_conc/w:ring_time
select -set ports ring_conc/o:*
expose {takes}
delete -output @ports
opt_clean -purge
select -assert-none ring_conc/w:clk_core %co:+[CLK] ring_conc/t:* %i
rename ring_conc takes
write_rtlil {work / 'takes.il'}
""")
    result = subprocess.run(["yosys", "-q", "-l", str(work / "takes_prepare.log"), str(work / "takes.ys")],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        return "ERROR"
    ports = json.loads(subprocess.run(
        ["yosys", "-q", "-p", f"read_rtlil {work / 'takes.il'}; write_json -", ], capture_output=True,
        text=True).stdout)["modules"]["takes"]["ports"]
    inputs = [(n, p) for n, p in ports.items() if p["direction"] == "input"]
    top = ["module takes_top ("]
    top.append(",\n".join(f"  input [{len(p['bits']) - 1}:0] {n}" for n, p in inputs))
    top.append(");")
    top.append("  wire cw_toggle, ccw_toggle;")
    top.append("  wire [6:0] cw_index, ccw_index;")
    top.append("  wire [31:0] cw_word, ccw_word;")
    connections = [f".{n}({n})" for n, _ in inputs]
    connections += [f".{prove.escaped('u_break.' + w)}({w.replace('_take', '')})" for w in prove.TAKES]
    top.append("  takes u_takes (" + ", ".join(connections) + ");")
    top.append("""
  // every step is one clk_ring cycle
  reg       cw_last = 1'b0;
  reg       ccw_last = 1'b0;
  reg [1:0] took_last = 2'd0;
  reg [1:0][6:0] index_last = '0;
  wire [1:0] took = {rst_n && ccw_toggle != ccw_last, rst_n && cw_toggle != cw_last};
  wire [1:0][6:0] index = {ccw_index, cw_index};

  always @($global_clock) begin
    cw_last <= cw_toggle;
    ccw_last <= ccw_toggle;
    took_last <= rst_n ? took : 2'd0;
    index_last <= index;
  end

  always @* begin
    assert (!(took[0] && took[1] && index[0] == index[1]));
    for (integer now = 0; now < 2; now = now + 1)
      for (integer before = 0; before < 2; before = before + 1)
        assert (!(took[now] && took_last[before] && index[now] == index_last[before]));
  end
endmodule""")
    (work / "takes_top.sv").write_text("\n".join(top) + "\n")
    return run_sby(work, "takes", f"timeout {timeout}\ndepth {depth}", engine,
                   [work / "takes.il", work / "takes_top.sv"],
                   "read_rtlil takes.il\nread_verilog -sv -formal takes_top.sv\nhierarchy -top takes_top\n"
                   "proc\nflatten\nsetundef -undriven -zero\nsetundef -init -zero")


# The divider, product and correction stages of the second lane take the first lane's next
# value whenever their sources agreed in the previous cycle, and their own otherwise. Both
# are the same function of the same sources, so this changes nothing, and it spares the
# solver from proving the multipliers and the divider equal to themselves. The Yosys check
# in lane() confirms that each stage reads no datapath register outside its sources.
STAGES_SOURCES = (
    [(f"divide_{k}", [f"divide_{w}[{k}]" for w in ("side", "spacing", "remainder", "quotient", "dividend")],
      [f"divide_{w}[{k - 1}]" for w in ("side", "spacing", "remainder", "quotient", "dividend")] if k
      else ["sample_side", "sample_spacing", "sample_distance"]) for k in range(STAGES)]
    + [("product", [f"product_{w}" for w in ("newest", "status", "saturated", "low", "high")],
        [f"divide_{w}[3]" for w in ("side", "spacing", "remainder", "quotient", "dividend")]),
       ("correction", [f"correction_{w}" for w in ("status", "newest", "saturated")] + ["correction"],
        [f"product_{w}" for w in ("newest", "status", "saturated", "low", "high")])])
WIDTHS = {"side": SIDE, "spacing": 12, "remainder": 12, "quotient": 16, "dividend": 16}


def slice_of(name):
    match = re.fullmatch(r"divide_(\w+)\[(\d)\]", name)
    if not match:
        return name, None
    width = WIDTHS[match.group(1)]
    low = width * int(match.group(2))
    return f"divide_{match.group(1)}", f"[{low + width - 1}:{low}]"


def lane(work, engine, depth, timeout, control):
    rtl = prove.RTL / "interp_lane.sv"
    registers = "t:$*dff* %co:+[Q] w:* %i x:* %d"
    (work / "lane.ys").write_text(f"""
read_slang --ignore-assertions --top interp_lane {rtl}
hierarchy -top interp_lane
proc
flatten
opt_clean -purge
select -set registers {registers}
expose @registers
rename interp_lane first
write_rtlil {work / 'first.il'}
write_json {work / 'first.json'}
design -reset
read_slang --ignore-assertions --top interp_lane {rtl}
hierarchy -top interp_lane
proc
flatten
opt_clean -purge
select -set registers {registers}
expose -cut @registers
rename interp_lane second
write_rtlil {work / 'second.il'}
""")
    result = subprocess.run(["yosys", "-q", "-l", str(work / "lane_prepare.log"), str(work / "lane.ys")],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not sources_checked(work, rtl):
        return "ERROR"
    ports = json.loads((work / "first.json").read_text())["modules"]["first"]["ports"]
    inputs = [n for n, p in ports.items() if p["direction"] == "input"]
    outputs = [(n, p) for n, p in ports.items() if p["direction"] == "output"]
    registers = [n for n, _ in outputs if n not in ("issue_taken", "read_request", "read_bank", "read_address")]
    fixed = {"read_data": None, "lane_number": "2'd0", "lane_count": "2'd1"}

    lines = ["module lane_top ("]
    lines.append(",\n".join(f"  input [{len(ports[n]['bits']) - 1}:0] {n}" for n in inputs if n not in fixed)
                 + ",\n  input [1:0][31:0] read_data,\n  input [1:0][31:0] free_data")
    lines.append(");")
    for n, p in outputs:
        lines.append(f"  wire [{len(p['bits']) - 1}:0] gold_lane_{n}, own_lane_{n}" + (f", gate_lane_{n};" if n in registers else ";"))
    lines.append("  wire [1:0][31:0] second_data;")
    lines.append("  for (genvar bank = 0; bank < 2; bank = bank + 1) begin : g_bank")
    agree = "1'b0" if control == "data" else "gold_lane_returned_valid && gold_lane_returned_present && gold_lane_returned_bank == bank"
    lines.append(f"    assign second_data[bank] = {agree} ? read_data[bank] : free_data[bank];")
    lines.append("  end")
    shared = [f".{n}({n})" for n in inputs if n not in fixed] + [f".{n}({v})" for n, v in fixed.items() if v]
    lines.append("  first u_first (" + ", ".join(shared + [".read_data(read_data)"]
                                                  + [f".{n}(gold_lane_{n})" for n, _ in outputs]) + ");")
    lines.append("  second u_second (" + ", ".join(shared + [".read_data(second_data)"]
                                                    + [f".{n}(own_lane_{n})" for n, _ in outputs]
                                                    + [f".{prove.escaped(n + '.i')}(gate_lane_{n})" for n in registers]) + ");")

    # control registers are shared, the entry stages keep their own value
    for n in registers:
        if n not in DATAPATH:
            lines.append(f"  assign gate_lane_{n} = gold_lane_{n};")
    for n in ("newest_word", "newest_distance", "sample_side", "sample_spacing", "sample_distance"):
        lines.append(f"  assign gate_lane_{n} = own_lane_{n};")

    for stage, members, sources in STAGES_SOURCES:
        pairs = []
        for source in sources:
            wire, part = slice_of(source)
            pairs.append(f"gate_lane_{wire}{part or ''} == gold_lane_{wire}{part or ''}")
        lines.append(f"  reg same_{stage} = 1'b0;")
        lines.append(f"  always @($global_clock) same_{stage} <= {' && '.join(pairs)};")
        for member in members:
            wire, part = slice_of(member)
            target = f"gate_lane_{wire}{part or ''}"
            lines.append(f"  assign {target} = same_{stage} ? gold_lane_{wire}{part or ''} : own_lane_{wire}{part or ''};")

    lines.append("""
  // present bit of the word in newest_word
  reg  newest_present = 1'b0;
  wire newest_present_now = rst_n && newest_present;

  always @($global_clock) begin
    if (!rst_n)
      newest_present <= 1'b0;
    else if (gold_lane_returned_valid && !gold_lane_returned_phase)
      newest_present <= gold_lane_returned_present;
  end

  always @* begin
    // pipeline of the first lane
    if (gold_lane_issue_valid && gold_lane_issue_phase) begin
      if (gold_lane_granted_valid && !gold_lane_granted_phase)
        assert (gold_lane_granted_present == gold_lane_issue_present);
      if (gold_lane_returned_valid && !gold_lane_returned_phase)
        assert (gold_lane_returned_present == gold_lane_issue_present);
      if (!(gold_lane_granted_valid && !gold_lane_granted_phase) && !(gold_lane_returned_valid && !gold_lane_returned_phase))
        assert (newest_present_now == gold_lane_issue_present);
    end
    if (gold_lane_granted_valid && gold_lane_granted_phase)
      assert ((gold_lane_returned_valid && !gold_lane_returned_phase && gold_lane_returned_present == gold_lane_granted_present)
              || newest_present_now == gold_lane_granted_present);
    if (gold_lane_returned_valid && gold_lane_returned_phase)
      assert (newest_present_now == gold_lane_returned_present);

    // outputs and control registers
    assert (gold_lane_issue_taken == own_lane_issue_taken && gold_lane_read_request == own_lane_read_request
            && gold_lane_read_bank == own_lane_read_bank && gold_lane_read_address == own_lane_read_address);""")
    for n in registers:
        if n not in DATAPATH:
            lines.append(f"    assert (gold_lane_{n} == own_lane_{n});")
    lines.append("")
    lines.append("    // datapath, while it carries a present submodule")
    lines += datapath_checks()
    lines.append("  end")
    lines.append("endmodule")
    (work / "lane_top.sv").write_text("\n".join(lines) + "\n")
    options = f"timeout {timeout}\ndepth {depth}"
    if control:
        options = "mode bmc\n" + options
    return run_sby(work, "lane", options, engine,
                   [work / "first.il", work / "second.il", work / "lane_top.sv"],
                   "read_rtlil first.il\nread_rtlil second.il\nread_verilog -sv -formal lane_top.sv\n"
                   "hierarchy -top lane_top\nproc\nflatten\nsetundef -undriven -zero\nsetundef -init -zero")


def flip_flops(names):
    patterns = []
    for name in names:
        wire, part = slice_of(name)
        if part:
            stage = name[len(wire):].replace("[", "\\[").replace("]", "\\]")
            patterns += [f"c:$driver${wire}{stage}", f"c:$driver${wire}{stage}.*"]
        else:
            patterns += [f"c:$driver${name}", f"c:$driver${name}.*"]
    return " ".join(patterns) + " %u" * (len(patterns) - 1)


def sources_checked(work, rtl):
    everything = DATAPATH[:5] + [f"divide_{w}[{k}]" for k in range(STAGES) for w in WIDTHS] + DATAPATH[10:]
    lines = [f"read_slang --ignore-assertions --top interp_lane {rtl}", "hierarchy -top interp_lane",
             "proc", "flatten", "opt_clean -purge", "splitnets", "cd interp_lane",
             "select -assert-none t:$*dff* t:$aldff %d t:$dlatch* t:$mem* %u %u"]
    for stage, members, sources in STAGES_SOURCES:
        forbidden = [n for n in everything if n not in sources]
        lines += [f"select -set start {flip_flops(members)}",
                  "select -assert-min 1 @start",
                  "select -set cone @start %ci:+[D,AD,ALOAD] @start %d %ci*:-$aldff",
                  "select -set leaves @cone %ci:+[Q] t:$aldff %i @cone i:* %i %u",
                  f"select -assert-none @leaves {flip_flops(forbidden)} w:read_data %u %i"]
    (work / "sources.ys").write_text("\n".join(lines) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", str(work / "sources.log"), str(work / "sources.ys")],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    return result.returncode == 0


def rotation(work, engine, depth, timeout, control, stars, jobs):
    eco = prove.RTL == prove.ECO_RTL
    (work / "gate" / "rtl").mkdir(parents=True)
    for f in prove.FILES:
        shutil.copy(prove.RTL / f, work / "gate" / "rtl" / f)
    subprocess.run(["patch", "-p1", "-s", "-d", str(work / "gate"), "-i", str(ECO_PATCH if eco else PATCH)], check=True)

    cut = prove.TAKES + ["bank_read_data"] + prove.SNAPSHOT
    exposed = prove.PINS + ["u_writer.count"]
    script = (prove.prepare("gold", prove.RTL, work, cut, exposed, True, KEPT)
              + prove.prepare("gate", work / "gate" / "rtl", work, cut, exposed, True, KEPT))
    (work / "prepare.ys").write_text(script)
    result = subprocess.run(["yosys", "-q", "-l", str(work / "prepare.log"), str(work / "prepare.ys")],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        return {None: "ERROR"}
    gold = json.loads((work / "gold.json").read_text())["modules"]["gold"]["ports"]
    gate = json.loads((work / "gate.json").read_text())["modules"]["gate"]["ports"]
    merged = sorted(n[:-2] for n in gate if n.endswith(".i") and n not in gold)
    own = {n: p for n, p in gate.items() if not (n.endswith(".i") and n[:-2] in merged)}
    if {n: (p["direction"], len(p["bits"])) for n, p in gold.items()} != {n: (p["direction"], len(p["bits"])) for n, p in own.items()}:
        print("the two copies have different ports")
        return {None: "ERROR"}
    if any(n in merged for n in KEPT) or not all(n in gold for n in KEPT):
        print("a register that keeps its own value is shared or missing")
        return {None: "ERROR"}

    settings = {"SPACING": int(control not in ("spacing", "diverge")), "SYMMETRY": int(control != "symmetry"),
                "SLOT_ERROR": "3'd" + str(int(control == "slot")), "CHECKS": int(control != "diverge"),
                "LATE": int(eco)}
    # controls look for a counterexample from the zero start
    options = f"timeout {timeout}\ndepth {depth}"
    if control:
        options = "mode bmc\n" + options

    # on release 1.2 the mutant's write positions power up with any value
    start = "setundef -init -zero"
    if eco:
        start = ("select -set free proof_top/w:u_gate.u_writer.position %ci1:+[Q]\n"
                 "setundef -init -zero proof_top/* @free %d")

    def one(star):
        name = "rotation" if star is None else f"star_{star}"
        top = f"proof_top_{name}.sv"
        (work / top).write_text(wrapper(gold, merged, settings, star))
        return run_sby(work, name, options, engine, [work / "gold.il", work / "gate.il", work / top],
                       f"read_rtlil gold.il\nread_rtlil gate.il\nread_verilog -sv -formal {top}\n"
                       f"hierarchy -top proof_top\nproc\nflatten\nsetundef -undriven -zero\n{start}")

    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        return dict(zip(stars, pool.map(one, stars)))


def main():
    args = sys.argv[1:]
    if not args or args[0].startswith("-"):
        print(__doc__)
        return 2
    out = pathlib.Path(args[0]).resolve()

    def option(name, default):
        return args[args.index(name) + 1] if name in args else default

    if "--rtl" in args:
        prove.RTL = pathlib.Path(option("--rtl", "")).resolve()
    engine = option("--engine", "smtbmc yices")
    timeout = int(option("--timeout", "1800"))
    jobs = min(int(option("--jobs", "4")), 4)
    only = option("--only", None)
    control = option("--control", None)
    star = option("--star", "0" if control else "any")
    if control not in (None, "slot", "spacing", "diverge", "symmetry", "data") or only not in (None, "takes", "lane", "rotation"):
        print(__doc__)
        return 2

    results = []
    for part in ("takes", "lane", "rotation"):
        if only not in (None, part) or (control and part != ("lane" if control == "data" else "rotation")):
            continue
        work = out / (part if control is None else "control_" + control)
        if work.exists():
            shutil.rmtree(work)
        work.mkdir(parents=True)
        started = time.time()
        if part == "takes":
            depth = int(option("--depth", "6"))
            statuses = {None: takes(work, engine, depth, timeout)}
        elif part == "lane":
            depth = int(option("--depth", "24" if control else "2"))
            statuses = {None: lane(work, engine, depth, timeout, control)}
        else:
            first = "4" if prove.RTL == prove.ECO_RTL else "2"
            depth = int(option("--depth", {None: first, "diverge": "40"}.get(control, "24")))
            stars = [None] if star == "any" else list(range(128)) if star == "all" else [int(star)]
            statuses = rotation(work, engine, depth, timeout, control, stars, jobs)
        for key, status in statuses.items():
            if key is not None:
                print(f"  star {key}: {status}")
        overall = "PASS" if all(s == "PASS" for s in statuses.values()) else \
            next((s for s in ("FAIL", "ERROR", "TIMEOUT", "UNKNOWN") if s in statuses.values()), "ERROR")
        print(f"{work.name}: {overall} ({engine}, depth {depth}, {time.time() - started:.0f} s)")
        results.append(overall)
    return 0 if results and all(r == "PASS" for r in results) else 1


if __name__ == "__main__":
    sys.exit(main())
