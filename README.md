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

![Final layout of run route_2](runs/images/route_2.png)

The picture is the routed layout of run route_2 (RTL commit `bf6c448`, flow at
commit `8e6ef38`): the pending table in the north-east, the ring column in the
south-west, 144.72 x 202.608 um.

RTL freeze
----------

The RTL is frozen at commit `bf6c448`, the last commit that changed rtl/.
Later RTL changes need a reason from a report, a review or a failing test.
Coverage of that RTL by the bench is 99.6% of lines and 99.6% of branches
(signoff's coverage check in the CI run of commit `26b2c04`; `make ci` runs
it on every landing).

Targets and results
-------------------

Figures come from the runs named, on RTL commit `bf6c448`. A dash means that
the figure has not been measured.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, both inputs always valid | 2.0 clocks per descriptor | 2.0 | bench `+test=workload` (CI run of `26b2c04`) |
| Rate during a drain sweep | 3.0 clocks per descriptor | 3.0 | bench `+test=sweep` (CI run of `26b2c04`) |
| Miss-to-decision latency | 8 cycles | 5 | bench `+test=workload` (CI run of `26b2c04`) |
| Setup at SS, core clock 943 ps | 0 ps | -30.0 ps (flow's figure after the ECO) | route_2 |
| Hold at FF | 0 ps | +3.9 ps (flow's figure after the ECO) | route_2 |
| Utilization (placed standard cells over the core outside macros and halos) | 51% | 50.6% placed; 5,818.7 um2 of cells in the final database | placement_3, route_2 |
| Outline | 1.4 tall to 1 wide | 144.72 x 202.608 um (1.400) | placement_3 |
| Cells | about 46,000 placed | 45,051 placed, 48,555 final, 40,062 synthesized | placement_3, route_2 |
| SLVT share | at most 25% | 2.4% of final cells | route_2 |
| Routing | no overflow, no marker | 0 overflow, 0 markers | route_2 |
| Static IR drop | 3% per rail | 1.29% | signoff_1 |
| Setup at SS in sign-off | 0 ps | -30.0 ps | signoff_1 |
| Hold at FF in sign-off | 0 ps | +3.9 ps | signoff_1 |
| Power on the bench workload | - | 103.4 mW (85.3 mW of it the macros' stated figures) | signoff_1 |
| Sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF FAIL on slack and electrical, now pending | signoff_1 |

Sign-off
--------

`signoff run signoff/tuamotu_ct.toml` ran whole on the final database,
netlist and GDS of route_2, in the functional and shift modes at the slow,
typical and fast corners (run signoff_1, layout from the flow at commit
`8e6ef38`). Its verdict was SIGNOFF FAIL on two checks, which now stand in
signoff/pending; run again with them listed (signoff_1b) it ends SIGNOFF
OPEN, with 27 checks passed. The block is not signed off:

| Open item (signoff/pending) | Figure |
|---|---|
| `slack`: setup at SS, functional mode | -30.0 ps, 53 of 10,617 endpoints, 601 ps in all; the drain-group select from the S1 hash register into `core.liveness.group_bits`, captured 68 ps early by the register tree |
| `electrical`: slew, both modes | 6 pins over 0.32 ns at SS (worst 0.324 ns), 13 at TT, 33 at FF (worst 0.370 ns); no electrical repair runs after routing |

Passed in the same run: lock, placement, size, structure, design, grid,
crossings (the two resets into their synchronizers), equivalence of the final
and synthesized netlists, the final netlist against the RTL, parasitics,
corners, macros, LVS (ASAP7 has no LVS deck: signoff traces the GDS's metal
and vias to the cells' pins), coverage, routing (no marker, no open or short),
bench, gate-level simulation, power (103.4 mW), IR drop (1.29% against 3%),
DRC, exceptions, constrained, clocks, sdc, mutants and goals. Hold is met in
both modes at every corner (+3.9 ps). Not applicable: frozen, antenna (ASAP7
has no antenna rules), rebuilt, levels, faults and record (first recording;
runs/signoff.csv comes from this run). No item is a 'tool:' row.

The project's own checks run with `make signoff` beside the signoff run, each
seen to fail once on a bad input (run signoff_1):

| Check | Result on route_2 |
|---|---|
| Scan shift simulation through all eight chains of the final netlist | pass, 2,580 shift cycles |
| Four-state Icarus run after each reset | pass, no unknown control output |
| SLVT share, at most 25% of cells | pass, 2.73% |
| Floorplan: utilization, outline ratio, pin sides and layers, no wire on every third M7 track, chains | pass |
| Clock skew and insertion of both clocks (skew 60 ps, insertion 400 ps, crossing 15 ps) | **miss**: `clk` skew 137.3 ps at SS and 83.1 ps at FF; insertion (277.5 ps at most) and the crossing registers' match (0.7 ps) pass |

The block is one flat level, so flat timing across a hierarchy does not
apply. The constraints set no slew limit on clock paths, so no clock-pin
slew check is made beyond signoff's own (worst clock slew 38 ps).

Status
------

Closed: the specification and interface, the protocol models, the full-size
RTL (frozen), the reference model and the twelve-run testbench (bench,
coverage and mutant checks of `signoff` pass in CI), the four-state check,
scan stitching and the scan shift simulation, and the flow from RTL to GDS,
with an ECO stage, in `make final`.

Open: the two items in signoff/pending and the clock skew miss of the
project's clock report (above), and these known weaknesses:

- The walker's bound can be exceeded after an arc retry at the taken frame
  (Tuamotu-CT design review, F2); the bench case for F1 is not shown to
  reach its window.
- Mutant survivors: three mutants survive the bench without failing it
  (signoff's mutant check passes, 96.7% of all and 90% of control mutants in
  the CI run of commit `26b2c04`): an AXI request bit in the AXI reset branch
  (rtl/ct_axil.sv line 98), the walker's idle condition during the memory
  clear (rtl/ct_walker.sv line 70) and bit 5 of the walker's start set after
  reset (rtl/ct_walker.sv line 114). The first two give a trace identical at
  every port in every run; the start set is not fixed by the interface, so
  no port check can see it.
- The walker's start set after a core reset is not fixed by the interface,
  and some bench cases assume it.
- The flow times the functional mode only, so shift-mode hold on the scan
  inputs gets no repair of its own (signoff found none missing on route_2).
- The pending macros are clocked 20 ps or more ahead of the registers to
  help their read paths, which costs their input paths the same; after
  global routing a chip-enable path missed by 92.8 ps because of it before
  the ECO.
- `make signoff` has not been run from a clean checkout: the signoff run
  and `make signoff-own` ran on the build of route_2, whose placement was
  made by the same scripts in a scratch build folder and copied in.
- The final revision (admission limits) is not started.

Using it
--------

Tools on the machine: `signoff` (the sign-off command, needed), Yosys with
read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and
OpenROAD-flow-scripts' ASAP7 platform (read in place). `make model` also needs
Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, which `.ci/run` calls: signoff's lock, design, bench, coverage and mutant checks, the four-state check and its bad case, synthesis and the flow through global placement, the floorplan check and its nine bad cases, the flow's stop on bad constraints, and `signoff --early` |
| `make place` | synthesis, floorplan, power grid, global and detailed placement (4 threads) |
| `make final` | clock tree, global and detailed routing (12 threads), ECO, fill, final database, netlist, DEF and GDS |
| `make signoff` | from a clean checkout: everything up to GDS, then the whole `signoff` run and the project's own checks; outside CI (`SIGNOFF_ARGS=--record` records runs/signoff.csv) |
| `make check-floorplan` | utilization, outline, macros, keep-outs, pin sides, reserved M7 tracks and scan chains on the placed database |
| `make final-picture` | the layout picture of the final database |
| `make model` | both Murphi models (outside CI) |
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
