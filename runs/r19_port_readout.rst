.. =============================================================================
.. r19_port_readout.rst    Payload buffer port and read-out for small packets
.. =============================================================================

=======================================
R19, payload buffer port and read-out
=======================================

1. Cause
========

Release 1.0 (layout R18, RTL 0e9d893) missed one throughput target: run ``small`` sent 64-byte packets of three
fragments (12, 32 and 32 bytes) every 7.03 clocks against 6. Counters bound into the block under the unchanged bench
(``make port-counters COUNTER_COMMIT=716f128``, seed 1) showed two limits of nearly equal weight. The payload buffer
port took 6.04 cycles a packet, its floor of 3 writes and 3 reads, and was 86% busy. The fragment scheduler's
read-out spent an idle clock before each piece and one between packets, 4 of its 7 clocks a packet, and held no piece
in 57% of clocks. The R channel was 69% busy. Lowering either limit alone could not reach 6.

2. Change
=========

Both limits were changed, as *txg Specification* sections 3.1, 4 and 6.1 describe. The changed sections were
reviewed before the RTL was committed (*txg Design Review*, rows PR-1 to PR-13).

* Each column of the payload buffer takes the read's row and enables for the read's columns, and the oldest write's
  for the others, so a write is issued beside a read when no column meets. A granted write still takes its cycle
  alone, so only single beats share (PR-11).
* The read-out takes a packet's next piece in the clock that issues the current piece's last command.
* Slots are freed when the buffer takes the command that ends a piece, not when the read-out cuts it, since a command
  can wait behind granted writes (PR-12).

A trial in which a held window write won its bank over a pop (``make trial-window-write-wins``, design review WR-4)
left the three-fragment figure at the same mean over seeds 1 to 3 (5.88 clocks) and was not taken.

3. Bench figures
================

The figures below are from the bench of the specification, unchanged, at seed 1 in the simulator. The middle columns
are copies of the new RTL with one change taken back, run once and not kept. The last column is sign-off's bench run
of commit 908a9ab (``make bench``, its own simulator and draw).

=====================================  =========  =========  =========  =========  ==========  =======
Figure                                 716f128    port       read-out   908a9ab    sign-off,   Target
                                       (R18)      only       only                  908a9ab
=====================================  =========  =========  =========  =========  ==========  =======
small_clocks_per_packet                5.181      5.165      5.138      5.162      5.167       <= 6
small_two_fragments_clocks_per_packet  5.356      5.292      5.317      5.269      5.221       <= 6
small_fragments_clocks_per_packet      7.031      7.029      6.737      5.948      5.798       <= 6
  seeds 1 to 5                         7.008 to                         5.633 to
                                       7.042                            5.948
linux_beats_per_clock, lowest of five  0.486                            0.520      0.521       >= 0.4
large_beats_per_clock                  0.539                            0.565      0.562       >= 0.4
read_latency_cycles                    5                                5          5           <= 5
descriptor_turnaround_clocks           92                               82         88
single_queue_clocks_per_packet         5.416                            5.427      5.419
indirect_clocks_per_packet             79.57                            79.34                  <= 94.24
=====================================  =========  =========  =========  =========  ==========  =======

All twelve runs of the bench and run ``indirect`` pass on 908a9ab. Sign-off's bench passed 16 of 16 items and its
coverage 5 of 5, and its mutants check passed 2 of 2 items with three survivors, the same three as before (*txg
Specification*, section 13.2).

The counters of the three-fragment window at seed 1 are given below (``make port-counters``, before with
``COUNTER_COMMIT=716f128``). Per packet figures count the packets that left in the window.

=====================================  ===========  ===========
Counter, three fragments, seed 1       716f128      908a9ab
=====================================  ===========  ===========
Clocks a packet                        7.031        5.948
Port cycles a packet                   6.037        5.221
Port busy                              0.859        0.878
Writes beside a read                   0 of 1,450   389 of 1,448
R beats a packet (descriptors 0.74)    4.829        4.812
R channel busy                         0.687        0.809
Read-out clocks with no piece          4.01         2.00
Read-out clocks waiting for landing    0.00         0.54
Descriptor stall, clocks               36           64
=====================================  ===========  ===========

