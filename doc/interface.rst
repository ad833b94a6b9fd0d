===================
Gundi-EVS Interface
===================

.. parameter-values-begin

.. |L_INIT|             replace:: 516
.. |L_ADD_DISPATCH|     replace:: 22
.. |L_RELEASE_QUEUE|    replace:: 8
.. |L_QUEUE_DISPATCH|   replace:: 13
.. |L_RELEASE_DISPATCH| replace:: 21
.. |L_RELEASE_BUSY|     replace:: 3
.. |L_CFG_COPY|         replace:: 4
.. |L_ACTIVE_FALL|      replace:: 3
.. |L_FABRIC_EXIT|      replace:: 3
.. |L_ACTIVE_COPY|      replace:: 13
.. |W_READ|             replace:: 0
.. |W_COUNTER|          replace:: 6
.. |L_SHIFT_START|      replace:: 4
.. |L_SHIFT_STOP|       replace:: 8

.. parameter-values-end

Gundi-EVS is the atomic-flow event scheduler of a gateway network processor.
It accepts events on two add-work ports, keeps them in per-flow pending lists
in five scheduling slices, and hands them to sixteen cores so that no two
cores ever work on events of one atomic flow at the same time. Each core has
its own dispatch port, on which it takes one event at a time and returns a
release when it is done with it. Software sets the core mask and weight of
each of the 16 event groups and reads the counters through a 32-bit AHB-Lite
slave.

The block has three asynchronous clocks. Every add-work, dispatch and release
port is on ``sched_clk`` (128 MHz), the AHB-Lite slave is on ``fabric_clk``
(100 MHz) and the scan shift clocks are derived from ``test_clk`` (100 MHz).
Every output is driven directly by a register, and no path runs from an input
to an output without a register. The structure behind the ports is given in
the Gundi-EVS specification.


1. Ports
========

1.1 Clocks and resets
---------------------

The block takes the following clocks and resets. Each reset is asserted
asynchronously and released through a synchronizer in its own domain.

==================  =====  ===  =====  ===============================================
Name                Width  Dir  Clock  Description
==================  =====  ===  =====  ===============================================
``sched_clk``       1      in   n/a    Scheduler clock, 128 MHz (7.8125 ns)
``sched_rst_n``     1      in   async  Scheduler reset, active low
``fabric_clk``      1      in   n/a    Fabric clock, 100 MHz, asynchronous
``fabric_rst_n``    1      in   async  Fabric reset, active low
``test_clk``        1      in   n/a    Test clock, 100 MHz, asynchronous
``test_rst_n``      1      in   async  Test control reset, active low
==================  =====  ===  =====  ===============================================

1.2 Add-work ports
------------------

The packet input unit adds events on the ``add_pkt`` port and the cores'
interconnect adds them on the ``add_noc`` port. The two ports are identical,
and the following table lists the packet input port.

==================  =====  ===  ===========  ======================================
Name                Width  Dir  Clock        Description
==================  =====  ===  ===========  ======================================
``add_pkt_valid``   1      in   sched_clk    An event is offered
``add_pkt_ready``   1      out  sched_clk    The block can take an event
``add_pkt_word``    64     in   sched_clk    Work word
``add_pkt_tag``     32     in   sched_clk    Flow tag
``add_pkt_group``   4      in   sched_clk    Event group (0 to 15)
``add_pkt_type``    2      in   sched_clk    0 atomic, 1 parallel, 2 and 3 reserved
==================  =====  ===  ===========  ======================================

The interconnect port has the same signals with the prefix ``add_noc``.

1.3 Dispatch and release ports
------------------------------

Each core c has one dispatch port and one release port, at bit c of the
following vectors (core 0 at the south end of the west edge).

==================  =====  ===  ===========  ===========================================
Name                Width  Dir  Clock        Description
==================  =====  ===  ===========  ===========================================
``disp_valid``      16     out  sched_clk    Core c is offered an event
``disp_ready``      16     in   sched_clk    Core c takes the offered event
``disp_data``       1536   out  sched_clk    Event for core c at ``[96c+95:96c]``
``rel_valid``       16     in   sched_clk    Core c releases the event that it holds
``rel_ready``       16     out  sched_clk    The block can take a release from core c
==================  =====  ===  ===========  ===========================================

1.4 AHB-Lite slave
------------------

The configuration and counter registers are reached through the following
AHB-Lite slave port.

==================  =====  ===  ===========  ===========================================
Name                Width  Dir  Clock        Description
==================  =====  ===  ===========  ===========================================
``ahb_hsel``        1      in   fabric_clk   Slave select
``ahb_haddr``       12     in   fabric_clk   Byte address
``ahb_htrans``      2      in   fabric_clk   Transfer type
``ahb_hwrite``      1      in   fabric_clk   Write (1) or read (0)
``ahb_hsize``       3      in   fabric_clk   Transfer size, word (2) only
``ahb_hburst``      3      in   fabric_clk   Burst type, ignored
``ahb_hprot``       4      in   fabric_clk   Protection, ignored
``ahb_hwdata``      32     in   fabric_clk   Write data
``ahb_hready``      1      in   fabric_clk   Previous transfer complete on the bus
``ahb_hreadyout``   1      out  fabric_clk   Transfer complete at this slave
``ahb_hresp``       1      out  fabric_clk   Response, OKAY (0) or ERROR (1)
``ahb_hrdata``      32     out  fabric_clk   Read data
==================  =====  ===  ===========  ===========================================

