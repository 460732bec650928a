Hilsa-ZB interface
==================

``hilsa_zb`` takes spans on a valid/ready port and sends pixel words on a second valid/ready port, both in ``clk_core``. An AHB-Lite slave in ``hclk`` holds the configuration, reads the status and counters, and starts the memory BIST. The two clocks are asynchronous. Everything below is what a testbench sees at the ports and registers, and :doc:`plan` describes how the block produces it.

Ports
-----

Span input
~~~~~~~~~~

==============  =========  =====  =======================================================
Port            Direction  Width  Function
==============  =========  =====  =======================================================
``span_valid``  in         1      a span is offered on ``span_data``
``span_ready``  out        1      the core accepts a span at this edge, registered
``span_data``   in         192    span word
==============  =========  =====  =======================================================

Pixel output
~~~~~~~~~~~~

==============  =========  =====  =======================================================
Port            Direction  Width  Function
==============  =========  =====  =======================================================
``pix_valid``   out        1      a pixel word is offered
``pix_ready``   in         1      the receiver takes the word at this edge
``pix_data``    out        96     four pixels
``pix_eol``     out        1      the word is word 479, the last of its line
``pix_line``    out        11     the line's tag, constant through the line
==============  =========  =====  =======================================================

AHB-Lite slave
~~~~~~~~~~~~~~

==============  =========  =====  =======================================================
Port            Direction  Width  Function
==============  =========  =====  =======================================================
``hsel``        in         1      slave select
``haddr``       in         12     byte address, bits 11 to 2 select the register
``htrans``      in         2      transfer type, bit 1 marks NONSEQ or SEQ
``hwrite``      in         1      write
``hsize``       in         3      not decoded
``hburst``      in         3      not decoded
``hprot``       in         4      not decoded
``hwdata``      in         32     write data, in the data phase
``hready``      in         1      the previous transfer has completed
``hreadyout``   out        1      always 1 (no wait states)
``hrdata``      out        32     read data, in the data phase
``hresp``       out        1      always 0 (OKAY)
==============  =========  =====  =======================================================

Clocks and resets
~~~~~~~~~~~~~~~~~

==============  =========  =====  =======================================================
Port            Direction  Width  Function
==============  =========  =====  =======================================================
``clk_core``    in         1      core clock, 8.70 ns
``rst_core_n``  in         1      core reset, active low, asynchronous assertion
``hclk``        in         1      AHB clock, 20.0 ns, asynchronous to ``clk_core``
``hresetn``     in         1      AHB reset, active low, released synchronously to ``hclk``
==============  =========  =====  =======================================================

Test
~~~~

==============  =========  =====  =======================================================
Port            Direction  Width  Function
==============  =========  =====  =======================================================
``scan_en``     in         1      shift enable, also the clock gates' test enable
``test_mode``   in         1      reset bypass and macro enables held off
``scan_in``     in         9      chains 0 to 7 in ``clk_core``, chain 8 in ``hclk``
``scan_out``    out        9      chain outputs, meaningful only in shift
==============  =========  =====  =======================================================

In functional use ``scan_en`` and ``test_mode`` are held at 0. While ``test_mode`` is 1 no macro is ever enabled, so nothing rendered is stored and a BIST run reports every macro as failed (``BIST_FAIL`` reads 0x3FFF after a run of both sets).

Span word
---------

============  ============  =============================================================
Bits          Field         Format
============  ============  =============================================================
10:0          ``x_start``   first pixel, unsigned
21:11         ``x_end``     last pixel, inclusive, unsigned
45:22         ``z_start``   depth at ``x_start``, unsigned, 0 nearest, 0xFFFFFF far
69:46         ``dzdx``      depth gradient, signed, 16 integer and 8 fraction bits
85:70         ``b_start``   blue at ``x_start``, unsigned 8.8
101:86        ``g_start``   green at ``x_start``, unsigned 8.8
117:102       ``r_start``   red at ``x_start``, unsigned 8.8
133:118       ``dbdx``      blue gradient, signed 8.8
149:134       ``dgdx``      green gradient, signed 8.8
165:150       ``drdx``      red gradient, signed 8.8
176:166       ``line``      line tag, passed to ``pix_line`` unchanged
177           ``eol``       last span of its line
191:178       reserved      ignored
============  ============  =============================================================

