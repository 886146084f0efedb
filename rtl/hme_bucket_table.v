// ============================================================================
// hme_bucket_table.v   Bucket macros, fill state, insert path and BIST
// ============================================================================

module hme_bucket_table #(
  parameter WAYS         = 16,
  parameter TAG_BITS     = 14,
  parameter ENTRY_BITS   = 512 / WAYS,
  parameter POINTER_BITS = (WAYS > 8) ? 4 : 3
) (
  input                       clk,
  input                       reset,

  input                       insert_valid,
  input                       insert_clear,
  input  [6:0]                insert_bucket,
  input  [TAG_BITS-1:0]       insert_tag,
  input  [8:0]                insert_x,
  input  [8:0]                insert_y,

  input                       probe_valid,
  input  [6:0]                probe_bucket,
  output [POINTER_BITS-1:0]   probe_pointer,
  output                      probe_full,

  output reg                  write_valid,
  output reg [6:0]            write_address,
  output reg [ENTRY_BITS-1:0] write_entry,
  output reg [WAYS-1:0]       write_way,

  output [511:0]              read_data,

  input                       bist_start,
  output reg                  bist_done,
  output reg                  bist_fail
);

  localparam WAYS_PER_MACRO = WAYS / 8;
  localparam STATE_BITS     = POINTER_BITS + 1;
  localparam PAD_BITS       = ENTRY_BITS - 18 - TAG_BITS;

  // ==========================================================================
  // BIST sequencer
  // ==========================================================================

  // March C- runs as six elements of 128 addresses. Every address takes two
  // cycles: the read is issued in the first, with the write register loaded
  // at the same edge, so the macro reads the word one edge before it writes
  // it and the next word is read one edge after that.
  reg       bist_running;
  reg [2:0] bist_element;
  reg [6:0] bist_address;
  reg       bist_phase;
  reg       bist_finish;
  reg       bist_settle;
  reg       bist_check;
  reg       bist_expect;
  reg [7:0] bist_mismatch;

  wire bist_issue      = bist_running & ~bist_phase;
  wire bist_read       = bist_issue & (bist_element != 3'd0);
  wire bist_write      = bist_issue & (bist_element != 3'd5);
  wire bist_descending = (bist_element == 3'd3) | (bist_element == 3'd4);
  wire bist_last_word  = bist_descending ? (bist_address == 7'd0) : (bist_address == 7'd127);
  wire bist_read_one   = (bist_element == 3'd2) | (bist_element == 3'd4);
  wire bist_write_one  = (bist_element == 3'd1) | (bist_element == 3'd3);
  wire bist_next_down  = (bist_element == 3'd2) | (bist_element == 3'd3);

  always @(posedge clk) begin
    if (reset) begin
      bist_running <= 1'b0;
      bist_finish  <= 1'b0;
      bist_settle  <= 1'b0;
      bist_done    <= 1'b0;
    end else if (bist_start) begin
      bist_running <= 1'b1;
      bist_finish  <= 1'b0;
      bist_settle  <= 1'b0;
      bist_done    <= 1'b0;
    end else begin
      bist_running <= bist_running & ~(bist_phase & bist_last_word & (bist_element == 3'd5));
      bist_finish  <= bist_running & bist_phase & bist_last_word & (bist_element == 3'd5);
      bist_settle  <= bist_finish;
      bist_done    <= bist_done | bist_settle;
    end
  end

  always @(posedge clk) begin
    if (reset | bist_start) begin
      bist_element <= 3'd0;
      bist_address <= 7'd0;
      bist_phase   <= 1'b0;
    end else if (bist_running) begin
      bist_phase <= ~bist_phase;
      if (bist_phase & bist_last_word) begin
        bist_element <= bist_element + 3'd1;
        bist_address <= bist_next_down ? 7'd127 : 7'd0;
      end else if (bist_phase) begin
        bist_address <= bist_descending ? bist_address - 7'd1 : bist_address + 7'd1;
      end
    end
  end

  // Read check
  always @(posedge clk) begin
    if (reset) begin
      bist_check <= 1'b0;
    end else begin
      bist_check <= bist_read;
    end
  end

  always @(posedge clk) begin
    bist_expect <= bist_read_one;
  end

  wire [7:0] macro_mismatch;

  genvar macro;

  generate
    for (macro = 0; macro < 8; macro = macro + 1) begin : compare
      assign macro_mismatch[macro] = |(read_data[64*macro +: 64] ^ {64{bist_expect}});
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      bist_mismatch <= 8'd0;
    end else begin
      bist_mismatch <= {8{bist_check}} & macro_mismatch;
    end
  end

  always @(posedge clk) begin
    if (reset | bist_start) begin
      bist_fail <= 1'b0;
    end else begin
      bist_fail <= bist_fail | (|bist_mismatch);
    end
  end

  // ==========================================================================
  // Fill state
  // ==========================================================================

  wire                      insert_go  = insert_valid & ~insert_clear;
  wire                      clear_all  = insert_clear | bist_settle;
  wire [128*STATE_BITS-1:0] fill_state;
  wire [STATE_BITS-1:0]     insert_state;
  wire [STATE_BITS-1:0]     probe_state;

  wire [POINTER_BITS-1:0] insert_pointer   = insert_state[POINTER_BITS-1:0];
  wire                    insert_full      = insert_state[POINTER_BITS];
  wire [STATE_BITS-1:0]   insert_new_state = {insert_full | (&insert_pointer), insert_pointer + 1'b1};

  genvar bucket;

  generate
    for (bucket = 0; bucket < 128; bucket = bucket + 1) begin : buckets
      reg [STATE_BITS-1:0] state;

      always @(posedge clk) begin
        if (reset | clear_all) begin
          state <= {STATE_BITS{1'b0}};
        end else if (insert_go & (insert_bucket == bucket)) begin
          state <= insert_new_state;
        end
      end

      assign fill_state[bucket*STATE_BITS +: STATE_BITS] = state;
    end
  endgenerate

  hme_mux #(
    .WIDTH       (STATE_BITS),
    .SELECT_BITS (7)
  ) u_insert_state (
    .data   (fill_state),
    .select (insert_bucket),
    .out    (insert_state)
  );

  hme_mux #(
    .WIDTH       (STATE_BITS),
    .SELECT_BITS (7)
  ) u_probe_state (
    .data   (fill_state),
    .select (probe_bucket),
    .out    (probe_state)
  );

  assign probe_pointer = probe_state[POINTER_BITS-1:0];
  assign probe_full    = probe_state[POINTER_BITS];

  // ==========================================================================
  // Write register
  // ==========================================================================

  reg  [7:0]            write_macro;
  wire [WAYS-1:0]       insert_way_select;
  wire [7:0]            insert_macro_select;
  wire [ENTRY_BITS-1:0] insert_entry;

  genvar way;

  generate
    if (PAD_BITS > 0) begin : padded
      assign insert_entry = {{PAD_BITS{1'b0}}, insert_tag, insert_y, insert_x};
    end else begin : unpadded
      assign insert_entry = {insert_tag, insert_y, insert_x};
    end

    for (way = 0; way < WAYS; way = way + 1) begin : way_decode
      assign insert_way_select[way] = (insert_pointer == way);
    end

    for (macro = 0; macro < 8; macro = macro + 1) begin : macro_decode
      assign insert_macro_select[macro] = |insert_way_select[macro*WAYS_PER_MACRO +: WAYS_PER_MACRO];
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      write_macro <= 8'd0;
    end else begin
      write_valid <= insert_go | bist_write;
      write_macro <= bist_write ? 8'hff : ({8{insert_go}} & insert_macro_select);
    end
  end

  always @(posedge clk) begin
    if (bist_write) begin
      write_address <= bist_address;
      write_entry   <= {ENTRY_BITS{bist_write_one}};
      write_way     <= {WAYS{1'b1}};
    end else if (insert_go) begin
      write_address <= insert_bucket;
      write_entry   <= insert_entry;
      write_way     <= insert_way_select;
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  // Read port shared by probes and BIST
  wire [6:0]   read_address = bist_running ? bist_address : probe_bucket;
  wire         read_enable  = probe_valid | bist_read;
  wire [511:0] write_data   = {WAYS{write_entry}};
  wire [511:0] write_mask;

  generate
    for (way = 0; way < WAYS; way = way + 1) begin : mask
      assign write_mask[way*ENTRY_BITS +: ENTRY_BITS] = {ENTRY_BITS{write_way[way]}};
    end

    for (macro = 0; macro < 8; macro = macro + 1) begin : macros
      hme_sram_128x64 u_sram (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data[64*macro +: 64]),
        .write_enable  (write_macro[macro]),
        .write_address (write_address),
        .write_data    (write_data[64*macro +: 64]),
        .write_mask    (write_mask[64*macro +: 64])
      );
    end
  endgenerate

endmodule
