.. =============================================================================
.. spec.rst    Specification of the txg transmit gather engine
.. =============================================================================

=================
txg Specification
=================

1. Design
=========

txg is the transmit gather engine of a packed-ring virtio-net device. It is one flat hardened block in the
host-emulation tile of the DPU, and the chip holds two copies, one for each PCIe x16 host port. A doorbell wakes one of
its eight transmit queues. The block reads the queue's descriptors ahead from host memory into a window of 64
descriptors per queue, with up to eight reads in flight per queue. The window departs from the requirements' eight
descriptors per queue at this build (section 1.1). It gathers the payload fragments of each packet into an on-chip
buffer and sends the packet as 64-byte beats on an AXI4-Stream master. The 12-byte virtio-net header is moved to
sideband metadata on the first beat. Used elements go back to the host ring in order, one per batch.

The block is closed on ASAP7 at 1.45 GHz (a 689 ps period) at the SS corner, 0.63 V and 100 C with 5% OCV, and hold is
also checked at FF. The memory release withdraws the 256x128 single-port SRAM, so every array uses ``fakeram_256x64``
at the same depth and read latency. The set-up script of the flow drops the withdrawn shape from the macro list, and
the build fails if an instance of it is present.

The queue count ``QUEUES`` in ``txg_pkg`` is the sizing parameter, and is accepted from 8 to 64. The block is built at
QUEUES = 8, which comes nearest the planned size of about 85,000 placed instances and 20 macros. Trial synthesis gave
200,181 cells at 64 queues. At 8 queues, with a window of eight descriptors per queue, the RTL synthesized to 127,380
cells without inferred clock gates and to 90,897 with them (section 9). With the window of 64 descriptors, the
scheduler's pop-ahead queue and the buffer port's write priority, it synthesized to 104,194 cells (run R18), most of the
growth in the packet-end bits of the window, the records of the reads in flight and a second descriptor beat register.
With the buffer port shared by a read and a write on different columns (section 4), it synthesized to 104,000 cells,
and the routed layout of release 1.1 (run R19) has 127,776 (the release run of *Sign-off runs*, section 6). With inner
clock gates of 8 to 16 bits (section 9.1) it synthesizes to 104,187 cells, and the routed layout R24 has 121,051 (the
whole run of *Sign-off runs*, section 7). Most of the logic does not depend on the queue count, so the block stays
above the planned size at any count.

The results of synthesis, layout and the testbench are kept in the run records. Area, power and timing figures in this
document that no run has measured are budgets or estimates, and are marked as such where they could be taken for a
measurement.

1.1 Main sizes
--------------

The sizes that the rest of the document builds on are listed below.

+----------------------------+---------------------------------------------------------------------------+
| Item                       | Value                                                                     |
+============================+===========================================================================+
| Queues (``QUEUES``)        | 8                                                                         |
+----------------------------+---------------------------------------------------------------------------+
| Context file               | 8 rows of 246 bits (1,968 flops)                                          |
+----------------------------+---------------------------------------------------------------------------+
| Descriptor window          | 64 descriptors per queue (``WINDOW_DEPTH``)                               |
+----------------------------+---------------------------------------------------------------------------+
| Descriptor reads in flight | Up to 8 per queue (``WINDOW_DEPTH`` / 8), 64 in all                       |
+----------------------------+---------------------------------------------------------------------------+
| Payload buffer             | 2,048 slots of 16 bytes (32 KB) in 8 columns                              |
+----------------------------+---------------------------------------------------------------------------+
| Payload read tags          | 192                                                                       |
+----------------------------+---------------------------------------------------------------------------+
| Descriptor read IDs        | 8, one per queue (IDs 0 to 7), shared by the queue's reads in flight      |
+----------------------------+---------------------------------------------------------------------------+
| AXI read ID                | 8 bits                                                                    |
+----------------------------+---------------------------------------------------------------------------+
| Output FIFO                | 8 beats                                                                   |
+----------------------------+---------------------------------------------------------------------------+
| Macros                     | 20 ``fakeram_256x64``, 16 in the payload buffer and 4 in the window store |
+----------------------------+---------------------------------------------------------------------------+

The window store holds 512 entries in two banks of 256 rows, shared equally among the queues. ``WINDOW_DEPTH`` is
512 / QUEUES with QUEUES rounded up to a power of two, so it is 64 at 8 queues, 16 at 24 and 8 at 64. A descriptor read
brings at most eight descriptors (section 5.2), so a queue needs ``WINDOW_DEPTH`` / 8 reads in flight to fill its
window within one round trip.

The requirements ask for a window of eight descriptors per queue. That figure is met at the planned 64 queues, where
``WINDOW_DEPTH`` is 8. At 8 queues the store's full depth is used instead, because eight entries hold a queue to
eight descriptors per round trip, and the three-fragment small packets would then need about 30 busy queues where
the build has 8 (section 12.3). The macro count is the same either way.

The ports, registers and the behaviour seen at them are given in *txg Interface*.

2. Units and data flow
======================

The block is flat, with one level, one synthesis and one layout. A partition would add a boundary inside the payload
read cycle, which has no margin for one. Each unit is a module in a file named after it, and is instantiated once in
``txg``.

+---------------+------------------------+------------------+----------------------------------------------------------+
| Unit          | Module                 | Instance         | Function                                                 |
+===============+========================+==================+==========================================================+
| Doorbell      | ``txg_doorbell``       | ``u_doorbell``   | Registers each doorbell, checks its queue number, and    |
| intake        |                        |                  | keeps the published offset, wrap bit and wake bit of     |
|               |                        |                  | every queue                                              |
+---------------+------------------------+------------------+----------------------------------------------------------+
| Context file  | ``txg_ctx_file``       | ``u_ctx_file``   | Three-ported flop file, one row per queue                |
+---------------+------------------------+------------------+----------------------------------------------------------+
| Prefetcher    | ``txg_prefetch``       | ``u_prefetch``   | Chooses a queue, reads its descriptors ahead, checks     |
|               |                        |                  | AVAIL and USED, follows chains and indirect tables       |
+---------------+------------------------+------------------+----------------------------------------------------------+
| Window store  | ``txg_window``         | ``u_window``     | ``WINDOW_DEPTH`` descriptors per queue (64 as built) in  |
|               |                        |                  | four macros, two writes and one pop a cycle, head, tail  |
|               |                        |                  | and count per queue in flops                             |
+---------------+------------------------+------------------+----------------------------------------------------------+
| Read master   | ``txg_rd_master``      | ``u_rd_master``  | Arbitrates descriptor and payload reads onto the AR      |
|               |                        |                  | channel, and routes R beats by ID through an R register  |
|               |                        |                  | and a skid buffer of two beats                           |
+---------------+------------------------+------------------+----------------------------------------------------------+
| Fragment      | ``txg_frag_sched``     | ``u_frag_sched`` | Takes descriptors in chain order, cuts fragments into    |
| scheduler     |                        |                  | pieces, allocates tags and buffer slots, issues payload  |
|               |                        |                  | reads and buffer read commands                           |
+---------------+------------------------+------------------+----------------------------------------------------------+
| Payload       | ``txg_pbuf``           | ``u_pbuf``       | 32 KB in sixteen macros, rotated writes, per-column read |
| buffer        |                        |                  | addressing, column select, port arbitration              |
+---------------+------------------------+------------------+----------------------------------------------------------+
| Aligner       | ``txg_aligner``        | ``u_aligner``    | Rotate and merge, header strip, beat forming and output  |
|               |                        |                  | FIFO                                                     |
+---------------+------------------------+------------------+----------------------------------------------------------+
| Used writer   | ``txg_used``           | ``u_used``       | Batches completed packets per queue and writes one used  |
|               |                        |                  | element per batch                                        |
+---------------+------------------------+------------------+----------------------------------------------------------+
| AHB-Lite      | ``txg_ahb``            | ``u_ahb``        | Address decode and responses in the fabric domain,       |
| slave         |                        |                  | identification and core reset status                     |
+---------------+------------------------+------------------+----------------------------------------------------------+
| Configuration | ``txg_cfg_cdc``        | ``u_cfg_cdc``    | Four-phase request and acknowledge between ``hclk`` and  |
| crossing      |                        |                  | ``clk``                                                  |
+---------------+------------------------+------------------+----------------------------------------------------------+
| Configuration | ``txg_cfg_regs``       | ``u_cfg_regs``   | Global core registers, queue states and the drain, port  |
| registers     |                        |                  | A of the context file                                    |
+---------------+------------------------+------------------+----------------------------------------------------------+
| Wrappers      | ``txg_sram_256x64``,   |                  | SRAM macro, ASAP7 ICG cell and two-flop synchroniser     |
|               | ``txg_clock_gate``,    |                  |                                                          |
|               | ``txg_sync``           |                  |                                                          |
+---------------+------------------------+------------------+----------------------------------------------------------+

A doorbell updates the published position of its queue in the doorbell intake. The prefetcher compares that position
with the queue's issue position, which runs ahead of the committed fetch position by the reads in flight (section 5.2).
It reads descriptors through the read master, checks them in ring order as they return and writes them into the queue's
window. The fragment scheduler takes one descriptor at a time, issues a payload read for each piece of the fragment and,
once bytes have landed in the payload buffer, issues buffer read commands. The payload buffer and the aligner turn each
command into bytes of the header or of an output beat, and the output FIFO drives the stream. When the last payload beat
of a packet has landed, the scheduler hands the packet to the used writer, which writes one used element per batch.

2.1 Context file
----------------

The context file holds one row of flops per queue, in three groups. Each group is written through one port only, so
two writes cannot meet on a field. A port performs one read and one write per cycle. A row is read at the start of an
operation and written back at its end. The configuration registers and the used writer have at most one operation in
flight per queue. The prefetcher can have several reads of a queue in flight, and its issue reads the row but does not
write it. The responses of those reads are checked in the order of the reads, and each beat reads the row only after
the beat ahead of it has written it back (section 5.3), so the row of a queue takes one update at a time. The
published offsets and wake bits stay in the doorbell intake, so a doorbell does not wait for a context port.

The groups of a row are listed below. Their widths are those of ``queue_config_t``, ``PREFETCH_STATE_BITS`` and
``USED_STATE_BITS`` in ``txg_pkg``, and the last two are fixed by the units that pack them.

+-----------------+------+-----------------------------+---------------------------------------------------------------+
| Group           | Bits | Written through             | Contents                                                      |
+=================+======+=============================+===============================================================+
| Configuration   | 77   | Port A, configuration       | ENABLE, ring size, ring base bits 63:4                        |
|                 |      | registers                   |                                                               |
+-----------------+------+-----------------------------+---------------------------------------------------------------+
| Prefetcher      | 96   | Port B, prefetcher          | Fetch position and wrap counter, open chain, table address    |
| state           |      |                             | and entries left, guest-error flag, epoch                     |
+-----------------+------+-----------------------------+---------------------------------------------------------------+
| Used-writer     | 73   | Port C, used writer         | Used position and wrap counter, and the open batch (end       |
| state           |      |                             | position, packet count, last ID, time-out deadline)           |
+-----------------+------+-----------------------------+---------------------------------------------------------------+

Ports B and C also read the row's configuration group. A stop of a queue resets the row's prefetcher and used-writer
groups to their reset values (position 0, wrap 1) but toggles the epoch bit, and a stop wins over a port write to the
same row in the same cycle. The back-off state of a queue is kept in flops of the prefetcher, outside the row.

3. Memories
===========

Every macro is a ``fakeram_256x64`` of 16.72 um by 42.0 um, with all pins on one 42 um edge on M4. It performs one
read or one write per cycle, gives read data in the cycle after the access and only then, and has no write mask. Its
Liberty view is typical only, so its delays take a 10% derate at both corners, twice that of the cells. Macros are
instantiated only through ``txg_sram_256x64``, whose macro instance is ``u_macro``.

The map from each logical array to its macros is given below.

+---------+----------------+----------------------------------------------+--------------------------------------------+
| Array   | Size           | Organisation                                 | Macro instances                            |
+=========+================+==============================================+============================================+
| Payload | 2,048 slots of | 8 columns of 256 rows. Column c holds two    | ``u_pbuf.g_column[c].u_sram_low.u_macro``  |
| buffer  | 16 bytes (32   | macros side by side, the low 8 bytes and the | and                                        |
|         | KB)            | high 8 bytes of each slot, with one address  | ``u_pbuf.g_column[c].u_sram_high.u_macro`` |
|         |                | and chip enable per column.                  | for c = 0 to 7 (16)                        |
+---------+----------------+----------------------------------------------+--------------------------------------------+
| Window  | 8 queues x 64  | 2 banks by slot parity. Each bank holds two  | ``u_window.g_bank[b].u_sram_low.u_macro``  |
| store   | entries of 128 | macros side by side (entry bits 63:0 and     | and                                        |
|         | bits (8 KB)    | 127:64). Row = {queue, slot bits 5:1}, so    | ``u_window.g_bank[b].u_sram_high.u_macro`` |
|         |                | all 256 rows are used (section 3.2).         | for b = 0 and 1 (4)                        |
+---------+----------------+----------------------------------------------+--------------------------------------------+

3.1 Payload buffer
------------------

A payload slot holds 16 bytes. Slot s lies in column s mod 8 and row (s / 8) mod 256, so the 2,048 slots form a ring.
A fragment starts in a new slot at byte (host address mod 16), and its bytes follow without gaps. Any eight
consecutive slots lie in eight different columns.

A write carries one host beat, or two consecutive beats of one read tag together (up to eight slots). Host beats are
rotated onto the columns where their slots fall. A column's chip enable is set only for a slot inside the piece's own
allocation, so the first and last writes of a piece touch fewer columns and leave the neighbouring slots alone. The
bytes of a slot outside the piece are written with whatever the host beat holds and are not read.

A read covers five adjacent slots (80 bytes, 640 bits from ten macros), from which the aligner takes up to 64 bytes at
any byte offset. It enables only the columns of the slots that hold its bytes, ceil((offset + count) / 16) of them, one
to five. A write enables the columns of the slots inside its piece, one to eight. Each column has its own row, chip
enable and write enable, registered at its macro pins in the issue cycle, and columns below the first column of a read
or a write take the next row, (r + 1) mod 256. Write data are registered at the pins as well, one register of 128 bits
per column. A read and a write are therefore issued in the same cycle when none of the write's columns
is one of the read's: each of the read's columns performs the read and each of the write's columns the write. No column
ever takes both in one cycle.

