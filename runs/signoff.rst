==============
Whole sign-off
==============

1. Run
======

The whole sign-off (``signoff run signoff/gundi_evs.toml``, signoff 1.6d)
ran once on the second routing run's layout of commit ``00e6a19``, the
copy whose router was stopped after 51 minutes with 11,540 violations
(run record Routing, section 4), with the configuration, constraints and
testbench of commit ``1eb60a4``. It was not run with ``--record``, so
``runs/signoff.csv`` has not been written yet. The run took two hours, most of it in the kit's DRC deck. The verdict
was::

    SIGNOFF FAIL gundi_evs (not signed off): 14 passed; failed: gatesim, routing,
    antenna, drc, lvs, parasitics, slack, clocks, electrical, constrained,
    exceptions, record; open: bench, coverage, mutants, goals

The workload's power was 214.85 mW.

The following table gives every check, with the items that failed and
their cause. ``signoff_excerpts.txt`` holds the lines of the report.

=============  ===========  ======================================================
Check          Result       Items and cause
=============  ===========  ======================================================
lock, design   pass
size           pass         70,167 cells by sign-off's count, of 210,000 allowed
placement      pass
structure      pass         26 unread AHB inputs, listed
grid, macros   pass
crossings      pass         12 of 12
equiv, rtl     pass         the routed netlist is proved equal to the synthesized
                            one and to the RTL
corners, sdc   pass
power          pass         workload of test=workload on the routed netlist
ir             pass         13.9 mV (1.16%) on VDD at the workload, limit 1.6%
bench          open         run test=weight0, throughput 2.29 against 2.00
coverage       open         needs every run to pass
mutants        open         needs every run to pass
gatesim        fail         only test=weight0, on both netlists, same bound
slack          fail         setup -1.96 ns in the functional and capture modes,
                            recovery -1.15 ns; hold passes in every mode and corner
electrical     fail         32 slew and 19 capacitance misses, worst the select
                            and output of group clock mux 0
clocks         fail         port registers' clock 0.72 ns (functional) and 0.78 ns
                            (capture) from the mean, against 0.5
routing        fail         router violations and one open net
parasitics     fail         the open net
antenna        fail         585 nets over the ratio, worst about 335 against 200
lvs            fail         the router's shorts and the open net
drc            fail         the route's faults: 763 Metal2 spacing, 9 Metal2 width,
                            3 Metal1 spacing and more, by the notch corner
record         fail         no row in runs/signoff.csv, as the run had no --record
goals          open         bench_slice_cycles_per_op 2.32 against 2.00
constrained    fail         scan pins' pairings across sched_clk and fabric_clk
                            cut by false paths (fixed in ``997cd4d``)
exceptions     fail         the test_clk to sched_clk bound matched nothing
                            (fixed in ``997cd4d``)
=============  ===========  ======================================================

The constraints of commit ``997cd4d`` bound the scan pins' pairings
across the two clocks at two scheduler periods and move the test_clk
bound to the layout's constraints. An early sign-off on the placed DEF
with them passed sdc, constrained (26 of 26) and exceptions (3 of 3); the
routed layout has not been signed off with them.

2. Own checks
=============

The project's own checks ran on the same layout, with the typical
parasitics and the instance powers of this run.

======================  ===============================================  ======
Check                   Figure                                           Result
======================  ===============================================  ======
Hold buffers            5,338 cells, 72,685 um2, 3.70% of 1,962,711      miss
Utilization over the L  67.0% routed, 64.3% placed, 61.9% at the start   report
Shift drop              VDD 6.03 mV (0.50%), VSS 5.13 mV (0.43%)         pass
Drop at 1.25 times      VDD 21.96 mV (1.83%), VSS 18.23 mV (1.52%)       pass
the workload
======================  ===============================================  ======

The design is one flat level, so sign-off's timing is already flat.

3. RTL freeze
=============

