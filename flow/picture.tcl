source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(PICTURE_DEF)
save_image -resolution 1.5 $::env(PICTURE_FILE)
