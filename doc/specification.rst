Flameback-HDR specification
===========================

Flameback-HDR estimates optical flow between the long and the short exposure of a staggered HDR pair, warps the long W plane by that flow, merges it with the short W plane and remosaics the RGBW frame to Bayer. It is one flat block, ``flameback_hdr``, in the ASAP7 kit, clocked at 1.125 GHz (``clk``, 889 ps) with a 200 MHz register clock (``cfg_clk``). What is seen at the ports and registers is specified in the interface document (Flameback-HDR interface). This document gives the arithmetic, the schedule, the memories, the pipeline, the floorplan and the clocking.

The Jacobi update, the 4.10 flow format and the column sweep follow the reference paper on the VLSI derivation of optical flow (Mémin and Risset, sections 2 and 3.2). Its robust reweighting and incremental registration are not used.

Levels and tiles
----------------

Flow runs on up to three levels of the W plane. At 1080p60 these are 960x540 (level 0, the finest), 480x270 and 240x135. Each level is cut into 64x32 tiles that overlap by 8, so the tile step is 56x24.

For a level of width ``W`` and height ``H`` (``W`` a multiple of 4, both at least 16):

- tile columns ``TX = ceil((W - 8) / 56)`` and tile rows ``TY = ceil((H - 8) / 24)``;
- tile ``(tx, ty)`` covers level pixels ``(56 tx + i, 24 ty + j)`` for tile pixels ``i`` in 0..63 and ``j`` in 0..31;
- the core of a tile, which is the part that the block writes out, is ``i`` in ``[c0x, c1x)`` and ``j`` in ``[c0y, c1y)`` with ``c0x = 0`` for ``tx = 0`` and 4 otherwise, ``c1x = W - 56 tx`` for the last column and 60 otherwise, and likewise ``c0y = 0`` for ``ty = 0`` and 4 otherwise, ``c1y = H - 24 ty`` for the last row and 28 otherwise.

Interior cores are 56x24. Cores at the frame edge extend to the edge, so the cores of a level cover every pixel exactly once. At 960x540 the first and last tile columns have cores 60 wide, and the last tile row has a core 8 rows high. The core width ``CW = c1x - c0x`` is always a multiple of 4 and lies between 8 and 64, and the core height ``CH`` lies between 5 and 32.

A frame visits the levels coarsest first and the tiles of a level in raster order. Each tile has one slot, and the slot index ``k`` counts from 0 at the first tile of the frame. At 1080p60 this gives 5x6 + 9x11 + 17x23 = 520 slots.

Schedule
--------

At 60 frames per second and 1.125 GHz a frame lasts 18,750,000 cycles. The frame end after the last slot takes about 2,700 of them (the flow out and merge of a 60x8 core, with the next configuration loaded alongside), which leaves at most 36,052 cycles for each of the 520 slots. ``SLOT_PERIOD`` resets to that figure. The slot period is a register (``SLOT_PERIOD``), and it is a minimum: a slot lasts at least that many cycles and longer if its work is not done.

Slot ``k`` contains the following work:

