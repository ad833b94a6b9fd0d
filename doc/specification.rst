=======================
Gundi-EVS Specification
=======================

.. include:: interface.rst
   :start-after: parameter-values-begin
   :end-before: parameter-values-end

Gundi-EVS is the atomic-flow event scheduler of a gateway network processor,
built in IHP SG13G2 for 128 MHz. Events arrive on two add-work ports. A hash
of each event's flow tag selects one of five scheduling slices, and each slice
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

=====================================  ======================================================
Item                                   Value
=====================================  ======================================================
Slices (``NUM_SLICES``)                5, set from the first synthesis (2 to 5 accepted)
Cores, groups                          16, 16
Flow contexts per slice                512
Event entries per slice                512, of which 32 are kept for interconnect adds
Queue per core                         128 handles
Slice operation rate                   one operation every 2 cycles
Release to queue write                 7 or 8 cycles without contention (at most 8)
Scheduler, fabric and test clocks      128 MHz, 100 MHz, 100 MHz, all asynchronous
Shift clocks                           four of 25 MHz, 10 ns apart
SRAMs                                  15 of 512x64 single-port, 8 of 256x16 two-port
Standard cells                         76,329 at the first synthesis (planned about 105,000)
=====================================  ======================================================

The cell count is that of the run record Sizing of NUM_SLICES, before scan
flops, clock trees and timing repair are added in the layout. Five slices come
nearest the planned size, and the block stays about a third under it.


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
parallel       1      The event is parallel
slice          3      Slice of the event
context index  9      Flow context of the event
=============  =====  =====================================================

The entry has no taken flag. The event counts as taken while the entry is
valid and the port register is empty, because the port register empties only
at the dispatch transfer.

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
Tag           h       ctx          sel     slice (5 slices)
============  ======  ===========  ======  ===================
0x0000_0000   0x0000  0x000 (0)    0x00    0
0x0000_0001   0x0001  0x001 (1)    0x80    3
0x1234_5678   0x444C  0x06E (110)  0x62    3
0xDEAD_BEEF   0x6042  0x072 (114)  0x41    0
0x8000_0000   0x8000  0x040 (64)   0x80    3
============  ======  ===========  ======  ===================

With 4 slices these tags give slices 0, 0, 2, 1 and 0, and with 3 slices 0, 2,
2, 2 and 2.

The fold, the context index and the slice select are linear over bit
vectors. Together ``ctx`` and ``sel`` carry only 15 independent bits of
``h``, so each pair of them that occurs comes from two values of ``h``, and
for a fixed context index the tags give 64 of the 256 values of ``sel``.
With 2 or 4 slices every context index of every slice is
reached evenly. With 3 or 5 slices the remainder spreads the tags unevenly,
and with 5 slices 128 context indexes of slice 0 are never reached, because
their 64 values of ``sel`` hold no multiple of five. Slice 0 then
serves its flows on 384 contexts, and unrelated flows share a context there
more often than in the other slices. This costs parallelism only, as above:
the unreached contexts keep their reset state, and ordering and atomicity
are not affected. The following table gives, for each ``NUM_SLICES`` and
slice, the contexts that some tag reaches and how many values of ``h``
(each the fold of 65,536 tags) fall on one reached context. It is printed
by ``scripts/hash_contexts.py``, which first checks the example rows above.

============  ============  ================  =====================
NUM_SLICES    Slice         Contexts reached  Values of h a context
============  ============  ================  =====================
2             0             512 of 512        64
2             1             512 of 512        64
3             0             512 of 512        16 to 76
3             1             512 of 512        26 to 56
3             2             512 of 512        26 to 56
4             0             512 of 512        32
4             1             512 of 512        32
4             2             512 of 512        32
4             3             512 of 512        32
5             0             384 of 512        16 to 72
5             1             512 of 512        8 to 48
5             2             512 of 512        8 to 48
5             3             512 of 512        8 to 48
5             4             512 of 512        8 to 48
============  ============  ================  =====================


4. Ingress
==========

Each add-work port has a skid buffer of two entries, so that its ready output
comes from a register and the port can take one event in every cycle. The
hash is computed from the head of the skid buffer, and the event moves into
the add FIFO of its slice for its source, which is two entries deep. An event
transferred at edge e shows as valid at the head of its add FIFO from edge
e+1. Each slice has one FIFO for each port, so a full slice holds up its own
port only, and the packet input port never blocks the interconnect port.

The skid buffer is served in order. While the FIFO that its head targets is
full, the port takes two more events into the skid buffer and then drops
ready, even if the second event is for another slice. Ready rises again at the
edge at which the head leaves.

