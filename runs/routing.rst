==============================
First clock tree and routing
==============================

1. Runs
=======

The placed design of commit ``d46476c`` was taken through the clock tree,
timing and hold repair, global and detailed routing and a GDS merge with
the scripts of the commit named in ``runs.csv`` (rows ``clock_tree`` and
``route_first``). Figures are at the slow corner unless stated.

===========================  ======================  ===================  ===================
Point                        Setup (ns)              Hold slow (ns)       Hold fast (ns)
===========================  ======================  ===================  ===================
After the clock tree         -1.59 sched, -2.27      +0.05                +0.05
                             scan_en
After routing, extracted     -2.60 sched, -2.58      -0.29                -0.06
                             scan_en, -0.26 fabric
===========================  ======================  ===================  ===================

The sched_clk tree has 15,734 sinks, 4,227 buffers and 15 levels, with
2.54 to 2.73 ns of latency and 190 ps of skew among the registers. The SRAM
clock pins are taken off the tree and fed by their own spines from each
group mux, which puts them 0.74 to 1.00 ns ahead of their data registers
(the plan asks for about 1 ns; the far spines of slice 4 and slice 0 cannot
be made faster). All eight group trees are delayed to one mean latency of
3.42 ns so that the sched and fabric trees stay balanced in the shift mode.
Hold repair added 3,453 buffers, 34,762 um2 or 1.82% of the cell area,
under the 2% limit.

Detailed routing stopped at its time limit after 1 h 44 min::

    violations by iteration: 134,724  185,454  107,406  78,363  65,683  30,859  20,723
    left after the clean-up: 26,066 (13,233 shorts on Metal5)
    8,137 of them in five places by the notch corner (x 1658 to 1770, y 1304 to 1363 um)

2. Causes
=========

- Global routing had 3.7% of the die over capacity, 57,900 of 99,490
  overflowed edges on Metal2, worst 369% at the notch corner, where the
  add-port pins of both inner edges meet, and in the 165 um open width in
  the west. The placement's congestion (run record Placement of five
  slices) was not removed before routing, so the router could not close.
- The sched misses are the picker's first stage in slices 0 and 1: the
  group select over the configuration and two compare levels, with
  1.6 ns of skew between the gated port registers and the slice registers.
- The scan_en misses come from the constraints: its input delay lands on
  fabric_clk, and the bound between fabric_clk and sched_clk then still
  counts the 3.4 ns tree latency (about 22,000 scan enable pins).
- Clock gates sit about 1.2 ns early in the tree and lose setup on their
  enables (-1.3 ns at the ingress gates).

3. Next
=======

Spread the add-port pins along the notch edges, widen the west open
width, cut the request buses that every slice receives, split the
picker's first stage, put scan_en on its own virtual clock in the
constraints, and route again only once global routing has no overflow.
Antenna and wiring checks after this route (531 net violations, 93 wiring
faults) lie mostly in the unfinished regions and were not judged.
