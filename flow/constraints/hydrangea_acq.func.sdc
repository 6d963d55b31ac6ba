# ============================================================================
# hydrangea_acq.func.sdc
# Top-level constraints, functional mode
# ============================================================================

set clk_period  7.773
set hclk_period 10.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 0.233 [get_clocks clk]
set_clock_uncertainty -setup 0.300 [get_clocks hclk]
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
# Functional mode holds scan shift off in every flop and clock gate.
set_case_analysis 0 [get_ports scan_en]
# Functional mode releases the reset synchronizer bypasses.
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# clk interfaces
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]

# samples, north edge
set sample_inputs [get_ports {smp_valid[*] smp_chan[*] smp_i[*] smp_q[*]}]
set_input_delay {*}$clk_reference -max [expr {0.45 * $clk_period}] $sample_inputs
set_input_delay {*}$clk_reference -min 0.0                          $sample_inputs

# status vector, south edge
set status_inputs [get_ports {dmd_unlocked[*]}]
set_input_delay {*}$clk_reference -max [expr {0.50 * $clk_period}] $status_inputs
set_input_delay {*}$clk_reference -min 0.0                          $status_inputs

# hand-off, south edge
set handoff_inputs  [get_ports res_ready]
set handoff_outputs [get_ports {res_valid res_last res_data[*]}]
set_input_delay  {*}$clk_reference -max [expr {0.50 * $clk_period}] $handoff_inputs
set_input_delay  {*}$clk_reference -min 0.0                          $handoff_inputs
set_output_delay {*}$clk_reference -max [expr {0.50 * $clk_period}] $handoff_outputs
set_output_delay {*}$clk_reference -min 0.0                          $handoff_outputs

# scan ports, held in functional mode, timed as clk ports
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$clk_reference -max [expr {0.50 * $clk_period}] $scan_inputs
set_input_delay  {*}$clk_reference -min 0.0                          $scan_inputs
set_output_delay {*}$clk_reference -max [expr {0.50 * $clk_period}] $scan_outputs
set_output_delay {*}$clk_reference -min 0.0                          $scan_outputs

# ----------------------------------------------------------------------------
# hclk interfaces
# ----------------------------------------------------------------------------
set hclk_reference [at_mean_arrival hclk]

# AHB-Lite slave, west edge
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay  {*}$hclk_reference -max [expr {0.50 * $hclk_period}] $ahb_inputs
set_input_delay  {*}$hclk_reference -min 0.0                           $ahb_inputs
set_output_delay {*}$hclk_reference -max [expr {0.50 * $hclk_period}] $ahb_outputs
set_output_delay {*}$hclk_reference -min 0.0                           $ahb_outputs

# hresetn is released synchronously by the fabric, so recovery and removal
# are timed against hclk like an AHB input.
set_input_delay {*}$hclk_reference -max [expr {0.50 * $hclk_period}] [get_ports hresetn]
set_input_delay {*}$hclk_reference -min 0.0                           [get_ports hresetn]

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------
# rst_n is asserted asynchronously and released through the reset
# synchronizer, so its path into the synchronizer keeps a one-cycle bound
# instead of recovery and removal checks.
#
# Synthesis keeps a multiplexer instead of a clock gate for every enable
# behind a reset that an excepted or untimed port reaches, which takes in
# every register on the synchronized reset. For synthesis alone, rst_n and
# the bypass select test_mode are timed as clk inputs instead.
if {[info exists synthesis_times_resets]} {
  set_input_delay {*}$clk_reference -max 0.0 [get_ports {rst_n test_mode}]
  set_input_delay {*}$clk_reference -min 0.0 [get_ports {rst_n test_mode}]
} else {
  set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
  # Removal against an asynchronous release has no meaning; the bound above stays.
  set_false_path -hold -from [get_ports rst_n]
}

# ----------------------------------------------------------------------------
# Crossings between clk and hclk
# ----------------------------------------------------------------------------
# clk and hclk are asynchronous. Every path between them ends at a
# synchronizer's first stage or at a register that a synchronized handshake
# loads, so each keeps a bound of one clk period for settling.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Hold between asynchronous clocks has no fixed edge to check against.
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
# Hold between asynchronous clocks has no fixed edge to check against.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