Events of type 2 or 3 are taken at the port and discarded when they leave the
skid buffer, and each is then counted on ADD_DROP_COUNT. The count takes one
event per cycle, so when both ports hold a reserved event at their heads in
one cycle they take turns, and every reserved event is counted exactly once.
The ready outputs stay low until every slice has finished its initialization
(section 5.7).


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
that list, whatever its pick finds, so the handles of one group leave the
slice in arrival order. A parallel event joins a waiting list directly.

5.2 SRAM slot table
-------------------

Each slice SRAM has two access slots for every operation, one on an edge of
each parity. An operation started at edge t uses the slots of the following
table. The next operation of the slice uses the same slots two edges later, so
no two operations meet in one slot.

=====  ====================  ==================================  ===================================
Edge   CTX                   EVA                                 EVB
=====  ====================  ==================================  ===================================
t+1    read context
t+2    context registered
t+3                          add: read next free entry
                             dispatch: read word
t+4                          add: write word                     add: write attributes
                             dispatch: write free link           dispatch, release, retry: read
t+5                                                              link write into an old tail
t+8    write context
=====  ====================  ==================================  ===================================

A release with an empty pending list makes no EVB access. The link write at
t+5 appends the event to its flow's pending list or to its group's waiting
list, using the bit mask of EVB bits 59:47. The context is written at t+8,
after the EVB read of a release's head has given the new head and head group.
A retry writes only the holder core of an atomic event, with a masked write in
the same slot. A parallel add writes no context.

The pick starts in cycle t+2, its result is valid in cycle t+4, and the
enqueue request is shown in cycle t+4. A dispatch returns its event on the
return bus in cycle t+6.

5.3 Context forwarding
----------------------

The context is read at t+1, but the three older operations of the slice write
theirs at t+2, t+4 and t+6, after that read. Each slice therefore keeps the
three pending context writes and forwards them field by field into an
operation that reads the same context index, the youngest write taking
precedence. Count, holder valid and tail of an add or release are known in
cycle t+2, one cycle after the read. Head, head group and holder core of a
release are known after its EVB read and pick. A release of a flow is never in
flight while another release of that flow is, because the next release
follows a whole dispatch of the flow's event. Back-to-back adds and releases
to one flow therefore never stall, in any order.

The following orders on one flow were traced through the slot table, the
forwarding and the free lists: add then release, release then add, add,
release and add, and a dispatch followed by an add that reuses the freed
entry. The outcome of each is that of the start order.

5.4 Free lists
--------------

The free entries are kept on two lists, each a stack threaded through EVA
with its head and count in registers. After initialization the first list
holds entries 0 to 255 and the second entries 256 to 511. An add pops the head
of the longer list at its start and reads the next free index from EVA at
t+3, and the list head is reloaded from that read at t+5, so the operation
started at t+2 cannot pop the same list. Back-to-back adds therefore
alternate between the lists. When one list is empty, adds are started at most
on every second start edge, that is every four cycles. A dispatch pushes its
entry onto the shorter list, or onto the list without a pop in flight, by
writing the old head into the entry's EVA word at t+4.

The packet input reservation counts the entries of both lists. An add from
the packet input FIFO is started only while more than 32 entries are free,
counting the pop of an add started at the previous start edge.

5.5 Waiting lists and retries
-----------------------------

The queue manager sends every slice a 16-bit vector ``room_limit`` of the
groups that have an eligible core with room, and a vector ``room_any`` of the
groups that have a masked core with fewer than 128 handles. Each group of a
slice has a retry flag. The flag is set by a depth fall, by the landing of a
configuration copy (the copy after a reset included), and by a denied
enqueue, because the room that the pick saw may stay free with no depth
falling. The start of a retry clears the flag. The retry sets it again when it
places its handle, so the next handle follows, and when its enqueue is denied.
A retry that finds no eligible core with room leaves it clear. A retry of
group g is started when its flag is set, its list is not empty, no other retry
of the group is in flight and ``room_limit[g]`` is 1. Failing retries
therefore take no operation slots while the group has no room.

A retry needs the list head that the previous retry of the same group leaves,
which is updated at t+6, so two retries of one group are started at least
eight cycles apart. Retries of different groups can follow each other every
two cycles.

5.6 Starvation guard
--------------------

A group with a low weight can wait for ever while a heavier group keeps every
eligible queue at or above the lighter group's limit. Each slice therefore
counts, for each group, the depth falls that happen while the group has
waiting handles. After 16 of them the group is aged. Its retry then waits for
``room_any[g]`` instead of ``room_limit[g]``, and its picks set the depth
limit aside and need only fewer than 128 handles in the chosen queue. The
group stays aged until a retry of it is granted, so a pick that loses its
enqueue to another slice keeps the aging, and the count then starts again.
The guard lets one handle pass for every 16 depth falls, so it cannot take the
queues from the heavier group.

5.7 Initialization
------------------

