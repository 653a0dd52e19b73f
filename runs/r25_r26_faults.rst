.. =============================================================================
.. r25_r26_faults.rst    Descriptor and guest-error faults, layouts R25 and R26
.. =============================================================================

==============================================================================
R25 and R26, guest-error, drain, back-off and ring-read faults
==============================================================================

Tests at the ports of txg on the RTL of release 1.2 (commit f9181ec) found five faults of the descriptor path and the
fragment scheduler, a three-fragment rate below the specification's figures, and crossing exceptions wider than the
crossings. Each fault broke a rule of *txg Specification* or *txg Interface*. This record gives the cause and mend of
each, the test that now holds it, the rate attempts, and the layouts that followed. R25 was laid out with every mend but
the scheduler's, to judge the timing of the rest, and R26 with all of them. Layout R27, made for release 1.3, is R26
with the clock leaf repair of *R27, clock leaf repair*.

Every test below was added to the project's testbench and fails on the RTL of f9181ec with the line given. The lines
come from the simulator at seed 1 with QUEUES = 8. Runs at QUEUES = 64 were made in scratch copies of the tree.

1. Faults and mends
===================

The five faults are listed below with their cause.

+------+-------------------------------------+------------------------------------------------------------------------+
| Item | Fault                               | Cause                                                                  |
+======+=====================================+========================================================================+
| 1    | NEXT on the ring's last entry, with | The published position counted as ahead only when its wrap bit         |
|      | the published offset at the ring    | equalled the issue wrap. Offset 0 of the next lap, which is exactly    |
|      | end, was no guest error. The chain  | the ring end, gave no limit, so no read was marked as ending at the    |
|      | waited in the window and was merged | published offset and the chain's last NEXT was never flagged. A chain  |
|      | with the next lap's first entry.    | longer than the window filled it, was opened, and held the scheduler   |
|      |                                     | for good.                                                              |
+------+-------------------------------------+------------------------------------------------------------------------+
| 2    | After a packet shorter than 12      | The length and WRITE checks were made when the packet's last entry was |
|      | bytes, the packets behind it were   | taken, two or more clocks after the pop of its packet end, and the     |
|      | started, sent and returned, their   | queue was kept closed only in the clock after the pop. The packets     |
|      | elements at the short packet's      | behind opened before the error was known. The short packet's entries   |
|      | position.                           | were never passed to the used writer, so the next element landed       |
|      |                                     | there.                                                                 |
+------+-------------------------------------+------------------------------------------------------------------------+
| 3    | A draining queue read the rest of a | The drain's read term followed the chain state at the fetch position,  |
|      | chain that the scheduler had not    | which the next chain's head had set, not the state of the packet that  |
|      | opened.                             | the scheduler had open.                                                |
+------+-------------------------------------+------------------------------------------------------------------------+
| 4    | The 64-clock back-off was skipped   | Eligibility saw the hold a clock after it started, and the issue path  |
|      | when a doorbell made the queue      | voided a read only for an ended run, which was cleared in that same    |
|      | eligible in the clock in which the  | clock.                                                                 |
|      | hold started.                       |                                                                        |
+------+-------------------------------------+------------------------------------------------------------------------+
| 5    | A ring read brought fewer           | The window counted a write at once but set its packet-end bits a clock |
|      | descriptors than it could.          | later, so for that clock it seemed to hold no whole packet and the     |
|      |                                     | read took only what fitted.                                            |
+------+-------------------------------------+------------------------------------------------------------------------+

The mends are listed below with the run that now tests each and the line with which that run fails on f9181ec.

+------+---------------------------------------------+-------------+-------------------------------------------------+
| Item | Mend                                        | Test        | Failing line on f9181ec                         |
+======+=============================================+=============+=================================================+
| 1    | Offset 0 of the next lap counts as the ring | ``ring``    | ``read ID 5 ... read 1485 clocks after the read |
|      | size less the issue offset ahead            |             | that ended fetching by a guest error returned`` |
+------+---------------------------------------------+-------------+-------------------------------------------------+
| 2    | A queue opens again only once the packet    | ``chains``  | ``queue 6 chain ID 63 started behind a packet   |
|      | end it popped is known to pass both checks, |             | that ends with a guest error``                  |
|      | and after a guest error found by the        |             |                                                 |
|      | scheduler only once its ENABLE has fallen   |             |                                                 |
+------+---------------------------------------------+-------------+-------------------------------------------------+
| 3    | The drain's read term also needs a window   | ``drain``   | ``descriptor read of a draining queue whose     |
|      | that holds no packet end                    |             | open packet's last descriptor is in the         |
|      |                                             |             | window``                                        |
+------+---------------------------------------------+-------------+-------------------------------------------------+
| 4    | The issue path voids a read whose queue is  | ``latency`` | ``unavailable entry read again 10 clocks after  |
|      | held when its context is read               |             | the last beat of the read that found it``       |
+------+---------------------------------------------+-------------+-------------------------------------------------+
| 5    | A packet end written to the window counts   | ``ring``    | ``queue 4: ring read at position 160 brought 6  |
|      | from the clock in which its entries do      |             | descriptors, 8 to bring``                       |
+------+---------------------------------------------+-------------+-------------------------------------------------+

