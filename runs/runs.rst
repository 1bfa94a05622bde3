Runs
====

One row for each run that decided something. Slack is setup WNS and TNS at
SS and worst hold at FF, in ps, from the flow's reports up to the first route
and from the sign-off command after that. Area is the level's placed cell
area without fill and taps, and utilization is the level's own cells, taps and
SRAMs over its core.

=====  ==========================  ========  =====================  =======  ======  ======  ========  ===  =====================
Run    Inputs                      Level     Stage reached          WNS      TNS     Hold    Overflow  DRC  Area, utilization
=====  ==========================  ========  =====================  =======  ======  ======  ========  ===  =====================
1      RTL before ``2f4e14e``,     lane      detailed placement     +44.8    0       -       -         -    59.5%
       ``DESKEW_DEPTH`` 32
1      same                        top       detailed placement     -21.2    -21.2   -       -         -    53.9%
2      ``bb8f91d``                 lane      GDS                    +8.6     0       +1.6    1 edge    0    3,339 um2, 63.5%
2      ``bb8f91d``                 top       GDS                    +51.0    0       +8.4    1 edge    0    2,469 um2, 55.4%
3      ``bb8f91d``, local config   lane      sign-off, FAIL         +10.2    0       +1.4    -         0    3,339 um2, 63.5%
3      ``e6b83d4``, local config   top       sign-off, FAIL         +51.9    0       +7.9    -         0    2,470 um2, 55.4%
4      ``06073b2``, clean clone    lane      sign-off, PASS         +10.2    0       +1.4    1 edge    0    3,339 um2, 63.5%
4      ``06073b2``, clean clone    top       sign-off, PASS         +51.9    0       +7.9    1 edge    0    2,470 um2, 55.4%
5      ``c6f22de``, clean clone    lane      sign-off, PASS         +10.2    0       +1.4    1 edge    0    3,339 um2, 63.5%
5      ``c6f22de``, clean clone    top       sign-off, PASS         +48.0    0       +7.5    -         0    2,470 um2, 55.4%
6      ``8f4f6ea``, same clone     top       sign-off, PASS         +52.0    0       +7.2    2 edges   0    2,450 um2, 55.3%
7      ``32449dd``, clean clone    lane      release, PASS          +10.2    0       +1.4    1 edge    0    3,339 um2, 63.5%
7      ``32449dd``, clean clone    top       release, PASS          +52.0    0       +7.2    2 edges   0    2,450 um2, 55.3%
8      ``7379a5e``, clean clone    tsb_eco   release, PASS; checks  +52.0    0       +7.2    45 edges  0    2,507 um2, 55.6%
                                             13 of 14
9      ``96c61f7``, clean clone    tsb_eco   release, PASS; checks  +52.0    0       +7.2    45 edges  0    2,507 um2, 55.6%
                                             14 of 14
10     ``d63b2e4``, clean clone    tsb_eco   release, PASS; checks  +52.0    0       +7.2    45 edges  0    2,507 um2, 55.6%
                                             14 of 14
11     ``c7af257``, run 10's       all       bench, coverage,       -        -       -       -         -    -
       layouts                               mutants, gatesim:
                                             PASS at every level
12     ``a8deb64``, clean clone    tsb_eco   release, PASS; checks  +52.0    0       +7.2    45 edges  0    2,507 um2, 55.6%
                                             14 of 14
13     ``0acece4``, scratch        top       sign-off groups size,  +54.1    0       +8.8    -         -    2,503 um2, 55.6%
       build on run 12's lane                placement, routing,
                                             power
14     trial layouts, scratch      both      GDS, flow reports      -        -       -       -         -    in the record
       build
15     ``b3d3465``, scratch        lane      sign-off, FAIL         +10.2    0       +3.4    -         0    3,246 um2
       build
16     ``8a71d4c``, scratch        lane      sign-off, 27 PASS,     +8.1     0       +1.4    3 edges   0    3,240 um2, 61.6%
       build                                 record FAIL
