Orcas-EPC integration
=====================

``orcas_epc`` is one flat ASAP7 block, closed at 1.0 GHz, that the chip places
eight times, once per rasterizer channel. These notes give the chip team what
it needs to place, connect, time and feed the block. The ports and their
behaviour are specified in doc/interface.rst, and the clocking and floorplan
are derived in doc/plan.rst.

Each figure names the run that made it. Unless a figure says otherwise it
comes from the release database of release 1.4, route_85f0263, which a
clean checkout of 85f0263 built, and from the ``make release`` run of
runs/22 at 43aa659 on that database (sign-off with the release bars, the
project's own checks, and the views that ``make views`` wrote from it into
build/views). Figures of earlier
releases are named as such. Release 1.3 is route_2d3baa0 (runs/21), release
1.2 is route_1a50347 (runs/19), release 1.1 is route_87c5439 (runs/16), and
releases 1.0 and 1.0.1 are route_20f3902 (runs/14 and runs/15).

Release 1.4 is declared at 43aa659 on route_85f0263. The commit has the
RTL, constraints and flow of 85f0263 and adds the bench tests of the mend.
Over release 1.3 it
carries the row FIFO mend of V12 (doc/design_review.rst). With it, a band
that a long result stall loses whole still reaches the back end with its
number, BAND_END and OVERRUN record. Release 1.4 keeps the outline, the pin
regions, the power grid and the constraints of release 1.3, but the flow
placed most pins afresh within their regions (Outline and pins below).

Release 1.3, at 2d3baa0 on route_2d3baa0, added over release 1.2 the mends
of runs/20 (doc/design_review.rst, V6 and the closures of V7), which were
laid out before only as route_598b7b1 and not released, and the mends of
V10, V11 and the rest of V7. Its vertical lanes compare a crossing with
every entry in one cycle, and a cut mark runs through the blurs to the row
FIFO, which ends a cut band with a closing word. It kept the outline, the
pin regions, the power grid and the constraints of release 1.2, but the
flow placed most pins afresh within their regions.

Release 1.2, at 1a50347 on route_1a50347, added over release 1.1 the spare
cells of runs/17 (Spare cells below), the mends of the five defects that
runs/18 describes, skew counted over every clock sink with the SRAM clock
pins, and the rebuilt clock tree of the ungated registers of runs/19. It kept
the outline, the pin regions, the power grid and the constraints of release
1.1. The earlier attempt at release 1.2, route_a7cb0a3 (runs/18), was not
released.

Hand-off views
--------------

``make views`` writes the views into build/views and checks them
(``make release`` runs it after the sign-off). scripts/handoff_check.py reads
the mode constraints on their own (Mode constraints below), and
scripts/views_check.py fails unless the LEF, both Liberty models, the
netlist, both SPEF files and the SDCs carry the same ports as the port table
of doc/interface.rst, the LEF outline equals the die of the final DEF, every
pin lies on its planned edge and the supply pins lie on M8 and M9.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``orcas_epc.gds``
     - layout, with the six SRAM macros as empty cells of the kit's names
   * - ``orcas_epc.lef``
     - abstract: outline, pins, supply pins, obstructions
   * - ``orcas_epc_slow.lib``, ``orcas_epc_fast.lib``
     - timing model of the block at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - ``orcas_epc.v``
     - final netlist, scan chains stitched
   * - ``orcas_epc_slow.spef``, ``orcas_epc_fast.spef``
     - parasitics of the final layout, one for each corner
   * - ``orcas_epc_func_slow.sdc``, ``orcas_epc_func_fast.sdc``
     - constraints of the functional mode at SS and at FF
   * - ``orcas_epc_shift_slow.sdc``, ``orcas_epc_shift_fast.sdc``
     - constraints of the scan-shift mode at SS and at FF
   * - ``model_slow.sdc``, ``model_fast.sdc``
     - the functional constraints of each corner without their driving cells,
       from which the Liberty models were written
   * - ``handoff_check.txt``
     - the slack table of the constraints check

The kit's extraction rules describe one process corner, so the two SPEF files
hold the same extraction. Each Liberty model was written in a session that
loaded only its own corner, from the functional constraints of that corner,
with the clock propagated through the block's tree and a source latency of
zero, so its arcs count from the clock edge at the block's clock port.

Outline and pins
----------------

The die is 208.44 x 140.40 um (29,265 um2) with its origin at the lower left
corner. The core is inset by 2.16 um on every side. The LEF ``SIZE`` equals the
die. The outline is frozen, and these figures of route_85f0263 are the same as
in route_2d3baa0, route_1a50347 and route_87c5439.

