# Run by openroad, which reads the DEF that the layout stages wrote.
source flow/platform.tcl
set level $::env(LEVEL)
set stage $::env(STAGE)
source flow/$level/settings.tcl
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
}
read_def build/$level/$stage.def

save_image -resolution 0.2 build/$level/$stage.png

# small picture for the documents, about 800 pixels wide
set die [[ord::get_db_block] getDieArea]
set width_um [expr {[$die dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
save_image -resolution [expr {$width_um / 800.0}] build/$level/$stage.small.png
