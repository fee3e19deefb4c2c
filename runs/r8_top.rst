===============================
R-8: top on the slice of record
===============================

``make top-place SLICE_VIEWS=build/amm_slice/final_views`` with eight threads, on the views of R-7's
routed slice, at commit c41da10. It is the first top on the locked outline: the die is 511.92 x 393.12 um
(read from the placed database), the slices 100.872 x 135 um. The run was started after the session's
landing checks and stopped at placement, since the top's clock repair does not yet converge (T-2).

.. image:: images/amm_top_placed_r8.png
   :width: 500

=====================  ==========  ============================================================
Stage                  Time (s)    Result
=====================  ==========  ============================================================
Floorplan              141
Global placement       798
Detailed placement     427         WNS -1.6 ps on one endpoint, a crossing from core_clk to
                                   reg_clk under its maximum-delay bound (``make top-report``)
=====================  ==========  ============================================================

From ``make top-report``::

    setup at slow corner (derated): WNS -1.6 ps, TNS -1.6 ps, 1 violating endpoints
    check_setup lines: 0

Tree stage
----------

``make top-cts SLICE_VIEWS=build/amm_slice/final_views`` with eight threads at commit 7756661, which added
buffers every 30 um along the tree's branches and up to 32 rounds of clock repair (C-2). It took 10,269 s,
of which timing repair took 9,221 s.

* Tree: 153 delay buffers for latency balancing (``CTS-0036``).
* Clock repair (``clock_repair.tcl``): 8 slice clock pins given their own BUFx24; 456 drivers sized up, 321
  clones, 144 repeaters, 1 port buffer; the count of nets over 32 ps went 133, 152, 186, 239 and then down
  to 1 by round 28, and that one net was still over after round 32 (placement estimate). The script does
  not name it.
* Scan chains 32 to 35 reordered along the tree: tree crossings 1,535 to 1,802 a chain before, 29 to 81
  after; 299 of 8,450 new links repaired for slew (804 cells).
* Setup repair: from -229.4 ps on 451 endpoints to -57.3 ps on 6 (``RSZ-0062``), worst
  ``u_request_xbar.gen_slice[4].u_spine_gate.u_icg/ENA``. C-2 traces these enables: each gate's clock
  arrives 89.5 to 278.7 ps before its registers'.
* Hold repair: from -288.9 ps (TNS -250,315 ps, 3,340 endpoints, nearly all scan inputs) to -151.6 ps
  (TNS -7,213 ps), worst ``u_reg_port.cfg_wdata[12]/SI``, stopped by ``RSZ-0066`` after 4,422 inserted
  buffers (the table's count; the closing line's 587 is the counting fault of ``RSZ-0066`` runs).
* The clock arrivals at the 9,002 core_clk registers at the end of the stage, late at the slow corner in
  the flow's mode on the placement estimate (a scratch read of ``4_cts.odb``), run from 853.5 ps
  (``u_request_xbar.gen_slice[4].spine_data[91]``) to 1,143.3 ps
  (``u_completion_xbar.gen_slice[3].spine_data[13]``): median 905.4 ps, 10th percentile 880.5 ps, 90th
  percentile 1,065.7 ps. The stage's own ``report_clock_latency`` gives 445.8 to 1,142.6 ps, but with both
  corners loaded its minimum is a fast-corner figure. The same read of the raw tree on the same placement
  with the same settings, before the clock repair (scratch run v6), gave 761.9 to 931.8 ps (median 886.0,
  90th percentile 915.5): the repair lifted the slowest tenth by about 150 ps. T-2, whose tree stage left the clock repair out,
  closed hold at this stage. The repair's repeaters and the sizes that it changes move some branches and
  not others (C-2: hold -172.7 ps before the repair and -329.5 ps after it on the same tree), so the top's
  tree has to be built to 40 ps by the tree builder itself, balanced, rather than mended after it.

Global routing
--------------

``make top-final SLICE_VIEWS=build/amm_slice/final_views``, eight threads, from commit 3402a50 on (0.5 on
M2 and 0.35 on M3, C-2). Global routing finished with no overflow and 1,083,212 um of wire (T-2:
1,010,887 um). Slew repair on the global routes inserted 1,895 buffers in 1,105 nets (1,481 s). Setup repair
began at -445.8 ps on 1,133 endpoints (T-2: -131.8 ps on 273), worst
``u_request_xbar.gen_slice[0].spine_data[105]``, and stood at -129.9 ps after 1,020 iterations, worst the
spine gate enable ``u_request_xbar.gen_slice[4].u_spine_gate.u_icg/ENA``, when this record was written;
the stage was still running.
