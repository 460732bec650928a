Revision B flow
===============

Revision B is built under ``build/b`` by the stage scripts of revision A with the settings of ``flow/revision_b.tcl`` (``make b-place``, ``make b-cts``, ``make b-route`` and the targets after them in ``flow/revision_b.mk``). Each stage's checksum takes the settings file only up to the section of the next stage, so a change to a tree or routing setting does not redo placement. Every run below used 8 threads.

Placement
---------

Global placement with the fitted wire values took 280 to 400 s and gave the same database in two runs (SHA-256 equal, one of them in a CI trial). The placed design has 2,412,807 um2 of cell area at 51% utilization, against 2,388,820 um2 for revision A's placement, the difference being the spares (11,558 um2) and the heavier repair on the fitted wire values.

``place_spares 280 220`` put 70 clusters of nine cells (630 spares, 1.89% of the logic cells) with 210 tie cells on an 11 x 7 grid: 45 points as drawn, 18 moved off macros into the channels, 14 dropped, and 7 extra points, six where the central channel holds the most logic and one under the AHB corner. ``scripts/check_spares.tcl`` on the placed database:

.. code-block:: text

   spares: 70 clusters, 630 cells, 70 flops, 210 tie cells, 11557.7 um2
   spares: cells at most 19.0 um from the middle of their cluster, limit 30
   spares: 35204 logic cells, worst distance 180.4 um, output23505 at (3116.2, 920.4) to spare_39, limit 200 um
   spares: every check met

The distance is straight-line; the worst Manhattan distance is about 250 um. The check failed, as it must, with a limit of 20 um (32,327 cells farther), on the database before spares (no spare cells), on a truncated database, on the spares before legalization (446 overlaps) and on a database with eight faults set by hand, each with its own miss.

The registers ahead of the set 1 coarse macro's port B sit in channel S1 beside its pins and their 32 inputs (8 address, 24 data) come from the fine walk's and the readout's multiplexers north of the set 1 depth strip, which blocks Metal2 to Metal4 and carries the macro grid on Metal5. ``plan_crossings`` puts one ``sg13g2_buf_4`` a net in the nearer gap of the strip: 20 nets through the gap west of depth0 and 12 through the gap between depth0 and depth1. The plan counted 17 such nets, the multiplexer inputs of the address and select alone. On a global route of the first tree database, 63 of the 64 segments came within 1.16 times their Manhattan length, and one (``crossing_31``, 665 um Manhattan, 1,498 um routed) was 2.25 times.

Clock tree
----------

The first tree had a group of 187 readout flops at 4.33 ns at slow, against 2.4 to 3.2 ns for the others, so the balance lifted every group to about 3.7 ns (529 pad buffers). The readout's state and address flops (69) sit in the west beside the display macros' pins and its skid and output flops (118) in the east beside the pixel port, 1,426 um apart. The gate stood at their centroid, and the tree builder cloned the gate buffer for the far group onto the gate's own weak output, a 1,450 um wire with 0.27 pF. ``split_distance`` (600 um) now gives such a gate a copy on the same clock and enables for the smaller group. The sign-off equivalence check passed on a database with the copy (``--only equiv``, 6 of 6 items).

With the copy, the groups came to 2.93 to 3.03 ns at placement estimates with 184 pad buffers, but setup at slow fell to -0.57 ns and then, with the cone below, to -0.98 ns on one endpoint, the readout gate's enable. ``pix_ready`` arrives 4.35 ns into the cycle and decides that enable through three gates, which the placer had set beside the readout's state in the west, so the signal crossed the core twice. Two settings fix it:

* ``late_cones`` moves the cone from ``pix_ready`` to the gate's enable (5 cells) beside the east pins after global placement.
* ``rebuffer_enables`` takes the buffers off every gate enable once the tree stage has moved the gates (6 buffers), since the placement repair had buffered the enables toward where the gates stood then; the repair after the tree buffers them again.

.. list-table:: Tree stage, setup at slow and hold at fast (func)
   :header-rows: 1

   * - tree
     - groups at slow (ns)
     - pad buffers
     - setup (ns)
     - hold (ns)
   * - first
     - 3.65 to 3.74
     - 529
     - -3.104
     - +0.043
   * - readout gate split
     - 2.93 to 3.03
     - 184
     - -0.569
     - +0.043
   * - split, cone pulled east
     - 2.93 to 3.03
     - 184
     - -0.978
     - +0.043
   * - split, cone, enables buffered again
     - 2.93 to 3.03
     - 184
     - +0.010
     - +0.043

Every flop of ``clk_core`` lies between 2.63 and 3.60 ns at the tree stage's estimate. The set 0 colour gate alone spans 2.63 to 3.60 ns: its flops run from the colour macros' pins on the north edge to the BIST collars' fail flops in the central channel, and the tree builder's tree under it does not balance that spread.
