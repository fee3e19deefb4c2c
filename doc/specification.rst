==================================
Brenner-AMM matcher specification
==================================

Design
======

The matcher is the active-message dispatch unit of the PGAS network chip. It takes requests from the
chip's four fabric ports, checks each header, and sends each request by its window ID to one of eight
identical slices. A slice looks the window up in its region table, applies the window's order rules,
serializes conflicting atomics and parks what must wait. Dispatches return through the top to four
dispatch channels, which lead to one pool of handler engines. The engines return a completion for each
put and each atomic, and the completions release the requests that were parked behind them.

The block is built in two levels. ``amm_slice`` is hardened once and placed eight times as
``u_slice0`` to ``u_slice7``. ``amm_top`` holds the ports, the request and dispatch crossbars, the
completion ports, the register port and the spine that joins them to the slices. The core runs on
``core_clk`` at 800 MHz, and the register port on ``reg_clk`` at 100 MHz, asynchronous to the core.
The block sustains four requests per cycle (3.2 G requests/s), and a request that is not parked
leaves 10 core cycles after it enters, against 12 allowed.

The ports, the handshakes and the outcomes that you can observe at them are specified in the
companion document *Brenner-AMM ports and registers*. This document describes how the block produces
them and how it is built.

Each slice holds four memories, all clocked by ``core_clk``.

===================  ============================  =======================================================
Store                Macro                         Organization
===================  ============================  =======================================================
Region table         one ``fakeram_256x128``       256 windows of 128 bits, single port
Window state         one ``fakeregfile_128x64``    256 windows of 32 bits, two windows a row, masked write
Parked descriptors   two ``fakeregfile_128x64``    128 slots of 128 bits, one half in each
===================  ============================  =======================================================

A read of a register-file row that is written in the same cycle returns the old row. Read data of any
memory is valid only in the cycle after a read, so it is used then or captured.

Formats
=======

Bit 0 of a 128-bit word is bit 0 of the header segment, and bits 127:64 are the second segment.

Request
-------

==============  ========  ===================================================================
Field           Bits      Notes
==============  ========  ===================================================================
Source node     63:48
Window ID       47:37     2048 windows. Bits 39:37 select the slice, bits 47:40 the window in it
Handler ID      36:25
Opcode          24:22     0 put, 1 get, 2 atomic, 3 fence, 4 active message, 5 to 7 illegal
Multi-segment   21        Set when the count is not zero
Count           20:13     Additional payload segments. Payload length is 8 x (count + 1) bytes
Reserved        12:8      Zero
Header check    7:0       CRC-8 over bits 63:8
Target address  127:80    Byte address, 48 bits
Payload handle  79:64
==============  ========  ===================================================================

The segment layout follows the subpacket header of the NAGUA readout protocol (*The NAGUA protocol
(v.1): payload*), with its source ID, multi-segment flag, count of additional segments and 48-bit
payload, widened for a fabric of 65,536 nodes. An atomic acts on the aligned 8-byte word that holds its
address, so its count is zero.

Dispatch
--------

A dispatch word is the request word with bits 12:0 replaced.

=============  ======  ================================================================
Field          Bits    Notes
=============  ======  ================================================================
Request        127:13  Unchanged
Result code    12:8    See `Matching and result codes`_
Epoch          7:5     The slice's reset epoch when the word was dispatched
Tracker tag    4:0     Tracker entry of an atomic dispatched with result 0, otherwise 0
=============  ======  ================================================================

Completion
----------

=========  ======  ==============================================================================
Field      Bits    Notes
=========  ======  ==============================================================================
Kind       31:30   0 put done, 1 atomic done, 2 and 3 illegal
Window ID  29:19   The full 11-bit window ID of the dispatch. Bits 21:19 select the slice
Tag        18:14   Dispatch bits 4:0
Epoch      13:11   Dispatch bits 7:5
Unused     10:0    Ignored
=========  ======  ==============================================================================

Region entry
------------

=================  ========  ==============================================================
Field              Bits      Notes
=================  ========  ==============================================================
Base               47:0      First byte address of the window
Bound              95:48     Exclusive
Handler ID         107:96
Permitted opcodes  111:108   108 put, 109 get, 110 atomic, 111 active message
Ordered puts       112       Puts of the window are dispatched one at a time
Valid              113
Unused             127:114   Stored and read back, no effect
=================  ========  ==============================================================

Window state
------------

The window state is 32 bits. It holds the park queue's head and tail slots (7 bits each), a queue-valid
flag, the put count (8 bits), the atomic count (5 bits), a copy of the atomic-wait flag and 3 spare bits.
The atomic-wait flags that the slice acts on are kept in a 256-bit flip-flop vector.

Header check and CRC
====================

The header check is a CRC-8 with polynomial x^8 + x^2 + x + 1 (0x07), initial value 0, no reflection
and no final inversion. It runs over header bits 63 down to 8, most significant bit first::

    crc = 0
    for i = 63 downto 8:
        feedback = crc[7] ^ header[i]
        crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00)

This is the CRC-8/SMBUS of the seven bytes header[63:56], header[55:48], down to header[15:8], taken
in that order. Its standard check value over the ASCII string "123456789" is 0xF4.

As a worked example, take a put from node 0x0042 to window 0x2A5 (slice 5, window 0x54 in it) with
handler 0x123 and three additional segments. Header bits 63:8 are 0x00_4254_A246_2060, which are the
bytes 0x00, 0x42, 0x54, 0xA2, 0x46, 0x20 and 0x60. The CRC is 0xF0, so the whole header segment is
0x0042_54A2_4620_60F0. Header bits 63:8 all zero give a CRC of 0x00.

The top drops a request and counts it against its ingress port when any of these holds:

* the CRC does not match bits 7:0,
* the opcode is 5, 6 or 7,
* the multi-segment flag differs from (count != 0),
* a reserved bit (12:8) is set,
* a fence or an atomic has a count other than zero.

The first failing header since the counter was cleared is captured for each port. A dropped request
is not dispatched.

Steering
========

A request that passes the check goes to slice ``window[2:0]`` (header bits 39:37), where bits 10:3 of
the window ID (header bits 47:40) select one of the slice's 256 windows. A completion goes to slice
``window[2:0]`` of its window field (completion bits 21:19).

Matching and result codes
=========================

A slice matches a request against the region entry of its window. A fence matches when the entry is
valid. Any other request is checked in the order of the table below, and the first check that fails
gives the result code.

====  ======================  ======================================================================
Code  Name                    Condition
====  ======================  ======================================================================
0     Dispatched              All checks passed
1     Window not valid        Valid flag clear
2     Handler mismatch        Request handler ID differs from the entry's
3     Out of range            Not (base <= address and address + 8 x (count + 1) <= bound)
4     Opcode not permitted    The opcode's permission bit is clear
====  ======================  ======================================================================

The sum address + 8 x (count + 1) is taken to 49 bits, and a carry fails the range check. For example,
with base 0xFFFF_FFFF_0000 and bound 0xFFFF_FFFF_FFF8, a put at 0xFFFF_FFFF_FFF0 passes with count 0
(sum 0xFFFF_FFFF_FFF8), and fails with count 1 (sum 0x1_0000_0000_0000) and with count 255
(sum 0x1_0000_0000_07F0, which a 48-bit sum would wrap to 0x7F0 and pass).

A request that does not match is returned at once as a reject dispatch with its result code. It is not
parked, it does not change the window's state, and it can overtake parked requests of its window.

Order rules
===========

A matched request is held against its window's state by the rules below, applied in this order.

1. A request to a window whose park queue is not empty is parked at its tail.
2. A fence is dispatched when the window has no put and no atomic outstanding. Otherwise it is parked.
3. A put to a window with the ordered-put flag is dispatched when the window has no put outstanding.
   Otherwise it is parked. A put to any other window is dispatched.
4. An atomic is dispatched when no earlier atomic of the slice that has been dispatched and not yet
   completed holds the same 8-byte word (address bits 47:3). Otherwise it is parked. The compare covers
   all windows of the slice, and includes an atomic dispatched one cycle earlier (see `Older atomics`_).
5. Gets and active messages are dispatched.
6. A dispatch that would overflow a counter (put count 255, atomic count 31) parks the request instead.

A dispatched put adds one to its window's put count. A dispatched atomic keeps the tracker entry that it
reserved at issue, holding its window, its word address and a valid bit, and adds one to the window's
atomic count. The entry's number is the dispatch's tag. An atomic that is parked by rule 4 at the head
of its window sets the window's atomic-wait flag. The flag is cleared when an atomic completion wakes
the window, and when the head leaves the window by a dispatch or a reject. Note that the tracker holds at
most 24 entries, so an atomic count never reaches 31 in practice and rule 6 acts on puts.

