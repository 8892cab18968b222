set mode $::env(CHECK_MODE)
set check_dir $::env(CHECK_DIR)
file mkdir $check_dir
file delete $check_dir/${mode}_paths.rpt

read_liberty $::env(CHECK_LIB)
read_liberty $::env(CHECK_DRIVER_LIB)
read_verilog $::env(CHECK_WRAPPER)
link_design $::env(CHECK_TOP)

# CLOCK ARRIVAL
# The budgets count from the mean clock arrival at the block's registers, so
# the SoC's own port registers are clocked that long after the block's clock
# pins, which the wrapper drives with no tree of its own.
set arrival [dict create]
set in [open $::env(CHECK_ARRIVAL)]
foreach line [split [read $in] \n] {
  if {$line eq "" || [string match "#*" $line] || [string match "corner,*" $line]} {
    continue
  }
  if {[scan $line {%[^,],%[^,],%f} corner clock picoseconds] != 3} {
    error "soc_check: unparsed line in $::env(CHECK_ARRIVAL): $line"
  }
  if {$corner eq "slow"} {
    dict set arrival $clock $picoseconds
  }
}
close $in

# PORT GROUPS
# Each group is a name, a direction, the clock domain of the SoC's port
# registers, a budget and its ports. The budgets are the specification's,
# given to the check by make. Chain 71 holds the spine's hclk flops, so its
# ends go with the bus.
set event_inputs {ev_in_valid ev_in_data[*] ev_out_ready}
set event_outputs {ev_in_ready ev_out_valid ev_out_data[*]}
set bus_inputs {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}
set bus_outputs {ahb_hreadyout ahb_hresp ahb_hrdata[*]}
set core_scan_inputs [lsearch -all -inline -not -exact [lmap port [get_ports scan_in*] {get_full_name $port}] {scan_in[71]}]
set core_scan_outputs [lsearch -all -inline -not -exact [lmap port [get_ports scan_out*] {get_full_name $port}] {scan_out[71]}]

set event_budget $::env(CHECK_EVENT_PS)
set bus_budget $::env(CHECK_BUS_PS)
set shift_budget $::env(CHECK_SHIFT_PS)

# Ports that no logic reads. The check fails once one of them gets an arc.
set unread [dict create {ahb_htrans[0]} "not decoded, so BUSY is taken as IDLE and SEQ as NONSEQ"]

set clock_ports {core_clk hclk}
switch $mode {
  func -
  bist {
    set core_period 678
    set bus_period 2500
    set core_setup_uncertainty 20
    set bus_setup_uncertainty 50
    set held [dict create bist_mode [expr {$mode eq "bist"}] test_mode 0 scan_en 0]
    set groups [list \
      [list event_in in core $event_budget $event_inputs] \
      [list event_out out core $event_budget $event_outputs] \
      [list bus_in in bus $bus_budget $bus_inputs] \
      [list bus_out out bus $bus_budget $bus_outputs]]
    set untimed [dict create \
      core_rst_n "asserted and released at any time, synchronized inside" \
      scan_in* "no function at speed" \
      scan_out* "no function at speed"]
    set setup_only [dict create]
  }
  shift {
    set core_period 10000
    set bus_period 10000
    set core_setup_uncertainty 300
    set bus_setup_uncertainty 300
    set held [dict create test_mode 1]
    set groups [list \
      [list core_in in core $shift_budget [concat core_rst_n $event_inputs bist_mode scan_en $core_scan_inputs]] \
      [list core_out out core $shift_budget [concat $event_outputs $core_scan_outputs]] \
      [list fabric_in in bus $shift_budget [concat $bus_inputs {scan_in[71]}]] \
      [list fabric_out out bus $shift_budget [concat $bus_outputs {scan_out[71]}]]]
    set untimed [dict create]
    # The views are written from the mission constraints, which cut hold from
    # the reset pin, so they carry no removal arc for scan shift.
    set setup_only [dict create core_rst_n "removal not in the views"]
  }
  default {
    error "soc_check: unknown mode $mode"
  }
}

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hclk -period $bus_period [get_ports hclk]
create_clock -name core_fabric -period $core_period
create_clock -name bus_fabric -period $bus_period
set_propagated_clock [get_clocks {core_clk hclk}]
set_clock_latency [dict get $arrival core_clk] [get_clocks core_fabric]
set_clock_latency [dict get $arrival hclk] [get_clocks bus_fabric]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks {core_clk core_fabric}]
set_clock_uncertainty -setup $bus_setup_uncertainty [get_clocks {hclk bus_fabric}]
set_clock_uncertainty -hold 8 [all_clocks]

# The tester drives both clocks from one source in shift, so they are timed
# together there.
if {$mode ne "shift"} {
  set_clock_groups -asynchronous -group {core_clk core_fabric} -group {hclk bus_fabric}
}

