.. =============================================================================
.. integration.rst    Datasheet of txg for chip integration
.. =============================================================================

===============
txg Integration
===============

1. Block
========

txg is the transmit gather engine of a packed-ring virtio-net device, hardened as one flat block on ASAP7 for the
host-emulation tile. The chip holds two instances, one for each PCIe x16 host port. Each
instance takes doorbells from its port's notification path, reads descriptors and payload over its own AXI4 read
master, returns used elements over its own AXI4 write master, sends packets on its own AXI4-Stream master and is
configured over its own AHB-Lite slave. Ports, registers and behaviour at the ports are given in *txg Interface*, and
the design and its budgets in *txg Specification*.

The queue count ``QUEUES`` in ``txg_pkg`` is the sizing parameter. The RTL accepts 8 to 64 queues, and the block is
built and hardened at 8 (register QUEUES reads 8). Another count needs a new synthesis and layout, and none of the
views below applies to it.

Every figure in this document names the layout and the analysis that gave it. This document describes release 1.3,
layout R27: the flow of commit 582000e on the RTL of commit c2cd44e and the constraints of commit e7daf69. The RTL mends
faults of the descriptor path and the scheduler, gives the payload buffer four beat holds, and cuts a descriptor read at
a beat boundary while every packet record is in use. The crossing exceptions name only the registers that receive from
the other clock (*R25 and R26, guest-error, drain, back-off and ring-read faults*). The flow splits slow clock leaves
after routing (*R27, clock leaf repair*). The window store keeps its full depth (*txg Specification*, section 1.1), the
payload buffer's port is shared between a read and a write on different columns (*txg Specification*, section 4), and
the clock structure is that of *txg Specification*, sections 8 and 9. The figures come from the release run, ``make
signoff SIGNOFF_RECORD=--release`` on a fresh clone of commit 543829e, which built R27, ran the project's checks, built
and checked the views of section 8, and ran every sign-off check in one whole run with the release bars, which ended in
SIGNOFF PASS with each recorded figure equal to that of the recorded whole run on a fresh clone of commit 33392f1
(*Sign-off runs*, sections 10 and 11). Sign-off figures come from that run, the figures of the project's checks from its
own checks, and flow figures from the layout flow's own analysis of the same database. Release 1.2 (layout R24) is
described by this document at commit f9181ec, and release 1.1 (layout R19) at commit c5fc146.

The main figures of the block are listed below.

+-------------------------------+-----------------------------+-------------------------------------------+
| Item                          | Value                       | Source                                    |
+===============================+=============================+===========================================+
| Die (outline of the abstract) | 252.828 um x 211.410 um,    | Frozen at RTL freeze, R27 outline check   |
|                               | 53,450 um2                  |                                           |
+-------------------------------+-----------------------------+-------------------------------------------+
| Core                          | 248.508 um x 207.090 um,    | R27 outline check                         |
|                               | 2.16 um from each die edge  |                                           |
+-------------------------------+-----------------------------+-------------------------------------------+
| Macros                        | 20 ``fakeram_256x64``       | R27                                       |
+-------------------------------+-----------------------------+-------------------------------------------+
| Synthesized cells             | 102,828, macros excluded    | R27 synthesis                             |
+-------------------------------+-----------------------------+-------------------------------------------+
| Placed cells, cell area       | 121,716, 21,315 um2         | R27 flow                                  |
+-------------------------------+-----------------------------+-------------------------------------------+
| SLVT and LVT cells            | 8.60% and 15.94% of the     | R27 threshold check                       |
|                               | placed cells                |                                           |
+-------------------------------+-----------------------------+-------------------------------------------+
| Setup at SS, func             | +12.1 ps                    | R27 release run                           |
+-------------------------------+-----------------------------+-------------------------------------------+
| Hold, worst of both modes     | +14.2 ps, at FF             | R27 release run                           |
+-------------------------------+-----------------------------+-------------------------------------------+
| Setup at SS, hold at FF       | +17.3 ps, +14.5 ps          | R27 flow                                  |
+-------------------------------+-----------------------------+-------------------------------------------+

2. Clocks and resets
====================

