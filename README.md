# Gundi-EVS

Gundi-EVS is the atomic-flow event scheduler of a gateway network processor,
built in IHP SG13G2 for 128 MHz. It takes events on two add-work ports,
keeps them in per-flow pending lists in five scheduling slices, and hands
each flow's events one at a time to the least-loaded eligible core of
sixteen, so that no two cores ever work on one atomic flow at once. An
AHB-Lite slave on the fabric clock sets core masks and group weights and
reads the counters. The block is one flat level of 109,284 routed
cells and 23 SRAMs on an L-shaped outline of 3498.24 x 2698.92 um.

![Routed layout](runs/layout_route.png)

The picture is the ECO stage of the seventh routing run, built by `make
final` from the RTL of commit `ef0fed5` with the flow of commit `fb6954f`,
and the ECO round of commit `b88d99d` (run record Routing, section 14);
the fill stage after it adds only floating metal fill, which the picture
leaves out. It shows the dispatch ports in the west strip, the queue SRAM
column beside them, four slices in two pairs of SRAM rows in the south
half with the fenced add FIFOs of slices 0 to 3 in their channels under
the middle open width, and the fifth slice and the ingress in the
north-west quarter. The rows at the notch's inner corner are kept sparse
for the wires that pass it. It was drawn by `scripts/layout_picture.py`
from that stage's DEF.

## Status

The design is **not signed off**, because the slice throughput misses
its bound. The eleventh whole sign-off ran on the final stage of the
seventh routing run, built from the RTL of commit `ef0fed5` with the ECO
round of commit `b88d99d`, and on the testbench, configuration and
pending rows of commit `b55beea`. It passed 23 checks and failed none.
Setup, hold, recovery and removal pass in every mode and corner, as do
routing, antenna, LVS, the grid, static drop, the electrical limits,
equivalence and the crossings. Its verdict was SIGNOFF OPEN, with bench,
coverage, mutants, gatesim, goals and drc open. The first five are the
throughput bound, or need every bench run to pass. DRC is open on the
kit's density rules alone: Activ and Metal2 stay below the kit's global
minimum over the L, and the rules flag the 800 um windows that overlap
the notch. The project's own checks pass on the same stage. The RTL is
frozen at commit `ef0fed5`. Each figure names the run and the commit it
comes from. The open items stand in `signoff/pending`.

