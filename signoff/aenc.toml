# Chip level: files, modes and the cases that follow the implementation

include = "signoff/aenc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/aenc/aenc_chip.v"
def = "build/aenc/final.def"
gds = "build/aenc/final.gds"

# The cells' views, with the pad ring's, which a layout read from DEF needs
[platform]
lef = [
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]

# Kit SRAMs: window strips, band store and output buffer, tables, transform
# store
[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Quantizer partition, from its own build
[[macro]]
name = "aenc_quant"
lef = "build/quant/abstract/aenc_quant.lef"
gds = "build/quant/final.gds"
lib = { slow = "build/quant/abstract/aenc_quant_slow.lib", typical = "build/quant/abstract/aenc_quant_typ.lib", fast = "build/quant/abstract/aenc_quant_fast.lib" }

# Modes
[[mode]]
name = "func"
sdc = ["constraints/aenc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aenc_shift.sdc"]

# Pad cells
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Pins whose Liberty limit no cell or board meets
[[timing.macro_pin]]
name = ["*/A_DOUT*"]
reason = "the kit's Liberty gives A_DOUT a max_capacitance of 6.4e-14 where pF is meant; the delay tables end at 0.064 pF, which the SDC sets"

[[timing.macro_pin]]
name = ["u_pad_out_*/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_err/pad", "u_pad_scan_out_*/pad"]
reason = "output pads drive the 10 pF board load, above their Liberty limits; their tables reach it"

# Scan
[[inserted]]
hold = { scan_en = 0, "u_core.u_quant/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement between each scan_in pad and the partition's chain, so the partition's scan inputs take the top's last flip-flop instead of the pad; scan_out is test_mode AND the partition's scan_out, which its RTL ties low"

# Crossings. In test mode clk reaches every domain through the test clock
# muxes and rst_n every reset through the bypass muxes, so these hold in
# functional mode only.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n asserts at once and is released through a reset synchronizer on clk (u_rst_clk) and one on the TDM bit clock (u_rst_rx)"

[[crossing]]
scheme = "reset"
from = ["u_core.u_resets.u_link.u_flop"]
modes = ["func"]
reason = "the soft reset bits reach the bit clock domain only through the receiver's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_tdm_rx.req_q", "u_core.u_window.ack_q"]
modes = ["func"]
reason = "TDM slot handshake: request and acknowledge toggles, two flip-flops each way"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_tdm_rx.locked_q", "u_core.u_tdm_rx.error_q"]
modes = ["func"]
reason = "receiver lock level and sync error toggle, two flip-flops into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.req_toggle_q"]
modes = ["func"]
reason = "SPI word request toggle, two flip-flops into clk"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_tdm_rx.data_q", "u_core.u_tdm_rx.index_q"]
modes = ["func"]
reason = "slot samples and index are held from the request toggle until the acknowledge, and read only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.req_write_q", "u_core.u_spi.req_addr_q", "u_core.u_spi.req_data_q"]
modes = ["func"]
reason = "SPI request address, data and direction are held from the toggle until the next word, and read only after the synchronized toggle"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi.rd_hold_q"]
to = ["u_core.u_spi.out_q"]
modes = ["func"]
reason = "read data is written on clk within the dummy byte, eight spi_sclk periods before the shifter loads it as the word starts"

[[crossing]]
scheme = "other"
from = ["u_core.u_resets.u_sys_west.u_flop"]
to = ["u_core.u_spi.req_*", "u_core.u_spi.u_armed.u_flop"]
modes = ["func"]
reason = "the request registers load only on a complete word, which needs the armed flag that this reset clears, so their inputs equal their state when it is released; the armed flag holds its value and is released from reset while spi_csn sets it or while sclk is still within a cut transfer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode rst_n passes the bypass muxes straight to every reset and is timed at the pins as an input of clk"
