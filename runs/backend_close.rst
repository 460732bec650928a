Closure stage
=============

The sign-off run on the repaired routed layout (runs/signoff_routed.rst) left 25 pins over the slew limit and 12 over the capacitance limit at slow, and 61 register clock pins over 150 ps of slew at typical. The closure stage (``make close``, ``flow/close.tcl``) mends both on the routed database, judged on parasitics extracted from it at each corner, and tunes the macro clock lead there.

Electrical misses
-----------------

An earlier trial ECO on the same database sized three drivers and buffered seven nets, with no router violation, and left the slews where they were. Reading its database back showed why. The buffers were asked to take their loads by name patterns, and the bus index in a flop's name (``u_buf1.coarse_b_addr_q[0]$_DFF_P_/D``) is a character class in a pattern, so it matched no pin. ``_28356_`` got no buffer at all, and the buffer of ``_37771_`` took only its two antenna diodes while the flop stayed on the long net. The trial's figures were also read from the nominal extraction with the same SPEF at slow and fast, which puts ``_28356_/Y`` at 3.45 ns where sign-off reads 3.855 ns. Only the three macro enable nets, whose pins have no brackets, were buffered. The closure stage passes the pins themselves.

The long nets were then traced on the routed database with the sign-off extraction:

.. list-table::
   :header-rows: 1

   * - net (driver)
     - driver, load
     - Steiner estimate
     - routed
     - extracted
   * - ``u_buf1.coarse_b_addr_d[0]`` (``_28356_``)
     - ``sg13g2_o21ai_1`` at y = 658 um, flop D at y = 223 um, 20 um apart in x
     - 455 um, 79 fF
     - 1,181 um (Metal4 436, Metal5 738)
     - 259 fF, 3.855 ns
   * - ``u_buf1.coarse_b_addr_d[7]`` (``_37771_``)
     - ``sg13g2_o21ai_1``, flop D and two diodes 400 um south
     - not read
     - 1,068 um (Metal3 652)
     - 3.554 ns
   * - ``net24689`` (``fanout24692``)
     - ``sg13g2_buf_1``, three flops and eight diodes over 600 x 300 um
     - not read
     - 1,932 um
     - 390.3 fF
   * - ``_10690_`` (``_36351_``)
     - ``sg13g2_inv_1``, loads 630 um apart
     - not read
     - 1,410 um
     - 347.1 fF

The coarse address flops of set 1 sit beside the bottom macro row, where they drive the macro pins, and their next-state logic sits north of the second row. The router could not cross that row on Metal4 and took the nets east and back on Metal5, at 2.6 times the Manhattan length. On Metal5 the extraction gives about 0.25 fF/um, three times the platform's 0.086 fF/um, so every repair before routing, which reads the platform's values, saw these nets at a third of their load. The repair stage judged them on Steiner trees again, and its margins could not make up a factor of three.

The closure stage therefore reads the input's parasitics from the kit's calibrated rules, scaled to slow and fast as for the hand-off views, and lists every net over 85% of the slew limit or of its driver's capacitance limit at slow, and every macro input over 85% of its own 0.595 ns limit. A buffer of size 1 or 2 is sized up, and any other driver gets an ``sg13g2_buf_4`` at its output pin that takes all its loads, so the long route keeps its path and gets a strong driver.

Clock leaves
------------

The 61 slow clock pins sat on 15 leaf nets of four gates (the readout, set 0 coarse port A, set 1 color and one H-tree leaf). The tree builder had left their leaf buffers at the branch points of the gate's tree. ``clknet_3_0_0_clk_gate_2_net`` drives seven flops 372 um away, and the readout leaves spread six flops over 1.3 to 2.0 mm. On these nets the slew at typical is 1.2 to 1.6 times lower than at slow, so a leaf is mended where any of its flops sees more than 0.17 ns at slow. Both mends are tried on the timer: the leaf buffer moved to the centre of its flops, and a new ``sg13g2_buf_8`` at the centre of each group of flops within 250 um. The move never showed a change, because the timer keeps the extracted parasitics of a net that already has them, so every leaf was split. The first round's log:

.. code-block:: text

   leaf clknet_5_9__leaf_clk_gate_41_net   split by 3, slew 0.263 to 0.043 ns, latest flop 2.709 to 2.894 ns
   leaf clknet_3_2_0_clk_gate_2_net        split by 2, slew 0.277 to 0.056 ns, latest flop 2.890 to 2.940 ns
   10 leaf nets over 0.17 ns at slow, 0 leaf buffers moved, 10 split, 0 left over

A split clears the slew but adds a buffer, so these flops come 0.1 to 0.2 ns later. The readout flops then set the latest sink of the tree.

Group balance and macro clock lead
----------------------------------

The pads ahead of each gate had been chosen on placement estimates. The gate of the latest sink loses its pad nearest the gate while that narrows the spread over every ``clk_core`` sink. One pad of 0.23 ns went, ahead of set 0 coarse port A, whose group had become the latest after routing. The next latest sink was a readout flop, whose gate has no pad.

Each port group's macro clock pins hang on one buffer. Its size, with no, one or two ``sg13g2_buf_2`` ahead of it, is chosen for a lead of 0.30 ns at slow over the mean of the gate's flops, with the macro clock pins under 85% of their 0.595 ns slew limit. On the routed tree the lead at fast came out at 0.35 to 0.55 of the lead at slow, so no size gives 0.25 to 0.35 ns at slow and 0.15 ns at fast on most port groups. The specification's window at fast was re-derived from the macro paths in Hilsa-ZB plan, section Macro input hold.

