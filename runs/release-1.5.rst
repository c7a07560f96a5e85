Release 1.5
===========

Release 1.5 is release 1.3's function with ECO 3's four repairs, both levels
synthesized and laid out again (run E3), the top sized at 52% and the
partition's ``st_*`` outputs budgeted on their own. Its configurations are
``lagos_slice_eco3`` and ``lagos_dmx_eco3`` under release 1.0's limits
(``signoff lock``: LOCK PASS, with the lock's two ECO 3 limit files copied
unchanged). Both passed under the release bars, and the own checks passed.

The release run
---------------

The run was made in a new clone of the repository in ``/work/rel15``, beside
the lock, with ``build/`` a link to an empty folder under ``/var/cache``. The
partition's layouts and sign-off ran at 30905fa, and the top's layout was
built there too. The clone was then fast-forwarded to a3cacf4 for the top's
sign-off and the own checks, since the top's recorded figures
(``runs/signoff.csv``) came from its whole working run only after the
partition's release run had started. Between the two commits only documents,
run records and ``runs/signoff.csv`` changed. No input of a layout or of the
partition's sign-off changed, and ``make eco3-slice eco3-top`` at a3cacf4
rebuilt nothing.

A first start of the top's sign-off at 417af40 was stopped after three
minutes: it had been called without its make prerequisites, so release 1.0's
top, the start of its frozen table, was missing and ``frozen`` stopped with
"there is no file build/lagos_dmx/6_final.def". That layout was built and
the run started again.

==========================================  =========  =========  ==========  =======
stage                                       started    ended      wall time   threads
==========================================  =========  =========  ==========  =======
release 1.0's partition and release 1.5's   22:31:14   22:33:06   2 min       8
partition from the sources
``lagos_slice_eco3``                        22:33:06   23:24:01   51 min      8
release 1.5's top from the sources          23:15:01   23:16:39   2 min       8
release 1.0's top from the sources          23:27:14   23:28:55   2 min       8
``lagos_dmx_eco3``                          23:28:55   00:21:38   53 min      12
own checks, ``OWN_TOP=lagos_dmx_eco3``      00:21:38   00:22:22   1 min       8
==========================================  =========  =========  ==========  =======

The synthesis netlists, DEF and final netlists of both release 1.5 levels,
the partition's LEF and fast Liberty view, and release 1.0's top DEF were
compared with ``cmp`` against the working build that run E3 judged, and were
byte-identical.

Verdicts
--------

======================  ====================================  =================================
configuration           verdict                               not applicable
======================  ====================================  =================================
``lagos_slice_eco3``    SIGNOFF PASS, 29 passed               macros, antenna, rebuilt, levels,
                                                              faults
``lagos_dmx_eco3``      SIGNOFF PASS, 31 passed               antenna, rebuilt, faults
======================  ====================================  =================================

From the logs::

    PASS  frozen       4 of 4 items passed, 47 s
    PASS  mutants      2 of 2 items passed, 2644 s
    SIGNOFF PASS lagos_slice_eco3: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    PASS  frozen       1 of 1 items passed, 95 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... power_mw=129.49 period_ns=0.941 setup_slack_ns=0.11098 hold_slack_ns=0.009161 ...
    SIGNOFF PASS lagos_dmx_eco3: 31 passed; not applicable: antenna, rebuilt, faults
    own checks passed

Figures
-------

=====================================  ======================  ======================
figure                                 lagos_slice_eco3        lagos_dmx_eco3
=====================================  ======================  ======================
setup / hold slack                     +77.6 / +14.2 ps (FF)   +111.0 / +9.2 ps (FF)
power at SS                            6.876 mW                129.49 mW with the
                                                               partitions
IR drop                                0.55%                   1.15%
coverage, lines / branches             100% / 98.86%           99.49% / 98.85%
mutants, all / control                 96.7% / 95%             90% / 80%
surviving mutants                      23, 98                  12, 29, 32, 91, 99,
                                                               102, 111
cells (sign-off's count)               8,862                   20,572
bench runs in the bench check          61 s                    76 s
=====================================  ======================  ======================

The own checks on both levels: flat setup +112.6 ps at SS and hold +9.2 ps
at FF; the four path families +112.6, +182.7, +194.3 and +143.4 ps at SS;
``core_clk`` insertion 359 ps and skew 40 ps at SS (32 ps at FF); ``rx_clk``
insertion 257 ps; gate spread 6.7 ps; gated-flop share 98.2%; SLVT share
5.5%; least SRAM power 5.414 mW; widest plain channel 5.04 um; starting
utilization 52.22% and 52.01%; 39 M7 stripes with no top wire in them; all
61 scan chains shift; the four-state, random-start and partition bench runs
pass.

CI (``.ci/run``) passed all 32 steps at 30905fa in a clean clone with an
empty HOME, in 24.3 minutes, while the partition's working sign-off ran,
and again at ff69417 (after the release run) in 19.3 minutes. Its
first run, at 3783b24, failed in its eco3-sources step on a race between two
parallel steps that both wrote ECO 2's key file, which 30905fa removed.

What stays listed
-----------------

The surviving mutants above lie in RTL that ECO 3 did not change. Partition
survivors 23 and 98 and top survivors 12, 29, 32, 91 and 99 match release
1.3's list. 102 keeps slice 0's flag out of its hold request, as release
1.3's 103 did, and 111 makes the aligner's output valid reset to 1. In the
working run the partition's draw left 98 alone. No better test was written
for them in this release. The other listed items are in the README and in
run record E3.
