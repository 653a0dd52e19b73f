.. =============================================================================
.. table.rst    Runs of the txg flow
.. =============================================================================

====
Runs
====

Each run of the flow that decided something is listed below, newest last. Slacks are the flow's own figures at the
slow corner (setup) and the fast corner (hold), with estimated parasitics before detailed routing and extracted ones
after it; they are not sign-off figures. Area is standard-cell area without the 14,045 um2 of macros.

+-----+------------------------+-----------+---------+------------+---------+----------+-----------+---------+---------+
| Run | Design                 | Stage     | WNS ps  | TNS ps     | Hold ps | Overflow | DRC count | Cells   | Area    |
|     |                        | reached   |         |            |         |          |           |         | um2     |
+=====+========================+===========+=========+============+=========+==========+===========+=========+=========+
| R01 | 64 queues              | synthesis | -503    | -1,082,001 |         |          |           | 200,181 | 28,273  |
+-----+------------------------+-----------+---------+------------+---------+----------+-----------+---------+---------+
| R02 | 8, 16 and 32 queues    | synthesis |         |            |         |          |           | 125,652 |         |
|     |                        |           |         |            |         |          |           | to      |         |
|     |                        |           |         |            |         |          |           | 161,159 |         |
+-----+------------------------+-----------+---------+------------+---------+----------+-----------+---------+---------+
| R03 | 8 queues, af1e39f      | GDS       | -111.1  | -92,583    | 7.5     | none     | 0         | 149,458 | 22,320  |
+-----+------------------------+-----------+---------+------------+---------+----------+-----------+---------+---------+
| R04 | 8 queues, 2f42623      | GDS       | -16.8   | -1,750     | 5.5     | none     | 0         | 151,432 | 22,444  |
+-----+------------------------+-----------+---------+------------+---------+----------+-----------+---------+---------+

Records: *R01 and R02, trial synthesis and the queue count*, *R03, first layout at 8 queues*, *R04, root gate enables*,
each in this folder.