Pixel word
----------

Pixel 4w+k of word w is in ``pix_data[24k+23:24k]``.

============  ==============  =========================
Bits          Pixel           Format
============  ==============  =========================
23:0          4w              {R[7:0], G[7:0], B[7:0]}
47:24         4w+1            {R[7:0], G[7:0], B[7:0]}
71:48         4w+2            {R[7:0], G[7:0], B[7:0]}
95:72         4w+3            {R[7:0], G[7:0], B[7:0]}
============  ==============  =========================

.. _interface-arithmetic:

Arithmetic
----------

Pixel x of a span is drawn when ``x_start`` <= x <= ``x_end`` and x <= 1919. A span with ``x_start`` > ``x_end``, or with ``x_start`` > 1919, draws nothing, and pixels past 1919 are clipped. Field values below are read as integers, with ``dzdx`` and the color gradients in two's complement.

The depth of pixel x is computed exactly in signed arithmetic and then floored and clamped::

   depth_fx = z_start * 256 + dzdx * (x - x_start)
   depth    = min(max(depth_fx >>> 8, 0), 0xFFFFFF)

Each color channel c is computed exactly, clamped, and stored as its integer part::

   c_fx   = min(max(c_start + dcdx * (x - x_start), 0), 0xFFFF)
   stored = c_fx[15:8]

A drawn pixel is written, depth and color together, only when its new depth is strictly less than the stored depth. Every stored depth starts a line at 0xFFFFFF, so a new depth of 0xFFFFFF is never written. A pixel that no span of the line has written is sent as the color in ``BACKGROUND`` at the moment readout of that line starts.

Depth test rule
~~~~~~~~~~~~~~~

Release 1.1 (``ID`` = 0x485A0101) adds a less-or-equal depth test, so that a coplanar surface drawn later in a line, such as a runway marking over its runway, is visible. ``CTRL`` bit 1, ``depth_leq``, selects the rule, and release 1.0 (``ID`` = 0x485A0100) has no such bit and always behaves as ``depth_leq`` = 0.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Decision
     - ``depth_leq`` = 0 (release 1.0)
     - ``depth_leq`` = 1
   * - pixel write
     - new depth < stored depth
     - new depth <= stored depth, and new depth is not 0xFFFFFF
   * - block drop
     - nearest depth >= coarse entry
     - nearest depth > coarse entry

A stored depth of 0xFFFFFF means "never written" under both rules, so such a pixel is sent as the background. The comparison against a word whose write is still in flight uses the same rule as the comparison against a stored word.

The core takes the rule into the line's state at ``line_start``, the edge at which the line's first span enters setup, which is also the edge from which the line's render cycles are counted. Every block and pixel of one line is judged by that line's rule. A write of ``depth_leq`` applies from the first line whose first span enters setup after the configuration carrying it has arrived in the core (see Latency). Under ``depth_leq`` = 1 a block whose nearest depth equals its coarse entry is walked, also when both are 0xFFFFFF, so terrain clamped at far costs walk cycles under that rule.

The tag of a line is the tag of its first span. A later span of the same line whose tag differs is a tag mismatch. It draws nothing and is counted in ``TAG_ERRORS``, but its ``eol`` flag still ends the line. A span with ``eol`` = 1 is the last of its line, and the next accepted span starts a new line. Every accepted ``eol`` span gives exactly one line of 480 words on ``pix_*``, including a hidden, empty, clipped or mismatched ``eol`` span.

Line blank
~~~~~~~~~~

Release 2.1 (``ID`` = 0x485A0102) adds a line blank, so that software can blank the picture, for a channel switch or a frozen database, without stopping rendering. ``CTRL`` bit 2, ``blank``, is written and read back like bit 1, is reset to 0 by ``hresetn``, and reads 0 in releases 1.0 to 2.0, which ignore it on a write.

