Release 2.0
===========

Release 2.0 is revision B: release 1.1's function (the RTL of release 1.1 with its less-or-equal depth test, ``ID`` 0x485A0101) on a new all-layer layout with wire estimates fitted to the extraction, 70 spare clusters, and the clock tree closed on the routed database by the clock stage, the last repair and the macro clock lead rounds (doc/plan.rst, section Revision B; runs/revision_b_flow.rst, runs/revision_b_clock.rst). Its sign-off configuration is signoff/hilsa_zb_b.toml, which includes the same locked limits, and its views are under views_2.0/.

Release run
-----------

**Release 2.0 is commit 69b84da.** Its flow, scripts, constraints and configuration are those of commit d6dea6b; the commit after it changed only records and docs (README, runs/, doc/integration.rst). A clean clone of main at 69b84da, with its build folder a link to an empty folder under /var/cache and the locked copy that ``signoff lock`` compares with in reach, ran the two release commands one after the other in one script, without a pull or any other step between them, on 8 threads (the stages' own 8, ``SIGNOFF_CORES`` 8), with no other flow or sign-off run on the machine. ``git status`` was clean before and after.

.. list-table::
   :header-rows: 1

   * - step
     - from (UTC)
     - to (UTC)
     - result
   * - ``make signoff``: the patched copy's synthesis, revision B's floorplan, grid, placement with spares, scan, tree, route, repair stage and extraction (``build/b/backend/repair/after_slow.spef`` at 15:22:21), then the clock stage, last repair, lead rounds, port net names, final database (16:46:16), GDS and views (16:48:27)
     - 14:34:44
     - 16:48:27
     - every database equal to the workspace's (below)
   * - ``make signoff``: its ``signoff run signoff/hilsa_zb_b.toml -j 8``
     - about 16:48:30
     - about 17:35 (drc 2,778 s, the longest step)
     - SIGNOFF PASS, 31 passed (lock and record included, 21 of 21 figures equal to runs/signoff.csv); frozen, levels and faults not applicable
   * - ``make signoff``: ``make -k b-own-checks``
     - about 17:35
     - 18:02:55
     - every own check passed; ``make signoff`` ended with exit status 0 after 12,491 s
   * - ``signoff run signoff/hilsa_zb_b.toml --release -j 8``
     - 18:02:55
     - 18:15:31
     - SIGNOFF PASS, 31 passed (lock, goals and record included), exit status 0, 756 s

The 22 databases of revision B (``build/b/flow/*.odb``, ``build/b/backend/**/*.odb``: floorplan, grid, global and detailed placement, scan, the five tree databases, route, detailed route, repair, clock-pin slew, three balance rounds, last repair, two lead rounds, port nets and final) have the same SHA-256 in the clone as in the workspace where the recorded sign-off run was made; the final database is bcac3beb7d86a373... in both. The netlist and every LEF, Liberty and SDC view equal views_2.0/ byte for byte; the three SPEF views differ from views_2.0/ only in their ``*DATE`` line, and the GDS only in the dates of its library and structure headers (equal SHA-256 with those dates set to zero). Every own-check report (clock tree at three corners, gating, hold cells, TopMetal2 spacing, power by group and unit, IR drop, current density, views against flat timing) is byte for byte the workspace's; only logs with times and paths differ.

The release run ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  lvs          12 of 12 items passed, 564 s
   PASS  drc          3 of 3 items passed, 654 s
   PASS  mutants      2 of 2 items passed, 750 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS hilsa_zb_b: 31 passed; not applicable: frozen, levels, faults

Every sign-off run measured the recorded figures: setup +0.331 ns at slow, hold +0.038 ns at fast, cell area 962,628 um2, wire length 3.843 m, power 51.915 mW (bench average), clock-pin slew 137.8 ps at typical, mutants 29 of 30 and 15 of 20. The own checks gave idle standard cells 5.06% (2.377 of 46.951 mW), partial load 30.91% (18.579 of 60.100 mW), IR drop 0.265% VDD and 0.249% VSS at full load, current density 16.7% of the limit at worst (Metal1, VSS), clock gating 99.72%, hold cells 2.99%, scan shift through all nine chains, memory BIST in 89.7 us with ``ID`` 0x485A0101, and each Liberty view within 0.65 ps of flat timing at its corner (tolerance 10 ps).

Earlier runs toward the release
-------------------------------

Before that run, a clone of main whose build folder began empty built revision B in steps. It was made at commit 376efb0 and brought forward twice with ``git pull`` while it ran: to f49a8f7 before the clock stage, which added the lead rounds and the spare step, and to d6dea6b, which added only records, views and docs, before ``make signoff``. Every stage that had run before a pull had inputs of the same content after it, so none was redone. These runs are not a release run, since ``make signoff`` there found revision B built by the steps before it; they showed the same databases and figures as the release run above.

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - from (UTC)
     - to (UTC)
     - result
   * - ``make build/b/backend/repair/after_slow.spef``: the patched copy's synthesis, revision B's floorplan, grid, placement with spares, scan, tree, route, repair stage and its extraction
     - 376efb0
     - 05:33:33
     - 06:05:28
     - every database equal to the workspace's (below)
   * - ``make b-views``: the clock stage, the last repair, the two lead rounds, the port net names, the final database, GDS and views
     - f49a8f7
     - 06:52:01
     - 08:07:23
     - final database byte for byte the one of the recorded sign-off run (SHA-256 bcac3beb7d86...), netlist equal, every LEF, Liberty and SDC view equal to views_2.0/, GDS equal apart from the dates in its library and structure headers
   * - ``make signoff``: its ``signoff run signoff/hilsa_zb_b.toml``
     - d6dea6b
     - 08:13:39
     - about 09:00
     - SIGNOFF PASS, 30 passed (record included, 21 of 21 figures equal to runs/signoff.csv); lock not applicable, since the locked copy it compares with was not yet in reach of that clone; frozen, levels and faults not applicable
   * - ``make signoff``: ``make -k b-own-checks``
     - d6dea6b
     - about 09:00 (first own-check log at 09:00:40)
     - 09:23:55
     - every own check passed, ``make signoff`` ended with exit status 0
   * - ``signoff run signoff/hilsa_zb_b.toml --release -j 8 --out build/signoff/release``, started beside the own checks once the locked copy was in reach of the clone
     - d6dea6b
     - 09:14:31
     - 09:26:46
     - SIGNOFF PASS, 31 passed (lock and record included), exit status 0
   * - ``signoff run signoff/hilsa_zb_b.toml --release -j 8``, after ``make signoff``
     - d6dea6b
     - 09:35:51
     - 09:49:41
     - SIGNOFF PASS, 31 passed, exit status 0

Revision A's release 1.1 and revision B's release 2.0
----------------------------------------------------

Release 1.1's figures come from its release runs (runs/release_1.1.rst), release 2.0's from the recorded sign-off run (runs/revision_b_signoff.rst) and from ``make b-own-checks`` on the same database, which the release run above repeated with equal figures.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 2.0
   * - setup slack at slow (sign-off)
     - +0.062 ns
     - +0.331 ns
   * - hold slack at fast (sign-off)
     - +0.025 ns
     - +0.038 ns
   * - clock insertion, slow / typical / fast
     - 2.908 / 1.866 / 1.288 ns
     - 2.896 / 1.833 / 1.232 ns
   * - skew over every ``clk_core`` sink
     - 0.530 / 0.370 / 0.291 ns
     - 0.493 / 0.335 / 0.247 ns
   * - flops' spread
     - 0.286 / 0.216 / 0.215 ns
     - 0.270 / 0.186 / 0.151 ns
   * - macro clock lead at slow
     - 0.261 to 0.350 ns, 44 of 44 in the window
     - 0.252 to 0.339 ns, 44 of 44 in the window
   * - clock-pin slew at typical (sign-off)
     - 113.54 ps
     - 137.8 ps
   * - clock gating
     - 99.72% (8,174 of 8,197)
     - 99.72% (8,174 of 8,197, the 70 spare flops apart)
   * - hold cells
     - 3.14%
     - 2.99% (1,765 cells, 28,820 um2)
   * - standard-cell area (sign-off)
     - 940,264 um2
     - 962,628 um2, spares included
   * - full-load power, typical
     - 59.027 mW
     - 60.100 mW
   * - idle standard cells against full load
     - 4.94%
     - 5.06%
   * - partial load against full load
     - 31.00%
     - 30.91%
   * - IR drop at full load, VDD / VSS
     - 0.295% / 0.250%
     - 0.265% / 0.249%
   * - current density, worst against the LEF's limit
     - 22.1%
     - 16.7% (Metal1, VSS)
   * - memory BIST on the final netlist
     - 89.7 us, ``ID`` 0x485A0101
     - 89.7 us, ``ID`` 0x485A0101
   * - spares
     - none
     - 630 cells in 70 clusters, every logic cell within 180.4 um of one

What stays open
---------------

The project's own rows in signoff/pending stay open and are not sign-off items: the clock tree's stage bars and the tail of the wire estimates on the routed database before the later stages (design review D1 and D3). The set 0 depth port B macro group keeps 0.002 ns to the lower end of the lead window at slow (runs/revision_b_clock.rst).
