=======================
Gundi-EVS Specification
=======================

.. include:: interface.rst
   :start-after: parameter-values-begin
   :end-before: parameter-values-end

Gundi-EVS is the atomic-flow event scheduler of a gateway network processor,
built in IHP SG13G2 for 128 MHz. Events arrive on two add-work ports. A hash
of each event's flow tag selects one of four scheduling slices, and each slice
keeps its flows' pending events in linked lists in SRAM. A flow is held by at
most one core at a time. When its core releases it, the slice pops the flow's
next event and queues it on the least-loaded eligible core. Sixteen dispatch
ports deliver the events and take back the releases, and an AHB-Lite slave
on a separate fabric clock sets the core mask and weight of each of the 16
event groups and reads the counters.

What is seen at the ports and registers, with every handshake and reset
state, is given in the Gundi-EVS interface.


1. Function
===========

1.1 Flow of an event
--------------------

An added event passes a skid register and the tag hash in the ingress and
waits in its slice's add FIFO for its source. The slice takes it in an add
operation, stores the work word and attributes in a free entry of its event
SRAMs and reads the flow context. An atomic event of a free flow, and every
parallel event, is picked onto the least-loaded eligible core at once. An
atomic event of a held flow joins the flow's pending list. A picked event
becomes a 12-bit handle in its core's queue.

When a core can take an event, the queue manager dequeues its next handle and
sends it back to its slice, which reads the event in a dispatch operation and
returns the 96-bit event to the core's port register. The entry is then free.
The core's release reaches the slice in a release operation, which either
frees the flow or pops its next pending event and picks a core for it, so the
flow stays held. A handle that finds no eligible core with room waits on the
slice's list for its group until a retry operation places it.

1.2 Main figures
----------------

The following table gives the main figures of the design.

=====================================  ===============================================
Item                                   Value
=====================================  ===============================================
Slices (``NUM_SLICES``)                4 (2 to 5 accepted)
Cores, groups                          16, 16
Flow contexts per slice                512
Event entries per slice                512, of which 32 are kept for interconnect adds
Queue per core                         128 handles
Slice operation rate                   one operation every 2 cycles
Release to queue write                 at most 8 cycles without contention
Scheduler, fabric and test clocks      128 MHz, 100 MHz, 100 MHz, all asynchronous
Shift clocks                           four of 25 MHz, 10 ns apart
SRAMs                                  12 of 512x64 single-port, 8 of 256x16 two-port
Standard cells                         about 105,000, or 1.9 mm2 (estimate)
=====================================  ===============================================


2. Formats
==========

2.1 Add FIFO entry
------------------

The ingress writes each event into the add FIFO of its slice and source in
the following 111-bit format. The slice index is implied by the FIFO.

=========  =====  ============================
Bits       Width  Field
=========  =====  ============================
63:0       64     Work word
95:64      32     Flow tag
104:96     9      Context index
108:105    4      Group
110:109    2      Type
=========  =====  ============================

2.2 Flow context
----------------

Each slice holds 512 flow contexts in its CTX SRAM (512x64), one word per
context index, in the following format. A flow is held while one of its
events is queued, waiting, in a port register or with a core. Its pending
list holds the events that come after the held one.

=========  =====  ===============  ================================================
Bits       Width  Field            Meaning
=========  =====  ===============  ================================================
0          1      holder valid     The flow is held
4:1        4      holder core      Core that the held event was queued on
14:5       10     pending count    Events in the pending list (0 to 512)
23:15      9      head             First pending event
27:24      4      head group       Group of the first pending event
36:28      9      tail             Last pending event
63:37      27     0                Written 0
=========  =====  ===============  ================================================

The head group lets a release start its core pick from the context alone,
before the head's own entry has been read.

2.3 Event entries
-----------------

Each slice holds 512 event entries in two SRAMs of 512x64 with a common
index. EVA holds the work word, and EVB holds the attributes and the link in
the following format.

=========  =====  ===============  ================================================
Bits       Width  Field            Meaning
=========  =====  ===============  ================================================
31:0       32     tag              Flow tag
35:32      4      group            Event group
37:36      2      type             0 atomic, 1 parallel
46:38      9      context index    Flow context of the event
55:47      9      link next        Next event of the list that holds this one
59:56      4      link group       Group of that next event
63:60      4      0                Written 0
=========  =====  ===============  ================================================

A free entry has no work word, so the free list is threaded through EVA, with
the index of the next free entry in bits 8:0 and the other bits written 0.
An event is on at most one list at a time (a pending list or a waiting list),
so one EVB link serves both. A link write into an old tail uses the bit mask
of EVB bits 59:47 and leaves the rest of the entry untouched.

