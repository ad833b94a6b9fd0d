=======================
Gundi-EVS Design Review
=======================

The architecture plan of Gundi-EVS was reviewed against the requirements
before any design work. Each fault below was shown by a concrete case worked
through the plan: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's
own hazards. The plan was fixed for every fault, and the Gundi-EVS
specification and interface describe the fixed design.


1. Findings
===========

The first reading gave faults R1 to R11 of the following table. Testbench
runs are named by their ``+test=`` argument.

===  ==============================================  ========  ==============================================  ==========================================
ID   Failing case                                    Severity  Fix                                             Covered by
===  ==============================================  ========  ==============================================  ==========================================
R1   An idle core has handles queued from two        high      A dispatch-outstanding bit per core, set at     ``+test=latency``, with an
     slices. The take condition still holds while              the dequeue and cleared when the event enters   assertion of one event per port register
     the first event is on its way, so a second                the port register, is part of the take
     dequeue overwrites the port register or the               condition
     holder entry and a flow stays held
R2   A parallel event shares a context index with    high      A parallel bit in the holder entry, whose       ``+test=groups``, mixing both types
     a held atomic flow. Its release pops the                  release clears the entry in the dispatch port   on one context index with a group that has
     atomic flow a second time, and a parallel                 without a slice operation, and per-group        no room
     event of a group without room has nowhere to              waiting lists in each slice, linked through
     wait                                                      EVB
R3   A group limited to two cores at depth 8         medium    Retries only for groups that the queue manager  ``+test=weight0``, which
     retries on every depth fall of the other                  reports as having room, waiting handles kept    must show at most 2.00 cycles per slice
     cores. Failed retries cut each slice to 3                 per group in arrival order, and adds of a       operation, with an assertion of arrival
     operations in 8 cycles, and new adds overtake             waiting group joining its list                  order within a group
     waiting flows
R4   A registered ``disp_ready`` keeps the event     high      ``disp_ready`` enters the next state of         ``+test=latency``, with an
     offered for one cycle after it was taken, and             ``disp_valid`` directly, leaving 4.5 ns         assertion that no event is taken twice
     a core holding ready high takes it twice                  after the 3.1 ns budget
R5   A widened mask opens core 5 to a waiting        medium    Every slice retries its waiting groups when a   ``+test=groups``, bounding the
     group, but no depth falls, so the group waits             configuration copy lands, the copy after a      time to the first dispatch on the new core
     while core 5 is empty                                     reset included
R6   A counter read during a scheduler reset         high      A synchronized status of the scheduler          ``+test=ahb``, reading
     waits on an acknowledge flop held in reset,               domain lets such reads complete at once with    during the reset and asserting the reset
     so ``ahb_hreadyout`` stays low and the fabric             0 and OKAY, and the toggle handshake keeps a    while a read waits
     stalls                                                    late acknowledge from answering a later read
R7   With ``test_clk`` stopped, two shift clocks     high      The divider is held with all shift clocks low   The scan shift simulation
     are high. When ``test_shift`` rises their                 while ``test_shift`` is 0, the tester stops     through shift, capture and
     muxes step from the stopped ``sched_clk`` to              the functional clocks low before changing it,   shift, with ``test_clk`` stopped in each
     a high shift clock, and two groups capture or             and each group's first edge is a fixed count    divider state, counting edges per group
     shift once more                                           of ``test_clk`` cycles after the rise
R8   Slices 2 and 3 do not fit the north-west        high      The north-west quarter holds slice 3 only,      The first floorplan's region table and the
     quarter. One 512x64 macro with halo fits a                slices 0 to 2 go to the south half in rows of   CI floorplan check
     row beside the notch, and six single rows                 three, and the outline turns to its tall form
     need 1,388 um of 1,325 um height                          if a region stays above about 65% density
R9   An SRAM rotated for the east edge has its       high      Every SRAM stands in R0 or MX                   The CI floorplan check of macro
     Metal4 supply stripes parallel to the Metal5                                                              orientation, and the sign-off grid and
     straps, so nothing connects it to the grid                                                                macro checks
R10  A registered ``ahb_hreadyout`` that cannot      medium    The address-phase inputs reach                  ``+test=ahb``, with IDLE
     see the address phase returns stale data or               ``ahb_hreadyout`` and the data-phase            transfers, back-to-back reads and a write
     puts a wait state on an IDLE transfer                     registers through one level of logic, leaving   followed by a read of the same register
                                                               5.3 ns after the 4.5 ns budget
R11  About 404 return-bus wires pass cores 0 to 7    medium    Slices of opposite start parity share one       The congestion map of the first global
     in a 150 um west strip, which has 312 Metal4              return bus, which halves the wires and makes    route, recorded in runs/
     tracks and whose Metal2 serves the pins of                the port multiplexers 2:1, and the strip width
     about 3,100 cells                                         is set from its track count
===  ==============================================  ========  ==============================================  ==========================================

A second reading of the fixed plan gave the four further cases of the
following table.

