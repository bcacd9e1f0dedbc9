# Oleron-PJC top level: the specification's limits

kind = "block"
kit = "asap7"
cells = 32000                    # twice the top level's own planned 16,000 cells

[limits]
ir_drop_pct = 2.3                # the top's share of the 3% static drop per rail; each lane keeps 0.7%

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 2.5

# Clocks
[[timing.clock]]
name = ["core_clk", "rx_clk*"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.7778
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["scan_clk"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

# Port budgets
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.15, 0.42]          # against rx_clk<k> at lane k's clock pin

[[timing.port]]
name = ["eq_*"]
modes = ["func"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.80]
output_ns = [0.0, 0.80]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput: 64 corrected samples every core cycle
[[goal]]
figure = "bench_samples_per_cycle"
min = 64

# Outline: the lane row with its 12 um channels and margins, and the top's own
# cells at 52% starting utilization (67,145 um2 with the frozen netlist),
# rounded up by 0.5% for spare cells and row snapping
[[goal]]
figure = "die_area_um2"
max = 67500
