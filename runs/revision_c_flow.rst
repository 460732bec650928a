Revision C: the layout of release 3.0
=====================================

Revision C is release 3.0's netlist laid out by revision B's stage scripts and settings (``make c-gds``, which runs the rules of ``flow/revision_b.mk`` under ``build/c`` with ``flow/revision_c.tcl``). Every stage uses 8 threads. The source was mended once more after the first layout (a BIST start written just after ``rst_core_n`` rises, runs/revision_c_source.rst), which adds one ``hclk`` flop and a few gates, so the whole flow was run again from synthesis (45 s) on the mended copy (commit 36a70b6).

Mended source
-------------

Revision B's scripts did not close the new netlist. The setup repair after the tree strung chains of 33 and 25 single-load ``rebuffer`` cells on side branches of the fine walk's gate enable net, one of which became the worst path (``u_fine_walk.depth_rd_en``, 35 buffers in series), and no later stage repairs setup:

.. code-block:: text

   timing cts func: setup WNS -1.669 TNS -4.948 at slow, hold WNS 0.050 TNS 0.000 at fast
   route: after repair, setup -1.943 ns, hold 0.094 ns

With the chains taken out after each setup repair and the repair run again without buffering, the tree stage ended at -0.687 ns and the repair at global route at -0.416 ns, both on the fine walk's gate enable. Its last driver, an ``sg13g2_nand4_1`` (the library's only size), drove about 0.08 pF of wire to the gate, which stands at the centroid of its flops in the four lanes, in 1.17 ns with a 1.47 ns slew. Both runs were stopped during detailed routing. The flow of commit cbafcf1 takes the chains out (setting ``rebuffer_chain``) and places an ``sg13g2_buf_8`` beside every gate enable driver more than 200 um from its gate before the repair after the tree (setting ``enable_driver_distance``), both for revision C only.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - global placement, spares
     - 394
     - 70 clusters, 630 cells, 11,558 um2, as in the first layout
   * - placement, scan
     - 90, 38
     -
   * - tree
     - 366, and 46 and 45 for hold in bist and shift
     - 42 enable buffers; chains of 25 and 4 cells taken out; setup -0.005 ns at slow in func (TNS -0.009 ns, on placement estimates), hold +0.050 ns at fast
   * - route
     - 2,434
     - no overflow at global route (18.4% of the resources, Metal2 31.2%, Metal3 33.6%), setup -0.050 ns and hold -0.123 ns on the global routes, +0.158 and +0.092 ns after the repair, no chain left; detailed routing with 0 violations; 963,804 um2 of cells without fill
   * - repair stage
     - 1,823
     - setup +0.642 ns at slow, hold +0.038 ns at fast in func, no antenna or router violation
   * - clock-pin slew stage
     - 1,257
     - worst flop clock pin 0.312 ns before, 0.223 ns after at slow (extracted); setup +0.333 ns
   * - clock balance rounds 1 to 3
     - 1,925, 2,669, 1,345
     - flops at slow 2.613 to 2.933 ns after round 2 (968,021 um2) and 2.621 to 2.953 ns after round 3 (window 2.62 to 2.91, so the spread of 0.332 ns is over the 0.3 ns budget); setup +0.305 ns and hold +0.027 ns at fast in func after round 3
   * - last repair
     - 1,603
     - setup +0.311 ns at slow, hold +0.038 ns at fast in func, +0.033 ns in bist; one spare cell (spare_04_tie0, 37.9 um out) moved back to its cluster
   * - macro clock lead round 1
     - 1,586
     - 28 cells swapped; setup +0.304 ns at slow and hold +0.031 ns at fast in func

The run was stopped at the start of the second macro clock lead round. That round, the final database, the GDS and the views of this layout are still to be made, and ``make c-gds`` goes on from the last finished stage's database when its inputs are unchanged, so the layout has no sign-off run yet.

``make c-route-checks`` on its routed database missed the stage bars as the first layout did (signoff/pending, rows ``c_clock_tree`` and ``c_tail_check``), and every strip crossing was within its limit this time:

.. code-block:: text

   ok    insertion delay 2.806 ns, limit 2.85
   MISS  skew 0.650 ns over every sink, limit 0.57
   MISS  flop spread 0.470 ns, budget 0.27
   tail check: 10 of 10 nets near a limit estimated below 0.8 of their extracted load, 0 without an estimate
   crossing: 64 segments within the limit
   PASS  electrical   28 of 28 items passed
   FAIL  clocks       21 of 24 items passed
           fail slew/func/typ_1p20V_25C: 212.67 ps (at most 150), u_buf0.coarse_a_addr_q[6]$_DFF_P_/CLK; 27 of 8204 pins over

Earlier source
--------------

