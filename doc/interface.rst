===============================
Brenner-AMM ports and registers
===============================

The matcher takes requests on four 128-bit ingress channels and returns each one, checked and ordered, on
one of four 128-bit dispatch channels. The handler engines behind the dispatch channels return
completions on two 32-bit completion channels, and you configure the block through a request and
acknowledge register port on its own clock. This document gives everything that you can observe at
these ports and registers. The formats and the register map are tabled in the *Brenner-AMM matcher
specification*, which also explains how the block produces what is described here.

Ports
=====

``amm_top`` has these ports. ``P`` runs from 0 to 3 and ``C`` from 0 to 1.

==========================  =========  =====  ==========  ====================================================
Port                        Direction  Width  Clock       Use
==========================  =========  =====  ==========  ====================================================
``core_clk``                in         1                  Core clock, 800 MHz
``core_rst_n``              in         1      async       Core reset, active low
``reg_clk``                 in         1                  Register clock, 100 MHz, asynchronous to the core
``reg_rst_n``               in         1      async       Register-clock reset, active low
``ingressP_valid``          in         1      core_clk    Request offered
``ingressP_data``           in         128    core_clk    Request word
``ingressP_ready``          out        1      core_clk    Block takes the word
``dispatchP_valid``         out        1      core_clk    Dispatch offered
``dispatchP_data``          out        128    core_clk    Dispatch word
``dispatchP_ready``         in         1      core_clk    Handler pool takes the word
``completionC_valid``       in         1      core_clk    Completion offered
``completionC_data``        in         32     core_clk    Completion word
``completionC_ready``       out        1      core_clk    Block takes the word
``reg_req``                 in         1      reg_clk     Access request
``reg_write``               in         1      reg_clk     1 write, 0 read
``reg_addr``                in         16     reg_clk     Register number
``reg_wdata``               in         32     reg_clk     Write data
``reg_ack``                 out        1      reg_clk     Access acknowledge
``reg_rdata``               out        32     reg_clk     Read data, valid while ``reg_ack`` is high
``scan_en``                 in         1                  Scan shift enable, 0 in functional mode
``test_mode``               in         1                  1 in shift mode. Resets bypass their synchronizers
``scan_in``                 in         37                 Scan chain inputs
``scan_out``                out        37                 Scan chain outputs
==========================  =========  =====  ==========  ====================================================

Channels
--------

A channel transfers a word at each rising edge of ``core_clk`` at which its valid and ready are both
high.

* The block drives its readies from registers, so a ready does not depend on the valid of the same
  cycle. A ready can be low at any time to hold a sender back.
* The block takes a word only at a transfer, so you may change or withdraw an ingress or completion word
  that has not transferred.
* A dispatch valid does not depend on the ready of the same cycle. Once ``dispatchP_valid`` is high, the
  word stays on that channel, unchanged, until it transfers. Only a core reset withdraws it.
* The four dispatch channels are equivalent, and any dispatch can leave on any of them. The handler pool
  must treat them alike.

Register port
-------------

The register-port signals are synchronous to ``reg_clk``. An access is a four-phase handshake.

1. You raise ``reg_req`` with ``reg_write``, ``reg_addr`` and, for a write, ``reg_wdata`` valid, and hold
   them until ``reg_ack`` rises.
2. The block raises ``reg_ack``. For a read, ``reg_rdata`` is valid while ``reg_ack`` is high.
3. You lower ``reg_req``.
4. The block lowers ``reg_ack``. You start the next access only after ``reg_ack`` is low.

The acknowledge comes a few ``reg_clk`` cycles after the request, because the access crosses to the core
and back. While the core is ready and no reset acts, ``reg_ack`` rises within 5 ``reg_clk`` cycles of the
first ``reg_clk`` edge at which ``reg_req`` is high, at the rated clocks. It waits while the core is not
ready. A reset is the only event that lowers ``reg_ack`` while
``reg_req`` is still high (see `Resets`_).

Formats
=======

The request, dispatch, completion and region-entry formats are tabled in the specification, section
*Formats*. The rules below are the ones that verification needs.

Requests
--------

The top checks each request's header and drops it, without a dispatch, when any of these holds:

* the CRC-8 in bits 7:0 does not match bits 63:8 (polynomial 0x07, initial value 0, no reflection, no
  final inversion, bit 63 first),
