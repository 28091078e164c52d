Design review
=============

The plan was reviewed before design work by working concrete cases through it: area and pin counts against the floorplan, timing budgets, clock and power plans, and the design's own hazards. Each finding below has a failing case that shows it. A second reading of the plan against the requirements added the last four rows. The fixes are in the specification, and every serious finding names the testbench run or the flow step that covers it.

.. list-table::
   :header-rows: 1
   :widths: 32 9 32 27

   * - failing case
     - severity
     - fix
     - covered by
   * - At each band change the engine needs row 0 of the next band, whose bank was read in the cycle before. Fifteen lost cycles make an iteration about 538 cycles, over the 16-cycle allowance.
     - serious
     - The right-neighbour word read at row 0 is kept and becomes row 0 of the next band. Only the first band of an iteration has a prefill cycle.
     - bench run ``throughput`` (``FIGURE iteration_cycles``) and the throughput goal of the limits
   * - The last tile of a frame would be drained and merged only behind the next frame's first seed packet, which waits for the frame start. Either the sequencer deadlocks or the tile's 5,376 Bayer pixels are lost.
     - serious
     - A frame-end phase drains flow out, takes the last merge packet and finishes the merge before the sequencer goes idle.
     - bench run ``two_frame`` (every tile, the last of each frame included, and idle only after the last beat)
   * - A toggle handshake whose toggles reset on their own side makes a configuration reset alone load defaults after an odd number of loads and keep old settings after an even number.
     - serious
     - Four-phase request and acknowledge, idle after a reset of either side. The core requests a fresh load after its own reset.
     - bench runs ``reset_core`` and ``reset_cfg`` (odd and even numbers of loads)
   * - Clock gates close when a stage is empty, which is the reset state, so the flops behind them never see the synchronous reset. A ready register still at 1 accepts a beat during reset.
     - serious
     - Gate enables reset to 1 and are forced open in reset. Each reset is held four cycles. Ready, valid and ``cfg_ack`` are gated by the reset port directly.
     - bench runs ``reset_core`` and ``reset_cfg`` (a beat offered in every cycle of reset), and the four-state reset simulation
   * - A 2x2 block of window macros puts the pin edges of W0 and W2 against the backs of W1 and W3, leaving 278 pins without free M4.
     - serious
     - Two facing pairs with a 14 um pin channel each, a block of about 47 x 84 um.
     - floorplan check script (orientation, channels, no pin edge against a macro) and global route
   * - The fakeram Liberty charges 1.345 pJ a clock edge and 128.9 uW of leakage for every size, about 50 mW of macros against the stated 18 mW.
     - serious
     - Power and drop analysis read a build-time copy of the Liberty without power groups, and the stated macro power is added per macro.
     - the copy's own arc check, and the sign-off power and drop reports
   * - LANES of 3, 5 and 6 cannot run one pixel per lane per cycle with four-pixel words and no write mask.
     - moderate
     - 2 and 4 run at full rate. 3, 5 and 6 are legal but need their own mapping for that rate.
     - throughput goal at the chosen LANES
   * - With merge tied to the slot's own level, packets are one slot off at level boundaries and the last level-0 tile is never merged.
     - moderate
     - Slot k carries the seed of tile k, then the merge packet of tile k - 1 when that tile is merged, each with its slot index.
     - bench run ``two_frame`` across a level boundary
   * - A short packet on flow in is dropped, the next one is taken as the wrong kind, and every later tile gets another tile's flow.
     - moderate
     - Slot index on every packet. Long, short, stale and missing packets are handled by rule, each with an error bit.
     - bench run ``malformed``
   * - A slot longer than a 30,000-cycle power run, and unrelaxed slots that last only their setup, made partial load read about 66% of full load.
     - moderate
     - The slot period is a register and a minimum for every slot, and the three power runs share it and the iteration count.
     - bench runs ``workload``, ``partial`` and ``idle``, and the power script
   * - Tile counts gave 552 slots, and the iteration count did not follow from them.
     - minor
     - 520 slots and 63 iterations with four lanes, derived in the specification.
     - specification (Schedule) and the workload figures
   * - A rule for row gaps under 14 um came from another kit and would have blocked the mosaic input strip.
     - minor
     - Dropped for ASAP7, whose rows carry taps. Channels and strips stay at 14 um or more.
     - floorplan check script and the tap rule of the early sign-off run
   * - Cores of 56x24 do not cover the frame. At 960 wide, columns 0 to 3 and 956 to 959 are never written, and at 480x270 six rows are missing, so the finest level is seeded from flow that never existed.
     - serious
     - Cores of the first and last tile of each row and column extend to the frame edge, with packet sizes that follow the core.
     - bench runs ``edges`` and ``two_frame`` (every core pixel of every tile)
   * - After a reset of the core alone, or one duplicated packet, the rest of a cut packet is taken as the next tile's and every later packet is one tile behind, in all later frames.
     - serious
     - A slot index on pyramid and mosaic too. A packet of another slot is dropped, except the next one, which shows the expected packet missing and waits for its turn.
     - bench runs ``malformed`` and ``reset_core`` (a partial packet in flight at the reset)
   * - A fixed slot period lets a stalled flow out overrun: with 63 iterations and a 3,000-cycle stall, the next slot's setup overwrites the gradient tile and a flow field still in use.
     - serious
     - The period is a minimum. A slot ends only when its iterations, the previous flow out and the merge are all complete, relaxed or not.
     - bench run ``backpressure`` (long stalls on flow out and Bayer out)
   * - A reset of the core alone while request and acknowledge are both high lets the old acknowledge answer the next request, so the core captures the registers while they may change.
     - serious
     - Each side's synchronizer of the other side's signal resets to 1, and each side waits to see the other's signal low before raising its own, for both handshakes.
     - bench run ``reset_core`` (reset while a load is acknowledged) and the crossing check of sign-off

