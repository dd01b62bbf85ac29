Orcas-EPC verification
======================

We verify the block against a bit-exact reference model written from the
specification (model/). The model writes each test case's stimulus and expected
records into tests/cases/, and the self-checking top-level test bench
(tb/orcas_epc_tb.sv) plays the stimulus into the ports and compares every
record with the model's. The bench runs under Verilator through ``signoff``,
and the same cases run on the synthesized and routed netlists.

``make unit`` builds each unit bench of tb/unit/ under Verilator and runs it,
on fresh cases where the bench has a case script. The benches cover the edge
queue, edge file and lanes, the crossing unit and tracer, the front end from
the gray input to the blurred-row FIFO, the result output and the
configuration ring, and the target, which CI does not run, fails if any of
them fails. The edge side is also built with 28 entries, the largest accepted
file, which the top-level bench cannot build. It runs one band at full rate in
which 26 target edges on two-pixel lines take all of lane 0's crossings, so
that lane 1's first crossing of each row passes every entry and its next ones
come one a cycle, and it fails if the crossings ever wait for lane room.

Case files
----------

Each case is a folder tests/cases/NAME/ with five files that ``$readmemh``
reads. Every file begins with a comment line naming its generator. Each word
starts with a kind nibble.

.. list-table::
   :header-rows: 1

   * - file
     - word
     - fields
   * - gray.hex
     - 16 bits
     - 15:12 kind, 10:9 ``gray_tuser``, 8 ``gray_tlast``, 7:0 ``gray_tdata``
   * - background.hex
     - 40 bits
     - 39:36 kind, 32 ``background_tlast``, 31:0 ``background_tdata``
   * - edges.hex
     - 72 bits
     - 71:68 kind, 64 ``edge_tlast``, 63:0 ``edge_tdata``
   * - ring.hex
     - 48 bits
     - 47:44 kind, 43:24 gray beat, 23:22 operation, 21:16 hop, 15:8 address, 7:0 data
   * - expected.hex
     - 68 bits
     - 67:64 kind, 63:0 record

Kinds: 0 an item, 1 a core reset mark, 2 the end of the file, 3 (background.hex
and edges.hex) the stream waits until the gray stream of its segment has sent
the number of beats in bits 19:0, or (gray.hex) ``gray_tvalid`` is low for the
number of cycles in bits 11:0 before the next beat, 4 (expected.hex only) the
records of this segment are not compared, 5 (expected.hex only) the band in bits
7:0 of this segment overruns, with bit 8 set at its first FIFO word, and its
records are not compared, 6 (expected.hex only) the
band in bits 7:0 is cut by the next band's start, 7 (expected.hex only) the
bands of this segment arrive without gaps, 8 (expected.hex only)
``result_tready`` is low for the number of cycles in bits 39:20 from the gray
beat in bits 19:0 of this segment, or with bit 40 set from the first cycle
after that beat in which ``result_tvalid`` is high.

The reset marks split every stream into segments. The bench plays segment k of
all streams, and when the gray stream reaches its reset mark it pulses
``rst_n`` low for the minimum length (8 cycles), waits for the end of
reset, and starts segment k + 1 of every stream in the first cycle after it.
Records of segment k are those received before the reset. A segment that ends
in a mid-traffic reset is marked with kind 4, since its late records are lost.

A ring.hex frame is sent, with hop 0, once the gray stream of its segment has
sent that many beats. Frames at beat 0 are sent before the gray stream starts,
and the bench waits for them to land. Frames go out at least eight ring cycles
apart unless the case tests the spacing.

The bench compares each segment's records with the model's as a multiset, and
checks that every BAND_END comes after all EDGE, MISSING, EXTRA, OPEN and
TABLE_FULL records of its band.

An overrun band must give exactly one OVERRUN record and exactly one BAND_END,
and a band that overruns at its first word an OVERRUN with row 0. Its other
records are not compared. Its BAND_END need only follow the band's start, since
the band has lost its rest. BANDS_DONE, read at the end of a run without a cut
band, counts the overrun bands too. The model runs a band that overruns at its
first word without pixels, so none of its target edges loads, and they are
dropped with BAND_MISMATCH once the back end has moved on.

The model runs a band cut by the next band's ``gray_tuser[0]`` on the pixels
that arrived before the cut. The lost rest lies outside the inner window, so it
adds no foreground and no crossing, and the band gives its FRAMING record, the
records of its features and BAND_END. The model leaves the blurred values of
the lost rest open, so it stops where a foreground pixel or a crossing of the
cut row would depend on them. It also stops on a cut band with target edges, which no case
sends. The model does not time a grid against the cut, so the bench ignores a
cut band's NO_BACKGROUND and bit 2 of ERROR_FLAGS, and does not read
BANDS_DONE in its segment. A cut band's BAND_END must follow the band start
that cut it, and the band before a band cut in its first rows may end once the
band after the cut has started. The model lets a held edge reach the queue
once the gray stream has passed the held beat, and takes the lanes to finish
row r of a band at the end of its input row r + 4.

