Tuamotu-CT design review
========================

The plan was reviewed before design work started, by readers who had only the
requirements and the plan and who worked concrete cases through it. Each
finding below has a case that fails, and each was settled in the plan, in
Tuamotu-CT interface or in the documents beside it. Bench runs are named by their
``+test`` argument. A run marked planned does not exist yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An arc has three points and five unused ones (position 0xFFFFFF). A hash
       above the third point selects unused point 3 instead of the fallback, so
       37.5% of that arc's flows go to a stale backend field.
     - high
     - A point is eligible only when its position is above the hash position
       and is not 0xFFFFFF.
     - ``+test=arcs`` (partial arcs, hashes above the last used point, exact
       point positions, 0xFFFFFE)
   * - R2
     - ``dec_ready`` goes only into a flop, so the block cannot tell at an edge
       whether its word was taken. It offers a decision twice or drops
       ``dec_valid`` every other cycle, and after one cycle of back-pressure at
       full rate the queue never drains and latency reaches 9 to 10 cycles.
       ``axil_bready`` and ``axil_rready`` have the same fault.
     - high
     - The ready of each output port drives its output register's load enable
       through one gate (445 ps left on the decision port). Valid and data stay
       on flops.
     - ``+test=backpressure`` (random ``dec_ready`` bursts at full rate,
       exactly-once check, latency after the burst), ``+test=registers`` (AXI
       ready stalls)
   * - R3
     - The walker and a lookup overlap on one set. A SYN takes an expired way,
       the walker reads the set before the SYN's write and clears the new entry
       after it, and the SYN-ACK later misses with no insert sent. In a second
       case a SYN-ACK and the walker both remove one draining entry and its
       exit is counted twice.
     - high
     - The walker's pending invalidation is forwarded into lookups of its set,
       and a lookup's write to the same set and way cancels that way in the
       walker's write. The walker's skip rule of R10 replaced its original
       wait.
     - ``+test=walker``, ``+test=sweep`` (SYN and SYN-ACK aimed at the
       walker's next set during a sweep), pipeline model (planned)
   * - R4
     - Returns are held back only once the insert queue is full. Up to four
       returns are already in S0 to S5 when it fills, and the registered
       ``ret_ready`` admits one more, so their inserts are lost after their
       entries were cleared.
     - high
     - Each accepted return reserves an insert-queue entry. ``ret_ready``
       counts the returns in S0 to S5 and the one that the registered ready can
       still admit, and a return that misses gives its entry back in S4.
     - ``+test=credits`` (credits withheld at the full SYN-ACK rate, then
       released, one insert per match)
   * - R5
     - In the final revision a SYN evicts the oldest live entry (backend 300,
       group 9). Its own group rises and group 9 never falls, so group 9 stays
       at its limit until reset. Reusing an expired way leaks in the same way.
     - high
     - A write that replaces a valid entry counts the old entry's exit in that
       same write, so a counter can take one rise and several falls in a cycle.
     - final revision's bench, SYN flood on full sets with counters checked
       against the model (planned)
   * - R6
     - A core reset alone with every credit outstanding. The count returns to
       its start value, and credits that the session table returns after the
       reset raise it to twice that, overflowing the receiver. Tags of
       descriptors in flight are never answered.
     - high
     - ``ins_credit`` is ignored while the core is in reset or clearing. The
       receiver and the flow cache must be reset with ``rst_n``.
     - ``+test=reset_core`` (receiver returning credits before, during and
       after the reset)
   * - R7
     - Registers behind a clock gate that only their write enable opens get no
       edge during a synchronous reset. The key stays unknown, the set index
       is X, and the SRAM model writes X over its array. A synchronizer output
       asserted asynchronously also changes between edges into synchronous
       logic.
     - high
     - Each ``clock_gate`` is forced open while its domain is in reset.
       ``reset_sync`` asserts and releases on the clock. Each domain sees the
       other's reset through a register.
     - ``+test=reset_core``, ``+test=reset_axi``, ``+test=reset_both`` (each
       reset started in every cycle of an AXI transfer), four-state run from X
       (planned)
   * - R8
     - Four facing pairs in one north band are 177.8 um wide, wider than the
       die that 51% gives. The step from 51% to 55% for 46,000 to 50,000 cells
       shows that utilization counts standard cells over the core outside the
       macros, which makes the die about 144 um wide.
     - high
     - Utilization is defined that way and measured by a project script. The
       pending table is two tiers of two facing pairs (89 by 168 um) in the
       north-east, and the ring column (44 by 126 um) is in the south-west. The
       floorplan script checks the fit.
     - floorplan run at the trial netlist and at RTL freeze, with the fit check
       and a layout picture (planned)
   * - R9
     - A final revision with one more select stage lands its decision on a
       write edge. The write moves two cycles later, and forwarding from one
       decision register misses both back-to-back cases.
     - medium
     - Both revisions keep one stage count, write schedule and forwarding
       window. The group check joins the eligibility in S3, and the pick is
       already in S4 in the base.
     - placed timing run of S3 with the group check (planned),
       ``+test=backtoback`` on both revisions

No fault was found in these cases: a lookup retried against repeated commits to
its arc, 1,024 drain events at once, scan chains kept to one clock each, the S3
and S2 timing estimates, the two-stage hash, the port budgets, the word widths,
the rates, the IR drop and the power vias on M7.

Second review
-------------

The decisions that Tuamotu-CT interface added to the plan were reviewed in the
same way.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R10
     - A flood of identical SYNs to the walker's next set keeps a lookup of that
       set in flight in every frame. The walker, which waits for such sets,
       never gets to it, and a drain sweep stops.
     - high
     - Every lookup cleans its own set of expired and drained entries, and the
       walker skips a set that a lookup in flight will clean.
     - ``+test=walker``, ``+test=sweep``
   * - R11
     - The constraints timed hold between ``clk`` and ``axi_clk`` with the two
       clock pins arriving together. Any skew between them at the top comes
       straight out of the hold margin of the crossing paths.
     - high
     - The integration notes limit the pin skew to 20 ps, and the constraints
       add 20 ps to the uncertainty of the crossing paths in both directions.
     - sign-off hold at FF with the added uncertainty, placed timing run
       (planned)
   * - R12
     - With round-robin service, a SYN-ACK accepted after its SYN can be served
       first, miss, and leave the entry behind it.
     - high
     - Descriptors are served in acceptance order, and a miss goes first when a
       miss and a return are accepted on one edge.
     - ``+test=backtoback``, ``+test=workload``
   * - R13
     - The 10-bit group counters of the final revision wrap at 1,024, while all
       2,048 entries of the table can belong to one group.
     - medium
     - The final revision is not built yet. Its section of Tuamotu-CT
       specification counts to 2,048 with two more bits, and a group is over
       its limit whenever either extra bit is set.
     - final revision's bench (planned)
   * - R14
     - A SYN for a draining backend whose arc still names it writes a new entry
       in a set that the walker has already passed. The entry survives the
       sweep and is live again once the drain bits clear.
     - medium
     - No hardware fix. Tuamotu-CT interface makes it a software rule: arc
       commits that remove a backend are answered before its drain event is
       sent.
     - ``+test=sweep`` (entry dead during the sweep, live after it)
