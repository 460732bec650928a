Depth-test ECO: layout patch
============================

``make depth-eco`` (flow/depth_eco.tcl) writes the less-or-equal depth test of release 1.1 (doc/plan.rst, Selectable depth test) into the routed database of release 1.0.1, build/backend/final.odb (SHA-256 47ec94a5...), at the decision nets. It writes the ECO database, its netlists and its extraction at slow, typical and fast under build/eco/backend/. The figures below come from the stage's third version, on 8 threads. The sign-off run and the own checks on its database are recorded in runs/release_1.1.rst.

Patch points
------------

The stage finds each decision by the net that the RTL names and walks back through buffers and inverters to its one root. No net of the routed database is named ``current_depth``, but synthesis left each bit of every lane's forwarded word on a net of its own (some inverted). The stage takes them from a table of net names, which holds for this database only, and it stops if a name is missing.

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
     - the released gate drives a new net, and an ``sg13g2_a21o_2`` joins it with the two equality halves on the root
   * - lane 2 and lane 3 ``win``
     - ``_04467_``, ``_04790_`` (inverted)
     - ``sg13g2_nand2_1`` (``_29480_``, ``_29804_``)
     - the NAND2 is replaced by an ``sg13g2_a21oi_2`` on its two inputs and the equality term, so that the strict path gains no stage; the two NAND2 cells are removed
   * - coarse ``survive``
     - ``_10035_``
     - ``sg13g2_nand3_1``
     - the rule and the equality of ``stage_nearest_q[4]`` with ``coarse_q`` join the root
   * - ``hrdata[0]``, ``hrdata[1]``
     - ``net21069``, ``net21080``
     - ``sg13g2_o21ai_1``
     - ``ID`` bit 0 and ``CTRL`` bit 1 readback

Each lane's term has 24 XNOR and XOR gates beside the forwarded word, six NAND4 over groups of four bits taken by place, two halves, six NAND4 and two NOR3 for the far test, and the join. In lanes 0 and 1 the halves are a NOR3 and a NOR4 (the fourth input is the lane's ready term) into the AND-OR gate. In lanes 2 and 3 they are an OR3 and an OR4 of double drive, which take the long wires between the spread groups, and an ``sg13g2_nor2_2`` beside the join makes the one-net term. The coarse test takes 34 cells, the registers' write and read logic 4, and the line rule and its buffer 3.

.. list-table::
   :header-rows: 1

   * - cell
     - added
   * - ``sg13g2_xnor2_1``, ``sg13g2_xor2_1``
     - 70, 50
   * - ``sg13g2_nand4_1``
     - 54
   * - ``sg13g2_nor3_1``, ``sg13g2_nor3_2``, ``sg13g2_nor4_2``
     - 8, 4, 2
   * - ``sg13g2_or3_2``, ``sg13g2_or4_2``, ``sg13g2_nor2_2``
     - 2, 2, 2
   * - ``sg13g2_a21o_2``, ``sg13g2_a21oi_2``
     - 2, 2
   * - ``sg13g2_nand2_1``, ``sg13g2_nand2b_1``, ``sg13g2_nand2b_2``, ``sg13g2_nand3_1``, ``sg13g2_and2_1``
     - 4, 2, 1, 6, 1
   * - ``sg13g2_mux2_1``, ``sg13g2_buf_4``, ``sg13g2_tiehi``
     - 2, 1, 1
   * - ``sg13g2_sdfrbpq_1``
     - 6
   * - patch in all
     - 222
   * - hold repair (``sg13g2_dlygate4sd3_1``), antenna diodes
     - 2, 4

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

``make depth-eco`` on 8 threads took 14 min beside a sign-off run (detailed route 263 s, one antenna round 178 s, hold repair in three modes 163 s) and rerouted 505 nets. No released cell moved or changed size. The stage's timer, on the new extraction:

.. code-block:: text

   depth_eco: before func: setup 0.147 / 2.440 ns, hold 0.040 / 0.043 ns (slow / fast), slew 0, cap 0, fanout 0
   depth_eco: every connected net has a wire
   depth_eco: after func: setup 0.047 / 2.438 ns, hold 0.040 / 0.043 ns (slow / fast), slew 0, cap 0, fanout 0, antennas 0, drc 0
   depth_eco: after bist: setup 0.047 / 2.438 ns, hold 0.194 / 0.045 ns (slow / fast), slew 0, cap 0, fanout 0, antennas 0, drc 0
   depth_eco: after shift: setup 20.378 / 26.050 ns, hold 0.194 / 0.045 ns (slow / fast), slew 0, cap 0, fanout 0, antennas 0, drc 0

