RTL freeze and whole sign-off runs
==================================

The RTL was frozen at 939e7f3 and the outline fixed at f9d61e9. Two whole runs of ``make signoff SIGNOFF_ARGS=--record NUM_THREADS=8`` followed in build/flow, the first at 6a9eaf8 and the second at 0bee97f. The flow takes about eight minutes from synthesis to the views at 8 threads, a whole sign-off run about 45 minutes, and the own measurements about 25 minutes, most of it in the three power simulations on the netlist.

Changes since the first full run
--------------------------------

Each change answers a miss of the first full run (run 02) or a report read on a routed trial in its own build folder. The trials in build/p3, build/p4, build/cb, build/fx and build/fx2 ran the working tree of their time from synthesis, whose changes the commits named in the table took in, and each figure below names its build.

.. list-table::
   :header-rows: 1
   :widths: 28 36 18 18

   * - change
     - cause
     - before
     - after
   * - V6 cut pitch 0.08 um and four rows at most in the macro stacks (246d3d2)
     - the grid builder's default V6 pitch and 24-row macro stacks
     - 8,835 V6.S.1-2-3 and 44 M6.W.2 markers (run 02)
     - none in 107 windows (build/p4, drc alone), none in the whole runs
   * - frame gate, addressed line buffers, no gradients for unrelaxed tiles (4db3b5f)
     - about 550 free-running control flops; shifting line buffers in normalize and gradient and in seeding
     - partial 67.9%, idle 18.0% (run 02)
     - partial 59.6%, idle 8.7% (build/p4)
   * - no buffer of the flow's own after a gate that drives gates (4c67193, bdedcf8)
     - the frame gate added a level to every sink
     - 349.0 ps after the tree (placed trial)
     - 316.4 ps routed (build/flow before the sized tree)
   * - reset synchronizers whose second stage has no clear (939e7f3)
     - the raw reset reached the registers' D pins through the clear of the second stage
     - crossings reset/rst_n failed (run 02)
     - passed (build/cb, and both whole runs)
   * - clock tree sized by load from BUFx4 to BUFx12 (5047aca)
     - BUFx12 at every leaf, 4.83 mW of 15.01 mW at full load
     - full load 14.64 mW, partial 59.6%, idle 8.7%
     - full load 13.83 mW, partial 59.4%, idle 8.1% (build/cb)
   * - scan nets repaired with the test ports free, port nets kept (a091166)
     - the scan enable tree had no slew in the flow's timing; repair folded the rst_n port buffer into its own
     - 10 pins at 0.365 ns against 0.32 ns; rst_n unbuffered (run at 6a9eaf8)
     - electrical passed (run at 0bee97f)
   * - each bump feeds the three straps under its 16 um pad (0bee97f)
     - one feed point a bump on one strap
     - VDD 3.47%, VSS 4.68% (run at 6a9eaf8)
     - VDD 3.14%, VSS 3.83% (build/fx2, ir alone)

The placed area of the frozen RTL (10,834.2 um² of cells, 205.6 of taps, 14,012.9 of macros) gave the outline of 275.562 x 183.600 um at 52% and 3:2 (specification, Floorplan). The first placement on the fixed outline filled 52.02% of the core.

First run on the frozen RTL (6a9eaf8)
-------------------------------------

SIGNOFF FAIL: 26 checks passed and electrical and ir failed::

    FAIL  electrical   10 of 13 items passed, 1304 s
            fail slew/func/SS: 10 pins over; worst rebuffer455/A 0.3651 ns (at most 0.32), rebuffer5844/A 0.365 ns (at most 0.32)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
    FAIL  ir           0 of 2 items passed, 2476 s
            fail drop/VDD: 3.4659 % (at most 3), 21.8 mV at u_sram_w1.u_macro (55.826, 68.688)
            fail drop/VSS: 4.6792 % (at most 3), 29.5 mV at u_sram_w0.u_macro (25.1, 68.304)
    PASS  crossings    5 of 5 items passed, 273 s
    PASS  drc          3 of 3 items passed, 2544 s

The slew misses were on the buffer tree of ``scan_en``. Its driver ``rebuffer452`` is an INVx1 that the flow's timing showed with no slew at all, because the constraints hold ``scan_en`` at 0 and the analysis drops a constant net. The rst_n port had been buffered by placement repair, so the port buffering of the clock-tree stage skipped it, and repair at global route later replaced that buffer with buffering of its own. Both are fixed in the flow (a091166): repair and the limit counts run with ``scan_en`` and ``scan_mode`` free, and the net between each port and its single buffer is kept as it is.

The drop was fed from one point a bump. With the three straps under each bump's pad it fell to 3.14% and 3.83% on the same layout, and it stays open (below).

Second run (0bee97f)
--------------------

