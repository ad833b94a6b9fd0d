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

4. Second routing run
=====================

The second run took the floorplan of commit ``ae0f2ef`` (middle open width
of 200 um) and the split core pick of commit ``7ab1c56`` through the
scripts of commit ``00e6a19``: synthesis, placement, clock tree, repair,
global and detailed routing and the GDS (rows ``place_second``,
``clock_second`` and ``route_second`` of ``runs.csv``). Two copies of the
route stage ran from the same clock stage, one with the router stopped
after 51 minutes, the other without a limit, which the router ended
itself after 2 h 26 min because the count fell too slowly. Both took the
same path, pass for pass, as the router is deterministic at a fixed
thread count. The whole sign-off (run record Sign-off) ran on the first,
because the second ended too late for it.

===========================  ==============  ============  ====================
Point                        Setup (ns)      Hold (ns)     Router violations
===========================  ==============  ============  ====================
Placement, ideal clocks      -2.41 (reset)   -0.61         1.8% of the die over
                                                           100%, 304 edges short
After the clock tree         +0.07           +0.05
After repair, global route   -1.04           +0.07
After 51 min of routing      -1.22           +0.05         11,540
After 2 h 26 min             -1.22           +0.05         3,000
===========================  ==============  ============  ====================

The setup figures of the layout stages are the flow's own, with its
estimated parasitics; the sign-off figures are in the run record Sign-off.
The first detailed passes went 173,583, 129,442, 51,816, 29,846, 16,016,
11,967 and 6,366 violations, against 134,724 to 26,066 in the first run,
and the count then fell by about 200 an iteration. The longer route left
592 nets over the antenna ratio and 62 wiring faults.

In the 51-minute route, half of the violations left lie within 200 um of the notch corner and a
fifth at the west open width by channel B, at the latitude of the notch.
Most of their nets are slice SRAM data inputs (eva_din) and add-path
registers (a_word): the placer strings the add FIFOs of slices 0 to 3 and
the registers behind them from the ingress band down to the slices, so
that their wires cross the latitude of the notch where only the west
strip, the west open width and 97 um of the middle open width pass
Metal2 and Metal4 between the halves.

Hold repair added 1,420 cells in the clock stage and 3,650 after global
routing, in all 5,338 cells and 72,685 um2, 3.70% of the cell area
against the 2% limit (``check_hold_area.tcl``). Of the cells, 1,560 end at
SRAM data and address pins and about 1,800 at functional data pins of
scan flops. At the clock stage, with placement parasitics, no hold path
missed; after global routing 1,058 endpoints missed, the worst by 1.65 ns
at an SRAM data pin. The SRAM clock spines, whose buffers stand 600 um
apart, are slower on global routes than the placement estimate held them,
and the scan stitcher had moved SRAM data registers onto other group
clocks to balance the groups, so that their clocks no longer come from
the SRAM's own mux.

5. Next
=======

Keep the registers that drive SRAM pins on their SRAM's group clock in
the stitcher, shorten the SRAM clock spines' steps and time them on
global routes before the repair, and place the add FIFOs of the south
slices and their slices' add registers south of the notch's latitude, so
that only the two port buses cross it.

6. Group clocks after routing
=============================

The whole sign-off of the second route (run record Sign-off) found the
port registers' clock arrivals 0.72 ns (functional) and 0.78 ns (capture)
from the mean, and the output of group clock mux 0 at 512 fF against
300. Its arrivals fall in two clusters, 12,000 registers at 4.13 to
4.60 ns and 4,100 at 5.05 to 5.28 ns; the late ones are group 0's
(slices 0 and 4, the counters of ``u_regs`` and some add FIFOs). The
mux of group 0 stands in the band under the notch, and its output net ran
to the tree's root buffer beside it and to the first repeaters of the
slice 0 and slice 4 SRAM spines, 416 and 360 um away. The clock stage had
balanced the four group trees with placement parasitics, which put that
net's delay far too low.

The flow of commit ``c37f07f``:

- gives every SRAM spine a first repeater beside its mux, and a repeater
  every 300 um instead of 600;
