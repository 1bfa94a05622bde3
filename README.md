# Ayagoz-TSB

Ayagoz-TSB is the trigger and time-stamp bridge of one channel of a four-channel
oscilloscope acquisition chip, in ASAP7 at a 1.125 GHz core clock. Four
time-interleaved ADC dies send 4.5 GS/s each over source-synchronous DDR links.
Four hardened lane partitions (`tsb_lane`) capture, align, deskew and correct
the links, and the top (`tsb`) rebuilds the 18 GS/s stream in time order,
delays it by 1,024 cycles in twelve SRAMs, and runs two hysteresis trigger
engines that give a trigger pulse and a time-stamped record for each trigger.
Configuration arrives as packets on the command stream.

![Routed top of release 1.1 with its four lanes and 14 SRAMs, the ECO's cells in red](runs/tsb_eco.png)

The specification is in `doc/interface.rst`, the plan with its floorplan,
clocking and budgets in `doc/plan.rst`, the review of the plan in
`doc/design_review.rst` and the notes for chip integration in
`doc/integration.rst`.

## Status

**Release 1.2 is commit `a8deb64`.** It keeps the design and layouts of
release 1.1 and strengthens the testbench. The sign-off's mutant check with
seeds 2 to 6 left 47 survivors at the two levels on the release 1.1 bench.
29 of them are now caught, every one of those ten draws passes its bars,
and `tb/README.rst` ("Further mutant draws") gives each survivor and the
argument for each one that no port shows.

From a clean checkout of `a8deb64`, `make signoff` (run 12) rebuilt both
levels of release 1.0, applied the ECO, and gave **SIGNOFF PASS** on
`tsb_lane` (27 checks), `tsb` (29) and `tsb_eco` (30), and with the release
bars on `tsb_lane` (28) and `tsb_eco` (31). All 14 project checks passed on
the ECO'd top, and the default mutant draw caught 30 of 30 and 20 of 20 in
the lane and 29 of 30 and 20 of 20 at the top. The figures below come from
run 12 unless marked (`runs/09-tests.rst`).

The final DEF and the GDS (with its header dates set aside) of every level
are the same in runs 10 and 12 as in a build of release 1.1, and no input of
the layout changed after `96c61f7`.

**Release 1.1 is commit `96c61f7`** (`runs/08-eco.rst`). It widens `HOLDOFF`
to 32 bits, so that a holdoff reaches 2^32 - 1 words (3.82 s), by an ECO on
the routed top of release 1.0.

**Release 1.0 is commit `32449dd`** (`runs/07-release.rst`). Its RTL,
constraints and layout scripts are unchanged in release 1.1, and `make`
still rebuilds its databases; the ECO starts from them.

### What changed since release 1.1

- The bench checks classes of behaviour that it had left out: fields read
  back after they change, operands over their whole range, an engine held at
  its fire level, outputs while their valid is low, resets and restarts in
  the middle of an operation, and the command skid buffer's spare entry.
  The new tasks are in `tb/tsb_tests_*.svh`, called from the twelve runs.
- The specification gives the outcome of a `TRAIN` write in the cycle in
  which a search writes its result (`doc/interface.rst`, "Changes while
  running"), and the `search` run checks it in every lane. The RTL did not
  change.
- The release 1.1 patch was regenerated where the bench's line numbers and
  the notes' context moved. Its RTL and model hunks are unchanged.
- Further DRC draws checked 295 of the ECO'd top's 450 windows, all 42 that
  hold the ECO's cells, and the lane's one window that no draw had reached
  (`runs/drc_draws.rst`).
- `make layout-sums` and `make eco-cells` give the layouts' checksums and the
  ECO's cells with their places.

### What changed since release 1.0 in release 1.1

- `HOLDOFF` (top register 0x02) is `[31:0]`; every other rule for it is as
  before. `doc/interface.rst` says which release widened it.
- The RTL, reference-model and testbench changes are the patch
  `eco/holdoff32.patch`, which `make` applies to a copy of the tree in
  `build/eco/tree`. The 1.0 bench still passes on the 1.0 RTL.
- The ECO (`flow/eco/`) copies the patched netlist's cones of the 65 changed
  registers (48 new, 17 rewritten) into the routed 1.0 top with every 1.0
  cell locked: 635 cells added, 175 removed, none moved or resized, 2,279
  nets rerouted, against goals of at most 890, 225, 0 and 3,200 set from the
  plan's estimate (`doc/plan.rst`, "Release 1.1 ECO").
- The lanes did not change.
- `signoff/tsb_eco.toml` holds the pins, pin order, outline, placement and
  clock tree to the 1.0 layout, with the exceptions that the ECO's record
  writes (`signoff/tsb_eco.except.toml`).

![ECO region, new cells in red](runs/tsb_eco_region.png)

| Target (specification) | Limit | Measured, release 1.2 (run 12) | Where |
|---|---|---|---|
| Setup, functional mode, SS | >= 0 | lane +10.2 ps, top +52.0 ps, flat +29.2 ps; through the change +52.6 ps | sign-off, check-flat-timing, eco-paths |
| Hold, functional mode, FF | >= 0 | lane +1.4 ps, top +7.2 ps, flat +7.7 ps; through the change +11.5 ps | sign-off, check-flat-timing, eco-paths |
| Setup / hold, shift mode | >= 0 | lane +85.3 / +1.4 ps, top +1,925 / +7.2 ps, flat +79.2 / +7.7 ps | sign-off, check-flat-timing |
| core_clk insertion, SS | <= 595 ps | 287.9 ps | check-clocks |
| core_clk skew over partitions and top | <= 100 ps | 25.8 ps (SS), 25.3 ps (FF) | check-clocks |
| rx_clk skew, 50 capture flops | <= 30 ps | 1.6 ps (SS), 1.9 ps (FF) | check-clocks |
| rx_clk skew, rest of the domain | <= 80 ps | 2.4 ps (SS), 3.4 ps (FF) | check-clocks |
| Clock-pin slew, TT | <= 60 ps | lane 26.7 ps, top 52.5 ps | sign-off clocks |
| Clock-path slew, every tree pin (plan, "Clock-path slew") | <= 80 ps | top 73.1 (SS), 64.4 (TT), 60.8 (FF); lane 41.1 (SS) | check-clock-slew |
| Capture window slack, every line, both corners | >= 25 ps | setup 76.8 ps, hold 116.8 ps (SS) | check-capture, `runs/capture_table.rst` |
| Gray pointer skew | <= 400 ps | 56.6 ps | check-gray-skew |
| Trigger out after the lane's output register | <= 8 cycles | 4 cycles, on the patched RTL and on both levels' synthesis and final netlists (9,554 triggers) | check-latency |
| smp_data after the lane's output register | 1,028 cycles | 1,028 cycles (204,986 words on RTL) on the same builds | check-latency |
| Throughput | 16 samples a cycle | 16 | sign-off goals, bench run workload |
| Die area (outline at RTL freeze) | tsb <= 43,461 um2, lane <= 5,531 um2 | 43,460 and 5,530 um2 | sign-off goals |
| SLVT share | <= 28% | lane 1.0%, top 4.5%, die 1.7% | check-vt-utilization |
| Static IR drop | lane <= 1.0%, top <= 2.0% (3% in all) | lane 0.30%, top 1.52% | sign-off ir |
| Starting utilization | 58% lane, 52% top | 57.9% and 51.9% at the 1.0 floorplan (63.5% and 55.6% routed) | flow reports, check-vt-utilization |
| Channels between partitions | <= 10 um | 8.208 um | floorplan |
| DRC / LVS, router violations | clean | 0 / pass, 0 at both levels, in every further draw too | sign-off, `runs/drc_draws.rst` |
| Mutants caught | 26 of 30, 14 of 20 | lane 30 and 20, top (patched) 29 and 20; seeds 2 to 6, 27 to 30 and 18 to 20 at both levels | sign-off mutants, `runs/09-tests.rst` |
| Coverage, lines and branches | >= 90% | 100% / 100% at both levels | sign-off coverage |
| ECO size (plan's estimate) | added <= 890, removed <= 225, moved 0, rerouted <= 3,200 | 635, 175, 0, 2,279 | sign-off goals, frozen |

The outline is 291.6 x 149.04 um, with lanes of 65.232 x 84.78 um. The lane
has 17,240 cells after synthesis and 20,540 placed; the ECO'd top's own logic
has 9,689 and 18,072 (9,508 and 17,612 in release 1.0). `runs/cell_breakdown.rst`
counts the 1.0 cells by class.

The hand-off of releases 1.1 and 1.2, whose layouts are the same, is in `build/handoff_eco/` after
`make handoff-eco` or `make signoff`: GDS, LEF, netlist and SPEF of each
level, timing models of each mode at SS, TT and FF, plain constraints of each
level, mode and corner, and the capture table. `make handoff` still builds
that of release 1.0 in `build/handoff/`. `doc/integration.rst` lists every
file and what it is for.

### What is not checked

- Both SRAM macros have a typical timing view only and no layout. They are
  derated by 10%, and every figure that depends on them (SRAM paths, power,
  IR drop) is an estimate. DRC and LVS treat them as black boxes.
- The kit has no antenna rules, so no antenna check was made.
- DRC runs on a sample of windows. With the further draws every one of the
  lane's 63 windows, 185 of the 1.0 top's 450 and 295 of the ECO'd top's 450
  have been checked, and among them every window that holds an ECO cell.

### Open items and caveats

- The lane comes to 17,240 cells at synthesis with `DESKEW_DEPTH` at 40, the
  largest value the specification accepts, against the planned 22,000. The
  top's own logic is 9,508 against 14,000. No logic was added to reach a size.
- The lane's hold slack at FF is thin (+1.4 ps alone). `runs/05-margins.rst`
  says what limits it and what would be tried next.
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
- The ECO copies each changed register's cone whole, so some gates that the
  1.0 logic already had are built twice, and the top's wire length grew by
  7% (182,036 to 194,952 um) for 3% more cells.
- All twelve runs take 15.0 s in RTL simulation on the patched top (7.2 s on
  release 1.0's RTL), within sign-off's 40 s (run 12).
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
| `make signoff` | release 1.0 from synthesis to GDS with the sign-off command on both levels, the release 1.1 ECO with its proof, sign-off of `tsb_eco`, the 1.1 hand-off and the project's checks on it, and `--release` on `tsb_lane` and `tsb_eco` |
| `make layout-eco`, `make equivalence-eco` | the release 1.1 ECO on the routed 1.0 top, and its proof against the patched RTL |
| `make checks-eco`, `make handoff-eco`, `make eco-paths`, `make eco-images` | the project's checks and the hand-off on the ECO'd top, sign-off's slacks through the change, and the pictures of the ECO |
| `make layout-lane`, `make layout-top` | one level to GDS |
| `make views`, `make top-views` | timing models of each mode and corner, the merged lane model, and the abstracts |
| `make handoff` | the hand-off in `build/handoff/` |
| `make checks` | on release 1.0: flat timing, clocks, capture table, Gray skew, shift timing, clock slew, Vt and utilization, four-state run, scan shift, die bounds, abstracts, plain constraints, timing models, latency |
| `make cell-breakdown` | placed cells of each level by class, into `runs/cell_breakdown.rst` |
| `make drc-draws LEVEL=... SEEDS=...` | further samples of the sign-off's DRC windows |
| `make eco-cells`, `make layout-sums` | the ECO's cells with their places (for `DRAWS_CELLS` of the DRC draws), and the checksums of every level's final DEF and GDS |
| `make model-figures` | boundary figures of each timing model against its layout |

`build/` may be a link to a scratch folder. A clean checkout rebuilds
everything from the committed files. Each stage is redone when the content of
its inputs changes.

## Repository

| Folder | Contents |
|---|---|
| `rtl/`, `macros/` | Verilog of both levels (release 1.0), and own models of the two SRAM macros |
| `eco/` | the release 1.1 patch of the RTL, reference model and testbench |
| `model/`, `tb/` | reference model and self-checking testbench (12 runs) |
| `constraints/` | SDC by level, mode and interface |
| `flow/`, `tools/` | layout and ECO scripts and settings, and the tool layer |
| `scripts/` | CI, sign-off and the project's own checks |
| `signoff/` | sign-off configurations, with the locked limits |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | specification, plan, design review, integration notes |
| `runs/` | run table, run records, report excerpts, pictures, capture table |
| `tests/cases/` | the bad inputs that each project check is seen to fail on |
