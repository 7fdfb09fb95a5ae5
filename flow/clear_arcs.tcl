source flow/settings.tcl
source flow/procs.tcl
set out $::env(STAGE_DIR)
set corner $::env(CLEAR_ARCS_CORNER)
proc env_or {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set enable [env_or CLEAR_ARCS_ENABLE 1]
set synchroniser [env_or CLEAR_ARCS_SYNC u_clock_reset.u_axi_reset]
set target_pattern [env_or CLEAR_ARCS_TO u_slots.*]
set targets [env_or CLEAR_ARCS_TARGETS registers]
if {$targets ni {registers outside}} {
  error "clear arcs: targets '$targets' are neither registers nor outside"
}
set scan_pins [env_or CLEAR_ARCS_SCAN_PINS {SCD SCE}]
set required [env_or CLEAR_ARCS_REQUIRED_NS 0.0]
set exception_file [env_or CLEAR_ARCS_EXCEPTIONS ""]
set libraries [dict create \
  ss $slow_lib \
  ff $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set delays [dict create ss max ff min]
if {![dict exists $delays $corner]} {
  error "clear arcs: corner '$corner' is neither ss nor ff"
}
set min_max [dict get $delays $corner]

# DESIGN
# One corner a session, since a generated clock's latency mixes corners in one session.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty [dict get $libraries $corner]
read_liberty $sram_lib
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

# The variable is set before the constraints are read: the port budgets of the SDC time the design already.
set sta_preset_clear_arcs_enabled $enable
puts "sta_preset_clear_arcs_enabled $sta_preset_clear_arcs_enabled"
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# The database escapes the brackets of bus bits in instance names, and the timer's names do not.
proc timer_name {name} {
  string map {\\ {}} $name
}

proc ns {seconds} {
  expr {$seconds * 1e9}
}

# The RTL register of a flop: its instance name without escapes and without the synthesis suffix.
proc register_of {inst_name} {
  set name [timer_name $inst_name]
  set cut [string first {$} $name]
  expr {$cut < 0 ? $name : [string range $name 0 [expr {$cut - 1}]]}
}

# The RTL register without its bit.
proc variable_of {register} {
  regsub {\[[0-9]+\]$} $register {}
}

# EXCEPTIONS
# One line a register, by its RTL name, with its reason. With registers as targets it is a flop of the tree
# whose clear or preset arc launches no transition. With the outside as targets it is a register that the
# tree does not reset, by its name with or without the bit, whose value taken as the reset asserts is
# never used. The names are those of every level's netlist, so one list serves them all.
set exceptions [dict create]
if {$exception_file ne ""} {
  if {[catch {open $exception_file} stream]} {
    error "clear arcs: no exception list $exception_file"
  }
  set number 0
  while {[gets $stream line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {![regexp {^(\S+)\s+(\S.*)$} $line -> register reason]} {
      close $stream
      error "clear arcs: $exception_file:$number: an exception needs a register and its reason"
    }
    dict set exceptions $register $reason
  }
  close $stream
}

proc is_buffer {inst} {
  regexp {__(buf|bufbuf|clkbuf|dlygate4sd[1-3]|clkdlybuf4s[0-9]+|dlymetal6s[246]s)_[0-9]+$} [[$inst getMaster] getName]
}

# Loads behind buffers, and the buffers (as in reset_report.tcl).
proc fanout {net} {
  set loads {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend buffers $inst
      lassign [fanout [[$inst findITerm X] getNet]] more_loads more_buffers
      lappend loads {*}$more_loads
      lappend buffers {*}$more_buffers
    } else {
      lappend loads $iterm
    }
  }
  return [list $loads $buffers]
}

# REGISTER-PORT RESET TREE
# The synchroniser's second stage feeds the test-mode mux, whose output is the distributed net; its leaves
# are the clear and preset pins behind the tree's buffers.
set stage {}
foreach inst [$block getInsts] {
  if {[string match $synchroniser.stage2* [$inst getName]]} {
    lappend stage $inst
  }
}
if {[llength $stage] != 1} {
  error "clear arcs: [llength $stage] instances match $synchroniser.stage2"
}
set stage [lindex $stage 0]
set stage_name [$stage getName]
set mux {}
foreach iterm [lindex [fanout [[$stage findITerm Q] getNet]] 0] {
  if {[string match *__mux2_* [[[$iterm getInst] getMaster] getName]]} {
    lappend mux [$iterm getInst]
  }
}
if {[llength $mux] != 1} {
  error "clear arcs: [llength $mux] muxes behind $stage_name"
}
set root [[[lindex $mux 0] findITerm X] getNet]
lassign [fanout $root] loads buffers
set leaves [dict create]
foreach iterm $loads {
  if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
    dict set leaves [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getNet] getName]
  }
}
if {[dict size $leaves] == 0} {
  error "clear arcs: no clear or preset pin behind [$root getName]"
}
set tree_label "$synchroniser reset tree: $stage_name, root [$root getName], [llength $buffers] buffers, [dict size $leaves] clear and preset pins"
puts $tree_label

