Sign-off of route_2
===================

``signoff run signoff/tuamotu_ct.toml -j 12 --record`` ran whole on the final
database, netlist and GDS of route_2 (RTL commit ``bf6c448``, layout from the
flow at commit ``8e6ef38``), in the functional and shift modes at the slow,
typical and fast corners, in 877 s. It wrote runs/signoff.csv. Its verdict::

    SIGNOFF FAIL tuamotu_ct (not signed off): 26 passed; failed: slack, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Both failures are now rows of signoff/pending. The same command run again
with them listed (run signoff_1b, 887 s, without --record) ended::

    SIGNOFF OPEN tuamotu_ct (not signed off): 27 passed; open: slack, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults

with the same figures, the record check now passing against runs/signoff.csv.

Checks
------

Passed: lock, placement, size, structure, design, grid, crossings, equiv,
parasitics, corners, macros, lvs, coverage, routing, bench, power, gatesim,
rtl, ir, drc, exceptions, constrained, clocks, sdc, mutants, goals. Not
applicable, with signoff's reason: frozen (nothing is frozen), antenna (the
kit has no antenna rules), rebuilt (no committed view), levels (no hardened
block), faults (no project fault listed), record (first recording).

Failed, from the run's report::

    FAIL  slack
        fail setup/func/SS: -0.029996 ns (at least 0), core.s1_hash[0]$_DFFE_PP_/QN to
             core.liveness.group_bits[120]$_DFF_P_/D; 53 of 10617 endpoints miss, by 0.6011 ns in all
    FAIL  electrical
        fail slew/func/SS: 6 pins over; worst _53261_/A2 0.324 ns (at most 0.32)
        fail slew/func/TT: 13 pins over; worst _53261_/A2 0.3385 ns (at most 0.32)
        fail slew/func/FF: 33 pins over; worst _53261_/A2 0.3699 ns (at most 0.32)
        (and the same three in the shift mode)

The worst setup path is the one the flow reported (-30.0 ps there too): the
launching register is clocked at 362.3 ps and the capturing one at 294.2 ps,
so 68 ps of the 943 ps cycle go to the register tree's skew. Hold is met in
both modes at every corner (worst +3.9 ps), the shift mode's scan paths
included.

Figures
-------

From the report (runs/signoff.csv holds the recorded ones)::

    setup_slack_ns      -0.029996        hold_slack_ns        0.003914
    power_mw            103.35           macro_power_mw       85.28  (the limits' macro figures)
    ir_drop_pct         1.29  (limit 3)   ir_drop_mv           9.03
    drc_violations      0                 drc_stock_markers    22545  (rules that stock blocks break, not judged)
    placed_cells        43246             cell_area_um2        5663.85  (no fill, decap or tap)
    die                 144.72 x 202.608 um   utilisation_pct  72.65  (cells, taps and macros over the core)
    wire_length_um      427453            vias                 496866
    clock_latency_ns    0.327             clock_skew_ns        0.105   (signoff's measure)
    lines and branches  99.6% and 99.6%   mutants              96.7% of all, 90% of control

The DRC deck ran on 63 of the die's 315 windows, as signoff draws them. LVS
has no deck on ASAP7: signoff traced the GDS's metal and vias to the cells'
pins. The SRAM macros are black boxes in both.

The project's own checks
------------------------

``make signoff-own`` ran on the same build. Its first run stopped at the
floorplan check, whose wire walk the routed database did not support; the
check was changed to read the wires from the DEF (commit ``9e50004``), and
the whole target was run again (697 s); it ended in error only on the clock
report's skew miss below, and every bad case failed as it should. Results:

* Scan shift simulation of the final netlist: ``SCAN SHIFT PASS: 8 chains,
  2580 shift cycles``; its bad case (chain 3 broken) fails on chain 3.
* Four-state Icarus run after each reset: ``XSTATE PASS: no unknown control
  output after reset`` (1,529 edges); its bad case fails with 9,038 unknown
  control outputs.
* SLVT share of the final netlist: 2.73% of 43,246 cells (limit 25%); its bad
  case fails.
* Floorplan check on the final database: passes (utilization of the outline
  51.05%; placed cells 53.93% of the free core, 48,555 cells with taps and
  5,818.7 um2, fill left out of the count and the figure not judged
  after placement; die 144.720 x 202.608 um, ratio 1.4000, pins on their sides,
  signals on M2 to M7, no signal or supply shape on the 754 reserved M7
  tracks, 8 chains); each of its ten bad cases fails with its own miss.
* Clock report on the final database (limits: skew 60 ps, insertion 400 ps,
  crossing 15 ps)::

      clock    corner registers       min      mean       max       skew  crossing
      clk      slow       4444     140.2     205.6     277.5      137.3     234.0
      clk      fast       4444      81.3     122.1     164.3       83.1     138.5
      axi_clk  slow        165     215.7     228.8     243.1       27.3     234.6
      axi_clk  fast        165     126.9     134.5     142.8       16.0     138.0
      crossing registers at slow  clk - axi_clk    -0.7 ps (848 and 52 registers)
      MISS skew: clk at slow: 137.3 ps over 60
      MISS skew: clk at fast: 83.1 ps over 60

  Insertion and the crossing registers' match are within their limits; the
  skew of clk is not. Its bad case (a 1 ps limit) fails as it should.

The constraints set no slew limit on clock paths, so no clock-pin slew is
measured by the project; signoff's clocks check passed with a worst clock
slew of 38 ps.