The tests cover each rule beyond the case first seen. Item 1 is tested with rings of 8, 7 and 13 entries and with a
chain over a whole ring of WINDOW_DEPTH + 4 entries, behind which another queue's packet must leave within 6,000
clocks. Item 2 takes packets of 11, 0, 1 and 8 bytes and of fragments of 5 + 3, 8 + 0 and 0 + 0 bytes, each with two
40-byte packets behind it under one doorbell. Item 3 fills the window with the open packet and the first one to three
entries of the next chain. Item 4 sweeps the second doorbell over every offset from -6 to +30 clocks around the hold's
start and fails unless every offset from -6 to +26 was reached. Item 5 is judged from the AR requests alone, each
read's count following from where the next read starts, with a directed case that lets a read's beats land as the
window drains. Items 1, 2, 3 and 5 fail at QUEUES = 64 too. Item 4 does not, since with one read in flight a queue
cannot be picked in the clock in which its hold starts.

The scheduler's mend came in two steps. The first kept a queue closed until the take of its packet end, which cost a
lone busy queue a clock a packet (``single_queue_clocks_per_packet`` 5.427 to 5.538). The second repeats both checks on
the pop data as it arrives, so a packet end that passes frees its queue a clock after it arrives, as before, and every
figure of the thirteen runs then equals that of f9181ec at QUEUES = 8 and 64. A unit proof of the first step, that no
queue opens after its error pulse until ENABLE is low, proved and failed on f9181ec in a scratch copy. For the second
it was undecided after 600 s, and it is not part of ``make check-proofs``.

2. Three-fragment rate
======================

The host of *txg Specification*, section 13.1, with every queue busy and its ring kept full and the oldest ready burst
answered first, ran 64-byte packets of 12 + 32 + 32 bytes at 6.04 clocks a packet with exactly two fragments across a
64-byte boundary, and at 6.77 with all three across, against the specification's 5.75 to 6 and 6.75. At QUEUES = 64
they ran at 6.24 and 6.99. ``m_axi_rd_rready`` was low while RVALID was high on 6.5% of clocks at QUEUES = 8. Three
attempts were made.

#. Four beat holds in the payload buffer, with the oldest beat's placement in a register of its own. A steady beat
   stream keeps three holds busy in its capture and placement cycles, so a single beat's write that waited a clock
   behind a read filled them and dropped RREADY. Kept. RREADY low with RVALID high fell from 114 to 30 clocks at seed 1
   at QUEUES = 8, and from 283 to 47 at 64.
#. While every packet record of the scheduler is in use, a ring read that takes what fits ends at the last beat
   boundary inside it. At QUEUES = 64 the window holds eight entries, and reads that ended inside a beat fetched that
   beat again, about 1.0 descriptor beat a packet instead of 0.75. Kept. Descriptor beats fell from 1,213 to 924 for
   1,229 packets at seed 1. Cutting every such read, whatever the records, took the Linux layout at 64 queues from 0.511
   to 0.401 beats a clock, and was dropped.
#. A write granted a clock early, with or without RREADY high during the grant, reached 5.93 to 5.97 clocks with two
   across, but the Linux layout fell from 0.520 to 0.507 beats a clock and the turnaround rose from 82 to 88 clocks.
   A second command place in the read-out and a second skid entry in the read master gave nothing. All were dropped.

The figures over seeds 1 to 4, in clocks a packet, are given below, before the attempts (with items 1, 3, 4 and 5
mended) and with the first two attempts kept.

+-------------------------+-----------------------------+-----------------------------+--------+
| Case                    | Before                      | After                       | Bound  |
+=========================+=============================+=============================+========+
| QUEUES 8, two across    | 6.006 to 6.035              | 5.840 to 5.881              | 6      |
+-------------------------+-----------------------------+-----------------------------+--------+
| QUEUES 8, three across  | 6.752 to 6.763              | 6.754 to 6.765              | 6.75   |
+-------------------------+-----------------------------+-----------------------------+--------+
| QUEUES 64, two across   | 6.229 to 6.264              | 5.867 to 5.877              | 6      |
+-------------------------+-----------------------------+-----------------------------+--------+
| QUEUES 64, three across | 6.985 to 7.010              | 6.757 to 6.770              | 6.75   |
+-------------------------+-----------------------------+-----------------------------+--------+

