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

The make was stopped by its process group when the route stage started, and started again in the next
session from the same clone, whose build folder kept every stage through global route: ``make amm_top-final
SLICE_VIEWS=build/amm_slice/final_views`` began at the detailed route (its stamps read the route, ECO and
final stages as changed, and nothing before them).

Detailed route
--------------

5,177 s for the stage at 13 threads (the router 1 h 24 min, peak 28.8 GB; R-15: 8,976 s at eight threads),
from ``5_2_route.log``:

==========  ==========  ==========
Iteration   Violations  Time
==========  ==========  ==========
0           12,623      21 min 34 s
1           1,431       40 min 14 s
2           905         13 min 24 s
3           27          7 min 32 s
4           0           1 min 15 s
==========  ==========  ==========

949,219 um of wire and 661,686 vias. The ECO stage's extraction of this database, in the flow's session
with both corners loaded (``5_4_eco_repair.log``)::

    eco: before, slow corner: 1209 slew pins over the limit, worst setup -39.5 ps, worst hold -4.4 ps
    eco: before, fast corner: 444 slew pins over the limit, worst setup 251.4 ps, worst hold -4.9 ps
    eco: before: 0 capacitance and 0 fanout misses

A scratch session on the same database and extraction with the slow corner alone, as sign-off loads it
(the functional constraints, clocks propagated), read setup -34.6 ps, worst at
``gen_ingress[0].u_ingress_port.port_data[75]`` from its input port, then the other ingress 0 port
registers and ``u_request_xbar.gen_slice[5].spine_data[119]`` (-19.8 ps). The dispatch-ready paths that
led R-15's misses read +32.6 ps (``gen_landing[3].read_select[1]``) and +51.5 ps (``dsp_credit[4]``) there.

ECO stage
---------

``5_4_eco_repair.log``, at 13 threads:

* slew and capacitance: 1,653 slew misses on 494 nets. The 179 nets into output ports, split at 30 um,
  took 308 buffers and 42 resized cells; the other 315 nets 506 buffers and 170 resized cells;
* the scan enable's planned delay: 19 BUFx2 between ``scan_en`` and its tree, for a worst hold from
  ``scan_en`` of +164.4 ps at the slow corner and +51.9 ps at the fast one on the repair's estimate;
* hold: 1,154 endpoints inside the 10 ps margin, worst -15.9 ps, repaired to +8.9 ps in 357 s. Its
  summary line reads 79 hold buffers, but its progress counter went from 378 back to 4 at iteration 1,100;
  counted from the stage's own total below, the hold repair added about 1,082 buffers;
* setup: the repair began at -192.4 ps on 677 endpoints on its estimate, where the nets that the slew
  repair had rebuilt are read from placement and the rest from the extraction, and ended at -77.2 ps on 52
  endpoints (RSZ-0062; 22 buffers, 367 resized cells, 24 pin swaps, one clone, 886 s), worst
  ``u_dispatch_xbar.gen_landing[3].read_select[1]``, the path that read +32.6 ps on the extraction before
  the stage. The estimate reads far from extraction here: R-11's third ECO attempt read -48.3 ps on its
  extraction after the route, where its sign-off read -13.6 ps (runs/r11_top.rst);
* 1,938 cells added and 377 resized; 4,056 changed nets and 1,400 nets with a non-default rule routed
  again. Legalization moved 2,315 cells, at most 45.1 um.

The route of the ECO stage took 1 h 6 min at 13 threads (8,290, 477, 224, 7 and 0 violations, peak
32.7 GB), the stage 5,636 s. Its extraction of the repaired database::

    eco: after, slow corner: 102 slew pins over the limit, worst setup -84.1 ps, worst hold -8.4 ps
    eco: after, fast corner: 16 slew pins over the limit, worst setup 208.6 ps, worst hold -16.2 ps
    eco: slew pins over the limit went from 1653 to 118, summed over the corners

The final stage followed (642 s).

Sign-off
--------

From a clone of commit c150072 whose ``build/`` links to this run's slice and top:
``signoff run signoff/amm_top.toml --only <every check but drc and record> -j 9 --out .../r16_signoff_rest``
(1,615 s) and ``--only drc -j 6`` beside it (3,190 s). The slice's own run at commit 90f30f9 (``signoff
run signoff/amm_slice.toml -j 2``, for the levels check) said SIGNOFF PASS. Verdicts, from the tool's
output::

    PASS  lock, size, placement, structure, design, equiv, crossings, bench, coverage, parasitics, corners,
          macros, power, lvs, gatesim, rtl, routing, mutants, exceptions, constrained, sdc, levels, goals
    PASS  drc          3 of 3 items passed, 3190 s (416 of the die's 2,080 windows)
    FAIL  grid         nothing fails under the pending row amm_top:grid: remove the row
    FAIL  ir           nothing fails under the pending row amm_top:ir: remove the row
    OPEN  slack        setup/func/SS -82.1 ps, dispatch3_ready to gen_landing[3].read_select[0], 204 of 19,747
                       endpoints; hold -7.1 ps at SS on 3 endpoints, -4.6 ps at FF on 5, both modes
    OPEN  clocks       port skew 63.0 ps at SS against 62.5 ps, 2 of 1,376 port registers
    OPEN  electrical   slew 102 pins at SS, 15 at TT, 16 at FF, worst 106.2 ps
    figures: setup_slack_ns=-0.082139 hold_slack_ns=-0.007136 ir_drop_pct=1.405 power_mw=296.55
             wire_length_um=950091.7 utilisation_pct=60.66 placed_cells=69805

The grid (every supply pin on its net) and the static drop (VDD 1.16%, VSS 1.40%) now pass, and their
pending rows are removed.

The setup miss comes from the ECO stage. Scratch sessions at SS on the sign-off parasitics, against the
list of instances of the database before the ECO: every one of the 204 failing endpoints' worst paths
runs through cells that the ECO added, 201 through its slew repair's wire buffers. On the worst path the
AOI221x1 output ``_27479_``, which read 61.5 + 42.8 ps with a 121.6 ps slew before the ECO, now drives a
chain of seven BUFx3 (141 ps). The stage keeps those buffers through its setup repair
(``-skip_buffer_removal``). The slew repair has to leave setup-critical nets to sizing or one strong
buffer; that change has not been made or run.

Project checks on the final database:

* ``make check-floorplan-top``: all checks passed on the placed and the final database (0 of 395,510
  instances and no wire or via below M6 in the keep-out, every port on its edge and layers);
* ``make clock-checks LEVEL=amm_top``: trunk layers 151 segments off M6-M7 (R-11: 209), CLOCK LAYERS FAIL;
  clock slew 4 pins over 40 ps at SS and 2 at TT and FF, worst 106.2 ps at ``clock_repeater_10138810/A``,
  CLOCK SLEW FAIL;
* ``make check-rails-top``: every rail within 10.80 um of a via, PASS (R-11: 86.4 um);
* ``scripts/check_targets.py ir-split``: slice 0.32%, top 1.41%, together 1.72% against 2%, passed;
* ``make flat-timing-all`` with the top's hand-off SDCs: func SS setup -82.14 ps and hold -7.14 ps, FF
  hold -4.64 ps; shift SS hold -7.14 ps, FF -4.64 ps. The worst paths and slacks equal the top's sign-off,
  and no path into a slice pin is among the worst.

``make scan-flush LEVEL=amm_top`` and the hand-off were not run on R-16, and no picture of its routed top
was made.
