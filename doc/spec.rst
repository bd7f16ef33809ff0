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
This page says how the RTL produces that behaviour, and derives the sizes and
margins that the implementation is held to.

Design
------

A descriptor passes through the block as follows.

1. It is accepted on the miss port or the return port into that port's input
   register. The readies are raised only in the cycle before a frame's issue
   edge, so the descriptor is normally issued at the next edge. Descriptors are
   served in acceptance order, and a miss accepted on the same edge as a return
   goes first.
2. S1 computes the whole 32-bit Toeplitz hash straight from the input register.
   The issue edge registers the hash, and with it the macro addresses: bits 31
   to 24 name the arc, bits 31 to 8 are the ring position, and bits 8 to 0 name
   the pending-table set, with bit 8 as the bank.
3. In S2 the addresses go through the macro address selects, and the four ways
   of the set's bank and the three ring macros sample them at the end of the
   cycle.
4. In S3 the macros deliver the set (four 128-bit entries) and the arc (288
   bits). The write of the descriptor one frame ahead is forwarded into the
   set, the four tuples are compared with the descriptor's tuple, and each of
   the eight points is compared with the ring position. The liveness register
   loads each way's backend and age stamp, together with the 32 drain bits of
   the backend's group and the entry's age.
5. S4 decides. It finishes each way's liveness (a 32-bit select of the drain
   bit and an expiry compare), picks the successor point or the fallback,
   chooses the way to write and lists the ways to clean. The decision enters
   the decision queue at the end of S4.
6. S5 holds the entry write and, for a matching SYN-ACK, the insert. The
   decision is offered at the port in S5, and the write lands at the end of
   the next write slot.

Alongside the pipeline, the walker cleans expired entries and, after a drain
event, entries that point at the drained backend. The AXI4-Lite slave runs on
``axi_clk`` and passes register accesses to the core domain, where every
register, counter and table lives.

Pipeline
--------

Frames and slots
~~~~~~~~~~~~~~~~

The macros are single-port. A descriptor reads its set once and may write it
once, so the pending table works in frames of two cycles, a read slot and a
write slot. In a read slot the macros of the lookup's bank sample its read
address, and in a write slot they sample the entry write of the descriptor one
frame ahead. One descriptor is issued per frame, at the edge that ends the
frame, which is the rate of one descriptor every two clocks.

During a drain sweep a frame has a third cycle after the write slot, the walker
slot, and descriptors run at one every three clocks. A frame takes its length
from ``STATUS.SWEEP`` at its first edge, so the switch happens between frames.

.. list-table::
   :header-rows: 1

   * - Stage
     - Registered at its start
     - Work in the cycle
     - Two-cycle frame
     - Three-cycle frame
   * - S1
     - input register (tuple, tag, flags, kind)
     - AND with the key windows and the 104-input XOR tree of every hash bit
     - write slot
     - walker slot
   * - S2
     - hash (arc, ring position, set)
     - macro address select (clear, lookup, walker, commit), drive to the macros
     - read slot
     - read slot
   * - S3
     - macro addresses (inside the macros)
     - macros read, bank select, forwarding, four tuple compares, eight position
       compares, loading of the liveness register
     - write slot
     - write slot
   * - S4
     - per-way match, valid and generation, point eligibility, liveness register
     - drain-bit select and expiry compare, hit, successor or fallback, victim
       way, ways to clean, retry check
     - read slot
     - walker slot
   * - S5
     - way enables, new entry, removal counts; decision in the queue
     - decision at the port, entry write at the end of the next write slot
     - write slot
     - read slot and write slot

In a three-cycle frame S5 lasts two cycles, because the write slot that follows
S4 is one cycle further away.

Input registers
~~~~~~~~~~~~~~~

Each input port has a one-entry input register and a registered ready. The
input stage raises a ready for one cycle per frame, in the cycle that ends one
edge before the issue edge (the read slot of a two-cycle frame, the write slot
of a three-cycle one), and only when no descriptor will be left in the input
registers after the issue edge that follows. A descriptor accepted at that edge
is hashed in the next cycle and issued at the edge after it, so it does not
wait in the input register beyond S1, unless that edge issues nothing. An issue
edge is held back while the decision queue has no room (see Output queues), in a
frame that the walker takes for itself (see The frame taken for the walker) and
while a lookup is retried (see Arc commit and retry). The readies do not look
ahead at these, so the descriptor that the last ready admitted waits in its
input register until the next edge that issues. This replaces the two-entry
skid buffers of the plan. It costs no rate, because a frame issues only one
descriptor anyway.

When both ports have a descriptor waiting, the readies alternate between them
from frame to frame. When both readies are high and both ports transfer at one
edge, the miss is issued first and the return one frame later. The readies then
stay low for that frame. The return's ready also needs room in the insert queue
(see Insert queue and credits). No descriptor is ever issued ahead of one that
was accepted before it.

Example: a SYN and its retransmit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

SYN A and its retransmit B are accepted two cycles apart for set 0x0A5 (bank
0), in two-cycle frames. Issue edges are the odd edges, read slots end at even
edges and write slots at odd ones. Each row gives what is registered at that
edge and what happens in the cycle after it. The last column gives what the
bank 0 macros sample at that edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - SYN A
     - Retransmit B
     - Bank 0 macros sample
   * - 0
     - accepted into the miss input register, S1 hash
     -
     -
   * - 1
     - issued, S2, set 0x0A5 and its arc driven to the macros
     -
     - write slot (an earlier descriptor's write, or free)
   * - 2
     - S3, set and arc read, no way matches the tuple, point 2 is the first
       point above the hash position
     - accepted, S1 hash
     - read of set 0x0A5 for A
   * - 3
     - S4, way 0 is not live, decision ``SYN_POINT``, new entry for way 0 with
       point 2's backend
     - issued, S2
     - write slot
   * - 4
     - S5, decision in the queue head, ``dec_valid`` high
     - S3, the macros still hold the old set, A's entry is forwarded from S5
       and B matches way 0
     - read of set 0x0A5 for B
   * - 5
     - decision taken, entry written to way 0
     - S4, way 0 is live, decision ``SYN_HIT`` with A's backend, entry unchanged
     - write of A's entry
   * - 6
     -
     - S5, decision in the queue head, ``dec_valid`` high
     - read slot (next descriptor)
   * - 7
     -
     - decision taken
     - write slot, nothing for B

B's read at edge 4 comes one edge before A's write at edge 5, and it is the S5
register that lets B see A's entry. A descriptor one more frame behind (read at
edge 6) finds A's entry in the macro itself. One register of forwarding is
therefore enough at two cycles per frame, and also at three, because the write
slot of one frame always comes before the read slot of the frame after it.

Example: a SYN and its SYN-ACK
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Take SYN A and SYN-ACK C, both accepted at edge 0. A runs as in the previous
example. C stays in the return input register for one more frame, is hashed in
the cycle before edge 3 and is issued at edge 3, so from then on it runs as B
did.

.. list-table::
   :header-rows: 1

   * - Edge
     - SYN A
     - SYN-ACK C
   * - 0
     - accepted, S1
     - accepted, waits behind A
   * - 2
     - S3, no way matches the tuple
     - S1 hash
   * - 3
     - S4, decision ``SYN_POINT``
     - issued, S2
   * - 4
     - S5, decision offered
     - S3, A's entry forwarded from S5, C matches way 0
   * - 5
     - decision taken, entry written
     - S4, way 0 is live, decision ``ACK_MATCH``, way 0 to be invalidated
   * - 6
     -
     - S5, decision offered, insert queued and ``ins_valid`` high if a credit
       is held
   * - 7
     -
     - decision taken, way 0 written invalid

