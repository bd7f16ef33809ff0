Final revision with the routed slew stage, changed nets only (final_route_7)
===========================================================================

final_route_6 fixed the slew miss with the routed slew stage but routed
the whole block again and lost setup. This run keeps every wire that the
stage does not change: with ``ECO_SLEW_REROUTE=changed`` (commit
``997c416``, where it is the default) the stage buffers the same net,
routes globally again for the changed nets, and detailed routing starts
from the routed database with every other wire in place. It ran on
final_route_5's routed database (its stamps up to detailed routing
unchanged), in a clone outside the repository's build folder, at 8 threads
for routing.

The database is written before the stage extracts it again. Extraction
reorders the wires that it reads (odb's orderWires; OpenROAD issue 11471
reports a routed design gaining DRC faults that way), and the resizing ECO
of route_6 and route_7 wrote its database after extraction. This run's
detailed routing on a routed database passed signoff's routing, drc and
lvs checks (below), so the faults of route_6 and route_7 do not come from
such routing as such, and writing after extraction is the likelier cause.
No run has separated the two.

Slew stage
----------

The stage moved the 21 loads of ``net12455`` that were over the limit to
one BUFx6f at (50.2, 141.5) um, as in final_route_6. The two changed nets
had no wires left once global routing was redone for them, so the stage
removed none, and detailed routing kept every other wire. Its markers went
147, 89, 89, 6, 6 and 0 over six iterations (35 minutes, against 65 for a
whole route)::

    loads over, before                   21
    nets buffered                         1
    nets with wires removed               0
    loads over, after                     0
    router DRC markers                    0

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Setup TNS (ps)
     - Hold WNS at FF (ps)
     - Time (s)
   * - detailed route, final_route_5 (extracted)
     - -39.1
     - -542
     - +2.1
     - 4,364
   * - slew stage (extracted)
     - -40.1
     - -531
     - +1.9
     - 2,905
   * - threshold-voltage ECO (1,011 cells to SLVT, one flipped for hold)
     - +3.5
     - 0
     - +4.8
     - 278
   * - finish
     - +3.5
     - 0
     - +4.0
     - 125

Setup after the ECO is within 0.9 ps of final_route_5's (+4.4 ps), and
no load is over its slew limit or within 5% of it in the flow's
extraction.

Sign-off (final_signoff_2)
--------------------------

``signoff run signoff/tuamotu_ct_final.toml -j 12 --record`` on this run's
final database at commit ``7b979eb``, which commits this layout's views
(built by ``make final-views``) and empties signoff/pending::

    PASS  rebuilt      5 of 5 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  frozen       7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    figures: ... cell_area_um2=7323.3 wire_length_um=5.0688e+05 power_mw=104.32 period_ns=0.943 setup_slack_ns=0.003517 hold_slack_ns=0.004531 ...
    SIGNOFF PASS tuamotu_ct_final: 30 passed; not applicable: antenna, levels, faults, record

The other checks passed too: lock, placement, size, grid, structure,
design, equiv, bench (16 of 16), parasitics, macros, corners, crossings,
coverage (99.6% of lines, 99.7% of branches), exceptions, constrained,
clocks (clock-pin slew 34.9 ps at TT), sdc, rtl, gatesim, power (104.3
mW), ir (0.99% VDD, 1.28% VSS), mutants (29 of 30, control 19 of 20, the
same two survivors) and goals. runs/signoff.csv holds its figures.

``make final-signoff-own`` on the same database passed every own check:
scan shift through all eight chains (3,024 cycles), SLVT share 7.62% of
59,373 cells, the floorplan check against the planned 62%, the clock
report (skew 44.8 ps at SS, 34.2 ps at FF, crossing -10.2 ps), and the
comparison with the base's final database; each bad case failed as it
must.

This is no clean run. The layout came from final_route_5's routed
database by ``make final-final`` at commit ``997c416``, and the sign-off
and own checks ran at ``7b979eb`` (views and pending only) in the same
clone. ``signoff run signoff/tuamotu_ct_final.toml --release`` on the same
database at commit ``559d0ea`` (which adds the recorded figures) passed::

    PASS  record       18 of 18 items passed
    SIGNOFF PASS tuamotu_ct_final: 31 passed; not applicable: antenna, levels, faults

The layout picture is the same as final_route_6's (the same placement and
the same buffer; the picture shows cells, not wires):

.. image:: images/final_route_6_units.png
