# Block views for the hand-off

# Skip the driving cells
# write_timing_model counts an input's driving cell into every arc from
# that input. The tile's SDC leaves it out for ABSTRACT_VIEW, the top's
# sets it always, so the command is stubbed while the SDC is read.
rename set_driving_cell ""
proc set_driving_cell {args} {}

source flow/scripts/abstract.tcl
