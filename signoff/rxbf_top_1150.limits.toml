# Harmotome-RXBF top level, 1.15 GHz speed grade (rxbf_top_1150, module rxbf_top): the specification's limits.
# Those of rxbf_top but the clk_core period, the SRAM powers, which scale with the clock, and the throughput.
# The port budgets stay in ns: they are the neighbours' delays and the wire across the die.
kind = "block"
kit = "asap7"
cells = 34000                      # twice the planned 17,000 cells of the top's own logic

[[timing.clock]]                   # functional and at-speed capture: 1.15 GHz
name = ["clk_core"]
modes = ["func", "capture"]
period_ns = 0.869

[[timing.clock]]                   # command stream clock: 200 MHz
name = ["clk_seq"]
modes = ["func", "capture"]
period_ns = 5.0

[[timing.clock]]                   # scan shift: 100 MHz on both clock ports
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]                   # every clock, every mode: hold 10 ps, setup 30 ps
name = ["*"]
uncertainty_ns = [0.010, 0.030]

[[timing.port]]                    # AFE sample bus and strobe from the adjacent deserializer
name = ["afe_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.470]

[[timing.port]]                    # command stream on clk_seq
name = ["cmd_*"]
modes = ["func", "capture"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]

[[timing.port]]                    # beam output stream, to the image processor across the die
name = ["beam_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.612]
output_ns = [0.0, 0.612]

[[timing.port]]                    # scan data ports outside shift: no function, timed as test outputs
name = ["scan_*"]
modes = ["func", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]                    # scan shift at 100 MHz: every port
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]                    # the image processor's input across the die
name = ["beam_*"]
load_ff = 10

[[timing.port]]                    # every port, every mode, clocks included
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[limits]
# Static drop at the power-virus workload. The requirement is 3% at 1.25 times that power,
# which is 2.4% at the workload's own power, shared between the levels: 1.9% here, 0.5% in each partition.
ir_drop_pct = 1.9

[routing]
top_layer = "M7"                   # the top routes signals to M7
top_supply_layer = "M9"            # M8 and M9 carry power from the bump array

[power]                            # SRAM power for the IR analysis: the requirements' figures x 0.941 / 0.869
macro_mw.fakeram7_64x256 = 4.34    # compression coefficient banks, 64x256 (4.0 mW at 1.0625 GHz)
macro_mw.fakeregfile_128x64 = 3.25 # beam history, 128x64 1R1W (3.0 mW at 1.0625 GHz)

[[goal]]                           # throughput: 1.15 GHz / 64 cycles per beam sample = 17.97 MS/s per beam (bench at +period_ns=0.869)
figure = "bench_beam_msps"
min = 17.97

[[goal]]                           # release 1.0's outline: 566.352 x 190.080 um, 3:1, partitions in a row on the south edge
figure = "die_area_um2"
max = 107653
