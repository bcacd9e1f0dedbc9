# Oleron-PJC lane partition, 1.2 GHz speed grade: the specification's limits

kind = "block"
kit = "asap7"
cells = 42000                    # twice the lane's own planned 21,000 cells

[limits]
ir_drop_pct = 0.7                # the lane's share of the 3% static drop per rail; the top keeps 2.3%

[routing]
top_layer = "M6"

[timing]
max_delay_ns = 0.7               # Gray pointer buses, launch to first synchronizer flop

# Clocks
[[timing.clock]]
name = ["core_clk", "rx_clk"]
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["scan_clk"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

# Outline: the same as the 1.125 GHz grade's lane, so that the top's row of
# lanes keeps its channels
[[goal]]
figure = "die_area_um2"
max = 6050