The RTL is frozen at commit ``7ab1c56``, from which the second routing run
and this sign-off were built: the split core pick was the last change
that a report called for (the first clock tree's setup misses). The
throughput miss and the gate-level weight-0 runs would need an RTL change;
any such change needs a reason from a report, a review or a failing test.
Coverage runs in CI with the function sign-off, and stays open there for
as long as run test=weight0 misses its bound.

4. Second run
=============

The second whole sign-off (``signoff run signoff/gundi_evs.toml
--record``, signoff 1.6d) ran on the third routing run's one-hour route,
with the layout, configuration, constraints and testbench of commit
``4d13f6a`` (run record Routing, section 7). It wrote ``runs/signoff.csv``,
which is committed as the command wrote it. The run took 2 h 8 min, most of
it in the kit's DRC deck, beside another route on eight threads. The
verdict was::

    SIGNOFF FAIL gundi_evs (not signed off): 16 passed; failed: clocks,
    record; open: bench, coverage, mutants, gatesim, routing, antenna, drc,
    lvs, parasitics, slack, electrical, goals

Both failures were pending rows with nothing left under them (the clocks
now pass, and the run wrote the record), so both rows were removed. The
workload's power was 214.24 mW. ``signoff_excerpts.txt`` holds the lines of
the report. The following table gives what changed against the first run.

=============  ======================================  ======================================
Check          First run (00e6a19, 51 min route)       Second run (4d13f6a, 1 h route)
=============  ======================================  ======================================
clocks         fail: port registers 0.72 and 0.78 ns   pass, but for the stale pending row
               from the mean, mux 0 at 512 fF
constrained,   fail (constraints fixed in 997cd4d)     pass
exceptions
slack          setup -1.96 ns, recovery -1.15 ns,      setup -1.46 ns (533 endpoints),
               hold passes                             recovery -0.68 ns, hold -0.02 ns at
                                                       the open net, output hold -0.03 ns on
                                                       ahb_hrdata in shift at the fast corner
electrical     32 slew, 19 capacitance misses          155 slew, 66 capacitance misses
antenna        585 nets                                638 nets
lvs            router shorts, one open net             238 short groups, one open net
drc            763 Metal2 spacing and more             550 Metal2, 634 Metal3, 310 Metal4 and
                                                       296 Metal5 spacing, 4 Metal2 width
=============  ======================================  ======================================

The slew and capacitance misses sit on nets by the notch that the
unfinished route detours, such as a repair buffer at slice 3's context
data (847 fF against 300). The output hold miss on ``ahb_hrdata`` is new.
The shift mode times those outputs against a register at the mean clock
arrival, which on this layout is one of slice 4 (its clock at 1.57 ns at
the fast corner), while the fabric registers that drive them are clocked
at 1.30 ns. Their data reaches the pins at 1.56 ns through one delay cell,
27 ps short of the 1.59 ns required. No ECO round has been run
on this layout, because the route is not clean.

The project's own checks on the same layout, with the typical parasitics
and the instance powers of this run:

======================  ===============================================  ======
Check                   Figure                                           Result
======================  ===============================================  ======
Hold buffers            1,729 cells, 21,969 um2, 1.15% of 1,907,506      pass
Utilization over the L  66.2% routed, 64.4% placed, 62.0% at the start   report
Shift drop              VDD 6.40 mV (0.53%), VSS 6.07 mV (0.51%)         pass
Drop at 1.25 times      VDD 18.75 mV (1.56%), VSS 18.69 mV (1.56%)       pass
the workload
======================  ===============================================  ======

The make rules of the two drop checks had never run an analysis before
commit ``8d303cf`` (a pattern rule serves no phony target, and make printed
only that nothing was to be done), so the drop figures of the first run
did not come from these rules. The figures above come from the rules of
that commit.

5. Third run
============

The third whole sign-off (``signoff run signoff/gundi_evs.toml
--record``, signoff 1.6d) ran on the routed stage of the fourth routing
run (run record Routing, section 9): the netlist of ``5f0c262`` through
the grid of ``79b6142`` and the unchanged placement, clock and route
stages, with the configuration, constraints and testbench of ``02e01c3``.
It took 2 h 5 min, most of it in the kit's DRC deck. The verdict was::

    SIGNOFF FAIL gundi_evs (not signed off): 17 passed; failed: routing,
    antenna, drc, lvs, parasitics; open: bench, coverage, mutants,
    gatesim, slack, electrical, goals

Each of the five failures was a pending row with nothing left under it:
the route had no marker, open or short, no antenna violation, no DRC
violation of the kit's deck and no LVS difference, and every net had
complete parasitics. Those rows were removed. The following table gives
the open items against the second run.

=============  ======================================  ======================================
Check          Second run (4d13f6a, 1 h route)         Third run (79b6142 grid, full route)
=============  ======================================  ======================================
routing        6,786 router violations, one open net   pass
antenna        638 nets                                pass
drc            550 Metal2, 634 Metal3, 310 Metal4 and  pass (0 violations)
               296 Metal5 spacing, 4 Metal2 width
lvs            238 short groups, one open net          pass
parasitics     one net without parasitics              pass
slack          setup -1.46 ns (533 endpoints),         setup -0.67 ns (45 endpoints), recovery
               recovery -0.68 ns, hold -0.02 ns,       -1.39 ns (67), hold -0.027 ns (9),
               output hold -0.03 ns on ahb_hrdata      shift output hold -0.023 ns on
                                                       ahb_hrdata (4), shift hold -0.012 ns (3)
electrical     155 slew, 66 capacitance misses         2 slew, 3 capacitance misses
ir             13.8 mV (1.15%)                         14.5 mV (1.21%)
power          214.24 mW                               211.51 mW
=============  ======================================  ======================================

The recovery misses run from the scheduler reset synchronizer through a
reset tree in which the repairs of the clock and route stages had strung
about 20 single buffers of drive 1 in a row (11.95 ns arrival against
10.56 ns required at slice 3's context registers). The setup misses are
slice 0's release compare into its context address. Both are timing of
the routed stage without an ECO round. The project's hold-buffer check on
this stage failed at 4,278 cells, 2.40% of the cell area, against 2%.
The ECO round of commit ``6d6935f`` addresses these (section 6).

6. Fourth run
=============

The fourth whole sign-off (``signoff run signoff/gundi_evs.toml
--record``, signoff 1.6d) ran on the final stage of the fourth routing
run, the ECO round of commit ``b2f1cae`` on the routed stage of section 5
(run record Routing, section 10), with the configuration, constraints and
testbench of commit ``c593cca`` and the pending rows of that run's
routing short. It wrote ``runs/signoff.csv``, which is committed as the
command wrote it, and took 1 h 49 min. The verdict was::

    SIGNOFF FAIL gundi_evs (not signed off): 21 passed; failed: slack;
    open: bench, coverage, mutants, gatesim, routing, lvs, goals

The one failure is the shift hold miss below, which is now listed in
``signoff/pending``. Setup slack was +0.01 ns, the workload's power
211.72 mW and the static drop 14.5 mV (1.21%). ``signoff_excerpts.txt``
holds the lines of the report.

The following table gives the checks that changed against the third run.

=============  ======================================  ======================================
Check          Third run (routed stage)                Fourth run (ECO round)
=============  ======================================  ======================================
slack          setup -0.67 ns (45 endpoints),          one shift hold miss at the fast corner,
               recovery -1.39 ns (67), hold -0.027     -0.024 ns (u_bank_3 into a scan input
               ns (9), shift output hold -0.023 ns     of dispatch port 10); 56 of 57 items
               (4), shift hold -0.012 ns (3)           pass, setup and recovery in every mode
electrical     2 slew, 3 capacitance misses            pass (28 of 28)
routing        pass                                    one Metal2 short at the notch's inner
                                                       corner (open)
lvs            pass                                    the same short (open)
drc            pass                                    pass (0 violations)
ir             14.5 mV (1.21%)                         14.5 mV (1.21%)
=============  ======================================  ======================================

The project's own checks on the final stage, with the typical parasitics
and the instance powers of this run:

======================  ===============================================  ======
Check                   Figure                                           Result
======================  ===============================================  ======
Hold buffers            3,561 cells, 36,333 um2, 1.89% of 1,926,069      pass
Utilization over the L  66.5% final, 64.3% placed, 62.0% at the start    report
Shift drop              VDD 6.42 mV (0.54%), VSS 6.13 mV (0.51%)         pass
Drop at 1.25 times      VDD 18.28 mV (1.52%), VSS 18.54 mV (1.55%)       pass
the workload
======================  ===============================================  ======

The shift hold miss is on a path between scan groups that the ECO round
met by its own timing (+0.03 ns worst hold on the layout constraints with
its own extraction). The round repairs hold against the layout
constraints, which hold every mode's paths but time the shift clocks
without the shift mode's case analysis, and the sign-off's fast
parasitics differ from the round's estimate. A round that also repairs
hold against the shift mode's own constraints was not run.


7. Fifth run
============

The fifth whole sign-off (``signoff run signoff/gundi_evs.toml
--record``, signoff 1.6d) ran on the final stage of the fifth routing run
(run record Routing, section 11), built by ``make final`` from a clean
checkout of commit ``2d861d9`` on eight threads, with the configuration,
constraints and pending rows of commit ``5cbe8ca``. It wrote
``runs/signoff.csv``, which is committed as the command wrote it, and took
2 h 11 min; DRC ended last, 2 h 10 min after the start. The verdict
was::

    SIGNOFF OPEN gundi_evs (not signed off): 24 passed; open: bench,
    coverage, mutants, gatesim, goals

No check failed. The five open checks are the slice throughput bound and
the checks that need every bench run to pass. ``signoff_excerpts.txt``
holds the lines of the report.

The following table gives the checks that changed against the fourth run.

=============  ======================================  ======================================
Check          Fourth run (b2f1cae)                    Fifth run (2d861d9)
=============  ======================================  ======================================
slack          shift hold -0.024 ns at the fast        57 of 57 items pass; setup +0.011 ns
               corner; 56 of 57 items pass             (capture, scan_en), +0.057 ns (func),
                                                       recovery +0.077 ns, hold +0.025 ns
                                                       (fast corner, func and shift)
routing        one Metal2 short at the notch's inner   pass (7 of 7)
               corner (open)
lvs            the same short (open)                   pass (11 of 11)
drc            pass (0 violations)                     pass
ir             14.5 mV (1.21%)                         14.53 mV (1.21%)
power          211.72 mW                               212.81 mW
cell area      1,926,069 um2                           1,887,970 um2
=============  ======================================  ======================================

The project's own checks ran on the same final stage (``make own-checks``
with this run's typical parasitics and instance powers), and the
placement-stage checks that CI runs ran on the same build.

======================  ===============================================  ======
Check                   Figure                                           Result
======================  ===============================================  ======
Hold buffers            2,248 cells, 21,629 um2, 1.146% of 1,887,967     pass
Utilization over the L  65.9% final, 64.2% placed, 62.0% at the start    report
Shift drop              79.8 mW, VDD 7.47 mV (0.622%), VSS 7.48 mV       pass
                        (0.624%)
Drop at 1.25 times      266 mW, VDD 22.45 mV (1.870%), VSS 23.23 mV      pass
the workload            (1.936%)
Floorplan               pins by side, regions, layers                    pass
Scan chains             16 chains of 1,058 to 1,059 flops, groups        pass
                        24.99 to 25.01%
Scan shift simulation   16 chains, 16,936 flops, 5 windows, 4 capture    pass
                        stops
Early sign-off          lock, exceptions, constrained, sdc on the        pass
                        placed DEF
Hand-off views          every view written; abstract and the three       pass
                        modes' flat constraints checked
======================  ===============================================  ======

The drop at 1.25 times the workload is 1.55 times the sign-off's static
drop at the workload (14.53 mV), where a linear model gives 1.25 times.
Pin by pin the own check reads a median of 1.37 times the sign-off's
drop, and up to 1.9 times at the scheduler clock buffers about 25 um
south of the notch's latitude (worst VDD pin at 1202.2, 1323.5 um,
11.8 mV in the sign-off, 22.5 mV in the own check). The sign-off's worst
pin is in the north-west quarter, as in earlier runs. The own checks
solve the grid with the technology LEF's via resistances (20 ohm a cut
from Via1 to Via4), which the ECO round's second extraction left in
this final stage. Earlier final stages carried the platform's tenth of
them, so the earlier own drop figures were optimistic: with the LEF's
values the fourth run's final stage reads 21.16 and 21.62 mV (1.76% and
1.80%) at 1.25 times its workload, against the 18.28 and 18.54 mV of
section 6. Since commit ``60bef97`` the check sets the LEF's values
itself. How the sign-off's grid model treats the vias was not read. The
own check passes with 0.06 points of margin on VSS, which is the closest
any target of the block comes to its limit.

