// ============================================================================
// hme_tb_pkg.sv   Reference functions of the top-level testbench
// ============================================================================

`timescale 1ns/1ps

package hme_tb_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int WAYS     = 16;
  localparam int TAG_BITS = (512 / WAYS - 18 < 22) ? 512 / WAYS - 18 : 22;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct packed {
    logic [9:0] x0;
    logic [9:0] x1;
    logic [9:0] y0;
    logic [9:0] y1;
    logic       sb128;
  } tile_t;

  localparam tile_t TILE_RESET = '{x0: 10'd0, x1: 10'd512, y0: 10'd0, y1: 10'd512, sb128: 1'b0};

  typedef struct packed {
    logic [3:0]        valid;
    logic [3:0][9:0]   mv_x;
    logic [3:0][9:0]   mv_y;
    logic [3:0][10:0]  cost;
  } result_t;

  // ==========================================================================
  // CRC-32C
  // ==========================================================================

  function automatic logic [31:0] crc32c_update(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] next;
    next = crc ^ {24'd0, value};
    for (int b = 0; b < 8; b++)
      next = next[0] ? (next >> 1) ^ 32'h82F6_3B78 : next >> 1;
    return next;
  endfunction

  function automatic logic [31:0] crc32c_block(input logic [511:0] data);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 64; i++)
      crc = crc32c_update(crc, data[8*i +: 8]);
    return ~crc;
  endfunction

  function automatic logic [31:0] crc32c_check_string();
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 9; i++)
      crc = crc32c_update(crc, 8'h31 + i[7:0]);
    return ~crc;
  endfunction

  // ==========================================================================
  // Valid region and cost
  // ==========================================================================

  function automatic int floor_div(input int a, input int b);
    int q;
    q = a / b;
    if ((a % b != 0) && ((a < 0) != (b < 0)))
      q = q - 1;
    return q;
  endfunction

  function automatic bit region_keep(input tile_t tile, input int cx, input int cy,
                                     input int w, input int h, input int vx, input int vy);
    int s, g, bx, by;
    int x0, x1, y0, y1;
    int act_row, act_col, src_row, src_col, width, active_sb64, src_sb64;
    x0 = tile.x0;
    x1 = tile.x1;
    y0 = tile.y0;
    y1 = tile.y1;
    s  = tile.sb128 ? 16 : 8;
    g  = tile.sb128 ? 6 : 5;
    bx = cx + vx;
    by = cy + vy;

    // Tile
    if (bx < x0 || by < y0 || bx + w > x1 || by + h > y1)
      return 0;

    // Delay
    act_row     = floor_div(cy, s);
    act_col     = floor_div(cx, 8);
    src_row     = floor_div(by + h - 1, s);
    src_col     = floor_div(bx + w - 1, 8);
    width       = floor_div(x1 - x0 - 1, 8) + 1;
    active_sb64 = act_row * width + act_col;
    src_sb64    = src_row * width + src_col;
    if (!(src_sb64 < active_sb64 - 4))
      return 0;

    // Wavefront
    if (src_row > act_row)
      return 0;
    if (!(src_col < act_col - 4 + g * (act_row - src_row)))
      return 0;
    return 1;
  endfunction

  function automatic int abs_int(input int a);
    return (a < 0) ? -a : a;
  endfunction

  function automatic int vector_cost(input int vx, input int vy, input int px, input int py);
    return abs_int(vx - px) + abs_int(vy - py);
  endfunction

  function automatic int signed10(input logic [9:0] value);
    return value[9] ? int'(value) - 1024 : int'(value);
  endfunction

  // ==========================================================================
  // Ranking
  // ==========================================================================

  // Candidates arrive newest first, so a stable insertion by cost keeps the
  // newer entry ahead on equal cost.
  function automatic result_t rank_best_four(input int count, input int cost_list [0:WAYS-1],
                                             input int vx_list [0:WAYS-1], input int vy_list [0:WAYS-1]);
    result_t result;
    int best_cost [0:3];
    int best_vx   [0:3];
    int best_vy   [0:3];
    int used, pos;
    result = '0;
    used   = 0;
    for (int i = 0; i < count; i++) begin
      pos = used;
      while (pos > 0 && best_cost[pos-1] > cost_list[i])
        pos = pos - 1;
      if (pos < 4) begin
        for (int j = 3; j > pos; j--) begin
          best_cost[j] = best_cost[j-1];
          best_vx[j]   = best_vx[j-1];
          best_vy[j]   = best_vy[j-1];
        end
        best_cost[pos] = cost_list[i];
        best_vx[pos]   = vx_list[i];
        best_vy[pos]   = vy_list[i];
        if (used < 4)
          used = used + 1;
      end
    end
    for (int k = 0; k < used; k++) begin
      result.valid[k] = 1'b1;
      result.mv_x[k]  = best_vx[k][9:0];
      result.mv_y[k]  = best_vy[k][9:0];
      result.cost[k]  = best_cost[k][10:0];
    end
    return result;
  endfunction

  function automatic string result_text(input result_t result);
    string text;
    text = $sformatf("valid=%b", result.valid);
    for (int k = 0; k < 4; k++)
      if (result.valid[k])
        text = {text, $sformatf(" (%0d,%0d c%0d)", signed10(result.mv_x[k]),
                                signed10(result.mv_y[k]), result.cost[k])};
    return text;
  endfunction

endpackage
