source flow/settings.tcl
set out $::env(STAGE_DIR)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set latency_limit $::env(CLOCK_LATENCY_LIMIT)

# DESIGN
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# DOMAINS
# Registers behind the register-port gate belong to axi_clk; every other flop to clk. SRAM clock pins
# are macros and are left out, as the sign-off command leaves them out of its figures.
set axi_pins [all_registers -clock axi_clk -edge_triggered -clock_pins]
set axi_names [lmap pin $axi_pins {get_full_name $pin}]
set core_pins {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {[get_full_name $pin] ni $axi_names} {
    lappend core_pins $pin
  }
}

set report [open $out/clocks.rpt w]
set failures 0
foreach {clock pins} [list clk $core_pins axi_clk $axi_pins] {
  if {[llength $pins] == 0} {
    error "no register clock pins on $clock"
  }
  set arrivals {}
  foreach pin $pins {
    if {[string match sky130_sram_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "no arrival at [get_full_name $pin]"
    }
    lappend arrivals [list $arrival [get_full_name $pin]]
  }
  set sorted [lsort -real -index 0 $arrivals]
  set early [lindex $sorted 0]
  set late [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 0}]] / [llength $arrivals]}]
  set skew [expr {[lindex $late 0] - [lindex $early 0]}]
  puts $report [format "%-8s %5d pins  insertion min %.3f  mean %.3f  max %.3f ns  skew %.3f ns" \
    $clock [llength $arrivals] [lindex $early 0] $mean [lindex $late 0] $skew]
  puts $report [format "         earliest %s" [lindex $early 1]]
  puts $report [format "         latest   %s" [lindex $late 1]]
  if {$skew > $skew_limit} {
    puts $report "FAIL $clock skew [format %.3f $skew] ns over $skew_limit ns"
    incr failures
  }
  if {[lindex $late 0] > $latency_limit} {
    puts $report "FAIL $clock insertion [format %.3f [lindex $late 0]] ns over $latency_limit ns"
    incr failures
  }
}

# MACRO CLOCK PINS
# A macro clock pin that no clock reaches must be tied to a constant, as clk1 is where port 1 is unused.
# Tied pins are listed and any other unclocked pin fails.
set tied [dict create]
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] -filter "lib_pin_name =~ clk*"] {
  set value [sta::pin_sim_logic_value $pin]
  if {$value in {0 1}} {
    dict lappend tied "[get_property $pin lib_pin_name] at $value" [get_full_name $pin]
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) == Inf} {
    puts $report "FAIL macro clock pin [get_full_name $pin] has no clock and no constant"
    incr failures
  }
}
dict for {group pins} $tied {
  puts $report [format "macro clock pins tied, not clocked: %s on %d macros" $group [llength $pins]]
}

close $report
puts [exec cat $out/clocks.rpt]
if {$failures > 0} {
  error "clock report: $failures targets missed"
}
