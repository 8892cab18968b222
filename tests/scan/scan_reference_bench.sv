// Loads every flop of a netlist by name, gives one capture edge and records every flop, once a pattern.
module scan_reference_bench #(
  parameter int FLOPS = 1,
  parameter int DRIVE_WIDTH = 1,
  parameter int PATTERNS = 1,
  parameter int HALF_PERIOD_NS = 5
);

  logic                   shift_clock = 1'b0;
  logic                   scan_en = 1'b1;
  logic [DRIVE_WIDTH-1:0] drive = '0;
  logic [FLOPS-1:0]       load;
  logic [FLOPS-1:0]       stored;
  logic [DRIVE_WIDTH-1:0] drives [PATTERNS];
  logic [FLOPS-1:0]       loads [PATTERNS];
  string                  drive_file;
  string                  load_file;
  string                  capture_file;
  integer                 capture;
  int                     wrong;

  `include "reference_instance.svh"

  // LOAD AND READ BY NAME
  // The kit's flop keeps its state in a sequential table, which a deposit
  // can't reach. Each flop's internal data net is forced to the value that
  // the table must take, one edge with the clock gate open loads it, and the
  // nets are released before the capture edge.
  task automatic force_flops();
    `include "reference_force.svh"
  endtask

  task automatic release_flops();
    `include "reference_release.svh"
  endtask

  task automatic read_flops();
    `include "reference_read.svh"
  endtask

  initial begin
    if (!$value$plusargs("drive=%s", drive_file) || !$value$plusargs("load=%s", load_file)
        || !$value$plusargs("capture=%s", capture_file))
      $fatal(1, "scan_reference_bench: +drive=, +load= and +capture= are needed");
    $readmemb(drive_file, drives);
    $readmemb(load_file, loads);
    capture = $fopen(capture_file, "w");
    if (capture == 0)
      $fatal(1, "scan_reference_bench: can't write %s", capture_file);

    // Flops outside the chains see a few edges first, as they do during a shift.
    repeat (4) begin
      #(HALF_PERIOD_NS) shift_clock = 1'b1;
      #(HALF_PERIOD_NS) shift_clock = 1'b0;
    end

    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      if ($isunknown(drives[pattern]) || $isunknown(loads[pattern]))
        $fatal(1, "scan_reference_bench: pattern %0d is missing", pattern);

      // LOAD EDGE
      drive = drives[pattern];
      load = loads[pattern];
      scan_en = 1'b1;
      force_flops();
      #(HALF_PERIOD_NS) shift_clock = 1'b1;
      #(HALF_PERIOD_NS) shift_clock = 1'b0;
      release_flops();
      read_flops();
      if (stored !== load) begin
        wrong = 0;
        for (int index = 0; index < FLOPS; index++)
          wrong += stored[index] !== load[index];
        $fatal(1, "scan_reference_bench: pattern %0d left %0d flops other than loaded", pattern, wrong);
      end

      // CAPTURE EDGE
      scan_en = 1'b0;
      #(HALF_PERIOD_NS) shift_clock = 1'b1;
      #(HALF_PERIOD_NS) shift_clock = 1'b0;
      read_flops();
      $fdisplay(capture, "%b", stored);
    end
    $fclose(capture);
    $finish;
  end

endmodule
