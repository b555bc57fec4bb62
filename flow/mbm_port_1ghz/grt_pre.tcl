# ------------------------------------------------------------------
# grt_pre.tcl : before global route, 1 GHz grade
# ------------------------------------------------------------------

# The repair after global route takes the grade's repair steps too.
set grade_flow [file dirname [file normalize [info script]]]
source [file join $grade_flow repair_steps.tcl]
source [file join $grade_flow .. mbm_port grt_pre.tcl]