Serving the two in acceptance order is what makes this work. With round-robin
service, C could have gone ahead of A, missed, and been decided ``ACK_MISS``.

Latency
~~~~~~~

Latency counts from the edge that accepts a miss to the edge that takes its
decision. A miss is hashed in the cycle after its acceptance and spends four
more cycles in S2 to S5, so its decision is taken at the fifth edge (A above).
That holds in three-cycle frames too, because the ready there opens in the
write slot and S4 falls in the walker slot, so S5 starts in the next read slot.
The bench's workload run measures ``miss_latency_max`` at 5.

Without contention, the one longer case is a frame that the walker takes for
itself outside a sweep (see Walker). The input stage does not hold its ready
back for it, so a miss accepted just before that frame waits one frame and is
decided after 7 cycles. Both are within the limit of 8.

A return accepted at the same edge as a miss waits one frame more (7 cycles, 8
in three-cycle frames, 9 if the walker also takes the frame), and returns are
not held to the latency limit. What lengthens latency beyond this is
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
write mask, and a write is always a whole word. Because each way is its own
macro, a lookup can write several ways of its set in one write slot (a new
entry in one way and invalidations in others). The three ring macros are always
read together and written together, and they cannot hold half an arc.

After a core reset the block writes zero to all 256 words of each macro, all
macros in parallel, which takes 256 cycles. A zero entry is invalid and a zero
arc word has no eligible point.

The kit's fakeram Liberty gives a clock-to-output of 218 ps, and a setup and a
hold of 50 ps on every input. It is a single typical model (0.7 V, 25 C) that
is used at all corners, so the constraints derate the macros by 10% instead of
the 5% of the standard cells. Each timing figure below that involves a macro is
an estimate that rests on that model.

Forwarding
----------

A lookup reads its set one edge too early to see the write of the descriptor
one frame ahead. The S5 entry write is therefore forwarded into the four ways
in S3, when it is for the same set: each way that it writes is replaced by the
written word (a new entry, or an invalid word). The forwarded tuple is compared
outside the macro path, so the forwarding select acts on one match bit per way
and on the narrow fields (valid, backend, generation, stamp).

Nothing else needs forwarding. The walker never has a write pending on a set
that a lookup has read or is about to write (see Walker), so the plan's
forwarding of the walker's invalidation and its cancellation by lookup writes
are not built.

The compare covers all four ways at 104 bits each, right at the bank-select
outputs in each way's channel. The final revision keeps this stage count,
write schedule and forwarding window.

Arc commit and retry
--------------------

Software fills the staging register (nine words) and writes ``COMMIT``. The
staging register and the commit logic sit in the core domain. The commit writes
the three ring macros in the first cycle in which no lookup reads the ring,
which is any cycle but the read slot of a frame with a lookup in S2, and only
then lets the slave send the write response. Any lookup that reads the arc
after that edge gets the new word.

A commit is also never written in the write slot just before a frame taken for
the walker (section The frame taken for the walker). It waits one cycle and is
written in that frame's read slot, where no lookup reads the ring. A retry in
that slot would hold the liveness register through the taken frame, so the
walker could not read, while its frame count started again. With such a commit
at every taken frame the walker would stop (design review, F2). The cost is a
write response two edges later in that one slot.

A lookup in S3 in the cycle in which a commit to its arc is written has read
the old word and would decide with it after the commit. It is retried instead.
It keeps its table view and its ways in the liveness register, reads the arc
again in the next read slot, passes S3 again for the ring only, and then
decides. The drain and age state of its ways is recomputed at every edge, so
the decision sees the state of the cycle in which it is taken. The descriptor
behind it is issued one frame later, and decisions keep their order. A commit
in any other cycle meets no lookup that still has to read the arc, so no other
case needs a retry. An entry and its insert carry the generation of the arc
word that the decision used. ``ARC_RETRIES`` counts each retry.

A retried lookup is decided three cycles after the commit edge that retried it
(four in three-cycle frames). The next commit needs its write response to cross
to the AXI domain and a new access to cross back, which takes longer. A lookup
is therefore retried at most once per commit and cannot be starved.

Walker
------

The walker visits the 512 sets in turn. A visit reads a set, checks its ways
and writes back the ways that are valid and expired or drained. The rules
below carry out Tuamotu-CT interface, section Walker.

* A lookup cleans its own set. Every way that it sees valid and expired or
  drained is invalidated in its own write, so a set with traffic does not wait
  for the walker.
* A drained entry is dead to lookups as soon as its drain bit is set, whether or
  not the walker has reached it.
* A visit that meets a lookup of its set in flight is dropped, and the walker
  moves to the next set. In flight means in S2 to S5, including a lookup
  waiting for a retry. The lookup sees the same drain bits and age count as the
  walker would, and cleans the set.
* A visit whose set is read by a lookup after the walker's own read, and before
  the walker's write, is also dropped, for the same reason.

With these rules a walker visit and a lookup of the same set never overlap, so
no entry is lost and no removal is counted twice. The walker is also the only
user of the liveness register besides S4, which is why it is small (319
cells).

Visits
~~~~~~

A visit takes four steps, one at a time.

1. Read. The walker reads its set in a cycle where its bank is idle, no lookup
   reads a set and no lookup waits for a retry. It never reads in a read slot that has a lookup, even in
   the other bank, because its data would then load the liveness register at
   the same edge as that lookup's.
2. Data. The set comes out of the macro, and the liveness register loads the
   walker's four ways at the end of the cycle. That edge never starts an S4.
3. Check. The ways to remove and the removal counts are registered.
4. Write. The walker writes the ways to remove in the first cycle in which its
   bank is idle. A visit that has nothing to remove ends here without a write.

The visits are not overlapped, so a visit takes four cycles at least. At idle
a sweep of 512 sets therefore takes 512 x 4 = 2,048 cycles, plus the few cycles
between the drain event and the first visit. The walker run of the bench sees
``STATUS.SWEEP`` fall 2,039 to 2,060 cycles after a drain event at idle (it
polls the register over AXI, so it sees a window). Under full traffic in
three-cycle frames, the walker slot is always free to read and to write, so a
visit takes at most six cycles (read in a walker slot, write in the next one,
read again in the next write slot or walker slot). A sweep under full traffic
therefore takes at most about 3,080 cycles (3.3 us).

Outside a sweep the walker visits only while ``CONTROL.WALK`` is set, and it
then uses the free slots that the traffic leaves. Random traffic over both
banks leaves plenty.

The frame taken for the walker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Traffic that keeps the walker's bank busy in every slot, with a write from
every lookup, leaves the walker nothing. For that case, outside a sweep and
with ``CONTROL.WALK`` set, the walker counts frame
ends since its last visit ended (a dropped visit counts as a visit). When the
count reaches 64, the next issue edge issues no descriptor. The frame after it
has no lookup in S2, so the walker reads in its read slot, and the frame after
that has no S5 write, so the walker writes in its write slot. The visit then
ends and the count restarts. No arc commit is written in the slot before the
taken frame, so no retry can take that frame from the walker.

