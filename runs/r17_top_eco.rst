====================================================
R-17: R-16's routed top through the mended ECO stage
====================================================

R-16's sign-off read setup -82.1 ps at SS, and every failing endpoint's worst path ran through cells that
its ECO stage had added (runs/r16_top.rst). R-17 keeps R-16's detailed route and runs the ECO and final
stages again with the ECO stage of commit 341644f. It runs in R-16's clone (``/work/r16/main``, commit
a1305d4 with 341644f picked onto it, ``build/`` a link to R-16's folder under ``/var/cache``). ``make
amm_top-final SLICE_VIEWS=build/amm_slice/final_views`` read the ECO and final stages' inputs as changed and
nothing before them. The trials that chose the change (T-7) ran first, on the same database.

T-7: trials of the slew repair
------------------------------

Scratch sessions in the flow's ECO session (``make --eval`` with a ``run`` target, the ECO stage's
settings, three or four threads each, up to four side by side). Each loads R-16's ``5_3_fillcell.odb``
and the ECO stage's extraction of it (``5_4_eco_routed.spef``), runs the ECO script up to its slew repair,
then the variant, and reads the figures with the restored case analysis. Setup and slew pins are at the
slow corner, on the placement estimate of the nets built and the extraction of the rest. Before any repair
the database reads setup -39.5 ps and 1,209 slew pins at the slow corner.

The slew repair's 494 nets split into the 179 that drive output ports (repaired as before in every
variant: 308 buffers, 42 resized cells) and 315 others, of which 141 lie on paths within 100 ps of a setup
miss (the worst slack at any of the net's pins, read before the case analysis on the scan enable is
lifted; lifted, the scan-enable paths read near -4.7 ns at the functional period and every such net counts
as critical, as a first classification of these trials did).

=======  ==============================================================  =========  ==========  =========
Variant  The 141 critical nets                                           Setup      Slew pins   Cells
=======  ==============================================================  =========  ==========  =========
A        repair_design, as R-16's ECO                                    -192.4 ps  2           814
F        left unrepaired                                                 -39.5 ps   307         599
B        repair_design with BUFx2 to BUFx6f do-not-use                   -797.8 ps  2           1,213
C        one BUFx12f beside each driver (cell or input port)             -62.3 ps   108         740
G        as C, then repair_design on the 37 still over a limit           -115.8 ps  23          804
H        as G, with BUFx2 to BUFx6f do-not-use                           -143.2 ps  23          808
J        as C on the 22 that a logic gate drives, repair_design on the   -115.2 ps  2           n/a
         119 that a buffer or input port drives
J2       as C on those 22, the 119 left unrepaired                       -39.5 ps   255         n/a
CS       as C, then the ECO's setup repair                               -48.7 ps   87          754
=======  ==============================================================  =========  ==========  =========

In A the worst path, from ``dispatch1_ready`` to ``u_dispatch_xbar.dsp_credit[4]``, crosses four BUFx2
after the AOI221x1 ``_28373_`` (1.4 fF each, 24 ps each) and four more after the NOR2x2 ``_29841_``; in B
an input port's path crosses 31 BUFx8 on 1.0 fF each. The repeaters sit 1.0 to 1.4 fF apart in both,
whatever the repeater cell; why repair_design spaces them so closely on these nets was not read. In C the worst path (``dispatch3_ready`` to ``gen_landing[0].read_select[0]``) ends behind a
BUFx12f that drives 27.4 fF of wire to one load, which reads 84 ps at a 164 ps input slew. insert_buffer
crashed (odb ``makeNewInstName``) when it was left to name the buffer, and ran when given the names. A
first run of J stopped on a method that odb's master does not have (``isBuffer``); J's figures come from
the ECO script as then drafted, which told buffers by their cell names (``BUF*``, ``HB*``).

C is taken: of the variants that repair the critical nets it reads the best setup, and the setup repair
after it (CS) ends 28.5 ps better than R-16's ECO did on its estimate (-77.2 ps). The slew pins that it
leaves are the long nets behind the one buffer. Threshold 100 ps and the cell BUFx12f were not varied.

ECO stage
---------

Settings of the top's ECO stage added in 341644f: ``ECO_SLEW_CRITICAL_SLACK=100``,
``ECO_SLEW_CRITICAL_BUFFER=BUFx12f_ASAP7_75t_SL`` and ``ECO_HOLD_AFTER_SETUP=1`` (the hold repair after the
setup repair, since R-16's setup repair had resized the hold buffer on the fast corner's worst hold path at
sign-off). From ``5_4_eco_repair.log``, at 13 threads:

* before: setup -39.5 ps and hold -4.4 ps at SS, hold -4.9 ps at FF, 1,209 and 444 slew pins (as R-16);
* slew: 494 nets, of which 144 within 100 ps of a setup miss. The 179 port nets took 308 buffers and 42
  resized cells, the 174 other nets outside that set 291 buffers and 113 resized cells, and the 141
  critical nets one BUFx12f each;
* the scan enable's planned delay: 19 BUFx2, as in R-16;
* setup: -62.3 ps on 79 endpoints on the estimate, repaired to -48.7 ps on 59 (RSZ-0062; 14 buffers, 108
  resized cells of which 73 VT swaps, 3 pin swaps, 160 s), worst ``gen_landing[0].read_select[0]``;
* hold: 1,156 endpoints inside the 10 ps margin, worst -11.5 ps, repaired to +9.6 ps (RSZ-0064, 556 s).
  Its summary line reads 90 hold buffers; its counter wraps, as in R-16;
* 1,870 cells added and 225 resized (R-16: 1,938 and 377); 3,742 changed nets and 1,399 nets with a
  non-default rule routed again.

The stage took 5,568 s and the final stage after it 677 s. The figures above are the repairs' own, on the
estimate of the nets that they built. The stage's extraction of the repaired database (its ``eco: after``
lines), the route's iterations and peak memory, the final stage's report, the sign-off runs and the
project's own checks on R-17 were not read: the machine that held the build was replaced before they were,
and the build folder went with it. No figure of R-17 after its repairs is therefore measured, and R-17
gives no picture.

Sign-off
--------

A script waited for the make and then started ``signoff run signoff/amm_top.toml --only`` every check but
drc and record (``-j 9``), ``--only drc`` beside it (``-j 6``), and after them the clock checks, the
floorplan and rail checks, the IR split, flat timing, the routed picture and the scan flush of the top.
Whether they finished is not known, and none of their output was read.

The top was laid out again from synthesis as R-18 (runs/r18_top.rst).
