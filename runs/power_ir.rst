Power and IR drop of the three workloads
========================================

The figures are from the final database after the clock balance stage (runs/backend_clock_eco.rst), with the stage's typical SPEF at the typical corner (1.20 V, 25 C), the func constraints and the clocks propagated through the routed tree. The activity is the zero-delay simulation of ``+test=idle``, ``+test=partial`` and ``+test=workload`` on this database's netlist (``make power-budgets``), and the tables are excerpts of ``make power-reports`` (written by scripts/power/power_reports.py) and ``make ir-reports`` (scripts/ir/ir_reports.py).

Power
-----

Each workload is averaged over whole lines at the display's rate of one line per 1,550 cycles: four lines at full and partial load (6,200 cycles) and 5,000 cycles of blanked display at idle.

============  ===========  ==================  ===============  ==================  ===========  ============  ==========  ==========
workload      window (ns)  clock network (mW)  sequential (mW)  combinational (mW)  macros (mW)  leakage (uW)  cells (mW)  total (mW)
============  ===========  ==================  ===============  ==================  ===========  ============  ==========  ==========
idle               43,500               1.984            0.271               0.008        0.003          16.1       2.264       2.268
partial load       53,940               8.528            7.155               1.318        1.273          16.2      17.001      18.274
full load          53,940              19.210           21.005               5.540       13.148          16.1      45.756      58.904
============  ===========  ==================  ===============  ==================  ===========  ============  ==========  ==========

===============================================  ============================  ============  ======
budget                                           measured                      limit         result
===============================================  ============================  ============  ======
idle standard cells against full load            4.95% (2.264 of 45.756 mW)    at most 15%   pass
partial load against full load, macros included  31.02% (18.274 of 58.904 mW)  at most 55%   pass
flops behind clock gates                         99.72% (8,168 of 8,191)       at least 95%  pass
===============================================  ============================  ============  ======

A cell belongs to the unit in the first part of its name. A cell without one belongs to the unit whose cells it drives, or to a shared row where it drives several.

==================  =========  =================  ==============
unit                idle (mW)  partial load (mW)  full load (mW)
==================  =========  =================  ==============
u_fine_walk             0.008              3.493          18.177
u_buf0                  0.049              2.418          12.748
u_buf1                  0.089              2.389           9.047
u_coarse_test           0.041              1.084           5.991
u_setup                 0.015              4.403           4.575
u_block_gen             0.005              0.506           2.817
u_readout               0.306              1.810           2.073
u_cdc                   0.671              0.669           0.678
u_line_ctrl             0.016              0.107           0.487
u_span_queue            0.075              0.252           0.478
u_counters              0.122              0.168           0.412
u_bist                  0.020              0.022           0.030
u_regs                  0.023              0.023           0.023
u_reset_sync            0.010              0.010           0.010
clock tree, shared      0.817              0.817           0.817
logic, shared           0.000              0.104           0.541
==================  =========  =================  ==============

At idle the shared clock tree (0.817 mW), the AHB side's crossing registers (0.671 mW) and the readout (0.306 mW) take most of the power, since their clocks run while the display is blanked.

The budget check and the power reports now read the platform's cell Liberty, which the flow times with, and propagate the clocks through the routed tree. Before, they read the kit's newer cell Liberty with ideal clocks, which gave 59.526 mW at full load on the closed layout against 58.686 mW with the present method on the same layout.

Full load and the sign-off figure
---------------------------------

The sign-off ``power_mw`` and the project's full-load figure use the same database, corner, clock periods and parasitics, and both take their activity from a zero-delay simulation of ``+test=workload``. They differ in the part of the run that is averaged. The project averages lines 5 to 8 (58,217 to 112,157 ns), four whole lines at the display's line rate. The sign-off averages the whole run (0 to 141,293 ns), with reset, configuration, the first lines, which come faster than the line rate, and a tail of 29 us in which the span queue is empty and the last two lines are read out.

On the closed layout the difference was taken apart one change at a time:

==================================================================  ==========  ========
step                                                                full load   change
==================================================================  ==========  ========
project figure before, kit cell Liberty, ideal clocks               59.526 mW
platform cell Liberty, which the flow reads                         59.049 mW   -0.477
clocks propagated through the routed tree                           58.686 mW   -0.363
whole run as one window, own netlist simulation                     50.626 mW   -8.060
sign-off's own activity of the same run                             50.557 mW   -0.069
sign-off's copies of the macro Liberty                              50.755 mW   +0.198
sign-off ``power_mw``                                               50.755 mW
==================================================================  ==========  ========