Where their columns meet, the read has the port and the write waits, unless a waiting write has been granted the port
from a register, which happens when the four beat holds are full or when the oldest held beat's partner (the next beat
of its tag) is held beside it, so that the two are written as a pair. A granted write holds the read back for a clock
whether or not their columns meet, because the read's ready comes from that register and not from the columns. Whether
two beats pair is recorded when the second is captured: two beats pair only when they are of one tag and were
captured on consecutive R handshakes. Held beats are written in the order of capture, so a younger write never passes
an older one, even where only the younger misses the read's columns. A beat with an error response is written and
counted as landed like any other, alone or in a pair, and its bytes are undefined. The grant keeps the R channel
moving, since full holds lower ``m_axi_rd_rready``, and the output FIFO covers the read that waits a clock. The capture
and placement cycles of a steady beat stream keep two holds busy, and a write that waits a clock behind a read takes a
third, so the fourth keeps ``m_axi_rd_rready`` high in that clock. A read that waits is issued a clock later,
so the five cycles of section 4 count from its issue, and a write beside it changes nothing in them. While unpaired
beats keep the holds full, reads wait until the payload reads in flight have landed, which the tags and slots bound.

A read never meets the write of its own slots. A write is reported landed in the cycle after its issue, the read-out
counts the landed beats into its piece at the next edge and registers its command at the edge after, so the earliest
read of a written slot is registered at the pins three edges after the write (edges 4 and 7 of section 13.3) and
reaches the macro two edges after the write was performed. The slots that a write fills
belong to a piece whose bytes have not all landed, and a read names only landed bytes, so no read in flight or issued
beside the write names them. A slot is freed only when the buffer takes the command that reads its last bytes (section
6.1), so a later piece never writes a slot whose read still waits for the port.

3.2 Window store
----------------

A window entry is the record ``window_entry_t`` of 116 bits (kind, last, write, ID, length and address), padded to 128
bits. Its kind is RING (a ring descriptor), INDIRECT (a ring descriptor whose table follows), TABLE (an entry of an
indirect table, carrying the ring entry's ID) or ERROR (the end of the open packet by a guest error).

Each queue has ``WINDOW_DEPTH`` slots, used as a ring. With W = log2(``WINDOW_DEPTH``), slot s of queue q lies in
bank s mod 2 at row {q, s[W-1:1]}. At a power-of-two queue count every row of every macro is used. The row at several
queue counts is given below.

+--------+--------------+-------------------------+------------------+
| QUEUES | WINDOW_DEPTH | Row                     | Rows used of 256 |
+========+==============+=========================+==================+
| 8      | 64           | {queue[2:0], slot[5:1]} | 256              |
+--------+--------------+-------------------------+------------------+
| 16     | 32           | {queue[3:0], slot[4:1]} | 256              |
+--------+--------------+-------------------------+------------------+
| 24     | 16           | {queue[4:0], slot[3:1]} | 192              |
+--------+--------------+-------------------------+------------------+
| 32     | 16           | {queue[4:0], slot[3:1]} | 256              |
+--------+--------------+-------------------------+------------------+
| 64     | 8            | {queue[5:0], slot[2:1]} | 256              |
+--------+--------------+-------------------------+------------------+

As built, queue q holds rows 32q to 32q + 31 of each bank, and its slot s lies at row 32q + floor(s / 2) of bank
s mod 2.

Head, tail and count of each queue are kept in flops, the count with W + 1 bits. So is one packet-end bit per
slot, set for an entry that ends a packet (a last entry or an ERROR entry). The scheduler opens a packet of a queue
only when one of its packet-end bits is set or its window is full.

The store writes up to two entries a cycle and pops one. The two entries written together are consecutive entries of one
queue, which lie in different banks. A pop wins its bank, and in the cycle of a pop only the entry on the other bank is
written, if it is the earlier of the two. An entry that cannot be written waits in a hold register of its bank, so the
write side's ready comes from a register. A waiting descriptor beat holds the payload beats behind it on the R channel,
which section 12.2 counts. Pop data comes out of the macros in the cycle after the pop. Room is reserved when a read is
issued (section 5.2), and an ERROR entry takes a slot that its read reserved (section 5.6), so a write never meets a
full queue.

4. Payload read pipeline
========================

A payload read runs from issue to stream output in five cycles, the specification's limit, so no stage can be added.
The stages are listed below.

+-------+-------------+------------------------------------------------------------------------------------------------+
| Cycle | Stage       | Work                                                                                           |
+=======+=============+================================================================================================+
| 0     | Issue       | Each column's row, chip enable and write enable are registered at its macro pins: the read's   |
|       |             | for the columns of its slots, else those of a write that meets none of them, or of a granted   |
|       |             | write, which holds the read back a clock (section 3.1)                                         |
+-------+-------------+------------------------------------------------------------------------------------------------+
| 1     | Access      | Macro access, wire to the channel, column select (slot k takes column (c0 + k) mod 8), 640     |
|       |             | bits registered in the channels                                                                |
+-------+-------------+------------------------------------------------------------------------------------------------+
| 2     | Rotate and  | The 80-byte window is rotated by the read offset less the lane, and the selected bytes are     |
|       | merge       | merged into the header register or the beat register                                           |
+-------+-------------+------------------------------------------------------------------------------------------------+
| 3     | Strip and   | On an emitting command, tkeep, tlast and tuser are formed and the beat register is cleared     |
|       | pack        |                                                                                                |
+-------+-------------+------------------------------------------------------------------------------------------------+
| 4     | Output      | The output FIFO register drives the stream ports                                               |
+-------+-------------+------------------------------------------------------------------------------------------------+

The access cycle is the critical one. The choice between a read and a write is made per column in the issue cycle,
in front of the pin registers, so nothing of it reaches the access cycle. The issue cycle then holds the read's column
set from the command register (offset, count and first column), its compare with the write's column set, and the row
select of each column, in front of 16 pin registers of one column pair each. It has no budget of its own and is judged
by the layout's timing, which reports the paths to the pin registers and from the macros by column. The access cycle's
budget at the SS corner, 0.63 V and 100 C
is derived below.

+------------------------------------------------------------------------+------+
| Item                                                                   | ps   |
+========================================================================+======+
| Period                                                                 | 689  |
+------------------------------------------------------------------------+------+
| Setup uncertainty                                                      | -21  |
+------------------------------------------------------------------------+------+
| Macro clock to data, 218 ps with the 10% derate of a typical-only view | -240 |
+------------------------------------------------------------------------+------+
| Clock skew and OCV between macro and capture flop                      | -20  |
+------------------------------------------------------------------------+------+
| Capture flop setup                                                     | -35  |
+------------------------------------------------------------------------+------+
| Left for wire and column select                                        | 373  |
+------------------------------------------------------------------------+------+

The 373 ps hold the wire from the macro pins to the column-select cells, the 8:1 column select of each bit and the wire
from the select cell to its capture flop. Section 10.2 gives the macro arrangement as built and its wires. On layout R27
the access paths keep 193.7 to 250.0 ps of setup slack at SS on the flow's extraction, by column (*R27, payload cluster
wires*).

The stream ready does not reach the read path. A macro's output is valid for one cycle only, so a read is issued only
against a credit in the output FIFO. Each emitting command takes one credit, and the credit returns when its beat
leaves on the stream. The FIFO holds 8 beats, more than the five reads that the pipeline can hold.

The latency of this pipeline is measured at the ports as ``read_latency_cycles``, defined in section 13.3.

5. Descriptor path
==================

5.1 Queue choice
----------------

A queue is eligible for a ring read while all of the following hold:

* it is enabled, or it is draining under the rule of *txg Interface*, section 9.1
* it has fewer than ``WINDOW_DEPTH`` / 8 ring reads in flight (8 as built)
* its window has room for the read beside the entries reserved by its reads in flight (section 5.2)
* none of its reads in flight waits to be discarded after a read that ended early (section 5.3)
* it is not inside an indirect table and not held in back-off
* its issue position and wrap differ from its published offset and wrap bit

A queue inside an indirect table is eligible for a table read under the first and third conditions when none of its
descriptor reads is in flight. The wake bit only orders the arbiter: woken queues come first, in round robin. A take
clears the wake bit, and a doorbell in the same cycle as the take keeps it set. Because eligibility compares positions,
a doorbell that publishes more than one read can take is served by further reads without another doorbell.

5.2 Ring reads
--------------

Each queue keeps an issue position (offset and wrap) in flops of the prefetcher, beside the committed fetch position
of its context row. The committed position advances as the response pipeline takes descriptors (section 5.3). The
issue position runs ahead of it by the entries of the reads in flight, and equals it while none is in flight.

The fetch address a is the ring base plus 16 times the issue position. A ring read covers n descriptors from a, where
n is the least of:

* the entries of the queue's window that are neither filled nor reserved by a read in flight
* the entries from the issue position up to the published offset, counted around the ring, where a published offset
  of 0 in the next lap counts as the ring end
* the entries up to the ring end
* 8 - ((a / 16) mod 4), so that a read is at most two beats
* the entries up to the next 4 KB boundary

A ring read is issued only when the window has room for the least of the last four terms, so each read of a busy queue
brings as many descriptors as it can. A window that holds no whole packet, an empty one included, takes what fits, since
the scheduler waits for the rest of the chain. While every packet record of the scheduler is in use, such a read is cut
back to the last beat boundary inside it, keeping at least one entry, because descriptors then do not limit the stream
and a read that ends inside a beat makes the queue's next read fetch that beat again. A packet end written to the window
counts from the clock in which its entries do. For one clock after the pop of a queue's last whole packet the window
still counts that packet, so a read decided in that clock waits for room for the least of the last four terms and is
decided again a few clocks later. This delays the read and never makes it shorter. The read reserves its n entries when
it is issued, and the issue position advances by n. A read never crosses the ring end, and the issue position wraps
between reads. The read has ARID = queue, ARADDR = a and the length below.

   ARLEN = ceil((((a / 16) mod 4) + n) / 4) - 1

Each read in flight leaves a record in a FIFO of its queue, ``WINDOW_DEPTH`` / 8 records deep. The record holds the
read's first and last lane, whether it has one beat or two, whether it ends at the published offset or at the ring
end, and the queue's epoch. The response pipeline takes the records in order, and takes the wrap counter and position
for the flag check from the context row, which the queue's earlier reads have already written.

A busy queue keeps its window full with more reads in flight rather than with longer bursts. A read of at most two
beats keeps each descriptor burst short on the R channel, which it shares with payload reads, so the input register
and one more beat register absorb the burst while the window writes it. A 16-beat burst would need a buffer of about
eight beats (about 3,700 flops) to keep payload beats moving behind it. All reads of a queue carry the queue's own ID,
so AXI returns them in the order of their requests and the responses need no reordering.

5.3 Flag check and response pipeline
------------------------------------

The responses of one ID arrive in the order of their requests, so the response pipeline takes the reads of a queue
one after another, in ring order, while beats of other queues may come between them. It takes a descriptor beat a
clock into its input register and one more beat register, checks the flags of the four descriptors of a beat, updates
the position with ring wrap, and writes the window and the context row. The window writes two entries a cycle, so a
beat of four entries takes two cycles and a two-beat read enters at the R channel's rate while the window writes it.
The flags of a beat are checked only after the beat ahead of it has written its context row.

A ring descriptor is available when its AVAIL flag equals the queue's wrap counter and its USED flag does not. The
descriptors of a read are taken in order up to the first unavailable one. The committed fetch position advances by
the descriptors taken, and the wrap counter toggles at the ring end. A read's reservation is released as its entries
are written.

A read ends early at an unavailable descriptor, an INDIRECT descriptor (section 5.5), a guest error (section 5.6) or
an AXI error response. Its later descriptors are discarded, and so are the queue's later reads in flight, whose beats
are dropped as they arrive. The entries reserved for all of them are released. The queue is not eligible again until
none of its reads is in flight, and the issue position is then taken again from the committed position. Unless the
read ended with a guest error, which ends the queue's fetch (section 5.6), the discarded entries are read again.

A response other than OKAY on a beat of a descriptor read is a guest error. The descriptors of the read's earlier
beats have already been checked and written, and they are kept. The failed beat and the rest of the read are
replaced by the ERROR entry (section 5.6), and the queue's later reads are discarded as above. A beat that is already
being discarded, after an early end in an earlier beat or an earlier read, is dropped whatever its response, and its
error is not reported. Its entries are read again unless the fetch has ended, and an error response on that read is
then a guest error.

An unavailable descriptor that would start a chain holds the queue in back-off. The back-off starts once the reads
issued before the early end have returned and lasts 64 clocks. A read decided before the early end can still be issued
after it. Its beats are dropped, and the entry is read again once it has returned. This is the normal case of a driver
whose flag write has not yet reached memory. A read of the queue picked in the clock in which its back-off starts is
voided at the issue path. An unavailable descriptor inside a chain is a guest error (section 5.6).

A queue that drains stops only after every read in flight has returned (*txg Interface*, section 9.1). It reads on
for its open packet only while its window holds no packet end. The window holds entries in ring order from the open
packet, so a packet end there is that packet's last descriptor. A ring read decided before the drain began in the
core is still issued.

5.4 Chains
----------

A chain is a run of consecutive ring entries linked by NEXT. Its buffer ID is the ID of its last ring entry, and the
used position advances by its number of ring entries. A chain can span several reads, since the context row keeps the
NEXT flag of the last descriptor taken. The fragment scheduler takes descriptors one at a time, so a chain longer than
the window drains it while the prefetcher refills it.

5.5 Indirect descriptors
------------------------

A descriptor with INDIRECT ends its ring read early (section 5.3). The later descriptors of that read and the queue's
later reads in flight are discarded, and the committed fetch position is set just after the indirect descriptor. The
descriptor takes one window entry of kind INDIRECT, carrying its ID, and counts as one ring entry for the used
position.

Its table holds len / 16 entries at address t, and is read before any further ring entry of the queue, once every
ring read of the queue has returned. The table is read one piece at a time, with one table read in flight, in pieces
of at most the least of the free window entries, the table entries left, 8 - ((t / 16) mod 4) and the entries up to
the next 4 KB boundary. Inside the table only WRITE is read. NEXT, ID, AVAIL and USED of table entries are ignored,
and each table entry enters the window as kind TABLE with the ring entry's ID. The packet's ID is the ring entry's.
After the last piece, ring reads resume from the committed position.