The worst path through each decision, setup slack at slow in func. The first two versions of the stage left nets unrouted (see below), so their figures are optimistic and are given only to show what the change of gates did.

.. list-table::
   :header-rows: 1

   * - path
     - release 1.0.1 (ns)
     - first version (ns)
     - second version (ns)
     - ECO (ns)
   * - lane 0 compare and forward
     - 1.455
     - 0.968
     - 0.991
     - 0.820
   * - lane 1
     - 1.015
     - 0.384
     - 0.341
     - 0.158
   * - lane 2
     - 0.843
     - 0.571
     - 0.630
     - 0.631
   * - lane 3
     - 0.257
     - 0.002
     - 0.112
     - 0.047
   * - coarse drop (``survive``)
     - 1.959
     - 2.392
     - 2.414
     - 2.413

Unrouted nets
-------------

The first two versions started the incremental global route after the edits and before legalizing. The router then follows only the nets that change after its start, so the nets of new cells that legalizing left in place (31 and 32 of them) got no wire, and the stage's router, antenna and timing reports did not show it. The ECO's sign-off found them in its routing, parasitics and LVS steps (32 open nets, all of the patch), in a run on the second version that was stopped once they were seen. The stage now starts the incremental route ahead of the edits, and stops with an error if any net with a driver and a load has no wire. That test found the 32 nets in the second version's database and none in the release database or the ECO's.

Where the slack went
--------------------

The paths were compared stage by stage with the same paths of the release database, each on its own extraction at slow.

- Lane 3. The strict path arrives at the root 0.16 ns later than released. The ``sg13g2_a21oi_2`` takes 0.05 ns more than the NAND2 it replaces, the released NAND2 ahead of it 0.03 ns more (its larger input), and the rerouted gates before that 0.08 ns. The buffers after the root add 0.05 ns. The first version's ``sg13g2_a22oi_1`` on the two halves cost 0.12 ns more than the NAND2, gave the ``sg13g2_buf_8`` after it a 0.21 ns slope, and its equality path through a NOR4 half on a long wire (0.59 ns) came within 0.02 ns. The halves are now OR gates of double drive into a NOR2 beside the join.
- Lane 1. The worst path now runs through the equality term. The forwarded bit's ``sg13g2_nor3_1`` (``_30436_``) drives its XOR gate and wire in 0.86 ns, a ``sg13g2_nand4_1`` group takes 0.76 ns into 0.04 pF, the ``sg13g2_nor3_2`` half 0.93 ns into 0.08 pF of wire across the lane's word, and the ``sg13g2_a21o_2`` 0.45 ns. The strict path had 0.34 ns in the second version, where the two gates of the forwarding select whose outputs are bits of the forwarded word took one more XNOR load each: ``_30380_`` (``sg13g2_o21ai_1``, 0.73 ns against 0.57) and ``_30324_`` (``sg13g2_nor4_1``, 0.54 ns against 0.43).
- Lane 0 also runs through its equality term, with the same weak group and half gates (0.62 and 0.78 ns) and the ``sg13g2_a21o_2`` into 0.07 pF (0.57 ns).
- Lane 2 lost 0.21 ns, the join gate and the same load on its forwarded word.
- The coarse drop path gained 0.455 ns. Its released driver, an ``sg13g2_nand3_1``, drove the decision's five loads (0.07 pF, 0.88 ns). It now drives only the join gate beside it (0.15 ns), whose double drive takes those loads in 0.46 ns and gives the gates after it a sharper edge. The start flop lost 0.07 ns to its new XNOR load (0.03 pF against 0.01).

Lanes 0 and 1 would gain from the halves of lanes 2 and 3 (OR gates of double drive on the long wires) joined by an ``sg13g2_o21ai_1`` with the inverted strict win, which was not tried.

Notes
-----

- ``repair_antennas`` stops on this database, because the release's diode names leave two gaps (``ANTENNA_746`` and ``ANTENNA_747``), and the tool then makes a name that is taken. The stage holds the gaps with placeholder cells during an empty first call and removes them afterwards. A released stage run again on this database would meet the same stop.
- The ECO's frozen step lists the two removed NAND2 cells and the six new clock sinks as its exceptions (signoff/hilsa_zb_eco.toml), and its goals bound the cells added, removed, moved and resized.
