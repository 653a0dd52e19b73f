.. =============================================================================
.. r06_r08_closure.rst    SLVT repair and routed parasitics
.. =============================================================================

=========================================
R06 to R08, SLVT repair and routed timing
=========================================

1. R06, SLVT in repair
======================

Run R05 missed the slow corner by 25 to 36 ps on paths spread over five units. The specification allows SLVT on up
to 32% of the cells, so the layout stages now read the SLVT libraries beside RVT and LVT, and repair may swap a
late cell to SLVT. Synthesis still maps to RVT and LVT alone. The RTL of this run also gave the scheduler's unit
gate a registered tags-held flag and each core interface its own port enable (commit ea0c63b).

The flow read R06 as met (+3.7 ps). Sign-off's timing check read it otherwise:

::

     3   19.2057    0.2483    0.1112    0.6055 ^ _099428_/Y (INVx1_ASAP7_75t_L)
     ...
                                       -0.0639   slack (VIOLATED)

An INVx1 drove 17.8 fF of routed wire with a 248 ps edge, and the flow had timed that net with no wire at all. The
layout tool hands an extraction to its timer only when the SPEF is written and read back, so every routed stage of
R03 to R07 had repaired and reported on pin loads alone. Sign-off also found ``rst_n`` with no input buffer, since
repair had merged the port buffer into the logic behind it.

2. R07, margins
===============

The repairs keep 12 ps of hold and 10% of each slew and load limit in hand, from the gaps that sign-off showed on
R05 (7 ps of hold, one pin 1.4 ps over its slew limit). R07 was not sent to sign-off, because its routed timing
still had no wire load.

3. R08, routed parasitics
=========================

Each routed stage now writes its extraction as SPEF and reads it back before repair and report, and the nets
between the ports and their buffers are kept from repair. After detailed routing the extracted layout had two
setup endpoints late, which two SLVT swaps mended, and 28 hold endpoints inside the margin, which took 2,817 hold
buffers. A full sign-off run on R08 met setup and hold in both modes at all three corners.

+--------------------------+---------+---------+---------+-----------+
| Figure                   | R06     | R07     | R08     | R08       |
|                          | flow    | flow    | flow    | sign-off  |
+==========================+=========+=========+=========+===========+
| Setup WNS, slow, ps      | +3.7    | +14.2   | +11.9   | met       |
+--------------------------+---------+---------+---------+-----------+
| Setup, sign-off, ps      | -63.9   |         |         | met       |
+--------------------------+---------+---------+---------+-----------+
| Hold WNS, fast, ps       | +8.3    | +12.0   | +13.9   | met       |
+--------------------------+---------+---------+---------+-----------+
| Cells                    | 113,755 | 116,030 | 119,017 |           |
+--------------------------+---------+---------+---------+-----------+
| Router violations        | 0       | 0       | 0       |           |
+--------------------------+---------+---------+---------+-----------+
| Static drop, VDD / VSS % | 0.49 /  | 0.49 /  | 0.61 /  |           |
|                          | 0.64    | 0.64    | 0.80    |           |
+--------------------------+---------+---------+---------+-----------+

Each run took five to seven minutes from synthesis to GDS at four threads. The sign-off figures of R08 are in the
sign-off record of the README.
