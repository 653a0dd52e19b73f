.. =============================================================================
.. r04_gate_enables.rst    Layout after the root gate enables
.. =============================================================================

=====================================
R04, layout after the gate enables
=====================================

1. Result
=========

On the RTL of commit 2f42623 the flow reached GDS with no overflow and no router violation, and setup at the slow
corner improved as listed below.

+------------------+--------+---------+
| Figure           | R03    | R04     |
+==================+========+=========+
| WNS, slow, ps    | -111.1 | -16.8   |
+------------------+--------+---------+
| TNS, slow, ps    | -92,583| -1,750  |
+------------------+--------+---------+
| Hold, fast, ps   | 7.5    | 5.5     |
+------------------+--------+---------+
| Utilization, %   | 65.9   | 66.0    |
+------------------+--------+---------+
| Static drop, VDD | -      | 1.02 %  |
+------------------+--------+---------+
| Static drop, VSS | -      | 2.09 %  |
+------------------+--------+---------+

2. Remaining paths
==================

The worst path runs from the stream's ready input to the output FIFO's data registers:

    Startpoint: m_axis_tready (input port clocked by clk)
    Endpoint: u_aligner.m_axis_tdata[422]$_DFFE_PP_
                                 -16.8   slack (VIOLATED)

The 240 ps input budget leaves the ready about 430 ps to reach the load enables of 680 output flops. A registered
ready with a one-beat skid at the output would take the input off that fan-out. The VSS drop is over the 2% limit.
Neither is fixed yet; sign-off has not been run on this layout.
