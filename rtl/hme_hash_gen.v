// ============================================================================
// hme_hash_gen.v   Recon input, CRC-32C and insert dispatch
// ============================================================================

module hme_hash_gen #(
    parameter TAG_BITS = 14
) (
    input  wire                clk,
    input  wire                reset_n,
    input  wire                gate_reset_n,
    input  wire                test_mode,

    input  wire                recon_valid,
    output wire                recon_ready,
    input  wire [511:0]        recon_data,
    input  wire [8:0]          recon_x,
    input  wire [8:0]          recon_y,
    input  wire [7:0]          recon_cu,
    input  wire                recon_last,
    input  wire                recon_start,

    input  wire                recon_open,
    input  wire                clear_request,
    input  wire                start_allowed_valid,
    input  wire [7:0]          start_allowed_cu,
    input  wire                start_unlimited,
    input  wire                clear_front_unknown,
    input  wire [7:0]          clear_cu,

    output reg                 recon_accepted,
    output wire                dispatch_last,
    output wire [7:0]          dispatch_cu_plus_one,
    output wire                busy,

    output reg  [7:0]          ins_valid,
    output reg                 ins_clear,
    output reg  [6:0]          ins_bucket,
    output reg  [TAG_BITS-1:0] ins_tag,
    output reg  [8:0]          ins_x,
    output reg  [8:0]          ins_y
);

    // ========================================================================
    // CRC-32C constants
    // ========================================================================

    localparam [31:0] CRC_POLY    = 32'h82F63B78;
    localparam        CHUNKS      = 8;
    localparam        CHUNK_BITS  = 512 / CHUNKS;
    localparam        BLOCK_BITS  = 540;
    localparam        HASH_BITS   = 10 + TAG_BITS;

    // Data bits enter the reflected CRC from bit 0 up, so the contribution of
    // data bit p is the polynomial advanced through the 511 - p bits after it.
    function [CHUNK_BITS-1:0] crc_mask;
        input integer chunk;
        input integer hash_bit;
        integer       position;
        reg   [31:0]  column;
        begin
            crc_mask = {CHUNK_BITS{1'b0}};
            column = CRC_POLY;
            for (position = 511; position >= 0; position = position - 1) begin
                if (position >= chunk * CHUNK_BITS && position < (chunk + 1) * CHUNK_BITS)
                    crc_mask[position - chunk * CHUNK_BITS] = column[hash_bit];
                column = {1'b0, column[31:1]} ^ (column[0] ? CRC_POLY : 32'd0);
            end
        end
    endfunction

    // Initial value advanced through the block, with the final inversion
    function [31:0] crc_offset;
        input integer block_bits;
        integer       position;
        reg   [31:0]  state;
        begin
            state = 32'hFFFFFFFF;
            for (position = 0; position < block_bits; position = position + 1)
                state = {1'b0, state[31:1]} ^ (state[0] ? CRC_POLY : 32'd0);
            crc_offset = ~state;
        end
    endfunction

    localparam [31:0] CRC_OFFSET = crc_offset(512);

    // ========================================================================
    // Recon input register with skid
    // ========================================================================

    wire [BLOCK_BITS-1:0] port_block = {recon_start, recon_last, recon_cu, recon_y, recon_x, recon_data};

    reg                   skid_valid;
    reg  [BLOCK_BITS-1:0] skid_block;
    reg                   input_valid;
    reg  [BLOCK_BITS-1:0] input_block;

    wire                  input_start = input_block[539];
    wire                  input_last  = input_block[538];
    wire [7:0]            input_cu    = input_block[537:530];
    wire [8:0]            input_y     = input_block[529:521];
    wire [8:0]            input_x     = input_block[520:512];
    wire [511:0]          input_data  = input_block[511:0];

    // A start block waits for the sequencer's limit to reach its CU. With no
    // bundle accepted since the core reset, its start bundle came before the
    // reset, and no clear of that bundle is still to come.
    wire [7:0] allowed_distance = start_allowed_cu - input_cu;
    wire       start_permitted  = start_unlimited | (start_allowed_valid & ~allowed_distance[7]);
    wire       start_waiting    = input_start & ~start_permitted;

    // A start block that finds inserts dispatched since the last clear sends
    // a clear of its own first. After a core reset these can be blocks of the
    // old frame that followed the only clear. The start bundle's clear comes
    // between them in normal operation, so this clear is then never sent.
    reg        table_used;
    wire       start_clear   = input_valid & input_start & start_permitted & table_used;
    wire       input_held    = input_start & (~start_permitted | table_used);
    wire       input_advance = input_valid & ~clear_request & ~input_held;
    wire       input_take    = ~input_valid | input_advance;

    // Nothing is taken behind a start block, so a held one never traps a later block in the skid.
    wire recon_allowed = recon_open & ~skid_valid & ~(input_valid & input_start);

    assign recon_ready = gate_reset_n & recon_allowed;

    // The clock gates load data registers only, so they leave the reset out.
    wire accept     = recon_valid & recon_ready;
    wire offered    = recon_valid & recon_allowed;
    wire skid_load  = offered & ~input_take;
    wire input_load = input_take & (skid_valid | offered);

    // The next skid state is a kept net, so the reset is its last gate.
    (* keep *) wire skid_valid_next = ~input_take & (accept | skid_valid);

    always @(posedge clk) begin
        if (!reset_n)
            skid_valid <= 1'b0;
        else
            skid_valid <= skid_valid_next;
    end

    always @(posedge clk) begin
        if (!reset_n)
            input_valid <= 1'b0;
        else if (input_take)
            input_valid <= skid_valid | accept;
    end

    always @(posedge clk) begin
        if (!reset_n)
            recon_accepted <= 1'b0;
        else
            recon_accepted <= accept;
    end

    wire skid_clk;
    wire input_clk;

    hme_clock_gate u_skid_clock_gate (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (test_mode),
        .gated_clk   (skid_clk)
    );

    hme_clock_gate u_input_clock_gate (
        .clk         (clk),
        .enable      (input_load),
        .test_enable (test_mode),
        .gated_clk   (input_clk)
    );

    always @(posedge skid_clk) begin
        skid_block <= port_block;
    end

    always @(posedge input_clk) begin
        input_block <= skid_valid ? skid_block : port_block;
    end

    // ========================================================================
    // CRC stage 1: one partial remainder per chunk
    // ========================================================================

    // Hash bits above the tag select nothing, so they are not formed.
    wire [CHUNKS*HASH_BITS-1:0] partial_next;

    genvar chunk;
    genvar hash_bit;
    generate
        for (chunk = 0; chunk < CHUNKS; chunk = chunk + 1) begin : gen_chunk
            for (hash_bit = 0; hash_bit < HASH_BITS; hash_bit = hash_bit + 1) begin : gen_bit
                localparam [CHUNK_BITS-1:0] MASK = crc_mask(chunk, hash_bit);
                assign partial_next[HASH_BITS*chunk+hash_bit] = ^(input_data[chunk*CHUNK_BITS +: CHUNK_BITS] & MASK);
            end
        end
    endgenerate

    reg                         crc_valid;
    reg                         crc_clear;
    reg  [CHUNKS*HASH_BITS-1:0] crc_partial;
    reg  [8:0]                  crc_x;
    reg  [8:0]                  crc_y;
    reg  [7:0]                  crc_cu_plus_one;
    reg                         crc_last;
    reg                         crc_stale;

    // The clear takes the slot of the input block, which holds for that cycle.
    always @(posedge clk) begin
        if (!reset_n) begin
            crc_valid <= 1'b0;
            crc_clear <= 1'b0;
        end else begin
            crc_valid <= clear_request | start_clear | input_advance;
            crc_clear <= clear_request | start_clear;
        end
    end

    // Old frame after a clear against an unknown front
    // Blocks of CUs before the clear's CU that follow such a clear belong to
    // the old frame, and are dispatched for the front but not inserted. The
    // first block of a later CU ends the window, as no old block can follow.
    reg        stale_open;
    reg  [7:0] stale_cu;

    wire [7:0] stale_distance = stale_cu - 8'd1 - input_cu;
    wire       input_stale    = stale_open & ~stale_distance[7];

    always @(posedge clk) begin
        if (!reset_n) begin
            stale_open <= 1'b0;
            stale_cu   <= 8'd0;
        end else if (clear_request) begin
            stale_open <= clear_front_unknown;
            stale_cu   <= clear_cu;
        end else if (input_advance & ~input_stale) begin
            stale_open <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!reset_n)
            table_used <= 1'b0;
        else if (clear_request | start_clear)
            table_used <= 1'b0;
        else if (input_advance)
            table_used <= 1'b1;
    end

    wire crc_clk;

    hme_clock_gate u_crc_clock_gate (
        .clk         (clk),
        .enable      (input_advance),
        .test_enable (test_mode),
        .gated_clk   (crc_clk)
    );

    always @(posedge crc_clk) begin
        crc_partial     <= partial_next;
        crc_x           <= input_x;
        crc_y           <= input_y;
        crc_cu_plus_one <= input_cu + 8'd1;
        crc_last        <= input_last;
        crc_stale       <= input_stale;
    end

    // ========================================================================
    // CRC stage 2 and dispatch register
    // ========================================================================

    reg  [HASH_BITS-1:0] hash;
    integer              part;

    always @* begin
        hash = CRC_OFFSET[HASH_BITS-1:0];
        for (part = 0; part < CHUNKS; part = part + 1)
            hash = hash ^ crc_partial[part*HASH_BITS +: HASH_BITS];
    end

    wire                 crc_insert = crc_valid & ~crc_clear;
    wire                 crc_table  = crc_insert & ~crc_stale;

    integer bank;

    always @(posedge clk) begin
        if (!reset_n) begin
            ins_valid <= 8'd0;
            ins_clear <= 1'b0;
        end else begin
            for (bank = 0; bank < 8; bank = bank + 1)
                ins_valid[bank] <= crc_table & (hash[2:0] == bank[2:0]);
            ins_clear <= crc_valid & crc_clear;
        end
    end

    wire dispatch_clk;

    hme_clock_gate u_dispatch_clock_gate (
        .clk         (clk),
        .enable      (crc_insert),
        .test_enable (test_mode),
        .gated_clk   (dispatch_clk)
    );

    always @(posedge dispatch_clk) begin
        ins_bucket <= hash[9:3];
        ins_tag    <= hash[10 +: TAG_BITS];
        ins_x      <= crc_x;
        ins_y      <= crc_y;
    end

    // ========================================================================
    // Front update and busy
    // ========================================================================

    // The front is kept plus one, so the CU comes plus one too.
    assign dispatch_last        = crc_insert & crc_last;
    assign dispatch_cu_plus_one = crc_cu_plus_one;

    assign busy = skid_valid | (input_valid & ~start_waiting) | crc_valid | (|ins_valid) | ins_clear;

endmodule
