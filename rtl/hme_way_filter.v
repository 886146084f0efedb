// ============================================================================
// hme_way_filter.v   Tag compare, valid region and cost of one way
// ============================================================================

module hme_way_filter #(
  parameter WAYS         = 16,
  parameter TAG_BITS     = 14,
  parameter ENTRY_BITS   = 512 / WAYS,
  parameter POINTER_BITS = (WAYS > 8) ? 4 : 3,
  parameter WAY          = 0
) (
  input                         compare_clk,
  input                         filter_clk,
  input                         result_clk,

  input      [ENTRY_BITS-1:0]   entry,
  input                         entry_valid,
  input      [TAG_BITS-1:0]     probe_tag,
  input      [8:0]              probe_x,
  input      [8:0]              probe_y,
  input      [9:0]              x_low,
  input      [9:0]              x_end,
  input      [9:0]              y_low,
  input      [9:0]              y_end,
  input      [9:0]              corner_offset_x,
  input      [9:0]              corner_offset_y,
  input      [10:0]             target_x,
  input      [10:0]             target_y,
  input                         sb128,

  input      [2:0]              slope,
  input      [5:0]              active_row,

  input      [11:0]             threshold,
  input      [POINTER_BITS-1:0] pointer,

  output reg                    keep,
  output reg [10:0]             cost,
  output reg [POINTER_BITS-1:0] age,
  output reg [9:0]              mv_x,
  output reg [9:0]              mv_y
);

  localparam [POINTER_BITS-1:0] WAY_INDEX = WAY;

  // ==========================================================================
  // Compare stage
  // ==========================================================================

  wire [8:0]          entry_x   = entry[8:0];
  wire [8:0]          entry_y   = entry[17:9];
  wire [TAG_BITS-1:0] entry_tag = entry[18 +: TAG_BITS];

  wire hit     = entry_valid & (entry_tag == probe_tag);
  wire in_tile = ({1'b0, entry_x} >= x_low) & ({1'b0, entry_x} < x_end) &
                 ({1'b0, entry_y} >= y_low) & ({1'b0, entry_y} < y_end);

  // Bottom-right block of the moved CU, in 8-pixel units. The tile test
  // keeps it in 0..1022 for every candidate that survives, so 10 bits do.
  wire [9:0] corner_x = {1'b0, entry_x} + corner_offset_x;
  wire [9:0] corner_y = {1'b0, entry_y} + corner_offset_y;

  // Candidate vector less the predicted vector
  wire [10:0] offset_x = {2'b0, entry_x} - target_x;
  wire [10:0] offset_y = {2'b0, entry_y} - target_y;

  reg        compare_match;
  reg [6:0]  compare_column;
  reg [6:0]  compare_row;
  reg [10:0] compare_offset_x;
  reg [10:0] compare_offset_y;
  reg [9:0]  compare_mv_x;
  reg [9:0]  compare_mv_y;

  always @(posedge compare_clk) begin
    compare_match    <= hit & in_tile;
    compare_column   <= corner_x[9:3];
    compare_row      <= sb128 ? {1'b0, corner_y[9:4]} : corner_y[9:3];
    compare_offset_x <= offset_x;
    compare_offset_y <= offset_y;
    compare_mv_x     <= {1'b0, entry_x} - {1'b0, probe_x};
    compare_mv_y     <= {1'b0, entry_y} - {1'b0, probe_y};
  end

  // ==========================================================================
  // Filter stage
  // ==========================================================================

  // The 256-pixel delay and the wavefront test reduce to one compare. With
  // the source row at or above the active row, both hold exactly when
  // column + min(W, G) * row < active_column - 4 + min(W, G) * active_row,
  // so a way multiplies by a slope of at most 6 and never by W.
  wire [9:0]  slope_row = {7'b0, slope} * {3'b0, compare_row};
  wire [10:0] reach     = {4'b0, compare_column} + {1'b0, slope_row};
  wire        row_ok    = compare_row <= {1'b0, active_row};

  reg        filter_match;
  reg [10:0] filter_reach;
  reg [9:0]  filter_distance_x;
  reg [9:0]  filter_distance_y;
  reg        filter_negative_x;
  reg        filter_negative_y;
  reg [9:0]  filter_mv_x;
  reg [9:0]  filter_mv_y;

  // Magnitudes are kept as one's complement plus a carry for the cost sum
  always @(posedge filter_clk) begin
    filter_match      <= compare_match & row_ok;
    filter_reach      <= reach;
    filter_distance_x <= compare_offset_x[9:0] ^ {10{compare_offset_x[10]}};
    filter_distance_y <= compare_offset_y[9:0] ^ {10{compare_offset_y[10]}};
    filter_negative_x <= compare_offset_x[10];
    filter_negative_y <= compare_offset_y[10];
    filter_mv_x       <= compare_mv_x;
    filter_mv_y       <= compare_mv_y;
  end

  // ==========================================================================
  // Result stage
  // ==========================================================================

  wire        wave_ok   = ~threshold[11] & (filter_reach <= threshold[10:0]);
  wire        keep_next = filter_match & wave_ok;
  wire [10:0] distance  = {1'b0, filter_distance_x} + {1'b0, filter_distance_y} +
                          {10'b0, filter_negative_x} + {10'b0, filter_negative_y};

  always @(posedge result_clk) begin
    keep <= keep_next;
    cost <= distance & {11{keep_next}};
    age  <= pointer - WAY_INDEX - 1'b1;
    mv_x <= filter_mv_x;
    mv_y <= filter_mv_y;
  end

endmodule
