Final revision with the routed slew stage, every wire routed again (final_route_6)
=================================================================================

This run adds the routed slew stage (flow/slew.tcl, commit ``fc0f5c7``)
between detailed routing and the threshold-voltage ECO. final_route_5 had
shown that global route's estimate reads the far loads of a long M2 and M3
net at about a third of their extracted slew, so no repair before routing
sees them. The stage reads the routed database's extraction, buffers each
net with a load over its limit less ``ECO_SLEW_MARGIN`` percent (5 on the
final revision), routes globally again for the changed nets and, in this
run, detailed-routes the whole block again from the global routes. The
final revision also sets ``GR_KEEP_BUFFERS`` to 1 (eco/final.mk), as
final_route_5 ran by hand.

It was run as ``make signoff SIGNOFF_ARGS=--record`` at commit ``fc0f5c7``
in a clone whose build folder held release_1's base stages and
final_route_5's final-revision stages up to detailed routing, with their
content stamps unchanged. The base rebuilt global and detailed routing from
release_1's tree database (the stamps had changed with commit ``cd3e124``)
and then the slew stage, the ECO and finish. The final revision ran the
slew stage, the ECO and finish. The make's second half, the final
revision's sign-off, was stopped before it began, since this layout's
views were not committed.

Base
----

The base's routed database is the same bytes as release_1's, its slew stage
found no load over the limit and passed the routed database on, and its ECO
and final databases are the same bytes as release_1's. Its sign-off passed::

    SIGNOFF PASS tuamotu_ct: 29 passed; not applicable: frozen, antenna, levels, faults, record

with every figure equal to release_1's (setup +1.8 ps, hold +1.5 ps, 102.3
mW; runs/signoff.csv unchanged), and every own check passed.

Final revision
--------------

The slew stage found 21 loads of ``net12455`` over the limit, moved them to
one BUFx6f placed at (50.2, 141.5) um beside them, and routed again with no
marker. Afterwards no load was over the limit or within 5% of it::

    loads over, before                   21
    nets buffered                         1
    nets with wires removed           61028
    loads over, after                     0
    router DRC markers                    0

Routing the whole block again cost setup, and the ECO's swaps did not win
it back:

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
   * - slew stage, this run (extracted)
     - -46.9
     - -1,909
     - +2.1
     - 4,931
   * - threshold-voltage ECO (1,215 cells to SLVT)
     - -3.4
     - -3.4
     - +2.1
     - 261
   * - finish
     - -3.4
     - -3.4
     - +1.4
     - 105

The one failing endpoint is ``core.liveness.group_bits[53]`` in the
drain-group select, on a path whose cells are all SLVT already. Its longest
step is a BUFx16f driving 63 loads, whose far load adds about 120 ps of
wire::

    63   54.6   19.0   32.9  958.7 v place8766/Y (BUFx16f_ASAP7_75t_SL)
     1    0.6   28.3  155.6 1114.3 v _80630_/Y (OA211x2_ASAP7_75t_SL)
                             -3.4   slack (VIOLATED)

``signoff run signoff/tuamotu_ct_final.toml --only electrical,slack,routing``
on this run's final database (a partial run, which is no sign-off) agreed::

    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row tuamotu_ct_final:electrical: remove the row
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.003352 ns (at least 0), core.s1_hash[8]$_DFFE_PP_/QN to core.liveness.group_bits[53]$_DFF_P_/D; 1 of 12159 endpoints miss, by 0.003352 ns in all
    PASS  routing      6 of 6 items passed

Every slew, capacitance and fanout item passed; the one failed item is
release_1's pending row, which nothing failed under any more. The layout
misses setup by 3.4 ps instead. The next attempt, final_route_7, keeps
every unchanged wire and detailed-routes only the nets that the stage
changes (``ECO_SLEW_REROUTE=changed``).

.. image:: images/final_route_6_units.png

The picture is drawn by ``make final-units-picture`` from this run's final
database.
