# ---------------------------------------------------------------------------
# zts.limits.toml - specification limits of the zts block
# ---------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 75000                   # planned size, corrected from the first synthesis at 48 entries

[limits]
ir_drop_pct = 2.0               # static drop per rail

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[timing]
max_delay_ns = 1.1428           # crossings and asynchronous inputs: one core period

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.1428         # 875 MHz core clock
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 2.5            # 400 MHz fabric clock
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0           # 100 MHz scan shift
uncertainty_ns = [0.008, 0.035]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name       = "dt_*"             # depth test, west edge
modes      = ["func"]
input_pct  = [0, 65]
output_pct = [0, 65]

[[timing.port]]
name       = "rast_*"           # coarse rasterizer, west edge
modes      = ["func"]
input_pct  = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name       = "l2_*"             # L2 request, completion and write-back, east edge
modes      = ["func"]
input_pct  = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name       = "ahb_*"            # AHB-Lite on hclk, north edge
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = "scan_*"           # chain ends in functional mode
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = "*"                # every port against the shift clock
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

# ---------------------------------------------------------------------------
# Layers and power
# ---------------------------------------------------------------------------

[routing]
top_layer        = "M7"         # signals on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power

[power.macro_mw]
fakeram7_128x64    = 2.0        # tag banks
fakeram_256x64     = 2.0        # metadata cache
fakeregfile_128x64 = 2.0        # lookahead queue
fakeregfile_64x64  = 2.0        # fill tracker payload

# ---------------------------------------------------------------------------
# Performance
# ---------------------------------------------------------------------------

[[goal]]
figure = "bench_hit_lookups_per_cycle"
min    = 4.0

[[goal]]
figure = "bench_hit_latency_cycles"
max    = 8                      # 7 cycles from the queue head, plus the ingress register

[[goal]]
figure = "miss_sectors_per_cycle_per_64_entries"
value  = "bench_miss_sectors_per_cycle * 64 / bench_tracker_entries"
min    = 0.625                  # one sector every 1.6 cycles with 64 entries

[[goal]]
figure = "die_area_um2"
min    = 32350
max    = 32370                  # outline frozen in the repair round: 220.320 x 146.880 um die, 3:2, 52% at placement start
