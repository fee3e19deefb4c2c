===========================================================
R-12: top with the port-skew cap and budgets from the tree
===========================================================

R-12 is a trial of the top's flow on R-7's slice views (``make amm_top-grt BUILD=/var/cache/amm/r12
SLICE_VIEWS=build/amm_slice/final_views``, eight threads, a build folder of its own so that R-11's
databases stay as they were), with the changes of commits 932e8fd, b361f20 and 2c5369d:

* the rows 1.3 um clear of the slices above and below them (``MACRO_ROWS_HALO_Y``);
* the clock-gate skew pass capped by port skew (``CLOCK_GATE_SKEW_PORT_ROOM = 42``) and kept off the
  constraints' reference register;
* the tree stage in two sessions, the second reading the constraints on the finished tree;
* the ECO stage reading the constraints after the routed extraction, and lifting case analysis on pins
  as well as ports for its slew repair.

Its purpose is to judge those changes at the tree and global route before the release run builds the top
on its own slice. Its synthesis, floorplan and placement ran at commit 932e8fd with the working tree's
``config.mk`` of b361f20 (the halo and the cap's setting), whose content those stages read; its tree stage
was started again at 2c5369d.

Scratch trial of the cap on R-11's placement
--------------------------------------------

Before the changes were committed, the tree stage ran in a scratch folder (``/var/cache/amm/s12cts``, the
ORFS steps ``do-4_1_cts do-4_cts``, eight threads) from R-11's ``3_place.odb`` with
``CLOCK_GATE_SKEW_PORT_ROOM=42`` and the cap of commit b361f20 without its reference guard. Its log::

    clock_gate_skew: 1459 port registers, -77.8 to 36.8 ps from their clock's mean before the pass
    clock_gate_skew: u_dispatch_xbar.gen_channel\[0\].u_load_gate.u_icg: 128 port registers up to 12.3 ps after the mean, delay capped from 144.3 to 29.7
    clock_gate_skew: u_dispatch_xbar.gen_channel\[3\].u_load_gate.u_icg: 128 port registers up to 14.1 ps after the mean, delay capped from 160.5 to 27.9
    clock_gate_skew: u_dispatch_xbar.gen_channel\[0\].u_load_gate.u_icg enable -228.3 -> -247.7, 128 registers launching at worst 164.3: 1 buffers, clock 22.0 later (29.7 asked)
    clock_gate_skew: 24 clock gates delayed with 52 buffers (BUFx4f_ASAP7_75t_L)
    clock_gate_skew: 1459 port registers, -89.5 to 35.8 ps from their clock's mean after the pass

The cap held the dispatch output registers within 36 ps of the mean in the stage's own reading. Two things
were wrong, and both were mended before R-12:

* The port-register list held the register port's read-data registers, whose outputs are bounded by a
  maximum delay to another clock's budget (the early figure, -89.5 ps, is theirs). Sign-off's list at SS
  does not hold them. The pass now counts only paths on the port's own clock and leaves the slices out.
* The channel 0 gate's enable read worse after its own clock was delayed (-228.3 to -247.7 ps). The
  constraints count the port budgets from the register nearest the mean clock arrival, chosen when they
  are read (``at_mean_arrival``). R-11's ``4_cts.sdc`` names ``gen_ingress[1]`` entry 1, ``stored[37]``,
  whose gate the pass delayed by 37.3 ps in this trial (and by 37 ps in R-11), so every input arrived that
  much later. The pass now leaves such a gate alone, and the tree stage repairs in a second session that
  reads the constraints on the finished tree.

Setup repair then stood at -94.0 ps on the channel 0 gate's enable from iteration 150 to 1,210, when the
trial was stopped by its process number. With the cap, the dispatch enables keep little of the pass's
gain, as the estimate before the trial said (-123 to -203 ps before repair).

The ECO stage's fresh reference, on R-11's routed top
------------------------------------------------------

``flow/common/eco.tcl`` up to its first figures, in a scratch session on R-11's ``5_3_fillcell.odb`` and
the route stage's extraction (``5_4_eco_routed.spef``), with the constraints read after the extraction::

    eco: core_clk port budgets count from gen_ingress[2].u_ingress_port.port_data[100]$_DFF_P_/CLK
    eco: before, slow corner: 856 slew pins over the limit, worst setup 15.7 ps, worst hold -0.7 ps
    eco: before, fast corner: 243 slew pins over the limit, worst setup 249.4 ps, worst hold -21.1 ps

R-11's third attempt read the same database with the reference of the tree stage: setup 18.6 ps, hold
5.6 ps (slow) and -6.1 ps (fast). Its repair took hold to +10 ps in that frame, and sign-off then found
-4.0 ps. In the fresh frame the fast corner's hold starts at -21.1 ps, which the repair sees.

Flat timing on the hand-off SDC, R-11's third attempt
-----------------------------------------------------

``make flat-timing-all OWN_TOP_SIGNOFF=build/signoff/top_r14_rest OWN_BUILD=/var/cache/amm/flat12`` at
commit 2c5369d, on R-11's third attempt and R-7's slices, with the port budgets read from the top's
hand-off SDC (built last session from the same database):

==============  ==================  =================================  ==================  ===========
Mode, corner    Setup (ps)          Worst setup endpoint               Hold (ps)           Before
==============  ==================  =================================  ==================  ===========
func, SS        -34.85              ``u_slice3/u_regs.wdata_in[20]``   +0.56               -44.6 / -24.9
func, FF        +254.66                                                -3.98               hold -11.7
shift, SS       +1,429.72                                              +0.56               hold -24.9
shift, FF       +3,752.47                                              -3.98               hold -11.7
==============  ==================  =================================  ==================  ===========

"Before" is last session's run with the constraints sourced in the flat netlist. Flat hold now equals
sign-off's to the picosecond at both corners (+0.6, -4.0 and -1.1 ps at ``ingress1_data[61]``), and
``scan_out[20]`` reads -22.3 ps (sign-off -19.7 ps). So the flat run's port-path misses of last session
came from its own reference: the sign-off helper, sourced in the flat netlist, took the mean over the
slices' registers as well, and its reference register at SS, ``u_slice3/u_tracker.g_entry[18].
stored_address[32]``, arrives at 612.5 ps against the top's 638.0 ps.

The worst flat setup is now a path from the register port into slice 3: ``u_reg_port.cfg_wdata[20]`` to
``u_slice3/u_regs.wdata_in[20]``, -34.85 ps flat, where the top's sign-off reads +0.1 ps at the slice pin
``u_slice3/cfg_wdata[20]`` on the slice's timing model (``cfg_wdata[30]`` and ``[8]`` read 31 and 39 ps
lower flat as well). The model's setup at that pin (fall) is -65.95 ps. From the flat path, the slice's
clock from its pin to the register takes about 244 ps and the data from the pin about 193 ps, with a
19.4 ps setup time, which gives about -31.6 ps. A hypothesis, not traced in the model's writer: the model
counts the slice's internal capture clock at its late arrival rather than with the early derate that flat
timing gives it.