Completions
===========

A completion issues in P0 in the order given under `Issue order`_. It is counted in the slice's IGNORED
register, and has no other effect, when any of these holds:

* its epoch differs from the slice's current epoch,
* its kind is 2 or 3,
* it is a put completion and the window's put count is zero,
* it is an atomic completion and the tag's entry is not valid, or holds another window, or the window's
  atomic count is zero.

Otherwise a put completion subtracts one from the window's put count, and an atomic completion subtracts
one from the atomic count and frees the tracker entry. Either asks for a release of the window's head if
its queue is not empty. An atomic completion also wakes every window whose atomic-wait flag is set (see
`Release engine`_).

Releases
========

A release names a window and the slot that it read as that window's head. It issues in P0 like a
request, with its descriptor already read from the two descriptor register files and its region entry
read by window. It is matched again against the current region entry, so a configuration change made
while a request was parked takes effect at its release. In P2 the release skips rule 1 and applies the
match result and rules 2 to 6.

* When the request matches and a rule lets it go, the head is removed and the request is dispatched
  with result 0.
* When the request no longer matches, the head is removed and a reject dispatch (result 1 to 4) is
  returned.
* When a rule still holds the request, the head stays in place. Rule 4 then sets the atomic-wait flag.

A release always finds its slot at the head of a valid queue. At most one release of a window is queued
or in flight, only releases remove heads, and a park never makes a new head while the queue is not
empty. The RTL therefore has no logic for a release whose slot has gone, and an assertion checks that
none occurs.

A release that removes a head and leaves the queue not empty asks for a release of the new head, whose
slot comes from the link array. Releases therefore chain through heads that have no completion of their
own, such as gets, active messages, fences and rejects.

Release engine
--------------

Every ask for a release comes from an operation leaving P2, for that operation's own window.

* An accepted completion or a probe asks for the head slot when the window's queue is valid.
* A release that removed its head while the queue stays valid asks for the old head's link.

An ask is dropped when a release of the same window waits in the release queue or is between P0 and P2,
because that release reads the window state after the asking operation and so acts for it. Any other
ask enters a 2-entry release queue. When the queue is full, the window's bit in a 256-bit probe vector is
set one cycle later, which keeps the vector off the issue path.

A wake also goes through the probe vector. An atomic completion moves every atomic-wait flag into the
probe vector and clears the flags. A head that leaves its window, by a dispatch or a reject, clears
that window's flag.

A scanner looks at one group of 16 windows a cycle and loads the lowest window of the group whose bit
is set into the probe register. A probe takes an issue slot and reads only the window state. In P2 it
asks for a release of the head, as a completion does.

The descriptor register files are read in every cycle for the entry that will head the release queue in
the next cycle, so a release issues with its descriptor in hand, like a request. A request writes its
descriptor into its reserved slot in P1, before any release of that slot can be asked for.

A release issues in P0, removes its head in P2 and asks in P3, and the release of the new head issues
in the next cycle. Heads that have no completion of their own therefore leave at one every 4 cycles.

Park slots and tracker entries
==============================

The park store holds 128 slots, with a free list of 128 bits and a 128 x 7 link array in flip-flops.
Every request reserves a slot in P0, because its match result is not known at issue, and P3 frees the
slot again unless the request parks. A park writes its predecessor's link in P2, together with the
window's tail.

The tracker has ``ATOMIC_ENTRIES`` entries (8 to 24 accepted, 24 built), and tags run from 0 to
``ATOMIC_ENTRIES`` - 1. An atomic reserves an entry in P0, whether it is a request or the release of a
parked atomic, since the release's prefetched descriptor gives its opcode at issue. The entry is set in
P3 when the atomic is dispatched and returned otherwise.

An operation issues only when the resources that it may need are free.

* A release and a request each need an entry of the 4-entry output FIFO, reserved in P0 and returned
  when the word leaves or P3 cancels it.
* A request also needs a free park slot. When none is left, new requests are held in the request FIFO.
* An atomic request also needs a free tracker entry. It waits at the head of the request FIFO and holds
  the requests behind it.
* A release whose head is an atomic issues without a free tracker entry, and then leaves the atomic at
  the head with the atomic-wait flag set.

Completions and probes need none of these, so a full park store or a full tracker never holds them, and
the store always drains.

Configuration accesses
======================

A configuration access takes the slice's P0 issue slot, since it uses the region table's single port,
and it goes ahead of every other operation. Nothing issues before ``init_done`` rises, configuration
accesses included. A region write is made before its acknowledge, and any request or release that issues
after it sees the new entry.

The top makes one configuration access at a time. An access starts at the rising edge of ``cfg_valid``,
which the top drives as a one-cycle pulse. The slice answers 4 cycles after ``cfg_valid`` at its port
with a one-cycle pulse on ``cfg_done``, and ``cfg_rdata`` is valid in that cycle.

Resets and initialization
=========================

Each reset port enters its domain through ``amm_reset_sync``, a two-stage synchronizer. Every flip-flop
has a synchronous reset or none, and only control state is reset.

Core reset
----------

A core reset discards all requests, parked descriptors and tracker entries in the block, and all words
in flight in the crossbars. After it, each slice writes zero to all 256 rows of its region table and all
128 rows of its window state, which takes 256 cycles, and frees all park slots and tracker entries. It
then raises ``init_done``. A core-ready flag, cleared by reset, is set when all eight slices are done.
The ingress readies, the completion readies and ``reg_ack`` are low while the flag is clear, and no slice
issues work before it is set. The core logic takes its reset from a register after the synchronizer,
and so do the registers that drive the ingress and completion readies and gate the dispatch valids. A
ready or valid is therefore low from the edge at which the logic behind it enters reset, so that no port
accepts a transfer into logic in reset, and the path from the synchronizer across the die ends at a
register beside the port. ``reg_ack`` is gated by the output of the ``reg_clk`` reset synchronizer
in the same way. Neither is gated by a reset pin directly, because a raw reset may reach only its
synchronizer.

Because the region table is cleared, you must write the region entries again after a core reset.

A core reset during a register access drops ``reg_ack`` (or keeps it low) until the core is ready. If
``reg_req`` is still high then, the access is made again and acknowledged. A repeated write is harmless
for all registers except the clears of ERR_COUNT and IGNORED, which clear again.

Register-clock reset
--------------------

A reset of ``reg_clk`` alone abandons a register access in flight and leaves the configuration as it
is. ``reg_ack`` is low during the reset. An access that the core had already taken is finished there,
and its acknowledge is dropped, so an abandoned write is made once or not at all.

The registers that carry an access across the clocks (address, write flag and write data on the
``reg_clk`` side, read data on the core side) have no reset. The ``reg_clk`` side loads them only while
its request and the synchronized acknowledge are both low, and the core side loads read data when it
takes the access. The core takes an access in the first cycle in which it sees the synchronized request
high, with its own acknowledge low and the core-ready flag set.

Minimum lengths
---------------

Either reset may be applied alone or with the other, at any time and in any order. Each must be held
for its minimum length, measured at the pin.

``core_rst_n`` must be low for at least 8 ``core_clk`` cycles.

* The pin is asynchronous, so its first cycle can be lost in the synchronizer (1 cycle).
* The synchronized reset reaches a slice's logic through at most two further registers, so a slice
  enters and leaves reset up to two cycles after the top (2 cycles).
* Credits and words already on a credit loop when one end enters reset must arrive while the other end
  is still in reset. The longest loop round trip is 4 cycles (see `Credit loops`_).

This gives 1 + 2 + 4 = 7 cycles, and 8 are specified. The register side must also see the core-ready
flag fall before the core takes a new access. The flag stays clear for the 256 clearing cycles
(320 ns, or 32 ``reg_clk`` cycles), which covers the two-stage synchronizer on the ``reg_clk`` side
with a wide margin, so this does not set the length.

``reg_rst_n`` must be low for at least 4 ``reg_clk`` cycles.

* The pin is asynchronous, so its first cycle can be lost (1 cycle).
* The ``reg_clk`` side's request register falls in the first cycle of reset (1 cycle).
* The core must then see the request fall through its two-stage synchronizer (at most 3 core cycles),
  finish or cancel the access (at most 12 core cycles for a slice access) and drop its acknowledge. This
  takes at most 15 core cycles, or 18.75 ns, which fits in 2 ``reg_clk`` cycles.

