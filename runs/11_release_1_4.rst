Release 1.4: power frames
=========================

Release 1.4 replaces the testbench frames from which the power of every configuration is
measured. The earlier full-load run relaxed tiles 0 and 1 of a 68x16 level 0, and tile 1 covered
columns 56 to 119, of which 52 repeat the level's last pixel, so it was not a full load of the
block (Six-lane derivative, Partial-load power). The design and the layouts are those of releases
1.0, 1.1 and 1.3, unchanged (pictures ``runs/pictures/routed_19d0340.png``,
``routed_eco_f687d1c.png`` and ``routed_l6_4b8af8e.png``), and the fresh clone below rebuilt them
with sign-off figures equal to their records. The specification's targets are unchanged.

Changes
-------

- The plan of the power frames in the specification (Power frames) and the verification notes
  (Power runs), first with two frames (54b3daf) and after its review with one (63e70d7).
- The seeding check's bad case finds the assertion behind the bench adapter too (40cea4d).
  ``make seed_check_bad`` stopped on it at ``fb_tb.dut.u_seed`` in the four-lane block and at
  ``fb_tb.dut.dut.u_seed`` in the derivative, and the row ``l6_seed_check_bad`` went.
- Testbench runs ``power_full``, ``power_partial`` and ``power_idle``, their five bad inputs and
  ``make power_frames_bad`` (8fc1fb3).
- The power measurement runs them, and the power check reads one set of frames by role
  (4089ec5). The power view names its frames, and ``scripts/power_reweight.py`` estimates the
  ratios at the proportions of 1080p60 (619a3ae). ``signoff/pending`` goes (f03556d).

Frame plan and review
---------------------

The first plan used two frames of two slots each: full load on a 120x32 level 0, partial load
on a 64x32 level 1 without iterations and a 64x32 level 0. A reviewer who had no part in it got
the requirements and the specification's schedule and power sections, worked the cases through
it and ran the power runs at 2, 4 and 6 lanes. Six findings are in the design review (Power
frames). The reviewer found a single frame that serves both loads, a level 1 without iterations
followed by the two-tile level 0, which the plan had ruled out, and showed that the two-frame
plan's relaxation in partial load differed from full load's in its halo column and flow field.
The reviewer also showed that the plan had the direction of setup wrong: the tile without
iterations leaves the gradient pass still, so the larger setup share of the frames lowers the
partial-load ratio, and with the merge it can flatter partial load. The plan now uses the single
frame, gives the direction of every proportion, and the ratio is also estimated at the
proportions of 1080p60 below.

Padding share. At 960x540, level 0 has 391 tiles of 2,048 pixels, and 17 x 20 x 64 = 21,760 of
the 800,768 tile pixels lie past the edge (2.72%), all in the last tile row. Both relaxed tiles
of the power frame have 0 of 2,048, which the bench checks before every loaded run.

Cycles of the power runs
------------------------

``make lanes LANES_LIST="2 3 4 5 6"`` ran every run at every count, on the bench of 8fc1fb3:

=====  ==========  ============  ===============  ===============  ============
lanes  iterations  power_full    power_partial    power_idle       slot margin
=====  ==========  ============  ===============  ===============  ============
2      6           29,006        29,006           19,901           1,101
4      13          29,006        29,006           19,901           505
6      20          29,006        29,006           19,901           197
=====  ==========  ============  ===============  ===============  ============

Every slot lasted 9,600 cycles (9,603 for slot 0 from the first pyramid beat), so the windows are
19,200 cycles for full load and idle and 19,203 for partial load. Three and five lanes (10 and 16
iterations) passed the same way. The slot margin is the period less the relaxed slot's work, 2,283
cycles of setup and the iterations. ``make power_frames_bad`` saw all ten bad inputs fail with
their own messages.

Power before and after
----------------------

Standard cells at SS on the routed layouts with their extracted parasitics, the mean over three
seeds, estimates because the SRAMs are abstract models. The earlier frames' figures are those
measured in their releases (runs Release 1.0, Release 1.1, Six-lane derivative), and the power
frame's were measured in the working checkout on the routed layouts of release 1.0, 1.1 and 1.3
and again in the fresh clone below, equal to the microwatt.

==============  ==============  ==============  ==============  ==============  ==============  ==============
run             1.0, earlier    1.0, frame      1.1, earlier    1.1, frame      derivative,     derivative,
                                                                                earlier         frame
==============  ==============  ==============  ==============  ==============  ==============  ==============
full load       13.914          17.171          13.597          16.871          30.608          35.235
partial load    8.254 (59.3%)   9.502 (55.3%)   7.927 (58.3%)   9.160 (54.3%)   18.752 (61.3%)  19.022 (54.0%)
idle            1.215 (8.7%)    1.217 (7.1%)    1.119 (8.2%)    1.120 (6.6%)    1.897 (6.2%)    1.899 (5.4%)
==============  ==============  ==============  ==============  ==============  ==============  ==============

Every seed meets every target on the power frame, and the spread over the seeds is at most 0.2%.
Release 1.1 meets its own 55% (``eco_power``, 54.3% with every seed), full load and idle fall by
1.75% and 7.95% against 1.0, and the derivative meets 60% (``l6_power``, 54.0% with every
seed). Both rows of ``signoff/pending`` were removed, and no design change was needed. The
figures of the earlier frames stay in their run records as measured.

Breakdown by class
------------------

Seed 1, ``make power_breakdown`` on each routed layout, in mW, with partial load as a share of
full load:

===========  ======================  ======================  ======================
class        1.0 full, partial       1.1 full, partial       derivative full, partial
===========  ======================  ======================  ======================
clock tree   4.365, 2.799 (16.3%)    4.304, 2.689 (15.9%)    6.496, 3.898 (11.1%)
clock gates  0.287, 0.163 (0.9%)     0.287, 0.163 (1.0%)     0.359, 0.226 (0.6%)
registers    7.584, 4.038 (23.5%)    7.489, 3.915 (23.2%)    14.659, 7.718 (21.9%)
logic        4.934, 2.504 (14.6%)    4.789, 2.394 (14.2%)    13.707, 7.171 (20.4%)
total        17.171, 9.503 (55.3%)   16.871, 9.160 (54.3%)   35.221, 19.012 (54.0%)
===========  ======================  ======================  ======================

The relaxation engine draws 10.87 of 17.17 mW at full load in 1.0 and 28.83 of 35.22 mW in the
derivative, and 52.7% and 52.5% of that in partial load, close to the half that its iterations
run. Full load rose against the earlier frames because the two relaxed tiles are textured and
the merge of a 60x32 core runs in the window. Both relaxed tiles are textured, so the
derivative's stream sweep toggles alike in both relaxed slots.

Ratio at the proportions of 1080p60
-----------------------------------

``scripts/power_reweight.py`` scales each unit's power above idle by the share of cycles in
which its work runs at 1080p60 against the frame: relaxation 91.6% of a slot against 71.0% (92.8%
and 74.2% with six lanes), setup and flow out 6.4% against 23.8%, the merge 16.6% of a slot
against 42.7% of the full-load window. It is an estimate from one seed's breakdown, not a
measurement:

===========  ==============  ====================
design       on the frame    at 1080p60, estimate
===========  ==============  ====================
1.0          55.3%           54.9%
1.1          54.3%           54.4%
derivative   54.0%           53.4%
===========  ==============  ====================

The review's concern that the frame flatters partial load does not show in these estimates: the
larger setup and merge shares lower the ratio, and the smaller relaxation share raises it, by
about as much.

Sign-off in a fresh clone
-------------------------

A fresh clone of 4089ec5 beside the lock, with an empty build folder, ran
``make -j3 signoff SIGNOFF_FOLLOWERS="release_netlist eco_signoff" NUM_THREADS=8`` and then
``make -j3 l6_signoff NUM_THREADS=8``, the derivative's part of ``make signoff`` in a second
command, so that a design change of the derivative could have followed the measurement. None was
needed. Both blocks were built from synthesis to GDS. Excerpts are in
``runs/excerpts_1_4_4089ec5.txt``.

=============================  ==========================================================
step                           result
=============================  ==========================================================
release 1.0 sign-off           SIGNOFF PASS (29 checks, record 21 of 21)
own measurements, 1.0          6 of 6, power 55.3% and 7.1% with every seed
view check, 1.0                4 of 4, bad case 0 of 4
four-lane netlist              equal to 19d0340's (401,519 lines)
release 1.1 sign-off           SIGNOFF PASS (30 checks)
own measurements, 1.1          6 of 6, power 54.3% (own 55%) and 6.6%, full load -1.75%
                               and idle -7.95% against 1.0
port traces                    0 of 12 runs differ
derivative sign-off            SIGNOFF PASS (29 checks, record 21 of 21)
own measurements, derivative   6 of 6 (5 of 6 in release 1.3), power 54.0% and 5.4%
=============================  ==========================================================

Every power result of the three configurations equals the working checkout's, seed by seed. Then
``signoff run --release`` ran on each configuration in the fresh clone, one at a time:

- release 1.0: SIGNOFF PASS, 29 checks, record 21 of 21, 21 minutes;
- release 1.1: SIGNOFF PASS, 30 checks, record 21 of 21, 21 minutes;
- the derivative: SIGNOFF PASS, 29 checks, record 21 of 21, 41 minutes.

Nothing was open in any of them. No record moved, since the twelve runs of the sign-off's bench
are unchanged and the new runs lie outside its list.

``make lanes LANES_LIST="2 3 4 5 6"`` passed every run at every count (above), and CI took
11.3 minutes on a fresh clone of 1443a99 (``.ci/run`` with an empty HOME): 30 of 30 steps
passed, the bad inputs of the power frames among them.

The CI run on the landed commit f46c1a8 then failed: 23 of 30 steps stopped within seconds, with
the simulator's compiles ending in errors and make unable to write its output, because the disk
that held build/ was nearly full (1.5 GB free, taken by build folders of earlier fresh clones).
Nothing in the design or the bench had changed. Those folders were deleted, and ``.ci/run`` now
states the free space for build/ before and after the steps and stops at once below 8 GB; with
``CI_FREE_GB_MIN=100000`` it stopped with "too little free space for the build". On a fresh clone
of 25d20da with an empty HOME, CI passed 30 of 30 steps in 11.6 minutes, and its build/ took
3.4 GB.

Not checked
-----------

- The power runs end as the frame end begins, so the flow out and merge of the frame's last tile
  are not simulated in them. Other runs check a merged level-0 tile's frame end.
- The ratio at the proportions of 1080p60 is an estimate from the breakdown, with one seed, and
  assumes that a unit's power above idle follows its active cycles.
- Every power figure rests on the abstract SRAM models.
- The power frames were not measured on other lane counts, which are not laid out.
