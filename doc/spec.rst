Tuamotu-CT specification
========================

Tuamotu-CT hands new connections to backends for the Layer 4 load balancer of
the 400G SmartNIC. Every SYN that misses the flow cache of the four ports
arrives here. We hash its five-tuple, pick a backend from a consistent-hash
ring, and keep the half-open flow in a pending table. When the backend's
SYN-ACK comes back (already mapped to the client-side tuple), it finds the
entry, retires it and sends one insert to the session table. Every descriptor,
SYN or SYN-ACK, gets one 32-bit decision, in the order in which the block
accepted them. The block is one flat level, ``tuamotu_ct``, built in ASAP7
around eleven SRAM macros.

What is seen at the ports and registers (fields, results, counters, reset
behaviour) is given in Tuamotu-CT interface, and this page does not repeat it.
This page says how the block produces that behaviour, and derives the sizes and
margins that the implementation is held to.

Design
------

A descriptor passes through the block as follows.

1. It is accepted on the miss port or the return port and waits in S0 until
   the next frame starts. Descriptors are served in acceptance order, and a
   miss accepted on the same edge as a return goes first.
2. S1 and S2 compute the 32-bit Toeplitz hash of the tuple under the 136-bit
   key. Bits 31 to 24 name the arc, bits 31 to 8 are the ring position and
   bits 8 to 0 name the pending-table set, with bit 8 as the bank.
3. At the end of S2 the four ways of the set's bank and the three ring macros
   take their addresses. In S3 they deliver the set (four 128-bit entries) and
   the arc (288 bits). Writes still on their way into the set are forwarded
   into the words, the four tuples are compared with the descriptor's tuple,
   and each of the eight points is compared with the ring position.
4. S4 decides. It checks each way's liveness (valid, not expired, backend not
   draining), picks the successor point or the fallback, chooses the way to
   write, and checks whether an arc commit landed after the arc was read.
5. S5 holds the decision, the entry write and, for a matching SYN-ACK, the
   insert. The decision goes to the decision port, the insert to the insert
   queue, and the write goes into the table in the next write slot.

Alongside the pipeline, the walker cleans expired entries and, after a drain
event, entries that point at the drained backend. The AXI4-Lite slave runs on
``axi_clk`` and passes register accesses to the core domain, where every
register, counter and table lives.

Pipeline
--------

Frames and slots
~~~~~~~~~~~~~~~~

The macros are single-port. A descriptor reads its set once and may write it
once, so the pending table works in frames of two cycles: a read slot, at which
the macros of one bank sample a read address, and a write slot, at which they
sample a write. The ring is read in read slots and written by arc commits in
write slots. One descriptor enters S1 per frame, which is the rate of one
descriptor every two clocks.

During a drain sweep a frame has a third cycle that belongs to the walker, and
descriptors run at one every three clocks.

.. list-table::
   :header-rows: 1

   * - Stage
     - Registered at its start
     - Work in the cycle
   * - S0
     - port registers, one descriptor per input
     - acceptance order, wait for the next frame
   * - S1
     - tuple, tag, flags, kind
     - first half of the hash (AND with the key windows, first XOR levels)
   * - S2
     - partial sums
     - hash completed, set and arc addresses selected and driven to the macros
   * - S3
     - macro addresses (inside the macros), hash position, set
     - macros read, bank select, forwarding, four tuple compares, eight position compares
   * - S4
     - per-way match, valid, age stamp and backend, point eligibility
     - drain-bit and age checks, successor or fallback, victim way, retry check
   * - S5
     - decision, entry write, insert
     - decision to the port, insert to its queue, entry write waits for the write slot

Only one descriptor from each input waits in S0. A port's ready is a flop, and
the input stage raises it only when nothing accepted earlier will still be
waiting in S0 at the next frame start. A miss therefore waits one cycle in S0
when it is accepted between frame starts, and two when it is accepted on one.

Example: a SYN and its retransmit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

SYN A and its retransmit B arrive two cycles apart for set 0x0A5 (bank 0).
Frames start at odd edges. Read slots are therefore at odd edges and write
slots at even ones. Each row gives what is registered at that edge and what happens in
the cycle after it.