The ``reg_clk`` side thus leaves reset with the core's acknowledge already low, and its synchronizer
cannot present an acknowledge from before the reset.

Epoch
-----

Each slice keeps a 3-bit epoch counter with no reset. It counts once per core reset, in the first cycle
in which the slice sees its reset low, which a flip-flop holding the previous reset level detects. Each
dispatch carries the epoch, and a completion with any other epoch is ignored. The epoch starts at an
arbitrary value at power-up, and the eight slices' epochs may differ from one another. A completion whose
dispatch was made eight core resets earlier would carry the current epoch again, so no completion may
stay outstanding across eight core resets.

Register map
============

``reg_addr`` is a register number, with one address for each 32-bit register. Bit 15 selects the top
(0) or a slice (1).

Top registers
-------------

======================  =============  ======  ====================================================
Address                 Name           Access  Content
======================  =============  ======  ====================================================
0x0000                  ID             RO      0x414D_4D01
0x0001                  STATUS         RO      Bit 0 core ready
0x0010 + p (p = 0..3)   ERR_COUNT_p    RW      Bits 15:0 dropped headers, saturating. Bit 31
                                               capture valid. A write of any value clears both
0x0020 + 2p             ERR_HEADER_LO  RO      Bits 31:0 of the first failing header since the
                                               last clear
0x0021 + 2p             ERR_HEADER_HI  RO      Bits 63:32 of that header
======================  =============  ======  ====================================================

Other top addresses read 0, and writes to them and to read-only registers are ignored. A core reset
clears ERR_COUNT_p. ERR_HEADER_LO and ERR_HEADER_HI have no reset. ERR_HEADER_LO_p and ERR_HEADER_HI_p
read 0 while the capture-valid bit is clear.

Slice registers
---------------

Slice ``s`` is reached with ``reg_addr[15]`` = 1 and ``reg_addr[14:12]`` = ``s``. ``reg_addr[5:0]``
selects the register, and bits 11:6 are ignored, so slice 3's REGION_CMD is at 0xB004. The top passes
``reg_addr[5:0]`` to the slice as ``cfg_addr``.

========  ==============  ======  ===============================================================
Register  Name            Access  Content
========  ==============  ======  ===============================================================
0x00      REGION_DATA0    RW      Staging word, entry bits 31:0
0x01      REGION_DATA1    RW      Entry bits 63:32
0x02      REGION_DATA2    RW      Entry bits 95:64
0x03      REGION_DATA3    RW      Entry bits 127:96
0x04      REGION_CMD      RW      Write: bits 7:0 window in the slice. Bit 8 set writes the
                                  staging words to the entry, bit 8 clear reads the entry into
                                  them. The command is done before the acknowledge. Read: the
                                  last window in bits 7:0
0x05      IGNORED         RW      Ignored completions, 16 bits, saturating. A write clears it
0x06      PARKED          RO      Parked requests, 0 to 128, not counting reservations of
                                  operations in the pipeline
0x07      ATOMICS         RO      Atomics outstanding, not counting reservations of operations
                                  in the pipeline
0x08      EPOCH           RO      Current epoch in bits 2:0
========  ==============  ======  ===============================================================

Other slice registers read 0. A core reset clears IGNORED, PARKED and ATOMICS. The staging words and
REGION_CMD have no reset.

To write a region entry, you write the four staging words and then REGION_CMD with bit 8 set and the
window number. To read one, you write REGION_CMD with bit 8 clear and then read the staging words.

Slice
=====

=======================  ==================================================  ==========================================
Unit                     Job                                                 Contents
=======================  ==================================================  ==========================================
``amm_slice_input``      Port registers, request and completion FIFOs,       Head register and 5-entry request FIFO,
                         issue arbiter, credits to the top                   2-entry completion FIFO
``amm_region_table``     Clearing, lookup and configuration access           ``amm_ram_256x128``
``amm_region_match``     Handler, permission and range checks                Two log-depth compare trees
``amm_window_state``     The window-state loop                               ``amm_regfile_128x64``, masked writes,
                                                                             forward register
``amm_atomic_tracker``   In-flight atomics, word compare, tags               ``ATOMIC_ENTRIES`` x (45-bit word
                                                                             address, window, busy, valid)
``amm_park_queue``       Descriptor store, free list, links, PARKED count    Two ``amm_regfile_128x64``, 128 x 7
                                                                             link array, 128-bit free list
``amm_release_engine``   Release queue, atomic-wait flags, probes            2-entry release queue, two 256-bit
                                                                             vectors, probe scanner
``amm_slice_output``     Dispatch format, output FIFO with credits           4 entries
``amm_slice_regs``       Reset port register, epoch, clearing counter,
                         configuration access and counters
=======================  ==================================================  ==========================================

Each input and output of the slice is registered right at its port, so the slice's timing model is
simple and the spine has a whole cycle each way. The oldest request waits in a head register and the
later ones in the FIFO, so P0 never sees the FIFO's read multiplexer. When both are empty, the port
register issues directly.

The range check has no adder. Base <= address is one compare tree, and the bound check is the sign of
bound - address - length taken in 50 bits, which fails on the carry that a 49-bit sum would give.

Pipeline
--------

The slice issues one operation each cycle: a configuration access, a completion, a release, a probe or a
request.

=====  =================================================================================================
Stage  Work
=====  =================================================================================================
P0     Issue. Region table read by the operation's window. Park slot, tracker entry and output FIFO
       entry reserved. Tracker compare in three 15-bit chunks, registered
P1     Region entry arrives, match and result code. Compare chunks combined into a hit vector.
       Completion tag check (entry valid and holding the window). Window-state read. Link read, with the
       bypass from the P2 link write. Descriptor written into the reserved slot (every request)
P2     Window-state loop: read data or the forwarded write of the cycle before, rules 1 to 6, masked
       write back, link write. Tracker hit. Dispatch word written into the next output FIFO entry.
       Decisions registered for P3
P3     Output FIFO entry committed or cancelled. Slot frees, PARKED count, tracker entry set or
       returned, release asks, atomic-wait flags, wakes and the IGNORED count
=====  =================================================================================================

The descriptor and the dispatch word are written before their outcome is known, into a slot and a FIFO
entry that were reserved at issue, so P3 only commits or cancels them. A dispatch leaves the output FIFO
only with a landing credit.

The bypasses are these four, and there are no others:

* the window state written in P2 in the cycle before, to the P2 read, because the register file returns
  the old row for a row written in the same cycle (the forward compares the window, not the row, since
  two windows share a row),
* the link written by a park in P2, to the link read of a release in P1,
* the tracker entry set in P3 by a dispatched atomic, to the hit of a younger atomic in P2,
* the tracker entries freed by a completion in P2, which a younger atomic in P2 no longer counts.

Older atomics
-------------

An atomic's tracker entry holds its word address from the cycle after issue, so the compare of a
younger atomic sees every older one. An older atomic counts only once it has taken its entry, which it
does when it is dispatched. In P2 a younger atomic counts the entries that are valid and the entry that
the atomic one stage ahead sets in P3. An older atomic that is parked, held or rejected never counts.

An atomic held by rule 4 therefore always waits for an entry that a completion will free, so setting its
window's atomic-wait flag is safe. A completion that frees the entry wakes the window.

Issue order
-----------

Each cycle the slice issues the first operation of this list that is ready.

=====  ====================  ==================================================================
Order  Operation             Condition
=====  ====================  ==================================================================
1      Configuration access  Pending
2      Completion            Waited 2 cycles at the head of the completion FIFO, or the slice
                             holds two completions, the most that its credits allow
3      Release               At the head of the release queue
4      Probe                 Waited 3 cycles in the probe register
5      Request               At the head of the request FIFO
6      Completion            Any other
7      Probe                 Any other
=====  ====================  ==================================================================

When completions went first, the workload run measured 13 cycles of latency against the 12 allowed,
because each completion took the issue slot of a request. With this order every request of the workload
run took 10 cycles. A completion still waits for at most two open slots, and goes first at once when
the slice holds two completions. A completion ready can still fall for a cycle when completions for one
slice bunch. A probe that has waited 3 cycles goes ahead of requests, so that a steady stream of requests
cannot hold back the wake of a parked atomic.

P2 loop budget
--------------

The P2 loop is the critical path of the block and must close in one cycle at the slow corner with the
long-life derates. The budget below rests on the typical-only model of the register file, so it is an
estimate.

============================================================  =========
Item                                                          ps
============================================================  =========
Period                                                        1,250
Setup uncertainty                                             -38
Register file clock to output, 218 ps plus 10%                -240
Setup of the register file's write pins                       -50
Left for logic and wire, derated                              922
Logic and wire before the late derates, 922 / 1.11            about 830
============================================================  =========

