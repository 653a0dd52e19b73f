.. =============================================================================
.. handoff_views.rst    Hand-off views of txg and their checks
.. =============================================================================

=================================================
Hand-off views, built and checked, R12, R18, R19
=================================================

1. Views
========

Chip integration receives txg as a set of views of the routed layout, which ``make handoff`` writes into
``build/txg/handoff``. The views below were built from a copy of run R12 and will be built again on the final
layout. Each timing model and each SDC is written in a session of its own, with one corner loaded, and the models
are written from constraints without ``set_driving_cell``. Building every view took about a minute.

The views and the way each is built are listed below.

+-------------------+-----------------------------------------+------------------------------------------------------+
| View              | File                                    | Built by                                             |
+===================+=========================================+======================================================+
| Layout            | ``txg.gds``                             | The final DEF streamed with the cells' layouts       |
+-------------------+-----------------------------------------+------------------------------------------------------+
| Netlist           | ``txg.v``                               | The router's routed netlist, scan chains stitched    |
+-------------------+-----------------------------------------+------------------------------------------------------+
| Abstract          | ``txg.lef``                             | ``write_abstract_lef`` on the routed database        |
+-------------------+-----------------------------------------+------------------------------------------------------+
| Timing models     | ``txg_slow.lib``, ``txg_typical.lib``,  | ``write_timing_model`` in mode func, one session     |
|                   | ``txg_fast.lib``                        | a corner, with the routed parasitics                 |
+-------------------+-----------------------------------------+------------------------------------------------------+
| Parasitics        | ``txg.spef``                            | The extraction of the finish stage                   |
+-------------------+-----------------------------------------+------------------------------------------------------+
| Constraints       | ``txg_func.sdc``, ``txg_shift.sdc``     | ``write_sdc`` of each mode, port budgets resolved to |
|                   |                                         | their reference pins at the slow corner              |
+-------------------+-----------------------------------------+------------------------------------------------------+
| Macro map         | ``txg_macros.txt``                      | flow/lib/handoff.tcl, from the routed database and   |
|                   |                                         | the sizes in ``rtl/txg_pkg.sv``                      |
+-------------------+-----------------------------------------+------------------------------------------------------+

The macro map gives each macro's array, column or bank, bits, logical rows, orientation, place and instance. Rows of
the window store are derived from ``QUEUES`` and ``WINDOW_DEPTH`` of the package, so the map follows the RTL that is
built. With today's RTL (8 queues of 8 entries) queue q holds rows 4q to 4q+3 of each bank. Built with the package
of the full-depth store (``WINDOW_DEPTH = 512 >> $clog2(QUEUES)``), the same script gives queue q rows 32q to
32q+31, as below.

::

    window_depth     64
    window_row       queue * 32 + slot[5:1]
    window_bank      0     63:0    0-255   MY        41.904     2.160  u_window.g_bank[0].u_sram_low.u_macro
    window_queue    7     224-255   0-63

The map of the earlier script and the present one differ as listed below.

+----------------------------+-----------------------------------+--------------------------------------------------+
| Item                       | Before                            | After                                            |
+============================+===================================+==================================================+
| Logical rows               | Not given                         | Rows of each macro, and each queue's rows in the |
|                            |                                   | window banks, from the RTL package               |
+----------------------------+-----------------------------------+--------------------------------------------------+
| Instance names             | As the DEF escapes them           | As in the netlist and the specification          |
+----------------------------+-----------------------------------+--------------------------------------------------+
| Master and macro count     | Not checked                       | Any other master or unknown instance stops the   |
|                            |                                   | build                                            |
+----------------------------+-----------------------------------+--------------------------------------------------+
| Checks of the views        | None                              | ``make check-handoff`` and                       |
|                            |                                   | ``make check-handoff-fails``                     |
+----------------------------+-----------------------------------+--------------------------------------------------+

2. Checks on R12
================

``make check-handoff`` reads the views back in OpenROAD and Python. It took 7 to 12 minutes on the shared machine,
most of it in three timing sessions run one after another. Its results on R12 are listed below.

+-----------------+-----------------------------+--------+-----------------------------------------------------------+
| Check           | Target                      | Result | Figures                                                   |
+=================+=============================+========+===========================================================+
| Abstract        | ``check-handoff-abstract``  | failed | A block of 252.828 um x 211.410 um with 1,659 signal pins |
|                 |                             |        | (821 west, 682 east, 123 north, 33 south); ``clk`` stands |
|                 |                             |        | 0.25 um outside the outline                               |
+-----------------+-----------------------------+--------+-----------------------------------------------------------+
| Timing models   | ``check-handoff-timing``    | passed | 372 arcs at three corners; setup within 5.3 ps, clock to  |
|                 |                             |        | output within 0.7 ps                                      |
+-----------------+-----------------------------+--------+-----------------------------------------------------------+
| Macro map       | ``check-handoff-map``       | passed | 20 macros, 16 payload and 4 window, at the layout's       |
|                 |                             |        | places                                                    |
+-----------------+-----------------------------+--------+-----------------------------------------------------------+