.. list-table::
   :header-rows: 1

   * - Edge
     - SYN A
     - Retransmit B
     - Bank 0 macros
   * - 0
     - accepted, waits in S0
     -
     -
   * - 1
     - S1, first half of the hash
     -
     -
   * - 2
     - S2, hash done, set 0x0A5 and its arc driven
     - accepted, waits in S0
     -
   * - 3
     - S3, set and arc read, no way matches the tuple, point 2 is the first point above the hash position
     - S1
     - read of set 0x0A5 for A
   * - 4
     - S4, way 0 is not live, decision ``SYN_POINT``, new entry for way 0 with point 2's backend
     - S2
     - write slot (an earlier descriptor's write, or free)
   * - 5
     - S5, decision loaded into the port register, ``dec_valid`` high
     - S3, the macros still hold the old set, A's write is forwarded from S5 and B matches way 0
     - read of set 0x0A5 for B
   * - 6
     - decision taken, entry written to way 0
     - S4, way 0 is live, decision ``SYN_HIT`` with A's backend, entry unchanged
     - write of A's entry
   * - 7
     -
     - S5, decision loaded, ``dec_valid`` high
     - read slot (next descriptor)
   * - 8
     -
     - decision taken
     - write slot, nothing for B

B's read at edge 5 comes one edge before A's write at edge 6, and it is the S5
register that lets B see A's entry. A descriptor one more frame behind (read at
edge 7) finds A's entry in the macro itself. One register of forwarding is
therefore enough at two cycles per frame, and also at three, because the write
slot always comes before the read slot of the descriptor two frames behind.

Example: a SYN and its SYN-ACK
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a SYN and its SYN-ACK are accepted on the same edge, the SYN goes first.
Take SYN A and SYN-ACK C both accepted at edge 0. A runs as in the previous
example. C waits one more frame in S0 and enters S1 at edge 3.

.. list-table::
   :header-rows: 1

   * - Edge
     - SYN A
     - SYN-ACK C
   * - 0
     - accepted
     - accepted, behind A
   * - 3
     - S3, no way matches the tuple
     - S1
   * - 5
     - S5, decision ``SYN_POINT``
     - S3, A's entry forwarded from S5, C matches way 0
   * - 6
     - decision taken, entry written
     - S4, way 0 is live, decision ``ACK_MATCH``, way 0 to be invalidated
   * - 7
     -
     - S5, decision and insert loaded, ``ins_valid`` high if a credit is held
   * - 8
     -
     - decision taken, way 0 written invalid

Serving the two in acceptance order is what makes this work. With round-robin
service, C could have gone ahead of A, missed, and been decided ``ACK_MISS``.

Latency
~~~~~~~

Latency counts from the edge that accepts a miss to the edge that takes its
decision. With no wait, a miss accepted just before a frame start spends one
cycle in S0 and five in S1 to S5, and its decision is taken at the sixth edge
(A above). A miss accepted on a frame start waits one more cycle, and the count
is 7. Both are within the limit of 8.

During a sweep frames are three cycles long, and the wait in S0 is one to three
cycles, which gives 6 to 8. The walker's own frames outside a sweep (see
Walker, ageing and drains) are known in advance, and the input stage keeps its
readies low before them. No accepted descriptor waits through one. A return
accepted on the same edge as a miss waits a frame more (8 cycles), and returns
are not held to the latency limit. What lengthens latency beyond this is
contention: an arc retry, a decision queue that ``dec_ready`` has filled, or an
insert queue waiting for credits.

Memories and word layouts
-------------------------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
   * - Pending table, way w (0 to 3), bank b (0 to 1), sets 256b to 256b+255
     - ``fakeram_256x128``
     - 8
     - 16.72 x 84
   * - Ring, arc word bits 255:0, 128 bits in each macro
     - ``fakeram_256x128``
     - 2
     - 16.72 x 84
   * - Ring, arc word bits 287:256 (end of point 7, fallback, generation)
     - ``fakeram7_256x32``
     - 1
     - 8.36 x 42

Each macro sits behind its wrapper (``sram_256x128`` or ``sram_256x32``). A
pending entry is exactly one 128-bit word, and an arc word is exactly 288 bits
across the three ring macros. Their fields are given in Tuamotu-CT interface,
sections Pending entry and Arc word and successor select. The macros have no
write mask, and a write is always a whole word. Because each way is its own macro,
a lookup can write several ways of its set in one write slot (a new entry in
one way and invalidations in others). The three ring macros are always read
together and written together, and they cannot hold half an arc.