The read-out now spends only the two clocks between packets without a piece. Its waits for landed bytes grew, since
the writes that used to wait behind idle read-out clocks now wait behind reads, and no resource is fully busy: the
figure is the read-out's 5 clocks a packet plus those waits.

4. Layout R19
=============

R19 is the flow of commit abb9f23 on the RTL of 908a9ab, in the frozen outline with the same constraints and margins as
R18. Its first build stopped the routed repair with hold at 8.2 ps at FF, because a repair round after detailed
routing ran only while a slack was negative. The round now also runs while hold is short of its 11 ps margin, and
the build reached 14.7 ps. The picture is ``doc/images/txg_layout_r19.png``, with M5 to M9 hidden.

.. image:: ../doc/images/txg_layout_r19.png

The flow's figures at the last stage, and sign-off's slack and electrical checks on the routed layout (``signoff run
--only slack,electrical,parasitics,corners``, all passed), are listed below against R18.

=========================================  ================  ================
Figure                                     R18               R19
=========================================  ================  ================
Synthesized cells (without macros)         104,174           104,000
Placed cells, routed                       128,614           127,776
Standard-cell area, um2                    22,644            22,729
Utilization of the core                    71.3%             71.5%
Flow setup at SS / hold at FF, ps          +7.7 / +14.6      +6.6 / +14.7
Sign-off setup at SS, func, ps             +10.0             +5.7
Sign-off hold at FF, both modes, ps        +14.4             +14.3
Sign-off shift setup at SS, ps             +308              +296
Worst slew at SS, ns                       0.245             0.242
Worst capacitance at SS, fF                11.2              17.3
Router violations                          0                 0
Flow IR drop VDD / VSS                     1.05% / 0.66%     0.70% / 0.65%
=========================================  ================  ================

The worst setup path of R19 at SS runs from port ``m_axi_rd_rvalid`` into the read master's beat register, outside the
changed logic. The layout report (``make layout-report``) gives the cells that the layout added, by class, below.

=====================================  ========  ========
Cells at the last stage                R18       R19
=====================================  ========  ========
Repair buffers inserted                11,006    9,615
Repair logic rebuilt                   786       1,284
Clock tree buffers                     6,005     6,064
Hold buffers, scan shift               2,981     3,314
Hold buffers, macro inputs             1,422     641
Hold buffers, port paths               1,390     1,320
Hold buffers, register to register     1,071     1,793
Hold buffers, all                      6,864     7,068
=====================================  ========  ========

The tree now clocks the macros 29 ps ahead of the registers (328.4 against 357.7 ps at SS), against 17 ps on R18,
which needs fewer hold buffers at the macros' inputs and more between registers. The payload buffer's paths by column
(``make port-paths``, setup slack at SS on the flow's extraction) are listed below. The access cycle keeps over 150 ps
in every column, and the issue cycle, which now holds the column compare and the per-column selection, lost up to 40
ps but keeps at least 30 ps.

======  ===============  ===============  ===============  ===============
Column  Access R18, ps   Access R19, ps   Issue R18, ps    Issue R19, ps
======  ===============  ===============  ===============  ===============
0       198.0            227.5            52.9             55.0
1       221.4            267.3            75.9             44.5
2       262.0            256.4            71.9             40.0
3       151.7            240.7            66.6             34.4
4       188.2            217.4            55.8             56.0
5       203.8            214.3            68.4             47.5
6       213.1            279.9            42.2             35.1
7       153.4            233.1            58.0             30.3
======  ===============  ===============  ===============  ===============

5. Sign-off and what was not run
================================

``make signoff`` on a clone of commit 1a24a72 rebuilt R19 to the same DEF (sha256 fc089b0d...), passed the project's
own checks apart from the listed hand-off timing row, and its whole sign-off run ended in SIGNOFF PASS, with every
figure of section 4 confirmed or better (*Sign-off runs*, section 5). The three-fragment packet ran at 5.798 clocks a
packet in that run's bench.

Not run: the release run with ``--release``, which must follow the recorded run as a run of its own, and a second
``make signoff`` from a fresh clone. The copies of the RTL with one change taken back (section 3) are not kept, so
their two columns cannot be rebuilt from committed files.
