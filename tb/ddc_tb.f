tb/ddc_ring_host.sv
tb/ddc_tb.sv
