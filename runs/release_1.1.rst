Release 1.1
===========

Release 1.1 adds the less-or-equal depth test (doc/interface.rst, Depth test rule) as a functional ECO on the routed database of release 1.0.1. The RTL and testbench patches under eco/ are applied to a copy, the copy is synthesized with the released script as the reference of the equivalence, and ``make depth-eco`` writes the layout patch (runs/backend_depth_eco.rst). The ECO has its own sign-off configuration, signoff/hilsa_zb_eco.toml, which includes the same locked limits.

ECO sign-off run
----------------

``signoff run signoff/hilsa_zb_eco.toml -D eco=<folder> -j 8 --record`` on the ECO database of the stage's third version, built by hand in a folder of its own with the committed stage script, ended **SIGNOFF PASS** with 31 checks passed (levels, faults and record not applicable) in 42 min. It wrote the 19 figures of ``hilsa_zb_eco`` into runs/signoff.csv. The same database, copied under build/eco/backend/, gave the committed views under views_1.1/ and passed every own check (``make eco-own-checks``).

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 100 s
           note: placement: frozen.except allows 2 changes
           note: clock_tree: frozen.except allows 6 changes
   PASS  equiv        6 of 6 items passed, 166 s
   PASS  lvs          12 of 12 items passed, 667 s
   PASS  drc          3 of 3 items passed, 2378 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS hilsa_zb_eco: 31 passed; not applicable: levels, faults, record

One earlier run, on the stage's second version, was stopped. Its routing, parasitics and LVS steps failed on 32 nets of the patch that had no wire, which the stage now prevents and tests for (runs/backend_depth_eco.rst).

Release runs
------------