The register file's 218 ps read carries the 10% derate of a view that has only a typical corner. The
logic carries the 5% OCV and 6% aging late derates, 1.11 together. A flip-flop endpoint of the loop has
a setup of 15 to 35 ps at the slow corner, so the register file's write is the tighter end. If the aging
derate were applied to the macro as well, its read would take 253 ps and the budget would fall by
13 ps. Any skew between the register file's clock pin and the loop's flip-flops also comes out of this
figure, so the register files hang on the register clock tree rather than on a tree of their own.

Protocol models
===============

The order rules were model-checked in Murphi before the RTL was written (``make model``), with one
model of the slice's messages and one of its pipeline, cycle by cycle, at the smallest sizes at which
requests collide. The models' sizes, results and omissions are described with them, under the title
*Order-protocol models*. The table below gives what they found and how the RTL answers each finding.

=================================================================  ==================================================
Finding                                                            RTL
=================================================================  ==================================================
An atomic that waits only for an older atomic in the pipeline      An older atomic counts only once it holds its
deadlocks when that atomic never takes an entry. In the first      tracker entry (see `Older atomics`_), so the
case the older atomic is rejected by its match. In the second      atomic-wait flag is always cleared by a
it parks behind its window's head, while the head's release        completion. The retry that the model needed is
sees it and holds the head with no atomic outstanding              not used. The order run covers both cases
A head that leaves must clear its window's atomic-wait flag,       A dispatch or reject of a head clears the flag
or the flag stays set on a queue whose head is no longer an
atomic
The release of an atomic must reserve a tracker entry before a     The release's descriptor is prefetched, so the
younger atomic request counts the free entries                     release reserves its entry in P0 like a request
Every request must reserve a park slot, since its match result     Every request reserves a slot in P0, and P3 frees
is not known at issue                                              it unless the request parks
An ask for a release while a release of the window is in flight    Such an ask is dropped (see `Release engine`_)
needs no pending mark, since that release reads the state later
The window-state forward must compare the window, not the          The forward compares the 8-bit window
register-file row
A release never finds its slot gone from the head                  The check is an assertion, with no logic behind it
=================================================================  ==================================================

The models issue in the order configuration, completion, release, request, which is not the RTL's. A
copy of the pipeline model in which every cycle may pick any order of completion, release or probe, and
request found no error, with 315,801 states for two park slots and 189,284 states for one. Each choice
that the RTL's order makes in a cycle is one that this copy allows. The models were not rerun with the
RTL's older-atomic compare, which the testbench's order run covers instead.

Top
===

=========================  ========================================================================
Unit                       Job
=========================  ========================================================================
``amm_ingress_port`` (4)   Port register, header check, slice select, a 4-entry queue from which any
                           entry can leave (oldest first for each slice), error counter and capture
``amm_request_xbar``       Port-to-slice matching each cycle with rotating priority, request credits,
                           spine registers
``amm_dispatch_xbar``      4-entry landing buffer per slice, up to four heads a cycle to the dispatch
                           output registers with rotating priority
``amm_completion_port``    Port register and a 4-entry queue from which any entry can leave (oldest
                           first for each slice), two ports
``amm_completion_xbar``    Steering by window, completion credits for each slice, alternating
                           priority when both ports want one slice, spine registers
``amm_reg_port``           ``reg_clk`` side of the handshake, synchronizers, core-side registers,
                           configuration bus to the slices
Wrappers                   ``amm_sync``, ``amm_reset_sync``, ``amm_clock_gate`` and the memory wrappers
=========================  ========================================================================

The request crossbar sends at most one request to each slice and takes at most one from each port in a
cycle. Because a port can send any queued request whose slice is free, heads to one slice do not block
the rest.

The four dispatch channels are equivalent, and a dispatch can leave on any of them. To keep each
window's order when one channel stalls, a slice's next head is loaded into an output register only when
that slice's previous word has transferred or transfers in the same cycle. A word that waits on a
stalled channel therefore holds back only the later words of its slice. A slice whose word has waited a
cycle on a stalled channel is left out of the choice of heads until that word transfers, so the ready
channels carry the other slices' words. Because the stall is taken from the cycle before, the slice can
still be given a ready channel in the first two cycles of a stall, which then carries nothing, and its next
head loads one cycle late after the stall ends.

Credit loops
------------

Each loop is counted from the cycle in which a credit is spent to the first cycle in which it can be
spent again, with the receiving store emptied at once. A loop carries one word a cycle only when it has
at least as many credits as cycles. The round trips below are those of the RTL.

=====================  =======  ==========  ===========================================================
Loop                   Credits  Round trip  Registers passed
=====================  =======  ==========  ===========================================================
Request, top to slice  6        4 cycles    Spine register, slice input register, FIFO issue with the
                                            credit register, credit register in the top
Landing, slice to top  4        4 cycles    Slice output register, landing buffer, output register
                                            with the credit register, slice input register
Completion to slice    2        4 cycles    Spine register, slice input register, FIFO issue with the
                                            credit register, credit register in the top
=====================  =======  ==========  ===========================================================

The request loop has two credits of margin. The landing loop has none, so any register added to it needs
a fifth landing entry. In the landing loop the slice takes two cycles (its output register and the input
register of the returned credit), and a ``dsp_credit`` pulse that the slice samples at an edge lets
``dsp_valid`` rise at the next edge.

The completion loop lets a slice take at most half a completion a cycle, twice the quarter that it
carries at the rated load. Each completion port holds four completions, and any of them whose slice
has a credit can leave, so a slice that is out of credits does not hold back completions for the
others.

Latency
-------

The latency is counted in core cycles from the ingress handshake to the dispatch handshake, with
``dispatchP_ready`` high, no contention and no parking.

=====  ======================================================================
Cycle  Where the request is
=====  ======================================================================
0      Ingress handshake, ingress port register
1      Header check and queue write
2      Request crossbar and spine register
3      Slice input register
4      P0
5      P1
6      P2
7      P3, output FIFO
8      Landing buffer write
9      Dispatch output register
10     Dispatch handshake
=====  ======================================================================

The latency is 10 cycles against the 12 allowed, a margin of two.

Throughput
----------

A slice takes one request a cycle when no completion or release competes for its issue slot. The block
takes four requests a cycle when each cycle's four requests go to four different slices and dispatch
ready is high. At that rate a slice carries half a request a cycle on average. The two completion
channels carry at most two completions a cycle, a quarter for each slice on average.

With uniformly random windows, two ports can want the same slice. A greedy matching of four 4-entry
queues against eight slices that are always free moves 3.97 requests a cycle on average, against 3.27
with one entry per port. This is an estimate from the matching alone.

Measured performance
--------------------

The testbench measures these figures in the bench group of the sign-off run of ``amm_top``, with
dispatch ready high.

==========  ===========================================================  ==================================
Run         Traffic                                                      Measured
==========  ===========================================================  ==================================
workload    Four ports, four different slices a cycle, each slice a      4,000 requests per 1,000 cycles.
            request every other cycle, a mix of opcodes with their       Every request took 10 cycles
            completions
random      Uniformly random windows                                     3,520 requests per 1,000 cycles
one_slice   One request a cycle into each slice in turn, gets, right     1,000 requests per 1,000 cycles,
            after a wake (the figure is the lowest of the eight slices)  lowest of the eight slices
one_slice   One put a cycle into one slice, with its completions         666.7 requests per 1,000 cycles
==========  ===========================================================  ==================================

Traffic that gives a slice two requests in consecutive cycles and then none for two, with completions
returning, lets waiting completions take issue slots ahead of requests. The workload run with its
requests paired in this way (seed 1) measured 10 to 12 cycles: 2,144 requests took 10 cycles, 5,976 took
11 and 1,332 took 12.

The one-slice figures are taken over 600 cycles. The run after a wake starts its measurement once the
atomics that the wake released have left. Each window that a wake releases takes two issue slots of its
slice, a probe and a release. With puts, a completion that has waited two cycles takes the issue slot (see
`Issue order`_), so the slice issues two requests and then one completion. The one_slice run fails when
the puts take fewer than two thirds of the 600 cycles, less eight issue slots for the window's edges. A
slice that holds two completions lets them go first at once, so a top that sends a slice more completions
than its two credits allow takes issue slots from its requests, and this measurement falls.

Clocks and test
===============

