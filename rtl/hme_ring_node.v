// ============================================================================
// hme_ring_node.v   CSR ring node and ring side of the crossings
// ============================================================================

module hme_ring_node (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        gate_reset_n,
    input  wire        core_reset_n,

    input  wire        ring_in_valid,
    output wire        ring_in_ready,
    input  wire [47:0] ring_in_data,
    output wire        ring_out_valid,
    input  wire        ring_out_ready,
    output reg  [47:0] ring_out_data,

    output reg         settings_request,
    output reg         settings_enable,
    output reg  [9:0]  settings_tile_x0,
    output reg  [9:0]  settings_tile_x1,
    output reg  [9:0]  settings_tile_y0,
    output reg  [9:0]  settings_tile_y1,
    output reg         settings_sb128,
    input  wire        settings_ack,
    output reg         bist_request,
    output reg         snapshot_request,
    input  wire        snapshot_ack,
    input  wire [31:0] snapshot_probes,
    input  wire [31:0] snapshot_inserts,
    input  wire [31:0] snapshot_results,
    input  wire [5:0]  core_status
);

    // ========================================================================
    // Register map
    // ========================================================================

    localparam [7:0]  ADDR_ID      = 8'h00;
    localparam [7:0]  ADDR_CTRL    = 8'h01;
    localparam [7:0]  ADDR_TILE_X  = 8'h02;
    localparam [7:0]  ADDR_TILE_Y  = 8'h03;
    localparam [7:0]  ADDR_SB      = 8'h04;
    localparam [7:0]  ADDR_STATUS  = 8'h05;
    localparam [7:0]  ADDR_BIST    = 8'h06;
    localparam [7:0]  ADDR_SNAP    = 8'h07;
    localparam [7:0]  ADDR_PROBES  = 8'h08;
    localparam [7:0]  ADDR_INSERTS = 8'h09;
    localparam [7:0]  ADDR_RESULTS = 8'h0A;

    localparam [31:0] ID_VALUE     = 32'h484D4501;

    localparam [1:0]  STATUS_DONE    = 2'd0;
    localparam [1:0]  STATUS_REFUSED = 2'd1;
    localparam [1:0]  STATUS_BAD     = 2'd2;

    // ========================================================================
    // Crossings from the core
    // ========================================================================

    wire       settings_ack_synced;
    wire       snapshot_ack_synced;
    wire [5:0] status_synced;

    hme_sync u_settings_ack_sync (
        .clk (clk),
        .d   (settings_ack),
        .q   (settings_ack_synced)
    );

    hme_sync u_snapshot_ack_sync (
        .clk (clk),
        .d   (snapshot_ack),
        .q   (snapshot_ack_synced)
    );

    hme_sync #(
        .WIDTH (6)
    ) u_status_sync (
        .clk (clk),
        .d   (core_status),
        .q   (status_synced)
    );

    wire receiver_hold  = ~reset_n | ~core_reset_n;
    wire core_in_reset  = ~core_reset_n;

    reg  settings_ack_seen;
    reg  snapshot_ack_seen;
    reg  core_reset_seen;

    always @(posedge clk) begin
        settings_ack_seen <= settings_ack_synced;
        snapshot_ack_seen <= snapshot_ack_synced;
        core_reset_seen   <= core_reset_n;
    end

    wire settings_acked   = (settings_ack_synced ^ settings_ack_seen) & ~receiver_hold;
    wire snapshot_acked   = (snapshot_ack_synced ^ snapshot_ack_seen) & ~receiver_hold;
    wire core_reset_ended = core_reset_n & ~core_reset_seen & reset_n;

    // ========================================================================
    // Packet registers
    // ========================================================================

    reg         in_valid;
    reg  [47:0] in_packet;
    reg         out_valid;

    wire out_take   = ~out_valid | ring_out_ready;
    wire in_advance = in_valid & out_take;

    assign ring_in_ready  = gate_reset_n & (~in_valid | out_take);
    assign ring_out_valid = gate_reset_n & out_valid;

    wire accept = ring_in_valid & ring_in_ready;

    always @(posedge clk) begin
        if (!reset_n)
            in_valid <= 1'b0;
        else if (accept)
            in_valid <= 1'b1;
        else if (in_advance)
            in_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (accept)
            in_packet <= ring_in_data;
    end

    wire        in_response = in_packet[47];
    wire        in_write    = in_packet[44];
    wire [3:0]  in_hops     = in_packet[43:40];
    wire [7:0]  in_addr     = in_packet[39:32];
    wire [31:0] in_data     = in_packet[31:0];

    wire execute       = in_advance & ~in_response & (in_hops == 4'd0);
    wire execute_write = execute & in_write;

    // ========================================================================
    // Register access
    // ========================================================================

    reg         transfer_busy;
    reg         snapshot_busy;
    reg  [31:0] probes_copy;
    reg  [31:0] inserts_copy;
    reg  [31:0] results_copy;

    wire [31:0] status_value = {23'd0, snapshot_busy, core_in_reset, transfer_busy, status_synced};

    wire settings_address = (in_addr == ADDR_CTRL) | (in_addr == ADDR_TILE_X)
                          | (in_addr == ADDR_TILE_Y) | (in_addr == ADDR_SB);
    wire read_only        = (in_addr == ADDR_ID) | (in_addr == ADDR_STATUS) | (in_addr == ADDR_PROBES)
                          | (in_addr == ADDR_INSERTS) | (in_addr == ADDR_RESULTS);
    wire known_address    = settings_address | read_only | (in_addr == ADDR_BIST) | (in_addr == ADDR_SNAP);

    wire bist_write       = in_write & (in_addr == ADDR_BIST) & in_data[0];
    wire snapshot_write   = in_write & (in_addr == ADDR_SNAP) & in_data[0];

    reg  [31:0] read_value;
    reg  [1:0]  status;

    always @* begin
        case (in_addr)
            ADDR_ID:      read_value = ID_VALUE;
            ADDR_CTRL:    read_value = {31'd0, settings_enable};
            ADDR_TILE_X:  read_value = {6'd0, settings_tile_x1, 6'd0, settings_tile_x0};
            ADDR_TILE_Y:  read_value = {6'd0, settings_tile_y1, 6'd0, settings_tile_y0};
            ADDR_SB:      read_value = {31'd0, settings_sb128};
            ADDR_STATUS:  read_value = status_value;
            ADDR_PROBES:  read_value = probes_copy;
            ADDR_INSERTS: read_value = inserts_copy;
            ADDR_RESULTS: read_value = results_copy;
            default:      read_value = 32'd0;
        endcase
    end

    always @* begin
        if (!known_address)
            status = STATUS_BAD;
        else if (in_write & read_only)
            status = STATUS_BAD;
        else if (in_write & settings_address & transfer_busy)
            status = STATUS_REFUSED;
        else if (bist_write & core_in_reset)
            status = STATUS_REFUSED;
        else if (snapshot_write & (core_in_reset | snapshot_busy))
            status = STATUS_REFUSED;
        else
            status = STATUS_DONE;
    end

    wire        accepted_write = execute_write & (status == STATUS_DONE);
    wire [31:0] response_data  = ~known_address ? 32'd0 : (in_write ? in_data : read_value);

    // ========================================================================
    // Output register
    // ========================================================================

    always @(posedge clk) begin
        if (!reset_n)
            out_valid <= 1'b0;
        else if (in_advance)
            out_valid <= 1'b1;
        else if (ring_out_ready)
            out_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (in_advance) begin
            if (in_response)
                ring_out_data <= in_packet;
            else if (in_hops != 4'd0)
                ring_out_data <= {in_packet[47:44], in_hops - 4'd1, in_packet[39:0]};
            else
                ring_out_data <= {1'b1, status, in_write, in_hops, in_addr, response_data};
        end
    end

    // ========================================================================
    // Settings and enable transfer
    // ========================================================================

    wire settings_written = accepted_write & settings_address;

    // A write while the core is in reset only updates the copy, which is sent when it leaves reset.
    wire settings_send = (settings_written & ~core_in_reset) | core_reset_ended;

    always @(posedge clk) begin
        if (!reset_n) begin
            settings_enable  <= 1'b0;
            settings_tile_x0 <= 10'd0;
            settings_tile_x1 <= 10'd512;
            settings_tile_y0 <= 10'd0;
            settings_tile_y1 <= 10'd512;
            settings_sb128   <= 1'b0;
        end else if (settings_written) begin
            case (in_addr)
                ADDR_CTRL: begin
                    settings_enable <= in_data[0];
                end
                ADDR_TILE_X: begin
                    settings_tile_x0 <= in_data[9:0];
                    settings_tile_x1 <= in_data[25:16];
                end
                ADDR_TILE_Y: begin
                    settings_tile_y0 <= in_data[9:0];
                    settings_tile_y1 <= in_data[25:16];
                end
                default: begin
                    settings_sb128 <= in_data[0];
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            settings_request <= 1'b0;
            transfer_busy    <= 1'b0;
        end else begin
            settings_request <= settings_request ^ settings_send;
            if (core_in_reset)
                transfer_busy <= 1'b0;
            else if (settings_send)
                transfer_busy <= 1'b1;
            else if (settings_acked)
                transfer_busy <= 1'b0;
        end
    end

    // ========================================================================
    // BIST start and snapshot
    // ========================================================================

    wire snapshot_send = (accepted_write & snapshot_write) | (core_reset_ended & snapshot_busy);

    always @(posedge clk) begin
        if (!reset_n) begin
            bist_request     <= 1'b0;
            snapshot_request <= 1'b0;
            snapshot_busy    <= 1'b0;
        end else begin
            bist_request     <= bist_request ^ (accepted_write & bist_write);
            snapshot_request <= snapshot_request ^ snapshot_send;
            if (accepted_write & snapshot_write)
                snapshot_busy <= 1'b1;
            else if (snapshot_acked)
                snapshot_busy <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            probes_copy  <= 32'd0;
            inserts_copy <= 32'd0;
            results_copy <= 32'd0;
        end else if (snapshot_acked) begin
            probes_copy  <= snapshot_probes;
            inserts_copy <= snapshot_inserts;
            results_copy <= snapshot_results;
        end
    end

endmodule