Rounds
------

Each round ends with hold repair in func, bist and shift, legalization of the new and resized cells only, an incremental route of the changed nets, antenna diodes and fill, and a new extraction that the next round reads. The second and later rounds repeat the electrical and leaf steps only.

.. list-table::
   :header-rows: 1

   * - round
     - nets mended (sized, buffered)
     - nets rerouted, cells added
     - setup at slow, hold at fast, func (ns)
     - over the limits afterwards
   * - before
     - none
     - none
     - +0.041, -0.002
     - 26 slew, 12 capacitance
   * - 1
     - 160 (104, 56), 10 clock leaves split
     - 781, 293
     - +0.035, +0.025
     - none
   * - 2
     - 94 (82, 12)
     - 191, 14
     - +0.038, +0.033
     - ``u_buf0.u_color1.u_macro/A_DOUT[28]`` at 0.07 pF (limit 0.064)
   * - 3
     - 76 (20, 56)
     - 152, 56
     - +0.041, +0.035
     - ``u_buf0.u_color1.u_macro/A_DOUT[12]`` at 0.07 pF
   * - 4
     - 60 (41, 19)
     - 120, 19
     - +0.039, +0.034
     - none

Three weaknesses of the stage were found on these runs and are left for its next version. The margin test reads the figures of a timing report printed to two decimals. The design-wide 0.255 pF test limit therefore reads as 0.25, so every net over about 0.21 pF was mended whatever its driver's own limit, which is why so many buffers were sized up. A macro output at 0.0549 pF also reads as 0.05 and passes the 85% test, and two such outputs went over their 0.064 pF limit once their neighbours were rerouted, which is why the stage runs four rounds. The move of a leaf buffer is never seen, as described above. And the lead is tuned on estimated parasitics before the new leaf nets are routed, so six macro clock pins at slow ended outside the window after routing.

The cause of the long nets lies before routing. The platform's layer values under-state Metal5 capacitance threefold on this layout, and the repairs before routing use them. Calibrating those values against the extraction would let placement and the repairs see these nets, but that changes every stage from placement on and was not run.

Results
-------

The figures below are from ``make close``, ``make backend-checks`` and ``make power-budgets`` on the final database, and from ``signoff run signoff/hilsa_zb.toml -j 8 --record`` on it (written to build/signoff/close). The clock figures of the project's check are read on the closure stage's corner parasitics, so the slow column of the first routed layout is given on the sign-off extraction of that layout as well.

.. list-table::
   :header-rows: 1

   * - figure
     - repaired layout
     - closed layout
   * - pins over the slew limit at slow (sign-off)
     - 25, worst 3.855 ns
     - 0
   * - pins over the capacitance limit at slow (sign-off)
     - 12, worst 390.3 fF
     - 1, ``u_buf1.u_depth2.u_macro/A_DOUT[28]`` at 64.81 fF (limit 64)
   * - clock pins over 150 ps at typical (sign-off)
     - 61, worst 200.69 ps
     - 11, worst 194.05 ps
   * - setup at slow, hold at fast (sign-off)
     - +0.088, +0.007 ns
     - +0.172, +0.028 ns
   * - insertion delay, slow / typical / fast
     - 2.874 ns at slow on the sign-off extraction (2.736 / 1.844 / 1.321 on the nominal SPEF)
     - 2.957 / 1.892 / 1.209 ns
   * - skew over every clk_core sink, slow / typical / fast
     - 0.752 ns at slow on the sign-off extraction (0.703 / 0.503 / 0.385 on the nominal SPEF)
     - 0.773 / 0.512 / 0.340 ns
   * - macro clock lead at slow, at fast
     - 0.27 to 0.51 ns, 0.10 to 0.26 ns (nominal SPEF)
     - 0.242 to 0.442 ns (36 of 44 pins in the window), 0.072 to 0.206 ns
   * - hold cells
     - 2.74% of cell area
     - 3.08% (1,766 cells, 28,838 um2)
   * - power: workload, partial, idle
     - 59.293, 18.399, 2.163 mW
     - 59.526, 18.488, 2.150 mW (idle cells 4.63%, partial 31.06%)

The same run also reports 11 ports (``scan_in[3]`` to ``scan_in[7]`` and 6 more) that drive a flop's scan input and an antenna diode with no buffer between. The repaired layout has the same connections, and the earlier sign-off run on it did not report them. The run's verdict is SIGNOFF FAIL, with 27 checks passed and clocks and electrical failed (DRC 0 errors in 6,355 s, density not checked).

The latest sinks at slow are now the flops of set 0 coarse port A on the split leaves (2.66 to 2.96 ns), with the readout flops up to 2.93 ns, and the earliest are set 0 color flops at 2.18 ns. The split added about 0.1 ns to those leaves, and removing the 0.23 ns pad ahead of the coarse port A gate did not win it back after routing. The six clock nets that still carry slow clock pins at typical drive, besides flops, the tree builder's dummy load inverters, leaf buffers, or clock gates and antenna diodes, and the leaf test counted only nets with flops alone.

Not done in this run: delaying the early color leaves (a pass that did this was tried once, on estimates that then read the latest sink at 3.13 ns, and was dropped), re-tuning the lead after the new leaves are routed, and the calibrated layer values before routing.
