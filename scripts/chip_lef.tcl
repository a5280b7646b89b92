# LEF of the routed chip: its bond pad pins, and every layer that it uses
# closed over the whole die

foreach lef $::env(CHIP_LEFS) {
  read_lef $lef
}
read_def $::env(CHIP_DEF)

write_abstract_lef -bloat_occupied_layers $::env(CHIP_LEF)
