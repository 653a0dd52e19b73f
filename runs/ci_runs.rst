.. =============================================================================
.. ci_runs.rst    Fresh-clone times of the test command
.. =============================================================================

=======================
CI runs from a clone
=======================

The test command, ``make ci``, ran on a fresh clone with an empty build folder and an empty home folder, as
``.ci/run`` starts it. A fresh-clone run of the former arrangement (every part one after another, with the routed
sign-off checks) took 99 minutes, most of it in those checks (74 minutes on the shared machine) and the mutants
(12.5 minutes at four jobs).

The parts now run three at a time within 15 cores: the mutants at seven jobs, every other part at four. The routed
constraint, SDC and exception checks moved into ``make signoff``, because the early check holds the constraints on
the placed layout and the whole sign-off runs them again. The times of the runs from a clone are listed below.

+-----------+-------------------------------------------+----------+----------------+--------------------------------+
| Commit    | Parts                                     | Wall     | Peak memory    | Result                         |
+===========+===========================================+==========+================+================================+
| 556ae0e   | bench and coverage, mutants, flow to GDS, | 10:01    | 10.0 GB in one | passed                         |
|           | early, floorplan, both equivalence        |          | process        |                                |
|           | checks, scan and four-state               |          |                |                                |
+-----------+-------------------------------------------+----------+----------------+--------------------------------+
| 8d95f03   | the same                                  | 9:44     | 10.2 GB in one | failed: coverage could not run |
|           |                                           |          | process        | while two bench runs missed    |
|           |                                           |          |                | their rates                    |
+-----------+-------------------------------------------+----------+----------------+--------------------------------+

Since then the routed macro, grid, routing and slack checks joined CI, so that it fails on an illegal macro, an
unconnected supply, an unrouted net, a router violation or negative slack. Run alone on layout R18 they took 20:50
at four jobs, while other work shared the machine, and they start once the flow reaches GDS at about 7 minutes. The
whole test command was therefore expected to take about 30 minutes. The run of ``.ci/run`` on a clean checkout of
commit d03919b, with this arrangement, passed in 1,711 s (28.5 minutes); its peak memory was not recorded. ``make ci``
on a fresh clone of commit a8fe600, with an empty home folder and a sign-off audit running beside it, passed in 29:31,
with 11.0 GB at most in one process. With the indirect-packet check added as a CI part, a fresh clone of commit
17f828a passed in 27:07 (11.0 GB). A fresh clone of the commit before it, 56e09fd, had failed: its bench listed a
thirteenth run, and sign-off's design check allows twelve.

With the buffer port checker (``make check-port-cases`` and its three failing cases) added as a CI part, and the RTL
and flow of layout R19, ``make ci`` on a fresh clone of commit 9347f5e, with an empty home folder, passed in 23:30 with
10.3 GB at most in one process. The project's own checks of a ``make signoff`` run shared the machine for the whole of
it. Its bench passed 16 of 16 items and coverage 5 of 5, mutants 2 of 2 (27 of 30, 19 of 20), and the routed macro,
grid, slack and routing checks passed on R19.

With the records of the whole sign-off run on R19 (``runs/signoff.csv`` written by it), ``make ci`` on a fresh clone of
commit 1d27710 passed in 22:55 with 10.3 GB at most in one process, alone on the machine.

After the release run, with only documents changed since, ``.ci/run`` on a fresh clone of commit 1f68902, with an
empty home folder and alone on the machine, passed in 1,466 s (24:26); its peak memory was not recorded.

With the clock structure of layout R24 (*R20 to R24, clock tree recovery*), ``.ci/run`` on a fresh clone of commit
89f1153, with an empty home folder, passed in 1,390 s (23:10) while the own checks of the recorded ``make signoff`` of
R24 shared the machine; its peak memory was not recorded. The flow rebuilt R24, and the routed macro, grid, routing and
slack checks, both equivalence checks and the scan check passed on it.

After the release run of R24, with only documents changed since the flow's last change, ``.ci/run`` on a fresh clone of
commit 691ca17, with an empty home folder and alone on the machine, passed in 1,546 s (25:46); its peak memory was not
recorded.

With the RTL, tests and constraints of layout R26 (*R25 and R26, guest-error, drain, back-off and ring-read faults*),
``make ci`` on a fresh clone of commit 69332e4, with an empty home folder and a clean environment, passed in 1,944 s
(32:24) while the own checks of the recorded ``make signoff`` of R26 shared the machine; its peak memory was not
recorded. The flow built R26, its bench passed 16 of 16 items and coverage 5 of 5, mutants 2 of 2 (26 of 30, 18 of 20),
and the routed macro, grid, routing and slack checks, both equivalence checks, the scan checks, the four-state checks,
run ``indirect`` and the buffer port checker passed, each failing case failing as it must.

With the recorded run of R26 written and run ``chains`` extended, ``make ci`` on a fresh clone of commit 9883ae3, with
an empty home folder and a clean environment, passed in 2,235 s (37:15), alone on the machine apart from short timing
reports; its peak memory was not recorded. The bench passed 16 of 16 items and coverage 5 of 5, mutants 2 of 2 (28 of
30, 18 of 20), and the flow rebuilt R26, on which the routed macro, grid, routing and slack checks, both equivalence
checks and the scan checks passed.

With the clock leaf repair stage of layout R27 (*R27, clock leaf repair*) and its recorded whole run written, ``make
ci`` on a fresh clone of commit 6b2c14d, with an empty home folder and a clean environment, passed in 2,146 s (35:46),
alone on the machine; its peak memory was not recorded. The bench passed 16 of 16 items and coverage 5 of 5, mutants 2
of 2, and the flow built R27 through the new stage, on which the routed macro, grid, routing and slack checks, both
equivalence checks and the scan checks passed.

With release 1.3 (R27) recorded and the document corrections made, ``make ci`` on a fresh clone of commit e6dacb9,
with an empty home folder and a clean environment, passed in 1,384 s (23:04), alone on the machine; its peak memory was
not recorded. Only documents and the port paths layout report, which CI does not run, changed since commit 6b2c14d.
