Tuamotu-CT interface
====================

Tuamotu-CT takes SYN misses from the flow cache and SYN-ACK returns from the
backends, gives every descriptor a 32-bit decision, and sends one insert to the
session table for each SYN-ACK that retires a pending flow. This page gives
everything that is seen at the ports and registers. A testbench can be written
from it alone.

Ports
-----

Every input but the clocks, the resets and ``scan_en`` is registered before use,
and every output comes from a flop. The resets go first into their
synchronizers, and ``scan_en`` drives the scan flops and the test enable of the
clock gates directly. An input reaches its first flop through at most its
enable gate (a valid with its registered ready, ``ins_credit`` with the clear).
No input reaches an output through logic. The ready of an output port
(``dec_ready``, ``axil_bready``, ``axil_rready``) goes through one gate to the
load enables of that port's own output register and queue pointers, so a word
is offered until it is taken and never twice.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - clk
     - core reset, active low
   * - ``miss_valid``, ``miss_ready``
     - in, out
     - 1
     - clk
     - SYN miss handshake
   * - ``miss_data``
     - in
     - 128
     - clk
     - SYN descriptor
   * - ``ret_valid``, ``ret_ready``
     - in, out
     - 1
     - clk
     - SYN-ACK return handshake
   * - ``ret_data``
     - in
     - 128
     - clk
     - SYN-ACK descriptor, client-side tuple
   * - ``drain_valid``, ``drain_ready``
     - in, out
     - 1
     - clk
     - drain event handshake
   * - ``drain_backend``
     - in
     - 10
     - clk
     - backend to drain
   * - ``ins_valid``
     - out
     - 1
     - clk
     - one insert in this cycle
   * - ``ins_data``
     - out
     - 128
     - clk
     - session-table insert
   * - ``ins_credit``
     - in
     - 1
     - clk
     - one credit returned in this cycle
   * - ``dec_valid``, ``dec_ready``
     - out, in
     - 1
     - clk
     - decision handshake
   * - ``dec_data``
     - out
     - 32
     - clk
     - decision
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI4-Lite clock, 1,886 ps, rising edges on every other ``clk`` rising edge
   * - ``axi_rst_n``
     - in
     - 1
     - axi_clk
     - AXI4-Lite reset, active low
   * - ``axil_awvalid``, ``axil_awready``, ``axil_awaddr[11:0]``
     - in, out, in
     -
     - axi_clk
     - write address
   * - ``axil_wvalid``, ``axil_wready``, ``axil_wdata[31:0]``, ``axil_wstrb[3:0]``
     - in, out, in, in
     -
     - axi_clk
     - write data
   * - ``axil_bvalid``, ``axil_bready``, ``axil_bresp[1:0]``
     - out, in, out
     -
     - axi_clk
     - write response
   * - ``axil_arvalid``, ``axil_arready``, ``axil_araddr[11:0]``
     - in, out, in
     -
     - axi_clk
     - read address
   * - ``axil_rvalid``, ``axil_rready``, ``axil_rdata[31:0]``, ``axil_rresp[1:0]``
     - out, in, out, out
     -
     - axi_clk
     - read data
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8
     -
     - scan chains 0 to 6 on ``clk``, chain 7 on ``axi_clk``

A transfer on a valid/ready port happens at a rising edge where both are high.
The sender keeps valid and data stable until the transfer. ``scan_en`` is low in
functional operation. The scan chains exist only in the netlist after scan
insertion. In the RTL, ``scan_out`` is driven low.

Descriptor
~~~~~~~~~~

Both inputs carry the same 128-bit descriptor.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 127:96
     - source IPv4 address
   * - 95:64
     - destination IPv4 address
   * - 63:48
     - source port
   * - 47:32
     - destination port
   * - 31:24
     - protocol
   * - 23:8
     - tag, the flow-cache slot that holds the packet
   * - 7:0
     - flags

The tuple is bits 127:24 (104 bits). A SYN-ACK return already carries the
client-side tuple, so a SYN and its SYN-ACK have equal tuples. The flags of a
SYN are not used. The flags of a SYN-ACK are copied into its insert.

Decision
~~~~~~~~