16     ``8a71d4c``, scratch        top       sign-off, 24 groups    +53.3    0       +8.1    -         -    2,023 um2
       build                                 PASS, then stopped
17     ``d72e66b``, clean clone    lane      sign-off, PASS         +8.1     0       +1.4    3 edges   0    3,240 um2, 61.6%
17     ``d72e66b``, clean clone    top       sign-off, PASS;        +43.9    0       +5.9    2 edges   0    2,022 um2, 53.2%
                                             checks 14 of 15,
                                             stopped before the
                                             release bars
18     ``16b75df``, clean clone    lane      release, PASS          +8.1     0       +1.4    3 edges   0    3,240 um2, 61.6%
18     ``16b75df``, clean clone    top       release, PASS; checks  +43.9    0       +5.9    2 edges   0    2,022 um2, 53.2%
                                             15 of 15
19     working tree, scratch copy  lane ECO  sign-off, FAIL on the  +8.1     0       +1.3    -         0    3,240 um2, 61.6%
       of run 18's build                     unpatched bench
20     ``7ada668``, clean clone    lane      sign-off, PASS         +8.1     0       +1.4    3 edges   0    3,240 um2, 61.6%
20     same                        top       sign-off, PASS         +43.9    0       +5.9    2 edges   0    2,022 um2, 53.2%
20     same                        lane ECO  sign-off, PASS         +8.1     0       +1.3    -         0    3,240 um2, 61.6%
20     same                        top ECO   sign-off, OPEN         +43.9    0       +5.9    -         0    2,022 um2, 53.2%
                                             (frozen, tool)
21     ``d0df7a4``, run 20's       lane ECO  release, PASS; checks  +8.1     0       +1.3    -         0    3,240 um2, 61.6%
       build                                 15 of 15
21     same                        top ECO   release, FAIL (files   -        -       -       -         -    -
                                             rewritten meanwhile)
22     ``d0df7a4``, run 20's       lane ECO  sign-off, PASS         +8.1     0       +1.3    -         0    3,240 um2, 61.6%
       build
22     same                        top ECO   sign-off, OPEN;        +43.9    0       +5.9    -         0    2,022 um2, 53.2%
                                             release, FAIL on
                                             frozen (tool)
23     ``9c52c30`` config, copy    top ECO   release, PASS          +43.9    0       +5.9    -         0    2,022 um2, 53.2%
       of run 20's build
24     ``ca51e6f``, clean clone    both ECO  mutant draws, seeds    -        -       -       -         -    -
                                             2 to 6: all pass
25     ``ca51e6f``, clean clone    lanes     sign-off, PASS;        +8.1     0       +1.3    -         0    3,240 um2, 61.6%
                                             stopped in the tops
26     ``544aefe``, clean clone    lane      release, PASS          +8.1     0       +1.4    -         0    3,240 um2, 61.6%
26     same                        top       release, PASS          +43.9    0       +5.9    -         0    2,022 um2, 53.2%
26     same                        lane ECO  release, PASS          +8.1     0       +1.3    -         0    3,240 um2, 61.6%
26     same                        top ECO   release, PASS;         +43.9    0       +5.9    -         0    2,022 um2, 53.2%
                                             checks 15 of 15
27     ``544aefe``, clean clone,   CI        11 of 11 passed in     -        -       -       -         -    -
       after run 26                          14 min
28     ``08cd26f``, clean clone    CI        8 of 8 passed in 15    -        -       -       -         -    -
                                             min
29     run 26's build, 800 ps      flat      timed by class         -67.0    -7,399  +6.4    -         -    -
       constraints
30     scratch build               lane      sign-off at 800 ps,    +33.6    0       +8.7    -         0    3,246 um2, 61.7%
                                             27 PASS, record FAIL
