# ============================================================================
# rxbf_top_1150.toml: sign-off of the top of the 1.15 GHz grade
# ============================================================================

# Locked limits and bump feed points
# Release 1.1's function (the patched copy of make eco1_src), synthesized and
# laid out afresh for clk_core at 0.869 ns in release 1.0's outline. The die
# and bump array are release 1.0's, so are its feed points (the grade's early
# IR estimate wrote the same points).
include = ["signoff/rxbf_top_1150.limits.toml", "signoff/rxbf_top_sources.toml"]
design = "designs/rxbf_top_1150.json"

[vars]
workload = "virus"                 # bench run whose activity gives power: virus or virus_swing
layout = "build/rxbf_top_1150"     # the grade's top build folder; a trial layout elsewhere by -D layout=...

[files]
synth = "build/rxbf_top_1150/synth/rxbf_top.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]                           # functional: scan_en = 0, test_mode = 0
name = "func"
sdc = ["constraints/rxbf_top_1150_func.sdc"]

[[mode]]                           # scan shift at 100 MHz: scan_en = 1, test_mode = 1
name = "shift"
sdc = ["constraints/rxbf_top_1150_shift.sdc"]

[[mode]]                           # at-speed capture: scan_en = 0, test_mode = 1
name = "capture"
sdc = ["constraints/rxbf_top_1150_capture.sdc"]

# The grade's partitions, hardened, with the views of their own flow and the
# report of their own run
[[macro]]
name = "rxbf_group"
lef = "build/rxbf_group_1150/rxbf_group.lef"
gds = "build/rxbf_group_1150/final.gds"
lib = { slow = "build/rxbf_group_1150/rxbf_group_slow.lib", typical = "build/rxbf_group_1150/rxbf_group_typical.lib", fast = "build/rxbf_group_1150/rxbf_group_fast.lib" }
report = "build/signoff/rxbf_group_1150/report.json"

# Kit macros
# Their simulation models are the project's own, because the kit ships empty
# or differently pinned ones.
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

# Clock-domain crossings
# The command queue's Gray pointers and the restart handshake each pass a
# two-flop synchronizer wrapper (rtl/lib/sync_2ff.v). The queue's words are
# read only behind the synchronized write pointer, and the two reset pins
# have entries of their own.
[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_cdc.wptr_gray", "u_cmd_cdc.rptr_gray", "u_cmd_cdc.seq_req", "u_cmd_cdc.core_ack", "u_rst_seq.stage2"]
reason = "command queue Gray pointers, the restart request and acknowledge, and the clk_seq side's synchronized reset (seq side up), each into rtl/lib/sync_2ff.v"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_cdc.mem"]
reason = "command queue words, written on clk_seq and read on clk_core only at entries that the synchronized Gray write pointer shows written. An entry is written only while the synchronized read pointer shows it read, except at the clk_seq edge that ends with the synchronized seq reset low: that reset clears the synchronized read pointer at once, and the edge can write a staged word into the entry of the unread head while the core side still reads (doc/specification.rst section 24, mended by ECO 2 in release 3.2)"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_rst_core.stage*", "u_rst_core_top.stage*", "u_cmd_cdc.u_core_rst_seq.stage*"]
reason = "the core reset pin is asserted asynchronously and released through its two-flop reset synchronizers (rtl/lib/rst_sync.v): u_rst_core for the partitions, u_rst_core_top for the top's own logic two cycles later, u_core_rst_seq to lower cmd_ready on clk_seq"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_core_n"]
reason = "beyond the core reset synchronizer: its assertion passes the synchronizer's clear asynchronously, its release is synchronous to clk_core. The partitions take it at rst_core_n and register it twice at their pins before use (rtl/group/group_ctl.v); beam_valid is cleared by it asynchronously (doc/interface.rst section 7) and is released two cycles before the output stage leaves reset, while its input holds 0; SRAM enables are gated by the synchronous reset"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_seq_n"]
to = ["u_rst_seq.stage*", "u_cmd_cdc.u_sync_core_ack.stage*", "u_cmd_cdc.u_sync_rptr.stage*", "u_cmd_cdc.u_sync_seq_up.stage*"]
reason = "the seq reset pin is asserted asynchronously and released through its two-flop reset synchronizer u_rst_seq (rtl/lib/rst_sync.v). Its output clears the clk_seq synchronizers of core_ack and of the read pointer (u_sync_core_ack, u_sync_rptr), and it is the data input of u_sync_seq_up, a clk_core synchronizer cleared by the core reset, which closes the queue on the clk_core side"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_seq_n"]
reason = "beyond the seq reset synchronizer u_rst_seq: its assertion passes the synchronizer's clear asynchronously, its release is synchronous to clk_seq. The clk_seq side's state, framing and staging-valid registers use it as a synchronous reset; the write pointer is cleared only while both resets are asserted; cmd_ready is cleared by it asynchronously (doc/interface.rst section 7: low while rst_seq_n is low) and is released while its input holds 0, since the restart handshake keeps the queue closed for several clk_seq cycles after the release"
