Hilsa-ZB design review
======================

The plan was checked against the requirements by working concrete cases through it: ordinary traffic, limits, errors and mode changes, and a recomputation of every budget. Each row below is a fault that a concrete case showed, with the change made to the plan and the test or run that covers it. A row stays open until that test or run has passed.

Cases worked through that hold as planned are two spans on one word one cycle apart, a span over pixels 3 to 5 of a block, a block dropped while an earlier rewrite of it is in flight, a stored depth of exactly 0xFFFFFF, the macro area and the floorplan stack, the pin counts per edge and the port input budgets.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 29 22 8

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - Status
   * - R1
     - Span 0 covers pixels 0 to 1919 at depth 0x100, and the ``eol`` span covers pixels 100 to 107 at 0x200. The coarse rewrite of entries 12 and 13 lands first, both ``eol`` blocks are dropped, the line never ends and ``span_ready`` stays low. An empty ``eol`` span and one wholly past pixel 1919 hang the same way.
     - high
     - The end of a line is a token that the coarse test always passes to the fine walk. The line ends when the token has passed the write stage with every write ahead of it landed.
     - ``+test=edges`` (hidden, partly hidden, empty, clipped and mismatched ``eol`` spans), ``+test=hazard``, the one-swap-per-``eol`` assertion in ``+test=random``, ``make model``
     - passed on RTL, commit 5a74067
   * - R2
     - ``hresetn`` passes a two-flop synchronizer. The master writes ``CTRL`` at the first edge after release while the slave is still in reset with ``hreadyout`` high, so the write completes with OKAY and is lost.
     - high
     - ``hresetn`` is used directly, released synchronously by the fabric, with recovery and removal timed. Only ``rst_core_n`` is synchronized.
     - ``+test=reset_ahb``, ``+test=reset_both``, ``+test=ahb``
     - passed on RTL, commit 5a74067
   * - R3
     - ``rst_core_n`` pulses alone after software set ``CTRL.run`` and a background. The core returns to defaults and nothing sends the configuration again, so it stays stopped with a black background while ``CTRL`` reads run. After ``hresetn`` alone software reads stopped while the core runs, and could start BIST on macros in use.
     - high
     - Each side sends its held state again after its own reset. ``span_ready`` stays low until the configuration has arrived. ``hresetn`` alone returns ``CTRL`` to defaults, so the core stops at the next line boundary. Status, run and BIST state are read from the core's snapshot, and the BIST start is checked in the core.
     - ``+test=reset_core``, ``+test=reset_ahb``, ``+test=reset_both``, each at random points and in every cycle of a transfer
     - passed on RTL, commit 5a74067
   * - R4
     - The block is idle with the display blanked. The readout gate has stopped the ``pix_ready`` register, so a rising ``pix_ready`` is never seen. A ``CTRL`` write meets stopped synchronizers, and a reset synchronizer under a closed gate never releases.
     - high
     - The reset synchronizer, the synchronizers and handshake flops of every crossing, the ``pix_ready`` register and every gate's enable flop stay on the ungated tree. ``span_valid`` and ``pix_ready`` drive their gate enables directly.
     - ``+test=idle`` on RTL and on the final netlist, the clock gating script, the power script on the ``+test=idle`` and ``+test=partial`` activity
     - passed on RTL, commit 5a74067; ``+test=idle`` and ``+test=partial`` pass on the final netlist from random and all-ones starts in the sign-off gate-level step, gating 99.72%, idle cells 4.95% and partial load 31.02% of full load (runs/power_ir.rst)
   * - R5
     - BIST starts during the clear after reset, so ``BIST_EN`` changes with ``MEN`` high against the datasheet's rule. BIST during a blanked display with a line half sent sends the rest of it as background. In scan shift the enables come from shifting flops and every macro is accessed at random.
     - high
     - BIST starts only when line control reports idle, and is refused otherwise. ``MEN`` and ``BIST_MEN`` are held low for one cycle on each side of a ``BIST_EN`` change. Roles, render and readout state are reset before the clear after BIST. Every wrapper gates ``MEN`` and ``BIST_MEN`` with not ``test_mode``.
     - ``+test=bist`` (start during the clear, with readout streaming, with readout stalled, with spans queued), the wrapper assertion on the ``BIST_EN`` rule, the scan shift simulation
     - passed on RTL, commit 5a74067; the scan shift simulation on the final netlist shifts all 9 chains with no macro enabled, and BIST of both sets from the AHB registers passes on it (``make scan-sim``, ``make bist-gatesim``)
   * - R6
     - The line budget holds only for random depth order. The same depth-complexity-3 scene sorted back to front walks all 810 blocks, about 1,620 cycles against 1,550.
     - medium
     - No fix in hardware. The supported envelope is stated (about 750 walked blocks a line with the drain counted), and lines over 1,550 cycles are counted in ``OVERRUNS``.
     - ``+test=workload`` (``FIGURE line_cycles``), ``+test=backtofront`` with its own line figure and the overrun count
     - passed on RTL, commit 5a74067
   * - R7
     - After reset or BIST both sets are cleared and the first swap waits for a display set that holds no rendered line, so readout either sends an extra background line or waits for ever.
     - medium
     - The display set starts out as sent after reset and after BIST, so the first line on ``pix_*`` is the first rendered line.
     - ``+test=reset_core`` and ``+test=bist``, each checking that the first word carries ``pix_line`` = 0 with no line before it
     - passed on RTL, commit 5a74067
   * - R8
     - Hold at ``B_DIN`` is up to 1.04 ns at slow, against a fastest clock-to-output of 0.345 ns, so each macro input needs two delay cells. Driving the 1,600 BIST data and mask pins one by one as well breaks the 10% cap on hold buffer area.
     - medium
     - The hold budget counts the fastest clock-to-output, the uncertainty and the clock OCV. ``BIST_DIN``, ``BIST_BM`` and the lane masks come from shared nets with hold fixed before the fan-out. Each macro shares its gate with its port flops, and the 0.3 ns macro clock lead is a tree target.
     - sign-off hold at slow and fast in func and bist, the hold-buffer area script
     - hold buffers 3.15% of cell area; hold at fast met in func, shift and bist on the final layout (runs/signoff_final.rst)
   * - R9
     - The read margin is about 0.9 ns rather than 1.2 ns. The rising access of 6.63 ns governs (6.96 ns derated), the capture scan flop needs 0.33 ns of setup and the clock OCV below the root costs 0.23 ns.
     - medium
     - The budget is restated, and the capture flops share the macro's clock gate.
     - sign-off setup at slow in func and bist on every ``DOUT`` capture path of the 14 macros
     - setup at slow met in func and bist on the final layout, every ``DOUT`` capture path included (runs/signoff_final.rst)
   * - R10
     - The 0.3 ns macro lead uses half of the 0.6 ns skew. A lead built from buffer stages shrinks to about 0.16 ns at fast, and insertion from the west pin is about 2.0 to 2.75 ns of the 3.0 ns cap.
     - medium
     - The lead is a designed offset of 0.3 ns within 0.05 ns at slow and at least 0.15 ns at fast, and the flops' spread is budgeted at 0.3 ns. The trunk from the west pin runs on Metal5 with strong buffers.
     - the skew and insertion script at slow, typical and fast, with each macro's offset and the flops' spread reported apart, sign-off timing at slow and fast in func and bist
     - after the clock balance stage, flops' spread 0.286, 0.216 and 0.215 ns, insertion 2.908, 1.865 and 1.288 ns and skew 0.530, 0.370 and 0.291 ns at slow, typical and fast, every macro clock pin inside the lead window at slow (0.261 to 0.350 ns) and positive at typical and fast, with the lead re-derived there (plan, section Macro input hold) (runs/backend_clock_eco.rst), passed
   * - S1
     - After ``rst_core_n`` alone nothing sends the configuration again, so ``span_ready`` never rises and the span port hangs.
     - high
     - The core's snapshots report configured at 0, and the ``hclk`` side answers by sending its held configuration. The resend carries the BIST start at 0, so a start is never repeated.
     - ``+test=reset_core``
     - passed on RTL, commit 5a74067
   * - S2
     - ``pix_ready`` reached only one register. When it wakes a gated readout, the output registers miss the edge and the same pixel word is sent twice.
     - high
     - ``pix_ready`` drives the output advance and the readout gate enable directly, within an input budget of 4.09 ns.
     - ``+test=idle``
     - passed on RTL, commit 5a74067
   * - S3
     - BIST is accepted while a rendered line is still unsent and spans of the next line have been accepted, so the line is lost and the spans meet cleared buffers.
     - high
     - Idle requires no unsent line and no queued span. A stop still swaps and sends the last line, and any accepted span is kept through BIST.
     - ``+test=bist``
     - passed on RTL, commit 5a74067
   * - S4
     - A ``STATUS`` read right after a BIST start returns the previous run's pass, because the start has not yet reached the core.
     - medium
     - The ``hclk`` side holds a pending flag and reports busy until a snapshot arrives that carries the start's tag. The tag toggles with every start, travels with the configuration and is echoed by the core once its BIST state reflects the start, which avoids the race of a snapshot taken before the start but captured after its acknowledge.
     - ``+test=bist``
     - passed on RTL, commit 5a74067
   * - S5
     - An asynchronous reset on one side changes held crossing data while the other clock is capturing it, so the captured configuration or snapshot is a mix.
     - high
     - Held crossing data registers have no reset, only the request and acknowledge flops are reset, and the clock gate that loads each held word stays shut while its own domain is in reset. The handshake is four-phase.
     - ``+test=reset_core +then=snapshot_hold``, ``+test=reset_ahb +then=config_hold``, the crossing check of sign-off
     - releases 1.0 to 2.1 reloaded each held word while its own reset was asserted, because every gate was held open in reset; zero-delay simulation shows it at some reset phases, and both tests fail on release 2.1's RTL. Both pass on release 3.0's RTL, and the crossing check passes on revision C's final layout (runs/revision_c_source.rst, runs/revision_c_signoff.rst)
   * - M1
     - The protocol model of the set roles accepts BIST after a line's end-of-line token has passed but before the swap, because the plan's idle rule (clear done, render drained, readout at a line boundary) ignores the pending swap. BIST then overwrites a rendered line that was never sent.
     - high
     - Idle also requires no pending swap and no unsent line, as in S3.
     - ``make model`` (the line roles model, with a variant on the plan's rule that must fail), ``+test=bist``
     - passed on RTL, commit 5a74067
   * - T1
     - Readout cleared a displayed word through depth port B at the same edge as its read through port A. The macro has no conflict handling between its ports, so on silicon the read would return undefined data, while the kit's simulation model returns the old value and hides it.
     - high
     - The clear of a word follows its read by one edge, and the end of the clear is reported one cycle later.
     - not visible in simulation with the kit's model; every bench run checks that the one-edge delay changes no pixel
     - fixed in RTL, commit e1c2d74
   * - T2
     - A register behind a closed clock gate never reaches its reset value when the reset starts low without an edge, as in simulation from a random start. The first run of the bench saw line control leave its clear at once, so ``span_ready`` rose 60 cycles after reset.
     - medium
     - Every clock gate is held open while its domain's reset is asserted.
     - every bench run, the gate-level simulation from random starts
     - passed on RTL, commit 5a74067
   * - T3
     - A span that waits in the queue for the swap, or a word that waits on ``pix_ready``, kept its unit's clock running for as long as the display stayed blanked, against the idle power budget.
     - medium
     - The queue's and the readout's gate enables count only the events that change their state.
     - the idle clock assertion in ``+test=idle``, the power script
     - passed on RTL, commit 5a74067

Selectable depth test
---------------------

The less-or-equal rule of release 1.1 (:doc:`interface`, Depth test rule, and :doc:`plan`, Selectable depth test) was worked through in the same way against the released specification, RTL, timing and clock-tree records. Cases that hold as planned are two spans on one word in the forwarding window at equal depth, a decal over a runway whose start depth was rounded down, the coarse drop with a stale rewrite and with a same-edge collision under the new rule, depth 0 and masked lanes, ``CTRL`` readback and ``ID``, ``rst_core_n`` alone with the resend inside the clear, ``hresetn`` alone, scan stitching, the gating share, the idle and partial-load power and the hold cell area.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 29 22 8

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - Status
   * - C1
     - ``depth_leq`` = 1, background 0x102030, one ``eol`` span over pixels 0 to 7 at depth 0xFFFFFF in red. The coarse entry 0xFFFFFF does not drop the block, every lane ties at 0xFFFFFF and writes red, but readout takes a stored 0xFFFFFF as never written and sends the background. Terrain clamped at far does the same.
     - medium
     - 0xFFFFFF stays the never-written marker under both rules: a new depth of 0xFFFFFF never wins, and the pixel is sent as the background. The model follows.
     - the case ``leq_far`` (its line 0 is this case, with spans clamped past far after it) under both rules in ``+test=hazard``, checked against the model
     - passed on the patched RTL (eco/rtl.patch)
   * - C2
     - Software stops the core in line 9, the swap after line 9 takes the rule (0), software then writes ``CTRL`` = 0x3, and the first line after the restart still renders strict-less, so its runway marking is missing. After a reset or BIST the rule of line 0 depends on whether the write came before the end of the clear, and an unreset core-side copy keeps the value from before ``rst_core_n`` while ``hresetn`` is held.
     - high
     - The rule is taken at ``line_start``, the first span's entry into setup, after the span port has opened on an arrived configuration. The copies at the coarse test and the lanes follow line control on every edge, and the core-side bit is reset by ``rst_core_n``.
     - ``+test=ahb`` (restart after a change while stopped in both directions, a write in mid-line, a sweep of 31 write times across the swap edge in which each line must follow one rule in every pixel), ``+test=random`` (restarts with spans waiting), ``+test=reset_core``, ``+test=reset_both``, ``+test=bist`` (writes during and after the clear), ``+test=reset_ahb``
     - passed on the patched RTL (eco/rtl.patch)
   * - C3
     - Copying the fan-in cones of the changed registers (the lanes' ``history_q[0]`` and ``write_enable``, the coarse test's ``survive`` loads) into the layout replaces about 1,100 to 1,200 released cells, the one-cycle compare-and-forward loop among them, with an unplaced area synthesis, against a patch of 50 to 150 cells.
     - medium
     - The layout patch is written at the decision nets: an equality term in each lane and at the drop, one AND-OR term ahead of the ``win`` and ``survive`` loads, and the new flops, about 200 cells. Equivalence with the patched synthesis proves it, and the ECO's goals on cells added, removed and moved are set from the patch's size.
     - the ECO sign-off's frozen, equivalence and goals checks, and setup at slow on the lane loop against its released slack
     - passed: the patch is 222 cells with two cells removed and none moved (runs/backend_depth_eco.rst), and the ECO's sign-off runs, frozen, equivalence and goals among them, ended SIGNOFF PASS (runs/release_1.1.rst)

Revision B
----------

The plan for revision B (:doc:`plan`, Revision B) was worked through against the requirements, the limits, revision A's run records and stage scripts, the own-check scripts and the sign-off tool's notes on ECOs and spares. Cases that hold as planned are the die area and utilization with spares (about 150 um2 a cluster moves utilization from 53.1% to about 53.3%), the cell ceiling, idle power and IR drop.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 29 22 8

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - Status
   * - D1
     - Placement, the tree stage and hold repair read one wire value of 0.173 fF/um. ``u_buf1.coarse_b_addr_d[0]`` was estimated at 455 um and 79 fF and routed at 1,181 um and 259 fF, a 2.6 times detour round the macro row at 1.27 times the capacitance per um. A perfect per-layer fit still estimates about 100 fF there, and a median check at global route passes on such a layout, because the guides follow the detour and revision A's misses were a tail of about 160 nets.
     - high
     - The single signal and clock values are fitted as well as the per-layer values. The bar is on the tail: every net within 15% of a slew or capacitance limit at sign-off had at least 0.8 of its extracted capacitance in the last repair before detailed routing, and the electrical and clock-pin slew checks pass on the routed database before any later stage.
     - the calibration record with the fitted values; the tail list on revision B's routed database; ``signoff run --only electrical,clocks`` on the routed database before any later stage
     - open: the fit is recorded (runs/wire_calibration.rst); on the routed database of the fourth route all 7 nets near a limit had estimates below 0.8 of their extraction and the electrical check failed one pin (runs/revision_b_flow.rst); the electrical and clock-pin slew checks pass on the final database after the clock stage and a last repair (runs/revision_b_clock.rst)
   * - D2
     - 1.5% of about 30,300 cells is about 50 clusters of nine, which only just covers 200 um at average density, and the extra clusters in the channel and the AHB corner need about 69. Release 1.1 used 120 XOR and XNOR gates in the lanes and the coarse test, against about 32 XNOR2 spares in the channel, and one extra load beside each forwarded bit already cost 0.11 to 0.16 ns of the loop.
     - high
     - Spares serve a change of a few tens of gates and one or two flops on a control or decision net, and a change inside the one-cycle loop needs a base-layer change. About 2% of the logic cells are spares, in about 70 clusters.
     - the spare list and grid check (distance from every logic cell to its nearest cluster), and the layout picture with the spares marked
     - passed on the placed and on the final database: 70 clusters, every logic cell within 180.4 um (runs/revision_b_flow.rst, runs/revision_b_placed.png, runs/revision_b_routed.png); on the final database every spare cell lies within 22.8 um of its cluster's middle, after the last repair moved five cells that earlier legalizations had taken up to 31.9 um away back to their clusters (runs/revision_b_clock.rst)
   * - D3
     - With a lead of 0.30 ns, a flop spread of 0.29 ns and a port group whose flops are the earliest, skew is 0.59 ns, over a bar of 0.57 ns, and a lead of 0.34 ns gives 0.63 ns, over the requirement. Revision A asked for at least 0.15 ns of lead at fast, where it measured 0.081 to 0.214 ns and the specification asks only for a positive lead.
     - high
     - Each port group's flop mean lies within 0.22 ns of the latest flop, so the spread stays within 0.27 ns. The lead at typical and fast need only be positive.
     - the clock-tree check at three corners on the routed database before any later stage
     - open: on the routed database before any later stage (fourth route) insertion 2.879 ns, skew 0.733 ns and spread 0.508 ns at slow, 24 of 44 macro pins outside the lead window (runs/revision_b_flow.rst); on the final database, after the clock stage, the last repair and the macro clock lead rounds on the routed database, insertion 2.896 ns, skew 0.493 ns and spread 0.270 ns at slow, every macro pin inside the lead window (0.252 to 0.339 ns) and positive leads at typical and fast (runs/revision_b_clock.rst)
   * - D4
     - Comparing revision A's placement hash in CI adds about 9.5 minutes to revision B's own flow and takes CI to 25 to 35 minutes, yet covers 3 of 23 databases. Revision B's changes (tree settings, corner scaling in shared procedures) touch the later ones, and the release 2.0 run builds revision B only, so a slip in revision A's tree database would first show when a metal change to revision A parts starts.
     - high
     - CI compares revision A's floorplan and grid hashes and a SHA-256 of every file and setting that its later stages read. When that digest changes, revision A is rebuilt from an empty build folder through the depth-test ECO, and its stage hashes must match before the next release.
     - CI's digest comparison, seen to fail once on a changed script; the recorded rebuild of revision A with its stage hashes
     - passed: the digest check is in CI and failed on the changed scripts; with the present digest, revision A rebuilt from an empty build folder (``make eco-synth depth-eco``, commit 2d225b8) gave all 23 stage databases equal to release 1.0's and the depth-test ECO database equal to release 1.1's (runs/revision_a.rst, section Rebuild with the revision B scripts)
   * - D5
     - A spare flop with its clock pin on a tie cell makes the gating check exit 1, since it traces the pin to ``sg13g2_tielo``, and the scan-shift check requires every ``sg13g2_sdf*`` cell to be in a chain, so about 70 spare flops fail it.
     - medium
     - The two checks count spare flops apart by name. Spare flops are not dont_touch.
     - both checks on revision B's final netlist
     - passed: on revision B's final database the gating check counts 8,174 of 8,197 flops behind gates with the 70 spare flops apart, and the scan-shift check passes with the spares out of the chains (``make b-own-checks``, runs/revision_b_clock.rst)
   * - D6
     - Port B of the set 1 coarse macro takes its address from the fine walk's rewrite address or the readout's clear address, both north of the set 1 depth strip, so holding the multiplexer beside the macro makes 17 input nets cross the strip instead of 8 outputs. Revision A's worst such net ran from y = 658 um to y = 223 um over 1,181 um.
     - medium
     - The crossing nets take a planned path through a gap of the strip, with drivers sized for their length, and their routed length at global route is checked against their Manhattan length.
     - the global-route length check, and the worst paths into the set 1 coarse macro at slow
     - passed on the second routed database: every one of the 64 crossing segments is within 1.14 times its Manhattan length at global route, the worst path into the port B registers keeps +2.486 ns at slow through its crossing buffer and the worst into the port B pins +6.568 ns (runs/revision_b_flow.rst); on the final database, by the flow's timer on its slow extraction, the worst path into the port B registers keeps +2.34 ns (``u_buf1.coarse_b_addr_q[5]``) and the worst into the port B pins +6.55 ns (``B_WEN``) (runs/revision_b_clock.rst)

Line blank (release 2.1)
------------------------

The plan for the line blank (:doc:`plan`, Line blank) was worked through against the requirements, the whole plan, the released RTL and release 1.1's patch, the crossing constraints, revision B's run records and the sign-off tool's notes on ECOs, spares and the ``[frozen]`` table. Cases that hold as planned are the edge at which readout takes ``blank`` (with ``BACKGROUND``, and the next line start only after the end-of-line word, so no line is partly blanked), each reset alone and both together, a ``CTRL`` write during a transfer, the first line after each reset, BIST and ``test_mode``, the clusters near the AHB corner and in the east, the load of a few hundred um of new wire against the drive of the smallest cells, and the gating and scan-shift checks, which count a used spare flop as an ordinary flop.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 29 22 8

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - Status
   * - E1
     - The crossing exceptions pick the held configuration word by instance name (``u_cdc.cfg_data_q*``). A spare flop keeps its ``spare_NN_flop`` name, so its path into the core's copy would be timed as an ordinary ``hclk`` to ``clk_core`` path, with hold at fast near -0.5 ns and setup against edges as close as 0.1 ns. Renaming the spare would count as one cell removed and one added against goals of 0.
     - high
     - Spares keep their names. The patch's mode constraints read the released ones and add the spare flop of the held word to that word's max-delay and hold exceptions, with their reason, and the configuration names the flop in the word's crossing entry.
     - the sign-off's crossing, exception and slack checks on the patched database; the patch's constraint files
     - passed: ``constraints/blank/`` adds ``spare_12_flop`` to the held word's exceptions in func and bist with their reason, the configuration names it in the word's crossing entry, and the recorded sign-off run of the patched database passes crossings (8 of 8), exceptions and slack (setup +0.331 ns at slow, hold +0.038 ns at fast) (runs/blank_signoff.rst)
   * - E2
     - Stitching a spare flop into the nearest chain can put an ``hclk`` flop ahead of a ``clk_core`` flop, and the shift constraints time both as one 40 ns clock with no lockup latch, so hold at fast would be about -0.5 ns. A stitch between two synchronizer stages would also fail the crossing check.
     - high
     - Each spare flop joins a chain of its own clock, behind the nearest flop of the same gate, never between synchronizer stages.
     - the scan-shift check through every chain with the new lengths; hold in shift at fast
     - passed: the four spare flops follow flops of their own gates in chains 8, 8, 1 and 7 (981, 981 and 356 flops), the scan-shift check passes through every chain on the patched netlist, and hold in shift at fast is +0.038 ns in the sign-off run. The held bit's functional path into the core's copy, timed in shift since the crossing exceptions are off there, needed a chain of ten spare gates for hold (runs/blank_eco.rst)
   * - E3
     - The set 0 depth port B leads keep 0.002 ns to their window, hold +0.038 ns against +0.03 ns and the spread 0.270 of 0.30 ns. Revision B's last repair swapped no clock cell yet moved set 1 depth port A leads by up to 0.037 ns through rerouting, and a metal-only change can neither swap clock cells nor add pads or hold cells.
     - medium
     - Only new and changed nets are routed, with every other wire held and clock nets never released. Tree, hold and slew are measured on the patch's own extraction before sign-off, and a lead that leaves its window while skew, hold and the margins hold is listed with its figure.
     - the own clock-tree check at three corners on the patched database against release 2.0's; the hold goal of the patch's configuration
     - passed: insertion, skew and spread are release 2.0's at every corner (2.896, 0.493 and 0.270 ns at slow), no macro lead moved by more than 0.001 ns and the set 0 depth port B group keeps 0.252 ns at slow; no clock net was rerouted beyond the four leaves that took a new sink, and hold is +0.038 ns at fast against the goal of +0.03 ns (runs/blank_eco.rst)
