Partial-load power ECO
======================

Release 1.0 draws 59.3% of its full-load standard-cell power in partial load, against the
specification's 60%. Release 1.1 takes power back by a functional ECO on the routed database of
1.0, with its own target of 55%. This note gives the cause, the change, its estimate and the
limits of what an ECO can reach. The layout, pins, clock tree and timing of 1.0 stay as they are.

The ECO belongs to the routed database of release 1.0 and names its cells and clock buffers.
Releases 1.5 and 1.6 lay the block out again from repaired RTL without it, so the ECO's patches (eco/),
scripts (``scripts/eco.mk``, ``scripts/eco_patch.py``, ``scripts/eco_design.py``,
``scripts/eco_windows.py``, ``flow/func_eco.tcl``), configuration
(``signoff/flameback_hdr_eco.toml``) and port-trace comparison (``scripts/port_traces.mk``,
``scripts/port_trace.sv``, ``scripts/compare_traces.py``, ``scripts/window_clock_check.sv``)
stay in the tree outside the build and CI. They run at commit 6174b55, where ``make eco_signoff``
rebuilds release 1.1 and ``make port_traces`` compares its ports with 1.0's.

Activity
--------

The power runs now start the netlist from drawn register and SRAM contents, one run for each of
three seeds, and no net is unknown (Power targets in the specification). On that basis release
1.0 draws:

============  =========  =========  ==================
run           mean (mW)  of full    spread over seeds
============  =========  =========  ==================
full load     13.914     100%       0.01%
partial load  8.254      59.3%      0.02%
idle          1.215      8.7%       0.2%
============  =========  =========  ==================

Cause
-----

Partial load relaxes every other tile, so half of the relaxation work and none of the merge
work is left. Everything else in a slot is done in both loads. Partial-load power minus half of
full-load power is the part that does not halve, 1.30 mW, and to reach 55% it must fall by
0.60 mW while full load stays put.

=====================================  ============  =========  ========================================
part (mW, seed 1)                      partial load  full load  why it does not halve
=====================================  ============  =========  ========================================
relaxation                             5.146         9.409      the relaxed level-1 tile toggles more
                                                                than a full-load tile (data), and its
                                                                leakage
normalize and gradient                 0.783         1.016      takes each pyramid packet, also when the
                                                                tile is skipped
pyramid skid buffer                    0.314         0.312      stores every beat of every packet
seeding, flow out, sequencer           0.640         0.661      every slot's own work
warp, merge and infill                 0.500         1.048      packet gates and enable registers on the
                                                                frame clock while merge is off
=====================================  ============  =========  ========================================

Two parts cut across these units. The clock tree under the frame gate (83 buffers) draws
0.756 mW in both loads, because it runs in every cycle of a frame. Leakage is 0.845 mW in partial
load and 0.787 mW in full load, half of it in the SLVT buffers of the clock tree. Neither can
change in an ECO that keeps the clock tree.

Candidates
----------

Each candidate is estimated from the per-instance power of release 1.0 (``make power_breakdown``,
seed 1). With P = 8.254 mW and F = 13.914 mW, a saving of S_partial and S_full moves the ratio from
P / F to (P - S_partial) / (F - S_full).

=========================================================  =========  ======  =====================
change                                                     S_partial  S_full  ratio after (points)
=========================================================  =========  ======  =====================
merge packet gates on the merge unit's clock               0.11       0.085   58.89% (0.43)
pyramid beat data held in tiles without iterations         0.12       0       58.46% (0.86)
merge and infill enable registers on their unit clocks     0.07       0.05    59.03% (0.29)
W bank clocks gated while no merge runs                    0.08       0.06    59.00% (0.32)
seeding and pyramid packet gates gated while idle          0.07       0.07    59.12% (0.21)
all five                                                   0.45       0.265   57.18% (2.14)
=========================================================  =========  ======  =====================

So 55% is out of reach of a functional ECO on this tree: the five together recover 0.31 mW of
the 0.60 mW needed. The first is taken in 1.1, because it is the only one that is exactly
equivalent at every register output that the rest of the design reads and needs no new clock
gate or register:

- The pyramid data gate needs a new gate and enable register and must follow which packet is in
  the skid buffer, which the buffer does not know.
