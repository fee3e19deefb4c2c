=============
Design review
=============

This table lists each fault that the reviews of the architecture showed with a failing case, with its
severity, the fix or the reason for none, and the testbench run (``+test=NAME``) or flow run that covers it.
Rows M1 and T1 were found later, by the protocol model and by the workload run, and rows C1 to C3 by the
flow runs of the closure work.

All twelve testbench runs (workload, random, one_slice, order, errors, core_reset, reg_reset, min_resets,
full, registers, slices and dispatch_stall) pass in the bench group of the sign-off run of ``amm_top``
(``signoff run signoff/amm_top.toml --only lock,design,bench,mutants,coverage`` at commit 61339ee, run
X-2). Rows B1, B2 and B4 are covered by
flow runs, not by the testbench.

The dispatch_stall run holds one dispatch channel with a get of one slice, queues four more gets of that
slice behind it, and feeds the other seven slices on every ingress port. It requires at least 2,996 of the
3,000 transfers that the three free channels can carry in 1,000 cycles, and then requires the held word and
the four later gets to leave in order once the channel is freed. It counts 3,000 transfers.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - O1
     - Two atomics to one word issue in consecutive cycles. The second checks the tracker before the first
       holds an entry, and both are dispatched. In a second case a completion frees an entry in P2 while a
       conflicting atomic is in P1, which then parks behind an atomic that no longer exists and never wakes.
     - High
     - A tracker entry is reserved at issue. A younger atomic is compared with the atomics in P1 and P2,
       and counts in P2 only the entries still valid. The atomic-wait marks are a 256-bit flip-flop vector.
     - ``+test=order``
   * - O2
     - A put parks in P2 into a one-entry queue while the release of its head is in P1. The release reads
       the head's link before the put writes it in P3, so the head leaves with an empty link and the put is
       lost.
     - High
     - The link is written in P2 together with the tail, and forwarded to the link read in P1.
     - ``+test=order``
   * - O3
     - A fence heads its window with a put and an atomic outstanding. Both completions release it, so it
       is dispatched twice or a copy parks at the tail.
     - High
     - A release carries the slot that it read and acts only while that slot is the head. It skips rule 1
       and leaves the head in place when a rule holds it. At most one release of a window is in flight.
     - ``+test=order``
   * - O4
     - Two ingress heads to one slice lose a cycle that never returns, and with random windows four heads
       reach about 3.3 slices a cycle. A dispatch head for a busy channel holds back words for idle ones.
     - High
     - Each ingress port keeps a 4-entry queue from which any request whose slice is free can leave, oldest
       first for each slice, granted by a port-to-slice matching. The four dispatch channels form one
       equivalent pool.
     - ``+test=workload`` (4,000 requests per 1,000 cycles), ``+test=random`` (3,520 reported)
   * - O5
     - A slice fed one put a cycle, with completions returning, alternates between them and takes half a
       request a cycle.
     - Medium
     - Fixed differently. The proposed per-window counts (about 3,600 flip-flops a slice) are not used,
       and completions no longer go first. A completion yields the issue slot to releases and requests
       for at most two cycles, and goes first at once when its slice holds two completions.
     - ``+test=workload`` (latency 10 cycles), ``+test=one_slice`` (1,000 requests per 1,000 cycles, and
       666.7 with completions; the run fails below two thirds of the cycles less eight slots)
   * - E1
     - Completion credits reset to full, so a completion is taken while the port is in reset, and one taken
       during clearing reads an uncleared window state. A completion from before a reset frees a new
       atomic's tracker entry.
     - High
     - A core-ready flag, set when all slices have cleared, gates the readies and the register acknowledge.
       A reset epoch with no reset marks dispatches, and completions of an old epoch are ignored.
     - ``+test=core_reset``
   * - E2
     - A completion for window 2 carrying window 1's busy tag frees the wrong entry and lowers the wrong
       count, and window 1 later deadlocks the slice.
     - High
     - An atomic completion acts only when its tag's entry is valid and holds its window.
     - ``+test=errors``
   * - E3
     - With base 0xFFFF_FFFF_0000 and bound 0xFFFF_FFFF_FFF8, a put at 0xFFFF_FFFF_FFF0 with count 255
       sums to 0x7F0 in 48 bits and passes the range check.
     - High
     - The sum is taken to 49 bits, and a carry fails the check.
     - ``+test=errors``
   * - E4
     - A core reset clears the read data after the acknowledge was captured, so ``reg_ack`` rises with zero
       data. A ``reg_clk`` reset clears the address while the core still sees the request, and the core
       writes register 0.
     - High
     - The crossing registers have no reset and load only while request and acknowledge are both low. The
       core takes an access in the first cycle that it sees it. ``reg_ack`` is gated by the synchronized
       core-ready flag, and each reset has a minimum length that covers the other side.
     - ``+test=reg_reset``, ``+test=min_resets``
   * - E5
     - An atomic at 0x1000 with count 1 and one at 0x1008 with count 0 both act on 0x1008 and are not
       serialized.
     - High
     - An atomic acts on one aligned 8-byte word, and an atomic with a count is a header error.
     - ``+test=errors``
   * - B1
     - M7 is vertical, so the slice links can run along the spine only on horizontal layers. A 35 um spine
       holds about 1,276 tracks on M4 and M6, fewer than the links that cross each side of its centre.
     - High
     - The links run on M4 and M6, with M7 only for the drops to the slices. The spine is 58 um high, which
       gives 2,114 tracks for about 1,500 wires.
     - R-3: the global-route stage of the top, after the tree and its repair, has no overflow on any
       layer (915,395 um of wire). Detailed routing then left four metal-spacing markers, all at south-edge
       pins beside the keep-out and none in the spine.
   * - B2
     - The slice was sized on synthesis area. Routing adds 8 to 24% of cell area on this kit, so a
       74 x 136 um slice ends at 55 to 60% utilization against the 53% target.
     - Medium
     - The slice is sized from its expected routed area (16% growth), at 81 x 135 um, and the die at
       432 x 332 um. Resized from the first synthesis to 89.2 x 135 um (S-1).
     - R-1: ``check_targets.py utilization`` on the routed slice gives 58.76%, a miss. Cells grew 53%
       from synthesis to routing, so the growth of 16% was too small. R-4, on the outline for 53% from
       the specification's section *Sizes as built* (98.82 x 135 um), gives 54.09%, still a miss. Its cell
       area grew 55.6% from synthesis, most of it in hold buffers on scan paths and in placement buffers
       (*Brenner-AMM matcher specification*, section *Routing growth*).
   * - B3
     - A 2-entry landing buffer on a credit loop of up to 4 cycles lets a slice send at most two thirds of a
       word a cycle, and a 4-entry request FIFO on a 4-cycle loop has no margin.
     - High
     - Landing buffers have 4 entries and request FIFOs 6, and each round trip is written in the
       specification.
     - ``+test=one_slice`` (one request a cycle into one slice, no loss, 1,000 per 1,000 cycles)
   * - B4
     - The 520 ingress and dispatch pins of each 20 um strip beside the keep-out do not fit on M5 alone
       (208 slots at two-track spacing).
     - Medium
     - The pins are placed on M3, M5 and M7, which give 641 slots.
     - R-3: the top's pin script (``flow/amm_top/pins.tcl``) stops the floorplan stage when a bundle does
       not fit the slots of its layers, and in R-3's routed top the 1,040 ingress and dispatch pins stand
       in the two strips on M3 (447), M5 (333) and M7 (260). Routing left four spacing markers at these
       pins, at the keep-out's edges, and pins placed 1.5 um clear of it have not been routed yet.
       ``scripts/check_top_floorplan.py`` holds every top port to its edge and layers, and the south ports to
       their strip beside the keep-out, in CI on a floorplan built from the settings
       (``make top-floorplan-settings``) and in ``make signoff`` on the placed and final top. On R-15's
       placed top it passes, with the 1,040 ingress and dispatch ports on M3, M5 and M7 outside the
       keep-out. No routed top has been checked.
   * - R1
     - When one dispatch channel stalls, a later dispatch of a window leaves on another channel ahead of an
       earlier one that waits in its output register.
     - High
     - A slice's next head is loaded into an output register only when that slice's previous word has
       transferred or transfers in the same cycle.
     - ``+test=order``, ``+test=random`` (per-channel ready stalls), ``+test=dispatch_stall``
   * - R2
     - In an ordered window with put A outstanding and put B, get C and get D parked behind it, C leaves on
       B's completion, and then nothing releases D, since a get has no completion.
     - High
     - A release that removes a head and leaves the queue not empty asks for a release of the new head.
       A release asked for while one of the window is in flight stays pending and is made after it.
     - ``+test=order``
   * - R3
     - Two core resets make a 1-bit epoch current again, so a completion outstanding across both is taken
       and acts on the new state.
     - High
     - The epoch is 3 bits (dispatch bits 7:5, completion bits 13:11), counted once per reset. No
       completion may stay outstanding across eight core resets.
     - ``+test=core_reset``
   * - R4
     - No rule covered a full park store, and holding the pipeline for a slot would also hold the
       completions that free one, so the slice deadlocks.
     - High
     - A park slot is reserved at issue, and new requests are held when none is left. Completions and
       releases continue.
     - ``+test=full``
   * - R5
     - A parked request whose region entry changes before its release had no defined outcome, and could be
       dispatched against an entry that no longer permits it.
     - High
     - A release repeats the match against the current entry. On a mismatch the head is removed with a
       reject dispatch and the next head is released.
     - ``+test=errors``
   * - M1
     - An atomic is held by rule 4 only because of an older atomic in the pipeline that never takes a
       tracker entry. In one case the older atomic is rejected by its match. In the other it parks behind
       its window's head atomic, whose release compares with it and holds the head although no atomic is
       outstanding. The held atomic has set its window's atomic-wait flag, and no completion wakes it.
     - High
     - An older atomic counts only once it holds its tracker entry, so an atomic held by rule 4 always
       waits for an entry that a completion frees.
     - ``+test=order`` (both cases of the protocol model)
   * - T1
     - With completions always first in the issue order, the workload measured 13 cycles from ingress to
       dispatch, against the 12 allowed.
     - High
     - Releases and requests go ahead of a completion until it has waited two cycles or its slice holds
       two completions (*Brenner-AMM matcher specification*, section *Issue order*).
     - ``+test=workload`` (every request 10 cycles)
   * - C1
     - Scan chains stitched by location before the clock tree exists put neighbours on different gated
       trees: 1,944 crossings in the slice's four chains and 6,975 in the top's five. The fast corner's
       derates then open about 26 ps between two flip-flops that share little of the tree, and hold
       repair stopped at 5,653 buffers in the slice (RSZ-0060) and at -44.0 ps in the top (RSZ-0066).
     - High
     - The chains are ordered along the built tree, leaf by leaf, before timing repair. Each chain keeps its
       ports, flip-flops and end links, so its length and the inversion at its output stay as stitched.
     - C-1 and T-2 (tree stage), and the scan shift simulation of each routed level
   * - C2
     - The tree builder sizes a tree to the library's limits. The slice's region-table memory pin read
       83.0 ps and the first buffers under its ICGx1 clock gates up to 56.3 ps (R-4), against 40 ps.
     - Medium
     - Each memory clock pin gets its own BUFx24 beside it, and every other clock net over 32 ps on the
       placement estimate gets a larger driver or a clone by location (*Brenner-AMM matcher
       specification*, section *Building the tree to 40 ps*). On the top's long trunks this did not
       converge (T-2), and the top needs repeaters along its trunks instead.
     - C-1; the clock slew check of R-7
   * - C3
     - With ``scan_en`` held in both sign-off modes, no mode timed its paths to the scan mux selects and
       the clock gates' test enables.
     - Medium
     - The shift mode leaves ``scan_en`` free and times it at the shift period within the shift port
       budget, and the top times it against both clocks.
     - the shift mode of the sign-off run of each level