- delays the register trees to the latest group or to 1 ns after the
  latest SRAM spine, whichever is later, so that the SRAMs keep the
  planned 1 ns lead; and
- measures the group trees and spines again on global routes before the
  repair, and delays the earlier ones further.

Two runs from the fenced placement (run record Placement, section 5),
through the clock tree and the repair on global routes (rows
``fifo_fence_60_gr`` and ``clock_rebalance_gr`` of ``runs.csv``):

============================  ================  ================  ===============  ============
Point                         Groups, sched     SRAM spines       Setup (ns)       Hold cells
                              (ns)              (ns)
============================  ================  ================  ===============  ============
Second route, clock stage     4.26 (all)        3.30 to 3.32      +0.07            1,420
Registers at group maximum    2.44 to 2.56      1.53 to 2.17      -0.42 at GR      3,019, 1.74%
Registers 1 ns after spines   3.47 to 3.58      2.48 to 2.57      -0.26 at GR      2,963, 1.80%
============================  ================  ================  ===============  ============

With the spine head buffers the four group trees came out of the tree
builder within 0.12 ns of each other (2.44 to 2.56 ns), where the second
route had needed 0 to 13 delay buffers a group. On global routes they
stayed within 0.11 ns of each other before the rebalance and 0.12 ns after it. Hold
cells at the clock stage fell from 1,420 to 879 and 1,011, and after the
repair on global routes to 1.74% and 1.80% of the cell area (2.30% with
the 300 um spines alone, row ``stitch_sram_spine300_gr``). These are
global-route figures.

The CI sequence of commit ``12185bf`` (eight threads, row
``ci_sequence_gr`` of ``runs.csv``) ran the committed flow through the
same points: clock stage setup WNS 0.00 ns with 729 hold cells (0.49%);
on global routes the groups stood at 3.26 to 3.41 ns before the rebalance
and 3.52 to 3.61 ns after it, the spines at 2.51 to 2.59 ns, setup WNS
-0.18 ns and hold -0.06 ns after the repair, which inserted 986 more hold
cells (their area was not measured, as the stage saves its database only
after detailed routing). Its detailed route had not finished when these
figures were taken: after 34 minutes on eight threads the router's
iteration 6 began with 14,438 violations, where the second route's
iterations had gone 173,583, 129,442, 51,816, 29,846, 16,016, 11,967 and
6,366 on four threads. The new flow is therefore not yet seen to route
better, and the sign-off's clock and electrical checks have not been run
on it.

7. Third routing run
====================

The flow of commit ``4d13f6a`` (the fences and clocks of ``c37f07f``,
unchanged since) was taken from the CI sequence's clock stage through the
route stage twice on eight threads: once with the hour that CI gives the
route stage (row ``route_third_ci`` of ``runs.csv``), and once without a
limit (row ``route_third``). Both took the same path pass for pass. The
router's counts at the start of its iterations were::

    104,497  239,441  112,502  79,395  52,295  25,943  10,988   (1 h: 6,786 left)
    5,860  4,624  3,523  3,120  2,694  2,431  2,107              (no limit)

against 11,540 after 51 minutes and 3,000 after 2 h 26 min in the second
run. The route without a limit stood between 1,920 and 2,000 in iteration
14 after 2 h 55 min and was stopped there, because each iteration of about
25 minutes took off only 300 violations, so its database was not saved. With the hour of CI, 6,740 of the router's violations were left, 4,300
of them in the middle open width between slice 3's SRAMs and the channel
below it (x 1600 to 1900 um, y 1000 to 1400 um), where the fence of the
add FIFOs of slices 2 and 3 stands under the crossing of the port buses.
Most of the nets there are buffered add-path nets of slice 3 and the
packet and interconnect FIFOs of slice 3.

The fences and the clock flow therefore route better than the second run
at every point of the router's count, but neither route closes, and the
violations left gather where the port buses meet the fenced FIFOs. The
middle open width carries the buses to both fences, the fence of slices 2
and 3 stands directly under that crossing, and the corner above it keeps
the global routes over capacity (207% in the CI sequence). Moving that
fence east of the open width made the placement far worse (run record
Placement, section 5). The crossing itself needs more vertical room at the
notch's latitude than the 210 um middle open width gives beside slice 3's
SRAMs, which the floorplan can only give by moving SRAMs; no such
floorplan has been placed.

