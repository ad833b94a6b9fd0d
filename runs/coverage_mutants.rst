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
