Orcas-EPC plan
==============

Orcas-EPC checks the printed edges of one rasterizer channel against the target
layout. Gray levels arrive at two pixels per cycle, are turned into dose,
blurred by the resist model, thresholded into contours, and every contour
crossing is compared with the active target edges. The block reports the worst
edge placement error (EPE) of every target edge, the features that printed
wrongly, and any overrun. The chip has eight of these blocks, one per
rasterizer channel. ``orcas_epc`` is one flat ASAP7 block closed at 1.0 GHz.

This note is the specification. Ports, registers and records are in
doc/interface.rst, and the findings of the plan's review in
doc/design_review.rst.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - gray input
     - ``epc_pixel_input``
     - AXI4-Stream slave, beat and row count, band and flush marks, bank capture
   * - render
     - ``epc_render``
     - gray level to 8-bit dose
   * - dose line buffer
     - ``epc_dose_line_buffer``
     - eight dose rows in two 128x64 two-port macros, band-edge masking
   * - vertical blur
     - ``epc_vertical_blur``
     - 9-tap pass on dose, rounded to 12 bits
   * - horizontal blur
     - ``epc_horizontal_blur``
     - 9-tap pass, rounded to 14 bits
   * - background input
     - ``epc_background_input``
     - AXI4-Stream slave, two grids buffered
   * - backscatter
     - ``epc_backscatter``
     - bilinear background, times the ratio, saturating add
   * - blurred-row FIFO
     - ``epc_row_fifo``
     - two 256x128 single-port macros, 18 rows, overrun handling
   * - tracer
     - ``epc_tracer``
     - threshold, labels, merges, feature table, OPEN and EXTRA
   * - crossings
     - ``epc_crossing``
     - row and column crossings to 1/16 pixel, previous row in a 128x64 two-port macro
   * - edge queue
     - ``epc_edge_queue``
     - AXI4-Stream slave, 256-entry queue in a 256x64 single-port macro, loader
   * - edge file
     - ``epc_edge_file``
     - ``EDGE_ENTRIES`` sorted entries, eight read ports, load port, four worst-EPE ports, retirement
   * - EPE lanes
     - ``epc_epe_lane`` (x4)
     - crossing queue, position compare, nearest entry, EPE
   * - result output
     - ``epc_result_output``
     - record arbiter, 16-entry FIFO, AXI4-Stream master
   * - ring node
     - ``epc_ring_node``
     - ring stage and request register in the ring domain
   * - configuration
     - ``epc_config``
     - two register banks, commit, status
   * - wrappers
     - ``epc_sram_2p_128x64``, ``epc_sram_1p_256x128``, ``epc_sram_1p_256x64``, ``epc_clock_gate``, ``epc_synchronizer``, ``epc_reset_synchronizer``
     - macros, ICG cells, two-flop synchronizers

Geometry and rates
------------------

Pixels are 10 nm. A band is 256 x 256 pixels, sent as 256 rows of 128 beats of
two pixels, so one row takes 128 cycles and one band 32,768 cycles. Positions
are in 1/16 pixel with pixel centres at multiples of 16.

The blur reaches four pixels in each direction. Pixels beyond the band read as
zero dose, so the four outer rows and columns of a band would print as if the
pattern stopped there. We therefore take contours, crossings and EPE only from
the inner window, rows 4 to 251 and columns 4 to 251, where all 81 taps read
real dose. Pixels outside it are below the threshold by definition. The host
lets neighbouring bands overlap by eight pixels, so every pixel of the layout
lies in some band's inner window. A feature that touches the window's border is
reported OPEN.

The whole pipeline takes two pixels every cycle, the tracer included. Only a
full lane queue or a full output FIFO stalls the back end, and the blurred-row
FIFO absorbs such stalls. In ordinary operation the back end never stalls, so
the FIFO's long-run fill stays at its pipeline depth.

Render
------

For a gray level g, with table entry t = GRAY_TABLE[g] and s = SCALE (unsigned
1.7)::

    dose = min(255, (t * s + 64) >> 7)

This rounds half up and saturates.

Blur
----

The blur is one separable, symmetric 9-tap kernel with coefficients c0 to c4
(unsigned 0.12) for tap offsets 0 to 4. The coefficients need not sum to one,
so both passes saturate.

