Clock-gated layouts with macros on near feeds (gating_4)
========================================================

Both revisions of the clock-gated RTL (``18ca7a3``; the final revision with
eco/final/rtl.patch), rebuilt from their placements with the tree stage of
``1fa409d``: the macros hung on the register tree after the leaf split and
moves, each on the feed net with the pin nearest its clock pin; the SRAM
move guard without the useful-skew registers; and gates split by clock-pin
slew. The base's placement is gating_1's (same DEF, byte for byte, as
release_4's clean build), and the final revision's is that of the growth
factor 1.13 (``15bb12b``), which release_4 also reproduced. The flow ran in
the development build at its pinned thread counts (4 for placement and the
tree, 12 and 8 for routing).

Tree stage
----------

A first trial with the new macro feeds alone ran on both placements. The
base's trim target fell from 362.5 to 343.7 ps at SS and its trim from 973
to 701 buffers, and the final revision's target from 408.1 ps (release_4) to
382.4 ps. With the lower target the trim no longer reached the leaves of
nine of the base's ``ICGx5`` copies with 25 to 32 registers, and eight of
them drove their clock pins at up to 80.8 ps of slew at SS (256 pins over
60 ps), where the trim buffers behind them had kept them under 51 ps. The
gate split by slew (``GATE_SPLIT_SLEW`` 55 ps at SS, measured before the
trim) then cut 109 of the base's gates and 99 of the final revision's, most
of them drain-group and insert-queue copies of 16 registers (``ICGx3``)
that read 60 to 82 ps before the trim.

.. list-table::
   :header-rows: 1

   * - Tree stage, estimated wires
     - base, release_4
     - base, gating_4
     - final revision, release_4
     - final revision, gating_4
   * - Trim target (latest leaf at SS)
     - 362.5 ps
     - 348.1 ps
     - 408.1 ps
     - 382.4 ps
   * - Trim buffers (in front of gates)
     - 973 (47)
     - 877 (24)
     - 1,519 (154)
     - 1,198 (92)
   * - Clock gates after cloning and splits
     - 271
     - 380
     - 361
     - 460
   * - ``clk`` registers at SS, min to max (skew)
     - not read
     - 336.8 to 369.0 ps (32.2)
     - 395.2 to 423.2 ps (27.9)
     - 367.5 to 398.0 ps (30.4)
   * - ``axi_clk`` registers at SS, min to max
     - not read
     - 340.5 to 362.8 ps
     - 390.5 to 421.2 ps
     - 366.0 to 396.7 ps
   * - Crossing, SS
     - not read
     - -0.2 ps
     - 10.9 ps
     - 7.2 ps
   * - Register clock pins over 60 ps at SS
     - 0 (50.4 ps at most)
     - 0
     - not read
     - 0
   * - Setup at SS, hold at FF
     - +14.7, +10.1 ps
     - +8.7, +10.0 ps
     - -11.2, +9.9 ps
     - +2.0, +10.0 ps
   * - Hold buffers added
     - 729
     - 755
     - 898
     - 892
   * - Standard cells
     - 45,012
     - 45,436
     - 57,405
     - 57,208

The clock figures are the project's clock report read on the stage's
database with estimated wires. In release_3 the final revision's routed
clock report read 17.5 ps (``clk``) and 31.0 ps (``axi_clk``) less insertion
than the same report on its tree stage's database, so the final revision's
398.0 ps leaves more room than it shows. Gate clock pins (not register
pins) still read up to 70.1 ps at SS where a leaf buffer drives 14 gates
after the splits.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Global route
     - base
     - final revision
   * - Setup at SS
     - +5.8 ps
     - -11.6 ps (4 endpoints)
   * - Hold at FF
     - +10.0 ps
     - +6.1 ps
   * - Gate enables, setup at SS / hold at FF
     - +9.7 / +83.6 ps
     - +15.9 / +91.1 ps
   * - Overflow
     - 0
     - 0
   * - Standard cells, area
     - 45,509, 5,642.3 um2
     - 57,336, 7,042.8 um2

The final revision's worst setup path runs from ``core.groups.fall_group[14]``
to ``core.groups.any_over``, with the launch clocked 445.3 ps (late derate)
and the capture 378.4 ps (early derate) after the edge. It is not the
drain-group select (+5.2 ps).

Base, routed and signed off
---------------------------

Detailed route (1,894 s at 12 threads) read setup -24.4 ps at SS before the
ECO (55 endpoints, the drain-group select), -23.8 ps after the slew stage,
and +16.4 ps after the threshold-voltage ECO's swaps (737 to 1,984 SLVT
cells, 4.9% of the final netlist). The finish stage's own report read hold
-2.0 ps at FF (``drain_backend[1]`` into ``core.drain.event_backend[1]``);
signoff's extraction reads that path at +9.4 ps at SS and the worst hold at
FF at +5.4 ps.