# Registers that the tree itself resets, by their timer names.
set held [dict create]
dict for {leaf net} $leaves {
  dict set held [timer_name [file dirname $leaf]] 1
}

# TARGETS
# Data pins, less the scan pins, which carry nothing in the functional mode. Either the registers that
# CLEAR_ARCS_TO matches, or the outside of the tree: every output port, and every register, bank and clock
# gate that the tree does not reset.
set target_set [dict create]
set target_pins {}
if {$targets eq "registers"} {
  foreach cell [all_registers -cells] {
    if {[string match $target_pattern [get_full_name $cell]]} {
      dict set target_set [get_full_name $cell] 1
    }
  }
  if {[dict size $target_set] == 0} {
    error "clear arcs: no register matches $target_pattern"
  }
  foreach pin [all_registers -data_pins] {
    set cell [get_full_name [$pin instance]]
    if {[dict exists $target_set $cell] && [get_property $pin lib_pin_name] ni $scan_pins} {
      lappend target_pins $pin
    }
  }
  set target_label $target_pattern
} else {
  set target_pattern "the outside of the tree"
  foreach cell [all_registers -cells] {
    if {![dict exists $held [get_full_name $cell]]} {
      dict set target_set [get_full_name $cell] 1
    }
  }
  foreach pin [all_registers -data_pins] {
    if {[dict exists $target_set [get_full_name [$pin instance]]] && [get_property $pin lib_pin_name] ni $scan_pins} {
      lappend target_pins $pin
    }
  }
  foreach cell [get_cells -hierarchical -filter "ref_name =~ *dlclkp*"] {
    dict set target_set [get_full_name $cell] 1
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ni [concat CLK $scan_pins]} {
        lappend target_pins $pin
      }
    }
  }
  lappend target_pins {*}[all_outputs]
  set target_label "output ports and registers that $synchroniser does not reset"
}
if {[llength $target_pins] == 0} {
  error "clear arcs: no data pin on the [dict size $target_set] registers of $target_pattern"
}
puts "targets: [dict size $target_set] registers of $target_pattern, [llength $target_pins] data pins and ports"

proc database_inst {cell} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $cell]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $cell]
  }
  if {$inst eq "NULL"} {
    error "clear arcs: no instance $cell in the database"
  }
  return $inst
}

# An endpoint's class: an output port, a register that the tree resets (held), a scan pin, a clock gate's
# enable, a bank's pin, a register on another reset, or a register without one.
proc endpoint_class {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_full_name [$pin instance]]
  if {[dict exists $::held $cell]} {
    return held
  }
  if {[get_property $pin lib_pin_name] in $::scan_pins} {
    return scan
  }
  set master [get_property [$pin instance] ref_name]
  if {[string match *dlclkp* $master]} {
    return gate
  }
  set inst [database_inst $cell]
  if {[[$inst getMaster] isBlock]} {
    return bank
  }
  # A spare flop's clear is tied off, so it counts as unreset.
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {RESET_B SET_B} || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && ![string match *__conb_* [[[$driver getInst] getMaster] getName]]} {
        return other
      }
    }
  }
  return unreset
}

proc is_target {pin} {
  if {$::targets eq "registers"} {
    return [dict exists $::target_set [get_full_name [$pin instance]]]
  }
  expr {[endpoint_class $pin] ni {held scan}}
}

