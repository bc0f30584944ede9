# Harmotome-RXBF group partition, 1.15 GHz speed grade (rxbf_group_1150, module rxbf_group): the specification's limits.
# Those of rxbf_group but the clk_core period and the SRAM powers, which scale with the clock.
# The partition's port budgets are the project's own (they follow the top's floorplan) and are not here.
kind = "block"
kit = "asap7"
cells = 48000                      # twice the planned 24,000 cells of one partition

[[timing.clock]]                   # functional and at-speed capture: 1.15 GHz
name = ["clk_core"]
modes = ["func", "capture"]
period_ns = 0.869

[[timing.clock]]                   # scan shift: 100 MHz
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]                   # every clock, every mode: hold 10 ps, setup 30 ps
name = ["*"]
uncertainty_ns = [0.010, 0.030]

[limits]
# Static drop at the power-virus workload. The requirement is 3% at 1.25 times that power,
# which is 2.4% at the workload's own power, shared between the levels: 0.5% here, 1.9% at the top.
ir_drop_pct = 0.5

[routing]
top_layer = "M6"                   # partitions route M1 to M6
top_supply_layer = "M6"            # M7 and above belong to the top

[power]                            # SRAM power for the IR analysis: the requirements' figures x 0.941 / 0.869
macro_mw.fakeram_256x64 = 2.71     # history SRAM, 256x64 (2.5 mW at 1.0625 GHz)
macro_mw.fakeram7_64x256 = 4.34    # focus table, 64x256 (4.0 mW at 1.0625 GHz)

[[goal]]                           # release 1.0's outline: 130.896 x 131.760 um, 54% starting utilization
figure = "die_area_um2"
max = 17247
