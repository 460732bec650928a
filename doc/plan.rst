Hilsa-ZB specification
======================

Hilsa-ZB is the scanline z-buffer and span-rejection block of one 1920 x 1200, 60 Hz image generator channel. It is a single flat block, ``hilsa_zb``, on IHP SG13G2 with 14 SRAM macros and about 30,000 standard cells. Spans from the span setup engine enter on the west edge, pixel words for the video timing block leave on the east edge, and an AHB-Lite slave on the south edge holds configuration, counters and the memory BIST controls. The core runs on ``clk_core`` at 115 MHz (8.70 ns) and the slave on ``hclk`` at 50 MHz, asynchronous to it.

The ports, the span and pixel words, the exact arithmetic, the registers and the ordering rules seen at the ports are given in :doc:`interface`. This chapter describes how the block produces them, and derives its floorplan, clocking and budgets.

Function
--------

The block works one scanline at a time in two ping-pong line buffer sets. One set renders while the other is read out to the display and cleared to far depth behind the read. Each set holds 480 words of four pixels, with a 24-bit depth and a 24-bit color for each pixel, and 240 coarse entries, one for each 8-pixel block.

Every accepted span is queued, set up and cut into 8-pixel blocks. The coarse test reads the farthest stored depth of a block and drops the block in one cycle when the span's nearest depth is not less than it. A surviving block goes to the fine walk, where four pixel lanes interpolate depth and color, compare against the stored depth and write back in arrival order. The block's coarse entry is then rewritten. Readout sends the display set as 480 words of four RGB pixels, substituting the background color for every pixel that was never written in that line.

Span format and arithmetic
--------------------------

A span carries its start and end pixel, its start depth with a depth gradient, three start colors with gradients, a line tag and an end-of-line flag. Depth is an unsigned 24-bit value in which 0 is nearest and 0xFFFFFF is far. The depth gradient has 8 fraction bits and each color has 8 fraction bits, and every pixel value is computed exactly from the span's start values, with no accumulated rounding. The setup forms the depth at both clipped endpoints with a 24 x 11 multiply, and the block generator steps its base values by eight gradients a block, which is exact in integer arithmetic. The bit-exact rules for depth, color, clamping, the strict-less write test, clipping, empty spans and tag mismatches are given in :ref:`interface-arithmetic`, and the reference model follows them.

The nearest depth of a span is the smaller of its two clamped endpoint depths, because depth is linear along a span. Block b covers pixels 8b to 8b+7 and words 2b and 2b+1. Its coarse entry holds the largest stored depth of its eight pixels. A block is dropped when the nearest depth is greater than or equal to the coarse entry, and is otherwise walked as both of its words. After the walk, the coarse entry is rewritten with the largest of the eight resulting stored depths. Within a line an entry never grows, so an entry read before an earlier rewrite has landed is larger than the current one and can only make a block survive. A coarse read that meets a coarse write of the same entry at the same edge counts the block as a survivor and does not use the read data.

Units and pipeline
------------------

