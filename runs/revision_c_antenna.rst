Revision C: antenna diodes at the macro pins
============================================

The GDS of revision C's final database at commit c3bbe8c (the flow of commit 95f14a9) breaks the kit's antenna rule once the metal and gates inside the SRAM macros are counted: the input ``A_BIST_CLK`` of ``u_buf1.u_depth1.u_macro``, on ``clk_macro_8_net``, reaches a cumulative ratio of 221 on Metal3 against the limit of 200. The sign-off antenna step passed that database, since ``check_antennas`` sees a macro only through its LEF, and the kit's ``antenna.drc`` passes such a net as well, because it takes a net as protected when any diffusion is on it, even where only a higher metal joins that diffusion to the gate. The SRAM LEF gives ``A_BIST_CLK`` a gate area of 0.20085 um2 and 4.16 um2 of its own Metal2, so a route that climbs above the pin and comes back down leaves the gate bare on the lower layers. A new route moves such a fault to another net, so every macro input and every gate that a macro output drives takes a diode beside it, and a strict estimate on the routed database finds the pins that a diode joined only through a higher metal leaves over the limit.

The same database was built again on this machine (``make c-gds`` on 8 threads, with the flow of commit 95f14a9): its netlist has the digest listed in views_3.0 (``dfb51338...``), and its GDS has the listed size, with its write date in the header. The strict check (``make antenna-check``, 4 threads, 1,325 s) finds 40 markers on eight gates, the two input gates of each of ``A_CLK`` and ``A_BIST_CLK`` of ``u_buf1.u_depth0.u_macro`` and ``u_buf1.u_depth1.u_macro``, all on ``clk_macro_8_net``: cumulative ratios of 219.60 to 220.27 from Metal3 up to TopMetal2, of which Metal2 gives 23.5 to 23.9 and Metal3 195.22, since no diffusion joins the pins below Metal4.

Strict antenna check
--------------------

