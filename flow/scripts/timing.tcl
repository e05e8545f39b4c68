# Timing report of a placed database

source flow/scripts/load.tcl

estimate_parasitics -placement
source flow/scripts/report.tcl
