Runs
====

Each row is one run of the flow, in order. Slacks are in ps at SS (setup) and
FF (hold), with ideal clocks before the clock tree and propagated clocks after
it, 5% derate and the specification's uncertainty. TNS is in ps. Area is placed standard-cell area. A dash means
the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - placement_1
     - working tree between commits ``f64fa3e`` and ``5433df7``
     - detailed placement
     - -92.1
     - -66,000
     - -6.7
     - \-
     - \-
     - 43,937
     - 5,338.8
   * - placement_2
     - commit ``912df91``
     - detailed placement
     - +6.1
     - 0
     - -9.9
     - \-
     - \-
     - 45,052
     - 5,457.4
   * - route_1
     - commit ``912df91``
     - global route (detailed route not finished)
     - -27.9
     - -899
     - -9.4
     - 0
     - \-
     - 49,319
     - 5,867.0
   * - placement_3
     - commit ``bf6c448``
     - detailed placement (kept: upper channel tier blocked)
     - +1.0
     - 0
     - -4.9
     - 3 (quick global route)
     - \-
     - 45,051
     - 5,455.2
   * - route_2
     - commit ``bf6c448``
     - final database and GDS, after the ECO
     - -30.0
     - -601
     - +3.9
     - 0
     - 0
     - 48,555
     - 5,818.7
   * - signoff_1
     - commit ``bf6c448`` (layout of route_2)
     - whole signoff run: FAIL on slack and electrical
     - -30.0
     - -601
     - +3.9
     - \-
     - 0
     - 43,246 (no taps)
     - 5,663.8
   * - route_3
     - commit ``bf6c448`` (placement of route_2)
     - trials: wire estimate, tree clusters, global route of the kept tree
     - +7.0
     - 0
     - +10.0
     - 0
     - \-
     - 48,924
     - 5,828.4
   * - final_placement_1
     - final revision (``b5fecb7`` and eco/final/rtl.patch)
     - detailed placement in the base's die
     - +6.0
     - 0
     - -4.9
     - \-
     - \-
     - 55,174
     - 6,664.9
   * - route_4
     - commit ``b5fecb7``, clean checkout
     - final database and GDS, after one ECO round
     - -11.2
     - -54
     - +6.1
     - 0
     - 0
     - 49,387
     - 5,855.2
   * - signoff_2
     - commit ``b5fecb7`` (layout of route_4)
     - whole signoff run: FAIL on electrical (unused pending row), slack open
     - -11.3
     - -54
     - +0.5
     - \-
     - 0
     - 44,078 (no taps)
     - 5,700.3
   * - route_5
     - commit ``b5fecb7`` (routed database of route_4)
     - ECO in rounds: round 1 done, round 2 stopped on RSZ-0074
     - -7.5
     - \-
     - +6.1
     - 0
     - 0
     - \-
     - \-
   * - route_6
     - commit ``b5fecb7`` (routed database of route_4)
     - ECO in two rounds; signoff_3 failed routing and LVS on it
     - +8.2
     - 0
     - +6.1
     - 0
     - 0
     - 49,388
     - 5,855.8
   * - route_7
     - commit ``b5fecb7``, clean checkout
     - final database and GDS, after one routed ECO round
     - -11.5
     - -40
     - +7.8
     - 0
     - 0
     - 49,276
     - 5,854.0
   * - signoff_4
     - commit ``b5fecb7`` (layout of route_7)
     - whole signoff run: FAIL on routing, DRC and LVS, slack open
     - -11.5
     - -40
     - +5.2
     - \-
     - 18,666
     - 43,967 (no taps)
     - 5,699.2
   * - route_8
     - commit ``b5fecb7`` (synthesis and placement of route_7)
     - final database and GDS, after the threshold-voltage ECO
     - +1.8
     - 0
     - +1.6
     - 0
     - 0
     - 49,188
     - 5,845.4
   * - signoff_5
     - commit ``b5fecb7`` (layout of route_8)
     - whole signoff run: SIGNOFF PASS
     - +1.8
     - 0
     - +1.5
     - \-
     - 0
     - 43,879 (no taps)
     - 5,690.6
   * - final_route_1
     - final revision (``b5fecb7`` and eco/final/rtl.patch)
     - final database and GDS, after the threshold-voltage ECO; no sign-off
     - -29.7
     - -166
     - -3.4
     - 0
     - 0
     - 59,476
     - 7,064.0
   * - final_route_2
     - final revision (``b5fecb7`` and eco/final/rtl.patch of ``57f70d4``)
     - global route; detailed routing stopped
     - -23.3
     - -150
     - +16.3
     - 0
     - \-
     - 64,580
     - 7,483.7
   * - route_9
     - commit ``b5fecb7`` (clean clone at ``303e46f``)
     - final database and GDS, after the threshold-voltage ECO
     - +1.8
     - 0
     - +2.5
     - 0
     - 0
     - 49,188
     - 5,845.4
   * - signoff_6
     - commit ``b5fecb7`` (layout of route_9)
     - whole signoff run: SIGNOFF PASS
     - +1.8
     - 0
     - +1.5
     - \-
     - 0
     - 43,879 (no taps)
     - 5,690.6
   * - final_route_3
     - final revision (``b5fecb7`` and eco/final/rtl.patch of ``57f70d4``)
     - final database and GDS, after the threshold-voltage ECO
     - +13.7
     - 0
     - +8.0
     - 0
     - 0
     - 64,721
     - 7,480.1
   * - final_signoff_1
     - final revision (layout of final_route_3)
     - whole signoff run: FAIL on clocks (clock-pin slew 84.5 ps at TT)
     - +13.7
     - 0
     - +8.0
     - \-
     - 0
     - 59,412 (no taps)
     - 7,325.3
   * - final_route_4
     - final revision (``b5fecb7`` and eco/final/rtl.patch of ``57f70d4``), flow of ``1872e02``
     - final database and GDS, after the threshold-voltage ECO; partial signoff run (clocks, slack, routing pass)
     - +9.6
     - 0
     - +5.0
     - 1 (global route)
     - 0
     - 64,680
     - 7,477.9
   * - release_1 (base)
     - base (``b5fecb7``), flow of ``1872e02``
     - ``make signoff`` from a clean checkout: layout, whole signoff run (PASS, 29 checks), own checks, views; ``--release`` PASS (30)
     - +1.8
     - 0
     - +1.5
     - 0
     - 0
     - 43,879 (no taps)
     - 5,690.6
   * - release_1 (final)
     - final revision (``b5fecb7`` and eco/final/rtl.patch of ``57f70d4``), flow of ``1872e02``
     - the same ``make signoff``: layout (final_route_4's), whole signoff run FAIL on electrical (slew 0.378 ns on one net), own checks, views
     - +9.6
     - 0
     - +5.6
     - 1 (global route)
     - 0
     - 59,371 (no taps)
     - 7,323.1
   * - final_route_5
     - final revision, flow of ``cd3e124`` with ``GR_KEEP_BUFFERS=1`` (no buffer removal at global route)
     - final database; partial signoff run: slack passes, electrical fails on another net (19 to 21 pins, 0.362 ns at FF)
     - +4.4
     - 0
     - +4.0
     - 1 (global route)
     - 0
     - 64,681
     - 7,478.0
   * - final_route_6
     - final revision, flow of ``fc0f5c7`` (routed slew stage, every wire routed again; ``GR_KEEP_BUFFERS=1``)
     - final database from ``make signoff`` (base: SIGNOFF PASS, equal to release_1); partial signoff run: electrical and routing pass, slack fails (-3.4 ps at one endpoint)
     - -3.4
     - -3.4
     - +1.4
     - 1 (global route)
     - 0
     - 64,682
     - 7,478.1
   * - final_route_7
     - final revision, flow of ``997c416`` (routed slew stage, changed nets only; ``GR_KEEP_BUFFERS=1``)
     - final database; final_signoff_2 at ``7b979eb``: SIGNOFF PASS (30 checks), own checks pass
     - +3.5
     - 0
     - +4.5
     - 1 (global route)
     - 0
     - 59,373 (no taps)
     - 7,323.3
   * - release_2 (base)
     - base (``b5fecb7``), flow of ``f090fc6``
     - ``make signoff`` from a clean checkout: layout (the same bytes as release_1's), own checks, views; ``signoff run --record`` PASS (29 checks), ``--release`` PASS (30)
     - +1.8
     - 0
     - +1.5
     - 0
     - 0
     - 43,879 (no taps)
     - 5,690.6
   * - release_2 (final)
     - final revision (``b5fecb7`` and eco/final/rtl.patch of ``57f70d4``), flow of ``f090fc6``
     - the same ``make signoff``: layout (final_route_7's, the same bytes), own checks, views; ``signoff run --record`` PASS (30 checks), ``--release`` PASS (31)
     - +3.5
     - 0
     - +4.5
     - 1 (global route)
     - 0
     - 59,373 (no taps)
     - 7,323.3
   * - route_10
     - base (``b5fecb7``), flow of ``c19464f`` from release_2's placement
     - final database and GDS (hold repaired at its causes: 543 hold cells against 3,167)
     - +15.7
     - 0
     - +5.9
     - 0
     - 0
     - 41,258 (no taps)
     - 5,515.7
   * - signoff_7
     - base, layout of route_10
     - whole signoff run: SIGNOFF FAIL on rebuilt (views not yet renewed) and record (area and wire length moved over 2%); every other check passes
     - +15.7
     - 0
     - +6.4
     - \-
     - 0
     - 41,258 (no taps)
     - 5,515.7
   * - final_route_8
     - final revision (``b5fecb7`` and eco/final/rtl.patch), flow of ``c19464f`` from release_2's placement
     - final database and GDS (1,022 hold cells against 7,504; no overflow at global route, no marker); slew stage, ECO and finish in the next session
     - +0.5
     - 0
     - +5.8
     - 0
     - 0
     - 52,941 (no taps)
     - 6,892.3
   * - final_signoff_3
     - final revision, layout of final_route_8
     - whole signoff run: SIGNOFF FAIL on record alone (area and wire length moved over 2%); every other check passes, rebuilt with the renewed views
     - +0.5
     - 0
     - +5.8
     - \-
     - 0
     - 52,941 (no taps)
     - 6,892.3
   * - release_3 (base)
     - base (``b5fecb7``), flow of ``7854247``
     - ``make release`` from a clean checkout: layout (route_10's, the same bytes), own checks, views; ``signoff run --record`` PASS (29 checks), ``--release`` PASS (30)
     - +15.7
     - 0
     - +6.4
     - 0
     - 0
     - 41,258 (no taps)
     - 5,515.7
   * - release_3 (final)
     - final revision (``b5fecb7`` and eco/final/rtl.patch), flow of ``7854247``
     - the same ``make release``: layout (final_route_8's figures and views; one tree buffer mirrored otherwise), own checks, views; ``signoff run --record`` PASS (30 checks), ``--release`` PASS (31)
     - +0.5
     - 0
     - +5.8
     - 0
     - 0
     - 52,941 (no taps)
     - 6,892.3
   * - tree_repeat_1
     - final revision of release_3's placement, flow of ``d3c51cc``; then the gated final revision, flow of ``83dec0b``
     - tree stage only, twice each: the first pair equal to each other and to final_route_8, not to release_3 (cause in OpenROAD's ``optimize_mirroring``); without that step the second pair wrote the same bytes
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - gating_1 (base)
     - clock-gated base (``da76a51``), flow of ``15bb12b`` to the tree and route, then ``19a2fdc``'s slew stage, ECO and finish
     - final database; signoff's power, timing, clock and electrical checks: 96.56 mW, fails clock-pin slew (96.5 ps at TT); clock report misses skew (80.3 ps)
     - +15.1
     - 0
     - +4.9
     - 0
     - 0
     - 45,405
     - 5,594.1
   * - gating_1 (final)
     - clock-gated final revision (``da76a51`` and eco/final/rtl.patch), flow of ``15bb12b``
     - global route (no overflow), not routed
     - -12.1
     - -19.7
     - +10.1
     - 0
     - \-
     - 57,499
     - 7,018.8
   * - gating_2 (base)
     - clock-gated base (``da76a51``), flow of ``3dfb7ff`` (gating_1's placement)
     - global route (no overflow); detailed routing stopped unfinished when the session ended, not run again
     - +3.8
     - 0
     - +10.1
     - 0
     - \-
     - 45,525
     - 5,646.3
   * - gating_3 (base)
     - clock-gated base (``da76a51``), flow of ``adbc57d`` (gating_1's placement; leaf split)
     - global route (no overflow); stopped there, since release_4 builds the same layout
     - +5.3
     - 0
     - +10.1
     - 0
     - \-
     - 45,476
     - 5,638.7
   * - release_4 (base)
     - clock-gated base (``18ca7a3``), flow of ``adbc57d``, ``make release`` from a clean clone
     - global route (no overflow), equal to gating_3; stopped in detailed routing
     - +5.3
     - 0
     - +10.1
     - 0
     - \-
     - 45,476
     - 5,638.7
   * - release_4 (final)
     - clock-gated final revision (``18ca7a3`` and eco/final/rtl.patch), flow of ``adbc57d``, ``make release`` from a clean clone
     - tree stage: clock insertion 423.2 ps at its estimate against 400 (macro branches on a far feed); stopped in global routing
     - -11.2
     - -11.5
     - +9.9
     - \-
     - \-
     - 57,405
     - 7,055.4
   * - gating_4 (base)
     - clock-gated base (``18ca7a3``), flow of ``1fa409d`` (gating_1's placement)
     - final database; signoff: 28 passed, rebuilt and record failed (views and recorded figures still release 1.2's); 96.80 mW
     - +16.4
     - 0
     - +5.4
     - 0
     - 0
     - 40,206 (no taps)
     - 5,488.1
   * - gating_4 (final)
     - clock-gated final revision (``18ca7a3`` and eco/final/rtl.patch), flow of ``1fa409d``
     - final database; signoff: 26 passed; equiv, rtl and gatesim failed (one buffer input moved to the wrong register in the tree stage), rebuilt and record as on the base; 97.87 mW
     - +6.0
     - 0
     - +5.7
     - 0
     - 0
     - 52,032 (no taps)
     - 6,888.6
