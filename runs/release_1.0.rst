Release 1.0
===========

Release 1.0 is commit 953fb1f. Its layout is the database of the clock balance stage (runs/backend_clock_eco.rst) on the RTL frozen at 33b4859, and its hand-off views are those committed under views/ and listed in views/listed_views.txt.

Checkout and build folder
-------------------------

The runs below were made in a clone of the repository outside the working copy, checked out at 953fb1f with no local change (``git status`` empty), on this machine (15 cores, 47 GB). Its build folder was a plain folder inside the clone that began empty at commit 72647b9. ``make gds`` was run there on 8 threads, and between its stages the clone was brought to e0f0c3e and then to 73e54c0 by ``git pull``; each stage is redone when the content of its inputs changes, so each stage ran on the inputs of the commit that was checked out when it started. The commits after 73e54c0 up to 953fb1f change records, documentation, the committed views and the pending list (its last row removed), not the inputs of any flow stage, and ``make signoff`` below rebuilt no flow stage. The final database of that build has the same SHA-256 as the one that the recorded sign-off run of runs/signoff_final.rst judged (47ec94a5...). The GDS differs from that run's only in the time stamps of its library and structure records, and the synthesis netlist only in the source paths of its attributes. A build that begins empty at 953fb1f and runs ``make signoff`` in one go was not made: it takes about 4.5 hours to the GDS and 2.6 hours for ``make signoff`` after it on this machine.

Commands
--------

From the root of that clone, one after the other:

.. code-block:: text

   make signoff
   signoff run signoff/hilsa_zb.toml --release -j 8

``make signoff`` runs ``make views``, ``signoff run signoff/hilsa_zb.toml -j 8`` and the own checks (``backend-checks four-state scan-sim power-budgets power-reports ir-reports current-density bist-gatesim views-check``). The release run cannot also take ``--record``: the sign-off refuses the pair, since a release compares its figures with the record in runs/signoff.csv, which stays the one written by the run of runs/signoff_final.rst.

Run times and threads
---------------------

.. list-table::
   :header-rows: 1

   * - run
     - threads
     - started, ended (UTC)
     - wall time
     - result
   * - ``make signoff``: views of the three corners and three modes
     - 1 OpenROAD session at a time
     - 2026-12-26 21:14, 21:18
     - 4 min
     - written under build/backend/views/
   * - ``make signoff``: ``signoff run signoff/hilsa_zb.toml -j 8``
     - 8 (``-j 8``, ``SIGNOFF_CORES``)
     - 21:18, 23:04
     - 1 h 46 min (DRC ended 6,371 s after the start)
     - SIGNOFF PASS, 30 passed; not applicable: lock, frozen, levels, faults
   * - ``make signoff``: own checks
     - each check's own setting (the power reports on 2 threads)
     - 23:04, 23:50
     - 46 min
     - every check passes; make ended with exit status 0
   * - ``signoff run signoff/hilsa_zb.toml --release -j 8``
     - 8
     - 23:51, 2026-12-27 00:23
     - 31 min (1,862 s)
     - **SIGNOFF PASS, 31 passed; not applicable: frozen, levels, faults**; exit status 0

The lock check was not applicable in the run of ``make signoff``, which found no locked limits to compare with, and passed in the release run (2 of 2 items), which compared signoff/hilsa_zb.limits.toml with them. Every other check had the same result in both runs, and every figure had the same value, except the RTL simulation time (9.68 s and 8.35 s).

The release verdict
-------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed, 1 s
   ...
   PASS  lvs          12 of 12 items passed, 1636 s
   PASS  mutants      2 of 2 items passed, 1761 s
   PASS  drc          3 of 3 items passed, 1851 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS hilsa_zb: 31 passed; not applicable: frozen, levels, faults

The seconds are counted from the start of the run. The record check compared each of the 19 figures with runs/signoff.csv, and each one equalled its recorded value.

What the release run left out
-----------------------------

- DRC: the release run ran 590 rules of the kit's deck and noted "the kit's extra rules were not run: this is a release of over 10,000 cells". The sign-off run of ``make signoff`` just before it ran all 862 rules, the extra rules included, on the same GDS (equal input checksums in both reports), with 0 errors. Neither run checked metal density, which is left to chip assembly (doc/integration.rst). The SRAM macros are black boxes to DRC and LVS.
- Mutants: 28 of 30 caught (93.3%, one more proved equivalent; bar 85%) and 15 of 20 in control (75%, bar 70%) in both runs, against 29 of 30 in the run of runs/signoff_final.rst. The score follows how many equivalence proofs end within their time limit (runs/mutants.rst).
- The sign-off does not judge the clock tree's insertion, skew, flop spread and macro lead, power budgets, grid current density, scan shift, BIST on the netlist, four-state behaviour or the Liberty views against flat timing; the own checks below do.

Figures of the record
---------------------

runs/signoff.csv, which the release run compared with its own measurements (equal in each figure):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - bench_backtofront_line_cycles
     - 1632
   * - bench_idle_end_ns
     - 84186
   * - bench_idle_start_ns
     - 40686
   * - bench_line_cycles
     - 1448
   * - bench_partial_line_cycles
     - 290
   * - bench_readout_cycles
     - 480
   * - cell_area_um2
     - 937007
   * - core_area_um2
     - 4.73353e+06
   * - die_area_um2
     - 5.12017e+06
   * - excepted_endpoints
     - 1252
   * - exceptions
     - 12
   * - hold_slack_ns
     - 0.025228
   * - max_delays_ns
     - 8.7
   * - period_ns
     - 8.7
   * - power_mw
     - 50.926
   * - setup_slack_ns
     - 0.172744
   * - synth_cells
     - 36583
   * - timed_endpoints
     - 53304
   * - wire_length_um
     - 3.77214e+06

Other figures of the release run: clock-pin slew 112.58 ps at typical, port skew 0.183 ns, IR drop 0.260% (3.12 mV) at the sign-off's 50.926 mW, 0 router violations, 53.06% utilisation with macros, 50,157 placed cells.

Own checks of ``make signoff``
------------------------------

On the same database, all passing, with the same figures as in runs/signoff_final.rst:

- ``backend-checks``: insertion 2.908, 1.865 and 1.288 ns, skew 0.530, 0.370 and 0.291 ns, flops' spread 0.286, 0.216 and 0.215 ns at slow, typical and fast, 0 misses among 7,839 flop and 44 macro clock pins at each corner; gating 99.72% (8,168 of 8,191 flops); hold cells 3.15% (1,806 cells, 29,491 of 937,007 um2); TopMetal2 spacing 0 pairs.
- ``four-state``: passes on the RTL and on the netlist. ``scan-sim``: 9 chains (eight of 979 or 980 flops on clk_core, one of 352 on hclk) shift on the final netlist with no macro enabled.
- ``power-budgets`` and ``power-reports``: full load 58.904 mW (45.756 standard cells, 13.148 macros), idle standard cells 4.95% of full load (limit 15%), partial load 31.02% (limit 55%).
- ``ir-reports``: worst 0.294% on VDD at full load (0.368% at 1.25 times), idle and partial load reported. ``current-density``: worst 22.1% of its DC limit (a Metal1 cell pin shape on VDD), on the grid currents that the sign-off run of ``make signoff`` wrote.
- ``bist-gatesim``: both sets pass from the AHB registers on the final netlist, done after 89.7 us, BIST_FAIL 0. ``views-check``: the Liberty views within 0.58 ps of the flat timing at each corner.
