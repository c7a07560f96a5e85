Release 1.6
===========

Release 1.6 is release 1.5's function with ECO 4's two repairs, both levels
synthesized and laid out again (run E4) and the top widened by 8 sites to
start at 52%. Its configurations are ``lagos_slice_eco4`` and
``lagos_dmx_eco4`` under release 1.0's limits (``signoff lock``: LOCK PASS,
with the lock's two ECO 4 limit files copied unchanged and release 1.5's ECO
3 patches equal to the lock's). Both passed under the release bars, and the
own checks passed.

The release run
---------------

The run was made in a new clone of the repository in ``/work/rel16``, beside
the lock, with ``build/`` a link to an empty folder under ``/var/cache``. Run
E4 built both levels there from the sources, so the layouts that were signed
are those of E4. Commits after the layouts changed the bench, the
configurations' records, documents and CI, and ``make eco4-slice eco4-top``
before each sign-off rebuilt nothing (the DEF and GDS digests were unchanged).
Both sign-off runs and the own checks ran at 4b18e53.

Three earlier starts did not count:

* The partition's first release run, at 23f8ae9, ended ``SIGNOFF FAIL`` on
  its ``record`` check alone ("runs/signoff.csv has no row for
  lagos_slice_eco4"), with every other check passed. The top's run, already
  started, was stopped after ten minutes, since it would have failed the same
  way. Record runs of the checks that give the figures (bench, size,
  placement, routing, power, slack, exceptions, constrained) on the same
  layouts wrote the rows of both configurations, committed as d73234d.
* The partition's second start, at d73234d, was stopped after eleven minutes,
  because a mutant pre-check of the top had left mutant 94 alive and the
  bench was to change (4b18e53).
* A third start at 4b18e53 was stopped after a few seconds: the partition's
  sign-off target does not refresh the patched sources, so ``make eco4-slice
  eco4-top`` was put ahead of it.

==========================================  =========  =========  ==========  =======
stage                                       started    ended      wall time   threads
==========================================  =========  =========  ==========  =======
release 1.6's partition from the sources    02:05:55   02:07:01   1 min       8
release 1.0's partition from the sources    02:06:03   02:06:57   1 min       8
release 1.6's top from the sources          02:08:45   02:10:43   2 min       8
``lagos_slice_eco4``                        04:48:35   05:45:46   57 min      14
``lagos_dmx_eco4``                          05:45:47   07:01:02   75 min      12
own checks, ``OWN_TOP=lagos_dmx_eco4``      07:01:02   07:02:07   1 min       8
==========================================  =========  =========  ==========  =======

The top's floorplan was built once more after its width was changed at
baffaa8, before the top's layout above. CI ran beside the partition's
sign-off, at a lower priority.

Verdicts
--------

======================  ====================================  =================================
configuration           verdict                               not applicable
======================  ====================================  =================================
``lagos_slice_eco4``    SIGNOFF PASS, 29 passed               macros, antenna, rebuilt, levels,
                                                              faults
``lagos_dmx_eco4``      SIGNOFF PASS, 30 passed               frozen, antenna, rebuilt, faults
======================  ====================================  =================================

From the logs::

    PASS  frozen       4 of 4 items passed, 45 s
    PASS  mutants      2 of 2 items passed, 2672 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lagos_slice_eco4: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    PASS  mutants      2 of 2 items passed, 3905 s
    PASS  gatesim      24 of 24 items passed, 4505 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... power_mw=129.81 period_ns=0.941 setup_slack_ns=0.15088 hold_slack_ns=0.009939 ...
    SIGNOFF PASS lagos_dmx_eco4: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own checks passed

The top has no ``[frozen]`` table in release 1.6, so ``frozen`` is not
applicable there.

Figures
-------

=====================================  ======================  ======================
figure                                 lagos_slice_eco4        lagos_dmx_eco4
=====================================  ======================  ======================
setup / hold slack                     +74.9 / +12.0 ps (FF)   +150.9 / +9.9 ps (FF)
power at SS                            7.033 mW                129.8 mW with the
                                                               partitions
IR drop                                0.50%                   1.15%
coverage, lines / branches             100% / 98.88%           99.52% / 98.91%
mutants, all / control                 96.7% / 95%             93.3% / 80%
surviving mutants                      20, 98                  12, 30, 91, 96, 104,
                                                               107
cells (sign-off's count)               8,841                   20,747
=====================================  ======================  ======================

The own checks on both levels: flat setup +147.1 ps at SS and hold +9.9 ps
at FF; the status outputs into the deskew restart +178.8 ps at SS;
``core_clk`` insertion 360 ps and skew 47 ps at SS (37 ps at FF);
``rx_clk`` insertion 261 ps; gate spread 6.7 ps; gated-flop share 98.3%;
SLVT share 5.5%; least SRAM power 5.414 mW; widest plain channel 5.04 um;
starting utilization 52.24% and 52.01%; 39 M7 stripes holding 1,170 of
3,479 tracks with no top wire in them; all 61 scan chains shift; the
four-state, random-start and partition bench runs pass.

After the release run, ``make eco4-handoff`` at 9f7a10e in the release clone
wrote 23 views to ``build/handoff``. The top's LEF passed its stripe check
(all 39 reserved M7 stripes free of obstructions), and the partition's LEF
equals release 1.3's in outline and all 346 pins. The grade's part of ``make
handoff`` was not run.

CI (``.ci/run``) passed all 34 steps at 4b18e53 in a clean clone with an
empty HOME, in 58.5 minutes, run at a lower priority beside the partition's
release run.

``make signoff`` from a new clone
---------------------------------

``make signoff`` builds release 1.3's partition (``build/lagos_slice``), the
``[frozen]`` start of ``lagos_slice_eco4``, as well as release 1.6's two
levels. It was run on 2026-12-26 in a new clone with ``build/`` a link to an
empty folder under ``/var/cache``, on a machine with none of the earlier
builds. A first ``make signoff`` there, from a draft of the change that was
not kept and ran no sign-off, built the three layouts from the sources
(19:24:58 to 19:28:00 UTC, 8 threads). At b0c9101, ``make signoff`` rebuilt
nothing, ran both sign-off runs and the own checks, and exited with status 0:

==========================================  =========  =========  ==========  =======
stage                                       started    ended      wall time   threads
==========================================  =========  =========  ==========  =======
``lagos_slice_eco4``                        19:33:59   20:11:41   38 min      14
``lagos_dmx_eco4``                          20:11:41   21:09:56   58 min      12
own checks, ``OWN_TOP=lagos_dmx_eco4``      21:09:56   21:10:37   1 min       8
==========================================  =========  =========  ==========  =======

From the logs::

    PASS  frozen       4 of 4 items passed, 36 s
    SIGNOFF PASS lagos_slice_eco4: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    figures: ... power_mw=129.81 period_ns=0.941 setup_slack_ns=0.15088 hold_slack_ns=0.009939 ...
    SIGNOFF PASS lagos_dmx_eco4: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own checks passed

The run was made with ``signoff`` 1.6d and without ``SIGNOFF_ARGS=--release``. Both levels' figures
equal those of the release run above (partition +74.9 / +12.0 ps and
7.033 mW, top +150.9 / +9.9 ps and 129.8 mW).

What stays listed
-----------------

The top's survivors 12, 30 and 91 lie in RTL that ECO 4 did not change.
96, 104 and 107 lie in the partition's reset block: 96 shortens slice 2's
loss threshold, which no run bounds from below, and 104 and 107 are in slice
0, whose receive clock the top bench never stops. The partition's survivor
20 lets the stop count run past 16, and 98 is release 1.5's. No better test
was written for them. Mutant 94 of a pre-check of the top (the top's lock
never relocking on its own) survived the first version of
``msi_phase_change``, which 4b18e53 extended to catch it. The other listed
items are in the README and in run record E4.
