// Memory BIST of exedra_npu with faults planted in the SRAM models: each macro must fail at its BIST map bit.
`timescale 1ns/1ps

module bist_faults_tb;

  // SPECIFICATION NUMBERS
  localparam int TILES = 4;
  localparam int LANES = 64;
  localparam int POSITIONS = 128;
  localparam int SCAN_CHAINS = 72;
  localparam int TILE_MACROS = 29;
  localparam real HCLK_PERIOD = 2.5;
  localparam logic [31:0] ID_VALUE = 32'h4E50_0001;
  localparam int RESET_SEQUENCE_MAX = 40;        // core cycles after core_rst_n rises
  localparam int CLEAR_OPERATIONS = 128;
  localparam int BIST_CYCLES_MAX = 4000;
  localparam int RESULT_DONE_BIT = 31;

  // PASSES
  // Macro k of every tile has a fault in pass p when bit p of k + 1 is set, so five passes
  // fault every macro at least once. A clean pass follows.
  localparam int FAULTED_PASSES = 5;
  localparam int PASSES = FAULTED_PASSES + 1;

  // BENCH LIMITS
  localparam int AHB_WAIT_LIMIT = 400;           // hclk cycles
  localparam int EVENT_WAIT_LIMIT = 4000;        // core cycles
  localparam int STOP_LIMIT = 20000;             // core cycles
  localparam int PRINT_LIMIT = 200;
  localparam int CONFIG_MAX = 2048;
  localparam int EVENT_MAX = 2048;
  localparam int PREACTIVATION_MAX = 1024;
  localparam int ACTIVATION_MAX = TILES * POSITIONS * LANES;
  localparam int WATCHDOG_NS = 400_000;

  // REGISTER WORDS
  localparam int SPINE_ID = 'h0000;
  localparam int SPINE_STATUS = 'h0001;
  localparam int SPINE_BIST_CTRL = 'h0002;
  localparam int SPINE_BIST_STATUS = 'h0003;
  localparam int TILE_STATUS = 'h0000;
  localparam int TILE_CTRL = 'h0001;
  localparam int TILE_LAYER = 'h0002;
  localparam int TILE_RECT = 'h0003;
  localparam int TILE_CHAN = 'h0100;
  localparam int TILE_PREACT = 'h2000;
  localparam int TILE_LAST = 'h3000;

  localparam logic [2:0] SIZE_WORD = 3'b010;
  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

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

  assign ahb_hready = ahb_hreadyout;

  exedra_npu dut (.*);

  // FAILURES
  int failures;
  int printed;

  task automatic fail(input string message);
    failures++;
    if (printed < PRINT_LIMIT)
      $display("FAIL at %0.3f ns: %s", $realtime, message);
    printed++;
  endtask

  // BIST MAP AND FAULT PLAN
  `include "bist_map.svh"

  // CLOCKS
  real core_period;
  int cycle;

  initial begin
    core_period = 0.678;
    void'($value$plusargs("period_ns=%f", core_period));
    core_clk = 1'b0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    hclk = 1'b0;
    #0.37;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // SHADOW CONFIGURATION
  logic [31:0] shadow_rect [TILES];
  logic [1:0] shadow_layer [TILES];
  bit shadow_run [TILES];
  int shadow_threshold [TILES][LANES];
  int shadow_scale [TILES][LANES];
  int shadow_shift [TILES][LANES];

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

  function automatic int rect_width(int tile);
    return 1 << shadow_rect[tile][18:16];
  endfunction

  function automatic int rect_height(int tile);
    return int'(shadow_rect[tile][27:20]);
  endfunction

  function automatic int position_of(int tile, int x, int y);
    int local_x;
    int local_y;
    local_x = x - int'(shadow_rect[tile][7:0]);
    local_y = y - int'(shadow_rect[tile][15:8]);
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

  // OUTPUT EVENTS
  // The sum of the deltas that a tile sent for (position, channel) is its last-sent value.
  int tally [TILES][POSITIONS][LANES];
  bit tally_valid [TILES];
  int in_taken;
  int out_taken;
  int checked_preact;
  int checked_tallies;

  task automatic check_out_event(input logic [31:0] data);
    int channel;
    int delta;
    int emitter;
    int position;
    channel = int'(data[15:9]);
    delta = int'($signed(data[8:0]));
    if ($isunknown(data)) begin
      fail("ev_out_data unknown in a transfer");
      return;
    end
    if (delta == 0 || channel >= LANES)
      fail($sformatf("ev_out event %h has a zero delta or channel %0d", data, channel));
    emitter = -1;
    for (int tile = 0; tile < TILES; tile++)
      if (last_layer(tile) && position_of(tile, int'(data[31:24]), int'(data[23:16])) >= 0)
        emitter = tile;
    if (emitter < 0) begin
      fail($sformatf("ev_out event %h lies outside every emitting tile's rectangle", data));
      return;
    end
    position = position_of(emitter, int'(data[31:24]), int'(data[23:16]));
    if (channel < LANES && tally_valid[emitter])
      tally[emitter][position][channel] += delta;
  endtask

  always @(posedge core_clk) begin
    if (ev_in_valid === 1'b1 && ev_in_ready === 1'b1) begin
      in_taken <= in_taken + 1;
      if (bist_mode)
        fail("ev_in took an event with bist_mode high");
    end
    if (ev_out_valid === 1'b1 && ev_out_ready === 1'b1) begin
      out_taken <= out_taken + 1;
      check_out_event(ev_out_data);
    end
  end

  // AHB-LITE MASTER
  // Responses are sampled at the rising edge and acted on at the falling one.
  logic ahb_ready_seen;
  logic ahb_resp_seen;
  logic [31:0] ahb_rdata_seen;

  always @(posedge hclk) begin
    ahb_ready_seen <= ahb_hreadyout;
    ahb_resp_seen <= ahb_hresp;
    ahb_rdata_seen <= ahb_hrdata;
  end

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = SIZE_WORD;
  endtask

  task automatic reg_access(input logic write, input logic [31:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int waits;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address[20:0];
    ahb_htrans = TRANS_NONSEQ;
    ahb_hwrite = write;
    ahb_hsize = SIZE_WORD;
    waits = 0;
    @(negedge hclk);
    while (ahb_ready_seen !== 1'b1 && waits <= AHB_WAIT_LIMIT) begin
      waits++;
      @(negedge hclk);
    end
    if (waits > AHB_WAIT_LIMIT)
      fail($sformatf("address phase to %h never taken", address));
    ahb_idle();
    ahb_hwdata = wdata;
    waits = 0;
    @(negedge hclk);
    while (ahb_ready_seen !== 1'b1 && waits <= AHB_WAIT_LIMIT) begin
      waits++;
      @(negedge hclk);
    end
    if (waits > AHB_WAIT_LIMIT)
      fail($sformatf("transfer to %h never ends", address));
    rdata = ahb_rdata_seen;
    error = ahb_resp_seen !== 1'b0;
    if (write && !error)
      shadow_write(address, wdata);
  endtask

  function automatic logic [31:0] spine_address(int word);
    return {11'd0, 3'd0, word[15:0], 2'b00};
  endfunction

  function automatic logic [31:0] tile_address(int tile, int word);
    logic [2:0] window;
    window = 3'(tile + 1);
    return {11'd0, window, word[15:0], 2'b00};
  endfunction

  task automatic write_ok(input logic [31:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    reg_access(1'b1, address, data, unused, error);
    if (error)
      fail($sformatf("write of %h to %h refused", data, address));
  endtask

  task automatic read_ok(input logic [31:0] address, output logic [31:0] data);
    logic error;
    reg_access(1'b0, address, 32'h0, data, error);
    if (error)
      fail($sformatf("read of %h refused", address));
  endtask

  task automatic set_bist_mode(input logic value);
    @(negedge core_clk);
    bist_mode = value;
  endtask

  // CASE FILES
  logic [63:0] config_memory [CONFIG_MAX + 2];
  logic [63:0] event_memory [EVENT_MAX + 2];
  logic [63:0] preact_memory [PREACTIVATION_MAX + 2];
  logic [63:0] activation_memory [ACTIVATION_MAX + 2];
  logic [7:0] activation_table [TILES][POSITIONS][LANES];
  bit activation_known [TILES];

  // A file that is missing or cut short leaves the count or the end mark wrong.
  function automatic bit case_ok(input logic [63:0] first, input logic [63:0] last, input int limit);
    if ($isunknown(first) || $isunknown(last))
      return 1'b0;
    return first[31:0] <= limit && last == '1;
  endfunction

  task automatic send_case(input string name);
    int count;
    int gap;
    int base;
    int waited;
    event_memory[0] = '1;
    $readmemh({"tests/cases/", name, ".hex"}, event_memory);
    count = int'(event_memory[0][31:0]);
    if (!case_ok(event_memory[0], event_memory[count < EVENT_MAX ? count + 1 : 0], EVENT_MAX)) begin
      fail({"case file ", name, " missing or malformed"});
      return;
    end
    @(negedge core_clk);
    for (int index = 1; index <= count; index++) begin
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
    end
    ev_in_valid = 1'b0;
  endtask

  // TILE CONTROL
  task automatic wait_stopped(input int tile);
    logic [31:0] status;
    int start;
    start = cycle;
    forever begin
      read_ok(tile_address(tile, TILE_STATUS), status);
      if (status[0] === 1'b0 && status[1] === 1'b1)
        break;
      if (cycle - start > STOP_LIMIT) begin
        fail($sformatf("tile %0d not stopped after %0d cycles (STATUS %h)", tile, STOP_LIMIT, status));
        break;
      end
    end
  endtask

  task automatic tile_clear(input int tile);
    logic [31:0] status;
    int start;
    write_ok(tile_address(tile, TILE_CTRL), {30'd0, 1'b1, shadow_run[tile]});
    start = cycle;
    forever begin
      read_ok(tile_address(tile, TILE_STATUS), status);
      if (status[2] !== 1'b1)
        break;
      if (cycle - start > 4 * CLEAR_OPERATIONS + 200) begin
        fail($sformatf("tile %0d still clearing after %0d cycles", tile, cycle - start));
        break;
      end
    end
    for (int position = 0; position < POSITIONS; position++)
      for (int lane = 0; lane < LANES; lane++)
        tally[tile][position][lane] = 0;
    tally_valid[tile] = 1'b1;
  endtask

  task automatic clear_all();
    for (int tile = 0; tile < TILES; tile++)
      write_ok(tile_address(tile, TILE_CTRL), 32'h2);
    for (int tile = 0; tile < TILES; tile++)
      tile_clear(tile);
  endtask

  // Every tile's run bit goes to 0, and the spine must then show all four stopped.
  task automatic stop_all_tiles();
    logic [31:0] status;
    int start;
    for (int tile = 0; tile < TILES; tile++)
      if (shadow_run[tile])
        write_ok(tile_address(tile, TILE_CTRL), 32'h0);
    start = cycle;
    forever begin
      read_ok(spine_address(SPINE_STATUS), status);
      if (status[7:0] === 8'hF0)
        break;
      if (cycle - start > STOP_LIMIT) begin
        fail($sformatf("spine STATUS %h: the tiles are not all stopped after %0d cycles", status, STOP_LIMIT));
        break;
      end
    end
  endtask

  // Stops every tile that the file touches, loads it, then clears and starts the
  // tiles in bits 3:0 of its header and restarts those in bits 7:4 without a clear.
  task automatic load_case(input string name);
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
        wait_stopped(tile);
    for (int index = 1; index <= count; index++)
      write_ok(config_memory[index][63:32], config_memory[index][31:0]);
    for (int tile = 0; tile < TILES; tile++) begin
      if (high[tile]) begin
        tile_clear(tile);
        write_ok(tile_address(tile, TILE_CTRL), 32'h1);
      end
      if (high[4 + tile])
        write_ok(tile_address(tile, TILE_CTRL), 32'h1);
    end
  endtask

  // FUNCTIONAL CHECK
  // Every tile must read idle, with an empty queue, in two passes with no ev_out transfer between them.
  task automatic quiesce(input int limit);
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
        read_ok(tile_address(tile, TILE_STATUS), status);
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

  // Tallies of every last-layer tile against the model's final activations.
  task automatic check_tallies(input string name);
    int count;
    int wrong;
    logic [31:0] entry;
    activation_memory[0] = '1;
    $readmemh({"tests/cases/", name, ".hex"}, activation_memory);
    count = int'(activation_memory[0][31:0]);
    if (!case_ok(activation_memory[0], activation_memory[count < ACTIVATION_MAX ? count + 1 : 0], ACTIVATION_MAX)) begin
      fail({"case file ", name, " missing or malformed"});
      return;
    end
    for (int tile = 0; tile < TILES; tile++) begin
      activation_known[tile] = activation_memory[0][32 + tile];
      for (int position = 0; position < POSITIONS; position++)
        for (int lane = 0; lane < LANES; lane++)
          activation_table[tile][position][lane] = 8'd0;
    end
    for (int index = 1; index <= count; index++) begin
      entry = activation_memory[index][31:0];
      activation_table[entry[25:24]][entry[22:16]][entry[13:8]] = entry[7:0];
    end
    for (int tile = 0; tile < TILES; tile++) begin
      if (!activation_known[tile] || !tally_valid[tile] || !last_layer(tile))
        continue;
      wrong = 0;
      for (int position = 0; position < rect_width(tile) * rect_height(tile) && position < POSITIONS; position++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          checked_tallies++;
          if (!last_sent_ok(shadow_threshold[tile][lane], int'(activation_table[tile][position][lane]),
                            tally[tile][position][lane])) begin
            wrong++;
            if (wrong <= 4)
              fail($sformatf("tile %0d position %0d channel %0d: events add up to %0d, activation is %0d", tile,
                             position, lane, tally[tile][position][lane], activation_table[tile][position][lane]));
          end
        end
      end
      if (wrong > 4)
        fail($sformatf("tile %0d: %0d channels in all disagree with the events sent", tile, wrong));
    end
  endtask

  // PREACT words of the file compared exactly for the tiles in exact_mask, and each LAST
  // word beside a pair held to the change rule and to the tally.
  task automatic check_readback(input string name, input logic [3:0] exact_mask);
    logic [31:0] address;
    logic [31:0] data;
    logic [31:0] last_word;
    int count;
    int tile;
    int position;
    int index;
    int preact [LANES];
    int lane;
    int activation;
    int last;
    preact_memory[0] = '1;
    $readmemh({"tests/cases/", name, ".hex"}, preact_memory);
    count = int'(preact_memory[0][31:0]);
    if (!case_ok(preact_memory[0], preact_memory[count < PREACTIVATION_MAX ? count + 1 : 0], PREACTIVATION_MAX)) begin
      fail({"case file ", name, " missing or malformed"});
      return;
    end
    for (int entry = 1; entry <= count; entry++) begin
      address = preact_memory[entry][63:32];
      tile = int'(address[20:18]) - 1;
      position = (int'(address[17:2]) - TILE_PREACT) / 32;
      index = (int'(address[17:2]) - TILE_PREACT) % 32;
      if (tile < 0 || tile >= TILES || !exact_mask[tile])
        continue;
      read_ok(address, data);
      checked_preact++;
      if (data !== preact_memory[entry][31:0])
        fail($sformatf("tile %0d position %0d PREACT word %0d is %h, expected %h", tile, position, index, data,
                       preact_memory[entry][31:0]));
      preact[2 * index] = int'($signed(data[15:0]));
      preact[2 * index + 1] = int'($signed(data[31:16]));
      if (index % 2 == 0)
        continue;
      read_ok(tile_address(tile, TILE_LAST + 16 * position + index / 2), last_word);
      for (int part = 0; part < 4; part++) begin
        lane = 4 * (index / 2) + part;
        last = int'(last_word[8 * part +: 8]);
        activation = requantize(preact[lane], shadow_scale[tile][lane], shadow_shift[tile][lane]);
        if (!last_sent_ok(shadow_threshold[tile][lane], activation, last))
          fail($sformatf("tile %0d position %0d channel %0d: last-sent %0d against activation %0d", tile,
                         position, lane, last, activation));
        if (last_layer(tile) && tally_valid[tile] && tally[tile][position][lane] != last)
          fail($sformatf("tile %0d position %0d channel %0d: last-sent %0d, events add up to %0d", tile,
                         position, lane, last, tally[tile][position][lane]));
      end
    end
  endtask

  // After a pass the macros hold test patterns, so the weights are loaded and every tile
  // cleared before the engine runs again.
  task automatic functional_check(input int pass_index);
    int failures_before;
    int preact_before;
    int tallies_before;
    failures_before = failures;
    preact_before = checked_preact;
    tallies_before = checked_tallies;
    clear_all();
    load_case("bist_config1");
    send_case("bist_events1");
    quiesce(60000);
    check_tallies("bist_activation1");
    write_ok(tile_address(0, TILE_CTRL), 32'h0);
    wait_stopped(0);
    check_readback("bist_preact1", 4'h1);
    $display("pass %0d functional check: %0d PREACT words, %0d tallies, %0d failures", pass_index,
             checked_preact - preact_before, checked_tallies - tallies_before, failures - failures_before);
  endtask

  // FAULTS
  int skip_fault;                                // plan entry left out, to see the check fail
  int stray_macro;                               // macro faulted in pass 0 beyond the plan, likewise
  int result_address [TILES];
  bit faulted [MAP_MACROS];
  bit seen [MAP_MACROS];
  bit class_word_first [2][FAULT_CLASSES + 1];
  bit class_word_last [2][FAULT_CLASSES + 1];
  bit class_bit_low [2][FAULT_CLASSES + 1];
  bit class_bit_high [2][FAULT_CLASSES + 1];

  function automatic logic [31:0] expected_result(int pass_index);
    logic [31:0] result;
    result = '0;
    result[RESULT_DONE_BIT] = 1'b1;
    if (pass_index < FAULTED_PASSES)
      for (int k = 0; k < TILE_MACROS; k++)
        result[k] = ((k + 1) >> pass_index) & 1;
    return result;
  endfunction

  function automatic string macro_at(int tile, int result_bit);
    for (int macro = 0; macro < MAP_MACROS; macro++)
      if (map_tile[macro] == tile && map_bit[macro] == result_bit)
        return map_path[macro];
    return "no macro in the map";
  endfunction

  function automatic string bit_list(logic [31:0] bits);
    string text;
    text = "";
    for (int position = 0; position < 32; position++)
      if (bits[position])
        text = {text, text == "" ? "" : " ", $sformatf("%0d", position)};
    return text;
  endfunction

  function automatic string pad(string text, int width);
    string padded;
    padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
    return {padded, " "};
  endfunction

  // The map must give every tile 29 macros at bits 0 to 28, all on one BIST_RESULT address.
  task automatic check_map();
    int count [TILES];
    logic [31:0] bits [TILES];
    for (int tile = 0; tile < TILES; tile++) begin
      count[tile] = 0;
      bits[tile] = '0;
      result_address[tile] = -1;
    end
    for (int macro = 0; macro < MAP_MACROS; macro++) begin
      count[map_tile[macro]]++;
      bits[map_tile[macro]][map_bit[macro]] = 1'b1;
      if (result_address[map_tile[macro]] < 0)
        result_address[map_tile[macro]] = map_address[macro];
      else if (result_address[map_tile[macro]] != map_address[macro])
        fail($sformatf("%s: BIST_RESULT at %h, its tile's other macros at %h", map_path[macro],
                       map_address[macro], result_address[map_tile[macro]]));
    end
    for (int tile = 0; tile < TILES; tile++)
      if (count[tile] != TILE_MACROS || bits[tile] != (32'h1 << TILE_MACROS) - 1)
        fail($sformatf("tile %0d: %0d macros in the map at bits %s", tile, count[tile], bit_list(bits[tile])));
  endtask

  task automatic clear_faults();
    for (int macro = 0; macro < MAP_MACROS; macro++)
      plant_fault(macro, 0, 0, 0, 0);
  endtask

  task automatic print_fault(input int pass_index, input int macro, input int kind, input int word,
                             input int bit_index, input int other, input logic [31:0] read_value);
    string other_text;
    other_text = "-";
    if (kind == ADDRESS_FAULT)
      other_text = $sformatf("reaches word %0d", other);
    else if (kind >= FIRST_COUPLING_FAULT)
      other_text = $sformatf("aggressor word %0d", other);
    $display("%s%s%s%s%s%5d %5d  %s%s", pad($sformatf("%0d", pass_index), 4), pad(map_path[macro].substr(0, 8), 9),
             pad($sformatf("%0d", map_bit[macro]), 4), pad(map_path[macro], 68), pad(class_name[kind], 19), word,
             bit_index, pad(other_text, 20), read_value[map_bit[macro]] === 1'b1 ? "seen" : "NOT SEEN");
  endtask

  task automatic run_pass(input int pass_index);
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] read_value [TILES];
    logic [3:0] failed_tiles;
    int start;
    int bist_cycles;

    // Tiles stopped, faults planted
    stop_all_tiles();
    for (int fault = 0; fault < PLAN_FAULTS; fault++)
      if (plan_pass[fault] == pass_index && fault != skip_fault)
        plant_fault(plan_macro[fault], plan_kind[fault], plan_word[fault], plan_bit[fault], plan_other[fault]);
    if (pass_index == 0 && stray_macro >= 0)
      plant_fault(stray_macro, STUCK_ONE_FAULT, 0, 0, 0);

    // Pass
    set_bist_mode(1'b1);
    read_ok(spine_address(SPINE_STATUS), status);
    if (status[8] !== 1'b1 || status[7:0] !== 8'hF0)
      fail($sformatf("spine STATUS %h before the start, expected bist_mode and four stopped tiles", status));
    write_ok(spine_address(SPINE_BIST_CTRL), 32'h1);
    start = cycle;
    forever begin
      read_ok(spine_address(SPINE_BIST_STATUS), status);
      if (status[1:0] === 2'b10)
        break;
      if (cycle - start > 3 * BIST_CYCLES_MAX) begin
        fail($sformatf("pass %0d not done after %0d cycles (BIST_STATUS %h)", pass_index, cycle - start, status));
        break;
      end
    end
    bist_cycles = int'(status[31:16]);
    $display("pass %0d took %0d core cycles at %0.3f ns", pass_index, bist_cycles, core_period);
    if (bist_cycles > BIST_CYCLES_MAX || bist_cycles == 0)
      fail($sformatf("pass %0d took %0d cycles, limit %0d", pass_index, bist_cycles, BIST_CYCLES_MAX));

    // Results over AHB-Lite
    expected = expected_result(pass_index);
    failed_tiles = '0;
    $display("%s%s%s%s", pad("pass", 4), pad("tile", 9), pad("expected", 9), "read");
    for (int tile = 0; tile < TILES; tile++) begin
      read_ok(result_address[tile], read_value[tile]);
      if (read_value[tile] !== expected) begin
        fail($sformatf("pass %0d tile %0d: BIST_RESULT %h, expected %h", pass_index, tile, read_value[tile], expected));
        for (int position = 0; position < 32; position++) begin
          if (expected[position] === 1'b1 && read_value[tile][position] !== 1'b1)
            fail($sformatf("pass %0d tile %0d: bit %0d clear, %s has a fault", pass_index, tile, position,
                           macro_at(tile, position)));
          if (expected[position] === 1'b0 && read_value[tile][position] !== 1'b0)
            fail($sformatf("pass %0d tile %0d: bit %0d set, %s has no fault", pass_index, tile, position,
                           macro_at(tile, position)));
        end
      end
      $display("%s%s%h  %h  %s", pad($sformatf("%0d", pass_index), 4), pad(macro_at(tile, 0).substr(0, 8), 9),
               expected, read_value[tile],
               read_value[tile] === expected ? "match" : "MISMATCH");
      if (expected[TILE_MACROS-1:0] != '0)
        failed_tiles[tile] = 1'b1;
      read_ok(tile_address(tile, TILE_STATUS), data);
      if (data[4:3] !== {expected[TILE_MACROS-1:0] != '0, 1'b1})
        fail($sformatf("pass %0d tile %0d: STATUS %h, BIST done and failed flags wrong", pass_index, tile, data));
    end
    if (status[2] !== (failed_tiles != '0) || status[7:4] !== failed_tiles)
      fail($sformatf("pass %0d: BIST_STATUS %h, expected failed tiles %b", pass_index, status, failed_tiles));

    // Faults of the pass
    if (pass_index < FAULTED_PASSES)
      $display("%s%s%s%s%s%5s %5s  %s%s", pad("pass", 4), pad("tile", 9), pad("bit", 4), pad("macro", 68),
               pad("class", 19), "word", "bit", pad("other", 20), "read");
    for (int fault = 0; fault < PLAN_FAULTS; fault++) begin
      int macro;
      int two_port;
      if (plan_pass[fault] != pass_index || fault == skip_fault)
        continue;
      macro = plan_macro[fault];
      two_port = map_two_port[macro];
      print_fault(pass_index, macro, plan_kind[fault], plan_word[fault], plan_bit[fault], plan_other[fault],
                  read_value[map_tile[macro]]);
      faulted[macro] = 1'b1;
      if (read_value[map_tile[macro]][map_bit[macro]] !== 1'b1)
        continue;
      seen[macro] = 1'b1;
      class_word_first[two_port][plan_kind[fault]] |= plan_word[fault] == 0;
      class_word_last[two_port][plan_kind[fault]] |= plan_word[fault] == (two_port ? 127 : 255);
      class_bit_low[two_port][plan_kind[fault]] |= plan_bit[fault] == 0;
      class_bit_high[two_port][plan_kind[fault]] |= plan_bit[fault] == (two_port ? 63 : 127);
    end
    if (pass_index == 0 && stray_macro >= 0)
      print_fault(pass_index, stray_macro, STUCK_ONE_FAULT, 0, 0, 0, read_value[map_tile[stray_macro]]);

    // Faults removed, function restored
    clear_faults();
    core_cycles(20);
    set_bist_mode(1'b0);
    functional_check(pass_index);
  endtask

  // Every macro seen at its map bit, and every class at both cell kinds at the first and last
  // word and the lowest and highest bit.
  task automatic check_coverage();
    int faulted_count;
    int seen_count;
    faulted_count = 0;
    seen_count = 0;
    for (int macro = 0; macro < MAP_MACROS; macro++) begin
      faulted_count += faulted[macro];
      seen_count += seen[macro];
      if (!seen[macro])
        fail($sformatf("%s not seen at map bit %0d", map_path[macro], map_bit[macro]));
    end
    $display("macros faulted %0d of %0d, seen at their map bit %0d of %0d", faulted_count, MAP_MACROS, seen_count,
             MAP_MACROS);
    $display("%s%s%s%s%s%s", pad("class", 19), pad("cell", 18), pad("word 0", 9), pad("last word", 9),
             pad("bit 0", 7), "top bit");
    for (int kind = 1; kind <= FAULT_CLASSES; kind++) begin
      for (int two_port = 0; two_port < 2; two_port++) begin
        $display("%s%s%s%s%s%s", pad(class_name[kind], 19), pad(two_port ? "fakeregfile_128x64" : "fakeram_256x128", 18),
                 pad(class_word_first[two_port][kind] ? "seen" : "-", 9),
                 pad(class_word_last[two_port][kind] ? "seen" : "-", 9),
                 pad(class_bit_low[two_port][kind] ? "seen" : "-", 7), class_bit_high[two_port][kind] ? "seen" : "-");
        if (!(class_word_first[two_port][kind] && class_word_last[two_port][kind] && class_bit_low[two_port][kind]
              && class_bit_high[two_port][kind]))
          fail($sformatf("%s at %s: not seen at the first and last word and the lowest and highest bit",
                         class_name[kind], two_port ? "fakeregfile_128x64" : "fakeram_256x128"));
      end
    end
  endtask

  // POWER-UP
  task automatic power_up();
    logic [31:0] data;
    logic error;
    int start;
    failures = 0;
    printed = 0;
    cycle = 0;
    in_taken = 0;
    out_taken = 0;
    checked_preact = 0;
    checked_tallies = 0;
    for (int tile = 0; tile < TILES; tile++) begin
      shadow_rect[tile] = '0;
      shadow_layer[tile] = '0;
      shadow_run[tile] = 1'b0;
      tally_valid[tile] = 1'b0;
    end
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    ev_in_valid = 1'b0;
    ev_in_data = '0;
    ev_out_ready = 1'b1;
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
    start = cycle;
    do begin
      reg_access(1'b0, spine_address(SPINE_ID), 32'h0, data, error);
      if (cycle - start > 20 * RESET_SEQUENCE_MAX) begin
        fail("core domain never answers after reset");
        break;
      end
    end while (error);
    if (data !== ID_VALUE)
      fail($sformatf("ID reads %h", data));
    clear_all();
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("skip_fault=%d", skip_fault))
      skip_fault = -1;
    if (!$value$plusargs("stray_macro=%d", stray_macro))
      stray_macro = -1;
    fork
      begin
        #(WATCHDOG_NS * 1.0);
        fail($sformatf("watchdog: run not finished after %0d ns", WATCHDOG_NS));
        $display("BIST FAULTS FAIL: %0d failures", failures);
        $error("bist_faults_tb: watchdog");
        $finish;
      end
    join_none
    power_up();
    check_map();

    // The first load sets the channel words, which the reload after each pass leaves as they are.
    load_case("bist_config0");
    if (skip_fault >= 0)
      $display("plan entry %0d (pass %0d, %s) is left out", skip_fault, plan_pass[skip_fault],
               map_path[plan_macro[skip_fault]]);
    if (stray_macro >= 0)
      $display("%s gets a fault in pass 0 beyond the plan", map_path[stray_macro]);
    $display("%0d macros, %0d faults in %0d passes, then a clean pass; core_clk at %0.3f ns", MAP_MACROS,
             PLAN_FAULTS, FAULTED_PASSES, core_period);
    for (int pass_index = 0; pass_index < PASSES; pass_index++)
      run_pass(pass_index);
    check_coverage();
    if (failures == 0) begin
      $display("BIST FAULTS PASS");
    end else begin
      $display("BIST FAULTS FAIL: %0d failures", failures);
      $error("bist_faults_tb: %0d failures", failures);
    end
    $finish;
  end

endmodule
