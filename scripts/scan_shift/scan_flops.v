// Models of the kit's scan flops without its primitive tables, for the scan shift simulation.
`define SCAN_FLOP(NAME, EDGE) \
module NAME (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  always @(EDGE CLK) QN <= ~(SE ? SI : D); \
endmodule

`SCAN_FLOP(SDFHx1_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFLx1_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx2_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx3_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx4_ASAP7_75t_R, negedge)
