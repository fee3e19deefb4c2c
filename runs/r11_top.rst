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
gate's enable), and stood at -60.9 ps after 870 iterations when the session's stop ended the stage.

The third attempt (``make amm_top-route`` at commit 97ca6f4, eight threads, from R-11's tree) ran the whole
stage again: 8,257 s, of which global routing took 919 s, slew repair 1,043 s and timing repair 5,722 s.
For its first hour it shared the machine with a 15-worker DRC run (D-1), so its time is not comparable
with R-9's 4,284 s. Routing and slew repair repeated the second attempt exactly (no overflow after 33
rounds, 1,068,875 um, 1,107 buffers in 733 nets), as a pinned thread count should.

==========================================  ======================  ======================
Figure (stage log)                          R-9                     R-11
==========================================  ======================  ======================
Extra rip-up rounds to no overflow          15                      33
Wire length                                 1,063,652 um            1,068,875 um
Slew repair                                 1,055 buffers, 719 nets 1,107 buffers, 733 nets
Setup repair start                          -176.2 ps, 554 ends     -198.2 ps, 299 ends
Setup repair end (``RSZ-0062``)             -41.5 ps, 5 ends        -20.2 ps, 3 ends
Worst endpoint at the end                   dispatch load gate ENA  ``u_completion_port1`` entry 3 gate ENA
Buffers removed / inserted / resized        not read                230 / 57 / 245
Hold endpoints, hold buffers                487, 826                405, 936
Hold at the end                             +0.050 ps               +0.012 ps
==========================================  ======================  ======================

Setup repair held the spine data input at -60.9 to -60.5 ps from iteration 820 to about 1,200; the
pass after it (the rows marked ``+`` in the log, from iteration 1,280) stood at -20.2 ps on a completion
port's entry gate. The design area after the stage is 119,366 um2 (60% of the core, macros
included).

Detailed routing
----------------

The route stage followed in the same ``make`` run, at eight threads. Pin access took 4 min 3 s. The first
iteration took 72 min 5 s (9 h 9 min of CPU, so the eight threads were busy) and left 14,451 violations
(R-3: 18,143) on 950,795 um of wire and 654,819 vias, at a peak of 25.4 GB::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    115      0     36      0     37      0    157      0
    EOL                  0    778      0    111      0     56      0      9      0     34      0     20
    Metal Spacing      322    385      0    792      0    203      0     91      0    290      0    185
    Recheck             13   1809      0   1039      0    286      0     83      0     19      0      2
    Short                0   1103     60    279      4    141      1     16      3    178      6     35
    eolKeepOut           0   4821      0    436      0    280      0     27      0    129      0     60

M2 holds 8,896 of them, most end-of-line keep-out. R-10's slice took 17 min 39 s for its first iteration
at the same thread count, with 8,719 violations and 157,957 um of wire at the end of its route: the top's
iteration took four times as long with 1.7 times the violations and six times the wire. The stage was stopped with the session in its second iteration, so R-11 has
no routed database; its global-route database is kept in the build folder, from which the route stage can
start again.