The block has two clocks, asynchronous to each other, and one reset in each domain. Both resets are synchronous and
active low, and are registered inside the block with no synchroniser, so each must be driven from a reset synchroniser
of its own clock, and each clock must run while its reset is low. The clocks and resets are listed below.

+-------------+-------------------------------+---------------+----------------+---------------------------------+
| Port        | Function                      | func          | shift          | Minimum low time                |
+=============+===============================+===============+================+=================================+
| ``clk``     | Core clock                    | 1.45 GHz      | 200 MHz        |                                 |
|             |                               | (689 ps)      | (5 ns)         |                                 |
+-------------+-------------------------------+---------------+----------------+---------------------------------+
| ``hclk``    | Fabric clock                  | 400 MHz       | 200 MHz        |                                 |
|             |                               | (2.5 ns)      | (5 ns)         |                                 |
+-------------+-------------------------------+---------------+----------------+---------------------------------+
| ``rst_n``   | Core reset, on ``clk``        |               | held high      | 11 rising edges of ``clk``      |
+-------------+-------------------------------+---------------+----------------+---------------------------------+
| ``hresetn`` | Fabric reset, on ``hclk``     |               | held high      | 4 rising edges of ``hclk``      |
+-------------+-------------------------------+---------------+----------------+---------------------------------+

The lengths are derived in *txg Specification*, section 7.4. The core reset must outlast a configuration access in
flight through the crossing, which sets its 11 clocks. The two resets can be asserted and released in any order, and
each can be used alone. The doorbell source, the AXI4 interconnect ports and the stream sink must be reset with
``rst_n``, and the AHB-Lite master with ``hresetn``, because the block abandons transfers in flight at a reset and its
peers must do the same. After a core reset, STATUS.CORE_RESET falls within three fabric clocks of the core leaving
reset, and accesses to core registers give ERROR until it falls (*txg Interface*, section 10).

Setup uncertainty is 21 ps on ``clk`` and 75 ps on ``hclk``, and hold uncertainty is 8 ps on both. The tree inside the
block brings the clock to its sinks, on average, at the latencies listed below. They were taken on the routed R27
database with its extracted parasitics at SS by the layout report of the release run's own checks. The port
budgets of section 4 count from the mean arrival at the registers.

+---------------------+---------+----------------------+
| Sinks               | Count   | R27, SS, mean        |
+=====================+=========+======================+
| ``clk`` registers   | 31,979  | 355.2 ps             |
+---------------------+---------+----------------------+
| ``clk`` macros      | 20      | 321.4 ps             |
+---------------------+---------+----------------------+
| ``hclk`` registers  | 88      | 127.6 ps             |
+---------------------+---------+----------------------+

3. Rules at the ports
=====================

3.1 Doorbell order
------------------

The block cannot tell a late doorbell of a stopped queue's old ring from an early doorbell of its new ring. The driver
and the integration must therefore keep the rule of *txg Interface*, section 9.2:

* doorbells reach ``db_data`` in the order in which the driver sent them
* after a queue has stopped (STOPPED read as 1, after a disable or a guest error) and before it is enabled again, the
  driver clears the ring, programs the ring registers and sends one doorbell for the fresh position (offset 0, wrap 1)
* that doorbell completes its handshake on the doorbell port before the CONTROL write that sets ENABLE takes effect in
  the core

Doorbells and AHB writes reach the block by different paths, so the tile must not let a doorbell sent before the
CONTROL write be held back behind it, for instance in a buffer of the notification path that the AHB write bypasses.

3.2 AXI attributes and IDs
--------------------------

The fixed AXI attributes are not ports, and the tile ties them at the interconnect as listed below (*txg Interface*,
section 2.8). ARCACHE, ARPROT, AWCACHE and AWPROT are ports, driven from register AXI_ATTR.

