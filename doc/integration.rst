Tuamotu-CT integration notes
============================

Tuamotu-CT is the connection-handoff engine of the load balancer, one hard
block on the chip. It sits between the flow cache of the four ports (west), the
session table (north), the decision consumer (east) and the control processor's
AXI4-Lite bus (south). Its ports, fields and registers are given in
Tuamotu-CT interface. These notes say what the top level must provide, what it
receives, and which views to take.

Two revisions ship, because the admission limits wait for the customer's
approval of the policy. Both are the cell ``tuamotu_ct``, with one outline, one
pin map and one power grid, so either can be placed in the same slot without
any change at the top. Software tells them apart by the ``ID`` register.

.. list-table::
   :header-rows: 1

   * - Revision
     - Sign-off level
     - Cell
     - ``ID``
     - Difference
   * - Base
     - ``tuamotu_ct``
     - ``tuamotu_ct``
     - 0x54430001
     -
   * - Final
     - ``tuamotu_ct_final``
     - ``tuamotu_ct``
     - 0x54430002
     - admission limits (``LIMITn``, Tuamotu-CT interface, section Admission limits)

With every ``LIMITn`` at its reset value the final revision behaves exactly as
the base, so the top's software can treat both alike until it writes a limit.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Functional mode
     - Shift mode
   * - ``clk``
     - 943 ps (1.06 GHz), the NIC's packet clock
     - 10 ns
   * - ``axi_clk``
     - 1,886 ps, divided by two from the core clock
     - 10 ns

``axi_clk`` must come from the chip's clock generator as a divide-by-two of the
core clock, with its rising edges on every other rising edge of ``clk``. The
block times every path between the two clocks as a synchronous path and has no
synchronizer for data between them, so the two clocks must never be
asynchronous.

The skew between the ``clk`` and ``axi_clk`` pins must stay within 20 ps, in
either direction, at every corner. The block's constraints add those 20 ps to
the uncertainty of the paths between the two clocks (48 ps for setup and 28 ps
for hold in place of 28 ps and 8 ps). A larger skew can break hold on those
paths, and the block's own figures would no longer hold.

Each interface's input and output budget is the outside's share of the cycle,
counted from the mean clock arrival at the block's port registers. It holds the
top's launch or capture register timing and the wire to the pin, for inputs
and outputs alike, including the handshake inputs (``*_ready`` and
``ins_credit``). The shares are listed in Tuamotu-CT specification, section
Port budgets. The top must balance the registers that drive and capture these
ports against that arrival, which the block's Liberty model gives as its clock
insertion delay (``min_clock_tree_path`` and ``max_clock_tree_path`` of
``clk`` and ``axi_clk``).

Resets
------

``rst_n`` resets the core and ``axi_rst_n`` the AXI4-Lite slave. Both are
active low and may change at any time, because each passes through a two-flop
synchronizer inside the block. Each must be held low for at least its minimum
length.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``rst_n``
     - 8 ``clk`` cycles
     - pipeline, queues, drain bits, walker, credits, counters and registers,
       then every memory in a 256-cycle clear
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - the AXI4-Lite slave's channel state only

Within three ``clk`` edges of ``rst_n`` falling, ``miss_ready``,
``ret_ready``, ``drain_ready``, ``dec_valid`` and ``ins_valid`` are low. They
stay low until the memory clear ends, 256 cycles after the synchronized reset
releases. The slave also holds its address and write-data readies low while
the core is in reset or clearing.

A core reset drops every descriptor, decision and insert in flight. Two
neighbours must therefore be reset with ``rst_n``.

* The flow cache, which otherwise waits for decisions that never come.
* The session table's insert receiver, which otherwise holds credits that the
  block no longer counts.

An AXI reset alone does not disturb traffic. It may be used on its own, for
example when the control processor restarts. An access that the core had
already received still takes effect but gets no response, and a write that
the core had not received is lost. Tuamotu-CT interface, section Clocks and
resets, gives the answers to accesses in flight when either reset starts.

Descriptor ports
----------------

Each ready is high in at most one cycle of every two (every three during a
drain sweep). Both can be high in the same cycle. When both ports transfer at
that edge, the miss is served first, the return one frame later, and neither
ready rises in that frame. A ready is high for its one cycle whether or not
valid is, so a sender must raise valid without waiting for ready, and keep it
high while it has descriptors to send. ``drain_ready`` is high in every cycle
from the one after the memory clear ends.

Credit link
-----------

