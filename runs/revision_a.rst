Revision A: releases and status
===============================

Revision A is the layout of releases 1.0, 1.0.1 and 1.1. This record keeps the account of its releases, its measured figures against the targets and its status as they stood when release 1.1 was signed off, at commit c41f394.

Releases
--------

The sign-off run on the final layout, ``signoff run signoff/hilsa_zb.toml -j 8 --record``, ended SIGNOFF PASS with 30 checks passed, DRC (0 errors, density not checked), LVS and the rebuilt hand-off views among them (runs/signoff_final.rst), and every own check of ``make signoff`` passes on that layout, the clock-tree check at all three corners included; signoff/pending is empty. Release 1.0 is commit 953fb1f. In a clean checkout of that commit, ``make signoff`` ended with exit status 0 and then ``signoff run signoff/hilsa_zb.toml --release -j 8`` ended SIGNOFF PASS with 31 checks passed, the lock included, every figure equal to runs/signoff.csv (runs/release_1.0.rst, which also says how that checkout's build folder was filled and what the release run left out: the kit's extra DRC rules, which the run of ``make signoff`` just before it passed on the same GDS). Release 1.0.1 is commit 25df1d2, with the design, layout and figures of release 1.0: the back-end procedures are defined once in procedure files by purpose, the floorplan writes the frozen outline as numbers, and two RTL assertions wait for the first reset. In a clean checkout of that commit whose build folder began empty, ``make signoff`` rebuilt every stage database with release 1.0's SHA-256, and the GDS with release 1.0's once its dates are set alike; its sign-off run and ``signoff run signoff/hilsa_zb.toml --release -j 8`` each ended SIGNOFF PASS with 31 checks passed, every figure equal to runs/signoff.csv, and every own check passed (runs/release_1.0.1.rst). Release 1.1 is commit 4f38b8e. It adds the less-or-equal depth test (``CTRL.depth_leq``, ``ID`` 0x485A0101) as a functional ECO on release 1.0.1's routed database: 222 cells written at the decision nets, two removed, none moved. In a clean checkout of that commit whose build folder began empty, ``make eco-signoff`` rebuilt the release database with release 1.0's SHA-256, applied the ECO, built its views, and its sign-off run and every own check passed (exit status 0); ``signoff run signoff/hilsa_zb_eco.toml --release -j 8`` ended SIGNOFF PASS with 32 checks passed, setup +0.062 ns at slow and hold +0.025 ns at fast (runs/release_1.1.rst).

Targets and results
-------------------

