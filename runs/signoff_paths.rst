Worst paths
===========

Written by scripts/path_excerpts.py from the timing reports of the sign-off run written to build/signoff/final2.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - slack (ns)
     - startpoint
     - endpoint
   * - func
     - slow
     - setup
     - 0.173
     - ``u_reset_sync.stage2_q$_DFF_PN0_``
     - ``u_block_gen.u_gate.u_cell`` (rising clock gating-check end-point clocked by clk_core)
   * - func
     - slow
     - hold
     - 0.037
     - ``u_buf0.depth_b_data_q[33]$_DFF_P_``
     - ``u_buf0.u_depth1.u_macro`` (rising edge-triggered flip-flop clocked by clk_core)
   * - func
     - typ
     - setup
     - 1.738
     - ``pix_ready``
     - ``u_readout.u_gate.u_cell`` (rising clock gating-check end-point clocked by clk_core)
   * - func
     - typ
     - hold
     - 0.045
     - ``u_buf0.depth_b_data_q[33]$_DFF_P_``
     - ``u_buf0.u_depth1.u_macro`` (rising edge-triggered flip-flop clocked by clk_core)
   * - func
     - fast
     - setup
     - 2.510
     - ``pix_ready``
     - ``u_readout.u_gate.u_cell`` (rising clock gating-check end-point clocked by clk_core)
   * - func
     - fast
     - hold
     - 0.025
     - ``span_data[163]``
     - ``u_span_queue.g_entry[0].word_q[163]$_DFF_P_`` (rising edge-triggered flip-flop clocked by clk_core)
   * - shift
     - slow
     - setup
     - 20.550
     - ``rst_core_n``
     - ``u_block_gen.u_gate.u_cell`` (rising clock gating-check end-point clocked by clk_core)
   * - shift
     - slow
     - hold
     - 0.182
     - ``hwdata[8]``
     - ``u_regs.background[8]$_DFF_PN0_`` (rising edge-triggered flip-flop clocked by hclk)
   * - shift
     - typ
     - setup
     - 24.151
     - ``rst_core_n``
     - ``u_block_gen.u_gate.u_cell`` (rising clock gating-check end-point clocked by clk_core)
   * - shift
     - typ
     - hold
     - 0.094
     - ``hwdata[8]``
     - ``u_regs.background[8]$_DFF_PN0_`` (rising edge-triggered flip-flop clocked by hclk)
   * - shift
     - fast
     - setup
     - 26.119
     - ``rst_core_n``
     - ``u_block_gen.u_gate.u_cell`` (rising clock gating-check end-point clocked by clk_core)
   * - shift
     - fast
     - hold
     - 0.025
     - ``span_data[163]``
     - ``u_span_queue.g_entry[0].word_q[163]$_DFF_P_`` (rising edge-triggered flip-flop clocked by clk_core)
   * - bist
     - slow
     - setup
     - 0.173
     - ``u_reset_sync.stage2_q$_DFF_PN0_``
     - ``u_block_gen.u_gate.u_cell`` (rising clock gating-check end-point clocked by clk_core)
   * - bist
     - slow
     - hold
     - 0.182
     - ``hwdata[8]``
     - ``u_regs.background[8]$_DFF_PN0_`` (rising edge-triggered flip-flop clocked by hclk)
   * - bist
     - typ
     - setup
     - 1.738
     - ``pix_ready``
     - ``u_readout.u_gate.u_cell`` (rising clock gating-check end-point clocked by clk_core)
   * - bist
     - typ
     - hold
     - 0.094
     - ``hwdata[8]``
     - ``u_regs.background[8]$_DFF_PN0_`` (rising edge-triggered flip-flop clocked by hclk)
   * - bist
     - fast
     - setup
     - 2.510
     - ``pix_ready``
     - ``u_readout.u_gate.u_cell`` (rising clock gating-check end-point clocked by clk_core)
   * - bist
     - fast
     - hold
     - 0.025
     - ``span_data[163]``
     - ``u_span_queue.g_entry[0].word_q[163]$_DFF_P_`` (rising edge-triggered flip-flop clocked by clk_core)