# FLOPS
# A flop counts if its clear or preset pin is a leaf of the tree and one of its outputs lies in the fanin of
# the target registers' data pins.
set fanin_outputs [dict create]
foreach pin [get_fanin -to $target_pins -flat] {
  if {[get_property $pin direction] eq "output"} {
    dict set fanin_outputs [get_full_name $pin] 1
  }
}
set flops [dict create]
dict for {leaf net} $leaves {
  set inst_name [file dirname $leaf]
  set inst [$block findInst $inst_name]
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $fanin_outputs [timer_name $inst_name]/[[$iterm getMTerm] getName]]} {
      lappend outputs $inst_name/[[$iterm getMTerm] getName]
    }
  }
  if {[llength $outputs] == 0} {
    continue
  }
  if {[dict exists $flops $inst_name]} {
    dict with flops $inst_name {
      lappend async $leaf
      lappend nets $net
    }
    continue
  }
  set reached [get_fanout -from [get_pins $outputs] -flat -endpoints_only]
  set fed {}
  foreach pin $reached {
    set cell [get_full_name [$pin instance]]
    if {[is_target $pin] && [get_property $pin lib_pin_name] ni $scan_pins} {
      lappend fed [expr {[get_property $pin is_port] ? [get_full_name $pin] : $cell}]
    }
  }
  dict set flops $inst_name [dict create master [[$inst getMaster] getName] async [list $leaf] nets [list $net] \
    outputs $outputs output_nets [lmap name $outputs {[[[$block findInst $inst_name] findITerm [file tail $name]] getNet] getName}] \
    targets [llength [lsort -unique $fed]]]
}

set report [open $out/clear_arcs_$corner.rpt w]
puts $report "clear arcs, $corner, $min_max paths: $::env(STAGE_INPUT), SDC $::env(SDC), SPEF $::env(SPEF)"
puts $report "sta_preset_clear_arcs_enabled $sta_preset_clear_arcs_enabled"
puts $report $tree_label
puts $report "targets: [dict size $target_set] registers of $target_pattern, [llength $target_pins] data pins and ports (less $scan_pins)"
puts $report "exceptions: [expr {$exception_file eq "" ? "none" : $exception_file}], [dict size $exceptions] registers"
puts $report ""
puts $report "flops with a clear or preset pin on the tree and an output in the targets' fanin: [dict size $flops]"
puts $report [format "  %-28s %-26s %-28s %-30s %s" flop cell "clear/preset pin" "tree net" "output (net), target registers fed"]
dict for {name flop} $flops {
  puts $report [format "  %-28s %-26s %-28s %-30s %s (%s), %d" $name [dict get $flop master] \
    [join [lmap pin [dict get $flop async] {file tail $pin}] ,] [join [dict get $flop nets] ,] \
    [join [lmap pin [dict get $flop outputs] {file tail $pin}] ,] [join [dict get $flop output_nets] ,] [dict get $flop targets]]
}
puts "flops found: [dict size $flops]"
dict for {name flop} $flops {
  puts "  $name [dict get $flop master] [join [dict get $flop async] ,] on [join [dict get $flop nets] ,] -> [join [dict get $flop outputs] ,] ([dict get $flop targets] target registers)"
}
if {[dict size $flops] == 0} {
  close $report
  error "clear arcs: no flop with its clear or preset pin on the $synchroniser tree feeds the data pins of $target_label"
}

# PATHS
# Through a flop's clear or preset pin and then one of its outputs: that is through the clear (preset) arc,
# for a path that ends at the clear pin itself passes the first and not the second. One path per endpoint.
proc clear_arc_of {end async_pins output_pins} {
  set names [lmap point [$end points] {get_full_name [$point pin]}]
  set outputs [dict create]
  foreach output $output_pins {
    dict set outputs [timer_name $output] $output
  }
  foreach async $async_pins {
    set at [lsearch -exact $names [timer_name $async]]
    if {$at >= 0 && [dict exists $outputs [lindex $names [expr {$at + 1}]]]} {
      return [list $async [dict get $outputs [lindex $names [expr {$at + 1}]]] $at]
    }
  }
  return {}
}