In a gapless segment the bench reads BAND_CYCLES, FIFO_PEAK and ERROR_FLAGS over
the ring after the BAND_END of each whole band, and these reads finish before
the next core reset. BAND_CYCLES must read exactly 32,768, FIFO_PEAK one word,
which is the fill of a back end that never stalls, also after a cut band, and
the overrun flag must be clear.

In every run a monitor holds ``background_tready`` to the interface's rule for
the beats of a grid that has started (Background stream). It follows the
transfers on the port, forgets the grid at a core reset, and fails the run with
the cycle and the band number of the grid's first beat.

A grid ends at its ``background_tlast``. Where a case sends a grid that ends
early (the commit case), the model takes the beats that came and marks the
rest of the grid's cells unknown, as the block keeps whatever its buffer held
there; a band that reads an unknown cell stops the model, so such a case sends
no band that would use it. ``make check-model-cases`` (a CI step) runs the
model on the committed case folders alone: it recomputes every compared
segment's records from the four stimulus files and fails on any difference
from expected.hex. It passes on all twelve cases, and it failed on a copy of
the commit case with one bit of one expected record flipped (segment 0: 310
model records, 310 expected, not equal). model/test_model.py checks the short
grid's parsing and the stop.

Bench runs
----------

Runs are selected by plusargs, at most twelve. Sign-off advises 40 seconds
for all runs together, since gate-level simulation and mutants repeat them.
They simulate 1,595 us, which took 35.3 s in the release run of
route_85f0263 (runs/22), and 35.0 s and 44 s in two local CI runs, where the
placement flow runs beside them.

.. list-table::
   :header-rows: 1

   * - run
     - case and stimulus
     - checks
   * - ``+test=workload``
     - two dense bands back to back, then four flush rows; no gaps, no backpressure; a contact at the right end of its rows, whose late match lands on a label merged in the same row
     - every record; FIGURE dense_overruns, FIGURE dense_pixels_per_kcycle (65,536,000 / BAND_CYCLES, the lower of the two bands, read over the ring at each BAND_END), FIFO_PEAK; a gapless segment, since gapless rows must pass at two pixels per cycle
   * - ``+test=random``
     - random patterns over three bands, gaps on every input stream, random ``result_tready``, over 256 edges so the queue wraps
     - every record
   * - ``+test=core_reset``
     - a core reset in mid-band, an access in the first cycle after it, stale grids and edges sent again; after another reset, at the input rate, band 0 cut after 511 beats, band 1 whole, band 2 cut after 44 beats and band 3 whole, with every grid sent at the start and band 3's edges sent after its first blurred row; after a third reset, under the reset blur, a band with gray 15 in columns 159 to 163 of row 110, cut after 14,674 beats, when blurred row 110 holds columns 0 to 163 and its last FIFO word one pixel, then a blank band
     - records after the reset, BAND_MISMATCH for the stale ones, ready outputs low in reset; FRAMING and BAND_END for each cut band, and bands 1 and 3 exact with their own numbers and grids; the band cut at the feature gives FRAMING (row 114, beat 82), one EXTRA at column 159 of row 110 and BAND_END, and nothing from the stale pixels of the partial word
   * - ``+test=ring_reset``
     - ring resets in each phase of a pending write, and at the minimum length
     - the register holds the old or the new byte, never another; frames after the reset land
   * - ``+test=both_resets``
     - both resets at their minimum length together, then each alone, with traffic after each; then core resets of 16 and of 8 cycles, each stepped in 36 steps of 1.6 ns across a ring read of SCALE (written 0x88 before each step), from just after byte 1 of the read frame to 48 ns after byte 2, and a fetch after each reset
     - records after each reset; first-cycle access after each; each fetch returns 0x88 (the read finished before the reset) or the reset value 0x80 (the read was carried out after it) with the dropped-write flag clear, 0x80 at the first step and 0x88 at the last
   * - ``+test=commit``
     - a commit in mid-band changing a two-byte coefficient from 0x3FF to 0x400; after the two grids, a grid for band 2 that ends on its first beat and a whole grid for band 3, whose bands are not sent
     - every band matches the model with its own bank; the block holds two grids, so band 3's grid must wait for band 1 to release its buffer and band 1 keeps its own grid
   * - ``+test=edges``
     - the review's edge cases: line ends out of y order, diagonal contacts, a full file, a jog, a staircase of horizontal edges, an extra feature far from any edge; after a reset, a band at MATCH_DISTANCE 8 with a vertical edge on row 255 alone, a horizontal one at y = 4,095 (S = 255), and another at y = 4,095 sent during the first flush row
     - every record; the three edges load after the row-251 retirement and their MISSING records come before BAND_END
   * - ``+test=labels``
     - 128 features on one row (table full), combs that merge labels every eight rows, eight rows of 20 dots that each close at one row end; ``result_tready`` high one cycle in sixteen at random
     - every record; the records of each row of dots back up into the tracer, and each must leave exactly once
   * - ``+test=overrun``
     - ``result_tready`` low for 3,000 cycles, then a clean band; between the grids of bands 0 and 1 a grid of band 7, held back to gray beat 3,072, about 1,000 cycles into the stall, when the output FIFO is full; after a reset, two bands of 2 x 2 squares at a five-pixel pitch at the input rate, with ``result_tready`` low for 5,000 cycles from blurred row 2 of band 0; after another reset, a band of 2 x 2 squares at a four-pixel pitch cut after 12,545 beats (row 98, beat 1), then a whole band of squares at the input rate, with ``result_tready`` low for 2,304 cycles from the first record offered 40 rows after that band's first blurred row; after another reset, a blank band cut at a random beat of rows 60 to 63, then a band of squares at the input rate; after each of two more resets, three bands of 2 x 2 squares at a five-pixel pitch at the input rate, with ``result_tready`` low from 100 (then 80) rows after band 0's first blurred row to band 2's input row 12, then a pause of 2,304 cycles and two bands of shapes with 40 target edges each; band 2 has 40 target edges, sent in its row 128, and in the first of the two segments band 2's start cuts band 1 after six beats
     - OVERRUN in the stalled band, the next band exact; one BAND_MISMATCH for the grid of band 7, and band 1 still gets its own grid (no NO_BACKGROUND); the band after the overrun band exact, without OVERRUN; the band after the squares' cut exact, without OVERRUN, since the stall is the one that the FIFO covers; the blank band's cut is in a gapless segment, so the band after it must read BAND_CYCLES 32,768 and FIFO_PEAK 1 word; after the long stalls, one OVERRUN and one BAND_END for each of bands 0 to 2 except the cut band 1, which gives FRAMING (row 0, beat 6) and BAND_END, with row 0 in the OVERRUN of a band that overruns at its first word, bands 3 and 4 exact under their own numbers, with a BAND_MISMATCH under band 3 for each edge of band 2, and BANDS_DONE 5
   * - ``+test=one_band``
     - one band, then flush rows; features that cross the band border; after a reset, at the input rate, a band of 2 x 2 squares at a four-pixel pitch from column 5 with target edges on the squares of its right half, then a band of two-pixel lines at a four-pixel pitch (lane 1 takes 122 crossings a row) with 16 target edges on their left sides from row 4 to 251; after another reset, at the input rate and without a grid, seven two-pixel lines from column 21 with 14 target edges on their sides, whose crossings all go to lane 0, and twelve lines from column 200 without edges, so that lane 1's first crossing of each row passes every entry and its next 23 come one a cycle
     - every record leaves, including BAND_END; two gapless segments, every record
   * - ``+test=ring_spacing``
     - frames to the node closer than eight ring cycles
     - the dropped-write flag is set, reads over the ring
   * - ``+test=probe``
     - three bands of a smoothed random field, each with its own bank (narrow, wide and saturating blur, strong backscatter), and single-row or single-column target edges that each catch exactly one crossing
     - every record; since each edge's worst EPE is one crossing's EPE, every blurred value beside a probed crossing is observed