Partial-load power ECO
----------------------

The plan of the release 1.1 ECO (Partial-load power ECO) changes the clocking, so it was
reviewed the same way before the change was made, by working cases through the requirements
and the plan with its RTL change. The checks named below run at commit 6174b55, where release
1.1 is built. Releases 1.5 and 1.6 do not carry the ECO.

.. list-table::
   :header-rows: 1
   :widths: 32 9 32 27

   * - failing case
     - severity
     - fix
     - covered by
   * - The unit enable was widened by each packet gate's next busy state, for a long packet that a gate still drops after the merge ends. In 1.0 the unit already waits in DRAIN until both gates are idle, and a gate is armed only in ARM, so the wider enable never differs. It only added cells and a path from the stream handshakes to the enable of the unit gate.
     - moderate
     - Dropped. The change only moves the gates' clock pins.
     - ``make port_traces`` (all twelve runs equal to 1.0 at every port and cycle), and the equivalence of the ECO netlist with the changed RTL in the ECO's sign-off
   * - The moved registers are clocked later, by the unit gate and its branch. Hold from the frame-clock state machine (``arm``) and from scan neighbours into them shrinks at the fast corner, and setup from ``taking`` into the frame-clock control shrinks at the slow corner. The plan listed no timing run.
     - serious
     - The ECO stage repairs hold with the start cells locked (106 buffers in the ECO run), and the ECO's sign-off times both modes at both corners.
     - sign-off ``slack`` of the ECO configuration, both modes and corners
   * - "Each sink to the nearest leaf" can pile the 86 sinks onto one or two leaves of the unit branch, and a frame leaf left with no sink keeps switching.
     - moderate
     - Each sink goes to the nearest leaf whose register load stays within the largest leaf load of the branch in 1.0. Frame leaf buffers left driving nothing are removed (two in the ECO run).
     - sign-off ``clocks`` and ``frozen`` of the ECO configuration, and ``make insertion`` on the ECO netlist
   * - The points of each candidate were taken as the net saving over 0.139 mW, which ignores that full load falls too. The change taken is worth 0.43 points, not 0.47.
     - minor
     - The plan gives the ratio after each change, from P, F and both savings.
     - the power runs of the ECO netlist
   * - The plan expected about five cells removed, but the wider enable kept every gate of the old one.
     - minor
     - The ECO size comes from the ECO run and bounds the goals of its configuration.
     - sign-off ``goals`` of the ECO configuration
   * - The breakdown column was said to add up to 1.30 mW and added up to 2.73 mW.
     - minor
     - The table gives each part's partial and full-load power.
     - none needed