proc read_slack {end} {
  set slack [$end slack]
  if {![string is double -strict $slack] || abs($slack) > 1e-3} {
    error "clear arcs: no slack can be read at [get_full_name [$end pin]] ($slack)"
  }
  return $slack
}

# A path object does not outlive many later searches, so paths are kept by name and searched again where
# they are described.
proc endpoint_object {name} {
  expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}
}

proc path_again {arc endpoint} {
  global min_max
  set ends [find_timing_paths -through [get_pins [lindex $arc 0]] -through [get_pins [lindex $arc 1]] \
    -to [endpoint_object $endpoint] -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] != 1} {
    error "clear arcs: the path through [lindex $arc 0] to $endpoint is not found again"
  }
  return [lindex $ends 0]
}

set failures {}
set all_ends {}
set rows {}
dict for {name flop} $flops {
  set ends [find_timing_paths -through [get_pins [dict get $flop async]] -through [get_pins [dict get $flop outputs]] \
    -path_delay $min_max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  set count 0
  set to_targets 0
  set worst {}
  set worst_target {}
  foreach end $ends {
    set arc [clear_arc_of $end [dict get $flop async] [dict get $flop outputs]]
    if {$arc eq ""} {
      lappend failures "$name: a path to [get_full_name [$end pin]] passes its pins but not its clear arc"
      continue
    }
    set start [get_full_name [[lindex [$end points] 0] pin]]
    if {[file dirname $start] ne $stage_name} {
      lappend failures "$name: the path to [get_full_name [$end pin]] starts at $start, not at $stage_name"
    }
    set slack [read_slack $end]
    set target [is_target [$end pin]]
    incr count
    lappend all_ends [list $slack [get_full_name [$end pin]] $name $arc $target]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$target} {
      incr to_targets
      if {$worst_target eq "" || $slack < $worst_target} {
        set worst_target $slack
      }
    }
  }
  if {$count == 0} {
    lappend failures "$name: no $min_max path runs through its clear arc"
  } elseif {$to_targets == 0} {
    lappend failures "$name: no $min_max path through its clear arc reaches $target_pattern"
  }
  lappend rows [list $name $count $to_targets $worst $worst_target]
}

puts $report ""
puts $report "$min_max paths through each flop's clear arc, one per endpoint"
puts $report [format "  %-28s %8s %12s %12s %14s" flop endpoints "to targets" "worst slack" "worst to targets"]
foreach row $rows {
  lassign $row name count to_targets worst worst_target
  puts $report [format "  %-28s %8d %12d %12s %14s" $name $count $to_targets \
    [expr {$worst eq "" ? "-" : [format %.3f [ns $worst]]}] [expr {$worst_target eq "" ? "-" : [format %.3f [ns $worst_target]]}]]
}

if {[llength $all_ends] == 0} {
  puts $report ""
  puts $report "FAIL no $min_max path runs through a clear arc of the [dict size $flops] flops"
  close $report
  error "clear arcs: no $min_max path runs through a clear arc of the [dict size $flops] flops (sta_preset_clear_arcs_enabled $sta_preset_clear_arcs_enabled)"
}

# The worst over all flops, and the number of distinct endpoints reached through their clear arcs.
set all_ends [lsort -real -index 0 $all_ends]
set endpoints [dict create]
set target_endpoints [dict create]
foreach item $all_ends {
  set pin [lindex $item 1]
  dict set endpoints $pin 1
  if {[lindex $item 4]} {
    dict set target_endpoints $pin 1
  }
}
lassign [lindex $all_ends 0] worst_slack worst_end worst_flop worst_arc
set worst_targets {}
foreach item $all_ends {
  if {[lindex $item 4]} {
    set worst_targets $item
    break
  }
}

