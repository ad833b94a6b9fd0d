=========================
Slice throughput
=========================

1. Target and figure
====================

Each slice must complete one add, release or dispatch every two cycles.
The testbench's sustained workload (``+test=workload``) reads
``SLICE_OP_COUNT`` of every slice before and after a 32,000-cycle window
and prints the cycles per operation of the slowest of the five slices.
Every started operation counts, retries included, so 2.00 means that the
slowest slice starts an operation in at least 99.75% of its slots.
``+test=weight0`` must reach the same bound with one group held to two cores
at weight 0. On commit ``db9dbb3`` the sign-off testbench run gives::

    figures: bench_slice_cycles_per_op=2.32 bench_release_to_queue_cycles=8
    fail run/test=weight0: slice cycles per operation 2.293 over 2.00 with a group at weight 0

The target is not met and stays open in ``signoff/pending``.

2. Cause
========

2.1 Issue slots of the slowest slice
------------------------------------

A probe bound into every slice (a wrapper of the testbench that reads the
arbitration signals; not part of the repository) sorted the 16,000 issue
slots of the window. The following table gives the slowest slice of each
run on the bench's seed. The weight0 column comes from the four-state
simulator, because the Verilator run stops at the failed bound before the
probe reports.

==================  =================  =================
Slot                workload, slice 1  weight0, slice 3
==================  =================  =================
Add                 4,902              4,748
Release             3,988              3,682
Dispatch            4,616              4,481
Retry               267                814
Idle                2,227 (13.9%)      2,275 (14.2%)
==================  =================  =================

In every idle slot both add FIFOs of the slice were empty, no release or
dispatch request was shown and no waiting group was ready to retry. Waiting
handles were present in 64 and 1,095 of the idle slots, but their groups had
no room. The add ports were valid in every cycle and took 0.39 events a
cycle each.

2.2 Core loop
-------------

Each core has at most one event on its way, so the dispatch rate is set by
the time from one offer to the next. In the workload window it was 22.2
cycles per event and core: 1.1 cycles offered, 2.5 held until the release
was accepted, 1.0 until the dequeue, 8.5 with the dispatch request waiting at
a slice and 9.0 for the queue read, the dispatch and the return. The queue of
a core was never empty. At 2.00 the five slices need about 0.86 events a
cycle, which is 18.6 cycles per event and core, so a dispatch request may
wait about 5 cycles instead of 8.5.

2.3 Pacing by the busiest slice
-------------------------------

Both add ports are served in order and the hash spreads their events
evenly, so over a long window every slice receives the same share of each
port, whatever the buffering in between. The slice that needs the most
operations per event therefore paces both ports, and the other slices idle in
the slots it leaves them. The slices do not carry the same work per event:

- Slices 0, 2 and 4 start on one parity and slices 1 and 3 on the other, so
  three slices meet in the enqueue grant against two. In the workload window
  the even slices had 474 to 700 denied enqueues against 235 and 370 for the
  odd ones, and each denial costs a retry.
- The testbench's random tags spread the events of the window over the five
  slices by about 1% either way.

The first workload also drew its 384 flows unevenly (86, 80, 64, 86 and 68
flows on slices 0 to 4), which alone set a floor near 2.7. The testbench now
draws them evenly by the specification's hash.

Giving the add FIFOs 32 entries (about 33,000 flops more) and starting
retries first kept the block under 600 events, and the lightest slice still
reached 2.07 to 2.17 on seeds 1 to 4 of the four-state simulator. Class
orders that put retries last behave differently. The waiting lists of the
busy slices stay long, most of their handles join a list behind a denied one
and cost a retry (up to 2,900 in the window), and those slices fill their
event memory and reach 2.00. Whether the lightest slice fills too before the
window ends changes from seed to seed, so these orders give between 2.00 and
2.25 on neighbouring seeds and on small changes of their constants.

3. Attempts
===========

The first three changes were measured on seeds 1 to 5 of the four-state
simulator. The later ones were measured with the bench binary that the
sign-off builds, on the bench's seed 1 and on seeds 2 to 5 (``+seed=N``).
None was taken into the RTL.

=================================================  ============================  ============================  ======================================
Change                                             Workload, seeds 1 to 5        Weight0, seeds 1 to 5         Finding
=================================================  ============================  ============================  ======================================
None (commit ``d46476c``, even flow pool)          2.33 to 2.37                  not run                       reference
Port buffer entries pass each other, and deeper    2.21 to 2.29                  not run                       deeper FIFOs only absorb short bursts
slice FIFOs (depth 4 and 8), with the port                                                                     (each level costs 1,100 flops)
register loaded while the core still works
Dispatches first in the slice's choice             2.52 to 2.62                  not run                       busy slices keep their FIFOs full
                                                                                                               and hold the ports longer