8. Open wires and CI's timing checks
====================================

CI's layout sign-off failed sdc, constrained and exceptions on the
one-hour routes of commits ``af1943d`` and ``4d13f6a``, with the items cut
from the kept log. A local run of the CI sequence at commit ``5f0c262``,
whose layout sign-off prints its items again at its end, failed the same
way (row ``ci_sequence_5f0c262``)::

    error run: openroad exited with 1: [ERROR STA-1670] .../parasitics/slow_1p08V_125C.spef
    line 3359249, syntax error

The router had left net ``net10875`` with a wire that no longer reached
its driver (``rebuffer10875/X``). Extraction could not order it (ODB-0395,
RCX-0114) and wrote the net with an empty connection section, which the
timer cannot read, so every timing check of that run stopped. The whole
sign-off of the other one-hour route (section 7) had no such net, which is
why it passed these checks.

The route and ECO stages now remove the wire of any net that cannot be
ordered from its driver after detailed routing (``flow/lib/wires.tcl``),
so that the net counts as open, as the routing, LVS and parasitics checks
report it, and the rest of the layout is timed. On the database of that
run it removed the wire of ``net10875`` alone, and the timing part of the
layout sign-off then ran through: lock, design, clocks (30 of 30),
sdc (31 of 31), constrained (26 of 26) and exceptions (3 of 3) passed, and
slack stayed open on its pending row (setup -2.15 ns, from slice 3's add
FIFO head into its add register, and the recovery and shift output hold
misses of section 7's route). The route stage itself has not yet been run
with the change; a new one-hour route can leave other nets open.

9. Rail via stacks
==================

The global routes of every earlier run showed a regular loss of vertical
capacity: in the middle open width, gcells under the TopMetal1 straps had
4 to 9 Metal2 and Metal4 tracks where their neighbours had 18 to 20. The
grid joined each Metal1 rail to each TopMetal1 strap of its net with a
stack of via arrays as wide as the strap (14 cuts a level, 6 um), so that
every strap closed about 12 tracks of each vertical layer, once for VDD
and once for VSS in each 45.6 um, about a quarter of the vertical
routing. A rail's share of the current needs only a few cuts (about
40 uA a stack at 1.25 times the workload, against 0.4 mA a cut for
Via1 in the technology LEF).

The grid of commit ``79b6142`` gives each stack two cuts a level
(``add_pdn_connect -max_columns 2``). The fourth routing run took the
netlist of the CI sequence of ``5f0c262`` through that grid and the
unchanged placement, clock and route stages on eight threads (row
``route_fourth`` of ``runs.csv``). The following table compares it with
the CI sequence of ``5f0c262``, which has the same netlist and flow
except the grid.

===================================  ======================  ======================
Point                                Grid of ``5f0c262``     Grid of ``79b6142``
===================================  ======================  ======================
Placement, Metal2 / Metal4 capacity  302,942 / 878,360       394,937 / 1,124,813
Placement, overflow                  79,918 tracks           21,873 tracks
Placement, worst spot                208%, 1.4% of die       144%, 0.6% of die
                                     over 100%               over 100%
Router, first iterations             104,497 239,441         57,172 5,436 1,159
                                     112,502 79,395 52,295   862 576 284
Router, end                          6,614 after the hour    208 after 27.5 min,
                                     (stopped)               router finished
Placement to routed stage            not measured            36 min
===================================  ======================  ======================

The router finished by itself. Every one of the 208 markers that it
left lies between an add-work pin on the notch's inner edges and the
notch, which the router counts as an obstruction (DRT-9950), and no wire
mends them. The sign-off's routing check, which runs the router's checker
afresh and traces every net, passed on this route with no marker, open
or short (run record Sign-off, section 5).

10. ECO round
=============