The shift hold miss of the fourth run lay within scan group 3, from a
register on the fabric branch of the group clock to one on its
scheduler branch. Timed with the sign-off's parasitics of that final
stage, the layout constraints with both corners loaded gave the same
-0.024 ns, so the miss came from the ECO round's reroute after its hold
repair and not from the constraints. The second pass of the round
(commit ``3e2fbc2``) repairs on the round's own route.


8. Sixth run
============

The sixth whole sign-off (``signoff run signoff/gundi_evs.toml
--record``, signoff 1.6d) ran on the final stage of the sixth routing run
(run record Routing, section 12): the grid of commit ``4576ba8`` with its
12 um straps, built by ``make final`` from a clean checkout of that
commit through the route stage on eight threads, and the ECO round of
commit ``ad1c290`` on that routed stage. The configuration, constraints,
testbench and pending rows are those of commit ``5cbe8ca``. It wrote
``runs/signoff.csv``, which is committed as the command wrote it, and took
1 h 49 min; DRC ended last. The verdict was::

    SIGNOFF OPEN gundi_evs (not signed off): 24 passed; open: bench,
    coverage, mutants, gatesim, goals

No check failed, and the open checks are the same five as in the fifth
run: the slice throughput bound and the checks that need every bench run
to pass. ``signoff_excerpts.txt`` holds the lines of the report.

