`timescale 1ns/1ps

module bpu_tb;

  localparam int SITES = 16;
  localparam int LOOP = 0;
  localparam int BIAS = 1;
  localparam int CORRELATED = 2;
  localparam int RANDOM = 3;

  localparam int NATURAL = 0;
  localparam int CORRECT = 1;
  localparam int WRONG = 2;
  localparam int MIXED = 3;

  localparam int PROGRAM_MIXED = 0;
  localparam int PROGRAM_SINGLE = 1;
  localparam int PROGRAM_TRIP8 = 2;
  localparam int PROGRAM_BANK = 3;

  localparam bit [31:0] ID_VALUE = 32'h4250_5503;

  // pins
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  bit side_done;
  int side_offset;
  logic lkp_valid = 1'b0;
  logic [47:0] lkp_pc = '0;
  logic [1:0] lkp_type = '0;
  logic [5:0] lkp_tag = '0;
  logic res_valid = 1'b0;
  logic [5:0] res_tag = '0;
  logic res_taken = 1'b0;
  logic res_mispredict = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;

  wire dut_prd_valid;
  wire dut_prd_taken;
  wire [9:0] dut_prd_conf;
  wire [5:0] dut_prd_tag;
  wire dut_cfg_ack;
  wire [31:0] dut_cfg_rdata;
  wire [8:0] dut_scan_out;

  wire ref_prd_valid;
  wire ref_prd_taken;
  wire [9:0] ref_prd_conf;
  wire [5:0] ref_prd_tag;
  wire ref_cfg_ack;
  wire [31:0] ref_cfg_rdata;
  wire [8:0] ref_scan_out;

  bpu dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .lkp_valid(lkp_valid),
    .lkp_pc(lkp_pc),
    .lkp_type(lkp_type),
    .lkp_tag(lkp_tag),
    .res_valid(res_valid),
    .res_tag(res_tag),
    .res_taken(res_taken),
    .res_mispredict(res_mispredict),
    .prd_valid(dut_prd_valid),
    .prd_taken(dut_prd_taken),
    .prd_conf(dut_prd_conf),
    .prd_tag(dut_prd_tag),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(dut_cfg_ack),
    .cfg_rdata(dut_cfg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(dut_scan_out)
  );

  bpu_ref ref_model (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .lkp_valid(lkp_valid),
    .lkp_pc(lkp_pc),
    .lkp_type(lkp_type),
    .lkp_tag(lkp_tag),
    .res_valid(res_valid),
    .res_tag(res_tag),
    .res_taken(res_taken),
    .res_mispredict(res_mispredict),
    .prd_valid(ref_prd_valid),
    .prd_taken(ref_prd_taken),
    .prd_conf(ref_prd_conf),
    .prd_tag(ref_prd_tag),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(ref_cfg_ack),
    .cfg_rdata(ref_cfg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(ref_scan_out)
  );

  // run settings
  longint cycle = 0;
  string test_name = "workload";
  int seed = 1;
  int seeds = 1;
  real period_ns = 1.25;
  real cfg_offset_ns = 0.3;
  bit setup_done = 1'b0;

  // clk cycles that stand for a time, derived from the clk period and the 10 ns of cfg_clk
  localparam longint CFG_NOMINAL_PS = 10000;
  localparam real REQUEST_DELAY_NS = 0.3;
  longint period_ps;
  int cfg_cycles;
  longint cfg_period_ps;
  longint watchdog_cycles;
  int transfer_cycles;

  // cfg_clk takes the whole number of clk periods nearest 10 ns, so that its phase against clk stays where it is set
  task automatic derive_counts();
    period_ps = longint'(period_ns * 1000.0);
    cfg_cycles = int'((CFG_NOMINAL_PS + period_ps / 2) / period_ps);
    if (cfg_cycles < 1)
      cfg_cycles = 1;
    cfg_period_ps = cfg_cycles * period_ps;

    // 60,000 cycles or 75 us, whichever is longer, since register transfers take more cycles at a faster clk
    watchdog_cycles = (75_000_000 + period_ps - 1) / period_ps;
    if (watchdog_cycles < 60000)
      watchdog_cycles = 60000;

    // a register transfer, up to the fall of its acknowledge, takes about five and a half cfg_clk periods
    transfer_cycles = (11 * cfg_cycles + 1) / 2;
  endtask

  // random streams, one for each process so that both simulators draw alike
  bit [31:0] rng_fetch = 32'h1;
  bit [31:0] rng_main = 32'h2;
  bit [31:0] rng_cfg = 32'h3;
  bit [31:0] rng_scan = 32'h4;

  function automatic bit [31:0] next_random(inout bit [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int fetch_range(int low, int high);
    bit [31:0] value;
    value = next_random(rng_fetch);
    return low + int'(value % (high - low + 1));
  endfunction

  function automatic bit fetch_chance(int percent);
    bit [31:0] value;
    value = next_random(rng_fetch);
    return int'(value % 100) < percent;
  endfunction

  function automatic int main_range(int low, int high);
    bit [31:0] value;
    value = next_random(rng_main);
    return low + int'(value % (high - low + 1));
  endfunction

  // failures
  task automatic fail(input string message);
    $display("BENCH FAIL at %0t, cycle %0d: %s", $time, cycle, message);
    $fatal(1, "bench check failed");
  endtask

  // clocks
  // both halves are whole picoseconds, because a rounded half period would let cfg_clk drift against clk
  initial begin
    longint low_ps;
    wait (setup_done);
    low_ps = period_ps / 2;
    forever begin
      #(real'(low_ps) / 1000.0) clk = 1'b1;
      #(real'(period_ps - low_ps) / 1000.0) clk = 1'b0;
    end
  end

  // in test=regport_phase the offset grows by a fixed step in every cfg_clk cycle, so that cfg_clk runs at k clk
  // periods plus the step and its edges drift through the clk period. Offsets that would put a cfg_clk edge within
  // a few picoseconds of a clk edge are skipped, because the order of two edges at one time is the simulator's.
  localparam longint DRIFT_STEP_PS = 37;
  localparam longint EDGE_GUARD_PS = 4;
  bit cfg_drift = 1'b0;
  longint drift_offset_ps = 0;
  longint cfg_last_rise_ps = 0;

  function automatic longint clk_edge_distance(input longint at_ps);
    longint residue;
    longint to_fall;
    longint to_rise;
    residue = at_ps % period_ps;
    to_fall = residue < period_ps - residue ? residue : period_ps - residue;
    to_rise = residue > period_ps / 2 ? residue - period_ps / 2 : period_ps / 2 - residue;
    return to_fall < to_rise ? to_fall : to_rise;
  endfunction

  function automatic longint next_drift_offset(input longint offset, input longint high_ps);
    longint next;
    next = offset;
    do
      next = (next + DRIFT_STEP_PS) % period_ps;
    while (clk_edge_distance(next) < EDGE_GUARD_PS || clk_edge_distance(next + high_ps) < EDGE_GUARD_PS);
    return next;
  endfunction

  // cfg_clk rises where its offset against the clk period says, so a new offset sweeps the phase
  // the generator keeps its own time, since $realtime after fractional delays is not exact in every simulator
  initial begin
    longint now_ps;
    longint offset_ps;
    longint rise_ps;
    longint high_ps;
    now_ps = 0;
    wait (setup_done);
    high_ps = cfg_period_ps / 2;
    forever begin
      if (cfg_drift) begin
        drift_offset_ps = next_drift_offset(drift_offset_ps, high_ps);
        offset_ps = drift_offset_ps;
      end else begin
        offset_ps = longint'(cfg_offset_ns * 1000.0);
      end
      rise_ps = ((now_ps + cfg_period_ps - high_ps - offset_ps + period_ps - 1) / period_ps) * period_ps + offset_ps;
      #(real'(rise_ps - now_ps) / 1000.0) cfg_clk = 1'b1;
      cfg_last_rise_ps = rise_ps;
      #(real'(high_ps) / 1000.0) cfg_clk = 1'b0;
      now_ps = rise_ps + high_ps;
    end
  end

  // watchdog
  initial begin
    wait (setup_done);
    while (cycle < watchdog_cycles)
      @(posedge clk);
    fail($sformatf("watchdog: run %s did not finish within %0d cycles", test_name, watchdog_cycles));
  end

  // reset edges as each domain samples them
  int rst_low_edges = 0;
  int rst_high_edges = 0;
  int cfg_low_edges = 0;
  int cfg_high_edges = 0;
  bit compare_clk_on = 1'b0;
  bit first_reset_seen = 1'b0;
  bit compare_cfg_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      rst_low_edges = rst_low_edges + 1;
      rst_high_edges = 0;
    end else begin
      rst_high_edges = rst_high_edges + 1;
      rst_low_edges = 0;
    end
    if (rst_low_edges >= 3)
      first_reset_seen = 1'b1;
    if (rst_low_edges >= 4)
      compare_clk_on = 1'b1;
  end

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_low_edges = cfg_low_edges + 1;
      cfg_high_edges = 0;
    end else begin
      cfg_high_edges = cfg_high_edges + 1;
      cfg_low_edges = 0;
    end
    if (cfg_low_edges >= 4)
      compare_cfg_on = 1'b1;
  end

  // model against design, every output in every cycle of both clocks
  function automatic string output_text(bit from_model);
    if (from_model)
      return $sformatf("prd_valid %b prd_taken %b prd_conf %0d prd_tag %0d cfg_ack %b cfg_rdata %h scan_out %b",
                       ref_prd_valid, ref_prd_taken, ref_prd_conf, ref_prd_tag, ref_cfg_ack, ref_cfg_rdata, ref_scan_out);
    return $sformatf("prd_valid %b prd_taken %b prd_conf %0d prd_tag %0d cfg_ack %b cfg_rdata %h scan_out %b",
                     dut_prd_valid, dut_prd_taken, dut_prd_conf, dut_prd_tag, dut_cfg_ack, dut_cfg_rdata, dut_scan_out);
  endfunction

  task automatic compare_outputs(input string clock_name);
    string name;
    name = "";
    if (compare_clk_on) begin
      if (dut_prd_valid !== ref_prd_valid)
        name = "prd_valid";
      else if (dut_prd_taken !== ref_prd_taken)
        name = "prd_taken";
      else if (dut_prd_conf !== ref_prd_conf)
        name = "prd_conf";
      else if (dut_prd_tag !== ref_prd_tag)
        name = "prd_tag";
      else if (dut_scan_out[7:0] !== ref_scan_out[7:0])
        name = "scan_out[7:0]";
    end
    if (compare_cfg_on && name == "") begin
      if (dut_cfg_ack !== ref_cfg_ack)
        name = "cfg_ack";
      else if (dut_cfg_rdata !== ref_cfg_rdata)
        name = "cfg_rdata";
      else if (dut_scan_out[8] !== ref_scan_out[8])
        name = "scan_out[8]";
    end
    if (name != "") begin
      $display("design: %s", output_text(1'b0));
      $display("model:  %s", output_text(1'b1));
      fail($sformatf("%s differs between design and model (run %s, %s falling edge)", name, test_name, clock_name));
    end
  endtask

  always @(negedge cfg_clk)
    if (setup_done)
      compare_outputs("cfg_clk");

  // scan_in at random on each clock, from a stream of its own so that no other draw moves
  // The interface ignores scan_in in functional mode, and scan_out stays at 0 there, as the RTL ties it and the
  // chains reach it through a gate with scan_en.
  task automatic drive_scan_in(input bit cfg_side);
    bit [31:0] value;
    value = next_random(rng_scan);
    if (cfg_side)
      scan_in[8] = value[8];
    else
      scan_in[7:0] = value[7:0];
  endtask

  task automatic check_scan_out(input bit cfg_side);
    if (test_mode || scan_en)
      return;
    if (!cfg_side && compare_clk_on && ref_scan_out[7:0] !== 8'd0)
      fail($sformatf("scan_out[7:0] is %b in functional mode, scan_in[7:0] %b", ref_scan_out[7:0], scan_in[7:0]));
    if (cfg_side && compare_cfg_on && ref_scan_out[8] !== 1'b0)
      fail($sformatf("scan_out[8] is %b in functional mode, scan_in[8] %b", ref_scan_out[8], scan_in[8]));
  endtask

  always @(negedge cfg_clk)
    if (setup_done) begin
      check_scan_out(1'b1);
      drive_scan_in(1'b1);
    end

  // large-table RAM pins against the model's access at each clk edge
  bit memories_found = 1'b0;
  longint memory_edges [4][2];
  longint lookup_reads_checked = 0;
  longint train_reads_checked = 0;
  longint train_writes_checked = 0;
  longint walk_writes_checked = 0;
  longint walk_lookup_rows = 0;

  function automatic string access_name(input int kind);
    case (kind)
      1: return "the reset walk";
      2: return "a lookup";
      3: return "a training read";
      4: return "a training write";
      default: return "no access";
    endcase
  endfunction

  task automatic check_memories();
    int kind;
    logic expect_enable;
    logic expect_write;
    logic [7:0] expect_row;
    logic [63:0] expect_data;
    logic enable;
    logic write;
    logic [7:0] row;
    logic [63:0] data;

    if (!memories_found) begin
      for (int t = 0; t < 4; t++)
        for (int b = 0; b < 2; b++) begin
          if (macro_pins::instances[t][b] != 1)
            fail($sformatf("%0d RAM models found for bank %0d of large table %0d", macro_pins::instances[t][b], b, t));
          memory_edges[t][b] = macro_pins::edges[t][b];
        end
      memories_found = 1'b1;
      return;
    end

    for (int t = 0; t < 4; t++)
      for (int b = 0; b < 2; b++) begin
        if (macro_pins::edges[t][b] != memory_edges[t][b] + 1)
          fail($sformatf("the RAM of bank %0d of large table %0d saw %0d clock edges in one clk cycle",
                         b, t, macro_pins::edges[t][b] - memory_edges[t][b]));
        memory_edges[t][b] = macro_pins::edges[t][b];
        if (!compare_clk_on)
          continue;

        kind = 0;
        expect_enable = 1'b0;
        expect_write = 1'b0;
        expect_row = '0;
        expect_data = '0;
        if (ref_model.walk_access === 1'b1) begin
          kind = 1;
          expect_enable = 1'b1;
          expect_write = 1'b1;
          expect_row = ref_model.walk_row;
        end else if (ref_model.lookup_access === 1'b1) begin
          kind = 2;
          expect_enable = ref_model.lookup_access_index[t][3] === 1'(b);
          expect_row = ref_model.lookup_access_index[t][11:4];
        end else if (ref_model.train_read_access[t] === 1'b1) begin
          kind = 3;
          expect_enable = 1'b1;
          expect_row = ref_model.train_access_row[t];
        end else if (ref_model.train_write_access[t] === 1'b1) begin
          kind = 4;
          expect_enable = 1'b1;
          expect_write = 1'b1;
          expect_row = ref_model.train_access_row[t];
          for (int lane = 0; lane < 8; lane++)
            expect_data[8*lane +: 8] = ref_model.train_write_weights[t][8*b + lane];
        end

        enable = macro_pins::enable[t][b];
        write = macro_pins::write[t][b];
        row = macro_pins::address[t][b];
        data = macro_pins::write_data[t][b];

        // the walk may start at any row until the domain has once been out of reset
        if (kind == 1 && ref_model.walk_row_known !== 1'b1)
          expect_row = row;

        // A lookup still in its cycle 1 in the first reset cycle gives the design's RAM address, so the walk
        // writes zero at that row and reaches its own row again after 256 cycles. This departs from the
        // specification, which gives the walk's row in every reset cycle, and is counted and reported.
        if (kind == 1 && ref_model.lookup_access === 1'b1 && row !== expect_row
            && row === ref_model.lookup_access_index[t][11:4]) begin
          expect_row = row;
          if (t == 0 && b == 0)
            walk_lookup_rows++;
        end

        if (enable !== expect_enable || (expect_enable && (write !== expect_write || row !== expect_row)))
          fail($sformatf("bank %0d of large table %0d: enable %b write %b row %0d at the RAM pins, where %s gives enable %b write %b row %0d",
                         b, t, enable, write, row, access_name(kind), expect_enable, expect_write, expect_row));
        if (expect_write && data !== expect_data)
          fail($sformatf("bank %0d of large table %0d: %s writes %h at row %0d, where the model gives %h",
                         b, t, access_name(kind), data, row, expect_data));
        case (expect_enable ? kind : 0)
          1: walk_writes_checked++;
          2: lookup_reads_checked++;
          3: train_reads_checked++;
          4: train_writes_checked++;
          default: ;
        endcase
      end
  endtask

  // synthetic program
  logic [47:0] site_pc [SITES];
  logic [1:0] site_type [SITES];
  int site_kind [SITES];
  int site_param [SITES];
  int site_next_taken [SITES];
  int site_next_not [SITES];
  int program_kind = PROGRAM_MIXED;

  int program_site = 0;
  int program_iter [SITES];
  logic [15:0] program_history = '0;

  function automatic logic [47:0] random_pc();
    logic [47:0] pc;
    pc[47:32] = next_random(rng_main);
    pc[31:0] = next_random(rng_main);
    pc[1:0] = 2'b00;
    return pc;
  endfunction

  task automatic set_site(input int index, input int kind, input int param, input bit backward,
                          input int next_taken, input int next_not);
    site_pc[index] = random_pc();
    site_type[index] = {main_range(0, 1) == 1, backward};
    site_kind[index] = kind;
    site_param[index] = param;
    site_next_taken[index] = next_taken;
    site_next_not[index] = next_not;
  endtask

  task automatic build_program(input int kind);
    program_kind = kind;
    for (int i = 0; i < SITES; i++) begin
      set_site(i, RANDOM, 0, 1'b0, 0, 0);
      program_iter[i] = 0;
    end
    case (kind)
      PROGRAM_SINGLE: begin
        set_site(0, LOOP, 400, 1'b1, 0, 0);
      end
      PROGRAM_TRIP8: begin
        set_site(0, BIAS, 10, 1'b0, 1, 1);
        set_site(1, LOOP, 8, 1'b1, 0, 2);
        set_site(2, CORRELATED, 32'h1_0002, 1'b0, 3, 3);
        set_site(3, LOOP, 8, 1'b1, 3, 4);
        set_site(4, RANDOM, 0, 1'b0, 0, 0);
      end
      PROGRAM_BANK: begin
        set_site(0, LOOP, 1000, 1'b1, 0, 0);
        set_site(1, BIAS, 50, 1'b0, 0, 0);
        set_site(2, BIAS, 50, 1'b0, 0, 0);
        site_pc[2] = site_pc[1] ^ (48'h1 << 33);
        site_type[2] = site_type[1];
      end
      default: begin
        set_site(0, BIAS, 90, 1'b0, 1, 1);
        set_site(1, CORRELATED, 32'h0_0001, 1'b0, 2, 2);
        set_site(2, RANDOM, 0, 1'b0, 3, 3);
        set_site(3, LOOP, main_range(2, 6), 1'b1, 2, 4);
        set_site(4, BIAS, 15, 1'b0, 5, 5);
        set_site(5, LOOP, main_range(3, 12), 1'b1, 5, 6);
        set_site(6, CORRELATED, 32'h1_0012, 1'b0, 7, 7);
        set_site(7, LOOP, main_range(2, 4), 1'b1, 0, 8);
        set_site(8, BIAS, 70, 1'b1, 9, 9);
        set_site(9, RANDOM, 0, 1'b0, 10, 10);
        set_site(10, CORRELATED, 32'h0_0204, 1'b0, 0, 0);
      end
    endcase
    program_site = 0;
    program_history = '0;
  endtask

  function automatic bit site_outcome(int site);
    bit [31:0] value;
    case (site_kind[site])
      LOOP:
        return program_iter[site] < site_param[site] - 1;
      BIAS: begin
        value = next_random(rng_fetch);
        return int'(value % 100) < site_param[site];
      end
      CORRELATED:
        return (^(program_history & site_param[site][15:0])) ^ site_param[site][16];
      default: begin
        value = next_random(rng_fetch);
        return value[7];
      end
    endcase
  endfunction

  // knobs of the fetch and branch unit models
  bit fetch_on = 1'b0;
  int bubble_percent = 0;
  int bubble_every = 0;
  int bubble_phase = 0;
  int fetch_budget = -1;
  bit resolve_on = 1'b1;
  int delay_min = 0;
  int delay_max = 8;
  int long_percent = 0;
  int long_max = 120;
  int late_percent = 0;
  int force_mode = NATURAL;
  int wrong_percent = 30;
  bit junk_inputs = 1'b1;
  bit junk_in_reset = 1'b0;
  bit [63:0] hold_mask = '0;
  int insert_site = -1;
  int insert_count = 0;

  // directed lookups, which replace the program's PCs and outcomes while the sequence is on
  localparam int SEQUENCE_MAX = 512;
  bit sequence_on = 1'b0;
  int sequence_length = 0;
  int sequence_next = 0;
  logic [47:0] sequence_pc [SEQUENCE_MAX];
  bit sequence_taken [SEQUENCE_MAX];
  int sequence_position [SEQUENCE_MAX];
  int before_sequence [64];
  bit [15:0] positions_seen = '0;

  // live branches, one for each tag
  bit busy [64];
  longint free_cycle [64];
  longint branch_seq [64];
  longint branch_cycle [64];
  bit branch_outcome [64];
  bit branch_pred [64];
  bit branch_delivered [64];
  longint branch_plan [64];
  bit branch_held [64];
  int branch_force [64];
  int branch_site [64];
  longint branch_hash_head [64];
  longint branch_push_head [64];
  bit branch_pushed [64];
  int before_site [64];
  int before_iter [64][SITES];
  logic [15:0] before_history [64];
  int after_taken [64];
  int after_not [64];

  // resolved branches whose window the trainer may still read
  bit candidate [64];
  longint candidate_seq [64];
  longint candidate_hash [64];

  // squashed branches that may still see a late resolve
  bit late_valid [64];
  int late_tag [64];
  longint late_seq [64];
  longint late_cycle [64];
  bit late_outcome [64];
  bit late_pred [64];
  bit late_delivered [64];
  longint late_deadline [64];
  longint late_repair [64];

  // a late resolve just presented, checked against the model's tag state in the next cycle
  bit late_check = 1'b0;
  int late_check_tag = 0;
  longint late_ignored = 0;
  bit [7:0] late_distances = '0;

  // the model's retire pointer and its tag's state at the last step, and the tags that a repair must clear
  bit retire_sampled = 1'b0;
  logic [5:0] retire_last = '0;
  bit retire_last_resolved = 1'b0;
  bit retire_last_reused = 1'b0;
  bit squash_check = 1'b0;
  bit [63:0] squash_tags = '0;
  int squash_repair_tag = 0;
  longint squash_checks = 0;
  longint retire_steps = 0;

  // trainer starts seen in the model
  bit started_watch = 1'b0;
  int started_count = 0;
  int started_tag [64];

  // lookups in the pipeline, by the cycle in which they were presented
  bit pipe_valid [8];
  int pipe_tag [8];
  longint pipe_seq [8];
  longint pipe_cycle [8];
  bit pipe_squashed [8];
  bit pipe_delivered [8];

  // manual resolve, written on a rising edge and taken at the next falling edge
  bit manual_valid = 1'b0;
  int manual_tag = 0;
  int manual_mode = NATURAL;

  longint seq = 0;
  int next_tag = 0;
  int rule_tag = 0;
  bit models_live = 1'b0;
  bit expect_on = 1'b0;
  longint head = 0;
  bit restore_pending = 1'b0;
  longint restore_cycle = 0;
  longint restore_push = 0;
  longint window_max = 0;
  longint window_reads = 0;
  longint repairs_applied = 0;

  // bench counts
  longint stalls = 0;
  longint lookups_presented = 0;
  longint predictions_seen = 0;
  longint resolves_accepted = 0;
  longint late_resolves = 0;
  longint repairs_seen = 0;
  longint loop_exit_misses = 0;
  bit window_on = 1'b0;
  longint window_predictions = 0;
  longint window_stalls = 0;
  longint window_cycles = 0;
  int latency_max = 0;
  int latency_min = 1000;

  // shadow registers, held exact only while the bench itself changes them
  bit [31:0] shadow_control = 32'h1;
  bit [31:0] shadow_threshold = 32'h18;
  bit [31:0] shadow_lookups = 0;
  bit [31:0] shadow_repairs = 0;
  bit shadow_counts_valid = 1'b1;

  // PREDICT_DISABLE as the prediction pins must show it, from the CONTROL writes that the model performs
  bit disable_expected = 1'b0;
  bit disable_pending = 1'b0;
  bit disable_next = 1'b0;
  longint disable_apply_cycle = 0;
  bit edge_watch = 1'b0;
  longint edge_write_cycle = 0;
  bit edge_before_taken = 1'b0;
  int disable_set_shown = 0;
  int disable_clear_shown = 0;
  bit edge_report = 1'b0;
  longint disabled_repairs = 0;

  // TRAIN_MISPREDICT_ONLY and THRESHOLD as the record must take them at the prediction, and TRAIN_ENABLE as the
  // resolves must see it, all from the register writes that the model performs
  bit mispredict_only_expected = 1'b0;
  bit mispredict_only_next = 1'b0;
  bit train_expected = 1'b1;
  bit train_next = 1'b1;
  bit train_pending = 1'b0;
  longint train_apply_cycle = 0;
  bit [9:0] threshold_expected = 10'd24;
  bit [9:0] threshold_next = 10'd24;
  bit threshold_pending = 1'b0;
  longint threshold_apply_cycle = 0;
  bit control_write_seen = 1'b0;
  longint control_write_cycle = 0;
  bit [2:0] control_write_value = 3'd0;
  longint flags_checked = 0;
  longint pendings_checked = 0;

  // the low-confidence flag of each branch's record, its confidence, and TRAIN_ENABLE at its resolve
  bit branch_flag [64];
  bit branch_flag_known [64];
  int branch_conf [64];
  bit branch_resolve_train [64];

  // the pending state that an accepted resolve must leave, checked in the next cycle
  bit pending_check = 1'b0;
  int pending_check_tag = 0;
  bit pending_check_value = 1'b0;

  // the sum in cycle 5, delivered in the next cycle, and the direction of the last repair
  bit stage5_seen = 1'b0;
  bit stage5_taken = 1'b0;
  bit stage5_push = 1'b0;
  bit restore_direction = 1'b0;
  bit history_check = 1'b0;
  longint history_check_cycle = 0;
  bit history_check_direction = 1'b0;

  task automatic reset_models();
    for (int t = 0; t < 64; t++) begin
      busy[t] = 1'b0;
      free_cycle[t] = 0;
      candidate[t] = 1'b0;
      late_valid[t] = 1'b0;
      branch_held[t] = 1'b0;
    end
    for (int i = 0; i < 8; i++) begin
      pipe_valid[i] = 1'b0;
      pipe_squashed[i] = 1'b0;
      pipe_delivered[i] = 1'b0;
    end
    manual_valid = 1'b0;
    late_check = 1'b0;
    next_tag = 0;
    rule_tag = 0;
    head = 0;
    restore_pending = 1'b0;
    program_site = 0;
    program_history = '0;
    for (int i = 0; i < SITES; i++)
      program_iter[i] = 0;
    shadow_control = 32'h1;
    shadow_threshold = 32'h18;
    shadow_lookups = 0;
    shadow_repairs = 0;
    shadow_counts_valid = 1'b1;
    models_live = 1'b0;
  endtask

  // a clk reset clears PREDICT_DISABLE and every write still on its way to the pins
  task automatic reset_disable_checks();
    disable_expected = 1'b0;
    disable_pending = 1'b0;
    edge_watch = 1'b0;
    stage5_seen = 1'b0;
    history_check = 1'b0;
    mispredict_only_expected = 1'b0;
    train_expected = 1'b1;
    train_pending = 1'b0;
    threshold_expected = 10'd24;
    threshold_pending = 1'b0;
    pending_check = 1'b0;
  endtask

  task automatic drive_idle();
    bit [31:0] value;
    lkp_valid = 1'b0;
    res_valid = 1'b0;
    if (junk_inputs) begin
      value = next_random(rng_fetch);
      lkp_pc[47:32] = value[15:0];
      lkp_type = value[17:16];
      lkp_tag = value[23:18];
      res_tag = value[29:24];
      res_taken = value[30];
      res_mispredict = value[31];
      value = next_random(rng_fetch);
      lkp_pc[31:0] = value;
    end
  endtask

  // predictions seen at the pins against the lookups presented six cycles before
  task automatic observe();
    int slot;
    int found;
    longint found_cycle;
    slot = int'((cycle - 6) & 7);
    if (pipe_valid[slot] && pipe_cycle[slot] == cycle - 6) begin
      if (ref_prd_valid !== 1'b1 || ref_prd_tag !== 6'(pipe_tag[slot]))
        fail($sformatf("expected the prediction of tag %0d presented in cycle %0d, got prd_valid %b prd_tag %0d",
                       pipe_tag[slot], pipe_cycle[slot], ref_prd_valid, ref_prd_tag));
    end else if (expect_on) begin
      if (ref_prd_valid !== 1'b0 || ref_prd_taken !== 1'b0 || ref_prd_conf !== 10'd0 || ref_prd_tag !== 6'd0)
        fail($sformatf("prediction outputs not 0 in a cycle without a prediction: %s", output_text(1'b1)));
    end
    if (ref_prd_valid !== 1'b1 || !models_live)
      return;

    // the oldest outstanding lookup of this tag gives the measured latency
    found = -1;
    found_cycle = 0;
    for (int i = 0; i < 8; i++)
      if (pipe_valid[i] && !pipe_delivered[i] && pipe_tag[i] == int'(ref_prd_tag) && (found < 0 || pipe_cycle[i] < found_cycle)) begin
        found = i;
        found_cycle = pipe_cycle[i];
      end
    if (found < 0)
      fail($sformatf("prediction of tag %0d without a lookup", ref_prd_tag));
    pipe_delivered[found] = 1'b1;
    predictions_seen++;
    if (window_on) begin
      window_predictions++;
      if (int'(cycle - found_cycle) > latency_max)
        latency_max = int'(cycle - found_cycle);
      if (int'(cycle - found_cycle) < latency_min)
        latency_min = int'(cycle - found_cycle);
    end

    if (busy[ref_prd_tag] && branch_seq[ref_prd_tag] == pipe_seq[found]) begin
      branch_pred[ref_prd_tag] = ref_prd_taken;
      branch_conf[ref_prd_tag] = int'(ref_prd_conf);
      branch_delivered[ref_prd_tag] = 1'b1;
      if (sequence_on && sequence_position[before_sequence[ref_prd_tag]] >= 0) begin
        if (int'(ref_model.record_position[ref_prd_tag]) != sequence_position[before_sequence[ref_prd_tag]])
          fail($sformatf("tag %0d at recency position %0d in the model, where the sequence places it at %0d",
                         ref_prd_tag, ref_model.record_position[ref_prd_tag], sequence_position[before_sequence[ref_prd_tag]]));
        positions_seen[sequence_position[before_sequence[ref_prd_tag]]] = 1'b1;
      end
    end else begin
      for (int i = 0; i < 64; i++)
        if (late_valid[i] && late_seq[i] == pipe_seq[found]) begin
          late_pred[i] = ref_prd_taken;
          late_delivered[i] = 1'b1;
        end
    end
  endtask

  // a CONTROL write performed in cycle W gates every prediction delivered from W + 2 on
  task automatic check_predict_disable();
    int slot;
    bit delivered_taken;
    bit flag;

    if (disable_pending && cycle == disable_apply_cycle) begin
      disable_pending = 1'b0;
      disable_expected = disable_next;
      mispredict_only_expected = mispredict_only_next;
    end
    if (train_pending && cycle == train_apply_cycle) begin
      train_pending = 1'b0;
      train_expected = train_next;
    end
    if (threshold_pending && cycle == threshold_apply_cycle) begin
      threshold_pending = 1'b0;
      threshold_expected = threshold_next;
    end

    // delivered direction against the sign of the sum in cycle 5 and the bench's own PREDICT_DISABLE
    delivered_taken = stage5_taken && !disable_expected;
    if (ref_prd_valid === 1'b1 && stage5_seen) begin
      if (ref_prd_taken !== delivered_taken)
        fail($sformatf("prd_taken %b for tag %0d, where the sum gives %b and PREDICT_DISABLE is %b",
                       ref_prd_taken, ref_prd_tag, stage5_taken, disable_expected));
      if (stage5_push && ref_model.repair_applied !== 1'b1 && ref_model.global_history[0] !== ref_prd_taken)
        fail($sformatf("the history took %b for tag %0d, delivered as %b",
                       ref_model.global_history[0], ref_prd_tag, ref_prd_taken));

      // the record's flag from the delivered confidence, THRESHOLD and TRAIN_MISPREDICT_ONLY of the prediction
      if (stage5_push) begin
        flag = int'(ref_prd_conf) < int'(threshold_expected) && !mispredict_only_expected;
        if (ref_model.record_low_confidence[ref_prd_tag] !== flag)
          fail($sformatf("the record of tag %0d keeps low confidence %b, where prd_conf %0d, THRESHOLD %0d and TRAIN_MISPREDICT_ONLY %b give %b",
                         ref_prd_tag, ref_model.record_low_confidence[ref_prd_tag], ref_prd_conf, threshold_expected,
                         mispredict_only_expected, flag));
        branch_flag[ref_prd_tag] = flag;
        branch_flag_known[ref_prd_tag] = 1'b1;
        flags_checked++;
      end
    end
    if (history_check && cycle == history_check_cycle) begin
      history_check = 1'b0;
      if (ref_model.repair_applied !== 1'b1 || ref_model.global_history[0] !== history_check_direction)
        fail($sformatf("a repair left %b as the newest history bit, the resolve gave %b",
                       ref_model.global_history[0], history_check_direction));
    end

    // the edge is shown when the predictions delivered in W + 1 and W + 2 both have a sum that is not negative
    if (edge_watch && cycle == edge_write_cycle + 1)
      edge_before_taken = ref_prd_valid === 1'b1 && stage5_seen && stage5_taken;
    if (edge_watch && cycle == edge_write_cycle + 2) begin
      edge_watch = 1'b0;
      slot = int'((cycle - 6) & 7);
      if (edge_before_taken && ref_prd_valid === 1'b1 && stage5_seen && stage5_taken) begin
        if (!pipe_valid[slot] || pipe_cycle[slot] != edge_write_cycle - 4 || ref_prd_tag !== 6'(pipe_tag[slot]))
          fail($sformatf("the prediction in cycle %0d is not that of the lookup presented in cycle %0d",
                         cycle, edge_write_cycle - 4));
        if (disable_expected)
          disable_set_shown++;
        else
          disable_clear_shown++;
        if (edge_report)
          $display("PREDICT_DISABLE %0d written in cycle %0d: first prediction changed is tag %0d, presented in cycle %0d",
                   disable_expected, edge_write_cycle, pipe_tag[slot], edge_write_cycle - 4);
      end
    end

    // a CONTROL write performed by the model in this cycle
    if (ref_model.request_sync_2 === 1'b1 && ref_model.acknowledge === 1'b0 && ref_model.hold_we === 1'b1
        && ref_model.hold_addr === 8'h01) begin
      if (disable_pending)
        fail("two CONTROL writes within two cycles");
      disable_pending = 1'b1;
      disable_next = ref_model.hold_wdata[1];
      disable_apply_cycle = cycle + 2;
      edge_watch = ref_model.hold_wdata[1] !== disable_expected;
      edge_write_cycle = cycle;
      mispredict_only_next = ref_model.hold_wdata[2];
      train_next = ref_model.hold_wdata[0];
      train_pending = 1'b1;
      train_apply_cycle = cycle + 1;
      control_write_seen = 1'b1;
      control_write_cycle = cycle;
      control_write_value = ref_model.hold_wdata[2:0];
    end
    if (ref_model.request_sync_2 === 1'b1 && ref_model.acknowledge === 1'b0 && ref_model.hold_we === 1'b1
        && ref_model.hold_addr === 8'h02) begin
      threshold_pending = 1'b1;
      threshold_next = ref_model.hold_wdata[9:0];
      threshold_apply_cycle = cycle + 2;
    end

    stage5_seen = 1'b1;
    stage5_taken = ref_model.s5_valid === 1'b1 && ref_model.s5_sum[11] === 1'b0;
    stage5_push = ref_model.s5_valid === 1'b1 && ref_model.s5_live === 1'b1;
  endtask

  // squash everything younger than the repaired branch
  task automatic squash_younger(input int tag, input bit taken);
    longint old_seq;
    int free_slot;
    int site;
    old_seq = branch_seq[tag];
    squash_tags = '0;
    for (int t = 0; t < 64; t++) begin
      if ((busy[t] && branch_seq[t] > old_seq) || (candidate[t] && candidate_seq[t] > old_seq))
        squash_tags[t] = 1'b1;
      if (busy[t] && branch_seq[t] > old_seq) begin
        busy[t] = 1'b0;
        free_cycle[t] = cycle + 1;
        if (branch_held[t] || (late_percent > 0 && fetch_chance(late_percent))) begin
          free_slot = -1;
          for (int i = 0; i < 64; i++)
            if (!late_valid[i] && free_slot < 0)
              free_slot = i;
          if (free_slot >= 0) begin
            late_valid[free_slot] = 1'b1;
            late_tag[free_slot] = t;
            late_seq[free_slot] = branch_seq[t];
            late_cycle[free_slot] = branch_cycle[t];
            late_outcome[free_slot] = branch_outcome[t];
            late_pred[free_slot] = branch_pred[t];
            late_delivered[free_slot] = branch_delivered[t];
            late_deadline[free_slot] = cycle + 5;
            late_repair[free_slot] = cycle;
          end
        end
        branch_held[t] = 1'b0;
      end
      if (candidate[t] && candidate_seq[t] > old_seq)
        candidate[t] = 1'b0;
    end
    for (int i = 0; i < 8; i++)
      if (pipe_valid[i] && pipe_seq[i] > old_seq)
        pipe_squashed[i] = 1'b1;

    // corrected path continues after the branch with its resolved direction
    site = before_site[tag];
    for (int i = 0; i < SITES; i++)
      program_iter[i] = before_iter[tag][i];
    if (site_kind[site] == LOOP)
      program_iter[site] = taken ? program_iter[site] + 1 : 0;
    program_history = {before_history[tag][14:0], taken};
    program_site = taken ? after_taken[tag] : after_not[tag];
    if (sequence_on)
      sequence_next = before_sequence[tag] + 1;
    next_tag = (tag + 1) % 64;
  endtask

  // one clk cycle of the fetch and branch unit models
  task automatic engine_step();
    bit do_resolve;
    bit accepted;
    int resolve_tag;
    int late_index;
    bit taken;
    bit mispredict;
    int mode;
    bit do_lookup;
    int tag;
    int lookup_tag;
    int site;
    int best;
    bit bubble;
    int slot;
    bit outcome;

    cycle++;
    compare_outputs("clk");
    check_scan_out(1'b0);
    drive_scan_in(1'b0);
    check_memories();

    // a clk reset ends every branch in flight, and resolves go only where the domain is surely in reset
    // in test mode the reset pins act at the first edge that samples them
    if (!rst_n || (!test_mode && rst_high_edges < 2) || !first_reset_seen) begin
      if (!rst_n && models_live)
        reset_models();
      reset_disable_checks();
      retire_sampled = 1'b0;
      squash_check = 1'b0;
      if (!rst_n)
        expect_on = (rst_low_edges >= (test_mode ? 1 : 3));
      if (expect_on && (ref_prd_valid !== 1'b0 || ref_prd_conf !== 10'd0 || ref_prd_tag !== 6'd0 || ref_prd_taken !== 1'b0))
        fail("prediction outputs not 0 while the clk domain is in reset");
      drive_idle();
      if (junk_in_reset && first_reset_seen && fetch_chance(50)) begin
        lkp_valid = 1'b1;
        res_valid = rst_n || test_mode || rst_low_edges >= 3;
      end
      pipe_valid[cycle & 7] = 1'b0;
      return;
    end
    models_live = 1'b1;

    // C4 and N1 in every cycle: the retire pointer leaves a tag only once it is resolved or reused
    if (retire_sampled && ref_model.retire_pointer !== retire_last) begin
      if (!retire_last_resolved && !retire_last_reused)
        fail($sformatf("retire pointer passed tag %0d, which is not resolved", retire_last));
      retire_steps++;
    end
    retire_sampled = 1'b1;
    retire_last = ref_model.retire_pointer;
    retire_last_resolved = ref_model.tag_resolved[retire_last] === 1'b1;
    retire_last_reused = ref_model.s1_valid === 1'b1 && ref_model.s1_live === 1'b1 && ref_model.s1_tag === retire_last;

    // C4 at every repair: no younger tag keeps a predicted, resolved or pending state
    if (squash_check) begin
      squash_check = 1'b0;
      for (int t = 0; t < 64; t++)
        if (squash_tags[t] && (ref_model.tag_predicted[t] !== 1'b0 || ref_model.tag_resolved[t] !== 1'b0
                               || ref_model.tag_pending[t] !== 1'b0))
          fail($sformatf("the repair of tag %0d left younger tag %0d predicted %b resolved %b pending %b",
                         squash_repair_tag, t, ref_model.tag_predicted[t], ref_model.tag_resolved[t],
                         ref_model.tag_pending[t]));
      squash_checks++;
    end

    // the trainer's indices, computed again from the history window, equal those recorded at the lookup
    if (ref_model.train_index_mismatch !== 32'd0)
      fail($sformatf("the model's trainer recomputed %0d indices that differ from the lookup's",
                     ref_model.train_index_mismatch));

    // the model's head follows the bench's own count of pushes
    if (ref_model.head !== head[7:0])
      fail($sformatf("model head %0d, bench counts %0d pushes", ref_model.head, head));

    if (ref_model.window_read === 1'b1) begin
      window_reads++;
      if (ref_model.window_read_distance > 192)
        fail($sformatf("history window: trainer read of tag %0d at %0d pushes past its hash pointer",
                       ref_model.window_read_tag, ref_model.window_read_distance));
    end
    if (ref_model.repair_applied === 1'b1) begin
      repairs_applied++;
      if (ref_model.repair_applied_distance > 192)
        fail($sformatf("history window: repair of tag %0d at %0d pushes past its push pointer",
                       ref_model.repair_applied_tag, ref_model.repair_applied_distance));
    end

    if (started_watch && ref_model.window_read === 1'b1) begin
      if (started_count < 64)
        started_tag[started_count] = int'(ref_model.window_read_tag);
      started_count++;
    end

    // a squashed branch's late resolve leaves its tag unresolved and starts no repair
    if (late_check) begin
      late_check = 1'b0;
      if (ref_model.tag_resolved[late_check_tag] !== 1'b0 || ref_model.tag_pending[late_check_tag] !== 1'b0
          || ref_model.repair_accepted !== 1'b0)
        fail($sformatf("late resolve of squashed tag %0d was accepted", late_check_tag));
      late_ignored++;
    end

    // an accepted resolve schedules an update from the mispredict, the record's flag and TRAIN_ENABLE alone
    if (pending_check) begin
      pending_check = 1'b0;
      if (ref_model.tag_pending[pending_check_tag] !== pending_check_value)
        fail($sformatf("tag %0d is %0s pending after its resolve", pending_check_tag,
                       pending_check_value ? "not" : "still"));
      pendings_checked++;
    end

    check_predict_disable();
    observe();

    // branch unit
    do_resolve = 1'b0;
    accepted = 1'b0;
    late_index = -1;
    resolve_tag = 0;
    mode = NATURAL;
    for (int i = 0; i < 64; i++)
      if (late_valid[i] && cycle > late_deadline[i])
        late_valid[i] = 1'b0;
    if (manual_valid) begin
      manual_valid = 1'b0;
      resolve_tag = manual_tag;
      mode = manual_mode;
      if (busy[resolve_tag] && branch_delivered[resolve_tag]) begin
        do_resolve = 1'b1;
        accepted = 1'b1;
      end else begin
        for (int i = 0; i < 64; i++)
          if (late_valid[i] && late_tag[i] == resolve_tag && late_delivered[i])
            late_index = i;
        if (late_index < 0)
          fail($sformatf("directed resolve of tag %0d has no delivered branch", resolve_tag));
        do_resolve = 1'b1;
      end
    end else if (resolve_on) begin
      best = -1;
      for (int t = 0; t < 64; t++)
        if (busy[t] && branch_delivered[t] && !branch_held[t] && branch_plan[t] <= cycle)
          if (best < 0 || branch_plan[t] < branch_plan[best] || (branch_plan[t] == branch_plan[best] && branch_seq[t] < branch_seq[best]))
            best = t;
      if (late_percent > 0 && fetch_chance(50))
        for (int i = 0; i < 64; i++)
          if (late_valid[i] && late_delivered[i] && late_index < 0)
            late_index = i;
      if (late_index >= 0) begin
        do_resolve = 1'b1;
        resolve_tag = late_tag[late_index];
      end else if (best >= 0) begin
        do_resolve = 1'b1;
        accepted = 1'b1;
        resolve_tag = best;
        mode = branch_force[best];
      end
    end

    taken = 1'b0;
    mispredict = 1'b0;
    if (do_resolve) begin
      if (accepted) begin
        if (cycle < branch_cycle[resolve_tag] + 6)
          fail($sformatf("rule 4: tag %0d resolved in cycle %0d before its prediction", resolve_tag, cycle));
        outcome = branch_outcome[resolve_tag];
        if (mode == CORRECT)
          outcome = branch_pred[resolve_tag];
        else if (mode == WRONG)
          outcome = !branch_pred[resolve_tag];
        // against the delivered direction, which PREDICT_DISABLE may have made not taken
        taken = outcome;
        mispredict = outcome != branch_pred[resolve_tag];
        if (!branch_flag_known[resolve_tag])
          fail($sformatf("tag %0d resolved without a record flag seen at its prediction", resolve_tag));
        pending_check = 1'b1;
        pending_check_tag = resolve_tag;
        pending_check_value = train_expected && (mispredict || branch_flag[resolve_tag]);
        branch_resolve_train[resolve_tag] = train_expected;
        if (mispredict && before_site[resolve_tag] < SITES && site_kind[before_site[resolve_tag]] == LOOP && !outcome)
          loop_exit_misses++;
      end else begin
        if (cycle > late_repair[late_index] + 5)
          fail($sformatf("rule 5: late resolve of tag %0d in cycle %0d, %0d cycles after its repair",
                         resolve_tag, cycle, cycle - late_repair[late_index]));
        if (cycle < late_cycle[late_index] + 6)
          fail("rule 4: late resolve before the prediction");
        outcome = late_outcome[late_index];
        if (mode == CORRECT)
          outcome = late_pred[late_index];
        else if (mode == WRONG)
          outcome = !late_pred[late_index];
        taken = outcome;
        mispredict = outcome != late_pred[late_index];
        late_valid[late_index] = 1'b0;
        late_resolves++;
        late_check = 1'b1;
        late_check_tag = resolve_tag;
        late_distances[(cycle - late_repair[late_index]) & 7] = 1'b1;
      end
      res_valid = 1'b1;
      res_tag = 6'(resolve_tag);
      res_taken = taken;
      res_mispredict = mispredict;
    end else begin
      drive_idle();
    end

    // fetch unit
    do_lookup = 1'b0;
    tag = next_tag;
    bubble = 1'b0;
    if (bubble_every > 0) begin
      bubble = bubble_phase >= bubble_every;
    end else if (bubble_percent > 0) begin
      bubble = fetch_chance(bubble_percent);
    end
    if (fetch_on && fetch_budget != 0 && !(sequence_on && sequence_next >= sequence_length)) begin
      if (bubble) begin
        bubble_phase = 0;
      end else if (busy[tag] || free_cycle[tag] > cycle) begin
        stalls++;
        if (window_on)
          window_stalls++;
      end else begin
        do_lookup = 1'b1;
      end
    end

    slot = int'(cycle & 7);
    if (do_lookup) begin
      if (tag != rule_tag)
        fail($sformatf("rules 1 and 2: lookup with tag %0d where the ring order gives %0d", tag, rule_tag));
      rule_tag = (tag + 1) % 64;
      if (busy[tag] && do_resolve && accepted && resolve_tag == tag)
        fail($sformatf("rule 3: tag %0d reused in its resolve cycle", tag));
      if (busy[tag] || free_cycle[tag] > cycle)
        fail($sformatf("rule 3: tag %0d allocated while its branch is unresolved", tag));
      site = insert_site >= 0 ? insert_site : program_site;
      before_site[tag] = site;
      for (int i = 0; i < SITES; i++)
        before_iter[tag][i] = program_iter[i];
      before_history[tag] = program_history;
      outcome = site_outcome(site);
      if (insert_site >= 0) begin
        after_taken[tag] = program_site;
        after_not[tag] = program_site;
        if (insert_count > 1)
          insert_count--;
        else
          insert_site = -1;
      end else begin
        after_taken[tag] = site_next_taken[site];
        after_not[tag] = site_next_not[site];
      end
      if (site_kind[site] == LOOP)
        program_iter[site] = outcome ? program_iter[site] + 1 : 0;
      program_history = {program_history[14:0], outcome};
      program_site = outcome ? after_taken[tag] : after_not[tag];
      if (sequence_on) begin
        before_sequence[tag] = sequence_next;
        outcome = sequence_taken[sequence_next];
        sequence_next++;
      end

      busy[tag] = 1'b1;
      candidate[tag] = 1'b0;
      branch_seq[tag] = seq;
      branch_cycle[tag] = cycle;
      branch_outcome[tag] = outcome;
      branch_pred[tag] = 1'b0;
      branch_delivered[tag] = 1'b0;
      branch_pushed[tag] = 1'b0;
      branch_flag_known[tag] = 1'b0;
      branch_site[tag] = site;
      branch_plan[tag] = cycle + 6 + fetch_range(delay_min, delay_max);
      if (long_percent > 0 && fetch_chance(long_percent))
        branch_plan[tag] = cycle + 6 + fetch_range(delay_max, long_max);
      branch_held[tag] = hold_mask[tag];
      hold_mask[tag] = 1'b0;
      branch_force[tag] = force_mode;
      if (force_mode == MIXED)
        branch_force[tag] = fetch_chance(wrong_percent) ? WRONG : CORRECT;

      lookup_tag = tag;
      lkp_valid = 1'b1;
      lkp_pc = sequence_on ? sequence_pc[before_sequence[tag]] : site_pc[site];
      lkp_type = sequence_on ? 2'b00 : site_type[site];
      lkp_tag = 6'(tag);
      pipe_valid[slot] = 1'b1;
      pipe_tag[slot] = tag;
      pipe_seq[slot] = seq;
      pipe_cycle[slot] = cycle;
      pipe_squashed[slot] = 1'b0;
      pipe_delivered[slot] = 1'b0;
      seq++;
      next_tag = (tag + 1) % 64;
      lookups_presented++;
      shadow_lookups++;
      bubble_phase++;
      if (fetch_budget > 0)
        fetch_budget--;
    end else begin
      lkp_valid = 1'b0;
      pipe_valid[slot] = 1'b0;
    end

    // effects at the end of this cycle
    if (do_resolve && accepted) begin
      busy[resolve_tag] = 1'b0;
      free_cycle[resolve_tag] = cycle + 1;
      branch_held[resolve_tag] = 1'b0;
      candidate[resolve_tag] = 1'b1;
      candidate_seq[resolve_tag] = branch_seq[resolve_tag];
      candidate_hash[resolve_tag] = branch_hash_head[resolve_tag];
      resolves_accepted++;
    end
    if (restore_pending && restore_cycle == cycle) begin
      if (head - restore_push > 192)
        fail($sformatf("history window: head %0d pushes past the repaired pointer", head - restore_push));
      if (head - restore_push > window_max)
        window_max = head - restore_push;
      head = restore_push + 1;
      restore_pending = 1'b0;
      history_check = 1'b1;
      history_check_cycle = cycle + 1;
      history_check_direction = restore_direction;
    end
    // lookups in flight still act at the end of the repair cycle, so this push precedes the squash
    slot = int'((cycle - 5) & 7);
    if (pipe_valid[slot] && pipe_cycle[slot] == cycle - 5 && !pipe_squashed[slot]) begin
      tag = pipe_tag[slot];
      if (busy[tag] && branch_seq[tag] == pipe_seq[slot]) begin
        branch_push_head[tag] = head;
        branch_pushed[tag] = 1'b1;
      end else if (candidate[tag] && candidate_seq[tag] == pipe_seq[slot]) begin
        fail("a branch resolved before its own push");
      end
      head++;
    end
    if (do_resolve && accepted && mispredict) begin
      if (!branch_pushed[resolve_tag])
        fail($sformatf("repair of tag %0d, which never pushed its history", resolve_tag));
      repairs_seen++;
      shadow_repairs++;
      restore_pending = 1'b1;
      restore_cycle = cycle + 1;
      restore_push = branch_push_head[resolve_tag];
      restore_direction = taken;
      if (disable_expected)
        disabled_repairs++;
      rule_tag = (resolve_tag + 1) % 64;
      squash_younger(resolve_tag, taken);
      squash_check = 1'b1;
      squash_repair_tag = resolve_tag;
      // a lookup sampled in the repair cycle is squashed before its cycle 1, so its tag keeps its older state
      if (do_lookup)
        squash_tags[lookup_tag] = 1'b0;
    end
    if (do_lookup)
      branch_hash_head[lookup_tag] = head;

    // every trainer read lies within these windows
    for (int t = 0; t < 64; t++)
      if (candidate[t]) begin
        if (head - candidate_hash[t] > 192)
          fail($sformatf("history window: head %0d pushes past the hash pointer of tag %0d", head - candidate_hash[t], t));
        if (head - candidate_hash[t] > window_max)
          window_max = head - candidate_hash[t];
      end

    if (window_on)
      window_cycles++;
  endtask

  always @(negedge clk)
    if (setup_done)
      engine_step();

  // register port master
  longint cfg_requests = 0;
  bit cfg_outstanding = 1'b0;
  bit cfg_ack_last = 1'b0;
  bit cfg_drop_on_reset = 1'b0;
  bit cfg_skew = 1'b0;
  bit cfg_keep_request = 1'b0;
  bit cfg_aborted = 1'b0;
  bit cfg_lock = 1'b0;
  event cfg_raised;

  always @(negedge cfg_clk) begin
    if (setup_done && compare_cfg_on) begin
      if (ref_cfg_ack === 1'b1 && cfg_ack_last)
        fail("cfg_ack high for more than one cfg_clk cycle");
      if (ref_cfg_ack === 1'b1 && !cfg_outstanding && cfg_rst_n && cfg_low_edges == 0)
        fail("cfg_ack without a request");
      if (cfg_low_edges >= (test_mode ? 1 : 3) && (ref_cfg_ack !== 1'b0 || ref_cfg_rdata !== 32'd0))
        fail("register port outputs not 0 while cfg_clk is in reset");
      cfg_ack_last = ref_cfg_ack === 1'b1;
    end
  end

  task automatic cfg_payload_junk();
    bit [31:0] value;
    value = next_random(rng_cfg);
    cfg_we = value[0];
    cfg_addr = value[15:8];
    cfg_wdata = next_random(rng_cfg);
  endtask

  // one transfer; the request is raised after a rising edge unless the previous transfer left it up
  task automatic cfg_access(input bit write, input bit [7:0] address, input bit [31:0] data, output bit [31:0] read_data);
    int waited;
    bit acknowledged;
    while (cfg_lock)
      @(posedge cfg_clk);
    cfg_lock = 1'b1;
    if (!cfg_req) begin
      @(posedge cfg_clk);
      #(REQUEST_DELAY_NS);
    end
    cfg_aborted = 1'b0;
    cfg_req = 1'b1;
    cfg_outstanding = 1'b1;
    if (cfg_skew) begin
      cfg_we = !write;
      cfg_addr = address ^ 8'h5a;
      cfg_wdata = ~data;
      ->cfg_raised;
      #1.1;
      cfg_wdata = next_random(rng_cfg);
      cfg_addr = address ^ 8'h01;
      #1.3;
      cfg_we = write;
      cfg_addr = address;
      cfg_wdata = data ^ 32'h0000_0200;
      #1.2;
      cfg_wdata = data;
    end else begin
      cfg_we = write;
      cfg_addr = address;
      cfg_wdata = data;
      ->cfg_raised;
    end
    cfg_requests++;

    acknowledged = 1'b0;
    waited = 0;
    read_data = 0;
    while (!acknowledged && !cfg_aborted) begin
      @(negedge cfg_clk);
      if (ref_cfg_ack === 1'b1) begin
        acknowledged = 1'b1;
        read_data = ref_cfg_rdata;
      end else if (cfg_drop_on_reset && !cfg_rst_n) begin
        cfg_aborted = 1'b1;
        cfg_req = 1'b0;
        cfg_outstanding = 1'b0;
        cfg_payload_junk();
      end
      waited++;
      if (waited > 2000)
        fail($sformatf("no cfg_ack for the access of address %h", address));
    end
    if (!cfg_aborted) begin
      @(posedge cfg_clk);
      #(REQUEST_DELAY_NS);
      cfg_outstanding = 1'b0;
      if (!cfg_keep_request) begin
        cfg_req = 1'b0;
        cfg_payload_junk();
      end
    end
    cfg_lock = 1'b0;
  endtask

  bit threshold_written = 1'b0;

  task automatic cfg_write(input bit [7:0] address, input bit [31:0] data);
    bit [31:0] unused;
    if (address == 8'h02)
      threshold_written = 1'b1;
    cfg_access(1'b1, address, data, unused);
    if (cfg_aborted)
      return;
    if (address == 8'h01)
      shadow_control = {29'd0, data[2:0]};
    if (address == 8'h02)
      shadow_threshold = {22'd0, data[9:0]};
    if (address == 8'h10 || address == 8'h11)
      shadow_counts_valid = 1'b0;
  endtask

  task automatic cfg_read(input bit [7:0] address, output bit [31:0] data);
    cfg_access(1'b0, address, 32'd0, data);
  endtask

  // all registers, with the values that the bench knows itself
  task automatic dump_registers(input string label);
    bit exact;
    bit [31:0] value;
    bit [31:0] counts [9];
    bit [7:0] unlisted [5] = '{8'h04, 8'h0f, 8'h19, 8'h80, 8'hff};
    cfg_read(8'h00, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID reads %h", value));
    cfg_read(8'h01, value);
    if (value !== shadow_control)
      fail($sformatf("CONTROL reads %h, written %h", value, shadow_control));
    cfg_read(8'h02, value);
    if (value !== shadow_threshold)
      fail($sformatf("THRESHOLD reads %h, written %h", value, shadow_threshold));
    cfg_read(8'h03, value);
    if (value[31:12] !== 0 || value[11:8] !== 4'd6 || value[7:5] !== 0 || value[4:0] < 8 || value[4:0] > 16)
      fail($sformatf("CONFIG reads %h", value));
    exact = shadow_counts_valid && !fetch_on && busy_count() == 0;
    for (int i = 0; i < 9; i++)
      cfg_read(8'h10 + 8'(i), counts[i]);
    exact = exact && !fetch_on && busy_count() == 0;
    if (exact && counts[0] !== shadow_lookups)
      fail($sformatf("LOOKUPS reads %0d, the bench presented %0d", counts[0], shadow_lookups));
    if (exact && counts[1] !== shadow_repairs)
      fail($sformatf("REPAIRS reads %0d, the bench made %0d", counts[1], shadow_repairs));
    foreach (unlisted[i]) begin
      cfg_read(unlisted[i], value);
      if (value !== 0)
        fail($sformatf("unlisted address %h reads %h", unlisted[i], value));
    end
    $display("%s: lookups %0d repairs %0d trained %0d dropped %0d large writes %0d %0d %0d %0d large skipped %0d",
             label, counts[0], counts[1], counts[2], counts[3], counts[4], counts[5], counts[6], counts[7], counts[8]);
  endtask

  // a run that writes THRESHOLD ends with a write of 256 or more, so that every one of its ten bits is read back
  task automatic threshold_high_read_back();
    bit [31:0] data;
    bit [31:0] value;
    if (!threshold_written)
      return;
    data = 32'h100 + 32'(main_range(0, 767));
    cfg_write(8'h02, data);
    cfg_read(8'h02, value);
    if (value !== data)
      fail($sformatf("THRESHOLD reads %h after a write of %h", value, data));
  endtask

  // waiting
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic int busy_count();
    int count;
    count = 0;
    for (int t = 0; t < 64; t++)
      if (busy[t])
        count++;
    return count;
  endfunction

  function automatic bit late_pending();
    for (int i = 0; i < 64; i++)
      if (late_valid[i])
        return 1'b1;
    return 1'b0;
  endfunction

  // stop fetching and let every branch resolve and the trainer finish
  task automatic drain(input int settle);
    int waited;
    fetch_on = 1'b0;
    resolve_on = 1'b1;
    hold_mask = '0;
    for (int t = 0; t < 64; t++)
      branch_held[t] = 1'b0;
    waited = 0;
    while (busy_count() != 0 || late_pending() || manual_valid) begin
      @(posedge clk);
      waited++;
      if (waited > 5000)
        fail("branches still unresolved after 5000 cycles of draining");
    end
    wait_cycles(settle);
  endtask

  task automatic resolve_now(input int tag, input int mode);
    @(posedge clk);
    manual_tag = tag;
    manual_mode = mode;
    manual_valid = 1'b1;
  endtask

  task automatic wait_delivered(input int tag);
    int waited;
    waited = 0;
    while (!(busy[tag] && branch_delivered[tag])) begin
      @(posedge clk);
      waited++;
      if (waited > 3000)
        fail($sformatf("tag %0d was never predicted", tag));
    end
  endtask

  // resets, applied away from the clock edges
  task automatic clk_reset_assert();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
  endtask

  task automatic clk_reset_release(input int length);
    while (rst_low_edges < length)
      @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  task automatic cfg_reset_assert();
    @(posedge cfg_clk);
    #2.0;
    cfg_rst_n = 1'b0;
  endtask

  task automatic cfg_reset_release(input int length);
    while (cfg_low_edges < length)
      @(posedge cfg_clk);
    #2.0;
    cfg_rst_n = 1'b1;
  endtask

  task automatic clk_reset(input int length);
    clk_reset_assert();
    clk_reset_release(length);
  endtask

  task automatic cfg_reset(input int length);
    cfg_reset_assert();
    cfg_reset_release(length);
  endtask

  // both resets at their minimum length together
  task automatic both_resets();
    side_done = 1'b0;
    fork
      begin
        cfg_reset(4);
        side_done = 1'b1;
      end
    join_none
    clk_reset(260);
    wait (side_done);
    wait_cycles(3);
  endtask

  task automatic wait_clk_out_of_reset();
    while (!(rst_n && rst_high_edges >= 2))
      @(posedge clk);
  endtask

  task automatic traffic_profile(input int bubbles, input int low, input int high, input int longs, input int late);
    bubble_every = 0;
    bubble_percent = bubbles;
    delay_min = low;
    delay_max = high;
    long_percent = longs;
    late_percent = late;
    resolve_on = 1'b1;
    fetch_budget = -1;
    fetch_on = 1'b1;
  endtask

  // register traffic beside the lookups
  bit background_cfg_on = 1'b0;
  bit background_busy = 1'b0;

  task automatic background_registers();
    bit [31:0] value;
    int choice;
    background_busy = 1'b1;
    while (background_cfg_on) begin
      choice = main_range(0, 9);
      if (choice < 3) begin
        cfg_write(8'h02, main_range(0, 1) == 1 ? main_range(0, 60) : main_range(0, 1023));
      end else if (choice == 3) begin
        value = main_range(0, 4) == 0 ? 0 : 1;
        value[1] = main_range(0, 2) == 0;
        cfg_write(8'h01, value);
      end else begin
        cfg_read(8'(8'h10 + main_range(0, 8)), value);
      end
      repeat (main_range(0, 6)) @(posedge cfg_clk);
    end
    background_busy = 1'b0;
  endtask

  task automatic set_cfg_phase(input int step);
    cfg_offset_ns = period_ns * (0.08 + 0.11 * real'(step % 8) + (step % 8 >= 4 ? 0.06 : 0.0));
  endtask

  // phases at a clk rising edge, where the request changes within a few ps before the edge that samples it
  // (negative offsets) or cfg_clk rises within a few ps after a change of the acknowledge (positive offsets)
  localparam int EDGE_PHASES = 7;
  localparam int EDGE_PHASE_PS [EDGE_PHASES] = '{-4, -2, -1, 0, 1, 2, 4};

  task automatic set_cfg_edge_phase(input int edge_ps);
    cfg_offset_ns = real'((period_ps / 2 + longint'(edge_ps) + period_ps) % period_ps) / 1000.0;
  endtask

  function automatic longint clk_rise_distance(input longint at_ps);
    longint residue;
    residue = ((at_ps - period_ps / 2) % period_ps + period_ps) % period_ps;
    return residue > period_ps / 2 ? residue - period_ps : residue;
  endfunction

  // +cfg_edge_ps=N places the phase that a run starts with, and keeps unless it sets its own, N ps from a clk
  // rising edge
  bit run_edge_given = 1'b0;
  int run_edge_ps = 0;

  task automatic set_run_phase();
    if (run_edge_given)
      set_cfg_edge_phase(run_edge_ps);
    else
      set_cfg_phase(seed + 2);
  endtask

  // workload: sustained lookups for throughput and latency, then a mixed phase that trains the large tables
  task automatic test_workload();
    longint window_start;
    longint throughput;
    bit [31:0] value;
    longint large_writes;
    build_program(PROGRAM_MIXED);
    force_mode = NATURAL;
    traffic_profile(0, 0, 5, 0, 0);
    wait_cycles(300);

    window_predictions = 0;
    window_stalls = 0;
    window_cycles = 0;
    window_on = 1'b1;
    wait_cycles(2000);
    window_on = 1'b0;
    if (window_stalls != 0)
      fail($sformatf("the fetch model stalled %0d times in the sustained window", window_stalls));
    throughput = window_cycles == 0 ? 0 : window_predictions * 1000 / window_cycles;
    $display("FIGURE predictions_per_kcycle %0d", throughput);
    $display("FIGURE lookup_latency_cycles %0d", latency_max);
    if (latency_max != 6 || latency_min != 6)
      fail($sformatf("lookup latency from %0d to %0d cycles", latency_min, latency_max));

    // one prediction in every cycle of the window, so the figure is exactly 1000
    if (window_cycles != 2000 || window_predictions != window_cycles || throughput != 1000)
      fail($sformatf("throughput %0d predictions per 1000 cycles, %0d predictions in %0d window cycles",
                     throughput, window_predictions, window_cycles));

    traffic_profile(35, 0, 30, 5, 25);
    background_cfg_on = 1'b1;
    fork
      background_registers();
    join_none
    wait_cycles(2500);
    background_cfg_on = 1'b0;
    drain(300);
    large_writes = 0;
    for (int i = 0; i < 4; i++) begin
      cfg_read(8'h14 + 8'(i), value);
      large_writes += value;
    end
    if (large_writes == 0)
      fail("the mixed phase wrote no large-table row");
  endtask

  // random traffic with resolves, late resolves, mispredicts and register writes
  task automatic test_random();
    build_program(PROGRAM_MIXED);
    case (seed % 3)
      0: begin
        force_mode = MIXED;
        wrong_percent = 25;
        traffic_profile(10, 0, 12, 3, 40);
      end
      1: begin
        force_mode = NATURAL;
        traffic_profile(20, 0, 20, 5, 30);
      end
      default: begin
        force_mode = NATURAL;
        traffic_profile(5, 0, 40, 10, 20);
        cfg_write(8'h02, 32'h3ff);
      end
    endcase
    background_cfg_on = 1'b1;
    fork
      background_registers();
    join_none
    for (int phase = 0; phase < 6; phase++) begin
      wait_cycles(700);
      bubble_percent = main_range(0, 40);
      delay_max = main_range(0, 40);
      if (phase == 3) begin
        for (int i = 0; i < 3; i++)
          hold_mask[(next_tag + 5 + 17 * i) % 64] = 1'b1;
        wait_cycles(200);
        for (int t = 0; t < 64; t++)
          branch_held[t] = 1'b0;
      end
    end
    background_cfg_on = 1'b0;
    drain(300);
  endtask

  // R1: one branch held while 63 younger ones resolve and wait to train
  task automatic test_history();
    int held;
    build_program(PROGRAM_MIXED);
    cfg_write(8'h02, 32'h3ff);
    for (int round = 0; round < 4; round++) begin
      drain(20);
      held = next_tag;
      hold_mask = 64'h1 << held;
      force_mode = CORRECT;
      traffic_profile(round == 2 ? 30 : 0, 0, 6, 0, 0);
      fetch_budget = 64;
      while (fetch_budget != 0 || busy_count() > 1)
        @(posedge clk);
      wait_delivered(held);
      if (busy_count() != 1)
        fail("the held branch is not the only unresolved one");
      wait_cycles(20);
      resolve_now(held, round % 2 == 0 ? CORRECT : WRONG);
      force_mode = NATURAL;
      if (round == 3) begin
        traffic_profile(0, 0, 4, 0, 0);
        wait_cycles(400);
      end else begin
        wait_cycles(300);
        traffic_profile(40, 0, 10, 0, 10);
        wait_cycles(400);
      end
    end
    $display("history window: largest distance from a recorded pointer %0d pushes, %0d trainer reads and %0d repairs seen in the model",
             window_max, window_reads, repairs_applied);
    if (window_reads == 0 || repairs_applied == 0)
      fail("the model shows no trainer read or no repair");
    wrong_path_training();
  endtask

  // every resolved branch retired and the trainer idle, read from the model
  task automatic wait_trainer_idle();
    int waited;
    waited = 0;
    while (ref_model.retire_pointer !== 6'(next_tag) || ref_model.trainer_step !== 2'd0) begin
      @(posedge clk);
      waited++;
      if (waited > 1000)
        fail("the trainer did not catch up with the fetch unit");
    end
    wait_cycles(4);
  endtask

  // C4: younger branches resolve with low confidence and wait behind an older one, which then mispredicts
  task automatic wrong_path_training();
    localparam int WRONG_PATH = 20;
    localparam int CORRECT_PATH = 24;
    int older;
    bit [31:0] trained_before;
    bit [31:0] dropped_before;
    bit [31:0] value;
    drain(20);
    wait_trainer_idle();
    cfg_read(8'h12, trained_before);
    cfg_read(8'h13, dropped_before);
    older = next_tag;
    hold_mask = 64'h1 << older;
    force_mode = CORRECT;
    traffic_profile(0, 0, 6, 0, 0);
    fetch_budget = 1 + WRONG_PATH;
    while (fetch_budget != 0 || busy_count() > 1)
      @(posedge clk);
    wait_delivered(older);
    wait_cycles(20);
    if (ref_model.retire_pointer !== 6'(older))
      fail($sformatf("retire pointer %0d, not at the held tag %0d", ref_model.retire_pointer, older));
    for (int i = 1; i <= WRONG_PATH; i++)
      if (ref_model.tag_resolved[(older + i) % 64] !== 1'b1 || ref_model.tag_pending[(older + i) % 64] !== 1'b1)
        fail($sformatf("younger tag %0d is not resolved and pending before the older mispredict", (older + i) % 64));

    started_count = 0;
    started_watch = 1'b1;
    resolve_now(older, WRONG);
    wait_cycles(60);
    if (started_count != 1 || started_tag[0] != older)
      fail($sformatf("%0d updates started after the mispredict of tag %0d, the first of tag %0d",
                     started_count, older, started_tag[0]));
    cfg_read(8'h12, value);
    if (value - trained_before != 1)
      fail($sformatf("TRAINED grew by %0d, only the mispredicted branch may train", value - trained_before));

    // corrected path, every branch trained in ring order
    traffic_profile(0, 0, 6, 0, 0);
    fetch_budget = CORRECT_PATH;
    while (fetch_budget != 0)
      @(posedge clk);
    drain(20);
    wait_trainer_idle();
    started_watch = 1'b0;
    if (started_count != 1 + CORRECT_PATH)
      fail($sformatf("%0d updates started, expected %0d", started_count, 1 + CORRECT_PATH));
    for (int i = 1; i <= CORRECT_PATH; i++)
      if (started_tag[i] != (older + i) % 64)
        fail($sformatf("update %0d started for tag %0d, expected %0d", i, started_tag[i], (older + i) % 64));
    cfg_read(8'h12, value);
    if (value - trained_before != 1 + CORRECT_PATH)
      fail($sformatf("TRAINED grew by %0d, expected %0d", value - trained_before, 1 + CORRECT_PATH));
    cfg_read(8'h13, value);
    if (value != dropped_before)
      fail($sformatf("DROPPED grew by %0d", value - dropped_before));
    $display("wrong-path training: %0d younger branches pending before the mispredict, TRAINED grew by %0d",
             WRONG_PATH, 1 + CORRECT_PATH);
  endtask

  // R2: one stream, run twice, whose intervening lookups differ only in column bit 3
  // queued large-table updates live only until their tag is reused, so the intervening lookups come in short bursts
  // while every resolve trains and the queues stay full
  task automatic bank_stream(input int variant);
    int intervening;
    intervening = variant == 0 ? 1 : 2;
    force_mode = NATURAL;
    cfg_write(8'h02, 32'h3ff);
    traffic_profile(0, 0, 4, 0, 0);
    for (int i = 0; i < 12; i++) begin
      wait_cycles(50);
      insert_count = 1 + i % 4;
      insert_site = intervening;
    end
    wait_cycles(100);
    traffic_profile(40, 0, 8, 0, 0);
    wait_cycles(400);
    drain(200);
    dump_registers($sformatf("bank stream %0d", variant));
  endtask

  task automatic test_bank();
    bit [31:0] fetch_state;
    bit [31:0] main_state;
    fetch_state = rng_fetch;
    main_state = rng_main;
    build_program(PROGRAM_BANK);
    bank_stream(0);
    both_resets();
    rng_fetch = fetch_state;
    rng_main = main_state;
    build_program(PROGRAM_BANK);
    bank_stream(1);
  endtask

  // update counters read through the port against the model's own totals of the same events, with the trainer
  // and the large-table queues idle; no counter is written and no reset comes between
  task automatic check_update_counters(input string label);
    bit [31:0] value [7];
    bit [31:0] total [7];
    string names [7] = '{"TRAINED", "DROPPED", "LARGE_WRITES_0", "LARGE_WRITES_1", "LARGE_WRITES_2",
                         "LARGE_WRITES_3", "LARGE_SKIPPED"};
    int waited;
    wait_trainer_idle();
    waited = 0;
    while (ref_model.queue_count[0] !== 3'd0 || ref_model.queue_count[1] !== 3'd0
           || ref_model.queue_count[2] !== 3'd0 || ref_model.queue_count[3] !== 3'd0) begin
      @(posedge clk);
      waited++;
      if (waited > 1000)
        fail("the large-table queues did not empty");
    end
    for (int i = 0; i < 7; i++)
      cfg_read(8'h12 + 8'(i), value[i]);
    total[0] = ref_model.updates_started;
    total[1] = ref_model.updates_dropped;
    for (int t = 0; t < 4; t++)
      total[2 + t] = ref_model.large_completed[t];
    total[6] = ref_model.large_skipped;
    for (int i = 0; i < 7; i++)
      if (value[i] !== total[i])
        fail($sformatf("%s: %s reads %0d, the model counted %0d", label, names[i], value[i], total[i]));
    $display("%s: TRAINED %0d DROPPED %0d LARGE_WRITES %0d %0d %0d %0d LARGE_SKIPPED %0d equal to the model's totals",
             label, value[0], value[1], value[2], value[3], value[4], value[5], value[6]);
  endtask

  // R3: a long single-PC loop under full traffic, then a mix with bubbles
  task automatic test_starve();
    build_program(PROGRAM_SINGLE);
    force_mode = NATURAL;
    traffic_profile(0, 0, 3, 0, 0);
    wait_cycles(2000);
    drain(40);
    check_update_counters("single-PC loop");
    dump_registers("update counters after the single-PC loop");
    build_program(PROGRAM_MIXED);
    traffic_profile(30, 0, 20, 5, 20);
    wait_cycles(1500);
    drain(300);
    check_update_counters("mix with bubbles");
    dump_registers("update counters after the mix with bubbles");
  endtask

  // R4: two mispredicts close together, in both orders
  task automatic mispredict_pair(input int older_offset, input int younger_offset, input int gap, input bit younger_first);
    int older;
    int younger;
    drain(10);
    older = (next_tag + older_offset) % 64;
    younger = (next_tag + younger_offset) % 64;
    hold_mask = (64'h1 << older) | (64'h1 << younger);
    force_mode = CORRECT;
    traffic_profile(0, 0, 4, 0, 0);
    wait_delivered(older);
    wait_delivered(younger);
    wait_cycles(main_range(0, 3));
    resolve_now(younger_first ? younger : older, WRONG);
    repeat (gap - 1) @(posedge clk);
    resolve_now(younger_first ? older : younger, WRONG);
    force_mode = NATURAL;
    wait_cycles(80);
  endtask

  // C1: late resolves of squashed branches in cycles R + 1 to R + 5, while the corrected path reuses their tags
  task automatic late_after_repair(input bit reverse, input int late_mode);
    int older;
    int younger;
    bit [31:0] repairs_before;
    bit [31:0] repairs_after;
    drain(10);
    cfg_read(8'h11, repairs_before);
    older = (next_tag + 3) % 64;
    hold_mask = 64'h1 << older;
    for (int i = 1; i <= 5; i++)
      hold_mask[(older + i) % 64] = 1'b1;
    force_mode = CORRECT;
    traffic_profile(0, 0, 4, 0, 0);
    for (int i = 0; i <= 5; i++)
      wait_delivered((older + i) % 64);
    resolve_now(older, WRONG);
    for (int i = 1; i <= 5; i++) begin
      younger = reverse ? (older + 6 - i) % 64 : (older + i) % 64;
      resolve_now(younger, late_mode);
    end
    wait_cycles(60);
    drain(40);
    cfg_read(8'h11, repairs_after);
    if (repairs_after - repairs_before != 1)
      fail($sformatf("REPAIRS grew by %0d over one repair and five late resolves", repairs_after - repairs_before));
  endtask

  // N1: a lookup that reuses the pending tag at the retire pointer is in its cycle 1 in the repair cycle R
  // the held branch just before that tag keeps the pointer away until it resolves, and its own update keeps
  // the trainer busy for three cycles after it, so the reused tag still waits pending when the lookup arrives
  int reuse_trainer_steps [4] = '{0, 0, 0, 0};

  task automatic reuse_in_repair_cycle(input int distance, input int delay);
    localparam int CORRECT_PATH = 8;
    int held;
    int reused;
    int younger;
    int step_in_repair;
    bit [31:0] trained_before;
    bit [31:0] dropped_before;
    bit [31:0] trained_after;
    bit [31:0] dropped_after;
    drain(20);
    wait_trainer_idle();
    cfg_read(8'h12, trained_before);
    cfg_read(8'h13, dropped_before);
    held = next_tag;
    reused = (held + 1) % 64;
    younger = (reused + distance) % 64;

    // every tag allocated once, all resolved but the held one and the younger one
    hold_mask = (64'h1 << held) | (64'h1 << younger);
    force_mode = CORRECT;
    traffic_profile(0, 0, 6, 0, 0);
    fetch_budget = 65;
    while (fetch_budget != 1 || busy_count() != 2)
      @(posedge clk);
    wait_delivered(held);
    wait_delivered(younger);
    wait_cycles(10);
    if (ref_model.retire_pointer !== 6'(held) || ref_model.trainer_step !== 2'd0)
      fail($sformatf("N1: retire pointer %0d and trainer step %0d before the held tag %0d resolves",
                     ref_model.retire_pointer, ref_model.trainer_step, held));
    for (int i = 0; i < distance; i++)
      if (ref_model.tag_resolved[(reused + i) % 64] !== 1'b1 || ref_model.tag_pending[(reused + i) % 64] !== 1'b1)
        fail($sformatf("N1: tag %0d is not resolved and pending", (reused + i) % 64));

    // the held tag resolves in cycle Z, and the trainer takes it and the fetch unit reuses it in Z + 1
    // the next tag is reused in Z + delay, and the younger branch mispredicts in R = Z + delay + 1
    started_count = 0;
    started_watch = 1'b1;
    resolve_now(held, CORRECT);
    repeat (delay) @(posedge clk);
    fetch_budget = 1;
    resolve_now(younger, WRONG);

    // the case itself, read from the model in R and R + 1
    @(negedge clk);
    if (ref_model.s1_valid !== 1'b1 || ref_model.s1_live !== 1'b1 || ref_model.s1_tag !== 6'(reused))
      fail($sformatf("N1: no lookup of tag %0d in its cycle 1 in the repair cycle", reused));
    if (ref_model.retire_pointer !== 6'(reused) || ref_model.tag_predicted[reused] !== 1'b1
        || ref_model.tag_resolved[reused] !== 1'b1 || ref_model.tag_pending[reused] !== 1'b1)
      fail($sformatf("N1: tag %0d is not pending at the retire pointer in the repair cycle", reused));
    step_in_repair = int'(ref_model.trainer_step);
    @(negedge clk);
    if (ref_model.repair_accepted !== 1'b1 || ref_model.repair_accepted_tag !== 6'(younger))
      fail($sformatf("N1: no repair of tag %0d accepted in the cycle of the reuse", younger));
    reuse_trainer_steps[step_in_repair] = reuse_trainer_steps[step_in_repair] + 1;

    // corrected path, then the counters
    fetch_budget = CORRECT_PATH;
    while (fetch_budget != 0)
      @(posedge clk);
    drain(20);
    wait_trainer_idle();
    started_watch = 1'b0;
    cfg_read(8'h12, trained_after);
    cfg_read(8'h13, dropped_after);
    if (dropped_after - dropped_before != 1)
      fail($sformatf("N1: DROPPED grew by %0d, the reuse in the repair cycle drops tag %0d once",
                     dropped_after - dropped_before, reused));
    if (trained_after - trained_before != 1 + distance + CORRECT_PATH)
      fail($sformatf("N1: TRAINED grew by %0d, expected %0d", trained_after - trained_before,
                     1 + distance + CORRECT_PATH));
    if (started_count != 1 + distance + CORRECT_PATH || started_tag[0] != held)
      fail($sformatf("N1: %0d updates started in the model, the first of tag %0d", started_count, started_tag[0]));
    for (int i = 1; i < started_count; i++)
      if (started_tag[i] != (reused + i) % 64)
        fail($sformatf("N1: update %0d started for tag %0d, expected %0d", i, started_tag[i], (reused + i) % 64));
    $display("reuse in the repair cycle: tag %0d dropped with the trainer in step %0d, repair of tag %0d, TRAINED grew by %0d",
             reused, step_in_repair, younger, trained_after - trained_before);
  endtask

  task automatic test_repair();
    build_program(PROGRAM_MIXED);
    late_ignored = 0;
    late_distances = '0;
    for (int round = 0; round < 4; round++)
      late_after_repair(round % 2 == 1, round < 2 ? WRONG : CORRECT);
    if (late_ignored < 20 || late_distances != 8'b0011_1110)
      fail($sformatf("late resolves after a repair: %0d checked, cycles after the repair %b", late_ignored, late_distances));
    $display("late resolves from R + 1 to R + 5: %0d ignored", late_ignored);
    for (int round = 0; round < 2; round++) begin
      mispredict_pair(3, 9, 1, 1'b0);
      mispredict_pair(3, 9, 3, 1'b0);
      mispredict_pair(3, 9, 1, 1'b1);
      mispredict_pair(2, 4, 2, 1'b0);
      mispredict_pair(5, 6, 1, 1'b1);
      mispredict_pair(4, 30, 5, 1'b0);
      mispredict_pair(1, 40, 3, 1'b1);
      mispredict_pair(10, 11, 4, 1'b0);
      cfg_write(8'h02, 32'd200);
    end

    // N1 with the trainer busy and idle in the repair cycle
    cfg_write(8'h02, 32'h3ff);
    reuse_in_repair_cycle(3, 2);
    reuse_in_repair_cycle(1, 3);
    reuse_in_repair_cycle(5, 4);
    if (reuse_trainer_steps[0] == 0 || reuse_trainer_steps[2] + reuse_trainer_steps[3] == 0)
      fail("N1: the trainer was not both busy and idle in the repair cycles");
    cfg_write(8'h02, 32'd200);

    // mispredicts and late resolves with PREDICT_DISABLE set, so the held branches resolve taken
    cfg_write(8'h01, 32'h3);
    late_after_repair(1'b0, WRONG);
    mispredict_pair(3, 9, 1, 1'b1);
    mispredict_pair(2, 4, 2, 1'b0);
    mispredict_pair(4, 30, 5, 1'b0);
    cfg_write(8'h01, 32'h1);
    if (disabled_repairs == 0)
      fail("no repair with PREDICT_DISABLE set");
    $display("repairs with PREDICT_DISABLE set: %0d", disabled_repairs);

    traffic_profile(20, 0, 10, 0, 40);
    force_mode = MIXED;
    wait_cycles(600);
    drain(200);
  endtask

  // Sixteen branches whose PC hashes share bits 5:0, so that small table 0 keeps one weight for each recency
  // position, and whose stack hashes differ. A branch is taken at odd positions only, which trains the weights of
  // neighbouring positions apart, so a branch found at a wrong position changes prd_conf.
  task automatic recency_sequence(input int rounds);
    logic [47:0] pc [16];
    logic [15:0] pch;
    logic [7:0] high_base;
    logic [5:0] low_bits;
    int order [16];
    int positions [16];
    int position;
    int branch;
    int swap;

    high_base = 8'(main_range(0, 255));
    low_bits = 6'(main_range(0, 63));
    for (int i = 0; i < 16; i++) begin
      pch = {high_base + 8'(37 * i), 2'b00, low_bits};
      pc[i] = random_pc();
      pc[i][17:2] = pch ^ pc[i][33:18] ^ {2'b00, pc[i][47:34]};
    end

    // first lookups of the sixteen, which leave branch 0 at the front
    sequence_length = 0;
    for (int i = 15; i >= 0; i--) begin
      sequence_pc[sequence_length] = pc[i];
      sequence_taken[sequence_length] = 1'b1;
      sequence_position[sequence_length] = -1;
      sequence_length++;
      order[i] = i;
    end

    // every position once a round: rising, falling, then shuffled
    for (int round = 0; round < rounds; round++) begin
      for (int i = 0; i < 16; i++)
        positions[i] = round == 1 ? 15 - i : i;
      if (round >= 2)
        for (int i = 15; i > 0; i--) begin
          branch = main_range(0, i);
          swap = positions[i];
          positions[i] = positions[branch];
          positions[branch] = swap;
        end
      for (int i = 0; i < 16; i++) begin
        position = positions[i];
        branch = order[position];
        for (int j = position; j > 0; j--)
          order[j] = order[j - 1];
        order[0] = branch;
        sequence_pc[sequence_length] = pc[branch];
        sequence_taken[sequence_length] = position % 2 == 1;
        sequence_position[sequence_length] = position;
        sequence_length++;
      end
    end
    sequence_next = 0;
  endtask

  // every recency position, back to back and then with lookup-free cycles
  task automatic recency_positions();
    for (int part = 0; part < 2; part++) begin
      drain(20);
      recency_sequence(6);
      force_mode = NATURAL;
      traffic_profile(part == 0 ? 0 : 40, 0, 8, 0, 0);
      positions_seen = '0;
      sequence_on = 1'b1;
      while (sequence_next < sequence_length)
        @(posedge clk);
      drain(20);
      sequence_on = 1'b0;
      if (positions_seen != 16'hffff)
        fail($sformatf("the recency sequence reached positions %b, not all sixteen", positions_seen));
    end
    $display("recency positions 0 to 15 reached back to back and with lookup-free cycles");
  endtask

  // R6: trip-8 loops with mispredicted exits under two bubble patterns
  task automatic test_loop();
    for (int pattern = 0; pattern < 3; pattern++) begin
      if (pattern > 0)
        both_resets();
      build_program(PROGRAM_TRIP8);
      force_mode = NATURAL;
      traffic_profile(0, 0, 10, 0, 20);
      if (pattern == 1)
        bubble_every = 2;
      if (pattern == 2)
        bubble_percent = 30;
      wait_cycles(1300);
      drain(150);
      dump_registers($sformatf("trip-8 loop, bubble pattern %0d", pattern));
    end
    if (loop_exit_misses == 0)
      fail("no loop exit was mispredicted");
    $display("mispredicted loop exits %0d", loop_exit_misses);
    recency_positions();
  endtask

  // R5: skewed payloads, a phase sweep, back-to-back transfers, counters near wrap and cfg_rst_n during requests
  task automatic test_regport();
    bit [31:0] value;
    bit [31:0] data;
    bit [31:0] earlier;
    build_program(PROGRAM_MIXED);
    force_mode = NATURAL;
    traffic_profile(25, 0, 10, 0, 20);
    dump_registers("after reset");

    for (int step = 0; step < 8 + EDGE_PHASES; step++) begin
      if (step < 8)
        set_cfg_phase(step);
      else
        set_cfg_edge_phase(EDGE_PHASE_PS[step - 8]);
      cfg_skew = step % 2 == 0;
      data = next_random(rng_main);
      cfg_write(8'h02, data);
      cfg_read(8'h02, value);
      if (value !== {22'd0, data[9:0]})
        fail($sformatf("THRESHOLD reads %h after writing %h", value, data));
      cfg_write(8'h01, data >> 7);
      cfg_read(8'h01, value);
      if (value !== {29'd0, data[9:7]})
        fail($sformatf("CONTROL reads %h after writing %h", value, data >> 7));
      cfg_read(8'h10, value);
      cfg_write(8'h00, data);
      cfg_write(8'h03, data);
      cfg_write(8'h20 + 8'(step), data);
      cfg_skew = 1'b0;
    end

    cfg_keep_request = 1'b1;
    for (int i = 0; i < 6; i++)
      cfg_write(8'h02, 32'(main_range(0, 1023)));
    cfg_read(8'h02, value);
    cfg_keep_request = 1'b0;
    cfg_read(8'h01, value);

    cfg_write(8'h01, 32'h1);
    drain(300);
    for (int i = 0; i < 9; i++)
      cfg_write(8'h10 + 8'(i), 32'hffff_fff0 + 32'(i));
    shadow_lookups = 32'hffff_fff0;
    shadow_repairs = 32'hffff_fff1;
    shadow_counts_valid = 1'b1;
    traffic_profile(30, 0, 10, 0, 0);
    cfg_write(8'h02, 32'h3ff);
    wait_cycles(400);
    drain(300);
    dump_registers("counters past the wrap");

    // write while the counter increments
    traffic_profile(0, 0, 6, 0, 0);
    for (int i = 0; i < 4; i++) begin
      cfg_write(8'h10, 32'h1234_0000 + 32'(i));
      cfg_write(8'h12 + 8'(i % 2), 32'h0);
    end
    drain(100);
    shadow_counts_valid = 1'b0;

    // cfg_rst_n pulsed while a request is up, at each cfg_clk cycle of the transfer
    traffic_profile(25, 0, 10, 0, 20);
    for (int offset = 0; offset < 10; offset++) begin
      set_cfg_phase(offset);
      cfg_drop_on_reset = offset % 2 == 1;
      side_done = 1'b0;
      side_offset = offset;
      fork
        begin
          @(cfg_raised);
          repeat (side_offset) @(posedge cfg_clk);
          #1.0;
          cfg_rst_n = 1'b0;
          cfg_reset_release(4);
          side_done = 1'b1;
        end
      join_none
      earlier = shadow_threshold;
      cfg_write(8'h02, 32'(100 + offset));
      wait (side_done);
      read_back_after_reset($sformatf("cfg_rst_n %0d cfg_clk cycles into a write", offset), 32'(100 + offset),
                            cfg_drop_on_reset ? earlier : 32'(100 + offset), value);
      cfg_drop_on_reset = 1'b0;
      shadow_threshold = value;
    end
    cfg_write(8'h02, 32'h18);
    cfg_write(8'h01, 32'h1);
    drain(100);
    predict_disable_edges();
  endtask

  // PREDICT_DISABLE set and cleared with a lookup in every cycle, until four edges of each kind change a prediction
  // the write cycle follows the cfg_clk phase, so the phase moves with every write
  task automatic predict_disable_edges();
    localparam int EDGES = 4;
    bit [31:0] value;
    bit [31:0] control;
    int set_before;
    int clear_before;
    int writes;
    set_before = disable_set_shown;
    clear_before = disable_clear_shown;
    edge_report = 1'b1;
    force_mode = NATURAL;
    traffic_profile(0, 0, 6, 0, 0);
    wait_cycles(200);
    writes = 0;
    while (disable_set_shown - set_before < EDGES || disable_clear_shown - clear_before < EDGES) begin
      if (writes == 40)
        fail($sformatf("PREDICT_DISABLE: %0d set and %0d cleared edges shown in %0d write pairs",
                       disable_set_shown - set_before, disable_clear_shown - clear_before, writes));
      set_cfg_phase(writes);
      control = writes % 4 == 3 ? 32'h2 : 32'h3;
      cfg_write(8'h01, control);
      cfg_read(8'h01, value);
      if (value !== control)
        fail($sformatf("CONTROL reads %h after writing %h", value, control));
      repeat (main_range(0, 8)) @(posedge cfg_clk);
      set_cfg_phase(writes + 3);
      cfg_write(8'h01, control & 32'h1);
      repeat (main_range(0, 8)) @(posedge cfg_clk);
      writes++;
    end
    edge_report = 1'b0;
    cfg_read(8'h00, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID reads %h", value));
    cfg_write(8'h01, 32'h1);
    drain(100);
    $display("PREDICT_DISABLE: %0d set and %0d cleared edges shown in %0d write pairs",
             disable_set_shown - set_before, disable_clear_shown - clear_before, writes);
  endtask

  // each reset alone in traffic, both together, and the first access after each
  task automatic test_reset();
    bit [31:0] value;
    build_program(PROGRAM_MIXED);
    force_mode = NATURAL;
    junk_in_reset = 1'b1;
    traffic_profile(15, 0, 15, 3, 20);
    wait_cycles(500);

    // rst_n alone with PREDICT_DISABLE set, a register request waiting through it
    cfg_write(8'h01, 32'h3);
    wait_cycles(200);
    side_done = 1'b0;
    fork
      begin
        clk_reset(260);
        side_done = 1'b1;
      end
    join_none
    wait_cycles(100);
    cfg_read(8'h10, value);
    wait (side_done);
    cfg_read(8'h01, value);
    if (value !== 32'h1)
      fail($sformatf("CONTROL reads %h after rst_n", value));
    traffic_profile(15, 0, 15, 3, 20);
    wait_cycles(400);

    // cfg_rst_n alone, then a request sampled at the third edge after it
    cfg_reset(4);
    while (cfg_high_edges < 2)
      @(posedge cfg_clk);
    #0.3;
    cfg_read(8'h00, value);
    if (value !== ID_VALUE)
      fail("first access after cfg_rst_n");
    wait_cycles(300);

    // a request held through cfg_rst_n
    fork
      cfg_read(8'h01, value);
      begin
        @(cfg_raised);
        cfg_reset(4);
      end
    join
    wait_cycles(200);

    // both at their minimum lengths together, in traffic, in both release orders
    // the read is raised once cfg_rst_n has ended, five cfg_clk periods in, and waits for clk
    fork
      clk_reset(260);
      cfg_reset(4);
      begin
        wait_cycles(5 * cfg_cycles);
        cfg_read(8'h00, value);
      end
    join
    traffic_profile(15, 0, 15, 3, 20);
    wait_cycles(300);

    // cfg_rst_n falls up to 1.2 cfg_clk periods after it is started, and still before rst_n rises
    fork
      clk_reset(260);
      begin
        wait_cycles(260 - (6 * cfg_cycles + 4) / 5);
        cfg_reset(4);
      end
    join
    traffic_profile(15, 0, 15, 3, 20);
    wait_cycles(300);
    release_at_edge_phases();
    drain(200);
    dump_registers("after the resets");
    test_mode_resets();
  endtask

  // rst_n released at each phase of EDGE_PHASE_PS. At 0 ps and below, a LOOKUPS read is captured that far from release
  // edge 3, where the synchronizer first samples a request. Above it, the read waits through the reset, and the release
  // puts its acknowledge, raised at edge 5, that far before a cfg_clk edge. The settle model may take one edge more.
  task automatic release_at_edge_phases();
    bit [31:0] value;
    int edge_ps;
    int expected;
    int taken_edge;
    int taken_sample;
    bit acknowledge_up;
    string outcomes;
    outcomes = "";
    foreach (EDGE_PHASE_PS[i]) begin
      edge_ps = EDGE_PHASE_PS[i];
      set_cfg_edge_phase(edge_ps);
      clk_reset_assert();
      taken_edge = 0;
      taken_sample = 0;
      if (edge_ps <= 0) begin
        while (rst_low_edges < 260)
          @(posedge clk);
        fork
          cfg_read(8'h10, value);
          begin
            @(cfg_raised);
            #(real'(cfg_period_ps - edge_ps - 3 * period_ps) / 1000.0 - REQUEST_DELAY_NS + period_ns * 0.3);
            rst_n = 1'b1;
            while (ref_model.request_sync_1 !== 1'b1)
              @(negedge clk);
            taken_edge = rst_high_edges;
            if (clk_rise_distance(cfg_last_rise_ps) != longint'(edge_ps) || ref_model.request !== 1'b1)
              fail($sformatf("the read was not captured at %0d ps from a clk rising edge", edge_ps));
          end
        join
        expected = edge_ps < 0 ? 3 : 4;
        if (taken_edge != expected && !(ref_model.settle_on && taken_edge == expected + 1))
          fail($sformatf("a request captured %0d ps from clk edge 3 of the release was taken at edge %0d", edge_ps, taken_edge));
        outcomes = {outcomes, $sformatf(" %0d:edge %0d", edge_ps, taken_edge)};
      end else begin
        fork
          cfg_read(8'h10, value);
          begin
            while (rst_low_edges < 260)
              @(posedge clk);
            @(posedge cfg_clk);
            #(real'(cfg_period_ps - edge_ps - 5 * period_ps) / 1000.0 + period_ns * 0.3);
            rst_n = 1'b1;
            @(posedge cfg_clk);
            taken_edge = rst_high_edges;
            acknowledge_up = ref_model.acknowledge === 1'b1;
            do begin
              @(negedge cfg_clk);
              taken_sample++;
            end while (ref_model.acknowledge_sync_1 !== 1'b1 && taken_sample < 3);
            if (clk_rise_distance(cfg_last_rise_ps) != longint'(edge_ps))
              fail($sformatf("the acknowledge was not sampled %0d ps after a clk rising edge", edge_ps));
          end
        join
        if (taken_edge != 5 || !acknowledge_up)
          fail($sformatf("the first cfg_clk edge after the release came %0d ps after clk edge %0d with the acknowledge %0s, not after it rose at edge 5",
                         edge_ps, taken_edge, acknowledge_up ? "up" : "down"));
        if (taken_sample != 1 && !(ref_model.settle_on && taken_sample == 2))
          fail($sformatf("an acknowledge raised %0d ps before a cfg_clk edge was taken at the cfg_clk edge %0d after it",
                         edge_ps, taken_sample));
        outcomes = {outcomes, $sformatf(" %0d:cfg_clk %0d", edge_ps, taken_sample)};
      end
      wait_clk_out_of_reset();
      traffic_profile(15, 0, 15, 3, 20);
      cfg_read(8'h00, value);
      if (value !== ID_VALUE)
        fail($sformatf("ID reads %h after rst_n at %0d ps", value, edge_ps));
    end
    $display("rst_n at each edge phase, offset and the edge that took the request (0 ps and below) or the acknowledge:%s", outcomes);
    set_run_phase();
  endtask

  // test mode without shift: the reset pins act at the first edge that samples them, with no synchronizer
  task automatic test_mode_resets();
    bit [31:0] value;
    test_mode = 1'b1;
    traffic_profile(15, 0, 15, 3, 20);
    wait_cycles(300);

    fork
      clk_reset(260);
      begin
        wait_cycles(100);
        cfg_read(8'h10, value);
      end
    join
    traffic_profile(15, 0, 15, 3, 20);
    wait_cycles(300);

    fork
      cfg_read(8'h01, value);
      begin
        @(cfg_raised);
        cfg_reset(4);
      end
    join
    cfg_reset(4);
    cfg_read(8'h00, value);
    if (value !== ID_VALUE)
      fail("first access after cfg_rst_n in test mode");
    wait_cycles(100);

    fork
      clk_reset(260);
      cfg_reset(4);
    join
    traffic_profile(15, 0, 15, 3, 20);
    wait_cycles(300);
    drain(100);
    dump_registers("test mode");
    test_mode = 1'b0;
    traffic_profile(15, 0, 15, 3, 20);
    wait_cycles(200);
  endtask

  // After a reset that met a transfer, ID and then THRESHOLD are read. A transfer performed twice, or a request kept
  // through cfg_rst_n, moves every later acknowledge by one transfer, so the ID read returns another register.
  task automatic read_back_after_reset(input string label, input bit [31:0] first, input bit [31:0] second,
                                       output bit [31:0] value);
    cfg_read(8'h00, value);
    if (value !== ID_VALUE)
      fail($sformatf("%s: ID reads %h", label, value));
    cfg_read(8'h02, value);
    if (value !== first && value !== second)
      fail($sformatf("%s: THRESHOLD reads %h, where only %s can be", label, value,
                     first == second ? $sformatf("%h", first) : $sformatf("%h or %h", first, second)));
  endtask

  // a reset in each cycle of a register transfer
  task automatic test_transfer_reset();
    localparam bit [31:0] RESET_THRESHOLD = 32'h18;
    bit [31:0] value;
    bit [31:0] earlier;
    bit [31:0] written;
    build_program(PROGRAM_MIXED);
    force_mode = NATURAL;
    traffic_profile(30, 0, 10, 0, 10);
    wait_cycles(100);

    // rst_n leaves a write hit by it at its reset value or performs it again, and THRESHOLD is reset under a read
    for (int offset = 0; offset < transfer_cycles; offset++) begin
      fork
        if (offset % 2 == 0)
          cfg_write(8'h02, 32'(offset * 7));
        else
          cfg_read(8'h10, value);
        begin
          @(cfg_raised);
          repeat (offset) @(posedge clk);
          #(period_ns * 0.3);
          rst_n = 1'b0;
          clk_reset_release(260);
        end
      join
      wait_clk_out_of_reset();
      traffic_profile(30, 0, 10, 0, 10);
      wait_cycles(6);
      written = offset % 2 == 0 ? 32'(offset * 7) : RESET_THRESHOLD;
      read_back_after_reset($sformatf("rst_n %0d cycles into a transfer", offset), RESET_THRESHOLD, written, earlier);
    end

    // a write that the master keeps up through cfg_rst_n is performed, and one that it drops may be lost
    for (int offset = 0; offset < 8; offset++) begin
      cfg_drop_on_reset = offset % 3 == 2;
      written = 32'(offset + 300);
      fork
        cfg_write(8'h02, written);
        begin
          @(cfg_raised);
          repeat (offset) @(posedge cfg_clk);
          #1.0;
          cfg_rst_n = 1'b0;
          cfg_reset_release(4);
        end
      join
      if (!cfg_drop_on_reset)
        earlier = written;
      cfg_drop_on_reset = 1'b0;
      fork
        cfg_read(8'h02, value);
        begin
          @(cfg_raised);
          repeat (offset) @(posedge cfg_clk);
          #1.0;
          cfg_rst_n = 1'b0;
          rst_n = 1'b0;
          fork
            cfg_reset_release(4);
            clk_reset_release(260);
          join
        end
      join
      wait_clk_out_of_reset();
      traffic_profile(30, 0, 10, 0, 10);
      wait_cycles(6);

      // the read met by both resets returns the value before them or is performed again after rst_n
      if (value !== earlier && value !== written && value !== RESET_THRESHOLD)
        fail($sformatf("both resets %0d cfg_clk cycles into a read: THRESHOLD reads %h, where only %h, %h or %h can be",
                       offset, value, earlier, written, RESET_THRESHOLD));
      read_back_after_reset($sformatf("both resets %0d cfg_clk cycles into a read", offset), RESET_THRESHOLD,
                            RESET_THRESHOLD, earlier);
    end
    edge_reset_writes();
    reset_drops_waiting_write();
    reset_at_acknowledge_edge();
    cfg_write(8'h02, 32'h18);
    cfg_write(8'h01, 32'h1);
    drain(100);
  endtask

  // N5: a THRESHOLD write waits through rst_n, and cfg_rst_n drops it near the first clk edges out of reset
  // cfg_rst_n falls 2 ns after a cfg_clk edge and clears the captured request three cfg_clk periods after that edge,
  // which is 3 * cfg_cycles clk edges later. rst_n rises after the clk edge that ends the lead, which moves the clear
  // over clk edges 1 to 8 of the release
  bit dropped_ack_watch = 1'b0;

  always @(posedge cfg_clk) begin
    #1.0;
    if (dropped_ack_watch && (dut_cfg_ack !== 1'b0 || ref_cfg_ack !== 1'b0))
      fail($sformatf("cfg_ack for a request that cfg_rst_n dropped (design %b, model %b)", dut_cfg_ack, ref_cfg_ack));
  end

  // the steps after the first eight put the clear a few ps from release edge 3 or 4, at the phases of EDGE_PHASE_PS
  // where the outcome can change
  localparam int N5_EDGE_STEPS = 6;
  localparam int N5_EDGE_AT [N5_EDGE_STEPS] = '{3, 3, 3, 4, 4, 4};
  localparam int N5_EDGE_PS [N5_EDGE_STEPS] = '{-1, 0, 1, -4, -2, -1};

  task automatic reset_drops_waiting_write();
    localparam bit [9:0] RESET_THRESHOLD = 10'h018;
    bit [31:0] value;
    bit [9:0] new_value;
    int lead;
    int edge_step;
    int clear_edge;
    int performed;
    int never;
    bit [8:0] clear_edges;
    string outcomes;
    string edge_outcomes;
    drain(20);
    new_value = ~RESET_THRESHOLD;
    performed = 0;
    never = 0;
    clear_edges = '0;
    outcomes = "";
    edge_outcomes = "";
    for (int step = 0; step < 8 + N5_EDGE_STEPS; step++) begin
      edge_step = step - 8;
      if (step < 8) begin
        set_cfg_phase(step);
        lead = 3 * cfg_cycles - step;
      end else begin
        set_cfg_edge_phase(N5_EDGE_PS[edge_step]);
      end
      clk_reset_assert();
      cfg_drop_on_reset = 1'b1;
      dropped_ack_watch = 1'b1;
      fork
        cfg_write(8'h02, 32'(new_value));
      join_none

      // the write waits in the cfg_clk domain while the clk domain is in reset
      while (rst_low_edges < 260 || ref_model.request !== 1'b1)
        @(posedge clk);
      if (ref_model.hold_we !== 1'b1 || ref_model.hold_addr !== 8'h02 || ref_model.hold_wdata[9:0] !== new_value)
        fail("N5: the THRESHOLD write is not the captured request");
      @(posedge cfg_clk);
      clear_edge = 0;
      fork
        begin
          #2.0;
          cfg_rst_n = 1'b0;
          cfg_reset_release(4);
        end
        begin
          // an edge step counts no clk edge from this cfg_clk edge, which may fall at the same time as one
          if (step < 8)
            repeat (lead) @(posedge clk);
          else
            #(real'(3 * cfg_period_ps - N5_EDGE_PS[edge_step] - N5_EDGE_AT[edge_step] * period_ps) / 1000.0);
          #(period_ns * 0.3);
          rst_n = 1'b1;
          for (int n = 1; n <= 10; n++) begin
            @(posedge clk);
            if (clear_edge == 0 && ref_model.request !== 1'b1)
              clear_edge = n;
          end
        end
      join
      if (clear_edge == 0)
        fail("N5: cfg_rst_n did not clear the captured request");
      if (step >= 8 && clear_edge != N5_EDGE_AT[edge_step] + (N5_EDGE_PS[edge_step] < 0 ? 0 : 1))
        fail($sformatf("N5: cfg_rst_n %0d ps from clk edge %0d of the release cleared the request at edge %0d",
                       N5_EDGE_PS[edge_step], N5_EDGE_AT[edge_step], clear_edge));
      clear_edges[clear_edge] = 1'b1;
      repeat (6) @(posedge cfg_clk);
      dropped_ack_watch = 1'b0;
      cfg_drop_on_reset = 1'b0;

      // performed once and whole, or never
      cfg_read(8'h02, value);
      if (value != 32'(new_value) && value != 32'(RESET_THRESHOLD))
        fail($sformatf("N5: THRESHOLD reads %h after a write of %h over %h dropped at clk edge %0d of the release",
                       value, new_value, RESET_THRESHOLD, clear_edge));
      if (step >= 8) begin
        edge_outcomes = {edge_outcomes, $sformatf(" %0d@%0d:%0s", N5_EDGE_PS[edge_step], N5_EDGE_AT[edge_step],
                                                  value == 32'(new_value) ? "done" : "never")};
      end else if (value == 32'(new_value)) begin
        performed++;
        outcomes = {outcomes, $sformatf(" %0d:done", clear_edge)};
      end else begin
        never++;
        outcomes = {outcomes, $sformatf(" %0d:never", clear_edge)};
      end
      shadow_threshold = value;
    end
    if (clear_edges[3] !== 1'b1 || clear_edges[4] !== 1'b1)
      fail($sformatf("N5: requests cleared at clk edges %b of the release, not at edges 3 and 4", clear_edges));
    $display("cfg_rst_n after the rst_n release, clearing edge and outcome:%s (%0d done, %0d never)", outcomes, performed, never);
    $display("cfg_rst_n a few ps from a clk edge of the release, offset@edge and outcome:%s", edge_outcomes);
  endtask

  // rst_n ends the acknowledge of a THRESHOLD write a few ps before, at and after the cfg_clk edge that would first
  // sample it. The write completes with the data read before the reset where that edge takes the acknowledge, and is
  // performed again after the reset where it does not.
  localparam int ACKNOWLEDGE_EDGE_PHASES = 3;
  localparam int ACKNOWLEDGE_EDGE_PS [ACKNOWLEDGE_EDGE_PHASES] = '{-1, 0, 1};

  task automatic reset_at_acknowledge_edge();
    localparam bit [9:0] WRITTEN = 10'h2a5;
    localparam bit [9:0] RESET_THRESHOLD = 10'h018;
    bit [31:0] value;
    int edge_ps;
    bit before_seen;
    bit again_seen;
    string outcomes;
    before_seen = 1'b0;
    again_seen = 1'b0;
    outcomes = "";
    foreach (ACKNOWLEDGE_EDGE_PS[i]) begin
      edge_ps = ACKNOWLEDGE_EDGE_PS[i];
      set_cfg_edge_phase(edge_ps);
      repeat (2) @(posedge cfg_clk);
      fork
        cfg_write(8'h02, 32'(WRITTEN));
        begin
          // the request is captured one cfg_clk period after it is raised and its acknowledge first sampled one
          // period later, and the reset clears the acknowledge at edge 3, placed edge_ps before that sample
          @(cfg_raised);
          #(real'(2 * cfg_period_ps - edge_ps - 3 * period_ps) / 1000.0 - REQUEST_DELAY_NS + period_ns * 0.3);
          if (ref_model.acknowledge !== 1'b1 || ref_model.acknowledge_sync_1 !== 1'b0)
            fail($sformatf("the acknowledge is not up and unsampled when rst_n falls at %0d ps", edge_ps));
          rst_n = 1'b0;
          clk_reset_release(260);
        end
      join
      wait_clk_out_of_reset();
      traffic_profile(30, 0, 10, 0, 10);
      cfg_read(8'h02, value);
      if (value == 32'(RESET_THRESHOLD)) begin
        before_seen = 1'b1;
        outcomes = {outcomes, $sformatf(" %0d:before", edge_ps)};
      end else if (value == 32'(WRITTEN)) begin
        again_seen = 1'b1;
        outcomes = {outcomes, $sformatf(" %0d:again", edge_ps)};
      end else begin
        fail($sformatf("THRESHOLD reads %h after a write of %h with rst_n ending its acknowledge at %0d ps",
                       value, WRITTEN, edge_ps));
      end
      shadow_threshold = value;
    end
    if (!before_seen || !again_seen)
      fail($sformatf("rst_n at the first sample of the acknowledge gave one outcome only:%s", outcomes));
    $display("rst_n ending the acknowledge at the cfg_clk edge that first samples it, offset and outcome:%s", outcomes);
    set_run_phase();
  endtask

  // C2: cfg_rst_n falls within 0.1 ns of the cfg_clk edge that captures a THRESHOLD write, in every cfg_clk phase
  // the write flips all ten bits, so a partly cleared transfer would read back as neither value
  task automatic edge_reset_writes();
    real shifts [6] = '{-0.1, -0.05, -0.002, 0.002, 0.05, 0.1};
    bit [31:0] value;
    bit [9:0] old_value;
    bit [9:0] new_value;
    int done;
    int not_done;
    done = 0;
    not_done = 0;
    for (int step = 0; step < 8; step++) begin
      set_cfg_phase(step);
      foreach (shifts[i]) begin
        cfg_read(8'h02, value);
        old_value = value[9:0];
        new_value = ~old_value;
        cfg_drop_on_reset = i % 2 == 1;
        repeat (4) @(posedge cfg_clk);
        side_done = 1'b0;
        fork
          edge_reset(shifts[i], new_value);
        join_none
        cfg_write(8'h02, 32'(new_value));
        wait (side_done);
        cfg_drop_on_reset = 1'b0;
        cfg_read(8'h02, value);
        if (value == 32'(new_value))
          done++;
        else if (value == 32'(old_value))
          not_done++;
        else
          fail($sformatf("THRESHOLD reads %h after a write of %h over %h with cfg_rst_n falling %.3f ns from the capture edge",
                         value, new_value, old_value, shifts[i]));
      end
    end
    $display("cfg_rst_n at the capture edge: %0d writes done whole, %0d not done", done, not_done);
  endtask

  // the request rises shortly after an edge, and the capture edge is one cfg_clk period after that edge
  task automatic edge_reset(input real shift, input bit [9:0] data);
    realtime fall_time;
    realtime edge_time;
    @(cfg_raised);
    if (shift < 0.0) begin
      #(real'(cfg_period_ps) / 1000.0 - REQUEST_DELAY_NS + shift);
      cfg_rst_n = 1'b0;
      fall_time = $realtime;
      @(posedge cfg_clk);
      edge_time = $realtime;
    end else begin
      @(posedge cfg_clk);
      edge_time = $realtime;
      #(shift);
      cfg_rst_n = 1'b0;
      fall_time = $realtime;
    end
    #0.001;
    if (fall_time - edge_time > shift + 0.0015 || fall_time - edge_time < shift - 0.0015)
      fail($sformatf("cfg_rst_n fell %.4f ns from the capture edge, not %.3f", fall_time - edge_time, shift));
    if (ref_model.request !== 1'b1 || ref_model.hold_wdata[9:0] !== data)
      fail("the write was not captured at the edge next to the cfg_rst_n fall");
    cfg_reset_release(4);
    side_done = 1'b1;
  endtask

  // TRAIN_MISPREDICT_ONLY edge: a burst with a lookup in every cycle starts when the CONTROL request rises, so the
  // write lands inside it. THRESHOLD is 1023 and every branch resolves as predicted, so each branch trains exactly
  // when its record keeps the flag, and TRAINED shows the first lookup that the write reaches.
  int mispredict_only_set_shown = 0;
  int mispredict_only_clear_shown = 0;

  task automatic mispredict_only_edge(input bit set, input bit prediction_off, input bit enable, input int phase);
    bit [31:0] control;
    bit [31:0] before_control;
    bit [31:0] trained_before;
    bit [31:0] dropped_before;
    bit [31:0] trained_after;
    bit [31:0] dropped_after;
    int threshold;
    int burst;
    int first;
    int tag;
    int expected;
    int expected_tags [64];
    int before_tag;
    int first_tag;
    bit before_trained;
    bit first_trained;
    longint write_cycle;
    bit applies;

    control = {29'd0, set, prediction_off, enable};
    before_control = {29'd0, !set, prediction_off, enable};
    drain(20);
    if (shadow_control !== before_control) begin
      cfg_write(8'h01, before_control);
      drain(20);
    end
    wait_trainer_idle();
    cfg_read(8'h12, trained_before);
    cfg_read(8'h13, dropped_before);
    threshold = int'(shadow_threshold[9:0]);

    // with TRAIN_ENABLE at 0 all branches but the first two wait until it is 1 again, so that their flags show
    set_cfg_phase(phase);
    burst = 2 * cfg_cycles + 12;
    first = next_tag;
    hold_mask = '0;
    if (!enable)
      for (int i = 2; i < burst; i++)
        hold_mask[(first + i) % 64] = 1'b1;
    force_mode = CORRECT;
    control_write_seen = 1'b0;
    started_count = 0;
    started_watch = 1'b1;
    fork
      cfg_write(8'h01, control);
      begin
        @(cfg_raised);
        traffic_profile(0, 0, 6, 0, 0);
        fetch_budget = burst;
      end
    join
    while (fetch_budget != 0)
      @(posedge clk);
    if (!control_write_seen || control_write_value !== control[2:0])
      fail("TRAIN_MISPREDICT_ONLY: no CONTROL write performed during the burst");
    write_cycle = control_write_cycle;
    if (!enable) begin
      cfg_write(8'h01, control | 32'h1);
      for (int i = 0; i < burst; i++)
        branch_held[(first + i) % 64] = 1'b0;
    end
    drain(20);
    wait_trainer_idle();
    started_watch = 1'b0;
    cfg_read(8'h12, trained_after);
    cfg_read(8'h13, dropped_after);

    // the lookup sampled at the end of W - 4 is the first whose prediction is formed after the write
    expected = 0;
    before_tag = -1;
    first_tag = -1;
    for (int i = 0; i < burst; i++) begin
      tag = (first + i) % 64;
      applies = branch_cycle[tag] >= write_cycle - 4;
      if (branch_cycle[tag] == write_cycle - 5)
        before_tag = tag;
      if (branch_cycle[tag] == write_cycle - 4)
        first_tag = tag;
      if (branch_resolve_train[tag] && branch_conf[tag] < threshold && (applies ? !set : set)) begin
        expected_tags[expected] = tag;
        expected++;
      end
    end
    if (before_tag < 0 || first_tag < 0)
      fail($sformatf("TRAIN_MISPREDICT_ONLY written in cycle %0d: no lookups in cycles %0d and %0d",
                     write_cycle, write_cycle - 5, write_cycle - 4));
    if (branch_conf[before_tag] >= threshold || branch_conf[first_tag] >= threshold
        || !branch_resolve_train[before_tag] || !branch_resolve_train[first_tag])
      fail("TRAIN_MISPREDICT_ONLY: the branches next to the edge cannot show it");
    if (trained_after - trained_before != expected)
      fail($sformatf("TRAIN_MISPREDICT_ONLY %0d written in cycle %0d: TRAINED grew by %0d, expected %0d",
                     set, write_cycle, trained_after - trained_before, expected));
    if (dropped_after != dropped_before)
      fail($sformatf("TRAIN_MISPREDICT_ONLY: DROPPED grew by %0d", dropped_after - dropped_before));
    if (started_count != expected)
      fail($sformatf("TRAIN_MISPREDICT_ONLY: %0d updates started in the model, expected %0d", started_count, expected));
    before_trained = 1'b0;
    first_trained = 1'b0;
    for (int i = 0; i < expected; i++) begin
      if (started_tag[i] != expected_tags[i])
        fail($sformatf("TRAIN_MISPREDICT_ONLY: update %0d started for tag %0d, expected %0d", i, started_tag[i],
                       expected_tags[i]));
      if (started_tag[i] == before_tag)
        before_trained = 1'b1;
      if (started_tag[i] == first_tag)
        first_trained = 1'b1;
    end
    if (before_trained != set || first_trained == set)
      fail("TRAIN_MISPREDICT_ONLY: the edge is not between the lookups of W - 5 and W - 4");
    if (set)
      mispredict_only_set_shown++;
    else
      mispredict_only_clear_shown++;
    $display("TRAIN_MISPREDICT_ONLY %0d with PREDICT_DISABLE %0d and TRAIN_ENABLE %0d, written in cycle %0d: tag %0d of cycle %0d trained %0d, tag %0d of cycle %0d trained %0d, TRAINED grew by %0d for %0d lookups",
             set, prediction_off, enable, write_cycle, before_tag, write_cycle - 5, before_trained, first_tag, write_cycle - 4,
             first_trained, trained_after - trained_before, burst);
  endtask

  // branches looked up and resolved one at a time, each counted in TRAINED by the rule of the interface
  task automatic single_branches(input int count, input int mode, output int trained);
    bit [31:0] trained_before;
    bit [31:0] trained_after;
    int tag;
    int expected;
    drain(10);
    wait_trainer_idle();
    cfg_read(8'h12, trained_before);
    expected = 0;
    for (int i = 0; i < count; i++) begin
      tag = next_tag;
      hold_mask = 64'h1 << tag;
      force_mode = CORRECT;
      traffic_profile(0, 0, 0, 0, 0);
      fetch_budget = 1;
      wait_delivered(tag);
      resolve_now(tag, mode);
      drain(10);
      if (shadow_control[0] && (mode == WRONG || (branch_conf[tag] < int'(shadow_threshold[9:0]) && !shadow_control[2])))
        expected++;
    end
    wait_trainer_idle();
    cfg_read(8'h12, trained_after);
    if (trained_after - trained_before != expected)
      fail($sformatf("CONTROL %h: TRAINED grew by %0d over %0d single branches, expected %0d", shadow_control,
                     trained_after - trained_before, count, expected));
    trained = expected;
  endtask

  // a burst with a lookup in every cycle, all resolved as predicted
  task automatic correct_burst(input int count, output int trained);
    bit [31:0] trained_before;
    bit [31:0] trained_after;
    int first;
    int expected;
    drain(10);
    wait_trainer_idle();
    cfg_read(8'h12, trained_before);
    first = next_tag;
    force_mode = CORRECT;
    traffic_profile(0, 0, 6, 0, 0);
    fetch_budget = count;
    while (fetch_budget != 0)
      @(posedge clk);
    drain(20);
    wait_trainer_idle();
    cfg_read(8'h12, trained_after);
    expected = 0;
    for (int i = 0; i < count; i++)
      if (branch_resolve_train[(first + i) % 64] && branch_flag[(first + i) % 64])
        expected++;
    if (trained_after - trained_before != expected)
      fail($sformatf("CONTROL %h: TRAINED grew by %0d over a burst of %0d, expected %0d", shadow_control,
                     trained_after - trained_before, count, expected));
    trained = expected;
  endtask

  task automatic test_mispredict_only();
    bit [31:0] value;
    int wrong_trained;
    int correct_trained;
    build_program(PROGRAM_MIXED);
    force_mode = NATURAL;
    traffic_profile(10, 0, 10, 0, 0);
    wait_cycles(400);
    drain(20);
    cfg_write(8'h02, 32'h3ff);

    // both edges with PREDICT_DISABLE and TRAIN_ENABLE in each combination
    for (int combination = 0; combination < 4; combination++) begin
      mispredict_only_edge(1'b1, combination[1], !combination[0], 2 * combination);
      mispredict_only_edge(1'b0, combination[1], !combination[0], 2 * combination + 1);
    end

    // with the bit set a mispredict still trains and a correct prediction does not, unless TRAIN_ENABLE is 0
    for (int combination = 0; combination < 4; combination++) begin
      cfg_write(8'h01, {29'd0, 1'b1, combination[1] == 1'b1, combination[0] == 1'b0});
      single_branches(3, WRONG, wrong_trained);
      single_branches(3, CORRECT, correct_trained);
      if (correct_trained != 0 || wrong_trained != (combination[0] == 1'b0 ? 3 : 0))
        fail($sformatf("CONTROL %h: %0d mispredicted and %0d correct branches trained", shadow_control, wrong_trained,
                       correct_trained));
      $display("CONTROL %h: 3 mispredicted branches trained %0d, 3 correct ones %0d", shadow_control, wrong_trained,
               correct_trained);
    end
    cfg_write(8'h01, 32'h1);
    single_branches(3, CORRECT, correct_trained);
    if (correct_trained != 3)
      fail($sformatf("CONTROL 1: %0d of 3 correct branches with low confidence trained", correct_trained));

    // rst_n in traffic with the bit set: CONTROL reads 0x1 afterwards and the bit applies no more
    cfg_write(8'h01, 32'h5);
    force_mode = NATURAL;
    traffic_profile(10, 0, 10, 0, 20);
    wait_cycles(200);
    clk_reset(260);
    wait_clk_out_of_reset();
    traffic_profile(10, 0, 10, 0, 20);
    cfg_read(8'h01, value);
    if (value !== 32'h1)
      fail($sformatf("CONTROL reads %h after rst_n with TRAIN_MISPREDICT_ONLY set", value));
    cfg_write(8'h02, 32'h3ff);
    correct_burst(2 * cfg_cycles + 12, correct_trained);
    if (correct_trained != 2 * cfg_cycles + 12)
      fail($sformatf("after rst_n %0d of %0d correct branches with low confidence trained", correct_trained,
                     2 * cfg_cycles + 12));
    $display("after rst_n with TRAIN_MISPREDICT_ONLY set: CONTROL reads 1, %0d of %0d correct branches trained",
             correct_trained, 2 * cfg_cycles + 12);

    // random CONTROL and THRESHOLD writes in traffic with mispredicts, held branches and late resolves
    force_mode = MIXED;
    wrong_percent = 20;
    traffic_profile(15, 0, 20, 5, 30);
    for (int i = 0; i < 24; i++) begin
      value = 32'(main_range(0, 7));
      if (main_range(0, 3) != 0)
        value[0] = 1'b1;
      if (i % 6 == 2)
        hold_mask[(next_tag + 7) % 64] = 1'b1;
      cfg_write(8'h01, value);
      if (i % 3 == 0)
        cfg_write(8'h02, main_range(0, 1) == 1 ? main_range(0, 60) : main_range(0, 1023));
      repeat (main_range(0, 8)) @(posedge cfg_clk);
      if (i % 6 == 5)
        for (int t = 0; t < 64; t++)
          branch_held[t] = 1'b0;
    end
    cfg_write(8'h01, 32'h1);
    drain(200);

    if (mispredict_only_set_shown < 4 || mispredict_only_clear_shown < 4)
      fail($sformatf("TRAIN_MISPREDICT_ONLY: %0d set and %0d cleared edges shown", mispredict_only_set_shown,
                     mispredict_only_clear_shown));
    $display("TRAIN_MISPREDICT_ONLY: %0d set and %0d cleared edges shown, %0d record flags and %0d resolves checked",
             mispredict_only_set_shown, mispredict_only_clear_shown, flags_checked, pendings_checked);
  endtask

  // phase of each crossing in test=regport_phase, from the cfg_clk edge that captures a request to the next clk edge,
  // and from a clk edge to the cfg_clk edge that first samples the acknowledge
  localparam int PHASE_BINS = 16;
  bit [PHASE_BINS-1:0] request_phases = '0;
  bit [PHASE_BINS-1:0] acknowledge_phases = '0;
  bit request_seen = 1'b0;
  bit acknowledge_seen = 1'b0;

  // the same edges at the fixed phases of EDGE_PHASE_PS
  bit edge_phases_on = 1'b0;
  bit [EDGE_PHASES-1:0] request_edge_phases = '0;
  bit [EDGE_PHASES-1:0] acknowledge_edge_phases = '0;

  always @(negedge cfg_clk) begin
    longint to_clk;
    longint from_rise;
    if (setup_done && cfg_drift) begin
      to_clk = ((period_ps / 2 - cfg_last_rise_ps) % period_ps + period_ps) % period_ps;
      if (ref_model.request === 1'b1 && !request_seen)
        request_phases[int'(to_clk * PHASE_BINS / period_ps)] = 1'b1;
      if (ref_model.acknowledge_sync_1 === 1'b1 && !acknowledge_seen)
        acknowledge_phases[int'((period_ps - to_clk) % period_ps * PHASE_BINS / period_ps)] = 1'b1;
    end
    if (setup_done && edge_phases_on) begin
      from_rise = clk_rise_distance(cfg_last_rise_ps);
      for (int i = 0; i < EDGE_PHASES; i++)
        if (from_rise == longint'(EDGE_PHASE_PS[i])) begin
          if (ref_model.request === 1'b1 && !request_seen)
            request_edge_phases[i] = 1'b1;
          if (ref_model.acknowledge_sync_1 === 1'b1 && !acknowledge_seen)
            acknowledge_edge_phases[i] = 1'b1;
        end
    end
    if (setup_done && (cfg_drift || edge_phases_on)) begin
      request_seen = ref_model.request === 1'b1;
      acknowledge_seen = ref_model.acknowledge_sync_1 === 1'b1;
    end
  end

  // a random read or write, checked where the bench knows the value, and a gap unless the request is kept up
  task automatic phase_transfer();
    bit [31:0] value;
    bit [31:0] data;
    bit back_to_back;
    back_to_back = main_range(0, 3) == 0;
    cfg_keep_request = back_to_back;
    cfg_skew = main_range(0, 3) == 0;
    data = next_random(rng_main);
    case (main_range(0, 9))
      0, 1: cfg_write(8'h02, data);
      2: begin
        if (main_range(0, 3) != 0)
          data[0] = 1'b1;
        cfg_write(8'h01, data);
      end
      3: begin
        cfg_read(8'h00, value);
        if (value !== ID_VALUE)
          fail($sformatf("ID reads %h", value));
      end
      4: begin
        cfg_read(8'h01, value);
        if (value !== shadow_control)
          fail($sformatf("CONTROL reads %h, written %h", value, shadow_control));
      end
      5: begin
        cfg_read(8'h02, value);
        if (value !== shadow_threshold)
          fail($sformatf("THRESHOLD reads %h, written %h", value, shadow_threshold));
      end
      6: begin
        cfg_read(8'h03, value);
        if (value[31:12] !== 0 || value[11:8] !== 4'd6 || value[7:5] !== 0 || value[4:0] < 8 || value[4:0] > 16)
          fail($sformatf("CONFIG reads %h", value));
      end
      default: cfg_read(8'(8'h10 + main_range(0, 8)), value);
    endcase
    if (!back_to_back)
      repeat (main_range(0, 3)) @(posedge cfg_clk);
  endtask

  // register transfers while cfg_clk drifts against clk, until both crossings have met every sixteenth of the period,
  // then at each phase of EDGE_PHASE_PS
  localparam int EDGE_PHASE_TRANSFERS = 4;

  task automatic test_regport_phase();
    bit [31:0] value;
    int transfers;
    build_program(PROGRAM_MIXED);
    force_mode = NATURAL;
    traffic_profile(20, 0, 10, 0, 20);
    drift_offset_ps = longint'(cfg_offset_ns * 1000.0);
    cfg_drift = 1'b1;
    transfers = 0;
    while (transfers < 64 || request_phases != '1 || acknowledge_phases != '1) begin
      if (transfers == 600)
        fail($sformatf("register port phases not all met in 600 transfers: request %b, acknowledge %b",
                       request_phases, acknowledge_phases));
      phase_transfer();
      transfers++;
    end
    cfg_keep_request = 1'b0;
    cfg_skew = 1'b0;
    cfg_read(8'h00, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID reads %h", value));
    $display("register port with cfg_clk at %0d clk periods plus %0d ps: %0d transfers, request and acknowledge met all %0d phases",
             cfg_cycles, DRIFT_STEP_PS, transfers, PHASE_BINS);

    // a new phase takes effect at the cfg_clk edge after the next, and a request kept up for another transfer is
    // dropped first, so that the master does not change it at a cfg_clk edge
    cfg_drift = 1'b0;
    foreach (EDGE_PHASE_PS[i]) begin
      set_cfg_edge_phase(EDGE_PHASE_PS[i]);
      repeat (2) @(posedge cfg_clk);
      edge_phases_on = 1'b1;
      repeat (EDGE_PHASE_TRANSFERS)
        phase_transfer();
      if (cfg_keep_request) begin
        cfg_keep_request = 1'b0;
        cfg_req = 1'b0;
        cfg_payload_junk();
      end
    end
    cfg_skew = 1'b0;
    cfg_read(8'h00, value);
    edge_phases_on = 1'b0;
    if (request_edge_phases != '1 || acknowledge_edge_phases != '1)
      fail($sformatf("register port edge phases not all met: request %b, acknowledge %b",
                     request_edge_phases, acknowledge_edge_phases));
    $display("register port with cfg_clk at %0d to %0d ps from a clk rising edge: %0d transfers at each of %0d phases, request and acknowledge met all",
             EDGE_PHASE_PS[0], EDGE_PHASE_PS[EDGE_PHASES - 1], EDGE_PHASE_TRANSFERS, EDGE_PHASES);
    set_run_phase();
    cfg_write(8'h01, 32'h1);
    drain(100);
  endtask

  // random streams, cfg_clk phase and branch state of a run, from its seed
  longint start_cycle = 0;

  task automatic start_run();
    rng_fetch = 32'h9e37_79b9 ^ (32'(seed) * 32'h0101_0101);
    rng_main = 32'h85eb_ca6b ^ (32'(seed) * 32'h0001_0001);
    rng_cfg = 32'hc2b2_ae35 ^ 32'(seed);
    rng_scan = 32'h27d4_eb2f ^ (32'(seed) * 32'h0100_0001);
    if (rng_scan == 0)
      rng_scan = 1;
    if (rng_fetch == 0)
      rng_fetch = 1;
    set_run_phase();
    for (int t = 0; t < 64; t++) begin
      busy[t] = 1'b0;
      free_cycle[t] = 0;
      candidate[t] = 1'b0;
      late_valid[t] = 1'b0;
      branch_held[t] = 1'b0;
      branch_flag_known[t] = 1'b0;
      branch_pushed[t] = 1'b0;
      branch_push_head[t] = 0;
      branch_hash_head[t] = 0;
    end
    for (int i = 0; i < 8; i++) begin
      pipe_valid[i] = 1'b0;
      pipe_squashed[i] = 1'b0;
      pipe_delivered[i] = 1'b0;
    end
    for (int i = 0; i < SITES; i++)
      program_iter[i] = 0;
    fetch_on = 1'b0;
    bubble_percent = 0;
    bubble_every = 0;
    bubble_phase = 0;
    fetch_budget = -1;
    resolve_on = 1'b1;
    delay_min = 0;
    delay_max = 8;
    long_percent = 0;
    long_max = 120;
    late_percent = 0;
    force_mode = NATURAL;
    wrong_percent = 30;
    hold_mask = '0;
    insert_site = -1;
    insert_count = 0;
    stalls = 0;
    lookups_presented = 0;
    predictions_seen = 0;
    resolves_accepted = 0;
    late_resolves = 0;
    repairs_seen = 0;
    cfg_requests = 0;
    threshold_written = 1'b0;
    start_cycle = cycle;
  endtask

  task automatic run_summary();
    $display("run %s seed %0d: %0d cycles, %0d lookups, %0d predictions, %0d resolves, %0d late resolves, %0d repairs, %0d stalls, %0d register transfers",
             test_name, seed, cycle - start_cycle, lookups_presented, predictions_seen, resolves_accepted, late_resolves, repairs_seen, stalls, cfg_requests);
  endtask

  // A later seed starts at a clk fall that lies as far before the next cfg_clk rise as time 0 does in a run of its
  // own, so that it sees the same edges and draws the same numbers as that run. The start waits until the engine
  // has stepped at that fall.
  task automatic restart_at_run_phase();
    longint high_ps;
    longint offset_ps;
    longint first_rise_ps;
    set_run_phase();
    repeat (2) @(posedge cfg_clk);
    high_ps = cfg_period_ps / 2;
    offset_ps = longint'(cfg_offset_ns * 1000.0);
    first_rise_ps = ((cfg_period_ps - high_ps - offset_ps + period_ps - 1) / period_ps) * period_ps + offset_ps;
    do begin
      @(negedge clk);
      #0.01;
    end while (cfg_last_rise_ps + cfg_period_ps - cycle * period_ps != first_rise_ps);
    start_run();
    first_reset_seen = 1'b0;
  endtask

  // test=random with +seeds=N runs seeds seed to seed + N - 1 in turn, each from both resets as a run of its own
  task automatic random_seeds();
    for (int part = 0; part < seeds; part++) begin
      if (part > 0) begin
        drain(100);
        threshold_high_read_back();
        dump_registers($sformatf("end of seed %0d", seed));
        run_summary();
        wait (!background_busy);
        seed++;
        restart_at_run_phase();
        repeat (3) @(posedge clk);
        both_resets();
        wait_clk_out_of_reset();
      end
      test_random();
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("seeds=%d", seeds));
    void'($value$plusargs("period_ns=%f", period_ns));
    run_edge_given = $value$plusargs("cfg_edge_ps=%d", run_edge_ps);
    derive_counts();
    start_run();
    setup_done = 1'b1;

    // rst_n high for three clk edges, then both resets at their minimum lengths
    repeat (3) @(posedge clk);
    both_resets();
    wait_clk_out_of_reset();

    case (test_name)
      "workload": test_workload();
      "random": random_seeds();
      "history": test_history();
      "bank": test_bank();
      "starve": test_starve();
      "repair": test_repair();
      "loop": test_loop();
      "regport": test_regport();
      "reset": test_reset();
      "transfer_reset": test_transfer_reset();
      "mispredict_only": test_mispredict_only();
      "regport_phase": test_regport_phase();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    drain(100);
    threshold_high_read_back();
    dump_registers("end of run");
    run_summary();
    if (ref_model.settle_on)
      $display("sync settle: the model took %0d extra cycles", ref_model.settle_count);
    $display("RAM pins: %0d lookup reads, %0d training reads, %0d training writes and %0d reset walk writes checked",
             lookup_reads_checked, train_reads_checked, train_writes_checked, walk_writes_checked);
    $display("model state: %0d retire pointer steps and %0d repairs checked, every recomputed index equal",
             retire_steps, squash_checks);
    if (walk_lookup_rows != 0)
      $display("RAM pins: in %0d first reset cycles the walk wrote the row of a lookup in its cycle 1, not its own",
               walk_lookup_rows);
    if (lookup_reads_checked == 0 || walk_writes_checked == 0)
      fail("no lookup read or no reset walk write was checked at the RAM pins");
    $display("BENCH PASS");
    $finish;
  end

endmodule
