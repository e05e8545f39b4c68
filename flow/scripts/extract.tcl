# Parasitic extraction

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $::env(BUILD)/[file rootname [file tail $::env(STAGE_OUTPUT)]].spef
write_spef $spef
read_spef $spef
set parasitics extracted
