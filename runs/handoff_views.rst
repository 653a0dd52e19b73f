.. =============================================================================
.. handoff_views.rst    Hand-off views of txg and their checks
.. =============================================================================

====================================================================
Hand-off views, built and checked, R12, R18, R19, R24, R26 and R27
====================================================================

1. Views
========

Chip integration receives txg as a set of views of the routed layout, which ``make handoff`` writes into
``build/txg/handoff``. The views below were built from a copy of run R12 and will be built again on the final
layout. Each timing model and each SDC is written in a session of its own, with one corner loaded, and the models
are written from constraints without ``set_driving_cell``. The layout tool writes each model with the inputs of a
gate timed one at a time, as sign-off times them (section 2.6). Building every view took about a minute.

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
|                   | ``txg_fast.lib``                        | a corner, with the routed parasitics and the layout  |
|                   |                                         | tool's model settings from tools/                    |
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

2.6 Cause and fix of the miss on R19
------------------------------------

The stage folders of the release run's build (layout R19, commit c5fc146) were copied with their dates into a clean
build folder, where ``make handoff`` and ``make check-handoff`` gave the models and the miss of section 2.5 again.
The GDS was streamed anew from the same DEF, because the stream script of the clone is newer than the copied GDS,
and it differs from the release run's only in the date stamps of its 309 structures.

The arc was then timed in OpenROAD and in the layout tool on the same inputs: the check's DEF, SPEF and constraints
at the slow corner, clocks propagated, and a budget of zero at the port, with ``report_checks -rise_from`` the port
and ``-fields {slew cap input_pins} -digits 3``. Both paths end at ``u_rd_master.beat[511]`` through the same cells.
The slew at the port (0 ps), the port's load (0.930 fF), the wire delays, the late derate of 1.05 on the data and
the early derate of 0.95 on the capture clock agree, the clock's latency differs by 0.04 ps (318.58 ps) and the
library setup time by 0.004 ps (36.32 ps). Both derive the arc the same way, as the latest data less the capture
clock's latency plus the setup time. Only one cell arc differs:

::

    OpenROAD       0.545   23.867   49.709  184.263 ^ _150343_/Y (AO332x1_ASAP7_75t_R)
    layout tool    0.545   23.862   54.723  189.382 ^ _150343_/Y (AO332x1_ASAP7_75t_R)

Inputs A2 and A3 of ``_150343_`` are both driven by ``net29490``. The layout tool times inputs of one gate on the
same net as switching together, and its delay report for this arc adds 4.82 ps to the library's table (5.01 ps
after the derate). OpenROAD, like sign-off, times each input alone and reads the table only. The layout tool's own
figure for the arc is then -92.81 ps, which is the model's, against -97.96 ps in OpenROAD. The check reads the
model's table at zero slews, its first entry, so interpolation plays no part.

The check's block timing script, run under the layout tool on the same views, gave the R19 models' check arcs
within 0.05 ps at 180 of 192 and their clock to output within 0.59 ps. The other 12 lie at the rising setup arc of
``s_ahb_hsel`` (12.06 ps at SS) and the arcs of ``m_axi_rd_rvalid`` (5.70 ps at the rising hold arc at SS), which
were not examined further. After the fix the models agree with OpenROAD's timing of these arcs too.

The fix is in the model session. ``flow/lib/handoff.tcl`` sources the file named by ``MODEL_SETTINGS`` before
``write_timing_model``, and the Makefile passes ``$(LAYOUT_MODEL_SETTINGS)`` from ``tools/tools.mk``. For the layout
tool that file has the inputs of a gate timed one at a time. The constraints, the derates, the sessions and
the check are unchanged, and so is the 5 ps tolerance. The rising setup arc of ``m_axi_rd_rdata[511]`` before and
after the fix is listed below, in ps.

+---------+--------+-------------------+-------------------+
| Corner  | Block  | Model, difference | Model, difference |
|         |        | before            | after             |
+=========+========+===================+===================+
| slow    | -97.96 | -92.81, 5.15      | -97.81, 0.15      |
+---------+--------+-------------------+-------------------+
| typical | -83.63 | -80.43, 3.20      | -83.71, -0.08     |
+---------+--------+-------------------+-------------------+
| fast    | -72.50 | -70.13, 2.37      | -72.55, -0.05     |
+---------+--------+-------------------+-------------------+

The block's figures did not change. Every arc of the three corners now agrees within 0.65 ps, and the pessimistic
hold arcs that section 2.5 lists as notes agree as well (``s_ahb_haddr[10]`` at 16.08 ps before, -0.02 ps after,
at SS). The largest difference of each corner is listed below, in ps.