1.5 Test pins
-------------

The test pins below select the timing mode and carry the sixteen scan chains.
Chain n belongs to scan group n/4 (rounded down) and shifts on that group's
shift clock.

==================  =====  ===  =============  =========================================
Name                Width  Dir  Clock          Description
==================  =====  ===  =============  =========================================
``test_mode``       1      in   static         Test mode, bypasses the reset synchronizers
``test_shift``      1      in   test_clk       Shift mode, selects the shift clocks
``scan_en``         1      in   see 9.1        Scan enable and clock-gate test enable
``scan_in``         16     in   shift_clk n/4  Scan chain inputs
``scan_out``        16     out  shift_clk n/4  Scan chain outputs
==================  =====  ===  =============  =========================================

The scan chains are stitched in the layout, so in the RTL ``scan_out`` is
driven 0 and ``scan_in`` has no load.


2. Event format
===============

An added event carries the fields in the table of section 1.2. Its flow is
set by the tag alone. The tag hash (the Gundi-EVS specification, section 3)
gives a slice index and a 9-bit context index, and two atomic events belong
to one flow exactly when both indices are equal. Two different tags with equal
indices are therefore one flow and are serialized together.

The type field decides how an event is scheduled, as the following table
shows.

====  ==========  ==========================================================
Type  Name        Handling
====  ==========  ==========================================================
0     atomic      Held in its flow's pending list, dispatched one at a time
1     parallel    Sent to the least-loaded eligible core at once, no flow
2     reserved    Accepted, counted on ADD_DROP_COUNT and discarded
3     reserved    Accepted, counted on ADD_DROP_COUNT and discarded
====  ==========  ==========================================================

A dispatched event is 96 bits wide. The following table gives the layout of
the slice of ``disp_data`` for core c. The group and type are not delivered.

============================  =====  =====================================
Bits of ``disp_data``         Width  Field
============================  =====  =====================================
``[96c+63:96c]``              64     Work word
``[96c+95:96c+64]``           32     Flow tag
============================  =====  =====================================


3. Handshakes
=============

3.1 Transfer rule
-----------------

Every add, dispatch and release port is a valid/ready pair on ``sched_clk``.
Edge k is a rising edge of the port's clock, and cycle k lies between edge k
and edge k+1. A transfer takes place at edge k+1 exactly when valid and ready
are both high in cycle k, and edge k+1 is called the transfer edge. Every
latency in this document counts edges from such an edge. The following rules
hold on every such port.

- A source asserts valid without waiting for ready, and keeps valid high with
  stable data until the transfer.
- A receiver may raise and lower ready at any time without a transfer.
- Ready may be high while valid is low. No transfer takes place then.

The block keeps these rules as a source on the dispatch ports, and the
testbench must keep them as a source on the add-work and release ports.

3.2 Add-work ports
------------------

``add_pkt_ready`` and ``add_noc_ready`` are registers. A port can take one
event in every cycle while the add FIFO of the slice of its oldest event has
room. Each port has a skid buffer of two entries, served in order. While the
add FIFO that its oldest event targets is full, the port takes two more events
and then drops ready, so an event for a busy slice blocks its own port and not
the other port. Ready rises at the edge at which the oldest event moves on. The packet input port also stops when its target slice has
32 or fewer free event entries, because those entries are kept for
interconnect adds (rule C4 in section 3.5). Both ports show ready low while
``sched_rst_n`` is asserted and until the slices have initialized. Ready rises
at edge |L_INIT|, counting edge 1 as the first ``sched_clk`` edge at which
``sched_rst_n`` is high.

3.3 Dispatch ports
------------------

``disp_valid[c]`` rises only when the previous event offered to core c has
been taken and released, and its queue has a handle. ``disp_data`` is stable while ``disp_valid`` is high. The
core may drive ``disp_ready[c]`` high at all times or only in answer to
``disp_valid[c]``. ``disp_ready`` is used directly by the next state of
``disp_valid``, so after a transfer at edge k ``disp_valid[c]`` is low in
cycle k, and an event is never offered twice. The next event is offered only
after the core has released the one that it took. While ``disp_valid[c]`` is
low, ``disp_data`` holds the last event offered to core c, or 0 after reset.

3.4 Release ports
-----------------

``rel_ready[c]`` is a register. It is high whenever no release of core c is
waiting for its slice, whether or not core c holds an event. A release
transfer of an atomic event makes ``rel_ready[c]`` low from the transfer edge
until the slice has taken the release, 2 or 3 cycles (at most
|L_RELEASE_BUSY|) without contention. A release of a parallel event, and a
release that is discarded, leave ``rel_ready[c]`` high. ``rel_ready`` is low
while ``sched_rst_n`` is asserted and rises at edge 3, counting as in section
3.2, before the slices have initialized. A release during the initialization
finds no taken event and is discarded and counted (rule C3).

3.5 Core protocol rules
-----------------------

The cores must keep rules C1, C2 and C4 below. Rules C3 and C5 state how the
block answers a release that breaks rule C2 and a core that never releases.

