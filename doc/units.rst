Orcas-EPC units
===============

This note fixes the ports between the units, so that each can be written and
tested on its own. Widths are in bits. Every core-domain module has ``clk`` and
``reset`` (synchronous, active high, from ``epc_reset_synchronizer``). Every
module that holds a clock gate has ``test_enable``, which the top drives from
``scan_en``. Valid/ready pairs transfer on a rising edge where both are high.

Conventions
-----------

* Two pixels of one beat or pair travel as one vector, the even column in the
  low half.
* ``GRAY_TABLE`` travels as 128 bits, entry g in bits 8g+7:8g. The blur
  coefficients travel as 60 bits, c0 in bits 11:0 up to c4 in bits 59:48.
* A band's bank is one bit, taken by ``epc_pixel_input`` from
  ``committed_bank`` at the band's first beat.
* A record port is ``*_record_valid``, ``*_record_data`` (64) and
  ``*_record_ready``. A source holds its record until it is taken.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - module
     - ports
     - contents
   * - ``epc_clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
     - ICGx1_ASAP7_75t_L (CLK, ENA, SE, GCLK)
   * - ``epc_synchronizer`` #(``WIDTH``)
     - ``clk``, ``reset``, ``d``, ``q``
     - two flops per bit, cleared by ``reset``
   * - ``epc_reset_synchronizer``
     - ``clk``, ``reset_n_in``, ``reset``
     - two flops with asynchronous clear; ``reset`` asserts at once and releases after two edges
   * - ``epc_sram_2p_128x64``
     - ``clk``, ``read_enable``, ``read_address`` (7), ``read_data`` (64), ``write_enable``, ``write_address`` (7), ``write_data`` (64)
     - fakeregfile_128x64, both clocks on ``clk``, mask all ones
   * - ``epc_sram_1p_256x128``
     - ``clk``, ``enable``, ``write_enable``, ``address`` (8), ``write_data`` (128), ``read_data`` (128)
     - fakeram_256x128
   * - ``epc_sram_1p_256x64``
     - ``clk``, ``enable``, ``write_enable``, ``address`` (8), ``write_data`` (64), ``read_data`` (64)
     - fakeram_256x64

Read data appears in the cycle after the read and holds until the next read.
A write changes only the word written, and a write cycle does not change the
read data.

Configuration
-------------

``epc_config`` returns the fields of the bank that each consumer names.

.. list-table::
   :header-rows: 1

   * - consumer
     - bank input
     - fields out
   * - ``epc_pixel_input``
     -
     - ``committed_bank``
   * - ``epc_render``
     - ``render_bank``
     - ``render_gray_table`` (128), ``render_scale`` (8)
   * - ``epc_vertical_blur``
     - ``vertical_bank``
     - ``vertical_coeff`` (60)
   * - ``epc_horizontal_blur``
     - ``horizontal_bank``
     - ``horizontal_coeff`` (60)
   * - ``epc_backscatter``
     - ``backscatter_bank``
     - ``backscatter_ratio`` (10)
   * - ``epc_tracer``, ``epc_crossing``
     - ``tracer_bank``
     - ``tracer_threshold`` (14)
   * - ``epc_edge_queue``, ``epc_edge_file``, lanes
     - ``edge_bank``
     - ``edge_match_distance`` (8)

``epc_vertical_blur`` names its bank request ``vertical_coeff_bank``, since
``vertical_bank`` is its own output, and the top joins it to the config's
``vertical_bank``.

Status into ``epc_config``: ``band_started`` (pulse, ``epc_pixel_input``),
``band_done`` (pulse, ``epc_tracer``, with BAND_END), ``band_cycles`` (24) and
``band_cycles_valid`` (``epc_tracer``), ``fifo_peak`` (10, ``epc_row_fifo``),
``overrun_seen``, ``framing_seen``, ``background_missing_seen`` (pulses).

Ring handshake between ``epc_ring_node`` (ring domain) and ``epc_config``
(core domain): ``request`` (ring flop), ``request_operation`` (2),
``request_address`` (8), ``request_data`` (8), all held from before
``request`` rises until ``acknowledge`` falls; ``acknowledge`` (core flop);
``response_data`` (8, core flops, held while ``acknowledge`` is high). Each
side synchronizes the other's bit with ``epc_synchronizer``, which neither
side's reset clears. In a core reset ``acknowledge`` follows ``request`` down
but does not rise, and ``response_data`` has no reset.

Cut mark
--------

