// Behavioural model of the kit's fakeregfile_128x64, with the ports of its LEF and Liberty views.
module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] mem [0:127];

  // FAULT HOOKS
  // A testbench may plant one fault by hierarchical reference. Kind 0 is no fault, and the
  // model then behaves exactly as without the hooks. The fault sits in the array, so both
  // ports see it.
  localparam [3:0] NO_FAULT      = 4'd0;
  localparam [3:0] STUCK_ZERO    = 4'd1;
  localparam [3:0] STUCK_ONE     = 4'd2;
  localparam [3:0] NO_RISE       = 4'd3;  // cell can't go from 0 to 1
  localparam [3:0] NO_FALL       = 4'd4;  // cell can't go from 1 to 0
  localparam [3:0] ADDRESS       = 4'd5;  // fault_word's address reaches fault_other_word
  localparam [3:0] COUPLED_SET   = 4'd6;  // a rise of the aggressor sets the victim
  localparam [3:0] COUPLED_FLIP  = 4'd7;  // a rise of the aggressor inverts the victim
  localparam [3:0] COUPLED_STATE = 4'd8;  // the victim holds 0 while the aggressor holds 1

  reg [3:0] fault_kind = NO_FAULT;
  reg [6:0] fault_word = 7'd0;            // faulty cell or victim, or the address that goes astray
  reg [5:0] fault_bit = 6'd0;
  reg [6:0] fault_other_word = 7'd0;      // aggressor, or the word that the stray address reaches

  wire [6:0] read_row = (fault_kind == ADDRESS && raddr_in == fault_word) ? fault_other_word : raddr_in;
  wire [6:0] write_row = (fault_kind == ADDRESS && waddr_in == fault_word) ? fault_other_word : waddr_in;

  // Row that a masked write leaves behind
  function [63:0] written;
    input [6:0]  word;
    input [63:0] old_data;
    input [63:0] data;
    input [63:0] mask;
    reg   [63:0] new_data;
    begin
      new_data = (data & mask) | (old_data & ~mask);
      written = new_data;
      if (word == fault_word) begin
        case (fault_kind)
          STUCK_ZERO:    written[fault_bit] = 1'b0;
          STUCK_ONE:     written[fault_bit] = 1'b1;
          NO_RISE:       if (old_data[fault_bit] === 1'b0) written[fault_bit] = 1'b0;
          NO_FALL:       if (old_data[fault_bit] === 1'b1) written[fault_bit] = 1'b1;
          COUPLED_STATE: if (mem[fault_other_word][fault_bit] === 1'b1) written[fault_bit] = 1'b0;
        endcase
      end
    end
  endfunction

  // Row as the sense amplifiers see it
  function [63:0] sensed;
    input [6:0]  word;
    input [63:0] data;
    begin
      sensed = data;
      if (word == fault_word && fault_kind == STUCK_ZERO)
        sensed[fault_bit] = 1'b0;
      if (word == fault_word && fault_kind == STUCK_ONE)
        sensed[fault_bit] = 1'b1;
    end
  endfunction

  // A write of 1 over 0 at the aggressor cell
  function aggressor_rise;
    input [6:0]  word;
    input [63:0] old_data;
    input [63:0] data;
    input [63:0] mask;
    begin
      aggressor_rise = fault_kind >= COUPLED_SET && word == fault_other_word && word != fault_word
                       && old_data[fault_bit] === 1'b0 && data[fault_bit] === 1'b1 && mask[fault_bit] === 1'b1;
    end
  endfunction

  // A read in the same cycle as a write to the same row returns the old row.
  // Without a read the output holds its last value.
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= sensed(read_row, mem[read_row]);
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[write_row] <= written(write_row, mem[write_row], wdata_in, wmask_in);
      if (aggressor_rise(write_row, mem[write_row], wdata_in, wmask_in)) begin
        if (fault_kind == COUPLED_SET)
          mem[fault_word][fault_bit] <= 1'b1;
        if (fault_kind == COUPLED_FLIP)
          mem[fault_word][fault_bit] <= ~mem[fault_word][fault_bit];
        if (fault_kind == COUPLED_STATE)
          mem[fault_word][fault_bit] <= 1'b0;
      end
    end
  end

endmodule
