.. =============================================================================
.. r13_layout_cells.rst    Cells added by the layout, hold margin, clock levels
.. =============================================================================

==========================================
R13, cells added by the layout and hold
==========================================

Synthesis gives txg 90,988 cells besides the 20 macros. Run R12 placed 100,289 cells and routed 117,080, took
2,842 hold buffers after detailed routing for 70 endpoints below zero, and its clock reached the registers 334 ps
after the clock port at SS on a core 248.5 um wide. Run R13 is the same RTL and netlist with the scan chains
ordered by clock gate, the macros' clock leaves chosen by slack and a hold margin of 11 ps, made to GDS at four
threads. A fresh build of the committed flow reproduced R12 exactly, stage by stage, and is the starting point
of every comparison below.

The figures below come from ``make layout-report``, which reads the synthesized netlist and the database of each
stage, gives every cell a role, and stops on any cell, table line or netlist line that it cannot place. Hold
buffers are classed by the path they delay, traced through buffers and inverters on both sides: a path that ends
at a macro, one that starts or ends at a port, one whose every end is a scan input (SI) and the rest.

1. Cells by origin
==================

The table below counts the cells of R12 and R13 after routing and fill. Tap cells, fillers and decaps are left
out of the placed cells, as in the stage figures. A resized cell is a synthesized cell whose master changed.

==================================  =======  =======
Cells                                   R12      R13
==================================  =======  =======
Synthesized cells kept               85,598   85,281
Resized, drive                       31,571   31,550
Resized, threshold only              13,972   14,180
Synthesized cells removed             1,286    1,603
Port buffers                          1,542    1,542
Tie cells added                          48       48
Repair buffers inserted               8,398    8,307
Repair logic rebuilt                    604      909
Clock tree buffers                    5,205    5,174
Root clock gates (RTL)                   10       10
Inner clock gates                     4,094    4,094
Clock gates added by the tree             0        0
Hold buffers, scan shift              8,870    2,831
Hold buffers, macro inputs            1,199      956
Hold buffers, port paths                839    1,056
Hold buffers, register to register      673      967
Placed cells                        117,080  111,175
Tap cells, not counted                8,375    8,375
Fillers, not counted                 50,516   50,342
Decaps, not counted                  64,116   67,857
==================================  =======  =======

Of the 16,791 cells that R12 added after placement, 11,581 were hold buffers and 5,205 clock tree buffers. The
8,414 repair buffers present at placement come from electrical repair in the placer and after it, which buffers
the high-fanout nets that synthesis leaves to the layout. After placement, setup repair mostly swaps thresholds
(8,362 more cells) and rebuilds 604 small cones, with few buffers added. The tree adds no clock gate. The 10 root
gates of the RTL and the 4,094 inner gates (4,086 inferred by synthesis and 8 of the context file's rows) all
come from the netlist, and most inner gates drive their registers through one buffer of the tree.

2. Clock insertion delay
========================

The table below splits the mean arrival at the clock pins by level, at SS with the flow's extraction, midway
between the early and late arrival as the port budgets take it. Each level includes the wire into it, and the
number of cells in the level is given in parentheses.

=====================================  ============  ============  ===========  ===========
Level, ps (cells)                      clk regs R12  clk regs R13  hclk R12     hclk R13
=====================================  ============  ============  ===========  ===========
Buffers above the root gates           46.1 (1.5)    44.7 (1.5)    103.3 (3.0)  108.6 (3.0)
Root gates                             34.3 (1.0)    32.9 (1.0)
Buffers between root and inner gates   197.1 (5.7)   196.5 (5.7)
Inner gates                            30.1 (0.9)    30.0 (0.9)
Buffers below the inner gates          24.0 (0.9)    23.1 (0.9)
Total                                  331.5         327.3         103.3        108.6
=====================================  ============  ============  ===========  ===========

Sign-off read R12 at 333.7 ps for clk and 107.3 ps for hclk. The macros were clocked at 317.8 ps in R12 and
301.7 ps in R13. Three fifths of the insertion delay lie between the root gates and the inner gates. The root
gates sit in their fence under the clock pin at the north edge, so each of them drives a tree across the whole
core, 5.7 buffers deep at about 35 ps a buffer. This was left as it is, because it follows from the floorplan and
the buffer list, and a shorter tree would move every hold figure below.

3. Hold margin
==============

Since the routed stages read their own extraction back, two layouts have been through a full sign-off run. The
table below gives the worst hold slack that the flow and sign-off read on each.

=====  ==========  ==============  ======
Run    Flow, ps    Sign-off, ps    Gap
=====  ==========  ==============  ======
R08    +13.9       +9.7            4.2
R12    +13.7       +12.3           1.4
=====  ==========  ==============  ======

The sign-off command's notes on closing (*closing: tool traps between a stock flow and sign-off*, section *asap7, at
20,000 cells and more*) report that flat timing at a top read hold inside an ASAP7 block 4 to 6 ps worse than the
block alone. No run of this project has measured that figure, since no top has been built. Taken as given, a block
that keeps the top's hold met must be repaired to 4.2 + 6 = 10.2 ps in the flow, and the margin is set at 11 ps (it
was 12 ps). The project's own correlation above covers only the 4.2 ps. The same margin serves every stage, because the routed stages decide the final hold.

4. Causes and fixes
===================