=======  ============  ============  ===========  =============
Mode     ``core_clk``  ``reg_clk``   ``scan_en``  ``test_mode``
=======  ============  ============  ===========  =============
func     800 MHz       100 MHz       0            0
shift    100 MHz       100 MHz       free         1
=======  ============  ============  ===========  =============

In shift mode ``scan_en`` is left free, so that its own paths to every scan mux select and clock gate
test enable are timed at the shift period together with the shift and capture paths that it selects.
The tester holds it at 1 while it shifts.

``core_clk`` and ``reg_clk`` are asynchronous. Signals between them cross through ``amm_sync`` (two
stages) or are held stable under a synchronized qualifier, as the register crossing is. In shift mode
``test_mode`` makes each ``amm_reset_sync`` pass its reset pin straight through, so scan controls the
resets.

Clock gates are ICGx1 cells behind ``amm_clock_gate``, with their test enable tied to ``scan_en``. They
gate wide storage that loads rarely, such as FIFO entries, landing buffers and staging registers, and
not control flip-flops. The flow sizes them up after the tree where their leaf needs it.

Full scan uses separate chains for each clock. A slice has four ``core_clk`` chains, and the top wires
chain c of slice s to ``scan_in[4s+c]`` and ``scan_out[4s+c]``. Chains 32 to 35 are the top's
``core_clk`` chains, and chain 36 is its ``reg_clk`` chain, 37 in all. Chains are stitched by location
after global placement, and none ends on the first stage of a synchronizer. Once the clock tree is built,
``flow/common/scan_reorder.tcl`` orders each chain again along the tree, leaf by leaf, so that neighbours
share a leaf where they can. A chain keeps its ports, its flip-flops and its two end links, so its length
is as stitched. The kit's scan flip-flop
(SDFHx1) has only an inverted output, so a chain inverts at each stage. A pattern shifted through a
chain of odd length comes out inverted.

Clock leaf sizes
----------------

Every pin of the clock tree must see a transition of at most 40 ps at the slow corner (SS, 0.63 V,
100 C). The largest leaf that each clock driver can carry is derived from the kit's slow-corner Liberty
tables and the platform's per-layer wire resistance and capacitance (its ``set_layer_rc`` values).
``scripts/clock_leaf_limits.py`` reads both, prints the tables below and fails on a missing library,
cell, pin, table or layer.

The model is as follows:

* The driver's input transition is 40 ps. Its output transition is read from the larger of its rise
  and fall transition tables at the total load (wire plus pins), with bilinear interpolation. Below
  the smallest load of a table the value is extrapolated linearly, as OpenSTA does. A load above the
  table's largest entry is not used.
* The sinks are lumped at the far end of the leaf, the worst place for them. The wire adds the Elmore
  delay of a distributed line, ``T = r L (c L / 2 + C_sinks) + R_via C_pin``, where ``R_via`` is the
  V1 to V3 stack (51.6 ohm). The far-end transition is
  ``sqrt(s_out^2 + (ln(9) T)^2)``, in which ``ln(9) T`` is the 10 to 90% rise of a single pole with
  time constant ``T``.
* The limit is divided by 1.11, because the long-life set-up adds 5% OCV and 6% aging to the late
  cell delays. OpenSTA applies ``set_timing_derate`` to delays only and never to transitions (with a
  late derate of 1.11 on clock cells the slew at a buffer output stayed at 19.45 ps), so this margin
  stands for the aging of the transitions that the timer does not show. Output and far-end
  transitions are therefore held to 36.0 ps.
* OpenSTA's own wire model reads a far-end transition 7 to 15% above the formula on the same wire
  (see the cross-check below). The far-end figure is therefore multiplied by 1.15 before it is held
  to 36.0 ps, which is 31.3 ps by the formula.

Leaf wire is taken as the average of M2, M3 and M4 (34.3 ohm/um, 0.176 fF/um). The register sink
is the CLK pin of SDFHx1 (LVT, 0.462 fF), the kit's scan flip-flop that the slice uses. Other
flip-flop clock pins load between 0.44 and 0.46 fF, and SDFHx4 0.60 fF. Every memory clock pin
(``fakeram_256x128`` clk, ``fakeregfile_128x64`` rclk and wclk) loads 25 fF, from the memories'
typical-only views.

Leaf limits
~~~~~~~~~~~

=======================  =========  ==============================  =========================  ==========
Driver                   Input      Largest number of sinks at      Longest wire (um) with     Wire (um)
                         cap (fF)   0 / 10 / 20 / 40 / 60 um        8 / 16 / 32 sinks          to one
                                                                                               memory pin
=======================  =========  ==============================  =========================  ==========
BUFx4_ASAP7_75t_L        0.526      16 / 12 / 8 / 0 / 0             20.4 / 1.8 / none          none
BUFx6f_ASAP7_75t_L       1.159      28 / 23 / 16 / 5 / 0            35.7 / 21.4 / none         none
BUFx8_ASAP7_75t_L        0.823      32 / 26 / 18 / 6 / 0            37.0 / 23.6 / 1.1          none
BUFx10_ASAP7_75t_L       1.165      41 / 33 / 22 / 8 / 0            40.9 / 28.0 / 11.0         none
BUFx12_ASAP7_75t_L       1.162      46 / 36 / 23 / 8 / 0            41.6 / 29.0 / 13.1         none
BUFx12f_ASAP7_75t_L      2.258      52 / 40 / 26 / 10 / 0           44.0 / 31.3 / 15.7         none
BUFx16f_ASAP7_75t_L      2.256      62 / 46 / 28 / 10 / 1           44.9 / 32.4 / 17.7         5.0
BUFx24_ASAP7_75t_L       2.265      71 / 48 / 29 / 10 / 0           44.6 / 32.4 / 18.1         6.8
BUFx4_ASAP7_75t_R        0.511      12 / 8 / 4 / 0 / 0              11.8 / none / none         none
BUFx6f_ASAP7_75t_R       1.119      22 / 18 / 12 / 3 / 0            29.9 / 14.1 / none         none
BUFx8_ASAP7_75t_R        0.796      24 / 19 / 14 / 4 / 0            31.4 / 16.8 / none         none
BUFx10_ASAP7_75t_R       1.124      32 / 26 / 18 / 6 / 0            37.2 / 23.7 / 1.4          none
BUFx12_ASAP7_75t_R       1.121      36 / 28 / 19 / 7 / 0            38.2 / 25.1 / 6.4          none
BUFx12f_ASAP7_75t_R      2.176      42 / 33 / 23 / 8 / 0            41.7 / 28.7 / 11.5         none
BUFx16f_ASAP7_75t_R      2.176      51 / 39 / 25 / 9 / 0            43.1 / 30.5 / 15.0         none
BUFx24_ASAP7_75t_R       2.186      58 / 42 / 26 / 9 / 0            43.0 / 30.7 / 16.1         3.1
ICGx1_ASAP7_75t_L        2.137      4 / 1 / 0 / 0 / 0               none / none / none         none
ICGx2_ASAP7_75t_L        2.129      9 / 6 / 2 / 0 / 0               4.8 / none / none          none
ICGx2p67DC_ASAP7_75t_L   5.753      12 / 8 / 4 / 0 / 0              12.4 / none / none         none
ICGx3_ASAP7_75t_L        2.129      14 / 10 / 6 / 0 / 0             15.2 / none / none         none
ICGx4_ASAP7_75t_L        2.128      18 / 14 / 9 / 1 / 0             23.5 / 5.7 / none          none
ICGx4DC_ASAP7_75t_L      5.746      19 / 15 / 10 / 1 / 0            25.8 / 8.5 / none          none
ICGx5_ASAP7_75t_L        2.132      21 / 16 / 11 / 2 / 0            28.0 / 12.0 / none         none
ICGx5p33DC_ASAP7_75t_L   5.752      26 / 21 / 15 / 5 / 0            34.2 / 19.3 / none         none
ICGx6p67DC_ASAP7_75t_L   5.749      32 / 26 / 19 / 7 / 0            38.6 / 24.9 / 1.9          none
ICGx8DC_ASAP7_75t_L      5.748      39 / 31 / 22 / 8 / 0            41.3 / 28.1 / 9.8          none
=======================  =========  ==============================  =========================  ==========

"None" means that the load does not fit even with no wire. The input capacitance is the larger of the
pin's rise and fall values (A for a buffer, CLK for a clock gate).

Note the following consequences:

* A leaf should be at most about 40 um long. A BUFx12f to BUFx24 (LVT) carries about 30 flip-flops
    within 20 um, or 16 within 31 um.
