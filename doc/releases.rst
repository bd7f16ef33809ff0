Tuamotu-CT releases
===================

Every release ships both revisions of the block in one outline: the base
(``tuamotu_ct``) and the final revision with the admission limits
(``tuamotu_ct_final``). A release is a tag on the commit that records its
release run, in which both levels are built from a clean checkout with an
empty build folder and signed off with the whole ``signoff run``, first with
``--record`` and then with ``--release``. The figures of a section come from
that release's run unless another run is named, and each run has its own
record.

The block's worst setup and hold slack, wherever this page gives them, are
estimates. They are taken over paths that include those starting or ending at
the SRAM macros, whose one typical view (0.7 V, 25 C) the constraints time at
every corner with a 10% derate.

Release 1.2
-----------

Release 1.2 is commit ``6005b10`` (tag ``release-1.2``), signed off by run
release_3. It keeps release 1.1's RTL, pins, die and power grid, and wins back
the area and power that hold repair had spent on causes that a buffer need not
fix.

.. list-table::
   :header-rows: 1

   * - Level
     - ``signoff run --record`` (release_3)
     - ``signoff run --release`` (release_3)
   * - ``tuamotu_ct`` (base)
     - **SIGNOFF PASS**, 29 checks passed
     - **SIGNOFF PASS**, 30 checks passed
   * - ``tuamotu_ct_final`` (admission limits)
     - **SIGNOFF PASS**, 30 checks passed
     - **SIGNOFF PASS**, 31 checks passed

The project's own checks passed on both levels, and each of their bad cases
failed.

Changes
~~~~~~~

The flow now removes the common causes of short hold paths before it buffers
(Tuamotu-CT specification, section Hold repair). The tree stage stitches the
scan chains again by clock leaf, and it moves each SRAM clock up the tree while
that helps the macro's input hold and setup keeps 60 ps. What is left is
repaired with HB4xp67 and then HB1xp67 in LVT, to a 10 ps margin before routing
on both revisions. The slew stage repairs hold again on the routed extraction,
to 5 ps, and routes only the changed nets. The run records hold_classes_1 and
hold_correlation_1 sort release 1.1's hold endpoints by class and show why the
final revision's 20 ps margin bought little. Neither level overflows at global
route any more, so the flow accepts no overflow on the final revision either
(``FINAL_GR_MAX_OVERFLOW`` is 0).

