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
=====  ==========================  ========  =====================  =======  ======  ======  ========  ===  =====================

In run 3, "local config" means that the sign-off configuration and constraint
changes that the record describes were not yet committed.

Records: run 1 in ``01-first-placement.rst``, run 2 in ``02-first-route.rst``,
run 3 in ``03-first-signoff.rst`` and run 4 in ``04-release.rst``. The
sign-off figures of run 4 are in ``signoff.csv``, written by the command's
``--record``, and excerpts of its reports are in ``signoff-tsb_lane.txt``,
``signoff-tsb.txt`` and ``checks.txt``.
