// Top-level testbench run inside a harness that counts the delta emitters' refused flushes.
`timescale 1ns/1ps

module flush_case_tb;
  import npu_pkg::*;

  localparam int TILES = 4;
  localparam int COMPARE_DEPTH = 6;              // cycles from a flush's issue to its compare
  localparam int CASES_SHOWN = 4;                // printed cases per tile
  localparam string NAMES [TILES] = '{"NW", "NE", "SW", "SE"};

  exedra_npu_tb bench ();

  // EMITTER STATE
  // A flush is refused when it reaches the compare with both records taken.
  logic [TILES-1:0] refused;
  logic [TILES-1:0] record_free;
  logic [TILES-1:0] clock_active;

  assign refused[0] = bench.dut.u_tile_nw.u_emitter.p6_kind == OP_FLUSH && !bench.dut.u_tile_nw.u_emitter.record_free;
  assign refused[1] = bench.dut.u_tile_ne.u_emitter.p6_kind == OP_FLUSH && !bench.dut.u_tile_ne.u_emitter.record_free;
  assign refused[2] = bench.dut.u_tile_sw.u_emitter.p6_kind == OP_FLUSH && !bench.dut.u_tile_sw.u_emitter.record_free;
  assign refused[3] = bench.dut.u_tile_se.u_emitter.p6_kind == OP_FLUSH && !bench.dut.u_tile_se.u_emitter.record_free;
  assign record_free[0] = bench.dut.u_tile_nw.u_emitter.record_free;
  assign record_free[1] = bench.dut.u_tile_ne.u_emitter.record_free;
  assign record_free[2] = bench.dut.u_tile_sw.u_emitter.record_free;
  assign record_free[3] = bench.dut.u_tile_se.u_emitter.record_free;
  assign clock_active[0] = bench.dut.u_tile_nw.clock_active;
  assign clock_active[1] = bench.dut.u_tile_ne.clock_active;
  assign clock_active[2] = bench.dut.u_tile_sw.clock_active;
  assign clock_active[3] = bench.dut.u_tile_se.clock_active;

  // COUNT
  // The case is a refused flush followed, within the cycles in which the operations issued
  // after it reach the compare, by a record that frees. A second copy of the flush in that
  // span would find the record. Values are taken at the falling edge, where they are settled,
  // and a cycle counts only if the tile's gated clock ends it.
  int refusals [TILES];
  int cases [TILES];
  int window [TILES];

  initial begin
    for (int tile = 0; tile < TILES; tile++) begin
      refusals[tile] = 0;
      cases[tile] = 0;
      window[tile] = 0;
    end
  end

  always @(negedge bench.core_clk) begin
    for (int tile = 0; tile < TILES; tile++) begin
      if (clock_active[tile] === 1'b1) begin
        if (window[tile] > 0 && record_free[tile] === 1'b1) begin
          cases[tile]++;
          if (cases[tile] <= CASES_SHOWN)
            $display("FLUSH CASE %s at %0.3f ns, a record free %0d cycles after the refusal", NAMES[tile], $realtime,
                     COMPARE_DEPTH + 1 - window[tile]);
          window[tile] = 0;
        end else if (window[tile] > 0) begin
          window[tile]--;
        end
        if (refused[tile] === 1'b1) begin
          refusals[tile]++;
          window[tile] = COMPARE_DEPTH;
        end
      end
    end
  end

  // VERDICT
  final begin
    int total;
    total = 0;
    for (int tile = 0; tile < TILES; tile++)
      total += cases[tile];
    $display("FLUSH CASE refused flushes NW %0d NE %0d SW %0d SE %0d", refusals[0], refusals[1], refusals[2],
             refusals[3]);
    $display("FLUSH CASE a record freed after the refusal NW %0d NE %0d SW %0d SE %0d", cases[0], cases[1], cases[2],
             cases[3]);
    if (total == 0)
      $display("FLUSH CASE FAIL: no refused flush was followed by a free record");
    else
      $display("FLUSH CASE PASS");
  end

endmodule
