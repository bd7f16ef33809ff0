Base with hold repaired at its causes (route_10)
================================================

This run builds the base's layout again from release_2's placement with the
flow of commit ``c19464f`` (the build's flow files equal that commit's): chains stitched
again by clock leaf in the tree stage, SRAM clocks moved up the tree for
input hold, HB4xp67 and HB1xp67 as the hold cells, a 10 ps margin before
routing and a 5 ps repair on the extraction after it. Placement and
everything before it are release_2's databases, unchanged (their stamps
matched), in the build folder of the working tree, with the pinned thread
counts (4, and 12 for detailed routing). The final revision ran beside it
(final_route_8).

Three tree-stage attempts stopped before this one, each in the new chain
stitching, and each decided how the chains are taken apart:

- The buffers left driving nothing once the scan inputs were taken off
  were destroyed through odb. The resizer keeps its own list of drivers
  from the tree's repair, and the next ``repair_design`` stopped on a stale
  pin (``[ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm``; a scratch
  reproduction on release_2's tree database ended in a segmentation fault).
  They are now removed with the resizer's ``remove_buffers``.
- ``remove_buffers`` then refused to start, because the nets just taken
  apart had no estimate (``[ERROR EST-0104] inconsistent parasitics
  state``). The placement estimate is now renewed first.
- The SRAM clock report's heading had one column too many for its format
  (``not enough arguments for all format specifiers``), fixed in ``4fee5ad``.

Tree stage
----------

The chain stitching put 4,177 of the 4,586 chain links within one clock
leaf, against 1,812 before, and removed 16 placement buffers that had
driven scan inputs only. The three ring macros moved up two tree levels, from
about 340 to 270 ps of insertion at SS, which took their inputs' hold from
between -42 and -32 ps to between +6 and +14 ps, while their input setup
kept over 100 ps. Before hold repair,
at the 10 ps margin:

.. code-block:: text

   mode   class                endpoints    worst     skew     crpr     hold   uncert   margin     data    short
   func   scan                        68    -35.9     33.0     12.0      6.3      8.0     10.0     35.6      9.8
   func   flop D                     335    -29.4     29.1      0.0      6.5      9.2     10.0     27.7     27.1
   func   SRAM inputs                 19     -2.0     15.2     10.7     50.0      8.0     10.0     69.3      3.3
   func   reset synchronizers          4    -38.7     29.1     12.1     12.7      8.0     10.0     22.4     25.4

Release_2's tree, read the same way, had 718 scan endpoints and 343 SRAM
inputs below the margin (run record hold_classes_1). The repair then
inserted 507 HB4xp67 cells, and the HB1xp67 pass found nothing left. Flop
to flop paths on different leaves are now the largest class, about 27 ps
short on 29 ps of skew.

Routing and repair after it
---------------------------

Global routing added 35 hold cells (542 in all) and ended with no overflow.
Detailed routing left no marker in 3,775 s. The slew stage read -5.2 ps of
hold at FF on the extraction, on one endpoint, in both modes, inserted one
HB4xp67 and routed its nets again with every other wire kept (markers 94,
2, 2 and 0, 2,145 s). No load was over its slew limit. The threshold-voltage
ECO then swapped 271 cells to SLVT for setup and undid none for hold.

.. code-block:: text

   hold WNS before (fast)             -5.2 ps
   routed hold margin                    5 ps
   hold buffers added                    1
   shift hold WNS (fast)               6.4 ps
   hold buffers in all                 543

Figures
-------

Slacks are the flow's own stage reports: setup at SS, hold at FF, in ps.
Cells are counted without taps and fill. Hold cells are every cell that a
hold repair inserted (named ``hold*``), in all stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - release_2 setup
     - route_10 setup
     - release_2 hold
     - route_10 hold
   * - tree
     - +13.2
     - +9.7
     - +8.2
     - +8.9
   * - global route
     - +5.1
     - +6.2
     - +9.7
     - +10.1
   * - detailed route
     - -18.1
     - -20.1
     - +2.5
     - +6.0
   * - slew stage (extraction read again)
     - -18.1
     - -20.7
     - -0.9
     - +6.4
   * - ECO
     - +1.8
     - +15.7
     - +1.6
     - +6.4
   * - final database
     - +1.8
     - +15.7
     - +2.5
     - +5.9

.. list-table::
   :header-rows: 1

   * - Final database
     - release_2
     - route_10
   * - Hold cells
     - 3,167 BUFx2_ASAP7_75t_L
     - 543 HB4xp67_ASAP7_75t_L
   * - Hold cell area (um2)
     - 230.9
     - 55.4
   * - Cells without taps and fill
     - 43,879
     - 41,258
   * - Standard-cell area (um2)
     - 5,690.6
     - 5,515.7
   * - SLVT cells
     - 3,005
     - 2,743
   * - Global-route overflow
     - 0
     - 0

The layout picture is runs/images/route_10_units.png: the placement is
release_2's, and the cells that the tree stage and the routed repairs add
are grey.

Sign-off (signoff_7)
--------------------

``make signoff-level`` ran on this database at commit ``c19464f`` (the
whole ``signoff run``, the project's own checks and the views, without
``--record``). Its verdict was SIGNOFF FAIL on two checks, both of which
compare with committed files rather than judge the layout:

.. code-block:: text

   FAIL  rebuilt      2 of 5 items passed, 2 s
   FAIL  record       16 of 18 items passed, 0 s
   SIGNOFF FAIL tuamotu_ct (not signed off): 28 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels, faults

- rebuilt: the committed Liberty views were release_2's. They are renewed
  from this run's views (LEF and pin order were already equal), and
  ``signoff run --only rebuilt`` then passed 5 of 5 items.
- record: cell area (5,515.7 against 5,690.6 um2) and wire length
  (408,000 against 418,400 um) moved by more than the record's 2%. Release
  1.2's ``make release`` records the figures before its ``--release`` run,
  so this item is not listed as pending.

Every other check passed, among them slack (36 of 36), clocks, electrical,
drc, lvs, power, ir, gatesim and mutants. Sign-off's figures against
release_2's:

.. list-table::
   :header-rows: 1

   * - Figure
     - release_2
     - signoff_7
   * - Setup slack (ps)
     - +1.8
     - +15.7
   * - Hold slack (ps)
     - +1.5
     - +6.4
   * - Power on the bench workload at TT (mW, macros included)
     - 102.28
     - 102.16
   * - Clock skew (ps)
     - 47.5
     - 48.8
   * - Clock-pin slew at TT (ps, limit 60)
     - 58.5
     - 42.2
   * - Static IR drop (worst rail)
     - 1.28%
     - 1.28%

The project's own checks passed, each failing its bad case: the scan
shift simulation through all eight chains of the final netlist (2,580
cycles, the chains stitched by leaf), the four-state run, the SLVT share
(6.65% of 41,258 cells), the floorplan check (8 chains of 633 and one of
163), the pin-order writer, and the clock report (skew 48.8 ps at SS,
crossing registers 4.0 ps apart, insertion at most 349.4 ps).