- A line whose readout starts while the core holds ``blank`` = 1 is sent with every pixel of all 480 words equal to the ``BACKGROUND`` that readout takes for that line. Readout takes ``blank`` and ``BACKGROUND`` at the same edge, the edge at which the line's readout starts (``send_start``), so a line is either blanked whole or not at all, and the line keeps that state while it is sent, whatever is written meanwhile.
- ``blank`` crosses to the core in the configuration transfer with ``run``, ``depth_leq`` and ``BACKGROUND``, so a write applies from the first line whose readout starts after the configuration carrying it has arrived in the core (see Latency). A line whose readout has started keeps the state that it started with.
- Everything else is the same with ``blank`` at 0 or 1: rendering, the depth test and the stores, the coarse table, every counter (``LINES``, ``SPANS``, ``BLOCKS_DROPPED``, ``BLOCKS_WALKED``, ``OVERRUNS``, ``TAG_ERRORS``, ``LAST_LINE_CYCLES``, ``MAX_LINE_CYCLES``, ``LINES_SENT``), ``pix_line``, ``pix_eol``, both handshakes and the line timing. A blanked line takes exactly the cycles and transfers of an unblanked one, and the lines rendered while ``blank`` = 1 are in the stores as they would be without it.
- A reset of ``hclk`` alone returns ``blank`` to 0 with the rest of ``CTRL``; the ``hclk`` side sends the configuration once the reset ends, and lines whose readout starts after it arrives are not blanked. A line whose readout started before it arrived keeps its state.
- A reset of ``clk_core`` alone returns the core's copy of ``blank`` to 0. ``CTRL`` keeps the written value and is sent to the core again, and lines whose readout starts after it arrives take the written value.
- ``blank`` is a register of the ``hclk`` side like ``run`` and ``depth_leq``; a write while a configuration transfer is in flight follows the ordering rule below (the transfer finishes with the older value and a second transfer carries the newer one).

Worked example
~~~~~~~~~~~~~~

The span below is the only span of line 5, with ``BACKGROUND`` = 0x102030.

==============  ===========  ====================
Field           Value        Meaning
==============  ===========  ====================
``x_start``     0x00A        10
``x_end``       0x00D        13
``z_start``     0x001000     4096
``dzdx``        0xFFFE80     -1.5
``r_start``     0x1080       16.5
``g_start``     0xFF00       255.0
``b_start``     0x0080       0.5
``drdx``        0x0140       1.25
``dgdx``        0x0100       1.0
``dbdx``        0xFF00       -1.0
``line``        5
``eol``         1
==============  ===========  ====================

As one word, ``span_data`` = 0x0002_0140_5000_403f_c004_203f_c000_203f_ffa0_0004_0000_680a.

.. list-table::
   :header-rows: 1
   :widths: 6 14 8 14 18 18 14

   * - x
     - depth_fx
     - depth
     - red fx
     - green fx
     - blue fx
     - stored color
   * - 10
     - 0x100000
     - 4096
     - 0x1080
     - 0xFF00
     - 0x0080
     - 0x10FF00
   * - 11
     - 0x0FFE80
     - 4094
     - 0x11C0
     - 0xFFFF (clamped)
     - 0x0000 (clamped)
     - 0x11FF00
   * - 12
     - 0x0FFD00
     - 4093
     - 0x1300
     - 0xFFFF (clamped)
     - 0x0000 (clamped)
     - 0x13FF00
   * - 13
     - 0x0FFB80
     - 4091
     - 0x1440
     - 0xFFFF (clamped)
     - 0x0000 (clamped)
     - 0x14FF00

Pixel 11 shows the floor (4094.5 gives 4094) and the clamps, without which green would wrap to 0x00 and blue to 0xFF. The pixels fall in block 1 (pixels 8 to 15), whose coarse entry is 0xFFFFFF after the clear. The nearest depth is 4091, so the block is walked, and its coarse entry becomes 0xFFFFFF again, because pixels 8, 9, 14 and 15 are still far. Words 2 and 3 of line 5 are sent as

   word 2: ``pix_data`` = 0x11FF00_10FF00_102030_102030

   word 3: ``pix_data`` = 0x102030_102030_14FF00_13FF00

