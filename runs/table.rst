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
| R03 | 8 queues, af1e39f      | GDS       | -111.1 *| -92,583 *  | 7.5     | none     | 0         | 149,458 | 22,320  |
+-----+------------------------+-----------+---------+------------+---------+----------+-----------+---------+---------+
| R04 | 8 queues, 2f42623      | GDS       | -16.8 * | -1,750 *   | 5.5     | none     | 0         | 151,432 | 22,444  |
+-----+------------------------+-----------+---------+------------+---------+----------+-----------+---------+---------+
| R05 | clock gates, 4be54b1   | GDS       | -36.3 * | -2,810 *   | 3.6     | none     | 4         | 116,684 |         |
+-----+------------------------+-----------+---------+------------+---------+----------+-----------+---------+---------+
| R06 | SLVT repair, ea0c63b   | GDS       | +3.7 *  | 0 *        | 8.3     | none     | 0         | 113,755 | 20,543  |
+-----+------------------------+-----------+---------+------------+---------+----------+-----------+---------+---------+
| R07 | repair margins         | GDS       | +14.2 * | 0 *        | 12.0    | none     | 0         | 116,030 | 20,727  |
+-----+------------------------+-----------+---------+------------+---------+----------+-----------+---------+---------+
| R08 | routed SPEF, 99f0cd8   | GDS       | +11.9   | 0          | 13.9    | none     | 0         | 119,017 | 20,957  |
+-----+------------------------+-----------+---------+------------+---------+----------+-----------+---------+---------+
| R09 | M9 0.6 um, V1 23 nm    | GDS       | +2.6    | 0          | 12.6    | none     | 0         | 117,489 | 20,854  |
+-----+------------------------+-----------+---------+------------+---------+----------+-----------+---------+---------+
| R10 | setup margin 20 ps     | GDS       | +3.3    | 0          | 12.1    | none     | 0         | 117,521 | 20,886  |
+-----+------------------------+-----------+---------+------------+---------+----------+-----------+---------+---------+
| R11 | R10, kit's V1 spacing  | GDS       | -4.6    | -70        | 12.1    | none     | 0         | 120,526 | 21,126  |
+-----+------------------------+-----------+---------+------------+---------+----------+-----------+---------+---------+
| R12 | via cut pitch, f2bdc7e | GDS       | +9.6    | 0          | 13.7    | none     | 0         | 117,080 | 20,810  |
+-----+------------------------+-----------+---------+------------+---------+----------+-----------+---------+---------+
| R13 | scan order, 8e06fa5    | GDS       | +13.6   | 0          | 13.8    | none     | 0         | 111,175 | 20,305  |
+-----+------------------------+-----------+---------+------------+---------+----------+-----------+---------+---------+
| R14 | window RTL, 2fec5e9    | GDS       | -10.4   | -626       | 13.6    | none     | 0         | 126,095 | 22,286  |
+-----+------------------------+-----------+---------+------------+---------+----------+-----------+---------+---------+
| R15 | R register ungated     | GDS       | -7.2    | -10        | 29.0    | none     | 0         | 124,175 | 22,089  |
+-----+------------------------+-----------+---------+------------+---------+----------+-----------+---------+---------+
| R16 | records flag, 1f9710d  | GDS       | +3.5    | 0          | 14.3    | none     | 0         | 123,486 | 22,104  |
+-----+------------------------+-----------+---------+------------+---------+----------+-----------+---------+---------+
| R17 | scheduler, 404be64     | GDS       | +8.3    | 0          | 10.4    | none     | 0         | 126,914 | 22,515  |
+-----+------------------------+-----------+---------+------------+---------+----------+-----------+---------+---------+
| R18 | buffer port, 0e9d893   | GDS       | +7.7    | 0          | 14.6    | none     | 0         | 128,614 | 22,644  |
+-----+------------------------+-----------+---------+------------+---------+----------+-----------+---------+---------+
| R19 | port sharing, abb9f23  | GDS       | +6.6    | 0          | 14.7    | none     | 0         | 127,776 | 22,729  |
+-----+------------------------+-----------+---------+------------+---------+----------+-----------+---------+---------+
| R25 | faults, 67ad421        | GDS       | +3.8    | 0          | 13.5    | not read | 0         | 121,556 | 21,394  |
+-----+------------------------+-----------+---------+------------+---------+----------+-----------+---------+---------+
| R26 | faults, c2cd44e        | GDS       | +9.5    | 0          | 14.5    | not read | 0         | 121,444 | 21,294  |
+-----+------------------------+-----------+---------+------------+---------+----------+-----------+---------+---------+
| R27 | leaf repair, 582000e   | GDS       | +17.3   | 0          | 14.5    | not read | 0         | 121,716 | 21,315  |
+-----+------------------------+-----------+---------+------------+---------+----------+-----------+---------+---------+

Figures marked * were read with no wire load on routed nets (section 1 of *R06 to R08, SLVT repair and routed timing*);
sign-off read R05 at -46.0 ps and R06 at -63.9 ps. Overflow is over the real track capacity; every run had about 2,800
gcell edges above the 25% adjusted capacity, all with free tracks. The full sign-off runs are in *Sign-off runs*.

Records: *R01 and R02, trial synthesis and the queue count*, *R03, first layout at 8 queues*, *R04, root gate enables*,
*R05, layout with inferred clock gates*, *R06 to R08, SLVT repair and routed timing* and *Sign-off runs*, each in this
folder. R09 to R12 are described in *Sign-off runs*, R13 in *R13, cells added by the layout and hold*, and R14 to R18 in
*R14 to R18, window store at full depth and small packets*, R19 in *R19, payload buffer port and read-out*, R20 to R24
in *R20 to R24, clock tree recovery*, and R25 and R26 in *R25 and R26, guest-error, drain, back-off and ring-read
faults*, and R27 in *R27, clock leaf repair*, whose overflow against the real track capacity was not read; R15's hold is
the slow corner's. R11 repeated R10 with the kit's V1 spacing and showed that the 23 nm spacing did not cause the lower
slack of R09 and R10; results move by about 10 ps from one netlist to the next.
