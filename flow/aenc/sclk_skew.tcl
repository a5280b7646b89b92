# Useful skew for the SPI inputs. spi_mosi and spi_csn arrive 45 ns into the
# 100 ns period, and in the shift mode the same registers need hold cells on
# those inputs, because clk reaches them late through the test clock mux. Delay
# cells on the mux's spi_sclk input clock the whole spi_sclk tree later in the
# functional mode alone, which gives the input paths room for their hold
# cells. spi_miso has 55 ns to spare and crossings to clk are bounded without
# clock latency, so nothing else pays for it.

set block [ord::get_db_block]
set mux [$block findInst u_core.u_sclk_mux.u_mux]
set pad [$block findInst u_pad_spi_sclk]
if {$mux eq "NULL" || $pad eq "NULL"} { error "no spi_sclk clock mux or pad" }

# The mux input that the pad drives, through any buffers
proc driven_by {iterm pad} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} { return 0 }
    if {$driver eq $pad} { return 1 }
    set inputs {}
    foreach other [$driver getITerms] {
      if {[$other isInputSignal]} { lappend inputs $other }
    }
    if {[llength $inputs] != 1} { return 0 }
    set iterm [lindex $inputs 0]
  }
  return 0
}

set input {}
foreach iterm [$mux getITerms] {
  if {[$iterm isInputSignal] && [driven_by $iterm $pad]} { lappend input $iterm }
}
if {[llength $input] != 1} { error "found [llength $input] mux inputs driven by the spi_sclk pad" }
set pin [get_pins [$mux getName]/[[[lindex $input 0] getMTerm] getName]]

lassign [$mux getLocation] x y
set dbu [$block getDbUnitsPerMicron]
for {set cell 0} {$cell < $::env(AENC_SCLK_DELAY_CELLS)} {incr cell} {
  insert_buffer -buffer_cell $::env(AENC_SCLK_DELAY_CELL) -load_pins $pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name sclk_delay -net_name sclk_delay
}
puts "spi_sclk: $::env(AENC_SCLK_DELAY_CELLS) $::env(AENC_SCLK_DELAY_CELL) ahead of [get_full_name $pin]"
