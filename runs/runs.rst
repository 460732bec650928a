Runs
====

Each row is one run of the flow on the full RTL, with its record where it decided
something. Setup is the worst slack at slow and hold the worst at fast, both with
ideal clocks until the clock tree is built. Area is the placed standard-cell area
without the macros.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - setup WNS (ns)
     - setup TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - first CI flow
     - 5a74067
     - detailed placement, floorplan check failed
     - 0.08
     - 0.00
     - -0.25
     - not routed
     - not run
     - 877,513
     - placement_first_rtl.rst
   * - CI flow after the floorplan check change
     - 5a74067
     - detailed placement, every check passed
     - 0.08
     - 0.00
     - -0.25
     - not routed
     - not run
     - 877,513
     - ci_flow_checks.rst
   * - CI from a clean clone, SPAN_QUEUE_DEPTH 4
     - 2978d9a
     - detailed placement, every CI check passed in 15 minutes, exit 0
     - 0.44
     - 0.00
     - -0.25
     - not routed
     - not run
     - 2,388,423 with macros, 50% of the core
     - this table
   * - routed, back end and first sign-off run
     - 9a0af1d
     - routed and streamed; sign-off run unfinished
     - -0.622 (sign-off timing step), -0.379 (back end)
     - see the records
     - -0.226 at slow in bist, -0.100 at fast
     - 0
     - 0 router violations, 11 antenna nets; DRC not finished
     - 2,549,329 with macros, 54% of the core
     - backend_route.rst, signoff_first_routed.rst
   * - H-tree clock, first route
     - 33b4859
     - routed, before the repair stage
     - 0.133 (back end)
     - 0.000
     - -0.123 at fast
     - 0
     - 0 router violations, 15 antenna nets
     - 2,502,344 with macros, 53% of the core
     - backend_clock_tree.rst
   * - H-tree, macro pins off during the tree
     - 33b4859
     - routed, before the repair stage
     - -0.106 (back end)
     - -0.106
     - -0.163 at fast
     - 0
     - 0 router violations, 11 antenna nets
     - not recorded
     - backend_clock_tree.rst
   * - H-tree, gate and buffer cleared together
     - 33b4859
     - routed, before the repair stage
     - -0.061 (back end)
     - -0.061
     - -0.099 at fast
     - 0
     - 0 router violations, 11 antenna nets
     - not recorded
     - backend_clock_tree.rst
   * - H-tree, gate buffers beside their gates
     - 33b4859
     - routed, before the repair stage
     - 0.221 (back end)
     - 0.000
     - -0.176 at fast in bist, -0.056 in func
     - 0
     - 0 router violations, 20 antenna nets
     - 2,498,713 with macros, 53% of the core
     - backend_clock_tree.rst
   * - repair stage and sign-off run
     - 33b4859
     - repaired, streamed, full sign-off run
     - +0.088 (sign-off timing step)
     - 0.000
     - +0.007 at fast in bist
     - 0
     - 0 router violations, 0 antenna nets, 0 DRC errors
     - 2,498,713 with macros, 53% of the core (before the repair stage)
     - signoff_routed.rst
   * - closure stage, four rounds, and sign-off run
     - 33b4859
     - closed, streamed, full sign-off run
     - +0.172 (sign-off timing step)
     - 0.000
     - +0.028 at fast
     - 0
     - 0 router violations, 0 antenna nets, 0 DRC errors
     - 934,879 standard cells (hold-area check)
     - backend_close.rst, signoff_paths.rst
   * - final ECO stage, three rounds, and sign-off run
     - 33b4859
     - final, streamed, full sign-off run, SIGNOFF PASS
     - +0.150 (sign-off timing step)
     - 0.000
     - +0.031 at fast
     - 0
     - 0 router violations, 0 antenna nets, 0 DRC errors
     - 936,109 standard cells (hold-area check)
     - backend_final_eco.rst, signoff_final.rst, signoff_paths.rst, power_ir.rst
   * - clock balance stage, three rounds, and sign-off run
     - 33b4859
     - final, streamed, full sign-off run, SIGNOFF PASS, every own check passing
     - +0.173 (sign-off timing step)
     - 0.000
     - +0.025 at fast
     - 0
     - 0 router violations, 0 antenna nets, 0 DRC errors
     - 937,007 standard cells (hold-area check)
     - backend_clock_eco.rst, signoff_final.rst, signoff_paths.rst, power_ir.rst
   * - release 1.0 at 953fb1f: ``make signoff``, then ``signoff run --release`` in a clean checkout
     - 33b4859
     - final, SIGNOFF PASS in both runs (31 passed in the release run), every own check passing
     - +0.173 (sign-off timing step)
     - 0.000
     - +0.025 at fast
     - 0
     - 0 router violations, 0 DRC errors (extra rules in the run of ``make signoff`` only)
     - 937,007 standard cells (hold-area check)
     - release_1.0.rst
   * - release 1.0.1 at 25df1d2: ``make signoff`` from an empty build folder, then ``signoff run --release`` in a clean checkout
     - 33b4859 (two assertion guards after it, no netlist change)
     - final, every stage database and the GDS equal to release 1.0's, SIGNOFF PASS in every sign-off run (31 passed), every own check passing
     - +0.173 (sign-off timing step)
     - 0.000
     - +0.025 at fast
     - 0
     - 0 router violations, 0 DRC errors (extra rules in the run of ``make signoff`` only)
     - 937,007 standard cells (hold-area check)
     - release_1.0.1.rst
   * - release 1.1, first layout patch of the depth test (``make depth-eco``) on the release 1.0.1 database, at 48a6496
     - eco/rtl.patch on 33b4859
     - ECO stage routed and extracted, not signed off; 31 nets of the patch were left without a wire, which the stage did not see
     - +0.002 (stage timer, lane 3)
     - 0.000
     - +0.043 at fast
     - 0
     - 0 router violations, 0 antenna nets, DRC not run
     - 220 cells added, 2 removed
     - backend_depth_eco.rst
   * - release 1.1, third version of the layout patch (every net routed, lanes 2 and 3 joined through ``sg13g2_a21oi_2``), with the ECO's sign-off run, at 4f38b8e
     - eco/rtl.patch on 33b4859
     - final ECO database, SIGNOFF PASS (31 passed), every own check passing
     - +0.062 (sign-off timing step; +0.047 at the stage's timer)
     - 0.000
     - +0.025 at fast
     - 0
     - 0 router violations, 0 antenna nets, 0 DRC errors
     - 940,264 standard cells (hold-area check), 224 cells added and 2 removed by the sign-off's count
     - backend_depth_eco.rst, release_1.1.rst
   * - release 1.1 at 4f38b8e: ``make eco-signoff`` from an empty build folder, then ``signoff run --release`` on the ECO's configuration, in a clean checkout
     - eco/rtl.patch on 33b4859
     - release database equal to release 1.0's, ECO database equal to the recorded one, SIGNOFF PASS in every sign-off run (32 passed), every own check passing
     - +0.062 (sign-off timing step)
     - 0.000
     - +0.025 at fast
     - 0
     - 0 router violations, 0 DRC errors
     - 940,264 standard cells (hold-area check)
     - release_1.1.rst
   * - revision B, first tree (``make b-cts``)
     - eco/rtl.patch on 33b4859
     - tree stage, readout gate 1,426 um from its far flops, groups lifted to 3.7 ns
     - -3.104
     - -3.110
     - +0.043 at fast
     - not routed
     - not run
     - 838,474 placed (with spares)
     - revision_b_flow.rst
   * - revision B, readout gate split, pix_ready cone pulled east, enables buffered again
     - eco/rtl.patch on 33b4859
     - tree stage
     - +0.010
     - 0.000
     - +0.043 at fast
     - not routed
     - not run
     - 838,474 placed (with spares)
     - revision_b_flow.rst
   * - revision B, first route (extracted, before any later stage)
     - eco/rtl.patch on 33b4859
     - detailed route, clock tree 2.818 / 0.670 ns insertion / skew at slow
     - +0.105
     - 0.000
     - -0.050 at fast (func), -0.051 (bist)
     - 0
     - 0 router violations, 16 antenna nets
     - 947,307
     - revision_b_flow.rst, wire_calibration.rst
   * - revision B, second route and its repair stage
     - eco/rtl.patch on 33b4859
     - repair stage on the routed database, clock tree 2.803 / 0.659 ns at slow before it
     - +0.462 routed, +0.494 after repair (repair stage's timer)
     - 0.000
     - -0.082 at fast in bist routed, +0.031 after repair
     - 0
     - 0 router violations, 1 antenna net routed, 0 after repair
     - 957,914 routed, 958,718 after repair
     - revision_b_flow.rst
   * - revision B, third route: leaf buffers for branch flops, scan ports buffered (dropped)
     - eco/rtl.patch on 33b4859
     - route checks, clock tree 2.923 / 0.753 ns insertion / skew at slow
     - not measured
     - not measured
     - not measured
     - 0
     - 0 router violations, 0 antenna nets
     - not recorded
     - revision_b_flow.rst
   * - revision B, fourth route: second route's settings with the scan ports buffered (head of main)
     - eco/rtl.patch on 33b4859
     - route checks, clock tree 2.879 / 0.733 ns insertion / skew at slow
     - +0.134 after the repair on global routes
     - not measured
     - +0.096 after the repair on global routes
     - 0
     - 0 router violations, 1 antenna net
     - not recorded
     - revision_b_flow.rst
   * - revision B, clock-pin slew stage: leaves made buf_16 in place; leaves moved with copies a stage deeper; a copy fed from a delay pad (all dropped)
     - eco/rtl.patch on 33b4859
     - clock-pin slew stage and, for the last, the first balance round
     - -0.413 (copies a stage deeper), +0.475 and +0.334 for the others (stage timer)
     - not measured
     - -0.130 at fast (copies a stage deeper), +0.018 and +0.035 for the others (stage timer)
     - 0
     - 0 router violations, 0 antenna nets
     - not recorded
     - revision_b_clock.rst
   * - revision B, fourth route with the clock stage, last repair and port net names (final database of commit 9a4a102)
     - eco/rtl.patch on 33b4859
     - recorded sign-off run, SIGNOFF PASS, 30 passed; own clock-tree check missed at slow (skew 0.642 ns, 13 macro leads)
     - +0.327 (sign-off)
     - 0.000
     - +0.035 at fast (sign-off)
     - 0
     - 0 router violations, DRC 3 of 3 items
     - 962,253
     - revision_b_signoff.rst
   * - revision B, fourth route with the clock stage, last repair with the spare step, macro clock lead rounds and port net names (final database of commit f49a8f7)
     - eco/rtl.patch on 33b4859
     - recorded sign-off run, SIGNOFF PASS, 30 passed; own clock-tree check passed at every corner (skew 0.493 ns at slow)
     - +0.331 (sign-off)
     - 0.000
     - +0.038 at fast (sign-off)
     - 0
     - 0 router violations, DRC 3 of 3 items
     - 962,628
     - revision_b_signoff.rst, revision_b_clock.rst
   * - release 2.0: revision B from an empty build folder in a clone of commit d6dea6b (runs brought forward from 376efb0 and f49a8f7)
     - eco/rtl.patch on 33b4859
     - ``make signoff`` and two ``--release`` runs, SIGNOFF PASS, 31 passed; 22 databases equal to the workspace's
     - +0.331 (sign-off)
     - 0.000
     - +0.038 at fast (sign-off)
     - 0
     - DRC 3 of 3 items
     - 962,628
     - release_2.0.rst
   * - release 2.0: a clean clone of commit 69b84da, empty build folder, ``make signoff`` then ``--release`` in one script
     - eco/rtl.patch on 33b4859
     - ``make signoff`` (SIGNOFF PASS, 31 passed, every own check) and ``--release`` (SIGNOFF PASS, 31 passed); 22 databases equal to the workspace's
     - +0.331 (sign-off)
     - 0.000
     - +0.038 at fast (sign-off)
     - 0
     - DRC 3 of 3 items
     - 962,628
     - release_2.0.rst
   * - revision A rebuilt from an empty build folder with the revision B scripts (commit 2d225b8)
     - 33b4859, eco/rtl.patch for the depth-test ECO
     - depth-test ECO database, 23 stage databases equal to release 1.0's
     - as released
     - as released
     - as released
     - 0
     - as released
     - as released
     - revision_a.rst
   * - release 2.1: the line blank patched into release 2.0's final database with spare cells (``make blank-eco``, scripts of commit 5e013b7), three route rounds and an antenna round
     - eco/blank/rtl.patch on eco/rtl.patch on 33b4859
     - routed patch, 33 spare cells, 0 cells added, removed, moved or resized, 92 nets rerouted
     - +0.331 (sign-off)
     - 0.000
     - +0.038 at fast (sign-off)
     - 0
     - routing 6 of 6 items
     - 962,628
     - blank_eco.rst
   * - release 2.1: recorded sign-off run and every own check on the patched database (fcf4f39c23ce...)
     - eco/blank/rtl.patch on eco/rtl.patch on 33b4859
     - ``signoff run signoff/hilsa_zb_blank.toml --record``, SIGNOFF PASS, 31 passed; ``make blank-own-checks`` all passed
     - +0.331 (sign-off)
     - 0.000
     - +0.038 at fast (sign-off)
     - 0
     - DRC 3 of 3 items
     - 962,628
     - blank_signoff.rst
   * - release 2.1: clean clone of e649522 from an empty build folder, ``make signoff`` (revision B and the patch, both sign-off runs, every own check on both), then both ``--release`` runs, on 8 threads
     - eco/blank/rtl.patch on eco/rtl.patch on 33b4859
     - both databases equal to the recorded ones; ``signoff run signoff/hilsa_zb_blank.toml --release``: SIGNOFF PASS, 32 passed; ``signoff run signoff/hilsa_zb_b.toml --release``: SIGNOFF PASS, 31 passed
     - +0.331 (sign-off)
     - 0.000
     - +0.038 at fast (sign-off)
     - 0
     - DRC 3 of 3 items
     - 962,628
     - release_2.1.rst
   * - revision C: release 3.0's source on revision B's stage scripts and settings, 8 threads (``make c-gds``)
     - revision_c/rtl.patch on eco/blank/rtl.patch on eco/rtl.patch on 33b4859
     - final database, GDS and views; recorded sign-off run SIGNOFF PASS, 30 passed
     - +0.467 (sign-off)
     - 0.000
     - +0.041 at fast (sign-off)
     - 0
     - DRC 3 of 3 items
     - 962,786
     - revision_c_flow.rst, revision_c_signoff.rst
   * - revision C on the mended source, revision B's rules as at 36a70b6, 8 threads (``make c-gds``), stopped in detailed routing
     - revision_c/rtl.patch (36a70b6) on eco/blank/rtl.patch on eco/rtl.patch on 33b4859
     - global route; rebuffer chains of up to 35 cells on the fine walk's gate enable
     - -1.943 (global routes, after repair)
     - not read
     - +0.094
     - 0
     - not run
     - not measured
     - revision_c_flow.rst
   * - the same with the rebuffer chains taken out after each setup repair, stopped in detailed routing
     - the same
     - global route; fine walk's gate enable driven by an ``sg13g2_nand4_1`` over a long wire
     - -0.416 (global routes, after repair)
     - not read
     - +0.092
     - 0
     - not run
     - not measured
     - revision_c_flow.rst
   * - revision C on the mended source with the flow of cbafcf1 (chains taken out, strong buffers beside distant enable drivers), 8 threads, stopped at the start of the second macro clock lead round; ``make c-gds`` goes on from the last finished stage's database
     - the same
     - first macro clock lead round
     - +0.304 (extracted)
     - 0.000
     - +0.031 at fast
     - 0
     - router 0
     - 968,021 (without fill, after the second balance round)
     - revision_c_flow.rst
   * - the same run continued from the second macro clock lead round to the final database, GDS and views; sign-off run stopped in its DRC step
     - the same
     - final database; sign-off ``clocks`` failed (4 flop clock pins of one leaf over 150 ps at typical, 151.99 ps worst), own clock-tree check at slow missed the flop spread (0.333 ns) and 14 macro clock pins
     - +0.304 (extracted)
     - 0.000
     - +0.031 at fast
     - 0
     - router 0; sign-off DRC not reached
     - 969,483 (own hold-cell check)
     - revision_c_flow.rst
   * - the same with the clock trim stage and a third macro clock lead round (commit 95f14a9), 8 threads, ``make c-gds``
     - the same
     - final database, GDS and views; recorded sign-off run SIGNOFF PASS, 30 passed; ``make c-own-checks`` all passed
     - +0.314 (sign-off)
     - 0.000
     - +0.0315 at fast (sign-off)
     - 0
     - DRC 3 of 3 items
     - 969,432
     - revision_c_flow.rst, revision_c_signoff.rst
   * - the same with the diode stage after the third lead round and lead rounds 4 to 6, each followed by the diode stage (commit 499a20c), 8 threads, ``make c-gds``
     - the same
     - final database, GDS and views; strict antenna check passed (no marker); no sign-off run; lead window missed on ``u_buf0.u_depth_b_gate`` (0.236 to 0.355 ns)
     - +0.311 (extracted)
     - not read
     - +0.041 at fast
     - 0
     - router 0; sign-off DRC not run
     - not measured
     - revision_c_antenna.rst
   * - diode stage trials on that layout's routed database, 4 threads: as at 499a20c (ideal clocks), with propagated clocks, and four ways of keeping a macro clock row's spread
     - the same
     - diode stage; the propagated version leaves func hold at +0.010 ns at fast, and no trial kept the rows' spread
     - +0.338 (extracted, propagated version)
     - not read
     - +0.010 at fast (propagated version)
     - 0
     - router 0
     - not measured
     - revision_c_antenna.rst
