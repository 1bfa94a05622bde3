# Ayagoz-TSB

Ayagoz-TSB is the trigger and time-stamp bridge of one channel of a four-channel
oscilloscope acquisition chip, in ASAP7 at a 1.125 GHz core clock. Four
time-interleaved ADC dies send 4.5 GS/s each over source-synchronous DDR links.
Four hardened lane partitions (`tsb_lane`) capture, align, deskew and correct
the links, and the top (`tsb`) rebuilds the 18 GS/s stream in time order,
delays it by 1,024 cycles in twelve SRAMs, and runs two hysteresis trigger
engines that give a trigger pulse and a time-stamped record for each trigger.
Configuration arrives as packets on the command stream.

![Routed top of release 1.3 with its four lanes and 14 SRAMs](runs/tsb.png)

The specification is in `doc/interface.rst`, the plan with its floorplan,
clocking and budgets in `doc/plan.rst`, the review of the plan in
`doc/design_review.rst` and the notes for chip integration in
`doc/integration.rst`.

## Status

**Release 1.3 (revision B) is commit `16b75df`.** It lays out both levels
afresh from the release 1.1 function and removes the overhead that the
release 1.2 layouts carried, and both levels carry spare cells for a
metal-only change. `make signoff` from a clean checkout of `16b75df` (run 18)
gave **SIGNOFF PASS** on `tsb_lane` (27 checks) and `tsb`
(29 checks), and with the release bars on both (28 and 30). All 15
project checks passed. The figures below come from run 18 unless
marked (`runs/10-revision-b.rst`).

| Figure (sign-off unless marked) | Release 1.2 (run 12) | Goal | Release 1.3 (run 18) |
|---|---|---|---|
| top placement and design repair buffers (class check) | 5,922 | at most 2,100 | 847 |
| top hold buffers (class check) | 1,305 | at most 1,300 | 1,059 |
| top `cell_area_um2`, spares included | 2,506.7 | at most 2,250 | 2,021.8 |
| top `wire_length_um` | 194,952 | at most 180,000 | 173,573 |
| top `power_mw` | 157.0 | at most 155 | 154.3 |
| lane hold buffers (class check) | 1,718 | at most 500 | 301 |
| lane `cell_area_um2`, spares included | 3,339.0 | at most 3,300 | 3,239.6 |
| lane `wire_length_um` | 83,747 | at most 83,747 | 82,910 |
| lane `power_mw` | 10.20 | at most 10.19 | 10.17 |
| spare cells, lane / top | none | 1 to 2% of placed cells, on a grid | 336 / 252 |

The goals are the plan's (`doc/plan.rst`, "Revision B"), no looser than the
release's targets. Sign-off holds the area, wire and power goals
(`signoff/tsb_lane.toml`, `signoff/tsb.toml`), and `make check-cell-classes`
the buffer counts (`scripts/reports/cell_goals.txt`).

**Release 1.2 is commit `a8deb64`** (`runs/09-tests.rst`). It kept the
layouts of release 1.1 and strengthened the testbench. **Release 1.1 is
commit `96c61f7`** (`runs/08-eco.rst`), which widened `HOLDOFF` to 32 bits
by an ECO on the routed top of release 1.0. `make signoff` from a clean
checkout of `a8deb64` rebuilds releases 1.1 and 1.2, whose layouts are the
same, with the ECO and its hand-off. **Release 1.0 is commit `32449dd`**
(`runs/07-release.rst`), and `make signoff` from a checkout of it rebuilds
that release. `runs/` keeps the records of all of them.

