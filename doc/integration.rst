=============================
Brenner-AMM integration notes
=============================

Brenner-AMM goes into the chip as one hard block, ``amm_top``, which holds its eight ``amm_slice`` copies.
It is a rectangle 1.3 times as wide as it is high. Its signal pins are on all four edges, its supply pins
are on M9, and a 40 x 40 um keep-out on its south edge is left for the chip's process and aging monitor.
This guide gives what you need to place, connect, time and test the block. The protocols at the ports are
specified in *Brenner-AMM ports and registers*.

The block is not signed off. The top of record for these notes is run R-11, routed on the routed views of
the slice of record (run R-7) and taken through the third attempt of its ECO stage and its final stage.
R-11 is built on the RTL before the dispatch crossbar change of commit 70c58c6. The top on the mended RTL,
run R-16, was routed and signed off with larger timing and slew misses (the README gives them), and no
hand-off views were built from it, so the figures below are R-11's. The slice,
R-7, passed its own ``signoff run`` with SIGNOFF PASS. The top went through ``signoff run --only`` with
every check but drc (``build/signoff/top_r14_rest``) and through drc in a run of its own, so it has no
sign-off verdict. Figures that the ECO stage does not move (outline, pins, clock tree, grid, keep-out and
chains) were read from the second ECO attempt's final database, by short Python and OpenROAD scripts on
its final DEF and database as sign-off read them, or from that attempt's sign-off reports
(``build/signoff/top_r13_rest``), and the timing and slew figures come from the third attempt's sign-off
reports. Each section says which.

Outline and layers
==================

Signals route on M1 to M7 inside the block, and its supply mesh covers it on M8 and M9, so chip signals
go around it.

=============================  ======================================  ===================================
Item                           R-11 (um)                               Read from
=============================  ======================================  ===================================
Block outline                  511.92 x 393.12, core 507.6 x 388.8     ``DIEAREA`` and the sign-off report
Slice (R-7)                    100.872 x 135                           slice sign-off report
Bottom row of slices, x        2.16, 114.912, 295.488, 408.24 (R0)     slice placements in the DEF
Top row of slices, x           35.856, 148.608, 261.36, 374.112 (MX)   slice placements in the DEF
Channels between slices        11.88                                   slice placements in the DEF
Monitor keep-out, x by y       235.96 to 275.96, 0 to 40               ``BLOCKAGES`` in the DEF
West pin strip, x              215.784 to 234.46                       ``flow/amm_top/pins.tcl``
East pin strip, x              277.46 to 295.488                       ``flow/amm_top/pins.tcl``
=============================  ======================================  ===================================

The bottom row sits at y = 2.16 um and the top row at y = 255.96 um. The outline follows the slice
(``top_outline`` of ``flow/amm_top/outline.tcl``), so a change of the slice's size moves every figure
in this guide that depends on it. The pin strips run from the slices to 1.5 um short of the keep-out,
because R-3's pins at the keep-out's edges left four spacing markers against its routing obstruction.

Pins
====

Every pin is placed by ``flow/amm_top/pins.tcl``. A bundle of pins is spread evenly over its edge segment,
in the order given below, on slots two routing tracks apart on each of its layers. The slots of all its
layers are merged by position, so neighbouring pins take the layers in turn (M3, M5, M7 on the south edge).
Inside a channel the pins run ``valid``, ``data[0]`` up to the top data bit, then ``ready``.

The positions below are pin centres along the edge in R-11's final DEF, read by a Python script that
takes each pin's edge, layer and position. The same script confirmed the order of the pins inside every
channel, of the register port's pins and of the test pins, and the order of the bundles along the south
edge.

