Route with narrow power stacks
==============================

The frozen RTL (227063d) with the flow of commit 4308ea7: the stacks from
the rails to M9 two cuts wide (runs/05), everything else as in runs/05. The
synthesized netlist was taken over from runs/05, whose synthesis inputs were
the same. Flow stages ran at 8 threads and detailed routing at 14.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - runs/05 setup WNS (ps)
     - notes
   * - placement (ideal clocks)
     - -0.3
     - -0.3
     - -12.2 (SRAM input, ideal clocks)
     - -30.0
     - 52% of the core
   * - clock tree and repair
     - +0.65
     - 0
     - +9.8
     - -0.9
     - 4,325 hold buffers, 53%
   * - global route and repair
     - -0.44
     - -0.79
     - +10.0
     - -13.9
     - 0 overflow, 296 hold buffers, 55%

The placer saw the routing resources that the wide stacks had taken, so the
same netlist placed 30 ps better. scripts/clock_report.tcl on 4_cts.odb:
insertion 343.7 ps at the registers (331.5 ps at the SRAMs), skew 74.3 ps,
SLVT 6.5% of 74,788 cells. Global route capacity on M3 rose from 582,732 to
675,638 and on M5 from 695,443 to 795,924::

    M2              414092        205251           49.57%             0 /  0 /  0
    M3              675638        272865           40.39%             0 /  0 /  0
    M4              671799        211818           31.53%             0 /  0 /  0
    M5              795924         96810           12.16%             0 /  0 /  0
    M6              612426         95587           15.61%             0 /  0 /  0
    M7              594604          4497            0.76%             0 /  0 /  0

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - runs/05
     - minutes
   * - 0
     - 21,307
     - 44,899
     - 6.7
   * - 1
     - 3,274
     - 11,499
     - 8.1
   * - 3
     - 376
     - 4,937
     - 2.6
   * - 5
     - 203
     - 2,955
     - 0.6
   * - 10
     - 150
     - 1,715
     - 0.9
   * - 15
     - 120
     - 1,059
     - 1.7
   * - 19
     - 101
     - 687
     - 3.8
   * - 63 (last)
     - 39
     - stopped at 28 with 467
     - 4.1

The markers left after ten iterations were minimum-area ("Rect Only")
markers on M4 (78) and M5 (57), with six spacing markers and three rechecks,
and no short. From iteration 16 on the router widened its search, and each
iteration took longer while the count fell by a few markers. The route took
1 hour 55 minutes and ended with 39 minimum-area markers on M5; runs/07 has
the sign-off of this design.
