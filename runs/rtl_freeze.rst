RTL freeze
==========

The RTL is frozen at commit 33b4859. The last change before the freeze clocks the gates of single storage entries (span-queue entries, readout skid entries and coarse-test data slots) from ``clk_core`` instead of their unit's gated clock. The routed clock tree of the first pass had these groups 1.6 ns behind the others at slow, which set its 5.6 ns of insertion delay. Every write into such an entry already implies the unit's enable, so the gated clocks are the same, and the bench passed all 16 items on the changed RTL (``signoff run signoff/hilsa_zb.toml --only design,bench``). Any RTL change after this commit names the report, review or failing test that calls for it.

Outline
-------

The floorplan stage sizes the core at 53% utilization from the synthesized area of the frozen RTL, with 2:1 sides. From ``build/flow/logs/2_floorplan.log`` of ``make place`` at the frozen commit:

.. code-block:: text

   floorplan: cells 663787 um2 (8191 flops), with scan and repair 939218 um2, macros 1574753 um2
   floorplan: core 3076.80 x 1538.46 um, die 3157.44 x 1621.62 um
   floorplan: central channel 555.13 um, east column 460.17 um

.. list-table::
   :header-rows: 1

   * - item
     - width (um)
     - height (um)
     - area (um2)
   * - core
     - 3076.80
     - 1538.46
     - 4,733,534
   * - die
     - 3157.44
     - 1621.62
     - 5,120,168

The cells with scan and repair and the macros take (939,218 + 1,574,753) / 4,733,534 = 53.1% of the core. The back end and every later run build on this outline.