* An ICGx1 can drive at most four flip-flop clock pins with no wire. A clock gate of a wide register
    therefore drives a BUFx12f or larger placed next to it, which then drives the register's leaf. Within
    the gate's own row, an ICGx8DC carries about 22 sinks over 20 um.
* A memory clock pin needs its own BUFx16f or BUFx24 (LVT) within 5 um of the pin. The two clock pins of
    ``fakeregfile_128x64`` together (50 fF) fit no driver at this limit, so each pin gets its own buffer.
* The RVT buffers carry 15 to 25% fewer sinks than the LVT ones, so the tree is built from LVT.

Trunk fanout
~~~~~~~~~~~~

A 50 um trunk on M5 (19.3 ohm/um, 0.172 fF/um) is resistive at the kit's minimum width. With no load
its far end already sees 18.9 ps from a BUFx24 and 20.8 ps from a BUFx12. The largest load that can
hang at its end is 6.9 fF from a BUFx24 and 5.2 fF from a BUFx12.

======================  =========  ========================  ========================
Load at the trunk end   Input      Largest count from        Largest count from
                        cap (fF)   BUFx24_ASAP7_75t_L        BUFx12_ASAP7_75t_L
======================  =========  ========================  ========================
BUFx4_ASAP7_75t_L       0.526      13                        10
BUFx8_ASAP7_75t_L       0.823      8                         6
BUFx6f, BUFx10, BUFx12  1.16       5                         4
BUFx12f, BUFx16f,       2.26       3                         2
BUFx24 (LVT)
ICGx1 to ICGx5          2.13       3                         2
ICG DC variants         5.75       1                         0
======================  =========  ========================  ========================

A trunk of 50 um therefore ends in a small cluster of leaf drivers, and a longer span must be split by
repeaters, or routed with a wider rule whose resistance the tree builder then uses.

Cross-check with OpenSTA
~~~~~~~~~~~~~~~~~~~~~~~~

Each case was timed with OpenSTA 3.1.0 (``sta -no_init``) on a hand-written netlist of one driver and
its SDFHx1 sinks, with ``set_input_transition 40`` on the clock port. The wire was given either as a
``set_load`` on the net or as a hand-written SPEF of a 20-segment RC ladder with the same per-um values
and the sinks at its far end.

=========================  =====  ======  =============  ==============  ===============
Driver                     Sinks  Wire    Formula, far   OpenSTA, far    Ratio
                                  (um)    end (ps)       end (ps)
=========================  =====  ======  =============  ==============  ===============
BUFx16f_ASAP7_75t_L        16     0       14.34          14.00           0.976
BUFx12_ASAP7_75t_L         48     0       32.06          32.11           1.002
BUFx24_ASAP7_75t_L         8      45.7    32.17          34.69           1.078
BUFx4_ASAP7_75t_L          8      21.7    32.14          34.65           1.078
BUFx16f_ASAP7_75t_L        16     37.5    35.98          40.34           1.121
BUFx12_ASAP7_75t_L         32     14.1    32.15          36.66           1.140
ICGx8DC_ASAP7_75t_L        16     29.1    32.14          37.00           1.151
=========================  =====  ======  =============  ==============  ===============

Without wire the two agree within 2.4%, the difference being OpenSTA's use of the rise and fall pin
capacitances apart. With wire OpenSTA reads 7.8 to 15.1% more at the far end, because its
effective-capacitance model gives the driver's waveform a slow tail that the square-root sum leaves
out. The table above includes the factor of 1.15 for this. At four of its limits (ICGx8DC with 16
sinks on 28.1 um, BUFx12 with 32 on 13.1 um, BUFx16f with 16 on 32.4 um and BUFx24 with 71 and no
wire) OpenSTA reads 36.04, 35.55, 35.19 and 30.62 ps, all within the 36.0 ps target.

To reproduce the tables, run ``python3 scripts/clock_leaf_limits.py`` with ``FLOW_HOME`` set.

Building the tree to 40 ps
--------------------------

The tree builder clusters register sinks into leaves of at most ten within 20 um, which is well inside
what a BUFx24 drives at 40 ps by the table above. It sizes the rest of the tree to the library's limits,
not to 40 ps, so ``flow/common/clock_repair.tcl`` repairs the built tree before timing repair, on the
placement estimate:

* Each memory clock pin (25 fF), and at the top each slice's clock pin, gets a BUFx24 of its own, placed
  just outside the macro across the edge nearest the pin.
* A clock port whose net reads over the target gets a BUFx24 where it enters.
* Any other clock net whose worst pin reads over 32 ps gets its driver sized up within its family
  (buffers to BUFx24, clock gates to ICGx5). At the largest size the driver is cloned onto the same
  inputs, and the loads on the far side of the longer axis of their box move to the clone. A clone stays
  on its driver's level, so its loads keep their latency.

The target of 32 ps leaves 8 ps for routed leaves, which run on M2 to M4 while the estimate takes the
clock wire at M5's resistance.

At the top, clock gates are split by location before the tree is built
(``flow/common/clock_gate_split.tcl``). A gate whose registers lie more than 40 um apart in x or in y,
the leaf length above, gets copies of itself on the same clock, enable and test enable: its loads are
halved at the median along the longer side of their box until every group fits 40 um, and each group
gets its own copy at its centre. The tree under each copy is then a leaf or two deep, and the tree
builder balances the copies' clock pins from above, so the gate's clock pin is clocked nearly as late
as its registers and its enable keeps the period. A gate's enable then drives several copies, which
the timing repair buffers.

Before the tree the clock is ideal, and placement would time a gate's enable against the registers' own
edge. Global placement and the placement repair at the top therefore time each clock gate's clock pin
250 ps early, and its output on time (``flow/amm_top/gate_latency.tcl``): on R-14's tree the worst
enables read their gate's clock pin 254 ps before the port budgets' reference register.

Timing budgets
--------------

==================================  =========  =======  ========
Ports                               Clock      Input    Output
==================================  =========  =======  ========
Ingress data and valid, ready       core_clk   500 ps   625 ps
Dispatch data and valid, ready      core_clk   500 ps   625 ps
Completion data and valid, ready    core_clk   560 ps   625 ps
Register port                       reg_clk    4 ns     4 ns
Other ports                         core_clk   500 ps   625 ps
All ports in shift mode                        3 ns     3 ns
Slice ports                         core_clk   750 ps   750 ps
==================================  =========  =======  ========

Port delays count from the mean clock arrival at the port registers. Ports are driven by a
BUFx4_ASAP7_75t_R and loaded with 10 fF. The slice's budget gives 60% of the period to the path outside
it, since the slice's port registers need little of the rest. Setup uncertainty is 38 ps and hold
uncertainty 10 ps in every mode.

Long-life set-up
================

The chip serves ten years at high junction temperature, and the flow's long-life script
(``flow/common/longlife.tcl``) applies the grade at each corner from the installed kit.

==========================================  =============================================
Setting                                     Where
==========================================  =============================================
5% OCV, early and late, on cells and nets   All corners
6% late derate on cell delays               Slow corner (SS, 0.63 V, 100 C), setup
3% late derate on the capture clock         Fast corner, hold
10% derate on typical-only views            All corners (the memory macros)
Maximum transition 60 ps on data nets       All corners
Maximum transition 40 ps on clock nets      All corners
==========================================  =============================================

Clock trunks above the leaf level run on M5 and M6 inside a slice and on M6 and M7 at the top. The
top's registers at a slice boundary are balanced to the slice's internal insertion delay, taken from
its timing model.

Floorplan
=========

The die is 1.3 times as wide as it is high. The slices sit in two rows of four around a horizontal
spine. The bottom row is placed as drawn (R0) with its pins on the north edge, and the top row is
mirrored (MX) so that its pins also face the spine. The process and aging monitor of the chip takes a
40 x 40 um keep-out centred on the south edge, which splits the bottom row two and two.

Slice size
----------

The slice is sized from its expected routed area, because routing adds 8 to 24% of cell area on this
kit. The planned figures use 22,000 cells a slice, about 3,000 um2 of cells with scan, and are
recomputed from the first synthesis with the same growth.

==================================================  =============  ==========
Quantity                                            Formula        Planned
==================================================  =============  ==========
Cell area after synthesis with scan                 A_cells        3,000 um2
Routed cell area (tree, repair, taps)               1.16 A_cells   3,480 um2
Region table, 16.72 x 84 um                         A_ram          1,404 um2
Three register files, 8.36 x 33.6 um each           3 A_rf         843 um2
Core area at 53% utilization                        (sum) / 0.53   10,806 um2
==================================================  =============  ==========

