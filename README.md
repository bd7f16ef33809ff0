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

![Placement at RTL commit 912df91](runs/images/placement_2.png)

The picture is the placed design of run placement_2 (pending table in the
north-east, ring in the south-west, 144.7 x 202.6 um).

Targets and results
-------------------

Figures come from the runs named, on the commit given. A dash means that the
figure has not been measured yet.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained rate, both inputs always valid | 2.0 clocks per descriptor | 2.0 | bench `+test=workload`, `bf6c448` |
| Rate during a drain sweep | 3.0 clocks per descriptor | 3.0 | bench `+test=sweep`, `bf6c448` |
| Miss-to-decision latency | 8 cycles | 5 | bench `+test=workload`, `bf6c448` |
| Setup at SS, core clock 943 ps | 0 ps | +6.1 ps placed with ideal clocks; -27.9 ps after the tree and global route | placement_2 and route_1, `912df91` |
| Hold at FF | 0 ps | -9.4 ps after global route | route_1, `912df91` |
| Utilization (target at RTL freeze) | 51% | 50.6% placed | placement_2, `912df91` |
| Outline | 1.4 tall to 1 wide | 144.72 x 202.608 um (1.400) | placement_2, `912df91` |
| Cells | about 46,000 placed | 45,052 placed, 39,990 synthesized | placement_2, `912df91` |
| SLVT share | at most 25% | 2.8% | placement_2, `912df91` |
| Static IR drop | 3% per rail | - | not run |
| Routing overflow | 0 | 0 after global route | route_1, `912df91` |
| Sign-off (`signoff run`) | SIGNOFF PASS | - | not run: no routed database of the current RTL |

Status
------

Closed: the specification and interface, the protocol models, the full-size
RTL, the reference model and the twelve-run testbench (bench, coverage and
mutant checks of `signoff` pass), the four-state check, the scan shift
simulation on the placed netlist, and the flow through detailed placement on
the designed floorplan.

Open: detailed routing, fill, GDS, the ECO stage and the whole sign-off run.
The clock tree and global routing ran once (route_1) on RTL commit `912df91`
and miss setup by 27.9 ps on the path from the pending-table macros into the
drain-group register; the RTL has changed since (walker fix, `bf6c448`). The
final revision (admission limits) is not started. The base revision is not
signed off, and the RTL is not frozen.

Mutant survivors: three mutants survive the bench without failing it. An AXI
request bit in the AXI reset branch and the walker's idle condition during the
memory clear give a trace identical at every port in every run. The walker's
start set after a core reset is not fixed by the interface, so no port check
can see it. All three are within the check's bars.

Using it
--------

Tools on the machine: `signoff` (the sign-off command, needed), Yosys with
read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and
OpenROAD-flow-scripts' ASAP7 platform (read in place). `make model` also needs
Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, which `.ci/run` calls: signoff's lock, design, bench, coverage and mutant checks, the four-state check and its bad case, synthesis and the flow through global placement, the floorplan check and its nine bad cases, the flow's stop on bad constraints, and `signoff --early` |
| `make place` | synthesis, floorplan, power grid, global and detailed placement |
| `make final` | clock tree, global and detailed routing, ECO, fill, final database, netlist, DEF and GDS (not yet run to the end) |
| `make signoff` | the whole `signoff` run on the final database and the project's own checks on it (not yet run) |
| `make check-floorplan` | utilization, outline, macros, keep-outs, pin sides, reserved M7 tracks and scan chains on the placed database |
| `make model` | both Murphi models (outside CI) |
| `make xstate` | the four-state Icarus run after each reset |
| `scripts/scan_shift.sh` | the scan shift simulation through all eight chains |

The test command is `make ci`. Stages rerun when the content of their inputs
changes. Everything is built under `build/`.

Documents
---------

doc/spec.rst is the specification, doc/interface.rst the ports and registers,
doc/integration.rst the notes for chip integration, doc/design_review.rst the
review table, and doc/final_revision.rst the admission limits of the final
revision. runs/index.rst lists the runs.

The block is one flat level, so flat timing across a hierarchy does not apply.
