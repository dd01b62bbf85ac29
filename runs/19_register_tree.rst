Register tree on the frozen outline (release 1.2)
=================================================

route_a7cb0a3 (runs/18) failed sign-off on port skew, and its own clock
report read 100.1 ps of skew over every sink. On the frozen outline the
builder gave the ungated registers a tree of two levels: four branch buffers
each drove 9 to 13 leaf buffers over nets of 110 to 144 um, one of them
through a wire repair buffer. The widest leaves spanned 73.7 um with 30
flops, the kind of leaf that failed clock slew after routing in
route_4770c42.

The tree stage as the builder leaves it
---------------------------------------

The arrivals of clk at the tree stage of route_a7cb0a3's placement, in the
trial of runs/18 without the split of wide leaves (placement parasitics,
slow corner, rising edge; p5 and p95 are the 5th and 95th percentiles)::

    gated registers    9,970   earliest 272.0  p5 280.1  mean 289.7  p95 300.6  latest 306.8 ps
    ungated registers    973   earliest 270.2  p5 271.7  mean 292.1  p95 325.7  latest 338.4 ps
    SRAM clock pins        6   earliest 267.4                                   latest 305.2 ps

The gated registers were within 35 ps of each other. The ungated ones spread
over 68 ps: the wire from a branch buffer to its leaf buffers took 8 to 55 ps.
The latest leaf, with 11 flops over 73.6 um, hung on the wire repair buffer.

Rebuilding the register tree
----------------------------

flow/scripts/clock_repair.tcl now removes the builder's buffers below its
root buffer for the ungated registers and builds that tree again. The flops
are halved by location, across the longer side of their box at the median,
until each leaf has at most 16 flops within 40 um of half-perimeter, the
span of the gate copies. The leaf buffers are then quartered the same way
for two levels, and each buffer stands at the centre of its loads. The SRAM
buffers, the delay buffers in front of the root and the timing repair follow
as before. ``make signoff`` now runs the clock report on the tree-stage
database before global routing and stops there if it fails.

Three versions were tried on the placement of route_a7cb0a3, each from its
3_place database (scripts/clock_report.tcl on the tree-stage database):

.. list-table::
   :header-rows: 1

   * - register tree
     - leaves
     - insertion (ps)
     - skew over every sink (ps)
   * - the builder's, no split (runs/18)
     - 36, up to 30 flops and 73.7 um
     - 338.4
     - 70.9
   * - three levels of four by count, leaves cut further where wider than 40 um
     - 109, 1 to 16 flops, at most 39.9 um
     - 329.8
     - 63.8
   * - leaves first (at most 16 flops within 40 um), two levels of four above
     - 80, 1 to 16 flops, at most 38.6 um
     - 306.9
     - 37.5

Quartering the flops by count put 62 flops scattered over 126 um under one
buffer of the second version, and its 32 small leaves arrived up to 330 ps.
Forming the leaves first keeps every upper group compact. With the third
version the ungated registers arrive between 269.5 and 298.8 ps (mean
278.4 ps, 11 ps ahead of the gated registers' 289.8 ps), and the SRAM clock
pins between 272.0 and 294.3 ps. The latest sink is a gated register at
306.9 ps. Global routing of that tree stage had no overflow, -0.53 ps of
setup and 2,070 hold buffers, against -0.9 ps and 2,194 for route_a7cb0a3.

The release run
---------------

``make release`` at 1a50347 from a clean checkout with an empty build/
(FLOW_THREADS = 8, 14 threads for detailed routing, 1 h 47 min to the end
of ``make views``). The placement and the tree stage equal those of the
trial above, which the tree-stage clock report of ``make signoff`` shows::

    PASS clock_report insertion: 306.9 ps (registers 306.9, SRAMs 294.3), limit 350 ps
    PASS clock_report skew: 37.5 ps over 10949 sinks (10943 registers, 6 SRAM clock pins;
         earliest 269.5, latest 306.9), limit 80 ps

The same report had failed at 95.7 ps on the tree stage of route_a7cb0a3
(runs/18), which was then routed. Global routing had no overflow, -0.53 ps
of setup and 2,070 hold buffers; the router ended with no violation and
521,749 um of wire.

Sign-off with the release bars::

    PASS  clocks       16 of 16 items passed
    PASS  slack        42 of 42 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS orcas_epc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the own checks on the routed database::

    PASS clock_report insertion: 288.2 ps (registers 288.2, SRAMs 263.0), limit 350 ps
    PASS clock_report skew: 45.2 ps over 10949 sinks (10943 registers, 6 SRAM clock pins;
         earliest 243.0, latest 288.2), limit 80 ps
    PASS clock_report slvt: 6.5% (5052 of 77321 standard cells), limit 25%
    PASS scan_shift: 16 chains of 686 to 687 flops each shift at least 256 pattern bits intact

Setup is +6.2 ps at SS and hold +6.0 ps at FF in ``func``. Port skew is 15.7
ps at SS (52.9 ps in route_a7cb0a3), and the worst clock slew at a register
49.8 ps against 60. The block draws 51.19 mW with 8.11 mW in the clock
network, the IR drop is 1.86% on VDD and 2.65% on VSS, and DRC and LVS are
clean. The four-state run, the spare check with its two failure cases and
``make views`` passed, and the stand-alone constraints equal the sign-off
to 0.00 ps in every group. The record check compared the run with
runs/signoff.csv as recorded from route_a7cb0a3: cell area 11,112 against
11,137 um2, power 51.19 against 51.29 mW, setup +6.2 against +3.2 ps, hold
+6.0 against +7.3 ps, wire 521,749 against 518,699 um, all within their 2%.

After routing, with the run's SPEF, the gated registers set the spread
(243.0 to 288.2 ps, mean 263.6 ps); the ungated registers arrive between
243.7 and 262.8 ps and the SRAM clock pins between 250.4 and 263.0 ps. The split of clock power by the
loads of each clock buffer (sign-off's power of each instance) gives 3.71
mW for the 274 leaf buffers of the clock gates, 1.95 mW for the gate
copies, 1.06 mW for the leaf buffers of the ungated registers (1.35 mW in
release 1.1) and 1.41 mW for the trunk, the upper levels, the SRAM buffers,
the dummy loads and ring_clk. ``make clock-power`` counts 3,775 hold
buffers, 907 of them on shift hops between copies of one clock gate.

The sign-off summary with the own checks and the views check is
runs/route_1a50347_release.txt, and the floorplan picture
runs/route_1a50347_floorplan.png.
