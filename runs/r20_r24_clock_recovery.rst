.. =============================================================================
.. r20_r24_clock_recovery.rst    Clock tree recovery, layouts R20 to R24
.. =============================================================================

=====================================
R20 to R24, clock tree recovery
=====================================

Layout R19 spent most of its clock power and of the cells that the layout adds in its clock tree (*R19, clock tree, hold
and repair buffers measured*). Synthesis had gated register groups of about six bits, 4,345 inner gates, and the tree
builder had put a BUFx12f root buffer behind 4,030 of them. The chains were stitched before the tree existed, so 3,314
hold buffers sat on shift paths between flops of different gates. Runs R20 to R24 change the clock structure of *txg
Specification*, section 9, one step at a time, on the same RTL, constraints, outline and margins. Every layout was made
to GDS at four threads from an empty build, and R24 is the layout of release 1.2, signed off by its release run
(*Sign-off runs*, section 8).

The figures come from the stage figures of the flow, ``make layout-report``, ``make clock-tree-report`` and ``make
clock-picture`` (R19 and R24), and from part runs of the sign-off command: ``--only slack,electrical`` on R21, and
``--only slack,electrical,clocks`` on R23 and R24, the first cut short after its timing reports and the second stopped
before its clocks check. The idle power check, the scan check and the routed equivalence check were run on R24, and the
whole sign-off run of R24 followed (*Sign-off runs*, section 7). R19's figures are those of the release run's build of
commit c5fc146.

1. Layouts
==========

Each layout adds one change to the one before it, as listed below.

=====  =====================================================================================================
Run    Change
=====  =====================================================================================================
R20    Inner gates of at most 32 bits; the tree builder sizes the first buffer of each clock net by load, where
       a fixed BUFx12f stood; the chains are stitched again behind the tree in the order of a walk down it
R21    Inner gates of 4 to 16 bits
R22    A macro may hang on a BUFx12f of its own on a net above its nearest leaves
R23    Inner gates of 8 to 16 bits; every layout session times tied gate inputs one at a time, as sign-off does
R24    The re-stitch no longer rewires a repair buffer in front of a scan output (section 6)
=====  =====================================================================================================

The table below gives the main figures of each layout after routing and fill. Setup is at SS and hold at FF, in the
flow's own extraction. Clock cells are the tree buffers and the gates, and the latency is the mean arrival at the
``clk`` registers at SS.

========================  =======  =======  =======  =======  =======  =======
Figure                    R19      R20      R21      R22      R23      R24
========================  =======  =======  =======  =======  =======  =======
Synthesized cells         104,000  100,758  102,474  102,474  104,187  104,187
Inner gates                 4,345    1,231    1,875    1,875    1,739    1,739
Clock cells                10,419    5,208    6,623    6,631    5,239    5,239
Hold buffers                7,068    5,542    4,458    4,090    2,885    3,010
Repair buffers              9,615   10,208   10,693   11,281   10,233    9,867
Routed cells              127,776  121,385  122,935  123,227  121,320  121,051
Setup, flow, ps              +6.6    -15.4     +3.0     -4.0     +0.9     +4.6
Hold, flow, ps              +14.7    +12.8    +14.6    +14.3    +11.6    +12.5
Latency, registers, ps      357.7    353.4    352.7    352.7    347.3    345.5
Latency, macros, ps         328.4    329.3    326.1    315.0    316.5    315.9
Latency, hclk, ps            79.0    127.1    111.7    111.9    104.9    105.2
========================  =======  =======  =======  =======  =======  =======

Groups of 32 bits (R20) gave the fewest clock cells but two buffer levels below most gates, 2,777 register hold
buffers, and a setup miss of 15 ps at the AXI read ports. Groups of 16 bits (R21) closed in the flow. The macro
buffers of R22 took the macro-input hold buffers from 1,424 to 598. Raising the floor to 8 bits (R23) dropped 136 gates
whose clock pins cost more than the flops they spared (*txg Specification*, section 9.1).

The sign-off command read R21 at +9.1 ps setup at SS where the flow read +3.0 ps. The layout tool timed the two tied
inputs of a multiplexer (AO332x1, A2 and A3 on one net) as switching together, which OpenROAD and sign-off do not, and
the hand-off models showed the same effect (*Hand-off views, built and checked, R12, R18, R19, R24, R26 and R27*, section
2.6). From R23 on, every layout session reads the layout tool's timing settings, which time such inputs one at a time.

2. Clock tree of R24
====================

The tree levels of R24 are compared with R19's below, at SS with the flow's extraction, as mean arrival at the ``clk``
registers and the number of cells on a register's path.

====================================  ============  ============
Level, ps (cells)                     R19           R24
====================================  ============  ============
Buffers above the root gates          70.5 (2.5)    66.5 (2.1)
Root gates                            31.7 (1.0)    23.3 (1.0)
Buffers between root and inner gates  203.9 (6.1)   204.3 (5.9)
Inner gates                           29.0 (0.8)    21.5 (0.8)
Buffers below the inner gates         22.7 (0.9)    29.9 (1.0)
Total                                 357.7         345.5
====================================  ============  ============

