Orcas-EPC interface
===================

Orcas-EPC is one channel of the mask writer's inline verification chip. It takes
the gray levels of one rasterizer channel, prints them through the resist model,
and compares every printed edge with the target edges that the host sends. This
note gives what is seen at the ports and registers, fully enough to verify from.
The arithmetic behind the records is in the plan (doc/plan.rst).

Ports
-----

Every data port is an AXI4-Stream interface clocked by ``clk``. A transfer
happens on a rising edge of ``clk`` where both ``tvalid`` and ``tready`` are high.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - south (southeast corner)
     - core clock, 1.000 ns
   * - ``rst_n``
     - in
     - 1
     - south
     - core reset, asynchronous, active low
   * - ``gray_tdata``
     - in
     - 8
     - west
     - two gray levels, bits 3:0 the even column, bits 7:4 the odd column
   * - ``gray_tvalid``, ``gray_tlast``
     - in
     - 1
     - west
     - beat valid, last beat of a row
   * - ``gray_tuser``
     - in
     - 2
     - west
     - bit 0 first beat of a band, bit 1 flush row (on every beat of it)
   * - ``gray_tready``
     - out
     - 1
     - west
     - high whenever the core domain is out of reset
   * - ``background_tdata``
     - in
     - 32
     - west
     - two background cells and the band number
   * - ``background_tvalid``, ``background_tlast``, ``background_tready``
     - in, in, out
     - 1
     - west
     - handshake, last beat of a grid
   * - ``edge_tdata``
     - in
     - 64
     - north
     - one target-edge record
   * - ``edge_tvalid``, ``edge_tlast``, ``edge_tready``
     - in, in, out
     - 1
     - north
     - handshake; ``edge_tlast`` is not used by the block
   * - ``result_tdata``
     - out
     - 64
     - east
     - one result record
   * - ``result_tvalid``, ``result_tlast``, ``result_tready``
     - out, out, in
     - 1
     - east
     - handshake; ``result_tlast`` marks the BAND_END record
   * - ``ring_clk``
     - in
     - 1
     - south
     - configuration ring clock, 8.000 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - south
     - ring reset, asynchronous, active low
   * - ``ring_in_data``, ``ring_in_frame``
     - in
     - 8, 1
     - south
     - ring bytes from the previous node
   * - ``ring_out_data``, ``ring_out_frame``
     - out
     - 8, 1
     - south
     - ring bytes to the next node, one ``ring_clk`` cycle later
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - south
     - scan chains; ``scan_out`` is 0 in the RTL and driven by the stitched chains in the netlist

Gray-level stream
-----------------

A band is 256 rows of 256 pixels. A row is 128 beats of two pixels, sent left
to right, and a band's rows are sent top to bottom. Pixel (r, c) of a band is
row r and column c, both counted from 0.

* ``gray_tuser[0]`` is high on the first beat of row 0 of every band.
* ``gray_tlast`` is high on beat 127 of every row.
* A flush row is 128 beats with ``gray_tuser[1]`` high. It belongs to no band
  and its data is ignored. After the last band of a stream the host sends four
  flush rows, which carry the band's last four rows through the vertical blur.
  A band that follows a band directly needs no flush rows.
* ``gray_tvalid`` may be low between any two beats. The block never lowers
  ``gray_tready`` outside reset, so the stream has no backpressure.

The block counts beats and rows itself. After a core reset it drops beats until
the first beat with ``gray_tuser[0]`` high. A ``gray_tlast`` or
``gray_tuser[0]`` that disagrees with the count gives one FRAMING record in that
band, and the count is kept. A ``gray_tuser[0]`` in the middle of a band starts
a new band at once, and the rest of the old band is lost. Its FRAMING record
belongs to the old band and carries the row and beat that the count expected.
Inside a flush row a ``gray_tlast`` or ``gray_tuser[0]`` that disagrees with
the count is ignored, with no record and no error flag.

A band that has lost its rest, by such a cut or by an overrun, still ends as a
band. Its features close and are reported, its loaded target edges retire and
its BAND_END follows, but the lost rest makes no crossing, except that an
overrun between the two pixels of a pair sends the lost one as 0. Its edges that have
not been loaded by then are dropped with a BAND_MISMATCH record (stream bit 1)
once the back end has moved on. A band cut before its row 4 reaches its first
blurred row at the cut, so it takes its grid, or gives NO_BACKGROUND, and its
band number like any other band.