+------------------------------+--------------+---------------------------------------+
| Signal                       | Tie-off      | Reason                                |
+==============================+==============+=======================================+
| ARSIZE                       | 6 (64 bytes) | Every read beat is a whole 64 bytes   |
+------------------------------+--------------+---------------------------------------+
| ARBURST, AWBURST             | INCR         | Linear bursts                         |
+------------------------------+--------------+---------------------------------------+
| AWSIZE                       | 4 (16 bytes) | A used element is 16 bytes            |
+------------------------------+--------------+---------------------------------------+
| AWLEN                        | 0            | A used element is one beat            |
+------------------------------+--------------+---------------------------------------+
| AWID                         | 0            | One write ID, so BID is not a port    |
+------------------------------+--------------+---------------------------------------+
| WSTRB                        | All ones     | A used element is written whole       |
+------------------------------+--------------+---------------------------------------+
| WLAST                        | 1            | Every write is one beat               |
+------------------------------+--------------+---------------------------------------+
| ARLOCK, AWLOCK               | 0            | No exclusive access                   |
+------------------------------+--------------+---------------------------------------+
| QOS, REGION and USER signals | 0            | Not used                              |
+------------------------------+--------------+---------------------------------------+

The interconnect must return the bursts of one read ID in the order of their requests, each whole, and may interleave
beats of different IDs in any way (*txg Interface*, section 3). A queue's descriptor reads share the queue's ID, and
the block takes them in ring order on that guarantee.

4. Port timing
==============

Every port is registered at the boundary. A budget is the time that the tile takes outside the block, counted from the
mean arrival of the port's clock at the block's registers (section 2), not from the clock pin. An input must be valid
at its pin no later than the budget after that arrival. An output is valid at its pin by the period less the budget,
which leaves the tile the budget up to the next arrival. The minimum delay is 0 on every port, so the tile must also
hold each input until the mean arrival. The SDC of each mode names a register near the mean as the reference of every
budget. The budgets are listed below.

+-------------------------------------------+--------+------------------+------------------+-----------+
| Ports                                     | Clock  | func, input      | func, output     | shift     |
+===========================================+========+==================+==================+===========+
| ``m_axi_rd_*``, ``m_axi_wr_*``            | clk    | 310 ps           | 310 ps           | 2.5 ns    |
+-------------------------------------------+--------+------------------+------------------+-----------+
| ``m_axis_*``                              | clk    | 240 ps           | 240 ps           | 2.5 ns    |
+-------------------------------------------+--------+------------------+------------------+-----------+
| ``db_*``                                  | clk    | 380 ps           | 380 ps           | 2.5 ns    |
+-------------------------------------------+--------+------------------+------------------+-----------+
| ``s_ahb_*``                               | hclk   | 1.25 ns          | 1.25 ns          | 2.5 ns    |
+-------------------------------------------+--------+------------------+------------------+-----------+
| ``rst_n``                                 | clk    | 344.5 ps         |                  | 2.5 ns    |
+-------------------------------------------+--------+------------------+------------------+-----------+
| ``hresetn``                               | hclk   | 1.25 ns          |                  | 2.5 ns    |
+-------------------------------------------+--------+------------------+------------------+-----------+
| ``scan_en``, ``scan_in[14:0]``,           | clk    | 344.5 ps         | 344.5 ps         | 2.5 ns    |
| ``scan_out[14:0]``                        |        |                  |                  |           |
+-------------------------------------------+--------+------------------+------------------+-----------+
| ``scan_in[15]``, ``scan_out[15]``         | hclk   | 1.25 ns          | 1.25 ns          | 2.5 ns    |
+-------------------------------------------+--------+------------------+------------------+-----------+

At the R27 latency, an AXI input must therefore be valid at the pin about 666 ps after the ``clk`` edge at the block's
clock pin at SS, and held until about 355 ps after it. The tile should balance its own registers on these interfaces
against the block's mean arrival rather than against its clock pin. The timing models of section 8 carry the latency in
their arcs.

5. Pins and layers
==================

The pins stand on the sides listed below, as placed in layout R27. Each layout places the pins again within their sides
and layers, so their order along a side is that of the abstract of R27, and the places of earlier layouts do not apply.
Every pin other than ``clk`` is a rectangle flush with the die edge, 0.084 um deep on M4 and M5 and 0.069 um deep on M6
and M7, and neighbouring pins on one layer are at least two tracks apart.

