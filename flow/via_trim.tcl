# =============================================================================
# via_trim.tcl   Router vias that merge with a cell's mcon, made met1
# =============================================================================

# The router drops an L1M1 via on a met1 pin to fill a notch of its net's
# met1, and the via's cut can land beside a cut inside the cell and form one
# mcon of 0.295 um (ct.1_b). Where the via's met1 end is also reached by a
# met1 wire of its net and lies on a met1 pin of that net, the via joins
# nothing below met1, and it is replaced by a met1 patch of its own met1
# shape. Any other case stops the stage, since the cause then needs another
# route.

read_db $::env(INPUT_DB)
set block   [ord::get_db_block]
set reports $::env(STAGE_DIR)

# -----------------------------------------------------------------------------
# Procedures
# -----------------------------------------------------------------------------

proc find_overlaps {name} {
    set def $::env(STAGE_DIR)/$name.def
    write_def $def
    exec {*}$::env(MCON_CHECK) --def $def --output $::env(STAGE_DIR)/$name.txt >@ stdout
    file delete $def
    set stream [open $::env(STAGE_DIR)/$name.txt]
    set found [split [string trim [read $stream]] "\n"]
    close $stream
    return [lsearch -all -inline -not -exact $found {}]
}

# Each record: opcode, old junction id, and the values that the encoder takes
proc decode_wire {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set records {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        switch -- $op \
            $odb::dbWireDecoder_PATH {
                set record [list path [$decoder getLayer] [$decoder getWireType] {}]
            } $odb::dbWireDecoder_JUNCTION {
                set record [list junction [$decoder getJunctionValue] [$decoder getWireType] {}]
            } $odb::dbWireDecoder_SHORT {
                set record [list short [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType] {}]
            } $odb::dbWireDecoder_VWIRE {
                set record [list vwire [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType] {}]
            } $odb::dbWireDecoder_POINT {
                set record [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
            } $odb::dbWireDecoder_POINT_EXT {
                set record [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
            } $odb::dbWireDecoder_TECH_VIA {
                set record [list tech_via [$decoder getJunctionId] [$decoder getTechVia]]
            } $odb::dbWireDecoder_VIA {
                set record [list via [$decoder getJunctionId] [$decoder getVia]]
            } $odb::dbWireDecoder_RECT {
                set record [list rect {*}[$decoder getRect]]
            } $odb::dbWireDecoder_ITERM {
                set record [list iterm [$decoder getITerm]]
            } $odb::dbWireDecoder_BTERM {
                set record [list bterm [$decoder getBTerm]]
            } $odb::dbWireDecoder_RULE {
                set last [lindex $records end]
                lset last end [$decoder getRule]
                lset records end $last
                continue
            } default {
                error "wire of [[$wire getNet] getName]: opcode $op is not handled"
            }
        lappend records $record
    }
    return $records
}

# Records without junction ids, to compare a wire before and after
proc wire_shapes {records} {
    set shapes {}
    foreach record $records {
        switch -- [lindex $record 0] {
            point - point_ext - tech_via - via {
                lappend shapes [lreplace $record 1 1]
            }
            junction - short - vwire {
                lappend shapes [lreplace $record 1 1]
            }
            default {
                lappend shapes $record
            }
        }
    }
    return $shapes
}

proc encode_wire {wire records} {
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    array set junctions {}
    foreach record $records {
        set kind [lindex $record 0]
        switch -- $kind {
            path {
                lassign $record - layer type rule
                if {$rule eq ""} { $encoder newPath $layer $type } else { $encoder newPath $layer $type $rule }
            }
            junction {
                lassign $record - old type rule
                if {$rule eq ""} { $encoder newPath $junctions($old) $type } else { $encoder newPath $junctions($old) $type $rule }
            }
            short {
                lassign $record - old layer type rule
                if {$rule eq ""} { $encoder newPathShort $junctions($old) $layer $type } else { $encoder newPathShort $junctions($old) $layer $type $rule }
            }
            vwire {
                lassign $record - old layer type rule
                if {$rule eq ""} { $encoder newPathVirtualWire $junctions($old) $layer $type } else { $encoder newPathVirtualWire $junctions($old) $layer $type $rule }
            }
            point {
                lassign $record - old x y
                set junctions($old) [$encoder addPoint $x $y]
            }
            point_ext {
                lassign $record - old x y extension
                set junctions($old) [$encoder addPoint $x $y $extension]
            }
            tech_via {
                set junctions([lindex $record 1]) [$encoder addTechVia [lindex $record 2]]
            }
            via {
                set junctions([lindex $record 1]) [$encoder addVia [lindex $record 2]]
            }
            rect {
                $encoder addRect {*}[lrange $record 1 4]
            }
            iterm {
                $encoder addITerm [lindex $record 1]
            }
            bterm {
                $encoder addBTerm [lindex $record 1]
            }
        }
    }
    $encoder end
}

# A met1 pin of the net under the point, in the cell's placed frame
proc on_met1_pin {net x y} {
    foreach iterm [$net getITerms] {
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        lassign [$inst getLocation] origin_x origin_y
        set width  [$master getWidth]
        set height [$master getHeight]
        set orient [$inst getOrient]
        foreach pin [[$iterm getMTerm] getMPins] {
            foreach box [$pin getGeometry] {
                if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "met1"} {
                    continue
                }
                set left [$box xMin]; set right [$box xMax]
                set bottom [$box yMin]; set top [$box yMax]
                switch -- $orient {
                    R0 {}
                    MX { lassign [list [expr {$height - $top}] [expr {$height - $bottom}]] bottom top }
                    MY { lassign [list [expr {$width - $right}] [expr {$width - $left}]] left right }
                    R180 {
                        lassign [list [expr {$height - $top}] [expr {$height - $bottom}]] bottom top
                        lassign [list [expr {$width - $right}] [expr {$width - $left}]] left right
                    }
                    default { error "[$inst getName]: orientation $orient is not handled" }
                }
                if {$x >= $origin_x + $left && $x <= $origin_x + $right && $y >= $origin_y + $bottom && $y <= $origin_y + $top} {
                    return [$iterm getInst]
                }
            }
        }
    }
    return ""
}

# -----------------------------------------------------------------------------
# Vias
# -----------------------------------------------------------------------------

set met1  [[[ord::get_db] getTech] findLayer met1]
set found [find_overlaps trim_start]
set trimmed 0
foreach line $found {
    lassign $line net_name x y via_name cell_name
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "net $net_name of a listed via has no wiring"
    }
    set records [decode_wire [$net getWire]]

    # The via must stand alone on a li1 path of one point
    set index -1
    for {set i 0} {$i + 2 < [llength $records]} {incr i} {
        lassign [lrange $records $i [expr {$i + 2}]] first second third
        if {[lindex $first 0] eq "path" && [[lindex $first 1] getName] eq "li1"
                && [lindex $second 0] eq "point" && [lrange $second 2 3] eq [list $x $y]
                && [lindex $third 0] eq "tech_via" && [[lindex $third 2] getName] eq $via_name} {
            set index $i
            break
        }
    }
    if {$index < 0} {
        error "via $via_name at ($x, $y) of $net_name is not a lone li1 landing"
    }
    set next [lindex $records [expr {$index + 3}] 0]
    if {$next ne "" && $next ni {path junction short vwire}} {
        error "via $via_name at ($x, $y) of $net_name carries more wiring"
    }
    set removed_ids [list [lindex $records [expr {$index + 1}] 1] [lindex $records [expr {$index + 2}] 1]]
    foreach record $records {
        if {[lindex $record 0] in {junction short vwire} && [lindex $record 1] in $removed_ids} {
            error "via $via_name at ($x, $y) of $net_name starts another path"
        }
    }

    # Its met1 end must be reached by the net's met1 and lie on a met1 pin
    set reached 0
    set layer ""
    foreach record $records {
        switch -- [lindex $record 0] {
            path - short - vwire { set layer [[lindex $record [expr {[lindex $record 0] eq "path" ? 1 : 2}]] getName] }
            junction - tech_via - via { set layer "" }
            point - point_ext {
                if {$layer eq "met1" && [lrange $record 2 3] eq [list $x $y]} {
                    set reached 1
                }
            }
        }
    }
    if {!$reached} {
        error "via $via_name at ($x, $y) of $net_name is the only met1 there"
    }
    if {[on_met1_pin $net $x $y] eq ""} {
        error "via $via_name at ($x, $y) of $net_name lies on no met1 pin of its net"
    }

    set via [lindex $records [expr {$index + 2}] 2]
    set patch {}
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "met1"} {
            set patch [list rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {$patch eq ""} {
        error "via $via_name has no met1 shape"
    }
    set path [lreplace [lindex $records $index] 1 1 $met1]
    set point [lindex $records [expr {$index + 1}]]
    set kept [lreplace $records $index [expr {$index + 2}] $path $point $patch]
    encode_wire [$net getWire] $kept
    if {[wire_shapes [decode_wire [$net getWire]]] ne [wire_shapes $kept]} {
        error "wiring of $net_name changed beyond the via at ($x, $y)"
    }
    puts "via trim: $via_name at ($x, $y) of $net_name on $cell_name made a met1 patch"
    incr trimmed
}
puts "via trim: [llength $found] vias over a cell's mcon, $trimmed made met1 patches"

set left [find_overlaps trim_end]
if {[llength $left] > 0} {
    error "[llength $left] vias over a cell's mcon are left"
}

write_db $::env(OUTPUT_DB)
