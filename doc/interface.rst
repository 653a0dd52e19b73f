.. =============================================================================
.. interface.rst    Ports, registers and port behaviour of txg
.. =============================================================================

=============
txg Interface
=============

1. Interfaces
=============

txg has five interfaces and a scan port. The doorbell, the two AXI4 masters and the AXI4-Stream master run on the core
clock ``clk`` and share the core reset ``rst_n`` with their peers. The AHB-Lite slave runs on the fabric clock
``hclk`` and shares the fabric reset ``hresetn`` with its master. The design, its sizes and its budgets are given in
*txg Specification*.

Byte order is little-endian on every bus, so byte i of a bus occupies bits 8i + 7 to 8i. Every output is driven from a
flop. The port widths do not depend on the queue count, and the queue fields are wide enough for the largest build of
64 queues. The block is built with QUEUES = 8, and every value below that depends on QUEUES is given for that build.

2. Ports
========

2.1 Clocks and resets
---------------------

The clock and reset ports are listed below.

+-------------+-----------+-------+---------------------------------------------------+
| Name        | Direction | Width | Meaning                                           |
+=============+===========+=======+===================================================+
| ``clk``     | in        | 1     | Core clock, 1.45 GHz                              |
+-------------+-----------+-------+---------------------------------------------------+
| ``rst_n``   | in        | 1     | Core reset, active low, synchronous to ``clk``    |
+-------------+-----------+-------+---------------------------------------------------+
| ``hclk``    | in        | 1     | Fabric clock, 400 MHz, asynchronous to ``clk``    |
+-------------+-----------+-------+---------------------------------------------------+
| ``hresetn`` | in        | 1     | Fabric reset, active low, synchronous to ``hclk`` |
+-------------+-----------+-------+---------------------------------------------------+

2.2 Doorbell
------------

The doorbell ports are listed below.

+--------------+-----------+-------+-------------------------------------------------------+
| Name         | Direction | Width | Meaning                                               |
+==============+===========+=======+=======================================================+
| ``db_valid`` | in        | 1     | Doorbell valid                                        |
+--------------+-----------+-------+-------------------------------------------------------+
| ``db_ready`` | out       | 1     | High whenever the core ports are enabled (section 10) |
+--------------+-----------+-------+-------------------------------------------------------+
| ``db_data``  | in        | 32    | {wrap [31], offset [30:16], queue [15:0]} (section 4) |
+--------------+-----------+-------+-------------------------------------------------------+

2.3 AXI4 read master
--------------------

The read master ports are listed below.

+----------------------+-----------+-------+-------------------------------------------------------+
| Name                 | Direction | Width | Meaning                                               |
+======================+===========+=======+=======================================================+
| ``m_axi_rd_arvalid`` | out       | 1     | Read address valid                                    |
+----------------------+-----------+-------+-------------------------------------------------------+
| ``m_axi_rd_arready`` | in        | 1     | Read address ready                                    |
+----------------------+-----------+-------+-------------------------------------------------------+
| ``m_axi_rd_arid``    | out       | 8     | Read ID (section 3)                                   |
+----------------------+-----------+-------+-------------------------------------------------------+
| ``m_axi_rd_araddr``  | out       | 64    | Byte address of the read                              |
+----------------------+-----------+-------+-------------------------------------------------------+
| ``m_axi_rd_arlen``   | out       | 8     | Beats less one, at most 63                            |
+----------------------+-----------+-------+-------------------------------------------------------+
| ``m_axi_rd_arcache`` | out       | 4     | AXI_ATTR.ARCACHE, taken as in section 2.8             |
+----------------------+-----------+-------+-------------------------------------------------------+
| ``m_axi_rd_arprot``  | out       | 3     | AXI_ATTR.ARPROT, taken as in section 2.8              |
+----------------------+-----------+-------+-------------------------------------------------------+
| ``m_axi_rd_rvalid``  | in        | 1     | Read data valid                                       |
+----------------------+-----------+-------+-------------------------------------------------------+
| ``m_axi_rd_rready``  | out       | 1     | Read data ready, low while the skid buffer is full    |
+----------------------+-----------+-------+-------------------------------------------------------+
| ``m_axi_rd_rid``     | in        | 8     | ID of the beat                                        |
+----------------------+-----------+-------+-------------------------------------------------------+
| ``m_axi_rd_rdata``   | in        | 512   | One aligned 64-byte beat                              |
+----------------------+-----------+-------+-------------------------------------------------------+
| ``m_axi_rd_rresp``   | in        | 2     | Response, anything but OKAY is an error (section 5.3) |
+----------------------+-----------+-------+-------------------------------------------------------+
| ``m_axi_rd_rlast``   | in        | 1     | Last beat of the burst                                |
+----------------------+-----------+-------+-------------------------------------------------------+

2.4 AXI4 write master
---------------------

The write master ports are listed below.

