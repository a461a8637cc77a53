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
# their own, which is routed, and whose wiring joins the net's in B1.
set number 0
set clearings [dict create]
foreach branch $b1_branches {
    lassign $branch name anchor pins
    set box [[[$block findInst [lindex $anchor 0]] findITerm [lindex $anchor 1]] getBBox]
    set net [odb::dbNet_create $block "b1_branch_$number"]
    dict set clearings $name [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $net]
    foreach pin [concat [list $anchor] $pins] {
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
set held {}
set upper [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    # The net's own wiring over a branch's anchor pin is left out, so that
    # the branch can reach the pin; the rest of it is held like other nets,
    # so the branch keeps its spacing to it
    set clearing {}
    if {[dict exists $clearings [$net getName]]} {
        set clearing [lindex [dict get $clearings [$net getName]] 0]
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {$clearing ne ""} {
                set box [$shape getBox]
                lassign $clearing x0 y0 x1 y1
                if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                    continue
                }
            }
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                if {[string match -nocase *M3M4* [$via getName]] || [string match -nocase *M4M5* [$via getName]]} {
                    dict set upper [$net getName] 1
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                if {[[$shape getTechLayer] getName] in {met4 met5}} {
                    dict set upper [$net getName] 1
                }
                set box [$shape getBox]
                odb::dbSBox_create $special [$shape getTechLayer] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    lappend held $net
}
puts "b1 held nets [llength $held], nets to route [dict size $changed]"

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------

# Where the router leaves violations among held wiring, the held nets
# within 3 um of them that have no met4 or via3 are let go and routed again
# with the changed nets, and the route starts over, up to four times
set_routing_layers -signal met1-met3 -clock met1-met3
set released {}
for {set round 1} {$round <= 4} {incr round} {
    global_route -allow_congestion -verbose

    # A pin that the held wiring shuts in stops the router; the held nets
    # over its cell are then let go as well
    set access 0
    if {[catch {detailed_route -bottom_routing_layer met1 -top_routing_layer met3 \
                    -output_drc $reports/b1_route_drc.rpt -verbose 0} message]} {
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
        set stream [open $reports/b1_route_drc.rpt]
        set boxes [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $stream]]
        close $stream
        if {[llength $boxes] == 0} {
            break
        }
        set areas {}
        foreach {match x0 y0 x1 y1} $boxes {
            lappend areas [lmap value [list [expr {$x0 - 3}] [expr {$y0 - 3}] [expr {$x1 + 3}] [expr {$y1 + 3}]] {
                expr {round($value * 1000)}
            }]
        }
        set count "[expr {[llength $boxes] / 5}] violations,"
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
            if {![$net isSpecial] || [dict exists $upper [$net getName]] || [dict exists $clearings [$net getName]]} {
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
    puts "b1 route round $round: $count $freed held nets let go"
    if {$freed == 0} {
        break
    }
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
set stream [open $reports/b1_released.txt w]
puts $stream [join $released "\n"]
close $stream

# The held shapes were obstacles only; the B1 layout keeps B0's own wiring
foreach net $held {
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
}
write_def $reports/b1_routed_nets.def