C1. A core takes a new event only after its release of the previous event has
    been transferred. After a scheduler reset, a core that still holds an
    event from before the reset releases it before it takes a new one.

C2. Every taken event is released exactly once, with a release transfer at a
    later edge than the dispatch transfer of that event.

C3. A release that finds no taken event on its port is accepted, discarded and
    counted on RELEASE_DISCARD_COUNT. This covers a release on the same edge as
    the dispatch transfer, a second release of one event, and a release of an
    event taken before a scheduler reset or during the initialization.

C4. At most 32 events added through the interconnect port and not yet
    dispatched are in the block at any time, counted over all slices because
    they can all hash to one slice. Each slice keeps 32 of its 512 event
    entries for interconnect adds, so these adds always find room, and a core
    that waits for one before its release can still release. Cores keep the
    bound, for example, by having at most 2 of their own interconnect adds
    undispatched at a time (16 cores). A bound on the adds made while one
    event is held is not enough: cores that each add 2 events for every event
    they hold, and release only when their adds are taken, fill the reserve
    and stop the block with every core waiting on the port. The testbench
    shows this with its workload settings ``+add_pct=90 +second=40``.

C5. A core that never releases keeps its flow held. The block has no time-out.


4. Scheduling behaviour
=======================

4.1 Guarantees
--------------

With cores that keep the rules of section 3.5, the block guarantees the
following at its ports. These are the properties that the testbench
scoreboard checks.

G1. Atomicity. At no time do two cores hold atomic events of one flow. A core
    holds an event from the first cycle in which it is offered on
    ``disp_valid`` until its release transfer.

G2. Flow order. Atomic events of one flow are dispatched in the order in which
    their slice took them. Events of one flow that arrive on one port are
    dispatched in the order of their transfers on that port. The order between
    events of one flow from the two ports is free.

G3. Delivery. Every accepted event of type 0 or 1 is dispatched exactly once,
    as long as its group has an eligible core that takes events. Reserved
    types are never dispatched.

G4. Eligibility. An event of group g is dispatched only to a core that was
    eligible for group g (section 6.2) when its handle was picked. The
    starvation guard of section 4.2 is the one exception, because its pick
    sets the depth limit aside. Picks in several slices overlap, so right
    after its write a handle of group g can stand in a queue of up to the
    limit of group g plus 2 handles.

G5. Queue bound. No core queue holds more than 128 handles.

G6. Parallel events hold no flow. A parallel event may be dispatched while an
    atomic event with the same indices is held, and parallel events have no
    order among themselves at the ports.

G7. Load. Among the eligible cores the pick takes the one with the fewest
    queued handles, and ties go to a start core that rotates. It advances by one
    with every add of a parallel event or of an atomic event of a free flow,
    every release that pops a pending event and every retry, whatever the
    outcome of the pick.

4.2 Waiting handles and the starvation guard
--------------------------------------------

When no eligible core has room, a handle waits in its slice on the list of its
group, and the flow of an atomic event stays held. Later adds and releases of
a group that has waiting handles join the end of its list, so handles of one
group leave a slice in arrival order. A waiting group is retried when a queue
depth falls, when a configuration copy lands, and when an enqueue of the group
was denied because another slice won the same queue SRAM or the last place of
the same queue in that cycle. A granted retry is followed by the next retry of
its group, and two retries of one group start at least 8 cycles apart. A group whose handles have waited through 16 depth
falls makes its picks with the depth limit set aside, so a pick needs only
fewer than 128 handles in the chosen queue, until a retry of the group is
granted. Its count then starts again.
A lighter group therefore progresses while a heavier group keeps the eligible
queues near its own limit.

4.3 Throughput
--------------

The target under sustained load is one operation (add, release, dispatch or
retry) started by every slice every 2 ``sched_clk`` cycles, so that its
SLICE_OP_COUNT rises by one for every two cycles of a measurement window. An
atomic event costs its slice three operations (add, dispatch and release),
and a parallel event two.

The block misses this target. Its figure is the cycles of a window over the
operations of the slowest slice, read from SLICE_OP_COUNT of every slice
after a warm-up and again at the end of the window, and for all slices
together the sum of their cycles over the sum of their operations. The
following table names the loads of the testbench. Each is legal at the
ports: both add ports offer an event in every cycle, except that the
interconnect port pauses while 32 of its events are undispatched (rule C4),
and every core keeps rules C1 and C2.

==========================  ======================================================================
Load                        Definition
==========================  ======================================================================
workload                    Groups 8 to 11 masked to cores 0 to 7 and groups 12 to 15 to cores
                            8 to 15, the other masks 0. Groups 0, 3, 6, 9, 12 and 15 at weights
                            7, 8, 10, 11, 13 and 14, the others at 15. On both ports 2% of the
                            events have a reserved type, 13% are parallel with random tags and
                            85% are atomic with tags from a pool of 384 / ``NUM_SLICES`` flows
                            in each slice, rounded down (76 at five slices, 192 at two). Groups
                            are uniform over 0 to 15. A core that holds no event drives
                            ``disp_ready`` high in 90% of cycles, offered or not, and holds a
                            taken event 0 to 3 cycles. 32,000-cycle window after 1,500.
weight0                     As workload, with group 1 masked to cores 0 and 1 at weight 0, and
                            8% of the packet port's events replaced by parallel events of
                            group 1 with random tags.
