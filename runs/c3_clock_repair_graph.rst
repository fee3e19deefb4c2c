================================================
C-3: why the top's clock repair did not converge
================================================

Scratch runs on the top's placement at ``PLACE_DENSITY = 0.35`` (the placed database of C-2's density trial,
R-8's floorplan and R-7's slice views). None is a run of record; they chose commit ca85b59, which the top's
next tree stage (R-9) runs with. Each run loaded the database in a session of two to four threads, built or
read the tree, and read on the placement estimate at the slow corner in the flow's mode: the worst slew at
every clock pin, the late clock arrival at each of the 9,002 core_clk registers, and the worst setup and
hold slack before any timing repair.

The raw tree
------------

The flow's tree builder settings (C-2's v2) on this placement, legalized, read in a fresh session::

    clock pins over 32 ps 233, over 40 ps 186, worst 246.6 ps
    core_clk: 9002 registers, min 750.2 p10 801.4 median 827.8 p90 845.1 max 889.0
    worst setup -238.9 ps, worst hold -179.3 ps

The repair as it stood (commit a64562d)
---------------------------------------

``clock_repair.tcl`` with 32 rounds, on the raw tree in the same session. The count of nets over 32 ps by
round::

    119 83 106 123 139 145 151 153 154 154 154 154 154 153 153 153 153 153 153 153 153 153 153 153 153 153
    16 14 10 7 4 3

It sized up 264 drivers and made 185 clones and 3,382 repeaters. The register arrivals then ran from 735.8
to 2,102.8 ps (90th percentile 1,442.3 ps), and the worst setup and hold slacks read -1,123.0 and
-1,291.4 ps.

The repeaters formed 163 chains of one repeater driving the next, up to 24 long, each starting at a clone's
output, with its head and its tail within a few micrometres of each other. Read in a fresh session, the
nets of such a chain had 10 to 12 ps of slew at their loads.

A copy of the repair that printed the nets it took as over showed the cause. From round 5 on, the worst nets
were single-load nets driven by a new repeater, each reading the same slew in every round: 246.6 ps at
``clkbuf_leaf_51_core_clk_regs/A``, which is the raw tree's worst slew at that pin, before any edit. The
repeaters' own input pins were not clock pins to the timing engine. The engine had not taken in the edits
for those pins, so each round added one more repeater below a figure that no longer existed.

In a fresh session, one repeater put halfway along the raw net to that pin took it from 246.6 to 31.3 ps:
the insertion itself is sound, and the stale figure builds up over a round's mix of insertions, resizing
and clones.

Attempts
--------

=====================================================  ==================================================
Change to the repair                                   Result on the raw tree
=====================================================  ==================================================
Defer a net whose driver's own clock input is over      counts 119 83 107 142 155 154 155 155 155 156:
the target, so the net above is repaired first          still stuck (10 rounds)
Buffer both halves of a split net instead of cloning    still stuck at 149 to 152 nets from round 5 on;
its driver in the database                              3,298 repeaters after 32 rounds
``sta::network_changed`` after each round               the constraints went with the rebuild: no clock
                                                        pin read as a clock and no path was timed
``sta::network_changed_non_sdc`` after each round       counts 119 23 15 6 7 8 (7 rounds): 12 clock pins
                                                        over 32 ps, worst 83.0 ps; arrivals 735.8 to 903.5
                                                        ps; setup -208.9 ps, hold -155.6 ps
=====================================================  ==================================================

The deferral is kept, since a net whose driver receives a bad slew cannot be mended at that net. The
buffered split was taken out again: it did not touch the cause. The rebuild is the fix (commit ca85b59).

The repair with the rebuild
---------------------------

``clock_repair.tcl`` at ca85b59, up to 32 rounds, on the raw tree (run c3a, four threads). The count by
round::

    119 23 15 6 7 8 7 5 4 4 3 4 3 3 3 2 2 0

It sized up 130 drivers and made 53 clones and 13 repeaters, and ended with no net over 32 ps. After
legalization, read in the same session:

==========================  ======================  ======================  ======================
                            Raw tree                Repair at a64562d       Repair at ca85b59
==========================  ======================  ======================  ======================
Clock pins over 32 ps       233                     9                       2
Clock pins over 40 ps       186                     7                       1
Worst clock slew            246.6 ps                143.0 ps                46.2 ps
Register arrivals (ps)      750.2 to 889.0          735.8 to 2,102.8        735.8 to 952.1
Median, 90th percentile     827.8, 845.1            838.9, 1,442.3          821.1, 847.5
Worst setup, hold (ps)      -238.9, -179.3          -1,123.0, -1,291.4      -212.5, -179.4
==========================  ======================  ======================  ======================

The repair now keeps the tree about as balanced as the builder left it: the 90th percentile moved by 2.4 ps,
and the latest register by 63.1 ps. The two pins left over 32 ps come from legalization, which moves the
new buffers off the spots where the repair put them.

R-8's tree stage ran the repair as it stood, on a placement at density 0.55, where it stopped with one net
over (rounds 133, 152, 186, 239, then down), 144 repeaters and register arrivals from 853.5 to 1,143.3 ps.
The same stale reading is the likely cause of that spread; R-8 was not run again to show it.

A pass that delays the early branches of the tree to the latest register's arrival was also written and
started on the raw tree. It was stopped in its first round, before it had inserted its buffers, once the
rebuild had shown that the repair itself moved the arrivals apart. It is not part of the flow.

Larger leaves for the clock-gate enables
----------------------------------------

With the repair mended, 29 of the 90 clock gates' enables missed setup on c3a's tree, worst -214.2 ps at
``u_dispatch_xbar.gen_channel[0].u_load_gate.u_icg/ENA``. Read in full, that path starts at the input
``dispatch1_ready``, whose budget puts it 500 ps after the registers' mean clock arrival, and ends at a gate
whose clock's late arrival is 530.4 ps, 290.7 ps before the registers' median (821.1 ps). The same report shows the
tree under the neighbouring gate of channel 1 as six levels of BUFx24, 182 ps from the gate's output to
its registers. Two more scratch runs built the tree with leaves of up to 20 sinks, to cut the levels under
each gate, and ran the repair at ca85b59 on it:

=========================  ===============  ===============  ===============
Leaves                     10 within 20 um  20 within 20 um  20 within 30 um
                           (c3a)            (k20d20)         (k20d30)
=========================  ===============  ===============  ===============
Clock pins over 32 ps      2                2                2
Register arrivals (ps)     735.8 to 952.1   735.8 to 952.1   735.8 to 952.1
Enables missing            29 of 90         14 of 90         13 of 90
Worst enable (ps)          -214.2           -228.7           -229.9
Worst setup, hold (ps)     -212.5, -179.4   -228.7, -198.3   -229.9, -168.4
=========================  ===============  ===============  ===============

Larger leaves halve the count of missing enables but not the worst, which is a budgeted input to a gate
with registers spread far apart, and hold reads no better. The flow keeps leaves of 10.

The dispatch crossbar's four load gates were also split by location ahead of the tree in one more scratch
run (sp40): each gate's 128 registers, spread over up to 70 x 126 um, bisected into groups of at most
40 um half-perimeter, each group behind its own copy of the gate (39 copies). The builder then balanced the
whole tree later (register arrivals after the repair 881.2 to 1,042.1 ps, median 930.5), 59 of the 129
gates' enables missed, and the worst enable read -339.4 ps at one of channel 0's copies. As in C-2's split
of every gate, it is not adopted. A second run with groups of 60 um was stopped before its repair ended.
