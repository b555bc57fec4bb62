# ------------------------------------------------------------------
# grt_pre.tcl : before global route, 1 GHz grade
# ------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. mbm_port grt_pre.tcl]