.. list-table::
   :header-rows: 1
   :widths: 30 7 9 34 20

   * - Pins
     - Edge
     - Layers
     - Order
     - R-11 position (um)
   * - ``ingress0``, ``dispatch0``, ``ingress1``, ``dispatch1``
     - south
     - M3, M5, M7
     - west to east in that order, in the strip west of the keep-out
     - x 215.793 to 234.441
   * - ``ingress2``, ``dispatch2``, ``ingress3``, ``dispatch3``
     - south
     - M3, M5, M7
     - west to east in that order, in the strip east of the keep-out
     - x 277.497 to 295.425
   * - ``completion0``, ``completion1``
     - north
     - M5, M7
     - west to east, above the north-east region
     - x 475.020 to 508.432
   * - ``core_clk``
     - north
     - M7
     - at the centre of the north edge, on the first M7 slot from 1 um west of the centre
     - x 254.992
   * - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_rdata``,
       ``reg_ack``
     - west
     - M4, M6
     - south to north in that order, bus bits from bit 0, beside the north-west region
     - y 261.008 to 384.528
   * - ``core_rst_n``, ``test_mode``, ``scan_en``, chains 0 to 7, 16 to 23 and 32 to 36
     - west
     - M4, M6
     - south to north, then ``scan_in[c]`` and ``scan_out[c]`` for each chain in turn, beside the spine
     - y 142.188 to 248.556
   * - Chains 8 to 15 and 24 to 31
     - east
     - M4, M6
     - south to north, ``scan_in[c]`` and ``scan_out[c]`` for each chain in turn, beside the spine
     - y 142.188 to 247.596

R-11 has 1,271 signal pins. Each of the eight south bundles takes a quarter of its strip, 4.4 to 4.6 um
for 130 pins, which is a pin about every 0.035 um across the three layers. The scan pins of the eastern
slices leave on the east edge, near those slices.

=====  ===================  ================  ==================
Layer  Width x depth (um)   Used on           Pins in R-11
=====  ===================  ================  ==================
M3     0.018 x 0.072        south             452
M4     0.024 x 0.096        west, east        69 west, 19 east
M5     0.024 x 0.096        south, north      337 south, 38 north
M6     0.032 x 0.128        west, east        61 west, 13 east
M7     0.032 x 0.128        south, north      251 south, 31 north
=====  ===================  ================  ==================

Depth is measured inward from the edge. The sizes and counts were read from the pin shapes of R-11's
final DEF.

Clocks
======

=============  ======================  ==========================  ==========  ========================
Clock          Pin                     Functional mode             Shift mode  Uncertainty in the block
=============  ======================  ==========================  ==========  ========================
``core_clk``   north, x 254.992, M7    800 MHz                     100 MHz     setup 38 ps, hold 10 ps
``reg_clk``    west, y 261.008, M6     100 MHz, asynchronous to    100 MHz     setup 38 ps, hold 10 ps
                                       ``core_clk``
=============  ======================  ==========================  ==========  ========================

Your clocks must fit within that uncertainty. The block's constraints drive every input from a
``BUFx4_ASAP7_75t_R`` and load every output with 10 fF, so drive the pins at least that strongly and load
them no more. Inside the block the clock slew limit is 40 ps and the data slew limit 60 ps.

Port budgets count from the mean clock arrival over the top's own registers, not from the edge at the
clock pin. The slices' clock pins and the clock gates are left out of the mean, which the constraints
take from ``at_mean_arrival`` of the sign-off command's SDC procedures as the register nearest to it.
Balance the chip's registers on these paths to that arrival, as the top balances its own registers at
each slice boundary to the slice's insertion delay. A Liberty view written with the tree propagated, as
the slice's views are, holds that arrival in its arcs to and from the clock pin.

The arrivals and insertion delays below are R-11's, second ECO attempt, in the functional mode. The mean
is the clock arrival figure of its sign-off report at each corner, over 9,002 ``core_clk`` and 57
``reg_clk`` registers. The range is the lowest and highest register arrival of the sign-off timing's
sink table at each corner. The slice's insertion is the rising edge's clock tree path of R-7's Liberty
views (``build/amm_slice/final_views``), shortest to longest.

=========================================  ================  ================  ================
Figure                                     SS (ps)           TT (ps)           FF (ps)
=========================================  ================  ================  ================
``core_clk`` mean arrival, top (R-11)      703.0             521.6             438.8
``core_clk`` register arrivals (R-11)      608.4 to 825.6    452.6 to 615.1    382.4 to 520.8
``reg_clk`` mean arrival, top (R-11)       169.1             121.8             99.8
``reg_clk`` register arrivals (R-11)       166.4 to 181.6    119.4 to 132.4    97.4 to 109.6
``core_clk`` insertion in a slice (R-7)    206.9 to 311.7    157.8 to 239.7    130.2 to 199.3
=========================================  ================  ================  ================

The port registers of R-11 lie further from that mean than the 62.5 ps that sign-off allows. Its clocks
check reads a port skew of 122.7 ps at SS, 86.6 ps at TT and 68.1 ps at FF in the functional mode, the
worst at ``u_dispatch_xbar.gen_channel[3].output_data[23]`` (825.6 ps against the mean of 703.0 ps at SS),
with 512 of the 1,372 port registers over at SS.