R-12's floorplan, placement and tree
------------------------------------

.. image:: images/amm_top_placed_r12.png
   :width: 500

The placed top, its cells coloured by unit (the placement report target of ``mk/top.mk`` with
``BUILD=/var/cache/amm/r12``, which also read the placed timing)::

    setup at slow corner (derated): WNS 7.5 ps, TNS 0.0 ps, 0 violating endpoints
    spine 60290 um2, cells 6470 um2, 47975 cells, 10.7%


Stage times (``make`` log): synthesis 101 s, floorplan 170 s, global placement 766 s, detailed placement
412 s, tree 5,814 s (its first session 18 min 22 s, its repair session 1 h 18 min). The tree stage shared
the machine with the release run's slice (eight threads) and CI (three).

``make check-rails-top OWN_TOP_FINAL=<R-12>/2_floorplan.odb``: every VDD and VSS rail within 10.80 um of a
via, PASS (R-11: two VSS rails of 86.4 um, FAIL).

Tree stage, first session (``4_1_cts.log``): clock repair 19 rounds, 0 nets left over 32 ps (153 drivers
sized up, 48 clones, 12 repeaters). The skew pass::

    clock_gate_skew: 1427 port registers, -50.0 to 119.5 ps from their clock's mean before the pass
    clock_gate_skew: u_dispatch_xbar.gen_channel\[0\].u_load_gate.u_icg: 128 port registers up to -28.6 ps after the mean, delay capped from 156.4 to 70.6
    clock_gate_skew: u_dispatch_xbar.gen_channel\[0\].u_load_gate.u_icg enable -224.5 -> -176.2, 128 registers launching at worst 176.4: 3 buffers, clock 59.6 later (70.6 asked)
    clock_gate_skew: u_request_xbar.gen_slice\[3\].u_spine_gate.u_icg enable -285.3 -> -160.7, 115 registers launching at worst 753.0: 8 buffers, clock 151.6 later (200.0 asked)
    clock_gate_skew: 21 clock gates delayed with 71 buffers (BUFx4f_ASAP7_75t_L)
    clock_gate_skew: reference u_completion_xbar.gen_slice[7].spine_data[17]$_DFF_P_/CLK at -26.1 ps from core_clk's mean after the pass
    clock_gate_skew: 1427 port registers, -46.3 to 104.2 ps from their clock's mean after the pass