+---------+-------------------------------------+--------------------------------------+
| Corner  | Before                              | After                                |
+=========+=====================================+======================================+
| slow    | 16.08, ``s_ahb_haddr[10]`` hold     | 0.60, ``m_axis_tvalid`` clock to     |
|         |                                     | output                               |
+---------+-------------------------------------+--------------------------------------+
| typical | 11.10, ``s_ahb_haddr[10]`` hold     | 0.65, ``m_axis_tvalid`` clock to     |
|         |                                     | output                               |
+---------+-------------------------------------+--------------------------------------+
| fast    | 8.05, ``s_ahb_haddr[10]`` hold      | 0.51, ``m_axi_rd_rready`` clock to   |
|         |                                     | output                               |
+---------+-------------------------------------+--------------------------------------+

::

    ok    slow     m_axi_rd_rdata[511]  setup  rise  model    -97.81  block    -97.96  difference    0.15  allowed  5.00
    MODEL_TIMING CHECK PASSED: 372 arcs of the models agree with the block at slow, typical, fast
    ABSTRACT CHECK PASSED: 1659 ports of the netlist are pins of a txg block of the die's size, on their planned sides and layers
    MACRO_MAP CHECK PASSED: 20 macros, 16 payload and 4 window, placed as listed; window rows of 8 queues at depth 64
    check-handoff-fails: every hand-off check failed on its bad input

The SDC views, the abstract and the macro map are the same files as the release run's. As before, the check reads
each table at zero slews only, so the models' arcs at other slews were not compared. ``make handoff`` took 43 s,
``make check-handoff`` 6 min 56 s and ``make check-handoff-fails`` 3 s, with THREADS=4.

Writing the models with OpenROAD was tried again on R19 at the slow corner, from the routed DEF. Its
``write_timing_model`` sets the constraints' derates aside while it writes, and it gives scalar check arcs and
delay arcs indexed by load alone. Against the block, 122 of the 124 arcs missed: setup and hold 7.1 to 29.6 ps below
the block's (-123.51 ps at the rising setup arc of ``m_axi_rd_rdata[511]``), and clock to output 12 to 34 ps above
it with no early arcs. The models therefore stay the layout tool's.

2.7 Setup miss at m_axis_tready on R24
--------------------------------------

Layout R24 is built by commit adcbb37 and every later commit, whose flow files are unchanged since. Its stage folders
were copied with their dates into a clean build folder at commit 4ffb83f, where no layout stage was redone. ``make
handoff`` streamed the GDS anew from the same DEF, since the clone's stream script is newer than the copied GDS, and
wrote every view. ``make check-handoff`` passed the abstract and the macro map, and three timing arcs missed:

::

    MISS  slow     m_axis_tready        setup  rise  model     17.23  block     27.39  difference  -10.16  allowed  5.00
    MISS  slow     m_axis_tready        setup  fall  model     26.26  block     42.11  difference  -15.85  allowed  5.00
    MISS  typical  m_axis_tready        setup  fall  model      9.15  block     14.26  difference   -5.11  allowed  5.00
    fast_largest_difference_ps       0.46 (fast scan_out[0] late rise)
    MODEL_TIMING CHECK FAILED: 3 misses, the first: slow     m_axis_tready        setup  rise  model     17.23 ...

The model asks for less setup than the block needs, so these arcs are optimistic and could hide a miss at the tile.
The other 369 arcs are within their tolerance.

The arc was timed in OpenROAD and in the layout tool on the same inputs, as in section 2.6, with ``report_checks
-from`` the port, ``-fields {slew cap input_pins} -digits 3 -format full_clock_expanded`` and every endpoint listed.
At the rising edge the port reaches 484 checks, 305 of them at the enables of inner clock gates. Both engines bind at
a register of the aligner's output FIFO, ``u_aligner.store_count[0]$_SDFF_PP0_``, not at a gate. That register and
the most demanding gate enable are compared below at the rising edge at SS, in ps.

+--------------------------+-------------+---------+---------------+---------------+-------+
| Endpoint                 | Timer       | Data    | Capture clock | Library setup | Setup |
+==========================+=============+=========+===============+===============+=======+
| ``store_count[0]``, D    | OpenROAD    | 272.996 | 291.170       | 45.564        | 27.39 |
|                          +-------------+---------+---------------+---------------+-------+
|                          | layout tool | 272.959 | 291.231       | 45.554        | 27.28 |
+--------------------------+-------------+---------+---------------+---------------+-------+
| ``clockgate$_1500``, ENA | OpenROAD    | 164.012 | 220.951       | 74.230        | 17.29 |
|                          +-------------+---------+---------------+---------------+-------+
|                          | layout tool | 164.040 | 221.034       | 74.229        | 17.24 |
+--------------------------+-------------+---------+---------------+---------------+-------+

The gate's clock arrives 70 ps before the register's, and both engines take its setup check, its clock latency and
the derates alike. The layout tool's own timing agrees with the block, so the difference lies in the model writer.

