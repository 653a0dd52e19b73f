# ==============================================================================
# picture.tcl    Layout picture of a DEF
# ==============================================================================

source $::env(BLOCK_DIR)/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(PICTURE_DEF)
# Cells and macros, without the straps and upper wires that hide them
save_image -resolution 0.5 -display_option {Layers/M9 false} -display_option {Layers/M7 false} \
    -display_option {Layers/M6 false} -display_option {Layers/M5 false} $::env(PICTURE_PNG)
