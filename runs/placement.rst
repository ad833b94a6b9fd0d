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

4. Open width under the notch corner
====================================

The placement of commit ``d46476c`` overflowed most at the notch corner
and at the west mouths of the two south channels. A cut along the
notch's south edge showed why: every route between the north-west
quarter and the south half has only three ways across, the west strip,
the west open width and the part of the middle open width that lies west
of the corner, which was 22 um wide. The SRAMs block Metal1 to Metal4,
so nothing crosses over the slice 3 row.

Six placements were made from commit ``db9dbb3`` on (rows ``fp_*`` of
``runs.csv``; the first two still with the old scan enable constraint).
Figures are from the first global route after placement.

=============================  ===========  ==============  =============  =========
Placement                      Over 100%    Edges short     Worst spot     WNS (ns)
=============================  ===========  ==============  =============  =========
``d46476c``                    3.1%         6,144           293%           -0.09
Add FIFOs fenced, middle       5.6%         15,415          301%           -1.71
Add FIFOs fenced, west end     4.9%         11,250          347%           -0.75
Middle open width 200 um       2.1%         523             210%           -0.40
Same, FIFOs fenced             2.3%         3,597           175%           -0.55
Same, port fence at 50%        2.6%         1,117           236%           -0.17
Same, add pins at 2x pitch     2.5%         1,855           245%           -2.58
=============================  ===========  ==============  =============  =========

Fencing the south slices' add FIFOs in their channels took the
traffic off the west mouths but crowded the fences and the north-west
open width, and gave more overflow in all. The return buses were found
to use little of the west strip's east part, so the strip now gives them
two thirds of its Metal4 tracks instead of half, and the 82 um go to the
middle open width, which now reaches about 100 um west of the corner
(commit ``ae0f2ef``). That placement has a quarter of the gcell edges
short of free tracks of any other. Its WNS of -0.40 ns is a reset
recovery path with ideal clocks, which the clock tree covers. A denser
port fence and wider pin pitches on the notch edges gave more overflow
and were not taken; the wider pitches also lengthened the add-port
input paths.

5. Add FIFOs fenced by the crossing
===================================

The second route (run record Routing) left half of its violations by the
notch corner. Its global routes were read gcell by gcell there: in the
open width beside slice 3's EVA and over that SRAM's north-east corner on
Metal5, the nets were FIFO entry inputs, FIFO heads, slice add registers
(``a_word``) and EVA data registers (``eva_din``) of the south slices. The
placer had put some FIFOs of slices 2 and 3 in channel B and the add
registers of the same slices in the ingress band, so that one slice's add
path crossed the notch's latitude two or three times.

Three placements were made from commit ``af1943d`` with the SRAM clock
spines at 300 um steps (rows ``fifo_fence_*`` of ``runs.csv``). Each fences
the add FIFOs of the two slices of a channel (61,900 um2 each) over the
channel's height between the pin halos. Figures are from the first global
route after placement, with ideal clocks.

=================================  ===========  ==============  ===========  =================  =========
Placement                          Over 100%    Edges short     Worst spot   Tracks over 115%   WNS (ns)
=================================  ===========  ==============  ===========  =================  =========
No fence (``af1943d``)             1.8%         271             204%         3,637              -1.95
Fences at 75%, under the corner    1.2%         116             162%         1,494              -0.39
Fences at 75%, under EVA           3.4%         4,786           263%         14,169             -0.60
Fences at 60%, under the corner    0.8%         219             172%         1,284              -0.11
=================================  ===========  ==============  ===========  =================  =========

The fences at 60% under the corner were taken. With them, the push buses
of the two ports cross the notch's latitude once (170 nets in the open
width beside slice 3, against 529 nets of all kinds there before) and the
Metal5 spot over EVA carries 90 nets instead of 121. Fences under the EVA
column pushed slice logic out of channel A's west half and overflowed
there. The runs used a fence centre of 1753.0 um and four threads; the
committed floorplan computes it as the middle of the open width,
1758.3 um. The CI sequence of commit ``12185bf`` (eight threads, row
``fifo_fence_60_ci``) placed that floorplan with 1.4% of the die over
100%, a worst spot of 208%, 707 edges short, 2,489 tracks over 115% and a
WNS of -0.42 ns: fewer crowded tracks than without the fences, but more
short edges and the same worst spot. The placement moves by as much
between thread counts and a 5 um shift of the fences as the fences move
it, so the gain at placement is not established; what the fences do
establish is the crossing, which the global routes show.

After the clock tree and the repair on global routes (run record Routing,
section 6) the corner spot came back to 202%, with 1,123 gcell edges short
against 557 without the fences: the repair's buffers and the push buses
that now run down the middle open width to channel A fill it. Detailed
routing of this placement has not been run.

The third routing run (run record Routing, section 7) left most of its
violations over the fence of slices 2 and 3, under the crossing of the
port buses. One variant moved that fence east of the middle open width,
its west edge 20 um inside slice 3's EVB column, with the other fence
unchanged (four threads, from the synthesized netlist of ``4d13f6a``,
row ``fifo_fence_b_east``). It placed with 4.9% of the die over 100%, a
worst spot of 256% at (2074, 1282) um, 11,115 edges short and 16,537
tracks over 115%, against 1.4%, 208%, 707 and 2,489 for the committed
fence in the CI sequence. The buses then run on to the fence under the
EVB column, whose Metal2 and Metal4 the SRAMs block, so the variant was
stopped at placement and not taken.

A second variant widened the middle open width at the notch's latitude
instead: slice 3's EVA stood 60 um further west (middle open width 270 um
beside it, west open width 122 um), with the soft blockages of that row
moved with it (four threads, row ``sram_eva3_west60``). At placement it
looked better (0.6% of the die over 100%, worst spot 131%, WNS +0.02 ns),
but after the clock tree and the repair on global routes it stood where
the committed floorplan stands at the same point of the CI sequence:

==================================  ===========  =============  ==============  ===========  =========
Global routes after repair          Over 100%    Worst spot     Tracks > 115%   Edges short  WNS (ns)
==================================  ===========  =============  ==============  ===========  =========
Committed floorplan (CI sequence)   1%           200%           4,730           1,068        -0.18
Slice 3's EVA 60 um west            2%           202%           4,272           817          -0.39
==================================  ===========  =============  ==============  ===========  =========

The worst spots moved to the channel-side corners of slice 3's SRAMs
(1555, 1123 and 1872, 1123 um), where the buses enter channel B. The gain
is within the spread between runs, so the variant was not taken and was
not detail-routed.
