include = "signoff/ddc_top.common.toml"

# The kit's extra DRC rules did not end within an hour on this 5.6 mm2 die in any run; the main deck runs in
# every run, and the extra rules are left out as the command does at a release of over 10,000 cells.
[decks]
extra_rules = false

# the 130 MHz grade of release 1.7
[[goal]]
figure = "period_ns"
max = 7.69

[[goal]]
figure = "bench_channel_msps"
min = 260.0

# release 1.5's power target: 5% below release 1.4's 93.88 mW on the workload (signoff-ninth-2)
[[goal]]
figure = "power_mw"
max = 89.2

# mutants of the mutant check that the events hide, planted by hand: the RTL's assertions fail the bench on
# them, though the mutant check runs its mutants without assertions
[[fault]]
name = "hist_word_every_read"
patch = "tests/faults/hist_word_every_read.patch"
fails = "bench"

[[fault]]
name = "bank_pair_as_single"
patch = "tests/faults/bank_pair_as_single.patch"
fails = "bench"

[[fault]]
name = "skid_oldest_other_bank"
patch = "tests/faults/skid_oldest_other_bank.patch"
fails = "bench"
