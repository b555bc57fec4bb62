# ------------------------------------------------------------------
# apply.tcl : metal patch applied and routed on a scratch copy
# ------------------------------------------------------------------

proc fail {message} {
    puts "ECO FAIL $message"
    exit 1
}

proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "variable $name is not set"
    }
    return $::env($name)
}

# ==================================================================
# Start layout
# ==================================================================

foreach lef [required ECO_LEFS] {
    if {![file readable $lef]} {
        fail "LEF $lef is missing"
    }
    read_lef $lef
}
set start_def [required ECO_START_DEF]
if {![file readable $start_def]} {
    fail "start DEF $start_def is missing"
}
read_def $start_def
set block [ord::get_db_block]

# ==================================================================
# Patch
# ==================================================================

set patch_file [required ECO_PATCH]
if {![file readable $patch_file]} {
    fail "patch $patch_file is missing"
}
set handle [open $patch_file]
set lines [split [read $handle] "\n"]
close $handle

set new_nets {}
set edits {}
set spares {}
set opens {}
set ports {}
set line_number 0
foreach line $lines {
    incr line_number
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} {
        continue
    }
    set words [regexp -all -inline {\S+} $line]
    set keyword [lindex $words 0]
    switch $keyword {
        net {
            if {[llength $words] != 2} {
                fail "$patch_file:$line_number: net takes one name"
            }
            lappend new_nets [lindex $words 1]
        }
        spare {
            if {[llength $words] < 3} {
                fail "$patch_file:$line_number: spare takes an instance and PIN=NET pairs"
            }
            set instance [lindex $words 1]
            lappend spares [list $instance $line_number]
            foreach pair [lrange $words 2 end] {
                if {![regexp {^([^=]+)=(.+)$} $pair -> pin net]} {
                    fail "$patch_file:$line_number: '$pair' is not PIN=NET"
                }
                lappend edits [list $instance $pin $net $line_number spare]
            }
        }
        pin {
            if {[llength $words] != 4} {
                fail "$patch_file:$line_number: pin takes an instance, a pin and a net"
            }
            lassign $words -> instance pin net
            lappend edits [list $instance $pin $net $line_number pin]
        }
        open {
            if {[llength $words] != 3} {
                fail "$patch_file:$line_number: open takes an instance and a pin"
            }
            lassign $words -> instance pin
            lappend opens [list $instance $pin $line_number]
        }
        port {
            if {[llength $words] != 3} {
                fail "$patch_file:$line_number: port takes a port and a net"
            }
            lassign $words -> name net
            lappend ports [list $name $net $line_number]
        }
        default {
            fail "$patch_file:$line_number: unknown keyword '$keyword'"
        }
    }
}
if {![llength $edits] && ![llength $opens] && ![llength $ports]} {
    fail "$patch_file holds no connection"
}

# ==================================================================
# Spares unused in the start layout
# ==================================================================

proc signal_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        lappend pins $iterm
    }
    return $pins
}

set spare_kind [dict create]
foreach entry $spares {
    lassign $entry name line_number
    if {[dict exists $spare_kind $name]} {
        fail "$patch_file:$line_number: spare $name is named twice"
    }
    if {![regexp {^spare_([a-z]+[0-9]+)_([a-z]+)[0-9]+$} $name -> cluster kind]} {
        fail "$patch_file:$line_number: $name is not a spare cell"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "$patch_file:$line_number: spare $name is not in the start layout"
    }
    if {$kind eq "tielo"} {
        fail "$patch_file:$line_number: $name drives the tie net of its cluster"
    }
    set low spare_${cluster}_lo
    foreach iterm [signal_pins $inst] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
        if {$kind eq "flop"} {
            set used [expr {$pin eq "D" && $net_name ne $low}]
        } elseif {[$iterm isInputSignal]} {
            set used [expr {$net_name ne $low}]
        } else {
            set used [expr {$net_name ne ""}]
        }
        if {$used} {
            fail "$patch_file:$line_number: $name is not an unused spare ($pin is on '$net_name')"
        }
    }
    dict set spare_kind $name $kind
}

# ==================================================================
# Connections
# ==================================================================

foreach name $new_nets {
    if {[$block findNet $name] ne "NULL"} {
        fail "new net $name is already in the start layout"
    }
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
}

proc held_net {net} {
    expr {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}}
}

set touched [dict create]
set changed_pins [dict create]

