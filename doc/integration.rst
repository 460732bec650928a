Hilsa-ZB integration
====================

``hilsa_zb`` is handed over as one flat hard block with a die of 3157.44 x 1621.62 um (5.12 mm2). It sits between the span setup engine on its west side and the video timing block on its east side, with the AHB fabric and the test controller to the south. The block uses every routing layer from Metal1 to TopMetal2, so chip-level routing passes around it. The clock latency, insertion delay and port timing are those of release 3.0, the layout handed over, and the other figures are release 1.0's unless a section names its release.

Pins
----

Every signal pin is a rectangle at the die edge, 0.72 x 0.20 um on Metal3 on the west and east edges and 0.20 x 0.72 um on Metal2 on the south edge. Positions are pin centres, measured along the edge from the south-west corner of the die, so a west or east pin is given by its y and a south pin by its x. Within a bus the index rises with the position, that is northward on the west and east edges and eastward on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 24 32

   * - Pins
     - Edge
     - Layer
     - Position (um)
     - Pitch and order
   * - ``rst_core_n``, ``clk_core``
     - west
     - Metal3
     - 799.26, 811.02
     - in this order
   * - ``span_valid``, ``span_ready``
     - west
     - Metal3
     - 834.96, 838.74
     - in this order
   * - ``span_data[191:0]``
     - west
     - Metal3
     - 842.52 to 1556.10
     - 3.36 to 3.78 um, bit 0 south
   * - ``pix_valid``, ``pix_ready``, ``pix_eol``
     - east
     - Metal3
     - 511.14, 516.60, 522.06
     - in this order
   * - ``pix_line[10:0]``
     - east
     - Metal3
     - 527.52 to 582.54
     - 5.46 to 5.88 um, bit 0 south
   * - ``pix_data[95:0]``
     - east
     - Metal3
     - 588.00 to 1110.90
     - 5.46 to 5.88 um, bit 0 south
   * - ``hclk``, ``hresetn``, ``hsel``, ``hready``
     - south
     - Metal2
     - 60.48, 63.84, 67.20, 71.04
     - in this order
   * - ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``
     - south
     - Metal2
     - 74.40 to 91.68
     - 3.36 um, bit 0 west, ``hwrite`` at 81.60
   * - ``hburst[2:0]``, ``hprot[3:0]``
     - south
     - Metal2
     - 95.52 to 116.64
     - 3.36 to 3.84 um, bit 0 west
   * - ``haddr[11:0]``
     - south
     - Metal2
     - 120.00 to 158.40
     - 3.36 to 3.84 um, bit 0 west
   * - ``hwdata[31:0]``
     - south
     - Metal2
     - 162.24 to 270.72
     - 3.36 to 3.84 um, bit 0 west
   * - ``hreadyout``, ``hresp``
     - south
     - Metal2
     - 274.56, 277.92
     - in this order
   * - ``hrdata[31:0]``
     - south
     - Metal2
     - 281.28 to 390.24
     - 3.36 to 3.84 um, bit 0 west
   * - ``scan_en``, ``test_mode``
     - south
     - Metal2
     - 393.60, 396.96
     - in this order
   * - ``scan_in[8:0]``
     - south
     - Metal2
     - 400.80 to 428.64
     - 3.36 to 3.84 um, bit 0 west
   * - ``scan_out[8:0]``
     - south
     - Metal2
     - 432.48 to 460.32
     - 3.36 to 3.84 um, bit 0 west

Clocks
------

=============  ===========  ==========  ========================================================
Clock          Func, bist   Shift       Driver assumed at the pin
=============  ===========  ==========  ========================================================
``clk_core``   8.70 ns      40 ns       a buffer of ``sg13g2_buf_8`` strength
``hclk``       20.0 ns      40 ns       a buffer of ``sg13g2_buf_8`` strength
=============  ===========  ==========  ========================================================

