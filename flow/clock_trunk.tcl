# =============================================================================
# clock_trunk.tcl   Root, hub and taps of the clk_core tree
# =============================================================================

# Sourced by the clock-tree stage on the stitched placement. Every place is
# computed from the sinks, the macros and the clock port found in the
# database; the tree builder then works only below the taps.

set block    [ord::get_db_block]
set db       [ord::get_db]
set dbu      [$block getDbUnitsPerMicron]
set strong   sky130_fd_sc_hd__clkbuf_16
set inverter sky130_fd_sc_hd__clkinv_16
set light    sky130_fd_sc_hd__clkinv_8

set band_taps     60
set line_loads    6
set spine_split   3
set east_gap      150.0
set channel_depth 100.0
set east_split_above 3

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# -----------------------------------------------------------------------------
# Sinks
# -----------------------------------------------------------------------------

# Every input on the clk_core net is a sink: register and clock-gate clock
# pins, and the one SRAM clock pin without a gate
set clock_net [$block findNet clk_core]
set sinks {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend sinks [list $iterm [microns $x] [microns $y]]
}
puts [format "trunk: %d clk_core sinks" [llength $sinks]]

# Each clock gate is a stage of the tree at the level of the taps, so it is
# moved to the centre of weight of the pins that it clocks
proc gate_place {inst} {
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend xs [microns $x]
        lappend ys [microns $y]
    }
    set x [mean $xs]
    set y [mean $ys]
    set master [$inst getMaster]
    $inst setLocation [expr {round(($x - [microns [$master getWidth]] / 2.0) * $::dbu)}] \
                      [expr {round(($y - [microns [$master getHeight]] / 2.0) * $::dbu)}]
    return [list $x $y]
}

# The band ends 10 um west of the westernmost macro
set macros {}
set band_east 1e9
foreach inst [$block getInsts] {
    if {[string match sky130_sram_* [[$inst getMaster] getName]]} {
        lappend macros $inst
        set band_east [expr {min($band_east, [microns [[$inst getBBox] xMin]] - 10.0)}]
    }
}
puts [format "trunk: %d macros, band east edge %.1f um" [llength $macros] $band_east]

# -----------------------------------------------------------------------------
# Capture registers of each SRAM
# -----------------------------------------------------------------------------

# Registers reached from one read port's data through at most three gates
proc capture_registers {macro port} {
    set front {}
    foreach iterm [$macro getITerms] {
        if {[string match dout${port}* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend front [$iterm getNet]
        }
    }
    set seen [dict create]
    set found {}
    for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} {
                    continue
                }
                set inst [$load getInst]
                if {[string match *__sdf* [[$inst getMaster] getName]]} {
                    lappend found [$inst getName]
                    continue
                }
                if {[dict exists $seen [$inst getName]]} {
                    continue
                }
                dict set seen [$inst getName] 1
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set front $next
    }
    return [lsort -unique $found]
}

# -----------------------------------------------------------------------------
# Tap groups
# -----------------------------------------------------------------------------

# Band sinks are cut into slabs of equal count from south to north. Sinks
# more than 100 um east of the band stand in the channels between macro
# rows and are grouped by channel. Each SRAM clock pin joins the group that holds most of the
# macro's capture registers.
set band {}
set east {}
set gates {}
set sram_pins {}
foreach sink $sinks {
    lassign $sink iterm x y
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match sky130_sram_* $master]} {
        lappend sram_pins $sink
    } elseif {[string match *__sdlclkp_* $master]} {
        lassign [gate_place [$iterm getInst]] x y
        lappend gates [list $iterm $x $y]
    } elseif {$x < $band_east + $channel_depth} {
        lappend band $sink
    } else {
        lappend east $sink
    }
}

# Each slab holds two taps' registers and is cut in two at its middle in
# x, so that no tap's registers spread over the band's whole width
set groups {}
set band [lsort -real -index 2 $band]
set per_slab [expr {2 * int(ceil([llength $band] / double($band_taps)))}]
for {set first 0} {$first < [llength $band]} {incr first $per_slab} {
    set slab [lsort -real -index 1 [lrange $band $first [expr {$first + $per_slab - 1}]]]
    set half [expr {[llength $slab] / 2}]
    lappend groups [lrange $slab 0 [expr {$half - 1}]] [lrange $slab $half end]
}

set east [lsort -real -index 2 $east]
set group {}
set last_y {}
foreach sink $east {
    set y [lindex $sink 2]
    if {$last_y ne {} && $y - $last_y > $east_gap} {
        lappend groups $group
        set group {}
    }
    lappend group $sink
    set last_y $y
}
if {[llength $group]} {
    lappend groups $group
}

