=====================================================
D-1: the top's power grid through the sign-off deck
=====================================================

The question: do the power grid's M5 to M8 via stacks, which broke M6.W.2 (421 markers) and V6.S.1-2-3
(27,620 markers) in R-3's routed top, meet the deck with the grid script as committed? R-3 is the only
routed top so far, and no later top has reached detailed routing, so the grid was checked on its own.

What was run
------------

* The floorplan database of R-9 (commit ca85b59; the floorplan stage's manifest is unchanged at 97ca6f4,
  so it is the floorplan that R-11 routes on), written to DEF by ``write_def``.
* ORFS's ``do-gds`` in a scratch work folder, with the top's settings and R-7's slice views, which merged
  the slices' GDS and the memories' views into one GDS (13 s).
* ``signoff run`` with a scratch copy of ``signoff/amm_top.toml`` whose ``[files]`` name that GDS and the
  floorplan database, ``--only drc``, 3,814 s (15 workers, run beside two flow runs at low priority).

Result (the tool's own lines)
-----------------------------

::

    FAIL  drc          2 of 3 items passed, 3814 s
            fail gds/cells: 29446 cells differ between the GDS and the database: _25364_ (INVx1_ASAP7_75t_R) is not at its place in the GDS, ...
            note: the deck ran on 416 of the die's 2080 windows; --seed draws others
            note: 205251 markers lie in 17 rules that stock blocks break too, and are not judged

``deck`` passed: 258 rules ran and ``drc_violations`` is 0. No marker of M6.W.2 or V6.S.1-2-3 stands in
``violations.txt``; the markers there are all in the 17 rules that the tool does not judge (the largest
counts V4.M5.AUX.2 66,629, V7.M8.AUX.2 56,402, V2.M3.AUX.2 29,212). ``gds/cells`` failed because a
floorplan database holds the netlist's cells unplaced, so they are not in its GDS: this item says nothing
about the grid. ``gds/wires`` passed.

What it shows and what it does not
----------------------------------

* In 416 of 2,080 windows, drawn by the tool, the grid's via stacks, the slices' supply pins under the top's
  straps and the macro grids meet every judged rule. R-3 had its 27,620 V6.S markers in 339 of 1,692
  windows.
* It is not the routed top. Signal wires and the tree's non-default rules beside the stacks are not in it,
  and the other 1,664 windows were not run. ``amm_top:drc`` stays pending until a routed top passes the deck.