The two clocks are asynchronous, and no phase or frequency relation between them is assumed. The chip's clock tree must balance each clock pin against the latency below, which is the arrival of each edge at the block's register clock pins measured from the pin, without the 5% OCV derate. The Liberty views carry these figures as their clock tree path arcs.

=============  =====  ==================  ==================  ==================
Clock          Edge   Slow (ns)           Typical (ns)        Fast (ns)
=============  =====  ==================  ==================  ==================
``clk_core``   rise   2.175 to 2.669      1.373 to 1.712      0.916 to 1.166
``clk_core``   fall   2.097 to 2.612      1.332 to 1.692      0.896 to 1.156
``hclk``       rise   1.113 to 1.292      0.718 to 0.826      0.490 to 0.581
``hclk``       fall   1.081 to 1.403      0.700 to 0.912      0.478 to 0.623
=============  =====  ==================  ==================  ==================

The clock-tree check of ``make c-own-checks`` counts every ``clk_core`` sink and applies the 5% derate. On the final database of commit 95f14a9 it gave 2.910 ns at slow against the 3.0 ns limit. It has not been run on the database that views_3.0 was written from.

Port budgets
------------

The constraints of each mode count the port budgets from the mean clock arrival at the block's registers, so the block's own insertion delay is not part of them.

.. list-table::
   :header-rows: 1
   :widths: 18 14 16 16 20 10

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Driver
     - Load
   * - ``span_*``
     - ``clk_core``
     - 3.5 ns
     - 3.5 ns
     - ``sg13g2_buf_2``
     - 10 fF
   * - ``pix_*``
     - ``clk_core``
     - 4.35 ns
     - 4.35 ns
     - ``sg13g2_buf_2``
     - 20 fF
   * - ``h*``
     - ``hclk``
     - 9.0 ns
     - 9.0 ns
     - ``sg13g2_buf_2``
     - 15 fF
   * - ``rst_core_n``, ``scan_en``, ``test_mode``, ``scan_*``
     - own clock
     - 30% of period
     - 30% of period
     - ``sg13g2_buf_2``
     - 10 fF
   * - all ports, shift
     - either clock
     - 10 ns
     - 10 ns
     - ``sg13g2_buf_2``
     - 10 fF

The budgets hold in the func and bist modes, and the shift row applies in shift. The minimum input and output delay is 0 ns for every port. ``pix_ready`` drives the output advance and the readout clock gate enable inside the block, which leaves 4.09 ns from its arrival to the registers. ``span_ready`` and ``pix_valid`` come straight from registers.

At the chip level the block is timed from its Liberty view, whose figures count from the edge at the block's clock pin. The table gives the worst arc of each interface over its pins and edges in the Liberty views, without derate and uncertainty. Clock-to-output times are read at the loads above plus the pin's own capacitance. Setup and hold are the check times at the pin, and the clock-to-output time includes the clock's insertion delay. The Liberty view carries the recovery and removal times as setup and hold arcs of the reset pins.

.. list-table::
   :header-rows: 1
   :widths: 40 20 14 13 13

   * - Pins
     - Figure
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``span_valid``, ``span_data``
     - setup
     - 0.983
     - 0.460
     - 0.195
   * - ``span_valid``, ``span_data``
     - hold
     - 1.664
     - 1.074
     - 0.746
   * - ``pix_ready``
     - setup
     - 0.349
     - 0.231
     - 0.154
   * - ``pix_ready``
     - hold
     - 1.931
     - 1.229
     - 0.831
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hwdata``, ``hready``
     - setup
     - 0.975
     - 0.539
     - 0.326
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hwdata``, ``hready``
     - hold
     - 0.622
     - 0.415
     - 0.308
   * - ``hresetn``
     - recovery
     - 1.163
     - 0.716
     - 0.440
   * - ``hresetn``
     - removal
     - 0.822
     - 0.540
     - 0.377
   * - ``rst_core_n``
     - recovery
     - -1.348
     - -0.862
     - -0.592
   * - ``span_ready``
     - clock to output
     - 3.173
     - 1.990
     - 1.328
   * - ``pix_valid``, ``pix_eol``, ``pix_line``, ``pix_data``
     - clock to output
     - 4.414
     - 2.806
     - 1.890
   * - ``hrdata``
     - clock to output
     - 6.416
     - 3.764
     - 2.343

