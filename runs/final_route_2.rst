Final revision with the registered request, to global route (final_route_2)
===========================================================================

This run is the final revision's half of ``make signoff
SIGNOFF_ARGS=--record`` at commit ``57f70d4``, in a clean clone, beside the
base's layout. The RTL is commit ``b5fecb7`` with eco/final/rtl.patch of that
commit, in which the core registers the AXI request's toggle and address
before its read select (Tuamotu-CT final revision, section Register access).
The flow kept the base's settings except a hold margin of 20 ps in the tree
and global-route repairs (final_route_1 lost 13.4 ps of hold between global
route and extraction on the read-data crossing) and 8 threads for detailed
routing.

The run was stopped in detailed routing, once global route had shown the
next cause (below), to free the cores for final_route_3. The clean-up that
stopped it also matched the make that held the base's sign-off, which was
stopped 811 s in, with 24 of its checks passed, two not applicable and none failed. The base's
run was therefore repeated from a clean clone (route_9).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Setup TNS (ps)
     - Hold WNS at FF (ps)
     - Cells
     - Area (um2)
   * - placement (ideal clocks)
     - -8.6
     - -32
     - -4.9
     - 55,901
     - 6,751.2
   * - clock tree
     - -21.5
     - -403
     - +18.7
     - 64,261
     - 7,448.8
   * - global route, after repair
     - -23.3
     - -150
     - +16.3
     - 64,580
     - 7,483.7

Synthesis gave 49,137 cells (48,757 in final_route_1). Global routing ended
with no overflow (M3 at 59% of its resource, M2 at 45%).

The 20 ps hold margin cost 7,130 hold buffers in the tree stage, against
2,920 at 10 ps in final_route_1, and about 400 um2. Hold at FF was +16.3 ps at
global route.

Cause of the setup miss
-----------------------

The register read path no longer fails at global route. The failing
endpoints are the eight bits of ``core.decide.s4_point_eligible``, from the
registered count changes through the over-limit flags and the group select
(design-review finding A1). The read select into ``regs.answer_rdata``
follows it, ahead of the base's classes, in a placement-estimate timing of the
global-route database (``regs.address[4]`` to ``regs.answer_rdata[23]``,
-28.2 ps). In both, the capture register is clocked about 60 ps before the
launch register::

    core.groups.rise_group[3]/CLK                   397.4  (clock arrival)
    core.decide.s4_point_eligible[4]/D             1281.4
    core.decide.s4_point_eligible[4]/CLK   343.2 +  943    (clock arrival)
    slack (VIOLATED)                                -23.3

while the paths out of those capture registers have room: at least 167 ps
from ``core.decide.s4_point_eligible`` into the decision queue, and over
400 ps from ``regs.answer_rdata`` into the AXI slave. Commit ``303e46f``
therefore delays the clocks of these two groups of registers by three BUFx4
buffers on each leaf that feeds them, built in the tree stage ahead of
repair (``USEFUL_SKEW_REGISTERS``, ``USEFUL_SKEW_BUFFERS``). The delay keeps
them within the spread of the tree, below its latest leaves. The hold margin
stays at 20 ps.

Not run: detailed routing (stopped), the ECO, sign-off.
