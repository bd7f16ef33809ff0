Tuamotu-CT
==========

Tuamotu-CT is the connection-handoff engine of the Layer 4 load balancer in a
400G SmartNIC. It takes every SYN that misses the flow cache of the four 100G
ports, picks a backend from a consistent-hash ring of 256 arcs under a
programmable 136-bit Toeplitz key, and keeps the half-open flow in a 4-way,
512-set pending table. When the backend's SYN-ACK returns, the entry is retired
and an insert goes to the session table over a credit link. A walker ages
entries out and sweeps the table when a backend is drained. Every descriptor
gets one 32-bit decision, in acceptance order, at one descriptor every two
clocks. The block is one flat level in ASAP7 at 1.06 GHz, with eleven SRAM
macros, configured over AXI4-Lite.

![Final layout of the base by unit](runs/images/route_10_units.png)

The picture is the signed-off layout of release 1.2's base (runs route_10
and release_3, which are the same layout; RTL commit `b5fecb7`), drawn by
`make units-picture`: the eight pending-table macros in two tiers in the
east, the ring's three macros in the south-west, 144.72 x 202.608 um.
Registers are coloured by unit and pins by interface. Flattening keeps unit
names only on registers, so combinational logic, the clock tree and repair
buffers are grey. The final revision keeps this die, its pins and its power
grid (runs/images/release_3_final_units.png). Release 1.1's layouts are in
runs/images/route_8_units.png and final_route_6_units.png.

Release 1.2
-----------

Release 1.2 is commit `6005b10` (tag `release-1.2`). It recovers the area
and power that hold repair spent on causes a buffer need not fix (section
Hold repair after release 1.1); RTL, pins, die and power grid are release
1.1's. Its figures come from run release_3 (run record runs/release_3.rst):
`make release` in a fresh clone of commit `7854247` with an empty build
folder built both levels from synthesis to their final databases, ran the
whole `signoff run` with `--record` on each, the project's own checks and
the hand-off views, and then `signoff run --release` on each level's
databases, in one command. During the run, before the final revision's
sign-off, the clone was brought forward to `40eee1a`, which added run
records and the final revision's Liberty views renewed from final_route_8;
no input of any stage changed. After `40eee1a`, the release adds only
documents: a README commit written during the run, and the release commit
with runs/signoff.csv as the recorded runs wrote it, the run record, its
index rows, the final revision's layout picture and this README.

| Level | `signoff run --record` (release_3) | `signoff run --release` (release_3) |
|---|---|---|
| `tuamotu_ct` (base) | **SIGNOFF PASS**, 29 checks passed | **SIGNOFF PASS**, 30 checks passed |
| `tuamotu_ct_final` (admission limits) | **SIGNOFF PASS**, 30 checks passed | **SIGNOFF PASS**, 31 checks passed |

Both levels are signed off, and their own checks pass. The base's
databases are the same bytes as route_10's; the final revision's stage
reports and views are the same as final_route_8's, while its databases
differ in bytes from the tree stage on (one useful-skew buffer's
orientation; see Open items in release 1.2).

Targets of the hold-repair job, from release_3 (release_2 beside):

| Figure | Target | Base, release_2 | Base, release_3 | Final, release_2 | Final, release_3 |
|---|---|---|---|---|---|
| Hold cells, every stage | base 1,000, final 1,500 | 3,167 | **543** | 7,504 | **1,022** |
| of them inserted by the tree stage | | 3,036 | 507 | 7,345 | 1,003 |
| Cells without taps and fill | final 54,000 | 43,879 | 41,258 | 59,373 | **52,941** |
| Standard-cell area without taps (um2) | | 5,690.6 | 5,515.7 | 7,323.3 | 6,892.3 |
| Placed utilization (cells with taps over the free core) | | 54.2% | 52.6% | 69.3% | 65.3% |
| Utilization by the netlist (synthesized area x 1.13 over the free core) | | 50.9% | 50.9% | 62.2% | 62.2% |
| Global-route overflow | 0 | 0 | 0 | 1 (accepted) | **0** |
| Standard-cell power at TT, bench, macros included (mW) | before and after | 102.28 | **102.16** | 104.32 | **104.09** |
| of it leakage (mW) | | 1.525 | 1.518 | 1.566 | 1.577 |
| Wire length (um) | | 418,366 | 407,988 | 506,881 | 475,033 |

