set mode $env(CHECK_MODE)
set tag $env(CHECK_CORNER)
read_liberty $env(CHECK_LIB)
read_verilog $env(CHECK_TOP)
link_design toroa_dtl_model
read_sdc $env(CHECK_SDC)

source [file join [file dirname [file normalize [info script]]] port_groups.tcl]
write_port_slacks $env(CHECK_OUT) $mode $tag
