source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(PICTURE_DEF)
# microns per pixel
set resolution 1.5
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
# nets to mark, by name pattern, over the cells with every other wire hidden
if {[info exists ::env(PICTURE_NETS)]} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/met5" visible false
  foreach pattern $::env(PICTURE_NETS) {
    select -type Net -name $pattern -highlight 0
  }
}
# cells and ports to mark, by name pattern, in a second colour
if {[info exists ::env(PICTURE_CELLS)]} {
  foreach pattern $::env(PICTURE_CELLS) {
    select -type Inst -name $pattern -highlight 1
  }
}
if {[info exists ::env(PICTURE_PORTS)]} {
  foreach pattern $::env(PICTURE_PORTS) {
    select -type BTerm -name $pattern -highlight 1
  }
}
set area {}
if {[info exists ::env(PICTURE_AREA)]} {
  set area [list -area $::env(PICTURE_AREA)]
}
save_image -resolution $resolution {*}$area $::env(PICTURE_FILE)