=============  ======================================  ======================================
Check          Fifth run (2d861d9)                     Sixth run (4576ba8, ECO of ad1c290)
=============  ======================================  ======================================
slack          57 of 57; setup +0.011 ns (capture,     57 of 57; setup +0.035 ns (func and
               scan_en), +0.057 ns (func), recovery    capture, rel_valid[11] into the port's
               +0.077 ns, hold +0.025 ns (fast)        rel_ready), recovery +0.121 ns, hold
                                                       +0.029 ns (fast, func, shift and
                                                       capture)
ir             14.53 mV (1.21%)                        VSS 8.01 mV (0.668%), VDD 7.55 mV
                                                       (0.629%), limit 1.6%
power          212.81 mW                               211.06 mW
cell area      1,887,970 um2                           1,913,601 um2 (108,329 cells)
routing, lvs,  pass                                    pass; 0 router violations, 0 shorts,
drc                                                    0 opens of 109,854 nets
electrical     pass                                    pass (28 of 28)
=============  ======================================  ======================================

The sign-off's DRC notes that density was not checked. From the final
DEF, the TopMetal1 and TopMetal2 straps cover 38.7% and 38.4% of the
die's bounding box and about 51% of the L, inside the kit's global
density window of 25% to 70% for both layers; the 6 um TopMetal1 straps
of the earlier runs covered about 19% of the bounding box. The chip area
that the kit's density deck takes for this GDS was not read.