Beside its valid, the pixel stream of the front end carries a one-cycle cut
mark. It means that the band of the last beat sent, a beat in the same cycle
included, has ended before its row 255. The dose line buffer raises it in the
cycle of a cut while a band's beats are going out. Every later unit passes it
on in the cycle of the band's last beat or later, and always before the next
band's first beat.

.. list-table::
   :header-rows: 1

   * - port
     - from
     - to
   * - ``window_cut``
     - ``epc_dose_line_buffer``
     - ``epc_vertical_blur``
   * - ``vertical_cut``
     - ``epc_vertical_blur``
     - ``epc_horizontal_blur``
   * - ``blurred_cut``
     - ``epc_horizontal_blur``
     - ``epc_backscatter``
   * - ``exposure_cut``
     - ``epc_backscatter``
     - ``epc_row_fifo``

Front end to back end
---------------------

``epc_row_fifo`` delivers pixel pairs to ``epc_crossing``:
``backend_valid``, ``backend_ready``, ``backend_pixels`` (28), ``backend_band_start``
(with the first pair of a band), ``backend_bank``, and the pair's position
``backend_row`` (8) and ``backend_beat`` (7). A whole band comes as 32,768 pairs
in raster order. A band that has lost its rest ends with pairs that have
``backend_empty`` set, at beats 124 to 127 of its current row and of rows 252
to 255 (plan, Blurred-row FIFO).

When those pairs jump from row r below 251 to row 252, ``epc_row_fifo`` pulses
``row_skip`` with ``row_skip_row`` (8) set to r. ``epc_edge_file`` then counts
the row-end token of row r as row 251, and keeps ``row_skip_pending`` high until
that token is done. The FIFO makes no jump while it is high.

Crossing unit to lanes
----------------------

``epc_crossing`` writes at most one entry per lane per cycle into each lane's
queue: ``lane_write[i]`` and ``lane_entry[i]`` (40), i = 0..3.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 39
     - token (1: row-end token, 0: crossing)
   * - 38
     - bank of the band
   * - 37
     - labelled
   * - 36:31
     - label
   * - 30:23
     - column c (row crossing: the first pixel's column)
   * - 22:15
     - row r
   * - 14:12
     - 0
   * - 11:0
     - position x or y (crossing), 0 (token)

A row-end token of row r goes to all four lanes in one cycle, after every
crossing of row r, for every row of every band. The first two pairs of a row
hold no crossing, so the token never shares a cycle with a crossing.
Each lane reports ``lane_space[i]`` (4), its free queue slots, from a
register; the crossing unit must never write a full queue. A lane takes a
crossing or a token from its queue every cycle.

Lanes back to the tracer
------------------------

``match_valid[i]``, ``match_label[i]`` (6): lane i matched a labelled crossing.
``lanes_row_done`` (pulse) with ``lanes_done_row`` (8): all four lanes have
finished every crossing of that row. Rows come in order, one pulse per row-end
token, and the token before a skip counts as row 251.
``epc_edge_file`` computes it.

``retire_active`` (``epc_edge_file``, registered): in the cycle before, a row
count was firing or an entry was retiring.

Records
-------

.. list-table::
   :header-rows: 1

   * - source
     - records
     - priority at ``epc_result_output``
   * - ``epc_edge_file``
     - EDGE, MISSING
     - 1 (highest)
   * - ``epc_edge_queue``
     - FILE_FULL, BAND_MISMATCH (edges)
     - 2
   * - ``epc_tracer``
     - EXTRA, OPEN, TABLE_FULL, BAND_END
     - 3
   * - ``epc_row_fifo``
     - OVERRUN
     - 4
   * - ``epc_backscatter``
     - NO_BACKGROUND
     - 5
   * - ``epc_background_input``
     - BAND_MISMATCH (background)
     - 6
   * - ``epc_pixel_input``
     - FRAMING
     - 7

The tracer holds BAND_END until the lanes have finished row 255 and
``retire_active`` is low. Fixed priority then keeps the band's last EDGE or
MISSING record, if it still waits in the edge file, ahead of BAND_END.

Ports inside a pair of units that one engineer owns are not listed here:
``epc_crossing`` and ``epc_tracer`` (pair, label and hold signals),
``epc_background_input`` and ``epc_backscatter`` (grid handshake), and
``epc_edge_queue``, ``epc_edge_file`` and the lanes (load port, entry fields,
one-hot read and worst-EPE indices, token completions, moves, entry positions
for the vertical lanes, the horizontal lanes' split rows and passed masks). Their files give them.
