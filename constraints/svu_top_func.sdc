# Vector unit functional-mode exceptions

# Cut the chain ports in the functional mode
# scan_en is held at 0 in this mode, so every scan flop's mux selects D
# and no value on a chain reaches a register or an output. The north
# tiles' chains pass the south tiles' scan feedthroughs, whose delay the
# tile's timing view carries without that condition, and the ports'
# budgets leave those paths 320 ps short at 1 GHz. The shift mode times
# every chain path at its own period.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