===  ==============================================  ========  ==============================================  ==========================================
ID   Failing case                                    Severity  Fix                                             Covered by
===  ==============================================  ========  ==============================================  ==========================================
R12  A heavy group keeps every eligible queue at     medium    A starvation guard. A group whose handles       ``+test=groups``, bounding the
     or above the limit of a lighter group, so the             waited through 16 depth falls makes its next    wait of the lighter group
     lighter group's handles wait for ever                     pick with the depth limit set aside
R13  After a scheduler reset a core releases the     high      A release acts only on an event that the core   ``+test=resets``, which
     event it held before the reset. The release               has taken. Other releases are accepted,         releases a pre-reset event while a new one
     frees the flow of the new event loaded into               discarded and counted on                        is offered
     its port register, and two cores then hold                RELEASE_DISCARD_COUNT
     one flow
R14  Leaving the shift mode cuts, drops or adds a    high      On the fall of ``test_shift`` the current       The scan shift simulation,
     shift edge in one group, because its mux                  round finishes, and the muxes switch only       lowering ``test_shift``
     switches while its shift clock is high                    once all four shift clocks are low. The tester  in each phase of a round
                                                               keeps ``scan_en`` high until then
R15  Full slices deadlock with cores that add        high      A separate interconnect add FIFO per slice,     ``+test=full``, filling every
     follow-on work before they release. Every                 32 entries per slice kept for interconnect      slice from the packet input port while
     core waits on the add port, and no release                adds, and the core rule of at most 32           every core adds 2 events before its
     comes to free an entry                                    interconnect adds undispatched at a time        release
===  ==============================================  ========  ==============================================  ==========================================

The throughput runs of the RTL later showed the case of the following
table, which the plan does not cover.

===  ==============================================  ========  ==============================================  ==========================================
ID   Failing case                                    Severity  Fix                                             Covered by
===  ==============================================  ========  ==============================================  ==========================================
R16  Under the sustained workload one slice is       medium    None in the RTL. Port buffer entries that       ``+test=workload``,
     busy with releases, dispatches and retries                pass each other, urgent adds for a FIFO that    ``+test=weight0`` and
     while its two-deep add FIFOs are full. Each               holds back its port and deeper add FIFOs        ``+test=sustained``, listed in
     port's head waits for that slice, the other               reach 2.01 to 2.25. Each slice still gets the   ``signoff/pending`` with the figure
     slices run out of adds, and the slowest                   same share of each in-order port, so the slice
     takes more than 2.00 cycles per operation                 with the most work per event paces all of
     (interface, section Throughput)                           them. A dispatch port with two event
                                                               registers cuts the core loop from 22 to 14
                                                               cycles, and the in-order add ports then pace
                                                               the slices (the run record Slice throughput)
===  ==============================================  ========  ==============================================  ==========================================


2. Cases checked without a fault
================================

Add, release and dispatch on one flow were traced in every order (add then
release, release then add, add, release and add, and a dispatch followed by
an add that reuses the freed entry) through the slot table, the two-deep
forwarding and the free list, and each gave the result of its start order.
The release came to the queue write in 7 cycles, or 8 with a wait for start
parity. The SRAM read path keeps about 1.4 ns with the SRAM clock 1 ns early,
and the same advance covers the SRAM input hold. Paths between shift groups
have at least 10 ns of setup. The functional IR limit of 2% at 1.25 times the
peak power is 1.6% at the peak power itself. The west edge needs about 672 um
of Metal3 track for its 1,600 pins.
These traces were made on the plan, whose forwarding was two deep. The RTL
moved the EVB accesses to t+4 and t+5 and the context write to t+8, so it
forwards three pending writes. The traces have not been repeated on the
RTL.


3. Changes after the review
===========================

The following changes were made after the review, in the RTL and in the
sizing. The same review of them, and of the five-slice floorplan in
particular, has not yet been made.

==========================================  ==================================================  ===========================
Change                                      Effect on the findings                              Where it is described
==========================================  ==================================================  ===========================
``NUM_SLICES`` is 5, set from the first     R8 was shown for four slices and holds for the      The run record Sizing of
synthesis, with 15 single-port SRAMs        first floorplan only. The five-slice floorplan      NUM_SLICES, and the
                                            must show its own region densities. R11 now has     specification, sections
                                            three return buses of 111 wires, 333 in all, more   7.3 and 13
                                            than the 312 tracks of a 150 um strip
EVB accessed at t+4 and t+5, context        The release still reaches its queue write in 7 or   The specification,
written at t+8, three pending context       8 cycles                                            sections 5.2 and 5.3
writes forwarded
Two free lists threaded through EVA         Back-to-back adds do not wait for the next free     The specification,
                                            index. With one list empty adds start at most       section 5.4
                                            every four cycles
A denied enqueue re-arms its group's        Adds to R3 and R5 the case in which the room that   The specification,
retry                                       the pick saw stays free with no depth falling       section 5.5
``rel_ready`` rises before the slices       Releases during the initialization are discarded    The interface, section 3.4
have initialized                            and counted, as in R13
==========================================  ==================================================  ===========================