.. list-table:: Pins by edge, route_85f0263
   :header-rows: 1

   * - ports
     - edge
     - layer
     - stretch along the edge (um)
   * - ``gray_*``
     - west
     - M4
     - y = 104.93 to 106.10
   * - ``background_*``
     - west
     - M4
     - y = 32.16 to 35.45
   * - ``edge_*``
     - north
     - M5
     - x = 151.58 to 168.22
   * - ``result_*``
     - east
     - M4
     - y = 2.30 to 137.11
   * - ``ring_*``, ``rst_n``, ``scan_*``
     - south
     - M5
     - x = 3.46 to 87.48
   * - ``clk``
     - south
     - M5
     - x = 206.46, 1.98 um from the southeast corner

Signal pins are 0.084 x 0.024 um on M4 and 0.024 x 0.084 um on M5, and the
``clk`` pin is 0.024 x 0.192 um. The pin regions follow the macros: gray
levels enter above the dose macros and background below them, target edges
right above the edge queue, and the ring, reset and scan ports west of the
FIFO macros. The results may take the whole east edge. Within its region each
pin is placed by the flow, so single pin positions can move between runs. The
stretches above are those of the placed pins (views_check in the release
run). The gray, background, edge and ``clk`` stretches are the same as in
route_2d3baa0, route_1a50347 and route_87c5439. In route_2d3baa0 the result
pins spanned y = 2.11 to 137.02 and the south group x = 2.88 to 87.48. The
south group was the same in route_1a50347, where the result pins spanned
y = 1.63 to 137.11. In route_87c5439 the result pins spanned y = 2.11 to
118.78 and the south group started at x = 3.74.

Within the stretches, 182 of the 237 signal pins of route_85f0263 lie at other
positions than in route_2d3baa0 (the final DEFs compared), among them 131 of
the 134 result and target-edge pins, ``ring_clk``, ``ring_rst_n`` and
``scan_en``. Every gray and background pin, ``clk`` and ``rst_n`` kept its
place, and so did 5 others. The chip must therefore take the pin positions
from the LEF of release 1.4 and not from an earlier one.

The abstract obstructs M1 to M9 and the threshold-voltage implant layers over
the whole outline. The chip routes no signal across the block and reaches it
only at its pins. The supply pins on M8 and M9 lie within that obstruction and
are reached from above.

Clocks
------

The core clock ``clk`` enters at the southeast corner, where the chip's clock
spine ends. One SLVT BUFx12 at the pin drives the trunk to the tree's root near
the core centre. The chip must deliver ``clk`` to that pin, and the latency of
its own spine adds to the figures below.

.. list-table:: Insertion delay of clk from the clk pin, route_85f0263
   :header-rows: 1

   * - corner
     - mean arrival at the registers (sign-off)
     - range in the Liberty model
   * - SS
     - 242.0 ps
     - 214.3 to 284.1 ps
   * - TT
     - 190.2 ps
     -
   * - FF
     - 162.4 ps
     - 144.0 to 188.3 ps