After a core reset the block writes zero to all 256 words of each macro,
all macros in parallel, which takes 256 cycles. A zero entry is invalid and a
zero arc word has no eligible point.

The kit's fakeram Liberty gives a clock-to-output of 218 ps, and a setup and a
hold of 50 ps on every input. It is a single typical model (0.7 V, 25 C) that
is used at all corners. Each timing figure below that involves a macro is
therefore an estimate that rests on it.

Forwarding
----------

A lookup reads its set one write slot too early to see the write of the
descriptor one frame ahead. Two sources are therefore forwarded into the four
ways before the tuple compare in S3.

* The S5 entry write, when it is for the same set and has not reached the
  macros yet. Each way that it writes is replaced by the written word (a new
  entry, or an invalid word).
* The walker's pending invalidation, when it is for the same set. Each way that
  the walker will invalidate is seen as invalid.

The compare covers all four ways at 104 bits each, right at the bank-select
outputs in the way's channel. The final revision keeps this stage count, write
schedule and forwarding window, and forwarding is the same in both
revisions.

Arc commit and retry
--------------------

Software fills the staging register (nine words) and writes ``COMMIT``. The
staging register and the commit logic sit in the core domain. The commit waits
for the next write slot, writes the three ring macros at that one edge, and
only then lets the slave send the write response. Any lookup that reads the arc
after that edge gets the new word.

A lookup that read the arc at the read slot just before the commit's write
slot is in S4 when the commit lands and has not been decided. S4 compares its
arc number with the committed arc and, if they match, retries it instead of
deciding. A retried lookup goes back to S3 at the next read slot, reading its
set and its arc again. The descriptors behind it move back one frame, and
decisions keep their order. A second commit to the same arc during the retry
retries it again. An entry and its insert carry the generation of the arc word
that the decision finally used. ``ARC_RETRIES`` counts each retry.

A retried lookup is decided three cycles after the commit that retried it (four
during a sweep). The next commit needs its write response to cross to the AXI
domain and a new access to cross back, which takes longer. A lookup is
therefore retried at most once per commit and cannot be starved.

Walker, ageing and drains
-------------------------

The walker visits the 512 sets in turn. A visit reads a set, invalidates the
ways that are valid and expired or drained, and writes them back. It uses the
slots that descriptors leave free: a read slot or write slot of the bank that
the current descriptors do not use, and every slot of an idle frame. The rules
below carry out Tuamotu-CT interface, section Walker.

* A lookup also cleans its own set. A set with traffic does not wait for the
  walker.
* A drained entry is dead to lookups as soon as its drain bit is set, whether or
  not the walker has reached it.
* When the walker's next set has a lookup in flight that has still to check its
  ways' liveness (in S2 to S4, or retrying), the walker leaves the set to that
  lookup and moves on. The lookup sees the same drain bits and age count as the
  walker would, and cleans the set.
* When the walker's next set has a lookup in S5 and no later lookup of that set
  in S2 to S4, the lookup in S5 checked liveness a cycle earlier, possibly before a drain bit was set. The
  walker waits for that write slot and then visits the set normally. Without
  this wait, an entry for a backend drained in that cycle could outlive the
  sweep.
* While the walker's invalidation of a set waits for its write slot, it is
  forwarded into lookups of that set (see Forwarding). If a lookup's write
  reaches the same set first, the walker drops the ways that the lookup wrote.
  Every removal is then counted once, by the write that makes it.

Outside a sweep, and with ``CONTROL.WALK`` set, the walker takes a whole frame
for itself after 64 frames without a visit. It reads in that frame's read slot
and writes in the write slot that the missing descriptor leaves free one frame
later. Under full traffic confined to the bank of the walker's next set, this
costs one frame in 65, and the rate can fall to 130 clocks for 64 descriptors
(2.03). Traffic spread over both banks gives the walker free slots, and it
then has no need to take a frame.

Ageing
~~~~~~

