Release 1.5: three RTL repairs
==============================

Release 1.5 repairs three faults in the RTL that the four-lane block and the six-lane derivative
share. Each showed at every lane count from 2 to 6, and each now has a testbench run that failed
on the RTL at 6174b55 and passes on the repaired RTL of 4dda10b. Both blocks were laid out again
from that RTL within their frozen outlines and signed off. The functional ECO of release 1.1
patched release 1.0's routed database and is not carried into the new layout (Partial-load power
ECO). Pictures: ``runs/pictures/routed_4dda10b.png`` and ``routed_l6_4dda10b.png``.

Faults and repairs
------------------

- The warp ran against the estimated flow. The temporal term was ``It = S - Ln``, so the
  relaxation gave a flow that points from where content lies in short W to where it lies in
  long W, while the warp samples long W at ``(i + U, j + V)``. Warping doubled the misalignment,
  and moving content always took short W. The term is now ``Ln - S`` in the RTL and the model,
  and the specification says which way the flow points (f5dfaf7).
- A missing last mosaic packet could hang the block. The packet after a frame's last mosaic
  packet is the next frame's first level-0 tile, but the sequencer took its slot from the frame
  that was ending. With LEVELS or a coarser size changed between frames, the next frame's packet
  was dropped as stale and the frame end waited for ever. The last tile's mosaic gate now leaves
  its following packet unsettled, and when another packet waits, the sequencer loads and sizes
  the configuration early and hands the gate the first level-0 slot that it gives, or none with
  MERGE 0 (cc41c39, 4dda10b). The load after the frame end repeats, so writes keep their frame.
- SLOT_PERIOD reset to 36,058 cycles. With a frame end of about 2,700 cycles, 520 such slots make
  a frame longer than 18,750,000 cycles. The reset value is now 36,052, and every figure derived
  from the slot follows (9b43994).

The sequencer's own mutant proof, whose inputs are free, showed that the frame end could leave
in the cycle in which the lookahead starts, so the exit reads the lookahead's next state
(4dda10b). The first layout runs of both blocks had started before that change and were stopped.

Fault runs
----------

The testbench runs were written from the specification apart from the RTL (fc07913). While they
were written, the bench was found to drop every derived seed under Verilator, so upsampled seeds
had been zero in the offers and the model alike, and that was mended first (9480551). Four lanes,
``make lanes`` at every count with the same results:

================  ==========================================  ==========================================
run               RTL at 6174b55                              RTL at 4dda10b
================  ==========================================  ==========================================
warp_direction    fail: flow (+0.477, +0.358) px, residual    pass: flow (-0.473, -0.354) px, residual
                  15.43 against 7.72 without a warp           0.64 against 7.72
missing_mosaic    fail: slot-1 packet dropped as stale        pass: frame 1 merged with a zero mosaic
                  (ERROR 0x10), no Bayer packet, FRAMES 0     (ERROR 0x80), frame 2 in full, FRAMES 2
frame_budget      fail: 520 x 36,058 + 2,696 = 18,752,856     pass: 520 x 36,052 + 2,698 = 18,749,738
================  ==========================================  ==========================================

.. code-block:: text

   level 0, 5376 pixels at least 4 from the edges: mean flow (-0.473, -0.354) px, long W lies on short W at (-0.470, -0.350) px
   mean |Lw - Sw|: 0.64 warped by the block's flow, 7.72 without a warp
   mosaic packet of frame 2 slot 1 offered from cycle 260, frame 1 begun at cycle 230
   Bayer packet of frame 1 complete at cycle 5856
   1080p60 frame: 520 x 36052 + 2698 = 18749738 cycles of 18750000

Every other run passes at 2 to 6 lanes. ``reset_core`` takes 32,505 cycles against 32,466,
because its leftover mosaic packet at the last tile of its third frame is now judged after an
early load, and it is still dropped as stale.

Layouts
-------

