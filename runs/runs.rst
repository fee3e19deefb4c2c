=========
Run table
=========

Each row is a run that decided something. Stage is the last stage that the run reached. Timing is at the
slow corner in the functional mode with the long-life derates, 5% OCV and 38 ps of setup uncertainty.
Before the clock tree it uses placement parasitics and ideal clocks, and hold is not judged. From the tree
on it is the flow's own timing in its one mode, except in rows marked sign-off, which give the worst
slack of ``signoff run`` over every corner and mode. The memories have typical-only views, derated 10%,
so every slack here is an estimate. DRC is the detailed router's count of markers, and the sign-off deck's
count is noted where it differs.

=====  ==========  ===================  ===========  =========  ======  ========  ====  =========================
Run    Level       Stage                WNS (ps)     TNS (ps)   Hold    Overflow  DRC   Area
=====  ==========  ===================  ===========  =========  ======  ========  ====  =========================
M-1    protocol    Murphi models        n/a          n/a        n/a     n/a       n/a   n/a
B-1    amm_top     RTL testbench        n/a          n/a        n/a     n/a       n/a   n/a
B-2    amm_top     RTL testbench        n/a          n/a        n/a     n/a       n/a   n/a
X-1    both        RTL mutants          n/a          n/a        n/a     n/a       n/a   n/a
P-1    amm_slice   detailed placement   +231.1       0          n/a     n/a       n/a   3,654 um2 cells and taps, 52.2%
P-2    amm_top     detailed placement   -164.1       -252.1     n/a     n/a       n/a   stand-in slice views
P-3    amm_top     detailed placement   -128.2       -243.3     n/a     n/a       n/a   slice views from P-1
P-4    amm_top     detailed placement   +34.0        0          n/a     n/a       n/a   slice views from P-1
S-1    amm_slice   synthesis, 5 sizes   n/a          n/a        n/a     n/a       n/a   21,338 cells at 24 entries
T-1    amm_top     clock tree, stopped  -3,836       n/a        n/a     n/a       n/a   placed slice views
R-1    amm_slice   GDS, sign-off        +138.7       0          +8.1    0         0     6,935 um2, 58.76%
R-2    amm_top     clock tree, failed   -198.5       -30,205    -4.3    n/a       n/a   13,143 hold buffers
R-3    amm_top     GDS, sign-off run    -122.9       -8,518     -59.9   0         4     sign-off DRC 28,041 (grid)
R-4    amm_slice   GDS, sign-off        +82.1        0          +7.6    0         0     7,080 um2, 54.09%
R-5    amm_top     global route, stop   -10.4        n/a        -71.8   0         n/a   scan_en unbuffered
E-1    amm_slice   ECO on R-4, copy     +81.7        0          +7.7    n/a       0     71 cells added, sign-off
R-6    amm_top     global route, stop   +0.0 (tree)  n/a        -44.0   0         n/a   ended with its session
C-1    amm_slice   clock tree, 4 runs   -3.5         -15.9      +10.0   n/a       n/a   clock repair, scan order
R-7    amm_slice   GDS, SIGNOFF PASS    +105.2       0          +7.5    0         0     6,940 um2, 51.93%
T-2    amm_top     detailed route       -13.4 (grt)  n/a        +0.0    0         0     trial on R-4's views
R-8    amm_top     clock tree           -57.3        -145.6     -151.6  n/a       n/a   on R-7's views, 511.92 x 393.12
C-2    amm_top     clock tree, trials   -216.9       n/a        -172.7  0         n/a   raw tree; M2/M3 routing trial
C-3    amm_top     clock tree, trials   -212.5       n/a        -179.4  n/a       n/a   repair with graph rebuild
R-9    amm_top     global route, stop   -41.5        -136.3     +0.05   0         n/a   on R-7's views, density 0.35
R-10   amm_slice   GDS, sign-off        +107.6       0          +6.0    0         0     scratch config; 55 trunk segs
R-11   amm_top     GDS, sign-off only   -15.9        -83.2      -184.1  0         0     deck clean; 352 slew pins
R-11   amm_top     3rd ECO, sign-off    -19.7        -77.4      -4.0    0         0     deck clean; 66 slew pins
D-1    amm_top     grid, sign-off deck  n/a          n/a        n/a     n/a       0     floorplan GDS, 416 windows
R-12   amm_top     global route         -39.0        -469.4     +0.01   0         n/a   port-skew cap; rails pass
R-13   amm_slice   GDS, SIGNOFF PASS    +107.7       0          +6.0    0         0     clean checkout; 6,930 um2, 51.86%
R-13   amm_top     clock tree           -112.4       n/a        -0.6    n/a       n/a   clean checkout; 5,157 hold bufs
R-14   amm_top     clock tree           -58.2        -1,387.6   -3.9    n/a       n/a   gates split; 2,524 hold bufs
T-3    amm_top     clock tree, trial    -293.8       n/a        -264.3  n/a       n/a   45 um buffers, no repair
T-4    amm_top     clock tree, trial    -46.4        -110.5     -22.0   n/a       n/a   gates timed early in place
T-5    amm_top     global route, trial  -51.7        n/a        n/a     n/a       n/a   DPL-0036 recovery; stopped
R-15   amm_slice   GDS, SIGNOFF PASS    +107.7       0          +6.0    0         0     new machine; equals R-13
R-15   amm_top     clock tree           -26.9        -187.8     -5.5    n/a       n/a   gate latency; 3,472 hold bufs
R-15   amm_top     detailed route       -19.2        -57.3      -9.7    0         0     extracted, no ECO; hold FF
T-6    amm_top     placement, trial     -17.4 (pl.)  n/a        n/a     n/a       n/a   placed slice views; stopped
V-1    amm_slice   timing views         n/a          n/a        n/a     n/a       n/a   R-15's views with margins
R-16   amm_top     global route         -24.2        -328.1     +0.002  0         n/a   mended dispatch crossbar
R-16   amm_top     ECO, sign-off        -82.1        -3,811     -7.1    0         0     ECO slew chains; deck clean
T-7    amm_top     ECO slew trials      -48.7 (est)  n/a        n/a     n/a       n/a   on R-16's route; 87 slew pins
R-17   amm_top     ECO, final           -48.7 (est)  n/a        +9.6    n/a       n/a   one BUFx12f; lost unread
R-18   amm_slice   GDS, SIGNOFF PASS    +107.7       0          +6.0    0         0     new machine; equals R-13
R-18   amm_top     tree, stopped        -56.2 (rep)  n/a        n/a     n/a       n/a   placed +0.75; as R-16 so far
X-2    amm_top     RTL fault, bench     n/a          n/a        n/a     n/a       n/a   credit fault; one_slice fails
R-19   amm_slice   GDS, SIGNOFF PASS    +107.7       0          +6.0    0         0     views equal R-18's
R-19   amm_top     detailed placement   +0.7         0          n/a     n/a       n/a   as R-16; tree not started
=====  ==========  ===================  ===========  =========  ======  ========  ====  =========================

