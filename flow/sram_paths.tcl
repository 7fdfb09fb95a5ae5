source flow/settings.tcl
set corner $::env(SRAM_PATHS_CORNER)
set layout $::env(SRAM_PATHS_LAYOUT)
set parasitics $::env(SRAM_PATHS_SPEF)
set out $::env(SRAM_PATHS_DIR)

# DESIGN
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $sram_lib
read_db $layout
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $parasitics
set_propagated_clock [all_clocks]

# BANKS BY COLUMN
# Columns are told apart by the macros' x origin, west to east.
set block [ord::get_db_block]
set columns [dict create]
foreach macro [get_cells -hierarchical -filter "ref_name == $sram_master"] {
  set name [get_full_name $macro]
  set x [lindex [[$block findInst $name] getLocation] 0]
  dict lappend columns $x $name
}
set column_names {}
set banks_of [dict create]
foreach x [lsort -integer [dict keys $columns]] letter {A B C} {
  if {$x eq "" || $letter eq "" || [llength [dict get $columns $x]] != 2} {
    error "expected three columns of two banks, found [dict size $columns] columns: $columns"
  }
  lappend column_names $letter
  dict set banks_of $letter [lsort -dictionary [dict get $columns $x]]
}

proc bank_number {macro} {
  if {[regexp {g_bank\[(\d+)\]} $macro -> number]} {
    return $number
  }
  return $macro
}

proc macro_pins {macro pattern} {
  return [get_pins -of_objects [get_cells $macro] -filter "lib_pin_name =~ $pattern"]
}

proc bus_name {pin} {
  return [regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}]
}

# PATH CLASSES
# Input pins end paths, read pins start them and tied pins must hold a constant.
set classes {
  address addr0*  input
  data    din0*   input
  select  csb0    input
  write   web0    input
  read    dout0*  read
  mask    wmask0* tied
  port1   addr1*  tied
  port1   csb1    tied
}
if {[info exists ::env(SRAM_PATHS_CLASSES)]} {
  set classes $::env(SRAM_PATHS_CLASSES)
}

set failures {}
set worst [dict create]
set tied [dict create]
set input_pins [dict create]
set read_pins [dict create]
foreach {class pattern kind} $classes {
  foreach column $column_names {
    foreach macro [dict get $banks_of $column] {
      set pins [macro_pins $macro $pattern]
      if {[llength $pins] == 0} {
        lappend failures "$class: no pin of $macro matches $pattern"
        continue
      }
      if {$kind eq "tied"} {
        foreach pin $pins {
          set value [sta::pin_sim_logic_value $pin]
          if {$value ni {0 1}} {
            lappend failures "$class: [get_full_name $pin] is not tied ($value)"
          }
          dict set tied "$class [bus_name $pin] $value" 1
        }
        continue
      }
      if {$kind eq "input"} {
        dict lappend input_pins $macro {*}$pins
      } else {
        dict lappend read_pins $macro {*}$pins
      }
      foreach check {setup hold} delay {max min} {
        if {$kind eq "input"} {
          set ends [find_timing_paths -to $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        } else {
          set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        }
        if {[llength $ends] == 0} {
          lappend failures "$class: no $check path at $macro/$pattern"
          continue
        }
        foreach end $ends {
          set slack [get_property $end slack]
          set key [list $column $class $check]
          if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $slack $macro [get_full_name [get_property $end startpoint]] \
              [get_full_name [get_property $end endpoint]]]
          }
        }
      }
    }
  }
}

# CLOCK PINS
# Late arrival of the rising edge at the macro's clock pins and at the registers that launch into
# its inputs and capture its read data.
proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    if {[get_property $pin is_register_clock]} {
      lappend values [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $values] == 0} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# A clock pin of an unused port may be tied instead, and is then listed with the tied pins.
proc clock_or_tie {macro name} {
  global failures tied
  set pin [macro_pins $macro $name]
  set value [sta::pin_sim_logic_value $pin]
  if {$value in {0 1}} {
    dict set tied "clock $name $value" 1
    return "tied $value"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) == Inf} {
    lappend failures "clock: [get_full_name $pin] has no clock and no constant"
    return "none"
  }
  return [format %.3f $arrival]
}

set clock_rows {}
foreach column $column_names {
  foreach macro [dict get $banks_of $column] {
    set launch {}
    set capture {}
    if {[dict exists $input_pins $macro]} {
      set launch [arrivals [get_fanin -to [dict get $input_pins $macro] -startpoints_only -flat]]
    }
    if {[dict exists $read_pins $macro]} {
      set captures [get_fanout -from [dict get $read_pins $macro] -endpoints_only -flat]
      set capture [arrivals [get_pins -of_objects [get_cells -of_objects $captures]]]
    }
    if {[llength $launch] == 0 || [llength $capture] == 0} {
      lappend failures "clock: no register launches into or captures from $macro"
      continue
    }
    set clk0 [get_property [macro_pins $macro clk0] arrival_max_rise]
    if {![string is double -strict $clk0] || abs($clk0) == Inf} {
      lappend failures "clock: no clock reaches [get_full_name [macro_pins $macro clk0]]"
      continue
    }
    lappend clock_rows [list $column [bank_number $macro] $clk0 [clock_or_tie $macro clk1] {*}$launch {*}$capture]
  }
}

