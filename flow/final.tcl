# =============================================================================
# final.tcl   Routed DEF and netlist of the final database
# =============================================================================

read_db       $::env(INPUT_DB)
write_def     $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)