and every other word of the line carries the background in all four pixels, with ``pix_line`` = 5 throughout and ``pix_eol`` = 1 on word 479.

Handshakes
----------

Span port
~~~~~~~~~

A span is transferred at a rising edge of ``clk_core`` at which ``span_valid`` and ``span_ready`` are both high. ``span_ready`` comes from a register and never depends on ``span_valid`` in the same cycle. Once the source raises ``span_valid``, it must keep it high and ``span_data`` stable until the transfer. ``span_ready`` is low whenever any of the following holds:

* ``rst_core_n`` is asserted, or the clear after a reset or after BIST is in progress,
* no configuration has arrived from ``hclk`` since the core reset,
* BIST is running,
* the core's run state is 0 and the last accepted span was an ``eol`` span (or none was accepted since reset or BIST),
* the span queue is full.

The span queue holds ``SPAN_QUEUE_DEPTH`` spans (a parameter of ``hilsa_zb`` from 4 to 10, 4 as delivered), and setup holds one more while a line waits for the swap. Behind the queue, setup and the block generator take one span a cycle and cut it into blocks of 8 pixels (block b holds pixels 8b to 8b+7), from the first block that the span draws to the last. An ``eol`` span adds one more block after its blocks, the line's token, which comes alone when the span draws nothing. The next span is taken in the cycle in which the coarse test takes the last block of the span before it, token included, and a span that gives no block stays one cycle. One block a cycle is offered to the coarse test, which holds every block it has taken in one of 8 data slots. A block enters only at an edge at which a slot is free. While it waits, the spans behind it wait too, the queue fills and ``span_ready`` falls. The coarse test also keeps its blocks in order in a ring of 16 positions, which is larger than the 8 slots need, so only the slots hold a block back.

The table counts from the edge e at which a block enters and the edge t at which the fine walk takes it. The walk takes a block that was not dropped at the first edge t at which its decision has been made (t >= e + 6), every older block has been taken or was dropped at an earlier edge, and the walk took no block other than a token at edge t - 1. A walked block therefore keeps the walk busy for two cycles and a token for one.

=============================================  =======
Event                                          Edge
=============================================  =======
drop decision                                  e + 5
first take by the fine walk                    e + 6
first entry into the slot of a dropped block   e + 6
first entry into the slot of a walked block    t + 4
first entry into the slot of a token           t + 3
=============================================  =======

The first block of a line enters 3 edges after its render cycles start to count, and one edge later for each span ahead of it that gives no block. The line ends 9 edges after the walk takes its token, so ``LAST_LINE_CYCLES`` is 12 more than the number of edges from the entry of the first block to the take of the token, plus one for each such span. A line of n dropped blocks therefore takes n + 18 cycles and a line of n walked blocks 2n + 18. A line takes longer than both when walked blocks hold the slots. For example, one-block spans in rounds of 5 walked and 5 dropped blocks take 12 cycles a round, because the fourth and fifth dropped blocks of a round wait for the slots of its first walked block (free at edge 10 of the round) and its first dropped block (edge 11).

Pixel port
~~~~~~~~~~

A word is transferred at a rising edge of ``clk_core`` at which ``pix_valid`` and ``pix_ready`` are both high. ``pix_valid`` never depends on ``pix_ready`` in the same cycle, and the receiver may wait for ``pix_valid`` before it raises ``pix_ready``. Once ``pix_valid`` is high, it stays high and ``pix_data``, ``pix_eol`` and ``pix_line`` hold their values until the transfer. An assertion of ``rst_core_n`` is the only exception. Words 0 to 479 of a line are sent in order, and with ``pix_ready`` held high the 480 words of a line take 480 consecutive cycles. Lines are sent in the order in which they ended.

AHB-Lite slave
~~~~~~~~~~~~~~

A transfer starts in an address phase in which ``hsel``, ``hready`` and ``htrans[1]`` are all high. Every transfer is taken as a full 32-bit word at ``haddr[11:2]``, whatever ``hsize``, ``hburst`` and ``hprot`` say. The slave inserts no wait states and always answers OKAY. Reads of unmapped addresses return 0, and writes to read-only or unmapped addresses are ignored. A read in the data phase right after a write to the same register returns the new value.