- The infill enable registers would keep the value of the last cycle before their unit stops,
  which can open a bank slot for one edge when the unit starts again.
- A gate in front of the W banks moves their clock pins behind a cell and changes their hold
  at the fast corner.
- The pyramid and seeding gates are armed in the cycle that starts their unit, before its
  clock runs.

The change
----------

The flow and mosaic packet gates of warp and merge (``u_flow_gate``, ``u_mos_gate``, 86
registers) move from the frame clock to the unit clock of warp and merge. Nothing else changes.
A gate is armed only in the unit's ARM state, and the unit waits in DRAIN until both gates are
idle (``drained``), so a gate is busy only while the unit clock runs. An idle gate that is not
armed reloads every register with its own value in 1.0, so stopping its clock then changes no
output. The unit enable is untouched, so every gate enable is still a register output one cycle
ahead with no logic after it, 1 in reset, and every gate's test enable is ``scan_en``.

The clock pins move by query on the routed database. Each goes to the nearest leaf net of the
unit gate's branch whose register load stays within the largest leaf load of that branch in
1.0. Leaf buffers of the frame branch that are left driving nothing are removed. The moved
registers are clocked later than before by the unit gate and its branch, so hold is repaired on
the data paths into them, with the start cells locked.

Equivalence and tests
---------------------

- The twelve runs of the unchanged testbench on the changed RTL, with the port traces of every
  run compared cycle by cycle with those of 1.0 (``make port_traces``, with a bad case that must
  fail).
- The sign-off's equivalence of the ECO netlist with the changed RTL, its bench, coverage and
  mutants on the changed RTL, and setup and hold in both modes at both corners on the ECO's
  layout.
- The scan shift and the other own measurements on the ECO netlist.

ECO size
--------

The first ECO run on release 1.0's database gave these figures, which bound the goals of the
ECO's sign-off configuration:

===================================  =========  =====
figure                               ECO run    goal
===================================  =========  =====
clock pins moved                     86
cells added (hold buffers)           106        150
cells removed (frame leaf buffers)   2          4
cells resized                        8          30
start cells moved                    0          0
nets routed again                    235        400
===================================  =========  =====

Expected figures: partial load about 8.14 mW against a full load of about 13.83 mW, 58.9%. The
55% target is missed, and signoff/pending lists it with its cause.

Second attempt
--------------

Leakage is 10% of partial-load power and comes in every slot. Cells off the clock tree whose
pins all keep 60 ps of setup slack at SS take the next higher threshold of the same cell (SLVT
to LVT, LVT to RVT), which has the same footprint and pins, so the wires and the extracted
parasitics stay as they are. Swaps on paths that then fall below 10 ps go back. Clock buffers
and clock gates keep their threshold, since the tree and its insertion delay are frozen. The
swap saves leakage in all three runs alike, so the ratio gains less than the partial-load power
falls. On release 1.0's database it swapped 4,872 cells at a setup WNS of 11.5 ps in the flow's
timing, and took the ECO's goal for resized cells to 5,500.

Third attempt
-------------

The four window memories of warp and merge (``u_sram_w0`` to ``u_sram_w3``) are clocked by the
frame clock, so their clock pins and the four ``BUFx12`` buffers of the frame tree that drive them
switch in every cycle of a frame. Only warp and merge use the memories, and in partial load that
unit does not run. The third attempt clocks the memories by the unit clock of warp and merge
(``w_clk`` out of ``fb_warp_merge``), with no new gate or enable register.

- The memory port registers (``port_ce``, ``port_we``, ``port_addr``) are already on that unit
  clock and are cleared in every cycle that loads or reads nothing.
- The unit clock passes a frame-clock edge when ``unit_enable`` or ``scan_en`` was high in the
  cycle before. ``unit_enable`` is registered as ``rst || state_next != IDLE``, so outside reset
  and scan shift the unit clock stops exactly while the unit is in IDLE, and it never runs while
  the frame gate is closed.
- The unit leaves DRAIN for IDLE only when ``drained`` holds, that is when every issued read has
  retired, so no read is set up in that cycle and ``port_ce`` is 0 after the last unit edge. It
  stays 0 until the unit clock runs again, so the memories miss only edges at which their chip
  enable is low, where a macro neither reads nor writes and holds its read data.
