# ==========================================================================
# extract.tcl
# Parasitics of a routed stage database, in a session of its own
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

# Extraction drops the router's patches from the database in memory, so it
# runs in its own session and writes nothing but the SPEF. The rules and the
# cut resistances are the kit's, as the technology LEF gives them.
set stage [setting FLOW_EXTRACT_STAGE 6_route]

read_db $flow_dir/$stage.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $flow_dir/$stage.spef
puts "parasitics $flow_dir/$stage.spef"