2.1 Abstract
------------

The abstract is read into OpenROAD beside the kit's technology LEF. It must be a macro of class BLOCK of the
die's size, with a pin for every port of the netlist, each on the planned side and layers and inside the outline.

::

    abstract_um                      252.828 x 211.410
    abstract_signal_pins             1659
    MISS  pin clk: a M5 shape reaches 0.250 um outside the outline
    ABSTRACT CHECK FAILED: 1 misses, the first: pin clk: a M5 shape reaches 0.250 um outside the outline

The floorplan places ``clk`` with ``place_pin`` at the die's top edge, and the command centres the 0.5 um pin on
that point, so half the pin lies outside the die. The fix is to place it 0.25 um below the edge in
flow/txg/floorplan.tcl. Every other pin passed.

2.2 Timing models
-----------------

Each corner's block timing is taken in its own OpenROAD session from the DEF, the SPEF and the func SDC view,
without the driving cells. For 31 sample ports, at least one of each interface (AXI read, AXI write, stream,
doorbell, AHB-Lite, scan), every port budget is set to zero at the ideal clock edge. Setup and hold keep the
block's derates, as the model's check arcs do. Clock to output is timed without derates, as the model's delay
arcs are, into a 10 fF load. A model arc passes within 5 ps or 3% of the block's figure, whichever is larger.

::

    ok    slow     m_axi_rd_arready     setup  fall  model     -9.97  block    -10.05  difference    0.08  allowed  5.00
    ok    slow     s_ahb_hsel           setup  rise  model    494.02  block    488.72  difference    5.30  allowed 14.66
    ok    slow     m_axi_rd_arvalid     late   rise  model    535.10  block    534.75  difference    0.35  allowed 16.04
    ok    fast     m_axi_rd_arvalid     late   rise  model    297.79  block    297.63  difference    0.16  allowed  8.93
    ok    fast     m_axi_rd_arvalid     early  rise  model    265.38  block    265.51  difference   -0.13  allowed  7.97
    note  slow     s_ahb_haddr[10]      hold   fall  model    -98.28  block   -114.08  difference   15.80  allowed  5.00  (pessimistic)
    MODEL_TIMING CHECK PASSED: 372 arcs of the models agree with the block at slow, typical, fast

The largest difference of each kind is listed below, in ps.

+---------+-------+-----------------+---------------+-------+
| Corner  | Setup | Clock to output | Clock to      | Hold  |
|         |       | late            | output early  |       |
+=========+=======+=================+===============+=======+
| slow    | 5.30  | 0.66            | -0.41         | 15.80 |
+---------+-------+-----------------+---------------+-------+
| typical | 3.54  | 0.62            | -0.24         | 10.90 |
+---------+-------+-----------------+---------------+-------+
| fast    | 2.51  | 0.44            | -0.15         | 7.74  |
+---------+-------+-----------------+---------------+-------+

The fast model carries the fast clock to output (298 ps against 535 ps at the slow corner), not the slow one that
a session with several corners loaded would give. The hold arc of ``s_ahb_haddr[10]`` asks for up to 15.8 ps more than the
block needs, on a path whose slews reach 128 ps. A hold arc is judged only where it asks for less than the block.

2.3 Macro map
-------------

The map is compared with the DEF's components and with the sizes of the RTL package. The window heads of the
layout (3 bits for each of 8 queues) confirm that the map's RTL is the one that was laid out.

::

    layout_window_head               8 queues of 3 bits
    map_payload_column_macros        16
    map_window_bank_macros           4
    MACRO_MAP CHECK PASSED: 20 macros, 16 payload and 4 window, placed as listed; window rows of 8 queues at depth 8

2.4 Checks on R18
-----------------

``make signoff`` on a clean clone of commit e421ef1 rebuilt layout R18 and ran ``make handoff`` and ``make
check-handoff`` on it. With ``clk`` now set half its length below the edge, the abstract passed, and the macro map
gave the full-depth window (rows 32q to 32q + 31 of each bank for queue q). Four timing arcs missed:

::

    ABSTRACT CHECK PASSED: 1659 ports of the netlist are pins of a txg block of the die's size, on their planned sides and layers
    MISS  slow     m_axi_rd_rdata[0]    setup  rise  model   -103.76  block   -110.02  difference    6.26  allowed  5.00
    MISS  slow     m_axi_rd_rdata[511]  setup  rise  model   -102.80  block   -110.39  difference    7.59  allowed  5.00
    MISS  slow     m_axis_tready        setup  rise  model     20.51  block     13.94  difference    6.57  allowed  5.00
    MISS  typical  m_axi_rd_rdata[511]  setup  rise  model    -86.26  block    -91.60  difference    5.34  allowed  5.00
    MACRO_MAP CHECK PASSED: 20 macros, 16 payload and 4 window, placed as listed; window rows of 8 queues at depth 64