+----------------------+-----------+-------+-----------------------------------------------------+
| Name                 | Direction | Width | Meaning                                             |
+======================+===========+=======+=====================================================+
| ``m_axi_wr_awvalid`` | out       | 1     | Write address valid                                 |
+----------------------+-----------+-------+-----------------------------------------------------+
| ``m_axi_wr_awready`` | in        | 1     | Write address ready                                 |
+----------------------+-----------+-------+-----------------------------------------------------+
| ``m_axi_wr_awaddr``  | out       | 64    | Address of the used element                         |
+----------------------+-----------+-------+-----------------------------------------------------+
| ``m_axi_wr_awcache`` | out       | 4     | AXI_ATTR.AWCACHE, taken as in section 2.8           |
+----------------------+-----------+-------+-----------------------------------------------------+
| ``m_axi_wr_awprot``  | out       | 3     | AXI_ATTR.AWPROT, taken as in section 2.8            |
+----------------------+-----------+-------+-----------------------------------------------------+
| ``m_axi_wr_wvalid``  | out       | 1     | Write data valid                                    |
+----------------------+-----------+-------+-----------------------------------------------------+
| ``m_axi_wr_wready``  | in        | 1     | Write data ready                                    |
+----------------------+-----------+-------+-----------------------------------------------------+
| ``m_axi_wr_wdata``   | out       | 128   | The used element (section 6)                        |
+----------------------+-----------+-------+-----------------------------------------------------+
| ``m_axi_wr_bvalid``  | in        | 1     | Write response valid                                |
+----------------------+-----------+-------+-----------------------------------------------------+
| ``m_axi_wr_bready``  | out       | 1     | Write response ready                                |
+----------------------+-----------+-------+-----------------------------------------------------+
| ``m_axi_wr_bresp``   | in        | 2     | Response, anything but OKAY is an error (section 6) |
+----------------------+-----------+-------+-----------------------------------------------------+

2.5 AXI4-Stream master
----------------------

The stream ports are listed below.

+-------------------+-----------+-------+------------------------------------------+
| Name              | Direction | Width | Meaning                                  |
+===================+===========+=======+==========================================+
| ``m_axis_tvalid`` | out       | 1     | Beat valid                               |
+-------------------+-----------+-------+------------------------------------------+
| ``m_axis_tready`` | in        | 1     | Beat ready                               |
+-------------------+-----------+-------+------------------------------------------+
| ``m_axis_tdata``  | out       | 512   | Packet bytes from byte 12 on             |
+-------------------+-----------+-------+------------------------------------------+
| ``m_axis_tkeep``  | out       | 64    | Valid lanes of the beat                  |
+-------------------+-----------+-------+------------------------------------------+
| ``m_axis_tlast``  | out       | 1     | Last beat of the packet                  |
+-------------------+-----------+-------+------------------------------------------+
| ``m_axis_tuser``  | out       | 103   | Header, queue and error flag (section 7) |
+-------------------+-----------+-------+------------------------------------------+

2.6 AHB-Lite slave
------------------

The AHB-Lite ports are listed below. HPROT, HBURST and HMASTLOCK are not ports, and a burst is served as single
transfers.

+---------------------+-----------+-------+-----------------------------------------------------+
| Name                | Direction | Width | Meaning                                             |
+=====================+===========+=======+=====================================================+
| ``s_ahb_hsel``      | in        | 1     | Slave select                                        |
+---------------------+-----------+-------+-----------------------------------------------------+
| ``s_ahb_haddr``     | in        | 11    | Byte address                                        |
+---------------------+-----------+-------+-----------------------------------------------------+
| ``s_ahb_htrans``    | in        | 2     | Transfer type                                       |
+---------------------+-----------+-------+-----------------------------------------------------+
| ``s_ahb_hwrite``    | in        | 1     | Write                                               |
+---------------------+-----------+-------+-----------------------------------------------------+
| ``s_ahb_hsize``     | in        | 3     | Transfer size, 2 (32 bits) is the only one accepted |
+---------------------+-----------+-------+-----------------------------------------------------+
| ``s_ahb_hwdata``    | in        | 32    | Write data                                          |
+---------------------+-----------+-------+-----------------------------------------------------+
| ``s_ahb_hready``    | in        | 1     | Previous transfer complete on the bus               |
+---------------------+-----------+-------+-----------------------------------------------------+
| ``s_ahb_hreadyout`` | out       | 1     | Transfer complete, high during the fabric reset     |
+---------------------+-----------+-------+-----------------------------------------------------+
| ``s_ahb_hresp``     | out       | 1     | ERROR response                                      |
+---------------------+-----------+-------+-----------------------------------------------------+
| ``s_ahb_hrdata``    | out       | 32    | Read data                                           |
+---------------------+-----------+-------+-----------------------------------------------------+

2.7 Scan
--------

The scan ports are listed below. They serve the test of the manufactured die and are held at 0 in functional use.

+--------------+-----------+-------+------------------------------------------------------------------+
| Name         | Direction | Width | Meaning                                                          |
+==============+===========+=======+==================================================================+
| ``scan_en``  | in        | 1     | Scan enable, also opens every clock gate                         |
+--------------+-----------+-------+------------------------------------------------------------------+
| ``scan_in``  | in        | 16    | Chain inputs, chains 0 to 14 on ``clk`` and chain 15 on ``hclk`` |
+--------------+-----------+-------+------------------------------------------------------------------+
| ``scan_out`` | out       | 16    | Chain outputs, tied low in the RTL and stitched by the flow      |
+--------------+-----------+-------+------------------------------------------------------------------+

