set out $::env(HANDOFF_DIR)

# ABSTRACT
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $out/mos.lef
set master [[ord::get_db] findMaster mos]
if {$master eq "NULL"} {
  error "mos.lef holds no macro mos"
}
set signals {}
set supplies 0
foreach mterm [$master getMTerms] {
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[lsearch $layers [[$box getTechLayer] getName]] < 0} {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    if {$layers ne "met5"} {
      error "supply pin [$mterm getName] on $layers"
    }
    incr supplies
  } elseif {[llength $layers] != 1 || [lindex $layers 0] ni {met2 met3}} {
    error "signal pin [$mterm getName] on $layers"
  } else {
    lappend signals [$mterm getName]
  }
}
set signals [lsort $signals]
puts "handoff: mos.lef [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um,\
  [llength $signals] signal pins on met2 and met3, $supplies supply pins on met5"

# PIN TABLE
set table {}
set handle [open $out/mos_pins.csv]
foreach line [lrange [split [read $handle] "\n"] 2 end] {
  if {$line ne ""} {
    lappend table [lindex [split $line ,] 0]
  }
}
close $handle
if {[lsort $table] ne $signals} {
  error "mos_pins.csv and mos.lef list different pins"
}
puts "handoff: mos_pins.csv lists the LEF's [llength $table] signal pins"

# TIMING MODELS
# Every signal pin of the LEF must be a pin of each model, with the clock among them.
foreach corner $::env(HANDOFF_CORNERS) {
  read_liberty $out/mos_$corner.lib
  set cell [get_lib_cells mos_$corner/mos]
  if {[llength $cell] != 1} {
    error "mos_$corner.lib holds no cell mos"
  }
  set pins {}
  foreach pin [get_lib_pins mos_$corner/mos/*] {
    lappend pins [get_name $pin]
  }
  set missing {}
  foreach name $signals {
    if {[lsearch -exact $pins $name] < 0} {
      lappend missing $name
    }
  }
  if {[llength $missing] > 0} {
    error "mos_$corner.lib lacks [llength $missing] pins: [lrange $missing 0 9]"
  }
  set arcs [llength [$cell timing_arc_sets]]
  puts "handoff: mos_$corner.lib reads back, [llength $pins] pins, $arcs arc sets"
}
