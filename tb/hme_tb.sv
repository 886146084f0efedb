// ============================================================================
// hme_tb.sv   Self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module hme_tb;

  import hme_tb_pkg::*;

  // ==========================================================================
  // Limits
  // ==========================================================================

  localparam int  STREAM_SIZE   = 32768;
  localparam int  FRAME_SIZE    = 1024;
  localparam int  EPOCH_SIZE    = 2048;
  localparam int  CU_SIZE       = 4096;
  localparam int  FIFO_SIZE     = 1024;
  localparam int  LIST_SIZE     = 256;
  localparam int  ERROR_LIMIT   = 30;
  localparam int  LATENCY_LIMIT = 20;
  localparam int  HELD_BUNDLES  = 8;
  localparam int  BIST_CYCLES   = 4096;
  localparam real DRIVE_DELAY   = 0.05;
  localparam real RING_HALF     = 5.0;
  localparam real RESET_MIN     = 80.0;
  localparam real WATCHDOG_NS   = 150000.0;

  // Registers
  localparam logic [7:0] REG_ID      = 8'h00;
  localparam logic [7:0] REG_CTRL    = 8'h01;
  localparam logic [7:0] REG_TILE_X  = 8'h02;
  localparam logic [7:0] REG_TILE_Y  = 8'h03;
  localparam logic [7:0] REG_SB      = 8'h04;
  localparam logic [7:0] REG_STATUS  = 8'h05;
  localparam logic [7:0] REG_BIST    = 8'h06;
  localparam logic [7:0] REG_SNAP    = 8'h07;
  localparam logic [7:0] REG_PROBES  = 8'h08;
  localparam logic [7:0] REG_INSERTS = 8'h09;
  localparam logic [7:0] REG_RESULTS = 8'h0A;

  localparam logic [31:0] ID_VALUE = 32'h484D_4501;

  // STATUS bits
  localparam int ST_IDLE         = 0;
  localparam int ST_ENABLED      = 1;
  localparam int ST_BIST_RUNNING = 2;
  localparam int ST_BIST_DONE    = 3;
  localparam int ST_BIST_PASS    = 4;
  localparam int ST_BIST_REFUSED = 5;
  localparam int ST_BUSY         = 6;
  localparam int ST_CORE_RESET   = 7;
  localparam int ST_SNAP_BUSY    = 8;

  // Lane plans
  localparam int PLAN_BALANCED = 0;
  localparam int PLAN_RANDOM   = 1;
  localparam int PLAN_EACH     = 2;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct packed {
    logic [511:0] data;
    logic [31:0]  hash;
    logic [8:0]   x;
    logic [8:0]   y;
    logic [31:0]  cu;
    logic [31:0]  frame;
    logic         last;
    logic         start;
  } recon_item_t;

  typedef struct packed {
    logic [7:0]   lane_valid;
    logic [255:0] hash;
    logic [71:0]  x;
    logic [71:0]  y;
    logic [31:0]  cu;
    logic [31:0]  frame;
    logic [8:0]   cu_x;
    logic [8:0]   cu_y;
    logic [3:0]   cu_w;
    logic [3:0]   cu_h;
    logic [9:0]   pred_x;
    logic [9:0]   pred_y;
    logic         start;
    logic [7:0]   tag;
  } bundle_item_t;

  typedef struct packed {
    logic [31:0] hash;
    logic [8:0]  lane_x;
    logic [8:0]  lane_y;
    logic [8:0]  cu_x;
    logic [8:0]  cu_y;
    logic [3:0]  cu_w;
    logic [3:0]  cu_h;
    logic [9:0]  pred_x;
    logic [9:0]  pred_y;
    logic [31:0] cu;
    logic [31:0] frame;
    logic [31:0] epoch;
    logic        unknown_front;
    logic        front_free;
    logic [7:0]  tag;
    logic [2:0]  lane;
    logic [31:0] accept_cycle;
  } probe_record_t;

  typedef struct packed {
    logic [7:0] tag;
    logic [2:0] lane;
    result_t    result;
  } lane_payload_t;

  typedef struct packed {
    logic [47:0] packet;
    logic [31:0] id;
  } ring_entry_t;

  // ==========================================================================
  // Run control
  // ==========================================================================

  string       test_name   = "workload";
  int unsigned seed        = 1;
  real         core_period = 0.714;
  int          error_count = 0;
  int          core_cycle  = 0;
  int          ring_cycle  = 0;

  function automatic int unsigned name_hash(input string text);
    int unsigned value;
    value = 32'd2166136261;
    for (int i = 0; i < text.len(); i++)
      value = (value ^ int'(text[i])) * 32'd16777619;
    return value;
  endfunction

  function void read_arguments();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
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
      $display("ERROR %0.3f ns core cycle %0d: %s", $realtime, core_cycle, message);
    if (error_count == ERROR_LIMIT)
      finish_run();
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    read_arguments();
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // The ring phase is an even number of picoseconds, while core rising edges
  // fall on odd ones at the nominal period, so the two never coincide.
  initial begin
    int unsigned mix;
    real         phase;
    read_arguments();
    mix   = name_hash(test_name) ^ (seed * 32'd2654435761);
    phase = (1000.0 + 2.0 * real'(mix % 4000)) / 1000.0;
    #(phase);
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF);
      ring_clk = 1'b0;
      #(RING_HALF);
    end
  end

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog expired after %0.0f ns", WATCHDOG_NS));
    finish_run();
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         core_rst_n       = 1'b0;
  logic         ring_rst_n       = 1'b0;
  logic [16:0]  scan_out;

  logic         recon_valid      = 1'b0;
  logic         recon_ready;
  logic [511:0] recon_data       = '0;
  logic [8:0]   recon_x          = '0;
  logic [8:0]   recon_y          = '0;
  logic [7:0]   recon_cu         = '0;
  logic         recon_last       = 1'b0;
  logic         recon_start      = 1'b0;

  logic         probe_valid      = 1'b0;
  logic         probe_ready;
  logic [7:0]   probe_lane_valid = '0;
  logic [255:0] probe_hash       = '0;
  logic [71:0]  probe_x          = '0;
  logic [71:0]  probe_y          = '0;
  logic [7:0]   probe_cu         = '0;
  logic [8:0]   probe_cu_x       = '0;
  logic [8:0]   probe_cu_y       = '0;
  logic [3:0]   probe_cu_w       = 4'd1;
  logic [3:0]   probe_cu_h       = 4'd1;
  logic [9:0]   probe_pred_x     = '0;
  logic [9:0]   probe_pred_y     = '0;
  logic         probe_start      = 1'b0;
  logic [7:0]   probe_tag        = '0;

  logic [7:0]   result_valid;
  logic [7:0]   result_ready     = '0;
  logic [63:0]  result_tag;
  logic [23:0]  result_lane;
  logic [31:0]  result_cand_valid;
  logic [319:0] result_mv_x;
  logic [319:0] result_mv_y;
  logic [351:0] result_cost;

  logic         ref_in_valid     = 1'b0;
  logic [511:0] ref_in_data      = '0;
  logic         ref_out_valid;
  logic [511:0] ref_out_data;

  logic         ring_in_valid    = 1'b0;
  logic         ring_in_ready;
  logic [47:0]  ring_in_data     = '0;
  logic         ring_out_valid;
  logic         ring_out_ready   = 1'b0;
  logic [47:0]  ring_out_data;

  hme_top dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (17'd0),
    .scan_out          (scan_out),
    .recon_valid       (recon_valid),
    .recon_ready       (recon_ready),
    .recon_data        (recon_data),
    .recon_x           (recon_x),
    .recon_y           (recon_y),
    .recon_cu          (recon_cu),
    .recon_last        (recon_last),
    .recon_start       (recon_start),
    .probe_valid       (probe_valid),
    .probe_ready       (probe_ready),
    .probe_lane_valid  (probe_lane_valid),
    .probe_hash        (probe_hash),
    .probe_x           (probe_x),
    .probe_y           (probe_y),
    .probe_cu          (probe_cu),
    .probe_cu_x        (probe_cu_x),
    .probe_cu_y        (probe_cu_y),
    .probe_cu_w        (probe_cu_w),
    .probe_cu_h        (probe_cu_h),
    .probe_pred_x      (probe_pred_x),
    .probe_pred_y      (probe_pred_y),
    .probe_start       (probe_start),
    .probe_tag         (probe_tag),
    .result_valid      (result_valid),
    .result_ready      (result_ready),
    .result_tag        (result_tag),
    .result_lane       (result_lane),
    .result_cand_valid (result_cand_valid),
    .result_mv_x       (result_mv_x),
    .result_mv_y       (result_mv_y),
    .result_cost       (result_cost),
    .ref_in_valid      (ref_in_valid),
    .ref_in_data       (ref_in_data),
    .ref_out_valid     (ref_out_valid),
    .ref_out_data      (ref_out_data),
    .ring_in_valid     (ring_in_valid),
    .ring_in_ready     (ring_in_ready),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_ready    (ring_out_ready),
    .ring_out_data     (ring_out_data)
  );

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Each process draws from its own generator, so results do not depend on
  // the order in which the simulator runs processes of one time step.
  logic [31:0] test_state = 32'h2545_F491;
  logic [31:0] core_state = 32'h9E37_79B9;
  logic [31:0] ring_state = 32'h7F4A_7C15;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function logic [31:0] test_random();
    test_state = xorshift(test_state);
    return test_state;
  endfunction

  function int test_below(input int limit);
    return int'(test_random() % limit);
  endfunction

  function bit test_chance(input int percent);
    return test_below(100) < percent;
  endfunction

  function int core_below(input int limit);
    core_state = xorshift(core_state);
    return int'(core_state % limit);
  endfunction

  function bit core_chance(input int percent);
    return core_below(100) < percent;
  endfunction

  function int ring_below(input int limit);
    ring_state = xorshift(ring_state);
    return int'(ring_state % limit);
  endfunction

  function bit ring_chance(input int percent);
    return ring_below(100) < percent;
  endfunction

  function logic [511:0] random_block();
    logic [511:0] value;
    for (int i = 0; i < 16; i++)
      value[32*i +: 32] = test_random();
    return value;
  endfunction

  function void seed_generators();
    logic [31:0] mix;
    mix = name_hash(test_name) ^ (seed * 32'd2654435761);
    if (mix == 0)
      mix = 32'h1;
    test_state = xorshift(mix ^ 32'h2545_F491);
    core_state = xorshift(mix ^ 32'h9E37_79B9);
    ring_state = xorshift(mix ^ 32'h7F4A_7C15);
    if (test_state == 0) test_state = 32'h1;
    if (core_state == 0) core_state = 32'h2;
    if (ring_state == 0) ring_state = 32'h3;
  endfunction

  // ==========================================================================
  // Reference model state
  // ==========================================================================

  // Insert stream in acceptance order, with a chain through each bucket
  int          stream_count = 0;
  logic [8:0]  stream_x      [STREAM_SIZE];
  logic [8:0]  stream_y      [STREAM_SIZE];
  logic [31:0] stream_hash   [STREAM_SIZE];
  int          stream_prev   [STREAM_SIZE];
  int          bucket_newest [8][128];
  int          cu_end        [CU_SIZE];
  int          frame_clear   [FRAME_SIZE];
  int          table_floor   = 0;

  // Reconstruction front, in unwrapped CU numbers. After a core reset the
  // front stays unknown until the first last block is dispatched, and no
  // bundle released against it loads it.
  localparam int DISPATCH_MARGIN = 8;

  // A result that waits for the front comes at least 14 cycles after the
  // last block that moved the front was taken: 13 from release to result,
  // and the front moves one edge after the block at the earliest.
  localparam int FRONT_TO_RESULT = 14;

  int front_cu              = -1000000;
  bit front_unknown_pending = 1'b1;
  int front_block_cycle     = -1;
  int front_reach_cycle     [CU_SIZE];

  // Bundles since the last core reset. A bundle of the first bundle's CU
  // goes without a front while the front may be unknown. Without a start
  // bundle it has no visibility guarantee. After a start bundle that
  // cleared against the unknown front it keeps the full guarantee, since
  // no block of an earlier CU is inserted after that clear, and only the
  // front checks are left out. Bundles of later CUs wait for the front.
  int reset_first_cu    = -1;
  bit reset_start_taken = 1'b0;
  bit reset_start_clear = 1'b0;

  // Blocks of a CU follow its bundles, except in runs and cases that say so
  bit recon_may_lead = 1'b0;
  bit cu_may_lead     [CU_SIZE];
  int cu_blocks_taken [CU_SIZE];

  // Settings: the ring's copy, the values the core shadow may hold, and the
  // candidate values of every barrier epoch
  tile_t ring_tile        = TILE_RESET;
  tile_t shadow_set       [4];
  int    shadow_count     = 1;
  bit    transfer_tracked = 1'b0;
  int    epoch            = 0;
  tile_t epoch_tile       [EPOCH_SIZE][4];
  int    epoch_count      [EPOCH_SIZE];
  int    epoch_mask       [EPOCH_SIZE];
  bit    epoch_frozen     [EPOCH_SIZE];

  // Outstanding probes of each bank, in bank order
  probe_record_t probe_fifo [8][FIFO_SIZE];
  int            fifo_head  [8];
  int            fifo_tail  [8];
  int            outstanding = 0;

  // Result lanes
  bit            lane_seen  [8];
  lane_payload_t lane_held  [8];
  int            lane_floor [8];
  int            lane_lower [8];
  int            lane_upper [8];
  int            lane_first [8];

  // Results taken for each bundle tag since the tag was last issued, and
  // each lane's last result with the cycle it appeared
  int      tag_results     [256];
  result_t tag_lane_result [256][8];
  int      tag_lane_cycle  [256][8];

  // Counters since the last core reset
  int unsigned count_probes  = 0;
  int unsigned count_inserts = 0;
  int unsigned count_results = 0;

  // Figures
  int measure_start    = -1;
  int measure_end      = -1;
  int measure_probes   = 0;
  int measure_inserts  = 0;
  bit latency_tracking = 1'b0;
  int latency_max      = 0;
  int latency_count    = 0;
  int checked_results  = 0;
  int checked_hits     = 0;
  int checked_candidates = 0;
  int checked_windows  = 0;

  // Directed filter cases
  localparam int CASE_SIZE = 128;
  bit          filter_checking = 1'b0;
  int          filter_cases    = 0;
  logic [159:0] filter_word    [CASE_SIZE];
  int          filter_checked  = 0;

  // The bench's record of every CU's order
  function void forget_cus();
    for (int c = 0; c < CU_SIZE; c++) begin
      cu_end[c]            = -1;
      front_reach_cycle[c] = -1000000;
      cu_may_lead[c]       = 1'b0;
      cu_blocks_taken[c]   = 0;
    end
  endfunction

  initial begin
    for (int b = 0; b < 8; b++) begin
      for (int k = 0; k < 128; k++)
        bucket_newest[b][k] = -1;
      fifo_head[b] = 0;
      fifo_tail[b] = 0;
      lane_seen[b] = 1'b0;
    end
    forget_cus();
    for (int t = 0; t < 256; t++) begin
      tag_results[t] = 0;
      for (int lane = 0; lane < 8; lane++)
        tag_lane_cycle[t][lane] = -1;
    end
    for (int f = 0; f < FRAME_SIZE; f++)
      frame_clear[f] = -1;
    shadow_set[0]   = TILE_RESET;
    epoch_tile[0][0] = TILE_RESET;
    epoch_count[0]  = 1;
    epoch_mask[0]   = 1;
    epoch_frozen[0] = 1'b0;
  end

  // ==========================================================================
  // Settings model
  // ==========================================================================

  function void epoch_add(input int which, input tile_t tile);
    for (int i = 0; i < epoch_count[which]; i++)
      if (epoch_tile[which][i] == tile)
        return;
    if (epoch_count[which] >= 4) begin
      fail("more than four candidate settings at one barrier");
      return;
    end
    epoch_tile[which][epoch_count[which]] = tile;
    epoch_mask[which] = epoch_mask[which] | (1 << epoch_count[which]);
    epoch_count[which]++;
  endfunction

  function void shadow_add(input tile_t tile);
    bit present;
    present = 1'b0;
    for (int i = 0; i < shadow_count; i++)
      if (shadow_set[i] == tile)
        present = 1'b1;
    if (!present) begin
      if (shadow_count < 4) begin
        shadow_set[shadow_count] = tile;
        shadow_count++;
      end else begin
        fail("more than four unresolved settings transfers");
      end
    end

    // A barrier that has produced no result yet may still take the new value
    if (!epoch_frozen[epoch])
      epoch_add(epoch, tile);
  endfunction

  function void shadow_resolve(input tile_t tile);
    shadow_set[0] = tile;
    shadow_count  = 1;
  endfunction

  function void open_epoch();
    if (epoch + 1 >= EPOCH_SIZE) begin
      fail("barrier epoch table full");
      return;
    end
    epoch++;
    epoch_count[epoch]  = 0;
    epoch_mask[epoch]   = 0;
    epoch_frozen[epoch] = 1'b0;
    for (int i = 0; i < shadow_count; i++)
      epoch_add(epoch, shadow_set[i]);
  endfunction

  // ==========================================================================
  // Accepted transfers
  // ==========================================================================

  function void record_insert(input recon_item_t item);
    int index;
    int bank;
    int bucket;
    int cu;
    int frame;
    cu    = int'(item.cu);
    frame = int'(item.frame);
    if (stream_count >= STREAM_SIZE || cu >= CU_SIZE || frame + 1 >= FRAME_SIZE) begin
      fail("reference model tables are too small for this run");
      return;
    end
    index = stream_count;
    if (frame_clear[frame] < 0)
      frame_clear[frame] = index;
    bank   = int'(item.hash[2:0]);
    bucket = int'(item.hash[9:3]);
    stream_x[index]    = item.x;
    stream_y[index]    = item.y;
    stream_hash[index] = item.hash;
    stream_prev[index] = bucket_newest[bank][bucket];
    bucket_newest[bank][bucket] = index;
    cu_end[cu] = index + 1;
    cu_blocks_taken[cu]++;
    if (item.last && cu > front_cu) begin
      for (int c = (front_cu + 1 > cu - 127) ? front_cu + 1 : cu - 127; c <= cu; c++)
        if (c >= 0)
          front_reach_cycle[c] = core_cycle;
      front_cu = cu;
    end

    // A start block may be held at the input, so only other last blocks
    // are sure to be dispatched within the margin
    if (item.last && !item.start && front_block_cycle < 0)
      front_block_cycle = core_cycle;
    stream_count++;
    count_inserts++;
    if (core_cycle >= measure_start && core_cycle < measure_end)
      measure_inserts++;
  endfunction

  function bit front_may_be_unknown();
    return !(front_block_cycle >= 0 && core_cycle - front_block_cycle >= DISPATCH_MARGIN);
  endfunction

  function void record_bundle(input bundle_item_t item);
    bit            first;
    bit            unknown;
    bit            front_free;
    probe_record_t record;
    int            bank;
    int            slot;
    first = front_unknown_pending;
    front_unknown_pending = 1'b0;
    if (first)
      reset_first_cu = int'(item.cu);
    if (first && item.start)
      reset_start_clear = front_may_be_unknown();
    if (item.start)
      reset_start_taken = 1'b1;

    // Release of the first CU's bundles
    unknown    = int'(item.cu) == reset_first_cu && !reset_start_taken && front_may_be_unknown();
    front_free = int'(item.cu) == reset_first_cu && reset_start_clear;
    if (item.start || first)
      open_epoch();
    if (!recon_may_lead && !cu_may_lead[int'(item.cu)] && cu_blocks_taken[int'(item.cu)] > 0)
      fail($sformatf("bundle of CU %0d accepted after %0d of its blocks, against the bench's own order",
                     int'(item.cu), cu_blocks_taken[int'(item.cu)]));
    for (int lane = 0; lane < 8; lane++) begin
      if (item.lane_valid[lane]) begin
        record.hash          = item.hash[32*lane +: 32];
        record.lane_x        = item.x[9*lane +: 9];
        record.lane_y        = item.y[9*lane +: 9];
        record.cu_x          = item.cu_x;
        record.cu_y          = item.cu_y;
        record.cu_w          = item.cu_w;
        record.cu_h          = item.cu_h;
        record.pred_x        = item.pred_x;
        record.pred_y        = item.pred_y;
        record.cu            = item.cu;
        record.frame         = item.frame;
        record.epoch         = epoch;
        record.unknown_front = unknown;
        record.front_free    = front_free;
        record.tag           = item.tag;
        record.lane          = lane[2:0];
        record.accept_cycle  = core_cycle;
        bank = int'(record.hash[2:0]);
        if (fifo_tail[bank] - fifo_head[bank] >= FIFO_SIZE) begin
          fail($sformatf("more than %0d probes outstanding on bank %0d", FIFO_SIZE, bank));
        end else begin
          slot = fifo_tail[bank] % FIFO_SIZE;
          probe_fifo[bank][slot] = record;
          fifo_tail[bank]++;
          outstanding++;
        end
        count_probes++;
        if (core_cycle >= measure_start && core_cycle < measure_end)
          measure_probes++;
      end
    end
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  // Entries of one bucket between the floor and the upper bound, newest
  // first, with every entry at or after the lower bound and the WAYS entries
  // before it
  int scan_list [LIST_SIZE];
  int scan_count;
  int scan_recent;

  function void scan_bucket(input int bank, input int bucket, input int floor,
                            input int lower, input int upper);
    int index;
    int older;
    scan_count  = 0;
    scan_recent = 0;
    older       = 0;
    index       = bucket_newest[bank][bucket];
    while (index >= 0 && index >= floor) begin
      if (index < upper) begin
        if (scan_count >= LIST_SIZE) begin
          fail("probe window holds too many inserts for the scoreboard");
          return;
        end
        scan_list[scan_count] = index;
        scan_count++;
        if (index >= lower) begin
          scan_recent++;
        end else begin
          older++;
          if (older >= WAYS)
            break;
        end
      end
      index = stream_prev[index];
    end
  endfunction

  // Result of the table state that leaves out the first newest entries and
  // holds at most the given number after them
  function result_t state_result(input probe_record_t record, input tile_t tile,
                                 input int newest_skipped, input int held);
    int cost_list [0:WAYS-1];
    int vx_list   [0:WAYS-1];
    int vy_list   [0:WAYS-1];
    int found;
    int entry;
    int vx;
    int vy;
    found = 0;
    for (int w = newest_skipped; w < scan_count && w < newest_skipped + held; w++) begin
      entry = scan_list[w];
      if (stream_hash[entry][10 +: TAG_BITS] == record.hash[10 +: TAG_BITS]) begin
        vx = int'(stream_x[entry]) - int'(record.lane_x);
        vy = int'(stream_y[entry]) - int'(record.lane_y);
        if (region_keep(tile, int'(record.cu_x), int'(record.cu_y), int'(record.cu_w),
                        int'(record.cu_h), vx, vy)) begin
          cost_list[found] = vector_cost(vx, vy, signed10(record.pred_x), signed10(record.pred_y));
          vx_list[found]   = vx;
          vy_list[found]   = vy;
          found++;
        end
      end
    end
    return rank_best_four(found, cost_list, vx_list, vy_list);
  endfunction

  function string record_text(input probe_record_t record);
    return $sformatf("probe tag %0d lane %0d CU %0d (%0d mod 256) hash %08h lane (%0d,%0d) CU (%0d,%0d) %0dx%0d pred (%0d,%0d) accepted in cycle %0d",
                     record.tag, record.lane, record.cu, record.cu % 256, record.hash,
                     record.lane_x, record.lane_y, record.cu_x, record.cu_y, record.cu_w, record.cu_h,
                     signed10(record.pred_x), signed10(record.pred_y), record.accept_cycle);
  endfunction

  // Bounds of the prefix that a probe may see, fixed when its result appears
  function void bind_bounds(input int bank, input probe_record_t record);
    int floor;
    int lower;
    int upper;
    int next_clear;
    int frame;
    frame = int'(record.frame);
    upper = stream_count;
    floor = table_floor;

    // A bundle released with the front unknown may also see blocks of the
    // old frame that followed the clear after a core reset
    if (!record.unknown_front) begin
      if (frame_clear[frame] < 0)
        floor = stream_count;
      else if (frame_clear[frame] > floor)
        floor = frame_clear[frame];
    end
    next_clear = frame_clear[frame + 1];
    if (next_clear >= 0 && next_clear < upper)
      upper = next_clear;
    if (floor > upper)
      floor = upper;
    lower = floor;
    if (!record.unknown_front && !record.front_free) begin
      if (front_cu < int'(record.cu) - 1)
        fail($sformatf("result on lane %0d before the front reached CU %0d: %s",
                       bank, int'(record.cu) - 1, record_text(record)));
      else if (int'(record.cu) >= 1 &&
               core_cycle - front_reach_cycle[int'(record.cu) - 1] < FRONT_TO_RESULT)
        fail($sformatf("result on lane %0d %0d cycles after the front reached CU %0d, at least %0d expected: %s",
                       bank, core_cycle - front_reach_cycle[int'(record.cu) - 1], int'(record.cu) - 1,
                       FRONT_TO_RESULT, record_text(record)));
    end
    if (!record.unknown_front) begin
      for (int cu = int'(record.cu) - 1; cu >= 0 && cu >= int'(record.cu) - 64; cu--) begin
        if (cu_end[cu] > floor) begin
          lower = cu_end[cu];
          break;
        end
      end
      if (lower > upper)
        lower = upper;
    end
    lane_floor[bank] = floor;
    lane_lower[bank] = lower;
    lane_upper[bank] = upper;
    epoch_frozen[int'(record.epoch)] = 1'b1;
  endfunction

  function void check_filter_case(input probe_record_t record, input result_t seen);
    logic [159:0] word;
    result_t      wanted;
    int           index;
    index = int'(record.tag);
    if (index >= filter_cases)
      return;
    word   = filter_word[index];
    wanted = '0;
    if (word[159]) begin
      wanted.valid[0] = 1'b1;
      wanted.mv_x[0]  = 10'(int'(word[73:65]) - int'(word[91:83]));
      wanted.mv_y[0]  = 10'(int'(word[64:56]) - int'(word[82:74]));
      wanted.cost[0]  = word[35:25];
    end
    filter_checked++;
    if (seen != wanted)
      fail($sformatf("filter case %0d: expected %s, seen %s", index, result_text(wanted), result_text(seen)));
  endfunction

  function void evaluate_result(input int bank, input probe_record_t record, input lane_payload_t seen);
    int      which;
    int      matched;
    result_t expected;
    result_t expected_low;
    bit      packed_ok;

    // Identity and format
    if (seen.tag !== record.tag || seen.lane !== record.lane)
      fail($sformatf("lane %0d carries tag %0d lane %0d, next in bank order is %s",
                     bank, seen.tag, seen.lane, record_text(record)));
    packed_ok = (seen.result.valid == 4'b0000) || (seen.result.valid == 4'b0001) ||
                (seen.result.valid == 4'b0011) || (seen.result.valid == 4'b0111) ||
                (seen.result.valid == 4'b1111);
    if (!packed_ok)
      fail($sformatf("lane %0d candidates not packed: valid %b", bank, seen.result.valid));
    for (int k = 0; k < 4; k++)
      if (!seen.result.valid[k] && (seen.result.mv_x[k] != 0 || seen.result.mv_y[k] != 0 ||
                                    seen.result.cost[k] != 0))
        fail($sformatf("lane %0d candidate %0d is invalid but its fields are not 0", bank, k));

    // Any prefix between the bounds, under any candidate settings. A bundle
    // released with the front unknown may also meet a clear inside the
    // window, so it may see any run of consecutive inserts in it.
    scan_bucket(bank, int'(record.hash[9:3]), lane_floor[bank], lane_lower[bank], lane_upper[bank]);
    matched = 0;
    for (which = 0; which < epoch_count[int'(record.epoch)]; which++) begin
      for (int skipped = 0; skipped <= scan_recent && !matched[which]; skipped++) begin
        for (int held = record.unknown_front ? 0 : WAYS; held <= WAYS && !matched[which]; held++) begin
          expected = state_result(record, epoch_tile[int'(record.epoch)][which], skipped, held);
          if (expected == seen.result)
            matched = matched | (1 << which);
        end
      end
    end
    if (matched == 0) begin
      expected     = state_result(record, epoch_tile[int'(record.epoch)][0], 0, WAYS);
      expected_low = state_result(record, epoch_tile[int'(record.epoch)][0], scan_recent, WAYS);
      fail($sformatf("lane %0d result %s matches no allowed table state; %s; inserts %0d to %0d (floor %0d), expected %s with all of them or %s with the fewest",
                     bank, result_text(seen.result), record_text(record), lane_lower[bank],
                     lane_upper[bank], lane_floor[bank], result_text(expected), result_text(expected_low)));
    end else begin
      epoch_mask[int'(record.epoch)] = epoch_mask[int'(record.epoch)] & matched;
      if (epoch_mask[int'(record.epoch)] == 0)
        fail($sformatf("results after one barrier fit no single settings value (lane %0d, %s)",
                       bank, record_text(record)));
    end

    checked_results++;
    if (seen.result.valid[0] === 1'b1)
      checked_hits++;
    for (int k = 0; k < 4; k++)
      if (seen.result.valid[k] === 1'b1)
        checked_candidates++;
    if (scan_recent > 0)
      checked_windows++;

    if (filter_checking)
      check_filter_case(record, seen.result);
  endfunction

  function lane_payload_t lane_payload(input int bank);
    lane_payload_t value;
    value.tag          = result_tag[8*bank +: 8];
    value.lane         = result_lane[3*bank +: 3];
    value.result.valid = result_cand_valid[4*bank +: 4];
    value.result.mv_x  = result_mv_x[40*bank +: 40];
    value.result.mv_y  = result_mv_y[40*bank +: 40];
    value.result.cost  = result_cost[44*bank +: 44];
    return value;
  endfunction

  function void watch_results(input bit in_reset);
    lane_payload_t seen;
    probe_record_t record;
    int            latency;
    for (int bank = 0; bank < 8; bank++) begin
      if (result_valid[bank] === 1'b1) begin
        seen = lane_payload(bank);
        if (!lane_seen[bank]) begin
          lane_seen[bank]  = 1'b1;
          lane_held[bank]  = seen;
          lane_first[bank] = core_cycle;
          if (fifo_head[bank] == fifo_tail[bank])
            fail($sformatf("result on lane %0d (tag %0d lane %0d) with no outstanding probe of bank %0d",
                           bank, seen.tag, seen.lane, bank));
          else
            bind_bounds(bank, probe_fifo[bank][fifo_head[bank] % FIFO_SIZE]);
        end else if (seen !== lane_held[bank]) begin
          fail($sformatf("lane %0d result changed while valid and not taken", bank));
          lane_held[bank] = seen;
        end
        if (result_ready[bank] === 1'b1) begin
          if (fifo_head[bank] != fifo_tail[bank]) begin
            record = probe_fifo[bank][fifo_head[bank] % FIFO_SIZE];
            evaluate_result(bank, record, lane_held[bank]);
            tag_results[int'(record.tag)]++;
            tag_lane_result[int'(record.tag)][int'(record.lane)] = lane_held[bank].result;
            tag_lane_cycle[int'(record.tag)][int'(record.lane)]  = lane_first[bank];
            latency = lane_first[bank] - int'(record.accept_cycle);
            if (latency_tracking) begin
              latency_count++;
              if (latency > latency_max)
                latency_max = latency;
            end
            fifo_head[bank]++;
            outstanding--;
          end
          count_results++;
          lane_seen[bank] = 1'b0;
        end
      end else begin
        if (lane_seen[bank] && !in_reset)
          fail($sformatf("result_valid of lane %0d fell before the result was taken", bank));
        lane_seen[bank] = 1'b0;
      end
    end
  endfunction

  // ==========================================================================
  // Core domain drivers and checks
  // ==========================================================================

  recon_item_t  recon_queue  [$];
  bundle_item_t bundle_queue [$];
  recon_item_t  recon_current;
  bundle_item_t probe_current;
  bit           recon_offering = 1'b0;
  bit           probe_offering = 1'b0;

  // Driver controls
  bit         recon_hold      = 1'b0;
  bit         probe_hold      = 1'b0;
  bit         drop_in_reset   = 1'b1;
  int         recon_gap       = 0;
  int         probe_gap       = 0;
  int         ready_percent   = 100;
  logic [7:0] ready_block     = 8'h00;
  int         ref_mode        = 0;
  int         recon_taken     = 0;
  int         bundles_taken   = 0;

  // Inputs that must stay closed, and the first cycle either ready rose
  bit         closed_watch     = 1'b0;
  int         first_open_cycle = -1;

  // Model of the reset synchronizer: the core is in reset from the third
  // rising edge after core_rst_n falls to the third after it rises
  bit core_sync1       = 1'b0;
  bit core_sync2       = 1'b0;
  bit core_sync3       = 1'b0;
  bit core_sync4       = 1'b0;
  bit core_initial     = 1'b1;
  int core_reset_edges = 0;
  int core_run_edges   = 0;
  int core_resets      = 0;

  logic         ref_seen_valid [2];
  logic [511:0] ref_seen_data  [2];
  logic [511:0] ref_next_data  = '0;

  function logic [31:0] core_random32();
    core_state = xorshift(core_state);
    return core_state;
  endfunction

  function void check_core_outputs(input bit gated, input bit quiet);
    bit check_gate;
    bit check_quiet;
    check_gate  = gated && (!core_initial || core_reset_edges >= 4);
    check_quiet = quiet && (!core_initial || core_reset_edges >= 5);
    if (check_gate) begin
      if (recon_ready !== 1'b0)
        fail($sformatf("recon_ready is %b while the core is in reset", recon_ready));
      if (probe_ready !== 1'b0)
        fail($sformatf("probe_ready is %b while the core is in reset", probe_ready));
    end
    if (check_quiet) begin
      if (result_valid !== 8'h00)
        fail($sformatf("result_valid is %b while the core is in reset", result_valid));
      if (ref_out_valid !== 1'b0)
        fail($sformatf("ref_out_valid is %b while the core is in reset", ref_out_valid));
    end

    // Unknown values once the first reset has ended
    if (!core_initial) begin
      if ($isunknown(recon_ready) || $isunknown(probe_ready) || $isunknown(result_valid) ||
          $isunknown(ref_out_valid))
        fail($sformatf("unknown core output: recon_ready %b probe_ready %b result_valid %b ref_out_valid %b",
                       recon_ready, probe_ready, result_valid, ref_out_valid));
      for (int bank = 0; bank < 8; bank++)
        if (result_valid[bank] === 1'b1 && $isunknown(lane_payload(bank)))
          fail($sformatf("unknown field in the result of lane %0d", bank));
      if (ref_out_valid === 1'b1 && $isunknown(ref_out_data))
        fail("unknown ref_out_data while ref_out_valid is 1");
    end

    // Reference bus: two core-clock stages
    if (core_run_edges >= 3) begin
      if (ref_out_valid !== ref_seen_valid[1])
        fail($sformatf("ref_out_valid is %b, ref_in_valid two cycles earlier was %b",
                       ref_out_valid, ref_seen_valid[1]));
      else if (ref_out_valid === 1'b1 && ref_out_data !== ref_seen_data[1])
        fail("ref_out_data differs from ref_in_data two cycles earlier");
    end
    ref_seen_valid[1] = ref_seen_valid[0];
    ref_seen_data[1]  = ref_seen_data[0];
    ref_seen_valid[0] = ref_in_valid;
    ref_seen_data[0]  = ref_in_data;

    if (closed_watch && first_open_cycle < 0 && (recon_ready === 1'b1 || probe_ready === 1'b1))
      first_open_cycle = core_cycle;
  endfunction

  function void watch_core_inputs();
    if (recon_valid === 1'b1 && recon_ready === 1'b1) begin
      record_insert(recon_current);
      recon_offering = 1'b0;
      recon_taken++;
    end
    if (probe_valid === 1'b1 && probe_ready === 1'b1) begin
      record_bundle(probe_current);
      probe_offering = 1'b0;
      bundles_taken++;
    end
  endfunction

  // Everything accepted before this edge is discarded by the reset
  function void core_reset_flush();
    for (int bank = 0; bank < 8; bank++) begin
      fifo_head[bank] = fifo_tail[bank];
      lane_seen[bank] = 1'b0;
    end
    outstanding           = 0;
    table_floor           = stream_count;
    front_cu              = -1000000;
    front_unknown_pending = 1'b1;
    front_block_cycle     = -1;
    reset_first_cu        = -1;
    reset_start_taken     = 1'b0;
    reset_start_clear     = 1'b0;
    count_probes          = 0;
    count_inserts         = 0;
    count_results         = 0;
    shadow_resolve(ring_tile);
    if (drop_in_reset) begin
      recon_offering = 1'b0;
      probe_offering = 1'b0;
    end
    core_resets++;
  endfunction

  function bit bundle_waiting(input int cu);
    if (probe_offering && int'(probe_current.cu) == cu)
      return 1'b1;
    foreach (bundle_queue[i])
      if (int'(bundle_queue[i].cu) == cu)
        return 1'b1;
    return 1'b0;
  endfunction

  function bit recon_may_go();
    int cu;
    cu = int'(recon_queue[0].cu);
    return recon_may_lead || cu_may_lead[cu] || !bundle_waiting(cu);
  endfunction

  task drive_core();
    bit         closed;
    logic [7:0] ready_next;
    closed = drop_in_reset && !core_sync3;

    if (!recon_offering && !recon_hold && !closed && recon_queue.size() > 0 && recon_may_go() &&
        !core_chance(recon_gap)) begin
      recon_current  = recon_queue.pop_front();
      recon_offering = 1'b1;
    end
    if (!probe_offering && !probe_hold && !closed && bundle_queue.size() > 0 &&
        !core_chance(probe_gap)) begin
      probe_current  = bundle_queue.pop_front();
      probe_offering = 1'b1;
    end
    for (int bank = 0; bank < 8; bank++)
      ready_next[bank] = !ready_block[bank] && (ready_percent >= 100 || core_chance(ready_percent));

    recon_valid      <= #(DRIVE_DELAY) recon_offering;
    recon_data       <= #(DRIVE_DELAY) recon_current.data;
    recon_x          <= #(DRIVE_DELAY) recon_current.x;
    recon_y          <= #(DRIVE_DELAY) recon_current.y;
    recon_cu         <= #(DRIVE_DELAY) recon_current.cu[7:0];
    recon_last       <= #(DRIVE_DELAY) recon_current.last;
    recon_start      <= #(DRIVE_DELAY) recon_current.start;

    probe_valid      <= #(DRIVE_DELAY) probe_offering;
    probe_lane_valid <= #(DRIVE_DELAY) probe_current.lane_valid;
    probe_hash       <= #(DRIVE_DELAY) probe_current.hash;
    probe_x          <= #(DRIVE_DELAY) probe_current.x;
    probe_y          <= #(DRIVE_DELAY) probe_current.y;
    probe_cu         <= #(DRIVE_DELAY) probe_current.cu[7:0];
    probe_cu_x       <= #(DRIVE_DELAY) probe_current.cu_x;
    probe_cu_y       <= #(DRIVE_DELAY) probe_current.cu_y;
    probe_cu_w       <= #(DRIVE_DELAY) probe_current.cu_w;
    probe_cu_h       <= #(DRIVE_DELAY) probe_current.cu_h;
    probe_pred_x     <= #(DRIVE_DELAY) probe_current.pred_x;
    probe_pred_y     <= #(DRIVE_DELAY) probe_current.pred_y;
    probe_start      <= #(DRIVE_DELAY) probe_current.start;
    probe_tag        <= #(DRIVE_DELAY) probe_current.tag;

    result_ready     <= #(DRIVE_DELAY) ready_next;

    // Reference bus: idle, random beats, or every bit toggling
    case (ref_mode)
      1: begin
        for (int i = 0; i < 16; i++)
          ref_next_data[32*i +: 32] = core_random32();
        ref_in_valid <= #(DRIVE_DELAY) core_chance(50);
        ref_in_data  <= #(DRIVE_DELAY) ref_next_data;
      end
      2: begin
        ref_next_data = ~ref_next_data;
        ref_in_valid <= #(DRIVE_DELAY) 1'b1;
        ref_in_data  <= #(DRIVE_DELAY) ref_next_data;
      end
      default: begin
        ref_in_valid <= #(DRIVE_DELAY) 1'b0;
      end
    endcase
  endtask

  // ==========================================================================
  // Virus steady section
  // ==========================================================================

  // The steady section starts at the first edge at which both buckets of
  // every bank are full, every bank reads and an insert reaches a bank, and
  // ends at the last. The edges are found at the ports: a bank takes an
  // insert four edges after the recon port and reads for a bundle nine edges
  // after the probe port, as measured on the RTL, and reads see a bucket
  // full one edge after the insert that fills it.
  localparam int VIRUS_EDGES      = 2048;
  localparam int INSERT_EDGES     = 4;
  localparam int READ_EDGES       = 9;
  localparam int VIRUS_STEADY_MIN = 400;

  bit  virus_watching  = 1'b0;
  bit  virus_insert    [VIRUS_EDGES];
  bit  virus_read      [VIRUS_EDGES];
  real virus_time      [VIRUS_EDGES];
  int  virus_fill      [8][128];
  int  virus_full_edge = -1;

  // Cleared by hand, because gate-level runs start the bench's variables at
  // random values
  function void start_virus_watch();
    for (int point = 0; point < VIRUS_EDGES; point++) begin
      virus_insert[point] = 1'b0;
      virus_read[point]   = 1'b0;
    end
    for (int bank = 0; bank < 8; bank++)
      for (int bucket = 0; bucket < 128; bucket++)
        virus_fill[bank][bucket] = 0;
    virus_full_edge = -1;
    virus_watching  = 1'b1;
  endfunction

  function void watch_virus();
    logic [7:0] banks;
    int         bank;
    int         bucket;
    if (core_cycle + READ_EDGES >= VIRUS_EDGES)
      return;
    virus_time[core_cycle] = $realtime;
    if (recon_valid === 1'b1 && recon_ready === 1'b1) begin
      bank   = int'(recon_current.hash[2:0]);
      bucket = int'(recon_current.hash[9:3]);
      virus_fill[bank][bucket]++;
      if (virus_fill[bank][bucket] == WAYS)
        virus_full_edge = core_cycle + INSERT_EDGES + 1;
      virus_insert[core_cycle + INSERT_EDGES] = 1'b1;
    end
    if (probe_valid === 1'b1 && probe_ready === 1'b1) begin
      banks = '0;
      for (int lane = 0; lane < 8; lane++)
        if (probe_lane_valid[lane] === 1'b1)
          banks[probe_hash[32*lane +: 3]] = 1'b1;
      if (banks == 8'hFF)
        virus_read[core_cycle + READ_EDGES] = 1'b1;
    end
  endfunction

  always @(posedge core_clk) begin
    bit gated;
    bit quiet;
    core_cycle++;
    gated = !core_sync3;
    quiet = !core_sync3 && !core_sync4;
    core_reset_edges = gated ? core_reset_edges + 1 : 0;

    // Outputs mean nothing until the first reset has ended
    check_core_outputs(gated, quiet);
    if (!core_initial) begin
      watch_results(gated);
      if (virus_watching)
        watch_virus();
      watch_core_inputs();
    end
    if (gated && core_sync4)
      core_reset_flush();

    core_sync4 = core_sync3;
    core_sync3 = core_sync2;
    core_sync2 = core_sync1;
    core_sync1 = core_rst_n;
    if (core_sync3) begin
      core_run_edges++;
      core_initial = 1'b0;
    end else begin
      core_run_edges = 0;
    end

    drive_core();
  end

  // ==========================================================================
  // Ring agent
  // ==========================================================================

  // Entries without a waiting request: packets passing through, and reads of
  // ID whose whole response is known
  localparam logic [31:0] PASSING = 32'hFFFF_FFFF;
  localparam logic [31:0] ID_READ = 32'hFFFF_FFFE;

  ring_entry_t ring_send_queue   [$];
  ring_entry_t ring_expect_queue [$];
  ring_entry_t ring_current;
  bit          ring_offering      = 1'b0;
  logic [47:0] ring_response      [256];
  bit          ring_done          [256];
  bit          ring_lost          [256];
  int          ring_next_id       = 0;
  int          ring_gap           = 0;
  int          ring_out_percent   = 100;
  int          ring_background    = 0;
  bit          ring_out_seen      = 1'b0;
  logic [47:0] ring_out_held;
  int          ring_passed        = 0;

  // Ring reset synchronizer, two stages
  bit ring_sync1       = 1'b0;
  bit ring_sync2       = 1'b0;
  bit ring_sync3       = 1'b0;
  bit ring_initial     = 1'b1;
  int ring_reset_edges = 0;

  function logic [31:0] ring_random32();
    ring_state = xorshift(ring_state);
    return ring_state;
  endfunction

  function ring_entry_t ring_expectation(input ring_entry_t entry);
    ring_entry_t expected;
    expected = entry;
    if (entry.id == ID_READ)
      expected.packet = {1'b1, 2'b00, 1'b0, 4'd0, REG_ID, ID_VALUE};
    else if (entry.id == PASSING && entry.packet[47] == 1'b0)
      expected.packet[43:40] = entry.packet[43:40] - 4'd1;
    return expected;
  endfunction

  function void ring_take(input logic [47:0] packet);
    ring_entry_t expected;
    int          id;
    if (ring_expect_queue.size() == 0) begin
      fail($sformatf("unexpected packet %012h on ring_out", packet));
      return;
    end
    expected = ring_expect_queue.pop_front();
    if (expected.id == PASSING || expected.id == ID_READ) begin
      if (packet !== expected.packet)
        fail($sformatf("ring packet %012h expected, %012h seen", expected.packet, packet));
      ring_passed++;
    end else begin
      id = int'(expected.id);
      if (packet[47] !== 1'b1 || packet[44:32] !== expected.packet[44:32])
        fail($sformatf("response %012h does not answer request %012h", packet, expected.packet));
      ring_response[id] = packet;
      ring_done[id]     = 1'b1;
    end
  endfunction

  function void check_ring_outputs(input bit gated, input bit quiet);
    if (gated && (!ring_initial || ring_reset_edges >= 3) && ring_in_ready !== 1'b0)
      fail($sformatf("ring_in_ready is %b while the ring is in reset", ring_in_ready));
    if (quiet && (!ring_initial || ring_reset_edges >= 4) && ring_out_valid !== 1'b0)
      fail($sformatf("ring_out_valid is %b while the ring is in reset", ring_out_valid));
    if (!ring_initial) begin
      if ($isunknown(ring_in_ready) || $isunknown(ring_out_valid))
        fail($sformatf("unknown ring output: ring_in_ready %b ring_out_valid %b", ring_in_ready, ring_out_valid));
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
        fail("unknown ring_out_data while ring_out_valid is 1");
    end
  endfunction

  function void watch_ring(input bit gated);
    if (ring_in_valid === 1'b1 && ring_in_ready === 1'b1) begin
      ring_expect_queue.push_back(ring_expectation(ring_current));
      ring_offering = 1'b0;
    end
    if (ring_out_valid === 1'b1) begin
      if (!ring_out_seen) begin
        ring_out_seen = 1'b1;
        ring_out_held = ring_out_data;
      end else if (ring_out_data !== ring_out_held) begin
        fail("ring_out_data changed while valid and not taken");
        ring_out_held = ring_out_data;
      end
      if (ring_out_ready === 1'b1) begin
        ring_take(ring_out_held);
        ring_out_seen = 1'b0;
      end
    end else begin
      if (ring_out_seen && !gated)
        fail("ring_out_valid fell before the packet was taken");
      ring_out_seen = 1'b0;
    end
  endfunction

  function void ring_reset_flush();
    ring_entry_t entry;
    while (ring_expect_queue.size() > 0) begin
      entry = ring_expect_queue.pop_front();
      if (entry.id != PASSING && entry.id != ID_READ) begin
        ring_lost[int'(entry.id)] = 1'b1;
        ring_done[int'(entry.id)] = 1'b1;
      end
    end
    ring_out_seen    = 1'b0;
    ring_tile        = TILE_RESET;
    transfer_tracked = 1'b0;
    if (!core_sync3)
      shadow_resolve(TILE_RESET);
  endfunction

  function ring_entry_t background_packet();
    ring_entry_t entry;
    logic [31:0] first;
    logic [31:0] second;
    first  = ring_random32();
    second = ring_random32();
    entry.id = PASSING;
    case (first[1:0])
      2'd0: begin
        entry.packet = {1'b0, 2'b00, 1'b0, 4'd0, REG_ID, second};
        entry.id     = ID_READ;
      end
      2'd1: entry.packet = {1'b1, first[3:2], first[4], first[8:5], first[16:9], second};
      default: entry.packet = {1'b0, 2'b00, first[4], 4'(1 + first[8:5] % 15), first[16:9], second};
    endcase
    if (entry.id == ID_READ)
      entry.packet[31:0] = 32'd0;
    return entry;
  endfunction

  task drive_ring();
    if (ring_background > 0 && ring_send_queue.size() < 2 && ring_chance(ring_background))
      ring_send_queue.push_back(background_packet());
    if (!ring_offering && ring_send_queue.size() > 0 && !ring_chance(ring_gap)) begin
      ring_current  = ring_send_queue.pop_front();
      ring_offering = 1'b1;
    end
    ring_in_valid  <= #(DRIVE_DELAY) ring_offering;
    ring_in_data   <= #(DRIVE_DELAY) ring_current.packet;
    ring_out_ready <= #(DRIVE_DELAY) (ring_out_percent >= 100) || ring_chance(ring_out_percent);
  endtask

  always @(posedge ring_clk) begin
    bit gated;
    bit quiet;
    ring_cycle++;
    gated = !ring_sync2;
    quiet = !ring_sync2 && !ring_sync3;
    ring_reset_edges = gated ? ring_reset_edges + 1 : 0;

    check_ring_outputs(gated, quiet);
    if (!ring_initial)
      watch_ring(gated);
    if (gated && ring_sync3)
      ring_reset_flush();

    ring_sync3 = ring_sync2;
    ring_sync2 = ring_sync1;
    ring_sync1 = ring_rst_n;
    if (ring_sync2)
      ring_initial = 1'b0;

    drive_ring();
  end

  // ==========================================================================
  // Ring requests
  // ==========================================================================

  function int ring_post(input bit write, input logic [7:0] address, input logic [31:0] data);
    ring_entry_t entry;
    int          id;
    id = ring_next_id % 256;
    ring_next_id++;
    ring_done[id] = 1'b0;
    ring_lost[id] = 1'b0;
    entry.packet  = {1'b0, 2'b00, write, 4'd0, address, data};
    entry.id      = id;
    ring_send_queue.push_back(entry);
    return id;
  endfunction

  task automatic ring_wait(input int id, output logic [1:0] status, output logic [31:0] value,
                           output bit lost);
    int waited;
    waited = 0;
    while (!ring_done[id] && waited < 800) begin
      @(negedge ring_clk);
      waited++;
    end
    status = ring_response[id][46:45];
    value  = ring_response[id][31:0];
    lost   = ring_lost[id];
    if (!ring_done[id]) begin
      fail($sformatf("no response to ring request %0d in %0d ring cycles", id, waited));
      status = 2'b11;
      value  = '0;
      lost   = 1'b1;
    end
  endtask

  task automatic ring_request(input bit write, input logic [7:0] address, input logic [31:0] data,
                              output logic [1:0] status, output logic [31:0] value, output bit lost);
    ring_wait(ring_post(write, address, data), status, value, lost);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    logic [1:0] status;
    bit         lost;
    ring_request(1'b0, address, 32'd0, status, value, lost);
    if (lost)
      fail($sformatf("read of register %02h lost", address));
    else if (status != 2'd0)
      fail($sformatf("read of register %02h answered with status %0d", address, status));
  endtask

  // An expected status of -1 accepts any
  function void check_write_response(input logic [7:0] address, input logic [31:0] data,
                                     input int expected, input logic [1:0] status,
                                     input logic [31:0] value);
    if (expected >= 0 && status != expected[1:0])
      fail($sformatf("write of %08h to register %02h answered with status %0d, %0d expected",
                     data, address, status, expected));
    if (status == 2'd2 && address > REG_RESULTS) begin
      if (value !== 32'd0)
        fail($sformatf("write to unlisted address %02h answered with data %08h", address, value));
    end else if (value !== data) begin
      fail($sformatf("write response of register %02h carries %08h, not the write data %08h",
                     address, value, data));
    end
  endfunction

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data, input int expected,
                            output logic [1:0] status);
    logic [31:0] value;
    bit          lost;
    ring_request(1'b1, address, data, status, value, lost);
    if (lost)
      fail($sformatf("write of register %02h lost", address));
    else
      check_write_response(address, data, expected, status, value);
  endtask

  task automatic read_status(output logic [31:0] value);
    ring_read(REG_STATUS, value);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] wanted);
    logic [31:0] value;
    ring_read(address, value);
    if (value !== wanted)
      fail($sformatf("register %02h reads %08h, %08h expected", address, value, wanted));
  endtask

  // Settings and enable writes, followed in the model
  function void settings_applied(input logic [7:0] address, input logic [31:0] data);
    case (address)
      REG_TILE_X: begin
        ring_tile.x0 = data[9:0];
        ring_tile.x1 = data[25:16];
      end
      REG_TILE_Y: begin
        ring_tile.y0 = data[9:0];
        ring_tile.y1 = data[25:16];
      end
      REG_SB:     ring_tile.sb128 = data[0];
      default: ;
    endcase
    shadow_add(ring_tile);
    transfer_tracked = 1'b1;
  endfunction

  task automatic settings_finish(input int id, input logic [7:0] address, input logic [31:0] data,
                                 input int expected, output logic [1:0] status);
    logic [31:0] value;
    bit          lost;
    ring_wait(id, status, value, lost);
    if (lost) begin
      fail($sformatf("write of register %02h lost", address));
      status = 2'b11;
      return;
    end
    check_write_response(address, data, expected, status, value);
    if (status == 2'd0)
      settings_applied(address, data);
  endtask

  task automatic settings_write(input logic [7:0] address, input logic [31:0] data, input int expected,
                                output logic [1:0] status);
    settings_finish(ring_post(1'b1, address, data), address, data, expected, status);
  endtask

  task automatic wait_transfer_done();
    logic [31:0] value;
    int          polls;
    polls = 0;
    do begin
      read_status(value);
      polls++;
    end while (value[ST_BUSY] && polls < 100);
    if (value[ST_BUSY]) begin
      fail("settings transfer still busy after 100 status reads");
    end else if (transfer_tracked) begin
      shadow_resolve(ring_tile);
      transfer_tracked = 1'b0;
    end
  endtask

  task automatic wait_status(input int bit_index, input bit level, input int limit, input string what);
    logic [31:0] value;
    int          polls;
    polls = 0;
    do begin
      read_status(value);
      polls++;
    end while (value[bit_index] != level && polls < limit);
    if (value[bit_index] != level)
      fail($sformatf("%s: STATUS bit %0d still %0d after %0d reads (STATUS %03h)",
                     what, bit_index, value[bit_index], polls, value[8:0]));
  endtask

  task automatic set_enable(input bit on);
    logic [1:0] status;
    settings_write(REG_CTRL, {31'd0, on}, 0, status);
    wait_transfer_done();
    wait_status(ST_ENABLED, on, 40, on ? "enable" : "disable");
  endtask

  function automatic logic [31:0] tile_x_word(input tile_t tile);
    return {6'd0, tile.x1, 6'd0, tile.x0};
  endfunction

  function automatic logic [31:0] tile_y_word(input tile_t tile);
    return {6'd0, tile.y1, 6'd0, tile.y0};
  endfunction

  // Writes the registers that differ from the ring's copy
  task automatic set_tile(input tile_t tile);
    logic [1:0] status;
    if (tile.x0 != ring_tile.x0 || tile.x1 != ring_tile.x1) begin
      settings_write(REG_TILE_X, tile_x_word(tile), 0, status);
      wait_transfer_done();
    end
    if (tile.y0 != ring_tile.y0 || tile.y1 != ring_tile.y1) begin
      settings_write(REG_TILE_Y, tile_y_word(tile), 0, status);
      wait_transfer_done();
    end
    if (tile.sb128 != ring_tile.sb128) begin
      settings_write(REG_SB, {31'd0, tile.sb128}, 0, status);
      wait_transfer_done();
    end
  endtask

  task automatic check_counters();
    logic [1:0] status;
    ring_write(REG_SNAP, 32'd1, 0, status);
    wait_status(ST_SNAP_BUSY, 1'b0, 40, "counter snapshot");
    expect_register(REG_PROBES, count_probes);
    expect_register(REG_INSERTS, count_inserts);
    expect_register(REG_RESULTS, count_results);
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Block contents that repeat, eight for each bank
  localparam int PATTERNS = 64;
  logic [511:0] pattern_data  [PATTERNS];
  logic [31:0]  pattern_hash  [PATTERNS];
  int           bank_patterns [8][8];
  int           bank_fill     [8];

  // CU geometry, kept by unwrapped CU number
  logic [8:0] cu_x_of      [CU_SIZE];
  logic [8:0] cu_y_of      [CU_SIZE];
  logic [3:0] cu_w_of      [CU_SIZE];
  logic [3:0] cu_h_of      [CU_SIZE];
  int         cu_frame_of  [CU_SIZE];
  bit         cu_first_of  [CU_SIZE];
  int         cu_bundles   [CU_SIZE];

  // Walk of CUs through superblocks, in raster order inside a strip
  int walk_x0      = 0;
  int walk_y0      = 0;
  int walk_columns = 2;
  int walk_index   = 0;

  int gen_frame        = 0;
  bit frame_pending    = 1'b0;
  int gen_tag          = 0;
  int bundle_sequence  = 0;
  int pred_range       = 8;

  // Banks of the eight lanes in each group of four balanced bundles: every
  // bank gets four probes per group, and every window of four bundles
  // holds the same multiset
  int balanced_banks [4][8] = '{'{0, 0, 1, 1, 2, 2, 3, 3},
                                '{4, 4, 5, 5, 6, 6, 7, 7},
                                '{0, 0, 1, 1, 6, 6, 7, 7},
                                '{2, 2, 3, 3, 4, 4, 5, 5}};

  function void make_patterns();
    logic [511:0] data;
    logic [31:0]  hash;
    int           count;
    int           bank;
    for (int b = 0; b < 8; b++)
      bank_fill[b] = 0;
    count = 0;
    while (count < PATTERNS) begin
      data = random_block();
      hash = crc32c_block(data);
      bank = int'(hash[2:0]);
      if (bank_fill[bank] < 8) begin
        pattern_data[count] = data;
        pattern_hash[count] = hash;
        bank_patterns[bank][bank_fill[bank]] = count;
        bank_fill[bank]++;
        count++;
      end
    end
  endfunction

  // A block whose last four pixels are set so that its CRC-32C is the given
  // hash. Those 32 bits map one to one onto the remainder, so the system is
  // solved by elimination over their 32 contributions. The contribution of
  // a bit is the CRC register run from that bit over its own byte and the
  // zero bytes after it, which keeps the function small once inlined.
  function automatic logic [511:0] block_with_hash(input logic [511:0] base, input logic [31:0] hash);
    logic [31:0]  column [32];
    logic [31:0]  source [32];
    logic [31:0]  swap;
    logic [31:0]  target;
    logic [31:0]  chosen;
    logic [511:0] block;
    int           pivot;
    for (int i = 0; i < 32; i++) begin
      column[i] = 32'd1 << (i % 8);
      for (int byte_index = 0; byte_index < 4 - i / 8; byte_index++)
        column[i] = crc32c_update(column[i], 8'd0);
      source[i] = 32'd1 << i;
    end
    for (int j = 0; j < 32; j++) begin
      pivot = -1;
      for (int i = j; i < 32; i++)
        if (pivot < 0 && column[i][j])
          pivot = i;
      if (pivot < 0) begin
        fail("the last 32 bits of a block do not span the CRC-32C remainder");
        return base;
      end
      swap          = column[j];
      column[j]     = column[pivot];
      column[pivot] = swap;
      swap          = source[j];
      source[j]     = source[pivot];
      source[pivot] = swap;
      for (int i = 0; i < 32; i++) begin
        if (i != j && column[i][j]) begin
          column[i] = column[i] ^ column[j];
          source[i] = source[i] ^ source[j];
        end
      end
    end
    target = crc32c_block(base) ^ hash;
    chosen = '0;
    for (int j = 0; j < 32; j++)
      if (target[j])
        chosen = chosen ^ source[j];
    block            = base;
    block[480 +: 32] = block[480 +: 32] ^ chosen;
    if (crc32c_block(block) != hash)
      fail($sformatf("block with hash %08h came out with %08h", hash, crc32c_block(block)));
    return block;
  endfunction

  function void begin_frame(input int origin_x, input int origin_y);
    gen_frame++;
    walk_index    = 0;
    walk_x0       = origin_x;
    walk_y0       = origin_y;
    frame_pending = 1'b1;
  endfunction

  function void set_geometry(input int cu, input int x, input int y, input int w, input int h);
    if (cu >= CU_SIZE) begin
      fail("CU table too small for this run");
      return;
    end
    cu_x_of[cu]     = x[8:0];
    cu_y_of[cu]     = y[8:0];
    cu_w_of[cu]     = w[3:0];
    cu_h_of[cu]     = h[3:0];
    cu_frame_of[cu] = gen_frame;
    cu_first_of[cu] = frame_pending;
    cu_bundles[cu]  = 0;
    frame_pending   = 1'b0;
  endfunction

  function void place_cu(input int cu, input int w, input int h);
    int per_row;
    int per_superblock;
    int superblock;
    int slot;
    per_row        = 8 / w;
    per_superblock = per_row * (8 / h);
    superblock     = walk_index / per_superblock;
    slot           = walk_index % per_superblock;
    set_geometry(cu, walk_x0 + (superblock % walk_columns) * 8 + (slot % per_row) * w,
                 walk_y0 + (superblock / walk_columns) * 8 + (slot / per_row) * h, w, h);
    walk_index++;
  endfunction

  function void push_recon_block(input int cu, input int x, input int y, input logic [511:0] data,
                                 input logic [31:0] hash, input bit last, input bit first);
    recon_item_t item;
    item.data  = data;
    item.hash  = hash;
    item.x     = x[8:0];
    item.y     = y[8:0];
    item.cu    = cu;
    item.frame = cu_frame_of[cu];
    item.last  = last;
    item.start = first && cu_first_of[cu];
    recon_queue.push_back(item);
  endfunction

  // Blocks first to first+count-1 of a CU, in raster order
  function void push_recon_part(input int cu, input int first, input int count, input int hit_percent);
    int           w;
    int           pattern;
    logic [511:0] data;
    logic [31:0]  hash;
    w = int'(cu_w_of[cu]);
    for (int i = first; i < first + count; i++) begin
      if (test_chance(hit_percent)) begin
        pattern = test_below(PATTERNS);
        data    = pattern_data[pattern];
        hash    = pattern_hash[pattern];
      end else begin
        data = random_block();
        hash = crc32c_block(data);
      end
      push_recon_block(cu, int'(cu_x_of[cu]) + i % w, int'(cu_y_of[cu]) + i / w, data, hash,
                       i == w * int'(cu_h_of[cu]) - 1, i == 0);
    end
  endfunction

  function void push_recon_cu(input int cu, input int hit_percent);
    push_recon_part(cu, 0, int'(cu_w_of[cu]) * int'(cu_h_of[cu]), hit_percent);
  endfunction

  function logic [31:0] lane_hash(input int bank, input int hit_percent);
    logic [31:0] value;
    if (test_chance(hit_percent))
      return pattern_hash[bank_patterns[bank][test_below(bank_fill[bank])]];
    value      = test_random();
    value[2:0] = bank[2:0];
    return value;
  endfunction

  function int random_signed(input int range);
    return test_below(2 * range + 1) - range;
  endfunction

  function bundle_item_t new_bundle(input int cu);
    bundle_item_t item;
    item            = '0;
    item.cu         = cu;
    item.frame      = cu_frame_of[cu];
    item.cu_x       = cu_x_of[cu];
    item.cu_y       = cu_y_of[cu];
    item.cu_w       = cu_w_of[cu];
    item.cu_h       = cu_h_of[cu];
    item.pred_x     = 10'(random_signed(pred_range));
    item.pred_y     = 10'(random_signed(pred_range));
    item.start      = cu_first_of[cu] && cu_bundles[cu] == 0;
    item.tag        = gen_tag[7:0];
    tag_results[gen_tag % 256] = 0;
    for (int lane = 0; lane < 8; lane++)
      tag_lane_cycle[gen_tag % 256][lane] = -1;
    gen_tag++;
    return item;
  endfunction

  function void set_lane(inout bundle_item_t item, input int lane, input logic [31:0] hash);
    item.lane_valid[lane]   = 1'b1;
    item.hash[32*lane +: 32] = hash;
    item.x[9*lane +: 9]     = 9'(int'(item.cu_x) + test_below(int'(item.cu_w)));
    item.y[9*lane +: 9]     = 9'(int'(item.cu_y) + test_below(int'(item.cu_h)));
  endfunction

  function void set_lane_at(inout bundle_item_t item, input int lane, input logic [31:0] hash,
                            input int x, input int y);
    item.lane_valid[lane]    = 1'b1;
    item.hash[32*lane +: 32] = hash;
    item.x[9*lane +: 9]      = x[8:0];
    item.y[9*lane +: 9]      = y[8:0];
  endfunction

  function void push_bundle(input bundle_item_t item);
    bundle_queue.push_back(item);
    cu_bundles[int'(item.cu)]++;
    bundle_sequence++;
  endfunction

  // Fisher-Yates over the eight lanes, from the test's own generator
  function automatic void shuffle_lanes(ref int values [8]);
    int swap;
    int other;
    for (int lane = 7; lane > 0; lane--) begin
      other         = test_below(lane + 1);
      swap          = values[lane];
      values[lane]  = values[other];
      values[other] = swap;
    end
  endfunction

  function void push_bundles(input int cu, input int count, input int plan, input int valid_percent,
                             input int hit_percent);
    bundle_item_t item;
    int           banks [8];
    for (int n = 0; n < count; n++) begin
      item = new_bundle(cu);
      for (int lane = 0; lane < 8; lane++) begin
        case (plan)
          PLAN_BALANCED: banks[lane] = balanced_banks[bundle_sequence % 4][lane];
          PLAN_EACH:     banks[lane] = lane;
          default:       banks[lane] = test_below(8);
        endcase
      end
      if (plan == PLAN_BALANCED || plan == PLAN_EACH)
        shuffle_lanes(banks);
      for (int lane = 0; lane < 8; lane++)
        if (valid_percent >= 100 || test_chance(valid_percent))
          set_lane(item, lane, lane_hash(banks[lane], hit_percent));
      if (item.lane_valid == 8'h00 && !item.start)
        set_lane(item, 0, lane_hash(banks[0], hit_percent));
      push_bundle(item);
    end
  endfunction

  function void push_empty_start(input int cu);
    bundle_item_t item;
    item = new_bundle(cu);
    push_bundle(item);
  endfunction

  // ==========================================================================
  // Common sequences
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  function bit traffic_busy();
    return recon_queue.size() > 0 || recon_offering || bundle_queue.size() > 0 ||
           probe_offering || outstanding > 0;
  endfunction

  task automatic wait_drained(input int limit, input string where);
    int waited;
    waited = 0;
    while (traffic_busy() && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (traffic_busy())
      fail($sformatf("%s: traffic did not drain in %0d cycles (%0d probes outstanding, %0d blocks and %0d bundles not accepted)",
                     where, limit, outstanding, recon_queue.size() + recon_offering,
                     bundle_queue.size() + probe_offering));
  endtask

  task automatic wait_accepted(input int limit, input string where);
    int waited;
    waited = 0;
    while ((recon_queue.size() > 0 || recon_offering || bundle_queue.size() > 0 || probe_offering) &&
           waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: stimulus not accepted in %0d cycles", where, limit));
  endtask

  task automatic throttle();
    int waited;
    waited = 0;
    while ((recon_queue.size() > 48 || bundle_queue.size() > 48) && waited < 5000) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= 5000)
      fail($sformatf("stimulus stalled for 5000 cycles (%0d blocks and %0d bundles waiting, %0d probes outstanding)",
                     recon_queue.size(), bundle_queue.size(), outstanding));
  endtask

  // Recon runs lead CUs ahead of the bundles where it may, and otherwise
  // follows each CU's bundles
  task automatic run_traffic(input int first_cu, input int cus, input int lead, input int w, input int h,
                             input int bundles, input int plan, input int valid_percent,
                             input int hit_percent);
    if (!recon_may_lead) begin
      for (int i = 0; i < cus; i++) begin
        place_cu(first_cu + i, w, h);
        push_bundles(first_cu + i, bundles, plan, valid_percent, hit_percent);
        push_recon_cu(first_cu + i, hit_percent);
        throttle();
      end
      return;
    end
    for (int i = 0; i < cus + lead; i++) begin
      if (i < cus) begin
        place_cu(first_cu + i, w, h);
        push_recon_cu(first_cu + i, hit_percent);
      end
      if (i >= lead)
        push_bundles(first_cu + i - lead, bundles, plan, valid_percent, hit_percent);
      throttle();
    end
  endtask

  // A point in a core cycle clear of both clocks' rising edges: an odd
  // number of picoseconds after a falling core edge
  task automatic reset_point();
    @(negedge core_clk);
    #((21.0 + 2.0 * real'(test_below(139))) / 1000.0);
  endtask

  task automatic pulse_core_reset(input real length);
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(input real length);
    ring_rst_n = 1'b0;
    #(length);
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_core_running();
    while (!core_sync3)
      @(negedge core_clk);
  endtask

  task automatic wait_ring_running();
    while (!ring_sync2)
      @(negedge ring_clk);
  endtask

  task automatic start_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(100.0);
    reset_point();
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_core_running();
    wait_ring_running();
    wait_ring_cycles(2);
  endtask

  task automatic finish_test();
    int stray;
    wait_drained(4000, "end of run");
    ready_block   = 8'h00;
    ready_percent = 100;
    stray         = count_results;
    wait_cycles(40);
    if (count_results != stray)
      fail("results appeared after every probe had been answered");
    for (int bank = 0; bank < 8; bank++)
      if (fifo_head[bank] != fifo_tail[bank])
        fail($sformatf("%0d probes of bank %0d never answered", fifo_tail[bank] - fifo_head[bank], bank));
    ring_background = 0;
    check_counters();
    $display("Checked %0d results, %0d with candidates (%0d candidates), %0d with a choice of table states; %0d inserts, %0d core resets, %0d ring packets passed",
             checked_results, checked_hits, checked_candidates, checked_windows, stream_count,
             core_resets, ring_passed);
    $display("FIGURE cycles %0d", core_cycle);
    finish_run();
  endtask

  function void self_check_crc();
    logic [31:0] value;
    value = crc32c_check_string();
    if (value != 32'hE306_9283)
      fail($sformatf("CRC-32C of \"123456789\" is %08h, E3069283 expected", value));
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  function string rate_text(input int count, input int cycles);
    return $sformatf("%0.4f", real'(count) / real'(cycles));
  endfunction

  // Sustained balanced traffic, each CU's blocks behind its bundles
  task automatic run_workload();
    int window;
    start_up();
    set_enable(1'b1);
    ref_mode = 1;
    begin_frame(0, 0);
    window        = 2000;
    measure_start = core_cycle + 400;
    measure_end   = measure_start + window;
    run_traffic(0, 700, 0, 2, 2, 4, PLAN_BALANCED, 100, 60);
    if (core_cycle < measure_end)
      fail($sformatf("traffic ended in cycle %0d, before the steady window ended", core_cycle));
    wait_drained(3000, "workload");
    $display("FIGURE probe_rate %s", rate_text(measure_probes, window));
    $display("FIGURE insert_rate %s", rate_text(measure_inserts, window));
  endtask

  // A fresh start with the table filled by CUs 0 to cus - 1, and CU cus
  // placed for probes that follow in an idle engine
  task automatic fill_idle_table(input int cus, input string what);
    start_up();
    set_enable(1'b1);
    begin_frame(0, 0);
    place_cu(0, 2, 2);
    push_empty_start(0);
    push_recon_cu(0, 60);
    run_traffic(1, cus - 1, 0, 2, 2, 0, PLAN_RANDOM, 100, 60);
    wait_drained(1000, what);
    place_cu(cus, 2, 2);
  endtask

  // Single probes with nothing else in flight
  task automatic run_latency();
    bundle_item_t item;
    int           bank;
    fill_idle_table(48, "latency fill");
    latency_tracking = 1'b1;
    for (int i = 0; i < 24; i++) begin
      item = new_bundle(48);
      bank = i % 8;
      set_lane(item, (3 * i) % 8, lane_hash(bank, 70));
      push_bundle(item);
      wait_drained(200, "latency probe");
      wait_cycles(8);
    end
    latency_tracking = 1'b0;
    if (latency_count != 24)
      fail($sformatf("%0d latency samples, 24 expected", latency_count));
    $display("FIGURE idle_latency %0d", latency_max);
    if (latency_max > LATENCY_LIMIT)
      fail($sformatf("idle latency %0d cycles, at most %0d allowed", latency_max, LATENCY_LIMIT));
  endtask

  // Lanes to chosen banks, the rest of the bundle to other banks
  function void push_bank_bundle(input int cu, input int bank, input int lanes, input int other_percent);
    bundle_item_t item;
    int           order [8];
    item = new_bundle(cu);
    for (int lane = 0; lane < 8; lane++)
      order[lane] = lane;
    shuffle_lanes(order);
    for (int n = 0; n < 8; n++) begin
      if (n < lanes)
        set_lane(item, order[n], lane_hash(bank, 60));
      else if (test_chance(other_percent))
        set_lane(item, order[n], lane_hash((bank + 1 + test_below(7)) % 8, 60));
    end
    push_bundle(item);
  endfunction

  // Loop bounds in variables keep the compiled bench small, as for the
  // virus blocks
  int full_bank_bundles = 64;

  // Single bundles into an idle engine, then each bank's queue filled
  // against a closed result lane and emptied one result at a time
  task automatic run_queues();
    bundle_item_t item;
    int           pulses;
    int           lanes;
    fill_idle_table(32, "queue fill");

    // One to four lanes on random banks, each bundle alone
    for (int i = 0; i < 64; i++) begin
      item = new_bundle(32);
      lanes = 1 + test_below(4);
      for (int n = 0; n < lanes; n++)
        set_lane(item, test_below(8), lane_hash(test_below(8), 60));
      push_bundle(item);
      wait_drained(200, "single bundle");
      wait_cycles(2 + test_below(4));
    end

    // Eight lanes on one bank, each bundle a few cycles after the last, with
    // one probe added to every bank after each round of eight
    for (int n = 0; n < full_bank_bundles; n++) begin
      push_bank_bundle(32, n % 8, 8, 0);
      wait_accepted(100, "eight lanes on one bank");
      wait_cycles(3 + test_below(4));
      if (n % 8 == 7) begin
        push_bundles(32, 1, PLAN_EACH, 100, 60);
        wait_drained(300, "eight lanes on one bank");
        wait_cycles(2 + test_below(4));
      end
    end

    // One lane a bundle on the closed bank, then one to three, so that the
    // queue meets every bundle size at every fill level
    for (int bank = 0; bank < 8; bank++) begin
      for (int round = 0; round < 2; round++) begin
        ready_block[bank] = 1'b1;
        for (int n = 0; n < 32; n++)
          push_bank_bundle(32, bank, (round == 0) ? 1 : 1 + test_below(3), 30);
        wait_cycles(80);
        pulses = 0;
        while ((bundle_queue.size() > 0 || probe_offering) && pulses < 200) begin
          ready_block[bank] = 1'b0;
          wait_cycles(1);
          ready_block[bank] = 1'b1;
          wait_cycles(1 + test_below(8));
          pulses++;
        end
        ready_block[bank] = 1'b0;
        wait_drained(1000, $sformatf("queue of bank %0d", bank));
      end
    end
  endtask

  // Every bank reads every cycle, every way hits, the reference bus toggles.
  // Consecutive probes of a bank alternate between two phases, each with
  // its own bucket, tag, CU, lane, predicted vector and entry position, so
  // that the probe path changes most of its bits at every probe. Between the
  // phases the hashes and tags are complements, and the vector, offset and
  // cost of every way differ in 19 of 20, 18 of 22 and all 11 bits. Every
  // candidate of both phases passes the filter.
  localparam int VIRUS_LEAD       = 32;
  localparam int VIRUS_CUS        = 660;
  localparam int VIRUS_CU_X   [2] = '{138, 353};
  localparam int VIRUS_CU_Y   [2] = '{373, 450};
  localparam int VIRUS_CU_W   [2] = '{5, 3};
  localparam int VIRUS_CU_H   [2] = '{8, 3};
  localparam int VIRUS_LANE_X [2] = '{139, 355};
  localparam int VIRUS_LANE_Y [2] = '{377, 452};
  localparam int VIRUS_PRED_X [2] = '{510, 511};
  localparam int VIRUS_PRED_Y [2] = '{312, 200};
  localparam int VIRUS_ENTRY_X[2] = '{232, 261};
  localparam int VIRUS_ENTRY_Y[2] = '{16, 300};

  // A variable rather than a parameter, so that the loop that builds the
  // blocks is not unrolled into sixteen copies of the CRC solver when the
  // bench is compiled.
  int virus_blocks = 16;

  // Hash of a lane or block. Phase 1 is the complement of phase 0, so lane
  // l probes bank l in phase 0 and bank 7 - l in phase 1.
  function automatic logic [31:0] virus_hash(input logic [31:0] base, input int phase, input int lane);
    logic [31:0] value;
    value      = base;
    value[2:0] = lane[2:0];
    return phase ? ~value : value;
  endfunction

  task automatic run_virus();
    bundle_item_t item;
    logic [31:0]  hash_base;
    logic [511:0] data_base;
    logic [511:0] block_data [8][2];
    logic [31:0]  block_hash [8][2];
    int           phase;
    int           bank;
    int           cu;
    start_up();
    ref_mode = 2;
    start_virus_watch();
    begin_frame(0, 0);

    // One block for each bank and phase, with phase 1 built on the inverted
    // pixels
    hash_base      = test_random();
    hash_base[2:0] = 3'd0;
    data_base      = random_block();
    for (int n = 0; n < virus_blocks; n++) begin
      bank                    = n / 2;
      phase                   = n % 2;
      block_hash[bank][phase] = virus_hash(hash_base, phase, phase ? 7 - bank : bank);
      block_data[bank][phase] = block_with_hash(phase ? ~data_base : data_base, block_hash[bank][phase]);
    end

    // Traffic waits at the inputs while the enable is written, so that the
    // table is full well before the activity window starts. Inserts
    // alternate phases, and each bank takes one of each in every sixteen,
    // so both buckets of every bank fill within 256 cycles.
    fork
      set_enable(1'b1);
      for (int step = 0; step < VIRUS_CUS + VIRUS_LEAD; step++) begin
        if (step < VIRUS_CUS) begin
          phase = step % 2;
          bank  = phase ? 7 - (step / 2) % 8 : (step / 2) % 8;
          set_geometry(step, VIRUS_CU_X[phase], VIRUS_CU_Y[phase], VIRUS_CU_W[phase], VIRUS_CU_H[phase]);
          if (step == 0)
            push_empty_start(0);
          push_recon_block(step, VIRUS_ENTRY_X[phase], VIRUS_ENTRY_Y[phase], block_data[bank][phase],
                           block_hash[bank][phase], 1'b1, 1'b1);
        end

        // One bundle a CU, queued behind the inserts. Tags run from 0 to
        // 127 in phase 0 and through their complements in phase 1.
        if (step >= VIRUS_LEAD) begin
          cu          = step - VIRUS_LEAD;
          phase       = cu % 2;
          item        = new_bundle(cu);
          item.pred_x = 10'(VIRUS_PRED_X[phase]);
          item.pred_y = 10'(VIRUS_PRED_Y[phase]);
          item.tag    = phase ? ~{1'b0, 7'(cu / 2)} : {1'b0, 7'(cu / 2)};
          tag_results[int'(item.tag)] = 0;
          for (int lane = 0; lane < 8; lane++)
            set_lane_at(item, lane, virus_hash(hash_base, phase, lane), VIRUS_LANE_X[phase],
                        VIRUS_LANE_Y[phase]);
          push_bundle(item);
        end
        throttle();
      end
    join
    wait_drained(3000, "virus");
    virus_watching = 1'b0;
    report_virus_window();
  endtask

  function void report_virus_window();
    int first;
    int last;
    first = -1;
    last  = -1;
    for (int bank = 0; bank < 8; bank++)
      for (int bucket = 0; bucket < 128; bucket++)
        if (virus_fill[bank][bucket] > 0 && virus_fill[bank][bucket] < WAYS)
          fail($sformatf("virus: bucket %0d of bank %0d holds %0d entries, never full", bucket, bank,
                         virus_fill[bank][bucket]));
    if (virus_full_edge >= 0)
      for (int point = virus_full_edge; point < VIRUS_EDGES; point++)
        if (virus_insert[point] && virus_read[point]) begin
          if (first < 0)
            first = point;
          last = point;
        end
    if (first < 0) begin
      fail("virus: no edge with the table full, every bank reading and an insert");
      return;
    end
    for (int point = first; point <= last; point++)
      if (!virus_insert[point] || !virus_read[point]) begin
        fail($sformatf("virus: steady section from edge %0d to %0d broken at edge %0d", first, last, point));
        break;
      end
    if (last - first < VIRUS_STEADY_MIN)
      fail($sformatf("virus: steady section of %0d cycles, at least %0d expected", last - first,
                     VIRUS_STEADY_MIN));
    $display("Virus steady from core edge %0d to %0d", first, last);
    $display("FIGURE virus_from_ns %0.3f", virus_time[first]);
    $display("FIGURE virus_to_ns %0.3f", virus_time[last]);
  endfunction

  // Uniform random banks, then random lanes, gaps and back-pressure
  task automatic run_random();
    int window;
    int cu;
    int w;
    int h;
    int sizes [3] = '{1, 2, 4};
    start_up();
    set_enable(1'b1);
    ref_mode = 1;
    begin_frame(0, 0);
    window        = 900;
    measure_start = core_cycle + 300;
    measure_end   = measure_start + window;
    run_traffic(0, 320, 8, 2, 2, 4, PLAN_RANDOM, 100, 50);
    if (core_cycle < measure_end)
      fail("uniform traffic ended before its window ended");
    wait_drained(3000, "uniform traffic");
    $display("FIGURE random_probe_rate %s", rate_text(measure_probes, window));

    recon_gap        = 20;
    probe_gap        = 20;
    ready_percent    = 70;
    ring_background  = 40;
    ring_gap         = 20;
    ring_out_percent = 70;
    cu               = 320;
    fork
      begin
        for (int i = 0; i < 160 + 4; i++) begin
          if (i == 80)
            begin_frame(16, 0);
          if (i < 160) begin
            w = sizes[test_below(3)];
            h = sizes[test_below(3)];
            place_cu(cu + i, w, h);
            push_recon_cu(cu + i, 50);
          end
          if (i >= 4)
            push_bundles(cu + i - 4, (cu_first_of[cu + i - 4]) ? 1 + test_below(3) : test_below(4),
                         PLAN_RANDOM, 60, 50);
          throttle();
        end
      end
      begin
        logic [31:0] value;
        for (int i = 0; i < 12; i++) begin
          wait_ring_cycles(6 + test_below(10));
          read_status(value);
          if (value[ST_ENABLED] !== 1'b1 || value[ST_BIST_RUNNING] !== 1'b0)
            fail($sformatf("STATUS %03h under random traffic", value[8:0]));
          expect_register(REG_ID, ID_VALUE);
        end
      end
    join
    wait_drained(6000, "random traffic");
    recon_gap        = 0;
    probe_gap        = 0;
    ready_percent    = 100;
    ring_gap         = 0;
    ring_out_percent = 100;
    ring_background  = 0;
    wait_ring_cycles(10);
    if (ring_expect_queue.size() != 0)
      fail($sformatf("%0d ring packets never left the node", ring_expect_queue.size()));
    if (ring_passed == 0)
      fail("no packet passed through the ring node");
  endtask

  // The blocks of a CU are kept back while two bundles more than the engine
  // holds are offered for the next CU. Exactly HELD_BUNDLES may be taken,
  // and probe_ready stays 0 until the CU's last block is taken. The front
  // must be known here, because a bundle that finds it unknown is released
  // at once.
  task automatic check_hold_capacity(input int cu);
    int    base;
    int    held;
    int    blocks;
    int    waited;
    int    first_tag;
    string mismatch;
    place_cu(cu, 2, 2);
    place_cu(cu + 1, 2, 2);
    base      = bundles_taken;
    first_tag = gen_tag;
    push_bundles(cu + 1, HELD_BUNDLES + 2, PLAN_BALANCED, 100, 60);

    // Ready against the count held
    mismatch = "";
    for (int cycle = 0; cycle < 30; cycle++) begin
      @(negedge core_clk);
      held = bundles_taken - base;
      if (mismatch == "" && probe_ready !== (held < HELD_BUNDLES))
        mismatch = $sformatf("probe_ready is %b with %0d bundles held in cycle %0d", probe_ready, held,
                             core_cycle);
    end
    if (mismatch != "")
      fail(mismatch);
    if (bundles_taken - base != HELD_BUNDLES)
      fail($sformatf("%0d bundles taken while their front was held back, %0d expected",
                     bundles_taken - base, HELD_BUNDLES));
    for (int tag = first_tag; tag < first_tag + HELD_BUNDLES + 2; tag++)
      if (tag_results[tag % 256] != 0)
        fail($sformatf("bundle tag %0d answered before its front was reached", tag % 256));

    // Closed until the last block is taken
    blocks = recon_taken + 4;
    waited = 0;
    push_recon_cu(cu, 60);
    while (recon_taken < blocks && waited < 100) begin
      @(negedge core_clk);
      waited++;
      if (recon_taken < blocks && probe_ready !== 1'b0) begin
        fail($sformatf("probe_ready is %b before the last block of CU %0d was taken",
                       probe_ready, cu));
        break;
      end
    end

    // Remaining bundles, then the blocks of their CU
    wait_accepted(100, "bundles after the hold");
    push_recon_cu(cu + 1, 60);
    wait_drained(400, "held bundles");
    for (int tag = first_tag; tag < first_tag + HELD_BUNDLES + 2; tag++)
      if (tag_results[tag % 256] != 8)
        fail($sformatf("bundle tag %0d gave %0d results, 8 expected", tag % 256,
                       tag_results[tag % 256]));
  endtask

  // Frame changes after 100 and 200 CUs, with CU numbers running on
  task automatic run_frame();
    start_up();
    set_enable(1'b1);

    // Frame A, CUs 0 to 99, the last one large and slow
    begin_frame(0, 0);
    run_traffic(0, 99, 4, 2, 2, 1, PLAN_RANDOM, 80, 60);
    place_cu(99, 4, 4);
    push_recon_part(99, 0, 3, 80);
    push_bundles(99, 1, PLAN_RANDOM, 80, 60);
    wait_accepted(2000, "frame A");

    // Frame B starts while CU 99 is still being reconstructed
    begin_frame(0, 16);
    place_cu(100, 2, 2);
    push_bundles(100, 1, PLAN_EACH, 100, 100);
    wait_cycles(80);
    push_recon_part(99, 3, 13, 80);
    push_recon_cu(100, 60);
    run_traffic(101, 99, 4, 2, 2, 1, PLAN_RANDOM, 80, 60);

    // Frame C at CU 200 opens with a bundle without a valid lane
    begin_frame(0, 32);
    place_cu(200, 2, 2);
    push_recon_cu(200, 60);
    push_empty_start(200);
    push_bundles(200, 1, PLAN_RANDOM, 80, 60);
    run_traffic(201, 60, 4, 2, 2, 1, PLAN_RANDOM, 80, 60);
    wait_drained(3000, "frame C");

    // Hold capacity with the front two CUs behind the bundles
    check_hold_capacity(261);
  endtask

  // ==========================================================================
  // Core reset cases of the ordering model
  // ==========================================================================

  // Blocks of an old CU that a probe from the corner of a later CU would
  // keep, or the case proves nothing
  function void check_visible(input int cu, input int probe_cu, input int first, input int count);
    int w;
    int kept;
    w    = int'(cu_w_of[cu]);
    kept = 0;
    for (int i = first; i < first + count; i++)
      if (region_keep(TILE_RESET, int'(cu_x_of[probe_cu]), int'(cu_y_of[probe_cu]), int'(cu_w_of[probe_cu]),
                      int'(cu_h_of[probe_cu]), int'(cu_x_of[cu]) + i % w - int'(cu_x_of[probe_cu]),
                      int'(cu_y_of[cu]) + i / w - int'(cu_y_of[probe_cu])))
        kept++;
    if (kept == 0)
      fail($sformatf("case setup: no block of CU %0d passes the filter for a probe of CU %0d", cu, probe_cu));
  endfunction

  function void push_pattern_part(input int cu, input int pattern, input int first, input int count);
    int w;
    w = int'(cu_w_of[cu]);
    for (int i = first; i < first + count; i++)
      push_recon_block(cu, int'(cu_x_of[cu]) + i % w, int'(cu_y_of[cu]) + i / w, pattern_data[pattern],
                       pattern_hash[pattern], i == w * int'(cu_h_of[cu]) - 1, i == 0);
  endfunction

  // A bundle whose first lanes probe one pattern from the CU's corner
  function void push_pattern_bundle(input int cu, input int pattern, input int lanes);
    bundle_item_t item;
    item = new_bundle(cu);
    for (int lane = 0; lane < 8; lane++) begin
      if (lane < lanes)
        set_lane_at(item, lane, pattern_hash[pattern], int'(cu_x_of[cu]), int'(cu_y_of[cu]));
      else
        set_lane(item, lane, lane_hash(lane, 60));
    end
    push_bundle(item);
  endfunction

  task automatic wait_taken(input int count, input int limit, input string where);
    int waited;
    waited = 0;
    while (recon_taken < count && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (recon_taken < count)
      fail($sformatf("%s: %0d of %0d blocks taken in %0d cycles", where, recon_taken, count, limit));
  endtask

  // A case that left traffic stuck has failed already. A core reset clears
  // the engine so that the next case starts from an idle one.
  task automatic clear_stuck(input string where);
    if (!traffic_busy())
      return;
    $display("Note: traffic stuck after %s, cleared by a core reset", where);
    recon_queue.delete();
    bundle_queue.delete();
    recon_hold  = 1'b0;
    probe_hold  = 1'b0;
    ready_block = 8'h00;
    reset_point();
    pulse_core_reset(RESET_MIN);
    wait_core_running();
    wait_cycles(4);
  endtask

  // Core reset while the old frame's last CU is in reconstruction. The new
  // start bundle clears at once, the rest of the old CU follows that clear,
  // and the start block must clear again before the new frame's blocks.
  task automatic reset_at_frame_change(inout int cu);
    int last_cu;
    int pattern;
    begin_frame(0, 0);
    run_traffic(cu, 6, 0, 2, 2, 1, PLAN_RANDOM, 80, 60);
    last_cu = cu + 6;
    pattern = bank_patterns[5][2];
    set_geometry(last_cu, 0, 8, 4, 4);
    push_bundles(last_cu, 1, PLAN_RANDOM, 80, 60);
    push_recon_part(last_cu, 0, 6, 0);
    wait_accepted(2000, "old frame before the core reset");
    wait_cycles(10);
    reset_point();
    recon_hold = 1'b1;
    pulse_core_reset(RESET_MIN);

    // The start bundle goes first, the rest of the old CU a few cycles later
    begin_frame(0, 32);
    set_geometry(last_cu + 1, 0, 32, 2, 2);
    set_geometry(last_cu + 2, 2, 32, 2, 2);
    check_visible(last_cu, last_cu + 2, 6, 10);
    push_pattern_bundle(last_cu + 1, pattern, 4);
    push_pattern_part(last_cu, pattern, 6, 10);
    push_recon_cu(last_cu + 1, 0);
    push_pattern_bundle(last_cu + 2, pattern, 6);
    push_recon_cu(last_cu + 2, 0);
    wait_core_running();
    wait_cycles(12);
    recon_hold = 1'b0;
    run_traffic(last_cu + 3, 8, 0, 2, 2, 1, PLAN_RANDOM, 80, 60);
    wait_drained(3000, "new frame after a core reset at the frame change");
    cu = last_cu + 11;
  endtask

  // Core reset, then the last block of a CU before any bundle. A late
  // bundle of that CU must not pull the front back behind it.
  task automatic reset_block_before_bundle(inout int cu);
    int late_cu;
    int count;
    begin_frame(0, 0);
    run_traffic(cu, 4, 0, 2, 2, 1, PLAN_RANDOM, 80, 60);
    late_cu = cu + 4;
    place_cu(late_cu, 2, 2);
    push_bundles(late_cu, 1, PLAN_RANDOM, 80, 60);
    push_recon_part(late_cu, 0, 2, 60);
    wait_accepted(2000, "CU before the core reset");
    wait_cycles(10);
    reset_point();
    pulse_core_reset(RESET_MIN);

    count = recon_taken + 2;
    push_recon_part(late_cu, 2, 2, 60);
    wait_core_running();
    wait_taken(count, 200, "last block after the core reset");
    wait_cycles(2 * DISPATCH_MARGIN);
    cu_may_lead[late_cu] = 1'b1;
    push_bundles(late_cu, 1, PLAN_RANDOM, 80, 60);
    begin_frame(0, 16);
    run_traffic(late_cu + 1, 8, 0, 2, 2, 1, PLAN_RANDOM, 80, 60);
    wait_drained(3000, "frame change after a last block before any bundle");
    cu = late_cu + 9;
  endtask

  // Core reset while a start bundle is held. After the reset the old CU
  // ends first, so the front is known. No bundle has been taken since the
  // reset, so the start block passes, and the next bundle waits for the
  // start block's CU.
  task automatic reset_held_start_bundle(inout int cu);
    int old_cu;
    int pattern;
    int count;
    begin_frame(0, 0);
    run_traffic(cu, 4, 0, 2, 2, 1, PLAN_RANDOM, 80, 60);
    old_cu  = cu + 4;
    pattern = bank_patterns[2][3];
    set_geometry(old_cu, 0, 8, 2, 2);
    push_bundles(old_cu, 1, PLAN_RANDOM, 80, 60);
    push_recon_part(old_cu, 0, 2, 0);
    begin_frame(0, 32);
    set_geometry(old_cu + 1, 0, 32, 2, 2);
    push_bundles(old_cu + 1, 1, PLAN_RANDOM, 80, 60);
    wait_accepted(2000, "start bundle held before the core reset");
    wait_cycles(10);
    reset_point();
    pulse_core_reset(RESET_MIN);

    count = recon_taken + 2;
    push_pattern_part(old_cu, pattern, 2, 2);
    push_recon_cu(old_cu + 1, 0);
    wait_core_running();
    wait_taken(count, 200, "old CU after the core reset");
    wait_cycles(2 * DISPATCH_MARGIN);
    set_geometry(old_cu + 2, 2, 32, 2, 2);
    check_visible(old_cu, old_cu + 2, 2, 2);
    push_pattern_bundle(old_cu + 2, pattern, 6);
    push_recon_cu(old_cu + 2, 0);
    run_traffic(old_cu + 3, 8, 0, 2, 2, 1, PLAN_RANDOM, 80, 60);
    wait_drained(3000, "traffic after a core reset that lost the start bundle");
    cu = old_cu + 11;
  endtask

  // Core reset in mid-CU. After the reset the CU's last block and the first
  // bundle, a late one of the CU before it, are accepted at delays from the
  // bundle 2 cycles ahead to 10 cycles behind, so that at one delay the
  // bundle's release with the front unknown meets the block's dispatch. The
  // front must end at the block's CU either way, and bundles up to the next
  // CU are then released at acceptance with no further block.
  task automatic reset_bundle_meets_last_block(inout int cu);
    int early_cu;
    int last_cu;
    int next_cu;
    int blocks;
    int bundles;
    int recon_step;
    int probe_step;
    int block_cycle;
    int bundle_cycle;
    int offered;
    int bound;
    int waited;
    begin_frame(0, 48);
    run_traffic(cu, 2, 0, 2, 2, 1, PLAN_RANDOM, 80, 60);
    cu = cu + 2;
    for (int delay = -2; delay <= 10; delay++) begin
      early_cu = cu;
      last_cu  = cu + 1;
      next_cu  = cu + 2;

      // The early CU ends, the last CU has its bundle and half its blocks
      place_cu(early_cu, 2, 2);
      push_bundles(early_cu, 1, PLAN_RANDOM, 80, 60);
      push_recon_cu(early_cu, 60);
      place_cu(last_cu, 2, 2);
      push_bundles(last_cu, 1, PLAN_RANDOM, 80, 60);
      push_recon_part(last_cu, 0, 2, 60);
      wait_drained(1000, $sformatf("CUs before the core reset, delay %0d", delay));
      reset_point();
      recon_hold = 1'b1;
      probe_hold = 1'b1;
      pulse_core_reset(RESET_MIN);

      // Both ports wait for the enable that the ring sends again
      blocks  = recon_taken + 2;
      bundles = bundles_taken + 1;
      push_recon_part(last_cu, 2, 2, 60);
      cu_may_lead[early_cu] = 1'b1;
      push_bundles(early_cu, 1, PLAN_RANDOM, 100, 60);
      wait_core_running();
      waited = 0;
      while (!(recon_ready === 1'b1 && probe_ready === 1'b1) && waited < 1000) begin
        @(negedge core_clk);
        waited++;
      end
      if (waited >= 1000)
        fail($sformatf("case setup: inputs closed 1000 cycles after the core reset, delay %0d", delay));

      // The two blocks are accepted in the second and third cycle after
      // their hold ends, and the bundle in the second after its own
      recon_step   = (delay < -1) ? -delay - 1 : 0;
      probe_step   = recon_step + delay + 1;
      block_cycle  = -1;
      bundle_cycle = -1;
      waited       = 0;
      while ((block_cycle < 0 || bundle_cycle < 0) && waited < 200) begin
        if (waited == recon_step)
          recon_hold = 1'b0;
        if (waited == probe_step)
          probe_hold = 1'b0;
        @(negedge core_clk);
        waited++;
        if (block_cycle < 0 && recon_taken >= blocks)
          block_cycle = core_cycle;
        if (bundle_cycle < 0 && bundles_taken >= bundles)
          bundle_cycle = core_cycle;
      end
      recon_hold = 1'b0;
      probe_hold = 1'b0;
      if (block_cycle < 0 || bundle_cycle < 0)
        fail($sformatf("case setup: last block or late bundle not accepted after the core reset, delay %0d",
                       delay));
      else if (bundle_cycle - block_cycle != delay)
        fail($sformatf("case setup: late bundle accepted %0d cycles after the last block, %0d planned",
                       bundle_cycle - block_cycle, delay));

      // Once the block is dispatched the front is the last CU, so these
      // bundles are released at acceptance. The bound is the latency without
      // contention, with one cycle more for each bundle at the port and for
      // each probe, since a bank reads one probe a cycle.
      while (core_cycle < block_cycle + DISPATCH_MARGIN)
        @(negedge core_clk);
      cu_may_lead[last_cu] = 1'b1;
      push_bundles(last_cu, 1, PLAN_RANDOM, 80, 60);
      place_cu(next_cu, 2, 2);
      push_bundles(next_cu, 2, PLAN_RANDOM, 100, 60);
      offered = core_cycle;
      bound   = LATENCY_LIMIT + bundle_queue.size() + outstanding;
      foreach (bundle_queue[i])
        bound = bound + $countones(bundle_queue[i].lane_valid);
      while (traffic_busy() && core_cycle - offered < bound)
        @(negedge core_clk);
      if (traffic_busy())
        fail($sformatf("bundles up to CU %0d not answered %0d cycles after they were offered (%0d probes outstanding, %0d bundles not accepted), with a delay of %0d cycles from the last block of CU %0d to the late bundle after the core reset",
                       next_cu, bound, outstanding, bundle_queue.size() + probe_offering, delay,
                       last_cu));

      // The next CU's blocks end the case
      push_recon_cu(next_cu, 60);
      wait_drained(1000, $sformatf("blocks after the late bundle, delay %0d", delay));
      cu = next_cu + 1;
    end
  endtask

  // Core resets that fall between a CU's bundle and its last blocks, after
  // random delays, with the stream continued or a new frame started. The
  // next CU probes the old CU's pattern. When the stream continues, its
  // bundles go against the unknown front and may miss the late blocks, and
  // at a frame change they find none.
  task automatic reset_before_late_blocks(inout int cu);
    int old_cu;
    int next_cu;
    int pattern;
    int part;
    int bundles;
    bit new_frame;
    for (int round = 0; round < 8; round++) begin
      old_cu    = cu;
      next_cu   = cu + 1;
      new_frame = round % 2;
      pattern   = bank_patterns[test_below(8)][test_below(8)];
      part      = 1 + test_below(3);
      set_geometry(old_cu, 0, 0, 2, 2);
      push_bundles(old_cu, 1, PLAN_RANDOM, 80, 60);
      push_pattern_part(old_cu, pattern, 0, part);
      wait_accepted(1000, $sformatf("old CU before the core reset, round %0d", round));
      wait_cycles(10);
      reset_point();
      pulse_core_reset(RESET_MIN + real'(test_below(40)));

      if (new_frame)
        begin_frame(0, 0);
      set_geometry(next_cu, 400, 400, 1, 1);
      check_visible(old_cu, next_cu, part, 4 - part);
      bundles = 2 + test_below(3);
      for (int n = 0; n < bundles; n++) begin
        if (new_frame && n == 0)
          push_empty_start(next_cu);
        else
          push_pattern_bundle(next_cu, pattern, 1 + test_below(4));
      end
      wait_core_running();
      wait_accepted(1000, $sformatf("bundles after the core reset, round %0d", round));
      wait_cycles(test_below(40));
      push_pattern_part(old_cu, pattern, part, 4 - part);
      push_recon_cu(next_cu, 0);
      run_traffic(next_cu + 1, 4, 0, 2, 2, 1, PLAN_RANDOM, 80, 60);
      wait_drained(3000, $sformatf("late blocks after a core reset, round %0d", round));
      cu = next_cu + 5;
    end
  endtask

  // ==========================================================================
  // Core reset cases with exact results
  // ==========================================================================

  function result_t single_candidate(input int vx, input int vy, input int cost);
    result_t value;
    value          = '0;
    value.valid[0] = 1'b1;
    value.mv_x[0]  = 10'(vx);
    value.mv_y[0]  = 10'(vy);
    value.cost[0]  = 11'(cost);
    return value;
  endfunction

  function void expect_lane(input int tag, input int lane, input result_t wanted, input string where);
    int slot;
    slot = tag % 256;
    if (tag_lane_cycle[slot][lane] < 0)
      fail($sformatf("%s: bundle tag %0d lane %0d not answered", where, slot, lane));
    else if (tag_lane_result[slot][lane] != wanted)
      fail($sformatf("%s: bundle tag %0d lane %0d returned %s, %s expected", where, slot, lane,
                     result_text(tag_lane_result[slot][lane]), result_text(wanted)));
  endfunction

  // A core reset from a drained engine, after which a case numbers its CUs
  // from 0 again
  task automatic restart_stream(input string where);
    wait_drained(3000, where);
    reset_point();
    pulse_core_reset(RESET_MIN);
    wait_core_running();
    wait_status(ST_CORE_RESET, 1'b0, 20, where);
    wait_status(ST_ENABLED, 1'b1, 40, where);
    forget_cus();
  endtask

  task automatic wait_enable_resent(input string where);
    wait_core_running();
    wait_status(ST_CORE_RESET, 1'b0, 20, where);
    wait_status(ST_ENABLED, 1'b1, 40, where);
  endtask

  // A frame's first CU at its origin: a start bundle without lanes and one
  // block
  task automatic play_start_cu(input int cu, input int x, input int y);
    logic [511:0] data;
    begin_frame(x, y);
    set_geometry(cu, x, y, 1, 1);
    push_empty_start(cu);
    data = random_block();
    push_recon_block(cu, x, y, data, crc32c_block(data), 1'b1, 1'b1);
  endtask

  task automatic play_first_cu(input string where);
    play_start_cu(0, 0, 0);
    wait_drained(500, where);
  endtask

  // One probe from the CU's corner with no predicted vector
  function int push_corner_probe(input int cu, input int lane, input logic [31:0] hash);
    bundle_item_t item;
    item        = new_bundle(cu);
    item.pred_x = '0;
    item.pred_y = '0;
    set_lane_at(item, lane, hash, int'(cu_x_of[cu]), int'(cu_y_of[cu]));
    push_bundle(item);
    return int'(item.tag);
  endfunction

  // One probe from the corner of a later CU for each of the first eight
  // blocks of a CU, each of which must come back as the only candidate
  task automatic probe_blocks(input int source_cu, input int probe_cu, input string where);
    bundle_item_t item;
    int           first;
    int           count;
    int           tag;
    int           vx;
    int           vy;
    count = (cu_blocks_taken[source_cu] < 8) ? cu_blocks_taken[source_cu] : 8;
    first = cu_end[source_cu] - cu_blocks_taken[source_cu];
    if (count == 0) begin
      fail($sformatf("%s: no block of CU %0d taken", where, source_cu));
      return;
    end
    item        = new_bundle(probe_cu);
    item.pred_x = '0;
    item.pred_y = '0;
    for (int lane = 0; lane < count; lane++)
      set_lane_at(item, lane, stream_hash[first + lane], int'(cu_x_of[probe_cu]), int'(cu_y_of[probe_cu]));
    tag = int'(item.tag);
    push_bundle(item);
    wait_drained(500, where);
    for (int lane = 0; lane < count; lane++) begin
      vx = int'(stream_x[first + lane]) - int'(cu_x_of[probe_cu]);
      vy = int'(stream_y[first + lane]) - int'(cu_y_of[probe_cu]);
      expect_lane(tag, lane, single_candidate(vx, vy, abs_int(vx) + abs_int(vy)),
                  $sformatf("%s, block (%0d,%0d)", where, stream_x[first + lane], stream_y[first + lane]));
    end
  endtask

  // CU 1's block is held back over a core reset while CU 2 continues the
  // stream. Both bundles of CU 2, taken at consecutive edges, go at once
  // against the unknown front and find nothing, since CU 1's block comes
  // 200 cycles later. CU 3 then finds that block.
  task automatic reset_stream_continued();
    logic [31:0]  hash;
    logic [511:0] data;
    int           second_tag;
    int           bundles;
    int           first_cycle;
    int           second_cycle;
    int           waited;
    hash = {8'd0, 14'h1234, 7'd77, 3'd3};
    restart_stream("stream continued, restart");
    play_first_cu("stream continued, CU 0");
    set_geometry(1, 30, 30, 1, 1);
    void'(push_corner_probe(1, 0, hash));
    wait_drained(500, "stream continued, bundle of CU 1");
    reset_point();
    pulse_core_reset(100.0);

    // Both bundles wait at the port for the enable
    set_geometry(2, 400, 400, 1, 1);
    bundles = bundles_taken;
    void'(push_corner_probe(2, 0, hash));
    second_tag   = push_corner_probe(2, 0, hash);
    first_cycle  = -1;
    second_cycle = -1;
    waited       = 0;
    while (second_cycle < 0 && waited < 2000) begin
      @(negedge core_clk);
      waited++;
      if (first_cycle < 0 && bundles_taken > bundles)
        first_cycle = core_cycle;
      if (bundles_taken > bundles + 1)
        second_cycle = core_cycle;
    end
    if (second_cycle < 0)
      fail("case setup: the bundles of CU 2 were not taken after the core reset");
    else if (second_cycle != first_cycle + 1)
      fail($sformatf("case setup: the bundles of CU 2 were taken %0d cycles apart, 1 planned",
                     second_cycle - first_cycle));

    wait_cycles(200);
    if (tag_lane_cycle[second_tag][0] < 0)
      fail($sformatf("stream continued: the second bundle of CU 2, taken in cycle %0d, was not answered before the last block of CU 1 was offered",
                     second_cycle));
    else if (tag_lane_cycle[second_tag][0] - second_cycle > LATENCY_LIMIT)
      fail($sformatf("stream continued: the second bundle of CU 2 answered %0d cycles after it was taken, at most %0d",
                     tag_lane_cycle[second_tag][0] - second_cycle, LATENCY_LIMIT));
    else
      expect_lane(second_tag, 0, '0, "stream continued, second bundle of CU 2");

    // The late block, then a probe of CU 3 that waits for the front
    data = block_with_hash(random_block(), hash);
    push_recon_block(1, 30, 30, data, hash, 1'b1, 1'b1);
    data = random_block();
    push_recon_block(2, 400, 400, data, crc32c_block(data), 1'b1, 1'b1);
    wait_drained(1000, "stream continued, blocks after the core reset");
    set_geometry(3, 401, 400, 1, 1);
    check_visible(1, 3, 0, 1);
    probe_blocks(1, 3, "stream continued, late block of CU 1");
  endtask

  // CU 1's block is held back over a core reset while CU 2 starts a new
  // frame. The block reaches the engine after the new frame's clear, and
  // CU 2's second bundle must not match it.
  task automatic reset_frame_change();
    logic [31:0]  hash;
    logic [511:0] data;
    int           second_tag;
    int           blocks;
    hash = {8'd0, 14'h0ABC, 7'd41, 3'd6};
    restart_stream("frame change, restart");
    play_first_cu("frame change, CU 0");
    set_geometry(1, 30, 30, 1, 1);
    void'(push_corner_probe(1, 2, hash));
    wait_drained(500, "frame change, bundle of CU 1");
    reset_point();
    pulse_core_reset(100.0);

    begin_frame(0, 0);
    set_geometry(2, 400, 400, 1, 1);
    push_empty_start(2);
    wait_core_running();
    wait_accepted(2000, "frame change, start bundle after the core reset");
    wait_cycles(100);
    blocks = recon_taken;
    data   = block_with_hash(random_block(), hash);
    push_recon_block(1, 30, 30, data, hash, 1'b1, 1'b1);
    wait_taken(blocks + 1, 200, "frame change, block of the old frame");
    wait_cycles(100);
    second_tag = push_corner_probe(2, 2, hash);
    wait_accepted(200, "frame change, second bundle of CU 2");
    data = random_block();
    push_recon_block(2, 400, 400, data, crc32c_block(data), 1'b1, 1'b1);
    wait_drained(1000, "frame change, start block of CU 2");
    expect_lane(second_tag, 2, '0, "frame change, second bundle of CU 2");
  endtask

  // CU 1 starts a frame and ends the stream. Its start bundle is answered,
  // then a core reset comes before its two blocks. No bundle follows, so
  // the start block must pass on its own and both blocks be inserted.
  task automatic reset_before_start_block();
    bundle_item_t item;
    logic [31:0]  start_hash;
    logic [31:0]  last_hash;
    int           blocks;
    int           stalled;
    int           waited;
    int           tag;
    start_hash = {8'd0, 14'h0155, 7'd20, 3'd5};
    last_hash  = {8'd0, 14'h02AA, 7'd21, 3'd1};
    restart_stream("start block, restart");
    play_first_cu("start block, CU 0");
    begin_frame(0, 0);
    set_geometry(1, 20, 20, 2, 1);
    void'(push_corner_probe(1, 0, start_hash));
    wait_drained(500, "start block, start bundle of CU 1");
    reset_point();
    pulse_core_reset(100.0);
    wait_enable_resent("start block, enable after the core reset");

    blocks = recon_taken;
    push_recon_block(1, 20, 20, block_with_hash(random_block(), start_hash), start_hash, 1'b0, 1'b1);
    push_recon_block(1, 21, 20, block_with_hash(random_block(), last_hash), last_hash, 1'b1, 1'b0);
    stalled = 0;
    waited  = 0;
    while (recon_taken < blocks + 2 && stalled < 200 && waited < 1000) begin
      @(negedge core_clk);
      waited++;
      stalled = (recon_valid === 1'b1 && recon_ready !== 1'b1) ? stalled + 1 : 0;
    end
    if (recon_taken < blocks + 2) begin
      fail($sformatf("start block after a core reset: recon_ready stayed 0 for %0d cycles with block %0d of 2 of CU 1 offered and no bundle to follow",
                     stalled, recon_taken - blocks + 1));
      return;
    end

    // A later probe finds both blocks
    wait_cycles(2 * DISPATCH_MARGIN);
    set_geometry(2, 400, 400, 1, 1);
    item        = new_bundle(2);
    item.pred_x = '0;
    item.pred_y = '0;
    set_lane_at(item, 0, start_hash, 400, 400);
    set_lane_at(item, 1, last_hash, 400, 400);
    tag = int'(item.tag);
    push_bundle(item);
    wait_drained(500, "start block, probe of CU 1");
    expect_lane(tag, 0, single_candidate(-380, -380, 760), "start block after a core reset");
    expect_lane(tag, 1, single_candidate(-379, -380, 759), "last block after a core reset");
  endtask

  // CU 1 ends before a core reset, and CU 2 then sends twelve bundles, more
  // than the engine holds. None waits for a block, and CU 2's blocks are
  // offered only once all twelve have answered.
  task automatic reset_many_bundles();
    int first_tag;
    int waited;
    bit answered;
    restart_stream("twelve bundles, restart");
    play_first_cu("twelve bundles, CU 0");
    set_geometry(1, 8, 0, 2, 2);
    push_bundles(1, 1, PLAN_RANDOM, 100, 60);
    push_recon_cu(1, 0);
    wait_drained(500, "twelve bundles, CU 1");
    reset_point();
    pulse_core_reset(RESET_MIN);

    set_geometry(2, 16, 0, 2, 2);
    first_tag = gen_tag;
    push_bundles(2, 12, PLAN_RANDOM, 100, 60);
    wait_core_running();
    wait_accepted(1000, "twelve bundles of one CU after a core reset");
    waited = 0;
    do begin
      answered = 1'b1;
      for (int tag = first_tag; tag < first_tag + 12; tag++)
        if (tag_results[tag % 256] != 8)
          answered = 1'b0;
      if (!answered) begin
        @(negedge core_clk);
        waited++;
      end
    end while (!answered && waited < 1000);
    for (int tag = first_tag; tag < first_tag + 12; tag++)
      if (tag_results[tag % 256] != 8)
        fail($sformatf("twelve bundles: bundle %0d of CU 2 gave %0d results in %0d cycles with its blocks not yet offered, 8 expected",
                       tag - first_tag + 1, tag_results[tag % 256], waited));
    push_recon_cu(2, 0);
    wait_drained(1000, "twelve bundles, blocks of CU 2");
    set_geometry(3, 400, 400, 1, 1);
    probe_blocks(2, 3, "twelve bundles, blocks of CU 2");
  endtask

  // The enable is cleared while the first two bundles of CU 2 after a core
  // reset are in flight, their results held at the lanes. The core must
  // not be idle before those results are taken and must be idle after, and
  // the stream goes on after the enable.
  task automatic reset_disable_first_cu();
    logic [31:0] value;
    int          first_tag;
    restart_stream("disable, restart");
    play_first_cu("disable, CU 0");
    set_geometry(1, 8, 0, 2, 2);
    push_bundles(1, 1, PLAN_RANDOM, 100, 60);
    push_recon_cu(1, 0);
    wait_drained(500, "disable, CU 1");
    reset_point();
    pulse_core_reset(RESET_MIN);

    set_geometry(2, 16, 0, 2, 2);
    first_tag   = gen_tag;
    ready_block = 8'hFF;
    push_bundles(2, 2, PLAN_RANDOM, 100, 60);
    wait_enable_resent("disable, enable after the core reset");
    wait_transfer_done();
    wait_accepted(1000, "disable, first two bundles of CU 2");
    set_enable(1'b0);
    read_status(value);
    if (value[ST_IDLE] !== 1'b0)
      fail($sformatf("disable: STATUS %03h shows idle with %0d results of CU 2 not taken", value[8:0],
                     outstanding));
    ready_block = 8'h00;
    wait_status(ST_IDLE, 1'b1, 60, "disable with the first CU's bundles in flight");
    for (int tag = first_tag; tag < first_tag + 2; tag++)
      if (tag_results[tag % 256] != 8)
        fail($sformatf("disable: bundle %0d of CU 2 gave %0d results at idle, 8 expected", tag - first_tag + 1,
                       tag_results[tag % 256]));

    // The stream goes on after the enable
    set_enable(1'b1);
    push_bundles(2, 2, PLAN_RANDOM, 100, 60);
    push_recon_cu(2, 0);
    wait_drained(1000, "disable, rest of CU 2");
    set_geometry(3, 400, 400, 1, 1);
    probe_blocks(2, 3, "disable, blocks of CU 2");
    push_recon_cu(3, 0);
    run_traffic(4, 8, 0, 2, 2, 2, PLAN_RANDOM, 80, 60);
    wait_drained(2000, "disable, traffic after the enable");
  endtask

  // CU 2 ends a frame with eight probes queued on one bank, its block right
  // behind them and CU 3's start bundle behind that. The clear must wait for
  // the last of those probes, which must all find CU 1's blocks.
  task automatic barrier_after_queued_probes();
    bundle_item_t item;
    logic [31:0]  hash [8];
    int           tag;
    int           vx;
    int           vy;
    logic [511:0] data;
    restart_stream("queued probes, restart");
    play_first_cu("queued probes, CU 0");

    // Eight blocks of CU 1 in eight buckets of bank 4
    set_geometry(1, 16, 16, 4, 2);
    for (int i = 0; i < 8; i++) begin
      hash[i] = {8'd0, 14'(14'h0300 + i), 7'(11 + 13 * i), 3'd4};
      push_recon_block(1, 16 + i % 4, 16 + i / 4, block_with_hash(random_block(), hash[i]), hash[i],
                       i == 7, i == 0);
    end
    wait_drained(500, "queued probes, blocks of CU 1");
    wait_cycles(2 * DISPATCH_MARGIN);

    // Bundle, block and the next frame's start bundle back to back
    set_geometry(2, 400, 400, 1, 1);
    item        = new_bundle(2);
    item.pred_x = '0;
    item.pred_y = '0;
    for (int lane = 0; lane < 8; lane++)
      set_lane_at(item, lane, hash[lane], 400, 400);
    tag = int'(item.tag);
    push_bundle(item);
    data = random_block();
    push_recon_block(2, 400, 400, data, crc32c_block(data), 1'b1, 1'b1);
    play_start_cu(3, 0, 64);
    wait_drained(1000, "queued probes, frame change");

    for (int lane = 0; lane < 8; lane++) begin
      vx = 16 + lane % 4 - 400;
      vy = 16 + lane / 4 - 400;
      expect_lane(tag, lane, single_candidate(vx, vy, abs_int(vx) + abs_int(vy)),
                  $sformatf("queued probes, lane %0d ahead of the frame clear", lane));
    end
  endtask

  // CU 1's two blocks are held over a core reset, and CU 2's start bundle
  // then clears against the unknown front. The old blocks and CU 2's eight
  // follow one a cycle from the given delay after that bundle was taken, so
  // that at some delay the clear stops a block in the input register while
  // the next one is taken. Every block of CU 2 must then be found.
  task automatic reset_clear_meets_blocks(input int delay);
    string where;
    int    bundles;
    int    waited;
    where = $sformatf("clear meets blocks, delay %0d", delay);
    restart_stream({where, ", restart"});
    play_first_cu({where, ", CU 0"});
    set_geometry(1, 30, 30, 2, 1);
    void'(push_corner_probe(1, 0, test_random()));
    wait_drained(500, {where, ", bundle of CU 1"});
    reset_point();
    pulse_core_reset(RESET_MIN);

    begin_frame(0, 32);
    set_geometry(2, 20, 20, 4, 2);
    bundles = bundles_taken;
    push_empty_start(2);
    wait_core_running();
    waited = 0;
    while (bundles_taken == bundles && waited < 2000) begin
      @(negedge core_clk);
      waited++;
    end
    if (bundles_taken == bundles) begin
      fail($sformatf("%s: the start bundle of CU 2 was not taken", where));
      return;
    end

    wait_cycles(delay);
    push_recon_cu(1, 0);
    push_recon_cu(2, 0);
    wait_drained(1000, {where, ", blocks"});
    set_geometry(3, 400, 400, 1, 1);
    probe_blocks(2, 3, {where, ", blocks of CU 2"});
  endtask

  // Two bundles of one CU with lanes 0 and 5 from (200,200), in banks 3 and 2
  localparam logic [31:0] FIRST_CU_HASH_0 = 32'h0048_D26B;
  localparam logic [31:0] FIRST_CU_HASH_5 = 32'h0011_590A;
  localparam int          ANSWER_LIMIT    = 5000;

  function int push_first_cu_bundle(input int cu);
    bundle_item_t item;
    item        = new_bundle(cu);
    item.pred_x = '0;
    item.pred_y = '0;
    set_lane_at(item, 0, FIRST_CU_HASH_0, 200, 200);
    set_lane_at(item, 5, FIRST_CU_HASH_5, 200, 200);
    push_bundle(item);
    return int'(item.tag);
  endfunction

  function bit bundle_answered(input int tag);
    return tag_lane_cycle[tag % 256][0] >= 0 && tag_lane_cycle[tag % 256][5] >= 0;
  endfunction

  // CU 0 and CU 1 end, then a core reset. The first CU after it sends two
  // bundles at consecutive edges, behind a start bundle when the stream
  // starts again at CU 100, and as CU 2 when the stream goes on. Mode
  // decision offers that CU's two blocks only once all four results came,
  // so nothing after the reset can move the front before they are answered.
  task automatic reset_first_cu_answered(input bit new_frame);
    string        where;
    logic [511:0] data;
    int           cu;
    int           count;
    int           bundles;
    int           taken [3];
    int           tags [2];
    int           started;
    int           latency;
    bit           answered;
    where = new_frame ? "stream starts again at CU 100" : "stream goes on at CU 2";
    restart_stream({where, ", restart"});
    play_first_cu({where, ", CU 0"});
    set_geometry(1, 1, 0, 1, 1);
    push_empty_start(1);
    data = random_block();
    push_recon_block(1, 1, 0, data, crc32c_block(data), 1'b1, 1'b0);
    wait_drained(500, {where, ", CU 1"});
    reset_point();
    pulse_core_reset(100.0);
    wait_enable_resent({where, ", enable after the core reset"});

    // Bundles at consecutive edges
    cu = new_frame ? 100 : 2;
    if (new_frame)
      begin_frame(0, 0);
    set_geometry(cu, 200, 200, 2, 1);
    bundles = bundles_taken;
    count   = new_frame ? 3 : 2;
    if (new_frame)
      push_empty_start(cu);
    tags[0] = push_first_cu_bundle(cu);
    tags[1] = push_first_cu_bundle(cu);
    for (int i = 0; i < 3; i++)
      taken[i] = -1;
    started = core_cycle;
    while (bundles_taken < bundles + count && core_cycle - started < 2000) begin
      @(negedge core_clk);
      for (int i = 0; i < count; i++)
        if (taken[i] < 0 && bundles_taken > bundles + i)
          taken[i] = core_cycle;
    end
    if (bundles_taken < bundles + count) begin
      fail($sformatf("%s: case setup: %0d of %0d bundles of CU %0d taken", where, bundles_taken - bundles,
                     count, cu));
      return;
    end
    for (int i = 1; i < count; i++)
      if (taken[i] != taken[i - 1] + 1)
        fail($sformatf("%s: case setup: bundles %0d and %0d of CU %0d taken %0d cycles apart, 1 planned",
                       where, i, i + 1, cu, taken[i] - taken[i - 1]));

    // Mode decision waits for the four results
    answered = 1'b1;
    for (int n = 0; n < 2; n++) begin
      while (!bundle_answered(tags[n]) && core_cycle - taken[count - 1] < ANSWER_LIMIT)
        @(negedge core_clk);
      if (!bundle_answered(tags[n])) begin
        fail($sformatf("%s: bundle %0d of CU %0d (tag %0d) not answered %0d cycles after it was taken, so mode decision never offers the CU's blocks",
                       where, count - 1 + n, cu, tags[n] % 256, core_cycle - taken[count - 2 + n]));
        answered = 1'b0;
      end
    end
    if (!answered)
      return;
    for (int n = 0; n < 2; n++) begin
      for (int lane = 0; lane < 8; lane += 5) begin
        latency = tag_lane_cycle[tags[n] % 256][lane] - taken[count - 2 + n];
        if (latency > LATENCY_LIMIT)
          fail($sformatf("%s: bundle %0d of CU %0d lane %0d answered %0d cycles after it was taken, at most %0d",
                         where, count - 1 + n, cu, lane, latency, LATENCY_LIMIT));
        expect_lane(tags[n], lane, '0, $sformatf("%s, bundle %0d of CU %0d", where, count - 1 + n, cu));
      end
    end

    // The CU's blocks, then a later CU finds them
    data = random_block();
    push_recon_block(cu, 200, 200, data, crc32c_block(data), 1'b0, 1'b1);
    data = random_block();
    push_recon_block(cu, 201, 200, data, crc32c_block(data), 1'b1, 1'b0);
    wait_drained(1000, {where, ", blocks of the first CU"});
    set_geometry(cu + 1, 400, 400, 1, 1);
    probe_blocks(cu, cu + 1, {where, ", blocks of the first CU"});
  endtask

  // Core reset alone in mid-traffic, at several CU numbers
  task automatic run_core_reset();
    int          first_cu [4] = '{40, 170, 250, 356};
    int          cu;
    int          start_cu;
    logic [31:0] value;
    logic [1:0]  status;
    start_up();
    set_enable(1'b1);
    drop_in_reset = 1'b1;

    // Reference beats run through every reset, so that the bus is checked
    // up to the edge at which the core enters reset
    ref_mode = 1;

    // One superblock column, so that later CUs find blocks of earlier ones
    // in the valid region, and stale entries would show after a reset
    walk_columns = 1;
    begin_frame(0, 0);
    cu = 0;
    for (int round = 0; round < 4; round++) begin
      run_traffic(cu, 12, 2, 2, 2, 2, PLAN_RANDOM, 80, 80);
      wait_cycles(12);
      reset_point();
      recon_queue.delete();
      bundle_queue.delete();
      if (round == 1) begin
        fork
          pulse_core_reset(600.0);
          begin
            wait_ring_cycles(5);
            read_status(value);
            if (value[ST_CORE_RESET] !== 1'b1)
              fail($sformatf("STATUS %03h does not show the core in reset", value[8:0]));
            ring_write(REG_BIST, 32'd1, 1, status);
            ring_write(REG_SNAP, 32'd1, 1, status);
            if (core_rst_n !== 1'b0)
              fail("ring accesses took longer than the core reset");
          end
        join
      end else begin
        pulse_core_reset(RESET_MIN + real'(test_below(40)));
      end

      // A bundle waits for the first cycle after the reset, its blocks
      // right behind it
      cu = first_cu[round];
      place_cu(cu, 2, 2);
      push_recon_cu(cu, 60);
      push_bundles(cu, 2, PLAN_RANDOM, 80, 80);
      run_traffic(cu + 1, 20, 2, 2, 2, 2, PLAN_RANDOM, 80, 80);
      wait_drained(3000, $sformatf("traffic after core reset %0d", round));
      read_status(value);
      if (value[ST_ENABLED] !== 1'b1 || value[ST_BUSY] !== 1'b0 || value[ST_CORE_RESET] !== 1'b0)
        fail($sformatf("STATUS %03h after the core reset, enabled and no transfer expected", value[8:0]));
      cu = cu + 21;
    end

    // Core reset after a start bundle's clear, before the CU's first block
    check_counters();
    begin_frame(0, 32);
    start_cu = cu;
    place_cu(start_cu, 2, 2);
    push_bundles(start_cu, 1, PLAN_RANDOM, 100, 80);
    wait_drained(1000, "start bundle before the core reset");
    reset_point();
    pulse_core_reset(RESET_MIN + 10.0);
    push_recon_cu(start_cu, 60);
    place_cu(start_cu + 1, 2, 2);
    push_recon_cu(start_cu + 1, 60);
    place_cu(start_cu + 2, 2, 2);
    push_recon_cu(start_cu + 2, 60);
    push_bundles(start_cu + 2, 2, PLAN_RANDOM, 100, 80);
    run_traffic(start_cu + 3, 12, 2, 2, 2, 2, PLAN_RANDOM, 80, 60);
    wait_drained(3000, "traffic resumed mid-frame");

    // Ordering cases of the model, each from a drained engine
    cu           = start_cu + 15;
    walk_columns = 2;
    reset_at_frame_change(cu);
    clear_stuck("the reset at a frame change");
    reset_block_before_bundle(cu);
    clear_stuck("the last block before any bundle");
    reset_held_start_bundle(cu);
    clear_stuck("the held start bundle");
    reset_bundle_meets_last_block(cu);
    clear_stuck("the late bundle that meets the last block");
    reset_before_late_blocks(cu);
    clear_stuck("the late blocks after a core reset");

    // Cases that number their CUs from 0 after a core reset of their own
    reset_stream_continued();
    clear_stuck("the stream continued over a core reset");
    reset_frame_change();
    clear_stuck("the frame change over a core reset");
    reset_before_start_block();
    clear_stuck("the start block after a core reset");
    reset_many_bundles();
    clear_stuck("twelve bundles after a core reset");
    reset_disable_first_cu();
    clear_stuck("the disable with the first CU's bundles in flight after a core reset");
    barrier_after_queued_probes();
    clear_stuck("the frame clear behind queued probes");
    for (int delay = 0; delay <= 8; delay++) begin
      reset_clear_meets_blocks(delay);
      clear_stuck($sformatf("the clear that meets blocks at delay %0d", delay));
    end
    reset_first_cu_answered(1'b1);
    clear_stuck("the stream that starts again after a core reset");
    reset_first_cu_answered(1'b0);
    clear_stuck("the stream that goes on after a core reset");
  endtask

  // A TILE_X write, then a ring reset a given number of ring cycles after the
  // node took the request. The transfer may or may not reach the core.
  task automatic write_then_ring_reset(input tile_t next, input int phase);
    tile_t       carried;
    logic [1:0]  status;
    logic [31:0] value;
    bit          lost;
    int          id;
    carried    = ring_tile;
    carried.x0 = next.x0;
    carried.x1 = next.x1;
    id = ring_post(1'b1, REG_TILE_X, tile_x_word(next));
    fork
      ring_wait(id, status, value, lost);
      begin
        while (ring_send_queue.size() > 0 || ring_offering)
          @(negedge ring_clk);
        wait_ring_cycles(phase);
        #(real'(2 * test_below(4000) + 1) / 1000.0);
        pulse_ring_reset(RESET_MIN);
      end
    join
    if (!lost && status != 2'd0)
      fail($sformatf("TILE_X write before the ring reset answered with status %0d", status));
    transfer_tracked = 1'b0;
    shadow_add(carried);
  endtask

  // Ring reset alone during settings transfers, and a core reset during one
  task automatic run_ring_reset();
    tile_t       tile_a;
    tile_t       tile_b;
    tile_t       current;
    tile_t       next;
    logic [31:0] value;
    logic [1:0]  status;
    int          started;
    int          transfer_cycles;
    int          phases;
    int          cu;
    int          id;
    bit          disabled;
    start_up();
    set_enable(1'b1);
    tile_a    = TILE_RESET;
    tile_a.x0 = 10'd4;
    tile_a.x1 = 10'd16;
    tile_b    = TILE_RESET;
    tile_b.x0 = 10'd8;
    tile_b.x1 = 10'd24;

    // Three settings writes and one refused BIST start
    settings_write(REG_TILE_X, tile_x_word(tile_a), 0, status);
    wait_transfer_done();
    settings_write(REG_TILE_Y, tile_y_word(TILE_RESET), 0, status);
    wait_transfer_done();
    settings_write(REG_SB, 32'd0, 0, status);
    wait_transfer_done();
    begin_frame(0, 0);
    fork
      run_traffic(0, 40, 4, 2, 2, 2, PLAN_RANDOM, 80, 60);
      begin
        wait_cycles(80);
        ring_write(REG_BIST, 32'd1, -1, status);
      end
    join
    wait_drained(2000, "traffic around the refused BIST start");
    read_status(value);
    if (value[ST_BIST_REFUSED] !== 1'b1 || value[ST_BIST_RUNNING] !== 1'b0 || value[ST_BIST_DONE] !== 1'b0)
      fail($sformatf("STATUS %03h after a BIST start under traffic", value[8:0]));

    // Length of one transfer, from the node taking the write to the
    // status read that first shows it finished
    id = ring_post(1'b1, REG_TILE_X, tile_x_word(tile_b));
    while (ring_send_queue.size() > 0 || ring_offering)
      @(negedge ring_clk);
    started = ring_cycle;
    settings_finish(id, REG_TILE_X, tile_x_word(tile_b), 0, status);
    wait_transfer_done();
    transfer_cycles = ring_cycle - started;
    settings_write(REG_TILE_X, tile_x_word(tile_a), 0, status);
    wait_transfer_done();
    phases = transfer_cycles + 1;
    if (phases > 12)
      phases = 12;
    $display("Settings transfer done within %0d ring cycles, ring reset swept over %0d phases",
             transfer_cycles, phases);

    current = tile_a;
    cu      = 40;
    for (int phase = 0; phase < phases; phase++) begin
      next     = (current == tile_a) ? tile_b : tile_a;
      disabled = phase % 2;
      if (disabled) begin
        set_enable(1'b0);
        wait_status(ST_IDLE, 1'b1, 60, "disable before the ring reset");
        write_then_ring_reset(next, phase);
      end else begin
        begin_frame(0, 0);
        fork
          run_traffic(cu, 100, 4, 2, 2, 2, PLAN_RANDOM, 80, 60);
          begin
            wait_cycles(30);
            write_then_ring_reset(next, phase);
          end
        join
        cu = cu + 100;
      end
      wait_ring_running();
      wait_ring_cycles(4);

      // The core kept its enable and saw no BIST start or transfer
      read_status(value);
      if (value[ST_ENABLED] !== !disabled || value[ST_BIST_RUNNING] !== 1'b0 ||
          value[ST_BIST_DONE] !== 1'b0 || value[ST_BUSY] !== 1'b0 || value[ST_CORE_RESET] !== 1'b0)
        fail($sformatf("STATUS %03h after a ring reset in phase %0d", value[8:0], phase));
      expect_register(REG_CTRL, 32'd0);
      expect_register(REG_TILE_X, tile_x_word(TILE_RESET));
      expect_register(REG_TILE_Y, tile_y_word(TILE_RESET));
      expect_register(REG_SB, 32'd0);

      if (!disabled) begin
        // The next barrier applies what the core held, old or new bounds.
        // Four superblocks give sources a row above, where the tile width
        // decides the delay term.
        wait_drained(3000, "traffic through the ring reset");
        begin_frame(0, 0);
        run_traffic(cu, 64, 4, 2, 2, 2, PLAN_RANDOM, 80, 60);
        cu = cu + 64;
        wait_drained(2000, "frame after the ring reset");
        set_tile(next);
        settings_write(REG_CTRL, 32'd1, 0, status);
        wait_transfer_done();
      end else begin
        // The table is intact: traffic resumes in the same frame
        set_tile(next);
        set_enable(1'b1);
        run_traffic(cu, 16, 4, 2, 2, 2, PLAN_RANDOM, 80, 80);
        cu = cu + 16;
        wait_drained(2000, "traffic after re-enable");
      end
      current = next;
    end

    // Core reset during a settings transfer; writes are accepted again
    next = (current == tile_a) ? tile_b : tile_a;
    id   = ring_post(1'b1, REG_TILE_X, tile_x_word(next));
    while (ring_send_queue.size() > 0 || ring_offering)
      @(negedge ring_clk);
    reset_point();
    fork
      settings_finish(id, REG_TILE_X, tile_x_word(next), 0, status);
      pulse_core_reset(RESET_MIN);
    join
    wait_core_running();
    wait_status(ST_CORE_RESET, 1'b0, 20, "core reset seen ending by the ring");
    wait_status(ST_BUSY, 1'b0, 60, "transfer after the core reset");
    wait_status(ST_ENABLED, 1'b1, 20, "enable resent after the core reset");
    transfer_tracked = 1'b0;
    shadow_resolve(ring_tile);
    settings_write(REG_TILE_Y, tile_y_word(TILE_RESET), 0, status);
    wait_transfer_done();
    begin_frame(0, 0);
    run_traffic(cu, 16, 4, 2, 2, 2, PLAN_RANDOM, 80, 60);
    wait_drained(2000, "frame after the core reset");
  endtask

  // Disable while bundles wait for queue room, with their blocks taken
  // before the enable, then a frame change behind them
  task automatic disable_with_held_bundles(input int first_cu);
    bundle_item_t item;
    logic [31:0]  value;
    int           stalled;
    int           spare;
    int           cu;
    int           held_tag;
    int           taken;
    stalled = 3;
    spare   = 6;
    ready_block[stalled] = 1'b1;

    // Seven lanes on the stalled bank and one elsewhere, whose result shows
    // when the bundle was released, until one is held back
    cu       = first_cu;
    held_tag = -1;
    for (int i = 0; i < 12 && held_tag < 0; i++) begin
      place_cu(cu, 1, 1);
      item = new_bundle(cu);
      for (int lane = 0; lane < 7; lane++)
        set_lane(item, lane, lane_hash(stalled, 60));
      set_lane(item, 7, lane_hash(spare, 60));
      push_bundle(item);
      push_recon_cu(cu, 60);
      wait_accepted(500, "bundles for the stalled bank");
      wait_cycles(40);
      if (tag_results[int'(item.tag)] == 0)
        held_tag = int'(item.tag);
      cu++;
    end
    if (held_tag < 0)
      fail("case setup: the stalled result lane never held a bundle back");

    // Two more bundles wait behind it, their blocks held at the port
    recon_hold = 1'b1;
    taken      = bundles_taken;
    for (int i = 0; i < 2; i++) begin
      place_cu(cu + i, 1, 1);
      push_bundles(cu + i, 1, PLAN_EACH, 25, 60);
      push_recon_cu(cu + i, 60);
    end
    wait_cycles(20);
    if (bundles_taken != taken + 2)
      fail($sformatf("case setup: %0d of 2 bundles taken behind the held one", bundles_taken - taken));

    // Their blocks are taken while disabled, as the bundles still wait
    set_enable(1'b0);
    taken      = recon_taken;
    recon_hold = 1'b0;
    wait_cycles(60);
    if (recon_taken != taken + 2)
      fail($sformatf("%0d of 2 blocks taken while disabled with bundles waiting", recon_taken - taken));
    read_status(value);
    if (value[ST_IDLE] !== 1'b0 || value[ST_ENABLED] !== 1'b0)
      fail($sformatf("STATUS %03h while disabled with bundles waiting, not idle expected", value[8:0]));
    if (held_tag >= 0 && tag_results[held_tag] != 0)
      fail("the held bundle was answered while its lane was stalled");
    set_enable(1'b1);

    // A new frame starts, and the held bundles are released later
    begin_frame(0, 48);
    run_traffic(cu + 2, 10, 0, 2, 2, 1, PLAN_RANDOM, 80, 60);
    wait_cycles(30);
    ready_block[stalled] = 1'b0;
    wait_drained(3000, "frame change after a disable with bundles waiting");
    set_enable(1'b0);
    wait_status(ST_IDLE, 1'b1, 100, "idle after the waiting bundles drained");
  endtask

  // BIST refused under traffic, disable with a held bundle, BIST after
  // disable with an enable written while it runs
  task automatic run_bist();
    logic [31:0] value;
    logic [1:0]  status;
    int          taken;
    int          started;
    int          last_running;
    int          done_cycle;
    int          polls;
    int          issued;
    bit          held;
    start_up();
    set_enable(1'b1);
    begin_frame(0, 0);

    // Refused under traffic, with the table left as it was
    fork
      run_traffic(0, 60, 4, 2, 2, 2, PLAN_RANDOM, 80, 60);
      begin
        wait_cycles(120);
        ring_write(REG_BIST, 32'd1, -1, status);
        wait_ring_cycles(6);
        read_status(value);
        if (value[ST_BIST_REFUSED] !== 1'b1 || value[ST_BIST_RUNNING] !== 1'b0 ||
            value[ST_BIST_DONE] !== 1'b0 || value[ST_ENABLED] !== 1'b1)
          fail($sformatf("STATUS %03h after a BIST start under traffic", value[8:0]));
      end
    join
    run_traffic(60, 30, 4, 2, 2, 2, PLAN_RANDOM, 80, 90);
    wait_drained(2000, "traffic after the refused BIST start");

    // Disable while a bundle waits for its front
    place_cu(90, 2, 2);
    push_recon_part(90, 0, 3, 60);
    place_cu(91, 2, 2);
    push_bundles(91, 1, PLAN_RANDOM, 100, 80);
    wait_cycles(60);
    held = !probe_offering && bundle_queue.size() == 0;
    if (!held)
      $display("Note: the bundle of CU 91 waits at the probe port, not inside the engine");
    set_enable(1'b0);
    place_cu(92, 2, 2);
    push_bundles(92, 1, PLAN_RANDOM, 100, 90);
    taken = bundles_taken;
    wait_cycles(100);
    if (bundles_taken != taken)
      fail("a bundle was accepted after the engine was disabled");
    push_recon_part(90, 3, 1, 60);
    push_recon_cu(91, 60);
    push_recon_part(92, 0, 2, 60);
    wait_status(ST_IDLE, 1'b1, 100, "idle after disable with a held bundle");
    if (held && outstanding != 0)
      fail($sformatf("%0d probes of the held bundle unanswered at idle", outstanding));
    taken = recon_taken;
    wait_cycles(100);
    if (recon_taken != taken)
      fail("a recon block was accepted after idle was set");

    // BIST runs, an enable written meanwhile waits for its end
    ring_write(REG_BIST, 32'd1, 0, status);
    table_floor      = stream_count;
    started          = core_cycle;
    closed_watch     = 1'b1;
    first_open_cycle = -1;
    settings_write(REG_CTRL, 32'd1, 0, status);
    last_running = -1;
    done_cycle   = -1;
    polls        = 0;
    while (done_cycle < 0 && polls < 200) begin
      issued = core_cycle;
      read_status(value);
      polls++;
      if (value[ST_BIST_RUNNING] === 1'b1) begin
        last_running = issued;
        if (value[ST_ENABLED] === 1'b1)
          fail($sformatf("STATUS %03h shows the enable applied while BIST runs", value[8:0]));
      end
      if (value[ST_BIST_DONE] === 1'b1 && value[ST_BIST_RUNNING] === 1'b0)
        done_cycle = core_cycle;
    end
    if (done_cycle < 0)
      fail("BIST did not finish");
    if (last_running < 0)
      fail("STATUS never showed BIST running");
    if (value[ST_BIST_PASS] !== 1'b1 || value[ST_BIST_REFUSED] !== 1'b0)
      fail($sformatf("STATUS %03h at the end of BIST, pass expected", value[8:0]));
    $display("BIST finished within %0d core cycles of its start", done_cycle - started);
    if (done_cycle - started > BIST_CYCLES + 300)
      fail($sformatf("BIST took %0d core cycles", done_cycle - started));

    // The status read lags the core by up to three ring cycles
    if (first_open_cycle >= 0 && first_open_cycle < last_running - 50)
      fail($sformatf("an input opened in cycle %0d while BIST still ran in cycle %0d",
                     first_open_cycle, last_running - 50));
    closed_watch = 1'b0;
    wait_transfer_done();
    wait_status(ST_ENABLED, 1'b1, 40, "enable after BIST");

    // The table is empty: the held bundle and later probes find nothing old
    push_recon_part(92, 2, 2, 60);
    run_traffic(93, 30, 4, 2, 2, 2, PLAN_RANDOM, 80, 90);
    wait_drained(2000, "traffic after BIST");
    disable_with_held_bundles(123);
  endtask

  // Settings writes against busy transfers and frame barriers
  task automatic run_settings();
    tile_t       tile_a;
    tile_t       tile_d;
    logic [31:0] value;
    logic [1:0]  status;
    int          cu;
    int          first_id;
    int          second_id;
    int          third_id;
    bit          lost;
    start_up();

    // Registers after reset
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_CTRL, 32'd0);
    expect_register(REG_TILE_X, tile_x_word(TILE_RESET));
    expect_register(REG_TILE_Y, tile_y_word(TILE_RESET));
    expect_register(REG_SB, 32'd0);
    expect_register(REG_BIST, 32'd0);
    expect_register(REG_SNAP, 32'd0);
    read_status(value);
    if (value[8:0] !== 9'h001)
      fail($sformatf("STATUS %03h after reset, 001 expected", value[8:0]));
    for (int i = 0; i < 3; i++) begin
      logic [7:0]  address;
      logic [31:0] data;
      address = (i == 0) ? 8'h0B : (i == 1) ? 8'h3F : 8'hFF;
      ring_request(1'b0, address, 32'd0, status, data, lost);
      if (lost || status != 2'd2 || data !== 32'd0)
        fail($sformatf("read of unlisted address %02h: status %0d data %08h", address, status, data));
    end
    ring_write(8'h20, 32'h1234_5678, 2, status);
    ring_write(REG_ID, 32'h0000_0000, 2, status);
    ring_write(REG_STATUS, 32'hFFFF_FFFF, 2, status);
    ring_write(REG_PROBES, 32'h5555_5555, 2, status);
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_PROBES, 32'd0);

    set_enable(1'b1);
    tile_a       = TILE_RESET;
    tile_a.x0    = 10'd4;
    tile_a.y0    = 10'd2;
    tile_d       = TILE_RESET;
    tile_d.x0    = 10'd8;

    // A write while a transfer is busy is refused and changes nothing
    begin_frame(0, 0);
    cu = 0;
    fork
      run_traffic(cu, 60, 4, 2, 2, 2, PLAN_RANDOM, 80, 70);
      begin
        wait_cycles(60);
        first_id  = ring_post(1'b1, REG_TILE_X, tile_x_word(tile_a));
        second_id = ring_post(1'b1, REG_TILE_Y, tile_y_word(tile_a));
        settings_finish(first_id, REG_TILE_X, tile_x_word(tile_a), 0, status);
        settings_finish(second_id, REG_TILE_Y, tile_y_word(tile_a), 1, status);
        expect_register(REG_TILE_Y, tile_y_word(TILE_RESET));
        wait_transfer_done();
        expect_register(REG_TILE_X, tile_x_word(tile_a));
        settings_write(REG_TILE_Y, tile_y_word(tile_a), 0, status);
        wait_transfer_done();
        expect_register(REG_TILE_Y, tile_y_word(tile_a));
      end
    join
    cu = cu + 60;

    // The new bounds wait for the barrier; this frame keeps the old ones
    run_traffic(cu, 20, 4, 2, 2, 2, PLAN_RANDOM, 80, 70);
    cu = cu + 20;
    wait_drained(2000, "frame before the barrier");
    begin_frame(0, 16);
    run_traffic(cu, 40, 4, 2, 2, 2, PLAN_RANDOM, 80, 70);
    cu = cu + 40;
    wait_drained(2000, "frame with the new bounds");

    // Writes around a frame change, the barrier takes old or new
    for (int round = 0; round < 3; round++) begin
      settings_write(REG_SB, {31'd0, ~ring_tile.sb128}, 0, status);
      wait_ring_cycles(2 * round);
      begin_frame(0, 32 + 16 * round);
      run_traffic(cu, 24, 4, 2, 2, 2, PLAN_RANDOM, 80, 70);
      cu = cu + 24;
      wait_transfer_done();
      wait_drained(2000, "frame after a write near its barrier");
    end

    // A refused write does not reach the next frame
    first_id  = ring_post(1'b1, REG_CTRL, 32'd1);
    second_id = ring_post(1'b1, REG_TILE_X, tile_x_word(tile_d));
    third_id  = ring_post(1'b1, REG_SB, 32'd0);
    settings_finish(first_id, REG_CTRL, 32'd1, 0, status);
    settings_finish(second_id, REG_TILE_X, tile_x_word(tile_d), 1, status);
    settings_finish(third_id, REG_SB, 32'd0, 1, status);
    wait_transfer_done();
    expect_register(REG_TILE_X, tile_x_word(tile_a));
    begin_frame(0, 96);
    run_traffic(cu, 30, 4, 2, 2, 2, PLAN_RANDOM, 80, 70);
    wait_drained(2000, "frame after refused writes");

    // A snapshot while the last one is busy is refused
    first_id  = ring_post(1'b1, REG_SNAP, 32'd1);
    second_id = ring_post(1'b1, REG_SNAP, 32'd1);
    ring_wait(first_id, status, value, lost);
    if (lost)
      fail("snapshot request lost");
    else
      check_write_response(REG_SNAP, 32'd1, 0, status, value);
    ring_wait(second_id, status, value, lost);
    if (lost)
      fail("second snapshot request lost");
    else
      check_write_response(REG_SNAP, 32'd1, 1, status, value);
    wait_status(ST_SNAP_BUSY, 1'b0, 40, "snapshot");
  endtask

  // Resets at random phases with valid held high, alone and together
  task automatic run_reset_phase();
    int  kinds [6] = '{0, 1, 2, 0, 1, 2};
    int  cu;
    real ring_delay;
    start_up();
    set_enable(1'b1);
    drop_in_reset   = 1'b0;
    ring_background = 100;
    ref_mode        = 1;
    begin_frame(0, 0);
    cu = 0;
    for (int round = 0; round < 6; round++) begin
      fork
        run_traffic(cu, 30, 2, 2, 2, 2, PLAN_RANDOM, 70, 60);
        begin
          wait_cycles(20 + test_below(60));
          reset_point();
          ring_delay = (round == 5) ? real'(2 * test_below(15000) + 1) / 1000.0 : 0.0;
          case (kinds[round])
            0: pulse_core_reset(RESET_MIN);
            1: pulse_ring_reset(RESET_MIN);
            default: begin
              fork
                pulse_core_reset(RESET_MIN);
                begin
                  #(ring_delay);
                  pulse_ring_reset(RESET_MIN);
                end
              join
            end
          endcase

          // A ring reset clears CTRL, so enable again
          if (kinds[round] != 0) begin
            wait_ring_running();
            set_enable(1'b1);
          end
        end
      join
      cu = cu + 30;

      // After a core reset the queued traffic is stale: start afresh with
      // a finished CU, so that later bundles find their front
      if (kinds[round] != 1) begin
        wait_core_running();
        recon_queue.delete();
        bundle_queue.delete();
        cu = cu + 2;
        place_cu(cu, 1, 1);
        push_recon_cu(cu, 0);
        cu = cu + 1;
      end
      run_traffic(cu, 12, 2, 2, 2, 2, PLAN_RANDOM, 70, 60);
      cu = cu + 12;
      wait_drained(4000, $sformatf("traffic after reset round %0d", round));
    end
    ring_background = 0;
  endtask

  // A new frame gives every bucket of every bank two entries, inserted back
  // to back at positions that a CU at (40, 40) keeps. One bundle for each
  // bucket then probes it in all eight banks. The count is a variable, so
  // that the CRC solver is not unrolled.
  int table_buckets = 1024;

  task automatic probe_every_bucket(input int first_cu);
    bundle_item_t item;
    logic [31:0]  hash;
    logic [31:0]  bucket_hash [1024];
    logic [511:0] data;
    int           banks       [8];
    int           bank;
    int           bucket;
    int           cu;
    begin_frame(0, 0);
    for (int n = 0; n < table_buckets; n++) begin
      bank   = n % 8;
      bucket = n / 8;
      cu     = first_cu + bucket;
      if (bank == 0)
        set_geometry(cu, 0, 0, 4, 4);
      if (n == 0)
        push_empty_start(cu);
      hash = test_random();
      hash = {hash[31:10], 7'(bucket), 3'(bank)};
      data = block_with_hash(random_block(), hash);
      bucket_hash[n] = hash;
      push_recon_block(cu, bucket, bank, data, hash, 1'b0, bank == 0);
      push_recon_block(cu, bucket, 8 + bank, data, hash, bank == 7, 1'b0);
      throttle();
    end

    // Every lane on its own bank
    cu = first_cu + table_buckets / 8;
    set_geometry(cu, 40, 40, 1, 1);
    for (int n = 0; n < table_buckets; n++) begin
      bank = n % 8;
      if (bank == 0) begin
        item = new_bundle(cu);
        for (int lane = 0; lane < 8; lane++)
          banks[lane] = lane;
        shuffle_lanes(banks);
      end
      set_lane_at(item, banks[bank], bucket_hash[n], 40, 40);
      if (bank == 7) begin
        push_bundle(item);
        throttle();
      end
    end
    wait_drained(3000, "every bucket");
  endtask

  // Inserts and probes of one full bucket a few cycles apart, with the
  // result lane stalled
  task automatic run_forward();
    bundle_item_t item;
    int           cu;
    int           bank;
    int           pattern;
    int           spacing;
    int           probe_cu;
    int           count;
    logic [511:0] data;
    logic [31:0]  hash;
    start_up();
    set_enable(1'b1);
    play_first_cu("forward start");
    cu = 1;
    for (int round = 0; round < 8; round++) begin
      bank    = round;
      hash    = test_random();
      hash    = {hash[31:10], 7'(16 * round), 3'(bank)};
      data    = block_with_hash(random_block(), hash);
      spacing = round % 4;

      // Sixteen entries fill the bucket, oldest cheapest
      set_geometry(cu, 0, 0, 4, 4);
      for (int j = 0; j < 16; j++)
        push_recon_block(cu, 2 * j, 4, data, hash, j == 15, j == 0);
      wait_drained(500, "bucket fill");

      // The seventeenth evicts the oldest
      ready_block[bank] = 1'b1;
      recon_hold        = 1'b1;
      probe_hold        = 1'b1;
      set_geometry(cu + 1, 0, 0, 1, 1);
      push_recon_block(cu + 1, 1, 4, data, hash, 1'b1, 1'b1);
      probe_cu = (round < 4) ? cu + 2 : cu + 1;
      set_geometry(cu + 2, 40, 40, 1, 1);
      set_geometry(probe_cu, 40, 40, 1, 1);
      for (int n = 0; n < 6; n++) begin
        item        = new_bundle(probe_cu);
        item.pred_x = 10'(-40);
        item.pred_y = 10'(-36);
        for (int lane = 0; lane < 8; lane++)
          set_lane(item, lane, (lane % 3 == 2) ? lane_hash(test_below(8), 50) : hash);
        push_bundle(item);
      end

      // Bundle first, then the insert a few cycles later, or the reverse
      if (round < 4) begin
        probe_hold = 1'b0;
        wait_cycles(spacing);
        recon_hold = 1'b0;
      end else begin
        recon_hold = 1'b0;
        wait_cycles(spacing);
        probe_hold = 1'b0;
      end

      // More evictions while the results wait
      set_geometry(cu + 3, 0, 0, 4, 1);
      for (int j = 0; j < 4; j++)
        push_recon_block(cu + 3, 3 + 2 * j, 5, data, hash, j == 3, j == 0);
      wait_cycles(40);
      ready_block[bank] = 1'b0;
      wait_drained(1000, $sformatf("forward round %0d", round));
      cu = cu + 4;
    end

    // A new frame refills bank b's bucket with 2b entries, so the old
    // entries in the ways above stay in the macro and must not be seen
    begin_frame(0, 0);
    set_geometry(cu, 0, 0, 8, 8);
    push_empty_start(cu);
    count = 0;
    for (int b = 1; b < 8; b++) begin
      pattern = bank_patterns[b][1 + b % 7];
      for (int j = 0; j < 2 * b; j++) begin
        push_recon_block(cu, 100 + j, 4 + b, pattern_data[pattern], pattern_hash[pattern],
                         count == 55, count == 0);
        count++;
      end
    end
    set_geometry(cu + 1, 40, 40, 1, 1);
    item        = new_bundle(cu + 1);
    item.pred_x = 10'(-40);
    item.pred_y = 10'(-36);
    for (int b = 0; b < 8; b++)
      set_lane(item, b, pattern_hash[bank_patterns[b][1 + b % 7]]);
    push_bundle(item);
    wait_drained(1000, "old ways after a frame change");

    // The probing CU gets a block, so that the next frame's start is reached
    data = random_block();
    push_recon_block(cu + 1, 0, 0, data, crc32c_block(data), 1'b1, 1'b0);
    probe_every_bucket(cu + 2);
  endtask

  // Directed filter cases and the reference functions against their files
  task automatic run_filter();
    logic [543:0] crc_word  [32];
    logic [159:0] word;
    tile_t        tile;
    tile_t        group_tile;
    bundle_item_t item;
    logic [511:0] data;
    logic [31:0]  hash   [CASE_SIZE];
    int           first;
    int           last;
    int           cu;
    int           vx;
    int           vy;
    int           lane;
    bit           keep;
    int           cost;

    // Reference functions against the case files
    // Unread lines keep all ones, which no case line holds in its zero bits
    for (int i = 0; i < 32; i++)
      crc_word[i] = '1;
    for (int i = 0; i < CASE_SIZE; i++)
      filter_word[i] = '1;
    $readmemh("tests/cases/crc_blocks.hex", crc_word);
    $readmemh("tests/cases/filter_cases.hex", filter_word);
    for (int i = 0; i < 32; i++) begin
      if ($isunknown(crc_word[i]) || crc_word[i] == '1)
        fail($sformatf("tests/cases/crc_blocks.hex has no block %0d", i));
      else if (crc32c_block(crc_word[i][511:0]) != crc_word[i][543:512])
        fail($sformatf("CRC-32C of block %0d is %08h, the case file gives %08h", i,
                       crc32c_block(crc_word[i][511:0]), crc_word[i][543:512]));
    end
    filter_cases = 0;
    while (filter_cases < CASE_SIZE && !$isunknown(filter_word[filter_cases]) &&
           filter_word[filter_cases][24:0] == 25'd0)
      filter_cases++;
    $display("%0d filter cases read", filter_cases);
    if (filter_cases < 64)
      fail($sformatf("tests/cases/filter_cases.hex holds %0d cases, at least 64 expected", filter_cases));
    for (int i = 0; i < filter_cases; i++) begin
      word       = filter_word[i];
      tile.sb128 = word[158];
      tile.x0    = word[157:148];
      tile.x1    = word[147:138];
      tile.y0    = word[137:128];
      tile.y1    = word[127:118];
      vx   = int'(word[73:65]) - int'(word[91:83]);
      vy   = int'(word[64:56]) - int'(word[82:74]);
      keep = region_keep(tile, int'(word[117:109]), int'(word[108:100]), int'(word[99:96]),
                         int'(word[95:92]), vx, vy);
      cost = vector_cost(vx, vy, signed10(word[55:46]), signed10(word[45:36]));
      if (keep != word[159] || cost != int'(word[35:25]))
        fail($sformatf("filter case %0d: bench gives keep %0d cost %0d, the case file keep %0d cost %0d",
                       i, keep, cost, word[159], word[35:25]));
    end

    // The same cases through the engine, one frame per run of equal settings
    start_up();
    set_enable(1'b1);
    filter_checking = 1'b1;
    cu    = 0;
    first = 0;
    while (first < filter_cases) begin
      word             = filter_word[first];
      group_tile.sb128 = word[158];
      group_tile.x0    = word[157:148];
      group_tile.x1    = word[147:138];
      group_tile.y0    = word[137:128];
      group_tile.y1    = word[127:118];
      last = first;
      while (last + 1 < filter_cases && filter_word[last + 1][158:118] == word[158:118])
        last++;
      set_tile(group_tile);

      // Case i inserts its candidate in CU cu+i and probes from CU cu+i+1.
      // The last probing CU gets a block too, so that the next frame's start
      // CU is new and its front is reached.
      begin_frame(0, 0);
      for (int i = first; i <= last; i++) begin
        set_geometry(cu + i - first, 0, 0, 1, 1);
        if (i == first)
          push_empty_start(cu);
        data    = random_block();
        hash[i] = crc32c_block(data);
        push_recon_block(cu + i - first, int'(filter_word[i][73:65]), int'(filter_word[i][64:56]),
                         data, hash[i], 1'b1, 1'b1);
      end
      set_geometry(cu + last - first + 1, 0, 0, 1, 1);
      data = random_block();
      push_recon_block(cu + last - first + 1, 0, 0, data, crc32c_block(data), 1'b1, 1'b1);
      for (int i = first; i <= last; i++) begin
        word        = filter_word[i];
        item        = '0;
        item.cu     = cu + i - first + 1;
        item.frame  = gen_frame;
        item.cu_x   = word[117:109];
        item.cu_y   = word[108:100];
        item.cu_w   = word[99:96];
        item.cu_h   = word[95:92];
        item.pred_x = word[55:46];
        item.pred_y = word[45:36];
        item.tag    = i[7:0];
        lane        = i % 8;
        item.lane_valid[lane]    = 1'b1;
        item.hash[32*lane +: 32] = hash[i];
        item.x[9*lane +: 9]      = word[91:83];
        item.y[9*lane +: 9]      = word[82:74];
        push_bundle(item);
      end
      wait_drained(2000, $sformatf("filter cases %0d to %0d", first, last));
      cu    = cu + last - first + 2;
      first = last + 1;
    end
    filter_checking = 1'b0;
    if (filter_checked != filter_cases)
      fail($sformatf("%0d of %0d filter cases answered", filter_checked, filter_cases));
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    read_arguments();
    seed_generators();
    make_patterns();
    self_check_crc();
    $display("Test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);

    // The latency, virus and random runs keep the front ahead of their probes
    // by letting reconstruction lead the bundles, and the forwarding and
    // filter runs place inserts and probes by hand. The other runs, the
    // workload among them, offer a CU's blocks only after all its bundles
    // are taken.
    recon_may_lead = test_name inside {"latency", "virus", "random", "forward", "filter"};
    case (test_name)
      "workload":    run_workload();
      "latency":     run_latency();
      "virus":       run_virus();
      "random":      run_random();
      // The sign-off command takes twelve runs at most, so the queue test
      // opens the frame run. The frame run starts again from a reset and
      // numbers its CUs from 0, so the bench forgets the queue test's CUs.
      "frame": begin
        run_queues();
        wait_drained(4000, "queue test");
        forget_cus();
        run_frame();
      end
      "core_reset":  run_core_reset();
      "ring_reset":  run_ring_reset();
      "bist":        run_bist();
      "settings":    run_settings();
      "reset_phase": run_reset_phase();
      "forward":     run_forward();
      "filter":      run_filter();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    finish_test();
  end

endmodule
