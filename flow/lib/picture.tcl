# ==============================================================================
# picture.tcl    Layout picture of a DEF
# ==============================================================================

source $::env(BLOCK_DIR)/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(PICTURE_DEF)
save_image -resolution 0.5 $::env(PICTURE_PNG)
