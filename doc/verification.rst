Flameback-HDR verification
==========================

The top-level testbench, ``fb_tb``, drives ``flameback_hdr`` at its ports only and checks every output beat against the bit-exact reference model, ``fb_model_pkg``. It was written from the Flameback-HDR specification and the Flameback-HDR interface, and it instantiates the block with its default parameters. Runs are chosen with ``+test=NAME`` and, optionally, ``+seed=N`` (1 by default), and the clock period comes from ``+period_ns``.

Testbench
---------

The bench is built from five files, listed in ``tb/bench.f``:

=========================  ==================================================================================
file                       contents
=========================  ==================================================================================
``fb_model_pkg.sv``        reference model: tiles, packet lengths, flow, Bayer and the packet rules
``fb_bench_pkg.sv``        settings, the random generator, the scene, packet building and expected output
``fb_stream_source.sv``    DMA read side, one instance for each input stream
``fb_stream_sink.sv``      DMA write side and output checker, one instance for each output stream
``fb_tb.sv``               clocks, resets, register master and monitor, and the runs
=========================  ==================================================================================

We drive ``clk`` at ``+period_ns`` (0.889 ns) and ``cfg_clk`` at 5 ns, starting at a phase that depends on the seed. The sequencer drives the block's inputs on falling edges, so that no process that samples on a rising edge can see a change made on that edge. This matters in Verilator with ``--timing``, where a write that a resumed process makes on a rising edge can be seen by other processes on the same edge.

For each frame the bench builds the packets that the DMA will offer, in the order of the interface (Packets):

- the pyramid packet of each slot, from a smooth scene whose long exposure is moved by a few pixels and four times brighter, with a ghost block that does not match;
- the seed packet of each slot, from the previous frame's flow at the same level (copy mode) or from this frame's flow at the next coarser level (upsample mode), both as the model computed them;
- the merge packet of each level-0 tile, which is the tile's expected flow-out packet regrouped into strips;
- the mosaic packet of each level-0 tile.

Ignored fields (bits 127:120, unused quads, the ignored seed sample) carry random bits, and pixels outside the frame repeat the edge. A run may then change the offers: shorten, lengthen, drop or insert packets. The model's ``resolve_packets`` says which offer the block takes for each expected packet and how many of its beats are real. On mosaic in the bench hands the offers that a frame leaves at the port, and whether a packet can still count as the one that follows, on to the next frame, and clears both at a reset of the core. The bench gives the model the beats taken, and the model gives every flow-out and Bayer beat. The bench also walks the offers itself to find the ERROR bits that each frame must set, and it fails if its count of stale packets disagrees with the model's.

The sources offer one packet after another with no gap, or with random gaps where a run asks for them, and keep a beat until it moves. The sinks assert ``_tready`` always, at random, or not at all for a stall. On every output they check, in every cycle:

- each beat that moves against the next expected beat (data, ``tlast``, ``tuser``), in order;
- that a beat offered and not taken stays unchanged until it moves;
- that no beat arrives when none is expected;
- that ``_tvalid`` is low while ``rst_n`` is low.

On every input they check that ``_tready`` is low while ``rst_n`` is low. The register monitor checks that ``cfg_ack`` is low while ``cfg_rst_n`` is low, that it is high for exactly the cycle after each access, and that it is never high without one. The last check is relaxed for four cycles after ``cfg_rst_n`` rises, while the reset synchronizer releases.

STATUS is read during frames. FRAMES must never count a frame before its last flow-out and Bayer beats have moved, and must have counted every frame that finished more than the status lag before the read. BUSY must not read 0 while a frame that began more than the lag before still has beats to deliver. We take the lag as 240 core cycles (43 ``cfg_clk`` cycles), twice the figure of the interface (Registers). A frame counts as begun once 16 beats of its first pyramid packet have moved, because an input can take the first beats of a packet early into its skid buffer.

A run passes only if every expected beat arrived and matched, every offered packet was consumed, and no check failed. Its last line is then ``BENCH PASS``. The first failure prints ``BENCH FAIL`` with what was expected and what arrived, and ends the run. A watchdog ends every run at 45,000 core cycles (the six runs of power frames, old and new, at 30,000, ``malformed`` at 90,000, and two of the fault runs at limits of their own), and every wait has its own limit. Every run prints ``FIGURE cycles N``.

Runs
----