Two open questions of the review were answered from the netlist: the two gates hold 86 registers
(both kind bits are kept), and ``fb_packet_gate`` also serves the pyramid and seeding inputs,
whose instances do not change. The invariant that a gate is busy only while the unit is not idle
was shown by the review by induction on 1.0 and is covered by the port traces; it is not
asserted in a testbench run. The review also noted that a gate in DROP keeps its ready high
through the first reset cycle in 1.0 and 1.1 alike; the skid buffer between gate and port holds
the port's ready low by the reset port, so no port sees it.

Third attempt of the ECO
------------------------

The third attempt (Partial-load power ECO, Third attempt) moves the window memories onto the unit
clock of warp and merge. Its plan and RTL patch were read against the requirements before the
attempt was taken into the ECO, and cases were worked through them in the same way. The claim
that the memories miss only edges at which their chip enable is low held in every case worked:
reset in LOAD and in IDLE, a start in the first cycle after IDLE or after reset, each packet error
of both gates, and scan shift, in which the gate is open.

.. list-table::
   :header-rows: 1
   :widths: 32 9 32 27

   * - failing case
     - severity
     - fix
     - covered by
   * - The plan said that hold into the memories stays about as it is, but the registers that launch into them do not move while the memory clock comes later, so every hold check into the 280 memory inputs loses that difference.
     - moderate
     - The text was corrected. The ECO stage repairs hold at both corners after the move (246 buffers against 106 in the second attempt), and the worst hold slack into the memories is 19.1 ps.
     - sign-off ``slack`` of the ECO configuration, both modes and corners
   * - The read data launch later into ``read_word``, whose clock does not move, and the second attempt left 11.5 ps of setup slack. The nearest leaf is chosen by distance, not by latency.
     - moderate
     - The setup WNS of the flow's timing stays 11.5 ps after the move. The leaf rule was kept.
     - sign-off ``slack`` of the ECO configuration, both modes and corners
   * - The memories move behind a gate onto a deeper branch, and the plan gave no insertion delay against the 350 ps limit. The leaf load rule counts register pins only, so a memory pin does not count against it.
     - moderate
     - Each memory keeps its own clock buffer from 1.0, whose input moves to the nearest leaf instead of the macro pin. The first layout hung the macro pins on the leaves and failed the sign-off's clock slew at the typical corner (76 ps against 60 ps on 22 pins), which this finding foresaw. With the buffers kept the memory clock pins arrive at 331.7 to 339.4 ps at the slow corner, 10.6 ps inside the limit, and are the latest sinks of ``clk``.
     - ``make insertion`` on the ECO netlist, sign-off ``clocks`` (clock slew) and ``electrical``
   * - The threshold swaps of the second attempt were chosen on the old clocking, and the order of the swaps and the hold repair was not given.
     - moderate
     - The ECO stage moves the pins, repairs hold, and only then swaps and takes back swaps on paths below the setup target.
     - flow timing of the ECO stage, sign-off ``slack``
   * - The goals and the [frozen] table were not updated for four more clock pins, more hold buffers and the removed memory clock buffers.
     - moderate
     - The goals come from the ECO run (350 added, 4 removed, 700 nets), and ``except`` names the four memory clock buffers, whose inputs move, with the reason.
     - sign-off ``frozen`` and ``goals`` of the ECO configuration
   * - Nothing checks the central claim directly. A later edit that left ``port_ce`` high on the last unit edge would lose an access, and only runs that reach it would show it at the ports.
     - moderate
     - Every port-trace run on both copies checks that the chip enables are low at every frame-clock edge at which the unit gate is closed. The testbench is locked, so the check is bound in by the port-trace runs.
     - ``make port_traces`` and its bad case ``make window_clock_bad``, the equivalence of the ECO netlist in the sign-off, ``make scan_shift`` on the ECO netlist
   * - The saving could not be traced to cells or nets.
     - moderate
     - The saving is in the four ``BUFx12`` memory clock buffers, which switch only while the unit clock runs, and in the wires to the clock pins.
     - the power runs of the ECO netlist
   * - The plan gave the macros' fixed power figures as the reason that their power does not count. Those figures feed the IR drop only, and the power targets count standard cells.
     - minor
     - The text was corrected, and the estimate is marked as resting on the abstract macro models.
     - none needed
   * - Hold at the slow corner was not mentioned.
     - minor
     - Hold is repaired at both corners.
     - sign-off ``slack``
   * - The condition under which the unit clock runs left out scan shift and the frame gate.
     - minor
     - The plan states the full condition.
     - the window clock check
   * - The latest clock sink changes, so the insertion delay handed to integration changes.
     - minor
     - The views of 1.1 are rebuilt and the integration notes give the new insertion delay.
     - the view check on the ECO's views
   * - The plan did not say that this is the third attempt at the 55% target, after which a miss stays listed with its best figure.
     - minor
     - signoff/pending and the README state it.
     - none needed

