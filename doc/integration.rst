Integration notes
=================

Flameback-HDR is delivered as a hard macro, ``flameback_hdr``, for the ISP of each camera. These notes give what the chip around it must provide. The ports and registers are specified in the interface document (Flameback-HDR interface).

Clocks and resets
-----------------

- ``clk`` runs at 1.125 GHz and ``cfg_clk`` at up to 200 MHz, with no phase relation. The neighbouring ISP stages balance their trees to the insertion delay of the block's own, which is at most 350 ps to every sink.

The insertion delays of the routed block, from the clock port to every register and SRAM clock pin with extracted parasitics, are given below (own measurements of ``make signoff`` on the layout of release 1.7, built from the RTL of dedf0dd). The port budgets of the constraints count from a register near the mean.

=============================  ==========  ==========  ==========
clock, corner                  least (ps)  mean (ps)   most (ps)
=============================  ==========  ==========  ==========
``clk``, SS                    295.8       312.0       333.1
``clk``, FF                    178.3       191.4       210.1
``cfg_clk``, SS                112.3       119.3       121.9
``cfg_clk``, FF                68.3        72.7        75.9
=============================  ==========  ==========  ==========

The ten SRAM clock pins lie at 305.0 to 331.6 ps at SS and 182.7 to 200.4 ps at FF, and F2 is the latest SRAM.
- ``rst_n`` and ``cfg_rst_n`` may be asserted at any time and independently, and each must be held low for at least four cycles of its clock with the clock running. The block synchronizes their release.

Streams and the DMA
-------------------

The read DMA feeds pyramid, mosaic and flow in, and the write DMA takes flow out and Bayer out. Every input packet carries the slot index of its tile in ``_tuser``, and the block takes the packets in slot order. The DMA may send a packet as early as it likes, because the block holds ``_tready`` low until that packet's turn. It must not skip a packet it intends to send later, since the next packet shows the block that the earlier one is missing. A missing packet that no later packet follows, such as the last one before ``RUN`` is cleared, is waited for until it arrives or the core is reset (specification, Packet errors).

- The seed packet of a tile is built by the DMA from the flow that the block wrote: the coarser level's flow for an upsampled seed, or the previous frame's flow at the same level for a copied one. The block does not check where a seed comes from.
- The merge packet of a level-0 tile is the flow that the block wrote for that tile, reordered into strips.
- Pyramid and mosaic packets contain pixels outside the frame at the frame edges. The DMA fills them (for example by repeating the edge), and the block uses them as given.

The input ports present about 355 ps of budget to the west-edge front end and 400 ps to the flow-in DMA, and the outputs leave 445 ps for the distant write DMA. Each port has a registered skid buffer behind it.

Pins
----

The signal pins lie on the edges that face their neighbours, on the layers below. Offsets run from the block's lower left corner, in um.

===================================  ======  ==========  ================
ports                                edge    layers      offset
===================================  ======  ==========  ================
``mos_*`` (mosaic in)                west    M4, M6      3.0 to 90.8
``pyr_*`` (pyramid in)               west    M4, M6      92.9 to 113.9
``bayer_*`` (Bayer out)              east    M4, M6      23.2 to 66.7
``flow_in_*``                        north   M5, M7      141.9 to 169.2
``flow_out_*``                       north   M5, M7      196.4 to 219.2
``cfg_*`` (register port)            south   M5, M7      3.0 to 134.9
``clk``, ``rst_n``                   south   M5, M7      134.9 to 135.0
``scan_*``, ``scan_mode``            south   M5, M7      141.9 to 272.5
===================================  ======  ==========  ================

The die is 275.562 x 183.600 um. VDD and VSS are pins on the M9 straps, 1.2 um wide every 5.4 um, where the chip's grid lands. Below M8 the LEF closes the whole die, and M8 and M9 carry the block's own straps.

Power
-----