The age count is 7 bits, and an entry is expired when the count minus its
stamp, modulo 128, is at least ``TIMEOUT``. An expired entry that nobody
removes looks young again after ``128 - TIMEOUT`` more ticks. The walker must
therefore reach every set within that time.

Its slowest pass outside a sweep is one visit per 65 frames, which is 512 x 65
= 33,280 frames, or 66,560 cycles. The rule for software follows.

``(AGE_TICK + 1) x (128 - TIMEOUT) > 66,560``

For example, ``AGE_TICK`` = 0x3FF (1,024 cycles a tick) allows ``TIMEOUT`` up
to 62 (1,024 x 66 = 67,584 cycles). The reset values (0x3FF and 60) give
1,024 x 68 = 69,632 cycles and meet the rule. While ``CONTROL.WALK`` is 0 the walker
moves only during sweeps, and no setting meets the rule for sets without
traffic.

Drains
~~~~~~

A drain event sets one of 1,024 drain bits, one per 10-bit backend, and starts
a sweep. The bits are flops, not a macro, for three reasons. Every lookup reads
four of them in S4 (one per way) and each walker visit reads four more, which
makes eight read ports. An event must set its bit in the cycle after it is
accepted. At the end of a sweep all 1,024 clear at once. Each read port is a
1,024-to-1 multiplexer selected by a backend number read from the table.

The bit is set at the edge after the event is accepted, and a lookup in S4
from then on sees it. A descriptor accepted at the event's edge or later
reaches S4 at least four cycles after it and always sees the bit. That is
more than Tuamotu-CT interface, section Drain events, promises. The walker's
first visit of the sweep comes after the bit is set, and the S5 rule above
covers the lookup that checked liveness just before.

A sweep visits all 512 sets from the walker's next set, one set per frame. In
each walker cycle it reads one set and writes the set it read a frame earlier,
alternating banks, so that the read and the write never meet on one macro. A
sweep takes 512 frames of three cycles, which is 1,536 cycles (about 1.45 us).
An event during a sweep extends it to a full turn from the walker's next set,
so a sweep ends 1,536 cycles after its last event.

The drain bits do not enter the successor select. Software commits arc words
without the backend, and waits for their responses, before it sends the drain
event (Tuamotu-CT interface, section Drain events). A SYN that still selects a
draining backend makes an entry that is dead during the sweep and alive again
afterwards if the walker had already passed its set.

Queues, reservation and credits
-------------------------------

Decision queue
~~~~~~~~~~~~~~

Decisions leave through an 8-entry queue whose head is the port register. The
ready of the decision port drives that register's load enable through one gate,
so a word is offered until it is taken and never twice. With ``dec_ready`` high
the queue is bypassed and a decision reaches the port at the edge that ends S4.

S0 lets a descriptor into S1 only while the queued decisions plus the
descriptors in S1 to S5 are fewer than 8. At one descriptor a frame, S1 to S5
hold at most three. The pipeline keeps its full rate until five decisions are
queued, which is about ten cycles of ``dec_ready`` low. After that, S0 stops,
the input readies fall, and no decision is ever dropped.

Insert queue and credits
~~~~~~~~~~~~~~~~~~~~~~~~

Each accepted return reserves an insert-queue entry at acceptance, and a return
that misses gives its entry back in S4. ``ret_ready`` is raised only when an
entry is still free after counting the reservations of the returns in S0 to S5
and the one return that a ready already high can still admit. S0 to S5 hold at
most four returns (one waiting in S0 and three in S1 to S5 at one a frame).
The count is at most five, and the queue of 8 covers it with three to spare.
An insert is therefore never dropped, and S5 never waits for the insert queue.

Inserts leave in order, at most one a cycle, while a credit is held. The block
starts with 8 credits after each core reset and its memory clear, and the
count saturates at 15. At the highest insert rate, one every two cycles, 8
credits keep the link busy as long as a credit returns within 16 cycles of the
insert that spent it. When the receiver stops returning credits, the queue fills and
the reservations then hold returns back at ``ret_ready``.

Clocks and resets
-----------------

Clocks
~~~~~~

``clk`` is the core clock at 943 ps (1.06 GHz). ``axi_clk`` enters on its own
pin at 1,886 ps. The chip's clock generator divides it from the core clock, and
its rising edges fall on every other rising edge of ``clk``. The constraints
declare both clocks and time all paths between them as an ordinary
synchronous path, with no exception.

