==================================
Own layout checks, first trial
==================================

1. Runs
=======

The checks for the targets that sign-off does not measure were run on the
database of the first routing run (run record First clock tree and
routing), whose detailed routing stopped at its time limit with 26,066
violations. Every figure below is therefore a trial figure. The drop
checks read the typical-corner parasitics that a trial sign-off run
extracted from the same layout, and the typical Liberty (1.2 V, 25 C) of
the cells and SRAMs. Each check ends with one figure line per target and
exits 1 on a miss or when an input, section or number is missing.

The following table lists the checks and their limits.

=====================  ==========================  ================================  ==============
Check                  Script                      Measures                          Limit
=====================  ==========================  ================================  ==============
Hold buffers           ``check_hold_area.tcl``     hold<N> cells over the standard   under 2%
                                                   cell area (no filler, no decap)
Shift IR drop          ``check_ir_drop.tcl``       static drop, all four groups      2% (24 mV)
                       (``IR_MODE=shift``)         shifting at 50% toggle            per rail
Functional IR drop     ``check_ir_drop.tcl``       static drop at 1.25 times the     2% (24 mV)
                       (``IR_MODE=func``)          workload's instance powers        per rail
Utilization            ``check_utilization.tcl``   cells and SRAMs over the L core   reported
=====================  ==========================  ================================  ==============

In shift mode every scan flop output and the scan inputs toggle 0.5 times
per 40 ns shift cycle, the group clock muxes pass two edges per cycle with
their select held at 1, and sched_clk and fabric_clk are held at 0. The
power engine at first propagated the divider outputs and the shift select
register as data, which priced the group trees at 2.5 times the shift
clock (1.2e8 transitions per second at a mux output, against 5e7), so
the mux inputs are set. The sources are the five TopMetal2 taps per rail
of the sign-off configuration, each a square of its strap's width (8 um).

2. Results
==========

The following table gives the figures on the trial database.

=====================  ============================================  ==========
Check                  Figure                                        Verdict
=====================  ============================================  ==========
Hold buffers           3,453 cells, 34,762 of 1,923,021 um2, 1.808%  pass
Shift IR drop          66.9 mW, VDD 5.42 mV (0.452%),                pass
                       VSS 5.33 mV (0.444%)
Functional IR drop     264.1 mW, VDD 17.83 mV (1.486%),              pass
                       VSS 18.76 mV (1.564%)
Utilization            66.8% routed, 64.3% placed, 62.0% start       reported
=====================  ============================================  ==========

The hold cells are 2,309 sg13g2_buf_1, 825 sg13g2_dlygate4sd3_1, 204
sg13g2_dlygate4sd2_1, 89 sg13g2_dlygate4sd1_1, 18 sg13g2_buf_2 and 8
sg13g2_buf_4. The routed utilization counts 112,205 cells (1,923,021 um2)
and 23 SRAMs (2,711,700 um2) over an L of 6,938,355 um2. The database keeps
the core only as its bounding box, so the L is taken from the die outline,
moved in by the core margins.

The functional check took the instance powers of a trial sign-off power
run (211.3 mW on the workload, 100% of 382,836 pins annotated) and scaled
each by 1.25. On the routed DEF itself that run stopped in its netlist
reader with::

    ERROR: Cannot add cell `\sram_clock_0_slice0_1' because a signal with
    the same name was already created

The SRAM clock spine buffers of the clock stage drive nets of their own
names. The run was therefore repeated on a scratch copy of the DEF with
those 65 nets renamed, which leaves every instance name as it is.

3. Bad inputs
=============

Each check was run once on a bad input, made by the generators in
``tests/own``. The following table gives the outcome.

=====================  ========================================  =========================================  ====
Check                  Bad input                                 Last lines                                 Exit
=====================  ========================================  =========================================  ====
Hold buffers           1,000 more hold-named sg13g2_dlygate4sd3  ``4453 cells 51092 um2 ... 2.634 %``       1
                       (``add_hold_cells.tcl``)                  ``HOLD AREA FAIL``
Shift IR drop          TopMetal2 straps without a tap removed,   ``VDD drop 29.17 mV 2.431 %``              1
                       TopMetal1 straps narrowed to 1 um         ``VSS drop 27.45 mV 2.287 %``
                       (``thin_grid.tcl``, ``TM1_WIDTH=1``)
Functional IR drop     the same grid, the workload table         ``VDD drop 89.00 mV 7.417 %``              1
                                                                 ``VSS drop 84.95 mV 7.079 %``
Functional IR drop     no power table and no activity file       ``needs IR_POWER ... or IR_ACTIVITY``      1
Functional IR drop     activity file that annotates no pin       ``0 of 382836 pins ... under 95%``         1
Utilization            placement report cut after one line       ``has no line 'utilization over the L'``   1
                       (``place_utilization_truncated.rpt``)
=====================  ========================================  =========================================  ====

Removing every fourth or every second TopMetal1 strap with its via stacks
cut rail segments between the SRAMs off the grid, and the grid solver
stopped on the unconnected segments, which the check also reports as a
failure.

4. Not checked
==============

- The constraints set no set_max_transition -clock_path, so clock-pin slew
  has no own check. Sign-off's clocks check holds it to 150 ps at the
  typical corner.
- The activity-file path of the functional check was run only on a small
  VCD, which it refused for coverage. No workload activity was read.
- Current density and the shift IR drop at the slow corner were not
  looked at.

5. Make rules of the drop checks
================================

Until commit ``8d303cf`` both drop checks were served by one pattern rule
(``check-ir-%``) whose targets were also declared phony. Make applies no
pattern rule to a phony target, so ``make check-ir-shift``, CI's call of it
and ``make own-checks`` printed "Nothing to be done" and ran no analysis,
and CI passed that step without a figure. Each mode now has its own rule.
On the one-hour route of commit ``4d13f6a`` the rules printed 0.53% (shift)
and 1.56% (1.25 times the workload), both passes (run record Sign-off,
section 4).