The inner gates of R24 hold 8 to 15 flops (1,094 gates) or 16 to 31 (637), besides the context file's eight row gates,
and 1.17 tree buffers stand below each on average. Below the inner gates R24 has 2,028 buffers, 1,185 of them BUFx4f
and 136 BUFx12f, where R19 had 4,251, 4,079 of them BUFx12f. Between the root and inner gates it has 1,417 buffers
where R19 had 1,739.

The picture below shows the tree of R24 down to the inner gates over the floorplan (``make clock-picture``). The root
gates are the red squares under the clock pin at the north edge, and the red lines are the trunk of ``clk`` to the root
gates and to the free-running flops, with ``hclk``'s tree at the north-west. The dark lines are the branches from the
root gates to the inner gates (black dots), and the registers are coloured by unit: fragment scheduler purple, payload
buffer brown, aligner blue, prefetcher pink, context file green, window store grey, read master cyan, used writer olive,
configuration registers orange and doorbell store red. Macros are grey. The picture of R19 is *txg_clock_tree_r19.png*
beside it in the same folder.

.. image:: ../doc/images/txg_clock_tree_r24.png
   :width: 100%

The fragment scheduler and the payload buffer spread over most of the core in both layouts, so each root gate's tree
still crosses the core from the north edge, and the insertion delay fell by 12.2 ps only. Section 5 gives the attempts
on it.

3. Hold buffers
===============

The hold buffers of R19 and R24 are counted below by the class of the layout report, with the classes of the clock
tree report beside them.

=====================================  =====  =====
Class                                  R19    R24
=====================================  =====  =====
Scan shift                             3,314      5
Macro inputs                             641    215
Port paths                             1,320    958
Register to register                   1,793  1,832
All                                    7,068  3,010
=====================================  =====  =====

On R24, 28,862 of the 31,468 shift paths join two flops of one leaf and 201 two leaves of one gate, with no hold
buffer. Of the 2,174 paths between two gates of one root gate, 5 took a hold buffer, and the 8 paths between root gates
took none. Of the 1,832 register-to-register buffers, 1,345 lie on paths between two root gates, with 31.8 ps of
derated skew on average, as on R19 (34.5 ps).

4. Power
========

The power of R24 was taken by ``make check-idle-power`` on the build of R24 and split by ``make clock-tree-report``,
as *txg Specification*, section 11.3 takes it, in the idle window (484.7 to 1,862.7 ns) and the workload window
(3,206.9 to 7,679.9 ns) of the testbench's runs. Each figure is in mW.

================================  ======  ======  ======  ======  ======  ======  ======  ======
Group                             Idle SS         Idle TT         Load SS         Load TT
--------------------------------  --------------  --------------  --------------  --------------
\                                 R19     R24     R19     R24     R19     R24     R19     R24
================================  ======  ======  ======  ======  ======  ======  ======  ======
Clock tree above the inner gates   0.521   0.396   0.526   0.408  19.162  12.408  24.225  15.632
Clock tree below the inner gates   0.366   0.078   0.033   0.007   3.793   1.732   4.282   2.098
Flops, clock pins                  0.201   0.201   0.254   0.254   8.425   9.508  10.653  12.001
Flops, all                         0.364   0.365   0.267   0.267  14.381  15.070  17.968  18.820
Standard cells                     2.696   1.986   1.035   0.846  52.755  43.976  63.578  53.357
Idle over load                     5.11%   4.52%   1.63%   1.59%
================================  ======  ======  ======  ======  ======  ======  ======  ======

Standard-cell power in the workload fell by 16.1% at TT and 16.6% at SS, and the clock tree's by 37.8% at TT. The
flops' clock pins draw 1.3 mW more at TT, because the groups under 8 bits lost their gates. Idle standard-cell power is
4.52% of the workload's at SS and 1.59% at TT (R19: 5.11% and 1.63%).

5. Insertion delay
==================

The aim of 300 ps at the registers was not reached. R24 gives 345.5 ps. The trials below were made on R20's placement
at the tree stage, where the tree builder's own figure is the quickest reading. Latency is the builder's range over the
sinks of ``clk``.

==============================================================  ============  =============
Trial at the tree stage                                         Latency, ps   Clock buffers
==============================================================  ============  =============
R20 as built                                                    353.6-377.2   3,954
Root gates placed with their units, no fence                    430.0-450.6   3,801
Sinks per leaf cluster up to 24, within 50 um                   360.5-384.2   4,390
Slew aim of 60 ps at the registers                              355.2-380.4   4,847
Both of the above                                               358.4-390.6   4,867
Trunk priced on M7, or a non-default rule on every level        353.6-377.2   3,954
Buffers up to 80 um apart                                       376.3-399.4   3,904
==============================================================  ============  =============