Frames are a few tiles, with one to three iterations, except in the power runs. The error bits named below are ``ERROR`` bit ``4s + e`` of the interface (Registers).

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - run
     - stimulus
     - checks, and the rule covered
   * - ``workload``
     - Earlier power frame (releases 1.0 to 1.3): one level of 68x16 (two tiles), 22 iterations, SLOT_PERIOD 13,900, merge on. The merge of tile 0 runs beside the relaxation of tile 1. No gaps, outputs always ready.
     - Every beat, the frame end included. Each slot lasts SLOT_PERIOD (specification, Schedule). Prints ``FIGURE lanes``, and ``FIGURE load_start_ns`` and ``load_end_ns``.
   * - ``idle``
     - Settings of the earlier power frame with RUN clear, clocks running for 27,800 cycles after reset.
     - No output beat. STATUS reads 0 every 1,000 cycles, and ERROR reads 0. Prints the window figures.
   * - ``partial``
     - Level 1 of 64x16 with 22 iterations and level 0 of 64x16 with none, so a relaxed and an idle slot follow each other. SLOT_PERIOD 13,900, merge off.
     - Every beat, no Bayer packet. The slot without relaxation still lasts SLOT_PERIOD (specification, Schedule). Prints the window figures.
   * - ``throughput``
     - Level 1 of 68x16 with one iteration, level 0 of 16x16 with three, SLOT_PERIOD 16. No gaps, outputs always ready.
     - Every beat. Prints ``FIGURE iteration_cycles`` and ``FIGURE lanes``.
   * - ``two_frame``
     - Frame 1 with levels 1 and 0, frame 2 with levels 2, 1 and 0 and other RATIO, ALPHA and MERGE_SHIFT, written while frame 1 runs. Input gaps. The sinks refuse the last beat of each frame for 300 cycles.
     - Every tile of both frames, the last tile of each included, and the merge packets across level boundaries (interface, Merge packet). STATUS throughout, BUSY and FRAMES only after the last beat (specification, Schedule). Settings take effect at the next frame (interface, Configuration loads).
   * - ``malformed``
     - Frame 1 of five slots over two levels. Pyramid: a short packet, a stale copy of slot 0, a missing slot, a long packet. Flow in: a stale seed, a long seed, a packet of the wrong kind, a short seed, a missing seed, a long and a short merge packet. Mosaic: a stale packet, a missing tile, a short packet. Frame 2 is clean. Frames 3 and 4 are one level of 124x16 (three tiles) with no iteration and the mosaic packet of slot 1 left out, at SLOT_PERIOD 5,600 and 5,601.
     - Every tile of all four frames, with missing beats taken as zero and the missing packet as all zero (specification, Packet errors). ERROR after frame 1, cleared by writing ones, and 0 after frame 2. In frames 3 and 4 every slot lasts its period within 4 cycles, so the missing packet is judged one period after the packet of slot 0 was taken, an even number of cycles in one frame and an odd number in the other. ERROR holds only the missing bit of mosaic in after frame 4.
   * - ``reset_core``
     - ``rst_n`` alone in slot 2 of frame 1 (after one load) and of frame 2 (after two), with a pyramid packet half read and, the second time, a mosaic packet half read. Each input offers a beat in every cycle of reset and in the first cycle after it. The DMA keeps the rest of a packet that has begun to move, withdraws the others, and restarts at slot 0. Frame 3 runs to the end. Then six resets with RUN clear while the block keeps loading and the registers change, and frame 4.
     - No beat taken and no output valid in reset. Frames 2, 3 and 4 use the settings in the registers when the core loads after its reset. The partial packets are stale, taken, or make the expected packet missing as the packet rules say, and every later tile is right (specification, Packet errors, and interface, Resets). FRAMES restarts from 0, and ERROR holds the stale-packet bits and the missing bit of mosaic in.
   * - ``reset_cfg``
     - ``cfg_rst_n`` alone in mid-frame after one load, and again after two loads counted from a reset of both sides. During the reset a write is presented and dropped, and a read of CTRL is presented from the last cycle of reset on.
     - ``cfg_ack`` low in reset, the write not performed, the read performed and returning the reset value. The frame in progress finishes with its own settings. No frame follows, since RUN came back clear. The next frame, with RATIO, ALPHA and MERGE_SHIFT left at their reset values, is checked against those values (interface, Resets).
   * - ``backpressure``
     - Three slots over two levels. Flow out ready 40% of cycles, Bayer out 25%, with stalls of 2,500, 3,000 and 1,500 cycles. Input gaps.
     - Every beat, so no tile overwrites data still in use (specification, Schedule), and held beats stay unchanged.
   * - ``edges``
     - Level 1 written as 127x44, so 124x44 with six tiles and a last core 8 wide. Level 0 of 16x40, with cores 28 and 12 rows high. Pixels mostly 0 or 1023, seeds at -32768, -8193, 8192, 32767 and the 14-bit limits, RATIO 4095, ALPHA 0, MERGE_SHIFT 0.
     - Every beat: cores that extend to the frame edge (specification, Levels and tiles), width bits 1:0 taken as 0, saturation on entry and in the update, the warp footprint at its limits, clamped Bayer samples. The run fails if its stimulus reaches no saturated flow or clamped sample.
   * - ``registers``
     - Core held in reset. Every register read after reset, all ones, distinct values and zeros written and read back, writes to STATUS, ERROR and six unused addresses, byte addresses 0x0D and 0x0F, back-to-back accesses with ``cfg_req`` held, ``cfg_rst_n``. Then one frame with a stale pyramid packet.
     - Reset values, field masks and undefined bits reading 0, no two registers sharing a bit, read-only and unused addresses ignoring writes, address bits 1:0 ignored, two cycles an access, reset values restored (interface, Registers). ERROR bit 0 is set by the stale packet and cleared only by writing 1 to it.
   * - ``reciprocal``
     - One level of 68x32 with three iterations and random seeds. Both exposures are stripes of two columns at 0 and two at 1000, RATIO 4095 and ALPHA 45761, so every pixel off the frame edge has Ix of 500 or -500, Iy and It of 0, and the denominator 295761.
     - Every beat. The division of this denominator leaves a remainder 24 short of the divisor, so a small error in the last stages of the divider changes the mantissa, and through it the flow of a few pixels. The run fails if fewer than half of the pixels get that denominator.

Power runs
~~~~~~~~~~

``power_full``, ``power_partial`` and ``power_idle`` give the activity for the power analysis, on the power frame of the specification (Power frames): a 64x32 level 1 with no iteration and a 120x32 level 0 of two tiles with ``N = (9,600 - 2,400) / (ceil(2048 / lanes) + 16)`` iterations (6, 10, 13, 16 and 20 with 2 to 6 lanes), SLOT_PERIOD 9,600, merge on, seeds copied from a zero flow. ``power_full`` and ``power_partial`` run the same stimulus and differ only in their window, slots 1 and 2 for full load and slots 0 and 1 for partial load. ``power_idle`` writes the same settings with RUN clear and its window is two periods from the core's release. The sign-off's bench holds at most twelve runs, which the design file lists, so these three are run by the power measurement, by ``make lanes`` at every lane count and by ``make power_frames_bad``, not by the sign-off.

Each loaded run checks:

- before the frame, that no tile of a relaxed level has more of its 2,048 pixels past the level's edge than the 960x540 level 0 has in all (21,760 of 800,768), printing each relaxed tile's count;
- every flow-out and Bayer beat that arrives against the model;
- that each of the three slots lasts between SLOT_PERIOD - 16 and SLOT_PERIOD + 16 cycles, measured from the first pyramid beat and between the starts of the flow-out packets, and that the last tile's flow out begins within three periods and 2,000 cycles;
- as the frame end begins, that every flow-out beat of the first two tiles and every Bayer beat of level-0 tile 0 has arrived, and that ERROR reads 0;
- that the run ends within 30,000 cycles (watchdog).

The run then ends with ``BENCH PASS``, before the frame end, which holds the flow out and merge of the last tile and would take about 8,800 cycles more. The frame end of a merged level-0 tile is checked by ``workload``, ``two_frame`` and other runs. ``power_idle`` checks that STATUS reads 0 every 1,000 cycles and ERROR reads 0, and ends within 30,000 cycles.

The loaded runs take 29,006 cycles and ``power_idle`` 19,901 with every lane count, since only the iterations change with the count and they end before the period. Each slot lasted 9,600 cycles, 9,603 for slot 0 counted from the first pyramid beat, so the full-load window is 19,200 cycles, the partial-load window 19,203 and the idle window 19,200.

Under the two-state start of the power measurement an unknown value that the SRAM models assign after a cycle without chip enable becomes a known one. In a short test of that start, a register assigned an unknown value in every cycle held one value throughout, so read data changes only on an enabled read and on the first cycle without chip enable after one, and never toggles in idle. The activity script refuses a window in which any net is unknown.

``+power_fault=NAME`` gives these runs a bad input, and ``make power_frames_bad`` (in CI) must see each fail with its own message:

======================  ==========  ==================================================================
runs                    fault       bad input and the failure
======================  ==========  ==================================================================
full, partial           overrun     one iteration more than fits, so slot 1 lasts 9,619 cycles
full, partial           short       SLOT_PERIOD programmed 1,500 below the period checked, so slot 0
                                    lasts 8,103 cycles
full, partial           padding     level 0 100 pixels wide, so tile 1 holds 640 pixels past the edge
full, partial, idle     long        SLOT_PERIOD programmed 6,000 above, so the run passes 30,000 cycles
full                    early       the run ends as slot 2 begins, with the flow out of slot 1 to come
======================  ==========  ==================================================================

The earlier runs ``workload``, ``partial`` and ``idle`` stay in the sign-off's list as function runs, unchanged: their frames cover the right edge of a level, where the testbench repeats the last pixel, and the figures that the sign-off reads (``FIGURE lanes``, ``load_start_ns``, ``load_end_ns``, ``cycles``) come from ``workload``. The sign-off's own power figure and its IR drop still rest on ``workload``'s window. They share SLOT_PERIOD 13,900 and 22 iterations (scaled with ``+lanes``: 11, 16, 27 and 32 with two, three, five and six), and each slot of their frames lasts exactly the period. ``workload`` relaxes tiles 0 and 1 of a 68x16 level 0, and tile 1 covers columns 56 to 119, of which 52 lie past the edge, so it is not a full load of the block. Releases 1.0 to 1.3 were measured on these three runs, and their run records keep those figures.

The power measurement simulates the netlist of each run from register and SRAM contents drawn from three seeds, the same three for every run, so that no net is unknown in its window. In the four-state runs of release 1.0, 9,575 of the 72,494 nets were unknown for more than half of the full-load window, 11,487 in partial load and 40,978 idle, mostly the outputs and fan-out of datapath registers without reset that the run never loads (warp, merge and infill in full load, relaxation when idle) and SRAM read data, which the macro models make unknown after a cycle without chip enable (``scripts/unknown_nets.py``). The seeds moved the three figures of the earlier runs by 0.2% at most.

Fault runs
~~~~~~~~~~

