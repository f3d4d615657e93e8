include = "signoff/ddc_top.toml"

# power from the end of the stream to the end of the run, every clock running; each partition counts with its
# own power in the same window (ddc_chan-idle, power-10)
[power]
from_ns = "traffic_end_ns"
macro_mw.ddc_chan = 2.5005
