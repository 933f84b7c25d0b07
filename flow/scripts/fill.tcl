# Filler cells in every free site
source [file join [file dirname [info script]] corners.tcl]
read_db $build/5_2_detail_route.odb

# Plain fillers only, in every flavour so that each gap matches its
# neighbours' implant: the kit's decap cells, placed after routing, can break
# spacing to the wires already there.
filler_placement $fillers
check_placement -verbose

global_connect
check_supplies

write_db $build/5_3_fill.odb
