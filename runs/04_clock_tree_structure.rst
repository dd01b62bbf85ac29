Clock tree structure trials
==========================

The tree of runs/03 missed both clock targets: 499 ps of insertion at the
registers (520 ps at the SRAMs) against 350 ps, and 84 ps of skew against
80 ps. We traced the latest and earliest register of that tree level by
level. The slow corner gives about 30 ps for each BUFx12 stage:

* trunk, from the clk pin at the southeast corner to our root buffer near the
  centre, with a repair buffer halfway: 120 ps;
* the builder's tree above each clock gate, five stages: 175 ps;
* the gate itself (ICGx4): 25 ps;
* the builder's tree of two or three stages below every gate: 60 to 95 ps.

The builder then delays the ungated registers by up to six buffers (140 ps)
to match the gated ones. With 9,938 of 10,725 registers behind 388 gates
(median 16 registers a gate, largest 237), the trees below the gates cost
more than anything else.

Each trial below ran the tree step alone on the placement of commit ad74dc4
(``do-4_1_cts`` with the hooks of the trial, no timing repair) and was
measured by scripts/clock_report.tcl at the slow corner with clock wires
estimated on M5.

.. list-table::
   :header-rows: 1

   * - trial
     - insertion, registers (ps)
     - insertion, SRAMs (ps)
     - skew (ps)
     - delay buffers
   * - tree of runs/03 (LVT BUFx12)
     - 514.1
     - 534.8
     - 80.6
     - 91
   * - SLVT BUFx12 and SLVT ICGx4
     - 442.3
     - 460.2
     - 78.5
     - 89
   * - as above, trunk of two BUFx16f stages
     - 436.5
     - 454.4
     - 78.5
     - 89
   * - SLVT, no tree below gates of 24 registers or fewer
     - 465.3
     - 460.2
     - 107.5
     - 129
   * - SLVT, gates split into copies of at most 24 registers, no tree below any gate
     - 359.0
     - 357.7
     - 64.5
     - 1
   * - as above, at most 16 registers a copy
     - 357.8
     - 357.7
     - 62.4
     - 1
   * - as above, at most 32 registers a copy
     - 362.5
     - 357.7
     - 71.9
     - 1
   * - split at 24, ten gates to a leaf buffer
     - 364.3
     - 357.7
     - 64.0
     - 1
   * - split at 24, trunk of two BUFx24 stages
     - 367.9
     - 366.7
     - 64.5
     - 1
   * - split at 24, no root buffer of our own
     - 335.6
     - 314.2
     - 73.6
     - 0
   * - split at 16, no root buffer of our own
     - 334.4
     - 314.2
     - 72.4
     - 0
   * - split at 16, no root buffer, two trunk stages
     - 341.6
     - 321.4
     - 72.4
     - 0

Leaving small gates without a tree alone made things worse, because the
builder still balanced the rest against the large gates with their deep
trees. Splitting every gate into copies that each drive at most 16
registers from the centre of their group removes the trees below the gates
altogether, and the builder then needs no delay buffers. Our own root
buffer at the centre stood in series with the builder's root, so the trunk
now ends on the builder's root. The flow takes the split at 16 with no root
buffer of our own: 334.4 ps and 72.4 ps on this placement, with 385 gate
copies (2,000 fewer tree buffers than runs/03). The ungated registers now
come about 40 ps ahead of the gated ones, and that is most of the skew.

The split copies have the same enable and test-enable nets as their
original, so each register keeps its gating function. Splitting the clock
gates is a layout change: the RTL keeps one gate per enable.
