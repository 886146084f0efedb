// ============================================================================
// probe_sort.v   Probe pipeline and sorter as the bank wires them
// ============================================================================

module probe_sort (
  input          clk,
  input          reset,
  input          test_mode,

  input          probe_valid,
  output         probe_ready,
  input  [6:0]   probe_bucket,
  input  [13:0]  probe_tag,
  input  [8:0]   probe_x,
  input  [8:0]   probe_y,
  input  [8:0]   probe_cu_x,
  input  [8:0]   probe_cu_y,
  input  [3:0]   probe_cu_w,
  input  [3:0]   probe_cu_h,
  input  [9:0]   probe_pred_x,
  input  [9:0]   probe_pred_y,
  input  [7:0]   probe_id,
  input  [2:0]   probe_lane,

  input  [9:0]   tile_x0,
  input  [9:0]   tile_x1,
  input  [9:0]   tile_y0,
  input  [9:0]   tile_y1,
  input          sb128,

  input  [3:0]   fill_pointer,
  input          fill_full,
  input          write_valid,
  input  [6:0]   write_address,
  input  [31:0]  write_entry,
  input  [15:0]  write_way,
  input  [511:0] read_data,

  input          result_ready,
  output         res_valid,
  output [7:0]   res_id,
  output [2:0]   res_lane,
  output [3:0]   res_cand_valid,
  output [39:0]  res_mv_x,
  output [39:0]  res_mv_y,
  output [43:0]  res_cost
);

  wire         candidate_valid;
  wire [7:0]   candidate_id;
  wire [2:0]   candidate_lane;
  wire [15:0]  candidate_keep;
  wire [175:0] candidate_cost;
  wire [63:0]  candidate_age;
  wire [159:0] candidate_mv_x;
  wire [159:0] candidate_mv_y;

  hme_probe_pipe #(
    .WAYS         (16),
    .TAG_BITS     (14),
    .ENTRY_BITS   (32),
    .POINTER_BITS (4)
  ) u_probe (
    .clk             (clk),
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

  hme_sorter #(
    .WAYS         (16),
    .POINTER_BITS (4)
  ) u_sorter (
    .clk             (clk),
    .reset           (reset),
    .test_mode       (test_mode),
    .probe_enter     (probe_valid),
    .probe_ready     (probe_ready),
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
