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
   * - macro clock lead rounds 1 and 2
     - 1,586, 1,772
     - 28 and 3 cells swapped; setup +0.304 ns at slow and hold +0.031 ns at fast in func after round 2
   * - port net names, final database, GDS
     - 5, 38
     - 9 scan input nets renamed
   * - clock trim stage (new)
     - 1,442
     - 5 pads and one macro clock path buffer taken out, one leaf buffer sized up; flops at slow 2.613 to 2.906 ns (extracted), worst flop clock pin 0.179 ns at slow; setup +0.304 ns, hold +0.031 ns at fast
   * - macro clock lead round 3 (new)
     - 1,035
     - 12 cells swapped; every port group inside its bounds after extraction; setup +0.304 ns at slow, hold +0.031 ns at fast in func

The run was stopped once at the start of the second lead round to land its records. The second round was then run by hand with the stage's own command line, since the rule builds both rounds and would have run the first again, and ``make c-gds`` went on from its output. The first round's log was overwritten by the restarted rule before it was stopped, so its figures above are those printed when it ended.

After two lead rounds
~~~~~~~~~~~~~~~~~~~~~

The final database after the second lead round missed the sign-off and the own clock-tree check. ``signoff run signoff/hilsa_zb_c.toml --record -j 8`` passed every step that had ended by 1,409 s except ``clocks``, and was stopped in its DRC step once the clock trim stage was written, so it wrote no figures:

.. code-block:: text

   FAIL  clocks       21 of 24 items passed, 1409 s
           fail slew/func/typ_1p20V_25C: 151.99 ps (at most 150), u_buf0.coarse_a_data_q[19]$_DFF_P_/CLK; 4 of 8204 pins over

The four pins and two more at 145 to 149 ps hang on one leaf of the set 0 coarse port A gate, ``clkbuf_3_7_0_clk_gate_2_net`` (``sg13g2_buf_8``), which stands 360 to 480 um from its six flops (0.211 ns at slow). The own clock-tree check at slow (``make c-own-checks OWN_CHECKS=backend-checks``) found the flop spread at 0.333 ns against the 0.3 ns budget and 14 of 44 macro clock pins outside the lead window: the set 0 color port A pins at 0.223 to 0.240 ns, set 1 depth port A of its depth0 and depth2 macros at 0.225 and 0.244 ns, and set 0 depth1 port A and set 1 depth1 port B at 0.352 and 0.355 ns. The typical and fast corners had no miss.

The clock tree of the set 0 color gate showed the cause of the first two. The latest flops (2.938 to 2.953 ns) sat behind one or two ``sg13g2_buf_2`` pads of the balance rounds, which place pads on estimates, and the gate's macro clock path carried a ``dlygate4sd1`` and five ``sg13g2_buf_2`` cells ahead of its ``sg13g2_buf_8`` driver, so its macro pins led the gate's mean flop by 0.22 ns. The second lead round tried 364 sets of swaps on that group and found none that gains, because a swap that moves the macro pins cannot bring the late flops into the window. The clock trim stage (``flow/clock_trim.tcl``, doc/plan.rst, section Revision C) takes such pads and path buffers out, each tried on the estimates and put back when it fails, sizes up a leaf whose flop clock pins see more than 0.19 ns at slow, and a third lead round follows on its extraction:

.. code-block:: text

   clock_trim: flops at slow from 2.619 to 2.953 ns, spread 0.333 ns
   clock_trim: clock_leaf_pad_22 (sg13g2_buf_2) above leaf clkbuf_leaf_6_clk_gate_4_net: 8 flops from 2.952..2.953 to 2.850..2.851 ns, setup +0.304 ns, taken out
   clock_trim: u_buf0.u_color_gate.u_cell leads 0.190 to 0.207 ns, clk_delay_425616 (sg13g2_buf_2) taken out, leads now 0.297 to 0.315 ns
   clock_trim: clkbuf_3_7_0_clk_gate_2_net from sg13g2_buf_8 to sg13g2_buf_16, its clock pins from 0.211 ns
   clock_trim: after, flops at slow from 2.613 to 2.906 ns, spread 0.294 ns, extracted
   clock_trim: after, worst flop clock pin slew 0.179 ns at slow (u_buf0.color_rd_data\[35\]$_DFF_P_), extracted
   clock_lead: after u_buf1.u_depth_a_gate.u_cell margin 0.021 ns, leads 0.271 to 0.315 ns, first macro pin 2.392 ns, flops 2.663 to 2.787 ns, setup +0.304 ns
   clock_lead: after u_buf0.u_color_gate.u_cell margin 0.000 ns, leads 0.326 to 0.344 ns, first macro pin 2.502 ns, flops 2.674 to 2.910 ns, setup +0.304 ns

Four more pads were taken out on the same terms, and the set 1 depth port A group was left to the lead round, since taking a whole buffer out of its path overshoots the window. Before the stage was wired in, a trial of its pad and macro path steps on the second lead round's database at 4 threads outside the build gave the same flops and leads after extraction. The lead round put every group inside its bounds on the extraction after its reroute, the set 0 color group with no margin left. It also sized three leaves of the set 1 depth port B and set 1 color gates down to ``sg13g2_buf_4``, and a typical-corner listing of the final database found no flop clock pin over 135 ps.

``make c-own-checks`` on the final database, run beside its sign-off run, passed every check. The clock tree at slow, typical and fast:

.. code-block:: text

   ok    insertion delay 2.910 ns, limit 3.0
   ok    skew 0.518 ns over every sink, limit 0.6
   ok    flop spread 0.291 ns, budget 0.3
   clock tree at slow: 0 misses
   clock tree at typ: 0 misses
   clock tree at fast: 0 misses

Every one of the 44 macro clock pins leads its gate's flops by 0.261 to 0.344 ns at slow. Insertion and skew are 1.854 and 0.355 ns at typical and 1.253 and 0.263 ns at fast. The other checks gave gating 99.68%, hold cells 3.27% of 969,432 um2, idle power 5.25% and partial load 30.96% of 60.573 mW, IR drop 0.265% VDD and 0.248% VSS, current density 19.2% of the limit at worst (Metal1), scan chains of 981, 981, 980, 981, 981, 980, 981, 980 and 359 flops, BIST on the final netlist in 89.7 us with ``ID`` 0x485A0103, the Liberty views against flat timing at three corners, and eight random start states. The sign-off run is in runs/revision_c_signoff.rst.

Routed database
~~~~~~~~~~~~~~~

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

The second lead round found no swap that gained on the set 1 coarse port A group ("24 sets tried, no swap gains 0.003 ns, margin now -0.015 ns"), because its macro clock path starts 2.642 ns late at slow and its 53 flops sit at 2.869 to 2.891 ns, so the lead can only grow by slowing the flops or by a faster macro clock path than the round's swaps offer. The other two groups are within 1 ps of the window after the reroute of round 2. The leads stay positive at typical and fast. The first layout kept this miss. On the layout of the mended source, groups of this kind are treated by the clock trim stage and a third lead round (section Mended source).
