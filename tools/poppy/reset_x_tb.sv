// Four-state reset testbench of exedra_npu: no output is unknown once a reset has been applied.
`timescale 1ns/1ps

// Checked bit by bit, in the clock domain that drives them:
//   core_clk  ev_in_ready, ev_out_valid, scan_out[70:0], ev_out_data with +all_outputs
//   hclk      ahb_hreadyout, ahb_hresp, scan_out[71], ahb_hrdata with +all_outputs
// Both make targets give +all_outputs. Without it only the control outputs are checked.
// The same bench runs on the RTL and on the final netlist, whose ports are the same.
// The cases (+case=NAME) all start from unknown registers and memories:
//   both        both resets released together
//   core_alone  hresetn released first, core_rst_n later, then core_rst_n again alone
//   hclk_alone  core_rst_n released first, hresetn later, then hresetn again alone
module reset_x_tb;

  localparam real CORE_PERIOD = 0.678;
  localparam real HCLK_PERIOD = 2.5;
  localparam int HOLD_HCLK_CYCLES = 6;           // both resets held this long before any check
  localparam int RESET_SEQUENCE_CYCLES = 40;     // core cycles from core_rst_n rising to a served access
  localparam int SETTLE_CORE_CYCLES = 120;       // checked after each release
  localparam int AHB_WAIT_LIMIT = 200;           // hclk cycles
  localparam logic [31:0] ID_VALUE = 32'h4E50_0001;

  logic        core_clk;
  logic        core_rst_n;
  logic        hclk;
  logic        hresetn;
  logic        ev_in_valid;
  logic        ev_in_ready;
  logic [31:0] ev_in_data;
  logic        ev_out_valid;
  logic        ev_out_ready;
  logic [31:0] ev_out_data;
  logic        ahb_hsel;
  logic [20:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        bist_mode;
  logic        test_mode;
  logic        scan_en;
  logic [71:0] scan_in;
  logic [71:0] scan_out;

  exedra_npu dut (.*);

  // The engine is the only slave, so the bus ready follows its own. An unknown HREADYOUT
  // counts as ready here to keep every input known, and the checks below catch it.
  assign ahb_hready = ahb_hreadyout !== 1'b0;

  // CLOCKS
  // hclk starts a third of a core cycle late, so that no edges of the two clocks meet.
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    hclk = 1'b0;
    #(CORE_PERIOD / 3.0);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // CHECKS
  // Each output bit gets one error, at its first unknown sample. The end gives a count for
  // each one-bit port and the unknown bits of each bus.
  bit core_checking;
  bit hclk_checking;
  int core_checks;
  int hclk_checks;
  int failures;
  int unknown_samples [string];
  string unknown_bits [string];   // bus port to the list of its unknown bits
  bit all_outputs;

  initial all_outputs = $test$plusargs("all_outputs");

  function automatic void note_unknown(string port, int index);
    string name;
    name = index < 0 ? port : $sformatf("%s[%0d]", port, index);
    if (!unknown_samples.exists(name)) begin
      failures++;
      $error("%s unknown at %0.3f ns", name, $realtime);
      if (index >= 0) begin
        if (!unknown_bits.exists(port))
          unknown_bits[port] = "";
        unknown_bits[port] = $sformatf("%s %0d", unknown_bits[port], index);
      end
    end
    unknown_samples[name]++;
  endfunction

  function automatic void sample_bit(string port, int index, logic value);
    assert (!$isunknown(value))
    else note_unknown(port, index);
  endfunction

  function automatic void sample(string name, logic value);
    sample_bit(name, -1, value);
  endfunction

  function automatic void sample_bus(string port, logic [71:0] value, int width);
    for (int index = 0; index < width; index++)
      sample_bit(port, index, value[index]);
  endfunction

  always @(negedge core_clk) begin
    if (core_checking) begin
      core_checks++;
      sample("ev_in_ready", ev_in_ready);
      sample("ev_out_valid", ev_out_valid);
      sample_bus("scan_out", scan_out, 71);
      if (all_outputs)
        sample_bus("ev_out_data", ev_out_data, 32);
    end
  end

  always @(negedge hclk) begin
    if (hclk_checking) begin
      hclk_checks++;
      sample("ahb_hreadyout", ahb_hreadyout);
      sample("ahb_hresp", ahb_hresp);
      sample_bit("scan_out", 71, scan_out[71]);
      if (all_outputs)
        sample_bus("ahb_hrdata", ahb_hrdata, 32);
    end
  end

  // STEPS
  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic hclk_cycles(int count);
    repeat (count) @(negedge hclk);
  endtask

  // core_rst_n is asserted asynchronously and released between core_clk edges.
  task automatic core_reset(logic level);
    @(negedge core_clk);
    core_rst_n = level;
  endtask

  // hresetn changes on hclk, as the system drives it.
  task automatic hclk_reset(logic level);
    @(posedge hclk);
    #(HCLK_PERIOD / 10.0);
    hresetn = level;
  endtask

  // A read of the spine's ID word. The response must end in time, and an OKAY read must
  // return the ID, which shows that the access went through and came back known.
  task automatic read_id(string when);
    int waits;
    @(negedge hclk);
    while (ahb_hreadyout !== 1'b1 && waits < AHB_WAIT_LIMIT) begin
      waits++;
      @(negedge hclk);
    end
    ahb_hsel = 1'b1;
    ahb_haddr = '0;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    @(negedge hclk);
    waits = 0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    while (ahb_hreadyout !== 1'b1 && waits < AHB_WAIT_LIMIT) begin
      waits++;
      @(negedge hclk);
    end
    if (waits >= AHB_WAIT_LIMIT) begin
      failures++;
      $error("%s: read of ID never ends", when);
    end else if (ahb_hresp === 1'b0 && ahb_hrdata !== ID_VALUE) begin
      failures++;
      $error("%s: read of ID gave %h", when, ahb_hrdata);
    end else begin
      $display("%s: read of ID ended %s after %0d wait states", when,
               ahb_hresp === 1'b0 ? "OKAY" : "ERROR", waits);
    end
  endtask

  // CASES
  string test_case;

  initial begin
    if (!$value$plusargs("case=%s", test_case)) begin
      $error("no +case given");
      $finish;
    end

    core_rst_n = 1'b0;
    hresetn = 1'b0;
    ev_in_valid = 1'b0;
    ev_in_data = '0;
    ev_out_ready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    bist_mode = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    hclk_cycles(HOLD_HCLK_CYCLES);
    core_checking = 1'b1;
    hclk_checking = 1'b1;

    case (test_case)
      "both": begin
        core_reset(1'b1);
        hclk_reset(1'b1);
        core_cycles(RESET_SEQUENCE_CYCLES);
        read_id("after both resets");
        core_cycles(SETTLE_CORE_CYCLES);
      end

      "core_alone": begin
        hclk_reset(1'b1);
        hclk_cycles(HOLD_HCLK_CYCLES);
        read_id("core domain in reset");
        core_reset(1'b1);
        core_cycles(RESET_SEQUENCE_CYCLES);
        read_id("after core_rst_n alone");
        core_cycles(SETTLE_CORE_CYCLES);
        core_reset(1'b0);
        hclk_cycles(HOLD_HCLK_CYCLES);
        core_reset(1'b1);
        core_cycles(RESET_SEQUENCE_CYCLES);
        read_id("after core_rst_n again");
        core_cycles(SETTLE_CORE_CYCLES);
      end

      "hclk_alone": begin
        core_reset(1'b1);
        core_cycles(RESET_SEQUENCE_CYCLES);
        hclk_reset(1'b1);
        read_id("after hresetn alone");
        core_cycles(SETTLE_CORE_CYCLES);
        hclk_reset(1'b0);
        hclk_cycles(HOLD_HCLK_CYCLES);
        hclk_reset(1'b1);
        read_id("after hresetn again");
        core_cycles(SETTLE_CORE_CYCLES);
      end

      default: begin
        failures++;
        $error("unknown case %s", test_case);
      end
    endcase

    foreach (unknown_samples[name])
      if (name[name.len() - 1] != "]")
        $display("%s unknown in %0d samples", name, unknown_samples[name]);
    foreach (unknown_bits[port])
      $display("%s bits unknown:%s", port, unknown_bits[port]);
    if (core_checks == 0 || hclk_checks == 0) begin
      failures++;
      $error("no checks were made");
    end
    if (failures == 0)
      $display("RESET X PASS %s: %0d core_clk and %0d hclk samples of %s known", test_case, core_checks,
               hclk_checks, all_outputs ? "every output" : "the control outputs");
    $finish;
  end

endmodule
