# =============================================================================
# b1_route.tcl   Changed nets of B1 routed beside held wiring
# =============================================================================

# The router moves neighbours of the nets it routes, so this session holds
# every other net's wiring as special shapes, which it cannot touch, and
# routes the changed nets on met1 to met3 alone. It reads the DEF, since
# the conversion fails on a database read back.
set_thread_count $::env(THREADS)
foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
}
read_def $::env(STAGE_DIR)/b1_patched.def

set reports $::env(STAGE_DIR)
set block   [ord::get_db_block]
source $reports/b1_edits.tcl

# -----------------------------------------------------------------------------
# Held wiring
# -----------------------------------------------------------------------------

set changed [dict create]
foreach name $b1_changed_nets {
    dict set changed $name 1
}

# A net that only gains pins keeps its wiring, which is held like the rest.
# Its new pins and its pin nearest to them are moved to a branch net of
# their own, which is routed, and whose wiring joins the net's in B1. The
# new pins move at once; the anchor pin moves only when the branches are
# routed, after the other changed nets.
set number 0
set clearings [dict create]
set anchors {}
foreach branch $b1_branches {
    lassign $branch name anchor pins
    set anchor_iterm [[$block findInst [lindex $anchor 0]] findITerm [lindex $anchor 1]]
    set box [$anchor_iterm getBBox]
    set net [odb::dbNet_create $block "b1_branch_$number"]
    dict set clearings $name [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $net]
    lappend anchors [list $anchor_iterm $net]
    foreach pin $pins {
        lassign $pin inst_name pin_name
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        $iterm disconnect
        $iterm connect $net
    }
    dict set changed "b1_branch_$number" 1
    incr number
}

set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]

# Moves a net's wiring into special shapes, which the router holds; those
# over the clearing go into a second special wire, which is returned. A
# router's patch can be of odd size in both directions, which the DEF
# writer refuses in a special wire, so such boxes are listed, to be taken
# out while a DEF is written and put back after.
set odd_boxes {}
proc hold_box {net special layer x0 y0 x1 y1} {
    set box [odb::dbSBox_create $special $layer $x0 $y0 $x1 $y1 NONE]
    if {($x1 - $x0) % 2 && ($y1 - $y0) % 2} {
        lappend ::odd_boxes [list $net $special $layer $x0 $y0 $x1 $y1 $box]
    }
}

proc write_without_odd_boxes {path} {
    set kept {}
    foreach entry $::odd_boxes {
        lassign $entry net special layer x0 y0 x1 y1 box
        if {[$net isSpecial] && [lsearch -exact [$net getSWires] $special] >= 0} {
            odb::dbSBox_destroy $box
            lappend kept $entry
        }
    }
    write_def $path
    set ::odd_boxes {}
    foreach entry $kept {
        lassign $entry net special layer x0 y0 x1 y1 box
        hold_box $net $special $layer $x0 $y0 $x1 $y1
    }
}