Vertical pass, for blurred row o and column x, with d(r) the dose of row r::

    sum_v = c0 d(o) + sum over k = 1..4 of ck (d(o-k) + d(o+k))
    v(o, x) = min(4095, (sum_v + 128) >> 8)          unsigned 8.4

Horizontal pass::

    sum_h = c0 v(x) + sum over k = 1..4 of ck (v(x-k) + v(x+k))
    h(o, x) = min(16383, (sum_h + 512) >> 10)        unsigned 8.6

Rows and columns outside the band read as zero. Each pass adds the symmetric
pairs first and then sums five products in one carry-save tree with a single
fast adder at the end (Computer Arithmetic: Principles, Architectures, and VLSI
Design, sections 4.4 and 4.5 for the carry-save tree and 4.3 for the final
parallel-prefix adder).

Blurred row o of band b is produced when input row o + 4 arrives. Rows 252 to
255 of a band are therefore produced while the next band's rows 0 to 3 arrive,
or while the four flush rows arrive. After a core reset and after flush rows no
earlier band exists, and the first four input rows of the next band produce no
output.

A band start that does not follow row 255 of a band cuts that band short, and
the rest of it, its last four blurred rows included, is never produced. A band
that is cut before its row 4 has produced nothing of its own. In the cycle of
the cut, which produces nothing either, the dose line buffer sends one beat of
zero dose as that band's row 0, so that the band still reaches the backscatter
and the back end with its grid and its band number.

In the cycle of a cut the dose line buffer also raises a cut mark, which the
later units carry behind the cut band's last beat. The horizontal blur then
pushes its held beats on at once with idle cycles, as it does at the end of a
row, and the columns past the cut read as zero, like columns outside the row.
The cut band's last pixels therefore never take the next band's first pixels
as their right neighbours.

Backscatter
-----------

The grid of a band gives b(i, j), cell row i and cell column j, unsigned 8.4,
sampled at pixel (32 + 64 i, 32 + 64 j). For a pixel coordinate p the cell
index and weight are::

    p < 32:         n = 0, f = 0
    p >= 224:       n = 3, f = 0
    otherwise:      n = (p - 32) >> 6, f = (p - 32) & 63

with n + 1 clipped to 3. With (ny, fy) from the row and (nx, fx) from the
column::

    row_j = (64 - fy) b(ny, j) + fy b(ny + 1, j)
    B     = (64 - fx) row_nx + fx row_(nx+1)           unsigned 8.16
    add   = (B * RATIO + 2^19) >> 20                   unsigned 8.6
    value = min(16383, h + add)

Threshold and crossings
-----------------------

A pixel is foreground when it lies in the inner window and its value is at or
above THRESHOLD. A crossing lies between two neighbouring pixels of the inner
window of which exactly one is foreground: a row crossing between (r, c) and
(r, c + 1), a column crossing between (r - 1, c) and (r, c). With E0 the value
of the first pixel (left or upper) and E1 that of the second::

    q = trunc(16 (T - E0) / (E1 - E0))        0 to 16, as |T - E0| / |E1 - E0|
    row crossing:     x = 16 c + q            on row r
    column crossing:  y = 16 (r - 1) + q      on column c

The quotient comes from a five-step restoring division, one step a pipeline
stage (Computer Arithmetic: Principles, Architectures, and VLSI Design, section
7.2). At most two row and two column crossings arise in a cycle. The row crossing
between columns 2k and 2k + 1 goes to lane 0, that between 2k + 1 and 2k + 2 to
lane 1. The column crossing of an even column goes to lane 2, of an odd one to
lane 3. Each crossing carries the label of its foreground pixel.

Tracer
------

The tracer labels foreground pixels in raster order with 4-connectivity (left
and upper neighbour). Labels are 6 bits. The feature table holds, for each
label, its parent, the first row and column of the feature, a matched flag and a
boundary flag. A lookup is one level deep: a merge redirects every entry whose
parent is the merged label in the same cycle, so the parent of any label is a
root.

For each foreground pixel, with U the root of the upper neighbour's label and L
the root of the left neighbour's label (each only where that neighbour is a
labelled foreground pixel):

* Neither: the pixel takes the lowest free label, which becomes a new root with
  the pixel as its first pixel. If no label is free, the pixel stays
  unlabelled, one TABLE_FULL record is written, and no further labels are given
  out in that band.