Dispatches and releases first, adds next when      2.02 to 2.22                  2.06 to 2.23                  retries come last, so a waiting list
their FIFO blocks a port, retries last, with the                                                               can wait as long as adds arrive
first change
None (commit ``db9dbb3``)                          2.32 2.33 2.31 2.38 2.36      2.29 2.29 2.32 2.32 2.29      reference for the rows below
Port buffer entries pass each other. An add goes   2.01 2.10 2.24 2.25 2.16      2.04 2.07 2.07 2.06 2.02      ``+test=full`` fails: the port buffer
first when its FIFO holds back its port (never                                                                 holds two events for the full slice,
twice in a row, and while more than 160 entries                                                                484 entries against at most 483
are free), then dispatch and release in turn,
then adds, then retries. An add passed over in
15 slots or a retry in 63 goes first
The same with 33 entries kept for interconnect     2.13 2.13 2.24 2.25 2.14      2.10 2.10 2.07 2.05 2.06      every other run passes, release to
adds                                                                                                           queue 8 cycles
The same order with the in-order skid buffer       2.22 2.20 2.22 2.24 2.22      2.26 2.28 2.24 2.23 2.23      steady, but the ports stall behind
                                                                                                               the busiest slice
The change with 33 entries kept, with the          2.01 2.15 2.15 2.06 2.12      2.14 2.11 2.11 2.03 2.07      the core loop is shorter, but the
dispatch port loading the next event while its                                                                 busiest slice still paces the ports
core holds one
Enqueue grant with a two-entry write buffer per    2.31 2.29 2.28 2.29 2.31      2.27 2.31 2.30 2.28 2.28      denials fall to about 10 in the
queue SRAM, with the dispatch port loading the                                                                 window, but the ports stay paced;
next event while its core holds one (section 4)                                                                6,750 cells, 0.63 ns short in the grant
=================================================  ============================  ============================  ======================================

The four rows after the second reference need a registered flag per add
FIFO from the ingress to its slice (a FIFO that holds back its port), which
is a port of both units. They add about 80 flops, all but the in-order row
also a second hash in each port buffer, and none was synthesized. The fourth
of them also changes the dispatch port, which is outside the ingress and the
slice. The last row is described in section 4.

About forty further class orders and FIFO depths were tried on the
four-state simulator. Orders with adds first fill the event memory until the
packet port stops on the room check, and orders with dispatches and releases
first and no urgent add drain the block to about 40 events and leave the
cores' queues empty. None reached 2.00 on more than one seed of four.

4. Enqueue grant and core loop
==============================

4.1 Measurement
---------------

The slice probe was extended by the enqueue requests and grants of each slice
and by the cause of each denial, and bound into the testbench as the sign-off
builds it. On commit ``4d13f6a`` almost every denial is a collision on one
core. Two slices of one start parity pick in the same cycle, see the same
depths and choose the same least-loaded core. The rotating priority is also uneven within the even
slices, because its period of five cycles makes slice 0 first on only one
even cycle in five. The following table gives the denials of the window.

======  =================  ===============  ============  ========================
Seed    Slices 0, 2, 4     Slices 1, 3      Same core     Slowest slice (idle)
======  =================  ===============  ============  ========================
1       840, 665, 525      243, 393         2,520         1 (2,227 slots)
2       871, 684, 537      257, 377         2,609         4 (2,278 slots)
3       844, 637, 564      268, 412         2,593         1 (2,172 slots)
4       865, 611, 540      237, 358         2,487         1 (2,527 slots)
5       778, 684, 528      249, 386         2,521         1 (2,452 slots)
======  =================  ===============  ============  ========================

No denial found a full queue, and at most 146 met another core of the same
SRAM. The slowest slice is an odd one on four seeds of five, because a
denial costs its slice a retry, and a retry counts as an operation.

4.2 Changes
-----------

Two changes were built, each on its own and together.

- Enqueue grant. Each queue SRAM has a write buffer of two entries, so it
  takes up to three handles in a cycle: one into its write registers and the
  others into the buffer, which writes them in grant order. A bid is granted
  while fewer bids than the free places are ahead of it on its SRAM, and a
  second or third handle for one core needs a depth below 126. Addresses
  follow the grant order, and a handle counts as stored only once it has
  left the buffer and the write registers.
