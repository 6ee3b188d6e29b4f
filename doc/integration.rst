..
   ----------------------------------------------------------------------------
   integration.rst  Notes for chip integration
   ----------------------------------------------------------------------------

==================================
Flatonia-ULMAC Integration Notes
==================================

.. sectnum::
   :depth: 1

Block
=====

Flatonia-ULMAC is delivered as a hard macro, and the modem places two
instances, one for each uplink cell group. The outline is a rectangle at
1.4:1, sized from the synthesized area. The die is 282.528 x 203.040 um
(57,364 um2), and the core sits 2.16 um inside it on every side. The pins sit
on the edges that face their peers: AXI on the north edge, the cipher engine
on the east edge, the encoder, ``clk`` and ``rst_n`` on the south edge, and the
grant, descriptor, APB, scan, ``pclk`` and ``presetn`` pins on the west edge.
The ports, formats and registers are specified in the Flatonia-ULMAC Interface
document.

Views
=====

The views below are built from the routed block and handed over together.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - the routed layout
   * - LEF abstract
     - outline, pins, M1 to M7 obstructed over the core, power pins on the
       M9 straps
   * - Liberty
     - timing model of the block at the SS, TT and FF corners
   * - Netlist
     - gate-level Verilog with the scan chains stitched
   * - SPEF
     - extracted parasitics of the routed block
   * - SDC
     - constraints of the ``func`` and ``shift`` modes

Timing through the SRAM macros rests on typical-only macro views with a 10%
derate. The Liberty model's macro-related arcs are therefore estimates. The flow
files that the next modem block takes unchanged are handed over with the
views: the technology set-up, the dont-use, clock-tree and hold-fix cell
lists, the layer RC and the stage margins.

Clocks
======

``clk`` runs at 909 ps and is shared with the cipher engine and the encoder.
The block's insertion delay is at most 350 ps with at most 80 ps of skew, and
the chip's clock tree is balanced against that figure from the Liberty model.
Port budgets count from the mean clock arrival at the block's port registers.
``pclk`` runs at 10 ns and is asynchronous to ``clk``, and no timing
relationship between them is needed. In ``shift`` mode ``clk`` is the scan
clock at 10 ns and clocks the APB domain too, and ``pclk`` is unused.

Resets
======

``rst_n`` has the AMBA meaning of ARESETn for the AXI, cipher, encoder, grant
and descriptor interfaces. The NoC stop, the cipher engine, the encoder, the
uplink scheduler's grant port and the layer-2 processor's descriptor port must
be reset by the same signal and must drop their outstanding transfers in that
reset. Otherwise read data or cipher packets issued before a reset can return
after it and be taken as new ones.

Both resets may be asserted and released asynchronously, because each is
synchronized inside. The peers expect the requirements below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Requirement
   * - ``rst_n``
     - low for at least 4 ``clk`` cycles, and as long as the longest of the
       peers' own minimums. All registers return to their reset values,
       and software writes the configuration again after it.
   * - ``presetn``
     - low for at least 4 ``pclk`` cycles, from the APB fabric. The core and
       its traffic are not affected.

From the assertion of a reset every valid and ready output of that domain is
0. That path from the reset pin is the only combinational path from an input
to an output, and the chip's timing must allow it as an asynchronous path.

Port budgets
============

Each peer must meet its part of the budgets below. A budget is the external
input or output delay from the mean clock arrival at the block's port
registers, with a BUFx4 driver and a 10 fF load assumed at each port.

.. list-table::
   :header-rows: 1
   :widths: 30 15 20 35

   * - Group
     - Edge
     - Budget
     - Peer
   * - AXI4 read master
     - north
     - 450 ps
     - NoC stop
   * - Cipher request and return
     - east
     - 320 ps
     - PDCP cipher engine
   * - Encoder
     - south
     - 365 ps
     - LDPC encoder
   * - Grant, descriptor
     - west
     - 500 ps
     - uplink scheduler, layer-2 processor
   * - APB
     - west
     - 4 ns
     - APB fabric
   * - Scan
     - west
     - 40% of the period
     - test controller

Peers
=====

The block expects the following of its peers:

- The NoC stop ties off the AXI read-address signals that are not ports (lock,
  cache, protection, QoS, region, user) as the system's memory policy needs.
  The block has no write channels. It issues 128-byte aligned INCR bursts of
  four 32-byte beats with up to ``TRACKER_DEPTH`` (24) IDs outstanding, and
  holds ``axi_rready`` high. The rated throughput assumes 300 cycles of memory
  latency.
- The layer-2 processor offers no descriptor for a channel whose
  ``descriptor_full`` bit it has seen high. Two places are reserved for
  descriptors already on their way. A descriptor beyond that is dropped and
  counted, and the other channels are not held up. PDU buffers aligned to 128
  bytes give the rated throughput.
- The uplink scheduler sends a free-running slot count modulo 65,536 in units
  of the configured slot duration, not the slot number within a frame.
- The cipher engine returns each packet in order, with the same beat count
  and byte counts as it was sent.

Scan
====

The block has 16 scan chains of balanced length, about 1,100 flops each for
the 17,558 scan flops of the synthesized netlist. ``scan_in[15:0]`` and
``scan_out[15:0]`` carry the chains, ``scan_en`` selects shift and opens all
clock gates, and ``test_mode`` bypasses the reset synchronizers and clocks the
APB domain from ``clk``. Shift runs at 100 MHz. The four reset synchronizer
flops are outside the chains. The chains are stitched in the layout, and the
handed-over netlist holds them. Each ``scan_out`` is the AND of its chain's
last flop and ``test_mode``, so it stays at 0 outside test mode, as in the
RTL, which ties it to 0.

Power
=====

VDD and VSS are brought in on the block's M9 straps, with feed points at a 40
um pitch for each rail. M8 and M9 over the block carry its power, and M1 to
M7 carry its signals, so no chip signal crosses the block. The block's static
IR drop is within 2% on each rail, measured from its M9 feed points. The
chip's grid down to those points adds its own drop, and the chip's IR budget
must leave the block its 2%.