5.6 Guest errors
----------------

The guest errors are listed below with the unit that finds them.

+---------------------------------------------------------------------------------+--------------------+
| Case                                                                            | Found by           |
+=================================================================================+====================+
| An unavailable descriptor after one with NEXT                                   | Prefetcher         |
+---------------------------------------------------------------------------------+--------------------+
| NEXT on the last descriptor before the published offset, also where that offset | Prefetcher         |
| is 0 in the next lap and the descriptor is the ring's last                      |                    |
+---------------------------------------------------------------------------------+--------------------+
| INDIRECT together with NEXT, or an INDIRECT descriptor inside a chain           | Prefetcher         |
+---------------------------------------------------------------------------------+--------------------+
| WRITE on a ring or table entry of this transmit queue                           | Prefetcher         |
+---------------------------------------------------------------------------------+--------------------+
| Table length 0 or not a multiple of 16, or a table address not a multiple of 16 | Prefetcher         |
+---------------------------------------------------------------------------------+--------------------+
| An error response on a ring or table read (ERROR.AXI_READ is also set)          | Prefetcher         |
+---------------------------------------------------------------------------------+--------------------+
| A packet shorter than 12 bytes                                                  | Fragment scheduler |
+---------------------------------------------------------------------------------+--------------------+

A guest error found by the prefetcher writes an ERROR entry into the queue's window, and nothing further of the queue is
fetched. The error is raised at once, so the queue starts to drain while the entries ahead of the ERROR entry may still
wait in the window. Of the packets ahead of the ERROR entry, a prefix in ring order, of any length, is sent whole and
returned, and the rest are discarded with the window, as for any drain (*txg Interface*, section 9.1). When the
scheduler reaches the ERROR entry with a packet of the queue open, it ends that packet with the error flag and releases
the queue. With none open, it sends an empty packet with the error flag only if it had picked the queue before the drain
began. Otherwise the ERROR entry is discarded with the window and nothing is sent.

The ERROR entry takes the slot of the descriptor that raised the error, in place of that descriptor. For an error
response it takes the slot of the failed beat's first descriptor inside the read. Either slot was reserved by the read,
so a guest error needs no room beyond the read's reservation, even in a full window. An INDIRECT descriptor with a table
length of 0, for instance, becomes an ERROR entry in its own slot.

A packet shorter than 12 bytes is found by the scheduler when it takes the packet's last descriptor. It is sent with the
error flag as one beat with tkeep = 0, with its bytes in the header, so a packet with no bytes at all leaves as an empty
packet with the error flag.

Either way the queue's GUEST_ERROR and ERROR.GUEST are set, its ENABLE is cleared through port A, and it drains. No
used element is written for the packet that ends with a guest error. Packets completed before it are returned by the
drain as usual. Other queues are not affected.

6. Packets and batches
======================

6.1 Fragment scheduler
----------------------

The scheduler keeps one open packet and stays on its queue until the packet's last descriptor, so the beats of a
packet are contiguous on the stream. Between packets it picks the next queue with window entries in round robin.
A queue is picked again only once the packet end popped for it is known to pass the length check (12 bytes) and the
WRITE check, which the scheduler makes on the pop data as it arrives. A packet end that fails either check, and an
ERROR entry, keep the queue closed until they are taken, and after a guest error found by the scheduler the queue
stays closed until its ENABLE has fallen. No packet behind a short one is started, and no used element is written at
a wrong position.

Each fragment (a RING or TABLE entry with a length above 0) is read in pieces of at most 4 KB that do not cross a 4 KB
boundary. Each piece takes one of 192 tags (ARID = 64 + tag) and ceil(((address mod 16) + length) / 16) slots from the
ring allocator, in packet order. The read has ARADDR = piece address and the length below.

   ARLEN = ceil(((address mod 64) + length) / 64) - 1

A tag is held from its AR until its last beat has landed, and a slot until its bytes have been read out. Zero-length
descriptors are allowed and take no tag, slot or read.

Buffer read commands are cut so that none crosses the end of the header, the end of an output beat, the end of a piece
or bytes that have not landed. A full beat is emitted only when the scheduler knows whether another byte of the packet
follows, so that tlast falls on the right beat. A packet larger than the buffer passes through in cut-through order,
since slots are freed as their bytes leave.

The read-out that cuts these commands holds one piece at a time and issues at most one command a clock. The command that
ends a piece waits until the scheduler knows whether another piece of the packet follows, either because the packet's
record has closed or because a later piece has been issued. The read-out then takes that next piece in the clock that
issues the last command of the current one, if the piece has reached it, so the pieces of a packet follow each other
with no idle clock. A piece is never empty. The slots of a piece are freed when the buffer takes the command that ends
the piece, not when it is cut, since a command can wait for the port behind granted writes. Between packets it spends
two clocks with no command: the clock after the last command of a packet, in which the packet's record is passed on, and
the clock in which the first piece of the next packet is taken. The read-out therefore sends at most one packet per
R + 2 clocks, with R the packet's buffer reads (section 12.1).

6.2 Completion and payload errors
---------------------------------

A packet is complete when its last payload beat has landed in the buffer. Completed packets are handed to the used
writer in packet order. An error response on a payload read sets ERROR.AXI_READ and the packet's error flag, and the
packet is still sent. An error found after a packet's first beat has left is flagged on its last beat.

6.3 Batches
-----------

The completed packets of a queue form a batch. A batch ends when any of the following occurs:

* it holds BATCH.COUNT packets
* the queue has nothing more available (window empty, no descriptor read in flight, not inside a table, and fetch
  position equal to the published position) and the scheduler has no open packet of the queue
* BATCH.TIMEOUT clocks have passed since the completion walker passed its first packet to the used writer
* a packet whose payload read returned an error completes, so that the error reaches the driver without delay
* the queue drains

The time-out counts from the clock at which the scheduler's completion walker passes the batch's first packet to the
used writer. It ends the batch no earlier than TIMEOUT clocks after that pass, and AWVALID of the batch's element
rises no later than TIMEOUT + 4 x QUEUES + 9 clocks after it (TIMEOUT + 41 as built). The used writer checks every
open batch at least once in 4 x QUEUES clocks, since checks and completions take turns, one operation every two
clocks.

At the ports the pass follows the clock at which the packet has landed in order. A packet cannot complete before its
last descriptor has been taken, so it counts as landed at the later of the R handshake of its last payload beat and D
clocks after the R handshake of the beat that brings its last descriptor. It has landed in order once it and every
packet started before it have landed. D is at most 27 clocks. On an idle block it is 7 clocks, through the R register,
the input register, the flag check and position update, the window write of the first pair, the pop, the capture and the
take. Beats queued ahead in the response pipeline add up to 13 clocks, because a beat passes the flag check at most
every 2 clocks, every 3 for beats of one queue, and the issue path's context read blocks the check for one clock per
planned ring read. Each zero-length descriptor of the same packet ahead of the last one in the same read adds one clock,
up to 7. Run ``chains`` measures 7 to 12 clocks over seeds 1 to 5, and a loaded directed case up to 15. The last
descriptor can come after the last payload beat only for a packet that the scheduler opened on a full window (a chain or
table longer than the window), since a packet opened on a packet-end bit has its last descriptor in the window.

The walker passes a packet of n pieces no later than the later of the following clocks.

* The landing in order plus 6 + n + R clocks. R is the number of buffer reads still to come of the packet and of
  every earlier packet whose last beat has not yet left the stream, plus 12. A buffer read takes its columns before a
  write that has not been granted (section 3.1), so the packet's last beat can wait at the buffer's input while they
  are made. Up to six beats wait ahead of it there, in the read master's R register and skid entry and in the four
  beat holds, each taking a write and at most one more read, which gives the 12.
* The pass of the packet started before it plus n + 2 clocks, and at least 4 clocks. The walker takes one piece a
  clock, and the used writer accepts one completion every four clocks while batches are open. The empty packet that
  a guest error sends takes 4 clocks in the same way.

A packet takes one buffer read for its header, one for each output beat and one for each piece that ends inside an
output beat. The clocks in which the write channel holds the used writer are left out of every figure above. These
are the clock after one in which AWVALID or WVALID waited for its ready, and the clocks in which 16 elements are
outstanding, each from its AWVALID to the second clock after its B handshake.

The worst case is derived below for the block as built, with 64 packet records, 192 tags and a full buffer of
packets that have not yet been sent.

+--------------------------------------------------------------------------------+-----------------+
| Term                                                                           | Clocks          |
+================================================================================+=================+
| From the landing in order to the buffer                                        | 6               |
+--------------------------------------------------------------------------------+-----------------+
| Beats held at the buffer's input, a write and a read each                      | 12              |
+--------------------------------------------------------------------------------+-----------------+
| Buffer reads of unsent packets: 64 headers, 576 output beats, 192 piece ends   | 832             |
+--------------------------------------------------------------------------------+-----------------+
| Walker over up to 63 later packets and 192 pieces, 63 x 4 + 192                | 444             |
+--------------------------------------------------------------------------------+-----------------+
| Used writer after the pass, beyond TIMEOUT, 4 x QUEUES + 9                     | 41              |
+--------------------------------------------------------------------------------+-----------------+
| Total beyond TIMEOUT                                                           | 1,335           |
+--------------------------------------------------------------------------------+-----------------+

So an element comes at most TIMEOUT + 1,335 clocks (TIMEOUT + 0.92 us) after its first packet has landed in order,
besides the clocks in which the write channel holds the used writer. Bursts rarely come near this bound. The
testbench judges the bound of the two rules above in every batch (section 13.2).

When a batch ends, one used element is written at the ring position of the batch's first descriptor, with the ID
of the batch's last packet. The used position then advances by the batch's ring entries, and the used wrap counter
toggles at the ring end. The element's format is given in *txg Interface*, section 6.

7. Clocks, resets and modes
===========================

7.1 Clocks and modes
--------------------

The design has two clocks and two timed modes, as listed below.

+-------------+---------------------------------------------------+--------+-----------+
| Name        | Kind                                              | func   | shift     |
+=============+===================================================+========+===========+
| ``clk``     | Core clock                                        | 689 ps | 5.0 ns    |
+-------------+---------------------------------------------------+--------+-----------+
| ``hclk``    | Fabric clock, asynchronous to ``clk``             | 2.5 ns | 5.0 ns    |
+-------------+---------------------------------------------------+--------+-----------+
| ``rst_n``   | Core reset, active low, synchronous to ``clk``    |        | held high |
+-------------+---------------------------------------------------+--------+-----------+
| ``hresetn`` | Fabric reset, active low, synchronous to ``hclk`` |        | held high |
+-------------+---------------------------------------------------+--------+-----------+
| ``scan_en`` | Scan enable                                       | 0      | 1         |
+-------------+---------------------------------------------------+--------+-----------+

Setup uncertainty is 21 ps on ``clk`` and 75 ps on ``hclk``, and hold uncertainty is 8 ps on both. Setup is timed at
SS, 0.63 V and 100 C, and hold at FF, with 5% OCV on cells and nets. All ports are registered at the boundary. The
port budgets, counted from the mean clock arrival, are the specification's: AXI4 310 ps, stream 240 ps, doorbell 380
ps and AHB-Lite 1.25 ns in func, and half the period of the port's clock for the resets, the scan ports and every port
in shift.

7.2 Clock crossings
-------------------

The only crossings are the configuration handshake and the core reset status. The handshake is four-phase. The fabric
half raises a request level with write, word address and write data held stable, and the core half synchronises the
level with ``txg_sync``, performs the access and raises an acknowledge level with its response held stable. The
acknowledge is synchronised back the same way. The core reset status crosses through ``txg_sync`` into the fabric
domain. Synchroniser stages are reset with their domain to the idle level. Each crossing path is bounded to one core
period (689 ps) and has no hold check.

7.3 Resets
----------

Every flop has a synchronous reset or none, and a flop without a reset does not control a handshake or a valid bit.
The logic of each domain is reset from a registered copy of its reset input (``core_reset``, ``fabric_reset``). The
handshake outputs of the core ports are held low by port-enable registers, one copy beside each core interface
(``doorbell_ports_on``, ``read_ports_on``, ``write_ports_on`` and ``stream_ports_on``). They fall at the first edge
that samples ``rst_n`` low, so the ports stop one cycle before the logic is reset. The AHB slave holds HREADYOUT
high and ignores transfers while its logic is in reset. A reset forces every clock gate of its domain open, so gated
flops are reset too. The timing at the ports is given in *txg Interface*, section 10.

A core reset alone has the following effects.

* Every core flop with a reset returns to its reset value. All queues are stopped with their published, fetch and used
  positions at offset 0 and wrap 1, windows are empty, tags and slots are free and open batches are discarded.
* The configuration registers return to their reset values.
* Macro contents are kept but not used, because every valid bit lives in flops. The chip enables at the payload
  buffer's macro pins are cleared by the core reset, so no access follows it.
* A packet in flight on the stream is cut without tlast, and reads and writes in flight are abandoned. The AXI4 and
  AXI4-Stream peers share the core reset, so no response to them arrives after it.
* The fabric side sees STATUS.CORE_RESET = 1 within three fabric clocks and answers accesses to core registers with
  ERROR. An access in flight through the crossing ends with ERROR.

A fabric reset alone has the following effects. The AHB master shares it.

* The AHB slave and the fabric half of the crossing return to idle, with HREADYOUT high.
* Core registers, queues and traffic are not affected.
* A core register access in flight completes in the core (a write takes effect), and its response is dropped. A core
  register write whose address phase is sampled at the edge before edge 0 (edges as numbered in section 7.4) has its
  data phase at edge 0 and has no effect.

7.4 Minimum reset lengths
-------------------------

A reset's length L is the number of consecutive rising edges of its clock that sample it low. The edges of that clock
are numbered from the first of them, edge 0. The domain's logic samples the registered reset at edges 1 to L, runs
from edge L + 1. The core ports can complete a handshake from edge L + 2, and the AHB port takes an address phase from
edge L + 1. Every flop with a reset is cleared at edge 1 and every clock gate is open then, so the domain itself needs
two edges. The other terms come from the crossing.

A core reset must last until the fabric has seen it and has ended any access in flight, so that the core half of the
crossing finds the request low when it leaves reset. The terms are derived below, counted from edge 0.

