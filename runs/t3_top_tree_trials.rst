===================================================
T-3 and T-4: trials of the top's tree and placement
===================================================

Scratch runs on R-13's placement (or its floorplan, for T-4) and R-13's slice views, each in a folder of
its own under /var/cache, six threads, beside R-14 (runs/r14_top.rst). They judge ideas for the next top
run; no figure here is a figure of record. The timing readings come from a scratch script that loads the
stage's database, estimates placement parasitics and reads the constraints with the tree built, as the
tree stage's second session does (SS, functional mode).

T-3: tree buffers every 45 um
-----------------------------

The tree stage's first session at commit cb4ff2c (clock gates split, late port registers pulled) with
``-distance_between_buffers 45 -branching_point_buffers_distance 25`` in place of 30 and 15
(``/var/cache/amm/t3a``, 1,406 s). Against the same session at 30 and 15 (R-14's first session, which is
the same as its scratch trial):

==============================================  ==================  ==================
Reading                                         30 / 15 um (R-14)   45 / 25 um (T-3)
==============================================  ==================  ==================
mean register clock arrival, core_clk           1,046.3 ps          957.9 ps
``u_slice0/core_clk`` arrival                   662.8 ps            585.8 ps
clock repair                                    293 sized, 75       346 sized, 99
                                                clones, 1 net left  clones, 3 nets left
                                                (47.2 ps)           (worst 41.9 ps)
port registers after the skew pass              -48.2 to +75.8 ps   -49.1 to +117.6 ps
setup before repair                             -309.3 ps, 381      -293.8 ps, 420
                                                endpoints           endpoints
hold before repair                              -237.2 ps, 2,977    -264.3 ps, 2,656
                                                endpoints           endpoints
==============================================  ==================  ==================

The wider spacing took 88 ps out of the latency, but left more nets over the clock-slew target, and the
core reset synchronizer's first stage 117.6 ps after the mean, which the port-register pass could not pull
in: taking out the top buffer of its run (``clock_clone_93``) broke the slew on the net above. The
spacing stays at 30 and 15 um.

T-4: placement with the clock gates' enables timed early
--------------------------------------------------------

Before the tree, the clock gates' enables are timed against an ideal clock, so placement and its repair
see the whole period on paths that, once the tree is built, end at a gate clocked a leaf or two ahead of its
registers and read on the early and late derates against a late reference. R-14's worst enable (the
completion entry gates, fed from the ``completion0_valid`` pin on the north edge through ten buffers)
read its gate 254 ps before the reference. T-4 places again from R-13's floorplan
(``/var/cache/amm/t4``) with ``set_clock_latency -250`` on the 87 clock gates' clock pins in the global
placement and placement repair sessions only (scratch hooks ``gate_latency.tcl`` and
``place_repair_wrap.tcl``), then runs the tree stage at commit 015876f.