31     scratch build               top       GDS, flow reports      +20.6    0       +7.8    -         -    2,031 um2, 53.3%
32     scratch build               both      GDS; lane sign-offs    +15.3    0       +9.9    1 edge    -    3,253 um2, 61.9%
                                             stopped (shift hold)
33     run 32's layouts            lanes     sign-off, 26 PASS,     +39.9    0       +9.2    1 edge    0    3,253 um2, 61.9%
                                             sdc and record FAIL
34     run 32's layouts            tops      sign-off, 28 PASS,     +7.5     0       +6.5    3 edges   0    2,044 um2, 53.3%
                                             levels, record FAIL
35     ``4b6c431``, own clone      both      mutant draws, seeds    -        -       -       -         -    -
                                             2 to 6: all pass
36     ``6ddc293``, clean clone    lanes     release, PASS          +39.9    0       +9.2    1 edge    0    3,253 um2, 61.9%
36     same                        tops      release, PASS;         +7.5     0       +6.5    3 edges   0    2,044 um2, 53.3%
                                             checks 16 of 16 and
                                             5 of 5
37     ``0284be6``, clean clone    CI        12 of 12 passed in     -        -       -       -         -    -
       after run 36                          11.5 min
38     copy of runs 33 and 34's    both      checks, model          -        -       -       -         -    -
       build                                 figures, hand-off
39     run 36's build              both      capture paths, three   -        -       -       -         -    -
                                             cases, Vt by stage,
                                             IR with either lane
                                             power
40     scratch build               top       GDS, four trials       +32.7    0       +10.1   -         -    2,031 um2, 53.3%
                                             (link clock cell,
                                             barred cells)
41     run 40c's layouts           all four  sign-off, 29 PASS,     +42.0    0       +10.3   -         0    2,025 um2, 53.3%
                                             record FAIL (top)
42     ``7f99188``, clean clone    all four  release, PASS;         +35.0    0       +10.2   1 edge    0    2,031 um2, 53.3%
                                             checks 15 of 16 and
                                             6 of 7 (lane clock
                                             pins)
43     scratch build               top       lane pin balance,      +34.7    0       +10.1   -         -    -
                                             check-clocks 2.1 ps
44     ``d22f174``, clean clone    all four  release, PASS;         +35.1    0       +10.1   6 edges   0    2,036 um2, 53.3%
                                             checks 16 of 16 and
                                             7 of 7
45     ``d22f174``, clean clone    CI        12 of 12 passed in     -        -       -       -         -    -
                                             20 min beside run 44
46     ``60f4332``, scratch        lane      GDS; lane and top      +42.8    0       +9.9    1 edge    0    3,279 um2, 62.4%
       build, and four lane                  sign-offs at 800 ps,
       trials                                goals (wire) FAIL
46     same                        top       same                   +52.7    0       +10.3   7 edges   0    2,048 um2, 53.4%
47     ``5c09f9d``, clean clone    all four  release, PASS; top     +42.8    0       +9.9    1 edge    0    3,279 um2, 62.4%
                                             mutant survivor;
                                             check-capture FAIL
                                             (lane 0 balance),
                                             stopped
47     same                        top       same                   +52.7    0       +10.3   7 edges   0    2,048 um2, 53.4%
48     ``5c09f9d``, clean clone    CI        12 of 12 passed in     -        -       -       -         -    -
                                             21 min beside run 47
49     ``34e78b4``, clean clone    all four  lanes PASS; tops       -        -       -       -         -    -
                                             stopped at mutants
50     scratch build on run 47's   top       GDS, capture balance   +41.0    0       +9.3    3 edges   0    -
       lane                                  0.4 to 1.2 ps (flow
                                             parasitics)
51     ``3d7b506``, clean clone    lane      release, PASS;         +42.8    0       +9.9    1 edge    0    3,279 um2, 62.4%
                                             checks 16 of 16 and
                                             7 of 7
51     same                        top       release, PASS          +47.2    0       +9.1    3 edges   0    2,041 um2, 53.3%
=====  ==========================  ========  =====================  =======  ======  ======  ========  ===  =====================