After the scheduler reset each slice writes every context to zero and threads
the free lists through EVA, entry i pointing to entry i+1, one entry per
cycle. Its ``init_done`` output rises when both are done, after 512 cycles. No
operation is started before, and the add ports stay not ready until every
slice is done (``L_INIT`` in section 9.1). The release ports are ready from
the third edge after the reset ends. A release during the initialization finds
no valid holder entry, so it is discarded and counted. EVB and the queue SRAMs
are not initialized, because an entry is always written before it is read.
The link of entry 255 points to entry 256 and that of entry 511 to entry 0,
but the counts end each list, so these links are never followed.


6. Core pick
============

Each slice has its own picker, which reads the depths of all 16 queues. A core c
is eligible for group g when the group's mask is 0 or has bit c set, and its
depth is below the group's limit, the weight times 8 plus 8. The picker takes
the eligible core with the least depth. Ties go to the first eligible core at
or after a start core, which is (slice index times 4 plus rotation) mod 16.
The rotation advances by one with every add of a parallel event or of an
atomic event of a free flow, every release that pops a pending event and
every retry, whatever the outcome of the pick. Slice 4
therefore starts its rotation at core 0, as slice 0 does. With
``ignore_limit`` set by the starvation guard the limit is replaced by 128.

The depth of this slice's own enqueue still in flight is not yet in the depth
vector, so the picker adds it (``own_pending``). The pick is registered twice.
With ``start`` in cycle k, the picker registers at edge k+1 the eligibility of
every core and the order of each pair of cores within each set of four (cores
0 to 3, 4 to 7, 8 to 11 and 12 to 15), by depth and then by distance from the
start core. In cycle k+1 it takes the least of each set and then the least of
the four, and the result is valid in cycle k+2. The group, ``ignore_limit``,
the configuration, the depths and ``own_pending`` are therefore read in cycle
k only. The comparison of 16 depths and the depth update of the chosen core
both close in these two cycles.

The picker reads the depths in cycle t+2 and the enqueue is granted in cycle
t+4, so the grants of other slices in cycles t+2 and t+3 are not in the depths
that it compared, at most one for each cycle. After a granted enqueue of
group g a queue therefore holds at most the limit of group g plus 2 handles.
The queue manager grants an enqueue only while the queue holds fewer than 128
handles, with a priority between slices that rotates every cycle, and a denied
handle waits and is retried. A queue therefore never exceeds 128 handles.


7. Queues and dispatch
======================

7.1 Queue manager
-----------------

The queue manager keeps, for each core, a depth counter (handles granted and
not yet dequeued), a head and a tail pointer of 7 bits, and one
dispatch-outstanding bit. Queue SRAM k holds core 2k at addresses 0 to 127 and
core 2k+1 at addresses 128 to 255.

A slice shows its enqueue request from registers in cycle k, and the grant is
decided combinationally in that cycle. A grant needs the depth of the core to
be below 128 and no request ahead of it in the rotating slice priority to the
same SRAM, so at most one handle is granted for each SRAM in a cycle. On a
grant the depth shows the new handle in cycle k+1, the port A write registers
load at edge k+1 and the SRAM writes at edge k+2, the queue write edge.

The handles stored in an SRAM are the depth less a write still in the write
registers, so no separate written count is kept. The queue manager dequeues
core c when its ``can_take`` is high, a handle is stored, and its
dispatch-outstanding bit is clear. When both cores of one SRAM can dequeue in
one cycle, the even core wins port B, and the odd core follows in the next
cycle because the even core is then outstanding. A dequeue decided in cycle j
reads port B at edge j+2, and the handle is shown to its slice as a dispatch
request from edge j+4 until the slice takes it. For an idle core with an empty
queue the dequeue is decided in the cycle of the queue write edge w, so the
request shows from edge w+4. An entry is therefore read two edges after its
write at the earliest, which the 2P macro needs because it has no collision
logic. The outstanding bit is set at the dequeue and cleared when the event is
loaded into the port register, so only one event is ever on its way to a core.

``room_limit`` and ``room_any`` are registered from the depths and the
scheduler copy of the configuration, so they follow both with one cycle of
delay. ``depth_fall`` is a one-cycle pulse in the cycle after the depth shows
a fall, together with the room that the fall gives.

7.2 Dispatch ports and holder table
-----------------------------------

The dequeued handle is sent to its slice as a dispatch request. The slice's
dispatch operation returns the event, its context index and its parallel bit
on a return bus, and the port whose core matches loads its port register and
writes its holder entry at the next edge. ``ret_valid`` in cycle k therefore
gives ``disp_valid`` and the ``loaded`` pulse to the queue manager in cycle
k+1. ``disp_ready`` enters the next state of ``disp_valid`` directly, so an
event is never offered twice. The 96 data flops of each port register stand
behind one clock gate, enabled by the load. ``can_take`` is a register, high
while the holder entry is not valid.