- Core loop. The dispatch port loads the next event while its core still
  holds one and offers it after the release, on an edge of the load edge's
  parity. The holder entry moves to the transfer, the ``loaded`` pulse
  marks the transfer, and the depth of a core falls when its core takes the
  event, so that an event waiting in the port register still counts in the
  group limits. No port list changed.

The figures below come from the sign-off bench binary on seed 1 and on
``+seed=2`` to ``5``. In every row all other runs passed, and
``FIGURE release_to_queue_cycles`` stayed at 8.

===========================  ============================  ============================
Change                       Workload, seeds 1 to 5        Weight0, seeds 1 to 5
===========================  ============================  ============================
None (commit ``4d13f6a``)    2.32 2.33 2.31 2.38 2.36      2.29 2.29 2.32 2.32 2.29
Enqueue grant                2.32 2.31 2.31 2.32 2.30      2.34 2.32 2.30 2.32 2.33
Core loop                    2.37 2.31 2.31 2.34 2.31      2.31 2.35 2.34 2.31 2.29
Both                         2.31 2.29 2.28 2.29 2.31      2.27 2.31 2.30 2.28 2.28
===========================  ============================  ============================

4.3 Findings
------------

The grant works as intended. With both changes the four-state probe counts
8 to 12 denials in the window on seeds 1 to 5 instead of about 2,650, on both
parities alike. The even slices then lose the retries that kept them busy,
and every slice idles in 9 to 14% of its slots, as the odd ones did before.

The core loop shortens from 22.2 to 21.1 cycles per event and core (both
changes, seed 1, four-state probe). Of these, 1.1 cycles are offered, 9.0
with the dispatch request waiting at a slice, 10.0 from the dequeue to the
load and on to the release of the held event, and 1.0 until the dequeue. Only the work time of the core is
hidden, because the next dequeue still waits for the transfer, and the wait
at the slice does not fall. The add ports take 0.40 events a cycle each
(0.39 before), against about 0.44 that 2.00 needs, and each port stalls
behind the one slice whose two-deep FIFO is full.

Three class orders were run on top of both changes (four-state simulator,
seed 1, workload and weight0). Adds first after every other class gave 2.32
and 2.30, and filled the event memory until the packet port stopped on the
room check. Dispatches first gave 2.47 and 2.45, and dispatches after every
other class 2.50 and 2.48. In both the cores' queues ran empty in a quarter
of the time while the ports took 0.36 to 0.38 events a cycle.

Both changes together were synthesized as units at the slow corner, with
1 ns of input and output delay at the unit's pins. The queue manager grows
from 7,253 to 13,220 cells (336 registers more) and misses the clock by
0.63 ns, from ``enq_core`` through the rank of the grant into the write
buffer. Each dispatch port grows by 49 cells (16 registers), 784 in all. The
cost of about 6,750 cells, over 6% of the planned size, buys no measurable
gain, and nothing was taken into the RTL.

5. Dispatch port with two event registers
=========================================

5.1 Core loop of the reference
------------------------------

The slice probe of section 4.1 was extended by the dequeues, the port loads
and the dispatch transfers of every core, and bound into the sign-off bench
on commit ``02e01c3``. On seed 1 of the workload every core took one event
per 22.18 cycles, and each take found a stored handle in its queue. Of these
cycles 1.11 are offered, 2.53 held until the release is accepted and 17.52
from the dequeue to the port load, of which the dispatch request waits 8.52
at a slice. The remaining cycle is the wait for the dequeue. This confirms
the loop of section 2.2.

5.2 Change
----------

Each dispatch port was given a second event register behind the port
register, and the queue manager was allowed to keep two events dequeued and
not yet taken for each core (a two-bit count in place of the wait for the
load). The dispatch-outstanding bit clears when a slice takes the request,
so the next dequeue no longer waits for the transfer. The next request of a
core is shown only after the previous one was taken, so its event returns at
least six cycles later and two events for one core never meet on the return
buses. An event that waits in a register is offered at the release edge of
the held event, or one edge later, on the parity of its load edge. The
holder entry is written at the dispatch transfer, and the depth of a core
falls when the core takes the event, so that events in the registers count
in the group limits.

The change needs a port change between the dispatch ports and the queue
manager at the top level. ``can_take`` is removed and ``loaded`` is replaced
by a take pulse. A second form adds a ``holding`` output and sends the
second event only while the core holds one (section 5.4).