Every accepted descriptor gets exactly one decision, in acceptance order.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:16
     - tag of the descriptor
   * - 15:6
     - backend (0 for an unmatched SYN-ACK)
   * - 5:3
     - result, see below
   * - 2
     - evicted: the new entry replaced a live entry (0 for every other result)
   * - 1:0
     - way of the entry created, hit or retired (0 for an unmatched SYN-ACK)

.. list-table::
   :header-rows: 1

   * - Result
     - Name
     - Meaning
   * - 0
     - ``SYN_POINT``
     - SYN, no live entry, new entry with the backend of a ring point
   * - 1
     - ``SYN_FALLBACK``
     - SYN, no live entry, new entry with the arc's fallback backend
   * - 2
     - ``SYN_HIT``
     - SYN with a live entry (a retransmit), the entry's backend, entry unchanged
   * - 3
     - ``ACK_MATCH``
     - SYN-ACK with a live entry, entry retired, one insert queued
   * - 4
     - ``ACK_MISS``
     - SYN-ACK without a live entry, counted and nothing else

Acceptance order counts transfers at the ports. When a miss and a return are
accepted at the same edge, the miss comes first. Descriptors are served in
exactly this order, so a SYN-ACK never overtakes a SYN or retransmit that was
accepted before it.

Insert
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 127:24
     - tuple
   * - 23:14
     - backend of the retired entry
   * - 13:8
     - arc generation recorded in the entry
   * - 7:0
     - flags of the SYN-ACK

``ins_valid`` is high for one cycle for each insert, and ``ins_data`` is valid in
that cycle. Inserts leave in the order of their ``ACK_MATCH`` decisions, at most
one a cycle, and only while a credit is held. The block holds 8 credits at the
end of each core reset and its memory clear. Each insert spends one and each
cycle with ``ins_credit`` high returns one. The credit count saturates at 15.
It takes a return one cycle after the cycle with ``ins_credit`` high, and a
spend and a return taken in the same cycle leave it unchanged, also at 15.
``ins_credit`` is ignored while the core is in reset or clearing its memories.
No insert is ever dropped: ``ret_ready`` stays low while the insert queue could
not take the insert of every return already accepted.

Hash, ring and pending table
----------------------------

Toeplitz hash
~~~~~~~~~~~~~

The key ``K`` has 136 bits, ``K[135]`` first. The tuple ``T`` has 104 bits,
``T[103]`` first. The 32-bit hash is the XOR, over every ``j`` from 0 to 103
with ``T[103-j]`` set, of the key window ``K[135-j : 104-j]``. For example, a
tuple whose only set bit is ``T[103]`` hashes to ``K[135:104]``, and one whose
only set bit is ``T[0]`` hashes to ``K[32:1]``. Key bit ``K[0]`` is stored and
read back but does not enter the hash.

.. list-table::
   :header-rows: 1

   * - Hash bits
     - Use
   * - 31:24
     - arc (0 to 255)
   * - 31:8
     - ring position, compared with the points' positions
   * - 8:0
     - pending-table set (0 to 511); bit 8 is the bank

Arc word and successor select
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An arc word has 288 bits. Point ``i`` (0 to 7) holds a 24-bit position in bits
``34i+23 : 34i`` and a 10-bit backend in bits ``34i+33 : 34i+24``. Bits 281:272
hold the fallback backend and bits 287:282 the arc generation. A point is
eligible when its position is above the ring position of the hash and is not
0xFFFFFF, which marks an unused point. A SYN that creates an entry takes the
backend of the lowest-numbered eligible point, or the fallback when no point is
eligible. Software keeps the used points sorted by position, so the lowest
eligible point is the successor on the ring.

For example, an arc with points at positions 0x120010, 0x120400 and 0x128000,
and the other five unused, sends ring position 0x120010 to point 1, 0x1203FF to
point 1, 0x127FFF to point 2, and 0x128000 and 0x12FFFE to the fallback.

After a core reset every arc word is zero: no point is eligible and every SYN
gets backend 0 through the fallback.

Pending entry
~~~~~~~~~~~~~

The pending table has 4 ways of 512 sets. An entry is 128 bits: valid (127),
tuple (126:23), backend (22:13), arc generation (12:7) and age stamp (6:0).

