Release 1.7: the mosaic packet after a frame's last one, judged on the next frame's set
======================================================================================

Release 1.7 judges the mosaic packet that arrives while a frame's last mosaic packet is expected
against the first level-0 slot of the next frame's configuration, which the core now loads as the
frame end begins and keeps for that frame. Release 1.6 counted any such packet as the one that
follows. Both blocks were laid out again from the RTL of dedf0dd within their frozen outlines.
Release 1.1's ECO is still not carried. Pictures: ``runs/pictures/routed_dedf0dd.png`` and
``routed_l6_dedf0dd.png``.

Cause and repair
----------------

In release 1.6 the last tile's mosaic gate took the last packet as missing whenever any other
packet arrived, and then counted no packet as following until one was taken. A stale packet ahead
of the last one therefore made the last one missing, and the frame's own last packet came next.
Where its slot equals the next frame's first level-0 slot (one level-0 tile, or LEVELS or a coarser
size changing between frames, or frames with MERGE 0 between), the next frame took it as its own,
and every later frame merged the mosaic of the frame before. The rest of a packet cut by a reset of
the core did the same. The slot index alone cannot tell the two packets apart, so only the next
frame's first level-0 slot can decide.

ec4170f loads the next frame's registers as the frame end begins, sizes its levels during the
last merge, and hands the mosaic gate the first level-0 slot of that set. The gate waits while a
packet is there and the set is not yet sized. A packet with that slot makes the last one missing,
any other is stale, and with RUN 1 the next frame runs with that set and skips the load after the
frame end. A set with MERGE 0 or RUN 0 keeps release 1.6's rule, since the packet's frame is not
configured. The last merge copies its ratio and shift at the third cycle of the frame end, and the
crossing cannot change the shadow copy before the sixth.

ec4170f still raised the load request for the one cycle in which the sequencer entered idle, and
the crossing took it as a request. A second load then replaced the next frame's set about 24 cycles
into that frame, with whatever the registers held by then. The reworked ``frame_end_write`` found
it: frame 1 ran its last merge with frame 2's RATIO 3000 and MERGE_SHIFT 5. dedf0dd raises the
request in idle only when no set with RUN 1 was loaded ahead.

New runs
--------

Four lanes, seed 1. ``frame_end_write`` now writes frame 1's registers in frame 0's slot and frame
2's in frame 0's frame end, so it also checks when a write takes effect.

=================  ==================================  ==================================  ==================================
run                RTL of e766223 (release 1.6)        RTL of ec4170f                      RTL of dedf0dd (release 1.7)
=================  ==================================  ==================================  ==================================
stale_last_mosaic  fail: frame 0 merged with a zero    pass, 19,480 cycles                 pass: slot-321 packet stale (ERROR
                   mosaic, cycle 3,605                                                     0x10), every frame its own packet,
                                                                                           19,480 cycles
reset_core_rest    fail: frame 1 merged with a zero    pass, 34,423 cycles                 pass: the rest stale (ERROR 0x10),
                   mosaic, cycle 14,972                                                    every frame its own packet,
                                                                                           34,423 cycles
frame_end_write    fail: frame 1 ran with frame 2's    fail: frame 1's last merge with     pass: frame 0 merged with a zero
                   68x16 level, cycle 11,201           frame 2's ratio, cycle 13,640       mosaic (ERROR 0x80), frames 1 and
                                                                                           2 each with its own set, 26,448
                                                                                           cycles
=================  ==================================  ==================================  ==================================

.. code-block:: text

   e766223  stale_last_mosaic: BENCH FAIL bayer frame 0 slot 0 beat 0: expected data
            004b0039019c0044003a002d01a10040 last 0 slot 0, got data 0000...0000 last 0 slot 0 (cycle 3605)
   e766223  reset_core_rest: BENCH FAIL bayer frame 1 slot 0 beat 0: expected data
            00f8012401f401270153016802010167 last 0 slot 0, got data 0000...0000 last 0 slot 0 (cycle 14972)
   ec4170f  frame_end_write: BENCH FAIL bayer frame 1 slot 1 beat 0: expected data
            00f8012501f401270153016802010167 last 0 slot 1, got data
            00f8012d01f401270153016502010167 last 0 slot 1 (cycle 13640)

   dedf0dd  stale_last_mosaic: frame 0: Bayer packet complete at cycle 6432
            frames 1 and 2: Bayer packets complete at cycles 12666 and 18900
   dedf0dd  reset_core_rest: rst_n low from 10.088 to 10.099 us after the release (cycles 11348 to
            11360), 145 beats of the mosaic packet of slot 1 moved; frame 1: Bayer packet complete
            at 17.42 us

On dedf0dd all 21 runs of the function, power and fault lists pass at every count from 2 to 6
lanes (``make lanes_run_4``, ``make lanes``). The other eighteen also pass on e766223 with the new
model, so no earlier verdict changed. ``missing_mosaic`` and ``reset_core`` now declare the next
frame's set to the model, because their verdicts rest on it.

