First full pass to GDS at RTL commit bf6c448
============================================

This run took the kept placement of placement_3 (drain logic kept out of the
upper channel tier) through the clock tree, global routing, detailed routing,
the ECO stage and finish with ``make final``: placement and the clock tree
on 4 threads, detailed routing and the ECO on 12. It is the layout that the
sign-off run signoff_1 reads.

Changes to the back end since route_1
-------------------------------------

* SRAM clocks: each macro's clock buffer moves up the register tree, one
  buffer level at a time, until the macro leads the mean register insertion
  by 20 ps at SS (flow/cts.tcl). The pending macros went from 371 to 407 ps
  to 301 to 322 ps, against 346 ps for the registers.
* Scan enable: the functional constraints hold ``scan_en`` at 0, so no
  repair buffered it, and it reached 4,597 pins as one net. Freeing it in
  the flow's constraints was tried first: repair_design then chained 40
  buffers and more from the port, and placement missed by 762.5 ps (TNS
  -1,454 ns) on ``scan_en`` into the SE pins. The tree stage now builds a
  fanout tree by location instead (flow/scan_enable.tcl): 287, 34 and 6
  buffers and one at the port, which is also the port's input buffer.
  Shift-mode hold on the scan inputs is not repaired by the flow, since the
  flow times the functional mode only.
* Detailed routing and the ECO run on 12 threads with a time-out of 2.5
  hours. A trial on 6 threads, on the database of route_1, reached only the
  third iteration in 90 minutes (12,735 markers after the first, 1,724
  after the second).

After the tree
--------------

With repair at the slow and fast corners (from the stage summary)::

    setup WNS (slow)                    4.8 ps
    hold WNS (fast)                     7.5 ps
    standard cells                    48243
    standard-cell area               5786.9 um2
    SLVT cells                          482 (1.0 %)

After global routing
--------------------

The first global route needed 11 extra iterations and ended with no
overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              281189        120935           43.01%             0 /  0 /  0
    M3              469287        248217           52.89%             0 /  0 /  0
    M4              390922        106537           27.25%             0 /  0 /  0
    M5              533441        141844           26.59%             0 /  0 /  0
    M6              475719         96704           20.33%             0 /  0 /  0
    M7              332385         18745            5.64%             0 /  0 /  0
    Total          2482943        732982           29.52%             0 /  0 /  0
    after repair   2482786        739026           29.77%             0 /  0 /  0

With global-route parasitics and after its repair::

    setup WNS (slow)                  -92.8 ps
    setup TNS (slow)                -4944.8 ps
    hold WNS (fast)                   -15.1 ps
    hold TNS (fast)                   -72.0 ps
    standard cells                    48522
    standard-cell area               5810.0 um2

The worst setup path now runs into a pending macro's chip enable. The macro
clocks that the tree stage moved ahead of the registers take that lead out of
the macros' input paths, and this launching register is clocked late::

    core.s1_hash[8]$_DFFE_PP_/CLK                               384.7  (clock arrival)
    _46146_/Y (OAI21x1_ASAP7_75t_L, 24.7 fF, slew 311.4 ps)      1174.7  (122.5 in this stage)
    core.pending.g_way[0].g_bank[1].macro.macro/ce_in           1282.1
    core.pending.g_way[0].g_bank[1].macro.macro/clk             307.1 + 943  (clock arrival)
    library setup time                                          -50.0
    slack (VIOLATED)                                            -92.8

Detailed routing was started on this database although timing was not
nearly met, because a second tree and global route would not have left time
for routing, sign-off and the records in this session. The next pass should
give the pending macros a clock between their input and output paths' needs
(the lead of 20 ps is too much on the input side for the S1 registers
clocked late), and size the chip-enable gate.

After detailed routing
----------------------

Detailed routing on 12 threads took 40 minutes (2,425 s for the stage) and
ended with no marker: 12,167 markers after the first iteration, 1,870 after
the second, 1,352, 18, 2 and then none. From the stage summary, with
extracted parasitics::

    setup WNS (slow)                  -75.9 ps
    setup TNS (slow)                -6421.2 ps
    hold WNS (fast)                   -13.7 ps
    hold TNS (fast)                   -42.9 ps
    router DRC markers                    0
    unrouted nets                         0