sustained                   Masks 0 and weights 15. On both ports 70% of the events are atomic
                            and 30% parallel, with uniform random tags and groups. Every core
                            drives ``disp_ready`` high in every cycle and releases in the
                            cycle after it takes. 16,000-cycle window after 4,000.
sustained, weight-0 group   As sustained, with group 0 masked to cores 0 and 1 at weight 0.
sustained, answering cores  As sustained, except that a core drives ``disp_ready`` high only in
                            the cycle after it has seen ``disp_valid`` high.
==========================  ======================================================================

The next tables give, at five slices, the default, and at two, the mean
and the largest figure over seeds 1 to 2,000 of the testbench, and the bound
of each figure. The bound is a figure that no seed of the load is expected
to exceed. An exponential tail is fitted to the largest 1%, 2% and 5% of the
2,000 seeds, and the bound is the largest figure that these tails reach once
in 2^32 seeds, the number of seeds that the testbench takes, rounded up to
two decimals. It rests on the tail falling at least as fast as an
exponential. From the largest 5% to the largest 1% the mean excess over the
next seed falls, or grows by less than its spread, in all but two of the 20
figures, where it grows by a fifth or more (run record Slice throughput,
section 9); the shape is read from 2,000 seeds and not proven. No seed of
the 2,000 exceeds its bound, and the same rule applied to seeds 1 to
1,000 alone gives bounds that none of seeds 1,001 to 2,000 exceed.

Five slices:

==============================  ========  ========  ========  ========  ========  ========
Load                            Slowest   Slowest   Slowest   All       All       All
                                slice,    slice,    slice,    slices,   slices,   slices,
                                mean      largest   bound     mean      largest   bound
==============================  ========  ========  ========  ========  ========  ========
workload                        2.41      2.54      2.78      2.34      2.38      2.47
weight0                         2.41      2.53      2.75      2.35      2.39      2.47
sustained                       2.47      2.65      3.08      2.35      2.41      2.52
sustained, weight-0 group       2.46      2.63      2.96      2.35      2.41      2.54
sustained, answering cores      2.49      2.67      2.97      2.37      2.43      2.54
==============================  ========  ========  ========  ========  ========  ========

Two slices:

==============================  ========  ========  ========  ========  ========  ========
Load                            Slowest   Slowest   Slowest   All       All       All
                                slice,    slice,    slice,    slices,   slices,   slices,
                                mean      largest   bound     mean      largest   bound
==============================  ========  ========  ========  ========  ========  ========
workload                        2.13      2.22      2.36      2.12      2.16      2.24
weight0 (a)                     2.13      2.21      2.38      2.12      2.16      2.24
sustained                       2.15      2.31      2.61      2.13      2.18      2.27
sustained, weight-0 group (a)   2.15      2.26      2.49      2.12      2.18      2.29
sustained, answering cores      2.15      2.26      2.47      2.12      2.19      2.32
==============================  ========  ========  ========  ========  ========  ========

(a) With two slices, group 1 under load weight0 and group 0 under load
sustained, weight-0 group never wait, so the weight-0 case of these loads
is not reached. Each of their runs fails its own case check, and its
figures are those of a load in which no handle of that group waited.


5. Requests that meet
=====================

Wherever two requests meet on one flow, queue, SRAM or register, the outcome
is as in the following table. Where the table says that the order is free,
the testbench must accept either order.

==  ==========================================  ===============================================================
#   Case                                        Outcome
==  ==========================================  ===============================================================
1   Both add ports offer events of one flow     Both are taken. The order between the two ports is free, and
    in one cycle                                the order within each port is kept.
2   An add and a release of one flow, back to   Neither stalls. The result is that of the order in which they
    back in either order or in one cycle        reach the slice. An add that comes first joins the pending list
                                                and is popped by the release. A release that comes first frees
                                                the flow or passes it to its next event, and the add then picks a
                                                core or joins the list. Either way the event is dispatched once
                                                and G1 holds.
3   Two slices pick the last free place in one  One is granted (the priority between slices rotates every
    core queue in one cycle                     cycle). The other handle waits on its group list and retries. A
                                                queue never exceeds 128 handles.
4   Two slices enqueue for the two cores of     One is granted. The other handle waits on its group list, and its
    one queue SRAM in one cycle                 group is retried as soon as it has room.
5   An enqueue and a dequeue on one queue SRAM  Both take place in that cycle, the write on port A and the read
    in one cycle                                on port B. An entry is never read in the cycle in which it is
                                                written, because a handle becomes visible to the dequeue only
                                                after its write edge.
5a  Both cores of one queue SRAM can dequeue    The even core is dequeued first and the odd core in the next
    in one cycle                                cycle.
6   Adds, releases, dispatches and retries      The slice starts one of them every second cycle, chosen
    meet at one slice                           round-robin. The order between them is free, and none waits
                                                for ever.
7   A release on the same edge as the dispatch  The release finds no taken event, so it is discarded and
    transfer of its core                        counted (rule C3).
8   A release from a core with no taken event   Accepted, discarded and counted on RELEASE_DISCARD_COUNT.
9   Reserved type (2 or 3) on either port       Accepted, discarded and counted on ADD_DROP_COUNT and on the
                                                port's add count. It never reaches a slice.
