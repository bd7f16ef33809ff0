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

![Final layout of run route_8 by unit](runs/images/route_8_units.png)

The picture is the signed-off layout of the base (runs route_8 and route_9,
which are the same layout; RTL commit `b5fecb7`), drawn by `make
units-picture`: the eight pending-table macros in two tiers in the east, the
ring's three macros in the south-west, 144.72 x 202.608 um. Registers are
coloured by unit and pins by interface. Flattening keeps unit names only on
registers, so combinational logic, the clock tree and repair buffers are
grey.

RTL freeze
----------

The base's RTL is frozen at commit `b5fecb7`. The one change since the
freeze at `bf6c448` is the arc-commit rule of design-review finding F2, which
the review gave as its reason. Coverage of that RTL by the bench is 99.6% of
lines and 99.6% of branches (signoff's coverage check in signoff_6; `make ci`
runs it on every landing). The final revision is that RTL with
eco/final/rtl.patch.

Targets and results
-------------------

The base's figures come from run route_9 and its sign-off signoff_6: `make
signoff-level SIGNOFF_ARGS=--record`, the base's half of `make signoff`, in a
fresh clone with an empty build folder at commit `303e46f`, without a break
from synthesis to the views (run record runs/route_9.rst). Every stage report
of route_9 equals route_8's, the run before it, line for line.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, both inputs always valid | 2.0 clocks per descriptor | 2.0 | bench `+test=workload`, signoff_6 |
| Rate during a drain sweep | 3.0 clocks per descriptor | 3.0 | bench `+test=sweep`, signoff_6 |
| Miss-to-decision latency | 8 cycles | 5 | bench `+test=workload`, signoff_6 |
| Setup at SS, core clock 943 ps, sign-off | 0 ps | +1.8 ps | signoff_6 |
| Hold, sign-off, every corner and both modes | 0 ps | +1.5 ps (FF) | signoff_6 |
| Slew, capacitance, fanout | kit limits | no pin over | signoff_6 |
| Utilization at placement | 51% | 50.9% of the outline by the netlist, 50.6% placed | route_9 |
| Outline | 1.4 tall to 1 wide | 144.72 x 202.608 um (1.400), 29,321 um2 | route_9 |
| Cells | about 46,000 placed | 39,841 synthesized, 44,980 placed, 49,188 final | route_9 |
| SLVT share | at most 25% | 6.85% of cells | route_9 (project's count) |
| Routing | no overflow, no marker | 0 overflow, 0 markers, 0 routing and 0 DRC violations at sign-off | route_9, signoff_6 |
| Static IR drop | 3% per rail | 1.00% VDD, 1.28% VSS | signoff_6 |
| Power on the bench workload | - | 102.3 mW at TT | signoff_6 |
| Clock skew over the `clk` registers (project's limit) | 60 ps | 47.5 ps at SS, 35.5 ps at FF; crossing registers 11.9 ps apart (limit 15) | clock report on route_9 |
| Sign-off (`signoff run`) | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks passed | signoff_6 |

Sign-off
--------

`make signoff-level SIGNOFF_ARGS=--record` ran the base's flow to GDS, the
whole `signoff run` in the functional and shift modes at SS, TT and FF, the
project's own checks and the hand-off views. Its verdict is SIGNOFF PASS: lock,
design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
crossings, placement, macros, grid, routing, power, ir, drc, corners,
parasitics, lvs, electrical, slack, clocks, constrained, sdc, exceptions,
rebuilt and goals passed. Not applicable: frozen (the base freezes
nothing), antenna (ASAP7 has no antenna rules), levels, faults and record
(the figures were written, equal to signoff_5's, not compared).
signoff/pending is empty. No item is a 'tool:' row.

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
  (route_8, repeated in route_9).

The project's own checks, each seen to fail on its bad input, passed in
route_9's run:

| Check | Result on route_9 |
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

The hand-off views of route_9 are built by `make views`; the LEF, the pin
order and Liberty at SS, TT and FF are committed in views/tuamotu_ct/ and
held to the build by signoff's rebuilt check, which passed in signoff_6 (5
of 5 items), so route_9 rebuilt them within its tolerance.

Final revision
--------------

The admission-limit revision (`tuamotu_ct_final`, doc/final_revision.rst) is
an ECO of the base: its RTL change is eco/final/rtl.patch, which `make
final-sources` applies to a copy under build/final, and `make final-STAGE`
runs any flow stage on it in the base's die. `make signoff` builds both
layouts side by side and then signs off the final revision against the
base's final database. signoff's lock, design and bench checks run on it in
`make ci` (16 of 16 bench items, twelve runs).

Its first layout (final_route_1) missed setup by 29.7 ps in the register
read path from the AXI request address on `axi_clk` into
`regs.answer_rdata`. The core now registers the request's toggle and
address before the read select and answers one `clk` cycle later
(Tuamotu-CT final revision, section Register access, design-review row A5).
In final_route_2 (commit `57f70d4`) that path no longer failed, and global
route read -23.3 ps at the group check into `core.decide.s4_point_eligible`,
whose registers were clocked about 60 ps before their launch. Commit
`303e46f` gives them and `regs.answer_rdata` useful skew (three buffers a
leaf), and final_route_3 reached +4.1 ps at SS and +20.0 ps of hold at FF at
global route, with no overflow, and +13.7 ps and +8.0 ps after detailed
routing and the threshold-voltage ECO.

Its sign-off final_signoff_1 (`make final-signoff-level
SIGNOFF_ARGS=--record` at commit `c0acbe8`, on final_route_3) failed one
check, clocks: six `axi_clk` register clock pins on one leaf reach 84.5 ps of
slew at TT against 60, because that leaf's buffer stands about 90 um of
wire from six of its seven registers, across the ring macros. The fix belongs in the
tree stage and needs a new layout from the tree on: commit `9bb1e43` moves
a leaf buffer that stands over 25 um from the centre of its registers onto
the register nearest it (on final_route_3's tree database it moves four
`axi_clk` leaf buffers, the failing one by 80.8 um). Run through the flow
as final_route_4 (flow of commit `1872e02`, which lets the final revision's
global route end with one overflowed edge), it gave setup +9.6 ps at SS and
hold +5.0 ps at FF after the ECO, and a partial signoff run on it passed
clocks (worst clock-pin slew 34.4 ps at TT), slack and routing; its whole
sign-off is the clean run of release 1.0. In final_signoff_1 the other 28 checks
passed, and every own check of the final revision passed:

| Target | Limit | Final revision | Run |
|---|---|---|---|
| Sustained rate, with limits in force | 2.0 clocks per descriptor | 2.0 | bench, final_signoff_1 |
| Setup at SS | 0 ps | +13.7 ps | final_signoff_1 |
| Hold, every corner and both modes | 0 ps | +8.0 ps (FF) | final_signoff_1 |
| Clock-pin slew at TT | 60 ps | **84.5 ps** at 6 of 5,369 pins | final_signoff_1 |
| Die, pins, pin order, outline, M8 and M9 equal to the base | equal | equal (signoff's frozen check, and the project's comparison of 565 pins and every supply shape) | final_signoff_1 |
| Cells | at most 100,000 | 49,126 synthesized, 64,721 final | final_route_3 |
| Utilization of the outline | about 62% (planned) | 62.2% by the netlist | final_route_3 |
| SLVT share | at most 25% | 7.73% of cells | final_route_3 (project's count) |
| Static IR drop | 3% per rail | 0.99% VDD, 1.28% VSS | final_signoff_1 |
| Power on the bench workload | - | 104.4 mW at TT | final_signoff_1 |
| Clock skew over balanced `clk` registers (project's limit) | 60 ps | 55.8 ps at SS; two skewed groups at +72.3 and +76.9 ps | clock report on final_route_3 |
| Sign-off | SIGNOFF PASS | **SIGNOFF FAIL**, clocks | final_signoff_1 |

Its LEF, pin order and Liberty at SS, TT and FF are built by `make
final-views` and committed in views/tuamotu_ct_final/, with rebuilt entries;
the pin order and LEF equal the base's byte for byte, and signoff's rebuilt
check passed on them (5 of 5 items) once committed.

The final revision's mutant check catches 29 of 30 mutants after three new
bench cases (26 before), and the two survivors are the base's own.

Release 1.0 is not cut: the final revision is not signed off, and release
needs one `make signoff` for both levels from a clean checkout and `signoff
run --release` on each.

Status
------

Closed: the specification and interface, the three protocol models, the
full-size RTL (frozen), the reference model and the twelve-run testbench,
the four-state check, scan, the flow from RTL to GDS, the base's sign-off
from a clean checkout in one run (route_9, signoff_6), the clock tree's skew
and crossing, the hand-off views of the base, the final revision's lock,
design and bench checks (in `make ci`), and the project's comparison of the
two final databases (die, core, rows, every pin and the supply shapes; seen
equal on route_9 and final_route_3, and failing on each of nine faults).

Open:

- The final revision's sign-off: clock slew of one `axi_clk` leaf failed
  final_signoff_1 (84.5 ps against 60 at TT); its fix passed the clocks
  check in a partial run on final_route_4 (34.4 ps). One `make signoff` of
  both levels from a clean checkout and release 1.0 are still to come.
- The final revision's four-state run: Icarus does not compile its RTL (a
  loop index into a packed array inside always_ff, in ct_groups and
  ct_regs), so `make signoff` runs it on the base only.
- Mutant survivors: two mutants survive the bench on both revisions, the AXI
  request bit inverted in the AXI reset branch (rtl/ct_axil.sv line 98) and,
  among the control mutants, the walker's `!clearing` stuck at 1
  (rtl/ct_walker.sv line 70). Directed trials found no port that sees
  either; neither is proved equivalent (Tuamotu-CT specification, section
  Verification notes).
- F1's bench case meets the walker in one of its 21 trials, so a change of
  the walker's speed could move it off the window.

Using it
--------

Tools on the machine: `signoff` (the sign-off command, needed), Yosys with
read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and
OpenROAD-flow-scripts' ASAP7 platform (read in place). `make model` also needs
Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, which `.ci/run` calls: signoff's lock, design, bench, coverage and mutant checks, the final revision's lock, design and bench checks, the four-state check and its bad case, synthesis and the flow through global placement, the floorplan check and its nine bad cases, the flow's stop on bad constraints, and `signoff --early` |
| `make place` | synthesis, floorplan, power grid, global and detailed placement (4 threads) |
| `make final` | clock tree, global and detailed routing (12 threads), the threshold-voltage ECO, fill, final database, netlist, DEF and GDS |
| `make signoff` | from a clean checkout, both levels: the two layouts up to GDS side by side, then for each the whole `signoff` run, the project's own checks and the hand-off views, the final revision after the base; outside CI (`SIGNOFF_ARGS=--record` records runs/signoff.csv) |
| `make signoff-level`, `make final-signoff-level` | the same for one level |
| `make check-frozen`, `make check-frozen-bad` | the final revision's die, core, rows, pins and supply shapes against the base's final database, and its nine bad cases |
| `make check-floorplan` | utilization, outline, macros, keep-outs, pin sides, reserved M7 tracks and scan chains on the placed database |
| `make final-picture` | the layout picture of the final database |
| `make model` | the three Murphi models (outside CI) |
| `make views` | the hand-off views of the final database: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode, pin order, timing and IR reports (LEF, pin order and Liberty are committed in views/) |
| `make units-picture` | the layout picture by unit |
| `make final-sources`, `make final-place` | the final revision's patched sources, and a flow stage on them in the base's die |
| `make xstate` | the four-state Icarus run after each reset |
| `scripts/scan_shift.sh` | the scan shift simulation through all eight chains of the final netlist |

The test command is `make ci`. Stages rerun when the content of their inputs
changes. Everything is built under `build/`.

Documents
---------

doc/spec.rst is the specification, doc/interface.rst the ports and registers,
doc/integration.rst the notes for chip integration, doc/design_review.rst the
review table, and doc/final_revision.rst the admission limits of the final
revision. runs/index.rst lists the runs.
