# SETTINGS
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set mode [setting HOLD_MODE func]
set corner [setting HOLD_CORNER fast]
set top_dir [setting HOLD_TOP build/exedra_npu/final]
set out_dir [setting HOLD_OUT build/hold_breakdown]
set constraints_dir [setting HOLD_CONSTRAINTS constraints/exedra_npu]
set platform_dir [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set views_dir [setting VIEWS_DIR build/views]
set tile_lib [setting [dict get {slow TILE_LIB_SLOW fast TILE_LIB_FAST} $corner] \
  build/npu_tile/views/npu_tile_$corner.lib]
set name ${mode}_$corner
set start [clock seconds]

proc stage {text} {
  puts "hold breakdown $::name: $text after [expr {[clock seconds] - $::start}] s"
}

# Errors inside a redirect would be swallowed, so they are raised again.
proc capture {body} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $body} result]
  set text [sta::redirect_string_end]
  if {$code} { error $result }
  return $text
}

# INPUTS
# The kit's cells of the corner, the SRAM views and the tile's timing view, as
# the router reads them for its repairs.
set tag [dict get {slow SS fast FF} $corner]
set liberty_files {}
foreach vt {RVT LVT SLVT} {
  foreach pattern {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
    lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_${tag}_nldm] $pattern]
  }
}
lappend liberty_files $views_dir/fakeram_256x128.lib $views_dir/fakeregfile_128x64.lib $tile_lib
set netlist $top_dir/exedra_npu.v
set spef $top_dir/exedra_npu.spef
set sdc $constraints_dir/$mode.sdc
foreach file [concat $liberty_files $netlist $spef $sdc] {
  if {![file readable $file]} { error "missing input $file" }
}
file mkdir $out_dir

# DESIGN
foreach file $liberty_files {
  read_liberty $file
}
read_verilog $netlist
set link_log [capture { link_design exedra_npu }]
puts $link_log
foreach pattern {{module (\S+) not found} {(\S+) is neither a module nor a library cell}} {
  foreach {line cell} [regexp -all -inline $pattern $link_log] {
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} { error "$cell has no timing model" }
  }
}
if {abs([sta::time_ui_sta 1.0] / 1e-12 - 1) > 1e-6} { error "the libraries do not time in ps" }
set tiles [get_cells -quiet -filter "ref_name == npu_tile" *]
if {[llength $tiles] != 4} { error "expected four npu_tile instances, found [llength $tiles]" }
stage "design linked"

# PARASITICS
read_spef $spef
set annotation [capture { report_parasitic_annotation -report_unannotated }]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "unreadable parasitic annotation report"
}
set loaded_unannotated 0
foreach {line pin_name} [regexp -all -inline {(?n)^ (\S+)$} $annotation] {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} { set pin [get_ports -quiet $pin_name] }
  if {$pin eq ""} { error "unannotated driver $pin_name not found in the design" }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} continue
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads] > 0} { incr loaded_unannotated }
}
if {$loaded_unannotated > 0 || $partial > 0} {
  error "parasitics missing on $loaded_unannotated loaded nets, $partial partly"
}
stage "parasitics read"

# CONSTRAINTS
# The port budgets count from the mean clock arrival once the tree is built.
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# HOLD BUFFERS
# The repair names each buffer it inserts for hold hold<N>. Delay cells (the
# kit's HB cells) are taken too, wherever they stand, though the flow's
# dont_use list keeps them out.
set hold_cells {}
foreach cell [get_cells *] {
  set cell_name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[regexp {^hold[0-9]+$} $cell_name]} {
    if {![get_property [get_lib_cells */$master] is_buffer]} { error "$cell_name is a $master, not a buffer" }
    dict set hold_cells $cell_name repair
  } elseif {[regexp {^HB[0-9]} $master]} {
    dict set hold_cells $cell_name delay
  }
}
if {[dict size $hold_cells] == 0} { error "no hold buffer or delay cell in $netlist" }
stage "[dict size $hold_cells] hold buffers"

proc ps {seconds} { format %.3f [sta::time_sta_ui $seconds] }

proc buffer_pins {cell} {
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength $input] != 1 || [llength $output] != 1} { error "[get_full_name $cell] is no single-input buffer" }
  return [list $input $output]
}

proc pin_cell_name {pin_name} {
  set cell [get_cells -quiet -of_objects [get_pins -quiet $pin_name]]
  if {$cell eq ""} { return "" }
  return [get_full_name $cell]
}

set records [open $out_dir/$name.txt w]
puts $records "SESSION $mode $corner"