- The gate enable is unchanged, so the clocking rules of the specification hold as in 1.0: the
  enable is a register output one cycle ahead with no logic after it, 1 in reset, and the gate
  is open in scan shift.

The power targets count standard cells only, so the saving is in the four memory clock buffers,
which then switch only while the unit clock runs, and in the wires to the four clock pins, whose
load comes from the abstract macro models. The estimate of the candidate list (0.08 mW in partial
load and 0.06 mW in full load, about 0.3 points) is an estimate on those models.

In the layout each memory keeps the ``BUFx12`` clock buffer that drives it alone in 1.0, and the
buffer's input moves by query to the nearest leaf of the unit gate's branch, like the registers
of the first attempt. The first layout of this attempt put the memory clock pins on the leaves
themselves. A ``BUFx4`` leaf cannot drive a macro clock pin, and the sign-off's clock slew check
failed at the typical corner (76 ps against 60 ps on 22 pins of the four leaves). With the
buffers kept, that check passes. The memories are clocked about 40 ps later at the slow corner
than in 1.0 (297 ps by the frame tree, 332 to 339 ps through the unit branch and their buffers),
which costs hold into the memory inputs and setup of the read data into ``read_word``. The ECO
stage repairs hold at both corners after the move and before the threshold swaps, and the swaps
then go back on any path below the setup target, as in the second attempt.

=======================================  ==========  ==========
figure (ECO stage, slow corner)          attempt 2   attempt 3
=======================================  ==========  ==========
clock pins moved                         86          90
cells added (hold buffers)               106         246
cells removed                            2           2
threshold swaps                          4,872       4,882
nets routed again                        240         528
setup WNS (flow timing)                  11.5 ps     11.5 ps
hold WNS (flow timing)                   10.1 ps     10.1 ps
=======================================  ==========  ==========

=======================================  ===========  ==========
window memories (slow corner)            release 1.0  attempt 3
=======================================  ===========  ==========
clock insertion                          296.6 to     331.7 to
                                         297.7 ps     339.4 ps
worst hold slack into the inputs         22.5 ps      19.1 ps
=======================================  ===========  ==========

The memory clock pins are now the latest sinks of ``clk``, 10.6 ps inside the 350 ps limit of the
specification, so the insertion delay given to integration rises from 320.9 ps to 339.4 ps. The
goals of the ECO's configuration are taken from this run: 350 cells added, 4 removed and 700 nets
routed again. These replace the goals of the ECO size table above.

Every bench run on the frozen RTL and on the patched copy checks the claim above
(``scripts/window_clock_check.sv``, bound into the port-trace runs): at every frame-clock edge at
which the unit gate is closed, the memory chip enables must be low. It holds in all runs in which
the frame clock runs with the gate closed, and fails on its bad case, in which the chip enables
are not cleared after the last read (``make window_clock_bad``).

Result
------

Three seeds of each run on the ECO netlist of the third attempt give:

============  ===========  ===========  ===========  ===========
run           1.0 (mW)     attempt 2    attempt 3    of full, 3
============  ===========  ===========  ===========  ===========
full load     13.914       13.662       13.597       100%
partial load  8.254        8.007        7.927        58.3%
idle          1.215        1.118        1.119        8.2%
============  ===========  ===========  ===========  ===========

The third attempt takes 0.3 points, as estimated, and full and idle power fall by 2.3% and 8.0%
against 1.0. The 55% target is missed by all three attempts. It stays listed in signoff/pending
with the best figure, and release 1.1 goes on from the routed database of the third attempt.

Power frames of release 1.4
---------------------------

The figures above were taken on the earlier power frames, whose full-load run relaxed a tile that
lay mostly past the level's edge. On the power frame of release 1.4 (Flameback-HDR specification,
Power frames), on the same routed layouts, the ECO meets its own target with every seed:

============  ===========  ===========  ===========
run           1.0 (mW)     1.1 (mW)     of full, 1.1
============  ===========  ===========  ===========
full load     17.171       16.871       100%
partial load  9.502        9.160        54.3%
idle          1.217        1.120        6.6%
============  ===========  ===========  ===========

Full load and idle fall by 1.75% and 7.95% against 1.0, and the row of signoff/pending is gone.
The margin is 0.7 points.

