Runs
====

One row for each run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 27 ps of setup uncertainty, in ps. Placement runs have ideal clocks, so hold is not yet meaningful there. Cells exclude taps and fill, and area is that of standard cells, in um². DRC counts the sign-off deck's markers of rules that stock blocks do not break.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - area
   * - :doc:`01_first_placement`
     - b314e68
     - detailed placement
     - +4.3
     - 0.0
     - not run
     - not run
     - not run
     - 54,682
     - 10,657 with taps
   * - :doc:`02_first_full_signoff`
     - 9260989
     - GDS and the whole sign-off
     - +15.1
     - 0.0
     - +9.9 (FF)
     - 0
     - 8,879
     - 67,676
     - 11,272
   * - :doc:`03_rtl_freeze_signoff`
     - 6a9eaf8
     - GDS and the whole sign-off
     - +24.5
     - 0.0
     - +4.0 (FF)
     - 0
     - 0
     - 66,434
     - 11,471
   * - :doc:`03_rtl_freeze_signoff`
     - 0bee97f
     - GDS and the whole sign-off
     - +21.9
     - 0.0
     - +3.4 (FF)
     - 0
     - 0
     - 67,549
     - 11,576
   * - :doc:`04_power_grid_signoff`
     - d895ea4
     - GDS and the whole sign-off
     - +20.4
     - 0.0
     - +9.8 (FF)
     - 0
     - 0
     - 67,214
     - 11,521
   * - :doc:`05_release_bars`
     - f2c3b0c
     - GDS and the whole sign-off with the release bars
     - +20.4
     - 0.0
     - +9.8 (FF)
     - 0
     - 0
     - 67,214
     - 11,521
   * - :doc:`06_release_1_0`
     - 19d0340
     - release 1.0: GDS, views, the whole sign-off with the record and with the release bars
     - +20.4
     - 0.0
     - +9.8 (FF)
     - 0
     - 0
     - 67,214
     - 11,521
   * - :doc:`07_release_1_1`
     - f687d1c
     - release 1.1: the functional ECO on release 1.0's routed database, GDS, views, the whole sign-off of both releases with the record and the release bars
     - +19.6
     - 0.0
     - +9.9 (FF)
     - 0
     - 0
     - 67,458
     - 11,540
   * - :doc:`08_trial_layouts`, 6 lanes
     - 7fe1c13
     - trial: detailed placement, then the clock tree with its repair
     - -11.6 placed, +15.4 after the tree
     - -27.0 placed, 0.0 after the tree
     - +10.0 (FF, after the tree)
     - not run
     - not run
     - 94,082 placed, 99,010 after the tree
     - 15,650 placed
   * - :doc:`08_trial_layouts`, 3 lanes
     - 7fe1c13
     - trial: detailed placement, then the clock tree with its repair
     - -141.3 placed, +16.4 after the tree
     - -155.2 placed, 0.0 after the tree
     - +10.0 (FF, after the tree)
     - not run
     - not run
     - 69,306 placed, 73,849 after the tree
     - 11,910 placed
   * - :doc:`09_release_1_2`
     - 7cf60bc
     - release 1.2: both four-lane releases rebuilt to GDS from a fresh clone, the whole sign-off of both with the record and the release bars, the bench at every lane count
     - +20.4 (1.0), +19.6 (1.1)
     - 0.0
     - +9.8, +9.9 (FF)
     - 0
     - 0
     - 67,214 (1.0), 67,458 (1.1)
     - 11,521 (1.0), 11,540 (1.1)
   * - :doc:`10_six_lane_derivative`, first build
     - 4b8af8e
     - six-lane derivative to GDS, the whole sign-off with the record (run at 97e887b), the own measurements and views
     - +20.1
     - 0.0
     - +9.1 (FF)
     - 0
     - 0
     - 93,839 placed, 99,784 routed
     - 16,288 routed
   * - :doc:`10_six_lane_derivative`, outline from the placement
     - 4b8af8e with ``DIE_HEIGHT=200.22``
     - global route, rejected: clock insertion 353.4 ps
     - +9.7
     - 0.0
     - +10.4 (FF)
     - 0
     - not run
     - 93,793 placed, 99,499 after global route
     - 16,283 after global route
   * - :doc:`11_release_1_4`
     - 4089ec5
     - release 1.4: all three configurations rebuilt to GDS from a fresh clone and signed off, power measured on the power frame
     - +20.4 (1.0), +19.6 (1.1), +20.1 (derivative)
     - 0.0
     - +9.8, +9.9, +9.1 (FF)
     - 0
     - 0
     - 67,214, 67,458, 99,784 routed
     - 11,521, 11,540, 16,288
   * - :doc:`12_release_1_5`
     - 4dda10b (RTL), fc07913 and a2f1a4e (sign-off)
     - release 1.5: both blocks laid out again from the repaired RTL, GDS, views, the whole sign-off of both with the record, own measurements
     - +24.0 (four lanes), +29.3 (derivative)
     - 0.0
     - +8.0, +8.5 (FF)
     - 0
     - 0
     - 67,568, 100,401 routed
     - 11,555, 16,352
   * - :doc:`13_release_1_6`
     - e766223 (RTL), 67a6a6c and 0683df3 (sign-off)
     - release 1.6: both blocks laid out again from the RTL that takes a frame's last mosaic packet as missing, GDS, views, the whole sign-off of both with the record, own measurements
     - +28.0 (four lanes), +23.2 (derivative)
     - 0.0
     - +2.8, +4.7 (FF)
     - 0
     - 0
     - 66,832, 98,929 routed
     - 11,511, 16,212
   * - :doc:`14_release_1_7`
     - dedf0dd (RTL), f8fe971 (sign-off)
     - release 1.7: both blocks laid out again from the RTL that loads the next frame's set as the frame end begins and judges the mosaic packet after a frame's last one against it, GDS, views, the whole sign-off of both with the record, own measurements
     - +23.6 (four lanes), +21.3 (derivative)
     - 0.0
     - +7.4, +8.3 (FF)
     - 0
     - 0
     - 66,514, 100,356 routed
     - 11,483, 16,345
