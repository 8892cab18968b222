// Four-state reset testbench of the final npu_tile netlist: no output is unknown after rst_n.
`timescale 1ns/1ps

// Every output port is checked, bit by bit, on every core_clk cycle from the end of the
// reset hold on. The test pins (bist_mode, test_mode, scan_en) stay at 0.
module tile_reset_x_tb;

  localparam real CORE_PERIOD = 0.678;
  localparam int RESET_CYCLES = 16;              // the shortest tile reset that the spine gives
  localparam int SETTLE_CYCLES = 150;
  localparam int ACK_LIMIT = 16;
  localparam logic [15:0] STATUS_WORD = 16'h0000;

  logic        core_clk;
  logic        rst_n;
  logic        lin_valid;
  logic [31:0] lin_data;
  logic        lin_credit;
  logic        lout_valid;
  logic [31:0] lout_data;
  logic        lout_credit;
  logic        cfg_req;
  logic        cfg_we;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic        cfg_err;
  logic [31:0] cfg_rdata;
  logic        tile_idle;
  logic        bist_mode;
  logic        bist_start;
  logic        bist_done;
  logic        bist_fail;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  npu_tile dut (.*);

  // CLOCK
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  // CHECKS
  // Each output bit gets one error, at its first unknown cycle. The end gives a count for
  // each one-bit port and the unknown bits of each bus.
  bit checking;
  int checks;
  int failures;
  int unknown_cycles [string];
  string unknown_bits [string];   // bus port to the list of its unknown bits

  function automatic void note_unknown(string port, int index);
    string name;
    name = index < 0 ? port : $sformatf("%s[%0d]", port, index);
    if (!unknown_cycles.exists(name)) begin
      failures++;
      $error("%s unknown at cycle %0d after rst_n rose", name, checks);
      if (index >= 0) begin
        if (!unknown_bits.exists(port))
          unknown_bits[port] = "";
        unknown_bits[port] = $sformatf("%s %0d", unknown_bits[port], index);
      end
    end
    unknown_cycles[name]++;
  endfunction

  function automatic void sample_bit(string port, int index, logic value);
    assert (!$isunknown(value))
    else note_unknown(port, index);
  endfunction

  function automatic void sample(string name, logic value);
    sample_bit(name, -1, value);
  endfunction

  function automatic void sample_bus(string port, logic [31:0] value, int width);
    for (int index = 0; index < width; index++)
      sample_bit(port, index, value[index]);
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      sample("lin_credit", lin_credit);
      sample("lout_valid", lout_valid);
      sample_bus("lout_data", lout_data, 32);
      sample("cfg_ack", cfg_ack);
      sample("cfg_err", cfg_err);
      sample_bus("cfg_rdata", cfg_rdata, 32);
      sample("tile_idle", tile_idle);
      sample("bist_done", bist_done);
      sample("bist_fail", bist_fail);
      sample_bus("scan_out", scan_out, 16);
      checks++;
    end
  end

  // STEPS
  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // A read of the tile's STATUS word, with the request held until the cycle after the acknowledge.
  task automatic read_status();
    int waits;
    @(negedge core_clk);
    cfg_req = 1'b1;
    cfg_we = 1'b0;
    cfg_addr = STATUS_WORD;
    @(negedge core_clk);
    while (cfg_ack !== 1'b1 && waits < ACK_LIMIT) begin
      waits++;
      @(negedge core_clk);
    end
    if (cfg_ack !== 1'b1) begin
      failures++;
      $error("read of STATUS got no cfg_ack in %0d cycles", ACK_LIMIT);
    end else if ($isunknown({cfg_err, cfg_rdata})) begin
      failures++;
      $error("read of STATUS acknowledged with cfg_err %b cfg_rdata %h", cfg_err, cfg_rdata);
    end else begin
      $display("read of STATUS: cfg_err %b cfg_rdata %h after %0d cycles", cfg_err, cfg_rdata, waits + 1);
    end
    @(negedge core_clk);
    cfg_req = 1'b0;
  endtask

  // RUN
  initial begin
    rst_n = 1'b0;
    lin_valid = 1'b0;
    lin_data = '0;
    lout_credit = 1'b0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    bist_mode = 1'b0;
    bist_start = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    cycles(RESET_CYCLES);
    rst_n = 1'b1;
    checking = 1'b1;

    cycles(SETTLE_CYCLES / 2);
    read_status();
    cycles(SETTLE_CYCLES / 2);

    foreach (unknown_cycles[name])
      if (name[name.len() - 1] != "]")
        $display("%s unknown in %0d of %0d cycles", name, unknown_cycles[name], checks);
    foreach (unknown_bits[port])
      $display("%s bits unknown:%s", port, unknown_bits[port]);
    if (checks == 0) begin
      failures++;
      $error("no checks were made");
    end
    if (failures == 0)
      $display("TILE RESET X PASS: %0d cycles known", checks);
    $finish;
  end

endmodule
