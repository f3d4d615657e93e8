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
# The waiting count's three registers leave the clock tree and the placement with their cones, as do the gates
# that fed only the old NINTH step. The ECO stage lists each removal in its log (eco: removed NAME).
except = [
    "u_bins.u_arb.ninth_pend[0]$_DFF_PP0_", "u_bins.u_arb.ninth_pend[1]$_DFF_PP0_", "u_bins.u_arb.ninth_pend[2]$_DFF_PP0_",
    "_056744_", "_056745_", "_056746_", "_056748_", "_056749_", "_056750_", "_056751_", "_056752_", "_056753_",
    "_056754_", "_056755_", "_056756_", "_056757_", "_056758_", "_056759_", "_056760_", "_056761_", "_056762_",
    "_056763_", "_056764_", "_056765_", "_056766_", "_056767_", "_056768_", "_056769_", "_056770_", "_056771_",
    "_056772_", "_056773_", "_056774_", "_056775_", "_056776_", "_056777_", "_056778_", "_056779_", "_056780_",
    "_056781_", "_056782_", "_056783_", "_056784_", "_056785_", "_056786_", "_056787_", "_056788_", "_056789_",
    "_058823_", "_058824_", "_058825_", "_058826_", "_075891_", "_075892_", "_075893_", "_075894_", "_075895_",
    "_075897_", "_075899_", "_075900_", "_075901_", "_075902_", "_075903_", "_075904_", "_075905_", "_075906_",
    "_075907_", "_075908_", "_075909_", "_075910_", "_075911_", "_075912_", "_075913_", "_075914_", "_075915_",
    "_075916_", "_075917_", "_075918_", "_075919_", "_075920_", "_075921_", "_075922_", "_075923_", "_075924_",
    "_075925_", "_075926_", "_075927_", "_075928_", "_075929_", "_075930_", "_075931_", "_075932_", "_075933_",
    "_075934_", "_075935_", "_075936_", "_075937_", "_075938_", "_075939_", "rebuffer12007", "rebuffer12664", "rebuffer30899",
    "rebuffer30904", "rebuffer30905", "remap23922", "remap23923", "remap23996", "remap23997",
]
reason = "the NINTH correction removes the arbiter's waiting count of ninth-hit drops and the gates that only fed the old step"

# Bounds that the patch's cones justify (derived in the ECO's run record): no start cell moves or changes size,
# removals stay within the old cones, additions within the new cones and one repair cell for each of their nets,
# and rerouting within twice the nets that the stage touches.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 232

[[goal]]
figure = "cells_added"
max = 438

[[goal]]
figure = "nets_rerouted"
max = 1500