The project's own checks ran on the same final stage (``make
own-checks`` with this run's typical parasitics and instance powers).
The checks that CI runs on the placed stage, the scan simulations, the
four-state reset simulation and the proof of the final netlist ran in a
local ``make ci`` on eight threads from a clean checkout of commit
``ad1c290``, whose placed, routed and final stages were identical to the
signed-off ones (same DEF files). That run passed in 1 h 40 min, its first
hour beside this sign-off.

======================  ===============================================  ======
Check                   Figure                                           Result
======================  ===============================================  ======
Hold buffers            2,589 cells, 22,682 um2, 1.185% of 1,913,601     pass
Utilization over the L  66.3% final, 64.1% placed, 62.0% at the start    report
Shift drop              78.1 mW, VDD 5.13 mV (0.427%), VSS 5.11 mV       pass
                        (0.425%)
Drop at 1.25 times      264 mW, VDD 15.19 mV (1.266%), VSS 12.99 mV      pass
the workload            (1.083%)
Floorplan               pins by side, regions, layers                    pass
Scan chains             16 chains of 1,058 to 1,059 flops, groups        pass
                        24.99 to 25.01%
Scan shift simulation   16 chains, 16,936 flops, 5 windows, 4 capture    pass
                        stops
Reset simulation        outputs known after each reset                   pass
Early sign-off          lock, exceptions, constrained, sdc on the        pass
                        placed DEF
