===============================================
C-2: the top's tree settings and global routing
===============================================

Two sets of scratch runs ahead of R-8's tree stage. Neither is a run of record; their figures chose the
settings that R-8 runs with (commits 7756661 and 3402a50).

Tree settings
-------------

Each run copied R-8's placed database (``3_place.odb``, commit c41da10, R-7's slice views), built the tree
with the flow's settings in a scratch session of three threads, legalized, and read every clock net's worst
pin slew on the placement estimate at the slow corner in the flow's mode. Where the clock repair ran, it was
``flow/common/clock_repair.tcl`` as committed at the time, with 16 rounds.

====  ===========================================  ==============  =========================================
Run   Tree builder arguments beyond the flow's     Raw tree        After the clock repair (16 rounds)
====  ===========================================  ==============  =========================================
v0    none                                         173 nets over   5 nets over 32 ps (worst 106.1 ps);
                                                   32 ps, 133      457 drivers sized up, 1,198 clones, 418
                                                   over 40 ps      repeaters
v1    tree characterized to 30 ps and 60 fF        131 over 32,    not run to the end
      (``cts::set_max_char_slew``,                 109 over 40
      ``cts::set_max_char_cap``)
v2    ``-distance_between_buffers 30``             132 over 32,    2 nets over 32 ps (worst 60.5 ps); 439
      ``-branching_point_buffers_distance 15``     113 over 40     drivers sized up, 319 clones, 144
                                                                   repeaters
v3    v1 and v2 together                           as v2           as v2
====  ===========================================  ==============  =========================================

The flow's arguments are ``-sink_clustering_enable -repair_clock_nets -sink_clustering_max_diameter 20
-sink_clustering_size 10``. v3 read the same figures as v2, net for net: once a buffer distance was set,
the characterization limit changed nothing.

The raw tree's worst nets are of three kinds: nets of the register tree (``core_clk_regs``) with 5 to 12
loads over 59 to 153 um of half-perimeter (the top's ungated registers are sparse along the spine), the
macro tree's leaves to the slices' clock pins (3 loads over 117 um at 98.9 ps), and the root nets of the
gated trees (16 BUFx24 over 35 to 50 um at 47 to 54 ps).

In v2 the repair's count went 133, 152, 186, 239, 29, 29, 39, 23, 18, 14, 12, 11, 8, 4, 4, 2 over the 16
rounds: still falling at the end. The repair now runs up to 32 rounds.

What the tree costs in timing, read in the same session on v2 (flow mode, placement estimate)::

    trial cts: worst setup -216.9 ps, worst hold -172.7 ps      (raw tree, before any repair)
    worst slack max -226.53                                      (after the clock repair)
    worst slack min -329.47

The repair moved setup by 10 ps and hold by 157 ps. A repaired path read in full shows why: the clock
repeaters (each a BUFx24 of 25 to 38 ps) sit on some branches only, and the capture clock of
``gen_ingress[3].u_ingress_port.gen_entry[0].stored[37]`` passes seven of them. The tree builder's own
latency balancing had already put delay buffers into the tree (``CTS-0036``: 108 in v1, 153 in R-8), because the slices' clock
pins carry their internal insertion delay and the top's registers are delayed to match it.

The same path shows eight buffers (BUFx3 to BUFx16f, SLVT, named ``wire128018`` to ``wire128025``) on the
clock port's net ahead of the tree, 226 ps at SS. The tree builder's ``-repair_clock_nets`` inserts them
(``RSZ-0047``/``RSZ-0048`` in R-8's tree log: 6 long wires, 30 buffers in 6 nets), from the platform's
data buffers; a trace from the clock ports through the placed database (run e3) found none before the
tree. They are common to every sink, so clock reconvergence pessimism removal takes out their derate.

Global routing for pin access
-----------------------------

T-2's first detailed-route iteration left 17,857 violations, two thirds of them on M2 (eolKeepOut 5,952,
shorts 2,230), while M2 held 19.7% of its global-route capacity. The platform derates every layer by 0.25.
A scratch session on a copy of T-2's tree database (commit of T-2, R-4's views) set 0.5 on M2 and 0.35 on M3
ahead of global routing:

===========  ================  ================  ================  ===========  =========
Layer        T-2 (0.25)        0.5 / 0.35        change            Overflow     Time
===========  ================  ================  ================  ===========  =========
M2 demand    468,563           375,229           -20%
M3 demand    572,345           524,027           -8%
M4 demand    293,356           357,410           +22%
M5 demand    127,844           191,044           +49%
Wirelength   1,010,887 um      1,022,762 um      +1.2%             0            264 s
===========  ================  ================  ================  ===========  =========

The first detailed-route iteration on those routes, six threads (T-2: eight):

=========  ============  ============
Progress   T-2           0.5 / 0.35
=========  ============  ============
10%        304           202
20%        4,059         2,910
30%        4,326         3,036
50%        8,244         6,167
70%        11,193        8,237
=========  ============  ============

The top's global-route hook now sets both adjustments. R-8 is the first run with them.

Clock gates split by location (not adopted)
-------------------------------------------

The setup misses after the tree are on clock-gate enables and on register-port read data. Read in full on
v2, the worst enable path runs from ``u_request_xbar.req_valid[2]``, whose clock arrives at 931.7 ps, to the
enable of ``u_request_xbar.gen_slice[4].u_spine_gate.u_icg``, whose clock arrives at 496.8 ps, and misses by
198.9 ps: the gate's registers spread over 152 x 87 um, so the tree under the gate is deep and the builder
clocks the gate early by that depth.

