include = "signoff/fdt_top.limits.toml"
design = "designs/fdt_top.json"
patience = 4

# The flow's work folders, which a run may name with -D work=... and -D dec=...
[vars]
work = "build/fdt_top"
dec = "build/fdt_dec"

[files]
synth = "$work/results/asap7/fdt_top/base/1_2_yosys.v"
odb = "$work/results/asap7/fdt_top/base/6_final.odb"
gds = "$work/results/asap7/fdt_top/base/6_final.gds"

# Macros
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fdt_dec"
lef = "$dec/views/fdt_dec.lef"
gds = "$dec/results/asap7/fdt_dec/base/6_final.gds"
lib = { slow = "$dec/views/fdt_dec_slow.lib", fast = "$dec/views/fdt_dec_fast.lib", typical = "$dec/views/fdt_dec_typical.lib" }

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fdt_top.sdc"]
vars = { FDT_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/fdt_top.sdc"]
vars = { FDT_MODE = "shift" }

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the flow after floorplan and global placement"

# Inputs that the top never reads
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "byte address bits 1:0 are ignored, and no writable register is wider than 16 bits (Interface, Top ports and Registers)"

# Crossings
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_dec*.core_rst_n"]
modes = ["func"]
reason = "each partition synchronizes the core reset itself; the partition's own sign-off judges that synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets into each domain's own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_toggle", "u_regs.clear_toggle", "u_regs.status_req", "u_regs.status_ack", "u_apb_reset.reset", "u_regs.u_core_reset_copy.reset"]
modes = ["func"]
reason = "register block handshake between pclk and clk_core: write toggles, the status request and its acknowledge, and each domain's reset state, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ctrl_q", "u_regs.thresh0_q", "u_regs.thresh1_q", "u_regs.status_addr", "u_regs.read_data"]
modes = ["func"]
reason = "configuration, read address and read data are held while the handshake runs and are taken on a load that follows the synchronized toggle, request or acknowledge"

[[crossing]]
scheme = "other"
from = ["u_dec*.msg_valid", "u_dec*.msg_data"]
modes = ["func"]
reason = "the partitions' messages are launched by clk_half registers behind each partition's own divider, which the partition's Liberty view does not model, so they read as asynchronous here; flat timing across the hierarchy (make checks-flat) times them as clk_half paths; on run top-49's global routes with dec-23's routed partition (estimated parasitics at the top) setup is met by 1,131 ps at SS and hold is missed by up to 87.8 ps at FF and 27.2 ps at SS in func and 69.7 ps at FF in shift"