With all three across, a packet brings six payload beats and 0.75 descriptor beats, so the R channel alone takes 6.75
clocks, and it is busy in every clock of the measured window but the few in which descriptor beats wait for the window.
No change inside the block goes below that floor, and the requirements' one packet every 6 clocks is out of reach for
this layout. Run ``three_across`` measures it beside the bench (``make check-three-across``), fails, and
``signoff/pending`` lists the miss.

3. Crossing exceptions
======================

The bound of 689 ps and the hold waiver on the crossings named every register of the configuration crossing, of the
core register file and of the AHB slave. Since the request words are captured in the crossing, no path from ``hclk``
reaches the register file, and in the AHB slave only the transfer state, ready, error and read data registers take the
response. The lists now name the first stages of the three synchronisers, the captured request words, and those four
registers of the slave. Timing of the synthesized netlist in both modes found 43 endpoints from ``hclk`` and 37 from
``clk``, each inside the narrowed lists, and sign-off's crossings check passed on the layout of R24 with them. Stages
of the flow from the clock tree on, run again with the narrowed lists on R24's placement, gave R24's DEF again, and
sign-off's exceptions, constrained and sdc checks passed on R26 in CI (*CI runs*) and in its whole run.

4. Layouts
==========

Both layouts were made to GDS at four threads from an empty build, with the flow of commit adcbb37 unchanged. Setup is
at SS and hold at FF, in the flow's own figures after fill, in ps.

+-----+---------------------------------------+-------+------+---------+------------+
| Run | RTL                                   | Setup | Hold | Cells   | Area um2   |
+=====+=======================================+=======+======+=========+============+
| R24 | release 1.2, 908a9ab                  | +4.6  | 12.5 | 121,051 | 20,986     |
+-----+---------------------------------------+-------+------+---------+------------+
| R25 | every mend but the scheduler's        | +3.8  | 13.5 | 121,556 | 21,394     |
+-----+---------------------------------------+-------+------+---------+------------+
| R26 | every mend, c2cd44e                   | +9.5  | 14.5 | 121,444 | 21,294     |
+-----+---------------------------------------+-------+------+---------+------------+

Detailed routing ended with no violation in both. R25 was not signed off. Sign-off's slack and electrical checks on R26
(``--only slack,electrical``) passed, and the recorded whole run of R26 followed (*Sign-off runs*, section 9). The
scheduler's check of a packet end on arrival adds a few gates behind the window macro's output, and R26 closed with
more setup slack than R25, so it was kept. The worst setup path at SS is now a scan input into a scheduler tag
register in the functional mode (+9.9 ps), and the worst hold path is a shift path between two stream registers of
the aligner (+14.2 ps at FF in both modes).

5. Open and unchecked
=====================

The following stand after these changes.

- All three fragments across a 64-byte boundary: 6.771 clocks a packet at the default seed against the R channel's
  floor of 6.75 and the requirements' 6, listed in ``signoff/pending`` (``make check-three-across`` fails).
- The scheduler's check of a packet end on arrival has no unit proof, since the proof was undecided after 600 s. The
  bench and the mutants of section 13.2 of *txg Specification* cover it.
- For one clock after the pop of a queue's last whole packet, the window still counts it, so a ring read decided then
  waits and is decided again a few clocks later (0 to 3 times a run). Masking the popped bit would put logic on the
  scheduler's open path, and it was left.
- A ring read decided in the clock or two before a drain begins is still issued. *txg Interface*, section 9.1, says so.
- The test of item 4 cannot show the fault at QUEUES = 64, where a queue has one read in flight.
- At QUEUES = 64, runs ``stress`` and ``small`` fail on f9181ec and on c2cd44e alike. A case of run ``stress`` expects a
  second ring read in flight, which a queue with a window of eight entries never has, so the read that it fails is the
  table read, whose error is a guest error. Run ``small`` keeps 8 queues busy, and 64-byte packets of two and three
  fragments need more at that count. Both were traced to the bench, in copies of the tree, and were not changed.
- The recorded whole run of R26 failed one item: the clock slew at TT reaches 61.268 ps against 60 ps at two register
  clock pins (*Sign-off runs*, section 9). In the flow's own extraction at TT, the worst pin,
  ``u_frag_sched.u_tags.piece[34][11]``, hangs on the leaf net of ``clkbuf_0__033722_``, a BUFx12f behind the inner
  gate ``clockgate$_357`` that drives 15 sinks and 31 fF. Its slew is 28 ps at the driver and 61 ps at the far pin, so
  the wire sets it, and a larger driver would not mend it. The flow's clock leaf repair stage, which splits such
  leaves on the routed database, mended it in layout R27, whose recorded whole run passed (*R27, clock leaf repair*).
