Release 1.1
===========

Release 1.1 is release 1.0 with a functional ECO that takes back partial-load power (Partial-load
power ECO). The RTL change is the two patches in ``eco/``, applied by make to a copy of the frozen
RTL, and the layout change is the ECO stage on release 1.0's routed database as make rebuilds it.
Neither synthesis, placement nor the clock tree of the block is run again. The runs below were
made in a fresh clone of f687d1c beside the project's lock, with an empty build folder.

Cause
-----

Partial load relaxes every other tile and does no merge, but release 1.0 drew 59.3% of its
full-load power there, on the activity of drawn register and SRAM contents. The parts that do
not halve are the frame-gated clock tree, leakage, normalize and gradient with the pyramid skid
buffer, which take every tile's packet, and the warp and merge side, whose packet gates and
window memories ran on the frame clock in every cycle of a frame.

Change
------

Three attempts were made against the 55% target of 1.1:

- The flow and mosaic packet gates of warp and merge on that unit's clock (86 registers): 58.9%.
- Threshold swaps of cells off the clock tree that keep 60 ps of setup slack: 58.6%.
- The four window memories on the unit clock of warp and merge: 58.3%.

The third needed two layouts. The first put the memory clock pins directly on leaves of the unit
branch, and the ECO configuration's sign-off failed its clock slew check at the typical corner
(0f21f65)::

    FAIL  clocks       14 of 16 items passed, 950 s
            fail slew/func/TT: 76.044 ps (at most 60), u_warp_merge.port_addr[18]$_DFF_P_/CLK; 22 of 17031 pins over
    SIGNOFF FAIL flameback_hdr-eco (not signed off): 28 passed; failed: clocks

A ``BUFx4`` leaf cannot drive a macro clock pin. In f687d1c each memory keeps the ``BUFx12`` that
drives it alone in 1.0, and the buffer's input moves to the nearest leaf instead.

ECO size
--------

From the ECO stage's report (``12_eco``) of the fresh build, with the goals of the ECO's
configuration:

===================================  =======  =====
figure                               ECO run  goal
===================================  =======  =====
clock pins moved                     90
cells added (hold buffers)           246      350
cells removed (frame leaf buffers)   2        4
cells resized (threshold swaps)      4,882    5,500
start cells moved                    0        0
nets routed again                    528      700
===================================  =======  =====

The sign-off's frozen check found no change to ports, pins, pin order, outline, clock tree or
placement outside the cells that ``except`` names, and no name in ``except`` that matches no
change. Its own count of resized cells is 4,907 and of nets routed again 526.

Runs
----

``make -j3 signoff SIGNOFF_ARGS=--record ECO_SIGNOFF_ARGS=--record NUM_THREADS=8`` rebuilt release
1.0, ran its sign-off, own measurements, power view and view check, then applied the ECO to the
rebuilt database and ran the same for 1.1 with the port traces. It took 107 minutes. Release 1.0
gave SIGNOFF PASS with 28 checks passed and figures equal to its record. The ECO configuration::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 271 s
    PASS  equiv        6 of 6 items passed, 357 s
    PASS  lvs          7 of 7 items passed, 465 s
    PASS  slack        42 of 42 items passed, 470 s
    PASS  clocks       16 of 16 items passed, 1151 s
    PASS  mutants      2 of 2 items passed, 1215 s
    PASS  drc          3 of 3 items passed, 1230 s
            note: the deck ran on 107 of the die's 532 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 1238 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS flameback_hdr-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own measurements on the ECO netlist passed except the partial-load target of 1.1, which is
listed in ``signoff/pending`` (``eco_power``), so ``make signoff`` exited non-zero on it alone::

    PASS slvt: 4.3% SLVT (at most 35%) of 67458 cells
    PASS clock_gating: 99.1% of 17029 flops behind a clock gate (at least 90%)
    PASS clk: 16641 sinks, max 339.4 ps (u_sram_w0.u_macro/clk), min 279.3 ps, skew 60.1 ps (at most 350.0 ps)
    FAIL partial: 58.3% of full load, 58.3% to 58.3% over 3 seed(s) (at most 55% with every seed), missed with seed 1, 2, 3
    PASS idle: 8.2% of full load, 8.2% to 8.2% over 3 seed(s) (at most 15% with every seed)
    PASS workload_rise: 13.597 mW against 13.914 mW before, -2.28% (at most +1%)
    PASS idle_rise: 1.119 mW against 1.215 mW before, -7.96% (at most +1%)
    measure: 1 of 6 failed
    check_views: 4 passed, 0 failed
    port_traces: 0 of 12 runs differ, 0 benches failed

The view check's bad case failed on all four items on both releases, as it must, and the window
clock check held in every port-trace run.

``signoff run signoff/flameback_hdr_eco.toml --release -j 8`` on that build, with its own output folder, took 23 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 251 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS flameback_hdr-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every recorded figure equalled the record that the first run wrote, and no sign-off check was
open. The row ``eco_power`` of ``signoff/pending`` belongs to the project's own power
measurement, which the sign-off does not run.