dict for {port value} $held {
  set_case_analysis $value [get_ports $port]
}

# PORT BUDGETS
# The clock pins get no driver, since the fabric's registers are clocked from
# the same tree.
set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^(core_clk|hclk)$}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports $data_inputs]
set_load 5 [all_outputs]

set fabric_clocks {core core_fabric bus bus_fabric}
foreach group $groups {
  lassign $group name direction domain budget patterns
  set ports [get_ports $patterns]
  set clock [dict get $fabric_clocks $domain]
  if {$direction eq "in"} {
    set_input_delay -clock $clock -max $budget $ports
    set_input_delay -clock $clock -min 0 $ports
  } else {
    set_output_delay -clock $clock -max $budget $ports
    set_output_delay -clock $clock -min 0 $ports
  }
}

# PORT ARCS
# A path found is freed by the next search, so only its slack is kept.
proc worst_slack_at {direction port delay} {
  set side [expr {$direction eq "in" ? "-from" : "-to"}]
  set paths [find_timing_paths $side $port -path_delay $delay -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

set failures {}
set timed {}
set rows {}
set summary {}
foreach group $groups {
  lassign $group name direction domain budget patterns
  set worst_setup {}
  set worst_hold {}
  set count 0
  foreach port [get_ports $patterns] {
    set port_name [get_full_name $port]
    if {[dict exists $unread $port_name]} {
      continue
    }
    lappend timed $port_name
    set setup [worst_slack_at $direction $port max]
    set hold [worst_slack_at $direction $port min]
    if {$setup eq "" || ($hold eq "" && ![dict exists $setup_only $port_name])} {
      lappend failures "$port_name: no arc to a clock in the model"
      continue
    }
    if {$hold ne ""} {
      set hold [format %.1f $hold]
    }
    lappend rows [format "%s,%s,%s,%s,%.1f,%s" $mode $name $port_name $budget $setup $hold]
    incr count
    if {$worst_setup eq "" || $setup < [lindex $worst_setup 0]} {
      set worst_setup [list $setup $port_name]
    }
    if {$hold ne "" && ($worst_hold eq "" || $hold < [lindex $worst_hold 0])} {
      set worst_hold [list $hold $port_name]
    }
    if {$setup < 0 || ($hold ne "" && $hold < 0)} {
      lappend failures [format "%s: setup %.1f ps, hold %s ps" $port_name $setup [expr {$hold eq "" ? "unchecked" : $hold}]]
    }
  }
  if {$worst_setup eq ""} {
    lappend failures "group $name: no port timed"
    continue
  }
  lappend summary [format "%-6s %-10s %4d %6.0f %9.1f  %-16s %8.1f  %s" $mode $name \
    $count $budget {*}$worst_setup {*}$worst_hold]

  set side [expr {$direction eq "in" ? "-from" : "-to"}]
  report_checks $side [get_ports [lindex $worst_setup 1]] -format full_clock_expanded -digits 1 \
    >> $check_dir/${mode}_paths.rpt
  report_checks $side [get_ports [lindex $worst_hold 1]] -path_delay min -format full_clock_expanded -digits 1 \
    >> $check_dir/${mode}_paths.rpt
}

# Every other port must be a clock, held, unread or listed with its reason.
dict for {port_name reason} $unread {
  foreach direction {in out} {
    if {[worst_slack_at $direction [get_ports $port_name] max] ne ""} {
      lappend failures "$port_name: listed as unread, but has an arc"
    }
  }
}
foreach port [get_ports *] {
  set port_name [get_full_name $port]
  if {$port_name in $timed || $port_name in $clock_ports || [dict exists $held $port_name]
      || [dict exists $unread $port_name]} {
    continue
  }
  set listed 0
  dict for {pattern reason} $untimed {
    if {[string match $pattern $port_name]} {
      set listed 1
    }
  }
  if {!$listed} {
    lappend failures "$port_name: neither timed in $mode nor listed"
  }
}

# RESULTS
set out [open $check_dir/${mode}_ports.csv w]
puts $out "mode,group,port,budget_ps,setup_slack_ps,hold_slack_ps"
puts $out [join $rows \n]
close $out

set out [open $check_dir/$mode.txt w]
puts $out [join $summary \n]
foreach {kind list} [list untimed $untimed "setup only" $setup_only unread $unread] {
  dict for {pattern reason} $list {
    puts $out [format "%-6s %-10s %-16s %s" $mode $kind $pattern $reason]
  }
}
foreach failure $failures {
  puts $out "$mode FAIL $failure"
}
close $out

if {[llength $failures]} {
  puts "soc_check: $mode FAIL at [llength $failures] ports"
  foreach failure [lrange $failures 0 9] {
    puts "  $failure"
  }
  exit 1
}
puts "soc_check: $mode PASS, [llength $timed] ports timed"
