Clock balance stage
===================

After the final ECO stage (runs/backend_final_eco.rst) the project's clock-tree check met the skew and insertion caps at every corner but missed the plan's 0.3 ns budget for the flops' spread (0.521 ns at slow, 0.344 ns at typical) and the macro lead window at slow on 6 of 44 pins. The clock balance stage (``flow/clock_eco.tcl``, run by ``make close`` after the final ECO stage) mends both on the routed database in three rounds. Each round reads the extraction of the round before, ends with hold repair in func, bist and shift, legalization of the changed cells only, an incremental route with antenna diodes and fill, and a new extraction at each corner.

Causes
------

The flops' arrivals at slow were read from the final ECO stage's slow SPEF, grouped by clock gate and by leaf buffer.

Late end. The readout gate (``u_readout.u_gate``, 187 flops) drives flops from x = 196 to x = 3080 um. The tree builder clustered some of them 1.9 mm apart, and the closure stage split those clusters, but the split leaf buffers stayed on level-5 branch buffers near x = 1600 um, up to 1.2 mm from their flops. Those 30 flops arrived at 2.80 to 2.94 ns while the gate's other flops arrived at 2.44 to 2.61 ns. Set 0 coarse port A had the same split on two branch buffers 300 to 420 um from their leaves, with four flops at 2.90 to 2.96 ns.

Early end. Whole gated groups arrived early: the readout gate and two of its skid entries from 2.44 ns, block generator, fine walk, setup, line control and the configuration crossing from 2.50 to 2.52 ns, against 2.75 to 2.90 ns for the line-buffer port groups.

Fixes
-----

The stage aims the flops at slow into 2.62 to 2.91 ns, 0.29 ns, inside the 0.3 ns budget.

Far leaves (first round). A leaf buffer more than 600 um from its driver, or more than 350 um with its latest flop after the window, goes beside its flops when that flop is after the window or 0.15 ns after its gate's median. It hangs on the buffer of the same gate's tree near its flops (within 400 um, fewer than seven loads, not a macro clock buffer) whose arrival plus a leaf stage of about 0.12 ns and 0.3 ns a millimetre comes closest to the gate's median and at most 0.1 ns after it. Branch buffers left driving nothing are taken out.

Late leaves. A flop of a leaf that is still late moves to the nearest leaf of its gate within 150 um that has room, or a dummy load of the tree builder to give up, and ends 0.03 ns inside the window. A leaf left with no flop goes, and a branch buffer left with a single late leaf is taken out.

Pads. An ``sg13g2_buf_2`` beside a clock pin delays it by about 0.12 ns at slow. A gate whose earliest flop is before the window takes one pad at a time while its latest flop stays inside the window and the paths that its flops launch keep 0.08 ns of setup room; then each leaf, of a gate or of the ungated tree, on the same terms. The pads are made in the database directly: the resizer's buffer insertion refuses the mix of extracted and estimated parasitics (EST-0104).

Macro lead (second and third rounds). A port group whose macro pins lead its flops by more than 0.34 ns at slow gets a pad ahead of its macro clock path when the shortest lead stays inside the window. One that leads by less than 0.26 ns loses a lead buffer when the longest lead stays inside it, and otherwise pads its earliest leaves until the mean of its flops has moved far enough.

Tried and dropped. Sizing the buffer ahead of a late leaf, and sizing the buffers of a macro clock path, were judged by the timer: a resized cell's nets lose their extracted parasitics, and the estimate for those long clock nets came out up to 0.1 ns earlier than the extraction, which hid a late leaf at 3.009 ns. The stage makes no size change on a clock net. A first version of the first round moved a set 0 coarse port A leaf onto its macro clock buffer; the stage now excludes the buffers of macro clock paths. Trial rounds run by hand before the committed version are not part of the flow.

Rounds
------

The log of each round (build/backend/logs/clock_eco_N.log) gives:

.. list-table::
   :header-rows: 1

   * - round
     - clock changes
     - nets rerouted, cells added
     - flops at slow, extracted (ns)
     - setup at slow, hold at fast, func (ns)
   * - before
     - none
     - none
     - 2.443 to 2.964 (0.521)
     - +0.085, +0.031
   * - 1
     - 15 leaf buffers moved near their flops, 6 branch buffers out, 4 flops to a neighbouring leaf, 33 pads ahead of 26 gates, 85 pads ahead of 71 leaves
     - 182, 118
     - 2.597 to 2.899 (0.303)
     - +0.147, +0.043
   * - 2
     - 1 gate pad, 4 leaf pads, a pad ahead of set 0 coarse port A's macro clock path, 7 leaf pads in set 1 depth port A for the lead
     - 21, 13
     - 2.621 to 2.908 (0.286)
     - +0.147, +0.043
   * - 3
     - none: every flop and every macro pin inside its window
     - 0, 0
     - 2.621 to 2.908 (0.286)
     - +0.147, +0.043

Results
-------

The figures below are from ``make close``, whose third round writes the final database, and ``make backend-checks`` on it, each corner read on that round's own SPEF. The sign-off run on this layout is recorded in runs/signoff_final.rst.

.. list-table::
   :header-rows: 1

   * - figure
     - after the final ECO stage
     - after the clock balance stage
   * - flop spread, slow / typical / fast (budget 0.3 ns)
     - 0.521 / 0.344 / 0.254 ns
     - 0.286 / 0.216 / 0.215 ns
   * - macro clock pins outside the lead window at slow (0.25 to 0.35 ns)
     - 6 of 44 (0.242 to 0.424 ns)
     - 0 of 44 (0.261 to 0.350 ns)
   * - macro lead at typical and fast (window 0 to 0.6 ns)
     - positive
     - 0.146 to 0.256 ns and 0.081 to 0.214 ns
   * - insertion delay, slow / typical / fast (cap 3.0 ns)
     - 2.964 / 1.884 / 1.273 ns
     - 2.908 / 1.865 / 1.288 ns
   * - skew over every clk_core sink, slow / typical / fast (cap 0.6 ns)
     - 0.578 / 0.388 / 0.288 ns
     - 0.530 / 0.370 / 0.291 ns
   * - setup at slow, hold at fast, func (stage timer)
     - +0.085, +0.031 ns
     - +0.147, +0.043 ns
   * - hold cells
     - 3.15% (1,806 cells, 29,491 um2 of 936,109)
     - 3.15% (1,806 cells, 29,491 um2 of 937,007)
   * - flops behind a clock gate
     - 99.72%
     - 99.72%

The flops at slow now arrive between 2.621 ns (readout skid and span queue entries) and 2.908 ns (set 0 coarse port A, its south leaf on the branch buffer that the split left). The earliest sink is a macro clock pin of set 1 depth port B at 2.378 ns. The pads add 131 ``sg13g2_buf_2`` cells to the clock tree (34 ahead of gates, 96 ahead of leaves, one ahead of a macro clock path), and the cell area grew by 898 um2. Setup at slow in the stage's timer went from +0.085 to +0.147 ns.

The build of a clean checkout whose folder began empty reproduced the scan, clock tree, routed, repaired, closed and final ECO databases and this stage's final database bit for bit (equal SHA-256); runs/signoff_final.rst gives its details.

Fanout in the stage's timer
---------------------------

Each round's summary line in build/backend/logs/clock_eco_N.log, and the same line of the closure and final ECO stages, counts 13 pins over the fanout limit of 8, before and after the stage, while the sign-off electrical step reports a fanout of at most 7 (``close_buffer_125191/X`` and ``close_buffer_225192/X``). The stage's timer counts the antenna diodes that routing put on a net as loads, and the sign-off's count leaves them out. In the final database, read with OpenROAD, 353 signal nets carry 765 ``sg13g2_antennanp`` diodes, up to 30 on one net. The six worst pins of the stage's list have 3 to 7 loads beside 8 to 30 diodes each (``close_buffer_125191/X``: 7 scan flops and 30 diodes); the other seven pins of the list were not looked up one by one. The diodes' input capacitance is in the capacitance and slew figures of both timers, and those pass. From release 1.0.1 the summary lines count a pin only with more than 8 loads besides its diodes, as the sign-off does, and read 0 before and after every stage (runs/release_1.0.1.rst).

