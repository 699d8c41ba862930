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