Hand-off views          every view written; abstract and the three       pass
                        modes' flat constraints checked
======================  ===============================================  ======

The drop at 1.25 times the workload fell from 1.94% to 1.27% of the
supply, and the sign-off's static drop at the workload from 1.21% to
0.67%; the closest margin of the block is now the setup slack. The own
check at 1.25 times still reads more than 1.25 times the sign-off's drop
(VDD 15.19 mV against 7.55 mV), as in the fifth run; how the sign-off's
grid model treats the vias was not read.

9. Seventh run
==============

The seventh whole sign-off (``signoff run signoff/gundi_evs.toml
--record``, signoff 1.6d) ran on the fill stage of the sixth routing run
(run record Routing, section 13): the ECO stage of commit ``ad1c290``
with the metal fill and die outline of commit ``fade649``. A local
``.ci/run`` on eight threads from a clean checkout of commit ``fb6954f``
built identical placed, routed, ECO and fill DEFs. The configuration now
runs the kit's density rules (``[decks] density = true``).

A first run of commit ``fade649`` failed only its DRC, on the density
rules that the filled GDS still breaks, because ``signoff/pending`` did
not list them yet: Activ and Metal2 below the global minimum, and the
800 um windows that overlap the notch. Those four items were added to the
pending list in commit ``fb6954f`` with their figures and cause, the two
window rules as ``tool:`` rows, and the run was repeated on the same
stage. The second run wrote ``runs/signoff.csv``, whose figures equal the
committed ones, and took 1 h 46 min; DRC ended last, after 6,346 s. The
verdict was::

    SIGNOFF OPEN gundi_evs (not signed off): 23 passed; open: bench,
    coverage, mutants, gatesim, drc, goals

No check failed. ``signoff_excerpts.txt`` holds the lines of the report.

=============  ======================================  ======================================
Check          Sixth run (ECO of ad1c290)              Seventh run (fill of fade649)
=============  ======================================  ======================================
slack          57 of 57; setup +0.035 ns, hold         the same: setup +0.034547 ns (func and
               +0.029 ns (fast)                        capture, slow), hold +0.029406 ns
                                                       (fast)
ir             VSS 8.01 mV (0.668%)                    the same, 8.013 mV (0.668%)
power          211.06 mW                               211.06 mW
parasitics     pass                                    pass; the files differ in size by two
                                                       bytes, the fill is not extracted
routing, lvs,  pass                                    pass with the fill
antenna
drc            pass, density not checked               the kit's main rules pass; density
                                                       open on 4 items (AFil.g, M2.j, and
                                                       the windows over the notch, AFil.g2
                                                       and M1Fil.h to M5Fil.h)
=============  ======================================  ======================================

The density figures and the fill are in the run record Routing, section
13. The project's own checks ran on the fill stage of commit ``fade649``
with the first run's typical parasitics and instance powers, and gave the
figures of the sixth run: hold buffers 2,589 cells (1.185%), utilization
66.3% over the L, shift drop 5.13 and 5.11 mV (0.43%), and drop at 1.25
times the workload VDD 15.19 mV (1.27%) and VSS 12.99 mV (1.08%). The
proof that the filled stage's netlist equals the RTL (``make equiv
EQUIV_STAGE=final``) passed in 504 s, and ``make handoff`` wrote every
view with both view checks passing. The local ``.ci/run`` of commit
``fb6954f`` passed in 1 h 42 min, its first part beside this run.

10. Eighth run, stopped
=======================

The eighth whole sign-off ran on commit ``33b241e``, on the fill stage
of the seventh routing run (run record Routing, section 14), built from
the RTL of commit ``ef0fed5``. Its routing check failed on ten cuts at
the notch's west edge, on the packet add pins (seven Via3 and three Via4)::

    FAIL  routing      5 of 7 items passed, 1517 s
            fail rules/Cut_Spacing/Via3: 7 in .../routing/violations.txt: _016740_ and obstruction: ... at 1759.065 1405.320 um, add_pkt_word[21] and obstruction: ...
            fail rules/Cut_Spacing/Via4: 3 in .../routing/violations.txt: add_pkt_word[21] and obstruction: ... at 1759.065 1490.580 um, add_pkt_word[3] and obstruction: ...