The block has one supply. The grid is fed from the chip's bumps, 50 um apart for each rail, each of which must reach the M9 straps of its net under a pad of at least 16 um. The sign-off's drop analysis assumes VDD bumps at x = 23.6 + 50i (snapped to the straps) and y = 25 + 50j, and VSS bumps 25 um further in both directions, in block coordinates. With those bumps the static drop of release 1.7 is 0.97% on VDD and 1.21% on VSS.

Standard-cell power follows the load. The figures below are at SS from the extracted parasitics and the activity of the testbench's power frame (specification, Power frames), each the mean over three seeds of drawn register and SRAM contents. They are estimates, because the SRAMs are abstract models whose read data and pin loads stand in for real ones. The ten SRAMs add about 18 mW at full activity, stated apart and in none of the ratios. The figures come from the routed layout of release 1.7 (run record Release 1.7).

=============  ===============  =============
run            power (mW)       of full load
=============  ===============  =============
full load      17.07            100%
partial load   9.43             55.2%
idle           1.29             7.6%
SRAMs, stated  18
=============  ===============  =============

Releases 1.0 to 1.3 gave lower full-load figures (13.91 mW for 1.0), because their full-load run relaxed a tile that lay mostly past the level's edge. Release 1.1's ECO drew 54.3% in partial load on the power frame, and releases 1.5 to 1.7 do not carry it.

Views
-----

``make views`` builds the hand-off views from the routed database into the views folder of the build, and checks them against the layout. They are not kept in the repository.

=====================================  ========  ==============================================================
view                                   size      use
=====================================  ========  ==============================================================
``flameback_hdr.gds``                  141 MB    layout with filler cells in every row; the SRAMs are black boxes
``flameback_hdr.lef``                  116 KB    abstract for the chip's floorplan and router
``flameback_hdr_slow.lib``             1.8 MB    timing model at SS (0.63 V, 100 C)
``flameback_hdr_fast.lib``             1.8 MB    timing model at FF
``flameback_hdr_func_slow.sdc``        5 KB      constraints of functional mode at SS, stand-alone
``flameback_hdr_func_fast.sdc``        5 KB      constraints of functional mode at FF, stand-alone
``flameback_hdr_shift_slow.sdc``       4 KB      constraints of scan shift at SS, stand-alone
``flameback_hdr_shift_fast.sdc``       4 KB      constraints of scan shift at FF, stand-alone
``flameback_hdr.v``                    9.4 MB    final netlist with scan flops, without filler cells
``flameback_hdr_scan_chains.txt``      795 KB    chain order
``flameback_hdr.spef``                 76 MB     parasitics of the final layout
``flameback_hdr_power.rst``            1 KB      the three power figures
=====================================  ========  ==============================================================

The stand-alone constraints come in one file for each mode and corner. Each names the register
that the port delays of a clock count from, and that register is the one nearest the clock's mean
arrival at that corner, as the sign-off times one corner at a time; a single file for both corners
named another register on the layout of 1.1, whose output slacks then differed by up to 1.37 ps.

The view check holds the LEF's die and pins to the DEF, every port's arcs in both Liberty files, the port slacks of the stand-alone constraints to those of the project's within 1 ps at both corners and in both modes, and the chain order to the chains that the scan shift simulation shifts.

Timing models
~~~~~~~~~~~~~

Each Liberty file was written in a session of its own, from the functional constraints without a driving cell, so an input arc does not include a driver of ours. Every input has setup and hold arcs and every output a clock-to-output arc, against ``clk`` or ``cfg_clk``, with the clocks' minimum period and pulse width and the insertion delay. The models leave out these ports: the two clocks, ``scan_en`` and ``scan_mode``, which the functional constraints hold low, ``rst_n`` and ``cfg_rst_n``, whose hold check the constraints cut since the block synchronizes them, and the 23 input bits that the design does not read. The models cover functional mode only, and carry no power, for the cells or for the SRAMs.

Constraints
~~~~~~~~~~~

