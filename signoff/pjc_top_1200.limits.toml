# Oleron-PJC top level, 1.2 GHz speed grade: the specification's limits

kind = "block"
kit = "asap7"
cells = 32000                    # twice the top level's own planned 16,000 cells

[limits]
ir_drop_pct = 2.3                # the top's share of the 3% static drop per rail; each lane keeps 0.7%

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 2.67   # 2.5 mW at 1.125 GHz, scaled to 1.2 GHz

# Clocks
[[timing.clock]]
name = ["core_clk", "rx_clk*"]
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.6666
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

# Outline: the same as the 1.125 GHz grade's, so that the chip's floorplan
# takes either grade in the same place
[[goal]]
figure = "die_area_um2"
max = 67500