The block keeps a 7-bit age count that rises by one every ``AGE_TICK + 1``
cycles and wraps. An entry's age is the age count minus its stamp, modulo 128.
An entry is *expired* when its age is at least ``TIMEOUT``. It is *drained*
when the drain bit of its backend is set. It is *live* when it is valid and
neither expired nor drained. Only live entries match.

Lookup
~~~~~~

Each descriptor looks up its set. It sees every change made by the
descriptors accepted before it and by the walker, with no stall. A set holds
at most one live entry for a tuple.

* SYN with a live entry: ``SYN_HIT``, the entry's backend and way. The entry
  keeps its stamp.
* SYN without: a new entry (valid, tuple, selected backend, the arc's
  generation, the current age count) is written into the lowest-numbered way
  that is not live. When all four are live, the way with the greatest age is
  replaced (the lowest-numbered among equals), and evicted is set.
* SYN-ACK with a live entry: the entry is invalidated and an insert is queued.
* SYN-ACK without: ``ACK_MISS``.

Each lookup also invalidates, in the same write, every valid entry of its set
that is expired or drained. Every removal of an entry is counted once, at the
write that removes it: a drained entry in ``DRAIN_REMOVALS``, any other expired
entry in ``TIMEOUTS``, a replaced live entry in ``EVICTIONS``.

Walker
~~~~~~

The walker visits every set in turn, using memory slots that descriptors leave
free, and invalidates the expired and drained entries it finds. It starts at
set 0 after each core reset and visits the sets in ascending order, from set
511 back to set 0. While ``CONTROL.WALK`` is 0 it visits only during a sweep.
A visit that meets a lookup of the same set in flight is left to that lookup,
which cleans the set. A walker visit and a lookup of the same set therefore
act as if they happened one after the other, in either order. No entry is
lost, and no removal is counted twice.

Outside a sweep the walker needs no free slot from the traffic to make
progress: it takes a frame for itself after 64 frames without a visit. Its
slowest full pass is 512 visits of at most 67 frames, 68,608 cycles. Software must set
``AGE_TICK`` and ``TIMEOUT`` so that ``(AGE_TICK + 1) x (128 - TIMEOUT)`` exceeds
this, or an expired entry that the walker has not reached can appear young
again after its age wraps. The reset values give 1,024 x 68 = 69,632 cycles.
Lookups clean the sets they touch, so this bound matters only for sets without
traffic. With ``CONTROL.WALK`` at 0 there is no such bound outside sweeps.

Drain events
~~~~~~~~~~~~

A drain event sets the drain bit of ``drain_backend`` and starts a sweep: the
walker visits all 512 sets, starting from the set that it visits next. An
event that arrives during a sweep, for a new backend or for one whose bit is
already set, extends the sweep to a full turn from the set that the walker
visits next. ``drain_ready`` is high from the cycle after the memory clear
ends until the next core reset.
When the sweep ends, every drain bit clears. ``STATUS.SWEEP`` is 1 during a
sweep. While a sweep runs, descriptors are served at one every three cycles.

When ``STATUS.SWEEP`` falls, no valid entry that was written before the
sweep's last drain event names a drained backend, so a retransmit or SYN-ACK
accepted after that never matches an entry that the sweep had to remove. A descriptor accepted three or
more cycles after a drain event sees its drain bit. One accepted earlier may or may not. A drained entry is dead from then
on, so a retransmitted SYN whose entry points at a drained backend gets a new
backend, and a SYN-ACK for it is unmatched.

The drain bits do not enter the successor select. Software must commit arc
words that no longer name a backend, and receive their write responses,
before it sends that backend's drain event. A SYN that still selects a drained
backend creates an entry that is dead while the bit is set, and live again
after the sweep if the walker had already passed its set.

Software must not commit an arc word that names a drained backend again until
``STATUS.SWEEP`` has read 0 after that backend's drain event. The bit stays set
while later events keep extending the sweep. Until it clears, a SYN that
selects the backend creates an entry that is already dead, and the SYN-ACK of
that flow is decided ``ACK_MISS`` with no insert.

Registers
---------

