kind = "block"
kit = "asap7"
cells = 96000                          # twice the planned 48,000: synthesis settings alone move the count by half

[limits]
ir_drop_pct = 2                        # static drop per rail

[routing]
top_layer = "M7"                       # M8 and M9 carry power only

[power]
macro_mw.fakeregfile_64x64 = 2.223     # engine queue at full load, 2.0 mW at 900 MHz scaled to 1.0 GHz
macro_mw.fakeregfile_32x46 = 1.112     # merge tag store at full load, 1.0 mW at 900 MHz scaled to 1.0 GHz

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0                        # 1.0 GHz speed grade
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk_axil"
modes = ["func"]
period_ns = 2.0                        # 500 MHz, clk_core divided by two
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                       # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.033]

# PORT BUDGETS
[[timing.port]]
name = ["d2h_*", "h2d_*"]
modes = ["func"]
input_pct = [0, 65]                    # 650 ps outside the block
output_pct = [0, 65]

[[timing.port]]
name = ["eng_*"]
modes = ["func"]
input_pct = [0, 45]                    # 450 ps outside the block
output_pct = [0, 45]

[[timing.port]]
name = ["axil_*"]
modes = ["func"]
input_pct = [0, 40]                    # 800 ps of the 500 MHz period
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 45]                    # other core-clock ports, such as the grant trace
output_pct = [0, 45]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# THROUGHPUT, LATENCY AND POWER
[[goal]]
figure = "bench_line_requests_mps"     # FIGURE line_requests_mps, sustained workload
min = 1000

[[goal]]
figure = "bench_request_latency_cycles"   # FIGURE request_latency_cycles, empty queue, no contention
max = 8

[[goal]]
figure = "power_mw"                    # TT workload: 40.016 mW of macros and at most 5% more than the 900 MHz grade's 11.27 pJ a request in the rest
max = 51.8

# OUTLINE
[[goal]]
figure = "die_area_um2"                # the 900 MHz grade's outline: 184.41 x 132.84 um die
min = 24250
max = 24500
