First placement and the lane count
==================================

Run ``make place`` at commit b314e68 with 4 threads, full-size RTL, LANES 4. Figures are from build/place1/reports.

We synthesized the block at each legal lane count and placed the two counts that meet the throughput goal. Lane counts 3, 5 and 6 elaborate and compute correctly, but 3 takes the 2-lane schedule and 5 and 6 leave their extra lanes idle, so only 2 and 4 meet the limit of 2048/LANES + 16 cycles an iteration. Placed cells exclude taps, as the sign-off's placement figure does. The counts other than LANES 4 come from the RTL just before the relaxation engine's last timing change, which moved the LANES 4 count by about 300 cells.

=====  =================  ============  ============  ======================
LANES  synthesized cells  registers     placed cells  iteration cycles
=====  =================  ============  ============  ======================
2      48,666             15,415        45,173        1,036
3      53,741             16,177        not placed    1,036 (misses the goal)
4      58,300             16,822        54,682        524
5      58,357             16,826        not placed    524 (misses the goal)
6      57,682             16,826        not placed    524 (misses the goal)
=====  =================  ============  ============  ======================

LANES 4 comes nearest the planned 50,000 placed cells (4,682 over, against 4,827 under for LANES 2) and is the planned value, so it stays. About 16,800 of the cells are flip-flops, which is more than the plan assumed: the gradient line buffers (about 2,000), the reciprocal pipeline and the infill row buffers account for most of the difference.

Timing
------

An earlier placement of the same flow, with the lane's Ix*Q and Iy*Q products still computed whole in stage 8, missed by 40 ps on that stage::

    Startpoint: u_relax.gen_lane[1].u_lane.s7_q[13]
    Endpoint:   u_relax.gen_lane[1].u_lane.s8_xq[33]
    ...           862.2   data arrival time
                  822.0   data required time
                  -40.2   slack (VIOLATED)

Each product is now two partial products split at bit 12 of Q, summed in stage 9. The worst path then moved to one division step of the reciprocal pipeline in normalize and gradient::

    worst slack max 4.3
    tns max 0.0
    Startpoint: u_norm_grad.u_recip.divisor[1][0]
    Endpoint:   u_norm_grad.u_recip.remainder[2][11]

================================  ===========  ==========
figure                            before       after
================================  ===========  ==========
WNS at SS, ideal clocks (ps)      -40.2        +4.3
TNS (ps)                          -176.8       0.0
cells with taps                   61,751       61,679
utilization                       51.47%       51.51%
SLVT share of cells               7.0%         6.5%
================================  ===========  ==========

Placement
---------

- Die 275.99 x 183.87 um, core 270.59 x 178.47 um, utilization 51.5% (cells with scan, taps and macros over the core).
- 16,818 flops were swapped for scan flops. The four reset-synchronizer flops stay unscanned.
- 16 chains of 1,051 or 1,052 flops. The 397 flops on ``cfg_clk`` sit between two lockup latches, and no chain ends on a synchronizer's first stage.
- The floorplan check passes all eleven items on the placed DEF.

.. image:: pictures/placed_b314e68.png

Not checked in this run: clock tree, routing, hold, and any timing with propagated clocks. The placement timing has no repair and ideal clocks.
