// Self-checking top-level testbench of exedra_npu, written from the interface note and the specification.
`timescale 1ns/1ps

module exedra_npu_tb;

  // SPECIFICATION NUMBERS
  localparam int TILES = 4;
  localparam int LANES = 64;
  localparam int POSITIONS = 128;
  localparam int SCAN_CHAINS = 72;
  localparam real HCLK_PERIOD = 2.5;
  localparam logic [31:0] ID_VALUE = 32'h4E50_0001;
  localparam int RESET_SEQUENCE_MAX = 40;        // core cycles after core_rst_n rises
  localparam int CLEAR_OPERATIONS = 128;
  localparam int LINK_CYCLES_MAX = 6;            // requirement
  localparam real DELTA_CYCLES_MAX = 9.0;
  localparam int BIST_CYCLES_MAX = 4000;

  // FIXED LATENCIES, IN CORE_CLK EDGES
  localparam int LINK_CYCLES = 5;                // lout_valid to another tile's input register
  localparam int ISP_TO_LIN_CYCLES = 4;          // ev_in transfer to lin_valid
  localparam int LOUT_TO_SOC_CYCLES = 5;         // lout_valid to ev_out_valid
  localparam int LIN_TO_LOUT_CYCLES = 12;        // lin_valid to first lout_valid, change made by tap 0
  localparam int RESET_TO_READY_CYCLES = 34;     // core_rst_n rising to ev_in_ready rising
  localparam int BIST_TILE_CYCLES = 2567;        // bist_start to bist_done
  localparam int LATENCY_TAP = 4;                // the latency run's weights change channels at tap 4 only
  localparam int TAPS = 9;

  // BENCH LIMITS
  localparam int AHB_WAIT_LIMIT = 400;           // hclk cycles
  localparam int EVENT_WAIT_LIMIT = 4000;        // core cycles
  localparam int STALL_LIMIT = 64;               // core cycles, stop run
  localparam int FAILURE_LIMIT = 40;
  localparam int CONFIG_MAX = 2048;
  localparam int EVENT_MAX = 2048;
  localparam int PREACTIVATION_MAX = 1024;
  localparam int ACTIVATION_MAX = TILES * POSITIONS * LANES;
  localparam int STREAM_MAX = 2048;
  localparam int TRANSFER_LOG = 4096;
  localparam logic [31:0] GROUP_MARK = 32'hFFFF_FFFE;

  // REGISTER WORDS
  localparam int SPINE_ID = 'h0000;
  localparam int SPINE_STATUS = 'h0001;
  localparam int SPINE_BIST_CTRL = 'h0002;
  localparam int SPINE_BIST_STATUS = 'h0003;
  localparam int TILE_STATUS = 'h0000;
  localparam int TILE_CTRL = 'h0001;
  localparam int TILE_LAYER = 'h0002;
  localparam int TILE_RECT = 'h0003;
  localparam int TILE_BIST_RESULT = 'h0004;
  localparam int TILE_CHAN = 'h0100;
  localparam int TILE_WEIGHT = 'h1000;
  localparam int TILE_PREACT = 'h2000;
  localparam int TILE_LAST = 'h3000;
  localparam int NW = 0;
  localparam int NE = 1;
  localparam int SW = 2;
  localparam int SE = 3;

  localparam logic [2:0] SIZE_WORD = 3'b010;
  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HOLD = 2;

  // DUT PORTS
  logic core_clk;
  logic core_rst_n;
  logic hclk;
  logic hresetn;
  logic ev_in_valid;
  logic ev_in_ready;
  logic [31:0] ev_in_data;
  logic ev_out_valid;
  logic ev_out_ready;
  logic [31:0] ev_out_data;
  logic ahb_hsel;
  logic [20:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic bist_mode;
  logic test_mode;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  // The only slave on the bus drives HREADY back to itself.
  assign ahb_hready = ahb_hreadyout;

  exedra_npu dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .ev_in_valid(ev_in_valid),
    .ev_in_ready(ev_in_ready),
    .ev_in_data(ev_in_data),
    .ev_out_valid(ev_out_valid),
    .ev_out_ready(ev_out_ready),
    .ev_out_data(ev_out_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .bist_mode(bist_mode),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE
  string test_name;
  real core_period;
  int failures;
  bit checking;                                  // outputs are judged
  bit out_check_on;                              // ev_out events are checked and counted
  int out_before_setup;
  int checked_preact;
  int checked_last;
  int checked_tallies;
  int checked_stream;

  // FAILURES
  task automatic fail(input string message);
    failures++;
    if (failures <= FAILURE_LIMIT)
      $display("BENCH FAIL %s at %0.3f ns: %s", test_name, $realtime, message);
  endtask

  task automatic note(input string message);
    $display("NOTE %s at %0.3f ns: %s", test_name, $realtime, message);
  endtask

  // CLOCKS
  realtime core_edge_time;
  realtime reset_fall_time;
  realtime static_change_time;
  realtime hclk_negedge_time;
  int cycle;

  initial begin
    core_period = 0.678;
    if (!$value$plusargs("period_ns=%f", core_period))
      note("no +period_ns given, core_clk runs at 0.678 ns");
    core_clk = 1'b0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // hclk starts at an offset, and its ratio to core_clk makes the phase drift.
  initial begin
    hclk = 1'b0;
    #0.37;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  always @(posedge core_clk)
    core_edge_time = $realtime;

  always @(negedge hclk)
    hclk_negedge_time = $realtime;

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // EV_OUT READY PATTERNS
  int ready_mode;
  int ready_seed;
  int ready_seed_used;
  logic [31:0] lfsr;

  always @(negedge core_clk) begin
    if (ready_seed_used != ready_seed || lfsr == 0) begin
      lfsr = ready_seed | 1;
      ready_seed_used = ready_seed;
    end
    lfsr = lfsr ^ (lfsr << 13);
    lfsr = lfsr ^ (lfsr >> 17);
    lfsr = lfsr ^ (lfsr << 5);
    case (ready_mode)
      READY_RANDOM: ev_out_ready <= lfsr[1:0] != 2'b00;
      READY_HOLD: ev_out_ready <= 1'b0;
      default: ev_out_ready <= 1'b1;
    endcase
  end

  // SHADOW CONFIGURATION
  // Every accepted write updates it. It places output events and judges last-sent values.
  logic [31:0] shadow_rect [TILES];
  logic [1:0] shadow_layer [TILES];
  bit shadow_run [TILES];
  int shadow_threshold [TILES][LANES];
  int shadow_scale [TILES][LANES];
  int shadow_shift [TILES][LANES];

  task automatic shadow_reset();
    for (int tile = 0; tile < TILES; tile++) begin
      shadow_rect[tile] = '0;
      shadow_layer[tile] = '0;
      shadow_run[tile] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        shadow_threshold[tile][lane] = 0;
        shadow_scale[tile][lane] = 0;
        shadow_shift[tile][lane] = 0;
      end
    end
  endtask

  task automatic shadow_write(input logic [31:0] address, input logic [31:0] data);
    int window;
    int word;
    int tile;
    window = int'(address[20:18]);
    word = int'(address[17:2]);
    if (window < 1 || window > TILES)
      return;
    tile = window - 1;
    if (word == TILE_CTRL)
      shadow_run[tile] = data[0];
    if (word == TILE_LAYER)
      shadow_layer[tile] = data[1:0];
    if (word == TILE_RECT)
      shadow_rect[tile] = data & 32'h0FF7_FFFF;
    if (word >= TILE_CHAN && word < TILE_CHAN + LANES) begin
      shadow_threshold[tile][word - TILE_CHAN] = int'(data[7:0]);
      shadow_scale[tile][word - TILE_CHAN] = int'(data[15:8]);
      shadow_shift[tile][word - TILE_CHAN] = int'(data[19:16]);
    end
  endtask

  function automatic int rect_x0(int tile);
    return int'(shadow_rect[tile][7:0]);
  endfunction

  function automatic int rect_y0(int tile);
    return int'(shadow_rect[tile][15:8]);
  endfunction

  function automatic int rect_width(int tile);
    return 1 << shadow_rect[tile][18:16];
  endfunction

  function automatic int rect_height(int tile);
    return int'(shadow_rect[tile][27:20]);
  endfunction

  function automatic int position_of(int tile, int x, int y);
    int local_x;
    int local_y;
    local_x = x - rect_x0(tile);
    local_y = y - rect_y0(tile);
    if (local_x < 0 || local_y < 0 || local_x >= rect_width(tile) || local_y >= rect_height(tile))
      return -1;
    return local_y * rect_width(tile) + local_x;
  endfunction

  function automatic bit last_layer(int tile);
    for (int other = 0; other < TILES; other++)
      if (shadow_layer[other] == shadow_layer[tile] + 2'd1 && shadow_layer[tile] != 2'd3)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int requantize(int preact, int scale, int shift);
    int value;
    value = (preact * scale) >>> shift;
    if (value < 0)
      return 0;
    if (value > 127)
      return 127;
    return value;
  endfunction

  function automatic bit last_sent_ok(int threshold, int activation, int last);
    int difference;
    if (last < 0 || last > 127)
      return 1'b0;
    if (last == activation)
      return 1'b1;
    difference = activation > last ? activation - last : last - activation;
    return threshold > 1 && difference < threshold;
  endfunction

  // OUTPUT EVENT TALLIES
  // The sum of the deltas that a tile sent for (position, channel) is its last-sent value.
  int tally [TILES][POSITIONS][LANES];
  bit tally_valid [TILES];
  int lane_count;                                // LANES in a variable, so that the simulator keeps these loops rolled

  // EXPECTED STREAMS
  logic [31:0] stream [TILES][$];
  bit stream_on;

  // FLUSH ORDER
  // With no input, a tile's output after the drain starts is what the ev_out buffer, its
  // router ingress and its two records already hold, at most ten positions, and then the
  // flushes. A flush takes the lowest pending position, so from there each tile's
  // positions must rise.
  localparam int DRAIN_HELD_RUNS = 10;
  bit drain_on;
  int drain_runs [TILES];
  int drain_position [TILES];

  // Points of ev_out events in arrival order, for the arbitration check of chain
  bit turn_on;
  int turn_count;
  logic [15:0] turn_point [EVENT_MAX];

  // WATCHED OUTPUT
  // Counts the ev_out events of one position and channel, and notes the cycle of the last.
  logic [22:0] watch_key;
  bit watch_on;
  int watch_count;
  int watch_cycle;

  // INPUT AND OUTPUT MONITOR
  // Counters are written only here; power_up changes monitor_epoch to zero them.
  int monitor_epoch;
  int monitor_epoch_seen;
  int in_taken;
  int in_cycle [TRANSFER_LOG];
  int out_taken;
  int out_cycle [TRANSFER_LOG];
  int out_valid_cycles;
  bit in_forbidden;                              // no ev_in transfer may happen
  bit out_forbidden;                             // ev_out_valid must be low
  logic previous_valid;
  logic previous_ready;
  logic [31:0] previous_data;
  logic [31:0] out_idle_data;                    // ev_out_data while ev_out_valid is low

  task automatic check_out_event(input logic [31:0] data);
    int x;
    int y;
    int channel;
    int delta;
    int emitter;
    int position;
    x = int'(data[31:24]);
    y = int'(data[23:16]);
    channel = int'(data[15:9]);
    delta = int'($signed(data[8:0]));
    if ($isunknown(data)) begin
      fail("ev_out_data unknown in a transfer");
      return;
    end
    if (delta == 0)
      fail($sformatf("ev_out event %h has a zero delta", data));
    if (channel >= LANES)
      fail($sformatf("ev_out event %h has channel %0d", data, channel));
    emitter = -1;
    for (int tile = 0; tile < TILES; tile++) begin
      if (last_layer(tile) && position_of(tile, x, y) >= 0) begin
        if (emitter >= 0)
          fail($sformatf("ev_out event %h lies in two emitting rectangles", data));
        emitter = tile;
      end
    end
    if (emitter < 0) begin
      fail($sformatf("ev_out event %h lies outside every emitting tile's rectangle", data));
      return;
    end
    position = position_of(emitter, x, y);
    if (channel < LANES && tally_valid[emitter]) begin
      tally[emitter][position][channel] += delta;
      if (tally[emitter][position][channel] < 0 || tally[emitter][position][channel] > 127)
        fail($sformatf("tile %0d (%0d, %0d) channel %0d: deltas add up to %0d", emitter, x, y,
                       channel, tally[emitter][position][channel]));
    end
    if (drain_on && position != drain_position[emitter]) begin
      drain_runs[emitter]++;
      if (drain_runs[emitter] > DRAIN_HELD_RUNS + 1 && position < drain_position[emitter])
        fail($sformatf("tile %0d flushed position %0d after position %0d", emitter, position, drain_position[emitter]));
      drain_position[emitter] = position;
    end
    if (watch_on && data[31:9] == watch_key) begin
      watch_count++;
      watch_cycle = cycle;
    end
    if (stream_on) begin
      if (stream[emitter].size() == 0)
        fail($sformatf("tile %0d sent %h after its expected stream ended", emitter, data));
      else if (stream[emitter].pop_front() != data)
        fail($sformatf("tile %0d sent %h out of the expected order", emitter, data));
    end
  endtask

  always @(posedge core_clk) begin
    if (monitor_epoch_seen != monitor_epoch) begin
      monitor_epoch_seen <= monitor_epoch;
      cycle <= 0;
      in_taken <= 0;
      out_taken <= 0;
      out_valid_cycles <= 0;
    end else begin
      cycle <= cycle + 1;
    end
    if (ev_in_valid === 1'b1 && ev_in_ready === 1'b1) begin
      if (in_taken < TRANSFER_LOG)
        in_cycle[in_taken] <= cycle;
      in_taken <= in_taken + 1;
      if (in_forbidden)
        fail("ev_in transfer taken while the input must be refused");
    end
    if (checking) begin
      if ($isunknown({ev_in_ready, ev_out_valid}))
        fail("ev_in_ready or ev_out_valid unknown after reset");
      if (previous_valid === 1'b1 && previous_ready !== 1'b1 && core_rst_n === 1'b1 && !in_forbidden) begin
        if (ev_out_valid !== 1'b1 || ev_out_data !== previous_data)
          fail("ev_out_valid or ev_out_data changed before the transfer");
      end
      if (out_forbidden && ev_out_valid === 1'b1)
        fail("ev_out_valid high while the core domain is in reset");
      if (ev_out_valid === 1'b0 && ev_out_data !== out_idle_data)
        fail($sformatf("ev_out_data %h with ev_out_valid low, expected %h from the last event or reset",
                       ev_out_data, out_idle_data));
    end
    if (ev_out_valid === 1'b1)
      out_valid_cycles <= out_valid_cycles + 1;
    if (ev_out_valid === 1'b1 && ev_out_ready === 1'b1) begin
      out_cycle[out_taken % TRANSFER_LOG] <= cycle;
      out_taken <= out_taken + 1;
      if (out_check_on)
        check_out_event(ev_out_data);
      if (turn_on && turn_count < EVENT_MAX) begin
        turn_point[turn_count] <= ev_out_data[31:16];
        turn_count <= turn_count + 1;
      end
    end
    previous_valid <= ev_out_valid;
    previous_ready <= ev_out_ready;
    previous_data <= ev_out_data;
    if (core_rst_n === 1'b0)
      out_idle_data <= '0;
    else if (ev_out_valid === 1'b1 && ev_out_ready === 1'b1)
      out_idle_data <= ev_out_data;
  end

  // PORT TIMING
  // The event ports are registered at the pins. They may change only at a core_clk
  // edge, or at once when core_rst_n falls. The bench moves its own inputs half a
  // cycle away from the edges, so a combinational path to an output shows up here.
  always @(ev_in_ready or ev_out_valid or ev_out_data) begin
    realtime since_edge;
    since_edge = $realtime - core_edge_time;
    if (checking && $realtime > 0 && $realtime != reset_fall_time && $realtime != static_change_time &&
        since_edge > 0.001 && since_edge < core_period - 0.001)
      fail($sformatf("event port changed %0.3f ns after a core_clk edge", since_edge));
  end

  // AHB-LITE MASTER
  // One process runs every transfer, and the client task below only posts a
  // request. Verilator copies a task into each caller, so this keeps the model small.
  logic ahb_ready_seen;
  logic ahb_resp_seen;
  logic [31:0] ahb_rdata_seen;
  bit ahb_address_taken;
  int ahb_requested;
  int ahb_done;
  logic request_write;
  logic [31:0] request_address;
  logic [31:0] request_wdata;
  logic [2:0] request_size;
  logic [1:0] request_trans;
  logic [31:0] reply_rdata;
  logic reply_error;
  int reply_address_waits;

  logic hresetn_seen;
  bit hclk_sampled;                              // hresetn_seen and ahb_rdata_seen hold samples

  // HRDATA is 0 after a reset of hclk and changes only at the edge that ends an OKAY transfer.
  always @(posedge hclk) begin
    ahb_ready_seen <= ahb_hreadyout;
    ahb_resp_seen <= ahb_hresp;
    ahb_rdata_seen <= ahb_hrdata;
    hresetn_seen <= hresetn;
    hclk_sampled <= 1'b1;
    if (checking && hresetn === 1'b1 && $isunknown({ahb_hreadyout, ahb_hresp}))
      fail("HREADYOUT or HRESP unknown");
    if (hclk_sampled && hresetn_seen !== 1'b1) begin
      if (ahb_hrdata !== 32'h0)
        fail($sformatf("HRDATA %h after a reset of hclk", ahb_hrdata));
    end else if (hclk_sampled && ahb_hrdata !== ahb_rdata_seen) begin
      if (ahb_hresp === 1'b1)
        fail($sformatf("HRDATA changed from %h to %h with an ERROR response", ahb_rdata_seen, ahb_hrdata));
      else if (ahb_hreadyout !== 1'b1)
        fail($sformatf("HRDATA changed from %h to %h in a wait state", ahb_rdata_seen, ahb_hrdata));
    end
  end

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = SIZE_WORD;
  endtask

  initial begin
    int waits;
    logic error_before;
    ahb_requested = 0;
    ahb_done = 0;
    forever begin
      wait (ahb_requested != ahb_done);
      ahb_address_taken = 1'b0;
      if ($realtime != hclk_negedge_time)
        @(negedge hclk);
      ahb_hsel = 1'b1;
      ahb_haddr = request_address[20:0];
      ahb_htrans = request_trans;
      ahb_hwrite = request_write;
      ahb_hsize = request_size;
      reply_address_waits = 0;
      @(negedge hclk);
      while (ahb_ready_seen !== 1'b1) begin
        reply_address_waits++;
        if (reply_address_waits > AHB_WAIT_LIMIT) begin
          fail($sformatf("address phase to %h never taken", request_address));
          break;
        end
        @(negedge hclk);
      end
      ahb_address_taken = 1'b1;
      ahb_idle();
      ahb_hwdata = request_wdata;
      waits = 0;
      error_before = 1'b0;
      @(negedge hclk);
      while (ahb_ready_seen !== 1'b1) begin
        error_before = ahb_resp_seen;
        waits++;
        if (waits > AHB_WAIT_LIMIT) begin
          fail($sformatf("transfer to %h never ends", request_address));
          break;
        end
        @(negedge hclk);
      end
      reply_rdata = ahb_rdata_seen;
      reply_error = ahb_resp_seen;
      if ($isunknown(reply_error)) begin
        fail($sformatf("transfer to %h ends with HRESP unknown", request_address));
        reply_error = 1'b1;
      end
      if (reply_error && error_before !== 1'b1)
        fail($sformatf("ERROR response to %h is not two cycles long", request_address));
      if (!reply_error && waits > 0 && error_before === 1'b1)
        fail($sformatf("HRESP high in a wait state of an OKAY transfer to %h", request_address));
      ahb_done = ahb_requested;
    end
  end

  task automatic ahb_transfer(input logic write, input logic [31:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, input logic [1:0] trans,
                              output logic [31:0] rdata, output logic error, output int address_waits);
    if (ahb_requested != ahb_done)
      fail("two bench processes use AHB-Lite at once");
    request_write = write;
    request_address = address;
    request_wdata = wdata;
    request_size = size;
    request_trans = trans;
    ahb_requested = ahb_done + 1;
    wait (ahb_done == ahb_requested);
    rdata = reply_rdata;
    error = reply_error;
    address_waits = reply_address_waits;
  endtask

  function automatic logic [31:0] spine_address(int word);
    return {11'd0, 3'd0, word[15:0], 2'b00};
  endfunction

  function automatic logic [31:0] tile_address(int tile, int word);
    logic [2:0] window;
    window = 3'(tile + 1);
    return {11'd0, window, word[15:0], 2'b00};
  endfunction

  task automatic reg_read(input logic [31:0] address, output logic [31:0] data, output logic error);
    int waits;
    ahb_transfer(1'b0, address, 32'h0, SIZE_WORD, TRANS_NONSEQ, data, error, waits);
  endtask

  task automatic reg_write(input logic [31:0] address, input logic [31:0] data, output logic error);
    logic [31:0] unused;
    int waits;
    ahb_transfer(1'b1, address, data, SIZE_WORD, TRANS_NONSEQ, unused, error, waits);
    if (!error)
      shadow_write(address, data);
  endtask

  task automatic write_ok(input logic [31:0] address, input logic [31:0] data);
    logic error;
    reg_write(address, data, error);
    if (error)
      fail($sformatf("write of %h to %h refused", data, address));
  endtask

  task automatic write_refused(input logic [31:0] address, input logic [31:0] data, input string what);
    logic error;
    reg_write(address, data, error);
    if (!error)
      fail($sformatf("%s: write of %h to %h accepted", what, data, address));
  endtask

  task automatic read_ok(input logic [31:0] address, output logic [31:0] data);
    logic error;
    reg_read(address, data, error);
    if (error)
      fail($sformatf("read of %h refused", address));
  endtask

  task automatic read_expect(input logic [31:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic error;
    reg_read(address, data, error);
    if (error)
      fail($sformatf("%s: read of %h refused", what, address));
    else if (data !== expected)
      fail($sformatf("%s: read %h from %h, expected %h", what, data, address, expected));
  endtask

  task automatic read_refused(input logic [31:0] address, input string what);
    logic [31:0] data;
    logic error;
    reg_read(address, data, error);
    if (!error)
      fail($sformatf("%s: read of %h accepted", what, address));
  endtask

  task automatic tile_status(input int tile, output logic [31:0] status);
    read_ok(tile_address(tile, TILE_STATUS), status);
  endtask

  task automatic tile_run(input int tile);
    write_ok(tile_address(tile, TILE_CTRL), 32'h1);
  endtask

  // CASE FILES
  logic [63:0] config_memory [CONFIG_MAX + 2];
  logic [63:0] event_memory [EVENT_MAX + 2];
  logic [63:0] preact_memory [PREACTIVATION_MAX + 2];
  logic [63:0] activation_memory [ACTIVATION_MAX + 2];
  logic [63:0] stream_memory [STREAM_MAX + 2];
  logic [7:0] activation_table [TILES][POSITIONS][LANES];
  bit activation_known [TILES];

  // A file that is missing or cut short leaves the count or the end mark wrong.
  function automatic bit case_ok(input logic [63:0] first, input logic [63:0] last, input int limit);
    if ($isunknown(first) || $isunknown(last))
      return 1'b0;
    return first[31:0] <= limit && last == '1;
  endfunction

  task automatic read_events(input string name, output int count, output int action);
    event_memory[0] = '1;
    $readmemh({"tests/cases/", name, ".hex"}, event_memory);
    count = int'(event_memory[0][31:0]);
    action = int'(event_memory[0][63:32]);
    if (!case_ok(event_memory[0], event_memory[count < EVENT_MAX ? count + 1 : 0], EVENT_MAX)) begin
      fail({"case file ", name, " missing or malformed"});
      count = 0;
    end
  endtask

  task automatic read_preact(input string name, output int count);
    preact_memory[0] = '1;
    $readmemh({"tests/cases/", name, ".hex"}, preact_memory);
    count = int'(preact_memory[0][31:0]);
    if (!case_ok(preact_memory[0], preact_memory[count < PREACTIVATION_MAX ? count + 1 : 0], PREACTIVATION_MAX)) begin
      fail({"case file ", name, " missing or malformed"});
      count = 0;
    end
  endtask

  task automatic read_stream(input string name);
    int count;
    stream_memory[0] = '1;
    $readmemh({"tests/cases/", name, ".hex"}, stream_memory);
    count = int'(stream_memory[0][31:0]);
    for (int tile = 0; tile < TILES; tile++)
      stream[tile].delete();
    if (!case_ok(stream_memory[0], stream_memory[count < STREAM_MAX ? count + 1 : 0], STREAM_MAX)) begin
      fail({"case file ", name, " missing or malformed"});
      return;
    end
    for (int index = 1; index <= count; index++)
      stream[int'(stream_memory[index][33:32])].push_back(stream_memory[index][31:0]);
    checked_stream += count;
    stream_on = 1'b1;
  endtask

  task automatic watch_event(input logic [31:0] key);
    watch_key = key[31:9];
    watch_count = 0;
    watch_cycle = -1;
    watch_on = 1'b1;
  endtask

  task automatic stream_done(input string name);
    stream_on = 1'b0;
    for (int tile = 0; tile < TILES; tile++)
      if (stream[tile].size() != 0)
        fail($sformatf("%s: tile %0d still owes %0d expected events", name, tile, stream[tile].size()));
  endtask

  // EVENT DRIVER
  // One process presents event_memory[first..last] on ev_in, each after its gap, and
  // records the longest wait of an event for ev_in_ready.
  int drive_requested;
  int drive_done;
  int drive_first;
  int drive_last;
  int stall_max;

  initial begin
    int gap;
    int base;
    int waited;
    drive_requested = 0;
    drive_done = 0;
    forever begin
      wait (drive_requested != drive_done);
      stall_max = 0;
      @(negedge core_clk);
      for (int index = drive_first; index <= drive_last; index++) begin
        gap = int'(event_memory[index][63:32]);
        if (gap > 0) begin
          ev_in_valid = 1'b0;
          core_cycles(gap);
        end
        ev_in_valid = 1'b1;
        ev_in_data = event_memory[index][31:0];
        base = in_taken;
        waited = 0;
        do begin
          @(negedge core_clk);
          waited++;
        end while (in_taken == base && waited <= EVENT_WAIT_LIMIT);
        if (in_taken == base) begin
          fail($sformatf("event %0d (%h) not taken in %0d cycles", index, ev_in_data, EVENT_WAIT_LIMIT));
          break;
        end
        if (waited - 1 > stall_max)
          stall_max = waited - 1;
      end
      ev_in_valid = 1'b0;
      drive_done = drive_requested;
    end
  end

  task automatic drive_events(input int first, input int last);
    drive_first = first;
    drive_last = last;
    drive_requested = drive_done + 1;
    wait (drive_done == drive_requested);
  endtask

  task automatic send_case(input string name);
    int count;
    int action;
    read_events(name, count, action);
    drive_events(1, count);
  endtask

  // WORKER
  // The long procedures below run only in this process, for the same reason as
  // the AHB-Lite master. The client tasks after it post a command and wait.
  localparam int DO_LOAD = 1;
  localparam int DO_CHECKPOINT = 2;
  localparam int DO_QUIESCE = 3;
  localparam int DO_READBACK = 4;
  localparam int DO_CLEAR_ALL = 5;
  localparam int DO_TILE_CLEAR = 6;
  localparam int DO_WAIT_STOPPED = 7;
  localparam int DO_TILE_STOP = 8;
  localparam int DO_CORE_READY = 9;
  localparam int DO_WAIT_CLEARED = 10;
  localparam int DO_TALLY_RESET = 11;

  int work_requested;
  int work_done;
  int work_code;
  string work_name;
  string work_other;
  int work_number;
  int work_mask;
  bit work_flag;

  task automatic wait_stopped_body(input int tile, input int limit);
    logic [31:0] status;
    int start;
    start = cycle;
    forever begin
      tile_status(tile, status);
      if (status[0] === 1'b0 && status[1] === 1'b1)
        break;
      if (cycle - start > limit) begin
        fail($sformatf("tile %0d not stopped after %0d cycles (STATUS %h)", tile, limit, status));
        break;
      end
    end
  endtask

  task automatic wait_cleared_body(input int tile, output bit seen);
    logic [31:0] status;
    int start;
    start = cycle;
    seen = 1'b0;
    forever begin
      tile_status(tile, status);
      if (status[2] !== 1'b1)
        break;
      seen = 1'b1;
      if (cycle - start > 4 * CLEAR_OPERATIONS + 200) begin
        fail($sformatf("tile %0d still clearing after %0d cycles", tile, cycle - start));
        break;
      end
    end
  endtask

  task automatic tally_reset_body(input int tile);
    for (int position = 0; position < POSITIONS; position++)
      for (int lane = 0; lane < lane_count; lane++)
        tally[tile][position][lane] = 0;
    tally_valid[tile] = 1'b1;
  endtask

  task automatic tile_clear_body(input int tile);
    bit seen;
    write_ok(tile_address(tile, TILE_CTRL), {30'd0, 1'b1, shadow_run[tile]});
    wait_cleared_body(tile, seen);
    tally_reset_body(tile);
  endtask

  task automatic clear_all_body();
    for (int tile = 0; tile < TILES; tile++)
      write_ok(tile_address(tile, TILE_CTRL), 32'h2);
    for (int tile = 0; tile < TILES; tile++)
      tile_clear_body(tile);
  endtask

  task automatic core_ready_body();
    logic [31:0] data;
    logic error;
    int start;
    start = cycle;
    do begin
      reg_read(spine_address(SPINE_ID), data, error);
      if (cycle - start > 20 * RESET_SEQUENCE_MAX) begin
        fail("core domain never answers after reset");
        break;
      end
    end while (error);
    if (!error && data !== ID_VALUE)
      fail($sformatf("ID reads %h", data));
  endtask

  // Stops every tile that the file touches, loads it, then clears and starts the
  // tiles in bits 3:0 of its header and restarts those in bits 7:4 without a clear.
  task automatic load_body(input string name);
    int count;
    logic [31:0] high;
    logic [3:0] touched;
    logic [31:0] address;
    config_memory[0] = '1;
    $readmemh({"tests/cases/", name, ".hex"}, config_memory);
    count = int'(config_memory[0][31:0]);
    high = config_memory[0][63:32];
    if (!case_ok(config_memory[0], config_memory[count < CONFIG_MAX ? count + 1 : 0], CONFIG_MAX)) begin
      fail({"case file ", name, " missing or malformed"});
      return;
    end
    touched = high[3:0] | high[7:4];
    for (int index = 1; index <= count; index++) begin
      address = config_memory[index][63:32];
      if (address[20:18] >= 3'd1 && address[20:18] <= 3'd4)
        touched[int'(address[20:18]) - 1] = 1'b1;
    end
    for (int tile = 0; tile < TILES; tile++)
      if (touched[tile] && shadow_run[tile])
        write_ok(tile_address(tile, TILE_CTRL), 32'h0);
    for (int tile = 0; tile < TILES; tile++)
      if (touched[tile])
        wait_stopped_body(tile, 20000);
    for (int index = 1; index <= count; index++)
      write_ok(config_memory[index][63:32], config_memory[index][31:0]);
    for (int tile = 0; tile < TILES; tile++) begin
      if (high[tile]) begin
        tile_clear_body(tile);
        tile_run(tile);
      end
      if (high[4 + tile])
        tile_run(tile);
    end
  endtask

  // Every tile must read idle, with an empty queue, in two passes with no ev_out transfer between them.
  task automatic quiesce_body(input int limit);
    logic [31:0] status;
    int start;
    int passes;
    int outputs;
    bit all_idle;
    start = cycle;
    passes = 0;
    while (passes < 2) begin
      outputs = out_taken;
      all_idle = 1'b1;
      for (int tile = 0; tile < TILES; tile++) begin
        tile_status(tile, status);
        if (status[1] !== 1'b1 || status[11:8] !== 4'd0)
          all_idle = 1'b0;
      end
      if (all_idle && out_taken == outputs && ev_out_valid !== 1'b1)
        passes++;
      else
        passes = 0;
      if (cycle - start > limit) begin
        fail($sformatf("engine not idle after %0d cycles", limit));
        break;
      end
    end
  endtask

  task automatic read_activation_body(input string name);
    int count;
    logic [31:0] entry;
    activation_memory[0] = '1;
    $readmemh({"tests/cases/", name, ".hex"}, activation_memory);
    count = int'(activation_memory[0][31:0]);
    for (int tile = 0; tile < TILES; tile++) begin
      activation_known[tile] = 1'b0;
      for (int position = 0; position < POSITIONS; position++)
        for (int lane = 0; lane < lane_count; lane++)
          activation_table[tile][position][lane] = 8'd0;
    end
    if (!case_ok(activation_memory[0], activation_memory[count < ACTIVATION_MAX ? count + 1 : 0], ACTIVATION_MAX)) begin
      fail({"case file ", name, " missing or malformed"});
      return;
    end
    for (int tile = 0; tile < TILES; tile++)
      activation_known[tile] = activation_memory[0][32 + tile];
    for (int index = 1; index <= count; index++) begin
      entry = activation_memory[index][31:0];
      activation_table[entry[25:24]][entry[22:16]][entry[13:8]] = entry[7:0];
    end
  endtask

  // Tallies of every last-layer tile against the model's final activations.
  task automatic check_tallies_body();
    int wrong;
    int activation;
    int last;
    for (int tile = 0; tile < TILES; tile++) begin
      if (!activation_known[tile] || !tally_valid[tile] || !last_layer(tile))
        continue;
      wrong = 0;
      for (int position = 0; position < rect_width(tile) * rect_height(tile) && position < POSITIONS; position++) begin
        for (int lane = 0; lane < lane_count; lane++) begin
          activation = int'(activation_table[tile][position][lane]);
          last = tally[tile][position][lane];
          checked_tallies++;
          if (!last_sent_ok(shadow_threshold[tile][lane], activation, last)) begin
            wrong++;
            if (wrong <= 4)
              fail($sformatf("tile %0d position %0d channel %0d: events add up to %0d, activation is %0d",
                             tile, position, lane, last, activation));
          end
        end
      end
      if (wrong > 4)
        fail($sformatf("tile %0d: %0d channels in all disagree with the events sent", tile, wrong));
    end
  endtask

  // Reads the PREACT words in preact_memory for the tiles in tile_mask, and the LAST word
  // beside each pair. PREACT is compared exactly for tiles in exact_mask. LAST is
  // held to the change rule against the activation just read, and to the tally.
  task automatic readback_body(input int count, input logic [3:0] tile_mask, input logic [3:0] exact_mask);
    logic [31:0] address;
    logic [31:0] expected;
    logic [31:0] data;
    logic [31:0] last_word;
    logic error;
    int tile;
    int word;
    int position;
    int index;
    int preact [LANES];
    int last;
    int activation;
    int lane;
    int previous_tile;
    int previous_position;
    int previous_index;
    previous_tile = -1;
    previous_position = -1;
    previous_index = -1;
    for (int entry = 1; entry <= count; entry++) begin
      address = preact_memory[entry][63:32];
      expected = preact_memory[entry][31:0];
      tile = int'(address[20:18]) - 1;
      word = int'(address[17:2]);
      position = (word - TILE_PREACT) / 32;
      index = (word - TILE_PREACT) % 32;
      if (tile < 0 || tile >= TILES || !tile_mask[tile])
        continue;
      reg_read(address, data, error);
      if (error) begin
        fail($sformatf("PREACT read of %h refused", address));
        continue;
      end
      if (exact_mask[tile]) begin
        checked_preact++;
        if (data !== expected)
          fail($sformatf("tile %0d position %0d PREACT word %0d is %h, expected %h", tile, position, index,
                         data, expected));
      end
      preact[2 * index] = int'($signed(data[15:0]));
      preact[2 * index + 1] = int'($signed(data[31:16]));
      if (index % 2 == 1 && tile == previous_tile && position == previous_position && previous_index == index - 1) begin
        reg_read(tile_address(tile, TILE_LAST + 16 * position + index / 2), last_word, error);
        if (error)
          fail($sformatf("LAST read of tile %0d position %0d refused", tile, position));
        else
          checked_last++;
        for (int part = 0; part < 4 && !error; part++) begin
          lane = 4 * (index / 2) + part;
          last = int'(last_word[8 * part +: 8]);
          activation = requantize(preact[lane], shadow_scale[tile][lane], shadow_shift[tile][lane]);
          if (!last_sent_ok(shadow_threshold[tile][lane], activation, last))
            fail($sformatf("tile %0d position %0d channel %0d: last-sent %0d against activation %0d (threshold %0d)",
                           tile, position, lane, last, activation, shadow_threshold[tile][lane]));
          if (last_layer(tile) && tally_valid[tile] && tally[tile][position][lane] != last)
            fail($sformatf("tile %0d position %0d channel %0d: last-sent %0d, events add up to %0d",
                           tile, position, lane, last, tally[tile][position][lane]));
        end
      end
      previous_tile = tile;
      previous_position = position;
      previous_index = index;
    end
  endtask

  // Quiescence, tallies, then readback with the running tiles stopped and restarted.
  task automatic checkpoint_body(input string preact_name, input string activation_name, input logic [3:0] exact_mask);
    bit running [TILES];
    int count;
    quiesce_body(60000);
    if (activation_name != "") begin
      read_activation_body(activation_name);
      check_tallies_body();
    end
    if (preact_name == "")
      return;
    read_preact(preact_name, count);
    for (int tile = 0; tile < TILES; tile++) begin
      running[tile] = shadow_run[tile];
      if (running[tile]) begin
        write_ok(tile_address(tile, TILE_CTRL), 32'h0);
        wait_stopped_body(tile, 20000);
      end
    end
    readback_body(count, 4'hF, exact_mask);
    for (int tile = 0; tile < TILES; tile++)
      if (running[tile])
        tile_run(tile);
  endtask

  initial begin
    bit seen;
    work_requested = 0;
    work_done = 0;
    checked_preact = 0;
    checked_last = 0;
    checked_tallies = 0;
    checked_stream = 0;
    forever begin
      wait (work_requested != work_done);
      case (work_code)
        DO_LOAD: load_body(work_name);
        DO_CHECKPOINT: checkpoint_body(work_name, work_other, 4'(work_mask));
        DO_QUIESCE: quiesce_body(work_number);
        DO_READBACK: readback_body(work_number, 4'(work_mask >> 4), 4'(work_mask));
        DO_CLEAR_ALL: clear_all_body();
        DO_TILE_CLEAR: tile_clear_body(work_number);
        DO_WAIT_STOPPED: wait_stopped_body(work_number, 20000);
        DO_TILE_STOP: begin
          write_ok(tile_address(work_number, TILE_CTRL), 32'h0);
          wait_stopped_body(work_number, 20000);
        end
        DO_CORE_READY: core_ready_body();
        DO_WAIT_CLEARED: begin
          wait_cleared_body(work_number, seen);
          work_flag = seen;
        end
        DO_TALLY_RESET: tally_reset_body(work_number);
        default: fail($sformatf("bench worker got command %0d", work_code));
      endcase
      work_done = work_requested;
    end
  end

  task automatic work(input int code, input string name, input string other, input int number, input int mask);
    if (work_requested != work_done)
      fail("two bench processes use the worker at once");
    work_code = code;
    work_name = name;
    work_other = other;
    work_number = number;
    work_mask = mask;
    work_requested = work_done + 1;
    wait (work_done == work_requested);
  endtask

  task automatic load_case(input string name);
    work(DO_LOAD, name, "", 0, 0);
  endtask

  task automatic checkpoint(input string preact_name, input string activation_name, input logic [3:0] exact_mask);
    work(DO_CHECKPOINT, preact_name, activation_name, 0, int'(exact_mask));
  endtask

  task automatic quiesce(input int limit);
    work(DO_QUIESCE, "", "", limit, 0);
  endtask

  task automatic check_readback(input int count, input logic [3:0] tile_mask, input logic [3:0] exact_mask);
    work(DO_READBACK, "", "", count, int'({tile_mask, exact_mask}));
  endtask

  task automatic clear_all();
    work(DO_CLEAR_ALL, "", "", 0, 0);
  endtask

  task automatic tile_clear(input int tile);
    work(DO_TILE_CLEAR, "", "", tile, 0);
  endtask

  task automatic wait_stopped(input int tile);
    work(DO_WAIT_STOPPED, "", "", tile, 0);
  endtask

  task automatic tile_stop(input int tile);
    work(DO_TILE_STOP, "", "", tile, 0);
  endtask

  task automatic wait_core_ready();
    work(DO_CORE_READY, "", "", 0, 0);
  endtask

  task automatic wait_cleared(input int tile, output bit seen);
    work(DO_WAIT_CLEARED, "", "", tile, 0);
    seen = work_flag;
  endtask

  // RESETS
  // Drops core_rst_n a quarter cycle after an edge for whole core cycles. No
  // ev_in transfer may happen from the next edge, and ev_out_valid must stay low
  // from the edge after it, until ev_in_ready rises at the end of the reset sequence.
  task automatic core_reset_pulse(input int low_cycles);
    @(posedge core_clk);
    #(core_period / 4.0);
    core_reset_now(low_cycles);
  endtask

  // Waits for a cycle in which an event is offered and ev_in_ready is high, and
  // drops core_rst_n inside it, so that the edge ending that cycle must refuse the event.
  task automatic core_reset_while_ready();
    do
      @(negedge core_clk);
    while (ev_in_valid !== 1'b1 || ev_in_ready !== 1'b1);
    core_reset_now(1);
  endtask

  task automatic core_reset_now(input int low_cycles);
    core_rst_n = 1'b0;
    reset_fall_time = $realtime;
    in_forbidden = 1'b1;
    repeat (low_cycles) @(posedge core_clk);
    #(core_period / 4.0);
    core_rst_n = 1'b1;
    shadow_reset();
    for (int tile = 0; tile < TILES; tile++)
      tally_valid[tile] = 1'b0;
    fork
      begin
        @(negedge core_clk);
        out_forbidden = 1'b1;
        repeat (RESET_TO_READY_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        in_forbidden = 1'b0;
        out_forbidden = 1'b0;
      end
    join_none
  endtask

  // bist_mode gates ev_in_ready without a register, so the port may change with it.
  task automatic set_bist_mode(input logic value);
    @(negedge core_clk);
    bist_mode = value;
    static_change_time = $realtime;
    in_forbidden = value;
  endtask

  task automatic set_test_mode(input logic value);
    @(negedge core_clk);
    test_mode = value;
    static_change_time = $realtime;
  endtask

  task automatic power_up();
    failures = 0;
    checking = 1'b0;
    hclk_sampled = 1'b0;
    out_check_on = 1'b0;
    out_before_setup = 0;
    monitor_epoch = monitor_epoch_seen + 1;
    in_forbidden = 1'b0;
    out_forbidden = 1'b0;
    stream_on = 1'b0;
    watch_on = 1'b0;
    drain_on = 1'b0;
    lane_count = LANES;
    reset_fall_time = -1.0;
    static_change_time = -1.0;
    ready_mode = READY_ALWAYS;
    ready_seed = 32'h1F2E_3D4C;
    shadow_reset();
    for (int tile = 0; tile < TILES; tile++) begin
      tally_valid[tile] = 1'b0;
      activation_known[tile] = 1'b0;
    end
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    ev_in_valid = 1'b0;
    ev_in_data = '0;
    bist_mode = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ahb_idle();
    ahb_haddr = '0;
    ahb_hwdata = '0;
    core_cycles(20);
    core_rst_n = 1'b1;
    core_cycles(RESET_SEQUENCE_MAX + 8);
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    @(negedge hclk);
    checking = 1'b1;
    wait_core_ready();
    clear_all();
    out_before_setup = out_taken;
    out_check_on = 1'b1;
  endtask

  // RUN: WORKLOAD
  task automatic run_workload();
    int count;
    int action;
    int base;
    int first;
    int last;
    int outputs;
    int span;
    real delta_cycles;
    real link_load;
    load_case("workload_config0");
    read_events("workload_events0", count, action);
    $display("FIGURE workload_start_ns %0d", int'($realtime));
    base = in_taken;
    outputs = out_taken;
    drive_events(1, count);
    first = base + 200;
    last = base + 800;
    span = in_cycle[last] - in_cycle[first];
    delta_cycles = real'(span) * TILES / real'(last - first);
    $display("FIGURE delta_cycles %0.2f", delta_cycles);
    if (delta_cycles > DELTA_CYCLES_MAX)
      fail($sformatf("%0.2f cycles per delta, limit %0.1f", delta_cycles, DELTA_CYCLES_MAX));
    link_load = real'(out_taken - outputs) / real'(cycle - in_cycle[base]);
    $display("FIGURE workload_link_load %0.2f", link_load);
    if (link_load < 0.8)
      fail($sformatf("ev_out carried %0.2f events a cycle: the output link is not saturated", link_load));
    quiesce(60000);
    $display("FIGURE workload_end_ns %0d", int'($realtime));
    checkpoint("workload_preact0", "workload_activation0", 4'hF);

    // With ev_out held, a grid of events leaves masked changes at nearly every position of
    // every tile. When ev_out opens, the flushes must drain them all, lowest position first.
    ready_mode = READY_HOLD;
    send_case("workload_events1");
    core_cycles(400);
    for (int tile = 0; tile < TILES; tile++) begin
      drain_runs[tile] = 0;
      drain_position[tile] = -1;
    end
    drain_on = 1'b1;
    ready_mode = READY_ALWAYS;
    quiesce(60000);
    drain_on = 1'b0;
    checkpoint("workload_preact1", "workload_activation1", 4'hF);

    // Masked changes at NE positions 73 and 88 alone. The first flush must take 73, a
    // lowest pending position in 72 to 79 with none up to 88, and both must drain.
    load_case("workload_config2");
    ready_mode = READY_HOLD;
    send_case("workload_events2");
    core_cycles(400);
    ready_mode = READY_ALWAYS;
    checkpoint("workload_preact2", "workload_activation2", 4'b0010);
  endtask

  // RUN: IDLE
  task automatic run_idle();
    logic [31:0] status;
    int outputs;
    int valid_cycles;
    int count;
    int action;
    int base;
    int start;
    int latency;
    int expected;
    expected = ISP_TO_LIN_CYCLES + LIN_TO_LOUT_CYCLES + TAPS - 1 + LOUT_TO_SOC_CYCLES + 1;
    load_case("idle_config0");
    core_cycles(100);
    outputs = out_taken;
    valid_cycles = out_valid_cycles;
    $display("FIGURE idle_start_ns %0d", int'($realtime));
    core_cycles(2000);
    $display("FIGURE idle_end_ns %0d", int'($realtime));
    if (out_valid_cycles != valid_cycles || out_taken != outputs)
      fail("ev_out_valid rose while every tile was idle");
    if (ev_in_ready !== 1'b1)
      fail("ev_in_ready low in an idle engine");
    for (int tile = 0; tile < TILES; tile++) begin
      tile_status(tile, status);
      if (status[11:0] !== 12'h003)
        fail($sformatf("tile %0d STATUS %h while running idle", tile, status));
    end
    read_expect(spine_address(SPINE_STATUS), 32'h0000_000F, "spine STATUS while every tile runs idle");

    // Wake from idle. Each tile alone takes an event at its far corner, where only tap 8
    // is kept, so that the last operation runs through the pipeline with nothing behind
    // it. Its first output event must come at the fixed latency.
    load_case("idle_config1");
    read_stream("idle_stream1");
    read_events("idle_events1", count, action);
    for (int index = 1; index <= count; index++) begin
      core_cycles(100);
      base = in_taken;
      outputs = out_taken;
      drive_events(index, index);
      start = cycle;
      wait (out_taken > outputs || cycle - start > 200);
      latency = out_cycle[outputs % TRANSFER_LOG] - in_cycle[base];
      if (out_taken == outputs)
        fail($sformatf("corner event %0d sent nothing", index));
      else if (latency != expected)
        fail($sformatf("corner event %0d: first ev_out event after %0d cycles, the fixed latencies give %0d",
                       index, latency, expected));
    end
    quiesce(20000);
    stream_done("idle_stream1");

    // Wide records. Each corner event changes about half of the 64 channels, and each
    // record must leave in rising channel order.
    load_case("idle_config2");
    read_stream("idle_stream2");
    send_case("idle_events2");
    quiesce(20000);
    stream_done("idle_stream2");
    checkpoint("", "idle_activation2", 4'h0);
  endtask

  // RUN: LATENCY
  task automatic run_latency();
    int count;
    int action;
    int base;
    int outputs;
    int one_layer;
    int two_layer;
    int link;
    int tile_cycles;
    tile_cycles = LIN_TO_LOUT_CYCLES + LATENCY_TAP;
    load_case("latency_config0");
    read_stream("latency_stream0");
    read_events("latency_events0", count, action);
    base = in_taken;
    outputs = out_taken;
    drive_events(1, count);
    quiesce(20000);
    stream_done("latency_stream0");
    // The ev_out transfer is counted at the edge after ev_out_valid rises.
    one_layer = out_cycle[outputs % TRANSFER_LOG] - in_cycle[base];
    $display("FIGURE one_layer_cycles %0d", one_layer);
    if (one_layer != tile_cycles + ISP_TO_LIN_CYCLES + LOUT_TO_SOC_CYCLES + 1)
      fail($sformatf("one-layer path took %0d cycles, the specification's latencies give %0d", one_layer,
                     tile_cycles + ISP_TO_LIN_CYCLES + LOUT_TO_SOC_CYCLES + 1));
    checkpoint("latency_preact0", "latency_activation0", 4'h1);

    load_case("latency_config1");
    read_stream("latency_stream1");
    read_events("latency_events1", count, action);
    base = in_taken;
    outputs = out_taken;
    drive_events(1, count);
    quiesce(20000);
    stream_done("latency_stream1");
    two_layer = out_cycle[outputs % TRANSFER_LOG] - in_cycle[base];
    // The second layer adds one tile and one link, and the link is counted to
    // the input register, one edge after lin_valid.
    link = int'(two_layer - one_layer) - tile_cycles + 1;
    $display("FIGURE two_layer_cycles %0d", two_layer);
    $display("FIGURE link_latency_cycles %0d", link);
    if (link > LINK_CYCLES_MAX)
      fail($sformatf("link latency %0d cycles, limit %0d", link, LINK_CYCLES_MAX));
    else if (link != LINK_CYCLES)
      fail($sformatf("link latency %0d cycles, the specification gives %0d", link, LINK_CYCLES));
    checkpoint("", "latency_activation1", 4'h0);
    pipeline_hazards();
  endtask

  // PIPELINE HAZARDS
  // Directed cases from the counterexamples of the pipeline model, on NW alone with its
  // output to ev_out, each checked as an exact stream. First, pairs of taps on one position
  // 1 to 4 slots apart, where the add and the compare must take the newest sum and row.
  localparam int RATE_EVENTS = 12;               // last events of the stream, taken at the tile's rate

  task automatic pipeline_hazards();
    int count;
    int action;
    int base;
    int steady;
    int last;
    load_case("latency_config2");
    read_stream("latency_stream2");
    send_case("latency_events2");
    quiesce(20000);

    // With every output credit held by the first event, three taps in a row fill both
    // records and mask the third change. A change is then masked and undone, and its
    // flush must send nothing.
    read_events("latency_events3", count, action);
    watch_event(action);
    ready_mode = READY_HOLD;
    drive_events(1, count);
    core_cycles(80);
    ready_mode = READY_ALWAYS;
    quiesce(20000);
    if (watch_count != 0)
      fail($sformatf("%0d events sent for a masked change that was undone", watch_count));

    // A change masked behind two full records must wait while events with all nine taps
    // kept fill every slot, and the input rate must stay at one event per 9 cycles.
    read_events("latency_events4", count, action);
    watch_event(action);
    ready_mode = READY_HOLD;
    base = in_taken;
    fork
      drive_events(1, count);
      begin
        wait (in_taken >= base + 1);
        core_cycles(100);
        ready_mode = READY_ALWAYS;
      end
    join
    quiesce(20000);
    watch_on = 1'b0;
    last = base + count - 1;
    steady = last - RATE_EVENTS;
    $display("FIGURE hazard_slot_cycles %0.2f", real'(in_cycle[last] - in_cycle[steady]) / real'(last - steady));
    if (in_cycle[last] - in_cycle[steady] != TAPS * (last - steady))
      fail($sformatf("%0d events with every tap kept took %0d cycles, not %0d", last - steady,
                     in_cycle[last] - in_cycle[steady], TAPS * (last - steady)));
    if (watch_count != 1)
      fail($sformatf("the waiting change was sent %0d times", watch_count));
    else if (watch_cycle <= in_cycle[last])
      fail($sformatf("the waiting change was sent in cycle %0d, before the input stopped in cycle %0d",
                     watch_cycle, in_cycle[last]));

    // A flush that finds no free record is tried again only once it has left the pipeline.
    // The second record empties just after the flush's compare, and every slot is a tap from
    // then on, so the masked change waits for the end of the input. A second flush of the
    // same position, sent while the first was still in the pipeline, would find the record.
    read_events("latency_events5", count, action);
    watch_event(action);
    base = in_taken;
    drive_events(1, count);
    quiesce(20000);
    stream_done("latency_stream2");
    watch_on = 1'b0;
    last = base + count - 1;
    steady = last - RATE_EVENTS;
    if (in_cycle[last] - in_cycle[steady] != TAPS * (last - steady))
      fail($sformatf("%0d events after the failed flush took %0d cycles, not %0d", last - steady,
                     in_cycle[last] - in_cycle[steady], TAPS * (last - steady)));
    if (watch_count != 1)
      fail($sformatf("the change behind the failed flush was sent %0d times", watch_count));
    else if (watch_cycle <= in_cycle[last])
      fail($sformatf("the change behind the failed flush was sent in cycle %0d, before the input stopped in cycle %0d",
                     watch_cycle, in_cycle[last]));
    checkpoint("latency_preact2", "latency_activation2", 4'h1);
  endtask

  // RUN: OUTPUT BURSTS AGAINST CREDITS
  // Each event is a burst of one to four output events, 80 cycles after the one
  // before, long enough for the tile's clock gate to close. ev_out_ready is held
  // low after some bursts so that credits are still out when the gate closes,
  // and then across six bursts, more events than the tile has credits.
  task automatic run_credits();
    int count;
    int action;
    int base;
    load_case("credits_config0");
    read_stream("credits_stream0");
    read_events("credits_events0", count, action);
    base = in_taken;
    fork
      drive_events(1, count);
      begin
        for (int burst = 2; burst < count; burst++) begin
          wait (in_taken >= base + burst + 1);
          ready_mode = READY_HOLD;
          core_cycles(40);
          ready_mode = READY_ALWAYS;
        end
      end
    join
    quiesce(20000);
    stream_done("credits_stream0");

    read_events("credits_events1", count, action);
    ready_mode = READY_HOLD;
    drive_events(1, count);
    core_cycles(200);
    ready_mode = READY_ALWAYS;
    checkpoint("", "credits_activation1", 4'h0);
  endtask

  // RUN: BIST
  task automatic run_bist();
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] weight;
    int count;
    int start;
    int taken_at_start;
    int taken_before;
    int taken_while_running;
    int bist_cycles;
    load_case("bist_config0");

    write_refused(spine_address(SPINE_BIST_CTRL), 32'h1, "BIST start with bist_mode low");
    set_bist_mode(1'b1);
    read_expect(spine_address(SPINE_STATUS), 32'h0000_01E1, "spine STATUS, bist_mode high, NW running");
    write_refused(spine_address(SPINE_BIST_CTRL), 32'h1, "BIST start while NW runs");
    write_refused(tile_address(NW, TILE_CTRL), 32'h0, "CTRL write with bist_mode high");
    set_bist_mode(1'b0);
    tile_stop(NW);
    set_bist_mode(1'b1);
    for (int tile = 0; tile < TILES; tile++) begin
      read_refused(tile_address(tile, TILE_RECT), $sformatf("tile %0d RECT read with bist_mode high", tile));
      write_refused(tile_address(tile, TILE_LAYER), 32'h1, $sformatf("tile %0d LAYER write with bist_mode high", tile));
    end

    // An event waits at ev_in through the whole pass.
    @(negedge core_clk);
    ev_in_data = 32'h0505_0010;
    ev_in_valid = 1'b1;
    write_ok(spine_address(SPINE_BIST_CTRL), 32'h1);
    taken_at_start = in_taken;
    taken_while_running = in_taken;
    read_ok(spine_address(SPINE_BIST_STATUS), status);
    if (status[1:0] !== 2'b01)
      fail($sformatf("BIST_STATUS %h right after the start", status));
    write_refused(spine_address(SPINE_BIST_CTRL), 32'h1, "BIST start during a pass");
    write_refused(tile_address(NE, TILE_CTRL), 32'h1, "CTRL write during BIST");
    write_refused(tile_address(NE, TILE_CHAN + 3), 32'h0000_0101, "CHAN write during BIST");
    write_refused(tile_address(SW, TILE_WEIGHT + 5), 32'h0102_0304, "WEIGHT write during BIST");
    write_refused(tile_address(SE, TILE_RECT), 32'h0084_0000, "RECT write during BIST");
    read_refused(tile_address(NW, TILE_PREACT), "PREACT read during BIST");
    read_ok(tile_address(SE, TILE_STATUS), data);
    read_ok(tile_address(SE, TILE_BIST_RESULT), data);
    read_expect(spine_address(SPINE_ID), ID_VALUE, "ID during BIST");
    start = cycle;
    forever begin
      taken_before = in_taken;
      read_ok(spine_address(SPINE_BIST_STATUS), status);
      if (status[0] === 1'b1)
        taken_while_running = taken_before;
      if (status[1:0] === 2'b10)
        break;
      if (cycle - start > 3 * BIST_CYCLES_MAX) begin
        fail($sformatf("BIST pass not done after %0d cycles (BIST_STATUS %h)", cycle - start, status));
        break;
      end
    end
    if (taken_while_running != taken_at_start)
      fail("ev_in took an event during the BIST pass");
    bist_cycles = int'(status[31:16]);
    $display("FIGURE bist_cycles %0d", bist_cycles);
    if (bist_cycles > BIST_CYCLES_MAX || bist_cycles == 0)
      fail($sformatf("BIST pass took %0d cycles, limit %0d", bist_cycles, BIST_CYCLES_MAX));
    if (bist_cycles != BIST_TILE_CYCLES)
      note($sformatf("BIST pass took %0d cycles, a tile's pass takes %0d", bist_cycles, BIST_TILE_CYCLES));
    if (status[2] !== 1'b0 || status[7:4] !== 4'h0)
      fail($sformatf("BIST_STATUS %h reports a failure", status));
    for (int tile = 0; tile < TILES; tile++) begin
      read_expect(tile_address(tile, TILE_BIST_RESULT), 32'h8000_0000, $sformatf("tile %0d BIST_RESULT", tile));
      tile_status(tile, status);
      if (status[4:3] !== 2'b01)
        fail($sformatf("tile %0d STATUS %h after BIST", tile, status));
    end
    core_cycles(20);
    ev_in_valid = 1'b0;
    set_bist_mode(1'b0);

    // Test patterns are left in every macro, so weights are loaded and the tiles cleared again.
    clear_all();
    load_case("bist_config1");
    send_case("bist_events1");
    checkpoint("bist_preact1", "bist_activation1", 4'h1);

    // With test_mode high every macro's chip enable is held low. A WEIGHT write and events
    // into all four tiles must leave weights, pre-activations and last-sent values as they
    // were. What the tiles send meanwhile comes from stale read data, so their tallies are
    // set aside.
    load_case("bist_config2");
    read_preact("bist_preact2", count);
    tile_stop(NW);
    read_ok(tile_address(NW, TILE_WEIGHT + 3), weight);
    for (int tile = 0; tile < TILES; tile++)
      tally_valid[tile] = 1'b0;
    set_test_mode(1'b1);
    write_ok(tile_address(NW, TILE_WEIGHT + 3), ~weight);
    tile_run(NW);
    send_case("bist_events2");
    quiesce(20000);
    for (int tile = 0; tile < TILES; tile++)
      tile_stop(tile);
    set_test_mode(1'b0);
    read_expect(tile_address(NW, TILE_WEIGHT + 3), weight, "WEIGHT written with test_mode high");
    check_readback(count, 4'hF, 4'hF);

    // BIST flags of idle tiles return to 0 with a core reset.
    core_reset_pulse(1);
    wait_core_ready();
    read_expect(spine_address(SPINE_BIST_STATUS), 32'h0, "BIST_STATUS after core reset");
    for (int tile = 0; tile < TILES; tile++) begin
      read_expect(tile_address(tile, TILE_BIST_RESULT), 32'h0, $sformatf("tile %0d BIST_RESULT after core reset", tile));
      tile_status(tile, status);
      if (status[4:3] !== 2'b00)
        fail($sformatf("tile %0d STATUS %h: BIST flags survive a core reset", tile, status));
    end
  endtask

  // RUN: MULTICAST, EDGES, SATURATION AND THRESHOLD 0
  // The events open with a burst that uses up NW's credits, so that the border event after
  // it is taken by NE at once and by NW later. Both tiles must take it exactly once.
  task automatic run_multicast();
    int count;
    int action;
    load_case("multicast_config0");
    ready_mode = READY_RANDOM;
    read_events("multicast_events0", count, action);
    drive_events(1, action);
    if (stall_max == 0)
      fail("the burst into NW never held up ev_in, so no destination ran out of credit");

    // Words that need a stopped tile are refused while the tiles work, and change nothing.
    fork
      drive_events(action + 1, count);
      for (int tile = 0; drive_requested != drive_done; tile = (tile + 1) % TILES) begin
        read_refused(tile_address(tile, TILE_PREACT + 32 * tile + 5), "PREACT read of a working tile");
        read_refused(tile_address(tile, TILE_LAST + 16 * tile + 3), "LAST read of a working tile");
        read_refused(tile_address(tile, TILE_WEIGHT + 9), "WEIGHT read of a working tile");
        write_refused(tile_address(tile, TILE_WEIGHT + 16 * tile + 2), 32'h7F7F_7F7F, "WEIGHT write to a working tile");
        write_refused(tile_address(tile, TILE_CHAN + 5 + tile), 32'h000F_FF00, "CHAN write to a working tile");
        write_refused(tile_address(tile, TILE_RECT), 32'h0014_0000, "RECT write to a working tile");
      end
    join
    ready_mode = READY_ALWAYS;
    checkpoint("multicast_preact0", "multicast_activation0", 4'hF);
  endtask

  // RUN: CHAINED LAYERS
  task automatic run_chain();
    load_case("chain_config0");
    ready_mode = READY_RANDOM;
    send_case("chain_events0");
    checkpoint("chain_preact0", "chain_activation0", 4'hF);
    load_case("chain_config1");
    send_case("chain_events1");
    checkpoint("chain_preact1", "chain_activation1", 4'hF);

    // reversed chain on rectangles one position apart
    load_case("chain_config2");
    send_case("chain_events2");
    checkpoint("chain_preact2", "chain_activation2", 4'hF);

    // south feeding north at the top of the coordinate range
    load_case("chain_config3");
    send_case("chain_events3");
    ready_mode = READY_ALWAYS;
    checkpoint("chain_preact3", "chain_activation3", 4'hF);

    // NE and SW both feed NW, whose egress must take them in turn
    load_case("chain_config4");
    turn_count = 0;
    turn_on = 1'b1;
    send_case("chain_events4");
    checkpoint("", "chain_activation4", 4'h0);
    turn_on = 1'b0;
    check_turns();
  endtask

  // NW turns the events of NE into ev_out events at (20, 7) and those of SW at (11, 8).
  // While both sources wait, the round robin alternates them, so a long run of one point
  // while the other still has events to come means that one source was passed over.
  localparam int TURN_RUN_MAX = 6;
  localparam logic [15:0] TURN_NE = 16'h1407;
  localparam logic [15:0] TURN_SW = 16'h0B08;

  task automatic check_turns();
    int run;
    int longest;
    int last_ne;
    int last_sw;
    int switches;
    last_ne = -1;
    last_sw = -1;
    for (int index = 0; index < turn_count; index++) begin
      if (turn_point[index] == TURN_NE)
        last_ne = index;
      else if (turn_point[index] == TURN_SW)
        last_sw = index;
      else
        fail($sformatf("ev_out event at %h from neither source", turn_point[index]));
    end
    run = 0;
    longest = 0;
    switches = 0;
    for (int index = 0; index < turn_count && index <= last_ne && index <= last_sw; index++) begin
      if (index > 0 && turn_point[index] == turn_point[index - 1]) begin
        run++;
      end else begin
        run = 1;
        switches++;
      end
      if (run > longest)
        longest = run;
    end
    $display("FIGURE chain_turn_longest_run %0d", longest);
    $display("FIGURE chain_turn_switches %0d", switches);
    if (turn_count < 32)
      fail($sformatf("NW sent only %0d events with two sources", turn_count));
    if (longest > TURN_RUN_MAX)
      fail($sformatf("NW sent %0d events in a row from one source while the other waited", longest));
  endtask

  // RUN: STOP UNDER TRAFFIC, RELOAD AND RESTART
  task automatic run_stop();
    int count;
    int action;
    int pre_count;
    int base;
    int taken_at_stop;
    int stop_start;
    logic [31:0] status;
    load_case("stop_config0");
    ready_mode = READY_RANDOM;
    read_events("stop_events0", count, action);
    base = in_taken;
    fork
      drive_events(1, count);
      begin
        wait (in_taken >= base + action);
        stop_start = cycle;
        taken_at_stop = in_taken;
        write_ok(tile_address(NE, TILE_CTRL), 32'h0);
        wait_stopped(NE);
        $display("FIGURE stop_cycles %0d", cycle - stop_start);
        read_ok(spine_address(SPINE_STATUS), status);
        if (status[7:0] !== 8'h2D)
          fail($sformatf("spine STATUS %h with NE stopped", status));
        if (in_taken - taken_at_stop < 20)
          fail("ISP input stood still while NE was stopping");
      end
    join
    $display("FIGURE stop_input_wait_cycles %0d", stall_max);
    if (stall_max > STALL_LIMIT)
      fail($sformatf("an ISP event waited %0d cycles, limit %0d", stall_max, STALL_LIMIT));
    quiesce(60000);
    read_preact("stop_preact1", pre_count);
    check_readback(pre_count, 4'b0010, 4'h0);

    load_case("stop_config1");
    send_case("stop_events1");
    ready_mode = READY_ALWAYS;
    checkpoint("stop_preact1", "stop_activation1", 4'hF);
  endtask

  // CREDIT FINGERPRINT
  // The timing of one burst into NW from an idle engine: the ev_in transfers in its first
  // FINGERPRINT_WINDOW cycles, and the cycles of its first FINGERPRINT_OUTPUTS ev_out
  // transfers. The same burst before and after a reset must give the same timing, or a
  // link has lost or gained a credit.
  localparam int FINGERPRINT_WINDOW = 40;
  localparam int FINGERPRINT_OUTPUTS = 16;
  int fingerprint_inputs [2];
  int fingerprint_outputs [2][FINGERPRINT_OUTPUTS];
  bit fingerprint_complete [2];

  task automatic credit_fingerprint(input int phase, input int last);
    int base;
    int outputs;
    int start;
    ready_mode = READY_ALWAYS;
    core_cycles(20);
    base = in_taken;
    outputs = out_taken;
    drive_events(1, last);
    start = cycle;
    wait (out_taken >= outputs + FINGERPRINT_OUTPUTS || cycle - start > 4000);
    fingerprint_complete[phase] = out_taken >= outputs + FINGERPRINT_OUTPUTS;
    if (!fingerprint_complete[phase])
      fail($sformatf("the burst into NW gave %0d ev_out events, not %0d", out_taken - outputs, FINGERPRINT_OUTPUTS));
    fingerprint_inputs[phase] = 0;
    for (int index = base; index < base + last; index++)
      if (in_cycle[index] - in_cycle[base] < FINGERPRINT_WINDOW)
        fingerprint_inputs[phase]++;
    for (int index = 0; index < FINGERPRINT_OUTPUTS; index++)
      fingerprint_outputs[phase][index] = out_cycle[(outputs + index) % TRANSFER_LOG] - in_cycle[base];
  endtask

  // A CHAN word with every field away from 0 and different in every lane and tile.
  localparam logic [31:0] CHAN_ALL_ONES = 32'h000F_ABFF;   // scale 0xAB has every Booth digit flop set

  function automatic logic [31:0] channel_pattern(int tile, int lane);
    return {12'd0, 4'(lane + tile + 1), 8'(3 * lane + tile + 1), 8'(255 - lane - 16 * tile)};
  endfunction

  // CHAN WRITE CUT BY A CORE RESET
  // Every attempt starts its transfer at the same phase of hclk against core_clk, so the
  // bridge and the tile meet the same core edges each time, and drops core_rst_n one core
  // cycle later than the attempt before. The attempts reach from before the request leaves
  // the bridge to past the cycle in which the tile writes the channel word, so the tile's
  // reset starts in each cycle of the write in turn, that one included.
  localparam int CUT_DELAYS = 16;                // attempts, reset 0 to 15 core edges into the transfer
  localparam real CUT_PHASE_LOW = 0.40;          // ns from a core_clk edge to the transfer's hclk falling edge
  localparam real CUT_PHASE_HIGH = 0.52;

  // Returns just after the hclk falling edge that comes before one in the window.
  task automatic hclk_before_phase();
    realtime phase;
    do begin
      @(negedge hclk);
      phase = $realtime + HCLK_PERIOD - core_edge_time;
      while (phase >= core_period)
        phase -= core_period;
    end while (phase < CUT_PHASE_LOW || phase > CUT_PHASE_HIGH);
    #0.01;
  endtask

  task automatic chan_write_cut(input int delay);
    logic [31:0] address;
    logic error;
    address = tile_address(delay % TILES, TILE_CHAN + (9 * delay) % LANES);
    hclk_before_phase();
    fork
      reg_write(address, CHAN_ALL_ONES, error);
      begin
        @(negedge hclk);
        repeat (delay) @(posedge core_clk);
        #(core_period / 4.0);
        core_reset_now(1);
      end
    join
    if (!error)
      fail($sformatf("CHAN write to %h ended OKAY across a core reset %0d edges into it", address, delay));
    wait_core_ready();
    read_expect(address, 32'h0, $sformatf("CHAN word cut by a core reset %0d edges into the write", delay));
  endtask

  // RUN: CORE RESET ALONE
  task automatic run_core_reset();
    int count;
    int action;
    int base;
    int taken;
    logic [31:0] data;
    logic error;
    int rise;
    int first_after;
    int burst;
    load_case("core_reset_config0");
    read_events("core_reset_events0", count, action);
    burst = action >> 16;
    credit_fingerprint(0, burst);
    ready_mode = READY_RANDOM;
    base = in_taken - burst;
    fork
      drive_events(burst + 1, count);
      begin
        wait (in_taken >= base + (action & 'hFFFF));
        fork
          reg_read(tile_address(SE, TILE_STATUS), data, error);
          begin
            wait (ahb_address_taken);
            core_reset_while_ready();
            rise = cycle;
            taken = in_taken;
          end
        join
        if (!error)
          fail("a read pending across a core reset ended OKAY");

        // first access after the release, refused only while the reset sequence runs
        do
          reg_read(spine_address(SPINE_ID), data, error);
        while (error && cycle - rise < 20 * RESET_SEQUENCE_MAX);
        $display("FIGURE core_reset_first_access_cycles %0d", cycle - rise);
        if (error || data !== ID_VALUE)
          fail($sformatf("ID read after core reset: %s %h", error ? "ERROR" : "OKAY", data));
        if (cycle - rise > RESET_SEQUENCE_MAX + 60)
          fail($sformatf("first access served %0d cycles after core_rst_n rose", cycle - rise));
        wait (in_taken > taken || cycle - rise > 4 * RESET_SEQUENCE_MAX);
        first_after = in_cycle[taken] - rise;
        $display("FIGURE core_reset_ready_cycles %0d", first_after);
        if (in_taken == taken || first_after != RESET_TO_READY_CYCLES)
          fail($sformatf("first ev_in transfer %0d cycles after core_rst_n rose, the specification gives %0d",
                         first_after, RESET_TO_READY_CYCLES));
      end
    join
    ready_mode = READY_ALWAYS;
    core_cycles(20);

    // every channel word back at its reset value, the loaded ones included
    for (int tile = 0; tile < TILES; tile++)
      for (int lane = 0; lane < LANES; lane++)
        read_expect(tile_address(tile, TILE_CHAN + lane), 32'h0, "CHAN word after a core reset in mid-traffic");

    // CHAN writes cut by core resets, then the traffic below on the same tiles
    for (int delay = 0; delay < CUT_DELAYS; delay++)
      chan_write_cut(delay);

    // every channel word written with ones, then a core reset alone
    for (int tile = 0; tile < TILES; tile++)
      for (int lane = 0; lane < LANES; lane++)
        write_ok(tile_address(tile, TILE_CHAN + lane), CHAN_ALL_ONES);
    core_reset_pulse(1);
    wait_core_ready();
    for (int tile = 0; tile < TILES; tile++)
      for (int lane = 0; lane < LANES; lane++)
        read_expect(tile_address(tile, TILE_CHAN + lane), 32'h0, "CHAN word written before a core reset");

    clear_all();
    load_case("core_reset_config1");
    read_events("core_reset_events1", count, action);
    burst = action >> 16;
    credit_fingerprint(1, burst);
    $display("FIGURE core_reset_burst_inputs %0d", fingerprint_inputs[1]);
    if (fingerprint_inputs[1] != fingerprint_inputs[0])
      fail($sformatf("ev_in took %0d events in the first %0d cycles of the burst after the reset, %0d before",
                     fingerprint_inputs[1], FINGERPRINT_WINDOW, fingerprint_inputs[0]));
    for (int index = 0; index < FINGERPRINT_OUTPUTS && fingerprint_complete[0] && fingerprint_complete[1]; index++) begin
      if (fingerprint_outputs[1][index] != fingerprint_outputs[0][index]) begin
        fail($sformatf("ev_out event %0d of the burst came %0d cycles after its start, %0d before the reset",
                       index, fingerprint_outputs[1][index], fingerprint_outputs[0][index]));
        break;
      end
    end
    ready_mode = READY_RANDOM;
    drive_events(burst + 1, count);
    ready_mode = READY_ALWAYS;
    checkpoint("core_reset_preact1", "core_reset_activation1", 4'hF);

    // Reset of idle tiles with every register away from its reset value. Each CHAN word
    // is read back first, so that a lost write is not taken for a reset. It is then set
    // to CHAN_ALL_ONES, which sets every flop of the channel registers, as the scale is
    // held as its Booth digits.
    for (int tile = 0; tile < TILES; tile++) begin
      tile_stop(tile);
      write_ok(tile_address(tile, TILE_LAYER), (tile + 1) % 4);
      for (int lane = 0; lane < lane_count; lane++)
        write_ok(tile_address(tile, TILE_CHAN + lane), channel_pattern(tile, lane));
      for (int lane = 0; lane < lane_count; lane++)
        read_expect(tile_address(tile, TILE_CHAN + lane), channel_pattern(tile, lane),
                    $sformatf("tile %0d CHAN[%0d] written", tile, lane));
      for (int lane = 0; lane < lane_count; lane++)
        write_ok(tile_address(tile, TILE_CHAN + lane), CHAN_ALL_ONES);
      tile_run(tile);
    end
    // reset with ev_out_ready held low
    core_cycles(200);
    ready_mode = READY_HOLD;
    core_reset_pulse(1);
    wait_core_ready();
    ready_mode = READY_ALWAYS;
    read_expect(spine_address(SPINE_STATUS), 32'h0000_00F0, "spine STATUS after reset");
    read_expect(spine_address(SPINE_BIST_STATUS), 32'h0, "BIST_STATUS after reset");
    for (int tile = 0; tile < TILES; tile++) begin
      read_expect(tile_address(tile, TILE_STATUS), 32'h0000_0002, $sformatf("tile %0d STATUS after reset", tile));
      read_expect(tile_address(tile, TILE_CTRL), 32'h0, $sformatf("tile %0d CTRL after reset", tile));
      read_expect(tile_address(tile, TILE_LAYER), 32'h0, $sformatf("tile %0d LAYER after reset", tile));
      read_expect(tile_address(tile, TILE_RECT), 32'h0, $sformatf("tile %0d RECT after reset", tile));
      read_expect(tile_address(tile, TILE_BIST_RESULT), 32'h0, $sformatf("tile %0d BIST_RESULT after reset", tile));
      for (int lane = 0; lane < lane_count; lane++)
        read_expect(tile_address(tile, TILE_CHAN + lane), 32'h0, $sformatf("tile %0d CHAN[%0d] after reset", tile, lane));
    end
  endtask

  // RUN: HRESETN ALONE
  // Pulses hresetn for low_cycles, delay cycles into the data phase of a transfer
  // that waits on the core side, then starts the next transfer in the first cycle
  // after the release.
  task automatic hreset_during_access(input logic write, input logic [31:0] pending, input logic [31:0] next,
                                      input logic [31:0] expected, input int low_cycles, input int delay = 1);
    logic [31:0] data;
    logic error;
    int waits;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = pending[20:0];
    ahb_htrans = TRANS_NONSEQ;
    ahb_hwrite = write;
    ahb_hsize = SIZE_WORD;
    @(negedge hclk);
    if (ahb_ready_seen !== 1'b1)
      fail("slave busy before the hresetn pulse");
    ahb_idle();
    ahb_hwdata = 32'h0000_0001;
    repeat (delay) begin
      @(negedge hclk);
      if (ahb_ready_seen === 1'b1)
        note("transfer ended before the hresetn pulse");
    end
    hresetn = 1'b0;
    repeat (low_cycles) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    ahb_transfer(1'b0, next, 32'h0, SIZE_WORD, TRANS_NONSEQ, data, error, waits);
    if (waits != 0)
      fail($sformatf("first transfer after hresetn waited %0d cycles in its address phase", waits));
    if (error)
      fail($sformatf("first read of %h after hresetn refused", next));
    else if (data !== expected)
      fail($sformatf("first read of %h after hresetn returned %h, expected %h", next, data, expected));
  endtask

  task automatic run_ahb_reset();
    int count;
    int action;
    int base;
    load_case("ahb_reset_config0");
    ready_mode = READY_RANDOM;
    read_events("ahb_reset_events0", count, action);
    base = in_taken;
    fork
      drive_events(1, count);
      begin
        wait (in_taken >= base + action);
        hreset_during_access(1'b0, spine_address(SPINE_ID), tile_address(NW, TILE_CTRL), 32'h1, 2);
        hreset_during_access(1'b0, tile_address(NW, TILE_CTRL), spine_address(SPINE_ID), ID_VALUE, 1);
        hreset_during_access(1'b1, tile_address(NE, TILE_CTRL), spine_address(SPINE_STATUS), 32'h0000_000F, 1);
      end
    join
    ready_mode = READY_ALWAYS;
    checkpoint("ahb_reset_preact0", "ahb_reset_activation0", 4'hF);

    // the same with stopped tiles and distinct values in neighbouring words
    for (int tile = 0; tile < TILES; tile++)
      tile_stop(tile);
    // A memory word keeps the core side busy longest, with the tile's clock gate closed.
    for (int lane = 0; lane < 12; lane++)
      write_ok(tile_address(NE, TILE_CHAN + lane), 32'h0000_0101 * lane);
    for (int word = 0; word < 4; word++)
      write_ok(tile_address(NE, TILE_WEIGHT + 16 * 250 + word), 32'hA5A5_0000 + word);
    for (int delay = 1; delay <= 4; delay++) begin
      for (int low = 1; low <= 2; low++) begin
        core_cycles(100);
        hreset_during_access(1'b0, tile_address(NE, TILE_WEIGHT + 16 * 250), tile_address(NE, TILE_CHAN + 6),
                             32'h0000_0606, low, delay);
        core_cycles(100);
        hreset_during_access(1'b0, tile_address(NE, TILE_WEIGHT + 16 * 250 + 1),
                             tile_address(NE, TILE_WEIGHT + 16 * 250 + 2), 32'hA5A5_0002, low, delay);
      end
    end
    core_cycles(100);
    hreset_during_access(1'b0, tile_address(NE, TILE_CHAN + 5), tile_address(NE, TILE_CHAN + 6), 32'h0000_0606, 2);
    hreset_during_access(1'b0, tile_address(NE, TILE_CHAN + 7), tile_address(NE, TILE_CHAN + 7), 32'h0000_0707, 1);
    hreset_during_access(1'b1, tile_address(NE, TILE_CHAN + 9), tile_address(NE, TILE_CHAN + 10), 32'h0000_0A0A, 1);
    read_expect(tile_address(NE, TILE_CHAN + 8), 32'h0000_0808, "CHAN[8] after hresetn pulses");
    read_expect(tile_address(NE, TILE_WEIGHT + 16 * 250 + 3), 32'hA5A5_0003, "WEIGHT after hresetn pulses");
  endtask

  // RUN: AHB-LITE ERROR RESPONSES
  task automatic run_ahb_errors();
    logic [31:0] data;
    logic [31:0] original;
    logic error;
    int waits;
    int words [8];
    load_case("ahb_errors_config0");
    tile_clear(NW);

    // windows 5 to 7
    for (int window = 5; window <= 7; window++) begin
      ahb_transfer(1'b0, {11'd0, 3'(window), 16'h0000, 2'b00}, 32'h0, SIZE_WORD, TRANS_NONSEQ, data, error, waits);
      if (!error)
        fail($sformatf("read of window %0d accepted", window));
      ahb_transfer(1'b1, {11'd0, 3'(window), 16'h0001, 2'b00}, 32'h1, SIZE_WORD, TRANS_NONSEQ, data, error, waits);
      if (!error)
        fail($sformatf("write to window %0d accepted", window));
    end

    // sizes other than a word, and unaligned addresses
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ahb_transfer(1'b0, spine_address(SPINE_ID), 32'h0, 3'(size), TRANS_NONSEQ, data, error, waits);
      if (!error)
        fail($sformatf("read with HSIZE %0d accepted", size));
      ahb_transfer(1'b1, tile_address(NW, TILE_LAYER), 32'h3, 3'(size), TRANS_NONSEQ, data, error, waits);
      if (!error)
        fail($sformatf("write with HSIZE %0d accepted", size));
    end
    for (int offset = 1; offset <= 3; offset++) begin
      ahb_transfer(1'b0, spine_address(SPINE_ID) | offset, 32'h0, SIZE_WORD, TRANS_NONSEQ, data, error, waits);
      if (!error)
        fail($sformatf("read at byte offset %0d accepted", offset));
      ahb_transfer(1'b1, tile_address(NW, TILE_LAYER) | offset, 32'h3, SIZE_WORD, TRANS_NONSEQ, data, error, waits);
      if (!error)
        fail($sformatf("write at byte offset %0d accepted", offset));
    end
    read_expect(tile_address(NW, TILE_LAYER), 32'h0, "LAYER after refused writes");

    // words outside the maps
    read_refused(spine_address(4), "spine word 4");
    read_refused(spine_address('hFFFF), "spine word FFFF");
    write_refused(spine_address(4), 32'h1, "spine word 4");
    words = '{'h0005, 'h00FF, 'h0140, 'h0FFF, 'h3800, 'h4000, 'h8000, 'hFFFF};
    foreach (words[index]) begin
      read_refused(tile_address(NW, words[index]), $sformatf("tile word %h", words[index]));
      write_refused(tile_address(NW, words[index]), 32'h0, $sformatf("tile word %h", words[index]));
    end

    // read-only words
    write_refused(spine_address(SPINE_ID), 32'h0, "ID");
    write_refused(spine_address(SPINE_STATUS), 32'h0, "spine STATUS");
    write_refused(spine_address(SPINE_BIST_STATUS), 32'h0, "BIST_STATUS");
    read_expect(spine_address(SPINE_ID), ID_VALUE, "ID after refused write");
    write_refused(tile_address(NW, TILE_STATUS), 32'h1, "tile STATUS");
    write_refused(tile_address(NW, TILE_BIST_RESULT), 32'h1, "BIST_RESULT");
    write_refused(tile_address(NW, TILE_PREACT + 37), 32'h1234_5678, "PREACT");
    write_refused(tile_address(NW, TILE_LAST + 21), 32'h0102_0304, "LAST");
    read_expect(tile_address(NW, TILE_PREACT + 37), 32'h0, "PREACT after refused write");
    read_expect(tile_address(NW, TILE_LAST + 21), 32'h0, "LAST after refused write");
    read_expect(tile_address(NW, TILE_STATUS), 32'h0000_0002, "STATUS after refused write");

    // RECT limits, and unused bits
    write_ok(tile_address(NW, TILE_RECT), 32'h0017_0000);
    read_expect(tile_address(NW, TILE_RECT), 32'h0017_0000, "RECT 128 x 1");
    write_refused(tile_address(NW, TILE_RECT), 32'h0004_0000, "RECT with height 0");
    write_refused(tile_address(NW, TILE_RECT), 32'h0027_0000, "RECT 128 x 2");
    write_refused(tile_address(NW, TILE_RECT), 32'h0094_0000, "RECT 16 x 9");
    write_refused(tile_address(NW, TILE_RECT), 32'hFFFF_FFFF, "RECT with every bit set");
    read_expect(tile_address(NW, TILE_RECT), 32'h0017_0000, "RECT after refused writes");
    write_ok(tile_address(NW, TILE_RECT), 32'hF108_0810);
    read_expect(tile_address(NW, TILE_RECT), 32'h0100_0810, "RECT 1 x 16 with unused bits set");
    write_ok(tile_address(NW, TILE_LAYER), 32'hFFFF_FFFE);
    read_expect(tile_address(NW, TILE_LAYER), 32'h2, "LAYER with unused bits set");
    write_ok(tile_address(NW, TILE_CHAN + 63), 32'hFFFF_FFFF);
    read_expect(tile_address(NW, TILE_CHAN + 63), 32'h000F_FFFF, "CHAN with unused bits set");
    write_ok(tile_address(NW, TILE_WEIGHT + 16 * 200 + 3), 32'h80FF_7F01);
    read_expect(tile_address(NW, TILE_WEIGHT + 16 * 200 + 3), 32'h80FF_7F01, "WEIGHT round trip");
    write_ok(tile_address(NW, TILE_LAYER), 32'h0);
    write_ok(tile_address(NW, TILE_RECT), 32'h0084_0000);

    // IDLE and BUSY transfers, and a NONSEQ without HSEL, change nothing
    ahb_transfer(1'b1, tile_address(NW, TILE_CTRL), 32'h1, SIZE_WORD, TRANS_IDLE, data, error, waits);
    if (error)
      fail("IDLE transfer got ERROR");
    ahb_transfer(1'b1, tile_address(NW, TILE_CTRL), 32'h1, SIZE_WORD, TRANS_BUSY, data, error, waits);
    if (error)
      fail("BUSY transfer got ERROR");
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = TRANS_NONSEQ;
    ahb_hwrite = 1'b1;
    ahb_haddr = 21'(tile_address(NW, TILE_CTRL));
    @(negedge hclk);
    ahb_idle();
    ahb_hwdata = 32'h1;
    repeat (4) @(negedge hclk);
    read_expect(tile_address(NW, TILE_CTRL), 32'h0, "CTRL after IDLE, BUSY and unselected writes");

    // a running tile serves STATUS, CTRL and BIST_RESULT and refuses the stopped words
    read_ok(tile_address(NW, TILE_CHAN + 2), original);
    tile_run(NW);
    read_expect(tile_address(NW, TILE_CTRL), 32'h1, "CTRL while running");
    read_ok(tile_address(NW, TILE_STATUS), data);
    if (data[0] !== 1'b1)
      fail($sformatf("STATUS %h while running", data));
    read_expect(tile_address(NW, TILE_BIST_RESULT), 32'h0, "BIST_RESULT while running");
    read_expect(spine_address(SPINE_STATUS), 32'h0000_00E1, "spine STATUS while NW runs");
    read_refused(tile_address(NW, TILE_LAYER), "LAYER read while running");
    read_refused(tile_address(NW, TILE_RECT), "RECT read while running");
    read_refused(tile_address(NW, TILE_CHAN + 2), "CHAN read while running");
    read_refused(tile_address(NW, TILE_WEIGHT + 1), "WEIGHT read while running");
    read_refused(tile_address(NW, TILE_PREACT + 1), "PREACT read while running");
    read_refused(tile_address(NW, TILE_LAST + 1), "LAST read while running");
    write_refused(tile_address(NW, TILE_LAYER), 32'h1, "LAYER write while running");
    write_refused(tile_address(NW, TILE_RECT), 32'h0081_0000, "RECT write while running");
    write_refused(tile_address(NW, TILE_CHAN + 2), 32'h0, "CHAN write while running");
    write_refused(tile_address(NW, TILE_WEIGHT + 1), 32'h0, "WEIGHT write while running");
    tile_stop(NW);
    read_expect(tile_address(NW, TILE_LAYER), 32'h0, "LAYER after writes refused while running");
    read_expect(tile_address(NW, TILE_RECT), 32'h0084_0000, "RECT after writes refused while running");
    read_expect(tile_address(NW, TILE_CHAN + 2), original, "CHAN after writes refused while running");
    write_refused(spine_address(SPINE_BIST_CTRL), 32'h1, "BIST start with bist_mode low");
  endtask

  // Reads the groups of a PREACT file, one for each event. Bit 0 of a group's state
  // stays set if every word reads 0, and bit 1 if every word reads the event's own value.
  task automatic group_states(input string name, output int groups, output int state [64]);
    int count;
    logic [31:0] address;
    logic [31:0] data;
    logic error;
    read_preact(name, count);
    groups = 0;
    for (int entry = 1; entry <= count; entry++) begin
      address = preact_memory[entry][63:32];
      if (address == GROUP_MARK) begin
        groups++;
        state[groups - 1] = 3;
        continue;
      end
      reg_read(address, data, error);
      if (error)
        fail($sformatf("PREACT read of %h refused", address));
      if (data !== 32'h0)
        state[groups - 1] &= ~1;
      if (data !== preact_memory[entry][31:0])
        state[groups - 1] &= ~2;
    end
  endtask

  // TWO CLEARS IN A ROW
  // The second CTRL write lands while the first clear runs, so the second clear starts in
  // the cycle after the first one's last operation, and the clearing flag must not fall in
  // between. In that one cycle the second clear is pending and none runs, and a read must
  // fall on it to see a flag that leaves the pending clear out. Reads come about 30 core
  // cycles apart, so each trial moves that cycle against them. The first clear waits for
  // the event in progress, taken from a stream of events that skip all their taps and that
  // starts one cycle later in each trial, and the reads move in steps of two hclk cycles.
  localparam int CLEAR_READ_SHIFTS = 4;
  localparam int CLEAR_EVENT_LEADS = 10;
  localparam int CLEAR_WRITE_WAIT = 3;           // hclk cycles, so that the stream runs when the write arrives
  localparam int CLEAR_DRAIN_CYCLES = 60;

  task automatic clear_twice();
    int count;
    int action;
    int start;
    int reads;
    bit fell;
    logic [31:0] data;
    read_events("clear_events4", count, action);
    for (int shift = 0; shift < CLEAR_READ_SHIFTS; shift++) begin
      for (int lead = 0; lead < CLEAR_EVENT_LEADS; lead++) begin
        @(negedge hclk);
        fork
          begin
            core_cycles(lead);
            drive_events(1, count);
          end
          begin
            repeat (CLEAR_WRITE_WAIT) @(negedge hclk);
            write_ok(tile_address(NW, TILE_CTRL), 32'h3);
            repeat (2 * shift) @(negedge hclk);
            write_ok(tile_address(NW, TILE_CTRL), 32'h3);
            start = cycle;
            reads = 0;
            fell = 1'b0;
            forever begin
              read_ok(tile_address(NW, TILE_CTRL), data);
              if (data[1] === 1'b1 && fell) begin
                fail($sformatf("trial %0d.%0d: CTRL reads clearing again %0d cycles after the second write, though it read 0 and no clear was written since",
                               shift, lead, cycle - start));
                break;
              end
              if (data[1] !== 1'b1) begin
                if (reads == 0)
                  fail($sformatf("trial %0d.%0d: CTRL %h right after the second of two clears was written",
                                 shift, lead, data));
                if (fell)
                  break;
                fell = 1'b1;
              end
              reads++;
              if (cycle - start > 4 * CLEAR_OPERATIONS + 200) begin
                fail($sformatf("trial %0d.%0d: still clearing %0d cycles after two clears were written", shift, lead,
                               cycle - start));
                break;
              end
            end
          end
        join
        core_cycles(CLEAR_DRAIN_CYCLES);
      end
    end
    work(DO_TALLY_RESET, "", "", NW, 0);
  endtask

  // RUN: CLEAR
  task automatic run_clear();
    int count;
    int action;
    int outputs;
    int groups;
    int split;
    int base;
    int state [64];
    int started;
    int first_kept;
    logic [31:0] address;
    logic [31:0] data;
    logic error;
    bit seen;
    load_case("clear_config0");
    send_case("clear_events0");
    checkpoint("clear_preact0", "clear_activation0", 4'h1);

    // clear of an idle running tile
    write_ok(tile_address(NW, TILE_CTRL), 32'h3);
    read_ok(tile_address(NW, TILE_CTRL), data);
    if (data[1:0] !== 2'b11)
      fail($sformatf("CTRL %h right after a clear started", data));
    wait_cleared(NW, seen);
    work(DO_TALLY_RESET, "", "", NW, 0);
    tile_stop(NW);
    read_preact("clear_preact0", count);
    for (int entry = 1; entry <= count; entry++) begin
      address = preact_memory[entry][63:32];
      read_expect(address, 32'h0, "PREACT after clear");
      if (entry % 2 == 0)
        read_expect(tile_address(NW, TILE_LAST + (int'(address[17:2]) - TILE_PREACT) / 2), 32'h0, "LAST after clear");
    end
    tile_run(NW);
    send_case("clear_events1");
    checkpoint("clear_preact1", "clear_activation1", 4'h1);
    clear_twice();

    // clear against queued events
    load_case("clear_config2");
    outputs = out_taken;
    read_events("clear_events2", count, action);
    base = in_taken;
    fork
      drive_events(1, count);
      begin
        wait (in_taken >= base + 1);
        write_ok(tile_address(NW, TILE_CTRL), 32'h3);
        wait_cleared(NW, seen);
      end
    join
    if (!seen)
      fail("STATUS never showed the clear in progress");
    quiesce(20000);
    if (out_taken != outputs)
      fail("events sent with every threshold at 255");
    tile_stop(NW);

    // Each event's positions must read either all zero (cleared) or all its own
    // contribution (kept), with the cleared events first.
    group_states("clear_preact2", groups, state);
    split = groups;
    for (int group = 0; group < groups; group++) begin
      if (state[group] == 0)
        fail($sformatf("event %0d was neither cleared nor kept whole", group));
      if (state[group] == 2 && split == groups)
        split = group;
      if (state[group] == 1 && split < groups)
        fail($sformatf("event %0d cleared after event %0d was kept", group, split));
    end
    $display("FIGURE clear_split %0d", split);
    if (split < 1 || split >= groups)
      fail($sformatf("the clear took effect before event %0d of %0d: it did not meet queued events", split, groups));

    // Start during a stream. Events on separate positions arrive while CTRL sets run. The
    // events that the tile keeps must follow every event that it drops, and each event
    // taken after the write has ended must be kept.
    load_case("clear_config3");
    tile_clear(NW);
    outputs = out_taken;
    read_events("clear_events3", count, action);
    base = in_taken;
    fork
      drive_events(1, count);
      begin
        wait (in_taken >= base + 8);
        tile_run(NW);
        started = in_taken - base;
      end
    join
    quiesce(20000);
    if (out_taken != outputs)
      fail("events sent with every threshold at 255");
    tile_stop(NW);
    group_states("clear_preact3", groups, state);
    first_kept = groups;
    for (int group = 0; group < groups; group++) begin
      if (state[group] == 0)
        fail($sformatf("event %0d was neither dropped nor processed whole", group));
      if (state[group] == 2 && first_kept == groups)
        first_kept = group;
      if (state[group] == 1 && first_kept < groups)
        fail($sformatf("event %0d dropped after event %0d was processed", group, first_kept));
    end
    $display("FIGURE start_split %0d", first_kept);
    if (first_kept > started)
      fail($sformatf("event %0d dropped, though it was taken after the start had ended", first_kept - 1));
    if (first_kept < 1 || first_kept >= groups)
      fail($sformatf("the start took effect before event %0d of %0d: it did not meet the stream", first_kept, groups));
  endtask

  // VERDICT
  task automatic finish_run();
    if (out_before_setup != 0)
      note($sformatf("%0d ev_out events arrived before the first clear of every tile", out_before_setup));
    $display("CHECKED %0d ev_out events, %0d in exact order, %0d PREACT words, %0d LAST words, %0d tallies",
             out_taken - out_before_setup, checked_stream, checked_preact, checked_last, checked_tallies);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d failures", test_name, failures);
      $error("exedra_npu_tb: %0d failures", failures);
    end
    $finish;
  endtask

  always @(failures)
    if (failures >= FAILURE_LIMIT)
      finish_run();

  // MAIN
  initial begin
    int limit_ns;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case (test_name)
      "workload": limit_ns = 400_000;
      "bist": limit_ns = 200_000;
      default: limit_ns = 300_000;
    endcase
    if ($value$plusargs("watchdog_ns=%d", limit_ns))
      note($sformatf("watchdog set to %0d ns", limit_ns));
    fork
      begin
        #(limit_ns * 1.0);
        fail($sformatf("watchdog: run not finished after %0d ns", limit_ns));
        finish_run();
      end
    join_none
    power_up();
    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "latency": run_latency();
      "credits": run_credits();
      "bist": run_bist();
      "multicast": run_multicast();
      "chain": run_chain();
      "stop": run_stop();
      "core_reset": run_core_reset();
      "ahb_reset": run_ahb_reset();
      "ahb_errors": run_ahb_errors();
      "clear": run_clear();
      default: fail({"unknown run ", test_name});
    endcase
    finish_run();
  end

endmodule
