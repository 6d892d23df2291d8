# ==========================================================================
# finish.tcl
# Filler cells, final database, GDS and layout picture
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

# The routed database after its repair on extracted parasitics
set ::clock_tree_built 1
load_stage [setting FLOW_ROUTED_STAGE 6_eco]
set_propagated_clock [all_clocks]

# ==========================================================================
# Filler cells
# ==========================================================================

# Decap cells break Metal1 rule M1.b on this kit, so the rows take plain
# filler cells only.
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $filler_cells
check_placement -verbose
global_connect

# ==========================================================================
# Final database, DEF and netlist
# ==========================================================================

write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells $filler_cells $flow_dir/final.v
puts "final database $flow_dir/final.odb"

# ==========================================================================
# GDS
# ==========================================================================

# KLayout finds the LEF files relative to the DEF's folder, so the layer
# technology is written there with relative paths. A DEF streamed with the
# platform's own copy loses its vias with only a warning.
set stdcell_gds $platform_dir/gds/sg13g2_stdcell.gds
set sram_gds    $sram_views/gds/$sram_name.gds
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform_dir/sg13g2.lyt \
    --output $flow_dir/klayout.lyt \
    --lef-files {*}$lef_files \
    --reference-dir $flow_dir \
    --map-files $platform_dir/sg13g2.map

# The memory's GDS holds empty placeholder cells, which the merge may skip.
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
exec klayout -zz \
    -rd design_name=bagan_rcm \
    -rd in_def=$flow_dir/final.def \
    -rd in_files=[list $stdcell_gds $sram_gds] \
    -rd seal_file= \
    -rd out_file=$flow_dir/final.gds \
    -rd tech_file=$flow_dir/klayout.lyt \
    -rd layer_map=$platform_dir/sg13g2.map \
    -r $::env(FLOW_HOME)/util/def2stream.py >& $flow_dir/gds.log
puts "final layout $flow_dir/final.gds"

# ==========================================================================
# Picture
# ==========================================================================

exec klayout -zz -r $project_root/flow/layout_image.py \
    -rd def_file=$flow_dir/final.def \
    -rd lef_files=[join $lef_files ,] \
    -rd out=$flow_dir/final.png >& $flow_dir/picture.log

# ==========================================================================
# Routed timing
# ==========================================================================

# Extraction comes after every write, since it drops the router's patches.
# Its values reached the timer at one corner only, which read 0.69 ns of
# false hold misses at the other, so they go through a SPEF for each.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/final.spef
}
report_stage final
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $report_dir/final_electrical.rpt
report_design_area
