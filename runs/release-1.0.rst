Release 1.0
===========

Release 1.0 was made from a clean checkout of commit 0808367 (a new clone of
the repository, with ``build/`` a fresh folder), on the layouts of runs P7
and T10. In that checkout ``make -j1 lagos_slice-views lagos_dmx-final``
built both levels from the sources; every DEF and netlist came out
byte-identical to those of the working build of the same scripts. Then
``make signoff SIGNOFF_ARGS=--release`` ran ``signoff run
signoff/lagos_slice.toml -j 8 --release`` and ``signoff run
signoff/lagos_dmx.toml -j 8 --release``; its build step found every stage up
to date. The top's run failed (below), so ``make signoff`` stopped before
its own checks, and ``make own-checks`` was run by itself in the same
checkout on the two release runs' outputs: every own check passed (the
figures are those of T10 in "T10: the top's whole sign-off run, and the own
checks on it", and the SRAM power check now counts each partition at its
7.013 mW). While the top's release run went on, two later commits changed
the checkout's ``Makefile`` (``include handoff.mk`` moved to its end) and
the hand-off views' script, which no sign-off check reads.

``make handoff`` in the same checkout, run while the top's release run went on, built all 23 views of both
levels into ``build/handoff`` with their manifest, and the top's LEF passed
its check: "PASS reserved stripes: all 39 free of M7 obstructions", M9 pins
VDD and VSS with 22 shapes each.

Partition ``lagos_slice``
-------------------------

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        30 of 30 items passed, 72 s
  PASS  crossings    10 of 10 items passed, 115 s
  PASS  clocks       16 of 16 items passed, 197 s
  PASS  bench        14 of 14 items passed, 967 s
  PASS  coverage     3 of 3 items passed, 1372 s
  PASS  power        4 of 4 items passed, 1522 s
  PASS  drc          3 of 3 items passed, 1740 s
  PASS  ir           2 of 2 items passed, 1965 s
  PASS  gatesim      20 of 20 items passed, 2367 s
  PASS  mutants      2 of 2 items passed, 2535 s
  PASS  record       18 of 18 items passed, 0 s
  figures: bench_latency_cycles=9 bench_line_gbps=435.4 bench_cycles=87038 synth_cells=8790
    die_area_um2=4112.8 core_area_um2=3791.2 cell_area_um2=2429.6 wire_length_um=57201 power_mw=7.0125 ...
  SIGNOFF PASS lagos_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Setup +81.3 ps (SS) and hold +11.2 ps (FF) over both modes, IR drop 0.50%,
7.01 mW, coverage 100% of lines and 98.8% of branches, mutants 96.7% of all
and 90% of control caught.

Top ``lagos_dmx``, first release run
------------------------------------

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  grid         7 of 7 items passed, 72 s
  PASS  slack        36 of 36 items passed, 309 s
  PASS  crossings    9 of 9 items passed, 332 s
  PASS  clocks       16 of 16 items passed, 917 s
  PASS  power        8 of 8 items passed, 1743 s
  PASS  ir           2 of 2 items passed, 2210 s
  PASS  drc          3 of 3 items passed, 3224 s
  PASS  gatesim      20 of 20 items passed, 3246 s
  PASS  mutants      2 of 2 items passed, 3502 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  FAIL  record       17 of 18 items passed, 0 s
          fail power_mw: 129.52, recorded as 101.47 (within 2.03)
  SIGNOFF FAIL lagos_dmx (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Every check passed but ``record``. The top's figures had been recorded by
the whole run of T10, whose ``levels`` check found no partition run of its
own, so its power counted the four partitions at 0 mW (101.47 mW). In the
release run ``levels`` passed and each partition copy counted with the
7.013 mW of its own run, which gives 129.52 mW (114.77 mW in the SRAMs and
partitions together). The other 17 figures agreed. Fix: the power figure
was recorded again from a run of the power check alone (``signoff run
signoff/lagos_dmx.toml --only power --record``) in the release checkout,
with the partition's release run in place, and the top's release run was
made again.

Figures of this run: setup +138.1 ps (SS) and hold +10.5 ps (FF) over both
modes, static IR drop 1.15%, power 129.5 mW, 55,103 cells at all levels,
coverage 99.5% of lines and 98.0% of branches, mutants 90% of all and 85%
of control caught, DRC clean in the windows that the deck ran, the port
registers within 22 ps of the mean ``core_clk`` arrival of 298 ps at SS.

Top ``lagos_dmx``, second release run
-------------------------------------

``signoff run signoff/lagos_dmx.toml -j 8 --release`` in the release
checkout at commit 1be9796, started after the power figure was recorded
again::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  grid         7 of 7 items passed, 68 s
  PASS  slack        36 of 36 items passed, 184 s
  PASS  crossings    9 of 9 items passed, 321 s
  PASS  lvs          7 of 7 items passed, 506 s
  PASS  clocks       16 of 16 items passed, 762 s
  PASS  power        8 of 8 items passed, 1000 s
  PASS  ir           2 of 2 items passed, 2040 s
  PASS  gatesim      20 of 20 items passed, 2557 s
  PASS  drc          3 of 3 items passed, 2779 s
  PASS  mutants      2 of 2 items passed, 3067 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: bench_latency_cycles=9 bench_line_gbps=435.4 bench_cycles=87038 synth_cells=20001
    die_area_um2=35300 core_area_um2=34480 cell_area_um2=5219.9 wire_length_um=2.2026e+05
    power_mw=129.52 period_ns=0.941 setup_slack_ns=0.1380 ...
  SIGNOFF PASS lagos_dmx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures equal those of the first release run.

Verdict
-------

Both levels are signed off under the release bars: ``lagos_slice`` by its
release run at commit 0808367 and ``lagos_dmx`` by its second release run
at commit 1be9796, in one clean checkout with the layouts that it built.
Between the two commits only the Makefile's include order, the hand-off
views' script, runs/signoff.csv (the top's power figure) and documents
changed. The release commit is 1be9796. The own checks passed on the
release runs, and ``make own-checks`` was run again on the second top run.