The slice's shape is set by the die's aspect ratio (see `Die`_), which gives 80.5 x 134.3 um. This is
rounded up to 81 x 135 um (1,500 sites of 0.054 um by 500 rows of 0.27 um), for a planned utilization
of 52.4%. Utilization is the area of standard cells, taps and macros over the core, measured on the
routed slice without fill.

Sizes as built
--------------

The first synthesis with 24 tracker entries gave 21,338 cells (run S-1 in runs/), with 3,073 um2 of
standard cells and 5,217 flops. Scan adds 381 um2, and the 16% growth gives 4,007 um2. With 2,247 um2 of
memories at 53%, the core needs 11,800 um2, so the slice was built at 89.208 x 135 um (core 88.128 x
133.92 um) and the die at 465.3 x 358.6 um.

The routed slice (run R-1) holds 33,806 instances, 1,583 of them taps, and 6,935 um2 of cells, taps and
memories, which is 58.8% of its core. Its cells grew by 53% from synthesis to routing, not 16%, because
placement buffers most long nets to meet the 60 ps slew limit and hold repair puts about 5,300 buffers
on the scan paths. At 53% the routed area needs a core of 13,085 um2, which at the same height is 97.74 um
(1,810 sites) wide. That gives this outline:

=================  ======================  ============================
Item               Size (um)               Note
=================  ======================  ============================
Slice die          98.82 x 135             Core 97.74 x 133.92 at 0.54 um inset
Top die            503.7 x 386.6           Core 501.6 x 384.5, from the slice by the same rule
=================  ======================  ============================

The slice routed on that outline (run R-4) holds 7,080.4 um2, 54.09% of its core, since its cells grew
again with the new placement. At that area, 53% needs a core of 13,359 um2, which at the same height is
99.792 um (1,848 sites) wide:

=================  ======================  ============================
Item               Size (um)               Note
=================  ======================  ============================
Slice die          100.872 x 135           Core 99.792 x 133.92, 52.98% at R-4's area
Top die            511.92 x 393.12         From the slice by the same rule
=================  ======================  ============================

This is the outline of record, and it is in the locked limits as a die area of at most 13,618 um2 for
the slice and 201,246 um2 for the top. The slice routed on it (run R-7) holds 6,940.3 um2, 51.93% of its
core, because ordering the scan chains along the clock tree took its hold buffers from 6,750 to 2,954.

Cell counts
-----------

The tables in this section are generated by ``scripts/count_cells.py`` from the synthesized netlists of
the top (run R-3) and the slice (run R-4), and from R-4's routed slice with the database of each stage
beside it. With no options the script reads the current builds under ``build/``, and you can name
other builds with ``--top-netlist``, ``--slice-netlist`` and ``--slice-final``. It stops and lists what
it found when a file is missing, when it meets a line of a netlist that it cannot read, a cell of no
known kind or an instance of the routed slice whose name matches none of the flow's patterns, and when a
stage database is older than the stage before it, which means that an earlier run left it behind.

Synthesis flattens the design. Flops and clock gates keep their unit in their names (for example
``u_dispatch_xbar.gen_landing[0].gen_entry[0].stored[100]$_DFF_P_``), but logic cells are only numbered
(``_25364_``). The script places a numbered cell in the unit named by the net that it drives. Failing
that, it takes the unit of all the cells that it drives, and then the unit of all the cells that drive
it. Cells whose neighbours belong to more than one unit are counted in a row of their own. The AND-OR
column counts the AO, OA, AOI and OAI gates. The kit has no multiplexer cell, so the multiplexers of the
crossbars and queues are among these gates and cannot be counted apart. Flops are plain flops at
synthesis, and the flow swaps each one for a scan flop (SDFHx1) at the floorplan stage, so scan adds area
but no cells. Areas are the cells' footprints from the kit's LEF, and the memories and slices are left
out.

