The base from a clean checkout in one run (route_9)
===================================================

This run is ``make signoff-level SIGNOFF_ARGS=--record`` at commit
``303e46f``, in a fresh clone whose build folder started empty, and it ran
without a break from synthesis to the end of the sign-off, the project's own
checks and the hand-off views. ``signoff-level`` is the base's half of ``make
signoff``, which since commit ``57f70d4`` also builds and signs off the final
revision. The RTL is commit ``b5fecb7``, and the base's flow scripts and
settings have the content of route_8's, apart from the tree stage, which now
takes a list of useful-skew patterns and gives the base none, as before. Its
sign-off is signoff_6.

The run took 1 h 42 min from synthesis to the final database on 4 threads,
and 12 for detailed routing and the ECO, beside the final revision's layout
(final_route_3).

Figures
-------

Every stage report (tree, global route, detailed route, ECO, final database)
is equal line for line to route_8's, so the flow repeats from a clean
checkout at its pinned thread counts.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Cells
     - Time (s)
   * - clock tree
     - +13.2
     - +8.2
     - 49,019
     - 768
   * - global route, after repair
     - +5.1
     - +9.7
     - 49,188
     - 940
   * - detailed route (extracted)
     - -18.1
     - +2.5
     - 49,188
     - 3,117
   * - threshold-voltage ECO
     - +1.8
     - +1.6
     - 49,188
     - 273
   * - final database
     - +1.8
     - +2.5
     - 49,188
     - 119

Sign-off (signoff_6)
--------------------

The whole ``signoff run`` ended::

    SIGNOFF PASS tuamotu_ct: 29 passed; not applicable: frozen, antenna, levels, faults, record

with setup +1.8 ps at SS, hold +1.5 ps at FF, 0 routing and DRC violations,
LVS passed, IR drop 1.00% (VDD) and 1.28% (VSS), 102.3 mW at TT, mutants 29
of 30 and control 19 of 20, coverage 99.6% of lines and branches. rebuilt
passed 5 of 5 items: the committed views of route_8 equal route_9's within
the check's tolerance. The 16 recorded figures equal signoff_5's, so
runs/signoff.csv did not change.

The project's own checks in the same run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, eight chains of the final netlist, and its broken-chain case
     - ``SCAN SHIFT PASS: 8 chains, 2580 shift cycles``; the bad case failed
       on chain 3 as it must
   * - four-state run after each reset, and its bad case
     - ``XSTATE PASS``; the bad case failed on ``axil_bvalid``
   * - SLVT share, and its bad case
     - 6.85% of 43,879 cells (limit 25%); the bad case failed
   * - floorplan on the final database, and its ten faults
     - passed; each fault failed with its miss
   * - pin-order writer, two faults
     - both refused
   * - clock report, and its bad cases
     - skew 47.5 ps at SS and 35.5 ps at FF, insertion 357.7 ps at most,
       crossing 11.9 and 2.1 ps; the 1 ps skew limit and the SPEF without
       nets each failed it

The clock report's third bad case, a useful-skew pattern that matches no
register, was added after this run's commit (``7e13e16``) and was seen to
fail on route_8's final database with ``MISS skewed``.
