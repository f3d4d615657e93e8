include = "signoff/ddc_chan.toml"

# power in the workload's active window alone, for the power record
[power]
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
