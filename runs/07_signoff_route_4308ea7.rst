Sign-off of route_4308ea7
=========================

Detailed routing of runs/06 ended after its 64 iterations with 39 markers,
all minimum-area ("Rect Only") markers on M5. Fill, GDS and the final report
followed (``make finish``), and then the whole sign-off in both modes::

    signoff run signoff/orcas_epc.toml -j 12 --record

It took 15 minutes and ended ``SIGNOFF FAIL``: 21 checks passed; structure,
routing, ir, drc, slack, clocks and electrical failed; frozen, antenna,
rebuilt, levels, faults and record were not applicable. runs/signoff.csv was
written by this run (``--record``). The figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func (SS / TT / FF)
     - +2.3 / +174.6 / +240.6 ps
   * - hold slack, func (SS / TT / FF)
     - -0.6 / -0.2 / -10.6 ps
   * - setup slack, shift (SS)
     - +2,393.7 ps
   * - placed cells, utilization
     - 75,166, 54.5% (cells, taps and macros)
   * - synthesized cells
     - 70,554
   * - wire, vias
     - 515.5 mm, 824,630
   * - power (workload run)
     - 50.0 mW, 37.0 mW of it in the macros
   * - IR drop
     - 45.6% (319 mV)
   * - router markers (signoff's own check)
     - 42

Passed: lock, design, bench, coverage, mutants (93.3% and 80%), gatesim (24
of 24: all twelve runs on both netlists from three random starts and all
ones), size, equiv, rtl, crossings, placement, macros, grid, power, lvs,
corners, parasitics, sdc, constrained, exceptions, goals.

The project's own checks on the final design (run by hand with the targets
of scripts/checks.mk): scan shift on 6_final.v passes (16 chains of 677
flops each shift at least 256 pattern bits intact); the four-state run on
6_final.v passes; the clock report on 6_final.odb with 6_final.spef gives::

    PASS clock_report insertion: 317.0 ps (registers 317.0, SRAMs 295.2), limit 350 ps
    FAIL clock_report skew: 80.9 ps over 10789 registers, limit 80 ps
    PASS clock_report slvt: 6.6% (4944 of 75166 standard cells), limit 25%

Failures, diagnosis and planned fix
-----------------------------------

structure::

    fail constant_output: 32 constant outputs not listed under [[allow]] what = "constant_output": result_tdata[20], ...
    fail unread_input: 20 unread inputs not listed under [[allow]] what = "unread_input": edge_tdata[45], ...

These are the payload bits that doc/interface.rst (Records) defines as unused
and 0, and the reserved bits of the edge record. Fix: [[allow]] entries with
that reason.

electrical::

    fail slew/func/SS: 5 pins over; worst u_edge_file.g_entry[2].u_static_gate.u_icg_split_3/ENA 0.3277 ns (at most 0.32)

Each split gate copy loads its enable net once more, and no repair_design runs
after the split. Fix: repair_design in flow/scripts/clock_repair.tcl after the
tree.

slack::

    fail hold/func/FF: -0.010571 ns (at least 0), u_row_fifo.write_pointer[6]$_SDFFE_PN0P_/QN to u_row_fifo.g_macro[1].g_odd.u_fifo_1.u_macro/addr_in[5]; 17 of 22988 endpoints miss
    fail hold/func/SS: -0.000641 ns (at least 0), scan_in[7] to u_result_output.g_entry[7].record[16]$_DFF_P_/SI

The flow repaired hold to 10 ps on estimated parasitics; the SRAMs, clocked
about 20 ps ahead of the registers, lose that margin at the fast corner after
extraction. Fix: a hold ECO on the routed database with signoff's parasitics,
and the SRAM clock buffers moved later in the tree.

clocks::

    fail slew/func/TT: 81.765 ps (at most 60), u_tracer.g_feature[22].first[2]$_DFF_P_/CLK; 768 of 10837 pins over

An ICGx4 driving up to 16 registers gives an 80 ps edge at the typical corner,
against 60 ps. Fix: gate copies of at most 8 registers, or a stronger gate;
runs/04's trials showed 16 and 24 within 2 ps of insertion of each other.

routing and drc::

    fail rules/Rect_Only/M5: 42 ... clk at 206.454 0.156 um, ...
    fail rule/M4.W.3: 61 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (104.72, 98.03) ...
    fail rule/V6.S.1-2-3: 982 of 'Min. spacing between V6 : 45nm' at (184.16, 109.62) ...

The clock's double-width rule makes wires exactly two minimum widths wide,
which the deck's W.3 rules forbid (at the tree's root near (104.7, 98.0) and
at the clk pin). The V6 markers lie in the rail-to-M9 stacks, whose V6 cuts
stand closer than 45 nm now that each stack is two cuts wide. Fix: a clock
rule with double spacing and single width, and -cut_pitch on the stacks'
connection as the deck requires.

ir::

    fail drop/VDD: 45.587 % (at most 3), 319 mV at u_crossing.u_previous_row.u_macro (147.388, 19.104)
    fail drop/VSS: 34.562 % (at most 3), 242 mV at u_dose_line_buffer.u_dose_a.u_macro (6.34, 87.84)

The worst drop is at the macros, which draw 37 mW of the 50 mW through their
M4 bars and the M4-to-M9 stacks of the macro grid. The grid was never
measured before, so it is not known how much of this the narrow core stacks
add. Fix: read ir/VDD.voltage.csv to find where the drop builds up, then
widen the macro connection and check the core rails' share.
