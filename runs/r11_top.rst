==================================
R-11: top with the clock-gate skew
==================================

R-9's placement (commit ca85b59, R-7's views, density 0.35) with a tree stage that adds
``flow/common/clock_gate_skew.tcl`` after the clock repair. The tree stage ran in a scratch folder of its
own, with the ORFS steps of ``make top-cts`` (``do-4_1_cts do-4_cts``), eight threads, ``CLOCK_GATE_SKEW=1``
in its environment and the working tree's ``post_cts.tcl`` and ``clock_gate_skew.tcl``; commit ec76232 then
committed those two files unchanged and set ``CLOCK_GATE_SKEW = 1`` in the top's config. Its tree database
was put in ``build/amm_top`` with the tree stage's manifest at ec76232, whose inputs it was built from, and
``make top-final SLICE_VIEWS=build/amm_slice/final_views`` went on from global routing. Synthesis,
floorplan and placement are R-9's: the skew setting is declared as read by the tree stage only, so their
manifests did not change.

Tree stage
----------

==========================================  ======================  ======================
Figure (stage log)                          R-9                     R-11
==========================================  ======================  ======================
Stage time                                  3,288 s                 about 2,140 s
Clock repair                                18 rounds, 0 left       same (same tree)
Clock gates delayed                         none                    24, with 76 BUFx4f
Setup repair start                          -228.3 ps, 554 ends     -215.0 ps, 303 ends
Setup repair end (``RSZ-0062``)             -91.8 ps, 21 ends       -34.6 ps, 32 ends
Hold endpoints, hold buffers                1,209, 2,386            1,991, 1,473
Hold at the end                             +0.002 ps               +0.010 ps
Scan tree crossings a chain, after          29 to 57                31 to 60
==========================================  ======================  ======================

R-11's stage time is from the scratch run's start to its end (the tree builder 35 s, the post-tree hook
1,818 s).

The skew pass left five gates alone, each of whose registers launch paths with no room
(``u_completion_port1`` entries 0, 2 and 3, ``gen_ingress[1]`` entry 3, ``gen_ingress[2]``'s port
gate), and moved the others 19.7 to 152.1 ps later: the request crossbar's spine gates by 59.3 to
152.1 ps, the dispatch crossbar's load gates by 96.4 to 133.3 ps. Its own reads of the enables after the
move (``-228.3 -> -171.4`` at the dispatch load gate of channel 0, and worse at four completion-port
gates, whose enables come from registers that moved too) are in-session figures; the fresh read below is
the one to go by.

A scratch read of each stage's database (``4_cts.odb``) in a fresh session of two threads, at the slow
corner in the flow's mode on the placement estimate:

==========================================  ======================  ======================
                                            R-9                     R-11
==========================================  ======================  ======================
Clock pins over 32 ps, over 40 ps           2, 1 (46.2 ps)          2, 1 (46.2 ps)
core_clk register arrivals (ps)             735.8 to 952.3          711.1 to 955.2
Median, 90th percentile                     821.1, 847.5            824.0, 893.5
Worst setup                                 -77.6 ps                -27.8 ps
Worst hold                                  -25.4 ps                -46.3 ps
Clock-gate enables missing                  7 of 90, worst -77.6    10 of 90, worst -27.8
==========================================  ======================  ======================

The worst enables are now entry gates of the ingress ports (-23.9 to -27.8 ps), no longer the dispatch
crossbar's load gates. The stage's own closing hold figure and the fresh read differ in both runs; the
cause was not traced, and global routing repairs hold again.

Global routing
--------------

The first attempt (commit ec76232, the stock 30 rounds of rip-up) stopped with ``GRT-0116`` after 14 min 44
s, with 21 overflows left on M6 and M7 (total wire 1,071,254 um). The last congestion report names gcells
over the corners of the slices, such as the one at (214.32, 136.23) um inside the top-right corner of
``u_slice1``, where nets from the spine's cells above the slice turn into the channel on its right. The
reports shrank from 110 KB after 5 rounds to 0.6 KB after 30, and R-9's routing of the same placement had
ended without overflow after 15. Commit f7523f4 allows 50 rounds, and the stage was started again.

