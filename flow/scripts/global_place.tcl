# Global placement

source flow/scripts/load.tcl

# Split tie cells per load
# Synthesis shares one tie cell across a module, which would pull far
# loads together, such as the north tiles' idle inputs at the top. The
# scan outputs, which the RTL ties low, each get a tie of their own,
# which stitching removes.
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

# Place globally
# Cells are padded by a site on each side to leave room for repair.
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven \
    -pad_left 1 -pad_right 1

# Stitch the scan chains by location
source flow/scripts/stitch.tcl

# Connect the supplies of the placer's buffers
global_connect

write_db $::env(STAGE_OUTPUT)