+-------+-------------------------------------+------+--------------------+-----------------+----------------------+
| Side  | Ports                               | Pins | Layers (pins)      | Least pitch, um | Along the edge, um   |
+=======+=====================================+======+====================+=================+======================+
| West  | ``m_axi_rd_*`` (614),               | 821  | M4 (479), M6 (342) | 0.096, 0.128    | y 4.04 to 177.71     |
|       | ``m_axi_wr_*`` (207)                |      |                    |                 |                      |
+-------+-------------------------------------+------+--------------------+-----------------+----------------------+
| East  | ``m_axis_*``                        | 682  | M4 (431), M6 (251) | 0.096, 0.128    | y 5.97 to 175.44     |
+-------+-------------------------------------+------+--------------------+-----------------+----------------------+
| North | ``db_*`` (34), ``s_ahb_*`` (85),    | 123  | M5 (84), M7 (39)   | 0.096, 0.128    | x 4.04 to 126.40     |
|       | ``clk``, ``rst_n``, ``hclk``,       |      |                    |                 |                      |
|       | ``hresetn``                         |      |                    |                 |                      |
+-------+-------------------------------------+------+--------------------+-----------------+----------------------+
| South | ``scan_en``, ``scan_in`` (16),      | 33   | M5 (19), M7 (14)   | 0.096, 0.128    | x 4.04 to 248.75     |
|       | ``scan_out`` (16)                   |      |                    |                 |                      |
+-------+-------------------------------------+------+--------------------+-----------------+----------------------+

The core clock enters at the middle of the north edge, on M5 at x = 126.396 um, above the fence of the ten root clock
gates, and the tile's clock should reach it there. Its pin is 0.5 um deep and lies wholly inside the die, with its
outer end on the die edge.

No routing layer is left free above the block. Signals use M1 to M7, and the power grid uses M8 (the ring and the pads
of its via stacks) and M9 (the straps). The abstract obstructs the drawn shapes of each layer rather than the whole
outline, so the tile must block M1 to M9 over the outline itself, and reach the block only through its pins and
straps. The ring lies in the 2.16 um margin, with its outer sides 0.4 um inside the die edge.

6. Power
========

The block has one supply, VDD and VSS, with no power domain or switch. Its pins are the M9 straps of its grid, listed
below from layout R27, the same as in R13, R18, R19, R24 and R26. A strap of each net stands every 4.32 um over the
whole core, and the two nets alternate 2.16 um apart.

+-----+------------------------+---------------------------+---------------------+---------------------------+
| Net | Straps                 | Strap centres, um         | Height, um          | Ring sides on M9, x in um |
+=====+========================+===========================+=====================+===========================+
| VDD | 57 on M9, 0.6 um wide  | x = 6.48 + 4.32 k,        | y 0.40 to 211.01    | 0.40 to 0.88 and          |
|     |                        | k = 0 to 56               |                     | 251.948 to 252.428        |
+-----+------------------------+---------------------------+---------------------+---------------------------+
| VSS | 57 on M9, 0.6 um wide  | x = 4.32 + 4.32 k,        | y 0.40 to 211.01    | 1.08 to 1.56 and          |
|     |                        | k = 0 to 56               |                     | 251.268 to 251.748        |
+-----+------------------------+---------------------------+---------------------+---------------------------+

The straps feed the rails through via stacks down to M1 and M2 and the macros through stacks to their M4 supply
pins. The tile's grid must meet every strap at these positions and feed it along its length, for instance with vias
from the layer above M9. The block's drop was taken with every strap fed along its whole length, so a grid that meets
the straps only at their ends adds the drop along 211 um of M9, which the figures below do not hold.

The static drop budget is 2% on each rail. The block's own share of it is listed below, against the rest, which the
tile keeps for its grid up to the straps. The tile's share is counted against the R27 flow estimate, the larger of
the two figures.

+-----------------------------------------------+---------------------------+---------------------------+
| Figure                                        | VDD                       | VSS                       |
+===============================================+===========================+===========================+
| Block drop, R27 flow estimate at SS (2 mW a   | 0.95%                     | 1.16%                     |
| macro)                                        |                           |                           |
+-----------------------------------------------+---------------------------+---------------------------+
| Left to the tile against R27                  | 1.05%                     | 0.84%                     |
+-----------------------------------------------+---------------------------+---------------------------+
| Block drop, R27 release run (0.7 V, 156.8     | 0.60% (4.2 mV)            | 0.79% (5.5 mV)            |
| mW)                                           |                           |                           |
+-----------------------------------------------+---------------------------+---------------------------+