A scratch hook ahead of the tree (run v5, v2's settings) split every clock gate whose registers spanned more
than 40 um of half-perimeter into copies of the same cell on the same clock, enable and test enable, one for
each group of registers found by bisecting the gate's box, placed at the group's centre. It split 80 of the
87 gates into 246 more copies (the spine gate above into 29). The tree then read worse on every count::

    trial cts: 2444 clock nets, 356 over 32 ps, 320 over 40 ps      (v2: 132 and 113)
    trial cts: worst setup -423.8 ps, worst hold -219.3 ps            (v2: -216.9 and -172.7)

The builder balanced the copies to a later latency (up to 1,158.8 ps at a register, with 273 delay
buffers), and each enable now fans out across its gate's whole spread. The hook was not adopted.

Where the enables lose their time
---------------------------------

A scratch session on v2's repaired tree read, for each of the 125 clock gates (the design's 87 and the
clones that repair made), the arrival at the gate's clock pin, the mean arrival at the registers that it
clocks (traced through the buffers below it), and the setup slack at its enable (slow corner, flow mode,
placement estimate). The tree under a gate takes 89.5 to 278.7 ps (median 134.9 ps, 90th percentile
215.7 ps), and the gate's clock arrives that much before its registers'. 31 enables miss, by up to
201.8 ps; the worst are the request crossbar's spine gates:

================================================  ==========  ==============  ====  ===========
Gate                                              Clock (ps)  Registers (ps)  Regs  Enable (ps)
================================================  ==========  ==============  ====  ===========
``u_request_xbar.gen_slice[0].u_spine_gate``      632.8       857.9           115   -201.8
``u_request_xbar.gen_slice[4].u_spine_gate``      593.0       853.6           115   -198.9
``u_dispatch_xbar.gen_channel[3].u_load_gate``    750.3       966.1           128   -180.3
``u_completion_port1.gen_entry[2].u_entry_gate``  968.2       1,066.2         21    -175.3
``u_request_xbar.gen_slice[7].u_spine_gate``      664.7       921.1           115   -174.2
================================================  ==========  ==============  ====  ===========

Even a gate of 21 registers within 30 x 15 um has about 98 ps of tree under it. The registers that drive
the enables sit on the register tree, which the builder delays to the slices' internal insertion (a chain
of seven delay buffers, 190 ps, at its root), so they launch at 930 ps and later. R-8's tree stage starts
from this state; how far timing repair takes it is in R-8's record.

Where the router's violations sit, and the placement density
------------------------------------------------------------

The scratch route above was run on to the end of its second iteration (8,066 s on six threads), which left
2,405 violations (T-2 after its second: 3,502). Of the 1,903 markers that carry a location, binned in
40 um squares, 1,242 lie in the four squares from x = 200 to 280 um and y = 120 to 200 um, the middle of
the spine where the landing entries of the dispatch crossbar and the ingress entries sit, and most are
eolKeepOut (921), end-of-line spacing (194) and shorts (142) on M2.

The top's own cells cover 10.4% of the spine (R-8's placement report), but the placer packs them to its
target density of 0.55 in a few clumps. A scratch placement of R-8's floorplan with ``PLACE_DENSITY =
0.35`` (four threads, global placement 893 s) read, in 10 um squares of cell area and signal pins:

==========================  ==================  ==================
                            R-8 (0.55)          0.35
==========================  ==================  ==================
Densest square              0.65                0.43
Squares over 0.5            51                  0
Squares over 0.4            91                  22
Most pins in a square       1,520               1,028
Placed setup at SS (WNS)    -1.6 ps             +4.9 ps
==========================  ==================  ==================

R-8 keeps 0.55, since it was placed before this trial; the next top run takes the lower density.

The repair and the tree's balance
---------------------------------

Three more scratch runs on R-8's placement read, besides the clock nets over 32 ps and the worst slacks,
the late clock arrival at the slow corner at each of the 9,002 core_clk registers (placement estimate):

===  ===================================  ============  =================  ==============================
Run  Tree and repair                      Nets > 32 ps  Setup / hold (ps)  Register arrivals (ps)
===  ===================================  ============  =================  ==============================
v6   v2's tree, no repair                 132           -216.9 / -172.7    761.9 to 931.8, median 886.0
e1   v2's tree, repair without repeaters  309           -349.2 / -225.6    646.4 to 920.7, median 812.2
e2   leaves of 8 within 15 um, buffers    2             -231.5 / -310.8    843.0 to 1,151.8, median 950.5
     every 20 um and at branches over
     10 um; repair
===  ===================================  ============  =================  ==============================

Without repeaters, the nets that a driver of the largest size still cannot carry stay over (309, most of
them a clone driving one far load), and the clones and larger sizes alone already pull some branches
earlier (10th percentile 711.5 ps against 851.8). With repeaters, the slowest tenth moves later instead
(R-8 and e2). Mending a built tree moves its branches unevenly either way; the top's tree has to be
built to the slew target and balanced in one step.

One more scratch run (e5) left out the builder's ``-repair_clock_nets``, whose long-wire buffers sit ahead
of the tree. The raw tree read 130 nets over 32 ps (v2: 132), but the clock repair then needed 920
repeaters and still left 28 nets over 32 ps, each with one load, and the register arrivals spread from 713.8 to 1,458.5 ps with hold at -772.6 ps.
The builder's long-wire repair stays.
