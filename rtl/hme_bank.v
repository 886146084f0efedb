// ============================================================================
// hme_bank.v   Hash match bank partition
// ============================================================================

module hme_bank #(
  parameter WAYS     = 16,
  parameter TAG_BITS = (512 / WAYS - 18 < 22) ? 512 / WAYS - 18 : 22
) (
  input                 core_clk,
  input                 core_rst_n,

  input                 ins_valid,
  input                 ins_clear,
  input  [6:0]          ins_bucket,
  input  [TAG_BITS-1:0] ins_tag,
  input  [8:0]          ins_x,
  input  [8:0]          ins_y,

  input                 prb_valid,
  output                prb_ready,
  input  [6:0]          prb_bucket,
  input  [TAG_BITS-1:0] prb_tag,
  input  [8:0]          prb_x,
  input  [8:0]          prb_y,
  input  [8:0]          prb_cu_x,
  input  [8:0]          prb_cu_y,
  input  [3:0]          prb_cu_w,
  input  [3:0]          prb_cu_h,
  input  [9:0]          prb_pred_x,
  input  [9:0]          prb_pred_y,
  input  [7:0]          prb_id,
  input  [2:0]          prb_lane,

  output                res_valid,
  input                 res_ready,
  output [7:0]          res_id,
  output [2:0]          res_lane,
  output [3:0]          res_cand_valid,
  output [39:0]         res_mv_x,
  output [39:0]         res_mv_y,
  output [43:0]         res_cost,

  input  [9:0]          cfg_tile_x0,
  input  [9:0]          cfg_tile_x1,
  input  [9:0]          cfg_tile_y0,
  input  [9:0]          cfg_tile_y1,
  input                 cfg_sb128,

  input                 bist_start,
  output                bist_done,
  output                bist_fail,

  input                 scan_en,
  input                 test_mode,
  input  [1:0]          scan_in,
  output [1:0]          scan_out
);

  localparam ENTRY_BITS   = 512 / WAYS;
  localparam POINTER_BITS = (WAYS > 8) ? 4 : 3;

  // Scan chains are stitched after placement
  assign scan_out = 2'b00;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  reg reset_n;

  always @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  wire reset = ~reset_n;

  reg                insert_valid;
  reg                insert_clear;
  reg [6:0]          insert_bucket;
  reg [TAG_BITS-1:0] insert_tag;
  reg [8:0]          insert_x;
  reg [8:0]          insert_y;

  reg                probe_valid;
  reg [6:0]          probe_bucket;
  reg [TAG_BITS-1:0] probe_tag;
  reg [8:0]          probe_x;
  reg [8:0]          probe_y;
  reg [8:0]          probe_cu_x;
  reg [8:0]          probe_cu_y;
  reg [3:0]          probe_cu_w;
  reg [3:0]          probe_cu_h;
  reg [9:0]          probe_pred_x;
  reg [9:0]          probe_pred_y;
  reg [7:0]          probe_id;
  reg [2:0]          probe_lane;

  reg                result_ready;
  reg                bist_request;

  reg [9:0]          tile_x0;
  reg [9:0]          tile_x1;
  reg [9:0]          tile_y0;
  reg [9:0]          tile_y1;
  reg                sb128;

  always @(posedge core_clk) begin
    if (reset) begin
      insert_valid <= 1'b0;
      insert_clear <= 1'b0;
      probe_valid  <= 1'b0;
      result_ready <= 1'b0;
      bist_request <= 1'b0;
    end else begin
      insert_valid <= ins_valid;
      insert_clear <= ins_clear;
      probe_valid  <= prb_valid;
      result_ready <= res_ready;
      bist_request <= bist_start;
    end
  end

  always @(posedge core_clk) begin
    insert_bucket <= ins_bucket;
    insert_tag    <= ins_tag;
    insert_x      <= ins_x;
    insert_y      <= ins_y;
    probe_bucket  <= prb_bucket;
    probe_tag     <= prb_tag;
    probe_x       <= prb_x;
    probe_y       <= prb_y;
    probe_cu_x    <= prb_cu_x;
    probe_cu_y    <= prb_cu_y;
    probe_cu_w    <= prb_cu_w;
    probe_cu_h    <= prb_cu_h;
    probe_pred_x  <= prb_pred_x;
    probe_pred_y  <= prb_pred_y;
    probe_id      <= prb_id;
    probe_lane    <= prb_lane;
    tile_x0       <= cfg_tile_x0;
    tile_x1       <= cfg_tile_x1;
    tile_y0       <= cfg_tile_y0;
    tile_y1       <= cfg_tile_y1;
    sb128         <= cfg_sb128;
  end

  // ==========================================================================
  // Bucket table
  // ==========================================================================

  wire [POINTER_BITS-1:0] fill_pointer;
  wire                    fill_full;
  wire                    write_valid;
  wire [6:0]              write_address;
  wire [ENTRY_BITS-1:0]   write_entry;
  wire [WAYS-1:0]         write_way;
  wire [511:0]            read_data;

  hme_bucket_table #(
    .WAYS         (WAYS),
    .TAG_BITS     (TAG_BITS),
    .ENTRY_BITS   (ENTRY_BITS),
    .POINTER_BITS (POINTER_BITS)
  ) u_table (
    .clk           (core_clk),
    .reset         (reset),
    .insert_valid  (insert_valid),
    .insert_clear  (insert_clear),
    .insert_bucket (insert_bucket),
    .insert_tag    (insert_tag),
    .insert_x      (insert_x),
    .insert_y      (insert_y),
    .probe_valid   (probe_valid),
    .probe_bucket  (probe_bucket),
    .probe_pointer (fill_pointer),
    .probe_full    (fill_full),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_entry   (write_entry),
    .write_way     (write_way),
    .read_data     (read_data),
    .bist_start    (bist_request),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // ==========================================================================
  // Probe pipeline
  // ==========================================================================

  wire                           candidate_valid;
  wire [7:0]                     candidate_id;
  wire [2:0]                     candidate_lane;
  wire [WAYS-1:0]                candidate_keep;
  wire [WAYS*11-1:0]             candidate_cost;
  wire [WAYS*POINTER_BITS-1:0]   candidate_age;
  wire [WAYS*10-1:0]             candidate_mv_x;
  wire [WAYS*10-1:0]             candidate_mv_y;

  hme_probe_pipe #(
    .WAYS         (WAYS),
    .TAG_BITS     (TAG_BITS),
    .ENTRY_BITS   (ENTRY_BITS),
    .POINTER_BITS (POINTER_BITS)
  ) u_probe (
    .clk             (core_clk),
    .reset           (reset),
    .test_mode       (test_mode),
    .probe_valid     (probe_valid),
    .probe_bucket    (probe_bucket),
    .probe_tag       (probe_tag),
    .probe_x         (probe_x),
    .probe_y         (probe_y),
    .probe_cu_x      (probe_cu_x),
    .probe_cu_y      (probe_cu_y),
    .probe_cu_w      (probe_cu_w),
    .probe_cu_h      (probe_cu_h),
    .probe_pred_x    (probe_pred_x),
    .probe_pred_y    (probe_pred_y),
    .probe_id        (probe_id),
    .probe_lane      (probe_lane),
    .tile_x0         (tile_x0),
    .tile_x1         (tile_x1),
    .tile_y0         (tile_y0),
    .tile_y1         (tile_y1),
    .sb128           (sb128),
    .fill_pointer    (fill_pointer),
    .fill_full       (fill_full),
    .write_valid     (write_valid),
    .write_address   (write_address),
    .write_entry     (write_entry),
    .write_way       (write_way),
    .read_data       (read_data),
    .candidate_valid (candidate_valid),
    .candidate_id    (candidate_id),
    .candidate_lane  (candidate_lane),
    .candidate_keep  (candidate_keep),
    .candidate_cost  (candidate_cost),
    .candidate_age   (candidate_age),
    .candidate_mv_x  (candidate_mv_x),
    .candidate_mv_y  (candidate_mv_y)
  );

  // ==========================================================================
  // Sorter and result port
  // ==========================================================================

  hme_sorter #(
    .WAYS         (WAYS),
    .POINTER_BITS (POINTER_BITS)
  ) u_sorter (
    .clk             (core_clk),
    .reset           (reset),
    .test_mode       (test_mode),
    .probe_enter     (probe_valid),
    .probe_ready     (prb_ready),
    .candidate_valid (candidate_valid),
    .candidate_id    (candidate_id),
    .candidate_lane  (candidate_lane),
    .candidate_keep  (candidate_keep),
    .candidate_cost  (candidate_cost),
    .candidate_age   (candidate_age),
    .candidate_mv_x  (candidate_mv_x),
    .candidate_mv_y  (candidate_mv_y),
    .result_ready    (result_ready),
    .res_valid       (res_valid),
    .res_id          (res_id),
    .res_lane        (res_lane),
    .res_cand_valid  (res_cand_valid),
    .res_mv_x        (res_mv_x),
    .res_mv_y        (res_mv_y),
    .res_cost        (res_cost)
  );

endmodule