The read data now enter the R register through enable multiplexers (run R15), and the model asks for 5 to 8 ps more
setup there than the block's own timing needs: the model's value is the larger (less negative) one, so the arcs are
pessimistic. Earlier records of this miss called it optimistic, which had the sign the wrong way round. The check's
script, run with the layout tool in place of OpenROAD on the release run's build (R18), gives the model's figures at
these arcs (-103.76, -102.80 and 20.51 ps at SS), and within 0.65 ps at 123 of the slow model's 124 arcs (5.9 ps at the
falling hold arc of ``m_axi_rd_rvalid``), so the difference lies between the two timing engines: the layout tool writes
the models, and OpenROAD, like sign-off, times the block. Writing the models with OpenROAD instead was tried on the same
build: every setup and hold arc of its model lay 22 to 30 ps below the block's, as they would without the block's
derates (not examined further), and its cell's area line lacked its semicolon, so the models stay the layout tool's. The
miss stands in ``signoff/pending``, and the integration notes state it.

2.5 Checks on R19
-----------------

The release run, ``make signoff SIGNOFF_RECORD=--release`` on a fresh clone of commit c5fc146, rebuilt layout R19
and ran ``make handoff`` and ``make check-handoff`` on it in its own checks. The abstract and the macro map passed
with the same figures as on R18, since the outline, the sides and layers of the pins and the macros' places did not
change. One timing arc of the 372 missed, against four on R18:

::

    ABSTRACT CHECK PASSED: 1659 ports of the netlist are pins of a txg block of the die's size, on their planned sides and layers
    MISS  slow     m_axi_rd_rdata[511]  setup  rise  model    -92.81  block    -97.96  difference    5.15  allowed  5.00
    MODEL_TIMING CHECK FAILED: 1 misses, the first: slow     m_axi_rd_rdata[511]  setup  rise  model    -92.81  block    -97.96  difference    5.15  allowed  5.00
    MACRO_MAP CHECK PASSED: 20 macros, 16 payload and 4 window, placed as listed; window rows of 8 queues at depth 64

The model is again the larger (less negative) figure, so the arc is pessimistic. Clock to output agreed within 0.65
ps at every sampled arc. The check lists a hold arc that asks for more than the block needs beyond its tolerance as a
note, not a miss, since it hides no miss at the tile: 16.08, 11.10 and 8.05 ps at the falling hold arc of
``s_ahb_haddr[10]`` at SS, TT and FF (18.8 ps at SS on R18), and 9.21 and 6.04 ps at the rising hold arc of
``m_axi_rd_arready`` at SS and TT. The layout tool's own timing of the sample ports was not run on R19. The miss
stands in ``signoff/pending``.

3. Bad inputs
=============

``make check-handoff-fails`` runs each check on a bad input kept in tests/cases/handoff_abstract, handoff_timing
and handoff_map, and passes only if each check fails. The bad timing model is the slow model cut to the sample
ports and named as the fast one. A map with a line cut short must end as a check that could not run.

::

    MISS  pin db_valid has a shape on M4, planned M5 or M7 on the north side
    the abstract case ended with exit 1 on tests/cases/handoff_abstract/txg.lef, as it must
    MODEL_TIMING CHECK FAILED: 98 misses, the first: fast     m_axi_rd_arready     setup  fall  model     -9.97  block    -20.42 ...
    the model_timing case ended with exit 1 on tests/cases/handoff_timing/txg_fast.lib, as it must
    MISS  macro u_window.g_bank[1].u_sram_high.u_macro of the layout is not in the map
    the macro_map case ended with exit 1 on tests/cases/handoff_map/txg_macros.txt, as it must
    MACRO_MAP CHECK CANNOT RUN: tests/cases/handoff_map/unparsed_macros.txt line 23 is not understood: ...
    the macro_map_unparsed case ended with exit 2 on tests/cases/handoff_map/unparsed_macros.txt, as it must
    check-handoff-fails: every hand-off check failed on its bad input

4. Limits of the views
======================

The views leave out the following:

* The timing models are of mode func only. Timing in shift mode needs the netlist, the SPEF and ``txg_shift.sdc``.
* The models hold no power figures.
* Delay arcs (clock to output, clock tree paths) carry no OCV, and the tile applies its own derate to them. Check
  arcs carry the block's derates but no clock uncertainty.
* The models leave out path exceptions given with ``-to`` or ``-through``. Those of txg bound the crossings between
  registers of the two clocks, and every port is registered at the boundary by its own clock.
* One extraction serves all three corners, as the kit has one set of RC rules.
* The abstract has no antenna figures, so the tile cannot judge antennas on nets into the block's pins from it.
* The map gives the rows in use. Bits 127:116 of the window's high macros are padding of the 116-bit entry.

The following were not checked: 1,628 of the 1,659 ports, which are not sampled; the models' pin capacitances,
transition limits, clock tree, pulse width and period arcs; whether ``txg_shift.sdc`` reads back; and the GDS.
