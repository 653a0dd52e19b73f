.. =============================================================================
.. model_results.rst    Results of the ring protocol models
.. =============================================================================


14. Protocol models
===================

The ring protocol was model-checked before the prefetcher and used writer settled. ``model/ring.m`` holds the driver,
the doorbells and the device as message-passing agents on one packed ring. ``model/prefetch.m`` holds the prefetcher
cycle by cycle with the doorbell store, the context row of its queue, the window and the response pipeline (input
register, flag check, position update with ring wrap, window and context write). Its scheduler, used writer, host and
driver are reduced to what the prefetcher sees. Both are Murphi models, compiled into C verifiers that are built with
``-O2 -mcx16`` and run on 4 threads. ``make model`` runs them and fails on any error or on a cover point that is not
reached. ``make model-fault`` builds the mutants of section 14.3 and fails unless each gives its counterexample.

14.1 Sizes and runs
-------------------

Each model is kept at the smallest size at which requests meet: a doorbell that publishes more than one read can take,
a chain and an indirect table longer than the window, a read cut at the ring end, and in ``ring.m`` two wraps of the
ring. Fields of idle records are undefined, so they do not multiply the states. The sizes and the runs on this machine
are listed below.

+--------------------------+--------------------------------+----------------------------------------------+
| Item                     | ``ring.m``                     | ``prefetch.m``                               |
+==========================+================================+==============================================+
| Ring entries             | 4                              | 4                                            |
+--------------------------+--------------------------------+----------------------------------------------+
| Window entries           | 2                              | 2                                            |
+--------------------------+--------------------------------+----------------------------------------------+
| Descriptors per read     | 2                              | 2, one per beat                              |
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
| States                   | 1,806,897                      | 5,731,406                                    |
+--------------------------+--------------------------------+----------------------------------------------+
| Rules fired              | 6,239,815                      | 21,415,826                                   |
+--------------------------+--------------------------------+----------------------------------------------+
| Run time                 | 25 s                           | 173 s (about 150 s of it the liveness proof) |
+--------------------------+--------------------------------+----------------------------------------------+

14.2 Checks
-----------

The driver writes every entry of a packet but the head, then the head's flags last, and rings with its next offset and
wrap bit. Ghost ownership records whether each ring entry and the indirect table belong to the driver, to the device,
or have been returned by a used element. The checks are listed below. A message that its receiver's state does not
expect ends the run with the same error as the check it breaks.

+----------------+--------------------------------------------------------------------------------------+
| Check          | Rule checked                                                                         |
+================+======================================================================================+
| Ownership      | The device never reads a ring entry the driver has not made available in this wrap,  |
|                | nor a buffer or table it holds. The driver never rewrites an entry or the table      |
|                | before a used element returns it. A used element covers only entries that the device |
|                | holds, and carries an ID that is outstanding.                                        |
+----------------+--------------------------------------------------------------------------------------+
| Data           | Every fragment sent is the one the driver wrote for that packet, in fragment order,  |
|                | and the packet ends at its last fragment.                                            |
+----------------+--------------------------------------------------------------------------------------+
| Order          | Packets leave in ring order, with none skipped except those that a drain discards.   |
+----------------+--------------------------------------------------------------------------------------+
| Guest errors   | The device never raises a guest error against this driver.                           |
+----------------+--------------------------------------------------------------------------------------+
| Deadlock       | ``ring.m`` fails on a state with no enabled rule before every packet is used.        |
|                | ``prefetch.m``, whose clock always runs, checks deadlock through the liveness        |
|                | property.                                                                            |
+----------------+--------------------------------------------------------------------------------------+
| Liveness       | From every reachable state a state can be reached in which every published entry has |
|                | been sent and returned and no drain is left open (DR-1).                             |
+----------------+--------------------------------------------------------------------------------------+

Liveness is checked in the form that a good state can be reached from every reachable state, with no fairness
assumption. The cover points of each model (for example a take in the cycle of a doorbell store, a disable inside a
chain longer than the window, a table read in pieces, a used element in the second wrap) are all reached.

14.3 Findings
-------------

The decided rules passed both models with the environment of section 14.4. The counterexamples and other results found
on the way are listed below. Each counterexample has a mutant or a setting of the model that reproduces it.

+-------+--------------------------------------------------------------+-------------------------------------------+
| No.   | Counterexample                                               | Outcome                                   |
+=======+==============================================================+===========================================+
| M-1   | Wake bit as eligibility, cleared by every take (``ring.m``,  | DR-1 confirmed. Eligibility compares the  |
|       | ``FAULT``). One doorbell publishes an indirect descriptor at | fetch and published positions, as         |
|       | entry 0 and a direct one at entry 1. The read of both ends   | decided.                                  |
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
| M-3   | A doorbell of the old ring lands after STOPPED               | Open for decision (section 14.4). The     |
|       | (``prefetch.m``, ``LATE_DOORBELL``). The driver publishes    | block cannot tell a late doorbell of the  |
|       | entries 0 to 2, rings and disables the queue at once. Its    | old ring from an early one of the new     |
|       | doorbell is stored after STOPPED has risen and is kept, as a | ring. The models assume the ordering      |
|       | doorbell before enable is. After the driver clears the ring  | requirement below.                        |
|       | and enables the queue, the prefetcher reads entry 0 of the   |                                           |
|       | new ring, which the driver has not made available (ownership |                                           |
|       | broken after 14 steps). With that check relaxed to entries   |                                           |
|       | taken, a chain of two written before the enable is read up   |                                           |
|       | to the stale offset and ends there with NEXT, which is a     |                                           |
|       | guest error against a correct driver. With the chain         |                                           |
|       | followed past the published offset instead, the driver's own |                                           |
|       | doorbell then lands behind the fetch position.               |                                           |
+-------+--------------------------------------------------------------+-------------------------------------------+
| M-4   | A doorbell stored in the cycle in which STOPPED rises. Under | The rule that such a doorbell wins over   |
|       | the ordering requirement no run reaches it, because every    | the reset is harmless but has no use.     |
|       | doorbell of the old ring lands before the disable takes      | Without the requirement it keeps a stale  |
|       | effect and the driver rings the new ring only after it has   | offset, as in M-3.                        |
|       | read STOPPED.                                                |                                           |
+-------+--------------------------------------------------------------+-------------------------------------------+
| M-5   | No response of an older epoch reaches the prefetcher,        | The epoch is a guard only. It is never    |
|       | because a queue stops only after its descriptor reads have   | needed while the drain waits for reads in |
|       | returned. The model keeps no epoch and checks that no        | flight.                                   |
|       | descriptor beat arrives for a stopped queue.                 |                                           |
+-------+--------------------------------------------------------------+-------------------------------------------+

