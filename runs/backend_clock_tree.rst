Clock tree rebuild
==================

The first routed layout had 5.616 ns of insertion delay and 1.494 ns of skew at slow over the ``clk_core`` sinks (``make backend-checks``). Tracing the latest flops on that database showed where the time went:

* The tree builder's tree from the root buffer to the 50 gates took 1.3 ns, so the gates were clocked at 1.8 to 1.9 ns.
* Every gate drove the tree builder's wires itself. The gate cell ``sg13g2_slgcp_1`` is weak and took up to 0.6 ns at placement.
* The span-queue entries, readout skid entries and coarse-test slots each had a gate behind their unit's gate. The coarse slots started at 3.41 ns and ended at 4.48 ns.
* The groups were then padded to the latest one with 1,542 buffers, which put every flop at 4.8 to 5.0 ns before routing.

.. code-block:: text

   cts: flop groups from 1.702 to 4.481 ns at slow
   cts: flop groups from 4.830 to 4.997 ns at slow, 1542 buffers added to the tree

Changes
-------

* RTL (the last change before freeze): the entry and slot gates take ``clk_core`` directly, so every gate is one level below the root.
* An H-tree of ``sg13g2_buf_16`` from the root in the central channel reaches eight points, and each gate and ungated flop hangs on the nearest one. A point on a macro moves into the nearest channel. Gates whose groups end well after the others take their clock from a higher level.
* Each gate drives only a ``sg13g2_buf_16`` beside it. The macro clock pins are taken off while the tree builder runs and then hang on their own buffer on the gate buffer's output, so the tree builder adds no separate macro level.
* Pad buffers are placed beside their loads, and the balance target stays at the latest group's first mean.
* The tree builder moves a net's driver to the middle of its tree. The third route found the gate buffers 300 um from their gates, with 0.21 pF and 1.3 ns of slew on the gate outputs, so the gate buffers are now put back beside their gates after the tree is built.

Results
-------

Insertion and skew are from ``scripts/check_clock_tree.tcl`` on the routed database with its SPEF. Setup and hold are from ``flow/timing.tcl`` after routing (func at slow and at fast), before the repair stage.

.. list-table::
   :header-rows: 1

   * - tree
     - flops at placement, slow (ns)
     - balance buffers
     - insertion, slow (ns)
     - skew, slow / fast (ns)
     - setup (ns)
     - hold (ns)
   * - first pass
     - 4.83 to 5.00 (groups)
     - 1,542
     - 5.616
     - 1.494 / 0.598
     - -0.379
     - -0.136
   * - H-tree, gates drive a buffer
     - 2.88 to 3.48
     - 263
     - 3.740
     - 1.409 / 0.616
     - 0.133
     - -0.123
   * - macro pins off during the tree
     - 2.77 to 3.38
     - 213
     - 3.944
     - 1.769 / 0.759
     - -0.106
     - -0.161
   * - gate and buffer cleared of macros together
     - 2.85 to 3.48
     - 256
     - 3.887
     - 1.581 / 0.658
     - -0.061
     - -0.099
   * - gate buffers beside their gates
     - 2.55 to 3.17
     - 156
     - 2.745
     - 0.717 / 0.392
     - 0.221
     - -0.056 (func), -0.176 (bist)

On the last tree the insertion delay is 2.745 ns at slow, 1.325 ns at fast, within the 3.0 ns cap, and the four corner regions end at 2.64 to 2.75 ns. Skew over every sink is 0.717 ns at slow against 0.6 ns, and the flops alone spread 0.640 ns. The macro clock leads at slow are 0.359 to 0.506 ns on 28 of 44 pins, above the 0.25 to 0.35 ns window, and 8 pins lead by 0.102 to 0.149 ns at fast, below 0.15 ns. Both stay open. The leads were tuned on placement parasitics, and routing moved the flop trees more than the single macro buffers.
