.. ===========================================================================
.. runs.rst : table of implementation runs
.. ===========================================================================

======
Runs
======

Every run that decided something is listed below, failed ones too. Slack is
setup at the SS corner in the flow's functional mode, before the clock tree
with ideal clocks unless the stage says otherwise. Overflow is the global
router's remaining overflow in tracks. Area is standard-cell area without
macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 01
     - slice
     - synthesis
     - -57 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 7,588
     - `01_first_synthesis`_
   * - 01
     - top
     - synthesis
     - -2 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,661
     - `01_first_synthesis`_
   * - 02
     - slice
     - placement
     - +21.1
     - 0
     - +1.6
     - 0
     - not routed
     - 8,964
     - `02_first_placement`_
   * - 02
     - top
     - placement
     - -169.9
     - -5,756
     - +0.1
     - 777,854
     - not routed
     - 7,894
     - `02_first_placement`_
   * - 03a
     - top
     - placement
     - -136.9
     - -3,141
     - +2.2
     - 661,408
     - not routed
     - 8,960
     - `03_crossbar_rework`_
   * - 03b
     - top
     - placement
     - -137.0
     - -3,338
     - +10.6
     - 896,751
     - not routed
     - 10,184
     - `03_crossbar_rework`_
   * - 04
     - slice
     - placement
     - +31.9
     - 0
     - +0.5
     - 0
     - not routed
     - 9,056
     - `04_slice_back_end`_
   * - 04
     - slice
     - detailed route
     - +5.6
     - 0
     - +9.2
     - 0
     - 0
     - 9,379
     - `04_slice_back_end`_
   * - 05
     - top
     - placement
     - -43.7
     - -165
     - +3.0
     - 112,185
     - not routed
     - 9,119
     - `05_stacked_top`_
   * - 05
     - slice
     - detailed route
     - -32.9
     - -54
     - +9.3
     - 0
     - 0
     - 9,446
     - `05_stacked_top`_
   * - 06
     - slice
     - detailed route
     - +4.0
     - 0
     - +4.6
     - 0
     - 0
     - 9,325
     - `06_both_levels_to_gds`_
   * - 06
     - top
     - placement
     - +86.8
     - 0
     - +2.9
     - 75,303
     - not routed
     - 9,374
     - `06_both_levels_to_gds`_
   * - 06
     - top
     - detailed route (unfinished)
     - -382.1 (estimate)
     - -195,561
     - -76.8
     - 71,044
     - 106,959
     - 9,809
     - `06_both_levels_to_gds`_
   * - 07
     - slice
     - detailed route
     - +0.2
     - 0
     - +2.0
     - 0
     - 0
     - 10,092
     - `07_egress_revision`_
   * - 07
     - top
     - placement (P16)
     - +66.7
     - 0
     - +2.8
     - 4,596
     - not routed
     - 7,119
     - `07_egress_revision`_
   * - 07
     - top
     - detailed route (158 markers)
     - -108.0 (estimate)
     - -2,851
     - -86.5
     - 3,885
     - 158
     - 7,513
     - `07_egress_revision`_
   * - 08
     - slice
     - detailed route (built again)
     - +0.2
     - 0
     - +2.0
     - 0
     - 0
     - 10,092
     - `08_top_closure`_
   * - 08
     - top
     - placement (P28)
     - +90.1
     - 0
     - +2.6
     - 3,250
     - not routed
     - 7,108
     - `08_top_closure`_
   * - 08
     - top
     - detailed route (16 markers)
     - -93.1 (estimate)
     - -614
     - -56.7
     - 2,178
     - 16
     - 7,403
     - `08_top_closure`_
   * - 08
     - top
     - ECO stage (0 markers)
     - -80.7
     - -973
     - +5.9
     - 2,178
     - 0
     - 7,551
     - `08_top_closure`_
   * - 09
     - top
     - detailed route (0 markers)
     - +8.2
     - 0
     - -2.7
     - 2,297
     - 0
     - 7,633
     - `09_top_grid_and_eco`_
   * - 09
     - top
     - ECO stage (sign-off: -29.8)
     - -7.6
     - -7.6
     - +7.8
     - 2,297
     - 0
     - 7,697
     - `09_top_grid_and_eco`_
   * - 10
     - top
     - placement
     - +66.5
     - 0
     - +2.6
     - 2,275
     - not routed
     - 7,129
     - `10_scan_wires`_
   * - 10
     - top
     - detailed route (0 markers)
     - -206.3
     - -367.2
     - -5.0
     - 2,055
     - 0
     - 7,378
     - `10_scan_wires`_
   * - 10
     - top
     - ECO stage (sign-off: -69.0)
     - -32.6
     - -47.3
     - +8.4
     - 2,055
     - 0
     - 7,442
     - `10_scan_wires`_

   * - 11
     - slice
     - placement
     - +14.2
     - 0
     - +2.8
     - 8 edges
     - not routed
     - 10,098
     - `11_ingress_revision`_
   * - 11
     - slice
     - detailed route (0 markers)
     - -7.4
     - -36.8
     - +1.0
     - 0
     - 0
     - 10,647
     - `11_ingress_revision`_
   * - 11
     - slice
     - ECO stage (sign-off: met)
     - -0.5
     - -0.5
     - +1.0
     - 0
     - 0
     - 10,644
     - `11_ingress_revision`_
   * - 11
     - top
     - placement
     - +115.5
     - 0
     - +2.8
     - 1
     - not routed
     - 3,242
     - `11_ingress_revision`_
   * - 11
     - top
     - detailed route (0 markers, 1 call)
     - +73.9
     - 0
     - -65.2
     - 2
     - 0
     - 3,334
     - `11_ingress_revision`_
   * - 11
     - top
     - ECO stage
     - -0.0
     - 0
     - +7.6
     - 2
     - 0
     - 3,562
     - `11_ingress_revision`_
   * - 12
     - slice
     - ECO stage, from a clean checkout
     - -0.5
     - -0.5
     - +1.0
     - 0
     - 0
     - 10,644
     - `12_release`_
   * - 12
     - top
     - ECO stage, from a clean checkout
     - -0.0
     - 0
     - +7.6
     - 2
     - 0
     - 3,562
     - `12_release`_
   * - 13
     - slice
     - ECO stage
     - -0.5
     - -0.5
     - +1.0
     - 0
     - 0
     - 10,644
     - `13_shared_credits`_
   * - 13
     - top
     - ECO stage, shared credits, first bump array (whole run fails ir)
     - -0.0
     - 0
     - +2.9
     - 2
     - 0
     - 3,605
     - `13_shared_credits`_
   * - 13
     - top
     - ECO stage, margin straps
     - -0.0
     - 0
     - +7.8
     - 1
     - 0
     - 3,555
     - `13_shared_credits`_
   * - 14
     - slice
     - ECO stage, make signoff from a clean checkout (layout equal to run 13's)
     - -0.5
     - -0.5
     - +1.0
     - 0
     - 0
     - 10,644
     - `14_clean_signoff`_
   * - 14
     - top
     - ECO stage, make signoff from a clean checkout (layout equal to run 13's)
     - -0.0
     - 0
     - +7.8
     - 1
     - 0
     - 3,555
     - `14_clean_signoff`_

.. _01_first_synthesis: 01_first_synthesis.rst
.. _02_first_placement: 02_first_placement.rst
.. _03_crossbar_rework: 03_crossbar_rework.rst
.. _04_slice_back_end: 04_slice_back_end.rst
.. _05_stacked_top: 05_stacked_top.rst
.. _06_both_levels_to_gds: 06_both_levels_to_gds.rst
.. _07_egress_revision: 07_egress_revision.rst
.. _08_top_closure: 08_top_closure.rst
.. _09_top_grid_and_eco: 09_top_grid_and_eco.rst
.. _10_scan_wires: 10_scan_wires.rst
.. _11_ingress_revision: 11_ingress_revision.rst
.. _12_release: 12_release.rst
.. _13_shared_credits: 13_shared_credits.rst
.. _14_clean_signoff: 14_clean_signoff.rst