Six runs check rules that earlier RTL broke: the direction of the flow, a missing mosaic packet at a frame boundary, the frame budget at the reset value of ``SLOT_PERIOD``, registers written before and inside a frame end while another mosaic packet waits for the frame's last one, a stale mosaic packet ahead of a frame's last one, and the rest of a mosaic packet cut by a reset of the core. Each failed on the RTL before its repair (run records Release 1.5, Release 1.6 and Release 1.7). Like the power runs they lie outside the sign-off's list of twelve. ``make lanes`` runs them at every lane count beside the other runs, and ``make fault_runs`` runs the six alone at four lanes with a line for each.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - run
     - stimulus
     - checks, and the rule covered
   * - ``warp_direction``
     - Levels of 120x56, 60x28 and 28x16 with 40 iterations each, levels 0 and 1 upsampled and level 2 copied from a zero flow, RATIO 2048, SLOT_PERIOD 0. The texture is two sinusoids, 290 ± 160, with periods of 23 to 53 pixels along x and y. Long W is twice the texture, so it normalizes to the texture, and short W is the texture moved 0.47 pixel right and 0.35 pixel down. Levels 1 and 2 are 2x2 and 4x4 box averages of level 0, and the W samples of the mosaic are the short W. The DMA returns the block's own flow: each upsampled seed is made from the flow-out packets of the coarser level, and each merge packet from the tile's own flow out, once they have arrived.
     - Every beat against the model. Over the 5,376 level-0 pixels at least 4 from the edges, the warp of the specification (Warp and merge) by the block's flow must leave a mean residual ``|Lw - Sw|`` of at most half that with no warp, because the right flow brings long W onto short W (specification, Normalize and gradient). A flow of the wrong sign doubles the residual and a flow near zero leaves it unchanged, while the right flow leaves little more than rounding. The run prints both means and the mean flow, and fails if the residual without a warp is below 4, where it could not judge.
   * - ``missing_mosaic``
     - Frame 1 of one 20x28 tile, one iteration, merge on, SLOT_PERIOD 0. While it runs, LEVEL1_SIZE 48x19, ITERATIONS 0 and CTRL 0x0D are written, so frame 2 has a level-1 tile in slot 0 and its first level-0 tile in slot 1. The DMA leaves out the mosaic packet of frame 1 and offers that of frame 2 slot 1 at once, while frame 1 is in its only slot.
     - The packet of slot 1 follows the missing one, so frame 1's tile is merged with an all-zero mosaic, ERROR bit 7 is set and bit 4 is not (specification, Packet errors). The packet then waits for its turn and frame 2 runs in full with the new settings (interface, Configuration loads). Every beat of both frames against the model, and FRAMES 2 once idle. The run fails if frame 1's Bayer packet has not ended 6,000 cycles after its flow out, more than twice the 2,581 cycles that the merge takes when the packet is offered.
   * - ``frame_budget``
     - One level of 176x36 (3x2 tiles, the last core 60x8 as at 960x540), merge on, 64 iterations (32, 48, 79 and 94 with two, three, five and six lanes), SLOT_PERIOD left at its reset value. The run ends as the next frame's slot 0 begins.
     - Every beat of the frame. Slots are timed between the third beats of their pyramid packets, since the port buffer may take the first two early, and each must last SLOT_PERIOD as read back (slot 0 within 4 cycles, because the buffer is still empty as it begins). The frame end with the configuration load is the time from the third beat of the last slot to that of the next frame's slot 0, less one slot. 520 slots and that frame end must fit in the 18,750,000 cycles of a frame at 60 frames per second (specification, Schedule).
   * - ``frame_end_write``
     - Frame 0 is one 44x20 tile in slot 0 with no iteration, merge on, SLOT_PERIOD 4,000, and its registers are written 0.04 us after the release of ``rst_n`` with CTRL 0x0B last. The DMA offers frame 0's pyramid, seed and merge packets and leaves out its mosaic packet. It offers every packet of frame 1 from the start too, so the mosaic packet of frame 1 slot 1 (886 beats) waits at the port. In frame 0's only slot every register is written again with LEVEL1_SIZE 36x24 and CTRL 0x0D last, so frame 1 has a level-1 tile in slot 0 and its level-0 tile in slot 1. Once frame 0's flow out has left, while its frame end still merges, the registers are written a third time for frame 2 (level 0 of 68x16, RATIO 3000, MERGE_SHIFT 5). RUN is cleared during frame 2.
     - Frame 1's writes must complete before any flow-out beat of frame 0, and frame 2's inside frame 0's frame end, with STATUS at BUSY 1 and FRAMES 0 before and after them and frame 0's last Bayer beat not yet moved. The packet of slot 1 is the first level-0 packet of frame 1's set, loaded as frame 0's frame end begins, so frame 0's tile is merged with an all-zero mosaic, ERROR bit 7 is set and bit 4 is not (specification, Packet errors). Frame 1 then runs in full with its own set, its last merge included, although frame 2's set is loaded during that merge, and frame 2 runs with the registers written in frame 0's frame end (interface, Configuration loads). Every beat of the three frames against the model, and FRAMES 3 once idle. The run fails if frame 0's Bayer packet has not ended 8,000 cycles after its flow out.
   * - ``stale_last_mosaic``
     - Three frames of one 36x19 tile in slot 0, CTRL 0x6B, ITERATIONS 1, SLOT_PERIOD 0, RATIO and ALPHA 256, MERGE_SHIFT 3, the registers written again as each frame starts and RUN cleared during the third. Pyramid and flow in carry every packet in order. Mosaic in offers a 2-beat packet for slot 321, which no tile has, then the slot-0 packets of frames 0, 1 and 2.
     - The packet of slot 321 is not the first level-0 packet of the next frame, so it is dropped as stale at frame 0's last tile (ERROR bit 4, not bit 7), and every frame merges its own mosaic packet. Every beat against the model.
   * - ``reset_core_rest``
     - Frame A has two level-0 tiles (112x32, CTRL 0x0B, no iteration, SLOT_PERIOD 0), and RUN is cleared once it runs. ``rst_n`` is held low for 12 cycles once 145 of the 1,192 beats of its slot-1 mosaic packet have moved. The DMA keeps the rest of that packet (1,047 beats, slot 1) and withdraws everything else. After the release three frames of one 52x17 tile run (CTRL 0x5B, ITERATIONS 1), their packets offered behind the rest.
     - The rest carries neither frame 0's slot 0 nor the next frame's first level-0 slot, so it is dropped as stale at frame 0's last tile (ERROR bit 4), and every frame merges its own mosaic packet, so the input realigns after a reset of the core alone. Every beat against the model.

The watchdogs are 45,000 cycles for ``missing_mosaic`` and ``frame_end_write``, 40,000 for ``stale_last_mosaic``, 60,000 for ``reset_core_rest``, 300,000 for ``frame_budget`` and seven slots of ``2,400 + 40 (2048 / LANES + 16)`` cycles and 10,000 more for ``warp_direction`` (174,640 with four lanes).

On the RTL of release 1.7 (dedf0dd) all six pass at every count from 2 to 6 (``make lanes_run_4`` and ``make lanes``, Verilator 5.046, seed 1):

=================  ==========================================================================
run                result
=================  ==========================================================================
warp_direction     mean flow (-0.473, -0.354) px, residual 0.64 against 7.72 without a warp
missing_mosaic     frame 1 merged with a zero mosaic (ERROR 0x80), its Bayer packet complete
                   5,681 to 6,362 cycles after reset, frame 2 in full, FRAMES 2
frame_budget       every slot 36,052 cycles, frame end 2,673, 520 x 36,052 + 2,673 =
                   18,749,713 cycles
frame_end_write    frame 1's registers written 0.26 to 0.34 us after the release, inside
                   frame 0's slot, frame 2's at 4.14 to 4.23 us, inside its frame end (STATUS
                   0x00000001 before and after), frame 0 merged with a zero mosaic (ERROR
                   0x80) 3,794 cycles after its flow out, frames 1 and 2 in full with their
                   own sets, 26,448 cycles
