create_clock -name clk -period 1052 [get_ports clk]

# functional mode: test logic off. scan_en stays free so that the shift paths are timed for hold
set_case_analysis 0 [get_ports test_mode]

source constraints/mlse_common.sdc

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# spine inputs: dispatch, table writes, reset and test
set spine_inputs [get_ports {dsp_* cfg_* rst_n scan_en scan_in*}]
set_input_delay {*}$core -max 632 $spine_inputs
set_input_delay {*}$core -min 0 $spine_inputs

# spine outputs: results and scan
set spine_outputs [get_ports {res_* scan_out*}]
set_output_delay {*}$core -max 632 $spine_outputs
set_output_delay {*}$core -min 0 $spine_outputs

# transmit bus: registered beside the west edge, so the crossing is inside the tile
set_input_delay {*}$core -max 842 [get_ports txb_in*]
set_input_delay {*}$core -min 0 [get_ports txb_in*]
set_output_delay {*}$core -max 263 [get_ports txb_out*]
set_output_delay {*}$core -min 0 [get_ports txb_out*]