The routed stage of section 9 missed recovery, setup and hold in the
third whole sign-off and held 4,278 hold cells, 2.40% of the cell area
(run record Sign-off, section 5). The ECO round of commit ``6d6935f``,
with the shorted-net pass of ``b2f1cae``, is the final stage
(``7_eco``). It extracts the routed stage with the technology LEF's via
resistances, takes out every hold cell of the clock and route stages,
repairs slew and capacitance, setup and then hold on the extracted wires
(hold margin 0.03 ns, 0.13 ns at the SRAM clocks, and the shift mode's
AHB budget added), reroutes, repairs the antennas of the rerouted nets,
and runs the router once more. Nets that the router still reports in a
short with another net are then routed afresh.

The round ran on the routed stage of section 9 on eight threads (row
``eco_fourth`` of ``runs.csv``), in three sessions that together follow
the script of ``b2f1cae``: the round up to the further router call
(34 min), that call (10 min) and the shorted-net pass (10 min). The
following table gives its figures, in the round's own timing.

===================================  ============================
Point                                Figure
===================================  ============================
Before the round (own extraction)    setup -1.50 ns (recovery into
                                     slice 3), hold after the
                                     exceptions within margin
Hold cells taken out                 4,278
Repair                               50 buffers for slew, 914 for
                                     setup (1,128 cells resized),
                                     3,554 hold cells
After the round (own timing)         setup +0.08 ns, hold +0.03 ns,
                                     no slew or capacitance miss
First router call                    19.4 min, 211 markers: 208
                                     between the add pins and the
                                     notch, 3 shorts
Antennas of the rerouted nets        43 nets; 800 bridges and 2
                                     diodes, then none after a
                                     second call (12.5 min)
Further call                         one Metal5 short at the
                                     notch's inner corner
Shorted nets routed afresh           2 nets; the short moved to
                                     Metal2 at (1758.2, 1360.5 um)
Hold cells at the end                3,561, 36,333 um2, 1.89%
Utilization over the L               66.5% routed
===================================  ============================

The round closes the timing that the routed stage missed in its own
view, and takes the hold cells under 2%, but its router leaves one short
at the notch's inner corner, where the router counts the notch as an
obstruction, and neither a further call nor a fresh route of the two
nets mended it. The routed stage before the round had no short there. A trial on the
final stage put routing blockages on Metal1 to Metal5 inside the corner
(12 x 6.8 um south of it and 6.7 x 6 um west of it), destroyed the wires
of the 361 nets whose wire boxes reach them and routed again on four
threads; the router left 1,436 violations, and the trial was not taken.
The round was run again in one session, as make runs it, from the same
routed stage (row ``eco_fourth_single``, 45 min). It matched the three
sessions up to the shorted-net pass, whose fresh route of the same two
nets left the short on Metal4, between a clock net and another net at
(1757.2, 1360.2 um), instead. The fourth whole sign-off judged the final
stage of the three sessions (run record Sign-off, section 6).

11. Fifth routing run
=====================

11.1 Causes
-----------

Every add-work pin ends on the die edge of the notch, where the floorplan's
obstruction over the notch begins on every layer. The router counted each
of the 204 pins, and four more shapes, as a short against that obstruction
(the 208 markers of sections 9 and 10). No wire can mend such a marker, so
the router worked on the notch edges to its last pass, and the ECO round's
router did the same in the corner, where it left its short. With the
obstructions moved one minimum spacing (0.21 um, the spacing at a run
length under 1 um) beyond the edge, the router's own check finds 0
violations on the routed stage of section 9 instead of 208.

The corner itself is the only passage between the south-east half and the
north-west quarter for wires that do not detour, and the placement's global
route was most overloaded there. Placement trials on commit ``fa1c03e``'s
floorplan with the obstructions moved (placement and its global route, four
threads) gave the following figures. The corner figure is the sum of usage
over capacity of the congestion report's entries within 1700 to 1800 um in
x and 1300 to 1410 um in y; the total is the global router's overflow line.

===============================================  ===========  ==============  ============
Cell density at the corner                       Corner       Total overflow  Placed WNS
                                                 (tracks)     (tracks)        (ns)
