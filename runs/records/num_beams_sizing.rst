=====================================================
Run 9479a62: NUM_BEAMS 8 to 7 by the size rule
=====================================================

1. Run and cause
================

The requirements plan eight beams and about 113,000 placed cells. The size
rule of the Specification, section 19, counts cells at the first synthesis
and after the first hold repair, and sets ``NUM_BEAMS`` within 6 to 8 to come
nearest 113,000 placed cells. The layouts at ``NUM_BEAMS`` = 8 placed 117,667
cells, 4.1% over, the count of the partition being that of its sign-off run
(``group_first_signoff.rst``). Synthesis had given 104,840, and
the placed-to-synthesized ratio came to 1.1065 in the partition and 1.193 at
the top.


2. Fix
======

The synthesis script was run on a copy of the header at ``NUM_BEAMS`` = 7
and at 6 (trial synthesis), and the placed sizes were estimated with the
ratios measured at 8. Seven comes nearest, at about 114,070 placed cells
(+0.9%), and 9479a62 set ``RXBF_NUM_BEAMS`` to 7 in ``rtl/rxbf_defs.vh``. The
reference model reads the header, and the generated cases were written
again. Each beam still gives one sample every 64 cycles (16.6 MS/s), and the
multiply array of the filter is busy 56 of every 64 cycles.


3. Report lines
===============

The placed cells at ``NUM_BEAMS`` = 8 are in the partition's excerpt as
committed in f652d47 (``git show f652d47:runs/rxbf_group_signoff.txt``).

::

  placed cells (no fill, decap or tap)                    23210
  cells after the first hold repair (stage 7_cts): 22,984 standard cells,
    taps (2,088) apart, 724 of them HB delay cells; 25,072 with the taps

At ``NUM_BEAMS`` = 7 they are in ``runs/rxbf_group_signoff.txt`` and
``runs/rxbf_top_signoff.txt``, in that order.

::

  placed cells (no fill, decap or tap)                    22576
  placed cells (no fill, decap or tap)                    24210


4. Before and after
===================

The counts at 8 are those of the 8-beam layouts. The estimates at 7 and 6
are those of 9479a62, and the final counts at 7 are those of the final
layouts. Standard cells are counted without taps, filler and decap cells,
and the top's synthesis count at 8 is that after its scan outputs were
joined to the partitions (20,940 before).

============================  ==========  ==============  ==========  ==============
figure                        NB 8        NB 7, estimate  NB 7        NB 6, estimate
============================  ==========  ==============  ==========  ==============
partition, synthesis          20,975      20,255          20,281      19,658
top, synthesis                20,814      20,470          20,470      20,210
partition, first hold repair  22,984      not recorded    22,268      not recorded
top, first hold repair        24,271      not recorded    23,477      not recorded
partition, placed             23,210      not recorded    22,576      not recorded
top, placed                   24,827      not recorded    24,210      not recorded
whole design, placed          117,667     114,070         114,514     111,116
against 113,000               +4.1%       +0.9%           +1.3%       -1.7%
============================  ==========  ==============  ==========  ==============


5. Failed or not checked
========================

The estimates rest on trial synthesis whose logs were not kept. Their
figures stand only in the Specification, section 19, written in ae871ac. No layout was built at ``NUM_BEAMS`` = 6. The estimate of 114,070
came out 0.4% under the measured 114,514.

Sign-off counts the synthesized netlists at 20,275 (partition) and 20,463
(top) cells (``runs/signoff.csv``, ``synth_cells``), a few cells under the
synthesis figures above. The difference was not traced.

With seven beams the virus workload drives seven beams, one fewer than the
text of the requirements (Specification, section 15.3), and the beam port
carries 116.2 MS/s in all instead of 132.8 MS/s.