| Target (specification) | Limit | Measured, release 1.3 (run 18) | Where |
|---|---|---|---|
| Setup, functional mode, SS | >= 0 | lane +8.1 ps, top +43.9 ps, flat +26.9 ps | sign-off, check-flat-timing |
| Hold, functional mode, FF | >= 0 | lane +1.4 ps, top +5.9 ps, flat +4.4 ps | sign-off, check-flat-timing |
| Setup / hold, shift mode | >= 0 | lane +84.0 / +1.4 ps, top +1,917 / +5.9 ps, flat +77.9 / +4.4 ps | sign-off, check-flat-timing, check-shift-timing |
| core_clk insertion, SS | <= 595 ps | 293.0 ps | check-clocks |
| core_clk skew over partitions and top | <= 100 ps | 29.9 ps (SS), 22.1 ps (FF) | check-clocks |
| rx_clk skew, 50 capture flops | <= 30 ps | 2.1 ps (SS), 2.1 ps (FF) | check-clocks |
| rx_clk skew, rest of the domain | <= 80 ps | 2.0 ps (SS), 2.3 ps (FF) | check-clocks |
| Clock-pin slew, TT | <= 60 ps | lane 26.4 ps, top 48.3 ps | sign-off clocks |
| Clock-path slew, every tree pin (plan, "Clock-path slew") | <= 80 ps | 73.8 (SS), 66.3 (TT), 63.3 (FF), over the whole die | check-clock-slew |
| Capture window slack, every line, both corners | >= 25 ps | setup 68.3 ps, hold 122.4 ps (SS) | check-capture, `runs/capture_table.rst` |
| Gray pointer skew | <= 400 ps | 56.2 ps | check-gray-skew |
| Trigger out after the lane's output register | <= 8 cycles | 4 cycles on RTL and on both levels' synthesis and final netlists (9,555 triggers on the final netlists) | check-latency |
| smp_data after the lane's output register | 1,028 cycles | 1,028 cycles (204,986 words) on the same builds | check-latency |
| Throughput | 16 samples a cycle | 16 | sign-off goals, bench run workload |
| Die area (outline at RTL freeze) | tsb <= 43,461 um2, lane <= 5,531 um2 | 43,460 and 5,530 um2 | sign-off goals |
| SLVT share | <= 28% | lane 1.2%, top 2.1%, die 1.3% | check-vt-utilization |
| Static IR drop | lane <= 1.0%, top <= 2.0% (3% in all) | lane 0.29%, top 1.52% | sign-off ir |
| Starting utilization | 58% lane, 52% top | 57.9% and 52.1% at the floorplan (61.6% and 53.2% routed) | floorplan check, check-vt-utilization |
| Channels between partitions | <= 10 um | 8.208 um | floorplan |
| DRC / LVS, router violations | clean | 0 / pass, 0 at both levels | sign-off |
| Mutants caught | 26 of 30, 14 of 20 | lane 30 and 20, top 29 and 20 (survivor: mutant 6, as in every release) | sign-off mutants |
| Coverage, lines and branches | >= 90% | 100% / 100% at both levels | sign-off coverage |

The outline is 291.6 x 149.04 um, with lanes of 65.232 x 84.78 um. The lane
has 17,240 cells after synthesis and 18,996 placed; the top's own logic has
9,689 and 12,750. `runs/cell_breakdown.rst` counts the cells of run 18 by
class.

### What changed since release 1.2

- The release 1.1 change is folded into the sources: `rtl/`, `model/` and
  `tb/` are the patched tree, and the bench and model equal their locked
  copies. The ECO stage, its patch and the `tsb_eco` configuration left
  head, and `signoff/tsb.toml` signs off the top of revision B.
- The router's crosstalk cures are off (`tools/layout_settings.tcl`). They
  had buffered 1,702 nets into or over the lanes and SRAMs, which no limit
  of the specification asks for.
- The kit's hold cells (`HB2xp67` to `HB4xp67` at the top, from `HB1xp67`
  in the lanes) are free for repair, and hold is repaired once more on the
  extracted routes after detailed routing (`tools/routed_repair.tcl`), to
  2 ps. Before routing the hold margin is 4 ps in the lane and 0 at the
  top.
- Scan chains are stitched after global placement, and after the clock tree
  each leaf goes whole to one chain, which is walked nearest flop next
  (`flow/scan_reorder.tcl`). Each chain keeps its ports and end flops.
- Spare groups (NAND2, NOR2, INV, BUF, AO22, scan flop and a tie cell) stand
  on a grid over the free core, 48 in the lane and 36 at the top
  (`flow/spares.tcl`). The floorplan check counts them and their spread, the
  cell breakdown gives them a class, and `make handoff` lists each with its
  place.
- The RTL did not change. Equivalence and the sign-off's `equiv` prove both
  levels against it.

### What is not checked

- Both SRAM macros have a typical timing view only and no layout. They are
  derated by 10%, and every figure that depends on them (SRAM paths, power,
  IR drop) is an estimate. DRC and LVS treat them as black boxes.
- The kit has no antenna rules, so no antenna check was made.
- DRC runs on a sample of windows. The sign-off's own draw in runs 16 to 18
  is the only one made on the layouts of revision B; the further draws of
  `runs/drc_draws.rst` were made on the layouts of releases 1.0 to 1.2.
- The plan's figures for revision B come from trial layouts and the release
  1.2 build. The power breakdown after the change (`runs/10-revision-b.rst`)
  is from run 17, whose layouts are those of run 18.

### Open items and caveats

- The lane comes to 17,240 cells at synthesis with `DESKEW_DEPTH` at 40, the
  largest value the specification accepts, against the planned 22,000. The
  top's own logic is 9,508 against 14,000. No logic was added to reach a size.
