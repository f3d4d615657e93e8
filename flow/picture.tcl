set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob -nocomplain $sram_dir/lef/*.lef] {
    read_lef $lef
}
foreach lef $::env(EXTRA_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

save_image -resolution $::env(RESOLUTION) $::env(IMAGE)
