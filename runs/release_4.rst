Release attempt at the leaf split, stopped (release_4)
=====================================================

``make release`` in a fresh clone of commit ``adbc57d`` (the gated RTL of
``18ca7a3``, the tree stage with the leaf split), build folder empty, at the
flow's pinned thread counts. It was stopped by hand 1 h 25 min in, with the
base in detailed routing and the final revision in global routing, because
the final revision's tree stage had already missed the clock report's
insertion limit at its own estimate. No sign-off ran, and no figure of this
run is a release figure.

Base
----

Placement, the tree stage and global route wrote the same reports, line for
line, as the development run gating_3 of the same commit and placement (and
the same placement DEF, byte for byte, as gating_1's): setup +5.3 ps at SS,
hold +10.1 ps at FF, no overflow, 45,476 cells and 5,638.7 um2 at global
route. The leaf split cut three ``axi_clk`` leaves (9, 8 and 6 registers over
56.0, 121.7 and 53.1 um) and no ``clk`` leaf. At the tree stage's estimate
the worst clock-pin slew at SS is 50.4 ps (a drain-bit leaf), against 82 ps
before the split, and no pin reads more than 60 ps.

Final revision
--------------

The tree stage (2,088 s) split one ``clk`` and four ``axi_clk`` leaves and
ended with setup -11.2 ps at SS (two endpoints, ``core.groups.fall_group``
into ``core.groups.any_over``), hold +9.9 ps at FF and 898 hold buffers. Its
leaf trim took the 441 leaf nets from 258.3 to 408.1 ps at SS to 382.0 to
421.7 ps in 1,519 buffers, 45.6 ps later than the base's target (362.5 ps).
The project's clock report read on the stage's database (estimated wires)
gave:

.. list-table::
   :header-rows: 1

   * - Clock at SS
     - Registers
     - Min
     - Mean
     - Max
     - Skew
   * - ``clk``
     - 5,164
     - 395.2 ps
     - 408.2 ps
     - 423.2 ps (limit 400)
     - 27.9 ps
   * - ``axi_clk``
     - 165
     - 390.5 ps
     - 401.4 ps
     - 421.2 ps (limit 400)
     - 30.7 ps

The leaves that the trim left alone, so the latest before it, all hang below
``clkbuf_4_7__f_clk``: the decision queue's slot gates and copies of the S4
gate, 395 to 406 ps. That buffer stands at (78.2, 35.4) um, and its net also
fed the leaf buffers of three macros, at (117.0, 115.6), (123.1, 115.6)
and (123.1, 199.8) um. The tree stage had hung each macro on the feed of
the leaf buffer nearest its clock pin as the tree builder placed it, and the
leaf moves that follow took that leaf buffer elsewhere, so the macros'
branches ran over 100 um from the feed's driver. With those three branches
moved to another net in a trial on this database, the 170 registers below
``clkbuf_4_7__f_clk`` came 27.6 ps earlier on average (430.7 to 403.1 ps,
derated) and the worst of them 28 ps earlier. Upsizing the feed's driver to
BUFx24 gained 6 ps, and upsizing its leaf buffers made them later.

The guard that undoes an SRAM clock move making the latest register later
also could not act in the final revision: it counted the useful-skew
registers (``core.decide.s4_point_eligible``, ``regs.answer_rdata``), which
the tree stage delays by about 70 ps on purpose and which the clock report
leaves out.

Changes after this run
----------------------

- The tree stage hangs the macros on the register tree after the leaf split
  and moves, each on the feed net with the pin nearest its clock pin.
- The SRAM move guard leaves out the useful-skew registers.

Both change the tree of both revisions, so both were built again (run
record gating_4).
