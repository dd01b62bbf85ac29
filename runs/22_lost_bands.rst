Bands lost in a long result stall after release 1.3
===================================================

Tests at the ports after release 1.3 found that a result stall beyond the
cover that runs through a band start could lose a band (doc/design_review.rst,
V12). The mend needed an RTL change, and the overrun run has a test of each
reported case that fails on the RTL before it.

Mend and tests
--------------

The row FIFO's writer held a band's first word that found the FIFO full and
retried it, but cleared it at the next band start. A cut band's closing word,
or the staging word of a band cut in its first rows, written at the next band
start, was dropped the same way when the FIFO was full. The back end numbers
bands by the band-start words that it reads, so a band whose first word never
reached the FIFO moved every later band's number down by one, and the edge
queue matched each band's target edges against the next band's pixels. While
the result stream stalled, the writer also kept only two OVERRUN records, so
a third band that overran in one stall gave none.

A word waiting in the staging word is now never dropped
(rtl/epc_row_fifo.sv). A band that starts while that word still finds the
FIFO full, while lost bands wait, or while both OVERRUN record places are
taken is lost whole. The writer counts lost bands (16 bits) and, once the
waiting word is in, writes for each a band-start word of zero pixels and
makes its OVERRUN record at row 0 with it, only while a record place is
free. The reader takes that word as a band whose next word is a band start,
so each band ends under its own number with its BAND_END. The reader's skip
on an empty FIFO while the writer drops now also waits for any waiting word
or lost band.

The overrun run gained two segments, each of three bands of 2 x 2 squares at
the input rate with ``result_tready`` low from 100 (then 80) rows after band
0's first blurred row to band 2's input row 12, a pause of 2,304 cycles with
``gray_tvalid`` low, and two bands of shapes with 40 target edges each. Band
2 has 40 target edges. In the first segment band 2's start cuts band 1 after
six beats. The bench now wants exactly one OVERRUN and one BAND_END from each
overrun band, row 0 in the OVERRUN of a band that overruns at its first word,
and BANDS_DONE counting overrun bands; the model runs such a band without
pixels, so its edges are dropped with BAND_MISMATCH under the next band. On
the RTL before the mend the run fails in the cut segment::

    BENCH FAIL unexpected record in segment 4 after 2 of 166: 2030000000000006 (MISSING band 3 id 6)

and, with that segment left out in a scratch copy of the case, in the uncut
one::

    BENCH FAIL unexpected record in segment 4 after 0 of 177: 3030000000000a19 (EXTRA band 3 row 10 column 25)

where band 2 also gave no OVERRUN. In a scratch run of the mended RTL, not kept, a
stall through six band starts, with bands 2 and 3 cut after 3,000 and 5
beats, sent four lost bands' words in four cycles, and bands 6 and 7 came
exact under their own numbers. That scratch case did not mark its cut
bands, so its run stopped at the error-flag read at the end.

With the mend every bench run passes. The function checks at bfe6801
(``signoff run --only lock,design,bench,coverage,mutants``): 16 of 16 bench
items, lines 99.88% and branches 99.26%, mutants 30 of 30 and 20 of 20. A
local .ci/run at bfe6801 with an empty HOME passed (11 passed, 0 failed, 20
min 1 s, beside the layout's detailed routing). ``make unit`` is unchanged:
the front-end run fails on V8 with the same two lines as before the mend.
The overrun run now simulates 557 us, and all runs together read 35.3 s in
the release run (31.6 s in release 1.3's).

The bounds of the mend are listed in the README under Known weaknesses:
the count of lost bands is 16 bits wide, and BANK_STATUS still counts at
most 15 bands in flight.

Layout
------

route_85f0263 was built from a clean checkout of 85f0263 with an empty
build/ by ``make signoff SIGNOFF_FLAGS=--record`` (FLOW_THREADS = 8, 14
threads for detailed routing). The mend changes the netlist a little:
72,353 synthesized cells, 53.0% at floorplan on the frozen outline. The tree
stage's clock report passed (40.5 ps of skew over 10,850 sinks, 308.6 ps of
insertion). Global routing had no overflow, +3.32 ps of setup and 1,834 hold
buffers (1,632 came at the tree stage). The router ended with no violation
of its own count and 502,670 um of wire. The routed database read +10.38 ps
of setup at SS and +6.36 ps of hold at FF before extraction for sign-off, so
the threshold-voltage step of the finish stage made no swap.

Sign-off runs on this one database:

1. ``make signoff SIGNOFF_FLAGS=--record`` at 85f0263: SIGNOFF PASS, 28
   passed, and runs/signoff.csv written from this database; the own checks
   passed. The bench of this checkout did not yet hold the two new overrun
   segments (coverage 98.72% of lines and 97.79% of branches).
2. ``make release`` at 43aa659, in the same checkout moved to that commit.
   Its RTL, constraints, flow and sign-off configuration equal those of
   85f0263, so every flow stage came from the build folder. SIGNOFF PASS
   with the release bars, 29 passed, the record check within 2% of step 1;
   the own checks and ``make views`` passed.

The figures of the release run: setup +10.4 ps (SS) and hold +4.9 ps (FF),
+11.3 ps (SS) in ``func``, shift setup +2369.5 ps, port skew 27.1 ps (at
most 50), clock slew 43.9 ps, IR drop 1.86% on VDD and 2.65% on VSS, 50.85
mW with 7.92 mW in the clock network and 37.01 mW in the macros, 76,905
placed cells with 3,466 hold buffers and 502,670 um of wire, no router or
DRC marker, coverage 99.88% of lines and 99.26% of branches, mutants 30 of
30 and 20 of 20, the bench in 35.3 s of simulation. The own checks on the
routed database: 289.0 ps of insertion and 50.2 ps of skew over every sink
(earliest 238.8 ps), SLVT 6.9%, the scan shift of 16 chains of 680 to 681
flops, the four-state run and the spare check with its two failure cases.
The tree stage made 666 gate copies for 1,057 gated nets, against 782 and
1,173 in route_2d3baa0, and the clock network draws 0.59 mW less. By
class, from sign-off's power of each instance with each clock buffer classed
by the loads of its net, as for release 1.3: 3.55 mW in the leaf buffers of
the clock gates (3.97 in route_2d3baa0), 1.99 mW in the gate copies (2.09),
0.95 mW in the leaves of the ungated registers (1.03) and 1.43 mW in the
rest of the tree (1.42).

``make views`` held the views to each other and to the interface, and the
four stand-alone mode constraints agreed with the sign-off to within 1 ps
in every group. Its timing of the ``scan_en`` switch at SS needs 852.5 ps of
setup and 201.4 ps of hold at the ``clk`` pin, 1.05 ns together, more than
the 1 ns period, so the tester switches ``scan_en`` with ``clk`` at the shift
period or stopped.

The outline, pin regions, power grid and constraints are those of release
1.3, but the pin placer ran on the new netlist, and 182 of the 237 signal
pins lie elsewhere within their regions than in route_2d3baa0 (the final
DEFs compared; doc/integration.rst, Outline and pins). The summary of the release run is runs/route_85f0263_release.txt, and
the floorplan picture runs/route_85f0263_floorplan.png. runs/signoff.csv
holds the figures of route_85f0263.
