# Agartala-TMR sign-off configuration after ECO 1
include = "signoff/agartala_tmr_eco1.limits.toml"
design = "eco/design.json"
patience = 4

[files]
synth = "build/eco1/flow/synth.v"
odb = "build/eco1/flow/final.odb"
gds = "build/eco1/flow/final.gds"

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

# Feed points on the three M9 straps under each bump pad, as printed by the power grid stage
sources.VDD = [["M9", 19.445, 17.800], ["M9", 19.445, 19.600], ["M9", 19.445, 21.400], ["M9", 19.445, 23.200], ["M9", 19.445, 25.000], ["M9", 19.445, 26.800], ["M9", 19.445, 28.600], ["M9", 19.445, 30.400], ["M9", 19.445, 32.200], ["M9", 25.001, 17.800], ["M9", 25.001, 19.600], ["M9", 25.001, 21.400], ["M9", 25.001, 23.200], ["M9", 25.001, 25.000], ["M9", 25.001, 26.800], ["M9", 25.001, 28.600], ["M9", 25.001, 30.400], ["M9", 25.001, 32.200], ["M9", 30.557, 17.800], ["M9", 30.557, 19.600], ["M9", 30.557, 21.400], ["M9", 30.557, 23.200], ["M9", 30.557, 25.000], ["M9", 30.557, 26.800], ["M9", 30.557, 28.600], ["M9", 30.557, 30.400], ["M9", 30.557, 32.200], ["M9", 69.449, 17.800], ["M9", 69.449, 19.600], ["M9", 69.449, 21.400], ["M9", 69.449, 23.200], ["M9", 69.449, 25.000], ["M9", 69.449, 26.800], ["M9", 69.449, 28.600], ["M9", 69.449, 30.400], ["M9", 69.449, 32.200], ["M9", 75.005, 17.800], ["M9", 75.005, 19.600], ["M9", 75.005, 21.400], ["M9", 75.005, 23.200], ["M9", 75.005, 25.000], ["M9", 75.005, 26.800], ["M9", 75.005, 28.600], ["M9", 75.005, 30.400], ["M9", 75.005, 32.200], ["M9", 80.561, 17.800], ["M9", 80.561, 19.600], ["M9", 80.561, 21.400], ["M9", 80.561, 23.200], ["M9", 80.561, 25.000], ["M9", 80.561, 26.800], ["M9", 80.561, 28.600], ["M9", 80.561, 30.400], ["M9", 80.561, 32.200], ["M9", 119.453, 17.800], ["M9", 119.453, 19.600], ["M9", 119.453, 21.400], ["M9", 119.453, 23.200], ["M9", 119.453, 25.000], ["M9", 119.453, 26.800], ["M9", 119.453, 28.600], ["M9", 119.453, 30.400], ["M9", 119.453, 32.200], ["M9", 125.009, 17.800], ["M9", 125.009, 19.600], ["M9", 125.009, 21.400], ["M9", 125.009, 23.200], ["M9", 125.009, 25.000], ["M9", 125.009, 26.800], ["M9", 125.009, 28.600], ["M9", 125.009, 30.400], ["M9", 125.009, 32.200], ["M9", 130.565, 17.800], ["M9", 130.565, 19.600], ["M9", 130.565, 21.400], ["M9", 130.565, 23.200], ["M9", 130.565, 25.000], ["M9", 130.565, 26.800], ["M9", 130.565, 28.600], ["M9", 130.565, 30.400], ["M9", 130.565, 32.200], ["M9", 169.457, 17.800], ["M9", 169.457, 19.600], ["M9", 169.457, 21.400], ["M9", 169.457, 23.200], ["M9", 169.457, 25.000], ["M9", 169.457, 26.800], ["M9", 169.457, 28.600], ["M9", 169.457, 30.400], ["M9", 169.457, 32.200], ["M9", 175.013, 17.800], ["M9", 175.013, 19.600], ["M9", 175.013, 21.400], ["M9", 175.013, 23.200], ["M9", 175.013, 25.000], ["M9", 175.013, 26.800], ["M9", 175.013, 28.600], ["M9", 175.013, 30.400], ["M9", 175.013, 32.200], ["M9", 180.569, 17.800], ["M9", 180.569, 19.600], ["M9", 180.569, 21.400], ["M9", 180.569, 23.200], ["M9", 180.569, 25.000], ["M9", 180.569, 26.800], ["M9", 180.569, 28.600], ["M9", 180.569, 30.400], ["M9", 180.569, 32.200], ["M9", 219.461, 17.800], ["M9", 219.461, 19.600], ["M9", 219.461, 21.400], ["M9", 219.461, 23.200], ["M9", 219.461, 25.000], ["M9", 219.461, 26.800], ["M9", 219.461, 28.600], ["M9", 219.461, 30.400], ["M9", 219.461, 32.200], ["M9", 225.017, 17.800], ["M9", 225.017, 19.600], ["M9", 225.017, 21.400], ["M9", 225.017, 23.200], ["M9", 225.017, 25.000], ["M9", 225.017, 26.800], ["M9", 225.017, 28.600], ["M9", 225.017, 30.400], ["M9", 225.017, 32.200], ["M9", 230.573, 17.800], ["M9", 230.573, 19.600], ["M9", 230.573, 21.400], ["M9", 230.573, 23.200], ["M9", 230.573, 25.000], ["M9", 230.573, 26.800], ["M9", 230.573, 28.600], ["M9", 230.573, 30.400], ["M9", 230.573, 32.200], ["M9", 19.445, 67.800], ["M9", 19.445, 69.600], ["M9", 19.445, 71.400], ["M9", 19.445, 73.200], ["M9", 19.445, 75.000], ["M9", 19.445, 76.800], ["M9", 19.445, 78.600], ["M9", 19.445, 80.400], ["M9", 19.445, 82.200], ["M9", 25.001, 67.800], ["M9", 25.001, 69.600], ["M9", 25.001, 71.400], ["M9", 25.001, 73.200], ["M9", 25.001, 75.000], ["M9", 25.001, 76.800], ["M9", 25.001, 78.600], ["M9", 25.001, 80.400], ["M9", 25.001, 82.200], ["M9", 30.557, 67.800], ["M9", 30.557, 69.600], ["M9", 30.557, 71.400], ["M9", 30.557, 73.200], ["M9", 30.557, 75.000], ["M9", 30.557, 76.800], ["M9", 30.557, 78.600], ["M9", 30.557, 80.400], ["M9", 30.557, 82.200], ["M9", 69.449, 67.800], ["M9", 69.449, 69.600], ["M9", 69.449, 71.400], ["M9", 69.449, 73.200], ["M9", 69.449, 75.000], ["M9", 69.449, 76.800], ["M9", 69.449, 78.600], ["M9", 69.449, 80.400], ["M9", 69.449, 82.200], ["M9", 75.005, 67.800], ["M9", 75.005, 69.600], ["M9", 75.005, 71.400], ["M9", 75.005, 73.200], ["M9", 75.005, 75.000], ["M9", 75.005, 76.800], ["M9", 75.005, 78.600], ["M9", 75.005, 80.400], ["M9", 75.005, 82.200], ["M9", 80.561, 67.800], ["M9", 80.561, 69.600], ["M9", 80.561, 71.400], ["M9", 80.561, 73.200], ["M9", 80.561, 75.000], ["M9", 80.561, 76.800], ["M9", 80.561, 78.600], ["M9", 80.561, 80.400], ["M9", 80.561, 82.200], ["M9", 119.453, 67.800], ["M9", 119.453, 69.600], ["M9", 119.453, 71.400], ["M9", 119.453, 73.200], ["M9", 119.453, 75.000], ["M9", 119.453, 76.800], ["M9", 119.453, 78.600], ["M9", 119.453, 80.400], ["M9", 119.453, 82.200], ["M9", 125.009, 67.800], ["M9", 125.009, 69.600], ["M9", 125.009, 71.400], ["M9", 125.009, 73.200], ["M9", 125.009, 75.000], ["M9", 125.009, 76.800], ["M9", 125.009, 78.600], ["M9", 125.009, 80.400], ["M9", 125.009, 82.200], ["M9", 130.565, 67.800], ["M9", 130.565, 69.600], ["M9", 130.565, 71.400], ["M9", 130.565, 73.200], ["M9", 130.565, 75.000], ["M9", 130.565, 76.800], ["M9", 130.565, 78.600], ["M9", 130.565, 80.400], ["M9", 130.565, 82.200], ["M9", 169.457, 67.800], ["M9", 169.457, 69.600], ["M9", 169.457, 71.400], ["M9", 169.457, 73.200], ["M9", 169.457, 75.000], ["M9", 169.457, 76.800], ["M9", 169.457, 78.600], ["M9", 169.457, 80.400], ["M9", 169.457, 82.200], ["M9", 175.013, 67.800], ["M9", 175.013, 69.600], ["M9", 175.013, 71.400], ["M9", 175.013, 73.200], ["M9", 175.013, 75.000], ["M9", 175.013, 76.800], ["M9", 175.013, 78.600], ["M9", 175.013, 80.400], ["M9", 175.013, 82.200], ["M9", 180.569, 67.800], ["M9", 180.569, 69.600], ["M9", 180.569, 71.400], ["M9", 180.569, 73.200], ["M9", 180.569, 75.000], ["M9", 180.569, 76.800], ["M9", 180.569, 78.600], ["M9", 180.569, 80.400], ["M9", 180.569, 82.200], ["M9", 219.461, 67.800], ["M9", 219.461, 69.600], ["M9", 219.461, 71.400], ["M9", 219.461, 73.200], ["M9", 219.461, 75.000], ["M9", 219.461, 76.800], ["M9", 219.461, 78.600], ["M9", 219.461, 80.400], ["M9", 219.461, 82.200], ["M9", 225.017, 67.800], ["M9", 225.017, 69.600], ["M9", 225.017, 71.400], ["M9", 225.017, 73.200], ["M9", 225.017, 75.000], ["M9", 225.017, 76.800], ["M9", 225.017, 78.600], ["M9", 225.017, 80.400], ["M9", 225.017, 82.200], ["M9", 230.573, 67.800], ["M9", 230.573, 69.600], ["M9", 230.573, 71.400], ["M9", 230.573, 73.200], ["M9", 230.573, 75.000], ["M9", 230.573, 76.800], ["M9", 230.573, 78.600], ["M9", 230.573, 80.400], ["M9", 230.573, 82.200], ["M9", 19.445, 117.800], ["M9", 19.445, 119.600], ["M9", 19.445, 121.400], ["M9", 19.445, 123.200], ["M9", 19.445, 125.000], ["M9", 19.445, 126.800], ["M9", 19.445, 128.600], ["M9", 19.445, 130.400], ["M9", 19.445, 132.200], ["M9", 25.001, 117.800], ["M9", 25.001, 119.600], ["M9", 25.001, 121.400], ["M9", 25.001, 123.200], ["M9", 25.001, 125.000], ["M9", 25.001, 126.800], ["M9", 25.001, 128.600], ["M9", 25.001, 130.400], ["M9", 25.001, 132.200], ["M9", 30.557, 117.800], ["M9", 30.557, 119.600], ["M9", 30.557, 121.400], ["M9", 30.557, 123.200], ["M9", 30.557, 125.000], ["M9", 30.557, 126.800], ["M9", 30.557, 128.600], ["M9", 30.557, 130.400], ["M9", 30.557, 132.200], ["M9", 69.449, 117.800], ["M9", 69.449, 119.600], ["M9", 69.449, 121.400], ["M9", 69.449, 123.200], ["M9", 69.449, 125.000], ["M9", 69.449, 126.800], ["M9", 69.449, 128.600], ["M9", 69.449, 130.400], ["M9", 69.449, 132.200], ["M9", 75.005, 117.800], ["M9", 75.005, 119.600], ["M9", 75.005, 121.400], ["M9", 75.005, 123.200], ["M9", 75.005, 125.000], ["M9", 75.005, 126.800], ["M9", 75.005, 128.600], ["M9", 75.005, 130.400], ["M9", 75.005, 132.200], ["M9", 80.561, 117.800], ["M9", 80.561, 119.600], ["M9", 80.561, 121.400], ["M9", 80.561, 123.200], ["M9", 80.561, 125.000], ["M9", 80.561, 126.800], ["M9", 80.561, 128.600], ["M9", 80.561, 130.400], ["M9", 80.561, 132.200], ["M9", 119.453, 117.800], ["M9", 119.453, 119.600], ["M9", 119.453, 121.400], ["M9", 119.453, 123.200], ["M9", 119.453, 125.000], ["M9", 119.453, 126.800], ["M9", 119.453, 128.600], ["M9", 119.453, 130.400], ["M9", 119.453, 132.200], ["M9", 125.009, 117.800], ["M9", 125.009, 119.600], ["M9", 125.009, 121.400], ["M9", 125.009, 123.200], ["M9", 125.009, 125.000], ["M9", 125.009, 126.800], ["M9", 125.009, 128.600], ["M9", 125.009, 130.400], ["M9", 125.009, 132.200], ["M9", 130.565, 117.800], ["M9", 130.565, 119.600], ["M9", 130.565, 121.400], ["M9", 130.565, 123.200], ["M9", 130.565, 125.000], ["M9", 130.565, 126.800], ["M9", 130.565, 128.600], ["M9", 130.565, 130.400], ["M9", 130.565, 132.200], ["M9", 169.457, 117.800], ["M9", 169.457, 119.600], ["M9", 169.457, 121.400], ["M9", 169.457, 123.200], ["M9", 169.457, 125.000], ["M9", 169.457, 126.800], ["M9", 169.457, 128.600], ["M9", 169.457, 130.400], ["M9", 169.457, 132.200], ["M9", 175.013, 117.800], ["M9", 175.013, 119.600], ["M9", 175.013, 121.400], ["M9", 175.013, 123.200], ["M9", 175.013, 125.000], ["M9", 175.013, 126.800], ["M9", 175.013, 128.600], ["M9", 175.013, 130.400], ["M9", 175.013, 132.200], ["M9", 180.569, 117.800], ["M9", 180.569, 119.600], ["M9", 180.569, 121.400], ["M9", 180.569, 123.200], ["M9", 180.569, 125.000], ["M9", 180.569, 126.800], ["M9", 180.569, 128.600], ["M9", 180.569, 130.400], ["M9", 180.569, 132.200], ["M9", 219.461, 117.800], ["M9", 219.461, 119.600], ["M9", 219.461, 121.400], ["M9", 219.461, 123.200], ["M9", 219.461, 125.000], ["M9", 219.461, 126.800], ["M9", 219.461, 128.600], ["M9", 219.461, 130.400], ["M9", 219.461, 132.200], ["M9", 225.017, 117.800], ["M9", 225.017, 119.600], ["M9", 225.017, 121.400], ["M9", 225.017, 123.200], ["M9", 225.017, 125.000], ["M9", 225.017, 126.800], ["M9", 225.017, 128.600], ["M9", 225.017, 130.400], ["M9", 225.017, 132.200], ["M9", 230.573, 117.800], ["M9", 230.573, 119.600], ["M9", 230.573, 121.400], ["M9", 230.573, 123.200], ["M9", 230.573, 125.000], ["M9", 230.573, 126.800], ["M9", 230.573, 128.600], ["M9", 230.573, 130.400], ["M9", 230.573, 132.200], ["M9", 19.445, 167.800], ["M9", 19.445, 169.600], ["M9", 19.445, 171.400], ["M9", 19.445, 173.200], ["M9", 19.445, 175.000], ["M9", 19.445, 176.800], ["M9", 19.445, 178.600], ["M9", 19.445, 180.400], ["M9", 19.445, 182.200], ["M9", 25.001, 167.800], ["M9", 25.001, 169.600], ["M9", 25.001, 171.400], ["M9", 25.001, 173.200], ["M9", 25.001, 175.000], ["M9", 25.001, 176.800], ["M9", 25.001, 178.600], ["M9", 25.001, 180.400], ["M9", 25.001, 182.200], ["M9", 30.557, 167.800], ["M9", 30.557, 169.600], ["M9", 30.557, 171.400], ["M9", 30.557, 173.200], ["M9", 30.557, 175.000], ["M9", 30.557, 176.800], ["M9", 30.557, 178.600], ["M9", 30.557, 180.400], ["M9", 30.557, 182.200], ["M9", 69.449, 167.800], ["M9", 69.449, 169.600], ["M9", 69.449, 171.400], ["M9", 69.449, 173.200], ["M9", 69.449, 175.000], ["M9", 69.449, 176.800], ["M9", 69.449, 178.600], ["M9", 69.449, 180.400], ["M9", 69.449, 182.200], ["M9", 75.005, 167.800], ["M9", 75.005, 169.600], ["M9", 75.005, 171.400], ["M9", 75.005, 173.200], ["M9", 75.005, 175.000], ["M9", 75.005, 176.800], ["M9", 75.005, 178.600], ["M9", 75.005, 180.400], ["M9", 75.005, 182.200], ["M9", 80.561, 167.800], ["M9", 80.561, 169.600], ["M9", 80.561, 171.400], ["M9", 80.561, 173.200], ["M9", 80.561, 175.000], ["M9", 80.561, 176.800], ["M9", 80.561, 178.600], ["M9", 80.561, 180.400], ["M9", 80.561, 182.200], ["M9", 119.453, 167.800], ["M9", 119.453, 169.600], ["M9", 119.453, 171.400], ["M9", 119.453, 173.200], ["M9", 119.453, 175.000], ["M9", 119.453, 176.800], ["M9", 119.453, 178.600], ["M9", 119.453, 180.400], ["M9", 119.453, 182.200], ["M9", 125.009, 167.800], ["M9", 125.009, 169.600], ["M9", 125.009, 171.400], ["M9", 125.009, 173.200], ["M9", 125.009, 175.000], ["M9", 125.009, 176.800], ["M9", 125.009, 178.600], ["M9", 125.009, 180.400], ["M9", 125.009, 182.200], ["M9", 130.565, 167.800], ["M9", 130.565, 169.600], ["M9", 130.565, 171.400], ["M9", 130.565, 173.200], ["M9", 130.565, 175.000], ["M9", 130.565, 176.800], ["M9", 130.565, 178.600], ["M9", 130.565, 180.400], ["M9", 130.565, 182.200], ["M9", 169.457, 167.800], ["M9", 169.457, 169.600], ["M9", 169.457, 171.400], ["M9", 169.457, 173.200], ["M9", 169.457, 175.000], ["M9", 169.457, 176.800], ["M9", 169.457, 178.600], ["M9", 169.457, 180.400], ["M9", 169.457, 182.200], ["M9", 175.013, 167.800], ["M9", 175.013, 169.600], ["M9", 175.013, 171.400], ["M9", 175.013, 173.200], ["M9", 175.013, 175.000], ["M9", 175.013, 176.800], ["M9", 175.013, 178.600], ["M9", 175.013, 180.400], ["M9", 175.013, 182.200], ["M9", 180.569, 167.800], ["M9", 180.569, 169.600], ["M9", 180.569, 171.400], ["M9", 180.569, 173.200], ["M9", 180.569, 175.000], ["M9", 180.569, 176.800], ["M9", 180.569, 178.600], ["M9", 180.569, 180.400], ["M9", 180.569, 182.200], ["M9", 219.461, 167.800], ["M9", 219.461, 169.600], ["M9", 219.461, 171.400], ["M9", 219.461, 173.200], ["M9", 219.461, 175.000], ["M9", 219.461, 176.800], ["M9", 219.461, 178.600], ["M9", 219.461, 180.400], ["M9", 219.461, 182.200], ["M9", 225.017, 167.800], ["M9", 225.017, 169.600], ["M9", 225.017, 171.400], ["M9", 225.017, 173.200], ["M9", 225.017, 175.000], ["M9", 225.017, 176.800], ["M9", 225.017, 178.600], ["M9", 225.017, 180.400], ["M9", 225.017, 182.200], ["M9", 230.573, 167.800], ["M9", 230.573, 169.600], ["M9", 230.573, 171.400], ["M9", 230.573, 173.200], ["M9", 230.573, 175.000], ["M9", 230.573, 176.800], ["M9", 230.573, 178.600], ["M9", 230.573, 180.400], ["M9", 230.573, 182.200]]
sources.VSS = [["M9", 44.447, 42.800], ["M9", 44.447, 44.600], ["M9", 44.447, 46.400], ["M9", 44.447, 48.200], ["M9", 44.447, 50.000], ["M9", 44.447, 51.800], ["M9", 44.447, 53.600], ["M9", 44.447, 55.400], ["M9", 44.447, 57.200], ["M9", 50.003, 42.800], ["M9", 50.003, 44.600], ["M9", 50.003, 46.400], ["M9", 50.003, 48.200], ["M9", 50.003, 50.000], ["M9", 50.003, 51.800], ["M9", 50.003, 53.600], ["M9", 50.003, 55.400], ["M9", 50.003, 57.200], ["M9", 55.559, 42.800], ["M9", 55.559, 44.600], ["M9", 55.559, 46.400], ["M9", 55.559, 48.200], ["M9", 55.559, 50.000], ["M9", 55.559, 51.800], ["M9", 55.559, 53.600], ["M9", 55.559, 55.400], ["M9", 55.559, 57.200], ["M9", 105.563, 42.800], ["M9", 105.563, 44.600], ["M9", 105.563, 46.400], ["M9", 105.563, 48.200], ["M9", 105.563, 50.000], ["M9", 105.563, 51.800], ["M9", 105.563, 53.600], ["M9", 105.563, 55.400], ["M9", 105.563, 57.200], ["M9", 94.451, 42.800], ["M9", 94.451, 44.600], ["M9", 94.451, 46.400], ["M9", 94.451, 48.200], ["M9", 94.451, 50.000], ["M9", 94.451, 51.800], ["M9", 94.451, 53.600], ["M9", 94.451, 55.400], ["M9", 94.451, 57.200], ["M9", 100.007, 42.800], ["M9", 100.007, 44.600], ["M9", 100.007, 46.400], ["M9", 100.007, 48.200], ["M9", 100.007, 50.000], ["M9", 100.007, 51.800], ["M9", 100.007, 53.600], ["M9", 100.007, 55.400], ["M9", 100.007, 57.200], ["M9", 144.455, 42.800], ["M9", 144.455, 44.600], ["M9", 144.455, 46.400], ["M9", 144.455, 48.200], ["M9", 144.455, 50.000], ["M9", 144.455, 51.800], ["M9", 144.455, 53.600], ["M9", 144.455, 55.400], ["M9", 144.455, 57.200], ["M9", 150.011, 42.800], ["M9", 150.011, 44.600], ["M9", 150.011, 46.400], ["M9", 150.011, 48.200], ["M9", 150.011, 50.000], ["M9", 150.011, 51.800], ["M9", 150.011, 53.600], ["M9", 150.011, 55.400], ["M9", 150.011, 57.200], ["M9", 155.567, 42.800], ["M9", 155.567, 44.600], ["M9", 155.567, 46.400], ["M9", 155.567, 48.200], ["M9", 155.567, 50.000], ["M9", 155.567, 51.800], ["M9", 155.567, 53.600], ["M9", 155.567, 55.400], ["M9", 155.567, 57.200], ["M9", 194.459, 42.800], ["M9", 194.459, 44.600], ["M9", 194.459, 46.400], ["M9", 194.459, 48.200], ["M9", 194.459, 50.000], ["M9", 194.459, 51.800], ["M9", 194.459, 53.600], ["M9", 194.459, 55.400], ["M9", 194.459, 57.200], ["M9", 200.015, 42.800], ["M9", 200.015, 44.600], ["M9", 200.015, 46.400], ["M9", 200.015, 48.200], ["M9", 200.015, 50.000], ["M9", 200.015, 51.800], ["M9", 200.015, 53.600], ["M9", 200.015, 55.400], ["M9", 200.015, 57.200], ["M9", 205.571, 42.800], ["M9", 205.571, 44.600], ["M9", 205.571, 46.400], ["M9", 205.571, 48.200], ["M9", 205.571, 50.000], ["M9", 205.571, 51.800], ["M9", 205.571, 53.600], ["M9", 205.571, 55.400], ["M9", 205.571, 57.200], ["M9", 244.463, 42.800], ["M9", 244.463, 44.600], ["M9", 244.463, 46.400], ["M9", 244.463, 48.200], ["M9", 244.463, 50.000], ["M9", 244.463, 51.800], ["M9", 244.463, 53.600], ["M9", 244.463, 55.400], ["M9", 244.463, 57.200], ["M9", 250.019, 42.800], ["M9", 250.019, 44.600], ["M9", 250.019, 46.400], ["M9", 250.019, 48.200], ["M9", 250.019, 50.000], ["M9", 250.019, 51.800], ["M9", 250.019, 53.600], ["M9", 250.019, 55.400], ["M9", 250.019, 57.200], ["M9", 255.575, 42.800], ["M9", 255.575, 44.600], ["M9", 255.575, 46.400], ["M9", 255.575, 48.200], ["M9", 255.575, 50.000], ["M9", 255.575, 51.800], ["M9", 255.575, 53.600], ["M9", 255.575, 55.400], ["M9", 255.575, 57.200], ["M9", 44.447, 92.800], ["M9", 44.447, 94.600], ["M9", 44.447, 96.400], ["M9", 44.447, 98.200], ["M9", 44.447, 100.000], ["M9", 44.447, 101.800], ["M9", 44.447, 103.600], ["M9", 44.447, 105.400], ["M9", 44.447, 107.200], ["M9", 50.003, 92.800], ["M9", 50.003, 94.600], ["M9", 50.003, 96.400], ["M9", 50.003, 98.200], ["M9", 50.003, 100.000], ["M9", 50.003, 101.800], ["M9", 50.003, 103.600], ["M9", 50.003, 105.400], ["M9", 50.003, 107.200], ["M9", 55.559, 92.800], ["M9", 55.559, 94.600], ["M9", 55.559, 96.400], ["M9", 55.559, 98.200], ["M9", 55.559, 100.000], ["M9", 55.559, 101.800], ["M9", 55.559, 103.600], ["M9", 55.559, 105.400], ["M9", 55.559, 107.200], ["M9", 105.563, 92.800], ["M9", 105.563, 94.600], ["M9", 105.563, 96.400], ["M9", 105.563, 98.200], ["M9", 105.563, 100.000], ["M9", 105.563, 101.800], ["M9", 105.563, 103.600], ["M9", 105.563, 105.400], ["M9", 105.563, 107.200], ["M9", 94.451, 92.800], ["M9", 94.451, 94.600], ["M9", 94.451, 96.400], ["M9", 94.451, 98.200], ["M9", 94.451, 100.000], ["M9", 94.451, 101.800], ["M9", 94.451, 103.600], ["M9", 94.451, 105.400], ["M9", 94.451, 107.200], ["M9", 100.007, 92.800], ["M9", 100.007, 94.600], ["M9", 100.007, 96.400], ["M9", 100.007, 98.200], ["M9", 100.007, 100.000], ["M9", 100.007, 101.800], ["M9", 100.007, 103.600], ["M9", 100.007, 105.400], ["M9", 100.007, 107.200], ["M9", 144.455, 92.800], ["M9", 144.455, 94.600], ["M9", 144.455, 96.400], ["M9", 144.455, 98.200], ["M9", 144.455, 100.000], ["M9", 144.455, 101.800], ["M9", 144.455, 103.600], ["M9", 144.455, 105.400], ["M9", 144.455, 107.200], ["M9", 150.011, 92.800], ["M9", 150.011, 94.600], ["M9", 150.011, 96.400], ["M9", 150.011, 98.200], ["M9", 150.011, 100.000], ["M9", 150.011, 101.800], ["M9", 150.011, 103.600], ["M9", 150.011, 105.400], ["M9", 150.011, 107.200], ["M9", 155.567, 92.800], ["M9", 155.567, 94.600], ["M9", 155.567, 96.400], ["M9", 155.567, 98.200], ["M9", 155.567, 100.000], ["M9", 155.567, 101.800], ["M9", 155.567, 103.600], ["M9", 155.567, 105.400], ["M9", 155.567, 107.200], ["M9", 194.459, 92.800], ["M9", 194.459, 94.600], ["M9", 194.459, 96.400], ["M9", 194.459, 98.200], ["M9", 194.459, 100.000], ["M9", 194.459, 101.800], ["M9", 194.459, 103.600], ["M9", 194.459, 105.400], ["M9", 194.459, 107.200], ["M9", 200.015, 92.800], ["M9", 200.015, 94.600], ["M9", 200.015, 96.400], ["M9", 200.015, 98.200], ["M9", 200.015, 100.000], ["M9", 200.015, 101.800], ["M9", 200.015, 103.600], ["M9", 200.015, 105.400], ["M9", 200.015, 107.200], ["M9", 205.571, 92.800], ["M9", 205.571, 94.600], ["M9", 205.571, 96.400], ["M9", 205.571, 98.200], ["M9", 205.571, 100.000], ["M9", 205.571, 101.800], ["M9", 205.571, 103.600], ["M9", 205.571, 105.400], ["M9", 205.571, 107.200], ["M9", 244.463, 92.800], ["M9", 244.463, 94.600], ["M9", 244.463, 96.400], ["M9", 244.463, 98.200], ["M9", 244.463, 100.000], ["M9", 244.463, 101.800], ["M9", 244.463, 103.600], ["M9", 244.463, 105.400], ["M9", 244.463, 107.200], ["M9", 250.019, 92.800], ["M9", 250.019, 94.600], ["M9", 250.019, 96.400], ["M9", 250.019, 98.200], ["M9", 250.019, 100.000], ["M9", 250.019, 101.800], ["M9", 250.019, 103.600], ["M9", 250.019, 105.400], ["M9", 250.019, 107.200], ["M9", 255.575, 92.800], ["M9", 255.575, 94.600], ["M9", 255.575, 96.400], ["M9", 255.575, 98.200], ["M9", 255.575, 100.000], ["M9", 255.575, 101.800], ["M9", 255.575, 103.600], ["M9", 255.575, 105.400], ["M9", 255.575, 107.200], ["M9", 44.447, 142.800], ["M9", 44.447, 144.600], ["M9", 44.447, 146.400], ["M9", 44.447, 148.200], ["M9", 44.447, 150.000], ["M9", 44.447, 151.800], ["M9", 44.447, 153.600], ["M9", 44.447, 155.400], ["M9", 44.447, 157.200], ["M9", 50.003, 142.800], ["M9", 50.003, 144.600], ["M9", 50.003, 146.400], ["M9", 50.003, 148.200], ["M9", 50.003, 150.000], ["M9", 50.003, 151.800], ["M9", 50.003, 153.600], ["M9", 50.003, 155.400], ["M9", 50.003, 157.200], ["M9", 55.559, 142.800], ["M9", 55.559, 144.600], ["M9", 55.559, 146.400], ["M9", 55.559, 148.200], ["M9", 55.559, 150.000], ["M9", 55.559, 151.800], ["M9", 55.559, 153.600], ["M9", 55.559, 155.400], ["M9", 55.559, 157.200], ["M9", 105.563, 142.800], ["M9", 105.563, 144.600], ["M9", 105.563, 146.400], ["M9", 105.563, 148.200], ["M9", 105.563, 150.000], ["M9", 105.563, 151.800], ["M9", 105.563, 153.600], ["M9", 105.563, 155.400], ["M9", 105.563, 157.200], ["M9", 94.451, 142.800], ["M9", 94.451, 144.600], ["M9", 94.451, 146.400], ["M9", 94.451, 148.200], ["M9", 94.451, 150.000], ["M9", 94.451, 151.800], ["M9", 94.451, 153.600], ["M9", 94.451, 155.400], ["M9", 94.451, 157.200], ["M9", 100.007, 142.800], ["M9", 100.007, 144.600], ["M9", 100.007, 146.400], ["M9", 100.007, 148.200], ["M9", 100.007, 150.000], ["M9", 100.007, 151.800], ["M9", 100.007, 153.600], ["M9", 100.007, 155.400], ["M9", 100.007, 157.200], ["M9", 144.455, 142.800], ["M9", 144.455, 144.600], ["M9", 144.455, 146.400], ["M9", 144.455, 148.200], ["M9", 144.455, 150.000], ["M9", 144.455, 151.800], ["M9", 144.455, 153.600], ["M9", 144.455, 155.400], ["M9", 144.455, 157.200], ["M9", 150.011, 142.800], ["M9", 150.011, 144.600], ["M9", 150.011, 146.400], ["M9", 150.011, 148.200], ["M9", 150.011, 150.000], ["M9", 150.011, 151.800], ["M9", 150.011, 153.600], ["M9", 150.011, 155.400], ["M9", 150.011, 157.200], ["M9", 155.567, 142.800], ["M9", 155.567, 144.600], ["M9", 155.567, 146.400], ["M9", 155.567, 148.200], ["M9", 155.567, 150.000], ["M9", 155.567, 151.800], ["M9", 155.567, 153.600], ["M9", 155.567, 155.400], ["M9", 155.567, 157.200], ["M9", 194.459, 142.800], ["M9", 194.459, 144.600], ["M9", 194.459, 146.400], ["M9", 194.459, 148.200], ["M9", 194.459, 150.000], ["M9", 194.459, 151.800], ["M9", 194.459, 153.600], ["M9", 194.459, 155.400], ["M9", 194.459, 157.200], ["M9", 200.015, 142.800], ["M9", 200.015, 144.600], ["M9", 200.015, 146.400], ["M9", 200.015, 148.200], ["M9", 200.015, 150.000], ["M9", 200.015, 151.800], ["M9", 200.015, 153.600], ["M9", 200.015, 155.400], ["M9", 200.015, 157.200], ["M9", 205.571, 142.800], ["M9", 205.571, 144.600], ["M9", 205.571, 146.400], ["M9", 205.571, 148.200], ["M9", 205.571, 150.000], ["M9", 205.571, 151.800], ["M9", 205.571, 153.600], ["M9", 205.571, 155.400], ["M9", 205.571, 157.200], ["M9", 244.463, 142.800], ["M9", 244.463, 144.600], ["M9", 244.463, 146.400], ["M9", 244.463, 148.200], ["M9", 244.463, 150.000], ["M9", 244.463, 151.800], ["M9", 244.463, 153.600], ["M9", 244.463, 155.400], ["M9", 244.463, 157.200], ["M9", 250.019, 142.800], ["M9", 250.019, 144.600], ["M9", 250.019, 146.400], ["M9", 250.019, 148.200], ["M9", 250.019, 150.000], ["M9", 250.019, 151.800], ["M9", 250.019, 153.600], ["M9", 250.019, 155.400], ["M9", 250.019, 157.200], ["M9", 255.575, 142.800], ["M9", 255.575, 144.600], ["M9", 255.575, 146.400], ["M9", 255.575, 148.200], ["M9", 255.575, 150.000], ["M9", 255.575, 151.800], ["M9", 255.575, 153.600], ["M9", 255.575, 155.400], ["M9", 255.575, 157.200]]