Because the input paths are short, the hold times at the pins are a large part of the block's insertion delay. The chip's tree meets them by balancing each clock pin against the latency given under Clocks, after which the budgets of the first table apply. ``rst_core_n`` has no removal arc, because its assertion is asynchronous and its release is synchronized inside the block.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Reset
     - Minimum length
     - Release
   * - ``rst_core_n``
     - 4 ``clk_core`` cycles, clock running
     - any time, synchronized to ``clk_core`` inside the block
   * - ``hresetn``
     - 2 ``hclk`` cycles, clock running
     - synchronous to ``hclk``, as the AHB fabric releases it

Both resets are asserted asynchronously and may be applied alone or together, in any order. ``clk_core`` must run through the 4 cycles of ``rst_core_n``, because the clock gates are held open during reset and the flops behind them take their reset values on those edges. The two gates that load the held words of the crossings are the exception and stay shut. ``hresetn`` is used directly by the ``hclk`` flops, so its release must meet the recovery time above at the block's ``hclk`` pin. The outcome of each reset alone is given in :ref:`interface-resets`. In ``test_mode`` the block passes ``rst_core_n`` to its flops without synchronizing it, so the test controller must release it away from a ``clk_core`` edge.

Test
----

The block has 9 scan chains, stitched in placement order after placement. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``.

=========  ============  ======
Chains     Clock         Flops
=========  ============  ======
0 to 6     ``clk_core``  980 each
7          ``clk_core``  979
8          ``hclk``      352
=========  ============  ======

Shift needs ``scan_en`` = 1 and ``test_mode`` = 1 with both clocks at 40 ns (25 MHz). The clock gates pass the clock while ``scan_en`` is high, so every flop behind a gate shifts, and every macro enable is held low while ``test_mode`` is 1, so no macro is accessed. A BIST run started in ``test_mode`` therefore reports every macro as failed (``BIST_FAIL`` reads 0x3FFF after a run of both sets). In functional use ``scan_en`` and ``test_mode`` must be held at 0.

Memory BIST
-----------

BIST needs no test pins. It is run from the AHB registers at 115 MHz, while the core is stopped and idle, and tests all seven macros of each selected set in parallel with March C- over a solid and a checkerboard background. A run writes and reads every word of every macro ten times each.

1. Stop the core by writing ``CTRL`` = 0. The span source finishes its line, and the pixel receiver takes every line still to be sent.
2. Read ``STATUS`` until ``idle`` = 1, ``clearing`` = 0 and ``bist_busy`` = 0.
3. Write ``BIST_CTRL`` = 0x7 to test both sets (0x3 for set 0 alone, 0x5 for set 1 alone).
4. Read ``STATUS`` until ``bist_busy`` = 0 and ``bist_done`` = 1. A run of both sets takes about 90 us.
5. Check that ``bist_refused`` = 0 and ``bist_fail`` = 0, and read ``BIST_FAIL``, whose bits 0 to 6 belong to set 0 and bits 7 to 13 to set 1, each in the order depth0, depth1, depth2, color0, color1, color2, coarse.
6. Wait for ``clearing`` = 0, because the block clears both sets after the run, and set ``CTRL.run`` again.

A start that arrives while the core is running or not idle, or with no set selected, is refused (``bist_refused`` = 1) and nothing is tested. The register fields are given in :doc:`interface`.

