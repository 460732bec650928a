Revision B: clock stage and last repairs
========================================

The fourth route of revision B (runs/revision_b_flow.rst) missed the clock tree's stage bars on its routed database: insertion 2.879 ns, skew 0.733 ns and flop spread 0.508 ns at slow, 24 of 44 macro pins outside the lead window, and 39 flop clock pins over the sign-off's 150 ps of slew at typical. The tree stage balances on placement estimates that read every group about 0.43 ns late with only 0.045 ns between groups, so the group means carry over to the route while the spread inside wide groups and the leads do not. The tree-stage changes of the second route (leaf pads and a final lead sizing) and of the third (leaf buffers for branch flops, dropped) did not close it there, so the stage bars stay open in signoff/pending and the tree is mended on the routed database by a scripted clock stage after the repair stage (``make b-clock``), in two parts, and by two macro clock lead rounds after the last repair (``make b-clock-lead``). Every run below used 8 threads.

Clock-pin slew (``flow/clock_split.tcl``)
-----------------------------------------

On the repair stage's database with its corner extraction, 51 flop clock pins were over 0.18 ns at slow (about 0.13 ns at typical, since slews at slow run 1.35 to 1.55 times those at typical on this layout) on 9 nets, the worst 0.412 ns. Two causes:

* Under the set 0 coarse port A gate (``u_buf0.u_coarse_a_gate``, 56 flops), ``clkbuf_0_clk_gate_2_net`` stood at the centroid of two groups, a row of 45 flops beside the coarse macro's port A pins and 11 flops 300 to 700 um south, and its eight ``sg13g2_buf_8`` leaves stood beside it, each driving seven flops 350 to 790 um away (0.19 to 0.39 ns at slow).
* Under the set 0 colour gate, the tree builder hung four flops on branch nets that also feed six buffers over 800 um: the colour collar's ``read_bist_ren`` at 0.412 ns and three colour read data flops at 0.20 to 0.21 ns.

The stage moved three branch flops to a leaf of their gate 36 to 235 um away and gave the fourth (``u_buf0.color_rd_data[43]``, no leaf with room within 250 um) a leaf of its own on its branch net, which puts it at the depth of the gate's other leaves. It moved the seven coarse port A leaves 335 to 470 um to the middle of their flops and the leaves' driver 330 um to the middle of the leaves. Two leaves had a group 575 and 582 um from the rest: one flop went to another leaf of the gate, and the other two groups (3 and 2 flops) went to copies of their leaf fed through copies of ``clkbuf_0_clk_gate_2_net`` beside it, so that no net passes the Liberty fanout of 8 and every flop keeps its depth. Hold repair in every mode added 3 cells, 25 nets were rerouted, and the router and antenna check ended clean.

On the stage's extraction the worst flop clock pin is 0.187 ns at slow (six coarse port A data flops at 0.182 to 0.187 ns, about 0.13 ns at typical), setup +0.465 ns at slow and hold +0.038 ns at fast in func, +0.061 ns in bist and +0.067 ns in shift, by the stage's timer.

Two earlier versions of the stage were run on the same database and dropped. Making the leaves ``sg13g2_buf_16`` in place left 30 pins over (worst 0.265 ns), since the long leaf wire, not the driver, sets most of the slew. A version that cut two-group leaves with a copy fed from the leaf's own output put those flops a stage deeper and 0.5 ns late, which moved the port budgets' reference pin and read -0.41 ns of setup; a version that fed the colour branch flop's copy from a tree-stage delay pad (``sg13g2_buf_2``) let the first balance round load that pad further, and two colour leaves came out 0.2 ns late (3.127 ns). The committed version feeds copies only from nets driven by a ``buf_8``, a ``buf_16`` or a clock gate.

Balance rounds (``flow/clock_eco.tcl``)
---------------------------------------

Revision A's clock balance stage runs unchanged on revision B, in three rounds on the extraction of the round before, with its windows: flops at slow within 2.62 to 2.91 ns and macro leads within 0.26 to 0.34 ns (runs/backend_clock_eco.rst). Each round repairs hold to +0.03 ns at fast in every mode, legalizes only the changed cells, routes the changed nets with antenna diodes and fill, and extracts every corner. The log of each round is ``build/b/logs/clock_eco_N.log``.