2.8 Fixed AXI attributes
------------------------

The fixed AXI attributes are left off the ports, and integration ties them as listed below. Cache and protection
attributes are ports, driven from AXI_ATTR. A read takes AXI_ATTR when the read master accepts its request, and a used
element when it is launched; a request that then waits for ARREADY or AWREADY keeps that value.

+------------------------------+--------------+-----------------------------------------------------------+
| Signal                       | Value        | Reason                                                    |
+==============================+==============+===========================================================+
| ARSIZE                       | 6 (64 bytes) | Every read beat is a whole 64-byte beat                   |
+------------------------------+--------------+-----------------------------------------------------------+
| ARBURST                      | INCR         | Reads are linear                                          |
+------------------------------+--------------+-----------------------------------------------------------+
| AWSIZE                       | 4 (16 bytes) | A used element is 16 bytes                                |
+------------------------------+--------------+-----------------------------------------------------------+
| AWBURST                      | INCR         | A used element is one beat                                |
+------------------------------+--------------+-----------------------------------------------------------+
| AWLEN                        | 0            | A used element is one beat                                |
+------------------------------+--------------+-----------------------------------------------------------+
| AWID                         | 0            | The write master uses one ID, so BID is not a port either |
+------------------------------+--------------+-----------------------------------------------------------+
| WSTRB                        | all ones     | A used element is written whole                           |
+------------------------------+--------------+-----------------------------------------------------------+
| WLAST                        | 1            | Every write is one beat                                   |
+------------------------------+--------------+-----------------------------------------------------------+
| ARLOCK, AWLOCK               | 0            | No exclusive access                                       |
+------------------------------+--------------+-----------------------------------------------------------+
| QOS, REGION and USER signals | 0            | Not used                                                  |
+------------------------------+--------------+-----------------------------------------------------------+

3. AXI IDs
==========

The read ID is 8 bits wide and is assigned as listed below. A queue can have up to 8 descriptor reads in flight, all
with the queue's own ID (``WINDOW_DEPTH`` / 8 in *txg Specification*, section 1.1). A payload tag has at most one read
in flight, so the ID of a payload read in flight is unique.

+-----------+----------------------------------------------------------------------------------------------------------+
| ARID      | Reads                                                                                                    |
+===========+==========================================================================================================+
| 0 to 7    | Descriptor reads, ring or table, of queue ARID, up to 8 in flight for each ID                            |
+-----------+----------------------------------------------------------------------------------------------------------+
| 8 to 63   | Not used (descriptor reads of queues 8 to 63 in a build with more queues)                                |
+-----------+----------------------------------------------------------------------------------------------------------+
| 64 to 255 | Payload reads of tag ARID - 64 (192 tags)                                                                |
+-----------+----------------------------------------------------------------------------------------------------------+

The host may return the bursts of different IDs in any order, and may interleave their R beats in any way. The bursts
of one ID must return in the order of their requests, each whole before the next, and RLAST marks the last beat of
each burst. The block relies on this order to take a queue's descriptor reads in ring order. The writes use one ID and
complete in order. Up to 16 writes can be outstanding, with AW and W issued before their B.

4. Doorbell
===========

A doorbell is a 32-bit word in the packed-ring notification format, as listed below.

+-------+--------+-----------------------------------------------+
| Bits  | Field  | Meaning                                       |
+=======+========+===============================================+
| 31    | wrap   | Driver's wrap counter at the offset           |
+-------+--------+-----------------------------------------------+
| 30:16 | offset | Ring position of the driver's next descriptor |
+-------+--------+-----------------------------------------------+
| 15:0  | queue  | Queue number                                  |
+-------+--------+-----------------------------------------------+

The doorbell intake registers the doorbell, then stores offset and wrap as the queue's published position and sets its
wake bit. A later doorbell overwrites an earlier one, so the latest wins. ``db_ready`` is high whenever the core ports
are enabled, and a doorbell is not refused for lack of space. A doorbell for a queue number of QUEUES or more (8 or
more as built) is dropped and sets ERROR.DOORBELL.

Doorbells are accepted and stored in every queue state. When a queue becomes stopped, its published position is reset
to offset 0 and wrap 1 in that same cycle, which equals a fresh fetch position and so publishes nothing. A doorbell
stored in that same cycle wins over the reset. A doorbell rung while the queue is stopped is therefore kept and acted
on at enable, and a doorbell stored while the queue drains, before that cycle, is erased by the stop. After a stop,
the driver must follow the rule of section 9.2 before it enables the queue again.

The offset must be less than the queue's RING_SIZE. The outcome of a larger offset is not specified, and the testbench
does not drive one.

5. Host reads
=============

5.1 Descriptor reads
--------------------

A descriptor read fetches ring entries or indirect table entries of one queue, with ARID equal to the queue number. It
starts at a 16-byte aligned address, has one or two beats (ARLEN 0 or 1) and does not cross a 4 KB boundary or the
ring end. A ring read covers no entry beyond the published offset. The sizes of ring and table reads are given in
*txg Specification*, sections 5.2 and 5.5.