A release transfer acts on the holder entry only when the event is taken,
that is while the entry is valid and the port register is empty. A parallel
entry is then cleared in the port without a slice operation. An atomic entry
is cleared and sets the port's release request (``rel_pend``) at the transfer
edge, with the slice and context index of the event, and ``rel_ready`` falls
at the same edge. The slice takes the request with a one-cycle pulse in cycle
j, and ``rel_ready`` rises at edge j+1. A release that finds no taken event is
discarded and counted. This rule also keeps a release from before a scheduler
reset away from the flow of a new event. ``rel_ready`` rises at the first edge
after the scheduler reset ends, and releases during the initialization are
discarded because no holder entry is valid. It rises at the third
``sched_clk`` edge after ``sched_rst_n`` rises.

7.3 Return buses
----------------

Two slices of opposite start parity share one 96-bit return bus (slice s on
bus s/2), because each returns at most one event every two cycles and the two
never return in the same cycle. With five slices there are three buses, for
slices 0 and 1, slices 2 and 3, and slice 4 alone. This makes the port
multiplexers 3:1 where a bus for each slice would need 5:1. Every slice drives
its bus fields to 0 when it returns no event, and the merge of two slices also
selects the fields by valid.


8. Configuration and counters
=============================

The AHB-Lite slave and the register file are in the fabric domain. The
masks and weights are kept in four configuration banks, bank b holding
groups 4b to 4b+3 on the fabric clock of scan group b. A copy loads a
snapshot of all banks and toggles a request, and the snapshot is held stable
until the scheduler side has answered. The scheduler side synchronizes the
toggle, loads the snapshot into its own registers, pulses ``cfg_landed`` to
every slice and returns the toggle as its acknowledge. The copy lands at the
third ``sched_clk`` edge after the toggle. The fabric side starts a new copy
only when the acknowledge equals its request, and it does not wait for the
scheduler domain to be active. A copy is wanted after a mask or weight write,
after the fabric reset, and, whenever no copy is under way, while the
synchronized active status is 0, which is how a scheduler reset is seen on the
fabric side. The status is taken two cycles late, so that the synchronized
acknowledge already shows its reset value and the copy is sure to be
answered.

A counter read sends the counter address and a request toggle the same way,
and the scheduler side returns a held 32-bit value with its acknowledge. The
fabric side abandons a waiting read with data 0 when the synchronized active
status falls, and it sends no new request until the acknowledge again
equals the request. The scheduler side ignores both request toggles for 7
cycles after its reset ends, by which time the snapshot and the counter
address have settled, and then answers every request, during the
initialization as well. The two sides therefore agree again before the domain
becomes active. STATUS.ACTIVE is the synchronized active status with no
counter request left unanswered.

Each counter event is registered in its unit and once more before it is
added, so a counter shows its event two cycles after the event's edge. The
release, discard and wait counters add a further cycle for the sum of their
16 or 5 inputs, so they lag by three cycles.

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

The latencies follow from the slot table and the handshake rules, and they
were confirmed by a short simulation of the RTL. Edges are counted as in the
Gundi-EVS interface, section 3.1. A slice starts only on edges of its own
parity, so a start waits one cycle when its request arrives on the other
parity. Each latency below has at most one such wait.

A release transfer at edge e sets the port's release request, which the slice
sees in cycle e and starts at edge t = e+1, or at e+2 after a parity wait. The
context is registered at t+2, the pick gives its result in cycle t+4, the
enqueue is granted in cycle t+4 and the handle is written at edge t+6. The
release-to-queue latency is therefore 7 cycles, or 8 with the parity wait,
within the required 8. The slice's take pulse is in cycle t, so ``rel_ready``
is low in cycles e to t, for 2 or 3 cycles.

From the queue write edge w the dequeue is decided in cycle w, port B reads at
edge w+2 and the dispatch request shows from edge w+4. A queue write is always
on an edge of the slice's own parity (t+6), so the dispatch starts at exactly
w+6, returns its event in cycle w+12, and ``disp_valid`` rises at edge w+13.
An add transferred at edge e is at the head of its add FIFO from edge e+1 and
is started at e+2 or e+3, so its handle is written at e+8 or e+9.

After a reset the synchronizer releases the domain at edge 2, counting edge 1
as the first ``sched_clk`` edge with ``sched_rst_n`` high. The slices write
addresses 0 to 511 at edges 4 to 515, ``init_done`` rises at edge 515 and the
add ports' ready registers at edge 516.

The copy toggle leaves the fabric side at the ``fabric_clk`` edge after the
edge that ends the data phase of the write. It lands at the third
``sched_clk`` edge after the toggle, which is 25.6 to 33.4 ns after the end of
the data phase at the nominal clock rates.