The grid was sized for 2 mW in each of the 20 macros, 40 mW or about 63 mA from the macros alone. The power figures of
the block are listed below.

+------------------------------------------------+--------------------------+-------------------------------+
| Figure                                         | Value                    | Source                        |
+================================================+==========================+===============================+
| Workload, whole block at TT                    | 156.8 mW, 2.8 mW leakage | R27 release run, estimate     |
+------------------------------------------------+--------------------------+-------------------------------+
| Workload, standard cells at SS and TT          | 43.6 mW, 52.6 mW         | R27, estimate                 |
+------------------------------------------------+--------------------------+-------------------------------+
| Idle, standard cells at SS and TT              | 2.13 mW, 0.84 mW         | R27, estimate                 |
+------------------------------------------------+--------------------------+-------------------------------+
| Idle over workload, standard cells, SS and TT  | 4.88%, 1.60%             | R27, estimate                 |
+------------------------------------------------+--------------------------+-------------------------------+

The standard-cell figures are those of R27, from the own checks of the release run, and their split by clock
group is described in *txg Specification*, section 11.3. In idle, with all queues enabled and no doorbell, the ten root
clock gates are closed and only the 164 flops that no gate drives stay clocked.

7. Scan
=======

Every flop is a scan flop, on one of 16 chains from ``scan_in[k]`` to ``scan_out[k]``. No chain crosses a clock. The
scan flops have a QN output only, so a bit is inverted at each flop of a chain. The chains of layout R27 are listed
below.

+------------------------+---------+------------------+------------------------------+
| Chains                 | Clock   | Flops in a chain | Shift                        |
+========================+=========+==================+==============================+
| 0                      | clk     | 2,131            | 200 MHz                      |
+------------------------+---------+------------------+------------------------------+
| 1 to 14                | clk     | 2,132            | 200 MHz                      |
+------------------------+---------+------------------+------------------------------+
| 15                     | hclk    | 88               | 200 MHz                      |
+------------------------+---------+------------------+------------------------------+

The chains hold 32,067 flops. In shift, ``scan_en`` is 1, both clocks run at 200 MHz and both resets are held high.
``scan_en`` also opens every clock gate (the ten root gates, the context file's eight row gates and the 1,872 gates
inferred by synthesis in R27), so the chains shift through gated clocks. The chains take the flops in the order of the
clock tree (*txg Specification*, section 9.3).

In the scan shift simulation of the routed R27 netlist in the release run's own checks, every chain shifted its
pattern with no wrong bit, and the scan check's trace found all 32,067 flops on the 16 chains.

``scan_en`` is a constant in each timed mode (0 in func and 1 in shift), so neither SDC times its change between shift
and capture. On R27 it reaches 33,957 pins (the 32,067 scan flops and 1,890 clock gates) through 1,959 buffers of a
tree built for a constant, and the last of them, ``u_aligner.store[3][165]``'s scan enable, 2.557 ns after the port at
SS (``make scan-enable-report`` in the release run's own checks: the shift constraints with the constant
removed, the routed parasitics). The tester must change ``scan_en`` at least 3.8 ns before the next edge of either
clock, as for the earlier releases, which the report checks and which a 5 ns shift period allows and a functional
period does not.

8. Hand-off views
=================

``make handoff`` writes the views from the final layout. The views of release 1.3 (R27) were built by the own checks of
the release run and read back by the hand-off checks (*Hand-off views, built and checked, R12, R18, R19, R24, R26 and
R27*, section 2). The corners are SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C). The views are listed below.

