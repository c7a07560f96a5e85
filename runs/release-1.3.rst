Release 1.3
===========

Release 1.3 was made in a new clone of the repository in ``/work/rel13``,
beside the lock, with ``build/`` a fresh folder. At commit 026de71 ``make -j1
lagos_slice-views lagos_dmx-final eco1-sources eco1-synth eco1-final
eco2-sources eco2-synth eco2-final eco2-views eco2-top`` rebuilt release
1.0's partition and top, ECO 1 and ECO 2 from the sources in 18 minutes. Every
DEF and netlist, both ECOs' synthesis included, came out byte-identical to the
working build's, and release 1.0's partition DEF to release 1.2's build. The
GDS files differ only in their time stamps.

The five configurations were then run one by one with the release bars, each
by its own ``make signoff-<name> SIGNOFF_ARGS=--release`` (the steps of ``make
signoff``), as their inputs were ready: the two partitions first, then the
three tops, each top once its partition had passed. The clone was brought up
to later commits between runs, and each run names the commit that it started
at. Between them the commits changed only documents, the run table's rows of
the ECO 2 configurations, CI, the hand-off rules and the own checks, so no run
read an input that a later commit changed, except the run table, which each
run's record check reads when it ends.

Partition ``lagos_slice`` (release 1.2's)
-----------------------------------------

Started at 89a0033, ``signoff run signoff/lagos_slice.toml -j 6 --release``::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        30 of 30 items passed, 158 s
  PASS  coverage     3 of 3 items passed, 1775 s
  PASS  bench        15 of 15 items passed, 1867 s
  PASS  drc          3 of 3 items passed, 2006 s
  PASS  gatesim      22 of 22 items passed, 4071 s
  PASS  mutants      2 of 2 items passed, 4167 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS lagos_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Setup +81.3 ps, hold +11.2 ps, 7.01 mW, as in releases 1.0 to 1.2. Mutant
survivors 31, 98 and 100, as in release 1.2.

Partition after ECO 2, ``lagos_slice_eco2``
-------------------------------------------

Started at 3e5d1cb, ``signoff run signoff/lagos_slice_eco2.toml -j 4
--release``::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       5 of 5 items passed, 74 s
  PASS  slack        30 of 30 items passed, 182 s
  PASS  coverage     3 of 3 items passed, 2726 s
  PASS  bench        16 of 16 items passed, 2825 s
  PASS  equiv        5 of 5 items passed, 3998 s
  PASS  drc          3 of 3 items passed, 4016 s
  PASS  gatesim      24 of 24 items passed, 7083 s
  PASS  mutants      2 of 2 items passed, 7545 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  figures: ... synth_cells=8860 ... cell_area_um2=2437 wire_length_um=57680 power_mw=7.0422
    ... setup_slack_ns=0.080465 hold_slack_ns=0.003704 ...
  SIGNOFF PASS lagos_slice_eco2: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

Setup +80.5 ps (SS), hold +3.7 ps (FF, the new ``cf_hold`` to request path),
7.04 mW. 41 cells added and 67 nets rerouted against goals of 90 and 120, no
cell moved, removed or resized. Coverage 100% of lines and 98.86% of
branches, with no point of the reset block left uncovered. Mutants 29 of 30
and 19 of 20 caught. The survivors were 98 (``word_unframed`` stuck at 0 in
the monitor, as in release 1.2) and 23, new: the count's increment no longer
stops at 16, so the loss of a stopped clock comes and goes every 32 cycles.
Release 1.2's survivor 100 (the write side's synchronized reset stuck at 0)
is caught now, since the flag then never clears. Survivor 23 changes only how
soon RX_RESET clears after a restart when the slice returned while stopped,
so the partition's own bench gained the ``owed_hold`` scenario after this run
(commit ed58e35), which the mutant fails in 18 to 20 of 32 restarts. The
extra bench does not count at a release, and the top's bench does not reach
that case.

The runs took 73 minutes for ``lagos_slice`` on 6 threads and 126 minutes for
``lagos_slice_eco2`` on 4, beside the record runs of the working checkout.

Release 1.0's top ``lagos_dmx`` and release 1.1's top ``lagos_dmx_eco1``
-----------------------------------------------------------------------

