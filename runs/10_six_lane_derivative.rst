Six-lane derivative
===================

Release 1.3 adds ``flameback_hdr_l6``, the RTL of ``rtl/`` at six lanes under a top of its own,
laid out on its own outline and signed off with its own configuration
(``signoff/flameback_hdr_l6.toml``, which includes the locked limits of the derivative). The
plan and its review are in the specification (Six-lane derivative) and the design review. The
derivative's RTL was frozen at 7ca9b52.

Changes
-------

- Synthesis no longer holds clock gates under ``dont_touch``, so a gate whose gated clock drives
  nothing goes (d450715). At 3, 5 and 6 lanes the band sweep's four single gates and the logic
  that only fed them leave the netlist (712 cells at six lanes), and the four-lane netlist is
  byte for byte that of release 1.0.
- ``make l6_rtl`` writes ``rtl/flameback_hdr_l6.sv`` from the four-lane top, and
  ``design_l6.json`` with the bench adapter ``tests/flameback_hdr_l6_dut.sv`` runs the locked
  bench on it at six lanes (7ca9b52).
- The derivative runs the block's stage scripts with ``flow/flameback_hdr_l6.mk`` into
  ``build/l6``, on the block's constraints (4b8af8e). ``scripts/bump_map.py`` writes its bump
  array into the sign-off configuration.
- The equivalence guide leaves out the first stage netlist (7afcdec), which settles the
  derivative's scan netlists (below).
- CI gains the derivative's function checks, its flow through placement with the early
  sign-off, the proof of its placed netlist and its floorplan check (97e887b), and the own
  measurements run on it (01ca024).

First build
-----------

The first build ran straight through from synthesis to the ECO stage on the outline that the
floorplan estimated from the synthesized netlist, 302.130 x 201.420 um. Global routing left no
overflow and detailed routing no violation, so no setting changed after it.

=====================  =======  =========  ========  =====================
stage                  cells    setup WNS  hold WNS  ``clk`` insertion
=====================  =======  =========  ========  =====================
synthesis              87,992
detailed placement     93,839   -3.1 ps
clock tree and repair  98,186   +15.1 ps   +10.0 ps  265.6 to 334.3 ps
global route           99,784   +9.8 ps    +9.5 ps   269.8 to 344.8 ps
detailed route         99,784   +14.2 ps   +9.9 ps   259.0 to 337.7 ps
=====================  =======  =========  ========  =====================

Against the trial layout at six lanes (7fe1c13), the four unused gates and their logic are gone
(88,704 to 87,992 cells after synthesis), the placed miss on the lanes' multiplies fell from
-11.6 to -3.1 ps, and the outline shrank from 302.4 x 201.7 um.

The review asked for the outline by the block's own rule, from the placement. That outline,
300.348 x 200.340 um, was laid out to global routing: it placed at 51.94% utilization and
+3.6 ps, but its clock tree reached 353.4 ps at global routing, over the limit of 350 ps,
against 344.8 ps on the estimate's outline. Its latest sink sat behind the stream sweep's unit
gate at the end of four buffer levels. The estimate's outline was kept (51.37% after placement,
within the floorplan check's band).

Equivalence
-----------

The trial's proof of the scan-stitched netlist at six lanes had ended undecided, and so did the
first build's (816 s). The cause was the guide of synthesis stage netlists: its first link was
refuted on lane 5's gradient read past the end of its queue word, the equivalence tool dropped the guide, and
the unguided search could settle the synthesized netlist (538 s) but no netlist with scan flops.
Leaving the first stage out of the guide proves the synthesized, scan-stitched and placed
netlists in about 35 s each (tools notes, Equivalence). The read is reached only at an odd
stream position, which ``make relax_lanes`` now rules out in every cycle at six lanes, with a bad
case.

Sign-off
--------

``signoff run signoff/flameback_hdr_l6.toml -j 8 --record`` in the working checkout at 97e887b
passed all 28 checks that apply, in 37 minutes, and wrote the derivative's 19 figures into
``runs/signoff.csv`` (excerpts in ``runs/excerpts_l6_97e887b.txt``)::

    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 131 of the die's 651 windows; --seed draws others
    PASS  lvs          7 of 7 items passed
    figures: ... setup_slack_ns=0.020122 hold_slack_ns=0.009078 ... die_area_um2=60855 ...
    SIGNOFF PASS flameback_hdr_l6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ==============================================