# The main delays of a path: launch clock, synchroniser clock to output, reset tree, clear arc, logic after
# the flop, and the capture side.
proc path_delays {end arc} {
  if {[llength $arc] != 3} {
    error "clear arcs: the path to [get_full_name [$end pin]] passes no clear arc that could be named"
  }
  lassign $arc async output at
  set points [$end points]
  set first [lindex $points 0]
  set start_pin [get_full_name [$first pin]]
  set stage [file dirname $start_pin]
  set clock_pin [get_pins -of_objects [get_cells $stage] -filter "is_register_clock == 1"]
  set side [expr {[$end min_max] eq "max" ? "max" : "min"}]
  # Pin properties are in the session's time unit, path methods in seconds.
  set launch [sta::time_ui_sta [get_property $clock_pin arrival_${side}_rise]]
  set start_at [$first arrival]
  set async_at [[lindex $points $at] arrival]
  set output_at [[lindex $points [expr {$at + 1}]] arrival]
  set arrival [$end data_arrival_time]
  set required [$end data_required_time]
  set edge [$end target_clk_time]
  set capture [$end target_clk_delay]
  set crpr [$end check_crpr]
  set margin [$end margin]
  # The reconvergence credit comes signed as it applies; the setup time is taken off, the hold time added.
  # What is left is the clock uncertainty.
  if {[$end min_max] eq "max"} {
    set rest [expr {$required - ($edge + $capture + $crpr - $margin)}]
  } else {
    set rest [expr {$required - ($edge + $capture + $crpr + $margin)}]
  }
  set lines {}
  lappend lines [format "    launch clock %-8s at %s      %8.3f ns" [get_name [$end startpoint_clock]] [get_full_name $clock_pin] [ns $launch]]
  lappend lines [format "    synchroniser clock to %s      %8.3f ns" [file tail $start_pin] [ns [expr {$start_at - $launch}]]]
  lappend lines [format "    reset tree %s -> %s   %8.3f ns" $start_pin $async [ns [expr {$async_at - $start_at}]]]
  lappend lines [format "    clear arc %s -> %s            %8.3f ns" $async [file tail $output] [ns [expr {$output_at - $async_at}]]]
  lappend lines [format "    logic %s -> %s   %8.3f ns" $output [get_full_name [$end pin]] [ns [expr {$arrival - $output_at}]]]
  lappend lines [format "    data arrival                                      %8.3f ns" [ns $arrival]]
  lappend lines [format "    capture clock %-8s edge %.3f, network %.3f, reconvergence %.3f, uncertainty %+.3f, %s %.3f ns" \
    [get_name [$end target_clk]] [ns $edge] [ns $capture] [ns $crpr] [ns $rest] [$end check_role] [ns $margin]]
  lappend lines [format "    data required                                     %8.3f ns" [ns $required]]
  lappend lines [format "    slack                                             %8.3f ns" [ns [$end slack]]]
  return $lines
}

proc describe {label item} {
  lassign $item slack endpoint flop arc
  set end [path_again $arc $endpoint]
  set lines [list [format "%s: slack %.3f ns (%s), %s -> %s, through %s -> %s" $label [ns $slack] [$end check_role] \
    [get_full_name [[lindex [$end points] 0] pin]] [get_full_name [$end pin]] [lindex $arc 0] [file tail [lindex $arc 1]]]]
  lappend lines {*}[path_delays $end $arc]
  return $lines
}

puts $report ""
puts $report "endpoints reached through the clear arcs: [dict size $endpoints], of which [dict size $target_endpoints] on $target_pattern"
foreach line [describe "worst $min_max path" [lindex $all_ends 0]] {
  puts $report $line
}
if {$worst_targets ne "" && [lindex $worst_targets 1] ne $worst_end} {
  foreach line [describe "worst $min_max path into $target_pattern" $worst_targets] {
    puts $report $line
  }
}
# The check is on the paths into the target registers. The worst path through the same clear arcs to any
# other endpoint is reported beside it. Into the outside of the tree, where a path may be excused, each path
# is judged below.
if {$worst_targets eq ""} {
  lappend failures "no $min_max path through a clear arc reaches $target_pattern"
} elseif {$targets eq "registers" && [lindex $worst_targets 0] < 0} {
  lappend failures [format "the worst %s path through a clear arc into %s fails by %.3f ns" $min_max $target_pattern \
    [ns [expr {-[lindex $worst_targets 0]}]]]
}
set summary [format "clear_arcs %s %s slack %.3f paths %d flops %d" $corner $min_max [ns $worst_slack] [dict size $endpoints] [dict size $flops]]
if {$worst_targets ne ""} {
  set target_summary [format "clear_arcs_targets %s %s %s slack %.3f paths %d" $corner $min_max $target_pattern \
    [ns [lindex $worst_targets 0]] [dict size $target_endpoints]]
} else {
  set target_summary "clear_arcs_targets $corner $min_max $target_pattern: no path"
}

