================
Starvation guard
================

1. Case
=======

The specification's starvation guard lets one handle of an aged group pass
for every 16 depth falls. A case was written against it (default build,
five slices): group 4 at weight 15 (limit 128) and group 5 at weight 0
(limit 8) share cores 6 and 7. The packet input port offers a parallel
event of group 4 in every cycle, spread over all slices, until both queues
are full and group 4 waits in every slice. The interconnect port then adds
4 parallel events of group 5 for each slice, and the depth falls are
counted as offers on the two cores. The last group 5 handle of a slice
should be offered within 388 falls: 4 x 16 for the guard, 2 x 130 for the
handles ahead of it in the two queues, and 64 of margin. The case runs at
the end of ``+test=retry``.

2. Cause
========

On the RTL of commit ``7ab1c56`` the last handle of a slice needed 680 to
953 falls on seeds 1 to 5. The guard cleared a group's aging when its aged
retry was sent, before its pick and its enqueue were known. With group 4
waiting at its limit in every slice, the aged pick of group 5 found a queue
at 127, a group 4 retry from another slice won that place in the enqueue
grant, and the count of group 5 started again from 0. Each lost race cost
another 16 falls.

3. Fix
======

Commit ``ef0fed5`` clears the aging when a retry of the group is granted,
at the commit that pops its waiting list, so a denied aged retry is armed
again and stays aged. The change is one condition in the waiting-list
block of ``evs_slice``.

The following table gives the last handle of the slowest slice, in depth
falls, from the testbench run of the case on the two RTL versions.

======  ====================  ====================
Seed    Commit ``7ab1c56``    Commit ``ef0fed5``
======  ====================  ====================
1       953                   352
2       855                   362
3       840                   359
4       680                   352
5       741                   363
======  ====================  ====================

In the sign-off's bench run on commit ``3cad62a``, ``+test=retry`` passes
with ``FIGURE starve_falls 356``, and with the slice of commit ``b9fc6b4``
in a scratch copy it fails::

    fail run/test=retry: last light handle of a slice offered after 898 depth falls, bound 388

Every other bench run gave the same verdict on both versions. The
``+test=weight0`` figure moved from 2.29 to 2.34 cycles per operation, and
the workload figure stayed at 2.32. The layout was built again from the
changed RTL (run record Routing, section 14).
