First full sign-off run
=======================

Run ``make final views`` and then the whole ``signoff run`` at commit 9260989, 6 threads for the flow and 8 for the sign-off, in build/final0. The flow took about five minutes from synthesis to GDS and the views. The sign-off run took 48 minutes and ended in SIGNOFF FAIL: 23 checks passed, and structure, crossings, grid, ir, drc and record failed. The own measurements ran on the same routed netlist with its extracted parasitics.

What passed
-----------

Timing, layout, the netlist checks and the function checks all passed on the routed block::

    PASS  lvs          7 of 7 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        4 of 4 items passed

=====================================  ==================================
figure                                 value
=====================================  ==================================
setup slack, worst mode and corner     +15.1 ps
hold slack, worst (FF)                 +9.9 ps
clock latency, mean; skew              248 ps; 26 ps
insertion delay at SS, every sink      266 to 296 ps (SRAM pins 288 ps)
router violations                      0
placed cells (no taps or fill)         67,676
utilization                            52.8%
power of the workload run              30.68 mW, of which 18.10 mW macros
coverage                               99.4% of lines, 98.5% of branches
SLVT share; flops behind a gate        6.5%; 96.0%
scan shift, 16 chains                  17,870 bits, no mismatch
=====================================  ==================================

The cell count grew from 54,682 after placement to 67,676, mostly by the clock trees, the port buffers, and 686 hold buffers that the ECO stage added for the fast corner.

What failed, and the fix
------------------------

- **drc**: 8,835 markers of V6.S.1-2-3 and 44 of M6.W.2, all in the via stacks that join the M1 and M2 rails to the M9 straps. The grid builder places the V6 cuts of a stack 34 nm apart against the 45 nm of the rule, and merges M6 into shapes over 640 nm tall. The next grid gives the M6 to M7 connection a cut pitch of at least 0.08 um and narrower stacks.
- **structure**: the two scan lockup latches and 23 unread input bits were not listed. The bits are the ones the interface ignores (``cfg_addr[1:0]``, ``cfg_wdata[31:27]`` and bits 127:120 of the pyramid and mosaic beats). Both are now listed under ``[[allow]]`` with their reasons.
- **crossings**: an entry meant for the resets' combinational paths to the port handshakes matched nothing and is gone. The reset item failed because the check takes the registers behind each reset synchronizer (first the crossing's hold register and its flags, then the register file when those were set apart) as the first stage of a new synchronizer chain. Our reset synchronizers clear both flops asynchronously and feed a constant into the first one, so the raw reset enters them only through the clear pins. Two runs of the crossings check alone confirmed that listing registers apart only moves the failure, so the item stays open in signoff/pending until the structure or the listing is settled.
- **grid** and **ir**: both passed, but their pending rows were still listed. The rows are gone, and the drop is now fed from points on the M9 straps at the 50 um bump pitch, VDD and VSS interleaved, instead of from every strap. This run's drop, fed from every strap, was 0.71% (4.5 mV).
- **record**: runs/signoff.csv does not exist yet. It is written by a whole run with ``--record`` once the layout is clean.

Own measurements
----------------

The power ratios miss their limits::

    workload: 13.828 mW of standard cells, parasitics extracted
    partial: 9.385 mW of standard cells, parasitics extracted
    idle: 2.486 mW of standard cells, parasitics extracted
    FAIL partial: 67.9% of full load (at most 60%), 9.384 against 13.828 mW
    FAIL idle: 18.0% of full load (at most 15%), 2.486 against 13.828 mW

Two causes stand out. The line buffers of normalize and gradient and the row buffer of seeding are shift registers, so about 2,000 flops are clocked on every pixel of every setup, which weighs on partial load. About 550 control flops in the units and the packet gates run on the free clock between frames, which weighs on idle. The power runs also use slots of 7,000 cycles with 8 iterations, which give setup about twice its real share of a slot. RTL and testbench changes for all three are in progress and are not part of this run.

Not run or not checked: the drop from bump points (next run), a whole run on the fixes above, and the DRC of the fixed grid.

.. image:: pictures/routed_9260989.png
