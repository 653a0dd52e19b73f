.. =============================================================================
.. r01_r02_trial_synthesis.rst    Trial synthesis and the queue count
.. =============================================================================

========================================
R01 and R02, trial synthesis and queues
========================================

1. Cause
========

The first synthesis of the whole RTL at 64 queues (R01, RTL of commit 308cbdc) gave 200,181 cells, 45,699 of them
registers, against a planned 85,000 placed instances. The context file alone held 15,744 flops. The synthesis estimate
missed the 689 ps clock by 423 ps, on a crossing path from the AHB slave's held request into the configuration
registers, which the constraints did not yet bound.

2. Trial at other queue counts
==============================

R02 synthesized the same RTL at 8, 16 and 32 queues, with and without clock gates inferred from register enables.

+--------+------------------+-----------------+-----------+
| Queues | Cells, no gates  | Cells, gates    | Registers |
+========+==================+=================+===========+
| 8      | 125,652          | 90,226          | 28,662    |
+--------+------------------+-----------------+-----------+
| 16     | 134,893          | 101,307         | 31,232    |
+--------+------------------+-----------------+-----------+
| 32     | 161,159          | 127,636         | 36,370    |
+--------+------------------+-----------------+-----------+

3. Decision
===========

QUEUES was set to 8, the low end of the accepted range, which comes nearest the planned size (commit af1e39f). About
118,000 cells do not depend on the queue count (the 192-tag table, the 64 packet records, the payload buffer's write
side and the aligner's output FIFO), so the design stays above the planned size at any queue count. Inferred clock
gates would remove about 35,000 enable multiplexers; they need their test enables tied to scan_en in the flow and are
not used yet.