Copies repeat while the fabric side sees the domain inactive, and the last
one is wanted at edge a+1, counting edge a as the first read of STATUS that
returns ACTIVE = 1. At worst a copy has just started at that edge. Its toggle
leaves at a+2, it lands within 3 ``sched_clk`` cycles (23.4 ns), and its
acknowledge passes two fabric flops by edge a+6. The last copy then starts at
a+7, toggles at a+8 and is acknowledged by edge a+12, so a read sampled at
edge a+13 returns COPY = 0.

A counter read toggles its request at the end of the address phase. The
scheduler side answers at its third edge after the toggle, and the answer
passes two fabric flops before ``ahb_hreadyout`` rises. That gives 4 or 5 wait
states at the nominal clock rates, and one more for a metastable sample in
each of the two synchronizers, or 6 in all at worst. A counter read while the
scheduler domain is not active has no wait state and returns 0 with OKAY.

The following table gives the planned value of each parameter of the
interface and the value of the RTL, which is the worse parity where there are
two. The last column gives the other value.

=======================  ============  ======================  ========================
Parameter                Planned       RTL                     Other parity
=======================  ============  ======================  ========================
``L_INIT``               about 516     |L_INIT|                none
``L_ADD_DISPATCH``       about 19      |L_ADD_DISPATCH|        21
``L_RELEASE_QUEUE``      8             |L_RELEASE_QUEUE|       7
``L_QUEUE_DISPATCH``     10            |L_QUEUE_DISPATCH|      none
``L_RELEASE_DISPATCH``   18            |L_RELEASE_DISPATCH|    20
``L_RELEASE_BUSY``       2 or 3        |L_RELEASE_BUSY|        2
``L_CFG_COPY``           about 8       |L_CFG_COPY|            none
``L_ACTIVE_FALL``        3             |L_ACTIVE_FALL|         none
``L_FABRIC_EXIT``        3             |L_FABRIC_EXIT|         none
``L_ACTIVE_COPY``        none          |L_ACTIVE_COPY|         10 to 12 in simulation
``W_READ``               1             |W_READ|                none
``W_COUNTER``            about 8       |W_COUNTER|             4 or 5 in simulation
``L_SHIFT_START``        about 4       |L_SHIFT_START|         none
``L_SHIFT_STOP``         about 8       |L_SHIFT_STOP|          5 to 8, see section 12.2
=======================  ============  ======================  ========================

Each value is derived as follows.

- ``L_INIT`` is 516: the two-edge reset synchronizer, 512 initialization
  writes from edge 4 to 515 and the registered ready at edge 516.
- ``L_ADD_DISPATCH`` is 22: queue write at e+9 (or e+8) and 13 cycles from the
  queue write to ``disp_valid``.
- ``L_RELEASE_QUEUE`` is 8: start at e+2 (or e+1) and the queue write 6 edges
  after the start.
- ``L_QUEUE_DISPATCH`` is 13: request at w+4, start at w+6, return in cycle
  w+12 and ``disp_valid`` at w+13.
- ``L_RELEASE_DISPATCH`` is 21, the sum of the two above.
- ``L_RELEASE_BUSY`` is 3: ``rel_ready`` low from the transfer edge until the
  edge after the take pulse.
- ``L_CFG_COPY`` is 4: the copy lands at most 33.4 ns after the edge that ends
  the write's data phase, which is within 4 cycles of ``fabric_clk``.
- ``L_ACTIVE_FALL`` is 3: the active status is cleared at once by the reset
  and passes two fabric flops, so an address phase sampled at the third
  ``fabric_clk`` edge after the assertion reads 0.
- ``L_FABRIC_EXIT`` is 3: the synchronizer releases the fabric domain at the
  second ``fabric_clk`` edge after the rise of ``fabric_rst_n``, and the
  address phase sampled at the third edge is the first performed.
- ``L_ACTIVE_COPY`` is 13, derived above.
- ``W_READ`` is 0: the read data is selected in the address phase and
  registered at its end.
- ``W_COUNTER`` is 6, derived above.
- ``L_SHIFT_START`` is 4: ``shift_sel`` rises at edge 3 and group 0 at edge 5,
  counting edge 1 as the first ``test_clk`` edge that samples ``test_mode``
  and ``test_shift`` high.
- ``L_SHIFT_STOP`` is 8: ``shift_sel`` falls one cycle after the last fall of
  group 3 (section 12.2).

An edge that meets the setup time of a synchronizer only by chance can add one
cycle to ``L_ACTIVE_FALL``, ``L_FABRIC_EXIT``, ``L_CFG_COPY`` and
``L_SHIFT_START``, and one to each of the two copies of ``L_ACTIVE_COPY``.
This does not happen in simulation, where a reset or pin
never changes on an edge of the clock that samples it.

9.2 Throughput
--------------

