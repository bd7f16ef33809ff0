Release 1.2: both levels from a clean checkout (release_3)
=========================================================

This is the run of release 1.2: ``make release`` in a fresh clone of
commit ``7854247`` with an empty build folder, started at 16:26 and ended
at 20:36 (4 h 10 min). It built both levels from synthesis to their final
databases side by side (4 threads for placement, 12 and 8 for detailed
routing), ran on each the whole ``signoff run`` with ``--record``, the
project's own checks and the hand-off views, and then ``signoff run
--release`` on the same databases, each run in a folder of its own
(build/signoff/full and build/signoff/release for the base,
build/signoff/final and build/signoff/final_release for the final
revision). The base's two runs followed its final database (18:32) while
the final revision's layout was still being built; the final revision's
followed its final database (19:58).

At 18:28, before either level's sign-off had started, the clone was
brought forward by fast-forward to ``40eee1a``, which added the run records
of final_route_8 and final_signoff_3 and the final revision's Liberty views
renewed from final_route_8. No input of a flow stage changed (the stamps
of every stage stayed as they were), and the make went on. The recorded
runs changed only runs/signoff.csv in the clone: the base's and the final
revision's cell area, wire length, power, setup and hold slack.

.. code-block:: text

   level              --record                                  --release
   tuamotu_ct         SIGNOFF PASS, 29 passed                   SIGNOFF PASS, 30 passed
   tuamotu_ct_final   SIGNOFF PASS, 30 passed                   SIGNOFF PASS, 31 passed

Repeats of the development runs
-------------------------------

The base's placed database is the same bytes as release_2's, and every
later database of the base, to the final one, the same bytes as route_10's.
The final revision's placed database is the same bytes as release_2's. Its
tree database is not the same bytes as final_route_8's, whose stamps are
the same: one useful-skew buffer, ``skew_8_214758`` (BUFx4_ASAP7_75t_L),
stands at the same place unmirrored (N) here and mirrored (FN) in
final_route_8; every other line of the two databases' DEF is the same.
From there on the final revision's databases differ in bytes, while the
summary and path reports of every stage from the tree to finish are the
same, and so are the hand-off views (LEF, pin order and the three Liberty
views are the same bytes as those committed from final_route_8) and every
figure that final_signoff_3 wrote, but for the RTL simulation's run time.
So the tree stage of the final revision does not repeat exactly at its
pinned thread count. Its cause has not been found; the base's tree stage,
which inserts no useful-skew buffers, repeated exactly.

Base (tuamotu_ct)
-----------------

Every database of the base, from placement to the final one, is the same
bytes as route_10's, whose placement was release_2's: the clean run
repeats the development run at the pinned thread counts. Stage times, with
the final revision's layout beside it: synthesis 215 s, global placement
491 s, placement 253 s, tree 1,108 s, global route 749 s, detailed route
2,489 s, slew stage 1,989 s (its routed hold repair and the detailed route
of the changed nets), ECO 175 s, finish 95 s, views 167 s.

Its sign-off with ``--record`` ended::

    SIGNOFF PASS tuamotu_ct: 29 passed; not applicable: frozen, antenna, levels, faults, record
    figures: ... cell_area_um2=5515.7 wire_length_um=4.0799e+05 power_mw=102.16 period_ns=0.943 setup_slack_ns=0.015703 hold_slack_ns=0.006445 timed_endpoints=21658 ...

and wrote the base's new figures into runs/signoff.csv (cell area,
wire length, power, setup and hold slack). Mutants 29 of 30 and control 19
of 20, with the same two survivors as release 1.1 (rtl/ct_axil.sv:98 and
rtl/ct_walker.sv:70), bench 16 of 16, rebuilt 5 of 5 against the Liberty
views renewed from route_10.

Its release run ended::

    PASS  rebuilt      5 of 5 items passed
    PASS  slack        36 of 36 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS tuamotu_ct: 30 passed; not applicable: frozen, antenna, levels, faults

Its own checks passed, and each bad case failed as it must:

- scan shift through the eight chains stitched by leaf (``SCAN SHIFT
  PASS: 8 chains, 2580 shift cycles``; the broken chain 3 failed);
- the four-state run (``XSTATE PASS``; the bad reset failed with 9,038
  unknown outputs);
- SLVT share 6.65% of 41,258 cells (the SLVT-heavy netlist failed);
- the floorplan check (``FLOORPLAN CHECK PASSED``; each of its ten faults
  failed);
- the pin-order writer (its two faults refused);
- the clock report: skew 48.8 ps at SS and 31.0 ps at FF over the ``clk``
  registers (limit 60), insertion 349.4 ps at most (limit 400), crossing
  registers 4.0 ps apart at SS and -1.1 ps at FF (limit 15); its three bad
  cases failed.

Final revision (tuamotu_ct_final)
---------------------------------