At worst the walker thus makes one visit every 67 frames: the visit ends, 64
frames are counted, the next frame still issues, the following frame is the
one taken, and the visit ends one frame after that. Full traffic confined to
the walker's bank then runs at 134 clocks for 66 descriptors (2.03 clocks per
descriptor), and a miss accepted just before the taken frame is decided after
7 cycles. The walker's slowest full pass outside a sweep is 512 x 67 = 34,304
frames, or 68,608 cycles.

Ageing
~~~~~~

The age count is 7 bits, and an entry is expired when the count minus its
stamp, modulo 128, is at least ``TIMEOUT``. An expired entry that nobody
removes looks young again after ``128 - TIMEOUT`` more ticks. The walker must
therefore reach every set within that time, and the rule for software follows
from the slowest pass.

``(AGE_TICK + 1) x (128 - TIMEOUT) > 68,608``

For example, ``AGE_TICK`` = 0x3FF (1,024 cycles a tick) allows ``TIMEOUT`` up
to 60 (1,024 x 68 = 69,632 cycles). The reset values are 0x3FF and 60, so they
meet the rule with one tick to spare. While ``CONTROL.WALK`` is 0 the walker
moves only during sweeps, and no setting meets the rule for sets without
traffic.

Liveness register
~~~~~~~~~~~~~~~~~

The liveness register holds, for each of the four ways of the set in S4 or of
the set that the walker checks, the backend, the stamp, the 32 drain bits of
the backend's group (backend bits 9 to 5) and the entry's age at the current
and at the next count. It is loaded at the end of S3 by the lookup, or at the
end of the walker's data step, and it holds through a retry. The group select
(a 32-to-1 select of 32-bit words) and the age subtraction therefore run in S3,
and S4 keeps only a 32-bit select of the drain bit (backend bits 4 to 0), a
7-bit compare with ``TIMEOUT`` and the choice between the two ages.

The early part is reloaded at every edge, also while the ways hold, and the
register corrects for what happens at its load edge: a drain bit that an event
sets at that edge, the bits that clear at the end of a sweep, and a step of the
age count. Its outputs are therefore exactly the state of the cycle in which
they are used. A drain bit set at the edge that starts an S4 is seen by that
S4.

Drains
------

A drain event sets one of 1,024 drain bits, one per 10-bit backend, and starts
or extends a sweep. The bits are flops, not a macro, because an event must set
its bit in the cycle after it is accepted, all 1,024 clear at once at the end
of a sweep, and four read ports (one per way of the liveness register) read
them in every cycle.

The event is accepted at one edge and its bit is set at the next. A lookup
whose S4 starts at that second edge or later sees the bit. In two-cycle frames
that covers every descriptor accepted after the event and those accepted up to
two cycles before it, which is more than Tuamotu-CT interface, section Drain
events, promises. The bench's walker run shows the edge: a retransmit accepted
two cycles before the event gets a new backend, and one accepted three cycles
before it hits the old entry.

Sweeps
~~~~~~

The cycle after the bit is set, the sweep restarts. It then needs 512 counted
visits, starting from the walker's current set. A visit counts when its read
comes after the restart cycle, and a dropped visit counts when it is dropped
after the restart cycle. The visit under way at the restart does not count, so
a turn that starts during a visit ends by visiting that set again. An event
during a sweep restarts the count, which extends the sweep to a full turn from
there. After the last counted visit ``STATUS.SWEEP`` falls and, one cycle
later, every drain bit clears. A bit that an event sets in that cycle survives
the clear and starts a new sweep.

The counting rule is what makes dropping safe. A lookup that causes a counted
visit to be dropped is meant to reach S4 after the bit was set, so that it
removes the drained entries of its set itself. The Protocol models document,
section Counterexamples, gives the cases that the walker's rules must survive
(a lookup that compared before the bit was set, and a set left to a lookup at
the very end of a sweep), and the bench's walker run repeats each of them at
the ports.

Late lookups
~~~~~~~~~~~~

One case needs a rule of its own. In a three-cycle frame S5 lasts two cycles,
so a lookup in the second cycle of S5 (the write slot) decided two cycles
earlier, in the walker slot. When a drain event is accepted at the edge that
starts that S4, the lookup does not see the bit, and its write will not clean
an entry of the drained backend. The walker therefore never leaves a set to an
S5 write whose S4 came before the latest sweep restart (a flag set by each
restart and cleared by each S4 marks it). It waits one cycle, while that write
lands, and then reads and checks the set itself. A directed simulation that
moved the event over every offset of 20 frames showed 47 surviving entries in
5,760 trials without this rule and none with it.

Software rule
~~~~~~~~~~~~~

The drain bits do not enter the successor select. Software commits arc words
without the backend, and waits for their responses, before it sends the drain
event (Tuamotu-CT interface, section Drain events). A SYN that still selects a
draining backend makes an entry that is dead during the sweep and alive again
afterwards if the walker had already passed its set.

Queues, reservation and credits
-------------------------------

Output queues
~~~~~~~~~~~~~

The decision queue and the insert queue are one design, 8 entries deep. The
head register drives the port, and a circular buffer of seven slots sits
behind it, with one-hot write and read pointers and a count of 0 to 8. A push
into an empty queue loads the head. A push into an occupied queue writes the
slot at the write pointer whether or not the head is taken in that cycle, so
the push never waits for the pop. A pop reloads the head from the oldest slot,
or straight from the push when nothing else is behind the head.

``dec_ready`` goes through one AND gate with ``dec_valid``, and that pop drives
only the head's load enable, the read pointer, the count and ``dec_valid`` (44
flops). A word is offered until it is taken and never twice. With
``dec_ready`` high the queue holds at most the head, and a decision reaches the
port at the edge that ends S4.

S1 issues a descriptor only while the lookups in S2 to S4 and the queued
decisions leave room for it in the queue. When ``dec_ready`` falls at one
descriptor a frame, the lookups in flight and the head already hold part of
that room. A directed simulation of both revisions saw the ports accept 6 or
7 more descriptors, the last 11 or 12 cycles after ``dec_ready`` fell. After
that, issue stops, the input readies stay low while a descriptor waits in an
input register, and no decision is ever dropped. At most 10 descriptors are accepted and not yet
decided: 8 from S2 to the decision queue and one in each input register.

Insert queue and credits
~~~~~~~~~~~~~~~~~~~~~~~~

The return port's ready rises only while the returns in the input register, in
S2 to S4 and in the insert queue are fewer than 8, so with the one return that
the ready then admits the queue of 8 is never overrun. A return that misses
leaves the count at the end of S4. An insert is therefore never dropped, and
S5 never waits for the insert queue.

Inserts leave in order, at most one a cycle, while a credit is held. The head
is sent in the cycle after it is known to be there with a credit in hand, so an
insert leaves in S5 of its SYN-ACK at the earliest. The block starts with 8
credits after each core reset and its memory clear, and the count saturates at
15. A returned credit is registered and counted at the next edge, and
``ins_valid`` is a flop loaded from the count's next value, so a credit
returned k cycles after the insert that spent it lets another insert leave k + 2
cycles after that insert at the earliest. At the highest insert rate, one every
two cycles, 8 credits must each serve again 16 cycles after the insert that
spent them, so the link stays busy as long as each credit comes back within 14
cycles (Tuamotu-CT integration notes, section Credit link, defines the
count). This turnaround is the
shortest that the ports allow, because every input goes straight into a flop
and every output comes from one.

When the receiver stops returning credits, the queue fills and the reservations
then hold returns back at ``ret_ready``.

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
keeps its ports not ready until the clear ends. The walker starts at set 0
after a core reset, as Tuamotu-CT interface states, and the frames that it
takes for itself on its first pass show it at the ports.

