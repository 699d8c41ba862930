include = "signoff/fdt_dec.limits.toml"
design = "designs/fdt_dec.json"

# The flow's work folder, which a run may name with -D work=...
[vars]
work = "build/fdt_dec"

[files]
synth = "$work/results/asap7/fdt_dec/base/1_2_yosys.v"
odb = "$work/results/asap7/fdt_dec/base/6_final.odb"
gds = "$work/results/asap7/fdt_dec/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fdt_dec.sdc"]
vars = { FDT_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/fdt_dec.sdc"]
vars = { FDT_MODE = "shift" }

# Port budgets, derived from the top's in doc/timing_budgets.rst
[[timing.port]]
name = "flit*"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "msg*"
modes = ["func"]
output_ns = [-0.05, 1.12]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the flow after floorplan and global placement"

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset into the partition's own reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["shift"]
reason = "the same reset in scan shift, where the synchronizer is not on a chain"

# Inputs that the partition never reads
[[allow]]
what = "unread_input"
names = ["flit_sb[6]", "flit_sb[7]", "flit_sb[8]", "flit_sb[9]", "flit_sb[10]", "flit_sb[11]", "flit_sb[12]", "flit_sb[13]", "flit_sb[14]", "flit_sb[15]"]
reason = "sideband bits 15:6 are reserved and ignored (Interface, Flit beats)"

# Power, fed where the top's M7 straps (10.8 um pitch, VDD 3.352 um and VSS 4.440 um from the
# partition's west edge, as over u_dec0) cross the partition's M6 straps
[power]
sources.VDD = [
  ["M6", 3.352, 1.977], ["M6", 14.152, 1.977], ["M6", 24.952, 1.977], ["M6", 35.752, 1.977], ["M6", 46.552, 1.977], ["M6", 57.352, 1.977], ["M6", 68.152, 1.977], ["M6", 78.952, 1.977], ["M6", 89.752, 1.977],
  ["M6", 3.352, 7.377], ["M6", 14.152, 7.377], ["M6", 24.952, 7.377], ["M6", 35.752, 7.377], ["M6", 46.552, 7.377], ["M6", 57.352, 7.377], ["M6", 68.152, 7.377], ["M6", 78.952, 7.377], ["M6", 89.752, 7.377],
  ["M6", 3.352, 12.777], ["M6", 14.152, 12.777], ["M6", 24.952, 12.777], ["M6", 35.752, 12.777], ["M6", 46.552, 12.777], ["M6", 57.352, 12.777], ["M6", 68.152, 12.777], ["M6", 78.952, 12.777], ["M6", 89.752, 12.777],
  ["M6", 3.352, 18.177], ["M6", 14.152, 18.177], ["M6", 24.952, 18.177], ["M6", 35.752, 18.177], ["M6", 46.552, 18.177], ["M6", 57.352, 18.177], ["M6", 68.152, 18.177], ["M6", 78.952, 18.177], ["M6", 89.752, 18.177],
  ["M6", 3.352, 23.577], ["M6", 14.152, 23.577], ["M6", 24.952, 23.577], ["M6", 35.752, 23.577], ["M6", 46.552, 23.577], ["M6", 57.352, 23.577], ["M6", 68.152, 23.577], ["M6", 78.952, 23.577], ["M6", 89.752, 23.577],
  ["M6", 3.352, 28.977], ["M6", 14.152, 28.977], ["M6", 24.952, 28.977], ["M6", 35.752, 28.977], ["M6", 46.552, 28.977], ["M6", 57.352, 28.977], ["M6", 68.152, 28.977], ["M6", 78.952, 28.977], ["M6", 89.752, 28.977],
  ["M6", 3.352, 34.377], ["M6", 14.152, 34.377], ["M6", 24.952, 34.377], ["M6", 35.752, 34.377], ["M6", 46.552, 34.377], ["M6", 57.352, 34.377], ["M6", 68.152, 34.377], ["M6", 78.952, 34.377], ["M6", 89.752, 34.377],
  ["M6", 3.352, 39.777], ["M6", 14.152, 39.777], ["M6", 24.952, 39.777], ["M6", 35.752, 39.777], ["M6", 46.552, 39.777], ["M6", 57.352, 39.777], ["M6", 68.152, 39.777], ["M6", 78.952, 39.777], ["M6", 89.752, 39.777],
  ["M6", 3.352, 45.177], ["M6", 14.152, 45.177], ["M6", 24.952, 45.177], ["M6", 35.752, 45.177], ["M6", 46.552, 45.177], ["M6", 57.352, 45.177], ["M6", 68.152, 45.177], ["M6", 78.952, 45.177], ["M6", 89.752, 45.177],
  ["M6", 3.352, 50.577], ["M6", 14.152, 50.577], ["M6", 24.952, 50.577], ["M6", 35.752, 50.577], ["M6", 46.552, 50.577], ["M6", 57.352, 50.577], ["M6", 68.152, 50.577], ["M6", 78.952, 50.577], ["M6", 89.752, 50.577],
  ["M6", 3.352, 55.977], ["M6", 14.152, 55.977], ["M6", 24.952, 55.977], ["M6", 35.752, 55.977], ["M6", 46.552, 55.977], ["M6", 57.352, 55.977], ["M6", 68.152, 55.977], ["M6", 78.952, 55.977], ["M6", 89.752, 55.977],
  ["M6", 3.352, 61.377], ["M6", 14.152, 61.377], ["M6", 24.952, 61.377], ["M6", 35.752, 61.377], ["M6", 46.552, 61.377], ["M6", 57.352, 61.377], ["M6", 68.152, 61.377], ["M6", 78.952, 61.377], ["M6", 89.752, 61.377],
  ["M6", 3.352, 66.777], ["M6", 14.152, 66.777], ["M6", 24.952, 66.777], ["M6", 35.752, 66.777], ["M6", 46.552, 66.777], ["M6", 57.352, 66.777], ["M6", 68.152, 66.777], ["M6", 78.952, 66.777], ["M6", 89.752, 66.777],
  ["M6", 3.352, 72.177], ["M6", 14.152, 72.177], ["M6", 24.952, 72.177], ["M6", 35.752, 72.177], ["M6", 46.552, 72.177], ["M6", 57.352, 72.177], ["M6", 68.152, 72.177], ["M6", 78.952, 72.177], ["M6", 89.752, 72.177],
  ["M6", 3.352, 77.577], ["M6", 14.152, 77.577], ["M6", 24.952, 77.577], ["M6", 35.752, 77.577], ["M6", 46.552, 77.577], ["M6", 57.352, 77.577], ["M6", 68.152, 77.577], ["M6", 78.952, 77.577], ["M6", 89.752, 77.577],
  ["M6", 3.352, 82.977], ["M6", 14.152, 82.977], ["M6", 24.952, 82.977], ["M6", 35.752, 82.977], ["M6", 46.552, 82.977], ["M6", 57.352, 82.977], ["M6", 68.152, 82.977], ["M6", 78.952, 82.977], ["M6", 89.752, 82.977],
  ["M6", 3.352, 88.377], ["M6", 14.152, 88.377], ["M6", 24.952, 88.377], ["M6", 35.752, 88.377], ["M6", 46.552, 88.377], ["M6", 57.352, 88.377], ["M6", 68.152, 88.377], ["M6", 78.952, 88.377], ["M6", 89.752, 88.377],
  ["M6", 3.352, 93.777], ["M6", 14.152, 93.777], ["M6", 24.952, 93.777], ["M6", 35.752, 93.777], ["M6", 46.552, 93.777], ["M6", 57.352, 93.777], ["M6", 68.152, 93.777], ["M6", 78.952, 93.777], ["M6", 89.752, 93.777],
  ["M6", 3.352, 99.177], ["M6", 14.152, 99.177], ["M6", 24.952, 99.177], ["M6", 35.752, 99.177], ["M6", 46.552, 99.177], ["M6", 57.352, 99.177], ["M6", 68.152, 99.177], ["M6", 78.952, 99.177], ["M6", 89.752, 99.177]
]
sources.VSS = [
  ["M6", 4.440, 1.593], ["M6", 15.240, 1.593], ["M6", 26.040, 1.593], ["M6", 36.840, 1.593], ["M6", 47.640, 1.593], ["M6", 58.440, 1.593], ["M6", 69.240, 1.593], ["M6", 80.040, 1.593],
  ["M6", 4.440, 6.993], ["M6", 15.240, 6.993], ["M6", 26.040, 6.993], ["M6", 36.840, 6.993], ["M6", 47.640, 6.993], ["M6", 58.440, 6.993], ["M6", 69.240, 6.993], ["M6", 80.040, 6.993],
  ["M6", 4.440, 12.393], ["M6", 15.240, 12.393], ["M6", 26.040, 12.393], ["M6", 36.840, 12.393], ["M6", 47.640, 12.393], ["M6", 58.440, 12.393], ["M6", 69.240, 12.393], ["M6", 80.040, 12.393],
  ["M6", 4.440, 17.793], ["M6", 15.240, 17.793], ["M6", 26.040, 17.793], ["M6", 36.840, 17.793], ["M6", 47.640, 17.793], ["M6", 58.440, 17.793], ["M6", 69.240, 17.793], ["M6", 80.040, 17.793],
  ["M6", 4.440, 23.193], ["M6", 15.240, 23.193], ["M6", 26.040, 23.193], ["M6", 36.840, 23.193], ["M6", 47.640, 23.193], ["M6", 58.440, 23.193], ["M6", 69.240, 23.193], ["M6", 80.040, 23.193],
  ["M6", 4.440, 28.593], ["M6", 15.240, 28.593], ["M6", 26.040, 28.593], ["M6", 36.840, 28.593], ["M6", 47.640, 28.593], ["M6", 58.440, 28.593], ["M6", 69.240, 28.593], ["M6", 80.040, 28.593],
  ["M6", 4.440, 33.993], ["M6", 15.240, 33.993], ["M6", 26.040, 33.993], ["M6", 36.840, 33.993], ["M6", 47.640, 33.993], ["M6", 58.440, 33.993], ["M6", 69.240, 33.993], ["M6", 80.040, 33.993],
  ["M6", 4.440, 39.393], ["M6", 15.240, 39.393], ["M6", 26.040, 39.393], ["M6", 36.840, 39.393], ["M6", 47.640, 39.393], ["M6", 58.440, 39.393], ["M6", 69.240, 39.393], ["M6", 80.040, 39.393],
  ["M6", 4.440, 44.793], ["M6", 15.240, 44.793], ["M6", 26.040, 44.793], ["M6", 36.840, 44.793], ["M6", 47.640, 44.793], ["M6", 58.440, 44.793], ["M6", 69.240, 44.793], ["M6", 80.040, 44.793],
  ["M6", 4.440, 50.193], ["M6", 15.240, 50.193], ["M6", 26.040, 50.193], ["M6", 36.840, 50.193], ["M6", 47.640, 50.193], ["M6", 58.440, 50.193], ["M6", 69.240, 50.193], ["M6", 80.040, 50.193],
  ["M6", 4.440, 55.593], ["M6", 15.240, 55.593], ["M6", 26.040, 55.593], ["M6", 36.840, 55.593], ["M6", 47.640, 55.593], ["M6", 58.440, 55.593], ["M6", 69.240, 55.593], ["M6", 80.040, 55.593],
  ["M6", 4.440, 60.993], ["M6", 15.240, 60.993], ["M6", 26.040, 60.993], ["M6", 36.840, 60.993], ["M6", 47.640, 60.993], ["M6", 58.440, 60.993], ["M6", 69.240, 60.993], ["M6", 80.040, 60.993],
  ["M6", 4.440, 66.393], ["M6", 15.240, 66.393], ["M6", 26.040, 66.393], ["M6", 36.840, 66.393], ["M6", 47.640, 66.393], ["M6", 58.440, 66.393], ["M6", 69.240, 66.393], ["M6", 80.040, 66.393],
  ["M6", 4.440, 71.793], ["M6", 15.240, 71.793], ["M6", 26.040, 71.793], ["M6", 36.840, 71.793], ["M6", 47.640, 71.793], ["M6", 58.440, 71.793], ["M6", 69.240, 71.793], ["M6", 80.040, 71.793],
  ["M6", 4.440, 77.193], ["M6", 15.240, 77.193], ["M6", 26.040, 77.193], ["M6", 36.840, 77.193], ["M6", 47.640, 77.193], ["M6", 58.440, 77.193], ["M6", 69.240, 77.193], ["M6", 80.040, 77.193],
  ["M6", 4.440, 82.593], ["M6", 15.240, 82.593], ["M6", 26.040, 82.593], ["M6", 36.840, 82.593], ["M6", 47.640, 82.593], ["M6", 58.440, 82.593], ["M6", 69.240, 82.593], ["M6", 80.040, 82.593],
  ["M6", 4.440, 87.993], ["M6", 15.240, 87.993], ["M6", 26.040, 87.993], ["M6", 36.840, 87.993], ["M6", 47.640, 87.993], ["M6", 58.440, 87.993], ["M6", 69.240, 87.993], ["M6", 80.040, 87.993],
  ["M6", 4.440, 93.393], ["M6", 15.240, 93.393], ["M6", 26.040, 93.393], ["M6", 36.840, 93.393], ["M6", 47.640, 93.393], ["M6", 58.440, 93.393], ["M6", 69.240, 93.393], ["M6", 80.040, 93.393],
  ["M6", 4.440, 98.793], ["M6", 15.240, 98.793], ["M6", 26.040, 98.793], ["M6", 36.840, 98.793], ["M6", 47.640, 98.793], ["M6", 58.440, 98.793], ["M6", 69.240, 98.793], ["M6", 80.040, 98.793]
]