The stand-alone constraints source no script. Each is the project's constraints with every port delay counted from one register of its clock, the one nearest that clock's mean arrival at both corners, whose arrival is given in a comment. Every exception keeps its written reason.

Scan
----

In test, ``scan_mode`` passes both resets straight to the flops and ``scan_en`` shifts the 16 chains. Both clocks run at 100 MHz in shift. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 6 hold 1,066 flops and chains 7 to 15 hold 1,065, all on ``clk`` except in chain 0, which holds 372 on ``clk``, a lockup latch, the 398 on ``cfg_clk``, a second lockup latch and 296 more on ``clk``. The lockup latches hold the last bit of each stretch for half a cycle, so that the chain crosses between the clock trees safely. The SDFH scan flops have only an inverted output, so the data inverts at each flop, as the chain order file and the scan shift simulation take into account. The chain order file lists each chain with its ports, length and clock stretches, then its elements in shift order from ``scan_in``, lockup latches marked.

Lane count
----------

The hardened block has 4 lanes. ``LANES`` from 2 to 6 gives the same ports, registers and packet order, and every count meets the iteration limit of ``2048 / LANES + 16`` cycles. Another count is a new block, since its cells, outline and timing change. The four-lane block and the six-lane derivative (below) are signed off. Trial layouts at 6 and 3 lanes (run record Trial layouts at 6 and 3 lanes, 7fe1c13) give its size through placement and the clock tree:

=====  ==========  ==========  ===============================  ============================  =========================
LANES  iteration   iterations  cells placed (after the tree)    outline at 52% (um)           setup after the tree (SS)
=====  ==========  ==========  ===============================  ============================  =========================
2      1,036       32          not laid out                     not laid out                  not laid out
3      696         48          69,306 (73,849)                  282.9 x 188.5                 +16.4 ps
4      524         64          60,513 (64,969)                  275.6 x 183.6 (fixed, 1.0)    signed off
5      425         79          not laid out                     not laid out                  not laid out
6      356         94          94,082 (99,010)                  302.4 x 201.7                 +15.4 ps
=====  ==========  ==========  ===============================  ============================  =========================

The iterations are those that a tile slot at 1080p60 holds, ``(36,052 - 2,300) / iteration``, so each level gets that many at every tile. Three, five and six lanes use the stream sweep (specification, Other lane counts), which needs more registers and selection logic than the band sweep: 6 lanes cost about 31,700 cells more than 4, and 3 lanes about 8,400 more. Power, routing and the sign-off's layout checks were run at 4 and 6 lanes only.

Six-lane derivative
-------------------

``flameback_hdr_l6`` is the same engine with six relaxation lanes, a block of its own with the same ports, registers, packet order, clocks, modes and constraints as ``flameback_hdr``. Both can stand in one library. A tile slot at 1080p60 holds 94 iterations against 64, so a chip that wants the better flow at the finest level takes the derivative. Everything above holds for it but for what follows. Like the four-lane block of release 1.5, it does not take release 1.1's ECO.

Clocks
~~~~~~

The insertion delays of the routed derivative with extracted parasitics (own measurements of ``make signoff`` on the layout of release 1.7, built from the RTL of dedf0dd):

=============================  ==========  ==========  ==========
clock, corner                  least (ps)  mean (ps)   most (ps)
=============================  ==========  ==========  ==========
``clk``, SS                    299.8       317.2       325.5
``clk``, FF                    193.1       203.7       212.2
``cfg_clk``, SS                163.7       174.1       178.2
``cfg_clk``, FF                104.7       112.4       117.4
=============================  ==========  ==========  ==========

The ten SRAM clock pins lie at 315.1 to 325.1 ps at SS and 201.2 to 209.9 ps at FF. W1 is the latest SRAM, and a register of seeding the latest sink at SS.

Pins
~~~~

The die is 302.130 x 201.420 um, with the pins on the same edges and layers as the four-lane block:

===================================  ======  ==========  ================
ports                                edge    layers      offset
===================================  ======  ==========  ================
``mos_*`` (mosaic in)                west    M4, M6      3.0 to 95.7
``pyr_*`` (pyramid in)               west    M4, M6      101.7 to 198.4
``bayer_*`` (Bayer out)              east    M4, M6      30.5 to 97.0
``flow_in_*``                        north   M5, M7      155.1 to 172.5
``flow_out_*``                       north   M5, M7      156.1 to 221.9
``cfg_*`` (register port)            south   M5, M7      3.0 to 148.2
``clk``, ``rst_n``                   south   M5          148.2 to 148.3
``scan_*``, ``scan_mode``            south   M5, M7      155.1 to 299.1
===================================  ======  ==========  ================

Power and bumps
~~~~~~~~~~~~~~~

The grid has the four-lane block's straps over the larger die. The sign-off's drop analysis assumes VDD bumps at x = 23.6 + 50i and y = 25 + 50j (i from 0 to 5, j from 0 to 3) and VSS bumps 25 um further in both directions (i from 0 to 4, j from 0 to 2), each feeding the three M9 straps of its net nearest its centre, as ``scripts/bump_map.py`` writes them into the sign-off configuration. That is 24 VDD and 15 VSS bumps, whose 16 um pads lie wholly on the die. With those bumps the static drop of release 1.7 is 1.25% on VDD (7.9 mV) and 1.81% on VSS (11.4 mV). A chip that places the bump array otherwise over the block must sign the drop off at its own placement. The bump list of the four-lane block predates the script and takes the next strap east in some columns.

=============  ===============  =============
run            power (mW)       of full load
=============  ===============  =============
full load      35.80            100%
partial load   19.41            54.2%
idle           2.06             5.8%
SRAMs, stated  18
=============  ===============  =============

These are standard cells at SS from the extracted parasitics and the power frame, the mean over three seeds, and estimates as for the four-lane block. The derivative draws about 2.10 times the four-lane block's full-load power on the layouts of release 1.7, most of it in the stream sweep's queues and lanes. Release 1.3 measured 30.61 mW, 18.75 mW (61.3%) and 1.90 mW on the earlier power frames, whose full-load run relaxed a tile that was mostly padding.

Scan
~~~~

Chains 0 to 12 hold 1,371 flops and chains 13 to 15 hold 1,370. Chain 6 carries the 398 flops on ``cfg_clk`` between two lockup latches: 972 flops on ``clk``, a lockup latch, the 398 on ``cfg_clk``, a second lockup latch and one more on ``clk``. One load takes 13.7 us at 100 MHz.

Views
~~~~~

``make DESIGN_NAME=flameback_hdr_l6 views`` builds the same set of views, named after the derivative, into ``build/l6/views`` and checks them against its layout:

======================================  ========
view                                    size
======================================  ========
``flameback_hdr_l6.gds``                199 MB
``flameback_hdr_l6.lef``                115 KB
``flameback_hdr_l6_slow.lib``           1.8 MB
``flameback_hdr_l6_fast.lib``           1.8 MB
``flameback_hdr_l6_func_slow.sdc``      5 KB
``flameback_hdr_l6_func_fast.sdc``      5 KB
``flameback_hdr_l6_shift_slow.sdc``     4 KB
``flameback_hdr_l6_shift_fast.sdc``     4 KB
``flameback_hdr_l6.v`` (with scan)      14.2 MB
``flameback_hdr_l6_scan_chains.txt``    1.2 MB
``flameback_hdr_l6.spef``               121 MB
``flameback_hdr_l6_power.rst``          1 KB
======================================  ========

Not checked
-----------

- The views were checked against the block's own layout and constraints only. No chip-level timing, drop or DRC with this block placed was run.
- The power figures rest on the abstract SRAM models, and the drop on the assumed bump positions.
- The Liberty models were not compared with flat timing of the block in a chip.
- The DRC deck ran on sampled windows of the die, and LVS traced metal to the cells' pins without extracting devices.
