# ============================================================================
# rxbf_1150.sdc: settings of the 1.15 GHz speed grade (release 3.0)
# ============================================================================
# Read by the grade's mode files before the shared constraints of each level.
# Every setting not named here is release 1.0's (Specification, release 3.0
# section).

# clk_core period in func and capture (ps): 1.1507 GHz
set rxbf_core_period 869.0

# Top wire allowed to the partition's afe_strobe pin (ps)
# Release 1.0 allowed 290 ps. Its final top drives the strobe to the farthest
# partition in 132 ps at SS with the derates (port to u_group3/afe_strobe),
# and the grade's top keeps that wire within 180 ps, which leaves the
# partition 869 - 30 - 470 - 180 = 189 ps inside.
set rxbf_grade_strobe_wire 180.0
