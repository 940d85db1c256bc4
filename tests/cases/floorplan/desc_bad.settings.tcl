set utilization 0.60
set macro_halo 1.0
set min_layer M2
set max_layer M6
set scan_chains 8
set async_inputs {}
