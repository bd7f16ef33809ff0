Tuamotu-CT final revision
=========================

The final revision adds half-open admission limits. The 1,024 backends form 32
groups of 32, and the group of a backend is its bits 9 to 5. Each group counts
the pending entries that point into it. When a group is over its limit, the
successor select skips every point whose backend is in that group, so new
flows go to the next eligible point or to the arc's fallback. Everything else
is as in the base revision (Tuamotu-CT interface).

Both revisions ship, because the limits wait for the customer's approval of
the policy. They have the same outline, pin positions and power grid, and the
final revision reads its own value in ``ID``.

Registers
---------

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
     - RW, bits 27:16 RO
     - 0x3FF
     - bits 9:0 the limit of group n, bits 27:16 the group's count

A write to ``LIMITn`` sets the limit bytes that ``wstrb`` selects and leaves the
count unchanged. Every other register is as in the base.

Group counters
--------------

Each group has a 12-bit counter. It is zero after a core reset, because the
table is then empty.

* It rises by one for each new entry (``SYN_POINT`` or ``SYN_FALLBACK``) whose
  backend is in the group, fallback entries included.
* It falls by one for each entry of the group that leaves the table, in the
  write that removes it: a match (``ACK_MATCH``), an expired entry removed by a
  lookup or the walker, a drained entry removed by either, and a live entry
  evicted by a new one.
* A write that replaces a valid entry counts the old entry's exit in that same
  write. An eviction counts as an invalidation, and the reuse of an expired
  way counts as a timeout.

A counter can therefore take one rise and up to eight falls in one cycle, for
the four ways written by a lookup and the four written by the walker. Once
every write already decided has reached the table, each counter equals the
number of valid entries whose backend is in its group, expired and drained
entries not yet removed included. The testbench checks this against its model.

The table holds 4 x 512 = 2,048 entries, and all of them can belong to one
group. The counter therefore counts to 2,048, two bits more than the 10-bit
limit. A group is over its limit when its count is at least its limit, so it
is always over when either of the two extra bits is set. A limit of 0 closes
the group to points entirely.

Successor select
----------------

A point is eligible when its position is above the ring position of the hash,
its position is not 0xFFFFFF, and its backend's group is not over its limit.
The lowest-numbered eligible point is taken, or the fallback when there is none.
The fallback is taken even when its own group is over its limit. A SYN that hits
a live entry keeps that entry's backend whatever its group's count.

A SYN sees the counts left by every descriptor accepted before it. A removal
by the walker, or a ``LIMITn`` write, that lands while a SYN is between S3 and
its decision may or may not be seen by that SYN.

Implementation
--------------

The group check joins the point eligibility in S3, and the stage count, write
schedule and forwarding window stay as in the base (Tuamotu-CT specification,
section Final revision). A SYN's S3 ends one edge after the decision of the
descriptor ahead of it and one edge before that descriptor's entry write. A
lookup's rise and its own falls must therefore reach the counters at the edge
that ends its S4. Counted at the entry write, they would come one edge too late
for the SYN behind it.

The base outline leaves room for about 49,000 placed cells at 55%
utilization, against about 45,000 in the base. The final revision is signed off
at the same targets as the base, and its die area and every pin's layer and
position must match the base on both databases.
