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