Each slice can complete one add, release, dispatch or retry every two
cycles, which is 64 million operations a second at 128 MHz. An atomic event
costs its slice three operations and a parallel event two, so five slices
carry up to 107 million atomic or 160 million parallel events a second,
against the 256 million a second that the two add ports can take. The slices
are the limit of the design by a factor of about 2.4, and the add FIFOs and
skid buffers absorb only short bursts. A core whose queue holds a handle is
offered its next event 12 or 13 cycles after its release: the dequeue is
decided in the cycle after the release edge, and the dispatch then takes the
path of section 9.1 from the request on. With short work times sixteen cores
therefore take events faster than five slices deliver them.

The add ports are served in order and the tag hash spreads their events
evenly, so over a long run every slice receives the same share of each
port. Under sustained load the slice that needs the most operations per
event therefore paces both ports, and the other slices leave slots unused.
The work per event is not equal, because three slices start on one parity
and two on the other, and the enqueues of the larger set meet more often in
the queue grant (section 7.1), so that more of them are denied and retried.
A dispatch request also waits for its slice behind the other classes, which
lengthens the loop of a core from release to its next offer beyond the 12 or
13 cycles above. Under the testbench's loads the slowest slice therefore
stays below its full rate (Gundi-EVS interface, section 4.3).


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

The four scan groups are contiguous regions of the floorplan. The RTL gives
each unit the group clock of the following table, with slice s on group s mod
4. The final group of each flop follows the floorplan region in which it is
placed, and the chains are balanced when they are stitched, so that every
group holds 23 to 27% of the scan flops.

=====  =====================================================================
Group  Units in the RTL
=====  =====================================================================
0      Slices 0 and 4, ingress, scheduler registers, fabric interface,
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

The synchronizer releases the domain at the second ``sched_clk`` edge after
``sched_rst_n`` rises. The release ports are ready from the third edge, the
slices initialize for 512 cycles (section 5.7), and the add ports are ready
from edge ``L_INIT``. The scheduler side answers the handshakes of the fabric
side from the seventh cycle after its release. The fabric side sees the
scheduler domain inactive within ``L_ACTIVE_FALL`` cycles of the assertion
and until the initialization is done. It repeats the configuration copy for
as long as it sees the domain inactive, so copies land through the whole
initialization and the written configuration is in effect after any sequence
of scheduler resets.

A scheduler reset that is asserted within about one ``fabric_clk`` cycle of
the end of a counter read can return a mixture of the counter's bits and 0,
because the held counter value is cleared while the fabric side samples it.

11.2 Fabric reset
-----------------

``fabric_rst_n`` clears the AHB-Lite slave, the configuration banks and their
snapshot (masks 0, weights 15) and the fabric side of both crossings. While
it is asserted ``ahb_hreadyout`` is high, ``ahb_hresp`` is OKAY and
``ahb_hrdata`` is 0, and the scheduler ports work on with the configuration
that they hold. The synchronizer releases the domain at the second
``fabric_clk`` edge after ``fabric_rst_n`` rises, and the first address phase
performed is the one sampled at edge ``L_FABRIC_EXIT``. A configuration copy
then starts, with its toggle at the sixth edge when no request is open, so the
scheduler takes the reset values.

A request toggle that was high falls with the reset, and the scheduler side
takes that for a copy request and captures the snapshot, which then holds the
reset values. A fabric reset asserted on the scheduler's capture edge can leave a
mixture of previous and reset bits in the scheduler copy, until that second
capture and the copy after the reset land. In such a mixture a mask holds a
subset of its previous bits (an empty subset makes every core eligible) and a
weight is at least its previous value.

11.3 Test reset
---------------

``test_rst_n`` clears the divider, the synchronizer of ``test_mode`` and
``test_shift`` and ``shift_sel``, so all four shift clocks are low and the
muxes select the functional clocks. At power-up it must be asserted for at
least 40 ns before ``sched_rst_n`` and ``fabric_rst_n`` end, with or without
``test_clk``, because the clock muxes can power up selecting the shift clocks.
After that it changes no port in the functional mode and may stay asserted
there. It is not synchronized, so it must be released
while ``test_shift`` is 0. An assertion while shifting stops the shift
without an extra rising edge, as long as the functional clocks are stopped
low, and the pattern must then be shifted again.

11.4 Minimum lengths
--------------------

Every flop of the block has an asynchronous reset, so a reset needs no clock
edge while it is low, and the logic itself needs only the reset pulse width of
its flops, about 4.2 ns at the slow corner. The handshakes between the domains
recover after either reset without help, as described above. The minimum
lengths of the following table are chosen with margin over that and cover
every clock whose logic or handshake the reset must clear.

=================  ====================================  ==================================================
Reset              Minimum length                        Reason
=================  ====================================  ==================================================
``sched_rst_n``    4 ``sched_clk`` cycles (31.25 ns)     Clears its own domain. The fabric side needs no
                                                         cycle, because the inactive status lasts for the
                                                         whole initialization.