The registers of the fragment scheduler, the payload buffer and the aligner lie up to about 320 um from the clock pin,
and the tree builder balances every register against the latest. A root gate among its unit's registers stands as far
from the farthest of them as the pin does, with the trunk's length added in front, which the second row shows. The
builder's clustering and slew aim set how many levels the tree takes but not how far it must reach. The wire
estimate follows the clock routing layers, so the M7 trial changed nothing. Fewer and wider inner gates (R20 to R24)
took 12 ps off. What limits the insertion delay is the pin in the middle of the north edge against registers spread
over the core.

6. Fault found on R23
=====================

The netlist bench of run ``workload`` failed on R23 with 50 wrong payload bytes from cycle 2,267, single bits of bytes
that came through the payload buffer. The equivalence check of the routed netlist had not answered after 11 minutes,
where on R24 it proved the netlist equal in about a minute and a half. The chains are stitched again behind the tree,
and the end of each chain is found by following the buffers from its ``scan_out`` port back to the last flop. On R23
that walk passed a repair buffer that also drove the old last flop's own loads, and moved that buffer's input to the
new last flop, which changed those loads' function. The walk now follows a buffer only while it serves the port
alone. On R24 the netlist bench ran through both windows of the power check, and the scan check shifted all 16 chains
with no wrong bit.

7. Sign-off readings
====================

The whole sign-off run of R24 (*Sign-off runs*, section 7) ended in SIGNOFF PASS. Its slack by mode and corner is
compared below, in ps, with that of R19's release run.

=============  =========  =========  =========  =========
Mode, corner   Setup R19  Setup R24  Hold R19   Hold R24
=============  =========  =========  =========  =========
func, SS            +5.7       +9.6      +30.8      +24.6
func, TT          +103.8     +106.1      +22.3      +17.6
func, FF          +149.9     +153.3      +14.3       +9.4
shift, SS         +295.8     +352.5      +30.8      +24.6
shift, TT         +409.4     +464.9      +22.3      +17.6
shift, FF         +473.5     +515.0      +14.3       +9.4
=============  =========  =========  =========  =========

Hold at FF fell by 4.9 ps, on the path from ``hresetn`` to the fabric reset register, and it is 3.1 ps under the
flow's reading, within the 4.2 ps that the flow's margin allows for (*R13, cells added by the layout and hold*, section
3). The other figures of the two whole runs are listed below.

================================================  ===============  ===============
Figure                                            R19              R24
================================================  ===============  ===============
Static drop, VDD and VSS                          0.41%, 0.49%     0.49%, 0.49%
Power in run ``workload`` at TT, macros included  166.9 mW         157.4 mW
clk port registers from their mean arrival, SS    12.1 ps          12.0 ps
Mean arrival at the clk registers, SS             360 ps           346 ps
Clock slew at the registers, TT                   38.5 ps          34.5 ps
SLVT and LVT shares of the cells                  9.26%, 18.03%    7.79%, 17.29%
``scan_en`` to its last pin, SS                   3.713 ns         2.800 ns
Wire length                                       1.195 m          1.254 m
================================================  ===============  ===============

The part runs read R21 at +9.1 ps setup at SS and +14.4 ps hold at FF in func, and R23 at +3.6 ps setup before they
were cut short.

8. Repair buffers
=================

R24 has 9,867 repair buffers, 252 more than R19, and 121,051 routed cells, 6,725 fewer. The clock tree report classes
them as in *R19, clock tree, hold and repair buffers measured*, section 5.

===================================  =====  =====
Kind                                 R19    R24
===================================  =====  =====
Port                                   327    582
Scan enable tree                     1,718  1,892
Capacitance over the driver's limit  2,765  2,837
Slew over the net's limit            1,383    892
Long wire                               78     38
Setup, no electrical need            3,344  3,626
All                                  9,615  9,867
===================================  =====  =====

Of the 3,626 setup-class buffers of R24, 883 sit in trees under half of every limit on the final layout. Whether they
still serve setup was not tested, and none was removed. The placer's own repair logs only its area (698 um2), so the
kinds are judged on the final layout, not where each buffer went in.

9. Not run or open
==================

* The insertion delay aim of 300 ps is missed, at 345.5 ps (section 5).
* The repair buffers of the setup class were classed but not pruned, so R24 keeps 252 more repair buffers than R19.
* The hand-off timing models of R24 are up to 15.85 ps optimistic at the setup arcs of ``m_axis_tready``, because the
  layout tool's model writer leaves out an output-to-output arc of the full adder (*Hand-off views, built and checked,
  R12, R18, R19, R24, R26 and R27*, section 2.7).
* R20, R21 and R22 had no idle power, scan or equivalence check, and R23's routed equivalence check was stopped
  unanswered. Only R24 went through them.
