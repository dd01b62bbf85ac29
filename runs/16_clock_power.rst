Clock power: where the 11.3 mW of route_20f3902 go, and gates sized to their load
==================================================================================

The release database draws 54.4 mW in sign-off's workload run, 11.34 mW of it
in the clock network (``clock_power_mw``). The goal of this work is at most
9.0 mW there and 52.5 mW in all, with every target of release 1.0 kept. The
bench, its cases and the workload are locked as released.

Accounting
----------

``make clock-power`` (flow/scripts/clock_power.tcl) splits sign-off's power of
each instance (power/instances.tsv of the release sign-off, runs/14) by the
part of the clock network that the instance belongs to. It takes sign-off's
own grouping from its power log, so the clock rows are exactly the instances
that sign-off counts as clock, and it fails on an instance that it cannot
find or place in one class. On route_20f3902 every clock instance fell in a
class:

.. list-table:: Clock power of route_20f3902 by class (mW, TT, workload activity)
   :header-rows: 1

   * - class
     - cells
     - internal
     - switching
     - total
   * - trunk, wire and delay buffers, tree stages 3 to 7
     - 63
     - 0.48
     - 0.42
     - 0.90
   * - tree stage 8: leaf buffers driving the clock gates
     - 263
     - 1.85
     - 3.55
     - 5.41
   * - tree stage 9: leaf buffers driving the ungated registers
     - 98
     - 0.93
     - 0.42
     - 1.35
   * - SRAM clock buffers
     - 6
     - 0.05
     - 0.11
     - 0.16
   * - dummy loads of the tree builder
     - 111
     - 0.12
     - 0
     - 0.12
   * - ``ring_clk`` tree and gates
     - 10
     - 0.01
     - 0.00
     - 0.01
   * - clock gate copies (ICGx8DC), with their gated nets
     - 1,019
     - 2.39
     - 0.91
     - 3.38
   * - all clock
     - 1,570
     - 5.82
     - 5.41
     - 11.34

Of the leaf buffers' 3.55 mW of switching, 3.19 mW charge the clock pins of
the 1,019 gate copies, 6,528 fF in all. Every copy is an ICGx8DC, whose clock
pin is 6.39 fF; ICGx4 and ICGx5 have 2.35 fF, and the other DC sizes have the
same 6.39 fF as ICGx8DC. The gated nets are light: 1.1 to 18.7 fF (median
8.7 fF) with 2 to 16 registers, and their registers see 29.9 ps of clock slew
at most. ICGx8DC was chosen in route_4308ea7 for groups of about 46 fF, before
groups were bounded by span.