The worst setup path runs from the S1 hash register into the drain-group
register through the group select; the capturing register is clocked 64 ps
before the launching one (298.1 against 362.1 ps)::

    core.s1_hash[0]$_DFFE_PP_/CLK                               362.1  (clock arrival)
    place5818/Y (BUFx6f_ASAP7_75t_SL, 8 loads)                  1057.6  (138.2 in this stage)
    core.liveness.group_bits[109]$_DFF_P_/D                     1285.3
    core.liveness.group_bits[109]$_DFF_P_/CLK                   298.1 + 943  (clock arrival)
    slack (VIOLATED)                                            -75.9

ECO stage
---------

The first run of the ECO stage stopped in setup repair with RSZ-0074
("Failed to build tree from global routes"): rebuffering needs the global
routes of the nets that it splits, and the routed database no longer holds
them. Setup repair in the ECO now only resizes cells (flow/eco.tcl). In the
second run it took the estimated worst setup slack from -75.9 to -17.0 ps by
resizing 692 cells, and hold repair added 33 buffers; 1,637 nets were routed
again.
After the ECO's routing (three iterations, no marker left) and a fresh
extraction, from the stage summary::

    setup WNS (slow)                  -30.0 ps
    setup TNS (slow)                 -601.1 ps
    hold WNS (fast)                     3.9 ps
    hold TNS (fast)                     0.0 ps
    standard cells                    48555
    standard-cell area               5818.7 um2
    SLVT cells                         1180 (2.4 %)
    router DRC markers                    0

The worst setup path is still the group select into the drain-group
register (``core.liveness.group_bits[120]``, -30.0 ps), captured at 294.2 ps
against a launch later in the tree.

Finish
------

Fill took every row (10,745.5 um2 of rows, cells and fill alike; 176,714
filler cells). The final database, netlist, DEF and GDS were written; the GDS
is streamed by KLayout with the platform's technology file and layer map,
with the SRAM macros left as empty cells (the platform has no layout for
them). ASAP7 has no antenna rules, so no antenna repair is run; the route
stage's check_antennas reads the routed wires. The layout picture is
``images/route_2.png`` (flow/picture_final.py).

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - After global route
     - After detailed route
     - After the ECO (final)
   * - WNS at SS (ps)
     - +4.8
     - -92.8
     - -75.9
     - -30.0
   * - TNS at SS (ps)
     - 0
     - -4,944.8
     - -6,421.2
     - -601.1
   * - Hold at FF (ps)
     - +7.5
     - -15.1
     - -13.7
     - +3.9
   * - Cells
     - 48,243
     - 48,522
     - 48,522
     - 48,555
   * - Standard-cell area (um2)
     - 5,786.9
     - 5,810.0
     - 5,810.0
     - 5,818.7

These are the flow's own figures (OpenROAD, the flow's constraints). The
sign-off figures of this layout are those of run signoff_1.

Worst hold paths in sign-off
----------------------------

From signoff_1's reports at FF (functional mode; the shift mode gives the
same two)::

    core.liveness.stamp[25]$_DFF_P_/CLK                          211.1  (clock arrival)
    core.decide.s5_generation[5]$_DFFE_PP_/SI                    261.1
    core.decide.s5_generation[5]$_DFFE_PP_/CLK                   263.9  (clock arrival)
    slack (MET)                                                    3.9

    regs.answer_rdata[4]$_SDFFCE_PN0P_/CLK (clk)                 190.1  (clock arrival)
    hold11995/Y (BUFx2_ASAP7_75t_L, ECO hold buffer)             236.7
    axil.axil_rdata[4]$_DFFE_PP_/D (axi_clk)                     250.0
    axil.axil_rdata[4]$_DFFE_PP_/CLK                             209.4  (clock arrival, five root delay buffers on axi_clk)
    inter-clock uncertainty                                       28.0
    slack (MET)                                                    6.9

How the databases were made
---------------------------

The kept placement was made in a scratch build folder by the committed
scripts at the same settings and thread count (placement_3), and its
databases were copied into build/flow, where the stage stamps match their
inputs; a later change to flow/regions.tcl, to comments and to the region
procedure that the flow does not call, was not rerun.
The clock tree, global and detailed routing, the ECO (second run) and
finish ran with ``make final`` in build/flow. A clean rebuild with ``make
signoff`` from a fresh checkout has not been run.
