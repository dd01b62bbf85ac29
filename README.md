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

![Placed orcas_epc, commit ad74dc4](runs/place_ad74dc4.png)

The block is **not signed off**. It is placed at full size with its scan
chains stitched, and its clock tree and global route (no overflow) meet setup
and hold at both corners on placement parasitics. Detailed routing, GDS, the
clock insertion and skew targets and the whole sign-off run are still open (see
Status).

## Targets and results

| target | requirement | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup and 8 ps hold uncertainty | at global route with the built tree: setup +13.2 ps, hold +7.2 ps (fast corner +4.9 ps), shift mode met; placement parasitics, not extracted | tree_grt_ad74dc4 (RTL of ad74dc4, flow of be6280f) |
| ring and scan-shift clocks | 125 MHz asynchronous; 200 MHz shift | constrained in constraints/func.sdc and constraints/shift.sdc; early sign-off passes sdc, constrained and exceptions in both modes | early run on place_ad74dc4 |
| port budgets | 350 ps gray and background, 450 ps edges, 500 ps results, ring 40% | as required, counted from the mean clock arrival | early run on place_ad74dc4 |
| insertion delay, skew | 350 ps, 80 ps | 520 ps (SRAMs) and 499 ps (registers), skew 84.1 ps: both missed, estimates at global route without extraction; listed in signoff/pending | tree_grt_ad74dc4 |
| SLVT share | at most 25% of cells | 5.5% | place_ad74dc4 |
| scan | 16 balanced chains, clock gating throughout | 16 chains of 677 flops, the ring flops behind one lockup latch, traced by make check-placed; 325 clock gates | CI dry run of commit be6280f's flow (placement) |
| floorplan | 3:2 at 52% starting utilization | 204.12 x 136.08 um core, 52.1% at floorplan, 51.8% placed | place_ad74dc4 |
| layers | signals M1 to M7, power M8 and M9 | MIN/MAX_ROUTING_LAYER M2/M7; rails M1/M2, M9 straps at 20 um, M8/M9 core ring | flow/config.mk |
| static IR drop | 3% per rail with 2 mW per SRAM | not measured yet | |
| throughput | two pixels per cycle, no overrun in a sustained dense run | 2,000 pixels per 1,000 cycles, 0 overruns, FIFO peak 1 word | sign-off function run, commit 25b3f48 |
| bit-exact records | against the reference model | all 12 bench runs pass (23 s of simulation) | sign-off function run, commit 25b3f48 |
| coverage | 90% of lines and branches | 98.7% lines, 97.5% branches | sign-off function run, commit 25b3f48 |
| mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 80% (16 of 20) | sign-off function run, commit 25b3f48 |
| size | about 51,000 placed cells | 68,791 standard cells at placement (70,328 synthesized), 79,725 after the tree and hold repair, `EDGE_ENTRIES` = 16 | place_ad74dc4, tree_grt_ad74dc4 |

The cell count is 35% above the plan's figure. The plan's unit estimates were
low (runs/01_trial_placements.rst gives the breakdown); `EDGE_ENTRIES` sits at
the low end of its accepted range, and the design is neither cut nor padded.

## Status

No whole sign-off run has been made yet. signoff/pending lists the misses of
the project's own clock report. These have not been run yet: detailed routing,
GDS, the full sign-off in both modes (timing with extracted parasitics, power,
IR drop, DRC, LVS, equivalence, gate-level simulation), and the project's own
scan shift, insertion and skew scripts on a routed design. The four-state
check runs in CI on the synthesized netlist and passes. RTL freeze is not
declared.

## Known weaknesses

- The band-edge masking of the dose line buffer and the horizontal blur no
  longer shows at the ports: masked values reach only the four outer rows and
  columns of a band, which the inner window forces to background. A mutant of
  the masking survives for that reason.
- Other mutants that survive (background input's grid-slot choice and its
  drop path, the tracer's band-end and record-label conditions, the line
  buffer's tail rule) need conditions that no bench run makes: a grid whose
  first beat carries tlast, a stalled record port while a mismatched grid is
  dropped or a feature closes. The band-end condition moves BAND_END by about
  a cycle and is near-equivalent.
- Horizontal target edges that cover one column must lie at least two pixels
  apart, or the nearest one may be missed; the interface states the rule.
- The cell count is 35% above the plan (see Targets).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file; wrappers for macros, clock gates and synchronizers |
| tb/ | the self-checking top-level bench, unit benches, macro models |
| model/ | the bit-exact reference model and the case generator |
| tests/cases/ | generated bench cases (model/make_cases.py writes them) |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | ORFS configuration and the hook scripts (floorplan, macros, pins, power grid, taps, scan, checks) |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | the plan (specification), interface, units, verification plan and review table |
| runs/ | run table, run records, layout pictures and report excerpts |

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, GNU make and Python 3 with NumPy.
Only `signoff` judges sign-off; the project writes no checks of its own for
what it covers.

## Use

The test command is `make ci`, which .ci/run calls on every landing. It runs
the model's own checks, regenerates the cases and compares them with the
committed ones, lints the RTL, and then side by side runs
`signoff run signoff/orcas_epc.toml --only lock,design,bench,coverage,mutants`
and the flow through placement (`make place`), the placed-design check
(`make check-placed`: unconstrained endpoints, unmatched constraints, macro
legality and placement rules, supply connections, utilization, pin sides,
routing layers), `signoff run --early` on the placed database and the
four-state check (`make xcheck`). scripts/ci.sh runs these steps, prints
`ci step NAME: passed` or `FAILED` for each, ends on the line
`ci: N passed, N failed`, and exits non-zero if any step failed.

Other targets: `make cases` regenerates tests/cases, `make lint`, `make synth`,
`make floorplan`, `make place`. `build/` is a link to a folder under
/var/cache made by hand; a clean checkout builds into an ordinary folder.