# Tie outputs left open
# The tie keeps its place but no longer has a net, so a netlist written
# from the layout lists it with no pin, and the sign-off's frozen check,
# which counts only cells with a connected pin, reports it as removed.
foreach entry $opens {
    lassign $entry name pin line_number
    set where "$patch_file:$line_number"
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "$where: instance $name is not in the start layout"
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^TIE(HI|LO)} $master]} {
        fail "$where: $name is a $master, and only the output of a tie cell may be left open"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
        fail "$where: $name has no output $pin"
    }
    set old [$iterm getNet]
    if {$old eq "NULL"} {
        fail "$where: $name/$pin is already open"
    }
    if {[held_net $old]} {
        fail "$where: $name/$pin is on the supply, clock or special net [$old getName]"
    }
    dict set changed_pins $name/$pin 1
    dict set touched [$old getName] $old
    $iterm disconnect
}

# Ports moved to other nets
set moved_ports {}
foreach entry $ports {
    lassign $entry name net_name line_number
    set where "$patch_file:$line_number"
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "$where: port $name is not in the start layout"
    }
    if {[dict exists $changed_pins port/$name]} {
        fail "$where: port $name is moved twice"
    }
    dict set changed_pins port/$name 1
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fail "$where: net $net_name is neither in the start layout nor new"
    }
    if {[held_net $net]} {
        fail "$where: net $net_name is a supply, clock or special net"
    }
    set old [$bterm getNet]
    if {$old eq $net} {
        fail "$where: port $name is already on $net_name"
    }
    if {[held_net $old]} {
        fail "$where: port $name is on the supply, clock or special net [$old getName]"
    }
    dict set touched [$old getName] $old
    lappend moved_ports [list $name [$old getName] $net_name]
    $bterm disconnect
    $bterm connect $net
    dict set touched $net_name $net
}

foreach edit $edits {
    lassign $edit name pin net_name line_number keyword
    set where "$patch_file:$line_number"
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "$where: instance $name is not in the start layout"
    }
    if {$keyword eq "pin" && [regexp {^spare_} $name]} {
        fail "$where: pins of spare $name are given on its spare line"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "$where: $name has no pin $pin"
    }
    if {[dict exists $changed_pins $name/$pin]} {
        fail "$where: $name/$pin is changed twice"
    }
    dict set changed_pins $name/$pin 1
    if {$keyword eq "spare" && [dict get $spare_kind $name] eq "flop" && $pin ne "D"} {
        fail "$where: a spare flop keeps its clock and scan pins, so only D may change"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fail "$where: net $net_name is neither in the start layout nor new"
    }
    if {[held_net $net]} {
        fail "$where: net $net_name is a supply, clock or special net"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[held_net $old]} {
            fail "$where: $name/$pin is on the supply, clock or special net [$old getName]"
        }
        if {$old eq $net} {
            fail "$where: $name/$pin is already on $net_name"
        }
        dict set touched [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched $net_name $net
}

# Each net of the patch keeps exactly one driver and at least one load,
# or is left with no pin at all, as the net of a moved port can be.
set empty_nets {}
dict for {name net} $touched {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        lappend empty_nets $name
        continue
    }
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1 || $loads < 1} {
        fail "net $name has $drivers drivers and $loads loads after the patch"
    }
}
puts "eco: [llength $edits] connections, [llength $opens] pins left open, [llength $ports] ports moved,\
    [dict size $touched] nets of the patch, [llength $empty_nets] left without pins"

# ==================================================================
# Other nets held as special wiring
# ==================================================================

# The router moves regular wires of other nets to make way, whatever their
# wire type, so every other net becomes special and its wire is copied
# shape by shape into special wiring.
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set held 0
set held_shapes 0
foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]] || [$net isSpecial]} {
        continue
    }
    $net setSpecial
    incr held
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr held_shapes
    }
    odb::dbWire_destroy $wire
}
puts "eco: $held nets held as special wiring, $held_shapes shapes"

# ==================================================================
# Route the nets of the patch
# ==================================================================

dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

set bottom [required ECO_MIN_LAYER]
set top [required ECO_MAX_LAYER]
set_routing_layers -signal $bottom-$top
global_route -guide_file [required ECO_GUIDE]

set drc_report [required ECO_DRC]
file delete -force $drc_report
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $drc_report -verbose 1

set violations 0
if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set violations [llength [regexp -all -inline {violation type} [read $handle]]]
    close $handle
}
if {$violations} {
    fail "the router left $violations violations, see $drc_report"
}

# Opens and dead ends of the routed nets, by the layout tool's own check
source [required ECO_WIRING_HOOK]

# ==================================================================
# Scratch layout and net list
# ==================================================================

write_def [required ECO_SCRATCH_DEF]
set handle [open [required ECO_NETS] w]
foreach name [lsort [dict keys $touched]] {
    puts $handle $name
}
close $handle
set handle [open [required ECO_PORTS] w]
foreach move $moved_ports {
    puts $handle [join $move " "]
}
close $handle
puts "eco: routed [dict size $touched] nets"