The binding path enters the full adder ``_137989_`` at CI and reaches SN through CON:

::

    3.897  115.676   60.812  162.011 ^ _137989_/CON (FAx1_ASAP7_75t_L)
    1.056   44.801   28.589  190.601 v _137989_/SN (FAx1_ASAP7_75t_L)
             44.802    0.086  190.687 v _138006_/B (NOR2x1_ASAP7_75t_L)
   11.635  145.920   73.374  264.061 ^ _138006_/Y (NOR2x1_ASAP7_75t_L)
            147.483    8.935  272.996 ^ u_aligner.store_count[0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)

The ASAP7 library times SN of FAx1 from CON as well as from A, B and CI, an arc between two outputs of one cell, and
HAxp5 has the same arc. Both timers follow it. The layout tool's model writer leaves such arcs out, so each check arc
of the model is the worst of the paths that avoid them. The table below gives, in ps, the block's figure, the layout
tool's own worst figure over every path and over the paths without such an arc, with its endpoint, and the model's.

+---------+------+--------+-------------+--------------------------------------------+-------+
| Corner  | Edge | Block  | Layout tool | Layout tool, paths without CON to SN       | Model |
+=========+======+========+=============+============================================+=======+
| slow    | rise | 27.39  | 27.28       | 17.24, ``clockgate$_1500`` ENA             | 17.23 |
+---------+------+--------+-------------+--------------------------------------------+-------+
| slow    | fall | 42.11  | 42.02       | 26.26, ``u_aligner.store_count[2]`` D      | 26.26 |
+---------+------+--------+-------------+--------------------------------------------+-------+
| typical | rise | 4.89   | 4.84        | 4.56, ``clockgate$_1476`` ENA              | 4.56  |
+---------+------+--------+-------------+--------------------------------------------+-------+
| typical | fall | 14.26  | 14.21       | 9.15, ``clockgate$_1355`` ENA              | 9.15  |
+---------+------+--------+-------------+--------------------------------------------+-------+
| fast    | rise | 5.54   | 5.50        | 5.50, ``u_aligner.m_axis_tuser[9]`` D      | 5.50  |
+---------+------+--------+-------------+--------------------------------------------+-------+
| fast    | fall | 6.09   | 5.99        | 5.99, ``clockgate$_1355`` ENA              | 5.99  |
+---------+------+--------+-------------+--------------------------------------------+-------+

At FF the binding paths avoid the adder, so the model agrees there. Two small netlists, run outside the project,
show the same. In the first, an FAx1 drives a flop from SN and three inverters from CON. Both timers read 120.65 ps of
setup at its input, and so does OpenROAD's model, but the layout tool's model gives 58.16 ps, about what its own
timing gives (57.13 ps) with the CON to SN arc disabled. In the second, a test cell times one output from its input
(5 ps) and from its other output (300 ps). Both timers read 324.50 ps of setup, OpenROAD's model 324.50 ps and the
layout tool's model 20.56 ps. A cell arc with a ``when`` condition in the same netlist was kept by both writers.

R24 holds 429 FAx1 cells and no HAxp5. A survey in OpenROAD at SS took the worst late and early path at both edges
of each of the 634 input and 1,023 output ports, and only the two setup paths of ``m_axis_tready`` cross such an arc,
so no other arc of the slow model is affected. The typical and fast corners were not surveyed. Why the arc was within
tolerance on R19 was not examined, because R19's build was not at hand.

No fix was found in the project. The model command has no option for these arcs, and none of the layout tool's
timing settings that were tried on the small netlists changed its model. Models written by OpenROAD follow the arc,
but they set the derates aside (section 2.6), and a changed netlist or library would change the layout or its timing.
The miss stands in ``signoff/pending`` as a limit of the tool. No view changed, so the figures of the arc below,
in ps, stand before and after this record.

+---------+------+--------+--------+------------+---------+
| Corner  | Edge | Block  | Model  | Difference | Allowed |
+=========+======+========+========+============+=========+
| slow    | rise | 27.39  | 17.23  | -10.16     | 5.00    |
+---------+------+--------+--------+------------+---------+
| slow    | fall | 42.11  | 26.26  | -15.85     | 5.00    |
+---------+------+--------+--------+------------+---------+
| typical | rise | 4.89   | 4.56   | -0.33      | 5.00    |
+---------+------+--------+--------+------------+---------+
| typical | fall | 14.26  | 9.15   | -5.11      | 5.00    |
+---------+------+--------+--------+------------+---------+
| fast    | rise | 5.54   | 5.50   | -0.04      | 5.00    |
+---------+------+--------+--------+------------+---------+
| fast    | fall | 6.09   | 5.99   | -0.10      | 5.00    |
+---------+------+--------+--------+------------+---------+

