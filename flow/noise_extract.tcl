source flow/settings.tcl
set out $::env(STAGE_DIR)
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set fast_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set reset_synchronisers {core u_clock_reset.u_core_reset axi u_clock_reset.u_axi_reset}

# DESIGN
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $fast_lib
read_liberty $sram_lib
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# EDGES AT FF
# Minimum RC gives the fastest edges. The scan and test-mode ports are freed, so that nets held by case
# analysis in the functional mode still get an edge rate and count as aggressors.
extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.min.calibre
write_spef $out/mos_ff.spef
read_spef $out/mos_ff.spef
unset_case_analysis [get_ports {scan_en test_mode}]

set file [open $out/transitions.txt w]
puts $file "# net rise_ns fall_ns driver, fastest edge at the driver at ff_n40C_1v95, - where the timer has none"
set missing 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set name [[$driver getInst] getName]/[[$driver getMTerm] getName]
  } else {
    set ports {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend ports [$bterm getName]
      }
    }
    if {[llength $ports] == 0} {
      puts $file "[$net getName] - - none"
      incr missing
      continue
    }
    set pin [get_ports [lindex $ports 0]]
    set name port:[lindex $ports 0]
  }
  set edges {}
  foreach edge {rise fall} {
    set slew [get_property $pin slew_min_$edge]
    lappend edges [expr {[string is double -strict $slew] && $slew > 0 ? [format %.4f $slew] : "-"}]
  }
  puts $file "[$net getName] [join $edges { }] $name"
}
close $file
puts "transitions: [llength [$block getNets]] nets, $missing without a driver"

# VICTIMS
# Both reset trees with the synchronisers' outputs and the test-mode mux behind each, and every clock
# net above the leaves, from the clk port through buffers, inverters and clock gates.
set victims [dict create]
foreach net [$block getNets] {
  if {[regexp {^reset_tree_(core|axi)_} [$net getName] -> domain]} {
    dict set victims [$net getName] reset_$domain
  }
}
foreach {domain synchroniser} $reset_synchronisers {
  set stage [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] $synchroniser.stage2*]
  if {[llength $stage] != 1} {
    error "reset $domain: [llength $stage] instances match $synchroniser.stage2"
  }
  set pending [list [[[$block findInst [lindex $stage 0]] findITerm Q] getNet]]
  set muxes 0
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    dict set victims [$net getName] reset_$domain
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {__(buf|clkbuf|mux2)_[0-9]+$} $master -> kind]} {
        continue
      }
      if {$kind eq "mux2"} {
        incr muxes
      }
      set output [[[$iterm getInst] findITerm X] getNet]
      if {![string match reset_tree_* [$output getName]]} {
        lappend pending $output
      }
    }
  }
  if {$muxes != 1} {
    error "reset $domain: $muxes test-mode muxes behind [lindex $stage 0]"
  }
}

set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL"} {
  error "no clk port"
}
set pending [list [$clock_port getNet]]
set seen [dict create]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  if {![string match clknet_leaf_* [$net getName]]} {
    dict set victims [$net getName] [expr {[llength [$net getBTerms]] > 0 ? "clock_port" : "clock"}]
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![$iterm isInputSignal] || ![regexp {__(buf|clkbuf|inv|clkinv|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|sdlclkp|dlclkp)_[0-9]+$} $master]} {
      continue
    }
    if {[string match *clkp_* $master] && [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    foreach pin [[$iterm getInst] getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lappend pending [$pin getNet]
      }
    }
  }
}

set file [open $out/victims.txt w]
puts $file "# victim NET CLASS DRIVER CELL PIN, then receiver NET INSTANCE CELL PIN"
dict for {name class} $victims {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    puts $file "victim $name $class [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] [[$driver getMTerm] getName]"
  } elseif {[llength [$net getBTerms]] == 1 && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
    puts $file "victim $name $class port:[[lindex [$net getBTerms] 0] getName] port -"
  } else {
    error "victim $name has no driver"
  }
  set receivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      puts $file "receiver $name [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]"
      incr receivers
    }
  }
  if {$receivers == 0} {
    error "victim $name has no receiver"
  }
}
close $file
set counts [dict create]
dict for {name class} $victims {
  dict incr counts $class
}
puts "victims: [dict size $victims] nets, $counts"

# COUPLING
# Maximum RC gives the largest coupling. No coupling is grounded, however small.
extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.max.calibre -coupling_threshold 0
write_spef $out/mos_coupling.spef
puts "coupling SPEF written"
