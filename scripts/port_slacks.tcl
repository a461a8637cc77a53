# =============================================================================
# port_slacks.tcl   Worst slack of each port group in one corner and mode
# =============================================================================

# One corner a session, with sign-off's parasitics of that corner. Setup is
# read at the slow corner and hold at the fast one by the caller.

read_liberty $::env(CELL_LIBERTY)
foreach liberty $::env(MACRO_LIBERTY) {
    read_liberty $liberty
}
set_cmd_units -time ns -capacitance pF

read_verilog $::env(NETLIST)
link_design  $::env(TOP)
read_spef    $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
sta::set_recovery_removal_checks_enabled 1

# Port groups of the integration notes, sections 6 and 9.2: name, direction,
# ports
set groups {
    desc_in       in  {desc_in_valid desc_in_data[*]}
    desc_in_ready out {desc_in_ready}
    rel_out_ready in  {rel_out_ready}
    rel_out       out {rel_out_valid rel_out_data[*]}
    tod           in  {tod[*]}
    cfg_in        in  {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}
    cfg_out       out {cfg_ack cfg_rdata[*]}
    resets        in  {rst_core_n rst_cfg_n}
    scan_in       in  {scan_in[*]}
    scan_out      out {scan_out[*]}
}

set report [open $::env(REPORT) w]
puts $report "view $::env(CORNER) $::env(MODE) side $::env(SIDE)"
foreach {name direction patterns} $groups {
    set ports [get_ports $patterns]
    if {[llength $ports] == 0} {
        error "port_slacks: no port matches group $name"
    }
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    set paths [find_timing_paths $side $ports -path_delay $::env(SIDE) -group_path_count 1 -endpoint_path_count 1 \
                   -sort_by_slack]
    if {[llength $paths] == 0} {
        puts $report [format "%-14s %3d ports  no timed path" $name [llength $ports]]
        continue
    }
    set path [lindex $paths 0]
    puts $report [format "%-14s %3d ports  slack %8.4f ns  from %s  to %s" $name [llength $ports] \
                      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                      [get_full_name [get_property $path endpoint]]]
}
close $report
