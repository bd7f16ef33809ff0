Final revision without buffer removal at global route (final_route_5)
=====================================================================

This is the third layout of the final revision, made after release 1.0
(commit ``76cd219``) to repair the miss that release_1's sign-off found:
``net9641`` had 49 loads after the tree and 91 after global route, because
setup repair at global route removed buffers (four in release_1) and
merged their loads, and the 91 loads read 0.378 ns of slew at SS once
routed, against 0.32. Here setup repair at global route keeps every buffer
(``-skip_buffer_removal``), which ``make final-final GR_KEEP_BUFFERS=1``
selects at commit ``cd3e124``, which adds the option; everything else is
release_1's flow, and both levels keep the option off. It ran from
release_1's tree database (the same bytes as final_route_4's), in a clone
outside the repository's build folder, at 4 threads and 8 for detailed
routing.

Global route
------------

Setup repair removed no buffer (four in release_1), sized 169 cells and
inserted 32 buffers, and global route again ended with one overflowed
vertical M5 edge (0 after the first pass)::

    setup, register to register        -8.4 ps, 3 endpoints failing
    overflow                              1
    after repair
    Total          2479327        873537           35.23%             0 /  1 /  1

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Setup TNS (ps)
     - Hold WNS at FF (ps)
     - Cells
     - Area (um2)
     - Time (s)
   * - global route, after repair
     - -8.4
     - -15
     - +20.0
     - 64,681
     - 7,478.0
     - 1,641
   * - detailed route (extracted)
     - -39.1
     - -542
     - +2.1
     - 64,681
     - 7,478.0
     - 4,364
   * - threshold-voltage ECO
     - +4.4
     - 0
     - +4.7
     - 64,681
     - 7,478.0
     - 252
   * - finish (fill, final database)
     - +4.4
     - 0
     - +4.0
     - 64,681
     - 7,478.0
     - 124

Detailed routing ended with no marker and lost 31 ps against global route
(63 ps in final_route_4): the drain-group select (-39.1 ps, 25 endpoints),
the SRAM inputs (-14.8 ps), the ports (-13.8 ps) and the rest (-12.9 ps).
The ECO swapped 1,005 cells to SLVT (7.0% of cells after it), undid none
and flipped one for hold; setup was then +4.4 ps at SS and hold +4.7 ps at
FF, +4.0 ps after fill. ``net9641`` keeps its 49 loads in the final
database.

Check
-----

``signoff run signoff/tuamotu_ct_final.toml --only
electrical,slack,clocks,routing`` on this run's database (a partial run,
which is no sign-off) ended with slack passing (36 of 36) and electrical
failing again, on another net::

    fail slew/func/SS: 19 pins over; worst _66272_/A 0.3426 ns (at most 0.32), _66164_/A 0.3425 ns (at most 0.32)
    fail slew/func/FF: 21 pins over; worst _66272_/A 0.3619 ns (at most 0.32), _66164_/A 0.3618 ns (at most 0.32)

(the pending row of release_1 marked them open). Routing (6 of 6) and
clocks (16 of 16) passed, with setup +4.4 ps and hold +4.7 ps::

    figures: wire_length_um=5.0687e+05 period_ns=0.943 setup_slack_ns=0.004356 hold_slack_ns=0.004704

The pins are loads of ``net12455``: a placement buffer, a BUFx10 after repair, at (50.6, 92.3)
um, with 32 loads as far as 58 um from it (at y = 150 um); it had 32 loads
after the tree too, so no buffer removal made it. ``net9641`` is no longer
among the nets over the limit. So the cause is wider than buffer removal:
routed slew exceeds the global-route estimate on long nets by more than the
stage's 20% margin, and no stage checks slew after detailed routing. The
repair that follows from this run is a slew check and repair on the
extracted database; it was not written in this session. This run changes
no committed view, and release 1.0 stays as release_1 made it.

.. image:: images/final_route_5_units.png

The picture is drawn by ``make final-units-picture`` from this run's final
database.