Surviving mutants
-----------------

The sign-off's draw of the mended RTL is caught whole: 30 of 30 mutants and
20 of 20 in control logic. Two survivors of earlier draws, in the dose line
buffer's band-edge masking and the tracer's band-end condition, were shown
equivalent on the RTL of release 1.1; the band-end condition has since been
rewritten, and neither is in the current draw. A third, in the background
input, survived until the bench checked ``background_tready`` inside a grid.

Dropped grid in the background input. A grid whose first beat carries another
band number is dropped to its ``background_tlast``. The mutant holds
``dropping_next`` at 0 in ``ready_next``, so the drop pauses after the first
beat until the BAND_MISMATCH record has been taken. The pause is at least one
cycle and lasts as long as the result stream is stalled. It survived while the
interface gave no rule for ``background_tready`` once a grid had started. The
front end must not wait on the back end, so the interface now requires the rest
of a started grid to be taken as it is offered (Background stream), and the
grid monitor of the bench checks this in every run.

The overrun case drops the grid of band 7 about 1,000 cycles into its result
stall. In a scratch copy of the bench that printed the record handshake, the
grid's eight beats were taken in cycles 3,124 to 3,131, while its record waited
behind the full output FIFO until cycle 5,148, after the stall had ended. Band
1's grid followed in the next cycle, and band 1 gives no NO_BACKGROUND.

We checked that the monitor fails a design with this fault, both with
``dropping_next`` replaced by ``(dropping_next & record_free)`` in a scratch
copy of rtl/epc_background_input.sv and with the sign-off's own mutant switched
on in its mutation bench. In both, core_reset fails at the first stale grid
after its reset and overrun at the grid of band 7. The other ten runs pass with
the scratch copy.

.. code-block:: text

   BENCH FAIL background_tready low in cycle 25610 before beat 1 of the grid of band 2, whose beat 0 was taken in cycle 25609
   BENCH FAIL background_tready low in cycle 3125 before beat 1 of the grid of band 7, whose beat 0 was taken in cycle 3124

The mutation run stops at the first failing run and counts the mutant as caught
by core_reset. Every run passes on the design as it is.
