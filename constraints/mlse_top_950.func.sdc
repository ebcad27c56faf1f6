create_clock -name clk -period 1052 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# functional mode: test logic off, so the apb clock mux passes pclk. scan_en stays free so that the shift paths are timed for hold
set_case_analysis 0 [get_ports test_mode]

source constraints/mlse_common.sdc

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# samples and decisions
set_input_delay {*}$core -max 470 [get_ports smp_*]
set_input_delay {*}$core -min 0 [get_ports smp_*]
set_output_delay {*}$core -max 530 [get_ports dec_*]
set_output_delay {*}$core -min 0 [get_ports dec_*]

# transmit bus
set_input_delay {*}$core -max 650 [get_ports txb_in*]
set_input_delay {*}$core -min 0 [get_ports txb_in*]
set_output_delay {*}$core -max 590 [get_ports txb_out*]
set_output_delay {*}$core -min 0 [get_ports txb_out*]

# test ports, which reach the tiles across the spine
set test_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -max 235 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max 235 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# apb
set apb_inputs [get_ports {apb_addr* apb_sel apb_enable apb_write apb_wdata*}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr}]
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# both resets are asserted asynchronously and only reach the first stages of their reset synchronisers.
# the bound keeps the release within one core period of those stages
set async_resets [get_ports {rst_n presetn}]
set_max_delay 1052 -ignore_clock_latency -from $async_resets
set_false_path -hold -from $async_resets

# configuration and status cross between pclk and clk by request and acknowledge handshakes with two-stage synchronisers.
# the held words must settle within one core period, before the request has passed its synchroniser
set_max_delay 1052 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1052 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