Resets
======

Both resets are active low and asynchronous at the pin. Each enters its clock domain through a two-stage
synchronizer, and no port accepts a transfer while the logic behind it is in reset.

================  ==========  ==========================  ======================================
Reset             Clock       Minimum length at the pin   Timed in the functional mode
================  ==========  ==========================  ======================================
``core_rst_n``    core_clk    8 ``core_clk`` cycles       input delay 500 ps
``reg_rst_n``     reg_clk     4 ``reg_clk`` cycles        input delay 4 ns
================  ==========  ==========================  ======================================

You may apply either reset alone or both together, at any time and in any order. You must hold both for
their minimum lengths at power-up. After a core reset the slices clear their tables for 256 cycles, and
the ingress readies, completion readies and ``reg_ack`` stay low until they are done. After a core reset
you must write the region entries again. The lengths are derived in the specification, section *Minimum
lengths*, and what each reset does at the ports is given in *Brenner-AMM ports and registers*, section
*Resets*. In shift mode (``test_mode`` high) the reset pins bypass their synchronizers, so hold both high
while you shift.

Port budgets
============

The budgets below are the block's constraints (``constraints/amm_top.func.sdc`` and
``constraints/amm_top.shift.sdc``). The block meets its side of each budget at the registers that the table
names, which are placed beside the pins except for the dispatch readies, which reach the landing buffers
of the dispatch crossbar.

R-11's column gives each group's state in its third ECO attempt, read from the per-endpoint slack tables
of that attempt's sign-off run (``sta.tsv`` of each mode and corner), which list every endpoint with the
startpoint of its worst path. A group is met where no endpoint with negative slack has its worst path
starting or ending at a port of the group. A port path that is not the worst path to its endpoint does
not appear there, so "met" rests on that reading.

.. list-table::
   :header-rows: 1
   :widths: 24 10 8 8 30 20

   * - Ports
     - Clock
     - Input
     - Output
     - Registered at
     - R-11, third ECO attempt
   * - ``ingressP_valid``, ``ingressP_data``
     - core_clk
     - 500 ps
     -
     - port register and port clock gate of ``gen_ingress[P].u_ingress_port``
     - hold -1.1 ps at FF on ``ingress1_data[61]``, in both modes
   * - ``ingressP_ready``
     - core_clk
     -
     - 625 ps
     - ``in_ready`` of the same port
     - met
   * - ``dispatchP_valid``, ``dispatchP_data``
     - core_clk
     -
     - 625 ps
     - ``output_data`` and ``valid_q`` of ``u_dispatch_xbar``
     - met
   * - ``dispatchP_ready``
     - core_clk
     - 500 ps
     -
     - ``valid_q``, landing-buffer state and load gates of ``u_dispatch_xbar``
     - setup -1.5 ps at SS from ``dispatch0_ready`` to the enable of channel 0's load gate
   * - ``completionC_valid``, ``completionC_data``
     - core_clk
     - 560 ps
     -
     - entry registers and clock gates of ``u_completion_portC``
     - met
   * - ``completionC_ready``
     - core_clk
     -
     - 625 ps
     - ``in_ready`` of the same port
     - met
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - reg_clk
     - 4 ns
     -
     - crossing registers and request register of ``u_reg_port``
     - met
   * - ``reg_ack``, ``reg_rdata``
     - reg_clk
     -
     - 4 ns
     - ``reg_ack`` and ``reg_rdata`` registers of ``u_reg_port``
     - met
   * - ``core_rst_n``
     - core_clk
     - 500 ps
     -
     - first stage of its synchronizer
     - met
   * - ``reg_rst_n``
     - reg_clk
     - 4 ns
     -
     - first stage of its synchronizer
     - met
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - 500 ps
     - 625 ps
     - first and last flop of each chain
     - setup -19.7 ps at SS on ``scan_out[20]``, from ``u_slice5/scan_out[0]``
   * - ``scan_en`` in shift mode
     - both
     - 3 ns
     -
     - scan enables of every flop and test enables of every clock gate
     - met (second attempt: hold -184.1 ps at SS)
   * - Every other port in shift mode
     - both
     - 3 ns
     - 3 ns
     -
     - met

