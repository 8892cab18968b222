// Activity window and tile load for the power estimate.
module power_window;

  localparam int TILES = 4;

  int first_event = -1;
  int last_event = -1;
  real start_ns = -1.0;
  real end_ns = -1.0;
  bit opened;
  bit closed;
  int cycles;
  int busy [TILES];
  int inputs [TILES];

  // The tile ports exist by name in the RTL top and in its final netlist alike.
  wire [TILES-1:0] tile_idle = {exedra_npu_tb.dut.u_tile_se.tile_idle, exedra_npu_tb.dut.u_tile_sw.tile_idle,
                                exedra_npu_tb.dut.u_tile_ne.tile_idle, exedra_npu_tb.dut.u_tile_nw.tile_idle};
  wire [TILES-1:0] lin_valid = {exedra_npu_tb.dut.u_tile_se.lin_valid, exedra_npu_tb.dut.u_tile_sw.lin_valid,
                                exedra_npu_tb.dut.u_tile_ne.lin_valid, exedra_npu_tb.dut.u_tile_nw.lin_valid};

  initial begin
    void'($value$plusargs("window_first_event=%d", first_event));
    void'($value$plusargs("window_last_event=%d", last_event));
    void'($value$plusargs("window_start_ns=%f", start_ns));
    void'($value$plusargs("window_end_ns=%f", end_ns));
  end

  // WINDOW
  // The window opens and closes on a rising core clock edge, so that it spans
  // whole cycles. The simulator starts its activity file at the opening time
  // given to it, and a run with +window_finish ends with the window.
  always @(posedge exedra_npu_tb.core_clk) begin
    if (!opened && (first_event >= 0 ? exedra_npu_tb.in_taken >= first_event
                                     : start_ns >= 0.0 && $realtime >= start_ns)) begin
      opened = 1'b1;
      $display("WINDOW open_ns %0.3f", $realtime);
    end else if (opened && !closed && (last_event >= 0 ? exedra_npu_tb.in_taken >= last_event
                                                        : $realtime >= end_ns)) begin
      closed = 1'b1;
      $display("WINDOW close_ns %0.3f", $realtime);
      $display("WINDOW cycles %0d", cycles);
      for (int tile = 0; tile < TILES; tile++)
        $display("WINDOW tile %0d busy %0d inputs %0d", tile, busy[tile], inputs[tile]);
      if ($test$plusargs("window_finish"))
        $finish;
    end

    // TILE LOAD
    if (opened && !closed) begin
      cycles++;
      for (int tile = 0; tile < TILES; tile++) begin
        busy[tile] += int'(!tile_idle[tile]);
        inputs[tile] += int'(lin_valid[tile]);
      end
    end
  end

endmodule

bind exedra_npu_tb power_window u_power_window ();
