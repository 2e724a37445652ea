minehead-iwf integration notes
==============================

minehead-iwf is the egress half of the chip's OTN circuit-emulation path, and the chip places
twelve copies of it, one per 100G of ODU traffic. Each copy is one flat hard block in ASAP7,
284.04 um wide and 144.18 um tall. Its 11 SRAM macros stand in one row along the south edge
and the logic fills the band above them. Packet pins are on the west edge, ODU pins on the
east edge, and APB and scan pins on the north edge. The south edge has no pins.

.. figure:: images/integration_layout.png
   :width: 700

   The routed layout without wires or supply grid, with fill and tap cells hidden. P0 to P3
   are the payload banks and W0 to W3 the window banks. The context macro and the egress FIFO
   pair stand at the east end. The pockets between facing macros take their banks' read and
   write registers. Drawn by ``flow/image_integration.tcl`` (``make integration-images``)
   from the release layout of commit a2a2bba.

Every figure below comes from the release layout, which ``make gds`` builds from commit
a2a2bba. Release runs in fresh clones of commits 8c26851, 8d29c5f, b01f66e, 2c855a8, e1454cb,
79290c9, a561374, 3de8489, 0537d33, 537d517, 619facd and 3daeabb rebuilt it byte for byte (run records Release 1.1 and Own checks after release 1.1). The whole
sign-off runs of commits a2a2bba and beffabc judged it with SIGNOFF PASS and the same figures
(run records Closure on the full lock and Release 1.1). A figure from their reports is marked
(s). A figure from the project's own scripts on the same layout names the script, and one read
from the layout's own files names the file.


Block and views
---------------

``make handoff`` builds every view in ``build/handoff`` from the final layout in
``build/flow`` and checks the abstract and the timing models against the layout's ports and
timing. The same check wants every view present and not empty, the GDS, SPEF and netlist
headers of the block, each mode's clocks in its SDC, and each of the 557 signal ports once in
the pin order.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 24 30 46

   * - view
     - file
     - contents
   * - abstract
     - ``minehead_iwf.lef``
     - class BLOCK, 284.04 x 144.18 um (s), 557 signal pins and the VDD and VSS pins,
       obstructions on M1 to M9 only, each layer kept clear for one track pitch around
       every pin on it
   * - timing models
     - ``minehead_iwf_SS.lib``, ``minehead_iwf_TT.lib``, ``minehead_iwf_FF.lib``
     - functional mode, one corner each: SS (0.63 V, 100 C), TT (0.70 V, 25 C) and
       FF (0.77 V, 0 C)
   * - layout
     - ``minehead_iwf.gds``
     - the routed and filled layout, with empty cells for the SRAM macros
   * - routed netlist
     - ``minehead_iwf.v``
     - the final netlist, scan chains stitched
   * - parasitics
     - ``minehead_iwf.spef``
     - one extraction, since the kit has one set of RC rules for every corner
   * - constraints
     - ``minehead_iwf_func.sdc``, ``minehead_iwf_shift.sdc``
     - the functional and the scan shift mode
   * - pin order
     - ``minehead_iwf.pins.txt``
     - edge, layer, position along the edge, port and centre of every signal pin

The abstract and the three timing models are also kept in the repository, in ``views/``.
``make views`` copies them there from ``build/handoff`` once the check has passed, and
sign-off compares the copies with the views that ``make handoff`` rebuilds, and found them
equal (s). The copies in a checkout of release 1.0 or 1.1 are therefore those of the release
layout.

The timing models cover the functional mode only. Each one was written from the routed layout
with its extracted parasitics and propagated clocks, so every arc includes the block's own
clock tree. Each clock pin also carries the tree's insertion as minimum and maximum clock tree
path arcs. Every port arc is a setup, hold or clock-to-output arc against ``clk_pkt``,
``clk_odu`` or ``pclk``, and no arc runs from one port to another. The scan shift mode has no
model (section Open).

The check of ``make handoff`` times the layout itself at each corner and compares every port
arc of the model with it. On the release layout the 514 arcs of 511 ports agree within
0.84 ps at SS, 0.71 ps at TT and 0.65 ps at FF, against a limit of 5 ps or 3%
(``build/handoff/handoff_check.log``). This holds because every output leaves the block through
a ``BUFx4_ASAP7_75t_L`` that is fixed within about 3 um of its pin before placement. The
model's load axis leaves the port's own wire out, so a buffer placed far from its pin would
make the model fast.

The models hold the port arcs only, so the chip's timing with them never sees a path inside
the block. The block's worst hold, +6.6 ps at FF (s), is on a port path, which the models
carry. Between registers the worst hold at FF is +12.7 ps, into a payload bank's ``wd_in``,
and it stays at +12.7 ps with a slew of 0, 20, 40 or 60 ps at the three clock pins, since a
pin's slew reaches both ends of every such path through the same root (``make
clock-pin-slew``, plain OpenSTA on the release layout). A chip tree that also changes the
block's clock arrivals by load or crosstalk is not covered by this, so we recommend one flat
timing run of the chip at FF with each copy's routed netlist and parasitics before tape-out,
as for the scan shift mode (section Open).

