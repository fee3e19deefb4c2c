=======================================================
R-13: both levels from a clean checkout (release build)
=======================================================

R-13 builds both levels with ``make`` in a clean clone of the repository (``/work/rel/main``, with
``build/`` a link to an empty folder under ``/var/cache``), at the flow's pinned thread counts (eight per
stage, 13 for the top's route and ECO stages). It is the build that ``make signoff`` is to take to the
release: once every stage is built, ``make signoff SIGNOFF_ARGS=--record`` at the release commit finds
them current and runs the sign-off of both levels, the hand-off and the project's own checks. A session
ends every run, so R-13 is built over several sessions; each stage's manifest holds the content of its
inputs, so make reruns a stage only when that content changes.

The slice
---------

``make amm_slice-final slice-final-views``:

* synthesis to the route stage at commit 110057c (synthesis 96 s, floorplan 176 s, global placement 410 s,
  detailed placement 192 s, tree 463 s, global route 613 s, detailed route 5,402 s, none left);
* the route stage's stamp was taken, the run stopped by its process number before its ECO stage, and the
  clone brought to commit 3c70878, whose ``eco.tcl`` reads the constraints after the routed extraction;
  make then reran the ECO (3,108 s) and final (239 s) stages only and wrote the three timing views, 3,466 s
  in all for that part.

The ECO stage's own figures::

    eco: core_clk port budgets count from u_tracker.g_entry[0].stored_address[45]$_DFF_P_/CLK
    eco: before, slow corner: 22 slew pins over the limit, worst setup 15.7 ps, worst hold 21.2 ps
    eco: before, fast corner: 0 slew pins over the limit, worst setup 180.0 ps, worst hold 2.2 ps
    eco: 4 cells added, 4 resized
    eco: 241 nets with a non-default rule to route again
    eco: after, slow corner: 0 slew pins over the limit, worst setup -0.0 ps, worst hold 21.1 ps
    eco: after, fast corner: 0 slew pins over the limit, worst setup 175.7 ps, worst hold 1.3 ps

The flow's mode times the scan enable's paths at the functional period, which neither sign-off mode does,
so its setup reads lower than sign-off's.

Sign-off (``signoff run signoff/amm_slice.toml -j 4 --record`` in the clone, 1,650 s)::

    SIGNOFF PASS amm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ================  ================
Figure (report.json)                   R-13              R-7
=====================================  ================  ================
setup slack (SS, func)                 +107.7 ps         +105.2 ps
hold slack (FF)                        +6.0 ps           +7.5 ps
clock slew (sign-off's figure)         24.0 ps           not read here
port skew                              38.8 ps           not read here
IR drop                                0.318%            0.32%
utilization                            51.86%            51.93%
placed cells                           31,113            31,216
cell area                              4,637.1 um2       4,647.0 um2
wire                                   157,986 um        158,067 um
router violations, deck markers        0, 0              0, 0
=====================================  ================  ================

``runs/signoff.csv`` holds R-13's slice figures from this run.

The project's checks on it, in the clone:

* ``make clock-checks LEVEL=amm_slice``: clock slew PASS at SS, TT and FF in both modes (no pin over
  40 ps); clock layers FAIL, 55 trunk segments off M5-M6, the longest 3.55 um of M2 on
  ``clknet_5_15__leaf_core_clk_regs`` (R-7: 134; R-10: 55).
* ``make scan-flush LEVEL=amm_slice``: four chains pass (1,304, 1,304, 1,304 and 1,305 flops).
* ``make check-utilization``: 51.86% against at most 53%; ``make check-slvt-slice``: 6.05%;
  ``make check-rails-slice``: every rail within 2.70 um of a via.

The top
-------

``make amm_top-final SLICE_VIEWS=<clone>/build/amm_slice/final_views``: synthesis 107 s, floorplan 137 s,
global placement 681 s and detailed placement 414 s at commit 3c70878. Its tree stage began there and was
stopped by its process number 8 minutes in: the skew pass left dispatch channel 1's load gate alone
(enable -222.1 ps), since its registers held the constraints' reference register. Commit 604f30e took that
guard out (the second session reads the constraints on the finished tree), and the tree stage started
again at 604f30e; the stages before it were found current.

The top's tree stage at 604f30e took 5,467 s: its first session 19 min 57 s, its repair session
1 h 11 min (``4_1_cts.log``, ``4_2_tree_repair.log`` in the clone's build):

* clock repair: 146 drivers sized up, 60 clones, 8 repeaters, no net left over 32 ps;
* skew pass: 22 gates delayed with 75 buffers; the dispatch load gates capped at 37 to 84 ps by their port
  registers' room, their enables -222.1 to -304.6 ps before the pass and -222.6 to -304.6 ps after it;
  port registers -60.1 to +100.2 ps from the mean before the pass and -34.8 to +84.8 ps after it, in the
  pass's reading;
* repair session: reference ``u_dispatch_xbar.dsp_credit[1]``; setup from -300.6 ps on 242 endpoints to
  -112.3 ps on 6 (``RSZ-0062``, worst the channel 0 dispatch load gate's enable); hold on 3,281 endpoints
  to +0.002 ps with 5,157 buffers (R-12: 2,675 and 1,443); after legalizing, setup -112.4 ps and hold
  -0.6 ps.

Its global route started at 18:48 UTC and was stopped by the session's end. It started again from the
tree stage's database at 19:03 the next day and was stopped by its process number at 19:39, before its
first figures, when the clone moved to commit 94036e9 for R-14 (runs/r14_top.rst), which builds the top
again from the tree stage on the same placement. The dispatch enables start worse on this placement than
on R-12's (-224.5 ps before the pass), and the cap leaves the pass little to give them. R-13's top record
ends at its tree stage.