* One of them: the pixel takes it.
* Both and equal: the pixel takes it.
* Both and different: the higher-numbered root is merged into the lower one,
  which takes the OR of both matched and boundary flags and the earlier first
  pixel in raster order. The pixel takes the lower root.

An unlabelled foreground pixel counts as background for its neighbours. A pixel
on the inner window's border (row 4 or 251, column 4 or 251) sets its root's
boundary flag. A lane that matches a crossing sets the matched flag of the
crossing label's root.

Closure. At the end of row r + 1 the tracer waits until all four lanes have
finished row r. Rows 252 to 255 hold no crossings, so the closures of rows 253
to 255 wait only for row 251. Every root that has no pixel in row r or row r + 1 then
closes: it is reported OPEN if its boundary flag is set, else EXTRA if its
matched flag is clear, else not at all. Its label is free at once, and a pair
that takes it before the record has left waits for the record (Labels below). Rows 252 and 253 hold no foreground, so every feature of a band has
closed at the end of row 253. BAND_END follows their records once the band's
last pixel pair has reached the tracer, the lanes have finished row 255 and the
edge file has written the records of its last retirement. The tracer then
reports the band as done to the configuration's status.

Merged labels. A label merged during row r is freed at the end of row r + 1.
Pixels of row r stored before the merge still carry it, and row r + 1 reads
them through the parent table; the crossings that carry it belong to rows up to
r, which the lanes have finished by then. Merged labels are therefore free
again one row after their merge. A lane's match on a label that has been merged
since its crossing left is late, and the tracer resolves it to the label's root
in the next few cycles. The closure at the end of row r + 1 waits for the late
matches of the labels merged during row r, which it frees, but not for those of
labels merged during row r + 1, whose roots have pixels in that row and stay
open. A match that lands near the end of the row of its label's merge therefore
does not hold the next row. In the row after a merge each merged label is
one label fewer for new features, so TABLE_FULL can come with 64 or fewer
features open (62 bars, a U-shaped feature merged in row 40 and a new feature
in row 41 give it).

Labels freed at the end of a row are free for the next row. The model follows
the same rule, so label numbers, TABLE_FULL and the order of EXTRA and OPEN
records agree exactly. A freed label whose EXTRA or OPEN record is still
pending counts as free. A pair that takes it waits until the record leaves,
which may be in the same cycle, because the new feature writes the label's
flags one cycle and its first pixel two cycles later. Records leave in label
order, one per cycle while the result output takes them, and labels are taken
in the same order at most one per cycle, so in ordinary operation no pair
waits.

Edge file
---------

Each target edge has a row window [S, E] in which crossings may match it. With
D = MATCH_DISTANCE::

    vertical:    S = first,                    E = last
    horizontal:  S = max(0, (y - D) >> 4),     E = min(255, ((y + D) >> 4) + 1)

An entry holds the position, first and last pixel, ID, orientation, S, E, the
worst EPE and a matched bit. Valid entries are kept sorted by orientation
(vertical first) and then position, ties in load order. Free slots may lie
anywhere between them.

Load. The loader takes the queue's head when the lanes have finished row
max(S, 4) - 4 of the edge's band and no entry is retiring. It writes the edge
at its sorted place k, the index of the first valid entry that sorts after it.
If a free slot exists at or above k, the entries from k up to the lowest such
slot move up by one and the edge goes to k. Otherwise the entries between the
highest free slot below k and k - 1 move down by one and the edge goes to
k - 1. A full file drops the edge with a FILE_FULL record. The loader takes at
most one edge per cycle.

Retire. When the lanes have finished row r, every entry with E <= r retires,
and at row 251 every entry does. An edge that loads after that, because its S
is 255 or because it reached the queue's head late, retires at the first later
row with E <= r, at the latest row 255. Retiring entries write their EDGE or
MISSING records in index order, one per cycle, and free their slots as they
go. The next band's edges load only once its row 0 has been finished by the
lanes, so entries of two bands never share the file, and a dense band needs at
most 16 entries.

Timing rule for the model. After the lanes finish row r: first retire, then
load every queued edge of the current band with max(S, 4) - 4 <= r, in order.

EPE lanes
---------

A lane takes one crossing per cycle from its eight-deep queue, and a row-end
token from the crossing unit after each row. A token takes one cycle.

