# Board load and on-chip variation, shared by every mode

# Board drivers, clocks included
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# 10 pF board load on every output (library unit pF)
set_load 10.0 [all_outputs]

# 5% OCV on cells and nets, clock and data alike
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
