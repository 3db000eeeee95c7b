# Finishing

source [file join [file dirname [info script]] load.tcl]

open_stage [file join $build_dir 8_1_recover.odb]
write_def [file join $build_dir final.def]
write_verilog [file join $build_dir final.v]
write_verilog -include_pwr_gnd [file join $build_dir final.pwr.v]

finish_stage 9_finish
