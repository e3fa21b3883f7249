.. ==========================================================================
.. interface.rst   Edgero-PME ports, registers and ordering rules
.. ==========================================================================

=====================================
Edgero-PME interface specification
=====================================

1. Overview
===========

Edgero-PME copies 4 KB pages inside the device memory of the expander. Host
software writes 128-bit descriptors into a ring in device memory and advances
a producer index over AHB-Lite. The engine reads the descriptors through its
memory read port, copies each page as 64 line reads and 64 line writes of
64 bytes, and reports each finished page to the CXL controller over the commit
channel. This document gives everything that is seen at the ports and
registers, fully enough to build a checker from. Internal structure is in the
design specification.

Three clocks enter the block, and they are asynchronous to each other.

============  ===========  ==========================================================
Clock         Period       Ports timed by it
============  ===========  ==========================================================
``eng_clk``   889 ps       ``mem_*``, ``eng_rst_n``
``cxl_clk``   1000 ps      ``cmt_*``, ``cxl_rst_n``
``fab_clk``   2500 ps      ``ahb_*``, ``fab_rst_n``
============  ===========  ==========================================================

In scan shift mode the three clock ports carry ``scan_clk`` (10 ns).

Every transfer on a port is sampled on the rising edge of its clock. All
ports are active high except the resets. Address, tag and data outputs are
undefined while their valid is low, and ``ahb_hrdata`` is undefined outside
the data phase of a read, so a four-state simulation may show them unknown
after reset. Valid, ready and response outputs are never unknown once the
reset of their clock has ended.

2. Descriptor format
====================

A descriptor is 128 bits, stored little-endian at a 16-byte aligned address.
Byte addresses are 52 bits, a page number is 40 bits (byte address bits 51:12)
and a line address is 46 bits (byte address bits 51:6).

=========  ==================  ============================================
Bits       Field               Meaning
=========  ==================  ============================================
39:0       ``source``          page number that is read
79:40      ``destination``     page number that is written
95:80      ``batch``           returned unchanged in the commit record
127:96     ``tag``             returned unchanged in the commit record
=========  ==================  ============================================

A page is copied line by line. Line ``n`` of a move (0 to 63) reads line
address ``{source, n}`` and writes line address ``{destination, n}``. The
engine does not look inside the data.

3. Ports
========

3.1 Clocks, resets and scan
---------------------------

The following table lists the clock, reset and scan ports.

=================  =====  =======  ==========================================================
Port               Dir    Width    Function
=================  =====  =======  ==========================================================
``eng_clk``        in     1        engine clock, south edge middle
``eng_rst_n``      in     1        engine reset, active low, asynchronous assertion
``cxl_clk``        in     1        commit channel clock
``cxl_rst_n``      in     1        commit channel reset, active low, asynchronous assertion
``fab_clk``        in     1        register clock
``fab_rst_n``      in     1        register reset, active low, asynchronous assertion
``scan_en``        in     1        scan shift enable; holds every clock gate open
``scan_in``        in     18       chain inputs: 15:0 ``eng_clk``, 16 ``cxl_clk``, 17 ``fab_clk``
``scan_out``       out    18       chain outputs, same order
=================  =====  =======  ==========================================================

``scan_en`` must be low in functional operation. The chains are stitched
after synthesis, so ``scan_out`` is driven low in the RTL.

3.2 Memory read port (``eng_clk``)
----------------------------------

The read port carries line reads for page data and for descriptors. It is
credit based and has no ready signal. The memory fabric has 16 bank queues.
The queue of a request is line address bits 9:6 (page number bits 3:0).

=========================  =====  =======  ====================================================
Port                       Dir    Width    Function
=========================  =====  =======  ====================================================
``mem_rd_req_valid``       out    1        a line read request this cycle
``mem_rd_req_addr``        out    46       line address
``mem_rd_req_tag``         out    8        request tag, returned with both beats
``mem_rd_crd_valid``       in     1        one read credit returned this cycle
``mem_rd_crd_queue``       in     4        queue of the returned credit
``mem_rd_ret_valid``       in     1        a read data beat this cycle
``mem_rd_ret_tag``         in     8        tag of the request
``mem_rd_ret_beat``        in     1        beat index: 0 for bytes 31:0 of the line, 1 for bytes 63:32
``mem_rd_ret_data``        in     256      beat data
=========================  =====  =======  ====================================================

Byte ``k`` of a beat is on data bits ``8k+7:8k``, in read return data and
write data (section 3.3) alike.

The rules of the read port are these.

