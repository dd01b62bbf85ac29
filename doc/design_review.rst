Orcas-EPC design review
=======================

Each row gives a failing case that the review of the plan against the
requirements found, its severity, the fix that the plan took, and the test or
run that covers it. Rows R1 to R17 come from the first review, rows S1 to S6
from a second reading of the plan, and rows P1 to P6 from tests at the ports
against the plan after release 1.1, whose fixes changed the plan. Rows V1 to
V9 come from a review of those changes and from directed runs at the ports
that followed it. Those runs were scratch runs of a copy of the bench and are
not kept in tests/cases; rows that they found open are listed in the README
under Known weaknesses. Rows V10 and V11 come from tests at the ports after
release 1.2, and row V12 from tests at the ports after release 1.3. Each of
them has a bench test that fails without its fix. All bench
runs named here pass, and runs/ holds the flow runs. On the
routed design of route_de831db (runs/10) the insertion and skew script (R17)
reads 296.3 ps and 53.2 ps, and the sign-off ir check (R8), fed at the bump
points, reads 2.54%; both pass.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - row
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - At nine stalls a row the FIFO fills in band 1 and band 2 overruns, since the back end can never pay a stall back.
     - serious
     - The back end takes two pixels a cycle and never stalls in ordinary operation. Row-end and band-end work runs beside the next row. The FIFO is a burst buffer.
     - ``test=workload``: two dense bands, no overrun, 2,000 pixels per 1,000 cycles
   * - R2
     - Horizontal line ends sorted by y cannot be walked in x, and one is reported MISSING.
     - serious
     - Horizontal lanes split the y-sorted entries at the row and pick the nearer of the two eligible neighbours of the crossing's column (see S1).
     - ``test=edges``, line ends out of y order
   * - R3
     - Unmatched entries and the other lane's entries cost stall cycles, more than the stall budget.
     - serious
     - The lanes consider only eligible entries behind an eight-deep queue. Only a full queue stalls. Every crossing resolves in one cycle, however many entries it passes (P1, V10).
     - ``test=workload`` with alternating edge parity and unprinted lines
   * - R4
     - Host-assigned slots run out on a diagonal of contacts with four entries valid.
     - serious
     - No host slots. The loader writes each edge at its sorted place and moves entries toward the nearest free slot. A full file gives FILE_FULL.
     - ``test=edges``, diagonal contacts and a full file
   * - R5
     - The kit's fakeram models OR each write into the old word, so the run is wrong from the FIFO's first wrap.
     - serious
     - Own models of all three macro types, read data captured the cycle after the read.
     - ``test=workload`` and ``test=random`` run past the FIFO's and the queue's first wrap
   * - R6
     - One band start cannot switch every stage, and a two-byte coefficient can be torn.
     - serious
     - Two banks and a commit. The bank travels with each band, and each stage switches at its own band start.
     - ``test=commit``, 0x3FF to 0x400 committed mid-band
   * - R7
     - A ring reset clears the request word while the core is about to write it.
     - serious
     - A ring reset clears the request bit and keeps the word until the acknowledge falls.
     - ``test=ring_reset``, a ring reset in each phase of a pending write
   * - R8
     - Feeding the grid along whole M9 straps hides the drop in M9.
     - serious
     - Sign-off feeds each rail only where a bump pad lands: a 50 um array for each rail, 20 um pads, a point every 2 um along each M9 strap under a pad. M9 straps stand at a 6 um pitch and M8 straps over every rail join them (runs/11).
     - sign-off ``ir`` with those sources
   * - R9
     - The throughput figure either could not reach its limit or measured nothing.
     - minor
     - The tracer counts the cycles of each band (BAND_CYCLES), which the bench reads over the ring. The FIFO's peak fill is a register too.
     - ``test=workload`` figures
   * - R10
     - Ring frames can outrun the four-phase handshake.
     - minor
     - Frames to one node start at least eight ring cycles apart; an early one sets a sticky dropped-write flag.
     - ``test=ring_spacing``
   * - R11
     - ``gray_tready`` and the shift mode had no port budgets.
     - minor
     - All three ready outputs get 500 ps, and the shift SDC keeps the functional budgets.
     - early sign-off in both modes
   * - R12
     - Label exhaustion had no defined outcome.
     - minor
     - One TABLE_FULL record, and no further labels in that band, in the RTL and the model alike.
     - ``test=labels``, 128 features on one row
   * - R13
     - Edges beyond the file size vanished silently.
     - minor
     - FILE_FULL record; a dense band needs at most 16 entries.
     - ``test=edges``, full file
   * - R14
     - A band's last FIFO word was never written.
     - minor
     - Each band starts a new word and ends with a partly filled one. Flush rows carry the last band through.
     - ``test=one_band``
   * - R15
     - The streams could not realign after a core reset alone.
     - minor
     - Bands count from 0 after a core reset. Grids and edges carry the band number, and stale ones give BAND_MISMATCH.
     - ``test=core_reset``
   * - R16
     - The buffer budget left out the SRAM hold buffers.
     - minor
     - Budget of 8,000 buffers, SRAM clock pins on the register tree, ``EDGE_ENTRIES`` set from measured counts.
     - cell counts in runs/ at synthesis, placement and clock tree
   * - R17
     - The clock from the corner had little insertion margin.
     - minor
     - The builder's root near the centre fed by one trunk buffer, SLVT tree buffers counted in the share, clock gates split to 16 registers with no tree below them, ungated registers delayed to match.
     - scripts/clock_report.tcl after the tree and on the routed database (runs/04, runs/05)
   * - S1
     - A long horizontal edge is left behind by a pointer that walks by first column, so a staircase of line ends loses EPEs.
     - serious
     - Horizontal edges sort by y. For each crossing the lane masks entries that do not cover its column and takes the two eligible neighbours of the row's split.
     - ``test=edges``, staircase
   * - S2
     - Zero dose beyond the band shifts crossings near the band border, so perfect edges report EPE.
     - serious
     - Contours, crossings and EPE come only from the inner 248 x 248 window. Neighbouring bands overlap by eight pixels.
     - ``test=one_band``, features across the band border
   * - S3
     - Both bands' edges must sit in the file at a band boundary, 32 entries against 28.
     - serious
     - With the inner window the last crossings of a band are in row 251. Every entry retires then, and the next band's edges load from its row 0.
     - ``test=workload``, every edge of the second band matched
   * - S4
     - An inactive entry between two active ones hides the active edge from the lane.
     - serious
     - Lanes walk only eligible entries (valid, the lane's orientation, inside the row window).
     - ``test=edges``, jog
   * - S5
     - With no match distance, an extra feature matches a far edge and is never reported EXTRA.
     - serious
     - MATCH_DISTANCE register. Only crossings within it match. Horizontal edges load and retire that many rows early and late.
     - ``test=edges``, extra feature far from every edge
   * - S6
     - Merged labels stay held until the feature closes, so combs fill the table.
     - serious
     - A merged label is freed at the end of the row after its merge, once no stored pixel or queued crossing carries it.
     - ``test=labels``, combs
   * - P1
     - Lines at a 4-pixel pitch give lane 1 122 crossings a row. Each entry that a crossing passed cost the lane a cycle and a row-end token two, so with 16 edges the lane queue blocked the crossing unit for 2,157 cycles a band and the band overran at row 214. The tracer also held a pair while a freed label's EXTRA or OPEN record was pending, 61 cycles a band on 2x2 squares.
     - serious
     - Vertical lanes compare the crossing with every entry as it leaves the queue, so every crossing resolves in one cycle (V10), and a token takes one cycle. The edge file compares every entry with the horizontal lanes' split row. The tracer takes a freed label in the cycle that its record leaves.
     - ``test=one_band``: gapless bands of squares and of lines with 16 edges, BAND_CYCLES 32,768 and FIFO_PEAK 1 word after each
   * - P2
     - After an overrun or a band start in mid-band, the reader sent the lost rest of the band as zero pairs at one a cycle while the writer took the next band at the input rate, so every later band overran at row 18.
     - serious
     - The reader skips the lost rest in about 50 cycles, with empty pairs at the row ends of the current row and rows 252 to 255, so the tracer and the lanes still close the band.
     - ``test=overrun``: a 5,000-cycle stall, and a band cut in rows 60 to 63, each followed by an exact band
   * - P3
     - A band cut before input row 4 made no blurred row, so the next band took its number and its grid, and its BAND_END never came.
     - serious
     - The cut sends one zero beat as the cut band's row 0, which numbers the band and takes its grid.
     - ``test=core_reset``: bands cut after 511 and 44 beats between whole bands
   * - P4
     - An edge with S = 255 loads after the row-251 retirement and retired after BAND_END.
     - serious
     - BAND_END waits until the lanes have finished row 255 and the edge file's last retirement has left.
     - ``test=edges``: edges on row 255, at y = 4,095 and loaded in the flush rows
   * - P5
     - A ring read overlapped by a core reset returned 0x00, because the reset cleared the response byte while the ring node still saw the old acknowledge.
     - minor
     - The response byte and the request synchronizer are outside the core reset, and in reset the acknowledge may fall but not rise.
     - ``test=both_resets``: 16- and 8-cycle resets stepped across a read of SCALE
   * - P6
     - Skew was counted over the registers alone. With the SRAM clock pins, route_dfe5623 has at least 86.8 ps against 80.
     - serious
     - Skew counts every sink. Each SRAM is clocked beside the nearest leaf of either tree, from a short net. On the frozen outline the flow rebuilds the ungated registers' tree with compact leaves (runs/19), and ``make signoff`` stops before routing when the tree stage's clock report fails.
     - scripts/clock_report.tcl: fails at 80.7 ps on the tree stage of the earlier flow and at 100.1 ps on route_a7cb0a3 (runs/18); passes at 37.5 ps on the tree stage and 45.2 ps on the routed database of route_1a50347 (runs/19), at 49.4 ps and 66.7 ps on route_2d3baa0 (runs/21), and at 40.5 ps and 50.2 ps on route_85f0263 (runs/22)
   * - V1
     - Read as written, the tracer's hold on the next row's first pair and the row-end token that waits for a later pair could wait on each other in every skip.
     - note
     - None in the RTL: the crossing pipeline advances whenever the tracer does not hold, without new pairs.
     - Scratch runs: cuts at row 104 beats 50, 120, 124 and 127, row 200 beat 123, row 251 beat 125, two cuts back to back, and overruns at rows 78 to 255; every band ended and the next bands were exact
   * - V2
     - A skip that starts in blurred rows 252 to 255 (the next band cut in its rows 1 to 3, or an overrun there) could send rows backwards.
     - note
     - None needed: the RTL ended the band and kept the next bands exact.
     - Scratch runs: cuts at rows 1, 2 and 3 of the next band, overruns from rows 252 to 255
   * - V3
     - A band cut at input row 4, beats 0 to 2, has made no blurred pair and might miss its zero beat.
     - note
     - None needed: the cut band took its number and grid and gave BAND_END.
     - Scratch runs: cuts after 511 to 516 beats
   * - V4
     - Pairs that wait for a pending label's record could add up at full rate.
     - note
     - None needed.
     - Scratch run: 24 dots every third row with 8 retiring edges, three bands at BAND_CYCLES 32,768
   * - V5
     - Horizontal lanes' passed flags may not move with their entries when a load shifts them.
     - note
     - None needed: the edge file recomputes the passed mask every cycle and the lane's registered copy follows each move. A horizontal entry never moves up, since a later-sorted horizontal entry never retires earlier.
     - Scratch runs: 28 bands with loads that move two to seven entries, crossings at every offset from -4 to +6 cycles of the move
   * - V6
     - A 5x5 contact with one matched vertical edge cost 4 cycles of the band (BAND_CYCLES 32,772), 6 with a horizontal edge as well. A matched crossing whose label was merged in its own row reached the tracer near beat 125, and the row's closure waited for its late resolution, which held beat 2 of the next row for 2 or 3 cycles.
     - minor
     - The closure waits only for late matches of the labels that it frees, those merged in the row before. A label merged in the closing row stays allocated, and its late match may land after the closure.
     - ``test=workload``: a 5 x 5 contact at rows 100 to 104, columns 230 to 234, with its four edges, reads BAND_CYCLES 32,768 (32,771 without the fix)
   * - V7
     - The band after a cut band ran 10 cycles slow (BAND_CYCLES 32,778, FIFO_PEAK 15 to 28 words), so at full rate each cut ate into the stall cover. The closures of rows 253 to 255 waited for the lanes to finish the row before, which the skip's short rows cannot hide, and row 255's closure held the next band's first row for 10 cycles.
     - minor
     - The closures of rows 253 to 255 wait for the lanes only through row 251, since rows 252 to 255 hold no crossings. The dose line buffer raises a cut mark in the cycle of a cut, which the vertical blur, the horizontal blur and the backscatter carry behind the cut band's last beat. The horizontal blur then pushes its held beats on at once, with the columns past the cut read as zero, and the row FIFO ends the band with a closing word, so the reader skips the lost rest during the next band's first four input rows, when the FIFO receives nothing.
     - ``test=overrun``: the band after a blank band cut at row 62, beat 75 reads BAND_CYCLES 32,768 and FIFO_PEAK 1 word in a gapless segment (32,778 and 16 at release 1.2, 32,768 and 9 before the cut mark); a band of squares cut after 12,545 beats, then a whole band with ``result_tready`` low for 2,304 cycles, gives no OVERRUN (OVERRUN of band 1 at row 59 before the cut mark)
   * - V8
     - An overrun that splits a pair sends the lost pixel as 0, which can cross against the last written pixel.
     - minor
     - Open: the plan and interface state it.
     - ``make unit``, front-end bench (fails on it)
   * - V9
     - An edge that reaches the queue's head after its band's row-255 retirement at the end of a stream may stay in the file.
     - minor
     - None needed in the RTL: such an edge loads and gives MISSING before BAND_END, or is dropped with BAND_MISMATCH once the back end has moved on. Open in the reference model, which loads it after the row-255 retirement and can report it after BAND_END; no committed case reaches that window.
     - Scratch runs: a late edge held to beats from flush row 4 to 1,000 beats after the stream, with and without a next stream or a core reset
   * - V10
     - A vertical lane held a crossing that passed k eligible entries for 1 + ceil((k - 2) / 2) cycles, while the lane's next crossings came one a cycle. Both vertical lanes walk every vertical entry, so with the targeted lines on one lane's parity and untargeted lines on the other's, that lane's first crossing of each row passed the whole file, its queue filled and the back end stalled at full rate: two cycles a row at 16 entries (BAND_CYCLES 33,264), and band 1 overran at row 62 at 28 entries.
     - serious
     - As a crossing leaves the queue, the lane compares its position with every entry's, and in the next cycle p and q are the highest eligible entry at or below it and the lowest above it. Every crossing takes one cycle at any number of entries.
     - ``test=one_band``: a gapless band of seven two-pixel lines from column 21 with 14 target edges and twelve untargeted lines from column 200 reads BAND_CYCLES 32,768 (33,264 before the fix); ``make unit-edge-rate``: the edge-side bench at 28 entries, with 26 target edges on lane 0's lines, lets no crossing wait for lane room (1,984 cycles of waits before the fix)
   * - V11
     - A cut band's partial last FIFO word still held the word before's pixels in its slots past the cut, and the reader sent them as pixels of the cut row, so a feature at the cut gave a second EXTRA past it.
     - minor
     - The row FIFO's closing word of a cut band carries its pixel count in slot 8, which a partial word leaves free, and the reader starts the skip at that count. Bit 127 carries the bank only in a band's first word.
     - ``test=core_reset``: a band with gray 15 in columns 159 to 163 of row 110, cut after 14,674 beats, gives FRAMING, one EXTRA at column 159 of row 110 and BAND_END (an EXTRA at column 168 as well before the fix)
   * - V12
     - A result stall beyond the cover that ran through a band start lost a band. A band's held first word, a cut band's closing word or the rest of a band cut in its first rows was dropped when it still found the FIFO full at the next band start, so the back end never saw that band start and numbered every later band one short, and each band's target edges met the next band's pixels. A third band that overran in one stall gave no OVERRUN record.
     - serious
     - A word waiting in the row FIFO's staging word is never dropped. A band that starts while it still finds the FIFO full, while lost bands wait or while both OVERRUN record places are taken is lost whole. The writer counts such bands and, once the waiting word is in, writes a band-start word of zero pixels for each, with its OVERRUN record at row 0, so each band ends under its own number with its BAND_END.
     - ``test=overrun``: three bands of squares at the input rate with ``result_tready`` low from 100 rows after band 0's first blurred row to band 2's input row 12, band 1 cut after six beats, give OVERRUN and BAND_END for bands 0 and 2, FRAMING and BAND_END for band 1, and bands 3 and 4 exact (MISSING band 3 id 6 among band 4's records before the fix); the same without the cut, with the stall from row 80, gives one OVERRUN and one BAND_END for each of bands 0 to 2 and bands 3 and 4 exact (EXTRA band 3 row 10 column 25 before the fix, in a scratch copy without the cut segment)
