# Chip, scan shift

set period 50.0

# Shift clock. In test mode it also drives the TDM and SPI domains through
# the test clock muxes.
create_clock -name clk -period $period [get_ports clk]

# The front-end clocks stay defined but reach no register in test mode
create_clock -name tdm_bclk -period 81.38 [get_ports tdm_bclk]
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]

# Forwarded output clock
create_generated_clock -name out_clk -source [get_ports clk] -divide_by 4 [get_ports out_clk]

set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Test mode: clk at every clock root, rst_n straight to every reset, and the
# chains on scan_out
set_case_analysis 1 [get_ports test_mode]

# Scan enable held high for the whole shift
set_case_analysis 1 [get_ports scan_en]

# The SRAMs' read data pins carry a limit in the wrong unit in the kit's
# Liberty; they are held to the 0.064 pF at which its tables end
set srams [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*" *]
set_max_capacitance 0.064 [get_pins -of_objects $srams -filter "direction == output"]

# Slew on clk's tree: the functional mode's 1.0 ns, for the same reason
# (constraints/aenc_func.sdc)
set_max_transition 1.0 -clock_path [get_clocks clk]

# Tester drivers and 10 pF loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Every pin gets 20% of the shift period at the tester, counted from clk's
# edge at its pin, since the ports are pads
set clk_registers [list -clock clk]
set tester [expr {0.2 * $period}]
set inputs [get_ports {rst_n tdm_fsync tdm_data[*] spi_csn spi_mosi scan_in[*]}]
set outputs [get_ports {out_valid out_sync out_last out_data[*] spi_miso irq err scan_out[*]}]
set_input_delay {*}$clk_registers -max $tester $inputs
set_input_delay {*}$clk_registers -min 0.0 $inputs
set_output_delay {*}$clk_registers -max $tester $outputs
set_output_delay {*}$clk_registers -min 0.0 $outputs