stale_last_mosaic  the slot-321 packet dropped as stale (ERROR 0x10), frames 0, 1 and 2
                   merged with their own packets, 18,973 to 21,009 cycles
reset_core_rest    the rest dropped as stale (ERROR 0x10), frames 1, 2 and 3 merged with
                   their own packets, 33,917 to 35,953 cycles
=================  ==========================================================================

The figures of ``missing_mosaic``, ``stale_last_mosaic`` and ``reset_core_rest`` vary with the count, through the relaxation of their tiles. The frame end of ``frame_end_write`` begins with frame 0's flow out at 3.74 us and reaches frame 0's last Bayer beat at 7.51 us (4,233 cycles), and frame 1 begins at 7.59 us.

Release 1.1
~~~~~~~~~~~

These checks run at commit 6174b55, where release 1.1 is built (Partial-load power ECO). Releases 1.5 and 1.6 do not carry the ECO, and these checks are not part of their build or CI.

Release 1.1 changes the RTL by the patch in eco/, applied to a copy. The unchanged testbench judges the copy: the sign-off's bench, coverage and mutants run on it through the ECO's configuration, and ``make port_traces`` runs all twelve runs on the frozen RTL and on the copy and compares every port at every rising edge of both clocks. All twelve runs give equal traces. The bad case of that comparison makes ``pyr_tready`` rise one cycle late when the pyramid buffer is wanted again, which the testbench does not notice, and the comparison fails on the eleven runs that carry pyramid packets.

The patches in eco/ put the window memories on the warp and merge unit clock, which hides nothing only while their chip enables are low at every frame-clock edge at which that unit's gate is closed. The testbench is locked, so ``scripts/window_clock_check.sv`` is bound into every port-trace run on both copies and counts such edges. The check holds at every gated edge in the eleven runs whose frame clock runs with the gate closed (2,904 to 28,327 edges a run). ``idle`` has no such edge, since its frame clock does not run. On its bad case (``make window_clock_bad``, in CI), where the chip enables are not cleared after the last read, the check fails in ``workload`` at 8,935 of 22,846 gated edges.

Throughput figures
~~~~~~~~~~~~~~~~~~

Tile time can only be seen at the ports where the period does not bind, so the slope is measured in a run of its own. Together with the power frame it would not fit in 30,000 cycles. The frame of ``throughput`` has a SLOT_PERIOD short enough never to bind. The setup of each slot takes longer than the flow out of the tile before it, so each slot lasts the setup plus its iterations. Flow out of tile ``k`` starts as slot ``k + 1`` starts, so the spacing of flow-out packets gives the length of each slot. ``iteration_cycles`` is the difference between the slot of three iterations and the slot of one, divided by two. ``lanes`` is not visible at the ports, because the result does not depend on it. The bench takes it from ``+lanes`` (4, the block's default, when absent) and prints it as ``lanes``. It fails if the measured iteration is shorter than ``2048 / lanes`` cycles, which would mean that the block has other lanes than the bench was told, or longer than ``2048 / lanes + 16``, the limit of the specification (Lane pipeline).

Other lane counts
~~~~~~~~~~~~~~~~~

The bench passes no parameter to the block, so ``make lanes`` builds it against a copy of the top whose default ``LANES`` is changed, one build for each count, and runs all twelve runs with ``+lanes``. The copy must differ from the top in that one line. CI runs the bench at 2, 3, 5 and 6 lanes, one step each, about a minute apiece on 4 threads.

All twelve runs pass at every count, as do the power runs and the fault runs (Fault runs):

=====  ==================  ==============  ===========================
LANES  iteration (cycles)  limit (cycles)  mapping
=====  ==================  ==============  ===========================
2      1,036               1,040           band sweep
3      696                 698.7           stream sweep over bands
4      524                 528             band sweep
5      425                 425.6           stream sweep over groups
6      356                 357.3           stream sweep over groups
=====  ==================  ==============  ===========================

The throughput check was seen to fail with a four-lane block told ``+lanes=2`` and a two-lane block told ``+lanes=4``, and ``+lanes`` of 1 or 7 ends a run. Before the stream sweep, 3, 5 and 6 lanes took 1,036, 524 and 524 cycles and failed ``throughput``, ``workload`` and ``partial``. Figures from ``make lanes LANES_LIST="2 3 5 6"`` at 7fe1c13 with Verilator 5.046.

The sign-off's function checks also run at 3, 5 and 6 lanes, from ``signoff/flameback_hdr_lanes.toml``. It includes the same locked limits and points at a design file that ``make lanes_signoff`` writes for each count, naming the top's copy and adding ``+lanes`` to every run. ``make lanes_signoff`` runs design, bench, coverage and mutants for each count (``--only``, each into its own folder):

=====  ======  ======  =====================  ===================================
LANES  design  bench   coverage               mutants
=====  ======  ======  =====================  ===================================
3      pass    16/16   98.0% lines, 97.0%     28 of 30, 18 of 20 in control
5      pass    16/16   99.3% lines, 98.7%     26 of 30, 18 of 20 in control
6      pass    16/16   99.0% lines, 98.3%     27 of 30, 18 of 20 in control
=====  ======  ======  =====================  ===================================

Coverage gives lines and branches, and the bars are 90% and 26 of 30 and 14 of 20 mutants. Each count takes 7 to 10 minutes, most of it in mutants. The figures are from ``make lanes_signoff`` at 7fe1c13. The runs are not a sign-off at those counts, since the layout checks need a layout of each count (Integration, Other lane counts). No mutant at a new count needed a test beyond the locked bench, so there is no extra bench.

The stream sweep has a bench of its own (``tests/relax_lanes_tb.sv``, ``make relax_lanes``, in CI). It runs the engine at 3, 5 or 6 lanes and the four-lane band sweep side by side from identical memories, six tiles of one to six iterations from random flow and gradients, with both fields alternating as the source. Every word of all four flow banks must match at the end. For every word written, it also takes the newest port read among the words that the word's update uses (the word, those above and below it, and the neighbouring bands' words at its row) and fails a write more than 16 cycles later. It gives 524-cycle iterations and 12 cycles for the band sweep, and at 3, 5 and 6 lanes:

=====  ==================  ====================
LANES  iteration (cycles)  update latency
=====  ==================  ====================
3      696                 14 cycles
5      425                 16 cycles
6      356                 15 cycles
=====  ==================  ====================

``make relax_lanes_bad`` patches a copy of the engine five times and must see the bench fail every time: an eight-word main queue at 5 lanes gives 18 cycles, a right word of row 0 that may be read before the kept word is taken corrupts 152 words at 6 lanes, the two stream-sweep mutants that survive the locked bench corrupt 1,250 and 2,148 words, and a step of one pixel at 6 lanes makes the stream position odd. While the queues were sized, the bench found both faults in the RTL: the latency bound with eight words at 5 lanes, and the kept word overwritten with a six-word queue at 6 lanes, which stopped the reader at a group's first word.

Six-lane derivative
~~~~~~~~~~~~~~~~~~~

The derivative ``flameback_hdr_l6`` is judged by the same locked bench as the block. Its top is written from the four-lane top by ``make l6_rtl``, and ``make l6_rtl_check`` (in CI, with its two bad cases) fails where the committed top or ``design_l6.json`` no longer follows the four-lane files. The bench instantiates ``flameback_hdr``, so ``tests/flameback_hdr_l6_dut.sv`` stands in for it and holds the derivative as ``dut``, and every run carries ``+lanes=6``. The own simulations that hold the block as the bench's dut (power, seeding line index) take the same adapter.

The derivative's sign-off run at 97e887b (run record Six-lane derivative) passed all its function checks:

==========  ===============================================================
check       result
==========  ===============================================================
design      14 of 14 items
bench       16 of 16 items, iteration 356 cycles (limit 357.3)
coverage    98.97% of lines, 98.34% of branches
mutants     27 of 30, and 18 of 20 in control logic
gatesim     all twelve runs on the synthesized and the final netlist, from three random starts and all ones
equiv       the final netlist against the synthesized one, every output, register, clock, reset and macro input
==========  ===============================================================

Our own proof of the derivative's netlists against its RTL (``make DESIGN_NAME=flameback_hdr_l6 equiv``, and the placed netlist in CI) settles the synthesized, scan-stitched and placed netlists in about 35 s each. It lets an x of the RTL reference take any value. At six lanes that covers, besides the seeding line index, seven reads of the stream sweep past the end of an array. Five are behind a guard that keeps the index in range. The word and gradient reads of lane 5 pass the end only at an odd stream position, and ``make relax_lanes`` fails any cycle in which the stream position or the lanes' position is odd at six lanes (bad case ``relax_odd_bad``, in CI).

Seeding line buffer index
~~~~~~~~~~~~~~~~~~~~~~~~~

The seeding unit reads its 17-slot line buffer with a 5-bit index, so an index above 16 would read past the buffer. The equivalence proof lets such a read take any value (Tools, Equivalence), which is sound only if no read past the buffer reaches a used value. Two checks back this:

- A proof by k-induction (``make seed_slot_proof``) on the seeding unit alone, with every input free, ``scan_en`` included, that once a line clock edge has been taken in reset the index stays below 17. It closes at depth 8 in about 2 s. ``make seed_slot_proof_bad`` asks for an index below 16, and must get a counterexample; it does, at step 33. CI runs both.
- An assertion bound into the seeding unit from a checker file (``tb/fb_seed_checks.sv``), that at every line clock edge outside reset, after a reset edge, the index is below 17. That edge is where ``above`` takes the read. The sign-off refuses a bench that reaches inside the block, so the checker is not in the sign-off's bench. ``make seed_check`` builds the bench with it and runs all twelve runs, which pass. Seven of them upsample and take 290 to 1,157 line clock edges with the index up to 16, and the other five check only the edge after reset. ``make seed_check_bad`` forces the index to 17 in ``partial`` (``tests/cases/seed_slot_bad.sv``, and ``tests/cases/seed_slot_bad_l6.sv`` behind the derivative's bench adapter) and passes only when the run stops on the assertion, which it finds under the bench's dut or one level further down. It fails on both blocks. Both run with the own measurements of ``make signoff``.

Reading of the specification
----------------------------

Where the documents leave room, the bench takes this reading:

- A stale packet on flow in whose kind differs from the expected one may set either stale bit (8 or 12), and the bench requires one of them.
- The read value of width bits 1:0 in LEVELn_SIZE is not compared.
- A frame is complete when its last flow-out and Bayer beats have moved at the ports, so a beat held in an output register keeps the frame busy.
- The interface says that a packet for a later slot waits with ``_tready`` low, and the integration notes put a skid buffer behind every port. The bench accepts that an input takes the first beats of a packet before its slot and does not check when an input becomes ready.
- On mosaic in, the packet that follows a frame's last mosaic packet is the first level-0 packet of the set loaded as that frame's frame end begins, when that set has RUN 1 and MERGE 1. Such a packet makes the last one missing and waits for the next frame, and any other packet is stale. When the set has RUN 0 or MERGE 0, any other packet makes the last one missing and is judged by the next frame that merges, and until a packet is taken none counts as the one that follows (``missing_mosaic``, ``frame_end_write``, ``stale_last_mosaic``, ``reset_core_rest``). Each frame declares that set to the model, by default its own settings with RUN 1. Where a verdict rests on it, the bench checks that the frame launched next has the declared MERGE and first level-0 slot, and that the registers held the declared set around the first flow-out beat of the frame's last tile. Where the DMA has nothing left to offer, the bench takes the last packet as missing only if the next offer is the packet that follows, and fails the run otherwise. A reset of the core ends that state.

Results
-------