5.3 Figures
-----------

The first form was measured with the probe bench, which gives the same
figures as the sign-off bench (2.32 and 2.29 on the reference). Its sign-off
bench run gave 2.36 on the workload and failed ``+test=full``. The second
form was run through the sign-off bench in a copy of the repository, with
seeds 2 to 5 on the bench binary that the sign-off builds (``+seed=N``). The
following table gives the slowest slice of each run.

===============================  ============================  ============================
Change                           Workload, seeds 1 to 5        Weight0, seeds 1 to 5
===============================  ============================  ============================
None (commit ``02e01c3``)        2.32 2.33 2.31 2.38 2.36      2.29 2.29 2.32 2.32 2.29
Two events per core              2.36 2.37 2.37 2.39 2.40      2.36 2.42 2.40 2.39 2.38
Second event while core holds    2.35 2.33 2.31 2.33 2.29      2.33 2.32 2.31 2.33 2.32
===============================  ============================  ============================

The probe gives the following figures of the workload, on seeds 1 to 5
unless a seed is named. The loop is the time between two dequeues of one
core while its queue held a stored handle throughout, which is the rate that
a core with a backlog can reach.

===============================  ==============  ==============  ==============
Item                             Reference       Two events      Second event
                                                 per core        while holding
===============================  ==============  ==============  ==============
Loop (cycles)                    22.1 to 22.3    13.5 to 14.1    21.4 to 21.7
Stored handle present            100%            26 to 27%       93 to 100%
Events in the block at the end   1,224 to 1,728  26 to 37        88 to 208
Add transfers a cycle, per port  0.38 to 0.39    0.36 to 0.37    0.36 to 0.38
Dequeue to port load, seed 1     17.52           18.66           19.58
Request wait at slice, seed 1    8.52            9.67            10.59
Add ports not ready, seed 1      61%             63%             62 and 64%
===============================  ==============  ==============  ==============

Every other bench run passed with the second form, and the release to queue
figure stayed at 8 cycles. The first form fails ``+test=full`` as follows::

    fail run/test=full: packet input port stopped with 485 entries used in the fullest slice

Synthesized alone at the slow corner with the flow of section 4.3, the
dispatch port grows from 563 to 991 cells (130 to 256 registers) and the
queue manager from 7,253 to 7,486 cells (999 to 1,031 registers). The
sixteen ports and the queue manager add about 7,080 cells. With 1 ns of
input delay, the latest path of the port arrives at 3.96 ns, from the core
field of a return bus through the load decode into ``first_full``. The
synthesis estimate of the layout leaves 0.77 ns on the path from
``first_full`` through the shift select of the 96 data bits. The latest path
of the queue manager arrives at 6.75 ns, from ``enq_core`` through the
enqueue grant into a depth counter as before (6.83 ns on the reference).

5.4 Findings
------------

With two events per core the loop falls to about 14 cycles, well under the
18.6 that 2.00 needs, but the add ports then pace the slices as in section
2.3. The cores drain the block to a few dozen events, their queues hold a
stored handle in only a quarter of the cycles, and the ports still take 0.36
to 0.37 events a cycle each against about 0.43 that 2.00 needs. Every slice
again idles in 9 to 15% of its slots on seed 1, and the figure rises
slightly because more dispatch requests meet the adds at the slices.

The first form also keeps a second event in the port of a stalled core. Its
slice entry is free while the event is not yet offered, so the packet input
port takes up to 16 more events than the testbench allows for the room check
(at most 483 events not yet offered in the fullest slice). Sending the
second event only while the core holds one keeps ``+test=full`` within the
bound, but the testbench's cores release within 3 cycles, long before the
next event arrives, so the second request is seldom made and the loop
returns to about 21.5 cycles.

The port buffers and class order of the fourth row of section 3 (dispatches
and releases first, adds next when their FIFO blocks a port, retries last)
were also run with the first form on the probe bench, seeds 1 to 5. They
gave 2.05 2.10 2.03 2.25 2.23 on the workload and 2.07 2.13 2.01 2.01 2.12
on weight0. The slices idled in at most 2.3% of their slots on seed 1, but
1,700 to 2,900 slots of each slice went to retries, and the cores still took
0.72 events a cycle. The other bench runs were not made with this
combination.

None of these changes was taken into the RTL. The candidates are kept
outside the repository.

6. Two events per core with deeper add FIFOs
============================================

6.1 Change
----------

