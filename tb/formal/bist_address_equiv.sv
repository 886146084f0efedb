// ============================================================================
// bist_address_equiv.sv   Bucket table against its uncleared BIST address
// ============================================================================

module bist_address_equiv (
    input wire         clk,
    input wire         reset,
    input wire         insert_valid,
    input wire         insert_clear,
    input wire [6:0]   insert_bucket,
    input wire [13:0]  insert_tag,
    input wire [8:0]   insert_x,
    input wire [8:0]   insert_y,
    input wire         probe_valid,
    input wire [6:0]   probe_bucket,
    input wire         bist_start,
    input wire [511:0] read_data
);

    // ========================================================================
    // Original and mutated copies
    // ========================================================================

    wire [3:0]   original_probe_pointer;
    wire         original_probe_full;
    wire         original_write_valid;
    wire [6:0]   original_write_address;
    wire [31:0]  original_write_entry;
    wire [15:0]  original_write_way;
    wire [511:0] original_read_data;
    wire         original_bist_done;
    wire         original_bist_fail;

    wire [3:0]   mutant_probe_pointer;
    wire         mutant_probe_full;
    wire         mutant_write_valid;
    wire [6:0]   mutant_write_address;
    wire [31:0]  mutant_write_entry;
    wire [15:0]  mutant_write_way;
    wire [511:0] mutant_read_data;
    wire         mutant_bist_done;
    wire         mutant_bist_fail;

    hme_bucket_table u_original (
        .clk (clk), .reset (reset),
        .insert_valid (insert_valid), .insert_clear (insert_clear),
        .insert_bucket (insert_bucket), .insert_tag (insert_tag),
        .insert_x (insert_x), .insert_y (insert_y),
        .probe_valid (probe_valid), .probe_bucket (probe_bucket),
        .probe_pointer (original_probe_pointer), .probe_full (original_probe_full),
        .write_valid (original_write_valid), .write_address (original_write_address),
        .write_entry (original_write_entry), .write_way (original_write_way),
        .read_data (original_read_data), .bist_start (bist_start),
        .bist_done (original_bist_done), .bist_fail (original_bist_fail)
    );

    hme_bucket_table_mutant u_mutant (
        .clk (clk), .reset (reset),
        .insert_valid (insert_valid), .insert_clear (insert_clear),
        .insert_bucket (insert_bucket), .insert_tag (insert_tag),
        .insert_x (insert_x), .insert_y (insert_y),
        .probe_valid (probe_valid), .probe_bucket (probe_bucket),
        .probe_pointer (mutant_probe_pointer), .probe_full (mutant_probe_full),
        .write_valid (mutant_write_valid), .write_address (mutant_write_address),
        .write_entry (mutant_write_entry), .write_way (mutant_write_way),
        .read_data (mutant_read_data), .bist_start (bist_start),
        .bist_done (mutant_bist_done), .bist_fail (mutant_bist_fail)
    );

    // ========================================================================
    // Ports and macro pins
    // ========================================================================

    // Reset in the first cycle, every input free after it
    reg initial_cycle = 1'b1;

    always @(posedge clk)
        initial_cycle <= 1'b0;

    always @(*)
        if (initial_cycle)
            assume (reset);

    // The write register has no reset and is undefined until the first
    // write, which write_valid shows one cycle later.
    reg written = 1'b0;

    always @(posedge clk)
        if (!initial_cycle && original_write_valid)
            written <= 1'b1;

    wire write_defined = written || original_write_valid;

    always @(*) begin
        if (!initial_cycle) begin
            assert (original_probe_pointer == mutant_probe_pointer);
            assert (original_probe_full == mutant_probe_full);
            assert (original_write_valid == mutant_write_valid);
            assert (original_bist_done == mutant_bist_done);
            assert (original_bist_fail == mutant_bist_fail);
            assert (original_read_data == mutant_read_data);

            assert (u_original.read_enable == u_mutant.read_enable);
            assert (u_original.read_address == u_mutant.read_address);
            assert (u_original.write_macro == u_mutant.write_macro);

            if (write_defined) begin
                assert (original_write_address == mutant_write_address);
                assert (original_write_entry == mutant_write_entry);
                assert (original_write_way == mutant_write_way);
            end
        end
    end

`ifndef PORTS_ONLY
    // ========================================================================
    // Induction lemmas
    // ========================================================================

    // bist_expect has no reset and is read only with bist_check.
    always @(*) begin
        if (!initial_cycle) begin
            assert (u_original.bist_running == u_mutant.bist_running);
            assert (u_original.bist_element == u_mutant.bist_element);
            assert (u_original.bist_phase == u_mutant.bist_phase);
            assert (u_original.bist_finish == u_mutant.bist_finish);
            assert (u_original.bist_settle == u_mutant.bist_settle);
            assert (u_original.bist_check == u_mutant.bist_check);
            assert (u_original.bist_mismatch == u_mutant.bist_mismatch);

            if (u_original.bist_running)
                assert (u_original.bist_address == u_mutant.bist_address);
            if (u_original.bist_check)
                assert (u_original.bist_expect == u_mutant.bist_expect);
        end
    end

    genvar bucket;
    generate
        for (bucket = 0; bucket < 128; bucket = bucket + 1) begin : fill
            always @(*)
                if (!initial_cycle)
                    assert (u_original.buckets[bucket].state == u_mutant.buckets[bucket].state);
        end
    endgenerate
`endif

endmodule