The router had dropped each cut on the centre of its pin, 0.27 um from
the die edge. The floorplan starts the notch obstructions 0.21 um beyond
the edge, so that pins ending on the edge do not touch them (section 11.1
of the run record Routing), and the router kept its cut spacing to that
obstruction, while the routing check holds the cut to 0.29 um (Via3 with
adjacent cuts) from the die edge. The sixth routing run had no cut there.
Before it was stopped, the run had passed 22 checks, among them slack,
ir, equiv, lvs and rtl, with bench, coverage, mutants and gatesim open
on the throughput runs; DRC had not ended. The ECO round of commit
``b88d99d`` lays the cut obstructions of the notch from the die edge
before its last router call, which found nine cuts and mended them.

11. Ninth run
=============

The ninth whole sign-off (``signoff run signoff/gundi_evs.toml
--record``, signoff 1.6d) ran on commit ``b88d99d``, on the fill stage of
the seventh routing run with the ECO round of that commit. It wrote
``runs/signoff.csv`` and took 1 h 9 min; DRC ended last, after 4,135 s.
The verdict was::

    SIGNOFF OPEN gundi_evs (not signed off): 23 passed; open: bench,
    coverage, mutants, gatesim, drc, goals

No check failed. ``signoff_excerpts.txt`` holds the lines of the report.
The following table compares it with the seventh run, the last one on
the RTL before the starvation guard change.

=============  ======================================  ======================================
Check          Seventh run (fill of fade649)           Ninth run (b88d99d)
=============  ======================================  ======================================
bench          open on test=weight0 (2.29)             open on test=weight0 (2.34) and
                                                       test=sustained (2.53); test=retry with
                                                       the starvation case passes (356 falls)
gatesim        open on test=weight0                    open on test=weight0 and
                                                       test=sustained, on both netlists
size           75,914 cells                            76,463 cells (70,729 without buffers
                                                       and ties), planned 105,000
slack          setup +0.034547 ns, hold +0.029406 ns   setup +0.099515 ns (func, slow), recovery
                                                       +0.07157 ns, hold +0.025773 ns (func and
                                                       capture, fast)
ir             VSS 8.013 mV (0.668%)                   VSS 8.224 mV (0.685%), VDD 7.82 mV
power          211.06 mW                               214.72 mW
routing        pass with the fill                      pass with the fill, after the cut fix
                                                       of section 10
lvs, antenna   pass                                    pass
drc            density open on 4 items                 density open on the same 4 items:
                                                       Activ 31.69% and Metal2 32.38% of the
                                                       L, windows over the notch at 28.4 to
                                                       32.3% (Activ) and 26.4 to 51.3%
                                                       (metal) inside the die
=============  ======================================  ======================================

The project's own checks ran on the same stage: hold buffers 2,973 cells
(1.342%), utilization 66.7% over the L (64.4% placed), shift drop VDD
4.22 mV and VSS 4.42 mV (0.35% and 0.37%), and drop at 1.25 times the
workload VDD 17.74 mV (1.48%) and VSS 14.35 mV (1.20%), with this run's
typical parasitics and instance powers. The proof that the filled stage's
netlist equals the RTL passed in 281 s, and ``make handoff`` wrote every
view with both view checks passing. The chain, floorplan, scan shift and
four-state reset checks passed on the placed stage of the same build.

12. Tenth run
=============

The tenth whole sign-off (``signoff run signoff/gundi_evs.toml
--record``, signoff 1.6d) ran on commit ``edc5cfd``, on the same fill
stage as the ninth run. Only the testbench, which now holds every load
to rule C4 (run record Slice throughput, section 8), and the pending rows
changed. In a new checkout ``make final`` redid the fill stage and its GDS,
and the DEF was identical to the ninth run's. The run wrote
``runs/signoff.csv`` and took 1 h 20 min; DRC ended last, after 4,492 s.
The verdict was::

    SIGNOFF OPEN gundi_evs (not signed off): 23 passed; open: bench,
    coverage, mutants, gatesim, drc, goals