The register port's crossing into the core is bounded to one core cycle, and ``reg_rdata`` to one
``reg_clk`` period, by ``set_max_delay``. Both are written with their reasons in the functional SDC.

In its third ECO attempt R-11 misses three budgets, each by a few picoseconds except ``scan_out[20]``.

* ``scan_out[20]`` misses output setup by 19.7 ps at SS. Its net from ``u_slice5/scan_out[0]`` was split
  by repeaters for its slew in the ECO stage.
* ``dispatch0_ready`` misses setup by 1.5 ps at SS at the enable of dispatch channel 0's load gate, which
  the clock-gate skew pass already delays (see Clocks).
* ``ingress1_data[61]`` misses hold by 1.1 ps at FF at its port register, in both modes, since the minimum
  input delay is 0 in both. In the second ECO attempt 80 ingress data bits missed, by up to 7.7 ps.

The shift mode's hold from ``scan_en`` passes since the third ECO attempt, which put 14 buffers between
the port and its tree. The worst setup of R-11 (-13.6 ps at SS on 18 endpoints) lies inside the request
crossbar's spine and on no port path. Flat timing of R-11's third ECO attempt with R-7's slice netlists
and parasitics (``make flat-timing-all``), with the port budgets read from this hand-off SDC, gives the
same port-path hold as sign-off: +0.56 ps from ``dispatch1_ready`` at SS and -1.09 ps from
``ingress1_data[61]`` at FF. Earlier flat runs sourced the constraints in the flat netlist, where the
sign-off helper took the mean clock arrival over the slices' registers too, 25.5 ps before the top's own
at SS, and so read these paths up to 25 ps lower. In a flat integration, take the budgets from the
hand-off SDC, not from a mean over every register of the chip.

Eleven outputs of R-11 switch slower than the block's own 60 ps data slew limit into the 10 fF load of its
constraints at SS, and none at FF: ten dispatch data bits and ``scan_out[23]``, the worst
``dispatch2_data[99]`` at 67.5 ps (the sign-off slew table of the third ECO attempt; the second attempt
had 143 such outputs, up to 323.0 ps). Allow for these transitions at your receivers until a later run
repairs them.

Power
=====

``VDD`` and ``VSS`` are pins on M9 only. They are vertical straps 1.6 um wide from y = 2.151 um to
y = 390.969 um, across the whole height of the core, alternating every 5.4 um, so each net has a strap
every 10.8 um. In R-11's final DEF each net has 47 straps. The first from the west is ``VSS``, from
x = 4.06 to 5.66 um, and the first ``VDD`` strap is 5.4 um east of it. Feed them from the chip's bumps on
M9.

=========  ========================================================  ===========================================
Layer      ``amm_top`` (``flow/amm_top/pdn.tcl``)                    ``amm_slice`` (``flow/amm_slice/pdn.tcl``)
=========  ========================================================  ===========================================
M1, M2     rails 0.018 um wide on every row                          rails 0.018 um wide on every row
M5         straps 0.12 um wide, a pair every 10.8 um                 straps 0.12 um wide, a pair every 2.7 um,
                                                                     and a grid over each memory
M6         none in the top's own area, which keeps M6 and M7 for     straps 0.288 um wide, a pair every 5.4 um,
           the spine's slice links                                   the slice's supply pins
M7         straps 0.544 um wide, a pair every 10.8 um over each      none
           slice, joining its M6 pins to M8
M8         horizontal straps 1.6 um wide, a pair every 10.8 um       none
M9         vertical straps 1.6 um wide, a pair every 10.8 um, the    none
           block's supply pins
=========  ========================================================  ===========================================

The vias from M5 to M8 are stacks of one column of seven cuts at 78 nm pitch. R-11 was built with them,
and its sign-off DRC found no judged marker in the 416 of the die's 2,080 windows that the deck drew
(129,320 markers lie in 17 rules that stock blocks break too, and are not judged). The other windows were
not run.

The static IR-drop limit of 2% is split between the levels, because their drops add.

=========  ======  =============  ====================================  ======================================
Level      Share   At 0.70 V      Measured                              Run
=========  ======  =============  ====================================  ======================================
Slice      0.5%    3.5 mV         0.32% (2.23 mV on ``VSS``, 2.22 mV    R-7, sign-off ``ir`` check
                                  on ``VDD``)
