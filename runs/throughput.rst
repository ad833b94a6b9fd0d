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
=================================================  ============================  ============================  ======================================

The last four rows need a registered flag per add FIFO from the ingress to
its slice (a FIFO that holds back its port), which is a port of both units.
They add about 80 flops, all but the in-order row also a second hash in each
port buffer, and none was synthesized. The last row also changes the
dispatch port, which is outside the ingress and the slice.

About forty further class orders and FIFO depths were tried on the
four-state simulator. Orders with adds first fill the event memory until the
packet port stops on the room check, and orders with dispatches and releases
first and no urgent add drain the block to about 40 events and leave the
cores' queues empty. None reached 2.00 on more than one seed of four.

4. Open
=======

A buffer at the ingress only moves the point at which the busiest slice
paces the ports, and no class order reaches 2.00 in a steady state. The
figure needs every slice to carry about the same work per event, for
example an enqueue grant in which neither start parity loses more enqueues,
and a core loop of at most 18.6 cycles. A shorter core loop alone was tried
(the last row of section 3). The enqueue grant is outside the ingress and
the slice's issue choice and has not been tried. The bound stays listed in
``signoff/pending``.
