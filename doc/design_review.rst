Design review
=============

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. A second pass on the plan and the requirements added the R2 rows,
the first integrated runs added the R3 rows, and the review of the first
full sign-off pass added the R4 rows. The review of the late-change plan
added the R5 rows, and the review of release 1.0 the R6 rows. The power
plan of release 1.2 added the R7 rows, the plan of the compact outline
of release 2.0 the R8 rows, the plan of the 140 MHz speed grade of
release 3.0 the R9 rows, and the plan of release 3.1, a change of function
on metal alone, the R10 rows.
Each row gives the failing case, its severity, the fix now in the
specification (or the reason for none) and the test or run that covers it.
A bench run is named by its plusarg (``test=core_reset``); the bench is
described in the verification plan.

.. list-table::
   :header-rows: 1
   :widths: 6 40 6 28 20

   * - ID
     - failing case
     - sev.
     - fix
     - covered by
   * - DR-1
     - The coarse running sums subtract terms for samples that were never
       added after a core reset, so R goes far negative and the stream never
       fires again.
     - high
     - Subtract terms are zero until 32 (R) and 64 (P) samples of the stream
       have been written since the reset (Coarse detection in the plan).
     - test=core_reset (reset inside a burst, then a clean burst acquired);
       the front unit test; all nine bench runs in the four-state simulator
       from X RAMs
   * - DR-2
     - The host link learned of a core reset only through a data
       synchronizer, so host_rx_tready stayed high for up to three host
       edges into a reset core, and a short reset pulse could be missed.
     - high
     - A core-reset status asserted asynchronously in the host domain and
       released through a synchronizer gates the host side; host_rx_tready
       rises only after the end of the slot-map sweep is synchronized.
     - test=reset_race; control unit test
   * - DR-3
     - A core reset cut packets, and the remaining rx words were parsed as
       headers; a cut tx report was joined to the next one.
     - high
     - Framing is kept on host_clk and reset only by host_rst_n; the rest of
       a cut rx packet is discarded up to tlast; a cut report is closed by
       the abort word.
     - test=core_reset
   * - DR-4
     - A full output queue stopped the whole FFT engine, so acquisitions
       missed their bound and late data jobs read overwritten history.
     - medium
     - Data jobs are admitted only with room for the whole symbol;
       acquisition jobs never write the queue; late data jobs are dropped
       and reported by an error word.
     - test=stall
   * - DR-5
     - A reference table written in place could be half new after a cut
       packet, or change during a timing round.
     - medium
     - Tables are written only while searching is disabled and the block is
       drained, each with a valid bit set by a whole packet. Shadow copies
       were not taken: they cost about 1,700 scan flops for tables that the
       standard fixes.
     - test=tables, test=host_reset
   * - DR-6
     - A burst starting between two samples scores alike on two timing
       hypotheses, so a strict peak-to-others test drops it.
     - high
     - "Others" leaves out the peak and its two neighbours, in both stages.
     - test=fractional; search unit test
   * - DR-7
     - "Uncontended" counted a symbol that found a job still running, so the
       latency figure read 450 to 600 cycles.
     - high
     - A symbol is uncontended when at its last sample no job is running or
       queued, the equalizer is finished and the output queue is empty;
       contended symbols have their own figure.
     - test=workload (latency_cycles and contended_latency_cycles)
   * - DR-8
     - A coherent integer-offset sum over 50 bins failed for a window one or
       two samples early.
     - medium
     - Segments of 8 bins combined by magnitude; the back-off is a stated
       configuration value (default 2).
     - test=fractional (back-off 0 to 3); search unit test
   * - DR-9
     - The empty-queue bypass could overtake a word still being read from
       the queue RAM.
     - medium
     - Bypass only when one occupancy count (RAM entries, reads in flight,
       skid) is zero.
     - test=backpressure; datapath unit test
   * - DR-10
     - The cell budget was under-counted; LANES = 8 lands near 36,000 placed
       cells.
     - high
     - LANES is set after the first synthesis, with the search also
       synthesized alone.
     - first synthesis record in runs/
   * - DR-11
     - The early RAM clock was sized from address hold, leaving many hold
       buffers on DIN and BM.
     - high
     - Every RAM input comes straight from a register; RAM clock pins are
       tapped near the root, early by at least 0.85 ns at slow.
     - clock-tree record: RAMs clocked 0.96 to 1.43 ns (slow) ahead;
       hold-buffer check 2.2%; sign-off slack at every corner
   * - DR-12
     - A core sized for 0.5 mm2 of cells started at 56 to 60% utilization.
     - medium
     - The outline is computed from the first synthesis at 53%.
     - floorplan check in CI
   * - DR-13
     - The output queue placed R90 turns its Metal4 supply bars parallel to
       the Metal5 straps, leaving them unconnected.
     - medium
     - Every macro R0 or MX; the queue sits on the south edge near the east
       corner, pins north.
     - flow through global placement in CI (unconnected supply fails)
   * - DR-14
     - One broadcast sample per cycle cannot reach 320 search cycles at
       eight lanes.
     - medium
     - The search time is rounds x (63 + LANES + pipeline) plus the
       frequency pass, recorded by the bench; the acquisition bound holds.
     - test=workload (search_cycles)
   * - R2-1
     - After a core reset the add term x[n] * conj(x[n-32]) multiplied new
       samples by stale RAM contents for n < 32, and those products stayed
       in P for good because the subtract term was held at zero until 64.
     - high
     - The add term is also zero until 32 samples have been written.
     - test=core_reset; front unit test
   * - R2-2
     - A host reset alone cleared FIFO flops asynchronously while the
       running core sampled them.
     - high
     - host_rst_n is synchronized into the core domain, blocks transfers,
       and the core side is cleared synchronously; pointers reopen when both
       sides are clear.
     - test=host_reset; control unit test
   * - R2-3
     - A core reset withdrew host_tx_tvalid from a waiting host, which
       AXI4-Stream forbids.
     - high
     - The tx output register is reset only by host_rst_n and holds its
       word until taken; the abort word follows.
     - test=core_reset
   * - R2-4
     - The pilot map could be rewritten while acquired bursts were still
       being equalized with it.
     - medium
     - Table packets are accepted only when searching is disabled and the
       block is drained; the status report shows the drained state.
     - test=tables
   * - R2-5
     - With the queue full, dropped symbols had no free queue word for their
       error marker.
     - medium
     - A drop record per stream outside the queue; one error word from it
       before the stream's next symbol once space is free.
     - test=stall
   * - R3-1
     - The plain Schmidl-Cox ratio ``|P| / R``, with R over the newer half,
       passed on the tail of a strong burst when strong samples sat 32
       back: after a core reset inside a burst the stream fired 27 samples
       early, and a second run put the search window 32 samples early,
       where a half-symbol alias was acquired.
     - high
     - P is compared with max(R, Q), Q being the older half's energy, with
       its own warm-up rules.
     - test=core_reset; front unit test (weak bursts 10 to 13 samples
       after strong ones)
   * - R3-2
     - A data job queued at its symbol's last sample waited one more
       sample period (184 cycles) for each sample that T was acquired late,
       so the uncontended latency read 637 cycles.
     - high
     - The job is queued when its window's last sample is written, B
       samples before the symbol ends.
     - test=workload (latency_cycles 269)
   * - R3-3
     - The plan's unit estimates were about half of what each unit
       synthesized to, so 31,000 placed cells cannot be reached at any
       LANES.
     - medium
     - LANES = 4 and area work per unit. The planned size is corrected to
       the trial figures (about 60,500 synthesized and 74,300 placed
       cells), and the outline follows the synthesized area.
     - first synthesis record; placement record
   * - R4-1
     - The plan puts a register after the selects, but the lanes fed the
       selected products straight into the accumulators.
     - medium
     - The four selected products, their signs and valid are registered in
       every lane, and the search pipeline is one cycle longer.
     - search unit bench; test=workload (search and acquisition figures)
   * - R4-2
     - The kit's extra DRC rules and its density rules had never run on
       the block, and IHP allows no waiver.
     - high
     - Floating fill in the top cell of the GDS. Both rule sets ran on the
       closing layout, and the strict antenna deck too. TopMetal2 density
       is the chip's and stays open.
     - make decks (run decks-r1), make antenna-strict (antenna-r1), decks
       record
   * - R4-3
     - The IR-drop source points were typed by hand and would go stale
       when the straps moved.
     - low
     - A script generates them from the power grid database, and CI fails
       when the committed file differs.
     - make check-power-sources, in CI
   * - R4-4
     - The shift constraints said the host chain's link was the only path
       between the domains in shift, while the functional crossings are
       timed there too and carry about 2,000 hold buffers.
     - low
     - The comment and the integration notes say what is timed in shift.
       An exception to remove the buffers is left for a later release.
     - shift hold record
   * - R4-5
     - CI took about 25 minutes against the 20 that the requirements aim at.
     - low
     - Independent parts of CI run side by side at a pinned thread count.
     - CI time record (1,260 s to 676 s)
   * - R5-1
     - The Activ fill followed the routing, because it kept out of every
       top-cell instance, via cells included. A rerouted via in a RAM halo
       or the core margin would change the Activ mask while the frozen
       check, which reads the DEF and sees no fill, passes.
     - high
     - Activ keeps out of cell and RAM outlines only. The metal-only change
       keeps the released Activ fill, and a script compares every GDS layer
       below Metal1, fill included, between the released and the changed
       GDS.
     - layer comparison on the 0x12 trial; its bad case (one Activ fill
       piece moved), in CI
   * - R5-2
     - A metal-only change starts from the released layout rebuilt from
       its commit, but the layout repeats byte for byte only at the same
       thread count and tools. A start rebuilt otherwise places differently,
       and the frozen check would compare with that new start and pass.
     - high
     - The release record keeps the thread count, the tool and kit versions
       and the sha256 of ``final.def`` and ``final.gds``. The change stage
       stops before any edit if the rebuilt start differs.
     - digest check of the change stage. Rebuilds of release 1.0 at 4, 6
       and 8 threads, and of release 1.1 at 4 and 8, all gave the recorded
       digests, so a start at another thread count went on; the stop was
       shown on a changed start and a bad record (make eco-start-bad)
   * - R5-3
     - A spare scan flop with its clock tied stops the stitch, and one added
       after stitching is counted outside the chains and, once used, needs
       a clock-tree leaf.
     - high
     - The spare flops are created after global placement and before the
       stitch, on their domain's clock, reset and scan enable, stitched like
       any flop, D tied, left free for the tree builder.
     - floorplan check (80 spare flops, chain lengths within one flop),
       scan shift through all six chains
   * - R5-4
     - An incremental reroute of the routed database also moves neighbours
       and clock trunks, and the flow's only repairs (hold buffers, antenna
       diodes) add cells, which a metal-only change forbids. Nothing bounded
       the number of rerouted nets.
     - medium
     - Every other net is held as special wiring in a scratch session, only
       the listed nets are routed and spliced into the released DEF, and
       antenna faults are mended by a layer jump or a spare diode. Goals
       bound ``nets_rerouted`` and ``cells_added``.
     - sign-off of the 0x12 trial (frozen, goals, slack, antenna, strict
       antenna deck)
   * - R5-5
     - If only the eight driving revision ties were fixed, the idle ones
       would land anywhere and a bit change would become a long route.
     - low
     - All sixteen ties stand in pairs side by side in one row beside the
       status register bits, fixed by name after global placement.
     - floorplan check (positions of the pairs); the 0x12 trial's rerouted
       length
   * - R5-6
     - The sign-off's placed-cell and area figures and the project's
       hold-share and utilization scripts counted spares with the function,
       and a spare buffer put on a hold path would never count as a hold
       buffer.
     - low
     - Spares are named ``spare_*``. The project's checks print them apart
       and leave them out of the function's area and hold share, except a
       spare buffer in use, which counts as a hold buffer. The README says
       which figures include spares.
     - own checks (spare line); README figures
   * - R6-1
     - The block had no metal-programmable revision and no spare cells, so
       a late change needed new base-layer masks.
     - high
     - A revision field from tie cells in word 1 of the status report
       (0x11), 80 spare groups, and a scripted metal-only change stage.
     - test=workload and the control unit bench (revision in every status
       report); the 0x12 trial
   * - R6-2
     - Mutants 102 (stream 11's first lost symbol) and 108 (pilot check walk
       during the write) survived with a reason but no better test.
     - medium
     - Better tests, with the design and the draw unchanged: a run with
       the output queue exactly full while streams drop (mutant 102 is
       stream 4's first lost symbol, not stream 11's), and a pilot map with
       a sign at DC ahead of a correct map, an order the interface
       specification allows (108).
     - test=queue_full and test=tables (mutants 18 of 20 in control logic)
   * - R6-3
     - The abstract was taken to carry no antenna figures on its pins, so
       the chip's router could not check nets that cross the block's edge.
     - medium
     - The router writes ``ANTENNAGATEAREA`` on every input and
       ``ANTENNADIFFAREA`` on every output from the routed wires; nothing
       checked them. The LEF view check now recomputes both from the
       netlist and the kit's LEFs, and the integration notes say how the
       chip uses them.
     - make view-lef and its bad case (one gate area doubled, one
       diffusion area missing), in CI
   * - R6-4
     - The integration notes offered to remove the shift-only hold buffers
       by an exception, while those crossings are also what a scan capture
       across the domains needs.
     - medium
     - The notes give which capture paths each mode's timing covers:
       capture across the domains is timed only by shift, so it is safe
       with both clock ports pulsed together within 1 ns, and an exception
       waits on the chip's test plan.
     - integration notes, Scan (capture)
   * - R7-1
     - Ranking banks by their enable's duty misses the largest idle bank:
       the 16-entry search queue ring (1,488 flops) loads every cycle with
       no enable while its entries are empty in most cycles, and the
       broadcast and shift-add registers are left out the same way, while
       the lanes, phase accumulators and RAM selects are gated already.
     - high
     - Banks are ranked by the share of cycles in which their new value is
       needed (measured from an RTL run of the workload); the ring's
       payload is gated per entry by need, the broadcast and shift-add
       registers by the sample's arrival; the RAMs' read enables and the
       clock tree are worked as well.
     - make power-table: the table per unit and bank of release 1.1 and of
       release 1.2 (runs/power-table-1.1.rst, runs/power-table-1.2.rst);
       the ring's gates in ``gates_search_tb``
   * - R7-2
     - A gate with an inner qualifier behind it lets a forced-open mutant
       survive, an enable widened for timing corrupts state, and the locked
       testbench cannot be extended, so survivors can push control mutants
       under their bar.
     - high
     - Each new gate's enable is its bank's load condition and the bank is
       assigned in every branch behind it; valid flags and counters keep
       exact enables of their own; the mutant draw ran as soon as the RTL
       passed the bench; each survivor has a unit check or a reason.
     - signoff-function on the gated RTL before layout (29 of 30, 17 of
       20) and the release run; make gates-bad (each gate bench fails with
       one gate tied open, and three survivors fail a unit check)
   * - R7-3
     - The rx FIFO storage takes ``host_rx_tdata`` straight from the pins,
       so gating it would put gate subtrees on port paths held to a narrow
       window.
     - medium
     - The rx storage stays ungated with the other port registers; only
       the tx FIFO storage, written on ``core_clk`` from registers, is
       gated, per word.
     - floorplan check (port registers listed, none behind a gate, with a
       bad case); sign-off port skew
   * - R7-4
     - With ideal clocks until the tree is built, a gate's early clock is
       invisible at placement and global routing.
     - medium
     - While clocks are ideal every gate's clock pin has a latency of -0.8
       ns (its output 0), removed when the tree is built; the gate-enable
       paths are a timing group of their own at every stage.
     - reports ``*_gate_enable.rpt`` of placement, tree, global route and
       routing, with their worst slack in the power run record; make
       gate-latency-bad
   * - R7-5
     - An idle tie output has no net, so the released routing of release
       1.1 ran a clock leaf over bit 0's tie-low, and the revision trial had
       to reroute that clock net as well.
     - medium
     - Keep-outs on Metal1 and Metal2 over every idle output of the
       revision ties and spare gates, from the spares stage to the released
       DEF; the change stage frees only those of the pins it connects.
     - floorplan check and make idle-outputs on the routed DEF, each with
       a bad case; the 0x21 trial on release 1.2 routes only its own nets
   * - R7-6
     - Revision 0x20 changes bits [23:16] of every status report, and the
       locked bench expects 0x11 unless its define is set.
     - low
     - The revision is the one stated change at the ports; the design
       description gives the bench its ``EXPECTED_REVISION`` beside the
       RTL's revision.
     - all ten runs of the locked bench at 0x20 (sign-off bench check),
       make revision-bad
   * - R8-1
     - The west stack has little height left for its channels on the
       compact core: its RAMs and floors take 1,333.8 um of 1,485.54 um, so
       an even split gives 200.6 um to the FFT channel and 130.6 um to each
       read channel, against 253.5 and 183.5 um in every routed release,
       and one more row misses the die goal.
     - high
     - The split is set from placement and global routing on the new core,
       starting with the FFT channel at 253.5 um and its blockage, and
       moving the FFT pair out of the stack if no split routes.
     - floorplan record of release 2.0: three floorplans to global route
       with their congestion maps and worst paths; the FFT channel at
       253.5 um with read channels of 104.1 um routes with no overflow
   * - R8-2
     - The floorplan check held utilization to the requirements' 53% start,
       so the first landing on a 3.31 mm2 core fails it.
     - high
     - The 53% set the first outline, frozen for releases 1.0 to 1.2;
       release 2.0 stands on its own outline at about 70%, which the die
       goal fixes, and the floorplan derives it from that goal.
     - floorplan check (frozen core, die goal, utilization near 70%) with
       its bad case (80 rows added below the core), in CI; sign-off
       ``die_area_um2`` against 3,400,000
   * - R8-3
     - The block's IR check took the chip's share: a drop that scales to
       about 1.5 mV on the smaller core still passes 3% while block and
       chip together exceed it.
     - medium
     - The block's share is 0.25% of the supply (3 mV) per rail, stated in
       the integration notes and held by an own check on the sign-off's
       figure; the rise of release 1.2's drop is traced on the IR map.
     - make ir-share with its bad case, in the own checks and CI; IR drop
       record (release 1.2's rise from the RAM clock root on a one-sided
       rail stub)
   * - R8-4
     - A metal-only change to release 1.2 would be judged against the 2.0
       die goal, and release 1.1's change configuration already fails the
       power goal of 1.2.
     - medium
     - The lock keeps each release's limits beside the main ones, and each
       release's change configuration includes its own, with the frozen
       outline's feed points.
     - the 0x21 trial on release 1.2 run again from main, start rebuilt
       from its commit and record, judged by the 1.2 limits
   * - R8-5
     - The output-queue gates that passed the four-state simulator and
       failed the sign-off's two-state bench had no allowed fix if the
       cause lay in the locked testbench or the simulator.
     - low
     - Only an RTL cause is fixed. The cause was in the RTL: the free count
       is the one gated register with a non-zero reset, and its gate now
       opens while reset is asserted, so the gates are back.
     - output-queue gate record: the first parting cycle, and the ten runs
       in both simulators; the sign-off's bench and mutant checks of the
       release run
   * - R9-1
     - At 150 MHz the chan_* inputs would have 0.756 ns inside the block,
       less than the input path measured at the typical corner, and no RTL
       change can shorten a path that goes straight into its flop.
     - high
     - The grade is 140 MHz, which leaves 1.232 ns after uncertainty. The
       chan_* and dm_* port flops are placed beside their pins after global
       placement (release 2.0's fanout had pulled the chan_tag flops and
       chan_ready's about 1 mm into the core, -0.457 ns at 7.142 ns), and
       their hold is repaired to zero, not to the flow's margin.
     - chan_* and dm_* slack at three corners in the first timing of
       release 2.0 at 7.142 ns and in ``make path-classes``; the sign-off's
       port budgets, setup and hold at every corner, and register skew at
       the ports (release-30)
   * - R9-2
     - The history read at a shorter period needs a clock lead that was
       only planned, not measured against each RAM's own read registers.
     - high
     - At 7.142 ns the read keeps real margin with the early RAM taps. The
       lead is measured per 2P RAM on extracted parasitics, the read paths
       are a group of their own at placement (with the RAM clock pins timed
       0.85 ns early while the clocks are ideal), after the tree and at
       sign-off.
     - ``make path-classes`` at 6_detail_place, 7_cts and 9_route (history
       read group per RAM, and each RAM's lead against its read
       registers); the sign-off's setup at the slow corner (release-30)
   * - R9-3
     - A shift-mode hold exception on the functional D pins across the
       domains would be false for scan capture, which only the shift
       constraints time.
     - high
     - No exception: the shift hold checks stay and the buffers with them.
       The 0.3 ns allowance from core_clk to host_clk is dropped at the
       clock tree stage, and what the placement estimate hides is repaired
       after global route on the routed estimate. Holding the shared D nets
       so that the buffers go on each crossing's own segment was tried and
       doubled the count (the segment is the storage words before the read
       multiplexer), so it was not kept.
     - shift hold at every corner in the sign-off; shift buffer counts
       before and after and the crossings' max-delay slack at 7.142 ns in
       the release record (release-3.0 record)
   * - R10-1
     - An inverter on D after the hold multiplexer breaks the hold loop of
       a threshold whose default changes: with the multiplexer on raw Q,
       D is the complement of Q in every cycle without an apply, and
       ``energy_floor`` reads 90, 64, 90, 64 from reset.
     - high
     - The inverter goes on the multiplexer's load input, on the branch
       that feeds it alone, and a second one between Q and the consumers.
       The hold input and the scan input stay on Q. The RTL patch loads
       the register with the new value XOR its mask and drives the
       consumers with the register XOR the mask.
     - equivalence of the changed netlist with the patched RTL's
       synthesis, and test=threshold_defaults on the changed netlist
       (gate-level runs of the release 3.1 sign-off), which reads the
       defaults after many idle cycles
   * - R10-2
     - The ratio floor joins the bad-field condition, which feeds
       ``body_complete``, every threshold apply select, the table-word
       selects and the rejected count and already arrives after 4 ns at
       slow, through spare gates up to 330 um away.
     - medium
     - The slack behind the condition and through the eight flops is read
       at release 3.0 first, the groups are chosen and priced at their
       real distances, and the floor must reach the join before the
       condition does. A spare flop beside the decoder holding the compare
       was the fallback and was not needed.
     - slack record of the change (floor at the join by 3.33 ns against
       the condition's 4.13 ns); setup and hold in both modes at every
       corner in the release 3.1 sign-off
   * - R10-3
     - A record of release 3.1 holding only its commit and digests cannot
       be a start, because the stage rebuilds the record's commit, which
       makes release 3.0's layout, and then stops on the digests.
     - medium
     - A metal-only release's record names its base record, the change
       list, the patches, the defines and the stage's thread count with
       the changed layout's digests. A later change starts from the base
       rebuilt with this change applied. The 3.1 change names 3.0's record
       explicitly.
     - ``make release-start-check`` on release 3.1's record, and its bad
       case with a wrong digest
   * - R10-4
     - The decoder's unit bench cannot run on the flat layout netlist, and
       the locked testbench has only its ten cases, so no simulation of
       the changed gates would send a floor packet or rely on a default.
     - medium
     - The testbench gains the change's case by a patch that changes no
       line of the ten runs. That case runs on the changed netlist through
       the block's ports, and the unit bench stays on the patched RTL.
     - test=threshold_defaults in the gate-level runs of the release 3.1
       sign-off; ``make release31-tests`` (ten runs, the new case, unit
       bench and model cases on the patched copy) and
       ``make release31-tests-bad`` (the new case fails on release 3.0's
       RTL)
   * - R10-5
     - No bench that the sign-off counts could catch a mutant of the new
       logic: every case programs 20, and the only packet under 17 was
       already rejected for its missing tlast.
     - medium
     - The change's sign-off counts the patched testbench with its new
       case, the mutant draw runs on the patched RTL before the netlist
       change, and a survivor gets a better test in the patch.
     - mutant check of the release 3.1 sign-off on the patched RTL, both
       bars held; ``make release31-function`` before the change list
   * - R11-1
     - Acquired reports are lost at the tx FIFO after an ageing pass on
       both products. With a frame end at t0 and acquisitions at t0+100
       and t0+518 waiting, their reports are decided about 7 cycles apart
       when the pass ends. The FIFO holds 8 words, the host's reads reach
       ``tx_free`` only through the pointer synchronizers, and a report
       that does not fit is dropped at once, so the third queued report
       is dropped on the main product.
     - high
     - An acquired report that finds too little room waits for it for at
       most 64 core cycles (about 14 drain a 5-word report at the host's
       rate); evicted reports keep whole-or-drop and never stall the pass;
       a host that holds ``host_tx_tready`` low still makes reports drop
       and be counted.
     - test=ageing_pass on both products (every acquisition reported, no
       report dropped) and ``make ageing-pass-r31-bad`` (the case fails on
       release 3.1's RTL with two reports dropped); tracker unit bench
       (64-cycle drop, wait order)
   * - R11-2
     - The pass length ignores evictions: with ``max_age`` 0 or a seeded
       map that ages out at once every entry takes 5 cycles, so a
       512-entry pass takes about 2,560 cycles, and at 418-cycle spacing
       seven acquisitions arrive against a queue of four.
     - high
     - A pass of 2 cycles an entry, reads and write-backs interleaved on
       the single port, with evictions adding nothing: 514 cycles for 256
       entries and 1,026 for 512 in the age states, so at most three
       acquisitions arrive during a pass and the queue of four and the
       order queue of eight keep their sizes.
     - tracker unit bench on both products (pass length with and without
       evictions); test=ageing_pass, whose second frame end evicts every
       valid entry
   * - R11-3
     - The testbench was still in the lock while the plan edits it, so the
       first landing would fail the lock check.
     - high
     - The testbench and its case files leave the lock; its diff against
       release 3.0's adds lines only, and the ten runs and their case
       files are release 3.0's.
     - lock check of both configurations; ``git diff e88cbc2 --
       tb/muskie_sync_tb.sv`` has no removed line
   * - R11-4
     - Releases 3.0 and 3.1 would be built and judged from the working
       tree once its RTL changes: the patched copy, the failure of the 3.1
       case on 3.0's RTL, ``make signoff-3.0``, a shared level name, build
       folder and record rows, and the 3.1 configuration's included files.
     - high
     - Both are built from release 3.0's commit by archive: 3.0 rebuilt
       from its record and signed off as ``muskie_sync-r30`` in its own
       folder with its own rows; 3.1 changed by its own commit's stage,
       checked against its digests, and signed off with the block, modes
       and power files of 3.0's commit; the patched copy and the failing
       case take 3.0's archive with 3.1's patches.
     - ``make signoff-3.1`` after the RTL change (SIGNOFF PASS
       muskie_sync-r31 with 3.1's digests), ``make signoff-3.0``
       (SIGNOFF PASS muskie_sync-r30), ``make ci-release31`` and ``make
       release31-tests-bad`` in CI
   * - R11-5
     - The 512x64's clock-to-DOUT is 6.42 to 6.56 ns at slow, so the 1.8 ns
       spare of the 1P reads does not hold for the slot map at 7.142 ns.
     - medium
     - The slot map read is budgeted as the history reads: the tracker's
       ``ram_read_data`` at the pins, the RAM's early tap measured against
       its own read registers on extracted parasitics, a read group at
       every stage.
     - read group of ``u_tracker.u_ram`` at placement, after the tree and
       after routing, and on the sign-off's extraction at three corners
       (floorplan record of the derivative); setup at slow in the
       derivative's sign-off
