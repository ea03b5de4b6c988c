# Liberty view of one mode at one corner
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set spef $::env(VIEW_SPEF)
source flow/read_corner.tcl
read_sdc_undriven constraints/tsf_slice_$mode.sdc

# The port budgets need the wires' delays, and the output loads need the parasitics read again.
read_spef $::env(VIEW_SPEF)

report_checks -path_delay min_max -format end -group_path_count 5 -digits 3 > $::env(VIEW_REPORT)
write_timing_model -library_name tsf_slice_${mode}_$corner -cell_name tsf_slice $::env(VIEW_LIBERTY)
