Release 1.0
===========

Release 1.0 is the design at 19d0340, with the hand-off views and their check, the bench at other lane counts, the proof of the seeding line index and the mutant proofs in place. Nothing that synthesis, the layout stages or the sign-off read has changed since d895ea4, so the layout is the same. Both runs below were made in a fresh clone of 19d0340 beside the project's lock, with an empty build folder.

Runs
----

``make -j2 signoff SIGNOFF_ARGS=--record NUM_THREADS=8`` rebuilt everything from synthesis, wrote the views, ran the sign-off, the own measurements, the power view and the view check with its bad case. The flow took 5 minutes to the GDS, the further views 4, and the sign-off 54. The record it wrote equals the committed ``runs/signoff.csv`` figure for figure. Its routed DEF and its picture are byte-identical to those of d895ea4.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 1286 s
    PASS  ir           2 of 2 items passed, 2637 s
    PASS  drc          3 of 3 items passed, 2946 s
            note: the deck ran on 107 of the die's 532 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2955 s
    PASS  routing      6 of 6 items passed, 2986 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS flameback_hdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own measurements, the power view and the view check of the same run::

    PASS slvt: 5.4% SLVT (at most 35%) of 67214 cells: 3609 SLVT, 10298 LVT, 53307 RVT, 0 other
    PASS clock_gating: 99.1% of 17029 flops behind a clock gate (at least 90%)
    scan_shift: PASS, 16 chains, 18077 bits compared
    four_state: PASS, 20621 checks of 8 control outputs, 22 register reads with known data
    PASS clk: 16641 sinks, max 320.9 ps, min 289.7 ps, mean 303.0 ps, skew 31.2 ps (at most 350.0 ps)
    PASS partial: 59.3% of full load (at most 60%), 8.221 against 13.866 mW
    PASS idle: 8.0% of full load (at most 15%), 1.108 against 13.866 mW
    PASS seed_check
    measure: 0 of 6 failed
    PASS lef: die 275.562 x 183.6 um, 691 pins on their edge and layer as in the DEF, VDD and VSS on the M9 straps
    PASS liberty: 691 ports in both files, 29 of them without some arc as listed
    PASS sdc: 5544 port slacks within 0.31 ps of the project's constraints (at most 1)
    PASS chains: 16 chains, 17029 flops and lockup latches in the order that the scan shift reads
    check_views: 4 passed, 0 failed

On its bad case, a copy of the views with one fault for each item (``make views_bad``), the check failed on all four, as it must::

    FAIL lef: cfg_req is [('M5', 103776, 0, 103800, 84)] in the LEF and [('M5', 103728, 0, 103752, 84)] in the DEF
    FAIL liberty: cfg_req has no hold_rising arc to a clock in build/flow/view_check/bad/views/flameback_hdr_slow.lib
    FAIL sdc: func at slow: setup slack of flow_in_tdata[0] is 188.209564 against 193.32869 ps
    FAIL chains: chain 3 position 100: u_seq.next_x[3]$_DFFE_PP_ in the view, u_seq.next_iterations[3]$_DFFE_PP_ in the shift
    check_views: 0 passed, 4 failed

The whole ``make signoff`` took 110 minutes on a machine shared with other runs, and exited 0.

Then ``signoff run signoff/flameback_hdr.toml --release -j 8`` on the same build, with its own output folder:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 1362 s
    PASS  ir           2 of 2 items passed, 2358 s
    PASS  drc          3 of 3 items passed, 3162 s
            note: the deck ran on 107 of the die's 532 windows; --seed draws others
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS flameback_hdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 53 minutes, partly beside the measurements of the first run. Every recorded figure equalled the record that the first run wrote, and nothing was open.

=====================================  ==================================
figure                                 value
=====================================  ==================================
setup slack, worst mode and corner     +20.4 ps
hold slack, worst (FF)                 +9.8 ps
port skew                              12.8 ps
placed cells (no taps or fill)         67,214
utilization after routing              53.5%
die area (goal at most 50,593.2)       50,593.18 um²
power of the workload run              31.99 mW
coverage                               99.5% of lines, 98.6% of branches
mutants caught                         28 of 30; 18 of 20 in control
DRC markers outside the stock classes  0 in 107 windows
static drop                            VDD 0.87%, VSS 1.52%
insertion delay, clk, SS; FF           289.7 to 320.9 ps; 185.2 to 212.7 ps
power, partial load; idle              59.3%; 8.0% of full load (estimates)
=====================================  ==================================

Before and after
----------------

==================  ===========================  =========================================
item                d895ea4                      19d0340
==================  ===========================  =========================================
sign-off            SIGNOFF PASS, 28 checks      SIGNOFF PASS, 28 checks; release PASS, 29
outline goal        not in the limits            met, 50,593.18 um²
lane counts run     4                            2 to 6; 3, 5 and 6 miss
seeding line index  argued                       proved, and asserted in the own runs
surviving mutants   4 argued                     2 proved equal, 2 argued
hand-off views      Liberty, LEF, netlist, SPEF  all ten, checked against the layout
CI steps            9                            13
==================  ===========================  =========================================

Weaknesses and what was not checked
-----------------------------------

- LANES 3, 5 and 6 miss the iteration limit, which stays open in ``signoff/pending`` under a key of the project's own. The sign-off runs the bench at LANES 4 only.
- Partial load keeps 0.7 points of margin, and the power figures rest on the abstract SRAM models (Release bars and power margin, Power breakdown).
- Mutants 1 and 107 stay undecided and argued from the RTL.
- The DRC deck ran on 107 of the die's 532 windows, and LVS traced metal and vias without extracting devices.
- The view check's port slacks include ports that have no timing path, the unread inputs, for which the timer gives a figure that is not a path slack; the check only shows that both sets of constraints give the same one.
- The views were not used in a chip-level run.

.. image:: pictures/routed_19d0340.png