Registers
---------

========  ====================  ======  ==========  ==============================================
Offset    Name                  Access  Reset       Fields
========  ====================  ======  ==========  ==============================================
0x000     ``ID``                RO      see text    identification: 0x485A0100 in release 1.0, 0x485A0101 in releases 1.1 and 2.0, 0x485A0102 in release 2.1, 0x485A0103 in release 3.0
0x004     ``CTRL``              RW      0           [0] run, [1] ``depth_leq`` (release 1.1), [2] ``blank`` (release 2.1)
0x008     ``BACKGROUND``        RW      0           [23:0] {R, G, B}
0x00C     ``BIST_CTRL``         WO      reads 0     [0] start, [1] set 0, [2] set 1
0x010     ``STATUS``            RO      see text    core state, from the snapshot
0x014     ``BIST_FAIL``         RO      0           [13:0] fail bit of each macro in the last run
0x018     ``LINES``             RO      0           lines ended in render
0x01C     ``SPANS``             RO      0           spans accepted
0x020     ``BLOCKS_DROPPED``    RO      0           blocks dropped by the coarse test
0x024     ``BLOCKS_WALKED``     RO      0           blocks walked by the fine walk, line tokens not counted
0x028     ``OVERRUNS``          RO      0           lines whose render took more than 1,550 cycles
0x02C     ``TAG_ERRORS``        RO      0           spans with a tag mismatch
0x030     ``LAST_LINE_CYCLES``  RO      0           render cycles of the last ended line
0x034     ``MAX_LINE_CYCLES``   RO      0           largest render cycles of a line
0x038     ``LINES_SENT``        RO      0           lines fully sent on ``pix_*``
========  ====================  ======  ==========  ==============================================

``CTRL`` and ``BACKGROUND`` live in ``hclk`` and are reset by ``hresetn``. Every other readable field comes from the latest snapshot of the core, is cleared by ``rst_core_n`` and is a few cycles old. Fields of one snapshot are captured at the same ``clk_core`` edge, but two reads may come from different snapshots. Unused bits read 0.

The counters are 32 bits wide and wrap. ``LINES`` counts at each line end and ``LINES_SENT`` at the transfer of word 479. ``LAST_LINE_CYCLES`` and ``MAX_LINE_CYCLES`` hold a 16-bit count in bits 15 to 0 that saturates at 65,535. The render cycles of a line count from the later of two events, the swap that freed its set (or the end of the clear after reset or BIST) and the entry of its first span into setup, to its line end. A block is dropped when the span's nearest depth is greater than or equal to the block's coarse entry, or greater than it under ``depth_leq`` = 1, as described in :doc:`plan`.

``BIST_FAIL`` bits 0 to 6 belong to set 0 and bits 7 to 13 to set 1, each in the order depth0, depth1, depth2, color0, color1, color2, coarse. A write to ``BIST_CTRL`` with bit 0 set requests a start of the selected sets, and a write with bit 0 clear does nothing.

STATUS
~~~~~~

======  ================  =====================================================================
Bit     Field             Meaning
======  ================  =====================================================================
0       ``running``       the core's run state
1       ``configured``    a configuration has arrived since the core reset
2       ``idle``          the core is idle as defined in :doc:`plan`
3       ``bist_busy``     BIST is running, or a start is pending
4       ``bist_done``     the last accepted BIST has finished and no start is pending
5       ``bist_refused``  the last start was refused
6       ``bist_fail``     some fail bit of the last run is set
7       ``clearing``      the clear after reset or after BIST is in progress
======  ================  =====================================================================