# POWER FEED POINTS
# Written by make -C flow/fdt_top power-sources (flow/scripts/power_sources.tcl).
[power]
sources.VDD = [
  ["M7", 4.168, 10.800],
  ["M7", 4.168, 32.400],
  ["M7", 4.168, 54.000],
  ["M7", 4.168, 75.600],
  ["M7", 4.168, 97.200],
  ["M7", 4.168, 118.800],
  ["M7", 4.168, 140.400],
  ["M7", 4.168, 162.000],
  ["M7", 4.168, 183.600],
  ["M7", 4.168, 205.200],
  ["M7", 4.168, 226.800],
  ["M7", 14.968, 10.800],
  ["M7", 14.968, 32.400],
  ["M7", 14.968, 54.000],
  ["M7", 14.968, 75.600],
  ["M7", 14.968, 97.200],
  ["M7", 14.968, 118.800],
  ["M7", 14.968, 140.400],
  ["M7", 14.968, 162.000],
  ["M7", 14.968, 183.600],
  ["M7", 14.968, 205.200],
  ["M7", 14.968, 226.800],
  ["M7", 25.768, 10.800],
  ["M7", 25.768, 32.400],
  ["M7", 25.768, 54.000],
  ["M7", 25.768, 75.600],
  ["M7", 25.768, 97.200],
  ["M7", 25.768, 118.800],
  ["M7", 25.768, 140.400],
  ["M7", 25.768, 162.000],
  ["M7", 25.768, 183.600],
  ["M7", 25.768, 205.200],
  ["M7", 25.768, 226.800],
  ["M7", 36.568, 10.800],
  ["M7", 36.568, 32.400],
  ["M7", 36.568, 54.000],
  ["M7", 36.568, 75.600],
  ["M7", 36.568, 97.200],
  ["M7", 36.568, 118.800],
  ["M7", 36.568, 140.400],
  ["M7", 36.568, 162.000],
  ["M7", 36.568, 183.600],
  ["M7", 36.568, 205.200],
  ["M7", 36.568, 226.800],
  ["M7", 47.368, 10.800],
  ["M7", 47.368, 32.400],
  ["M7", 47.368, 54.000],
  ["M7", 47.368, 75.600],
  ["M7", 47.368, 97.200],
  ["M7", 47.368, 118.800],
  ["M7", 47.368, 140.400],
  ["M7", 47.368, 162.000],
  ["M7", 47.368, 183.600],
  ["M7", 47.368, 205.200],
  ["M7", 47.368, 226.800],
  ["M7", 58.168, 10.800],
  ["M7", 58.168, 32.400],
  ["M7", 58.168, 54.000],
  ["M7", 58.168, 75.600],
  ["M7", 58.168, 97.200],
  ["M7", 58.168, 118.800],
  ["M7", 58.168, 140.400],
  ["M7", 58.168, 162.000],
  ["M7", 58.168, 183.600],
  ["M7", 58.168, 205.200],
  ["M7", 58.168, 226.800],
  ["M7", 68.968, 10.800],
  ["M7", 68.968, 32.400],
  ["M7", 68.968, 54.000],
  ["M7", 68.968, 75.600],
  ["M7", 68.968, 97.200],
  ["M7", 68.968, 118.800],
  ["M7", 68.968, 140.400],
  ["M7", 68.968, 162.000],
  ["M7", 68.968, 183.600],
  ["M7", 68.968, 205.200],
  ["M7", 68.968, 226.800],
  ["M7", 79.768, 10.800],
  ["M7", 79.768, 32.400],
  ["M7", 79.768, 54.000],
  ["M7", 79.768, 75.600],
  ["M7", 79.768, 97.200],
  ["M7", 79.768, 118.800],
  ["M7", 79.768, 140.400],
  ["M7", 79.768, 162.000],
  ["M7", 79.768, 183.600],
  ["M7", 79.768, 205.200],
  ["M7", 79.768, 226.800],
  ["M7", 90.568, 10.800],
  ["M7", 90.568, 32.400],
  ["M7", 90.568, 54.000],
  ["M7", 90.568, 75.600],
  ["M7", 90.568, 97.200],
  ["M7", 90.568, 118.800],
  ["M7", 90.568, 140.400],
  ["M7", 90.568, 162.000],
  ["M7", 90.568, 183.600],
  ["M7", 90.568, 205.200],
  ["M7", 90.568, 226.800],
  ["M7", 101.368, 10.800],
  ["M7", 101.368, 32.400],
  ["M7", 101.368, 54.000],
  ["M7", 101.368, 75.600],
  ["M7", 101.368, 97.200],
  ["M7", 101.368, 118.800],
  ["M7", 101.368, 140.400],
  ["M7", 101.368, 162.000],
  ["M7", 101.368, 183.600],
  ["M7", 101.368, 205.200],
  ["M7", 101.368, 226.800],
  ["M7", 112.168, 10.800],
  ["M7", 112.168, 32.400],
  ["M7", 112.168, 54.000],
  ["M7", 112.168, 75.600],
  ["M7", 112.168, 97.200],
  ["M7", 112.168, 118.800],
  ["M7", 112.168, 140.400],
  ["M7", 112.168, 162.000],
  ["M7", 112.168, 183.600],
  ["M7", 112.168, 205.200],
  ["M7", 112.168, 226.800],
  ["M7", 122.968, 10.800],
  ["M7", 122.968, 32.400],
  ["M7", 122.968, 54.000],
  ["M7", 122.968, 75.600],
  ["M7", 122.968, 97.200],
  ["M7", 122.968, 118.800],
  ["M7", 122.968, 140.400],
  ["M7", 122.968, 162.000],
  ["M7", 122.968, 183.600],
  ["M7", 122.968, 205.200],
  ["M7", 122.968, 226.800],
  ["M7", 133.768, 10.800],
  ["M7", 133.768, 32.400],
  ["M7", 133.768, 54.000],
  ["M7", 133.768, 75.600],
  ["M7", 133.768, 97.200],
  ["M7", 133.768, 118.800],
  ["M7", 133.768, 140.400],
  ["M7", 133.768, 162.000],
  ["M7", 133.768, 183.600],
  ["M7", 133.768, 205.200],
  ["M7", 133.768, 226.800],
  ["M7", 144.568, 10.800],
  ["M7", 144.568, 32.400],
  ["M7", 144.568, 54.000],
  ["M7", 144.568, 75.600],
  ["M7", 144.568, 97.200],
  ["M7", 144.568, 118.800],
  ["M7", 144.568, 140.400],
  ["M7", 144.568, 162.000],
  ["M7", 144.568, 183.600],
  ["M7", 144.568, 205.200],
  ["M7", 144.568, 226.800],
  ["M7", 155.368, 10.800],
  ["M7", 155.368, 32.400],
  ["M7", 155.368, 54.000],
  ["M7", 155.368, 75.600],
  ["M7", 155.368, 97.200],
  ["M7", 155.368, 118.800],
  ["M7", 155.368, 140.400],
  ["M7", 155.368, 162.000],
  ["M7", 155.368, 183.600],
  ["M7", 155.368, 205.200],
  ["M7", 155.368, 226.800],
  ["M7", 166.168, 10.800],
  ["M7", 166.168, 32.400],
  ["M7", 166.168, 54.000],
  ["M7", 166.168, 75.600],
  ["M7", 166.168, 97.200],
  ["M7", 166.168, 118.800],
  ["M7", 166.168, 140.400],
  ["M7", 166.168, 162.000],
  ["M7", 166.168, 183.600],
  ["M7", 166.168, 205.200],
  ["M7", 166.168, 226.800],
  ["M7", 176.968, 10.800],
  ["M7", 176.968, 32.400],
  ["M7", 176.968, 54.000],
  ["M7", 176.968, 75.600],
  ["M7", 176.968, 97.200],
  ["M7", 176.968, 118.800],
  ["M7", 176.968, 140.400],
  ["M7", 176.968, 162.000],
  ["M7", 176.968, 183.600],
  ["M7", 176.968, 205.200],
  ["M7", 176.968, 226.800],
  ["M7", 187.768, 10.800],
  ["M7", 187.768, 32.400],
  ["M7", 187.768, 54.000],
  ["M7", 187.768, 75.600],
  ["M7", 187.768, 97.200],
  ["M7", 187.768, 118.800],
  ["M7", 187.768, 140.400],
  ["M7", 187.768, 162.000],
  ["M7", 187.768, 183.600],
  ["M7", 187.768, 205.200],
  ["M7", 187.768, 226.800],
  ["M7", 198.568, 10.800],
  ["M7", 198.568, 32.400],
  ["M7", 198.568, 54.000],
  ["M7", 198.568, 75.600],
  ["M7", 198.568, 97.200],
  ["M7", 198.568, 118.800],
  ["M7", 198.568, 140.400],
  ["M7", 198.568, 162.000],
  ["M7", 198.568, 183.600],
  ["M7", 198.568, 205.200],
  ["M7", 198.568, 226.800],
  ["M7", 209.368, 10.800],
  ["M7", 209.368, 32.400],
  ["M7", 209.368, 54.000],
  ["M7", 209.368, 75.600],
  ["M7", 209.368, 97.200],
  ["M7", 209.368, 118.800],
  ["M7", 209.368, 140.400],
  ["M7", 209.368, 162.000],
  ["M7", 209.368, 183.600],
  ["M7", 209.368, 205.200],
  ["M7", 209.368, 226.800],
  ["M7", 220.168, 10.800],
  ["M7", 220.168, 32.400],
  ["M7", 220.168, 54.000],
  ["M7", 220.168, 75.600],
  ["M7", 220.168, 97.200],
  ["M7", 220.168, 118.800],
  ["M7", 220.168, 140.400],
  ["M7", 220.168, 162.000],
  ["M7", 220.168, 183.600],
  ["M7", 220.168, 205.200],
  ["M7", 220.168, 226.800],
  ["M7", 230.968, 10.800],
  ["M7", 230.968, 32.400],
  ["M7", 230.968, 54.000],
  ["M7", 230.968, 75.600],
  ["M7", 230.968, 97.200],
  ["M7", 230.968, 118.800],
  ["M7", 230.968, 140.400],
  ["M7", 230.968, 162.000],
  ["M7", 230.968, 183.600],
  ["M7", 230.968, 205.200],
  ["M7", 230.968, 226.800],
  ["M7", 241.768, 10.800],
  ["M7", 241.768, 32.400],
  ["M7", 241.768, 54.000],
  ["M7", 241.768, 75.600],
  ["M7", 241.768, 97.200],
  ["M7", 241.768, 118.800],
  ["M7", 241.768, 140.400],
  ["M7", 241.768, 162.000],
  ["M7", 241.768, 183.600],
  ["M7", 241.768, 205.200],
  ["M7", 241.768, 226.800],
  ["M7", 252.568, 10.800],
  ["M7", 252.568, 32.400],
  ["M7", 252.568, 54.000],
  ["M7", 252.568, 75.600],
  ["M7", 252.568, 97.200],
  ["M7", 252.568, 118.800],
  ["M7", 252.568, 140.400],
  ["M7", 252.568, 162.000],
  ["M7", 252.568, 183.600],
  ["M7", 252.568, 205.200],
  ["M7", 252.568, 226.800],
  ["M7", 263.368, 10.800],
  ["M7", 263.368, 32.400],
  ["M7", 263.368, 54.000],
  ["M7", 263.368, 75.600],
  ["M7", 263.368, 97.200],
  ["M7", 263.368, 118.800],
  ["M7", 263.368, 140.400],
  ["M7", 263.368, 162.000],
  ["M7", 263.368, 183.600],
  ["M7", 263.368, 205.200],
  ["M7", 263.368, 226.800],
  ["M7", 274.168, 10.800],
  ["M7", 274.168, 32.400],
  ["M7", 274.168, 54.000],
  ["M7", 274.168, 75.600],
  ["M7", 274.168, 97.200],
  ["M7", 274.168, 118.800],
  ["M7", 274.168, 140.400],
  ["M7", 274.168, 162.000],
  ["M7", 274.168, 183.600],
  ["M7", 274.168, 205.200],
  ["M7", 274.168, 226.800],
  ["M7", 284.968, 10.800],
  ["M7", 284.968, 32.400],
  ["M7", 284.968, 54.000],
  ["M7", 284.968, 75.600],
  ["M7", 284.968, 97.200],
  ["M7", 284.968, 118.800],
  ["M7", 284.968, 140.400],
  ["M7", 284.968, 162.000],
  ["M7", 284.968, 183.600],
  ["M7", 284.968, 205.200],
  ["M7", 284.968, 226.800],
  ["M7", 295.768, 10.800],
  ["M7", 295.768, 32.400],
  ["M7", 295.768, 54.000],
  ["M7", 295.768, 75.600],
  ["M7", 295.768, 97.200],
  ["M7", 295.768, 118.800],
  ["M7", 295.768, 140.400],
  ["M7", 295.768, 162.000],
  ["M7", 295.768, 183.600],
  ["M7", 295.768, 205.200],
  ["M7", 295.768, 226.800],
  ["M7", 306.568, 10.800],
  ["M7", 306.568, 32.400],
  ["M7", 306.568, 54.000],
  ["M7", 306.568, 75.600],
  ["M7", 306.568, 97.200],
  ["M7", 306.568, 118.800],
  ["M7", 306.568, 140.400],
  ["M7", 306.568, 162.000],
  ["M7", 306.568, 183.600],
  ["M7", 306.568, 205.200],
  ["M7", 306.568, 226.800],
  ["M7", 317.368, 10.800],
  ["M7", 317.368, 32.400],
  ["M7", 317.368, 54.000],
  ["M7", 317.368, 75.600],
  ["M7", 317.368, 97.200],
  ["M7", 317.368, 118.800],
  ["M7", 317.368, 140.400],
  ["M7", 317.368, 162.000],
  ["M7", 317.368, 183.600],
  ["M7", 317.368, 205.200],
  ["M7", 317.368, 226.800],
  ["M7", 328.168, 10.800],
  ["M7", 328.168, 32.400],
  ["M7", 328.168, 54.000],
  ["M7", 328.168, 75.600],
  ["M7", 328.168, 97.200],
  ["M7", 328.168, 118.800],
  ["M7", 328.168, 140.400],
  ["M7", 328.168, 162.000],
  ["M7", 328.168, 183.600],
  ["M7", 328.168, 205.200],
  ["M7", 328.168, 226.800],
  ["M7", 338.968, 10.800],
  ["M7", 338.968, 32.400],
  ["M7", 338.968, 54.000],
  ["M7", 338.968, 75.600],
  ["M7", 338.968, 97.200],
  ["M7", 338.968, 118.800],
  ["M7", 338.968, 140.400],
  ["M7", 338.968, 162.000],
  ["M7", 338.968, 183.600],
  ["M7", 338.968, 205.200],
  ["M7", 338.968, 226.800],
  ["M7", 349.768, 10.800],
  ["M7", 349.768, 32.400],
  ["M7", 349.768, 54.000],
  ["M7", 349.768, 75.600],
  ["M7", 349.768, 97.200],
  ["M7", 349.768, 118.800],
  ["M7", 349.768, 140.400],
  ["M7", 349.768, 162.000],
  ["M7", 349.768, 183.600],
  ["M7", 349.768, 205.200],
  ["M7", 349.768, 226.800],
  ["M7", 360.568, 10.800],
  ["M7", 360.568, 32.400],
  ["M7", 360.568, 54.000],
  ["M7", 360.568, 75.600],
  ["M7", 360.568, 97.200],
  ["M7", 360.568, 118.800],
  ["M7", 360.568, 140.400],
  ["M7", 360.568, 162.000],
  ["M7", 360.568, 183.600],
  ["M7", 360.568, 205.200],
  ["M7", 360.568, 226.800],
  ["M7", 371.368, 10.800],
  ["M7", 371.368, 32.400],
  ["M7", 371.368, 54.000],
  ["M7", 371.368, 75.600],
  ["M7", 371.368, 97.200],
  ["M7", 371.368, 118.800],
  ["M7", 371.368, 140.400],
  ["M7", 371.368, 162.000],
  ["M7", 371.368, 183.600],
  ["M7", 371.368, 205.200],
  ["M7", 371.368, 226.800],
  ["M7", 382.168, 10.800],
  ["M7", 382.168, 32.400],
  ["M7", 382.168, 54.000],
  ["M7", 382.168, 75.600],
  ["M7", 382.168, 97.200],
  ["M7", 382.168, 118.800],
  ["M7", 382.168, 140.400],
  ["M7", 382.168, 162.000],
  ["M7", 382.168, 183.600],
  ["M7", 382.168, 205.200],
  ["M7", 382.168, 226.800],
  ["M7", 392.968, 10.800],
  ["M7", 392.968, 32.400],
  ["M7", 392.968, 54.000],
  ["M7", 392.968, 75.600],
  ["M7", 392.968, 97.200],
  ["M7", 392.968, 118.800],
  ["M7", 392.968, 140.400],
  ["M7", 392.968, 162.000],
  ["M7", 392.968, 183.600],
  ["M7", 392.968, 205.200],
  ["M7", 392.968, 226.800],
  ["M7", 403.768, 10.800],
  ["M7", 403.768, 32.400],
  ["M7", 403.768, 54.000],
  ["M7", 403.768, 75.600],
  ["M7", 403.768, 97.200],
  ["M7", 403.768, 118.800],
  ["M7", 403.768, 140.400],
  ["M7", 403.768, 162.000],
  ["M7", 403.768, 183.600],
  ["M7", 403.768, 205.200],
  ["M7", 403.768, 226.800],
  ["M7", 414.568, 10.800],
  ["M7", 414.568, 32.400],
  ["M7", 414.568, 54.000],
  ["M7", 414.568, 75.600],
  ["M7", 414.568, 97.200],
  ["M7", 414.568, 118.800],
  ["M7", 414.568, 140.400],
  ["M7", 414.568, 162.000],
  ["M7", 414.568, 183.600],
  ["M7", 414.568, 205.200],
  ["M7", 414.568, 226.800],
  ["M7", 425.368, 10.800],
  ["M7", 425.368, 32.400],
  ["M7", 425.368, 54.000],
  ["M7", 425.368, 75.600],
  ["M7", 425.368, 97.200],
  ["M7", 425.368, 118.800],
  ["M7", 425.368, 140.400],
  ["M7", 425.368, 162.000],
  ["M7", 425.368, 183.600],
  ["M7", 425.368, 205.200],
  ["M7", 425.368, 226.800],
  ["M7", 436.168, 10.800],
  ["M7", 436.168, 32.400],
  ["M7", 436.168, 54.000],
  ["M7", 436.168, 75.600],
  ["M7", 436.168, 97.200],
  ["M7", 436.168, 118.800],
  ["M7", 436.168, 140.400],
  ["M7", 436.168, 162.000],
  ["M7", 436.168, 183.600],
  ["M7", 436.168, 205.200],
  ["M7", 436.168, 226.800],
  ["M7", 446.968, 10.800],
  ["M7", 446.968, 32.400],
  ["M7", 446.968, 54.000],
  ["M7", 446.968, 75.600],
  ["M7", 446.968, 97.200],
  ["M7", 446.968, 118.800],
  ["M7", 446.968, 140.400],
  ["M7", 446.968, 162.000],
  ["M7", 446.968, 183.600],
  ["M7", 446.968, 205.200],
  ["M7", 446.968, 226.800],
  ["M7", 457.768, 10.800],
  ["M7", 457.768, 32.400],
  ["M7", 457.768, 54.000],
  ["M7", 457.768, 75.600],
  ["M7", 457.768, 97.200],
  ["M7", 457.768, 118.800],
  ["M7", 457.768, 140.400],
  ["M7", 457.768, 162.000],
  ["M7", 457.768, 183.600],
  ["M7", 457.768, 205.200],
  ["M7", 457.768, 226.800],
  ["M7", 468.568, 10.800],
  ["M7", 468.568, 32.400],
  ["M7", 468.568, 54.000],
  ["M7", 468.568, 75.600],
  ["M7", 468.568, 97.200],
  ["M7", 468.568, 118.800],
  ["M7", 468.568, 140.400],
  ["M7", 468.568, 162.000],
  ["M7", 468.568, 183.600],
  ["M7", 468.568, 205.200],
  ["M7", 468.568, 226.800],
  ["M7", 479.368, 10.800],
  ["M7", 479.368, 32.400],
  ["M7", 479.368, 54.000],
  ["M7", 479.368, 75.600],
  ["M7", 479.368, 97.200],
  ["M7", 479.368, 118.800],
  ["M7", 479.368, 140.400],
  ["M7", 479.368, 162.000],
  ["M7", 479.368, 183.600],
  ["M7", 479.368, 205.200],
  ["M7", 479.368, 226.800]
]
sources.VSS = [
  ["M7", 3.080, 10.800],
  ["M7", 3.080, 32.400],
  ["M7", 3.080, 54.000],
  ["M7", 3.080, 75.600],
  ["M7", 3.080, 97.200],
  ["M7", 3.080, 118.800],
  ["M7", 3.080, 140.400],
  ["M7", 3.080, 162.000],
  ["M7", 3.080, 183.600],
  ["M7", 3.080, 205.200],
  ["M7", 3.080, 226.800],
  ["M7", 13.880, 10.800],
  ["M7", 13.880, 32.400],
  ["M7", 13.880, 54.000],
  ["M7", 13.880, 75.600],
  ["M7", 13.880, 97.200],
  ["M7", 13.880, 118.800],
  ["M7", 13.880, 140.400],
  ["M7", 13.880, 162.000],
  ["M7", 13.880, 183.600],
  ["M7", 13.880, 205.200],
  ["M7", 13.880, 226.800],
  ["M7", 24.680, 10.800],
  ["M7", 24.680, 32.400],
  ["M7", 24.680, 54.000],
  ["M7", 24.680, 75.600],
  ["M7", 24.680, 97.200],
  ["M7", 24.680, 118.800],
  ["M7", 24.680, 140.400],
  ["M7", 24.680, 162.000],
  ["M7", 24.680, 183.600],
  ["M7", 24.680, 205.200],
  ["M7", 24.680, 226.800],
  ["M7", 35.480, 10.800],
  ["M7", 35.480, 32.400],
  ["M7", 35.480, 54.000],
  ["M7", 35.480, 75.600],
  ["M7", 35.480, 97.200],
  ["M7", 35.480, 118.800],
  ["M7", 35.480, 140.400],
  ["M7", 35.480, 162.000],
  ["M7", 35.480, 183.600],
  ["M7", 35.480, 205.200],
  ["M7", 35.480, 226.800],
  ["M7", 46.280, 10.800],
  ["M7", 46.280, 32.400],
  ["M7", 46.280, 54.000],
  ["M7", 46.280, 75.600],
  ["M7", 46.280, 97.200],
  ["M7", 46.280, 118.800],
  ["M7", 46.280, 140.400],
  ["M7", 46.280, 162.000],
  ["M7", 46.280, 183.600],
  ["M7", 46.280, 205.200],
  ["M7", 46.280, 226.800],
  ["M7", 57.080, 10.800],
  ["M7", 57.080, 32.400],
  ["M7", 57.080, 54.000],
  ["M7", 57.080, 75.600],
  ["M7", 57.080, 97.200],
  ["M7", 57.080, 118.800],
  ["M7", 57.080, 140.400],
  ["M7", 57.080, 162.000],
  ["M7", 57.080, 183.600],
  ["M7", 57.080, 205.200],
  ["M7", 57.080, 226.800],
  ["M7", 67.880, 10.800],
  ["M7", 67.880, 32.400],
  ["M7", 67.880, 54.000],
  ["M7", 67.880, 75.600],
  ["M7", 67.880, 97.200],
  ["M7", 67.880, 118.800],
  ["M7", 67.880, 140.400],
  ["M7", 67.880, 162.000],
  ["M7", 67.880, 183.600],
  ["M7", 67.880, 205.200],
  ["M7", 67.880, 226.800],
  ["M7", 78.680, 10.800],
  ["M7", 78.680, 32.400],
  ["M7", 78.680, 54.000],
  ["M7", 78.680, 75.600],
  ["M7", 78.680, 97.200],
  ["M7", 78.680, 118.800],
  ["M7", 78.680, 140.400],
  ["M7", 78.680, 162.000],
  ["M7", 78.680, 183.600],
  ["M7", 78.680, 205.200],
  ["M7", 78.680, 226.800],
  ["M7", 89.480, 10.800],
  ["M7", 89.480, 32.400],
  ["M7", 89.480, 54.000],
  ["M7", 89.480, 75.600],
  ["M7", 89.480, 97.200],
  ["M7", 89.480, 118.800],
  ["M7", 89.480, 140.400],
  ["M7", 89.480, 162.000],
  ["M7", 89.480, 183.600],
  ["M7", 89.480, 205.200],
  ["M7", 89.480, 226.800],
  ["M7", 100.280, 10.800],
  ["M7", 100.280, 32.400],
  ["M7", 100.280, 54.000],
  ["M7", 100.280, 75.600],
  ["M7", 100.280, 97.200],
  ["M7", 100.280, 118.800],
  ["M7", 100.280, 140.400],
  ["M7", 100.280, 162.000],
  ["M7", 100.280, 183.600],
  ["M7", 100.280, 205.200],
  ["M7", 100.280, 226.800],
  ["M7", 111.080, 10.800],
  ["M7", 111.080, 32.400],
  ["M7", 111.080, 54.000],
  ["M7", 111.080, 75.600],
  ["M7", 111.080, 97.200],
  ["M7", 111.080, 118.800],
  ["M7", 111.080, 140.400],
  ["M7", 111.080, 162.000],
  ["M7", 111.080, 183.600],
  ["M7", 111.080, 205.200],
  ["M7", 111.080, 226.800],
  ["M7", 121.880, 10.800],
  ["M7", 121.880, 32.400],
  ["M7", 121.880, 54.000],
  ["M7", 121.880, 75.600],
  ["M7", 121.880, 97.200],
  ["M7", 121.880, 118.800],
  ["M7", 121.880, 140.400],
  ["M7", 121.880, 162.000],
  ["M7", 121.880, 183.600],
  ["M7", 121.880, 205.200],
  ["M7", 121.880, 226.800],
  ["M7", 132.680, 10.800],
  ["M7", 132.680, 32.400],
  ["M7", 132.680, 54.000],
  ["M7", 132.680, 75.600],
  ["M7", 132.680, 97.200],
  ["M7", 132.680, 118.800],
  ["M7", 132.680, 140.400],
  ["M7", 132.680, 162.000],
  ["M7", 132.680, 183.600],
  ["M7", 132.680, 205.200],
  ["M7", 132.680, 226.800],
  ["M7", 143.480, 10.800],
  ["M7", 143.480, 32.400],
  ["M7", 143.480, 54.000],
  ["M7", 143.480, 75.600],
  ["M7", 143.480, 97.200],
  ["M7", 143.480, 118.800],
  ["M7", 143.480, 140.400],
  ["M7", 143.480, 162.000],
  ["M7", 143.480, 183.600],
  ["M7", 143.480, 205.200],
  ["M7", 143.480, 226.800],
  ["M7", 154.280, 10.800],
  ["M7", 154.280, 32.400],
  ["M7", 154.280, 54.000],
  ["M7", 154.280, 75.600],
  ["M7", 154.280, 97.200],
  ["M7", 154.280, 118.800],
  ["M7", 154.280, 140.400],
  ["M7", 154.280, 162.000],
  ["M7", 154.280, 183.600],
  ["M7", 154.280, 205.200],
  ["M7", 154.280, 226.800],
  ["M7", 165.080, 10.800],
  ["M7", 165.080, 32.400],
  ["M7", 165.080, 54.000],
  ["M7", 165.080, 75.600],
  ["M7", 165.080, 97.200],
  ["M7", 165.080, 118.800],
  ["M7", 165.080, 140.400],
  ["M7", 165.080, 162.000],
  ["M7", 165.080, 183.600],
  ["M7", 165.080, 205.200],
  ["M7", 165.080, 226.800],
  ["M7", 175.880, 10.800],
  ["M7", 175.880, 32.400],
  ["M7", 175.880, 54.000],
  ["M7", 175.880, 75.600],
  ["M7", 175.880, 97.200],
  ["M7", 175.880, 118.800],
  ["M7", 175.880, 140.400],
  ["M7", 175.880, 162.000],
  ["M7", 175.880, 183.600],
  ["M7", 175.880, 205.200],
  ["M7", 175.880, 226.800],
  ["M7", 186.680, 10.800],
  ["M7", 186.680, 32.400],
  ["M7", 186.680, 54.000],
  ["M7", 186.680, 75.600],
  ["M7", 186.680, 97.200],
  ["M7", 186.680, 118.800],
  ["M7", 186.680, 140.400],
  ["M7", 186.680, 162.000],
  ["M7", 186.680, 183.600],
  ["M7", 186.680, 205.200],
  ["M7", 186.680, 226.800],
  ["M7", 197.480, 10.800],
  ["M7", 197.480, 32.400],
  ["M7", 197.480, 54.000],
  ["M7", 197.480, 75.600],
  ["M7", 197.480, 97.200],
  ["M7", 197.480, 118.800],
  ["M7", 197.480, 140.400],
  ["M7", 197.480, 162.000],
  ["M7", 197.480, 183.600],
  ["M7", 197.480, 205.200],
  ["M7", 197.480, 226.800],
  ["M7", 208.280, 10.800],
  ["M7", 208.280, 32.400],
  ["M7", 208.280, 54.000],
  ["M7", 208.280, 75.600],
  ["M7", 208.280, 97.200],
  ["M7", 208.280, 118.800],
  ["M7", 208.280, 140.400],
  ["M7", 208.280, 162.000],
  ["M7", 208.280, 183.600],
  ["M7", 208.280, 205.200],
  ["M7", 208.280, 226.800],
  ["M7", 219.080, 10.800],
  ["M7", 219.080, 32.400],
  ["M7", 219.080, 54.000],
  ["M7", 219.080, 75.600],
  ["M7", 219.080, 97.200],
  ["M7", 219.080, 118.800],
  ["M7", 219.080, 140.400],
  ["M7", 219.080, 162.000],
  ["M7", 219.080, 183.600],
  ["M7", 219.080, 205.200],
  ["M7", 219.080, 226.800],
  ["M7", 229.880, 10.800],
  ["M7", 229.880, 32.400],
  ["M7", 229.880, 54.000],
  ["M7", 229.880, 75.600],
  ["M7", 229.880, 97.200],
  ["M7", 229.880, 118.800],
  ["M7", 229.880, 140.400],
  ["M7", 229.880, 162.000],
  ["M7", 229.880, 183.600],
  ["M7", 229.880, 205.200],
  ["M7", 229.880, 226.800],
  ["M7", 240.680, 10.800],
  ["M7", 240.680, 32.400],
  ["M7", 240.680, 54.000],
  ["M7", 240.680, 75.600],
  ["M7", 240.680, 97.200],
  ["M7", 240.680, 118.800],
  ["M7", 240.680, 140.400],
  ["M7", 240.680, 162.000],
  ["M7", 240.680, 183.600],
  ["M7", 240.680, 205.200],
  ["M7", 240.680, 226.800],
  ["M7", 251.480, 10.800],
  ["M7", 251.480, 32.400],
  ["M7", 251.480, 54.000],
  ["M7", 251.480, 75.600],
  ["M7", 251.480, 97.200],
  ["M7", 251.480, 118.800],
  ["M7", 251.480, 140.400],
  ["M7", 251.480, 162.000],
  ["M7", 251.480, 183.600],
  ["M7", 251.480, 205.200],
  ["M7", 251.480, 226.800],
  ["M7", 262.280, 10.800],
  ["M7", 262.280, 32.400],
  ["M7", 262.280, 54.000],
  ["M7", 262.280, 75.600],
  ["M7", 262.280, 97.200],
  ["M7", 262.280, 118.800],
  ["M7", 262.280, 140.400],
  ["M7", 262.280, 162.000],
  ["M7", 262.280, 183.600],
  ["M7", 262.280, 205.200],
  ["M7", 262.280, 226.800],
  ["M7", 273.080, 10.800],
  ["M7", 273.080, 32.400],
  ["M7", 273.080, 54.000],
  ["M7", 273.080, 75.600],
  ["M7", 273.080, 97.200],
  ["M7", 273.080, 118.800],
  ["M7", 273.080, 140.400],
  ["M7", 273.080, 162.000],
  ["M7", 273.080, 183.600],
  ["M7", 273.080, 205.200],
  ["M7", 273.080, 226.800],
  ["M7", 283.880, 10.800],
  ["M7", 283.880, 32.400],
  ["M7", 283.880, 54.000],
  ["M7", 283.880, 75.600],
  ["M7", 283.880, 97.200],
  ["M7", 283.880, 118.800],
  ["M7", 283.880, 140.400],
  ["M7", 283.880, 162.000],
  ["M7", 283.880, 183.600],
  ["M7", 283.880, 205.200],
  ["M7", 283.880, 226.800],
  ["M7", 294.680, 10.800],
  ["M7", 294.680, 32.400],
  ["M7", 294.680, 54.000],
  ["M7", 294.680, 75.600],
  ["M7", 294.680, 97.200],
  ["M7", 294.680, 118.800],
  ["M7", 294.680, 140.400],
  ["M7", 294.680, 162.000],
  ["M7", 294.680, 183.600],
  ["M7", 294.680, 205.200],
  ["M7", 294.680, 226.800],
  ["M7", 305.480, 10.800],
  ["M7", 305.480, 32.400],
  ["M7", 305.480, 54.000],
  ["M7", 305.480, 75.600],
  ["M7", 305.480, 97.200],
  ["M7", 305.480, 118.800],
  ["M7", 305.480, 140.400],
  ["M7", 305.480, 162.000],
  ["M7", 305.480, 183.600],
  ["M7", 305.480, 205.200],
  ["M7", 305.480, 226.800],
  ["M7", 316.280, 10.800],
  ["M7", 316.280, 32.400],
  ["M7", 316.280, 54.000],
  ["M7", 316.280, 75.600],
  ["M7", 316.280, 97.200],
  ["M7", 316.280, 118.800],
  ["M7", 316.280, 140.400],
  ["M7", 316.280, 162.000],
  ["M7", 316.280, 183.600],
  ["M7", 316.280, 205.200],
  ["M7", 316.280, 226.800],
  ["M7", 327.080, 10.800],
  ["M7", 327.080, 32.400],
  ["M7", 327.080, 54.000],
  ["M7", 327.080, 75.600],
  ["M7", 327.080, 97.200],
  ["M7", 327.080, 118.800],
  ["M7", 327.080, 140.400],
  ["M7", 327.080, 162.000],
  ["M7", 327.080, 183.600],
  ["M7", 327.080, 205.200],
  ["M7", 327.080, 226.800],
  ["M7", 337.880, 10.800],
  ["M7", 337.880, 32.400],
  ["M7", 337.880, 54.000],
  ["M7", 337.880, 75.600],
  ["M7", 337.880, 97.200],
  ["M7", 337.880, 118.800],
  ["M7", 337.880, 140.400],
  ["M7", 337.880, 162.000],
  ["M7", 337.880, 183.600],
  ["M7", 337.880, 205.200],
  ["M7", 337.880, 226.800],
  ["M7", 348.680, 10.800],
  ["M7", 348.680, 32.400],
  ["M7", 348.680, 54.000],
  ["M7", 348.680, 75.600],
  ["M7", 348.680, 97.200],
  ["M7", 348.680, 118.800],
  ["M7", 348.680, 140.400],
  ["M7", 348.680, 162.000],
  ["M7", 348.680, 183.600],
  ["M7", 348.680, 205.200],
  ["M7", 348.680, 226.800],
  ["M7", 359.480, 10.800],
  ["M7", 359.480, 32.400],
  ["M7", 359.480, 54.000],
  ["M7", 359.480, 75.600],
  ["M7", 359.480, 97.200],
  ["M7", 359.480, 118.800],
  ["M7", 359.480, 140.400],
  ["M7", 359.480, 162.000],
  ["M7", 359.480, 183.600],
  ["M7", 359.480, 205.200],
  ["M7", 359.480, 226.800],
  ["M7", 370.280, 10.800],
  ["M7", 370.280, 32.400],
  ["M7", 370.280, 54.000],
  ["M7", 370.280, 75.600],
  ["M7", 370.280, 97.200],
  ["M7", 370.280, 118.800],
  ["M7", 370.280, 140.400],
  ["M7", 370.280, 162.000],
  ["M7", 370.280, 183.600],
  ["M7", 370.280, 205.200],
  ["M7", 370.280, 226.800],
  ["M7", 381.080, 10.800],
  ["M7", 381.080, 32.400],
  ["M7", 381.080, 54.000],
  ["M7", 381.080, 75.600],
  ["M7", 381.080, 97.200],
  ["M7", 381.080, 118.800],
  ["M7", 381.080, 140.400],
  ["M7", 381.080, 162.000],
  ["M7", 381.080, 183.600],
  ["M7", 381.080, 205.200],
  ["M7", 381.080, 226.800],
  ["M7", 391.880, 10.800],
  ["M7", 391.880, 32.400],
  ["M7", 391.880, 54.000],
  ["M7", 391.880, 75.600],
  ["M7", 391.880, 97.200],
  ["M7", 391.880, 118.800],
  ["M7", 391.880, 140.400],
  ["M7", 391.880, 162.000],
  ["M7", 391.880, 183.600],
  ["M7", 391.880, 205.200],
  ["M7", 391.880, 226.800],
  ["M7", 402.680, 10.800],
  ["M7", 402.680, 32.400],
  ["M7", 402.680, 54.000],
  ["M7", 402.680, 75.600],
  ["M7", 402.680, 97.200],
  ["M7", 402.680, 118.800],
  ["M7", 402.680, 140.400],
  ["M7", 402.680, 162.000],
  ["M7", 402.680, 183.600],
  ["M7", 402.680, 205.200],
  ["M7", 402.680, 226.800],
  ["M7", 413.480, 10.800],
  ["M7", 413.480, 32.400],
  ["M7", 413.480, 54.000],
  ["M7", 413.480, 75.600],
  ["M7", 413.480, 97.200],
  ["M7", 413.480, 118.800],
  ["M7", 413.480, 140.400],
  ["M7", 413.480, 162.000],
  ["M7", 413.480, 183.600],
  ["M7", 413.480, 205.200],
  ["M7", 413.480, 226.800],
  ["M7", 424.280, 10.800],
  ["M7", 424.280, 32.400],
  ["M7", 424.280, 54.000],
  ["M7", 424.280, 75.600],
  ["M7", 424.280, 97.200],
  ["M7", 424.280, 118.800],
  ["M7", 424.280, 140.400],
  ["M7", 424.280, 162.000],
  ["M7", 424.280, 183.600],
  ["M7", 424.280, 205.200],
  ["M7", 424.280, 226.800],
  ["M7", 435.080, 10.800],
  ["M7", 435.080, 32.400],
  ["M7", 435.080, 54.000],
  ["M7", 435.080, 75.600],
  ["M7", 435.080, 97.200],
  ["M7", 435.080, 118.800],
  ["M7", 435.080, 140.400],
  ["M7", 435.080, 162.000],
  ["M7", 435.080, 183.600],
  ["M7", 435.080, 205.200],
  ["M7", 435.080, 226.800],
  ["M7", 445.880, 10.800],
  ["M7", 445.880, 32.400],
  ["M7", 445.880, 54.000],
  ["M7", 445.880, 75.600],
  ["M7", 445.880, 97.200],
  ["M7", 445.880, 118.800],
  ["M7", 445.880, 140.400],
  ["M7", 445.880, 162.000],
  ["M7", 445.880, 183.600],
  ["M7", 445.880, 205.200],
  ["M7", 445.880, 226.800],
  ["M7", 456.680, 10.800],
  ["M7", 456.680, 32.400],
  ["M7", 456.680, 54.000],
  ["M7", 456.680, 75.600],
  ["M7", 456.680, 97.200],
  ["M7", 456.680, 118.800],
  ["M7", 456.680, 140.400],
  ["M7", 456.680, 162.000],
  ["M7", 456.680, 183.600],
  ["M7", 456.680, 205.200],
  ["M7", 456.680, 226.800],
  ["M7", 467.480, 10.800],
  ["M7", 467.480, 32.400],
  ["M7", 467.480, 54.000],
  ["M7", 467.480, 75.600],
  ["M7", 467.480, 97.200],
  ["M7", 467.480, 118.800],
  ["M7", 467.480, 140.400],
  ["M7", 467.480, 162.000],
  ["M7", 467.480, 183.600],
  ["M7", 467.480, 205.200],
  ["M7", 467.480, 226.800],
  ["M7", 478.280, 10.800],
  ["M7", 478.280, 32.400],
  ["M7", 478.280, 54.000],
  ["M7", 478.280, 75.600],
  ["M7", 478.280, 97.200],
  ["M7", 478.280, 118.800],
  ["M7", 478.280, 140.400],
  ["M7", 478.280, 162.000],
  ["M7", 478.280, 183.600],
  ["M7", 478.280, 205.200],
  ["M7", 478.280, 226.800]
]
