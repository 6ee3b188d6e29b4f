..
   ----------------------------------------------------------------------------
   integration.rst  Notes for chip integration of the ulmac block
   ----------------------------------------------------------------------------

==================================
Flatonia-ULMAC Integration Notes
==================================

.. sectnum::
   :depth: 2

Block
=====

Flatonia-ULMAC is a hard macro on the ASAP7 kit, and the modem places two
instances of it, one for each uplink cell group. Each instance takes grants
and descriptors on its west edge, reads payload from the NoC on its north
edge, exchanges it with the PDCP cipher engine on its east edge and feeds the
LDPC encoder on its south edge. The ports, formats and registers are
specified in the Flatonia-ULMAC Interface document, and the design in the
Flatonia-ULMAC Specification.

The figures in these notes come from the final layout of run eco-8 and from
the views that run views-5 wrote from it, unless a row names another run.
Run eco-8 takes the routed database of run closure-2 (commit 36cdd3a, a
clean checkout) and runs on it the repair stage of commit b12be9e. Every
stage up to detailed routing has the same inputs at both commits, so the
placement, clock tree and routing are closure-2's. The repair stage swaps
88 cells on failing setup paths to a lower threshold, with the port budgets
now taken from a reference register found on the extracted parasitics, and
moves the leaf buffer that launches the last hold path one threshold up
(``clkbuf_3_0__f_u_descriptor_rings.queue0_clock``, ``BUFx16f_ASAP7_75t_SL``
to ``BUFx16f_ASAP7_75t_L``). Neither change moves a wire.

Release 1.1 (commit 8b4a8e0, run release-1.1) rebuilt this layout from a
clean checkout in one ``make signoff``. Every figure that the run prints,
from the tree stage to sign-off's setup and hold slack, equals closure-2's
and eco-8's, and its sign-off ends ``SIGNOFF OPEN`` with 26 groups
passing (open: clocks, ir and power). Run views-6 wrote the views again
from release 1.1's final layout, and its model comparison gives views-5's
figures to 0.1 ps. The database hashes differ from eco-8's (the cause was
not traced), so the hash quoted below is eco-8's and the views of
release 1.1 carry their own in their README.

