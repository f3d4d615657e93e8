source flow/supplies.tcl

# cell rows and TopMetal1 straps, which are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width_tm1 -pitch $strap_pitch_tm1 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps across the SRAMs' upright Metal4 supply pins
define_pdn_grid -name sram -macro -cells $sram_macros -halo 0 -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $strap_width_m5 -pitch $strap_pitch_m5 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
