Flameback-HDR interface
=======================

This is what is seen at the ports and registers of ``flameback_hdr``. The arithmetic behind the data is in the Flameback-HDR specification (Arithmetic).

Ports
-----

The streams are AXI4-Stream. A beat moves in a cycle where ``_tvalid`` and ``_tready`` are both high at the rising edge of ``clk``. Once ``_tvalid`` is high on an output, it stays high and the beat stays unchanged until the beat moves, except in reset.

=====================  =====  =====  ==========  =================================================
port                   dir    width  clock       use
=====================  =====  =====  ==========  =================================================
clk                    in     1                  core clock, 889 ps
cfg_clk                in     1                  register clock, 5 ns, asynchronous to ``clk``
rst_n                  in     1      async       core reset, active low
cfg_rst_n              in     1      async       register-side reset, active low
pyr_tdata              in     128    clk         pyramid in
pyr_tvalid             in     1      clk
pyr_tready             out    1      clk
pyr_tlast              in     1      clk
pyr_tuser              in     10     clk         slot index of the tile
mos_tdata              in     128    clk         mosaic in
mos_tvalid             in     1      clk
mos_tready             out    1      clk
mos_tlast              in     1      clk
mos_tuser              in     10     clk         slot index of the tile
flow_in_tdata          in     64     clk         flow in
flow_in_tvalid         in     1      clk
flow_in_tready         out    1      clk
flow_in_tlast          in     1      clk
flow_in_tuser          in     10     clk         slot index of the tile
flow_in_tdest          in     1      clk         0 seed packet, 1 merge packet
flow_out_tdata         out    64     clk         flow out
flow_out_tvalid        out    1      clk
flow_out_tready        in     1      clk
flow_out_tlast         out    1      clk
flow_out_tuser         out    10     clk         slot index of the tile
bayer_tdata            out    128    clk         Bayer out
bayer_tvalid           out    1      clk
bayer_tready           in     1      clk
bayer_tlast            out    1      clk
bayer_tuser            out    10     clk         slot index of the tile
cfg_req                in     1      cfg_clk     register access request
cfg_write              in     1      cfg_clk     1 write, 0 read
cfg_addr               in     8      cfg_clk     byte address
cfg_wdata              in     32     cfg_clk     write data
cfg_ack                out    1      cfg_clk     access done
cfg_rdata              out    32     cfg_clk     read data, valid with ``cfg_ack``
scan_en                in     1                  scan shift enable, 0 in functional mode
scan_mode              in     1                  test mode, 0 in functional mode
scan_in                in     16                 chain inputs
scan_out               out    16                 chain outputs
=====================  =====  =====  ==========  =================================================

Packets
-------

Every packet ends with ``tlast`` on its last beat. Every beat of a packet carries the same slot index in ``_tuser``, and the block reads it on the first beat. Each 16-bit flow value on flow in and flow out is a two's complement number in units of 2^-10 pixel. On flow out it is the 14-bit result sign-extended. On flow in it is saturated to 14 bits.

Pyramid packet
~~~~~~~~~~~~~~

One per slot, for the tile of that slot: the 66x34 halo tile (tile pixels -1..64 by -1..32) in raster order, 11 beats a row, 374 beats.

=============  ===============================================
bits           content
=============  ===============================================
20n+9:20n      long W of pixel 6b+n of the row (n = 0..5)
20n+19:20n+10  short W of the same pixel
127:120        ignored
=============  ===============================================

``b`` is the beat's position in its row (0..10).

