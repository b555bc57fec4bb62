# ------------------------------------------------------------------
# cts_pre.tcl : clock wire model and SRAM clock pins
# ------------------------------------------------------------------

# Clock wires
# The clock is routed on M4 and above, so the tree is sized with M5's
# resistance instead of the platform's estimate, which is near M1's.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder puts the SRAMs on a macro tree of their own, clocked
# well before the flops that launch into them. They are taken off the clock
# here and hung on the leaf of their bank's address register after the tree.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pin [$inst findITerm clk]
    lappend ::sram_clocks [list [$inst getName] [[$clock_pin getNet] getName]]
    $clock_pin disconnect
}
puts "cts: [llength $::sram_clocks] SRAM clock pins taken off the tree"