No check failed. ``signoff_excerpts.txt`` holds the lines of the report.
The following table compares it with the ninth run.

=============  ======================================  ======================================
Check          Ninth run (b88d99d)                     Tenth run (edc5cfd)
=============  ======================================  ======================================
bench          open on test=weight0 (2.34) and         open on test=weight0 (2.44) and
               test=sustained (2.53)                   test=sustained (2.50)
goals          2.32                                    2.41, with the interconnect port
                                                       paused by rule C4 in 52.8% of the
                                                       window
gatesim        open on test=weight0 and                the same, 2.44 and 2.50 on both
               test=sustained, on both netlists        netlists
slack          setup +0.099515 ns, recovery            the same
               +0.07157 ns, hold +0.025773 ns
power          214.72 mW                               208.88 mW
ir             VSS 8.224 mV (0.685%), VDD 7.82 mV      VSS 8.04 mV (0.670%), VDD 7.68 mV
                                                       (0.640%)
drc            density open on AFil.g, M2.j and the    the same rules, with the same window
               windows over the notch                  counts and Activ 31.692% and Metal2
                                                       32.384% of the L
=============  ======================================  ======================================

The workload run gives the activity for the power check, so the lower
power follows from the lighter, legal interconnect load. The two
``tool:`` rows were tried again and the density rules flag the same
windows over the notch. The project's own checks ran on the same stage
with this run's typical parasitics and instance powers: hold buffers
2,973 cells (1.342%), utilization 66.7% over the L, shift drop VDD
4.08 mV and VSS 4.24 mV (0.34% and 0.35%), and drop at 1.25 times the
workload VDD 17.60 mV (1.47%) and VSS 14.15 mV (1.18%). The shift drop
reads below the ninth run's 4.22 and 4.42 mV on the same stage, whose
activity does not depend on the testbench. The ninth run's parasitics
are no longer kept, so the cause was not found. The proof of the final
netlist and the chain, scan shift and reset checks were not repeated,
since the stage is unchanged.

13. Eleventh run
================

The eleventh whole sign-off (``signoff run signoff/gundi_evs.toml
--record``, signoff 1.6d) ran on commit ``b55beea``, on the same fill
stage as the tenth run; ``make final gds`` had nothing to do. Only the
testbench, whose sustained run with the weight-0 group now checks that
the group waited (not a run of the sign-off), and the pending rows, which
give the bounds of the interface's Throughput section (run record Slice
throughput, section 9), changed. The run took 1 h 36 min; DRC ended last,
after 5,382 s. It rewrote ``runs/signoff.csv`` with the same 18 figures.
The verdict was::

    SIGNOFF OPEN gundi_evs (not signed off): 23 passed; open: bench,
    coverage, mutants, gatesim, drc, goals

No check failed. ``signoff_excerpts.txt`` now holds the lines of this
report. Every figure equals the tenth run's: bench open on test=weight0
(2.438) and test=sustained (2.495), goal 2.41 with the interconnect port
paused in 52.8% of the window, gatesim open on the same two runs on both
netlists, setup +0.099515 ns, recovery +0.07157 ns, hold +0.025773 ns
(shift +0.027582 ns), port skew 0.306 ns, 208.88 mW, drop VSS 8.04 mV
(0.670%) and VDD 7.68 mV (0.640%), and the same eight density rules with
the same window counts, Activ 31.69% and Metal2 32.38% of the L. The two
``tool:`` rows were tried again and the rules flag the same windows over
the notch.

The project's own checks ran on the same stage with this run's typical
parasitics and instance powers and gave the tenth run's figures: hold
buffers 2,973 cells (1.342%), utilization 66.7% over the L, shift drop
VDD 4.08 mV and VSS 4.24 mV, and drop at 1.25 times the workload VDD
17.60 mV and VSS 14.15 mV. The shift drop is therefore repeatable on this
stage from a new extraction; the ninth run's 4.22 and 4.42 mV remain
unexplained. The proof of the final netlist and the chain, scan shift and
reset checks were not repeated, since the stage is unchanged.
