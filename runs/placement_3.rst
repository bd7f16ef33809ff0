Placement at RTL commit bf6c448
===============================

This run took the RTL with the walker fix (commit ``bf6c448``) through
detailed placement on 4 threads (``make place check-floorplan``). It was made
twice from the same power-grid database: once as in placement_2, and once
with the drain bits and the liveness registers held in a region
(flow/regions.tcl). The second is the one kept, and its layout is in
``images/placement_3.png`` (drawn by flow/picture.py). The region is the
denser patch in the middle of the south strip, under the two pending-table
channels.

From the floorplan report and the synthesis log::

    netlist standard cells           40062
    netlist standard-cell area        4874.5 um2
    die                           144.720 x 202.608 um

Without the region, the worst paths ran from the set registers of S1 and S4
into the drain-group register, through the 32-to-1 group select::

    core.decide.s4_set[2]$_DFFE_PP_/CLK                          0.0
    place6425/Y (BUFx16f_ASAP7_75t_SL, 7 loads)                769.6   (313.3 in this stage)
    core.liveness.group_bits[101]$_DFF_P_/D                    982.7
    slack (VIOLATED)                                           -89.9

The 1,024 drain bits had been spread over the whole height of the two
pending-table channels (x 53 to 122 um, y 2 to 200 um), written from the
north port and read at the south edge, so the select crossed 200 um of wire.
With the bits and the liveness registers held in a 44 x 24 um region at
(76, 2.16), 49% filled by them, the same paths meet within 2.1 ps at this
stage; the forward compare of the S1 and S4 sets is what is left of them::

    worst setup slack (slow)   -2.1 ps
    total negative slack       -4.0 ps
    worst hold slack (fast)    -6.9 ps
    standard cells             45283
    standard-cell area         5475.9 um2
    SLVT cells                 47 (0.1 %)

From the floorplan check on the kept placement::

    utilization of the outline by the netlist: 51.05 % (4874.5 um2 x 1.130 over 10789.4 um2, target 51.0 %)
    placed utilization: 50.75 % (45283 cells, 5475.9 um2)
    reserved M7 tracks: 754, shapes on them: 0
    scan chains: 8, lengths 633 633 633 633 633 633 633 163, 4 synchronizer flops unscanned
    FLOORPLAN CHECK PASSED

.. list-table::
   :header-rows: 1

   * - Figure
     - Free placement
     - With the drain region
   * - WNS at SS (ps)
     - -89.9
     - -2.1
   * - TNS (ps)
     - -3,282
     - -4.0
   * - Hold at FF before the tree (ps)
     - -6.7
     - -6.9
   * - Cells
     - 45,349
     - 45,283
   * - Standard-cell area (um2)
     - 5,502.1
     - 5,475.9
   * - SLVT share
     - 8.8%
     - 0.1%

A third placement, with the placer's timing-driven net weights raised
(maximum weight 5, 20% of nets), was started and stopped after global
placement, where it stood at the same slack as the free one.

Timing here uses ideal clocks and placement parasitics; hold is repaired
after the clock tree.
