Back-end rate, band recovery and skew over every sink (release 1.2)
====================================================================

Tests at the ports found five defects in the RTL of release 1.1 and of the
release 1.2 attempt route_dfe5623 (runs/17), and a skew check that left the
SRAM clock pins out. doc/design_review.rst (P1 to P6) gives each failing case,
the fix and the test. Each fix changes the RTL or the flow of a laid-out
block, so they go into one new layout, which also carries the spare cells of
runs/17.

Bench tests before and after
----------------------------

The new tests are segments of existing bench runs (doc/verification.rst).
On the RTL of route_dfe5623 each failed::

    one_band      BAND_CYCLES reads 33018 after band 0, so a gapless band fell below two pixels per cycle
    overrun       unexpected record in segment 1 after 0 of 2402: 5010000000000012 (OVERRUN band 1 row 18)
    core_reset    unexpected record in segment 2 after 1 of 123: 300000000000092d (EXTRA band 0 row 9 column 45)
    edges         BAND_END of band 0 in segment 1 before 3 of its records
    both_resets   fetch after a core reset of 16 cycles 16.15 ns after byte 2 of a read of SCALE returned 00,
                  neither the written 88 nor the reset value 80

With the mends every run passes. ``signoff run --only
lock,design,bench,coverage,mutants`` on the merged RTL: 16 of 16 bench items,
lines 99.47% and branches 98.78%, mutants 30 of 30 and 20 of 20 in control,
29.5 s of simulation for the twelve runs.

Skew over every sink
--------------------

scripts/clock_report.tcl took skew as the spread of the registers' arrivals
and counted the SRAM clock pins for insertion alone. It now takes the spread
over every sink. On the tree-stage database of the unchanged flow (the flow
of route_dfe5623, rebuilt at b35eb9d with FLOW_THREADS = 8) it fails::

    PASS clock_report insertion: 349.8 ps (registers 336.8, SRAMs 349.8), limit 350 ps
    FAIL clock_report skew: 80.7 ps over 10795 sinks (10789 registers, 6 SRAM clock pins;
         earliest 269.0, latest 349.8), limit 80 ps

The latest sink was the west dose macro ``u_dose_b``. flow/scripts/clock_repair.tcl
clocks each SRAM from a buffer of its own beside the nearest leaf buffer that
clocks flops. The register tree has two levels, and its nearest leaf hung on a
net whose driver stood 125 um away at (108, 99) um, so the macro's buffer had
a 59 ps input edge and arrived 13 ps after the latest register. The same net
fed the west register leaves, which arrived at 320 to 337 ps against 270 to
300 ps for most registers.

Two trials on the same placement, judged at the tree stage:

.. list-table::
   :header-rows: 1

   * - figure
     - flow of route_dfe5623
     - SRAMs beside the nearest leaf of either tree
     - the same, register clusters of 12 within 30 um
   * - insertion (ps)
     - 349.8
     - 322.0
     - 371.9
   * - SRAMs' latest arrival (ps)
     - 349.8
     - 288.5
     - 301.9
   * - skew over every sink (ps)
     - 80.7
     - 54.2
     - 107.8
   * - hold buffers of the stage
     - 2,296
     - 1,621
     - 1,987
   * - setup / hold after the stage (ps)
     - -0.08 / +8.30
     - +0.08 / +9.50
     - not read

The gate tree's leaves stand a few um from every macro, on nets of four
leaves, so a macro's buffer now hangs on a short net. Taking the load of the
two dose macros off the long register-tree net also made the west registers
arrive earlier. The flow takes the first trial; the deeper register tree was
worse balanced and is not used.

First layout: route_4770c42
---------------------------

``make signoff SIGNOFF_FLAGS=--record`` at 4770c42 (the mended RTL with the
macro clocking above) from an empty build/ with FLOW_THREADS = 8 and 14
threads for detailed routing. Synthesis gave 72,197 cells against 70,554.
Placement ended at +17.1 ps of setup with ideal clocks. The tree stage
inserted 1,616 hold buffers and ended at +1.4 ps setup and +10.0 ps hold,
with 310.4 ps of insertion and 39.7 ps of skew over every sink by the
estimate. Global routing had no overflow and +0.7 ps of setup, and the
router ended with no violation.

Sign-off failed two checks::

    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 85.335 ps (at most 60), u_lane_3.row[5]$_SDFFE_PN0P_/CLK; 14 of 10991 pins over
    FAIL  goals        4 of 5 items passed
            fail die_area_um2: 30177 (at most 29265)

* The register leaf ``clknet_leaf_14_clk_root_out_regs`` drove 29 flops of
  the edge queue and lanes 2 and 3 over a half-perimeter of 72.0 um, although
  the builder clusters within 50 um. Five more register leaves spanned 52 to
  68 um. The estimate of the tree stage gives every load its driver's slew,
  so only the routed wire showed it.
* flow/scripts/floorplan.tcl sized the core from the synthesized netlist at
  52% on the 2.16 um grid. The mended netlist (14,697.9 um2 with the scan
  swap and the macros) rounded to 64 steps of height instead of 63, a die of
  211.68 x 142.56 um against the locked goal of 29,265 um2.

Every other check passed, with setup +12.1 ps (SS), hold +4.5 ps (FF),
51.16 mW (8.06 mW in the clock network), port skew 31.3 ps, IR drop 2.63%,
DRC and LVS clean, and the bench, gate-level simulation, coverage (99.47% and
98.78%) and mutants (30 of 30, 20 of 20). The own clock report on the routed
database::

    PASS clock_report insertion: 297.0 ps (registers 297.0, SRAMs 272.9), limit 350 ps
    PASS clock_report skew: 55.0 ps over 10949 sinks (10943 registers, 6 SRAM clock pins;
         earliest 242.0, latest 297.0), limit 80 ps