Started side by side at b842444, each ``signoff run ... -j 5 --release``::

  lagos_dmx
  PASS  equiv        6 of 6 items passed, 159 s
  PASS  slack        36 of 36 items passed, 568 s
  PASS  bench        19 of 19 items passed, 2043 s
  PASS  drc          3 of 3 items passed, 7202 s
  PASS  gatesim      22 of 22 items passed, 7336 s
  PASS  mutants      2 of 2 items passed, 7915 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS lagos_dmx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  lagos_dmx_eco1
  PASS  frozen       5 of 5 items passed, 188 s
  PASS  equiv        6 of 6 items passed, 201 s
  PASS  slack        36 of 36 items passed, 659 s
  PASS  bench        20 of 20 items passed, 2161 s
  PASS  drc          3 of 3 items passed, 7867 s
  PASS  gatesim      24 of 24 items passed, 8104 s
  PASS  mutants      2 of 2 items passed, 8596 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS lagos_dmx_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The same figures as release 1.2: setup +138.1 ps and +105.9 ps, hold +10.5
ps, 129.52 and 129.54 mW, IR 1.15%, coverage 99.46/98.78% and 99.47/98.79%,
mutants 90% and 85% with the same survivors (12, 29, 32 and 91). The runs took
132 and 143 minutes beside the other runs.

Release 1.3's top ``lagos_dmx_eco2``: not signed off
----------------------------------------------------

Started at b842444 once ``lagos_slice_eco2`` had passed, ``signoff run
signoff/lagos_dmx_eco2.toml -j 5 --release``; the run table's power row was
recorded again at 2f20081 while it ran (129.668 mW with the partitions, from
``--only power,record --record`` in the same checkout)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       6 of 6 items passed, 190 s
  PASS  equiv        6 of 6 items passed, 224 s
  FAIL  crossings    8 of 9 items passed, 485 s
          fail other/u_regs.oh_request: u_clock_control.slice_hold, u_slice*.cf_hold: matches no
          crossing that an earlier entry has not taken
  PASS  lvs          7 of 7 items passed, 541 s
  PASS  slack        36 of 36 items passed, 1080 s
  PASS  rtl          6 of 6 items passed, 1892 s
  PASS  coverage     3 of 3 items passed, 2755 s
  PASS  power        8 of 8 items passed, 2995 s
  PASS  bench        20 of 20 items passed, 3100 s
  PASS  ir           2 of 2 items passed, 4025 s

The configuration, copied from ECO 1's, still listed ``slice_hold`` to
``cf_hold`` as a crossing that the partition synchronizes. After ECO 2 the
partition's view times ``cf_hold`` into the request flop on ``core_clk``, so
the path is synchronous at the top and the entry matched nothing. The run was
stopped at about 5,800 s, before drc, gatesim, mutants, levels, goals and
record, since it could no longer pass and the session was ending. The entry
now names only the snapshot request and the alarm count (commit after
2f20081), and a run of the crossings check alone is given below; the whole
release run of ``lagos_dmx_eco2`` is still to be made, so release 1.3 is not
signed off.

With the entry corrected, ``signoff run signoff/lagos_dmx_eco2.toml --only
crossings`` in the working checkout (same layout): ``PASS crossings 9 of 9
items passed``.

Own checks
----------

``make own-checks OWN_TOP=lagos_dmx_eco2`` in the release checkout, on the
release runs' netlists and parasitics: flat timing in func at SS (setup
+105.8 ps, hold +23.6 ps) and FF (hold +10.6 ps) and in shift (setup +413.4
ps, hold as in func), ``core_clk`` insertion 356 ps (SS) and skew across the
levels 46 ps (SS) and 41 ps (FF), skew within each partition 5 ps on
``core_clk`` and 19 ps on ``rx_clk<k>`` (SS), ``rx_clk`` insertion from the
pin 261 ps, gate output spread 14.7 ps, gated flops 98.4%, SLVT 5.8%,
channels 5.04 um, floorplan of both levels, scan shift through the 9
partition chains (454 and 212 flops in chains 7 and 8) and the 52 of the top,
the four-state reset run and the random-start run: all passed. The SRAM
power check failed there only because the top's release run had not written
its report yet. Run on the power run of the same checkout, it then failed
its partition load items (7.042 mW against 7.0422 mW signed off), a
rounding fault of the check itself: it now allows half the last printed
digit, passes there, and still fails its bad case. The own checks of release
1.1's top were not run again for release 1.3; its layout and inputs are
release 1.2's, whose own checks passed.

CI
--

The whole CI (``.ci/run``) was not run in this session on the final commit.
Its new steps ``eco2-sources`` and ``eco2-slice-bench`` ran in a clean clone
with an empty ``HOME`` and passed, and the checks behind its new bench and
mutant steps passed in the runs above (``lagos_slice_eco2``'s mutants in its
release run; ``lagos_dmx_eco2``'s mutants were not reached).