Register defaults
~~~~~~~~~~~~~~~~~

``AGE_TICK`` resets to 0x3FF and ``TIMEOUT`` to 60, which meet the walker's
ageing rule above. ``CONTROL.WALK`` resets to 1.

Timing budgets
--------------

The budgets below use the corner of the targets (SS, 0.63 V, 100 C), a setup
uncertainty of 28 ps, and the derates of the constraints: 5% on the standard
cells and nets, 10% on the macros. For the flops we take the kit's LVT scan
flop at SS (``SDFHx1``): clock-to-output 73 ps (77 ps derated) and setup 25 ps.
Each stage is given its budget for logic and wire, derated and before the
derate, and the worst path that the newest placement found in it. That run
places the netlist with ideal clocks, so the clock tree's skew is still to
come.

.. list-table::
   :header-rows: 1

   * - Stage
     - From
     - To
     - Launch (ps)
     - Setup (ps)
     - Left, derated (ps)
     - Left, before derate (ps)
   * - S1
     - input registers
     - hash register
     - 77
     - 25
     - 813
     - 774
   * - S2
     - hash register
     - macro address, enable and data inputs
     - 77
     - 50
     - 788
     - 750
   * - S3
     - macro outputs
     - S4 register, liveness register
     - 240
     - 25
     - 650
     - 619
   * - S4
     - S4 and liveness registers
     - S5 register, queue head and slots
     - 77
     - 25
     - 813
     - 774

Each figure is 943 ps less 28 ps of uncertainty, the launch and the setup.

S1 and S2
~~~~~~~~~

S1 holds the whole hash: the input select between the two input registers, an
AND with the key window and a 104-input XOR tree (seven levels of two-input
XOR) for each of the 32 bits. The plan split the hash over two stages. The
built pipeline computes it in one, so the macro addresses are registered at
the end of S1 and S2 holds only the address selects, the fanout to the four
ways of each bank and the three ring macros, and the hold delay of the macro
inputs. Neither stage appears among the worst paths of the placement.

S3
~~

S3 has two kinds of path. The tuple side is the 2-to-1 bank select, the
forwarding select and a 104-bit equality per way, into the S4 register. The
ring side is a 24-bit magnitude compare per point. The longer one is the load
of the liveness register: the bank select and forwarding select of each way's
backend, the choice between lookup and walker, and the 32-to-1 select of the
backend's drain-bit group, whose five select bits fan out to 1,024 inputs per
way.

In the newest placement every one of the ten worst paths of ``clk`` ends at
the drain-group bits of the liveness register, with a slack of +6.1 ps (the
path from the set in the hash register through the forwarding compare) and
+8.2 ps (from a macro output, whose clock-to-output there is 239.8 ps with its
derate). S3 is now the tightest stage.

S4
~~

S4 is the 32-bit drain-bit select (an AND with a one-hot mask and an OR of 32
bits), the expiry compare, the live ways, hit and victim way (age compares
between the four ways), the successor pick, and the decision and insert words
into the queues. Before the liveness register took the group select, S4 read a
1,024-to-1 select per way, and the trial placement's worst path ran from the
liveness register through it to an insert-queue slot at -92.1 ps. With the
select moved, S4 is no longer among the ten worst paths of the newest
placement.

Hold at the macro inputs
~~~~~~~~~~~~~~~~~~~~~~~~

At FF a macro input needs 50 ps of hold plus 8 ps of uncertainty, while a flop
and one gate reach it in about 51 ps. The newest placement shows the ring data
inputs short by up to 9.9 ps, before the clock tree and hold repair. The repair
places the delay in the ways' channels and the ring channel, next to the macro
pins, and at SS that delay comes out of the S2 budget.

Port budgets
~~~~~~~~~~~~

Each interface's budget is the outside's share of the cycle, for its inputs
and outputs alike, counted from the mean clock arrival at the block's port
registers. The inside share is the period less the budget and the 28 ps of
uncertainty. Every data input goes straight into a flop and every output comes
straight from one. The valid inputs pass one AND gate with their registered
ready on the way to the input registers' load enables. The decision port's
``dec_ready`` drives its gate to the queue (see Output queues).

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
for the input wire, one gate, the fanout to 44 flops and their setup. With the
25 ps setup and the derate taken off, about 400 ps remain. ``axil_bready`` and
``axil_rready`` do the same within 918 ps, each into its own channel's output
register.

Scan and clock gating
---------------------

Every flop except the four reset synchronizer flops is a scan flop. There are
eight chains, and no chain mixes clocks: chains 0 to 6 are on ``clk`` and chain
7 is on ``axi_clk``. No lockup latch is needed. Scan insertion balances the
seven ``clk`` chains. In the newest placement they hold 632 or 633 flops each
and chain 7 holds 163.

The chains are first stitched by position at global placement, in seven
vertical strips of the ``clk`` flops, up the west half of a strip and down
its east half. The tree stage stitches them again once the tree stands,
from strips taken afresh from the placed flops: the flops of one clock leaf
net follow each other, the leaf groups keep the serpentine order of their
centres, and the scan ports and their buffers stay where they are. On the
base this puts about 4,180 of the 4,586 links within one leaf, against
about 1,810 in the order of global placement.

Clock gates are ``clock_gate`` wrappers around the kit's integrated clock gate
(``ICGx1_ASAP7_75t_L``). A gate latches its enable while the clock is low and
passes the next rising edge only when the enable was high. Its test enable is
``scan_en``, so in shift mode every gate is open and every gated flop shifts.
In shift mode both clocks run at 10 ns and ``scan_en`` is high.

Registers that do not load at every edge sit behind a clock gate that opens
only in the cycles in which they load, in place of a feedback mux that holds
their value. Every gate of the core domain also opens while the core is in
reset, so gated registers see edges and take their reset values. Inside a gate
the byte strobes and the bit selects still choose what is written, so those
flops keep a hold mux as well.

Which registers get a gate
~~~~~~~~~~~~~~~~~~~~~~~~~~

A group of flops that loads under one condition gets a gate when it has at
least 8 flops. Byte strobes or bit selects inside the group do not split it:
the gate opens for any write to the group, and the flops keep a hold mux for
the bytes or bits that the write leaves alone. One gate then costs less area than the feedback muxes it
replaces, and less power whenever the group loads in fewer than about
nine cycles in ten (see Power, below). The exceptions are the
registers that cross between ``clk`` and ``axi_clk``, which stay on muxes,
because the tree stage balances them as one group across the two trees, and
the AXI4-Lite slave, whose whole domain holds 163 flops on a small tree of its
own. The walker's registers change in small groups under separate conditions,
so they stay on muxes too.