10  An AHB write while a configuration copy is  The write completes with no wait state and reads back at once.
    under way                                   A second copy follows and carries it. STATUS.COPY stays 1 until
                                                that copy lands.
11  An AHB write followed at once by a read of  The read returns the written value.
    the same register
12  A counter read while the scheduler domain   The read completes at once, with data 0 and OKAY.
    is in reset or initializing
13  ``sched_rst_n`` asserted while a counter    ``ahb_hreadyout`` is high from the ``fabric_clk`` edge
    read waits                                  |L_ACTIVE_FALL| after the assertion, so the read completes by
                                                the next edge, with OKAY and either 0 or the counter value
                                                from before the reset. An assertion within about one cycle of
                                                the read's completion can return a mixture of the value's bits
                                                and 0. An answer that arrives late never completes a later read.
14  A counter counts in the cycle of its read   Free. The read returns the value before or after that count.
15  A mask or weight changes while handles are  Handles already in a queue stay there. The new configuration
    queued or waiting                           applies to later picks, and its landing retries every waiting
                                                group.
==  ==========================================  ===============================================================


6. AHB-Lite slave
=================

6.1 Transfers
-------------

A transfer is taken at a rising edge of ``fabric_clk`` at which ``ahb_hsel``
and ``ahb_hready`` are high and ``ahb_htrans`` is NONSEQ (2) or SEQ (3). IDLE
and BUSY transfers, and cycles without ``ahb_hsel``, get an OKAY response with
no wait state. ``ahb_hburst`` and ``ahb_hprot`` are ignored, so each beat of a
burst is handled as a single transfer.

Only word transfers are supported. A transfer with ``ahb_hsize`` other than 2
gets the two-cycle ERROR response of AHB-Lite and has no effect. The slave
ignores ``ahb_haddr[1:0]``, which AHB-Lite requires to be 0 for a word
transfer.

The wait states of an OKAY transfer are given in the following table. A wait
state is a data-phase cycle with ``ahb_hreadyout`` low.

=================================================  ==========================
Transfer                                           Wait states
=================================================  ==========================
Write, any address                                 0
Read of ID, STATUS, a configuration register,      |W_READ|
or an unused address below 0x100 or from 0x200
Counter read, or read of an unused address from    at most |W_COUNTER|
0x100 to 0x1FC, scheduler domain active
Counter read, or read of an unused address from    0, data 0
0x100 to 0x1FC, scheduler domain not active
=================================================  ==========================

``ahb_hrdata`` is valid in the last cycle of the data phase of a read, and is
not defined in other cycles. ``ahb_hreadyout`` is high whenever no data phase
of this slave is pending.

6.2 Register map
----------------

The registers are 32-bit words at the byte addresses of the following table.
An address not listed reads 0 and ignores writes, with OKAY. Unused bits of a
listed register read 0 and ignore writes. A write to a read-only register is
ignored, with OKAY.

=========  ==============================  ======  ============  ==============================
Address    Name                            Access  Reset         Contents
=========  ==============================  ======  ============  ==============================
0x000      ID                              RO      0x4556_5301   Block identifier
0x004      STATUS                          RO      see below     Scheduler and copy status
0x040+4g   GROUP_MASK[g], g 0 to 15        RW      0x0000_0000   Bits 15:0, core c at bit c
0x080+4g   GROUP_WEIGHT[g], g 0 to 15      RW      0x0000_000F   Bits 3:0, group weight
0x100      ADD_PKT_COUNT                   RO      0             Counter, section 7
0x104      ADD_NOC_COUNT                   RO      0             Counter, section 7
0x108      ADD_DROP_COUNT                  RO      0             Counter, section 7
0x10C      RELEASE_COUNT                   RO      0             Counter, section 7
0x110      RELEASE_DISCARD_COUNT           RO      0             Counter, section 7
0x114      WAIT_COUNT                      RO      0             Counter, section 7
0x120+4s   SLICE_OP_COUNT[s], s 0 to 4     RO      0             Counter, section 7
0x140+4c   DISPATCH_COUNT[c], c 0 to 15    RO      0             Counter, section 7
=========  ==============================  ======  ============  ==============================

The fields of STATUS are given in the following table.

===  ======  =================  ==================================================
Bit  Name    Reset              Meaning
===  ======  =================  ==================================================
0    ACTIVE  per scheduler      1 when the scheduler domain is out of reset and
                                initialized, as seen through a synchronizer, and
                                no counter request is left unanswered
1    COPY    1                  1 while a configuration copy is pending or under
                                way
===  ======  =================  ==================================================

ACTIVE passes through a synchronizer. A read whose address phase is sampled
|L_ACTIVE_FALL| or more ``fabric_clk`` edges after the assertion of
``sched_rst_n`` returns ACTIVE = 0. After the reset, a read sampled 3 or more
``fabric_clk`` edges after the scheduler's edge |L_INIT| returns ACTIVE = 1. A counter request
left open by a reset of either domain keeps ACTIVE at 0 until the scheduler
side has answered it, from the seventh ``sched_clk`` cycle after its reset.

A core c is eligible for group g when bit c of GROUP_MASK[g] is 1, or when
GROUP_MASK[g] is 0, and when its queue holds fewer handles than GROUP_WEIGHT[g]
times 8 plus 8. Weight 15, the reset value, allows the full 128.

