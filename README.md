# Orcas-EPC

Orcas-EPC is the resist-model edge placement checker of a mask writer's inline
verification chip, one block per rasterizer channel. It takes the channel's
gray levels at two pixels per cycle, turns them into dose, blurs them through a
separable 9-tap resist model with interpolated backscatter, thresholds the
result into contours, and compares every contour crossing with the target
edges that the host streams in. It reports the worst edge placement error of
every target edge, the features that printed wrongly (open, extra, missing) and
any overrun. The block is `orcas_epc`, one flat ASAP7 block at 1.0 GHz with six
SRAM macros, built with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Floorplan of orcas_epc, route_85f0263 (release 1.4): the six SRAM macros, standard cells coloured by unit (inferred from neighbours for cells that synthesis renamed), the spare clusters and the pins; power and routing layers left out](runs/route_85f0263_floorplan.png)

The block is **signed off** at its targets and **released as 1.4** at
commit 43aa659 (Release below). Its database is route_85f0263, built to GDS
from a clean checkout of 85f0263 with an empty build/ (runs/22); 43aa659
has the same RTL and flow inputs and adds the bench tests of the mend. The
sign-off with the release bars ends in **SIGNOFF PASS orcas_epc** (29
passed), with the goals met: 50.85 mW for the block (at most 52.5), 7.92 mW
in the clock network (at most 9.0) and a die of 29,265 um2. The project's
own checks (clock report over every sink, scan shift on every chain,
four-state run, spare check) pass, the hand-off views agree, their mode
constraints read stand-alone with the sign-off's slacks, and the pending
list is empty.

Release 1.4 carries, over release 1.3, the mend of the fault that tests at
the ports found after it, with two bench tests that fail on the RTL before
it. A band that a result stall beyond the cover loses whole, because a word
waiting in the blurred-row FIFO's writer still finds the FIFO full at the
band's start, now reaches the back end as a band-start word of zero pixels,
so every band ends under its own number with its BAND_END, and every band
that overruns gives its OVERRUN record (runs/22, V12).

Release 1.3 carried, over release 1.2, the mends of the faults that tests at
the ports found after it, each with a bench test that fails on the RTL
before its mend: the tracer's row closures no longer wait for late matches
of labels that they do not free, nor for lanes past row 251 (runs/20, V6
and V7); the vertical EPE lanes resolve every crossing in one cycle,
whatever the number of entries it passes (V10); and a band cut by the next
band's start ends at once, with a cut mark carried from the dose line buffer
to the blurred-row FIFO, which ends the band with a closing word, so the
FIFO is back at its pipeline depth before the next band arrives and no
stale pixel passes the cut (V7, V11; runs/21).

## Targets and results

Figures are from the release run of route_85f0263 (runs/22) unless the
row says otherwise. Figures on paths through the SRAM macros rest on
abstracts with a typical-only Liberty and are estimates.