Two questions stayed open in the review. The review did not see the memory wrapper
(``fb_sram_256x64``), which contains only the macro and its word padding, and it could not tell
how the router treats the new clock wires to pins that are declared as signals. They are routed
with the other changed nets of the ECO stage. Whether a clock routing rule applies to them was
not checked.

Other lane counts
-----------------

The plan for 3, 5 and 6 lanes (Lane pipeline, Other lane counts in the specification) changes
the architecture of the relaxation engine, so it was read against the requirements in the same
way before its RTL was taken in. Concrete cases were worked cycle by cycle at each count: the
first group of a tile, band and group changes (with the change to the four-wide group and the
window growth), the tile's last band, the field swap, a stalled flow-out stream, scan shift and a
core reset in mid-iteration. The bank budget held at every count, with no single-port memory
asked for two accesses in one cycle, and the window fill, the growth cycle, per-lane edge
replacement, the right-word queue and the drain held in every case worked.

.. list-table::
   :header-rows: 1
   :widths: 32 9 32 27

   * - failing case
     - severity
     - fix
     - covered by
   * - With 6 lanes G0 serves bands 0 and 2 at one read a cycle, and a gradient word is held from its request to its last pixel, about 4.3 cycles. A six-word queue then loses a cycle in every five, and an iteration takes 440 cycles against 357.3.
     - serious
     - The gradient queue has eight words with 5 and 6 lanes (five with 3). An iteration takes 356 cycles.
     - testbench run ``throughput`` at 6 lanes (``make lanes``, CI) and ``make relax_lanes``
   * - With 3 lanes, a four-word main queue holding the kept word and right words that always go first leave the queue full when the next band's row 1 is due, one cycle lost at five band changes (701 cycles against 698.7).
     - moderate
     - Main words go first, and a right word goes first only once it has fallen a row behind. An iteration takes 696 cycles with a four-word queue.
     - testbench run ``throughput`` at 3 lanes and ``make relax_lanes``
   * - The plan's iteration lengths came from a formula that assumed no wait other than the growth cycle, and the derivation script does not model the reader, so two of the faults above passed it.
     - moderate
     - The specification gives the iterations that the RTL takes, which the testbench measures. The script's own schedule is stated to be a lower bound.
     - testbench run ``throughput`` at each count and ``make relax_lanes``
   * - The plan did not say when the column buffer is written. Written when the pixel enters the window, entry y would be overwritten one cycle before the next group's first column reads it.
     - minor
     - The lane that takes the last column of a row writes the buffer in that cycle, after the first column of that row has read the entry.
     - ``make relax_lanes``, which compares every word of both fields with the band sweep from random flow that differs across bands, and the testbench at each count
   * - With 5 lanes and an eight-word main queue the reader runs ahead in the four-wide group, and some updates take 18 cycles from the newest read they use to their write, past the requirement's 16.
     - minor
     - The main queue is 7, 6 and 4 words at 6, 5 and 3 lanes, which gives 15, 16 and 14 cycles (12 with the band sweep) at the same iteration lengths.
     - ``make relax_lanes``, which fails an update above 16 cycles, and its bad case ``make relax_lanes_bad``

The review also noted that the field swap is safe only if the write path adds no register after
stage 10, since the next iteration's first reads follow the last write by one cycle. The write
registers are loaded from stage 9 and drive the ports, as in the band sweep.

A fault of the RTL itself was found by ``make relax_lanes`` while the queues were sized. With a
six-word main queue at 6 lanes, the main reader could stop on a full queue at a group's first
word, and the right word of that group's row 0 then overwrote the kept word before it was taken,
so 166 words differed from the band sweep. That right read now waits until the kept word is
taken (Other lane counts), and the bad case ``relax_kept_bad`` puts the fault back and must fail.

Six-lane derivative
-------------------