proc hold_wiring {net {clearing {}}} {
    global shape shapes
    set cleared NULL
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        if {$clearing ne ""} {
            set cleared [odb::dbSWire_create $net ROUTED]
        }
        $shapes begin $wire
        while {[$shapes next $shape]} {
            set target $special
            if {$clearing ne ""} {
                set box [$shape getBox]
                lassign $clearing x0 y0 x1 y1
                if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                    set target $cleared
                }
            }
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                if {[string match -nocase *M3M4* [$via getName]] || [string match -nocase *M4M5* [$via getName]]} {
                    dict set ::upper [$net getName] 1
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $target $via $x $y NONE
            } else {
                if {[[$shape getTechLayer] getName] in {met4 met5}} {
                    dict set ::upper [$net getName] 1
                }
                set box [$shape getBox]
                hold_box $net $target [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    return $cleared
}

# The net's own wiring over a branch's anchor pin is held with the rest of
# it while the other changed nets are routed, so that none of them runs
# where B1 keeps that wiring. The branches are routed after them, with
# every other net held and that wiring taken away, so that the branch can
# reach its pin.
set held {}
set upper [dict create]
set cleared_wires {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    set clearing {}
    if {[dict exists $clearings [$net getName]]} {
        set clearing [lindex [dict get $clearings [$net getName]] 0]
    }
    set cleared [hold_wiring $net $clearing]
    if {$cleared ne "NULL"} {
        lappend cleared_wires $cleared
    }
    lappend held $net
}
set branch_nets {}
foreach name [dict keys $clearings] {
    set branch_net [lindex [dict get $clearings $name] 1]
    $branch_net setSpecial
    lappend branch_nets $branch_net
}
puts "b1 held nets [llength $held], nets to route [expr {[dict size $changed] - [llength $branch_nets]}], branches [llength $branch_nets]"

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------

# Where the router leaves violations among held wiring, the held nets
# within 3 um of them that have no met4 or via3 are let go and routed again
# with the changed nets, and the route starts over, up to four times. A
# changed net is not let go, since it is routed already.
set_routing_layers -signal met1-met3 -clock met1-met3
set released {}
proc route_rounds {label drc} {
    global block reports held upper clearings changed released
    for {set round 1} {$round <= 4} {incr round} {
        global_route -allow_congestion -verbose

        # A pin that the held wiring shuts in stops the router; the held nets
        # over its cell are then let go as well
        set access 0
        if {[catch {detailed_route -bottom_routing_layer met1 -top_routing_layer met3 \
                        -output_drc $drc -verbose 0} message]} {
            # The router names the pin in its log, not in the error
            set stream [open $reports/b1_route.log]
            set found [regexp -all -inline {No access point for (\S+)/(\S+) } [read $stream]]
            close $stream
            if {[llength $found] == 0} {
                error $message
            }
            lassign [lrange $found end-2 end] match inst_name pin_name
            set box [[$block findInst $inst_name] getBBox]
            set areas [list [list [expr {[$box xMin] - 2000}] [expr {[$box yMin] - 2000}] \
                                  [expr {[$box xMax] + 2000}] [expr {[$box yMax] + 2000}]]]
            set count "no access to $inst_name/$pin_name,"
            set access 1
        } else {
            # A violation among held shapes alone, such as the same net's
            # wiring on either side of a branch's anchor, is not the
            # router's to mend and is passed over
            set stream [open $drc]
            set found [regexp -all -inline {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $stream]]
            close $stream
            set areas {}
            foreach {match sources x0 y0 x1 y1} $found {
                set routed 0
                foreach source $sources {
                    if {[string match net:* $source]} {
                        set name [string range $source 4 end]
                        set net [$block findNet $name]
                        if {$net eq "NULL"} {
                            set net [$block findNet [string map {\\ {}} $name]]
                        }
                        if {$net eq "NULL" || ![$net isSpecial]} {
                            set routed 1
                        }
                    }
                }
                if {!$routed} {
                    continue
                }
                lappend areas [lmap value [list [expr {$x0 - 3}] [expr {$y0 - 3}] [expr {$x1 + 3}] [expr {$y1 + 3}]] {
                    expr {round($value * 1000)}
                }]
            }
            set held_only [expr {[llength $found] / 6 - [llength $areas]}]
            if {[llength $areas] == 0} {
                puts "b1 $label round $round: no violations of routed nets, $held_only among held shapes"
                break
            }
            set count "[llength $areas] violations and $held_only among held shapes,"
        }

        # A net from a cell of strength 0 or 1 is kept, since a longer route
        # could take its slew past the limit, unless it shuts in a pin. Where no
        # other net is near, one of strength 1 is let go.
        set freed 0
        foreach kept [expr {$access ? {{}} : {{_[01]$} {_0$}}}] {
            if {$freed > 0} {
                break
            }
            foreach net $held {
                if {![$net isSpecial] || [dict exists $upper [$net getName]] || [dict exists $clearings [$net getName]]
                    || [dict exists $changed [$net getName]]} {
                    continue
                }
                set output [$net getFirstOutput]
                if {$kept ne "" && ($output eq "NULL" || [regexp $kept [[[$output getInst] getMaster] getName]])} {
                    continue
                }
                set near 0
                foreach special [$net getSWires] {
                    foreach box [$special getWires] {
                        foreach area $areas {
                            lassign $area x0 y0 x1 y1
                            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                                set near 1
                                break
                            }
                        }
                        if {$near} {
                            break
                        }
                    }
                }
                if {$near} {
                    foreach special [$net getSWires] {
                        odb::dbSWire_destroy $special
                    }
                    $net clearSpecial
                    lappend released [$net getName]
                    incr freed
                }
            }
        }
        puts "b1 $label round $round: $count $freed held nets let go"
        if {$freed == 0} {
            break
        }
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
}
route_rounds route $reports/b1_route_drc.rpt

write_without_odd_boxes $reports/b1_routed_nets.def

# -----------------------------------------------------------------------------
# Branches
# -----------------------------------------------------------------------------

foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        hold_wiring $net
        lappend held $net
    }
}
# The wiring over each anchor is taken away for the branches, and kept to
# be held again after them
set cleared_shapes {}
foreach wire $cleared_wires {
    set net [$wire getNet]
    foreach box [$wire getWires] {
        if {[$box isVia]} {
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            lassign [$box getViaXY] x y
            lappend cleared_shapes [list $net $via $x $y]
        } else {
            lappend cleared_shapes [list $net [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    odb::dbSWire_destroy $wire
}
foreach anchor $anchors {
    lassign $anchor iterm net
    $iterm disconnect
    $iterm connect $net
}
foreach net $branch_nets {
    $net clearSpecial
}
set before [llength $released]
if {[llength $branch_nets] > 0} {
    route_rounds branch $reports/b1_branch_drc.rpt
}
write_without_odd_boxes $reports/b1_routed_branches.def

# Held nets that the branches' rounds let go are routed once more with the
# branches held and the anchors' wiring back in place, where B1 keeps it
set again [lrange $released $before end]
foreach net $branch_nets {
    hold_wiring $net
    lappend held $net
}
foreach shape $cleared_shapes {
    set special [odb::dbSWire_create [lindex $shape 0] ROUTED]
    odb::dbSBox_create $special {*}[lrange $shape 1 end] NONE
}
foreach name $again {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
if {[llength $again] > 0} {
    route_rounds settle $reports/b1_settle_drc.rpt
}
puts "b1 nets routed again beside the anchors: [llength $again]"
set stream [open $reports/b1_released.txt w]
puts $stream [join $released "\n"]
close $stream

# The held shapes were obstacles only; the B1 layout keeps B0's own wiring
# and takes the changed nets' from the files before
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        foreach special [$net getSWires] {
            odb::dbSWire_destroy $special
        }
    }
}
write_def $reports/b1_routed_settled.def