An entry is eligible for a crossing of row r when it is valid, has the lane's
orientation, and S <= r <= E. A horizontal entry must also cover the crossing's
column c (first <= c <= last).

Vertical lanes (0 and 1) take, for a crossing at x, p as the last eligible
entry at or below x and q as the next eligible entry after p, either of them
none where no such entry exists. The edge file keeps its vertical entries in
position order and gives the lanes every entry's position. As a crossing leaves
the queue, the lane compares x with all of them and registers the entries at or
below x. In the next cycle p is the highest eligible entry of that set and q
the lowest eligible entry outside it, read through the lane's two ports. So
every crossing takes one cycle, whatever the number of entries it passes, and
the lane takes one crossing a cycle.

Horizontal lanes (2 and 3) split the horizontal entries at y = 16 (r - 1). The
edge file compares every entry's position with each horizontal lane's split,
and the lane registers the entries below it as passed. For each crossing, p is
the last eligible entry below the split and q the first eligible entry at or
above it, so every crossing takes one cycle.

Both kinds of lane resolve a crossing in two stages, a compare stage that
registers a mask of entries and a selection stage that reads p and q, with no
multicycle or false path. A load or move of entries between the two stages
moves the mask's bits with them. The eight read ports are p and q of each lane.

Match. With dp = \|key - pos(p)\| and dq = \|key - pos(q)\|, where key is x or y,
the nearer entry wins and p wins a tie. The crossing matches that entry if the
distance is at most D. Then::

    EPE = key - position

which lies within plus or minus D, so it always fits its 12 bits, and the lane sends the entry's index and the EPE to the entry's worst-EPE port,
and the crossing's label to the tracer. A column crossing whose foreground
pixel is the upper one carries that pixel's stored label resolved through the
parent table when the crossing is made. An unmatched crossing changes nothing.
The entry keeps the EPE of largest magnitude, and of two equal magnitudes the
positive one, so the result does not depend on the order in which the lanes
report.

With target edges at least two pixels apart along any row or column, p and q
are the two nearest eligible entries, so the nearest edge is always found.

Blurred-row FIFO
----------------

A word holds nine 14-bit pixels in bits 125:0 (pixel 0 lowest) and the
band-start bit in bit 126. Bit 127 holds the band's bank in a band's first word
and is 0 in the other words of a band, except in a closing word (below). Each
band starts a new word, and the last word of a whole band holds 7 pixels. Words
alternate between the two macros by address bit 0, so each macro sees one write
and one read every nine cycles. The 512 words hold 4,608 pixels, 18 rows.

When a word must be written and the FIFO is full, the writer drops it and every
later word of that band, and writes one OVERRUN record. Records of an overrun
band are not defined. A band's first word is not dropped but held in the
staging word, and the band's OVERRUN record gives row 0.

The writer ends a cut band with a closing word, which has bit 127 set, bit 126
clear and the number of the band's pixels in it in bits 115:112. Slot 8 is free
for the count, since a cut band's last word holds at most eight pixels. On the
cut mark the writer makes its staging word the closing word, or an empty
closing word with a count of 0 when the band's pixels end at a word border. A
band whose pixels all lie in its first word, fewer than nine and all in row 0,
writes that word as it stands and then an empty closing word, and the reader
sends the whole word as row 0, which lies outside the inner window. The band
before a band cut in its first rows gets no cut mark of its own, and the next
band start makes its staging word, if it holds pixels, the closing word. These
words are written once every earlier word has been read from the macros, or
at the next band start if that comes first. The reader needs them only after
those words, and the wait keeps the fill at its pipeline depth.

A word that waits in the staging word, a held first word or one of these
words, is never dropped. A band that starts while that word still finds the
FIFO full, while earlier lost bands wait, or while both OVERRUN record places
are taken is lost whole and gives an OVERRUN record at row 0. Its beats leave
the staging word alone. The writer counts lost bands, up to 65,535 in one
stall, which is 2.1 s at the full input rate. Once the waiting word is
written, it writes one band-start word of zero pixels for each lost band, in
band order, with the bank of the last lost band, and makes the band's OVERRUN
record as it writes the word. It writes such a word only while a record place
is free, so no OVERRUN record is lost, and no band starts as usual before
every lost band's word is written. The reader takes such a word like any
band's first word that the next band start follows. So every band reaches the
back end with its number and its BAND_END, whatever the FIFO's fill at its
start or at the next band start.