The plan of the derivative (Six-lane derivative in the specification) was given, with the
requirements alone, to a reviewer who had no part in it. The reviewer worked the asked cases
through it with numbers: insertion delay and hold at FF on the longer tree, bumps and drop at
six-lane power, pin pitch on every edge, chain lengths at 100 MHz, the enable timing of gates
early in the tree, and the lane multiplies that missed at placement in the trial. The outline
arithmetic, the macro grid alignment, the pin pitch (0.686 um on the west and east edges against
two tracks of 0.128 um), the bump counts and currents, chain lengths of 1,369 and 1,370 flops
(13.7 us a load), the reset through the gate cascade and the iteration of 356 cycles against
357.3 held. The review's own sheet model of the grid put the worst drop over every placement of
the bump array at 13.9 mV against 18.9 mV.

.. list-table::
   :header-rows: 1
   :widths: 32 9 32 27

   * - failing case
     - severity
     - fix
     - covered by
   * - The plan gave the insertion delay without saying whether the 5% OCV was in it. Derated once more, the routed 337.7 ps becomes 354.6 ps, over 350 ps. An output register at the latest leaf would also miss the 445 ps output budget.
     - serious
     - The figures are derated arrivals: the constraints derate late delays by 1.05, and both the flow's reports and the insertion check read them. Without the derate the latest sink at global route is 328.4 ps against 344.8 ps. The plan now says so and names the latest sinks. Port registers are judged by the port budgets and port skew, which the plan leaves to the sign-off.
     - insertion check on the routed layout at SS and FF (``make measure``), and the sign-off's port budget and port skew items
   * - The plan sent the reader to Clocks and resets, which also holds release 1.1's clocking of warp and merge, with the window memories at 339 ps. Built into the larger die, that would put them near 356 ps.
     - moderate
     - The derivative keeps release 1.0's clocking of warp and merge, with the packet gates and the window memories on the frame clock, and the plan says so.
     - insertion check, which lists every SRAM clock pin, and the four-state simulation of the derivative
   * - The trial's miss of 11.6 ps on the lane multiplies was not accounted for, and the first build still missed by 3.1 ps at placement.
     - moderate
     - The plan names the paths. They are the lanes' stage 7 to 8 multiplies, as with four lanes. The repair after the clock tree closes them (+15.1 ps), and the sign-off measures +20.1 ps at SS on the routed layout. The review asked for a met placement with ideal clocks and for a register after the gradient cut. Neither was taken, because the block's rule judges timing after the tree and the added register would take the update latency to its limit of 16 cycles.
     - the sign-off's setup slack in both modes at SS, FF and TT
   * - Partial load was estimated at 59.3% of full load, 0.15 mW under the limit, with no fallback named.
     - moderate
     - Measured on the first build before the freeze (Six-lane derivative, Expected power). On the routed layout partial load is 61.3% of full load over three seeds, so the limit is missed (``l6_power``). The cause is the locked testbench's full-load tile content, which the stream sweep takes with little toggling. Queues that do not shift would raise the ratio. An ECO of the units that work in every slot and LVT leaf clock buffers are estimated at about 60.3% and 60.7% each, and neither was tried. On the power frame of release 1.4 the same layout measures 54.0% with every seed, and the row is gone.
     - ``make measure`` power over three seeds on the routed derivative
   * - The outline came from the synthesis estimate, not from the placement as the block's rule asks, and placement fills 51.37% of the core.
     - moderate
     - A re-derivation from the placement (300.348 x 200.340 um) was laid out. It placed at 51.94% but its clock tree reached 353.4 ps at global route, over the limit, so the estimate's outline stands. The plan states the rule it used and the floorplan check's band of 2 points around 52%.
     - floorplan check on the placed derivative (CI) and the die-area goal
   * - The plan gave one hold figure without its mode, and no FF insertion or hold-cell count.
     - moderate
     - The plan gives hold at FF in both modes from the sign-off (+9.1 ps in each, the same path) and the hold buffers of the flow.
     - the sign-off's hold slack in func and shift at SS, TT and FF, and the scan shift simulation
   * - The worst gate-enable slack (270.3 ps) was not shown to be the worst, and the frame gate sees its clock 277 ps before the latest sinks, beyond the 250 ps of Clocks and resets.
     - moderate
     - The plan lists the frame and unit gates with their clock arrival and enable slack. The frame gate has 365.8 ps. The relaxation unit gate's enable is its own register, placed away from the gate near the root and reached through three inverters, with 270.3 ps. Every gate enable stays a register output with no logic.
     - the sign-off's setup slack, which times every gate enable
   * - The drop assumes one placement of the bump array against the block.
     - minor
     - The integration notes give the bump positions the sign-off used, and the chip must place the array so, or sign off the drop at its own placement.
     - the sign-off's drop at the stated bumps (1.78% on VDD, 1.67% on VSS)
   * - The freeze commit was a placeholder, and the figures came from a build before the freeze.
     - minor
     - The freeze is recorded with its commit, and the figures of the run record come from the frozen RTL.
     - the sign-off run and the fresh-clone run of the frozen commit
   * - The drop from 274 to 253 clock gates with two more lanes was not explained, and the gating and SLVT shares after routing were missing.
     - minor
     - The stream sweep replaces the band sweep's 32 column gates, two parity gates and four single gates with one unit gate, and six lanes have 48 stage gates against 32 (274 - 38 - 32 + 1 + 48 = 253). The shares come from the own checks on the routed derivative.
     - ``make measure`` (cells)