The first layout of revision C was release 3.0's netlist before its last mend, laid out by revision B's stage scripts and settings (``make c-gds``, which runs the rules of ``flow/revision_b.mk`` under ``build/c`` with ``flow/revision_c.tcl``). Every stage used 8 threads. Synthesis of the patched copy (``build/c/src``, commit a62136e) took 35 s, and the flow ran from the floorplan to the GDS in one pass with no setting changed.

Stages
~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - global placement, spares
     - 302
     - 70 clusters, 630 cells, 11,558 um2 (grid 11 x 7, 45 points kept, 18 moved off macros, 14 dropped, 7 extra)
   * - placement, scan
     - 81, 33
     -
   * - tree
     - 262, and 33 and 30 for hold in bist and shift
     - setup -0.205 ns at slow in func (TNS -2.196 ns, on placement estimates), hold +0.046 ns at fast
   * - route
     - 2,004
     - no overflow at global route (18.3% of the resources, Metal2 30.5%, Metal3 33.2%), setup -0.812 ns and hold -0.083 ns on the global routes, +0.150 and +0.096 ns after the repair, detailed routing with 0 violations
   * - repair stage
     - 1,329
     - setup +0.489 ns at slow, hold +0.032 ns at fast in func, no antenna or router violation
   * - clock-pin slew stage
     - 842
     - worst flop clock pin 0.318 ns before, 0.176 ns after at slow (extracted)
   * - clock balance rounds 1 to 3
     - 1,380, 900, 870
     - flops at slow 2.600 to 2.998 ns after round 1, 2.622 to 2.904 ns after rounds 2 and 3 (window 2.62 to 2.91)
   * - last repair
     - 1,216
     - one spare cell (spare_21_tie2, 26.2 um out) moved back to its cluster
   * - macro clock lead rounds 1 and 2
     - 937, 1,206
     - 15 cells swapped in round 1; setup +0.389 ns at slow and hold +0.041 ns at fast in func after round 2
   * - port net names, final database, GDS
     - 4, 30
     - 9 scan input nets renamed

Routed database before the later stages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make c-route-checks`` on the routed database, as for revision B, missed the same stage bars that revision B's did, and the later stages mend them (signoff/pending, rows ``c_clock_tree`` and ``c_tail_check``):

.. code-block:: text

   MISS  insertion delay 2.900 ns, limit 2.85
   MISS  skew 0.751 ns over every sink, limit 0.57
   MISS  flop spread 0.521 ns, budget 0.27
   tail check: 5 of 5 nets near a limit estimated below 0.8 of their extracted load, 0 without an estimate
   crossing_23_net23471   manhattan 683.2 um  global route 1483.2 um  ratio 2.17 MISS
   PASS  electrical   28 of 28 items passed
   FAIL  clocks       21 of 24 items passed
           fail slew/func/typ_1p20V_25C: 196.51 ps (at most 150), u_buf0.color_rd_data[26]$_DFF_P_/CLK; 9 of 8203 pins over

Final database
~~~~~~~~~~~~~~

The own clock-tree check on the final database (``make c-own-checks``) passes insertion, skew and spread at slow, but five macro clock pins of three port groups lie outside the lead window of 0.25 to 0.35 ns:

.. code-block:: text

   ok    insertion delay 2.913 ns, limit 3.0
   ok    skew 0.521 ns over every sink, limit 0.6
   ok    flop spread 0.292 ns, budget 0.3
   MISS  u_buf1.u_color1.u_macro/A_CLK       leads 227 flops of u_buf1.u_color_gate.u_cell by 0.351 ns, window 0.25 to 0.35
   MISS  u_buf0.u_depth2.u_macro/B_BIST_CLK  leads 123 flops of u_buf0.u_depth_b_gate.u_cell by 0.249 ns, window 0.25 to 0.35
   MISS  u_buf0.u_depth2.u_macro/B_CLK       leads 123 flops of u_buf0.u_depth_b_gate.u_cell by 0.249 ns, window 0.25 to 0.35
   MISS  u_buf1.u_coarse.u_macro/A_BIST_CLK  leads  53 flops of u_buf1.u_coarse_a_gate.u_cell by 0.235 ns, window 0.25 to 0.35
   MISS  u_buf1.u_coarse.u_macro/A_CLK       leads  53 flops of u_buf1.u_coarse_a_gate.u_cell by 0.235 ns, window 0.25 to 0.35

The second lead round found no swap that gained on the set 1 coarse port A group ("24 sets tried, no swap gains 0.003 ns, margin now -0.015 ns"), because its macro clock path starts 2.642 ns late at slow and its 53 flops sit at 2.869 to 2.891 ns, so the lead can only grow by slowing the flops or by a faster macro clock path than the round's swaps offer. The other two groups are within 1 ps of the window after the reroute of round 2. The leads stay positive at typical and fast. The miss stands in signoff/pending (``c_macro_lead``) and is the next work on this layout: a third lead round, or a pad taken out of the set 1 coarse port A macro clock path.