The reader skips the rest of a band that has lost it to a cut or an overrun. It
starts the skip when it reaches the count of a closing word, when the word after
the current one is an empty closing word or the next band's first word, when it
meets the next band's start inside a band, or when it finds the FIFO empty while
the writer drops and has no word or lost band waiting. It then sends empty
pairs at those of beats 124 to 127 of the current row that are still to come
and at beats 124 to 127 of rows 252 to 255, and nothing for the positions
between. A closing word is dropped from the
prefetch while the reader skips. Each pair carries its row and beat. The
crossing unit takes an empty pair as lying outside the inner window, so the lost
rest adds no pixel, crossing or feature. The one exception is a pair split by an
overrun between its two pixels: it goes on as a whole pair with the lost pixel
at 0, which can make a crossing against the last written pixel. The tracer ends
each of these rows as usual, so every feature of the band closes and is
reported, and BAND_END follows at row 255. A row needs four empty pairs. The
tracer holds the first pair of the next row until the lanes have finished the
row before the current one, or row 251 in rows 253 to 255, and the row-end token
of that row leaves the crossing unit only when the pair five places behind it
reaches the tracer.

The jump to row 252 is sent to the edge file ahead of the row-end token of the
last row before it, and the edge file counts that token as row 251. Every entry
then retires, and no further edge of the band is loaded. Its edges still in the
queue are dropped with a BAND_MISMATCH record once the back end has moved on.
The edge file holds the jump until that token is done, and the reader makes no
further jump in the meantime.

The closing word reaches the reader a few cycles after the cut, while the next
band's first four input rows give the FIFO nothing. The skip takes 35 to 55
cycles, the longer ones when the lanes still hold crossings of the cut row, so
it ends before the next band's first word arrives. That also holds for the two
skips after a band cut in its first four rows, which also cuts the tail of the
band before it. After a cut the fill is back at its pipeline depth when the
next band arrives, and that band and the ones after it pass the tracer at one
pair a cycle. Only bands cut within 55 beats of their starts, one after
another, can leave their words in the FIFO above the pipeline depth, since the
back end takes up to 55 cycles to end each of them. doc/interface.rst (Result
stream) states what that takes from the stall cover.

Compared with a rest of zero pixels, the records differ in two ways: the band's
last pixels make no crossing against the lost rest, and an edge that had not
been loaded gives BAND_MISMATCH instead of MISSING.

Configuration banks
-------------------

The gray input takes the committed bank at each band's first beat. The bank bit
travels with the band's pixels through every stage and in the band's first FIFO
word, and ``epc_config`` returns each stage the fields of the bank that it
names. So every stage switches at its own band start.

Ring handshake
--------------

The ring node keeps the ring stage, a request word (operation, address, data)
and a request bit in the ring domain. The request bit crosses to the core
domain on a two-flop synchronizer, and the core's acknowledge comes back on
another. The word is stable from before the request rises until the
acknowledge falls, so the core samples it as held data. A four-phase round trip
takes about two ring cycles and six core cycles, under the eight-cycle spacing.
A read returns its byte in a core-domain register that is held until the
acknowledge falls, and the ring node captures it when the synchronized
acknowledge rises.

The core reset leaves the request synchronizer and the read byte alone, and
lets the acknowledge fall but never rise. A request that the core carried out
before the reset therefore finishes its handshake with the byte that it read,
and a request still pending is carried out after the reset.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - note
   * - ``clk``
     - ``clk``
     - 1.000 ns
     - enters at the southeast corner
   * - ``ring_clk``
     - ``ring_clk``
     - 8.000 ns
     - asynchronous to ``clk``

Modes are ``func`` (``scan_en`` = 0) and ``shift`` (``scan_en`` = 1, both
clocks at 5.000 ns from the tester). Uncertainty is 30 ps for setup and 8 ps
for hold, and OCV is 5% early and late, in every mode.

``rst_n`` and ``ring_rst_n`` each pass a two-flop reset synchronizer with
asynchronous assertion. All other flops use the synchronized reset
synchronously, because ASAP7 scan flops have no asynchronous reset. The stream
ready outputs are gated with the synchronized reset, so they fall as soon as
the reset asserts.

