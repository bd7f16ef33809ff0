Placement at RTL commit 912df91
===============================

This run took the RTL with the reworked queues and the split drain-bit select
through detailed placement (``make place check-floorplan``, 4 threads), with
the die sized from the synthesized area times the growth of 1.13 measured in
placement_1. Its layout is in ``images/placement_2.png`` (drawn by
flow/picture.py): the pending table in the north-east, the ring column in the
south-west, and the logic in the north-west and along the south edge.

From the floorplan report::

    netlist standard cells           39990
    netlist standard-cell area        4867.2 um2
    placed growth                      1.130
    die                           144.720 x 202.608 um
    blocks side by side           yes, 6.88 um apart

From the floorplan check on the placed database::

    utilization of the outline by the netlist: 50.98 % (4867.2 um2 x 1.130 over 10789.4 um2, target 51.0 %)
    placed utilization: 50.58 % (45052 cells, 5457.4 um2)
    reserved M7 tracks: 754, shapes on them: 0
    scan chains: 8, lengths 632 633 633 633 633 633 633 163, 4 synchronizer flops unscanned
    FLOORPLAN CHECK PASSED

The worst path now runs from the S1 hash register into the new drain-group
register of the liveness stage and meets timing::

    core.s1_hash[2]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)          0.0
    core.liveness.group_bits[37]$_DFF_P_/D                    886.2
    slack (MET)                                                 6.1

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (placement 1, second run)
     - After
   * - WNS at SS (ps)
     - -92.1
     - +6.1
   * - TNS (ns)
     - -66.0
     - 0
   * - Hold at FF before the tree (ps)
     - -6.7
     - -9.9
   * - Cells
     - 43,937
     - 45,052
   * - Placed utilization
     - 57.0%
     - 50.6%
   * - SLVT share
     - 3.3%
     - 2.8%

Hold is repaired after the clock tree, so the figure here is not a miss yet.
Timing here uses ideal clocks and placement parasitics. The clock tree,
routing and sign-off are not part of this run.