.. list-table::
   :header-rows: 1

   * - round
     - clock changes
     - nets rerouted, cells added
     - flops at slow, extracted (ns)
     - setup at slow, hold at fast, func (ns)
   * - before (clock-pin slew stage)
     - none
     - none
     - 2.366 to 2.842 (0.476)
     - +0.465, +0.038
   * - 1
     - 54 pads ahead of early gates, 109 pads ahead of early leaves
     - 269, 177
     - 2.627 to 2.946 (0.319)
     - +0.339, +0.030
   * - 2
     - 14 flops of late leaves to a neighbouring leaf, 2 pads out, 27 leaf pads, 38 changes for the macro leads (pads ahead of macro clock paths and of early leaves of their groups)
     - 106, 67
     - 2.605 to 2.895 (0.290)
     - +0.324, +0.029
   * - 3
     - 6 leaf pads, 5 changes for the macro leads
     - 24, 15
     - 2.627 to 2.895 (0.268)
     - +0.328, +0.030

The stage ran 2,484 s (560 s for the clock-pin slew part, 923, 636 and 365 s for the rounds), from ``make b-clock``. Every round ended with no router violation and no antenna net.

After the rounds and the last repair (the flow of commit 9a4a102, before the lead rounds below), ``make b-own-checks`` on the final database found 13 of 44 macro clock pins with leads of 0.351 to 0.408 ns at slow, over the window's 0.35 ns: set 1 colour (0.355 to 0.378 ns), set 0 depth port B (0.356 and 0.405 to 0.408 ns), set 1 depth port B (one pin at 0.351 ns) and set 1 depth port A (0.357 ns). The earliest of them sets the skew over every sink, 0.642 ns against 0.6 ns. In each such group the macro pins spread by 0.02 to 0.08 ns among themselves, so a pad of about 0.12 ns ahead of the group's macro clock path would take its shortest lead below the window, and the rules take a buffer out only when the shortest lead is below it. The insertion delay (2.895 ns), flop spread (0.268 ns) and every lead at typical and fast pass.

A pad of its own for each macro whose pins lead by too much (an ``sg13g2_buf_1`` or ``buf_2`` beside the macro's clock pins, kept only if the macro's leads then fell inside 0.26 to 0.34 ns) was tried on round 3's database after the recorded sign-off run (runs/revision_b_signoff.rst) and stopped before its route: judged on the timer, the first pad re-estimated the whole macro clock net from placement, and the leads read afterwards moved by up to 0.2 ns on macros that had not been touched (set 0 depth port B from 0.408 to 0.579 ns), so no pad could be judged. As in revision A's clock balance stage, a change on a macro clock net cannot be judged on estimates; it needs a round of its own with routing and extraction, which is left for the next revision of the stage. To size such a round, a trial outside the flow on round 3's database (its database discarded) put an ``sg13g2_buf_1`` beside the clock pins of each of the six macros whose pins led by more than 0.35 ns, routed and extracted: the pads moved those leads by 0.22 to 0.29 ns (set 0 depth1 port B from 0.405 to 0.178 ns, set 1 depth1 port B from 0.351 to 0.067 ns), far past the window, the untouched set 0 depth2 port B lead rose from 0.326 to 0.388 ns, and hold at fast fell to -0.026 ns before any repair. The same trial with an ``sg13g2_buf_4`` and with an ``sg13g2_buf_16`` per macro moved the leads by 0.22 to 0.32 ns as well (set 0 depth1 port B to 0.139 and 0.188 ns), with hold at fast at -0.017 and -0.011 ns before repair. A pad beside a macro's clock pins costs about 0.2 ns at slow whatever its size, several times what the leads over the window need (0.001 to 0.06 ns), so those leads want the flop side of the group moved instead, or the cells of the group's own path set differently. The macro clock lead rounds below do both, with cells swapped in place.

Last repair (``flow/final_repair.tcl``)
---------------------------------------

A sign-off run of electrical limits, clocks, slack, goals and rebuilt views on the database of round 3 (``signoff run signoff/hilsa_zb_b.toml --only electrical,clocks,slack,goals,rebuilt -j 8``, not recorded) passed the clock checks, the clock-pin slew at typical included, and failed two items: one net over its capacitance limit at slow (``fanout27568/X``, 304.2 fF against 300 fF, over since the repair stage, whose repair had estimated it below the limit) and the hold goal at 0.029975 ns against 0.03 ns, since the rounds repair hold to exactly 0.03 ns by their own timer. ``make b-final`` now runs a last repair on that database first: ``repair_design`` with revision B's margins after global routing (30% slew and capacitance), hold to 0.04 ns in every mode, the changed nets routed, every corner extracted. It added 44 cells and rerouted 85 nets in 654 s, with no router violation and no antenna net, and by its timer ended with setup +0.315 ns at slow, hold +0.037 ns at fast in every mode and no electrical violation. The same sign-off selection on the final database then passed electrical (28 of 28 items), slack (63 of 63), rebuilt (7 of 7) and the margin goals (setup +0.327 ns, hold +0.035 ns); clocks passed every item and only asked for its pending row to be removed.

