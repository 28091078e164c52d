Release 1.6: the mosaic packet after a frame's last one
=======================================================

Release 1.6 changes how the block judges the mosaic packet that arrives while a frame's last
mosaic packet is expected. Release 1.5 judged it against a configuration that the core loaded
early in the frame end, but registers written after that load, still inside the frame, take
effect at the next frame. The next frame could then start its level-0 tiles at another slot, its
first mosaic packet was dropped as stale, and the block waited for ever on legal input. Both
blocks were laid out again from the RTL of e766223 within their frozen outlines and signed off.
Release 1.1's ECO is still not carried. Pictures: ``runs/pictures/routed_e766223.png`` and
``routed_l6_e766223.png``.

Cause and repair
----------------

The frame-end lookahead of release 1.5 (``AHEAD_*`` in the sequencer) loaded and sized the
configuration as soon as a packet waited on mosaic in while the frame's last one was expected,
and handed the mosaic gate the first level-0 slot of that load. The load at the end of the frame
then repeated and took any later writes, so the frame that the packet belonged to could differ
from the one it was judged against.

The lookahead is gone (e766223). The last tile's mosaic gate counts any other packet as the one
that follows, takes the last packet as missing and all zero, and leaves the arrived packet at the
port for its own turn under the next frame's load. Until the gate takes a packet, none counts as
following, so the arrived packet is either the expected one at its turn or stale, and so is every
later one up to the expected packet, as after two packets missing in a row. A missing or stale
packet at a frame's last tile costs that tile alone whatever the registers change, and register
writes keep their frame. The frame end no longer waits for an early load.

The bench's model follows the rule, with the offers left at the port and the state carried from
frame to frame (162ee7b). ``reset_core`` now merges its third frame's last tile with an all-zero
mosaic, because the rest of a cut mosaic packet waits there.

New run
-------

``frame_end_write`` drives the input in which the registers are written in frame 0's frame end
while the mosaic packet of frame 1 slot 1 waits for frame 0's missing one. Four lanes, the same at
2 to 6 lanes:

================  =================================================  =================================================
run               RTL of 4dda10b (release 1.5)                       RTL of e766223 (release 1.6)
================  =================================================  =================================================
frame_end_write   fail: slot-1 packet dropped as stale (ERROR         pass: frame 0 merged with a zero mosaic (ERROR
                  0x0010), none of frame 0's 440 Bayer beats within   0x0080) 3,763 cycles after its flow out, frame 1
                  8,000 cycles of its flow out, STATUS 0x00000001     in full, FRAMES 2, 16,279 cycles
================  =================================================  =================================================

.. code-block:: text

   frame 1 registers written from 2.59 to 2.68 us, STATUS 00000001 before and 00000001 after
   BENCH FAIL frame 0 sent 0 of its 440 Bayer beats by 9.71 us, 8000 cycles after its flow out, so its tile was not
   merged with a zero mosaic; ERROR reads 00000010 (mosaic stale 1, mosaic missing 0) and STATUS 00000001; ...

   frame 0: Bayer packet complete at 5.93 us, 3763 cycles after the flow out and 4202 after the frame end began
   frame 1 begun at 6.04 us
   BENCH PASS

Every run of the bench, the power runs and the four fault runs pass at 2 to 6 lanes on e766223.

A new survivor
--------------

The first sign-off run of the four-lane block, at 162ee7b, passed but left a new survivor among
its mutants: the mosaic gate's ``after_missing`` register read inverted, so that its hold path
toggles and the gate may take a packet as missing only in every other cycle. No run judged a
missing mosaic packet at both phases. ``malformed`` now runs two more frames whose missing mosaic
packet is judged an even and then an odd number of cycles after the last take (67a6a6c). On the
sign-off's mutated netlist it fails with that mutant for simulator seeds 1, 2 and 3 and passes
without it. Both blocks were then signed off with that bench.

Layouts
-------

Both blocks ran the unchanged flow from synthesis to GDS at eight threads. The stage reports
before and after, with the sign-off's slack:

===========================  ===================  ===================  ===================  ===================
figure                       four lanes, 1.5      four lanes, 1.6      derivative, 1.5      derivative, 1.6
===========================  ===================  ===================  ===================  ===================
setup WNS, sign-off (ps)     +24.0                +28.0                +29.3                +23.2
hold WNS at FF (ps)          +8.0                 +2.8                 +8.5                 +4.7
cells placed, routed         60,652, 67,568       60,532, 66,832       93,579, 100,401      92,768, 98,929
clk insertion at SS (ps)     298 to 328           279 to 311           276 to 305           315 to 336
static drop VDD, VSS         0.94%, 1.37%         1.01%, 1.27%         1.28%, 1.83%         1.31%, 1.71%
SLVT share                   6.8%                 6.4%                 9.4%                 8.7%
===========================  ===================  ===================  ===================  ===================

A fresh clone of 37935fa, built with an empty HOME to GDS at eight threads, gave the same
synthesized netlist, DEF and stage report as the working checkout for both blocks, and GDS files
that differ only in the date fields of their library and structure records.

Sign-off
--------

``signoff run`` with ``--record``, one at a time, in the working checkout: the derivative at
67a6a6c and the four-lane block at 0683df3, with only documents changed beside the commit. Both
gave SIGNOFF PASS with 28 checks (the record check is not applicable in a recording run). The own
measurements passed 6 of 6 on each block, the view check 4 of 4 with its bad case failing 4 of 4,
and ``make release_netlist`` found the head's four-lane netlist equal to that of e766223. Excerpts
are in ``runs/excerpts_1_6_e766223.txt``.

.. code-block:: text

   slack setup/func/SS: 0.027993 ns (at least 0), u_relax.gen_lane[2].u_lane.s7_ix[3]$_DFF_P_/QN to ...
   slack hold/func/FF: 0.00275 ns (at least 0), scan_in[1] to u_infill.gen_bank[0].gen_place[13].place_wm[3]$_DFF_P_/SI
   SIGNOFF PASS flameback_hdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slack setup/func/SS: 0.02322 ns (at least 0), u_seed.current[28]$_DFF_P_/QN to u_seed.word[39]$_DFF_P_/D
   slack hold/func/FF: 0.004668 ns (at least 0), scan_in[9] to u_relax.gen_stream.u_stream.word_data[515]$_DFF_P_/SI
   SIGNOFF PASS flameback_hdr_l6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Coverage and mutants: the four-lane block reached 99.46% of lines and 98.57% of branches and
caught 28 of 30 and 18 of 20 mutants, the derivative 99.07%, 98.46%, 27 of 30 and 18 of 20. The
survivors are those of the earlier draws under new numbers (verification, Mutants). The tightest
hold paths of both blocks run from a scan input to a scan flop's SI pin in the functional mode.
The four-lane block keeps 2.75 ps of hold at FF, against 8.0 ps in
release 1.5, and the derivative's clock insertion reaches 336 ps of the 350 allowed.

Power
-----

Standard cells at SS on the routed layouts with extracted parasitics, the mean over three seeds
on the power frame, estimates because the SRAMs are abstract models.

==============  ==============  ==============  ==============  ==============
run             four lanes,     four lanes,     derivative,     derivative,
                1.5             1.6             1.5             1.6
==============  ==============  ==============  ==============  ==============
full load       17.515          17.174          35.896          35.052
partial load    9.686 (55.3%)   9.574 (55.7%)   19.437 (54.1%)  18.899 (53.9%)
idle            1.382 (7.9%)    1.277 (7.4%)    2.042 (5.7%)    1.935 (5.5%)
==============  ==============  ==============  ==============  ==============

The four-lane block draws 0.34 mW less at full load and 0.11 mW less idle than in release 1.5,
with fewer SLVT cells (6.4% against 6.8%), and the derivative 0.84 mW less. Every configuration
meets 60% and 15% with every seed. The power runs' stimulus did not change with the bench of
67a6a6c: the four-lane cases gave the same figures before and after it.

Not checked
-----------

- The power cases ran in make calls of their own, three seeds side by side, with the variables
  that ``make signoff`` passes. The check then read all nine of each block.
- The ratio at the proportions of 1080p60 (release 1.4) was not estimated again.
- The mutant proofs keep the earlier draws' numbers in their names.
- The model's self-test (``tb/fb_model_check.sv``) is run by no make target. Built alone under
  Verilator it fails 9 of its 3,494 checks on the model of this release and of 4dda10b (for
  example ``gradient a It: got -512, expected 511``) and passes on that of 6174b55, so its
  hand-worked vectors still expect the temporal term's old sign. They were not derived again.

CI
--

``.ci/run`` on a fresh clone of 6701291 with an empty HOME passed 27 of 27 steps in 13.1 minutes
(788 s), with about 3.1 GB of build. The fault runs step now runs four runs, and ``make lanes``
runs ``frame_end_write`` at 2, 3, 5 and 6 lanes beside the other runs.