Before and after
----------------

==================================  ==============  ==============
figure                              release 1.0     release 1.1
==================================  ==============  ==============
full load, three seeds              13.914 mW       13.597 mW
partial load                        8.254 mW        7.927 mW
partial load, of full               59.3%           58.3%
idle                                1.215 mW        1.119 mW
idle, of full                       8.7%            8.2%
setup slack, worst mode and corner  +20.4 ps        +19.6 ps
hold slack, worst (FF)              +9.8 ps         +9.9 ps
insertion delay, clk, SS            289.7-320.9 ps  279.3-339.4 ps
insertion delay, clk, FF            185.2-212.7 ps  179.2-216.5 ps
port skew                           12.8 ps         19.7 ps
static drop, VDD and VSS            0.87%, 1.52%    0.86%, 1.52%
routed cells (no taps or fill)      67,214          67,458
==================================  ==============  ==============

The power breakdown of seed 1 by class of cell and by unit (``make power_breakdown`` on both
builds; the unit table shows the units that changed and the largest):

============================  ========  ========  ========  ========  ========  ========
part (mW, seed 1)             full 1.0       1.1  part 1.0       1.1  idle 1.0       1.1
============================  ========  ========  ========  ========  ========  ========
clock tree                       4.220     4.129     2.730     2.620     0.640     0.640
clock gate                       0.275     0.275     0.166     0.166     0.043     0.043
register                         6.424     6.309     3.575     3.453     0.193     0.179
logic                            2.995     2.884     1.783     1.688     0.339     0.256
total                           13.914    13.597     8.254     7.928     1.216     1.118
of which leakage                 0.787     0.712     0.845     0.766     0.969     0.872
============================  ========  ========  ========  ========  ========  ========

============================  ========  ========  ========  ========  ========  ========
part (mW, seed 1)             full 1.0       1.1  part 1.0       1.1  idle 1.0       1.1
============================  ========  ========  ========  ========  ========  ========
``u_relax``                      9.409     9.317     5.146     5.081     0.372     0.334
``u_norm_grad``                  1.016     0.967     0.783     0.732     0.185     0.169
``u_warp_merge``                 0.635     0.498     0.292     0.132     0.093     0.085
``u_infill``                     0.413     0.405     0.208     0.200     0.092     0.084
``u_skid_pyr``                   0.312     0.311     0.314     0.313     0.012     0.011
``u_seed``                       0.294     0.284     0.290     0.284     0.102     0.088
``u_seq``                        0.223     0.272     0.223     0.273     0.041     0.040
``u_sram_w0``                    0.021     0.006     0.019     0.001     0.001     0.001
``u_sram_w1``                    0.021     0.006     0.019     0.001     0.001     0.001
``u_sram_w2``                    0.021     0.005     0.019     0.001     0.001     0.001
``u_sram_w3``                    0.021     0.006     0.019     0.001     0.001     0.001
============================  ========  ========  ========  ========  ========  ========

Warp and merge falls by 0.16 mW in partial load, from its packet gates (first attempt), and the
window memories' clock by 0.07 mW (third attempt). Leakage falls by 0.08 to 0.10 mW in every run
from the threshold swaps (second attempt). Relaxation and the frame-gated clock tree, which make
most of partial load, are unchanged. ``u_seq`` gains 0.05 mW because the breakdown puts a clock
buffer in the unit that most of its loads belong to, and the frame-tree buffers above the moved
sinks now count there.

Layout
------

.. image:: pictures/routed_eco_f687d1c.png

Red circles mark the 246 added cells, blue the 90 moved clock pins (86 registers and the four
memory clock buffers), orange the two removed leaf buffers. The 4,882 threshold swaps are not
marked. The hold buffers sit mostly in the channel between the window memories and around the
packet gates.

DRC windows
-----------

The sign-off's DRC ran on 107 of the die's 532 windows, as it draws them. 102 of those windows
hold ECO cells (``scripts/eco_windows.py`` on the ECO's cell list and the sign-off's drc folder)::

    kind          cells  in a drawn window
    added           246                 96
    clock_sink       90                 29
    removed           2                  1
    threshold      4882               2860

No marker outside the stock classes was found in any drawn window, so 96 of the 246 added cells
and 29 of the 90 re-clocked cells were covered by the deck. The other 150 added cells and 61
re-clocked cells lie in windows that this draw did not take, and the DRC of those was not run.

What failed or went unchecked
-----------------------------

- The 55% partial-load target of 1.1 is missed by all three attempts (best 58.3%), and stays in
  ``signoff/pending``. Release 1.1 goes on from the routed database of the third attempt.
- The first layout of the third attempt failed the clock slew, as above.
- The DRC of windows outside the sign-off's draw, and any device-level LVS, were not run.
- Power figures rest on the abstract SRAM models and are estimates.