The requirement estimated the top's own logic at 18,000 cells. Its synthesized netlist holds 29,447
(R-3, on the top's RTL as it stands since P-4, while run P-3 counted 28,318 on the RTL before it):

======================================  =====  ===========  =======  =========  ======  ===========  ======  =======
Unit                                    Flops  Clock gates  Buffers  Inverters  AND-OR  Other logic  Total   um2
======================================  =====  ===========  =======  =========  ======  ===========  ======  =======
``u_dispatch_xbar``                     4,773           36    1,719        657   4,897        2,175  14,257  2,421.7
``u_request_xbar``                        992            8      704      1,218   2,858        1,254   7,034    869.3
``gen_ingress[*].u_ingress_port`` (4)   2,756           24       74        686     213        1,031   4,784  1,003.1
``u_completion_xbar``                     193            8      218        198     616          219   1,452    193.8
``u_reg_port``                            150            3       66        147     405           84     855    118.8
``u_completion_port0``                     95            4        9         26      11          109     254     43.4
``u_completion_port1``                     95            4       11         26      23           91     250     43.8
``u_core_reset_sync``                       2            0        0          1       0            0       3      0.6
``u_reg_reset_sync``                        2            0        0          1       0            0       3      0.6
``amm_top`` outside its units               1            0        0          1       0            3       5      0.6
Logic between units, with no unit name      0            0       64         10     277          199     550     58.4
Total                                   9,059           87    2,865      2,971   9,300        5,165  29,447  4,754.1
======================================  =====  ===========  =======  =========  ======  ===========  ======  =======

Against the plan, the top's own logic measures as follows. R-3 ran without the repair after global
routing, so its routed count lacks the buffers that this repair adds.

=========================  =============  ===================
Top's own logic            Planned        As built
=========================  =============  ===================
Cells after synthesis      18,000         29,447 (R-3)
Cells routed               not planned    60,825 (R-3)
Cell area routed           about 2,850    9,266.2 um2 (R-3)
=========================  =============  ===================

The dispatch crossbar is nearly half of the top. Its 32 landing entries (four for each slice) of 128
bits are 4,096 flops, each entry with its own clock gate. Its 9,448 logic cells select each slice's head
from its four entries and steer up to four heads a cycle to the four channels with rotating priority.
The request crossbar holds the eight spine registers of 115 bits with their credit counters, and its
logic is the port-to-slice matching and the selection of each spine register's request from the four
ports. Each ingress port queues four requests of 115 bits (the word without its header check and
reserved bits), 1,840 flops for the four ports.

The slice's synthesized netlist holds 21,334 cells (R-4), against the requirement's estimate of about
22,000:

======================================  =====  ===========  =======  =========  ======  ===========  ======  =======
Unit                                    Flops  Clock gates  Buffers  Inverters  AND-OR  Other logic  Total   um2
======================================  =====  ===========  =======  =========  ======  ===========  ======  =======
``u_park_queue``                        1,039            0      504        640   2,200        1,847   6,230    767.0
``u_release_engine``                      566            0      406        601   1,480          755   3,808    467.1
``u_tracker``                           1,441           24       66         79     108        1,804   3,522    706.9
``u_input``                               881            6      181        432     783          444   2,727    416.9
``u_output``                              645            4      113        512     524          311   2,109    305.0
``u_regs``                                283            4       89         81     336          322   1,115    163.7
``u_region_match``                          5            0        2         15     154          285     461     54.2
``u_window_state``                         67            0       22         54     120          185     448     55.8
``u_region_table``                          0            0       12          0      16          130     158     13.9
``amm_slice`` outside its units           290            0       92         24      52           60     518    103.9
Logic between units, with no unit name      0            0       65         12     138           23     238     23.0
Total                                   5,217           38    1,552      2,450   5,911        6,166  21,334  3,077.4
======================================  =====  ===========  =======  =========  ======  ===========  ======  =======

The park queue's link array and free list are 1,024 of its flops, and the tracker's 24 entries hold most
of its 1,441. The flops outside the units are the P1 and P2 pipeline registers. The cells were placed in
their units as follows:

=============  ========  =============  ===============  ================  ==========  ======
Level          Own name  Net it drives  Cells it drives  Cells driving it  Not placed  Total
=============  ========  =============  ===============  ================  ==========  ======
``amm_top``       9,146          2,231           15,244             2,276         550  29,447
``amm_slice``     5,254            870           14,131               841         238  21,334
=============  ========  =============  ===============  ================  ==========  ======

Routing growth
--------------

The slice grows from synthesis to routing by far more than the 16% that the plan allowed. The table
gives the count of each origin after each stage of R-4, with the area in the final database. Cells from
synthesis that the flow resized or gave another threshold voltage keep their names, and so do the flops
swapped for scan flops. Flow cells are sorted by their name prefix. The placed cells leave out taps,
fill and memories.

============================================  =========  ================  =========  ==========  ============  ======  =========
Origin                                        Floorplan  Global placement  Placement  Clock tree  Global route  Final   Final um2
============================================  =========  ================  =========  ==========  ============  ======  =========
From synthesis, unchanged                        16,114            13,447     13,434      13,434        13,413  13,413    1,359.7
From synthesis, resized or other threshold            1             1,116      1,129       1,129         1,150   1,150      129.6
From synthesis, flops swapped for scan flops      5,217             5,217      5,217       5,217         5,217   5,217    1,901.6
Tie cells, one for each load                        153               149        149         149           149     149        6.5
Port buffers                                          0               180        180         180           180     180       13.2
Global placement buffers                              0             4,474      4,474       4,468         4,466   4,466      448.0
Slew repair buffers                                   0                 0        708         708         1,238   1,238       91.9
Capacitance repair buffers                            0                 0         32          32            34      34        2.5
Long-wire repair buffers                              0                 5        443         443           737     737       58.1
Setup repair buffers                                  0                 0          0           5            18      18        1.5
Clock tree buffers                                    0                 0          0         531           531     531      232.3
Clock tree delay buffers                              0                 0          0          16            16      16        7.0
Clock tree dummy loads                                0                 0          0         305           305     305       38.1
Hold buffers                                          0                 0          0       6,434         6,750   6,750      497.0
Placed cells                                     21,485            24,588     25,766      33,051        34,204  34,204    4,787.0
Synthesized cells removed                             2             1,554      1,554       1,554         1,554   1,554
Taps and end caps                                 1,583             1,583      1,583       1,583         1,583   1,583       46.2
Fill, decap cells                                     0                 0          0           0             0  22,953    5,408.5
Fill, filler cells                                    0                 0          0           0             0  16,637      350.1
Memories                                              4                 4          4           4             4       4    2,247.2
============================================  =========  ================  =========  ==========  ============  ======  =========

Synthesis gave 21,334 cells of 3,077.4 um2, and the routed slice holds 34,204 of 4,787.0 um2. That is a
growth of 12,870 cells (60.3%) and 1,709.6 um2 (55.6%).

Hold repair, after the clock tree and again after global routing, adds the most cells, 6,750 buffers of
497.0 um2. The table below follows each hold buffer through the repair buffers after it to the pins that
it feeds. Most of them lead only to scan inputs, where one flop's output joins the next flop's scan input
directly:

======================  ============
Pins reached            Hold buffers
======================  ============
scan flop SI                   3,777
logic                          1,334
logic and scan flop SI           794
scan flop D                      426
memory                           405
scan flop SE                      12
memory and scan flop D             2
Total                          6,750
======================  ============

Timing-driven global placement keeps 4,466 buffers from its repair of slew and fanout, and the repairs
after placement and global routing add 2,027 more for slew, capacitance, long wires and setup. The clock
tree adds 852 cells: 531 buffers, 16 delay buffers and 305 cells that only load leaf nets to balance
them. The swap to scan flops adds 380.3 um2 without adding a cell (5,217 flops, 0.0729 um2 each).
Placement removes the 1,552 buffers of synthesis, and the two tie cells become one for each load.

Slice layout
------------

The region table is placed against the west edge, mirrored (MY) so that its pins face east into the
logic. The three register files are stacked against the east edge as drawn (R0), with their pins on
their west edge facing the logic, and the window-state register file is the one nearest the spine. The
logic lies between them, with room kept at the macros' pin edges for hold buffers.

All slice pins are on the north edge (the spine edge), on M5, and on M3 if more room is needed. The
pins are grouped by interface in the order request, completion, dispatch, configuration and scan, so
that the top can route straight. The slice has 379 pins, which fit on M5 alone, since the 81 um edge
gives 843 slots at two-track spacing. Signals route on M1 to M6.

Die
---

=======================  =============  ==========================================================
Region                   Size (um)      Contents
=======================  =============  ==========================================================
Slice                    81 x 135       Eight, in two rows of four
Channel between slices   12 wide        Repeaters and clock buffers only
Monitor keep-out         40 x 40        Centred on the south edge. No cells, no routing on M1 to M5
Keep-out column          80 x 135       The keep-out, with a 20 um strip either side for the
                                        ingress and dispatch pins and port registers. Above the
                                        keep-out, the ingress ports and dispatch registers
Spine                    428 x 58       Crossbars at its centre above the keep-out column, spine
                                        registers along it
North-west region        34 x 135       Register port and its synchronizers
North-east region        34 x 135       Completion ports
Die                      432 x 332      A 2 um margin at each edge for the pins
=======================  =============  ==========================================================

The bottom row holds ``u_slice0`` and ``u_slice1`` west of the keep-out column and ``u_slice2`` and
``u_slice3`` east of it. The top row holds ``u_slice4`` to ``u_slice7`` from west to east, between the
two 34 um regions. Both rows come to the same width.

* Bottom row: 4 x 81 + 2 x 12 + 80 = 428 um.
* Top row: 34 + 4 x 81 + 3 x 12 + 34 = 428 um.
* Height: 2 x 135 + 58 = 328 um.

With the 2 um margin, the die is 432 x 332 um, a ratio of 1.301. In general, for a slice of w x h, the
die is (4w + 108) x (2h + 62) um. Setting its width to 1.3 times its height and w x h to the core area
gives h = 134.3 and w = 80.5 for the planned area.

The die holds 143,424 um2, of which the slices take 87,480 um2 (61%). The top's own logic was planned at
the requirement's 18,000 cells, about 2,850 um2 after the same growth. As built it holds 29,447 cells
after synthesis and 60,825 cells of 9,266.2 um2 routed (R-3, see `Cell counts`_), which is 13% of the
70,480 um2 that R-3's die of 465.3 x 358.6 um leaves outside its slices. The top's size is therefore set
by the slices and by the spine's tracks rather than by its cells.

Spine
-----

The links between the crossbars and the slices run along the spine on the horizontal layers M4 and M6.
M7 is vertical and is used only for the drops to the slices' pins. The count below is taken at a cut
beside the crossbars, where the links of the four slices on that side pass, together with the links that
run through to the far side.

=====================================================================  =====
Links crossing the cut                                                 Wires
=====================================================================  =====
Requests and dispatches of four slices, 4 x (130 + 130)                1,040
Completions to the four west slices from the north-east region         136
Configuration bus to the four east slices from the north-west region   292
Scan chains and ``init_done`` of the four far slices                   36
Total                                                                  1,504
=====================================================================  =====

A spine 58 um high holds 1,208 tracks on M4 (48 nm pitch) and 906 on M6 (64 nm pitch), 2,114 in all,
so the links take 71% of them. Sharing the configuration address and write data between slices would
save 117 wires. A spine of 35 um would hold about 1,276 tracks, which is too few.

Pins and layers
---------------

The ingress and dispatch channels are on the south edge, in the 20 um strips either side of the keep-out.
Ports 0 and 1 are in the west strip and ports 2 and 3 in the east strip, each dispatch channel beside
the ingress port of the same number. A strip holds two ports of 260 pins each, 520 in all. At two-track
spacing a 20 um strip has 277 slots on M3, 208 on M5 and 156 on M7, so the pins are placed on all three
layers (641 slots). Their wires climb north in the strip, which has 1,283 vertical tracks on those
layers, until they clear the keep-out.

The completion channels are on the north edge above the north-east region, and ``core_clk`` is at the
north centre. The register port, ``reg_clk``, both resets and the test ports are on the west edge.

======  ===============================  =========================
Level   Signal layers                    Power
======  ===============================  =========================
Slice   M1 to M6                         Supply pins on M6
Top     M1 to M7                         M8 and M9 mesh
======  ===============================  =========================

Power
=====

A slice has M1 and M2 rails and straps up to M6, where its supply pins are. The memories' supply pins on
M4 are joined by a grid over each macro. The top carries power on an M8 and M9 mesh fed from the chip's
bumps, and reaches the slices' M6 pins and the rails of its cells through via stacks.

The static IR-drop limit of 2% of the supply is shared between the levels, because their drops add.

=======  ==========  ==================
Level    Share       At 0.70 V typical
=======  ==========  ==================
Slice    0.5%        3.5 mV
Top      1.5%        10.5 mV
Total    2.0%        14.0 mV
=======  ==========  ==================

Memory power for the analysis is 4 mW for each 256x128 macro and 2.5 mW for each 128x64 macro at 800 MHz,
which is 11.5 mW for each slice and 92 mW for the block. The logic's power comes from the workload
run's activity on the final netlist.