14.4 Decisions
--------------

These points were decided for the models. Where one binds the design, it must be stated in *txg Interface*.

+------------------+------------------------------------------------------------------------------------+
| Point            | Decision                                                                           |
+==================+====================================================================================+
| Doorbell order   | A doorbell written by the driver before its CONTROL write that clears ENABLE must  |
|                  | reach ``db_data`` before that write takes effect in the core, and the driver rings |
|                  | no doorbell of the queue between that write and its read of STOPPED = 1. This is a |
|                  | requirement on integration and on the driver (M-3).                                |
+------------------+------------------------------------------------------------------------------------+
| Ring cleared     | The driver clears the ring (AVAIL and USED of every entry to 0) before it enables  |
|                  | the queue again. Descriptors that the drain discarded would otherwise still read   |
|                  | as available in wrap 1.                                                            |
+------------------+------------------------------------------------------------------------------------+
| Published range  | In the models every descriptor inside the published range is available when it is  |
|                  | read, so back-off is taken only in M-3.                                            |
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
| Take             | Pick, context read and read address are one cycle, and eligibility is taken from   |
|                  | registered state with no bypass. A read in flight ends with the context write of   |
|                  | its last beat.                                                                     |
+------------------+------------------------------------------------------------------------------------+

14.5 Limits of the models
-------------------------

The models leave the following out. The testbench covers them at full size.

* one queue in each model, so the arbiter order between queues, port sharing between queues and the round robin of
  the scheduler are not checked
* one descriptor per beat and reads of at most two beats, in place of four descriptors per beat, the alignment term
  of the read length and the 4 KB boundary
* in ``prefetch.m``, six ring entries in place of eight, cut to keep the run under five minutes, so the return to
  wrap 1 after two wraps is checked only in ``ring.m``
* the wake bit as arbiter order, the registered eligibility and the multi-cycle issue of the prefetcher, and any
  stall of a window write behind a pop on the same bank
* payload reads, tags and the payload buffer (a fragment's bytes are read from host memory in the cycle after its
  pop), AXI error responses, read and write back-pressure, and more than one used write in flight in ``prefetch.m``
* the time-out of a batch in ``prefetch.m``, resets, and the configuration crossing (a CONTROL write reaches the
  context row after any number of cycles)


14.6 Testbench cases
--------------------

Each counterexample becomes a testbench case. The cases are listed below with the run that holds them.

+--------+--------------+----------------------------------------------------+--------------------------------+
| Case   | Run          | Stimulus                                           | Expected                       |
+========+==============+====================================================+================================+
| M-1    | ``chains``   | One doorbell publishes an indirect descriptor and, | Every packet is sent in ring   |
|        |              | behind it, direct ones up to a whole ring, on an   | order and returned.            |
|        |              | idle queue. No later doorbell.                     |                                |
+--------+--------------+----------------------------------------------------+--------------------------------+
| M-2    | ``ring``     | A doorbell that publishes one more entry, placed   | The last entry is read, sent   |
|        |              | in each cycle from 4 before to 4 after a take      | and returned.                  |
|        |              | whose read reaches the published offset, one run   |                                |
|        |              | per placement. No later doorbell.                  |                                |
+--------+--------------+----------------------------------------------------+--------------------------------+
| M-3    | ``drain``    | A doorbell in the last cycle before the disable    | No descriptor read of the new  |
|        |              | takes effect, then drain, STOPPED, ring cleared, a | ring before its doorbell, and  |
|        |              | chain of two written and the queue enabled before  | no guest error.                |
|        |              | its doorbell.                                      |                                |
+--------+--------------+----------------------------------------------------+--------------------------------+
| M-5    | ``drain``    | Disable with a ring read and a table read in       | STOPPED rises only after the   |
|        |              | flight at the longest host latency.                | last R beat, and nothing of    |
|        |              |                                                    | the old ring reaches the       |
|        |              |                                                    | stream or the window.          |
+--------+--------------+----------------------------------------------------+--------------------------------+

14.7 Reference model
--------------------

``model/txg_ref.py`` turns a test case (host memory image, rings and a schedule of doorbells, host writes and CONTROL
writes, in JSON) into the expected packets, with queue, header bytes, payload bytes and error flag, and the used
elements, with queue, position, ID and flags. Its help gives the format. It runs the device to quiescence after each
event, which is one legal timing, and ends a batch at BATCH.COUNT or when the queue has nothing more available. A run
with other timing must give the same packets per queue, and used elements that cover them in ring order. A packet that
ends with a guest error is sent with the error flag and is never returned as used.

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
