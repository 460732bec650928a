Release 1.0.1
=============

Release 1.0.1 is commit 25df1d2. Its design, layout and figures are those of release 1.0 (runs/release_1.0.rst): every stage database from the floorplan to the clock balance stage has the SHA-256 of release 1.0's. What changed is how the back end is written and checked.

- The procedures of the back-end stages are defined once, by purpose, in flow/db_procs.tcl (geometry, pins, kinds of cell, edits), flow/timing_procs.tcl (timer pins, slews, slack room), flow/parasitics_procs.tcl (corner extraction, net estimates), flow/clock_procs.tcl (clock nets, the tree walk, clock arrivals) and flow/eco_procs.tcl (the edit, reroute and summary steps of a routed database). Each stage sources the files that it calls, and its checksum lists them.
- The floorplan stage writes the core as 6,410 sites by 407 rows, fixed at RTL freeze, instead of deriving it from the synthesized area on every run (doc/plan.rst, Floorplan).
- The stage summaries leave antenna diodes out of the fanout count, as the sign-off's electrical step does.
- Two RTL assertions wait for the first reset, and ``make random-start``, one of the own checks of ``make signoff``, runs the RTL testbench with its assertions from all-ones and random start states.

Checkout and build folder
-------------------------

The runs below were made in a clone of the repository outside the working copy, checked out at 25df1d2 with no local change (``git status`` empty), on this machine (15 cores, 47 GB). Its build folder did not exist before ``make signoff`` made it, and every stage ran in that one call at that one commit, from synthesis to the GDS. A link beside the clone gave the sign-off the locked limits to compare with, so the lock check ran in both sign-off runs.

Commands
--------

From the root of that clone:

.. code-block:: text

   make signoff
   signoff run signoff/hilsa_zb.toml --release -j 8 --out build/signoff/release

``make signoff`` builds the GDS (synthesis and every flow and back-end stage, OpenROAD on 8 threads), runs ``make views``, ``signoff run signoff/hilsa_zb.toml -j 8`` and the own checks (``backend-checks four-state scan-sim power-budgets power-reports ir-reports current-density bist-gatesim views-check random-start``).

The first release run was started when the sign-off run of ``make signoff`` had ended and its own checks had begun, with an output folder of its own, so that it left the sign-off run's reports (whose grid currents ``current-density`` reads) in place and ended while the own checks still ran. The release run reads the database, the GDS and the views that ``make signoff`` had finished, and the own checks change none of them. When ``make signoff`` had ended, the same release run was made again with its default output folder, after ``make signoff`` as in release 1.0's procedure, and ended the same way.

Stage databases
---------------

