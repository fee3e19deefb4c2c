=========================================================
R-19: both levels again, the ECO stage's second round
=========================================================

R-19 builds both levels with ``make`` from their synthesis, in ``/work/main`` with ``build/`` a link to a
folder under ``/var/cache``, at the flow's pinned thread counts. It covers two working sessions on two
machines.

The first machine
-----------------

The slice was started at commit 997e888 (the ECO stage's setup repair to 20 ps, its second slew choice and
its figures file). CI (``.ci/run`` in a clean clone, ``CI_JOBS=6``) passed 17 of 17 at 997e888 in 19 min
21 s, beside the slice's detailed route. The slice's stages took: synthesis 105 s, floorplan 184 s, global
placement 402 s, detailed placement 204 s, tree 480 s, global route 695 s. Its detailed route was running
when that machine was shut down, and the build folder went with it.

The second machine
------------------

``make amm_slice-final`` from 02:43 at commit 997e888, with none of the earlier databases. Before its ECO
stage ran, the tree moved to commit dcfe3ba, which changes ``flow/common/eco.tcl`` (the further round, below)
without changing what the slice's ECO stage runs: the slice names neither ``ECO_ROUNDS`` nor the rounds'
target, and every new line of the repair step is behind a test of the step or of a setting that the slice
does not set. The slice's manifests were written again from that file (``make
build/amm_slice/stamps/final.inputs``) before its ECO stage started, so the stage ran with the file that its
manifest names.

The slice reached GDS in 14,664 s (synthesis 67 s, floorplan 127 s, global placement 326 s, detailed
placement 165 s, tree 498 s, global route 886 s, detailed route 7,278 s, ECO 5,036 s, final 281 s; R-18:
10,232 s). Its detailed route and ECO stage ran beside CI, a scratch sign-off run and the two scratch ECO
trials below. The ECO stage's figures are R-18's to the line::

    eco: before, slow corner: 22 slew pins over the limit, worst setup 15.7 ps, worst hold 21.2 ps
    eco: before, fast corner: 0 slew pins over the limit, worst setup 180.0 ps, worst hold 2.2 ps
    eco: 4 cells added, 4 resized
    eco: after, slow corner: 0 slew pins over the limit, worst setup -0.0 ps, worst hold 21.1 ps
    eco: after, fast corner: 0 slew pins over the limit, worst setup 175.7 ps, worst hold 1.3 ps
    eco: setup at the slow corner is worse after the stage: -0.0 ps against 15.7 ps before

The last line is the figures' judgement that commit 997e888 added, which the slice's stage now prints too:
its setup at the slow corner ends at -0.03 ps on the stage's own extraction, from +15.75 ps
(``5_4_eco_figures.tsv``). The rule of ``make check-eco-top`` (below zero and below the figure before)
would count it a miss; that check is run on the top only, and the slice's sign-off reads setup on its own
extraction (below). The slice names no further round.

``make slice-final-views`` then wrote the six timing views in 5 min. The four functional views' sha256 are
R-18's::

    9f56bd2b0644a482b058196d4a72a3f821977cdc989c2c16a8cb8d43e2fbe626  amm_slice.lef
    ff5aee8a068b467d9daf6a791ba6350011150d66300bbe1804caf82b378a3b8e  amm_slice_slow.lib
    cab4d309c31bb38036d50e072285acc87c773750be35fb9f19688b33abcc36e9  amm_slice_typical.lib
    72f70ea0ce28cd61646d96a18739d5785b2847deae86c63f09c43358f5687b83  amm_slice_fast.lib

