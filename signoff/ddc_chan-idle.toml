include = "signoff/ddc_chan.toml"

# power from the end of the stream to the end of the run, every clock running
[power]
from_ns = "traffic_end_ns"
