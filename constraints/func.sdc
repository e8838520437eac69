# halite_fcmp, functional mode

# Grade
# The 160 MHz grade sets the pixel clock's period and the crossings' bound in the environment. Uncertainty
# and port budgets stay in ns, since jitter and the neighbours' delays don't shrink with the period.
set pix_period [expr {[info exists ::env(PIX_PERIOD_NS)] ? $::env(PIX_PERIOD_NS) : 7.142}]
set crossing_bound [expr {[info exists ::env(CROSSING_BOUND_NS)] ? $::env(CROSSING_BOUND_NS) : 7.0}]

# Clocks
create_clock -name clk_pix -period $pix_period [get_ports clk_pix]
set_clock_uncertainty -setup 0.21 [get_clocks clk_pix]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pix]

create_clock -name clk_fab -period 20.0 [get_ports clk_fab]
set_clock_uncertainty -setup 0.6 [get_clocks clk_fab]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fab]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan off
# Functional mode holds the scan controls low: flops take D and clock gates follow their enables.
# The flow's repair steps set flow_scan_free to leave them switching, so that scan_en's net and the
# shift paths are buffered and repaired too.
if {![info exists ::flow_scan_free]} {
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set pix [at_mean_arrival clk_pix]
set fab [at_mean_arrival clk_fab]

# Pixel input, clk_pix
set pixel_in [get_ports {s_pix_tdata[*] s_pix_tvalid s_pix_tlast}]
set_input_delay {*}$pix -max 2.9 $pixel_in
set_input_delay {*}$pix -min 0.0 $pixel_in
set_output_delay {*}$pix -max 2.9 [get_ports s_pix_tready]
set_output_delay {*}$pix -min 0.0 [get_ports s_pix_tready]

# Frame timing, clk_pix
set frame_in [get_ports {ftu_frame_start ftu_frame_number[*]}]
set_input_delay {*}$pix -max 2.5 $frame_in
set_input_delay {*}$pix -min 0.0 $frame_in

# Coded output, clk_pix
set code_out [get_ports {m_code_tdata[*] m_code_tvalid m_code_tlast}]
set_output_delay {*}$pix -max 3.6 $code_out
set_output_delay {*}$pix -min 0.0 $code_out
set_input_delay {*}$pix -max 3.6 [get_ports m_code_tready]
set_input_delay {*}$pix -min 0.0 [get_ports m_code_tready]

# Pixel reset, clk_pix
# The reset controller releases rst_pix_n on a clk_pix edge, so recovery and removal are timed
# against it like a pixel-stream input.
set_input_delay {*}$pix -max 2.9 [get_ports rst_pix_n]
set_input_delay {*}$pix -min 0.0 [get_ports rst_pix_n]

# AHB-Lite, clk_fab
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fab -max 9.0 $ahb_in
set_input_delay {*}$fab -min 0.0 $ahb_in
set_output_delay {*}$fab -max 9.0 $ahb_out
set_output_delay {*}$fab -min 0.0 $ahb_out

# Fabric reset, clk_fab
# rst_fab_n is released on a clk_fab edge, as AHB-Lite requires of HRESETn. Its copy into the pixel
# domain is bounded by the crossing's 7.0 ns (6.0 ns in the grade), which counts the outside delay too, so the reset
# controller's budget of 2.9 ns applies here as it does to rst_pix_n.
set_input_delay {*}$fab -max 2.9 [get_ports rst_fab_n]
set_input_delay {*}$fab -min 0.0 [get_ports rst_fab_n]

# Scan ports
# They carry nothing in this mode, but scan_in still reaches the first SCD of each chain and
# scan_out still follows the last flop, so they get the pixel-stream budget on their chain's clock.
set pix_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set pix_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$pix -max 2.9 $pix_scan_in
set_input_delay {*}$pix -min 0.0 $pix_scan_in
set_output_delay {*}$pix -max 2.9 $pix_scan_out
set_output_delay {*}$pix -min 0.0 $pix_scan_out
set_input_delay {*}$fab -max 2.9 [get_ports {scan_in[7]}]
set_input_delay {*}$fab -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fab -max 2.9 [get_ports {scan_out[7]}]
set_output_delay {*}$fab -min 0.0 [get_ports {scan_out[7]}]

# Crossings between clk_pix and clk_fab
# The clocks are asynchronous. Every crossing ends on a cdc_sync first stage or on a register that a
# synchronized toggle qualifies, so we bound the wire and logic between the clocks to 7.0 ns (6.0 ns in
# the grade) instead of timing it against either clock.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_fab]
# Same bound for the fabric-to-pixel direction (ENABLE, the toggles' acknowledges)
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_pix]
# Hold between asynchronous clocks has no meaning; the synchronizers take any arrival
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_fab]
# Same for hold from clk_fab into clk_pix
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_pix]