The ring reads that a queue has in flight (section 3) cover consecutive runs of ring entries and are issued in ring
order, and the block takes their responses in the order of the requests. A table read is issued only while no other
descriptor read of the queue is in flight, so a queue has one table read in flight at most. When a read ends early
(*txg Specification*, section 5.3), the queue's later reads in flight are still accepted and their data are discarded.
Unless the read ended with a guest error, their entries are read again later, so a ring entry can be read more than
once.

A descriptor is the 16-byte packed-ring format listed below. Its flags used by txg are NEXT (bit 0), WRITE (bit 1),
INDIRECT (bit 2), AVAIL (bit 7) and USED (bit 15).

+----------+------------------------+
| Bytes    | Field                  |
+==========+========================+
| 0 to 7   | Buffer address         |
+----------+------------------------+
| 8 to 11  | Buffer length in bytes |
+----------+------------------------+
| 12 to 13 | Buffer ID              |
+----------+------------------------+
| 14 to 15 | Flags                  |
+----------+------------------------+

5.2 Payload reads
-----------------

A payload read fetches one piece of a fragment, with ARID = 64 + tag. It starts at the piece's byte address, which
need not be aligned. Its beats are whole aligned 64-byte beats, and the bytes of the first beat below the address and
of the last beat past the piece are ignored. A piece is at most 4 KB, does not cross a 4 KB boundary and has at most
64 beats.

5.3 Read errors
---------------

A response other than OKAY on an R beat is an error, with the effects listed below.

+-------------+--------------------------------------------------------------------------------------------------------+
| Read        | Effect                                                                                                 |
+=============+========================================================================================================+
| Descriptor  | The descriptors of the read's earlier beats are kept. The failed beat and the rest of the read are     |
| read        | discarded, and so are the queue's later descriptor reads in flight, which are still accepted. An       |
|             | ERROR entry ends the queue's fetch in place of the failed beat (*txg Specification*, section 5.6).     |
|             | ERROR.AXI_READ is set, and the queue takes a guest error, so GUEST_ERROR and ERROR.GUEST are set and   |
|             | the queue drains.                                                                                      |
+-------------+--------------------------------------------------------------------------------------------------------+
| Descriptor  | A beat that is already being discarded, after an earlier beat or an earlier read of the queue ended    |
| read,       | early, is dropped whatever its response. Its error sets no register bit. Unless the queue's fetch has  |
| discarded   | ended, its entries are read again, and an error response on that read has the effect above.            |
+-------------+--------------------------------------------------------------------------------------------------------+
| Payload     | ERROR.AXI_READ is set, and the packet is sent whole with its error flag on the last beat. The bytes of |
| read        | the failed beats are undefined.                                                                        |
+-------------+--------------------------------------------------------------------------------------------------------+

Descriptors taken from the earlier beats of a failed read stay in the window, but the guest error starts the queue's
drain at once. Of the packets ahead of the ERROR entry, a prefix in ring order, of any length, is sent whole and
returned, and the rest are discarded (section 9.1). A packet that the scheduler has open when it reaches the ERROR entry
is sent and ends with the error flag. No packet after the failed beat is sent.

6. Used elements
================

A used element is one 16-byte write at AWADDR = ring base + 16 x used position, with the data listed below.

+------------+---------+-------------------------------------------------------------------------------------------+
| WDATA bits | Field   | Value                                                                                     |
+============+=========+===========================================================================================+
| 127:112    | Flags   | AVAIL (bit 7) and USED (bit 15) both equal to the queue's used wrap counter, other bits 0 |
+------------+---------+-------------------------------------------------------------------------------------------+
| 111:96     | ID      | Buffer ID of the batch's last packet                                                      |
+------------+---------+-------------------------------------------------------------------------------------------+
| 95:64      | Length  | 0                                                                                         |
+------------+---------+-------------------------------------------------------------------------------------------+
| 63:0       | Address | 0                                                                                         |
+------------+---------+-------------------------------------------------------------------------------------------+

The used position is that of the batch's first descriptor. Used elements of one queue are written in ring order. A B
response other than OKAY sets ERROR.AXI_WRITE. The element is not written again, and the queue goes on.

7. Stream
=========

A packet leaves as one or more 64-byte beats. Bytes 0 to 11 of the packet, the virtio-net header, go to the sideband
on the first beat, and the beats carry packet bytes from byte 12 on. The fields of a beat are listed below.

+--------------------------+-----------+-------------------------------------------------------------------------------+
| Signal                   | Beats     | Content                                                                       |
+==========================+===========+===============================================================================+
| ``m_axis_tdata[511:0]``  | Every     | Lane i of beat k holds packet byte 12 + 64k + i                               |
|                          | beat      |                                                                               |
+--------------------------+-----------+-------------------------------------------------------------------------------+
| ``m_axis_tkeep[63:0]``   | Every     | All ones on every beat but the last. On the last beat, its m bytes set lanes  |
|                          | beat      | 0 to m-1                                                                      |
+--------------------------+-----------+-------------------------------------------------------------------------------+
| ``m_axis_tlast``         | Last beat | 1 on the last beat of the packet, 0 on the others                             |
+--------------------------+-----------+-------------------------------------------------------------------------------+
| ``m_axis_tuser[95:0]``   | First     | Header byte i at bits 8i + 7 to 8i, zero on the other beats                   |
|                          | beat      |                                                                               |
+--------------------------+-----------+-------------------------------------------------------------------------------+
| ``m_axis_tuser[101:96]`` | Every     | Queue number                                                                  |
|                          | beat      |                                                                               |
+--------------------------+-----------+-------------------------------------------------------------------------------+
| ``m_axis_tuser[102]``    | Last beat | Error flag, zero on the other beats                                           |
+--------------------------+-----------+-------------------------------------------------------------------------------+

