Clock tree and global route at RTL commit 912df91
=================================================

This run took the design of placement_2 through the clock tree and
global routing with the new back-end stages (flow/cts.tcl,
flow/global_route.tcl). Detailed routing was started from it and had not
finished when this record was written. The RTL has changed since (commit
``bf6c448``, the walker's wait for late lookups), so this layout is not the
one to sign off, and no ``signoff`` run was made on it.

After the tree, with repair at the slow and fast corners::

    setup WNS (slow)                  -65.6 ps
    hold WNS (fast)                     5.9 ps
    standard cells                    49114

After global routing and its repair::

    setup WNS (slow)                  -27.9 ps
    setup TNS (slow)                 -899.2 ps
    hold WNS (fast)                    -9.4 ps
    standard cells                    49319
    overflow                              0

    Layer         Resource        Demand        Usage (%)
    M2              281218        117738           41.87%
    M3              469287        246870           52.61%
    M4              390922         92611           23.69%
    M5              533441        147518           27.65%
    M6              475719        101158           21.26%
    M7              332385         29537            8.89%

Every worst path now runs from a pending-table macro into the drain-group
register of the liveness stage (S3)::

    core.pending.g_way[3].g_bank[0].macro.macro/clk       402.1  (clock arrival)
    core.pending.g_way[3].g_bank[0].macro.macro/rd_out[18] 641.9
    core.liveness.group_bits[100]$_DFF_P_/D              1270.7
    core.liveness.group_bits[100]$_DFF_P_/CLK             329.3  (clock arrival, next edge)
    slack (VIOLATED)                                      -27.9

Two causes show in the path. The macros' clock pins arrive 73 ps after the
capturing flops' (the tree's balance report gives the pending macros 349 to
378 ps at SS against 345 ps for the registers), and the drain-group select
that moved out of S4 now sits after the macro's 240 ps read. The next run
should clock the pending macros no later than the registers (they have slack
on their input side) and place the drain bits' group select next to the
pending-table channels, before an RTL change is considered.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement (ideal clocks)
     - After the tree
     - After global route
   * - WNS at SS (ps)
     - +6.1
     - -65.6
     - -27.9
   * - Hold at FF (ps)
     - -9.9
     - +5.9
     - -9.4
   * - Cells
     - 45,052
     - 49,114
     - 49,319
   * - Overflow
     - \-
     - \-
     - 0

Not run: detailed routing to the end, fill, GDS, the ECO stage and sign-off.