* After ``eng_rst_n`` is released the engine holds 4 read credits for each of
  the 16 queues. A request uses one credit of its queue. The fabric returns
  the credit, one per cycle at most, once the request has left its queue.
* The engine never has more than 4 requests of one queue that are not yet
  matched by a returned credit. A credit that arrives in cycle ``t`` can be
  used by a request in cycle ``t+2`` or later. A credit and a request of the
  same queue in one cycle both count.
* Tag bit 7 is 0 for page data and 1 for descriptors. Tags of requests that
  are outstanding at the same time are distinct.
* The fabric returns both beats of every request exactly once, in any order
  and interleaved with beats of other requests, one beat per cycle at most.
  The engine accepts a beat in every cycle.
* A credit or a beat that the fabric returns while ``eng_rst_n`` is low, or
  that belongs to a request made before the last engine reset, is an error of
  the fabric. The fabric shares ``eng_rst_n`` and discards its own state.

3.3 Memory write port (``eng_clk``)
-----------------------------------

The write port carries line writes. A write credit covers the request and its
two data beats, which follow the request without backpressure.

=========================  =====  =======  ====================================================
Port                       Dir    Width    Function
=========================  =====  =======  ====================================================
``mem_wr_req_valid``       out    1        a line write request this cycle
``mem_wr_req_addr``        out    46       line address
``mem_wr_req_tag``         out    16       request tag, returned with the acknowledgement
``mem_wr_crd_valid``       in     1        one write credit returned this cycle
``mem_wr_crd_queue``       in     4        queue of the returned credit
``mem_wr_dat_valid``       out    1        a write data beat this cycle
``mem_wr_dat_data``        out    256      beat data
``mem_wr_ack_valid``       in     1        one write acknowledged this cycle
``mem_wr_ack_tag``         in     16       tag of the acknowledged request
=========================  =====  =======  ====================================================

The rules of the write port are these.

* After ``eng_rst_n`` is released the engine holds 4 write credits for each
  of the 16 queues. Credits are used and returned as on the read port, with
  the same limit of 4 unmatched requests per queue.
* A request in cycle ``t`` is followed by beat 0 (bytes 31:0) in cycle
  ``t+1`` and beat 1 (bytes 63:32) in cycle ``t+2``. A new request may stand
  in cycle ``t+2``, so the data beats of back-to-back writes are continuous.
* The fabric acknowledges every write exactly once, after its second beat, in
  any order, one acknowledgement per cycle at most. The engine accepts an
  acknowledgement in every cycle.
* Tags of writes that are outstanding at the same time are distinct. Bits
  15:12 of the tag are zero.

3.4 Commit channel (``cxl_clk``)
--------------------------------

Each moved page produces one 64-bit commit record on a valid and ready
channel.

=========================  =====  =======  ====================================================
Port                       Dir    Width    Function
=========================  =====  =======  ====================================================
``cmt_valid``              out    1        a commit record is presented
``cmt_ready``              in     1        the CXL controller takes it
``cmt_data``               out    64       commit record
=========================  =====  =======  ====================================================

The commit record holds the descriptor's own fields and its ring index.

=========  ==================================================================
Bits       Field
=========  ==================================================================
31:0       ``tag`` of the descriptor
47:32      ``batch`` of the descriptor
63:48      ring index of the descriptor (16 bits, see section 4.2)
=========  ==================================================================

A record is transferred in a cycle in which ``cmt_valid`` and ``cmt_ready``
are both high. Once ``cmt_valid`` is high, it and ``cmt_data`` hold until the
transfer, except that ``cxl_rst_n`` withdraws them. A commit is sent only
after every line write of its page has been acknowledged.

3.5 Register port (``fab_clk``)
-------------------------------

The register port is an AHB-Lite slave with 32-bit data.

=========================  =====  =======  ====================================================
Port                       Dir    Width    Function
=========================  =====  =======  ====================================================
``ahb_hsel``               in     1        slave select
``ahb_haddr``              in     8        byte address
``ahb_htrans``             in     2        transfer type; NONSEQ and SEQ start a transfer
``ahb_hwrite``             in     1        write when high
``ahb_hsize``              in     3        transfer size; only 3'b010 (word) is accepted
``ahb_hwdata``             in     32       write data, in the data phase
``ahb_hready``             in     1        the bus's HREADY; an address phase is taken when high
``ahb_hreadyout``          out    1        this slave's HREADY
``ahb_hrdata``             out    32       read data, in the data phase
``ahb_hresp``              out    1        1 for ERROR
=========================  =====  =======  ====================================================

