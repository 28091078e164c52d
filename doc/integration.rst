Integration notes
=================

Flameback-HDR is delivered as a hard macro, ``flameback_hdr``, for the ISP of each camera. These notes give what the chip around it must provide. The ports and registers are specified in the interface document (Flameback-HDR interface).

Clocks and resets
-----------------

- ``clk`` runs at 1.125 GHz and ``cfg_clk`` at up to 200 MHz, with no phase relation. The block's own tree on ``clk`` has an insertion delay of at most 350 ps, so the neighbouring ISP stages balance to that figure.
- ``rst_n`` and ``cfg_rst_n`` may be asserted at any time and independently, and each must be held low for at least four cycles of its clock with the clock running. The block synchronizes their release.
- In test, ``scan_mode`` passes both resets straight to the flops, ``scan_en`` shifts the 16 chains, and both clocks run at 100 MHz.

Streams and the DMA
-------------------

The read DMA feeds pyramid, mosaic and flow in, and the write DMA takes flow out and Bayer out. Every input packet carries the slot index of its tile in ``_tuser``, and the block takes the packets in slot order. The DMA may send a packet as early as it likes, because the block holds ``_tready`` low until that packet's turn. It must not skip a packet it intends to send later, since the next packet shows the block that the earlier one is missing.

- The seed packet of a tile is built by the DMA from the flow that the block wrote: the coarser level's flow for an upsampled seed, or the previous frame's flow at the same level for a copied one. The block does not check where a seed comes from.
- The merge packet of a level-0 tile is the flow that the block wrote for that tile, reordered into strips.
- Pyramid and mosaic packets contain pixels outside the frame at the frame edges. The DMA fills them (for example by repeating the edge), and the block uses them as given.

The input ports present about 355 ps of budget to the west-edge front end and 400 ps to the flow-in DMA, and the outputs leave 445 ps for the distant write DMA. Each port has a registered skid buffer behind it.

Power
-----

The block has one supply. The grid is fed from the chip's bumps, 50 um apart for each rail, each of which must reach the M9 straps of its net under a pad of at least 16 um. The sign-off's drop analysis assumes VDD bumps at x = 23.6 + 50i (snapped to the straps) and y = 25 + 50j, and VSS bumps 25 um further in both directions, in block coordinates. Standard-cell power follows the load, and the ten SRAMs add about 18 mW at full activity.

Views
-----

The hand-off views are GDS, LEF, Liberty at the slow and fast corners, the SDC of each mode, the scan netlist with its chain order, and the SPEF. ``make views`` builds them from the routed database.