Clock gates (ICGx1_ASAP7_75t_L behind ``epc_clock_gate``, split and resized in
the layout, test enable from
``scan_en``) sit on every register group with a natural enable: pipeline
stages, configuration banks, edge-file entries, the feature table and the FIFO
staging.

Full scan uses 16 chains balanced to within one flop, on SDFH flops. The ring
flops sit at the head of one chain behind a DLLx1_ASAP7_75t_L lockup latch. No
chain ends on a synchronizer's first stage.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - role
     - accesses per cycle
   * - ``u_dose_a``, ``u_dose_b``
     - fakeregfile_128x64
     - 8.36 x 33.6
     - dose rows r-1..r-4 and r-5..r-8, two pixels a column pair
     - 1 read, 1 write
   * - ``u_fifo_0``, ``u_fifo_1``
     - fakeram_256x128
     - 16.72 x 84.0
     - blurred-row FIFO
     - 1 access
   * - ``u_previous_row``
     - fakeregfile_128x64
     - 8.36 x 33.6
     - previous row's values and labels
     - 1 read, 1 write
   * - ``u_edge_queue``
     - fakeram_256x64
     - 16.72 x 42.0
     - target-edge queue
     - 1 access

The kit's fakeregfile_128x64 model has the wrong ports and its fakeram models
OR each write into the old word, so the project has its own models of all three
macro types (tb/models). Read data is captured in the cycle after the read, and
a macro's output holds until its next read.

Floorplan
---------

The core is a 3:2 rectangle (width to height) at 52% starting utilization,
counting cells and macros. The macros take 4,354 um2 (three 8.36 x 33.6, two
16.72 x 84.0 and one 16.72 x 42.0). With the planned 8,200 um2 of cells the
core is::

    area   = (8,200 + 4,354) / 0.52 = 24,142 um2
    width  = sqrt(1.5 x 24,142)     = 190.3 um
    height = width / 1.5            = 126.9 um

The flow derives the outline again from the synthesized netlist's area in the
same way, and runs/ records the figures of each run.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 227063d. From here on an RTL change needs a
reason from a report, a review or a failing test. The frozen netlist (flow
synthesis of that RTL) gives the outline. Each DFFHQN flop is counted at the
area of the SDFH flop that replaces it::

    standard cells                9,344.0 um2
    scan swap of 10,832 flops       789.7 um2
    macros                        4,353.9 um2
    total                        14,487.6 um2

    core at 52% and 3:2         204.4 x 136.3 um
    height on the 2.16 um grid  136.08 um (63 steps)
    width = 1.5 x height        204.12 um
    core area                   204.12 x 136.08 = 27,777 um2 (52.2%)
    die, 2.16 um each side      208.44 x 140.40 = 29,265 um2

The die outline is therefore 29,265 um2 (die_area_um2) and the core 27,777
um2. The 2.16 um step holds whole rows (0.27 um) and whole M4 tracks
(0.048 um), so a macro flush with the north edge has its pins on track.

The outline stays fixed after the RTL freeze. The mends after release 1.1 grew
the netlist to 14,697.9 um2, which would round to 64 steps and a die of
30,177 um2. The flow keeps 63 steps, and that netlist starts at 52.9%.

* Data flows west to east along the middle of the block. The dose macros
  stand flush with the west edge near mid-height, mirrored so that their pins
  face east toward the vertical blur. The gray and background input registers
  sit at the west pins above and below them.
* The two FIFO macros stand back to back, flush with the south edge in the
  middle of the core, ``u_fifo_0`` facing west toward the blur and
  ``u_fifo_1`` facing east toward the crossings. ``u_previous_row`` stands east
  of them by the crossing logic, flush with the south edge.
* The edge queue stands flush with the north edge east of centre, below the
  ``edge_*`` pins, and clear of the FIFO columns in x, since the two macro
  heights (84 and 42 um) nearly fill the core height. The edge file and the
  lanes sit between the queue and the previous-row macro, and the result
  output at the east edge.
* Every macro is flush with an edge or at least 14 um from it, so that no
  short row goes without taps, and has a halo for its pin-side buffers.
