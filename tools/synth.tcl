lassign $argv top out sdc threads resets
set sources [lrange $argv 5 end]
set_thread_count $threads

# LIBRARIES
# The slow corner comes first and sets the units. The SRAM view comes last.
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set sram $::env(SYNTH_SRAM)
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow*}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# Wires come from the technology LEF, not from the library's wire-load model.
read_lef -tech $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $kit/sky130_sram_macros/lef/$sram.lef

# DESIGN
read_rtl -top $top {*}$sources

set_reset_inputs $resets

# The design is optimised flat. Cells are only grouped by module afterwards, for the counts per unit.
set_keep_hierarchy -all -across

# Registers keep their names, polarity and number, so that equivalence and sign-off pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# Synthesis keeps the logic behind a port under case analysis, so it still times the reset ports through the
# test-mode bypass of the synchronisers into every clear pin, a path that only the shift mode has. The ports
# are cut here alone. The sign-off constraints time them into the synchronisers.
set_false_path -from [get_ports $resets]

# The clock gates are instantiated in the RTL and go to layout as they are.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]

# SYNTHESIS
synthesize -stages $out/stages
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/usage.txt
write_netlist -flat $out/$top.v

# CELL COUNTS
set counts [dict create cells 0 macros 0 buffers 0 ties 0]
foreach cell [get_cells -hierarchical *] {
  set type [get_property $cell ref_name]
  dict incr counts cells
  if {[string match sky130_sram_* $type]} {
    dict incr counts macros
  } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal)} $type]} {
    dict incr counts buffers
  } elseif {[string match *__conb_* $type]} {
    dict incr counts ties
  }
}
set logic [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]

# Own cells and submodules of each module, from the usage report. Variants of a module (name$1) count as one.
set own [dict create]
set below [dict create]
set channel [open $out/usage.txt]
set module ""
set in_submodules 0
foreach line [split [read $channel] \n] {
  if {[regexp {^=== (.+) ===$} $line -> module]} {
    set in_submodules 0
  } elseif {[regexp {^\s+(\d+)\s+\S+ cells$} $line -> number]} {
    dict set own $module $number
  } elseif {[regexp {^\s+\d+\s+- submodules$} $line]} {
    set in_submodules 1
  } elseif {$in_submodules && [regexp {^\s+(\d+)\s+-\s+(\S+)$} $line -> number child]} {
    dict lappend below $module $child $number
  }
}
close $channel

proc subtree {module own below} {
  set total [expr {[dict exists $own $module] ? [dict get $own $module] : 0}]
  if {[dict exists $below $module]} {
    foreach {child number} [dict get $below $module] {
      incr total [expr {$number * [subtree $child $own $below]}]
    }
  }
  return $total
}

set units [dict create]
if {[dict exists $below $top]} {
  foreach {child number} [dict get $below $top] {
    regsub {\$.*$} $child {} name
    dict incr units $name [expr {$number * [subtree $child $own $below]}]
  }
}

set channel [open $out/cells.txt w]
puts $channel [format "%-24s %8d" "cells" [dict get $counts cells]]
puts $channel [format "%-24s %8d" "logic cells" $logic]
puts $channel [format "%-24s %8d" "buffers" [dict get $counts buffers]]
puts $channel [format "%-24s %8d" "tie cells" [dict get $counts ties]]
puts $channel [format "%-24s %8d" "macros" [dict get $counts macros]]
puts $channel ""
puts $channel [format "%-24s %8s" "unit" "cells"]
puts $channel [format "%-24s %8d" "$top (own)" [dict get $own $top]]
foreach name [lsort [dict keys $units]] {
  puts $channel [format "%-24s %8d" $name [dict get $units $name]]
}
close $channel
