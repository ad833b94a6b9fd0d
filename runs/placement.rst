==========================
Placement of five slices
==========================

1. Runs
=======

The table in ``runs.csv`` lists every placement that decided something.
All figures are at the slow corner (1.08 V, 125 C) with 5% OCV, 235 ps
setup uncertainty, ideal clocks and placement parasitics, with the scan
flops swapped in and the chains stitched.

=====================  ========  ========  =========  ============================
Run                    WNS (ns)  TNS (ns)  Hold (ns)  Global route
=====================  ========  ========  =========  ============================
Four-slice trial       -2.91     -856.5    -0.69      9.7% of the die over capacity
First five-slice       -2.42     -568.4    -0.63      11.6% over
make place, d46476c    -0.09     -0.97     -0.62      3.1% over, worst 293% at the notch
=====================  ========  ========  =========  ============================

2. Causes and fixes
===================

The four-slice trial missed by 2.91 ns in the slice's issue decision::

    gen_slice[2].u_slice.wait_aged[9]/Q  0.89 ns
    ... 35 gate levels through retry, room and class arbitration ...
    _099475_/Y (sg13g2_nand3_1)          1.81 ns   large load
    gen_slice[2].u_slice.a_event[4]/D    arrival 9.85, required 6.94

Retry and add eligibility and the class order are now registered a cycle
ahead, and the operation's event loads one edge after the issue, which
took the path out. The picker's own-pending increment (1.5 ns at
synthesis) was taken off the key compare in the same way.

The first five-slice floorplan overflowed at the mouths of the SRAM rows
and along the west side. Four slices now stand in two pairs of SRAM rows
in the south half, each pair facing one 184 um logic channel, with the
fifth slice stacked in the north-west quarter beside the ingress band;
soft blockages beside the SRAMs took the overflow from 8.3% to 6.5% and
the row pairing to under 3%. The dispatch ports are fenced into the west
161 um, with a soft-blocked corridor for the three return buses beside
them.

3. Open
=======

The first global route still has 3.1% of the die over capacity. Each
cut along the west side carries about 660 nets: the return buses and the
request buses that the ports and the queue manager send to all five
slices (release context, dequeued event, depths and the configuration).
Choosing each slice's request on the west side would cut that traffic to
about 15 wires a slice; this RTL change has not been made. Hold at
placement (-0.62 ns) is on SRAM data and mask pins, which the early SRAM
clock of the clock tree covers. Placed cells: 97,873, cell area
1.75 mm2, utilization over the L 64.3% after repair.
