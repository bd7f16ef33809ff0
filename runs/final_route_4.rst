Final revision with its far clock leaves moved, to GDS (final_route_4)
=====================================================================

This run lays out the final revision with the tree-stage fix of commit
``9bb1e43`` for final_signoff_1's clock-slew failure: a leaf buffer that
stands more than 25 um from the centre of its registers is moved onto the
register nearest that centre before the tree is balanced
(``FINAL_LEAF_DISTANCE``). Everything else is final_route_3's: the RTL of
commit ``b5fecb7`` with eco/final/rtl.patch, the 20 ps hold margin, useful
skew on ``core.decide.s4_point_eligible`` and ``regs.answer_rdata``, 4
threads and 8 for detailed routing. It ran in a clone outside the
repository's build folder, whose synthesis and placement were
final_route_3's (their content stamps were unchanged, and the clean run of
release 1.0 later wrote the same placed database, byte for byte).

Tree
----

The tree stage moved four ``axi_clk`` leaf buffers and no ``clk`` leaf::

    leaf buffer clkbuf_4_11__f_axi_clk moved 29.7 um, onto axil.request_wdata\[31\]$_DFFE_PP_
    leaf buffer clkbuf_4_10__f_axi_clk moved 78.0 um, onto axil.request_wdata\[29\]$_DFFE_PP_
    leaf buffer clkbuf_4_9__f_axi_clk moved 26.9 um, onto axil.request_wdata\[18\]$_DFFE_PP_
    leaf buffer clkbuf_4_8__f_axi_clk moved 36.6 um, onto axil.request_wdata\[16\]$_DFFE_PP_
    leaf buffers moved: 4

``clkbuf_4_10__f_axi_clk`` drives the leaf that failed in final_signoff_1.
After the tree, setup was -21.8 ps at SS (TNS -284 ps) and hold +18.7 ps
at FF, as in final_route_3, with 64,460 cells.

Global route: one overflowed edge
---------------------------------

The first attempt at the global-route stage (commit ``9bb1e43``) stopped
with GRT-0116: the first pass ended with no overflow, and the incremental
route after the electrical repair (28 buffers on 15 nets with slew
misses, then detailed placement, which rerouted 18,416 nets) left one
overflowed vertical edge on M5. Run again with ``-allow_congestion`` on the
incremental routes, the stage's later incremental route after timing repair
kept it::

    M5              533441        184422           34.57%             0 /  1 /  1
    Total          2479327        873815           35.24%             0 /  1 /  1

One edge of 2,479,327 tracks is within what detailed routing resolves, so
commit ``1872e02`` lets the final revision's global route end with at most
one overflow (``FINAL_GR_MAX_OVERFLOW``; the base keeps 0) and judges
detailed routing by its own markers and by signoff's routing check. The
database of that second attempt is the one that went on; the stage with
the committed setting writes the same commands.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Setup TNS (ps)
     - Hold WNS at FF (ps)
     - Cells
     - Area (um2)
     - Time (s)
   * - clock tree
     - -21.8
     - -284
     - +18.7
     - 64,460
     - 7,457.1
     - 1,969
   * - global route, after repair
     - -3.9
     - -4
     - +20.0
     - 64,680
     - 7,477.9
     - about 1,560
   * - detailed route (extracted)
     - -67.0
     - -2,479
     - +3.0
     - 64,680
     - 7,477.9
     - 4,635
   * - threshold-voltage ECO
     - +9.6
     - 0
     - +5.5
     - 64,680
     - 7,477.9
     - 313
   * - finish (fill, final database)
     - +9.6
     - 0
     - +5.0
     - 64,680
     - 7,477.9
     - 135

At global route the worst path was ``core.s1_hash`` into
``core.decide.s4_way_match`` (two endpoints failing, -3.9 ps); every other
class had at least 4.6 ps. final_route_3 read +4.1 ps at the same stage, so
moving four leaf buffers cost about 8 ps there.

Detailed routing ended with no marker (0 violations at its last
iteration) and lost 63 ps against global route, twice final_route_3's
loss: the SRAM inputs (-67.0 ps, 73 endpoints), the drain-group select
(-35.1 ps), the ports (-31.7 ps) and the rest (-18.5 ps). Hold at FF fell
from +20.0 to +3.0 ps. The ECO swapped 1,239 cells to SLVT (7.4% of cells
after it), undid none and flipped one for hold, and every class then had at
least 9.6 ps: setup +9.6 ps at SS and hold +5.5 ps at FF, +5.0 ps after
fill.

.. image:: images/final_route_4_units.png

The picture is drawn by ``make final-units-picture`` from this run's final
database.

Checks on this layout before the clean run
------------------------------------------

``signoff run signoff/tuamotu_ct_final.toml --only clocks,slack,routing``
on this run's database (a partial run, which is no sign-off) ended::

    PASS  slack        36 of 36 items passed, 457 s
    PASS  routing      6 of 6 items passed, 467 s
    PASS  clocks       16 of 16 items passed, 813 s
    figures: wire_length_um=5.0686e+05 period_ns=0.943 setup_slack_ns=0.009627 hold_slack_ns=0.005637
    SIGNOFF PARTIAL tuamotu_ct_final (not signed off): 3 passed; not run: ...

The clock-pin slew that failed final_signoff_1 is now 34.4 ps at TT at
worst (``core.liveness.group_bits[26]``, a ``clk`` register), against 60,
with no pin over; the port skew of ``axi_clk`` is 8.4 ps at SS against
94.3. The Liberty views of this run (``make final-views``) are the ones
committed in views/tuamotu_ct_final/; its LEF and pin order are the same
bytes as final_route_3's.

The project's clock report on this run's final database (``make
final-clock-report``) passed: skew over the balanced ``clk`` registers 45.6
ps at SS and 34.6 ps at FF (limit 60), ``axi_clk`` 35.4 and 25.0 ps,
insertion 369.7 ps at most, crossing registers -9.6 ps apart at SS and
-10.3 ps at FF (limit 15), and the useful-skew groups at +71.6 and +76.3 ps
over the mean at SS::

    clock report: every clock within its limits

The whole sign-off of this layout is the clean run of release 1.0, which
repeated it from an empty build folder (run record release_1). It failed
one check that this partial run had left out, electrical: the slew of one
91-load net after routing (0.378 ns at SS against 0.32), which the run
record release_1 traces.