On the final layout the sign-off's ``power_mw`` is 50.926 mW against the project's 58.904 mW, the same gap. The window accounts for nearly all of it. Segment by segment the run draws about 60 mW up to 58.2 us, 58.7 mW over lines 5 to 8 and 29.2 mW in the tail, which is 5.2 mW of the difference. The other 2.9 mW is in the macros. The SRAM Liberty puts the macro energy on the clock pin under conditions on the enables, and the timer multiplies the clock's toggle rate by the probability of each condition, each averaged over the window. Since the macro clocks are gated, edges and enables occur together, and a window that joins busy and idle phases loses that correlation. Macro power is therefore an estimate to about 10% at full load.

The full-load reference of the budgets is the project's figure, because the specification runs every workload at the display's line rate and defines full load as the sustained workload, so it is measured over whole lines at that rate, like the partial-load lines and the idle window. The sign-off ``power_mw`` is the mean over the whole bench run and is the power at which the sign-off's IR step solves the drop. A sign-off window of lines 5 to 8 would bring the two within about 0.2 mW; it was not run.

IR drop
-------

Each rail is fed at its five TopMetal2 pins, on VDD at x = 526, 1579 and 2631 um on the north edge and 1052 and 2105 um on the south edge, and on VSS at the same x beside them. The layer and via resistances are those of the kit's technology LEF, read at run time, since the database's own layer values are not the kit's (Metal1 1.37 ohm per square against 0.135). The requirement is 2% of the supply at 1.25 times full-load power. Static drop scales with current, so the limit is 1.6% (19.2 mV) at the workload's own power, which is how the sign-off's IR step judges it. The figures at 1.25 times are the solved drops scaled by 1.25.

==========  ==========  ====  ==========  ======  ================  ========
run         power (mW)  rail  worst (mV)  (%)     at 1.25x (mV)     (%)
==========  ==========  ====  ==========  ======  ================  ========
full load       58.904  VDD         3.53   0.294              4.41     0.368
full load       58.904  VSS         2.99   0.249              3.74     0.311
partial         18.274  VDD         1.57   0.131              1.96     0.164
partial         18.274  VSS         1.35   0.113              1.69     0.141
idle             2.268  VDD         0.77   0.064              0.96     0.080
idle             2.268  VSS         0.62   0.052              0.78     0.065
==========  ==========  ====  ==========  ======  ================  ========

Only full load is judged: IR DROP PASS. The worst VDD point lies at the west end of the central channel beside the set 1 depth macros (449.8, 468.7 um), far from the taps on the north and south edges.

.. image:: ir_drop_workload.png
   :alt: VDD static drop at full load, 10 um bins, taps in black, drawn by scripts/ir/drop_map.py

Grid current density
--------------------

``make current-density CURRENT_DIR=build/signoff/final2/ir`` (scripts/ir/current_density.py) judges the sign-off IR step's per-segment currents of the VDD and VSS grid on the final layout against the average DC current limits of the kit's technology LEF, read at run time, with wire widths and via cut counts taken from the same database's grid model. The worst segment of each layer, on VDD:

=========  ==============  ===============  ==============  ========
layer      limit           worst current    width or cuts   of limit
=========  ==============  ===============  ==============  ========
Metal1     1 mA/um         0.0463 mA        0.210 um        22.1%
Metal4     2 mA/um         0.1939 mA        2.810 um        3.5%
Metal5     2 mA/um         0.1884 mA        2.500 um        3.8%
TopVia1    1.4 mA a cut    0.1729 mA        4 cuts          3.1%
TopMetal1  15 mA/um        2.2350 mA        6.000 um        2.5%
TopMetal2  16 mA/um        5.5630 mA        12.000 um       2.9%
=========  ==============  ===============  ==============  ========

Every layer and via of both rails passes (CURRENT DENSITY PASS), the worst being a Metal1 cell pin shape at 22.1%. The check reads the LEF's cut figures per cut, as the kit's process specification gives them. Not checked: AC, RMS and peak current, for which the LEF has no limits, derating from the limits' 105 C to the slow corner's 125 C, the higher allowance for narrow wires, about 16,700 to 16,900 slivers of pin shapes a rail that the solver cuts narrower than the layer's minimum width, the step from a pin shape into its cell, and signal nets.