Both blocks ran the unchanged flow from synthesis to GDS at eight threads, with the outlines of
their freezes. The stage reports (``10_eco.rpt``) of the routed layouts:

===========================  ===================  ===================  ===================  ===================
figure                       four lanes, 1.0      four lanes, 1.5      derivative, 1.3      derivative, 1.5
===========================  ===================  ===================  ===================  ===================
setup WNS, sign-off (ps)     +20.4                +24.0                +20.1                +29.3
hold WNS at FF (ps)          +9.8                 +8.0                 +9.1                 +8.5
cells placed, routed         60,513, 67,214       60,652, 67,568       93,839, 99,784       93,579, 100,401
clk insertion at SS (ps)     290 to 321           298 to 328           302 to 338           276 to 305
static drop VDD, VSS         0.87%, 1.52%         0.94%, 1.37%         1.78%, 1.67%         1.28%, 1.83%
SLVT share                   5.4%                 6.8%                 9.5%                 9.4%
===========================  ===================  ===================  ===================  ===================

The new four-lane layout first stopped in its views: the router's rebuffering had put a CKINVDC
inverter pair on scan chain 14, and the chain view passed only cells named BUF, INV or HB. The
view now passes clock inverters too (97e7405),
and the scan shift simulation still decides the chain's polarity. It shifted every bit of all 16
chains through on both blocks.

Sign-off
--------

``signoff run`` with ``--record``, one at a time, in the working checkout at fc07913 (four lanes) and a2f1a4e (derivative): the four-lane block
SIGNOFF PASS with 28 checks, the derivative SIGNOFF PASS with 28 checks (the record check is not
applicable in a recording run). The own measurements passed 6 of 6 on each block, the view check
4 of 4 with its bad case failing 4 of 4, and ``make release_netlist`` found the head's four-lane
netlist equal to that of 4dda10b. Excerpts are in ``runs/excerpts_1_5_4dda10b.txt``.

Coverage and mutants: the four-lane block reached 99.41% of lines and 98.47% of branches and
caught 28 of 30 and 18 of 20 mutants, the derivative 98.94%, 98.27%, 27 of 30 and 18 of 20. The
survivors are those of the earlier draws (verification, Mutants).

Power
-----

Standard cells at SS on the routed layouts with extracted parasitics, the mean over three seeds
on the power frame, estimates because the SRAMs are abstract models. The earlier figures are
release 1.4's on the layouts of 1.0 and 1.3.

==============  ==============  ==============  ==============  ==============
run             four lanes,     four lanes,     derivative,     derivative,
                1.0             1.5             1.3             1.5
==============  ==============  ==============  ==============  ==============
full load       17.171          17.515          35.235          35.896
partial load    9.502 (55.3%)   9.686 (55.3%)   19.022 (54.0%)  19.437 (54.1%)
idle            1.217 (7.1%)    1.382 (7.9%)    1.899 (5.4%)    2.042 (5.7%)
==============  ==============  ==============  ==============  ==============

Idle rose by 0.17 mW on the four-lane block, most of it leakage (1.096 against 0.969 mW), with
more SLVT cells in the new layout (6.8% against 5.4%). Release 1.1's ECO, which drew 54.3% in
partial load, is not carried. Every configuration meets 60% and 15% with every seed.

Not checked
-----------

- No fresh clone was rebuilt for this release. The figures come from the working checkout, with
  the layouts built from the committed RTL and scripts.
- The derivative's power cases of seed 3 ran in make calls of their own beside the sign-off's
  measurement, to save time, with the same variables; the check then read all nine.
- The ratio at the proportions of 1080p60 (release 1.4) was not estimated again.
- The mutant proofs keep the earlier draw's numbers in their names.

CI
--

``.ci/run`` on a fresh clone of d2343cf with an empty HOME passed 27 of 27 steps in 12.9 minutes,
with about 3 GB of build. The four steps of release 1.1's ECO are gone, and the fault runs run at
four lanes as a step of their own and at 2, 3, 5 and 6 lanes within ``make lanes``.
