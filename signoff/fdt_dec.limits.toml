# Partition fdt_dec: one link direction of the flit decoder
kind = "block"
kit = "asap7"
cells = 54000                      # ceiling: twice the planned 27,000 cells

[timing]
max_delay_ns = 0.888               # bound on the asynchronous reset input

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

# Scan shift, dividers bypassed
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # 100 MHz
uncertainty_ns = [0.008, 0.3]

[limits]
ir_drop_pct = 1.0                  # partition share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Outline: 54% of the placed partition (5,021 um2 of cells) and its core ring
[[goal]]
figure = "die_area_um2"
max = 9800
