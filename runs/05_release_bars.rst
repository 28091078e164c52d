Release bars and power margin
=============================

The whole sign-off passed at d895ea4. We held that result to the release bars, with the outline goal of the locked limits copied in at f2c3b0c (``die_area_um2`` at most 50,593.2 um², fixed at RTL freeze), and broke the three power figures down to see how much margin partial load has and what moves it.

Release run (f2c3b0c)
---------------------

The design was built from an empty build folder (``make final views final_picture BUILD_DIR=build/rel NUM_THREADS=8``, 6 minutes). Its routed DEF, ECO database and GDS were identical to those of the run at d895ea4, since no input of the flow changed. ``make signoff BUILD_DIR=build/rel SIGNOFF_ARGS=--release NUM_THREADS=8`` then ran in a fresh clone of f2c3b0c, 105 minutes in all on a loaded machine, the own measurements included.

Beyond a whole run, ``--release`` compares the main figures with ``runs/signoff.csv`` (the record check, within 2%), lets no row of ``signoff/pending`` keep a failing check open, leaves out the mutants caught only by extra benches, and plants the faults marked for releases. The project has no extra bench and no fault, and its pending list held no sign-off row. The DRC deck ran on the same share of windows as in a whole run.

::

    PASS  slack        42 of 42 items passed, 2210 s
    PASS  ir           2 of 2 items passed, 3252 s
    PASS  routing      6 of 6 items passed, 3375 s
    PASS  mutants      2 of 2 items passed, 3632 s
    PASS  drc          3 of 3 items passed, 3639 s
            note: the deck ran on 107 of the die's 532 windows; --seed draws others
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS flameback_hdr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The goals now include the outline, at 50,593.18 um² against at most 50,593.2. Every recorded figure equalled its record. The lock check had nothing to compare in the clone, which lies outside the project's own folder, so it printed N/A there. In the working copy ``signoff lock`` passed, and CI runs it on every landing. The own measurements of the same run all passed with the figures of d895ea4 (partial load 59.3%, idle 8.0%, insertion 289.7 to 320.9 ps at SS, 16 chains shifted, four-state clean).

Power breakdown
---------------

``make power_breakdown`` reads each run's activity and the extracted parasitics at SS again, gives every cell's power, and sums it by class and by unit (c173426, on the routed design of d895ea4). Clock-tree cells are buffers and inverters that a clock reaches. Synthesis keeps the unit in the names of registers and clock gates only, so every other cell is counted in the unit that most of its loads belong to. The SRAMs are not in these figures.

=============  ==========  ========  ======  ================
class (mW)     full load   partial   idle    partial, points
=============  ==========  ========  ======  ================
clock tree     4.220       2.730     0.640   19.7
clock gates    0.275       0.166     0.043   1.2
registers      6.395       3.567     0.197   25.7
other logic    2.975       1.758     0.228   12.7
total          13.866      8.221     1.108   59.3
of it leakage  0.782       0.830     0.861   6.0
=============  ==========  ========  ======  ================

======================  =========  =======  =====  ===============
unit (mW)               full load  partial  idle   partial, points
======================  =========  =======  =====  ===============
relaxation              9.389      5.131    0.280  37.0
normalize, gradient     1.016      0.783    0.185  5.6
warp and merge          0.627      0.285    0.085  2.1
infill                  0.409      0.204    0.088  1.5
pyramid skid buffer     0.312      0.314    0.012  2.3
seeding                 0.294      0.290    0.101  2.1
flow-in skid buffer     0.374      0.211    0.011  1.5
sequencer               0.222      0.223    0.039  1.6
cells at the SRAM pins  0.465      0.356    0.014  2.6
the rest                0.757      0.422    0.292  3.0
======================  =========  =======  =====  ===============

A partial-load point is 0.139 mW. Relaxation gives 37.0 of the 59.3 points. It draws 54.6% of its full-load power, more than half, because its registers, clock branches and leakage do not stop in the slots without iterations (0.28 mW when idle). The other 22.3 points come from work that partial load does not halve: normalize and gradient takes the pyramid packet of every tile, relaxed or not, seeding and the sequencer run in every slot, and leakage alone is 6.0 points. Merge is off in partial load, which saves what it can: warp, merge and infill fall from 1.036 to 0.489 mW.

The SRAM models' pin loads move the ratio little. ``make power_pin_loads`` took the three runs again with every SRAM pin capacitance halved and doubled:

==================  ==========  ========  ============
SRAM pin loads      full load   partial   partial/full
==================  ==========  ========  ============
half                13.792      8.158     59.2%
as modelled         13.866      8.221     59.3%
double              14.020      8.354     59.6%
==================  ==========  ========  ============

The abstract models also set the read data, whose activity reaches the lane registers and multipliers. Both runs read the same fields per iteration, so that activity moves both figures in the same proportion, but its size is not known. Every way we found to take the partial-load ratio down needs an RTL change (gating normalize and gradient in tiles without iterations, or the pyramid skid buffer), so no reduction was taken, and the 0.7 points of margin stand as a risk in the README.

Weaknesses and what was not checked
-----------------------------------

- The release run used the figures of the record made at d895ea4 and changed nothing in the layout, so it shows that the signed-off design passes the release bars, not that a new layout does.
- The unit of a cell other than a register or clock gate is inferred from its loads, and a trunk buffer of the clock tree counts in the unit that most of its sinks belong to.
- The read-data activity of the SRAM models is not bounded.

.. image:: pictures/routed_d895ea4.png
