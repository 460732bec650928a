Wire calibration for revision B
===============================

Revision B's placement, tree stage and hold repair read ``set_wire_rc``, and its global routing and the repair after it read ``set_layer_rc``. Both sets of values are fitted to the kit's extraction of revision A's routed database (``build/backend/final.odb`` of release 1.0.1, extracted with ``rcx_patterns.rules`` at nominal into ``after_typ.spef``), so that the estimates ahead of detailed routing see the load that the extraction later finds. The values stand in ``flow/revision_b.tcl``.

Method
------

``scripts/wire_fit/net_lengths.tcl`` decodes each net's wire into its length on every layer and its vias on every cut layer, and takes the placement estimate of its length by setting ``set_wire_rc`` to 1 fF/um without resistance and reading each net's wire capacitance from the timer. ``scripts/wire_fit/fit.py`` reads that table and the SPEF and fits, by least squares:

* capacitance per um of each of Metal2 to Metal5 against the net's extracted total, which in this SPEF is wire capacitance only (``PIN_CAP NONE``, and every total equals ground plus coupling within 0.01%);
* resistance per um of each layer plus a resistance per via against the sum of the net's resistors;
* one capacitance and resistance per um of the placement estimate, for ``set_wire_rc -signal`` and ``-clock``.

The fit takes nets with at least 10 um of wire, a driver and no macro pin: 26,398 signal nets and 1,962 clock nets, fitted apart. Nets on macro pins (3,130) extract lower than the fit on short wires and are left out. Metal1, TopMetal1 and TopMetal2 carry no signal wire. Load pin capacitance comes from the typical Liberty models, and a regression of the totals on routed length and pin capacitance gives 0.044 times the pin capacitance, which confirms that the totals hold no pin load.

Per-layer values
----------------

.. list-table:: Fitted values at nominal, against the platform's
   :header-rows: 1

   * - Layer
     - signal C (fF/um)
     - clock C (fF/um)
     - platform C (fF/um)
     - R (ohm/um)
     - platform R (ohm/um)
   * - Metal2
     - 0.155
     - 0.141
     - 0.169
     - 0.436
     - 2.54
   * - Metal3
     - 0.172
     - 0.187
     - 0.183
     - 0.441
     - 1.54
   * - Metal4
     - 0.151
     - 0.120
     - 0.166
     - 0.436
     - 0.63
   * - Metal5
     - 0.146
     - 0.147
     - 0.086
     - 0.439
     - 0.68

Each via on Via1 to Via4 fits at 20.1 ohm, the technology LEF's value, where the platform gives 2 ohm. With the via terms the resistance fit has an RMS residual of 1.8 ohm (0.1%), and without them 145 ohm. The signal capacitance fit has an RMS residual of 6.8 fF and a median relative error of 12% (95th percentile 41%), the clock fit 5.4 fF and 8%.

Metal5 is where the platform's value was farthest off: 0.086 fF/um against 0.146 fF/um fitted at nominal, so the repair after global routing saw Metal5 wire at 0.59 of its load. The median of Metal5-dominated nets is 0.146 fF/um, the 90th percentile 0.212 and the 99th 0.256, so values of 0.22 to 0.25 fF/um belong to the tail of dense nets, not to the layer as a whole. On nets routed 200 um or more, the fitted layer values leave 7.2% of the nets estimated below 0.8 of their extraction, against 15.6% with the platform's values, and the 95th percentile of extracted over estimated falls from 1.85 to 1.29.

Single values
-------------

The single values must carry detours that a Steiner estimate cannot see. On signal nets whose estimate is 200 um or more (3,609 nets), routed length over estimated length is 1.01 at the median, 1.52 at the 90th percentile and 1.94 at the 95th. The 20 worst nets are all detours round the macro rows, about 320 um estimated and about 1,000 um routed.

.. list-table:: ``set_wire_rc -signal`` at nominal, nets estimated at 200 um or more
   :header-rows: 1

   * - value
     - C (fF/um)
     - R (ohm/um)
     - extracted / estimated, median
     - 90th
     - 95th
     - below 0.8
   * - platform
     - 0.173
     - 2.07
     - 0.98
     - 1.50
     - 1.89
     - 15.5%
   * - least squares
     - 0.179
     - 1.19
     - 0.95
     - 1.45
     - 1.83
     - 14.0%
   * - tail value (chosen)
     - 0.208
     - 1.72
     - 0.82
     - 1.25
     - 1.57
     - 10.0%

The tail value puts nine long nets in ten at 0.8 of their extracted load or more. It over-estimates the total wire by about 16%, and short nets by 16 to 21%, which costs some buffering and area at placement on nets far from any limit. For clock nets the least-squares value of 0.171 fF/um already meets that bar, and the clock resistance takes the tail value of 1.46 ohm/um. Only the 769 clock nets above the leaves are estimated with the clock values; leaf nets take the signal values.

Corners
-------

The slow and fast values are the nominal fit times the factors with which every stage scales its corner parasitics (``extract_corners`` in ``flow/parasitics_procs.tcl``): 1.035 for resistance at slow and 0.965 at fast, and for capacitance the coupling and ground factors weighted by the 43.6% coupling share, 1.126 at slow and 0.874 at fast. Every stage of revision B reads the same corner values, so the repairs judge slew and capacitance limits at slow on slow wire.

Tail check
----------

``scripts/wire_fit/net_estimates.tcl`` writes each net's estimate at the last repair before detailed routing (the route stage calls it after the repair on global routes), and ``scripts/wire_fit/net_loads.tcl`` writes each net's load, slew and limits at slow on the routed database with its slow SPEF. ``scripts/wire_fit/tail_check.py`` lists every net within 15% of a slew or capacitance limit with its estimate over its extraction, and fails if any is below 0.8, if a listed net has no estimate, or on a missing file, an unparsed line or an empty table. With halved estimates it failed on all 106 listed nets, and each of a missing file, an unparsed line, a non-numeric value and an empty file made it exit 1.

On revision A's repaired database, the input of its closure stage, 106 nets lie within 15% of a limit at slow. Judged against estimates made on the same netlist:

.. list-table::
   :header-rows: 1

   * - estimate
     - nets below 0.8 of their extraction
   * - placement, platform values
     - 90 of 106 (``u_buf1.coarse_b_addr_d[0]`` at 81 against 261 fF)
   * - placement, tail value
     - 74 of 106
   * - global route, platform layer values
     - 51 of 106
   * - global route, fitted layer values
     - 20 of 106, the worst at 0.68

The detours are only seen once global routing exists, and even there 20 nets stay at 0.68 to 0.80, so revision B's repair after global routing worked with 20% margins on slew and capacitance (``route_design_margins``). On revision B's first routed database the tail check listed 42 nets within 15% of a limit, 11 of them estimated below 0.8 of their extraction (the worst at 0.70, a net at 342.7 fF against its limit of 300 fF), so the margins are now 30% (runs/revision_b_flow.rst). On revision A's final database no net is within 15% of a limit (the nearest is at 0.846), since its closure stages mended them.

What was not checked: the gap between global and detailed routing lengths was seen only on revision A's repaired database routed globally again, not in its own route stage, and the resistance along each load's path was not fitted (the driver to its worst load holds 0.74 of the net's resistance at the median).