+-------------------+---------------------------------+-------------------+-------------------------------------------+
| View              | File                            | Corners, modes    | Built from                                |
+===================+=================================+===================+===========================================+
| Layout            | ``txg.gds``                     |                   | The final DEF streamed with the cells'    |
|                   |                                 |                   | layouts                                   |
+-------------------+---------------------------------+-------------------+-------------------------------------------+
| Netlist           | ``txg.v``                       |                   | The routed netlist, scan chains stitched  |
+-------------------+---------------------------------+-------------------+-------------------------------------------+
| Abstract          | ``txg.lef``                     |                   | The routed database, pins and             |
|                   |                                 |                   | obstructions                              |
+-------------------+---------------------------------+-------------------+-------------------------------------------+
| Timing models     | ``txg_slow.lib``,               | SS, TT, FF;       | The routed parasitics, each corner in a   |
|                   | ``txg_typical.lib``,            | func              | session of its own with that corner alone |
|                   | ``txg_fast.lib``                |                   | loaded, constraints without the driving   |
|                   |                                 |                   | cell                                      |
+-------------------+---------------------------------+-------------------+-------------------------------------------+
| Parasitics        | ``txg.spef``                    | All corners       | The extraction of the finish stage        |
+-------------------+---------------------------------+-------------------+-------------------------------------------+
| Constraints       | ``txg_func.sdc``,               | func, shift       | Each mode's SDC, with the port budgets    |
|                   | ``txg_shift.sdc``               |                   | resolved to their reference registers at  |
|                   |                                 |                   | SS                                        |
+-------------------+---------------------------------+-------------------+-------------------------------------------+
| Macro map         | ``txg_macros.txt``              |                   | The routed database and the sizes of      |
|                   |                                 |                   | ``txg_pkg``: each macro's array, bits,    |
|                   |                                 |                   | rows, place and orientation               |
+-------------------+---------------------------------+-------------------+-------------------------------------------+

The results of the hand-off checks on R27 are listed below.

+-------------------+--------+---------------------------------------------------------------------------------------+
| Check             | Result | Figures                                                                               |
+===================+========+=======================================================================================+
| Abstract          | Passed | 252.828 um x 211.410 um, 1,659 signal pins (821 west, 682 east, 123 north, 33 south)  |
|                   |        | and the two supply pins, each on its planned side and layers                          |
+-------------------+--------+---------------------------------------------------------------------------------------+
| Macro map         | Passed | 20 macros, 16 payload and 4 window, at the layout's places, with rows 32q to 32q + 31 |
|                   |        | of each window bank for queue q                                                       |
+-------------------+--------+---------------------------------------------------------------------------------------+
| Timing models     | Passed | 372 arcs of 31 sample ports at three corners, each within the larger of 5 ps and 3%   |
|                   |        | of the block's figure; largest differences 0.63 ps at SS, 0.77 ps at TT and 0.38 ps   |
|                   |        | at FF                                                                                 |
+-------------------+--------+---------------------------------------------------------------------------------------+

9. Limits of the views
======================

The views leave out the following:

* The macros' Liberty view is typical only. At SS and FF their delays are the typical ones with a 10% derate (late
  1.10, early 0.90), twice that of the cells, and the block was closed on that. No macro pin is a port, so the derate
  stays inside the block.
* The macros' power comes from an abstract SRAM model, the same at every corner. Power figures that include the
  macros, and the 2 mW a macro that the grid was sized for, are estimates.
* The layout tool's model writer leaves out timing arcs between two outputs of one cell, such as CON to SN of the full
  adder FAx1, which the block's timing follows. A port whose binding path crosses such an arc gets a setup arc that
  asks for less setup than the block needs. On R27 every arc sampled agrees with the block within 0.77 ps,
  ``m_axis_tready`` included, and the ports outside the sample were not surveyed.
* The timing models are of mode func only. Shift timing needs the netlist, the SPEF and ``txg_shift.sdc``.
* Delay arcs of the models carry no OCV, and the tile applies its own derate to them. Check arcs carry the block's
  derates but no clock uncertainty.
* The models leave out the exceptions given with ``-to`` or ``-through``, which bound only the crossings between the
  two clocks inside the block.
* The models hold no power, and the abstract holds no antenna figures.
* One extraction serves all three corners, because the kit has one set of RC rules.

10. Throughput limits
=====================

