# The kit's extra DRC rules on the changed top, which its main configuration leaves out: run alone with --only drc.
include = "signoff/ddc_top.checks.toml"
name = "ddc_top-ninth"
design = "designs/ddc_top-ninth.json"

[files]
synth = "build/ddc_top-ninth/synth.v"
def = "build/ddc_top-ninth/6_2_ninth.def"
gds = "build/ddc_top-ninth/final.gds"