The first form of section 5 (two events per core) was combined with add
FIFOs of four and of eight entries, with the slice's class order of the
RTL. The FIFO keeps its ports and stays in order, with a registered head
and one gated clock per entry. With two entries it gave exactly the
figures of the first form on all ten runs, which checks the rewritten
FIFO. The figures come from the probe bench, and for eight entries the
sign-off bench binary gave the same figures on seeds 2 to 5.

6.2 Figures
-----------

The following table gives the slowest slice of each run.

=====================  ============================  ============================
Add FIFO entries       Workload, seeds 1 to 5        Weight0, seeds 1 to 5
=====================  ============================  ============================
2 (section 5)          2.36 2.37 2.37 2.39 2.40      2.36 2.42 2.40 2.39 2.38
4                      2.20 2.26 2.24 2.25 2.28      2.19 2.26 2.27 2.25 2.19
8                      2.15 2.20 2.24 2.13 2.16      2.13 2.15 2.20 2.14 2.13
=====================  ============================  ============================

The next table gives seed 1 of the workload. The loop is measured as in
section 5.3.

===============================  ==============  ==============  ==============
Item                             2 entries       4 entries       8 entries
===============================  ==============  ==============  ==============
Add transfers a cycle, per port  0.366, 0.366    0.392, 0.379    0.418, 0.415
Idle slots, slowest slice        15.4%           9.1%            7.0%
Loop (cycles)                    13.5            20.1            20.5
Request wait at a slice          9.7             15.5            16.2
Events in the block at the end   37              95              1,561
===============================  ==============  ==============  ==============

With eight entries and a window of 128,000 cycles on seed 1, the block
holds about 2,200 events, the packet port stops on the room check (0.28
and 0.22 transfers a cycle against 0.53 and 0.58 on the interconnect
port), and the figures stay at 2.16 and 2.14, so this is the steady state.
The whole bench passes 14 of its 16 runs with either depth. Run
``+test=weight0`` misses its bound (2.131 and 2.191), and ``+test=full``
fails with 491 and 487 events not yet offered in the fullest slice
against at most 483, because the events in the deeper FIFOs are not
counted by the packet port's room check. The release to queue figure
stays at 8 cycles. The data flops of the ten FIFOs grow from 2,200 to
4,400 and 8,800, which is about 4,400 and 13,000 cells with their read
multiplexers (counted, not synthesized), on top of the 7,080 cells of
the two event registers. Nothing was synthesized or timed.

6.3 Findings
------------

Deeper FIFOs raise the rate of the add ports as intended, and with eight
entries the ports take more events than the cores drain, so the block
fills. Once the slices are busy, however, a dispatch request waits about
16 cycles at its slice, and the loop of a core returns to about 20.5
cycles, above the 18.6 that 2.00 needs. The slowest slice still idles in
7% of its slots while others hold waiting requests, because each core
has its next event in one slice at a time, and a core whose event waits
at a busy slice makes no request to an idle one. The combination reaches
the add rate that section 7 names but not the loop, at a cost of up to
20,000 cells, and nothing was taken into the RTL.


7. Sustained load on both ports
===============================

The workload of section 1 leaves the cores busy for up to 3 cycles and
ready in 90% of cycles. A harder load is legal at the ports: both add ports
offer an event in every cycle (uniform random tags and groups, 70% atomic),
the interconnect port pauses only while 32 of its events are undispatched
(rule C4), masks are 0 and weights 15, and every core takes each offer and
releases in the next cycle. Run ``+test=sustained`` measures this load over
16,000 cycles after 4,000, on the RTL of commit ``ef0fed5``. The sign-off
testbench run (seed 1) gives::

    FIGURE sustained_slice_cycles_per_op 2.53
    FIGURE sustained_all_slices_cycles_per_op 2.39
    fail run/test=sustained: slice cycles per operation 2.532 over 2.00 under sustained load

The following table gives the slowest slice and all slices together, in
cycles per operation, on seeds 1 to 4. The two-slice figures come from a
scratch build with ``NUM_SLICES`` = 2, which is not committed.

======  ============  ==================  ============  ==================
Seed    5 slices      5 slices, weight-0  2 slices      2 slices, weight-0
                      group                             group
======  ============  ==================  ============  ==================
1       2.53 / 2.39   2.48 / 2.33         2.17 / 2.14   2.13 / 2.13
2       2.39 / 2.33   2.41 / 2.35         2.18 / 2.14   2.17 / 2.14
3       2.56 / 2.37   2.48 / 2.34         2.16 / 2.14   2.15 / 2.13
4       2.50 / 2.36   2.47 / 2.33         2.20 / 2.15   2.16 / 2.11
======  ============  ==================  ============  ==================