Unless a row says otherwise, the figures come from the RTL frozen at 33b4859 and the back end built from it at commit 73e54c0, clock balance stage included (``make close``, ``make gds``, then ``make backend-checks``, ``make power-budgets``, ``make power-reports``, ``make ir-reports`` and the other own checks), and from ``signoff run signoff/hilsa_zb.toml -j 8 --record --out build/signoff/final2`` on that layout (runs/signoff_final.rst, runs/backend_clock_eco.rst, runs/power_ir.rst, runs/signoff_paths.rst). The release runs at commit 953fb1f, ``make signoff`` and ``signoff run signoff/hilsa_zb.toml --release -j 8`` in a clean checkout, measured the same figures (runs/release_1.0.rst); the mutant rows there read 28 of 30 and 15 of 20. The release runs of release 1.0.1 at commit 25df1d2 measured them again on a layout rebuilt from an empty build folder, with mutants at 29 of 30 and 15 of 20 and coverage at 765 of 765 lines and 289 of 289 branches (runs/release_1.0.1.rst).

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - run
   * - clk_core setup
     - 8.70 ns at slow 1.08 V 125 C, 5% OCV
     - +0.173 ns at slow (func, bist)
     - sign-off timing step
   * - hold
     - at slow and fast in every mode
     - +0.025 ns at fast in func, shift and bist
     - as above
   * - hclk
     - 20.0 ns
     - met
     - as above
   * - line time, workload
     - at most 1,550 cycles
     - 1,448 cycles (MAX_LINE_CYCLES)
     - ``+test=workload``, sign-off bench
   * - readout time
     - at most 480 cycles
     - 480 cycles
     - as above
   * - back-to-front scene
     - reported, outside the envelope
     - 1,632 cycles, counted as overruns
     - ``+test=backtofront``, as above
   * - logic cells
     - about 30,000
     - 30,111 at SPAN_QUEUE_DEPTH 4 (31,556 at 8)
     - ORFS synthesis, doc/plan.rst section Cells
   * - bench, coverage
     - every run passes, 90% of lines and branches
     - 12 of 12 runs, 765 of 765 lines, 289 of 289 branches at release 1.0.1 (757 and 283 before its simulation-only assertion guards)
     - sign-off bench and coverage steps
   * - mutants
     - 26 of 30, 14 of 20 in control
     - 29 of 30 (two more proved equivalent), 15 of 20; 28 of 30 in the run before, the score following how many proofs end in their minute
     - sign-off mutant step, runs/mutants.rst
   * - outline
     - about 2:1 at 53%
     - core 3076.80 x 1538.46 um, die 3157.44 x 1621.62 um (5.12 mm2), 53% routed with macros
     - runs/rtl_freeze.rst
   * - routing
     - no overflow, no violation
     - 0 overflow, 0 router violations, 0 antenna nets; sign-off DRC 0 errors (density not checked)
     - runs/backend_clock_eco.rst, sign-off DRC step
   * - electrical
     - Liberty and SDC slew, capacitance, fanout 8; a buffer at each port
     - pass: no pin over, worst macro output 52.7 fF of 64 at slow, every switching port buffered
     - sign-off electrical step
   * - insertion delay
     - at most 3.0 ns
     - 2.908 ns slow, 1.865 typical, 1.288 fast
     - ``make backend-checks`` on the clock balance stage's corner parasitics
   * - skew
     - at most 0.6 ns over every clk_core sink
     - 0.530 ns slow, 0.370 typical, 0.291 fast
     - as above
   * - flop spread
     - 0.3 ns budget of the plan
     - 0.286 ns slow, 0.216 typical, 0.215 fast
     - as above
   * - macro clock lead
     - 0.3 ns within 0.05 at slow, positive at typical and fast (doc/plan.rst, Macro input hold)
     - 44 of 44 pins in the window at slow (0.261 to 0.350 ns), 0.146 to 0.256 ns at typical, 0.081 to 0.214 ns at fast
     - as above
   * - port skew
     - 0.5 ns with macros
     - 0.183 ns at slow, met at every corner
     - sign-off clocks step
   * - clock-pin slew
     - 150 ps at typical
     - 112.58 ps worst, 0 of 8,191 pins over
     - sign-off clocks step
   * - clock gating
     - at least 95% of flops behind gates
     - 99.72% (8,168 of 8,191)
     - ``make backend-checks``
   * - hold buffer area
     - under 10% of cell area
     - 3.15% (1,806 cells, 29,491 um2 of 937,007)
     - as above
   * - TopMetal2 spacing
     - 5 um beside a line over 5 um wide
     - 0 pairs closer
     - as above
   * - idle power
     - standard cells at most 15% of full load
     - 4.95% (2.264 of 45.756 mW)
     - ``make power-budgets``, ``make power-reports``, typical SPEF, typical corner, clocks propagated
   * - partial-load power
     - at most 55% of full load with macros
     - 31.02% (18.274 of 58.904 mW)
     - as above
   * - IR drop
     - 2% of the supply per rail at 1.25 times full-load power (1.6% at full load)
     - 0.294% VDD, 0.249% VSS at 58.904 mW (0.368% and 0.311% at 1.25 times); sign-off IR step 0.260% at its own 50.926 mW
     - ``make ir-reports``, sign-off IR step
   * - grid current density
     - DC limits of the kit's technology LEF
     - pass, worst 22.1% of its limit (a Metal1 cell pin shape), TopMetal2 2.9%
     - ``make current-density`` on the sign-off grid currents
   * - scan shift
     - every chain shifts, no macro enabled
     - 9 chains pass on the final netlist
     - ``make scan-sim``
   * - memory BIST
     - both sets from the AHB registers
     - passes on the final netlist, done 89.7 us after the start, BIST_FAIL 0
     - ``make bist-gatesim``
   * - Liberty views
     - within 10 ps of flat timing
     - setup, hold and latency within 0.01 ps, clock to output within 0.58 ps at each corner
     - ``make views``, ``make views-check``
   * - four-state
     - no control output unknown after reset
     - passes on RTL and on the final netlist
     - ``make four-state``
   * - release
     - ``make signoff`` and ``signoff run --release`` from a clean checkout, SIGNOFF PASS
     - SIGNOFF PASS, 31 passed (lock included), at commit 953fb1f (release 1.0); the same at commit 25df1d2 (release 1.0.1), from a build folder that began empty, with every stage database and the GDS equal to release 1.0's
     - ``signoff run signoff/hilsa_zb.toml --release -j 8``, runs/release_1.0.rst, runs/release_1.0.1.rst
   * - release 1.1 (depth test ECO)
     - ``make eco-signoff`` and ``signoff run signoff/hilsa_zb_eco.toml --release`` from a clean checkout, SIGNOFF PASS, every own check on the ECO database
     - SIGNOFF PASS, 32 passed (record included), in the sign-off run of ``make eco-signoff`` and in two ``--release`` runs at commit 4f38b8e from a build folder that began empty; every own check passed and ``make eco-signoff`` ended with exit status 0
     - ``make eco-signoff``, runs/release_1.1.rst