SIGNOFF OPEN: 27 checks passed, and ir failed under its pending rows, so nothing failed that signoff/pending does not list. The record was written to runs/signoff.csv::

    OPEN  ir           0 of 2 items passed, 2168 s
            fail drop/VDD: 3.1419 % (at most 3), 19.8 mV at u_sram_w1.u_macro (55.826, 68.688)
            fail drop/VSS: 3.8279 % (at most 3), 24.1 mV at u_sram_w0.u_macro (25.1, 68.304)
    PASS  electrical   13 of 13 items passed, 1265 s
    PASS  slack        42 of 42 items passed, 1273 s
    PASS  crossings    5 of 5 items passed, 265 s
    PASS  drc          3 of 3 items passed, 2731 s
    PASS  mutants      2 of 2 items passed, 2651 s
    SIGNOFF OPEN flameback_hdr (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ==================================
figure                                 value
=====================================  ==================================
setup slack, worst mode and corner     +21.9 ps
hold slack, worst (FF)                 +3.4 ps
clock latency, mean; skew              285 ps; 30 ps
port skew                              13.7 ps
placed cells (no taps or fill)         67,549
utilization after routing              53.6%
power of the workload run              32.29 mW, of which 18.16 mW macros
coverage                               99.5% of lines, 98.6% of branches
mutants caught                         28 of 30; 18 of 20 in control
DRC markers outside the stock classes  0 in 107 windows
=====================================  ==================================

The drop is open. The west strip of the die, with the window SRAMs, has no bump column of either rail nearer than about 20 um (none of VSS west of x = 42 um), and the vertical M9 straps cannot carry current sideways. M8 runs only over the macros and in the ring, because a horizontal M8 strap over the rows would leave the rails under it without via stacks. A later grid needs an M8 mesh that keeps the rails' stacks free, or the chip's bump alignment has to be agreed with integration.

Own measurements
----------------

On the final netlist of the run at 0bee97f with its extracted parasitics, at SS::

    workload: 14.158 mW of standard cells, parasitics extracted, 284375 of 284375 pins annotated
    partial: 8.439 mW of standard cells, parasitics extracted, 284375 of 284375 pins annotated
    idle: 1.168 mW of standard cells, parasitics extracted, 284375 of 284375 pins annotated
    PASS partial: 59.6% of full load (at most 60%), 8.439 against 14.158 mW
    PASS idle: 8.3% of full load (at most 15%), 1.168 against 14.158 mW
    PASS clk: 16641 sinks, max 331.8 ps (u_seed.gen_line[15].stored[9]$_DFF_P_/CLK), min 302.3 ps, mean 314.5 ps, skew 29.6 ps (at most 350.0 ps)
    PASS slvt: 5.3% SLVT (at most 35%) of 67549 cells
    PASS clock_gating: 99.1% of 17029 flops behind a clock gate (at least 90%)
    scan_shift: PASS, 16 chains, 18077 bits compared
    four_state: PASS, 20621 checks of 8 control outputs

=====================================  ===============================================
figure                                 value
=====================================  ===============================================
insertion delay, clk, SS; FF           302.3 to 331.8 ps; 185.5 to 209.2 ps
insertion delay, SRAM clock pins, SS   310.4 to 331.0 ps
insertion delay, cfg_clk, SS           129.0 to 139.4 ps
power, full load                       14.158 mW (estimate, abstract SRAM models)
power, partial load; idle              59.6%; 8.3% of full load
scan chains                            16 chains of 1,064 or 1,065 flops, 2 lockup latches
=====================================  ===============================================

Weaknesses and what was not checked
-----------------------------------

- Partial load is 0.4 points under its limit. The clock tree is the largest share that does not halve with the relaxation (3.10 of 8.95 mW on build/p4), and the abstract SRAM models set the read data, so the margin is small against changes of the tree or of the models.
- Hold at FF was +3.4 ps in the run at 0bee97f (+4.0 ps at 6a9eaf8), close to the 4 to 6 ps by which flat timing at a chip top can read worse than the block alone.
- The drop is over its limit near the west edge (signoff/pending).
- The DRC deck ran on 107 of the die's 532 windows, drawn by the sign-off, and LVS traced metal and vias to the cells' pins without extracting devices, since the kit has no LVS deck.
- Four mutants survive. They are the ones the verification notes argue from the RTL (Mutants).
- The project's own equivalence proof of the scan-stitched netlist (``make equiv``, in CI) ends without an answer since the freeze, at 300, 900 and 1200 s. The sign-off's ``equiv`` and ``rtl`` checks passed, the latter with 940 of 52,732 compare points resting on random runs.
- The power runs did not vary the seed. The own power script ran on the final netlists of the trials and of the run at 0bee97f, not on the run at 6a9eaf8.

.. image:: pictures/routed_0bee97f.png
