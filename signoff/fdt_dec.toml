include = "signoff/fdt_dec.limits.toml"
design = "designs/fdt_dec.json"

[files]
synth = "build/fdt_dec/results/asap7/fdt_dec/base/1_2_yosys.v"
odb = "build/fdt_dec/results/asap7/fdt_dec/base/6_final.odb"
gds = "build/fdt_dec/results/asap7/fdt_dec/base/6_final.gds"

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
output_ns = [0.0, 1.42]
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
