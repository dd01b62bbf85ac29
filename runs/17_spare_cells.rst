Spare cells in the base layers (release 1.2)
=============================================

Release 1.1 (route_87c5439) carried no spare cells. This record follows the
spares of doc/plan.rst (Spare cells) from the plan to the release run: 85
clusters of 16 cells made at the tap stage by flow/scripts/spares.tcl, and
their check, scripts/spare_check.tcl (``make spare-check``, run by
``make signoff`` with the other own checks and by CI on the placed design).

Floorplan stage
---------------

flow/scripts/spares.tcl on the release 1.1 floorplan and on every run below
gave::

    spares: 85 clusters (67 on the grid, 6 at macro pin edges, 12 for reach),
    1360 cells, 175.98 um2, farthest row point 16.90 um from a cluster centre

The die, core and rows are those of release 1.1, since the outline comes from
the synthesized netlist, which the spares do not enter.

Judged at placement and global route
------------------------------------

A build of 80e58c1 in a build folder of its own ran through global routing
(FLOW_THREADS = 8; its placement is the placement of every run below, which
repeats exactly at that thread count). Against route_87c5439 at the same
stages:

.. list-table::
   :header-rows: 1

   * - figure
     - route_87c5439
     - with spares
   * - placement: worst setup slack (ideal clocks)
     - -12.31 ps
     - -16.65 ps
   * - placement: setup TNS
     - -146.03 ps
     - -185.68 ps
   * - legalization: average and largest move
     - 0.2 and 5.7 um
     - 0.2 and 10.7 um
   * - global route: overflow
     - 0
     - 0
   * - global route: track use M2 / M3 / M4 / all
     - 50.5 / 38.6 / 31.9 / 23.8%
     - 51.1 / 39.3 / 31.9 / 24.4%
   * - global route: worst setup slack after repair
     - -1.82 ps
     - -2.49 ps

Round the clusters, scripts/spare_density.tcl measured the cell density of a
window of +/- 5 um about each cluster's centre, and scripts/spare_congestion.py
the placer's routing estimate (RUDY, scripts/spare_rudy.tcl) in the same
windows, on both databases::

    spare_congestion: with spares, placed: whole die 52.5%, 85 cluster windows 46.0%,
      23 of them in the lanes and edge file 51.7%, worst window 77.7%
    spare_congestion: route_87c5439, placed: whole die 52.2%, 85 cluster windows 45.5%,
      23 of them in the lanes and edge file 50.7%, worst window 74.7%
    spare_congestion: with spares, global route: whole die 56.4%, 85 cluster windows 50.8%,
      23 of them in the lanes and edge file 56.5%, worst window 82.4%
    spare_congestion: route_87c5439, global route: whole die 56.1%, 85 cluster windows 50.3%,
      23 of them in the lanes and edge file 55.5%, worst window 80.8%

Cell density in the same windows averaged 0.406 with spares against 0.379
without, and 0.492 against 0.456 in the 23 windows of the lanes and the edge
file; the densest window (0.637, dose line buffer) was 0.614 without spares.
Two edge-file windows (clusters 042 and 084) read about 14 points more RUDY
than release 1.1 read there, since the placer packed the edge file
differently round them; neither overflowed. With no overflow and setup
within 3 ps at global route, the design went on to routing.

Attempt 1: route_80e58c1
------------------------

``make release`` from a clean checkout of 80e58c1 with an empty build/. The
flow, the own checks and sign-off ran to the end. Sign-off failed two
checks, and the own clock report one:

* electrical: slew at TT and FF. Net net8349, 97 loads driven by a BUFx10
  that the placement repair had added, reached 340.7 ps at FF and 322.8 ps
  at TT at its far loads (limit 320 ps; 319.9 ps at SS). The driver's own
  output slew was 16.6 ps at FF: the slew came from the routed wire. The
  global-route estimate gave every load the driver's 92 ps, so no repair in
  the flow could see it, and the finish stage's Vt swap of the driver could
  not mend it. With the limit at 250 ps, the extracted database had only one
  other net over it (253.6 ps, 35 loads).