The AXI4-Lite slave decodes address bits 11:2. Address bits 1:0 are ignored.
Unlisted addresses read as zero and ignore writes, with an OKAY response.
``wstrb`` selects the bytes written in every writable register. All registers
and counters are in the core domain.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x54430001
     - block identifier and revision
   * - 0x004
     - ``STATUS``
     - RO
     -
     - bit 0 ``SWEEP``; bits 11:8 credits held; bits 19:16 inserts queued; bits 27:24 decisions queued
   * - 0x008
     - ``CONTROL``
     - RW
     - 0x1
     - bit 0 ``WALK``: ageing walk outside sweeps
   * - 0x010 to 0x01C
     - ``KEY0`` to ``KEY3``
     - RW
     - 0
     - ``KEY0`` = K[135:104], ``KEY1`` = K[103:72], ``KEY2`` = K[71:40], ``KEY3`` = K[39:8]
   * - 0x020
     - ``KEY4``
     - RW
     - 0
     - bits 7:0 = K[7:0]
   * - 0x030
     - ``AGE_TICK``
     - RW
     - 0x3FF
     - bits 15:0, cycles per age tick minus one
   * - 0x034
     - ``TIMEOUT``
     - RW
     - 60
     - bits 6:0, age at which an entry expires
   * - 0x040 to 0x060
     - ``STAGE0`` to ``STAGE8``
     - RW
     - 0
     - arc staging register, ``STAGEn`` = arc word bits 32n+31 : 32n
   * - 0x064
     - ``COMMIT``
     - RW
     - 0
     - write: bits 7:0 name the arc that the staging register replaces (with ``wstrb[0]`` low, the arc named last); read: the last arc named
   * - 0x080
     - ``SYN_POINT``
     - RW
     - 0
     - decisions ``SYN_POINT``
   * - 0x084
     - ``SYN_FALLBACK``
     - RW
     - 0
     - decisions ``SYN_FALLBACK``
   * - 0x088
     - ``SYN_HIT``
     - RW
     - 0
     - decisions ``SYN_HIT``
   * - 0x08C
     - ``ACK_MATCH``
     - RW
     - 0
     - decisions ``ACK_MATCH``
   * - 0x090
     - ``ACK_MISS``
     - RW
     - 0
     - decisions ``ACK_MISS``
   * - 0x094
     - ``EVICTIONS``
     - RW
     - 0
     - live entries replaced
   * - 0x098
     - ``TIMEOUTS``
     - RW
     - 0
     - expired entries removed
   * - 0x09C
     - ``DRAIN_REMOVALS``
     - RW
     - 0
     - drained entries removed
   * - 0x0A0
     - ``DRAIN_EVENTS``
     - RW
     - 0
     - drain events accepted
   * - 0x0A4
     - ``ARC_COMMITS``
     - RW
     - 0
     - arc commits
   * - 0x0A8
     - ``ARC_RETRIES``
     - RW
     - 0
     - lookups retried after a commit to their arc
   * - 0x100 to 0x17C
     - ``LIMIT0`` to ``LIMIT31``
     - RO
     - 0
     - reserved: read as zero, writes ignored (the final revision's limits,
       see Admission limits)

Bits that a row does not list read as zero and ignore writes.

A descriptor accepted after the write response of a ``KEYn`` write is hashed
with the new word. One whose decision was taken before the write was accepted
is hashed with the old word, and one in between with either.

The counters are 32 bits wide and wrap. A counter write sets the bytes that
``wstrb`` selects. When a write and a counted event meet in one cycle, the
written value is kept and the event is not counted. ``DRAIN_REMOVALS``,
``TIMEOUTS`` and ``EVICTIONS`` can rise by more than one in a cycle, because a lookup and the walker can remove entries in the same cycle.

Arc commit
~~~~~~~~~~

Software writes the nine staging words and then ``COMMIT``. The three ring
memories are written together, in one cycle, so a lookup never sees half an
arc. The write response of ``COMMIT`` is sent only after the ring is written.
A SYN accepted after that response uses the new word. A SYN whose decision was
taken before the ``COMMIT`` write was accepted uses the old one. A SYN in
between uses one word or the other, whole, and an entry records the generation
of the word it used. A lookup that read the arc before the commit and had not
decided yet is retried: it reads the arc again, and the descriptors behind it
wait, so decisions keep their order. A second commit to the same arc during
the retry causes another retry.

Access order
~~~~~~~~~~~~