``make stage-hashes`` compares each stage database with the list of release 1.0 (runs/release_1.0_stages.sha256) and the GDS with release 1.0's checksum in views/listed_views.txt. It was run on the clone's build folder with the script of commit 08376a3, which added the GDS comparison after 25df1d2. Every date record of a GDS (463 here) carries the time at which the file was written. Setting every record to each second from 17:30 UTC of 2026-12-26 onward in turn, the new GDS took release 1.0's SHA-256 with 18:44:39, so the two files differ in those dates only. With every date set to zero the GDS has the checksum in the last row, for later comparisons. Every other row equals release 1.0's, which ``make stage-hashes`` reports as ``STAGE-HASHES PASS``, 0 of 25 missing or different.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - database
     - written (UTC)
     - SHA-256
   * - ``flow/2_floorplan.odb``
     - 08:52:12
     - ``d2ff4bda5b5f619256f3024f6204545c4d5e7a3f46fc00ccb83fdb9456b953f2``
   * - ``flow/3_grid.odb``
     - 08:52:15
     - ``dd5579cef189f398f8d3f89d5f2a273f53a67342a1f877462b74b5e7740e7436``
   * - ``flow/4_gplace.odb``
     - 08:55:09
     - ``9615ef8a0c917b6bfd4e2f1f92326030322c42bb3cf6a7c8adb44a0a24989a0b``
   * - ``flow/5_place.odb``
     - 08:55:56
     - ``306feed5775b437f070ef206c4b06c8d6ab20cb2df0e15afb77c3ada01f06b78``
   * - ``backend/scan.odb``
     - 08:56:28
     - ``2069b33470c53431244231cce48fd9fb70dbe521b1d2b6450705c5ce00fd2bc0``
   * - ``backend/cts_tree.odb``
     - 08:56:57
     - ``3a67342d9b8aaa33931f4a344fb10cf9934e19733f3c33a5c20321a1f1c05eec``
   * - ``backend/cts_balanced.odb``
     - 08:58:33
     - ``b133d45a946883f7bb3af2e63ad35f0c36a3774c013008b85e6f17fe6a9a2a95``
   * - ``backend/cts_func.odb``
     - 08:58:51
     - ``6e0341bf447ef63daef152ca13c84011862cbc207dd8b195a7c6fc007c786630``
   * - ``backend/cts_bist.odb``
     - 08:59:10
     - ``42d332d629c293f29ef89ba6fc618fa9ebe84e4b860b072e38a668cd5df8d2bd``
   * - ``backend/cts.odb``
     - 08:59:30
     - ``8362ffaa2ce2b00f634c46a791ca01f2c4c33a894e68ca70c6e9ffc4c4393103``
   * - ``backend/route_detailed.odb``
     - 09:07:33
     - ``74649a4cce49952e9f3c9d75dac7a536990c70bafca2497c2c45e175ac91b0d5``
   * - ``backend/routed.odb``
     - 09:10:20
     - ``c864e7ce1f422d1c3215f44d2bd3041becfe07d9822edc7f19a937a09450957f``
   * - ``backend/repaired.odb``
     - 09:21:12
     - ``4bf566840a7b23ea5e3d2d149e698595ce80ccbc1547c3fcc4e786ddfd91c913``
   * - ``backend/close_1/closed.odb``
     - 09:33:20
     - ``9cacc3072e313e75d1aeb2b9fe6eb14f51753d189ff8b040c9779be30b571a41``
   * - ``backend/close_2/closed.odb``
     - 09:44:55
     - ``00311cca747fc51e702ed0187e1af3d5961a74bd6926dbaa5c0c793f7392b174``
   * - ``backend/close_3/closed.odb``
     - 09:55:23
     - ``341e2e2bd0fa0103c8f69a7ca27b87aa4fbee63c9df10693b93496db6e4e5120``
   * - ``backend/close_4/closed.odb``
     - 10:05:31
     - ``e02d649b855a0f49b8cb29e67cda3dfb998bf703484885c1378028c670102060``
   * - ``backend/final_eco_1/final.odb``
     - 10:15:21
     - ``0376b769346e06e589a010ec98478abc037fd9507c8707bc2c474835c1aef823``
   * - ``backend/final_eco_2/final.odb``
     - 10:22:51
     - ``67589055d8419a3ba0793314e006dd964d0e9350d01f52f01e1115d62af70307``
   * - ``backend/final_eco_3/final.odb``
     - 10:30:00
     - ``07cac482c2d3caf77bb602dde350262e9bb1ec9ccacf838b482b398ea568d85b``
   * - ``backend/clock_eco_1/final.odb``
     - 10:42:14
     - ``d64eddfdbac1964734df701e81fa11e06c841059de14c02f2a7f648bd2e9610e``
   * - ``backend/clock_eco_2/final.odb``
     - 10:50:17
     - ``90668f6a98875d3dd021081b0d00fc30ddbe4e91fbcf3cdc371bd2e6204fd5ae``
   * - ``backend/final.odb``
     - 10:57:46
     - ``47ec94a5d349493c9fb406030fd00e308e2d8fb0ea093e1a1f9d8e8a7bf1d1d3``
   * - ``backend/hilsa_zb.gds``, dates set to 2026-12-26 18:44:39
     - 11:00:47
     - ``0929acadc3ecaee8538795fb8846ebeb2d6dd036ac530c27125e042a44d9c74b``
   * - ``backend/hilsa_zb.gds``, dates set to zero
     - 11:00:47
     - ``2270eeb00b7282d584c0762fc149808375f79a49fad3606f5de97f981f07d941``

Run times and threads
---------------------

