Placement at RTL commit bf6c448
===============================

This run took the RTL with the walker fix (commit ``bf6c448``) through
detailed placement on 4 threads (``make place check-floorplan``). It was made
three times from the same power-grid database: free, as in placement_2; with
the drain bits and the liveness registers held in a region
(flow/regions.tcl); and with soft blockages over the upper tier of the two
pending-table channels instead. The third is the one kept, and its layout is
in ``images/placement_3.png`` (drawn by flow/picture.py): the hatched boxes
over the upper channels are the new blockages, and the few cells inside them
are repair buffers that legalization may put there.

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

The region was taken through the clock tree (+2.3 ps at SS, +9.3 ps hold at
FF) but its global route did not converge: after 27 of its 100 extra
iterations it still had overflow, and a separate global route of the same
tree database left 3,478 overflowing edges after two, 1,035 of the
congested cells lying at the mouths of the two channels beside the region
(x 70 to 80 and 110 to 125 um, y 0 to 40 um). The placer keeps other cells
out of a region, so the select logic, about 9,100 cells in the drain bits'
fanout, was packed against its sides. That run was stopped.

With the upper channel tier blocked instead, the drain bits lie at y 2 to 97
um (mean 28 um) next to the liveness registers (y 3 to 29 um), and the same
quick global route of the placed database (5 extra iterations, clocks and
scan enable not yet buffered) gives 3 overflowing edges, against 1,440 for
the region's placement::

    worst setup slack (slow)   1.0 ps
    total negative slack       0.0 ps
    worst hold slack (fast)    -4.9 ps
    standard cells             45051
    standard-cell area         5455.2 um2
    SLVT cells                 184 (0.4 %)

From the floorplan check on the kept placement::

    utilization of the outline by the netlist: 51.05 % (4874.5 um2 x 1.130 over 10789.4 um2, target 51.0 %)
    placed utilization: 50.56 % (45051 cells, 5455.2 um2)
    5 soft blockages, 0 cells in halos
    reserved M7 tracks: 754, shapes on them: 0
    scan chains: 8, lengths 633 633 633 633 633 633 633 163, 4 synchronizer flops unscanned
    FLOORPLAN CHECK PASSED

.. list-table::
   :header-rows: 1

   * - Figure
     - Free placement
     - With the drain region
     - Upper channels blocked (kept)
   * - WNS at SS (ps)
     - -89.9
     - -2.1
     - +1.0
   * - TNS (ps)
     - -3,282
     - -4.0
     - 0
   * - Hold at FF before the tree (ps)
     - -6.7
     - -6.9
     - -4.9
   * - Cells
     - 45,349
     - 45,283
     - 45,051
   * - Standard-cell area (um2)
     - 5,502.1
     - 5,475.9
     - 5,455.2
   * - SLVT share
     - 8.8%
     - 0.1%
     - 0.4%
   * - Overflow, quick global route
     - not run
     - 1,440
     - 3

A third placement, with the placer's timing-driven net weights raised
(maximum weight 5, 20% of nets), was started and stopped after global
placement, where it stood at the same slack as the free one.

Timing here uses ideal clocks and placement parasitics; hold is repaired
after the clock tree.
