================================================================
T-3 to T-6: trials of the top's tree, placement and global route
================================================================

Scratch runs on R-13's placement (or its floorplan, for T-4) and R-13's slice views, each in a folder of
its own under /var/cache, six threads, beside R-14 (runs/r14_top.rst). They judge ideas for the next top
run; no figure here is a figure of record. The timing readings come from a scratch script that loads the
stage's database, estimates placement parasitics and reads the constraints with the tree built, as the
tree stage's second session does (SS, functional mode).

T-3: tree buffers every 45 um
-----------------------------

The tree stage's first session at commit cb4ff2c (clock gates split, late port registers pulled) with
``-distance_between_buffers 45 -branching_point_buffers_distance 25`` in place of 30 and 15
(``/var/cache/amm/t3a``, 1,406 s). Against the same session at 30 and 15 (R-14's first session, which is
the same as its scratch trial):

==============================================  ==================  ==================
Reading                                         30 / 15 um (R-14)   45 / 25 um (T-3)
==============================================  ==================  ==================
mean register clock arrival, core_clk           1,046.3 ps          957.9 ps
``u_slice0/core_clk`` arrival                   662.8 ps            585.8 ps
clock repair                                    293 sized, 75       346 sized, 99
                                                clones, 1 net left  clones, 3 nets left
                                                (47.2 ps)           (worst 41.9 ps)
port registers after the skew pass              -48.2 to +75.8 ps   -49.1 to +117.6 ps
setup before repair                             -309.3 ps, 381      -293.8 ps, 420
                                                endpoints           endpoints
hold before repair                              -237.2 ps, 2,977    -264.3 ps, 2,656
                                                endpoints           endpoints
==============================================  ==================  ==================

The wider spacing took 88 ps out of the latency, but left more nets over the clock-slew target, and the
core reset synchronizer's first stage 117.6 ps after the mean, which the port-register pass could not pull
in: taking out the top buffer of its run (``clock_clone_93``) broke the slew on the net above. The
spacing stays at 30 and 15 um.

T-4: placement with the clock gates' enables timed early
--------------------------------------------------------

Before the tree, the clock gates' enables are timed against an ideal clock, so placement and its repair
see the whole period on paths that, once the tree is built, end at a gate clocked a leaf or two ahead of its
registers and read on the early and late derates against a late reference. R-14's worst enable (the
completion entry gates, fed from the ``completion0_valid`` pin on the north edge through ten buffers)
read its gate 254 ps before the reference. T-4 places again from R-13's floorplan
(``/var/cache/amm/t4``) with ``set_clock_latency -250`` on the 87 clock gates' clock pins in the global
placement and placement repair sessions only (scratch hooks ``gate_latency.tcl`` and
``place_repair_wrap.tcl``), then runs the tree stage at commit 015876f.

Placement took 2,067 s, the tree stage's first session 1,940 s and its repair session 2,552 s. The
completion entries and their gates stayed where R-13's placement had them (within 2 um); the clock gates
were split into 251 (189 copies). Against R-14's tree stage:

==============================================  ==================  ==================
Reading                                         R-14                T-4
==============================================  ==================  ==================
setup before repair                             -309.3 ps, 381      -246.2 ps, 204
                                                endpoints, TNS      endpoints, TNS
                                                -29,450 ps          -15,452 ps
