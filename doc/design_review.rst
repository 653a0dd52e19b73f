.. =============================================================================
.. design_review.rst    Design review findings of txg and their coverage
.. =============================================================================

=================
txg Design Review
=================

1. Findings
===========

The plan was reviewed before design work by readers who had only the requirements and the plan. They worked concrete
cases through it and reported only faults that they could show, each with its failing case. A second review read the
fixed plan and worked five more cases. Nothing was run for either review. The plan and the specification were changed
as the table states, and no fix eases a requirement.

Each finding is listed below with the test or run that covers it. Names such as ``ring`` are testbench runs
(``+test=ring``), and files under ``model/`` are Murphi models. A row stays open until its run has landed and passed,
and rows are added as later runs land.

+-------+----------------------------------+----------+-----------------------------+-------------------------+--------+
| No.   | Failing case                     | Severity | Fix                         | Covered by              | Status |
+=======+==================================+==========+=============================+=========================+========+
| DR-1  | One doorbell publishes 20        | high     | Eligibility compares the    | ``ring``.               | open   |
|       | entries on an idle queue. The    |          | fetch position and wrap     | ``model/ring.m`` with a |        |
|       | prefetcher fetches 8 and clears  |          | with the published ones.    | window smaller than the |        |
|       | the wake bit, and with no later  |          | The wake bit only orders    | published range and a   |        |
|       | doorbell 12 packets are          |          | the arbiter, and a doorbell | liveness property.      |        |
|       | stranded. The same happens with  |          | wins over a clear in the    | ``model/prefetch.m``    |        |
|       | less window space than was       |          | same cycle (Specification   | with a doorbell in      |        |
|       | published, or with a doorbell in |          | 5.1).                       | every cycle.            |        |
|       | the cycle of a take.             |          |                             |                         |        |
+-------+----------------------------------+----------+-----------------------------+-------------------------+--------+
| DR-2  | A direct chain of 9 to 19        | high     | The scheduler takes one     | ``chains``: direct      | open   |
|       | descriptors fills the 8-entry    |          | descriptor at a time with   | chains of 8, 9 and 19,  |        |
|       | window with NEXT set. The        |          | one open packet and stays   | tables of 9, 17 and 32  |        |
|       | scheduler waited for whole       |          | on its queue to the         | entries, a 64 KB packet |        |
|       | chains, so the queue hung, and a |          | packet's end. The           | while the buffer is     |        |
|       | long indirect table hung the     |          | prefetcher refills the      | full.                   |        |
|       | same way.                        |          | window mid-chain            |                         |        |
|       |                                  |          | (Specification 5.4, 6.1).   |                         |        |
+-------+----------------------------------+----------+-----------------------------+-------------------------+--------+
| DR-3  | Table entries carry only WRITE,  | high     | An indirect descriptor is   | ``chains`` and the      | open   |
|       | with NEXT and ID reserved. A     |          | one ring entry and one      | reference model: tables |        |
|       | 3-entry table was split into     |          | window entry. Its table has | of 1, 3, 9 and 19       |        |
|       | three packets, two of them       |          | len / 16 entries, only      | entries with random     |        |
|       | stripped of a false header, and  |          | WRITE is read in it, and    | reserved fields, mixed  |        |
|       | reserved IDs were returned.      |          | the packet takes the ring   | with direct chains      |        |
|       |                                  |          | entry's ID (Specification   | across the ring wrap.   |        |
|       |                                  |          | 5.5).                       |                         |        |
+-------+----------------------------------+----------+-----------------------------+-------------------------+--------+
| DR-4  | Host beats written as four whole | high     | A column's chip enable is   | ``fragments``:          | open   |
|       | slots overwrote a neighbour. A   |          | set only for slots inside   | back-to-back fragments  |        |
|       | 40-byte fragment at offset 0x30  |          | the piece's own allocation  | at 0x10, 0x20 and 0x30  |        |
|       | wrote three slots of the         |          | (Specification 3.1).        | ending mid-beat, the    |        |
|       | fragment before it, and          |          |                             | younger ID answered     |        |
|       | reordered IDs corrupted the one  |          |                             | first, ready toggling,  |        |
|       | after it.                        |          |                             | compared byte for byte. |        |
|       |                                  |          |                             | An RTL assertion that   |        |
|       |                                  |          |                             | no write touches a slot |        |
|       |                                  |          |                             | outside its piece.      |        |
+-------+----------------------------------+----------+-----------------------------+-------------------------+--------+
| DR-5  | One queue gets at most 8         | high     | The throughput targets are  | ``workload`` and        | open   |
|       | descriptors per round trip, so   |          | aggregate over busy queues, | ``small`` on 8 busy     |        |
|       | at 384 clocks of latency it      |          | with per-queue bounds       | queues at that latency. |        |
|       | sends one 64-byte packet per 49  |          | derived (Specification      | ``latency``: one busy   |        |
|       | clocks. Descriptor reads also    |          | 12.3). Descriptor reads     | queue against its       |        |
|       | took payload IDs.                |          | have IDs of their own       | bound.                  |        |
|       |                                  |          | (Interface 3). The          |                         |        |
|       |                                  |          | testbench's host latency is |                         |        |
|       |                                  |          | 256 to 319 clocks.          |                         |        |
+-------+----------------------------------+----------+-----------------------------+-------------------------+--------+
| DR-6  | A queue is disabled, given a new | high     | Disable is a drain that     | ``drain``: disable,     | open   |
|       | ring and enabled while a         |          | ends with STOPPED, and      | reprogram and enable    |        |
|       | descriptor read is in flight.    |          | reads, payload and batch of | with descriptor reads,  |        |
|       | The old read writes old-ring     |          | the queue complete before   | payload reads and a     |        |
|       | descriptors and a stale position |          | it. Ring fields are         | batch outstanding at    |        |
|       | into the new ring, and the old   |          | writable only while         | the longest latency.    |        |
|       | batch writes a used element into |          | stopped. Positions are      |                         |        |
|       | it. Resetting positions through  |          | reset by their own units    |                         |        |
|       | the configuration port broke     |          | when the queue stops        |                         |        |
|       | single-writer fields.            |          | (Interface 8.4, 9).         |                         |        |
+-------+----------------------------------+----------+-----------------------------+-------------------------+--------+
| DR-7  | Global registers in the fabric   | high     | Every register that core    | The sign-off crossing   | open   |
|       | domain fed core logic with no    |          | logic reads is in the core  | check lists only the    |        |
|       | synchroniser. A write in         |          | domain and is written       | handshake and           |        |
|       | mid-traffic gave attribute or    |          | through the four-phase      | reset-status            |        |
|       | count values never written, and  |          | crossing. The fabric keeps  | synchronisers.          |        |
|       | a fabric reset alone changed     |          | only ID, STATUS and QUEUES  | ``config``: registers   |        |
|       | live core settings.              |          | (Specification 7.2).        | rewritten every few     |        |
|       |                                  |          |                             | fabric clocks during    |        |
|       |                                  |          |                             | traffic. ``resets``: a  |        |
|       |                                  |          |                             | fabric reset alone in   |        |
|       |                                  |          |                             | mid-traffic.            |        |
+-------+----------------------------------+----------+-----------------------------+-------------------------+--------+
| DR-8  | With registered ports and a      | high     | Each domain's logic is      | ``resets``: each reset  | open   |
|       | synchronous reset, ``db_ready``  |          | reset from a registered     | in every cycle of each  |        |
|       | was still high at the first edge |          | copy of its reset, and a    | handshake, an assertion |        |
|       | that saw ``rst_n`` low, so a     |          | port-enable register clears | that no handshake       |        |
|       | doorbell was accepted while the  |          | the handshake outputs a     | completes while the     |        |
|       | logic was reset.                 |          | cycle earlier. HREADYOUT    | logic samples reset, an |        |
|       |                                  |          | stays high in reset, and    | access just after each  |        |
|       |                                  |          | the minimum lengths include | release.                |        |
|       |                                  |          | the registered cycle        | ``random_reset``.       |        |
|       |                                  |          | (Specification 7.3, 7.4).   |                         |        |
+-------+----------------------------------+----------+-----------------------------+-------------------------+--------+
| DR-9  | Every extra fragment cost up to  | medium   | Two consecutive beats of    | ``workload`` with the   | open   |
|       | one write and one read. The      |          | one tag are written         | Linux layout at offset  |        |
|       | Linux layout of 12, 66, 479 and  |          | together, and the budget is | 63, and ``small`` with  |        |
|       | 479 bytes took 42 port cycles    |          | counted per fragment,       | three-fragment packets, |        |
|       | for 16 beats (0.38 beats a       |          | giving 32 cycles (0.50) and | printing both figures.  |        |
|       | clock), and a 12 + 32 + 32 small |          | 6 cycles (Specification     |                         |        |
|       | packet took 9 against 6.         |          | 12.1).                      |                         |        |
+-------+----------------------------------+----------+-----------------------------+-------------------------+--------+
| DR-10 | With queues idle, the read       | medium   | Root gates for the read     | ``idle``. The idle      | open   |
|       | master's R register and skid     |          | master and the doorbell     | power ratio at SS, 0.63 |        |
|       | buffer (about 1,000 flops) and   |          | store, each open only while | V and 100 C with        |        |
|       | the doorbell store (about 1,100  |          | it has work (Specification  | leakage on the routed   |        |
|       | flops) were clocked every cycle, |          | 9).                         | netlist, as an          |        |
|       | 10 to 12% of the loaded flop     |          |                             | estimate, and a count   |        |
|       | clock power.                     |          |                             | of flops clocked in the |        |
|       |                                  |          |                             | idle run.               |        |
+-------+----------------------------------+----------+-----------------------------+-------------------------+--------+
| SR-1  | A chain that meets the published | high     | This is a guest error. The  | ``chains``: a chain     | open   |
|       | offset or an unavailable entry   |          | packet ends with the error  | whose NEXT reaches the  |        |
|       | before its last entry left the   |          | flag, the queue stops with  | published offset and    |        |
|       | scheduler waiting on its open    |          | GUEST_ERROR, and the        | one with an unavailable |        |
|       | packet, so one guest's           |          | scheduler is released       | middle entry, with      |        |
|       | unfinished chain stopped every   |          | (Specification 5.6).        | every other queue still |        |
|       | queue.                           |          |                             | running.                |        |
+-------+----------------------------------+----------+-----------------------------+-------------------------+--------+
| SR-2  | An indirect descriptor's table   | high     | A ring read ends at an      | ``chains``: eight       | open   |
|       | had no place in a window already |          | indirect descriptor, with   | indirect descriptors    |        |
|       | filled with later ring entries,  |          | later entries discarded and | published at once.      |        |
|       | so its packet could not finish.  |          | the fetch position just     | ``model/ring.m`` with   |        |
|       |                                  |          | after it. The table is      | an indirect descriptor. |        |
|       |                                  |          | fetched in pieces before    |                         |        |
|       |                                  |          | any further ring entry      |                         |        |
|       |                                  |          | (Specification 5.5).        |                         |        |
+-------+----------------------------------+----------+-----------------------------+-------------------------+--------+
| SR-3  | Disabling a queue during a chain | high     | A draining queue keeps      | ``drain``: a disable at | open   |
|       | longer than its window stopped   |          | fetching until the last     | each point of a         |        |
|       | the fetch while the scheduler    |          | descriptor of the           | 12-descriptor chain.    |        |
|       | waited for the chain's end, so   |          | scheduler's open packet,    | ``model/prefetch.m``    |        |
|       | the block hung.                  |          | and then its window is      | with a disable in       |        |
|       |                                  |          | flushed (Interface 9).      | mid-fetch.              |        |
+-------+----------------------------------+----------+-----------------------------+-------------------------+--------+
| SR-4  | A doorbell that arrived before   | high     | The published position is   | ``drain``: a doorbell   | open   |
|       | the queue was enabled was erased |          | reset when the queue        | rung before enable must |        |
|       | by the reset of positions at     |          | becomes stopped, not at     | be acted on.            |        |
|       | enable, so the queue did not     |          | enable. Doorbells are       |                         |        |
|       | start.                           |          | accepted while stopped and  |                         |        |
|       |                                  |          | acted on at enable          |                         |        |
|       |                                  |          | (Interface 4).              |                         |        |
+-------+----------------------------------+----------+-----------------------------+-------------------------+--------+
| SR-5  | 64 payload tags could not        | medium   | 192 payload tags and an     | ``small``:              | open   |
|       | sustain small packets of two or  |          | 8-bit read ID               | three-fragment packets  |        |
|       | three fragments. Each tag is     |          | (Specification 12.4,        | on 24 busy queues, with |        |
|       | held for a host round trip of    |          | Interface 3).               | their rate.             |        |
|       | 256 to 319 clocks, and three     |          |                             |                         |        |
|       | fragments per 6 clocks need      |          |                             |                         |        |
|       | about 160 tags.                  |          |                             |                         |        |
+-------+----------------------------------+----------+-----------------------------+-------------------------+--------+
