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

Release 1.2's signed-off base (runs route_10 and release_3, one layout), 144.72 x 202.608 um, registers by unit.
The final revision keeps this die, its pins and its power grid (runs/images/release_3_final_units.png).

Targets and results
-------------------

Release 1.2 is commit `6005b10` (tag `release-1.2`). Every figure below comes
from its run release_3, a `make release` of both revisions from a clean
checkout, in which both levels are signed off.

| Target | Limit | Base | Final revision |
|---|---|---|---|
| Sustained rate, both inputs always valid | 2.0 clocks per descriptor | 2.0 | 2.0 |
| Rate during a drain sweep | 3.0 clocks per descriptor | 3.0 | 3.0 |
| Miss-to-decision latency | 8 cycles | 5 | 5 |
| Setup at SS, core clock 943 ps, sign-off (estimate) | 0 ps | +15.7 ps | +0.5 ps |
| Hold at sign-off, every corner and both modes (estimate) | 0 ps | +6.4 ps (FF) | +5.8 ps (FF) |
| Clock skew over the `clk` registers, SS | 60 ps | 48.8 ps | 35.5 ps |
| Clock insertion, at most | 400 ps | 349.4 ps | 368.8 ps |
| Crossing registers `clk` to `axi_clk`, SS | 15 ps | 4.0 ps | -7.4 ps |
| Clock-pin slew at TT | 60 ps | 42.2 ps | 34.7 ps |
| Utilization by the netlist (placed) | 51% base, 62% planned final | 50.9% (52.6%) | 62.2% (65.3%) |
| Outline | 1.4 tall to 1 wide | 144.72 x 202.608 um, 29,321 um2 | equal to the base, 565 pins |
| Cells without taps and fill | about 46,000, final 54,000 | 41,258 (39,841 synthesized) | 52,941 (49,126 synthesized) |
| Hold cells | 1,000 and 1,500 | 543 | 1,022 |
| SLVT share | at most 25% | 6.65% | 10.23% |
| Routing | no overflow, no DRC | 0 overflow, 0 DRC | 0 overflow, 0 DRC |
| Static IR drop | 3% per rail | 1.28% | 1.28% |
| Power at TT, bench workload, macros included | - | 102.16 mW | 104.09 mW |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks, 30 with `--release` | **SIGNOFF PASS**, 30 checks, 31 with `--release` |

The setup and hold figures are estimates that rest on the SRAM macros'
typical view. Each is the worst slack over every path of the block, the
paths that start or end at a macro included, and the tightest stage, S3,
begins at the macro outputs (the specification's sections S3 and Group check
in S3). The macros have one typical view (0.7 V, 25 C, a
clock-to-output of 218 ps at every slew and load), which the constraints time
at every corner with a 10% derate, while the clock-to-output of the kit's LVT
flops is 1.35 to 1.53 times longer at SS than at TT. The clock figures leave
the macros out.

The final revision's synthesized area alone is 55.0% of the free core, the
share that the outline was sized to leave for it. The flow's factor of 1.13
for placement growth takes that to the 62% that its floorplan check plans.
Earlier releases and their figures are in Tuamotu-CT releases.

Status
------

Closed: the specification and interface, the three protocol models, the
full-size RTL (frozen at `b5fecb7`), the reference model and the twelve-run
testbench, the four-state check of both revisions, scan, the clock tree's skew
and crossing, and the flow from RTL to GDS with routed slew and hold repaired
at their causes. Both levels are signed off with `--record` and with
`--release` from one `make release` in a clean checkout (release_3), and their
hand-off views are committed and equal to that build. The final revision's
lock, design and bench checks run in `make ci`, and the project compares its
final database with the base's (die, core, rows, every pin and the supply
shapes), failing on each of nine faults. Every target of the hold-repair work
is met in release_3: 543 and 1,022 hold cells (targets 1,000 and 1,500),
52,941 cells on the final revision (target 54,000) and no global-route
overflow on either level, so the flow accepts none. `make ci` from a clean
clone passed at `6005b10` (12 passed, 0 failed), and at the tags
`release-1.1` and `release-1.0` (10 passed, 0 failed each).

The block is one flat level, so flat timing across a hierarchy does not apply.
The four-state run of the final revision simulates its patched RTL after Yosys
elaboration (read_slang, proc, no optimisation) in Icarus, because Icarus does
not compile the RTL as written. A difference between Yosys's and a
simulator's reading of the SystemVerilog would therefore not be seen.

Open items (release_3 unless named), with signoff/pending empty and no 'tool:' row:

