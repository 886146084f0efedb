// ============================================================================
// hme_probe_pipe.v   Tag compare, forwarding, valid-region filter, cost
// ============================================================================

module hme_probe_pipe #(
  parameter WAYS         = 16,
  parameter TAG_BITS     = 14,
  parameter ENTRY_BITS   = 512 / WAYS,
  parameter POINTER_BITS = (WAYS > 8) ? 4 : 3
) (
  input                          clk,
  input                          reset,
  input                          test_mode,

  input                          probe_valid,
  input  [6:0]                   probe_bucket,
  input  [TAG_BITS-1:0]          probe_tag,
  input  [8:0]                   probe_x,
  input  [8:0]                   probe_y,
  input  [8:0]                   probe_cu_x,
  input  [8:0]                   probe_cu_y,
  input  [3:0]                   probe_cu_w,
  input  [3:0]                   probe_cu_h,
  input  [9:0]                   probe_pred_x,
  input  [9:0]                   probe_pred_y,
  input  [7:0]                   probe_id,
  input  [2:0]                   probe_lane,

  input  [9:0]                   tile_x0,
  input  [9:0]                   tile_x1,
  input  [9:0]                   tile_y0,
  input  [9:0]                   tile_y1,
  input                          sb128,

  input  [POINTER_BITS-1:0]      fill_pointer,
  input                          fill_full,
  input                          write_valid,
  input  [6:0]                   write_address,
  input  [ENTRY_BITS-1:0]        write_entry,
  input  [WAYS-1:0]              write_way,
  input  [511:0]                 read_data,

  output reg                     candidate_valid,
  output reg [7:0]               candidate_id,
  output reg [2:0]               candidate_lane,
  output [WAYS-1:0]              candidate_keep,
  output [WAYS*11-1:0]           candidate_cost,
  output [WAYS*POINTER_BITS-1:0] candidate_age,
  output [WAYS*10-1:0]           candidate_mv_x,
  output [WAYS*10-1:0]           candidate_mv_y
);

  // ==========================================================================
  // Stage valids
  // ==========================================================================

  reg lookup_valid;
  reg read_valid;
  reg compare_valid;
  reg filter_valid;

  always @(posedge clk) begin
    if (reset) begin
      lookup_valid    <= 1'b0;
      read_valid      <= 1'b0;
      compare_valid   <= 1'b0;
      filter_valid    <= 1'b0;
      candidate_valid <= 1'b0;
    end else begin
      lookup_valid    <= probe_valid;
      read_valid      <= lookup_valid;
      compare_valid   <= read_valid;
      filter_valid    <= compare_valid;
      candidate_valid <= filter_valid;
    end
  end

  // ==========================================================================
  // Stage clock gates
  // ==========================================================================

  wire lookup_clk;
  wire read_clk;
  wire compare_clk;
  wire filter_clk;
  wire result_clk;

  hme_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (probe_valid),
    .test_enable (test_mode),
    .gated_clk   (lookup_clk)
  );

  hme_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  hme_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (test_mode),
    .gated_clk   (compare_clk)
  );

  hme_clock_gate u_filter_gate (
    .clk         (clk),
    .enable      (compare_valid),
    .test_enable (test_mode),
    .gated_clk   (filter_clk)
  );

  hme_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (filter_valid),
    .test_enable (test_mode),
    .gated_clk   (result_clk)
  );

  // ==========================================================================
  // Probe terms from the input register
  // ==========================================================================

  // Tile bounds are moved onto the candidate position, so that each way
  // compares its own x and y against constants of the probe. For example
  // cx + (ex - lx) >= x0 becomes ex >= x0 + lx - cx.
  wire [11:0] x_low_raw = {2'b0, tile_x0} + {3'b0, probe_x} - {3'b0, probe_cu_x};
  wire [11:0] x_end_raw = {2'b0, tile_x1} + {3'b0, probe_x} - {3'b0, probe_cu_x} - {8'b0, probe_cu_w} + 12'd1;
  wire [11:0] y_low_raw = {2'b0, tile_y0} + {3'b0, probe_y} - {3'b0, probe_cu_y};
  wire [11:0] y_end_raw = {2'b0, tile_y1} + {3'b0, probe_y} - {3'b0, probe_cu_y} - {8'b0, probe_cu_h} + 12'd1;

  // Offset from a candidate to the bottom-right block of the moved CU,
  // cx + w - 1 - lx, modulo 1024
  wire [9:0] corner_offset_x = {1'b0, probe_cu_x} + {6'b0, probe_cu_w} - {1'b0, probe_x} - 10'd1;
  wire [9:0] corner_offset_y = {1'b0, probe_cu_y} + {6'b0, probe_cu_h} - {1'b0, probe_y} - 10'd1;

  // Candidate position at which the vector equals the predicted one
  wire [10:0] target_x = {2'b0, probe_x} + {probe_pred_x[9], probe_pred_x};
  wire [10:0] target_y = {2'b0, probe_y} + {probe_pred_y[9], probe_pred_y};

  // Slope of the combined delay and wavefront test, min(W, G)
  wire [10:0] tile_span     = {1'b0, tile_x1} - {1'b0, tile_x0} - 11'd1;
  wire [7:0]  width_less    = tile_span[10:3];
  wire        width_wide    = sb128 ? (width_less >= 8'd5) : (width_less >= 8'd4);
  wire [2:0]  gradient      = sb128 ? 3'd6 : 3'd5;
  wire [2:0]  slope         = width_wide ? gradient : width_less[2:0] + 3'd1;
  wire [5:0]  active_row    = sb128 ? {1'b0, probe_cu_y[8:4]} : probe_cu_y[8:3];
  wire [5:0]  active_column = probe_cu_x[8:3];

  // Forwarding of the write register, which the macro writes at the edge
  // that also takes this probe's read address
  wire            forward_hit = write_valid & (write_address == probe_bucket);
  wire [WAYS-1:0] forward_way = {WAYS{forward_hit}} & write_way;

  // ==========================================================================
  // Lookup stage
  // ==========================================================================

  reg [POINTER_BITS-1:0] lookup_pointer;
  reg                    lookup_full;
  reg [WAYS-1:0]         lookup_forward_way;
  reg [ENTRY_BITS-1:0]   lookup_forward_entry;
  reg [TAG_BITS-1:0]     lookup_tag;
  reg [8:0]              lookup_x;
  reg [8:0]              lookup_y;
  reg [10:0]             lookup_target_x;
  reg [10:0]             lookup_target_y;
  reg [11:0]             lookup_x_low;
  reg [11:0]             lookup_x_end;
  reg [11:0]             lookup_y_low;
  reg [11:0]             lookup_y_end;
  reg [9:0]              lookup_corner_offset_x;
  reg [9:0]              lookup_corner_offset_y;
  reg [2:0]              lookup_slope;
  reg [5:0]              lookup_active_row;
  reg [5:0]              lookup_active_column;
  reg                    lookup_sb128;
  reg [7:0]              lookup_id;
  reg [2:0]              lookup_lane;

  always @(posedge lookup_clk) begin
    lookup_pointer         <= fill_pointer;
    lookup_full            <= fill_full;
    lookup_forward_way     <= forward_way;
    lookup_forward_entry   <= write_entry;
    lookup_tag             <= probe_tag;
    lookup_x               <= probe_x;
    lookup_y               <= probe_y;
    lookup_target_x        <= target_x;
    lookup_target_y        <= target_y;
    lookup_x_low           <= x_low_raw;
    lookup_x_end           <= x_end_raw;
    lookup_y_low           <= y_low_raw;
    lookup_y_end           <= y_end_raw;
    lookup_corner_offset_x <= corner_offset_x;
    lookup_corner_offset_y <= corner_offset_y;
    lookup_slope           <= slope;
    lookup_active_row      <= active_row;
    lookup_active_column   <= active_column;
    lookup_sb128           <= sb128;
    lookup_id              <= probe_id;
    lookup_lane            <= probe_lane;
  end

  // Bounds clamped to 0..512, which keeps every compare at 10 bits
  function [9:0] clamp;
    input [11:0] value;
    begin
      if (value[11]) begin
        clamp = 10'd0;
      end else if (value[10:0] > 11'd512) begin
        clamp = 10'd512;
      end else begin
        clamp = value[9:0];
      end
    end
  endfunction

  // Wavefront threshold less one, active_column - 5 + slope * active_row
  wire [8:0]  slope_row = {6'b0, lookup_slope} * {3'b0, lookup_active_row};
  wire [11:0] threshold = {6'b0, lookup_active_column} + {3'b0, slope_row} - 12'd5;

  wire [WAYS-1:0] way_valid;

  genvar way;

  generate
    for (way = 0; way < WAYS; way = way + 1) begin : valid_ways
      assign way_valid[way] = lookup_full | (lookup_pointer > way);
    end
  endgenerate

  // ==========================================================================
  // Read stage
  // ==========================================================================

  reg [511:0]            read_entries;
  reg [WAYS-1:0]         read_way_valid;
  reg [POINTER_BITS-1:0] read_pointer;
  reg [TAG_BITS-1:0]     read_tag;
  reg [8:0]              read_x;
  reg [8:0]              read_y;
  reg [10:0]             read_target_x;
  reg [10:0]             read_target_y;
  reg [9:0]              read_x_low;
  reg [9:0]              read_x_end;
  reg [9:0]              read_y_low;
  reg [9:0]              read_y_end;
  reg [9:0]              read_corner_offset_x;
  reg [9:0]              read_corner_offset_y;
  reg [2:0]              read_slope;
  reg [5:0]              read_active_row;
  reg [11:0]             read_threshold;
  reg                    read_sb128;
  reg [7:0]              read_id;
  reg [2:0]              read_lane;

  wire [511:0] resolved_entries;

  generate
    for (way = 0; way < WAYS; way = way + 1) begin : forwarding
      assign resolved_entries[way*ENTRY_BITS +: ENTRY_BITS] = lookup_forward_way[way] ? lookup_forward_entry
                                                                                      : read_data[way*ENTRY_BITS +: ENTRY_BITS];
    end
  endgenerate

  always @(posedge read_clk) begin
    read_entries         <= resolved_entries;
    read_way_valid       <= way_valid;
    read_pointer         <= lookup_pointer;
    read_tag             <= lookup_tag;
    read_x               <= lookup_x;
    read_y               <= lookup_y;
    read_target_x        <= lookup_target_x;
    read_target_y        <= lookup_target_y;
    read_x_low           <= clamp(lookup_x_low);
    read_x_end           <= clamp(lookup_x_end);
    read_y_low           <= clamp(lookup_y_low);
    read_y_end           <= clamp(lookup_y_end);
    read_corner_offset_x <= lookup_corner_offset_x;
    read_corner_offset_y <= lookup_corner_offset_y;
    read_slope           <= lookup_slope;
    read_active_row      <= lookup_active_row;
    read_threshold       <= threshold;
    read_sb128           <= lookup_sb128;
    read_id              <= lookup_id;
    read_lane            <= lookup_lane;
  end

  // ==========================================================================
  // Compare, filter and result stages
  // ==========================================================================

  reg [POINTER_BITS-1:0] compare_pointer;
  reg [2:0]              compare_slope;
  reg [5:0]              compare_active_row;
  reg [11:0]             compare_threshold;
  reg [7:0]              compare_id;
  reg [2:0]              compare_lane;

  always @(posedge compare_clk) begin
    compare_pointer    <= read_pointer;
    compare_slope      <= read_slope;
    compare_active_row <= read_active_row;
    compare_threshold  <= read_threshold;
    compare_id         <= read_id;
    compare_lane       <= read_lane;
  end

  reg [POINTER_BITS-1:0] filter_pointer;
  reg [11:0]             filter_threshold;
  reg [7:0]              filter_id;
  reg [2:0]              filter_lane;

  always @(posedge filter_clk) begin
    filter_pointer    <= compare_pointer;
    filter_threshold  <= compare_threshold;
    filter_id         <= compare_id;
    filter_lane       <= compare_lane;
  end

  always @(posedge result_clk) begin
    candidate_id   <= filter_id;
    candidate_lane <= filter_lane;
  end

  generate
    for (way = 0; way < WAYS; way = way + 1) begin : ways
      hme_way_filter #(
        .WAYS         (WAYS),
        .TAG_BITS     (TAG_BITS),
        .ENTRY_BITS   (ENTRY_BITS),
        .POINTER_BITS (POINTER_BITS),
        .WAY          (way)
      ) u_way (
        .compare_clk       (compare_clk),
        .filter_clk        (filter_clk),
        .result_clk        (result_clk),
        .entry             (read_entries[way*ENTRY_BITS +: ENTRY_BITS]),
        .entry_valid       (read_way_valid[way]),
        .probe_tag         (read_tag),
        .probe_x           (read_x),
        .probe_y           (read_y),
        .x_low             (read_x_low),
        .x_end             (read_x_end),
        .y_low             (read_y_low),
        .y_end             (read_y_end),
        .corner_offset_x   (read_corner_offset_x),
        .corner_offset_y   (read_corner_offset_y),
        .target_x          (read_target_x),
        .target_y          (read_target_y),
        .sb128             (read_sb128),
        .slope             (compare_slope),
        .active_row        (compare_active_row),
        .threshold         (filter_threshold),
        .pointer           (filter_pointer),
        .keep              (candidate_keep[way]),
        .cost              (candidate_cost[way*11 +: 11]),
        .age               (candidate_age[way*POINTER_BITS +: POINTER_BITS]),
        .mv_x              (candidate_mv_x[way*10 +: 10]),
        .mv_y              (candidate_mv_y[way*10 +: 10])
      );
    end
  endgenerate

endmodule
