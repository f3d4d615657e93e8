include = "signoff/ddc_top.toml"

# power in the workload's active window alone, for the power record; each partition counts with its own power
# in the same window (ddc_chan-active, power-9), not with its whole run
[power]
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
macro_mw.ddc_chan = 20.0750