``fabric_rst_n``   4 ``fabric_clk`` cycles (40 ns),      A copy request in flight at the assertion is
                   which is more than 4 ``sched_clk``    answered, and the fall of the request with it,
                   cycles                                within about 3 ``sched_clk`` cycles. A reset of
                                                         this length lets those answers arrive before the
                                                         fabric side samples the acknowledge again.
``test_rst_n``     4 ``test_clk`` cycles (40 ns)         Clears its own domain, with the same margin.
=================  ====================================  ==================================================

Apart from the power-up rule of section 11.3, the resets may be asserted and
released in any order and together. With
``test_mode`` at 1 the reset synchronizers are bypassed, so each reset acts
and ends directly at its pin, and ``L_INIT`` is 2 cycles shorter. The reset
edges must then not coincide with rising edges of the clock of their domain.
The tester holds every reset high while shifting.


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
the previous group. The divider runs on ``test_clk``. Four flops make the four
shift clocks, each straight from its flop. Group g rises one ``test_clk``
cycle after group g-1 and stays high for two cycles. At 100 MHz that gives
40 ns periods with rising edges 10 ns apart.

Shifting needs ``test_mode`` and ``test_shift`` both high, each through its
own two-flop synchronizer. Edges are counted from edge 1, the first
``test_clk`` edge that samples both high. ``shift_sel`` rises at edge 3, while
all four shift clocks and both functional clocks are low. Group 0 makes its
first rising edge at edge 5, that is ``L_SHIFT_START`` cycles after edge 1,
and groups 1 to 3 at edges 6 to 8. A new round starts every four cycles while
the synchronized request is still high. With c ``test_clk`` edges that sample
``test_shift`` high (c at least 2), every group gets floor((c-2)/4) + 1 rising
edges, so a high time of 4N cycles shifts N bits into every chain.

When ``test_shift`` falls, the round under way finishes, so every group gets
the same number of edges, and no new round starts. ``shift_sel`` falls one
``test_clk`` cycle after the last fall of group 3, which is 5 to 8 edges after
the first edge that samples ``test_shift`` low, and 8 (``L_SHIFT_STOP``) when
c is 2 more than a multiple of 4. The tester keeps ``sched_clk`` and
``fabric_clk`` stopped low while ``test_shift`` changes, and keeps ``scan_en``
high until ``shift_sel`` has fallen. Each mux therefore switches between two
low inputs. Without these rules a shift clock left high by a stopped
``test_clk`` would give one group an extra capture or shift edge when its mux
switched.


13. Floorplan
=============

13.1 Outline
------------

The outline is an L, a bounding rectangle of about 1.3:1 with its northeast
quarter notched out for the buffer of the packet input unit, so the L covers
three quarters of the rectangle. Its area is the cell area of the netlist,
with an allowance for the scan flops, plus the SRAM area, divided by a
starting utilization of 62%, counted over the L and not over the bounding
box. The floorplan takes these areas from the synthesized netlist, so the
outline follows the measured design. The first synthesis at five slices gave
4.05 mm2 of cells and SRAMs before scan, which is 6.53 mm2 of L before the
scan allowance.

13.2 SRAMs
----------

The SRAM outlines were read from the kit's LEF views, with the results of the
following table. The requirements had estimated the two-port macro at about
0.04 mm2 until its view was read.

==========================================  =====  ====================  =========  ==========
Macro                                       Count  Size (um)             Each mm2   Total mm2
==========================================  =====  ====================  =========  ==========
``RM_IHPSG13_1P_512x64_c2_bm_bist``         15     784.48 x 191.34       0.1501     2.252
``RM_IHPSG13_2P_256x16_c2_bm_bist``         8      419.95 x 136.97       0.0575     0.460
Total                                       23                                      2.712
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

The west strip holds the dispatch port registers in core order, the holder
table and the return-bus multiplexers, with the queue SRAMs in a column beside
it, each level with the pins of its two cores. The slices, each with its three
SRAMs, fill the rest of the L, with the ingress near the inner corner of the
L by the add-work pins and the fabric interface and test control by the south
pins. The return buses run in a channel free of SRAMs from the slices to the
west strip. The assignment of the five slices to regions is made in the
layout, and its region table, with each region's area, SRAM and halo area,
cell area and local density, is recorded from the layout run.

The following table gives the regions of the first floorplan, which was made
for four slices, as a record until that table replaces it.

================================  ===========================================================
Region                            Contents in the first floorplan (four slices)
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

In that floorplan, of 3.45 x 2.65 mm, the north-west quarter held one slice
only. Beside the notch 1,725 um less the 150 um west strip left 1,575 um, and
two 512x64 macros with halo need 1,609 um, so each row held one macro. A
region above about 65% local density moves logic to a neighbor, and if that
is not enough the outline turns to its tall form, also 1.3:1, with the
north-west arm wide enough for two slices.