* the opcode (bits 24:22) is 5, 6 or 7,
* the multi-segment flag (bit 21) differs from (count != 0), with the count in bits 20:13,
* a reserved bit (12:8) is set,
* a fence (3) or an atomic (2) has a count other than zero.

Each dropped request adds one to ERR_COUNT of its ingress port. The first one after a clear sets the
capture-valid bit and is held in ERR_HEADER_LO and ERR_HEADER_HI.

Dispatches
----------

Each request that passes the check is dispatched once. The dispatch word is the request with bits 12:0
replaced.

* Bits 12:8 hold the result code of the table below. When several checks fail, the lowest code wins.
* Bits 7:5 hold the epoch of the slice that handled the request.
* Bits 4:0 hold the tracker tag of an atomic dispatched with result 0, from 0 to ``ATOMIC_ENTRIES`` - 1
  (23 with the 24 entries built), and 0 in any other dispatch.

====  ======================  ======================================================================
Code  Name                    Condition, checked against the window's region entry
====  ======================  ======================================================================
0     Dispatched              All checks passed
1     Window not valid        Valid flag (bit 113) clear
2     Handler mismatch        Request handler ID differs from the entry's (bits 107:96)
3     Out of range            Not (base <= address and address + 8 x (count + 1) <= bound), with the
                              sum taken to 49 bits so that a carry fails
4     Opcode not permitted    The opcode's permission bit (108 put, 109 get, 110 atomic, 111 active
                              message) is clear
====  ======================  ======================================================================

A fence is checked for code 1 only. Requests go to slice ``window[2:0]`` (request bits 39:37), and a
window's entry lives in that slice at index ``window[10:3]``.

Completions
-----------

The handler pool returns one completion for each dispatch with result 0 whose opcode is a put (kind 0)
or an atomic (kind 1). Gets, fences, active messages and rejects get no completion. A completion copies
from its dispatch the window ID (dispatch bits 47:37 into completion bits 29:19), the tag (4:0 into 18:14)
and the epoch (7:5 into 13:11). Completions may return in any order and on either channel.

The block counts a completion in the IGNORED register of slice ``window[2:0]`` (completion bits 21:19),
and it has no other effect, when any of these holds:

* its epoch differs from that slice's current epoch,
* its kind is 2 or 3,
* it is a put completion and the window has no put outstanding,
* it is an atomic completion and its tag is not in use, or is in use by another window, or the window
  has no atomic outstanding.

A put or atomic is outstanding from its dispatch with result 0 until its completion is taken. A put
completion ends one outstanding put of its window, without naming which.

Register map
============

``reg_addr`` is a register number. The top's registers have ``reg_addr[15]`` = 0, and slice ``s``'s have
``reg_addr[15]`` = 1 and ``reg_addr[14:12]`` = ``s``, with the register in bits 5:0 and bits 11:6
ignored. The registers and their fields are tabled in the specification, section *Register map*.

* ID reads 0x414D_4D01.
* STATUS bit 0 is the core-ready flag. Because ``reg_ack`` stays low while the core is not ready, an
  access that completes always reads it as 1.
* ERR_COUNT_p counts dropped headers in bits 15:0 and stops at 0xFFFF. Bit 31 is the capture-valid bit.
  A write of any value clears both.
* ERR_HEADER_LO_p and ERR_HEADER_HI_p hold bits 31:0 and 63:32 of the first dropped header since the last
  clear. ERR_HEADER_LO_p and ERR_HEADER_HI_p read 0 while the capture-valid bit is clear.
* REGION_DATA0 to REGION_DATA3 hold the staging words, entry bits 31:0 to 127:96, and read back what was
  written or loaded.
* A write of REGION_CMD with bit 8 set writes the staging words to the entry of window ``wdata[7:0]``. A
  write with bit 8 clear loads that entry into the staging words. The command is done before the
  acknowledge. A read returns the last window number in bits 7:0.
* IGNORED counts ignored completions in 16 bits and stops at 0xFFFF. A write of any value clears it.
* PARKED reads the parked requests (0 to 128), and ATOMICS reads the atomics outstanding, each not counting
  reservations of operations in the pipeline. EPOCH holds the slice's epoch in bits 2:0.
