# Gundi-EVS

Gundi-EVS is the atomic-flow event scheduler of a gateway network processor,
built in IHP SG13G2 for 128 MHz. It takes events on two add-work ports,
keeps them in per-flow pending lists in five scheduling slices, and hands
each flow's events one at a time to the least-loaded eligible core of
sixteen, so that no two cores ever work on one atomic flow at once. An
AHB-Lite slave on the fabric clock sets core masks and group weights and
reads the counters. The block is one flat level of about 109,000 routed
cells and 23 SRAMs on an L-shaped outline of 3497.28 x 2698.92 um.

![Routed layout](runs/layout_route.png)

The picture is the one-hour route of the third routing run, from the RTL,
scripts and constraints of commit `4d13f6a` (run record Routing, section
7): the dispatch ports in the west strip, the queue SRAM column beside
them, four slices in two pairs of SRAM rows in the south half with the
fenced add FIFOs of slices 0 to 3 in their channels under the middle open
width, and the fifth slice and the ingress in the north-west quarter. It
was drawn by `scripts/layout_picture.py` from that route's DEF.

## Status

The design is **not signed off**. It is routed at full size with scan
stitched, and has been through the whole sign-off twice. The second run
(commit `4d13f6a`, the route that CI makes in its hour) passed 16 checks,
clocks and the constraint checks among them, and wrote
`runs/signoff.csv`; the misses below stand in `signoff/pending`. The RTL
is frozen at commit `7ab1c56`. Each figure names the run and the commit it
comes from.

| Target (requirements)                          | Measured                                                   | Run |
|------------------------------------------------|------------------------------------------------------------|-----|
| About 105,000 cells, `NUM_SLICES` 2 to 5        | 75,937 synthesized at 5 slices, 105,506 routed             | third routing run, 4d13f6a |
| Utilization 62% over the L                      | 62.0% at the start, 64.4% placed, 66.2% routed             | `check_utilization.tcl`, 4d13f6a |
| Placed WNS within 5% of the period (-0.39 ns)   | -0.42 ns at placement with ideal clocks; 0.00 ns after the clock tree; -0.18 ns after repair on global routes | CI sequence, 12185bf (same flow as 4d13f6a) |
| 128 MHz at the slow corner, routed              | setup -1.46 ns (533 endpoints), recovery -0.68 ns (open); 214.24 mW on the workload | whole sign-off, 4d13f6a one-hour route |
| Hold closed in shift and functional modes       | -0.02 ns at the one open net's register, -0.03 ns output hold on `ahb_hrdata` in shift at the fast corner (open) | whole sign-off, 4d13f6a one-hour route |
| Hold buffers under 2% of cell area              | 1.15%, 1,729 cells                                         | `check_hold_area.tcl`, 4d13f6a one-hour route |
| Static drop at the workload (1.6%)              | VDD 13.8 mV (1.15%), VSS 13.5 mV (1.12%)                   | whole sign-off, 4d13f6a one-hour route |
| Functional drop at 1.25x the workload (2%)      | VDD 18.75 mV (1.56%), VSS 18.69 mV (1.56%)                 | `make check-ir-func`, 4d13f6a one-hour route |
| Shift drop, four groups at 50% toggle (2%)      | VDD 6.40 mV (0.53%), VSS 6.07 mV (0.51%)                   | `make check-ir-shift`, 4d13f6a one-hour route |
| Clock arrival at port registers within 0.5 ns   | passes in every mode and corner                            | whole sign-off, 4d13f6a one-hour route |
| Detailed routing with no violation              | 6,786 left after one hour, about 1,950 after 2 h 55 min (open) | third routing run, 4d13f6a |
| Antenna, DRC, LVS                               | 638 nets over the antenna ratio; LVS fails on the router's shorts and one open net; DRC fails on the route's spacing faults (Metal2 to Metal5) | whole sign-off, 4d13f6a one-hour route |
| Release to queue write at most 8 cycles         | 8                                                          | whole sign-off, 4d13f6a |
| One slice operation every 2 cycles              | 2.32 cycles (open, five attempts, best 2.13)               | whole sign-off, 4d13f6a |
| Bench on the gate netlists                      | every run passes on the synthesized and the routed netlist but test=weight0 | whole sign-off, 4d13f6a one-hour route |
| 16 chains within 5 flops, groups 23 to 27%      | 16,936 flops in 16 chains, 25.0% a group                   | CI sequence, 12185bf |
| Routed netlist equal to the RTL                 | proved by the sign-off's equiv and rtl checks              | whole sign-off, 4d13f6a one-hour route |
| Coverage 90% of lines and branches              | 99.8% and 99.7% without run test=weight0 (open in sign-off) | run record Coverage and mutants, db9dbb3 |
| Mutants 26 of 30 and 14 of 20                   | 26 of 30 and 19 of 20 without run test=weight0 (open in sign-off) | run record Coverage and mutants, db9dbb3 |
| Whole sign-off                                  | SIGNOFF FAIL: 16 checks pass; clocks and record failed only on stale pending rows, since removed; 12 open | run record Sign-off, section 4 |

