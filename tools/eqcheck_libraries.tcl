# ==============================================================================
# eqcheck_libraries.tcl    Slow corner libraries for the equivalence check
# ==============================================================================

source flow/txg/setup.tcl

set files [lmap file [concat [cell_libraries slow $layout_flavours] $macro_libraries] { file normalize $file }]
puts [join [lmap file $files { format '%s' $file }] ,]
