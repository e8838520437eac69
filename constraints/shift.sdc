# halite_fcmp, scan shift mode

# Grade
# The 160 MHz grade bounds the crossings at 6.0 ns in this mode too, and sets the bound in the environment.
set crossing_bound [expr {[info exists ::env(CROSSING_BOUND_NS)] ? $::env(CROSSING_BOUND_NS) : 7.0}]

# Clocks
# The tester drives both clock ports at 25 MHz while it shifts the chains.
create_clock -name clk_pix -period 40.0 [get_ports clk_pix]
set_clock_uncertainty -setup 1.2 [get_clocks clk_pix]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pix]

create_clock -name clk_fab -period 40.0 [get_ports clk_fab]
set_clock_uncertainty -setup 1.2 [get_clocks clk_fab]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fab]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan on
# Shift holds scan_mode and scan_en high: flops take SCD, clock gates are open, resets are bypassed.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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

# Scan chains
# Chains 0 to 6 shift on clk_pix and chain 7 on clk_fab; the tester allows a quarter period each way.
set_input_delay {*}$pix -max 10.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$pix -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$pix -max 10.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$pix -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$fab -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$fab -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fab -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fab -min 0.0 [get_ports {scan_out[7]}]

# Functional ports, clk_pix
# Their flops shift in this mode, but the D paths stay in the timer, so the tester holds every
# functional input and samples every output with the scan budget.
set pix_in [get_ports {s_pix_tdata[*] s_pix_tvalid s_pix_tlast m_code_tready ftu_frame_start ftu_frame_number[*]}]
set pix_out [get_ports {s_pix_tready m_code_tdata[*] m_code_tvalid m_code_tlast}]
set_input_delay {*}$pix -max 10.0 $pix_in
set_input_delay {*}$pix -min 0.0 $pix_in
set_output_delay {*}$pix -max 10.0 $pix_out
set_output_delay {*}$pix -min 0.0 $pix_out

# Functional ports, clk_fab
set fab_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set fab_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fab -max 10.0 $fab_in
set_input_delay {*}$fab -min 0.0 $fab_in
set_output_delay {*}$fab -max 10.0 $fab_out
set_output_delay {*}$fab -min 0.0 $fab_out

# Resets
# Each reset still reaches the other domain's synchronizer, whose 7.0 ns bound (6.0 ns in the grade) counts the outside
# delay, so they keep the reset controller's 2.9 ns.
set_input_delay {*}$pix -max 2.9 [get_ports rst_pix_n]
set_input_delay {*}$pix -min 0.0 [get_ports rst_pix_n]
set_input_delay {*}$fab -max 2.9 [get_ports rst_fab_n]
set_input_delay {*}$fab -min 0.0 [get_ports rst_fab_n]

# Crossings between clk_pix and clk_fab
# The two clock ports are still driven independently, and the functional D paths between the
# domains stay in the timer, so we keep the functional mode's bound on them.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_fab]
# Same bound for the fabric-to-pixel direction
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_pix]
# No hold relation between the independently driven clocks
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_fab]
# Same for hold from clk_fab into clk_pix
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_pix]