Status
------

The RTL is frozen at commit 33b4859 (runs/rtl_freeze.rst). The design is flat, so flat timing across a hierarchy does not apply. Open items stand in signoff/pending with their figures, and the project's own rows there carry keys without a colon.

* Clock tree, own check: passes at every corner since the clock balance stage (runs/backend_clock_eco.rst); the flops' spread at slow is 0.286 ns of the 0.3 ns budget, so a later change to the tree has 14 ps of room there.
* The cause of the long nets and far leaves lies before routing: the platform's layer values under-state Metal5 capacitance here (1.7 times on average and more on dense nets, by the later calibration in runs/wire_calibration.rst), so placement, the clock tree and the repairs before routing saw those nets at a third of their load (runs/backend_close.rst).
* The closure stage writes its fast SPEF at the fast scale factors divided by the slow ones (``extract_corners_fast_by_ratio`` in flow/parasitics_procs.tcl), as if ``adjust_rc`` compounded, which it does not, so its fast capacitance is about 12% low. Its rounds and the first round of the final ECO stage read that file, and the repair stage reads the nominal SPEF at both corners. The later stages write their fast SPEF with the right factors (``extract_corners``), and the sign-off extracts its own. The old procedure stays so that the release databases stay reproducible; on the closure stage's databases it made hold at fast look 2 to 16 ps worse in func and bist than the right parasitics do, and 1.6 ps better in shift on its input (runs/release_1.0.1.rst).
* The slow and fast SPEF views scale the kit's single nominal extraction (its rules file has no corners), so they are estimates.
* The sign-off ``power_mw`` averages the whole bench run and is lower than the project's full-load figure, which averages four lines at the display's line rate; runs/power_ir.rst takes the difference apart.
* Release 1.1 (the less-or-equal depth test, doc/interface.rst section Depth test rule) is a functional ECO on the release 1.0.1 database. Its RTL and testbench patches under eco/ pass on the patched copy: 12 of 12 runs, 776 of 776 lines and 289 of 289 branches, mutants 29 of 30 and 15 of 20 (the released survivors under new numbers, runs/mutants.rst). The layout patch (``make depth-eco``, runs/backend_depth_eco.rst) adds 222 cells, six scan flops among them, removes two NAND2 cells and moves none. ``signoff run signoff/hilsa_zb_eco.toml -D eco=<folder> -j 8 --record`` on it ended SIGNOFF PASS with 31 checks passed, frozen, equivalence, goals, DRC and LVS among them, setup +0.062 ns at slow (lane 3's compare-and-forward loop, 0.173 ns released), hold +0.025 ns at fast; every own check passes on it (runs/release_1.1.rst). The patch's first two versions left some of its nets without a wire, which the stage's reports did not show and the sign-off's routing, parasitics and LVS steps did; the stage now tests for it.
* The abstract LEF, the Liberty views of the three corners and the SDC of each mode are committed under views/ by ``make release-views`` and compared by the sign-off's rebuilt check, which passed (7 of 7) in the recorded run on the final layout; the GDS, netlist and SPEF views stay out of the repository and are listed in views/listed_views.txt with their size and checksum. Release 1.0 (commit 953fb1f) carries these views; runs/release_1.0.rst records its runs.

Rebuild with the revision B scripts
-----------------------------------

Since revision B, the stage scripts take their paths and settings through ``flow/revision_a.tcl`` and ``flow/revision_b.tcl``, and the digest of the 49 files that revision A's later stages read changed (runs/revision_a_digest.txt; its value at release 1.1 is in runs/revision_a_digest_1.1.txt). With those files, revision A was rebuilt from an empty build folder in a clone of the repository at commit 2d225b8 (``git status`` empty, the build folder a plain folder inside the clone): ``make eco-synth depth-eco`` on 8 threads, pinned to 8 of the 15 cores while revision B ran on the others, from 00:30 to 02:56 UTC on 2026-12-28 (2 h 26 min). ``python3 scripts/stage_hashes.py runs/release_1.0_stages.sha256`` then found all 23 stage databases, from ``build/flow/2_floorplan.odb`` to ``build/backend/final.odb``, equal to release 1.0's; the release GDS, which this target does not build, is listed as missing. The depth-test ECO database ``build/eco/backend/final.odb`` has SHA-256 fc0afb25b0c04127e3d7fd320777696c6161777781ba810fb42c1653c828e73e, the database that release 1.1's recorded sign-off run judged. The commits after 2d225b8 change no file of the digest (``make revision-a-check`` passes with the same value).
