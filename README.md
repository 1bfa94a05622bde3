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

Both levels give **SIGNOFF PASS** in the `make signoff` run at commit
`06073b2` (from a clean checkout), and every project check of that run passes.
The RTL is frozen at commit `2e6af2f`. Later RTL changes need a reason from a
report, a review finding or a failing test in their commit message.

| Target (specification) | Limit | Measured | Where |
|---|---|---|---|
| Setup, functional mode, SS | >= 0 | lane +10.2 ps, top +51.9 ps, flat +29.2 ps | sign-off and check-flat-timing, 06073b2 |
| Hold, functional mode, FF | >= 0 | lane +1.4 ps, top +7.9 ps, flat +5.7 ps | sign-off and check-flat-timing, 06073b2 |
| Setup / hold, shift mode, SS and FF | >= 0 | lane +85.3 / +1.4 ps, top +1,925 / +7.9 ps, flat +79.2 / +5.7 ps | sign-off and check-flat-timing, 06073b2 |
| core_clk insertion, SS | <= 595 ps | 305.0 ps | check-clocks, 06073b2 |
| core_clk skew over partitions and top | <= 100 ps | 32.8 ps (SS), 27.0 ps (FF) | check-clocks, 06073b2 |
| rx_clk skew, 50 capture flops | <= 30 ps | 1.6 ps (SS), 1.9 ps (FF) | check-clocks, 06073b2 |
| rx_clk skew, rest of the domain | <= 80 ps | 2.4 ps (SS), 3.4 ps (FF) | check-clocks, 06073b2 |
| Capture window slack, every line, both corners | >= 25 ps | setup 76.5 ps, hold 121.1 ps (SS) | check-capture, `runs/capture_table.rst`, 06073b2 |
| Gray pointer skew | <= 400 ps | 57.4 ps | check-gray-skew, 06073b2 |
| Trigger out after the lane's output register | <= 8 cycles | 4 cycles | specification; bench checks `trig_out` 1,024 cycles before its word on `smp_data` |
| Throughput | 16 samples a cycle | 16 | bench run workload, 06073b2 |
| SLVT share | <= 28% | lane 1.0%, top 4.4%, die 1.6% | check-vt-utilization, 06073b2 |
| Static IR drop | lane <= 1.0%, top <= 2.0% (3% in all) | lane 0.30%, top 1.51% | sign-off ir, 06073b2 |
| Starting utilization | 58% lane, 52% top | 57.9% and 51.9% at the floorplan (63.5% and 55.4% routed) | flow reports, 06073b2 |
| Channels between partitions | <= 10 um | 8.208 um | floorplan, 06073b2 |
| DRC / LVS, router violations | clean | 0 / pass, 0 at both levels | sign-off, 06073b2 |
| Mutants caught | 26 of 30, 14 of 20 | lane 29 and 19, top 29 and 20 | sign-off, 06073b2 |
| Coverage, lines and branches | >= 90% | top 99.5% / 99.4%, lane 99.2% / 98.9% | sign-off, 06073b2 |

The outline is 291.6 x 149.04 um, with lanes of 65.232 x 84.78 um. The lane
has 17,240 cells after synthesis and 20,540 placed (scan, clock and hold
buffers included); the top's own logic has 9,508 and 17,934. The die holds
100,094 placed cells and 14 SRAMs.

### Open items and caveats

- The lane comes to 17,240 cells at synthesis with `DESKEW_DEPTH` at 40, the
  largest value the specification accepts, against the planned 22,000. The
  top's own logic is 9,508 against 14,000. No logic was added to reach a size.
- Both SRAM macros have a typical timing view only. They are derated by 10%,
  and every figure that depends on them (SRAM paths, power, IR drop) is an
  estimate. They have no layout, so DRC and LVS treat them as black boxes.
- The lane's hold slack at FF is thin (+1.4 ps alone, +5.7 ps in flat timing).
- In shift mode the top bounds the link lines as asynchronous inputs. The
  capture flops take their scan inputs then, but the lane's timing view is
  functional and keeps the capture checks (`runs/03-first-signoff.rst`).
- Three mutants survive the draw: one equivalent in the command skid buffer,
  one in the alignment search's time-out with the pattern present, which the
  specification does not define, and one in the elastic buffer's read pointer
  while paused, which changes no output.
- The project's clock-path slew check does not apply, since no SDC sets
  `set_max_transition -clock_path`. Sign-off's own clock-pin slew at TT is
  26.7 ps in the lane and 52.4 ps at the top (limit 60 ps).

## Building and testing

The project needs the machine's `signoff` command (the sign-off), the ASAP7 kit
and OpenROAD-flow-scripts as installed under `$FLOW_HOME`, Verilator, Yosys and
OpenROAD. The synthesis, layout, simulation and equivalence tools and the steps
that each runs are listed in `tools/README.rst`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage at both levels, the lane's flow through global placement with its checks, equivalence, early sign-off of both levels and the floorplan check |
| `make signoff` | both levels from synthesis to GDS, the sign-off command on each, and the project's own checks (`make checks`) |
| `make layout-lane`, `make layout-top` | one level to GDS |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels in `build/handoff/` |
| `make checks` | flat timing, clocks, capture table, Gray skew, shift timing, clock slew, Vt and utilization, four-state run, scan shift |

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
