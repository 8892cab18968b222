// Behavioural model of the kit's fakeram_256x128; a write replaces the row.
module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  reg [127:0] mem [0:255];

  // FAULT HOOKS
  // A testbench may plant one fault by hierarchical reference. Kind 0 is no fault, and the
  // model then behaves exactly as without the hooks.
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
  reg [7:0] fault_word = 8'd0;            // faulty cell or victim, or the address that goes astray
  reg [6:0] fault_bit = 7'd0;
  reg [7:0] fault_other_word = 8'd0;      // aggressor, or the word that the stray address reaches

  wire [7:0] row = (fault_kind == ADDRESS && addr_in == fault_word) ? fault_other_word : addr_in;

  // Row that a write leaves behind
  function [127:0] written;
    input [7:0]   word;
    input [127:0] old_data;
    input [127:0] new_data;
    begin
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
  function [127:0] sensed;
    input [7:0]   word;
    input [127:0] data;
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
    input [7:0]   word;
    input [127:0] old_data;
    input [127:0] new_data;
    begin
      aggressor_rise = fault_kind >= COUPLED_SET && word == fault_other_word && word != fault_word
                       && old_data[fault_bit] === 1'b0 && new_data[fault_bit] === 1'b1;
    end
  endfunction

  // A write cycle also reads the old row. Without chip enable the output holds.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[row] <= written(row, mem[row], wd_in);
        if (aggressor_rise(row, mem[row], wd_in)) begin
          if (fault_kind == COUPLED_SET)
            mem[fault_word][fault_bit] <= 1'b1;
          if (fault_kind == COUPLED_FLIP)
            mem[fault_word][fault_bit] <= ~mem[fault_word][fault_bit];
          if (fault_kind == COUPLED_STATE)
            mem[fault_word][fault_bit] <= 1'b0;
        end
      end
      rd_out <= sensed(row, mem[row]);
    end
  end

endmodule