The throughput targets are 0.4 beats a clock for packets of 1,024 bytes and more and one 64-byte packet every 6 clocks.
The figures of the RTL of R27, which is that of R26, are listed below. The met cases come from the bench of the release
run, and the two misses from its own checks (``make check-three-across`` and ``make check-indirect``), all at the
default seed unless noted.

+-----------------------------------------------------+----------------------------+-------------------+--------+
| Traffic                                             | Figure                     | Target            | Result |
+=====================================================+============================+===================+========+
| 64-byte packets, one fragment                       | 5.160 clocks a packet      | 6 clocks a packet | Met    |
+-----------------------------------------------------+----------------------------+-------------------+--------+
| 64-byte packets, 12 + 64 bytes                      | 5.287 clocks a packet      | 6 clocks a packet | Met    |
+-----------------------------------------------------+----------------------------+-------------------+--------+
| 64-byte packets, 12 + 32 + 32 bytes, at the bench's | 5.727 clocks a packet      | 6 clocks a packet | Met    |
| offsets (at most two fragments across a 64-byte     |                            |                   |        |
| boundary)                                           |                            |                   |        |
+-----------------------------------------------------+----------------------------+-------------------+--------+
| 64-byte packets, 12 + 32 + 32 bytes, exactly two    | 5.906 clocks a packet      | 6 clocks a packet | Met    |
| fragments across                                    |                            |                   |        |
+-----------------------------------------------------+----------------------------+-------------------+--------+
| 64-byte packets, 12 + 32 + 32 bytes, all three      | 6.771 clocks a packet      | 6 clocks a packet | Missed |
| fragments across (run ``three_across``)             |                            |                   |        |
+-----------------------------------------------------+----------------------------+-------------------+--------+
| 1,024-byte packets                                  | 0.564 beats a clock        | 0.4 beats a clock | Met    |
+-----------------------------------------------------+----------------------------+-------------------+--------+
| Linux layout (12, 66, 479 and 479 bytes), seeds 1   | 0.522 to 0.526 beats a     | 0.4 beats a clock | Met    |
| to 5                                                | clock                      |                   |        |
+-----------------------------------------------------+----------------------------+-------------------+--------+
| Linux layout behind one INDIRECT entry on each of 8 | 78.6 clocks a packet, 0.20 | 0.4 beats a clock | Missed |
| queues (run ``indirect``)                           | beats a clock              |                   |        |
+-----------------------------------------------------+----------------------------+-------------------+--------+

Of the met cases, the three-fragment packet with exactly two fragments across has the least margin, 1.6%. There
the R channel carries 5.75 beats a packet, 0.75 of them descriptor beats, and sets the rate (*txg Specification*,
sections 12.1 and 12.2).

With all three fragments across a 64-byte boundary, a 12 + 32 + 32-byte packet brings six payload beats and 0.75
descriptor beats, so the R channel alone takes 6.75 clocks a packet and no change inside the block reaches 6. The
block runs at 6.771 clocks a packet, 0.3% above that floor.

A packet behind an INDIRECT ring entry costs the round trip of its ring read, the return of the queue's later reads,
which are discarded, and the round trip of its table read (*txg Specification*, section 12.3). That is at least about
550 clocks at the shortest host read latency, so each queue sends at most one such packet per about 550 clocks. Run
``indirect`` measures 632.75 clocks a packet on each queue and 78.6 clocks a packet on the eight. A Linux driver that
has negotiated indirect descriptors uses a table for every buffer of more than one segment and runs at that rate, so
the device should not offer indirect descriptors where the targets matter. Both misses are listed in the sign-off's
open items (``signoff/pending``).

Every throughput figure holds at a host read latency of 256 to 319 core clocks (*txg Specification*, section 13.1). With
fragments across a 64-byte boundary, the figures hold with the host answering the oldest ready burst first. The rows are
measured at QUEUES = 8, and the met targets hold at every queue count from 8 to 64 with the busy queues of *txg
Specification*, section 12.3. A longer latency lowers the rate of small packets, because the 192 payload tags cover 384
clocks of round trip at three fragments every 6 clocks (*txg Specification*, section 12.4). Back-pressure on
``m_axis_tready`` lowers every rate.
