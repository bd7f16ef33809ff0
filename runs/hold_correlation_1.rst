Hold at global route against extraction (hold_correlation_1)
============================================================

The final revision repaired hold to 20 ps before routing because
final_route_1, at 10 ps, read -3.4 ps at FF after extraction. This run asks
where that loss comes from. flow/hold_correlation.tcl times each level's
release_2 databases twice, the global-route database with the stage's own
estimate (``estimate_parasitics -global_routing``) and the routed database
with its extraction (read as the slew stage reads it), and compares the
worst hold path of every endpoint under 40 ps at FF, in the functional mode
and with ``scan_en`` held at 1. Each change of slack is split into the
launch clock, the capture clock, the data path, the reconvergence credit
and the check. Both levels ran at commit ``4e4f7d1``'s flow, 4 threads, 7
minutes on the base and 10 on the final revision.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Base (10 ps margin)
     - Final revision (20 ps margin)
   * - Hold WNS at FF, estimate then extraction
     - +9.7, -0.9
     - +20.0, +2.0
   * - Endpoints compared
     - 13,103
     - 13,705
   * - Scan inputs, mean and worst change
     - -0.5, -11.5
     - -0.4, -10.8
   * - Flop D, mean and worst change
     - -1.0, -6.5
     - -1.1, -13.4
   * - SRAM inputs, mean and worst change
     - +6.9, -11.6
     - +3.0, -13.8
   * - Ports, mean and worst change
     - -2.4, -16.4
     - -0.1, -34.0
   * - Worst extracted slack outside the ports
     - +7.3
     - +14.1

The worst endpoint of the final revision:

.. code-block:: text

   endpoint                                          mode  class  estimate extracted  change  launch capture   data  CRPR  check
   core.decide.s4_point_backend[21]$_DFFE_PP_/SI     func  ports      36.0      2.0   -34.0   -18.6    15.2  -28.3   0.0   -2.4

Cause
-----

On average the estimate is close: the mean change is -0.4 ps on the final
revision and -0.2 ps on the base. The clock trees extract faster than
estimated (2,202 fF of clock wire estimated against 1,880 fF extracted), so
``clk`` arrives 15.2 ps earlier at FF and ``axi_clk`` 16.5 ps earlier. Launch
and capture move together, and the net clock effect is 1.7 to 2.4 ps in
favour of hold. The reconvergence credit shrinks by 1.2 to 1.7 ps, because
the common part of the tree is faster too. Branches differ by register
group (from -9.5 ps on the drain bits to -23 ps on the insert queue), which
gives the base's worst losses outside the ports, about -7.5 ps, on paths
launched on the main tree and captured behind a clock gate.

The largest single losses are on the data side, on long wires whose
estimate is pessimistic. The worst, from ``scan_in[2]``, runs 104 um on M2
along the die's south edge, outside the rows and with no neighbours, and is
estimated at 20.0 fF and 4.8 kOhm and extracted at 10.4 fF and 3.1 kOhm, so
its wire delay falls from 40.5 to 20.2 ps. Signal nets of middle length
extract at 0.96 to 1.03 of the estimate, so no layer setting of the estimate
removes such outliers. A corrected clock wire RC (M4 to M7 at 0.80 of R and
0.85 of C) matched the clock arrivals within 3 ps but did not narrow the
spread (standard deviation 2.23 against 2.15 ps), and the tree stage's own
estimate on the same database was further off (4.21 ps).

The 20 ps margin therefore buys little: the endpoints that global route left
between 19.5 and 25 ps lost 0.26 ps on average and 7.7 ps at most, and the
final revision's worst endpoint fell 34 ps regardless.

Fix
---

Both revisions repair hold to 10 ps before routing, and the slew stage
repairs hold on the routed database's extraction to 5 ps, in both modes,
routing only the changed nets again (flow/slew.tcl). Outside the ports the
worst measured loss (7.7 ps) leaves at least 2.3 ps once extracted, and the
routed repair takes the rest. The final revision at 10 ps is projected here
from its 20 ps run, and its own run records the figure.
