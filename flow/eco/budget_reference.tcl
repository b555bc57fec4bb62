# ------------------------------------------------------------------
# budget_reference.tcl : port budgets held to the sign-off's register
# ------------------------------------------------------------------

proc budget_references {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set pins {}
    foreach {match pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]*)\}\]} $text] {
        lappend pins $pin
    }
    return [lsort -unique $pins]
}

# The constraints as this session holds them are written to written and
# compared with those that the sign-off run of the same mode and corner
# wrote. The budgets count from the register nearest the mean clock
# arrival, which each timer picks for itself.
proc check_budget_reference {written signoff} {
    if {![file readable $signoff]} {
        error "the sign-off's constraints $signoff are missing"
    }
    write_sdc -no_timestamp -digits 6 $written
    set own [budget_references $written]
    set theirs [budget_references $signoff]
    if {![llength $theirs]} {
        error "$signoff gives no reference register for the port budgets"
    }
    if {$own ne $theirs} {
        error "the port budgets count from [join $own {, }] here and from [join $theirs {, }] at sign-off"
    }
    puts "budget reference [join $own {, }], as at sign-off"
}