setup after repair (repair's own table)         -57.7 ps, 71 ends,  -44.6 ps, 44 ends,
                                                TNS -583.7 ps       TNS -110.5 ps
hold before repair                              -237.2 ps, 2,977    -282.3 ps, 3,043
                                                endpoints           endpoints
hold after repair                               -3.9 ps, 2,524      -22.0 ps, 785
                                                buffers             buffers (RSZ-0066)
mean register clock arrival                     1,046.3 ps          1,019.2 ps
port registers after the late-register pass     up to +75.8 ps      up to +104.4 ps
                                                (pass not in R-14)  (register port's
                                                                    request synchronizer)
==============================================  ==================  ==================

Setup after the tree improved (worst -46.4 ps after legalizing, on ``u_dispatch_xbar.dsp_credit[4]`` from
``dispatch1_ready``), but hold repair stopped at -22.0 ps (worst the request synchronizer's scan input)
and the request synchronizer's first stage sits 104.4 ps after the mean, which commit 19c93d5's pass could
not take in. A pass that also moves the branch up the tree above the run took both west-edge
synchronizers within the room on this database (+104.1 to +17.6 ps and +51.8 to +21.4 ps) in a scratch
session, but that session was stopped at the session's end before it finished, since each step retimes
every port register; it is not committed. The gate latency is not yet in the flow.

What T-4's hook timed, found afterwards by reading the timer's code and by a probe on T-6's floorplan: the
timer carries a latency set on a pin to the whole clock network below it (OpenSTA's ``Search.cc``: a
pin's latency takes precedence over the fan-in's and is passed on to the fanout). T-4 set the latency on
the gates' clock pins only, so every register below a gate was clocked 250 ps early too, not only the
enable's check. Its placement therefore saw every gated register 250 ps early against the ports and the 449
ungated registers, and its figures above do not measure the idea described. The committed hook
(``flow/amm_top/gate_latency.tcl``) also sets a latency of 0 on each gate's output; on T-6's floorplan the
probe read the enable's required time of ``gen_ingress[0].u_ingress_port.gen_entry[0].u_entry_gate.u_icg``
move from 1,150.4 to 900.4 ps and a register below that gate keep its required time of 1,177.3 ps.

T-5: R-14's global route with the repair_design recovery
--------------------------------------------------------

The global route stage on R-14's tree in a scratch folder (``/var/cache/amm/t5``, four threads, a copy of
ORFS's script that reports the failing cell) stopped as R-14 did and placed the cell: ``wire133578``, a
BUFx6f at (412.78, 390.96) um, over ``u_slice7`` by the north edge. A second scratch run
(``/var/cache/amm/t5b``, six threads) with the recovery of commit 5075f88 legalized it with the wide window
(moved 40.6 um), and repair_design then fixed the 396 slew violations left (232 cells resized, 4 buffers;
the stage's repair_design took 1,575 s). Its timing repair had reached -51.7 ps (worst the completion port
0 entry gate's enable, 915 endpoints counted) at iteration 2,113 when it was stopped by its process number
at the session's end.


T-6: the top on the placed slice's views, stopped
-------------------------------------------------

A new machine had none of the earlier databases, so the slice was built again from its synthesis (R-15's
slice, runs/r15_release.rst). T-6 started the top beside it at the working tree of commit f49297c (the
gate latency in placement and the branch move in the port-register pass), six threads, on the views of
the slice's placed database (``make slice-views``, ``/var/cache/amm/t6``). Placement took 873 s (global)
and 455 s (repair and legalization); the placement repair, which times the gates' enables 250 ps early,
ended at -17.4 ps on ``u_completion_port1.gen_entry[3].u_entry_gate.u_icg/ENA``.

Its tree showed that those views cannot stand in for the routed slice's: the placed slice has no clock
tree, so its view gives ``core_clk`` a capacitance of 1,465.5 fF and no insertion delay (the global-route
database's view gives 2.3 fF and 174.4 ps at SS). The clock repair then left the eight slice clock nets at
1,240.7 ps of slew, and the port registers read -630.8 to +272.9 ps from the mean before the skew pass.
The port-register pass ran and moved branches (``u_dispatch_xbar.dsp_credit[6]`` from 179.3 to 111.9 ps
after the mean, two levels up; 10 of the 14 registers it had decided moved at least one level, and 13 moves that would have broken the clock slew were undone), which is
what this trial was kept running for. It was stopped by its process number during the pass, 1 h 23 min in,
so that the top could start on the routed slice's views. On the same slice's tree-stage database (4_cts.odb), a
scratch session of the pass with a port room of 5 ps, a clock slew target of 40 ps and no skew delay
exercised both undo paths (104 registers decided, every move undone by the slew or the early guard) before
it was stopped.