Outside reset, every access that is accepted completes with zero wait states. An access is
answered with the two-cycle ERROR response when its size is not a word, its
address is not word aligned, or its address is not in the register map. Such
an access changes no register. A write to a read-only field is ignored and
answered OKAY. ``ahb_hreadyout`` is high while ``fab_rst_n`` is low and no
access is taken then. The register block leaves reset two ``fab_clk`` edges
after ``fab_rst_n`` rises. An access whose address phase falls in that time
is held with at most two wait states and performed once the reset has ended,
so software may access the block from the first cycle after ``fab_rst_n``
rises.

4. Registers
============

4.1 Register map
----------------

The registers are listed in the following table. Fields not shown read as
zero and ignore writes. Reset values are those after ``fab_rst_n``.

======  ================  ======  =========  ============================================================
Offset  Name              Access  Reset      Fields
======  ================  ======  =========  ============================================================
0x00    ``CTRL``          RW      0          0 ``ENABLE``
0x04    ``STATUS``        RO/W1C  see text   0 ``ENG_IN_RESET``, 1 ``ENG_RESET_SEEN`` (W1C),
                                             2 ``BUSY``, 3 ``RUNNING``, 4 ``FORWARD_PENDING``
0x08    ``RING_BASE_LO``  RW      0          31:6 ring base byte address bits 31:6
0x0C    ``RING_BASE_HI``  RW      0          19:0 ring base byte address bits 51:32
0x10    ``RING_SIZE``     RW      2          4:0 log2 of the ring size in descriptors
0x14    ``PRODUCER``      RW      0          15:0 producer index
0x18    ``START``         RW      0          15:0 ring index at which fetching starts
0x1C    ``CONSUMER``      RO      0          15:0 ring index of the next descriptor to be admitted
0x20    ``COMMITTED``     RO      0          31:0 pages committed since the last engine reset
0x24    ``LOST``          RO      0          15:0 commit records discarded by a one-sided reset
======  ================  ======  =========  ============================================================

The read-write registers are settings. A read of a setting returns the value
last written over AHB, or its reset value. ``CONSUMER``, ``COMMITTED``,
``LOST``, ``BUSY`` and ``RUNNING`` are copies of engine state (section 4.4).
Their reset values hold after power-up; ``fab_rst_n`` alone leaves them at the
engine's values.

After power-up, once the settings have been forwarded (``FORWARD_PENDING``
0), ``STATUS`` reads 0x2 if ``eng_rst_n`` rises at least one ``fab_clk``
cycle after ``fab_rst_n``. If it rises earlier, ``ENG_RESET_SEEN`` may read
0. ``fab_rst_n`` alone clears ``ENG_RESET_SEEN``.

4.2 Ring
--------

The ring holds ``2**RING_SIZE`` descriptors. ``RING_SIZE`` values below 2 act
as 2 and values above 16 act as 16. Ring indices are 16-bit counters that
wrap at 65536, so the descriptor of ring index ``i`` stands at byte address
``RING_BASE + 16 * (i mod 2**RING_SIZE)``. The base must be 64-byte aligned.
The descriptors of ring indices ``CONSUMER`` up to ``PRODUCER - 1`` (modulo
65536) are pending. Software must keep at most ``2**RING_SIZE`` descriptors
pending and must not change a pending descriptor in memory.

The engine reads descriptors in whole 64-byte lines (four descriptors) and
takes from each line only the pending descriptors that it has not yet taken.
A line may be read again after ``PRODUCER`` has moved.

4.3 Enable and start
--------------------

The engine fetches descriptors only while it is running. ``CTRL.ENABLE``
going from 0 to 1 makes the engine wait until it holds no fetched descriptor
and no descriptor read is outstanding, then load its fetch index and
``CONSUMER`` from ``START`` and start running. ``STATUS.RUNNING`` is then 1.
``CTRL.ENABLE`` going from 1 to 0 stops fetching. Descriptors that were
already fetched, or that a descriptor read outstanding at the disable
returns, are still admitted and moved, and their pages are committed.
A write of ``START`` while the engine runs has no effect until the next
enable.

4.4 Forwarding and status copies
--------------------------------

Settings are held in the register block and forwarded to the engine one at a
time, each written setting once, the latest value of each. Pending settings
are forwarded in the order ``RING_BASE_LO``, ``RING_BASE_HI``, ``RING_SIZE``,
``PRODUCER``, ``START`` and ``CTRL`` last, so that an enable written after
the ring settings never overtakes them. A setting is forwarded only while no
setting ahead of it in this order is pending, and each forward takes at most
16 ``fab_clk`` cycles. Settings that software keeps rewriting therefore hold
back every setting after them, ``CTRL`` included. A disable and an enable
that are both written before ``CTRL`` is forwarded reach the engine as the
enable alone, so software waits for ``FORWARD_PENDING`` to clear between
them. ``STATUS.FORWARD_PENDING`` is 1 while a written setting has not yet
been taken by the engine. AHB accesses never wait on the engine.