``make bist-gatesim`` runs this procedure for both sets on the routed netlist with the kit's cell and SRAM models. On the final netlist it passes: ``bist_done`` was read 89.7 us after the start, ``BIST_FAIL`` read 0, every 512-word macro saw 5,120 BIST writes and 5,120 BIST reads over all its words and each coarse macro 2,560 of each, and ``STATUS`` showed idle again at the first read after the clear, 4.4 us later.

Supply
------

Each supply has five taps on TopMetal2, three on the north edge and two on the south edge. The block's supply pins are exactly these taps, each a 20 x 12 um rectangle, and ``VDDARRAY!`` of every macro is joined to VDD inside the block. Positions are tap centres from the south-west corner of the die.

=====  ====  =============  ==============  ==============
Edge   Tap   Fraction       x (um)          y (um)
=====  ====  =============  ==============  ==============
north  1     1/6 of width   526.24          VDD 1609.04, VSS 1591.04
north  2     1/2 of width   1578.72         VDD 1609.04, VSS 1591.04
north  3     5/6 of width   2631.20         VDD 1609.04, VSS 1591.04
south  1     1/3 of width   1052.48         VDD 12.58, VSS 30.58
south  2     2/3 of width   2104.96         VDD 12.58, VSS 30.58
=====  ====  =============  ==============  ==============

.. list-table:: Rail currents at 1.20 V
   :header-rows: 1
   :widths: 40 30 30

   * - Load
     - Each rail
     - Each tap, shared evenly
   * - full load (the ``+test=workload`` run)
     - 49.1 mA (58.904 mW)
     - 9.8 mA
   * - 1.25 times full load, the IR design point
     - 61.4 mA
     - 12.3 mA

The chip must connect all ten taps. The current of each tap was not measured, and the busiest tap of a rail carries at least the even share.

IR drop
-------

The block's static drop is limited to 2% of the supply per rail at 1.25 times full-load power, which is 1.6% (19.2 mV) at full-load power. ``make ir-reports`` on the final layout, fed ideally at the ten taps, found 3.53 mV (0.29%) on VDD and 2.99 mV (0.25%) on VSS at the full-load power of 58.904 mW at typical, so at 1.25 times that power the block drops 4.41 mV on VDD and 3.74 mV on VSS (runs/power_ir.rst). The sign-off IR step solves the same grid at its own power figure, the mean over the whole bench run.

Static drops of the levels add, so the chip must share its own IR limit between its grid up to the taps and the block. Budgeted at its limit, the block takes 2% (24 mV) of each rail at 1.25 times full load. Budgeted at its measured drop, it takes 4.41 mV of VDD and 3.74 mV of VSS there. The chip's grid up to the taps gets the rest of the chip's limit.

Antennas
--------

The abstract LEF carries no antenna data: no pin has an ``ANTENNAGATEAREA``, ``ANTENNADIFFAREA`` or ``ANTENNAMODEL`` statement. A chip-level antenna check therefore sees every block pin as a bare wire end, and the chip must account for the gate and diffusion inside the block itself. The sign-off antenna check covers the routes inside the block up to each pin. It found no net over the kit's rules on the final database of commit 95f14a9, and it has not been run on the database that views_3.0 was written from. Neither that check nor the kit's deck counts the metal and gates inside the SRAM macros. Revision C's flow puts an ``sg13g2_antennanp`` beside every SRAM input pin and every cell input that an SRAM output drives, and a buffer before any SRAM pin whose route would still join a diode only through a higher metal. ``make c-antenna-check`` runs a stricter copy of the kit's deck, which counts the macros' own metal and gates and a diffusion only from the metal that joins it, on the whole GDS; on the GDS of views_3.0 it finds no marker (runs/revision_c_antenna.rst).

Inside the block each port net ends at the cells below. The areas come from the kit's LEF for those cells.

