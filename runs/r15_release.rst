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
``rtl/amm_release_engine.sv:177``, 93 in ``rtl/amm_slice_input.sv:202``); whether runs/x1_mutants.rst
lists them was not checked in this session.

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

Global route started at 12:00 and was stopped by its process number at the session's end, unfinished.
