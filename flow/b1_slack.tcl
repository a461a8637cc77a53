# =============================================================================
# b1_slack.tcl   B0 slack at the inputs of the changed registers' last gates
# =============================================================================

# Each changed bit's term is merged at the input of its last gate that
# leaves the most setup slack, so B0's timing on the kit's extraction is
# read first
source [file dirname [info script]]/setup.tcl

set ::clock_tree_built 1
open_stage
read_spef -corner slow $::env(B0_DIR)/slow.spef
read_spef -corner fast $::env(B0_DIR)/fast.spef

set stream [open $::env(STAGE_DIR)/b1_slack.txt w]
foreach register $::env(MERGE_REGISTERS) {
    set flop [get_cells "[string map {[ \\[ ] \\]} $register]\$*"]
    set data [get_pins -of_objects $flop -filter "lib_pin_name == D"]
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $data] -filter "direction == output"]]
    foreach pin [get_pins -of_objects $driver -filter "direction == input"] {
        puts $stream [format "%-28s %-12s %-6s %8.3f %8.3f" $register [get_full_name $driver] \
            [get_property $pin lib_pin_name] [get_property $pin slack_max] [get_property $pin slack_min]]
    }
}
close $stream