Fixes
-----

* flow/scripts/clock_repair.tcl splits every register leaf whose flops span
  more than 40 um by location, puts each further group on a sibling of the
  leaf buffer at its centre and moves the leaf buffer to the centre of the
  group that it keeps. On the placement of route_4770c42 it split 12 leaves
  with 19 buffers, and the tree stage ended at +1.35 ps setup and +9.82 ps
  hold with 1,428 hold buffers, 309.8 ps of insertion and 42.9 ps of skew
  over every sink by the estimate.
* flow/scripts/floorplan.tcl keeps the outline of the RTL freeze (63 steps,
  core 204.12 x 136.08 um) and reports the utilization that the netlist
  gives on it: 52.9% for the mended RTL, against 52.6% for the frozen one.

The last own check of route_4770c42, ``make check-spare-check``, failed
because the next build was started in the same build folder while it ran:
its bad copy was made, but the spare check on it stopped on a missing
scan_chains.tsv, which the new build's stamp had removed. The spare check
itself had passed on the final database.

Second layout: route_a7cb0a3
----------------------------

``make signoff SIGNOFF_FLAGS=--record`` at a7cb0a3 in the build folder of
route_4770c42, so synthesis was kept and the flow ran again from the
floorplan (FLOW_THREADS = 8, 14 threads for detailed routing, 99 minutes in
all). The core kept the outline of the RTL freeze at 52.9%. The tree stage
split 13 register leaves with 29 buffers and inserted 2,037 hold buffers;
global routing had no overflow and -0.9 ps of setup, and the router ended
with no violation.

Sign-off::

    FAIL  clocks       13 of 16 items passed
            fail port_skew/func/SS/clk: 0.052884 ns (at most 0.05), u_result_output.read_pointer[2]$_SDFFE_PN0P_/CLK
                 at 0.2967, mean 0.2438; 4 of 573 port registers over
            fail port_skew/func/TT/clk: 0.056855 ns (at most 0.05), ...
            fail port_skew/func/FF/clk: 0.060675 ns (at most 0.05), ...
    SIGNOFF FAIL orcas_epc (not signed off): 27 passed; failed: clocks

and the own clock report on the routed database::

    PASS clock_report insertion: 324.7 ps (registers 324.7, SRAMs 282.6), limit 350 ps
    FAIL clock_report skew: 100.1 ps over 10949 sinks (10943 registers, 6 SRAM clock pins;
         earliest 224.5, latest 324.7), limit 80 ps

Every other check passed: setup +3.2 ps (SS) and hold +7.3 ps (FF) in
``func``, shift setup +2383.4 ps, clock slew 50.7 ps, the die at 29,265 um2,
IR drop 2.65%, 51.29 mW with 8.20 mW in the clock network, DRC and LVS
clean, the bench, gate-level simulation, equivalence, coverage (99.47% and
98.78%) and mutants (30 of 30, 20 of 20). The four-state run, the scan shift
of 16 chains of 686 to 687 flops and the spare check with its two failure
cases passed.

The four late port registers of the result output sit near the north-west
corner. Their clock comes from ``clkbuf_leaf_3_clk_root_out_regs_split_1``,
one of the new sibling buffers, which hangs on ``net10123``: a BUFx16f
that the builder's wire repair added drives 22 loads over a half-perimeter
of 158.9 um there, and the sibling placed at its group's centre lengthened
that net further. The arrival at the flops was 320.0 ps by the routed SPEF
against a mean of 243.8 ps at the port registers. The tree stage had shown
it already: its estimate read 349.4 ps of insertion and 95.7 ps of skew over
every sink, which no step of the flow checks before routing.

A trial on the same placement with the siblings left beside the leaf buffer
instead of at their groups' centres read 362.3 ps of insertion and 94.9 ps
of skew at the tree stage, so the placement of the siblings is not the whole
cause. The trial of route_4770c42's placement (42.9 ps) had a die of 30,177
um2; with the frozen outline the tree builder made a different register
tree, with the long repair net above. The next layout needs the register
tree's balance mended on this outline, and a check of the tree-stage
estimate before routing.

The floorplan picture of route_a7cb0a3 with the spare clusters marked is
runs/route_a7cb0a3_floorplan.png, and the sign-off summary with the own
checks is runs/route_a7cb0a3_signoff.txt. runs/signoff.csv was recorded from
this run (``--record``, SIGNOFF FAIL on clocks alone): cell area 11,137.2
um2, power 51.29 mW, setup +3.2 ps, hold +7.3 ps, 47,378 timed endpoints,
wire length 518,699 um, 72,197 synthesized cells.


Tree-stage trials on the placement of route_a7cb0a3, each from its 3_place
database with one change (scripts/clock_report.tcl on the tree-stage
database, placement parasitics):

.. list-table::
   :header-rows: 1

   * - register tree
     - insertion (ps)
     - skew over every sink (ps)
   * - route_a7cb0a3: leaves over 40 um split, siblings at their groups' centres
     - 349.4
     - 95.7
   * - siblings beside the leaf buffer
     - 362.3
     - 94.9
   * - no split
     - 338.4
     - 70.9
   * - no split, clusters within 40 um
     - 347.8
     - 78.0

Without the split the tree stage passes, but its widest register leaves span
73.7 um with 30 flops, as wide as the leaf that failed clock slew in
route_4770c42. None of these trials was routed.
