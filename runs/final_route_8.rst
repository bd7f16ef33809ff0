Final revision with hold repaired at its causes (final_route_8)
===============================================================

This run is the final revision's half of route_10: release_2's placement of
the final revision, with the flow of commit ``c19464f``, in the build folder
of the working tree, 4 threads and 8 for detailed routing. It differs from
release_2's settings in the hold margin before routing, 10 ps instead of
20, and in everything that route_10 describes. It still ran with
``FINAL_GR_MAX_OVERFLOW`` at 1, which only lets the incremental routes go on
past congestion; the stage ended with none, and commit ``6e883ef`` sets it
to 0, as on the base.

Tree stage
----------

The chain stitching put 4,890 of the 5,357 links within one leaf, against
1,936, and removed 28 placement buffers that had driven scan inputs only.
The two ring macros that hold the points were clocked later by a delay
buffer for their input setup (45.9 ps, under the 60 ps that the SRAM clock
step asks), so they stayed off the hold move, and their write data is the
largest class left. The first two pending-table macros moved up one level
each, from -12.7 and -14.2 ps of input hold to +12.9 and +11.1 ps.

.. code-block:: text

   mode   class                endpoints    worst     skew     crpr     hold   uncert   margin     data    short
   func   scan                        79    -60.0     38.4     11.3      5.7      8.0     10.0     37.1     13.6
   func   flop D                     348    -27.1     32.1      1.5      6.1      8.2     10.0     27.0     27.8
   func   SRAM inputs                299    -45.3     44.6      0.1     50.0      8.0     10.0     74.4     38.1
   func     wd_in                    290    -45.3     44.9      0.1     50.0      8.0     10.0     73.6     39.2
   func   reset synchronizers          4    -30.1     23.9     11.3     10.5      8.0     10.0     18.9     22.3

Release_2's tree, read at its own 20 ps margin, had 3,438 scan endpoints
and 439 SRAM inputs below it (run record hold_classes_1). The repair
inserted 1,003 HB4xp67 cells, and the HB1xp67 pass found nothing left.

Global route
------------

Global routing added 18 hold cells (1,021 in all; setup repair later
resized one of them to a BUFx4 in SLVT) and ended with no overflow, where
release_2 ended with one overflowed M5 edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - release_2
     - final_route_8
   * - Setup WNS at SS, tree stage (ps)
     - -21.8
     - -21.9
   * - Hold WNS at FF, tree stage (ps)
     - +18.7
     - +9.6
   * - Setup WNS at SS, global route (ps)
     - -8.4
     - -1.8
   * - Hold WNS at FF, global route (ps)
     - +20.0
     - +10.0
   * - Hold cells after global route
     - 7,345 in the tree stage (7,504 in the final database)
     - 1,021
   * - Cells without taps and fill, global route
     - 59,372
     - 52,939
   * - Standard-cell area, global route (um2, with taps)
     - 7,478.0
     - 7,046.9
   * - Global-route overflow
     - 1
     - 0

Detailed route
--------------

Detailed routing ended with no marker in 5,469 s at 8 threads (markers
16,707 after the first iteration, 0 after the sixth). On its extraction:

.. code-block:: text

   setup WNS (slow)                  -41.3 ps
   setup TNS (slow)                -1003.5 ps
   hold WNS (fast)                     4.6 ps
   setup, drain-group select         -41.3 ps, 46 endpoints failing
   setup, SRAM inputs                -13.4 ps, 2 endpoints failing
   setup, register to register       -11.3 ps, 76 endpoints failing

Release_2's detailed route read -39.1 ps with -541.9 ps of TNS, which the
threshold-voltage ECO took to +3.5 ps. The worst class is again the group
select into ``core.liveness.group_bits``, whose fan-in crosses the
pending-table channels. TNS is about twice release_2's, so whether the swap
ECO closes this layout is not known yet.

The slew stage read +4.6 ps of hold in the functional mode and +8.0 ps in
shift mode, inserted one HB4xp67 for the 5 ps margin and started its
detailed route of the changed nets. The run was stopped there, before
the ECO, the final database, the views and sign-off.
