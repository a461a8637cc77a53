# =============================================================================
# b1_eco.tcl   B1 connections made on the B0 layout
# =============================================================================

set_thread_count $::env(THREADS)
read_db $::env(INPUT_DB)

set reports $::env(STAGE_DIR)
set block   [ord::get_db_block]
source $reports/b1_edits.tcl

foreach name $b1_new_nets {
    odb::dbNet_create $block $name
}

# Each pin leaves its B0 net, a spare's tie net among them, for its B1 net.
# Cells and nets marked dont_touch in B0 (the spares, their tie nets and
# the clock nets) lose the mark for the edit and get it back after it.
set held {}
foreach connection $b1_connections {
    lassign $connection inst_name pin net_name
    set inst [$block findInst $inst_name]
    set net  [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        error "b1: no $inst_name/$pin or net $net_name"
    }
    foreach object [list $inst $net [[$inst findITerm $pin] getNet]] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
}
foreach connection $b1_connections {
    lassign $connection inst_name pin net_name
    set iterm [[$block findInst $inst_name] findITerm $pin]
    $iterm disconnect
    $iterm connect [$block findNet $net_name]
}
foreach object $held {
    $object setDoNotTouch 1
}

# New nets and nets that lost a pin are routed again in full
foreach name $b1_changed_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "b1 connections [llength $b1_connections], nets new [llength $b1_new_nets], nets to route [llength $b1_changed_nets]"

write_def $reports/b1_patched.def
