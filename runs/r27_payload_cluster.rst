.. =============================================================================
.. r27_payload_cluster.rst    Payload cluster wires and access paths, layout R27
.. =============================================================================

==============================================================================
R27, payload cluster wires
==============================================================================

*txg Specification*, sections 4 and 10.2, give the payload cluster as built and its wires. This record gives the
report that those figures come from.

1. Arrangement
==============

The floorplan script places the sixteen payload macros in four stacks of four, in two face-to-face pairs. The low and
high halves of columns 0 to 3 face each other across the west channel, and those of columns 4 to 7 across the east
one, each low half west of its channel (MY) and each high half east of it (R0). The channels are 18 um wide and stand
51.4 um apart (twice the macro width of 16.72 um plus one channel). Each bit of the column select therefore takes
four of its eight inputs from the channel in which its select cell does not stand.

2. Report
=========

``make port-paths`` reads the final layout and the flow's own extraction at SS, one corner in the session, and writes
for each column the worst setup slack of the access paths from its two macros and of the issue paths into its pin
registers, and, since commit 59195eb, the longest routed wire on a macro output net and the farthest load pin of a
macro output pin, across the channels (x) and along them (y). The figures below come from that report, at commit
59195eb, run on R27's final database and extraction from the build of its recorded whole run (*Sign-off runs*,
section 10); the release run of R27 builds the same layout (DEF sha256 30ee389b...).

::

    column  path     slack_ps  endpoint
    0       access      211.9  u_pbuf.out_data[238]$_DFF_P_/D
    1       access      230.2  u_pbuf.out_data[238]$_DFF_P_/D
    2       access      199.8  u_pbuf.out_data[263]$_DFF_P_/D
    3       access      193.7  u_pbuf.out_data[12]$_DFF_P_/D
    4       access      239.3  u_pbuf.out_data[238]$_DFF_P_/D
    5       access      228.8  u_pbuf.out_data[238]$_DFF_P_/D
    6       access      250.0  u_pbuf.out_data[58]$_DFF_P_/D
    7       access      234.9  u_pbuf.out_data[313]$_DFF_P_/D

    column   wire_um net        across_um along_um  farthest_load
    0          172.1 _032506_        56.7     79.0  _122996_/A1
    1          106.0 _032330_        56.7     36.5  _122996_/B1
    2          266.2 _032701_        55.3     72.8  _109580_/C1
    3          201.4 _032773_        53.5    115.3  _109110_/A1
    4          107.4 _032954_         5.6     84.7  _109728_/B1
    5           53.4 _033039_         5.4     42.2  _109728_/C1
    6           81.7 _033133_         4.5     72.8  _109109_/B2
    7          143.1 _033277_         4.3    115.3  _109109_/A1

The issue rows (17.3 to 65.8 ps) are left out of the excerpt above.

3. Reading
==========

Each macro output bit drives four or five AND-OR cells of the column select (read in a session of the layout tool on
the same database for the longest nets of columns 0, 2, 3, 5 and 7, a scratch script that is not committed). For those
nets the loads stand in the east channel, so the west pair's pins reach them across 51.4 um more, which the farthest
loads of columns 0 to 3 show (53.5 to 56.7 um across). Along the channel, the farthest load lies up to 115.3 um from
its pin, since the select cells of one bit gather at one height and the stacks are 169.4 um tall. The longest routed
net is 266.2 um (column 2), which counts every branch to the net's loads. With these wires the access paths keep 193.7
to 250.0 ps of setup slack at SS on the flow's extraction, so the access cycle is not bound by the arrangement.
Sign-off's own timing of R27 (*Sign-off runs*, section 10) ended at +12.1 ps worst setup at SS, on a path outside this
cycle.
