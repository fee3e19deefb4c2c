==============================================
R-3: top with placement repair and delay cells
==============================================

``make top-final SLICE_VIEWS=build/amm_slice/final_views`` with eight threads, on R-1's routed slice views.
Synthesis, placement and the tree ran at commit 347e662. The first global-route stage failed, and global
and detailed routing then ran at commit f0b16e8 with repair after global routing skipped.

.. image:: images/amm_top_routed.png
   :width: 500

The picture shows the routed top's cells by unit (the wiring is not drawn) and the keep-out's blockage in
the south.

Changes from R-2
----------------

* A hook after the stock slew repair at placement (``flow/amm_top/place_repair.tcl``) repairs setup, with
  the scan enable held at 0 as the functional mode holds it. R-2 left one long scan link as a string of
  small wire buffers, at -243.7 ps.
* Hold repair after the tree may use the kit's HB delay cells (``AMM_HOLD_CELLS``), which the platform's
  ``*xp*`` pattern bars. In R-2 the stage stopped on RSZ-0060 after 13,143 hold buffers.

Placement
---------

=====================  ==========  ============================================================
Stage                  Time (s)    Result
=====================  ==========  ============================================================
Synthesis              82
Floorplan              138         die 465.3 x 358.6 um
Global placement       711         five scan chains stitched
Detailed placement     314         63,217 instances after repair
=====================  ==========  ============================================================

Setup repair at placement took 27 s. It started at -238.1 ps on one endpoint, the scan link from
``u_reg_port.access_addr[2]`` to ``gen_ingress[0].u_ingress_port.port_data[30]/SI``, and ended at +34.9
ps, with 43 cells changed in threshold voltage and two buffers replacing three. Read as sign-off reads
the constraints (functional mode, slow corner, ``make top-report``), the placed top has::

    setup at slow corner (derated): WNS 25.1 ps, TNS 0.0 ps, 0 violating endpoints
    check_setup lines: 0

That meets the placed-timing goal of -62 ps at the top. The placed picture in ``images/amm_top_placed.png``
is from this run.

Clock tree
----------

The tree stage took 2,336 s, 2,040 s of it in repair. Setup repair started at -407.5 ps on 3,894
endpoints and ended at -207.8 ps on 187. Both the first and the last worst endpoint were the test enable of
the register crossing's clock gate, reached from the scan enable, which the flow left free and timed at the
core period. The other 186 endpoints were not listed by the run.

A scratch session on the tree-stage database, with the slow corner only and placement parasitics, read
1,187 endpoints below zero in the flow's mode, 1,176 of them from the scan enable. With the constraints of
the functional mode 11 are left::

    -67.0  u_reg_port.access_addr[2]/QN  to  gen_ingress[0].u_ingress_port.port_data[30]/SI
    -25.6  u_request_xbar.req_valid[0]/QN  to  u_request_xbar.gen_slice[7].u_spine_gate.u_icg/ENA
    -17.8  ingress0_valid  to  gen_ingress[0].u_ingress_port.u_port_gate.u_icg/ENA
    -15.2  completion1_valid  to  u_completion_port1.gen_entry[2].u_entry_gate.u_icg/ENA
    -11.8  gen_ingress[2]...stored[38]/QN  to  u_request_xbar.gen_slice[7].spine_data[54]/D

The long scan link is again the worst. Repair spent the stage on the scan enable and never reached it. Hold repair found 6,700 endpoints and met them all with 5,718
buffers and delay cells::

    final |     747 |    5718 |            0 |    +0.7% |   0.004 |   0.000 | u_dispatch_xbar.gen_landing[2].gen_entry[0].stored[66]$_DFF_P_/SI

The tree reports 351 to 830 ps of insertion at the slow corner for the top's registers, and 362 ps at the
clock pin of ``u_slice4``. The slices' own insertion, from their timing view, comes on top of that.

Global route
------------

With repair after global routing, the stage found 954 nets over the slew limit on the global routes,
inserted 1,542 buffers in 14.7 minutes, and stopped when one buffer could not be legalized::

    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  wire121694
    [ERROR DPL-0036] Detailed placement failed.

The stock legalization window is 27 um each way, and some global routes cross a slice on M7, so a buffer
put along them can stand farther than that from any row. The stage was run again with that repair skipped
(13.9 minutes). It routed without overflow on any layer:

