Revision C: recorded sign-off run
=================================

``signoff run signoff/hilsa_zb_c.toml --record -j 8`` on the final database of revision C's layout of the mended source (commit 95f14a9, ``make c-gds``, with the clock trim stage and the third lead round) and the committed views_3.0/ ran from 16:42 to 18:16 UTC on 2026-12-30, beside ``make c-own-checks`` and a CI trial at the lowest priority. It ended SIGNOFF PASS, 30 passed. Its figures are in runs/signoff.csv: setup +0.314 ns at slow, hold +0.0315 ns at fast (goal +0.03 ns), 37,115 cells after synthesis, cell area 969,432 um2, wire length 3.86 m, power 52.334 mW (bench average), 12 exceptions over 1,264 endpoints. The DRC step took 5,665 s.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  lock         2 of 2 items passed, 2 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  equiv        6 of 6 items passed, 267 s
   PASS  antenna      1 of 1 items passed, 462 s
   PASS  grid         7 of 7 items passed, 680 s
   PASS  placement    3 of 3 items passed, 755 s
   PASS  crossings    8 of 8 items passed, 794 s
   PASS  parasitics   3 of 3 items passed, 860 s
   PASS  electrical   28 of 28 items passed, 862 s
   PASS  corners      15 of 15 items passed, 864 s
   PASS  slack        63 of 63 items passed, 864 s
   PASS  routing      6 of 6 items passed, 929 s
   PASS  bench        16 of 16 items passed, 964 s
   PASS  coverage     3 of 3 items passed, 997 s
   PASS  constrained  26 of 26 items passed, 1162 s
   PASS  exceptions   3 of 3 items passed, 1162 s
   PASS  clocks       24 of 24 items passed, 1162 s
   PASS  sdc          33 of 33 items passed, 1164 s
   PASS  power        4 of 4 items passed, 1239 s
   PASS  macros       15 of 15 items passed, 1307 s
   PASS  gatesim      24 of 24 items passed, 1319 s
   PASS  rtl          6 of 6 items passed, 1354 s
   PASS  ir           2 of 2 items passed, 1391 s
   PASS  lvs          12 of 12 items passed, 1431 s
   PASS  mutants      2 of 2 items passed, 1738 s
   PASS  drc          3 of 3 items passed, 5665 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hilsa_zb_c: 30 passed; not applicable: frozen, levels, faults, record

The hold slack at fast is 1.5 ps over the goal. The size check is judged against the 30,000 cells that the limits plan, a bar of 45,000. The mutant step passed with the same six survivors noted as on the first layout (below). The own checks on the same database all passed (runs/revision_c_flow.rst, section Mended source).

An earlier sign-off run on the same source, on the final database after two lead rounds, failed ``clocks`` at typical on four flop clock pins and was stopped in its DRC step (runs/revision_c_flow.rst, section After two lead rounds); it wrote no figures.

First layout
------------

This run was of revision C's first layout, of the source before its last mend (commit 1dd366b). Its figures in runs/signoff.csv were replaced by those of the run above.

``signoff run signoff/hilsa_zb_c.toml --record -j 8`` on revision C's final database and the committed views_3.0/ ran from 00:05 to 01:42 UTC beside ``make c-own-checks`` and a CI trial at the lowest priority, and ended SIGNOFF PASS, 30 passed. Its figures are in runs/signoff.csv: setup +0.467 ns at slow, hold +0.041 ns at fast, 36,584 cells after synthesis, cell area 962,786 um2, wire length 3.83 m, power 51.253 mW (bench average), 12 exceptions over 1,264 endpoints. The DRC step took 5,841 s, most of it in one deck on one core.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  lock         2 of 2 items passed, 2 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  equiv        6 of 6 items passed, 210 s
   PASS  bench        16 of 16 items passed, 224 s
   PASS  crossings    8 of 8 items passed, 254 s
   PASS  placement    3 of 3 items passed, 458 s
   PASS  grid         7 of 7 items passed, 479 s
   PASS  antenna      1 of 1 items passed, 668 s
   PASS  coverage     3 of 3 items passed, 747 s
   PASS  parasitics   3 of 3 items passed, 784 s
   PASS  electrical   28 of 28 items passed, 785 s
   PASS  slack        63 of 63 items passed, 788 s
   PASS  corners      15 of 15 items passed, 788 s
   PASS  routing      6 of 6 items passed, 834 s
   PASS  power        4 of 4 items passed, 871 s
   PASS  macros       15 of 15 items passed, 1028 s
   PASS  clocks       24 of 24 items passed, 1037 s
   PASS  constrained  26 of 26 items passed, 1037 s
   PASS  exceptions   3 of 3 items passed, 1037 s
   PASS  sdc          33 of 33 items passed, 1038 s
   PASS  ir           2 of 2 items passed, 1091 s
   PASS  gatesim      24 of 24 items passed, 1118 s
   PASS  rtl          6 of 6 items passed, 1122 s
   PASS  lvs          12 of 12 items passed, 1363 s
   PASS  mutants      2 of 2 items passed, 1568 s
   PASS  drc          3 of 3 items passed, 5841 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hilsa_zb_c: 30 passed; not applicable: frozen, levels, faults, record

The size check is judged against the 30,000 cells that the limits now plan, a bar of 45,000. The mutant step passed with six survivors noted: ``hilsa_line_buffer`` line 113 (``color_men_d | color_men_q`` stuck at 1 in the set 1 color gate enable), ``hilsa_readout`` line 78 (the gate enable stuck at 1, and ``clear_done`` inverted in it), ``hilsa_readout`` line 202 (``clear_issue`` stuck at 1 in ``clear_last_q``), and ``token_q`` of ``hilsa_block_gen`` and ``second_q`` of ``hilsa_fine_walk`` never reset. Three are terms of clock-gate enables, where a stuck term costs power that the bench does not measure per gate. The ``clear_issue`` survivor and the two flops without reset were not analysed. None has a better test yet.

The own checks on the same database (``make c-own-checks``) all passed but the clock-tree check, which misses the macro clock lead window on five pins at slow (runs/revision_c_flow.rst): four-state on the RTL and the netlist, scan shift through all nine chains, power budgets (idle 5.31%, partial load 31.14% of 59.285 mW), power reports, IR drop (0.296% VDD, 0.244% VSS at full load), current density (14.9% of the limit at worst, Metal1), memory BIST on the final netlist (89.7 us, ``ID`` 0x485A0103), views against flat timing at three corners, and random start states.
