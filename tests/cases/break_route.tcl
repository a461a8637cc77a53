# =============================================================================
# break_route.tcl   Routed database with planted faults
# =============================================================================

read_db $::env(INPUT_DB)

set block [ord::get_db_block]

# Release valid port net without wires
set port_net [$block findNet rel_out_valid]
odb::dbWire_destroy [$port_net getWire]
puts "fault wires removed from net [$port_net getName]"

# Its driver loses the power pin
foreach iterm [$port_net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
    }
}
foreach iterm [$driver getITerms] {
    if {[[$iterm getMTerm] getName] eq "VPWR"} {
        $iterm disconnect
    }
}
puts "fault VPWR disconnected on [$driver getName]"

# Link memory half a site east and no longer fixed
set link [$block findInst u_link.u_macro]
set origin [$link getLocation]
$link setPlacementStatus PLACED
$link setLocation [expr {[lindex $origin 0] + 230}] [lindex $origin 1]
puts "fault [$link getName] moved by 0.23 um and placed"

# Flow memory mirrored about the wrong axis
set flow [$block findInst u_flow.u_macro]
set status [$flow getPlacementStatus]
$flow setPlacementStatus PLACED
$flow setOrient MY
$flow setPlacementStatus $status
puts "fault [$flow getName] in orientation MY"

write_db $::env(OUTPUT_DB)