The slave serves one access at a time, in order of acceptance. It accepts a
write only when address and data are both valid, and then takes both in one
cycle. When a write and a read are accepted at the same edge, the write is
served first, so the read returns the written value.

Admission limits
~~~~~~~~~~~~~~~~

The final revision (Tuamotu-CT final revision) differs from the base in these
registers only. Its 32 groups of backends are numbered by backend bits 9:5,
and each has a limit register.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x54430002
     - block identifier and revision
   * - 0x100 + 4n, n = 0 to 31
     - ``LIMITn``
     - RW
     - 0x000003FF
     - bits 9:0 the limit of group n; bits 27:16 the count of group n (RO)

A write to ``LIMITn`` sets the limit bits of the bytes that ``wstrb`` selects
(``wstrb[0]`` bits 7:0, ``wstrb[1]`` bits 9:8) and leaves the count unchanged.

A group is over its limit when its limit is not 0x3FF and either its count is
at least its limit or one of the count's bits 11:10 is set. The reset value
0x3FF therefore means no limit, and with every limit at 0x3FF the block
behaves exactly as the base. A limit of 0 closes the group to points. A SYN
without a live entry skips every point whose backend's group is over its
limit, and takes the fallback, whatever its group, when no point is left. The
count and the select are given in Tuamotu-CT final revision.

A SYN accepted after the write response (``axil_bvalid``) of a ``LIMITn``
write sees the new limit. A SYN whose decision was taken before the write was
accepted uses the old limit. A SYN in between may use either. A SYN sees the
counts left by every descriptor accepted before it. A removal by the walker is
counted for every SYN accepted after it, and may or may not be counted for a
SYN accepted before it.

While any group is over its limit, the walker ages as if ``CONTROL.WALK`` were
1: it visits outside sweeps and takes a frame for itself after 64 frames
without a visit (section Walker). ``CONTROL.WALK`` still reads as written. As a
result, expired entries never keep a group closed while ageing is off.

Clocks and resets
-----------------

``axi_clk`` is divided from ``clk`` outside the block and is synchronous to it.
Paths between the two domains are timed as ordinary paths. The top level must
keep the skew between the ``clk`` and ``axi_clk`` pins within 20 ps, and the
block's constraints already allow for that skew in both directions.

Each reset goes through a two-flop synchronizer in its own domain, which
asserts and releases on the clock. The rest of the logic resets synchronously.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``rst_n``
     - 8 ``clk`` cycles
     - pipeline, queues, drain bits, walker, credits, counters and registers; then a 256-cycle clear of every memory
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - the AXI4-Lite slave's channel state only

The lengths cover the synchronizer and one full ``axi_clk`` period in the other
domain, which is how each domain learns of the other's reset.

Core reset alone
~~~~~~~~~~~~~~~~

Within three ``clk`` edges of ``rst_n`` falling, ``miss_ready``,
``ret_ready``, ``drain_ready``, ``dec_valid`` and ``ins_valid`` are low, and
they stay low until the memory clear ends, 256 cycles after the synchronized
reset releases. Descriptors, decisions and inserts in flight are dropped, so
the flow cache and the session table's receiver must be reset with ``rst_n``.
``ins_credit`` is ignored until the clear ends, and the block then holds 8
credits. The AXI slave keeps ``axil_awready``, ``axil_wready`` and
``axil_arready`` low while the core is in reset or clearing, from the third
``axi_clk`` edge after ``rst_n`` falls. An access that the core completed
before its synchronized reset took hold can still be answered OKAY up to two
``axi_clk`` edges after ``rst_n`` falls. Every other access that was accepted
and not answered is answered with SLVERR (``2'b10``), read data zero, and such
a write has no effect after the reset.

Both resets together
~~~~~~~~~~~~~~~~~~~~

Each domain does what its own reset alone does. The slave's readies rise only
when both resets have ended and the memory clear is over.

AXI reset alone
~~~~~~~~~~~~~~~

Within three ``axi_clk`` edges of ``axi_rst_n`` falling, every AXI ready and
valid output is low, and it stays low until the synchronized reset releases.
The core keeps running. An access that the core had already received completes
there (a write takes effect, a commit is made) but gets no response. A write
that the core had not received is lost. The first access after the reset is
served normally.
