Release 1.0: route_20f3902 rebuilt and signed off under the release bars
=========================================================================

What ran
--------

The machine that held route_20f3902 was replaced, and its build folder went
with it. We rebuilt the database with ``make signoff`` from a fresh clone of
518b456 and an empty build/. Since 20f3902 the commits had changed only
records and documents, so the flow's inputs were those of route_20f3902, and
every stage ran at its pinned thread count (8, and 14 for detailed routing).
The new machine (15 cores at 2.0 GHz) took 3 hours 2 minutes to GDS, of which
detailed routing took 1 hour 46 minutes.

The sign-off step of that ``make signoff`` was stopped once the GDS was
written. At commit aebcc16, which adds ``make release``, the bench rule for
``background_tready`` of ad76c56 and the pin summary of the views check, we
then ran on the same build folder the two steps of ``make release`` side by
side:

* ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_FLOW_THREADS=12``, whose flow
  stages were all current, so it ran the sign-off with the release bars and
  the project's own checks;
* ``make views``.

The release sign-off took 25 minutes.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1468 s
           note: survivor 17 (all): rtl/epc_dose_line_buffer.sv:149: bit 2 of a constant inverted in 'keep[tap] ? taps[tap] : 16'd0', ...
           note: survivor 92 (control): rtl/epc_tracer.sv:796: u_tracer.last_pair_done stuck at 1
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS orcas_epc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS xcheck: no unknown control output in 600 cycles after reset
   PASS clock_report insertion: 320.4 ps (registers 298.3, SRAMs 320.4), limit 350 ps
   PASS clock_report skew: 30.8 ps over 10789 registers, limit 80 ps
   PASS clock_report slvt: 7.2% (5487 of 75752 standard cells), limit 25%
   PASS scan_shift: 16 chains of 677 to 677 flops each shift at least 256 pattern bits intact

Against runs/13, the release run adds the ``record`` check, which passed
because every main figure equals the recorded one. Both survivors are the
mutants that doc/verification.rst shows equivalent. The background-input
mutant that survived route_20f3902's sign-off is now caught by core_reset.

The rebuild
-----------

The rebuild matched the first build in every figure that we compared.

.. list-table::
   :header-rows: 1

   * - figure
     - route_20f3902, first build (runs/13)
     - rebuild
   * - routed ECO
     - -18.16 to +6.01 ps, 162 swaps
     - -18.16 to +6.01 ps, 162 swaps
   * - setup SS, hold FF and SS
     - +6.0, +5.2, +13.4 ps
     - +6.0, +5.2, +13.4 ps
   * - placed cells, wire length
     - 75,752, 515,860 um
     - 75,752, 515,860 um
   * - power
     - 54.397 mW
     - 54.397 mW
   * - IR drop, VDD and VSS
     - 1.86%, 2.66%
     - 1.86%, 2.66%
   * - mutants, all and control
     - 96.7%, 90%
     - 96.7%, 95% (bench of ad76c56)

Views
-----

``make views`` wrote build/views, and its check passed. The pin stretches and
the Liberty figures of doc/integration.rst come from its output, which
follows in full.

