Release 1.2
===========

Release 1.2 was made in a new clone of the repository at commit 7a0f992 in
``/work/rel12``, with ``build/`` a fresh folder. In that checkout ``make -j1
lagos_slice-views lagos_dmx-final eco1-sources eco1-synth eco1-final``
rebuilt release 1.0's partition and top and then ECO 1 from the sources, and
every DEF and netlist, the patched RTL's synthesis included, came out
byte-identical to those of release 1.1's build. Then ``make signoff
SIGNOFF_ARGS=--release SIGNOFF_THREADS=6 SIGNOFF_SIDE_THREADS=7`` found every
stage up to date and ran ``signoff run signoff/lagos_slice.toml -j 6
--release``, then ``signoff run signoff/lagos_dmx.toml -j 7 --release`` and
``signoff run signoff/lagos_dmx_eco1.toml -j 7 --release`` side by side, then
the own checks on the changed top. Later commits changed only documents.

An earlier attempt in a clone under ``/var/cache`` was stopped before its
checks ran: there the sign-off's ``lock`` check found no lock to compare with
("there is no ../shared/lock"), so the release was made again from a clone
beside the lock.

Partition ``lagos_slice``
-------------------------

``signoff run signoff/lagos_slice.toml -j 6 --release``::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        30 of 30 items passed, 231 s
  PASS  bench        15 of 15 items passed, 1498 s
  PASS  coverage     3 of 3 items passed, 1767 s
  PASS  drc          3 of 3 items passed, 2603 s
  PASS  gatesim      22 of 22 items passed, 4169 s
  PASS  mutants      2 of 2 items passed, 4339 s
  PASS  record       19 of 19 items passed, 0 s
  figures: bench_latency_cycles=9 bench_line_gbps=435.4 bench_cycles=87038 bench_port_latency_ns=21.641
    ... setup_slack_ns=0.081306 hold_slack_ns=0.011159 ...
  SIGNOFF PASS lagos_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The same layout figures as release 1.0 and 1.1: setup +81.3 ps, hold +11.2
ps, 7.01 mW. The gate-level runs of ``crossings`` took 336 to 475 s each, the
longest of the bench.

Release 1.0's top ``lagos_dmx``
-------------------------------

``signoff run signoff/lagos_dmx.toml -j 7 --release``::

  PASS  lock         2 of 2 items passed, 1 s
  PASS  slack        36 of 36 items passed, 274 s
  PASS  drc          3 of 3 items passed, 4400 s
  PASS  gatesim      22 of 22 items passed, 5048 s
  PASS  mutants      2 of 2 items passed, 5193 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS lagos_dmx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup +138.1 ps, hold +10.5 ps, 129.52 mW, as in release 1.0.

The top after ECO 1, ``lagos_dmx_eco1``
---------------------------------------

``signoff run signoff/lagos_dmx_eco1.toml -j 7 --release``::

  PASS  lock         2 of 2 items passed, 1 s
  PASS  frozen       5 of 5 items passed, 194 s
  PASS  equiv        6 of 6 items passed, 205 s
  PASS  slack        36 of 36 items passed, 366 s
  PASS  bench        20 of 20 items passed, 2349 s
  PASS  drc          3 of 3 items passed, 4930 s
  PASS  gatesim      24 of 24 items passed, 5461 s
  PASS  mutants      2 of 2 items passed, 5644 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  figures: bench_latency_cycles=9 bench_line_gbps=435.4 bench_cycles=87038 bench_port_latency_ns=21.641
    ... power_mw=129.54 setup_slack_ns=0.10585 hold_slack_ns=0.010532 ...
  SIGNOFF PASS lagos_dmx_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Setup +105.9 ps (SS) and hold +10.5 ps (FF), 129.54 mW, as in release 1.1.
Coverage 99.47% of lines and 98.79% of branches, mutants 90% of all and 85%
of control caught. The tops' runs took 87 and 94 minutes, against 73 and 79
for release 1.1, most of the difference in ``gatesim`` and ``mutants``,
which repeat the longer bench.

Own checks
----------

``make own-checks OWN_TOP=lagos_dmx_eco1``, the last step of ``make
signoff``, passed every check with release 1.1's figures (flat setup and
hold +105.8 / +23.6 ps at SS, ``core_clk`` skew across levels 46 ps, all 52
top chains and the partition's chains shifting, the four-state reset run),
and the new random-start reset run passed on seeds 1 to 3.

CI
--

``.ci/run`` in a clean clone at commit 7a0f992 with an empty HOME passed all
19 steps in 31.5 minutes, beside the partition's sign-off run above (the
longest step, ``mutants-eco1``, took 1890 s).