+-------------------------------------------------------------------------------------------+--------------------------+
| Term                                                                                      | Time                     |
+===========================================================================================+==========================+
| The core reset status reaches a clean sampling edge of ``hclk``, after a possibly         | 1 fabric clock + 0.1 ns  |
| metastable first sample                                                                   |                          |
+-------------------------------------------------------------------------------------------+--------------------------+
| Second synchroniser stage, STATUS.CORE_RESET = 1                                          | 1 fabric clock           |
+-------------------------------------------------------------------------------------------+--------------------------+
| The AHB slave ends the access with ERROR and lowers the request                           | 1 fabric clock           |
+-------------------------------------------------------------------------------------------+--------------------------+
| Clock to output, wire and setup at the core synchroniser                                  | 0.1 ns                   |
+-------------------------------------------------------------------------------------------+--------------------------+
| Total                                                                                     | 7.7 ns                   |
+-------------------------------------------------------------------------------------------+--------------------------+

The core half's synchroniser first samples the request at edge L + 1, which lies L + 1 core clocks after edge 0
because of the registered reset cycle. So L + 1 core clocks must reach 7.7 ns, which gives L = 11. The core reset must
be held low for at least 11 core clocks (7.58 ns). Ten would bring the core half out of reset at 7.58 ns, before the
request is known to be low.

A fabric reset must last until the core half has finished an access that it had started and has lowered its
acknowledge, so that the fabric half does not take that acknowledge for a new request. The terms are derived below,
counted from edge 1, where the request falls.

+------------------------------------------------------------------------------+--------------------------+
| Term                                                                         | Time                     |
+==============================================================================+==========================+
| The request's fall reaches a clean sampling edge of ``clk``                  | 1 core clock + 0.1 ns    |
+------------------------------------------------------------------------------+--------------------------+
| Second synchroniser stage                                                    | 1 core clock             |
+------------------------------------------------------------------------------+--------------------------+
| The configuration registers finish an access already started (planned limit) | 4 core clocks            |
+------------------------------------------------------------------------------+--------------------------+
| The core half lowers the acknowledge                                         | 1 core clock             |
+------------------------------------------------------------------------------+--------------------------+
| Clock to output, wire and setup at the fabric synchroniser                   | 0.1 ns                   |
+------------------------------------------------------------------------------+--------------------------+
| Total                                                                        | 5.0 ns                   |
+------------------------------------------------------------------------------+--------------------------+

The fabric half's acknowledge synchroniser first samples at edge L + 1, which lies L fabric clocks after edge 1. So L
fabric clocks must exceed 5.0 ns with margin, which gives L = 3. The specification holds each reset to at least four
clocks of its domain, so the fabric reset must be held low for at least 4 fabric clocks (10 ns). The core figure of 11
already exceeds that floor. A reset of both domains together needs each length in its domain.

8. Scan
=======

Full scan replaces every flop after synthesis. There are 16 chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14
hold the core domain and chain 15 the fabric domain, so no chain crosses a clock. The scan ports stand in the RTL with
``scan_out`` tied low and are stitched by the flow after the first global placement, then again in the order of the
clock tree once it is built (section 9.3). In shift, ``scan_en`` is 1, both
clocks run at 200 MHz, both resets are held high, and the clock gates are held open through their test enable.

9. Clock gating
===============

Ten clock gates sit at the root of the tree, one per unit, in a fence beside the clock pin. A root gate is open in
every cycle after which a flop of its unit must change, and is forced open by the core reset and by ``scan_en``. The
root gates are listed below.

+---------------------+--------------------+---------------------------------------------------------------------------+
| Gate                | Unit               | Open while                                                                |
+=====================+====================+===========================================================================+
| ``u_cg_rd_master``  | Read master        | A read is outstanding, the R register or skid buffer holds a beat, or an  |
|                     |                    | AR request waits                                                          |
+---------------------+--------------------+---------------------------------------------------------------------------+
| ``u_cg_prefetch``   | Prefetcher         | A queue is eligible, a read is in flight or in back-off, or a response is |
|                     |                    | in the pipeline                                                           |
+---------------------+--------------------+---------------------------------------------------------------------------+
| ``u_cg_window``     | Window store       | A write, pop or stop is pending                                           |
+---------------------+--------------------+---------------------------------------------------------------------------+
| ``u_cg_frag_sched`` | Fragment scheduler | A packet is open, a window entry waits, a tag is held or a completion is  |
|                     |                    | offered                                                                   |
+---------------------+--------------------+---------------------------------------------------------------------------+
| ``u_cg_pbuf``       | Payload buffer     | A write or read is pending                                                |
+---------------------+--------------------+---------------------------------------------------------------------------+
| ``u_cg_aligner``    | Aligner            | The pipeline holds work or the output FIFO is not empty                   |
+---------------------+--------------------+---------------------------------------------------------------------------+
| ``u_cg_used``       | Used writer        | A batch is open, a write is outstanding or a completion is offered        |
+---------------------+--------------------+---------------------------------------------------------------------------+
| ``u_cg_ctx_file``   | Context file       | A port writes or a queue stops                                            |
+---------------------+--------------------+---------------------------------------------------------------------------+
| ``u_cg_cfg_regs``   | Configuration      | A request comes from the crossing, a queue drains, a port A write waits   |
|                     | registers          | or an error is reported                                                   |
+---------------------+--------------------+---------------------------------------------------------------------------+
| ``u_cg_doorbell``   | Doorbell store     | A registered doorbell waits, a take occurs or a queue stops               |
+---------------------+--------------------+---------------------------------------------------------------------------+

The context file also has one gate per row under its root gate, open for a write or a stop of that row and in reset,
so a write clocks one row of 246 flops rather than the whole file.

With queues enabled and no doorbells, only the reset and port-enable registers, the doorbell input register, the root
gates and the core half of the crossing are clocked in the core domain, about a hundred flops (estimate). The fabric
domain is not gated, and holds only the idle AHB slave and the fabric half of the crossing.

9.1 Inner gates
---------------

Below the root gates, synthesis infers clock gates (``ICGx1_ASAP7_75t_R``) on the enables of register groups of 8 to
16 bits. A smaller group keeps its multiplexers, and a larger one takes several gates. Synthesis leaves their test
enable tied low, and the layout flow connects it to ``scan_en``, so every gate is open while the chains shift. In
functional mode ``scan_en`` is 0 and each inferred gate follows the enable that it replaces. The equivalence check takes
each inferred gate as that enable.

The widths are set from layout R19, on which synthesis chose them by drive alone (*R19, clock tree, hold and repair
buffers measured*, section 1). There 4,313 of the 4,345 inner gates held 4 to 7 flops, most of them six, so a 512-bit
register took 86 gates on one enable, and the tree builder put a BUFx12f behind every gate. Each gate is a sink of its
root gate's tree, which toggles in every clock while the root gate is open. The clock pin of an ICGx1 loads that tree
with 2.19 fF, as much as 4.6 flop clock pins (0.48 fF at SDFHx1), and the buffer behind it adds about 1 fF whenever
the gate is open. A group of n flops with its gate open a fraction d of the time thus costs 2.19 + d (1 + 0.48 n) fF of
switched clock load against 0.48 n fF ungated, so a gate pays below d = 0.5 only from about 11 flops and below d = 0.25
from about 7. Groups under 8 bits therefore keep their multiplexers. Groups of up to 16 bits share one enable, so no
flop is clocked more often than before. Synthesis takes it that no tree stands behind a gate of up to 16 bits, while
the tree builder puts one buffer there, so the gates' enables are timed in the layout.

9.2 Tree
--------

The clock pin stands in the middle of the north edge. The tree builder balances every sink of ``clk`` against the
latest, within 30 ps, which keeps the registers on port paths inside the clocks check's band of 5% of the period
around the mean arrival. The insertion delay therefore follows the farthest register. The registers of the fragment
scheduler, the payload buffer and the aligner spread across most of the core, up to about 320 um from the pin, so
nothing in the arrangement below shortens that path. On layout R24 the registers are clocked 345.5 ps after the pin
at SS, against 357.7 ps on R19 (*R20 to R24, clock tree recovery*, section 5).

The root gates stay in their fence under the pin. Placed among their units' registers, the gates of these units stand
as far from their farthest registers as the pin does, and the trunk to the gates adds its length in front. A trial on
the netlist of R20 took 430 to 451 ps to the registers at the tree stage that way, against 354 to 377 ps with the
fence. The fence also keeps short the part of the tree that runs in the idle window.

The tree is built with LVT buffers from BUFx4f to BUFx12f. The builder sizes the first buffer of each clock net by its
load. A fixed BUFx12f there put a cell three times larger than needed behind every inner gate, and it also served the
roots at the clock ports, which now take a smaller cell and one more level on ``hclk``.

9.3 Scan order
--------------

The chains are first stitched after global placement, in clusters of flops behind one clock net, and stitched again
behind the tree. Each clock's flops are then taken in the order of a walk down the tree, siblings from west to east,
and split into equal chains, so that a shift path mostly joins two flops of one leaf, and otherwise two leaves whose
branches part late. The ends of a chain then lie wherever the walk splits, up to about 400 um from their scan ports,
which the shift mode's budget of half a period covers after repair. On R19 the chains kept their placement order,
and 3,314 hold buffers sat on shift paths.

9.4 Macro clocks
----------------

The tree builder puts the macros on a tree of their own, clocked well before the flops, so their clock pins are taken
off before the tree and hung on the register tree after it. The macros hold their inputs 50 ps past the clock at every
corner, so each macro's clock point is chosen by slack. The candidates are the six leaves nearest its clock pin and
then the nets that drive those leaves' buffers and the nets above these. A macro on a leaf takes it alone, and the
leaf's driver is sized for the pin's 25 fF. A macro on a net above gets a BUFx12f of its own there, at about a leaf's
depth but with a lighter load than the leaf's driver on the nearer net, and one level earlier on the farther. The first
candidate whose hold slack at the macro's inputs reaches the repair margin is taken, else the one with the most,
provided that setup at the macro's pins stays above the repair margin or at what the nearest leaf gives. Slack is
judged with the new buffer at the clock pin, before it is legalized. On R19, with leaves alone, 641 hold buffers sat
at macro inputs.

9.5 Clock leaves after routing
------------------------------

Sign-off bounds the slew at every clock pin to 60 ps at the typical corner. The tree builder sizes a leaf's buffer by
its load, but a leaf whose clock pins lie far apart, or that feeds a macro's clock pin beside clock gates, can reach its
far pin with a slow edge once routed, and the flow's design repair leaves clock nets alone. A repair stage between
detailed routing and finish therefore reads each clock net's clock pins (of registers, clock gates and macros) in the
flow's extraction, and splits a net with a pin over 60 ps at the slow corner: its pins fall into two groups by place,
and the group farther from the driver moves onto a new BUFx12f at its centre, so that the long wire ends at that
buffer's input. The slow corner reads such pins 13 to 34% slower than the typical one, so the typical corner stays at
about 53 ps or less. On R27 it split four leaves: three gave a macro's clock pin a buffer of its own, which had slowed
a clock gate on the same leaf, and one moved two far registers. The moved pins are clocked up to 10 ps later, and the
finish stage's hold repair at the macros' inputs followed (*R27, clock leaf repair*).

10. Floorplan
=============

10.1 Outline
------------

The outline was fixed at RTL freeze from the scan-inserted netlist at QUEUES = 8 with the inferred clock gates, sized
for 62% utilisation of cells and macros over a core 1.2 times as wide as it is tall. The flow places every later
netlist in this outline and does not derive it again, so a netlist change moves the starting utilisation and not the
die. The figures at the freeze are listed below.

+---------------------------------------------------------+-------------------------+
| Item                                                    | Value                   |
+=========================================================+=========================+
| Standard cells, scan-inserted netlist at the freeze     | 17,875 um2              |
+---------------------------------------------------------+-------------------------+
| Macros, 20 x 16.72 um x 42.0 um                         | 14,045 um2              |
+---------------------------------------------------------+-------------------------+
| Cells and macros                                        | 31,920 um2              |
+---------------------------------------------------------+-------------------------+
| Core, 1.2:1, 767 rows of 0.27 um and 4,602 sites        | 248.508 um x 207.090 um |
+---------------------------------------------------------+-------------------------+
| Starting utilisation at the freeze                      | 62.02%                  |
+---------------------------------------------------------+-------------------------+
| Margin from core to die on every side                   | 2.16 um                 |
+---------------------------------------------------------+-------------------------+
| Die                                                     | 252.828 um x 211.410 um |
+---------------------------------------------------------+-------------------------+
| Die area                                                | 53,450 um2              |
+---------------------------------------------------------+-------------------------+

The outline check fails on a die or core that differs from these figures by more than a database unit, and reports the
starting utilisation against 62% and the aspect against 1.2:1.

10.2 Regions
------------

The data flow sets the regions. Payload data enters on the west, crosses the die once as write data, which may take
two register stages, and leaves on the east after the read pipeline, which may take none. The regions are listed
below.

+-----------------+------------------------+---------------------------------------------------------------------------+
| Region          | Place                  | Contents                                                                  |
+=================+========================+===========================================================================+
| AXI band        | West edge, full height | AXI registers, read master, R skid buffer, AXI side of the used writer    |
+-----------------+------------------------+---------------------------------------------------------------------------+
| Context and     | North-west             | Context file, doorbell intake under the doorbell pins, AHB slave and      |
| control         |                        | crossing under the AHB pins                                               |
+-----------------+------------------------+---------------------------------------------------------------------------+
| Descriptor      | South-west             | Prefetcher, window store, fragment scheduler                              |
| region          |                        |                                                                           |
+-----------------+------------------------+---------------------------------------------------------------------------+
| Payload cluster | East half, centred     | Sixteen payload macros, column select and macro registers in the channels |
|                 | vertically             |                                                                           |
+-----------------+------------------------+---------------------------------------------------------------------------+
| Stream band     | East edge              | Rotate and merge, output FIFO, stream registers                           |
+-----------------+------------------------+---------------------------------------------------------------------------+

