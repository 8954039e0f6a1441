# AVS+ macroblock reconstruction unit (mbrec), the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # twice the planned 31,000 cells

[limits]
ir_drop_pct = 3                    # static drop on each rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal2 belongs to the chip

# Clocks. Functional mode: core 137 MHz, ring 50 MHz asynchronous to it.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.299
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

# Scan shift: every clock at 50 MHz
[[timing.clock]]
name = "*"
modes = ["scan"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

# Ports. Each interface's budget holds for its signals in both directions.
[[timing.port]]
name = ["coef_*", "param_*"]       # adjacent entropy decoder
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["refrd_*"]                 # reference data from the distant frame-store arbiter
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["refreq_*"]                # reference request
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["pix_*"]                   # deblocked pixel output
modes = ["func"]
input_ns = [0.0, 3.65]
output_ns = [0.0, 3.65]

[[timing.port]]
name = ["ring_*"]                  # register ring, on ring_clk
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "*"                         # test ports in functional mode
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"                         # tester budget in scan shift
modes = ["scan"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"                         # neighbours' drivers and loads, every mode
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput, from the bench's FIGURE lines
[[goal]]
figure = "bench_mb_cycles"         # sustained workload, cycles per macroblock (1080i30)
max = 559                          # 137 MHz over 8,160 macroblocks at 30 frames/s is 559.6

[[goal]]
figure = "bench_bipred8_mb_cycles" # bi-predicted 8x8 partitions, cycles per macroblock
max = 480

# Outline, fixed at RTL freeze: 1.6:1 at 52% starting utilization, 2461.92 x 1538.46 um
[[goal]]
figure = "die_area_um2"
min = 3787500
max = 3787600