===============================================  ===========  ==============  ============
Fourth routing run (no limit, edge obstructed)   1,523        20,480          -0.49
None                                             1,554        25,803          0.00
40%, 100 x 50 um south and 60 x 50 um north      1,215        27,597          -0.34
20%, 100 x 50 um south and 60 x 50 um north      1,039        19,497          -0.22
10%, 160 x 80 um south and 100 x 80 um north     1,064        26,172          -0.42
20%, 160 x 80 um south and 100 x 80 um north     1,049        23,069          -1.99
===============================================  ===========  ==============  ============

Each density limit cut the corner's overflow by a fifth to a third. The
total and the placed WNS change from trial to trial by more than the
limits explain, as placement draws do. The fourth row was taken, and an
eight-thread run of it gave the same figures.

11.2 Route stage
----------------

The route stage ran on commit ``2d861d9`` (floorplan of ``fa1c03e``) on
eight threads. The router ended by itself when no violation was left::

    violations by iteration: 57,419  4,964  491  366  222  27  27  0  1  0  0  0  0
    detailed route 7.4 min (27.5 min in section 9), route stage 15 min

The route stage's own timing on global-route estimates was -0.36 ns setup
and -0.15 ns hold, which the ECO round repairs.

11.3 ECO round
--------------

The ECO round of commit ``3e2fbc2`` repairs in two passes. The first
repairs on the routed stage's wires, as in section 10. The second extracts
the first pass's route, repairs setup with 0.02 ns of margin and pads the
ends that miss hold to 0.03 ns past the limit, and routes again before
fill. A trial of the round on the routed stage of section 9, with the
obstructions moved in the session, ended with no violation and no short
in 13.6 min on four threads. In that trial a second pass with the first
pass's hold margin of 0.03 ns padded 977 more ends, which had moved
slightly under the margin in the reroute, and only ends that miss hold are
padded since. The following table gives the round on the fifth routing
run, on eight threads, in the round's own timing.

===================================  ============================
Point                                Figure
===================================  ============================
Before the round (own extraction)    setup -0.75 ns, hold -3.29 ns
Hold cells taken out                 3,642
First pass                           83 buffers for slew, setup
                                     repair taken back by the
                                     repair itself, 2,203 hold
                                     cells; router 1,176 markers
                                     to 0 in 9 s
After the first pass (extracted)     setup -0.75 ns (68 ends),
                                     hold +0.03 ns
Second pass                          7 buffers for slew, 93 cells
                                     resized for setup, 45 hold
                                     cells; router 323 markers to
                                     0 in 16 s
Fill and further router call         0 markers, no shorted net
After the round (extracted)          setup +0.02 ns, hold +0.03 ns
Antenna                              0 violations, no diode round
Wiring check                         one ring of wire on a Metal1
                                     net (net7432 at 785.28,
                                     1014.72 um), no open
Hold cells at the end                2,248, 21,629 um2, 1.146%
Whole round                          5.3 min
===================================  ============================

The hold of -3.29 ns before the round is a removal check from test_mode
into the reset pins of the fabric interface's read data registers against
shift_clk0, which the layout constraints time because they leave test_mode
free. The round's hold false path from test_mode, as in the clock stage,
takes it out of the repair. The routing
part of the sign-off (lock, design, structure, macros, grid and routing,
19 min) passed on this stage. The whole sign-off is in the run record
Sign-off, section 7.


12. Sixth routing run
=====================

12.1 Wider straps
-----------------

The own check of the drop at 1.25 times the workload read 1.94% of the
supply on VSS on the fifth run's final stage, against 2%. The drop rises
steadily from about 4 mV beside the taps on the south edge to about
18.5 mV (median of a 250 um tile) in the north-west arm, and the worst pin
of a tile lies 1 to 5 mV above the tile's median, so most of the drop lies
in the TopMetal1 and TopMetal2 straps and not in the rails and their via
stacks. The straps of that final stage were widened on their centre lines
in a copy of the database, and the own check was run on each copy with
the fifth whole sign-off's instance powers and typical parasitics. The via
arrays between the straps kept their cuts, so the figures are slightly
pessimistic.