Open items stand in `signoff/pending` with their figures. The main ones:

- The slice throughput is 2.32 cycles per operation against 2.00. Both
  add ports are served in order, so the slice whose FIFO is full holds
  them back and the others idle in 9 to 14% of their slots. Five measured
  changes missed the bound (best 2.13 on the bench seed); the last, an
  enqueue grant that removes the denials of one start parity together
  with a dispatch port that loads ahead, gave 2.27 to 2.31 (run record
  Slice throughput). The weight-0 run fails on the same bound, in RTL and
  gate-level simulation, which keeps coverage and the mutants open in
  sign-off.
- Routing does not close. With the FIFO fences and the clock flow of
  commit `c37f07f` the router left 6,786 violations after an hour, against
  11,540 after 51 minutes before, and about 1,950 after 2 h 55 min, where
  that route was stopped because it fell by only 300 an iteration. Two
  thirds of the hour's violations lie in the middle open width between
  slice 3's SRAMs and the channel below, where the port buses to the add
  FIFOs of slices 0 to 3 cross the notch's latitude above the fence of
  slices 2 and 3 (run record Routing, section 7). Antenna, LVS, DRC,
  parasitics, most setup misses and the slew and capacitance misses follow
  from the unfinished route, and no ECO round has been run on it.
- With five slices the tag hash reaches only 384 of the 512 contexts of
  slice 0, which the testbench found; the specification does not state it.
- The locked limits set the cell ceiling at twice the planned size
  (`limits_cells` in `signoff/pending`).

## RTL freeze

The RTL is frozen at commit `7ab1c56`, the split core pick, which the
first clock tree's setup misses called for. The routed design of the
second run is built from it. A later RTL change needs a reason from a
report, a review or a failing test. Coverage reaches the 90% bars for
lines and branches only in a scratch run without run test=weight0
(99.8% and 99.7%, run record Coverage and mutants); with that run in,
sign-off leaves coverage open, because the run fails its throughput
bound.

From the frozen netlist (1,364,674 um2 of cells, 245,975 um2 more for
the scan flops and 2,711,700 um2 of SRAMs), 62% utilization over the L
gives a core L of 6,979,206 um2 and a die of 3497.28 x 2698.92 um with
its north-east quarter (1738.56 x 1338.12 um) notched out, 7.11 mm2
(synthesis and floorplan of the second routing run).

## Build and test

The test command, which CI runs, is

    make ci

It runs the function part of the sign-off (lock, design, testbench,
coverage and mutants), synthesis and the layout at full size through
detailed routing, with the router given an hour, the early sign-off on
the placed DEF, the floorplan, chain, scan shift and four-state reset
checks, the layout part of the sign-off on the routed final stage, the
hold-buffer, utilization and shift drop checks, and the proof that the
final netlist equals the RTL. The layout part of the sign-off runs in
two parts, the routing checks and then the timing checks on the
extracted parasitics, and each part prints its failed and open items
again at its end. CI runs of commits `af1943d` and `4d13f6a` failed the
constraint checks on their one-hour routes with the items cut from the
kept log. A local run of the CI sequence showed the cause: the router had
left one net with a wire that no longer reached its driver, extraction
wrote that net with no connections, and the timer could not read the
parasitics, which stopped every timing check. The route stage now removes
such wires, so that the net counts as open, and the layout is timed
(run record Routing, section 8).

| Target              | Does                                                    |
|---------------------|---------------------------------------------------------|
| `make synth`        | synthesis at the slow corner into `build/synth`         |
| `make place`        | floorplan, grid, pins and placement into `build/pnr`    |
| `make clock route`  | clock tree and routing stages                           |
| `make final`        | GDS of the final stage, and the DEF and GDS that sign-off reads |
| `make signoff`      | the whole sign-off of the final stage, then the own checks |
| `make layout-check` | the layout part of the sign-off, as in CI               |
| `make own-checks`   | hold-buffer area, utilization over the L, shift and 1.25x drop |
| `make model`        | the two Murphi models (outside CI, needs `rumur`)       |
| `make picture`      | `runs/layout_place.png` from the placed DEF             |
| `make equiv`        | equivalence of the placed (or, with `EQUIV_STAGE=final`, the final) netlist and the RTL |
| `make handoff`      | hand-off views of the final stage into `build/handoff`  |

