============================
E-1: ECO on the routed slice
============================

The ECO stage (``flow/common/eco.tcl``, stage ``eco`` between ``route`` and ``final``) ran once on a copy
of R-4's routed slice, with four threads, followed by the final stage on the copy. The R-4 layout that
the top's views come from was left as it was.

The stage starts from the route stage's database before its copy (``5_3_fillcell.odb``), so a rerun never
repairs twice. One session extracts the routed wires. A second one reads that SPEF at both corners,
repairs slew and capacitance with 20% margins, repairs hold and setup where they miss, legalizes only the
changed cells, destroys the wires of every net whose pins changed or moved, and routes again
incrementally. It fails if the router leaves a violation or an unrouted net.

Results
-------

From the stage's own log (extraction before and after, the flow's mode)::

    eco: before, slow corner: 28 slew pins over the limit, worst setup 10.1 ps, worst hold 25.0 ps
    eco: before, fast corner: 19 slew pins over the limit, worst setup 165.8 ps, worst hold 5.3 ps
    eco: 71 cells added, 10 resized
    eco: 155 nets to route again
    eco: after, slow corner: 1 slew pins over the limit, worst setup -2.6 ps, worst hold 25.1 ps
    eco: after, fast corner: 1 slew pins over the limit, worst setup 166.5 ps, worst hold 5.3 ps

The stage took 4,686 s, most of it in the incremental detailed route. ``signoff run
signoff/amm_slice.toml --only electrical,slack,routing -j 4`` on the repaired copy::

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 1 pins over; worst u_region_table.u_ram.u_ram/clk 0.08303 ns (at most 0.06)
    PASS  slack        36 of 36 items passed      setup +81.7 ps, hold +7.7 ps
    PASS  routing      6 of 6 items passed

The 28 data-slew misses at SS (19 at TT and FF) fell to the one clock pin of the region table's memory,
which the repair does not touch because it is on the clock network. The flow's own mode reads -2.6 ps
on a scan-enable path, which no sign-off mode times. The repaired slice has not had a whole sign-off
run, and no top has been built on its views.

The stage's stop on router violations was seen to fail once. With the router held to one iteration
(``DETAILED_ROUTE_END_ITERATION=1``) on the same copy, the stage stopped with exit status 2 after 3,661 s
and left ``5_route.odb`` as it was::

    Error: eco.tcl, 190 eco: the router left 393 violations, see .../5_4_eco_drc.rpt