The session table's receiver must have room for 8 inserts. The block starts
with 8 credits at the end of each core reset and its memory clear, sends an
insert only while it holds a credit, and counts one credit back for each cycle
in which ``ins_credit`` is high. The receiver raises ``ins_credit`` for one
cycle for each insert that it frees, at most one a cycle. The count saturates
at 15. Credits returned while the block is in reset or clearing are ignored,
which is why the receiver must be reset with it.

The block sends at most one insert a cycle, and one every two cycles on
average at the highest SYN-ACK rate. When the receiver withholds credits and
then returns several in a row, the queued inserts leave on consecutive cycles.
The link keeps up with the highest rate when each credit comes back within 14
cycles, that is, when ``ins_credit`` is high no later than the 14th cycle
after the cycle in which the insert's ``ins_valid`` was high. A slower
receiver is correct, and only holds back SYN-ACK returns at ``ret_ready``. No
insert is ever dropped.

Software rules
--------------

The control software must follow three rules that the hardware does not enforce.

* Before it sends a drain event for a backend, it must commit every arc word
  that no longer names that backend and receive the write responses of those
  commits. A SYN that still selects a draining backend creates an entry that
  is live again after the sweep.
* It must not commit an arc word that names a drained backend again until
  ``STATUS.SWEEP`` has read 0 after that backend's drain event. The bit stays
  set while later events keep extending the sweep, so until then every SYN
  that selects the backend creates an entry that is already dead, and its
  SYN-ACK is decided ``ACK_MISS`` with no insert.
* Any new setting of ``AGE_TICK`` and ``TIMEOUT`` must meet the ageing rule,
  and ``CONTROL.WALK`` must stay set. The rule compares the time an expired
  entry takes to look young again with the walker's slowest pass, which
  Tuamotu-CT specification, section Ageing, gives for the block as built. The
  reset values (``AGE_TICK`` 0x3FF, ``TIMEOUT`` 60) meet it, and with that
  ``AGE_TICK`` no larger ``TIMEOUT`` does. Without the rule, expired entries in
  quiet sets can become live again.

Pins
----

.. list-table::
   :header-rows: 1

   * - Side
     - Pins
     - Layer
     - Count
   * - West, north of the ring macros
     - ``clk``, ``rst_n``, ``miss_*``, ``ret_*``
     - M4
     - 262
   * - North, west of the pending-table macros
     - ``drain_*``, ``ins_*``
     - M5
     - 142
   * - East, south of the pending-table macros
     - ``dec_*``
     - M4
     - 34
   * - South
     - ``axi_clk``, ``axi_rst_n``, ``axil_*``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - M5
     - 125

The pin order file of the hand-off gives each signal pin's edge, its place
along that edge, its layer and the centre of its shape in um, with the die's
south-west corner at (0, 0). West and east pins are counted from south to
north, north and south pins from west to east, each edge from 1. For example,
``clk`` is the first west pin, on M4 at (0.100, 133.500). The die is
144.720 x 202.608 um in both revisions, and the final revision's pin order
file must equal the base's.

Routing and power
-----------------

The block routes its signals on M1 to M7. M7 runs north to south, and every
third M7 track is left empty over the whole height of the block for the chip's
buses that cross it. These are the tracks at x = 0.016 + 0.192 k um (k = 0 to
753), 754 tracks, each free for one minimum-width M7 wire (0.032 um). The
block's own metal on the neighbouring tracks stands at minimum spacing from
them. The abstract therefore obstructs M7 in 754 strips of 0.096 um between
the reserved tracks and leaves a 0.096 um opening centred on each of them. It
obstructs every other layer over the whole die. M8 and M9 carry the block's
power only.

The power pins (``VDD``, ``VSS``) are 13 straps each on M9, 1.6 um wide, 10.8
um apart for each net, and run the core's height. The top connects its grid to
them.

Static IR drop
~~~~~~~~~~~~~~

The drop in the block's grid and the drop in the top's grid up to the block's
M9 pins add up, so the chip's IR budget is shared between the two levels. The
block's share is 3% of the supply on each rail, measured from its M9 pins, with
5 mW for each 256x128 macro, 2 mW for the 256x32 macro and the standard cells
at the activity of the sustained bench workload. The top must hold its own
drop to the block's pins within what the chip's budget leaves after that 3%.

