# Release 1.4's top: the NINTH correction as a functional ECO on release 1.3's routed top
include = "signoff/ddc_top.checks.toml"
name = "ddc_top-ninth"
design = "designs/ddc_top-ninth.json"

[vars]
eco = "build/ddc_top-ninth"

[files]
synth = "$eco/synth.v"
def = "$eco/6_2_ninth.def"
gds = "$eco/final.gds"

# as in the top's own configuration
[decks]
extra_rules = false

[frozen]
start = "build/ddc_top/6_1_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