- The final revision's tree stage did not repeat exactly in release_3 (one buffer mirrored). The cause is in OpenROAD's `optimize_mirroring` (run record tree_repeat_1). The flow no longer calls it, and the gated final revision's tree stage then wrote the same bytes twice.
- Hold between clock leaves (about 335 endpoints a level) and the final revision's ring write data is left to buffers.
- The final revision's setup margin at SS is 0.5 ps (estimate).
- The routed hold repair's second detailed route costs 30 to 40 minutes on each level.
- Two mutants survive on both revisions (rtl/ct_axil.sv line 98, rtl/ct_walker.sv line 70), not proved equivalent.
- F1's bench case meets the walker in one of its 21 trials, so a change of the walker's speed could lose it.
- The routed slew stage's stop on a load still over its limit has not been seen to fail on a bad input.

Work after release 1.2
----------------------

The head of main is not a release. Its RTL gates the clocks of the held
registers (the specification's section Scan and clock gating) and is frozen
again at `18ca7a3`, for that job; eco/final/rtl.patch applies to it without
fuzz. The locked bench, coverage (99.6% of lines and branches) and the
four-state run pass on both revisions, and mutants are caught at 27 of 30
and 18 of 20 (the survivors are listed in the design review's section Clock
gating). `make ci` from a clean clone passed at `3dfb7ff` (12 passed, 0
failed), and at the tags `release-1.2` (12 passed) and `release-1.1` (10
passed) on this machine during this work.

The latest layouts (run gating_4, flow of `1fa409d`, development build):

| Figure | Target | Base | Final revision |
|---|---|---|---|
| Flops behind a clock gate, final netlist | at least 75% | 3,851 of 4,598 (83.8%), 380 gates | 4,555 of 5,369 (84.8%), 460 gates |
| Power at TT, bench workload (signoff) | 98.2 and 100.1 mW | 96.80 mW (102.16) | 97.87 mW (104.09) |
| Idle power, clocks running (reported) | - | 36.91 mW (42.75) | 37.93 mW (44.78) |
| Hold cells | 1,000 and 1,500 | 777 (543) | 943 (1,021) |
| Setup at SS / hold at FF, signoff (estimate) | 0 ps | +16.4 / +5.4 ps | +6.0 / +5.7 ps |
| Clock skew / insertion / crossing, SS | 60 / 400 / 15 ps | 43.9 / 345.6 / -9.7 ps | 50.6 / 392.1 / 2.5 ps |
| Clock-pin slew at TT | 60 ps | 41.0 ps | 39.0 ps |
| Global-route overflow | 0 | 0 | 0 |
| Cells (signoff's count), area | - | 40,206, 5,488.1 um2 (41,258) | 52,032, 6,888.6 um2 (52,941) |
| signoff | SIGNOFF PASS | FAIL: rebuilt, record only | FAIL: equiv, rtl, gatesim, rebuilt, record |

Figures in brackets are release 1.2's (release_3). Setup and hold are
estimates, for the reason given under Targets and results. The base passes every
check that judges its layout; rebuilt and record fail because the committed
views and recorded figures are release 1.2's (the base's Liberty views are
now renewed from gating_4). The final revision is not signed off: the scan
restitch of its tree stage took a buffer that also fed logic as a chain's
tail and moved that buffer's input from `regs.cfg_limit[144]` to
`regs.cfg_limit[143]`, so `regs.answer_rdata[4]` loads the wrong bit and the
gate-level bench reads LIMIT14 wrong (run record gating_4). The restitch is
fixed at `eec7667`: the base's tree stage then wrote the same database, and
the final revision's tree stage moved no data input. The final revision has
not yet been routed and signed off with the fix. Release 1.3 has not been made, and the table under
Targets and results is still release 1.2's.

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
| `make idle-power`, `make final-idle-power` | power at TT with the clocks running and no traffic for 10 us (tests/cases/idle_tb.sv, simulated on the routed netlist, flow/idle_power.tcl), with its bad cases; part of each level's own checks in `make signoff` |
| `make load-share` | the share of the bench's cycles in which each clock gate opens, or each held register loads, on both revisions' RTL, with its bad case |
| `python3 scripts/gated_count.py NETLIST` | the registers behind a clock gate, counted on a netlist (at least 75%), part of each level's own checks |
| `make gate-checks` | the setup and hold slack at every clock gate's enable in each mode and corner, read from the level's signoff run (scripts/gate_checks.py), with its bad case; part of `make signoff-level` |
| `python3 scripts/power_groups.py FOLDER` | signoff's power report of a level split by group: sequential by register group, combinational, clock network by branch, macros |

The test command is `make ci`. Stages rerun when the content of their inputs
changes. Everything is built under `build/`.

Documents
---------

doc/spec.rst is the specification, doc/interface.rst the ports and registers,
doc/integration.rst the notes for chip integration, doc/design_review.rst the
review table, doc/final_revision.rst the admission limits of the final
revision, and doc/releases.rst the releases with their runs, figures and open
items. runs/index.rst lists the runs.
