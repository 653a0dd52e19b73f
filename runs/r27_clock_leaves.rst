.. =============================================================================
.. r27_clock_leaves.rst    Clock leaf repair on the routed block, layout R27
.. =============================================================================

==============================================================================
R27, clock leaf repair
==============================================================================

The recorded whole run of layout R26 failed one item of the clocks check: at the typical corner the clock slew reached
61.268 ps against 60 ps at two register clock pins (*Sign-off runs*, section 9). This record gives the cause, the
repair stage that the flow took for it, a first form of that stage that was dropped, and layout R27, which the flow
now builds. R27 has the RTL and constraints of R26 (commits c2cd44e and e7daf69); only the layout changed.

1. Cause
========

The flow's sessions hold the slow and fast corners. The tree builder sizes each leaf's buffer by its load, and the
design repair of the flow skips clock nets, so no stage judged a clock pin's slew after routing, and the typical
corner, at which sign-off bounds it, was not loaded at all. The figures below were read in sessions of the layout tool
on R26's final database and the flow's own extraction, one corner a session, over every register, clock gate and macro
clock pin; these sessions were scratch scripts and are not committed.

+---------------------------------------------+------------------------+------------------------+
| Clock pins of R26, flow extraction          | Typical corner         | Slow corner            |
+=============================================+========================+========================+
| Pins over 50 ps                             | 6, on 4 leaf nets      | 20, on 6 leaf nets     |
+---------------------------------------------+------------------------+------------------------+
| Slowest register pin,                       | 60.6 ps                | 68.4 ps                |
| ``u_frag_sched.u_tags.piece[34][11]``       |                        |                        |
+---------------------------------------------+------------------------+------------------------+
| Slowest clock gate pin, ``clockgate$_1619`` | 60.1 ps                | 80.3 ps                |
+---------------------------------------------+------------------------+------------------------+
| Slowest macro pin, a window store macro     | 51.0 ps                | 62.0 ps                |
+---------------------------------------------+------------------------+------------------------+

Each slow pin lies at the far end of a leaf whose pins are spread: the register pin on a net of 15 clock pins across
32 x 30 um behind the inner gate ``clockgate$_357``, and the gate and macro pins on leaves of the register tree that
also feed a macro's clock pin (25 fF), which the tree step hangs on the leaf with the best hold at the macro's inputs
(*txg Specification*, section 9.4). The slew is 28 ps at the BUFx12f that drives the first net and 61 ps at its far pin,
so the wire sets it and a larger driver would not mend it. The same pins read 13 to 34% slower at the slow corner than
at the typical one.

2. Repair stage
===============

A stage between detailed routing and finish now splits such leaves on the routed database (``make leaf_eco``). It
reads the flow's extraction and, for each clock net driven by a cell, the slew at each clock pin of a register, clock
gate or macro among its loads; a tree buffer's input is no clock pin. A net with a pin over 60 ps at the slow corner is
split: its clock pins fall into two groups by place, seeded with the pin nearest the driver and the one farthest from
it, and the far group moves onto a new BUFx12f at its centre, so that the long wire ends at that buffer's input and each
group is reached over short wires. A net of one clock pin gets the buffer halfway along it. The new net is a clock net.
The round then legalises the new buffers, removes the wires of the nets that changed, routes them again globally and in
detail, and extracts. It repeats, up to three rounds, while a pin is over the target. The finish stage then repairs
setup and hold once more, as it did before. The settings stand in the flow's clock leaf settings of txg: a target of
60 ps at the slow corner, which left every typical-corner pin of R26 under about 53 ps by the ratios above.

A first form of the stage was run on R26's routed database and dropped. It judged every load of a clock net, tree
buffers' inputs too, and moved the loads over 90% of the target onto one buffer at their centre. It split 50 nets in
three rounds: a long wire into one far tree buffer only moved to the new buffer's input, and a spread group moved
whole onto a buffer among the same pins, so that three rounds strung three buffers in series before 7 gates. The
slowest pin, a tree buffer's input, stayed at 86.0 ps, and setup fell to -76.6 ps at the slow corner. The stage as
committed judges clock pins alone and splits by place.

3. Layout R27
=============

