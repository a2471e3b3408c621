# -----------------------------------------------------------------------------
# pair_port_timing.tcl : partition port slack, one corner a session
# -----------------------------------------------------------------------------

foreach lib $::env(PAIR_LIBS) {
  read_liberty $lib
}
read_db $::env(PAIR_ODB)
read_spef $::env(PAIR_SPEF)
set ::clock_tree_built 1
source $::env(PAIR_SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
# With PAIR_ZERO set, every core port is timed with no outside delay, so its
# slack is the period less uncertainty less the partition's own share.
if {[info exists ::env(PAIR_ZERO)]} {
  set core_clock [at_mean_arrival clk]
  set core_ports {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk ring_clk} || [string match ring_* $name] || [string match scan_* $name]} {
      continue
    }
    lappend core_ports $port
  }
  foreach port $core_ports {
    if {[get_property $port direction] eq "input"} {
      set_input_delay {*}$core_clock -max 0 $port
      set_input_delay {*}$core_clock -min 0 $port
    } else {
      set_output_delay {*}$core_clock -max 0 $port
      set_output_delay {*}$core_clock -min 0 $port
    }
  }
}
puts "CHECK_SETUP begin"
check_setup -verbose
puts "CHECK_SETUP end"
set out [open $::env(PAIR_REPORT) w]
puts $out "port\tdir\tslack_max\tslack_min"
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  puts $out "$name\t$direction\t[get_property $port slack_max]\t[get_property $port slack_min]"
}
close $out
puts [format "PAIR setup %.1f hold %.1f" [sta::worst_slack -max] [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
