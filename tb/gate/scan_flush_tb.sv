// ============================================================================
// scan_flush_tb.sv   Scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

  // ==========================================================================
  // Level
  // ==========================================================================

`ifdef TOP_LEVEL
  localparam int    CHAINS = 17;
  localparam string LEVEL  = "hme_top";
`else
  localparam int    CHAINS = 2;
  localparam string LEVEL  = "hme_bank";
`endif

  localparam real PERIOD     = 5.0;
  localparam int  MAX_CYCLES = 20000;

  int cycles = 6000;

  // ==========================================================================
  // Clocks and test pins
  // ==========================================================================

  // Both clocks run at the shift rate, rising together.
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(PERIOD / 2.0) core_clk = ~core_clk;
  always #(PERIOD / 2.0) ring_clk = ~ring_clk;

  logic              scan_en   = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;

  // ==========================================================================
  // Device under test
  // ==========================================================================

`ifdef TOP_LEVEL
  wire [7:0]   result_valid;
  wire [63:0]  result_tag;
  wire [23:0]  result_lane;
  wire [31:0]  result_cand_valid;
  wire [319:0] result_mv_x;
  wire [319:0] result_mv_y;
  wire [351:0] result_cost;
  wire         recon_ready;
  wire         probe_ready;
  wire         ref_out_valid;
  wire [511:0] ref_out_data;
  wire         ring_in_ready;
  wire         ring_out_valid;
  wire [47:0]  ring_out_data;

  hme_top dut (
    .core_clk          (core_clk),
    .core_rst_n        (1'b1),
    .ring_clk          (ring_clk),
    .ring_rst_n        (1'b1),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .recon_valid       (1'b0),
    .recon_ready       (recon_ready),
    .recon_data        (512'd0),
    .recon_x           (9'd0),
    .recon_y           (9'd0),
    .recon_cu          (8'd0),
    .recon_last        (1'b0),
    .recon_start       (1'b0),
    .probe_valid       (1'b0),
    .probe_ready       (probe_ready),
    .probe_lane_valid  (8'd0),
    .probe_hash        (256'd0),
    .probe_x           (72'd0),
    .probe_y           (72'd0),
    .probe_cu          (8'd0),
    .probe_cu_x        (9'd0),
    .probe_cu_y        (9'd0),
    .probe_cu_w        (4'd1),
    .probe_cu_h        (4'd1),
    .probe_pred_x      (10'd0),
    .probe_pred_y      (10'd0),
    .probe_start       (1'b0),
    .probe_tag         (8'd0),
    .result_valid      (result_valid),
    .result_ready      (8'd0),
    .result_tag        (result_tag),
    .result_lane       (result_lane),
    .result_cand_valid (result_cand_valid),
    .result_mv_x       (result_mv_x),
    .result_mv_y       (result_mv_y),
    .result_cost       (result_cost),
    .ref_in_valid      (1'b0),
    .ref_in_data       (512'd0),
    .ref_out_valid     (ref_out_valid),
    .ref_out_data      (ref_out_data),
    .ring_in_valid     (1'b0),
    .ring_in_ready     (ring_in_ready),
    .ring_in_data      (48'd0),
    .ring_out_valid    (ring_out_valid),
    .ring_out_ready    (1'b0),
    .ring_out_data     (ring_out_data)
  );
`else
  wire        prb_ready;
  wire        res_valid;
  wire [7:0]  res_id;
  wire [2:0]  res_lane;
  wire [3:0]  res_cand_valid;
  wire [39:0] res_mv_x;
  wire [39:0] res_mv_y;
  wire [43:0] res_cost;
  wire        bist_done;
  wire        bist_fail;

  hme_bank dut (
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .ins_valid      (1'b0),
    .ins_clear      (1'b0),
    .ins_bucket     (7'd0),
    .ins_tag        (14'd0),
    .ins_x          (9'd0),
    .ins_y          (9'd0),
    .prb_valid      (1'b0),
    .prb_ready      (prb_ready),
    .prb_bucket     (7'd0),
    .prb_tag        (14'd0),
    .prb_x          (9'd0),
    .prb_y          (9'd0),
    .prb_cu_x       (9'd0),
    .prb_cu_y       (9'd0),
    .prb_cu_w       (4'd1),
    .prb_cu_h       (4'd1),
    .prb_pred_x     (10'd0),
    .prb_pred_y     (10'd0),
    .prb_id         (8'd0),
    .prb_lane       (3'd0),
    .res_valid      (res_valid),
    .res_ready      (1'b1),
    .res_id         (res_id),
    .res_lane       (res_lane),
    .res_cand_valid (res_cand_valid),
    .res_mv_x       (res_mv_x),
    .res_mv_y       (res_mv_y),
    .res_cost       (res_cost),
    .cfg_tile_x0    (10'd0),
    .cfg_tile_x1    (10'd512),
    .cfg_tile_y0    (10'd0),
    .cfg_tile_y1    (10'd512),
    .cfg_sb128      (1'b0),
    .bist_start     (1'b0),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  bit          sent       [CHAINS][MAX_CYCLES + 1];
  int          arrival    [CHAINS];
  bit          inverting  [CHAINS];
  int          compared   [CHAINS];
  int          mismatches [CHAINS];
  logic [31:0] generator  [CHAINS];

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // The chain is unknown from the start, so scan_out turns known at the edge
  // that brings the first bit through every stage, which gives the length.
  task automatic check_output(input int chain, input int edge_count, input logic value);
    bit expected;
    if (arrival[chain] < 0) begin
      if (!$isunknown(value)) begin
        arrival[chain]   = edge_count;
        inverting[chain] = (value != sent[chain][1]);
        compared[chain]  = 1;
      end
      return;
    end
    expected = sent[chain][edge_count - arrival[chain] + 1] ^ inverting[chain];
    compared[chain]++;
    if (value !== expected)
      mismatches[chain]++;
  endtask

  function automatic void drive_bits(input int edge_count);
    for (int chain = 0; chain < CHAINS; chain++) begin
      generator[chain]        = xorshift(generator[chain]);
      sent[chain][edge_count] = generator[chain][7];
      scan_in[chain]          = generator[chain][7];
    end
  endfunction

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    if (cycles > MAX_CYCLES)
      cycles = MAX_CYCLES;
    for (int chain = 0; chain < CHAINS; chain++) begin
      arrival[chain]    = -1;
      compared[chain]   = 0;
      mismatches[chain] = 0;
      generator[chain]  = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h85EB_CA6B);
    end

    // Bit k is driven before rising edge k and read at the falling edge after
    // it. The first rising edge comes half a period after the start.
    drive_bits(1);
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++)
        check_output(chain, edge_count, scan_out[chain]);
      if (edge_count < cycles)
        drive_bits(edge_count + 1);
    end

    $display("SCAN level %s cycles %0d chains %0d", LEVEL, cycles, CHAINS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (arrival[chain] < 0)
        $display("CHAIN %0d length none inverting none compared 0 mismatches 0", chain);
      else
        $display("CHAIN %0d length %0d inverting %s compared %0d mismatches %0d", chain,
                 arrival[chain], inverting[chain] ? "yes" : "no", compared[chain],
                 mismatches[chain]);
    end
    $display("SCAN done");
    $finish;
  end

endmodule
