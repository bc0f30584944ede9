# Harmotome-RXBF top level (rxbf_top): sign-off configuration.
# The specification's limits are in the locked file included here; this file
# follows the implementation: where the flow leaves its results, the macros
# and their simulation models, the modes and the scan ports added in layout.
#
#   signoff run signoff/rxbf_top.toml                         the power-virus workload
#   signoff run signoff/rxbf_top.toml -D workload=virus_swing --out build/so_top_swing
#                                                             the same with levels swinging -8 to +8
#   signoff run signoff/rxbf_top.toml --only design,bench     function only, from the sources
include = ["signoff/rxbf_top.limits.toml", "signoff/rxbf_top_sources.toml"]
design = "design.json"

[vars]
workload = "virus"                 # bench run whose activity gives power: virus or virus_swing

[files]
synth = "build/rxbf_top/synth/rxbf_top.v"
def = "build/rxbf_top/final.def"
gds = "build/rxbf_top/final.gds"

[[mode]]                           # functional: scan_en = 0, test_mode = 0
name = "func"
sdc = ["constraints/rxbf_top_func.sdc"]

[[mode]]                           # scan shift at 100 MHz: scan_en = 1, test_mode = 1
name = "shift"
sdc = ["constraints/rxbf_top_shift.sdc"]

[[mode]]                           # at-speed capture: scan_en = 0, test_mode = 1
name = "capture"
sdc = ["constraints/rxbf_top_capture.sdc"]

# The four partitions, hardened; views from the partition's own flow.
[[macro]]
name = "rxbf_group"
lef = "build/rxbf_group/rxbf_group.lef"
gds = "build/rxbf_group/final.gds"
lib = { slow = "build/rxbf_group/rxbf_group_slow.lib", typical = "build/rxbf_group/rxbf_group_typical.lib", fast = "build/rxbf_group/rxbf_group_fast.lib" }

# Kit macros: LEF, GDS and Liberty from the kit; simulation models of this
# project (the kit ships empty or differently pinned ones).
[[macro]]
name = "fakeram7_64x256"           # coefficient banks (and the partitions' focus tables)
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"        # beam history, 1R1W
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"            # the partitions' history SRAMs
model = ["models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

[power]
workload = "test=$workload"
from_ns = "window_start_ns"        # FIGUREs the virus runs print: from the first beam sample
to_ns = "window_end_ns"            # to the last, while the partitions, CIC and filter run