6.3 Configuration copy
----------------------

The masks and weights are kept in the fabric domain and copied as one
snapshot into the scheduler domain, which never uses part of a snapshot
outside the reset hazard of section 8.2. A copy starts after each write to a
GROUP_MASK or GROUP_WEIGHT register, after ``fabric_rst_n`` ends, and,
whenever no copy is under way, while STATUS.ACTIVE is 0. A copy does not
wait for the scheduler domain to be active. The scheduler side answers it
from the seventh cycle after its reset ends, so a copy started during a
scheduler reset lands during the initialization. Writes that come while a
copy is under way are carried by the next copy, which starts when the current
one has been answered, so several writes can share one copy. Copies therefore
repeat through a scheduler reset and the whole initialization, and the written
masks and weights are in effect after any sequence of scheduler resets.

STATUS.COPY is 1 from the write data phase until the copy that carries the
write has landed. When STATUS.COPY reads 0, every earlier write is in effect in
every slice. A copy that starts with no copy under way lands within
|L_CFG_COPY| ``fabric_clk`` cycles (25.6 to 33.4 ns) after the edge that ends
the data phase of its write, and its landing retries every group with waiting
handles. A read of STATUS sampled 3 or more ``fabric_clk`` edges after the
landing returns COPY = 0, unless a further copy is wanted.

After a scheduler reset STATUS.COPY reads 1 from at most 3 ``fabric_clk``
edges after STATUS.ACTIVE first reads 0 until the last of the repeated copies
has landed, so the first reads that return ACTIVE = 0 can still return
COPY = 0. It reads 0 at most |L_ACTIVE_COPY| ``fabric_clk`` edges after
STATUS.ACTIVE first reads 1, unless a write asks for a further copy.

The scheduler domain resets its own copy to the reset values (every mask 0,
every weight 15) with ``sched_rst_n``, and the copies that repeat through the
initialization land before the add ports are ready. A testbench that needs
its own configuration from the first event waits for STATUS.ACTIVE = 1 and
STATUS.COPY = 0 before it adds events.


7. Counters
===========

Every counter is 32 bits wide, wraps at 2^32, and is cleared by
``sched_rst_n`` alone. A fabric reset and a read leave the counters unchanged.
Each counter rises by exactly one for each case in the following table. Cases
in one cycle on several ports or slices are all counted. A counter shows its
case 2 ``sched_clk`` cycles after the edge of the case (the transfer edge,
the edge at which a reserved event leaves its skid buffer, or the start edge
of a slice operation), and RELEASE_COUNT,
RELEASE_DISCARD_COUNT and WAIT_COUNT show it after 3 cycles. A handle joins a
waiting list 6 edges after the start of its operation.

=========================  ===================================================================
Counter                    Counts each
=========================  ===================================================================
ADD_PKT_COUNT              Transfer on the packet input add port, of any type
ADD_NOC_COUNT              Transfer on the interconnect add port, of any type
ADD_DROP_COUNT             Reserved event (type 2 or 3) leaving the skid buffer of either add port
RELEASE_COUNT              Release transfer that released a taken event, atomic or parallel
RELEASE_DISCARD_COUNT      Release transfer that found no taken event (rule C3)
WAIT_COUNT                 Handle that joins a waiting list. A handle that stays at the head
                           of its list after a retry is not counted again.
SLICE_OP_COUNT[s]          Operation started by slice s (add, release, dispatch or retry).
                           Reads 0 for s at or above the number of slices.
DISPATCH_COUNT[c]          Dispatch transfer on the port of core c
=========================  ===================================================================

When no event is in flight and every core has released its events, the
counters satisfy the following relations, which the testbench can check at
the end of a run.

- ADD_PKT_COUNT + ADD_NOC_COUNT - ADD_DROP_COUNT equals the sum of
  DISPATCH_COUNT over all cores.
- RELEASE_COUNT equals the sum of DISPATCH_COUNT.
- The sum of SLICE_OP_COUNT is the number of type 0 and 1 adds, plus the
  atomic releases, plus the dispatches, plus the retries. It is at least the
  sum of the first three.


8. Resets
=========

8.1 Port states in reset
------------------------

The three resets act independently. No ready or valid output is asserted by
logic in reset, and inputs are ignored by the logic that is in reset. The
following table gives what each output shows while each reset is asserted.
Where two or more resets are asserted together, each output shows the state
of the reset that affects it. The ``test_rst_n`` column holds after the
power-up reset of section 8.2.

=====================  ===========================  ======================  =================
Output                 ``sched_rst_n`` low          ``fabric_rst_n`` low    ``test_rst_n`` low
=====================  ===========================  ======================  =================
``add_pkt_ready``      0, until edge |L_INIT|       no effect               no effect
                       after the reset ends
``add_noc_ready``      as ``add_pkt_ready``         no effect               no effect
``disp_valid``         0                            no effect               no effect
``disp_data``          0                            no effect               no effect
``rel_ready``          0, until edge 3 after the    no effect               no effect
                       reset ends
``ahb_hreadyout``      normal                       1                       no effect
``ahb_hresp``          normal                       0 (OKAY)                no effect
``ahb_hrdata``         normal, counter reads 0      0                       no effect
``scan_out``           not defined outside shift    not defined outside     see 8.3
                                                    shift