Cycles were measured on the RTL of release 1.7 (dedf0dd) with Verilator 5.046 and seed 1 (``make lanes_run_4``). The seconds come from a build at default optimization (``--binary --timing``), on the RTL of release 1.5, and for ``reset_core`` on that of release 1.6. The four-state simulator gave the same results for seeds 1 to 4 on the RTL of release 1.5 and was not run on those of releases 1.6 and 1.7. All twelve runs take about 12 seconds together.

================  ===========  =========  =============================================
run               cycles       seconds    result
================  ===========  =========  =============================================
workload          29,643       1.07       pass, ``lanes`` 4
idle              28,501       1.23       pass
partial           29,069       1.33       pass
throughput        12,095       0.66       pass, ``iteration_cycles`` 524, ``lanes`` 4
two_frame         24,502       1.15       pass
malformed         61,741                  pass, seconds not measured since frames 3 and 4 were added
reset_core        32,100       1.01       pass
reset_cfg         24,288       1.23       pass
backpressure      17,804       0.69       pass
edges             25,964       1.18       pass
registers         6,842        0.31       pass
reciprocal        8,833        0.43       pass
================  ===========  =========  =============================================

On the power frame of release 1.4 every slot lasted 9,600 cycles at every lane count from 2 to 6, and ``make power_frames_bad`` saw its ten bad inputs fail (Power runs). In the earlier power frames every slot lasted 13,900 cycles, 13,903 for slot 0 counted from the first pyramid beat. The windows are 27,803 cycles for ``workload`` and ``partial`` and 27,800 for ``idle``. ``throughput`` gave slots of 2,807 cycles with one iteration and 3,855 with three.

Until the bench wrote the flow of each level through a handle of its own, every seed derived from the model's flow was zero under Verilator. Verilator 5.046 loses a write to an element of a member array reached through a fixed array of class handles, which is how the bench kept that flow, so every upsampled seed and every seed copied from an earlier frame was zero in the offers and in the model alike, and the runs passed. The upsampled seeds of ``partial``, ``throughput``, ``two_frame`` and ``backpressure`` now come from the model's flow, and all fifteen runs of the function and power lists pass at every lane count from 2 to 6, at four lanes with the cycle counts above. The sign-off run of release 1.5 measured coverage and mutants again with the seeds derived (Mutants).

In ``reset_core`` the second reset cuts the mosaic packet of slot 1, and the DMA keeps its rest. That rest waits at the port when the third frame asks for the mosaic packet of its last tile, slot 2. RUN is cleared during the third frame, so the set loaded as its frame end begins has RUN 0 and the next frame is not configured. The rest therefore counts as the packet that follows, and the tile is merged with an all-zero mosaic (ERROR bit 7). Neither the rest nor the third frame's own packet of slot 2 is judged later, because the DMA withdraws both at the resets that follow the third frame. ``reset_core_rest`` cuts a mosaic packet where the next frame is configured, and there the rest is dropped as stale.

The bench was seen to fail on bad input. An earlier version of the RTL counted frame 1 and cleared BUSY while the bench held back its last Bayer beat, and ``two_frame`` failed on it. The bench also failed on a flipped bit in an expected flow-out or Bayer beat, an expected ERROR bit moved, and a behavioural stand-in of the block with each of these faults: FRAMES counted before the frame-end merge, ``cfg_ack`` high for two cycles, ``mos_tready`` high in reset, SLOT_PERIOD ignored, a missing packet reported as short, and a register reset that leaves CTRL unchanged. The power runs failed with 24 iterations a slot, where the slot outlasts the period, with the power frame programmed 3,000 cycles below the period it is checked against, and with SLOT_PERIOD 14,200, where ``workload`` runs past 30,000 cycles.

Mutants
-------

The sign-off's mutant check left five survivors in its first draw. One changed the flow at the ports for a few denominators, and the ``reciprocal`` run now catches it. The other four only load registers in cycles in which nothing reads them. Each is argued from the RTL below, and every run of the bench passed with each of them, in the four-state simulator and in the sign-off's own runs. The sign-off could not decide them within its time limit, so they stay survivors. The design is not changed to remove a mutant.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - effect at the ports
   * - ``fb_recip``, bit 4 of ``trial`` in stage 13 held at 1 in the subtraction
     - The partial remainder of that stage grows by 16 where the bit is 0. Of all 2^20 denominators, nine then get a mantissa one unit too large. Only 295761 and 383291 are below the largest denominator of 65535 + 2 x 512^2, and no other run produces either. The ``reciprocal`` run gives 295761 at 2112 of its 2176 pixels, and the first iteration then moves the flow of a few pixels by one unit. Caught for seeds 1 to 8.
   * - ``fb_seed``, reset term of ``beat_enable`` inverted
     - Outside reset the beat register then loads in every cycle, also in the cycle after an upsampled beat is accepted. The window, the row above and the 17 line slots take the beat register only in the cycle after an accept (their gate enables are registered from the accept), when it still holds that beat, and in upsample mode no beat is accepted in that cycle. In reset the register can skip a load, but the values that the window and the line slots take in reset never reach a word. A word reads the row above only from coarse row 1 of an upsampled tile on, and coarse row 0 has by then written all 17 slots, since the slot index steps once for every accepted beat and a coarse row has 17 beats; window entries come only from beats of the word's own tile.
   * - ``fb_warp_merge``, reset term of ``stage_enable`` of stage 12 inverted
     - Outside reset that stage's gate is then open in every cycle. Each stage takes only the stage before it, and the entry queue takes a result only when the valid flag of stage 15 is set, so a valid entry carries the same values as with a gated stage. The tile ratio, the shift and the read words come from registers on other gates. Proved equal.
   * - ``fb_warp_merge``, ``s1_u`` loaded in every cycle instead of at issue
     - Stage 2 takes ``s1_u`` only in the cycle after an issue, when it still holds the issued value, and in reset. Nothing else reads it.
   * - ``fb_seq``, reset value of ``in_counting`` set to 1
     - In reset and in the first cycle after it, the geometry registers copy the tile counts and the slot preparation starts while the sequencer waits in LOADING. In the frozen RTL the frame gate stops the sequencer's clock one cycle after reset, with the preparation just restarted, and the preparation runs its steps in the sizing states of the first frame instead. Every register that these write is written again in the COUNTING state and the preparation that follows it, which every frame passes before its first slot. No output of the sequencer changes. Proved equal.

