Power grid mesh and whole sign-off run
======================================

The run at 0bee97f left only the static drop open, and the project's own equivalence proof gave no answer in CI. Both were taken up on the frozen RTL, with no RTL change. A whole run of ``make signoff SIGNOFF_ARGS=--record NUM_THREADS=8`` at d895ea4 then rebuilt the design from synthesis in a fresh build/flow and ended in SIGNOFF PASS.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 28 36 18 18

   * - change
     - cause
     - before
     - after
   * - the equivalence job lets an x of the reference take any value, and a check fails it on any x source but the known ones (a8d9c98, c5631f3)
     - the seeding line buffer's read past its 17 entries is x in the reference; with every x free the proof found no relation between the registers
     - no answer at 300, 900 and 1200 s (0bee97f)
     - equivalent in 38 s (``make equiv``, build/mesh); CI 9 of 9 steps on a fresh clone of c5631f3
   * - rails' via stacks end on M7 straps, and M8 straps run across the core (d895ea4)
     - stacks to M9 could not pass a horizontal M8 strap, so M8 ran only over the macros, and macros with no bump column of one rail above them were fed sideways through the rails and the ring
     - VDD 3.14%, VSS 3.83% at the window SRAMs (0bee97f)
     - VDD 0.87%, VSS 1.52% (this run)

How the grid change was found
-----------------------------

The drop report put the worst points at the window SRAMs. A look at the power-grid stage alone, in a scratch folder and outside the flow, with the stated macro powers, the rest of the load spread over the tap cells and the sign-off's bump points, guided the change; its figures decided nothing by themselves. With the window SRAMs' power set to zero, its drop at W1 on VDD fell from 19.4 to 5.9 mV. The macro current was spread evenly over the supply bars, so the local vias were not the cause: the M9 straps over W1 carry no VDD bump, and the macro's M8 straps ended at its edge. Denser M5 straps over the macros changed W1 by 1 mV. With the stacks ending on M7 straps and M8 straps across the core, the same look gave 0.71% on VDD and 1.26% on VSS.

On routed trials in their own build folders, with ``--only`` runs of the sign-off:

.. list-table::
   :header-rows: 1

   * - figure
     - M7 every 10.8 um (build/mesh)
     - M7 every 5.4 um (build/mesh2)
   * - drop, VDD
     - 2.47%, at a clock buffer at a channel row end, 8.5 um of M2 rail from its stack
     - 0.87%
   * - drop, VSS
     - 1.81%
     - 1.52%
   * - setup slack, SS
     - +21.5 ps
     - +20.4 ps
   * - hold slack, FF
     - +9.2 ps
     - +9.8 ps
   * - grid, electrical, slack
     - pass
     - pass
   * - DRC, 107 of 532 windows
     - pass
     - in the whole run below

The 5.4 um pitch was taken. The committed flow reproduced build/mesh2 exactly (the same ECO report and final DEF at 8 threads). The straps took 4.8% of the global router's M7 capacity, and routing used 6.1% of the rest.

Whole run (d895ea4)
-------------------

SIGNOFF PASS, written to runs/signoff.csv::

    PASS  grid         7 of 7 items passed, 352 s
    PASS  equiv        6 of 6 items passed, 452 s
    PASS  lvs          7 of 7 items passed, 631 s
    PASS  electrical   13 of 13 items passed, 1162 s
    PASS  slack        42 of 42 items passed, 1166 s
    PASS  ir           2 of 2 items passed, 1895 s
            pass drop/VDD: 0.86619 % (at most 3), 5.46 mV at _073222_ (118.935, 84.51)
            pass drop/VSS: 1.5211 % (at most 3), 9.58 mV at clkbuf_0_gate_clknet5719 (163.674, 147.42)
    PASS  drc          3 of 3 items passed, 2060 s
    PASS  mutants      2 of 2 items passed, 2118 s
    PASS  routing      6 of 6 items passed, 2169 s
    SIGNOFF PASS flameback_hdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ==================================
figure                                 value
=====================================  ==================================
setup slack, worst mode and corner     +20.4 ps
hold slack, worst (FF)                 +9.8 ps
port skew                              12.8 ps
placed cells (no taps or fill)         67,214
utilization after routing              53.5%
power of the workload run              31.99 mW
coverage                               99.5% of lines, 98.6% of branches
mutants caught                         28 of 30; 18 of 20 in control
DRC markers outside the stock classes  0 in 107 windows
static drop                            VDD 0.87%, VSS 1.52%
=====================================  ==================================

Own measurements
----------------

On the final netlist of the run at d895ea4 with its extracted parasitics, at SS::

    workload: 13.866 mW of standard cells, parasitics extracted, 283719 of 283728 pins annotated
    partial: 8.221 mW of standard cells, parasitics extracted, 283719 of 283728 pins annotated
    idle: 1.108 mW of standard cells, parasitics extracted, 283719 of 283728 pins annotated
    PASS partial: 59.3% of full load (at most 60%), 8.221 against 13.866 mW
    PASS idle: 8.0% of full load (at most 15%), 1.108 against 13.866 mW
    PASS clk: 16641 sinks, max 320.9 ps (u_seed.current[107]$_DFF_P_/CLK), min 289.7 ps (u_warp_merge.s6_br[0]$_DFF_P_/CLK), mean 303.0 ps, skew 31.2 ps (at most 350.0 ps)
    PASS slvt: 5.4% SLVT (at most 35%) of 67214 cells
    PASS clock_gating: 99.1% of 17029 flops behind a clock gate (at least 90%)
    scan_shift: PASS, 16 chains, 18077 bits compared
    four_state: PASS, 20621 checks of 8 control outputs
    measure: 0 of 5 failed

=====================================  ===============================================
figure                                 value
=====================================  ===============================================
insertion delay, clk, SS; FF           289.7 to 320.9 ps; 185.2 to 212.7 ps
insertion delay, SRAM clock pins, SS   296.6 to 310.4 ps
insertion delay, cfg_clk, SS           134.8 to 144.7 ps
power, full load                       13.866 mW (estimate, abstract SRAM models)
power, partial load; idle              59.3%; 8.0% of full load
=====================================  ===============================================

Weaknesses and what was not checked
-----------------------------------

- Partial load is 0.7 points under its limit (59.3%). The clock tree is the largest share that does not halve with the relaxation, and the abstract SRAM models set the read data.
- The equivalence proof in CI lets an x of the reference take any value. It rests on the argument that the reset clears the seeding line buffer's index and the index wraps after entry 16; the proof does not show that, and no bench assertion checks it.
- The drop figures rest on the stated SRAM powers and the bump positions assumed in the integration notes. The kit's LEF gives M8 and M9 no resistance, so the drop rests on the sign-off's own values for them.
- The DRC deck ran on 107 of the die's 532 windows, drawn by the sign-off. Two more draws on the same layout (``--only drc --seed 2`` and ``--seed 3``, each with its own ``--out``) also passed, with no marker outside the stock classes in their 107 windows each; how far the three draws overlap was not worked out. LVS traced metal and vias to the cells' pins without extracting devices, since the kit has no LVS deck.
- Four mutants survive, the four that the verification notes argue from the RTL (Mutants).

.. image:: pictures/routed_d895ea4.png