The payload cluster is four stacks of four macros in two face-to-face pairs, with the pins of each pair facing a channel
of 18 um. A stack is 169.4 um tall, and the cluster is 102.9 um wide, which leaves about 17 to 27 um of the east half
and 19 um above and below the cluster for the stream band (estimate). The low and high halves of columns 0 to 3 face
each other across the west channel, and those of columns 4 to 7 across the east one, each low half west of its channel.
The two channels stand 51.4 um apart, so each bit of the column select takes four of its eight inputs from the channel
in which its select cell does not stand. On layout R27 the longest routed wire on a macro output net is 53.4 to 266.2 um
by column, and the farthest load of a macro output pin lies up to 56.7 um across the channels and 115.3 um along them
(``make port-paths``; *R27, payload cluster wires*). The access paths keep 193.7 to 250.0 ps of setup slack at SS
(section 4).

The window store is two face-to-face stacks of two macros, 84 um tall and about 50 um wide, in the south-west. Macros
are placed by script, found by query on the master name, oriented so that their pins face a channel and placed flush
back to back. Routes may cross the macros on M5 to M7.

10.3 Pins and layers
--------------------

The pins stand on the sides listed below. The counts are taken from the ports of ``txg``.

+-------+------------------------------------------------------------------+-------------+--------+
| Side  | Interfaces                                                       | Signal pins | Layers |
+=======+==================================================================+=============+========+
| West  | ``m_axi_rd_*``, ``m_axi_wr_*``                                   | 821         | M4, M6 |
+-------+------------------------------------------------------------------+-------------+--------+
| East  | ``m_axis_*``                                                     | 682         | M4, M6 |
+-------+------------------------------------------------------------------+-------------+--------+
| North | ``db_*``, ``s_ahb_*``, ``clk``, ``rst_n``, ``hclk``, ``hresetn`` | 123         | M5, M7 |
+-------+------------------------------------------------------------------+-------------+--------+
| South | ``scan_en``, ``scan_in``, ``scan_out``                           | 33          | M5, M7 |
+-------+------------------------------------------------------------------+-------------+--------+

The west side, the densest, needs about 0.50 um per pin on each of its two layers over 207 um, which is about ten M4
tracks. Signals route on M1 to M7, and M8 and M9 carry the power grid of section 11.

11. Power
=========

11.1 Grid
---------

The core grid is made of the shapes listed below.

+-------+--------+-----------------------------------------------------------------------------------------------------+
| Shape | Layer  | Placement and connection                                                                            |
+=======+========+=====================================================================================================+
| Rails | M1, M2 | Along every row                                                                                     |
+-------+--------+-----------------------------------------------------------------------------------------------------+
| Strap | M9     | 0.6 um wide at a 4.32 um pitch over the whole core, with via stacks down to the rails and to the    |
|       |        | macros' M4 supply pins                                                                              |
+-------+--------+-----------------------------------------------------------------------------------------------------+
| Ring  | M8, M9 | In the 2.16 um margin, with its horizontal sides on M8 and its vertical sides on M9, joining the    |
|       |        | ends of every M9 strap                                                                              |
+-------+--------+-----------------------------------------------------------------------------------------------------+

M8 carries no straps along the rows. A strap there blocks the via stacks of the rails within about 0.4 um of it and
leaves those rows unfed, which the grid generator reports as unconnected rail channels. A via stack takes the width
of its strap on every layer, and M7 allows no shape wider than 0.64 um across its routing direction, so the M9 straps
are 0.6 um wide. The ring's sides are 0.48 um wide, because sides of 0.5 um or more need 0.5 um between them.

11.2 Budgets
------------

The static IR drop must stay within the specification's 2% on each rail, which is 12.6 mV of the 0.63 V supply at the
slow corner on VDD and on VSS. The grid is analysed with 2 mW for each macro, all 20 counted as active, which is 40 mW
or about 63 mA from the macros alone. The sixteen payload macros draw 32 mW within the cluster, and the strap pitch,
which is the same over the whole core, is chosen for that current. The block is one level, so the 2% is not divided
inside it.

Idle standard-cell power must stay within the specification's 15% of the sustained-load figure at SS, 0.63 V and 100 C
with leakage. Both figures come from the routed netlist with the activity of the testbench's idle and workload runs.
They rest on abstract SRAM models and are reported as estimates. SLVT cells are held to the specification's 32% of the
cells, and LVT is free. The flow starts from RVT and LVT and adds SLVT only where a path needs it.

11.3 Idle power
---------------

The idle figures below are estimates on layout R24, from the own checks of the ``make signoff`` run on a fresh clone
of commit adcbb37 (*Sign-off runs*, section 7). The routed netlist was simulated with the testbench's runs at seed 1,
and its power was computed with the layout's extracted parasitics at SS (0.63 V, 100 C) and TT (0.7 V, 25 C). The
idle window is that of run ``idle``, with every queue enabled and no doorbell, from 484.7 ns to 1,862.7 ns (2,000 core
clocks). The workload window is the steady part of run ``workload``, large packets on all eight queues from a fifth
to four fifths of its packets, from 3,206.9 ns to 7,679.9 ns (about 6,500 core clocks). The macros are abstract SRAM
models with a typical view only, so their power (2.58 mW idle and 67.89 mW in the workload) is left out of every
figure. A net that is high when recording starts may count one toggle too many.

Idle standard-cell power is 4.52% of the workload's at SS and 1.59% at TT, within the 15% of section 11.2. On R19,
before the clock structure of section 9 changed, the same check gave 5.11% and 1.63%, with 52.755 mW and 63.578 mW in
the workload at SS and TT and 22.955 mW and 28.507 mW of it in the clock tree. The power of each R24 window is split
below by clock group. The clock tree holds the 5,239 buffers and gates whose outputs are all clocks. Free-running flops
are the 207 flops with no clock gate between them and their clock port. Gated flops are the other 31,261. Leakage is
summed over all groups, and each share is of the window's standard-cell power.

+------------------------------------+----------------+----------------+----------------+----------------+
| Group, mW (share)                  | SS idle        | SS workload    | TT idle        | TT workload    |
+====================================+================+================+================+================+
| Standard cells                     | 1.986          | 43.976         | 0.846          | 53.357         |
+------------------------------------+----------------+----------------+----------------+----------------+
| Clock tree, buffers and gates      | 0.474 (23.9%)  | 14.139 (32.2%) | 0.415 (49.1%)  | 17.729 (33.2%) |
+------------------------------------+----------------+----------------+----------------+----------------+
| Free-running flops (207)           | 0.202 (10.2%)  | 0.202 (0.5%)   | 0.254 (30.1%)  | 0.254 (0.5%)   |
+------------------------------------+----------------+----------------+----------------+----------------+
| Gated flops (31,261)               | 0.164 (8.3%)   | 14.868 (33.8%) | 0.013 (1.5%)   | 18.565 (34.8%) |
+------------------------------------+----------------+----------------+----------------+----------------+
| Other cells                        | 1.145 (57.7%)  | 14.772 (33.6%) | 0.164 (19.4%)  | 16.812 (31.5%) |
+------------------------------------+----------------+----------------+----------------+----------------+
| Leakage of all groups              | 1.463 (73.7%)  | 1.191 (2.7%)   | 0.191 (22.6%)  | 0.158 (0.3%)   |
+------------------------------------+----------------+----------------+----------------+----------------+
| Idle over workload                 | 4.52%                           | 1.59%                           |
+------------------------------------+---------------------------------+---------------------------------+

All ten root gates stay closed through the idle window, so no gated flop is clocked and the gated flops only leak; in
the workload window 26,610 of them are clocked at least once. The idle power is leakage for the most part at SS. Its
dynamic part, 0.52 mW at SS and 0.66 mW at TT, comes from the trunk of ``clk`` up to the root gates, the branches of
both clocks to the free-running flops, and those flops. Leakage depends on the states that a window leaves on the nets,
so at SS the idle window leaks more than the workload's.

The 207 free-running flops are clocked in every cycle, 119 in the core domain and 88 in the fabric domain (counted on
R13). Each of them must see an event that arrives while the units' gates are closed, as listed below:

* the registered core reset and the four port enables (5), which sample ``rst_n``
* the doorbell input register in ``u_doorbell`` (33), whose valid opens ``u_cg_doorbell``. Its data is loaded in every
  cycle, so that the late ``db_valid`` does not steer it
* ``window_wake`` (1), which opens ``u_cg_frag_sched`` when a window can be opened, since the scheduler's own registers
  stop with its clock
* the core half of ``u_cfg_cdc`` (80), which takes a request from the fabric at any time: the request synchroniser,
  the handshake state, the held request word (42) and the response (33)
* the whole fabric domain (88), which is not gated (section 9): ``u_ahb`` (80), the fabric half of ``u_cfg_cdc`` (6)
  and the fabric reset and port enable (2)

The held request and the response of the crossing are loaded only on a transfer, but synthesis inferred its clock gates
only below the root gates, so they stay clocked. Section 9 estimates about a hundred clocked flops in the core domain,
and R13 has 119. R18, R19 and R24 have the same 207 free-running flops in all; their split by domain was not
counted again.

12. Throughput budgets
======================

12.1 Buffer port per fragment
-----------------------------

The throughput follows from three resources, counted per fragment: the single port of the payload buffer, the
read-out that cuts its reads (section 6.1), and the R channel (section 12.2). A fragment of n bytes at host offset h
arrives in b = ceil(((h mod 64) + n) / 64) beats and takes ceil(b / 2) writes, since two consecutive beats of one tag
are written together: floor(b / 2) pairs and, for odd b, one single beat. Reads are one per output beat, one for the
header, and one more for each fragment boundary that falls inside an output beat or the header. A read and a write
share a port cycle when their columns differ (section 3.1), but a pair is granted the port in the clock it can first
be written, and a granted write takes its cycle alone. Only single beats share, so a packet of W writes, S of them
single beats, and R reads takes between W + R - S port cycles, with every single beside a read, and W + R, with none.
Where it falls between them follows from the places of the slots in the ring, which decide how often a single's
columns miss those of the read beside it, and is measured rather than derived. The read-out takes R + 2 clocks a
packet.

The cases that set the budget are listed below, at the worst offset 63 unless noted, with the host returning the beats
of one burst back to back. The two-fragment small packet, a 12-byte header descriptor and 64 bytes of data, is the
layout of a driver that cannot push the header into the data buffer. The bound is the largest of the R channel's
clocks (section 12.2), the port cycles and the read-out clocks, and beats a clock count 16 beats of 64 bytes a packet.

+----------------------------+---------+-------+---------+-------+----------+----------+--------------------+--------+
| Case                       | R beats | Pairs | Singles | Reads | Port     | Read-out | Bound              | Target |
|                            |         |       |         |       | cycles   | clocks   |                    |        |
+============================+=========+=======+=========+=======+==========+==========+====================+========+
| 1,024-byte packet in one   | 18      | 9     | 0       | 17    | 26       | 19       | 0.62 beats a clock | 0.40   |
| buffer with its header     |         |       |         |       |          |          |                    |        |
+----------------------------+---------+-------+---------+-------+----------+----------+--------------------+--------+
| Linux layout 12, 66, 479,  | 23      | 10    | 3       | 19    | 29 to 32 | 21       | 0.50 to 0.55 beats | 0.40   |
| 479 bytes                  |         |       |         |       |          |          | a clock            |        |
+----------------------------+---------+-------+---------+-------+----------+----------+--------------------+--------+
| 64-byte packet (76 bytes)  | 3       | 1     | 1       | 2     | 3 to 4   | 4        | 4 clocks a packet  | 6      |
| in one buffer              |         |       |         |       |          |          |                    |        |
+----------------------------+---------+-------+---------+-------+----------+----------+--------------------+--------+
| 64-byte packet as 12 and   | 4       | 2     | 0       | 2     | 4        | 4        | 4.5 clocks a       | 6      |
| 64 bytes                   |         |       |         |       |          |          | packet (R channel) |        |
+----------------------------+---------+-------+---------+-------+----------+----------+--------------------+--------+
| 64-byte packet as 12, 32   | 5       | 2     | 1       | 3     | 5 to 6   | 5        | 5.75 to 6 clocks a | 6      |
| and 32 bytes, two          |         |       |         |       |          |          | packet (R channel, |        |
| fragments across a 64-byte |         |       |         |       |          |          | then the port)     |        |
| boundary                   |         |       |         |       |          |          |                    |        |
+----------------------------+---------+-------+---------+-------+----------+----------+--------------------+--------+
| 64-byte packet as 12, 32   | 6       | 3     | 0       | 3     | 6        | 5        | 6.75 clocks a      | 6      |
| and 32 bytes, all three    |         |       |         |       |          |          | packet (R channel) |        |
| across a 64-byte boundary  |         |       |         |       |          |          |                    |        |
+----------------------------+---------+-------+---------+-------+----------+----------+--------------------+--------+

At the offsets that the bench judges, where at most two of the three fragments cross a 64-byte boundary, the packet
brings two pairs and one single. The R channel binds at 5.75 clocks a packet as long as the port takes no more than
5.75 cycles, that is as long as the single shares its cycle with a read in at least a quarter of the packets. The
read-out follows at 5 clocks, and the port lies between 5 and 6 cycles. With all three fragments across, the R channel
alone takes 6.75 clocks and the target is missed at any port figure (section 12.2). Beats of other IDs between the
beats of a burst split the pairs, and each split costs one more write, which may then share. The Linux layout with no
pairs at all would take 42 port cycles with no sharing (0.38 beats a clock), below the target.

Before the port shared its cycles, every packet took W + R port cycles, and the read-out spent an idle clock before
each piece. On the RTL of run R18 the three-fragment packet at the bench's offsets took 7.03 clocks, with the port at
6.04 cycles a packet (``make port-counters``), and each of the two changes alone left it above 6.

On the RTL of commit c2cd44e, in the simulator at 8 queues and the default seed, run ``small`` measures the
three-fragment packet at 5.723 clocks at the bench's offsets and at 5.890 clocks with exactly two fragments across
(5.840 to 5.881 over seeds 1 to 4, and 5.867 to 5.877 at 64 queues), against 6. Run ``three_across`` measures 6.771
clocks with all three across (6.769 to 6.773 over seeds 1 to 4, and 6.753 to 6.760 at 64 queues), against the R
channel's floor of 6.75 and the target of 6. This miss is listed in the sign-off's open items under
``make check-three-across``. Run ``workload`` measures the Linux layout at 0.523 to 0.525 beats a clock over its five
seeds and large packets at 0.566 (section 13.2).

