proc object_name {object} { expr {$object in {NULL {}} ? "-" : [get_full_name $object]} }

proc signal_ports {} {
  lmap port [get_ports *] {
    if {[get_property $port direction] ni {input output}} continue
    set port
  }
}

# {port check} -> worst path's fields, from an input or to an output. The block's share of a path runs
# from the input port to the register, with that register's clock latency, or from the clock edge to the
# output port.
proc port_paths {} {
  set found {}
  foreach port [signal_ports] {
    set name [get_full_name $port]
    set from [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach {side check} {max setup min hold} {
      set ends [sta::find_timing_paths $from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends]} continue
      set end [lindex $ends 0]
      set points [get_property $end points]
      set start_arrival [get_property [lindex $points 0] arrival]
      set end_arrival [get_property [lindex $points end] arrival]
      set launch [get_property $end startpoint_clock]
      if {$from eq "-from"} {
        set block_delay [expr {$end_arrival - $start_arrival + [$end target_clk_delay] * 1e9}]
      } else {
        set period [expr {[$launch period] * 1e9}]
        set block_delay [expr {$end_arrival - floor($start_arrival / $period) * $period}]
      }
      dict set found [list $name $check] [list [get_property $end slack] [object_name $launch] \
        [object_name [$end target_clk]] $block_delay [object_name [get_property $end startpoint]] \
        [object_name [get_property $end endpoint]]]
    }
  }
  return $found
}

# The table holds each port's worst setup and hold path, and the credit that clock reconvergence
# pessimism removal gives it: the slack with the credit less the worst slack without it. A port that no
# path reaches gets dashes. Returns the signal ports' names.
proc write_port_slacks {file} {
  set credited [port_paths]
  sta::set_crpr_enabled 0
  set plain [port_paths]
  sta::set_crpr_enabled 1

  set table [open $file w]
  puts $table [join {port direction check slack crpr launch capture block_delay startpoint endpoint} \t]
  set names {}
  foreach port [signal_ports] {
    set name [get_full_name $port]
    lappend names $name
    foreach check {setup hold} {
      set key [list $name $check]
      set row [list $name [get_property $port direction] $check]
      if {![dict exists $credited $key]} {
        puts $table [join [concat $row {- - - - - - -}] \t]
        continue
      }
      lassign [dict get $credited $key] slack launch capture block_delay startpoint endpoint
      set credit [expr {[dict exists $plain $key] ? $slack - [lindex [dict get $plain $key] 0] : 0}]
      puts $table [join [concat $row [list [format %.4f $slack] [format %.4f $credit] $launch $capture \
                                          [format %.4f $block_delay] $startpoint $endpoint]] \t]
    }
  }
  close $table
  return $names
}
