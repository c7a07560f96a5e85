ECO 2: receive clock monitor and write-side reset handshake
===========================================================

Release 1.2's tests found that a slice whose ``rx_clk<k>`` stops in service,
and which leaves and returns to service while stopped, is never reset, so its
FIFO can pass up to 15 stale words into the deskew (design review V6), and
that a stopped clock shows nowhere in STATUS (V7). ECO 2 removes the software
rule that release 1.2 stated instead. It changes the partition's reset block
only, on release 1.2's routed partition, and the top stays release 1.1's.

Run D1 is the edit (``eco/eco2/eco.tcl`` on ``build/lagos_slice/6_final.odb``,
commit 1ea6d17 and the name fix before it), judged by sign-off runs of
``lagos_slice_eco2`` with ``--only`` (logic, timing and layout checks, then
bench, power and record with ``--record``) in the working checkout.

The change
----------

The RTL patch (``eco/eco2/rtl.patch``) adds to ``slice_reset``:

* ``reset_owed``, set by the synchronized ``core_rst_n`` and ``rx_rst_n``,
  ``cf_hold`` and a lost clock, cleared only while the write side's reset
  shows on ``core_clk``, a set winning over a clear. The read side and
  ``st_rx_reset`` take it.
* ``hold_request``, a ``core_clk`` flop that replaces ``cf_hold`` at the
  input of the receive side's hold synchronizer: ``cf_hold``, or the flag once
  the synchronized resets have been low for a cycle.
* ``rx_divider`` on the ungated ``rx_clk``, its two-flop synchronizer,
  ``divider_last`` and the saturating count ``stop_count`` (lost at 16).

Synthesis of the patched partition gives 8,860 cells against 8,790. The
gate-level edit adds 41 named cells beside the reset block: 12 scan flops and
29 gates (5 inverters for flop outputs, the divider's NOR3, the change XOR,
the reset terms, four count bits of XNOR and AND, carry and full terms, the
flag's OR4 and keep term, the request's AO31 and an OR2 that adds the flag
to the status and read-reset terms). The divider hangs on the receive
synchronizers' leaf (``clknet_leaf_1_rx_clk``), the monitor flops on the
write-side synchronizer's ``core_clk`` leaf, and the flag, ``resets_last``
and the request on the status flop's leaf next to the ``cf_hold`` buffer.
The divider ends scan chain 7 (453 to 454 flops), and the eleven ``core_clk``
flops end chain 8 (201 to 212) with the request last, so no synchronizer
stage ends a chain. Legalization moved new cells at most 7.9 um from their
targets, with every start cell locked. 314 filler cells were removed around
them and 279 put back.

The script destroyed the wires of the 15 start nets whose pins changed and
routed them with the 41 new nets (``global_route -end_incremental``, then
``detailed_route``): 0 violations. Sign-off counts 67 nets rerouted, since
the router also moved some neighbours.

Before and after
----------------

Partition figures from release 1.2's sign-off run (P7's layout) and from D1's
runs, slack at SS and FF over both modes.

================================  ==============  ==============
figure                            release 1.2     ECO 2 (D1)
================================  ==============  ==============
setup slack, func SS              +81.3 ps        +80.5 ps
setup slack, shift SS             +654.0 ps       +654.0 ps
hold slack, worst (FF)            +11.2 ps        +3.7 ps
placed cells                      12,917          12,958
registers                         3,853           3,865
cell area                         2,429.6 um2     2,437.0 um2
wire length                       57,201 um       57,680 um
power (workload)                  7.013 mW        7.042 mW
clock power                       3.278 mW        3.281 mW
IR drop                           0.50%           0.50%
clock latency, worst (SS)         235.2 ps        235.1 ps
clock skew (sign-off)             22.3 ps         22.9 ps
port skew                         8.3 ps          15.3 ps
clock slew, worst                 24.0 ps         25.5 ps
================================  ==============  ==============

The new worst hold path is the one that the change adds: ``cf_hold`` through
its input buffer and the request's AO31 to ``hold_request``, +3.7 ps at FF
against the port budget's zero minimum input delay. In the top, ``cf_hold``
comes from the register block's flop across up to 150 um of wire. The port
skew rose because the request flop is a new ``core_clk`` register at a port.

Checks
------

* Sign-off of ``lagos_slice_eco2`` with ``--only logic,timing,layout``:
  every check passed (slack 30 of 30, equiv and rtl 5 of 5, structure,
  crossings 11 of 11 with the two new synchronizer entries, frozen 5 of 5
  with 41 cells added and none moved, removed or resized).
* Bench (16 of 16): the top bench's twelve runs through the partition
  instances and the partition's own bench as an extra bench. The runs took
  123 to 134 s in all.