With exactly two fragments across, the R channel carries 5.84 beats a packet, 0.76 of them descriptor beats, and is busy
on 99% of clocks, so it sets the figure. At the bench's offsets it is 85% busy, and the port takes 5.18 cycles a packet
and is 90% busy, with 420 of 1,456 writes beside a read. The read-out there spends 2 clocks a packet with no piece and
0.26 with a piece whose bytes have not landed. These counts come from the counters of ``make port-counters``, bound into
run ``small`` at the default seed.

On the RTL of commit f9181ec, before the fourth beat hold of section 3.1 and the beat-boundary cut of section 5.2, two
across ran at 6.04 clocks a packet at 8 queues and 6.24 at 64, and three across at 6.77 and 6.99. With them, clocks with
``m_axi_rd_rready`` low while ``m_axi_rd_rvalid`` was high fell from 114 to 30 in the two-across window at seed 1 and 8
queues, and from 283 to 47 at 64 queues. At 64 queues the three-across window took 924 descriptor beats for 1,229
packets instead of 1,213.

12.2 Host read channel
----------------------

The R channel carries one beat a clock for descriptor and payload reads together, and a descriptor beat takes one clock
of it, as a payload beat does. The response path takes a beat a clock into its input register and one more beat register
while the window writes two entries a cycle, so both beats of a read enter back to back and are written in four cycles
(section 5.3). A pop wins its bank (section 3.2), so with the scheduler popping every other cycle the path drains about
one descriptor beat every 2.7 clocks (estimate), about three times the average descriptor rate of the busiest case
below, 0.75 beats in 5.75 clocks. A descriptor beat brings up to four descriptors. The beats per packet and the rates
that they allow are given below, at the worst offset 63 unless noted.

+----------------------------------------------+---------+------------+---------+---------------------------+--------+
| Case                                         | Payload | Descriptor | R beats | Rate the R channel allows | Target |
|                                              | beats   | beats      |         |                           |        |
+==============================================+=========+============+=========+===========================+========+
| 1,024-byte packet in one buffer with its     | 18      | 0.25       | 18.25   | 0.88 beats a clock        | 0.40   |
| header                                       |         |            |         |                           |        |
+----------------------------------------------+---------+------------+---------+---------------------------+--------+
| Linux layout 12, 66, 479, 479 bytes          | 23      | 1          | 24      | 0.67 beats a clock        | 0.40   |
+----------------------------------------------+---------+------------+---------+---------------------------+--------+
| 64-byte packet (76 bytes) in one buffer      | 3       | 0.25       | 3.25    | 1 packet per 3.25 clocks  | 6      |
+----------------------------------------------+---------+------------+---------+---------------------------+--------+
| 64-byte packet as 12 and 64 bytes            | 4       | 0.5        | 4.5     | 1 packet per 4.5 clocks   | 6      |
+----------------------------------------------+---------+------------+---------+---------------------------+--------+
| 64-byte packet as 12, 32 and 32 bytes, two   | 5       | 0.75       | 5.75    | 1 packet per 5.75 clocks  | 6      |
| fragments across a 64-byte boundary          |         |            |         |                           |        |
+----------------------------------------------+---------+------------+---------+---------------------------+--------+
| 64-byte packet as 12, 32 and 32 bytes, all   | 6       | 0.75       | 6.75    | 1 packet per 6.75 clocks  | 6      |
| three across a 64-byte boundary              |         |            |         |                           |        |
+----------------------------------------------+---------+------------+---------+---------------------------+--------+

At one packet per 6 clocks the R channel carries at most 6 beats a packet. The three descriptors of a three-fragment
packet take 0.75 of them, which leaves 5.25 payload beats. A fragment of 12 or 32 bytes takes two beats when it
crosses a 64-byte boundary and one otherwise, so one packet per 6 clocks needs at most two of the three fragments to
cross. With all three across, at offset 63 for instance, the packet takes 6 payload beats and the rate falls to one
packet per 6.75 clocks. The two-fragment packet takes at most 4.5 beats at any offset, and the Linux layout at 0.4
beats a clock uses 0.60 of the channel.

The averages leave out one stall. The path holds two beats and drains one every two clocks or more, so when two-beat
reads of several queues return back to back, the third descriptor beat in a row waits, and the payload beats behind it
in the skid buffer wait with it. Pops that take banks lengthen the wait. Each further beat of the run adds about one
clock, so a run of k descriptor beats holds the R channel for up to about 2k - 2 clocks instead of k (estimate). The
reads of two queues back to back then cost up to about 2 clocks, and those of all eight queues up to about 14. The
5.75-clock case has a margin of 0.25 clock a packet, about 0.67 clock per read of eight descriptors, which covers an
occasional pair of reads in a row but not long runs. How often the host returns descriptor reads back to back sets the
cost, and the figures of run ``small`` measure it. At the default seed descriptor beats waited 69 of 2,747 clocks at the
bench's offsets and 5 of 2,827 clocks with exactly two fragments across, where the host answers the oldest ready burst
first (counters of section 12.1).

On the RTL of run R19 a trial let a held window write win its bank over a pop, the pop waiting a clock
(``make trial-window-write-wins``). The three-fragment packet at the bench's offsets then took 5.883, 5.871 and 5.885
clocks at seeds 1 to 3 of run ``small``, against 5.948, 5.840 and 5.858 without it, the same mean of 5.88 clocks, and
descriptor beats waited 78 clocks at seed 1 instead of 64. The stall was about 2% of the R channel there, which was not
the binding limit, and the trial moved the hold bits into the scheduler's pop handshake, so a pop keeps its bank.

12.3 Busy queues
----------------

The specification's throughput targets (0.4 beats a clock for packets of 1,024 bytes and more, and one 64-byte packet
every 6 clocks) are aggregate over busy queues. One queue gets at most ``WINDOW_DEPTH`` descriptors per descriptor
round trip of L + T clocks, because its reads in flight reserve at most its whole window. L is the host read latency
and T the turnaround inside the block, from a descriptor read's last beat to the next read of the queue that the freed
room allows. Run ``latency`` measures T as ``descriptor_turnaround_clocks`` (section 13.2): 88 clocks at the default
seed on the RTL of run R18, where entries wait in the window for the scheduler. About 34 clocks were measured with one
read in flight per queue.

A queue with d descriptors per packet therefore sends at most one packet per d (L + T) / ``WINDOW_DEPTH`` clocks.
Small packets at one per 6 clocks need at least d (L + T) / (6 ``WINDOW_DEPTH``) busy queues, and 1,024-byte packets
at 0.4 beats a clock, which is 40 clocks a packet, need d (L + T) / (40 ``WINDOW_DEPTH``). The figures at the
testbench's longest read latency (L = 319), T = 88 and ``WINDOW_DEPTH`` = 64 are given below.

+--------------------------------------------+---+--------------------------+--------------------+----------+
| Traffic                                    | d | One queue                | Busy queues needed | Runs use |
+============================================+===+==========================+====================+==========+
| 64-byte packets, one descriptor            | 1 | 1 packet per 6.4 clocks  | 1.06               | 8        |
+--------------------------------------------+---+--------------------------+--------------------+----------+
| 64-byte packets, 12 + 64 bytes             | 2 | 1 packet per 12.7 clocks | 2.12               | 8        |
+--------------------------------------------+---+--------------------------+--------------------+----------+
| 64-byte packets, 12 + 32 + 32 bytes        | 3 | 1 packet per 19.1 clocks | 3.18               | 8        |
+--------------------------------------------+---+--------------------------+--------------------+----------+
| 1,024-byte packets, up to four descriptors | 4 | 1 packet per 25.4 clocks | 0.64               | 8        |
+--------------------------------------------+---+--------------------------+--------------------+----------+

Every case has more busy queues than it needs at QUEUES = 8, so all of them are judged at 8 queues, the three-fragment
packets included. The three-fragment packets still need no more than 8 busy queues while T stays below about 700 clocks.
The issue path takes one read at a time for all queues. At about five clocks a read (estimate) and eight descriptors a
read, it supplies about 1.6 descriptors a clock, three times the 0.5 a clock of three-descriptor packets at one per 6
clocks. At QUEUES = 64, where ``WINDOW_DEPTH`` is 8 and a queue has one read in flight, a queue sends at most one
64-byte packet per 44 clocks. A window of eight entries holds two whole three-descriptor packets, and the scheduler
opens only a queue that holds a whole packet, so a queue brings about two such packets a round trip rather than 8/3, and
the three-fragment packets need about 30 busy queues. In copies of run ``small`` at QUEUES = 64 with more queues busy
(default seed), they took 6.14 clocks a packet with 28 busy queues and 5.83 with 32, and one packet every 5.71 clocks
with all 64.

These figures hold for direct descriptors only. A packet behind an INDIRECT ring entry costs the round trip of its ring
read, the return of the queue's later reads, which are discarded (section 5.5), and the round trip of its table read.
That is at least about 550 clocks at the shortest latency (L = 256), so each queue sends at most one such packet per
about 550 clocks and 8 queues one per about 68 clocks, short of both the 40 clocks a packet of 1,024-byte packets at 0.4
beats a clock and the 6 clocks of small packets. The discarded reads also take R beats, since up to 15 of the 16 ring
beats that a queue's reads bring for an indirect packet are dropped. The throughput targets are therefore met only with
direct descriptors, the layouts of section 12.1, and this is a limit of the design. A Linux driver that negotiates
indirect descriptors uses a table for every buffer of more than one segment, and so runs at this rate.

Run ``indirect`` (``make check-indirect``, in CI) measures it with the Linux layout behind one INDIRECT entry on each of
8 queues, at read latencies of 256 to 319 clocks and with each table read in one piece. On the RTL of commit c2cd44e,
in the simulator at the default seed, a queue sends such a packet every 632.75 clocks and the 8 queues one every 78.646
clocks, 0.20 beats a clock against the target of 0.4. Over seeds 1 to 3 the figures are 635.9 to 657.0 clocks a queue
and 78.979 to 80.906 clocks a packet. The run fails above the stated cost scaled to the longest latency with a margin of
10% (753.9 clocks a queue, 94.2 clocks a packet on 8 queues), and below two round trips at the shortest latency. The
miss of the target is listed in the sign-off's open items under the key of ``make check-indirect``. A table
that crosses a 4 KB boundary is read in two pieces and costs another round trip (about 930 clocks a queue), which the
run does not cover.

12.4 Tags and buffer space
--------------------------

A payload tag is held for a host round trip of 256 to 319 clocks plus a few clocks inside the block. The scheduler
allocates tags and slots only as it issues each piece, so the window holds neither. The tag count and buffer space
needed at L = 319 are derived below.

+---------------------------------------------------+-----------+------------------------------------+-----------------+
| Traffic                                           | Tags held | Buffer held                        | Provided        |
+===================================================+===========+====================================+=================+
| 64-byte packets, one fragment, one per 6 clocks   | 53        | 6 slots a packet, 16 bytes a clock | 192 tags, 32 KB |
+---------------------------------------------------+-----------+------------------------------------+-----------------+
| 64-byte packets, 12 + 64 bytes, one per 6 clocks  | 106       | 7 slots a packet, 19 bytes a clock | 192 tags, 32 KB |
+---------------------------------------------------+-----------+------------------------------------+-----------------+
| 64-byte packets, 12 + 32 + 32 bytes, one per 6    | 160       | 8 slots a packet, 21 bytes a clock | 192 tags, 32 KB |
| clocks                                            |           |                                    |                 |
+---------------------------------------------------+-----------+------------------------------------+-----------------+
| Linux layout at 0.4 beats a clock                 | 32        | 70 slots a packet, 28 bytes a      | 192 tags, 32 KB |
|                                                   |           | clock                              |                 |
+---------------------------------------------------+-----------+------------------------------------+-----------------+

The 192 tags cover 384 clocks of round trip at three fragments per 6 clocks, 65 clocks beyond the longest latency, so
the three-fragment packets set the tag count. The buffer covers about 1,170 clocks of round trip at the Linux layout's
rate, so it is not the limit. With 64 tags the three-fragment case would be held to one packet per 15 clocks.

13. Verification environment
============================

13.1 Host model
---------------

The testbench's host memory answers a read 256 to 319 core clocks after its AR handshake (the first R beat) and a
write 64 clocks after its last W beat (the B response) in the throughput runs, with other latencies in other runs. In
the throughput runs the beats of one burst are returned back to back. In the layouts with fragments across a 64-byte
boundary (the last layout of run ``small`` and run ``three_across``) the host answers the oldest ready burst first, so
that the R channel and not the order of landing sets the figure.

13.2 Runs
---------

The testbench runs are listed below. Each prints ``BENCH PASS`` only when every check passed.

