.. =============================================================================
.. r03_first_layout.rst    First layout at eight queues
.. =============================================================================

=====================================
R03, first layout at eight queues
=====================================

1. Result
=========

The flow ran from synthesis to GDS on the RTL of commit af1e39f in about ten minutes on four threads. Routing ended
with no overflow and no router violation. Setup missed by 111.1 ps at the slow corner. The worst endpoints were the
enables of two root clock gates, with the aligner's output registers next.

    u_cg_frag_sched.u_icg/ENA (ICGx1_ASAP7_75t_R)  660.84  771.89 -111.05 (VIOLATED)
    u_cg_window.u_icg/ENA ...                                          (VIOLATED)
    u_aligner.m_axis_tkeep[50]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)  971.09 1049.10  -78.00 (VIOLATED)

2. Diagnosis
============

A root gate sees the clock ahead of the flops it drives, so its enable has less than a period. The scheduler's enable
came through the per-queue decode of which window could be opened, and the window's through the bank decode of a pop.
A layout at 64 queues, run just before, had also missed the crossing bound by 48 ps, because the core read the
held request through its decode logic.

3. Fix
======

Commit 06975a3 registers the request in the core half of the crossing as it is seen. Commit 16c1825 wakes the
scheduler from a register on the free clock and opens the window's gate on any pop request.