On the frozen RTL with all twelve runs, the whole sign-off runs at 6a9eaf8, 0bee97f and d895ea4 each caught 28 of the 30 mutants drawn over all modules (26 are required) and 18 of the 20 drawn in control logic (14 are required). Their survivors are the four above. The first draw, on earlier RTL, also had one mutant replaced after a proof showed that it changes no output. The arguments in the table were first written against the RTL of the first draw. The frozen RTL reworked the line buffer of seeding into addressed slots and put most of the sequencer behind the frame gate, and the arguments for those two mutants were worked through again for it from the RTL; warp and merge has not changed since the first draw. The mutant check's own proof could not decide the four within its time limit. We then tried to prove each mutant equal to the frozen RTL at the ports of its unit, from reset (``make mutant_proofs``, at 72d75d2):

- Both copies power up in the same arbitrary state, the reset is held for the first four cycles and every later reset lasts at least four, as the interface requires, and ``scan_en`` is 0. Every other input is free in every cycle, and the outputs are compared from the first cycle after the first reset. Clock gates are read as enables of the registers behind them, as the mutant check reads them, and the sequencer is proved together with the top's frame clock gate.
- ``scripts/mutant_proof.sh`` builds a miter of the two units and proves it by k-induction of depth 5 with lemmas, registers that the mutant may change listed in ``tests/cases/mutants``. A read past the end of an array is read as 0 in both copies, and the same proof shows that none happens after the first reset.
- Mutant 25 (warp and merge, stage 12) is proved equal in 13 s and mutant 96 (sequencer) in 5 s. The units run on the frame clock with the core's synchronized reset, and the rest of the top is the same in both designs, so equal unit outputs give equal ports.
- Mutants 1 (seeding) and 107 (``s1_u``) stay undecided: the induction timed out at 240 s for 107, reachability in ABC stopped at frame 21 for 1, and the reset mode of the equivalence tool gave no answer for either in 240 s. Both remain argued from the RTL only.
- The method was seen to fail: mutants 0, 2 and 92, which the bench catches, are shown to differ at the unit's ports in 0 to 7 s, and the equivalence tool's reset mode found mutant 2 different in 12 s.
- With resets of a single cycle, which the interface excludes, mutant 1 does change the seeding unit's write data at cycle 8, because registers behind a gate whose enable is registered from the reset never see such a reset.

The two proved mutants still count as survivors in the sign-off's draw.

The sign-off runs of release 1.7 (run record Release 1.7) caught 28 of 30 mutants and 18 of 20 in control logic on the four-lane block, with lines at 99.41% (1,860 of 1,871) and branches at 98.49% (717 of 728), and 27 of 30 and 18 of 20 (lines 99.04%, branches 98.40%) on the derivative. The four-lane survivors are the same four mutants as in the earlier draws, numbered 2, 25, 95 and 106 there. ``make mutant_proofs`` keeps the numbers of an earlier draw in its case names. The sequencer's wrapper and the lemmas of its proof follow its ports and registers. The lemmas hold the level geometry equal while the flag that marks the last tile's mosaic packet is set, since the next frame's first level-0 slot is read from it then, and they count the sizing in the frame end among the geometry clock's enables. At dedf0dd it proves m025 and m096 equal by induction of depth 5 in 7 and 4 s, and shows m000, m002 and m092 different in 2, 0 and 3 s.

Mutant 1 of the sign-off's draw on the RTL of release 1.6 inverts ``after_missing`` in the mosaic gate, so its hold path toggles in every cycle, and ``malformed`` catches it on the sign-off's mutated netlist because frame 4 judges its missing mosaic packet one cycle later after the last take than frame 3 does, drops the packet that follows as stale and never finishes (seen with ``+verilator+seed`` 1, 2 and 3).

Coverage
--------

The twelve runs on the frozen RTL reached 99.5% of the counted lines and 98.6% of the branches in the sign-off's coverage check at 0bee97f, against 90% for each. The sign-off leaves out 22 points in constant functions or in code that constants switch off. No exclusion of our own is used. On the earlier RTL with eleven runs the figures were 1,763 of 1,773 lines and 660 of 670 branches, and the points not reached were those below. The list was not drawn up again for the frozen RTL:

- the default item of five state machines (packet gate, seed, sequencer, warp and merge, relaxation), which no state code reaches;
- the ``scan_mode`` arm of the reset synchronizer, because the bench holds ``scan_mode`` low;
- the phase counter of the relaxation engine and the else arm of its operand select, which only other LANES values use;
- the first partial remainder for a denominator of bit length 2, which needs ALPHA 0 with Ix and Iy of 1 or -1, or ALPHA 2 or 3 on a flat image;
- the mosaic row length of warp and merge for a core width with bits 3:2 equal to 01 (20 columns, for example).

Not checked
-----------

- The scan ports, other than holding ``scan_en`` and ``scan_mode`` low.
- An error that arrives in the same cycle as its clear, which the ports cannot line up.
- That a reset of the core lands while a configuration load is acknowledged. The six resets with RUN clear step through the load period, but the handshake is not visible at the ports.
- The exact lag of STATUS, beyond the bounds above.
- LANES other than the default in the sign-off's bench, which runs at 4 only, and the frame sizes of 1080p60. Frames are kept small so that all runs finish in a few seconds.
- Core heights of 5 to 8 rows, which the tile formulas of the specification allow for heights of 33 to 36 but which the specification also excludes (Levels and tiles).
