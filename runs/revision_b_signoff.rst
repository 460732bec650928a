Revision B: recorded sign-off run
=================================

The run was ``signoff run signoff/hilsa_zb_b.toml --record -j 8`` (out folder build/signoff/hilsa_zb_b) on revision B's final database, built by the flow of commit f49a8f7 (the clock stage, the last repair with its spare step and the macro clock lead rounds; ``make b-views`` and ``make b-release-views``; runs/revision_b_clock.rst), with the views under views_2.0/ that ``make b-release-views`` wrote from it and the pending list without the spare row. It started at 06:56 UTC on 2026-12-28 and took 2,575 s, the DRC step being the longest, and ended:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  lock         2 of 2 items passed, 1 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  equiv        6 of 6 items passed, 148 s
   PASS  electrical   28 of 28 items passed, 584 s
   PASS  slack        63 of 63 items passed, 586 s
   PASS  lvs          12 of 12 items passed, 645 s
   PASS  clocks       24 of 24 items passed, 717 s
   PASS  mutants      2 of 2 items passed, 897 s
   PASS  drc          3 of 3 items passed, 2571 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hilsa_zb_b: 30 passed; not applicable: frozen, levels, faults, record

Every other check passed as well: design, size, crossings, placement, antenna, bench, grid, routing, coverage, power, parasitics, corners, gate-level simulation, RTL, macros, exceptions, constrained, SDC and IR. The rows ``hilsa_zb_b,...`` of runs/signoff.csv were written by this run.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack at slow (goal at least +0.20 ns)
     - +0.331 ns
   * - hold slack at fast (goal at least +0.03 ns)
     - +0.038 ns
   * - clock-pin slew, worst at typical (limit 150 ps)
     - 137.8 ps
   * - clock latency and skew (sign-off's figures)
     - 2.583 ns and 0.264 ns; port skew 0.152 ns
   * - cell area
     - 962,628 um2
   * - wire length
     - 3.84 m
   * - power (bench average)
     - 51.91 mW
   * - mutants
     - 29 of 30 over all modules, 15 of 20 in control logic, the released survivors (runs/mutants.rst)

The clock-pin slew rose from 125.3 ps to 137.8 ps against the earlier run below, from the leaf buffers that the lead rounds made ``sg13g2_buf_4``. DRC ran the kit's deck with density not checked, and LVS and DRC take the macros as the kit's black boxes.

The project's own checks on the same database (``make b-own-checks``, started at 07:43 UTC after the run, exit status 0 at 08:03) all passed: the clock tree at slow, typical and fast (insertion 2.896, 1.833 and 1.232 ns, skew 0.493, 0.335 and 0.247 ns, flop spread 0.270, 0.186 and 0.151 ns, all 44 macro leads within 0.25 to 0.35 ns at slow and positive at typical and fast), gating 99.72% (8,174 of 8,197 flops, the 70 spare flops apart), hold cells 2.99% (28,820 of 962,628 um2), TopMetal2 spacing, idle 5.06% (2.377 of 46.951 mW) and partial load 30.91% (18.579 of 60.100 mW), IR drop 0.265% VDD and 0.249% VSS at full load with the drop map, current density 16.7% of the limit at worst (Metal1, VSS), scan shift through every chain, four-state on RTL and netlist, memory BIST of both sets, all 14 macros, on the final netlist (89.7 us), the Liberty views against flat timing within 0.65 ps, and random start.

Earlier recorded run (flow of commit 9a4a102)
---------------------------------------------

The run was ``signoff run signoff/hilsa_zb_b.toml --record -j 8`` (out folder build/signoff/hilsa_zb_b) on revision B's final database, built by the flow of commit 9a4a102 (``make b-gds``, ``make b-views`` and ``make b-release-views`` after ``make b-clock``; runs/revision_b_clock.rst), with the views of commit 66b6988 under views_2.0/ and its pending list. It started at 03:26 UTC on 2026-12-28 beside ``make b-own-checks`` and took 2,428 s, the DRC step being the longest, and ended:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  lock         2 of 2 items passed, 1 s
   PASS  structure    7 of 7 items passed, 21 s
   PASS  equiv        6 of 6 items passed, 104 s
   PASS  electrical   28 of 28 items passed, 369 s
   PASS  slack        63 of 63 items passed, 369 s
   PASS  lvs          12 of 12 items passed, 513 s
   PASS  clocks       24 of 24 items passed, 552 s
   PASS  mutants      2 of 2 items passed, 706 s
   PASS  drc          3 of 3 items passed, 2428 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hilsa_zb_b: 30 passed; not applicable: frozen, levels, faults, record

Every other check passed as well: design, size, placement, crossings, antenna, grid, bench, coverage, parasitics, corners, routing, power, macros, IR, gate-level simulation, RTL, constrained, exceptions and SDC. Its rows ``hilsa_zb_b,...`` of runs/signoff.csv were replaced by those of the run above.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack at slow (goal at least +0.20 ns)
     - +0.327 ns
   * - hold slack at fast (goal at least +0.03 ns)
     - +0.035 ns
   * - clock-pin slew, worst at typical (limit 150 ps)
     - 125.3 ps
   * - cell area
     - 962,253 um2
   * - wire length
     - 3.84 m
   * - power (bench average)
     - 51.94 mW
   * - mutants
     - 29 of 30 over all modules, 15 of 20 in control logic, the released survivors (runs/mutants.rst)

DRC ran the kit's deck with density not checked, and LVS and DRC take the macros as the kit's black boxes. The structure check failed in a first attempt on the database before the port net names (runs/revision_b_clock.rst), which was stopped once that was known and wrote nothing.

The project's own checks on that database (``make b-own-checks``) passed but for the clock tree at slow: skew 0.642 ns against 0.6 ns and 13 of 44 macro leads over the window (signoff/pending). Gating 99.72%, hold cells 2.95%, TopMetal2 spacing, idle 5.06% and partial load 30.92% of 60.125 mW, IR drop 0.265% VDD and 0.249% VSS with the drop map, current density 16.7% of the limit at worst (Metal1), scan shift through every chain with the 70 spare flops apart, four-state on RTL and netlist, memory BIST of both sets, all 14 macros, on the final netlist (89.7 us), the Liberty views against flat timing within 0.65 ps, and random start.