The weight-0 group is group 0 on two cores at weight 0
(``+weight0_group=1``).

With five slices the interconnect port was paused by rule C4 in 29 to 46%
of the window, and with two slices never. The issue slots were not sorted
as in section 2.1 for this load, so its causes are not measured. With the
cores releasing at once, every atomic event costs its slice three
operations in quick succession, and the in-order ports of section 2.3 are
expected to stall behind the slice with the most work more often. The run
stays in the testbench as a listed miss, with its bound of 2.00.

8. Loads held to rule C4
========================

The workload run of section 1 offered an interconnect event in every cycle
and never checked rule C4, so its load was not legal at the ports. The
testbench of commit ``da995ab`` pauses the interconnect port of the
workload and weight0 runs while 32 of its events are undispatched, and
counts an event until its dispatch transfer, where the sustained run of
section 7 counted it until its offer. Both add ports now draw the event
type and tag in one draw. The sustained run takes ``+answer=1``, in which
a core drives ``disp_ready`` high only in the cycle after it has seen
``disp_valid``. The RTL is unchanged. The sign-off testbench run of commit
``edc5cfd`` (seed 1) gives::

    FIGURE slice_cycles_per_op 2.41
    FIGURE weight0_slice_cycles_per_op 2.44
    FIGURE sustained_slice_cycles_per_op 2.50

The following table compares the bench seed before and after the change.

=========  =================  ================
Run        ``3cad62a``        ``edc5cfd``
=========  =================  ================
workload   2.32               2.41
weight0    2.34               2.44
sustained  2.53               2.50
=========  =================  ================

``scripts/throughput_seeds.tcl`` runs each load of the interface's
Throughput section on seeds 1 to 20 of a bench binary and writes the
following tables, copied from its output. The five-slice bench is the one
that the tenth whole sign-off built from commit ``edc5cfd``. The two-slice
bench was built by the sign-off's bench check from a scratch copy of the
same commit with ``NUM_SLICES`` = 2, which is not committed. Each cell
gives the smallest and largest figure, and the paused column the share of
window cycles in which rule C4 held the interconnect port.

====================  =====  =============  =============  ============  ==========
Run, 5 slices         Seeds  Slowest slice  All slices     Paused (%)    Over 2.00
====================  =====  =============  =============  ============  ==========
workload              20     2.37 to 2.46   2.33 to 2.36   47.0 to 60.8  20
weight0               20     2.38 to 2.46   2.34 to 2.37   50.2 to 62.8  20
sustained             20     2.40 to 2.54   2.33 to 2.37   35.5 to 50.9  20
sustained, weight0    20     2.37 to 2.51   2.32 to 2.38   33.7 to 53.0  20
sustained, answer     20     2.44 to 2.61   2.35 to 2.40   37.3 to 61.6  20
====================  =====  =============  =============  ============  ==========

====================  =====  =============  =============  ============  ==========
Run, 2 slices         Seeds  Slowest slice  All slices     Paused (%)    Over 2.00
====================  =====  =============  =============  ============  ==========
workload              20     2.11 to 2.18   2.09 to 2.14   0.0 to 0.0    20
weight0               0      -              -              -             0
sustained             20     2.12 to 2.21   2.10 to 2.16   0.0 to 0.0    20
sustained, weight0    20     2.13 to 2.17   2.10 to 2.14   0.0 to 0.0    20
sustained, answer     20     2.10 to 2.16   2.09 to 2.15   0.0 to 0.0    20
====================  =====  =============  =============  ============  ==========

The two-slice sweep exits 1. In all 20 weight0 runs group 1 never waits,
so the run fails its own case check ("group 1 never waited, so the case
was not reached") before its bound. Their logs give 2.11 to 2.20 for the
slowest slice and 2.10 to 2.15 for all slices. The sweep fails in the
same way on a binary that prints no figure line, on one that prints its
figures and another error, and on a time-out.

Every load misses 2.00 on every seed at both slice counts. The bound is
missed by more under the legal workload than under the old one, and with
five slices rule C4 holds the interconnect port in about half of the
window. The issue slots of section 2.1 were not sorted for these loads,
so the share of the miss that the pauses cause was not measured, and the
gate-level runs were not swept.

9. Bounds over 2,000 seeds
==========================

Seeds 21 to 100 of the loads of section 8 gave larger figures than seeds 1
to 20 in seven of the ten cells of the interface's table, by up to 0.10 (for
example 2.644 for the slowest slice under load sustained on seed 39, against
2.54), so the largest of 20 seeds was no bound.