set group_of [dict create]
for {set index 0} {$index < [llength $groups]} {incr index} {
    foreach sink [lindex $groups $index] {
        dict set group_of [[[lindex $sink 0] getInst] getName] $index
    }
}
# A write-only port has no capture registers and joins the nearest group
proc nearest_group {x y} {
    set best -1
    set shortest 1e9
    set index 0
    foreach members $::groups {
        set distance [expr {abs([mean [lmap sink $members {lindex $sink 1}]] - $x) \
                          + abs([mean [lmap sink $members {lindex $sink 2}]] - $y)}]
        if {$distance < $shortest} {
            set best $index
            set shortest $distance
        }
        incr index
    }
    return $best
}

set placed_pins {}
foreach pin $sram_pins {
    lassign $pin iterm x y
    set macro [$iterm getInst]
    set port [string index [[$iterm getMTerm] getName] end]
    set votes [dict create]
    foreach register [capture_registers $macro $port] {
        if {[dict exists $group_of $register]} {
            dict incr votes [dict get $group_of $register]
        }
    }
    set best -1
    set most 0
    dict for {index count} $votes {
        if {$count > $most} {
            set best $index
            set most $count
        }
    }
    if {$best < 0} {
        set best [nearest_group $x $y]
    }
    lappend placed_pins [list $best $pin]
    puts [format "trunk: %s/%s joins group %d (%d capture registers)" [$macro getName] [[$iterm getMTerm] getName] $best $most]
}

# -----------------------------------------------------------------------------
# Places
# -----------------------------------------------------------------------------

# The hub stands halfway up the band, so that the lines north and south of
# it are equally long, and at the band sinks' mean x. The root stands under
# the port, and each tap at the centre of weight of its group.
set band_loads [concat $band [lmap gate $gates { if {[lindex $gate 1] < $band_east + $channel_depth} { set gate } else continue }]]
set band_ys [lmap sink $band_loads {lindex $sink 2}]
set hub_x [mean [lmap sink $band_loads {lindex $sink 1}]]
set hub_y [expr {([tcl::mathfunc::min {*}$band_ys] + [tcl::mathfunc::max {*}$band_ys]) / 2.0}]

set port [$block findBTerm clk_core]
set port_box [[lindex [$port getBPins] 0] getBBox]
set root_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set root_y [expr {[microns [$port_box yMin]] - 20.0}]
puts [format "trunk: root at (%.1f, %.1f), hub at (%.1f, %.1f)" $root_x $root_y $hub_x $hub_y]

set taps {}
foreach members $groups {
    set x [mean [lmap sink $members {lindex $sink 1}]]
    set y [mean [lmap sink $members {lindex $sink 2}]]
    lappend taps [list $x $y $members group]
}

# Clock gates stand in the hub's lines beside the taps
foreach gate $gates {
    lassign $gate iterm x y
    lappend taps [list $x $y [list $gate] gate]
}
puts [format "trunk: %d clock gates at the level of the taps" [llength $gates]]

# Drivers. The taps and gates of each side of the band are cut in order of
# height into lines of about six, and each line's driver stands at the
# middle of its loads, so that every line is short and carries the same
# load. Lines that span a whole side carried 0.5 pF and came 0.6 ns apart
# (run 51). Each channel group has a driver of its own, which also drives
# the gates in that channel.
set drivers [dict create]
set driver_of [dict create]
set east_rows {}
set east_count 0
set index 0
foreach tap $taps {
    lassign $tap x y members kind
    if {$kind eq "group" && $x >= $band_east + $channel_depth} {
        lappend east_rows [list east_$east_count $y]
        incr east_count
    }
}
foreach tap $taps {
    lassign $tap x y members kind
    if {$x >= $band_east + $channel_depth && [llength $east_rows]} {
        set key {}
        set nearest 1e9
        foreach row $east_rows {
            if {abs([lindex $row 1] - $y) < $nearest} {
                set nearest [expr {abs([lindex $row 1] - $y)}]
                set key [lindex $row 0]
            }
        }
    } else {
        set side [expr {$y >= $hub_y ? "north" : "south"}]
        dict lappend band_order $side $index
        set key {}
    }
    dict set driver_of $index $key
    incr index
}
foreach side {north south} {
    if {![info exists band_order] || ![dict exists $band_order $side]} {
        continue
    }
    set order [lsort -command {apply {{a b} {
        expr {[lindex $::taps $a 1] < [lindex $::taps $b 1] ? -1 : 1}
    }}} [dict get $band_order $side]]
    set lines [expr {max(1, round([llength $order] / double($line_loads)))}]
    set count 0
    foreach index $order {
        dict set driver_of $index band_${side}_[expr {$count * $lines / [llength $order]}]
        incr count
    }
}
# The channel loads are cut in order of height into lines of about six too
set east_order [lsort -command {apply {{a b} {
    expr {[lindex $::taps $a 1] < [lindex $::taps $b 1] ? -1 : 1}
}}} [lmap index [dict keys $driver_of] { if {[string match east_* [dict get $driver_of $index]]} { set index } else continue }]]
set lines [expr {max(1, round([llength $east_order] / double($line_loads)))}]
set count 0
foreach index $east_order {
    dict set driver_of $index east_[expr {$count * $lines / [llength $east_order]}]
    incr count
}
for {set index 0} {$index < [llength $taps]} {incr index} {
    dict lappend drivers [dict get $driver_of $index] [lindex $taps $index]
}

