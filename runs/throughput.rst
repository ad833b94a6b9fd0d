=========================
Slice throughput
=========================

1. Target and figure
====================

Each slice must complete one add, release or dispatch every two cycles.
The testbench's sustained workload (``+test=workload``) prints the cycles
of a 32,000-cycle window over the operations of the slowest of the five
slices, and ``+test=weight0`` must reach the same bound with one group held
to two cores at weight 0. The goal is 2.00. On commit ``d46476c`` the
sign-off testbench run gives::

    figures: bench_slice_cycles_per_op=2.32 bench_release_to_queue_cycles=8
    fail run/test=weight0: slice cycles per operation 2.293 over 2.00 with a group at weight 0

The target is not met and stays open in ``signoff/pending``.

2. Cause
========

A probe of every slice's issue slots (a wrapper of the testbench that reads
the slices' arbitration signals; not part of the repository) showed that in
every idle slot of every slice neither add FIFO holds an event and no
release, dispatch or retry is waiting. The add ports are valid in every
cycle of the window but transfer 0.39 events a cycle each, because about 61%
of the time a port's oldest event waits for a full two-deep FIFO of a slice
that is busy with releases and dispatches, while the other slices run dry.
About 0.87 dispatched events a cycle are needed for 2.00; the block reaches
0.72 to 0.80. The first workload also drew its 384 flows unevenly (86, 80,
64, 86 and 68 flows on slices 0 to 4), which alone set a floor near 2.7;
the flows are now drawn evenly by the specification's hash.

3. Attempts
===========

Three changes were measured on the testbench's workload, seeds 1 to 5
(the figure of each seed is given where measured). None was taken into the
RTL.

===============================================  ==============  ======================================
Change                                           Workload        Finding
===============================================  ==============  ======================================
None (commit d46476c, even flow pool)            2.33 to 2.37    reference
Port buffer entries pass each other, and deeper  2.21 to 2.29    deeper FIFOs only absorb short bursts
slice FIFOs (depth 4 and 8), with the port                       (each level costs 1,100 flops)
register loaded while the core still works
Dispatches first in the slice's choice           2.52 to 2.62    busy slices keep their FIFOs full
                                                                 and hold the ports longer
Dispatches and releases first, adds next when    2.02 to 2.22    weight0 still 2.06 to 2.23; retries
their FIFO blocks a port, retries last, with the                 come last, so a waiting list can wait
first change                                                     as long as adds arrive
===============================================  ==============  ======================================

The last change was the best but was not taken: it leaves waiting handles
without a bound on their wait while adds keep arriving, which breaks the
fairness that the review's faults R3 and R12 ask for, and it still misses
the bound.

4. Open
=======

Reaching 2.00 needs the add ports to keep every slice supplied while one
slice is saturated, for example an ingress buffer shared by all slices of
a port with order kept per slice, deep enough for the bursts that a
saturated slice causes. That is an architecture change and has not been
reviewed.
