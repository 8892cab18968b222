// Event buffer whose head is a register, with a small circular store behind it.
module npu_head_buffer #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4       // head register and store together
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  localparam int STORE_DEPTH = DEPTH - 1;
  localparam int POINTER_BITS = (STORE_DEPTH > 1) ? $clog2(STORE_DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(STORE_DEPTH + 1);

  logic [WIDTH-1:0]        store [STORE_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    stored;
  logic                    refill;
  logic                    fill;
  logic [WIDTH-1:0]        refill_data;
  logic [WIDTH-1:0]        head_data_pop;
  logic [WIDTH-1:0]        head_data_hold;
  logic [POINTER_BITS-1:0] read_pointer_pop;
  logic [POINTER_BITS-1:0] read_pointer_hold;
  logic [COUNT_BITS-1:0]   count_pop;
  logic [COUNT_BITS-1:0]   count_hold;

  function automatic logic [POINTER_BITS-1:0] following(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(STORE_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // STORE
  // Every event is written into the store, also one that goes straight on to the head,
  // which then skips it. Store writes therefore never wait for the late pop.
  assign stored = count != '0;

  always_ff @(posedge clk) begin
    if (write_valid) begin
      store[write_pointer] <= write_data;
    end
  end

  // NEXT HEAD
  // Both outcomes of the cycle are worked out from registers and the write port, and pop
  // only selects between them at the flops. The head is never empty while the store holds
  // an event, so an empty head can take only the write port, and the two outcomes agree
  // then. pop may therefore be high with an empty head.
  assign refill = stored | write_valid;
  assign refill_data = stored ? store[read_pointer] : write_data;
  assign fill = ~head_valid & write_valid;

  assign read_pointer_pop = refill ? following(read_pointer) : read_pointer;
  assign read_pointer_hold = fill ? following(read_pointer) : read_pointer;
  assign count_pop = (stored & ~write_valid) ? count - 1'b1 : count;
  assign count_hold = (head_valid & write_valid) ? count + 1'b1 : count;

  // The head data loads only when the head takes an event, and keeps the last one while
  // the head is empty. Reset is applied in both outcomes, so that pop still only selects
  // at the flops.
  assign head_data_pop = !rst_n ? '0 : refill ? refill_data : head_data;
  assign head_data_hold = !rst_n ? '0 : fill ? write_data : head_data;

  // HEAD AND POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (pop) begin
      head_valid <= refill;
    end else begin
      head_valid <= head_valid | write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      head_data <= head_data_pop;
    end else begin
      head_data <= head_data_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write_valid) begin
        write_pointer <= following(write_pointer);
      end
      if (pop) begin
        read_pointer <= read_pointer_pop;
        count <= count_pop;
      end else begin
        read_pointer <= read_pointer_hold;
        count <= count_hold;
      end
    end
  end

endmodule
