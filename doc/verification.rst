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
them fails.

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
the number of beats in bits 19:0, 4 (expected.hex only) the records of this
segment are not compared, 5 (expected.hex only) the band in bits 7:0 of this
segment overruns and its records are not compared, 6 (expected.hex only) the
band in bits 7:0 is cut by the next band's start, 7 (expected.hex only) the
bands of this segment arrive without gaps, 8 (expected.hex only)
``result_tready`` is low for the number of cycles in bits 39:20 from the gray
beat in bits 19:0 of this segment.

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

A band cut by the next band's ``gray_tuser[0]`` is blank in every case, so it
prints nothing and the model gives it its FRAMING record alone. The interface
leaves open whether such a band gives BAND_END or NO_BACKGROUND, so the bench
ignores those two records of it and bit 2 of ERROR_FLAGS, and does not read
BANDS_DONE in its segment. The band before a band cut in its first rows may end
once the band after the cut has started. The model lets a held edge reach the
queue once the gray stream has passed the held beat, and takes the lanes to
finish row r of a band at the end of its input row r + 4.

In a gapless segment the bench reads BAND_CYCLES, FIFO_PEAK and ERROR_FLAGS over
the ring after each BAND_END. BAND_CYCLES must read exactly 32,768, FIFO_PEAK
one word, which is the fill of a back end that never stalls, and the overrun
flag must be clear.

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

Runs are selected by plusargs, at most twelve, together under 40 seconds.

.. list-table::
   :header-rows: 1

   * - run
     - case and stimulus
     - checks
   * - ``+test=workload``
     - two dense bands back to back, then four flush rows; no gaps, no backpressure
     - every record; FIGURE dense_overruns, FIGURE dense_pixels_per_kcycle (65,536,000 / BAND_CYCLES, the lower of the two bands, read over the ring at each BAND_END), FIFO_PEAK; a gapless segment, since gapless rows must pass at two pixels per cycle
   * - ``+test=random``
     - random patterns over three bands, gaps on every input stream, random ``result_tready``, over 256 edges so the queue wraps
     - every record
   * - ``+test=core_reset``
     - a core reset in mid-band, an access in the first cycle after it, stale grids and edges sent again; after another reset, at the input rate, band 0 cut after 511 beats, band 1 whole, band 2 cut after 44 beats and band 3 whole, with every grid sent at the start and band 3's edges sent after its first blurred row
     - records after the reset, BAND_MISMATCH for the stale ones, ready outputs low in reset; FRAMING for each cut band, and bands 1 and 3 exact with their own numbers and grids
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
     - ``result_tready`` low for 3,000 cycles, then a clean band; between the grids of bands 0 and 1 a grid of band 7, held back to gray beat 3,072, about 1,000 cycles into the stall, when the output FIFO is full; after a reset, two bands of 2 x 2 squares at a five-pixel pitch at the input rate, with ``result_tready`` low for 5,000 cycles from blurred row 2 of band 0; after another reset, a blank band cut at a random beat of rows 60 to 63, then a band of squares at the input rate
     - OVERRUN in the stalled band, the next band exact; one BAND_MISMATCH for the grid of band 7, and band 1 still gets its own grid (no NO_BACKGROUND); the band after the overrun band and the band after the cut band exact, without OVERRUN
   * - ``+test=one_band``
     - one band, then flush rows; features that cross the band border; after a reset, at the input rate, a band of 2 x 2 squares at a four-pixel pitch from column 5 with target edges on the squares of its right half, then a band of two-pixel lines at a four-pixel pitch (lane 1 takes 122 crossings a row) with 16 target edges on their left sides from row 4 to 251
     - every record leaves, including BAND_END; a gapless segment, every record
   * - ``+test=ring_spacing``
     - frames to the node closer than eight ring cycles
     - the dropped-write flag is set, reads over the ring
   * - ``+test=probe``
     - three bands of a smoothed random field, each with its own bank (narrow, wide and saturating blur, strong backscatter), and single-row or single-column target edges that each catch exactly one crossing
     - every record; since each edge's worst EPE is one crossing's EPE, every blurred value beside a probed crossing is observed

Surviving mutants
-----------------

Two mutants of the sign-off's draw survive every run, and neither can change
any port. The README lists them. A third, in the background input, survived
until the bench checked ``background_tready`` inside a grid, and is now caught.

Band-edge masking in the dose line buffer. For each beat the line buffer
forms the nine vertical taps of one output row and sets to zero every tap that
belongs to another band. For output rows 0 to 3 these are the taps above row 0,
and for rows 252 to 255, which leave with the first four rows after the band,
the taps below row 255. Output rows 4 to 251 keep all nine taps. A band restarted
in mid-row reads one word before its write lands, and its taps from that word
are masked in the same rows. The mutant gives a masked tap the value 4 instead
of 0, so it changes the vertical blur's output in rows 0 to 3 and 252 to 255
only. The horizontal blur and the backscatter work within a row, so only the
printed values of those rows change. The crossing unit forms foreground only
in the inner window (rows and columns 4 to 251). A row crossing joins two
pixels of one row inside it, and a column crossing joins a row of 5 or more to
the row above. No crossing, foreground bit, label, match or record therefore
reads a printed value outside the window, and no count, valid, FIFO fill or
register depends on a pixel value. The same holds for the horizontal blur's
column masking, which changes columns 0 to 3 and 252 to 255 only. Both are
equivalent for every setting and every stream.

Band end in the tracer. BAND_END may leave once the closure of row 255 is done,
the band's last pair (row 255, beat 127) has been taken and no record of the
band waits. The mutant drops the second condition, which matters only if the
closure can finish before that pair is taken. Closure of a row starts when the
pair at beat 125 (column 251, the last that can be foreground) is taken. The
row-end flag is set a cycle later and the closure arms a cycle after that, so
row 255 closes no earlier than three cycles after beat 125 is taken. Pair 127
is taken two cycles after pair 125, and both flags are then set in the same
cycle, because the crossing pipeline can neither stop nor starve between the
two:

* The tracer holds a pair only at beats 2 to 125, or when the pair can start a
  feature, and row 255 has no foreground.
* A lane stall comes from the pair in the last stage, four pairs behind the
  tracer. For row 255 that pair holds no crossing (the row is outside the
  window) and no row-end token, which rides on pair 127.
* Pairs 124 to 127 of row 255 take pixels 65,528 to 65,535 of the band, and
  pairs 125 to 127 all come from the band's last FIFO word (nine pixels a word).
  Once pair 124 has left, the other three are ready. The crossing unit's input
  ready is the inverse of its skid flag, so a waiting pair is taken in the
  first cycle that the pipeline moves, and the FIFO reloads its output
  register in that cycle.

Both flags are cleared together when BAND_END is taken. A monitor in the
tracer during all twelve runs saw both set in the same cycle in every band.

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