============================  ======================  ======================
TopMetal1 and TopMetal2       VDD at 1.25 times       VSS at 1.25 times
strap widths (um)             (mV, % of 1.2 V)        (mV, % of 1.2 V)
============================  ======================  ======================
6 and 8 (fifth run)           22.45 (1.870%)          23.23 (1.936%)
12 and 8                      18.48 (1.540%)          19.50 (1.625%)
18 and 8                      16.94 (1.412%)          18.04 (1.503%)
10 and 16                     16.75 (1.396%)          17.93 (1.494%)
12 and 12                     16.54 (1.378%)          17.71 (1.476%)
18 and 12                     15.37 (1.281%)          16.62 (1.385%)
24 and 16                     13.78 (1.148%)          15.13 (1.261%)
============================  ======================  ======================

Both layers were set to 12 um (commit ``4576ba8``), which covers 53% of
the core on each and stays well under the kit's global density limit of
70%. The first straps' offsets had placed their centre lines, so the
offsets stayed, and all but 187 of the 23,902 rail via stacks down to
Metal1 stayed where they were; those that moved sit where a rail ends
under a strap. The grid stage now warns for 148 rail ends at x =
686.9 um, where the wider VDD strap overlaps a rail by 0.4 um only, too
little for a via; each of those rails is joined by the next straps to
the east.

12.2 Route stage
----------------

The sixth routing run was built by ``make final`` from a clean checkout
of commit ``4576ba8`` on eight threads. Placement gave a WNS of -0.30 ns
and 19,871 tracks of global-route overflow (-0.22 ns and 19,497 on the
fifth run); the placement differs from the fifth run's, since the global
router sees the moved via stacks. The router ended the route stage by
itself with no violation::

    violations by iteration: 56,448  5,744  736  510  366  123  8  46  8  5  0  1  0  0  0  3  0  0  0  0
    detailed route 11.1 min, route stage 13.9 min, wiring check 0 faults

12.3 ECO round
--------------

The ECO round of commit ``4576ba8`` (two passes) ended at setup -0.05 ns
on its own extraction, at the enable of a clock gate in the ingress
(``u_ingress.gen_fifo[3].u_noc_fifo.u_head_gate``). Its second pass had
repaired setup to +0.02 ns on estimated wires, and its own route left the
path 0.07 ns slower. On that path a three-input NAND, which has no
larger size in the library, drives 81 fF with a slew of 1.14 ns. A trial
in which the passes after the first extract each route and repair again
while a miss is left reached the fourth pass at -0.007 ns and ended at
+0.01 ns, and each of its later repairs took back the buffer that the
path needed, by the repair's default price of area against slack. With
that price set to count area for less (commit ``ad1c290``) the round on
the same routed stage went as follows (eight threads, own extraction).

===================================  ============================
Point                                Figure
===================================  ============================
Before the round                     setup -0.54 ns, hold -3.38 ns
Hold cells taken out                 1,826
First pass                           17 buffers for slew, 1,241
                                     buffers and 1,543 cells
                                     resized for setup, 2,450 hold
                                     cells
After the first pass                 setup -0.53 ns, hold +0.03 ns
Second pass                          58 cells resized, 52 hold
                                     cells, one antenna round
After the second pass                setup -0.013 ns, hold +0.03 ns
Third pass                           2 cells resized, 74 hold cells
After the third pass                 setup +0.018 ns, hold +0.03 ns,
                                     so the round stops
After the round (fill, router)       setup +0.02 ns, hold +0.03 ns;
                                     0 router violations, no
                                     shorted net, wiring check 0
                                     faults
Hold cells at the end                2,589, 22,682 um2, 1.185%
Whole round                          24.3 min
===================================  ============================

The hold of -3.38 ns before the round is the removal check from
test_mode described in section 11.3. The round's final stage was built
by ``make final`` in a checkout of commit ``ad1c290`` from the routed
stage of the clean build of ``4576ba8``. The two commits differ only in
``flow/gundi_evs/eco.tcl``, which no earlier stage reads, and eight-thread
builds of the fifth run gave identical stages, so a build from a clean
checkout of ``ad1c290`` is expected to repeat these stages; that was not
run here.

