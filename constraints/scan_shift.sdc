# ==========================================================================
# scan_shift.sdc
# Scan shift mode constraints of bagan_rcm
# ==========================================================================

source /opt/signoff/sdc.tcl

# ==========================================================================
# Clocks
# ==========================================================================

# The tester shifts both domains at 25 MHz.
set core_period 40.0
set ring_period 40.0

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ==========================================================================
# Mode
# ==========================================================================

# Shift holds both test inputs high: every clock gate is open, the scan
# flops take their scan inputs, the resets bypass their synchronizers and
# the table memories stay disabled.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# ==========================================================================
# Drivers, loads and derates
# ==========================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ==========================================================================
# clk interfaces
# ==========================================================================

set core_outside [at_mean_arrival clk]

# Strip and segment words (west and north)
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports {strip_* seg_*}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {strip_* seg_*}]

# Match words (east)
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports match_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports match_*]

# Scan chains 0 to 6 and the test inputs
set core_scan_inputs  [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_outside -max [expr {0.4 * $core_period}] $core_scan_inputs
set_input_delay  {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

# ==========================================================================
# ring_clk interfaces
# ==========================================================================

set ring_outside [at_mean_arrival ring_clk]

# Register ring (south)
set_input_delay  {*}$ring_outside -max [expr {0.4 * $ring_period}] [get_ports ring_in_*]
set_input_delay  {*}$ring_outside -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max [expr {0.4 * $ring_period}] [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_out_*]

# Scan chain 7
set_input_delay  {*}$ring_outside -max [expr {0.4 * $ring_period}] [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max [expr {0.4 * $ring_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[7]}]

# ==========================================================================
# Crossings between clk and ring_clk
# ==========================================================================

set core_registers [all_registers -clock clk]
set ring_registers [all_registers -clock ring_clk]

# The ring node's request toggle enters rcm_sync in clk, and the operation,
# address and data it holds are copied by the core only after the
# synchronized edge. The bound keeps the held fields settled two clk
# cycles ahead of the copy, and hold has no meaning between the clocks.
set_max_delay 8.0 -ignore_clock_latency -from $ring_registers -to $core_registers
set_false_path -hold -from $ring_registers -to $core_registers

# The reply toggle and its held read data cross back the same way, into
# rcm_sync in ring_clk and the node's reply frame.
set_max_delay 8.0 -ignore_clock_latency -from $core_registers -to $ring_registers
set_false_path -hold -from $core_registers -to $ring_registers

# ==========================================================================
# Asynchronous resets
# ==========================================================================

# Both resets reach the registers past their synchronizers in test mode
# and stay inactive while the chains shift. They keep the functional
# bound with a zero delay, so that they count as constrained, and no
# hold check.
set_input_delay {*}$core_outside 0.0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0.0 [get_ports ring_rst_n]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