Records: `M-1 <m1_protocol_models.rst>`_, `B-1 <b1_latency.rst>`_, `B-2 <b2_reset_gating.rst>`_,
`X-1 <x1_mutants.rst>`_, `P-1 <p1_slice_placement.rst>`_, `P-2 to P-4 <p2_top_placement.rst>`_,
`S-1 <s1_tracker_entries.rst>`_, `T-1 <t1_top_tree_trial.rst>`_, `R-1 <r1_slice_routed.rst>`_,
`R-2 <r2_top_tree.rst>`_, `R-3 <r3_top_routed.rst>`_, `R-4 <r4_slice_outline.rst>`_,
`R-5 <r5_top_stopped.rst>`_, `E-1 <e1_slice_eco.rst>`_,
`R-6 <r6_top.rst>`_, `C-1 <c1_clock_repair.rst>`_, `R-7 <r7_slice.rst>`_, `T-2 <t2_top_trial.rst>`_, `R-8 <r8_top.rst>`_,
`C-2 <c2_top_tree.rst>`_, `C-3 <c3_clock_repair_graph.rst>`_, `R-9 <r9_top.rst>`_, `R-10 <r10_slice.rst>`_, `R-11 <r11_top.rst>`_, `D-1 <d1_top_grid_drc.rst>`_,
`R-12 <r12_top.rst>`_, `R-13 <r13_release.rst>`_, `R-14 <r14_top.rst>`_,
`T-3 to T-6 <t3_top_tree_trials.rst>`_, `R-15 <r15_release.rst>`_, `V-1 <v1_slice_views.rst>`_,
`R-16 <r16_top.rst>`_, `T-7 and R-17 <r17_top_eco.rst>`_, `R-18 <r18_top.rst>`_,
`X-2 <x2_completion_credit.rst>`_, `R-19 <r19_both.rst>`_.
