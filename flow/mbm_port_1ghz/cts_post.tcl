# ------------------------------------------------------------------
# cts_post.tcl : repair after the tree, 1 GHz grade
# ------------------------------------------------------------------

# The 900 MHz hook hangs the SRAMs on the register tree, reads the
# constraints again and repairs at both corners with the repair steps,
# here with the grade's margins.
source [file join [file dirname [file normalize [info script]]] .. mbm_port cts_post.tcl]