A path from ``clk`` to ``axi_clk`` can launch on a ``clk`` edge that has no
``axi_clk`` edge, and a path the other way can be captured on the next ``clk``
edge. A crossing path therefore has 943 ps, not 1,886. The top must keep the two
clock pins within 20 ps of each other. The constraints add those 20 ps to the
uncertainty of the crossing paths in both directions, which gives 48 ps for
setup and 28 ps for hold. In shift mode both clocks run at 10 ns.

Resets
~~~~~~

Each domain has its own active-low reset (``rst_n``, ``axi_rst_n``). Each
passes through a two-flop ``reset_sync`` that asserts and releases on its
domain's clock, and everything else resets synchronously from its output,
because the kit's scan flops have no asynchronous reset. Each domain sees the
other's synchronized reset through one register.

The minimum lengths (Tuamotu-CT interface, section Clocks and resets) cover
that chain in its slowest case.

* A core reset must reach the synchronizer output (2 ``clk`` edges), take
  effect (1 edge), and be seen by the AXI domain, whose next edge can be 2
  ``clk`` cycles away and whose register adds one ``axi_clk`` period (2
  ``clk`` cycles). That is 7 cycles, and 8 leaves one to spare.
* An AXI reset must reach its synchronizer output (2 ``axi_clk`` edges), take
  effect (1 edge), and be registered by the core (at most one ``axi_clk``
  period more). That is 4 ``axi_clk`` cycles.

Each ``clock_gate`` is forced open while its domain is in reset, so gated
registers see clock edges and take their reset values. After the core's
synchronized reset releases, the block clears every macro (256 cycles) and
keeps its ports not ready until the clear ends.

Timing budgets
--------------

The budgets below use the corner of the targets (SS, 0.63 V, 100 C), a setup
uncertainty of 28 ps, and a 5% derate on the data path. For the flops we take
the kit's LVT scan flop at SS (``SDFHx1``, 20 ps input slew, about 3 fF load):
clock-to-output 73 ps and setup 25 ps. After clock tree synthesis the derate
also applies to the clock branches below their common point, which the placed
timing run includes and these budgets do not. All figures are estimates until
the first synthesis and the placed timing run replace it.

S3, from the macros to the S3 registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Period
     - 943
   * - Setup uncertainty
     - -28
   * - Macro clock-to-output, 218 + 5%
     - -229
   * - Setup of the S3 register
     - -25
   * - Left for bank select, forwarding, compare and wire (derated)
     - 661
   * - Same, before the 5% derate
     - 630

The logic is a 2-to-1 bank select, a 3-to-1 forwarding select, and a 104-bit
equality (one XOR level and a seven-level AND tree), which we expect at about
350 ps including the short wire across an 11 um channel. The ring side is a
24-bit magnitude compare per point, which is shallower. We estimate the whole
S3 path at about 600 ps of 943.

S2, from the S2 registers to the macro inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Period
     - 943
   * - Setup uncertainty
     - -28
   * - Macro setup
     - -50
   * - Launch clock-to-output, 73 + 5%
     - -77
   * - Left for the last hash levels, address select, fanout, hold delay and wire (derated)
     - 788
   * - Same, before the 5% derate
     - 750

The address fans out to the four ways of a bank and the three ring macros, and
the select between lookup, retry, walker, commit and clear sits in front of
it. We estimate the whole S2 path at about 670 ps of 943, with the hold delay
below.

Hold at the macro inputs
~~~~~~~~~~~~~~~~~~~~~~~~

At FF the flop's clock-to-output is about 38 ps, or 36 ps with the early
derate, while a macro input needs 50 ps of hold plus 8 ps of uncertainty. Each
macro input net therefore needs about 22 ps of extra delay, placed in the
way's channel next to the macro pins. At SS that delay costs part of the S2
budget above.

Port budgets
~~~~~~~~~~~~

Each interface's budget is the outside's share of the cycle, for its inputs
and outputs alike, counted from the mean clock arrival at the block's port
registers. The inside share is the period less the budget and the 28 ps of
uncertainty. Every input goes straight into a flop and every output comes
straight from one. The inside share holds only wire and buffers, except on
the decision port, where ``dec_ready`` also drives the gate to its output
register's load enable.