At SS the latest register sees the clock 289.0 ps after the pin and the
latest SRAM 258.1 ps, against the target of 350 ps. The earliest sink sees
it at 238.8 ps, so the skew over all 10,850 sinks (10,844 registers and the
6 SRAM clock pins) is 50.2 ps against the target of 80 ps. These figures
come from scripts/clock_report.tcl on the final database and its SPEF, in
the release run. The port registers lie within 27.1 ps of the mean arrival
(sign-off's port skew, bounded at 50 ps). Release 1.3 had 246.1, 193.4 and
165.1 ps of mean arrival, 66.7 ps of skew over every sink and 37.3 ps of port
skew (route_2d3baa0). Release 1.2 had 244.5, 192.7 and 164.9 ps of mean
arrival, 45.2 ps of skew over every sink and 15.7 ps of port skew
(route_1a50347). Release 1.1 had 261.3, 206.2 and 176.3 ps of mean arrival and
at least 59.3 ps of skew over every sink (route_87c5439), and release 1.0 had
260.4, 205.9 and 176.4 ps (route_20f3902).

The configuration ring clock ``ring_clk`` (8.000 ns, asynchronous to ``clk``)
enters on the south edge at x = 46.67 um and reaches the ring node's flops,
its reset synchronizer and the scan lockup latch through a small tree of its
own. Its mean arrival is 96.5 ps at SS, 72.4 ps at TT and 58.9 ps at FF
(route_85f0263). In route_2d3baa0 the pin stood at x = 52.81 um and the mean
arrival was 99.6, 74.5 and 60.4 ps, and in route_1a50347 the pin stood at
x = 58.38 um and the mean arrival was 80.8, 61.1 and 50.1 ps. The chip
distributes ``ring_clk`` to all eight blocks.

Both clocks were closed with 30 ps of setup and 8 ps of hold uncertainty and
5% OCV.

Port budgets
------------

The block was closed to the budgets below in both modes, at SS with OCV and
with hold also at FF. Every budget is the delay allowed outside the
block. It is counted from the mean arrival of the port's clock at the block's
own registers, not from the clock pin, because the constraints take the
register whose clock arrives nearest the mean as the reference pin of every
port delay.

* An input with a budget B must be settled at the pin no later than B after
  the clock edge reaches the block's registers on average. At SS in
  route_85f0263 that is B + 242.0 ps after the edge at the ``clk`` pin.
* An output with a budget B is valid at the pin T - B after that mean arrival,
  where T is the period, and the remaining B belongs to the chip.

.. list-table:: Budgets outside the block
   :header-rows: 1

   * - interface
     - ports
     - budget
   * - gray levels, background
     - ``gray_t*``, ``background_t*`` inputs
     - 350 ps (max), 0 (min)
   * - target edges
     - ``edge_tdata``, ``edge_tvalid``, ``edge_tlast``
     - 450 ps, 0
   * - results
     - ``result_tdata``, ``result_tvalid``, ``result_tlast``
     - 500 ps, 0
   * - stream handshakes
     - ``gray_tready``, ``background_tready``, ``edge_tready``, ``result_tready``
     - 500 ps, 0
   * - configuration ring
     - ``ring_in_*``, ``ring_out_*``
     - 40% of the ring period (3.2 ns), 0
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 40% of the clk period (400 ps in func, 2.0 ns in shift), 0
   * - resets
     - ``rst_n``, ``ring_rst_n``
     - none, as both are asynchronous (inside the block each assertion reaches
       every flop of its domain within one period of that domain's clock)

Every input is assumed to be driven by a BUFx2_ASAP7_75t_L. Every output is
loaded with 4 fF, and the ``result_t*`` outputs with 10 fF, because the result
stream runs to the far host interface. A heavier load or a weaker driver
needs the chip's own timing with the Liberty models.

At the top, the Liberty models stand for the constraints. Their setup, hold
and clock-to-output figures per port are below, the worst over each port's
bits, with outputs at the loads above. A negative setup means that the data
may arrive after the clock edge at the clock pin. ``scan_en`` has no arc in
the models, since the functional mode holds it at 0 (Scan below).

.. list-table:: Liberty models of route_85f0263 (ps)
   :header-rows: 1

   * - port
     - clock
     - SS setup
     - SS hold
     - SS clock to output
     - FF setup
     - FF hold
     - FF clock to output
   * - ``gray_tdata``
     - clk
     - -112.3
     - 160.6
     -
     - -93.3
     - 121.8
     -
   * - ``gray_tvalid``
     - clk
     - -74.5
     - 144.6
     -
     - -66.9
     - 113.4
     -
   * - ``gray_tlast``
     - clk
     - -118.3
     - 159.9
     -
     - -96.7
     - 120.8
     -
   * - ``gray_tuser``
     - clk
     - -116.7
     - 159.1
     -
     - -95.9
     - 120.3
     -
   * - ``gray_tready``
     - clk
     -
     -
     - 485.0
     -
     -
     - 297.4
   * - ``background_tdata``
     - clk
     - 203.4
     - 177.4
     -
     - 79.1
     - 127.3
     -
   * - ``background_tvalid``
     - clk
     - 132.9
     - 143.7
     -
     - 37.2
     - 111.1
     -
   * - ``background_tlast``
     - clk
     - 53.9
     - 134.1
     -
     - -5.3
     - 106.0
     -
   * - ``background_tready``
     - clk
     -
     -
     - 559.7
     -
     -
     - 336.1
   * - ``edge_tdata``
     - clk
     - -88.8
     - 154.7
     -
     - -83.2
     - 123.0
     -
   * - ``edge_tvalid``
     - clk
     - 176.7
     - 143.6
     -
     - 68.1
     - 110.0
     -
   * - ``edge_tready``
     - clk
     -
     -
     - 530.8
     -
     -
     - 323.1
   * - ``result_tdata``
     - clk
     -
     -
     - 536.9
     -
     -
     - 346.7
   * - ``result_tvalid``
     - clk
     -
     -
     - 487.9
     -
     -
     - 309.1
   * - ``result_tlast``
     - clk
     -
     -
     - 480.1
     -
     -
     - 294.0
   * - ``result_tready``
     - clk
     - 74.7
     - 137.3
     -
     - 24.7
     - 90.5
     -
   * - ``ring_in_data``
     - ring_clk
     - 189.5
     - 18.1
     -
     - 91.1
     - 22.3
     -
   * - ``ring_in_frame``
     - ring_clk
     - 188.5
     - 27.2
     -
     - 98.0
     - 25.1
     -
   * - ``ring_out_data``
     - ring_clk
     -
     -
     - 319.1
     -
     -
     - 172.6
   * - ``ring_out_frame``
     - ring_clk
     -
     -
     - 251.8
     -
     -
     - 144.1
   * - ``scan_in``
     - clk, ring_clk
     - -8.1
     - 193.4
     -
     - -14.1
     - 129.9
     -
   * - ``scan_out``
     - clk
     -
     -
     - 466.8
     -
     -
     - 281.9

``rst_n`` and ``ring_rst_n`` appear in the models with one setup arc each,
on the rising edge that releases the reset (-222.2 ps and -73.3 ps at SS).
``edge_tlast`` has no arc, since the block does not read it.

Mode constraints
----------------

To time the block flat, with its netlist and parasitics, the chip team reads
one constraints file for each mode and corner. ``make views`` writes them with
flow/scripts/handoff_sdc.tcl, which reads constraints/func.sdc or
constraints/shift.sdc on the final database at one corner and writes out what
the timer holds. Each file says in its header that it is generated, by which
script and from which database. It needs only the view netlist, the view SPEF
of its corner and the kit's Liberty and SRAM models of that corner:

.. code-block:: tcl

   read_liberty ...                ;# the kit's SS lists and the three SRAM models
   read_verilog orcas_epc.v
   link_design orcas_epc
   read_spef orcas_epc_slow.spef
   read_sdc orcas_epc_func_slow.sdc

The files are in the kit's units (ps, fF). They source nothing and use no
variable, procedure or path of the build machine. Every timing exception has
its reason in a comment above it, and the clocks are propagated with
on-chip-variation analysis.

We kept the budgets as reference-pin delays rather than numbers. Each port
delay names the register clock pin whose clock arrival lies nearest the
domain's mean at that corner, so a timer counts the budget from the same
arrival that the block was closed to, in its own delay calculation. The pin
differs between the corners, so there is a file for each corner.

.. list-table:: Reference pins of route_85f0263 (both modes)
   :header-rows: 1

   * - clock
     - corner
     - reference register clock pin
     - its arrival
     - mean over the domain
   * - clk
     - SS
     - ``u_crossing.f_row[0]$_DFF_P_/CLK``
     - 242.0 ps
     - 242.0 ps
   * - clk
     - FF
     - ``u_tracer.g_feature[27].first[10]$_DFF_P_/CLK``
     - 162.4 ps
     - 162.4 ps
   * - ring_clk
     - SS
     - ``u_ring_node.request_data[5]$_DFF_P_/CLK``
     - 95.9 ps
     - 96.5 ps
   * - ring_clk
     - FF
     - ``u_ring_node.request_data[5]$_DFF_P_/CLK``
     - 58.0 ps
     - 58.9 ps

The shift files hold the 10,887 scan flops' SE pins at 1 instead of the
``scan_en`` port, and disable the CLK-to-SE checks of the 1,057 clock gates.
With the kit's clock-gate model, OpenSTA takes a gate whose SE pin is held at
1 as passing no rising clock edge, so a case analysis on the port leaves every
gated register unclocked (15,500 unconstrained endpoints at SS on
route_20f3902). The gates
pass their clock whatever SE is, and with the port held high their enable
checks had nothing to check, so the timing is that of the shift mode.

``make views`` then reads each of the four files in a fresh OpenSTA session
(``sta``) with the view netlist, the view SPEF and the kit's Liberty alone,
without the sign-off installation on the path. The check fails on any
warning while the file is read (an unknown command or an unmatched object) and
on any finding of ``check_setup`` (a port without a delay, an unconstrained
endpoint, an unclocked register, a loop). It then compares the worst setup
slack at SS and the worst hold slack at FF of each port group and of the
register paths with the sign-off's figures for the same database. On
route_85f0263 every group agreed exactly, with the same endpoint counts, in
both modes (handoff_check.txt of the release run, runs/22), as on
route_2d3baa0 (runs/21), route_1a50347 (runs/19), route_87c5439 (runs/16)
and route_20f3902 (runs/15):

.. list-table:: Worst slack of the stand-alone constraints, route_85f0263 (ps)
   :header-rows: 1

   * - group
     - func setup SS
     - func hold FF
     - shift setup SS
     - shift hold FF
   * - gray
     - 415.3
     - 11.0
     - 4415.3
     - 11.0
   * - background
     - 124.8
     - 7.0
     - 4124.8
     - 7.0
   * - edge
     - 47.0
     - 10.3
     - 4047.0
     - 10.3
   * - result
     - 156.1
     - 97.2
     - 4156.1
     - 97.2
   * - handshakes
     - 32.6
     - 73.5
     - 4032.6
     - 73.5
   * - ring
     - 4464.1
     - 12.4
     - 2664.1
     - 12.4
   * - scan
     - 274.8
     - 4.9
     - 2674.8
     - 4.9
   * - resets
     - 729.2
     - (no hold check)
     - 4729.2
     - (no hold check)
   * - registers
     - 10.4
     - 9.2
     - 2369.5
     - 9.2

A port group takes every path that starts or ends at one of its ports;
handshakes are the four ``*_tready`` ports. No TT file is written, since the
views hold SS and FF alone. Other timers than OpenSTA have not read the files.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, and both pins lie on M8 and
M9 alone. The M9 straps run north to south over the full height, 2.0 um wide
on a 6 um pitch for each net (VDD centred at x = 6.36 um, VSS at x = 9.36 um,
and every 6 um east of them). The M8 straps run east to west, 0.22 um wide
over every cell rail of their own net (0.27 um apart, VSS first at the core's
south edge), across the cells and the macros, with gaps over the macros where
a stack of the other net comes up. A 0.5 um ring of each net on M8 and M9
follows the core. M1 to M7 carry no supply strap, and the rails reach M9 by
stacked vias (runs/11). These positions and widths are read from the final
DEF of route_85f0263. Its supply nets and supply pins are identical to those
of the final DEFs of route_2d3baa0 and route_1a50347, whose grid settings
are those of release 1.1.

The static IR drop is computed with the block fed from ideal sources under
two bump arrays of 50 um pitch, one for each rail, with the VSS array offset
from the VDD array by half a pitch in x and y. Each bump is a square pad
centred on its array point, and it feeds every M9 strap of its own net that
lies under the pad (flow/scripts/power_sources.tcl, the ``[power]`` table of
signoff/orcas_epc.toml).

.. list-table:: Bump arrays assumed over the block (die coordinates)
   :header-rows: 1

   * - rail
     - bumps
     - centres (um)
     - pad side
   * - VDD
     - 4 x 3
     - x = 27.16 + 50 i, y = 27.16 + 50 j
     - |pad|
   * - VSS
     - 4 x 2
     - x = 52.16 + 50 i, y = 52.16 + 50 j
     - |pad|

The chip must place its bumps on these arrays over the block, or the block's
figure no longer holds. The limit is 3% of the supply per rail, counted from
the bump to the cells, at the workload's power with 2 mW added for each SRAM
macro. The drop in the chip's package, bumps and redistribution adds to the
block's, so the chip's own share is its total budget less the block's.

.. list-table:: Static IR drop of the block
   :header-rows: 1

   * - rail
     - limit
     - measured
   * - VDD
     - 3%
     - |drop_vdd|
   * - VSS
     - 3%
     - |drop_vss|

Power
-----

Release 1.4 draws 50.85 mW in the workload run (sustained dense bands at
1 GHz, functional mode, TT corner, extracted parasitics), of which 37.01 mW is
in the SRAM macros, 7.92 mW in the clock network and 0.98 mW is leakage
(route_85f0263, runs/22). Release 1.3 drew 51.42 mW with 8.51 mW in the
clock network (route_2d3baa0), release 1.2 drew 51.19 mW with 8.11 mW
(route_1a50347), release 1.1 drew 51.17 mW with 8.12 mW (route_87c5439), and
release 1.0 drew 54.4 mW, 11.3 mW of it in the clock network
(route_20f3902). The macros' power is the same in all five. The workload
case gained a 5 x 5 contact with its four target edges after release 1.2
(doc/design_review.rst, V6), so the runs of releases 1.3 and 1.4 are not
quite the one of the earlier releases. Sign-off adds 2 mW for each macro to
the power that the macro's own Liberty model gives for the run's activity,
as the specification requires.

.. list-table:: SRAM macro power in the workload run, route_85f0263 (mW, the same as route_2d3baa0, route_1a50347, route_87c5439 and route_20f3902 to these figures)
   :header-rows: 1

   * - instance
     - macro
     - Liberty model
     - with 2 mW added
   * - ``u_dose_line_buffer.u_dose_a.u_macro``
     - fakeregfile_128x64
     - 5.51
     - 7.51
   * - ``u_dose_line_buffer.u_dose_b.u_macro``
     - fakeregfile_128x64
     - 5.51
     - 7.51
   * - ``u_crossing.u_previous_row.u_macro``
     - fakeregfile_128x64
     - 5.51
     - 7.51
   * - ``u_row_fifo.g_macro[0].g_even.u_fifo_0.u_macro``
     - fakeram_256x128
     - 2.83
     - 4.83
   * - ``u_row_fifo.g_macro[1].g_odd.u_fifo_1.u_macro``
     - fakeram_256x128
     - 2.83
     - 4.83
   * - ``u_edge_queue.u_edge_queue.u_macro``
     - fakeram_256x64
     - 2.82
     - 4.82
   * - all six
     -
     - 25.01
     - 37.01

SRAM models
-----------

The six macros are the kit's fakeregfile_128x64, fakeram_256x128 and
fakeram_256x64. Each has an abstract (LEF) and one typical Liberty view (TT,
0.7 V, 25 C), which the flow uses at every corner. To cover that, the SDC
derates their cell delays by 10% early and late, twice the standard cells'
5%. Every figure of a path that starts or ends at a macro, and every macro
power, is therefore an estimate. The GDS holds the macros as empty cells, so
the chip must merge real macros of the same names and footprints. The kit's
simulation models of these macros are wrong (the register file has the wrong
ports, and the RAMs OR a write into the old word), so simulations of the block
use the project's models in tb/models.

Scan
----

Full scan runs through 16 chains of SDFH flops, seven of 681 flops and nine
of 680 (10,887 in all, route_85f0263). Chain ``i`` runs from ``scan_in[i]``
to ``scan_out[i]``. The flops have only a QN output and each takes the QN of
the flop before it, so the data inverts at every stage. The chain order is
written by the flow to scan_chains.tsv. The ring flops open the chain whose
region lies nearest to them, so that chain can differ between layouts.

In route_85f0263 chain 4 starts with the 45 ``ring_clk`` flops, then passes a
negative-level lockup latch on ``ring_clk`` (``scan_lockup``,
DLLx1_ASAP7_75t_L), then 636 ``clk`` flops. The ring flops opened chain 4 in
route_2d3baa0 as well, and chain 1 in route_1a50347. The latch holds the last
ring flop's bit through the high phase, so the skew between the two trees
cannot cause a hold miss.

In shift mode ``scan_en`` is 1, every clock gate is open, and the tester pulses
both ``clk`` and ``ring_clk`` at 5.000 ns (200 MHz). The scan ports have 40% of
that period outside the block. A scan shift simulation through all 16 chains
passes on the final netlist of route_85f0263 (the release run's own checks).

Sign-off holds ``scan_en`` at a constant in each mode (0 in func, 1 in shift),
so it does not time the switch between shift and capture, and the Liberty
models, written from the functional constraints, carry no ``scan_en`` arc.
The flow bounds the paths from ``scan_en`` to 5 ns, and the port reaches the
10,887 scan flops and the 1,057 clock gates through a buffer tree of its own.
``make views`` times the switch on the views (``make scan-en-window``,
scripts/scan_en_window.tcl): it reads the functional constraints of each
corner without their ``scan_en`` case analysis and port delays, lets the port
switch at the edge of one clock at its pin, and gives the worst setup and hold
of the paths from ``scan_en`` to that clock's flops and gates. The
driving cell of the constraints (BUFx2_ASAP7_75t_L) is kept.

.. list-table:: Setup and hold of scan_en at the block's pin, route_85f0263 (ps)
   :header-rows: 1

   * - clock
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``clk``
     - 852.5
     - 201.4
     - 539.4
     - 146.7
   * - ``ring_clk``
     - 501.7
     - -116.5
     - 318.0
     - -76.1

At both corners the ``clk`` setup ends at a scan flop of the tracer's
pending-record flags (``u_tracer.pending``) and the hold at a scan flop of
the background input. At SS the two add up to 1.05 ns, more than the 1.0 ns
period, so between two functional ``clk`` edges there is no window in which
``scan_en`` can switch at the block's pin. At FF they add up to 0.69 ns. A
test controller must therefore change ``scan_en`` while ``clk`` runs at the
shift period (5.000 ns) or is stopped, which leaves ample margin. It must
change ``scan_en`` at least 0.85 ns before the next rising edge of ``clk`` at
the block's pin and no sooner than 0.20 ns after the previous one (0.50 ns
before the next rising edge of ``ring_clk``). It must hold ``scan_en`` at 0 in
functional operation. Release 1.3 gave 858.9 ps and 199.0 ps at SS for
``clk`` (route_2d3baa0, runs/21). Release 1.2 gave 799.3 ps and 154.8 ps,
which left a window of 46 ps between two functional edges (route_1a50347,
runs/19). The Liberty models of release 1.0, written from the flow's
constraints, gave 868.4 ps and 161.5 ps at SS for ``clk`` without the
driving cell (route_20f3902, runs/14).

Spare cells
-----------

From release 1.2 the block carries spare gates and flops for later fixes in
metal alone (doc/plan.rst, Spare cells). The figures here are of
route_85f0263 (the release run's spare check, netlist and final DEF), and
they are the same as in route_2d3baa0 and route_1a50347. The spares are part
of the block's netlist and layout like any other cell, and the chip sees them
only there.

* Count and kinds: 85 clusters of 16 cells, 1,360 in all: 170 NAND2x1, 170
  NOR2x1, 170 INVx1, 85 BUFx2, 85 AOI22x1, 85 OAI22x1, 85 AO22x1, 85 XOR2x2,
  85 XNOR2x2 and 170 SDFHx1 (all LVT, ``_ASAP7_75t_L``), and 170
  TIELOx1_ASAP7_75t_L tie cells.
* Names: ``spare_<cluster>_<kind>_<n>`` in ``orcas_epc.v``, tie nets
  ``spare_<cluster>_tie`` (gate inputs) and ``spare_<cluster>_tie_dff`` (the
  flops' D, SI, SE and CLK). Outputs are unconnected.
* ``orcas_epc.gds`` and the final DEF hold them as placed cells (FIXED in the
  DEF). The abstract LEF and the Liberty models do not show them: they have
  no port, lie under the block's obstruction and are on no port's path.
* The spare flops are clock sinks of neither clock and on no scan chain, so
  the chains above hold no spare. The shift mode's constraints hold SE at 1
  on the chains' flops only, so the spares' SE pins stay tied low.

Chip-level LVS compares the block's layout with ``orcas_epc.v``, which holds
every spare, its tie net and its open outputs, so they match cell for cell.
A compare of the block against an RTL netlist, or any check that expects
every cell to drive a load, will report them: an output pin with no net is a
spare's, not an error. For equivalence of ``orcas_epc.v`` with the RTL, the
spare gates reach no output and no register, and the spare flops are
registers with no counterpart and no fan-out. An equivalence checker must be
told to leave out the instances ``spare_*`` (or treats them as unreachable
points). Sign-off's own equivalence check compares the final netlist with
the synthesized one, and passed on route_85f0263 with the spares in.

A static timing run at the chip will list the 170 spare flops as
unclocked registers, since their clock pins are tied low. The block's own
hand-off constraints check leaves out exactly the clock pins that it finds
on a tie cell and fails on any other unclocked register (runs/17). On
route_85f0263 it left out the 170 tied spare clock pins in each of the four
files and passed.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low and asynchronous. Each passes a two-flop synchronizer of its own
clock, so it asserts at once and releases after two rising edges of that
clock. The stream ready outputs, ``result_tvalid`` and the ring outputs are
gated with the synchronized reset, so they fall as soon as the reset asserts.
Either reset may be applied alone or with the other, at any time.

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
       carried out after the core leaves reset, and a write taken before it is
       cleared with the banks
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - the ring stage, the request bit, the read data and the dropped-write
       flag
     - the whole core domain, and a request word in its handshake stays until
       the core acknowledges it, so a pending write lands whole or not at all

A core reset in mid-traffic loses every band in flight. The host then restarts
all three input streams from band 0, and grids or edges of older bands that
are still in flight are dropped with a BAND_MISMATCH record.

.. list-table:: First transfer after a reset ends
   :header-rows: 1

   * - port
     - first accepted transfer, counted from the reset's rising edge
   * - ``gray_*``
     - third rising edge of ``clk`` (``gray_tready`` is high from the cycle
       after the synchronizer releases)
   * - ``background_*``, ``edge_*``
     - fourth rising edge of ``clk`` (their ready flops rise one cycle later)
   * - ``result_*``
     - ``result_tvalid`` stays low until the first record of the first new
       band, and ``result_tready`` may be high or low throughout
   * - ``ring_in_*``
     - a frame whose first byte is sampled at the third rising edge of
       ``ring_clk``

The testbench applies each reset at its minimum length, alone and together,
in mid-traffic, from a random start state and across a ring write in its
handshake, with an access in the first cycle after each reset. It requires
``gray_tready`` in the first cycle after release, ``background_tready`` and
``edge_tready`` within 8 cycles, and a frame taken in the first ring cycle
after release. These tests (core_reset, ring_reset and both_resets) pass on
the RTL and, from three random starts and from all ones, on the synthesized
and the final netlists of route_85f0263 (release sign-off). The exact first
cycles of the ready outputs are held by the four-state check (``make
xcheck``, scripts/xcheck), a zero-delay simulation in which ``rst_n`` rises
between two edges. It fails unless ``gray_tready`` is first sampled high at
the third edge after the release and ``background_tready`` and
``edge_tready`` at the fourth. It passes on the final netlist of
route_85f0263 (the release run's own checks, which do not run it on the
synthesized netlist), passed on the final netlists of route_2d3baa0 and
route_1a50347 and passed on both netlists of route_87c5439. It failed on a
copy of the final netlist of route_20f3902 whose ``gray_tready`` buffer was
fed from the background ready flop (first edges 4, 4 and 4). The same
simulation releases ``ring_rst_n`` between two ``ring_clk`` edges and sends a
read of SCALE with hop 0 whose first byte is sampled at the third rising edge
of ``ring_clk`` after the release, then a fetch 16 cycles later. It fails
unless the read is passed on with its operation set to none at edges 4 to 7
and the fetch returns SCALE's reset value, 0x80, with a clear dropped-write
flag. This ring part passes on the final netlist of route_85f0263 (the release
run's own checks), passed on the final netlists of route_2d3baa0 and
route_1a50347 and passed on both netlists of route_87c5439. It failed on a
copy of the final netlist of route_87c5439 with a third stage in the ring
reset synchronizer: the first frame was lost (``ring_out_frame`` low at edges
4 to 7) and the fetch returned 0.

Configuration ring
------------------

Every node of the chip's ring passes the ring bytes on one ``ring_clk`` cycle
later. A frame is four bytes with ``ring_in_frame`` high on each of them.
Between frames ``ring_out_frame`` is low and ``ring_out_data`` is 0.

.. list-table:: Ring frame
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
     - write data, or in a fetch the returned dropped-write flag in bit 0
   * - 3
     - 7:0
     - in a fetch, returned as the data of the last completed read

A node that receives a hop count other than 0 passes the frame on with the
count less one. The node that receives a hop count of 0 takes the frame and
passes it on with the operation set to none. The ring master must:

* address a node by its position on the ring, as the hop count,
* start frames taken by one node at least eight ``ring_clk`` cycles apart,
  which covers the handshake to the core domain (about two ring cycles and six
  core cycles),
* follow a read with a fetch to the same node, which returns the read byte,
* check the dropped-write flag with a fetch, since a write or read that
  arrives during the previous one's handshake is dropped, and only a ring
  reset clears the flag,
* write every register that a band needs into the idle bank, then write
  COMMIT, and wait for BANK_STATUS bit 1 to fall before writing the idle bank
  again (register map in doc/interface.rst).

The ring ports were closed to 40% of the ring period outside the block on
each side. The path from one block's ``ring_out_*`` to the next block's
``ring_in_*`` is the chip's. At SS the models of route_85f0263 give
``ring_out_*`` valid 319.1 ps after the ``ring_clk`` edge at the pin and a
setup of 189.5 ps at ``ring_in_*``, so the wire has most of the 8 ns period,
less the chip's ``ring_clk`` skew between the two blocks. Hold at
``ring_in_*`` is 25.1 ps at FF, and that skew counts against it as well.

Not signed off or estimated
---------------------------

* Every timing figure through an SRAM macro and every macro power rests on the
  kit's typical-only macro models and is an estimate.
* The power figures are at TT with the workload's activity. The Liberty
  models carry no power data.
* Both SPEF files hold the one extraction that the kit's rules allow.
* The Liberty models list ``VDD`` and ``VSS`` as plain input pins without
  ``pg_pin`` groups.
* Sign-off does not time the switch of ``scan_en`` between shift and capture.
  Its window above comes from the project's own timing of the views
  (scripts/scan_en_window.tcl), in OpenSTA alone, and at SS the switch has no
  window between two functional ``clk`` edges, so it must be made with
  ``clk`` at the shift period or stopped.
* The IR figure includes no drop outside the block and assumes the bump
  arrays and the pad size above.
* The kit has no antenna rules, so the LEF carries no antenna data.

.. |pad| replace:: 20 um (assumed)
.. |drop_vdd| replace:: 1.86% (route_85f0263)
.. |drop_vss| replace:: 2.65% (route_85f0263)
