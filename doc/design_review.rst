saluda-sme design review
========================

The design review read the requirements and the architecture plan before any design work. It looked for faults
in ordinary operation, in limits, errors and mode changes, and in the budgets, and it stated each fault as a
concrete failing case (an input pattern, a cycle or a figure that breaks the plan), so that the fix is checked
against the same case. The review eased no requirement. A second reading of the plan later gave four more cases,
SR1 to SR4, which were found by reading alone. A closure review read the routed design, its documents,
constraints, flow and run records (nothing was run for it) and gave CR1 to CR5. A review of release 1.0 read the
same and ran ``make signoff`` once. It gave RR1 to RR5, which release 1.1 answers by an ECO. The design of the RR1
fix was then read against the requirements and the interface before it was built, by a reader who had not written
it, and that reading gave RE1 to RE4. A review of release 1.1, which also ran ``make signoff`` once, gave N1 to N5,
the reasons for release 2.0, and a reading of the first plan for 2.0 gave P1 to P4. The 2.0 divider and its schedule
were read before they were built by a reader who had not written them, with failing cases only, and that reading
gave RD1 to RD3. A review of release 2.0, which ran ``make signoff`` once and read the per-instance power of its
power check, gave W1 to W5, the reasons for release 2.1. A review of release 2.1, which ran ``make signoff`` once and
read the release, power, clock and place records, the floorplan check and the divider's load path, gave X1 to X5,
the reasons for release 3.0. A review of release 3.0, which ran ``make signoff`` once and read the register map and
its decode, the constraints and the README, gave Y1 to Y3, which release 3.1 answers by a metal-only ECO. Two
faults of release 3.1, found by runs from random start states and in scan shift, are Z1 and Z2, the reasons for
release 3.2. Their mend was read before it was built into a layout by a reader who had not written it, who ran
its own bench around the crossing from random start states, and that reading gave ZR1 to ZR3.