The west strip's width is set from its track count. Each return bus carries
111 wires (valid, core, 96 data bits, context index and parallel bit). A bus
for each of five slices would bring 555 vertical wires past cores 0 to 7,
which is why two slices share each bus. The three buses bring 333 wires,
which need about 160 um of Metal4 at 0.48 um pitch, more than the 312 tracks
of the 150 um strip of the first floorplan.

Every wire between the south-east half and the north-west quarter that does
not detour passes the inner corner of the L. Within 60 um west of the corner
(40 um east of it below the notch) and 50 um north and south of its edge, the
rows are kept to 20% cell density, so that the wires there get the Metal1 and
Metal2 tracks that cell pins would take.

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

The pins on the notch's two inner edges end on the die edge. The routing
obstruction over the notch begins one minimum spacing (0.21 um) beyond that
edge, so that those pins keep their spacing to it and no wire can leave the
die.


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

The cell rails are 0.44 um Metal1 rails along every row. Each rail has a
vertical TopMetal1 strap and a horizontal TopMetal2 strap in every 45.6 um,
both 12 um wide, with VDD and VSS half a pitch apart, so that each layer
covers 53% of the core. A rail reaches its TopMetal1 strap through a via
stack with two cuts a level, which closes few Metal2 to Metal4 tracks. Over
the SRAMs, 3 um Metal5 straps every 24 um cross the SRAMs' Metal4 supply
stripes and join TopMetal1. Since the drop grows with the distance from the
taps along the straps, the strap width sets most of it: with 6 um TopMetal1
and 8 um TopMetal2 straps the own check read 1.94% at 1.25 times the
workload, and with 12 um straps it reads 1.27%, while sign-off reads 0.67%
at the workload (run record Whole sign-off, section 8).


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

Every read goes straight into its register, with no logic before it. The
next free index and the head of a release are used from those registers, which
the two free lists and the EVB access at t+4 allow (sections 5.2 and 5.4).

The same advance covers the SRAM input hold, 0.85 ns on address and 1.05 ns
on data at the slow corner. A register launched on the normal tree changes an
SRAM input 1 ns after the SRAM's own edge, plus its clock-to-output time, so
the hold margin on data is 1.0 - 1.05 - 0.05 = -0.1 ns plus the flop's clock
to output, which is well above 0.1 ns. The fast corner is checked in sign-off.
Without the advance each of about 2,000 SRAM input pins would need up to about
0.9 ns of hold buffering. The inputs in turn lose 1 ns of
setup, so they are driven straight from registers with no logic before the
pins, except the memory enable, which passes the one gate that forces it off
in the shift mode.

15.3 Shift mode
---------------

In the shift mode the four shift clocks are 10 ns apart, so a path from a
register of one group to a clock-gate enable or SRAM input of another has at
least 10 ns of setup. Hold is closed in the shift mode across group and
clock-gate boundaries, at both corners, and is the likeliest late failure of
the block.


16. Protocol models
===================

Two Murphi models were checked before the slice RTL was written. They are
described, with what each leaves out, in the Gundi-EVS protocol models
document, and ``make model`` runs them outside CI. The message model follows
adds, dispatches, releases and retries at the smallest size at which they
collide, with a scheduler reset while a core still runs an event. The
pipeline model follows one slice edge by edge through the slot table of the
architecture plan, section 4, with its two-deep forwarding.

The models fixed the following rules, which this specification keeps.

- A release acts only on an event that its core has taken. Every other
  release is accepted, discarded and counted (section 7.2).
- Events that the scheduler holds at a reset are lost. An event that a core
  still runs from before the reset is outside the ownership guarantee.
- An event entry is freed by its dispatch operation, not by its release.
- Add order is the slice's start order, so events of one flow from the two
  add ports are ordered as the slice starts them.
- A waiting atomic event keeps its flow held with no holder core, and its
  retry writes the holder core by a masked context write.
- At most one retry per group is in flight, and a retry that finds no room
  leaves its handle at the head of the list.
- The interconnect reserve must cover every interconnect add that is not yet
  dispatched. A reserve of one entry deadlocked with two cores that each
  owed two adds (rule C4 of the interface).

Each counterexample that the models gave on a planted fault (a removed
dispatch-outstanding bit, a release acting on an untaken event, a parallel
release sent to the slice, no reserve, either forwarding path removed, two
retries of one group in flight) is a case of the testbench or of the slice's
forwarding. The RTL slice differs from the modelled slot table: EVB is read
and written on t+4 and t+5, the context is written on t+8 and three pending
context writes are forwarded. That table was not model-checked; it rests on
the testbench alone.