Run crossing-1 is the first layout of the RTL with the APB crossing's
start-up wait (design review DR-18), and the one that ``make`` now builds.
Its new synthesis moved the outline to 285.552 x 205.200 um and the
placement, and it misses setup by 54.3 ps and hold by 41.9 ps (the
README's target table lists each miss). Run views-7 wrote the views from
it, and they give its outline, pin positions and timing. The figures below
are eco-8's unless a row names run crossing-1.

The die is 282.528 x 203.040 um (57,364 um2), and the core sits 2.16 um
inside it on every side. Signals are routed on M2 to M7, and M8 and M9 carry
the power straps.

The block is not signed off. Sign-off on the layout of run eco-8 (``make
signoff`` at commit b12be9e) ends ``SIGNOFF FAIL`` with 25 groups passing.
Setup and hold pass at every corner in both modes, with +5.3 ps of setup at
SS and +0.5 ps of hold at FF. The slack group fails only on its pending
row, which has nothing left to cover. The clocks group is open on the
clock-pin slew at TT (`Insertion delay and skew`_), and the ir and power
groups stop on the limits' 0 mW macro powers before any analysis (`Static
drop`_). The block's own clock check misses insertion at SS and skew at
every corner. The misses stand in the sign-off configuration's pending
list, and the figures will change with the layout that closes them.

Hand-off views
==============

``make views`` writes the views below into ``build/views/`` from the final
layout, and ``make views-only VIEWS_RESULTS=folder`` writes them from an
existing results folder without running the flow. The folder's README names
the layout and its hash.

The views now handed over were written by run views-5 from the final
layout of run eco-8 (``6_final.odb``, sha256 b83e7b7d...). They are listed
below with the run that made each one.

.. list-table::
   :header-rows: 1
   :widths: 16 24 40 20

   * - View
     - File
     - Content
     - Run
   * - GDS
     - ``ulmac.gds``
     - the final layout as the flow streams it, with the platform's layer
       map, filler, decap and tap cells included
     - eco-8, copied and checked by views-5
   * - LEF abstract
     - ``ulmac.lef``
     - outline, pins with their layers, obstructions (`What the abstract
       obstructs`_)
     - views-5
   * - Liberty
     - ``ulmac_slow.lib``, ``ulmac_typical.lib``, ``ulmac_fast.lib``
     - timing model at SS, TT and FF in the functional mode, each written
       in a session of its own
     - views-5, estimates (typical-only SRAM timing)
   * - Netlist
     - ``ulmac.v``, ``ulmac_physical.v``
     - the final netlist without physical-only cells, and with them and
       the supply connections
     - views-5
   * - SPEF
     - ``ulmac_slow.spef``, ``ulmac_typical.spef``, ``ulmac_fast.spef``
     - extracted parasitics for each corner
     - views-5
   * - SDC
     - ``ulmac_func.sdc``, ``ulmac_shift.sdc``
     - the functional and scan-shift constraints that sign-off reads
     - views-5, from the flow's constraints
   * - Scan chains
     - ``ulmac_scan_chains.txt``
     - the 16 chains in shift order, with the polarity of each flop
     - closure-2's tree stage, kept by eco-8, copied by views-5

The views have the limits below, which the parent must allow for.

- The SRAM macros have typical-only timing views, and every corner's
  session reads them. The three Liberty models are therefore estimates, and
  each says so in its header.
- The models are written from the functional constraints without
  ``set_driving_cell``, because the driver of the ``clk`` port would
  otherwise enter every arc of the model. They hold no OCV derate and no
  clock uncertainty. Sign-off times the block with a 5% derate on cells and
  nets (10% on the SRAMs), so the parent applies its own derate to the
  model's arcs.
- The models carry the block's insertion delay in every clock-to-output and
  setup arc and give it again as clock-tree-path arcs on ``clk``. Under an
  ideal clock OpenSTA takes that insertion off again, so the models are
  meant for timing with propagated clocks, once the parent's tree is built.
- The kit has one set of extraction rules, so the three SPEF files hold the
  same values.
- The kit has LEF views of the SRAM macros only, so their cells are empty in
  the GDS. The kit has no metal-fill rules, and the layout has no metal
  fill.
- The SDC files read the sign-off tool's port-budget helper
  (``/opt/signoff/sdc.tcl``), which sets each port delay against the mean
  clock arrival at the port registers.

Pins
====

Signal pins
-----------

The signal pins are on M4 on the east and west edges and on M5 on the north
and south edges, 24 nm wide and 84 nm deep from the die edge (``clk``
384 nm deep). Pins of one group are at least two tracks apart, and the north
and south windows leave three M5 tracks (0.144 um) per pin. The groups in
the LEF abstract of run views-5 are listed below, with the span from the
first to the last pin centre along the edge in die coordinates (x on the
north and south edges, y on the east and west edges).

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 10 44

   * - Group
     - Edge
     - Layer
     - Pins
     - Span (um)
   * - ``axi_*``
     - north
     - M5
     - 328
     - 117.660 to 164.796
   * - ``cipher_out_*``
     - east
     - M4
     - 271
     - 133.884 to 165.756
   * - ``cipher_in_*``
     - east
     - M4
     - 265
     - 76.092 to 101.436
   * - ``encoder_*``
     - south
     - M5
     - 269
     - 126.588 to 161.244
   * - ``clk``
     - south
     - M5
     - 1
     - 141.276
   * - ``rst_n``
     - south
     - M5
     - 1
     - 121.308
   * - ``grant_*``
     - west
     - M4
     - 66
     - 130.620 to 202.236
   * - ``descriptor_*``
     - west
     - M4
     - 98
     - 116.892 to 202.140
   * - ``apb_*``
     - west
     - M4
     - 82
     - 91.836 to 101.340
   * - ``pclk``, ``presetn``, ``test_mode``
     - west
     - M4
     - 3
     - 97.116, 98.364, 99.132
   * - ``scan_*``
     - west
     - M4
     - 33
     - 90.204 to 101.436

Supply pins
-----------

``VDD`` and ``VSS`` are pins on the M9 straps, 1.6 um wide, which alternate
every 2.72 um across the die. The straps in the LEF abstract of run views-5
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 12 40 36

   * - Pin
     - Straps
     - Left edges (um)
     - Extent in y (um)
   * - ``VDD``
     - 51
     - 5.396 + 5.44 k, k = 0 to 50
     - 2.151 to 200.889
   * - ``VSS``
     - 51
     - 2.676 + 5.44 k, k = 0 to 50
     - 2.151 to 200.889

Interfaces
==========

Port budgets
------------

Each budget below is the external input or output delay that the peer may
use, counted from the mean arrival of ``clk`` at the block's port registers.
For an input, the peer's clock arrival, clock-to-output and wire to the
block's pin must lie within the budget after that mean arrival. For an
output, the wire from the block's pin and the peer's setup must fit within
the budget before the next such edge. Sign-off times the block's side with a
BUFx4_ASAP7_75t_R driving each input and a 10 fF load on each output, and the
peers must present no slower driver and no larger load. The time left inside
the block is what remains of the 909 ps period after the budget and the
27 ps setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 16 30

   * - Interface
     - Edge
     - Clock
     - Budget
     - Left inside
   * - AXI4 read master (NoC stop)
     - north
     - ``clk``
     - 450 ps
     - 432 ps
   * - Cipher request and return
     - east
     - ``clk``
     - 320 ps
     - 562 ps
   * - Encoder
     - south
     - ``clk``
     - 365 ps
     - 517 ps
   * - Grant (uplink scheduler), descriptor (layer-2 processor)
     - west
     - ``clk``
     - 500 ps
     - 382 ps
   * - APB slave
     - west
     - ``pclk``
     - 4 ns
     - 5.97 ns
   * - ``scan_in``, ``scan_out``, ``test_mode``, functional mode
     - west
     - ``clk``
     - 40% of the period
     - 518 ps

The reset inputs have no budget. ``rst_n`` reaches the valid and ready
outputs through one combinational path (`Resets`_), which the constraints
bound to 909 ps from the pin, and ``presetn`` reaches ``apb_pready`` within
10 ns.

Peers
-----

The block expects the following of its peers:

- The NoC stop ties off the AXI read-address signals that are not ports
  (lock, cache, protection, QoS, region, user) as the system's memory policy
  needs. The block has no write channels. It issues 128-byte aligned INCR
  bursts of four 32-byte beats with up to ``TRACKER_DEPTH`` (24) IDs
  outstanding, and holds ``axi_rready`` high. The rated throughput assumes
  300 cycles of memory latency.
- The layer-2 processor offers no descriptor for a channel whose
  ``descriptor_full`` bit it has seen high. Two places are reserved for
  descriptors already on their way. A descriptor beyond that is dropped and
  counted, and the other channels are not held up. PDU buffers aligned to
  128 bytes give the rated throughput.
- The uplink scheduler sends a free-running slot count modulo 65,536 in
  units of the configured slot duration, not the slot number within a frame.
- The cipher engine returns each packet in order, with the same beat count
  and byte counts as it was sent.

Clock
=====

Clocks and modes
----------------

``clk`` runs at 909 ps in the functional mode and is shared with the cipher
engine and the encoder. ``pclk`` runs at 10 ns and is asynchronous to
``clk``, so no timing relationship between them is needed. In the scan-shift
mode ``clk`` is the shift clock at 10 ns and also clocks the APB domain
through the test clock mux, and ``pclk`` is unused.

Insertion delay and skew
------------------------

The table below gives the block's own clock check on the extracted final
layout of run eco-8, one session a corner, with the drivers and derates of
sign-off. Insertion is the latest (late-derated) arrival at a register or
SRAM clock pin from the ``clk`` pin. Skew is the spread of arrivals over all
17,534 clock pins of ``clk``, 13 SRAM pins included. The mean is the mean
arrival at the 17,521 registers, against which the port budgets count, and
the port spread is the largest distance of one of the 1,908 port registers
from that mean.

.. list-table::
   :header-rows: 1
   :widths: 16 17 17 17 17 16

   * - Corner
     - Insertion
     - Skew
     - Mean
     - Port spread
     - Limits
   * - SS
     - 360.1 ps
     - 107.6 ps
     - 261.5 ps
     - 36.0 ps
     - 350, 80, 45 ps
   * - TT
     - 302.3 ps
     - 98.5 ps
     - 211.8 ps
     - 30.3 ps
     - 350, 80, 45 ps
   * - FF
     - 274.0 ps
     - 95.9 ps
     - 187.3 ps
     - 27.8 ps
     - 350, 80, 45 ps

Insertion misses the specification's 350 ps at SS, and skew misses its 80 ps
at every corner. The port spread meets its limit at every corner. The late
end at every corner is ``u_staging_ring.g_bank[2].write_data_q[108]``. Its
clock comes through the third bank's write-gate clone
``u_staging_ring.g_bank[2].u_write_gate.u_icg_clone``, which hangs with
eight other clock gates on one root leaf net that spans 52 um
(``clknet_leaf_34_clock_root``, traced in run closure-2). The early end at
SS and TT is ``u_read_tracker.r_data_q[136]``, and at FF the clock pin of
the reorder buffer's high SRAM. The figures equal those of run closure-2,
since the repair stage moved only one leaf buffer and neither end hangs on
it.

The clock-pin slew misses as well. The same check reads the slew at every
one of the 22,842 pins of the clock tree, and at TT 62 of them exceed the
specification's 60 ps, 8 of them register or SRAM clock pins. The worst is
137.5 ps at the clock pin of the write-gate clone above. Sign-off counts 8
of its 17,601 clock pins over the limit at TT in both modes, the worst at
131.8 ps at ``u_staging_ring.g_bank[3].write_data_q[89]``. At SS and FF the
worst tree-pin slew is 142.0 and 136.9 ps at the clone's clock pin, and the
constraints set no clock-path limit there. The SRAM clock-pin loads come
from typical-only views, so the figures at the SRAM pins are estimates.

The Liberty models of run views-5 give the clock-tree-path arcs below on
``clk``, without derate and with an ideal input slew. They are the earliest
and latest arrivals at the block's clock pins, rise and fall. They include
the SRAM clock pins, whose loads come from the typical-only views, so the
arcs are estimates.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Model
     - Corner
     - Minimum (rise, fall)
     - Maximum (rise, fall)
   * - ``ulmac_slow.lib``
     - SS
     - 209.6, 222.5 ps
     - 333.0, 362.1 ps
   * - ``ulmac_typical.lib``
     - TT
     - 170.4, 181.0 ps
     - 281.6, 308.6 ps
   * - ``ulmac_fast.lib``
     - FF
     - 150.7, 154.6 ps
     - 256.4, 280.3 ps

To balance the block against the cipher engine and the encoder, the parent's
tree must bring ``clk`` to each peer's registers at about the block's mean
register arrival (261.5 ps at SS after the ``clk`` pin on eco-8), since the
port budgets count from that mean.

Timing model against the block
------------------------------

Run views-5 timed the Liberty models against the block's own netlist and
SPEF in OpenSTA (``make views-compare``), at an input and an output of three
interfaces. Both sides were timed without derate, without clock uncertainty
and without a driving cell, with a 10 fF load on each output and the ``clk``
edge at the pin as the reference. Clock-to-output is the latest arrival at
the output pin, and setup is the time the input must arrive before the
``clk`` edge. The last column gives the block under the conditions of
sign-off (5% OCV, 10% on the SRAMs, BUFx4 drivers on every input and on
``clk``), which the model leaves to the parent. The results are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 16 8 13 13 13 17

   * - Port
     - Quantity
     - Corner
     - Model
     - Block
     - Model minus block
     - Block, sign-off conditions
   * - ``axi_arvalid``
     - clock-to-output
     - SS
     - 532.9 ps
     - 535.2 ps
     - -2.3 ps
     - 572.5 ps
   * - ``axi_arvalid``
     - clock-to-output
     - FF
     - 354.1 ps
     - 355.9 ps
     - -1.8 ps
     - 378.6 ps
   * - ``axi_rvalid``
     - setup
     - SS
     - 76.0 ps
     - 76.0 ps
     - 0.0 ps
     - 90.2 ps
   * - ``axi_rvalid``
     - setup
     - FF
     - 2.2 ps
     - 2.2 ps
     - 0.0 ps
     - 10.7 ps
   * - ``cipher_out_valid``
     - clock-to-output
     - SS
     - 617.8 ps
     - 618.4 ps
     - -0.6 ps
     - 659.9 ps
   * - ``cipher_out_valid``
     - clock-to-output
     - FF
     - 412.5 ps
     - 413.0 ps
     - -0.5 ps
     - 438.6 ps
   * - ``cipher_in_valid``
     - setup
     - SS
     - 183.9 ps
     - 183.9 ps
     - 0.0 ps
     - 232.1 ps
   * - ``cipher_in_valid``
     - setup
     - FF
     - 53.2 ps
     - 53.2 ps
     - 0.0 ps
     - 77.9 ps
   * - ``encoder_valid``
     - clock-to-output
     - SS
     - 575.8 ps
     - 576.6 ps
     - -0.8 ps
     - 616.0 ps
   * - ``encoder_valid``
     - clock-to-output
     - FF
     - 367.2 ps
     - 368.1 ps
     - -0.9 ps
     - 391.3 ps
   * - ``encoder_ready``
     - setup
     - SS
     - 195.8 ps
     - 195.8 ps
     - 0.0 ps
     - 228.2 ps
   * - ``encoder_ready``
     - setup
     - FF
     - 56.1 ps
     - 56.1 ps
     - 0.0 ps
     - 69.1 ps

Under the same conditions the models give setup exactly, and clock-to-output
0.5 to 2.3 ps earlier than the block. The model's setup arcs are single
values that do not depend on the input slew. The conditions of sign-off add
22.7 to 41.5 ps to clock-to-output and 8.5 to 48.2 ps to setup, and the
parent covers that difference with its own derate and drivers. The figures
at ports whose paths reach an SRAM would also rest on the typical-only SRAM
views. None of the six ports above has such a path. A timing session on
the netlist and SPEF of run views-5 traced up to 20 of the worst paths at
each port at SS, and none passes an SRAM pin.

Resets
======

Each domain has one active-low reset, ``rst_n`` for ``clk`` and ``presetn``
for ``pclk``. Each is asserted asynchronously and released through a two-flop
synchronizer inside the block, so the parent may assert and release either
at any time. From the assertion, without a clock edge, every valid and ready
output of that domain is 0, and no port offers or accepts a transfer. That
path from the reset pin is the only combinational path from an input to an
output. The minimum lengths are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Reset
     - ``clk`` cycles
     - ``pclk`` cycles
     - Note
   * - ``rst_n``
     - 4 (3.64 ns)
     - none
     - and as long as the longest of the peers' own minimums
   * - ``presetn``
     - none
     - 4 (40 ns)
     - from the APB fabric

Each reset alone clears what the table below lists. Both may be asserted
together or in any order, and released in any order.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Clears
   * - ``rst_n``
     - The whole ``clk`` domain: grant queue, descriptor rings, tracker,
       reorder buffer, packer and staging ring are empty, and every register
       returns to its reset value. The APB slave is not reset. An APB
       access that meets the reset, or starts within 8 ``pclk`` cycles
       after its release, may end with ``apb_pslverr`` = 1, and then has no
       effect.
       Software writes the configuration again afterwards.
   * - ``presetn``
     - The APB slave and its synchronizers only. Core traffic and the
       configuration held in the core go on unchanged, and an APB transfer
       in progress is abandoned.

``rst_n`` has the AMBA meaning of ARESETn for the AXI, cipher, encoder,
grant and descriptor interfaces. The NoC stop, the cipher engine, the
encoder, the uplink scheduler's grant port and the layer-2 processor's
descriptor port must be reset by the same signal and drop their outstanding
transfers in that reset. Otherwise read data or cipher packets issued before
a reset can return after it and be taken as new ones.

After ``rst_n`` rises, the ready outputs rise no earlier than the third
``clk`` edge, and a transfer offered from the first cycle after the release
is taken once ready rises. For 32 cycles after the release the token store
writes its reset words. Grants are accepted into the queue in that time and
scheduled afterwards.

Test
====

Functional operation
--------------------

In functional operation the parent must hold ``test_mode`` and ``scan_en``
at 0. The functional constraints and the Liberty models assume both at 0 by
case analysis. ``scan_out[15:0]`` is then 0, because each output is the AND
of its chain's last flop and ``test_mode``. ``scan_in[15:0]`` may be left at
any value, since no functional register captures it with ``scan_en`` at 0.

Scan shift
----------

Shift runs with ``test_mode`` and ``scan_en`` at 1, ``rst_n`` and
``presetn`` held at 1 and ``clk`` at 10 ns. ``test_mode`` bypasses the reset
synchronizers and clocks the APB domain from ``clk`` through the test clock
mux, and ``scan_en`` opens every clock gate. Each scan port has 40% of the
shift period as its budget. Only the functional and shift modes are timed, so
capture with ``scan_en`` at 0 and ``test_mode`` at 1 is not signed off.

Scan chains
-----------

The block has 16 chains and 17,597 scan flops in the chain file that the
tree stage of run closure-2 wrote and run eco-8 keeps, as run views-5 hands
it over. All flip-flops are in a chain except the four reset synchronizer
flops. The chain lengths are listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Chains
     - Flops each
     - Count
   * - 13 chains
     - 1,100
     - 14,300
   * - 3 chains
     - 1,099
     - 3,297

The chains are stitched in the layout and regrouped by clock leaf after the
tree, and the handed-over netlist holds them. The scan flops (``SDFHx1``,
and ``SDFHx2`` or ``SDFHx3`` where the flow upsized one) have only an
inverted output, so the data inverts along a chain, and
``ulmac_scan_chains.txt`` gives the polarity of each flop. The shift
simulation passes through all 16 chains on the final netlist of run
closure-2 (own scan check). It has not been run on the final netlist of
run eco-8, whose repair stage changes cell thresholds only and leaves every
chain connection as it is.

Power
=====

Grid connection
---------------

The parent's grid must connect to the block's ``VDD`` and ``VSS`` straps on
M9 (`Supply pins`_), through V9 from the Pad layer or by bumps on the
straps. The block's static IR drop is judged with ideal feed points on
those straps, so the parent must feed at least the points below. The array
has a 40 um pitch and is centred on the grid in both directions. Each rail
takes the strap nearest each 40 um column and a point every 40 um along it,
35 points a rail. The array is generated from the grid by
``flow/scripts/power/sources.tcl`` (``make power-sources``) into the
sign-off configuration. Its points on the grid of run pdn-2, which the
layout of run eco-8 has, are listed below, and each lies on an M9 pin of
the LEF abstract of run views-5.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Rail
     - x of the columns (um)
     - y of the rows (um)
   * - ``VDD``
     - 22.516, 60.596, 104.116, 142.196, 180.276, 223.796, 261.876
     - 21.520 to 181.520, every 40
   * - ``VSS``
     - 19.796, 57.876, 101.396, 139.476, 177.556, 221.076, 259.156
     - 21.520 to 181.520, every 40

Macro power
-----------

Static IR drop is analysed at the typical corner (0.7 V). Each SRAM is taken
at the 3.09 mW that its Liberty view gives it at the 909 ps period, whatever
its size, plus the macro power in the sign-off limits. The powers are listed
below against those of the specification's section Power grid.

.. list-table::
   :header-rows: 1
   :widths: 28 12 25 35

   * - Macro
     - Count
     - Specification
     - Analysed (Liberty and limits)
   * - ``fakeram_256x128``
     - 10
     - 4 mW
     - 3.09 + 0.91 = 4.0 mW
   * - ``fakeram_256x64``
     - 2
     - 2 mW
     - 3.09 + 0 = 3.09 mW
   * - ``fakeram_32x46``
     - 1
     - 1 mW
     - 3.09 + 0 = 3.09 mW

The 13 SRAMs are analysed at 49.3 mW in all, and each one at or above its
specified power.

Static drop
-----------

Sign-off's ir group judges the drop with the cells at the bench workload's
activity (67.35 mW in all on the layout of run crossing-1, 49.48 mW of it
in the SRAMs). Its result on that layout is listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 22 12 50

   * - Rail
     - Drop
     - Limit
     - Analysis
   * - ``VDD``
     - 0.83% (5.81 mV)
     - 2%
     - sign-off ir group, run crossing-1
   * - ``VSS``
     - 0.86% (5.99 mV)
     - 2%
     - sign-off ir group, run crossing-1

The grid of run pdn-2 has M8 and M9 pairs every 5.44 um and gives the
token store's SRAM M5, M6 and M7 straps of its own. The drop is measured
from the block's feed points, and the parent's grid down to those points
adds its own drop, so the chip's IR budget must share the rail's limit
between the parent and the block.

Placement
=========

Orientation
-----------

Every orientation is allowed, since the block's timing and drop do not
depend on it. The pins must still fall on the parent's tracks (M4 at a
0.048 um pitch from 0.012 um in y, M5 likewise in x) and the outline on its
sites (0.054 um) and rows (0.270 um). The block's width and height are whole
multiples of 0.048 um, so a mirrored copy moves its pins half a track off
the grid. The origin of the placed outline must therefore be as below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Orientation
     - x of the origin (um)
     - y of the origin (um)
   * - R0
     - multiple of 0.432
     - multiple of 2.16
   * - MY
     - 0.216 + multiple of 0.432
     - multiple of 2.16
   * - MX
     - multiple of 0.432
     - 1.08 + multiple of 2.16
   * - R180
     - 0.216 + multiple of 0.432
     - 1.08 + multiple of 2.16

A mirrored copy also swaps its pin edges. In MY the cipher pins face west
and the grant, descriptor, APB and scan pins east, and in MX the AXI pins
face south and the encoder and ``clk`` pins north.

Halo and blockages
------------------

The block needs no halo of its own, because its cells end 2.16 um inside the
outline. The parent should keep a 2 um placement halo on every edge, the
halo that the block gives its own SRAMs, whose pins are also at the edge on
M4. The parent's flow leaves out well taps in row segments shorter than its
tap pitch, so the block should be flush with a core edge or at least 14 um
from it and from other macros, as inside the block. The parent must also
keep the following off the block:

- signal routing on M8 and M9 over the outline, with a routing blockage
  there. The block was extracted with nothing above M7 but its straps, so
  a parent wire over it would couple to its M7 wiring unseen.
- power straps of its own on M4 and M5 in front of the pin windows of
  `Signal pins`_, where they would meet the pins.
- any cell, wire or via inside the outline on M1 to M7, which the abstract
  obstructs.

What the abstract obstructs
---------------------------

The LEF abstract of run views-5 obstructs the layers below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Layer
     - Obstruction
   * - M1 to M7
     - the whole outline
   * - M8
     - the 73 straps, 1.6 um high every 2.72 um from y = 2.676 um, from
       x = 2.676 or 5.396 um to x = 277.152 or 278.996 um
   * - M9
     - the 102 straps of `Supply pins`_, which are also the ``VDD`` and
       ``VSS`` pins

Between the straps M8 and M9 are left open, so that the parent's grid can
reach the M9 straps from above. The cut layers and the implant layers are
not obstructed.

Technology set-up for another block
===================================

A second block takes the technology set-up in ``flow/setup/`` unchanged.
Before synthesis its flow runs the set-up stage, ``generate.py --platform
$FLOW_HOME/platforms/asap7 --policy flow/setup/policy.toml --out FOLDER``,
and its ORFS configuration sets ``FLOW_SETUP`` to that folder and includes
``flow/setup/tech.mk`` first. The configuration of the stages from the
clock tree on includes the block's own configuration and then
``flow/setup/tech_route.mk``. The block sets none of the set's variables.

The variables divide as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Set by the block
     - Taken from the set-up
   * - ``DESIGN_NAME``, ``DESIGN_NICKNAME``, ``VERILOG_FILES``, ``SDC_FILE``
     - ``PLATFORM``, ``ASAP7_USE_VT``
   * - outline and floorplan (``PRE_FLOORPLAN_TCL``, ``FLOW_FLOORPLAN_TCL``,
       ``PLACE_DENSITY``)
     - ``FLOW_CELLS_TCL``, ``LAYER_PARASITICS_FILE``, ``MIN_ROUTING_LAYER``,
       ``MAX_ROUTING_LAYER``
   * - macros (``ADDITIONAL_LEFS``, ``ADDITIONAL_LIBS``,
       ``MACRO_PLACEMENT_TCL``)
     - ``CTS_BUF_LIST`` (the SLVT list from the clock tree on),
       ``ADDER_MAP_FILE``
   * - pins, grid and taps (``PRE_IO_PLACEMENT_TCL``, ``PLACE_PINS_ARGS``,
       ``PDN_TCL``, ``TAPCELL_TCL``)
     - ``CORNER``, ``CORNERS``, ``SLOW_LIB_FILES``, ``FAST_LIB_FILES``
   * - hooks (``POST_GLOBAL_PLACE_TCL``, ``POST_RESIZE_TCL``,
       ``PRE_CTS_TCL``, ``POST_CTS_TCL``, ``PRE_GLOBAL_ROUTE_TCL``,
       ``POST_GLOBAL_ROUTE_TCL``), clock-tree clustering, ``CTS_ARGS``
     - ``FLOW_SETUP_MARGIN_PLACE``, ``FLOW_SETUP_MARGIN_CTS``,
       ``FLOW_SETUP_MARGIN_GRT``, ``HOLD_SLACK_MARGIN``
   * - run control and route settings (``NUM_CORES``, ``OR_SEED``,
       ``GLOBAL_ROUTE_ARGS``, ``DETAILED_ROUTE_END_ITERATION``)
     - ``SLEW_MARGIN``, ``CAP_MARGIN``, ``USE_FILL``

Four duties stay with the block's flow:

- The platform overwrites ``DONT_USE_CELLS``, so the block's stage targets
  pass ``SETUP_DONT_USE_CELLS`` on ORFS's command line
  (``SETUP_SYNTH_DONT_USE_CELLS`` in synthesis).
- ORFS erases its own setup margin outside the stages it knows, so each
  repair hook sets ``SETUP_SLACK_MARGIN`` from ``FLOW_SETUP_MARGIN_PLACE``,
  ``_CTS`` or ``_GRT`` for its stage.
- A block that sets ``CTS_ARGS`` repeats ``-buf_list {$(CTS_BUF_LIST)}``
  in it.
- ``tech.mk`` is an input of every stage, ``tech_route.mk`` of the stages
  from the tree on, and the policy, generator and kit files of the set-up
  stage, so that a change of the set reruns what depends on it.