* Unused bits and unmapped addresses read 0. Writes to them and to read-only registers are ignored.
* The staging words and REGION_CMD have no reset. They keep their contents across a core reset and are
  undefined after power-up.

Order and resources
===================

Per window
----------

For one window, the block keeps these rules at the ports.

* Dispatches with result 0 of one window that came from one ingress port leave in ingress order, at most
  one a cycle, on any channel.
* A fence leaves only when no put and no atomic of its window is outstanding.
* A put to a window whose entry has the ordered-put flag (bit 112) leaves only when no put of its window
  is outstanding.
* At most 255 puts of one window are outstanding. A further put waits and is not lost.

Per slice
---------

Two atomics to one 8-byte word (address bits 47:3) through windows of one slice are never outstanding
together. The tags of the atomics outstanding in one slice are all different. At most
``ATOMIC_ENTRIES`` atomics are outstanding in a slice, and a further atomic holds the slice's requests
behind it until a tracker entry is freed.

Each slice parks up to 128 requests. When its park store or its tracker is full, its input stops, and
an ingress port whose four-entry queue then fills lowers its ready. Completions continue to be taken,
and no request is lost.

Liveness
--------

Every request that passes the header check is dispatched once, provided that a completion is returned for
each put and atomic. A request that waits for a completion that never comes stays parked, with the
requests queued behind it in its window.

Where requests meet
-------------------

====================================================  =======================================================
Case                                                  Outcome
====================================================  =======================================================
One window from four ports                            The order between ports is free and is set by the
                                                      crossbar. From each port the order is kept, and the
                                                      window's rules apply in the order in which the slice
                                                      receives the requests
Different windows                                     No order
One address through windows of two slices             No order, and atomics to one word are not serialized
One address through two windows of one slice          Atomics to one word are serialized. Other opcodes
                                                      have no order
Two atomics to one word through one slice             The later one leaves only after the completion of the
                                                      earlier one has been taken. Which is first is free
                                                      unless both come from one port to one window
A completion racing a release of its window           Either may act first, with the same outcome. The
                                                      release reads the window state after any completion
                                                      that issued before it, and a completion that issues
                                                      after the release asks for a new release if the head
                                                      is still held. A parked request that the completion
                                                      frees is dispatched once, and no release is lost
A configuration write racing a lookup                 A request taken at ingress after ``reg_ack`` rose for
                                                      the REGION_CMD write sees the new entry. One taken
                                                      earlier may see either entry. A parked request is
                                                      matched against the entry current at its release
A reject and parked requests of its window            A request that fails its match leaves at once, and can
                                                      overtake earlier requests of its window that are parked
A parked request whose entry no longer matches        It leaves as a reject, with its code, in its place in
                                                      the queue, and the next parked request follows
Two completions for one slice in one cycle            Both act, in a free order
A clear of ERR_COUNT_p or IGNORED racing the events   The clear acts at one instant between the rise of
that it counts                                        ``reg_req`` and the rise of ``reg_ack``. Events before
                                                      it are cleared, events after it are counted, and the
                                                      first drop after it is captured
Stale completions                                     Counted in IGNORED, no other effect
====================================================  =======================================================

Resets
======

Each reset passes a two-stage synchronizer before it reaches the logic of its clock domain. In shift
mode (``test_mode`` = 1) the pins act directly. No port accepts a transfer while the logic behind it is
in reset, and these bounds hold at the ports.

Edges are counted from the first edge of the pin's own clock at which the reset pin is low.

* The ingress and completion readies and the dispatch valids are low after the fourth ``core_clk`` edge
  after ``core_rst_n`` falls, the edge at which the logic behind them enters reset, so the last transfer
  can take place at that edge. A request taken up to that edge is discarded by the reset, and a dispatch
  that transfers up to that edge is an ordinary dispatch of the old epoch.
* ``reg_ack`` is low after the third ``reg_clk`` edge after ``reg_rst_n`` falls, until the reset ends.
  After ``core_rst_n`` falls, ``reg_ack`` is low within four ``reg_clk`` cycles.

A word that the block took before its logic entered reset is discarded.

Core reset alone
----------------

* All requests in the block, parked or in flight, are discarded without a dispatch, and the outstanding
  puts and atomics are forgotten. A dispatch offered but not taken is withdrawn.
