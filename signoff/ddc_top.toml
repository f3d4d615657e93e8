include = "signoff/ddc_top.common.toml"

# The kit's extra DRC rules did not end within an hour on this 5.6 mm2 die in any run; the main deck runs in
# every run, and the extra rules are left out as the command does at a release of over 10,000 cells.
[decks]
extra_rules = false

# release 1.5's power target: 5% below release 1.4's 93.88 mW on the workload (signoff-ninth-2)
[[goal]]
figure = "power_mw"
max = 89.2
