// ============================================================================
// reset_x_tb.sv   Control outputs after reset, from an unknown state
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  // ==========================================================================
  // Timing
  // ==========================================================================

  localparam real CORE_PERIOD = 0.714;
  localparam real RING_PERIOD = 10.0;
  localparam real RESET_MIN   = 80.0;
  localparam real RING_PHASE  = 1.234;
  localparam int  RUN_CYCLES  = 600;

  real reset_length = RESET_MIN;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // Both resets are low from the start, so every flop starts unknown under
  // an asserted reset.
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // ==========================================================================
  // Device under test
  // ==========================================================================

`ifdef TOP_LEVEL
  localparam string LEVEL = "hme_top";

  wire         recon_ready;
  wire         probe_ready;
  wire [7:0]   result_valid;
  wire [63:0]  result_tag;
  wire [23:0]  result_lane;
  wire [31:0]  result_cand_valid;
  wire [319:0] result_mv_x;
  wire [319:0] result_mv_y;
  wire [351:0] result_cost;
  wire         ref_out_valid;
  wire [511:0] ref_out_data;
  wire         ring_in_ready;
  wire         ring_out_valid;
  wire [47:0]  ring_out_data;
  wire [16:0]  scan_out;

  hme_top dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (17'd0),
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
    .result_ready      (8'hFF),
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
    .ring_out_ready    (1'b1),
    .ring_out_data     (ring_out_data)
  );

  // Control outputs first, then the qualifiers and test outputs
  localparam int OUTPUTS = 9;
  localparam int CONTROL = 6;
  string outputs_name [OUTPUTS] = '{"recon_ready", "probe_ready", "result_valid", "ref_out_valid",
                                    "ring_in_ready", "ring_out_valid", "result_cand_valid",
                                    "ring_out_data", "scan_out"};
  bit    outputs_ring [OUTPUTS] = '{0, 0, 0, 0, 1, 1, 0, 1, 0};

  function automatic logic [63:0] output_value(input int index);
    case (index)
      0: return 64'(recon_ready);
      1: return 64'(probe_ready);
      2: return 64'(result_valid);
      3: return 64'(ref_out_valid);
      4: return 64'(ring_in_ready);
      5: return 64'(ring_out_valid);
      6: return 64'(result_cand_valid);
      7: return 64'(ring_out_data);
      default: return 64'(scan_out);
    endcase
  endfunction
`else
  localparam string LEVEL = "hme_bank";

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
  wire [1:0]  scan_out;

  hme_bank dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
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
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (2'd0),
    .scan_out       (scan_out)
  );

  localparam int OUTPUTS = 6;
  localparam int CONTROL = 4;
  string outputs_name [OUTPUTS] = '{"prb_ready", "res_valid", "bist_done", "bist_fail",
                                    "res_cand_valid", "scan_out"};
  bit    outputs_ring [OUTPUTS] = '{0, 0, 0, 0, 0, 0};

  function automatic logic [63:0] output_value(input int index);
    case (index)
      0: return 64'(prb_ready);
      1: return 64'(res_valid);
      2: return 64'(bist_done);
      3: return 64'(bist_fail);
      4: return 64'(res_cand_valid);
      default: return 64'(scan_out);
    endcase
  endfunction
`endif

  // ==========================================================================
  // Observation
  // ==========================================================================

  // Every output is sampled at each falling core edge, which also samples
  // the ring outputs several times a ring cycle.
  real         last_unknown [OUTPUTS];
  real         resolved     [OUTPUTS];
  int          edges_before [OUTPUTS];
  logic [63:0] reset_value  [OUTPUTS];
  logic [63:0] final_value  [OUTPUTS];
  real         release_time = -1.0;
  bit          observing    = 1'b0;

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      last_unknown[index] = -1.0;
      resolved[index]     = -1.0;
    end
  end

  always @(negedge core_clk) begin
    if (observing) begin
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(output_value(index))) begin
          last_unknown[index] = $realtime;
          resolved[index]     = -1.0;
        end
        else if (resolved[index] < 0.0) begin
          resolved[index]     = $realtime;
          edges_before[index] = outputs_ring[index] ? ring_count : core_count;
        end
      end
    end
  end

  // Rising edges from the start, and from the release of both resets
  int core_count = 0;
  int ring_count = 0;
  int core_edges = 0;
  int ring_edges = 0;

  always @(posedge core_clk) begin
    core_count++;
    if (release_time >= 0.0)
      core_edges++;
  end

  always @(posedge ring_clk) begin
    ring_count++;
    if (release_time >= 0.0)
      ring_edges++;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    void'($value$plusargs("reset_ns=%f", reset_length));
    observing = 1'b1;

    #(reset_length);
    for (int index = 0; index < OUTPUTS; index++)
      reset_value[index] = output_value(index);
    core_rst_n   = 1'b1;
    ring_rst_n   = 1'b1;
    release_time = $realtime;

    while (core_edges < RUN_CYCLES)
      @(negedge core_clk);
    for (int index = 0; index < OUTPUTS; index++)
      final_value[index] = output_value(index);

    $display("RESET level %s reset_ns %0.3f release_ns %0.3f end_ns %0.3f core_edges %0d ring_edges %0d",
             LEVEL, reset_length, release_time, $realtime, core_edges, ring_edges);
    for (int index = 0; index < OUTPUTS; index++)
      $display("OUTPUT %s class %s domain %s resolved_ns %0.3f edges %0d last_unknown_ns %0.3f at_release %h at_end %h",
               outputs_name[index], index < CONTROL ? "control" : "other",
               outputs_ring[index] ? "ring" : "core", resolved[index],
               resolved[index] < 0.0 ? -1 : edges_before[index], last_unknown[index],
               reset_value[index], final_value[index]);
    $display("RESET done");
    $finish;
  end

endmodule