The routing part of the sign-off passed on this stage within the whole
sign-off, which is in the run record Whole sign-off, section 8.

12.4 Repair options in a hook
-----------------------------

Three repair options that the clock, route and ECO stages used belong to
the layout tool and not to OpenROAD: setup repair that also closes the
ends within its reach, the price of area against slack, and hold repair
that aims the missed ends past the margin. Since commit ``e79db8a`` the
stages call them as steps that do nothing unless the hook
``tools/repair_options.tcl`` gives them. The clock, route and ECO stages
were built again with it on eight threads from the placed stage of the
clean build of ``ad1c290``, and their DEFs were identical to those of the
sixth routing run.

13. Metal fill
==============

13.1 Density before fill
------------------------

The sign-off's DRC of the sixth run noted that density was not checked.
A sign-off DRC run (``--only drc``) with the kit's density rules switched
on (``[decks] density = true``) on the sixth run's GDS failed 13 density
rules in 83 min: the global minimum of Activ, GatPoly and Metal1 to
Metal5, and the 800 um windows of Activ and of Metal1 to Metal5. That GDS
had no placement boundary, so the rules took the layout's bounding box
(9.44 mm2) as the chip area and counted the notch as empty. The
following table gives the densities over the bounding box, as the kit's
density rules printed them in a separate run of those rules on the same
GDS, and over the L (7.11 mm2), from the merged shapes of each layer.

==========  ===============  ============  ==================
Layer       Bounding box     L             Kit's global range
==========  ===============  ============  ==================
Activ       23.8%            31.6%         35 to 55%
GatPoly     14.8%            19.6%         at least 15%
Metal1      22.8%            30.3%         35 to 60%
Metal2      16.9%            22.5%         35 to 60%
Metal3      20.7%            27.5%         35 to 60%
Metal4      19.2%            25.5%         35 to 60%
Metal5      12.6%            16.8%         35 to 60%
TopMetal1   38.7%            51.3%         25 to 70%
TopMetal2   38.4%            51.0%         25 to 70%
==========  ===============  ============  ==================

13.2 Fill stage
---------------

Since commit ``fade649`` the stage ``8_fill`` (``flow/gundi_evs/fill.tcl``)
fills Metal1 to Metal5 of the ECO round's database with floating shapes
of 1 um by 1 to 5 um, long along each layer's routing direction, 0.42 um
from any other shape of the layer and from each other, which are the
kit's least fill width and spacings (``flow/gundi_evs/fill_rules.json``).
It fills the core's bounding box and then removes the shapes that lie in
the notch. The TopMetal layers get no fill. The GDS of every stage now
carries the die outline on the placement boundary layer
(``flow/gundi_evs/gds_boundary.py``), so that the density rules measure
the L. The fill stage is the one that sign-off reads.

Spacings of 1.0 and 0.6 um to other shapes were tried first on the same
database. They left Metal2 and Metal3 at 24.9 to 29.9% and 30.9 to 33.8%
of the L. On the final stage of the sixth routing run the fill stage took
about a minute and added the following areas.

==========  =============  ==========  ============
Layer       Fill (um2)     Before      With fill
==========  =============  ==========  ============
Metal1      517,599        30.3%       37.6%
Metal2      728,141        22.5%       32.7%
Metal3      550,243        27.5%       35.2%
Metal4      1,072,027      25.5%       40.6%
Metal5      2,047,360      16.8%       45.5%
==========  =============  ==========  ============