| target | requirement | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup and 8 ps hold uncertainty | extracted, both modes: setup +10.4 ps (SS), hold +4.9 ps (FF), +11.3 ps (SS) | route_85f0263 sign-off |
| ring and scan-shift clocks | 125 MHz asynchronous; 200 MHz shift | shift setup +2369.5 ps; crossings, sdc, constrained and exceptions pass in both modes | route_85f0263 sign-off |
| port budgets | 350 ps gray and background, 450 ps edges, 500 ps results, ring 40% | as required, counted from the mean clock arrival; port skew 27.1 ps (at most 50) | route_85f0263 sign-off |
| insertion delay, skew | 350 ps, 80 ps | 289.0 ps (registers 289.0, SRAMs 258.1); skew over every sink, SRAM clock pins included, 50.2 ps over 10,850 sinks (earliest 238.8 ps); clock slew at the registers 43.9 ps against sign-off's 60 ps | scripts/clock_report.tcl and sign-off on route_85f0263 |
| SLVT share | at most 25% of cells | 6.9% | scripts/clock_report.tcl on route_85f0263 |
| scan | 16 balanced chains, clock gating throughout | 16 chains of 680 to 681 flops, ordered by clock gate group, the ring flops behind one lockup latch; 391 clock gates, 1,057 gated nets in the layout; every chain shifts 256 pattern bits intact | scripts/scan_shift on route_85f0263 |
| floorplan | 3:2 at 52% starting utilization | 204.12 x 136.08 um core, the outline of the RTL freeze; the mended netlist starts at 53.0% on it; die 29,265 um2 (locked goal 29,265) | route_85f0263 |
| layers | signals M1 to M7, power on M8 and M9 | signals M2 to M7; power: rails on M1/M2 joined to M9 by via stacks, M9 straps 2.0 um at 6 um, M8 straps 0.22 um over every rail; no supply strap on M3 to M7 (`make check-placed` fails on one) | flow/scripts/pdn.tcl, pdn_m8.tcl, runs/11 |
| static IR drop | 3% per rail with 2 mW per SRAM | 1.86% on VDD, 2.65% on VSS, fed at points under 20 um bump pads on a 50 um pitch for each rail | route_85f0263 sign-off |
| throughput | two pixels per cycle, no overrun in a sustained dense run | 2,000 pixels per 1,000 cycles, 0 overruns, FIFO peak 1 word | route_85f0263 sign-off (bench) |
| bit-exact records | against the reference model | all 12 bench runs pass on the RTL, and on the synthesized and the final netlist; the final netlist is proved equal to the synthesized one | route_85f0263 sign-off (bench, gatesim, equiv) |
| coverage | 90% of lines and branches | 99.88% lines, 99.26% branches | route_85f0263 sign-off |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 in control | route_85f0263 sign-off |
| power | (reported); goals: block at most 52.5 mW, clock network at most 9.0 mW | 50.85 mW in the workload run, 37.01 mW of it in the macros, 7.92 mW in the clock network | route_85f0263 sign-off |
| size | about 51,000 placed cells | 76,905 placed cells (72,353 synthesized, 3,466 hold buffers, 1,360 spare cells), `EDGE_ENTRIES` = 16 | route_85f0263 sign-off and final netlist |

