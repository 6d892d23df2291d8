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

# The kit's rules are nominal only, and sign-off takes 1.12 times their
# capacitance at the slow corner and 0.88 times at the fast one. The
# repair stage reads the same, since at nominal capacitance it passed a
# path that sign-off read 0.13 ns short and a port buffer 16 fF over its
# load limit. Each factor applies to the extracted values.
foreach {corner factor} {slow 1.12 fast 0.88} {
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
    write_spef $flow_dir/${stage}_$corner.spef
    puts "parasitics $flow_dir/${stage}_$corner.spef"
}