2.4 Handle and holder entry
---------------------------

A handle names an event by slice and index. It is stored in the queue SRAMs as
the following 16-bit word.

=========  =====  ============================
Bits       Width  Field
=========  =====  ============================
8:0        9      Event index
11:9       3      Slice
15:12      4      Written 0
=========  =====  ============================

The holder table has one entry of flops for each core, with the fields of the
following table. The entry is written when an event is loaded into the core's
port register.

=============  =====  =====================================================
Field          Width  Meaning
=============  =====  =====================================================
valid          1      The port register or the core holds an event
taken          1      The core has taken it (dispatch transfer)
parallel       1      The event is parallel
slice          3      Slice of the event
context index  9      Flow context of the event
=============  =====  =====================================================

Each slice keeps, in flops, a head (9 bits), a tail (9 bits) and a count (10
bits) for the waiting list of each of the 16 groups.


3. Tag hash
===========

The hash spreads the tags over the slices and contexts. The slice index is a
remainder, so the hash is valid for every ``NUM_SLICES`` from 2 to 5. It is
defined bit-exactly as follows, where ``^`` is exclusive or and ``{}`` is
concatenation.

::

    h[15:0]  = tag[31:16] ^ tag[15:0]
    ctx[8:0] = h[8:0] ^ {2'b00, h[15:9]}
    sel[7:0] = h[15:8] ^ {h[0], h[7:1]}
    slice    = sel mod NUM_SLICES

Two tags with equal slice and context index share one flow context, so they
are serialized together. This costs only parallelism and is safe. The
following table gives examples for checking a model.

============  ======  ===========  ======  ===================
Tag           h       ctx          sel     slice (4 slices)
============  ======  ===========  ======  ===================
0x0000_0000   0x0000  0x000 (0)    0x00    0
0x0000_0001   0x0001  0x001 (1)    0x80    0
0x1234_5678   0x444C  0x06E (110)  0x62    2
0xDEAD_BEEF   0x6042  0x072 (114)  0x41    1
0x8000_0000   0x8000  0x040 (64)   0x80    0
============  ======  ===========  ======  ===================

With 3 slices these tags give slices 0, 2, 2, 2 and 2, and with 5 slices 0, 3,
3, 0 and 3.


4. Ingress
==========

Each add-work port has a skid register, so that its ready output comes from a
register and the port can take an event in every cycle. The hash is computed
from the skid register, and the event is written into the add FIFO of its
slice for its source, which is two entries deep. Each slice has one FIFO for
each port, so a full slice holds up its own port only, and the packet input
port never blocks the interconnect port.

Events of type 2 or 3 are taken at the port, counted on ADD_DROP_COUNT and
discarded in the ingress. Both ports can drop an event in one cycle, so the
ingress holds a second drop count for one cycle where needed, and every
reserved event is counted exactly once. The ready outputs stay low until
every slice has finished its initialization (section 11.1).


5. Slice
========

5.1 Operations
--------------

A slice starts at most one operation every two cycles, on the edges where its
own phase flop equals bit 0 of its slice index. The phase flop resets to 0 and
toggles every cycle, so slices of opposite parity never start on the same
edge. The operation is chosen round-robin among four classes, and round-robin
within each class: dispatch requests from the queue manager, release requests
from the dispatch ports, retries of waiting groups, and adds from the two add
FIFOs.

An add from the packet input FIFO is started only while more than 32 event
entries are free, and an add from the interconnect FIFO while any entry is
free. A request is shown from a register, the slice decides in cycle k and
starts the operation at edge k+1, and its take output is a registered pulse
in cycle k+1, so the source removes the request at edge k+2.

The four operations do the following.

- Add. Takes the free list head as its entry and writes the word and the
  attributes. An atomic event of a held flow joins the pending list. An
  atomic event of a free flow, and a parallel event, is picked onto a core, or
  joins the waiting list of its group. An atomic event that waits holds its
  flow.
- Release. Reads the context. An empty pending list frees the flow. Otherwise
  the head is popped, its EVB entry gives the new head and head group, and the
  popped event is picked onto a core or joins its waiting list, while the flow
  stays held.
- Dispatch. Reads the word from EVA and the attributes from EVB, returns the
  96-bit event to the dispatch port and pushes the entry onto the free list.
- Retry. Reads the EVB entry of the head of one group's waiting list and picks
  a core for it. On a grant the handle leaves the list, and for an atomic
  event the holder core is written by a masked context write. Otherwise the
  handle stays at the head of its list.

An add or release whose group already has waiting handles joins the end of
that list without a pick, so the handles of one group leave the slice in
arrival order. A parallel event joins a waiting list directly.

5.2 SRAM slot table
-------------------

Each slice SRAM has two access slots for every operation, one read slot and
one write slot, on edges of opposite parity. An operation started at edge t
uses the slots of the following table. The next operation of the slice uses
the same slots two edges later, so no two operations meet in one slot.

=====  ====================  ==================================  ===============================
Edge   CTX                   EVA                                 EVB
=====  ====================  ==================================  ===============================
t+1    read context
t+2    context registered
t+3                          add: read next free entry           add: write attributes
                             dispatch: read word                 dispatch, release, retry: read
t+4                          add: write word                     add: link write into old tail
                             dispatch: write free link
t+6    write context
=====  ====================  ==================================  ===============================

The retry's masked context write uses the t+6 slot. A parallel add writes no
context, and the slot is left unused.

5.3 Context forwarding
----------------------

The context is written at t+6, but the next two operations read it at t+3 and
t+5. Each slice therefore keeps the two pending context writes and forwards
them field by field into an operation that reads the same context index, the
younger write taking precedence. Count, holder valid and tail of an add or
release are known in cycle t+2, one cycle after the read. Head, head group and
holder core of a release are known after its EVB read and pick. Back-to-back
adds and releases to one flow therefore never stall, in any order.

The following orders on one flow were traced through the slot table, the
forwarding and the free list: add then release, release then add, add,
release and add, and a dispatch followed by an add that reuses the freed
entry. The outcome of each is that of the start order.

5.4 Free list
-------------

The free list is a stack threaded through EVA, with its head and a count of
free entries in registers. A dispatch pushes its entry at t+4 by writing the
old head into the entry's EVA word. An add pops the head and reads the next
free index from EVA at t+3. The next add may be started at t+2 and reads EVA at
t+5, so the index read at t+3 must reach the EVA address register at t+4.
This path passes one 2:1 multiplexer after the SRAM read data, and its margin
is derived in section 15.2. A dispatch followed by an add takes the entry that
the dispatch has just freed, which the EVA write at t+4 has already linked.

5.5 Waiting lists and retries
-----------------------------

The queue manager sends every slice a 16-bit vector ``room_limit`` of the
groups that have an eligible core with room, and a vector ``room_any`` of the
groups that have a masked core with fewer than 128 handles. Each group of a
slice has a retry flag. The flag is set by a depth fall, by the landing of a
configuration copy (the copy after a reset included), and by a handle that
joins the list only because its enqueue was denied. It is cleared when a
retry of the group finds no eligible core with room. A retry of group g is
started when its flag is set, its list is not empty and ``room_limit[g]`` is 1.
Failing retries therefore take no operation slots while the group has no room.

A retry needs the list head that the previous retry of the same group read
from EVB, so two retries of one group are started at least four cycles apart.
Retries of different groups can follow each other every two cycles.

5.6 Starvation guard
--------------------

A group with a low weight can wait for ever while a heavier group keeps every
eligible queue at or above the lighter group's limit. Each slice therefore
counts, for each group, the depth falls that happen while the group has
waiting handles. After 16 of them the group is aged. Its retry then waits for
``room_any[g]`` instead of ``room_limit[g]``, and its next pick sets the depth
limit aside and needs only fewer than 128 handles in the chosen queue. The
count then starts again. The guard lets one handle pass for every 16 depth
falls, so it cannot take the queues from the heavier group.

5.7 Initialization
------------------

After the scheduler reset each slice writes every context to zero and threads
the free list through EVA, entry i pointing to entry i+1, one entry per
cycle. Its ``init_done`` output rises when both are done, after 512 cycles. No
operation is started before, and the add and release ports stay not ready until
every slice is done. EVB and the queue SRAMs are not initialized, because an
entry is always written before it is read.


6. Core pick
============

Each slice has its own picker, which reads the depths of all 16 queues. A core c
is eligible for group g when the group's mask is 0 or has bit c set, and its
depth is below the group's limit, the weight times 8 plus 8. The picker takes
the eligible core with the least depth. Ties go to the first eligible core at
or after a start core, which is (slice index times 4 plus rotation) mod 16,
and the rotation advances by one after every pick. With ``ignore_limit`` set
by the starvation guard the limit is replaced by 128.

The depth of this slice's own enqueue still in flight is not yet in the depth
vector, so the picker adds it (``own_pending``). The pick is registered twice:
``start`` and the group are sampled at edge k+1, and the result is valid in
cycle k+2. The comparison of 16 depths and the depth update of the chosen core
both close in these two cycles.

Picks of one core by several slices in one cycle are granted by the queue
manager while room remains, with a priority that rotates every cycle, and the
denied handles wait and retry. A queue therefore never exceeds 128 handles.


7. Queues and dispatch
======================

7.1 Queue manager
-----------------

The queue manager keeps, for each core, a depth counter (handles granted and
not yet dequeued), a written count (handles written and not yet dequeued), a
head and a tail pointer of 7 bits, and one dispatch-outstanding bit. Queue
SRAM k holds core 2k at addresses 0 to 127 and core 2k+1 at addresses 128 to
255.

A slice shows its enqueue request from registers in cycle k, and the grant is
decided in that cycle. A grant needs the depth plus earlier grants to the same
core in that cycle to stay below 128, and no other grant to the same SRAM in
that cycle. On a grant the depth rises at edge k+1, the port A write
registers load at edge k+1 and the SRAM writes at edge k+2, the queue write
edge. The written count rises after that edge.

The queue manager dequeues core c when the core can take an event (its port
register and holder entry are empty), its written count is not zero, its
dispatch-outstanding bit is clear and port B of its SRAM is free. Cores 2k and
2k+1 take turns on port B. The outstanding bit is set at the dequeue and
cleared when the event is loaded into the port register, so only one event is
ever on its way to a core. An enqueue and a dequeue on one SRAM proceed in the
same cycle, and an entry is never read in the cycle in which it is written,
because the 2P macro has no collision logic and the written count rises only
after the write edge.

The queue manager also produces ``room_limit``, ``room_any`` and a one-cycle
``depth_fall`` pulse after any dequeue, all from registers.

7.2 Dispatch ports and holder table
-----------------------------------

The dequeued handle is sent to its slice as a dispatch request. The slice's
dispatch operation returns the event, its context index and its parallel bit
on a return bus, and the port whose core matches loads its port register and
writes its holder entry (valid set, taken clear). ``disp_ready`` enters the
next state of ``disp_valid`` directly, so an event is never offered twice.
The 96 data flops of each port register stand behind one clock gate, enabled
by the load.

A release transfer acts on the holder entry only when it is valid and taken.
A parallel entry is then cleared in the port without a slice operation. An
atomic entry is cleared and becomes a release request to its slice, and
``rel_ready`` stays low until the slice takes it. A release that finds no
taken event is discarded and counted. This rule also keeps a release from
before a scheduler reset away from the flow of a new event.

7.3 Return buses
----------------

Two slices of opposite start parity share one 96-bit return bus (slice s on
bus s/2), because each returns at most one event every two cycles and the two
never return in the same cycle. This halves the wires that reach the west
strip and makes the port multiplexers 2:1. With an odd number of slices the
last bus has one slice.


8. Configuration and counters
=============================

The AHB-Lite slave and the register file are in the fabric domain. The
masks and weights are kept in four configuration banks, bank b holding
groups 4b to 4b+3 on the fabric clock of scan group b. A copy loads a
snapshot of all banks and toggles a request, and the snapshot is held stable
until the scheduler side has answered. The scheduler side synchronizes the
toggle, loads the snapshot into its own registers, pulses ``cfg_landed`` to
every slice and returns the toggle as its acknowledge. The fabric side starts
a new copy only when the acknowledge equals its request and the scheduler
domain is active, so an acknowledge from before a reset of either side can
never pass for the answer to a later copy.

A counter read sends the counter address and a request toggle the same way,
and the scheduler side returns a held 32-bit value with its acknowledge. The
fabric side abandons a waiting read with data 0 when the synchronized active
status falls, and it sends no new request until the acknowledge again
equals the request. The scheduler side answers every request from the end of
its reset on, during the initialization as well, so the two agree again
before the domain becomes active.

The following table lists the clock-domain crossings.

=========================  ===============  ===================================================
Crossing                   Direction        Method
=========================  ===============  ===================================================
Configuration snapshot     fabric to sched  Toggle request and acknowledge, data held stable
Counter read               both             Toggle request and acknowledge, address and data
                                            held stable
Scheduler active           sched to fabric  Single register, two-flop synchronizer
``test_shift``             pin to test_clk  Two-flop synchronizer
Reset releases             each domain      Two-flop reset synchronizer, bypassed in test mode
=========================  ===============  ===================================================


9. Latency and throughput
=========================

9.1 Derived latencies
---------------------

The latencies follow from the slot table and the handshake rules. A release
transfer at edge e sets the port's release request, which the slice sees in
cycle e and starts at edge t = e+1, or at e+2 when it has to wait for its
start parity. The context is registered at t+2, the pick starts in cycle t+2
and gives its result in cycle t+4, the enqueue is granted in cycle t+4 and the
handle is written at edge t+6. The release-to-queue latency is therefore 7
cycles, or 8 with the parity wait, within the required 8.

From the queue write edge w the written count allows the dequeue in cycle w,
port B reads at edge w+2 and the handle reaches its slice as a dispatch
request in cycle w+3. The dispatch operation starts at w+4 or w+5, reads EVA
and EVB at t+3 and returns the event in cycle t+4, and the port register
shows it at edge t+5. An add passes the skid register and the hash before it
reaches its FIFO, so its slice starts it two or three cycles after the
transfer.

The following table gives the planned value of each parameter of the
interface, and the value that the RTL gives. Both count the worse parity.

=======================  ============  ===================================================
Parameter                Planned       RTL
=======================  ============  ===================================================
``L_INIT``               about 516     |L_INIT|
``L_ADD_DISPATCH``       about 19      |L_ADD_DISPATCH|
``L_RELEASE_QUEUE``      8             |L_RELEASE_QUEUE|
``L_QUEUE_DISPATCH``     10            |L_QUEUE_DISPATCH|
``L_RELEASE_DISPATCH``   18            |L_RELEASE_DISPATCH|
``L_RELEASE_BUSY``       2 or 3        |L_RELEASE_BUSY|
``L_CFG_COPY``           about 8       |L_CFG_COPY|
``L_ACTIVE_FALL``        3             |L_ACTIVE_FALL|
``L_FABRIC_EXIT``        3             |L_FABRIC_EXIT|
``W_READ``               1             |W_READ|
``W_COUNTER``            about 8       |W_COUNTER|
``L_SHIFT_START``        about 4       |L_SHIFT_START|
``L_SHIFT_STOP``         about 8       |L_SHIFT_STOP|
=======================  ============  ===================================================

``L_INIT`` is the two-cycle reset synchronizer, the 512 initialization cycles
and the registered ``init_done`` and ready outputs. ``L_CFG_COPY`` is two
synchronizer stages and one register on each side, in cycles of the slower
fabric clock.

9.2 Throughput
--------------

Each slice completes one add, release, dispatch or retry every two cycles,
which is 64 million operations a second at 128 MHz. An atomic event costs its
slice three operations and a parallel event two, so four slices carry up to
85 million atomic or 128 million parallel events a second, against the 256
million a second that the two add ports can take. The slice is the limit of
the design by a factor of three, and the add FIFOs and skid registers absorb
only short bursts. A core whose queue holds a handle is offered its next
event about 10 cycles after its release, so with short work times sixteen
cores take events faster than four slices can deliver them.


10. Clocking
============

10.1 Clocks
-----------

The block has three clock inputs and four generated shift clocks, named in
the constraints as in the following table.

=========================  =========  =====================  ================================
Clock                      Source     Period                 Domain
=========================  =========  =====================  ================================
``sched_clk``              port       7.8125 ns (128 MHz)    Scheduler logic, SRAMs, ports
                                                             other than AHB
``fabric_clk``             port       10 ns, asynchronous    AHB-Lite slave, register file
``test_clk``               port       10 ns, asynchronous    Shift clock divider
``shift_clk0`` to ``3``    divider    40 ns, 10 ns apart     Scan group 0 to 3 in shift
=========================  =========  =====================  ================================

10.2 Group clock muxes
----------------------

Every scheduler and fabric register is clocked through one of eight clock
muxes, one for each scan group and domain, selected by the divider's
``shift_sel``. Each mux switches only while both of its inputs are low, so it
makes no edge (section 12.2). Clock gates are instantiated only through their
wrapper, with ``scan_en`` as test enable, and they stand behind the group
muxes. The SRAM clock pins are tapped from the tree about 1 ns ahead of the
registers that capture their read data, at the slow corner (section 15.2).

10.3 Scan groups
----------------

The four scan groups are contiguous regions of the floorplan. Their first
assignment is given in the following table. Units may move between groups
after the first synthesis, to hold every group at 23 to 27% of the scan
flops.

=====  =====================================================================
Group  Units
=====  =====================================================================
0      Slice 0 (and slice 4), ingress, scheduler registers, fabric interface,
       configuration bank 0, reset synchronizers
1      Slice 1, queue manager, configuration bank 1
2      Slice 2, dispatch ports 0 to 7, configuration bank 2
3      Slice 3, dispatch ports 8 to 15, configuration bank 3
=====  =====================================================================

10.4 Modes
----------

The timing modes and the pins that set them are given in the Gundi-EVS
interface, section 9.1. In the functional mode every group runs on
``sched_clk`` or ``fabric_clk``. In the shift mode group g runs on
``shift_clk<g>`` for both domains, and the SRAM memory enables are forced off.
In the capture mode the functional clocks run at 128 MHz and 100 MHz, and
``scan_en`` is a timed input.


11. Resets
==========

11.1 Scheduler reset
--------------------

``sched_rst_n`` clears every register of the scheduler domain at once: the
ingress, the slices and their pipelines, the queue manager, the holder table,
the port registers, the counters and the scheduler copy of the configuration
(masks 0, weights 15). Every event in the block is lost. An SRAM write under
way at the assertion can be corrupted, which is harmless because the
initialization rewrites CTX and EVA and an EVB or queue entry is written
before it is read. While the reset is asserted the add and release ports show
ready low, the dispatch ports show valid and data low, and the AHB-Lite slave
works, with counter reads completing at once with 0.

When the reset ends, the slices initialize for 512 cycles (section 5.7), and
the add and release ports show ready ``L_INIT`` cycles after the reset ends.
The fabric side sees the scheduler domain inactive from the assertion until
the initialization is done, and then starts a configuration copy.

The minimum length is 4 ``sched_clk`` cycles. The assertion needs no edge,
since every flop has an asynchronous reset. The release passes a two-flop
synchronizer, so ``sched_clk`` must run for two edges after the release, and
four cycles leave margin over that. The handshakes with the fabric domain need
nothing more, because the inactive status lasts at least the 512 cycles of the
initialization, which is far longer than its two-stage synchronizer.

11.2 Fabric reset
-----------------

``fabric_rst_n`` clears the AHB-Lite slave, the fabric copy of the
configuration (masks 0, weights 15) and the fabric side of both crossings.
While it is asserted ``ahb_hreadyout`` is high, ``ahb_hresp`` is OKAY and
``ahb_hrdata`` is 0, and the scheduler ports work on with the configuration
that they hold. When the reset ends a configuration copy starts, so the
scheduler takes the reset values.

The minimum length is 4 ``fabric_clk`` cycles and 4 ``sched_clk`` cycles. The
request toggle falls with the reset, which the scheduler side can take for a
new copy request. It then samples the snapshot two synchronizer stages later,
and a reset held for four scheduler cycles makes sure that the snapshot it
samples is the stable reset value. A copy that was under way at the assertion
can still land a mixture of previous and reset bits. Each bit of a mask then
only turns from 1 to 0 and each bit of a weight from 0 to 1, so a torn copy
can only widen a mask to every core or raise a weight, and the copy after the
reset replaces it.

11.3 Test reset
---------------

``test_rst_n`` clears the divider, the ``test_shift`` synchronizer and
``shift_sel``, so all four shift clocks are low and the muxes select the
functional clocks. It changes no port in the functional mode and may stay
asserted there. Its minimum length is 4 ``test_clk`` cycles, which covers the
two-flop synchronizer of ``test_shift``. An assertion while shifting stops the
shift without an extra rising edge, as long as the functional clocks are
stopped low, and the pattern must then be shifted again.

11.4 Resets in test mode
------------------------

With ``test_mode`` at 1 the reset synchronizers are bypassed, so the tester
controls the scheduler and fabric resets directly and they are released
asynchronously. The tester holds every reset high while shifting.


12. Test
========

12.1 Scan chains
----------------

The block has full scan with sixteen chains in four groups of four, and group
g owns chains 4g to 4g+3 and shifts on ``shift_clk<g>``. Every register is
scanned except the divider flops of the test control. Each group is a
contiguous region of the floorplan and holds 23 to 27% of the scan flops, and
every chain is within 5 flops of the others. The chains are stitched by
location after the first global placement. No chain leaves its group.

Shift paths between groups exist only where a register of one group drives a
clock-gate enable or an SRAM input of another. They are timed across the
10 ns offsets between the shift clocks, which gives them at least 10 ns of
setup, and they are closed for hold. Within a group the chains cross
clock-gate branches, and hold on those scan paths is closed in the shift mode.
Capture runs at 128 MHz.

12.2 Shift clock generation
---------------------------

The package cannot carry the current of every flop switching on one edge, so
each group shifts on its own 25 MHz clock, a quarter of the shift period after
the previous group. The divider runs on ``test_clk``. A two-bit phase counter
and four flops make the four shift clocks, each straight from its flop. Group
g rises one ``test_clk`` cycle after group g-1 and stays high for two cycles.
At 100 MHz that gives 40 ns periods with rising edges 10 ns apart.

The divider is held with every shift clock low while the synchronized
``test_shift`` is 0. When ``test_shift`` rises, ``shift_sel`` rises while all
four shift clocks and both functional clocks are low, and group 0 makes its
first edge ``L_SHIFT_START`` cycles after the first ``test_clk`` edge that
sees ``test_shift`` high. A new round starts every four cycles while the
synchronized ``test_shift`` is still high at the start of the round, so a high
time of H cycles gives ceiling(H/4) rounds.

When ``test_shift`` falls, the round under way finishes, so every group gets
the same number of edges, and no new round starts. When all four shift clocks
are low, ``shift_sel`` falls. The tester keeps ``sched_clk`` and ``fabric_clk``
stopped low while ``test_shift`` changes, and keeps ``scan_en`` high until
``shift_sel`` has fallen, which is at most ``L_SHIFT_STOP`` cycles after the
fall of ``test_shift``. Each mux therefore switches between two low inputs.
Without these rules a shift clock left high by a stopped ``test_clk`` would
give one group an extra capture or shift edge when its mux switched.


13. Floorplan
=============

13.1 Outline
------------

The outline is an L, a bounding rectangle of about 1.3:1 with its northeast
quarter notched out for the buffer of the packet input unit. Its area follows
from the cell area, the SRAM area and a starting utilization of 62%, counted
over the L and not over the bounding box. With the estimated 1.9 mm2 of cells
and 2.26 mm2 of SRAM the L needs 4.16 / 0.62 = 6.71 mm2, which is 8.95 mm2 of
bounding box, or 3.41 x 2.62 mm at 1.3:1. The first floorplan rounds this to
3.45 x 2.65 mm, whose L covers 6.86 mm2. The outline is set again from the
measured cell area after the first synthesis.

13.2 SRAMs
----------

The SRAM outlines were read from the kit's LEF views, with the results of the
following table. The requirements had estimated the two-port macro at about
0.04 mm2 until its view was read.

==========================================  =====  ====================  =========  ==========
Macro                                       Count  Size (um)             Each mm2   Total mm2
==========================================  =====  ====================  =========  ==========
``RM_IHPSG13_1P_512x64_c2_bm_bist``         12     784.48 x 191.34       0.1501     1.801
``RM_IHPSG13_2P_256x16_c2_bm_bist``         8      419.95 x 136.97       0.0575     0.460
Total                                       20                                      2.261
==========================================  =====  ====================  =========  ==========

Every SRAM stands in R0 or MX. Its supply pins are Metal4 stripes across its
short side, which only the horizontal Metal5 straps can cross, so a rotated
SRAM could not be connected to the grid. SRAM pins face a logic channel, and
EVA and EVB of one slice face each other across their dispatch read
registers. Each SRAM keeps about 40 um of halo on its pin side. Each row of
SRAMs leaves an open width for vertical routing, because Metal5 is the only
signal layer above them.

13.3 Regions
------------

The following table gives the first assignment of regions.

================================  ===========================================================
Region                            Contents
================================  ===========================================================
West strip (full height)          Dispatch port registers in core order, holder table,
                                  return-bus multiplexers
Column beside the west strip      Queue SRAMs, SRAM k level with the pins of cores 2k and 2k+1
North-west quarter                Slice 3 with its three SRAMs in single landscape rows, and the
                                  dispatch-side logic of cores 8 to 15
South half                        Slices 0 to 2 in rows of three SRAMs, ingress at the inner
                                  corner of the L, fabric interface and test control by the
                                  south pins
================================  ===========================================================

The north-west quarter holds one slice only. Beside the notch 1,725 um less
the 150 um west strip leaves 1,575 um, and two 512x64 macros with halo need
1,609 um, so each row holds one macro. The quarter's 1,325 um of height then
takes slice 3's three rows of 231 um with room for logic, where six rows
would need 1,388 um. A south row of three macros with halos needs about
2,430 um, which fits beside the west strip and the queue column
(3,450 - 150 - 460 = 2,840 um). The first floorplan reports each region's
area, SRAM and halo area, cell area and local density. A region above about
65% moves logic to a neighbor, and if that is not enough the outline turns to
its tall form (2.65 x 3.45 mm, also 1.3:1), which fits two slices in the
north-west arm.

The return buses run in a horizontal channel free of SRAMs just below the
notch. The west strip's width is set from its track count: four separate
buses would need about 404 vertical wires past cores 0 to 7, against 312
Metal4 tracks in a 150 um strip (0.48 um pitch), which is why each bus
serves two slices.

13.4 Pins
---------

The pins are placed by side as in the following table. Signals route on
Metal1 to Metal5.

=========================  ================================  =====  ==================================
Interface                  Side                              Pins   Note
=========================  ================================  =====  ==================================
Dispatch and release       west edge, core 0 at the south    1,600  672 um of Metal3 track (0.42 um)
                                                                    of the 2,650 um edge
Packet input add-work      notch west inner edge             104
Interconnect add-work      notch south inner edge            104
AHB-Lite                   south edge                        93
Test                       south edge                        35
Clocks and resets          south edge                        6
=========================  ================================  =====  ==================================


14. Power grid and IR drop
==========================

The grid uses Metal5, TopMetal1 and TopMetal2. The horizontal Metal5 straps
also cross the SRAMs' Metal4 supply stripes and connect them. The grid is
fed from five taps per rail on TopMetal2, placed along the south and east
edges, so the drop is largest in the north-west arm, far from both.

The static IR drop is at most 2% (24 mV of 1.2 V) per rail in every mode. In
the functional mode that limit holds at 1.25 times the power of the peak
workload (all slices busy and all 16 cores dispatching), so at the workload's
own power the drop is held to 2% / 1.25 = 1.6%, or 19.2 mV. In the shift mode
it holds with all four groups shifting at 50% toggle. The block is signed off
flat as one level, and the limit is taken from its own TopMetal2 taps. The
drop ahead of the taps belongs to the level above.


15. Timing budgets
==================

15.1 Corners and ports
----------------------

Timing is signed off at the slow corner (1.08 V, 125 C) with 5% OCV, and hold
also at the fast corner (1.32 V, -40 C). Setup uncertainty is 235 ps (3% of
the scheduler period) and hold uncertainty 50 ps on every clock. Hold buffers
must stay under 2% of the cell area. The port budgets are given in the
following table, with inputs driven by ``sg13g2_buf_2`` and outputs loaded
with 20 fF.

=========================  ===========  ===========  ==============================================
Interface                  Clock        Budget       Remaining for the block
=========================  ===========  ===========  ==============================================
Add-work                   sched_clk    3.9 ns       3.7 ns, input into the skid register
Dispatch and release       sched_clk    3.1 ns       4.5 ns, ``disp_ready`` into ``disp_valid``
AHB-Lite                   fabric_clk   4.5 ns       5.3 ns, address phase into ``ahb_hreadyout``
Test                       test_clk     4.0 ns       5.8 ns
=========================  ===========  ===========  ==============================================

The remaining time is the period less the budget and the setup uncertainty
(7.8125 - 3.1 - 0.235 = 4.48 ns for ``disp_ready``, and 10 - 4.5 - 0.235 =
5.27 ns for the AHB address phase). Both paths pass one level of logic into
their register.

15.2 SRAM read and input margins
--------------------------------

The 512x64 read takes 6.4 to 6.7 ns from clock to output at the slow corner,
and 7.0 ns with the 5% derate. These figures are those of the architecture
plan, from the kit's SRAM timing model, and they stay estimates until the
routed sign-off timing. The read data goes into a register beside the pins,
and the SRAM clock is tapped 1 ns ahead of that register. The margin is
derived in the following table, with the register setup time assumed.

=====================================  ==========
Term                                   ns
=====================================  ==========
Period                                 7.8125
SRAM clock advance                     +1.0
Clock to output, derated               -7.0
Setup uncertainty                      -0.235
Register setup (assumed)               -0.15
Margin                                 1.43
=====================================  ==========

Two paths take the read data through a 2:1 multiplexer before its register,
because the next operation needs it one cycle later: the head of a release
from CTX into the EVB address register, and the next free index from EVA into
the EVA address register (section 5.4). With about 0.3 ns for the
multiplexer they keep about 1.1 ns. Every other read goes straight into its
register.

The same advance covers the SRAM input hold, 0.85 ns on address and 1.05 ns
on data at the slow corner. A register launched on the normal tree changes an
SRAM input 1 ns after the SRAM's own edge, plus its clock-to-output time, so
the hold margin on data is 1.0 - 1.05 - 0.05 = -0.1 ns plus the flop's clock
to output, which is well above 0.1 ns. The fast corner is checked in sign-off.
Without the advance each of about 2,000 SRAM input pins would need up to about
0.9 ns of hold buffering. The inputs in turn lose 1 ns of
setup, so they are driven straight from registers with no logic before the
pins.

15.3 Shift mode
---------------

In the shift mode the four shift clocks are 10 ns apart, so a path from a
register of one group to a clock-gate enable or SRAM input of another has at
least 10 ns of setup. Hold is closed in the shift mode across group and
clock-gate boundaries, at both corners, and is the likeliest late failure of
the block.
