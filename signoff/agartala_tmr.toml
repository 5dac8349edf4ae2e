# Agartala-TMR sign-off configuration
include = "signoff/agartala_tmr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# Modes, one SDC each
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Scan ports are timed in shift only
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Macro behavioural models
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# Reset pin
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous to clk and enters a two-stage synchronizer"

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched after global placement"

[power]
mode = "func"
workload = "test=workload"

# Feed points on the M9 strap under each bump pad, as printed by the power grid stage
sources.VDD = [["M9", 25.000, 19.000], ["M9", 25.000, 22.000], ["M9", 25.000, 25.000], ["M9", 25.000, 28.000], ["M9", 25.000, 31.000], ["M9", 75.000, 19.000], ["M9", 75.000, 22.000], ["M9", 75.000, 25.000], ["M9", 75.000, 28.000], ["M9", 75.000, 31.000], ["M9", 125.000, 19.000], ["M9", 125.000, 22.000], ["M9", 125.000, 25.000], ["M9", 125.000, 28.000], ["M9", 125.000, 31.000], ["M9", 175.000, 19.000], ["M9", 175.000, 22.000], ["M9", 175.000, 25.000], ["M9", 175.000, 28.000], ["M9", 175.000, 31.000], ["M9", 225.000, 19.000], ["M9", 225.000, 22.000], ["M9", 225.000, 25.000], ["M9", 225.000, 28.000], ["M9", 225.000, 31.000], ["M9", 25.000, 69.000], ["M9", 25.000, 72.000], ["M9", 25.000, 75.000], ["M9", 25.000, 78.000], ["M9", 25.000, 81.000], ["M9", 75.000, 69.000], ["M9", 75.000, 72.000], ["M9", 75.000, 75.000], ["M9", 75.000, 78.000], ["M9", 75.000, 81.000], ["M9", 125.000, 69.000], ["M9", 125.000, 72.000], ["M9", 125.000, 75.000], ["M9", 125.000, 78.000], ["M9", 125.000, 81.000], ["M9", 175.000, 69.000], ["M9", 175.000, 72.000], ["M9", 175.000, 75.000], ["M9", 175.000, 78.000], ["M9", 175.000, 81.000], ["M9", 225.000, 69.000], ["M9", 225.000, 72.000], ["M9", 225.000, 75.000], ["M9", 225.000, 78.000], ["M9", 225.000, 81.000], ["M9", 25.000, 119.000], ["M9", 25.000, 122.000], ["M9", 25.000, 125.000], ["M9", 25.000, 128.000], ["M9", 25.000, 131.000], ["M9", 75.000, 119.000], ["M9", 75.000, 122.000], ["M9", 75.000, 125.000], ["M9", 75.000, 128.000], ["M9", 75.000, 131.000], ["M9", 125.000, 119.000], ["M9", 125.000, 122.000], ["M9", 125.000, 125.000], ["M9", 125.000, 128.000], ["M9", 125.000, 131.000], ["M9", 175.000, 119.000], ["M9", 175.000, 122.000], ["M9", 175.000, 125.000], ["M9", 175.000, 128.000], ["M9", 175.000, 131.000], ["M9", 225.000, 119.000], ["M9", 225.000, 122.000], ["M9", 225.000, 125.000], ["M9", 225.000, 128.000], ["M9", 225.000, 131.000], ["M9", 25.000, 169.000], ["M9", 25.000, 172.000], ["M9", 25.000, 175.000], ["M9", 25.000, 178.000], ["M9", 25.000, 181.000], ["M9", 75.000, 169.000], ["M9", 75.000, 172.000], ["M9", 75.000, 175.000], ["M9", 75.000, 178.000], ["M9", 75.000, 181.000], ["M9", 125.000, 169.000], ["M9", 125.000, 172.000], ["M9", 125.000, 175.000], ["M9", 125.000, 178.000], ["M9", 125.000, 181.000], ["M9", 175.000, 169.000], ["M9", 175.000, 172.000], ["M9", 175.000, 175.000], ["M9", 175.000, 178.000], ["M9", 175.000, 181.000], ["M9", 225.000, 169.000], ["M9", 225.000, 172.000], ["M9", 225.000, 175.000], ["M9", 225.000, 178.000], ["M9", 225.000, 181.000]]
sources.VSS = [["M9", 50.000, 44.000], ["M9", 50.000, 47.000], ["M9", 50.000, 50.000], ["M9", 50.000, 53.000], ["M9", 50.000, 56.000], ["M9", 100.000, 44.000], ["M9", 100.000, 47.000], ["M9", 100.000, 50.000], ["M9", 100.000, 53.000], ["M9", 100.000, 56.000], ["M9", 150.000, 44.000], ["M9", 150.000, 47.000], ["M9", 150.000, 50.000], ["M9", 150.000, 53.000], ["M9", 150.000, 56.000], ["M9", 200.000, 44.000], ["M9", 200.000, 47.000], ["M9", 200.000, 50.000], ["M9", 200.000, 53.000], ["M9", 200.000, 56.000], ["M9", 250.000, 44.000], ["M9", 250.000, 47.000], ["M9", 250.000, 50.000], ["M9", 250.000, 53.000], ["M9", 250.000, 56.000], ["M9", 50.000, 94.000], ["M9", 50.000, 97.000], ["M9", 50.000, 100.000], ["M9", 50.000, 103.000], ["M9", 50.000, 106.000], ["M9", 100.000, 94.000], ["M9", 100.000, 97.000], ["M9", 100.000, 100.000], ["M9", 100.000, 103.000], ["M9", 100.000, 106.000], ["M9", 150.000, 94.000], ["M9", 150.000, 97.000], ["M9", 150.000, 100.000], ["M9", 150.000, 103.000], ["M9", 150.000, 106.000], ["M9", 200.000, 94.000], ["M9", 200.000, 97.000], ["M9", 200.000, 100.000], ["M9", 200.000, 103.000], ["M9", 200.000, 106.000], ["M9", 250.000, 94.000], ["M9", 250.000, 97.000], ["M9", 250.000, 100.000], ["M9", 250.000, 103.000], ["M9", 250.000, 106.000], ["M9", 50.000, 144.000], ["M9", 50.000, 147.000], ["M9", 50.000, 150.000], ["M9", 50.000, 153.000], ["M9", 50.000, 156.000], ["M9", 100.000, 144.000], ["M9", 100.000, 147.000], ["M9", 100.000, 150.000], ["M9", 100.000, 153.000], ["M9", 100.000, 156.000], ["M9", 150.000, 144.000], ["M9", 150.000, 147.000], ["M9", 150.000, 150.000], ["M9", 150.000, 153.000], ["M9", 150.000, 156.000], ["M9", 200.000, 144.000], ["M9", 200.000, 147.000], ["M9", 200.000, 150.000], ["M9", 200.000, 153.000], ["M9", 200.000, 156.000], ["M9", 250.000, 144.000], ["M9", 250.000, 147.000], ["M9", 250.000, 150.000], ["M9", 250.000, 153.000], ["M9", 250.000, 156.000]]

# The four-state reset check must see a control register without its reset
[[fault]]
patch = "tests/faults/result_valid_no_reset.patch"
command = "scripts/reset_xcheck.sh"
says = "RESET CHECK FAIL"

# Registers that synthesis replaced with constants
[[retimed]]
registers = ["u_sequencer.high_x[0][1]", "u_sequencer.high_x[0][0]", "u_sequencer.high_x[1][1]", "u_sequencer.high_x[1][0]", "u_sequencer.high_y[0][1]", "u_sequencer.high_y[0][0]", "u_sequencer.high_y[1][1]", "u_sequencer.high_y[1][0]"]
reason = "the RTL loads high_x and high_y only with 31 or 32767 minus a multiple of 4, so their two low bits are 1 after the first load and have no reset; synthesis replaces them with constants"