.. list-table::
   :header-rows: 1

   * - Group
     - Gate
     - Opens in the cycle that
     - Flops
   * - Hash key (``KEY0`` to ``KEY4``)
     - ``regs.key_gate``
     - writes a key word
     - 136
   * - Arc staging and commit arc (``STAGE0`` to ``STAGE8``, ``COMMIT``)
     - ``regs.arc_gate``
     - writes a stage word or starts a commit
     - 296
   * - ``CONTROL``, ``AGE_TICK``, ``TIMEOUT``
     - ``regs.settings_gate``
     - writes one of them
     - 24
   * - Counters (``SYN_POINT`` to ``RETRY``), each
     - ``regs.g_counter[i].counter_gate``
     - counts an event or takes a write
     - 11 x 32
   * - Miss and return input registers, each
     - ``core.input_stage.miss_gate``, ``return_gate``
     - accepts a descriptor at its port
     - 2 x 128
   * - S1 register (descriptor, hash, return flag)
     - ``core.s1_gate``
     - issues a descriptor
     - 161
   * - S4 register
     - ``core.decide.s4_gate``
     - captures a lookup at the end of S3
     - 274
   * - S5 register
     - ``core.decide.s5_gate``
     - holds a decision (``s4_valid``)
     - 38
   * - Drain bits, each group of 32 backends
     - ``core.drain.g_group[g].group_gate``
     - receives a drain event of the group, or ends a sweep
     - 32 x 32
   * - Drain event register
     - ``core.drain.event_gate``
     - accepts a drain event
     - 10
   * - Insert queue, each of 7 slots
     - ``core.ins_queue.queue.g_slot[i].slot_gate``
     - may push into that slot (``s4_valid``, slot selected, queue not
       empty)
     - 7 x 128
   * - Insert queue head
     - ``core.ins_queue.queue.head_gate``
     - may move a word into the head
     - 128
   * - Decision queue, each of 7 slots
     - ``core.dec_queue.queue.g_slot[i].slot_gate``
     - pushes into that slot
     - 7 x 32
   * - Decision queue head
     - ``core.dec_queue.queue.head_gate``
     - may move a word into the head (``dec_valid`` in place of a pop)
     - 32

The 68 gates hold 3,851 of the block's 4,598 flops (83.8%), and 747 flops are
not gated (both counted on the synthesized netlist by ``scripts/gated_count.py``,
which follows each gate's output through buffers to the flops' clock pins).
Valid flags (``s1_valid``, ``s4_valid``, ``s5_write`` and the queues' counts)
stay outside the gates, because they must clear when nothing loads. A queue head loads only when a word moves into it: from
the oldest slot on a pop, or from the push into an empty queue or one that
pops its last word in the same cycle. An empty queue's head is not read, so it
keeps its last word.

These registers stay on feedback muxes or load at every edge:

.. list-table::
   :header-rows: 1

   * - Registers
     - Flops
     - Why not gated
   * - Liveness register (``core.liveness``)
     - 386
     - loads at every edge
   * - Register answer (``regs.answer_*``)
     - 34
     - crosses to ``axi_clk``
   * - AXI4-Lite slave
     - 163
     - ``axi_clk`` domain, crossing registers
   * - Walker, queue pointers, counts and credits, age counter, clear address
     - 122
     - groups of 10 flops or fewer, each with its own condition, or loaded at
       every edge
   * - Frame, valid flags, events, readies and other control
     - 38
     - load at every edge or groups below 8 flops
   * - Reset synchronizers
     - 4
     - not scanned

Power
~~~~~

Release 1.2 draws 102.16 mW at TT on the bench's workload (signoff's power
figure, run release_3). Of that, 85.28 mW is the macros: 52.0 mW fixed by the
limits and 33.28 mW of the macros' clock pins, which their Liberty charges at
every edge. The standard cells draw 16.9 mW: 5.76 mW sequential, 6.94 mW
combinational and 4.18 mW in the clock network (1.79 mW in the tree above the
leaves and 2.38 mW in the leaf buffers and their nets). The registers that
hold through a mux were clocked at 90% of all flop edges.

With the clocks running and no traffic (out of reset and configured, then
10 us with the walker ageing at its programmed rate, ``make idle-power``),
release 1.2 draws 42.75 mW on the base and 44.78 mW on the final revision,
of which 32.82 mW is the macros' clock pins, 5.48 and 6.61 mW sequential and
4.18 and 4.98 mW in the clock network. The three gates of release 1.2 save
1.04 mW of that, measured against the same run with their branches forced to
switch.

A flop's clock pin costs 1.27 fJ a cycle at TT, and its share of the leaf
buffer and net another 0.50 fJ. A closed gate costs 0.37 fJ a cycle and an
open one 1.06 fJ. So a gate over N flops that load in a share s of the
cycles saves power when N > (0.37 + 0.68 s) / (1.77 (1 - s)), which is 1 flop
at s = 0.25, 6 flops at s = 0.9 and 12 at s = 0.95. In area a gate (0.26 um2)
costs less than the hold muxes of two flops (0.16 to 0.25 um2 each). The rule
of 8 flops above keeps every gate clear of both limits.

The shares below are from the bench's workload and sweep runs,
``+test=workload`` and ``+test=sweep``, measured by ``scripts/load_share.sh``
on the RTL (17 reset cycles included, in which every gate opens). For release
1.2 the share is that of cycles in which the group loads, and for the gated
RTL that of cycles in which its gate is open.

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - Release 1.2, workload
     - Gated, workload
     - Gated, sweep
   * - Counters
     - 352
     - 1.000
     - 0.041
     - 0.033
   * - Miss and return input registers
     - 256
     - 0.218
     - 0.219
     - 0.156
   * - S1, S4, S5
     - 473
     - 0.436
     - 0.437
     - 0.312
   * - Drain bits
     - 1,024
     - 0.002
     - 0.002
     - 0.001
   * - Insert queue slots
     - 896
     - 0.000
     - 0.002
     - 0.001
   * - Insert queue head
     - 128
     - 1.000
     - 0.437
     - 0.312
   * - Decision queue slots
     - 224
     - 0.000
     - 0.002
     - 0.001
   * - Decision queue head
     - 32
     - 1.000
     - 0.437
     - 0.312
   * - Key, arc, settings (gated in release 1.2)
     - 456
     - 0.002 to 0.007
     - 0.002 to 0.007
     - 0.001 to 0.021
   * - Every flop of the base, share of clock edges received
     - 4,594
     - 0.901
     - 0.239
     - 0.218

In the final revision the admission-limit counters (384 flops, loaded at every
edge in release 1.2) open in 0.012 of the cycles and the limits (320 flops) in
0.002, and its flops receive 0.214 of the clock edges, against 0.915. From
these shares and release 1.2's power by group, gating saves about 5.2 mW on
the base and 5.8 mW on the final revision before the layout changes: the
drain bits 1.9 mW, the insert queue 1.7 mW, the input registers 0.5 mW, the
decision queue 0.5 mW, S4 0.3 mW and the counters about 0.6 mW.

Enable timing
~~~~~~~~~~~~~

A gate's clock pin sits on a leaf of the register tree (see below), so it sees
the edge one gate delay (30 to 45 ps at SS) before its own flops, and the gate
latches the enable at that edge. Counted from
the gate's clock, an enable has the cycle less the launching flop's
clock-to-output, the gate's setup (about 20 ps at SS) and the 28 ps of setup
uncertainty. Most enables come from registers through a few gates. Three come
from ports, each ANDed with its ready register:

.. list-table::
   :header-rows: 1

   * - Input
     - Arrives (ps)
     - Gates it opens
     - Left for logic and wire (ps)
   * - ``drain_valid``
     - 520
     - ``core.drain.event_gate``
     - 350
   * - ``ret_valid``
     - 380
     - ``core.input_stage.return_gate``
     - 490
   * - ``miss_valid``
     - 330
     - ``core.input_stage.miss_gate``
     - 540

Each figure is 943 ps less the arrival, the 28 ps of setup uncertainty, a
gate lead of 25 ps and a gate setup of 20 ps, before the 5% derate. The
tightest is ``drain_valid``, with one AND gate to its one gate.

