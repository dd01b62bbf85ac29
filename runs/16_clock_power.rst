Clock power: where the 11.3 mW of route_20f3902 go, and gates sized to their load
==================================================================================

The release database draws 54.4 mW in sign-off's workload run, 11.34 mW of it
in the clock network (``clock_power_mw``). The goal of this work is at most
9.0 mW there and 52.5 mW in all, with every target of release 1.0 kept. The
bench, its cases and the workload are locked as released.

Accounting
----------

``make clock-power`` (flow/scripts/clock_power.tcl) splits sign-off's power of
each instance (power/instances.tsv of the release sign-off, runs/14) by the
part of the clock network that the instance belongs to. It takes sign-off's
own grouping from its power log, so the clock rows are exactly the instances
that sign-off counts as clock, and it fails on an instance that it cannot
find or place in one class. On route_20f3902 every clock instance fell in a
class:

.. list-table:: Clock power of route_20f3902 by class (mW, TT, workload activity)
   :header-rows: 1

   * - class
     - cells
     - internal
     - switching
     - total
   * - trunk, wire and delay buffers, tree stages 3 to 7
     - 63
     - 0.48
     - 0.42
     - 0.90
   * - tree stage 8: leaf buffers driving the clock gates
     - 263
     - 1.85
     - 3.55
     - 5.41
   * - tree stage 9: leaf buffers driving the ungated registers
     - 98
     - 0.93
     - 0.42
     - 1.35
   * - SRAM clock buffers
     - 6
     - 0.05
     - 0.11
     - 0.16
   * - dummy loads of the tree builder
     - 111
     - 0.12
     - 0
     - 0.12
   * - ``ring_clk`` tree and gates
     - 10
     - 0.01
     - 0.00
     - 0.01
   * - clock gate copies (ICGx8DC), with their gated nets
     - 1,019
     - 2.39
     - 0.91
     - 3.38
   * - all clock
     - 1,570
     - 5.82
     - 5.41
     - 11.34

Of the leaf buffers' 3.55 mW of switching, 3.19 mW charge the clock pins of
the 1,019 gate copies, 6,528 fF in all. Every copy is an ICGx8DC, whose clock
pin is 6.39 fF; ICGx4 and ICGx5 have 2.35 fF, and the other DC sizes have the
same 6.39 fF as ICGx8DC. The gated nets are light: 1.1 to 18.7 fF (median
8.7 fF) with 2 to 16 registers, and their registers see 29.9 ps of clock slew
at most. ICGx8DC was chosen in route_4308ea7 for groups of about 46 fF, before
groups were bounded by span.

The registers (4.64 mW, sign-off's sequential group) and the 4,636 hold
buffers (0.18 mW, combinational) are not clock power. The 1,214 hold buffers
on shift hops between copies of one gate draw 0.026 mW, so moving them would
not reach the goal.

Candidates at the tree stage
----------------------------

Both candidates start from the placed database of route_20f3902 and rerun only
the tree stage. ``make tree-power`` (flow/scripts/tree_power.tcl) estimates
the clock power on each database with the tree built, with placement
parasitics and the pin activities of the release sign-off's workload run; 98%
of the pins took an activity from it, and the rest keep the propagated one.
Insertion delay and skew are from scripts/clock_report.tcl at SS with the
same estimates, and the slacks from the tree stage's own repair.

* A sizes each gate copy to its load: the smallest of ICGx4, ICGx5 and
  ICGx8DC whose clock edge stays within 45 ps at TT, 15 ps inside the limit,
  from the group's register pins and its span. Every copy takes ICGx4.
* B adds a buffer list (BUFx4, BUFx6f, BUFx8 and BUFx12, SLVT), so that the
  builder sizes the tree buffers to their load.

.. list-table:: Tree stage, placement parasitics
   :header-rows: 1

   * - figure
     - route_20f3902
     - A
     - B
   * - clock power (estimate)
     - 11.54 mW
     - 8.27 mW
     - 7.37 mW
   * - leaf buffers to the gates, gate copies
     - 5.27, 3.44 mW
     - 3.45, 1.99 mW
     - 2.73, 2.01 mW
   * - register clock slew at TT, worst and median
     - 21.5, 12.5 ps
     - 35.8, 20.3 ps
     - 35.9, 20.4 ps
   * - insertion delay at SS (registers, SRAMs)
     - 343.2 ps (319.9, 343.2)
     - 343.2 ps (320.1, 343.2)
     - 352.1 ps (327.6, 352.1), over the 350 ps limit
   * - skew at SS
     - 32.4 ps
     - 35.1 ps
     - 53.9 ps
   * - setup and hold after the stage's repair
     - -1.6, +7.5 ps
     - +1.3, +7.7 ps
     - +0.0, +8.1 ps
   * - hold buffers
     - 2,489
     - 2,286
     - 2,175

A takes 3.27 mW off the estimate and keeps every figure. Most of it is the
leaf buffers' switching into the smaller clock pins (about 2 mW) and the
gates' own internal power (2.41 to 1.01 mW). B takes 0.9 mW more, but its
BUFx8 tree is slower: the insertion delay at the SRAMs passes the limit and
the skew rises by 19 ps. B was not routed. The estimate read 0.2 mW above
sign-off's figure on route_20f3902, so A should come to about 8.1 mW.

Attempt 1 routes A as route_705183c, the flow of 705183c, from a clean
checkout with an empty build/. A first try of it stopped when its machine was
replaced, with detailed routing at 90% (8,054 violations left, global route
with no overflow, 2,082 hold buffers after the global-route repair against
2,147 in route_20f3902 and setup -1.82 ps there against -2.02); nothing of it
is used below, and the run was started again from the beginning.