Every unit is one module per file with its own clock gate at the root of its subtree. Stage times are counted in ``clk_core`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - Unit
     - Module
     - Work
   * - span queue
     - ``hilsa_span_queue``
     - ``SPAN_QUEUE_DEPTH`` x 192-bit flop FIFO, registered ``span_ready``
   * - setup
     - ``hilsa_setup``
     - two stages, endpoint depths, nearest depth, block range, tag check
   * - block generator
     - ``hilsa_block_gen``
     - one block a cycle with its pixel mask, base depth and base colors
   * - coarse test
     - ``hilsa_coarse_test``
     - coarse read and drop, FIFO of surviving blocks
   * - fine walk
     - ``hilsa_fine_walk``, 4 x ``hilsa_fine_lane``
     - two words a block, compare with forwarding, write, coarse rewrite
   * - readout and clear
     - ``hilsa_readout``
     - display reads, background substitution, output skid, clear to far
   * - line control
     - ``hilsa_line_ctrl``
     - set roles, swap, clears after reset and after BIST
   * - line buffers
     - 2 x ``hilsa_line_buffer``
     - port multiplexers, port and capture flops, seven macro wrappers
   * - BIST
     - ``hilsa_bist``, 14 x ``hilsa_bist_collar``
     - March C- through the macros' BIST ports
   * - registers
     - ``hilsa_ahb_regs``, ``hilsa_counters``, ``hilsa_cdc``
     - AHB slave, counters, crossings
   * - wrappers
     - ``hilsa_sram_2p_512x32``, ``hilsa_sram_1p_512x32``, ``hilsa_sram_2p_256x32``, ``hilsa_clock_gate``, ``hilsa_sync``, ``hilsa_reset_sync``
     - the only modules that name kit cells or macros

A request from a unit comes straight from one of its flops and is loaded into the port flops inside ``hilsa_line_buffer`` one edge before the macro samples it. Read data come from capture flops beside the macro pins one edge after the macro samples. A fine-walk word then moves through the following edges, where e is the edge at which the depth macro samples the read.

=========  =================================================================
Edge       Step
=========  =================================================================
e - 2      read request flop loaded in the fine walk
e - 1      port flops loaded in the line buffer
e          depth macros sample the read (port A)
e + 1      read data captured beside the macro pins
e + 2      data loaded in the lane
e + 3      compare and forwarding select complete, result register loaded
e + 4      write port flops loaded (depth port B and color port)
e + 5      macros sample the write, at the latest
=========  =================================================================

The depth compare and its forwarding select complete in the single cycle that ends at e+3. A later word of the same address whose read is sampled at any edge from e+1 to e+5 takes the newest in-flight result instead of the macro's data, so every lane keeps the addresses and results of its last five words. A read at e+5 meets the write of the same word at the same edge, and its macro data are ignored, because the macro's two ports have no conflict handling. A read at e+6 or later sees the written data in the macro. A later span that hits a word still in flight therefore sees the earlier result, and writes land in arrival order.

A block is always walked as both of its words, because the coarse rewrite is the maximum of all eight new stored depths. The rewrite is issued once the second word's result is known, and lands after the block's depth writes.

End-of-line token
~~~~~~~~~~~~~~~~~

The end of a line travels through the pipeline as its own token. The block generator emits it after the last block of the ``eol`` span, or alone for an ``eol`` span that covers no pixel. The coarse test always passes it to the fine walk, even when it drops every block of that span, and the token enables no macro. A line ends when the token has passed the write stage and every depth, color and coarse write ahead of it has landed. Hidden, empty, clipped and mismatched ``eol`` spans therefore all end their line.

Roles, swap and clear
~~~~~~~~~~~~~~~~~~~~~

Line control gives one set the render role and the other the display role. The display set is read out and cleared behind the read, depth to 0xFFFFFF and coarse to 0xFFFFFF. Color is never cleared, because a pixel whose depth is far is replaced by the background color at readout. The sets swap when the render line has ended and the display set has been sent and cleared. The render pipeline holds the next line's spans at the setup input until the swap, so nothing touches a set that the other role still owns.

After reset and after BIST, both sets are cleared (480 depth words and 240 coarse entries each) and the display set starts out as sent, so the first line on ``pix_*`` is the first rendered line. The render cycles of a line count from the later of two events, the swap that freed its set (or the end of the clear) and its first span entering setup, to its line end. A line whose render takes more than 1,550 cycles is counted in ``OVERRUNS``.

Run and stop
~~~~~~~~~~~~

``CTRL.run`` starts and stops the span port at line boundaries. With run at 0 the core still accepts spans up to and including the ``eol`` span of the line it is in, and then accepts nothing more. Readout keeps sending rendered lines while stopped, so a stop still swaps and sends the last rendered line. The core is idle when no span is in the queue, setup, block generator, coarse test or fine walk, the last accepted span was an ``eol`` span (or none was accepted since reset or BIST), the render set holds no rendered line that is still unsent, readout is at a line boundary with nothing unsent, and no clear is in progress. BIST is accepted only when the core is idle and stopped.

Memories
--------

Each set is one ``hilsa_line_buffer`` instance (``u_buf0``, ``u_buf1``).

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Set
     - Depth (2P 512x32)
     - Color (1P 512x32)
     - Coarse (2P 256x32)
   * - 0
     - ``u_buf0.u_depth0..2``
     - ``u_buf0.u_color0..2``
     - ``u_buf0.u_coarse``
   * - 1
     - ``u_buf1.u_depth0..2``
     - ``u_buf1.u_color0..2``
     - ``u_buf1.u_coarse``

Word w (0 to 479) holds pixels 4w to 4w+3 at address w of the three depth and the three color macros. Lane l, which carries pixel 4w+l, uses bits 24l+23 to 24l of the 96-bit concatenation {macro2, macro1, macro0}. A depth lane holds the 24-bit depth, and a color lane holds {R, G, B} with red in the top 8 bits. Coarse entry b (0 to 239) is at address b in bits 23 to 0, and bits 31 to 24 are written 0. A stored depth of 0xFFFFFF marks a pixel that was never written in the current line.

================  =======================================  ===========================================
Port              Render set                               Display set
================  =======================================  ===========================================
depth A           fine-walk read                           readout read
depth B           fine-walk write                          clear to far
color             fine-walk write                          readout read
coarse A          coarse-test read                         unused
coarse B          coarse rewrite                           clear to far
================  =======================================  ===========================================

Each port's ``MEN``, ``REN`` and ``WEN`` are low in every cycle without an access, and so are its BIST enables. ``A_DLY`` and ``B_DLY`` are tied high as the datasheets require. Each port's ``CLK`` and ``BIST_CLK`` share one leaf clock net. The per-lane write mask is fanned out to 24 mask bits beside the macro.

The readout issues the clear of a word at an edge after the one at which the macro sampled its read of that word. The datasheet of RM_IHPSG13_2P_512x32_c2_bm_bist states in its Introduction that the two ports have no conflict handling, so a read and a write of one address at the same edge would return undefined data on silicon, even though the kit's behavioural model returns the old value.

Clocks and clock gating
-----------------------

The ``clk_core`` pin is on the west edge at the middle of the central channel. The trunk runs with strong buffers to a root buffer in the middle of the central channel. From the root an H-tree of ``sg13g2_buf_16`` cells reaches eight points, at the eighths of the core's width and the quarters of its height, and each clock gate and each ungated flop hangs on the nearest point. A point that falls on a macro moves north or south into the nearest channel. A gate whose group ends well after the others takes its clock from a higher level of the H-tree. ``hclk`` has its own small tree in the south-west, where the AHB slave and registers are placed.

Every gate drives only a strong buffer beside it and, for a macro port group, the buffer of the macro clock pins. The tree below each gate buffer is built by the tree builder with clusters of at most 8 sinks, because the kit's fanout limit of 8 binds clock nets too. The groups of flops are then brought to the latest group by buffers ahead of their gates.

The tree is finished on the routed database, on parasitics extracted at each corner. A leaf whose flops see more than 0.17 ns of slew at slow gets a buffer at the centre of each group of its flops within 250 um. The gate of the latest sink loses its pad buffers, one at a time, while that narrows the spread over every ``clk_core`` sink. Each macro clock buffer is then sized, with up to two plain buffers ahead of it, for the lead. A final ECO stage then moves each flop that hangs on a branch net onto a leaf, or gives it a leaf buffer of its own, moves leaf buffers that stand far from their flops to the flops' centre, and puts one or two buffers ahead of each gate whose earliest sink lies more than 0.58 ns before the latest ``clk_core`` sink at slow. A clock balance stage last brings the flops' arrivals at slow into a window of 0.29 ns (2.62 to 2.91 ns): a leaf buffer hung on a branch buffer far from its flops moves onto a buffer of the same gate's tree beside them, a flop of a leaf that stays late moves to a neighbouring leaf, a branch buffer left with a single late leaf is taken out, ``sg13g2_buf_2`` pads of about 0.12 ns each go ahead of the clock pin of each gate, and then of each leaf, whose earliest flop is early, where the paths that its flops launch have the room, and the buffers of each macro clock path are sized, or one of them taken out or a pad added, for the lead.

Clock gates are ``sg13g2_slgcp_1`` cells wrapped in ``hilsa_clock_gate``, with ``scan_en`` on their test enable. Every unit has a gate near the root of its subtree, so an idle unit stops its whole subtree. The gates of single storage entries (each span-queue entry, readout skid entry and coarse-test data slot) also take ``clk_core`` directly. Their enables already imply the unit's enable, so no gate sits behind another gate and every gate is one level below the root. Every macro port group also has its own gate (for example set 0 depth port A, with the three macros' ``A_CLK`` and ``A_BIST_CLK``, the port flops and the capture flops). A macro's clock pins and the flops that drive its inputs and capture its outputs share that gate, so their clock paths part only below it and the on-chip variation between them stays small.

The macro clock pins lead their port flops by a designed 0.3 ns, held within 0.05 ns at slow. At typical and fast the lead follows from the tree and must stay positive, so that no macro is clocked after its flops. The lead is built by the tree as an offset and is checked at every corner. It gives the read path and the macro input hold their margins, as derived under :ref:`plan-budgets`.

Every gate but two is held open while the reset of its domain is asserted. The registers behind it then see clock edges during reset, so each of them reaches its reset value whatever state it started in, which the gate-level simulation from random start states relies on. The two exceptions are the gates that load the held words of the crossings, the configuration word on ``hclk`` and the snapshot word on ``clk_core``. Each stays shut while its own domain is in reset, so a word never changes while the other clock may be capturing it. A held line (spans waiting for the swap, or a word waiting on ``pix_ready``) needs no clock. While one waits, the queue's and the readout's gates close, and setup's gate stays open only because setup holds the first span of the waiting line at its input. The receiver may hold ``pix_ready`` low for as long as it likes, so the idle clock check of ``hilsa_zb`` allows setup's gate while setup holds such a span.

A few flops stay on the ungated ``clk_core`` tree, so that an idle block can wake:

* the reset synchronizer,
* the synchronizers and request and acknowledge flops of every crossing,
* the ``pix_ready`` register,
* the enable flop of every clock gate.

The held data registers of the crossings are loaded through their own gate, because about 380 snapshot bits on the ungated tree would take most of the 5% of flops that may stay ungated. Each gate's enable is its unit's busy term or its wake-up terms from the ungated group. ``span_valid`` drives the span queue's gate enable directly. ``pix_ready`` drives the output registers' advance enable and the readout gate's enable directly, so the edge at which a gated readout wakes is the edge of the transfer and no word is sent twice. An idle block (no spans, ``pix_ready`` low, no AHB write) has every unit gate closed and wakes on ``span_valid``, on ``pix_ready`` and on an AHB write.

.. _plan-resets:

Resets
------

``rst_core_n`` is asserted asynchronously and released through ``hilsa_reset_sync`` in ``clk_core``. ``hresetn`` is asserted asynchronously and released synchronously to ``hclk`` by the fabric, as the AMBA 3 AHB-Lite Protocol Specification requires in its chapter Clock and Reset, so the ``hclk`` flops use it directly with recovery and removal timed. A two-flop synchronizer on ``hresetn`` would keep the slave in reset for two edges after the master starts, and a write in that window would be lost.

Every ``clk_core`` flop that holds control state is cleared as soon as ``rst_core_n`` falls. The minimum length of 4 ``clk_core`` cycles gives the two synchronizer flops at least two rising edges with the reset asserted, whatever the phase of the assertion, and leaves two cycles for the insertion delay of the reset tree. The minimum length of 2 ``hclk`` cycles for ``hresetn`` lets every ``hclk`` flop and the AHB master see the reset over one full cycle. The crossings need no extra length. The ``hclk`` side starts a request only when it sees the core's acknowledge low, and the core's acknowledge and request synchronizer come out of ``rst_core_n`` high, so a request raised before or during a core reset is acknowledged once it has dropped and is never loaded. A reset that falls in the middle of a macro access may corrupt the accessed word. This is harmless, because both sets are cleared after ``rst_core_n`` and a color word is read only where depth was written in the same line.

Configuration (run, background and the BIST start with its set mask) moves from ``hclk`` to ``clk_core`` as held data qualified by a four-phase request and acknowledge handshake through ``hilsa_sync``. Status and counter snapshots move back the same way, one after the other without a pause. The held data registers have no reset, and the gate that loads each of them stays shut while its own domain is in reset, so a reset on either side never changes data that the other clock may be capturing.

A reset of ``clk_core`` alone returns the core to its defaults and clears both sets. Its snapshots then report configured at 0, and the ``hclk`` side answers such a snapshot by sending its held configuration again with no software action. The resend carries the BIST start at 0, so a BIST start is never repeated. The ``hclk`` side also sees the core reset through a synchronizer of its own. At the edge where it first sees the reset it drops a start that is waiting, and while it sees the reset it clears the flag and tag of a start in flight, so such a start is lost and the first snapshot after the reset shows neither busy nor done. A start written after that edge waits until the core's acknowledge falls after the reset, and the core, which is then clearing both sets, refuses it. The core keeps ``span_ready`` low until the configuration has arrived and both sets are cleared. A reset of ``hclk`` alone returns ``CTRL`` and ``BACKGROUND`` to their defaults, and the ``hclk`` side sends them once its reset ends, so a running core stops at the next line boundary. Status, run state and BIST state are always read from the core's snapshot, never from the ``hclk`` copy. The port-level outcomes are listed in :ref:`interface-resets`.

Modes
-----

========  ==================================================  ======================================================
Mode      Settings                                            Timing
========  ==================================================  ======================================================
func      ``scan_en`` = 0, ``test_mode`` = 0                  ``clk_core`` 8.70 ns, ``hclk`` 20.0 ns
shift     ``scan_en`` = 1, ``test_mode`` = 1                  both clocks 40 ns (25 MHz)
bist      as func, BIST ports selected (``BIST_EN`` = 1)      ``clk_core`` 8.70 ns, ``hclk`` 20.0 ns
========  ==================================================  ======================================================

In ``test_mode`` the reset synchronizer passes ``rst_core_n`` straight through, and every wrapper gates ``MEN`` and ``BIST_MEN`` with not ``test_mode`` after the last flop, so scan shift never accesses a macro.

Scan
----

Scan uses 8 chains in ``clk_core`` (``scan_in[7:0]``) and 1 chain in ``hclk`` (``scan_in[8]``), balanced in length and ordered by placement. The scan ports are declared in the RTL with ``scan_out`` tied low and are stitched after synthesis. The clock gates pass the clock while ``scan_en`` is high, so every flop behind a gate shifts.

BIST
----

Software starts BIST through ``BIST_CTRL`` with a set mask. The core accepts the start only when its run state is 0, line control reports idle and at least one set is selected, and otherwise sets the refused flag. Idle requires no unsent line and no queued span, so no rendered line is lost and no accepted span waits through BIST. A stop still swaps and sends the last line, after which the core becomes idle.

BIST runs March C- on all seven macros of each selected set in parallel, through the macros' BIST ports. The 2P macros are written through port B and read through port A, and the 1P macros use their single port. The controller never reads and writes one address at the same edge. The sequence is run once with a solid background and once with a checkerboard background.

=======  =========  ============
Element  Order      Operations
=======  =========  ============
M0       up         w0
M1       up         r0, w1
M2       up         r1, w0
M3       down       r0, w1
M4       down       r1, w0
M5       up         r0
=======  =========  ============

This is ten operations a word for each background, so a run over the 512-word macros takes at least 10,240 cycles, about 89 us. Each collar drives its macro's 32 ``BIST_DIN`` bits from one net for the even bits and one for the odd bits, and all 32 ``BIST_BM`` bits from one net, with hold fixed before that fan-out. A failing read sets the macro's sticky fail bit.

The datasheet of RM_IHPSG13_2P_512x32_c2_bm_bist, section Operation Tables, allows no access in the cycle before or after a change of ``BIST_EN``, so every ``MEN`` and ``BIST_MEN`` is held low for one cycle on each side of such a change. ``span_ready`` and ``pix_valid`` are low while BIST runs. When it finishes, line control resets the roles, the render and the readout state and clears both sets, and the display set starts out as sent. Line control counts the cycle in which BIST reports its finish as part of BIST, because the clear starts one edge later, so no span is accepted and no line starts between the two.

After a ``BIST_CTRL`` start, the ``hclk`` side sets a pending flag and reports busy until the first snapshot captured after the start's transfer has completed, so a status read right after a start never returns the previous run's result. A start that ``rst_core_n`` cuts off is not repeated, and the first snapshot after that reset shows neither busy nor done.

Floorplan
---------

The floorplan follows the data flow. Spans enter on the west, the fine walk's read, compare and write loop runs in a central channel between the two depth strips, and readout sits on the east next to the pixel port.

::

   north +-------+----------------------------------------------------+--------+
         |       | coarse0 | color0 | color1 | color2     R0, pins S   |        |
         |       |------------ channel N0 (set 0 color and coarse) ---|        |
         | span  | depth0       | depth1       | depth2   R0, pins S   |        |
   west  | queue +----------------------------------------------------+readout | east
   span_*| setup |  central channel: block generator, coarse test,    |        | pix_*
   clk   |       |  fine lanes 0..3, line control, counters           |        |
         | AHB,  +----------------------------------------------------+        |
         | BIST, | depth0       | depth1       | depth2   MX, pins N   |        |
         | regs  |------------ channel S1 (set 1 color and coarse) ---|        |
         |       | coarse1 | color0 | color1 | color2     MX, pins N   |        |
   south +--h*, scan_*------------------------------------------------+--------+

The macro sizes come from the SRAM datasheets of the three macros (the Area line at the head of each datasheet). The interface pins of every macro lie along one long edge, which is south in orientation R0 (section Physical Layout).

.. list-table::
   :header-rows: 1
   :widths: 46 24 10 20

   * - Macro
     - Width x height (um)
     - Count
     - Area (mm2)
   * - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - 6
     - 0.904
   * - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - 6
     - 0.478
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - 2
     - 0.193
   * - total
     -
     - 14
     - 1.575

The core is sized at 53% utilization, counting standard cells and macros over the core area. For the frozen RTL the synthesized cells take 663,787 um2 (8,191 flops). Each flop grows to its scan twin, and the clock tree and timing repair add a fifth to the cells, which gives 939,218 um2, so the core is (1.575 + 0.939) / 0.53 = 4.74 mm2. At a height of half the width, the square root of half that area, 1540.1 um, rounds to 407 rows of 3.78 um, and twice the height rounds to 6,410 sites of 0.48 um. The fixed outline is below.

.. list-table:: Outline at RTL freeze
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

The die adds a margin of 40.32 um on the west and east and 41.58 um on the south and north for the supply rails, which keeps the rows and tracks on the die's grid. The core is 2.00:1 and holds the cells and macros at 53.1%. The floorplan stage writes the outline as these numbers, 6,410 sites by 407 rows inside those margins, so a change of synthesis cannot move it.

From south to north the core holds the set 1 color and coarse strip (191.34 um), channel S1 (80 um), the set 1 depth strip (219.77 um), the central channel, the set 0 depth strip, channel N0 (80 um) and the set 0 color and coarse strip. The central channel takes the rest of the height, 555.13 um at the fixed outline. The depth strips face the central channel because the lanes of both sets share x positions there. The color and coarse strips face their own channels, which hold their port and capture flops. Set 0 macros are placed in R0 with pins south and set 1 macros in MX with pins north.

Depth macros stand 60 um apart, so that the color, coarse and BIST buses reach the outer channels on Metal2 and Metal4 between them. A depth strip is 3 x 685.49 + 2 x 60 = 2176.5 um wide. The color and coarse strip (702.83 + 3 x 416.64 = 1952.8 um of macros) starts at the same west edge and its macros stand at least 40 um apart. A column about 440 um wide on the west holds the span queue and setup, and in its southern part the AHB slave, the BIST controller and the registers. A column about 340 um wide on the east holds readout. The widths add up to 440 + 2176.5 + 340 = 2956.5 um. Every macro has a 20 um placement halo, and over the macros only Metal5 is free for signals.

The span pins are on the west edge, the pixel pins on the east edge, and the AHB and test pins on the west part of the south edge, below the register column. ``clk_core`` and ``rst_core_n`` are on the west edge at the middle of the central channel. Pin positions are listed in :doc:`integration`.

Power grid
----------

Metal1 rails follow the rows. TopMetal1 straps run north to south over the whole core, and TopMetal2 straps run east to west, with a TopMetal2 rail for each supply along the north and the south edge. Metal5 straps over the macros cross their Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins and join TopMetal1. ``VDDARRAY!`` is connected to VDD.

Each rail is fed from five taps on TopMetal2, three on the north edge at 1/6, 1/2 and 5/6 of the core width and two on the south edge at 1/3 and 2/3. The block's supply pins are exactly those taps. Wherever two TopMetal2 shapes run side by side for more than 50 um and one of them is wider than 5 um, they stand at least 5 um apart (the kit's rule TM2.bR). This applies to the edge rails and to neighbouring straps, which run the full width of the core.

.. _plan-budgets:

Budgets
-------

SRAM read path
~~~~~~~~~~~~~~

The slowest read is the rising clock-to-``DOUT`` of RM_IHPSG13_2P_512x32_c2_bm_bist, 6.63 ns in the slow Liberty model at about 0.1 ns clock slew and a short capture net (the datasheet's Timing Characteristics list 6.62 ns). With the 5% derate it is 6.96 ns. The capture flop is a scan flop with 0.33 ns of setup, and the clock OCV below the root and on the wire costs 0.23 ns.

   8.70 - 6.96 - 0.26 - 0.33 - 0.23 = 0.92 ns

About 0.9 ns is left. The 0.3 ns lead of the macro clock adds 0.25 to 0.35 ns, and the shared gate confines the OCV to the branches below it, which leaves about 1.1 to 1.2 ns. ``DOUT`` is captured beside the pins with no logic in front of the capture flops.

Macro input hold
~~~~~~~~~~~~~~~~

The macros' input hold is up to 1.04 ns at slow and 0.41 ns at fast (``B_DIN`` in the slow and fast Liberty models). The fastest flop clock-to-output is 0.345 ns at slow and 0.164 ns at fast. At slow, with 0.05 ns of hold uncertainty and 0.23 ns of clock OCV, the delay to add is

   1.04 + 0.05 + 0.23 - 0.345 = 0.98 ns

without the lead, which is two ``sg13g2_dlygate4sd3_1`` cells of about 0.6 ns each. The lead takes 0.3 ns off, leaving about 0.68 ns, which is one such cell and a small buffer. Fast needs less, because its hold less clock-to-output is 0.41 - 0.164 = 0.25 ns against 0.70 ns at slow.

The plan first held the lead to at least 0.15 ns at fast as well. On the routed tree the lead at fast is 0.35 to 0.55 of the lead at slow, because the flops' branch below the gate is mostly cell delay, which shrinks more from slow to fast than the single macro clock buffer and its wire. With 0.25 to 0.35 ns at slow, the lead at fast is therefore about 0.07 to 0.15 ns, and no buffer size meets both figures on most port groups. On the closed layout the lead is 0.24 to 0.44 ns at slow and 0.07 to 0.21 ns at fast. The lead at fast only sets how much delay the macro inputs need for hold, and the hold repair adds it. There the worst hold slack into the macros at fast is +0.03 ns, the read path keeps 0.48 ns of setup slack at slow, the macro inputs keep 4.6 ns, and hold cells take 3.08% of the cell area (closure stage timing of the macro paths and ``make backend-checks``, runs/backend_close.rst). The lead at typical and fast is therefore only required to be positive. About 1,090 functional macro inputs need this, and the shared BIST nets need it once before their fan-out. At two cells of 16.33 um2 a pin, the functional inputs take 1,090 x 2 x 16.33 = 35,600 um2, and 35,000 to 40,000 um2 with the BIST nets. That is about 5% of 0.75 mm2, under the 10% cap of about 75,000 um2. Driving the 1,600 BIST data and mask pins one by one would add 1,600 x 2 x 16.33 = 52,300 um2 and break the cap, which is why each collar drives them from shared nets.

Span and pixel inputs
~~~~~~~~~~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers. A span input arrives 3.5 ns after the edge, which leaves 8.70 - 3.5 - 0.26 = 4.94 ns to the span queue, including ``span_valid`` to the queue's gate enable. ``pix_ready`` arrives 4.35 ns after the edge, which leaves 8.70 - 4.35 - 0.26 = 4.09 ns. It drives the output advance and the readout gate enable directly, so the readout column sits next to the east pins. Outputs have the same budgets, and ``span_ready`` is a registered output.

IR drop
~~~~~~~

The requirement is a static drop of 2% per rail at 1.25 times full-load power. Static drop is linear in current, so that is 2% / 1.25 = 1.6% at the full-load workload's own power, 19.2 mV at 1.20 V. The limit of 1.6% per rail is held at the workload's power.

Clock tree
~~~~~~~~~~

From the west pin to the root is about 1.5 mm (half the core width), and from the root to the farthest corner about 2.2 mm (half the width plus half the height). At about 0.45 ns/mm buffered, the 3.7 mm cost about 1.7 ns. The unit gate, the port group gate and three leaf levels bring insertion to about 2.0 to 2.75 ns, against the cap of 3.0 ns. Skew is at most 0.6 ns over every ``clk_core`` sink, macro clock pins included. The macro lead takes 0.3 ns of it and the spread of the flops the other 0.3 ns. Where a macro's lead reaches its upper tolerance of 0.35 ns, the flops' spread around that port group must stay within 0.25 ns.

Power
~~~~~

Every workload runs at the display's rate of one line per 1,550 cycles. Full load is the testbench's sustained workload (``+test=workload``) at depth complexity 3. Idle has no spans and ``pix_ready`` low. Partial load has one span layer over pixels 0 to 959. Idle standard-cell power must be at most 15% of full load, and partial-load power with the macros at most 55% of full load. At least 95% of the flops are behind clock gates. The idle figure depends on the ungated group staying small and on every unit gate closing, so the gates sit near the root of each unit.

Throughput
~~~~~~~~~~

The coarse test takes one block a cycle and the fine walk 8 pixels in two cycles. The workload at depth complexity 3 in random depth order visits about 810 blocks a line and walks about 520 to 570 of them, which at two cycles a walked block takes about 1,200 cycles of the 1,550. Readout takes 480 cycles a line and runs on the other set in parallel. The supported envelope is about 750 walked blocks a line with the pipeline drain counted (750 x 2 = 1,500 cycles plus the drain). The same scene sorted back to front walks all 810 blocks, about 1,620 cycles. It lies outside the envelope, and its lines are reported and counted in ``OVERRUNS``.

Cells
~~~~~

================================  =========
Unit                              Cells
================================  =========
span queue (8 entries)            3,500
setup and block generator         3,500
coarse test                       1,500
fine walk                         7,500
line buffers                      4,000
readout                           1,500
BIST                              3,000
registers and crossings           4,000
total                             28,500
================================  =========

The span queue costs about 430 cells an entry. ``SPAN_QUEUE_DEPTH`` was planned at 8 and may be 4 to 10, and throughput does not depend on it. The first synthesis of the whole RTL (ORFS synthesis with ``ABC_AREA``, commit 5a74067) gave 31,556 logic cells at a depth of 8, counting every cell but buffers, ties and macros. The same synthesis at other depths gave the counts below, about 410 cells an entry, so the depth is set to 4, which comes nearest 30,000. The workload run gave the same line figure (1,448 cycles) at depths 4 and 8.

====================  ===========
``SPAN_QUEUE_DEPTH``  logic cells
====================  ===========
8                     31,556
6                     30,937
5                     30,516
4                     30,111
====================  ===========

Selectable depth test (release 1.1)
-----------------------------------

Release 1.1 adds the less-or-equal rule of ``CTRL.depth_leq`` (:doc:`interface`) as a functional ECO on the routed release database. The released compare, forwarding select and drop logic stay as they are, and the new terms sit beside them.

In each lane the 24-bit equality of ``new_depth_q`` against ``current_depth``, the forwarded value that the released compare also takes, feeds one AND-OR term ahead of the existing ``win`` loads::

   win = strict_win | (draw_new_q & rule_leq & depth_equal & (new_depth_q != 24'hFFFFFF))

``strict_win`` is the released ``draw_new_q & (new_depth_q < current_depth)``. The term excludes 0xFFFFFF, so a pixel at far is never written under either rule. The coarse test adds the equality of ``stage_nearest_q[4]`` against ``coarse_q`` at its drop decision, and ``survive`` gains ``| (rule_leq_q & depth_equal)``.

The rule is carried by six flops. ``CTRL`` bit 1 is a flop in ``hclk`` reset by ``hresetn``. The held configuration word of the crossing grows by one bit on the ``hclk`` side (bit 29, above the released fields, so that no released flop moves) and one on the core side, which is reset by ``rst_core_n`` as the run bit is. Line control loads the line's rule at ``line_start``, and the coarse test and the fine walk (one copy shared by the four lanes) each hold a copy that follows line control on every edge of their unit clock. A line's blocks reach the coarse test and the walk only after its ``line_start``, and the copies are one edge behind line control, so every block of a line meets that line's rule. Synthesized module by module, the change adds about 114 cells: about 17 in each lane, 37 in the coarse test, 5 in line control and 2 each in the registers and the crossing.

The equality and the AND-OR term are in the single cycle that ends at e+3, after the forwarding select and in parallel with the strict compare, and the write still follows its read by at most five cycles. On the synthesized netlists without wires the lane loop kept its slack (4.05 ns released, 4.08 ns patched at slow).

In the layout the patch sits at the root of each decision net, the last gate before the buffers that carry ``win`` to a lane's history and write enable, and ``survive`` to the coarse test's slot logic. Each bit of the equality is an XNOR placed beside the driver of its forwarded bit, so the forwarded word takes one short extra load a bit. The groups and halves of the term follow the bits' places, since a lane's word lies spread over up to 500 um. Where the strict win ends in an AND-OR-invert gate (lanes 0 and 1) an ``sg13g2_a21o_2`` after it takes the term. Where it ends in a NAND2 (lanes 2 and 3, with the least slack) an ``sg13g2_a21oi_2`` on the NAND2's inputs and the term replaces it, so that the strict path gains no stage. The patch is 222 cells, the six flops among them, and it removes the two NAND2 cells. At slow the routed compare-and-forward loop keeps 0.112 ns in lane 3 (0.257 ns released), its worst lane, and the coarse drop gains 0.455 ns (runs/backend_depth_eco.rst).

.. _plan-revision-b:

Revision B (release 2.0)
------------------------

Revision B is a new all-layer layout with release 1.1's function. Revision A (releases 1.0.1 and 1.1) met its targets only after three stages on the routed database had rebuffered long nets and rebalanced the clock tree, because every estimate ahead of detailed routing saw the long nets at about a third of their load (runs/backend_close.rst). Placement, the tree stage and hold repair read the platform's single wire values of 0.173 fF/um, which cannot see a net that detours round a macro row, and the repair after global routing read 0.086 fF/um for Metal5 where the extraction gives about 0.22 to 0.25 fF/um. Revision B removes both causes and closes the clock tree at its own stage.

The source is the released RTL and testbench with the depth-test patches of ``eco/``, applied to a copy, so ``ID`` reads 0x485A0101. No RTL change is planned. Outline, pins, macro placement, halos, channels and the power grid are revision A's, so the abstract's pins stay where they are and the die area holds. The sign-off configuration is ``signoff/hilsa_zb_b.toml``, on the same limits, and the build folder is ``build/b``.

Stages and settings
~~~~~~~~~~~~~~~~~~~

Both revisions run the same stage scripts. Each script takes its paths and every value in which the revisions differ through one call, ``setting``, which reads ``flow/revision_a.tcl`` or ``flow/revision_b.tcl`` as ``REVISION`` selects. Revision A's file holds exactly the values that its releases were built with, so its targets keep producing their databases bit for bit. Revision A's databases are the record from which a metal change to revision A parts would start.

Two checks in CI guard that. The floorplan and grid databases of revision A are compared with the release hashes (runs/release_1.0_stages.sha256), and a SHA-256 over every file that revision A's later stages read (scripts, procedures, constraints, stage recipes and the kit's files, listed in ``scripts/revision_a/inputs.txt``) is compared with its recorded value. When that digest changes, revision A is rebuilt from an empty build folder through the depth-test ECO database, and all 23 stage hashes and the ECO database must match before the next release.

Wire estimates
~~~~~~~~~~~~~~

The signal and clock values of ``set_wire_rc``, which placement, the tree stage and hold repair read, and the per-layer values of ``set_layer_rc`` for Metal2 to Metal5, which global routing and the repair after it read, are fitted to the kit's extraction of revision A's routed database. The fit takes the wire length on each layer and the extracted wire capacitance and resistance of many nets, with pin capacitance from the Liberty models, and fits clock nets apart. The single values are fitted against the placement estimate of each net's length, so they carry the detours round the macro rows. The bar is on the tail, not the median: on revision B's routed database, every net that comes within 15% of a slew or capacitance limit must have had at least 0.8 of its extracted capacitance in the estimate of the last repair before detailed routing. The slow and fast parasitics are scaled from the nominal extraction by the same factors in every stage.

Spare cells
~~~~~~~~~~~

Spares serve a small change on a control or decision net: a few tens of gates and one or two flops within a unit. A datapath change inside the one-cycle compare-and-forward loop, such as release 1.1's, needs a base-layer change, because a spare 200 um away adds more wire to the loop than its slack allows. About 2% of the logic cells are spares, in about 70 clusters on a grid over the standard-cell rows so that every logic cell lies within about 200 um of a cluster, with extra clusters in the central channel and the AHB corner. A cluster holds one each of an inverter, a buffer, NAND2, NOR2, AOI21, OAI21, XNOR2, MUX2 and a scan flop. Spares are placed after global placement, with their inputs tied through tie cells and their outputs open. Spare gates are dont_touch. Spare flops are not, because the tree builder stops on a dont_touch flop, so each has its clock pin tied low and stays out of the scan chains. The gating and scan-shift checks count spare flops apart by name, and spares count in the cell figures and in idle power. At about 150 um2 a cluster they move utilization from 53.1% to about 53.3%.

Set 1 coarse crossing
~~~~~~~~~~~~~~~~~~~~~

Port B of each coarse macro takes its address from the fine walk's rewrite address or the readout's clear address. For set 1 both lie north of the set 1 depth strip, so 17 nets cross that strip whichever side the multiplexer sits. Those nets take a planned path through a gap of the strip, with drivers sized for their length, and their length at global route is checked against their Manhattan length.

Clock tree
~~~~~~~~~~

The tree keeps revision A's structure (root in the central channel, gates near the root of each unit and port group) and is built with the fitted clock values. Macro clock pins lead their port group's flops by 0.3 ns within 0.05 ns at slow and by a positive margin at typical and fast. With a lead of 0.30 ns and flops that spread by 0.29 ns, a port group whose flops are the earliest would give 0.59 ns of skew, over the 0.57 ns bar, so each port group's flop mean must lie within 0.22 ns of the latest flop, which holds the spread to 0.27 ns. On the routed database, before any later stage, insertion is at most 2.85 ns and skew at most 0.57 ns at slow and every macro lead is in its window. A later stage may still correct what routing changed, and its record names each fix and its cause. A gate whose flops lie in two groups more than 600 um apart gets a copy on the same clock and enables for the smaller group, so that no gate reaches across the core, and after the gates have moved their enables are buffered again toward their new places. The enable of the readout gate, which ``pix_ready`` decides 4.35 ns into the cycle, is built beside the east pins.

The routed tree did not reach these bars at its stage (runs/revision_b_flow.rst), so a clock stage follows the repair stage on the routed database. It first mends the clock-pin slew: a flop that the tree builder hung on a branch net moves to a nearby leaf of its gate or gets a leaf of its own, and a leaf buffer that stands far from its flops moves beside them, with any far group of its flops on another leaf or on a copy fed at the same depth (``flow/clock_split.tcl``). Revision A's three clock balance rounds (``flow/clock_eco.tcl``, runs/backend_clock_eco.rst) then move late leaves and flops, pad early gates and leaves and set the macro leads, with the same windows: flops at slow within 2.62 to 2.91 ns and leads within 0.26 to 0.34 ns. Each round repairs hold, routes the changed nets and extracts every corner, and its log names each change (runs/revision_b_clock.rst). A last repair (``flow/final_repair.tcl``) then clears the electrical limits with the margins of the route stage, repairs hold to 0.04 ns, since the rounds leave it at exactly the goal of 0.03 ns, and moves any spare cell more than 25 um from the middle of its cluster back to it. Two macro clock lead rounds follow as the last stages that route (``flow/clock_lead.tcl``), since every reroute moves the leads by up to about 0.04 ns: for each port group within 0.01 ns of its bounds at slow (leads 0.25 to 0.35 ns, first macro pin at most 0.6 ns before the latest flop, flops within 2.91 ns, setup at least +0.25 ns), cells of its macro clock path, of the top of its flops' tree and its leaf buffers are swapped in place, judged by the timer on the extracted wires that a swap keeps, then hold is repaired to 0.04 ns and the swapped cells' nets are routed and extracted. Last, each port's net takes the port's name (``flow/port_nets.tcl``), so that the netlist written from the database keeps the scan input buffers in their place.

Margins
~~~~~~~

Because the slow and fast parasitics are scaled from one nominal extraction, revision B keeps setup slack of at least +0.20 ns at slow in func and bist and hold slack of at least +0.03 ns at fast in every mode, on the sign-off extraction, with hold cells under 5% of the cell area. These are goals of the sign-off configuration.

Line blank (release 2.1)
------------------------

Release 2.1 adds the line blank of ``CTRL.blank`` (:doc:`interface`, Line blank) to revision B as a change in metal alone. It starts from release 2.0's final database and is built only from that database's spare cells, so no cell is added, removed, moved or resized, and the base layers, TopMetal1, TopMetal2 and the power grid stay as released. ``ID`` reads 0x485A0102.

The RTL change is a patch under ``eco/blank/`` on top of release 1.1's patches, applied to a copy. It adds four flops and no unit:

==============================  ============  ==================================================  ===============
Flop (RTL name)                 Clock         Loaded                                              Reset
==============================  ============  ==================================================  ===============
``u_regs.blank_q``              AHB register  on a ``CTRL`` write, from ``hwdata[2]``             ``hresetn``
                                gate
``u_cdc.cfg_data_q.blank``      hold gate     with the held configuration word (bit 30)           none
``u_cdc.cfg_blank_q``           core          with the core's configuration copy                  ``rst_core_n``
                                configuration
                                gate
``u_readout.blank_q``           readout gate  at ``send_start``, with ``background_q``            none
==============================  ============  ==================================================  ===============

Readout forces each lane's background select when its line copy is set, so every pixel of a blanked line is the line's background and nothing else in the pixel path changes. The read-back of ``CTRL`` bit 2 and the two ``ID`` bits that change (bit 0 to 0, bit 1 to 1) complete the logic. Revision B's RTL, scripts and database stay as released. CI compares a digest of every file that revision B's stages read with its value at release 2.0 (runs/revision_b_digest.rst), so that ``make`` still builds release 2.0's database bit for bit and the patch starts from it.

Mapping on the spares
~~~~~~~~~~~~~~~~~~~~~

The patch is mapped by hand on the released netlist (``flow/blank_edit.tcl``), and the equivalence check proves it against the synthesis of the patched copy. Each new flop is a spare flop that keeps its name. Its clock comes from the nearest leaf of the gate that clocks its neighbours with room for one more sink, its reset from the nearest net of its domain's reset tree with room, or for a flop without reset from a spare inverter whose input stays on the cluster's tie cell, and its scan enable from the nearest net of the scan-enable tree with room. It follows in its chain the nearest flop of the same gate, so the chains keep one clock each and no synchronizer stage is split. No net takes more than eight loads.

The gates are the spares of eleven clusters in the AHB corner, beside the crossing, along the row at y = 586 um and east of the skid buffer:

- ``CTRL`` write: a MUX2 on the released write strobe of ``CTRL``.
- ``ID``: bit 0 loses its term because the AND of its register terms takes the ``CTRL`` term on two inputs, and bit 1 gains a NOR2 (read at index 0) and an AOI21 that takes the place of the released NAND2 of its ``BACKGROUND`` term.
- ``CTRL`` read-back: a NOR2 and a NAND2 decode a ``CTRL`` read, a MUX2 ands it with the bit, and an AOI21 folds it into the snapshot term of ``hrdata[2]``.
- The held bit reaches the core's copy through a chain of ten spare gates in three clusters. In shift the crossing exceptions are off and both clock trees are timed as one clock, so without it that path misses hold by 0.60 ns at slow and 0.34 ns at fast, where the released word has delay cells.
- The core's copy reaches readout 2.3 mm east along the row of clusters at y = 586 um, through three spare buffers about 560 um apart.
- Readout's copy is loaded through a MUX2 on a branch of ``send_start``. Each lane's background select is forced low by a MUX2 on the select (lanes 2 and 3), an inverter and NOR2 (lane 1), or a NAND2 and NOR2 on the AND that drives it (lane 0).

Metal only
~~~~~~~~~~

Only the new and changed nets are routed (``flow/blank_route.py``). Every other signal wire is held: for the route its net becomes special with the same shapes as special wires, and afterwards the net takes its own wire back unchanged. A held net whose wire blocks a pin of a changed net, as the route's violations name it, is released and routed afresh in a next round with unchanged pins, and the run record lists each one. A clock net is never released, and the spare behind such a block gives way to another. Antenna rules are met by layer changes on the new routes, never by diodes: a net of the patch that breaks one is routed again with no room left on Metal2 and Metal3 at global route, so that its long runs climb to Metal4 and Metal5 beside the gate. The crossing exceptions pick the held word by name, so the patch's mode constraints (``constraints/blank/``) read the released ones and add the spare flop of the held word to that word's max-delay and hold exceptions, and the configuration ``signoff/hilsa_zb_blank.toml`` names it in the word's crossing entry. Its ``[frozen]`` table keeps the base layers, placement, ports, pins, pin order, outline, TopMetal1 and TopMetal2, and the clock tree with the four new sinks excepted. The build folder is ``build/blank`` and the views go to ``views_2.1/``.

Revision C (release 3.0)
------------------------

Release 3.0 corrects the crossings' behaviour in reset and the end of BIST, as described under :ref:`plan-resets`, Clocks and clock gating, and BIST, and ``ID`` reads 0x485A0103. The source is the released RTL and testbench with the patches of ``eco/``, ``eco/blank/`` and ``revision_c/`` applied to a copy, so the line blank is now ordinary logic.

The corrections change the enables of two clock gates, the reset values of the configuration handshake on the core side and the reset of four ``hclk`` flops, and add a synchronizer on ``hclk`` with a flop that marks the edge where it first shows the core reset. A metal change would need flops with an asynchronous set, which the spare clusters do not hold, and new sinks on the ungated ``hclk`` tree, so release 3.0 is a new all-layer run instead. Revision C is revision B's stage scripts and settings (:ref:`plan-revision-b`) run on the new netlist, with the same outline, pins, macro placement, channels and power grid, so the abstract's pins stay where they are. Two settings are its own. After each setup repair, at the tree and at global route, chains of four or more single-load rebuffer cells are taken out and the repair runs again without buffering, because the repair strung up to 35 such cells on the side branch of a gate enable net and then could not mend that branch. Before the repair after the tree, a clock gate whose enable driver stands more than 200 um away gets an ``sg13g2_buf_8`` beside that driver, because the gates are placed at the centroid of their sinks and the library's complex cells have one weak size. After the second macro clock lead round a clock trim stage and a third lead round run on revision C alone. The trim stage takes out the first pad above each leaf whose latest flop is past the balance window, where every flop below that pad stays inside it, takes out the buffer of a macro clock path whose lead is short that brings the group furthest into the lead window, and sizes up a repeater whose flop clock pins see more than 0.19 ns at slow, about 0.14 ns at typical. The balance rounds pad on estimates, and on this netlist they left the flops 0.03 ns past the 0.3 ns budget and one leaf's flops over the 150 ps clock-pin limit at typical. After the third lead round, and after hold is repaired on propagated clocks, every SRAM input pin and every cell input that an SRAM output drives takes an ``sg13g2_antennanp`` beside it, and the data drivers that the diodes slow past 85% of the macros' slew limit are sized up. An SRAM pin's own wire inside the macro counts towards the antenna ratio of the route outside it, and the router's check sees neither that wire nor the gate, so a route that climbs above the pin and comes back down can break the rule in the GDS. A strict estimate on the routed nets, with the SRAMs' own metal from their LEFs and a diode or driver counted only from the metal level that joins it, then puts any gate pin over 190 behind a buffer beside it, together with its diode, and the nets are routed again. The diodes and their new routes move the macro clock leads, by up to 0.06 ns on the layout of the mended source, so three more lead rounds follow, each with the diode stage after it for any pin that the round's hold repair left without a diode or whose estimate the round's routes raised. On the layout of commit 499a20c one port group, ``u_buf0.u_depth_b_gate``, stayed outside the lead window at 0.236 to 0.355 ns, its pins spread over 0.119 ns, more than the window's 0.10 ns. The diode stage routes each macro clock row again from scratch, which moves a row from Metal5 to Metal3 in part or whole and so changes the spread of its macros' leads, and the rounds swap cells on paths that the group's macro pins share, which cannot narrow that spread (runs/revision_c_antenna.rst). Its spares are placed afresh and all are free. The sign-off configuration is ``signoff/hilsa_zb_c.toml``, on the same limits, the build folder is ``build/c`` and the views go to ``views_3.0/``.

The scripts and patches of releases 1.0 to 2.1 stay in the tree. ``make signoff`` and CI build revision C only, and each earlier release is rebuilt in a clean checkout of its own commit.

Targets
-------

======================  ====================================================================================
Item                    Target
======================  ====================================================================================
``clk_core``            8.70 ns at slow (1.08 V, 125 C) with 5% OCV, hold at fast as well, uncertainty 0.26 ns setup and 0.05 ns hold
``hclk``                20.0 ns, asynchronous to ``clk_core``, uncertainty 0.6 ns setup and 0.05 ns hold
modes                   func, shift (25 MHz), bist (115 MHz)
span port               3.5 ns in and out, west edge
pixel port              4.35 ns in and out, east edge
AHB port                9.0 ns in and out, south edge
outline                 core 3076.80 x 1538.46 um, die 3157.44 x 1621.62 um (5.12 mm2), fixed at RTL freeze
layers                  signals on Metal1 to Metal5, grid on Metal5 over the macros, TopMetal1 and TopMetal2
IR drop                 1.6% per rail at the full-load workload's power
clock tree              insertion at most 3.0 ns, skew at most 0.6 ns, hold buffers under 10% of cell area
idle power              standard cells at most 15% of full load
partial-load power      at most 55% of full load, macros included
clock gating            at least 95% of flops behind a gate
line time               at most 1,550 cycles a line for the workload, readout 480 cycles
======================  ====================================================================================