Power by class, releases 1.0 to 1.4 (sign-off's workload run, TT, mW;
the clock classes of 1.0 and 1.1 from `make clock-power`, runs/16; those of
1.2 to 1.4 from sign-off's power of each instance, with each clock buffer classed
by the loads of its net, since the register tree's leaves now sit one stage
above the gate tree's; leakage is part of the other rows):

| class | 1.0, route_20f3902 | 1.1, route_87c5439 | 1.2, route_1a50347 | 1.3, route_2d3baa0 | 1.4, route_85f0263 |
|---|---|---|---|---|---|
| clock: leaf buffers driving the clock gates | 5.41 | 3.63 | 3.71 | 3.97 | 3.55 |
| clock: clock gate copies and their gated nets | 3.38 (ICGx8DC) | 1.96 (ICGx4) | 1.95 (ICGx4) | 2.09 (ICGx4) | 1.99 (ICGx4) |
| clock: leaf buffers driving the ungated registers | 1.35 | 1.35 | 1.06 | 1.03 | 0.95 |
| clock: trunk, upper tree, SRAM buffers, dummy loads, ring_clk | 1.19 | 1.18 | 1.41 | 1.42 | 1.43 |
| clock network in all | 11.34 | 8.12 | 8.11 | 8.51 | 7.92 |
| registers (sequential) | 4.64 | 4.64 | 4.76 | 4.56 | 4.59 |
| combinational, hold buffers included | 1.41 | 1.41 | 1.30 | 1.35 | 1.33 |
| leakage | 1.03 | 0.98 | 0.98 | 0.98 | 0.98 |
| SRAM macros, 2 mW each added | 37.01 | 37.01 | 37.01 | 37.01 | 37.01 |
| block | 54.40 | 51.17 | 51.19 | 51.42 | 50.85 |

The cell count is about 51% above the plan's figure with the spares. The plan's unit
estimates were low (runs/01_trial_placements.rst gives the breakdown);
`EDGE_ENTRIES` sits at the low end of its accepted range, and the design is
neither cut nor padded. The sign-off function run (lock, design, bench,
coverage, mutants) is the one that CI repeats on every landing.

## RTL freeze

The RTL is frozen at commit 227063d. From here on an RTL change needs a reason
from a report, a review or a failing test. doc/plan.rst (Floorplan, RTL
freeze) derives the outline at 52% utilization from the frozen netlist: core
204.12 x 136.08 um (27,777 um2), die 208.44 x 140.40 um, **die_area_um2 =
29,265**. The mends of runs/18 and runs/20 change the RTL after the freeze
for tests that failed at the ports, and so do those of runs/21 and runs/22;
the outline stays that of the freeze, and the netlist of release 1.4 starts
at 53.0% on it.

## Status

Release 1.4 is signed off on route_85f0263 (runs/22), release 1.3 on
route_2d3baa0 (runs/21), release 1.2 on
route_1a50347 (runs/19), release 1.1 on
route_87c5439 (runs/16), and releases 1.0 and 1.0.1 on route_20f3902
(runs/13, runs/14): setup, hold, clocks, IR
drop, DRC, LVS, equivalence, gate-level simulation, power and the function
checks in both modes. Power stands on M8 and M9 alone (runs/11); `make
check-placed` fails on a supply strap on M3 to M7, and failed so on the M7
grid of route_de831db. The V1.S.2 marker of route_de831db is gone.

The way there: route_0fade39, the first clean-checkout run with the new grid,
failed on one hold endpoint, clock slew at one gate and five DRC rules of the
new grid (runs/12); each was fixed in the script of the step that made it,
and route_20f3902 is the clean-checkout run with those fixes.

Nothing is open in the sign-off of release 1.4. route_598b7b1, the layout
of the runs/20 mends alone, failed on one routing marker and was not
mended, since route_2d3baa0 carries those mends. The one change to a routed
database is the flow's own threshold-voltage step (flow/scripts/eco_vt.tcl),
which runs in every build and made no swap in route_85f0263. No ECO script
or metal patch for one layout has been written, so none stays in the tree. What sign-off does not cover, or covers only
as an estimate, is listed at the end of doc/integration.rst and under Known
weaknesses below.

## Release

Release 1.0 is commit aebcc16. It rests on these runs (runs/14):

- the database of route_20f3902, rebuilt by `make signoff` from a clean
  checkout of 518b456 with an empty build/ (the same flow inputs as 20f3902),
  equal to the first build in every figure compared;
- `signoff run signoff/orcas_epc.toml --release` on that database at
  aebcc16, which ends in `SIGNOFF PASS orcas_epc: 29 passed` with every
  release bar applied and an empty pending list;
- the project's own checks in the same `make signoff`, and `make views`, whose
  check holds the views to each other and to the interface.

The hand-off to chip integration is build/views from `make views`, with
doc/integration.rst and doc/interface.rst. `make release` chains the same
steps in one command from a clean checkout; for 1.0 its two steps ran side by
side on the rebuilt build folder, and it has not yet run as one command from
an empty build/ in a recorded run. The commits after aebcc16 change records
and documents, and add the first-ready-edge check to `make xcheck`, which
passes on the release database's netlists (runs/14).

Release 1.0.1 is commit 3afe5e0. It changes the views and the notes only, on
the same database (route_20f3902) and sign-off as 1.0 (runs/15):

- the mode constraints are one file for each mode and corner
  (`orcas_epc_func_slow.sdc` and so on), written by
  flow/scripts/handoff_sdc.tcl from the final database with every budget's
  reference register written out; they source nothing and need no procedure,
  environment variable or path of the build machine;
- the Liberty models are written from the functional constraints, so
  `scan_en` has no arc in them;
- `make views` reads each file in a fresh `sta` session with the view
  netlist, the view SPEF and the kit's Liberty alone, and every port group's
  and the register paths' worst setup (SS) and hold (FF) slack equals the
  sign-off's in both modes; the text check fails on the copies that 1.0 handed
  off.

`make views` at 3afe5e0 on the release build folder of runs/14 passed. The
commits after 3afe5e0 change records and documents, and add the text
check's failure on the 1.0 copies to CI.

Release 1.1 is commit aa34975, on the database route_87c5439 (runs/16). It
recovers clock power and keeps every target of 1.0:

- flow/scripts/clock_trunk.tcl sizes each clock gate copy to its load, the
  smallest of ICGx4, ICGx5 and ICGx8DC whose clock edge stays within 45 ps at
  TT; every copy takes ICGx4 (2.35 fF on its clock pin against 6.39);
- flow/scripts/routing_post.tcl repairs slew again after the global-route
  timing repair, at a 20% margin (the first routed attempt, route_705183c,
  failed slew at two nets' loads);
- signoff/orcas_epc.toml holds the power goals, `clock_power_mw` at most 9.0
  and `power_mw` at most 52.5, and runs/signoff.csv was recorded again
  (after the release, from the release database itself, runs/16);
- `make release` ran as one command from a clean checkout of aa34975 with an
  empty build/: 1 h 39 min, SIGNOFF PASS with the release bars (29 passed),
  the own checks and `make views` passing, with the stand-alone constraints
  of 1.0.1 agreeing with the sign-off to 0.00 ps in every group.

Releases 1.0 (aebcc16) and 1.0.1 (3afe5e0) rest on route_20f3902 and stay
buildable from their commits. doc/integration.rst gave the 1.1 figures
throughout: power, pins, clock arrivals, Liberty models, reference pins,
stand-alone slacks and IR drop, read from the sign-off report and the
build/views of the release run of aa34975 (runs/16). `make views` now also
times the switch of `scan_en` on the views (`make scan-en-window`), which
sign-off and the models leave out: at SS it needs 0.91 ns of setup and
0.19 ns of hold at the block's pin, so the tester switches it at the shift
period or with `clk` stopped. That figure comes from the views of the
release run, timed after the release commit by the same script that
`make views` now runs.

Release 1.2 is commit 1a50347, on the database route_1a50347 (runs/19).
`make release` ran as one command from a clean checkout of 1a50347 with an
empty build/ (1 h 47 min at 8 threads, 14 for detailed routing): SIGNOFF
PASS with the release bars (29 passed), the own checks passing, and
`make views` passing, with the stand-alone constraints agreeing with the
sign-off to 0.00 ps in every group (runs/route_1a50347_release.txt). Its
record check compared the run with runs/signoff.csv as recorded from
route_a7cb0a3, and every figure lay within its 2% (cell area 11,112 against
11,137 um2, power 51.19 against 51.29 mW, wire 521,749 against 518,699 um).
It carries:

- the spare cells of runs/17: flow/scripts/spares.tcl makes 85 clusters of
  16 LVT cells at the tap stage (1,360 cells, 176.0 um2, doc/plan.rst,
  Spare cells), and scripts/spare_check.tcl, run by `make signoff` and by
  CI, holds their kind, place and connections and fails on its two bad
  cases;
- the mends of the five defects of runs/18 (doc/design_review.rst, P1 to
  P5), each with the bench test that failed before it;
- skew counted over every clock sink, the SRAM clock pins included, with
  each SRAM clocked beside the nearest leaf of either tree (P6);
- the register clock tree of runs/19: flow/scripts/clock_repair.tcl
  replaces the builder's tree of the ungated registers with leaves of at
  most 16 flops within 40 um and two levels of four above them, and
  `make signoff` stops before routing if the clock report of the tree stage
  fails.

Its attempts before: route_dfe5623 (runs/17) passed sign-off but failed
`make views` on the spare flops' tied clocks, and its skew over every sink
is at least 86.8 ps; route_4770c42 (runs/18) failed clock slew on a 72 um
register leaf and the die goal; route_a7cb0a3 (runs/18) failed port skew,
and its own skew over every sink was 100.1 ps, after wide leaves were split
onto a long wire repair net of the builder's register tree.

Release 1.3 is commit 2d3baa0, on the database route_2d3baa0 (runs/21).
From a clean checkout of 2d3baa0 with an empty build/, `make signoff`
built the layout to GDS (8 threads, 14 for detailed routing). Its first
sign-off stopped at once, since `signoff run` takes `--release` and
`--record` only in runs of their own. `make release` then failed only the
record check, on 2,264 excepted endpoints against the 2,204 recorded from
route_a7cb0a3 (2.7%). `signoff run --record` on the same database passed
(28 passed, runs/signoff.csv), and `make release` again ended in SIGNOFF
PASS with the release bars (29 passed), the own checks passing, and
`make views` passing (runs/route_2d3baa0_release.txt). It carries the mends
of runs/20 (V6 and the closures of V7) and of runs/21 (V10, V11 and the cut
mark of V7), each with the bench test that failed before it. The commits
after 2d3baa0 and before the mend of runs/22 changed documents, run records
and the model's comments only.

Release 1.4 is commit 43aa659, on the database route_85f0263 (runs/22).
From a clean checkout of 85f0263, the row FIFO mend of V12, with an empty
build/, `make signoff SIGNOFF_FLAGS=--record` built the layout to GDS (8
threads, 14 for detailed routing). Its sign-off passed (28 passed) and wrote
runs/signoff.csv, and the own checks passed. That checkout's bench did not
yet hold the two overrun-run segments that test the mend, which were written
beside the RTL and merged after it. The same checkout, moved to 43aa659,
whose RTL, constraints, flow and sign-off configuration equal those of
85f0263, then ran `make release`: every flow stage was taken from the build
folder, and the sign-off with the release bars ended in SIGNOFF PASS (29
passed), with the new bench, the own checks and `make views` passing
(runs/route_85f0263_release.txt). The commits after 43aa659 change
documents, run records and the floorplan picture only.

## Known weaknesses

- Release 1.1 has the five defects that the tests of runs/18 found
  (doc/design_review.rst, P1 to P5): a dense band at full rate can fall
  behind and overrun, bands after an overrun or a cut can overrun, a band
  cut in its first rows shifts the band numbers, an edge loaded after the
  row-251 retirement can give its record after BAND_END, and a ring read
  across a core reset can return 0x00. Release 1.2 carries their mends.
- Release 1.2 has the rate and cut faults that tests at the ports found
  after it (doc/design_review.rst, V6, V7, V10 and V11): a 5 x 5 contact with
  one matched vertical edge costs 3 or 4 cycles of its gapless band, the band
  after a cut band runs 10 cycles slow and a cut leaves up to 14 words in the
  FIFO that eat into the stall cover, a vertical lane whose crossing passes
  many entries stalls a band at full rate, and a feature at a cut gives a
  record from stale pixels past it. The RTL after release 1.2 mends all of
  them, each with a bench test that fails without its mend (runs/20, runs/21).
- Bands cut within 55 beats of their starts, one after another, can leave
  their words in the FIFO above the pipeline depth, and that comes off the
  2,304 cycles of stall cover (doc/interface.rst, Result stream). The
  requirements set no figure for such bands, and each of them gives a FRAMING
  record.
- The row FIFO counts the bands that a result stall loses whole up to 65,535
  (doc/plan.rst, Blurred-row FIFO). BANK_STATUS counts at most 15 bands in
  flight, so in a stall through more than 15 band starts its bit 1 can fall
  while a band that holds the idle bank is still in flight.
- An overrun that splits a pixel pair sends the lost pixel as 0, which can
  make a crossing against the last written pixel (V8). The interface states
  it, and `make unit` fails on it in the front-end unit bench
  (tb/unit/epc_frontend_b_tb.sv), so 6 of its 7 unit targets pass. `make
  unit` is not part of CI.
- The reference model loads an edge that reaches the queue's head in the
  last flush row after its band's row-255 retirement, and can then report
  it after BAND_END, where the RTL gives MISSING before BAND_END (V9). No
  committed case reaches that window.
- The top-level bench checks the new rate, recovery and numbering rules at
  `EDGE_ENTRIES` = 16 only, since it sets no parameter, and `make unit`
  checks the lane rate at 28 entries. The bench ignores a cut band's
  NO_BACKGROUND and error flag bit 2, and the model stops on a cut band with
  target edges or with pixels that depend on the lost rest; the band before a band cut in its first rows may end once the
  band after the cut has started. The gapless checks hold FIFO_PEAK to one
  word, the fill of a back end that never stalls, also after a cut band.
- Sign-off's DRC reads 63 of the die's 315 windows a run. On the release 1.1
  database, 21 more draws (seeds 2 to 22, runs/16) passed without a judged
  marker, and together with the release run they read about 241 windows.
  Of the 74 never drawn, 42 lie mostly over the SRAM macros, and 32 at the
  die's corners, beside the macros and three in the core; those 32 have not
  been checked by the deck. The layouts since then have had only their own
  sign-off's draw.
- Global-route and placement parasitics give every load its driver's slew,
  so the flow cannot see the slew that a net's routed wire adds. The flow
  splits signal nets of more than 64 loads after the tree stage and builds
  register clock leaves of at most 16 flops within 40 um, limits read off
  one database each (route_80e58c1, runs/17; route_4770c42, runs/18).
- The spare flops are not dont_touch, since a dont_touch flop stops the tree
  builder; they have no timing path and no load, and the spare check holds
  their kind, place and connections on the final database.
- The IR figure assumes 20 um bump pads on the two 50 um arrays
  (doc/integration.rst); with 16 um pads the placed trial of runs/11 read 0.2
  points more.
- The hold buffers on shift hops between copies of one clock gate remain
  (845 of 3,466 in route_85f0263, 1,010 of 3,972 in route_2d3baa0 and 907
  of 3,775 in route_1a50347, `make clock-power`; 1,037 of 4,368 in route_87c5439): the tree stage splits a gate by location after the chains
  are stitched.
- The switch of `scan_en` is timed only by the project's own script on the
  views (`make scan-en-window`). At SS its setup and hold at `clk` add up to
  1.05 ns on route_85f0263, more than the 1 ns period (1.06 ns on
  route_2d3baa0, 0.95 ns on route_1a50347), so the tester switches it while `clk` runs at the shift
  period or is stopped (doc/integration.rst, Scan).
- Horizontal target edges that cover one column must lie at least two pixels
  apart, or the nearest one may be missed; the interface states the rule.
- The locked limits give `cells = 102000`, twice the requirement's 51,000
  placed cells, and no port budgets for the ready outputs, result_tready, the
  shift mode and the scan ports. signoff/orcas_epc.toml adds those budgets,
  tightening only.
- The cell count is about 51% above the plan with the spares (see Targets).
  The mended RTL of release 1.4 starts at 53.0% utilization on the outline
  of the RTL freeze, which the locked die goal holds; rounded from the
  netlist of release 1.2, which started at 52.9%, the plan's rule would have
  given a die of 30,177 um2.
- The bench runs simulate 1,595 us. They took 35.3 s in the release run of
  route_85f0263 and 35.0 s in one local CI run, but 44 s in another beside
  the placement flow, over the 40 s that sign-off advises, which slows
  gate-level simulation and mutants there. The two overrun segments of runs/22 added 314 us.
- The hand-off constraints have been read by OpenSTA alone. Their shift files
  hold the scan flops' SE pins at 1 instead of the `scan_en` port, because
  OpenSTA with the kit's clock-gate model stops the clock at a gate whose SE
  pin is held at 1 (runs/15); the sign-off reads a copy of the kit's Liberty
  without that condition.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file; wrappers for macros, clock gates and synchronizers |
| tb/ | the self-checking top-level bench, unit benches, macro models |
| model/ | the bit-exact reference model and the case generator |
| tests/cases/ | generated bench cases (model/make_cases.py writes them) |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | ORFS configuration and the hook scripts (floorplan, macros, pins, power grid, taps, spares, scan, checks) |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | the plan (specification), interface, units, verification plan and review table |
| runs/ | run table, run records, layout pictures and report excerpts |

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout (for the floorplan picture),
GNU make and Python 3 with NumPy.
Only `signoff` judges sign-off; the project writes no checks of its own for
what it covers.

## Use

The test command is `make ci`, which .ci/run calls on every landing. It runs
the model's own checks, regenerates the cases and compares them with the
committed ones, runs the model on the committed case files alone
(`make check-model-cases`), lints the RTL, requires the hand-off constraints' text check to fail on
plain copies of constraints/*.sdc (`make check-handoff-lint`), and then side
by side runs
`signoff run signoff/orcas_epc.toml --only lock,design,bench,coverage,mutants`
and the flow through placement (`make place`), the placed-design check
(`make check-placed`: unconstrained endpoints, unmatched constraints, macro
legality and placement rules, supply connections, no supply strap on M3 to
M7, utilization, pin sides, routing layers), `signoff run --early` on the placed database and the
four-state check (`make xcheck`: no unknown control output after reset,
each ready output first high at the edge that doc/integration.rst gives, and
the first ring frame after the ring reset taken at the third `ring_clk` edge
and read back by a fetch), and the spare check on the placed database with
its two failure cases (`make ci-spares`: `make spare-check`, then
`make check-spare-check`, which requires scripts/spare_check.tcl to fail on
the floorplan before the spares are made and on a copy in which a spare's
output drives a net). scripts/ci.sh runs these steps, prints
`ci step NAME: passed` or `FAILED` for each, ends on the line
`N passed, N failed`, and exits non-zero if any step failed.

Other targets: `make cases` regenerates tests/cases, `make lint`, `make unit` (the unit benches of tb/unit, outside CI), `make synth`,
`make floorplan`, `make place`, `make cts`, `make grt`, `make route` (14
threads), `make finish`, `make views` (GDS, netlist, SPEF, abstract LEF, and for each
corner the stand-alone mode constraints and a Liberty model in build/views,
then scripts/handoff_check.py, which reads the constraints in a bare `sta`
session and holds their slacks to the sign-off's, and
scripts/views_check.py, which holds the views to each other and to the port
table of doc/interface.rst, and last `make scan-en-window`, which times the
switch of `scan_en` on the views with scripts/scan_en_window.tcl),
`make power-sources` (the feed points of the
`[power]` table), `make worst-paths` (worst paths and endpoint tables for the
run records, after a sign-off run), `make floorplan-picture` (spare clusters marked) and
`make signoff` (the flow to GDS, stopping before global routing if the
clock report of the tree stage fails, then the whole sign-off and the
project's own checks: four-state simulation, clock report, scan shift and
the spare check with its two failure cases on the final design) and `make release` (`make signoff` with the release bars of the
sign-off, under which any open item fails, then `make views`). A release
run compares its figures with runs/signoff.csv, and `signoff run` writes
that file only in a run of its own, so after a change that moves the
figures `make signoff SIGNOFF_FLAGS=--record` comes before `make release`. `make clock-power` splits the clock power of a sign-off's workload run by class (trunk, tree stages, gate copies, registers, hold buffers; flow/scripts/clock_power.tcl), and `make tree-power TREE_DB=... TREE_SIGNOFF=...` estimates the clock power of a database with the tree built, with placement parasitics and that run's activity (flow/scripts/tree_power.tcl). For the spare run records, scripts/cell_change.tcl counts cells and area
by class (`CHANGE_DB=... openroad -exit scripts/cell_change.tcl`),
scripts/spare_density.tcl gives the cell density round each cluster, and
scripts/spare_rudy.tcl with scripts/spare_congestion.py the placer's
congestion estimate there. flow/scripts/hold_classes.tcl counts hold buffers by path class
(`HOLD_DB=... openroad -exit flow/scripts/hold_classes.tcl`). Each flow stage
is redone when the content of its inputs changes (flow/stamp.sh). `build/` is a link to a folder under
/var/cache made by hand; a clean checkout builds into an ordinary folder.
