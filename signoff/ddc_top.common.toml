include = "signoff/ddc_top.checks.toml"
design = "designs/ddc_top.json"

[vars]
layout = "6_1_eco"                 # -D layout=3_place judges the placed database
top = "build/ddc_top"              # -D top=FOLDER judges a kept copy of the layout

[files]
synth = "$top/synth.v"
def = "$top/$layout.def"
gds = "$top/final.gds"