# The buffer's cell, area and the instance driving its input, from which the
# chains are rebuilt.
foreach {cell_name kind} $hold_cells {
  set cell [get_cells $cell_name]
  lassign [buffer_pins $cell] input output
  set master [get_property $cell ref_name]
  set area [get_property [get_lib_cells */$master] area]
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  set driver [expr {[llength $drivers] == 1 ? [get_full_name [get_cells -of_objects $drivers]] : "-"}]
  if {$driver eq ""} { set driver "-" }
  puts $records "BUFFER $cell_name $kind $master $area $driver"
}

# PATHS
# The worst hold path through each buffer's output. A chain is the run of hold
# buffers on that path around the buffer, and its delay the arrival at the
# last output less the arrival at the first input: the cells and the wires
# between them, which would go with the chain.
sta::worst_slack_cmd min
set report_file $out_dir/$name.rpt
set reports [open $report_file w]
foreach {cell_name kind} $hold_cells {
  lassign [buffer_pins [get_cells $cell_name]] input output
  set path_ends [find_timing_paths -path_delay min -through $output -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack]
  if {[llength $path_ends] == 0} {
    puts $records "UNTIMED $cell_name"
    continue
  }
  set path_end [lindex $path_ends 0]
  set points {}
  foreach point [get_property $path_end points] {
    lappend points [list [get_full_name [get_property $point pin]] [get_property $point arrival]]
  }
  set own [lsearch -index 0 -exact $points [get_full_name $output]]
  if {$own < 1} { error "the path through $cell_name does not list its output" }
  set first $own
  while {$first > 0 && [dict exists $hold_cells [pin_cell_name [lindex $points [expr {$first - 1}] 0]]]} {
    incr first -1
  }
  set last $own
  while {$last < [llength $points] - 1 && [dict exists $hold_cells [pin_cell_name [lindex $points [expr {$last + 1}] 0]]]} {
    incr last
  }
  # Point arrivals and slacks read as properties are in ps already.
  set own_delay [expr {[lindex $points $own 1] - [lindex $points [expr {$own - 1}] 1]}]
  set chain_delay [expr {[lindex $points $last 1] - [lindex $points $first 1]}]

  # Every hold buffer on the path, chained or not.
  set path_hold_delay 0.0
  set path_hold_cells {}
  for {set index 1} {$index < [llength $points]} {incr index} {
    set pin_cell [pin_cell_name [lindex $points $index 0]]
    if {[dict exists $hold_cells $pin_cell] && [pin_cell_name [lindex $points [expr {$index - 1}] 0]] eq $pin_cell} {
      set path_hold_delay [expr {$path_hold_delay + [lindex $points $index 1] - [lindex $points [expr {$index - 1}] 1]}]
      lappend path_hold_cells $pin_cell
    }
  }

  set slack [format %.3f [get_property $path_end slack]]
  set start_pin [get_property $path_end startpoint]
  set end_pin [get_property $path_end endpoint]
  set start_clock [get_property $path_end startpoint_clock]
  set end_clock [get_property $path_end endpoint_clock]
  set start_clock [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}]
  set end_clock [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]
  set timing [list [ps [$path_end target_clk_delay]] [ps [$path_end margin]] [ps [$path_end data_arrival_time]] \
    [ps [$path_end data_required_time]]]

  # A register's launch is the early arrival at its clock pin, read once the
  # path end is done with, because the query can search again. A port's launch
  # is the first point's arrival: the reference pin's latency plus the input
  # delay.
  set launch [format %.3f [lindex $points 0 1]]
  set launch_clock $launch
  if {![get_property $start_pin is_port]} {
    set clock_pins [get_pins -quiet -of_objects [get_cells -of_objects $start_pin] -filter "is_register_clock == 1"]
    if {[llength $clock_pins] == 1} { set launch_clock [format %.3f [get_property $clock_pins arrival_min_rise]] }
  }

  # The second point of a path launched by a tile's clock pin is its output pin.
  puts $records [join [list PATH $cell_name $slack [format %.3f $own_delay] \
    [format %.3f $chain_delay] [format %.3f $path_hold_delay] [llength $path_hold_cells] [expr {($last - $first + 1) / 2}] \
    [get_full_name $start_pin] [expr {[get_property $start_pin is_port] ? "port" : "pin"}] \
    [get_full_name $end_pin] [expr {[get_property $end_pin is_port] ? "port" : "pin"}] \
    $start_clock $end_clock $launch $launch_clock {*}$timing \
    [lindex $points 1 0] [format %.3f [lindex $points 1 1]] [lindex $points $first 0] [lindex $points $last 0]]]

  # The chain's head writes the path report for the chain.
  if {$first == $own - 1} {
    puts $reports "HOLD BUFFER $cell_name"
    puts $reports [capture { report_checks -path_delay min -through $output -format full_clock_expanded \
      -fields {input_pin slew cap} -digits 2 }]
  }
}
close $reports

puts $records "END $name"
close $records
stage "records written to $out_dir/$name.txt"