==========  ==========  ==========  =======
Layer       Resource    Demand      Usage
==========  ==========  ==========  =======
M2          1,902,032   386,216     20.3%
M3          2,487,288   500,516     20.1%
M4          1,884,005   282,907     15.0%
M5          1,851,149   148,089     8.0%
M6          1,299,822   80,767      6.2%
M7          1,300,536   15,069      1.2%
==========  ==========  ==========  =======

The total wire length is 915,395 um.

A scratch session on the tree-stage database read 2,136 pins over the slew limit on the global routes.
The worst were the enable inputs of the completion crossbar's clock gates, at up to 532 ps, then a
wire buffer of the long scan link and scan outputs. A scratch global-route stage with repair and a legalization window of 1,500 x 300 um then
legalized every buffer. Its setup repair started on 7,213 endpoints at -400.6 ps, the worst the test
enable of a completion crossbar clock gate reached from the scan enable, and was stopped after 30
iterations so as not to take cores from the detailed route. The other endpoints were not listed. The flow now holds the scan enable at 0 and uses that window (commit
a090b7e). Neither change has made a routed top yet.

Detailed route
--------------

Detailed routing ran from that global route with eight threads and took 9,306 s. Its iterations, from the
flow's log::

    Iteration   Violations   Time (min)
    0           18,143       about 45, with pin access
    1           3,608        about 55
    2           2,925        26
    64          4

After the second iteration most violations were on M2 (1,173 end-of-line keep-outs, 258 end-of-line
spacings, 192 shorts), then metal spacing on M1 and M3 (218 and 236). The router cleared them down to four
metal-spacing markers, every one at the south edge of the die against an obstruction, beside the pins
``dispatch1_data[127]`` (M4, x = 212.6 um), ``ingress2_valid`` (M2 and M3, x = 252.6 um) and
``ingress2_data[0]`` (M5). Those pins stand at the edges of the keep-out's routing blockage, so the pin
placement needs a spacing from it.

The final stage (fill, extraction, report and GDS merge with the slice's GDS) took 721 s.

Sign-off
--------

``signoff run signoff/amm_top.toml -j 12`` started on the routed top at 12:23 with the slice's R-1 views.
The checks that had ended when this record was written::

    PASS  size, placement, design, equiv, coverage, bench (15 of 15), grid, macros, parasitics
    FAIL  structure    5 of 6 items passed
            fail unread_input: 22 unread inputs not listed under [[allow]]: completion0_data[0] ...
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 84 crossings with no [[crossing]] entry
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 2740 pins over; worst clone_1_u_completion_xbar.gen_slice[0].u_spine_gate.u_icg/ENA 0.2868 ns
    FAIL  slack        23 of 30 items passed
            fail setup/func/SS: -0.12285 ns, u_request_xbar.req_valid[0] to u_request_xbar.gen_slice[0].u_spine_gate.u_icg/ENA; 287 of 19567 endpoints miss
            fail hold/func/FF: -0.059908 ns, u_dispatch_xbar.gen_channel[2].output_data[69] to u_dispatch_xbar.gen_channel[1].valid_q/SI; 37 of 19515 endpoints miss
    FAIL  gatesim      0 of 22 items passed
            fail synth/test=registers,seed=10: Assertion failed in amm_tb.dut.u_u_slice1.u_window_state (amm_window_state.sv:145)

Later in the same run::

    PASS  corners, power, ir, lvs, exceptions, constrained, sdc, rtl, mutants
    FAIL  clocks       11 of 16 items passed
            fail slew/func/TT: 253.69 ps (at most 60), u_dispatch_xbar.gen_channel[1].valid_q$_SDFF_PN0_/CLK; 8 of 9059 pins over
            fail port_skew/func/SS/core_clk: 0.097698 ns (at most 0.0625), u_dispatch_xbar.gen_channel[1].valid_q$_SDFF_PN0_/CLK
    FAIL  routing      5 of 9 items passed
            fail rules/Metal_Spacing/M2: ingress2_valid and obstruction at 252.637 0.081 um (and M3, M4, M5)

Structure and crossings failed on the configuration, which did not yet allow the completion word's unused
bits 10:0 or list the register port's crossings. Both were added (commit after this run), and
``signoff run --only structure,crossings`` on the same routed top then passed both (7 of 7 and 5 of 5).
Slew and setup miss because repair after global routing was skipped, as the 2,136 pins of the scratch
session had shown. The hold misses are scan inputs at the fast corner. Every gate-level run stopped at
1 ns on an assertion inside the slice, which the top's gate-level simulation models from its RTL. Its
cause is not yet traced. One dispatch-channel register's clock pin is at 253.7 ps, and the routing misses
are the router's four markers at the south pins. The drc check was still running when
the session that made the run ended, and the run has no verdict of its own.

Completion of the sign-off run
------------------------------

The checks that the first run did not finish were run again on the same routed top, each with its own
output folder:

* ``signoff run signoff/amm_top.toml --only gatesim -j 3``, after the slice's window-state assertion was
  armed only once a reset has been seen (commit 78c3721). The assertion had fired at the first clock edge
  because the gate-level runs start the slices from random or all-ones register contents, in which the
  slice's ``rst_n`` and ``release_op`` can both read 1 before any reset. All 22 runs passed, and the only
  failing item was the pending row for gatesim, which was then removed. The slice's synthesized netlist
  with the change equals R-4's apart from the source-line attributes (``make slice-synth`` in a scratch
  folder, compared by ``diff`` with those lines left out).
