Tuamotu-CT final revision
=========================

The final revision adds half-open admission limits. The 1,024 backends form 32
groups of 32, and the group of a backend is its bits 9 to 5. Each group counts
the pending entries that point into it, and software gives each group a limit.
When a group is over its limit, the successor select skips every point whose
backend is in that group, so new flows go to the next eligible point of the arc
or to its fallback. Everything else is as in the base revision (Tuamotu-CT
interface).

Both revisions ship, because the limits wait for the customer's approval of
the policy. They have the same outline, pin positions and power grid. The
final revision reads 0x54430002 in ``ID``, and its limit registers take the
block that the base reserves at 0x100. Tuamotu-CT interface, section Admission
limits, gives the registers, the over-limit rule, the effect of a limit write
during traffic and the walker's rule while a group is over.

With every limit at its reset value, 0x3FF, no group is ever over its limit,
and the final revision gives exactly the decisions, inserts and counters of
the base. Only ``ID`` and the limit registers read differently.

Group counters
--------------

Each group has a 12-bit counter. It is zero after a core reset, because the
table is then empty.

* It rises by one for each new entry (``SYN_POINT`` or ``SYN_FALLBACK``) whose
  backend is in the group, fallback entries included.
* It falls by one for each entry of the group that leaves the table: a match
  (``ACK_MATCH``), an expired entry removed by a lookup or by the walker, a
  drained entry removed by either, and a live entry evicted by a new one.
* A write that replaces a valid entry counts the old entry's exit together
  with the new entry. An eviction counts as an invalidation, and the reuse of
  an expired way counts as a timeout. A SYN that evicts an entry of group 9
  and takes a backend of group 4 therefore lowers group 9 and raises group 4.

A ``SYN_HIT`` and an ``ACK_MISS`` change no count by themselves, but the
expired and drained entries that their lookup removes from the set do. Every
exit is counted once, and the exits are the same removals that the base counts
in ``TIMEOUTS``, ``DRAIN_REMOVALS``, ``EVICTIONS`` and ``ACK_MATCH``.

A counter thus counts the valid entries whose backend is in its group,
expired and drained entries that are not yet removed included. Once the
decisions of every accepted descriptor have been taken and the walker has
nothing left to remove, each counter equals that number in the table. The
count is read in bits 27:16 of ``LIMITn``.

The table holds 4 x 512 = 2,048 entries, and all of them can belong to one
group. The counter therefore counts to 2,048, two bits more than the 10-bit
limit, and it never wraps.

Successor select
----------------

A point is eligible when all three hold:

* its position is above the ring position of the hash,
* its position is not 0xFFFFFF,
* its backend's group is not over its limit.

The lowest-numbered eligible point is taken, or the fallback when there is
none. The fallback is taken even when its own group is over its limit, so a
SYN always gets a backend. A SYN that hits a live entry keeps that entry's
backend whatever its group's count, and a SYN-ACK is not affected by the
limits at all.

For example, take an arc with points at 0x120010 (backend 37, group 1),
0x120400 (backend 300, group 9) and 0x128000 (backend 40, group 1), fallback
backend 610 (group 19), and a ring position of 0x120000. With no group over
its limit the SYN takes point 0 and backend 37. With group 1 over its limit it
takes point 1 and backend 300. With groups 1 and 9 over, it takes the fallback,
backend 610, and is decided ``SYN_FALLBACK``, even if group 19 is over too.

Limits
------

The over-limit rule is given in Tuamotu-CT interface, section Admission
limits. Its reset value, 0x3FF, turns the limit off rather than setting it at
1,023. A 10-bit limit that is always active would close any group that holds
1,024 entries or more, and with a pool of 64 backends (two groups) and a full
table one group always does, even though software never enabled the policy.
With 0x3FF as the off value the policy needs no separate enable, and a limit
of 0 still closes a group completely.

A limit below the current count closes the group at once. Entries already in
the table stay, and the group opens again when enough of them have left.

What a SYN sees
---------------

Tuamotu-CT interface, section Admission limits, says which counts and limits a
SYN sees. Two SYNs into one group at ``limit - 1``, back to back, are decided
as follows: the first takes a point of the group and brings it to its limit,
and the second finds the group over and skips its points. A SYN-ACK or a
lookup that removes entries ahead of a SYN opens the group for that SYN in the
same way. Only lookups, the walker and ``LIMITn`` writes change a count or a
limit.