.. list-table::
   :header-rows: 1

   * - run
     - threads
     - started, ended (UTC, 2026-12-27)
     - wall time
     - result
   * - ``make signoff``: synthesis to the GDS
     - OpenROAD on 8 threads, one stage at a time
     - 08:51:48, 11:00:47
     - 2 h 9 min
     - every stage database equal to release 1.0's (below)
   * - ``make signoff``: views of the three corners and three modes
     - 1 OpenROAD session at a time
     - 11:00:49, 11:02:26
     - 1.6 min
     - written under build/backend/views/
   * - ``make signoff``: ``signoff run signoff/hilsa_zb.toml -j 8``
     - 8
     - 11:02, 11:46:05
     - 44 min (DRC ended 2,598 s after the start)
     - SIGNOFF PASS, 31 passed (lock included); not applicable: frozen, levels, faults
   * - ``make signoff``: own checks
     - each check's own setting
     - 11:46:05, 12:08:39
     - 22.6 min
     - every check passes; make ended with exit status 0
   * - ``signoff run signoff/hilsa_zb.toml --release -j 8 --out build/signoff/release``
     - 8
     - 11:46:05, 11:58:47
     - 12.7 min
     - **SIGNOFF PASS, 31 passed; not applicable: frozen, levels, faults**; exit status 0
   * - ``signoff run signoff/hilsa_zb.toml --release -j 8``, after ``make signoff``
     - 8
     - 12:08:39, 12:20:34
     - 11.9 min
     - **SIGNOFF PASS, 31 passed; not applicable: frozen, levels, faults**; exit status 0

The three sign-off runs had the same result in every check, and the same value in every figure but the RTL simulation time. The build to the GDS took 2 h 9 min and the sign-off run 44 min, about half the times of release 1.0's runs (about 4.5 h and 1 h 46 min) at the same thread counts.

The release verdict
-------------------

The first release run printed (the second differs only in the seconds):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed, 1 s
   ...
   PASS  lvs          12 of 12 items passed, 624 s
   PASS  gatesim      24 of 24 items passed, 625 s
   PASS  ir           2 of 2 items passed, 639 s
   PASS  mutants      2 of 2 items passed, 742 s
   PASS  drc          3 of 3 items passed, 756 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS hilsa_zb: 31 passed; not applicable: frozen, levels, faults

The record check compared each of the 19 figures of runs/signoff.csv with the run's own, and each was equal: setup +0.172744 ns, hold +0.025228 ns, power 50.926 mW, cell area 937,007 um2, 53,304 timed endpoints, 1,448 line cycles and 480 readout cycles among them. Clock-pin slew 112.58 ps at typical, port skew 0.178 ns (clk_core, slow), IR drop 0.260% on VDD, worst fanout 7 (``close_buffer_125191/X``), 0 router violations.

What the release runs left out
------------------------------

- DRC: the release run ran 590 rules of the kit's deck and noted "the kit's extra rules were not run: this is a release of over 10,000 cells". The sign-off run of ``make signoff`` ran all 862 rules on the same GDS, with 0 errors. Neither checked metal density, which is left to chip assembly (doc/integration.rst), and the SRAM macros are black boxes to DRC and LVS.
- Mutants: 29 of 30 caught (two more proved equivalent) and 15 of 20 in control, in all three runs. Coverage: 765 of 765 lines and 289 of 289 branches (757 and 283 before, the new lines being the simulation-only guards).
- The sign-off does not judge the clock tree's insertion, skew, flop spread and macro lead, the power budgets, grid current density, scan shift, BIST on the netlist, four-state behaviour, the Liberty views against flat timing or starts from random states with the assertions compiled in; the own checks below do.

Own checks of ``make signoff``
------------------------------

On the same database, all passing, with the figures of release 1.0 (runs/release_1.0.rst):

