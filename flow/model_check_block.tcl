source flow/settings.tcl
set corner $::env(MODEL_CORNER)
set handoff $::env(HANDOFF_DIR)
set out $::env(CHECK_DIR)

# RECORDED CONSTRAINTS
# The wrapper gets the port constraints exactly as this session reads them. Each call is kept with its
# objects as handles and written out after the constraints have been read.
namespace eval ::model_check {
  variable calls {}
  proc record {command real args} {
    lappend ::model_check::calls [list $command $args]
    uplevel 1 [list $real {*}$args]
  }
}
foreach command {set_input_delay set_output_delay set_driving_cell set_load set_case_analysis
                 set_clock_uncertainty set_timing_derate set_max_transition} {
  set origin [namespace origin ::$command]
  if {$origin ne "::$command"} { rename ::$command {} }
  rename $origin ${origin}_recorded
  interp alias {} ::$command {} ::model_check::record $command ${origin}_recorded
}

# DESIGN
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $sram_lib
read_verilog $handoff/mos.v
link_design mos
read_spef $handoff/mos_$corner.spef

# CONSTRAINTS
# As sign-off reads them: the tree is built, clocks are propagated, and the parasitics are read again
# after the loads are set.
set ::clock_tree_built 1
read_sdc $handoff/mos_func.sdc
set_propagated_clock [all_clocks]
read_spef $handoff/mos_$corner.spef
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# REFERENCE LATENCIES
# A port delay with a reference pin counts from that pin's clock arrival: the late one for -max and the
# early one for -min, on inputs and outputs alike.
proc reference_latency {pin clock side} {
  set found [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side]
  dict for {key time} $found {
    if {[lindex $key 0] eq $clock} { return [expr {$time * 1e9}] }
  }
  error "no $side arrival of $clock at [get_full_name $pin]"
}

set references [open $out/references.tsv w]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  set pin $::clock_arrival::chosen($key)
  puts $references [join [list $clock $label [format %.6f [reference_latency $pin $clock min]] \
                            [format %.6f [reference_latency $pin $clock max]]] \t]
}
close $references

# PORT SLACK
source flow/model_check_ports.tcl
set wrapper_ports [write_port_slacks $out/block_ports.tsv]

# The thinnest hold at a port, for the notes
set thinnest {}
set table [open $out/block_ports.tsv]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line \t] name direction check slack
  if {$check eq "hold" && $slack ne "-" && ($thinnest eq "" || $slack < [lindex $thinnest 1])} {
    set thinnest [list $name $slack $direction]
  }
}
close $table
if {$thinnest ne ""} {
  set through [expr {[lindex $thinnest 2] eq "input" ? "-from" : "-to"}]
  report_checks $through [get_ports [lindex $thinnest 0]] -path_delay min -format full_clock_expanded \
    -fields {slew cap} -digits 4 > $out/block_hold.rpt
}

# WRAPPER NETLIST
# The wrapper has the block's signal ports and holds one instance of the model. Supplies are left out.
set verilog [open $out/wrapper.v w]
set buses {}
foreach name $wrapper_ports {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus $bit
  } else {
    dict set buses $name {}
  }
}
puts $verilog "module mos_wrapper ([join [dict keys $buses] {, }]);"
dict for {bus bits} $buses {
  set member [expr {[llength $bits] ? "$bus\[[lindex $bits 0]\]" : $bus}]
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  puts $verilog "  [get_property [get_ports $member] direction] $range$bus;"
}
puts $verilog "  mos u_mos ([join [lmap bus [dict keys $buses] { string cat . $bus ( $bus ) }] {, }]);"
puts $verilog "endmodule"
close $verilog

# WRAPPER CONSTRAINTS
# Objects become names. A call on anything but ports, clocks, the design or the cell libraries has no
# counterpart in the wrapper and is left out. A reference pin becomes its latency added to the delay.
proc rewrite {command arguments} {
  set words {}
  set reference ""
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    set word [lindex $arguments $at]
    if {$word eq "-reference_pin"} {
      incr at
      set reference [lindex $arguments $at]
      continue
    }
    if {[regexp {^_[0-9a-f]+_p_(\w+)$} [lindex $word 0] -> type]} {
      switch $type {
        Port {
          set names [lmap port $word {
            set name [get_full_name $port]
            if {$name ni $::wrapper_ports} continue
            set name
          }]
          if {![llength $names]} { return "" }
          lappend words "\[get_ports [list $names]\]"
        }
        Clock { lappend words "\[get_clocks [list [lmap clock $word { get_full_name $clock }]]\]" }
        LibertyCell {
          set names [lmap cell $word { get_name $cell }]
          if {[lsearch -not -glob $names sky130_fd_sc_hd__*] >= 0} { return "" }
          lappend words "\[get_lib_cells [list $names]\]"
        }
        Cell - Instance { lappend words {[current_design]} }
        default { return "" }
      }
    } elseif {$word eq [current_design]} {
      lappend words {[current_design]}
    } else {
      lappend words [list $word]
    }
  }
  if {$reference eq ""} { return "$command [join $words]" }

  # The delay is the last plain number among the words.
  set clock [lindex $words [expr {[lsearch -exact $words -clock] + 1}]]
  set lines {}
  foreach {flag side} {-max max -min min} {
    if {[lsearch -exact $words -min] >= 0 && $flag eq "-max"} continue
    if {[lsearch -exact $words -max] >= 0 && $flag eq "-min"} continue
    set latency [reference_latency $reference $clock $side]
    set delay_at [lsearch -regexp -all $words {^-?[0-9.]+(e-?[0-9]+)?$}]
    set delay [lindex $words [lindex $delay_at end]]
    set resolved [expr {$command eq "set_input_delay" ? $delay + $latency : $delay - $latency}]
    set line [lreplace $words [lindex $delay_at end] [lindex $delay_at end] [format %.6f $resolved]]
    if {$flag ni $line} { set line [linsert $line 0 $flag] }
    lappend lines "$command [join $line]"
  }
  join $lines \n
}

set sdc [open $out/wrapper.sdc w]
puts $sdc "# CLOCKS"
set add ""
foreach clock [all_clocks] {
  set period [expr {[$clock period] * 1e9}]
  set waveform [lmap edge [$clock waveform] { format %.6f [expr {$edge * 1e9}] }]
  puts $sdc "create_clock -name [get_full_name $clock] -period [format %.6f $period] -waveform {$waveform} $add\[get_ports clk\]"
  set add "-add "
}

# Every clock of the block reaches the model through its clk pin, so each would time every arc. The
# block times no port across clocks, and the comparison fails where it does, so the pairs are cut.
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    if {$launch eq $capture} continue
    puts $sdc "set_false_path -from \[get_clocks [get_full_name $launch]\] -to \[get_clocks [get_full_name $capture]\]"
  }
}
puts $sdc "\n# PORT CONSTRAINTS"
foreach call $::model_check::calls {
  set line [rewrite {*}$call]
  if {$line ne ""} { puts $sdc $line }
}
close $sdc
puts "model_check block: [llength $wrapper_ports] ports, $out/block_ports.tsv"