| Target (requirements)                         | Measured                                                                                                                                                                                                      | Run                                                                             |
|-----------------------------------------------|---------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------|---------------------------------------------------------------------------------|
| About 105,000 cells, `NUM_SLICES` 2 to 5      | 76,463 synthesized at 5 slices (70,729 without buffers and ties, against a ceiling of 157,500), 109,284 in the final stage                                                                                    | eleventh whole sign-off, b55beea, and `check_hold_area.tcl`, b55beea            |
| Utilization 62% over the L                    | 62.0% at the start, 64.4% placed, 66.7% in the final stage                                                                                                                                                    | `check_utilization.tcl`, b55beea                                                |
| Placed WNS within 5% of the period (-0.39 ns) | -0.35 ns                                                                                                                                                                                                      | seventh routing run, ef0fed5                                                    |
| 128 MHz at the slow corner, routed            | setup +0.100 ns (func and capture, `gen_port[1]` to `gen_slice[2]`), recovery +0.072 ns; 208.88 mW on the workload                                                                                            | eleventh whole sign-off, b55beea                                                |
| Hold closed in shift and functional modes     | +0.026 ns at the fast corner in func and capture, +0.028 ns in shift                                                                                                                                          | eleventh whole sign-off, b55beea                                                |
| Hold buffers under 2% of cell area            | 1.342%, 2,973 cells                                                                                                                                                                                           | `check_hold_area.tcl`, b55beea                                                  |
| Static drop at the workload (1.6%)            | VSS 8.04 mV (0.67%), VDD 7.68 mV (0.64%)                                                                                                                                                                      | eleventh whole sign-off, b55beea                                                |
| Functional drop at 1.25x the workload (2%)    | VDD 17.60 mV (1.47%), VSS 14.15 mV (1.18%)                                                                                                                                                                    | `make check-ir-func`, b55beea                                                   |
| Shift drop, four groups at 50% toggle (2%)    | VDD 4.08 mV (0.34%), VSS 4.24 mV (0.35%)                                                                                                                                                                      | `make check-ir-shift`, b55beea                                                  |
| Clock arrival at port registers within 0.5 ns | passes in every mode and corner, at most 0.31 ns                                                                                                                                                              | eleventh whole sign-off, b55beea                                                |
| Slew, capacitance and fanout limits           | pass in every mode and corner                                                                                                                                                                                 | eleventh whole sign-off, b55beea                                                |
| Detailed routing with no violation            | route stage and ECO round end with 0 router violations; sign-off routing passes with the fill                                                                                                                 | seventh routing run and eleventh whole sign-off, b55beea                        |
| Antenna, LVS                                  | pass with the fill                                                                                                                                                                                            | eleventh whole sign-off, b55beea                                                |
| DRC                                           | the kit's main rules pass; the density rules are open on eight rules (AFil.g, M2.j and the windows over the notch)                                                                                            | eleventh whole sign-off, b55beea                                                |
| Metal density over the L (kit's 35% to 60%)   | Metal1 and Metal3 to Metal5 35.3 to 44.6% with fill but Metal2 32.4%; Activ 31.7% (open)                                                                                                                      | eleventh whole sign-off, b55beea (Activ, Metal2); ninth, b88d99d (other layers) |
| Release to queue write at most 8 cycles       | 8                                                                                                                                                                                                             | eleventh whole sign-off, b55beea                                                |
| One slice operation every 2 cycles            | 2.41 cycles on the workload, 2.44 with a group at weight 0 and 2.50 under the sustained load on the bench seed; bounds over any seed 2.78, 2.75 and 3.08, and 2.97 with cores that answer a cycle late (open) | eleventh whole sign-off, b55beea; interface, section 4.3                        |
| Bench on the gate netlists                    | every run passes on the synthesized and the final netlist but test=weight0 and test=sustained                                                                                                                 | eleventh whole sign-off, b55beea                                                |
| 16 chains within 5 flops, groups 23 to 27%    | 16,936 flops in 16 chains of 1,058 to 1,059, 24.99 to 25.01% a group; shift simulation passes                                                                                                                 | `make check-chains scan-sim`, 33b241e                                           |
| Routed netlist equal to the RTL               | proved by the sign-off's equiv and rtl checks, and by `make equiv EQUIV_STAGE=final` on the filled stage                                                                                                      | eleventh whole sign-off, b55beea; `make equiv`, b88d99d                         |
| Coverage 90% of lines and branches            | 99.80% and 99.70% without the runs test=weight0 and test=sustained (open in sign-off)                                                                                                                         | run record Coverage and mutants, section 6, 462f4b2                             |
| Mutants 26 of 30 and 14 of 20                 | 25 of 30 and 20 of 20 without those runs (open in sign-off)                                                                                                                                                   | run record Coverage and mutants, section 6, 462f4b2                             |
| Hand-off views                                | GDS, L-shaped LEF, netlist, SPEF, timing views for three modes at three corners and flat constraints; both view checks pass                                                                                   | `make handoff`, 81b99fc                                                         |
| Whole sign-off                                | SIGNOFF OPEN: 23 checks pass, none fails; bench, coverage, mutants, gatesim, goals and drc open                                                                                                               | run record Sign-off, section 13                                                 |

Open items stand in `signoff/pending` with their figures. The main ones:

- The slice throughput misses one operation every 2 cycles. Every
  throughput load of the testbench holds the interconnect port to rule
  C4. On the bench seed of the eleventh whole sign-off the slowest slice
  takes 2.41 cycles per operation on the workload, 2.44 with one group
  on two cores at weight 0, and 2.50 under the sustained load of run
  test=sustained, in which both add ports offer an event in every cycle
  and every core releases in the cycle after it takes. Over seeds 1 to
  2,000 (`scripts/throughput_seeds.tcl`) these loads give 2.41, 2.41 and
  2.47 on average and at most 2.54, 2.53 and 2.65 with five slices.
  Their bounds, which no seed is expected to exceed, are 2.78, 2.75 and
  3.08, and 2.97 for the sustained load with cores that raise
  `disp_ready` only in answer to `disp_valid`
  (`scripts/throughput_bound.tcl`, from exponential tails fitted to the
  largest seeds and taken to 2^32 seeds; the tail's shape is read from
  the seeds, not proven). With two slices the bounds are 2.36 to 2.61.
  The interface, section 4.3, defines each load and gives the mean, the
  largest figure and the bound for each, and the run record Slice
  throughput, section 9, the sweeps and the fit. Both add ports are
  served in order, so the slice whose FIFO is full holds them back.
  Seven measured changes missed 2.00 on the earlier load without rule C4
  (best 2.13 on the bench seed). A dispatch port with two event
  registers cut each core's loop from 22 to 14 cycles, and the in-order
  add ports then paced the slices. With deeper add FIFOs as well, the
  ports kept up, but the busy slices held the dispatch requests for
  about 16 cycles and the loop returned to about 20.5 cycles (2.13 to
  2.24, run record Slice throughput, section 6). The runs test=weight0
  and test=sustained fail their bound of 2.00 in RTL and gate-level
  simulation, which keeps coverage and the mutants open in sign-off.
- The draw of mutants over all modules catches 25 of 30 against 26 in a
  scratch run without the two throughput runs. The five survivors were
  traced in the RTL, and none was found to change the ports (run record
  Coverage and mutants, sections 5 and 6).
- The own drop check at 1.25 times the workload reads about twice the
  sign-off's static drop at the workload (VDD 17.60 mV against 7.68 mV),
  where a linear model gives 1.25 times. The grid script of the sign-off
  was read: it sets every cut layer to the technology LEF's resistance
  (Via3, for which the LEF gives none, to 20 ohm) and feeds each of the
  five taps as a 12 um square. The own check takes the cut resistances
  that the LEF gives, so Via3 keeps the database's value, and feeds each
  tap at one point. Which of these, or of the instance powers, makes the
  difference was not measured. Both figures pass (1.47% against 2%,
  0.67% against 1.6%).
- The kit's density rules, which the sign-off's DRC runs, find Activ at
  31.7% and Metal2 at 32.4% of the L, against a global minimum of 35%. The fill
  stage fills Metal1 to Metal5 at the kit's least spacing, and Activ fill
  may not lie over a cell, so the block cannot reach 35% on these two
  alone; the global figures are the whole chip's in the end. The rules
  also flag every 800 um window that overlaps the notch, although their
  own marker text gives each such window 26 to 51% inside the die, above
  the window minimum of 25%; these items stand as `tool:` rows (run
  record Routing, section 13). The sign-off's extraction leaves the
  floating fill out, so the signed-off slack does not include its
  coupling, which was not estimated.
- With five slices the tag hash reaches only 384 of the 512 contexts of
  slice 0, which the testbench found. The specification's hash is fixed, so
  this stays; the specification states it, with the contexts reached in
  every slice for 2 to 5 slices, in its section Tag hash
  (`scripts/hash_contexts.py`). It costs parallelism in slice 0, not
  ordering or atomicity.

## RTL freeze

The RTL is frozen at commit `ef0fed5`, the starvation guard change, which
a failing starvation case of the testbench called for (run record
Starvation guard). The routed design of the seventh routing run is
built from it. The change before it, the split core pick of commit
`7ab1c56`, was called for by the first clock tree's setup misses. A later
RTL change needs a reason from a report, a review or a failing test.
Coverage reaches the 90% bars for lines and branches only in a scratch
run without the runs test=weight0 and test=sustained (99.80% and 99.70%,
run record Coverage and mutants); with those runs in, sign-off leaves
coverage open, because they fail their throughput bound.

The ECO round is a stage of the flow and runs in every build, so no
script or patch of an ECO on an earlier layout is left in the tree.

From the frozen netlist, 62% utilization over the L gives a die of
3498.24 x 2698.92 um with its north-east quarter notched out (synthesis
and floorplan of the seventh routing run).

## Build and test

The test command, which CI runs, is

    make ci

It runs the function part of the sign-off (lock, design, testbench,
coverage and mutants), synthesis and the layout at full size through
detailed routing, the ECO round and the metal fill, with the router run
to its end, the early sign-off on the placed DEF, the floorplan, chain,
scan shift and four-state reset checks, the layout part of the sign-off
on the final stage, the hold-buffer, utilization and shift drop checks,
and the proof that the final netlist equals the RTL. The layout part of
the sign-off runs in two parts, the routing checks and then the timing
checks on the extracted parasitics, and each part prints its failed and
open items again at its end. CI passed on commit `8ea9f8d`, on the
RTL of commit `ef0fed5`, in 2 h 14 min. On that RTL the route stage's
router needs 62 iterations and 52 minutes on eight threads, against 11
before (run record Routing, section 14). A local run of `.ci/run` on
eight threads from a clean checkout of commit `b55beea`, the commit of
the eleventh whole sign-off, passed in 2 h 28 min, and its netlist and
placed, routed, ECO and fill stages were identical to the signed-off
ones.

| Target              | Does                                                                                    |
|---------------------|-----------------------------------------------------------------------------------------|
| `make synth`        | synthesis at the slow corner into `build/synth`                                         |
| `make place`        | floorplan, grid, pins and placement into `build/pnr`                                    |
| `make clock route`  | clock tree and routing stages                                                           |
| `make eco`          | the ECO round on the routed stage                                                       |
| `make fill`         | metal fill of the ECO round's stage, the final stage                                    |
| `make final`        | GDS of the final stage, and the DEF and GDS that sign-off reads                         |
| `make signoff`      | the whole sign-off of the final stage, then the own checks                              |
| `make layout-check` | the layout part of the sign-off, as in CI                                               |
| `make own-checks`   | hold-buffer area, utilization over the L, shift and 1.25x drop                          |
| `make model`        | the two Murphi models (outside CI, needs `rumur`)                                       |
| `make picture`      | `runs/layout_place.png` from the placed DEF                                             |
| `make equiv`        | equivalence of the placed (or, with `EQUIV_STAGE=final`, the final) netlist and the RTL |
| `make handoff`      | hand-off views of the final stage into `build/handoff`                                  |

A stage is redone when the content of its inputs changes. The block needs
the installed `signoff` command (the project's sign-off), the IHP SG13G2 PDK
in `$PDK_ROOT`, the platform files in `$FLOW_HOME`, KLayout, Verilator and
the implementation tools listed in `tools/README.rst`.

## Hand-off views

`make handoff` writes the views for chip integration from the final stage
into `build/handoff/`, checks the abstract and the constraints, and fails
if a view is missing or empty or a check fails. The following table lists
the views.

| View        | File                                               | How it is made                                                                                                                                            |
|-------------|----------------------------------------------------|-----------------------------------------------------------------------------------------------------------------------------------------------------------|
| Layout      | `gundi_evs.gds`                                    | the final stage's GDS with the cell and SRAM layouts merged, its metal fill and the die outline on the placement boundary layer, as `make gds` writes it  |
| Abstract    | `gundi_evs.lef`                                    | `write_abstract_lef` on the final stage, then an OVERLAP outline of the L and every obstruction clipped to it (`flow/gundi_evs/handoff.tcl`)              |
| Netlist     | `gundi_evs.v`                                      | `write_verilog` of the final stage, filler cells left out (same session)                                                                                  |
| Parasitics  | `gundi_evs_slow.spef`, `_typ.spef`, `_fast.spef`   | one extraction with the platform's rules and the technology LEF's via resistances, slow and fast scaled as an estimate (same session)                     |
| Timing      | `gundi_evs_MODE_CORNER.lib`                        | `write_timing_model` for func, shift and capture at slow, typ and fast, one session each (`flow/gundi_evs/timing_view.tcl`). Slow and fast are estimates. |
| Constraints | `gundi_evs_func.sdc`, `_shift.sdc`, `_capture.sdc` | `write_sdc` after the mode's constraints are read on the final stage with the slow parasitics, one session each (`flow/gundi_evs/handoff_sdc.tcl`)        |

The abstract writer takes the die's bounding box for the block and
obstructs the notched quarter on every layer. The script therefore adds
the L, taken from the die outline in the database, as OVERLAP rectangles
and clips every obstruction to it. An obstruction that crosses an edge of
the notch is cut back to the L, and one wholly inside the notch is
dropped, so the top can place and route in the notch. On the final stage
named below, 157 of the writer's obstructions were clipped and 11 were
dropped, which leaves 2,078. The metal fill joins the writer's
obstructions into larger ones: on the unfilled stage of the sixth
routing run there were 18,948.

The platform's extraction rules are nominal, so the typical file is the
extraction itself. As a corner estimate, the slow and fast files carry 12%
more and 12% less capacitance, and differ from the typical file only in
their capacitance unit. The slow and fast timing views are built on these
files and are estimates as well.

Each timing view is written in a session that defines only its own
corner, because with a second corner in the session the fast view can
take the slow corner's delays. The session reads that corner's
parasitics and the mode's constraints without the `set_driving_cell`
lines, since the top drives the ports with its own cells. Arcs count
from the clock ports and include the block's clock tree. The shift views
relate every arc to `test_clk`, and the group clocks that the block
divides from it, with their offsets, stand only in the shift constraints.
The models leave out path exceptions that are given with `-through` or
`-to`, so a view can be tighter than the block's own sign-off.

The constraints files are flat. Clocks, case analysis, port budgets and
exceptions stand in them as plain commands, and they source no other
file. They keep the `set_driving_cell` lines of the block's own
constraints. The port budgets count from the clock arrival of one
register, which each file names with `-reference_pin`. Which register
that is depends on the parasitics, so the files are written at the slow
corner.

Two scripts check the views, and `make handoff` runs them. The following
table gives what they require and what they found on that route.

| Check                           | Requires                                                                                                                                                                                             | Result                                                                                                                                                                       |
|---------------------------------|------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------|------------------------------------------------------------------------------------------------------------------------------------------------------------------------------|
| `scripts/check_abstract.tcl`    | read back with the technology LEF alone, the die's size, OVERLAP equal to the DEF's die outline, no obstruction or pin shape outside the L, every port of the DEF as a pin, a power and a ground pin | PASS: 3498.24 x 2698.92 um, OVERLAP of 2 rectangles over 7,114,426 um2, 2,078 obstructions and no obstruction or pin shape outside the L, 1,942 signal pins with VDD and VSS |
| `scripts/check_handoff_sdc.tcl` | each mode's file read back in a fresh session on `gundi_evs.v` with no `source` line, error or warning (an object that the netlist lacks is a warning)                                               | PASS in func, shift and capture on 109,307 cells, seven clocks in each                                                                                                       |

Note that the views carry the status of the route they come from. The
extraction keeps its parasitics despite shorts and opens, so that a route
that is not clean still gives views.

The figures of this section come from the final stage of the seventh
routing run with its fill (row `fill_seventh` of `runs/runs.csv`, ECO
round of commit `b88d99d`), on which `make -j3 handoff` at commit
`81b99fc`, with four threads a session, took about 4 min. The session times below were measured on the one-hour
route of commit `5f0c262` with `make -j3 handoff`.

| Session                                | Wall time   | Peak memory | Output size                                    |
|----------------------------------------|-------------|-------------|------------------------------------------------|
| Abstract, netlist and three parasitics | 64 s        | 0.9 GB      | LEF 13.1 MB, netlist 14.5 MB, SPEF 303 MB each |
| Timing view, one mode and corner       | 83 to 106 s | 1.1 GB      | 4.9 to 5.5 MB each                             |
| Flat constraints, one mode             | 57 to 85 s  | 1.1 GB      | 0.83 MB each                                   |
| Abstract check                         | 9 s         | 0.1 GB      | -                                              |
| Constraints check, one mode            | about 2 s   | 0.2 GB      | -                                              |
| GDS copy                               | under 1 s   | -           | 193 MB                                         |

## Repository

| Folder         | Contents                                                                        |
|----------------|---------------------------------------------------------------------------------|
| `rtl/`         | Verilog RTL, one module per file, top `gundi_evs`                               |
| `tb/`          | self-checking testbench and its reference model                                 |
| `tests/`       | scan and reset simulations' benches and bad inputs                              |
| `model/`       | Murphi models of the protocol and the slice pipeline                            |
| `constraints/` | SDC by mode (func, shift, capture) and for the layout                           |
| `flow/`        | layout scripts by stage, scan swap and stitch                                   |
| `scripts/`     | the project's own checks, the layout picture and the throughput sweep and bound |
| `signoff/`     | sign-off configuration, locked limits and open items                            |
| `doc/`         | specification, interface and design review                                      |
| `runs/`        | run table, run records, sign-off excerpts, sweep reports and pictures           |
| `tools/`       | tool commands, synthesis script and tool versions                               |