- ``backend-checks``: insertion 2.908, 1.865 and 1.288 ns, skew 0.530, 0.370 and 0.291 ns, flops' spread 0.286, 0.216 and 0.215 ns at slow, typical and fast, 0 misses among 7,839 flop and 44 macro clock pins at each corner, the macro clock lead 0.261 to 0.350 ns at slow, 0.146 to 0.256 ns at typical and 0.081 to 0.214 ns at fast; gating 99.72% (8,168 of 8,191 flops); hold cells 3.15% (1,806 cells, 29,491 of 937,007 um2); TopMetal2 spacing 0 pairs.
- ``four-state``: passes on the RTL and on the netlist. ``scan-sim``: 9 chains (seven of 980 and one of 979 flops on clk_core, one of 352 on hclk) shift on the final netlist with no macro enabled.
- ``power-budgets`` and ``power-reports``: full load 58.904 mW (45.756 standard cells, 13.148 macros), idle standard cells 4.95% of full load (limit 15%), partial load 31.02% (limit 55%).
- ``ir-reports``: worst 0.294% on VDD at full load (0.368% at 1.25 times, limit 2%), idle and partial load reported (0.064% and 0.131% on VDD). ``current-density``: worst 22.1% of its DC limit (a Metal1 cell pin shape on VDD), on the grid currents that the sign-off run of ``make signoff`` wrote.
- ``bist-gatesim``: both sets pass from the AHB registers on the final netlist, done after 89.7 us, BIST_FAIL 0. ``views-check``: the Liberty views within 0.58 ps of the flat timing at each corner.
- ``random-start``: 8 of 8 runs pass, ``RANDOM-START PASS``.

Procedures
----------

Before this release 23 procedures were defined two to five times across the scan, clock tree, repair, closure, final ECO and clock balance stages. Identical copies were merged. Copies that differ keep their own bodies under names that say what each computes, and each stage calls the body that it called before:

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - procedure
     - called by
     - what differs
   * - ``center``, ``center_dbu``
     - closure, final ECO, clock balance; scan
     - the centre of an instance in microns, or in database units as the scan stage orders its chains
   * - ``sta_pin``, ``sta_pin_matched``
     - the post-route stages; the clock tree stage
     - the timer's pin found by its full name, or by a pattern on that name (``get_pins``), as the clock tree stage looks its pins up
   * - ``um``, ``point_um``
     - post-route stages; the clock tree stage
     - a value, or a point, in microns
   * - ``clock_arrival``, ``clock_arrival_strict``
     - clock tree, closure, final ECO; clock balance
     - the latest rising clock arrival at a corner, or nothing without a propagated clock; the strict one takes the timer's late arrival at slow instead and stops the stage when there is none. Both walk the same paths (``latest_clock_arrival``). ``mean_arrival`` and ``clock_arrival`` take the pin lookup as an argument, so that the clock tree stage keeps its pattern lookup
   * - ``fanout``, ``load_count``
     - clock balance, stage summaries; final ECO, clock tree
     - loads without antenna diodes, or every input pin on the net
   * - ``extract_corners``, ``extract_corners_fast_by_ratio``
     - final ECO, clock balance; closure (its extraction and its four rounds)
     - see below

Once the copies were merged, no stage defined a procedure that it never calls. Procedures that serve one stage alone (the H-tree of the clock tree stage, the chain order of the scan stage, the leaf mends of the closure and final ECO stages, the pads of the clock balance stage) stay in that stage.

Fast parasitics of the closure stage
------------------------------------

``adjust_rc`` scales the nominal extraction, not the last scaled one. ``extract_corners_fast_by_ratio`` writes its fast SPEF at the fast factors divided by the slow ones (0.932 of nominal resistance, 0.800 of coupling and 0.757 of ground capacitance) instead of 0.965, 0.886 and 0.864. The closure stage's own extraction and its four rounds write and read that file, and so does the first round of the final ECO stage, which reads the fourth round's parasitics. The repair stage reads the nominal SPEF for both corners. The procedure is kept, so that these databases stay as released, and every later stage uses ``extract_corners``.

Its error at fast was measured with ``extract_corners`` and the stage's own slow SPEF on two databases: the closure stage's input (the repair stage's database, with the closure stage's extraction) and its fourth round's output (hold at fast, worst slack over every endpoint, and the number of endpoints within 0.05 ns):