A stage is redone when the content of its inputs changes. The block needs
the installed `signoff` command (the project's sign-off), the IHP SG13G2 PDK
in `$PDK_ROOT`, the platform files in `$FLOW_HOME`, KLayout, Verilator and
the implementation tools listed in `tools/README.rst`.

## Hand-off views

`make handoff` writes the views for chip integration from the final stage
into `build/handoff/`, checks the abstract and the constraints, and fails
if a view is missing or empty or a check fails. The following table lists
the views.

| View        | File                                              | How it is made |
|-------------|---------------------------------------------------|----------------|
| Layout      | `gundi_evs.gds`                                   | the final stage's GDS with the cell and SRAM layouts merged, as `make gds` writes it |
| Abstract    | `gundi_evs.lef`                                   | `write_abstract_lef` on the final stage, then an OVERLAP outline of the L and every obstruction clipped to it (`flow/gundi_evs/handoff.tcl`) |
| Netlist     | `gundi_evs.v`                                     | `write_verilog` of the final stage, filler cells left out (same session) |
| Parasitics  | `gundi_evs_slow.spef`, `_typ.spef`, `_fast.spef`  | one extraction with the platform's rules and the technology LEF's via resistances, slow and fast scaled as an estimate (same session) |
| Timing      | `gundi_evs_MODE_CORNER.lib`                       | `write_timing_model` for func, shift and capture at slow, typ and fast, one session each (`flow/gundi_evs/timing_view.tcl`). Slow and fast are estimates. |
| Constraints | `gundi_evs_func.sdc`, `_shift.sdc`, `_capture.sdc` | `write_sdc` after the mode's constraints are read on the final stage with the slow parasitics, one session each (`flow/gundi_evs/handoff_sdc.tcl`) |

The abstract writer takes the die's bounding box for the block and
obstructs the notched quarter on every layer. The script therefore adds
the L, taken from the die outline in the database, as OVERLAP rectangles
and clips every obstruction to it. An obstruction that crosses an edge of
the notch is cut back to the L, and one wholly inside the notch is
dropped, so the top can place and route in the notch. On the route
named below, 321 of the writer's 12,681 obstructions were clipped and 12
were dropped.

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

| Check                          | Requires                                                          | Result |
|--------------------------------|-------------------------------------------------------------------|--------|
| `scripts/check_abstract.tcl`   | read back with the technology LEF alone, the die's size, OVERLAP equal to the DEF's die outline, no obstruction or pin shape outside the L, every port of the DEF as a pin, a power and a ground pin | PASS: 3497.28 x 2698.92 um, OVERLAP of 2 rectangles over 7,112,477 um2, 12,669 obstructions and no obstruction or pin shape outside the L, 1,942 signal pins with VDD and VSS |
| `scripts/check_handoff_sdc.tcl` | each mode's file read back in a fresh session on `gundi_evs.v` with no `source` line, error or warning (an object that the netlist lacks is a warning) | PASS in func, shift and capture on 105,529 cells, seven clocks in each |

Note that the views carry the status of the route they come from. The
extraction keeps its parasitics despite shorts and opens, so that a route
that is not clean still gives views.

The figures of this section come from the one-hour route of the CI
sequence at commit `5f0c262` (row `ci_sequence_5f0c262` of
`runs/runs.csv`), on which `make -j3 handoff` with one thread a session
took 7 min 9 s. The following table gives each session.

| Session                                  | Wall time   | Peak memory | Output size |
|------------------------------------------|-------------|-------------|-------------|
| Abstract, netlist and three parasitics   | 64 s        | 0.9 GB      | LEF 13.1 MB, netlist 14.5 MB, SPEF 303 MB each |
| Timing view, one mode and corner         | 83 to 106 s | 1.1 GB      | 4.9 to 5.5 MB each |
| Flat constraints, one mode               | 57 to 85 s  | 1.1 GB      | 0.83 MB each |
| Abstract check                           | 9 s         | 0.1 GB      | -           |
| Constraints check, one mode              | about 2 s   | 0.2 GB      | -           |
| GDS copy                                 | under 1 s   | -           | 193 MB      |

## Repository

| Folder          | Contents                                                  |
|-----------------|-----------------------------------------------------------|
| `rtl/`          | Verilog RTL, one module per file, top `gundi_evs`         |
| `tb/`           | self-checking testbench and its reference model           |
| `tests/`        | scan and reset simulations' benches and bad inputs        |
| `model/`        | Murphi models of the protocol and the slice pipeline      |
| `constraints/`  | SDC by mode (func, shift, capture) and for the layout     |
| `flow/`         | layout scripts by stage, scan swap and stitch             |
| `scripts/`      | the project's own checks and the layout picture           |
| `signoff/`      | sign-off configuration, locked limits and open items      |
| `doc/`          | specification, interface and design review                |
| `runs/`         | run table, run records, sign-off excerpts and pictures    |
| `tools/`        | tool commands, synthesis script and tool versions         |