Two load conditions arrive too late for a gate, and their gates open on an
earlier superset instead, while the flops keep the exact condition as a hold
mux behind the gate. An insert is pushed only at the end of S4's longest
chain (``retire``), so the insert queue's gates open on ``s4_valid``: the
slot that the write pointer selects, and the head when the queue is empty or
popping. A decision is popped on ``dec_ready``, which arrives 470 ps into the
cycle, so the decision queue's head gate opens on ``dec_valid``. In the first
tree of the gated base the head gate, opened by ``taken``, missed by 38 ps,
and in the final revision the insert queue's slot gates, opened by the push,
missed by 128 ps before repair. Hold at the
enables is timed at FF in both modes like any other endpoint. It is not
guaranteed by the gate's lead, because a launching flop on an early leaf can
be clocked before the gate.

Clock tree through the gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis keeps one gate per group, and placement spreads a large group over
up to 100 um. The tree stage first splits each gate's flops into clusters of at
most 32 flops within 40 um and clones the gate for each cluster, placed at its
centre, with the same enable, test enable and clock. A copy is sized for its
load, ``ICGx3`` up to 16 flops and ``ICGx5`` above. Every size has the same
2.3 fF clock pin, four times a flop's, so a copy pays for itself only over
more than about four idle flops, and copies are kept few and large.

The tree builder would put the gates on a tree of their own, high above the
registers, so while the tree is built each gate lends its place to four
stand-in registers on the clock net, whose clock pins load a leaf as much as
the gate's. After the build, the gate takes their pin on the leaf net, and
its flops are clocked one gate delay after that leaf's free flops. The tree
stage then puts a buffer in front of every leaf net whose flops are clocked
more than 12 ps before the latest leaf, and it treats gated and free leaves
alike, so every leaf ends within the 60 ps skew limit. Each trim buffer is
sized for the flops that it drives (BUFx4 up to 12, BUFx8 up to 24, BUFx12
above), since a gate's leaf holds up to 32. A trim buffer behind a
gate toggles only while the gate is open, but it clocks the gate's flops later
than the gate, and the difference comes off the enable's time. The trim also
raises the flops' mean arrival, from which the port budgets count. So a gate
whose enable would keep less than 30 ps of setup slack at SS, once the mean
arrival has risen to the trim's target, gets its trim buffers in front of it
instead. The registers that cross between the two
clocks are not gated, so the crossing balance of the tree stage is unchanged.

Before the trim, a gate whose flops' clock pins read more than 55 ps of slew
at SS is split once more, at the widest gap of its flops, onto a copy on the
same clock, enable and test enable, and a clock leaf whose flops span more
than 40 um (half the perimeter of their box) is split the same way onto a
copy of its buffer, so that every flop's clock pin stays under the 60 ps
limit whether or not the trim puts a buffer behind its gate. The macros'
clock pins are hung on the register tree after those splits, each on the
feed net of register leaves with the pin nearest it: a macro hung on a far
feed puts a long branch on a net high in the tree and makes every flop
below that net later, which raised the final revision's whole tree by
about 25 ps in its first gated layout.

Floorplan
---------

Size
~~~~

Synthesis gives about 40,000 standard cells. The table lists each unit, from
the synthesis report that keeps the hierarchy (41,068 cells in all). The
flattened netlist that the flow places has 39,990 cells and 4,867.2 um2.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area (um2)
     - Plan estimate
   * - Input registers and readies
     - 1,422
     - 263
     - 168.7
     - 1,200
   * - Toeplitz hash
     - 7,241
     - 0
     - 921.2
     - 7,500 with the key
   * - Pending-table access, forwarding and compare
     - 2,136
     - 0
     - 216.2
     - 5,000
   * - Liveness register
     - 8,652
     - 386
     - 1,003.7
     -
   * - Decision stage (S4 and S5)
     - 1,714
     - 319
     - 218.0
     -
   * - Ring select
     - 654
     - 0
     - 75.2
     - 2,000 with staging
   * - Decision queue
     - 1,158
     - 275
     - 171.6
     - 2,000 with the insert queue
   * - Insert queue and credits
     - 4,360
     - 1,048
     - 656.9
     -
   * - Drain bits
     - 4,461
     - 1,037
     - 582.5
     - 5,500 with the walker
   * - Walker
     - 319
     - 47
     - 39.3
     -
   * - Age count
     - 141
     - 23
     - 18.6
     -
   * - Pipeline control and memory clear
     - 1,686
     - 187
     - 191.1
     - 1,300 with resets
   * - Reset synchronizers
     - 6
     - 4
     - 1.3
     -
   * - Registers, key, staging and counters
     - 6,581
     - 845
     - 759.3
     - 4,500 with the slave
   * - AXI4-Lite slave
     - 537
     - 163
     - 80.0
     -

The plan estimated 29,000 cells. The difference is mostly the liveness register
and the two queues, which the plan did not count, while the walker shares the
liveness register and needs almost nothing of its own. The way count of the
pending table (``PENDING_WAYS``) stays at 4.

Placement adds the scan flops' muxes, taps, buffers and repair. The first trial
placement grew the cell area from 4,710.7 um2 at synthesis to 5,338.8 um2
placed (43,937 cells), a factor of 1.13. The newest placement, of the current
RTL, has 45,052 cells and 5,457.4 um2, a factor of 1.12.

Die size
~~~~~~~~

Utilization here is the placed standard cells' area over the core area outside
the macros and their 2 um halos. It is the only reading under which the base
at 51% and the final revision at 55% share one outline. The floorplan script
sizes the die from the synthesized cell area, times the growth factor of 1.13
from the trial placement, so that the placed cells, not the netlist, land at
51%. The die is a rectangle 1.4 times as tall as it is wide, with a core margin
of 2.16 um. The figures below are those of the newest floorplan run, which
placed the current RTL.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Synthesized cell area (39,990 cells)
     - 4,867.2 um2
   * - Core area for cells, 4,867.2 x 1.13 / 0.51
     - 10,784.2 um2
   * - Macro area, 10 x 16.72 x 84 + 8.36 x 42 (LEF outlines)
     - 14,395.9 um2
   * - Macros with their 2 um halos, clipped at the core edge
     - 17,032.4 um2
   * - Core area
     - 27,816.6 um2
   * - Die width, solving (W - 4.32) x (1.4 W - 4.32) = 27,816.6
     - 144.662 um
   * - Die, width rounded up to the 0.27 um step
     - 144.720 x 202.608 um
   * - Core
     - (2.16, 2.16) to (142.56, 200.34)
   * - Utilization of the outline by the netlist x 1.13
     - 50.96%
   * - Placed utilization (45,052 cells, 5,457.4 um2)
     - 50.58%

``make check-floorplan`` reads the placed database back and passes. It
measures 50.98% for the netlist times the growth factor, with the target at
51%, and holds the placed cells to within two points of it.

The outline has been frozen since release 1.0, so the clock-gated RTL keeps
this die (``DIE_WIDTH`` = 144.720). Its netlist has 4,766.6 um2 of standard
cells (36,018 cells) against 4,867.2 um2, because the gates replace most hold
muxes. Its first trial placement, in a die sized from it before the outline
was fixed, grew the cells by 1.05, which is the growth factor now. Placed in
the frozen outline (run gating_1) the same netlist grew by 1.105, with more
taps and repair, and filled 48.8% of the free core, against 46.4% for the
netlist times 1.05. The floorplan check judges the gated base against a
planned 47%, two points either way, as it judges the final revision against
its own figure.