Power frames
------------

The plan of the power frames of release 1.4 (Power frames in the specification, Power runs in
the verification notes) was given, with the requirements and the specification's schedule and
power sections alone, to a reviewer who had no part in it. The reviewer worked the asked cases
through it with numbers and ran the power runs at 2, 4 and 6 lanes and two of their bad inputs.
The padding share (21,760 of 800,768 tile pixels, 2.72%, and 26,204 of 877,404 halo pixels), the
iteration counts, the windows, the 30,000-cycle bound, the units that work in each slot and the
idle merge and infill of partial load held. The first plan used two frames of two slots of
10,000 cycles each; the rows below led to the single frame of three slots.

.. list-table::
   :header-rows: 1
   :widths: 32 9 32 27

   * - failing case
     - severity
     - fix
     - covered by
   * - The plan said that setup, which runs in every slot, raises the partial-load ratio. A tile without iterations leaves the gradient pass still, so gradients run in both full-load slots and in one partial-load slot. With every unit costing 1 per active cycle, the proportions of 1080p60 give a ratio of 0.693 and those of the frames 0.625, so the frames flatter partial load.
     - serious
     - The plan gives the direction of each difference (gradient pass and merge lower the ratio, relaxation, intake, seeding and flow out raise it). The ratio on the frame is held to the targets, and the run record also gives the ratio re-weighted to 1080p60 from the measured power of each unit, as an estimate.
     - ``make power_breakdown`` on each routed layout and the run record of release 1.4
   * - The plan held that no frame can serve both loads. A 64x32 level 1 without iterations followed by a 120x32 level 0 does: slots 0 and 1 are a partial-load window and slots 1 and 2 a full-load window.
     - moderate
     - The power frame is that frame, with SLOT_PERIOD 9,600. Its runs end as the frame end begins, since three slots and the frame end would need a period of about 6,900, below the 8,200 cycles of the merge in slot 2.
     - ``power_full``, ``power_partial`` and ``make lanes`` at 2 to 6 lanes
   * - The two-frame plan said the partial-load relaxation repeats full load's first slot. Column 64 of the halo lies past the edge in one and inside the level in the other, which reaches 14 of 64 columns after 14 iterations, and the level-0 tile was seeded into the other flow field.
     - moderate
     - With one frame the relaxation of slot 1 is the same stimulus in both windows.
     - ``power_full`` and ``power_partial`` (same frame, same seeds)
   * - The plan cited SRAM read data that the models make unknown after a cycle without chip enable, and a draw of contents at the start cannot remove those unknowns.
     - moderate
     - The verification notes say how the two-state start resolves them (one known value, no toggle while the chip enable stays low), and the activity script refuses any window with an unknown net.
     - ``make measure`` power (``--max-unknown 0``)
   * - The margin of "at least 230 cycles" held only at the present iteration lengths. At the limit of 2048 / LANES + 16 six lanes leave less.
     - minor
     - The plan gives the measured margins (1,101, 505 and 197 cycles with 2, 4 and 6 lanes) and the margin at the limit (at least 170 cycles).
     - ``make power_frames_bad`` (one iteration more fails the period)
   * - 520 slots of 36,058 cycles make 18,750,160 cycles, more than the 18,750,000 of a frame at 60 frames per second, before the frame end.
     - minor
     - The schedule allows at most 36,052 cycles a slot, leaving about 2,700 for the frame end with its configuration load, and ``SLOT_PERIOD`` resets to 36,052. The iteration count stays 63.
     - the Schedule of the specification