- The lane's hold slack at FF is thin (+1.4 ps alone), as in every
  release. Its setup slack at SS is +8.1 ps.
- The spare flops are clocked: the sign-off refuses a register without a
  clock, so each spare flop's clock is on `core_clk` and draws the clock
  pin's power (0.07 mW a lane in run 16's sign-off). The spare gates draw
  leakage only.
- The lane's routed wire stands within 837 um of its goal. Walking
  the chains by clock leaf costs wire, and only stitching them after
  placement repaid it (`runs/10-revision-b.rst`).
- The scan chains of one clock are no longer of equal length: each keeps
  whole clock leaves (the lane's core chains run from 826 to
  1,148 flops).
- In shift mode the top bounds the link lines as asynchronous inputs. The
  lane's shift model still carries their capture checks, since the kit's
  scan flop keeps an unconditioned data check with scan_en high.
- The lanes' shift constraints hold `core_rst_n` inactive, so the top's reset
  path into the lanes is timed in functional mode only.
- One mutant of the top survives the draw (number 6, `spare_valid` reset to 1
  in the command skid buffer). `tb/README.rst` shows why no output can see it.
- The lanes' sample outputs cannot be reached by the sign-off's bench, which
  refuses a bench that looks inside the design. The latency traces from the
  lanes run in `make check-latency`; the sign-off bench checks `trig_out`
  against `smp_data` (1,024 cycles) from the ports.
- The top's plain constraints read 3.0 ps less hold slack at FF in the
  router's timer on the flow's parasitics than the sign-off reads
  (`doc/integration.rst`, "Reading them alone"); in release 1.1 they read
  3.7 ps less setup at SS too.
- All twelve runs took 15.0 s in RTL simulation on the release 1.1 top,
  within sign-off's 40 s (run 12).
- Of the 47 survivors of the draws with seeds 2 to 6, 18 remain. 15 change
  no output at the ports (argued in `tb/README.rst`, not proved), the
  `LOST` count's bit 23 and the time stamp's segment carry need 2^23 and
  2^32 cycles, and one elastic-buffer mutant raises `OVERFLOW` about one
  entry early, which the specification's "about 2 entries" allows.

## Building and testing

The project needs the machine's `signoff` command (the sign-off), the ASAP7 kit
and OpenROAD-flow-scripts as installed under `$FLOW_HOME`, Verilator, Yosys and
OpenROAD. The synthesis, layout, simulation and equivalence tools and the steps
that each runs are listed in `tools/README.rst`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage at both levels, the latency traces on RTL, the lane's flow through global placement with its checks, equivalence, early sign-off of both levels and the floorplan check |
| `make signoff` | both levels from synthesis to GDS, the sign-off command on each, the hand-off and the project's checks on it, and `--release` on `tsb_lane` and `tsb` |
| `make layout-lane`, `make layout-top` | one level to GDS |
| `make views`, `make top-views` | timing models of each mode and corner, the merged lane model, and the abstracts |
| `make handoff` | the hand-off in `build/handoff/`, spare-cell lists included |
| `make checks` | flat timing, clocks, capture table, Gray skew, shift timing, clock slew, Vt and utilization, four-state run, scan shift, die bounds, abstracts, plain constraints, timing models, latency, cell classes |
| `make check-floorplan` | utilization, keep-outs, pins, macros, chains and spare cells of both placed levels |
| `make check-cell-classes` | the cell breakdown of both levels against the class goals |
| `make cell-breakdown` | placed cells of each level by class, into `runs/cell_breakdown.rst` |
| `make drc-draws LEVEL=... SEEDS=...` | further samples of the sign-off's DRC windows |
| `make layout-sums` | the checksums of every level's final DEF and GDS |
| `make model-figures` | boundary figures of each timing model against its layout |

`build/` may be a link to a scratch folder. A clean checkout rebuilds
everything from the committed files. Each stage is redone when the content of
its inputs changes.

## Repository

| Folder | Contents |
|---|---|
| `rtl/`, `macros/` | Verilog of both levels (the release 1.1 function), and own models of the two SRAM macros |
| `model/`, `tb/` | reference model and self-checking testbench (12 runs) |
| `constraints/` | SDC by level, mode and interface |
| `flow/`, `tools/` | layout scripts and settings, and the tool layer |
| `scripts/` | CI, sign-off, the project's own checks, and the plan's figures (`scripts/plan/`) |
| `signoff/` | sign-off configurations, with the locked limits |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | specification, plan, design review, integration notes |
| `runs/` | run table, run records, report excerpts, pictures, capture table |
| `tests/cases/` | the bad inputs that each project check is seen to fail on |
