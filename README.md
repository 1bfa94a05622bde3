# Ayagoz-TSB

Ayagoz-TSB is the trigger and time-stamp bridge of one channel of a four-channel
oscilloscope acquisition chip, in ASAP7 at a 1.125 GHz core clock. Four
time-interleaved ADC dies send 4.5 GS/s each over source-synchronous DDR links.
Four hardened lane partitions (`tsb_lane`) capture, align, deskew and correct
the links, and the top (`tsb`) rebuilds the 18 GS/s stream in time order,
delays it by 1,024 cycles in twelve SRAMs, and runs two hysteresis trigger
engines that give a trigger pulse and a time-stamped record for each trigger.
Configuration arrives as packets on the command stream.

![Routed top with its four lanes and 14 SRAMs](runs/tsb.png)

The specification is in `doc/interface.rst`, the plan with its floorplan,
clocking and budgets in `doc/plan.rst`, the review of the plan in
`doc/design_review.rst` and the notes for chip integration in
`doc/integration.rst`.

## Status

**Release 1.0 is commit `32449dd`.** From a clean checkout of that commit,
`make signoff` rebuilt both levels from synthesis to GDS and the hand-off, ran
the sign-off command on each level, the project's 14 checks, and then the
sign-off command with `--release` on each level. Every sign-off run gave
**SIGNOFF PASS** (lane 27 checks, top 29; with the release bars lane 28, top
30), nothing is pending, and every project check passed. The figures below
come from that run (`runs/07-release.rst`). The RTL is frozen at commit
`2e6af2f`; later RTL changes need a reason from a report, a review finding
or a failing test in their commit message.

| Target (specification) | Limit | Measured | Where |
|---|---|---|---|
| Setup, functional mode, SS | >= 0 | lane +10.2 ps, top +52.0 ps, flat +29.2 ps | sign-off, check-flat-timing |
| Hold, functional mode, FF | >= 0 | lane +1.4 ps, top +7.2 ps, flat +8.0 ps | sign-off, check-flat-timing |
| Setup / hold, shift mode | >= 0 | lane +85.3 / +1.4 ps, top +1,925 / +7.2 ps, flat +79.2 / +8.0 ps | sign-off, check-flat-timing |
| core_clk insertion, SS | <= 595 ps | 287.3 ps | check-clocks |
| core_clk skew over partitions and top | <= 100 ps | 25.8 ps (SS), 25.1 ps (FF) | check-clocks |
| rx_clk skew, 50 capture flops | <= 30 ps | 1.6 ps (SS), 1.9 ps (FF) | check-clocks |
| rx_clk skew, rest of the domain | <= 80 ps | 2.4 ps (SS), 3.4 ps (FF) | check-clocks |
| Clock-pin slew, TT | <= 60 ps | lane 26.7 ps, top 52.5 ps | sign-off clocks |
| Clock-path slew, every tree pin (plan, "Clock-path slew") | <= 80 ps | top 72.7 (SS), 64.1 (TT), 60.6 (FF); lane 41.1 (SS) | check-clock-slew |
| Capture window slack, every line, both corners | >= 25 ps | setup 76.8 ps, hold 116.8 ps (SS) | check-capture, `runs/capture_table.rst` |
| Gray pointer skew | <= 400 ps | 56.4 ps | check-gray-skew |
| Trigger out after the lane's output register | <= 8 cycles | 4 cycles, on RTL and on both levels' synthesis and final netlists (8,163 triggers) | check-latency |
| smp_data after the lane's output register | 1,028 cycles | 1,028 cycles (65,357 words) on the same builds | check-latency |
| Throughput | 16 samples a cycle | 16 | sign-off goals, bench run workload |
| Die area (outline at RTL freeze) | tsb <= 43,461 um2, lane <= 5,531 um2 | 43,460 and 5,530 um2 | sign-off goals |
| SLVT share | <= 28% | lane 1.0%, top 3.8%, die 1.5% | check-vt-utilization |
| Static IR drop | lane <= 1.0%, top <= 2.0% (3% in all) | lane 0.30%, top 1.52% | sign-off ir |
| Starting utilization | 58% lane, 52% top | 57.9% and 51.9% at the floorplan (63.5% and 55.3% routed) | flow reports, check-vt-utilization |
| Channels between partitions | <= 10 um | 8.208 um | floorplan |
| DRC / LVS, router violations | clean | 0 / pass, 0 at both levels; 3 further DRC draws of the top and 5 of the lane found no marker outside the stock rules | sign-off, `runs/drc_draws.rst` |
| Mutants caught | 26 of 30, 14 of 20 | lane 30 and 20, top 29 and 20 | sign-off mutants |
| Coverage, lines and branches | >= 90% | lane 99.6% / 99.5%, top 99.8% / 99.7% | sign-off coverage |

