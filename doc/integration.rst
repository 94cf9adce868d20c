Integration notes
=================

Kimolos-ATC is handed over as one hardened top, ``atc_top``, that contains four
placements of the slice partition and one table partition. These notes give
what the chip must provide at its boundary and what it receives. The
Interface document gives every port and protocol, and the specification gives
the design and the derivation of the sizes.

Clocks
------

The chip provides ``core_clk`` only, at 909 ps in function mode and at 10 ns
in scan shift. The block makes ``reg_clk`` itself, by a clock gate that passes
every second ``core_clk`` edge, and uses it only in its AXI4-Lite register
block.

The AXI4-Lite ports are timed on ``reg_clk``, but ``reg_clk`` does not leave the
block. Its phase is given at the boundary instead:

- ``reg_clk_phase`` is a ``core_clk`` register output that is high in the core
  cycle that ends on a ``reg_clk`` edge.
- The chip's AXI4-Lite master runs on ``core_clk`` and changes or samples the
  ``axil_*`` signals only at the end of a core cycle in which ``reg_clk_phase``
  is high.
- Each AXI4-Lite path then has 800 ps on the chip side and the rest of the
  1818 ps ``reg_clk`` cycle inside the block.

While ``reg_rst_n`` is asserted, ``reg_clk_phase`` is high in every cycle. A core
reset never changes it.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are asynchronous, active low, and may come from
any source. Each must stay asserted for at least two core cycles. The block
synchronizes both on ``core_clk``, and in ``test_mode`` it holds them inactive.

- While the core domain is in reset, every head ``ready`` is low, so the link
  layer sends nothing. Headers in flight at the start of a core reset may be
  lost, and the link layer must not expect their translations. A header that
  is waiting when ``ready`` falls has not been taken, and the link layer may
  withdraw it.
- Head ``ready`` is low from the fourth core cycle after the block samples
  ``core_rst_n`` low, and high again 37 core cycles after it samples
  ``core_rst_n`` high.
- After a core reset the extent tables are unmapped until firmware writes
  them again, including the level-1 keys.
- During a register reset the AXI4-Lite ready outputs stay low. They fall at
  most four core cycles after ``reg_rst_n`` falls. A transfer taken in that
  window may be abandoned without a response, so the master must drop its
  outstanding accesses on a register reset. Translation and a release
  already written go on.

The Resets section of the Interface document gives the latency of each reset
in core cycles, and the Ordering and collisions section what each reset alone
does to requests in flight.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers. An input
budget is the time the chip may take from its launching register to the
block's pin. An output budget is the time the chip may take from the pin to
its capturing register, setup included.

=================  ==================================
Group              Chip's share of the cycle
=================  ==================================
head inputs        450 ps
head ``ready``     450 ps
media outputs      400 ps
AXI4-Lite          800 ps each way, of the ``reg_clk``
                   cycle, with the phase rule above
scan ports         3 ns of the 10 ns shift cycle
=================  ==================================

The head drivers and loads assumed are those of the sign-off configuration
(``BUFx4_ASAP7_75t_R`` and 5 fF). The media side has no ready. The media
controller's queues must be sized for the link credits and take every header.

Pin sides
---------

=======================================  =====  =============================================
Pins                                     Edge   Notes
=======================================  =====  =============================================
``h0_*``, ``h1_*``                       N      above the head side of slices 0 and 1
``h2_*``, ``h3_*``                       S      below the head side of slices 2 and 3
``m0_*`` to ``m3_*``                     E
``axil_*``, ``irq``                      W
``core_clk``, ``core_rst_n``,            W
``reg_rst_n``, ``reg_clk_phase``
``test_mode``, ``scan_en``,              W
``scan_in[23:0]``, ``scan_out[23:0]``
=======================================  =====  =============================================

North and south pins are on M5, and east and west pins on M4.

Keep-out
--------

The chip's process and thermal monitor sits in a 40 x 30 um keep-out, centred
40% of the block's width from its west edge and 60% of its height from its
south edge. The block puts no cells there and no metal on M1 to M7. The chip
may place the monitor there and route its connections on M8 and M9 only, and
it must leave the block's M8 and M9 power grid intact around it.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its top grid is on M7, M8 and
M9, and it is fed at C4 bump points on M9, with each rail's bumps 50 um apart.
The block's share of the specification's 3% static IR-drop limit is 1% in
each partition and 2% in the top's grid, counted from the M9 bump points. The
chip's own drop must come on top of that. For IR drop each ``fakeram7_64x256``
counts 3 mW and each ``fakeram_256x128`` 5 mW, 91 mW for the 25 macros.

Scan
----

The block has 24 scan chains, all shifted by ``core_clk`` with ``scan_en`` high
and ``test_mode`` high.

==================  ==============================
Chains              Level
==================  ==============================
``3:0``             slice 0
``7:4``             slice 1
``11:8``            slice 2
``15:12``           slice 3
``19:16``           table
``23:20``           top's own flops
==================  ==============================

Every flop is an ``SDFH`` scan flop, whose only output is inverted, so a chain
may invert the data between ``scan_in`` and ``scan_out``. ``scan_en`` opens every
clock gate. The RTL ties ``scan_out`` low, and the chains exist only in the
netlist after scan stitching.

Hand-off views
--------------

For each level (``atc_slice``, ``atc_table`` and ``atc_top``) the hand-off
consists of:

- GDS and LEF (abstract with pins on the routing layers above);
- Liberty timing models at the slow and fast corners, in ``func`` and ``shift``;
- the gate-level netlist after scan stitching;
- SPEF from the routed database;
- the SDC of each mode.

All of them are built from the checkout into the build folder and are never
committed. Figures that rest on the typical-only fakeram views (the macros'
timing and the paths through them) are estimates.