The second attempt routed with no overflow after 33 extra rounds, 1,068,875 um of wire. Slew repair on the
global routes inserted 1,107 buffers in 733 nets (856 s). Setup repair began at -198.2 ps on 299 endpoints
(R-9: -176.2 ps on 554), worst ``u_request_xbar.gen_slice[1].spine_data[125]`` (a data input, not a clock
gate's enable), and stood at -60.9 ps after 870 iterations when the session's stop ended the stage.

The third attempt (``make amm_top-route`` at commit 97ca6f4, eight threads, from R-11's tree) ran the whole
stage again: 8,257 s, of which global routing took 919 s, slew repair 1,043 s and timing repair 5,722 s.
For its first hour it shared the machine with a 15-worker DRC run (D-1), so its time is not comparable
with R-9's 4,284 s. Routing and slew repair repeated the second attempt exactly (no overflow after 33
rounds, 1,068,875 um, 1,107 buffers in 733 nets), as a pinned thread count should.

==========================================  ======================  ======================
Figure (stage log)                          R-9                     R-11
==========================================  ======================  ======================
Extra rip-up rounds to no overflow          15                      33
Wire length                                 1,063,652 um            1,068,875 um
Slew repair                                 1,055 buffers, 719 nets 1,107 buffers, 733 nets
Setup repair start                          -176.2 ps, 554 ends     -198.2 ps, 299 ends
Setup repair end (``RSZ-0062``)             -41.5 ps, 5 ends        -20.2 ps, 3 ends
Worst endpoint at the end                   dispatch load gate ENA  ``u_completion_port1`` entry 3 gate ENA
Buffers removed / inserted / resized        not read                230 / 57 / 245
Hold endpoints, hold buffers                487, 826                405, 936
Hold at the end                             +0.050 ps               +0.012 ps
==========================================  ======================  ======================

Setup repair held the spine data input at -60.9 to -60.5 ps from iteration 820 to about 1,200; the
pass after it (the rows marked ``+`` in the log, from iteration 1,280) stood at -20.2 ps on a completion
port's entry gate. The design area after the stage is 119,366 um2 (60% of the core, macros
included).

Detailed routing
----------------

The route stage followed in the same ``make`` run, at eight threads. Pin access took 4 min 3 s. The first
iteration took 72 min 5 s (9 h 9 min of CPU, so the eight threads were busy) and left 14,451 violations
(R-3: 18,143) on 950,795 um of wire and 654,819 vias, at a peak of 25.4 GB::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    115      0     36      0     37      0    157      0
    EOL                  0    778      0    111      0     56      0      9      0     34      0     20
    Metal Spacing      322    385      0    792      0    203      0     91      0    290      0    185
    Recheck             13   1809      0   1039      0    286      0     83      0     19      0      2
    Short                0   1103     60    279      4    141      1     16      3    178      6     35
    eolKeepOut           0   4821      0    436      0    280      0     27      0    129      0     60

M2 holds 8,896 of them, most end-of-line keep-out. R-10's slice took 17 min 39 s for its first iteration
at the same thread count, with 8,719 violations and 157,957 um of wire at the end of its route: the top's
iteration took four times as long with 1.7 times the violations and six times the wire. That attempt was
stopped with the session in its second iteration.