# Each SRAM clock pin has a tap of its own beside the tap of its group, on
# the same driver, so that the tree builder's branch to a far macro corner
# does not delay the group's registers
foreach placed $placed_pins {
    lassign $placed best pin
    lassign [lindex $taps $best] x y
    dict lappend drivers [dict get $driver_of $best] [list $x $y [list $pin] macro]
}

# A channel line of more than three loads spans up to 1,000 um of its
# channel and carried 0.2 to 0.35 pF, so it is cut in two by x, and both
# halves keep the feed of the whole line
set feed_of [dict create]
foreach key [dict keys $drivers] {
    if {![regexp {^east_\d+$} $key]} {
        continue
    }
    set members [dict get $drivers $key]
    dict set feed_of $key [list $key [mean [lmap tap $members {lindex $tap 1}]]]
    if {[llength $members] <= $east_split_above} {
        continue
    }
    set members [lsort -real -index 0 $members]
    set half [expr {[llength $members] / 2}]
    dict unset drivers $key
    dict unset feed_of $key
    foreach part {0 1} slice [list [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]] {
        dict set drivers ${key}_$part $slice
        dict set feed_of ${key}_$part [list $key [mean [lmap tap $members {lindex $tap 1}]]]
    }
}

# -----------------------------------------------------------------------------
# Cells and nets
# -----------------------------------------------------------------------------