.. list-table::
   :header-rows: 1

   * - Interface
     - Side
     - Period (ps)
     - Outside (ps)
     - Inside (ps)
   * - SYN misses
     - west
     - 943
     - 330
     - 585
   * - SYN-ACK returns
     - west
     - 943
     - 380
     - 535
   * - Drain events
     - north
     - 943
     - 520
     - 395
   * - Session-table inserts
     - north
     - 943
     - 425
     - 490
   * - Decisions
     - east
     - 943
     - 470
     - 445
   * - AXI4-Lite
     - south
     - 1,886
     - 940
     - 918

The tightest is the ready gate of the decision port: 943 - 470 - 28 = 445 ps
for the input wire, one gate, the fanout to 33 load enables and the register's
setup. With the 25 ps setup and the derate taken off, about 400 ps remain.
``axil_bready`` and ``axil_rready`` do the same within 918 ps.

Scan and clock gating
---------------------

Every flop except the reset synchronizers is a scan flop. There are eight
chains, and no chain mixes clocks: chains 0 to 6 are on ``clk`` and chain 7 is
on ``axi_clk``. No lockup latch is needed. Chain lengths are set at scan
insertion, which balances the seven ``clk`` chains, and the scan run records
them.

Clock gates are ``clock_gate`` wrappers around the kit's integrated clock gate.
Their test enable is ``scan_en``, which makes the gated registers shift in
shift mode, and their enable is forced high while the domain is in reset. In shift mode
both clocks run at 10 ns and ``scan_en`` is high.

Floorplan
---------

Size
~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells after synthesis (estimate)
   * - Input stage and S0
     - 1,200
   * - Toeplitz hash and key
     - 7,500
   * - Pending-table access, forwarding and compare
     - 5,000
   * - Ring select and staging
     - 2,000
   * - Decision, decision queue, insert queue and credits
     - 2,000
   * - Walker and drain bits
     - 5,500
   * - AXI slave, registers and counters
     - 4,500
   * - Control, resets and clock gates
     - 1,300

That is about 29,000 cells. Timing-driven mapping, scan insertion, the clock
tree and repair bring it near 46,000 placed cells, and the first synthesis will
replace these counts. The way count of the pending table (``PENDING_WAYS``)
moves the size most. Four ways are planned, and three or four are accepted
after trial synthesis. The figures below assume four.

Die size
~~~~~~~~

Utilization here is the standard cells' area over the core area outside the
macros. It is the only reading under which 46,000 cells at 51% and 50,000 cells
at 55% share one outline. The die is a rectangle 1.4 times as tall as it is
wide.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Cell area, 46,000 placed cells (estimate)
     - about 7,500 um2
   * - Core area outside the macros, 7,500 / 0.51
     - 14,706 um2
   * - Macro area, 10 x 16.72 x 84 + 8.36 x 42
     - 14,045 + 351 = 14,396 um2
   * - Core area
     - 29,102 um2
   * - Width, square root of 29,102 / 1.4
     - 144.2 um
   * - Height, 1.4 x width
     - 201.9 um
   * - Macros' share of the core
     - 49.5%
   * - Final revision, 50,000 cells at the same mean cell size (about 8,150 um2)
     - 55.4%

The cell area is an estimate from the unit counts above and will be replaced
by the first synthesis, which fixes the outline at RTL freeze. The floorplan
rounds the core to the row and site grid and adds its edge margin around it.

Macro placement
~~~~~~~~~~~~~~~

The macros' pins are all on one long edge. Each way's two banks stand as a
facing pair, bank 0 mirrored (MY) and bank 1 unmirrored (R0), so that both
pin edges open onto an 11 um channel. The channel holds that way's bank
select, forwarding select and compare, and the hold delay of the macro inputs.

* The pending table is two tiers of two facing pairs in the north-east:
  4 x 16.72 + 2 x 11 = 88.9 um wide and 2 x 84 = 168 um tall. Each channel
  runs through both tiers.
* The ring is one facing pair with the 256x32 macro above one of them, in the
  south-west: 2 x 16.72 + 11 = 44.4 um wide and 84 + 42 = 126 um tall.