The second attempt (commit 260cb7f) gave the top's route and ECO stages 13 threads of their own
(``amm_top_ARGS.route``, counted in those stages' manifests only), so ``make amm_top-route`` started again
from the kept global-route database without rerunning an earlier stage. The route stage took 10,995 s, of
which detailed routing 2 h 58 min 33 s (33 h 10 min of CPU) at a peak of 29.3 GB:

==========  ==========  ===========  =======================================
Iteration   Violations  Time         R-3 (eight threads)
==========  ==========  ===========  =======================================
0           14,451      49 min 57 s  18,143, about 45 min with pin access
1           2,175       71 min 49 s  3,608, about 55 min
2           1,518       33 min 28 s  2,925, 26 min
3           52          18 min 5 s
4 to 5      2           2 min 43 s
6           0           2 min 25 s   4 at the 64th
==========  ==========  ===========  =======================================

The first iteration left the same 14,451 violations at 13 threads as at eight, and took 50 minutes against
72. The route ended with no violation on 949,699 um of wire (M2 234,705, M3 328,331, M4 221,384, M5
101,100, M6 48,370, M7 15,808) and 647,689 vias. ``runs/images/amm_top_routed_r11.png`` is the routed
database drawn without supply nets and fill (a scratch OpenROAD GUI script; the slices are their
abstracts).

Trunk layers on the routed database (``flow/common/check_clock_layers.tcl`` with ``CHECK_ODB`` set to
``5_route.odb``, layers M6 M7, a scratch run)::

    Clock nets: 2476 (1288 trunk, 1188 leaf, 0 without a load)
    Trunk wire (um): M2 270.0, M3 616.4, M4 491.1, M5 338.9, M6 9918.9, M7 10608.1
    Trunk pin access off the trunk layers (um): M2 238.9, M3 490.2, M4 430.6, M5 190.3
    Trunk nets checked: 1288, unrouted: 0, exceptions: 190 segments
    CLOCK LAYERS FAIL

R-3 had 311 segments. The longest are on ``net126774`` (73.4 um of M5 and 34.4 um of M4), which joins the
tree's repeater ``clock_repeater_3126780`` at (165.3, 138.2) um to a BUFx6f at (216.9, 75.9) um in the
channel between the lower slices (``wire126752``: ``wire`` is the resizer's prefix for wire repeaters, and
the tree stage runs with ``-repair_clock_nets``; which stage put it there was not read), and on
``clock_clone_net_39`` (18.8 um of M5, 18.3 um of M3, 10.5 um of M2). The other 186 segments are under
6 um; by layer 18 on M2, 61 on M3, 25 on M4 and 41 on M5. Their causes have not been read yet.

The ECO stage then started from this database (``make amm_top-eco``, 13 threads). Its extraction of the
routed top, read in the flow's mode, gave the routed figures before any repair::

    eco: before, slow corner: 856 slew pins over the limit, worst setup 18.6 ps, worst hold 5.6 ps
    eco: before, fast corner: 243 slew pins over the limit, worst setup 241.9 ps, worst hold -6.1 ps
    eco: before: 0 capacitance and 0 fanout misses

Setup is met on the routed top (R-3: -122.9 ps). The worst slew pins are scan-enable inputs of clock gates
and flops (up to 342.1 ps at ``clone_1_u_reg_port.u_access_gate.u_icg/SE``) and the ``reg_rdata`` outputs
(up to 323.0 ps), against the 60 ps limit.

ECO stage
---------

The stage's repair session, from the log (``build/amm_top/eco.log``), on the extraction of the routed top
for unchanged nets and the placement estimate for the nets that it builds:

* Slew and capacitance, to 20% inside the limits (48 ps): ``RSZ-0034 Found 2108 slew violations``,
  ``RSZ-0038 Inserted 2782 buffers in 1978 nets``, 271 cells resized. Of the 856 slow-corner pins over
  60 ps before it, 433 were under 70 ps, 296 from 70 to 100 ps and 127 above 100 ps; by pin, 221 buffer
  inputs, 106 scan enables, 97 outputs, 73 ``B1`` inputs.
* Hold: 47 endpoints from -27.6 ps (the slew repair had taken the fast corner's -6.1 ps there) to +0.072 ps
  with 39 buffers.
* Setup: the slew repair took the slow corner's +18.6 ps to -103.1 ps on 245 endpoints, worst
  ``u_dispatch_xbar.gen_landing[4].read_select[3]``; setup repair ended at -39.4 ps on 42 endpoints
  (``RSZ-0062``), 297 cells resized, 34 buffers, 2 clones, 52 pin swaps, 731 s.
* 2,857 cells added and 400 resized in all, legalized with the rest locked (largest move 34.6 um); 5,408
  nets lost their wires for the route, and the 1,288 nets with a non-default rule were routed again with
  them (the fix that R-10's record traces).

So on the top the slew repair's margin costs more than it mends: 2,782 buffers for 856 pins over the limit,
most of them by less than 10 ps, and 122 ps of setup, of which setup repair won back 64. The margin was set
on R-4's slice, where the repair's estimate of the nets it builds read 18% under their extraction.

The route of the ECO stage, 13 threads, beside a two-thread ECO of R-10's slice and, for its last half
hour, a CI run: pin access, then 13,098 violations after its first iteration (55 min 50 s, peak 31.4 GB),
against 14,451 in the route stage's own first iteration; its second iteration stood at 3,838 at 80% when
the session had to end, and the stage was stopped with it. It has written no database: the top still has
no ECO'd, final or signed-off database, and the ECO stage must run again. Before it does, the slew repair's
margin wants setting from these figures, since at 20% it added 2,782 buffers for 856 pins whose misses were
mostly under 10 ps, and with them nearly as many violations to route as the route stage itself had.

ECO stage, second attempt
-------------------------

Commit ea73a63 keeps the 20% margin for the nets that the repair builds, since their parasitics are still
estimated from placement, but repairs only the nets with a pin over a limit in the figures before it; every
other signal net is marked do-not-touch for ``repair_design`` alone and freed after it. ``make amm_top-eco``
(13 threads, from the same routed database; its extraction took a minute) gave, from the stage's log
(``5_4_eco_repair.log``):

==========================================  ======================  ======================
Figure (stage log)                          first attempt           second attempt
==========================================  ======================  ======================
Nets given to the slew repair               all signal nets         405 (66,525 held)
``RSZ-0034`` slew violations found          2,108                   371
Buffers inserted, nets                      2,782 in 1,978          396 in 371
Cells resized by the slew repair            271                     128
Setup after the slew repair                 -103.1 ps, 245 ends     -103.4 ps, 141 ends
Hold repair                                 -27.6 ps to +0.072,     -6.1 ps to +0.072,
                                            39 buffers              31 buffers
Setup repair end (``RSZ-0062``)             -39.4 ps, 42 ends       -39.4 ps, 38 ends
Cells added, resized                        2,857, 400              448, 257
Nets routed again (and ruled nets)          5,408 (1,288)           1,210 (1,288)
==========================================  ======================  ======================

Setup fell to -103 ps after the slew repair in both attempts, on the same endpoint
(``u_dispatch_xbar.gen_landing[4].read_select[3]``), although the second attempt changed a fifth as many
nets. The fall therefore does not come from the number of buffers. The repair reads every net from the
placement estimate once it starts. A scratch test of that on R-7's slice (the slice's routed database and
extraction, then ``est::set_parasitics_src placement`` and ``estimate_parasitics -placement`` with nothing
changed) moved the slow corner's setup only from +12.6 to +11.2 ps. The same test on the top was not run,
for lack of memory beside the route. Of the 405 nets, the repair found 371 over the margin on its
estimate, so 34 nets over the limit on their extraction were left as they were; the extraction after the
route shows what remains.

The route of the changed nets took 2 h 45 min at 13 threads (peak 32.2 GB), beside a two-thread ECO of
R-10's slice; the stage took 2 h 59 min 19 s:

==========  ==========  ===========  =======================================
Iteration   Violations  Time         first attempt
==========  ==========  ===========  =======================================
0           4,973       52 min 56 s  13,098, 55 min 50 s
1           379         76 min 19 s  3,838 at 80% when stopped
2           211         18 min 11 s
3           31          11 min 54 s
4           0           5 min 37 s
==========  ==========  ===========  =======================================

949,361 um of wire and 653,676 vias. The stage's extraction of the repaired database, in the flow's mode::

    eco: after, slow corner: 352 slew pins over the limit, worst setup -40.4 ps, worst hold 9.6 ps
    eco: after, fast corner: 111 slew pins over the limit, worst setup 237.5 ps, worst hold -9.3 ps
    eco: slew pins over the limit went from 1099 to 463, summed over the corners

Setup went from +18.6 to -40.4 ps, which the repair's -39.4 ps on its estimate had foretold, and hold at
the fast corner from -6.1 to -9.3 ps. The final stage followed (``make amm_top-final``, 1,014 s).

Of the 352 slow-corner pins still over 60 ps, 144 are output ports (the four dispatch channels' data 101,
``reg_rdata`` 24, ``scan_out`` 12), 107 scan-enable pins, and the rest buffer and gate pins; 138 are under
70 ps, 162 from 70 to 100 ps and 52 above. The worst pins are those of the first attempt, unchanged. Scratch
sessions on the repaired database (the route stage's ``run`` target with a script of their own) found two
causes:

* The flow's constraints hold ``scan_en`` and ``test_mode`` at 0, and ``repair_design`` passes over a net
  held constant, although the timer gives it a slew. ``net124363``, from ``load_slew124369`` (BUFx3) at
  (216, 246) um to the register port's clock gate and its clone at (14, 258) um, 199 um of M4, read
  342.3 ps before and after the repair; given to ``repair_design`` alone it was not looked at (no debug
  line), and with the hold lifted it was buffered to 51.3 ps on the estimate. The placement stage lifts
  the same hold for its own repair (``flow/amm_top/place_repair.tcl``), but no later stage did, and the
  tree stage's clones of clock gates came after it.
* ``repair_design`` finds the slew miss of a net into an output port and inserts nothing, since the port
  has no slew limit of its own for the split (its debug line gives ``max_load_slew=INF``).
  ``reg_rdata[3]`` runs 173 um from its BUFx16f at (59, 227) um to the pin at (0, 342) um, 114.7 um of
  M3 and 58.6 um of M2, and read 323.0 ps on its extraction and 327.7 ps on the estimate. With a limit on
  the wire length, the same three nets (``reg_rdata[3]``, ``reg_rdata[0]``, ``ingress0_ready``) read 87
  ps at 60 um, 61 ps at 40 um and 56 ps at 30 um, at the slow corner on the estimate.

Commits 77159ed and 03c942c put both into the ECO stage: the hold on the scan ports is lifted for the slew
repair and set again after it, and the repaired nets are split at 30 um. Neither has run in a whole ECO
stage yet. The database of this attempt is the top's current database; its sign-off figures follow.

Sign-off of the ECO'd top
-------------------------

``signoff run signoff/amm_top.toml --only <checks> -j 5 --out build/signoff/top_r13_rest`` on the final
stage's database, with every check but drc, bench, coverage, mutants, faults and record (the last four
are RTL-level or compare with a recorded run; CI runs bench, coverage and mutants on each commit), and
``--only drc -j 8`` in a run of its own beside it. With ``--only`` the run is no sign-off. About 39 minutes
for the first. Its verdicts, from the tool's output (``open`` items are those under a pending row)::

    PASS  lock, size, design, placement, structure, equiv, grid, crossings, macros, parasitics, corners,
          power, lvs, gatesim, exceptions, constrained, sdc, rtl, levels
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 352 pins over; worst clone_1_u_reg_port.u_access_gate.u_icg/SE 0.3422 ns,
                 reg_rdata[3] 0.323 ns (TT 151 pins, FF 111 pins; the same in the shift mode)
    OPEN  slack        25 of 30 items passed
            fail setup/func/SS: -0.0159 ns, u_request_xbar.gen_slice[2].credits[0] to
                 u_request_xbar.gen_slice[1].spine_data[125]; 18 of 19568 endpoints miss, by 0.08324 ns in all
            fail hold/func/FF: -0.007743 ns, ingress1_data[37] to gen_ingress[1].u_ingress_port.port_data[37];
                 81 of 19516 endpoints miss
            fail hold/shift/SS: -0.18412 ns, scan_en to u_request_xbar.gen_slice[0].spine_data[37]/SE;
                 28 of 28665 endpoints miss (TT -0.11699 ns on 21, FF -0.11329 ns on 112)
    OPEN  clocks       13 of 16 items passed
            fail port_skew/func/SS/core_clk: 0.12265 ns (at most 0.0625),
                 u_dispatch_xbar.gen_channel[3].output_data[23] at 0.8256, mean 0.703; 512 of 1372 over
                 (TT 0.086622 ns, 465 over; FF 0.068125 ns, 119 over)
    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 2.5684 % (at most 1.5), 18 mV at delaybuf_91_core_clk (78.246, 138.24)
    FAIL  routing      6 of 7 items passed
            fail pending/*: nothing fails under the pending row amm_top:routing: remove the row
    ERROR goals        1 of 3 items passed (the bench's figures, since the bench was not run)
    figures: die_area_um2=2.0125e+05 cell_area_um2=10050 wire_length_um=9.4936e+05 power_mw=294.75

Against R-3: setup -122.9 to -15.9 ps, slew pins at SS 2,740 to 352, and the four router markers at the
south pins gone (the routing check passed every rule, and its pending row is removed). VDD's drop is
1.07%. The VSS drop is one row: the 12 worst VSS nodes all lie at y = 138.24 um between x = 75 and 83
um, in the channel row beside two of the skew pass's delay buffers, while the average drop is 0.2 mV on
both nets; R-3 read 1.23% before the skew pass and before the grid's via stacks were thinned for the deck
(D-1). Which of the two, or the row's own rail, gives the 18 mV was not traced. The port skew grew
from R-3's 97.7 ps: the skew pass delays clock gates and their registers, and port registers under those
gates move away from the mean arrival that the port budgets use.

The shift mode's hold misses run from the ``scan_en`` port, which the flow's constraints hold at 0, so
no flow stage repairs them; the spine registers that they reach are those whose gates the skew pass
delayed. A scratch hold repair on the repaired database with ``scan_en`` freed in the flow's constraints
(10 ps margin) read -149.2 ps, found 1,001 endpoints and stood at -142.7 ps after 1,000 iterations,
resizing and inserting without gain, and was stopped. So that hold needs the shift mode's own
constraints in the flow, where the scan enable's setup is at the shift period.

Project checks on the final database:

* ``make clock-checks LEVEL=amm_top``: trunk layers 209 segments off M6-M7 (190 before the ECO stage),
  CLOCK LAYERS FAIL; clock slew 15 pins over 40 ps at SS and 7 at TT and FF, in both modes, worst 69.7 ps
  at the inputs of ``clkbuf_3_6_0`` and ``clkbuf_3_7_0`` of the request crossbar's spine tree, 59.9 ps at
  ``wire126752`` (the wire repeater on the trunk net that also holds the longest off-layer run), 46.9 ps at
  three ingress entry registers, CLOCK SLEW FAIL (R-3: 2,192 over, worst 257.1 ps).

A scratch read of the final database's supply wires in the box x = 60 to 100 um, y = 134 to 142 um
(above ``u_slice0``, whose top edge is at y = 137.16 um): VDD has three M6 pieces with three M5-M6 and
three M6-M7 vias there, and VSS has its M7 and M7-M8 vias but no M6 and no M5-M6 or M6-M7 via, so the
VSS straps of M5 in that box reach the grid above only through M5 from elsewhere. That fits a drop in one
VSS row with the average unchanged; why pdngen left those vias out there was not read.
* ``make flat-timing-all OWN_TOP_SIGNOFF=build/signoff/top_r13_rest`` (the top's sign-off netlist and
  parasitics with R-7's slice sign-off outputs under each instance, about 7 min a corner)::

      func  slow: setup -30.032 ps, hold -20.931 ps   FLAT TIMING FAIL
      func  fast: hold -20.148 ps                     FLAT TIMING FAIL
      shift slow: hold -205.760 ps                    FLAT TIMING FAIL
      shift fast: hold -125.698 ps                    FLAT TIMING FAIL

  The worst setup paths cross into ``u_slice3`` from the register port (``cfg_wdata[20]`` -30.0 ps,
  ``cfg_wdata[30]`` -19.8 ps), where the top's sign-off on the slice's views passed; the worst hold paths
  run from ``dispatch1_ready`` (-20.9 ps) and the ingress data ports (-11.8 ps) in the functional mode, and
  from ``scan_en`` in the shift mode, as in the sign-off run.

The deck's run (``signoff run signoff/amm_top.toml --only drc -j 8 --out build/signoff/top_r13_drc``,
4,758 s)::

    FAIL  drc          3 of 4 items passed, 4758 s
            fail pending/*: nothing fails under the pending row amm_top:drc: remove the row
            note: the deck ran on 416 of the die's 2080 windows; --seed draws others
            note: 129320 markers lie in 17 rules that stock blocks break too, and are not judged

So the grid's thinned via stacks hold in a routed top (R-3: 421 M6.W.2 and 27,620 V6.S.1-2-3 markers), and
the ``amm_top:drc`` row is removed. The windows are a draw; the other 1,664 were not run.

ECO stage, third attempt
------------------------

Commits 46ac5b4 and d4ac0ca: the three fixes of the second attempt, a planned hold delay on ``scan_en``
(``flow/amm_top/eco_scan_enable.tcl``), and the 30 um wire-length limit given only to the nets into output
ports. The delay is a chain of ``BUFx2_ASAP7_75t_R`` between the port and its tree, grown one buffer at a
time until the worst hold from ``scan_en``, timed with its case analysis lifted in the flow's constraints,
clears 50 ps at both corners. On the routed database ahead of the ECO this session read those paths at
-149.5 ps (slow) and -105.2 ps (fast), against -184.1 ps at SS and -113.3 ps at FF in sign-off after the
second attempt, so the margin covers the 35 ps between the two readings at the slow corner. A first start
gave the limit to every repaired net and was stopped at its setup repair: with it, the slew repair
inserted 831 buffers in 399 nets and setup read -166.7 ps when its repair began. Stopped and started
again with the limit on the 156 output-port nets alone (``make amm_top-eco``, 13 threads), from the
stage's log:

==========================================  ======================  ======================
Figure (stage log)                          second attempt          third attempt
==========================================  ======================  ======================
Nets given to the slew repair               405                     156 into output ports
                                                                    (30 um limit, 152 long
                                                                    wires), then 249
Buffers inserted by the slew repair         396 in 371 nets         265 in 156, 461 in 243
Scan-enable chain                           none                    14 buffers: slow -149.5
                                                                    to +160.4 ps, fast -105.2
                                                                    to +52.2 ps
Hold repair (margin)                        -6.1 to +0.072 ps (0),  to +10.003 ps (10 ps),
                                            31 buffers              982 endpoints, 134 buffers
Setup when its repair began, end            -103.4, -39.4 ps        -103.4, -39.4 ps
Cells added, resized                        448, 257                1,711, 284
Nets routed again (and ruled nets)          1,210 (1,288)           3,556 (1,288)
==========================================  ======================  ======================

The route took 2 h 43 min at 13 threads, the stage 10,892 s, peak 33.6 GB:

==========  ==========  ===========  =======================
Iteration   Violations  Time         second attempt
==========  ==========  ===========  =======================
0           7,666       57 min 39 s  4,973, 52 min 56 s
1           475         71 min 31 s  379, 76 min 19 s
2           265         20 min 52 s  211, 18 min 11 s
3           15          12 min 51 s  31, 11 min 54 s
4           0           0 min 47 s   0, 5 min 37 s
==========  ==========  ===========  =======================

950,554 um of wire and 661,700 vias. The stage's extraction of the repaired database, in the flow's mode::

    eco: after, slow corner: 66 slew pins over the limit, worst setup -48.3 ps, worst hold 15.1 ps
    eco: after, fast corner: 23 slew pins over the limit, worst setup 229.4 ps, worst hold -11.7 ps
    eco: slew pins over the limit went from 1099 to 89, summed over the corners

Against the second attempt: slew pins 463 to 89 over both corners, setup -40.4 to -48.3 ps, and the fast
corner's hold -9.3 to -11.7 ps although the hold repair ended 10 ps inside the limit on its estimate. The
final stage followed (``make amm_top-final``, 1,011 s).

Sign-off of the third attempt
-----------------------------

``signoff run signoff/amm_top.toml --only <every check but drc> -j 5 --out build/signoff/top_r14_rest``
(bench, coverage, mutants and gatesim included, 3,036 s) and ``--only drc -j 8 --out
build/signoff/top_r14_drc`` beside it, both on the final stage's database::

    SIGNOFF FAIL amm_top (not signed off): 23 passed; failed: grid, record; open: ir, slack, clocks,
      electrical; not applicable: frozen, antenna, rebuilt, faults; not run: drc
    FAIL  grid         6 of 7 items passed
            fail pins: 28 supply pins are on no net of their kind (global_connect ties cells that were
                 added late): scan_en_hold_13134479/VDD, scan_en_hold_13134479/VSS, ...
    OPEN  slack        26 of 30 items passed
            fail setup/func/SS: -0.013556 ns, u_request_xbar.gen_slice[2].credits[0] to
                 u_request_xbar.gen_slice[1].spine_data[125]; 18 of 19568 endpoints miss
            fail output_setup/func/SS: -0.019731 ns, u_slice5/scan_out[0] to scan_out[20]; 1 of 592
            fail hold/func/FF: -0.003979 ns, gen_ingress[0].u_ingress_port.gen_entry[2].stored[60] to
                 u_request_xbar.gen_slice[0].spine_data[60]; 2 of 19516 endpoints miss
            fail hold/shift/FF: the same two endpoints
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 66 pins over; worst u_dispatch_xbar.gen_landing[4].gen_entry[2].stored[12]/D
                 0.1522 ns (TT 24 pins, FF 23 pins; the same in the shift mode)
    OPEN  clocks       13 of 16 items passed
            fail port_skew/func/SS/core_clk: 0.12193 ns (at most 0.0625), output_data[23] of dispatch
                 channel 3 at 0.825, mean 0.703; 512 of 1372 port registers over (TT 0.085991, FF 0.067534)
    OPEN  ir           0 of 1 items passed
            error run: the current of scan_en_hold_13134479, ... and 11 more cannot be counted, since
                 their supply pins are on no supply net
    ERROR record       runs/signoff.csv has no row for amm_top: run once with --record, and commit it
    figures: cell_area_um2=10195 wire_length_um=9.5055e+05 power_mw=294.77 setup_slack_ns=-0.019731
             hold_slack_ns=-0.003979

==========================================  ======================  ======================
Figure (sign-off)                           second attempt          third attempt
==========================================  ======================  ======================
Setup, func SS                              -15.9 ps, 18 ends       -13.6 ps, 18 ends
Output setup, func SS                       met                     -19.7 ps, ``scan_out[20]``
Hold, func FF                               -7.7 ps, 81 ends        -4.0 ps, 2 ends (one of
                                                                    them ingress, -1.1 ps)
Hold, shift SS / TT / FF                    -184.1 / -117.0 /       met / met / -4.0 ps
                                            -113.3 ps               (the func FF pair)
Data slew pins over, SS / TT / FF           352 / 151 / 111         66 / 24 / 23
Port skew, SS                               122.7 ps                121.9 ps
IR drop, VSS / VDD                          2.57% / 1.07%           not measured
Grid                                        pass                    28 supply pins on no net
Clock pins over 40 ps, SS (own check)       15, worst 69.7 ps       15, worst 69.8 ps
Trunk segments off M6-M7 (own check)        209                     197
==========================================  ======================  ======================

The planned delay cleared every shift-mode hold miss from ``scan_en``, and the 10 ps hold margin all but
one of the ingress ports' 80 (``ingress1_data[61]`` misses by 1.1 ps at FF, the second of the two hold
endpoints; the per-endpoint tables, ``sta.tsv``, also list ``dispatch0_ready`` missing setup by 1.5 ps at
the enable of dispatch channel 0's load gate). The slew pins fell to a fifth. Twenty of the 66 are the D pins of the
landing entries' bits 11 and 12, up to 152.2 ps: the constraints hold those nets at 0 by case analysis on
the slices' pins ``dsp_data[11]`` and ``dsp_data[12]``, and the slew repair lifts only the case analysis
on ports. Most of the rest lie within 10 ps of the limit. ``scan_out[20]`` misses output setup because the
30 um limit split its net with repeaters, which the setup repair that followed did not take back.

The grid failure is the ECO's own: the stage marked the chain's 14 buffers do-not-touch to keep the later
repairs off them, and ``global_connect`` then passed over them (``ODB-0383``, 14 warnings in the stage's
log), so their supply pins are on no net. The buffers stand on the rows, so their rails touch the pins in
the layout, but the database and the IR check do not see the connection. Commit faadc59 marks only the
chain's nets and makes the stage stop on any supply pin left on no net, a check seen failing on this
database (28 pins) and passing once the chain's cells were freed and connected in a scratch session.

The ``record`` check needs a row in ``runs/signoff.csv``, which comes with a run made with ``--record``.

The deck's run (``--only drc -j 8 --out build/signoff/top_r14_drc``, 5,013 s)::

    PASS  drc          3 of 3 items passed, 5013 s
            note: the deck ran on 416 of the die's 2080 windows; --seed draws others
            note: 131289 markers lie in 17 rules that stock blocks break too, and are not judged

The windows are the same draw as the second attempt's; the other 1,664 were not run.

Project checks on the third attempt's final database: ``make clock-checks LEVEL=amm_top`` found 197 trunk
segments off M6-M7 (second attempt 209) and 15 clock pins over 40 ps at SS and 7 at TT and FF, worst
69.8 ps at ``clkbuf_3_6_0`` of the request crossbar's spine tree (both FAIL); ``make check-rails-top``
FAIL on the two rails below; ``make flat-timing-all OWN_TOP_SIGNOFF=build/signoff/top_r14_rest`` (two
threads) read func SS setup -44.6 ps at ``scan_out[20]`` and hold -24.9 ps from ``dispatch1_ready``, func
FF hold -11.7 ps at ``ingress1_data[61]``'s port register, and the same holds in the shift mode (second
attempt: -205.8 ps from ``scan_en``), all FAIL. The hand-off views were built from this database and
R-7's slice (``make build/handoff/manifest.json`` with both folders given, two threads): 28 files, and
each of the twelve SDCs read back within 0.01 ps of the original constraints.

The earlier reading of the VSS drop (above, "no M5-M6 or M6-M7 via" in the box over ``u_slice0``) missed
its cause. The first VSS rail above the lower slices (y = 138.24 um) and the last below the upper slices
(y = 254.88 um) have no via to the M5 straps for 86.4 um, over the x range of the slices' M5 pins, where
pdngen starts the straps at the second rail: ``make check-rails-top`` (``flow/common/check_rails.tcl``)
fails R-11 on those two rails and passes a scratch floorplan of the same netlist with the rows 1.3 um
clear of the slices (``MACRO_ROWS_HALO_Y = 1.3``), in which every rail of both nets reaches a strap within
10.8 um. The change moves the floorplan, so it waits for a whole top run.