In run 3, "local config" means that the sign-off configuration and constraint
changes that the record describes were not yet committed.

Records: run 1 in ``01-first-placement.rst``, run 2 in ``02-first-route.rst``,
run 3 in ``03-first-signoff.rst``, run 4 in ``04-release.rst``, runs 5 and 6
in ``06-closure.rst`` and run 7, release 1.0, in ``07-release.rst``.
``05-margins.rst`` reads the worst paths of run 4, and ``drc_draws.rst`` the
further DRC draws of the lane (run 4) and the top (run 6). The sign-off
figures of run 7 are in ``signoff.csv``, written by the command's
``--record``, and excerpts of its reports are in ``signoff-tsb_lane.txt``,
``signoff-tsb.txt`` and ``checks.txt``. ``cell_breakdown.rst`` and
``capture_table.rst`` were generated by run 7.

Runs 8 and 9 are release 1.1, the ECO of the 1.0 top, recorded in
``08-eco.rst``. In both, the lane and the 1.0 top were rebuilt and signed
off as in run 7, and the ECO's layout was the same byte for byte. Run 8 failed
only the project's latency check, whose own time-out cut the longest run of
the new bench on the final netlists; run 9 followed the fix. The sign-off
figures of run 9 are in ``signoff.csv``, excerpts in ``signoff-tsb_eco.txt``
and ``checks-eco.txt``, and the capture table of the ECO'd top in
``capture_table.rst``. ``tsb_eco.png`` and ``tsb_eco_region.png`` show the
ECO'd die and the region of the change. The lane's layout is the same
in runs 4 to 7, and the top's in runs 6 and 7. The top's global routing of
run 5 was not kept.

Runs 10 to 12 are release 1.2, a stronger testbench on the layouts of
release 1.1, recorded in ``09-tests.rst``. Runs 10 and 12 rebuilt every
level, and their final DEF and undated GDS have the checksums of run 9's.
Run 11 repeated the checks that read the bench after one more check was
added, and run 12 is the full run of the release commit, ``a8deb64``. The
excerpts ``signoff-tsb_lane.txt``, ``signoff-tsb.txt``,
``signoff-tsb_eco.txt`` and ``checks-eco.txt`` are now from run 12, and
``signoff.csv``, which the ``--record`` of runs 10 and 12 wrote, is the same
as run 9's.

Runs 13 to 18 are release 1.3, revision B, recorded in ``10-revision-b.rst``.
Run 13 laid out the top of the release 1.1 function afresh with the release
1.2 flow, and runs 14 to 16 tried and signed off the fixes on a scratch
build; their slacks up to run 14 are the flow's own. Run 17 was ``make
signoff`` of ``d72e66b`` and failed the shift timing check on the spare
flops' scan inputs, and run 18 is ``make signoff`` of the release commit
after that check's fix. The layouts of runs 16 to 18 have the same
checksums. ``signoff.csv`` is now run 18's (its ``tsb_eco`` rows are still
run 12's), and ``signoff-tsb_lane.txt``,
``signoff-tsb.txt``, ``checks.txt`` and ``capture_table.rst`` come from run
18, ``cell_breakdown.rst``, ``tsb_lane.png`` and ``tsb.png`` from run 17.
``signoff-tsb_eco.txt`` and ``checks-eco.txt`` stay as run 12's, the last
of release 1.2, and so do ``tsb_eco.png`` and ``tsb_eco_region.png``.

