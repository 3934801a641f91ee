# Functional mode of release 2.1 of ldl_preprocessor, the 1,080 MHz grade (ps, fF)

# Clocks
create_clock -name core_clk -period 925.926 [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

# Scan held off
# The clock gates stay under their functional enables and no flop takes scan data.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers drive the resets, not the raw reset pins.
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The RAM macros have a typical view only, so they carry 10% at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# Channel estimates
set est_inputs [get_ports {est_valid est_data[*] est_tone[*] est_antenna[*] est_streams[*]}]
set_input_delay {*}$core_outside -max 417 $est_inputs
set_input_delay {*}$core_outside -min 0 $est_inputs
set_output_delay {*}$core_outside -max 417 [get_ports est_ready]
set_output_delay {*}$core_outside -min 0 [get_ports est_ready]

# Factors
set fac_outputs [get_ports {fac_valid fac_data[*] fac_tone[*] fac_perm[*]}]
set_input_delay {*}$core_outside -max 469 [get_ports fac_ready]
set_input_delay {*}$core_outside -min 0 [get_ports fac_ready]
set_output_delay {*}$core_outside -max 469 $fac_outputs
set_output_delay {*}$core_outside -min 0 $fac_outputs

# Register interface
set ahb_inputs [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hwdata[*]}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp ahb_irq}]
set_input_delay {*}$fabric_outside -max 1250 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1250 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# Scan chains
# Chains 0 to 14 run on core_clk and chain 15 on fabric_clk. The ports carry nothing while
# scan_en is low, but they keep half a period each way so that the stitched chain ends stay timed.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 462.963 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 462.963 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fabric_outside -max 1250 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_outside -max 1250 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[15]}]

# Clock crossings
# The clocks are asynchronous, and every path between them ends in a synchronizer or in data
# that a handshake holds stable. Each is bounded by one core period so that a bus arrives well
# before its request has passed the two synchronizer stages.
set_max_delay -ignore_clock_latency 925.926 -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Same bound in the other direction, for the configuration handshake and the register reads.
set_max_delay -ignore_clock_latency 925.926 -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Raw resets
# core_rst_n is asynchronous and, with test_mode low, reaches only the clears of its reset
# synchronizers in both clock domains. Its path is bounded by one core period.
set_max_delay -ignore_clock_latency 925.926 -from [get_ports core_rst_n]
# Removal at the synchronizer is not checked, since the release is resynchronized.
set_false_path -hold -from [get_ports core_rst_n]
# fabric_rst_n, with test_mode low, clears its synchronizer and the register port's hold flop,
# whose output is ahb_hreadyout. Its bound of one fabric period covers the recovery time of both
# and the rise of ahb_hreadyout when the reset is asserted.
set_max_delay -ignore_clock_latency 2500 -from [get_ports fabric_rst_n]
# Removal is not checked. The synchronizer resynchronizes the release, and a release inside the
# hold flop's window only decides whether that edge counts as one in reset, with a whole cycle
# for the flop to settle before the bus samples ahb_hreadyout.
set_false_path -hold -from [get_ports fabric_rst_n]