Top        1.5%    10.5 mV        2.57% (17.98 mV) on ``VSS``, 1.07%    R-11 second ECO attempt on R-7's
                                  (7.47 mV) on ``VDD``                  slices, sign-off ``ir`` check
Total      2.0%    14.0 mV        2.89% on ``VSS``, 1.39% on ``VDD``    sum of the two rows
=========  ======  =============  ====================================  ======================================

The top's ``VSS`` drop misses its share, and with it the total. Both drops are static, at the typical
corner, with the workload run's activity and the specified memory power (4 mW for each 256x128 memory and
2.5 mW for each 128x64 at 800 MHz). Sign-off fed each net over all of its M9 pin shapes along their whole
length.

The ``VSS`` miss lies in one row. Every ``VSS`` node of R-11 that drops more than 1.5% is on the rail at
y = 138.24 um, between x = 50.2 and 94.5 um, at the foot of the top's first row above ``u_slice0``, and the
worst is
``delaybuf_91_core_clk`` at x = 78.246 um (the node voltages of the sign-off ``ir`` check). The average
drop is 0.2 mV on both nets. In R-11's final DEF the top grid's M5 ``VSS`` straps from x = 26.46 to
91.26 um start at y = 138.757 um, above that rail, and their first M8 ``VSS`` strap is at y = 144.46 um,
since the M8 strap below it is over the slice. The rail's nearest vias to M5 are on the
straps at x = 15.66 and 102.06 um, which reach down to y = 138.217 um, so the row is fed only along its
M1 and M2 rails over the 86.4 um between them. The last ``VSS`` rail below the upper slices (y = 254.88
um) is fed the same way. ``make check-rails-top`` finds both, and a scratch floorplan of the same netlist
with the rows 1.3 um clear of the slices joined every rail to a strap within 10.8 um. This is open, and
the top's grid has not been rebuilt for it.

No bump pitch has been analysed for this block, so this guide states none. The drop along the M9 straps
between your bumps comes on top of the figures above, and it must be analysed with your bump plan before
the top's share can be called met.

At the typical corner, with the workload run's activity and without glitches, a slice takes 35.5 mW
(R-7, sign-off power check) and the top's own cells 10.8 mW (R-11, the instance table of its sign-off
power check). R-11's power check counts each slice at R-7's figure and gives 294.7 mW for the block.

Monitor keep-out
================

The keep-out is a 40 x 40 um square centred on the block's south edge, from the edge to 40 um inside it.
The block leaves it empty below M6.

* No cell of the block stands in it. A placement blockage covers it, and the rows that cross it are split,
  so no rail or tap lands there (``flow/amm_top/floorplan.tcl``). In R-11's final DEF no instance
  overlaps the square, with each cell's size taken from the kit's LEF.
* No wire of the block runs on M1 to M5 in it. Routing obstructions cover it on those layers, and R-11's
  final DEF has no signal wire or via below M6 in it.
* Block signal wires cross it on M6 and M7. In R-11, 53 nets cross it, with 56 wire segments on M6, 39 on
  M7 and 42 vias from M6 to M7. The M8 and M9 supply straps cross it too, 7 pieces of M8 and 8 of M9 with
  28 vias between them. R-3 had 15 nets crossing it.

These counts come from a Python read of the routed wires and vias in R-11's final DEF, counting every
segment whose centre line enters the square. Your monitor and its wiring must therefore stay on M1 to M5
inside the square, and nothing of yours may use M6 and above there.

The block's own routing obstructions cover M1 to M5 there, and an abstract written with
``-bloat_occupied_layers`` obstructs every used layer over the whole outline, the square included. The
hand-off abstract is therefore cut open over the square on every layer up to M5, implants and cuts
included (``scripts/lef_keepout.py``, called by ``make handoff``). On a copy of R-3's routed top this left
M1 to M5 and the implant layers open over the square and M6 to M9 obstructed. On R-11's hand-off abstract
(third ECO attempt) ``scripts/lef_keepout.py`` cut one obstruction open over the square on each of the
six threshold implant layers and M1 to M5, and found none there on the wells, Active, Gate and the cut
layers V0 to V4.

Scan
====

Full scan uses separate chains for each clock, 37 in all, each with its own ``scan_in`` and ``scan_out``
pin. Each slice has four ``core_clk`` chains, and the top wires chain c of slice s to ``scan_in[4s+c]``
and ``scan_out[4s+c]``. The top's own flops are stitched after global placement by
``flow/common/scan_stitch.tcl``, ``core_clk`` flops into chains 32 to 35 and ``reg_clk`` flops into chain
36 (``SCAN_CHAIN_MAP`` in ``flow/amm_top/config.mk``). No chain ends on the first stage of a synchronizer.