# For comparison, not a condition of the check: every flop whose clear or preset pin is on the tree, whatever
# its outputs feed (registers of both clocks and output ports).
set tree_async {}
set tree_outputs {}
dict for {leaf net} $leaves {
  lappend tree_async $leaf
  foreach iterm [[$block findInst [file dirname $leaf]] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend tree_outputs [file dirname $leaf]/[[$iterm getMTerm] getName]
    }
  }
}
set tree_ends [find_timing_paths -through [get_pins $tree_async] -through [get_pins [lsort -unique $tree_outputs]] \
  -path_delay $min_max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]

# Each endpoint's worst path by name: slack, endpoint, start, arc and, into the outside of the tree, the
# endpoint's class and its budget at a port.
set tree_paths {}
foreach end $tree_ends {
  lappend tree_paths [list [read_slack $end] [get_full_name [$end pin]] [get_full_name [[lindex [$end points] 0] pin]] \
    [clear_arc_of $end $tree_async $tree_outputs] [expr {$targets eq "outside" ? [endpoint_class [$end pin]] : ""}] \
    [$end margin]]
}
set tree_paths [lsort -real -index 0 $tree_paths]
puts $report ""
set tree_worst {}
if {[llength $tree_paths] > 0} {
  lassign [lindex $tree_paths 0] slack endpoint start arc
  set tree_worst [list $slack $endpoint [file dirname [lindex $arc 0]] $arc]
  set tree_summary [format "clear_arcs_tree %s %s slack %.3f paths %d flops %d%s (every flop on the tree; worst %s -> %s through %s)" \
    $corner $min_max [ns $slack] [llength $tree_paths] [llength [lsort -unique [lmap leaf $tree_async {file dirname $leaf}]]] \
    [expr {$slack < 0 ? " VIOLATED" : ""}] $start $endpoint [lindex $arc 0]]
} else {
  set tree_summary "clear_arcs_tree $corner $min_max: no path through the clear arcs of the tree's [dict size $leaves] pins"
}
puts $report "every flop on the tree: $tree_summary"
if {$tree_worst ne ""} {
  foreach line [describe "worst $min_max path through any clear arc on the tree" $tree_worst] {
    puts $report $line
  }
}

# ENDPOINT CLASSES
# Into the outside of the tree, the worst path to each endpoint by its class. A register that the tree
# resets is held in reset for the reset's whole length, at least 8 core cycles, so whatever it takes
# as the reset asserts is cleared, and those paths are counted but not judged.
set class_rows {}
if {$targets eq "outside"} {
  set class_names [dict create port "output ports" unreset "registers without a reset" other "registers on another reset" \
    gate "clock gates' enables" bank "banks' pins" held "registers that this tree resets (held, not judged)" \
    scan "scan pins (not judged)"]
  puts $report ""
  puts $report "$min_max paths into each class of endpoint, the worst to each endpoint through any flop's clear or preset arc"
  puts $report [format "  %-52s %9s %10s  %s" class endpoints "worst" "path"]
  dict for {class label} $class_names {
    set paths [lsearch -all -inline -exact -index 4 $tree_paths $class]
    if {[llength $paths] == 0} {
      lappend class_rows "clear_arcs_class $corner $min_max $class: no path"
      continue
    }
    lassign [lindex $paths 0] slack endpoint start arc
    set path "$start -> [lindex $arc 0] -> $endpoint"
    puts $report [format "  %-52s %9d %10.3f  %s" $label [llength $paths] [ns $slack] $path]
    lappend class_rows [format "clear_arcs_class %s %s %s slack %.3f endpoints %d worst %s" $corner $min_max $class \
      [ns $slack] [llength $paths] $path]
  }
  # The worst path into each RTL register, all of them on another reset and the twelve worst of the rest.
  foreach {class limit} {other 1000 unreset 12 gate 12} {
    set worst [dict create]
    set count [dict create]
    foreach row [lsearch -all -inline -exact -index 4 $tree_paths $class] {
      lassign $row slack endpoint start arc
      set register [variable_of [register_of [file dirname $endpoint]]]
      dict incr count $register
      if {![dict exists $worst $register]} {
        dict set worst $register [list $register $slack [lindex $arc 0]]
      }
    }
    puts $report ""
    puts $report "[dict get $class_names $class], the worst path into each register or gate ([dict size $worst] of them)"
    puts $report [format "  %-48s %9s %10s  %s" register endpoints worst through]
    foreach row [lrange [lsort -real -index 1 [dict values $worst]] 0 [expr {$limit - 1}]] {
      lassign $row register slack async
      puts $report [format "  %-48s %9d %10.3f  %s" $register [dict get $count $register] [ns $slack] $async]
    }
  }
  puts $report ""
  puts $report "output ports against their budgets"
  puts $report [format "  %-14s %10s %10s  %s" port budget slack "through"]
  foreach row [lsearch -all -inline -exact -index 4 $tree_paths port] {
    lassign $row slack port start arc class budget
    puts $report [format "  %-14s %10.3f %10.3f  %s" $port [ns $budget] [ns $slack] [lindex $arc 0]]
  }
}

