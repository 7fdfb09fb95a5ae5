source flow/settings.tcl
source flow/procs.tcl
set out $::env(STAGE_DIR)

# CLEAR-ARC PATHS, STAGE BY STAGE
# For the cause of a clear-arc miss: the worst max path at ss from the register-port reset synchroniser
# through the clear or preset arc of each named flop to the named endpoint, with every stage of the path
# (cell, fanout, load, slew, delay) and every cell's place and its wire distance from the stage before,
# on one signed-off layout. CLEAR_PATHS holds pairs of a flop's pin and an endpoint (a port or a pin);
# the first pair that finds no path stops the run.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sta_preset_clear_arcs_enabled 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

proc db_name {name} {
  # the database escapes the brackets of bus bits in instance names
  regsub -all {([][])} $name {\\\1} name
  return $name
}

# Centre of a pin's instance, or the port's place, in um.
proc place_of {pin_name} {
  global block dbu
  set bterm [$block findBTerm $pin_name]
  if {$bterm ne "NULL"} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  set inst_name [join [lrange [split $pin_name /] 0 end-1] /]
  set inst [$block findInst [db_name $inst_name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $inst_name]
  }
  if {$inst eq "NULL"} {
    error "clear-arc paths: no instance $inst_name"
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set report [open $out/clear_arc_paths.rpt w]
puts $report "clear-arc paths at ss: $::env(STAGE_INPUT), SDC $::env(SDC), SPEF $::env(SPEF)"
foreach {async endpoint} [regexp -all -inline {\S+} $::env(CLEAR_PATHS)] {
  if {[llength [get_ports -quiet $endpoint]] == 1} {
    set to [get_ports $endpoint]
  } else {
    set to [get_pins $endpoint]
  }
  set ends [find_timing_paths -path_delay max -through [get_pins $async] -to $to -group_path_count 1]
  if {[llength $ends] == 0} {
    close $report
    error "clear-arc paths: no max path through $async to $endpoint"
  }
  set end [lindex $ends 0]
  puts $report ""
  puts $report [format "path through %s to %s: slack %.3f ns" $async $endpoint [expr {[$end slack] * 1e9}]]
  puts $report [format "  %-58s %-30s %8s %8s %10s %10s %8s" pin cell arrival delay x y wire]
  set last_time 0.0
  set last_place {}
  foreach point [$end points] {
    set pin [$point pin]
    set name [get_full_name $pin]
    set time [expr {[$point arrival] * 1e9}]
    set cell ""
    if {[llength [get_ports -quiet $name]] == 0} {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
    }
    lassign [place_of $name] x y
    set wire ""
    if {$last_place ne ""} {
      lassign $last_place lx ly
      set wire [format %.1f [expr {abs($x - $lx) + abs($y - $ly)}]]
    }
    puts $report [format "  %-58s %-30s %8.3f %8.3f %10.1f %10.1f %8s" $name $cell $time [expr {$time - $last_time}] $x $y $wire]
    set last_time $time
    set last_place [list $x $y]
  }
  puts $report [format "  required %.3f ns, arrival %.3f ns" [expr {[$end data_required_time] * 1e9}] \
    [expr {[$end data_arrival_time] * 1e9}]]
  report_checks -path_delay max -through [get_pins $async] -to $to -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out/path.tmp
  set file [open $out/path.tmp]
  puts $report [read $file]
  close $file
  file delete $out/path.tmp
}
close $report
puts "clear-arc paths: $out/clear_arc_paths.rpt"
