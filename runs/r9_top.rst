=====================================
R-9: top with the mended clock repair
=====================================

``make top-final SLICE_VIEWS=build/amm_slice/final_views`` with eight threads at commit ca85b59, on the
views of R-7's routed slice and the locked outline (511.92 x 393.12 um). Against R-8 it places at
``PLACE_DENSITY = 0.35`` (C-2) and runs the clock repair that rebuilds the timing graph after each round
(C-3). A slice run (R-10) shared the machine from global placement on.

.. image:: images/amm_top_placed_r9.png
   :width: 500

The placed top, its cells coloured by unit (``make top-report``, which also read the placed timing)::

    setup at slow corner (derated): WNS 4.9 ps, TNS 0.0 ps, 0 violating endpoints
    spine 60290 um2, cells 6559 um2, 48568 cells, 10.9%

=====================  ==========  ============================================================
Stage                  Time (s)    Result
=====================  ==========  ============================================================
Synthesis              72
Floorplan              121
Global placement       855
Detailed placement     341
Tree                   3,288       of which timing repair 2,554 s (R-8: 10,269 s and 9,221 s)
=====================  ==========  ============================================================

Tree stage
----------

From the stage's log:

* Tree: 173 delay buffers for latency balancing (``CTS-0036``).
* Clock repair (``clock_repair.tcl``): 8 slice clock pins given their own BUFx24; the count of nets over
  32 ps went 119, 23, 15, 6, 7, 8, 7, 5, 4, 4, 3, 4, 3, 3, 3, 2, 2 and 0 by round 18, with 130 drivers
  sized up, 53 clones, 13 repeaters and 1 port buffer. R-8, with the stale reading: 1 net left after 32
  rounds, with 456 drivers sized up, 321 clones and 144 repeaters.
* Scan chains 32 to 35 reordered along the tree: 1,474 to 1,796 tree crossings a chain before, 29 to 57
  after.
* Setup repair: from -228.3 ps on 554 endpoints to -91.8 ps on 21 (``RSZ-0062``), worst
  ``u_dispatch_xbar.gen_channel[0].u_load_gate.u_icg/ENA``.
* Hold repair: 1,209 endpoints, repaired to +0.002 ps with 2,386 hold buffers (R-8: stopped with
  ``RSZ-0066`` at -151.6 ps after 4,422).

A scratch read of the stage's database (``4_cts.odb``) in a fresh session of two threads, at the slow
corner in the flow's mode on the placement estimate::

    clock pins over 32 ps 2, over 40 ps 1, worst 46.2 ps
    core_clk: 9002 registers, min 735.8 p10 773.4 median 821.1 p90 847.5 max 952.3
    worst setup -77.6 ps, worst hold -25.4 ps
    clock gates: 90, 7 enables missing, worst the dispatch crossbar's load gates
    (channel 0 -77.6 ps, 3 -67.2 ps, 2 -66.6 ps, 1 -22.7 ps)

The fresh read's hold (-25.4 ps) differs from the stage's own closing figure (+0.002 ps), which was read
before the stage's last legalization; the cause of the difference was not traced. R-8's register arrivals were 853.5 to
1,143.3 ps (median 905.4, 90th percentile 1,065.7): the mended repair keeps the tree as the builder
balanced it.

Global routing
--------------

``make top-final`` went on from the tree stage (4,284 s, from ``grt.log``):

* Global routing needed 15 extra iterations to remove overflow and then read none; 1,063,652 um of wire
  (R-8: 1,083,212 um).
* Slew repair on the global routes: 721 violations, 1,055 buffers in 719 nets and 113 cells resized
  (879 s).
* Setup repair: from -176.2 ps on 554 endpoints to -41.5 ps on 5 (``RSZ-0062``), worst
  ``u_dispatch_xbar.gen_channel[0].u_load_gate.u_icg/ENA``; R-8 stood at -129.9 ps when it was stopped.
* Hold repair: 487 endpoints, repaired to +0.050 ps with 826 hold buffers.

Detailed routing had started when R-9 was stopped, before the end of its first iteration, so that the
machine went to R-11, which continues from R-9's placement with a better tree stage. R-9's tree and
global-route databases and logs were kept outside the checkout.