Both constraint files source the sign-off installation's ``sdc.tcl`` for ``at_mean_arrival``,
which sets the reference of every port delay to the mean clock arrival at the block's
registers (section Port budgets). A chip flow without that file must replace those lines with
``-clock`` and the mean arrivals of section Clock trees.

.. list-table:: Results of the whole sign-off runs of commits a2a2bba and beffabc
   :header-rows: 1
   :widths: 60 40

   * - figure
     - value
   * - setup slack, worst (functional, SS)
     - +41.1 ps (s)
   * - hold slack, worst (functional, FF)
     - +6.6 ps (s)
   * - hold slack, functional at SS, TT, FF
     - +30.2, +13.4, +6.6 ps (s)
   * - hold slack, shift at SS, TT, FF
     - +35.0, +20.1, +12.4 ps (s)
   * - die area
     - 40,953 um2 (s)
   * - placed cells, standard-cell area
     - 50,882, 7,316 um2 (s)
   * - utilization of the core
     - 56.5% (s)
   * - egress throughput, bench run ``workload``
     - 115.21 Gb/s (s)
   * - fixed latency, bench run ``latency``
     - 14.956 ns (s)

The latency runs from the last word in at the west pins to the first word out at the east
pins, at minimum jitter depth and without contention. The specification's limit is 11
``clk_pkt`` plus 6 ``clk_odu`` cycles, 17.017 ns, and the mapper downstream budgets it.


Clocks
------

The three functional clocks are asynchronous to each other. Each clock pin drives a pin
buffer and a clock mux, which is fixed beside the pin and is the root of that clock's tree.
In shift mode ``scan_mode`` switches all three muxes to ``scan_clk``.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 13 22 17 22 13 13

   * - clock
     - period
     - from
     - pin
     - setup / hold uncertainty
     - mode
   * - ``clk_pkt``
     - 941 ps (1.0625 GHz, rounded down)
     - packet fabric
     - west, y 139.344 um, M6
     - 28 / 8 ps
     - functional
   * - ``clk_odu``
     - 1,111 ps (900 MHz, rounded down)
     - OTN mapper
     - east, y 140.816 um, M6
     - 33 / 8 ps
     - functional
   * - ``pclk``
     - 10 ns
     - APB
     - north, x 30.588 um, M5
     - 100 / 8 ps
     - functional
   * - ``scan_clk``
     - 10 ns
     - chip test clock
     - north, x 3.664 um, M7
     - 100 / 8 ps
     - scan shift

In functional mode ``scan_mode`` and ``scan_en`` must be low, and the constraints also hold
``scan_clk`` low, so the chip should keep it low outside test. ``scan_mode`` is static. Pin
positions are the centres of the pin shapes (section Pin order and pitch).


Clock trees
-----------

.. figure:: images/clock_trees.png
   :width: 700

   Clock nets and cells of each tree over the registers and macros: ``clk_pkt`` magenta,
   ``clk_odu`` cyan, ``pclk`` yellow, and ``scan_clk`` green, from its pin at the west end of
   the north edge through its pin buffer and its three branches to the root muxes. Drawn by
   ``flow/image_clocks.tcl`` (``make integration-images``) from the release layout of commit
   a2a2bba.

The ``clk_pkt`` root mux stands at the north end of the west edge, and a double-width trunk
on M6 and M7 runs from it to the middle of its sinks. The tree reaches every register of the
packet side and a clock pin of each of the 11 macros. Each macro clock pin has a buffer of
its own, fed from the same net as the nearest leaf buffer of the registers, so that it sees
the edge when the registers around it do. The ``clk_odu`` tree stays in the north-east corner
with the egress read side and reaches the read clocks of the FIFO pair. The ``pclk`` tree
serves the APB slave near the north pins.

``scan_clk`` enters at the west end of the north edge, beside the ``clk_pkt`` root mux, and
passes one pin buffer. From there each root mux takes it through a buffered branch of its own
along the top rows, so that the long run to the east does not slow the edge at the other two
muxes. The packet branch is one buffer. The APB branch is one buffer over about 27 um, and the
ODU branch runs about 276 um on M6 and M7 with six buffers, one in the middle of each stretch
of at most 55 um (``build/flow/2_2_pins.log`` and the final DEF).

The port budgets count from the mean clock arrival at the block's registers. The neighbours'
trees must therefore bring the edge to their own interface registers at the time of our mean,
that is, the chip's tree to our clock pin plus our mean arrival below must equal the chip's
tree to the neighbour's registers. The mean is taken over every register of the tree, midway
between the early and the late arrival, with macros left out. The fourth column gives the
earliest and the latest sink, SRAM clock pins included, as late arrivals with the
constraints' 5% derate on the clock path. They run about 5% above the midway arrivals that
the mean is taken from.

