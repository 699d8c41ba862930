# Top fdt_top: transaction pairer, capture FIFOs and register block
kind = "block"
kit = "asap7"
cells = 60000                      # ceiling: twice the top's planned 30,000 own cells, corrected from 18,000:
                                   # the specification's 126,000 placed cells less four partitions of
                                   # 24,081 at the largest lane-queue depth (8)

[timing]
max_delay_ns = 0.888               # bound on crossings between pclk and the core family, and on asynchronous resets

# Functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8888                 # 1,125 MHz
uncertainty_ns = [0.008, 0.0267]   # hold 8 ps, setup 3% of period

[[timing.clock]]
name = "clk_half"
modes = ["func"]
period_ns = 1.7777                 # 562.5 MHz, /2 of clk_core
uncertainty_ns = [0.008, 0.0534]

[[timing.clock]]
name = "clk_qtr"
modes = ["func"]
period_ns = 3.5555                 # 281.25 MHz, /4 of clk_core
uncertainty_ns = [0.008, 0.1067]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0                   # APB3, 100 MHz, asynchronous
uncertainty_ns = [0.008, 0.3]

# Scan shift, dividers bypassed
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # 100 MHz
uncertainty_ns = [0.008, 0.3]

# South flit ports
[[timing.port]]
name = "flit*"
modes = ["func"]
input_ns = [0.0, 0.440]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# North record ports on clk_qtr
[[timing.port]]
name = "rec*"
modes = ["func"]
input_ns = [0.0, 1.600]            # rec*_ready
output_ns = [0.0, 1.420]           # rec*_valid, rec*_data
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# West APB3 on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Trigger, strobe and the rest on clk_core
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[limits]
ir_drop_pct = 2.0                  # top share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram7_256x256 = 12.0

# Rate and latency from the bench
[[goal]]
figure = "bench_ingress_gbps"      # lowest of the four directions, sustained workload
min = 72.0

[[goal]]
figure = "bench_lookups_per_half_cycle"   # lowest of the two links, sustained workload
min = 8.0

[[goal]]
figure = "bench_trigger_latency_cycles"   # flit beat to trigger decision, run without contention
max = 20

# Outline: a 2:1 die around the partition row on the south edge (4 x 91.37 um and three
# 12 um channels, 401.5 um), with the top's band above it. The row sets the smallest such
# die, about 407 x 204 um. In 415 x 207 um a top of 30,000 to 47,000 own cells with its
# 20 SRAMs (15,666 um2) stands at about 43 to 52% of the core outside the partitions.
[[goal]]
figure = "die_area_um2"
max = 86000
