.. ----------------------------------------------------------------------
.. design_review.rst
.. Plan review findings and their coverage
.. ----------------------------------------------------------------------

=============
Design Review
=============

1. Scope
========

The plan was reviewed against the requirements before design work, and
the later cases below were worked through the plan and the specification
in the same way. Each row gives the failing case, its severity, the fix
and the test or run that covers it. The bench runs are those of
``tb/bintan_tb.sv`` (``+test=NAME``, where a run may list several cases).
A row whose coverage has not run yet says so.

2. Findings
===========

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - In scan shift the reset synchronizer's flops are in the chains, so
       shifting a 0 into its second stage resets every other chain.
     - high
     - ``reset_sync`` passes the raw pin through when ``test_mode`` is 1,
       set by case analysis in ``shift``.
     - Scan shift simulation through all eight chains on the netlist.
   * - DR-2
     - The first chip of each visit on each phase needs the derotated
       sample two back, which belongs to the previous visit.
     - high
     - The last derotated sample of each phase is saved in the carrier
       context and reloaded with the NCO (specification 3.3, 6.1).
     - Bit-exact comparison with the model over many visits:
       ``smoke``, ``workload``.
   * - DR-3
     - A synchronized ``hresetn`` keeps the AHB slave in reset for two
       cycles after release, so a transfer in the first cycle is lost.
     - high
     - The AHB slave is reset directly by ``hresetn``. Its recovery and
       removal are timed at the port with the AHB budget.
     - ``fabric_reset`` run, access in the first cycle after release.
   * - DR-4
     - Sample-buffer outputs run along an 80 um channel, 70 to 80 fF
       against a 64 fF limit, on a path with about 1 ns of slack.
     - medium
     - Pin channels are open to placement, and each SRAM output is
       captured by a flop with no logic in front.
     - Placed timing and electrical checks; sign-off ``electrical`` and
       ``slack``.
   * - DR-5
     - The context banks hold unknown or stale state at power-up, after a
       core reset and after a channel is enabled again.
     - medium
     - 32 context-valid flops, cleared by ``rst_n``, a rising enable and
       an overrun. A visit with its bit clear starts from the defaults.
     - Four-state reset simulation; ``core_reset`` and ``enables``
       runs.
   * - DR-6
     - ``set_max_delay -datapath_only`` is not an option of the timer,
       so the constraints stop with an error.
     - medium
     - Crossings use ``set_max_delay -ignore_clock_latency`` with
       ``set_false_path -hold``, each with its comment.
     - ``signoff run --early`` in CI; the full run's ``sdc``,
       ``constrained`` and ``crossings``.
   * - DR-7
     - The tracking read after a decision can find the oldest chips of
       its windows already overwritten.
     - medium
     - A tracking read counts as an outstanding window at ``b - 1`` on
       both phases until it completes (specification 2.4).
     - ``window_dispatch`` unit bench at the limit; bit-exact runs.
   * - DR-8
     - Right after chip ``n`` is written nine windows can be outstanding,
       so a counter sized for eight overflows.
     - low
     - The rule is written as sample ``j <= F + 17``, and the dispatcher
       is sized for nine windows a phase.
     - ``window_dispatch`` unit bench at the limit.
   * - DR-9
     - Utilization defined after scan insertion reads 58 to 60% once
       placed, and the west column overran the core height.
     - low
     - Starting utilization counts every flop as its scan equivalent.
     - Floorplan check script in CI, on the synthesized netlist and the
       placed floorplan.
   * - DR-10
     - ``m_sym_ready`` was held to 3.3 ns, below the 4.2 ns of the
       symbol stream under the other reading.
     - low
     - Both ready ports are held to 4.2 ns.
     - Sign-off ``sdc`` check of the port budgets.
   * - DR-11
     - An extra ``m_sym_first`` port was not in the requirements.
     - low
     - Port removed. Frames are sent whole and delimited by the PHR.
     - Bench checks of frame length and order on every channel.
   * - DR-12
     - A frame cut short by an overrun, a disable or a core reset leaves
       the MAC buffer reading the next frame as the missing payload.
     - high
     - Abort beat with metric 1023 for a channel in a frame on overrun
       and disable, and for every channel after a core reset
       (specification 5.6).
     - ``enables``, ``overrun``, ``collisions`` and ``core_reset``
       runs.
   * - DR-13
     - The late window of a symbol that ends at sample 63 belongs to the
       next half, so the tracking read either hangs the slot or reads
       chips 40 positions old.
     - medium
     - The tracking read is carried to the next visit as position -1,
       with the history windows kept intact until the search of that
       visit begins (specification 2.4, 4.2).
     - ``boundaries`` run with decisions at positions 60 to 3 of a
       visit, 93 of them carried over.
   * - DR-14
     - After a reset of one clock domain alone, a toggle handshake
       reloads the configuration only for one parity of earlier
       transfers.
     - medium
     - Four-phase request and acknowledge, and a full snapshot after
       either reset and whenever the core leaves reset.
     - ``core_reset`` run after two configuration writes, the parity at
       which a toggle handshake would not reload, with a non-default
       threshold checked after the reset; ``fabric_reset`` run.
   * - DR-15
     - The sample at which a loop correction takes effect depends on the
       other pipe's traffic, so no untimed model can match.
     - medium
     - Frequency corrections take effect at the next visit. Timing
       corrections are applied at least 63 positions after the decision
       that caused them, which the write limit guarantees.
     - ``drift`` run bit-exact with the model; ``backpressure`` run with
       other contention and the same beats.
   * - DR-16
     - A channel disabled and enabled again during its own visit is
       saved with its old context and continues the abandoned frame.
     - medium
     - A visit is marked stale when its channel's enable changes; a
       stale visit sends no beat and leaves the context invalid.
     - ``stale_visit`` case: the enable of channel 13 is cleared and set
       inside its visit, in a frame and before the visit's first PSDU
       decision. The visit sends no beat after the abort beat, and the
       channel finds its next frame from the default state.
       ``dropped_visit`` case: a rising edge alone cannot land inside a
       visit, because a visit starts only for an enabled channel. The
       enable of channel 29 is cleared while its visit is queued, so the
       visit is dropped, and set where the visit would have run. Its next
       visit starts in SEARCH from the defaults, with no overrun and the
       exact window count. Both cases run after ``enables``
       (``+test=enables,stale_visit,dropped_visit``), whose short pulses
       during frames may also land inside a visit.
   * - DR-17
     - On the sample phase between chip boundaries a change of chip gives
       a differential product with no turn, and ``sgn(Im)`` of its small
       residual adds a term against the offset. The frequency loop could
       settle on an offset of the wrong sign (channels 0, 3 and 12 of the
       workload).
     - medium
     - Only products nearer a quarter turn than a half turn or none
       enter the discriminator (specification 4.1).
     - Model study in run 005; ``offsets`` run bit-exact with the model.
   * - DR-18
     - The timing loop's ``sgn(Cl - Ce)`` stepped the boundary off the
       better sample whenever the true boundary lay between two samples.
       A 100-byte frame at +200 ppm was lost when the step to the worse
       sample made the delimiter miss its threshold.
     - medium
     - A step counts only when the early or late window correlates
       better than the decided window itself (specification 4.2).
     - Model study in run 008; ``offsets`` and ``boundaries`` runs
       bit-exact with the model.
   * - DR-19
     - Release 1.1 divides the frequency discriminator by the power of
       the same products, so a visit of noise alone would correct at full
       gain. A channel held in PSDU by a frame whose PHR announces 127
       bytes while its sender stops after 10 would integrate about 234
       visits of noise and could wander off before the next frame.
     - high
     - The power is taken as at least 2^14, which a signal reaches from
       amplitude 37 to 44 and noise of sigma 6 (about 200) never does, so
       a visit of noise moves the frequency by about 1.3% of a division
       by its own power (specification 3.6 and 4.1).
     - Dead-frame trials of the loop study, 400 at amplitude 50, sigma 6
       and 40 kHz of either sign, with the drift beside 1.0's (run 017);
       a shortened dead frame in the 1.1 bench (run 018).
   * - DR-20
     - The carrier bank's address, enables and write data are
       combinational from the context scheduler. An ECO that brings in
       only the fan-in cones of changed registers would leave the SRAM's
       write data on the 1.0 logic.
     - high
     - The equivalence run of 1.0's final netlist against the 1.1
       netlist lists every compare point that differs, macro input pins
       and output ports as well as registers, and the ECO takes the
       fan-in cone of each.
     - ``make eco-diff`` point list; the ECO sign-off's ``equiv`` and
       ``rtl`` checks of the 1.1 layout against the 1.1 netlist and RTL
       (run 018).
   * - DR-21
     - Writing 1.1's views with 1.0's view script into ``views/`` would
       change the files that 1.0's configuration holds equal to a
       rebuild, so 1.0 could no longer be rebuilt and signed off as
       released.
     - medium
     - 1.0's view script and ``views/`` stay as they are. The ECO's own
       view script writes 1.1's views from the ECO's build, and they are
       committed in ``eco/views/``, held by the ECO configuration's
       ``[[rebuilt]]`` entries.
     - ``rebuilt`` check of both configurations (runs 018 and 019).
   * - DR-22
     - Each release's RTL is checked bit-exact against the model of its
       own version, so a 1.1 directed case whose frame 1.0 loses would
       still pass on 1.0: the 1.0 model predicts the same loss.
     - medium
     - The loss on 1.0 is shown by the case generator's own frame check
       run with the 1.0 model (it must report the frames lost), together
       with a bench run in which the 1.0 RTL equals the 1.0 model on the
       same cases.
     - ``make eco-cases-1.0`` (run 018).
   * - DR-23
     - With the ID register left at 0x42530100, firmware could not tell
       a 1.1 block from a 1.0 block, and so could not tell whether
       erratum 1 of 1.0 (``FREQ_GAIN`` of 11) or the 1.1 meaning of
       ``FREQ_GAIN`` applies.
     - medium
     - ``ID`` reads 0x42530101 in 1.1, and the interface document gives
       both meanings of ``FREQ_GAIN`` by release.
     - ``smoke`` run reads ``ID`` in the 1.1 bench; ``registers`` run
       checks the 1.1 reset value of ``LOOP``.
   * - DR-C1
     - The register file routed clean at 1.0 only with one site of
       padding at a target density of 0.62, and its other levers (two-cut
       rail vias, the Metal5 grid) are spent; a global target near 0.70
       in the compact outline makes it about 13% denser than at 1.0.
     - medium
     - Release 2.0 places the rest of the core at a target density of
       0.67 and gives the register file's read logic three sites of
       padding, which holds its local density at 1.0's (specification
       section 14.4); judged at global route before any detailed route.
     - Congestion maps of the first global route (one overflow edge, in
       the register file, at two sites) and of the final one (none),
       register file's placed area and longest read-port net
       (``make compact-rf-metrics``, ``make compact-area``; run 021).
   * - DR-C2
     - 1.0 signs off its ECO stage's database, whose delay cells close
       ``rst_n`` removal at the reset synchronizer in ``shift`` at the
       fast corner; the flow's constraints do not time that removal, so
       a new layout ending at finish would fail it at sign-off.
     - medium
     - 2.0's flow ends with 1.0's scripted ECO stage, and 2.0's layout
       constraints time ``rst_n`` removal as the ``shift`` constraints
       do (specification section 14.8).
     - Sign-off hold in ``shift`` at the fast corner of 2.0 (run 022).
   * - DR-C3
     - Requirement 11 and the exit criteria fix 56% starting
       utilization, and the floorplan check holds 55% to 57%, while 2.0
       targets 70%.
     - medium
     - 2.0's outline is its own target, for the derivative alone: at
       most 1,900,000 um2 of die at 70% within one point, in its own
       settings and floorplan check (specification section 14.1); 1.0
       and 1.1 remain the 56% block.
     - ``make compact-check-floorplan`` (70.07%) and
       ``make compact-check-outline-bad``; sign-off goal ``die_area_um2``
       of 2.0 (run 022).
   * - DR-C4
     - Once CI moves to 2.0, nothing on a landing shows that 1.0 still
       rebuilds unchanged, though 1.1's ECO needs its database exactly;
       the feed-point file, rewritten from the top layout, would move
       1.0's and 1.1's drop figure if rebuilt from 2.0.
     - low
     - Every input of a 1.0 stage stays byte-identical; 2.0 has its own
       settings, layout constraints, feed points, design description,
       build folder and views through ``compact/`` (specification
       section 14.10).
     - CI step ``make check-inputs-1.0``, seen to fail on a changed input
       (``make check-inputs-1.0-bad``, also in CI); ``make signoff`` from
       a clean checkout rebuilds 1.0 and 1.1 to their records (run 024).
   * - DR-C5
     - CI takes about 17 minutes, of which 455 s is 1.1's lock, design,
       bench, coverage and mutants; adding 2.0's configuration brings it
       to about 25 minutes.
     - low
     - CI runs those checks on 2.0's configuration and only the lock
       check on 1.1's and 1.0's; 2.0's flow to placement, early sign-off
       and equivalence proof replace 1.0's.
     - CI time recorded in the run record of the clean checkout
       (run 024).
   * - DR-G1
     - 2.1 keeps 2.0's die and settings, whose floorplan check fails
       outside 69% to 71% starting utilization. Each gated register
       drops its hold multiplexer and each gate adds 30.84 um2, so the
       gated netlist falls below the window, while the die is fixed and
       no logic may be added to reach a size.
     - high
     - 2.1 has its own floorplan-check settings: the check records the
       starting utilization (68.18%) without a window, holds the chains
       within one flop, and a second check holds die, rows, macros,
       pins, blockages, keep-outs and layers to 2.0's final layout
       exactly (specification section 15.6). 2.0's check stays on
       2.0's netlist.
     - ``make gated-check-floorplan`` in CI, seen to fail on a pin
       shifted by 4.2 um (``make gated-check-floorplan-bad``, in CI);
       sign-off goal ``die_area_um2`` of 2.1.
   * - DR-G2
     - The power goal needs about 8.1 mW of the 48.12 mW, and the first
       estimate left out the gates' own power (about 2 uW each on every
       edge). The SRAM capture registers and the lanes' word registers
       load on every cycle, so they save nothing as written, and a rule
       of at least eight flops a gate left the writer's 7-bit channel
       counts ungated though each is idle 98% of cycles.
     - medium
     - Each group's saving is derived net of its gate from 2.0's power
       breakdown and the workload's enable shares; capture and word
       registers load only on a registered read strobe or valid; the
       eight-flop rule became a net-saving test (specification sections
       15.2 to 15.4). Power is estimated at the first gated placement.
     - Gating table of the specification (``make gated-gating-table``);
       power estimate at placement (``make gated-power-estimate``);
       sign-off goal ``power_mw`` of 2.1.
   * - DR-G3
     - The flow's tree stage, which must stay byte-identical for 1.0
       and 2.0, puts one unbalanced buffer under every gate that the
       builder left unbuffered, about 70 ps (fast) to 150 ps (slow)
       against 2.0's hold margin of +0.048 ns.
     - low
     - 2.1 has its own tree stage: gates move to the centre of their
       registers before the build, the builder balances every gated
       branch inside the tree, a gate left without a tree stops the
       stage, and the hold cells are counted (specification section
       15.7).
     - Skew, insertion delay and port-register skew in both modes beside
       2.0's; sign-off hold at the fast corner of 2.1.
   * - DR-S1
     - ``hclk`` samples the status request at t = 0, so its capture falls
       at about 40 ns. A core reset asserted at 1 ns and released at
       2 ns lets the reset synchronizer release two ``clk`` edges later
       and the acknowledge synchronizer, reset high, fall two more edges
       later, so the unreset snapshot can reload at about 35 to 44 ns and
       the capture takes a mix of old and new bits. No minimum reset
       width was specified, and zero-delay runs take the new value whole.
     - high
     - The Interface document gives each reset a minimum assertion of two
       cycles of its own clock, and the specification derives for each
       crossing that the first reload after a reset of the source side
       comes after the last capture of a request seen before it (status:
       about 75 ns with the settle chain of DR-S4, against at most 40 ns;
       configuration: 100 ns against 16.7 ns; section 16.4). An RTL assertion (``snapshot_held``) holds
       each snapshot unchanged from the far side's first-stage sample to
       its capture.
     - The assertion in every simulation of the 2.2 RTL, the locked
       bench's runs included; ``+test=width`` of the snapshot-hold bench
       (reset widths from the minimum upward across the other clock's
       phase, both resets) on the RTL and the ECO's netlist; 1 ns core
       resets make the assertion fire on the RTL without the settle
       chain (``make gated-eco-snapshot-assert-bad``, in CI), and 2.2's
       RTL holds through them (``make gated-eco-snapshot-short``, in CI).
   * - DR-S2
     - With the snapshot unreset, its load depends on the load condition
       alone. If that condition could be true while its own side is in
       reset (an idle handshake with an update due), the snapshot would
       take the reset values and the capture in flight would load them,
       as in erratum 3. The RTL of 1.0 blocks this only because the
       acknowledge synchronizer comes out of reset high, which the plan
       did not state.
     - medium
     - The specification states that each snapshot's load condition stays
       false throughout its own side's reset, through the acknowledge
       synchronizer's reset value, and its reset-crossing table gives
       the outcome of each register (sections 16.3 and 16.5).
     - ``+test=long`` of the snapshot-hold bench (2 us core and bus
       resets with an update due) on the RTL and the ECO's netlist; the
       assertion of DR-S1.
   * - DR-S3
     - The locked bench reads ``ID`` and expects 0x42530101. 2.2 returns
       0x42530102, so every run of the locked bench would fail on RTL and
       netlists, and with it gate simulation, coverage and mutants.
     - medium
     - The 2.2 patch changes the locked bench's copy as 1.1's version
       patch did: the expected ``ID`` and the two lines that name the
       folder of the cases, since the smoke case that the patched model
       writes also holds the expected ``ID``. No other line of the bench
       copy changes.
     - The locked bench on 2.2's RTL and netlists in the sign-off of 2.2;
       the patch's diff (``gated_eco/05_snapshot_hold.patch``).
   * - DR-S4
     - Found by the project's formal model of the status crossing (run
       036) after 2.2's first release commit ``13d2b40``. A core reset
       of 17 to 20 ns asserted just after ``hclk`` has sampled a status
       request is released before that request's acknowledge rises. The
       request side reads the low acknowledge of before the capture,
       raises its next request, and the stale acknowledge ends it within
       one ``clk`` cycle; the snapshot reloads while ``hclk`` still sees
       the short request, so ``snapshot_held`` fails in a legal sequence,
       and a capture every ``hclk`` cycle (mutant 6) returns a newer
       snapshot.
     - high
     - A settle chain on the request side: ``core_ready`` and three
       flops behind it, reset by ``rst_n``. The first request after a
       core reset waits for its last stage, so the acknowledge
       synchronizer has sampled any such acknowledge before the request
       side reads it (specification sections 16.3 and 16.4). Added to the
       ECO as three flops and three gates.
     - ``+test=slip`` of the snapshot-hold bench (core resets placed by
       the ``clk`` phase at the capture) on the 2.2 RTL and the ECO's
       netlist; ``make gated-eco-slip-bad`` sees the case fail without
       the chain (in CI); ``make gated-eco-handshake-proof`` proves
       ``snapshot_held`` under the Interface timing and finds the
       failure without the chain (run 037).
   * - DR-P1
     - A later metal-only ECO of 2.3 that lists the spares it used in its
       ``frozen.except`` fails sign-off. The ``frozen`` check fails every
       except name that matches no change, and a spare that keeps its
       master and place shows no change.
     - medium
     - The ECO keeps ``placement`` and ``base_layers`` in ``[frozen]``,
       with the outline, pins and pin order, records the spares that it
       used in its run record, and names in its except list only changes
       that the check prints (specification section 17.4).
     - Specification section 17.4 and the integration notes, section 13.
       No metal-only ECO has been run yet, so the first such ECO's
       ``frozen`` check is still to come.
   * - DR-P2
     - Laid out by 2.1's stage scripts with 2.1's settings, 2.3 would
       have no island placed before global placement, and the stitch
       would put the spare scan flops on the chains, so the spare-plan
       check fails. The step cannot go into 2.1's settings, which CI
       holds byte-identical.
     - medium
     - 2.3 has its own make include and settings over 2.1's stages, with
       the island stage before global placement and the spare flop cell
       (``sg13g2_sdfrbp_1``) left out of the scan flops (specification
       sections 17.5 and 17.6).
     - The spare-plan check at placement in CI (``make
       spares-check-plan``), seen to fail with island ``spare_3_2``
       removed (``make spares-check-plan-bad``); the scan shift
       simulation through every chain, with the chain lengths recorded
       (three of 804, five of 803); ``make check-inputs-2.1`` and
       ``make check-inputs-2.2``.
   * - DR-M1
     - The sample writer writes every accepted beat in the next cycle
       whatever the channel enables, and a buffer's ``A_MEN`` follows
       it. Under traffic a buffer has ``A_MEN`` high in the cycle before
       ``A_BIST_EN`` rises or after it falls in most runs, against the
       datasheet's enable rule, while the collar controls only
       ``A_BIST_MEN``.
     - high
     - The buffers' and banks' functional enables are blocked from the
       cycle before ``A_BIST_EN`` rises to the cycle after it falls, and
       the beats of that window are dropped and counted as during the
       run (specification section 18.4). An assertion of the rule on
       ``A_MEN`` and ``A_BIST_MEN`` stands in each SRAM wrapper.
     - The assertion in every run of 2.4's bench copy on the RTL, the
       synthesized and the final netlists, with the mid-traffic run
       (``+test=registers,mbist_traffic``); ``make
       mbist-enable-rule-bad`` sees the assertion fail on a copy of the
       RTL without the block.
   * - DR-M2
     - A start written as a level into the configuration snapshot is
       sent again by the resend that follows ``core_ready`` after a core
       reset, so a second run starts, or REFUSED is set while the abort
       beats drain, though nothing was written. A start cleared too
       early is never carried by a snapshot.
     - high
     - A start is an event. A flag on ``hclk`` is carried by the next
       snapshot and cleared when that snapshot is loaded, and the core
       acts only in the cycle after a capture, once for each start
       written. A start in flight at a core reset is captured after the
       release and refused (specification section 18.4).
     - The core-reset case of 2.4's bench copy
       (``+test=core_reset,mbist_core_reset``): a core reset in mid-run,
       then no run and no REFUSED after the resend, and a start written
       during the reset refused; the locked bench's core-reset runs.
   * - DR-M3
     - The plan's cases planted faults in the SRAM model's array, which
       a sign-off bench may not reach, an added bench counts for mutants
       except at a release while the locked bench's twelve runs are all
       in use, and one fail record for all macros needs a run for each
       macro.
     - medium
     - A fail-injection field inverts the expected word at one address
       for selected macros, and each macro has its own fail record. The
       self-test cases join 2.4's copy of the locked bench inside its
       existing runs, and add and remove nothing else. The physical
       faults run in the project's own simulation, with the kit's model
       wrapped by a fault table (specification section 18.8).
     - The bench copy's diff in specification section 18.8; coverage and
       mutants on 2.4's RTL; ``make mbist-faults``, every fault
       reported with its macro, element and address, and ``make
       mbist-faults-bad``, which fails on a wrong table entry.
   * - DR-M4
     - The BIST pins lie beside the functional pins, so collars with
       their own capture and port registers would stand in the pin
       channels, of about 5,500 um2 each, with delay cells on up to 564
       pins for hold, and 1 to 2 points of area could become 2.5 to 4.3.
     - medium
     - Read words are captured by the existing capture registers, whose
       clock gate takes the BIST read as well. The BIST pins are driven
       from the broadcast stage. Compare and fail records stand beside
       the capture registers, and nothing of the self-test stands in a
       mouth of a pin channel. The area is derived from the register and
       gate list before the layout (specification section 18.5), and the
       first global route is judged with the self-test and the regions
       in place.
     - The area derivation of specification section 18.5; the congestion
       maps of run 045; hold at the fast corner in the whole sign-off of
       2.4.
   * - DR-M5
     - The Liberty times ``A_DOUT`` from ``A_CLK`` alone and gives
       ``A_BIST_EN`` no arc, while the model clocks from ``A_BIST_CLK``
       in BIST mode, so a gated BIST clock of its own launches reads that
       no report times. A core reset in mid-run drops ``A_BIST_EN`` and
       ``A_BIST_MEN`` in one instant, after a cycle with ``A_BIST_MEN``
       high.
     - medium
     - Each wrapper ties ``A_BIST_CLK`` to the ``A_CLK`` net, and 2.4's
       tree stage hangs both pins on one leaf. A core reset drops
       ``A_BIST_MEN`` and the functional enables at once and
       ``A_BIST_EN`` at the next ``clk`` edge, from a register without
       reset. The enable rule and its assertion stand for the settling
       of ``A_BIST_EN`` (specification sections 18.3 and 18.4).
     - The BIST reads in the sign-off timing of ``func`` at both
       corners; the tree stage's report of both pins on one leaf; the
       enable-rule assertion in the core-reset case.
   * - DR-E1
     - A fall of a channel enable that only marks the queued entry and
       clears the channel's pending flag lets the next half push a second
       entry for it. With a pipe held by a full output FIFO and two of its
       channels cleared and set while 15 others wait, a queue of 16
       entries would hold 17, and its count and tail would wrap.
     - high
     - The fall cancels the channel while it is pending with no visit
       record, the pending flag stays set, and a half that the channel
       completes while cancelled revives its entry in place, so each
       channel holds at most one entry and the revived half is no
       overrun (specification sections 6.3 and 19.2).
     - ``make errata-requeue``: pipe 1's loads held for a half, four
       channels cleared and set, each visited after the hold without an
       overrun and no queue above 16 entries; ``make
       errata-requeue-on-2.4`` fails; case ``requeued_visit`` in
       ``+test=overrun,requeued_visit``.
   * - DR-E2
     - A timing loop that counts a tie with the decided window as a whole
       vote moves the boundary on the preamble's four ties. At 112 LSB,
       -40 kHz and -500 ppm with the first chip 0.30 sample after a
       sample, four preamble ties at positions 47 and 48 moved the
       boundary to 48, against the drift, and the second SFD symbol
       peaked at 127, below ``TH_SFD``. Without ties, frames at 112 and
       127 LSB and 500 ppm of either sign are lost.
     - high
     - Ties count half a vote, a neighbour that beats the decided window
       a whole one, and the boundary moves at twice ``TL_LIMIT`` half
       votes (specification section 4.2).
     - The loop range study on the model (``make errata-loop-range``,
       run 049): no frame lost of 1,800 frames of 127 bytes and 400
       pairs, where whole-vote ties lost one and the rule without ties
       six; case ``drift_full_scale``.
   * - DR-E3
     - Saving frequency zero whenever a visit ends in SEARCH also resets
       an acquisition that falls back in the preamble, after a
       confirmation one sample early and a wrong first decision. The
       second confirmation then starts from 0 Hz again and can fail the
       same way. In the loop range study that form lost a first frame of
       112 LSB at +40 kHz, confirmed at position 49, one sample early,
       which 2.4's rule receives on the second confirmation.
     - medium
     - In 2.5 only the visit that ends a frame, from PHR_HI or PSDU,
       saves frequency zero, and the decision unit flags it to the
       scheduler (specification section 19.3). 2.6 keeps the frequency
       after such a fallback only while the preamble goes on (DR-F1 and
       DR-F2).
     - The loop range study's frame pairs of opposite offset (run 049);
       case ``offset_flip``.
   * - DR-E4
     - Disabled only by their own resets, the ``snapshot_held``
       assertions see the snapshot reload in every cycle of scan shift,
       and in the two cycles after it ``$past`` still returns values
       from shift.
     - low
     - Each assertion holds only outside shift and the two samples after
       it (specification section 8). The SRAM wrappers' enable-rule
       assertions compare what the logic drives on the macro pins,
       which ``test_mode`` holds low for the BIST enables, so they stay
       on.
     - Case ``scan_entry`` in ``+test=collisions,scan_entry``: 1,000
       shift cycles from function, then both resets and traffic; it
       fails on 2.4's RTL (``make errata-on-2.4``).
   * - DR-F1
     - The end of a frame is not the only way a channel returns to
       SEARCH with a frequency that another sender's offset set. A
       preamble that is confirmed and followed by no delimiter, or by a
       wrong one, returns it from SFD1 or SFD2 with the frequency that
       the preamble pulled the loop to, and the next sender's frame
       starts up to 80 kHz off. On 2.5 a preamble at -40 kHz left
       -38.3 kHz, and a frame at +40 kHz after it gave no beat.
     - high
     - A visit that ends in SEARCH saves frequency zero unless a
       decision in it returned the channel from SFD1 or SFD2 or it keeps
       a candidate for the next visit (specification sections 4.1 and
       20.2). 2.7 narrows both exceptions (DR-G1).
     - Cases ``lost_preamble`` in ``+test=config_latch,latch_window,lost_preamble``
       and ``lost_delimiter`` in ``+test=collisions,scan_entry,lost_delimiter``,
       which fail on 2.5's RTL (``make freq-on-2.5``); the loop range
       study's 1,200 frames after a transmission of the opposite offset
       that starts no frame (``make freq-loop-range``, run 056).
   * - DR-F2
     - Saving zero at every visit that ends in SEARCH brings back
       DR-E3's loss, and keeping the frequency while a candidate holds
       lets a sender whose preamble peaks follow the first one's without
       a visit's gap start from the first one's frequency.
     - medium
     - The frequency is kept through the visit of the fallback and while
       the preamble's peaks keep a candidate, so the first visit of one
       symbol without a preamble peak saves zero (specification section
       20.2). 2.7 keeps it only for a confirmation on the fallen
       acquisition's symbol grid (DR-G1).
     - The loop range study draws the gap from the transmission's last
       chip to the frame from 0 to 1,600 samples: none of 1,200 frames
       lost, where zero at every visit in SEARCH lost the first frame of
       one pair and one frame after a transmission (run 056). A gap of
       less than a visit was not swept on its own.
   * - DR-G1
     - 2.6 keeps the frequency of an acquisition that fell back for as
       long as a candidate holds, so a preamble whose first peak comes
       less than a visit after another sender's preamble ended is
       confirmed from that preamble's frequency, and at opposite
       offsets of 40 kHz the loop cannot pull in. On 2.6 a frame
       38.5 samples after a -40 kHz preamble gave no beat.
     - high
     - A fallback on a quiet window, whose peak is below ``TH_PRE / 8``,
       saves frequency zero. After any other fallback the frequency is
       kept with the acquisition's symbol grid, and a preamble confirmed
       more than one sample off that grid saves frequency zero at the
       end of its visit (specification sections 4.1 and 21.2).
     - Case ``gap_frequency`` in
       ``+test=core_reset,mbist_core_reset,gap_frequency``, which fails
       on 2.6's RTL (``make gap-on-2.6``); the loop range study's frames
       at gaps under one visit and up to five symbols (``make
       gap-loop-range``, run 061).
   * - DR-G2
     - A quiet window after a preamble decides symbol 0 with peak 0,
       which SFD1 counts as a preamble symbol, so a preamble that
       follows on the same grid about one or two symbols later continues
       the earlier acquisition, and the count reaches ``PRE_MAX`` before
       its delimiter. On 2.6 a frame 61 samples after a 0 Hz preamble
       gave no beat.
     - high
     - In SFD1 a decision of symbol 0 counts only with a peak of
       ``TH_PRE / 8`` or more, and a quiet one returns the channel to
       SEARCH (specification section 5.3).
     - Case ``gap_count`` in
       ``+test=fabric_reset,mbist_fabric_reset,gap_count``, which fails
       on 2.6's RTL (``make gap-on-2.6``); the study's frames near one
       or two symbols after a preamble at one offset (run 061).
   * - DR-G3
     - A preamble that starts before any decision window of the earlier
       acquisition lies wholly in the silence after another sender's
       preamble is seen by that acquisition's decisions, which carry it
       on or fall back with the earlier frequency and grid; within a
       sample of that grid the two cannot be told from one longer
       preamble. Its frame can then be lost at opposite offsets.
     - medium
     - 2.8 ends the earlier acquisition at its first decision whose peak
       falls below half of the one before it (DR-H1).
     - Model probes outside the repository: 14 of 72,000 frames at
       short gaps lost on 2.7's model, each of this kind; the loop range
       study's wider draw lost none of 36,000 (run 061). 2.8's coverage
       is DR-H1's.
   * - DR-H1
     - A preamble of another sender whose first chip comes less than
       about two samples after the end of the earlier preamble's last
       pulse lies one chip after the earlier acquisition's grid, and
       that acquisition's decisions take it as symbol 0 with peaks of
       36 to 60 against 238, which are not quiet. At opposite offsets of
       40 kHz the frame is lost: on 2.7 the frames of eight preamble
       symbols followed at once, and of three followed a quarter sample
       later, gave no beat.
     - high
     - Each channel keeps a level, the peak of its confirmation window
       and then of each decision. In SFD1 a decision of symbol 0 below
       half the level is faded: it does not count and returns the
       channel to SEARCH with the frequency and grid kept, and the next
       preamble, confirmed off that grid, starts at rest (specification
       sections 4.1, 5.3 and 22.2).
     - Case ``edge_preamble`` in
       ``+test=overrun,requeued_visit,edge_preamble``, which fails on
       2.7's RTL (``make edge-on-2.7``); the loop range study's 10,000
       frames 0 to 2 samples after eight or three preamble symbols or a
       preamble with a delimiter, half without noise and with frame B at
       an end of the drift range (``make edge-loop-range``, run 067).
   * - DR-H2
     - A threshold relative to the acquisition's own peaks ends a frame
       alone whose peaks fall between two decisions, as they do while
       the loop pulls in at one sample from the best timing, and an
       absolute threshold of ``TH_PRE / 2`` ends frames alone at high
       amplitude.
     - medium
     - The faded window is not quiet, so the fallback keeps the
       frequency with the grid, and the same sender's preamble is
       confirmed again on the grid within one sample and goes on from
       the kept frequency (specification section 4.1); the threshold is
       relative, at half the level.
     - The loop range study's 1,800 frames of 127 bytes over the range's
       grid and 3,000 frames alone drawn over the whole range, none lost;
       a copy of 2.7's model with the absolute threshold lost 2 of the
       3,000 (run 067).
   * - DR-H3
     - An acquisition confirmed on the symbols that follow a wrong
       delimiter, on a grid that is neither sender's, can carry on into
       the next sender's preamble at peaks that fall by less than a
       quarter from one decision to the next.
     - medium
     - The threshold is half the level, not a quarter (specification
       section 5.3).
     - Model probes outside the repository: with a quarter, the edge
       draw of the study lost 4 of 40,000 frames, all after a wrong
       delimiter; with half, none of 100,000 (run 067).
