===================================================
R-15: both levels again from a clean checkout
===================================================

R-15 builds both levels with ``make`` from their synthesis on a new machine, which had none of R-13's or
R-14's databases. The slice was built in ``/work/main`` (commit f49297c's tree, whose slice inputs are
R-13's) and its build folder copied into a clean clone of commit 653997e (``/work/rel/main``, ``build/`` a
link to a folder under ``/var/cache``), where make found every slice stage current and the top started.
Both levels run at the flow's pinned thread counts (eight a stage).

The slice
---------

``make amm_slice-final slice-final-views``, 8,073 s to GDS (synthesis 68 s, floorplan 128 s, global
placement 317 s, detailed placement 170 s, tree 332 s, global route 525 s, detailed route 3,812 s, ECO
2,540 s, final 181 s), then the three timing views. R-13 took 10,818 s to its views on a machine shared
with other runs. The ECO stage's figures are R-13's to the line::

    eco: before, slow corner: 22 slew pins over the limit, worst setup 15.7 ps, worst hold 21.2 ps
    eco: before, fast corner: 0 slew pins over the limit, worst setup 180.0 ps, worst hold 2.2 ps
    eco: 4 cells added, 4 resized
    eco: after, slow corner: 0 slew pins over the limit, worst setup -0.0 ps, worst hold 21.1 ps
    eco: after, fast corner: 0 slew pins over the limit, worst setup 175.7 ps, worst hold 1.3 ps

Sign-off (``signoff run signoff/amm_slice.toml -j 4 --out /var/cache/amm/slice_signoff`` in the clone,
signoff 1.6d, without ``--record``)::

    SIGNOFF PASS amm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +107.66 ps, hold +6.04 ps, 27,397 timed endpoints, cell area 4,637.1 um2 and 157,990 um of
wire, R-13's figures. The mutant group passed with two survivors noted by the tool (14 in
``rtl/amm_release_engine.sv:177``, 93 in ``rtl/amm_slice_input.sv:202``), the overflow window compare and
the probe-age condition that the X-1 record lists as survivors of the slice's draw.

The top
-------

``make amm_top-final SLICE_VIEWS=build/amm_slice/final_views`` in the clone, from 10:09: synthesis 59 s,
floorplan 114 s, global placement 590 s, detailed placement 451 s. Global placement and the placement
repair timed the 87 clock gates' enables 250 ps early (``flow/amm_top/gate_latency.tcl``); the placement
repair's setup pass ended at -6.8 ps on ``u_completion_port1.gen_entry[3].u_entry_gate.u_icg/ENA`` in
that timing.

Tree stage, 5,469 s (first session 40 min 42 s, repair session's timing repair 2,928 s), read from
``4_1_cts.log`` and ``4_2_tree_repair.log`` in the clone's build:

* split: 75 of 87 gates, 219 copies; clock repair left 2 nets over 32 ps (net128173 at 42.7 ps,
  clock_clone_net_68 at 32.8 ps);
* skew pass: 57 gates delayed with 124 buffers (R-14: 101 gates, 412 buffers); port registers -33.1 to
  +83.4 ps from the mean after it;
* port-register pass: 261 port registers over the 42 ps room, 5 buffers taken out and 4 branches moved
  up; port registers -32.9 to +83.5 ps after it. The late end is the dispatch landing entries 1
  (``gen_landing[1].entry_valid[1]`` at 83.4 ps, ``read_select[0]`` at 81.1 ps), whose leaves
  ``clkbuf_leaf_1/2_core_clk_regs`` could not move onto net128187 without breaking the clock slew (45.8
  and 55.0 ps). Most other refusals are leaves under split gates' outputs. The pass and the scan reorder after it took about 16 min (log times);
* setup: -204.3 ps on 928 endpoints before repair (worst a dispatch channel 0 load gate copy's enable),
  -26.8 ps after (EnTNS -187.8 ps on 31 endpoints, worst
  ``u_completion_port1.gen_entry[3].u_entry_gate.u_icg_split1/ENA``; RSZ-0062); R-14: -58.2 ps and
  TNS -1,387.6 ps on 98 endpoints;
* hold: -214.3 ps on 1,759 endpoints before repair, -4.8 ps after with 3,472 buffers (RSZ-0066, worst
  ``gen_ingress[2].u_ingress_port.port_data[109]`` D); R-14: 2,524 buffers, -3.9 ps;
* after legalizing: setup -26.9 ps, hold -5.5 ps (the hook's own line).

Global route, 3,436 s (``5_1_grt.log``, 227% CPU, 4.6 GB peak): no overflow on any layer (M2 25.4%, M3
21.0%, M4 14.9% used), 1,061,929 um of wire. Before repair the worst setup slack was -120.7 ps at the slice
pin ``u_slice3/cfg_wdata[31]`` on 318 endpoints. The design repair fixed 1,035 slew violations with 968
buffers (825 s), and the timing repair (1,884 s) ended at -43.6 ps, TNS -716.2 ps (``5_global_route.rpt``),
worst ``u_completion_port1.gen_entry[3].u_entry_gate.u_icg_split1/ENA`` (RSZ-0062), with 528 hold buffers
for 738 hold endpoints (worst after +0.004 ps). The detailed route was stopped by its process number at the
session's end, in its third pass with 1,532 violations left.

Detailed route
--------------

In the next session the clone was laid anew at commit 701eb33 in the same place, with its build folder
kept, and ``make amm_top-final SLICE_VIEWS=build/amm_slice/final_views 'amm_top_ARGS.route=NUM_CORES=8'``
found every stage through global route current and started the route at eight threads, since the top's
next run shared the machine. It took 8,976 s (2 h 29 min, 719% CPU, 27.7 GB peak), and its passes left
13,441, 2,218, 1,492, 42, 6, 2, 1, 1 and 0 violations. This is the first top of the current flow that is
routed without violations. The make was stopped by its process group when its ECO stage started, before the
stage changed anything, because that stage (about 3 h) could not end within the session.

The routed database ``5_route.odb`` was then read without the ECO. The ECO stage's own extraction step
(``flow/common/eco.tcl`` with ``ECO_STEP=extract``, 50 s) wrote its SPEF, and a scratch session read it at
both corners with the functional constraints, the tree propagated::

    routed: slow corner: worst setup -19.2 ps, worst hold -3.5 ps
    routed: fast corner: worst setup 232.9 ps, worst hold -9.7 ps
    routed: setup TNS -57.3 ps, 11 setup endpoints, 60 hold endpoints

The setup misses are dispatch channel 3's load gate enable (-19.2 ps) and ten landing-buffer read and valid
registers of slices 0, 1 and 5 (-7.0 ps and better), all behind the dispatch readies. The hold misses are
dispatch output registers at FF (-9.7 ps and better) and four ``crossing_wdata`` bits of the register port
(-3.2 ps). At SS 1,237 pins are over their slew limit, 391 of them scan-enable pins of scan flops and clock
gates, on nets that the functional constraints hold by case analysis. The ECO stage repairs both kinds, and
it has not run on this database. These figures are on R-15's slice views, which have no derate margins.

``python3 scripts/check_top_floorplan.py --routed`` passes on ``5_route.odb``: no instance and no wire or
via below M6 (0 of 497,723 segments and 642,958 vias) in the monitor keep-out, and all 1,271 ports on their
edges and layers. The picture below is ``flow/amm_top/picture_routed.tcl`` on that database.

.. image:: images/amm_top_routed_r15.png
   :width: 600