* ``signoff run signoff/amm_top.toml --only ir -j 3``: passed, 1.227% static drop at the top.
* ``signoff run signoff/amm_top.toml --only drc -j 4`` (7,103 s): failed, 3 of 5 items passed. The deck
  ran on 339 of the die's 1,692 windows::

      fail rule/M6.W.2: 421 of 'Max. vertical width of M6 : 640nm' at (275.05, 139.86) ... and 418 more
      fail rule/V6.S.1-2-3: 27620 of 'Min. spacing between V6 : 45nm' at (274.89, 144.53) ... and 27617 more

  Both come from the power grid's M5 to M8 via stacks, which pdngen built as two columns of 24 cuts 34 nm
  apart, with M6 pads 0.12 x 1.572 um (read from the floorplan database's via parameters). The grid now
  stacks one column of seven cuts at 78 nm pitch, which gives V6 spacing of 46 nm and M6 pads 0.522 um
  tall in a scratch pdngen run on the same floorplan (commit 330ed2c). No routed top has that grid yet.

With these three runs every check of ``signoff run`` has run once on the R-3 layout.

Own checks on the routed top
----------------------------

Run by ``make`` on the R-3 databases and the sign-off run's netlists and parasitics, with the first routed
slice's (R-1) sign-off outputs for the slices:

=========================  ==========================================================  ========
Check                      Result                                                      Verdict
=========================  ==========================================================  ========
flat timing, func, SS      setup -124.2 ps, hold -16.1 ps                              fail
flat timing, func, FF      hold -59.9 ps                                               fail
flat timing, shift, SS     setup met, hold -16.1 ps                                    fail
flat timing, shift, FF     hold -59.9 ps                                               fail
clock slew, 40 ps          2,192 pins over at SS, 206 at FF (both modes), worst 257.1  fail
clock trunk layers         311 segments off M6 and M7, longest 52.5 um of M4           fail
scan shift                 37 chains pass (lengths 57 to 2,251)                        pass
channels                   11.88 um between every pair of slices                       pass
SLVT share                 8.72% (5,305 of 60,825 cells)                               pass
IR split                   slice 0.70% (R-1) + top 1.23%; with R-4's slice 0.32%       fail
=========================  ==========================================================  ========

The worst flat setup path is the sign-off run's, ``u_request_xbar.req_valid[0]`` to a spine clock gate's
enable. The worst hold paths end at ``u_dispatch_xbar.gen_channel[1].valid_q`` and
``u_request_xbar.gen_slice[5].priority_port[1]``, the two registers with the worst clock slew. Both are at
the far ends of leaf nets of the register tree that span about 96 um (ten registers from x = 145 to
241 um on one BUFx24). The top's tree now keeps register leaves within 20 um and ten sinks (commit 4506e6f).
The IR split fails on the first routed slice's 0.70%. The slice of R-4 reads 0.32%, which with the top's
1.23% passes (``check_targets.py ir-split`` on R-4's report).