Runs 19 to 22 are release 1.4, recorded in ``11-release-1.4.rst``. Run 19
made and tried the lane's ECO on a scratch copy of run 18's build. Run 20 is
``make signoff`` from a clean clone, brought from ``9cbe89d`` to ``7ada668``
before its ECO sign-offs, and stopped in the project checks on a make
fault. Run 21 finished the checks and the release bars on its build after
the fix, and run 22 signed off the ECO'd lane and the top again after run
21 had rewritten their GDS. ``signoff.csv`` is now run 20's, which added
the ``tsb_lane_eco`` rows and replaced the ``tsb_eco`` rows of release 1.2.
``signoff-tsb_lane.txt`` and ``signoff-tsb.txt`` come from run 20,
``signoff-tsb_lane_eco.txt`` and ``signoff-tsb_eco.txt`` from run 22, and
``checks-eco.txt`` and ``capture_table.rst`` from run 21.
``tsb_lane_eco.png`` and ``tsb_lane_eco_region.png`` show the ECO'd lane
of run 21. ``tsb_eco.png`` and ``tsb_eco_region.png`` stay as release 1.1's
top ECO.

Runs 23 to 27 are release 1.5, recorded in ``12-release-1.5.rst``. Run 23
signed off the top of release 1.4 with its new frozen check on a copy of
run 20's build. Run 24 drew the mutants with seeds 2 to 6 on the patched
tree (``mutant_draws.rst``). Run 25 was stopped after the lanes, and run 26
is ``make signoff`` of the release commit, ``544aefe``, whose DEF and
undated GDS of both levels and of the ECO have run 20's checksums.
``signoff.csv`` is now run 26's, and the four ``signoff-*.txt`` excerpts,
``checks-eco.txt`` and ``capture_table.rst`` come from run 26. Run 27 timed
CI on an unloaded machine.

Runs 28 to 38 are release 2.0, revision C, recorded in
``13-release-2.0.rst``. Slack of runs 33, 34 and 36 is the 1,250 MHz grade's;
the 1,125 MHz figures are in the record. Run 29 timed revision B's layouts
at 800 ps (``revb_800_classes.rst``), runs 30 to 34 were trial layouts and
sign-offs, run 35 drew the mutants at 800 ps (``mutant_draws.rst``), and run
36 is ``make signoff`` of the release commit, ``6ddc293``. ``signoff.csv``,
``layout_sums.txt``, the four ``signoff-*.txt`` excerpts, ``checks.txt`` and
``capture_table.rst`` come from run 36, ``revc_800_classes.rst`` from the
trial build with run 36's layouts, and ``tsb_lane.png`` and ``tsb.png`` show
those layouts. Run 38 gave the figures of the integration notes.

Runs 39 to 45 are release 2.1, revision D, recorded in ``14-release-2.1.rst``.
Slack of runs 40 to 44 is the top's at the 1,250 MHz grade; the lane is
revision C's. Run 39 read run 36's layouts, run 40 was four trial layouts of
the top and run 41 their sign-offs, run 42 is ``make signoff`` of
``7f99188``, which failed ``check-clocks`` on the lane clock pins, run 43 the
trial of their balance, and run 44 is ``make signoff`` of the release commit,
``d22f174``. ``signoff.csv``, ``layout_sums.txt``, the four ``signoff-*.txt``
excerpts, ``checks.txt``, ``capture_table.rst``, ``capture_table_1125.rst``,
``capture_paths_revd.rst`` and the pictures come from run 44.

Runs 46 to 51 are release 2.2, revision E, recorded in
``15-revision-e.rst``. Slack is the 1,250 MHz grade's, the lane's row first
and the top's second. Run 46 was the trial layout with its sign-offs and
four further lane layouts, run 47 ``make signoff`` of ``5c09f9d``, which
failed the capture balance in lane 0, run 48 CI beside it, run 49 ``make
signoff`` of ``34e78b4``, stopped, run 50 the trial of the balance's fix,
and run 51 ``make signoff`` of the release commit, ``3d7b506``.
``signoff.csv``, ``layout_sums.txt``, the four ``signoff-*.txt`` excerpts,
``checks.txt``, ``capture_table.rst`` and ``capture_table_1125.rst`` come
from run 51, ``capture_paths_reve.rst`` from run 47's build, and the
pictures from run 51's layouts.
