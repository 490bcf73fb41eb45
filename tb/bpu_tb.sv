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

  localparam bit [31:0] ID_VALUE = 32'h4250_5502;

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
  real period_ns = 1.25;
  real cfg_offset_ns = 0.3;
  bit setup_done = 1'b0;
  longint watchdog_cycles = 60000;

  // random streams, one for each process so that both simulators draw alike
  bit [31:0] rng_fetch = 32'h1;
  bit [31:0] rng_main = 32'h2;
  bit [31:0] rng_cfg = 32'h3;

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
  initial begin
    wait (setup_done);
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // cfg_clk rises where its offset against the clk period says, so a new offset sweeps the phase
  // the generator keeps its own time, since $realtime after fractional delays is not exact in every simulator
  initial begin
    longint now_ps;
    longint period_ps;
    longint offset_ps;
    longint rise_ps;
    now_ps = 0;
    wait (setup_done);
    forever begin
      period_ps = longint'(period_ns * 1000.0);
      offset_ps = longint'(cfg_offset_ns * 1000.0);
      rise_ps = ((now_ps + 5000 - offset_ps + period_ps - 1) / period_ps) * period_ps + offset_ps;
      #(real'(rise_ps - now_ps) / 1000.0) cfg_clk = 1'b1;
      #5.0 cfg_clk = 1'b0;
      now_ps = rise_ps + 5000;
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
      branch_delivered[ref_prd_tag] = 1'b1;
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

    if (disable_pending && cycle == disable_apply_cycle) begin
      disable_pending = 1'b0;
      disable_expected = disable_next;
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
    for (int t = 0; t < 64; t++) begin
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

    // a clk reset ends every branch in flight, and resolves go only where the domain is surely in reset
    // in test mode the reset pins act at the first edge that samples them
    if (!rst_n || (!test_mode && rst_high_edges < 2) || !first_reset_seen) begin
      if (!rst_n && models_live)
        reset_models();
      reset_disable_checks();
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
    if (fetch_on && fetch_budget != 0) begin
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

      busy[tag] = 1'b1;
      candidate[tag] = 1'b0;
      branch_seq[tag] = seq;
      branch_cycle[tag] = cycle;
      branch_outcome[tag] = outcome;
      branch_pred[tag] = 1'b0;
      branch_delivered[tag] = 1'b0;
      branch_pushed[tag] = 1'b0;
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
      lkp_pc = site_pc[site];
      lkp_type = site_type[site];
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
      #0.3;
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
      #0.3;
      cfg_outstanding = 1'b0;
      if (!cfg_keep_request) begin
        cfg_req = 1'b0;
        cfg_payload_junk();
      end
    end
    cfg_lock = 1'b0;
  endtask

  task automatic cfg_write(input bit [7:0] address, input bit [31:0] data);
    bit [31:0] unused;
    cfg_access(1'b1, address, data, unused);
    if (cfg_aborted)
      return;
    if (address == 8'h01)
      shadow_control = {30'd0, data[1:0]};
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

  task automatic background_registers();
    bit [31:0] value;
    int choice;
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
  endtask

  task automatic set_cfg_phase(input int step);
    cfg_offset_ns = period_ns * (0.08 + 0.11 * real'(step % 8) + (step % 8 >= 4 ? 0.06 : 0.0));
  endtask

  // workload: sustained lookups for throughput and latency, then a mixed phase that trains the large tables
  task automatic test_workload();
    longint window_start;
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
    $display("FIGURE predictions_per_kcycle %0d", window_predictions * 1000 / window_cycles);
    $display("FIGURE lookup_latency_cycles %0d", latency_max);
    if (latency_max != 6 || latency_min != 6)
      fail($sformatf("lookup latency from %0d to %0d cycles", latency_min, latency_max));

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

  // R3: a long single-PC loop under full traffic, then a mix with bubbles
  task automatic test_starve();
    build_program(PROGRAM_SINGLE);
    force_mode = NATURAL;
    traffic_profile(0, 0, 3, 0, 0);
    wait_cycles(2000);
    drain(40);
    dump_registers("update counters after the single-PC loop");
    build_program(PROGRAM_MIXED);
    traffic_profile(30, 0, 20, 5, 20);
    wait_cycles(1500);
    drain(300);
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
  endtask

  // R5: skewed payloads, a phase sweep, back-to-back transfers, counters near wrap and cfg_rst_n during requests
  task automatic test_regport();
    bit [31:0] value;
    bit [31:0] data;
    build_program(PROGRAM_MIXED);
    force_mode = NATURAL;
    traffic_profile(25, 0, 10, 0, 20);
    dump_registers("after reset");

    for (int step = 0; step < 8; step++) begin
      set_cfg_phase(step);
      cfg_skew = step % 2 == 0;
      data = next_random(rng_main);
      cfg_write(8'h02, data);
      cfg_read(8'h02, value);
      if (value !== {22'd0, data[9:0]})
        fail($sformatf("THRESHOLD reads %h after writing %h", value, data));
      cfg_write(8'h01, data >> 7);
      cfg_read(8'h01, value);
      if (value !== {30'd0, data[8:7]})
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
      cfg_write(8'h02, 32'(100 + offset));
      wait (side_done);
      cfg_drop_on_reset = 1'b0;
      cfg_read(8'h02, value);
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
    fork
      clk_reset(260);
      cfg_reset(4);
      begin
        wait_cycles(40);
        cfg_read(8'h00, value);
      end
    join
    traffic_profile(15, 0, 15, 3, 20);
    wait_cycles(300);
    fork
      clk_reset(260);
      begin
        wait_cycles(258);
        cfg_reset(4);
      end
    join
    traffic_profile(15, 0, 15, 3, 20);
    wait_cycles(300);
    drain(200);
    dump_registers("after the resets");
    test_mode_resets();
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

  // a reset in each cycle of a register transfer
  task automatic test_transfer_reset();
    bit [31:0] value;
    build_program(PROGRAM_MIXED);
    force_mode = NATURAL;
    traffic_profile(30, 0, 10, 0, 10);
    wait_cycles(100);
    for (int offset = 0; offset < 44; offset++) begin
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
    end
    for (int offset = 0; offset < 8; offset++) begin
      cfg_drop_on_reset = offset % 3 == 2;
      fork
        cfg_write(8'h02, 32'(offset + 300));
        begin
          @(cfg_raised);
          repeat (offset) @(posedge cfg_clk);
          #1.0;
          cfg_rst_n = 1'b0;
          cfg_reset_release(4);
        end
      join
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
    end
    edge_reset_writes();
    reset_drops_waiting_write();
    cfg_write(8'h02, 32'h18);
    cfg_write(8'h01, 32'h1);
    drain(100);
  endtask

  // N5: a THRESHOLD write waits through rst_n, and cfg_rst_n drops it near the first clk edges out of reset
  // cfg_rst_n falls 2 ns after a cfg_clk edge and clears the captured request 24 clk periods after that edge
  // rst_n rises after the clk edge that ends the lead, which moves the clear over clk edges 1 to 8 of the release
  bit dropped_ack_watch = 1'b0;

  always @(posedge cfg_clk) begin
    #1.0;
    if (dropped_ack_watch && (dut_cfg_ack !== 1'b0 || ref_cfg_ack !== 1'b0))
      fail($sformatf("cfg_ack for a request that cfg_rst_n dropped (design %b, model %b)", dut_cfg_ack, ref_cfg_ack));
  end

  task automatic reset_drops_waiting_write();
    localparam bit [9:0] RESET_THRESHOLD = 10'h018;
    bit [31:0] value;
    bit [9:0] new_value;
    int lead;
    int clear_edge;
    int performed;
    int never;
    bit [8:0] clear_edges;
    string outcomes;
    drain(20);
    new_value = ~RESET_THRESHOLD;
    performed = 0;
    never = 0;
    clear_edges = '0;
    outcomes = "";
    for (int step = 0; step < 8; step++) begin
      set_cfg_phase(step);
      lead = 24 - step;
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
          repeat (lead) @(posedge clk);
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
      clear_edges[clear_edge] = 1'b1;
      repeat (6) @(posedge cfg_clk);
      dropped_ack_watch = 1'b0;
      cfg_drop_on_reset = 1'b0;

      // performed once and whole, or never
      cfg_read(8'h02, value);
      if (value == 32'(new_value)) begin
        performed++;
        outcomes = {outcomes, $sformatf(" %0d:done", clear_edge)};
      end else if (value == 32'(RESET_THRESHOLD)) begin
        never++;
        outcomes = {outcomes, $sformatf(" %0d:never", clear_edge)};
      end else begin
        fail($sformatf("N5: THRESHOLD reads %h after a write of %h over %h dropped at clk edge %0d of the release",
                       value, new_value, RESET_THRESHOLD, clear_edge));
      end
      shadow_threshold = value;
    end
    if (clear_edges[3] !== 1'b1 || clear_edges[4] !== 1'b1)
      fail($sformatf("N5: requests cleared at clk edges %b of the release, not at edges 3 and 4", clear_edges));
    $display("cfg_rst_n after the rst_n release, clearing edge and outcome:%s (%0d done, %0d never)", outcomes, performed, never);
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

  // the request rises 0.3 ns after an edge, so the capture edge is 10 ns after that edge
  task automatic edge_reset(input real shift, input bit [9:0] data);
    realtime fall_time;
    realtime edge_time;
    @(cfg_raised);
    if (shift < 0.0) begin
      #(9.7 + shift);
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

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    rng_fetch = 32'h9e37_79b9 ^ (32'(seed) * 32'h0101_0101);
    rng_main = 32'h85eb_ca6b ^ (32'(seed) * 32'h0001_0001);
    rng_cfg = 32'hc2b2_ae35 ^ 32'(seed);
    if (rng_fetch == 0)
      rng_fetch = 1;
    set_cfg_phase(seed + 2);
    for (int t = 0; t < 64; t++) begin
      busy[t] = 1'b0;
      free_cycle[t] = 0;
      candidate[t] = 1'b0;
      late_valid[t] = 1'b0;
      branch_held[t] = 1'b0;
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
    setup_done = 1'b1;

    // rst_n high for three clk edges, then both resets at their minimum lengths
    repeat (3) @(posedge clk);
    both_resets();
    wait_clk_out_of_reset();

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "history": test_history();
      "bank": test_bank();
      "starve": test_starve();
      "repair": test_repair();
      "loop": test_loop();
      "regport": test_regport();
      "reset": test_reset();
      "transfer_reset": test_transfer_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    drain(100);
    dump_registers("end of run");
    $display("run %s seed %0d: %0d cycles, %0d lookups, %0d predictions, %0d resolves, %0d late resolves, %0d repairs, %0d stalls, %0d register transfers",
             test_name, seed, cycle, lookups_presented, predictions_seen, resolves_accepted, late_resolves, repairs_seen, stalls, cfg_requests);
    $display("BENCH PASS");
    $finish;
  end

endmodule