The first snapshot after ``rst_core_n`` shows ``clearing`` = 1 and every other field 0. A start is refused when the core's run state is 1, when the core is not idle, when no set is selected, or while BIST runs, in which case the run goes on. A start that crosses to the core in the same transfer as a ``CTRL`` write is judged with that write's ``run``, and a start written right after ``CTRL`` = 0 to a running, idle core is therefore taken. After a write that requests a start, ``bist_busy`` reads 1 and ``bist_done`` reads 0 until the first snapshot captured after the start's transfer has completed. ``bist_refused`` reads 0, and ``bist_fail`` and ``BIST_FAIL`` keep showing the snapshot meanwhile, so software waits for ``bist_busy`` = 0 before it reads ``bist_refused``, ``bist_fail`` and ``BIST_FAIL``. An accepted start clears ``bist_refused`` and ``BIST_FAIL``.

Latency
~~~~~~~

A configuration write and a snapshot each cross in one four-phase handshake round. A round takes four synchronizer crossings of at most three edges of the receiving clock, and one edge on each side to answer, which is under 0.25 us. A write reaches the core within two rounds, because a transfer in flight finishes first, and a register that software reads is at most two rounds old. A testbench can therefore expect every effect within 1 us.

.. _interface-resets:

Resets
------

``rst_core_n`` must be held low for at least 4 ``clk_core`` cycles with ``clk_core`` running. ``hresetn`` must be held low for at least 2 ``hclk`` cycles with ``hclk`` running, and is released synchronously to ``hclk``. The two resets may be asserted and released in any order and at any time relative to each other.

==============================  =============================================================================
Port                            While its domain is in reset
==============================  =============================================================================
``span_ready``                  0 during ``rst_core_n`` and until the clear has finished and the configuration has arrived
``pix_valid``                   0 during ``rst_core_n`` and the clear after it
``pix_eol``                     0 during ``rst_core_n`` and the clear after it
``pix_data``, ``pix_line``      no meaning while ``pix_valid`` is 0
``hreadyout``                   1 during ``hresetn``
``hresp``                       0 during ``hresetn``
``hrdata``                      0 during ``hresetn``
``scan_out``                    no meaning outside shift
==============================  =============================================================================

No port accepts a transfer while the logic behind it is in reset. An AHB transfer whose address phase is at the first ``hclk`` edge after ``hresetn`` rises is taken normally. A span offered in the first cycle after ``rst_core_n`` rises waits until ``span_ready`` rises.

A reset of ``clk_core`` alone returns the core to its defaults, clears both sets and every counter, and drops the spans and the partly sent line that it held. The span source should resume at the start of a line, because the next accepted span starts a new line. The ``hclk`` side sends its held ``CTRL`` and ``BACKGROUND`` to the core again with no software action, and the core then runs with them. The ``hclk`` side sees the core reset at the second ``hclk`` edge after ``rst_core_n`` falls. A BIST start whose write ends at or before that edge and that has not come back in a snapshot is lost and is not repeated, and the first snapshot after the reset shows ``bist_busy`` = 0 and ``bist_done`` = 0. A start whose write ends at a later edge, while ``rst_core_n`` is low or after it has risen, is kept and is judged once the reset has ended. The core is then clearing both sets, so the start is refused. When the core is still in reset at the first ``hclk`` edge after ``hresetn`` rises, the ``hclk`` side sees the core reset at the second, with the same outcome. The core leaves reset at the second ``clk_core`` edge after ``rst_core_n`` rises. While ``rst_core_n`` is low no snapshot arrives, so the snapshot registers keep their last values until the first snapshot after the reset.

A reset of ``hclk`` alone returns ``CTRL`` and ``BACKGROUND`` to 0, and the ``hclk`` side sends them to the core once the reset ends, so a running core stops at the next line boundary and later lines use a black background. The core's counters and state are unchanged. Until the first snapshot after ``hresetn``, the snapshot registers read either 0 or the last snapshot before the reset.