* The region entries are cleared, so each window reads as not valid until you write it again.
  ERR_COUNT_p and IGNORED are cleared, and PARKED and ATOMICS read 0.
* Each slice's epoch advances by one.
* After the reset the slices clear their tables for at least 256 cycles. The ingress readies, the
  completion readies and ``reg_ack`` stay low until all eight slices are done and the core-ready flag is
  set. A transfer can take place in the first cycle in which a ready is high.
* Counted from the first ``core_clk`` edge at which ``core_rst_n`` is high, the readies rise at the 263rd
  edge, or at the 264th when the synchronizer misses the first. For a request that is held high,
  ``reg_ack`` rises at most 380 ns after ``core_rst_n`` rises (38 ``reg_clk`` cycles at the rated clocks).
* A register access in flight loses its acknowledge until the core is ready. If ``reg_req`` is still
  high then, the access is made again and acknowledged. A repeated write of ERR_COUNT_p or IGNORED clears
  it again, and other repeated writes have no further effect.

Register-clock reset alone
--------------------------

* ``reg_ack`` is low during the reset, and an access in flight is abandoned. A write that the core had
  already taken is made, so an abandoned write is made once or not at all.
* The configuration and the registers keep their contents. Core traffic is not affected.
* If ``reg_req`` is high when the reset ends, the block takes it as a new access.

Both resets
-----------

The two resets may be applied alone or together, at any time and in any order, and each has the effect
above.

================  ==========================  ==========================================================
Reset             Minimum length at the pin   Covers
================  ==========================  ==========================================================
``core_rst_n``    8 ``core_clk`` cycles       Synchronizer, reset distribution to the slices and the
                                              longest credit loop
``reg_rst_n``     4 ``reg_clk`` cycles        Synchronizer, and the core seeing the request fall and
                                              dropping its acknowledge
================  ==========================  ==========================================================

The derivations are in the specification, section *Minimum lengths*.

Every register takes its reset at a clock edge, behind the reset's synchronizer, so after power-up the
outputs are undefined until the reset has been held for its minimum length. You must hold both resets at
power-up for at least those lengths, and ignore ``dispatchP_valid`` and the readies until then.

Epoch
-----

The epoch is a 3-bit count of core resets in each slice, with an arbitrary value at power-up. It can
differ between slices, so you take it from the dispatch, or from the slice's EPOCH register. A
completion from before a core reset carries an old epoch and is ignored. After eight resets the count
repeats, so no completion may stay outstanding across eight core resets.

Slice ports
===========

``amm_slice`` is hardened once and placed eight times. Its ports are seen only inside the block, and
every input and output is registered right at the slice's port.

=====================  =========  =====  ==============================================================
Port                   Direction  Width  Use
=====================  =========  =====  ==============================================================
``core_clk``           in         1      Core clock
``core_rst_n``         in         1      Synchronous reset from the top, active low, low for at least
                                         7 cycles
``req_valid``          in         1      Request word offered, with one credit spent
``req_data``           in         128    Request word
``req_credit``         out        1      One pulse for each request that leaves the request FIFO
``cpl_valid``          in         1      Completion offered, with one credit spent
``cpl_data``           in         32     Completion word
``cpl_credit``         out        1      One pulse for each completion that leaves the completion FIFO
``dsp_valid``          out        1      Dispatch word offered, with one credit spent
``dsp_data``           out        128    Dispatch word
``dsp_credit``         in         1      One pulse for each word that leaves the top's landing buffer
``cfg_valid``          in         1      Configuration access offered
``cfg_write``          in         1      1 write, 0 read
``cfg_addr``           in         6      Slice register number
``cfg_wdata``          in         32     Write data
``cfg_done``           out        1      Access done, with ``cfg_rdata`` valid in the same cycle
``cfg_rdata``          out        32     Read data
``init_done``          out        1      High from the end of clearing until the next reset
``scan_en``            in         1      Scan shift enable
``scan_in``            in         4      Scan chain inputs
``scan_out``           out        4      Scan chain outputs
=====================  =========  =====  ==============================================================

After a reset the top holds 6 request credits and 2 completion credits for each slice, and each slice
holds 4 dispatch credits. A word is sent only with a credit in hand. The top makes one configuration
access at a time.