The registers (4.64 mW, sign-off's sequential group) and the 4,636 hold
buffers (0.18 mW, combinational) are not clock power. The 1,214 hold buffers
on shift hops between copies of one gate draw 0.026 mW, so moving them would
not reach the goal.

Candidates at the tree stage
----------------------------

Both candidates start from the placed database of route_20f3902 and rerun only
the tree stage. ``make tree-power`` (flow/scripts/tree_power.tcl) estimates
the clock power on each database with the tree built, with placement
parasitics and the pin activities of the release sign-off's workload run; 98%
of the pins took an activity from it, and the rest keep the propagated one.
Insertion delay and skew are from scripts/clock_report.tcl at SS with the
same estimates, and the slacks from the tree stage's own repair.

* A sizes each gate copy to its load: the smallest of ICGx4, ICGx5 and
  ICGx8DC whose clock edge stays within 45 ps at TT, 15 ps inside the limit,
  from the group's register pins and its span. Every copy takes ICGx4.
* B adds a buffer list (BUFx4, BUFx6f, BUFx8 and BUFx12, SLVT), so that the
  builder sizes the tree buffers to their load.

.. list-table:: Tree stage, placement parasitics
   :header-rows: 1

   * - figure
     - route_20f3902
     - A
     - B
   * - clock power (estimate)
     - 11.54 mW
     - 8.27 mW
     - 7.37 mW
   * - leaf buffers to the gates, gate copies
     - 5.27, 3.44 mW
     - 3.45, 1.99 mW
     - 2.73, 2.01 mW
   * - register clock slew at TT, worst and median
     - 21.5, 12.5 ps
     - 35.8, 20.3 ps
     - 35.9, 20.4 ps
   * - insertion delay at SS (registers, SRAMs)
     - 343.2 ps (319.9, 343.2)
     - 343.2 ps (320.1, 343.2)
     - 352.1 ps (327.6, 352.1), over the 350 ps limit
   * - skew at SS
     - 32.4 ps
     - 35.1 ps
     - 53.9 ps
   * - setup and hold after the stage's repair
     - -1.6, +7.5 ps
     - +1.3, +7.7 ps
     - +0.0, +8.1 ps
   * - hold buffers
     - 2,489
     - 2,286
     - 2,175

A takes 3.27 mW off the estimate and keeps every figure. Most of it is the
leaf buffers' switching into the smaller clock pins (about 2 mW) and the
gates' own internal power (2.41 to 1.01 mW). B takes 0.9 mW more, but its
BUFx8 tree is slower: the insertion delay at the SRAMs passes the limit and
the skew rises by 19 ps. B was not routed. The estimate read 0.2 mW above
sign-off's figure on route_20f3902, so A should come to about 8.1 mW.

Attempt 1 routes A as route_705183c, the flow of 705183c, from a clean
checkout with an empty build/. A first try of it stopped when its machine was
replaced, with detailed routing at 90% (8,054 violations left, global route
with no overflow, 2,082 hold buffers after the global-route repair against
2,147 in route_20f3902 and setup -1.82 ps there against -2.02); nothing of it
is used below, and the run was started again from the beginning.


Attempt 1: route_705183c
------------------------

``make signoff`` from a clean checkout of de1e2ff (flow of 705183c) with an
empty build/, 8 flow threads and 14 for detailed routing, took 1 h 42 min to
the end of sign-off. The tree stage came out as A above (2,286 hold buffers
after the tree, +1.27 ps setup and +7.72 ps hold after its repair); global
routing had no overflow and inserted 2,082 hold buffers; detailed routing
ended with 0 violations; the threshold-voltage ECO swapped 166 cells (3 for
slew, 163 for setup: -12.21 to +2.41 ps).

Sign-off (``signoff run signoff/orcas_epc.toml -j 8``) ended in **SIGNOFF
FAIL**, 27 passed, failed ``electrical`` and ``record``:

* ``electrical``: two nets over the 0.32 ns slew limit at their loads. One
  placement buffer (BUFx3, SLVT after the ECO) drives 53 pins at up to
  332.1 ps at SS (18 pins over in each mode); a BUFx6f drives 44 pins at up
  to 320.4 ps at FF (2 pins over). The global-route estimate had them at 327
  and 273 ps at their loads. The stage's slew repair runs before its timing
  repair, at a 10% margin, and nothing repaired slew after it; the ECO's Vt
  swap of the first driver was not enough.
* ``record``: power (51.17 against 54.40 mW) and cell area (10,788 against
  11,210 um2) moved by more than 2% from runs/signoff.csv of release 1.0, as
  this change means them to.

Every other check passed, and both goals:

.. list-table:: route_705183c against route_20f3902 (sign-off figures)
   :header-rows: 1

   * - figure
     - route_20f3902
     - route_705183c
   * - clock_power_mw (goal at most 9.0)
     - 11.34
     - 8.12
   * - power_mw (goal at most 52.5)
     - 54.40
     - 51.17
   * - sequential, combinational, leakage, macros (mW)
     - 4.64, 1.41, 1.03, 37.01
     - 4.63, 1.41, 0.98, 37.01
   * - setup at SS, hold at FF
     - +6.0, +5.2 ps
     - +2.4, +4.3 ps
   * - register clock slew at TT (limit 60 ps)
     - 29.9 ps
     - 41.4 ps
   * - insertion delay at SS, skew (clock_report)
     - 320.4, 30.8 ps
     - 323.0 ps (registers 302.4, SRAMs 323.0), 39.3 ps
   * - port skew at SS (clk)
     - 16.5 ps
     - 17.9 ps
   * - SLVT share
     - 7.2%
     - 7.2%
   * - IR drop VDD, VSS
     - 1.86%, 2.66%
     - 1.86%, 2.64%
   * - placed cells, cell area
     - 75,752, 11,210 um2
     - 75,497, 10,788 um2
   * - hold buffers
     - 4,636
     - 4,368
   * - slew at the loads (limit 320 ps)
     - within the limit
     - 332.1 ps at SS, 320.4 ps at FF: fails

The scan shift of every chain and the four-state run passed on its final
netlist.

``make clock-power`` on it (sign-off's instances, same classes as above):

.. list-table:: Clock power by class, route_20f3902 against route_705183c (mW)
   :header-rows: 1

   * - class
     - route_20f3902
     - route_705183c
   * - trunk, wire and delay buffers, tree stages 3 to 7
     - 0.90
     - 0.90
   * - tree stage 8: leaf buffers driving the clock gates
     - 5.41
     - 3.63
   * - tree stage 9: leaf buffers driving the ungated registers
     - 1.35
     - 1.35
   * - SRAM clock buffers
     - 0.16
     - 0.16
   * - dummy loads of the tree builder
     - 0.12
     - 0.11
   * - ``ring_clk`` tree and gates
     - 0.01
     - 0.01
   * - clock gate copies, with their gated nets
     - 3.38 (ICGx8DC)
     - 1.96 (ICGx4)
   * - all clock
     - 11.34
     - 8.12

The leaf buffers' switching into the gates' clock pins fell from 3.19 to
1.17 mW (6,528 to 2,402 fF), and the gates' internal power from 2.39 to
1.01 mW. The gated nets carry 1.3 to 17.3 fF.

runs/13 recorded only the total and the shift hops between copies of one gate
for route_20f3902, and its database is not at hand to count the rest.

.. list-table:: Hold buffers by class (flow/scripts/hold_classes.tcl)
   :header-rows: 1

   * - class
     - route_20f3902
     - route_705183c
   * - register to register
     - not recorded
     - 2,065
   * - SRAM inputs
     - not recorded
     - 625
   * - scan shift, same gate copy
     - not recorded
     - 133
   * - scan shift, other copy of the same gate
     - 1,214
     - 1,037
   * - scan shift, other gate or ungated
     - not recorded
     - 484
   * - ports and scan_en
     - not recorded
     - 24
   * - all
     - 4,636
     - 4,368

The fix, and the record
-----------------------

flow/scripts/routing_post.tcl (commit 87c5439) repairs slew again at the end
of the global-route stage, after the timing repair, at a margin of 20%, and
writes the guides again. Rerun on the inputs of route_705183c (its synthesis
to tree stage, seeded from that build), the global-route stage found 22 pins
over the 256 ps target, buffered 21 nets with 38 buffers and resized one
cell, and ended with 0 pins over the limit; the two nets above came to 157 to
169 ps (the BUFx6f net) and 46 ps (the BUFx3 net) at their loads by the
global-route estimate, and the worst slacks there did not move (-1.82 ps
setup at SS, +12.37 ps hold at FF, before detailed routing and the ECO).

runs/signoff.csv was recorded again from route_705183c by
``signoff run signoff/orcas_epc.toml -j 6 --record``, which wrote its 16
figures (power 51.174 mW, cell area 10,788 um2, setup +2.4 ps, hold +4.3 ps)
and failed ``electrical`` as above. The release run below is compared with
that record.

Release run: route_87c5439
--------------------------

``make release`` from a clean checkout of aa34975 (flow of 87c5439: the
gate sizing of 705183c and the slew repair above) with an empty build/ ran
as one command in 1 h 39 min (11:48 to 13:27, 8 flow threads, 14 for
detailed routing) and exited 0:

* ``signoff run signoff/orcas_epc.toml --release``: **SIGNOFF PASS
  orcas_epc: 29 passed** (not applicable: frozen, antenna, rebuilt, levels,
  faults), with ``goals`` 5 of 5, ``record`` 18 of 18 against the record
  above, and ``electrical`` 13 of 13 (worst slew 310.2 ps at SS, at a clock
  gate's enable pin; 0 pins over in any corner or mode);
* the own checks: four-state run (ready first at edges 3, 4 and 4),
  clock_report (insertion 322.3 ps: registers 301.9, SRAMs 322.3; skew
  38.9 ps; SLVT 7.3%, 5,520 of 75,535 cells) and scan shift (16 chains of
  677 flops, 256 bits intact) pass;
* ``make views``: the stand-alone constraints read clean in all four
  sessions, every port group and the register paths agree with the sign-off
  to 0.00 ps with equal endpoint counts, and views_check passes.

.. list-table:: Release 1.0 (route_20f3902) against release 1.1 (route_87c5439), sign-off figures
   :header-rows: 1

   * - figure
     - route_20f3902
     - route_87c5439
   * - power_mw (goal at most 52.5)
     - 54.40
     - 51.17
   * - clock_power_mw (goal at most 9.0)
     - 11.34
     - 8.12
   * - sequential, combinational, leakage, macros (mW)
     - 4.64, 1.41, 1.03, 37.01
     - 4.64, 1.41, 0.98, 37.01
   * - setup at SS, hold at FF, hold at SS
     - +6.0, +5.2, +13.4 ps
     - +5.5, +5.4, +13.6 ps
   * - shift setup at SS
     - +2383.9 ps
     - +2381.8 ps
   * - insertion delay, skew (clock_report)
     - 320.4, 30.8 ps
     - 322.3, 38.9 ps
   * - register clock slew at TT (limit 60 ps)
     - 29.9 ps
     - 42.0 ps
   * - port skew at SS (clk)
     - 16.5 ps
     - 17.6 ps
   * - SLVT share
     - 7.2%
     - 7.3%
   * - IR drop VDD, VSS
     - 1.86%, 2.66%
     - 1.86%, 2.64%
   * - placed cells, cell area, wire length
     - 75,752, 11,210 um2, 515,860 um
     - 75,535, 10,799 um2, 512,774 um
   * - hold buffers
     - 4,636
     - 4,368 (the same classes as route_705183c)
   * - DRC, router
     - 0 judged markers, 0
     - 0 judged markers (63 of 315 windows), 0

``make clock-power`` on route_87c5439 gives the classes of route_705183c
within 0.01 mW: leaf buffers to the gates 3.63 mW, to the ungated registers
1.35, gate copies 1.96, the rest 1.18; 8.12 mW in all.

Three routed attempts were allowed; two were used (route_705183c and this
one).

runs/route_87c5439.png is the final layout of the release run (cells and
macros; written by flow/scripts/picture.tcl from its 6_final.odb), and
runs/route_87c5439_release.txt holds the verdict lines of its sign-off, its
own checks and the hand-off constraints check, copied from the log of
``make release``.

Views of the release run
------------------------

The views that ``make views`` wrote in the release run (build/views of the
clean checkout of aa34975) were read for doc/integration.rst: the pin
stretches and Liberty figures below are the output of scripts/views_check.py
in the ``make release`` log, the reference pins come from the headers of the
mode constraints, and the stand-alone slacks from handoff_check.txt. The
clock arrivals at TT and the ring clock's come from the sign-off's
report.json of the same run.

.. code-block:: text

   views_check: 28 ports agree in the LEF, both Liberty models, the netlist and both SPEF; 1422 port patterns of the SDCs match; outline 208.44 x 140.4 um equals the die; pins on their planned edges; VDD and VSS on M8 and M9
   views_check: pins by group, um along the edge, die coordinates
     result*       east   M4     y = 2.11 to 118.78
     edge*         north  M5     x = 151.58 to 168.22
     scan*         south  M5     x = 3.74 to 87.48
     ring*         south  M5     x = 58.94 to 77.59
     rst*          south  M5     x = 70.08 to 70.10
     clk*          south  M5     x = 206.45 to 206.47
     background*   west   M4     y = 32.16 to 35.45
     gray*         west   M4     y = 104.93 to 106.10
   views_check: worst over the bits, ps; outputs at the SDC load, max of rise and fall
     port               clock          slow setup   slow hold slow output  fast setup   fast hold fast output
     background_tdata   clk                 240.2       173.9           -        79.3       131.8           -
     background_tlast   clk                  22.8       148.3           -       -32.7       124.0           -
     background_tready  clk                     -           -       489.5           -           -       307.0
     background_tvalid  clk                 187.5       157.9           -        49.9       128.5           -
     edge_tdata         clk                 -98.7       161.3           -       -91.2       129.4           -
     edge_tready        clk                     -           -       540.3           -           -       338.8
     edge_tvalid        clk                 101.4       160.8           -        15.4       126.9           -
     gray_tdata         clk                -106.9       155.8           -       -94.8       123.2           -
     gray_tlast         clk                -125.3       167.7           -      -104.2       128.4           -
     gray_tready        clk                     -           -       519.4           -           -       324.9
     gray_tuser         clk                -103.6       151.8           -       -93.0       120.8           -
     gray_tvalid        clk                 -99.8       175.4           -       -82.8       128.9           -
     result_tdata       clk                     -           -       527.0           -           -       322.0
     result_tlast       clk                     -           -       381.0           -           -       234.9
     result_tready      clk                  39.2       180.9           -        10.9       120.4           -
     result_tvalid      clk                     -           -       535.5           -           -       336.5
     ring_in_data       ring_clk            260.4        15.0           -       130.6        19.1           -
     ring_in_frame      ring_clk            211.9         4.2           -       107.8        15.7           -
     ring_out_data      ring_clk                -           -       333.5           -           -       175.2
     ring_out_frame     ring_clk                -           -       331.2           -           -       172.2
     ring_rst_n         ring_clk            -71.4           -           -       -49.3           -           -
     rst_n              clk                -236.9           -           -      -163.4           -           -
     scan_in            clk,ring_clk         -3.5       203.3           -       -11.1       136.9           -
     scan_out           clk                     -           -       495.5           -           -       325.1
     clk tree in the slow model: 234.7 to 322.7 ps
     clk tree in the fast model: 159.8 to 217.0 ps

The ``scan_en`` window was timed afterwards on the same views by
scripts/scan_en_window.tcl (``make scan-en-window``, which ``make views`` now
runs last), on the views of the release run of aa34975 with the script of
the commit that adds it; its output follows in full. The script fails if the
functional constraints do not hold the three ``scan_en`` lines that it
leaves out: given the shift constraints of the same run it stopped with
``ERROR expected 3 scan_en lines ... found 2``, and ``make scan-en-window``
with no views folder fails with ``FAIL scan_en_window: slow did not finish``.

.. code-block:: text

   scan_en_window: read build/views/orcas_epc_func_fast.sdc without its 3 scan_en lines
   scan_en_window: fast clk period 1000.0 ps: setup slack 401.9 ps at u_crossing.u_g_gate.u_icg_split_5/SE, hold slack -139.2 ps at u_horizontal_blur.g_pixel[1].stage2_rows[89]$_DFF_P_/SE
   scan_en_window: fast clk: setup 598.1 ps before a rising edge at the pin, hold 139.2 ps after it (a negative hold allows the change before the edge)
   scan_en_window: fast ring_clk period 8000.0 ps: setup slack 7674.1 ps at u_ring_node.u_word_gate.u_icg/SE, hold slack 119.8 ps at u_ring_node.stage_data[4]$_SDFF_PN0_/SE
   scan_en_window: fast ring_clk: setup 325.9 ps before a rising edge at the pin, hold -119.8 ps after it (a negative hold allows the change before the edge)
   scan_en_window: done
   scan_en_window: read build/views/orcas_epc_func_slow.sdc without its 3 scan_en lines
   scan_en_window: slow clk period 1000.0 ps: setup slack 88.4 ps at u_crossing.u_g_gate.u_icg_split_5/SE, hold slack -191.7 ps at u_horizontal_blur.g_pixel[1].stage2_rows[89]$_DFF_P_/SE
   scan_en_window: slow clk: setup 911.6 ps before a rising edge at the pin, hold 191.7 ps after it (a negative hold allows the change before the edge)
   scan_en_window: slow ring_clk period 8000.0 ps: setup slack 7471.9 ps at u_ring_node.u_word_gate.u_icg/SE, hold slack 182.6 ps at u_ring_node.stage_data[4]$_SDFF_PN0_/SE
   scan_en_window: slow ring_clk: setup 528.1 ps before a rising edge at the pin, hold -182.6 ps after it (a negative hold allows the change before the edge)
   scan_en_window: done

At SS the ``clk`` setup (911.6 ps) and hold (191.7 ps) add up to more than the
1 ns period: ``scan_en`` is switched at the shift period or with the clock
stopped (doc/integration.rst, Scan). Release 1.0's models gave 868.4 ps and
161.5 ps at SS from the flow's constraints without the driving cell
(runs/14), which add up to more than the period as well.

runs/route_87c5439_floorplan.png, the floorplan picture at the top of the
README, was written by ``make floorplan-picture`` from the release run's
6_final.odb.

Record from the release database
--------------------------------

The release run's ``record`` check compared route_87c5439 with the figures of
route_705183c (attempt 1) and passed. After the release, runs/signoff.csv was
recorded from the release database itself:
``signoff run signoff/orcas_epc.toml -j 14 --record`` in the clean checkout
of aa34975 on its build folder, with its own --out. Its verdict:
``SIGNOFF PASS orcas_epc: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record`` (--record cannot be combined with
--release, and ``record`` writes rather than compares). The 16 figures equal
the release run's: cell area 10,799 um2, wire length 512,774 um, power
51.173 mW, setup +5.5 ps, hold +5.4 ps, 46,612 timed endpoints. Its own DRC
draw (the default seed) passed with no judged marker.

More DRC windows
----------------

Sign-off's DRC reads 63 of the die's 315 windows, drawn by a seed. After the
release we ran it alone on the release database with 21 other draws
(``signoff run signoff/orcas_epc.toml -j 6 --only drc --seed N`` for N = 2
to 22, each with its own --out, two at a time, about 8.5 minutes each). Each
passed with no judged marker; the unjudged markers in rules that stock
blocks break too numbered 33,376 to 39,128 a draw.

.. code-block:: text

   seed 2: PASS drc 3 of 3 items passed, 508 s | 35898 markers lie in 23 rules that stock blocks break too, and are not judged
   seed 9: PASS drc 3 of 3 items passed, 532 s | 38885 markers lie in 22 rules that stock blocks break too, and are not judged
   seed 16: PASS drc 3 of 3 items passed, 474 s | 35577 markers lie in 22 rules that stock blocks break too, and are not judged
   seed 22: PASS drc 3 of 3 items passed, 495 s | 34536 markers lie in 23 rules that stock blocks break too, and are not judged

We placed each window on the 21 x 15 grid by the centre of the box common to
its layers' shapes. Counted so, the release run and the 21 draws read 241 of
the 315 windows. Of the 74 never drawn, 42 lie mostly over the SRAM macros,
where the GDS holds empty cells, and 32 do not: 11 at the northwest corner
(x below 60 um, y above 112 um), 6 at the northeast corner, 3 at the southern
corners, 9 beside the row FIFO and dose macros, and 3 in the core at x 129 to
139 um (y 37 to 47, 65 to 75 and 84 to 94 um). The deck has not read
those 32 windows. The counts in each window from all 22 draws:

.. code-block:: text

   y top
   ......2444286441.....
   ...1.58799a5698213.5.
   .7678888ab675c6115573
   1467544328beaa5..7875
   ..764677886a586..6883
   .29655596583e.9756641
   .3a889771...484897a64
   .5577746....5.6898664
   .4556755....1b8967bb6
   .27784b6.....6bbe7777
   .1587266....9.54754b7
   375674441....34.34363
   295596381....62.56632
   255667871...152255621
   .2654441....112.133..
   y 0, x 0 at the left (one column is 9.93 um, one row 9.36 um; a to e are 10 to 14 draws)
