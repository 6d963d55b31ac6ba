# ============================================================================
# hydrangea_acq.shift.sdc
# Top-level constraints, scan shift mode
# ============================================================================

set shift_period 40.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Both clock ports come from one tester timing, in phase, so the two clocks
# are timed together and the chain hops between their segments are checked.
create_clock -name clk  -period $shift_period -waveform [list 0.0 [expr {$shift_period / 2}]] [get_ports clk]
create_clock -name hclk -period $shift_period -waveform [list 0.0 [expr {$shift_period / 2}]] [get_ports hclk]

set_clock_uncertainty -setup 1.200 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  0.050 [get_clocks {clk hclk}]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode selects the scan input of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Shift mode hands every reset straight to rst_n, bypassing the synchronizers.
set_case_analysis 1 [get_ports test_mode]
# The tester holds the engine reset released while it shifts.
set_case_analysis 1 [get_ports rst_n]
# The tester holds the AHB reset released while it shifts.
set_case_analysis 1 [get_ports hresetn]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Tester timing
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set clk_reference  [at_mean_arrival clk]
set hclk_reference [at_mean_arrival hclk]

# scan chains
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$clk_reference -max [expr {0.50 * $shift_period}] $scan_inputs
set_input_delay  {*}$clk_reference -min 0.0                            $scan_inputs
set_output_delay {*}$clk_reference -max [expr {0.50 * $shift_period}] $scan_outputs
set_output_delay {*}$clk_reference -min 0.0                            $scan_outputs

# functional ports on clk, driven and strobed by the same tester timing
set clk_inputs  [get_ports {smp_valid[*] smp_chan[*] smp_i[*] smp_q[*] dmd_unlocked[*] res_ready}]
set clk_outputs [get_ports {res_valid res_last res_data[*]}]
set_input_delay  {*}$clk_reference -max [expr {0.50 * $shift_period}] $clk_inputs
set_input_delay  {*}$clk_reference -min 0.0                            $clk_inputs
set_output_delay {*}$clk_reference -max [expr {0.50 * $shift_period}] $clk_outputs
set_output_delay {*}$clk_reference -min 0.0                            $clk_outputs

# functional ports on hclk
set hclk_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set hclk_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay  {*}$hclk_reference -max [expr {0.50 * $shift_period}] $hclk_inputs
set_input_delay  {*}$hclk_reference -min 0.0                            $hclk_inputs
set_output_delay {*}$hclk_reference -max [expr {0.50 * $shift_period}] $hclk_outputs
set_output_delay {*}$hclk_reference -min 0.0                            $hclk_outputs

# ----------------------------------------------------------------------------
# Functional data between clk and hclk
# ----------------------------------------------------------------------------
# While the chains shift, scan_en selects every scan flop's scan input, so no
# flop takes its D pin, and the functional paths between the clk and hclk
# registers carry nothing. Their hold is cut at the flops' D pins; the chain
# hops between the two trees end on scan inputs, lockup latches and partition
# pins, and keep their checks.
set clk_data_pins  [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "lib_pin_name == D"]
set hclk_data_pins [get_pins -of_objects [all_registers -clock hclk -edge_triggered] -filter "lib_pin_name == D"]
# Hold from hclk into the D pins of clk flops, which shift mode does not take.
set_false_path -hold -from [get_clocks hclk] -to $clk_data_pins
# Hold from clk into the D pins of hclk flops, which shift mode does not take.
set_false_path -hold -from [get_clocks clk] -to $hclk_data_pins
