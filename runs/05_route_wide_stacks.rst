Detailed route with strap-wide power stacks
==========================================

The first full run of the frozen RTL (227063d) used the flow of commit
906753e: the split clock gates of runs/04 and the global-route layer
capacities. Detailed routing ran at 14 threads and was stopped after its 29th iteration
(about two hours) with 467 violations left, once the run with narrow power
stacks (runs/06) had reached global route.

Tree and global route
---------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - notes
   * - placement (ideal clocks)
     - -30.0
     - -295
     - -12.4 (SRAM input, ideal clocks)
     - 16 chains of 677 flops
   * - clock tree and repair
     - -0.9
     - -1.1
     - +9.4
     - 4,504 hold buffers
   * - global route and repair
     - -13.9
     - -105
     - 
     - 0 overflow, 420 more hold buffers, no antenna violation

scripts/clock_report.tcl on 4_cts.odb: insertion 349.1 ps at the registers
(337.0 ps at the SRAMs) against 350 ps, skew 71.1 ps against 80 ps, SLVT
6.6% of 75,223 cells. The flow put one buffer (27.8 ps) in front of the
ungated registers' tree, which arrived 24.9 ps ahead of the gated ones.

Global route by layer, after the change of capacities::

    M2              414003        213129           51.48%             0 /  0 /  0
    M3              582732        259700           44.57%             0 /  0 /  0
    M4              664365        228226           34.35%             0 /  0 /  0
    M5              695443        121074           17.41%             0 /  0 /  0
    M6              605586        110235           18.20%             0 /  0 /  0
    M7              526691         11783            2.24%             0 /  0 /  0

The same capacities on the tree of runs/03 gave 44,961 violations after the
router's first pass, against 50,763 with the platform's flat 0.25.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - minutes
   * - 0
     - 44,899
     - 8.3
   * - 1
     - 11,499
     - 9.5
   * - 3
     - 4,937
     - 6.6
   * - 5
     - 2,955
     - 3.8
   * - 10
     - 1,715
     - 3.0
   * - 15
     - 1,059
     - 3.6
   * - 18
     - 749
     - 4.9
   * - 24
     - 406
     - 3.2
   * - 28
     - 467
     - 4.5

From iteration 15 on, a second run of the flow shared the cores, so the later
times are longer than the router alone would take. At iteration 28 the
markers were 196 spacing markers on M3, 225 minimum-area markers (mostly M4
and M5), 20 rechecks, 10 end-of-line markers and 7 shorts.

After ten iterations the router's report (5_route_drc.rpt-10.rpt) had 1,178
shorts, 260 spacing and 214 minimum-area markers. Of the 1,712 markers, 1,435
named VDD or VSS, and the shorts sat on M3 under the M9 straps, for
example::

    violation type: Short
        srcs: net:_015734_ net:VDD
        bbox = (127.1520, 72.0730) - (127.1700, 72.1070) on Layer M3

x = 127.15 um lies under the VDD strap at 126.76 um. pdngen's stack from a
rail to M9 is as wide as the strap, so every rail under every strap carried a
1.6 um bar on each layer from M3 to M8. On M3, which runs vertical, a bar
every 0.54 um closed all tracks under the strap pairs (about a fifth of the
core's width), and cells under the straps could reach their pins only from
M2. The power shapes on M3 covered 400 um2 in 2,300 stacks a net.

Fix
---

``add_pdn_connect -layers {M2 M9} -max_columns 2`` (flow/scripts/pdn.tcl)
builds each stack two cuts wide. On the same floorplan the power shapes on M3
fell from 400 to 17 um2, on M4 from 340 to 144 um2, and on M7 and M8 to about
a third. Every rail under every strap still has its stack, so the grid keeps
about 2,300 parallel stacks a net. The signals stay on M2 to M7 and the
supply straps on M8 and M9, as the plan requires.
