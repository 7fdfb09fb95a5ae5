# SRAM CLOCK PINS
# As in the base's tree stage: the macros leave the clock net while the tree is built, so that they get
# no tree of their own, and join the register tree afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  foreach name {clk0 clk1} {
    set iterm [$inst findITerm $name]
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}

# CLOCK TREE
# The base's buffer family and skew limit.
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_max_skew 0.4
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew -apply_ndr none
report_cts -out_file $out/cts.rpt

# Each SRAM clock pin joins the net at the nearest clock gate's clock input, through a clkbuf_16 beside
# that gate, so the macro's wire does not load the gate's net.
set gates {}
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set index 0
set sram_nets [dict create]
foreach iterm $sram_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best {}
  set best_distance 0
  foreach gate $gates {
    lassign [[$gate findITerm CLK] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $gate
      set best_distance $distance
    }
  }
  set net [[$best findITerm CLK] getNet]
  $iterm connect $net
  lassign [$best getLocation] gate_x gate_y
  set macro_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $macro_pin \
    -location [list [expr {$gate_x / 1000.0}] [expr {$gate_y / 1000.0}]] \
    -buffer_name sram_clock_$index -net_name sram_clock_$index
  if {[$best getGroup] ne "NULL"} {
    foreach pin [[$iterm getNet] getITerms] {
      if {[$pin isOutputSignal]} {
        [$best getGroup] addInst [$pin getInst]
      }
    }
  }
  puts [format "%s: %s, beside %s, %.0f um" [get_full_name $macro_pin] [$net getName] [$best getName] \
    [expr {$best_distance / 1000.0}]]
  dict set sram_nets [$net getName] $net
  incr index
}

# WEAK CLOCK DRIVERS
set strong [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

# A leaf of the rebuilt tree gathered two arbiter registers 425 um apart behind a clkbuf_8, and their
# clock pins saw 158.9 ps of slew at tt against the 150 ps limit. A leaf that spans more than
# clock_leaf_span gets the largest driver too.
set clock_leaf_span 300.0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]] || [$inst getMaster] eq $strong} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
  if {$span > $clock_leaf_span} {
    puts [format "%s: %s to clkbuf_16, leaf spans %.0f um" [$inst getName] [[$inst getMaster] getName] $span]
    $inst swapMaster $strong
  }
}

# The macros' buffers load the gate's net after the tree was balanced on it. Driven by a clkbuf_4, the
# net of bank 5's gate had 0.6 ns of slew, and banks 4 and 5 came 0.15 ns after every other register,
# so each such net gets the family's largest driver.
dict for {name net} $sram_nets {
  set driver [[$net getFirstOutput] getInst]
  if {[string match sky130_fd_sc_hd__clkbuf_* [[$driver getMaster] getName]] && [$driver getMaster] ne $strong} {
    puts "[$driver getName]: [[$driver getMaster] getName] to clkbuf_16, driving $name"
    $driver swapMaster $strong
  }
}

# GATED BRANCHES IN THE CHANNELS
# Clock buffers join no fence, so each buffer behind a fenced gate is put into the gate's fence at the
# centre of its loads, or the legaliser leaves the branch roots in the logic region.
proc clock_buffers_behind {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} {
      lappend cells $inst
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
          lappend cells {*}[clock_buffers_behind [$pin getNet]]
        }
      }
    }
  }
  return $cells
}
foreach gate $gates {
  set group [$gate getGroup]
  if {$group eq "NULL"} {
    continue
  }
  set buffers [clock_buffers_behind [[$gate findITerm GCLK] getNet]]
  foreach buffer $buffers {
    set xs {}
    set ys {}
    foreach pin [$buffer getITerms] {
      if {[$pin isOutputSignal]} {
        foreach load [[$pin getNet] getITerms] {
          if {[$load isInputSignal]} {
            lassign [$load getAvgXY] found x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
    }
    $group addInst $buffer
    $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  }
  puts "[$gate getName]: [llength $buffers] clock buffers join [$group getName]"
}
