# Chip, functional mode

set period 11.764

# Core clock
create_clock -name clk -period $period [get_ports clk]

# TDM bit clock and SPI clock, both asynchronous to clk
create_clock -name tdm_bclk -period 81.38 [get_ports tdm_bclk]
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]

# Forwarded output clock, clk / 4 on its own port
create_generated_clock -name out_clk -source [get_ports clk] -divide_by 4 [get_ports out_clk]

set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Test mode is off in use: the test clock muxes pass tdm_bclk and spi_sclk,
# the reset synchronizers are in the path and scan_out is held low
set_case_analysis 0 [get_ports test_mode]

# Scan enable and scan inputs are held low in use; shift is timed in its own
# mode, where they carry the chains
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_in[*]}]

# The SRAMs' read data pins carry a limit in the wrong unit in the kit's
# Liberty; they are held to the 0.064 pF at which its tables end
set srams [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*" *]
set_max_capacitance 0.064 [get_pins -of_objects $srams -filter "direction == output"]

# Slew on clk's tree: 1.0 ns, inside the cells' characterized range (0.019
# to 2.507 ns, table points at 0.641 and 1.263 ns) and under a tenth of the
# clk period. Data nets keep the cells' own limits. A limit of 1.263 ns on
# them, tried once each region had its own reset stage, made the junction of
# the west channel and the west corridor unroutable (runs/resets.rst).
set_max_transition 1.0 -clock_path [get_clocks clk]

# Board drivers and 10 pF loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# The chip's ports are pads, so their budgets count from each clock's edge
# at its own pin, not from the registers' mean arrival behind the tree

# TDM inputs, valid from 33 ns after the rising bit clock
set bclk_registers [list -clock tdm_bclk]
set_input_delay {*}$bclk_registers -max 33.0 [get_ports {tdm_fsync tdm_data[*]}]
set_input_delay {*}$bclk_registers -min 0.0 [get_ports {tdm_fsync tdm_data[*]}]

# SPI inputs change after the falling edge and are valid 45 ns after it.
# spi_csn reaches the shifter's resets and the armed flag's set pin only, so
# these delays time it there as recovery and removal against spi_sclk.
set sclk_registers [list -clock spi_sclk]
set_input_delay {*}$sclk_registers -clock_fall -max 45.0 [get_ports {spi_csn spi_mosi}]
set_input_delay {*}$sclk_registers -clock_fall -min 0.0 [get_ports {spi_csn spi_mosi}]

# spi_miso changes after the rising edge and is valid 45 ns before the next
set_output_delay {*}$sclk_registers -max 45.0 [get_ports spi_miso]
set_output_delay {*}$sclk_registers -min 0.0 [get_ports spi_miso]

# Output port, valid 23.5 ns before each rising out_clk and held to it. The
# data count from the forwarded clock's own pin.
set_output_delay -clock out_clk -max 23.5 [get_ports {out_valid out_sync out_last out_data[*]}]
set_output_delay -clock out_clk -min 0.0 [get_ports {out_valid out_sync out_last out_data[*]}]

# The port registers change only in the clk cycle after out_clk rises, through
# an enable that timing cannot see. They launch three clk periods before the
# next rising out_clk, and the hold check stays at the capturing edge.
set_multicycle_path -setup 3 -start -from [get_clocks clk] -to [get_clocks out_clk]
set_multicycle_path -hold 2 -start -from [get_clocks clk] -to [get_clocks out_clk]

# rst_n, irq and err are asynchronous at the board. Each is bounded inside to
# one clk period, and no hold check applies to it. The zero output delay only
# names the clock of irq and err; the bound is what times them.
set clk_registers [list -clock clk]
set_output_delay {*}$clk_registers 0.0 [get_ports {irq err}]
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $period -ignore_clock_latency -to [get_ports {irq err}]
set_false_path -hold -to [get_ports {irq err}]

# TDM slot hand-over: a toggle through two flip-flops and 96 data bits held
# until acknowledged, so the data path is bounded to one clk period and hold
# does not apply
set_max_delay $period -ignore_clock_latency -from [get_clocks tdm_bclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tdm_bclk] -to [get_clocks clk]

# Slot acknowledge and the receiver's reset, back through two flip-flops
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tdm_bclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tdm_bclk]

# SPI words to clk: a toggle through two flip-flops, address and data held
set_max_delay $period -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]

# Read data to the shifter, held a byte ahead of use, and rst_sys_n at the
# request registers and the armed flag
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]