With nothing else pending, a write takes effect in the engine and
``FORWARD_PENDING`` clears within 16 ``fab_clk`` cycles. With nothing
fetched and a read credit held for the queue of the first descriptor line,
the first descriptor read is requested within 16 ``fab_clk`` plus 16
``eng_clk`` cycles after a ``PRODUCER`` write or an enable that leaves a
descriptor pending.

The engine state in ``CONSUMER``, ``COMMITTED``, ``LOST``, ``BUSY`` and
``RUNNING`` is copied into the register block continuously. A read returns a
value that the engine held at some time in the 32 ``fab_clk`` cycles before
the read. ``BUSY`` is 1 while a start is pending (from the enable until
``START`` is loaded), any descriptor is fetched and not committed, a
descriptor read, line read or line write is outstanding, a read or write
credit has not yet returned, or a commit record waits in the commit queue
for ``cmt_ready``. A record already presented on ``cmt_valid`` has left the
queue and does not hold ``BUSY``.

``STATUS.ENG_IN_RESET`` is ``eng_rst_n`` inverted and synchronized to
``fab_clk``, so it follows ``eng_rst_n`` within 4 ``fab_clk`` cycles.
``STATUS.ENG_RESET_SEEN`` is set while ``ENG_IN_RESET`` is 1 and
cleared by writing 1.

4.5 Commit order and counts
---------------------------

``COMMITTED`` counts the commit records handed to the commit channel's
queue, including any that a later reset discards. ``LOST`` counts the records
that were discarded. An engine reset alone clears ``COMMITTED`` but not
``LOST``, so the records of the current run sent on ``cmt_*`` are
``COMMITTED`` minus the rise of ``LOST`` since ``STATUS.ENG_IN_RESET`` last
returned to 0. A record that the engine reset left presented (section 6.2)
belongs to the earlier run. If ``cxl_rst_n`` withdraws it, it is counted in
``LOST`` and must be left out of that rise.

5. Ordering rules
=================

5.1 Pages
---------

Pending descriptors are admitted in ring order into a window of active pages.
A page is admitted as waiting when its source or destination page number
equals the source or destination page number of an earlier page that has not
yet committed. A waiting page issues no read until every such earlier page
has committed. All other pages run concurrently, and their lines are read and
written in any order.

The outcome is that every page of memory ends with the contents that a
one-at-a-time execution of the descriptors in ring order would give. Pages
that are independent may commit in any order. A page commits after every page
that it waited for.

A descriptor whose source equals its destination copies the page onto itself.
It is legal and produces a commit.

5.2 Cases where requests meet
-----------------------------

The following table gives the outcome wherever two requests can meet on one
address or resource in one cycle, or states that the order is free.

==============================================  ==============================================================
Case                                            Outcome
==============================================  ==============================================================
Two descriptors name one page                   The later one waits for the earlier one's commit (5.1).
Admission and commit in one cycle, on pages     The committing page does not hold the admitted one back.
that match
Admission and commit in one cycle, window full  The admission waits one cycle for the freed entry.
Two acknowledgements of one page back to back   Both lines count; the page commits exactly once.
Acknowledgement in the cycle after a commit     Cannot occur; a page commits only after its last
                                                acknowledgement.
A read beat and a write drain on one staging    Both complete; neither port stalls and no data is lost.
bank
A credit and a request of one queue in one      Both count (3.2).
cycle
A credit returned after the last                It is accepted; the credit count returns to 4.
acknowledgement of an idle engine
Beats of several lines interleaved              Every beat is accepted in the cycle it arrives.
A read addressed in the data phase of a write   The copies (``CONSUMER``, ``COMMITTED``, ``LOST``, ``BUSY``,
                                                ``RUNNING``) are those held before the cycle. Every other
                                                field shows the write (``ENG_RESET_SEEN`` cleared,
                                                ``FORWARD_PENDING`` 1 after a setting write).
An AHB write to a setting being forwarded       The new value is forwarded after the current one.
Two AHB writes to one setting before            Only the latest value is forwarded.
forwarding
Writes to several settings                      Forwarded one at a time, ``CTRL`` last (4.4).
==============================================  ==============================================================

5.3 Throughput
--------------

