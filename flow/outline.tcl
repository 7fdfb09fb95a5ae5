# OUTLINE
lassign $die_box die_lx die_ly die_ux die_uy
initialize_floorplan -site $site -die_area $die_box \
  -core_area [list [expr {$die_lx + $core_inset}] [expr {$die_ly + $core_inset}] \
                   [expr {$die_ux - $core_inset}] [expr {$die_uy - $core_inset}]]
source $platform_dir/make_tracks.tcl

set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# MACROS
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 6} {
  error "expected six SRAM banks, found [llength $srams]"
}
set sram_width [expr {[[[$block findInst [lindex $srams 0]] getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[[$block findInst [lindex $srams 0]] getMaster] getHeight] / double($dbu)}]

# Column A after the corridor, column C flush with the east core edge, column B a gap west of C.
set column_x(A) [expr {$core_lx + $corridor_width}]
set column_x(C) [expr {$core_ux - $sram_width}]
set column_x(B) [expr {$column_x(C) - $gap_width - $sram_width}]

# Top edges on the routing grid step nearest the core edges, inside the core.
set south_top [expr {$sram_row_grid * ceil(($core_ly + $sram_height - $sram_row_lift) / $sram_row_grid) + $sram_row_lift}]
set north_top [expr {$sram_row_grid * floor(($core_uy - $sram_row_lift) / $sram_row_grid) + $sram_row_lift}]
set south_y [expr {$south_top - $sram_height}]
set north_y [expr {$north_top - $sram_height}]

# Port 0 sits on the macro's bottom edge: R0 in the north bank and MX in the south bank turn it to the channel.
foreach name $srams column {A A B B C C} orient {R0 MX R0 MX R0 MX} {
  set y [expr {$orient eq "R0" ? $north_y : $south_y}]
  place_macro -macro_name $name -location [list $column_x($column) $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus LOCKED
}

set channel_ly [expr {$south_top + $macro_halo}]
set channel_uy [expr {$north_y - $macro_halo}]
puts "columns A $column_x(A) B $column_x(B) C $column_x(C), logic region [expr {$column_x(B) - $column_x(A) - $sram_width}] um"
puts "channel y $south_top to $north_y ([expr {$north_y - $south_top}] um)"

# KEEP-OUTS
cut_rows_across $core_lx $column_x(A) $core_ly $core_uy
cut_rows_across [expr {$column_x(B) + $sram_width}] $column_x(C) $core_ly $core_uy

foreach name $srams {
  set box [[$block findInst $name] getBBox]
  set halo [um $macro_halo]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# CHANNEL MOUTHS
foreach opening $mouth_openings {
  lassign [split $opening :] column side
  if {$side eq "east"} {
    set x2 [expr {$column_x($column) + $sram_width}]
    set x1 [expr {$x2 - $mouth_depth}]
  } else {
    set x1 $column_x($column)
    set x2 [expr {$x1 + $mouth_depth}]
  }
  set mouth [odb::dbBlockage_create $block [um $x1] [um $channel_ly] [um $x2] [um $channel_uy]]
  $mouth setSoft
}

# FENCES
set column_index 0
foreach column {A B C} banks $fence_banks {
  set x1 $column_x($column)
  set x2 [expr {$x1 + $sram_width}]
  foreach opening $mouth_openings {
    if {$opening eq "$column:east"} {
      set x2 [expr {$x2 - $mouth_depth}]
    } elseif {$opening eq "$column:west"} {
      set x1 [expr {$x1 + $mouth_depth}]
    }
  }
  set patterns $banks
  if {$column eq "A"} {
    lappend patterns {*}$fence_regs
  }
  fence channel_$column $x1 $channel_ly $x2 $channel_uy $patterns
  set macros [lmap name $srams {$block findInst $name}]
  grow_fence [$block findGroup channel_$column] [lrange $macros $column_index [expr {$column_index + 1}]]
  incr column_index 2
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
lassign $pin_span_x span_lx span_ux
place_edge_pins [ports_of $north_pins] north $span_lx $span_ux $pin_layer_vertical
place_edge_pins [ports_of $south_pins] south $span_lx $span_ux $pin_layer_vertical

set channel_centre [expr {($south_top + $north_y) / 2}]
place_edge_pins [ports_of $west_pins] west [expr {$channel_centre - $west_pin_reach}] \
  [expr {$channel_centre + $west_pin_reach}] $pin_layer_horizontal

set east_names [ports_of $east_pins]
set east_half [expr {$east_pin_pitch * [llength $east_names] / 2.0}]
place_edge_pins $east_names east [expr {$channel_centre - $east_half}] \
  [expr {$channel_centre + $east_half}] $pin_layer_horizontal

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin: $unplaced"
}

