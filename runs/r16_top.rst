==========================================
R-16: the top on the mended dispatch RTL
==========================================

R-16 lays out the top again after the dispatch crossbar change of commit 70c58c6, on the slice views that
carry their derate margins (V-1). It runs in a clean clone of commit a1305d4 (``/work/r16/main``, ``build/`` a
link to a folder under ``/var/cache``) that holds a copy of R-15's routed slice. ``make slice-final-views``
wrote the views from that slice with the committed scripts, and their sha256 equal those of V-1. Then ``make
amm_top-final SLICE_VIEWS=build/amm_slice/final_views`` ran from synthesis at the flow's pinned thread counts,
beside R-15's detailed route at eight threads. Nothing in the top's flow differs from R-15.

Placement
---------

Synthesis 65 s (cell area 59,442.6 um2 with the slices, R-15: 59,453.2 um2), floorplan 101 s, global
placement 534 s, detailed placement 248 s. The placement repair ended at +0.6 ps on the gate-latency model
(R-15: -6.8 ps). ``make top-report`` read the placed design at +0.7 ps with no violating endpoint, and
``python3 scripts/check_top_floorplan.py`` on ``3_place.odb`` passed: no instance in the monitor keep-out,
all 1,271 ports on their edges and layers.

.. image:: images/amm_top_placed_r16.png
   :width: 600

Tree stage
----------

7,806 s (first session 1,201 s, the repair session's timing repair 6,526 s; R-15: 5,469 s), read from
``4_1_cts.log`` and ``4_2_tree_repair.log``:

* split: 68 of 87 gates, 174 copies (R-15: 75 gates, 219 copies); clock repair left no net over 32 ps
  after eight rounds;
* skew pass: 68 gates delayed with 303 buffers (R-15: 57 gates, 124 buffers); port registers -60.8 to
  +63.7 ps from the mean after it;
* port-register pass: 22 port registers late, one buffer taken out, no branch moved; 1,431 port registers
  -60.8 to +52.7 ps from the mean after it (R-15: -32.9 to +83.5 ps). The late end is completion port 0's
  entries 1 and 3 (``stored[16]`` at 51.8 ps), whose leaves could not move up within the clock slew;
* setup: -219.1 ps on 723 endpoints before repair, -54.1 ps after (EnTNS -1,059.3 ps on 77 endpoints,
  worst ``u_dispatch_xbar.gen_landing[0].read_select[0]``, RSZ-0062), -54.4 ps after legalizing
  (R-15: -26.9 ps, EnTNS -187.8 ps on 31 endpoints);
* hold: -255.6 ps on 2,210 endpoints before repair, -33.9 ps after (TNS -422.4 ps, RSZ-0066, worst
  ``u_request_xbar.gen_slice[5].spine_data[94]`` D). The repair's summary line reads 87 hold buffers
  (RSZ-0032), although its progress lines counted 2,884 at iteration 1,900 and then started again from
  zero. The buffer count in the database was not read.

A scratch session on ``4_1_cts.odb`` (the functional constraints at the slow corner, the tree propagated,
placement parasitics) read the causes before the repair:

* the worst setup path runs from ``dispatch3_ready`` through the channels' ``go`` logic, where one inverter
  drove 17 loads at a 197.7 ps slew, to ``gen_landing[0].entry_valid[2]`` (-216.8 ps). Logic of this kind
  also holds R-15's routed misses;
* the port paths count from the mean clock arrival, 1,088.6 ps at SS with the late derate, while the
  registers under the landing and completion entry gates see 909.9 to 918.3 ps with the early derate. A
  completion data bit crossed 15 buffers from the north edge and missed by 67.1 ps;
* the worst hold paths are scan links between the completion and request crossbars' spine registers, whose
  clocks differ by up to 350 ps there (``u_completion_xbar.gen_slice[1].spine_data[23]`` at 919.2 ps into
  ``u_request_xbar.gen_slice[5].spine_data[55]`` SI at 1,268.7 ps, -216.9 ps).

Whether the four new stall registers, which load each ``dispatchP_ready`` once more, add to the ready paths
was not separated from the change of placement.

``signoff run signoff/amm_top.toml --early build/amm_top/results/asap7/amm_top/base/4_cts.odb -j 4`` on the
tree stage's database passed the lock, placement (taps), constrained, exceptions and sdc groups, 5 of 5.

Global route
------------

6,158 s (the timing repair 4,841 s of it, the design repair 805 s), from ``grt.log`` and
``5_global_route.rpt``: no overflow on any layer (M2 26.9%, M3 21.5%, M4 14.5% used), 1,069,879 um of wire
(R-15: 1,061,929 um). The design repair fixed 985 slew violations with 926 buffers. Setup was -143.7 ps on
501 endpoints before the timing repair (worst ``u_completion_port0.gen_entry[2].stored[14]``) and -14.3 ps
after its setup pass (EnTNS -26.0 ps on 3 endpoints, worst
``u_completion_port0.gen_entry[3].u_entry_gate.u_icg_split1/ENA``, RSZ-0062). Hold was -108.6 ps on 979
endpoints, and +0.002 ps after 585 hold buffers. The stage's report then reads setup -24.24 ps, TNS
-328.14 ps (R-15: -43.6 ps, -716.2 ps).

======================  ===========  ===========
Figure                  R-15         R-16
======================  ===========  ===========
tree stage, setup       -26.9 ps     -54.4 ps
tree stage, hold        -5.5 ps      -33.9 ps
port registers          -32.9/+83.5  -60.8/+52.7
global route, setup     -43.6 ps     -24.2 ps
global route, TNS       -716.2 ps    -328.1 ps
global route, hold      +0.004 ps    +0.002 ps
overflow                0            0
======================  ===========  ===========

The make was stopped by its process group when the route stage started, since the route (2 h 29 min for
R-15) and the ECO stage could not end within the session. The build folder keeps every stage through global
route, so ``make amm_top-final SLICE_VIEWS=build/amm_slice/final_views`` in the clone starts at the detailed
route. Nothing after global route has run: no detailed route, ECO, extraction or sign-off of R-16.
