# =============================================================================
# scan_swap.tcl   Flops replaced by their muxed-D scan twins
# =============================================================================

source [file dirname [info script]]/setup.tcl
open_stage

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Each flop is rebuilt under its own name on the scan master with the same
# drive, since the scan master has two more pins and cannot be swapped in
# place. Scan data stays open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(df[xrs]tp_[124])$} $master_name -> flop]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__s$flop] $name]
    foreach {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops replaced"

# Flops left without a scan twin would break the chains
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__(df|edf|dl[xr])} $master_name]} {
        error "scan swap: [$inst getName] ($master_name) has no scan twin"
    }
}

global_connect
save_stage scan
