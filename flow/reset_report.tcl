source flow/settings.tcl
set out $::env(STAGE_DIR)
set corner $::env(RESET_CORNER)
set libraries [dict create \
  ss $slow_lib \
  ff $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib]

# DESIGN
# One corner a session, since a generated clock's latency mixes corners in one session.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty [dict get $libraries $corner]
read_liberty $sram_lib
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

proc is_buffer {inst} {
  regexp {__(buf|bufbuf|clkbuf|dlygate4sd[1-3]|clkdlybuf4s[0-9]+|dlymetal6s[246]s)_[0-9]+$} [[$inst getMaster] getName]
}

proc ns {seconds} {
  expr {$seconds * 1e9}
}

# Loads behind buffers, each with the number of buffers passed, and the buffers.
proc fanout {net depth} {
  set loads {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend buffers $inst
      lassign [fanout [[$inst findITerm X] getNet] [expr {$depth + 1}]] more_loads more_buffers
      lappend loads {*}$more_loads
      lappend buffers {*}$more_buffers
    } else {
      lappend loads [list $iterm $depth]
    }
  }
  return [list $loads $buffers]
}

# DISTRIBUTION
# Each synchroniser's second stage feeds the test-mode mux, whose output is the distributed net.
set domains [dict create]
foreach {domain synchroniser} $::env(RESET_DOMAINS) {
  set stage {}
  foreach inst [$block getInsts] {
    if {[string match $synchroniser.stage2* [$inst getName]]} {
      lappend stage $inst
    }
  }
  if {[llength $stage] != 1} {
    error "$domain: [llength $stage] instances match $synchroniser.stage2"
  }
  set stage [lindex $stage 0]
  set mux {}
  foreach load [lindex [fanout [[$stage findITerm Q] getNet] 0] 0] {
    set inst [[lindex $load 0] getInst]
    if {[string match *__mux2_* [[$inst getMaster] getName]]} {
      lappend mux $inst
    }
  }
  if {[llength $mux] != 1} {
    error "$domain: [llength $mux] muxes behind [$stage getName]"
  }
  set root [[[lindex $mux 0] findITerm X] getNet]
  lassign [fanout $root 0] loads buffers
  set reset_pins {}
  set data_pins {}
  set depths {}
  foreach load $loads {
    lassign $load iterm depth
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
      lappend reset_pins $name
      lappend depths $depth
    } else {
      lappend data_pins $name
    }
  }
  if {[llength $reset_pins] == 0} {
    error "$domain: no reset pin behind [$root getName]"
  }
  set planned [llength [lsearch -all -glob [lmap inst $buffers {$inst getName}] reset_tree_*]]
  dict set domains $domain [dict create stage [$stage getName] \
    reset_pins $reset_pins data_pins $data_pins buffers [llength $buffers] planned $planned \
    levels [list [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]] \
    inner_pins [concat [list [$stage getName]/Q] [lmap inst $buffers {expr {"[$inst getName]/A"}}]]]
}

# TIMING
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  read_spef $::env(SPEF)
  set_propagated_clock [all_clocks]
  set parasitics "extracted"
} else {
  set ::clock_tree_built [expr {$::env(RESET_CLOCKS) eq "propagated"}]
  read_sdc $::env(SDC)
  source $platform_dir/setRC.tcl
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Arrivals count from the launching clock edge, which takes in the clock tree to the synchroniser, and
# from its second stage's output, which leaves the mux, the tree and their wires. Spread is that of the
# late arrivals over the reset pins.
set report [open $out/reset_$corner.rpt w]
set columns {domain corner {reset pins} {data loads} {tree buffers} {all buffers} levels
  {arrival min} {arrival max} {after Q min} {after Q max} spread recovery removal {max slew}}
puts $report [join [lmap column $columns {string map {" " _} $column}] " "]
set failures {}
dict for {domain figures} $domains {
  set pins [get_pins [dict get $figures reset_pins]]
  set count [llength $pins]

  # Recovery on late paths, removal on early ones. Every reset pin must end one of each.
  set rows [dict create]
  foreach {min_max role} {max recovery min removal} {
    set ends [find_timing_paths -to $pins -path_delay $min_max -group_path_count [expr {2 * $count}] \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    set ends [lsearch -all -inline -exact -index 1 [lmap end $ends {list $end [$end check_role]}] $role]
    if {[llength $ends] != $count} {
      lappend failures "$domain: $role paths to [llength $ends] of $count reset pins"
      continue
    }
    set slacks {}
    set arrivals {}
    set delays {}
    set strays {}
    foreach item $ends {
      set end [lindex $item 0]
      set start [lindex [$end points] 0]
      if {[get_full_name [$start pin]] ne "[dict get $figures stage]/Q"} {
        lappend strays "[get_full_name [$end pin]] from [get_full_name [$start pin]]"
        continue
      }
      lappend slacks [ns [$end slack]]
      lappend arrivals [ns [$end data_arrival_time]]
      lappend delays [ns [expr {[$end data_arrival_time] - [$start arrival]}]]
    }
    if {[llength $strays] > 0} {
      lappend failures "$domain: [llength $strays] $role paths start elsewhere, such as [lindex $strays 0]"
    }
    if {[llength $slacks] == 0} {
      continue
    }
    dict set rows $role [dict create slack [tcl::mathfunc::min {*}$slacks] \
      first [tcl::mathfunc::min {*}$arrivals] last [tcl::mathfunc::max {*}$arrivals] \
      shortest [tcl::mathfunc::min {*}$delays] longest [tcl::mathfunc::max {*}$delays]]
  }
  if {[dict size $rows] < 2} {
    continue
  }

  set slews [lmap pin [concat [dict get $figures reset_pins] [dict get $figures inner_pins]] {get_property [get_pins $pin] slew_max}]
  lassign [dict get $figures levels] fewest most
  set late [dict get $rows recovery]
  set early [dict get $rows removal]
  puts $report [format "%s %s %d %d %d %d %d-%d %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f" \
    $domain $corner $count [llength [dict get $figures data_pins]] [dict get $figures planned] [dict get $figures buffers] \
    $fewest $most [dict get $late first] [dict get $late last] \
    [dict get $late shortest] [dict get $late longest] \
    [expr {[dict get $late last] - [dict get $late first]}] [dict get $late slack] [dict get $early slack] \
    [tcl::mathfunc::max {*}$slews]]
}
close $report
set file [open $out/source_$corner.txt w]
puts $file "$corner: $::env(STAGE_INPUT), $parasitics"
close $file
puts [exec cat $out/reset_$corner.rpt]
if {[llength $failures] > 0} {
  error "reset report: [join $failures {; }]"
}