# The four-state reset check must see a control register without its reset in the patched copy
[[fault]]
patch = "tests/faults/result_valid_no_reset.patch"
build = "make eco1-source"
command = "env DESIGN_JSON=eco/design.json scripts/reset_xcheck.sh"
says = "RESET CHECK FAIL"

# Registers that synthesis replaced with constants
[[retimed]]
registers = ["u_sequencer.high_x[0][1]", "u_sequencer.high_x[0][0]", "u_sequencer.high_x[1][1]", "u_sequencer.high_x[1][0]", "u_sequencer.high_y[0][1]", "u_sequencer.high_y[0][0]", "u_sequencer.high_y[1][1]", "u_sequencer.high_y[1][0]"]
reason = "the RTL loads high_x and high_y only with 31 or 32767 minus a multiple of 4, so their two low bits are 1 after the first load and have no reset; synthesis replaces them with constants"

# Every run of release 1.0's bench and cases on the patched design
[[extra_bench]]
top = "agartala_tmr_tb"
files = ["tb/agartala_tmr_tb.sv"]
plusargs = ["+test=workload", "+test=latency", "+test=sizes", "+test=vectors", "+test=bands", "+test=backpressure", "+test=points", "+test=saturation", "+test=resets +verilator+rand+reset+2 +verilator+seed+7", "+test=mixed", "+test=capture", "+test=idle"]

# Release 1.0's routed database is the start. Its ports, pins and outline stay, and no cell of it moves.
# The gates that loaded zeros into result bits 55:52 in beat 1 give way to a copy of the load logic of bits
# 63:56, which loads tag bits 11:8 there, so they are removed.
[frozen]
start = "build/flow/eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_124054_", "_124053_", "_124051_", "_124052_", "_124050_", "_124049_", "_124047_", "_124048_", "_124046_", "_124045_", "_124036_", "_124039_", "_124927_", "_124926_", "_124924_", "_124925_"]
reason = "the load logic of result bits 55:52 (4 cells a bit) is replaced by a copy of that of bits 63:56, which returns tag bits 11:8 in beat 1"

# Targets of the ECO, from the synthesized difference: 24 new registers, and in 1.0's database 2 to 7 gates
# in the input cone of each tag register that they copy, about 100 gates, with room for hold buffers
[[goal]]
figure = "cells_added"
max = 160

# No cell of 1.0 moves; new cells go on free sites
[[goal]]
figure = "cells_moved"
max = 0

# The new cells' nets, the loads that they add to existing nets (selects, scan links, clock leaves), and the
# nets of drivers sized up for the slew margin
[[goal]]
figure = "nets_rerouted"
max = 320
