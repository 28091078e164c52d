Trial layouts at 6 and 3 lanes
==============================

These are trial layouts, not sign-offs. They show the size and timing of the stream sweep at 6
and 3 lanes through the same flow scripts as the block (``make trial TRIAL_LANES=6`` and ``3``),
at 889 ps with scan flops, clock gates, 5% OCV and 27 ps of setup uncertainty. Each takes a copy
of the top with its ``LANES`` default changed, and the floorplan takes the 3:2 outline that 52%
utilization gives for that count's cells, since ``DIE_HEIGHT`` is left empty. The flow runs
through detailed placement and then builds the clock tree with its repair. Nothing was routed.
The RTL is that of 7fe1c13.

Figures
-------

====================================  ==============  ==============  ==================
figure                                6 lanes         3 lanes         4 lanes (1.0)
====================================  ==============  ==============  ==================
cells after synthesis                 88,704          65,388          56,949
cells after placement (no taps)       94,082          69,306          60,513
outline (um)                          302.4 x 201.7   282.9 x 188.5   275.6 x 183.6
utilization, floorplan and placed     50.6%, 51.3%    50.9%, 51.5%    51.5%, 52.0%
placed WNS at SS                      -11.6 ps        -141.3 ps       +4.3 ps
placed TNS at SS                      -27.0 ps        -155.2 ps       0.0
setup WNS after the tree and repair   +15.4 ps        +16.4 ps        (release 1.0)
hold WNS after the tree (FF)          +10.0 ps        +10.0 ps        (release 1.0)
cells after the tree and repair       99,010          73,849          64,969
SLVT share, placed                    4.3%            5.0%            3.3%
equivalence, synthesized netlist      EQUIVALENT      EQUIVALENT      EQUIVALENT
equivalence, scan-stitched netlist    INCONCLUSIVE    EQUIVALENT      EQUIVALENT
====================================  ==============  ==============  ==================

The stream sweep costs about 31,700 cells at 6 lanes and 8,400 at 3 lanes against the four-lane
band sweep. Two more lanes are about 8,900 of the 6-lane figure. Most of the rest is in the
queues whose entries can each load from either bank, the kept word or the next entry, the
gradient queue (eight words of 204 bits), and the per-lane selection of neighbours, gradients
and edge replacements.

Worst paths
-----------

At 6 lanes three endpoints miss at placement, all in the lanes' multiplies, the same paths that
are nearest the limit with four lanes::

    -11.6 ps  19 cells  u_relax.gen_stream.u_stream.gen_lane[1].u_lane.s7_q[7] -> ...gen_lane[1].u_lane.s8_yq_low[22]
     -3.8 ps  19 cells  u_relax.gen_stream.u_stream.gen_lane[1].u_lane.s7_q[7] -> ...gen_lane[1].u_lane.s8_xq_low[21]
     +3.0 ps  20 cells  u_relax.gen_stream.u_stream.fed[1] -> u_relax.gen_stream.u_stream.gen_lane[4].u_lane.s2_vb[3]

The third is the one long path that the stream sweep brings: the stream position selects the
pixel offset of the word queue's head, which feeds the window's newest positions, the lower
neighbour of lane 4 and the neighbour sum of stage 2. It passes at placement, so the RTL was not
changed for it.

At 3 lanes a single path of the seeding unit, which the lane count does not touch, misses by
141.3 ps. A full adder (``FAx1``, RVT) drives the 37.5 um to its load at 173.7 um and 211.2 um,
which takes 281 ps. Detailed placement repairs only slew and load, so the miss stands there.
An earlier placement from a working copy of the RTL with 82 more cells met timing with
+16.3 ps, and after the clock tree the repair gives +16.4 ps. The next two seeding paths miss by 7.3 and 6.6 ps, and no path of the relaxation engine misses.

Pictures: ``runs/pictures/placed_lanes6_7fe1c13.png`` and ``runs/pictures/placed_lanes3_7fe1c13.png``.

Not checked
-----------

- Nothing was routed, so no DRC, LVS, IR drop, power or sign-off timing exists for these
  counts.
- The scan-stitched netlist at 6 lanes could not be proved equal to its RTL: the equivalence tool
  found no pairing of its registers within 300 s, nor within 900 s, and ended undecided. The
  synthesized netlist at the same count is proved equal. The cause was found later, for the
  six-lane derivative: the first of synthesis's stage netlists, which guide the proof, reads lane
  5's gradient word past its end as the next queue word, where the RTL and the next stage hold x,
  so the guide failed at its first step and the unguided search could not settle a netlist with
  scan flops. The proof now starts the guide at the second stage, and the derivative's netlists
  prove in about 35 s (tools notes, Equivalence).
- At 3, 5 and 6 lanes the band sweep's four single clock gates (unit, window, kept word, write
  word) are in these netlists although they drive nothing, because synthesis then kept every
  instantiated clock gate. Synthesis has since dropped a gate whose gated clock drives nothing
  (d450715), so the four gates and the logic that only fed them leave the netlist at those
  counts (712 cells at 6 lanes), and the four-lane netlist is unchanged.