# DERATES AS APPLIED
# Margins are given in the macro's own arcs, so the derates on its clock-to-output and on its setup and
# hold checks are measured: once as the constraints set them and once with the macro's derates at 1.
set probe [lindex [dict get $banks_of [lindex $column_names 0]] 0]
set probe_clock [macro_pins $probe clk0]
set probe_read [lindex [macro_pins $probe dout0*] 0]
set probe_input [lindex [macro_pins $probe addr0*] 0]
proc macro_arcs {probe_clock probe_read probe_input} {
  set arcs [list \
    [expr {[get_property $probe_read arrival_max_rise] - [get_property $probe_clock arrival_max_fall]}] \
    [expr {[get_property $probe_read arrival_min_rise] - [get_property $probe_clock arrival_min_fall]}]]
  foreach delay {max min} {
    set ends [find_timing_paths -to $probe_input -path_delay $delay -group_path_count 1]
    if {[llength $ends] == 0} {
      error "no $delay path to [get_full_name $probe_input]"
    }
    lappend arcs [[lindex $ends 0] margin]
  }
  return $arcs
}
set applied [macro_arcs $probe_clock $probe_read $probe_input]
set sram_cell [get_lib_cells */$sram_master]
foreach type {cell_delay cell_check} {
  set_timing_derate -early 1.0 -$type $sram_cell
  set_timing_derate -late 1.0 -$type $sram_cell
}
set plain [macro_arcs $probe_clock $probe_read $probe_input]
set derates {}
foreach value $applied base $plain {
  if {$base == 0} {
    error "macro arc of zero at [get_full_name $probe_read]"
  }
  lappend derates [expr {$value / $base}]
}
lassign $derates read_late read_early setup_derate hold_derate

# REPORT
# Setup margin: how far the macro's clock-to-output (read) or setup time (inputs) may grow.
# Hold margin: how far its clock-to-output may shrink (read) or its hold time grow (inputs).
set report [open $out/$corner.rpt w]
puts $report "SRAM paths at $corner"
puts $report "layout $layout, parasitics $parasitics, constraints $::env(SDC)"
puts $report [format "macro derates as applied: clock-to-output late %.3f early %.3f, setup %.3f, hold %.3f" \
  $read_late $read_early $setup_derate $hold_derate]
puts $report ""
puts $report [format "%-7s %-11s %-8s %8s %8s %8s %8s  %s" column banks class setup margin hold margin "worst setup and hold (bank)"]
foreach column $column_names {
  set banks [join [lmap macro [dict get $banks_of $column] {bank_number $macro}] {, }]
  foreach {class pattern kind} $classes {
    if {$kind eq "tied"} {
      continue
    }
    set cells {}
    set where {}
    foreach check {setup hold} {
      set key [list $column $class $check]
      if {![dict exists $worst $key]} {
        lappend cells "no path" ""
        lappend where "none"
        continue
      }
      lassign [dict get $worst $key] slack macro
      if {$kind eq "read"} {
        set derate [expr {$check eq "setup" ? $read_late : $read_early}]
      } else {
        set derate [expr {$check eq "setup" ? $setup_derate : $hold_derate}]
      }
      lappend cells [format %.3f $slack] [format %.3f [expr {$slack / $derate}]]
      lappend where [bank_number $macro]
    }
    puts $report [format "%-7s %-11s %-8s %8s %8s %8s %8s  %s" $column "banks $banks" $class {*}$cells [join $where ", "]]
  }
}

puts $report ""
puts $report "tied pins: [join [lsort [dict keys $tied]] {; }]"

puts $report ""
puts $report "clock arrival, rising edge, late, ns; skew is the macro's clk0 less the register's arrival"
puts $report [format "%-7s %-5s %7s %7s %15s %15s %15s" column bank clk0 clk1 "launch" "skew to launch" "capture"]
foreach row $clock_rows {
  lassign $row column bank clk0 clk1 launch_min launch_max capture_min capture_max
  puts $report [format "%-7s %-5s %7.3f %7s %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f" $column $bank $clk0 $clk1 \
    $launch_min $launch_max [expr {$clk0 - $launch_max}] [expr {$clk0 - $launch_min}] $capture_min $capture_max]
}

puts $report ""
puts $report "worst paths"
foreach key [lsort [dict keys $worst]] {
  lassign [dict get $worst $key] slack macro start end
  puts $report [format "%-2s %-8s %-6s %8.3f  %s -> %s" {*}$key $slack $start $end]
}
foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report
puts [exec cat $out/$corner.rpt]

if {[llength $failures] > 0} {
  error "sram paths: [llength $failures] failures at $corner"
}
