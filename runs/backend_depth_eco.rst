Depth-test ECO: first layout patch
==================================

``make depth-eco`` (flow/depth_eco.tcl) writes the less-or-equal depth test of release 1.1 (doc/plan.rst, Selectable depth test) into the routed database of release 1.0.1, build/backend/final.odb (SHA-256 47ec94a5...), at the decision nets, and writes the ECO database, its netlists and its extraction at slow, typical and fast under build/eco/backend/. This record is the first run of that stage. The ECO is not signed off: its sign-off configuration has the design, bench and files parts only, and the checks listed at the end were not run.

Patch points
------------

The stage finds each decision by the net that the RTL names and walks back through buffers and inverters to its one root. No net of the routed database is named ``current_depth``, but synthesis left each bit of every lane's forwarded word on a net of its own (some inverted). The stage takes them from a table of net names, which holds for this database only; the stage stops if a name is missing.

.. list-table::
   :header-rows: 1
   :widths: 22 20 22 36

   * - decision
     - root net
     - released driver
     - patch
   * - lane 0 and lane 1 ``win``
     - ``_05128_``, ``_05450_``
     - ``sg13g2_a21oi_1``
     - the released gate drives a new net, and an ``sg13g2_a21o_2`` joins it with the equality halves on the root
   * - lane 2 and lane 3 ``win``
     - ``_04467_``, ``_04790_`` (inverted)
     - ``sg13g2_nand2_1`` (``_29480_``, ``_29804_``)
     - the NAND2 is replaced by an ``sg13g2_a22oi_1`` on its inputs and the halves, so that the strict path gains no stage; the two NAND2 cells are removed
   * - coarse ``survive``
     - ``_10035_``
     - ``sg13g2_nand3_1``
     - the rule and the equality of ``stage_nearest_q[4]`` with ``coarse_q`` join the root
   * - ``hrdata[0]``, ``hrdata[1]``
     - ``net21069``, ``net21080``
     - ``sg13g2_o21ai_1``
     - ``ID`` bit 0 and ``CTRL`` bit 1 readback

Each lane's term is 43 cells: 24 XNOR and XOR gates beside the later word, six NAND4, a NOR3 and a NOR4 for the equality halves, six NAND4 and two NOR3 for the far test, and the join. The coarse test takes 34 cells, the registers' write and read logic 4, and the line rule and its buffer 3.

New flops
---------

The six flops take the names of the patched synthesis (``make eco-synth``), so that an equivalence pairs them by name. Each is an ``sg13g2_sdfrbpq_1`` on a leaf buffer of its unit's clock gate with room (eight sinks at most), with the reset and scan enable of a neighbour, and follows that neighbour in its scan chain.

.. list-table::
   :header-rows: 1
   :widths: 34 30 16 20

   * - flop
     - clock gate, leaf (sinks after)
     - chain
     - follows in the chain after
   * - ``u_regs.ctrl_depth_leq$_DFFE_PN0P_``
     - ``u_regs.u_bus_gate``, ``clkbuf_1_1__f_clk_gate_43_net`` (6)
     - 8 (hclk)
     - the CTRL run flop
   * - ``u_cdc.cfg_data_q[29]$_DFF_P_``
     - ``u_cdc.u_config_hold_gate``, ``clkbuf_3_4__f_clk_gate_13_net`` (5)
     - 8 (hclk)
     - ``cfg_data_q[28]``
   * - ``u_cdc.cfg_depth_leq$_DFF_PN0_``
     - ``u_cdc.u_config_gate``, ``clkbuf_3_4__f_clk_gate_12_net`` (5)
     - 0
     - the core-side run flop
   * - ``u_line_ctrl.rule_leq$_DFFE_PN0P_``
     - ``u_line_ctrl.u_gate``, ``clkbuf_3_7__f_clk_gate_34_net`` (6)
     - 1
     - ``line_open_q``
   * - ``u_coarse_test.rule_leq_q$_DFF_PN0_``
     - ``u_coarse_test.u_gate``, ``clkbuf_leaf_40_clk_gate_24_net`` (8)
     - 2
     - ``ev_block_dropped``
   * - ``u_fine_walk.rule_leq_q$_DFF_PN0_``
     - ``u_fine_walk.u_gate``, a leaf of the final ECO stage (2)
     - 3
     - lane 1's ``draw_new_q``

