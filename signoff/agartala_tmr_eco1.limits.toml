# Agartala-TMR limits from the specification, for the block after its first functional ECO

kind = "block"
kit = "asap7"

# Planned size, the requirement's figure of about 50,000 cells
cells = 50000

# 3% of each rail at 1.25 times peak power; static drop scales with the
# current, so the drop at the peak workload's own power must stay under 2.4%
[limits]
ir_drop_pct = 2.4

# Signal routing on M1-M7; M8 and M9 carry only the supply grid
[routing]
top_layer = "M7"

# Power and drop are read at SS like every other target; macro power is
# counted while active, since the macros have no characterized power
[power]
corner = "SS"
macro_mw.fakeram7_64x256 = 2.5
macro_mw.fakeregfile_128x64 = 1.2

# Core clock, 1.188 GHz, also used for at-speed capture
[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 0.842
uncertainty_ns = [0.008, 0.025]

# Scan shift at 200 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# Reference stream
[[timing.port]]
name = "ref_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# Reconstructed-edge stream
[[timing.port]]
name = "rec_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

# Command port
[[timing.port]]
name = "cmd_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# Result port
[[timing.port]]
name = "res_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Drive and load at every port, clock included, in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Sustained rate, bi-predicted 16x16 blocks back to back
[[goal]]
figure = "bench_cycles_per_block"
max = 300

# Latency from a block's last template sample, without contention
[[goal]]
figure = "bench_max_latency_cycles"
max = 260

# Outline fixed at RTL freeze: 282 x 188 um, 1.5:1, from the frozen netlist's
# cell and macro area at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 53016
