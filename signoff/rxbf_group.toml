# Harmotome-RXBF partition (rxbf_group): sign-off configuration.
# The partition is tested where it stands, as dut.u_group0 in the top's bench
# (designs/rxbf_group.json); its power is that instance's in the virus run.
#
#   signoff run signoff/rxbf_group.toml
#   signoff run signoff/rxbf_group.toml -D workload=virus_swing --out build/so_group_swing
#   signoff run signoff/rxbf_group.toml --only design,bench
include = "signoff/rxbf_group.limits.toml"
design = "designs/rxbf_group.json"

[vars]
workload = "virus"                 # bench run whose activity gives power: virus or virus_swing

[files]
synth = "build/rxbf_group/synth/rxbf_group.v"
def = "build/rxbf_group/final.def"
gds = "build/rxbf_group/final.gds"

[[mode]]                           # functional: scan_en = 0, test_mode = 0
name = "func"
sdc = ["constraints/rxbf_group_func.sdc"]

[[mode]]                           # scan shift at 100 MHz: scan_en = 1, test_mode = 1
name = "shift"
sdc = ["constraints/rxbf_group_shift.sdc"]

[[mode]]                           # at-speed capture: scan_en = 0, test_mode = 1
name = "capture"
sdc = ["constraints/rxbf_group_capture.sdc"]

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