``cfg_data_q[29]`` has no reset, as the released bits of the held word have none, and takes a tie cell of its own for the flop's reset pin. The chains were 980 (seven), 979 and 352 flops long, and are 981, 981, 981, 981, 980, 980, 980, 979 and 354. The crossings constraint's ``u_cdc.cfg_data_q*`` already covers the new bit.

Results
-------

``make depth-eco`` on 8 threads took 6 min (detailed route 135 s, one antenna round 89 s, hold repair in three modes 119 s) and rerouted 503 nets. The patch added 220 cells and the hold repair two ``sg13g2_dlygate4sd3_1`` (on the new crossing bit in shift), routing five antenna diodes; two ``sg13g2_nand2_1`` were removed and no released cell moved. The stage's timer, on the new extraction:

.. list-table::
   :header-rows: 1

   * - path, setup slack at slow (ns)
     - release 1.0.1
     - ECO
   * - lane 0 compare and forward
     - 1.455
     - 0.968
   * - lane 1
     - 1.015
     - 0.384
   * - lane 2
     - 0.843
     - 0.571
   * - lane 3
     - 0.257
     - 0.002
   * - coarse drop (``survive``)
     - 1.959
     - 2.392

.. code-block:: text

   depth_eco: after func: setup 0.002 / 2.437 ns, hold 0.040 / 0.043 ns (slow / fast), slew 0, cap 0, fanout 0, antennas 0, drc 0
   depth_eco: after bist: setup 0.002 / 2.437 ns, hold 0.192 / 0.045 ns (slow / fast), slew 0, cap 0, fanout 0, antennas 0, drc 0
   depth_eco: after shift: setup 20.379 / 26.051 ns, hold 0.192 / 0.045 ns (slow / fast), slew 0, cap 0, fanout 0, antennas 0, drc 0

Every lane lost more than the join gate. The forwarded word's nets, which lie on the compare path, each took one XNOR or XOR load more, and 503 nets were rerouted. The paths have not yet been taken apart stage by stage to divide the loss between the two. The coarse drop path gained 0.433 ns, which was not looked into. A second run by hand on 4 threads gave the same figures.

Not done
--------

- Lane 3's compare-and-forward path keeps 0.002 ns of setup slack at slow, against 0.257 ns released: the AND-OR-invert gate that replaces its NAND2 costs about 0.1 ns on the strict path. The path needs sizing on its last compare stages or its forwarding select before sign-off.
- The two removed NAND2 cells are exceptions to a frozen placement and must be listed with their reason in the ECO's ``[frozen]`` table.
- ``repair_antennas`` stops on this database, because the release's diode names leave two gaps (``ANTENNA_746`` and ``ANTENNA_747``) and the tool then makes a name that is taken. The stage holds the gaps with placeholder cells during an empty first call and removes them afterwards. A released stage run again on this database would meet the same stop.
- Equivalence: ``signoff run signoff/hilsa_zb_eco.toml --only equiv,structure -j 4 --out build/signoff/eco_equiv`` passed on the ECO database against the patched synthesis (``make eco-synth``), with ``scan_en`` held at 0: 144 of 144 outputs, 8,207 of 8,207 registers' next states, 8,197 registers' clocks and edges and their resets, and 3,424 of 3,424 macro inputs proved equal; structure 7 of 7. This was a partial run (``--only``), not a sign-off. Before it, a cut-point miter made outside the repository had proved the same, and failed on a netlist with one gate broken on purpose.
- Not run: the ECO's sign-off configuration with its ``[frozen]`` table and goals (its ``[files]`` name the patched synthesis and the ECO database, and the GDS that is not built yet), a full sign-off run with DRC, LVS, timing and clocks on the ECO database, the GDS and views, power and IR, scan shift, four-state and BIST on the ECO netlist.
- The table of the forwarded word's nets was derived outside the repository, by matching the function of every net against the RTL over 4,096 random flop states, and the script that did it is not committed. The equivalence above is what proves the table.
- flow/scan.tcl keeps its own ``scan_input_net``, which computes what the stage's ``net_behind_port`` does, so that the released scan stage stays as released.
