// ============================================================================
// hme_bank_tb.sv   Self-checking testbench of one bank
// ============================================================================

`timescale 1ns/1ps

module hme_bank_tb;

  import hme_tb_pkg::*;

  // ==========================================================================
  // Limits
  // ==========================================================================

  localparam int  BUCKETS        = 128;
  localparam int  RESET_CYCLES   = 16;
  localparam int  BIST_WORDS     = 128;
  localparam int  BIST_STEPS     = 10;
  localparam int  BIST_FLOOR     = BIST_WORDS * BIST_STEPS;
  localparam int  BIST_LIMIT     = 4096;
  localparam int  BIST_CYCLES    = 1539;
  localparam int  DONE_HOLD      = 3000;
  localparam int  DRAIN_LIMIT    = 200;
  localparam int  ERROR_LIMIT    = 20;
  localparam real WATCHDOG_NS    = 20000.0;

  // ==========================================================================
  // Run control
  // ==========================================================================

  string test_name     = "bist";
  int    seed          = 1;
  int    expect_offset = 0;
  real   core_period   = 0.714;
  int    error_count   = 0;
  int    cycle         = 0;

  function void read_arguments();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("bist_expect_offset=%d", expect_offset));
    void'($value$plusargs("period_ns=%f", core_period));
  endfunction

  function void finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    $finish;
  endfunction

  function void fail(input string message);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, message);
    if (error_count == ERROR_LIMIT)
      finish_run();
  endfunction

  // ==========================================================================
  // Clock and watchdog
  // ==========================================================================

  logic core_clk = 1'b0;

  initial begin
    read_arguments();
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog expired after %0.0f ns", WATCHDOG_NS));
    finish_run();
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                core_rst_n     = 1'b0;

  logic                ins_valid      = 1'b0;
  logic                ins_clear      = 1'b0;
  logic [6:0]          ins_bucket     = '0;
  logic [TAG_BITS-1:0] ins_tag        = '0;
  logic [8:0]          ins_x          = '0;
  logic [8:0]          ins_y          = '0;

  logic                prb_valid      = 1'b0;
  logic                prb_ready;
  logic [6:0]          prb_bucket     = '0;
  logic [TAG_BITS-1:0] prb_tag        = '0;
  logic [8:0]          prb_x          = '0;
  logic [8:0]          prb_y          = '0;
  logic [8:0]          prb_cu_x       = '0;
  logic [8:0]          prb_cu_y       = '0;
  logic [3:0]          prb_cu_w       = 4'd1;
  logic [3:0]          prb_cu_h       = 4'd1;
  logic [9:0]          prb_pred_x     = '0;
  logic [9:0]          prb_pred_y     = '0;
  logic [7:0]          prb_id         = '0;
  logic [2:0]          prb_lane       = '0;

  logic                res_valid;
  logic                res_ready      = 1'b0;
  logic [7:0]          res_id;
  logic [2:0]          res_lane;
  logic [3:0]          res_cand_valid;
  logic [39:0]         res_mv_x;
  logic [39:0]         res_mv_y;
  logic [43:0]         res_cost;

  tile_t               tile           = TILE_RESET;

  logic                bist_start     = 1'b0;
  logic                bist_done;
  logic                bist_fail;

  logic                scan_en        = 1'b0;
  logic                test_mode      = 1'b0;
  logic [1:0]          scan_in        = '0;
  logic [1:0]          scan_out;

  hme_bank dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ins_valid      (ins_valid),
    .ins_clear      (ins_clear),
    .ins_bucket     (ins_bucket),
    .ins_tag        (ins_tag),
    .ins_x          (ins_x),
    .ins_y          (ins_y),
    .prb_valid      (prb_valid),
    .prb_ready      (prb_ready),
    .prb_bucket     (prb_bucket),
    .prb_tag        (prb_tag),
    .prb_x          (prb_x),
    .prb_y          (prb_y),
    .prb_cu_x       (prb_cu_x),
    .prb_cu_y       (prb_cu_y),
    .prb_cu_w       (prb_cu_w),
    .prb_cu_h       (prb_cu_h),
    .prb_pred_x     (prb_pred_x),
    .prb_pred_y     (prb_pred_y),
    .prb_id         (prb_id),
    .prb_lane       (prb_lane),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_id         (res_id),
    .res_lane       (res_lane),
    .res_cand_valid (res_cand_valid),
    .res_mv_x       (res_mv_x),
    .res_mv_y       (res_mv_y),
    .res_cost       (res_cost),
    .cfg_tile_x0    (tile.x0),
    .cfg_tile_x1    (tile.x1),
    .cfg_tile_y0    (tile.y0),
    .cfg_tile_y1    (tile.y1),
    .cfg_sb128      (tile.sb128),
    .bist_start     (bist_start),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  logic [31:0] random_state = 32'h2545_F491;

  function logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function int below(input int limit);
    return int'(next_random() % limit);
  endfunction

  function bit chance(input int percent);
    return below(100) < percent;
  endfunction

  // ==========================================================================
  // Table model
  // ==========================================================================

  typedef struct packed {
    logic [TAG_BITS-1:0] tag;
    logic [8:0]          y;
    logic [8:0]          x;
  } entry_t;

  typedef struct packed {
    logic [7:0] id;
    logic [2:0] lane;
    result_t    result;
  } expect_t;

  entry_t model_entry   [0:BUCKETS-1][0:WAYS-1];
  int     model_pointer [0:BUCKETS-1];
  bit     model_full    [0:BUCKETS-1];

  function void model_clear();
    for (int b = 0; b < BUCKETS; b++) begin
      model_pointer[b] = 0;
      model_full[b]    = 0;
    end
  endfunction

  function void model_insert(input int bucket, input entry_t entry);
    model_entry[bucket][model_pointer[bucket]] = entry;
    model_pointer[bucket] = (model_pointer[bucket] + 1) % WAYS;
    if (model_pointer[bucket] == 0)
      model_full[bucket] = 1;
  endfunction

  // Ways are visited newest first, as the ranking expects
  function result_t model_probe(input int bucket, input logic [TAG_BITS-1:0] tag,
                                input int lane_x, input int lane_y, input int cu_x, input int cu_y,
                                input int cu_w, input int cu_h, input int pred_x, input int pred_y);
    int     cost_list [0:WAYS-1];
    int     vx_list   [0:WAYS-1];
    int     vy_list   [0:WAYS-1];
    int     count, filled, vx, vy;
    entry_t entry;
    count  = 0;
    filled = model_full[bucket] ? WAYS : model_pointer[bucket];
    for (int age = 0; age < filled; age++) begin
      entry = model_entry[bucket][(model_pointer[bucket] - 1 - age + WAYS) % WAYS];
      vx    = int'(entry.x) - lane_x;
      vy    = int'(entry.y) - lane_y;
      if (entry.tag == tag && region_keep(tile, cu_x, cu_y, cu_w, cu_h, vx, vy)) begin
        cost_list[count] = vector_cost(vx, vy, pred_x, pred_y);
        vx_list[count]   = vx;
        vy_list[count]   = vy;
        count++;
      end
    end
    return rank_best_four(count, cost_list, vx_list, vy_list);
  endfunction

  // ==========================================================================
  // Cycle step and output checks
  // ==========================================================================

  // Inputs change and outputs are sampled at the falling edge, so the bank
  // takes each input at the next rising edge.
  expect_t expected [$];
  int      results_seen  = 0;
  bit      reset_done    = 0;
  logic    prb_ready_now = 1'b0;
  logic    prb_ready_one = 1'b0;
  logic    prb_ready_two = 1'b0;
  logic    res_ready_one = 1'b0;
  logic    res_ready_two = 1'b0;

  function result_t seen_result();
    result_t seen;
    seen.valid = res_cand_valid;
    for (int k = 0; k < 4; k++) begin
      seen.mv_x[k] = res_mv_x[10*k +: 10];
      seen.mv_y[k] = res_mv_y[10*k +: 10];
      seen.cost[k] = res_cost[11*k +: 11];
    end
    return seen;
  endfunction

  function void check_result();
    expect_t want;
    result_t seen;
    if (expected.size() == 0) begin
      fail($sformatf("result id %0d lane %0d with no probe outstanding", res_id, res_lane));
      return;
    end
    want = expected.pop_front();
    seen = seen_result();
    results_seen++;
    if ($isunknown({res_id, res_lane, res_cand_valid, res_mv_x, res_mv_y, res_cost}))
      fail($sformatf("result %0d has unknown bits", results_seen));
    else if (res_id !== want.id || res_lane !== want.lane || seen !== want.result)
      fail($sformatf("result id %0d lane %0d %s, expected id %0d lane %0d %s",
                     res_id, res_lane, result_text(seen), want.id, want.lane,
                     result_text(want.result)));
  endfunction

  // The model takes the insert or clear at the edge that the bank takes it,
  // after every probe of the same edge has read the model.
  function void model_edge();
    entry_t entry;
    if (ins_clear === 1'b1) begin
      model_clear();
    end else if (ins_valid === 1'b1) begin
      entry.tag = ins_tag;
      entry.x   = ins_x;
      entry.y   = ins_y;
      model_insert(int'(ins_bucket), entry);
    end
  endfunction

  task automatic step();
    if (reset_done)
      model_edge();
    @(negedge core_clk);
    cycle++;
    prb_ready_two = prb_ready_one;
    prb_ready_one = prb_ready_now;
    prb_ready_now = prb_ready;
    res_ready_two = res_ready_one;
    res_ready_one = res_ready;
    if (reset_done) begin
      if ($isunknown({prb_ready, res_valid, bist_done, bist_fail}))
        fail($sformatf("control output unknown: prb_ready %b res_valid %b bist_done %b bist_fail %b",
                       prb_ready, res_valid, bist_done, bist_fail));
      if (res_valid === 1'b1) begin
        if (res_ready_two !== 1'b1)
          fail("result beat without res_ready two cycles earlier");
        check_result();
      end
    end
  endtask

  task automatic steps(input int count);
    repeat (count) step();
  endtask

  // ==========================================================================
  // Reset
  // ==========================================================================

  task automatic apply_reset();
    core_rst_n = 1'b0;
    reset_done = 0;
    steps(RESET_CYCLES);
    if (prb_ready !== 1'b0 || res_valid !== 1'b0 || bist_done !== 1'b0)
      fail($sformatf("in reset prb_ready %b res_valid %b bist_done %b", prb_ready, res_valid, bist_done));
    core_rst_n = 1'b1;
    step();
    reset_done = 1;
    expected.delete();
    model_clear();
    steps(4);
    if (bist_done !== 1'b0)
      fail("bist_done set after reset with no start");
  endtask

  // ==========================================================================
  // Bank port drivers
  // ==========================================================================

  task automatic drive_insert(input int bucket, input entry_t entry);
    ins_valid  = 1'b1;
    ins_bucket = bucket[6:0];
    ins_tag    = entry.tag;
    ins_x      = entry.x;
    ins_y      = entry.y;
  endtask

  task automatic drive_clear();
    ins_clear = 1'b1;
  endtask

  // The probe sees the model as it stands before this cycle's insert or clear
  task automatic drive_probe(input int bucket, input logic [TAG_BITS-1:0] tag,
                             input int lane_x, input int lane_y, input int cu_x, input int cu_y,
                             input int cu_w, input int cu_h, input int pred_x, input int pred_y,
                             input int id, input int lane);
    expect_t want;
    if (prb_ready_two !== 1'b1)
      fail("bench error: probe sent without prb_ready two cycles earlier");
    prb_valid     = 1'b1;
    prb_bucket    = bucket[6:0];
    prb_tag       = tag;
    prb_x         = lane_x[8:0];
    prb_y         = lane_y[8:0];
    prb_cu_x      = cu_x[8:0];
    prb_cu_y      = cu_y[8:0];
    prb_cu_w      = cu_w[3:0];
    prb_cu_h      = cu_h[3:0];
    prb_pred_x    = pred_x[9:0];
    prb_pred_y    = pred_y[9:0];
    prb_id        = id[7:0];
    prb_lane      = lane[2:0];
    want.id       = id[7:0];
    want.lane     = lane[2:0];
    want.result   = model_probe(bucket, tag, lane_x, lane_y, cu_x, cu_y, cu_w, cu_h, pred_x, pred_y);
    expected.push_back(want);
  endtask

  // Payloads keep changing while valid is low, so a field taken without its
  // valid shows up in a result.
  task automatic idle_inputs();
    ins_valid  = 1'b0;
    ins_clear  = 1'b0;
    prb_valid  = 1'b0;
    ins_bucket = 7'(below(BUCKETS));
    ins_x      = 9'(next_random());
    prb_bucket = 7'(below(BUCKETS));
    prb_id     = 8'(next_random());
  endtask

  task automatic wait_drained(input string what);
    int waited;
    waited = 0;
    while (expected.size() != 0 && waited < DRAIN_LIMIT) begin
      step();
      waited++;
    end
    if (expected.size() != 0)
      fail($sformatf("%0d results missing after %s", expected.size(), what));
  endtask

  task automatic wait_probe_credit();
    int waited;
    waited = 0;
    while (prb_ready_two !== 1'b1 && waited < DRAIN_LIMIT) begin
      step();
      waited++;
    end
    if (prb_ready_two !== 1'b1)
      fail("prb_ready stayed low");
  endtask

  // ==========================================================================
  // BIST
  // ==========================================================================

  // The bank takes the pulse at the rising edge after this step, and the
  // count is of rising edges from that one to the edge that sets done.
  task automatic run_bist_once(input string label);
    int expect_cycles;
    int length;
    expect_cycles = BIST_CYCLES - expect_offset;
    bist_start = 1'b1;
    step();
    bist_start = 1'b0;
    step();
    length = 1;
    if (bist_done !== 1'b0)
      fail($sformatf("%s: bist_done still set one cycle after the start", label));
    while (bist_done !== 1'b1 && length < BIST_LIMIT) begin
      step();
      length++;
    end
    $display("%s: BIST done %0d cycles after the edge that took the start", label, length);
    if (bist_done !== 1'b1)
      fail($sformatf("%s: no bist_done within %0d cycles", label, BIST_LIMIT));
    else if (length < BIST_FLOOR)
      fail($sformatf("%s: BIST done after %0d cycles, March C- needs %0d", label, length, BIST_FLOOR));
    else if (length != expect_cycles)
      fail($sformatf("%s: BIST done after %0d cycles, expected %0d", label, length, expect_cycles));
    if (bist_fail !== 1'b0)
      fail($sformatf("%s: bist_fail set with done", label));
  endtask

  task automatic hold_done(input string label, input int count);
    for (int i = 0; i < count; i++) begin
      step();
      if (bist_done !== 1'b1 || bist_fail !== 1'b0) begin
        fail($sformatf("%s: %0d cycles after done, bist_done %b bist_fail %b", label, i + 1,
                       bist_done, bist_fail));
        break;
      end
    end
  endtask

  // Sixteen inserts of one tag, all kept by the filter of probe_once
  task automatic fill_bucket(input int bucket, input logic [TAG_BITS-1:0] tag);
    entry_t entry;
    for (int i = 0; i < WAYS; i++) begin
      idle_inputs();
      entry.tag = tag;
      entry.x   = 9'(8 * i);
      entry.y   = 9'(i);
      drive_insert(bucket, entry);
      step();
    end
    idle_inputs();
  endtask

  task automatic probe_once(input int bucket, input logic [TAG_BITS-1:0] tag, input int id);
    wait_probe_credit();
    drive_probe(bucket, tag, 200, 200, 200, 200, 1, 1, 0, 0, id, 0);
    step();
    idle_inputs();
    wait_drained("a single probe");
  endtask

  task automatic run_bist();
    apply_reset();
    idle_inputs();
    res_ready = 1'b1;
    steps(8);
    run_bist_once("first");
    hold_done("first", DONE_HOLD);
  endtask

  // Entries from before the first BIST are gone after it, and the table
  // works again after the second
  task automatic run_bist_twice();
    logic [TAG_BITS-1:0] tag;
    apply_reset();
    idle_inputs();
    res_ready = 1'b1;
    tag       = TAG_BITS'('h2A5C);
    fill_bucket(77, tag);
    steps(4);
    probe_once(77, tag, 1);

    run_bist_once("first");
    model_clear();
    hold_done("first", DONE_HOLD / 2);
    probe_once(77, tag, 2);
    if (bist_done !== 1'b1)
      fail("bist_done fell after a probe");

    run_bist_once("second");
    hold_done("second", DONE_HOLD / 2);
    fill_bucket(77, tag);
    steps(2);
    probe_once(77, tag, 3);
    if (bist_done !== 1'b1 || bist_fail !== 1'b0)
      fail("BIST status changed by traffic");
  endtask

  // ==========================================================================
  // Lookup
  // ==========================================================================

  int probe_id_next = 0;

  task automatic probe_now(input int bucket, input logic [TAG_BITS-1:0] tag, input int cu_x,
                           input int cu_y, input int pred_x, input int pred_y);
    drive_probe(bucket, tag, cu_x, cu_y, cu_x, cu_y, 1, 1, pred_x, pred_y, probe_id_next, probe_id_next % 8);
    probe_id_next++;
  endtask

  // An insert one edge ahead of a probe is seen by it and one at the same
  // edge is not, and a clear hides every entry from the next edge on.
  task automatic lookup_directed();
    logic [TAG_BITS-1:0] tag;
    entry_t              entry;
    tag = TAG_BITS'('h1234);

    // Insert, then probe at the next edge
    idle_inputs();
    wait_probe_credit();
    entry = '{tag: tag, x: 9'd0, y: 9'd0};
    drive_insert(5, entry);
    step();
    idle_inputs();
    probe_now(5, tag, 40, 16, 0, 0);
    step();

    // Insert and probe at the same edge
    idle_inputs();
    entry = '{tag: tag, x: 9'd8, y: 9'd0};
    drive_insert(5, entry);
    probe_now(5, tag, 40, 16, 0, 0);
    step();

    // Both entries seen, other tag and other bucket not matched
    idle_inputs();
    entry = '{tag: tag ^ TAG_BITS'('h0001), x: 9'd16, y: 9'd0};
    drive_insert(5, entry);
    probe_now(5, tag, 40, 16, -40, -16);
    step();
    idle_inputs();
    probe_now(5, tag ^ TAG_BITS'('h0001), 40, 16, 0, 0);
    step();
    idle_inputs();
    probe_now(6, tag, 40, 16, 0, 0);
    step();
    idle_inputs();
    wait_drained("the visibility probes");

    // Seventeen inserts evict the oldest, which has the lowest cost
    for (int i = 0; i < WAYS + 1; i++) begin
      idle_inputs();
      entry = '{tag: tag, x: 9'(4 * i), y: 9'd8};
      drive_insert(9, entry);
      if (i >= WAYS - 1)
        probe_now(9, tag, 64, 40, -64, -32);
      step();
    end
    idle_inputs();
    probe_now(9, tag, 64, 40, -64, -32);
    step();
    idle_inputs();
    wait_drained("the eviction probes");

    // Clear, then probe from the next edge
    idle_inputs();
    drive_clear();
    step();
    idle_inputs();
    probe_now(5, tag, 40, 16, 0, 0);
    step();
    idle_inputs();
    probe_now(9, tag, 64, 40, -64, -32);
    step();
    idle_inputs();
    wait_drained("the probes after a clear");
  endtask

  // Few buckets and tags, so that buckets fill and wrap, with random gaps
  // on both links and a stall of the result link
  task automatic lookup_random(input int cycles);
    int                  buckets [0:3] = '{0, 31, 64, 127};
    logic [TAG_BITS-1:0] tags    [0:2] = '{TAG_BITS'('h0000), TAG_BITS'('h3FFF), TAG_BITS'('h1555)};
    entry_t              entry;
    int                  cu_x, cu_y, cu_w, cu_h;
    bit                  cleared;
    for (int i = 0; i < cycles; i++) begin
      idle_inputs();
      res_ready = (i % 300 >= 250) ? 1'b0 : chance(85);
      cleared   = 0;
      if (below(400) == 0) begin
        drive_clear();
        cleared = 1;
      end else if (chance(70)) begin
        entry.tag = tags[below(3)];
        entry.x   = 9'(below(512));
        entry.y   = 9'(below(512));
        drive_insert(buckets[below(4)], entry);
      end
      if (!cleared && prb_ready_two === 1'b1 && chance(80)) begin
        cu_w = 1 + below(8);
        cu_h = 1 + below(8);
        cu_x = below(512 - cu_w);
        cu_y = below(512 - cu_h);
        drive_probe(buckets[below(4)], tags[below(3)], cu_x + below(cu_w), cu_y + below(cu_h),
                    cu_x, cu_y, cu_w, cu_h, below(64) - 32, below(64) - 32,
                    probe_id_next, below(8));
        probe_id_next++;
      end
      step();
    end
    idle_inputs();
    res_ready = 1'b1;
    wait_drained("random traffic");
  endtask

  task automatic run_lookup();
    apply_reset();
    idle_inputs();
    res_ready = 1'b1;
    steps(8);
    lookup_directed();
    lookup_random(1500);

    // Other tile and 128x128 superblocks, changed while the bank is idle
    steps(4);
    tile = '{x0: 10'd40, x1: 10'd300, y0: 10'd16, y1: 10'd400, sb128: 1'b1};
    steps(4);
    lookup_random(1500);
    $display("lookup: %0d results checked", results_seen);
    if (results_seen < 1000)
      fail($sformatf("only %0d results checked", results_seen));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    read_arguments();
    random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
    $display("test %s, period %0.3f ns", test_name, core_period);
    case (test_name)
      "bist":       run_bist();
      "bist_twice": run_bist_twice();
      "lookup":     run_lookup();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    steps(4);
    if (expected.size() != 0)
      fail($sformatf("%0d results outstanding at the end", expected.size()));
    finish_run();
  end

endmodule