Contention and ordering
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests that meet
     - Outcome
   * - two spans hit one word, the later read while the earlier write is in flight
     - the later span sees the earlier span's result, and writes land in arrival order
   * - a coarse read meets the rewrite of the same entry at the same edge
     - the block is walked as a survivor
   * - a coarse read before an earlier rewrite of the same entry has landed
     - the old entry is used, which can only make the block survive
   * - readout reads a word that the clear of the display set writes to far
     - the old value is read, because the clear follows the read by at least one edge
   * - an AHB write and a snapshot that contains the written state
     - the snapshot shows the old or the new value, never a mix of the two
   * - a register write while a configuration transfer is in flight
     - the transfer finishes with the older value and a second transfer carries the newer value, so the core always ends with the last written value
   * - two writes within one transfer round
     - the core may skip the intermediate value
   * - a BIST start against span or pixel traffic
     - refused unless the core is idle and ``CTRL.run`` is 0 in the core
   * - a ``STATUS`` read right after a BIST start
     - ``bist_busy`` = 1 until the start has been answered
   * - ``rst_core_n`` against a configuration or snapshot transfer
     - no transfer is lost or repeated, both sides agree afterwards, and the configuration is sent again
   * - ``hresetn`` against a configuration or snapshot transfer
     - no transfer is lost or repeated, both sides agree afterwards, ``CTRL`` and ``BACKGROUND`` return to 0 in the core too, and a BIST start written within one transfer round before ``hresetn`` falls either runs or is lost
   * - ``rst_core_n`` and ``hresetn`` together
     - both sides return to defaults, and the core stays stopped until software sets ``CTRL.run``
   * - a ``BACKGROUND`` write during a line
     - takes effect at the start of the next line's readout
   * - ``CTRL.run`` cleared in the middle of a line
     - the line finishes, the span port closes after its ``eol`` span, and the line is still sent
   * - ``CTRL.run`` set while the core is stopped
     - the span port opens within the latency above
   * - ``span_valid`` and ``pix_ready`` rising at the same edge in an idle block
     - both are served, in any order
   * - a ``depth_leq`` write in the middle of a line (release 1.1)
     - the line keeps the rule that it took at its ``line_start``, and the new rule applies from the first line whose first span enters setup after the configuration has arrived
   * - a ``depth_leq`` write at the swap edge
     - the swap takes no rule, and the next line takes it at its own ``line_start``: the new rule if the configuration has arrived by then, and the old one otherwise
   * - a ``depth_leq`` write while the core is stopped
     - the first line after ``CTRL.run`` is set again uses the new rule, because its first span enters setup only after the span port has opened on an arrived configuration
   * - a ``depth_leq`` write during the clear after ``rst_core_n`` or after BIST, or after it
     - the span port opens only once the clear has finished and a configuration has arrived, and line 0 takes the rule at its ``line_start``: the written value if its configuration arrived by then, else the value sent before it
   * - ``rst_core_n`` alone
     - the core's copy of ``depth_leq`` and the line's rule return to 0, ``CTRL`` keeps the written value and is sent to the core again, so the first line after the reset uses the written rule
   * - ``rst_core_n`` with ``hresetn`` held low too
     - ``CTRL`` returns to 0 with ``depth_leq``, and lines use the strict-less rule until software writes ``CTRL`` again
   * - ``hresetn`` alone
     - ``CTRL`` returns to 0 and is sent to the core when the reset ends; a line in progress keeps its rule, the core stops at the next line boundary, and later lines use the strict-less rule
   * - a ``blank`` write while a line is being sent (release 2.1)
     - the line keeps the state that it took at the start of its readout, and the new state applies from the first line whose readout starts after the configuration has arrived
   * - a ``blank`` write while a configuration transfer is in flight
     - the transfer finishes with the older value and a second transfer carries the newer one, so the core ends with the written value
   * - ``blank`` written between two lines
     - applies from the first line whose readout starts after the configuration has arrived in the core; until then lines are sent with the older state, each line whole
   * - ``hresetn`` alone while ``blank`` = 1
     - ``CTRL`` returns to 0 with ``blank`` and is sent to the core when the reset ends; a line being sent keeps its state, and lines whose readout starts after the configuration has arrived are not blanked
   * - ``rst_core_n`` alone while ``blank`` = 1
     - the core's copy of ``blank`` returns to 0, ``CTRL`` keeps ``blank`` = 1 and is sent to the core again, so lines whose readout starts after it has arrived are blanked
   * - ``rst_core_n`` and ``hresetn`` together while ``blank`` = 1
     - both copies return to 0, and lines are not blanked until software writes ``CTRL`` again