The pass's mean is the slow corner's late arrival over the registers; the helper chose the reference by
its own mean (midway between early and late, at both corners), so the 26.1 ps is partly the two measures'
difference. The second session then chose its own reference on the finished tree::

    tree_repair: core_clk port budgets count from u_dispatch_xbar.gen_channel[0].output_data[63]$_DFF_P_/CLK

Repair in that session: setup from -213.8 ps on 214 endpoints to -41.3 ps on 5 (``RSZ-0062``, worst the
channel 0 load gate's enable), hold on 2,675 endpoints to +0.010 ps with 1,443 buffers; after legalizing,
setup -41.3 ps and hold -0.6 ps. R-11's tree stage ended at -34.6 ps on 32 endpoints, with 1,473 hold
buffers for 1,991 endpoints.

Hold repair stood at -234.3 ps for about 1,500 iterations on ``u_reg_port.u_request_sync.stage1/SI``. A
scratch read of the first session's database shows why: scan chain 33 now starts at that synchronizer's
first stage, fed from ``scan_in[33]`` with a minimum input delay of 0, and the register's clock arrives
263 ps after the reference register's (at (7.7, 255.7) um on the west edge, behind the clock repair's
repeater ``clock_repeater_9125883`` 34 um away). The repair mended it in the end.

Port registers on the finished tree (a scratch read of ``4_cts.odb``, slow corner, placement estimate,
the pass's own measure): -46.6 to +104.0 ps from the mean, 16 of 1,427 more than 42 ps late. No dispatch
output register is among them (R-11 at the same point: up to 138.6 ps, 512 over). Two are far out, both
synchronizer first stages on the west edge: ``u_reg_port.u_request_sync.stage1`` at +104.0 ps and
``u_core_reset_sync.stage1`` at +89.0 ps, the latter on sign-off's port-register list in R-11 (where it sat
at 714.7 ps against a mean of 703.0 ps). The other 14 lie between 48.5 and 49.9 ps (dispatch landing
selects, valids and a credit). Unless routing moves them, these two will miss sign-off's port skew; the
cause is the tree's reach to single registers on the west edge, and no fix was tried.

R-12's global route
-------------------

``do-5_1_grt`` from R-12's tree (eight threads, beside the release build's top): no overflow after 13
extra rip-up rounds (R-11: 33), 1,086,374 um of wire (R-11: 1,068,875 um), slew repair 1,352 buffers in
1,341 nets (R-11: 1,107 in 733). Setup repair began at -215.5 ps on 821 endpoints (R-11: -198.2 ps on 299),
worst ``u_request_xbar.gen_slice[3].spine_data[118]``, and ended at -38.9 ps on 7 endpoints (worst the
channel 2 dispatch load gate's enable; 511 buffers removed, 86 inserted, 641 resized). Hold repair then took
1,295 endpoints to +0.013 ps with 722 buffers. The stage took 8,547 s, 6,454 s of it in timing repair.
Its closing report (``5_global_route.rpt``): worst setup -39.01 ps, total -469.43 ps, design area
119,527 um2 (61%); R-11 ended its stage at -20.2 ps on 3 endpoints. R-12 stops here: its route and ECO
would repeat what R-13 builds on its own slice.

A scratch read of R-12's ``4_cts.odb`` (the tree stage's end, placement estimate, slow corner) shows that
path at +1.7 ps: from ``u_request_xbar.gen_slice[6].priority_port[0]`` (ungated) into slice 3's spine
registers, whose gate the skew pass delayed by 151.6 ps, and through ``hold127388``, an HB4xp67 of
122.4 ps that the tree stage's hold repair put there. The worst five endpoints at that point are the
channel 0 and 2 dispatch load gates' enables (-42.8, -37.8 ps) and spine data of slices 5 and 3 (-40.9 to
-37.1 ps). So the tree stage's hold repair spends the setup room that the pass gave paths into a delayed
group, down to the 0 ps setup margin on the placement estimate, and the global routes then take those
paths far below it. A setup margin for the tree stage's hold repair, or delaying the source groups with
their destinations, would address it; neither was tried.