The placement is the same in the three builds after R12, so their differences at the tree and global route come
from the clock tree and the repairs. The table below adds one change in each column, and counts the hold
buffers present at the end of each stage.

======================================  =======  ==========  ==========  ==========
Figure                                  R12      Scan order  Macro taps  R13, 11 ps
======================================  =======  ==========  ==========  ==========
Placed cells, placement                 100,289  100,233     100,233     100,233
Placed cells, tree                      110,802  107,567     107,167     107,480
Placed cells, global route              114,238  109,948     109,298     109,725
Hold buffers at tree, scan shift        4,282    966         959         872
Hold buffers at tree, macro inputs      756      809         622         608
Hold buffers at tree, port paths        440      554         591         585
Hold buffers at tree, register          111      150         128         142
Hold buffers at global route, scan      6,489    1,723       1,700       1,693
Hold buffers at global route, macro     1,138    1,189       908         866
Hold buffers at global route, port      638      1,017       909         974
Hold buffers at global route, register  474      876         914         827
Setup WNS at global route, ps           -19.5    -27.6       +1.2        -10.5
Setup TNS at global route, ps           -277     -249        0           -47
Hold WNS at global route, fast, ps      12.0     12.1        12.0        11.2
Hold buffers after detailed routing     2,842                2,242       1,450
======================================  =======  ==========  ==========  ==========

4.1 Scan chain order
--------------------

The chains were stitched by place alone, so a shift path often joined two flops behind different inner gates.
Their clocks part inside the root gate's tree, about 110 ps from the port at FF, and skew and the 5% early and
late derates on the two branches put about 15 ps between launch and capture. With a clock-to-QN of about 36 ps
at FF, such a path ends near the margin, and many took one or two hold buffers. Only 8,756 of R12's 28,697 shift
paths stayed behind one gate, and 6,893 scan inputs took hold buffers. Sign-off's worst hold path of R12 is of
this kind:

::

    0.1643 ^ clockgate$_200/GCLK (ICGx1_ASAP7_75t_R)
    0.1760 ^ u_rd_master.beat[485]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    0.2148 v u_rd_master.skid[92]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
    0.1966 ^ clockgate$_18/GCLK (ICGx1_ASAP7_75t_R)
    0.2101 ^ u_rd_master.skid[92]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    0.0123   slack (MET)

The stitch now groups the flops by the net of their clock pin, which before the tree is the gate's own output,
into clusters at most 20 um across, and a chain takes a cluster's flops in a row. The chains keep their split by
x and their run up and down. The placement log reads:

::

    scan: 23718 of 28697 shift paths stay behind one clock gate

Scan-shift hold buffers fell from 6,489 to 1,723 at global route. The chains also became shorter, 54 mm from
flop to flop at placement against 62 mm, since the flops behind one gate sit close together. The port and
register classes grew by about 400 buffers each at global route, which was not traced. The scan shift check
passed all 16 chains and 28,713 flops on R13's routed netlist.

4.2 Macro clock leaves
----------------------

The macros hold their inputs 50 ps after the clock at every corner, and each macro took the leaf nearest its
clock pin. Leaves that clock registers directly arrive 20 to 35 ps after the inner gates' registers, which launch
most macro inputs, so up to 60 inputs of a macro missed hold by 20 ps before repair. Each macro now takes, of the
six nearest leaves, the first whose hold slack at its inputs reaches the repair margin, else the one with most
hold, while setup at its pins stays above the setup margin or at what the nearest leaf gives. A leaf that feeds
inner gates arrives a gate and a buffer earlier and is then often taken. The tree log gives each choice:

::

    clock: u_pbuf.g_column\[2\].u_sram_low.u_macro on clknet_leaf_114__030009_, hold 17.0 ps, setup 225.4 ps
    clock: u_pbuf.g_column\[4\].u_sram_high.u_macro on clknet_leaf_166__030009_, hold -18.5 ps, setup 209.8 ps

Macro-input hold buffers fell from 1,189 to 908 at global route. Five payload macros (columns 3 to 5 and 7) and
one window macro found no leaf among the six that met the margin, and their inputs still take hold buffers.

4.3 Hold margin
---------------

After detailed routing, hold repair buffers every endpoint below the margin, not only those below zero. R12 took
2,842 buffers there for 70 endpoints below zero. With the new order and macro leaves, the routed build took 2,242
buffers at 12 ps (46 endpoints below zero) and R13 took 1,450 at 11 ps (7 endpoints). At the tree and global
route the lower margin is within the variation between builds. The build with the new order alone was not
routed.

5. Results of R13
=================

The flow's own figures of R12 and R13 after fill are compared below.

===============================  ===========  ===========
Figure                           R12          R13
===============================  ===========  ===========
Placed cells                     117,080      111,175
Cell area, um2                   20,810       20,305
Utilization, %                   67.7         66.7
Setup WNS, slow, ps              +9.6         +13.6
Hold WNS, fast, ps               +13.7        +13.8
Router violations                0            0
Static drop, VDD / VSS, %        0.64 / 0.75  0.73 / 0.70
===============================  ===========  ===========

The project's own layout checks (outline, threshold share, clock tree and clock slew) and the scan shift check
passed on R13. R13 has not been through sign-off, so the hold gap of section 3 is not confirmed on it. The
port-path class follows from the SDC's minimum input and output delays of zero from the mean arrival, and was not
changed. The scan order and the macro leaves depend on no name or count of this netlist, so they carry over to
the larger window store.
