Trial placement
===============

The first netlists of the full RTL were placed on the floorplan of the plan,
with the die sized from the synthesized cell area at 51%. Two placements ran.
The first, on the RTL as committed at ``45fd364``, gave -131.6 ps and 45,476
cells. The second, on the working tree between commits ``f64fa3e`` and
``5433df7`` (the output queues half reworked), gave the figures in the table
below. Its layout is in ``images/placement_1.png`` (drawn by
flow/picture.py).

Every one of the worst paths started at the liveness register of S4 and ran
through the 1024-to-1 drain-bit select, the hit and victim logic, and the push
slot of the insert queue::

    core.live_backend[31]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)    0.0
    ... drain-bit select ...                                    461.1
    ... hit, decision, insert word ...                          1001.0
    core.ins_queue.queue.entry[1][147]$_DFFE_PP_/D              1022.8
    slack (VIOLATED)                                            -131.6

Repair had already moved the whole path to SLVT, so the fix had to be in the
RTL. Two changes followed. The output queues became a head register in front
of a circular buffer, so the push slot no longer depends on the pop (commit
``5433df7``). The liveness register now also holds each way's 32 drain bits of
its group and the age at the current and next count, so S4 needs a 32-bit
select (commit ``912df91``).

The trial placement also showed that utilization at 51% of the synthesized
area gave 57% once scan, taps and repair were added (5,338.8 over
4,710.7 um2, a growth of 1.13). The floorplan now sizes the die from the
synthesized area times that growth, so that the placed cells land at 51%.

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - Second placement
   * - WNS at SS (ps)
     - -131.6
     - -92.1
   * - TNS (ns)
     - -117.3
     - -66.0
   * - Hold at FF (ps)
     - -6.0
     - -6.7
   * - Cells
     - 45,476
     - 43,937
   * - Placed utilization
     - not measured
     - 57.0%

Not run on these: the clock tree, routing and every later stage.