The table gives each finding with its severity, the fix as the saluda-sme specification now states it, and the
testbench run or layout run that covers it. Testbench runs are named by test and seed. Layout runs are recorded
under ``runs/``.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - Ready is sampled low at E0 and the calibration macro reads column c1 at E1. A read-data register that
       loads after every read takes column c1's calibration while the held bin c0 still needs column c0's. The
       average memory loses a word the same way, and the error persists across shots.
     - high
     - A held read's data goes into a save register on the first held edge, and the read-data register takes
       the save register when the hold ends (specification, "Held SRAM reads").
     - ``test=backpressure,seed=1``, ``test=backpressure,seed=2`` (random egress ready, bit-exact, stalls at
       every cycle offset of the memory reads)
   * - DR2
     - Shot N+1's header arrives 16 cycles after shot N's last column. Settings sampled at the ingress give
       columns 1020 to 1023 shot N+1's normalization and pixel threshold, and give shot N's post pass and
       records shot N+1's spike threshold, shift and shot ID.
     - high
     - The header travels down the front half as a marker, and each stage group loads its own copy as it
       passes. The remaining settings and the shot ID go into a two-entry store by page, from which the post
       pass loads its back bank (specification, "Per-shot settings").
     - ``test=workload``, ``test=settings``
   * - DR3
     - The output register holds D0, the skid holds D1 and D2, and the held transport register shows D3 when
       ready returns. The skid takes D3 on the first edge with room and again on the next, because the transport
       register is still held, so D3 repeats and the stall never clears.
     - high
     - The output register and the skid take data only on an edge where the stage behind them moves
       (specification, "Back-pressure").
     - ``test=backpressure,seed=1``, ``test=backpressure,seed=2`` (no lost or repeated beat, ready pulses of one
       to three cycles)
   * - DR4
     - A fabric reset alone sets the FIFO write pointer to 0 while the read pointer stays at 6, so the core pops
       two stale writes and a calibration word keeps an old value. During a core reset alone the fabric side
       still answers OKAY to writes.
     - high
     - The plan's first fix, which reset both ends of a crossing by either reset, is unsafe (SR3). As now
       specified, a fabric reset leaves the FIFO and the handshake data alone. A core reset is seen in
       ``fab_clk`` through a synchronizer, the slave then answers ERROR and clears its write pointer, and both
       resets last at least 160 ns (specification, "Clocks, resets and modes").
     - ``test=resets_alone``, ``test=reset_length,seed=3``
   * - DR5
     - Thresholded bins 1021 to 1023 of 5000, 0 and 9000 close two spikes in one cycle. The table takes one spike
       a cycle, and divisions that start at the end of the post pass read slot 0 before the second spike is
       inserted, so one spike is issued twice and the strongest never.
     - high
     - The segmenter holds the second spike for a cycle, and the record unit asks for moments only when the
       segmenter and the table's insertion pipeline are empty (specification, "Spike table" and "Shot
       schedule").
     - ``test=spikes`` (runs at bins 0, 1021 and 1023, and a full table)
   * - DR6
     - Intensity 1 at bin 1000 and 2 at bin 1001. The true variance 2/9 is 910 in Q20.12, but the second-moment
       quotient minus the squared truncated centroid gives 994, and the error reaches about 128 LSB.
     - medium
     - The variance is one quotient, truncated toward zero. The shared divider takes dividends of about
       100 bits and divisors of about 68 bits (specification, "Segmentation and moments").
     - ``test=spikes`` (directed case at the top of the bin range), ``test=workload``
   * - DR7
     - On a 3,100 x 1,930 um core the lane band has 1.85 mm2 free for about 0.3 mm2 of cells (16%), while about
       1.9 mm2 of cells would go into the 2.17 mm2 east of the calibration macros (88% before clock tree and
       repair, over 100% after).
     - high
     - The fit, the moments multiplier and the divider are placed in the east half of the lane band, and each
       region's density is checked at the first global placement.
     - first placement run (``runs/``), with region densities and the congestion map
   * - DR8
     - ``spec_ready`` is low at edge e20 only. A request set by "a skid entry in use" stays set while the skid
       drains, so the engine is held at e22 to e24, a beat accepted at e21 leaves at e35, and with ready high
       90% of the time the throughput falls to 78%.
     - medium
     - The stall is requested only while an output register holds a beat with its ready low, or while the
       output register and both skid entries would be full after the edge. The engine holds one edge per edge
       of back-pressure (specification, "Back-pressure").
     - ``test=backpressure,seed=1``, ``test=backpressure,seed=2`` (held edges counted against ready-low edges,
       rate, latency)
   * - L1
     - The projection and average stacks fail global route with 40 um pin channels at this size.
     - low
     - 80 um pin channels under the upper two projection macros and over the lower average macro. The projection
       and average bit masks are tied high, because these memories write whole words.
     - first placement run (``runs/``), sign-off runs (``runs/``)
   * - L2
     - Hold into the macros is about 1.05 ns on ``A_DIN`` at the slow corner and 0.41 ns at the fast corner, so
       about 1,270 macro input pins need hold buffers.
     - low
     - Room is left at the macro pin edges for hold buffers.
     - sign-off runs (``runs/``)
   * - L3
     - Fabric accesses to the calibration and average memories compete with the pipeline, which always wins.
     - low
     - The calibration read is issued once per column, so fabric calibration accesses find free cycles. An
       average read can wait about 4.8 us during a post pass. Both waits are stated in the saluda-sme
       interface, section "Fabric port".
     - ``test=collisions``, ``test=gaps``
   * - L4
     - A read or register access could overtake a calibration write still in the FIFO.
     - low
     - Every access other than a calibration write waits until the write FIFO is empty.
     - ``test=collisions``
   * - L5
     - An asynchronous reset could cut an SRAM access.
     - low
     - The flops that drive ``A_MEN``, ``A_WEN`` and ``A_REN`` take reset synchronously.
     - ``test=resets_alone``, ``test=reset_length,seed=3``
   * - L6
     - A bin minus a baseline from narrow windows can exceed 24 bits, and the fit and the moments can divide by
       zero.
     - low
     - The difference saturates to signed 24 bits, and every division by zero gives a defined result with a flag
       (``FIT_DEGENERATE``, ``SPECTRUM_DARK``).
     - ``test=saturation``, ``test=fit_edges``
   * - L7
     - Shot N's records leave during shot N+1's spectrum, so a framer that waits for records before it takes
       bins stops the engine.
     - low
     - No design change. The saluda-sme interface states it in its integration notes.
     - ``test=workload``
   * - L8
     - The average macros power up unknown, so the first update after power-up starts from an unknown value.
     - low
     - The first shot after a core reset and the shot that takes an average restart write each bin instead of
       updating it (``AVERAGE_RESTARTED``).
     - ``test=resets_alone``, ``test=settings``
   * - L9
     - At about 152 flops per slot, going from 48 to 12 slots removes about 13% of 105,000 cells, not the third
       that the requirements estimate.
     - low
     - The first synthesis sets ``SPIKE_DEPTH``. If the design is still off the planned size at a depth within
       12 to 64, the planned size is corrected, and the design is neither padded nor cut. The sweep measured
       about 770 cells a slot (36,000 cells between depths 12 and 48), and depth 12 gave 108,662 cells, nearest
       105,000 (specification, "Sizing").
     - depth sweep of the first synthesis (``runs/``)
   * - SR1
     - With ``rec_ready`` held low (framer link down), a calibration write followed by a status read keeps
       ``ahb_hreadyout`` low for as long as the stall lasts, because the stall gates every macro enable and bars
       the fabric until a held read's data is taken. An average read during a stalled post pass hangs the same
       way.
     - high
     - Each memory keeps a held read's data in a save register, and the stall blocks only pipeline accesses, so
       fabric accesses complete during a hold of any length (specification, "Held SRAM reads" and "Memories").
     - ``test=collisions`` (average read, calibration write and register read during a long egress stall),
       ``test=backpressure,seed=1``, ``test=backpressure,seed=2``
   * - SR2
     - Header N at cycle 0, last column at 1024, header N+1 at 1040. The post pass of shot N starts after about
       cycle 1084, when the ingress holds shot N+1's ID, so settings changed after header N give shot N the old
       pixel threshold and the new spike threshold, and the fit uses shot N-1's bank.
     - high
     - At each accepted header the shot ID and every post-pass setting go into a two-entry store indexed by
       page. The pager takes the windows and the post pass its back bank from the shot's own entry
       (specification, "Per-shot settings").
     - ``test=settings`` (thresholds changed right after a header), ``test=workload`` (new ID and
       normalization on every shot, header straight after column 1023)
   * - SR3
     - A fabric reset alone clears logic that the running core samples. A register write at the core end of
       the handshake, cleared just before a ``clk`` edge, can load a mix of new and cleared bits or go
       metastable, and a calibration write leaving the FIFO likewise.
     - high
     - Each end of a crossing is reset only within its own domain. A fabric reset alone leaves the FIFO storage,
       its pointers and the handshake data alone. The core reset reaches the fabric side through a
       synchronizer, and both resets last at least eight ``fab_clk`` cycles (specification, "Clocks, resets and
       modes").
     - ``test=resets_alone``, ``test=reset_length,seed=3``
   * - SR4
     - The front end restarts after column 499 and sends a new header. The plan frames by ``in_first`` and
       column count but does not say which wins, so every bin of the next shot can land at the wrong position
       in the framer, which tags bins by position.
     - high
     - Stray columns while a header is expected are dropped and counted. An early header makes the ingress pad
       the cut shot with bins of 0 to 1,024 bins with ``spec_last``, and its records carry ``TRUNCATED``
       (specification, "Framing"). A core reset in mid-shot leaves a partial frame, so the framer is reset with
       the core (saluda-sme interface, "Integration notes").
     - ``test=framing``
   * - RV1
     - Found by the testbench while it was written. A transfer sampled on the second ``fab_clk`` edge after
       ``fab_rst_n`` rises was answered OKAY with no effect, because the AHB slave was still in reset behind its
       synchronizer. The plan gave no release timing, so the bench's master started at once.
     - medium
     - First answered by a release rule alone (the slave took transfers from the third edge and the master had
       to leave reset through a two-stage synchronizer). That answer broke the rule that no port accepts a
       transfer while the logic behind it is in reset, and CR1 replaced it with a design change.
     - see CR1
   * - RV2
     - Found by the testbench. ``FIT_SATURATED`` cannot be reached from the pins. Bins stay below 2^19, so the slope
       stays below about 2^36 and the intercept below about 2^39 in their formats, far under the 48-bit clamp.
     - low
     - None. The clamp and flag stay as the specification states, for windows and formats that may change, and
       the reference model implements them.
     - No test reaches the clamp from the pins. ``fit_never_saturates`` checks in every bench run that none does
       (CR5).
   * - CR1
     - ``fab_rst_n`` rises, and a bus master whose own reset ends on the next ``fab_clk`` edge starts a
       calibration or register write in that first cycle. The slave is still held by its two-flop synchronizer,
       keeps ``ahb_hreadyout`` high, answers OKAY and loses the write.
     - high
     - The fabric side has no reset synchronizer. The chip releases ``fab_rst_n`` on a ``fab_clk`` edge within
       the AHB input budget (0 to 9 ns), the release is timed at every fabric register as recovery and removal,
       and the slave takes a transfer on the first edge after the pin rises (specification, "Clocks, resets and
       modes"). After ``rst_n`` rises an access gets ERROR with no effect, or completes, for five ``fab_clk``
       cycles, as before.
     - ``test=resets_alone``, ``test=reset_length,seed=3``: a read and a write in the first ``fab_clk`` cycle
       after each reset, alone and together, at the minimum length and in each cycle of a transfer between
       clocks. The same runs on the RTL before the change fail with a lost register write. Recovery and removal
       of ``fab_rst_n`` in every whole sign-off run.
   * - CR2
     - ``scan_en`` is held by case analysis in both modes, so its buffer tree to about 21,000 scan flops and
       clock gates is never timed. A tree that settles in 30 ns passes, and the capture edge after the last
       shift fails on the tester.
     - high
     - In ``shift`` ``scan_en`` is timed as an input with the 9 ns budget of the scan pins, against both clocks,
       and only ``test_mode`` stays constant. The shift paths, the capture paths at 25 MHz and the ``scan_en``
       tree are all timed, and the flow repairs them in both modes.
     - Slack in ``shift`` in every whole sign-off run. ``make report-scan-enable`` gives the tree's depth, worst
       slack and slew (runs/, clock-1).
   * - CR3
     - The run records give the worst slack but not its paths, and the ``clk`` latency of route-1 spreads over
       0.56 ns against a 0.2 ns skew target without an explanation.
     - medium
     - Each whole run's record lists the five worst setup and hold paths in ``func`` and the worst of ``shift``,
       with the units they cross (``make worst-paths``). ``make report-clocks`` gives latency and skew per clock
       and corner for the SRAM clock pins, the gated flops and the free flops apart. The spread is 5% derates,
       SRAM clock pins about one buffer ahead of the flops, and 0.2 ns of skew over the flops. The early SRAM
       clocks carry the hold margin into the SRAMs and cost setup nothing, so the tree is kept.
     - runs/, clock-1, and the record of each whole run
   * - CR4
     - The layout pictures show the macros and a uniform sea of cells, so the floorplan's data flow cannot be
       read from them.
     - low
     - ``make unit-image`` colours the placed cells by unit. The picture is in the specification's floorplan
       section, with a note on where each unit sits against the plan.
     - runs/images/place_units.png
   * - CR5
     - The page interlock, the average restart flag load and the fit job's ready (three mutant survivors) and
       ``FIT_SATURATED`` (RV2) are argued never to bind by reasoning alone. A later schedule change could make
       one bind and no run would notice.
     - low
     - Each argument is an assertion in the RTL unit that holds it (``page_interlock_never_waits``,
       ``restart_stable_until_write``, ``fit_job_never_waits``, ``fit_never_saturates``), checked in every bench
       run. The survivors stay listed, and the design is unchanged.
     - every bench run. ``make test-assertions`` makes each condition arise by a patch and sees its run fail.
   * - RR1
     - ``rst_n`` falls. The fabric side sees the core reset only through a two-flop synchronizer on ``fab_clk``,
       so for about two ``fab_clk`` cycles a calibration write is still queued with OKAY. Then the FIFO pointers
       are cleared and the word never reaches the memory, though the interface promised ERROR for every access
       while the core is in reset.
     - high
     - A reset of one domain alone no longer empties the FIFO. Queued writes, including those answered in the
       window, are written after the core leaves reset. The pointers are reset only while both resets are seen,
       each through its own synchronizer (``fabric_running`` and ``u_fabric_reset_sync`` are new), and the read
       pointer is kept in Gray code only, because the core reset can cut a pop. A response on a ``fab_clk`` edge
       cannot reflect a reset that fell less than a synchronizer latency before it without an asynchronous
       signal reaching ``ahb_hreadyout``, so the other direction (learning of the reset at once) was not taken.
       Made as ECO 1 on the routed release 1.0.
     - ``test=reset_entry,seed=5``: a write and a read or register access with the address phase on each
       ``fab_clk`` edge from three before to three after ``rst_n`` falls, at random phases of both clocks, and
       queued writes. It fails on the release 1.0 RTL (173 failing lines, writes answered OKAY and lost) and
       passes on the patched RTL. That failing run is the reason for the change after the freeze.
   * - RR2
     - Hold slack is +3 ps at the fast corner on calibration macro 3 ``A_DIN[17]``, and the chip's flat timing
       can read hold inside the block a few ps worse.
     - medium
     - The ECO's hold step puts a delay cell on each endpoint pin under 50 ps by the flow's extraction (20 ps for
       the chip, 20 ps by which that extraction read the worst path better than sign-off, 10 ps spare), next to
       the pin, in the macro halo. One endpoint needed it.
     - the ECO's whole sign-off run (goals ``eco_hold_func_fast_ns``, ``eco_hold_shift_fast_ns`` and
       ``eco_setup_func_slow_ns``)
   * - RR3
     - Power and drop were judged at the typical corner (0.096% and 0.135%), while the targets stand at the slow
       one, and the integration notes derived the chip's share from the typical figure.
     - medium
     - The ECO's configuration takes power and drop at the slow corner on the workload. The integration notes
       derive the chip's share from that figure and say what the flow's vectorless figure is.
     - the ECO's whole sign-off run, and the integration notes
   * - RR4
     - The timing models cover ``func`` only, so the chip's scan-shift timing has no model of the scan ports.
     - medium
     - ``make views`` also writes Liberty for ``shift`` at the slow and fast corners, each in its own session, with
       library names of their own. ``test_mode`` is constant in both modes and has no arcs.
     - ``[[rebuilt]]`` and ``make check-views``, which fails on a missing shift model, a functional model in its
       place and a shift model with the functional name
   * - RR5
     - No ECO script exists, though the deliverable lists one.
     - medium
     - ``flow/eco/`` holds the ECO as make-driven steps on the routed release 1.0 (edit, place, wire, hold, route),
       each saving a database, with the RTL and testbench change in ``eco/eco1.patch`` applied to a copy and a
       sign-off configuration of its own with ``[frozen]``.
     - ``make eco``, and the ECO's whole sign-off run
   * - RE1
     - The fix empties the FIFO only when each domain sees both resets low. A fabric reset that rises 23 ns before
       ``rst_n`` falls, or falls 30 ns after ``rst_n`` rises, is seen by one side only, and the pointers are left
       out of step: writes answered OKAY are lost or old words are written again. Release 1.0 allowed both
       resets at any time.
     - high
     - Kept, with a rule in the interface: the two resets overlap by at least eight ``fab_clk`` cycles or not at
       all, and neither falls within eight ``fab_clk`` cycles after the other rose. The lines that allowed each
       reset at any time are withdrawn. A design that needs no rule would have to hand the emptying from one
       domain to the other with a handshake, which is more than an ECO. Release 2.0 does that (N4) and withdraws
       the rule.
     - the interface's reset rules; every bench run fails when its resets break them, and ``test=reset_length``
       and ``test=resets_alone`` test both resets together and apart within them
   * - RE2
     - The first statement of that rule allowed an overlap shorter than eight cycles, which fails as RE1.
     - medium
     - The rule is stated once, as above.
     - the interface
   * - RE3
     - The first design cleared the pointers through their data inputs from ``fabric_running``, which
       ``fab_rst_n`` clears asynchronously, and from the asynchronously asserted core reset. A reset edge inside
       the setup window could leave a wrong pointer for one edge.
     - medium
     - The pointers take the reset on their reset pins instead: ``fab_rst_n | core_running`` for the write
       pointer and ``core_rst_n | fabric_running_seen`` for the read pointer, each input either the reset itself or
       a synchronizer output. No asynchronously changing signal reaches a data input of a fabric register.
     - crossings in the ECO's whole sign-off run; equivalence of the ECO netlist with the patched RTL
   * - RE4
     - A core reset that falls in the setup window of the ``clk`` edge that starts a fabric write to the
       calibration memory can cut the request's clock gate and leave a mixed address with the write enable set,
       so that one other calibration word is written wrong. Release 1.0 has the same fault.
     - medium
     - Not fixed in release 1.1, since every flop behind the memories' controls would have to see the reset
       synchronously. Fixed in release 2.0 (N5).
     - in 1.1 none; in 2.0 as N5
   * - N1
     - The divider takes a request every cycle through 47 stages, each with its own 68-bit divisor and remainder,
       for about 30 divisions a shot. With the fit it holds 45,704 of release 1.1's 130,593 placed cells, so the
       sizing rule chose ``SPIKE_DEPTH`` 12, where 48 was planned.
     - high
     - Twelve interleaved units of two quotient bits a cycle behind one magnitude stage, a request every two
       cycles, latency 26. The budget of the back end is in the specification's shot schedule (561 + 4 D cycles
       from the start of a post pass, 817 at depth 64, against 1,025). The depth sweep then set ``SPIKE_DEPTH`` to
       27 (105,121 cells).
     - runs/synth-depth-2.rst; ``test=workload``, whose rate figure sees the back end (N3); every bench run
       checks each quotient against the model
   * - N2
     - The placement put the divider and fit in the east third and the table and segmenter in the middle of the
       band, so the output logic sat about 1.5 mm west of the east pins and the egress outputs kept only 1.8 ns of
       their 4.6 ns budget.
     - low
     - Unit regions planned from the data flow for 2.0's sizes, in ``flow/place.tcl``, shown by the unit picture
       in the specification's floorplan section.
     - the place stage's region densities, the unit picture, and runs/release-2.0.rst
   * - N3
     - The workload sends six shots of 4 to 30 spikes, so at a depth above 30 no shot fills the table, and its rate
       figure is the header interval, which a back end of up to about 1,175 cycles a shot does not move in six
       shots. Also: the three flops that ECO 1 added are on no scan chain, back-pressure seed 1 left the sign-off
       bench list, and the ``test_mode`` branch of the core reset synchronizer is not covered.
     - medium
     - ``test=workload`` sends shots back to back with more spikes than ``SPIKE_DEPTH`` in each, and its rate
       figure is the worse of the header and ``rec_last`` intervals. The RTL is synthesized whole, so the scan
       swap and stitch take every flop. Both back-pressure seeds run, within twelve runs by merging
       (``reset_entry`` and the reset-offset sweep into ``reset_length``, the ``test_mode`` release into
       ``resets_alone``).
     - ``test=workload``; ``make scan-sim``; design.json's bench list; coverage of the whole list
   * - N4
     - ECO 1 added a rule that the chip must keep: the two resets overlap by at least eight ``fab_clk`` cycles or
       lie at least eight apart (RE1), or the FIFO pointers fall out of step without a sign.
     - medium
     - The fabric side alone decides that the FIFO is emptied (a ``fab_clk`` edge with ``fab_rst_n`` low while
       the core reset is seen through its synchronizer), and the core empties its side in a four-phase handshake
       while no write is in flight, then waits to see the cleared write pointer. The AHB slave answers ERROR
       meanwhile. The rule is withdrawn; each reset keeps its minimum length.
     - the reset-offset sweep in ``test=reset_length`` (offsets of -20 to +20 ``fab_clk`` cycles, random phases),
       which fails on release 1.1's RTL
   * - N5
     - A core reset that cuts a fabric access can write another calibration word (RE4, in 1.0 and 1.1).
     - medium
     - The calibration macros' write is qualified with the core reset level, which is low on the edge after the
       cut, so no word is written there. The cut write is not popped and is written again after the reset. A
       reset that falls within the macro's own setup time of the edge on which a correct write reaches it can
       leave that one word undefined; the write is repeated after the reset unless a reset of both empties the
       FIFO, and the interface says so. Removing that too would take a core reset that is asserted synchronously
       for every flop behind the calibration macros' controls and in the cone of the fabric request (the fabric
       slot of ``sme_calib``, the state machine of ``sme_regs`` and the pipeline's calibration read request), so
       that no reset ever cuts an access, instead of a gate on the write.
     - ``make cut-write``, and ``make test-cut-write``, in which release 1.1's calibration block writes another
       word in 622 of 1,024 trials
   * - P1
     - The divider was to be sized before the depth, and a deeper table may not fit the schedule: at depth 64 a
       shot makes 130 requests, and at an issue interval of 4 with a latency of 51 the back end takes about 1,100
       cycles. ``sme_moments`` has no ready, so an interval of 3 or more drops requests.
     - high
     - The divider takes a request every two cycles, the multiplier's own rate, so it needs no ready, and the
       schedule holds up to depth 116. The budget is in the specification, and the sweep runs to 64.
     - runs/synth-depth-2.rst; the divider assertion in every bench run
   * - P2
     - A separate full-table run would never be judged, since the sign-off command takes the rate from the
       workload.
     - high
     - The workload itself is the back-to-back full-table run, and its figure is the larger of the header and
       ``rec_last`` intervals.
     - ``test=workload``
   * - P3
     - "Either reset, at any time, of any length" cannot be met: a 5 ns core reset pulse clears the read pointer
       while the fabric synchronizer misses it at about half the phases, and the 1.1 bench fails any rule-breaking
       run by its rule check, not by the pointer fault.
     - high
     - The minimum reset length and the emptying by a reset of both stay, and only the overlap and gap rule is
       withdrawn. The offset sweep runs with the rule check off.
     - ``test=reset_length``
   * - P4
     - The bench list would need 16 runs against the sign-off command's twelve.
     - high
     - Runs are merged, none moved out of the list.
     - design.json's bench list
   * - RD1
     - The divider's first design reset only its load flag and unit pointer. A core reset during the back end would
       let a loaded unit finish after the release and send a stray quotient, which the multiplier pairs with a
       stale first quotient.
     - medium
     - Each unit's busy and finished flags and the response valid take the core reset.
     - the four-state reset check; no bench run resets the core while divisions are in flight
   * - RD2
     - Busy for 24 edges counted to the load edge would leave unit 0 busy on its 13th load, which comes exactly 24
       edges later when the requests are two cycles apart.
     - low
     - Busy falls on the edge of the last two steps, and the result stage takes the unit on the edge on which it
       may be loaded again. The argument has no margin, and the bench asserts it.
     - the divider assertion in every bench run, and its planted case ``tests/cases/assert_divider_unit_free.patch``
   * - RD3
     - The design note said the next fit overlaps the previous back end, but ``sme_fit`` asserts that a fit job
       never waits. Counted from the RTL, the back end ends 203 cycles before the next fit at depth 64.
     - low
     - The specification's schedule gives the margin instead.
     - the fit assertion in every bench run
   * - W1
     - The unit regions put the moments multiplier and the fit in the west band, about 2 mm from both ends of their
       traffic, and cost 2.18 m of wire and 1.46 mW against a placement without regions, for no setup gain.
     - serious
     - The bits and toggles crossing between units (``make connections``) and the wire power of each unit's nets
       (``make power-table``) are measured, and plans drawn from them. Each plan is judged by routed wire and power
       against no regions, with the clock tree's cells named so that every plan gets the same kind of tree, and
       over three draws of the placer. None won on both: the packed input path (``input_packed``) took 0.13 to
       0.32 mW less than no regions at each routed draw but 0.04 to 0.10 m more wire; the six plans of place-4
       had more wire and power at the flow's draw (6.57 to 8.54 m and 21.92 to 22.87 mW against 6.38 m and
       21.73 mW), and the four others more wire at placement on the mean of three draws, one of them (the packed
       spike table) with 49 to 133 gcell edges over capacity. Ending the regions part way through placement made
       both packed plans longer (place-6). Release 2.1 is placed without regions, with the egress outputs 2.8 ns
       inside their budget at placement, so the regions' cost of 2.0 is gone. No plan tried beats no regions, so
       none is kept.
     - runs/place-3.rst to runs/place-6.rst (``make region-plans``, ``make region-draws``);
       the unit picture in the specification's floorplan section
   * - W2
     - Register groups that hold most of the shot are clocked every cycle: the fit, post pass, pager and spectrum
       output gate only on ``~hold``, the projection, average and settings registers have no gate, and the fabric
       side's flops take a full ``fab_clk``. About 6 mW of flop power and the leaf buffers behind them.
     - serious
     - Each register group is gated by the condition that loads it, 58 new gates behind the clock gate wrapper
       with ``scan_en`` as test enable, named row by row in the power record. The power on the workload falls to
       22.3 mW at the slow corner.
     - runs/power-1.rst (``make power-table``); the locked testbench and model, unchanged; the seven new
       assertions and their planted cases (``make test-assertions``); signoff-7
   * - W3
     - The clock tree is one stock call, 2,943 buffers and 10.97 mW, and no record says where the buffers and
       their power go or whether the gates sit near their registers.
     - medium
     - Gates are placed at the middle of their registers before the tree, and the tree (trunk from the south pin
       to the gates, leaf clusters under each gate) was compared with a tree built behind the gates first. The
       record gives latency, skew, cells and power by group and kind before and after.
     - runs/clock-2.rst (``make clock-trees``, ``make report-clocks``)
   * - W4
     - The ``scan_en`` tree is 25 levels deep with a 1.2 ns slew, built by repair and planned by nobody.
     - low
     - A tree planned at placement by location, with sized buffers and repeaters, held from repair: 7 levels and
       a worst slew of 0.681 ns at the slow corner after routing.
     - ``make report-scan-enable``; runs/clock-2.rst
   * - W5
     - The bench learns the table depth from the first full table, so a design at another depth would pass.
     - low
     - Not fixed for releases 2.1 and 3.0, whose bench and model are locked as released in 2.0. Listed in the
       README. Release 3.1's patched bench takes the depth from ``CONFIG`` (Y1) from the first shot and checks every
       full table's ``KEPT`` against it.
     - release 3.1: the patched bench, every run (``eco/config_bench.patch``); none for 3.0
   * - X1
     - Release 2.1's gating took about 5,900 cells out, so ``SPIKE_DEPTH`` 27 gave 99,559 cells where about 105,000
       are asked, and that netlist filled the outline sized for release 1.0 to 56.32% where the outline is sized at
       62% at RTL freeze. The floorplan check passed anything up to 63%, so a 40% outline would pass.
     - serious
     - The depth is set again by a recorded sweep of the RTL with the X2 fix: depth 33 gives 104,997 cells. The
       outline is sized at that RTL freeze (f361ecf) for 62% of the scan netlist and macros, 1.6:1, long side
       east-west: 3036.48 x 1897.56 um, 5.762 mm2, at 61.97%. The floorplan check holds 62% within half a point
       and fails on a 40% outline, and the sign-off configuration holds the die's width and height. Pins keep
       release 2.1's edges and order, which the ``[frozen]`` check holds to 2.1's floorplan.
     - runs/synth-depth-3.rst (``make depth-sweep``); ``make check-floorplan`` and its case
       ``tests/cases/floorplan_loose_outline.def``; runs/place-7.rst; release-3.0
   * - X2
     - The worst setup path of 2.1 (+0.280 ns, 2.0: +0.463 ns) runs from the divider's round-robin pointer through
       each unit's load decode into the 184-bit start select and two 69-bit subtract steps.
     - medium
     - Each unit loads from a register of its own, set from a one-hot turn on the edge that takes the request.
       The pointer is off every worst path: at placement the divider's worst is +0.553 ns, from the magnitude
       stage through the subtract steps, and the block's worst setup after routing is +0.456 ns.
     - the locked testbench and model, unchanged, with coverage and mutants; the assertions
       ``unit_free_on_load``, ``turn_one_hot`` and ``unit_load_follows_load`` and their planted cases; ``make
       equiv``; runs/place-7.rst; signoff-9
   * - X3
     - 19 of 156 gates end more than 50 um from the middle of their registers, the worst 474 um, from a group that
       wraps round the projection stack: a group in two clusters gets one gate between them.
     - low
     - A group whose middle lies more than 50 um from every register, or in a macro's halo, is split in two by
       nearest centre and the second cluster gets a copy of the gate (65 groups). Gates are legalized at their middles
       and held, since the repair, legalization and wire-length steps moved 96 of them away. Three of 227 live gates end
       more than 50 um away, the farthest 71 um.
     - runs/clock-3.rst (``make report-clocks``); ``make equiv``, which joins each copy back to its gate after
       checking that it is the gate's twin, and its case ``tests/cases/equiv_copy_enable.txt``
   * - X4
     - 3,530 tree cells behind the gates for about 16,280 gated sinks, where clusters of eight with their upper
       levels take about 2,400, and no record says where the rest come from.
     - low
     - The clock report now gives each gate's tree (sinks, cells, leaves, inverters, depth) against a buffer
       tree at the fanout limit. Of release 3.0's 1,161 cells over that bound, 451 are leaves that drive fewer
       than eight registers, since the leaves aim at a slew of 84 ps and lines of registers along the macros' pin
       edges spread their clusters, and 710 are upper levels, most of them the pairs that an inverter tree needs
       for polarity. Both were measured from the same placement: leaves aimed at 125 ps take 99 cells out and
       cost 0.14 ns of setup, and a tree of buffers takes 462 out behind the gates but adds 252 ahead of them,
       0.4 ns of latency and 0.14 ns of setup. Every part has a cause, so none is removed.
     - runs/clock-3.rst (``make report-clocks``, the tree stage with ``CLOCK_TREE_EXTRA``)
   * - X5
     - A spare register sits behind a gate whose enable is tied low, with its reset tied high and its scan input
       tied, on no chain; a change that uses one must reconnect enable and reset, and the register then stays
       untestable. The notes named only the enable.
     - low
     - The integration notes give each pin of a spare register as delivered and what a metal-only change must
       connect (data, the gate's enable, the reset), and state that the register stays off every chain, loads its
       tied scan input in shift and is not tested by any pattern. The README lists it.
     - doc/interface.rst, section "Spare cells"; the placement stage's stitch report (48 spare registers left off
       the chains)
   * - Y1
     - A shot gives ``5 + 2*KEPT`` record words with ``KEPT`` up to ``SPIKE_DEPTH``, a synthesis parameter that has
       been 12, 27 and 33; no register or port shows it, so software sizes its record buffers from the document of
       the right release, and the bench learns it from the first full table (W5).
     - medium
     - A read-only ``CONFIG`` at 0x28 gives ``TABLE_DEPTH`` [6:0] and ``METAL_REVISION`` [11:8] (1), added as a
       metal-only change on release 3.0's spare cells: 18 spare gates, the touched nets routed on Metal2 and Metal3,
       no cell added, removed, moved or sized. The patch is in ``eco/``, applied to a copy of the frozen sources.
     - the patched bench (every run reads ``CONFIG``; ``settings`` and ``resets_alone`` check its ERROR cases),
       which fails on release 3.0's RTL (``make test-eco-bench``) and passes on 3.1's; ``make equiv`` of the
       change's netlist against the patched RTL; runs/eco-2.rst; release-3.1
   * - Y2
     - The ``test_mode`` case analysis in the ``func`` constraints repeats the ``scan_en`` comment, so the reset
       bypass is not named where it is turned off.
     - low
     - The comment names the reset bypass. Release 3.0's final layout rebuilds byte for byte after it.
     - ``constraints/func.sdc``; ``make finish`` (the final DEF's hash before and after)
   * - Y3
     - The README says that the commits after 5238b0e change documents and records only, but 995e4a4 changes the CI
       script.
     - low
     - The README names what each later commit changes.
     - README, section "Release 3.1"
   * - Z1
     - Both clocks run from power-up with every input idle. ``rst_n`` alone is low for eight ``fab_clk`` cycles,
       ``fab_rst_n`` alone eight cycles later, and a read of ``ID`` follows. From some start states
       ``awaiting_zero`` stays 1 with no clear request and the pointers apart, so the core never pops, the FIFO
       never empties, and the read waits for good. The other order fails the same way, and pointers that power up
       more than eight apart let a push wrap the count to empty.
     - high
     - ``awaiting_zero`` takes the core reset, and the fabric side counts the FIFO as full from eight entries up,
       so stale entries are written to the calibration memory before every write answered OKAY (specification,
       "Clocks, resets and modes").
     - ``make resets-apart`` (the testbench's ``resets_apart`` run from 32 random start states, both orders, gaps
       of 4 to 23 cycles), which fails on 3.1's crossing (``make test-resets-apart``); runs/resets-3.rst
   * - Z2
     - After a reset of both domains, ``test_mode`` and ``scan_en`` rise and both clocks run at 40 ns. The open
       clock gates load the crossing's request and response registers on every edge, and
       ``command_behind_request`` and ``response_behind_ack`` fail in the first cycles of shift.
     - medium
     - Every assertion of the RTL is off while ``scan_en`` is high.
     - ``make shift-assertions`` (the testbench's ``shift`` run), which fails with the crossing's assertions as
       released (``make test-shift-assertions``); runs/resets-3.rst
   * - ZR1
     - The two checks of ``sme_segmenter`` were immediate assertions on a gated clock with no disable, so they were
       left on in shift and fail there from some start states.
     - low
     - Both are concurrent assertions, off while ``rst_n`` is low or ``scan_en`` is high, with a message each.
     - ``make test-assertions`` (a planted fault for each); ``make shift-assertions``
   * - ZR2
     - Pointers that power up eleven apart leave eleven stale entries. Pushes resume at seven, so a write is
       answered OKAY while up to seven stale entries are still ahead of it, where the mend's first text said that
       they drain before any write is answered.
     - low
     - The memory order is kept (the stale entries are written before every write answered OKAY), and the
       specification and the interface now say so.
     - the reading's own bench (100 starts in each order and gap, no stale write after an OKAY write in memory
       order); ``make resets-apart``
   * - ZR3
     - From a random start the RTL's assertions fire before their domain's first reset, on a state that nothing
       specifies, so a run from random start states fails on a correct design.
     - low
     - The ``resets_apart`` run turns the assertions off from time 0 and on again once both resets of its first
       trial have ended. The domain reset first is then checked only at its ports until the second reset ends.
     - ``make resets-apart``