Stage times, with the base's layout and sign-off beside it: synthesis 318
s, global placement 712 s, placement 526 s, tree 2,319 s, global route
1,539 s, detailed route 4,947 s, slew stage 2,030 s, ECO 238 s, finish
108 s. The stages did what final_route_8 records: 1,003 HB4xp67 in the tree
stage, 18 more at global route with no overflow, one slew buffer and one
hold cell in the slew stage (1,022 hold cells in all), detailed route with
no marker, and the threshold-voltage ECO from -42.0 to +0.5 ps.

Its sign-off with ``--record`` ended::

    SIGNOFF PASS tuamotu_ct_final: 30 passed; not applicable: antenna, levels, faults, record
    figures: ... cell_area_um2=6892.3 wire_length_um=4.7503e+05 power_mw=104.09 period_ns=0.943 setup_slack_ns=0.000518 hold_slack_ns=0.005849 timed_endpoints=24742 ...

with mutants 2 of 2 items (the same two survivors as the base's), bench 16
of 16, frozen 7 of 7 against the base's final database of this run, and
rebuilt 5 of 5 against the views committed from final_route_8.

Its release run ended::

    PASS  rebuilt      5 of 5 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  frozen       7 of 7 items passed
    PASS  record       18 of 18 items passed
    figures: ... cell_area_um2=6892.3 wire_length_um=4.7503e+05 power_mw=104.09 period_ns=0.943 setup_slack_ns=0.000518 hold_slack_ns=0.005849 ...
    SIGNOFF PASS tuamotu_ct_final: 31 passed; not applicable: antenna, levels, faults

Setup +0.5 ps at SS and hold +5.8 ps at FF, equal to final_signoff_3's.

Its own checks passed, and each bad case failed as it must:

- scan shift through the eight chains stitched by leaf (``SCAN SHIFT
  PASS: 8 chains, 3024 shift cycles``; the broken chain 3 failed);
- the four-state run of the final revision's elaborated RTL (``XSTATE
  PASS``; the bad reset failed with 384 unknown outputs);
- SLVT share 10.23% of 52,941 cells (the SLVT-heavy netlist failed);
- the floorplan check against the planned 62% (``FLOORPLAN CHECK
  PASSED``, utilization by the netlist 62.18%, placed 65.32%; each fault
  failed);
- the pin-order writer (its two faults refused);
- the clock report: skew 35.5 ps at SS and 32.2 ps at FF over the ``clk``
  registers (limit 60), insertion 368.8 ps at most (``axi_clk``, limit
  400), crossing registers -7.4 ps apart at SS and -8.7 ps at FF (limit
  15), the useful-skew registers 77.8 and 78.4 ps later than the mean at
  SS; its three bad cases failed;
- the comparison with the base's final database of this run (``PASS
  frozen``: die, core, 2,471 rows, 565 pins, 25,849 VDD and 25,806 VSS
  special shapes equal), and its nine faults.

Before and after
----------------

Release_2 against release_3, each from its clean run; cells and area
without taps and fill; power at TT on the bench workload, macros
included.

.. code-block:: text

   figure                              base 1.1   base 1.2   final 1.1   final 1.2
   hold cells, every stage                3,167        543       7,504       1,022
     of them in the tree stage            3,036        507       7,345       1,003
   cells                                 43,879     41,258      59,373      52,941
   standard-cell area (um2)             5,690.6    5,515.7     7,323.3     6,892.3
   placed utilization (with taps)         54.2%      52.6%       69.3%       65.3%
   utilization by the netlist             50.9%      50.9%       62.2%       62.2%
   global-route overflow                      0          0           1           0
   SLVT share of cells                    6.85%      6.65%       7.62%      10.23%
   power (mW)                            102.28     102.16      104.32      104.09
     leakage (mW)                         1.525      1.518       1.566       1.577
     clock (mW)                           4.185      4.177       5.001       4.973
   wire length (um)                     418,366    407,988     506,881     475,033
   setup, func SS (ps)                     +1.8      +15.7        +3.5        +0.5
   setup, func TT / FF (ps)         148.4/208.4 152.7/208.1 130.8/184.1 124.5/173.8
   hold, func SS (ps)                      +5.0       +7.0        +9.1       +17.4
   hold, func TT (ps)                      +5.3       +8.4        +7.7       +10.6
   hold, func FF (ps)                      +1.5       +6.4        +4.5        +5.8
   setup, shift SS (ps)                 7,448.6    7,446.7     7,496.9     7,484.4
   clock skew, clk at SS (ps)              47.5       48.8        44.8        35.5
   crossing clk - axi_clk at SS (ps)       11.9        4.0       -10.2        -7.4
   clock-pin slew at TT (ps)               58.5       42.2        34.9        34.7
   IR drop                                1.28%      1.28%       1.28%       1.28%

Hold in shift mode equals the functional mode's at each corner on both
levels and in both releases. The final revision's utilization by the
netlist is the floorplan's plan, unchanged since RTL and synthesis are;
the synthesized area alone is 55.0% of the free core, the requirements'
"near 55%".