figure                                 derivative
=====================================  ==============================================
setup, SS, both modes                  +20.1 ps (lane 4, stage 4 to stage 5)
hold, FF, both modes                   +9.1 ps
port skew, ``clk``, SS                 12.3 ps (at most 44.5)
static drop                            VDD 1.78% (11.2 mV), VSS 1.67% (10.5 mV)
coverage                               98.97% of lines, 98.34% of branches
mutants                                27 of 30, 18 of 20 in control logic
DRC                                    no marker outside the stock classes
LVS                                    no short, no open of 106,123 nets
power (sign-off's own, with SRAMs)     48.8 mW at SS on the workload run
=====================================  ==============================================

Own measurements
----------------

On the routed derivative with its extracted parasitics (``make DESIGN_NAME=flameback_hdr_l6
measure`` with the final netlist, in the working checkout at 01ca024; the power runs on copies of
the same routed files):

::

    PASS slvt: 9.5% SLVT (at most 35%) of 99784 cells
    PASS clock_gating: 99.3% of 21915 flops behind a clock gate (at least 90%)
    scan_shift: PASS, 16 chains, 22951 bits compared
    four_state: PASS, 20621 checks of 8 control outputs, 22 register reads with known data
    PASS clk: 21527 sinks, max 337.7 ps against at most 350.0 ps, min 301.7 ps (SS)
    PASS srams: 10 of 10 SRAM clock pins on clk, at most 323.1 ps (SS)
    workload: 30.608 mW mean, 30.600 to 30.622 over the seeds (0.1% spread)
    partial: 18.752 mW mean, 18.742 to 18.762 over the seeds (0.1% spread)
    idle: 1.897 mW mean, 1.895 to 1.898 over the seeds (0.1% spread)
    FAIL partial: 61.3% of full load, 61.2% to 61.3% over 3 seed(s) (at most 60% with every seed)
    PASS idle: 6.2% of full load, 6.2% to 6.2% over 3 seed(s) (at most 15% with every seed)

The view check passed 4 of 4 on the derivative's views, and its bad case failed 4 of 4. The
seeding check passed all twelve runs, and its bad case trips the assertion one level below where
the locked makefile looks for it (``l6_seed_check_bad``).

Partial-load power
------------------

Partial load misses the specification's 60% at 61.3%. By class and unit on the routed layout
(seed 1, ``scripts/power_breakdown.py`` on the routed files), the relaxation engine draws 25.9 of the
30.6 mW at full load and 15.5 mW in partial load:

==============  ==========  ==========  ==================
class           full (mW)   partial     partial of full
==============  ==========  ==========  ==================
clock tree      6.51        3.92        12.8%
clock gates     0.34        0.22        0.7%
registers       13.27       7.64        25.0%
logic           10.49       6.97        22.8%
total           30.60       18.74       61.2%
==============  ==========  ==========  ==================

The engine's unit clock runs exactly half as often in partial load (45,580 against 22,794
edges), but a lane register's data input toggles 8,492 and 6,266 times, so data toggles per
active cycle are 1.48 times higher in partial load, against 1.02 with four lanes. Probes in the
RTL simulation traced this to the testbench's full-load content. The full-load run relaxes tiles
0 and 1 of a 68-pixel level 0, and tile 1 covers columns 56 to 119, of which 52 repeat pixel 67.
The stream sweep feeds the lanes along rows, so in those columns a lane sees one value for a whole
row, and its registers toggled 0.40 times as often as in tile 0 (0.83 with the band sweep, which
walks down the columns). The partial-load run relaxes one tile of the first kind only. Every SRAM
read in both runs hit a word written earlier in the run, so drawn contents play no part. With a
120-pixel level 0, so that tile 1 is textured, the same layout measured 54.1% (seed 1); that run
lies outside the locked testbench and also exceeds its 30,000-cycle limit.

