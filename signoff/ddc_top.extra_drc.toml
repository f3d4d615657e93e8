# The kit's extra DRC rules, which the main configuration leaves out: run alone with --only drc.
include = "signoff/ddc_top.common.toml"
name = "ddc_top"
