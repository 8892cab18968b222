// AHB-Lite slave of the engine, taking one transfer at a time.
module npu_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        ahb_hsel,
  input  logic [20:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        xfer_valid,
  output logic [2:0]  xfer_window,
  output logic [15:0] xfer_word,
  output logic        xfer_write,
  input  logic        xfer_done,
  input  logic        xfer_error,
  input  logic [31:0] xfer_rdata
);

  // The state code is {hreadyout, hresp}, so both outputs leave a flop.
  typedef enum logic [1:0] {
    IDLE        = 2'b10,
    DATA        = 2'b00,
    ERROR_FIRST = 2'b01,
    ERROR_LAST  = 2'b11
  } state_t;

  state_t state;
  logic   address_phase;
  logic   refused;

  // ADDRESS PHASE
  // ahb_htrans[0] is not decoded, so BUSY is taken as IDLE and SEQ as NONSEQ.
  assign address_phase = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign refused = (ahb_haddr[20:18] > 3'd4) | (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00);

  always_ff @(posedge hclk) begin
    if (address_phase) begin
      xfer_window <= ahb_haddr[20:18];
      xfer_word <= ahb_haddr[17:2];
      xfer_write <= ahb_hwrite;
    end
  end

  // DATA PHASE
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
    end else begin
      case (state)
        DATA: begin
          if (xfer_done && xfer_error) begin
            state <= ERROR_FIRST;
          end else if (xfer_done) begin
            state <= IDLE;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_LAST;
        end
        default: begin
          if (address_phase && refused) begin
            state <= ERROR_FIRST;
          end else if (address_phase) begin
            state <= DATA;
          end else begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hrdata <= '0;
    end else if (xfer_done && !xfer_error) begin
      ahb_hrdata <= xfer_rdata;
    end
  end

  assign ahb_hreadyout = state[1];
  assign ahb_hresp = state[0];
  assign xfer_valid = state == DATA;

endmodule