=====================  ===========================  ======================  =================

``ahb_hreadyout`` is high in reset, as AHB-Lite requires of a slave. A
transfer presented to the slave while ``fabric_rst_n`` is asserted, or whose
address phase is sampled at the first or second ``fabric_clk`` edge after it
rises, completes with OKAY and no wait state and is not performed, so a write
has no effect and a read returns 0. The first transfer performed is one whose
address phase is sampled |L_FABRIC_EXIT| or more ``fabric_clk`` edges after
``fabric_rst_n`` rises.

8.2 Effect and minimum length of each reset
-------------------------------------------

Each reset must be held low for the minimum length in the following table,
with the clocks named there running. The assertion itself needs no clock
edge. The reasons for these lengths are given in the Gundi-EVS
specification, section 11.4. The testbench applies each reset at this length,
alone and together with the others.

=================  ==============================  ===================================================
Reset              Minimum length                  Effect
=================  ==============================  ===================================================
``sched_rst_n``    4 ``sched_clk`` cycles          Clears every scheduler register, the slices, the
                                                   queues, the holder table, the port registers, the
                                                   counters and the scheduler copy of the configuration.
                                                   Every event in the block is lost. The release ports
                                                   are ready from edge 3 after the reset, and the add
                                                   ports from edge |L_INIT|.
``fabric_rst_n``   4 ``fabric_clk`` cycles         Clears the AHB-Lite slave and the fabric copy of the
                                                   configuration to the reset values, and starts a copy
                                                   when it ends. The scheduler keeps working.
``test_rst_n``     4 ``test_clk`` cycles           Clears the shift clock divider. All four shift clocks
                                                   are low and the clock muxes select the functional
                                                   clocks. It is not synchronized, so it must be
                                                   released while ``test_shift`` is 0.
=================  ==============================  ===================================================

At power-up, ``test_rst_n`` must be asserted for at least 40 ns before
``sched_rst_n`` and ``fabric_rst_n`` end, with or without ``test_clk``,
because the clock muxes can power up selecting the shift clocks. After that
the resets may be asserted and released in any order.

A scheduler reset ends the transfers on its ports at once. A transfer takes
place only at an edge with valid and ready high, so an add, dispatch or
release that had not been transferred before the assertion did not take
place. A core that holds an event across a scheduler reset releases it before
it takes the next one (rule C1), and that release is discarded and counted.

A fabric reset asserted on the edge at which the scheduler side captures a
copy can leave a mixture of previous and reset bits in the scheduler's
configuration, until the copy after the reset lands. In such a mixture a mask
holds a subset of its previous bits, and a mask left at 0 makes every core
eligible, and a weight is at least its previous value.

With ``test_mode`` at 1 the reset synchronizers are bypassed, so each reset
acts and ends directly at its pin, and the release and add ports are ready 2
edges earlier than stated above. Reset edges must not coincide with rising
edges of the clock of their domain.

8.3 Test reset in shift mode
----------------------------

After the power-up reset of section 8.2, ``test_rst_n`` may stay asserted in
the functional mode, and it changes no port. An assertion while shifting
stops the shift at once. Provided that ``sched_clk`` and ``fabric_clk`` are
stopped low, no extra rising edge is made, but the groups can then differ by
one shift, so the pattern must be shifted again.


9. Test modes
=============

9.1 Mode table
--------------

The test pins set the three timing modes of the following table.

=========  =============  ==============  ===========  ===================================================
Mode       ``test_mode``  ``test_shift``  ``scan_en``  Register clock
=========  =============  ==============  ===========  ===================================================
func       0              0               0            ``sched_clk`` or ``fabric_clk``
shift      1              1               1            ``shift_clk`` of the register's scan group
capture    1              0               timed        ``sched_clk`` (128 MHz) or ``fabric_clk``
=========  =============  ==============  ===========  ===================================================

In the shift mode the SRAM memory enables are held off, so scan patterns never
write the SRAMs. In the capture mode ``scan_en`` is a timed input on
``sched_clk`` and the tester pulses ``sched_clk`` and ``fabric_clk``, while
``test_clk`` may stop.

9.2 Shift clocks
----------------

Four shift clocks of 25 MHz (40 ns) are made from ``test_clk``, one for each
scan group, and group g owns chains 4g to 4g+3. Shifting needs ``test_mode``
and ``test_shift`` both high. Edge 1 is the first rising edge of ``test_clk``
at which both are high, and S is edge 1 plus |L_SHIFT_START|. ``shift_sel``
rises at edge 3. In round k (k = 0, 1, ...) the clock of group g rises at
``test_clk`` edge S + 4k + g and falls two edges later, so the groups rise
10 ns apart. ``test_shift`` is a timed input on ``test_clk``. When c
``test_clk`` edges sample ``test_shift`` high (c at least 2), every group gets
exactly floor((c-2)/4) + 1 rising edges, so a high time of 4N cycles shifts N
bits into every chain.

``scan_in[4g+3:4g]`` is sampled at each rising edge of the clock of group g,
and the tester changes it at the ``test_clk`` edge on which that clock falls.
``scan_out[4g+3:4g]`` changes after each rising edge of the clock of group g
and is stable at its falling edge, where the tester samples it.

