# ------------------------------------------------------------------
# eco_picture.tcl : close-up of a metal-only change
# ------------------------------------------------------------------

# Run in OpenROAD with PICTURE_DEF (the cells and the changed nets
# alone), PICTURE_PNG and PICTURE_AREA (x1 y1 x2 y2 in um) set
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -area $::env(PICTURE_AREA) -resolution 0.1 $::env(PICTURE_PNG)
