# ------------------------------------------------------------------
# picture.tcl : layout picture of a stage's DEF
# ------------------------------------------------------------------

# Run in OpenROAD, which cannot read the router's database:
#   openroad -exit flow/picture.tcl  with PICTURE_DEF and PICTURE_PNG set
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -resolution 1.0 $::env(PICTURE_PNG)