Since release 1.1 the four-state run also covers the final revision (``make
final-xstate``, in ``make ci`` and in the final revision's own checks). Its
patched RTL is elaborated by Yosys (read_slang, proc, no optimisation) and
simulated in Icarus, and it passed in release_3 on both revisions. The
four-state bench also reads LIMIT0 to LIMIT31 after each phase, so a limit left
out of the core reset fails it (tests/cases/xstate_final_bad_limit.patch).

The development runs route_10 and final_route_8 (flow of commit ``c19464f``)
rebuilt both layouts from release_2's placement. Before the threshold-voltage
ECO, detailed routing read -20.1 ps of setup at SS on the base (-18.1 ps in
release_2) and -41.3 ps on the final revision (TNS -1,004 ps against -542 ps).
Their sign-off runs, signoff_7 and final_signoff_3, passed every check that
judges a layout. Both failed record, because cell area and wire length fell by
more than 2% of the recorded figures, and signoff_7 also failed rebuilt until
the base's Liberty views were renewed from route_10. The base's own checks
passed on route_10, while the final revision's were not run on final_route_8
and first ran in release_3.

Release run
~~~~~~~~~~~

``make release`` in a fresh clone of commit ``7854247`` built both levels from
synthesis to their final databases, ran ``signoff run --record``, the
project's own checks and the hand-off views on each, and then ``signoff run
--release`` on the same databases, all in one command of 4 h 10 min. The
base's two sign-off runs went ahead while the final revision's layout was
still being built. Before either sign-off started, the clone was brought
forward to ``40eee1a``, which added run records and the final revision's
Liberty views renewed from final_route_8. No input of any stage changed. The
commits after ``40eee1a`` add documents only, among them the figures that the
recorded runs wrote.

The base's databases are the same bytes as route_10's. The final revision's
stage reports, views and sign-off figures equal final_route_8's and
final_signoff_3's, but its databases differ in bytes from the tree stage on
(see the open items below).

Figures
~~~~~~~

The table compares release 1.1 (release_2) with release 1.2 (release_3).
Cells and area are counted without taps and fill, and power is taken at TT on
the bench workload with the macros included.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Base 1.1
     - Base 1.2
     - Final 1.1
     - Final 1.2
   * - Hold cells, every stage
     - base 1,000, final 1,500
     - 3,167
     - **543**
     - 7,504
     - **1,022**
   * - of them inserted by the tree stage
     -
     - 3,036
     - 507
     - 7,345
     - 1,003
   * - Cells
     - final 54,000
     - 43,879
     - 41,258
     - 59,373
     - **52,941**
   * - Standard-cell area (um2)
     -
     - 5,690.6
     - 5,515.7
     - 7,323.3
     - 6,892.3
   * - Placed utilization (cells with taps over the free core)
     -
     - 54.2%
     - 52.6%
     - 69.3%
     - 65.3%
   * - Utilization by the netlist (synthesized area x 1.13 over the free core)
     -
     - 50.9%
     - 50.9%
     - 62.2%
     - 62.2%
   * - SLVT share of cells
     - at most 25%
     - 6.85%
     - 6.65%
     - 7.62%
     - 10.23%
   * - Global-route overflow
     - 0
     - 0
     - 0
     - 1 (accepted)
     - **0**
   * - Power (mW)
     -
     - 102.28
     - **102.16**
     - 104.32
     - **104.09**
   * - of it leakage (mW)
     -
     - 1.525
     - 1.518
     - 1.566
     - 1.577
   * - Wire length (um)
     -
     - 418,366
     - 407,988
     - 506,881
     - 475,033

The final revision's synthesized area alone is 55.0% of the free core, which
is the share that the outline was sized to leave for it. The flow's factor of
1.13 for placement growth takes that to the 62.2% that its floorplan check
plans, and placed with the tree, repair and taps it is 65.3%.

Slack at sign-off and the clocks, from signoff and the project's clock report,
in ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Base 1.1
     - Base 1.2
     - Final 1.1
     - Final 1.2
   * - Setup, func, SS
     - 0
     - +1.8
     - **+15.7**
     - +3.5
     - **+0.5**
   * - Setup, func, TT
     - 0
     - +148.4
     - +152.7
     - +130.8
     - +124.5
   * - Setup, func, FF
     - 0
     - +208.4
     - +208.1
     - +184.1
     - +173.8
   * - Setup, shift, SS
     - 0
     - +7,448.6
     - +7,446.7
     - +7,496.9
     - +7,484.4
   * - Hold, func, SS
     - 0
     - +5.0
     - +7.0
     - +9.1
     - +17.4
   * - Hold, func, TT
     - 0
     - +5.3
     - +8.4
     - +7.7
     - +10.6
   * - Hold, func, FF
     - 0
     - +1.5
     - **+6.4**
     - +4.5
     - **+5.8**
   * - Skew over the ``clk`` registers, SS
     - 60
     - 47.5
     - 48.8
     - 44.8
     - 35.5
   * - Insertion, at most
     - 400
     - 357.7
     - 349.4
     - 369.9
     - 368.8
   * - Crossing registers ``clk`` to ``axi_clk``, SS
     - 15
     - 11.9
     - 4.0
     - -10.2
     - -7.4
   * - Clock-pin slew, TT
     - 60
     - 58.5
     - 42.2
     - 34.9
     - 34.7

Hold in shift mode equals the functional mode's at each corner, and setup in
shift mode is over 7,500 ps at TT and FF. The static IR drop is 1.28% in both
releases on both levels. The final revision's setup at SS is 3.0 ps thinner
than in release 1.1, because its threshold-voltage ECO met the drain-group
select with 0.5 ps to spare.

The views shipped are those of release 1.1's list. The committed Liberty views
at SS, TT and FF were renewed from route_10 and final_route_8, and
release_3's builds are the same bytes (rebuilt, 5 of 5 items on each level).
The LEF abstract and pin order are release 1.1's. The final revision's layout
is drawn in runs/images/release_3_final_units.png.

Open items
~~~~~~~~~~

- The final revision's tree stage did not repeat exactly at its pinned thread
  count. One useful-skew buffer (``skew_8_214758``) was placed mirrored (FN)
  in final_route_8 and unmirrored (N) in release_3, with the same stamps.
  Every stage report, the hand-off views and the sign-off figures were the
  same in both, but the databases differ in bytes from the tree stage on. The
  cause has not been found.
- Two classes of hold endpoint are left to buffers. These are the flop-to-flop
  paths between clock leaves (about 335 endpoints on each level before
  repair, 27 ps short on 30 ps of skew) and the final revision's ring write
  data, whose macros are clocked later by a delay buffer for input setup.
- The final revision's setup margin at SS is 0.5 ps.
- The routed hold repair's second detailed route costs 30 to 40 minutes on
  each level.
- From release 1.1, unchanged: the two mutant survivors (rtl/ct_axil.sv line
  98, rtl/ct_walker.sv line 70), F1's window, and the routed slew stage's
  stop not seen failing on a bad input.

Release 1.1
-----------

Release 1.1 is commit ``c28f5bd`` (tag ``release-1.1``), signed off by run
release_2. It is the first release in which both revisions are signed off.
The base keeps release 1.0's layout, and the final revision has a new one.

.. list-table::
   :header-rows: 1

   * - Level
     - ``signoff run --record`` (release_2)
     - ``signoff run --release`` (release_2)
   * - ``tuamotu_ct`` (base)
     - **SIGNOFF PASS**, 29 checks passed
     - **SIGNOFF PASS**, 30 checks passed
   * - ``tuamotu_ct_final`` (admission limits)
     - **SIGNOFF PASS**, 30 checks passed
     - **SIGNOFF PASS**, 31 checks passed

Changes
~~~~~~~

Release 1.0's miss on the final revision came from long M2 and M3 nets whose
routed slew was about three times global route's estimate. Two changes of the
flow fix it. Global route keeps its buffers on the final revision
(``GR_KEEP_BUFFERS=1``). A routed slew stage between detailed routing and the
ECO reads the routed extraction and buffers each net with a load over its slew
limit (within 5% of it on the final revision), then routes the changed nets
again and keeps every other wire. On the final revision it moved 21 loads of
``net12455`` to a new BUFx6f.

The runs that led there:

- final_route_5 (commit ``cd3e124``) kept every buffer at global route, and
  another long net read 0.362 ns of slew once routed.
- final_route_6 (commit ``fc0f5c7``) added the routed slew stage and routed
  the whole block again. No load was over its limit, but setup read -3.4 ps
  at one endpoint.
- final_route_7 (commit ``997c416``) routed only the changed nets and kept
  final_route_5's other wires, with +3.5 ps of setup and +4.0 ps of hold
  after fill. Its sign-off final_signoff_2 (commit ``7b979eb``) was SIGNOFF
  PASS with 30 checks.

Release run
~~~~~~~~~~~

``make signoff SIGNOFF_ARGS="--record --release"`` in a fresh clone of commit
``f090fc6`` built both levels from RTL to their final databases, ran the
project's own checks and built the hand-off views, in one run. signoff refuses
``--record`` and ``--release`` in one run (``SIGNOFF ERROR``: "write it in a
run of your own"), so the make's sign-off step judged nothing. Each level's
``signoff run`` was then started by hand on the make's databases in the same
clone, first with ``--record`` and then with ``--release``. The recorded
figures equal the ones already in the record, which stayed unchanged, and the
release commit adds to ``f090fc6`` only the run record, its rows in the runs
index and the README.

Every database of the base is the same bytes as release_1's, and its sign-off
figures equal release_1's and signoff_6's. The final
revision's layout is final_route_7's, built again from the clean checkout with
every database from placement to the final one the same bytes.

The base passed lock, design, bench, coverage, mutants, gatesim, size, equiv,
rtl, structure, crossings, placement, macros, grid, routing, power, ir, drc,
corners, parasitics, lvs, electrical, slack, clocks, constrained, sdc,
exceptions, rebuilt and goals, in the functional and shift modes at SS, TT and
FF. Frozen does not apply to the base, which freezes nothing, and antenna does
not apply because ASAP7 has no antenna rules. Levels and faults do not apply
either, and record only compares in the release run, where it passed. No item
of either level stood in signoff/pending, and none was a 'tool:' row. The
constraints set no clock-path slew limit, and signoff's own clock slew check
passed.

Figures
~~~~~~~

A dash marks a figure that the release's records do not give.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Base (release_2)
     - Final revision (release_2)
   * - Sustained rate, both inputs always valid
     - 2.0 clocks per descriptor
     - 2.0
     - 2.0, with the limits in force
   * - Rate during a drain sweep
     - 3.0 clocks per descriptor
     - 3.0
     - \-
   * - Miss-to-decision latency
     - 8 cycles
     - 5
     - \-
   * - Setup at SS, sign-off
     - 0 ps
     - +1.8 ps
     - +3.5 ps
   * - Hold at sign-off, every corner and both modes
     - 0 ps
     - +1.5 ps (FF)
     - +4.5 ps (FF)
   * - Slew, capacitance, fanout
     - kit limits, 0.32 ns on data pins, 60 ps on clock pins at TT
     - no pin over, clock pins 58.5 ps
     - no pin over, clock pins 34.9 ps
   * - Utilization by the netlist
     - 51% (base), about 62% planned (final)
     - 50.9%
     - 62.2%
   * - Outline
     - 1.4 tall to 1 wide
     - 144.72 x 202.608 um (1.400), 29,321 um2
     - equal to the base (signoff's frozen check and the project's comparison of 565 pins and every supply shape)
   * - Cells
     - about 46,000 placed
     - 39,841 synthesized, 43,879 without taps and fill, 49,188 final
     - 49,126 synthesized, 59,373 without taps and fill, 64,682 final
   * - SLVT share
     - at most 25%
     - 6.85%
     - 7.62%
   * - Routing
     - no overflow, no marker
     - 0 overflow, 0 markers, 0 routing and 0 DRC violations at sign-off
     - 1 overflowed M5 edge at global route (accepted), 0 markers
   * - Static IR drop
     - 3% per rail
     - 1.00% VDD, 1.28% VSS
     - 0.99% VDD, 1.28% VSS
   * - Power on the bench workload at TT
     -
     - 102.3 mW
     - 104.3 mW
   * - Clock skew over the ``clk`` registers
     - 60 ps
     - 47.5 ps at SS, 35.5 ps at FF, crossing 11.9 ps (limit 15)
     - 44.8 ps at SS, crossing -10.2 ps
   * - Sign-off
     - SIGNOFF PASS
     - **SIGNOFF PASS**, 29 checks, 30 with ``--release``
     - **SIGNOFF PASS**, 30 checks, 31 with ``--release``

The views are built for each revision from its final database (``make views``
and ``make final-views``):

- Committed, and held equal to the build by signoff's rebuilt check (5 of 5
  items on each level): the LEF abstract, the pin order (each pin's edge,
  order, layer and position) and Liberty at SS, TT and FF. The two revisions'
  LEF and pin order are the same bytes.
- Built and not committed: GDS, the final netlist, SPEF for each corner, the
  SDC of each mode, setup and hold timing reports for each mode and corner,
  and the IR-drop report of each rail.

Release 1.1's layouts are drawn in runs/images/route_8_units.png and
final_route_6_units.png. Tuamotu-CT integration notes say which views to take,
and give the clock pins and their skew, the resets, the credit link, the
block's share of the IR budget and the reserved M7 tracks.

Open items
~~~~~~~~~~

- Final revision, global route. It ends with one overflowed M5 edge, which
  the flow accepts for the final revision only (``FINAL_GR_MAX_OVERFLOW``).
  Detailed routing left no marker, and signoff's routing and drc checks
  passed.
- Final revision, four-state run. Icarus does not compile its RTL (a loop
  index into a packed array inside always_ff, in ct_groups and ct_regs), so
  in the release the four-state run covers the base only. After the release
  it was extended to the final revision through Yosys elaboration (``make
  final-xstate``).
- Mutants. One of 30 and one of 20 control mutants survive on both revisions
  (rtl/ct_axil.sv line 98, rtl/ct_walker.sv line 70), and neither is proved
  equivalent. A lockstep comparison on random legal traffic with resets found
  no difference at any port for either (Tuamotu-CT specification, section
  Verification notes), which is simulation evidence and not a proof.
- F1's bench case meets the walker in one of its 21 trials, so a change of the
  walker's speed could move it off the window.
- Margins. The base closes with +1.8 ps of setup at SS, +1.5 ps of hold at FF
  and 58.5 ps of clock-pin slew at TT against 60, and the final revision with
  +3.5 ps of setup and +4.5 ps of hold. The final revision's 20 ps hold margin
  cost 7,130 hold buffers in the tree stage against 2,920 at 10 ps
  (final_route_2 against final_route_1).
- The routed slew stage's stop on a load still over its limit after repair
  has not been seen to fail on a bad input, because every input that reaches
  it costs a detailed route.

Release 1.0
-----------

Release 1.0 is commit ``76cd219`` (tag ``release-1.0``), from run release_1.
It signs off the base. The final revision was built, checked and shipped with
it, but it was not signed off.

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff`` (release_1)
     - ``signoff run --release`` (release_1)
   * - ``tuamotu_ct`` (base)
     - **SIGNOFF PASS**, 29 checks passed
     - **SIGNOFF PASS**, 30 checks passed (record within 2%)
   * - ``tuamotu_ct_final`` (admission limits)
     - **SIGNOFF FAIL**, 29 passed, failed: electrical
     - **SIGNOFF FAIL**, 30 passed, failed: electrical (then open in signoff/pending)

Release run
~~~~~~~~~~~

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit ``1872e02``
built both levels side by side, signed them off, and ran the project's own
checks and the hand-off views. The final revision was signed off last, against
the base's final database. The clone was moved once during the run, to
``9237f2c``, which renews only the final revision's committed Liberty views
(from final_route_4) and which no flow stage reads. ``signoff run --release``
then followed on each level at commit ``3bcf1fe``. Every stage report of the
base is the same, line for line, as route_9's, so the base's layout repeated
from a clean checkout for the third time (route_8, route_9, release_1).

RTL freeze
~~~~~~~~~~

The base's RTL is frozen at commit ``b5fecb7``. The one change since the
freeze at ``bf6c448`` is the arc-commit rule of design-review finding F2, for
the reason that the review gave. The bench covers 99.6% of its lines and
99.6% of its branches (signoff's coverage check in release_1), and ``make ci``
runs that check on every landing.

The final revision is an ECO of the base. Its RTL change is
eco/final/rtl.patch, which ``make final-sources`` applies to a copy under
build/final, and ``make final-STAGE`` runs any flow stage on it in the base's
die. ``make signoff`` builds both layouts side by side and signs off the final
revision against the base's final database. signoff's lock, design and bench
checks run on it in ``make ci`` (16 of 16 bench items, twelve runs).

Closing the base
~~~~~~~~~~~~~~~~

These changes closed the base, each in its run record:

- The clock report timed no wire, because it extracted the database but never
  read the extraction back. With the wires, route_4's skew was 64.6 ps, not
  97.8 ps (route_7).
- The tree builder balances levels, not arrivals. The tree stage now trims
  early register leaves with buffers toward the latest one, and then matches
  the gated branches and the ``axi_clk`` root to them. Skew fell to 47.7 ps at
  SS and the crossing to 11.6 ps (route_7).
- The routed ECO rerouted nets with a second detailed_route and left thousands
  of routing faults, two wires missing from the GDS and wires beside the
  reserved M7 tracks (route_6, route_7). The ECO now swaps cells between LVT
  and SLVT only, which keeps every wire. Setup went from -18.1 to +1.8 ps, and
  hold was kept by undoing swaps and by one leaf buffer in SLVT (route_8,
  repeated in route_9 and release_1).

The final revision
~~~~~~~~~~~~~~~~~~

The final revision's layout went through four runs before the release:

- final_route_1 missed setup by 29.7 ps in the register read path from the
  AXI request address on ``axi_clk`` into ``regs.answer_rdata``. The core now
  registers the request's toggle and address before the read select and
  answers one ``clk`` cycle later (Tuamotu-CT final revision, section
  Register access, design-review row A5).
- final_route_2 (commit ``57f70d4``) read -23.3 ps at global route at the
  group check into ``core.decide.s4_point_eligible``, whose registers were
  clocked about 60 ps before their launch. Commit ``303e46f`` gives them and
  ``regs.answer_rdata`` useful skew (three buffers a leaf).
- final_route_3 met setup (+13.7 ps) and hold (+8.0 ps), and its sign-off
  final_signoff_1 failed on clock slew. Six ``axi_clk`` clock pins read
  84.5 ps at TT against 60, on a leaf whose buffer stood about 90 um of wire
  from its registers. Commit ``9bb1e43`` moves a leaf buffer that stands over
  25 um from the centre of its registers onto the register nearest it.
- final_route_4 (flow of commit ``1872e02``) moved four ``axi_clk`` leaf
  buffers, with +9.6 ps of setup and +5.0 ps of hold after the ECO. Its global
  route ended with one overflowed M5 edge, which that commit accepts for the
  final revision. release_1 repeated this layout from a clean checkout.

In release_1 the final revision failed only the electrical check. ``net9641``,
a BUFx5 placement buffer driving 91 AND-gate inputs in the west column,
reached 0.378 ns of slew at SS against 0.32 once routed, where global route
had estimated 0.123 ns. The net had 49 loads until setup repair at global
route removed buffers and merged their loads into it, and no flow stage
checked slew after detailed routing. The final revision's views in the tag
are final_route_4's.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Base (release_1)
     - Final revision (release_1)
   * - Setup at SS
     - 0 ps
     - +1.8 ps
     - +9.6 ps
   * - Hold, every corner and both modes
     - 0 ps
     - +1.5 ps (FF)
     - +5.6 ps (FF)
   * - Clock-pin slew at TT
     - 60 ps
     - 58.5 ps
     - 34.4 ps
   * - Data-pin slew
     - 0.32 ns
     - no pin over
     - **0.378 ns** at SS, at 91 loads of one net
   * - Clock skew over the ``clk`` registers at SS
     - 60 ps
     - 47.5 ps, insertion 357.7 ps at most, crossing 11.9 ps
     - 45.6 ps, insertion 369.7 ps at most, crossing -9.6 ps
   * - Cells
     -
     - 43,879 without taps and fill
     - 49,126 synthesized, 59,371 without taps and fill, 64,680 final
   * - SLVT share
     - at most 25%
     - 6.85%
     - 8.02%
   * - Static IR drop
     - 3% per rail
     - 1.00% VDD, 1.28% VSS
     - 0.99% VDD, 1.28% VSS
   * - Power on the bench workload at TT
     -
     - 102.3 mW
     - 104.3 mW
   * - Mutants
     - signoff's bars
     - 29 of 30, control 19 of 20
     - 29 of 30, control 19 of 20
   * - Coverage
     - signoff's bars
     - 99.6% of lines and branches
     - 99.6% of lines, 99.7% of branches
   * - Scan shift through the eight chains
     - pass
     - 2,580 shift cycles
     - 3,024 shift cycles

The project's own checks passed on both levels, and each of them failed on its
bad input. These are the scan shift simulation, the four-state run (base only),
the SLVT count, the floorplan check (the final revision against its planned
62%), the pin-order writer (two faults refused), the clock report (three bad
cases), and on the final revision the comparison with the base's final
database (die, core, 2,471 rows, 565 pins and the supply shapes, with nine
faults). The final revision's utilization by the netlist was 62.2%, and with
the limits in force it kept the sustained rate of 2.0 clocks per descriptor.
The block is one flat level, so flat timing across a hierarchy does not
apply.

Open items
~~~~~~~~~~

- Final revision, electrical. The slew miss on ``net9641`` (90 to 91 pins
  over in each mode and corner) needs a new layout from global route, either
  without buffer removal there or with a slew repair after extraction.
- Final revision, global route. It ends with one overflowed M5 edge, which
  the flow accepts for the final revision only. Detailed routing left no
  marker, and signoff's routing and drc checks passed.
- Final revision, four-state run. Icarus does not compile its RTL, so the
  four-state run covers the base only.
- Mutants. One of 30 and one of 20 control mutants survive on both revisions
  (rtl/ct_axil.sv line 98, rtl/ct_walker.sv line 70), and neither is proved
  equivalent.
- F1's bench case meets the walker in one of its 21 trials.
- Margins. The base closes with +1.8 ps of setup at SS, +1.5 ps of hold at FF
  and 58.5 ps of clock-pin slew at TT against 60. The final revision's 20 ps
  hold margin cost 7,130 hold buffers in the tree stage against 2,920 at
  10 ps (final_route_2 against final_route_1).

Each release stays buildable from a clean checkout of its tag, release 1.2
with ``make release`` and the two earlier ones with ``make signoff``, the
commands that their runs used.