* record: cell area 11,036 um2 against the recorded 10,799 (+2.2%), and wire
  length 525,576 um against 512,774 (+2.5%). The spares add 176.0 um2;
  the rest is below.
* clock report: insertion 351.8 ps at the dose macro ``u_dose_b`` (limit
  350 ps), registers 330.7 ps, skew 70.9 ps, against 322.3, 301.9 and
  38.9 ps in route_87c5439. The tree builder's search chose sink groups of
  20 for the register tree (30 in release 1.1), and the tree it built fed
  the west registers and both dose macros from buffers 102 to 123 um away.
  At the tree stage the estimate read 381.5 ps against 343.2 ps for
  release 1.1.

Every other check passed: setup +6.8 ps and hold +7.2 ps at sign-off, power
51.78 mW with 8.72 mW in the clock network (goals 52.5 and 9.0), IR drop, DRC, LVS, equivalence,
gate-level simulation, the bench, the spare check and the scan shift.

Cell and area change against route_87c5439 (scripts/cell_change.tcl on both
final databases; count and um2)::

    class          route_87c5439      route_80e58c1       change
    spare           0       0.0      1360     176.0    +1360   +176.0
    hold         4368     318.4      4495     327.7     +127     +9.3
    tree          540     114.0       558     117.5      +18     +3.5
    port          181      13.3       180      13.2       -1     -0.1
    repair       3978     357.3      4182     380.3     +204    +23.0
    flop        10837    3950.0     10837    3950.0       +0     +0.0
    clock_gate   1022     312.9      1103     337.7      +81    +24.8
    logic       54609    5733.0     54610    5733.9       +1     +0.9
    tap          3614     105.4      3614     105.4       +0     +0.0
    fill_decap 101128   11439.1    101035   11201.9      -93   -237.2

The clock gates are split by location into copies of at most 16 registers
within 40 um, so the new placement needed 81 more copies.

A routed ECO was tried for the slew, outside the flow, on the routed
database of attempt 1: the net's loads over 60% of the limit moved to a new
buffer, the changed nets were rerouted by ``detailed_route``. The router
worked 38 minutes over the whole die and then stopped with DRT-1231 (no
access point) on a pin of an untouched net. That approach was dropped.

runs/signoff.csv was recorded from the database of attempt 1 (``signoff run
... --record``, SIGNOFF FAIL on electrical alone): cell area 11,036.2 um2,
power 51.776 mW, setup +6.8 ps, hold +7.2 ps, 46,774 timed endpoints, wire
length 525,576 um. The move in cell area is the spares and the repair and
gate copies that the new placement needed; in wire length the new placement
and the spares' tie nets.

Attempt 2
---------

Two changes, both judged at the tree stage on the placement of attempt 1:

* flow/config.mk gives the tree builder the register tree's clustering of
  release 1.1 (30 sinks within 50 um) and a buffer at least every 60 um of
  its branches. With the clustering alone the tree-stage estimate of
  insertion fell from 381.5 to 362.8 ps and the skew from 78.3 to 66.5 ps;
  with the buffer distance as well, to 349.8 ps and 67.8 ps (release 1.1:
  343.2 and 35.1 ps). The routed figure of attempt 1 was 29.7 ps below its
  estimate, and that of release 1.1 20.9 ps.
* flow/scripts/clock_repair.tcl splits every signal net of more than 64
  loads after the tree is built: one buffer for each group of at most 24
  loads, cut along the longer side of their box, before the stage's slew and
  timing repair. On the placement of attempt 1 it buffered 45 nets with 169
  buffers, and the stage ended at -0.08 ps setup and +8.30 ps hold (with the
  tree of attempt 1: +0.11 and +8.44 ps).

Release run: route_dfe5623
--------------------------

