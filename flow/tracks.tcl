# ROUTING TRACKS
# The kit's tracks, but M6 starts 4 nm higher (0.020 um). With M6's offset 4 nm off a multiple of 8 nm,
# as M4's is, a mirrored lane keeps both its M4 and its M6 crossing pins on the top's grid.
set source [open $platform/openRoad/make_tracks.tcl]
foreach line [split [read $source] \n] {
    if {[string trim $line] eq "" || [regexp {^\s*make_tracks\s+M6\s} $line]} continue
    eval $line
}
close $source
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.020 -y_pitch 0.064
