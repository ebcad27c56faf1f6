create_clock -name clk -period 10000 [get_ports clk]

# scan shift: test logic on and every scan flip-flop shifting
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/mlse_common.sdc

source /opt/signoff/sdc.tcl
set test [at_mean_arrival clk]

# scan chains
set_input_delay {*}$test -max 6000 [get_ports scan_in*]
set_input_delay {*}$test -min 0 [get_ports scan_in*]
set_output_delay {*}$test -max 6000 [get_ports scan_out*]
set_output_delay {*}$test -min 0 [get_ports scan_out*]

# functional ports, idle in shift
set functional_inputs [get_ports {dsp_* cfg_* rst_n txb_in*}]
set_input_delay {*}$test -max 6000 $functional_inputs
set_input_delay {*}$test -min 0 $functional_inputs
set functional_outputs [get_ports {res_* txb_out*}]
set_output_delay {*}$test -max 6000 $functional_outputs
set_output_delay {*}$test -min 0 $functional_outputs
