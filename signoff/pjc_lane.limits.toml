# Oleron-PJC lane partition: the specification's limits

kind = "block"
kit = "asap7"
cells = 42000                    # twice the lane's own planned 21,000 cells

[limits]
ir_drop_pct = 1.0                # the lane's share of the 3% static drop; the top keeps 2%

[routing]
top_layer = "M6"

[timing]
max_delay_ns = 0.7               # Gray pointer buses, launch to first synchronizer flop

# Clocks
[[timing.clock]]
name = ["core_clk", "rx_clk"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["scan_clk"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]