Lanes whose tkeep bit is 0 carry no data and are not checked. The special packets are listed below.

+---------------------------------+------------------------------------------------------------------------------------+
| Packet                          | Stream                                                                             |
+=================================+====================================================================================+
| Exactly 12 bytes                | One beat with tkeep = 0 and tlast = 1, header in tuser                             |
+---------------------------------+------------------------------------------------------------------------------------+
| Shorter than 12 bytes (a guest  | One beat with tkeep = 0, tlast = 1 and error = 1. Header bytes beyond the packet's |
| error)                          | length are zero.                                                                   |
+---------------------------------+------------------------------------------------------------------------------------+
| Guest error with no packet open | Nothing, or one beat with tkeep = 0, tlast = 1, error = 1 and a zero header, queue |
|                                 | number in tuser, if the scheduler had picked the queue before the drain began      |
+---------------------------------+------------------------------------------------------------------------------------+
| Guest error in an open packet   | The bytes gathered so far, with error = 1 on the last beat                         |
+---------------------------------+------------------------------------------------------------------------------------+

Packets of one queue leave in ring order. The beats of a packet are contiguous, so packets of different queues never
interleave. The order between queues is free (round robin among ready queues).

8. Registers
============

8.1 Access
----------

Registers are 32-bit words at ``s_ahb_haddr[10:0]``. Only 32-bit accesses (HSIZE = 2) at word-aligned addresses are
accepted. Any other size, a misaligned or unmapped address, or a queue number of QUEUES or more (offsets 0x480 to
0x7FC at QUEUES = 8) gives an ERROR response with no effect. ERROR is the two-cycle AHB response, and IDLE and BUSY
transfers get a zero-wait OKAY.

Fabric registers (ID, STATUS, QUEUES) answer at once, whatever the state of the core. A write to them is ignored with
OKAY. Core registers are reached through the crossing, with HREADYOUT low for about five fabric clocks (estimate).
While the core is in reset, as STATUS.CORE_RESET shows, each access to a core register gives ERROR. Writes to
read-only fields and reserved bits are ignored, and reserved bits read 0.

8.2 Register map
----------------

The registers are listed below, where q is a queue number from 0 to 7.

+-------------+--------------+--------+--------+---------------------+-------------------------------------------------+
| Offset      | Name         | Access | Domain | Reset               | Fields                                          |
+=============+==============+========+========+=====================+=================================================+
| 0x000       | ID           | RO     | fabric | 0x54584701          | ID [31:0]                                       |
+-------------+--------------+--------+--------+---------------------+-------------------------------------------------+
| 0x004       | STATUS       | RO     | fabric | Core reset state    | CORE_RESET [0]                                  |
+-------------+--------------+--------+--------+---------------------+-------------------------------------------------+
| 0x008       | QUEUES       | RO     | fabric | QUEUES (0x00000008) | QUEUES [6:0]                                    |
+-------------+--------------+--------+--------+---------------------+-------------------------------------------------+
| 0x010       | AXI_ATTR     | RW     | core   | 0x00002323          | ARCACHE [3:0], ARPROT [6:4], AWCACHE [11:8],    |
|             |              |        |        |                     | AWPROT [14:12]                                  |
+-------------+--------------+--------+--------+---------------------+-------------------------------------------------+
| 0x014       | BATCH        | RW     | core   | 0x01000008          | COUNT [7:0], TIMEOUT [31:16]                    |
+-------------+--------------+--------+--------+---------------------+-------------------------------------------------+
| 0x018       | ERROR        | RW1C   | core   | 0x00000000          | DOORBELL [0], AXI_READ [1], AXI_WRITE [2],      |
|             |              |        |        |                     | GUEST [3]                                       |
+-------------+--------------+--------+--------+---------------------+-------------------------------------------------+
| 0x400 + 16q | RING_BASE_LO | RW     | core   | 0x00000000          | BASE [31:4]                                     |
+-------------+--------------+--------+--------+---------------------+-------------------------------------------------+
| 0x404 + 16q | RING_BASE_HI | RW     | core   | 0x00000000          | BASE [31:0]                                     |
+-------------+--------------+--------+--------+---------------------+-------------------------------------------------+
| 0x408 + 16q | RING_SIZE    | RW     | core   | 0x00000001          | SIZE [15:0]                                     |
+-------------+--------------+--------+--------+---------------------+-------------------------------------------------+
| 0x40C + 16q | CONTROL      | RW     | core   | 0x00000002          | ENABLE [0], STOPPED [1], GUEST_ERROR [2]        |
+-------------+--------------+--------+--------+---------------------+-------------------------------------------------+

