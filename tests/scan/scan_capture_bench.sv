// Drives a netlist through scan load, capture and unload from a stimulus file and records its scan outputs.
module scan_capture_bench #(
  parameter int WIDTH = 16,
  parameter int DRIVE_WIDTH = 1,
  parameter int CYCLES = 1000,
  parameter int HALF_PERIOD_NS = 5
);

  logic                   shift_clock = 1'b0;
  logic                   scan_en = 1'b1;
  logic [WIDTH-1:0]       scan_in = '0;
  logic [DRIVE_WIDTH-1:0] drive = '0;
  wire  [WIDTH-1:0]       scan_out;
  logic [DRIVE_WIDTH+WIDTH:0] stimulus [CYCLES];
  string                  stimulus_file;
  string                  response_file;
  integer                 response;

  `include "dut_instance.svh"

  // Each stimulus line holds the other inputs, scan_en and scan_in, from the
  // left. They change while the clock is low, and line N of the response is
  // scan_out just before edge N.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file))
      $fatal(1, "scan_capture_bench: +stimulus= and +response= are needed");
    $readmemb(stimulus_file, stimulus);
    response = $fopen(response_file, "w");
    if (response == 0)
      $fatal(1, "scan_capture_bench: can't write %s", response_file);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if ($isunknown(stimulus[cycle]))
        $fatal(1, "scan_capture_bench: stimulus line %0d is missing", cycle);
      {drive, scan_en, scan_in} = stimulus[cycle];
      #(HALF_PERIOD_NS);
      $fdisplay(response, "%b", scan_out);
      shift_clock = 1'b1;
      #(HALF_PERIOD_NS);
      shift_clock = 1'b0;
    end
    $fclose(response);
    $finish;
  end

endmodule