Seed packet (flow in, ``tdest`` 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One per slot. In copy mode it holds the 64x32 flow of the tile in raster order, 32 beats a row, 1,024 beats. In upsample mode it holds the 33x17 coarse samples, 17 beats a row, 289 beats, and the second pixel of the last beat of each row is ignored.

=======  ======================================
bits     content
=======  ======================================
15:0     u of pixel 2b
31:16    v of pixel 2b
47:32    u of pixel 2b+1
63:48    v of pixel 2b+1
=======  ======================================

Merge packet (flow in, ``tdest`` 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One for each level-0 tile when ``CTRL.MERGE`` is 1: the final flow of the tile's core (as flow out sent it), strip by strip in the order that merge uses (the specification, Strips), each strip in raster order, two pixels a beat as above, ``CW / 2 x CH`` beats. On flow in, slot ``k`` carries the seed packet of tile ``k`` and then, when tile ``k - 1`` is merged, the merge packet of tile ``k - 1``. After the last slot the merge packet of the last tile follows.

Mosaic packet
~~~~~~~~~~~~~

One for each merged level-0 tile, with its slot index. The first part is the 96x64 long-W window (tile pixels -16..79 by -16..47), 12 pixels a beat (bits 10n+9:10n for pixel 12b+n), 8 beats a row, 512 beats. The second part gives the mosaic quads strip by strip. For a strip of width ``sw`` starting at core column ``x0``, it holds the quads of tile pixels ``x0 - 1 .. x0 + sw`` on rows ``c0y - 1 .. c1y``, in raster order, three quads a beat and ``ceil((sw + 2) / 3)`` beats a row. Quads past the end of a row in its last beat are ignored.

=============  ===========================================
bits           content of quad n (n = 0..2)
=============  ===========================================
40n+9:40n      top left (W)
40n+19:40n+10  top right (red for even X, green for odd X)
40n+29:40n+20  bottom left (green for even X, blue for odd X)
40n+39:40n+30  bottom right (W)
127:120        ignored
=============  ===========================================

For a 56x24 core the packet has 512 + 572 = 1,084 beats.

Flow out packet
~~~~~~~~~~~~~~~

One per slot: the core of the tile in raster order, two pixels a beat in the format of the seed packet, ``CW / 2 x CH`` beats, with the tile's slot index. Packets leave in slot order.

Bayer out packet
~~~~~~~~~~~~~~~~

One for each merged level-0 tile: the Bayer pixels of its core, strip by strip, and within a strip two Bayer rows for each W row, eight pixels a beat (pixel ``n`` at bits 16n+9:16n, bits 16n+15:16n+10 zero), ``CW x CH / 2`` beats, with the tile's slot index. Packets leave in slot order.

Packet order and errors
~~~~~~~~~~~~~~~~~~~~~~~

Each input waits for one expected packet, identified by its slot index and, on flow in, its kind. The rules for a packet that is long, short, missing or stale are in the specification (Packet errors). A packet for the slot after the expected one is dropped only after two packets missing in a row. After the last packet of a frame, the packet that follows is the next frame's slot 0. On mosaic in it is the next frame's first level-0 slot, as loaded when the frame end begins, or any other packet when that configuration has ``MERGE`` 0 or ``RUN`` 0. The port buffer may take its first two beats as soon as the previous packet has ended, and the rest waits at the port, with ``_tready`` low, until its slot comes. A packet for any other slot is dropped as stale, because after a reset of the core alone it cannot be told apart from the rest of a packet of the previous frame. The block consumes a waiting input only as fast as the unit behind it runs, so ``_tready`` can be low for long stretches.

The two kinds on flow in are taken in the order given above, and a packet of the wrong kind is stale. Beats on different inputs are independent, and their relative order is free.

Registers
---------

The register port runs on ``cfg_clk``. The master raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and holds them until it sees ``cfg_ack``. The block performs the access at the rising edge that ends the first cycle in which ``cfg_req`` is high and ``cfg_ack`` is low, and it raises ``cfg_ack`` for exactly the next cycle, with ``cfg_rdata`` valid. The master may keep ``cfg_req`` high for the next access, which the block takes in the cycle after ``cfg_ack``. Each access therefore takes at least two cycles. Addresses are byte addresses, bits 1:0 are ignored, unused addresses read 0 and ignore writes, and undefined bits read 0.

=======  ============  ======  ===========  =============================================================
address  name          access  reset        fields
=======  ============  ======  ===========  =============================================================
0x00     CTRL          RW      0x0000003E   0 RUN, 2:1 LEVELS, 3 MERGE, 6:4 SEED_MODE
0x04     SLOT_PERIOD   RW      36052        19:0 minimum slot length in cycles
0x08     ITERATIONS    RW      0x003F3F3F   7:0 level 0, 15:8 level 1, 23:16 level 2
0x0C     RATIO         RW      256          11:0 exposure ratio times 4096
0x10     ALPHA         RW      256          15:0 smoothness weight
0x14     MERGE_SHIFT   RW      3            3:0 residual shift of the merge weight
0x18     LEVEL0_SIZE   RW      0x021C03C0   10:0 width, 26:16 height (960 x 540)
0x1C     LEVEL1_SIZE   RW      0x010E01E0   480 x 270
0x20     LEVEL2_SIZE   RW      0x008700F0   240 x 135
0x30     STATUS        RO      0            0 BUSY, 31:16 FRAMES
0x34     ERROR         RW1C    0            15:0 sticky packet errors
=======  ============  ======  ===========  =============================================================

- ``RUN``: while 1, the block runs frames back to back. It is read at each configuration load, so the block stops after the frame whose frame end loads it as 0 (Configuration loads).
- ``LEVELS``: number of levels, 1 to 3 (0 is taken as 1). The frame runs levels ``LEVELS - 1`` down to 0.
- ``MERGE``: 1 merges level-0 tiles and sends Bayer out. With 0 no merge or mosaic packet is expected and no Bayer packet is sent.
- ``SEED_MODE``: bit ``L`` is 1 when level ``L`` is seeded by upsampling and 0 when it is seeded by copy.
- Width bits 1:0 are taken as 0 and read as 0. Width and height must be at least 16 and at most 2047, and the frame must have at most 1,024 slots.
- ``STATUS.FRAMES`` counts completed frames modulo 2^16 since the core's reset, and ``BUSY`` is 1 while a frame runs. Both arrive through the status handshake and lag the core by up to about 20 ``cfg_clk`` cycles.
- ``ERROR`` bit ``4s + e`` is input ``s`` (0 pyramid, 1 mosaic, 2 seed, 3 merge) with error ``e`` (0 stale, 1 short, 2 long, 3 missing). Writing 1 clears a bit. An error that arrives in the same cycle as its clear leaves the bit set.

Configuration loads
~~~~~~~~~~~~~~~~~~~

The core loads all RW registers except ``ERROR`` as one consistent set. After its reset it loads them while idle. Every later load is requested as a frame end begins, when the frame's last slot ends and before its last tile is merged, and the set it captures is the configuration of the next frame, which the mosaic input's packet rule also uses (specification, Packet errors). A write that completes before that capture therefore takes effect at the next frame, and a later write, in the frame end or after it, at the frame after that. Software that changes the registers for the next frame must write them before the current frame's last slot ends. A write that completes in the same ``cfg_clk`` cycle as the capture of a load is not part of that load, so it takes effect at the next one. If the set has ``RUN`` 0, the core finishes the frame, then repeats loads until one has ``RUN`` 1, and the next frame runs with that one. A load takes up to about 8 ``cfg_clk`` cycles.

Resets
------

- ``rst_n`` alone: the core stops at once, drops every partial packet and returns to idle. While ``rst_n`` is low, ``pyr_tready``, ``mos_tready``, ``flow_in_tready``, ``flow_out_tvalid`` and ``bayer_tvalid`` are low. After reset the core waits until the previous handshake has settled, loads the configuration and starts a new frame at slot 0. The register side keeps its registers, and ``ERROR`` and ``STATUS`` keep their values until the next status transfer (``FRAMES`` then restarts from 0).
- ``cfg_rst_n`` alone: the registers return to their reset values and ``cfg_ack`` is low while ``cfg_rst_n`` is low. A frame in progress finishes with the configuration it loaded, and the next load takes the reset values. An access withdrawn before ``cfg_rst_n`` rises is not performed. An access presented when ``cfg_rst_n`` rises, or in the two cycles after, is performed at the third rising edge of ``cfg_clk`` after the release, with ``cfg_ack`` in the next cycle, because the reset reaches the registers through the two-flop synchronizer. Its ``cfg_ack`` therefore comes up to two cycles later than the handshake under Registers gives, and the master loses nothing, since it holds ``cfg_req`` until ``cfg_ack``.
- Each reset must be held low for at least four cycles of its clock, with the clock running.

A beat offered in the first cycle after ``rst_n`` rises waits until ``_tready`` is high and is then taken normally. No beat is lost or duplicated across a reset of the other domain.
