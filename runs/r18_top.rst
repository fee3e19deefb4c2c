====================================================
R-18: both levels again, the top with the ECO choice
====================================================

R-18 builds both levels with ``make`` from their synthesis on a new machine, which had none of the earlier
runs' databases (R-16's and R-17's went with the machine before). It runs in ``/work/main`` with
``build/`` a link to a folder under ``/var/cache``: ``make amm_slice-final``, ``make slice-final-views``,
then ``make amm_top-final SLICE_VIEWS=build/amm_slice/final_views``, at the flow's pinned thread counts.
The slice started at commit 341644f. While it ran, the tree moved to commit 9cf5a8a: ``flow/common/eco.tcl``
lost the one-BUFx12f repair and gained the call of the slew choice (``flow/common/eco_slew_choice.tcl``,
which only the top's settings reach), and ``mk/top.mk`` the choice's settings. No other input of a slice
stage changed, and the slice's ECO stage ran with the ``eco.tcl`` of 51121e0, whose slice path is that of
341644f (the stage's stamp was written again from that file before the stage ran). The top started at
commit 9cf5a8a; the choice's later commits change only ``eco_slew_choice.tcl``, which the top's ECO stage
reads when it runs. The stages before the ECO stage have R-16's inputs, so its tree, global route and
detailed route are to repeat R-16's.

The slice
---------

10,232 s to GDS (synthesis 101 s, floorplan 139 s, global placement 319 s, detailed placement 143 s, tree
339 s, global route 496 s, detailed route 4,908 s, ECO 3,591 s, final 196 s; R-15: 8,073 s), then the six
timing views in 5 min. The detailed route and the ECO stage ran beside the landing checks (CI at four
threads) and scratch sessions. The ECO stage's figures are R-13's and R-15's to the line::

    eco: before, slow corner: 22 slew pins over the limit, worst setup 15.7 ps, worst hold 21.2 ps
    eco: before, fast corner: 0 slew pins over the limit, worst setup 180.0 ps, worst hold 2.2 ps
    eco: 4 cells added, 4 resized
    eco: after, slow corner: 0 slew pins over the limit, worst setup -0.0 ps, worst hold 21.1 ps
    eco: after, fast corner: 0 slew pins over the limit, worst setup 175.7 ps, worst hold 1.3 ps

The routed views' sha256 (``build/amm_slice/final_views``), for the next run to compare::

    9f56bd2b0644a482b058196d4a72a3f821977cdc989c2c16a8cb8d43e2fbe626  amm_slice.lef
    ff5aee8a068b467d9daf6a791ba6350011150d66300bbe1804caf82b378a3b8e  amm_slice_slow.lib
    cab4d309c31bb38036d50e072285acc87c773750be35fb9f19688b33abcc36e9  amm_slice_typical.lib
    72f70ea0ce28cd61646d96a18739d5785b2847deae86c63f09c43358f5687b83  amm_slice_fast.lib

Sign-off (``signoff run signoff/amm_slice.toml -j 4``, its default folder ``build/signoff/amm_slice``,
1,558 s beside the top's synthesis and placement)::

    SIGNOFF PASS amm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +107.66 ps, hold +6.04 ps, 27,397 timed endpoints, cell area 4,637.1 um2 and 157,990 um of
wire, R-13's and R-15's figures. The record check passed against R-13's row. The mutant group passed with
the two survivors that R-15 noted (14 in ``rtl/amm_release_engine.sv:177``, 93 in
``rtl/amm_slice_input.sv:202``).

The top
-------

``make amm_top-final SLICE_VIEWS=build/amm_slice/final_views`` from 04:23: synthesis 97 s, floorplan 142 s,
global placement 668 s, detailed placement 402 s (R-16: 65, 101, 534 and 248 s; R-18's ran beside the
slice's sign-off run and the landing checks). A scratch session on ``3_place.odb`` read the worst setup at
+0.75 ps at the slow corner on placement estimates (R-16's ``make top-report``: +0.7 ps).

The tree stage's first session took 1,605 s (R-16: 1,201 s). Its figures are R-16's: the port-register
pass found 22 port registers late, took one buffer out and moved no branch, and left the 1,431 port
registers -60.8 to +52.7 ps from the mean; the repair session's timing repair began on 723 endpoints.
The timing repair had reached -81.6 ps at its 320th iteration (EnTNS -11,867 ps, 723 endpoints) at
05:54 and -56.2 ps at its 1,150th (EnTNS -6,050 ps) at 07:02, and was still running when the run was
stopped (R-16's repair ended at -54.1 ps); the next run of the make starts the tree stage
again from the placed database, whose stamps stand.

Trials of the ECO choice
------------------------

Scratch sessions in the flow's environment (``make do-view`` with a scratch script), outside the build:

* on the slice's placed database (placement estimates), six nets of the worst paths with a slew target of
  15 ps, so that every candidate was built: each candidate was built, timed and taken back, and the worst
  slack of the design read 27.86 ps before and after. A first draft gave ``remove_buffers`` its list as one
  argument; it found no instance and removed every buffer of the design (27,317 cells to 21,516), hence the
  count checked around it. The timer's ``replace_cell`` left the estimates in a state that the resizer's
  commands then refused (EST-0104), so resizing is not a candidate;
* a whole ECO stage on a copy of the slice's routed database (``do-eco`` with the choice's settings and
  ``ECO_SLEW_CRITICAL_SLACK=1000``, so that both slew-missing nets counted as critical), stopped once its
  route began. ``est::estimate_parasitic_net``, called from Tcl, crashed there (signal 11 in
  ``computeAverageCutResistance``), so no net is estimated by hand. With that removed, the rebuffering won
  on both nets: +26.3 and +55.6 ps with no pin over 48 ps, where unrepaired they read +25.7 and +24.0 ps
  with 5 and 19 pins over; one BUFx12f read +16.8 and +24.3 ps, and repair_design on the net alone
  -4.9 and -44.9 ps;
* on the slice's placed database, a net driven by an input port: the port's net is found through the
  database, and the rebuffering, which takes a pin, is refused and left out.

* on R-18's placed top (``3_place.odb``, placement estimates, the slow corner; worst setup +0.75 ps, R-16:
  +0.7 ps), the 20 nets of the worst 150 endpoints' paths that have an input pin over 48 ps, with the top's
  three buffer cells and 48 ps target and 10 ps guard, in 67 s (3.3 s a net). The worst setup read
  +0.75 ps after it. The choice took nothing on 12 nets, the rebuffering on 5 and one BUFx12f on 3. On the
  12, every candidate that mends the slew costs slack on a path at +0.7 to +18.0 ps: on ``net112225``
  (+3.6 ps, 7 pins over) the rebuffering mends all 7 at -11.0 ps and one BUFx12f leaves 7 at -15.2 ps.
  repair_design on the net alone was never taken and read up to 59.8 ps worse than nothing. So on
  nets whose paths have no slack, the guard keeps their slew misses; such nets stay for the setup
  repair's sizing and for the pending list. A placed database is not the routed one that the ECO stage
  repairs, so these figures only show the choice at the top's size.

What is left
------------

The top's build is to go on from the stage that it reached, with the same command in a checkout whose
``build/`` keeps R-18's folder (make reruns a stage only where its inputs' content changed): the tree
stage, global and detailed route, then the ECO stage with the choice (``5_4_eco_repair.log`` gives each
net's candidates), the final stage, and sign-off in two runs as for R-16 (every check but drc, and drc
beside it), with the clock checks, flat timing, the floorplan and rail checks, the IR split, the scan
flush and a picture of the routed top. Where the build folder is gone, both levels start again from
synthesis, which takes longer than a working session.

Known weakness of the choice, read in the trial on the placed top: on a net whose paths have no slack,
every candidate that mends the slew costs setup, so the guard leaves its slew miss; 12 of 20 such nets kept
theirs there. A second choice after the setup repair, on the slack that the repair leaves, has not been
built.
