==================================
R-11: top with the clock-gate skew
==================================

R-9's placement (commit ca85b59, R-7's views, density 0.35) with a tree stage that adds
``flow/common/clock_gate_skew.tcl`` after the clock repair. The tree stage ran in a scratch folder of its
own, with the ORFS steps of ``make top-cts`` (``do-4_1_cts do-4_cts``), eight threads, ``CLOCK_GATE_SKEW=1``
in its environment and the working tree's ``post_cts.tcl`` and ``clock_gate_skew.tcl``; commit ec76232 then
committed those two files unchanged and set ``CLOCK_GATE_SKEW = 1`` in the top's config. Its tree database
was put in ``build/amm_top`` with the tree stage's manifest at ec76232, whose inputs it was built from, and
``make top-final SLICE_VIEWS=build/amm_slice/final_views`` went on from global routing. Synthesis,
floorplan and placement are R-9's: the skew setting is declared as read by the tree stage only, so their
manifests did not change.

Tree stage
----------

==========================================  ======================  ======================
Figure (stage log)                          R-9                     R-11
==========================================  ======================  ======================
Stage time                                  3,288 s                 about 2,140 s
Clock repair                                18 rounds, 0 left       same (same tree)
Clock gates delayed                         none                    24, with 76 BUFx4f
Setup repair start                          -228.3 ps, 554 ends     -215.0 ps, 303 ends
Setup repair end (``RSZ-0062``)             -91.8 ps, 21 ends       -34.6 ps, 32 ends
Hold endpoints, hold buffers                1,209, 2,386            1,991, 1,473
Hold at the end                             +0.002 ps               +0.010 ps
Scan tree crossings a chain, after          29 to 57                31 to 60
==========================================  ======================  ======================

R-11's stage time is from the scratch run's start to its end (the tree builder 35 s, the post-tree hook
1,818 s).

The skew pass left five gates alone, each of whose registers launch paths with no room
(``u_completion_port1`` entries 0, 2 and 3, ``gen_ingress[1]`` entry 3, ``gen_ingress[2]``'s port
gate), and moved the others 19.7 to 152.1 ps later: the request crossbar's spine gates by 59.3 to
152.1 ps, the dispatch crossbar's load gates by 96.4 to 133.3 ps. Its own reads of the enables after the
move (``-228.3 -> -171.4`` at the dispatch load gate of channel 0, and worse at four completion-port
gates, whose enables come from registers that moved too) are in-session figures; the fresh read below is
the one to go by.

A scratch read of each stage's database (``4_cts.odb``) in a fresh session of two threads, at the slow
corner in the flow's mode on the placement estimate:

==========================================  ======================  ======================
                                            R-9                     R-11
==========================================  ======================  ======================
Clock pins over 32 ps, over 40 ps           2, 1 (46.2 ps)          2, 1 (46.2 ps)
core_clk register arrivals (ps)             735.8 to 952.3          711.1 to 955.2
Median, 90th percentile                     821.1, 847.5            824.0, 893.5
Worst setup                                 -77.6 ps                -27.8 ps
Worst hold                                  -25.4 ps                -46.3 ps
Clock-gate enables missing                  7 of 90, worst -77.6    10 of 90, worst -27.8
==========================================  ======================  ======================

The worst enables are now entry gates of the ingress ports (-23.9 to -27.8 ps), no longer the dispatch
crossbar's load gates. The stage's own closing hold figure and the fresh read differ in both runs; the
cause was not traced, and global routing repairs hold again.

Global routing
--------------

The first attempt (commit ec76232, the stock 30 rounds of rip-up) stopped with ``GRT-0116`` after 14 min 44
s, with 21 overflows left on M6 and M7 (total wire 1,071,254 um). The last congestion report names gcells
over the corners of the slices, such as the one at (214.32, 136.23) um inside the top-right corner of
``u_slice1``, where nets from the spine's cells above the slice turn into the channel on its right. The
reports shrank from 110 KB after 5 rounds to 0.6 KB after 30, and R-9's routing of the same placement had
ended without overflow after 15. Commit f7523f4 allows 50 rounds, and the stage was started again.

The second attempt routed with no overflow after 33 extra rounds, 1,068,875 um of wire. Slew repair on the
global routes inserted 1,107 buffers in 733 nets (856 s). Setup repair began at -198.2 ps on 299 endpoints
(R-9: -176.2 ps on 554), worst ``u_request_xbar.gen_slice[1].spine_data[125]`` (a data input, not a clock
gate's enable), and stood at -60.9 ps after 870 iterations when this record was written (R-9 ended at
-41.5 ps on 5 endpoints). The session's stop ends the stage; the next session runs it again from R-11's
tree. R-9's global-route database and logs are kept outside the checkout, for a comparison of the two
before either goes on to detailed routing.