# The cells that a clock gate clocks, less the router's antenna diodes on its nets.
proc gated_cells {cell} {
  set cells {}
  foreach iterm [[database_inst $cell] getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [lindex [fanout [$iterm getNet]] 0] {
      if {![string match *__diode_* [[[$load getInst] getMaster] getName]]} {
        lappend cells [timer_name [[$load getInst] getName]]
      }
    }
  }
  lsort -unique $cells
}

# The reason that excuses a path into the outside of the tree, or nothing. A clock gate is excused when
# every register that it clocks is excused or held, since a late enable can only corrupt those.
proc capture_excuse {pin} {
  set class [endpoint_class $pin]
  if {$class eq "port"} {
    return {}
  }
  set register [register_of [get_full_name [$pin instance]]]
  if {$class ne "gate"} {
    foreach name [list $register [variable_of $register]] {
      if {[dict exists $::exceptions $name]} {
        dict set ::matched $name 1
        return [dict get $::exceptions $name]
      }
    }
    return {}
  }
  set cells [gated_cells [get_full_name [$pin instance]]]
  if {[llength $cells] == 0} {
    return {}
  }
  set excused {}
  foreach gated $cells {
    if {[dict exists $::held $gated]} {
      continue
    }
    set name [variable_of [register_of $gated]]
    if {![dict exists $::exceptions $name] && ![dict exists $::exceptions [register_of $gated]]} {
      return {}
    }
    lappend excused $name
  }
  foreach name [lsort -unique $excused] {
    dict set ::matched $name 1
  }
  if {[llength $excused] == 0} {
    return "clocks only registers that this tree resets"
  }
  return "clocks only [join [lsort -unique $excused] {, }], which are excused, or registers that this tree resets"
}

# EVERY FLOP ON THE TREE
# One path to each endpoint through each flop's own clear or preset arc, so that the worst path to an endpoint
# cannot hide a second one through another flop. A path with less than the required slack fails unless its
# register is excused, or, into the outside of the tree, unless it ends at a held register or a scan pin,
# or at a register or clock gate that is excused.
set tree_flops [dict create]
dict for {leaf net} $leaves {
  dict lappend tree_flops [file dirname $leaf] $leaf
}
set judged {}
set matched [dict create]
dict for {inst_name async_pins} $tree_flops {
  set register [register_of $inst_name]
  if {$targets eq "registers" && [dict exists $exceptions $register]} {
    dict set matched $register 1
  }
  set output_pins {}
  foreach iterm [[$block findInst $inst_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend output_pins $inst_name/[[$iterm getMTerm] getName]
    }
  }
  set ends [find_timing_paths -through [get_pins $async_pins] -through [get_pins $output_pins] -path_delay $min_max \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max $required]
  foreach end $ends {
    set slack [read_slack $end]
    if {[ns $slack] >= $required} {
      continue
    }
    set arc [clear_arc_of $end $async_pins $output_pins]
    if {$arc eq ""} {
      lappend failures "$register: a path to [get_full_name [$end pin]] passes its pins but not its clear arc"
      continue
    }
    set class [expr {$targets eq "outside" ? [endpoint_class [$end pin]] : ""}]
    set reason [expr {$targets eq "outside" && $class ni {held scan} ? [capture_excuse [$end pin]] : ""}]
    lappend judged [list $slack $register [file tail [lindex $arc 0]] [get_full_name [$end pin]] [$end check_role] $class \
      $reason [register_of [file dirname [get_full_name [$end pin]]]]]
  }
}
set excused_count 0
set excused_lines {}
puts $report ""
puts $report [format "%s paths through the clear or preset arc of each flop on the tree with less than %.3f ns of slack, the worst to each endpoint: %d" \
  $min_max $required [llength $judged]]
