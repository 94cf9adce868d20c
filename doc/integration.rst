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

Inside the block each partition has its own tree behind its clock pin, and
the top gives each partition pin a trunk of its own from the ``core_clk`` port
that reaches it one partition insertion delay ahead of the top's registers
(the Partition port budgets note gives the budgets). The top's registers
therefore sit about 816 ps after the port at SS, on estimated wires, in the
last top run. The block's Liberty view carries its own insertion delay as
clock tree path arcs, and its port budgets count from the mean arrival at its
registers, so a chip that times the ports from the ``core_clk`` pin must clock
the block that much early or budget the difference.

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
- Head ``ready`` falls at the fourth ``core_clk`` edge after the edge that
  samples ``core_rst_n`` low, and rises again at the 37th edge after the edge
  that samples ``core_rst_n`` high.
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
VDD and VSS bump columns alternate every 25 um from the block's west edge,
VDD first at x 12.5 um, and each column is a group of four 1.6 um M9 straps
2 um apart that a 16 um bump covers. VDD bumps sit at y 25 um and every 50 um
above, and VSS bumps at y 50 um and every 50 um above.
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

A slice chain holds 1,304 flops, a table chain 1,456 or 1,457, and a top chain
909. Every flop is an ``SDFH`` scan flop, whose only output is inverted,
so a chain may invert the data between ``scan_in`` and ``scan_out``. ``scan_en``
opens every clock gate. The RTL ties ``scan_out`` low, and the chains exist only
in the netlist after scan stitching.

``scan_in`` and ``scan_out`` carry no function. They are sampled only in shift
mode, with ``scan_en`` high, and the chip must not read ``scan_out`` in function
mode. Their budget is 3 ns of the 10 ns shift cycle each way.

Hand-off views
--------------

For each level (``atc_slice``, ``atc_table`` and ``atc_top``) the hand-off
consists of:

- GDS and LEF (abstract with pins on the routing layers above);
- Liberty timing models at the slow and fast corners, in ``func`` and ``shift``;
- the gate-level netlist after scan stitching;
- SPEF from the routed database;
- the SDC of each mode as OpenROAD writes it on the routed database at SS,
  with plain numbers and reference pins, so that it needs none of the
  sign-off tool's scripts.

The Liberty and SDC files are named by mode, for example
``atc_slice_func_slow.lib``, ``atc_slice_shift_slow.lib`` and
``atc_slice_shift.sdc``. The sign-off picks each port budget's reference
register again at FF, so port slacks at FF on the handed-off SDC can differ
from the sign-off's by a picosecond or two.

All of them are built from the checkout into the build folder and are never
committed. Figures that rest on the typical-only fakeram views (the macros'
timing and the paths through them) are estimates.

Write-disable ECO
-----------------

The write-disable ECO changes the slice's behaviour and nothing at its ports
or the top's. An RwD header that hits an extent whose write-disable bit is set
now leaves with the access-violation status and no media address, as one
without the write right does, and a read of the same extent still translates.
The Interface document of the ECO gives the outcome and its counters. The
slice keeps its outline, pins and pin order, the hit latency stays 8 core
cycles at the top, and the hand-off views of the ECO slice and of the top
that holds it replace the base ones.
