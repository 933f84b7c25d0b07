# Rows around the macros, endcaps and well taps
source [file join [file dirname [info script]] open.tcl]
read_db $build/2_2_scan.odb

# The halo cuts the rows clear of every macro, and the back-to-back gaps lose theirs.
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x [lindex $macro_row_halo 0] \
  -halo_width_y [lindex $macro_row_halo 1]

write_db $build/2_3_tapcell.odb