Macro placement
~~~~~~~~~~~~~~~

The macros' pins are all on one long edge. Each way's two banks stand as a
facing pair, bank 0 mirrored (MY) and bank 1 unmirrored (R0), so that both
pin edges open onto an 11 um channel. The channel holds that way's bank
select, forwarding select and compare, and the hold delay of the macro inputs.
A gap of 0.2 um stays between macros that would otherwise abut.

* The pending table is two tiers of two facing pairs in the north-east:
  4 x 16.72 + 2 x 11 + 0.2 = 89.08 um wide and 2 x 84 + 0.2 = 168.2 um tall.
  Each channel runs through both tiers.
* The ring is one facing pair with the 256x32 macro above one of them, in the
  south-west: 2 x 16.72 + 11 = 44.44 um wide and 84 + 0.2 + 42 = 126.2 um tall.

The core is 140.40 um wide, so 6.88 um are left between the two blocks, more
than the one halo that they need. They overlap over 96.2 um of the core's
198.18 um height. The floorplan script stops when the blocks do not fit the die
that it derives.

Placement of the logic
~~~~~~~~~~~~~~~~~~~~~~

The logic follows the data from west to east. The input registers and hash sit
at the west pins, north of the ring column. The pipeline control and the
decision logic sit between the ring and the pending table, the decision queue
at the east pins below the pending table, and the AXI slave and registers along
the south edge. The walker, drain bits and insert queue sit at the north edge,
west of the pending table. Soft blockages keep the placer out of the channel
mouths. The floorplan check finds no cell in a halo.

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

Signals use M1 to M7. M7 runs north to south, and every third M7 track stays
empty for the chip's buses crossing the block (754 tracks over the width of
the newest floorplan). The power grid has followpin rails, straps on the
middle layers that reach the macros' M4 supply pins, and straps on M8 and M9.
The block's power pins are on M9. Vias from M8 down to M6 land only on the M7
tracks that the block may use.

The static IR drop is held to 3% per rail (about 19 mV at 0.63 V). For the
analysis each 256x128 macro draws 5 mW and the 256x32 draws 2 mW, 52 mW in
all, plus the standard cells at the activity of the workload run.

Vt use
~~~~~~

LVT is the main flavour. SLVT is used only where timing needs it and is held
to at most 25% of cells, for the NIC's leakage budget. The newest placement
uses SLVT for 1,250 cells (2.8%). A project script counts the mix on the placed design.

Hold repair
~~~~~~~~~~~

Two causes are removed before any cell is added. The scan chains are
stitched a second time once the clock tree stands, so that neighbours in a
chain share a leaf wherever the strip allows (section Scan and clock
gating), because a QN to SI link within one leaf needs no delay at the
margin and one across leaves needs about 10 ps. Each SRAM's leaf buffer is
then moved up the tree, up to two levels, while that raises the hold slack
at the macro's inputs and keeps both its setup slacks at 60 ps or more. A
macro clocked after the registers that write it would otherwise need the
difference on top of its flat 50 ps hold time on every data input. A move
that makes the latest register later is undone, because the macro's wire then
hangs on a net high in the tree and slows every register below it (50 ps in
the first gated tree, run gating_1).

Hold is repaired in three places: in the tree stage and at global route on
estimated wires, to a margin of 10 ps on both revisions, and after detailed
routing on the extraction, to 5 ps (the routed repair routes only the nets
that it changes). The routed repair covers what the estimate misses, so the
margin before routing no longer has to.

Each repair inserts the kit's hold buffers in two passes. HB4xp67 (LVT) goes
first, because it buys the most hold delay for its area. The resizer inserts
a cell only where setup at SS has room for the cell's whole delay, so the
smaller HB1xp67 (LVT) then repairs the endpoints that had too little room.
Both cells are kept out of every other repair. The figures below are the
kit's Liberty for each cell driving its own input capacitance at an input
slew of 10 ps (``scripts/hold_cells.py``). Leakage is at TT.

.. list-table::
   :header-rows: 1

   * - Cell
     - Area (um2)
     - Delay at FF (ps)
     - Delay at SS (ps)
     - FF delay per area (ps/um2)
     - Leakage at TT (pW)
   * - BUFx2_ASAP7_75t_L (the previous hold cell)
     - 0.0729
     - 11.0
     - 17.9 to 20.1
     - 151
     - 1,342
   * - HB1xp67_ASAP7_75t_L
     - 0.0583
     - 11.0
     - 18.6 to 20.2
     - 188
     - 503
   * - HB4xp67_ASAP7_75t_L
     - 0.1021
     - 32.2
     - 56.0 to 73.5
     - 316
     - 362
   * - HB4xp67_ASAP7_75t_R
     - 0.1021
     - 38.3
     - 74.1 to 98.8
     - 376
     - 40

One HB4xp67 in LVT does the work of about three BUFx2 in 1.4 times the area
of one, at a quarter of one BUFx2's leakage. For the same hold delay, the
count of hold cells falls to about a third, their area by half and their
leakage by a factor of ten. Its RVT
twin would buy 19% more delay per area and a ninth of the leakage again, but
it costs more setup for the same hold (1.9 to 2.2 ps at SS for each ps at FF,
against 1.7 to 2.0 for LVT), and RVT would be a third flavour in every stage,
in the GDS merge and in the scan simulation for a saving of a few microwatts.
We therefore stay with LVT. SLVT hold cells are never used, because they are
faster and leak ten times as much.

Verification notes
------------------

Two mutants survive the sign-off mutant check, and neither changed anything
at the ports in the bench runs or in the directed trials written to find
them. Neither has been proved equivalent.

* A request bit of the AXI slave changed in the slave's reset branch. The bit
  is written again with every new request, before the request toggle tells the
  core that the request is there. 384 trials with AXI resets of both lengths
  at every offset of a write, a read, a commit and a counter read gave the
  same results with and without it.
* The walker's idle condition during the memory clear. Every bank is busy
  during the clear, so the walker can neither read nor write. Traffic that
  starts 0 to 10 cycles after the clear gave the same taken frames with and
  without it.

A later lockstep comparison ran each mutant beside the unchanged RTL on the
same random legal stimulus (traffic, drains, credits, back-pressure, AXI
reads and writes, commits, and core and AXI resets of at least the minimum
length at random offsets) and compared every output in every cycle. About
8,000 AXI resets with the first mutant and about 2,000 core resets with the
second gave no difference at any port, on both revisions. A dump of every
net showed that only the mutated net ever differs, and only while nothing
reads it. This is simulation evidence, not a proof, and the comparison bench
is not kept in the repository. On the final revision the first mutant
becomes visible only with an AXI reset of about one ``axi_clk`` cycle, below
the interface's minimum (see the final revision's verification notes).

The walker's start set after a core reset, a survivor before, is now fixed
by the interface (set 0) and checked by ``+test=reset_core``, which counts
the frames that the walker takes for itself on its way from set 0.

Final revision
--------------

The final revision adds admission limits, given in Tuamotu-CT final revision.
It keeps the stage count, the write schedule and the forwarding window of the
base. The RTL change is a patch on the base RTL, and it adds one unit,
``ct_groups``, which holds the 32 group counters, the registered count changes
and the over-limit flags. The limits themselves are registers in ``ct_regs``.
``ct_groups`` is placed beside the ring select, between the ring column and
the registers along the south edge, because its flags feed the S3 eligibility
and its counts and limits are read over AXI4-Lite.