.. list-table::
   :header-rows: 1
   :widths: 36 34 15 15

   * - Ports
     - First cells inside
     - Gate (um2)
     - Diode or driver (um2)
   * - ``span_valid``, ``span_data``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hwdata``, ``hready``, ``hresetn``
     - ``sg13g2_buf_1`` or ``sg13g2_dlygate4sd3_1``
     - 0.1092 to 0.1807
     - none
   * - ``rst_core_n``
     - ``sg13g2_dlygate4sd3_1``
     - 0.1092
     - none
   * - ``clk_core``, ``pix_ready``
     - ``sg13g2_buf_16``
     - 1.4508
     - none
   * - ``hclk``
     - two ``sg13g2_buf_16``
     - 2.9016
     - none
   * - ``scan_en``
     - ``sg13g2_buf_1``, ``sg13g2_buf_8``, two ``sg13g2_antennanp``
     - 0.9061
     - 4.0308
   * - ``test_mode``
     - ``sg13g2_buf_4``, ``sg13g2_antennanp``
     - 0.3146
     - 2.0154
   * - ``scan_in``
     - ``sg13g2_dlygate4sd3_1`` or a scan flop, six of the nine with ``sg13g2_antennanp``
     - 0.1092 to 0.2262
     - 0 or 2.0154
   * - ``span_ready``, ``pix_*`` outputs, ``hrdata``
     - ``sg13g2_buf_1`` output
     - none
     - 0.7086
   * - ``scan_out``
     - ``sg13g2_buf_8`` or ``sg13g2_and2`` output
     - none
     - 0.6324 to 2.8272
   * - ``hreadyout``, ``hresp``
     - tie cell
     - none
     - 0.3927, 0.2992

Outputs are protected by their driver's diffusion. Inputs other than ``scan_en``, ``test_mode`` and six ``scan_in`` pins have no diode, so a long chip route on an upper layer to such a pin needs a diode at the pin or a layer change near it. The 35 inputs that the block does not decode (``span_data[191:178]``, ``hsize``, ``hburst``, ``hprot``, ``haddr[1:0]``, ``htrans[0]`` and ``hwdata[31:24]``) end at the pin.

Metal fill
----------

The block's GDS contains filler cells in the rows but no metal fill, and the sign-off DRC run (862 rules of the kit's KLayout deck, no error) did not check density. Chip assembly must add fill on every layer over the block, as over any other area, and check density there.

Hand-off views
--------------

``make views`` builds every view from the routed database, each corner and mode in a session of its own, and ``make views-check`` compares each corner's Liberty view with the flat timing of the routed database on that corner's SPEF view. It checks setup and hold at every clocked input, clock to output at every output at the loads of the func constraints, and the clock tree path arcs, to within 10 ps.

===========  ==============================================================  ===================================
View         Content                                                         Versions
===========  ==============================================================  ===================================
GDS          routed layout with the 14 macros and filler cells               one
LEF          abstract with pins, supply taps and obstructions                one
Liberty      timing model of the block                                       slow, typical, fast
netlist      Verilog netlist as routed, with the scan chains stitched        one
SPEF         parasitics of the routed block                                  slow, typical, fast
SDC          constraints, with the port budgets resolved to registers        func, shift, bist
===========  ==============================================================  ===================================

The Liberty corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C for the cells and -55 C for the macros). The Liberty view leaves out the port drivers, derates and uncertainty of the constraints, which the next level brings. ``VDD`` and ``VSS`` appear in it as plain input pins with no timing. The netlist also contains the filler cells and antenna diodes.

The kit has a single calibrated extraction rules file, at nominal, so the typical SPEF is that extraction and the slow and fast SPEF scale it. The factors are the spread of the kit's own maximum and minimum rule sets about their nominal.

========  ============  =====================  ====================
Corner    Resistance    Coupling capacitance   Ground capacitance
========  ============  =====================  ====================
slow      1.035         1.107                  1.141
fast      0.965         0.886                  0.864
========  ============  =====================  ====================

Figures that rest on the slow and fast SPEF are therefore estimates.