===========  ==========  ===============================  ================  =============  ===========
Chains       Clock       Flops                            Pins              Length (R-11)  Output
===========  ==========  ===============================  ================  =============  ===========
4s to 4s+2   core_clk    slice s (``u_slice0`` to 7)      west for slices   1,304 each     as shifted
                                                          0, 1, 4 and 5,
                                                          east for 2, 3,
                                                          6 and 7
4s+3         core_clk    slice s                          as above          1,305          inverted
32, 34       core_clk    the top's own                    west              2,250          as shifted
33, 35       core_clk    the top's own                    west              2,251          inverted
36           reg_clk     the top's own                    west              57             inverted
===========  ==========  ===============================  ================  =============  ===========

The kit's scan flop has only an inverted output, so a chain inverts at every stage, and a pattern shifted
through a chain of odd length comes out inverted. The lengths were traced from R-11's final netlist
(``layout/final.v`` of its sign-off run) with R-7's slice netlist (``build/signoff/amm_slice/layout/final.v``)
beneath each slice, by the chain tracer of ``scripts/scan_flush.py`` called from a short Python script
without its simulation. It walked every chain from ``scan_out`` back to ``scan_in`` and found each chain
whole, on one clock and with an even number of inverters between its flops, and all 50,795 flops on the
chains. The shift simulation itself was not run on R-11. It last passed on all 37 chains of R-3, and on
R-7's four chains.

The order inside a slice is R-7's and is the same in every slice. Chain 0 of a slice runs from
``u_input.request_in[45]`` next to ``scan_in`` to ``u_input.request_in[78]`` next to ``scan_out``, chain 1
from ``u_input.request_in[124]`` to ``u_input.completion_in[16]``, chain 2 from ``u_regs.wdata_in[31]`` to
``u_output.dsp_data[115]`` and chain 3 from ``u_input.request_in[67]`` to ``u_regs.cfg_rdata[22]``. R-11's
chains 32 to 35 start and end in ``u_reg_port`` (chain 32 from ``access_addr[0]`` to ``access_addr[5]``),
and chain 36 runs from ``u_reg_reset_sync.stage2`` to ``u_reg_port.request_held``. The top's chains are
stitched by location, so their order changes from run to run. Take the order of each chain from the
hand-off netlist, which ``scripts/scan_flush.py`` traces in the same way.

To shift, you hold ``test_mode`` and ``scan_en`` high and both resets high, and run both clocks at
100 MHz. Every clock gate's test enable is tied to ``scan_en``, so gated registers shift too. A load or
an unload takes as many cycles as the longest chain, which is 2,251 in R-11.

Hand-off views
==============

``make handoff`` builds the hand-off set under ``build/handoff/`` for both levels, each from its routed
database of record, with a manifest that lists every file with its level, corner or mode, size, SHA-256
and the commit it was built from. Take file names from the manifest.

===================  =======================================  ==============================================
View                 Corners or modes                         Use
===================  =======================================  ==============================================
GDS                  one                                      layout, with the slices inside the top's GDS
LEF abstract         one                                      pins, obstructions by layer, supply pins
Liberty              func and shift, slow, typical and fast   timing of the block as a cell in each mode
Netlist              one                                      gate-level simulation and timing
LVS netlist          one                                      netlist with the physical cells, for LVS
SPEF                 one, for every corner                    parasitics for timing at every corner
SDC                  func and shift, at each corner           the block's constraints, for timing it inside
                                                              the chip or on its own
===================  =======================================  ==============================================

=========  ========================  =====================================================================
Corner     Conditions                Role
=========  ========================  =====================================================================
slow       SS, 0.63 V, 100 C         setup, with 6% added to late cell delays for aging
typical    TT, 0.70 V, 25 C          power and IR drop, and timing with OCV alone
fast       FF, 0.77 V, 0 C           hold, with 3% added to the late clock, which is the capture clock
=========  ========================  =====================================================================

All three corners also carry 5% OCV, early and late, on cells and nets. The kit has one set of
extraction rules, so one SPEF serves every corner, as in sign-off.

