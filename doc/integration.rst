Tuamotu-CT integration notes
============================

Tuamotu-CT is the connection-handoff engine of the load balancer, one hard
block on the chip. It sits between the flow cache of the four ports (west), the
session table (north), the decision consumer (east) and the control processor's
AXI4-Lite bus (south). Its ports, fields and registers are given in
Tuamotu-CT interface. These notes list what the top level must provide and
what it receives. Two revisions ship, the base and the final revision with
admission limits. They share one outline, one pin map and one power grid, so
either can be placed in the same slot.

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
either direction, at every corner. The block's constraints assume this limit and
add it to the uncertainty of the paths between the two clocks. A larger skew
can break hold on those paths.

Each interface's input and output budget is the outside's share of the cycle,
counted from the mean clock arrival at the block's port registers. It holds the
top's launch or capture register timing and the wire to the pin, for inputs
and outputs alike, including the handshake inputs (``*_ready`` and
``ins_credit``). The shares are listed in Tuamotu-CT specification, section
Port budgets. The top must balance the registers that drive and capture these
ports against that arrival, which the block's Liberty model gives as its clock
insertion delay.

Resets
------

``rst_n`` resets the core and ``axi_rst_n`` the AXI4-Lite slave. Both are
active low and may change at any time, because each passes through a
synchronizer inside the block. Each must be held low for at least its minimum
length: 8 ``clk`` cycles for ``rst_n`` and 4 ``axi_clk`` cycles for
``axi_rst_n`` (Tuamotu-CT interface, section Clocks and resets).

After ``rst_n`` rises, the block clears its memories for 256 cycles and keeps
``miss_ready``, ``ret_ready`` and ``drain_ready`` low until the clear ends.

A core reset drops every descriptor, decision and insert in flight. Two
neighbours must therefore be reset with ``rst_n``.

* The flow cache, which otherwise waits for decisions that never come.
* The session table's insert receiver, which otherwise holds credits that the
  block no longer counts.

An AXI reset alone does not disturb traffic. It may be used on its own, for
example when the control processor restarts.

Descriptor ports
----------------

The miss and return ports accept at most one descriptor per frame between
them, so each ready is high in at most one cycle of every two (every three
during a drain sweep). The ready is high for that one cycle whether or not
valid is, so a sender must raise valid without waiting for ready, and keep it
high while it has descriptors to send. ``drain_ready`` is high in every cycle
from the one after the memory clear ends.

Credit link
-----------

The session table's receiver must have room for 8 inserts. The block starts
with 8 credits at the end of each core reset and its memory clear, sends an
insert only while it holds a credit, and counts one credit back for each cycle
in which ``ins_credit`` is high. The receiver raises ``ins_credit`` for one
cycle for each insert that it frees, at most one a cycle. Credits returned
while the block is in reset or clearing are ignored, which is why the receiver
must be reset with it.

The block sends at most one insert every two cycles. The link keeps up with
that rate when each credit comes back within 16 cycles of the insert that
spent it.
A slower receiver is correct, and only holds back SYN-ACK returns at
``ret_ready``.

Software rules
--------------

The control software must follow two rules that the hardware does not enforce.

* Before it sends a drain event for a backend, it must commit every arc word
  that no longer names that backend and receive the write responses of those
  commits. A SYN that still selects a draining backend creates an entry that
  is live again after the sweep.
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
     - Count
   * - West, north of the ring macros
     - ``clk``, ``rst_n``, ``miss_*``, ``ret_*``
     - 262
   * - North, west of the pending-table macros
     - ``drain_*``, ``ins_*``
     - 142
   * - East, south of the pending-table macros
     - ``dec_*``
     - 34
   * - South
     - ``axi_clk``, ``axi_rst_n``, ``axil_*``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 125

The pin order file in the hand-off gives each pin's layer and position. Both
revisions use the same file.

Routing and power
-----------------

The block routes its signals on M1 to M7. M7 runs north to south, and every
third M7 track is left empty over the whole block for the chip's buses that
cross it. The block's abstract leaves those tracks open. M8 and M9 carry power
only.

The power pins (``VDD``, ``VSS``) are straps on M9. The top connects its grid
to them from above.

The block holds its static IR drop to 3% per rail, measured from its M9 pins,
with 5 mW for each 256x128 macro, 2 mW for the 256x32 macro and the standard
cells at the activity of the sustained workload. The drop in the top's grid up
to those pins adds to the block's own, so the top must keep its share of the
chip's budget to the block's pins.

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

Hand-off
--------

Each revision is handed over with the following views.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - full layout
   * - LEF
     - outline, pins, power pins, blockages with the free M7 tracks open
   * - Liberty
     - timing model at the sign-off corners, with clock insertion delay
   * - Netlist
     - Verilog after scan insertion
   * - SPEF
     - extracted parasitics
   * - SDC
     - constraints for the functional and shift modes
   * - Pin order
     - each pin's side, layer and position
   * - Reports
     - timing at every corner and mode, static IR drop