``make signoff-level`` ran the whole signoff run, the project's own checks,
the views and the clock-gating table on this database
(build/signoff/full). signoff passed 28 checks and failed two: rebuilt,
since the committed Liberty views are still release 1.2's, and record, since
power, synthesized cells, timed endpoints and wire length moved by more than
2% from release 1.2's recorded figures. Every check that judges the layout
passed. The project's own checks all passed, and each bad case failed.

.. list-table::
   :header-rows: 1

   * - Base
     - release_3 (release 1.2)
     - gating_4
   * - Power at TT on the workload (signoff)
     - 102.16 mW
     - 96.80 mW
   * - Sequential, clock network, combinational
     - 5.76, 4.18, 6.94 mW
     - 1.78, 3.35, 6.41 mW
   * - Macros (52.0 mW fixed by the limits), leakage
     - 85.28, 1.52 mW
     - 85.26, 1.51 mW
   * - Idle power, clocks running (``make idle-power``)
     - 42.75 mW
     - 36.91 mW
   * - Idle: sequential, combinational, clock, macros
     - 5.48, -, 4.18, 32.82 mW
     - 0.94, 0.23, 2.91, 32.82 mW
   * - Registers behind a gate (final netlist)
     - 456 of 4,598
     - 3,851 of 4,598 (83.8%), 380 gates
   * - Setup at SS, hold at FF (signoff)
     - +15.7, +6.4 ps
     - +16.4, +5.4 ps
   * - Clock-gating checks, worst enable setup at SS and hold at FF
     - +213.1, +128.2 ps (3 gates)
     - +49.3 ps (``core.drain.event_gate``), +88.6 ps
   * - Clock report at SS: skew, insertion, crossing
     - 48.8, 349.4, 4.0 ps
     - 43.9, 345.6, -9.7 ps
   * - Clock-pin slew at TT (signoff)
     - 42.2 ps
     - 41.0 ps, 0 of 4,598 pins over 60
   * - Standard cells (signoff's count), area
     - 41,258, 5,515.7 um2
     - 40,206, 5,488.1 um2
   * - Hold cells in the final netlist (HB4xp67, HB1xp67)
     - 543
     - 777 (755 from the tree stage)
   * - Wire length
     - 408.0 mm
     - 426.3 mm
   * - SLVT share
     - 6.65%
     - 4.93%
   * - Static IR drop
     - 1.28%
     - 1.27%

Power by register group at TT on the workload (scripts/power_groups.py on
signoff's power folder; the leaf column is each flop's share of the clock
cell that drives it):

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - release_3 mW (leaf)
     - gating_4 mW (leaf)
   * - Counters
     - 352
     - 0.470 (0.181)
     - 0.023 (0.009)
   * - Miss and return input registers
     - 256
     - 0.374 (0.127)
     - 0.130 (0.030)
   * - S1, S4, S5
     - 474
     - 0.811 (0.257)
     - 0.526 (0.165)
   * - Drain bits and event register
     - 1,034
     - 1.388 (0.542)
     - 0.005 (0.002)
   * - Insert queue slots and head
     - 1,024
     - 1.419 (0.534)
     - 0.099 (0.041)
   * - Decision queue slots and head
     - 256
     - 0.345 (0.147)
     - 0.027 (0.011)
   * - Key, arc staging, settings (gated in both)
     - 456
     - 0.005 (0.001)
     - 0.005 (0.001)
   * - Left on muxes or loaded at every edge (pointers, register answer,
       walker, pipeline control, AXI4-Lite slave, the rest)
     - 746
     - 0.950 (0.406)
     - 0.965 (0.513)
   * - All flops
     - 4,598
     - 5.764 (2.196)
     - 1.779 (0.772)

In the clock network the tree above the leaves takes 2.03 mW (1.79 in
release_3), the 101 buffers that drive free leaves 0.71 mW (2.38 mW for 284),
the 380 gates 0.31 mW and the 645 cells behind them 0.31 mW.

.. image:: images/gating_4_units.png
   :width: 600

The base's final layout by unit (``make units-picture``).

Final revision, routed; not signed off
--------------------------------------

Detailed route (3,289 s at 8 threads) read setup -38.7 ps at SS before the
ECO (59 endpoints, the drain-group select into ``core.liveness.group_bits``),
against release 1.2's -42.0 ps at the same point, and -38.3 ps after the
slew stage (1,745 s). The threshold-voltage ECO then swapped 1,083 cells to
SLVT (release 1.2: 1,771) and met setup at +6.0 ps, with 9.2% SLVT cells.
Signoff (``make final-signoff-level``, build/signoff/final) passed 26 checks,
among them slack (setup +6.0 ps at SS from ``core.groups.fall_group[9]`` to
``core.groups.any_over``, hold +5.7 ps at FF), clocks (clock-pin slew 39.0
ps at TT, none of 5,369 pins over 60), frozen, power, drc, lvs and
electrical. It failed five:

- equiv, rtl and gatesim: ``regs.answer_rdata[4]`` does not load what the
  synthesized netlist and the RTL load, and the gate-level bench reads
  LIMIT14 as ``0x3e0`` against ``0x3f0`` (bit 4). The final netlist's cone of
  that register reads ``regs.cfg_limit[143]`` where the synthesized one reads
  ``regs.cfg_limit[144]``. Comparing every non-clock, non-scan input of every
  cell between the placed database and the tree stage's database (through
  buffers) gives one such change: the input of ``load_slew13658``, a buffer
  that placement's repair put on ``regs.cfg_limit[144]``'s output, was moved
  to ``regs.cfg_limit[143]``'s output in the tree stage. The other nine
  changed cells are gate clones of repair with the same function. The base's
  tree stage, with the same script, passed all three checks.

  The tree stage was then run again on the same placement with a probe of
  that pin after every top-level step: the input moved in the scan chains'
  restitch by clock leaf. ``load_slew13658`` drove both the logic input and
  the wire to ``scan_out[0]``, and the restitch walks back from each
  ``scan_out`` port through buffers and took that shared buffer's input as
  the chain's tail, which it then tied to the new last flop of the chain. The
  final revision's ``scan_out[3]`` had a shared buffer too
  (``load_slew13665``, four loads); the base's eight chains have none, which
  is why the base was not hit. The restitch now stops its walk below a
  buffer that drives more than one load (flow/scan_order.tcl). With the
  fix (``eec7667``) the base's tree stage wrote the same database, byte for
  byte, so the base's layout above stands. The final revision's tree stage
  ran again (1,782 s): between its placed database and the new tree stage's,
  no cell's non-clock, non-scan inputs change except through repair's gate
  clones, and its stage report equals this run's but for one SLVT cell
  (4,031 against 4,032). It has not yet been routed or signed off again.