.. code-block:: text

   views_check: 28 ports agree in the LEF, both Liberty models, the netlist and both SPEF; 291 port patterns of the SDCs match; outline 208.44 x 140.4 um equals the die; pins on their planned edges; VDD and VSS on M8 and M9
   views_check: pins by group, um along the edge, die coordinates
     result*       east   M4     y = 2.11 to 118.78
     edge*         north  M5     x = 151.58 to 168.22
     scan*         south  M5     x = 3.74 to 87.48
     ring*         south  M5     x = 58.94 to 77.59
     rst*          south  M5     x = 70.08 to 70.10
     clk*          south  M5     x = 206.45 to 206.47
     background*   west   M4     y = 32.16 to 35.45
     gray*         west   M4     y = 104.93 to 106.10
   views_check: worst over the bits, ps; outputs at the SDC load, max of rise and fall
     port               clock          slow setup   slow hold slow output  fast setup   fast hold fast output
     background_tdata   clk                 250.7       169.9           -        86.4       130.7           -
     background_tlast   clk                  28.4       143.4           -       -30.0       121.3           -
     background_tready  clk                     -           -       500.8           -           -       320.6
     background_tvalid  clk                 192.8       154.3           -        53.4       126.0           -
     edge_tdata         clk                 -92.2       157.5           -       -89.0       127.8           -
     edge_tready        clk                     -           -       548.8           -           -       351.1
     edge_tvalid        clk                  96.8       164.2           -        11.9       129.5           -
     gray_tdata         clk                -104.4       157.2           -       -94.0       125.8           -
     gray_tlast         clk                -104.8       148.0           -       -94.2       120.3           -
     gray_tready        clk                     -           -       537.4           -           -       341.8
     gray_tuser         clk                -101.6       150.9           -       -93.5       121.7           -
     gray_tvalid        clk                 -83.2       184.8           -       -82.5       135.5           -
     result_tdata       clk                     -           -       526.5           -           -       326.5
     result_tlast       clk                     -           -       386.0           -           -       238.3
     result_tready      clk                  34.0       179.7           -        18.0       116.9           -
     result_tvalid      clk                     -           -       541.1           -           -       345.6
     ring_in_data       ring_clk            258.9        17.8           -       129.5        21.3           -
     ring_in_frame      ring_clk            238.2         4.1           -       121.1        15.2           -
     ring_out_data      ring_clk                -           -       337.4           -           -       176.7
     ring_out_frame     ring_clk                -           -       336.3           -           -       172.5
     ring_rst_n         ring_clk            -71.2           -           -       -49.1           -           -
     rst_n              clk                -233.8           -           -      -162.2           -           -
     scan_en            clk                 868.4       161.5           -       561.6       119.3           -
     scan_in            clk,ring_clk          0.6       204.6           -        -7.5       140.5           -
     scan_out           clk                     -           -       506.1           -           -       335.5
     clk tree in the slow model: 236.3 to 320.9 ps
     clk tree in the fast model: 160.6 to 215.5 ps

The clock-to-output of the result stream is 541.1 ps at SS and 345.6 ps at
FF (``result_tvalid``, the worst bit, at 10 fF), counted from the ``clk`` pin.
With the mean clock arrival of 260.4 ps at SS, the outputs leave 280.7 ps
after the mean, inside the 500 ps that the block keeps of the period.

More DRC windows
----------------

Sign-off's DRC reads 63 of the die's 315 windows, drawn by a seed. After the
release run we ran the DRC alone with three other draws on the same database
(``signoff run signoff/orcas_epc.toml -j 4 --only drc --seed N`` for N = 2, 3
and 4, each with its own --out). Each passed with no judged marker. Counted
by the centre of each window's shapes, the four draws read about 168 distinct
windows, a little over half the die.

.. code-block:: text

   seed 2: PASS  drc  3 of 3 items passed; 35903 markers lie in 23 rules that stock blocks break too, and are not judged
   seed 3: PASS  drc  3 of 3 items passed; 34236 markers lie in 22 rules that stock blocks break too, and are not judged
   seed 4: PASS  drc  3 of 3 items passed; 39415 markers lie in 22 rules that stock blocks break too, and are not judged

First ready edges after reset
-----------------------------

After the release run, ``make xcheck`` gained a check of the first edge at
which each ready output is sampled high after ``rst_n`` rises (9c5d4d9). Run
on the release database's netlists:

.. code-block:: text

   final netlist:       xcheck: first edge with ready high after rst_n rose: gray_tready 3, background_tready 4, edge_tready 4
                        PASS xcheck: no unknown control output in 600 cycles after reset; ready first at edges 3, 4 and 4
   synthesized netlist: PASS (the same edges)
   final netlist with the gray_tready output buffer fed from the background ready flop:
                        FAIL xcheck: first ready edges 4, 4, 4 after reset, expected 3, 4, 4

What the release did not settle
-------------------------------

* ``make release`` was run as its two steps side by side on one build
  folder, after the first ``make signoff`` had built the database. It has not
  run as one command from an empty build/.
* Sign-off's DRC reads 63 of the die's 315 windows, and the four draws
  together about 168. The rest of the die has not been checked by the deck.
* The SRAM figures rest on the kit's typical-only abstracts, and LVS traces
  wires to pins without device extraction (the kit has no LVS deck).
