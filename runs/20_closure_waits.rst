Closure waits after late matches and cut bands
==============================================

Directed runs after the mends of runs/18 found two ways in which a gapless
band still took more than 32,768 cycles (doc/design_review.rst, V6 and V7),
against the rule of doc/plan.rst (Geometry and rates) that in ordinary
operation the back end never stalls. Both are closures of the tracer that
waited for more than they had to.

Mends and tests
---------------

V6. The closure at the end of a row waited for every late match to reach its
root. A match on a label merged in its own row, which reaches the tracer near
beat 125, then held beat 2 of the next row for 2 or 3 cycles. The closure now
waits only for late matches of the labels that it frees, those merged in the
row before (rtl/epc_tracer.sv). The workload run gained a 5 x 5 contact at
rows 100 to 104, columns 230 to 234, with its four edges. On the RTL of
release 1.2 it fails::

    BENCH FAIL BAND_CYCLES reads 32771 after band 0

and with the mend both bands read 32,768.

V7. The closures of rows 253 to 255 waited for the lanes to finish the row
before, which the short rows of a skip cannot hide, and row 255's closure
held the next band's first row for 10 cycles. Rows 252 to 255 hold no
crossings, so those closures now need the lanes only through row 251. The
segment of the overrun run with a blank band cut at row 62, beat 75 is now
gapless. On the RTL of release 1.2 the band after the cut reads BAND_CYCLES
32,778 and FIFO_PEAK 16; with the mend 32,768 and 9 words, under the bench's
bound of 14 words for a gapless segment with a cut.

Still open from V7: the reader starts the skip of a cut band's rest only
with the next band's first word, so a cut leaves up to 13 words (14 after a
cut in a band's first rows) in the FIFO, which bands at the input rate do
not drain; and it sends the stale pixels of the cut band's partial last word
past the cut.

The function checks of the mended RTL (``signoff run --only
lock,design,bench,coverage,mutants``): 16 of 16 bench items in 31.2 s of
simulation, lines 99.5% and branches 98.8%, mutants 30 of 30 and 20 of 20.

Layout
------

``make signoff SIGNOFF_FLAGS=--record`` at 598b7b1 with an empty build/
(FLOW_THREADS = 8, 14 threads for detailed routing). The mends change the
netlist, so synthesis and placement differ from route_1a50347: 72,269
synthesized cells, 52.9% at floorplan on the frozen outline. The tree
stage's clock report passed (58.3 ps of skew over every sink, 341.7 ps of
insertion, the latest sink an SRAM clock pin). Global routing had no
overflow, -3.34 ps of setup (-13.4 ps of TNS) and 2,079 hold buffers; the
router ended with no violation of its own count and 523,309 um of wire. The
routed database read -16.55 ps of setup at SS, and the threshold-voltage
step of the finish stage (flow/scripts/eco_vt.tcl) moved 122 cells to SLVT
for +2.49 ps.

Sign-off fails on one routing marker::

    FAIL  routing      5 of 6 items passed
            fail rules/Corner_Spacing/M4: 1 in build/signoff/orcas_epc/routing/violations.txt:
                 net10091 and u_lane_1.p_distance[2] at 180.621 93.444 um
    SIGNOFF FAIL orcas_epc (not signed off): 27 passed; failed: routing

Every other check passed: setup +2.5 ps (SS) and hold +8.7 ps (FF) in
``func``, port skew 20.0 ps, clock slew 44.6 ps, IR drop 2.65%, 51.55 mW
with 8.45 mW in the clock network, DRC and LVS, equivalence, the bench on
the RTL and both netlists, coverage and mutants. The own checks passed on
the routed database: 301.0 ps of insertion and 46.3 ps of skew over every
sink, SLVT 6.6%, the scan shift of 16 chains of 686 to 687 flops, the
four-state run and the spare check with its two failure cases. The router's
own final check had counted no violation at that place, and sign-off's
check reads the routed nets again from the DEF in tiles. The marker is not
mended: an ECO on the routed database that reroutes the two nets is the
next step, followed by sign-off again.

The run wrote its figures to runs/signoff.csv (``--record``), but that file
was not taken from a run that fails sign-off: it stays as recorded from
route_a7cb0a3, against which the release 1.2 run's record check passed.
This run's main figures lie within 1% of it (cell area 11,188.8 against
11,137.2 um2, power 51.55 against 51.29 mW, wire 523,310 against 518,699
um). The sign-off summary with the own checks is
runs/route_598b7b1_signoff.txt.
