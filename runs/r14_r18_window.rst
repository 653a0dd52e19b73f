.. =============================================================================
.. r14_r18_window.rst    Window store at full depth and the throughput misses
.. =============================================================================

==========================================================
R14 to R18, window store at full depth and small packets
==========================================================

1. Cause
========

At 8 queues the window store held eight descriptors a queue, 32 of each macro's 256 rows, and a queue had one
descriptor read in flight. Run ``small`` gave 19.9 to 20.6 clocks a packet for 64-byte packets of three fragments
(12, 32 and 32 bytes) against the specification's 6, and the Linux layout ran at 0.382 to 0.409 beats a clock over
seeds against 0.4. This finding and those runs are the only reasons for changing the RTL after its freeze at
ea0c63b.

The change was specified first (window of 512 / QUEUES entries a queue, up to eight two-beat reads in flight per
queue on the queue's own ID, two window writes a cycle) and reviewed before the RTL was committed, as *txg Design
Review* rows WR-1 to WR-6 record. Each step below was measured with the same bench, which judges one-, two- and
three-fragment small packets against 6 clocks and the Linux layout at five seeds against 0.4 beats a clock.

2. Steps and figures
====================

Three attempts were made at the throughput misses, each at the resource that the bench's counters showed as the
limit. The figures below are from the default seed of runs ``small``, ``workload`` and ``latency``.

========================================  =======  =======  ===========  ============  ===========
Figure                                    ea0c63b  2fec5e9  404be64      0e9d893       Target
                                          before   window   scheduler    buffer port
========================================  =======  =======  ===========  ============  ===========
small_clocks_per_packet                   5.431    5.098    5.183        5.169         <= 6
small_two_fragments_clocks_per_packet     13.269   6.002    5.433        5.319         <= 6
small_fragments_clocks_per_packet         20.560   9.012    7.029        7.029         <= 6
linux_beats_per_clock, lowest of five     0.391    0.387    0.384        0.486         >= 0.4
large_beats_per_clock                     0.444    0.443    0.448        0.543         >= 0.4
descriptor_turnaround_clocks              35       77       84           88
single_queue_clocks_per_packet            39.44    5.37     5.33         5.37
read_latency_cycles                       5        5        5            5             <= 5
Synthesized cells                         90,988   101,208  102,957      104,194
========================================  =======  =======  ===========  ============  ===========

The window change removed the descriptor round trip as the limit. The fragment scheduler then took one window entry
every 3 clocks (pop, pop data, take), which set 6 and 9 clocks a packet for two and three fragments. It now pops the
open packet's entries a clock apart into a three-entry queue. The Linux layout was then limited by a loop in the
payload buffer: reads took the port as soon as a beat landed, the holds filled, RREADY fell in 33% of clocks and the
scheduler ran dry. A waiting write now wins the port when the holds are full or a pair is ready, and the port is
97.8% busy at 32 port cycles a Linux packet, the budget of section 12.1.

The three-fragment packet stays at 7.03 clocks. Its floor on the single-ported buffer is 6 port cycles a packet (a
write for each fragment, and reads for the header, the output beat and the fragment boundary inside it), which is
the target exactly, so any idle port cycle misses it. It stands in ``signoff/pending`` with this cause, and with
the gate simulation and mutant items that a failing run blocks.

3. Layouts
==========

Each layout ran from synthesis to GDS at four threads in about 7 minutes. The figures are the flow's own, on
extracted parasitics at SS and FF.

=====  =============================================  ========  ========  =======  =======  ===========
Run    Change                                         WNS ps    TNS ps    Hold ps  Cells    Cell um2
=====  =============================================  ========  ========  =======  =======  ===========
R14    window RTL, 2fec5e9                            -10.4     -626      13.6     126,095  22,286
R15    read master R register and skid ungated        -7.2      -10       29.0     124,175  22,089
R16    scheduler's held-records flag registered       +3.5      0         14.3     123,486  22,104
R17    scheduler pops ahead, 404be64                  +8.3      0         10.4     126,914  22,515
R18    payload buffer port arbitration, 0e9d893       +7.7      0         14.6     128,614  22,644
=====  =============================================  ========  ========  =======  =======  ===========

R14 missed at 78 clock gate enables of the read master's R register and skid. Their enables come from RVALID at the
port within the cycle, and an inferred gate's clock arrives about 125 ps before its registers' clock:

::

    m_axi_rd_rvalid (in)             input external delay 310.0 after 381.2 of clock latency
    clockgate$_51/ENA                arrival 868.7, required 858.4 (gate clock at 255.2)   -10.35 (VIOLATED)

Synthesis now leaves those registers with their enable multiplexers behind the unit's root gate (R15). The next
path was the fragment scheduler's root gate enable, through a compare of two packet-record pointers (-7.2 ps); a
register set from the pointers' next values replaced the compare (R16). R15's hold is the slow corner's; the fast
corner's figure of that run was not kept. Every run from R14 on routed with no router DRC violation, and about
2,000 gcell edges stood above the global router's adjusted capacity in R18, all with free tracks.

4. Not done
===========

Letting a window write win its bank over a pop (section 12.2) was not tried. The outline stayed the frozen one, so
the starting utilization rose from 62.0% to 65.8% and the placed cells to 128,614, about 51% above the planned
85,000 instances (an estimate; nothing was cut or padded).