+------------------+---------------------------------------------------------------------------------------------------+
| Run              | Purpose                                                                                           |
+==================+===================================================================================================+
| ``workload``     | Sustained packets of 1,024 bytes and more on 8 busy queues, prints ``large_beats_per_clock``,     |
|                  | then the Linux layout alone at five seeds, prints ``linux_beats_per_clock``, each against 0.4     |
|                  | beats a clock, and gives the activity for power                                                   |
+------------------+---------------------------------------------------------------------------------------------------+
| ``small``        | 64-byte packets in four layouts, each against one packet per 6 clocks. On 8 busy queues: one      |
|                  | fragment, prints ``small_clocks_per_packet``, 12 + 64 bytes, prints                               |
|                  | ``small_two_fragments_clocks_per_packet``, and 12 + 32 + 32 bytes at offsets where at most two    |
|                  | fragments cross a 64-byte boundary, prints ``small_fragments_clocks_per_packet``. Then on every   |
|                  | queue, each with its ring of 256 kept full, 12 + 32 + 32 bytes with exactly two fragments across, |
|                  | prints ``small_fragments_two_across_clocks_per_packet``                                           |
+------------------+---------------------------------------------------------------------------------------------------+
| ``latency``      | An unloaded read, prints ``read_latency_cycles``, one busy queue against the bound of section     |
|                  | 12.3 at d = 1, one packet per (L + T) / ``WINDOW_DEPTH`` clocks, and doorbells at every offset    |
|                  | from -6 to +26 clocks around the start of a back-off, which must keep its 64 clocks               |
+------------------+---------------------------------------------------------------------------------------------------+
| ``chains``       | Direct chains longer than the window, indirect tables as Linux writes them, guest errors, and     |
|                  | packets shorter than 12 bytes (11, 0, 1, 8, 5 + 3, 8 + 0 and 0 + 0 bytes) with two 40-byte        |
|                  | packets behind each under one doorbell, of which none may start and none may get an element, then |
|                  | such a packet on every queue in turn, each queue sending whole packets again after its restart    |
+------------------+---------------------------------------------------------------------------------------------------+
| ``fragments``    | Back-to-back fragments at unaligned offsets with reordered read IDs and toggling ready            |
+------------------+---------------------------------------------------------------------------------------------------+
| ``ring``         | Ring wrap and one doorbell publishing up to a whole ring, with no later doorbell. NEXT on the     |
|                  | ring's last entry with the published offset at the ring end, also in a chain over a whole ring of |
|                  | ``WINDOW_DEPTH`` + 4 entries, after which another queue's packet must leave within 6,000 clocks.  |
|                  | Every ring read of a busy queue must bring the least of the last four terms of section 5.2,       |
|                  | judged from the AR requests alone                                                                 |
+------------------+---------------------------------------------------------------------------------------------------+
| ``drain``        | Disable and re-enable with transfers in flight, and doorbells before enable. No ring read once a  |
|                  | draining queue's open packet is whole in the window                                               |
+------------------+---------------------------------------------------------------------------------------------------+
| ``config``       | Registers rewritten during traffic, and AHB error responses                                       |
+------------------+---------------------------------------------------------------------------------------------------+
| ``stress``       | Back-pressure on every channel and AXI error responses                                            |
+------------------+---------------------------------------------------------------------------------------------------+
| ``resets``       | Each reset alone in mid-traffic and in every cycle of each handshake, and an access just after    |
|                  | each reset                                                                                        |
+------------------+---------------------------------------------------------------------------------------------------+
| ``random_reset`` | Both resets together at their minimum lengths from a random state, and each alone in every cycle  |
|                  | of a crossing transfer                                                                            |
+------------------+---------------------------------------------------------------------------------------------------+
| ``idle``         | Queues enabled and no doorbells, for the idle power ratio                                         |
+------------------+---------------------------------------------------------------------------------------------------+
| ``indirect``     | 8 queues of Linux-layout packets, each behind an INDIRECT ring entry, judged against the cost of  |
|                  | section 12.3. Sign-off's bench takes at most twelve runs, so ``make check-indirect`` runs it      |
+------------------+---------------------------------------------------------------------------------------------------+
| ``three_across`` | 64-byte packets of 12 + 32 + 32 bytes with all three fragments across a 64-byte boundary on every |
|                  | queue, prints ``small_fragments_three_across_clocks_per_packet`` against the R channel's floor of |
|                  | 6.75 clocks (section 12.1). A miss fails the run, and sign-off's bench takes at most twelve runs, |
|                  | so ``make check-three-across`` runs it in the sign-off's own checks and not in CI                 |
+------------------+---------------------------------------------------------------------------------------------------+

The protocol models and the reference model are described in section 14.

The bench judges both bounds of the batch time-out in every batch of every run. The lower bound counts from the clock at
which the batch's first packet has landed in order, and is judged where only the time-out can have ended the batch. The
upper bound counts from the latest clock at which the walker can have passed that packet under the rules of section 6.3,
in clocks in which the write channel does not hold the used writer. The bench counts the landing in order from the
payload beats alone, which leaves out a last descriptor taken after the last payload beat, and it counts five beats
held at the buffer's input where six can wait. Both make its upper bound stricter than that of section 6.3. The bound
held in every run, and a late last descriptor occurs only in run ``chains``. At the default seed the
latest element of the twelve runs of the bench came 77 of these clocks before its bound (run ``stress``), and over seeds
1 to 25 the latest came 48 clocks before it (run ``stress``).

Run ``latency`` prints the turnaround T of section 12.3 as ``descriptor_turnaround_clocks``, the clocks from a
descriptor read's last beat to the AR of the read that takes its freed room. It was about 35 clocks with one read in
flight per queue, and is 79 clocks at the default seed (79 to 103 over seeds 0 to 9) with the full-depth window, where
entries wait in the window for the scheduler and that wait counts in T.

Sign-off's mutants check judged the bench on the RTL of layout R26 (commit c2cd44e) in the CI run of commit 69332e4 (*CI
runs*): it caught 26 of the 30 mutants drawn over all modules and 18 of the 20 in control logic (``make mutants``). Two
of the survivors closed a queue's intake for too short a time after a packet end, and run ``chains`` now catches both
with a packet shorter than 12 bytes on every queue in turn, which gives 28 of 30 with that run. The recorded whole run
of layout R27, whose RTL is that of R26, caught the same 28 of 30 and 18 of 20 (*Sign-off runs*, section 10). Of the
others, proof ``txg_cfg_regs_guest_first`` (``make check-proofs``) catches one and the clock gate check (``make
check-gates``) another. Each of these checks is shown to fail on its fault by ``make check-proofs-fails`` and ``make
check-gates-fails``. The window's hold register and the payload buffer's grant survive with the reasons below. Earlier
draws, on the RTL of commits 0e9d893 and 908a9ab, left the other survivors in the table.

The survivors are listed below with the test that catches each one, or the reason why no test at the ports sees it.

+------------------------------------------------+-------------------------------------------------------------------+
| Mutant                                         | Test or reason                                                    |
+================================================+===================================================================+
| Prefetcher guest error lost in the cycle of a  | Proof ``txg_cfg_regs_guest_first``. At the ports it is a one-cycle|
| register access                                | race, in which an access just before or at the error gives the    |
|                                                | same answer                                                       |
+------------------------------------------------+-------------------------------------------------------------------+
| Read master's clock enable held on             | Clock gate check, which finds the read master's gate open on an   |
|                                                | idle block in every run. It changes power only                    |
+------------------------------------------------+-------------------------------------------------------------------+
| Prefetcher room check of queue 1 stuck at      | The decide stage still refuses a read that does not fit, so only  |
| room                                           | arbitration cycles change                                         |
+------------------------------------------------+-------------------------------------------------------------------+
| Window entry popped from the hold register     | No run pops an entry while its write waits in the hold register   |
| read from the macro instead                    | (none of about 1,350 holds in runs ``workload``, ``chains``,      |
|                                                | ``ring``, ``fragments`` and ``stress``). A chain of 120 entries   |
|                                                | of length 0 at a read latency of 200 clocks did not reach it      |
|                                                | either. Whether the path can be reached is not proved             |
+------------------------------------------------+-------------------------------------------------------------------+
| Payload buffer's grant to the next held write, | The write waits at most one port cycle behind a read, after which |
| whose partner is held beside it, never set     | its own grant is set, and its data and landing are the same. Only |
| after a write (R26)                            | throughput changes: in run ``small`` over seeds 1 to 5 the        |
|                                                | two-across figure was 5.787 to 5.812 clocks a packet with the     |
|                                                | mutant against 5.840 to 5.890                                     |
+------------------------------------------------+-------------------------------------------------------------------+
| Payload buffer's early port grant to a held    | Survived the earlier draw on RTL 0e9d893 and is not drawn on      |
| write with its partner ready never taken       | 908a9ab. The write then waits one more port cycle, and its data   |
|                                                | are the same. Only throughput changes, which was not measured     |
|                                                | with this mutant                                                  |
+------------------------------------------------+-------------------------------------------------------------------+

Run ``ring`` checks that every queue leaves at least the 64-clock back-off between two reads of an unavailable head.
This check catches a back-off that starts in the wrong cycle of the response pipeline. Proof
``txg_intake_error_queue`` checks that a guest error found by the scheduler names the queue of the entry that raised
it. It fails when that register's enable is inverted, because with the scheduler's three-entry queue, the entry taken
a clock earlier can belong to another queue. Proof ``txg_intake_open_enabled`` fails when the enable recheck at
packet open is left out.

13.3 Read latency at the ports
------------------------------

The issue cycle of a buffer read cannot be seen at the ports, so the read latency is defined there. On an idle block,
a packet whose header and payload arrive in one host beat is sent. Let N be the number of clocks from the edge at
which that beat's R handshake completes to the first edge at which ``m_axis_tvalid`` is sampled high. Then

   ``read_latency_cycles`` = N - W

where W is the number of write-side stages: the R register, the skid buffer, the buffer write and the issue decision,
from the R handshake to the edge at which the read of the packet's first stream beat is registered at the macro pins.
W is 7, counted from the R handshake at edge 0 as the table below shows. The result must be at most 5, the
specification's limit for payload read issue to stream output.

+------+------------------+-------------------------------------------------------------------------------------------+
| Edge | Unit             | Stage                                                                                     |
+======+==================+===========================================================================================+
| 1    | Read master      | The beat is in the R register                                                             |
+------+------------------+-------------------------------------------------------------------------------------------+
| 2    | Read master      | The beat leaves the skid buffer and is taken into a hold register of the payload buffer   |
+------+------------------+-------------------------------------------------------------------------------------------+
| 3    | Payload buffer   | The piece is looked up and the beat counted                                               |
+------+------------------+-------------------------------------------------------------------------------------------+
| 4    | Payload buffer   | The write is registered at the macro pins, and the landed pulse is raised                 |
+------+------------------+-------------------------------------------------------------------------------------------+
| 5    | Scheduler        | The macros write, and the scheduler registers the landed pulse                            |
+------+------------------+-------------------------------------------------------------------------------------------+
| 6    | Scheduler        | The read command is registered                                                            |
+------+------------------+-------------------------------------------------------------------------------------------+
| 7    | Payload buffer   | The read is registered at the macro pins: cycle 0 of the payload read pipeline            |
+------+------------------+-------------------------------------------------------------------------------------------+

The first stream beat is then sampled at edge 12, five cycles after the issue.

This measurement is taken on an idle block, where no write shares the read's issue cycle. Reads that share it, and
reads that a granted write held back a clock, are judged by the port checker in bench runs (``make
check-port-cases``), which requires five cycles from issue to output for every read.

14. Protocol models
===================

Two Murphi models checked the ring protocol before the prefetcher and the used writer settled. ``model/ring.m`` holds
the driver, the doorbells and the device as message-passing agents on one packed ring. ``model/prefetch.m`` holds the
prefetcher cycle by cycle, with the doorbell store, the context row of its queue, the issue position and two reads in
flight with their records, and the window with its packet-end bits. Its response pipeline has an input register, a flag
check that takes the wrap counter, position and open chain from the context row and waits until the beat ahead has
written that row, and the write of the window and the row. The partial-window rule of section 5.2 and the scheduler's
rule of section 3.2, which opens a packet only on a packet-end bit or a full window, are modelled as stated. The
scheduler, used writer, host and driver are otherwise reduced to what the prefetcher sees. Each model is compiled into a
C verifier, built with ``-O2 -mcx16`` and run on 4 threads. ``make model`` runs both and fails on any error or on a
cover point that is not reached. ``make model-fault`` builds the mutants of section 14.3 and fails unless each gives its
counterexample.

14.1 Sizes and runs
-------------------

Each model is kept at the smallest size at which requests meet. That size still holds a doorbell that publishes more
than one read can take, a chain and an indirect table longer than the window, a read cut at the ring end, a chain that
continues across the ring end in a later read, and in ``ring.m`` two wraps of the ring. Fields of idle records are left
undefined, so they do not multiply the states. The sizes and the runs are listed below.

+--------------------------+--------------------------------+----------------------------------------------+
| Item                     | ``ring.m``                     | ``prefetch.m``                               |
+==========================+================================+==============================================+
| Ring entries             | 4                              | 4                                            |
+--------------------------+--------------------------------+----------------------------------------------+
| Window entries           | 2                              | 2                                            |
+--------------------------+--------------------------------+----------------------------------------------+
| Descriptors per read     | 2                              | 2, one per beat                              |
+--------------------------+--------------------------------+----------------------------------------------+
| Reads in flight          | 1                              | 2, with the discard after an early end       |
+--------------------------+--------------------------------+----------------------------------------------+
| Chain, indirect table    | up to 3, up to 2 entries       | up to 3, up to 2 entries                     |
+--------------------------+--------------------------------+----------------------------------------------+
| Ring entries written     | 8 (two wraps)                  | 6 (one ring end crossed), one disable        |
+--------------------------+--------------------------------+----------------------------------------------+
| BATCH.COUNT              | 2                              | 2                                            |
+--------------------------+--------------------------------+----------------------------------------------+
| Doorbells in flight      | 2, and one stale doorbell      | 1 per cycle, and one stale doorbell          |
+--------------------------+--------------------------------+----------------------------------------------+
| Used writes in flight    | 2                              | 1                                            |
+--------------------------+--------------------------------+----------------------------------------------+
| States                   | 1,806,897                      | 4,389,713                                    |
+--------------------------+--------------------------------+----------------------------------------------+
| Rules fired              | 6,239,815                      | 16,385,252                                   |
+--------------------------+--------------------------------+----------------------------------------------+
| Run time                 | 25 s                           | 140 s (about 117 s of it the liveness proof) |
+--------------------------+--------------------------------+----------------------------------------------+

A variant of ``prefetch.m`` that takes a later read after an early end, instead of discarding it, fails at once with a
packet out of ring order.

14.2 Checks
-----------

The model driver writes every entry of a packet but the head, then the head's flags, and then rings with its next
offset and wrap bit. Ghost ownership records whether each ring entry and the indirect table belong to the driver or to
the device, or have been returned by a used element. The checks are listed below. A message that its receiver does
not expect in its state ends the run with the error of the check that it breaks.

+----------------+--------------------------------------------------------------------------------------+
| Check          | Rule checked                                                                         |
+================+======================================================================================+
| Ownership      | The device never reads a ring entry that the driver has not made available in this   |
|                | wrap, nor a buffer or table that the driver holds. The driver never rewrites an      |
|                | entry or the table before a used element returns it. A used element covers only      |
|                | entries that the device holds, and carries an ID that is outstanding.                |
+----------------+--------------------------------------------------------------------------------------+
| Data           | Every fragment sent is the one that the driver wrote for that packet, in fragment    |
|                | order, and the packet ends at its last fragment.                                     |
+----------------+--------------------------------------------------------------------------------------+
| Order          | Packets leave in ring order, and none is skipped except those that a drain discards. |
+----------------+--------------------------------------------------------------------------------------+
| Guest errors   | The device never raises a guest error against this driver.                           |
+----------------+--------------------------------------------------------------------------------------+
| Deadlock       | ``ring.m`` fails on a state with no enabled rule before every packet is used.        |
|                | ``prefetch.m``, whose clock always runs, checks deadlock through the liveness        |
|                | property.                                                                            |
+----------------+--------------------------------------------------------------------------------------+
| Liveness       | From every reachable state, a state can be reached in which every published entry    |
|                | has been sent and returned and no drain is left open (finding DR-1 of *txg Design    |
|                | Review*).                                                                            |
+----------------+--------------------------------------------------------------------------------------+