``make release`` from a clean checkout of dfe5623 with an empty build/
(FLOW_THREADS = 8, detailed routing 14). Its placement inputs were those of
attempt 1, and the tree stage gave the figures of the trial on attempt 1's
placement to the digit. The tree stage buffered 45 wide nets with 169 buffers and ended at
-0.08 ps setup and +8.30 ps hold; global routing had no overflow and -2.16 ps
of setup (TNS -5.11 ps); the slew repair after it left no pin over its
limit. The router ended with no marker. The finish stage's Vt swaps (449)
took setup at SS from -17.82 to +3.62 ps by the flow's own extraction.

Own clock report on the final database::

    PASS clock_report insertion: 328.8 ps (registers 314.4, SRAMs 328.8), limit 350 ps
    PASS clock_report skew: 72.4 ps over 10789 registers, limit 80 ps
    PASS clock_report slvt: 7.4% (5753 of 77287 standard cells), limit 25%

Cell and area change against route_87c5439 (scripts/cell_change.tcl)::

    class          route_87c5439      route_dfe5623       change
    spare           0       0.0      1360     176.0    +1360   +176.0
    hold         4368     318.4      4471     325.9     +103     +7.5
    tree          540     114.0       404      94.9     -136    -19.1
    port          181      13.3       180      13.2       -1     -0.1
    repair       3978     357.3      4153     370.2     +175    +12.9
    flop        10837    3950.0     10837    3950.0       +0     +0.0
    clock_gate   1022     312.9      1103     337.7      +81    +24.8
    logic       54609    5733.0     54779    5751.3     +170    +18.3
    tap          3614     105.4      3614     105.4       +0     +0.0
    fill_decap 101128   11439.1    101006   11218.8     -122   -220.3

Standard cells other than taps, fill and decap: 77,287 and 11,019.2 um2
against 75,535 and 10,799.0 um2 (+220.2 um2, +2.0%), of which the spares
are 176.0 um2. The 169 wide-net buffers are counted with logic; the
register tree has 136 fewer buffers with the clustering of release 1.1 and
the buffer distance.

The floorplan picture with the spare clusters marked is
runs/route_dfe5623_floorplan.png.

Sign-off with the release bars: **SIGNOFF PASS orcas_epc: 29 passed**, with
setup +3.6 ps (SS) and hold +0.3 ps (FF) in ``func``, shift setup
+2365.6 ps, port skew 45.9 ps, IR drop 1.86% and 2.64%, power 50.87 mW with
7.80 mW in the clock network, the record within 2% of runs/signoff.csv, and
DRC, LVS, equivalence, gate-level simulation, bench, coverage and mutants
passing. The own checks passed: four-state run, clock report, scan shift on
every chain, and the spare check, whose worst distance was 17.74 um (NOR2).
``make check-spare-check`` failed the check, as it must, on 2_1_floorplan.odb
("no spare cells") and on a copy of 6_final.odb in which spare_000_nand2_0/Y
drives net _001661_ ("spare_000_nand2_0/Y drives net _001661_"). The log
excerpt is runs/route_dfe5623_release.txt.

``make views`` then failed. scripts/handoff_check.py reads each hand-off
constraint file in a bare ``sta`` session and fails on any finding of
``check_setup``; the 170 spare flops, whose clock pins are tied low, are
unclocked registers there, 684 findings over two modes and two corners. The
check must learn tied clock pins and ``make release`` must run again before
release 1.2 can be declared; release 1.1 stays the release.

After the run, scripts/handoff_sta.tcl lists the register clock pins that
its session finds on a tie cell, and scripts/handoff_check.py leaves those
out of check_setup, only when check_setup's count of unclocked pins equals
them. On the views of route_dfe5623 the check then passed in all four
sessions, 170 tied pins each, with every group's worst slack equal to the
sign-off's; on a copy whose netlist clocks spare_000_dff_0 from the logic
net _001661_ it failed ("spare_000_dff_0/CLK" and "170 unclocked register
pins, 169 of them tied spare clock pins" in each session). views_check.py,
the text check and ``make scan-en-window`` passed on the same views: at SS
``scan_en`` needs 859.9 ps of setup and 228.7 ps of hold at ``clk``. The
output is runs/route_dfe5623_views.txt. ``make release`` has not run again
at a commit with the mended check.
