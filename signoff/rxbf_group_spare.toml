# ============================================================================
# rxbf_group_spare.toml: sign-off of the partition with spare islands
# ============================================================================

# Limits and design
# Release 3.0's partition netlist, laid out again with spare-cell islands
# (release 3.1), under release 3.0's locked limits. The partition is tested
# where it stands, as dut.u_group0 in the patched top's bench, and its power
# is that instance's in the virus run.
include = "signoff/rxbf_group_1150.limits.toml"
design = "designs/rxbf_group_1150.json"

[vars]
workload = "virus"                 # bench run whose activity gives power: virus or virus_swing

[files]
synth = "build/rxbf_group_1150/synth/rxbf_group.v"
def = "build/rxbf_group_spare/final.def"
gds = "build/rxbf_group_spare/final.gds"

[[mode]]                           # functional: scan_en = 0, test_mode = 0
name = "func"
sdc = ["constraints/rxbf_group_1150_func.sdc"]

[[mode]]                           # scan shift at 100 MHz: scan_en = 1, test_mode = 1
name = "shift"
sdc = ["constraints/rxbf_group_1150_shift.sdc"]

[[mode]]                           # at-speed capture: scan_en = 0, test_mode = 1
name = "capture"
sdc = ["constraints/rxbf_group_1150_capture.sdc"]

[[macro]]
name = "fakeram_256x64"            # history SRAMs, four
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"           # focus tables, two
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"        # used by the top's RTL around the partition in the bench
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

[power]
workload = "test=$workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Port budgets
# The locked limits give none for the partition, so these are the project's
# own, from the top's floorplan, derived again for 0.869 ns (Specification,
# release 3.0 section; constraints/rxbf_1150.sdc). The first entry that
# matches a port binds, and "*" last gives driver and load.
[[timing.port]]                    # strobe: 470 ps at the top's port + 180 ps of top wire (132 ps measured at release 1.0)
name = ["afe_strobe"]
modes = ["func", "capture"]
input_ns = [0.0, 0.650]

[[timing.port]]                    # AFE bits, under their partition: 470 ps + 120 ps of port buffer and wire
name = ["afe_data*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.590]

[[timing.port]]                    # shift: 40% of 10 ns at the top's port, the same top wires
name = ["afe_strobe"]
modes = ["shift"]
input_ns = [0.0, 4.180]

[[timing.port]]
name = ["afe_data*"]
modes = ["shift"]
input_ns = [0.0, 4.120]

[[timing.port]]                    # registered boundary ports: 55% of the period for the top's wires
name = ["rst_core_n", "ctl_*", "tbl_*", "grp_*"]
input_pct = [0, 55]
output_pct = [0, 55]

[[timing.port]]                    # scan ports: 40% of 0.869 ns at the top's port + 280 ps of top wire
name = ["scan_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.6276]
output_ns = [0.0, 0.6276]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.280]
output_ns = [0.0, 4.280]

[[timing.port]]                    # every port: driven as at the top, 5 fF loads
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode is a port of every level (doc/interface.rst section 9) so that test control reaches each partition alike; the partition has no reset synchronizer or other test logic that reads it, its reset comes synchronized from the top"