Sign-off (``signoff run signoff/amm_slice.toml -j 3 --out`` a folder of its own, niced, 2,500 s beside
the top's synthesis and placement, CI and the two scratch trials)::

    SIGNOFF PASS amm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +107.66 ps, hold +6.04 ps, 27,397 timed endpoints, cell area 4,637.1 um2 and 157,990 um of
wire, R-13's and R-18's figures; the record check passed (20 of 20 items) and the mutant group passed
(2,498 s).

CI at dcfe3ba (clean clone, ``CI_JOBS=6``, beside the slice's tree and global route stages): 17 passed,
0 failed, ``make test`` in 23 min 35 s. CI at 228488e (clean clone, ``CI_JOBS=4``, beside the slice's sign-off run and
the two scratch trials): 17 passed, 0 failed, ``make test`` in 27 min 35 s.

The ECO stage's second round
----------------------------

Commit dcfe3ba gives the ECO stage further rounds (``ECO_STEP=round`` in ``flow/common/eco.tcl``, run by
``do-eco-rounds`` in ``flow/common/eco_rounds.mk``). A round loads the repaired ``5_route.odb`` and the
stage's extraction of it (``5_4_eco_repaired.spef``), reads the figures before the stage back from
``5_4_eco_figures.tsv``, and where a corner's setup or hold ends below zero and below its figure before the
stage, repairs setup and then hold alone on that extraction, legalizes the changed cells, routes their nets
again, extracts and writes the figures again; it changes nothing where no slack is worse. The top's ECO
stage runs it with ``ECO_ROUNDS=2``. The reason is R-16's: its setup repair stopped at -77.2 ps on the
placement estimate of the nets that it built, and the extraction after the route read -84.1 ps.

The figures file's two procedures that a round adds (``read_figures_before``, ``worse_figures``) were run in
``tclsh`` on the cases of ``tests/cases/eco_figures/``: the good case gave no worse slack, the three cases
of a worse slack gave the line of that slack, and the unparsed and empty cases stopped with an error.

Two scratch trials ran on copies of the slice's build folder with the scripts of dcfe3ba, four threads
each, outside the build:

* the top's ECO settings (``ECO_SLEW_CHOICE_*``, ``ECO_SETUP_MARGIN=20``, ``ECO_HOLD_AFTER_SETUP=1``,
  ``ECO_ROUNDS=2``, ``HOLD_SLACK_MARGIN=10``; ``ECO_SLEW_CRITICAL_SLACK=1000`` so that both of the slice's
  slew-missing nets count as critical) on a copy of the slice's routed database. The figures before were
  the slice stage's. The choice took the rebuffering on both nets (+26.3 and +55.6 ps, no pin over 48 ps;
  R-18's trial read the same), the setup repair to 20 ps ran and the figures after it read +22.2 ps at the
  slow corner with no slew pin over the limit, so the second choice had no net to take. The stage added 5
  cells and resized 1, and its detailed route of the 9 changed nets and the 241 ruled nets ended with no violation. On the
  stage's extraction after it, the slow corner read setup +16.5 ps and hold +21.5 ps with no slew pin
  over the limit, the fast corner setup +180.0 ps and hold +1.7 ps (before: +15.7 / +21.2 ps and
  +180.0 / +2.2 ps), so no slack ended below zero and the second round changed nothing;
* a further round, forced, on a copy of the slice's own ECO stage output: a scratch copy of ``eco.tcl``
  whose round runs whatever the figures read and repairs setup to 30 ps. The round loaded ``5_route.odb``
  and ``5_4_eco_repaired.spef``, read the figures before the stage back from the figures file, and read the
  repaired database at +0.1 ps setup at the slow corner (the stage's own reading after its route had been
  -0.03 ps; the round chose another register nearest the mean clock arrival,
  ``u_tracker.g_entry[1].stored_address[17]`` against ``g_entry[0].stored_address[45]``, on the same
  extraction). Its setup repair reached +29.5 ps on its estimate (12 buffers, 30 resized, 4 cloned;
  RSZ-0062), it added 16 cells and resized 28, legalized them and started the detailed route of 58 changed
  nets and the 241 ruled nets, which was in its first iterations (610 violations) when the session's work
  was handed in. The round's route wrote its log over the repair step's ``5_4_eco_route_1.log``; commit
  228488e gives a round's logs their own names.

So the round runs as far as its detailed route; its route, extraction and figures have not been seen to
the end, on the slice or on the top. On this slice a real round would have changed nothing, since its
reading of the repaired database (+0.1 ps) is not below zero: the round's and the repair step's readings of
one database differ by the choice of the mean-arrival register.

The top
-------

``make amm_top-place SLICE_VIEWS=build/amm_slice/final_views`` from 06:58: synthesis 109 s, floorplan
211 s, global placement 924 s, detailed placement 487 s (R-18: 97, 142, 668 and 402 s), beside the slice's
sign-off run, CI and the scratch trials. ``make top-report`` read the placed top at the slow corner at WNS
+0.7 ps, TNS 0, no violating endpoint (R-16: +0.7 ps; R-18: +0.75 ps). The tree stage was not started:
with the tree stage alone at 7,806 s in R-16, it could not end before the session's work was handed in.

The slices' shift-mode views at the top
---------------------------------------

The pending row ``top-shift-views`` was tried again with signoff 1.6d at dcfe3ba: ``signoff run --early``
on the top's synthesized netlist from the clean clone's landing checks (views of the globally placed
slice), with a scratch configuration whose shift mode sets the ``views`` var to a copy of the views folder.
Each shift session's ``sta.tcl`` sets the var to the copy (``::so::vars``) and still lists the functional
folder's ``amm_slice_slow.lib``, ``amm_slice_typical.lib`` and ``amm_slice_fast.lib`` (``::so::libs``), so
the row stays as it was. The early run itself ended SIGNOFF PARTIAL with lock, exceptions, constrained and sdc
passed.

What is left
------------

The top's build goes on from its tree stage with ``make amm_top-final
SLICE_VIEWS=build/amm_slice/final_views`` in a checkout whose ``build/`` keeps R-19's folder: the tree
stage, global and detailed route, then the ECO stage with the choice, the setup repair to 20 ps, the second
choice and, where a slack ends worse than before the stage, the second round; then ``make check-eco-top``,
the final stage and sign-off in two runs, with the clock checks, flat timing, the floorplan and rail
checks, the IR split, the scan flush and a picture of the routed top. With R-16's stage times that is
about 5.3 hours to the end of the detailed route and 1.5 to 3 hours more for the ECO stage, so it takes
two working sessions. Where the build folder is gone, both levels start again from synthesis.

The slice's ECO stamp names the ``eco.tcl`` of dcfe3ba; 228488e changes only a round's log names, which the
slice never reaches, so a later ``make`` of the slice runs its ECO and final stages again and should give
the same database.