* Equivalence of the edited partition with the patched RTL (``make
  eco2-equiv``): equal. With stage hints from either synthesis the checker
  stopped undecided at 900 s, because the edited gates match neither
  synthesis's names, so the ECO's check runs without hints. The self-test
  (``make eco2-equiv-selftest``) feeds the hold synchronizer from the request
  flop's complement, and the checker finds it not equal.
* Four-state reset run and random-start run (seeds 1 to 3) on the patched
  copies (``make own-x-reset own-random-start OWN_TOP=lagos_dmx_eco2``): pass.

The partition's own bench
-------------------------

``tb/lagos_slice_tb.sv`` (added by the bench patch, ``make
eco2-slice-bench``) drives only the partition's ports, sequences the slice's
service as the top does (``cf_hold`` from a ``core_clk`` flop, 16 cycles a
step, the partition's ``core_clk`` gated while out of service), tags every
word with an epoch bumped at each stop, reset and hold, and identifies every
word at the FIFO's output.

================================  ==================================  ==========================
scenario                          release 1.2's partition             patched partition
================================  ==================================  ==========================
V6's order (stop in service,      22 stale, 15 repeated, RX_RESET     0 stale, RX_RESET 18.7 ns
leave, return while stopped,      never set, old frame position kept  after the stop, fresh
restart)                                                              words 1.7 us after restart
stop under ``core_rst_n``         11 and 4 stale                      0 stale
stop under ``rx_rst_n``           17 stale (0 with the reset first)   0 stale
stop in service, no reset         8 stale, RX_RESET never set         0 stale, RX_RESET 19.1 ns
stops around the leaving and      stale words whenever the slice      0 stale
entering steps (39 cases)         returns with its clock stopped
resets with the clock running     pass                                pass
all (``+test=all``)               BENCH FAIL, 215 stale of 161,032    BENCH PASS, 126,668 words
================================  ==================================  ==========================

The bench was seen to fail on three wrong copies of the patched RTL: the
flag's clear forced (222 stale words), the clear ahead of the set (1 stale
word after a core reset and a stop), and the request without the flag (19
scenarios never frame again).

The top's bench
---------------

The ECO's bench patch changes only the ``rx_stop`` part of the ``crossings``
run and adds the no-false-loss check. Without the patch, eleven of the twelve
runs passed on the patched design, and ``crossings`` failed with six errors,
all of them outcomes that ECO 2 changes. With the patch all twelve pass. Changed expectations: a
stop in service now sets RX_RESET (no STATUS read requested 30 ns or more
after the stop may find it clear), clears ALIGNED and sets REALIGN, and
DESKEW_OVERFLOW only where the slice's lead and the words written could
exceed the alarm fill; a slice that returns while stopped keeps RX_RESET; after
the restart RX_RESET clears with the slice out of frame, which frames within 2
frames with no ``rx_rst_n`` pulse. New cases: V6's order without the rule,
E7 (a core reset with ``rx_clk1`` stopped) and E10 (stops 8, 16 and 24 ns
after the write that removes slice 2). Every STATUS read of a slice in service
with its clock running, 200 ns clear of its last event, must show RX_RESET 0
(3 to 926 reads judged a run). A monitor threshold cut to one cycle fails this
check in the workload run, and release 1.2's reset block fails the rx_stop
part with 21 errors.

The patch also mends a bench fault of release 1.2: the rx_stop part's alarm
mask was 33 bits wide and lost its DESKEW_OVERFLOW bit, so release 1.2's
expected "DESKEW_OVERFLOW and REALIGN" was checked for REALIGN alone.

What failed on the way
----------------------

* The first edit named three gates as their output nets
  (``u_reset.eco2_carry1`` and two more), which the netlist reader refused:
  equiv, rtl, structure, crossings, frozen, power and ir stopped with errors,
  and 10 nets had no parasitics. Gates named like their nets now take a
  ``_gate`` suffix, as in ECO 1.
* The top's configuration first named release 1.1's DEF itself, which the
  frozen check refuses as its own start. The ECO's top DEF is now that file
  without the writer's comment line.
* The equivalence checker stopped undecided with hints (above).
* A ``make`` call with a thread count on its command line began to
  synthesize release 1.2's partition again, since the count is part of the
  synthesis key; it was stopped, and a rebuild with the normal count gave the
  same netlist byte for byte.

Not done or not shown
---------------------

* The margin of E7 (the write side's reset still seen one ``core_clk`` cycle
  after the core side's synchronized resets fall) is reasoned, not simulated:
  zero-delay simulation does not resolve a synchronizer late.
* The 30 ns from a stop to RX_RESET is measured at the partition's pin (18.7
  and 19.1 ns) and bounded from the top's ports only by the first STATUS
  read.