.. list-table:: Functional trees, measured from the clock pin
   :header-rows: 1
   :widths: 12 10 20 24 14 20

   * - tree
     - corner
     - mean arrival at the registers (s)
     - earliest to latest sink, ``scripts/clock_report``
     - skew, ``scripts/clock_report``
     - port registers from the mean (s)
   * - ``clk_pkt``
     - SS
     - 271.6 ps
     - 261.7 to 304.9 ps
     - 43.2 ps
     - 20.1 ps
   * -
     - TT
     - 212.0 ps
     - 202.0 to 236.0 ps
     - 34.0 ps
     - 15.7 ps
   * -
     - FF
     - 180.4 ps
     - 169.0 to 198.8 ps
     - 29.8 ps
     - 13.9 ps
   * - ``clk_odu``
     - SS
     - 150.3 ps
     - 155.8 to 169.5 ps
     - 13.7 ps
     - 2.6 ps
   * -
     - TT
     - 112.5 ps
     - 115.8 to 125.7 ps
     - 9.9 ps
     - 2.2 ps
   * -
     - FF
     - 91.8 ps
     - 93.6 to 101.4 ps
     - 7.8 ps
     - 2.3 ps
   * - ``pclk``
     - SS
     - 156.2 ps
     - 163.1 to 166.3 ps
     - 3.2 ps
     - 1.8 ps
   * -
     - TT
     - 120.6 ps
     - 123.5 to 127.1 ps
     - 3.6 ps
     - 2.0 ps
   * -
     - FF
     - 101.6 ps
     - 102.0 to 106.1 ps
     - 4.1 ps
     - 2.4 ps

The limits at SS are 80 ps of skew within each tree and 350 ps of insertion delay, in both
modes. The ``clk_pkt`` tree has 8,358 sinks (11 of them SRAM clock pins), ``clk_odu`` 483
(2 SRAM read clocks) and ``pclk`` 81. The sign-off run gave 43.0 ps as the worst skew, with
no corner named, which fits the SS figures above, and 31.0 ps as the worst clock-pin slew at
TT (s). In the last column the sign-off limit
is 5% of the period (47 ps on ``clk_pkt``, 56 ps on ``clk_odu``).

In shift mode ``scan_clk`` reaches the registers of each tree through its pin buffer, that
tree's branch and its root mux. Each tree keeps the skew that it has in functional mode, and
its insertion is its functional insertion from the mux down plus its branch. The shift
constraints give each tree's copy of ``scan_clk`` a name of its own, and every port counts
from the mean of the tree whose registers it meets.

.. list-table:: Shift-mode trees, measured from the ``scan_clk`` pin
   :header-rows: 1
   :widths: 20 10 18 22 12 18

   * - tree
     - corner
     - mean arrival at the registers (s)
     - earliest to latest sink, ``scripts/clock_report``
     - skew, ``scripts/clock_report``
     - port registers from the mean (s)
   * - ``scan_clk_pkt`` (``clk_pkt`` tree)
     - SS
     - 294.2 ps
     - 290.0 to 333.1 ps
     - 43.1 ps
     - 20.1 ps
   * -
     - TT
     - 228.8 ps
     - 222.8 to 256.7 ps
     - 33.9 ps
     - 15.7 ps
   * -
     - FF
     - 193.9 ps
     - 185.6 to 215.4 ps
     - 29.8 ps
     - 13.9 ps
   * - ``scan_clk_odu`` (``clk_odu`` tree)
     - SS
     - 317.2 ps
     - 330.5 to 344.1 ps
     - 13.6 ps
     - 2.6 ps
   * -
     - TT
     - 241.9 ps
     - 249.5 to 259.3 ps
     - 9.8 ps
     - 2.2 ps
   * -
     - FF
     - 201.0 ps
     - 205.3 to 213.0 ps
     - 7.7 ps
     - 2.3 ps
   * - ``scan_clk_apb`` (``pclk`` tree)
     - SS
     - 181.3 ps
     - 193.5 to 196.7 ps
     - 3.2 ps
     - 1.8 ps
   * -
     - TT
     - 139.5 ps
     - 146.1 to 149.6 ps
     - 3.5 ps
     - 2.0 ps
   * -
     - FF
     - 117.2 ps
     - 120.3 to 124.4 ps
     - 4.1 ps
     - 2.4 ps

The ODU tree's latest sink, 344.1 ps after the ``scan_clk`` pin at SS, leaves 6 ps under
the insertion limit (section Open). The three trees are not balanced with each other in shift
mode. Their means at SS lie up to 135.9 ps apart (s), and their sinks spread over
150.6 ps (``scripts/clock_report``). No chain passes from one tree to another and the
functional paths between trees are false in shift mode, so the difference costs no hold inside
the block, and it is not a target. At the chip, ``scan_in[13:0]`` and ``scan_out[13:0]``
count from the ``scan_clk_pkt`` mean, chain 14's ports from ``scan_clk_odu`` and chain 15's
from ``scan_clk_apb``, so the chip's scan registers that face them see three different edges.
In the last column the sign-off limit is 500 ps.


Resets
------

Each reset pin is active low and asynchronous to every clock. Its assertion and its release
both pass a plain two-flop synchronizer in every domain that it reaches, and no flop has an
asynchronous clear. So every clock that a reset reaches must run while the pin is low. A
domain enters and leaves reset up to two of its cycles after the pin moves, or three if a
synchronizer flop goes metastable. The resets may be applied in any order and may overlap.
The lengths come from the interface specification, section Resets, and their derivation from
the minehead-iwf specification, section Resets.