Ageing while a group is over
----------------------------

Expired entries stay counted until a lookup or the walker removes them. With
``CONTROL.WALK`` at 0 the walker moves only during sweeps, and a group closed
by expired entries would stay closed for as long as no lookup visits their
sets. While any group is over its limit, the walker therefore ages as if
``CONTROL.WALK`` were 1 (Tuamotu-CT interface, section Admission limits). The
base's ageing rule for ``AGE_TICK`` and ``TIMEOUT`` then holds for the
counted entries too, so an expired entry leaves its count within one full pass
of the walker.

Timing of the counts
--------------------

The group check joins the point eligibility in S3, and the stage count, write
schedule and forwarding window stay as in the base (Tuamotu-CT specification,
section Final revision). A SYN's S3 ends one edge after the decision of the
descriptor ahead of it, so that descriptor's count changes are not yet in the
counters when the SYN needs them.

We do not count in S4. Which ways leave the table is known only at the end of
S4's longest chain, and a per-group sum and a 12-bit add to 384 counter flops
after it would not fit the cycle. Instead, a lookup's changes (the rise group
and its enable, and up to four fall groups with their enables) are registered
at the edge that ends its S4 and applied to the counters at the next edge.
The SYN behind it, in S3 during that cycle, computes each group's over-limit
flag from the count plus that registered change, in the way that the table's
forwarding gives it the entry that is not yet written.

The example shows two SYNs for one arc in two-cycle frames, with group 9 at 4
of a limit of 5 and point 1 of the arc in group 9. The edges are those of the
examples in Tuamotu-CT specification, section Pipeline.

.. list-table::
   :header-rows: 1

   * - Edge
     - SYN A
     - SYN B
     - Group 9 counter
   * - 2
     - S3, group 9 is not over, point 1 is eligible
     -
     - 4
   * - 3
     - S4, ``SYN_POINT`` with point 1's backend
     - issued, S2
     - 4
   * - 4
     - S5, rise of group 9 registered
     - S3, count 4 plus the registered rise is 5, group 9 is over and point 1
       is not eligible
     - 4
   * - 5
     - entry written
     - S4, ``SYN_POINT`` with point 2, or ``SYN_FALLBACK``
     - 5

The walker's removals go through the same change registers at an edge that
ends no S4, one or two edges after the walker's write. Each counter therefore
takes one rise and at most four falls in a cycle.

Register access
---------------

The final revision registers the AXI slave's request toggle and address in the
``clk`` domain before it decodes them, so each access is served one ``clk``
cycle later than in the base. The read select now spans the 32 ``LIMITn``
words with their counts, and from the address register on ``axi_clk`` through
that select into ``regs.answer_rdata`` the path missed setup at SS by 29.7 ps
in the first layout (run record final_route_1). With the register it starts on
``clk`` and holds only the select. The slave changes the address only at the
edge where it flips the toggle, and holds both until the answer comes back, so
the two registers always show one access. Software sees only the longer
response time. The order of accesses, the responses and the reset rules are
those of the base.

Sign-off
--------

The final revision is signed off at the same targets as the base, and its die
area and every pin's layer and position must match the base on both
databases. Its first synthesis gives 48,757 cells against the base's 40,062,
so it is planned at about 55,000 placed cells, about 62% of the base outline
rather than the 55% that the outline was sized for. Tuamotu-CT specification,
section Final revision, gives the estimate, the count by unit and the timing
of the group check. Since the die is frozen, the project's floorplan check
judges the final revision's utilization against that planned 62%, two points
either way, in place of the base's target of 51%.

The flow gives the final revision useful skew at two groups of registers,
whose paths in were captured about 60 ps before their launch in the first
layouts while their paths out have hundreds of ps to spare: the eight point
eligibility bits of S4 (``core.decide.s4_point_eligible``), fed by the group
check, and the register answer (``regs.answer_rdata``), fed by the read
select. The tree stage delays their clocks by three buffers on each leaf that
feeds them, ahead of timing repair. The project's clock report leaves them out
of its skew, insertion and crossing figures, whose limits (60, 400 and 15 ps)
hold for the balanced tree, and lists each group with its offset from the
mean of the rest.