The legalizations of the stages after placement had moved one tie cell, ``spare_04_tie0``, 31.9 um from the middle of its spare cluster, past the spare check's 30 um (``scripts/check_spares.tcl``). The last repair now also moves each spare cell that lies more than 25 um from the middle of its cluster back to that middle, legalizes it with the changed cells and routes its nets again. On the database of round 3 it moved five cells (``spare_04_tie0`` from 31.9 um, ``spare_05_tie0`` from 29.4 um, ``spare_59_mux2``, ``spare_05_mux2`` and ``spare_04_oai21`` from 25.3 to 26.9 um); the stage took 681 s with no router violation and no antenna net and ended by its timer with setup +0.315 ns at slow and hold +0.037 ns at fast in every mode. On the final database the spare check finds every spare cell within 22.8 um of its cluster's middle and every logic cell within 180.4 um of a cluster.

Macro clock lead rounds (``flow/clock_lead.tcl``)
-------------------------------------------------

The leads over the window come from two causes that the balance rounds cannot set. One buffer (``clk_macro_N``, ``sg13g2_buf_8``) drives the clock pins of the three macros of a row over about 745 um of wire each way, so the middle macro's pins arrive up to 0.08 ns before the outer ones (set 0 depth port B: 2.253 ns for depth1 against 2.305 and 2.336 ns at slow); and the balance rounds' steps (a pad of about 0.12 ns) are coarser than the 0.001 to 0.06 ns that the leads need. The reroute of any later stage also moves the leads: the last repair changes no cell of the clock tree, yet on its extraction the set 1 depth port A leads read 0.315 to 0.357 ns against 0.278 to 0.342 ns on round 3's (its macro clock buffer's output from 2.381 to 2.371 ns at slow). A first run of the first lead round on round 3's database, ahead of the last repair, was therefore dropped, and the lead rounds come after the last repair, as the last stages that route.

Each round reads the extraction of the stage before it and, at slow in func mode, measures each port group: its macro pins' leads over the mean of the flops behind its gate, its first macro pin against the latest flop of the block, its flops and setup. A group whose margin to the bounds (leads 0.25 to 0.35 ns, first macro pin at most 0.6 ns before the latest flop, flops within 2.91 ns and at most 0.29 ns before the latest, setup at least +0.25 ns) is under 0.01 ns gets cells swapped in place: the macro clock driver (``buf_8`` or ``buf_16``), the delay cells of its macro clock path (``buf_1``, ``buf_2``, ``buf_4`` or ``sg13g2_dlygate4sd1_1``), the top of its flops' tree (``buf_4`` to ``buf_16``) and, one at a time at the end, its leaf buffers. A swap keeps the cell in place and its nets keep their extracted wires, so the timer judges it on the extraction, which estimates do not (see the pad trial above). The round tries every single swap and pair of swaps on the path and the tree's top, then adds one swap at a time while the margin grows by at least 0.001 ns, and keeps the best set if it gains at least 0.003 ns. It then repairs hold to 0.04 ns in every mode, legalizes the swapped cells, routes their nets with antenna diodes and fill, and extracts every corner. A round with no swap writes the database unchanged.

.. list-table::
   :header-rows: 1

   * - round
     - group
     - swaps
     - margin before, predicted, extracted (ns)
     - leads at slow, extracted (ns)
   * - 1
     - set 0 depth port B
     - ``clk_delay_725358`` to ``sg13g2_dlygate4sd1_1``, the tree's root ``clkbuf_0_clk_gate_6_net`` to ``buf_8``, four leaves to ``buf_4``
     - -0.058, +0.008, -0.001
     - 0.249 to 0.332
   * - 1
     - set 0 colour
     - ``clk_delay_425355`` to ``buf_4``
     - +0.003, +0.028, +0.020
     - 0.299 to 0.321
   * - 1
     - set 1 colour
     - two delay cells to ``buf_1`` and ``buf_4``, ``clk_macro_7`` to ``buf_16``, one leaf to ``buf_4``
     - -0.028, +0.039, +0.029
     - 0.284 to 0.321
   * - 1
     - set 1 depth port B
     - the tree's branch ``clkbuf_1_0_0_clk_gate_11_net`` to ``buf_16``
     - -0.001, +0.026, +0.028
     - 0.278 to 0.318
   * - 1
     - set 1 depth port A
     - ``clk_delay_1325364`` to ``buf_4``, the tree's branch ``clkbuf_1_0_0_clk_gate_10_net`` to ``buf_16``
     - -0.007, +0.029, +0.021
     - 0.284 to 0.329
   * - 2
     - set 0 depth port B
     - two leaves to ``buf_4``
     - -0.001, +0.003, +0.002
     - 0.252 to 0.334