9.3 Entering and leaving shift
------------------------------

The clock muxes switch only while every input they select between is low, so
a change of mode makes no clock edge in any group. The tester enters and
leaves the shift mode in the following order.

1. Stop ``sched_clk`` and ``fabric_clk`` low, with ``test_mode`` at 1,
   ``test_clk`` running and the three resets high.
2. Raise ``scan_en``, then raise ``test_shift`` no earlier than the same
   ``test_clk`` cycle. The muxes switch to the shift clocks while all four
   are low.
3. Keep ``test_clk`` running while ``test_shift`` is high. The shift edges
   follow section 9.2.
4. Lower ``test_shift``. The current round finishes, so each group gets its
   edge of that round, and no new round starts. One ``test_clk`` cycle after
   the last fall of group 3 ``shift_sel`` falls and the muxes switch back,
   5 to 8 edges after the first edge that samples ``test_shift`` low, and at
   most |L_SHIFT_STOP|.
5. Keep ``scan_en`` high, ``test_clk`` running and ``sched_clk`` and
   ``fabric_clk`` stopped low until then. Then lower ``scan_en`` and start the
   capture pulses.


10. Timing parameters
=====================

The testbench uses the named parameters of the following table. Each is a
whole number of cycles of the clock shown, counted between edges as defined,
with the transfer edge of section 3.1 as the start of a port latency.
Latencies are measured without contention: no other request at the same
slice, queue SRAM or core inside the window, with empty add FIFOs. A slice
starts only on every second edge, so where the definition says so the
measured value is either the parameter or one less, depending on the parity of
the start. The derivation of each value is given in the Gundi-EVS
specification, section 9.1.

======================  ======================  ===========  =====  ====================================================
Name                    Value                   Clock        Bound  Definition
======================  ======================  ===========  =====  ====================================================
``L_INIT``              |L_INIT|                sched_clk           Edge at which ``add_pkt_ready`` and ``add_noc_ready``
                                                                    rise after a reset, counting edge 1 as the first
                                                                    edge with ``sched_rst_n`` high. Exact.
``L_ADD_DISPATCH``      |L_ADD_DISPATCH|        sched_clk           From an add transfer (atomic event of a free flow,
                                                                    or parallel event) to the edge at which
                                                                    ``disp_valid`` rises on an idle core with an empty
                                                                    queue. This value or one less.
``L_RELEASE_QUEUE``     |L_RELEASE_QUEUE|       sched_clk    8      From a release transfer to the queue write edge of
                                                                    the flow's next event. This value or one less.
``L_QUEUE_DISPATCH``    |L_QUEUE_DISPATCH|      sched_clk           From a queue write edge to the edge at which
                                                                    ``disp_valid`` rises on an idle core whose queue was
                                                                    empty. Exact.
``L_RELEASE_DISPATCH``  |L_RELEASE_DISPATCH|    sched_clk           From a release transfer to the edge at which
                                                                    ``disp_valid`` rises for the flow's next event on an
                                                                    idle core, the sum of the two above. This value or
                                                                    one less.
``L_RELEASE_BUSY``      |L_RELEASE_BUSY|        sched_clk           Cycles with ``rel_ready`` low, from the transfer
                                                                    edge of an atomic release. This value or one less.
``L_CFG_COPY``          |L_CFG_COPY|            fabric_clk          Most cycles from the edge that ends the data phase
                                                                    of a mask or weight write to the landing of its copy
                                                                    in every slice, with no copy under way and both
                                                                    clocks at their nominal rates
``L_ACTIVE_FALL``       |L_ACTIVE_FALL|         fabric_clk          Edges after the assertion of ``sched_rst_n`` from
                                                                    which an address phase reads STATUS.ACTIVE = 0
``L_FABRIC_EXIT``       |L_FABRIC_EXIT|         fabric_clk          Edges after the rise of ``fabric_rst_n`` at which
                                                                    the first performed address phase is sampled
``L_ACTIVE_COPY``       |L_ACTIVE_COPY|         fabric_clk          Most edges from the first address phase after a
                                                                    scheduler reset that reads STATUS.ACTIVE = 1 to one
                                                                    that reads STATUS.COPY = 0, with no write in between
                                                                    and both clocks at their nominal rates
``W_READ``              |W_READ|                fabric_clk          Wait states of a register read (section 6.1)
``W_COUNTER``           |W_COUNTER|             fabric_clk          Most wait states of a counter read while the
                                                                    scheduler domain is active. A simulation at the
                                                                    nominal clock rates gives 4 or 5.
``L_SHIFT_START``       |L_SHIFT_START|         test_clk            From edge 1 of section 9.2 to the first rising edge
                                                                    of the group 0 shift clock. Exact.
``L_SHIFT_STOP``        |L_SHIFT_STOP|          test_clk            Most edges from the first edge that samples
                                                                    ``test_shift`` low to the fall of ``shift_sel``,
                                                                    which switches the clock muxes
======================  ======================  ===========  =====  ====================================================

The bound column gives the limit that the specification sets, where there is
one. ``L_RELEASE_QUEUE`` is not visible at the ports. The testbench derives
it from the ports as the release-to-dispatch time of an idle core less
``L_QUEUE_DISPATCH``, which is exact because a queue write is always on an
edge of its slice's own parity.
