.. =============================================================================
.. r05_clock_gates.rst    Layout with inferred clock gates
.. =============================================================================

=======================================
R05, layout with inferred clock gates
=======================================

1. Changes
==========

Run R04 had 127,380 synthesized cells, above the 110,000 that a full sign-off run fits on this machine. Synthesis
now turns the enables of register groups into ICGx1 clock gates (4,104 of them), which took the netlist to 90,897
cells at 8 queues with the same 28,709 flops. The layout flow connects the test enable of every inferred gate to
``scan_en``, so that every gate is open while the chains shift.

The power grid gained a ring in the 2.16 um margin, with its horizontal sides on M8 and its vertical sides on M9.
Straps on M8 along the rows were tried first and left 167 rail channels unfed, because each strap blocked the via
stacks of the rails near it.

2. Clock tree
=============

The first tree of this run missed setup by 83.6 ps. The worst path ran into the aligner's root gate, and every
path of the payload buffer's output registers started 50 ps late. The report showed why:

::

     17   70.01  235.17   74.56  424.59 ^ clkbuf_leaf_228__030005_/Y (BUFx4f_ASAP7_75t_L)
                 235.97    8.53  433.13 ^ u_pbuf.out_valid$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)

The flow hangs each macro's clock pin on the nearest leaf of the register tree after the tree is built. Two macros
had landed on one BUFx4f leaf 27 and 69 um away, and its 25 fF pins slowed the edge to 236 ps. Each macro now takes
a leaf of its own, found from its clock pin rather than its centre, and that leaf's driver is sized to BUFx12f.
The tree then reached every register within 360.5 to 374.1 ps with 13.6 ps of skew.

3. Result
=========

The table below compares the two trees and the routed result. Slacks are the flow's own at the slow corner,
except the last column, which is the sign-off timing check (``signoff run --only slack,electrical``) on the final
layout with its own extraction. The routed column was later found to carry no wire load (*R06 to R08, SLVT repair
and routed timing*, section 1).

+-------------------------+--------------+--------------+-----------+-----------+
| Figure                  | Tree, shared | Tree, own    | Routed    | Sign-off  |
|                         | macro leaf   | macro leaf   | (flow)    | func, SS  |
+=========================+==============+==============+===========+===========+
| Setup WNS, ps           | -83.6        | -30.7        | -36.3     | -46.0     |
+-------------------------+--------------+--------------+-----------+-----------+
| Setup TNS, ps           | -8,672       | -1,943       | -2,810    |           |
+-------------------------+--------------+--------------+-----------+-----------+
| Hold WNS, fast, ps      | 1.3          | 6.7          | 3.6       | -3.7      |
+-------------------------+--------------+--------------+-----------+-----------+
| Cells                   | 113,503      | 111,195      | 116,684   |           |
+-------------------------+--------------+--------------+-----------+-----------+

The routed layout had no overflow, a static drop of 0.46% on VDD and 0.65% on VSS (the flow's estimate at the slow
corner), and four router violations: VDD and VSS sides of the ring stood 0.2 um apart, where sides 0.5 um wide
need 0.5 um over a long run. The ring's sides are now 0.48 um wide.

The worst sign-off path ran from the payload buffer's ``oldest`` register through an inverter that drove 22 loads
with a 106 ps edge to a column's write data. The hold miss was an AXI read data input whose register was clocked
40 ps after the mean arrival. Setup misses were spread over the aligner, the prefetcher, the used writer and the
payload buffer by 25 to 36 ps, with a TNS of 2.8 ns in the flow. They led to run R06, which lets the repair swap
cells on late paths to SLVT.