**Release 1.1 is commit 4f38b8e.** A clean clone of it, whose build folder began empty, ran ``make eco-signoff`` on 8 threads (``SIGNOFF_CORES`` 8, the stages' own 8), with the commands and times below.

.. list-table::
   :header-rows: 1

   * - step
     - from (UTC)
     - to (UTC)
     - result
   * - ``make eco-signoff``: release stages from synthesis to the clock balance stage
     - 14:46:37
     - 16:41:44
     - every stage database with release 1.0's SHA-256 (``scripts/stage_hashes.py``: 23 of 23 equal, the release GDS not built by this target)
   * - ``make depth-eco``, its GDS and views
     - 16:41:44
     - 16:58:33
     - ECO database byte for byte the one of the recorded sign-off run above (SHA-256 fc0afb25...), stage timer setup +0.047 ns at slow
   * - ``signoff run signoff/hilsa_zb_eco.toml -j 8``
     - 16:59
     - 17:43:40
     - SIGNOFF PASS, 32 passed (record included, 21 of 21 figures equal to runs/signoff.csv), levels and faults not applicable
   * - ``make -k eco-own-checks``
     - 17:43:40
     - 18:07:58
     - every check passed, ``make eco-signoff`` ended with exit status 0
   * - ``signoff run signoff/hilsa_zb_eco.toml --release -j 8 --out build/signoff/release``, started beside the own checks
     - 17:43:40
     - 17:57:26
     - SIGNOFF PASS, 32 passed, exit status 0
   * - ``signoff run signoff/hilsa_zb_eco.toml --release -j 8``, after ``make eco-signoff``
     - 18:07:58
     - 18:21:17
     - SIGNOFF PASS, 32 passed, exit status 0

Every sign-off run measured the recorded figures: setup +0.062338 ns at slow (func and bist), hold +0.025233 ns at fast, power 51.032 mW, IR drop 0.261% (VDD), 224 cells added, 2 removed, 0 moved and 0 resized, 672 nets rerouted, DRC 0 on 862 rules, LVS, equivalence and frozen passed, mutants 29 of 30 and 15 of 20, coverage 776 of 776 lines and 289 of 289 branches. The own checks gave the figures of the table below.

Before and after
----------------

Release 1.0.1's figures come from its release runs (runs/release_1.0.1.rst), the ECO's from the sign-off run above and from ``make eco-own-checks`` on the same database.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1
     - release 1.1
   * - setup slack at slow, func and bist (sign-off)
     - +0.173 ns
     - +0.062 ns, lane 3's compare-and-forward loop
   * - hold slack at fast, every mode (sign-off)
     - +0.025 ns
     - +0.025 ns
   * - clock insertion, slow / typical / fast
     - 2.908 / 1.865 / 1.288 ns
     - 2.908 / 1.866 / 1.288 ns
   * - skew over every ``clk_core`` sink
     - 0.530 / 0.370 / 0.291 ns
     - 0.530 / 0.370 / 0.291 ns
   * - flops' spread
     - 0.286 / 0.216 / 0.215 ns
     - 0.286 / 0.216 / 0.215 ns
   * - macro clock lead at slow
     - 0.261 to 0.350 ns, 44 of 44 in the window
     - 0.261 to 0.350 ns, 44 of 44 in the window
   * - clock-pin slew at typical (sign-off)
     - 112.58 ps
     - 113.54 ps
   * - clock gating
     - 99.72% (8,168 of 8,191)
     - 99.72% (8,174 of 8,197)
   * - hold cells
     - 3.15% (1,806 cells)
     - 3.14% (1,808 cells)
   * - standard-cell area
     - 937,007 um2
     - 940,264 um2
   * - wire length (sign-off)
     - 3,772,140 um
     - 3,797,620 um
   * - full-load power, typical
     - 58.904 mW
     - 59.027 mW
   * - idle standard cells against full load
     - 4.95%
     - 4.94%
   * - partial load against full load
     - 31.02%
     - 31.00%
   * - sign-off power (mean of the bench run)
     - 50.926 mW
     - 51.032 mW
   * - IR drop at full load, VDD / VSS
     - 0.294% / 0.249%
     - 0.295% / 0.250%
   * - IR drop, sign-off step, VDD
     - 0.260%
     - 0.261%
   * - grid current density, worst
     - 22.1% (Metal1)
     - 22.1% (Metal1)
   * - workload line and readout cycles
     - 1,448 and 480
     - 1,448 and 480, with ``depth_leq`` = 0
   * - memory BIST of both sets on the final netlist
     - done after 89.7 us
     - done after 89.7 us, ``ID`` 0x485A0101
   * - Liberty views against flat timing
     - within 0.58 ps
     - within 0.58 ps

The workload figures come from the bench's workload run on the patched RTL, in which ``depth_leq`` stays at its reset value 0, and the power-budget check requires the netlist run to reach the same line ends. Every lane's loss of setup slack and the coarse drop's gain are taken apart in runs/backend_depth_eco.rst.

Records
-------

runs/signoff.csv keys every figure by the configuration's name, so release 1.0's 19 rows (``hilsa_zb``) and the ECO's (``hilsa_zb_eco``) stand side by side, and each configuration's record check compares only its own rows. The ECO's recording run added its rows and left every ``hilsa_zb`` row as it was (``git diff runs/signoff.csv`` shows 19 added lines and no other change).

Release 1.0.1 beside it
-----------------------

The own checks were given variables for their database, parasitics, views and output folders, so that ``make eco-own-checks`` runs them on the ECO. Their defaults are the release's. At e1220d6, on the release database in the workplace's build folder, ``make own-checks`` passed every check with release 1.0.1's figures (clock tree 2.908 / 1.865 / 1.288 ns, gating 99.72%, hold cells 3.15%, nine chains, BIST, four-state, power, IR, current density, views, random start), and ``signoff run signoff/hilsa_zb.toml --release -j 8 --out build/signoff/release101_again`` ended SIGNOFF PASS with 31 checks passed and every figure equal to runs/signoff.csv, in 14 min.

Not checked
-----------

- The sign-off's DRC ran the kit's 862 KLayout rules without density, as for release 1.0, and the kit's stricter antenna deck was not run on the ECO's GDS.
- The ECO's mutant survivors are release 1.0's under new numbers. No test was added for them (runs/mutants.rst).
- Lanes 0 and 1 take their equality term through weak NAND4 groups and NOR3 halves on long wires, and lane 1 keeps 0.158 ns at the stage's timer. A join like that of lanes 2 and 3 was not tried.
- The first layout patch's equivalence run and the stopped sign-off run were on databases with unrouted nets. Only the runs on the third version count.