Group check in S3
~~~~~~~~~~~~~~~~~

The group check joins the point eligibility in S3, beside the position
compares. For each of the eight points it selects the over-limit flag of the
point's group (backend bits 9 to 5, a 32-to-1 select) and takes the point out
of eligibility when the flag is set. The pick of the first eligible point stays
in S4, as in the base, and the fallback needs no check. The select bits come
from the macro after its clock-to-output, like the drain-group select that is
already the tightest path of the base in S3. The flags themselves start at
flops and are ready in parallel with the macro read, so the check adds the
32-to-1 select and one AND to the ring side of S3. The placed timing run of the
final revision must show that it fits.

Count changes
~~~~~~~~~~~~~

S4 knows at its end which ways its write changes, and that is too late for a
per-group sum and a 12-bit add to reach 384 counter flops in the same cycle.
The lookup's changes are therefore registered at the edge that ends S4, in
these change registers:

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Loaded from
   * - rise enable
     - 1
     - a new entry, ``SYN_POINT`` or ``SYN_FALLBACK``
   * - rise group
     - 5
     - bits 9:5 of the new entry's backend
   * - fall enables
     - 4
     - each way that the write changes and that held a valid entry, or the
       ways that the walker removes
   * - fall groups
     - 4 x 5
     - bits 9:5 of each way's backend from the liveness register, or the
       walker's groups

They load at every edge, so they hold a lookup's changes for exactly one
cycle, and the counters take them at the next edge. In two-cycle frames that
is the edge of the entry write, and in three-cycle frames one edge before it.

The walker's removals use the same registers at an edge that ends no S4. The
walker's groups are taken from the liveness register in its check cycle (4 x 5
bits), and its fall enables, the ways that it removes, at its write (4 bits).
A visit that is dropped therefore counts nothing. The falls move into the
change registers at the first edge after the write that ends no S4. S4s never
end at two edges in a row, so that is one or two edges after the walker's
write, well before the walker can write again, and the counters hold them one
edge later. Each counter thus takes one rise and at most four falls a cycle,
and its update is a 12-bit add of a value from -4 to +1.

Choosing between the lookup and the walker in front of the change registers
keeps that select out of the S3 path, which starts at these registers.

Over-limit flags
~~~~~~~~~~~~~~~~

Each group's flag is computed from its counter's next value, the count with
the change that the counter takes at the coming edge, against its limit. A SYN
in S3 in the cycle after the S4 of the lookup ahead of it therefore sees that
lookup's changes one edge before the counter holds them, in the way that the
forwarding of the S5 write gives it the entry that is not yet written. In a
three-cycle frame the counter already holds them. A walker removal is seen
from the cycle in which it is in the change registers, so a SYN accepted at the
edge of the walker's write or later always sees it, and one accepted earlier
may not.

The flag follows the rule of Tuamotu-CT interface, section Admission limits,
with the compare on the counter's low 10 bits and the two extra bits ORed in.
The OR of all 32 flags is registered and forces the walker's ageing on (the
walker's ``cfg_walk`` input) while any group is over its limit.

Size
~~~~

The change was estimated before it was written, against the base's 40,062
synthesized cells.

.. list-table::
   :header-rows: 1

   * - Part
     - Flops
     - Estimated cells
   * - Group counters, 32 x 12 bits, one rise and four falls a cycle
     - 384
     - 2,800
   * - Over-limit flags, 32 compares of the next count with the limit
     - 1
     - 1,000
   * - Group selects of the eight points in S3
     - 0
     - 300
   * - Change registers and the walker's falls
     - 55
     - 150
   * - ``LIMITn`` registers with byte enables
     - 320
     - 700
   * - ``LIMITn`` read select, 22 bits from 32 registers
     - 0
     - 900
   * - Total
     - 760
     - 5,850

At the base's synthesized cell sizes that was about 650 um2. With the growth
factor of 1.13 from synthesis to placement, the final revision would have
placed about (4,875 + 650) x 1.13 = 6,240 um2 of cells, about 58% of the
10,789 um2 that the outline leaves for cells, against the 55% (5,930 um2)
that the outline was sized for. Narrowing the updater to one rise and four
falls (against nine inputs for a counter that takes the lookup's and the
walker's falls together) is already in that estimate.

Synthesis of the final revision (the project's synthesis script on the patched
RTL) gives the figures below. The base row is the base RTL through the same
script.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area (um2)
     - Estimate (cells)
   * - Group counters, flags and change registers (``ct_groups``)
     - 6,055
     - 440
     - 708.0
     - 3,950
   * - Registers (``ct_regs``), added to the base's 6,584
     - 2,899
     - 320
     - 326.7
     - 1,600
   * - Ring select (``ct_ring``), added to the base's 654
     - 447
     - 0
     - 43.0
     - 300
   * - Flat netlist, base
     - 40,062
     - 4,598
     - 4,874.5
     -
   * - Flat netlist, final revision
     - 48,757
     - 5,358
     - 5,887.9
     - 45,900

The flops came out as estimated (760), the cells at about 1.5 times the
estimate. The estimate counted one cell per flop, but every flop maps to a
flop with an inverted output and an inverter, and most flops also need a
select for their enable or reset. The fanout of the write data to 32 more
registers and of the change registers to 32 groups adds buffers, and the
mapping for speed builds the add and compare in front of each flag wide,
because they lie on the S3 path.

The planned size is corrected accordingly. At the same growth factor the
final revision places about 5,888 x 1.13 = 6,650 um2 of cells, about 55,000
cells, or about 62% of the base outline instead of 55%. Nothing was cut from
the change to reach the 55%.

The group check lengthens S3. With ideal clocks and no wires (OpenSTA on the
flat netlist, at the corner and derates of the budgets above), the path from
the change registers through the flag and the group select to the S4 register
has 57 ps of slack, the same path from the ring macros 135 ps, and the
registered OR of the flags 32 ps. The base's S3 path into the liveness register
had 259 ps at that point and 6.1 ps after placement, so the group check is
expected to need timing work in placement.

Verification of the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final revision's bench runs the base's cases on the patched RTL and the
admission-limit cases. Three cases were added for mutants that survived it.

* ``+test=registers`` writes every writable register with a random value in
  address order and again in reverse, and reads all of them back after each
  pass, so a write that also lands in another register shows (a ``LIMITn``
  write at 0x140 to 0x160 reaching a ``STAGEn`` word, for example).
* ``+test=limits`` uses one arc of eight points, each in a group of its own,
  and closes the groups one at a time, so that every point, the eighth too,
  must be skipped when its group is over.
* ``+test=capacity`` fills all 32 groups, with 8 entries in a group whose
  number has an even count of ones and 4 in the others, and reads every count
  after each step, so a count given to a group whose number differs in one bit
  shows.

The two survivors of the base survive here too, for the reasons given in
section Verification notes. A stray write that lands in ``CONTROL`` or
``TIMEOUT`` can still match the value there by chance, about half the time for
the one bit of ``CONTROL``.

The core's register of the request toggle (Tuamotu-CT final revision, section
Register access) needs the port closed for one ``clk`` edge more than the base
after an AXI reset. With a synchronized AXI reset of a single ``axi_clk``
cycle, a trial outside the bench saw the core serve the request from before
the reset once more. The minimum AXI reset of four ``axi_clk`` cycles leaves
the request toggle at zero long before the port opens, and no bench case goes
below it.