R-11 was built on R-7's routed slice views in ``build/amm_slice/final_views``, which hold the slice's GDS,
its LEF abstract and a Liberty view for each of the three corners. The top's flow read the slow and fast
views for repair, and its sign-off read the view of each corner for timing.

The block's constraints source a sign-off procedure (``at_mean_arrival``) that is not handed over, so each
hand-off SDC is written from the final database with the clock tree propagated and the mean clock arrival
resolved to numbers for its corner. Apart from that it has the same clocks, budgets, derates and
exceptions that sign-off reads. Two kinds of delay stay as they are. A port whose paths all lie under a
``set_max_delay -ignore_clock_latency`` bound keeps its raw delay, since the timer drops the reference
arrival there (the top's ``reg_rdata``). In the top's shift mode, the four delays of ``scan_en`` keep their
reference pin, a register's clock pin, because that port has paths both under such a bound and outside
it. They are plain SDC and read without that procedure. ``make handoff`` reads each written SDC in a fresh
``sta`` session on the hand-off netlist and SPEF and fails unless the worst setup and hold slack of the
design and of every port equal those of the original constraints within 0.01 ps. If you write
constraints of your own, apply the long-life derates from ``flow/common/longlife.tcl``. It takes its
corner role (``slow``, ``typical`` or ``fast``) from the Tcl variable ``longlife_role``, set before it is
sourced, or else from the environment variable ``SIGNOFF_ROLE``. It derates the cells listed in
``typical_only_cells`` 10% each way in place of the OCV, with the aging added at the slow corner.

Each Liberty view holds the block's own clock insertion and input paths with the long-life derates
applied, so you derate only its delay arcs, as sign-off does for the slices at the top. A model from
``write_timing_model`` folds those paths into the values of its setup and hold arcs, where a derate at
the level above does not reach them. On a block with six clock buffers and three data buffers, timed
from a flop outside it, the model came out the same with and without the derates. ``make`` therefore
times every input again in the session that wrote the model, with each input launched at its clock's
edge, once with the derates and once without. ``scripts/liberty_margins.py`` adds the difference in
worst slack to that input's setup and hold tables, for each transition, and writes the view. Its first
line says that it was generated. The model as written and the margins stay under ``raw/``.

The margins of R-15's routed slice views (``build/amm_slice/final_views``) are given below. Every input
that has a check in the model got a margin. The inputs without one are the unused bits of ``req_data``
and ``cpl_data``, and ``scan_en`` in the functional view.

=======  ======  ======  ==================  =================
Corner   Mode    Inputs  Setup margin (ps)   Hold margin (ps)
=======  ======  ======  ==================  =================
slow     func    181     25.1 to 32.2        33.1 to 36.3
typical  func    181     13.7 to 15.7        14.0 to 16.0
fast     func    181     11.1 to 12.4        16.5 to 17.9
slow     shift   182     25.1 to 33.1        27.5 to 36.3
typical  shift   182     12.4 to 15.7        11.1 to 16.0
fast     shift   182     10.5 to 12.4        16.5 to 17.9
=======  ======  ======  ==================  =================

At ``cfg_wdata[20]`` the slow functional view's setup grows by 31.3 ps (falling data) and 29.5 ps
(rising data). A wrapper with one slice on that view, timed in ``sta`` with the input launched at the
clock edge, reads 1,244.57 ps there, the slack of the derated slice netlist, where the view without the
margins reads 1,275.84 ps. The CI check ``view-margins``
(``scripts/check_view_margins.py`` on ``tests/cases/view_margins``) builds the case above and holds its
model to its netlist. With the margins the model misses at most 1.0 ps of the derates (setup at SS),
without them 18.8 ps (hold at SS).

Three limits remain, and flat timing (``make flat-timing-all``) is what judges the slices' pins across
them:

* The views are written without a driving cell, so their checks are single values for an ideal input
  transition. A real transition slows the block's first input stage. In the margin case, a flop's 25 ps
  transition made the netlist 9.1 ps worse in setup than the model at SS, with or without the derates.
* An input has one margin for each check and transition, taken from its worst path. Where an input
  reaches registers of two clocks (the top's ``scan_en`` in shift mode), both of its checks get the
  margin of the worst path.
* The clock-to-output arcs are delay arcs, which your derate scales as a whole. They were not compared
  with the netlist.

The functional views are written with ``scan_en`` held at 0, and the top's with ``test_mode`` held too,
so they have no check on those pins. The shift views (``amm_slice_shift_CORNER.lib`` and
``amm_top_shift_CORNER.lib`` in the hand-off set, ``shift/`` beside the slice's final views) leave
``scan_en`` free and carry its checks. Time the shift mode on the shift views. ``make handoff`` builds
the top's shift views, and its shift-mode SDC figures and their check, on the slice's shift views. The
slice's hand-off views of both modes were built from R-15 at the slow corner and equal its final views.
The top's shift views have not been built yet. ``test_mode`` is a
static mode select, held at 0 in the functional mode and at 1 in the shift mode, and no view has an arc
on it, so you must hold it steady for the whole of each mode.

The block's own sign-off still times its slices in the shift mode by their functional views, because
``signoff`` takes a block's Liberty by corner and not by mode, so it judges no check at the slices'
``scan_en`` pins. The shift budgets at the block's pins are those of `Port budgets`_: 3 ns on
``scan_en`` against both clocks and on every ``scan_in`` and ``scan_out`` against its chain's clock,
counted from the mean clock arrival. Flat timing of the shift mode times the slices' ``scan_en`` paths
through their netlists.

The hand-off set was built from R-7's routed slice and from R-11's third ECO attempt (``make
build/handoff/manifest.json`` with both levels' result folders given, two threads), 28 files in all,
before the views carried margins or had a shift mode. Its Liberty views are plain models, and a new
``make handoff`` is needed for views with both. Every
one of the twelve SDCs, six a level, held every port's and the design's worst setup and hold slack to
those of the original constraints within 0.01 ps (largest difference 0.0015 ps, over 2,544 figures a
top SDC). The manifest gives the commit it was built from, with uncommitted changes to the documents in
the working tree at the time. R-11's views carry its known misses, and its LVS netlist lacks the supply
connections of the 14 scan-enable buffers noted under `Estimates and open items`_.

Estimates and open items
========================

The top is not signed off, and several figures in this guide rest on models or runs that are not final.
The open items stand in ``signoff/pending`` with their figures.

* The memories have only typical views, which every corner derates 10% each way, so every slack is an
  estimate. Their power for the IR drop is the specified figure, not a measured one.
* R-11 was timed in sign-off with the slices as R-7's Liberty views. Its third ECO attempt reads setup
  -13.6 ps at SS on 18 endpoints in the request crossbar's spine and -19.7 ps at ``scan_out[20]``, and
  hold -4.0 ps at FF on two endpoints. Flat timing with R-7's netlists, on the third ECO attempt, reads
  setup -34.85 ps at SS on the register-port path into ``u_slice3/u_regs.wdata_in[20]``, where sign-off
  on the slice's timing model reads +0.1 ps at the slice pin: on ``cfg_wdata[20]``, ``[30]`` and ``[8]``
  the model is 31 to 39 ps optimistic against flat timing. R-7's views left the slice's own clock
  insertion and input paths underated (see `Hand-off views`_). R-15's views add 29.5 to 31.3 ps at
  ``cfg_wdata[20]`` at SS. Added to R-11's reading, that gives about -31 ps, against -34.85 ps flat, but
  the margin was measured on R-15's slice and no top has been timed on views with margins yet. The worst slack of each level, mode and corner is in *Worst slack under derate*.
* R-11's third ECO attempt has 66 pins over the 60 ps data slew limit at SS (24 at TT, 23 at FF) and a
  port skew of 121.9 ps against 62.5 ps in its sign-off run. The project's clock checks (``make
  clock-checks``) found 15 clock-network pins over 40 ps at SS and 197 clock-trunk segments off M6 and
  M7. R-7's slice has 134 trunk segments off M5 and M6.
* In the third ECO attempt the 14 buffers of the scan-enable delay have their supply pins on no net in
  the database, although they stand on the rows, so its sign-off grid check fails and its IR check
  could not run. The ECO stage is fixed for the next run.
* The top's ``VSS`` drop of 2.57% (second ECO attempt) misses its 1.5% share on the rails described in
  `Power`_. ``make check-rails-top`` fails R-11 on them. The IR drop was found with ideal supplies on the
  M9 pins, without bumps.
* The keep-out, pin, grid and scan figures of this guide were read from R-11's final database and netlist
  by short scripts outside the flow, not by a check of ``make signoff``.
* The hand-off SDC check compares the worst slack of each port, so a change that moves only a port's
  other paths would not show.
