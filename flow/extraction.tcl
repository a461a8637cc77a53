# =============================================================================
# extraction.tcl   Kit extraction of a routed DEF at both corners
# =============================================================================

# The layout tool's own extractor reads the long clock nets with about half
# of sign-off's coupling even with the kit's rules (run 44), so every routed
# layout of the flow is extracted here, with sign-off's engine, rules and
# cut resistances
set_thread_count $::env(THREADS)

foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
}
read_def $::env(VIEW_DEF)

# The kit's cut resistances, in ohms, which the platform's values undercut
# on via3 and via4
foreach {via ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $via] setResistance $ohms
}

# Maximum RC for the slow corner, minimum RC for the fast one
define_process_corner -ext_model_index 0 X
set corners [expr {[info exists ::env(EXTRACT_CORNERS)] ? $::env(EXTRACT_CORNERS) : {slow fast}}]
foreach {corner rules} {slow max fast min} {
    if {$corner ni $corners} {
        continue
    }
    extract_parasitics -ext_model_file $::env(KIT_RULES).$rules.calibre
    write_spef $::env(VIEW_DIR)/$corner.spef
}
