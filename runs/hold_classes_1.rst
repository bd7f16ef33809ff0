Hold endpoints of release_2 by class, before repair (hold_classes_1)
=====================================================================

This run classifies every endpoint that the tree stage's hold repair saw
below its margin in release_2 (commit ``f090fc6``, whose tree databases equal
those of a clean build at ``4e4f7d1``). It read each level's tree-stage
database (cts.odb) as the stage leaves it, with propagated clocks and the
placement estimate, took out the hold buffers that the stage had inserted
(3,036 on the base, 7,345 on the final revision, every cell named
``hold*``), and called ``report_hold_classes`` of flow/hold_classes.tcl at
the stage's margin, in the functional mode and with ``scan_en`` held at 1
(shift). The driver that loads the database and removes the buffers is a
scratch script and is not committed. The database differs a little from
what the repair saw, because detailed placement and mirroring ran after the
repair: the repair counted 1,242 endpoints on the base and 4,160 on the
final revision, and this report finds 1,450 and 4,273 in the functional
mode. Each count agrees with OpenSTA's own endpoint count, total negative
slack and worst slack, which the report checks.

The columns are means in ps over the endpoints of a class: skew is the
capture clock's arrival minus the launch clock's, crpr the clock
reconvergence credit, hold the library hold time, data the path from the
launch clock pin to the endpoint, and short the margin minus the slack.

Base, 10 ps margin:

.. code-block:: text

   mode   class                endpoints    worst     skew     crpr     hold   uncert   margin     data    short
   func   scan                       718    -66.7     40.6     18.8      6.5      8.0     10.0     35.0     11.3
   func   flop D                     385    -36.0     31.0      0.2      6.4     10.3     10.0     36.2     21.3
   func   SRAM inputs                343    -79.2     71.6      2.0     50.0      8.0     10.0     77.0     60.6
   func     wd_in                    314    -79.2     72.1      1.9     50.0      8.0     10.0     74.6     63.7
   func     addr_in                   26    -36.9     67.1      0.9     50.0      8.0     10.0    105.7     28.5
   func   reset synchronizers          4    -45.3     28.3     13.5     12.7      8.0     10.0     22.4     23.1
   func   scan: 0 launched on the capture flop's leaf net, 715 on another leaf, 3 from a port or macro
   shift  scan                       648    -43.3     37.3     20.8      6.6      8.0     10.0     34.2      6.9
   shift  flop D                     370    -36.0     28.8      0.2      6.4     10.4     10.0     33.7     21.7
   shift  SRAM inputs                 31    -18.9     62.5     22.5     50.0      8.0     10.0     97.3     10.7

Final revision, 20 ps margin, and the same database at 10 ps:

.. code-block:: text

   mode   class                endpoints    worst     skew     crpr     hold   uncert   margin     data    short
   func   scan                      3438    -64.2     33.9     24.3      6.4      8.0     20.0     34.7      9.3
   func   flop D                     392    -41.3     35.7      2.7      6.0      9.1     20.0     37.1     31.0
   func   SRAM inputs                439    -74.3     69.1      4.8     50.0      8.0     20.0     84.9     57.4
   func     wd_in                    394    -74.3     69.1      4.7     50.0      8.0     20.0     81.9     60.5
   func   reset synchronizers          4    -30.3     25.3     12.8     10.5      8.0     20.0     19.7     31.4
   func   scan: 877 launched on the capture flop's leaf net, 2556 on another leaf, 5 from a port or macro

   func   scan                       920    -64.2     42.0     18.7      6.3      8.0     10.0     34.6     12.9
   func   flop D                     349    -41.3     34.0      1.7      6.0      8.6     10.0     32.5     24.3
   func   SRAM inputs                390    -74.3     70.1      3.2     50.0      8.0     10.0     80.9     54.0
   func   scan: 0 launched on the capture flop's leaf net, 917 on another leaf, 3 from a port or macro

No endpoint fell outside the classes, and no output port failed.

What makes each class short
---------------------------

- Scan. At 10 ps every failing scan input is launched from another leaf
  net, with about 40 ps of skew against 19 ps of reconvergence credit. A
  QN to SI link within one leaf needs no repair at 10 ps. Of the base's
  4,586 chain links, 1,812 lay within one leaf. At 20 ps the margin alone
  adds the links within one leaf (877 on the final revision), which is most
  of the difference between 2,920 and 7,130 buffers that final_route_2
  measured.
- SRAM inputs. The write data is the costliest class, about 60 ps short
  at each endpoint: the macro's flat 50 ps hold time comes on top of a mean
  of 72 ps by which the macro's clock arrives after the registers that
  write it, and launch and capture share almost no clock path, so there is
  little credit.
- Flop D. About 30 ps of leaf-to-leaf skew with almost no credit, on short
  paths (36 ps).
- Reset synchronizers. Four endpoints, whose two stages sit on different
  leaves.
- The cell. Every buffer that the repair inserted was a BUFx2_ASAP7_75t_L,
  11 ps at FF.

Fixes that followed
-------------------

Each is in the tree stage (flow/cts.tcl) unless named:

- The chains are stitched again once the tree stands, so that the flops of
  one leaf net follow each other (flow/scan_order.tcl). On release_2's base
  tree this raised the links within one leaf from 1,812 to 4,177 of 4,586,
  and the floorplan check's chain test passed on the result (8 chains of
  633 flops and one of 163, as before).
- An SRAM's leaf buffer moves up the tree, up to two levels, while that
  raises its inputs' hold slack and both of its setup slacks stay at
  ``SRAM_SLACK_ENOUGH`` (60 ps) or more.
- Hold repair inserts HB4xp67_ASAP7_75t_L and then HB1xp67_ASAP7_75t_L
  for what setup leaves (Tuamotu-CT specification, section Hold repair).
- Both revisions repair to 10 ps before routing, and hold is repaired
  again on the extraction after detailed routing (flow/slew.tcl).

Failing inputs
--------------

The report stops rather than print a zero: it was seen to fail with no
design loaded (``hold classes: no design loaded``), with a database but no
timing views (``hold classes: no slow corner``), and with a path whose JSON
report had been emptied (``hold path end: no crpr in its JSON report``),
after which ``scan_en`` read back 0 and no report file was written.
scripts/hold_cells.py, which gives the hold cells' figures in the
specification, was seen to exit 1 on a wrong ``FLOW_HOME``, on a LEF without
the chosen cell, on a cut-off GDS or Liberty file and on a table with a
value missing.