* Signals route on M2 to M7, and no supply strap stands there. The power
  grid has followpin rails on M1 and M2, M9 straps of 2.0 um in pairs at a
  6 um pitch, M8 straps of 0.22 um over every rail, and a core ring on M8 and
  M9, which are the block's supply pins. Each rail reaches every M9 strap of
  its net that crosses it by a via stack two cuts wide. pdngen builds no such
  stack once M8 straps are in its grid (PDN-0179), so the M8 straps are
  drawn after it (flow/scripts/pdn_m8.tcl). They run across the macros too,
  with gaps beside the other net's macro stacks, and carry current across to
  the macros' stacks (runs/11). Each macro sits under one whole VSS and VDD
  pair of M9 straps, and its M4 bars reach those straps by stacks six cuts
  wide.

Clock tree
----------

The clock enters at the southeast corner. One SLVT BUFx12 at the pin drives
the trunk to the stock builder's root buffer near the core centre, and the
builder's tree of SLVT BUFx12 reaches the clock gates and the ungated
registers, with clock wire estimated on M5. The targets are 350 ps of
insertion delay and 80 ps of skew at the slow corner.

About 93% of the registers sit behind 388 clock gates, most with 16 registers
or fewer and the largest with 237. The builder would hang a tree of two or
three levels below every gate and then delay the ungated registers by up to
six buffers to match, which gave 499 ps of insertion. Instead, the flow splits
each gate by location into copies of at most 16 registers, each with the
gate's own enable and test enable, and builds no tree below any gate. An SLVT
ICGx4 then drives its group directly in about 40 ps.

The builder's own tree for the ungated registers ran branch nets of up to
144 um and leaves of up to 74 um, whose far flops arrived late and, once
routed, saw up to 85 ps of clock slew at TT. The flow therefore rebuilds that
tree below the builder's root. It halves the flops by location until each
leaf has at most 16 flops within 40 um, quarters the leaf buffers the same way
for two levels above them, and places each buffer at the centre of its loads.
The ungated registers then arrive about one gate delay ahead of the gated
ones, and buffers in front of the root of their tree close that gap. Each
SRAM's clock pins hang on a buffer of their own beside the nearest leaf buffer
of either tree, so the macro is clocked with that leaf's sinks from a short
net. Skew counts every sink, registers and SRAM clock pins alike, and the
flow stops before global routing when the tree stage misses it.

The tree and trunk route on M4 to M7, the trunk and the tree's inner nets with
double width and spacing. runs/04_clock_tree_structure.rst has the trials
behind this structure.

Power
-----

The static IR drop is at most 3% per rail at the workload's power, with 2 mW
added for each SRAM macro. Sign-off feeds each rail at points on the M9 straps
on a 50 um bump pitch, not along the straps' whole length, so the figure
includes the drop in M9. In the chip the block's drop adds to the top level's,
so the chip's integration notes give this block's measured figure and the feed
assumption.

Spare cells
-----------

The base layers carry spare gates and flops, so that a later fix to the logic
can be made in metal alone. They are planned for fixes in general: one rule
sets the mix and the places for the whole block, and no unit is favoured.

Mix. The final netlist of route_87c5439 (release 1.1) holds 75,535 cells. By
function:

=====================  ======  =====
function               cells   share
=====================  ======  =====
AO, OA and their kin   15,426  20.4%
flip-flops             10,837  14.3%
AND and OR, 2 to 5      9,474  12.5%
buffers                 8,967  11.9%
NAND and NOR            8,198  10.9%
XOR and XNOR            7,462   9.9%
inverters               7,179   9.5%
MAJ                     4,613   6.1%
AOI and OAI             2,088   2.8%
clock gates             1,022   1.4%
tie cells                 269   0.4%
=====================  ======  =====

A fix most often changes a condition, a comparison or a select, and now and
then adds a state bit. Each cluster therefore holds 14 LVT gates and flops and
two tie cells:

* two NAND2x1 and two NOR2x1: any AND, OR or condition of two to four inputs,
  which with the inverters also stand in for the AND, OR and AO cells that
  make up a third of the netlist;
* two INVx1, for polarity, and one BUFx2, to repair a slew or add a delay
  where a fix lengthens a net;
