=====================================
V-1: slice views with derate margins
=====================================

V-1 wrote the timing views of R-15's routed slice again, with the derate margins of their inputs, and
added the shift-mode views. The layout was not rebuilt. ``make -n slice-final-views`` in this build
folder would have rerun every layout stage, since its stage stamps came from another checkout, so the
recipes of ``build/amm_slice/final_views/amm_slice.lef`` and ``build/amm_slice/final_views/shift/amm_slice_fast.lib``
in ``mk/slice.mk`` were run by hand at four threads, one ``do-view`` session a corner and mode on
``6_final.odb`` and ``6_final.spef``, each followed by ``scripts/liberty_margins.py``.

Cause
=====

Sign-off of R-11 read +0.1 ps at ``u_slice3/cfg_wdata[20]`` at SS on R-7's slow view, and flat timing
read -34.85 ps on the same path. A model from ``write_timing_model`` folds the slice's clock insertion and
input paths into the values of its setup and hold arcs, and ``set_timing_derate`` at the top acts only on
the model's delay arcs. The model of a small block (``tests/cases/view_margins``, six clock buffers and
three data buffers) came out byte for byte the same with and without the long-life derates.

Fix
===

``flow/common/view_margins.tcl`` runs after ``write_timing_model`` in the same session. It launches every
input at its clock's edge and takes its worst setup and hold slack for each transition, with and without
the derates. ``scripts/liberty_margins.py`` adds the difference to the input's constraint tables. It fails
on a margin that matches no table and on a check table that has no margin.

::

    view margins: 181 of 209 inputs have timed paths
    view margins: wrote 724 rows to .../final_views/raw/amm_slice_slow.margins.tsv
    liberty_margins: setup: 181 pins, margins +25.1 to +32.2 ps
    liberty_margins: hold: 181 pins, margins +33.1 to +36.3 ps

The models under ``raw/`` are byte for byte R-15's views, and the abstract and GDS are unchanged.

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

The shift views add ``scan_en``. The functional views already had checks on ``scan_in``, with the same
values as the shift views.

===============================  ===============  ============  ===========
``cfg_wdata[20]``, SS            Before (R-15)    With margins  Netlist
===============================  ===============  ============  ===========
Setup, worst transition (ps)     1,275.84         1,244.57      1,244.57
Hold, worst transition (ps)      -114.86          -149.96       -149.96
===============================  ===============  ============  ===========

The model's figures come from a one-slice wrapper in ``sta`` with the input launched at the clock edge,
and the netlist's from ``view_margins.tcl`` on the routed slice. The margin case, run by
``scripts/check_view_margins.py`` at SS and FF, gave the following.

==================  ================  ====================  ====================
Check               Model as written  Model with margins    Netlist
==================  ================  ====================  ====================
SS setup (ps)       +1,186.64         +1,173.01             +1,162.91
SS hold (ps)        -25.30            -43.76                -36.77
FF setup (ps)       +1,200.92         +1,196.00             +1,192.24
FF hold (ps)        -24.96            -32.03                -29.19
==================  ================  ====================  ====================

Without derates the model differs from the netlist by 9.1 ps of setup at SS already, because it is
written for an ideal input transition and the case's flop drives 25 ps. With that taken out, the model
with margins misses at most 1.01 ps of the derates, and the model as written 18.83 ps. The same run with
``--raw`` fails, and the generator refused a margin for a pin that the model lacks and a model without
checks.

Not done
========

* No top was timed on these views. The figure at ``cfg_wdata[20]`` in the top is an estimate, the
  margin added to R-11's reading.
* The top's sign-off still reads the functional views in its shift mode (``top-shift-views`` in
  ``signoff/pending``).
* The hand-off models of both modes were built for the slice at the slow corner only, where they equal
  the final views. The top's hand-off models with margins were not built, since this build folder has no
  routed top.
* The clock-to-output arcs were not compared with the netlist.