Liveness is checked as the reachability of a good state from every reachable state, with no fairness assumption. Every
cover point of both models is reached, among them a take in the cycle of a doorbell store, a disable inside a chain
longer than the window, a table read in pieces, a second read in flight, a later read discarded after an early end,
a beat that waits for the row write ahead of it, a chain that continues across the ring end in a later read, a read of
what fits in a window that holds no whole packet and a used element in the second wrap.

14.3 Findings
-------------

The decided rules pass both models under the decisions of section 14.4. The counterexamples and the other results
found on the way are listed below. Each counterexample is reproduced by a mutant or by a setting of the model.

+-------+--------------------------------------------------------------+-------------------------------------------+
| No.   | Counterexample                                               | Outcome                                   |
+=======+==============================================================+===========================================+
| M-1   | Wake bit as eligibility, cleared by every take (``ring.m``,  | DR-1 confirmed. Eligibility compares the  |
|       | ``FAULT``). One doorbell publishes an indirect descriptor at | fetch and published positions, as         |
|       | entry 0 and a direct one at entry 1. The read of both ends   | decided (section 5.1).                    |
|       | at the indirect descriptor, the take has cleared the wake    |                                           |
|       | bit, and entry 1 is never read. Deadlock after 20 steps.     |                                           |
+-------+--------------------------------------------------------------+-------------------------------------------+
| M-2   | Wake bit as eligibility, cleared only by a take whose read   | DR-1 confirmed for the same cycle. A      |
|       | reaches the published offset, with the clear winning over a  | doorbell stored in the cycle of a take    |
|       | doorbell stored in the same cycle (``prefetch.m``,           | wins over the clear, and eligibility does |
|       | ``FAULT``, at 3 entries without a disable). The take of      | not depend on the wake bit at all.        |
|       | entries 0 and 1 meets the store of the doorbell for entry 2, |                                           |
|       | the wake bit stays clear and entry 2 is never read. Liveness |                                           |
|       | violated.                                                    |                                           |
+-------+--------------------------------------------------------------+-------------------------------------------+
| M-3   | A doorbell of the old ring lands after STOPPED               | Settled by the driver rule of *txg        |
|       | (``prefetch.m``, ``LATE_DOORBELL``). The driver publishes    | Interface*, section 9.2. The block cannot |
|       | entries 0 to 2, rings and disables the queue at once. Its    | tell a late doorbell of the old ring from |
|       | doorbell is stored after STOPPED has risen and is kept, as a | an early one of the new ring, so the      |
|       | doorbell before enable is. After the driver clears the ring  | driver sends a doorbell for the fresh     |
|       | and enables the queue, the prefetcher reads entry 0 of the   | position before the enable, which         |
|       | new ring, which the driver has not made available (ownership | replaces a late doorbell that was kept.   |
|       | broken after 14 steps). With that check relaxed to entries   | The models assume instead that no late    |
|       | taken, a chain of two written before the enable is read up   | doorbell arrives (section 14.4).          |
|       | to the stale offset and ends there with NEXT, which is a     |                                           |
|       | guest error against a correct driver. With the chain         |                                           |
|       | followed past the published offset instead, the driver's own |                                           |
|       | doorbell then lands behind the fetch position.               |                                           |
+-------+--------------------------------------------------------------+-------------------------------------------+
| M-4   | A doorbell stored in the cycle in which STOPPED rises. No    | Such a doorbell wins over the reset and   |
|       | run of the models reaches it, because every doorbell of the  | is kept, like one stored after the stop.  |
|       | old ring lands before the disable takes effect and the       | The doorbell for the fresh position of    |
|       | driver rings the new ring only after it has read STOPPED.    | *txg Interface*, section 9.2, replaces    |
|       |                                                              | it.                                       |
+-------+--------------------------------------------------------------+-------------------------------------------+
| M-5   | No response of an older epoch reaches the prefetcher,        | The epoch is a guard only. It is never    |
|       | because a queue stops only after its descriptor reads have   | needed while the drain waits for reads in |
|       | returned. The model keeps no epoch and checks that no        | flight.                                   |
|       | descriptor beat arrives for a stopped queue.                 |                                           |
+-------+--------------------------------------------------------------+-------------------------------------------+
| M-6   | Flag check of a beat in the cycle in which the beat ahead    | The flag check waits until the beat ahead |
|       | writes the context row (``prefetch.m``, ``EARLY_CHECK``). A  | has written the row (section 5.3). In the |
|       | two-beat read brings two single descriptors. The second beat | passing model a chain that continues      |
|       | is checked against the row from before the first beat's      | across the ring end in a later read is    |
|       | write, so it is taken at entry 0 again, and the committed    | checked with the new wrap counter.        |
|       | position ends one entry behind the issue position. Assertion |                                           |
|       | within 15 steps.                                             |                                           |
+-------+--------------------------------------------------------------+-------------------------------------------+
| M-7   | Reads that wait for room for the whole read, even in a       | A window that holds no whole packet takes |
|       | window that holds no whole packet (``prefetch.m``,           | what fits (section 5.2). With that rule   |
|       | ``WHOLE_READS``, at four entries). The window of two holds a | the open rule of section 3.2 strands no   |
|       | single packet and the head of a chain of two. Once the       | chain in the passing model.               |
|       | single packet is popped, the read of the chain's second      |                                           |
|       | entry and the indirect descriptor after it needs two free    |                                           |
|       | entries and finds one, and the scheduler does not open a     |                                           |
|       | packet in a window that is neither full nor holds a packet   |                                           |
|       | end. Liveness violated within 15 steps.                      |                                           |
+-------+--------------------------------------------------------------+-------------------------------------------+

14.4 Decisions
--------------

The points below were decided for the models. Doorbell order and Ring cleared bind the driver and the integration.
*txg Interface*, section 9.2, states the rule that the block requires, which leaves the new ring in the same state at
the enable and also holds when a guest error stops the queue.

+------------------+------------------------------------------------------------------------------------+
| Point            | Decision                                                                           |
+==================+====================================================================================+
| Doorbell order   | In the models, a doorbell that the driver writes before its CONTROL write that     |
|                  | clears ENABLE reaches ``db_data`` before that write takes effect in the core, and  |
|                  | the driver rings no doorbell of the queue between that write and its read of       |
|                  | STOPPED = 1, so no late doorbell arrives (M-3). The interface rule asks instead    |
|                  | for doorbells in the order sent and for one doorbell for the fresh position before |
|                  | the enable, which replaces a late doorbell that the block kept.                    |
+------------------+------------------------------------------------------------------------------------+
| Ring cleared     | The driver clears the ring (AVAIL and USED of every entry to 0) before it enables  |
|                  | the queue again. Descriptors that the drain discarded would otherwise still read   |
|                  | as available in wrap 1.                                                            |
+------------------+------------------------------------------------------------------------------------+
| Published range  | Every descriptor inside the published range is available when it is read, so       |
|                  | back-off is taken only in M-3.                                                     |
+------------------+------------------------------------------------------------------------------------+
| Batches          | ``ring.m`` lets a batch end at any time, which stands for the time-out.            |
|                  | ``prefetch.m`` leaves the time-out out and ends a batch at BATCH.COUNT, on an idle |
|                  | queue or on a drain, so the idle rule alone must keep every entry returned.        |
+------------------+------------------------------------------------------------------------------------+
| Guest errors     | A guest error is a model error, since the driver is correct. The ERROR window      |
|                  | entry and the drain that follows a guest error are not modelled.                   |
+------------------+------------------------------------------------------------------------------------+
| Reserved fields  | Table entries carry NEXT set and a foreign ID, and entries of a chain other than   |
|                  | the last carry a foreign ID, so a device that reads them fails the ID or data      |
|                  | check.                                                                             |
+------------------+------------------------------------------------------------------------------------+
| Take             | Pick, context read and read address take one cycle, and eligibility is taken from  |
|                  | registered state with no bypass. A read in flight ends with the context write of   |
|                  | its last beat.                                                                     |
+------------------+------------------------------------------------------------------------------------+

14.5 Limits of the models
-------------------------

The models leave out the following, which is left to the testbench:

* one queue in each model, so the arbiter order between queues, port sharing between queues and the round robin of
  the scheduler are not checked
* one descriptor per beat and reads of at most two beats, in place of four descriptors per beat, the lanes of the read
  record, the alignment term of the read length and the 4 KB boundary
* two reads in flight in ``prefetch.m`` in place of ``WINDOW_DEPTH`` / 8, never both of two beats because the window
  holds two entries, and one read in flight in ``ring.m``
* one beat register in front of the flag check in place of two, so the model's host waits where the block would hold
  a second beat, and the flag check and position update in one stage
* the back-off that waits for discarded reads, which the passing run never enters because every published entry is
  available (section 14.4)
* in ``prefetch.m``, six ring entries in place of eight, cut to keep the run under five minutes, so the return to
  wrap 1 after two wraps is checked only in ``ring.m``
* the wake bit as arbiter order, the registered eligibility and the multi-cycle issue of the prefetcher, the two
  window writes a cycle, and the pop that waits behind a write on the same bank
* guest errors and AXI error responses, so the ERROR entry and its slot, the entries kept before a failed beat and the
  dropped error of a beat that is being discarded (sections 5.3 and 5.6) are not checked
* payload reads, tags and the payload buffer (a fragment's bytes are read from host memory in the cycle after its
  pop), back-pressure on the stream and the write channel, and more than one used write in flight in ``prefetch.m``
* the time-out of a batch in ``prefetch.m``, resets, and the configuration crossing (a CONTROL write reaches the
  context row after any number of cycles)
* the cut of a read that takes what fits back to a beat boundary while every packet record is in use (section 5.2).
  The cut always keeps at least one entry, so finding M-7 still holds

14.6 Testbench cases
--------------------

Each finding that the block must handle has a case in a testbench run, as listed below.

+--------+--------------+--------------------------------------------------------+--------------------------------+
| Case   | Run          | Stimulus                                               | Expected                       |
+========+==============+========================================================+================================+
| M-1    | ``chains``   | Eight indirect descriptors under one doorbell on an    | Every packet is sent in ring   |
|        |              | idle queue, with no later doorbell.                    | order and returned.            |
+--------+--------------+--------------------------------------------------------+--------------------------------+
| M-2    | ``ring``     | 48 doorbells of one entry each in consecutive cycles   | The last entry is read, sent   |
|        |              | on one queue, so that stores meet takes, with no       | and returned.                  |
|        |              | doorbell after the last.                               |                                |
+--------+--------------+--------------------------------------------------------+--------------------------------+
| M-3    | ``drain``    | A doorbell rung while a queue drains, stored before    | No descriptor read of the new  |
|        |              | the stop and so erased by it. A new, cleared ring is   | ring before its doorbell.      |
|        |              | then enabled with no doorbell for 600 clocks, and its  |                                |
|        |              | doorbell follows. The doorbell for the fresh position  |                                |
|        |              | is left out, so the erase alone keeps the new ring     |                                |
|        |              | unread.                                                |                                |
+--------+--------------+--------------------------------------------------------+--------------------------------+
| M-5    | ``drain``    | A disable with descriptor reads, payload reads and an  | No descriptor read or used     |
|        |              | open batch outstanding at the longest host latency,    | element write of the queue     |
|        |              | and every other queue disabled with a descriptor read  | after STOPPED, and every       |
|        |              | in flight.                                             | packet sent is returned.       |
+--------+--------------+--------------------------------------------------------+--------------------------------+
| M-6    | ``chains``   | Indirect tables mixed with direct chains across the    | Every packet is sent in ring   |
|        |              | wrap of a ring of 16. A chain that crosses the ring    | order and returned, with no    |
|        |              | end continues in a later read.                         | guest error.                   |
+--------+--------------+--------------------------------------------------------+--------------------------------+
| M-7    | ``chains``   | A direct chain of 80 descriptors on a ring of 256,     | The chain is sent whole and    |
|        |              | longer than the window of 64.                          | returned.                      |
+--------+--------------+--------------------------------------------------------+--------------------------------+

14.7 Reference model
--------------------

``model/txg_ref.py`` turns a test case into the expected packets and used elements. A case (in JSON) holds a host
memory image, the rings and a schedule of doorbells, host writes and CONTROL writes. A packet is given with its queue,
header bytes, payload bytes and error flag, and a used element with its queue, position, ID and flags. The script's
help gives the format. It runs the device to quiescence after each event, which is one legal timing, and ends a batch
at BATCH.COUNT or when the queue has nothing more available. A run with other timing must give the same packets per
queue, and used elements that cover them in ring order. A packet that ends with a guest error is sent with the error
flag and is never returned as used.

The cases under ``tests/cases/`` are listed below. ``make refmodel`` regenerates their results and compares them with
the committed ones.

+----------------------+--------------------------------------------------------------------------------+
| Case                 | Contents                                                                       |
+======================+================================================================================+
| ``ref_chain``        | A chain of three descriptors (header alone, then 40 and 25 bytes at unaligned  |
|                      | addresses) and a single descriptor, one doorbell, one used element with the ID |
|                      | of the second packet                                                           |
+----------------------+--------------------------------------------------------------------------------+
| ``ref_indirect``     | An indirect table of three entries with random NEXT, INDIRECT, AVAIL, USED and |
|                      | ID fields, then a direct descriptor, BATCH.COUNT of 1                          |
+----------------------+--------------------------------------------------------------------------------+
| ``ref_wrap``         | A ring of four with three packets, then a chain across the ring end and two    |
|                      | packets in wrap 0, used elements with flags 0x8080 and 0x0000                  |
+----------------------+--------------------------------------------------------------------------------+
| ``ref_guest_error``  | An unavailable descriptor inside a chain, a packet of 8 bytes, a packet of     |
|                      | exactly 12 bytes, WRITE on a chain head and a doorbell for queue 70            |
+----------------------+--------------------------------------------------------------------------------+