Bands are numbered from 0 after each core reset, modulo 256.

Background stream
-----------------

Each band has a grid of 4 x 4 background cells of 64 x 64 pixels. A grid is
eight beats, sent cell row by cell row, two cells a beat.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 11:0
     - cell (i, 2k), unsigned 8.4 dose
   * - 23:12
     - cell (i, 2k+1), unsigned 8.4 dose
   * - 31:24
     - band number

Beat 2i+k carries cell row i and cells 2k and 2k+1. ``background_tlast`` is
high on beat 7. The block buffers two grids. It takes a grid only for the next
band number that it expects, counting from 0 after a core reset. A grid whose
first beat carries another band number is read and dropped to its
``background_tlast`` with one BAND_MISMATCH record (stream bit 0). A band whose
grid has not arrived by its first blurred row uses a zero background and gives
one NO_BACKGROUND record. A grid that completes after its band's first blurred
row is not used. It is dropped with one BAND_MISMATCH record if its first beat
also came after that row, and without a record otherwise.

The block may hold ``background_tready`` low before the first beat of a grid.
Once it has taken that beat, it takes every later beat of the grid in the cycle
that it is offered. ``background_tready`` stays high from the cycle after the
first beat's transfer until the transfer of the grid's ``background_tlast``,
whether the grid is kept or dropped and whatever the result stream does. A core
reset ends the grid, and while ``rst_n`` is low the reset rule below applies.

Target-edge stream
------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 11:0
     - position in 1/16 pixel (x of a vertical edge, y of a horizontal edge)
   * - 19:12
     - first pixel along the edge (row of a vertical edge, column of a horizontal edge)
   * - 27:20
     - last pixel along the edge
   * - 35:28
     - edge ID
   * - 36
     - orientation (0 vertical, 1 horizontal)
   * - 44:37
     - band number
   * - 63:45
     - reserved, 0

Pixel centres lie at multiples of 16 in these units, so pixel column c spans
16c - 8 to 16c + 8. A vertical edge at a pixel boundary therefore has a position
of 16c + 8.

The host sends each band's edges in order of their start row S (plan, "Edge
file") and assigns no slots. Edges go into a 256-entry queue. The queue's head
is loaded when the back end has finished row max(S, 4) - 4 of the edge's band.
Edges must be in the queue by then, or they may miss crossings. A head whose
band number is neither the back end's current band nor the next one is dropped
with a BAND_MISMATCH record (stream bit 1). A band without target edges lets
the next band's edges reach the head early, so the host sends the edges of
band b behind those of band b - 1, or, when band b - 1 has none, only after
the BAND_END of band b - 2. An edge that finds the edge file full is dropped
with a FILE_FULL record.

Target edges that cover one row (vertical) or one column (horizontal) must lie
at least two pixels apart, which every mask layout meets at 10 nm pixels.

Result stream
-------------

Every record is 64 bits: type in bits 63:60, band number in bits 59:52, and a
payload in bits 51:0 whose unused bits are 0.