Layouts
-------

Both blocks ran the unchanged flow from synthesis to GDS at eight threads from the RTL of dedf0dd.
The sequencer gained the load-ahead state and the packet gate a flag, ten flops in all. The
figures before and after, with the sign-off's slack:

===========================  ===================  ===================  ===================  ===================
figure                       four lanes, 1.6      four lanes, 1.7      derivative, 1.6      derivative, 1.7
===========================  ===================  ===================  ===================  ===================
setup WNS, sign-off (ps)     +28.0                +23.6                +23.2                +21.3
hold WNS at FF (ps)          +2.8                 +7.4                 +4.7                 +8.3
cells placed, routed         60,532, 66,832       60,301, 66,514       92,768, 98,929       93,662, 100,356
clk insertion at SS (ps)     279 to 311           296 to 333           315 to 336           300 to 326
static drop VDD, VSS         1.01%, 1.27%         0.97%, 1.21%         1.31%, 1.71%         1.25%, 1.81%
SLVT share                   6.4%                 6.4%                 8.7%                 10.0%
===========================  ===================  ===================  ===================  ===================

The four-lane block's tightest hold path now runs from a seeding register to an SRAM's write data,
and its clock insertion reaches 333 ps of the 350 allowed, against 311 ps in release 1.6.

Sign-off
--------

``signoff run`` with ``--record``, one at a time, in the working checkout at f8fe971 with only
documents changed beside the commit: the four-lane block first, then the derivative. Excerpts are in
``runs/excerpts_1_7_dedf0dd.txt``.

.. code-block:: text

   slack setup/func/SS: 0.02363 ns (at least 0), u_relax.gen_lane[1].u_lane.s4_m[4]$_DFF_P_/QN to ...
   slack hold/func/FF: 0.007428 ns (at least 0), u_seed.word[26]$_DFF_P_/QN to u_sram_f3.u_macro/wd_in[26]
   SIGNOFF PASS flameback_hdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slack setup/func/SS: 0.021294 ns (at least 0), u_relax.gen_stream.u_stream.gen_lane[3].u_lane.s3_xu[0]$_DFF_P_/QN to ...
   slack hold/func/FF: 0.008257 ns (at least 0), cfg_req to u_regs.ack_q$_DFF_P_/D
   SIGNOFF PASS flameback_hdr_l6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The four-lane block reached 99.41% of lines (1,860 of 1,871) and 98.49% of branches (717 of 728),
and caught 28 of 30 mutants and 18 of 20 in control logic, with the survivors of the earlier draws
(2, 25, 95 and 106). The only new uncovered point is the default branch of the load-ahead state
machine. The derivative reached 99.04% and 98.40% and caught 27 of 30 and 18 of 20, the survivors again those of earlier draws (verification notes, Mutants).

The own measurements passed 6 of 6 on each block, the view checks 4 of 4 with their bad cases
failing 4 of 4, and ``make release_netlist`` found the head's four-lane netlist equal to that of
dedf0dd.

Power
-----

Standard cells at SS on the routed layouts with extracted parasitics, the mean over three seeds
on the power frame, estimates because the SRAMs are abstract models. The power runs end as the frame
end begins, so the load that the frame end now holds is not in them.

==============  ==============  ==============  ==============  ==============
run             four lanes,     four lanes,     derivative,     derivative,
                1.6             1.7             1.6             1.7
==============  ==============  ==============  ==============  ==============
full load       17.174          17.072          35.052          35.802
partial load    9.574 (55.7%)   9.427 (55.2%)   18.899 (53.9%)  19.413 (54.2%)
idle            1.277 (7.4%)    1.291 (7.6%)    1.935 (5.5%)    2.059 (5.8%)
==============  ==============  ==============  ==============  ==============

Not checked
-----------

- No fresh clone rebuilt the layouts of this release. Both were built once in the working
  checkout at eight threads.
- The power cases ran in make calls of their own, three seeds side by side, with the variables
  that ``make signoff`` passes. The derivative's own measurements ran as their six items one by one
  with the same variables, the power item once its nine cases were done.
- The new fault runs ran at seed 1 only. The bench checks the set that a frame end loads in a
  window of 200 cycles around the first flow-out beat of the frame's last tile, and its check of
  the offer after a run-out has not been seen to fail.
- The ratio at the proportions of 1080p60 (release 1.4) was not estimated again, and the model's
  self-test still fails 9 of its 3,494 checks (release 1.6).

CI
--

``.ci/run`` on a fresh clone of f8fe971 with an empty HOME passed 27 of 27 steps in 24.8 minutes,
with about 3.4 GB of build, while the derivative's sign-off and power runs loaded the machine (load
average about 18 on 15 cores). Release 1.6 took 13.1 minutes on an idle machine.