.. list-table::
   :header-rows: 1

   * - database, mode
     - fast SPEF by ratio
     - fast SPEF at the fast factors
   * - repaired.odb, func
     - -0.0020 ns, 53 endpoints
     - +0.0139 ns, 49 endpoints
   * - repaired.odb, bist
     - -0.0036 ns, 32 endpoints
     - +0.0066 ns, 34 endpoints
   * - repaired.odb, shift
     - +0.0400 ns, 17 endpoints
     - +0.0384 ns, 20 endpoints
   * - close_4/closed.odb, func
     - +0.0345 ns, 26 endpoints
     - +0.0410 ns, 20 endpoints
   * - close_4/closed.odb, bist
     - +0.0387 ns, 14 endpoints
     - +0.0410 ns, 15 endpoints
   * - close_4/closed.odb, shift
     - +0.0387 ns, 14 endpoints
     - +0.0410 ns, 15 endpoints

The low capacitance speeds the data paths, which start from the same clock tree, more than it moves the capture clocks, so in func and bist the stage saw hold up to 16 ps worse than the right parasitics give, and repaired toward the safe side. In shift on the repair stage's database it saw 1.6 ps better, the one case where it erred the other way, and the fourth round ended at +0.0387 ns there. The figures come from a script run beside the release build on its databases (``openroad -threads 4``, hold at fast with each mode's constraints), not from a make target.

The sign-off extracts its own parasitics at each corner from the final database and judges hold there, so the closure stage's low fast capacitance reaches the release only through the cells that the stage added, which the sign-off run then timed with its own parasitics (hold +0.025 ns at fast).

Stage summaries
---------------

The summary line that each post-route stage prints before and after its work counted 13 pins over the fanout limit of 8 in release 1.0, because the stage's timer counts the antenna diodes on a net as loads (runs/backend_clock_eco.rst). The count now reads each reported pin's net and counts it only with more than 8 loads besides its diodes, output ports included. In the release build every summary line reads fanout 0, before and after each stage, for example the repair stage's ``eco: before func: ... slew 35, cap 6, fanout 0`` (26 pins in release 1.0's count) and the last clock balance round's ``clock_eco: after func: setup 0.147 / 2.440 ns, hold 0.040 / 0.043 ns (slow / fast), slew 0, cap 0, fanout 0, antennas 0, drc 0``. The stage's timer still counts the diodes when it repairs, so the repair stage's own fanout repair, and with it every database, is unchanged.

Assertions from a random start
------------------------------

With all-ones or random start states and the assertions compiled in, the BIST enable assertion of the line buffer fired at the first ``clk_core`` edge (4 ns), while the core reset was still being synchronized, because its guard was the synchronized reset, whose flop starts at 1. Once it was guarded, the one-hot check of the forwarding select in the fine walk fired at the same edge for the same reason (the simulator stops at the first failed assertion). Both now wait until the synchronized reset has been low once, with a flag that only simulation sees.

``make random-start`` builds the RTL testbench with Verilator 5 with the assertions compiled in (``--assert --x-initial unique --x-assign unique``, two build jobs, ``-O1``) and runs ``+test=reset_core`` and ``+test=bist`` from an all-ones start and from random starts with seeds 3, 17 and 101. A run fails on a failed assertion, an error, a time-out (60 s), a non-zero status or a missing ``BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - RTL
     - runs failing
     - first failure
   * - released (33b4859)
     - 4 of 8 (both tests from all ones and from seed 17)
     - ``[4.0 ns] hilsa_line_buffer.sv:611: Assertion failed`` in ``u_buf1``
   * - line buffer guarded only
     - 4 of 8
     - ``[4.0 ns] hilsa_fine_walk.sv:233: Assertion failed``
   * - both guarded (25df1d2)
     - 0 of 8, ``RANDOM-START PASS``
     -
   * - both guarded, one assertion inverted in a scratch copy
     - 8 of 8
     - at 117 ns, the first edge after the reset is released

Synthesis ignores assertions, but it still elaborates their guard, so the line buffer keeps the released assertion block, word for word, in the branch that synthesis reads, and the fine walk's assertion left its flop block for a block of its own after it. The RTLIL that synthesis reads after elaboration is byte for byte that of the released RTL, and a synthesis and floorplan of the new RTL in a scratch copy gave the released floorplan and grid databases, before the release build below made every database again.
