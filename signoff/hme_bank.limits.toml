# hme_bank: the bank partition, placed eight times in hme_top

kind = "block"
kit = "asap7"

# Planned size: a ceiling of twice the specification's estimate of 33,000 instances
cells = 66000

[limits]
# Static drop at the virus power. The specification allows 3% at 1.25 times that power,
# so 2.4% at it, shared as 0.6% in the bank and 1.8% at the top.
ir_drop_pct = 0.6

[routing]
top_layer = "M6"

[power]
# Each 128x64 1R1W macro counts 3 mW with both ports busy (the specification's estimate)
macro_mw.fakeregfile_128x64 = 3.0

# Core clock, functional mode: 1.4 GHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

# Core clock, scan shift: 200 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

# Outline, fixed at RTL freeze: 118.8 x 93.69 um, the core at 63% utilization
[[goal]]
figure = "die_area_um2"
max = 11131