- setup of tile ``k``: the pyramid packet brings the long and short W of the tile with a one-pixel halo, and normalize and gradient writes the gradient tile. At the same time the seed packet arrives on flow in and seeding writes the initial flow into one flow field;
- flow out of tile ``k - 1`` from the other flow field (from slot 1 on);
- merge of tile ``k - 1`` when that tile is of level 0 and merging is enabled. Its merge packet follows the seed packet of tile ``k`` on flow in, and its mosaic packet arrives on mosaic in;
- relaxation of tile ``k``: ``N`` iterations (``N`` from ``ITERATIONS`` for the tile's level). The first iteration starts when the setup of tile ``k`` and the flow out of tile ``k - 1`` are both complete, because it writes the field that flow out reads.

A tile with ``N = 0`` is not relaxed and its gradients are never read. Normalize and gradient then takes and checks its pyramid packet at the same pace but leaves its pipeline and the gradient banks still, and the tile's result is its seed.

Slot ``k`` ends when ``SLOT_PERIOD`` cycles have passed since it began and all four kinds of work are complete. The next slot then begins. A stalled flow-out or Bayer stream therefore stretches the slot and never lets a later tile overwrite data still in use. After the last slot of a frame a frame-end phase runs the flow out of the last tile and its merge. The next frame's configuration is loaded and its levels sized as the frame end begins (Packet errors). The frame end also waits until every packet of the frame has been taken or dropped up to ``tlast``, so a long last packet delays it. Only then is the sequencer idle and the frame counter incremented. The next frame starts at once if the configuration loaded has ``RUN`` 1, and otherwise the core repeats loads until one has.

The setup takes about 2,300 cycles, because normalize and gradient takes one pixel per cycle of the 66x34 halo tile (2,244 pixels). One iteration with ``LANES`` lanes takes ``2048 / LANES`` pixel cycles, one prefill cycle and the lane latency, which must not exceed 16 cycles in all. With four lanes and an 11-cycle path from read to write, an iteration takes 524 cycles (512, the prefill cycle and the drain), within the 528 that the limit allows, and

    (36,052 - 2,300) / 528 = 63.9

gives 63 iterations for each tile, about 16 per lane. The merge of a 56x24 core takes about 6,000 cycles (512 cycles to load the warp window and one Bayer pixel per cycle for 5,376 pixels) and runs beside the iterations.

Flow fields
~~~~~~~~~~~

There are two flow fields, A (F0 and F1) and B (F2 and F3). The seed of tile ``k`` goes into field ``s(k)``, and iteration ``n`` reads the field that iteration ``n - 1`` wrote and writes the other. The result of tile ``k`` is in field ``f(k) = s(k)`` when ``N`` is even and in the other field when ``N`` is odd. Tile 0 of a frame is seeded into field A, and tile ``k`` into the field that does not hold the result of tile ``k - 1``. Flow out of tile ``k - 1`` therefore reads one field while tile ``k`` is seeded into the other.

Arithmetic
----------

Every figure below is exact. ``>>>`` is an arithmetic shift of a two's complement value (a floor division), ``>>`` a shift of an unsigned value, and ``sat14(x)`` clamps ``x`` to -8192..8191. Flow components are 14-bit two's complement with 10 fraction bits (4.10), in pixels of the level. The flow ``(u, v)`` of a pixel ``(i, j)`` points from the pixel to where its content lies in the long exposure, so the short W at ``(i, j)`` matches the long W at ``(i + u, j + v)``, which is where the warp samples it.

Normalize and gradient
~~~~~~~~~~~~~~~~~~~~~~

The pyramid packet gives, for each halo pixel ``(p, q)`` with ``p`` in 0..65 and ``q`` in 0..33, a 10-bit long W ``L`` and a 10-bit short W ``S``. Halo pixel ``(p, q)`` is tile pixel ``(p - 1, q - 1)``. The long W is scaled to the short exposure by the 12-bit ratio ``R`` (register ``RATIO``, the ratio of exposures times 4096):

    Ln = (L * R + 2048) >> 12

For each tile pixel ``(i, j)``, with ``Ln`` and ``S`` taken at halo coordinates:

    Ix = (Ln[i+2, j+1] - Ln[i, j+1] + S[i+2, j+1] - S[i, j+1]) >>> 2
    Iy = (Ln[i+1, j+2] - Ln[i+1, j] + S[i+1, j+2] - S[i+1, j]) >>> 2
    It = Ln[i+1, j+1] - S[i+1, j+1], clamped to -512..511
    D  = ALPHA + Ix^2 + Iy^2, taken as 1 when it is 0

``Ix`` and ``Iy`` lie in -512..511 and need no clamp. ``D`` is below 2^20. The reciprocal of ``D`` is kept with 16 significant bits as the bit length ``E`` of ``D`` (1 to 20) and the mantissa

    M = floor((2^(E + 15) - 1) / D),  which lies in 32768..65535

so that ``1 / D`` is about ``M * 2^-(E + 15)``.

Relaxation
~~~~~~~~~~

One iteration updates every pixel of the tile from the previous field (Jacobi). For pixel ``(i, j)`` with flow ``(U, V)``, a neighbour outside the 64x32 tile is replaced by the pixel itself, and

    Ub = (U[i-1, j] + U[i+1, j] + U[i, j-1] + U[i, j+1] + 2) >>> 2
    Vb = (V[i-1, j] + V[i+1, j] + V[i, j-1] + V[i, j+1] + 2) >>> 2
    T  = Ix * Ub + Iy * Vb + It * 1024
    Q  = (T * M) >>> (E + 7), clamped to -2^23..2^23 - 1
    U' = sat14(((Ub * 256) - Ix * Q + 128) >>> 8)
    V' = sat14(((Vb * 256) - Iy * Q + 128) >>> 8)

``T`` fits in 25 bits, and ``T * M`` in 41 bits. ``Q`` is ``T / D`` with 8 fraction bits, so the last step is the Horn-Schunck update ``u = ub - Ix (Ix ub + Iy vb + It) / D`` rounded half up to 10 fraction bits and saturated. The result does not depend on ``LANES``.

Seeding
~~~~~~~

Each level has a seed mode (``CTRL.SEED_MODE``). In copy mode the seed packet holds the 64x32 flow of the tile, for example the previous frame's flow at the same level. In upsample mode it holds the 33x17 coarse flow ``C(a, b)`` from the next coarser level whose sample ``(a, b)`` lies on tile pixel ``(2a, 2b)``, and the seed is the bilinear upsample with the vectors doubled. For tile pixel ``(i, j)`` with ``a = i >> 1`` and ``b = j >> 1``:

=================  ==============================================================
pixel              seed
=================  ==============================================================
i even, j even     sat14(2 C(a, b))
i odd, j even      sat14(C(a, b) + C(a+1, b))
i even, j odd      sat14(C(a, b) + C(a, b+1))
i odd, j odd       sat14((C(a, b) + C(a+1, b) + C(a, b+1) + C(a+1, b+1) + 1) >>> 1)
=================  ==============================================================

Each flow value that enters on flow in is a 16-bit two's complement number and is saturated to 14 bits on entry.

Warp and merge
~~~~~~~~~~~~~~

The merge of a level-0 tile reads a 96x64 window of long W whose pixel ``(x, y)`` is tile pixel ``(x - 16, y - 16)``, its merge packet (the final flow of its core) and the short RGBW mosaic of its core. For each core pixel ``(i, j)`` with flow ``(U, V)``::

    xi = i + 16 + (U >>> 10),  fx = U mod 1024
    yi = j + 16 + (V >>> 10),  fy = V mod 1024
    top = Wl[xi, yi] * (1024 - fx) + Wl[xi+1, yi] * fx
    bot = Wl[xi, yi+1] * (1024 - fx) + Wl[xi+1, yi+1] * fx
    warped = (top * (1024 - fy) + bot * fy + 2^19) >> 20
    Lw = (warped * R + 2048) >> 12
    Sw = (Qtl + Qbr + 1) >> 1
    r  = |Lw - Sw|
    w  = 16 - min(16, r >> MERGE_SHIFT)
    Wm = (Lw * w + Sw * (16 - w) + 8) >> 4

``Qtl`` and ``Qbr`` are the two W samples of the pixel's mosaic quad. Because ``U >>> 10`` lies in -8..7, the footprint stays in columns 8..87 and rows 8..55 of the window. Its four pixels have the four parities of ``(x, y)``, so they lie in W0 to W3, one each, and are read in one cycle. The weight falls from 16 to 0 as the residual grows, so a ghost (a large residual) takes the short W.

Infill
~~~~~~

The mosaic at Bayer resolution has, in each 2x2 quad that belongs to W pixel ``(X, Y)`` of level 0, W at the top left and bottom right. The top right holds red when ``X`` is even and green when ``X`` is odd, and the bottom left holds green when ``X`` is even and blue when ``X`` is odd. Infill writes the RGGB Bayer quad (red top left, green top right and bottom left, blue bottom right). Because the tile step is even, ``X`` has the parity of ``i``.

A sample that already has the wanted colour is passed through. Every other output is the merged W of its own pixel plus the mean colour difference of the wanted colour within its 3x3 Bayer neighbourhood, where the difference at a sample of quad ``(i', j')`` is that sample minus ``Wm'(i', j')``. ``Wm'`` is the merged W with its column clamped to the strip and its row clamped to the core, so that strips are independent. With ``TR``, ``BL`` naming the colour samples of a quad and ``m = Wm(i, j)``:

.. list-table::
   :header-rows: 1

   * - output
     - i even
     - i odd
   * - red (top left)
     - TR(i, j)
     - m + TR(i-1, j) - Wm'(i-1, j)
   * - green (top right)
     - m + ((BL(i, j) - m) + (BL(i, j-1) - Wm'(i, j-1))) >>> 1
     - TR(i, j)
   * - green (bottom left)
     - BL(i, j)
     - m + ((TR(i, j) - m) + (TR(i, j+1) - Wm'(i, j+1))) >>> 1
   * - blue (bottom right)
     - m + BL(i+1, j) - Wm'(i+1, j)
     - BL(i, j)

Every output is clamped to 0..1023.

Strips
~~~~~~

Merge and infill work through the core in strips of 16 W pixels (32 Bayer pixels), starting at ``c0x``. The last strip holds the rest of the core, a multiple of 4 pixels. Within a strip, rows go from top to bottom and pixels from left to right, and each W row gives two Bayer rows. Infill keeps three rows of quads and merged W, which is why the core is cut into strips. The mosaic packet also carries one halo column on each side of a strip. Since strips start on even columns and have even widths, the arithmetic above never reads them, and they only keep the rows of the packet uniform.

Packet errors
-------------

Every input packet carries the slot index of its tile in ``_tuser``. Each input waits for one expected packet at a time. A packet is judged by its first beat when the unit behind its input asks for the expected packet, and its error bit is set then, so a stale packet that arrives early is dropped only at that point:

- if it is the expected packet, it is taken. Beats beyond the expected length are dropped up to ``tlast`` (a long packet). If ``tlast`` comes early (a short packet), the missing beats are taken as zero;
- if it is the packet that follows the expected one, the expected packet is taken as missing and as all zero, and the packet that arrived waits for its own turn;
- otherwise it is stale and is dropped up to ``tlast``.

Each case sets an error bit (``ERROR``). Every tile therefore still produces its flow and Bayer output in order, one bad packet costs at most one tile, and the streams realign after a reset of the core alone. The last packet of a frame is followed by the first packet of the next frame. On the pyramid input and flow in that is slot 0 whatever the configuration. On mosaic in it is the next frame's first level-0 tile, whose slot is the number of tiles in that frame's coarser levels. The core therefore loads the next frame's configuration as the frame end begins, before the last tile's merge, and sizes its levels (interface, Configuration loads). A packet that arrives while the last mosaic packet is expected waits until that is done, and is then judged against the first level-0 slot of that configuration, with which the next frame runs. A missing last mosaic packet therefore costs one tile, and a stale packet ahead of the last one costs none. A stale packet in place of the last one is two errors, a stale and a missing packet. Where the frame's last slot equals the next frame's first level-0 slot, as when level 0 is one tile, nothing tells the next frame's first packet from the missing one, so it is taken in its place. As after two packets missing in a row, that input can then stay one packet behind until a reset of the core.

When the configuration loaded has ``MERGE`` 0 or ``RUN`` 0, the frame that the next mosaic packet belongs to is not configured yet, so any other packet that arrives while the last one is expected counts as the one that follows. The last packet is taken as missing and as all zero, and the packet that arrived waits for the next mosaic packet that the core asks for. There it is taken if it is the expected packet and dropped as stale otherwise. Until a packet is taken, no packet counts as the one that follows, so every later packet up to the expected one is dropped too. A missing last packet then costs one tile. A stale packet ahead of the last one costs that tile too, and no more unless it or the frame's own last packet carries the first level-0 slot of the next frame that merges. A stale packet on flow in sets the error bit of the kind that was awaited.

The block cannot tell a late packet from a missing one. A missing packet that no later packet on its input follows, such as the last one before ``RUN`` is cleared, is waited for until it arrives or the core is reset. After two packets missing in a row on one input, the packet after them is neither the expected one nor the one that follows, so it is dropped as stale, and so is every later packet until one arrives with the awaited slot index (a later frame's, which is then taken for this frame). Only a reset of the core realigns that input.

Memories
--------

All ten SRAMs are kit macros behind wrappers that assert chip enable only on an access.

======================  ==================  ===========  =====================================================================
macros                  kit cell            size (um)    contents and mapping
======================  ==================  ===========  =====================================================================
F0, F1 (A), F2, F3 (B)  fakeram_256x128     16.72 x 84   four horizontally adjacent pixels (u and v, 28 bits each, 112 bits)
G0, G1                  fakeram7_256x256    33.25 x 84   the same four pixels, 64 bits each (Ix, Iy, It, M, E)
W0 to W3                fakeram_256x64      16.72 x 42   six long-W pixels of one parity class (60 bits)
======================  ==================  ===========  =====================================================================

The tile is 16 bands of four columns by 32 rows. Band ``c`` (tile columns ``4c`` to ``4c + 3``) lies in bank ``c mod 2`` (F0 or F1, F2 or F3, G0 or G1) at address ``32 (c >> 1) + j``. Pixel ``4c + p`` of a word lies at bits ``28p`` to ``28p + 27`` of a flow word (``u`` low, ``v`` high) and at bits ``64p`` to ``64p + 63`` of a gradient word, where ``Ix`` is bits 9:0, ``Iy`` 19:10, ``It`` 29:20, ``M`` 45:30 and ``E`` 50:46.

Window pixel ``(x, y)`` lies in bank ``2 (y mod 2) + (x mod 2)`` at address ``8 (y >> 1) + (x >> 1) / 6``, in slot ``(x >> 1) mod 6`` of the word (10 bits each). A beat of the window carries 12 adjacent pixels, which fill one word of each of the two banks of its row parity.

Lane pipeline
-------------

The engine sweeps each band down its 32 rows, lane ``j`` on column ``4c + j`` when ``LANES`` is 4. With 2 lanes each row of a band is held for two cycles, the lanes taking columns 0 and 1 and then 2 and 3, so the memory traffic and the whole-word writes are the same and an iteration takes 1,036 cycles. In each cycle it reads band ``c`` at row ``y + 1`` from the old field's bank ``c mod 2``, and band ``c + 1`` at row ``y`` from the other bank for the right neighbour, and it writes one word of the new field. The left neighbour comes from a 32-entry column buffer filled from the last lane of the previous band, and the upper and lower neighbours from a three-row window. The right-neighbour word read at row 0 is kept and becomes row 0 of the next band, so a band change costs no cycle. Only the first band of an iteration needs one prefill cycle, since its rows 0 and 1 share a bank. No single-port SRAM therefore sees two accesses in one cycle. The pipeline drains before the fields swap, which bounds the lane latency at 16 cycles.

=======  ===================================================
stage    work
=======  ===================================================
1        SRAM read data registered
2        neighbour sums for Ub and Vb
3        Ix * Ub and Iy * Vb
4        T
5, 6     T * M, split over two stages
7        shift by E + 7 and clamp (Q)
8        Ix * Q and Iy * Q, each as two partial products split at bit 12 of Q
9        sum of the partial products, round, subtract and saturate
10       write data registered
=======  ===================================================

Each stage holds at most one multiply on its path. Operand registers are held still by gating their clock when a stage is empty, so no isolation gates sit on the multiplier inputs. For every value of ``LANES`` from 2 to 6 an iteration must take at most ``2048 / LANES + 16`` cycles, which is 1,040 with 2 lanes, 698 with 3, 528 with 4, 425 with 5 and 357 with 6. The band sweep above serves 2 and 4 lanes. Three, five and six lanes use the stream sweep below.

Other lane counts
~~~~~~~~~~~~~~~~~

Each single-port memory serves at most one access per cycle. At one pixel per lane per cycle the lanes take ``LANES / 4`` words per cycle, so every word of the old field, every gradient word and every word of the new field passes at that rate. What differs between mappings is how those accesses fall on the two banks of each memory, and how many words are read twice. The band sweep reads each band from one bank and reads every word of the next band a second time for the right neighbour (the kept word saves one of these per band), so that both old-field banks, the gradient memory of the band and the new-field bank of the band each see ``LANES / 4`` accesses per cycle:

=====  ================  ================  ===============  ================  =================================
LANES  old-field bank    gradient memory   new-field bank   mapping           iteration (cycles, limit)
=====  ================  ================  ===============  ================  =================================
2      0.50              0.50              0.50             band sweep        1,036 (1,040)
3      0.75              0.75              0.75             stream, bands     696 (698.7)
4      1.00              1.00              1.00             band sweep        524 (528)
5      1.25              1.25              1.25             band sweep        saturated, 524 at best (425.6)
6      1.50              1.50              1.50             band sweep        saturated, 524 at best (357.3)
5      0.83              0.83              0.83             stream, groups    425 (425.6)
6      1.00              1.00              1.00             stream, groups    356 (357.3)
=====  ================  ================  ===============  ================  =================================

The figures are accesses per cycle on the busier bank in the steady state of a band or group, from ``scripts/lane_schedule.py --table``. The iterations of the stream sweep are those of the RTL (below). The script's own schedule issues reads in the order of need with no bound on buffering, so its iterations (695, 423 and 355) are a lower bound, not a design figure. At 5 and 6 lanes the band sweep needs more than one access per cycle on every memory, by 25% and 50%, so it cannot exceed four pixels per cycle and its iteration stays at 524 cycles. Sweeping two bands side by side halves the load on the gradient memories and the new field, but the right-neighbour word of a pair always lies in the even bank, which then serves three reads for every eight pixels (1.25 and 1.50 per cycle).

The stream sweep groups adjacent bands and sweeps each group down its rows, each row across the group. For 5 and 6 lanes the groups are three bands wide, with the last four wide (bands 0 to 2, 3 to 5, 6 to 8, 9 to 11 and 12 to 15). A group of three spreads its main words two and one over the banks and its right-neighbour word (the first band of the next group) falls in the lighter bank, so each old-field bank serves two reads per row of twelve pixels. For 3 lanes every group is one band wide, which is the band order with rows that the lanes share. The words of the tile form one stream in this order, and the lanes take ``LANES`` consecutive pixels of it every cycle, across row and group boundaries:

- The reader issues main words in stream order, at most one per bank and cycle, and fills a free bank with the right-neighbour word of a row. A right word that has fallen a row behind the main words goes first. Main words enter a word queue and right words a four-entry queue of their pixel 0. A read holds its queue entry from the request on.
- The right word of row 0 of a group is also kept, and becomes the first main word of the next group without a second read. The right word of the next group's row 0 replaces it, so that read waits until the group's first main word has taken the kept one.
- A pixel window shifts ``LANES`` pixels a cycle. Its newest ``LANES`` positions are the head of the word queue, cut at the current pixel offset, and the rest are registers. Lane ``j`` takes its pixel at position ``C + j``, the left and right neighbours at ``C + j - 1`` and ``C + j + 1``, and the upper and lower neighbours one group row away (``4K`` pixels for a group ``K`` bands wide). At a group's first column the left neighbour comes from the 32-entry column buffer, and at its last column the right neighbour comes from the right-word queue. The lane that takes the last column of a row writes the old value of its pixel into the column buffer in that cycle, after the first column of the same row has read the entry. Neighbours outside the tile are replaced by the pixel, as in the band sweep, and band 0 never reads the column buffer.
- The gradient words follow in their own stream order through a queue and are cut to the lanes' pixels in the same way, with no window.
- The lanes' results are put back into words in stream order. Each band parity has a write register and one more entry, because two words of one parity can be completed in one cycle with 5 lanes.

=====  ===========  ==============  ================  =============  ======================
LANES  word queue   gradient queue  window (pixels)   iteration      update latency
=====  ===========  ==============  ================  =============  ======================
3      4 words      5 words         9                 696 (698.7)    14 cycles
5      6 words      8 words         20, then 25       425 (425.6)    16 cycles
6      7 words      8 words         18, then 24       356 (357.3)    15 cycles
=====  ===========  ==============  ================  =============  ======================

The window reaches ``C + LANES - 1 + 4K`` before its first processing cycle, which sets the fill at the start of an iteration. With 5 and 6 lanes it grows by ``LANES`` pixels once, in a cycle in which the lanes wait, before the first pixel of the four-wide group reaches them. The first processing cycle comes five cycles after the first read with 3 and 6 lanes and six with 5 (four with the band sweep). An iteration takes that start, ``ceil(2048 / LANES) - 1`` further processing cycles, the growth cycle and the nine cycles from the last processing cycle to the first read of the next iteration. The next iteration's first reads go out in the cycle in which the last word of the one before is written, as with the band sweep, so they reach the banks one cycle later. The queues are sized by two bounds. The gradient queue must cover a word from its request to its last pixel, about 4.3 cycles at 1.5 words a cycle with 6 lanes, so six entries lost a cycle in every five there. The word queue must not let the reader run far ahead, because each update must take at most 16 cycles from the newest read that it uses (its own word, the words above and below it and the neighbouring bands' words) to the write of its word. An eight-word queue gave 18 cycles with 5 lanes. With the depths in the table, ``tests/relax_lanes_tb.sv`` measures 14, 16 and 15 cycles against 12 for the band sweep, and the iteration lengths in the table, which the testbench's ``throughput`` run also prints.

The stream sweep keeps the clocking rules. Its unit gate and the lanes' stage gates are as in the band sweep, except that stage 2 is open for the whole sweep, because whether a cycle processes is known only in that cycle. The queues, the window and the write registers sit behind the unit gate and load on enables.

Every count needs more registers than the band sweep. The window holds 10, 36 and 34 pixels (280, 1,008 and 952 flip-flops with 3, 5 and 6 lanes), the word queue 448, 672 and 784, the kept word 112, the right-word queue 112, the column buffer 896 as before, the gradient queue 1,020 or 1,632, and the write side about 570. With 6 lanes this is about 5,100 flip-flops against about 1,900 in the band sweep's window, column buffer, read and write registers. At 1080p60 a tile slot has room for ``(36,052 - 2,300) / iteration`` iterations: 32 with 2 lanes, 48 with 3, 64 with 4 (63 at the limit of 528), 79 with 5 and 94 with 6.

The six-lane block that is hardened from this RTL is planned in Six-lane derivative.

Clocks and resets
-----------------

``clk`` enters at the south edge and is built as a balanced tree from the die centre, with its trunk on M6 and M7 under a wide, double-spacing rule. The kit's width table for M6 and M7 has no step between the minimum of 0.032 um and 0.16 um, so the trunk is 0.16 um wide. The insertion delay is at most 350 ps to every sink, and the SRAM clock pins are hung on the register tree rather than a macro tree. ``cfg_clk`` serves only the register port and the configuration side of the crossing.

Clock gates use the kit's ICG cell behind ``fb_clock_gate``, with the test enable driven by ``scan_en``. A frame gate after the root stops the units, their SRAMs, the stream buffers and most of the sequencer while the sequencer waits between frames, and only the register port, the crossing, the reset synchronizers and the sequencer's registers that start a frame run on the free clock. The tree builder buffers below the frame gate as part of the trunk, so it gets no extra buffer of its own. Each unit has a gate near the root, and each lane stage and register bank has a leaf gate, so that at least 90% of flops sit behind a gate. A gate near the root sees its clock up to about 250 ps before the flops that compute its enable, so every gate enable is a register output one cycle ahead, with no logic after the register. Gate-enable registers reset to 1, and every gate is forced open while its domain is in reset, so the synchronous reset reaches every flop.

The flow and mosaic packet gates of warp and merge and the four window memories run on the frame clock. Release 1.1 moved them to that unit's clock by a functional ECO on the routed database of release 1.0 (Partial-load power ECO). The ECO is not part of this RTL, and neither block of release 1.5 carries it.

Both reset ports are asynchronous and reach the registers through two-flop synchronizers, and each must be held for at least four cycles of its clock. The port clears the first stage at once, so a pulse shorter than a clock period is still caught, and the second stage has no clear, so the synchronized reset is asserted and released on the clock edge. Flops use the synchronized reset synchronously, since the kit's scan flops have no asynchronous reset. A reset of one domain resets only that domain. While the core is in reset, every stream holds ``_tready`` and ``_tvalid`` low, and while the configuration side is in reset ``cfg_ack`` stays low. These outputs are gated by the domain's reset port directly, so no transfer is accepted before the synchronized reset reaches the registers.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

Configuration reaches the core as a shadow copy through a four-phase request and acknowledge handshake. The core raises its request when it is idle, after its own reset and after every frame. The configuration side captures the registers into a hold register and raises its acknowledge. The core copies the hold register into its shadow and drops the request, and the configuration side then drops the acknowledge. The hold register is stable while the acknowledge is high, so the data crossing is qualified by the synchronized acknowledge.

A reset of one side alone must not let a stale level complete a handshake. The core's synchronizer of the acknowledge therefore resets to 1, and after its own reset the core raises a request only once it has seen the acknowledge low, so an acknowledge left from before the reset never answers a new request. The configuration side's synchronizer of the request resets to 0, and that side answers any request that it sees high while its acknowledge is low. After a reset of the configuration side alone, a request that was pending is answered with the reset values, and a request that was already answered may be answered once more, which the core ignores because it no longer requests. A reset of the core alone can still leave an answer to its old request on the way. The first three samples of the acknowledge after a request rises are older than any answer to that request, so an acknowledge seen high among them withdraws the request until the acknowledge falls. This holds while ``cfg_clk`` is no more than twice as fast as ``clk``. After a reset of the core, status transfers start only once a configuration load has been acknowledged and its acknowledge has fallen, which is later than any late answer to a status request from before the reset. The pending error events are handed to the status snapshot when its request rises and are cleared only when its acknowledge has come and gone, so no event is lost. Neither side waits on a timer. The hold register has no reset, so a reset of the configuration side cannot change it while the core copies it. Status (busy, frame count and error events) returns to the configuration side through a second handshake of the same kind.

Modes and scan
--------------

In ``func``, ``scan_en`` and ``scan_mode`` are 0. In ``shift``, both are 1 and both clocks run at 10 ns. ``scan_mode`` makes each reset synchronizer pass its reset port straight through, so that reset is controlled from the pin in test. There are 16 chains, balanced within one flop and stitched by placement after the first global placement. A chain never crosses between the two clock domains without a lockup latch and never ends on a synchronizer's first stage. The first stages of the two reset synchronizers are the only flops that are not scanned.

Floorplan
---------

The outline is a 3:2 die at 52% utilization, taken as the standard cells with scan and placement buffers, the taps and the macros over the core area after placement, before the clock tree. It was fixed at RTL freeze from the placement of the frozen RTL, before the outline was set:

=====================================  ==============
item                                   area (um²)
=====================================  ==============
standard cells with scan and buffers   10,834.2
taps                                   205.6
macros                                 14,012.9
placed area                            25,052.7
core at 52%                            48,178.3
=====================================  ==============

With the core 2.7 um inside the die on every side and the die 1.5 times as wide as it is high, ``(1.5 h - 5.4) (h - 5.4) = 48,178.3`` gives a die height ``h`` of 183.72 um. The core is then rounded to whole rows (660 rows of 0.27 um, 178.20 um) and whole sites (270.162 um), so the die is 275.562 x 183.600 um (50,593 um²) and the placed area fills 52.0% of the core. The flow takes the die height as a setting from then on.

- The six relaxation macros stand in a row against the north edge in facing pairs (G0 and G1, F0 and F1, F2 and F3). The left macro of a pair is mirrored so that its pins face east and the right one is not, and each pair shares a channel of at least 14 um for its read registers and write drivers. The lanes sit in the band directly south of the row.
- The window macros form two facing pairs, W0 and W1 above W2 and W3, each pair sharing a 14 um pin channel. The block of about 47 x 84 um sits south of normalize and gradient, with a strip of at least 14 um between it and the west edge for the mosaic input registers.
- The fakeram pins are all on one side edge on M4 under an obstruction of M1 to M4, so macros are only mirrored, never rotated, and no pin edge faces the back of another macro. A macro's bottom edge must lie on both the row grid and the 0.048 um M4 track grid, which coincide every eight rows (2.16 um), so a macro meant to stand against the core edge or another macro may stand up to 2.16 um away from it.
- Pyramid and mosaic in are on the west edge (upper and lower half), Bayer out on the east edge (lower half), flow in and flow out on the north edge east of centre, and the register port, clocks, resets and scan on the south edge. Pins are on M4 and M6 on the west and east edges and on M5 and M7 on the north and south edges.

Power grid
~~~~~~~~~~

Signals route on M1 to M7. The grid is the M1 and M2 rails joined by via stacks to straps on M8 and M9, with the SRAMs' M4 supply pins reached by a macro grid. The stacks end on vertical M7 straps (0.288 um, one for each net every 5.4 um), so that none passes M8, and horizontal M8 straps (1.6 um, one for each net every 10.8 um) join the M7 straps below to the vertical M9 straps above (1.2 um, one for each net every 5.4 um). A horizontal M8 strap over stacks that reached M9 would have cut the rails under it off, and with M8 only over the macros a macro with no bump column of one rail above it drew that rail's current sideways through the rails and the ring. Over each SRAM, M5 straps cross its M4 supply bars and climb to the M8 straps. The M7 straps take about 5% of the global router's M7 capacity (1,223,377 against 1,285,127 at 0bee97f), and routing uses 6.1% of what is left (build of d895ea4). The limit is a static drop of 3% per rail, 18.9 mV at the slow corner's 0.63 V, taking 3 mW for each 256x256, 2 mW for each 256x128 and 1 mW for each 256x64 macro (18 mW in all). The grid is fed from the chip's bump array, with the bumps of each rail 50 um apart in both directions and those of VDD and VSS offset by 25 um in each. A bump feeds the M9 straps of its net under its 16 um pad, which are three straps.

The kit's fakeram Liberty charges 1.345 pJ on every clock edge and 128.9 uW of leakage for every size, which is an abstract figure. Power and drop analysis therefore read a copy of each fakeram Liberty with its power groups removed and its timing untouched, written at build time by a committed script that checks that every timing arc is kept, and the stated macro power is added for each macro. Every power figure that rests on these macros is an estimate.

Power targets
~~~~~~~~~~~~~

All power targets are at the slow corner and exclude the macros. Three testbench runs, each under 30,000 cycles and with the same slot period and iteration count, give the activity, each simulated on the netlist from register and SRAM contents drawn from three seeds so that no net is unknown: full load (relaxation in every slot, merge active), partial load (relaxation in every other slot, merge off) at most 60% of full load, and idle (clocks on, no traffic) at most 15% of full load. Leakage at the slow corner weighs on the idle ratio, so SLVT cells go only where timing needs them (at most 35% of cells) and wide always-on registers are avoided. From release 1.4 on the three runs are those of the power frames below. Releases 1.0 to 1.3 were measured on earlier frames, whose full-load run relaxed a tile that lay mostly past the level's right edge (run record Six-lane derivative, Partial-load power).

Power frames
~~~~~~~~~~~~

The power frames stand for the sustained work of level 0 at 1080p60, where every slot holds the setup of its tile, the flow out and merge of the tile before it, and the relaxation of its own tile, on pixels of the scene. One frame serves full and partial load. Its first level is a 64x32 level 1 with no iteration, and its second a 120x32 level 0 of two tiles (columns 0 to 63 and 56 to 119) with ``N`` iterations, merge on, and every level seeded by copy from the previous frame's flow, which is zero. ``SLOT_PERIOD`` is 9,600. The frame then has three slots:

======  =====================  ==================================================================  ================
slot    tile                   work                                                                window
======  =====================  ==================================================================  ================
0       level 1, not relaxed   pyramid packet taken and checked, seed written, no gradient          partial load
1       level 0, tile 0        setup and relaxation of tile 0, flow out of the level-1 tile         both
2       level 0, tile 1        setup and relaxation of tile 1, flow out and merge of tile 0         full load
======  =====================  ==================================================================  ================

The partial-load window is slots 0 and 1: relaxation in one slot of two and no merge, since the tile before slot 1 is of level 1. The full-load window is slots 1 and 2: relaxation in both, and the merge of tile 0 (a 60x32 core) beside the relaxation of tile 1. Each window starts at the start of its first slot and ends at the start of the slot after its last, where a slot starts as the flow out of the tile before it begins and slot 0 as the first pyramid beat moves. The full-load window is 19,200 cycles and the partial-load window 19,203, because slot 0 is counted from the first pyramid beat. The relaxation in slot 1 is the same in both windows, since the two loads are windows of one frame. Idle programs the same settings with ``RUN`` clear, and its window is 19,200 cycles from the core's release from reset. Every slot lasts the period, relaxed or not, so the three runs share a time base.

The two loads use one frame because no frame can hold both in one window pair of the same slots. ``ITERATIONS`` gives one count for each level, and a frame visits the tiles of a level one after another, so two slots of one level are either both relaxed or neither: relaxation in every other slot needs a level boundary between the slots. The merge of tile ``k - 1`` runs in slot ``k`` only when tile ``k - 1`` is of level 0, so a slot with a merge and the slot before it are both of level 0. A level-1 tile without iterations followed by two level-0 tiles gives both patterns in three slots.

``N`` is as many iterations as fit the period after 2,400 cycles of setup when each iteration takes its limit of ``2048 / LANES + 16`` cycles (Lane pipeline): ``N = (9,600 - 2,400) / (ceil(2048 / LANES) + 16)``, which is 6, 10, 13, 16 and 20 with 2 to 6 lanes. Setup takes 2,283 cycles, so with the present iterations (1,036 cycles with two lanes, 524 with four, 356 with six) a relaxed slot's work ends 1,101, 505 and 197 cycles before the period, and at the limit of every count it would end at least 170 cycles before it (with six lanes, 20 x 357.3 cycles). The period therefore binds in every slot. The merge of tile 0 takes about 8,200 cycles (7,680 Bayer pixels and 512 cycles to load the warp window) and ends within slot 2.

A run must end within 30,000 cycles. Three slots take 28,803 cycles from the first pyramid beat, and the frame end after them, the flow out and merge of tile 1, takes about 8,800 more, so the power runs end as the frame end begins, once every flow-out and Bayer beat of the first two tiles has been checked (29,006 cycles). With a longer frame end in the runs, the period could be at most about 6,900, below the merge's 8,200.

Every relaxed tile is textured. At 960x540, level 0 has 17 x 23 = 391 tiles of 2,048 pixels, 800,768 in all. The last tile column covers columns 896 to 959 and ends on the edge, and the last tile row covers rows 528 to 559, of which 20 lie past the edge in each of its 17 tiles: 17 x 20 x 64 = 21,760 pixels, 2.72% of the tile pixels. A relaxed tile of the power frame may have no larger share past the edge, and has none: all 2,048 pixels of both level-0 tiles lie inside the level. The one-pixel halo that normalize and gradient reads is 66x34 pixels, and of it 26,204 of 877,404 pixels (2.99%) lie past the edge at 960x540, against 164 of 2,244 (7.3%) for each level-0 tile of the frame, since both touch the level's edges. The halo feeds only the gradients of the tile's outer pixels. The level-1 tile is not relaxed, and its pixels all lie inside its level too.

The frame differs from 1080p60 in proportion, because of the 30,000-cycle bound. In the slot of 1080p60, about 36,052 cycles (Schedule), setup takes 6.3%, the 63 iterations 91.6% and the merge of a 56x24 core (about 6,000 cycles) 16.6%. In the frame, setup takes 2,283 of 9,600 cycles (23.8%), the iterations 71% of a relaxed slot with four lanes, and the merge 43% of the full-load window. The differences move the partial-load ratio both ways:

- the gradient pass of setup runs in both slots of full load and in one of partial load, since the tile without iterations leaves it still, and the merge runs only in full load. Their larger shares lower the ratio;
- relaxation halves in partial load, and its smaller share raises the ratio;
- pyramid intake, seeding and flow out run in every slot of both loads, and their larger shares raise the ratio.

The ratio measured on the frame is the figure held to the targets. The run record of release 1.4 also gives the ratio re-weighted to the proportions of 1080p60 from the measured power of each unit, as an estimate.

RTL freeze
----------

The RTL was frozen at commit 939e7f3, once the power reports of the routed design and the crossing check of the first sign-off run had been answered. The outline above was derived from the placement of that RTL. A later RTL change needs a reason from a report, a review or a failing test, and the commit message names it.

Releases 1.5 to 1.7 repaired faults in the RTL that both blocks share, each with a testbench run that failed before the repair (verification notes, Fault runs): the sign of the temporal term (Normalize and gradient), the reset value of ``SLOT_PERIOD`` (Schedule) and, in all three, the judgment of the mosaic packet after a frame's last one (Packet errors). The RTL of release 1.7 is that of commit dedf0dd, and both blocks were laid out again from it within their frozen outlines.

Six-lane derivative
-------------------

The six-lane derivative is a second block, ``flameback_hdr_l6``, built from the RTL of this specification with ``LANES`` at 6. Its top is written from ``flameback_hdr`` by ``make l6_rtl`` and differs from it only in the module name and the default of ``LANES``. Every other RTL file, the constraints and the flow scripts are shared with the block, and the derivative's own settings file (``flow/flameback_hdr_l6.mk``) sets little more than its design file, its build folder and its outline. Synthesis drops a clock gate whose gated clock drives nothing, which removes the band sweep's four gates (unit, window, kept word and write word) at 3, 5 and 6 lanes and changes nothing at four.

The relaxation engine of the derivative uses the stream sweep (Other lane counts). An iteration takes 356 cycles against the limit of 357.3, and a tile slot at 1080p60 holds 94 iterations, 15.7 for each lane.

Neither block takes the two RTL patches of release 1.1 (Partial-load power ECO), which were made for the routed database of release 1.0. Both meet the targets of this specification without them, partial load at most 60% of full load, and the 55% that release 1.1 set itself is not a target of either.

The first build of the derivative ran the block's stages on its RTL before the freeze. Timing is at SS with 5% OCV, hold at FF, and the cells exclude taps.

=====================  =======  =========  ========  ========================
stage                  cells    setup WNS  hold WNS  ``clk`` insertion at SS
=====================  =======  =========  ========  ========================
synthesis              87,992
detailed placement     93,839   -3.1 ps
clock tree and repair  98,186   +15.1 ps   +10.0 ps  265.6 to 334.3 ps
global route           99,784   +9.8 ps    +9.5 ps   269.8 to 344.8 ps
detailed route         99,784   +14.2 ps   +9.9 ps   259.0 to 337.7 ps
=====================  =======  =========  ========  ========================

Synthesis gives 21,915 registers and 253 clock gates, with 8.5% of the cells SLVT (6.5% after placement, against the limit of 35%). Global routing left no overflow, and detailed routing no violation.

Outline
~~~~~~~

The outline follows the block's rule (Floorplan), a 3:2 die at 52% utilization, and the core sits 2.7 um inside the die on every side. It is taken from the synthesized netlist of the derivative as the floorplan stage estimates it. Every flip-flop counts at the area of its scan twin, placement adds 5% to the cells for its buffers, and the taps take 0.45% of the core:

=====================================  ==============
item                                   area (um²)
=====================================  ==============
standard cells after synthesis         13,584.6
growth to scan flip-flops              1,597.5
placement buffers (5%)                 759.1
taps (0.45% of the core)               261.5
macros                                 14,012.9
placed area                            30,215.6
core at 52%                            58,106.9
=====================================  ==============

``(1.5 h - 5.4) (h - 5.4) = 58,106.9`` gives a die height ``h`` of 201.32 um. The core is rounded to whole rows (726 rows of 0.27 um, 196.020 um), which makes the die 201.420 um high, and the flow takes that height as its setting. The core is then ``1.5 x 201.42 - 5.4 = 296.730`` um wide, which is a whole number of sites (5,495 of 0.054 um), so the die is exactly 3:2 at 302.130 x 201.420 um (60,855.0 um²).

The outline is below the derivative's limit of 61,020 um² and below the trial layout at six lanes, whose die was 302.400 x 201.690 um (run record Trial layouts at 6 and 3 lanes). The trial's netlist still held the band sweep's four clock gates, which drive nothing at six lanes, and the logic that only fed them. Without them synthesis gives 712 cells fewer (79 of them registers) and 73.6 um² less cell area.

Placement took less than the estimate. After detailed placement the cells with scan and buffers cover 15,637.4 um², 3.0% more than the cells with scan, and the measured taps 228.7 um², so the design fills 51.37% of the core, within the floorplan check's 2 points of 52%. The block's own rule takes the outline from the placement instead, which gives 300.348 x 200.340 um. That outline was laid out too: it placed at 51.94%, but its clock tree reached 353.4 ps at global routing, over the limit, against 344.8 ps on the estimate's outline, so the estimate's outline stands.

Macros and pins
~~~~~~~~~~~~~~~

Macros and pins follow the data flow as in the four-lane block, and the same floorplan script places them by query. Pyramid and mosaic in are on the west edge, Bayer out on the east edge, flow in and out on the north edge, and the register port, clocks, resets and scan on the south edge. The window block stands against the south edge behind the 14 um mosaic strip, and the relaxation row stands against the north edge directly east of it:

============  ==================  ===========  =====================  ======================
macro         kit cell            orientation  lower left (um)        upper right (um)
============  ==================  ===========  =====================  ======================
W2            fakeram_256x64      MY           16.740, 4.320          33.460, 46.320
W3            fakeram_256x64      R0           47.466, 4.320          64.186, 46.320
W0            fakeram_256x64      MY           16.740, 47.520         33.460, 89.520
W1            fakeram_256x64      R0           47.466, 47.520         64.186, 89.520
G0            fakeram7_256x256    MY           64.314, 114.480        97.564, 198.480
G1            fakeram7_256x256    R0           111.564, 114.480       144.814, 198.480
F0            fakeram_256x128     MY           144.936, 114.480       161.656, 198.480
F1            fakeram_256x128     R0           175.662, 114.480       192.382, 198.480
F2            fakeram_256x128     MY           192.510, 114.480       209.230, 198.480
F3            fakeram_256x128     R0           223.236, 114.480       239.956, 198.480
============  ==================  ===========  =====================  ======================

Every x position is that of the four-lane block, and every pin channel is 14.0 um wide. The relaxation row is 19.44 um higher, on the M4 track grid 0.24 um below the core's top edge. The band between the window block and the row grows from 5.52 to 24.96 um, and the strip east of F3 for seeding and flow out from 32.9 to 59.5 um.

The ports of the top give 691 signal pins. Each group has its own region of its edge, kept 3.0 um from the corners, and the placer sets pins at least two tracks apart on each layer, which is 0.096 um on M4 and M5 and 0.128 um on M6 and M7:

==============================================  =====  ====  =========================  ==========  ========================
ports                                           edge   pins  region (um)                mean pitch  placed, first build (um)
==============================================  =====  ====  =========================  ==========  ========================
``pyr_*``                                       west   141   101.71 to 198.42 (96.71)   0.686 um    101.71 to 198.40
``mos_*``                                       west   141   3.00 to 99.71 (96.71)      0.686 um    3.02 to 99.66
``bayer_*``                                     east   141   3.00 to 99.71 (96.71)      0.686 um    32.41 to 99.71
``flow_in_*``, ``flow_out_*``                   north  155   155.07 to 299.13 (144.07)  0.929 um    155.09 to 220.37
``cfg_*``                                       south  75    3.00 to 147.07 (144.07)    1.921 um    3.02 to 147.04
``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``  south  4     148.07 to 154.07 (6.00)    1.500 um    148.09 to 148.28
``scan_*``                                      south  34    155.07 to 299.13 (144.07)  4.237 um    155.09 to 299.10
==============================================  =====  ====  =========================  ==========  ========================

The densest edges, west and east, need a mean pitch of 0.686 um, 5.4 times the spacing of the wider layer, and a region of 96.71 um holds about 1,760 pins on its two layers. The placer may still crowd a group near its logic (the flow-in pins took 18 um), and in the first build no two pins of one layer stood closer than the two tracks.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The grid is that of the block (Power grid), with the same straps and pitches and the same macro grid, over the larger die. It has 54 VDD and 55 VSS straps on M9 and 18 straps of each net on M8.

The chip's bumps are 50 um apart for each rail. VDD bumps lie at x = 23.6 + 50i, snapped to the nearest VDD strap, and y = 25 + 50j, and VSS bumps 25 um further in both directions. A bump counts only where its 16 um pad lies inside the die:

====  =================================================  ====================  =====
rail  columns, snapped (um)                              rows (um)             bumps
====  =================================================  ====================  =====
VDD   23.6, 72.2, 126.2, 174.8, 223.4, 272.0             25, 75, 125, 175      24
VSS   47.9, 96.5, 150.5, 199.1, 247.7                    50, 100, 150          15
====  =================================================  ====================  =====

VDD gains a sixth column (x = 273.6, snapped to 272.0, with its pad ending at 281.6 um before snapping) against the four-lane block's 20 bumps. VSS keeps its 15, because its next column (x = 298.6) would end at 306.6 um, past the 302.13 um edge, and its next row (y = 200) at 208 um, past 201.42 um.

The budget is a static drop of 3% per rail, 18.9 mV at 0.63 V. We estimate the standard-cell power at full load from release 1.0's 13.914 mW, scaled by the cells after detailed placement (93,839 against 60,513), which gives 21.6 mW. With the 18 mW of the macros the block then draws 39.6 mW, or 62.8 mA at 0.63 V:

====================  ============  ==============  ==============
block                 current (mA)  per VDD bump    per VSS bump
====================  ============  ==============  ==============
four lanes            50.7          2.53 mA         3.38 mA
six lanes (estimate)  62.8          2.62 mA         4.19 mA
====================  ============  ==============  ==============

VSS was already the worse rail in release 1.0 (1.52%, 9.6 mV, against 0.87% on VDD), and its current per bump grows by 24%. If its drop grows in proportion, it reaches about 1.9% (11.9 mV), and VDD about 0.9% (5.7 mV), both within the budget. These are estimates, and the derivative's sign-off measures the drop with these bumps.

Clock tree
~~~~~~~~~~

The block's clocking applies (Clocks and resets), with the packet gates and the window memories of warp and merge on the frame clock. ``clk`` enters at the middle of the south edge, the tree is built from the die centre with its trunk on M6 and M7, and the insertion delay must be at most 350 ps to every sink, the ten SRAM clock pins included. The derivative has about 29% more sinks than the four-lane block on a tree about 10% longer:

====================================  =========================  ====================
item                                  four lanes (release 1.0)   six lanes
====================================  =========================  ====================
scan flip-flops on ``clk``            16,629                     21,515
scan flip-flops on ``cfg_clk``        398                        398
unscanned synchronizer stages         2                          2
SRAM clock pins                       10                         10
clock gates                           274                        253
die diagonal                          331.1 um                   363.1 um
``clk`` pin to farthest core corner   318.8 um                   350.0 um
====================================  =========================  ====================

The distance runs along x and then y from the ``clk`` pin to the far corner of the core. The pin lies at x = 134.9 um in the four-lane block and at 148.2 um in the derivative.

The tree settings are those of the block. The tree builder sizes each buffer from BUFx4, BUFx6f, BUFx8 and BUFx12 (SLVT) under a BUFx24 root, aims at 30 ps of skew, and draws the trunk near the root 0.16 um wide at double spacing. Each gate that drives registers but no other gate, and each SRAM clock pin, gets a BUFx12 of its own. The four-lane tree gave 289.7 to 320.9 ps at SS in release 1.0, with the SRAM clock pins at 296.6 to 310.4 ps (integration notes, Clocks and resets), and its flow stages gave 315.3 ps after the tree, 335.3 ps after global routing and 320.9 ps after detailed routing.

If all of that delay grew with the 9.8% longer path, the derivative would reach 352 ps after routing, but most of each stage is buffer delay, which does not grow, and 29% more sinks add less than one buffer level. The routed tree should therefore land between 321 and 352 ps, and the first build gave 334.3 ps after the tree, 344.8 ps after global routing and 337.7 ps after detailed routing, with the SRAM clock pins at most 322.4 ps and the first branch 26.8 um from the die centre. The tree stays within the limit, with 12.3 ps to spare after routing and 5.2 ps at global routing, so a change that lengthens the tree must be checked against 350 ps. Every insertion figure here is a derated arrival, since the constraints derate late delays by 1.05 and the flow's reports and the insertion check read them; without the derate the latest sink at global routing sees 328.4 ps. The latest sinks are the core reset synchronizer and the stream sweep's queues, and the SRAM clock pins are at most 322.4 ps. The routed skew is 36.2 ps, against 28.3 ps in the four-lane block.

The gates sit as in the block. Of the 253 gates, 243 are on ``clk`` and 10 on ``cfg_clk``. In the routed database of the first build the frame gate after the root sees its clock at 60.2 ps, the unit gates at 143.8 ps (relaxation) to 214.4 ps (flow out), and the leaf gates up to 279.2 ps. Every gate enable is a register output one cycle ahead, with no logic after the register, and the sign-off times every enable:

=====================================  ===============  ============
gate                                   clock at SS      enable slack
=====================================  ===============  ============
frame                                  60.2 ps          365.8 ps
relaxation unit (stream sweep)         143.8 ps         270.3 ps
infill unit                            171.5 ps         516.0 ps
normalize and gradient unit            178.4 ps         506.0 ps
seeding unit                           183.3 ps         497.6 ps
warp and merge unit                    190.7 ps         531.9 ps
flow out unit                          214.4 ps         470.4 ps
=====================================  ===============  ============

The worst is the relaxation unit gate. Its enable register sees the clock at 307.1 ps, 163 ps after the gate, and the placer left it far enough from the gate near the root that three inverters carry the enable. In the four-lane block the worst is 387.1 ps. The frame gate sees its clock about 277 ps before the latest sinks, more than the 250 ps of Clocks and resets, and keeps 365.8 ps.

The lanes' multiplies, which missed by 11.6 ps at placement in the trial, miss by 3.1 ps at placement in the first build (stage 7 to stage 8 of lane 1). The repair after the clock tree closes them, and the sign-off measures +20.1 ps at SS on the routed layout, on a lane path from stage 4 to stage 5. Hold is +9.1 ps at FF in both modes, on the same lane path.

Scan
~~~~

The 21,913 scan flip-flops of the derivative form 16 chains, stitched by placement after the first global placement. Chains 0 to 8 hold 1,370 flops and chains 9 to 15 hold 1,369. Chain 6 carries the 398 flops on ``cfg_clk`` between two lockup latches: 971 flops on ``clk``, a lockup latch, the 398 flops on ``cfg_clk``, a second lockup latch and one more flop on ``clk``. The first stages of the two reset synchronizers are the only unscanned flops.

At 100 MHz one load of the longest chain takes 1,370 cycles, 13.7 us, against 10.65 us for the 1,065 flops of the four-lane block. The unload of one pattern overlaps the load of the next.

Expected power
~~~~~~~~~~~~~~

The plan estimated the derivative's power from release 1.0 (Power targets), scaled by the cells after detailed placement, 93,839 against 60,513 (a factor of 1.551). The SRAMs add their stated 18 mW in both blocks.

============  ====================  =======  ========================  =======
run           four lanes, 1.0 (mW)  of full  six lanes, estimate (mW)  of full
============  ====================  =======  ========================  =======
full load     13.914                100%     21.6                      100%
partial load  8.254                 59.3%    12.8                      59.3%
idle          1.215                 8.7%     1.88                      8.7%
============  ====================  =======  ========================  =======

Power per cell should stay about the same. The power runs scale their iteration count with the lanes, 32 iterations of 356 cycles with six lanes against 22 of 524 with four, so the engine is busy for about the same part of each slot (11,392 against 11,528 cycles) and makes 45% more updates.

The ratios move little either way. The cells that the derivative adds are in the relaxation engine, and in the four-lane block the engine draws 54.6% of its full-load power in partial load and 3.0% when idle (run record Release bars and power margin). If the whole 7.7 mW of added full-load power behaved like the engine, partial load would be 12.4 mW (57.7%) and idle 1.44 mW (6.7%). We therefore expect partial load at 57.7% to 59.3% of full load and idle at 6.7% to 8.7%, against 60% and 15%. Partial load keeps 0.7 to 2.3 points of margin, at worst the same as release 1.0, and the derivative's own power runs decide it. All of these figures are estimates and rest on the abstract SRAM models.

The routed derivative measures more, and misses partial load. Over three seeds full load is 30.61 mW, partial load 18.75 mW (61.3%) and idle 1.90 mW (6.2%). The scaling missed the stream sweep's queues, which load a word in most cycles of a sweep, so full load is 2.2 times the four-lane block's rather than 1.55. The partial-load ratio depends on what the power runs relax. The full-load run relaxes two tiles, and the second lies mostly past the level's right edge, where the testbench repeats the last pixel in 52 of its 64 columns. The stream sweep feeds the lanes along rows, so in those columns a lane sees the same values for a whole row and its registers hardly toggle, while the band sweep walks down columns, which still vary. The engine's data toggles in that tile are 0.40 of those in the first tile with six lanes and 0.83 with four, and the partial-load run relaxes only a tile of the first kind. The same layout measured 54.1% with a textured second tile, a run outside the locked testbench. The miss is listed (``l6_power``). Queues that do not shift would lower both figures but raise the ratio, since the queues' power is mostly clock and already falls below 60% in partial load. An ECO of the units that work in every slot and LVT leaf clock buffers are estimated at about 60.3% and 60.7% each and were not tried. On the power frame of release 1.4 (Power frames), the same routed layout measures 35.24 mW at full load, 19.02 mW in partial load (54.0%, with every seed) and 1.90 mW idle (5.4%), so the derivative meets both targets without a change to its design. The layout of release 1.5 measures 35.90 mW, 19.44 mW (54.1%) and 2.04 mW (5.7%) on the same frame (run record Release 1.5).

RTL freeze of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's RTL was frozen at commit 7ca9b52, and its outline (302.130 x 201.420 um) was fixed then from the synthesized netlist of that RTL as derived in Outline above. The flow takes the die height of 201.42 um as a setting from then on. A later RTL change needs a reason from a report, a review or a failing test, as for the block. The repairs of release 1.5 (RTL freeze) changed the shared RTL, and the derivative was laid out again from it within the same outline.