if {[llength $judged] > 0} {
  puts $report [format "  %8s  %-34s %-8s %-44s %-14s %s" slack register pin endpoint check status]
}
set held_count 0
foreach row [lsort -real -index 0 $judged] {
  lassign $row slack register pin endpoint role class reason captured
  set path [format "%s %s -> %s slack %.3f ns (%s)" $register $pin $endpoint [ns $slack] $role]
  if {$class in {held scan}} {
    incr held_count
    set status $class
  } elseif {$reason ne ""} {
    incr excused_count
    lappend excused_lines "excused $path: $captured $reason"
    set status excused
  } elseif {$targets eq "registers" && [dict exists $exceptions $register]} {
    incr excused_count
    lappend excused_lines "excused $path: [dict get $exceptions $register]"
    set status excused
  } else {
    lappend failures $path
    set status FAIL
  }
  puts $report [format "  %8.3f  %-34s %-8s %-44s %-14s %s" [ns $slack] $register $pin $endpoint $role $status]
}
dict for {register reason} $exceptions {
  if {![dict exists $matched $register]} {
    puts $report [expr {$targets eq "registers" ? "exception $register matches no flop on this tree" \
      : "exception $register excuses no path here"}]
  }
}
set judged_summary [format "clear_arcs_judged %s %s below %.3f: paths %d%s excused %d failing %d flops %d" $corner \
  $min_max $required [llength $judged] [expr {$targets eq "outside" ? " held $held_count" : ""}] $excused_count \
  [expr {[llength $judged] - $held_count - $excused_count}] [dict size $tree_flops]]
puts $report ""
puts $report "full path of the worst:"
close $report
report_checks -path_delay $min_max -through [get_pins [lindex $worst_arc 0]] -through [get_pins [lindex $worst_arc 1]] \
  -to [endpoint_object $worst_end] -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 3 >> $out/clear_arcs_$corner.rpt
if {$worst_targets ne "" && [lindex $worst_targets 1] ne $worst_end} {
  set report [open $out/clear_arcs_$corner.rpt a]
  puts $report "full path of the worst into $target_pattern:"
  close $report
  report_checks -path_delay $min_max -through [get_pins [lindex $worst_targets 3 0]] -through [get_pins [lindex $worst_targets 3 1]] \
    -to [endpoint_object [lindex $worst_targets 1]] -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 3 \
    >> $out/clear_arcs_$corner.rpt
}
if {$tree_worst ne "" && [lindex $tree_worst 1] ne $worst_end} {
  set report [open $out/clear_arcs_$corner.rpt a]
  puts $report "full path of the worst through any clear arc on the tree:"
  close $report
  report_checks -path_delay $min_max -through [get_pins [lindex $tree_worst 3 0]] -through [get_pins [lindex $tree_worst 3 1]] \
    -to [endpoint_object [lindex $tree_worst 1]] -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 3 \
    >> $out/clear_arcs_$corner.rpt
}
set report [open $out/clear_arcs_$corner.rpt a]
foreach line $excused_lines {
  puts $report $line
}
foreach failure $failures {
  puts $report "FAIL $failure"
}
puts $report $judged_summary
foreach line $class_rows {
  puts $report $line
}
puts $report $tree_summary
puts $report $target_summary
puts $report $summary
close $report
puts [exec cat $out/clear_arcs_$corner.rpt]
if {[llength $failures] > 0} {
  error "clear arcs: [join $failures {; }]"
}