R27 is R26's flow up to detailed routing, then the repair stage and finish, built at four threads. The repair stage
split four leaves in one round, listed below, and the slowest clock pin at the slow corner fell from 80.3 ps to 54.2 ps
(``clockgate$_1619``). On three leaves the far group was a macro's clock pin alone, whose 25 fF and wire had slowed the
clock gate beside it; the macro now has a buffer of its own. Its clock therefore arrives later, by up to 10 ps at the
slow corner (the latest macro at 380.8 ps against 370.8 on R26, in the clock tree check of each recorded run), and the
macros hold their inputs 50 ps past the clock: after the repair stage the worst hold path at the fast corner ended at
an address input of the moved column 6 macro with 2.8 ps, and the finish stage's repair inserted 268 hold buffers,
which brought the worst to 14.5 ps.

+-----------------------------+-------------------------------------------+------------------------------------+
| Leaf net                    | Clock pins moved                          | Slowest pin before, slow corner    |
+=============================+===========================================+====================================+
| ``clknet_leaf_9__033363_``  | 1 of 2, a payload buffer macro (column 3) | 80.3 ps, ``clockgate$_1619``       |
+-----------------------------+-------------------------------------------+------------------------------------+
| ``clknet_leaf_4__033360_``  | 1 of 4, a window store macro (bank 1)     | 71.3 ps, ``clockgate$_1290``       |
+-----------------------------+-------------------------------------------+------------------------------------+
| ``clknet_leaf_71__033363_`` | 1 of 2, a payload buffer macro (column 6) | 68.9 ps, ``clockgate$_1832``       |
+-----------------------------+-------------------------------------------+------------------------------------+
| ``clknet_0__033722_``       | 2 of 15, bits 11 and 7 of                 | 68.4 ps, bit 11 of the same        |
|                             | ``u_frag_sched.u_tags.piece[34]``         |                                    |
+-----------------------------+-------------------------------------------+------------------------------------+

In a session of the layout tool on R27's final database and extraction at the typical corner, the slowest clock pin
reads 46.7 ps, a window store macro's, and every register pin is under 45 ps. The flow's own figures after fill, in ps:

+-----+--------------------------------------+-------+------+---------+----------+
| Run | Layout                               | Setup | Hold | Cells   | Area um2 |
+=====+======================================+=======+======+=========+==========+
| R26 | flow of adcbb37, RTL c2cd44e         | +9.5  | 14.5 | 121,444 | 21,294   |
+-----+--------------------------------------+-------+------+---------+----------+
| R27 | R26 with the clock leaf repair stage | +17.3 | 14.5 | 121,716 | 21,315   |
+-----+--------------------------------------+-------+------+---------+----------+

Detailed routing of each round and of finish ended with no violation. The final DEF has sha256 30ee389b...

4. Sign-off
===========

``make signoff SIGNOFF_RECORD=--record`` on a fresh clone of commit 33392f1 rebuilt R27 to the same DEF and ended in
**SIGNOFF PASS** (*Sign-off runs*, section 10). The clock slew at the typical corner is now 40.116 ps at its worst
register pin, ``u_frag_sched.u_tags.piece[34][13]``, against 60 ps, with no pin over, in both modes (R26: 61.268 ps).
Setup is +12.1 ps at SS in func (R26: +9.9 ps) and hold +14.2 ps at FF in both modes, as on R26. The release run on a
fresh clone of commit 543829e rebuilt the same DEF and ended in **SIGNOFF PASS** with the release bars, each of its 32
recorded figures equal to that of the recorded run (*Sign-off runs*, section 11); R27 is release 1.3.

The static drop on VSS rose from 0.49% on R26 to 0.79% (5.5 mV), still under 2%. Its worst point is
``clkbuf_leaf_68__033363_`` at (187.866, 126.9) um, the first cell of a row beside a macro, and the split buffer of the
column 6 macro, ``clkbuf_split_231622``, was legalised into the same place: the stage puts the buffer of a group of one
macro pin at that pin, on the macro's edge, so two clock buffers now share the end of that row's rails. The flow's own
drop estimate at the slow corner reads the same place as its worst (1.16% on VSS, against 0.67% on R26). VDD reads
0.60% (R26: 0.62%).

5. Open
=======

- The stage places the buffer of a lone far pin at that pin. For a macro's clock pin that is the macro's edge, where a
  row ends and its rails are fed from one side, which raised the drop of VSS on R27 by 0.3 points. Placing such a
  buffer a few rows into the core, or between the driver and the pin, would avoid it; R27 was kept as it is, since it
  passed.
- The stage judges the slow corner with a target of 60 ps, as a stand-in for sign-off's typical-corner limit, by the
  ratios read on R26 (section 1). A layout whose pins read closer at the two corners would need the typical corner
  loaded in the stage.