``make check-handoff-fails`` still ended with every check failing on its bad input. ``make handoff`` took 49 s with
the GDS stream, ``make check-handoff`` 6 min 26 s and ``make check-handoff-fails`` 2 s, with THREADS=4. The survey
took 14 minutes. As before, the check reads each table at zero slews only.

2.8 Checks on R26
-----------------

Layout R26 (*R25 and R26, guest-error, drain, back-off and ring-read faults*) was built by the recorded ``make
signoff`` on a fresh clone of commit 69332e4, and its own checks ran ``make handoff`` and ``make check-handoff`` on it.
Every check passed: the abstract, with 1,659 ports of the netlist as pins on their planned sides and layers, the macro
map, with 16 payload and 4 window macros and window rows of 8 queues at depth 64, and the timing models, whose 372
sampled arcs agree with the block's own timing at all three corners. The largest differences were 0.63 ps at slow,
0.77 ps at typical and 0.37 ps at fast. The setup arcs at ``m_axis_tready``, which missed on R24, are listed below in
ps.

+---------+------+--------+--------+------------+---------+
| Corner  | Edge | Block  | Model  | Difference | Allowed |
+=========+======+========+========+============+=========+
| slow    | rise | 23.12  | 23.05  | -0.07      | 5.00    |
+---------+------+--------+--------+------------+---------+
| slow    | fall | 23.10  | 23.02  | -0.08      | 5.00    |
+---------+------+--------+--------+------------+---------+
| typical | rise | 8.42   | 8.36   | -0.06      | 5.00    |
+---------+------+--------+--------+------------+---------+
| typical | fall | 9.35   | 9.26   | -0.09      | 5.00    |
+---------+------+--------+--------+------------+---------+

The model writer was not changed, and it still leaves out the output-to-output arcs of FAx1 and HAxp5 (section 2.7).
On R26 no sampled arc's binding path crosses one, so the row of ``signoff/pending`` was removed. A later layout whose
binding path at a port crosses such an arc would make the models optimistic there again, and the check would show it.
``make check-handoff-fails`` ended with every check failing on its bad input.

2.9 Checks on R27
-----------------

Layout R27 (*R27, clock leaf repair*) was built by the recorded ``make signoff`` on a fresh clone of commit 33392f1, and
its own checks ran ``make handoff`` and ``make check-handoff`` on it. Every check passed: the abstract, with 1,659 ports
of the netlist as pins on their planned sides and layers, the macro map, with 16 payload and 4 window macros and window
rows of 8 queues at depth 64, and the timing models, whose 372 sampled arcs agree with the block's own timing at all
three corners. The largest differences were 0.63 ps at slow, 0.77 ps at typical and 0.38 ps at fast. The setup arcs at
``m_axis_tready`` are listed below in ps.

+---------+------+--------+--------+------------+---------+
| Corner  | Edge | Block  | Model  | Difference | Allowed |
+=========+======+========+========+============+=========+
| slow    | rise | 22.94  | 22.86  | -0.08      | 5.00    |
+---------+------+--------+--------+------------+---------+
| slow    | fall | 23.36  | 23.27  | -0.09      | 5.00    |
+---------+------+--------+--------+------------+---------+
| typical | rise | 8.27   | 8.20   | -0.07      | 5.00    |
+---------+------+--------+--------+------------+---------+
| typical | fall | 9.73   | 9.65   | -0.08      | 5.00    |
+---------+------+--------+--------+------------+---------+

``make check-handoff-fails`` ended with every check failing on its bad input.

The release run of R27 on a fresh clone of commit 543829e (*Sign-off runs*, section 11) rebuilt the same layout and
ran the same checks: every check passed with the same figures (124 arcs compared at each corner, largest differences
0.63, 0.77 and 0.38 ps), and every check failed on its bad input. The views of release 1.3 are those of that run.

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
* The inputs of a gate that share a net are timed one at a time, as sign-off times them. A tile timed with the
  layout tool's default, which times them as switching together, reads up to 5.15 ps more setup and 16.08 ps more
  hold at the sampled ports of R19.
* The layout tool's model writer leaves out cell arcs between two outputs, such as CON to SN of FAx1, which both
  timers follow, so a check or delay arc whose worst path crosses one is optimistic. On R24 these are the setup arcs
  of ``m_axis_tready`` at SS and TT (section 2.7).
* The abstract has no antenna figures, so the tile cannot judge antennas on nets into the block's pins from it.
* The map gives the rows in use. Bits 127:116 of the window's high macros are padding of the 116-bit entry.

The following were not checked: 1,628 of the 1,659 ports, which are not sampled; the models' pin capacitances,
transition limits, clock tree, pulse width and period arcs; whether ``txg_shift.sdc`` reads back; and the GDS.