No fix has been tried on the design, and the row ``l6_power`` stands in ``signoff/pending``.
Queues that do not shift would save about 4 mW at full load and 2.1 mW in partial load and raise
the ratio to about 62.5%, since the queues are mostly clock power, which already halves. An ECO
of the units that work in every slot (the candidates of the partial-load power ECO) and LVT leaf
clock buffers are estimated at about 60.3% and 60.7% each.

The placed netlist measured 69.3%, which does not stand for the layout. Before the clock tree
the stream sweep's unit gate drives 5,452 flops with a slew of 61.6 ns, and the power analysis
caps a pin's toggle rate at the inverse of its slew, so its registers drew the same clock power in
both runs.

Fresh clone
-----------

A fresh clone of 01ca024 beside the project's lock, with an empty build folder, ran ``make -j3
signoff NUM_THREADS=8`` (05:18 to 07:29) through the four-lane block, the release 1.0 netlist
comparison and release 1.1:

- Release 1.0: SIGNOFF PASS, 29 checks, the record among them. Own measurements 6 of 6, view
  check 4 of 4, and its bad case fails 4 of 4.
- ``release_netlist``: the four-lane netlist equals that of 19d0340 (401,519 lines, sha256
  3d31fbf0bc00).
- Release 1.1: SIGNOFF PASS, 30 checks. Own measurements 5 of 6, with the listed partial-load miss
  of 58.3% against its own 55%. View check 4 of 4, bad case 4 of 4, port traces 0 of 12 runs
  differ from 1.0.

Its make then started the derivative's part, which passed make's job server on only from
29c0d0b, so its power runs would have gone one at a time. That part was stopped, and the
derivative's part of ``make signoff`` ran in a second fresh clone, of 29c0d0b, which differs
from 01ca024 in that job server, the pending rows and documents: ``make -j3 DESIGN_NAME=flameback_hdr_l6
final views final_picture`` and then ``make -j3 l6_signoff NUM_THREADS=8`` once the first clone's
sign-off runs had ended:

- The derivative: SIGNOFF PASS, 29 checks, the record 21 of 21 among them, so the figures of the
  working checkout's run were rebuilt exactly. View check 4 of 4.
- Own measurements 5 of 6: cells, scan shift, four-state, insertion (337.7 ps at SS, SRAMs at
  most 323.1 ps) and the seeding check pass, and power gives the working checkout's figures to
  the microwatt (full 30.608 mW, partial 18.752 mW or 61.3%, idle 1.897 mW or 6.2%), so partial
  load misses as listed. The view check passes 4 of 4 and its bad case fails 4 of 4. The make
  exits non-zero on the listed miss alone.

``make lanes LANES_LIST="2 3 5 6"`` in the first clone passed all 48 runs.

``signoff run signoff/flameback_hdr.toml --release -j 8`` on the first clone's build: SIGNOFF
PASS, 29 checks, the record 21 of 21 and nothing open. ``signoff run signoff/flameback_hdr_eco.toml --release -j 8``: SIGNOFF PASS, 30 checks, the
record 21 of 21. ``signoff run signoff/flameback_hdr_l6.toml --release -j 8`` on the second
clone's build: SIGNOFF PASS, 29 checks, the record 21 of 21 and nothing open. Each ``--release``
run had the machine's sign-off to itself.

CI
--

``.ci/run`` in a fresh clone of 01ca024 with an empty HOME passed all 29 of its steps in 25.8
minutes, beside the fresh clones' sign-off runs and power simulations (load average up to 20 on
15 cores). Its function lane, the block's and the derivative's function checks one after the
other, took 25.6 minutes of it (664 s and 867 s), so bd55598 moves the derivative's function
checks to the lane of short checks. Then ``.ci/run`` in a fresh clone of 4e6bd07 with an empty HOME, with nothing else running,
passed all 29 steps in 12.5 minutes.

Not checked
-----------

- Partial-load power misses the specification's 60% (``l6_power``), and no fix was tried.
- The derivative's views were not used in a chip-level run, and its drop was judged only with
  the bump positions of the integration notes.
- The DRC deck ran on 131 of 651 windows, and LVS traced metal and vias to the cells' pins
  without extracting devices.