The requirements ask for a utilization near 55%: the final revision's
synthesized area alone is 55.0% of the free core, which the flow's factor
of 1.13 for placement growth takes to the 62.2% that its floorplan check
plans; placed, with the tree, repair and taps, it is 65.3%.

Slack at sign-off, release_3 against release 1.1 (release_2), in ps:

| Mode, corner | Base setup 1.1 | Base setup 1.2 | Base hold 1.1 | Base hold 1.2 | Final setup 1.1 | Final setup 1.2 | Final hold 1.1 | Final hold 1.2 |
|---|---|---|---|---|---|---|---|---|
| func, SS | +1.8 | **+15.7** | +5.0 | +7.0 | +3.5 | **+0.5** | +9.1 | +17.4 |
| func, TT | +148.4 | +152.7 | +5.3 | +8.4 | +130.8 | +124.5 | +7.7 | +10.6 |
| func, FF | +208.4 | +208.1 | +1.5 | **+6.4** | +184.1 | +173.8 | +4.5 | **+5.8** |
| shift, SS | +7,448.6 | +7,446.7 | +5.0 | +7.0 | +7,496.9 | +7,484.4 | +9.1 | +17.4 |
| shift, TT and FF | over 7,500 | over 7,500 | as func | as func | over 7,500 | over 7,500 | as func | as func |

Every slack is at or above 0 with no target relaxed. The final revision's
setup at SS is 3.0 ps thinner than in release 1.1: its threshold-voltage
ECO met the drain-group select with 0.5 ps to spare.

Clocks, from the project's clock report and signoff's clocks check:

| Figure | Limit | Base 1.1 | Base 1.2 | Final 1.1 | Final 1.2 |
|---|---|---|---|---|---|
| Skew over the `clk` registers, SS | 60 ps | 47.5 | 48.8 | 44.8 | 35.5 |
| Insertion, at most | 400 ps | 357.7 | 349.4 | 369.9 | 368.8 |
| Crossing registers `clk` - `axi_clk`, SS | 15 ps | 11.9 | 4.0 | -10.2 | -7.4 |
| Clock-pin slew at TT (signoff) | 60 ps | 58.5 | 42.2 | 34.9 | 34.7 |

Views shipped are those of release 1.1's list. The committed Liberty views
at SS, TT and FF were renewed from route_10 and final_route_8, and
release_3's builds are the same bytes (rebuilt, 5 of 5 items on each
level); the LEF abstract and pin order are release 1.1's, unchanged.

Open items in release 1.2:

- The final revision's tree stage did not repeat exactly at its pinned
  thread count: one useful-skew buffer (`skew_8_214758`) was placed
  mirrored (FN) in final_route_8 and unmirrored (N) in release_3, with the
  same stamps. Every stage report, the hand-off views and the sign-off
  figures were the same in both, but the databases differ in bytes from
  the tree stage on. The cause has not been found.
- Two classes of hold endpoint are left to buffers: flop-to-flop paths
  between clock leaves (about 335 endpoints on each level before repair,
  27 ps short on 30 ps of skew) and the final revision's ring write data,
  whose macros are clocked later by a delay buffer for input setup.
- The final revision's setup margin at SS is 0.5 ps.
- The routed hold repair's second detailed route costs 30 to 40 minutes on
  each level.
- From release 1.1, unchanged: the two mutant survivors (rtl/ct_axil.sv
  line 98, rtl/ct_walker.sv line 70), F1's window, and the routed slew
  stage's stop not seen failing on a bad input.

Release 1.1
-----------

