Release 1.0.1: stand-alone mode constraints in the views of route_20f3902
=========================================================================

The views of release 1.0 carried the mode constraints as plain copies of
constraints/func.sdc and constraints/shift.sdc. Each of them sourced the
sign-off installation's sdc.tcl by an absolute path, took every port budget's
reference from ``at_mean_arrival`` on the live database, and func.sdc
branched on an environment variable of the flow. They could be read only on
the block's own routed database on the build machine. The Liberty models were
written from the flow's variant of func (6_final.sdc), in which ``scan_en`` is
bounded to 5 ns instead of being held at 0.

Release 1.0.1 changes the views and the notes only. The layout, the database
(route_20f3902) and its sign-off (runs/14) stay as released.

What changed
------------

* flow/scripts/handoff_sdc.tcl reads a mode's SDC on the final database at
  one corner, as the sign-off reads it, and writes the timer's constraints
  with ``write_sdc``. Every budget then names its reference register clock pin
  (``-reference_pin``), and each exception gets its reason as a comment from a
  table in the script. The script stops on an exception that has no reason.
  ``make views`` runs it four times side by side (func and shift, SS and FF,
  two threads each).
* The shift files hold the scan flops' SE pins at 1, not the port, and disable
  the clock gates' CLK-to-SE checks (Cause below).
* The Liberty models are written from the func file of their corner without
  its ``set_driving_cell`` lines.
* scripts/handoff_check.py, in ``make views``, checks each file as text and in
  a fresh ``sta`` session, and holds its slacks to the sign-off's (below).
* ``make check-handoff-lint``, also in ``make views``, requires the text check
  to fail on the release 1.0 copies.

Cause of the shift rewrite
--------------------------

We first read the sign-off's resolved shift constraints (its effective.sdc at
SS) in a trial ``sta`` session with the view netlist, the view SPEF and the
kit's Liberty as installed. ``check_setup`` found 15,500 unconstrained
endpoints: the D and SI pins of the registers behind clock gates, and the
outputs that such registers drive. With
``scan_en`` held at 1, ``report_edges`` on a gate shows the unconditional
CLK-to-GCLK arc as

.. code-block:: text

   CLK -> GCLK combinational
     Disabled by constant
     ^ -> ^ 0.02:0.02
     v -> v 0.02:0.02

The sign-off reads a copy of the kit's SEQ Liberty without the gates'
``when`` condition, so it times those registers. The functional mode holds SE
at 0, where the gates pass their clock with the kit's Liberty too (the same
trial found no unconstrained endpoint in func). A first version of the shift
file replaced the case analysis by a false path from ``scan_en``, and
``check_setup`` then found the 1,022 gates' SE pins unconstrained. The
released version disables their CLK-to-SE checks instead, which leaves no
unconstrained endpoint.

The run
-------

``make views`` at commit 3afe5e0 on the release build folder of runs/14, with
the sign-off's timing facts of that folder as the reference, took 5 minutes
and passed. Its check output:

.. code-block:: text

   handoff_sdc: orcas_epc_func_fast.sdc written (744 lines of constraints)
   handoff_sdc: orcas_epc_func_slow.sdc written (744 lines of constraints)
   handoff_sdc: orcas_epc_shift_fast.sdc written (12596 lines of constraints)
   handoff_sdc: orcas_epc_shift_slow.sdc written (12596 lines of constraints)
   handoff_check: func slow: read with no warning; check_setup clean; analysis on_chip_variation, recovery and removal 1, gated clock checks 1
   handoff_check: func fast: read with no warning; check_setup clean; analysis on_chip_variation, recovery and removal 1, gated clock checks 1
   handoff_check: shift slow: read with no warning; check_setup clean; analysis on_chip_variation, recovery and removal 1, gated clock checks 1
   handoff_check: shift fast: read with no warning; check_setup clean; analysis on_chip_variation, recovery and removal 1, gated clock checks 1
   handoff_check: mode   check  corner  group        hand-off ns  endpoints   sign-off ns  endpoints   diff ps
   handoff_check: func   setup  SS      handshakes        0.0387         22        0.0387         22      0.00  ok
   handoff_check: func   setup  SS      resets            0.6973          4        0.6973          4      0.00  ok
   handoff_check: func   setup  SS      gray              0.4009         12        0.4009         12      0.00  ok
   handoff_check: func   setup  SS      background        0.0370        468        0.0370        468      0.00  ok
   handoff_check: func   setup  SS      edge              0.1140         55        0.1140         55      0.00  ok
   handoff_check: func   setup  SS      result            0.1732         34        0.1732         34      0.00  ok
   handoff_check: func   setup  SS      ring              4.4069         35        4.4069         35      0.00  ok
   handoff_check: func   setup  SS      scan              0.2515         32        0.2515         32      0.00  ok
   handoff_check: func   setup  SS      registers         0.0060      23188        0.0060      23188      0.00  ok
   handoff_check: func   hold   FF      handshakes        0.0688          3        0.0688          3      0.00  ok
   handoff_check: func   hold   FF      gray              0.0098         13        0.0098         13      0.00  ok
   handoff_check: func   hold   FF      background        0.0138        431        0.0138        431      0.00  ok
   handoff_check: func   hold   FF      edge              0.0130         50        0.0130         50      0.00  ok
   handoff_check: func   hold   FF      result            0.0501         34        0.0501         34      0.00  ok
   handoff_check: func   hold   FF      ring              0.0098         25        0.0098         25      0.00  ok
   handoff_check: func   hold   FF      scan              0.0052         31        0.0052         31      0.00  ok
   handoff_check: func   hold   FF      registers         0.0091      22712        0.0091      22712      0.00  ok
   handoff_check: shift  setup  SS      handshakes        4.0387         22        4.0387         22      0.00  ok
   handoff_check: shift  setup  SS      resets            4.6973          4        4.6973          4      0.00  ok
   handoff_check: shift  setup  SS      gray              4.4009         12        4.4009         12      0.00  ok
   handoff_check: shift  setup  SS      background        4.0370        468        4.0370        468      0.00  ok
   handoff_check: shift  setup  SS      edge              4.1140         55        4.1140         55      0.00  ok
   handoff_check: shift  setup  SS      result            4.1732         34        4.1732         34      0.00  ok
   handoff_check: shift  setup  SS      ring              2.6069         35        2.6069         35      0.00  ok
   handoff_check: shift  setup  SS      scan              2.6515         32        2.6515         32      0.00  ok
   handoff_check: shift  setup  SS      registers         2.3839      23188        2.3839      23188      0.00  ok
   handoff_check: shift  hold   FF      handshakes        0.0688          3        0.0688          3      0.00  ok
   handoff_check: shift  hold   FF      gray              0.0098         13        0.0098         13      0.00  ok
   handoff_check: shift  hold   FF      background        0.0138        431        0.0138        431      0.00  ok
   handoff_check: shift  hold   FF      edge              0.0130         50        0.0130         50      0.00  ok
   handoff_check: shift  hold   FF      result            0.0501         34        0.0501         34      0.00  ok
   handoff_check: shift  hold   FF      ring              0.0098         25        0.0098         25      0.00  ok
   handoff_check: shift  hold   FF      scan              0.0052         31        0.0052         31      0.00  ok
   handoff_check: shift  hold   FF      registers         0.0091      22712        0.0091      22712      0.00  ok
   handoff_check: 4 hand-off SDCs read stand-alone; every group's worst setup (SS) and hold (FF) slack within 1 ps of the sign-off's, in both modes
   check-handoff-lint: the release 1.0 copies fail the text check (2 file(s), 106 problem(s))
   views_check: 28 ports agree in the LEF, both Liberty models, the netlist and both SPEF; 1422 port patterns of the SDCs match; outline 208.44 x 140.4 um equals the die; pins on their planned edges; VDD and VSS on M8 and M9

An excerpt of orcas_epc_func_slow.sdc from that run:

.. code-block:: tcl

   # orcas_epc hand-off constraints: mode func, corner slow
   #
   # Generated by flow/scripts/handoff_sdc.tcl (make views); do not edit.
   # Source: constraints/func.sdc, read on the final database
   #   build/flow/results/asap7/orcas_epc/base/6_final.odb (md5 5d7c032d9b6df032dfb1622240437550)
   #   with its parasitics, at the slow corner of the kit's Liberty.
   # Read it with the view netlist orcas_epc.v, the view SPEF orcas_epc_slow.spef and
   # the kit's Liberty and SRAM models of the slow corner; it sources nothing.
   # Units are those of the kit's Liberty: ps and fF.
   #
   # Port budgets count from the clock arrival at one register clock pin of
   # each domain (-reference_pin), the one nearest the mean arrival of the
   # domain's registers at this corner:
   #   clk      u_row_fifo.record_row[2]$_DFF_P_/CLK: 260.4 ps, against a mean of 260.4 ps over its registers
   #   ring_clk u_ring_node.request_address[4]$_DFF_P_/CLK: 89.1 ps, against a mean of 91.0 ps over its registers
   #
   ...
   set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_row_fifo.record_row[2]$_DFF_P_/CLK}] [get_ports {gray_tvalid}]
   set_input_delay 350.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_row_fifo.record_row[2]$_DFF_P_/CLK}] [get_ports {gray_tvalid}]
   ...
   # Core to ring: the acknowledge is sampled by a two-flop synchronizer and the
   # response is held while the acknowledge is high, so one core period is ample.
   set_max_delay -ignore_clock_latency -from [get_clocks {clk}] -to [get_clocks {ring_clk}] 1000.0000
   # Ring to core: the request bit is sampled by a two-flop synchronizer and the
   # request word is held until the acknowledge falls, so within one core period
   # they settle before the synchronized request that qualifies them.
   set_max_delay -ignore_clock_latency -from [get_clocks {ring_clk}] -to [get_clocks {clk}] 1000.0000
   # Each reset asserts asynchronously through its synchronizer's clear pins, and
   # the assertion must reach every flop of its domain within one period of its
   # clock; the zero input delay only ties the reset to its clock.
   set_max_delay -ignore_clock_latency -from [get_ports {ring_rst_n}] 8000.0000
   set_max_delay -ignore_clock_latency -from [get_ports {rst_n}] 1000.0000
   # The two clocks are asynchronous and every crossing is synchronized (see the
   # two bounds above), so crossings have no hold requirement.
   set_false_path -hold -from [get_clocks {clk}] -to [get_clocks {ring_clk}]
   set_false_path -hold -from [get_clocks {ring_clk}] -to [get_clocks {clk}]
   # The resets assert asynchronously; their release is retimed by the
   # synchronizers, so they have no hold requirement.
   set_false_path -hold -from [list [get_ports {ring_rst_n}] [get_ports {rst_n}]]

Every group agrees exactly, and so do the endpoint counts. The reference
pins are those that the sign-off chose at each corner (its ``nearest``
facts): for ``clk`` the row FIFO's ``record_row[2]`` flop at SS (260.4 ps
against a mean of 260.4 ps) and a background buffer flop at FF (176.4 ps
against 176.4 ps); for ``ring_clk`` the ring node's ``request_address[4]`` at
both (89.1 ps against 91.0 ps at SS, 54.3 ps against 55.7 ps at FF).

The Liberty models equal those of release 1.0 in every figure of the views
check's port table except ``scan_en``, which has no arc now, since the
functional constraints hold it at 0 (868.4 ps setup and 161.5 ps hold at SS
in 1.0).

The checks seen to fail
-----------------------

* The release 1.0 copies: ``check-handoff-lint`` passes only if the text
  check fails them, and it names, among 106 problems, ``func.sdc:24: if is
  not an SDC command``, ``func.sdc:39: source is not an SDC command``,
  ``func.sdc:40: nested command at_mean_arrival is not an object query`` and
  ``shift.sdc:33: source is not an SDC command``.
* A copy of the views with the twelve gray input budgets of
  orcas_epc_func_slow.sdc raised from 350 to 360 ps:
  ``FAIL handoff_check: func setup SS gray: 0.3909 ns against sign-off's
  0.4009 ns`` (-10.00 ps). A change to one bit that is not the group's worst
  (``gray_tdata[3]``) passed, as the check compares each group's worst slack.
* A copy with the three commands of ``gray_tvalid`` in
  orcas_epc_func_slow.sdc pointed at a port ``gray_tvalidx``:
  ``reading the SDC: Warning 366: orcas_epc_func_slow.sdc line 256, port
  'gray_tvalidx' not found`` (and lines 257 and 625), then
  ``check_setup: Warning: There is 1 input port missing set_input_delay``
  for ``gray_tvalid``.
* The false-path version of the shift file above:
  ``check_setup: Warning: There are 1022 unconstrained endpoints.``
* The generator itself, on its first run, whose reason pattern for the reset
  bounds missed ``ring_rst_n``: ``handoff_sdc: ERROR exceptions without a
  reason: set_max_delay -ignore_clock_latency -from [get_ports {ring_rst_n}]
  8000.0000``.

Not checked
-----------

* No TT file is written; the views hold SS and FF alone.
* Only OpenSTA has read the files. The object queries are plain
  ``get_ports``, ``get_pins``, ``get_cells``, ``get_clocks`` and
  ``get_lib_cells`` of exact names.
* ``scan_en`` between shift and capture stays untimed by the sign-off, as in
  release 1.0 (doc/integration.rst, Scan).
* ``make release`` has still not run as one command from an empty build/ in
  a recorded run.