* one AOI22x1 and one OAI22x1, the compact two-level forms of a condition;
* one AO22x1, a two-way select (a mux with both selects given);
* one XOR2x2 and one XNOR2x2, for comparisons and parity, a tenth of the
  netlist (the kit's XOR2x1 is larger and the flow uses the x2 cells);
* two SDFHx1, for new state bits. They are the block's own flop, so a new bit
  has the same timing as its neighbours and could later join a chain in metal
  through its SI and SE pins;
* two TIELOx1, one for the gates' inputs and one for the flops' pins.

MAJ cells are left out, since they come from the adders' carries, where a fix
would replace the adder rather than patch it. Clock gates are left out: a fix
that needs a gated clock uses a spare flop with a mux in front of it.

Amount. A cluster is two rows of 73 and 69 sites, 3.94 x 0.54 um, 2.07 um2 of
cells. The places below give 85 clusters on the release 1.1 floorplan, 1,360
cells and 176.0 um2, 1.6% of the 10,799 um2 of standard cells of route_87c5439
(runs/signoff.csv). The count follows from the reach rule, not from the area:
a cluster with one of each kind would meet the rule at 1.1%, and the second
flop, NAND2, NOR2 and inverter of each cluster are the cells that a fix uses
more than once.

Places. flow/scripts/spares.tcl places the clusters at the floorplan stage,
before the power grid and placement, in three steps:

1. a staggered grid over the whole core: in rows of targets 14 um apart, one
   target every 28 um, with alternate rows shifted by 14 um. Every point of the
   open core is then within 14 um (Manhattan) of a target. Each target takes
   the nearest free place for a cluster within 7 um; targets over a macro find
   none and are dropped;
2. one cluster beside the middle of each macro's pin edge, outside its halo;
3. further clusters at the row point farthest from any cluster, until no
   point of any row is more than 17.5 um from a cluster's centre.

The kinds sit at most about 2 um from their cluster's centre, so every
standard cell is within about 20 um of a spare of each kind.
scripts/spare_check.tcl measures that distance on the final database and fails
above 20.0 um. The grid covers the lanes and the edge file between them as it
covers every other unit.

In the crowded region of the lanes and the edge file a cluster takes 2.1 um2
of cells in about 400 um2 of core, half a percent of the area, and almost no
tracks. Its inputs reach the tie cells inside the cluster on M1 and M2, its
outputs are open, and nothing crosses it that would not cross a standard cell.
Global placement treats the clusters as fixed and spreads the logic round
them.

Connections. Every input of a spare gate is on its cluster's gate tie net, and
every pin of its flops (D, SI, SE and CLK) on the flop tie net. Outputs are
open. The gates and the gate tie cell are dont_touch from the power grid stage
on (the grid's global connection skips dont_touch cells, so it runs first). The flops and their tie
cell are not, since a dont_touch flop stops the tree builder (ODB-0370). A
flop whose clock pin is tied low is no clock sink: the tree builder and the
clock constraints never reach it, and the tree's insertion delay and skew do
not change. The spare flops are on no scan chain: stitching
(flow/scripts/scan_stitch.tcl) leaves out every flop whose clock pin is on a
tie net, and all their pins are tied. The 16 chains of 677 flops stay as they
are, and the shift mode's hand-off constraints hold the SE pins of the
chains' flops only.

Flow. The clusters are made at the end of the tap stage (2_3, TAPCELL_TCL,
by flow/scripts/spares.tcl), FIXED, so that global placement, the legalizer, the tree builder's buffer
placement and the repairs place other cells round them, and the power grid's
global connection reaches their supply pins. Floorplan's dead-logic removal
and tie repair run before that stage. Repair, resizing and buffer removal
leave the dont_touch gates alone. The flops have no timing path (a tied clock
and tied inputs) and no load, so nothing in repair touches them. The router
routes the tie nets, and fill fills round the placed spares. They appear:

* in the netlist as ``spare_<cluster>_<kind>_<n>`` instances with the tie nets
  ``spare_<cluster>_tie`` and ``spare_<cluster>_tie_dff``, their outputs
  unconnected;
* in the DEF as FIXED components, and in the GDS as the cells' layouts;
* in the abstract LEF not at all, since they have no port and lie inside the
  block's obstruction;
* in the Liberty models not at all, since they lie on no port's path.

Size
----

The plan counts about 7,000 flops and 51,000 placed cells, of which about
8,000 are clock-tree, repair and hold buffers. The macros have about 590 timed
inputs at about five hold buffers each. ``EDGE_ENTRIES`` (planned 20, accepted
16 to 28) moves the size most, by about 450 cells an entry. We set it from the
first synthesis and the buffer share measured at placement, and check it again
after the first clock tree. The design is never padded or cut to reach the
figure.