Release 1.1 is commit `c28f5bd` (tag `release-1.1`). Its figures come from run
release_2 (run record runs/release_2.rst), in a fresh clone of commit
`f090fc6` with an empty build folder: `make signoff SIGNOFF_ARGS="--record
--release"` built both levels from RTL to their final databases, ran the
project's own checks and built the hand-off views, in one run. signoff
refuses `--record` and `--release` in one run (SIGNOFF ERROR: "write it in
a run of your own"), so the make's sign-off step judged nothing, and each
level's `signoff run` was run by hand on the make's databases in the same
clone: first with `--record`, then with `--release`. The release commit
adds to `f090fc6` only the run record, its rows in the runs index and this
README: the recorded figures equal those in runs/signoff.csv, which stays
unchanged.

| Level | `signoff run --record` (release_2) | `signoff run --release` (release_2) |
|---|---|---|
| `tuamotu_ct` (base) | **SIGNOFF PASS**, 29 checks passed | **SIGNOFF PASS**, 30 checks passed |
| `tuamotu_ct_final` (admission limits) | **SIGNOFF PASS**, 30 checks passed | **SIGNOFF PASS**, 31 checks passed |

Both levels are signed off, and their own checks pass. Every database of
the base is the same bytes as release_1's, and the final revision's layout
is final_route_7's, now built from a clean checkout (every database from placement to the final one the same bytes).

Views shipped, for each revision from its final database (`make views`,
`make final-views`):

- committed, and held equal to the build by signoff's rebuilt check (5 of
  5 items passed on each level in release_2): the LEF abstract, the pin
  order (each pin's edge, order, layer and position) and Liberty at SS, TT
  and FF, in views/tuamotu_ct/ and views/tuamotu_ct_final/. The two
  revisions' LEF and pin order are the same bytes.
- built and not committed: GDS, the final netlist, SPEF for each corner,
  the SDC of each mode, setup and hold timing reports for each mode and
  corner, and the IR-drop report of each rail.

doc/integration.rst tells integration which views to take, the clock pins
and their skew, the resets, the credit link, the block's share of the IR
budget and the reserved M7 tracks.

Open items in release 1.1, each with its figure (release_2 unless named):

- Final revision, global route: it ends with one overflowed M5 edge, which
  the flow accepts for the final revision only (`FINAL_GR_MAX_OVERFLOW`);
  detailed routing left no marker and signoff's routing and drc checks
  passed.
- Final revision, four-state run: Icarus does not compile its RTL (a loop
  index into a packed array inside always_ff, in ct_groups and ct_regs), so
  in the release the four-state run covers the base only. It was extended
  to the final revision after the release (see Status).
- Mutants: one of 30 and one of 20 control mutants survive on both
  revisions (rtl/ct_axil.sv line 98, rtl/ct_walker.sv line 70), neither
  proved equivalent. A lockstep comparison on random legal traffic with
  resets found no difference at any port for either (Tuamotu-CT
  specification, section Verification notes), which is simulation
  evidence, not a proof.
- F1's bench case meets the walker in one of its 21 trials, so a change of
  the walker's speed could move it off the window.
- Margins: the base closes with +1.8 ps of setup at SS, +1.5 ps of hold at
  FF and 58.5 ps of clock-pin slew at TT against 60; the final revision
  with +3.5 ps of setup and +4.5 ps of hold. The final revision's 20 ps
  hold margin in the flow cost 7,130 hold buffers in the tree stage against
  2,920 at 10 ps (final_route_2 against final_route_1).
- The routed slew stage's stop on a load still over its limit after repair
  has not been seen to fail on a bad input: every input that reaches it
  costs a detailed route.

Release 1.0
-----------

Release 1.0 is commit `76cd219` (tag `release-1.0`), from run release_1
(run record runs/release_1.rst): `make signoff SIGNOFF_ARGS=--record` in a
fresh clone of commit `1872e02`, then `signoff run --release` on each
level at commit `3bcf1fe`.

| Level | `make signoff` (release_1) | `signoff run --release` |
|---|---|---|
| `tuamotu_ct` (base) | **SIGNOFF PASS**, 29 checks passed | **SIGNOFF PASS**, 30 checks passed (record within 2%) |
| `tuamotu_ct_final` (admission limits) | **SIGNOFF FAIL**, 29 passed, failed: electrical | **SIGNOFF FAIL**, 30 passed, failed: electrical (open in signoff/pending then) |

The final revision was not signed off in release 1.0: `net9641`, a BUFx5
placement buffer driving 91 AND-gate inputs, reached 0.378 ns of slew at
SS against 0.32 once routed, where global route had estimated 0.123 ns.
Its views in the tag are final_route_4's.

After release 1.0 the final revision was signed off on a new layout.
Its electrical miss came from long M2 and M3 nets whose routed slew was
about three times global route's estimate. Global route now keeps its
buffers on the final revision (`GR_KEEP_BUFFERS=1`, final_route_5), and a
routed slew stage between detailed routing and the ECO (flow/slew.tcl)
reads the routed database's extraction and buffers each net with a load
over its slew limit (within 5% of it on the final revision), then routes
the changed nets again while keeping every other wire. On the final
revision it buffered one net (21 loads of `net12455` moved to a new
BUFx6f). final_route_6 routed every wire again and lost setup (-3.4 ps);
final_route_7 routed only the changed nets, and its sign-off
final_signoff_2 (commit `7b979eb`) was SIGNOFF PASS, 30 checks. release_2
built that layout again from a clean checkout.

RTL freeze
----------

The base's RTL is frozen at commit `b5fecb7`. The one change since the
freeze at `bf6c448` is the arc-commit rule of design-review finding F2, which
the review gave as its reason. Coverage of that RTL by the bench is 99.6% of
lines and 99.6% of branches (signoff's coverage check in release_1; `make
ci` runs it on every landing). The final revision is that RTL with
eco/final/rtl.patch.

Targets and results
-------------------

The base's figures come from release_2 (commit `f090fc6`), whose databases
are the same bytes as release_1's (commit `1872e02`) and whose sign-off
figures equal release_1's and signoff_6's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, both inputs always valid | 2.0 clocks per descriptor | 2.0 | bench `+test=workload`, release_2 |
| Rate during a drain sweep | 3.0 clocks per descriptor | 3.0 | bench `+test=sweep`, release_2 |
| Miss-to-decision latency | 8 cycles | 5 | bench `+test=workload`, release_2 |
| Setup at SS, core clock 943 ps, sign-off | 0 ps | +1.8 ps | release_2 |
| Hold, sign-off, every corner and both modes | 0 ps | +1.5 ps (FF) | release_2 |
| Slew, capacitance, fanout | kit limits | no pin over; clock pins 58.5 ps at TT (limit 60) | release_2 |
| Utilization at placement | 51% | 50.9% of the outline by the netlist | release_2 (project's floorplan check) |
| Outline | 1.4 tall to 1 wide | 144.72 x 202.608 um (1.400), 29,321 um2 | release_2 |
| Cells | about 46,000 placed | 39,841 synthesized, 43,879 without taps and fill at sign-off, 49,188 final | release_2 |
| SLVT share | at most 25% | 6.85% of cells | release_2 (project's count) |
| Routing | no overflow, no marker | 0 overflow, 0 markers, 0 routing and 0 DRC violations at sign-off | release_2 |
| Static IR drop | 3% per rail | 1.00% VDD, 1.28% VSS | release_2 |
| Power on the bench workload | - | 102.3 mW at TT | release_2 |
| Clock skew over the `clk` registers (project's limit) | 60 ps | 47.5 ps at SS, 35.5 ps at FF; crossing registers 11.9 ps apart (limit 15) | clock report, release_2 |
| Sign-off (`signoff run`) | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks passed; with `--release`, 30 | release_2 |

Sign-off of the base
--------------------

`make signoff` ran the base's flow to GDS, the project's own checks and
the hand-off views; the whole `signoff run` in the functional and shift
modes at SS, TT and FF ran on its final database with `--record`, and again
with `--release` (release_2). Its verdict is SIGNOFF PASS: lock, design, bench,
coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, power, ir, drc, corners, parasitics, lvs,
electrical, slack, clocks, constrained, sdc, exceptions, rebuilt and goals
passed. Not applicable: frozen (the base freezes nothing), antenna (ASAP7
has no antenna rules), levels, faults and record (the figures were written,
equal to release_1's, not compared). The release run passed record too. No
item of the base is in signoff/pending, and no item is a 'tool:' row.

What closed the base, each in its run record:

- The clock report timed no wire: it extracted the database but never read
  the extraction back. With the wires, route_4's skew was 64.6 ps, not
  97.8 (route_7).
- The tree builder balances levels, not arrivals. The tree stage now trims
  early register leaves with buffers toward the latest one and then matches
  the gated branches and the axi_clk root to them; skew fell to 47.7 ps at
  SS and the crossing to 11.6 ps (route_7).
- The routed ECO rerouted nets with a second detailed_route and left
  thousands of routing faults, two wires missing from the GDS and wires
  beside the reserved M7 tracks (route_6, route_7). The ECO now swaps cells
  between LVT and SLVT only, which keeps every wire: setup went from -18.1 to
  +1.8 ps, with hold kept by undoing swaps and by one leaf buffer in SLVT
  (route_8, repeated in route_9 and release_1).

The project's own checks, each seen to fail on its bad input, passed in
release_1:

| Check | Result on the base (release_1) |
|---|---|
| Scan shift simulation through all eight chains of the final netlist | pass, 2,580 shift cycles |
| Four-state Icarus run after each reset | pass |
| SLVT share, at most 25% of cells | pass, 6.85% |
| Floorplan: utilization, outline, pin sides and layers, reserved M7 tracks, chains | pass |
| Pin-order writer of the views refuses a bad pin | pass (two faults refused) |
| Clock skew, insertion and crossing match (60, 400 and 15 ps), with every net's parasitics | pass: skew 47.5 ps, insertion 357.7 ps at most, crossing 11.9 ps |

The block is one flat level, so flat timing across a hierarchy does not
apply. The constraints set no clock-path slew limit; signoff's own clock
slew check passed.

Final revision
--------------

The admission-limit revision (`tuamotu_ct_final`, doc/final_revision.rst) is
an ECO of the base: its RTL change is eco/final/rtl.patch, which `make
final-sources` applies to a copy under build/final, and `make final-STAGE`
runs any flow stage on it in the base's die. `make signoff` builds both
layouts side by side and then signs off the final revision against the
base's final database. signoff's lock, design and bench checks run on it in
`make ci` (16 of 16 bench items, twelve runs).

How it got here, each in its run record:

- final_route_1 missed setup by 29.7 ps in the register read path from the
  AXI request address on `axi_clk` into `regs.answer_rdata`. The core now
  registers the request's toggle and address before the read select and
  answers one `clk` cycle later (Tuamotu-CT final revision, section
  Register access, design-review row A5).
- final_route_2 (commit `57f70d4`) read -23.3 ps at global route at the
  group check into `core.decide.s4_point_eligible`, whose registers were
  clocked about 60 ps before their launch. Commit `303e46f` gives them and
  `regs.answer_rdata` useful skew (three buffers a leaf).
- final_route_3 met setup (+13.7 ps) and hold (+8.0 ps), and its sign-off
  final_signoff_1 failed on clock slew: six `axi_clk` clock pins at 84.5 ps
  at TT against 60, on a leaf whose buffer stood about 90 um of wire from
  its registers. Commit `9bb1e43` moves a leaf buffer that stands over 25 um
  from the centre of its registers onto the register nearest it.
- final_route_4 (flow of commit `1872e02`) moved four `axi_clk` leaf
  buffers; its global route ended with one overflowed M5 edge, which that
  commit accepts for the final revision, and setup +9.6 ps and hold +5.0 ps
  after the ECO. release_1 repeated this layout from a clean checkout.

- final_route_5 (commit `cd3e124`) kept every buffer at global route,
  and another long net read 0.362 ns of slew once routed.
- final_route_6 (commit `fc0f5c7`) added the routed slew stage and routed
  the whole block again: no load over the slew limit, but setup -3.4 ps at
  one endpoint.
- final_route_7 (commit `997c416`) routed only the changed nets and kept
  final_route_5's other wires: setup +3.5 ps and hold +4.0 ps after fill.
  Its sign-off final_signoff_2 passed every check. release_2 built this
  layout again from a clean checkout (every database the same bytes).

Its sign-off in release_1 failed one check, electrical, and its sign-off
in release_2 passed every check. Every own check of the final revision
passed in both:

| Target | Limit | release_1 | release_2 (final_route_7's layout) |
|---|---|---|---|
| Sustained rate, with limits in force | 2.0 clocks per descriptor | 2.0 | 2.0 |
| Setup at SS | 0 ps | +9.6 ps | +3.5 ps |
| Hold, every corner and both modes | 0 ps | +5.6 ps | +4.5 ps |
| Clock-pin slew at TT | 60 ps | 34.4 ps | 34.9 ps |
| Data-pin slew | 0.32 ns | **0.378 ns** at SS, at 91 loads of one net | no pin over |
| Die, pins, pin order, outline, M8 and M9 equal to the base | equal | equal | equal (signoff's frozen check and the project's comparison of 565 pins and every supply shape) |
| Cells | at most 100,000 | 49,126 synthesized, 59,371 without taps and fill, 64,680 final | 49,126 synthesized, 59,373 without taps and fill, 64,682 final |
| Utilization of the outline | about 62% (planned) | 62.2% by the netlist | project's floorplan check passed |
| SLVT share | at most 25% | 8.02% of cells | 7.62% of cells |
| Static IR drop | 3% per rail | 0.99% VDD, 1.28% VSS | 0.99% VDD, 1.28% VSS |
| Power on the bench workload | - | 104.3 mW at TT | 104.3 mW at TT |
| Clock skew over balanced `clk` registers (project's limit) | 60 ps | 45.6 ps at SS; crossing -9.6 ps (limit 15) | 44.8 ps at SS; crossing -10.2 ps |
| Mutants, coverage | signoff's bars | 29 of 30, control 19 of 20; 99.6% of lines, 99.7% of branches | the same |
| Sign-off | SIGNOFF PASS | **SIGNOFF FAIL**, electrical | **SIGNOFF PASS**, 30 checks passed; with `--release`, 31 |

Its views in views/tuamotu_ct_final/ come from final_route_7 and equal the
ones that release_2 built (rebuilt, 5 of 5 items). Release 1.0 holds
final_route_4's.

Hold repair after release 1.1
-----------------------------

Release 1.1 spent most of its hold cells on causes that a buffer does not
need to fix. The flow now removes them first (Tuamotu-CT specification,
section Hold repair): the tree stage stitches the scan chains again by
clock leaf, moves each SRAM's clock up the tree while that helps its input
hold and setup keeps 60 ps, and repairs what is left with HB4xp67 and then
HB1xp67 in LVT. Both revisions repair to 10 ps before routing, and the slew
stage repairs hold again on the routed extraction, to 5 ps, routing only
the changed nets. The run records hold_classes_1 and hold_correlation_1 give
the classes of hold endpoints in release_2 and why the final revision's
20 ps margin bought little.

The figures below come from development runs route_10 and final_route_8
(flow of commit `c19464f`), which rebuilt both layouts from release_2's
placement in the build folder of the working tree, with the pinned thread
counts. Release 1.2's clean run (release_3, section Release 1.2) gave the
same figures on both levels.

| Figure | Base, release_2 | Base, route_10 | Final, release_2 | Final, final_route_8 |
|---|---|---|---|---|
| Hold cells, every stage | 3,167 | **543** (target 1,000) | 7,504 | **1,022** (target 1,500) |
| Cells without taps and fill | 43,879 | 41,258 | 59,373 | **52,941** (target 54,000) |
| Standard-cell area (um2, without taps) | 5,690.6 | 5,515.7 | 7,323.3 | 6,892.3 |
| Global-route overflow | 0 | 0 | 1 (accepted) | **0** |
| Setup WNS at SS, detailed route (before the ECO) | -18.1 ps | -20.1 ps | -39.1 ps | -41.3 ps (TNS -1,004 against -542) |
| Setup WNS at SS, sign-off | +1.8 ps | +15.7 ps (signoff_7) | +3.5 ps | +0.5 ps (final_signoff_3) |
| Hold WNS at FF, sign-off | +1.5 ps | +6.4 ps | +4.5 ps | +5.8 ps |
| Standard-cell power at TT, bench, macros included | 102.28 mW | 102.16 mW | 104.32 mW | 104.09 mW |

The final revision's utilization by the netlist, the project's measure
(synthesized area times 1.13 over the free core), is 62.2% in both, since
RTL and synthesis are unchanged. The synthesized area alone is 55.0% of the
free core, which is the requirements' "near 55%".

Both new layouts went through a whole `signoff run` (signoff_7 on the
base, final_signoff_3 on the final revision; run records route_10 and
final_route_8). Every check that judges a layout passed on both: slack,
clocks, electrical, drc, lvs, power, ir, gatesim, mutants, and on the final
revision frozen. The base's verdict was SIGNOFF FAIL on rebuilt, because
the committed Liberty views were still release_2's (they are now renewed
from route_10, and `--only rebuilt` passes), and on record; the final
revision's, with its Liberty views renewed from final_route_8, on record
alone. Record fails because cell area and wire length fell by more than 2%
of the recorded figures, which `make release` records before its release
run. The base's own checks passed on route_10, the scan shift simulation
through the chains stitched by leaf among them; the final revision's own
checks were not run on final_route_8. The final revision's threshold-voltage
ECO met setup with 0.5 ps to spare, 3.0 ps thinner than release_2's.

Status
------

Figures in this section come from run release_3 (release 1.2) unless
named.

Closed: the specification and interface, the three protocol models, the
full-size RTL (frozen), the reference model and the twelve-run testbench,
the four-state check of both revisions, scan, the flow from RTL to GDS with
hold repaired at its causes, both levels' sign-off and release runs from
one `make release` in a clean checkout (release_3: SIGNOFF PASS on both,
with `--record` and with `--release`), the clock tree's skew and crossing,
the hand-off views of both revisions (committed views equal release_3's
build on both), the final revision's lock, design and bench checks (in
`make ci`), its clock slew, its routed slew, and the project's comparison
of the two final databases (die, core, rows, every pin and the supply
shapes, failing on each of nine faults). Every target of the hold-repair
job is met: 543 and 1,022 hold cells (targets 1,000 and 1,500), 52,941
cells on the final revision (target 54,000), no global-route overflow on
either level, so the flow accepts none (`FINAL_GR_MAX_OVERFLOW` is 0), and
slack at or above 0 ps in every mode and corner. `make ci` from a clean
clone passed at the release commit `6005b10` (12 passed, 0 failed), and at
the tags `release-1.1` and `release-1.0` (10 passed, 0 failed each).

The four-state run covers the final revision since release 1.1 (`make
final-xstate`, in `make ci` and in the final revision's own checks of
`make signoff`): its patched RTL is elaborated by Yosys's read_slang, with
processes turned into multiplexers and registers (proc) and no
optimisation, and the result is simulated in Icarus, since Icarus does not
compile the RTL as written. It passed in release_3 on both revisions. The
four-state bench also reads LIMIT0 to LIMIT31 after each phase, so a limit
left out of the core reset (tests/cases/xstate_final_bad_limit.patch)
fails it. The elaborated RTL is Yosys's reading of the source, not the
source itself, so a difference between Yosys's and a simulator's reading
of the SystemVerilog would not be seen.

Open: the items listed under Release 1.2 (the final revision's tree stage
not repeating exactly, the hold classes left to buffers, the final
revision's 0.5 ps of setup at SS, the cost of the routed hold repair, and
from release 1.1 the two mutant survivors, F1's window and the routed slew
stage's stop not seen failing). signoff/pending is empty, and no item is a
'tool:' row.

Using it
--------

Tools on the machine: `signoff` (the sign-off command, needed), Yosys with
read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and
OpenROAD-flow-scripts' ASAP7 platform (read in place). `make model` also needs
Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, which `.ci/run` calls: signoff's lock, design, bench, coverage and mutant checks, the final revision's lock, design and bench checks, the four-state check of each revision and its bad case, synthesis and the flow through global placement, the floorplan check and its nine bad cases, the flow's stop on bad constraints, and `signoff --early` |
| `make place` | synthesis, floorplan, power grid, global and detailed placement (4 threads) |
| `make final` | clock tree, global and detailed routing (12 threads), the routed slew stage, the threshold-voltage ECO, fill, final database, netlist, DEF and GDS |
| `make signoff` | from a clean checkout, both levels: the two layouts up to GDS side by side, then for each the whole `signoff` run, the project's own checks and the hand-off views, the final revision after the base; outside CI (`SIGNOFF_ARGS=--record` records runs/signoff.csv; signoff refuses `--record` with `--release`, so a release run is a `signoff run --release` of its own) |
| `make signoff-level`, `make final-signoff-level` | the same for one level |
| `make release` | the release from a clean checkout: `make signoff` with `--record`, then `signoff run --release` on each level's databases, each in its own folder; the base's two runs follow its layout while the final revision's is still being built |
| `make check-frozen`, `make check-frozen-bad` | the final revision's die, core, rows, pins and supply shapes against the base's final database, and its nine bad cases |
| `make check-floorplan` | utilization, outline, macros, keep-outs, pin sides, reserved M7 tracks and scan chains on the placed database |
| `make final-picture` | the layout picture of the final database |
| `make model` | the three Murphi models (outside CI) |
| `make views` | the hand-off views of the final database: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode, pin order, timing and IR reports (LEF, pin order and Liberty are committed in views/) |
| `make units-picture` | the layout picture by unit |
| `make final-sources`, `make final-place` | the final revision's patched sources, and a flow stage on them in the base's die |
| `make xstate`, `make final-xstate` | the four-state Icarus run after each reset, of the base's RTL and of the final revision's after Yosys elaboration |
| `scripts/scan_shift.sh` | the scan shift simulation through all eight chains of the final netlist |

The test command is `make ci`. Stages rerun when the content of their inputs
changes. Everything is built under `build/`.

Documents
---------

doc/spec.rst is the specification, doc/interface.rst the ports and registers,
doc/integration.rst the notes for chip integration, doc/design_review.rst the
review table, and doc/final_revision.rst the admission limits of the final
revision. runs/index.rst lists the runs.