Round 1 swapped 14 cells, added 26 hold cells and rerouted 74 nets in 629 s; round 2 swapped 2 cells, added 3 hold cells and rerouted 9 nets in 571 s (logs ``build/b/logs/clock_lead_N.log``, the groups' lines in ``clock_lead_N/reports/clock_lead_N.txt``). Both ended with no router violation and no antenna net. After round 2 every port group lies inside its bounds: leads 0.252 to 0.339 ns at slow over the 44 macro pins, the first macro pin at 2.403 ns, setup +0.319 ns at slow and hold +0.041 ns at fast in every mode, by the stage's timer. The set 0 depth port B group keeps only 0.002 ns to the window's lower end: its pins spread by 0.082 ns against the window's 0.1 ns, the swaps of its delay cell move it by 0.03 ns (``buf_1``) or 0.144 ns (``sg13g2_dlygate4sd1_1``), and in round 2 no further swap that was tried gained 0.001 ns. A wider margin there would need the middle macro's pins later against the outer ones, for instance by moving its macro clock driver, which the estimates cannot judge.

On the final database (``make b-views`` after the lead rounds) the own clock-tree check passes at every corner:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion (ns)
     - skew over every sink (ns)
     - flop spread (ns)
     - macro leads
   * - slow
     - 2.896
     - 0.493
     - 0.270
     - 44 of 44 within 0.25 to 0.35 ns
   * - typical
     - 1.833
     - 0.335
     - 0.186
     - 44 of 44 positive
   * - fast
     - 1.232
     - 0.247
     - 0.151
     - 44 of 44 positive

An earlier run of both rounds on the last repair's database before its spare step chose other swaps for the set 0 colour group and ended the same way, every group inside its bounds and set 0 depth port B at 0.252 to 0.334 ns. The stage bars on the routed database before any later stage (insertion 2.85 ns, skew 0.57 ns, spread 0.27 ns at slow) stay missed there (signoff/pending).

Port net names (``flow/port_nets.tcl``)
---------------------------------------

The first recorded sign-off attempt on that database (``signoff run signoff/hilsa_zb_b.toml --record -j 8``, stopped after 12 minutes once its result was known) failed structure: nine driver fights on ``scan_in[0]`` to ``scan_in[8]`` and nine undriven pins, the inputs of the hold buffers behind those ports. The database is sound: the scan stage's ``insert_buffer`` leaves each input port on a new net (``scan_port_buffer_N_net``) and gives the port's old name to the buffered net behind the buffer, and the tree stage's hold repair in shift put a delay cell between port and buffer. ``write_verilog`` then writes the buffered net under the port's name, so in the netlist the buffer drives the port and the delay cell's input hangs on a net with no driver. The scan-shift own check failed on the same netlist (Verilator: assigning to input ``scan_in``). The cause has been in revision B since the scan port buffers were added (fourth route), and the first sign-off run (second route) had no port buffers.

The port nets stage, the last of revision B's database stages, renames the nets: each net that carries a port's name apart from that port becomes ``PORT_buffered`` (brackets made underscores), and the port's net takes the port's name; no cell or wire moves. On the final database it renamed the nine ``scan_in`` nets, and ``signoff run --only structure`` then passed 7 of 7 items. The stage ends with an error when a port still shares its name with another net, and it did so on the database before the renames with the renaming step taken out. The scan stage itself still names the nets this way; changing it there changes a script that revision A reads, which would change revision A's digest and call for another rebuild of revision A, so it is left for a later revision of the scan stage.

Set 1 coarse crossing on the final database
-------------------------------------------

``report_checks`` at slow on the final database with its slow extraction (the flow's timer, func; the same figures before and after the lead rounds): the worst path into the set 1 coarse macro's port B registers keeps +2.34 ns of setup (``u_buf1.coarse_b_addr_q[5]``), and the worst path into the port B pins +6.55 ns (``B_WEN``), against +2.486 and +6.568 ns on the second route's routed database.

Repeat from the repaired database
---------------------------------

This repeat was of the flow of commit 9a4a102, before the lead rounds and the spare step. With every database of the clock stage, the last repair and the port net names moved out of the build folder and their checksums removed, ``make b-views`` rebuilt them from the repair stage's database on 8 threads (clock-pin slew 384 s, rounds 792, 423 and 358 s, last repair 505 s, then the port nets, the final database, GDS and views). The new final database, GDS, netlist and every hand-off view have the same SHA-256 as those that the recorded sign-off run judged (final database 51156721...), and the LEF, Liberty and SDC views equal views_2.0/.