The testbench of commit ``83fbe4b`` adds a check to the sustained run with
``+weight0_group=1``: it reads WAIT_COUNT after the window and fails with
"group 0 never waited, so the case was not reached" when it reads 0, as the
weight0 run does for group 1. ``scripts/throughput_seeds.tcl`` of commit
``2d2b235`` takes each run's figures to three decimals from the operation
and cycle counts of every slice, checks them against the FIGURE lines, and
keeps the figures of a run that fails only its case check (verdict "case
not reached"), while the sweep still fails for it. Both benches were built
by the sign-off's bench check (``--only lock,design,bench``) from commit
``83fbe4b``, the two-slice one from a scratch copy with ``NUM_SLICES`` = 2
that is not committed. Each ran seeds 1 to 2,000 of the five loads, 10,000
runs a bench, eight and six at a time, in about 34 and 27 minutes. The two
reports, as the script wrote them, are committed gzipped as
``runs/throughput_seeds_5slices.txt.gz`` and
``runs/throughput_seeds_2slices.txt.gz``. Their range tables:

====================  =====  =============  =============  ============  ==========
Run, 5 slices         Seeds  Slowest slice  All slices     Paused (%)    Over 2.00
====================  =====  =============  =============  ============  ==========
workload              2000   2.34 to 2.54   2.31 to 2.38   43.0 to 64.6  2000
weight0               2000   2.34 to 2.53   2.32 to 2.39   47.0 to 68.3  2000
sustained             2000   2.35 to 2.65   2.31 to 2.41   18.4 to 57.9  2000
sustained, weight0    2000   2.33 to 2.63   2.31 to 2.41   21.5 to 61.2  2000
sustained, answer     2000   2.36 to 2.67   2.33 to 2.43   33.1 to 66.2  2000
====================  =====  =============  =============  ============  ==========

====================  =====  =============  =============  ============  ==========
Run, 2 slices         Seeds  Slowest slice  All slices     Paused (%)    Over 2.00
====================  =====  =============  =============  ============  ==========
workload              2000   2.09 to 2.21   2.08 to 2.16   0.0 to 0.0    2000
weight0               2000   2.09 to 2.21   2.08 to 2.16   0.0 to 0.0    2000
sustained             2000   2.09 to 2.31   2.07 to 2.18   0.0 to 0.0    2000
sustained, weight0    2000   2.08 to 2.26   2.08 to 2.18   0.0 to 0.0    2000
sustained, answer     2000   2.08 to 2.26   2.07 to 2.19   0.0 to 0.0    2000
====================  =====  =============  =============  ============  ==========

Every run at both slice counts misses 2.00. At five slices every weight0
run and every sustained run with the weight-0 group saw its group wait. At
two slices all 2,000 runs of both of these loads fail their case check; the
two-slice sweep exits 1 on these 4,000 runs and on nothing else.

``scripts/throughput_bound.tcl`` reads such a report and gives, for each
load, the mean, the standard deviation and the largest figure, and a bound:
an exponential tail is fitted to the largest 1%, 2% and 5% of the seeds (k
of N seeds, with u the (k + 1)th largest figure and b the mean excess of
the k largest over u), and the bound is the largest of u + b ln((k / N)
2^32) over the three, rounded up to two decimals: the figure that the tail
reaches once in 2^32 seeds, the number of seeds that ``+seed`` takes. As a
check of the rule on seeds that it did not see, it also computes the bound
from seeds 1 to 1,000 alone and counts the seeds 1,001 to 2,000 above it.
Its output on the two reports (``zcat`` a report to a file and give the
file to the script to repeat it)::

    ====================  =======  =====  =====  =====  ======  ======  ======  =====  ============
    Load                  Figure   Mean   Std    Max    b 1%    b 2%    b 5%    Bound  Second half
    ====================  =======  =====  =====  =====  ======  ======  ======  =====  ============
    workload              slowest  2.407  0.027  2.539  0.0129  0.0165  0.0160  2.78   0 over 2.83
                          all      2.342  0.010  2.384  0.0053  0.0049  0.0053  2.47   0 over 2.49
    weight0               slowest  2.413  0.027  2.530  0.0124  0.0149  0.0141  2.75   0 over 2.77
                          all      2.354  0.010  2.386  0.0028  0.0042  0.0051  2.47   0 over 2.48
    sustained             slowest  2.467  0.046  2.652  0.0245  0.0275  0.0252  3.08   0 over 3.07
                          all      2.353  0.016  2.413  0.0060  0.0073  0.0070  2.52   0 over 2.52
    sustained, weight0    slowest  2.459  0.042  2.626  0.0173  0.0195  0.0219  2.96   0 over 2.99
                          all      2.353  0.015  2.410  0.0063  0.0066  0.0080  2.54   0 over 2.54
    sustained, answer     slowest  2.489  0.043  2.666  0.0104  0.0177  0.0209  2.97   0 over 2.93
                          all      2.373  0.015  2.433  0.0049  0.0060  0.0072  2.54   0 over 2.54
    ====================  =======  =====  =====  =====  ======  ======  ======  =====  ============

    ====================  =======  =====  =====  =====  ======  ======  ======  =====  ============
    Load                  Figure   Mean   Std    Max    b 1%    b 2%    b 5%    Bound  Second half
    ====================  =======  =====  =====  =====  ======  ======  ======  =====  ============
    workload              slowest  2.134  0.018  2.215  0.0097  0.0083  0.0098  2.36   0 over 2.37
                          all      2.118  0.011  2.160  0.0035  0.0043  0.0050  2.24   0 over 2.25
    weight0               slowest  2.133  0.018  2.205  0.0106  0.0109  0.0107  2.38   0 over 2.37
                          all      2.117  0.011  2.156  0.0042  0.0035  0.0054  2.24   0 over 2.23
    sustained             slowest  2.149  0.026  2.309  0.0220  0.0176  0.0170  2.61   0 over 2.48
                          all      2.126  0.015  2.176  0.0046  0.0044  0.0057  2.27   0 over 2.26
    sustained, weight0    slowest  2.147  0.025  2.258  0.0136  0.0129  0.0153  2.49   0 over 2.51
                          all      2.125  0.015  2.176  0.0057  0.0062  0.0071  2.29   0 over 2.31
    sustained, answer     slowest  2.147  0.026  2.258  0.0118  0.0142  0.0138  2.47   0 over 2.47
                          all      2.124  0.016  2.188  0.0089  0.0071  0.0074  2.32   0 over 2.32
    ====================  =======  =====  =====  =====  ======  ======  ======  =====  ============

The script was seen to fail on a report of 2 seeds, on a report without
its header line, and on reports of 2,000 made-up seeds with a line that
does not parse, with a seed missing and with a run that failed in the
sweep.

No seed exceeds its bound, and no seed of the second half exceeds the
bound of the first. The bounds of the slowest slice lie 0.22 to 0.43 above
the largest seed at five slices and 0.15 to 0.30 at two. From the 5% share
to the 1% share the mean excess falls, or grows by less than the spread of
its estimate (about a fifth at 1%, with 20 seeds), except at two slices
under load sustained, where it grows from 0.0170 to 0.0220 for the slowest
slice, and under the sustained load with answering cores, where it grows
from 0.0074 to 0.0089 for all slices. In the first, seed 1818
gives 2.309, 0.046 above the next largest seed (2.263): slice 0 took 6,935
operations and slice 1 7,796 in that window. The cause of that window was
not traced. The 1% tail sets that bound (2.61, against 2.48 from seeds 1 to
1,000 alone). The bounds rest on the tail falling at least as fast as an
exponential; this is read from the mean excesses and not proven.

10. Open
========

A buffer at the ingress only moves the point at which the busiest slice
paces the ports, and no class order reaches 2.00 in a steady state. An even
enqueue grant leaves every slice with the same work per event but does not
raise the rate of the in-order add ports (section 4). A dispatch port that
holds two events takes the core loop to about 14 cycles (section 5), but the
in-order add ports then set the rate, the block runs nearly empty and every
slice idles in 9 to 15% of its slots. The bound needs both a core loop under
18.6 cycles and add ports in which a slice with a full FIFO no longer holds
back the events behind it. The second event register costs about 7,000
cells, over 6% of the planned size, and its event must count against the
room of its slice. With deeper add FIFOs as well (section 6) the slices
become busy and the wait of the dispatch requests at them brings the loop
back to about 20.5 cycles, and the slowest slice still idles in 7% of its
slots, at 2.13 to 2.24. A slice whose dispatch requests are served within
a few cycles while it is busy, with an even share of work per event, would
be needed as well. The bound stays listed in ``signoff/pending``.
