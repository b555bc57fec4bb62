# ------------------------------------------------------------------
# cts_post.tcl : repair after the tree, 1 GHz grade
# ------------------------------------------------------------------

# The 900 MHz hook hangs the SRAMs on the register tree, reads the
# constraints again and repairs at both corners, here with the grade's
# repair steps.
set grade_flow [file dirname [file normalize [info script]]]
source [file join $grade_flow repair_steps.tcl]
source [file join $grade_flow .. mbm_port cts_post.tcl]