.. list-table:: Resets
   :header-rows: 1
   :widths: 13 18 14 55

   * - pin
     - synchronized into
     - low for at least
     - effect at the ports
   * - ``rst_pkt_n``
     - ``clk_pkt``, ``clk_odu``, ``pclk``
     - 60 ns
     - ``pkt_tready`` low from at most three ``clk_pkt`` cycles after the fall until at most
       three after the rise. Every flow is disabled and every register and counter is at its
       reset value. APB accesses end with ``apb_pslverr`` while the packet side is in reset,
       and later ones wait for the 64-cycle context clear. ``odu_valid`` goes low, since the
       egress FIFO is reset on both sides.
   * - ``rst_odu_n``
     - ``clk_odu``, ``clk_pkt``
     - 20 ns
     - ``odu_valid`` low from the first ``clk_odu`` cycle of the reset. The FIFO's segments
       are lost, and output starts again with a segment's first word. Packets and APB carry
       on as usual.
   * - ``presetn``
     - ``pclk``
     - 60 ns
     - the APB access in progress is abandoned, and a write that it carried may or may not
       take effect. The packet and ODU sides carry on.

The reset pins have no hold check. Each pin is bounded by one ``clk_pkt`` period (941 ps)
from the pin to its first synchronizer flops, counted without clock latency.

The minimum lengths hold for glitches too. A ``rst_odu_n`` pulse must reset both sides of the
egress FIFO together: the read side has to stay in reset until the write pointer's return to 0
has crossed to ``clk_odu``. In the directed FIFO cut test (``make fifo-cut``) pulses of 2.8 to
4.7 ns did so at the test's clock phases. In a trial with pulses of 1.9 ns four of thirteen
cases failed, with stale words, a segment played twice at the east pins and the write pointer
over 64 words ahead of the read pointer (run record Own checks after release 1.1, section
Egress faults that passed the FIFO cut test).


Port budgets
------------

The port budgets are those of the interface specification, section Ports. Every minimum
delay is 0. Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output drives 10 fF.
Inside the block each input that drives logic meets a buffer of its own first, and each output
leaves through a ``BUFx4_ASAP7_75t_L`` fixed beside its pin (section Block and views).

.. list-table:: Port budgets (maximum delays)
   :header-rows: 1
   :widths: 30 12 14 22 22

   * - ports
     - mode
     - clock
     - input delay
     - output delay
   * - ``pkt_tdata``, ``pkt_tkeep``, ``pkt_tvalid``, ``pkt_tlast`` and ``pkt_tready``
     - functional
     - ``clk_pkt``
     - 500 ps
     - 450 ps (``pkt_tready``)
   * - ``odu_ready`` and the ``odu_*`` outputs
     - functional
     - ``clk_odu``
     - 400 ps (``odu_ready``)
     - 440 ps
   * - ``apb_*``
     - functional
     - ``pclk``
     - 4 ns
     - 4 ns
   * - ``scan_in``, ``scan_out`` (constant)
     - functional
     - ``pclk``
     - 4 ns
     - 4 ns
   * - every port but the resets
     - shift
     - ``scan_clk`` copy of the port's tree
     - 4 ns
     - 4 ns

A budget counts from the mean clock arrival at the block's registers in the port's clock
tree, at each corner (section Clock trees), and not from the clock pin. For example, a
``pkt_tdata`` bit may arrive at the west pin up to 500 ps after ``clk_pkt`` reaches our
registers' mean at 271.6 ps at SS, and a minimum delay of 0 lets it change at that mean. In
shift mode a port that meets no register counts from the ``scan_clk`` pin itself.


Pin order and pitch
-------------------

The pins of each edge are spread evenly over a stretch of that edge, in the order below, and
alternate between two layers. Each pin is then moved to the nearest routing track, so the
spacing varies around its mean. ``scan_clk`` is the exception. It stands alone at the west
end of the north edge, beside the ``clk_pkt`` root mux, and is not part of the north spread.
The pin order listing counts along each edge from its lower or left end, the reverse of this
table on the west and east edges.

.. list-table:: Pins by edge, from the final layout
   :header-rows: 1
   :widths: 9 28 9 18 18 18

   * - edge
     - order
     - pins
     - span
     - pitch, mean (range)
     - pitch on one layer
   * - west
     - from north to south: ``pkt_tvalid``, ``pkt_tlast``, ``pkt_tready``, ``clk_pkt``,
       ``rst_pkt_n``, ``pkt_tkeep[31:0]``, ``pkt_tdata[255:0]``
     - 293
     - y 140.796 to 3.372 um, M4 and M6, M4 at both ends
     - 0.471 um (0.420 to 0.524)
     - 0.90 to 0.96 um
   * - east
     - from north to south: ``clk_odu``, ``rst_odu_n``, ``odu_ready``, ``odu_valid``,
       ``odu_sos``, ``odu_ais``, ``odu_sof``, ``odu_mfs``, ``odu_sof_lane[3:0]``,
       ``odu_flow[5:0]``, ``odu_data[127:0]``
     - 146
     - y 140.816 to 89.532 um, M4 and M6, M4 at the south end
     - 0.354 um (0.300 to 0.404)
     - 0.67 to 0.77 um
   * - north
     - from west to east: ``scan_clk`` alone, then ``pclk``, ``presetn``, ``apb_psel``,
       ``apb_penable``, ``apb_pwrite``, ``apb_pready``, ``apb_pslverr``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``scan_mode``, ``scan_en``,
       ``scan_in[15:0]``, ``scan_out[15:0]``
     - 118
     - x 3.664 um (``scan_clk``, M7), then x 30.588 to 110.220 um, M5 and M7, M5 at both
       ends
     - 0.686 um (0.636 to 0.740), without ``scan_clk``
     - 1.34 to 1.41 um
   * - south
     - none
     - 0
     -
     -
     -

