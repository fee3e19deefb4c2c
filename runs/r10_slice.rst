==================================
R-10: slice with the mended repair
==================================

``make slice-final BUILD=/var/cache/amm/s9`` (a build folder of its own, so that R-7's results and views,
which the top runs read, stayed as they were) with eight threads, from commit ca85b59: the slice's flow of
R-7 with the clock repair that rebuilds the timing graph after each round and defers a net whose driver's
input is over (C-3), and the trunk spacing rule and guide copies that no slice of record has had. It
shared the machine with R-9 and R-11. It stopped in its ECO stage; R-7 stays the slice of record.

=====================  ==========  ============================================================
Stage                  Time (s)    Result
=====================  ==========  ============================================================
Synthesis              58
Floorplan              106
Global placement       264
Detailed placement     136
Tree                   298         clock repair: 0 nets over 32 ps after 9 rounds, 64 drivers
                                   sized up, 30 clones, no repeater (R-7: 65 and 32); setup
                                   -3.5 ps on a clock gate's test enable; hold 1,028 endpoints
                                   repaired to +10.0 ps with 2,874 buffers
Global route           482
Detailed route         5,086       0 violations, 157,957 um (R-7: 157,811 um)
ECO                    failed      see below
=====================  ==========  ============================================================

Trunk layers
------------

``flow/common/check_clock_layers.tcl`` on the routed database before the ECO (``5_route.odb``, M5 and M6
allowed)::

    Trunk wire (um): M2 79.4, M3 145.0, M4 181.5, M5 2215.1, M6 1559.4
    Trunk nets checked: 241, unrouted: 0, exceptions: 67 segments
    CLOCK LAYERS FAIL

R-7 had 134 segments, the longest 25.8 um of M4; R-10 has 67, the longest 3.6 um of M2 (on
``clknet_5_15__leaf_core_clk_regs``) and 3.1 um of M4. The spacing rule and the guide copies halve the
count as they did on the rerouted copy of R-4 (68), and what is left is short jogs.

The ECO stage
-------------

The stage's own figures before it edited::

    eco: before, slow corner: 22 slew pins over the limit, worst setup 13.7 ps, worst hold 29.9 ps
    eco: before, fast corner: 0 slew pins over the limit, worst setup 178.0 ps, worst hold 7.9 ps

It repaired the 22 slew misses and setup (84 cells added, 12 resized, 176 nets to route again), and its
detailed route then stopped in the second iteration with::

    [ERROR DRT-1231] Pin u_tracker.g_entry\[4\].stored_window\[4\]$_DFF_P_/SI does not have access point

The stage was run once more on the same routed database, with the ECO's legalizer given the flow's
padding of its detailed placement (a scratch change to ``eco.tcl``, not committed). It added the same 84
cells and stopped at the same pin in the same iteration (violations 1,665 after the first iteration and
1,104 after the second), so padding is not the cause. The cause was not traced in this session. A slice
built by ``make signoff`` from a clean checkout runs the same ECO stage, so this stop has to be mended
before the release run.

The ECO stage again, with the router's stop handled
---------------------------------------------------

Two more runs of the stage on the same routed database (the first at eight threads, the second at six),
with a retry in ``eco.tcl`` that reads the pin from the router's log, destroys wires and routes again:

* Destroying only the named pin's net (the first form of the retry): the first attempt stopped as before
  at ``stored_window[4]/SI`` (net ``_02325_``); the second stopped in its own second iteration at the next
  flop of the same column, ``u_tracker.g_entry[4].stored_window[0]/SI`` (net ``_02327_``, which is that
  chain's next link). Each attempt cost about 45 minutes before it stopped. This run was ended by hand in
  its third attempt.
* A scratch probe of the repaired database before the route (the stage's script up to its route, then a
  listing) found no added or resized cell within 6 um along the row and two rows up or down from either
  flop (both at x = 52.434 um, y = 76.95 and 77.76 um), and the router's pin access step had reported
  ``#stdCellPinNoAp = 0``. A standalone ``pin_access`` in the probe also left no signal pin without a
  preferred access point. The access point is lost later, on a net that kept its wires, in an area where
  nothing was edited; the cause inside the router was not traced further.
* The committed form destroys the wires of every net on a cell within 10 um of the named pin's cell
  (``ECO_ACCESS_BOX``) and routes again, at most three attempts (``ECO_ROUTE_ATTEMPTS``). At six threads the
  first attempt stopped at the same pin in the same iteration (1,665 and 1,104 violations after the first
  two, as at eight threads); the retry destroyed the wires of 2,339 nets and routed again: 3,844 violations
  after its first iteration, 2,114 after its second.
  The retry passed the second iteration, where every earlier attempt had stopped, with 2,096
  violations, then 1,118 after the fourth and 1,104 from the fifth to the 64th, where the router ended
  and the stage stopped on its own check (``eco: the router left 1104 violations``). So the retry mends the
  stop, but the stage still fails.
* The 1,104 markers left (``5_4_eco_drc.rpt``) are the same count as the first attempt's after its second
  iteration: 499 M1 and 570 M2 metal spacing, 16 on M3, and a few end-of-line, short and cut markers. They
  lie all over the slice, and the first ones read name leaf clock nets against VDD, such as
  ``clknet_5_16__leaf_core_clk_regs`` at (25.72, 89.88) um on M1 and M2. R-10's route stage ended with 0
  violations on the same nets, and R-7's ECO cleared its 987 first-iteration markers, so these come from
  how the ECO's route reads the kept clock wires; the cause was not traced in this session. The flow's
  final steps that the scratch script ran after the failed stage used the route stage's database and are
  not a result.

The 1,104 markers traced
------------------------

Scratch probes on R-10's route-stage database (``5_3_fillcell.odb``, the one the ECO stage starts from),
each in a session of its own at two threads:

* The markers against the nets' rules: the slice has 241 nets with a non-default rule (154 given the trunk rule by
  ``clock_layers.tcl`` in the global-route stage, the rest the tree builder's own). Of the 1,082 metal-spacing markers left by the ECO
  route, 1,071 name one of those nets, 698 of them against VDD or VSS. Of the other 33 markers, 10 are
  metal spacing against a supply, 10 shorts, 11 end-of-line and one recheck.
* The router on the routed database with nothing changed (fillers removed as the ECO stage does, the
  slice's routing layers set, ``detailed_route -droute_end_iter 1``): its first iteration read 1,070
  violations on a database whose route stage had ended with 0 (probe stopped in its second iteration, so
  no marker file).
* The sign-off deck on the same routed database: the scratch final steps of the last session had written
  its GDS from the route stage's database, and ``signoff run --only drc -j 2`` on a scratch copy of
  ``signoff/amm_slice.toml`` naming those files passed (``PASS drc 3 of 3 items passed, 1012 s``; the deck
  ran on 36 of the die's 154 windows). 586 of the 1,071 ruled-net markers lie inside those 36 windows
  (bounding box of each window's V1 shapes), and the deck judged none of them.

So the markers are the router's reading of the rule on wires that it laid itself: near a pin the router
narrows a net with a rule to the default width and spacing (``AUTO_TAPER_NDR_NETS``, on by default), the
database does not keep which shapes were narrowed, and read back the pin's via beside a supply rail is
held to the rule's double spacing, which it cannot meet where the pin sits. The router does not rip up
those vias, so the count stood still from the fifth iteration. R-7's slice had no trunk rule beyond the
tree builder's (``clock_layers.tcl`` gave its rule to every trunk in commit a3b45c4, after R-7), which fits
its ECO clearing its 987.

The fix (``flow/common/eco.tcl``): when the ECO routes anything, it first destroys the wires of every net
with a rule, so the router builds them again in the same session from their kept guides and narrows them
at their pins itself. On the top, whose 1,288 trunk nets all carry a rule (1,002 of them from ``clock_layers.tcl``,
R-11's global-route log), the same applies.

The fix on R-10's slice: the ECO stage once more on the same routed database, at two threads (beside the
top's ECO stage at 13), with ``flow/common/eco.tcl`` as committed in 345778d. The repair did as before (84
cells added, 12 resized, 176 nets to route again), and 241 nets with a rule were routed again with them.
First attempt of the route::

    Iteration   Violations   Earlier run (first attempt, six threads)
    0           942          1,665
    1           137          1,104
    2           125 at 30%,  stopped with DRT-1231
                when ended

The run was ended in iteration 2: the machine ran out of memory when a CI run started beside the
two routes, and the kernel stopped this process, which had been marked as the one to stop first so that
the top's ECO would go on. So the fix has cleared the stuck markers in two iterations, but this rerun did
not reach the end of its route, and R-10 still has no ECO'd database.

The ECO stage once more (in R-10's scratch folder, two threads, beside the top's ECO
stage at 13), with ``flow/common/eco.tcl`` as committed in ea73a63, which gives the slew repair only the
nets with a pin over a limit. Figures from the stage's log:

* before: 22 slow-corner slew pins over 60 ps on 2 nets, setup +13.7 ps, hold +7.9 ps at the fast corner;
* slew repair on those 2 nets (31,436 held): 4 buffers; setup repair from its estimate (11 endpoints) to
  +3.9 ps with 4 cells resized; 4 cells added and 4 resized in all; 12 nets and the 241 ruled nets routed
  again;
* route, first attempt, no DRT-1231::

      Iteration   Violations   Time
      0           400          62 min 52 s
      1           116          81 min 31 s
      2           40           17 min 17 s
      3           2            9 min 20 s
      4           0            2 min 15 s

  2 h 53 min 17 s at two threads, peak 11.1 GB;
* after, on the stage's extraction of the repaired database: no slew pin over the limit at either corner,
  setup -1.9 ps at the slow corner and hold +6.8 ps at the fast one, in the flow's mode.

The final stage's steps followed (fill, final SDC, report, GDS; ``final rc=0``). So the fix for the stuck
markers holds through a whole ECO route. Trunk layers on the final database (``check_clock_layers.tcl``,
``CHECK_ODB`` set to its ``6_final.odb``, layers M5 M6)::

    Trunk nets checked: 241, unrouted: 0, exceptions: 55 segments
    CLOCK LAYERS FAIL

against 67 in R-10's route stage and 134 in R-7: 31 on M4, 6 on M3, 7 on M2 by net, the longest 3.5 um of
M2 on ``clknet_5_15__leaf_core_clk_regs``. No ``signoff run`` has been made on this slice, and the top of
record is built on R-7's views, so R-7 stays the slice of record.

Sign-off of R-10's final slice: ``signoff run`` with a scratch copy of ``signoff/amm_slice.toml`` whose
``[files]`` name R-10's folder (so the configuration is called ``s9_slice``), ``-j 3``, beside the top's
drc run, 2,300 s. 28 checks passed, among them slack (36 of 36), clocks, electrical, ir, routing, drc
(3 of 3), lvs, gatesim, mutants and coverage; ``record`` stopped with an error, since
``runs/signoff.csv`` has no row for that configuration's name::

    SIGNOFF FAIL s9_slice (not signed off): 28 passed; failed: record; not applicable: frozen, antenna,
    rebuilt, levels, faults
    figures: ... cell_area_um2=4637.2 wire_length_um=1.5799e+05 power_mw=35.477 setup_slack_ns=0.10764
    hold_slack_ns=0.006037

R-7's sign-off figures: setup +105.2 ps, hold +7.5 ps, 4,647 um2, 158,067 um, 35.489 mW. So R-10 meets every
sign-off check that R-7 meets, with 55 trunk segments off M5-M6 against R-7's 134. It is not the slice of
record: the routed top (R-11) is built on R-7's views, and a top on R-10's views would be a new top run
from its floorplan, since every top stage reads the slice's views.