The outline is 291.6 x 149.04 um, with lanes of 65.232 x 84.78 um. The lane
has 17,240 cells after synthesis and 20,540 placed; the top's own logic has
9,508 and 17,612. The die holds 99,772 placed cells and 14 SRAMs.
`runs/cell_breakdown.rst` counts them by class.

The hand-off is in `build/handoff/` after `make handoff` or `make signoff`:
GDS, LEF, netlist and SPEF of each level, timing models of each mode at SS,
TT and FF, plain constraints of each level, mode and corner, and the capture
table. `doc/integration.rst` lists every file and what it is for.

### What is not checked

- Both SRAM macros have a typical timing view only and no layout. They are
  derated by 10%, and every figure that depends on them (SRAM paths, power,
  IR drop) is an estimate. DRC and LVS treat them as black boxes.
- The kit has no antenna rules, so no antenna check was made.
- DRC runs on a sample of windows: with the further draws, 62 of the lane's
  63 windows and 185 of the top's 450 have been checked.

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
- The top's plain constraints read 2.4 ps less hold slack at FF in the
  router's timer on the flow's parasitics than the sign-off reads
  (`doc/integration.rst`, "Reading them alone").

## Building and testing

The project needs the machine's `signoff` command (the sign-off), the ASAP7 kit
and OpenROAD-flow-scripts as installed under `$FLOW_HOME`, Verilator, Yosys and
OpenROAD. The synthesis, layout, simulation and equivalence tools and the steps
that each runs are listed in `tools/README.rst`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage at both levels, the latency traces on RTL, the lane's flow through global placement with its checks, equivalence, early sign-off of both levels and the floorplan check |
| `make signoff` | both levels from synthesis to GDS and the hand-off, the sign-off command on each, the project's checks, the cell breakdown, and the sign-off command with `--release` on each level |
| `make layout-lane`, `make layout-top` | one level to GDS |
| `make views`, `make top-views` | timing models of each mode and corner, the merged lane model, and the abstracts |
| `make handoff` | the hand-off in `build/handoff/` |
| `make checks` | flat timing, clocks, capture table, Gray skew, shift timing, clock slew, Vt and utilization, four-state run, scan shift, die bounds, abstracts, plain constraints, timing models, latency |
| `make cell-breakdown` | placed cells of each level by class, into `runs/cell_breakdown.rst` |
| `make drc-draws LEVEL=... SEEDS=...` | further samples of the sign-off's DRC windows |
| `make model-figures` | boundary figures of each timing model against its layout |

`build/` may be a link to a scratch folder. A clean checkout rebuilds
everything from the committed files. Each stage is redone when the content of
its inputs changes.

## Repository

| Folder | Contents |
|---|---|
| `rtl/`, `macros/` | Verilog of both levels, and own models of the two SRAM macros |
| `model/`, `tb/` | reference model and self-checking testbench (12 runs) |
| `constraints/` | SDC by level, mode and interface |
| `flow/`, `tools/` | layout scripts and settings, and the tool layer |
| `scripts/` | CI, sign-off and the project's own checks |
| `signoff/` | sign-off configurations, with the locked limits |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | specification, plan, design review, integration notes |
| `runs/` | run table, run records, report excerpts, pictures, capture table |
| `tests/cases/` | the bad inputs that each project check is seen to fail on |
