Release 1.1
===========

Release 1.1 was made in a new clone of the repository at commit 6e55976,
with ``build/`` a fresh folder. In that checkout ``make -j1 lagos_slice-views
lagos_dmx-final eco1-sources eco1-synth eco1-final`` rebuilt release 1.0's
partition and top and then ECO 1 from the sources: every DEF and netlist,
the patched RTL's synthesis included, came out byte-identical to those of
the working build (the GDS files differ, and were not compared further).
Then ``make signoff SIGNOFF_ARGS=--release SIGNOFF_THREADS=6
SIGNOFF_SIDE_THREADS=7`` found every stage up to date and ran ``signoff run
signoff/lagos_slice.toml -j 6 --release``, then ``signoff run
signoff/lagos_dmx.toml -j 7 --release`` and ``signoff run
signoff/lagos_dmx_eco1.toml -j 7 --release`` side by side, then the own
checks on the changed top. So the release bars were run in the same runs
that ``make signoff`` makes, and no separate ``--release`` runs followed.

While the partition's run went on, the checkout was fast-forwarded to commit
9c762ef, which added the figures of run C2 to ``runs/signoff.csv`` (the rows
that the ECO's ``record`` check compares with) and run records, a picture
rule and documents; no input of the layout or of the partition's checks
changed. The two tops' runs and the own checks ran at 9c762ef, which is
release 1.1's commit.

Partition ``lagos_slice``
-------------------------

``signoff run signoff/lagos_slice.toml -j 6 --release``::

  PASS  slack        30 of 30 items passed, 303 s
  PASS  equiv        5 of 5 items passed, 763 s
  PASS  bench        14 of 14 items passed, 1386 s
  PASS  drc          3 of 3 items passed, 2720 s
  PASS  gatesim      20 of 20 items passed, 3537 s
  PASS  mutants      2 of 2 items passed, 3648 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS lagos_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The same figures as release 1.0: setup +81.3 ps, hold +11.2 ps, 7.01 mW.

Release 1.0's top ``lagos_dmx``
-------------------------------

``signoff run signoff/lagos_dmx.toml -j 7 --release``::

  PASS  slack        36 of 36 items passed, 268 s
  PASS  drc          3 of 3 items passed, 3782 s
  PASS  mutants      2 of 2 items passed, 4376 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS lagos_dmx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup +138.1 ps, hold +10.5 ps, 129.52 mW, as in release 1.0.

The top after ECO 1, ``lagos_dmx_eco1``
---------------------------------------

``signoff run signoff/lagos_dmx_eco1.toml -j 7 --release``::

  PASS  frozen       5 of 5 items passed, 175 s
  PASS  equiv        6 of 6 items passed, 175 s
  PASS  rtl          6 of 6 items passed, 772 s
  PASS  slack        36 of 36 items passed, 172 s
  PASS  drc          3 of 3 items passed, 4154 s
  PASS  gatesim      24 of 24 items passed, 4292 s
  PASS  mutants      2 of 2 items passed, 4754 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... synth_cells=19921 cell_area_um2=5239.6 power_mw=129.54 setup_slack_ns=0.10585
    hold_slack_ns=0.010532 ...
  SIGNOFF PASS lagos_dmx_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Setup +105.9 ps (SS) and hold +10.5 ps (FF) over both modes, static IR drop
1.15%, 129.54 mW, coverage 99.5% of lines and 98.0% of branches, mutants 90%
of all and 85% of control caught. Frozen figures: 127 cells added, none
removed, resized or moved, 249 nets rerouted; ports, pins, pin order, outline
and placement unchanged.

Own checks
----------

``make own-checks OWN_TOP=lagos_dmx_eco1``, the last step of ``make
signoff``, passed every check with the figures of C2 ("ECO 1: JC rejection
per client", section "Own checks on C2"): flat setup/hold +105.8 / +23.6 ps at
SS and hold +10.6 ps at FF, ``core_clk`` skew across levels 46 ps (SS) and
41 ps (FF), gate output spread 14.7 ps, gated share 98.4%, SLVT share 5.8%,
SRAM power 5.414 mW least, channels 5.04 um, floorplan and M7 stripes, 52
top and 9 partition chains shifted, the four-state reset run on the patched
RTL.

Hand-off
--------

``make handoff`` in the same checkout, after the runs, built release 1.1's
views (the top after ECO 1, the partition's as in release 1.0). All 23 views were written with their
manifest, and the top's LEF passed its check: "PASS reserved stripes: all 39
free of M7 obstructions", M9 pins VDD and VSS with 22 shapes each.