8.3 Fields
----------

The fields of each register are listed below. Bits not listed are reserved.

+--------------+-------+-------------+--------+------------+-----------------------------------------------------------+
| Register     | Bits  | Field       | Access | Reset      | Meaning                                                   |
+==============+=======+=============+========+============+===========================================================+
| ID           | 31:0  | ID          | RO     | 0x54584701 | Identification                                            |
+--------------+-------+-------------+--------+------------+-----------------------------------------------------------+
| STATUS       | 0     | CORE_RESET  | RO     |            | 1 while the core domain is in reset, through a two-stage  |
|              |       |             |        |            | synchroniser                                              |
+--------------+-------+-------------+--------+------------+-----------------------------------------------------------+
| QUEUES       | 6:0   | QUEUES      | RO     | 8          | Number of queues of the build, 8 to 64                    |
+--------------+-------+-------------+--------+------------+-----------------------------------------------------------+
| AXI_ATTR     | 3:0   | ARCACHE     | RW     | 0x3        | ARCACHE of every read                                     |
+--------------+-------+-------------+--------+------------+-----------------------------------------------------------+
| AXI_ATTR     | 6:4   | ARPROT      | RW     | 0x2        | ARPROT of every read                                      |
+--------------+-------+-------------+--------+------------+-----------------------------------------------------------+
| AXI_ATTR     | 11:8  | AWCACHE     | RW     | 0x3        | AWCACHE of every write                                    |
+--------------+-------+-------------+--------+------------+-----------------------------------------------------------+
| AXI_ATTR     | 14:12 | AWPROT      | RW     | 0x2        | AWPROT of every write                                     |
+--------------+-------+-------------+--------+------------+-----------------------------------------------------------+
| BATCH        | 7:0   | COUNT       | RW     | 8          | Packets per used element, 0 acts as 1                     |
+--------------+-------+-------------+--------+------------+-----------------------------------------------------------+
| BATCH        | 31:16 | TIMEOUT     | RW     | 256        | Batch time-out in core clocks, 0 acts as 1                |
+--------------+-------+-------------+--------+------------+-----------------------------------------------------------+
| ERROR        | 0     | DOORBELL    | RW1C   | 0          | A doorbell named a queue of QUEUES or more                |
+--------------+-------+-------------+--------+------------+-----------------------------------------------------------+
| ERROR        | 1     | AXI_READ    | RW1C   | 0          | An R beat had an error response                           |
+--------------+-------+-------------+--------+------------+-----------------------------------------------------------+
| ERROR        | 2     | AXI_WRITE   | RW1C   | 0          | A B response was an error                                 |
+--------------+-------+-------------+--------+------------+-----------------------------------------------------------+
| ERROR        | 3     | GUEST       | RW1C   | 0          | A queue took a guest error                                |
+--------------+-------+-------------+--------+------------+-----------------------------------------------------------+
| RING_BASE_LO | 31:4  | BASE        | RW     | 0          | Ring base address bits 31:4 (bits 3:0 read 0)             |
+--------------+-------+-------------+--------+------------+-----------------------------------------------------------+
| RING_BASE_HI | 31:0  | BASE        | RW     | 0          | Ring base address bits 63:32                              |
+--------------+-------+-------------+--------+------------+-----------------------------------------------------------+
| RING_SIZE    | 15:0  | SIZE        | RW     | 1          | Ring size in descriptors, 1 to 32768                      |
+--------------+-------+-------------+--------+------------+-----------------------------------------------------------+
| CONTROL      | 0     | ENABLE      | RW     | 0          | Queue enable                                              |
+--------------+-------+-------------+--------+------------+-----------------------------------------------------------+
| CONTROL      | 1     | STOPPED     | RO     | 1          | The queue is stopped                                      |
+--------------+-------+-------------+--------+------------+-----------------------------------------------------------+
| CONTROL      | 2     | GUEST_ERROR | RO     | 0          | The queue took a guest error, cleared when it is enabled  |
+--------------+-------+-------------+--------+------------+-----------------------------------------------------------+

The accuracy of the batch time-out is given in *txg Specification*, section 6.3.

8.4 Write rules
---------------

RING_BASE_LO, RING_BASE_HI and RING_SIZE of a queue are written only while its STOPPED is 1. A write at any other time
gives ERROR and changes nothing. A write of RING_SIZE whose 32-bit value lies outside 1 to 32768 gives ERROR.

A write of CONTROL has the outcome listed below, by the queue's state before it.

+----------+----------------+----------+-------------------------------------------------------------------------------+
| State    | ENABLE written | Response | Effect                                                                        |
+==========+================+==========+===============================================================================+
| Stopped  | 1              | OKAY     | The queue is enabled. STOPPED falls and GUEST_ERROR is cleared in the same    |
|          |                |          | write.                                                                        |
+----------+----------------+----------+-------------------------------------------------------------------------------+
| Stopped  | 0              | OKAY     | None                                                                          |
+----------+----------------+----------+-------------------------------------------------------------------------------+
| Enabled  | 1              | OKAY     | None                                                                          |
+----------+----------------+----------+-------------------------------------------------------------------------------+
| Enabled  | 0              | OKAY     | The drain starts                                                              |
+----------+----------------+----------+-------------------------------------------------------------------------------+
| Draining | 1              | ERROR    | None                                                                          |
+----------+----------------+----------+-------------------------------------------------------------------------------+
| Draining | 0              | OKAY     | None                                                                          |
+----------+----------------+----------+-------------------------------------------------------------------------------+