Positions and pitches were measured on the pin shapes of the final DEF and agree with the pin
order listing. A pin shape reaches 0.084 um into the die and is 0.024 um wide on M4 and M5,
and it reaches 0.070 um and is 0.032 um wide on M6 and M7. The ODU pins stay in the band above
the macro row, and the north pins other than ``scan_clk`` lie above the western payload pair,
where the APB slave is placed.


Supply pins and power grid
--------------------------

The block's supply pins are its M9 straps, which run north to south over the whole core,
macros included. The chip's grid lands on them.

.. list-table:: Supply pins, from the final layout
   :header-rows: 1
   :widths: 10 12 14 64

   * - net
     - layer
     - shapes
     - position
   * - ``VDD``
     - M9
     - 39
     - 0.8 um wide, every 7.2 um from x 7.56 to 281.16 um (centres), y 2.151 to 142.029 um
   * - ``VSS``
     - M9
     - 43
     - 39 straps 0.8 um wide, every 7.2 um from x 3.96 to 277.56 um, y 2.12 to 142.06 um.
       Four shorter ones over the gaps of the macro row, at x 113.80, 128.60 and 145.72 um
       (y 2.12 to about 88 um) and at x 251.00 um (y 49.67 to 81.04 um).

.. list-table:: Power grid
   :header-rows: 1
   :widths: 14 18 68

   * - layer
     - width
     - arrangement
   * - M1, M2
     - 0.018 um
     - rails along every cell row (0.27 um)
   * - M8
     - 0.1 um
     - east to west straps, each net every 42 rows (11.34 um) and the other net 21 rows on,
       each midway between two rails so that every rail keeps its stack to M9
   * - M9
     - 0.8 um
     - north to south straps, each net every 7.2 um, ``VDD`` and ``VSS`` 3.6 um apart, so that
       every SRAM, the 8.36 um wide ones included, has a whole strap of each net
   * - vias
     -
     - stacks from M2 to M9 two cuts wide, M8 to M9, and from the SRAMs' M4 pins to the M9
       straps that cross them

Signals route on M2 to M7 (s) and never on M8 or M9.


Power and IR drop
-----------------

.. list-table:: Power and static IR drop on the workload run, whole sign-off run of
   commit a2a2bba
   :header-rows: 1
   :widths: 60 40

   * - figure
     - value
   * - power of one block at TT
     - 68.2 mW (s)
   * - SRAM macros
     - 55.4 mW (s)
   * - registers
     - 7.5 mW (s)
   * - clock network
     - 4.0 mW (s)
   * - other logic
     - 1.2 mW (s)
   * - leakage, included in the above
     - 1.5 mW (s)
   * - twelve blocks (twelve times the first row)
     - 818 mW
   * - static drop on ``VDD``
     - 2.41%, 16.9 mV (s)
   * - static drop on ``VSS``
     - 2.66%, 18.6 mV (s)
   * - worst place on both rails
     - the FIFO macro ``u_egress.u_fifo_high`` at (243.94, 65.76) um (s)

The activity comes from the bench run ``workload``, sustained full-rate traffic with every
clock at its period, simulated without cell delays, so glitch power is left out. The SRAM
row adds the 17.6 mW that the specification lists for the macros to the 37.8 mW that their
typical Liberty views give at the workload's activity, about 3.0 mW for each 256x256, 256x32
and 64x256 macro and 5.4 mW for each 64x64 FIFO macro (power report of the whole sign-off run
of commit beffabc). The IR analysis took the same 68.2 mW in total, so every macro carries
more than its listed power there, and the drop is conservative against those powers. The
SRAM power rests on typical-only views, so it is an estimate (section Typical-only SRAM
views). The IR drop is given as a share of 0.70 V, with ideal supplies at the M9 supply pins,
against a limit of 3% per rail. The drop of the chip's grid up to those pins adds to it.


Scan chains
-----------

The block is full scan. Every flop is in a chain except the reset synchronizers, and a chain
never leaves its clock tree. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``, and both
ports pass an AND gate with ``scan_mode``, so they are constant in functional mode. Each flop
passes its inverted output to the next, so a chain of odd length inverts the data from end to
end. A synchronizer's second stage follows its first stage in the chain.

