=====================================================
R-14: top tree with the clock gates split by location
=====================================================

R-14 builds the top again from its tree stage, in the release clone (``/work/rel/main``, build folder
under /var/cache), on R-13's placement and R-13's slice views, at commit 94036e9:

* clock gates split by location before the tree (``flow/common/clock_gate_split.tcl``, 40 um span);
* a setup margin of 20 ps in the tree stage's repair (``SETUP_SLACK_MARGIN``), which its hold repair
  also leaves to the paths it delays.

``make amm_top-final SLICE_VIEWS=<clone>/build/amm_slice/final_views``: the stamps found synthesis to
placement current, and the tree stage and those after it ran again.

Cause: the dispatch load gates' enables on R-13's tree
------------------------------------------------------

On R-13's tree stage database (``4_cts.odb``), timed at SS in the functional mode with the constraints read
on the tree, the worst setup path ran from ``dispatch0_ready`` to the channel 0 load gate's enable::

    979.8   gen_ingress[0].u_ingress_port.pair_order[1]/CLK   (the port budgets' reference, late)
    1479.8  input external delay (500 ps)
    1833.0  u_dispatch_xbar.gen_channel[0].u_load_gate.u_icg/ENA
    1825.0  u_dispatch_xbar.gen_channel[0].u_load_gate.u_icg/CLK   (next edge, early)
    -38.0 uncertainty, -66.4 library setup: slack -112.5 ps

In that check the gate's clock pin is clocked 404.8 ps before the reference register (the reference at its
late arrival, the gate at its early one). The gate's 128 output registers lie over 63 by 130 um (x 222.0 to
284.8, y 41.0 to 171.4 um), and the tree builder gave its gated net an H-tree of four levels with a second
buffer on most levels, nine BUFx24 deep on its longest branch, balanced from the gate down. The gate's
registers are port registers, held to the port-skew limit, so the clock-gate skew pass could delay the
gate by only 37 to 84 ps (R-13 record).

Scratch trial of the split
--------------------------

The tree stage's first session in a scratch folder (``/var/cache/amm/r14t``, ORFS step ``do-4_1_cts``,
six threads) from R-13's ``3_place.odb``, with ``PRE_CTS_TCL`` set to the new script, took 1,294 s::

    clock_gate_split: 87 clock gates, 69 split, 177 copies added

The channel 0 gate was split into 14 groups. Read the same way as above on the trial's ``4_1_cts.odb``
(before any timing repair), the channel 0 gate's clock pin arrived 246.9 ps before the reference
register, 157.9 ps later than on R-13's tree, while its enable, now driving 14 unbuffered copies, read a
transition of 504 ps and a slack of -309.3 ps. Before repair the trial read setup -309.3 ps on 381
endpoints (TNS -29,450 ps) and hold -237.2 ps on 2,977 endpoints; R-13's repair started from setup
-300.6 ps on 242 endpoints and hold -232.4 ps on 3,281. The trial's repair session was stopped by its
process number once the run below had been started, which repeats it.

The tree stage (5,553 s)
------------------------

First session (``4_1_cts.log``), the same as the trial's:

* clock repair: 293 drivers sized up, 75 clones, 10 repeaters, 1 port buffer; one net left over 32 ps
  after 32 rounds, ``net125930`` at 47.2 ps (the root branch below the register tree's delay chain, three
  loads); R-13 left none;
* skew pass: 101 gates delayed with 412 buffers (R-13: 22 with 75); port registers -47.0 to +92.7 ps
  from the mean before the pass and -48.2 to +75.8 ps after it, in the pass's reading.

Repair session (``4_2_tree_repair.log``, 1 h 13 min), reference
``gen_ingress[2].u_ingress_port.gen_entry[3].stored[38]``:

* setup: from -309.3 ps on 496 endpoints (counted against the 20 ps margin) to -57.7 ps, ``RSZ-0062``,
  worst the enable of ``u_completion_port0.gen_entry[3].u_entry_gate``;
* hold: from -237.2 ps on 2,980 endpoints to -4.8 ps with 2,524 buffers (R-13: 5,157), ``RSZ-0066``,
  worst ``u_core_reset_sync.stage1/D``;
* after legalizing: setup -58.2 ps, hold -3.9 ps.

Timed again on the stage's ``4_cts.odb`` (SS, functional, constraints read on the tree): setup -58.2 ps,
TNS -1,387.6 ps on 98 endpoints; hold -3.9 ps on 11 endpoints. The worst setup endpoints:

======================================================================  ======================  =========
Endpoint                                                                Startpoint              Slack (ps)
======================================================================  ======================  =========
``u_completion_port0.gen_entry[3].u_entry_gate.u_icg/ENA``              ``completion0_valid``   -58.2
``u_request_xbar.gen_slice[1].spine_data[61]/D``                        ``req_valid[3]``        -58.1
``u_completion_port0.gen_entry[2].u_entry_gate.u_icg/ENA``              ``completion0_valid``   -51.2
``u_request_xbar.gen_slice[1].spine_data[57]/D``                        ``req_valid[3]``        -43.6
``u_dispatch_xbar.gen_channel[2].u_load_gate.u_icg/ENA``                ``dispatch0_ready``     -36.1
======================================================================  ======================  =========

The dispatch load gates, R-13's worst at -112.4 ps, are now at -36.1 ps and better. The completion port
entry gates were not split (21 registers within 40 by 20 um). Their enable path starts at the
``completion0_valid`` pin on the north edge and crosses ten buffers (254 ps) to the entries, which the
placer put beside the spine near y = 242 um; the gate's clock pin is clocked 254 ps before the
reference in the check, of which the gate and its two-level tree are 80 ps and the rest the early and
late derates on a clock latency of about 1 ns.

Clock latency
-------------

The mean register clock arrival at SS on the placement estimate is 1,046.3 ps on the trial's tree, against
816.6 ps on R-11's tree stage database. The registers are balanced to the slices' internal insertion
(310 to 355 ps in the slice's view) behind the tree that reaches the slices' clock pins, which the tree
builder builds together with every clock gate's clock pin: on R-14's tree it has three H-tree levels and
reaches ``u_slice0/core_clk`` at 662.8 ps, against one level and 482.6 ps on R-11's tree and 589.4 ps on
R-12's. The 177 gate copies deepen that tree. With 5% OCV on both edges and the 6% aging derate on late
cell delays, every ps of unshared clock path costs about 0.16 ps of setup slack.

Global route
------------

The global route stage started at 21:14 UTC and stopped after 38 min with DPL-0036: its slew repair
(repair_design, 62,000 of 67,372 nets done) legalized a buffer that it had put over ``u_slice7`` with the
placer's stock window and found no site. Commit 5075f88 recovers from that (T-5 in
runs/t3_top_tree_trials.rst). R-14 stops at its tree stage; the clone stays at 94036e9, whose tree stage
results are current.