9. Queue states
===============

A queue is in one of three states, read from CONTROL as listed below.

+----------+--------+---------+--------------------------+---------------------------+--------------------+
| State    | ENABLE | STOPPED | Fetch                    | Packets                   | Used elements      |
+==========+========+=========+==========================+===========================+====================+
| Stopped  | 0      | 1       | None                     | None                      | None               |
+----------+--------+---------+--------------------------+---------------------------+--------------------+
| Enabled  | 1      | 0       | Ring and table reads     | Started and sent          | Written per batch  |
+----------+--------+---------+--------------------------+---------------------------+--------------------+
| Draining | 0      | 0       | Only for the open packet | Started ones are finished | Open batch written |
+----------+--------+---------+--------------------------+---------------------------+--------------------+

A queue leaves reset stopped. It is enabled by a write of ENABLE = 1, and starts to drain when ENABLE is written 0 or
when it takes a guest error. A guest error sets the queue's GUEST_ERROR and ERROR.GUEST, and clears its ENABLE through
the configuration port.

9.1 Drain
---------

A draining queue behaves as follows.

* No new packet of the queue is started and no new ring read is issued. A ring read decided before the drain began
  is still issued. If the scheduler has a packet of the queue open, the prefetcher goes on fetching for it only while
  the window holds no packet end, that is until that packet's last descriptor (end of chain or of indirect table) is
  in the window.
* Descriptor reads in flight complete, and their data is written to the window or discarded.
* Payload reads of started packets complete, and the packets are sent whole on the stream.
* The open batch is written as a used element after its last packet, and each write of the queue gets its B response.

When all of this is done, the queue's window is flushed, its published, fetch and used positions are reset to offset 0
and wrap 1, and STOPPED rises. Descriptors in the window that no started packet needed are discarded, and are neither
sent nor returned as used. After STOPPED is read as 1, no read or write of the queue's old ring follows, and a new
ring can be programmed and enabled. STOPPED can rise while up to the output FIFO's 8 beats of the queue's packets wait
for ``m_axis_tready``. They leave whole and in order after it.

9.2 Doorbells around a stop
---------------------------

The block cannot tell a late doorbell of a queue's old ring from an early one of its new ring. The driver and the
integration must therefore keep the following rule:

* Doorbells from the driver reach the block in the order in which the driver sent them.
* After the queue has stopped (STOPPED read as 1, whether the driver cleared ENABLE or a guest error did) and before
  it sets ENABLE again, the driver clears the ring (AVAIL and USED of every entry set to 0), programs the ring
  registers and sends one doorbell for the fresh position (offset 0, wrap 1).
* That doorbell completes its handshake on the doorbell port before the CONTROL write that sets ENABLE takes effect
  in the core. Where doorbells and AHB writes travel by different paths, the integration must keep this order.

A doorbell of the old ring can still arrive after the queue has stopped, for instance one sent just before a guest
error. It is kept as the published position (section 4), and the doorbell for the fresh position replaces it, so the
new ring starts with nothing published. The driver can then publish entries and ring before or after the enable.

If the rule is broken, a late doorbell of the old ring stays published when the queue is enabled, or an older doorbell
overtakes a newer one. The published position then differs from the one the driver last sent. The prefetcher reads
entries that the driver has not made available and holds the queue in back-off while they stay so. A chain that the
driver writes across the stale position is read up to it and ends with NEXT set, which is a guest error, so the queue
of a correct driver stops with GUEST_ERROR. If the ring is not cleared, an entry whose new flags have not yet reached
memory still holds flags of the old ring, which can read as available in wrap 1, and the old descriptor is sent in its
place.

10. Resets at the ports
=======================

The edges of each clock are numbered from the first rising edge that samples its reset low (edge 0). L is the number
of edges that sample it low, at least 11 for ``rst_n`` and 4 for ``hresetn``, as derived in *txg Specification*,
section 7.4. The core ports behave as listed below.

+-----------+----------------------------------------------------------------------------------------------------------+
| Edge      | Core ports                                                                                               |
+===========+==========================================================================================================+
| 0         | A handshake at this edge completes, and its data is then lost in the reset.                              |
+-----------+----------------------------------------------------------------------------------------------------------+
| 1 to L+1  | ``db_ready``, ``m_axi_rd_arvalid``, ``m_axi_rd_rready``, ``m_axi_wr_awvalid``, ``m_axi_wr_wvalid``,      |
|           | ``m_axi_wr_bready`` and ``m_axis_tvalid`` are low, so no handshake completes.                            |
+-----------+----------------------------------------------------------------------------------------------------------+
| L+2 on    | Handshakes can complete. A doorbell offered after edge L is taken at edge L + 2.                         |
+-----------+----------------------------------------------------------------------------------------------------------+