.. list-table:: Chains, from the scan stitch log ``build/flow/3_1_scan.log`` of the
   release layout
   :header-rows: 1
   :widths: 30 25 25 20

   * - chains
     - tree
     - flops each
     - end to end
   * - 0 to 12
     - ``clk_pkt``
     - 596
     - direct
   * - 13
     - ``clk_pkt``
     - 595
     - inverted
   * - 14
     - ``clk_odu``
     - 477
     - inverted
   * - 15
     - ``pclk``
     - 77
     - inverted

That is 8,897 flops in 16 chains, 16 of them synchronizer first stages. To shift, set
``scan_mode`` high, which selects ``scan_clk`` at the three root muxes, and ``scan_en`` high,
which puts every flop on its scan input. Then clock ``scan_clk`` at up to 100 MHz, drive
``scan_in`` between edges and sample ``scan_out`` after the rising edge. Loading the longest
chain takes 596 cycles, 5.96 us at 10 ns. The functional clocks may keep running meanwhile,
since the root muxes hold them off. ``make scan-shift`` shifts a pattern through every chain
of the routed netlist and checks each chain's length and polarity. It runs with every reset
pin high.


Typical-only SRAM views
-----------------------

The kit's SRAM views are typical only. Their timing (read data 218 ps after the clock, 50 ps
setup and hold) serves every corner, with a 10% derate on the macros' delays in both modes,
so every figure that rests on them is an estimate:

* every setup and hold slack of a path into or out of a macro, and so the worst slacks of
  section Block and views wherever such a path sets them (the worst setup path ends at a
  window bank's ``ce_in`` pin),
* the SRAM power, and with it the total power and the IR drop.

The port arcs of the timing models start and end at registers and carry no macro delay. The
GDS holds empty cells for the SRAMs, since the kit ships no layout for them, and the sign-off
DRC and LVS took each macro as its LEF pins. The chip must merge real SRAM layouts, and check
them, before its own DRC and LVS.


ECOs
----

The last timing repair of the flow is its ECO stage, which runs on the routed database ahead of
fill (the minehead-iwf specification, section ECOs). It judges SS, TT and FF in both modes,
each in a session of its own, and passes a layout on unchanged when setup is met and hold has
at least 5 ps at every corner. On the release layout the judges read the worst hold after
routing as -1.6 ps at FF, so the stage's repair added 1,230 delay cells, resized 16 cells and
routed the touched nets again. The judges then read +9.5 ps of hold at FF, +20.4 ps at TT and
+35.1 ps at SS in the functional mode, and +12.6, +20.4 and +35.0 ps in shift mode (ECO stage
logs ``build/flow/5_3_eco*.log``). The sign-off command read +6.6 ps at FF in the functional
mode (s). The released views describe the layout after this stage.

A change after the release is made as an ECO on the frozen database, so that ``make gds``
still rebuilds the released layout from the release commit. The ECO starts from that database and
writes a new one in a build folder of its own, and its own sign-off configuration holds it to
the same limits and lists the released database as frozen, so that the cells and nets that
moved are counted. The chip must then take every view from the ECO's database.

ECO 2 takes every patch below. Carried into the routed database by cones, they would replace a
third of the logic, so ECO 2 lays the patched copy out anew with the frozen scripts and
constraints, keeping the released layout's ports, pins, pin order and outline (run record ECO 2).
Its abstract and timing models stand in ``views/eco2``; the abstract equals release 1.1's, and
the timing models differ. Every other figure of these notes describes release 1.1. ECO 2's clock
insertion at SS is 295.6 ps for ``clk_pkt``, 162.9 ps for ``clk_odu`` and 173.5 ps for
``pclk`` (release 1.1: 304.9, 169.5 and 166.3 ps), so a chip that takes ECO 2 must take its
views and balance its trees again. ECO 1, which took the first eleven patches, is replaced by
ECO 2; its views stay in ``views/eco1``.

The fix of the drop counters (section Open) is ready as an RTL patch,
``eco/counter_drops.patch``, with a bench patch that checks both drop counters exactly. ``make
eco-rtl`` applies them to copies of the RTL and the bench and runs the drop-counter, scheduler,
reset and bench checks there, and all of them pass (run record Drop-counter RTL patch), as does
the FIFO cut test added since (run record Own checks after release 1.1, sections Egress FIFO cut
test and FIFO cut test with frame starts and cut segments of packets in bursts). A synthesis of
the patched copy changes the input cones of three registers of the sequence unit, about 21
cells, so the ECO would be small. The released views still count as the frozen RTL does.

The fix of the ODU markers while ``odu_valid`` is low (section Open) is ready as
``eco/odu_idle_markers.patch``. It ANDs the six marker outputs with ``odu_valid``, so each gains
a gate after its output register, as ``odu_valid`` already has. ``make eco-rtl`` applies it with
the other patches and passes. It is laid out and signed off in ECO 1 and again in ECO 2 (run
record Own checks after release 1.1, section Egress faults that passed the FIFO cut test).

The fix of counter 0 for a packet without ``pkt_tlast`` on word 4 (section Open) is ready as
``eco/count_at_tlast.patch``: the receiver counts received and malformed packets one cycle after
each ``pkt_tlast``. ``make eco-rtl`` applies it with the other patches and passes. It is laid
out and signed off in ECO 1 and again in ECO 2 (run record Own checks after release 1.1, section
Faults that passed the bench and every directed test).

The fix of a rolled-back first packet (section Open) is ready as ``eco/rollback_first.patch``,
which keeps the flow started. ``make eco-rtl`` applies it with the other patches and passes. It
is laid out and signed off in ECO 1 and again in ECO 2 (run record Own checks after release 1.1,
section Sequence faults and two departures).

The fixes of a rollback that meets a disable's flush and of the playout's priority on the
context macro (section Open) are ready as ``eco/rollback_flush.patch`` and
``eco/playout_priority.patch``. The first counts a rollback on a flow whose flushing flag is set
as flushed; the second keeps a register read or clear off the context macro while a pick could
commit, and lets a commit start in a counter read's second cycle. With them the latency at depth
1 is unchanged (13.862 to 14.956 ns in the ports' rules test). ``make eco-rtl`` applies them
with the other patches and passes, both checks included. They are laid out and signed off in ECO
1 and again in ECO 2 (run record Own checks after release 1.1, section Patches for the rollback
against a flush and the playout's priority).

A synthesis of the copy with all eleven patches (``make eco-synth``) gave 38,973 cells against
the frozen RTL's 38,732 and, by the synthesis's own layout estimate, the 941 ps clock met with
20 ps to spare against 19 ps. The sign-off command's design, bench, coverage and mutant checks
pass on a clone with every patch, with the frozen RTL's bench figures. ECO 1 laid all of them
out, and ECO 2 lays them out with three more (run record Own checks after release 1.1, sections
Synthesis of the patched copy and Sign-off's RTL checks on the patched copy).

For the two departures around a resynchronization's flush walk (section Open) either the RTL or
the specification may change; ECO 1 and ECO 2 take the RTL's fixes, and whether ECO 2 is the
next release is open. The RTL's fixes are ready as ``eco/walk_eligibility.patch``, which holds a
flow whose old window is being walked as if a packet of it were in the sequence loop, so it is
not picked, and ``eco/walk_duplicate.patch``, which judges a slot that the walk still holds as
taken in the sequence decision. ``make eco-rtl`` applies them with the other patches and passes,
both checks included. They are laid out and signed off in ECO 1 and again in ECO 2 (run record
Own checks after release 1.1, section Patches for the resynchronization walk).

The fixes of the four faults that release 1.1 and ECO 1 share (section Open) are
``eco/unaccepted_window.patch``, which starts a first packet's window whenever the pool has a
segment and writes the last accepted number only for an accepted packet,
``eco/flush_commit_idle.patch``, which lets a disable's flush commit only while the flush engine
is idle, and ``eco/bridge_held_fields.patch``, which takes the reset off the APB bridge's held
address, direction and write data. ``make eco-rtl`` applies them after ECO 1's patches and
passes, the four checks included. They are laid out and signed off in ECO 2 (run record ECO 2).


Open
----

* The ODU markers depart from the interface specification, section ODU words, while
  ``odu_valid`` is low: the frozen RTL leaves ``odu_flow``, ``odu_sos``, ``odu_ais``,
  ``odu_sof``, ``odu_sof_lane`` and ``odu_mfs`` of the last word on the pins after it is taken
  and in the first cycle of a reset, where the specification asks for them low. In the FIFO cut
  test 471 of the 1,453 ``clk_odu`` cycles with ``odu_valid`` low showed a marker. The mapper
  must read the markers only with ``odu_valid`` high, as it reads ``odu_data``, until the fix
  of section ECOs is taken. The check (``make idle-markers``, run by ``make signoff``) stands as
  an open sign-off item, so the block is not signed off while it fails.
* A first packet found malformed at its word 1 leaves its flow unstarted, and an eighth far
  jump that is not accepted, malformed at its word 1 or finding the pool empty, sets the flow's
  last accepted number to its own, in release 1.1 and ECO 1. The first packet's number is then
  never played as AIS, and counter 9 misses the next packet's misorder. The checks (``make
  first-malformed`` and ``make unaccepted-last``) stand as open sign-off items; ECO 2 mends
  both (section ECOs).
* In release 1.1 and ECO 1, a disable's flush whose request enters the sequence loop in the
  cycle of another flow's resynchronizing decision restarts the busy flush engine, and the
  segments left in the resynchronization's walk never return to the pool, which then shrinks
  at each such meeting until ``rst_pkt_n``. The directed test met it at 4 of 25 offsets, and
  each meeting lost a segment (``make flush-resync``, an open sign-off item). Software can't avoid it, since the far jumps
  come from the network; it should watch the free count in ``STATUS`` against the segments that
  the flows hold and reset the packet side when segments are lost. ECO 2 mends it.
* In release 1.1 and ECO 1, ``presetn`` clears the APB bridge's held address, direction and
  write data together with its request, while the register file may still see the request and
  copy the changing fields, so a write cut by ``presetn`` can take effect with some bits
  changed or at another address. The chip should assert ``presetn`` only with no APB access in
  flight. The check (``make held-fields``) stands as an open sign-off item; ECO 2 mends it.
* A rolled-back first packet (one found malformed at its end) clears the flow's started flag,
  where the minehead-iwf specification, section Rollback, leaves the flow started with its
  base set. The flow's next packet is then a first packet again, and the numbers before it are
  not played as AIS. The check (``make rollback-first``) stands as an open sign-off item.
* A packet for a slot that still waits for the flush walk of a resynchronization is accepted
  and counted as a misorder, where the specification, section Resynchronization, drops it as a
  duplicate. No segment is lost, and the packet is played. The check (``make
  walk-duplicate``) stands as an open sign-off item; whether the RTL or the specification
  changes is open, and the RTL's fix is ready (section ECOs).
* A resynchronized flow can be picked while the flush engine still walks its old window, where
  the specification, section Playout, keeps a flow that is being flushed from a pick. In the
  directed test the flow was picked twice during the 17 cycles of its walk, and its segments
  were played whole; no segment is lost. The check (``make walk-eligibility``) stands as an open
  sign-off item; whether the RTL or the specification changes is open, and the RTL's fix is
  ready (section ECOs).
* A packet found malformed at its end whose rollback lands after its flow's disable, up to and
  in the cycle in which the flush reaches the flow, frees its segment without counting it as
  flushed, so counter 15 is one short of the specifications' count. No segment is lost. The
  check (``make rollback-flush``) stands as an open sign-off item; its fix is ready for a later
  ECO (section ECOs).
* A per-flow counter read or an enable's context clear can take the context macro ahead of a
  ready playout commit, where the interface specification, section Where requests meet, gives
  the playout priority. It moves the commit by one or two ``clk_pkt`` cycles; the worst
  latency measured in the sweep, 16.78 ns, stays under the 17.017 ns limit. The check (``make
  playout-priority``) stands as an open sign-off item; its fix is ready for a later ECO
  (section ECOs).
* Counters 0 and 8 take a packet without ``pkt_tlast`` on word 4 at its word 4, where the
  interface specification, section Global counters, counts one at every ``pkt_tlast``. Only a
  read while such a packet waits for its ``pkt_tlast`` shows it, and the totals are the same.
  The check (``make tlast-count``, run by ``make signoff``) stands as an open sign-off item.
* The drop counters depart from the interface specification (sections Registers and Where
  requests meet) in two cases. The directed test ``tests/counter_race_tb.sv``
  (``make counter-race``, run by ``make signoff``) fails 5 of its 9 cases on the frozen
  RTL. A packet whose label matches only a disabled flow, for example label 0 after
  ``rst_pkt_n``, when every flow holds label 0 and is disabled, is counted as a disabled-flow
  drop (counter 7) instead of an unknown label (counter 6). A packet whose flow is disabled
  in its decision cycle is counted as accepted and its segment as flushed (counters 1 and
  15), instead of as a disabled-flow drop. Software that reads these counters must allow for
  both cases until the fix of section ECOs is taken. The test stands as an open sign-off
  item, so the block is not signed off while it fails.
* In shift mode the ODU tree's latest sink is 344.1 ps after the ``scan_clk`` pin at SS, 6 ps
  under the 350 ps insertion limit (``scripts/clock_report``). Its branch runs 276 um with
  six buffers, and moving its nets onto M6 and M7 changed the insertion by under 1 ps (run
  record Closure on the full lock), so the delay lies in the buffers. A change to the
  north-east corner or to the branch must be checked against this limit.
* The SRAM views are typical only, so every figure that passes through a macro is an
  estimate (section Typical-only SRAM views).
* There is no timing model for the scan shift mode. The chip must time its scan paths to and
  from the block flat, with the routed netlist, the parasitics and
  ``minehead_iwf_shift.sdc``. That SDC holds ``scan_en`` at 1 on the scan flops' SE pins and
  leaves the clock gates' SE pins free, so that plain OpenSTA clocks every register behind
  the gates.
* The constraints have no capture mode (``scan_mode`` high, ``scan_en`` low), in which the
  three trees carry ``scan_clk`` together and the paths between them are real.
* The sign-off DRC fails only on rules that the kit's stock blocks keep, and it found no
  marker there. It left 52,917 markers in 17 rules that stock blocks also break unjudged, and
  it ran on 87 of the die's 435 windows (s). The kit has no LVS deck, so LVS traced the GDS's
  metal and vias to the cells' pins without extracting devices (s).
* A flood of two-word packets, one header every other cycle, for two flows whose segments are
  due stops those flows' playout for as long as it lasts, in release 1.1 and in ECO 2, and in
  ECO 2 it also holds back a per-flow counter read or an enable for as long. In a measured flood
  of 2,000 ``clk_pkt`` cycles the read took 53.5 ns on release 1.1 and 1,933.5 ns on ECO 2
  (``make packet-flood``). The fabric should not send such traffic, and software should allow
  for an access that lasts as long as a flood. Bursts of resynchronizations over all 44 flows
  lengthened a read by at most 13.1 ns at the ports, on both RTLs, in a measurement at eight
  phases (``make resync-burst``).
* The open items of the testbench are listed in the project overview, section Status.
