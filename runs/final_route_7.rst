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
reorders the wires that it reads (odb's orderWires, OpenROAD issue 11471
reports a routed design gaining DRC faults that way), and the resizing ECO
of route_6 and route_7 wrote its database after extraction. Detailed
routing on a routed database was therefore not the cause that the base's
run records took it for; this run's routing passes signoff's routing check
(below).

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

The layout picture is the same as final_route_6's (the same placement and
the same buffer; the picture shows cells, not wires):

.. image:: images/final_route_6_units.png
