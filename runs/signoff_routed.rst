Sign-off run on the repaired routed layout
==========================================

``signoff run signoff/hilsa_zb.toml -j 8 --record --out build/signoff/full`` ran on the layout of the frozen RTL (33b4859) built by ``make gds`` with the scripts of commit af51812: the H-tree clock, routing and the post-route repair stage (``flow/eco.tcl``). The repair stage took hold from -0.176 ns (bist) and -0.056 ns (func) at fast to positive in every mode, antennas from 20 nets to 0 and electrical violations in OpenROAD's own count from 35 slew, 6 capacitance and 26 fanout pins to 15, 3 and 3, with 0 router violations after re-routing 298 nets.

.. code-block:: text

   eco: after func: setup 0.229 / 2.314 ns, hold 0.018 / 0.014 ns (slow / fast), slew 15, cap 3, fanout 3, antennas 0, drc 0
   eco: after bist: setup 0.229 / 2.314 ns, hold 0.094 / 0.020 ns (slow / fast), slew 15, cap 3, fanout 3, antennas 0, drc 0

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - lock, design, size, structure, equiv, crossings, bench, coverage, gatesim, rtl
     - pass
     - 16 bench items, 24 gate-level items, 757 of 757 lines and 283 of 283 branches
   * - placement, grid, routing, parasitics, corners, macros, power, constrained, exceptions, sdc
     - pass
     -
   * - slack
     - pass
     - worst setup +0.088 ns at slow (func and bist), worst hold +0.007 ns at fast (bist), +0.014 ns (func), +0.028 ns (shift)
   * - ir
     - pass
     - 0.26% on VDD, 0.22% on VSS, limit 1.6%
   * - antenna
     - pass
     - 0 nets; the run failed the item only because signoff/pending still held a row for it, which is now removed
   * - clocks
     - open
     - port skew passes; clock-pin slew at typical 200.69 ps against 150 ps on 61 of 8,191 pins (worst ``u_buf0.u_coarse_collar.read_bist_addr[6]`` CLK)
   * - electrical
     - open
     - slew on 25 pins at slow (worst ``u_buf1.coarse_b_addr_q[0]`` D at 3.855 ns against 2.507 ns), capacitance on 12 pins at slow (worst ``fanout24692/X`` at 390.3 fF against 300 fF)

The slack row in signoff/pending held the misses of the first routed run and was removed, since nothing fails under it now. The remaining slew and capacitance pins sit on long routed nets, which the repair stage buffers on Steiner estimates because the global routes that it reads back from the database miss pins of some nets. The clock-pin slew misses are on leaf nets of the gated trees, whose ``sg13g2_buf_8`` leaves drive up to eight flops.

The project's own checks on the same database (``make backend-checks four-state scan-sim power-budgets``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock tree, slow
     - insertion 2.736 ns (cap 3.0), skew 0.703 ns (cap 0.6, miss), flop spread 0.639 ns, 28 macro pins above the lead window
   * - clock tree, typical
     - insertion 1.844 ns, skew 0.503 ns
   * - clock tree, fast
     - insertion 1.321 ns, skew 0.385 ns, 8 macro pins below 0.15 ns of lead
   * - gating
     - 8,168 of 8,191 flops behind a gate, 99.72%
   * - hold cells
     - 1,553 cells, 25,360 um2 of 926,164 um2, 2.74%
   * - TopMetal2 spacing
     - 0 pairs closer than 5 um
   * - four-state
     - pass on RTL and on the final netlist
   * - scan shift
     - 9 chains pass on the final netlist, no macro enabled in 2,472 samples each
   * - power
     - workload 59.293 mW, partial 18.399 mW, idle 2.163 mW; idle cells 4.68% of full-load cells, partial 31.03% of full load