- rebuilt and record, as on the base: the committed views and recorded
  figures are release 1.2's.

The final revision's own checks ran in part: the scan shift simulation and
the four-state run passed, each with its bad case failing; the idle power run
passed (37.93 mW), but its bad case stopped the checks after it, because
the bench failed on KEY1 and KEY2 where the bad case's check looked for
KEY0 only (the key gate's copies divide the words differently in this
revision). The check now accepts a failure of any key word. The rest of the
own checks were then run one by one on the same database: the idle power and
its bad cases (which now fail as they should), the gated-register count, the
SLVT check (10.09% of 52,032 cells), the comparison with the base's final
database (``PASS frozen``, each of its nine faults failing) and the clock
report (within its limits: ``clk`` 341.5 to 392.1 ps at SS, skew 50.6 ps,
insertion 392.1 ps; ``axi_clk`` up to 382.1 ps; crossing 2.5 ps; the
useful-skew registers 64.9 and 69.5 ps after the mean). The floorplan check
on the final database was not run; the clock-gating table ran after the
signoff run.

.. list-table::
   :header-rows: 1

   * - Final revision
     - release_3 (release 1.2)
     - gating_4
   * - Power at TT on the workload (signoff)
     - 104.09 mW
     - 97.87 mW
   * - Sequential, clock network, combinational
     - 6.87, 4.97, 6.93 mW
     - 1.84, 4.16, 6.57 mW
   * - Macros, leakage
     - 85.32, 1.58 mW
     - 85.31, 1.57 mW
   * - Idle power, clocks running
     - 44.78 mW
     - 37.93 mW (sequential 1.03, combinational 0.34, clock 3.74, macros 32.82)
   * - Registers behind a gate (final netlist)
     - 456 of 5,369
     - 4,555 of 5,369 (84.8%), 460 gates
   * - Setup before the ECO, routed, at SS
     - -42.0 ps
     - -38.7 ps
   * - SLVT swaps of the ECO, SLVT share
     - 1,771, 10.23%
     - 1,083, 9.2% (stage report)
   * - Setup at SS, hold at FF (signoff)
     - +0.5, +5.8 ps
     - +6.0, +5.7 ps
   * - Clock-gating checks, worst enable setup at SS and hold at FF
     - not read
     - +20.4 ps (``regs.g_counter[4].counter_gate``), +94.9 ps
   * - Clock-pin slew at TT (signoff)
     - 34.7 ps
     - 39.0 ps
   * - Clock report at SS: skew, insertion, crossing
     - 35.5, 368.8, -7.4 ps
     - 50.6, 392.1, 2.5 ps
   * - Hold cells in the final netlist
     - 1,021
     - 943
   * - Standard cells (signoff's count), area
     - 52,941, 6,892.3 um2
     - 52,032, 6,888.6 um2
   * - Wire length
     - 475.0 mm
     - 489.9 mm
   * - Static IR drop
     - 1.28%
     - 1.25%
