create_clock -name clk -period 10000 [get_ports clk]

# scan shift: test logic on, so the apb clock mux passes clk and every scan flip-flop shifts
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# pclk is held low by the tester in shift, where the apb registers run on clk
set_case_analysis 0 [get_ports pclk]

source constraints/mlse_common.sdc

source /opt/signoff/sdc.tcl
set test [at_mean_arrival clk]

# scan chains
set_input_delay {*}$test -max 4000 [get_ports scan_in*]
set_input_delay {*}$test -min 0 [get_ports scan_in*]
set_output_delay {*}$test -max 4000 [get_ports scan_out*]
set_output_delay {*}$test -min 0 [get_ports scan_out*]

# functional ports, idle in shift
set functional_inputs [get_ports {rst_n presetn smp_* txb_in* apb_addr* apb_sel apb_enable apb_write apb_wdata*}]
set_input_delay {*}$test -max 4000 $functional_inputs
set_input_delay {*}$test -min 0 $functional_inputs
set functional_outputs [get_ports {dec_* txb_out* apb_rdata* apb_ready apb_slverr}]
set_output_delay {*}$test -max 4000 $functional_outputs
set_output_delay {*}$test -min 0 $functional_outputs