The densities with fill are those that the kit's density rules printed
for the filled GDS over the L. Activ (31.6%) and Metal2 (32.7%) stay below
the kit's global minimum of 35%. Activ fill may not lie over a cell, and
the area outside cells and SRAMs is 0.74 mm2, of which 0.29 mm2 remains
after a 2 um inset on every side, so Activ fill cannot add the 0.24 mm2
that 35% needs. Metal2 is already filled at the least spacing. Both
global figures are the whole chip's in the end, where the top adds its
own shapes and fill. The density rules also flag every 800 um window that
overlaps the notch, on Activ and on Metal1 to Metal5, and their own
marker text gives the density of each such window inside the die as 28
to 51%, above the window minimum of 25%. No window that lies wholly
inside the L is flagged. These items stand in ``signoff/pending``.

The sign-off's extraction reads the database's wires and leaves the fill
out: its parasitics files of the filled stage differ from those of the
sixth run by two bytes in size, and every slack figure is unchanged. The
signed-off timing therefore does not include the coupling of the fill to
the signal wires, which lie at least 0.42 um from it. This was not
estimated.

14. Seventh routing run
=======================

14.1 Route stage
----------------

The RTL change of commit ``ef0fed5`` (run record Starvation guard) was
taken through the whole layout with the flow of the sixth run, unchanged,
by ``make final`` on eight threads. Synthesis gave 76,486 cells, 572 more
than before. Placement gave a WNS of -0.35 ns and 30,068 tracks of
global-route overflow, more than any placement draw of section 11.1,
with its tightest spot at 199% near (1872, 1281 um), at the top left of
slice 3's EVB, where the interconnect add pins, the ingress and slices 2
and 3 cross from the middle open width into the band under the notch. The
route stage's global route overflowed 36,689 tracks, 211% at the same
spot, and its detailed router needed 62 iterations (51.9 min against 11.1
on the sixth run) before it ended by itself with no violation::

    violations by iteration: 62,815  12,560  6,818  4,449  5,818  2,745  852  538  516  420
        375  376  370  484  521  411  366  347  41  161  65  31 (to iteration 33)
        34  27  8  ...  4 to 13 ...  7  7  0 (iteration 62)  0  0  0  0  0

While it ran, a placement trial in a scratch copy put a density limit of
20% on the band above slice 3, from the queue column to the east edge of
its EVB. It gave 27,914 tracks, 148% at the notch corner and a placed WNS
of -0.17 ns. The route stage closed before the trial could be routed, so
the flow was not changed.

14.2 ECO round
--------------

The ECO round ran as in section 12.3 on its own extraction.

===================================  ============================
Point                                Figure
===================================  ============================
Route stage, global-route estimate   setup -0.18 ns, hold -0.07 ns
Before the round                     setup -1.12 ns
Hold cells taken out                 3,827
First pass                           1,576 buffers and 1,146 cells
                                     resized for setup, 2,936
                                     hold cells
After the first pass                 setup -0.093 ns, hold +0.029 ns
Second pass                          18 cells resized, 37 hold cells
After the second pass                setup +0.028 ns, hold +0.029 ns,
                                     so the round stops
After the round                      setup +0.03 ns, hold +0.03 ns;
                                     0 router violations, no shorted
                                     net, wiring check 0 faults
Hold cells at the end                2,973, 26,120 um2, 1.342%
Whole round                          about 17 min
===================================  ============================

The fill stage then ran as in section 13.2.

14.3 Cuts at the notch edge
---------------------------

The sign-off's routing check of this stage failed on ten Via3 and Via4
cuts on the packet add pins, 0.27 um from the notch's west edge against
0.29 um (run record Sign-off, section 10). The ECO round of commit
``b88d99d`` lays the cut-layer obstructions of the notch from the die edge
instead of 0.21 um beyond it, before its last router call. That call
found nine violations against them and ended with none; the round's other
figures were those of section 14.2, and the sign-off's routing check then
passed.

14.4 Build folder
-----------------

The log of this route stage was overwritten by a later make call in the
same build folder, which started the layout again after a change of the
design description. The stages 1 to 5 were then built again on eight
threads and gave the same placement picture and overflow, and the route,
ECO and fill stages were kept. The Makefile now stamps synthesis by the
RTL files alone. A clean checkout of commit ``b88d99d`` built by
``.ci/run`` on eight threads gave a netlist and placed, clock, routed, ECO
and fill stages identical to these, and passed in 2 h 7 min.
