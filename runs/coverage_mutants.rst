=============================================
Coverage and mutants without the weight-0 run
=============================================

The sign-off's coverage and mutant checks need every testbench run to pass
with no mutant on, and ``+test=weight0`` fails on its throughput bound (see
the run record Slice throughput). To know where the testbench stands, both
checks were run once on commit ``1491b5e`` in a scratch copy whose design
description lists the other eight runs. That copy is not committed, and
these figures are not a sign-off result.

::

    PASS  coverage     3 of 3 items passed, 207 s
    OPEN  mutants      1 of 2 items passed, 968 s
          fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent)

Coverage reaches the 90% bars for lines and branches. The control-logic
draw meets its bar; the draw over all modules catches 22 of 30 against 26.
The survivors, and what would catch them:

============================================================  ===============================================
Survivor                                                      Test that would catch it
============================================================  ===============================================
``evs_test_control``: ``|shift_clk`` stuck at 0 in shift_sel   a short shift entry and exit in the testbench,
``evs_clock_mux``: shift_clk[1] stuck at 0 at a group mux      with the block working across it
``evs_sram_2p256x16``: sram_off ignored on the read enable
``evs_slice``: starvation-guard age count (two mutants)        a longer starvation case that needs the 16th
``evs_slice``: a_aged without reset                            depth fall exactly
``evs_slice``: retry round-robin pointer bit                   several groups waiting in one slice at once
``evs_queue_manager``: one mask bit of room_any stuck          an aged group whose mask excludes that core
``evs_ingress``: entry_1 data without reset                    none from the ports: the entry is qualified by
                                                               its valid flag
``evs_slice``: init_count bit 7 inverted                       none from the ports: initialization still
                                                               writes every entry
============================================================  ===============================================

4. Runs for the survivors
=========================

Two runs were added to the testbench for the survivors above:
``+test=retry`` (fifteen groups waiting at weight 0 in each slice, the
starvation guard's sixteenth depth fall, and the round-robin order of
the retries) and ``+test=shift`` (two shift entries and exits on an idle
block with test_shift high for four and six test_clk edges, then every
register, counter and port checked and traffic run on every slice). The
shift runs hold scan_en low, because with it high every register takes
scan_in and the state that the run checks afterwards would be gone. The
checks were run again in a scratch copy whose design description leaves
out run test=weight0, on the RTL of commit ``db9dbb3`` (the picker of
commit ``7ab1c56`` gives the same bench results). These are not sign-off
results.

======================  =============  =============
Check                   Before         After
======================  =============  =============
Mutants, all modules    22 of 30       26 of 30
Mutants, control logic  18 of 20       19 of 20
Lines                   99.80%         99.80%
Branches                99.43%         99.72%
======================  =============  =============

Both mutant bars are met on the default draw. With the draw of seed 2,
run once as a review, 23 of 30 and 15 of 20 were caught, both under the
bars. The survivors of the default draw and why no test catches them:

==========================================================  =================================================
Survivor                                                    Reason
==========================================================  =================================================
``evs_ingress``: entry_1 data without reset                 the entry is read only while its valid flag is set
``evs_slice``: init_count bit 7 inverted                    initialization still writes every entry, with
                                                            correct links, and ends on the same edge
``evs_slice``: a_aged without reset                         reloaded in the first slot after reset and read
                                                            only with retry flags that are reset
``evs_sram_2p256x16``: sram_off ignored on the read enable  the enable is low on an idle block, and the
                                                            specification gives no outcome for a shift
                                                            entered with traffic in flight
``evs_slice``: one retry_above bit inverted                 changes only where the first retry round after a
                                                            reset starts, which the specification leaves open
==========================================================  =================================================

The testbench also found that with five slices the tag hash reaches only
384 of the 512 contexts of slice 0; its tag helper for a given slice can
then return a tag of another slice. The new runs pick tags by slice with
a helper of their own. This is listed as open in the README.

5. Draw of the starvation guard change
======================================

The RTL change of commit ``ef0fed5`` gives a new draw of mutants. Both
checks were run in a scratch copy of commit ``3cad62a`` whose design
description leaves out the runs test=weight0 and test=sustained, which
fail their throughput bounds. Coverage reached 99.80% of lines and 99.70%
of branches. The draw over all modules caught 23 of 30 against 26, and
the control draw 19 of 20 (with one proved equivalent).

Commit ``d95e059`` adds two checks. The groups run checks rule G7 in every
slice: with every core holding an event, a burst of 160 parallel events
of one slice is picked back to back, the cores then drain, and one of the
16 start cores must reproduce every pick by least depth and rotating tie.
The same_flow run checks that a slice takes the adds of its two FIFOs in
turn, within 5 transfers while both ports offer. The same scratch run
then gave the following figures. These are not sign-off results.

======================  =============  =============
Check                   ``3cad62a``    ``d95e059``
======================  =============  =============
Mutants, all modules    23 of 30       25 of 30
Mutants, control logic  19 of 20       20 of 20
======================  =============  =============

The draw over all modules stays under its bar. Its five survivors were
traced in the RTL, and none was found to change the ports. The retry_above
mutant was also applied by hand to a scratch copy of the RTL, and the
count of the init_count mutant was enumerated:

==========================================================  =================================================
Survivor                                                    Reason
==========================================================  =================================================
``evs_ingress``: entry_1 of port 0 without reset            a data register, read only through the head while
                                                            its valid bit is set, and written before that bit
``evs_sram_2p256x16``: sram_off ignored on the read enable  matters only in the shift mode, where the block
                                                            is idle in the testbench and a read changes no
                                                            stored word
``evs_slice``: retry_above bit 11 inverted in slice 3       the register holds through its own output, so the
                                                            bit toggles each cycle while held and is read an
                                                            even number of cycles after it loads
``evs_slice``: commit_wait stuck at 1 in wait_armed         the group of a denied enqueue is already armed
                                                            in that cycle, so the extra set changes nothing
``evs_slice``: init_count bit 7 inverted                    the count still visits each of the 512 addresses
                                                            once and ends on the same edge
==========================================================  =================================================

The mutant check counts these as survivors, since it proves none of them
equivalent, so the draw over all modules misses its bar in the scratch
run as well as in sign-off.

6. Testbench that keeps rule C4
===============================

Commit ``da995ab`` changes the workload generator and the interconnect
count of the testbench (run record Slice throughput, section 8). The
scratch measurement of section 5 was repeated on a copy of commit
``462f4b2`` whose design description leaves out the runs test=weight0 and
test=sustained. The figures did not change.

======================  =============  =============
Check                   ``d95e059``    ``462f4b2``
======================  =============  =============
Lines                   99.80%         99.80% (979 of 981)
Branches                99.70%         99.70% (335 of 336)
Mutants, all modules    25 of 30       25 of 30
Mutants, control logic  20 of 20       20 of 20
======================  =============  =============

The two lines not reached are in ``rtl/evs_ingress.v``, and the five
survivors are those of section 5.