proc new_buffer {name x y {cell {}}} {
    if {$cell eq {}} {
        set cell $::strong
    }
    set master [$::db findMaster $cell]
    set inst [odb::dbInst_create $::block $master $name]
    $inst setOrient R0
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Nets are named apart from the cells that drive them: a SPEF name map that
# holds one name twice leaves the net without parasitics at sign-off
proc new_clock_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

# Roots: the port drives one inverter, which drives three trunk inverters
# side by side, for the north and south band drivers and the east drivers,
# so that no trunk carries more than its wire and a few inputs. Every path
# from the port to a tap or gate passes four inverters (port, trunk, spine
# or feed, line), so the taps see the port's edge. An inverter drives the
# 0.3 to 0.45 pF of a trunk or spine in about half the time of a clkbuf_16
# (run 57).
foreach sink $sinks {
    [lindex $sink 0] disconnect
}
set trunk_nets {}
set port_root [new_buffer clock_root_port $root_x $root_y $::light]
[$port_root findITerm A] connect $clock_net
set root_net [new_clock_net clknet_root]
[$port_root findITerm Y] connect $root_net
lappend trunk_nets $root_net
foreach name {north south east} offset {-12.0 0.0 12.0} {
    set root [new_buffer clock_root_$name [expr {$root_x + $offset}] [expr {$root_y - 10.0}] $::inverter]
    [$root findITerm A] connect $root_net
    set net [new_clock_net clknet_trunk_$name]
    [$root findITerm Y] connect $net
    lappend trunk_nets $net
    set trunk($name) $net
}

# Each side's trunk drives its spine inverters at the hub, so that both
# sides see the trunk from the port to the hub, and each spine carries every
# third of the side's drivers.
set spine_nets [dict create]
foreach side {north south} offset {-4.0 4.0} {
    for {set part 0} {$part < $spine_split} {incr part} {
        set spine [new_buffer clock_hub_spine_${side}_$part [expr {$hub_x + $offset + 10.0 * $part}] $hub_y $::inverter]
        [$spine findITerm A] connect $trunk($side)
        set net [new_clock_net clknet_hub_spine_${side}_$part]
        [$spine findITerm Y] connect $net
        lappend trunk_nets $net
        dict lappend spine_nets $side $net
    }
}

# A band driver stands at the hub's x, level with its loads. A channel
# driver stands level with its loads at the west end of them, the end that
# faces its feed, and is fed by an inverter on the east trunk, level with
# the channel where it lies north of the hub, which gives the channels the
# band's number of stages. At the middle of its loads, the far half of the
# southernmost channel line left its feed 2.6 mm of wire, whose loads' slew
# at ss came to 0.77 ns (run 70); at the west end the feed's wire stops at
# the first load of each half, and the line drivers take the rest. Every line driver is a
# clkinv_8, whose input loads the spine or feed half as much as a
# clkinv_16's: with clkinv_16 channel drivers the inputs of two of them
# came to 0.74 and 0.75 ns of slew at ss, at the 0.75 ns limit (run 57).
# The two southernmost channel lines have their feeds at the hub's height,
# where the north and south trunks end, and each takes one of them, so
# that the east trunk ends at the next channel up and carries four feeds.
# With all six feeds the east trunk carried 1.8 mm of wire and six
# clkinv_16 inputs, and its slew at ss came to 0.74 to 0.77 ns at the far
# feeds (runs 70 and 73). The port's inverter keeps its three loads: a
# fourth trunk inverter or a buffer beside them slowed its edge and brought
# the band up to 0.1 ns later, and the southern half of the feeds on the
# south trunk, 0.2 ns later (run 73).
set feed_lines [lsort -real -index 1 [lsort -unique -index 0 [dict values $feed_of]]]
set trunk_of_line [dict create]
set count 0
foreach entry $feed_lines {
    dict set trunk_of_line [lindex $entry 0] [expr {$count < 2 ? [lindex {north south} $count] : "east"}]
    incr count
}

set tree_nets {}
set index 0
dict for {key members} $drivers {
    regexp {^(?:band_)?(north|south|east)} $key -> side
    set x $hub_x
    set y [mean [lmap tap $members {lindex $tap 1}]]
    if {$side eq "east"} {
        set x [tcl::mathfunc::min {*}[lmap tap $members {lindex $tap 0}]]
    }
    set hub [new_buffer clock_hub_$key $x $y $::light]
    if {[dict exists $spine_nets $side]} {
        set nets [dict get $spine_nets $side]
        regexp {_(\d+)$} $key -> line
        [$hub findITerm A] connect [lindex $nets [expr {$line % [llength $nets]}]]
    } else {
        lassign [dict get $feed_of $key] line line_y
        if {![info exists feed_nets($line)]} {
            set feed_y [expr {min($root_y, max($hub_y, $line_y))}]
            set feed [new_buffer clock_hub_${line}_feed $hub_x $feed_y $::inverter]
            [$feed findITerm A] connect $trunk([dict get $trunk_of_line $line])
            set feed_nets($line) [new_clock_net clknet_hub_${line}_feed]
            [$feed findITerm Y] connect $feed_nets($line)
            lappend trunk_nets $feed_nets($line)
        }
        [$hub findITerm A] connect $feed_nets($line)
    }
    set hub_net [new_clock_net clknet_hub_$key]
    [$hub findITerm Y] connect $hub_net
    lappend trunk_nets $hub_net
    foreach tap $members {
        lassign $tap x y group kind
        if {$kind eq "gate"} {
            set iterm [lindex $group 0 0]
            $iterm connect $hub_net

            puts [format "trunk: gate      on %-16s at (%7.1f, %7.1f) %s" $key $x $y [[$iterm getInst] getName]]
            incr index
            continue
        }
        set prefix [dict get {group clock_tap macro clock_macro_tap} $kind]
        set buffer [new_buffer ${prefix}_$index $x $y]
        [$buffer findITerm A] connect $hub_net
        set tap_net [new_clock_net clknet_[string range $prefix 6 end]_$index]
        [$buffer findITerm X] connect $tap_net
        foreach sink $group {
            [lindex $sink 0] connect $tap_net
        }
        switch $kind {
            group { lappend tree_nets [$tap_net getName] }
            macro { lappend tree_nets [$tap_net getName] }
        }
        puts [format "trunk: %-5s tap %2d on %-16s at (%7.1f, %7.1f) with %5d sinks" $kind $index $key $x $y [llength $group]]
        incr index
    }
}

global_connect

# The trunk keeps its cells, and its long nets get double width and
# spacing on met3 and met4, which halves their resistance and most of their
# coupling. The band lines, of up to 0.8 mm, keep the plain rule: their
# drivers see mostly capacitance, and held to met3 and met4 with the wide
# rule they made the band's taps 0.1 ns later (run 73).
create_ndr -name clock_trunk -width {met3:met4 *2} -spacing {met3:met4 *2}
foreach net $trunk_nets {
    if {![string match clknet_hub_band_* [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
    set_dont_touch [get_nets [$net getName]]
}
foreach inst [$block getInsts] {
    if {[regexp {^clock_(root|hub)_} [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
