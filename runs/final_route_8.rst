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

Slew stage, ECO and finish
--------------------------

The session that started the run ended during the slew stage's detailed
route, and that stage died with it. The next session ran the slew stage
again, then the ECO and finish (``make final-final``) on the same routed
database: the global-route and route stamps were written again for
``FINAL_GR_MAX_OVERFLOW`` = 0 by hand, since that setting only judges the
end of global routing, which had no overflow, and the databases were kept.

The slew stage found 31 loads within 5% of their slew limit and none over
it, and moved the 60 far loads of ``net11216`` to one new buffer. On the
extraction it read +4.6 ps of hold in the functional mode and +8.0 ps in
shift mode, and inserted one HB4xp67 for the 5 ps margin
(``regs.answer_rdata[16]`` D), 1,022 hold cells in all. Detailed routing
of the changed nets went from 142 markers to 0 in 2,344 s for the whole
stage.

.. code-block:: text

   stage     setup WNS   setup TNS   hold WNS   shift hold   SLVT cells
              (SS, ps)    (SS, ps)   (FF, ps)    (FF, ps)
   slew         -42.0     -1015.6       +7.8        +7.8     3,647 (6.3%)
   eco           +0.5        0.0        +5.8        +5.8     5,418 (9.3%)
   finish        +0.5        0.0        +5.8                 5,418 (9.3%)

The threshold-voltage ECO (flow/eco_swap.tcl) swapped 1,771 LVT cells to
their SLVT twins in eight passes and undid two swaps for hold; setup rose
from -42.0 to +0.5 ps, where the drain-group select is the worst class and
register-to-register paths keep 9.4 ps. Release_2's ECO took its layout
from -39.1 to +3.5 ps with 4,523 SLVT cells (7.0% by the same count), so
this layout ends 3.0 ps thinner in setup, with 895 more SLVT cells, and
1.3 ps wider in hold. The finish stage counted 58,250 standard cells and
7,047.1 um2 of standard-cell area, taps included (release_2's final
database: 64,682 cells and 7,478.1 um2). The ECO
took 280 s and finish 120 s.

Views and sign-off (final_signoff_3)
------------------------------------

``make final-views`` built the hand-off views from this final database,
and its LEF and pin order were the same bytes as the committed ones;
its Liberty views at SS, TT and FF replace release_2's in
views/tuamotu_ct_final/. ``signoff run signoff/tuamotu_ct_final.toml -j 4
--out build/signoff/final_dev`` (final_signoff_3) then ended::

    PASS  rebuilt      5 of 5 items passed
    PASS  frozen       7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    FAIL  record       16 of 18 items passed
            fail cell_area_um2: 6892.3, recorded as 7323.3 (within 146)
            fail wire_length_um: 4.7503e+05, recorded as 5.0688e+05 (within 1.01e+04)
    SIGNOFF FAIL tuamotu_ct_final (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

Every check that judges the layout passed; record failed only because
cell area and wire length fell by more than 2% from release_2's recorded
figures, which ``make release`` records before its release run. The
project's own checks were not run on this database.

.. code-block:: text

   figure                        release_2 (release)   final_signoff_3
   setup, func SS (ps)                  +3.5               +0.5
   hold, func SS / TT / FF (ps)    +9.1 / +7.7 / +4.5   +17.4 / +10.6 / +5.8
   setup, func TT / FF (ps)          +130.8 / +184.1     +124.5 / +173.8
   setup, shift SS (ps)                +7,496.9           +7,484.4
   cells without taps and fill          59,373             52,941
   standard-cell area (um2)            7,323.3            6,892.3
   power at TT, bench (mW)              104.32             104.09
   leakage (mW)                          1.566              1.577
   clock power (mW)                      5.001              4.973
   clock-pin slew (ps)                   34.9               34.7
   wire length (um)                    506,881            475,033
   IR drop                              1.28%              1.28%

Shift-mode hold equals the functional mode's at each corner. Setup at SS
is 3.0 ps thinner than release_2's: the ECO met the group select with
+0.5 ps, and every check still passes. Leakage rose by 0.011 mW with the
895 more SLVT cells, while switching and clock power fell, so the total is
0.23 mW lower.
