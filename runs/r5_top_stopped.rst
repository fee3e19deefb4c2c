=====================================================
R-5: top on the 53% slice's views, stopped at routing
=====================================================

``make top-final SLICE_VIEWS=build/amm_slice/final_views`` with eight threads at commit 78c3721, on the
views of R-4's routed slice. The run was stopped during the global-route stage's repair, once its log
showed the scan enable as one net of 9,157 pins.

Changes from R-3
----------------

* The flow's constraints hold the scan enable at 0, as both sign-off modes do.
* Repair after global routing is on again, with a legalization window of 1,500 x 300 um.
* The south pin strips stop 1.5 um short of the keep-out.

Results
-------

=====================  ==========  ============================================================
Stage                  Time (s)    Result
=====================  ==========  ============================================================
Floorplan              153
Global placement       1,462       shared the cores with a DRC run
Detailed placement     335         WNS +0.9 ps, 0 violating endpoints (``make top-report``)
Clock tree             3,687       setup -10.4 ps on 1 endpoint; hold -71.8 ps, TNS -402.6 ps
Global route           stopped     no overflow on any layer, 1,003,261 um, before repair
=====================  ==========  ============================================================

Setup after the tree came out far better than R-3's -207.8 ps on 187 endpoints, because the scan
enable's paths into the clock gates' test enables are no longer timed. Hold repair after the tree
started at -164.0 ps on 8,646 endpoints (TNS -203,772 ps), all scan inputs, and stopped with RSZ-0066 at
-71.8 ps on ``u_reg_port.cfg_wdata[2]/SI``. R-3 met hold there with 5,718 buffers and delay cells.
The cause was not traced before the run was stopped.

Why it was stopped
------------------

The case analysis that holds the scan enable also hides it from slew repair, which sees no transition on
a constant net. The placement stage's repair therefore left ``scan_en`` unbuffered, and global routing
reported it::

    [WARNING GRT-0281] Net scan_en has a large fanout of 9157 terminals.

No later stage repairs such a net, so the run could not give a usable top. The placement hook now lifts
the case analysis for one slew repair and fails if the scan enable still drives more than 100 pins
(commits 6c8775b and af97449). The check's own lines, run without the repair on this run's placed
database, failed as they should::

    place_repair.tcl: scan_en drives 9154 pins after repair
    CHECK FAILED: place_repair.tcl: scan_en still drives 9154 pins

A trial tree on this run's placed database (``clock_tree_synthesis`` alone, no repair) measured the leaf
nets. With the builder's own clustering, four leaves of the ungated register tree were 73 to 117 um
across. With ``-sink_clustering_max_diameter 20 -sink_clustering_size 10`` none were over 60 um, and
with a diameter of 30 alone three were still 80 to 92 um. The top now builds its tree with the first
setting (commit 4506e6f).
