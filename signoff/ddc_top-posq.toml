# Release 1.6.1's top: the position queue keeps a push that a pop of the same cycle makes room for, as a functional
# ECO on release 1.6's routed top
include = "signoff/ddc_top.checks.toml"
name = "ddc_top-posq"
design = "designs/ddc_top-posq.json"

[vars]
eco = "build/ddc_top-posq"

# the reference netlist from the patched sources, and the layout of the metal-only stage
[files]
synth = "$eco/synth.v"
def = "build/ddc_top/6_2_posq.def"
gds = "build/ddc_top/6_2_posq.gds"

# as in the top's own configuration
[decks]
extra_rules = false

# The change is made with spare gates on the lower metals, so the cells and the upper layers stay as routed.
[frozen]
start = "build/ddc_top/6_1_eco.def"
keep = ["base_layers", "pins", "outline", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