The AHB port behaves as listed below.

+-----------+--------------------------------------------------------------------------------------------+
| Edge      | AHB port                                                                                   |
+===========+============================================================================================+
| 0         | A transfer whose address phase is sampled here completes with OKAY and has no effect. A    |
|           | core register write whose address phase is sampled at edge -1 has no effect; one sampled   |
|           | earlier is in flight.                                                                      |
+-----------+--------------------------------------------------------------------------------------------+
| 1 to L    | HREADYOUT is high and HRESP is OKAY. Address phases are ignored.                           |
+-----------+--------------------------------------------------------------------------------------------+
| L+1 on    | Address phases are taken. A core register access is carried through the crossing as usual. |
+-----------+--------------------------------------------------------------------------------------------+

No control output is unknown after edge 1. Data, address and ID outputs are not defined while their valid is low.
After a core reset, STATUS.CORE_RESET falls within three fabric clocks of core edge L + 1, and accesses to core
registers give ERROR until it does. The effects of each reset alone are given in *txg Specification*, section 7.3.

11. Requests that meet
======================

Where two requests can meet on one address or resource, the outcome is fixed or the order is free, as listed below.

+-----------------------------+----------------------------------------------------------------------------------------+
| Requests                    | Outcome                                                                                |
+=============================+========================================================================================+
| A doorbell and a prefetch   | The doorbell is stored and its wake bit stays set. The take uses the published         |
| take of the same queue in   | position from before the doorbell, and the queue stays eligible while its fetch        |
| one cycle                   | position differs from the new one, so no entry is stranded.                            |
+-----------------------------+----------------------------------------------------------------------------------------+
| Two doorbells of one queue  | The later one wins. A correct driver's offsets only move forward.                      |
+-----------------------------+----------------------------------------------------------------------------------------+
| Configuration against the   | Each field is written through one port only, so writes cannot collide. A read of a row |
| three context ports         | in the cycle of a write to it returns the old value. A stop of the queue wins over a   |
|                             | port write to the same row in the same cycle.                                          |
+-----------------------------+----------------------------------------------------------------------------------------+
| A configuration write and a | The guest error is applied first. The write then meets a draining queue, so ENABLE = 1 |
| guest error on the same     | gives ERROR.                                                                           |
| queue's CONTROL             |                                                                                        |
+-----------------------------+----------------------------------------------------------------------------------------+
| Prefetcher write and        | The window takes up to two writes a cycle, one on each bank. A pop wins its bank, and  |
| scheduler pop on one window | the write on it waits one cycle. A write on the other bank proceeds if it is the       |
|                             | earlier of the two.                                                                    |
| bank                        |                                                                                        |
+-----------------------------+----------------------------------------------------------------------------------------+
| Read and write on the       | A read and a write on different columns are both performed in the cycle. Where they    |
| payload buffer              | share a column, the read is performed and the write waits in the beat holds, unless    |
|                             | the write was granted a clock earlier (four holds full, or a pair held). A granted     |
|                             | write is performed and holds any read back one clock. A read covers only bytes that    |
|                             | have landed, and a slot is freed only when the read of its last bytes has been taken,  |
|                             | so no read and write meet on one slot.                                                 |
+-----------------------------+----------------------------------------------------------------------------------------+
| R beats of several IDs      | Accepted in any interleaving and routed by ID. Two consecutive beats of one payload    |
| interleaved                 | tag are written together, and a split pair is written as two writes. The data are the  |
|                             | same either way.                                                                       |
+-----------------------------+----------------------------------------------------------------------------------------+
| A used element write and a  | Independent, and the order is free. A doorbell in the cycle in which a batch could end |
| new doorbell                | on an idle queue may or may not end it, and both outcomes are correct.                 |
+-----------------------------+----------------------------------------------------------------------------------------+
| A used element write and a  | A ring read covers only entries that the driver published after reusing them, and the  |
| ring read of the same entry | driver reuses an entry only after its used element. The flag check finds a used        |
|                             | element unavailable.                                                                   |
+-----------------------------+----------------------------------------------------------------------------------------+
| A doorbell and a queue stop | A doorbell in the cycle of the stop wins over the reset of the published position. One |
|                             | stored earlier in the drain is erased. One stored after the stop is kept for the next  |
|                             | enable. Under the rule of section 9.2, the doorbell for the fresh position replaces a  |
|                             | kept doorbell of the old ring before the enable.                                       |
+-----------------------------+----------------------------------------------------------------------------------------+
| An enable write and a drain | While the queue drains, ENABLE = 1 gives ERROR and ENABLE = 0 is a no-op. Once STOPPED |
|                             | has risen, ENABLE = 1 starts the queue. A write in the cycle that ends the drain meets |
|                             | the state from before that cycle.                                                      |
+-----------------------------+----------------------------------------------------------------------------------------+
| A write of ERROR and a new  | The bit stays set.                                                                     |
| error of the same bit       |                                                                                        |
+-----------------------------+----------------------------------------------------------------------------------------+
| A register write and        | Each read, write and batch uses either the old or the new value of the register.       |
| traffic                     |                                                                                        |
+-----------------------------+----------------------------------------------------------------------------------------+