The signed-off base of release 1.2 (run release_3) measured 1.00% (7.0 mV)
on VDD and 1.28% (9.0 mV) on VSS of the 3%, so the block uses well under
half its share; release 1.1's base (release_1, the layout of release_2)
measured the same. The
hand-off's own IR reports (``make views``) give a second figure from the
same layout at TT, with the cells at a uniform activity of 0.2 transitions
a cycle. The sign-off figure is the one that counts. The signed-off final
revision of release 1.2 (release_3) measured 0.99% (6.9 mV) on VDD and
1.28% (8.9 mV) on VSS.

Scan
----

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Ports
   * - 0 to 6
     - ``clk``
     - ``scan_in[6:0]``, ``scan_out[6:0]``
   * - 7
     - ``axi_clk``
     - ``scan_in[7]``, ``scan_out[7]``

In shift mode ``scan_en`` is high and both clocks run at 10 ns. ``scan_en`` is
also the test enable of every clock gate, so every scanned flop shifts. In
functional mode ``scan_en`` must be held low. The reset synchronizers are not
scanned, and the resets should be held high during shift so that their outputs
stay steady. In the newest placement of the base, chains 0 to 6 hold 632 or
633 flops each and chain 7 holds 163. The scan report of each revision gives
the final lengths.

Hand-off views
--------------

``make views`` builds every view of the base from its final database and
GDS, in about 12 minutes on two threads. It reads ``build/flow/final.odb`` and
writes to ``build/flow/views/``. ``make final-views`` builds the final
revision's views from ``build/final/flow/final.odb`` into
``build/final/flow/views/``, and ``make signoff`` builds both. The files of
both revisions are named after the cell, ``tuamotu_ct`` (``NAME`` below), and
are told apart by their folder.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``NAME.gds``
     - the flow's layout, checked and copied
   * - LEF
     - ``NAME.lef``
     - outline, signal pins, power pins, obstructions with the reserved M7
       tracks open
   * - Liberty
     - ``NAME_SS.lib``, ``NAME_TT.lib``, ``NAME_FF.lib``
     - timing model of the functional mode at each corner, with clock
       insertion delay
   * - Netlist
     - ``NAME.v``
     - Verilog after scan, clock tree and ECO, without taps and fill
   * - SPEF
     - ``NAME.spef``
     - extracted parasitics, one file for every corner
   * - SDC
     - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - each mode's constraints as read on the layout
   * - Pin order
     - ``NAME.pins``
     - each signal pin's edge, order, layer and position
   * - Timing reports
     - ``reports/timing_MODE_CORNER.rpt``
     - setup and hold of the functional and shift modes at SS, TT and FF
   * - IR reports
     - ``reports/ir_VDD.rpt``, ``reports/ir_VSS.rpt``
     - static drop of each rail at TT, with each pin's voltage in
       ``reports/ir_NET.csv``

Each Liberty model is written in a session of its own with only its corner
loaded, because with a second corner loaded the fast model takes the slow
clock-to-output and hides hold misses at the top. It is written from the
functional constraints without the ports' driving cell, which the model writer
would otherwise count into every arc. On the base that cell adds about 20 ps
at FF, for example on the hold time of ``drain_valid`` (134.9 ps with it,
115.9 ps without).

The SRAM macros (``fakeram_256x128``, ``fakeram7_256x32``) have only one
typical Liberty view (0.7 V, 25 C), and it stands in at every corner, with
10% of derate in place of the cells' 5%. Every figure through a macro is
therefore an estimate. The ports reach only flops, so the models' arcs do not
pass through a macro, but the block's internal paths in the timing reports
do. Each Liberty file says so in its comment.

The kit has one set of extraction rules, so the SS, TT and FF corners read the
same extraction. ``NAME.spef`` is that one extraction, and the timing reports
and models of all three corners are computed from it. The corners differ in
their cell views only.

The SDC views are the project's constraints as the timer read them on the
final layout at SS, with the port budgets resolved against the register whose
clock arrival is nearest the mean. They are meant for timing the block on its
own. At the top, the block is timed through its Liberty model.

The SRAM macros have no layout in the kit, so they are empty cells in the GDS,
and the chip's GDS must be merged with the macros' own layouts. The
netlist leaves out taps and fill, which are physical cells only.

The pin order file, LEF and three Liberty files of each revision are also
kept in the repository, the base's under ``views/tuamotu_ct/`` and the final
revision's under ``views/tuamotu_ct_final/``. Sign-off's rebuilt check holds them
equal to the ones just built (the Liberty figures within 1% or 0.5 ps), so a
change to the layout that moves a pin or the abstract shows there. The
generator writes no date or path into these files, and two builds from one
database give the same bytes.
