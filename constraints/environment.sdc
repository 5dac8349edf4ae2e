# Port environment and variation

# Drive and load at every port, clock included
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Memories have typical views only, so take 10% on every delay and every timing check of theirs. A check takes
# the factor of its own path side: setup the late one, hold the early one, so both are 1.10 (50 ps becomes 55 ps).
foreach memory {fakeram7_64x256 fakeregfile_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$memory]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$memory]
  set_timing_derate -late -cell_check 1.10 [get_lib_cells */$memory]
  set_timing_derate -early -cell_check 1.10 [get_lib_cells */$memory]
}