Across the die, 88.9 + 44.4 = 133.3 um of the 144.2 um are macros, and the two
blocks overlap over at least 168 + 126 - 201.9 = 92 um of height. Over that
band only about 11 um of width is left between them. The floorplan script
checks that the macros fit the die that the trial placement gives.

Placement of the logic
~~~~~~~~~~~~~~~~~~~~~~

The logic follows the data from west to east. The input registers and hash sit
at the west pins, north of the ring column. The pipeline control and the
decision logic sit between the ring and the pending table, the decision queue
at the east pins below the pending table, and the AXI slave and registers along
the south edge. The walker, drain bits and insert queue sit at the north edge,
west of the pending table. Soft blockages keep the placer out of the channel
mouths.

The open areas of the core and the logic planned for them are below, at 51%
and scaled from the unit estimates in Size (estimates).

.. list-table::
   :header-rows: 1

   * - Open area
     - Size (um2)
     - Planned logic
     - Needed at 51% (um2)
   * - North-west corner, above the ring column and west of the pending table
     - 4,200
     - input stage, hash, walker, drain bits, insert queue
     - about 7,700
   * - Gap between the ring column and the pending table
     - 1,000
     - pipeline control, decision
     - about 900
   * - South strip, below the pending table
     - 3,380
     - AXI slave, registers, counters, decision queue
     - about 2,600
   * - Channels of the pending table
     - 3,700
     - bank select, forwarding, compare, hold delay
     - about 2,500
   * - Channel and corner of the ring column
     - 2,430
     - ring select, staging
     - about 1,000

The north-west corner is the crowded one. It holds little more than half of
what the data flow puts there. The walker's per-way checks are expected to
move into the pending-table channels beside the ways they read, and part of the drain bits
and the insert queue into the ring column's spare area. The trial placement
decides this, and the floorplan run records the result.

Pins
~~~~

The pins follow the same data flow. Misses, returns and the core clock and
reset are on the west edge north of the ring column, drain events and inserts
on the north edge west of the pending table, decisions on the east edge below
the pending table, and the AXI4-Lite bus, its clock and reset and the scan
ports on the south edge. Tuamotu-CT integration notes, section Pins, gives the
counts.

Layers and power
~~~~~~~~~~~~~~~~

Signals use M1 to M7. M7 runs north to south at a 64 nm pitch, and every third
M7 track stays empty for the chip's buses crossing the block, about 750 tracks
over the width. The power grid has followpin rails, straps on the middle
layers that reach the macros' M4 supply pins, and straps on M8 and M9. The
block's power pins are on M9. Vias from M8 down to M6 land only on the M7
tracks that the block may use.

The static IR drop is held to 3% per rail (about 19 mV at 0.63 V). For the
analysis each 256x128 macro draws 5 mW and the 256x32 draws 2 mW, 52 mW in
all, plus the standard cells at the activity of the workload run.

Vt use
~~~~~~

LVT is the main flavour. SLVT is used only where timing needs it and is held
to at most 25% of cells, for the NIC's leakage budget. The paths that are
expected to need it are the S3 compare, the S2 address fanout and the ready
gate of the decision port. A project script counts the mix on the placed
design.

Final revision
--------------

The final revision adds admission limits, given in Tuamotu-CT final revision.
It keeps the stage count, the write schedule and the forwarding window of the
base. Its group check joins the point eligibility in S3, beside the position
compares. It reads the group of the point's backend (bits 9 to 5), selects
that group's over-limit flag (a 32-to-1 select), and takes it out of
eligibility. The pick of the first eligible point stays in S4, as in the base.
The select runs beside the 24-bit position compares, after the macro's 218 ps,
and the placed timing run of the final revision checks it.

The group counters are 12 bits wide, not 10. The pending table holds 4 x 512 =
2,048 entries and all of them can belong to one group. A 10-bit counter would
wrap at 1,024 and let the group through again. A counter counts up to
2,048 with its two extra bits, and a group is over its limit whenever either
extra bit is set, whatever the limit. The rest of the counting rule is given
in Tuamotu-CT final revision, section Group counters.

The final revision keeps the outline, the pin positions and the power grid of
the base, at about 55% utilization, and everything inside may be redone.