With enough independent pages spread over eight bank queues, the engine
reads one beat and writes one beat in every cycle, which is one page per 128
cycles plus scheduling. The design target is 131 ``eng_clk`` cycles per
page in steady state. The target holds when the destination queues rotate
with the source queues. A batch that sends four consecutive pages to each
destination queue in turn takes up to 134 cycles a page at 24 entries. The
memory fabric model that these figures assume is the following.

* Each bank queue holds up to 4 reads and 4 writes. It starts one read every
  16 cycles at most, and returns the read credit when the read starts.
* The two beats of a read return 24 cycles after it starts, into a port that
  carries one beat per cycle. Beats that meet wait in arrival order.
* A queue starts one write every 16 cycles at most, once its data has
  arrived, returns the write credit when it starts, and acknowledges it 16
  cycles later.
* ``cmt_ready`` is always high.

Each queue then moves one line read and one line write per 16 cycles, so
eight queues exactly match the engine's rate. The engine also keeps at most
16 staging slots for lines bound to one destination queue, so that a few busy
destinations cannot fill the staging store. A line holds a slot of its
destination queue from its read request to its write request.

5.4 Commit latency
------------------

Without contention a commit record is presented on ``cmt_*`` at most 6
``eng_clk`` cycles plus 5 ``cxl_clk`` cycles after the page's last write
acknowledgement is sampled at the port. Contention is a full commit queue,
``cmt_ready`` low, or other pages finishing at the same time.

6. Resets
=========

6.1 Rules common to every reset
-------------------------------

Each reset is asserted asynchronously and may be asserted in any cycle of
its own or another clock. All three clocks run while any reset is asserted.
No port accepts a transfer while the logic behind it is in reset, and no
output changes as a result of an input that arrives during that reset.
Every valid output is low from the moment its reset is asserted.

At power-up all three resets are asserted together, and each must stay low
for at least its minimum length after every clock runs.

========== =================== ========================================================
Reset      Minimum length      Reaches
========== =================== ========================================================
eng_rst_n  20 ns               every ``eng_clk`` register, the commit queue, register
                               forwarding
cxl_rst_n  20 ns               the commit channel and the commit queue
fab_rst_n  20 ns               the register block and register forwarding
========== =================== ========================================================

The length covers the two-stage synchronizers in every clock domain that a
reset reaches (8 ``fab_clk`` cycles for the slowest), the clock gate enables
and their latches, and at least two edges of every gated clock.

Resets that overlap act as each alone, except that ``eng_rst_n`` and
``cxl_rst_n`` low together for at least 3 ``cxl_clk`` cycles also clear
``LOST``. A shorter overlap may clear it.

6.2 Engine reset alone
----------------------

``eng_rst_n`` aborts every move. Fetched descriptors, window entries, staged
lines, credits and scoreboard state are discarded, and the credits return
to 4 per queue. Commit records still in the commit queue are discarded and
counted in ``LOST``, except those that ``cmt_valid`` presents within 3
``cxl_clk`` cycles after ``eng_rst_n`` falls, which stay until ``cmt_ready``
takes them. ``COMMITTED`` and ``CONSUMER`` read 0 after the next copy. The
fabric discards its own state with the same reset.

The engine does not resume by itself. The register block clears
``CTRL.ENABLE`` in the ``fab_clk`` cycle in which ``STATUS.ENG_IN_RESET``
rises, sets ``STATUS.ENG_RESET_SEEN`` and forwards every other setting again
after the reset. A write made from that cycle on is held and forwarded after
the reset. No move starts until software writes ``START`` and then sets
``CTRL.ENABLE``.

To resume, software writes again, in ring order from ``START``, every
descriptor whose commit record it has not received. Pages whose records the
reset discarded (counted in ``LOST``) were moved, so moving them again can
change data that other pages read.

6.3 Commit channel reset alone
------------------------------

``cxl_rst_n`` withdraws ``cmt_valid`` and discards the records in the commit
queue, counting each in ``LOST``. Pages that finish while the reset lasts
stay in the engine and are sent after it. The engine keeps running.

6.4 Register reset alone
------------------------

``fab_rst_n`` returns every register to its reset value. Nothing is
forwarded, so the engine keeps its last settings, including its running
state, its fetch index and its producer index, and keeps moving pages.
Software then reads ``STATUS.RUNNING`` and ``CONSUMER`` and writes
``RING_BASE_LO``, ``RING_BASE_HI``, ``RING_SIZE`` and ``PRODUCER``, which
continues from the engine's own value. A write of ``CTRL.ENABLE`` while the
engine runs does not reload ``START``.
