Release 2.1
===========

Release 2.1 is release 2.0's final database with the line blank (``CTRL`` bit 2, ``ID`` 0x485A0102) patched in by metal alone, from 33 of its spare cells: no cell added, removed, moved or resized (doc/plan.rst, section Line blank (release 2.1); runs/blank_eco.rst). Its sign-off configuration is signoff/hilsa_zb_blank.toml, which includes the same locked limits, and its views are under views_2.1/. Release 2.0's database is built first, by the same scripts, and signed off again in the same run.

Release run
-----------

**Release 2.1 is commit e649522.** A clean clone of main at e649522, with its build folder a link to an empty folder under /var/cache and the locked copy that ``signoff lock`` compares with in reach, ran the three release commands one after the other in one script, without a pull or any other step between them, on 8 threads (the stages' own 8, ``SIGNOFF_CORES`` 8). ``git status`` was clean before and after. A CI trial of ``.ci/run`` (about 17 minutes, on cores 8 to 14 at a lower priority) and the hand mutant probe of the line blank logic (runs/mutants.rst, section Release 2.1; 23 minutes on four threads) ran beside the first hour of ``make signoff``; no other flow or sign-off run was on the machine.

.. list-table::
   :header-rows: 1

   * - step
     - from (UTC)
     - to (UTC)
     - result
   * - ``make signoff``: revision B's synthesis of release 1.1's patched copy, floorplan, grid, placement with spares, scan, tree, route, repair stage, clock stage, last repair, lead rounds, port net names and final database (05:20:53), GDS and views
     - 03:23:57
     - 05:23:17
     - every database of revision B equal to release 2.0's (below)
   * - ``make signoff``: its ``signoff run signoff/hilsa_zb_b.toml -j 8``
     - 05:23:17
     - 06:06:39 (drc 2,601 s, the longest step)
     - SIGNOFF PASS, 31 passed (lock and record included, 21 of 21 figures equal to runs/signoff.csv); frozen, levels and faults not applicable
   * - ``make signoff``: ``make -k b-own-checks``
     - 06:06:39
     - 06:30:37
     - every own check passed
   * - ``make signoff``: ``blank-src``, ``blank-synth`` (26 s), the ECO (``blank-gds``: edit, route rounds, antenna round, finish, 06:36:36) and ``blank-views``
     - 06:30:37
     - 06:39:23
     - patched database equal to the recorded one (below)
   * - ``make signoff``: its ``signoff run signoff/hilsa_zb_blank.toml -j 8``
     - 06:39:23
     - about 07:20 (drc 2,424 s)
     - SIGNOFF PASS, 32 passed (lock, frozen, goals and record included, 21 of 21 figures equal to runs/signoff.csv); levels and faults not applicable
   * - ``make signoff``: ``make -k blank-own-checks``
     - about 07:20
     - 07:44:20
     - every own check passed; ``make signoff`` ended with exit status 0 after 15,623 s (260 min 23 s)
   * - ``signoff run signoff/hilsa_zb_blank.toml --release -j 8``
     - 07:44:20
     - 07:56:17
     - SIGNOFF PASS, 32 passed (rebuilt, lock, frozen, goals and record included), exit status 0, 717 s
   * - ``signoff run signoff/hilsa_zb_b.toml --release -j 8``
     - 07:56:17
     - 08:09:41
     - SIGNOFF PASS, 31 passed (lock, goals and record included), exit status 0, 803 s

**Equal to the recorded databases.** The 22 databases of revision B (``build/b/flow/*.odb``, ``build/b/backend/**/*.odb``) have the same SHA-256 in the clone as in the workspace where release 2.0's recorded sign-off run was made; the final database is bcac3beb7d86a373... in both. The patched database ``build/blank/backend/final.odb`` is fcf4f39c23ce9b34... , the database of the recorded sign-off run of runs/blank_signoff.rst, and so are its routed stages (``routed.odb``, ``patch_routed.odb``); the edit database before routing is b501df63474dcf65... in both. The patch's DEF, netlist, changed and released net lists and its four SPEF files equal the workspace's (the SPEF with their ``*DATE`` line left out).

**Views.** The LEF, the three Liberty views and the three mode SDC files of both databases equal views_2.0/ and views_2.1/ byte for byte. Of the listed views of views_2.1/, the netlist has the listed SHA-256, the three SPEF files differ only in their ``*DATE`` line, and the GDS only in the dates of its library and structure headers (equal SHA-256 with those dates set to zero). The ``rebuilt`` step of the ``--release`` run passed, 7 of 7.

**Own checks.** Every own-check report of both databases (clock tree at three corners, gating, hold cells, TopMetal2 spacing, power by group and unit, IR drop, current density, scan shift, views against flat timing; 25 reports each) is byte for byte the workspace's; only logs with times and paths differ.

The release run of the patched database ended:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       12 of 12 items passed, 132 s
   PASS  lvs          12 of 12 items passed, 521 s
   PASS  drc          3 of 3 items passed, 624 s
   PASS  mutants      2 of 2 items passed, 709 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS hilsa_zb_blank: 32 passed; not applicable: levels, faults

Figures
-------

Every sign-off run of the patched database measured the recorded figures: setup +0.331 ns at slow, hold +0.038 ns at fast, 0 cells added, removed, moved or resized, cell area 962,628 um2, wire length 3.85 m, power 51.919 mW (bench average), 16 exceptions over 1,260 endpoints. The own checks gave, on the patched database: clock insertion 2.896 / 1.833 / 1.232 ns and skew 0.493 / 0.335 / 0.247 ns at slow / typical / fast, flop spread 0.270 ns at slow, 44 of 44 macro leads in their window at slow; clock gating 99.72%, hold cells 2.99%; idle standard cells 5.06% (2.378 of 46.955 mW) and partial load 30.92% (18.583 of 60.103 mW) of full load; IR drop 0.265% VDD and 0.249% VSS at full load; current density 16.7% of the limit at worst (Metal1, VSS); scan shift through all nine chains (981, 981, 981, 980, 980, 981, 980, 981 and 356 flops); four-state on the RTL and the netlist; memory BIST of both sets on the final netlist with ``ID`` 0x485A0102; and each Liberty view within 0.64 ps of flat timing at its corner (tolerance 10 ps). On revision B's database the same run repeated release 2.0's figures (runs/release_2.0.rst).

The sign-off drc step took 2,601 s and 2,424 s inside ``make signoff`` and 624 s in the ``--release`` run, on the same databases, as in release 2.0.