``make antenna-check ANTENNA_GDS=FILE`` (``scripts/antenna/``, and ``make c-antenna-check`` on revision C's GDS, part of ``make c-own-checks``) writes a copy of the kit's ``antenna.drc`` into the build folder at run time and runs it with KLayout on the whole GDS, macros included. The copy counts a layer's metal only while the net up to that layer has no diffusion of more than 0.16 um2, and it reads its limits from the kit's rule file. The check fails on any marker, on a log without the deck's last line or with an error, and on a category or limit that the parser does not recognise. The copy's with-diode rules Ant.e and Ant.f can never fire, so a net whose diode joins it on Metal1 is not compared with the kit's limit of 20000 there.

``make antenna-check-probe`` builds two small layouts from the kit's GDS at run time: one 2P 512x32 macro with a 300 um Metal2 wire on ``A_BIST_CLK``, and the same with an ``sg13g2_antennanp`` joined to the wire through a Via1. Run on 2 threads:

.. code-block:: text

   antenna probe, bad input: ANTENNA FAIL: 12 items, Ant.b_Metal2 2, Ant.b_Metal3 2, Ant.b_Metal4 2, Ant.b_Metal5 2, Ant.b_TopMetal1 2, Ant.b_TopMetal2 2 [klayout 62 s]
   antenna probe, good input: ANTENNA PASS: no item in 31 categories [klayout 58 s]
   ANTENNA PROBE PASS: the bad input fails on Metal2 and the good input passes

The two gates of the pin's input stage carry a Metal2 ratio of 320.76 in the bad input. A third layout, with the diode joined only through Metal3, fails the strict copy with 12 items and passes the kit's own deck, which is the case that the copy exists for. On the full block the check took 1,329 to 1,352 s on 3 and 4 threads and 2.6 GB.

Strict estimate
---------------

``flow/strict_antenna.tcl`` estimates on the routed database what the strict check reads on the GDS, for every gate pin on a net that reaches a macro pin, in a few seconds. For each metal level it joins the net's wires, vias and pins through Metal1 to that level alone. The level's ratio is the cluster's metal on that level over the cluster's gate area, and zero when a diode or a cell output joins the cluster by that level. A pin's figure is the sum over the levels. A macro input adds the metal inside the macro from its LEF (``ANTENNAPARTIALMETALAREA``) and joins its gate (``ANTENNAGATEAREA``) at the layer that the LEF names there; a macro output is a driver from the layer of its ``ANTENNADIFFAREA``. Vias, via enclosures and the cells' own pin metal are left out. On three layouts it read as the GDS check did:

.. list-table::
   :header-rows: 1

   * - layout
     - strict check on the GDS
     - estimate
   * - final database of the flow of commit 95f14a9, built again
     - 219.60 to 220.27 on the four clock pins of ``clk_macro_8_net``
     - 219.6 to 220.0 on the same four pins, next 182.2
   * - the third trial below (diodes and sized drivers on the routed database)
     - 257.73 on ``A_ADDR[8]`` of ``u_buf0.u_depth1.u_macro``, 207.10 on ``A_BIST_ADDR[4]`` of ``u_buf1.u_color0.u_macro``
     - 257.2 and 206.4 on the same pins, next 170.9
   * - routed database before the repair stage
     - no marker
     - 182.2 at worst

Diode stage
-----------

``flow/macro_diodes.tcl`` runs on revision C's database after the third lead round and its extraction (``make c-gds``). It repairs hold in every mode to 0.04 ns first, on propagated clocks, so that no hold buffer comes between a macro pin and its diode. A macro pin's diode then starts just past the 20 um halo, outward from the edge that holds the pin, and a gate's diode on the gate. The data drivers of macro pins whose slew at slow passes 85% of the macros' 0.5952 ns limit on the estimates are sized up (``sg13g2_buf`` and ``sg13g2_inv`` to the next of 4, 8 and 16). The diodes and the sized drivers are legalized alone and without padding, with every other cell locked. Their nets are routed again and ``check_antennas`` and ``repair_antennas`` run as in every earlier stage.

The strict estimate then runs on the routed nets. A gate pin over 190 (the limit less the estimate's error and a margin for the route) goes behind an ``sg13g2_buf_2`` (``sg13g2_buf_4`` on a clock net) beside its diode, which moves to the buffer's output net with it, so that the pin's net ends at the buffer; the buffer's input is a cell gate, which ``check_antennas`` sees in full. The new nets are routed and the estimate runs again, in up to two rounds. Fill goes back and each corner is extracted. The stage stops with an error when a diode stands more than 150 um from its pin, leaves its pin's net, or when a net is left without a wire; a pin still over 200 after the rounds is printed and counted.

The diodes and the new routes of the macro clock nets move the macro clock leads, so a fourth lead round (``flow/clock_lead.tcl``, round 4) follows the diode stage, and the diode stage then runs again on its output. A pin that already has a diode within 150 um on its net takes none, and with nothing to add and no estimate over 190 the stage carries the database and its extraction over.

Trials on the routed database
-----------------------------

Before it went into the flow, the stage was run on revision C's routed database before the repair stage (``build/c/backend/routed.odb`` and its extraction, copied out of the build) on 4 threads, in three versions. That database is not the final one, and its macro clock leads are those before the clock stages.

.. list-table::
   :header-rows: 1

   * - version
     - diodes
     - pin to diode (um)
     - after extraction
     - result
   * - diodes legalized with the stage's padding of one site on each side
     - 3,872
     - 37.8 average, 116.1 worst
     - not reached
     - stopped by its own bound (then 80 um): 113 diodes of the densest pin runs of ``u_buf1.u_coarse.u_macro`` past it
   * - diodes legalized alone without padding
     - 3,872
     - 29.9 average, 73.3 worst
     - setup +0.465 ns at slow, hold +0.040 ns at fast, 24 slew misses, 0 antenna, 0 router violations
     - the ``A_BM`` pins of three colour macros at 0.61 to 0.63 ns against 0.5952 ns: one buffer drives eight mask pins, and now eight diodes too
   * - the same, with the drivers sized up on the estimates
     - 3,872
     - 29.9 average, 73.3 worst
     - setup +0.472 ns at slow, hold +0.041 ns at fast, 0 slew misses, 0 antenna, 0 router violations
     - 60 drivers sized up; 6 had no larger size (five ``sg13g2_buf_16``, one delay cell) and pass after extraction

The estimates read up to 0.910 ns at a macro data pin, well above the extraction, so the sizing is pessimistic. The macro clock leads moved by -0.041 to +0.012 ns in the third version (``u_buf1.u_depth_a_gate``: 0.323 to 0.381 ns before, 0.282 to 0.366 ns after), which is why a lead round follows the stage. The third version took 1,794 s, of which detailed routing 637 s and one antenna round 538 s.

The strict check found no marker on the GDS of the routed database itself (1,352 s) or on that of the second version (1,329 s). On the GDS of the third version it found 20 markers on two pins, 257.73 on ``A_ADDR[8]`` of ``u_buf0.u_depth1.u_macro`` and 207.10 on ``A_BIST_ADDR[4]`` of ``u_buf1.u_color0.u_macro``. The first pin's diode stands 33 um below it and the router joined it through a stack up to Metal5, while the pin's Metal2 and a 157 um Metal3 branch to another load joined the gate below Metal4; the SRAM's own 14 um2 of Metal2 on that pin gives a third of the figure. These two pins are why the stage has the strict estimate and the buffers.

The stage with the estimate, run again on the third version's database (4 threads), put both pins behind a buffer each in one round; the estimate then read 170.9 at worst, with setup +0.472 ns at slow, hold +0.041 ns at fast, no slew miss, no antenna and no router violation after extraction. A first run of that trial stopped on an overlap of a buffer and a diode (DPL-0033), as the stage locked the buffer under the name that it gave rather than the one that the resizer returned; the stage now takes the returned name.

Final layout
------------

``make c-gds`` on 8 threads (commit 499a20c) built revision C's final database with the diode stage, from the database after the third lead round:

* Diode stage: 3,860 diodes added (of 3,872 pins, 12 had a diode of the router's beside them: 3,412 macro inputs and 448 cell inputs on macro outputs), 29.8 um from their pins on average and 72.8 um at most. The estimates read up to 0.910 ns at a macro data pin and 58 nets over 0.506 ns; 52 drivers were sized up and six had no larger size. The strict estimate read 220.0 at worst before the diodes (the four clock pins of ``clk_macro_8_net``) and 206.3 after them, on ``A_BIST_ADDR[4]`` of ``u_buf1.u_color0.u_macro``, which went behind one buffer; it then read 164.3 at worst. After extraction, read with ideal clocks (section Clocks in the diode stage): setup +0.481 ns at slow, hold +0.039 ns at fast (func), +0.071 ns (bist), no slew, capacitance or fanout miss, no antenna and no router violation, macro leads 0.206 to 0.339 ns at slow. The stage took 1,771 s, of which detailed routing 439 s and 323 s and one antenna round 380 s; each lead round about 1,250 s.
* Fourth lead round: 22 cells swapped; setup +0.305 ns at slow, hold +0.041 ns at fast, but ``u_buf1.u_depth_b_gate`` fell to leads of 0.144 to 0.208 ns, where the round's estimate had given 0.277 to 0.323 ns, after ``clk_macro_9`` was swapped to ``sg13g2_buf_16`` and its net routed again.
* Fifth and sixth lead rounds: 14 and 10 cells swapped. After the fifth the leads were 0.235 to 0.352 ns, with ``u_buf1.u_depth_b_gate`` (0.235 to 0.287 ns) and ``u_buf0.u_depth_b_gate`` (0.245 to 0.352 ns) outside the window, and after the sixth 0.236 to 0.355 ns, with ``u_buf0.u_depth_b_gate`` alone outside (0.236 to 0.355 ns). Before the diode stage that group's leads were 0.261 to 0.335 ns; after it, 0.232 to 0.333 ns. Its pins now spread over 0.119 ns against a window of 0.10 ns, and the rounds swap only cells that the group's macro pins share. After the sixth round: setup +0.311 ns at slow, hold +0.041 ns at fast in every mode, no slew, capacitance or fanout miss, no antenna and no router violation.
* The diode stage after each of these rounds found every pin with a diode beside it and the strict estimate at 164.3, and carried the database over.

The strict check on the GDS (``make antenna-check``, 4 threads) found no marker on the layouts after the fourth round (1,427 s) and after the fifth (1,365 s), nor on the trial with the two buffers above (1,338 s). On the final GDS, after the sixth round, ``make c-antenna-check`` (8 threads, beside ``make c-views``) found no marker in the 31 categories (1,452 s).

views_3.0 and runs/revision_c_routed.png were written again from this final database (``make c-views``, ``make c-release-views``, ``make runs/revision_c_routed.png``): the Liberty views and the listed digests of the GDS, netlist and parasitics changed, and the SDC and LEF are unchanged.

Clocks in the diode stage
-------------------------

The diode stage of commit 499a20c never set the propagated clocks that every other stage after the tree sets, so its timer ran with ideal clocks. Its hold repair, the timing that it printed and the setup and hold figures quoted for it above therefore leave the clock tree out. The lead rounds after it set propagated clocks and repair hold, so the figures after the sixth round are propagated ones. The stage was run twice on revision C's routed database (``build/c/backend/routed.odb`` and its extraction, copied out of the build, 4 threads): once as at 499a20c, and once with propagated clocks as the stage now sets them. Figures are worst slacks in ns at slow / fast:

.. list-table::
   :header-rows: 1

   * - reading
     - func setup
     - func hold
     - bist hold
     - shift hold
   * - routed database, ideal clocks (the stage at 499a20c, before)
     - +0.466 / +2.941
     - -0.101 / -0.040
     - -0.449 / -0.192
     - +0.433 / +0.123
   * - routed database, propagated clocks (the stage now, before)
     - +0.331 / +2.746
     - +0.044 / +0.023
     - -0.156 / -0.071
     - +0.041 / -0.012
   * - output of the stage at 499a20c, ideal clocks (its own report)
     - +0.472 / +2.941
     - +0.107 / +0.041
     - +0.171 / +0.063
     - +0.433 / +0.123
   * - the same output, propagated clocks
     - +0.390 / +2.747
     - +0.176 / +0.035
     - +0.196 / +0.074
     - +0.042 / -0.012
   * - output of the stage now, propagated clocks (its own report)
     - +0.338 / +2.747
     - +0.038 / +0.010
     - +0.198 / +0.071
     - +0.198 / +0.075

With ideal clocks the stage mended hold where the tree did not need it and left the shift mode's miss of -0.012 ns at fast, and besides its 3,866 diodes it added 218 cells, where the stage now adds 14, and routed 3,549 nets again against 3,149. Its own report of hold before its repair, such as the -0.101 ns at slow above, is an ideal-clock reading. On the database after the third lead round (``make c-gds``, 8 threads), the stage with propagated clocks read setup +0.304 ns at slow and hold +0.031 ns at fast in func before its repair, where the sign-off run of the same layout at commit 95f14a9 read +0.0315 ns. With propagated clocks, the diodes and the sized drivers leave func hold at +0.010 ns at fast, under the goal of +0.03 ns. The lead round that follows repairs hold to 0.04 ns in every mode when it swaps a cell, and a round without a swap carries the figure over, so that the sign-off run judges it.

Lead spread trials
------------------

The same trials show why a diode stage moves the macro clock leads. A row's macro clock net runs about 1,490 um from the buffer beside the middle macro to the two outer ones. The first route laid those rows on Metal5, and the diode stage, which routes each net with a new diode again from scratch, laid them on Metal3 in part or in whole:

.. list-table::
   :header-rows: 1

   * - port group
     - net
     - routed database
     - after the diode stage
     - spread before (ns)
     - spread after (ns)
   * - ``u_buf0.u_depth_a_gate``
     - ``clk_macro_3_net``
     - Metal5 1,489 um
     - Metal5 747 um, Metal3 757 um
     - 0.064
     - 0.088
   * - ``u_buf0.u_depth_b_gate``
     - ``clk_macro_4_net``
     - Metal5 1,487 um
     - Metal3 1,520 um
     - 0.083
     - 0.059
   * - ``u_buf1.u_depth_a_gate``
     - ``clk_macro_8_net``
     - Metal5 1,494 um
     - Metal3 997 um, Metal5 527 um
     - 0.058
     - 0.096
   * - ``u_buf1.u_depth_b_gate``
     - ``clk_macro_9_net``
     - Metal5 1,474 um
     - Metal3 777 um, Metal5 744 um
     - 0.050
     - 0.049

Four ways of keeping a row's spread were tried on these databases, and none served:

* Routing the clocks on Metal4 and Metal5 alone, with and without the macro clock nets marked as clock nets: the macro clock rows were routed wire for wire as without it. The tree stage builds these nets itself, as signal nets, and the incremental global route did not apply the clock layers to them even once they were marked.
* The global route's Metal3 derating raised from 0.35 to 0.90 for the stage's reroute: two rows came back to Metal5 almost whole (``clk_macro_3_net`` 1,495 um, ``clk_macro_9_net`` 1,506 um) and two stayed half on Metal3, and the spreads became 0.087, 0.100, 0.047 and 0.049 ns in the order of the table. A row on Metal5 alone still spread more than before the diodes (0.087 against 0.064 ns), so the layer is not the only cause. That row's wire grew from 1,537 um to 1,640 um, mostly Metal2 and Metal4 to the diodes, and the rest of the change was not traced. With the derating, the strict estimate read 135.5 at worst and no pin needed a buffer, detailed routing took 277 s against 450 s, and func hold ended at +0.000 ns at fast.
* A buffer in series before the middle macro's two clock pins, in the size that gave the smallest spread on the estimates (``sg13g2_buf_8``): the estimates of the rerouted row read its leads 0.1 to 0.2 ns high, and after extraction the two groups spread over 0.165 and 0.156 ns, wider than before.
* A buffer of its own for the middle macro, fed from the row driver's input beside it: the estimates put the middle macro a further 0.09 to 0.20 ns ahead in every size from ``sg13g2_buf_1`` to ``sg13g2_buf_16``, since the row driver's delay under the whole row's load is what the middle macro shares with the outer ones. The trial was stopped before routing.

The miss of the lead window on ``u_buf0.u_depth_b_gate`` therefore stays open.

Not run
-------

The flow with the diode stage on propagated clocks has not been run to a final database. The build folder of the layout above did not carry over to the machine of the trials, and on that machine ``make c-gds`` from synthesis took 524 s for global placement and 2,489 s for routing, about as before, so the chain up to the diode stage takes about 5.5 hours. No final database with the diodes has had a sign-off run, and ``make c-own-checks`` has run on none besides the strict antenna check; the recorded sign-off run, the own checks and the figures of the README are those of the database before the diodes (commit 95f14a9). The plan's lead window is missed on one port group, as above. The strict estimate leaves out vias and via enclosures, so it is not a substitute for the check of the GDS.
