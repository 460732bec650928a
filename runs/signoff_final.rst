Sign-off run on the final layout
================================

The run was ``signoff run signoff/hilsa_zb.toml -j 8 --record --out build/signoff/final2`` on the database of the clock balance stage (runs/backend_clock_eco.rst), built at commit 73e54c0 from the RTL frozen at 33b4859, with the views of commit fbddede committed under views/ and the pending list empty. It took about 1 h 39 min on 8 threads beside the project's own checks and a clean-checkout build, the DRC step being the longest at 5,673 s, and ended:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  drc          3 of 3 items passed, 5673 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS hilsa_zb: 30 passed; not applicable: frozen, levels, faults, record

runs/signoff.csv was written by this run.

.. list-table::
   :header-rows: 1

   * - check
     - layout of the final ECO stage (run of commit f8cab11)
     - layout of the clock balance stage
   * - electrical
     - pass, worst macro output 52.71 fF at slow
     - pass: 0 pins over, worst macro output 52.7 fF of 64 at slow, worst slew 0.4996 ns of 0.5952 at a macro BIST input, fanout at most 7
   * - clocks
     - pass: worst 113.05 ps, port skew 0.264 ns at slow
     - pass: worst clock-pin slew 112.58 ps at typical (0 of 8,191 over 150 ps), port skew 0.178 ns in func and 0.183 ns in shift at slow
   * - setup at slow, func and bist
     - +0.150 ns
     - +0.173 ns (``u_reset_sync.stage2_q`` to the block generator's clock gate)
   * - hold at fast, every mode
     - +0.031 ns
     - +0.025 ns
   * - rebuilt views
     - run of its own afterwards, 7 of 7
     - 7 of 7 in this run
   * - mutants
     - 28 of 30 (one more proved equivalent), 15 of 20
     - 29 of 30 (two more proved equivalent), 15 of 20 (one more proved equivalent)
   * - DRC, LVS, antennas, IR
     - pass, IR 0.259% at 50.775 mW
     - pass (DRC without density), IR 0.260% at the sign-off's 50.926 mW

The worst path of each mode and corner is listed in runs/signoff_paths.rst, written from this run by scripts/path_excerpts.py. The DRC step does not check metal density, which is left to chip assembly (doc/integration.rst). The mutant score depends on how many equivalence proofs end inside their minute, and so on the machine's load.

The project's own checks ran on the same database beside the sign-off run, and all pass: ``make backend-checks`` (flops' spread 0.286, 0.216 and 0.215 ns, skew 0.530, 0.370 and 0.291 ns and insertion 2.908, 1.865 and 1.288 ns at slow, typical and fast, every macro clock pin inside the lead window, gating 99.72%, hold cells 3.15%, TopMetal2 spacing), ``four-state``, ``scan-sim`` (9 chains), ``power-budgets`` and ``power-reports`` (idle cells 4.95%, partial load 31.02% of 58.904 mW), ``ir-reports`` (0.294% on VDD at full load), ``bist-gatesim`` (both sets from AHB, done after 89.7 us), ``views`` and ``views-check`` (every arc within 0.58 ps), and, after the run, ``current-density`` on its grid currents (worst 22.1% of its limit, a Metal1 cell pin shape on VDD). signoff/pending is empty.

A build of a clean checkout, begun in an empty folder at commit 72647b9 and continued at commit e0f0c3e and then 73e54c0 by ``git pull`` between its stages, ran ``make gds`` on 8 threads at the lowest priority beside this work. It reproduced the scan, clock tree, routed, repaired, closed and final ECO databases and the final database of the clock balance stage bit for bit (equal SHA-256), which confirms that ``make`` rebuilds this layout from the committed files. It took about 4.5 hours of wall time to the GDS under that load.