Release 1.1
-----------

Release 1.1 adds the less-or-equal depth test, selected by ``CTRL`` bit 1 (``depth_leq``, reset 0), and ``ID`` reads 0x485A0101 (:doc:`interface`, Depth test rule). With ``depth_leq`` at 0 the block behaves as release 1.0. The change is a patch of release 1.0's routed layout, so the die, the pins and their order, the supply taps, the clocks, the resets, the port budgets and the BIST procedure are those given above, and the chip needs no change for it beyond the new views. Release 1.1's figures are in runs/release_1.1.rst.

Its views are under views_1.1/, beside release 1.0's under views/, and are built by ``make depth-eco-views`` from the ECO database. Against release 1.0's views:

* the LEF abstract is the same file,
* in the Liberty views the arcs of the new register bit move most, the setup at ``hwdata[1]`` by 0.133 ns and the clock to output at ``hrdata[1]`` by 0.123 ns at slow, and every other arc by at most 0.074 ns (``pix_line[9]``), with the clock tree path arcs within 1 ps,
* the SDC of the func and bist modes names the new bit of the held configuration word with the rest of that word, and the shift SDC is the same file,
* the netlist, GDS and SPEF are listed in views_1.1/listed_views.txt with their size and checksum.

The six new flops join the scan chains, which are 981 flops long for chains 0 to 3, 980 for chains 4 to 6, 979 for chain 7 and 354 for chain 8 (``hclk``).

Revision B (release 2.0)
------------------------

Revision B is a new layout of release 1.1's function on the same die, pins, supply taps, clocks and port budgets, so the chip needs no change for it beyond its own views.

It carries 70 clusters of spare cells on a grid over the rows, with extra clusters in the central channel and under the AHB corner, so that every logic cell lies within about 200 um of a cluster. Each cluster holds an inverter, a buffer, NAND2, NOR2, AOI21, OAI21, XNOR2, MUX2 and a scan flop, named ``spare_<cluster>_<kind>``, with every input on a tie-low cell and every output open. The spare flops have their clock and reset pins tied low and are in no scan chain. Spares serve a metal-only change on a control or decision net: a few tens of gates and one or two flops within a unit. A change inside the one-cycle compare-and-forward loop of the lanes, such as release 1.1's less-or-equal test (about 120 XOR and XNOR gates beside the forwarded bits), needs a base-layer change, because a spare cell 200 um away adds more wire to that loop than its slack allows. The spare cells are part of the cell count and of the idle power.

Its views are under views_2.0/, written from revision B's final database one corner a session (``make b-views``, ``make b-release-views``). Against views_1.1/:

* the LEF abstract is the same file,
* the SDC of the func and bist modes differ in the reference pins of the port delays, which name the register nearest the mean clock arrival of this layout, and in the names of the tie cells that the exceptions list; the shift SDC is the same apart from the reference pins,
* the Liberty views carry this layout's port timing and clock latency (insertion 2.896, 1.833 and 1.232 ns at slow, typical and fast, runs/revision_b_clock.rst),
* the netlist, GDS and SPEF are listed in views_2.0/listed_views.txt with their size and checksum; a GDS written again carries the same shapes with other dates in its library and structure headers.

Release 2.1
-----------

Release 2.1 adds the line blank, ``CTRL`` bit 2 (``blank``, reset 0), and ``ID`` reads 0x485A0102 (:doc:`interface`, Line blank). With ``blank`` at 0 the block behaves as release 2.0. The change is a patch of release 2.0's routed layout in metal alone, built from its spare cells, so the die, the pins and their order, the supply taps, the power grid, TopMetal1 and TopMetal2, the clocks, the resets, the port budgets and the BIST procedure are release 2.0's, and the chip needs no change for it beyond the new views.

Its views are under views_2.1/, built by ``make blank-views`` and ``make blank-release-views`` from the patched database. Against views_2.0/:

* the LEF abstract is the same file,
* the SDC of the func and bist modes add the spare flop ``spare_12_flop``, the held word's blank bit, to that word's max-delay and hold exceptions, and the shift SDC differs only in its first comment line,
* in the Liberty views the clock to output of ``hrdata[2]``, which now reads ``CTRL.blank``, moves most, by up to 1.40 ns at slow at the table's largest load; the other ``hrdata`` outputs move by up to 0.28 ns and the setup at ``hresetn`` by 0.22 ns at slow, since the patch's read decode and reset branch load nets that they share, every other arc moves by at most 0.20 ns at slow, and the clock tree path arcs by at most 2.1 ps (runs/views_2.1_liberty.txt),
* the netlist, GDS and SPEF are listed in views_2.1/listed_views.txt with their size and checksum.

The four new flops are used spare flops in the scan chains of their own clocks, so chains 1 and 7 are one flop longer (981) and chain 8 (``hclk``) two (356). Of the 70 spare clusters, 11 gave 33 cells to the patch (runs/blank_eco.rst):

========  ===================  ======================================================================
Cluster   Place (um)           Cells used
========  ===================  ======================================================================
0         167, 147             AOI21, MUX2, NAND2, NOR2 (``CTRL`` read-back)
6         290, 204             flop (``CTRL`` bit), MUX2, AOI21 (``ID`` bit 1)
12        170, 367             flop (held bit), inverter, NOR2 (``ID`` read), buffer, MUX2 (hold chain)
13        438, 367             buffer, MUX2, XNOR2, AOI21, inverter, NOR2 (hold chain)
17        450, 586             flop (core's copy), buffer, MUX2 (hold chain)
19        1009, 586            buffer
21        1568, 586            buffer
23        2128, 586            buffer
24        2408, 582            flop (readout's copy), inverter, MUX2, NAND2, NOR2 (lane 0)
37        2408, 805            inverter, NOR2, MUX2 (lanes 1 and 2)
38        2687, 805            MUX2 (lane 3)
========  ===================  ======================================================================

The other 59 clusters are whole, the 11 used clusters keep the cells not named, and 66 spare flops are left. This change shows what a metal-only change of this block can carry: a control bit and its crossing, with a few tens of gates, where the patch reaches the released logic at a decision net or a register's load enable. Each used spare flop needed a clock leaf, a reset or a tie and a scan stitch, and a path that crosses from ``hclk`` to ``clk_core`` needed a chain of ten spare gates for hold in shift. A new wire of 2.3 mm needed three spare buffers, and six released nets had to be routed again where their wires covered a pin that the patch needed.

Chip requirements
-----------------

The chip must provide:

* ``clk_core`` at 115 MHz and ``hclk`` at 50 MHz in functional use, and both at 25 MHz in shift, each balanced against the block's latency above,
* ``rst_core_n`` and ``hresetn`` with the minimum lengths above, ``hresetn`` released synchronously to ``hclk``,
* ``scan_en`` = 0 and ``test_mode`` = 0 in the func and bist modes, and both at 1 in shift,
* a span source and a pixel receiver that follow the valid/ready rules in :doc:`interface`,
* supply connections to all ten taps, with the block's share of the IR limit reserved,
* antenna protection of its own routes to the block's input pins,
* metal fill and the density check over the block.

Release 3.0
-----------

Its views are under views_3.0/, written one corner a session (``make c-views``, ``make c-release-views``) from the final database of revision C's flow at commit 499a20c, which has had no sign-off run. Revision C is a new all-layer layout on the same outline, pins and macro placement, so the LEF abstract keeps every pin where it was, and the Liberty views carry this layout's port timing and clock latency, given in the tables above. The netlist, GDS and SPEF are listed in views_3.0/listed_views.txt with their size and checksum. The chip integration of release 2.1 carries over with the figures above, and the reset behaviour is that of the interface manual's Resets section.