.. list-table::
   :header-rows: 1

   * - type
     - name
     - payload
     - when
   * - 1
     - EDGE
     - 7:0 edge ID, 19:8 worst EPE (signed, 1/16 pixel)
     - a matched target edge retires
   * - 2
     - MISSING
     - 7:0 edge ID
     - a target edge retires with no matched crossing
   * - 3
     - EXTRA
     - 7:0 first column, 15:8 first row
     - a closed feature matched no target edge
   * - 4
     - OPEN
     - 7:0 first column, 15:8 first row
     - a feature touched the border of the inner window
   * - 5
     - OVERRUN
     - 7:0 row being written
     - the blurred-row FIFO was full; the rest of the band is dropped
   * - 6
     - TABLE_FULL
     - 7:0 column, 15:8 row
     - a new feature found no free label; once a band
   * - 7
     - FILE_FULL
     - 7:0 edge ID
     - an edge found no free entry
   * - 8
     - BAND_MISMATCH
     - 7:0 band number received, 8 stream (0 background, 1 target edges)
     - a grid or an edge of an unexpected band was dropped; the header carries
       the band that the block expected (the next grid's band for stream 0,
       the back end's current band for stream 1)
   * - 9
     - FRAMING
     - 7:0 row, 14:8 beat
     - a gray-stream mark disagreed with the count; once a band
   * - 10
     - NO_BACKGROUND
     - 0
     - a band's grid had not arrived by its first blurred row
   * - 15
     - BAND_END
     - 0
     - once the band's last pixel pair has reached the tracer and the lanes have finished its row 255, after all EDGE, MISSING, EXTRA, OPEN and TABLE_FULL records of the band; ``result_tlast`` high

The first row and column of a feature are those of its first pixel in raster
order. A feature that touches the inner window's border is reported OPEN and
never EXTRA.

Record order. Edges retire at their own end rows. The EDGE and MISSING records
of the entries that retire after one row come in the edge file's order
(vertical edges by position, then horizontal edges by position, ties in load
order). While the result stream stalls, the retirements of consecutive rows may
merge into one, also in the file's order. EXTRA and OPEN come by label, which
is free for the host to ignore. Records from different sources may interleave in any
order. BAND_END of band b follows every EDGE, MISSING, EXTRA, OPEN and
TABLE_FULL record of band b. That includes the record of an edge of band b
that loads after the row-251 retirement, whether its S is 255 or it reached
the queue's head late, since such an edge retires when the lanes finish row
255 at the latest. The test bench compares each band's records as a set, and
checks the BAND_END order.

When ``result_tready`` is low the records wait in a 16-entry output FIFO, then
in the back end, then in the 18-row blurred-row FIFO, which covers 2,304 cycles
of stall in total. The back end takes pixels at exactly the input rate, so the
FIFO drains only in gaps of the gray stream, and stalls add up while the gray
stream runs at full rate. The back end takes up to 55 cycles to end a band that
a band start cuts, however few beats that band took at the input. Where such
bands follow each other within fewer beats, the time by which their ends exceed
their own beats and the next band's first four input rows (512 cycles) comes
off the 2,304 cycles. Once that time passes 2,304 cycles, the next band
overruns with no stall at all. A stall beyond the cover that is left overruns
the band. A longer stall can overrun every band that starts during it, and
each such band gives one OVERRUN record, at row 0 when it lost even its first
word. Every band still ends with its BAND_END under its own number, for a
stall through up to 65,535 band starts.

Configuration ring
------------------

Every node of the chip's ring passes ring bytes on one ``ring_clk`` cycle later.
A frame is four bytes with ``ring_in_frame`` high on each.

.. list-table::
   :header-rows: 1

   * - byte
     - bits
     - field
   * - 0
     - 7:6
     - operation: 0 none, 1 write, 2 read, 3 fetch
   * - 0
     - 5:0
     - hop count
   * - 1
     - 7:0
     - register address
   * - 2
     - 7:0
     - write data; in a fetch, returned as bit 0 the dropped-write flag, with
       bits 7:1 at 0
   * - 3
     - 7:0
     - in a fetch, returned as the data of the last completed read

A node that receives a frame with a hop count other than 0 passes it on with
the count less one. A node that receives a hop count of 0 and an operation other
than none takes the frame and passes it on with the operation set to none, so
later nodes pass it unchanged. Between frames ``ring_out_frame`` is low and
``ring_out_data`` is 0.

* A write hands the address and data to the core domain. The write lands
  whole, some core cycles later.
* A read hands the address to the core domain, which returns that register's
  value to the ring domain.
* A fetch returns, in byte 3, the value of the last completed read, and in
  byte 2 the sticky dropped-write flag.

Frames taken by one node must start at least eight ``ring_clk`` cycles apart,
which covers the handshake to the core domain. A write or read that arrives
while the previous one is still in the handshake is dropped and sets the
dropped-write flag. Only a ring reset clears the flag.

Registers
---------

Registers 0x00 to 0x1F exist in two banks. Writes go to the idle bank, and a
write to COMMIT makes the idle bank the committed one. Every band takes the
committed bank at its first beat, and every stage uses that band's bank for the
whole band, so no band sees a torn or early setting. The host writes every
register that it needs into the idle bank before each commit, and waits for
BANK_STATUS bit 1 to fall before writing the idle bank again. Reads of 0x00 to
0x1F return the idle bank.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - meaning
   * - 0x00 to 0x0F
     - GRAY_TABLE[g]
     - 8
     - 17 g
     - dose of gray level g before scaling
   * - 0x10
     - SCALE
     - 8
     - 0x80
     - field scale, unsigned 1.7
   * - 0x11 + 2k, 0x12 + 2k
     - COEFF[k], k = 0 to 4
     - 12 (low byte, then bits 11:8; the high byte's bits 7:4 are ignored on
       write and read 0)
     - 4095 for k = 0, else 0
     - blur coefficient of tap offset k, unsigned 0.12
   * - 0x1B, 0x1C
     - RATIO
     - 10 (low byte, then bits 9:8; the high byte's bits 7:2 are ignored on
       write and read 0)
     - 0
     - backscatter ratio, unsigned 0.10
   * - 0x1D, 0x1E
     - THRESHOLD
     - 14 (low byte, then bits 13:8; the high byte's bits 7:6 are ignored on
       write and read 0)
     - 0x2000
     - print threshold, unsigned 8.6
   * - 0x1F
     - MATCH_DISTANCE
     - 8
     - 32
     - largest matched \|EPE\|, in 1/16 pixel
   * - 0x20
     - COMMIT
     - write only, reads 0
     -
     - any write commits the idle bank
   * - 0x21
     - BANK_STATUS
     - 2, read only
     - 0
     - bit 0 committed bank, bit 1 idle bank still in use by a band in flight
   * - 0x22
     - BANDS_DONE
     - 8, read only
     - 0
     - bands finished by the back end, modulo 256
   * - 0x23 to 0x25
     - BAND_CYCLES
     - 24, read only, low byte first
     - 0
     - cycles from the first to the last pixel pair of the last band at the tracer, plus one
   * - 0x26, 0x27
     - FIFO_PEAK
     - 10, read only, low byte first
     - 0
     - highest fill of the blurred-row FIFO in words since reset
   * - 0x28
     - ERROR_FLAGS
     - 3, read only
     - 0
     - bit 0 overrun, bit 1 framing, bit 2 missing background; sticky

A band whose gray beats arrive without gaps while ``result_tready`` stays high
passes the tracer at one pair a cycle, so BAND_CYCLES reads 32,768 whatever the
band's features, also when it follows a band cut by a band start.

Writes to read-only or unused addresses are ignored, and reads of unused
addresses return 0. BAND_CYCLES and FIFO_PEAK are read one byte per ring read,
with no latch, so a value that changes between the reads can mix two values.
The host reads them between bands, or twice until both reads agree.

Shared resources
----------------

Where two requests meet on one resource, the outcome is as follows.

* Two lanes that write the worst EPE of one entry in one cycle: the entry
  keeps the value of largest magnitude among the stored one and both new ones,
  and of two equal magnitudes the positive value. The rule does not depend on
  the order of the writes, so the lanes need not run in step.
* A load that moves an entry in the cycle in which a lane writes its worst EPE:
  the write lands on the entry, which then moves. Lane pointers and pending
  writes move with their entries.
* A load and a retirement never meet: the loader waits while any entry is
  retiring.
* The blurred-row FIFO's two single-port macros: a write has priority over a
  read of the same macro, and the reader's two-word prefetch covers the lost
  cycle. Neither side ever waits for the other's access.
* The edge queue's single-port macro: a write from the stream has priority over
  a read by the loader, which retries in the next cycle.
* A ring write and a core access of one register: the core domain applies the
  ring write between two of its own cycles, so a stage reads either the old or
  the new byte, and the banks keep such a write away from bands in flight.
* The previous-row macro: row r + 1 reads a column pair 128 cycles after row r
  wrote it, so no read meets a write of the same word.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous. Each is synchronized to its own
clock, asserting at once and releasing after two clock edges.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``rst_n``
     - 8 ``clk`` cycles
     - every core-domain register: pipelines, FIFOs, queues, edge file,
       feature table, counters, both register banks (to their reset values)
     - the ring domain, and the core's side of a ring request that it has
       carried out, which finishes with the byte that a read returned; a ring
       write or read that the core had not taken when the reset began is
       carried out after the core leaves reset, and a write taken before the
       reset is cleared with the banks
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - the ring stage, the request bit, the read data and the dropped-write flag
     - the request word until the core's acknowledge falls, so a pending write
       lands whole or not at all; the whole core domain

While ``rst_n`` is low ``gray_tready``, ``background_tready`` and
``edge_tready`` are low, falling at once with ``rst_n``, and ``result_tvalid``
is low. While ``ring_rst_n`` is low the node takes no frame and
``ring_out_frame`` is low. Both resets may be applied together or alone, at any
time. A core reset in mid-traffic loses every band in flight. The host then
restarts all three input streams from band 0, and any grid or edge of an older
band still in flight is dropped with a BAND_MISMATCH record.
