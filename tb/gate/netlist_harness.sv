// ============================================================================
// netlist_harness.sv   Top testbench runs on the final netlist
// ============================================================================

`timescale 1ns/1ps

module netlist_harness;

  // ==========================================================================
  // Ring responses
  // ==========================================================================

  // Responses to STATUS reads are printed when their value changes, and
  // every response to a BIST write, so that the report can show the refusal
  // and the pass.
  logic [31:0] last_status = 32'hFFFF_FFFF;

  always @(posedge hme_tb.ring_clk) begin
    if (hme_tb.ring_out_valid === 1'b1 && hme_tb.ring_out_ready === 1'b1 &&
        hme_tb.ring_out_data[47] === 1'b1) begin
      if (hme_tb.ring_out_data[44] === 1'b0 && hme_tb.ring_out_data[39:32] === 8'h05 &&
          hme_tb.ring_out_data[31:0] !== last_status) begin
        last_status = hme_tb.ring_out_data[31:0];
        $display("RING status %03h at core cycle %0d", last_status[8:0], hme_tb.core_cycle);
      end
      if (hme_tb.ring_out_data[44] === 1'b1 && hme_tb.ring_out_data[39:32] === 8'h06)
        $display("RING bist_write status %0d at core cycle %0d", hme_tb.ring_out_data[46:45],
                 hme_tb.core_cycle);
    end
  end

  // ==========================================================================
  // Activity window
  // ==========================================================================

  // With +vcd=FILE every net of the device is dumped from core cycle
  // +window_start for +window_cycles cycles.
  string vcd_file      = "";
  int    window_start  = 0;
  int    window_cycles = 0;
  bit    in_window     = 1'b0;
  int    window_lanes  = 0;
  int    window_blocks = 0;
  int    window_beats  = 0;
  int    window_results = 0;

  // Traffic inside the window, to show that it is steady
  always @(posedge hme_tb.core_clk) begin
    if (in_window) begin
      if (hme_tb.probe_valid === 1'b1 && hme_tb.probe_ready === 1'b1)
        window_lanes += $countones(hme_tb.probe_lane_valid);
      if (hme_tb.recon_valid === 1'b1 && hme_tb.recon_ready === 1'b1)
        window_blocks++;
      if (hme_tb.ref_in_valid === 1'b1)
        window_beats++;
      window_results += $countones(hme_tb.result_valid & hme_tb.result_ready);
    end
  end

  initial begin
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      void'($value$plusargs("window_start=%d", window_start));
      void'($value$plusargs("window_cycles=%d", window_cycles));
      wait (hme_tb.core_cycle >= window_start);
      @(posedge hme_tb.core_clk);
      $display("WINDOW start %0.3f ns core cycle %0d", $realtime, hme_tb.core_cycle);
      $dumpfile(vcd_file);
      $dumpvars(0, hme_tb.dut);
      in_window = 1'b1;
      wait (hme_tb.core_cycle >= window_start + window_cycles);
      @(posedge hme_tb.core_clk);
      $dumpoff;
      in_window = 1'b0;
      $display("WINDOW end %0.3f ns core cycle %0d", $realtime, hme_tb.core_cycle);
      $display("WINDOW traffic lanes %0d blocks %0d reference_beats %0d results %0d",
               window_lanes, window_blocks, window_beats, window_results);
    end
  end

endmodule
