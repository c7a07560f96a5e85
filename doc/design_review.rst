LAGOS-DMX design review
=======================

Each fault below was shown on a concrete case worked through the
specification, and the specification was then corrected. R1 to R12 were found
before design work began, and S1 to S6 on a second pass over the
specification while the RTL was written. L1 and L2 come from a later change of
the architecture (the west port-buffer strip, budgets from the mean clock
arrival and die area goals), checked the same way. E1 to E4 come from the plan
of ECO 1 (JC_REJECT, release 1.1), checked against release 1.0's RTL and its
routed top. E5, E6 and V1 to V9 come from the test work of release 1.2, in
which the bench took over cases that had rested on the RTL alone. V1 to V5
are cases that no run drove before, and V6 to V9 are faults of the released
RTL or of the specification that the new runs found. ECO 2 (release 1.3)
closes V6 and V7, and its own cases are listed in "ECO 2: receive clock
monitor and write-side reset handshake" below. ECO 3 (release 1.5) closes V8
and V9 and the faults listed in "ECO 3: repairs of release 1.5", and ECO 4
(release 1.6) those listed in "ECO 4: repairs of release 1.6".

A serious fault delivers wrong client data, loses a transfer or misses a
target of the specification. A moderate one gives wrong data only to a client
that software is adding. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - The clock pin in the middle of the north edge lies over partition 0,
       which owns M1 to M6 there. M7 runs only north and south and M8 and M9
       carry power, so the run east to the root buffer cannot be drawn.
     - serious
     - A 4 um north channel owned by the top holds the root buffer. The trunk
       runs east in it on M6 and then south on M7. East and west wiring uses
       M2, M4 and M6.
     - ``scripts/check_floorplan.py`` (channel, pin sides), and the top's
       global route and DRC in ``signoff run``
     - fixed in the specification
   * - R2
     - A partition flop is clocked at about 390 ps and a top flop beside its
       gate at 240 ps, with the register block earlier still. The skew across
       levels is 150 ps and the ``cf_`` and ``st_`` paths need large hold
       repair, which sign-off does not see because it times each level alone.
     - serious
     - Every ``core_clk`` sink of both levels, SRAM clock pins included, is
       balanced near 400 ps, and the ungated branch is delayed to match a
       gate. Only the seven enable flops are early, as listed exceptions.
     - ``make own-flat-timing`` (clock arrival at every level's sinks at SS
       and FF), and the trunk report
     - built: skew across the balanced sinks 56 ps at SS (trunk report, run
       T6); the flat run waits for both routed levels
   * - R3
     - IR drop was judged at the typical corner, while its limit holds at SS.
       Sign-off already counts each SRAM at about 5.7 mW from the clock pin
       energy, so adding 2.0 mW would count 7.7 mW.
     - serious
     - The power corner is SS. No macro power is added, the grid over the
       SRAMs is sized for 6 mW a macro, and the IR script confirms that each
       SRAM counts at least 2.0 mW.
     - ``signoff run --only power,ir`` on the top, and ``make
       own-sram-power``
     - fixed in the specification; the check waits for the top's power run
   * - R4
     - The crossings were bounded with ``set_max_delay -datapath_only``, which
       the timer does not accept. Each SDC would stop at that line, and
       synthesis would only warn.
     - serious
     - ``set_max_delay -ignore_clock_latency 0.94`` with
       ``set_false_path -hold`` on each crossing, each with its reason.
     - ``signoff run --early`` on each level
     - fixed in the specification
   * - R5
     - The top's own registers are about 4,500 scan flops and its cells take
       about 2,800 um2, not 1,900. With 4,494 um2 of SRAM the top region needs
       about 14,000 um2 at 52%, against the 12,300 um2 it was given.
     - serious
     - The die estimate is 218 x 156 um, and the outline is set from the first
       synthesis by module.
     - ``scripts/check_floorplan.py`` (utilization)
     - fixed in the specification
   * - R6
     - 300 ns of skew is 247 words, which with the 4-word read pipeline and 2
       words of crossing variation overflows a 250-word alarm. Pairing
       multiframe starts within 300 ns rejects a true 300 ns skew seen as
       302 ns, and at the maximum input rate 300 ns is 255 words.
     - serious
     - Multiframe starts pair within half a frame. The budget is 248 + 2 + 4
       = 254 words with the alarm above 254 in a 256-word buffer. The input
       condition and the 294 ns at the maximum rate are stated, and a write
       never overtakes a read.
     - ``test=skew`` (290 to 300 ns at the OTUC rate with random clock
       phases, then 310 ns with the alarm)
     - fixed, test passes
   * - R7
     - From a random start with all resets asserted, the ``rx_clk`` gate's
       enable is cleared by the reset and the gate stays shut, so R0 to R7
       and the FIFO write pointer never reset and ``sl_valid`` stays unknown.
       OTUC3, ``rx_rst_n3`` and OTUC4 bring slice 3 back with stale FIFO
       words.
     - serious
     - Gates are open during their region's reset and 8 cycles after, enable
       registers reset open, a slice out of service is held in reset, and a
       FIFO read side stays empty until its write side's reset has crossed.
     - ``tests/x_after_reset.sh``, ``test=service``, ``test=resets``
     - fixed, tests pass
   * - R8
     - After alignment slice 1 drops one word or re-frames at another byte
       offset. Its skew changes with no alarm, and every client with a slot on
       slice 1 is corrupt until the next reset.
     - serious
     - Alignment is checked at every frame start. A mismatch, an OOF to IF
       change or a service change starts a new alignment, with the affected
       clients squelched.
     - ``test=realign``, ``test=service``
     - fixed, tests pass
   * - R9
     - The datapath leaves service in traffic and the demapper gate closes
       with ``cl_valid`` high, so the switch takes the same word in every
       cycle. ``sl_valid`` freezes the same way behind a closed slice gate.
     - serious
     - A gate closes only after its region has drained and its valid
       registers are cleared, and the top ignores ``sl_valid`` of a slice out
       of service.
     - ``test=service``
     - fixed, test passes
   * - R10
     - The slot map sat behind the crossbar gate. Software writes it before
       enabling the datapath and gets an acknowledge, but the flops see no
       clock, so read-back is wrong and every word is dropped as unassigned.
     - serious
     - The slot map and all registers that software writes sit on the
       ungated branch, with leaf gates on their write enables.
     - ``test=regs``
     - fixed, test passes
   * - R11
     - GMP followed the OPUk format. Deciding per 16-byte word lets a stuff
       word out as data for any client on two or more slots, and the wrong CRC
       rejects every JC.
     - serious
     - One decision per client per round of its slots, P = 952, and the JC
       bytes and CRC of ITU-T G.709, clause 20.
     - ``test=gmp``
     - fixed, test passes
   * - R12
     - Slot positions were counted from the multiframe start, but they follow
       OMFI, which runs apart from MFAS. In four of the five slot phases at
       MFAS 0 every word goes to the wrong client.
     - serious
     - The partition marks OMFI 0 in the ``sl_`` stream, and the slot counter
       and GMP period load from that mark.
     - ``test=omfi``
     - fixed, test passes
   * - S1
     - After a realignment clients could be released before their slot order
       and ``Cm`` are known. Reading restarts at MFAS 0 with OMFI at 7, say, so
       the slot phase is 7 x 952 mod 20 = 4 while the counter holds a stale
       value, and the next ``Cm`` was sent in a multiframe that was not read.
     - serious
     - Each client stays squelched until the first OMFI 0 mark after a
       multiframe with a CRC-correct JC1 to JC3 for it ("LAGOS-DMX
       interface", section "Client start").
     - ``test=realign`` (a new alignment while OMFI is 7)
     - fixed, test passes
   * - S2
     - A gate enabled by "in service or reset" never closes for a slice out of
       service, because that slice is held in reset.
     - serious
     - The gate's reset term is the port reset with its 8 cycles, plus 16-cycle
       pulses at the start and end of the hold, never the steady hold, on
       both clocks.
     - assertion in the clock control, ``test=service`` (OTUC2)
     - fixed, test passes and the assertion holds
   * - S3
     - The lane budget is 941 - 28 - 470 = 443 ps. With T9 at the common
       400 ps insertion, 43 ps remain for clock-to-output and the output
       buffer at SS.
     - serious
     - The case counted the budget from the ``core_clk`` pin. The budget
       counts from the mean ``core_clk`` arrival at the registers, as every
       port budget does, and the chip's capture clock is balanced to the
       block's insertion ("LAGOS-DMX integration notes", section "Clocks").
       T9 is balanced with the other sinks and is not clocked early, which
       also removes the 105.7 ps offset behind the 126 ps skew across levels
       of run T7. The budget left from T9's clock is 443 ps less T9's offset
       from the mean (case L2).
     - the top's sign-off slack on ``cl_*`` and its clocks check
     - closed: the early lane clock and its ``[[timing.offset]]`` entry were
       removed in run T9; lane outputs at +267.0 ps setup at SS, +50.5 ps
       hold at FF
   * - S4
     - A slice that loses framing keeps sending garbage as valid client data,
       because reading stopped only on a frame start mismatch.
     - serious
     - Entering OOF, by a slice reset too, stops reading and squelches the
       clients until realignment completes.
     - ``test=realign`` (unframed data on every slice)
     - fixed, test passes; the words of a slice between a byte slip and its
       OOF, up to 5 frames, are delivered as framing requires
   * - S5
     - A partition abstract carries no internal power, so the top's IR run has
       no load at the partitions and can understate the drop of the common
       mesh.
     - serious
     - The top's IR run loads each partition's M6 supply pins with its
       signed-off power at SS, and the IR script fails when a partition's load
       is missing or lower.
     - ``make own-sram-power``, with ``signoff run --only power,ir`` on the
       top
     - built: sign-off adds each partition's own-run power to its instances,
       and the check fails when it is missing or lower; not yet run on a
       routed top
   * - S6
     - Adding a client in live traffic exposes a half-written slot map.
     - moderate
     - A client's enable takes effect only at an OMFI 0 mark, and software
       changes its slot map entries only while it is disabled ("LAGOS-DMX
       interface", section "Register map").
     - ``test=live_add``
     - fixed, test passes
   * - L1
     - ``scan_in[8]`` of each partition is on ``core_clk``, which reaches the
       partition on its east edge, so no clock buffer in the west strip
       offsets the new data buffer. Counted from the partition's own mean
       arrival, its hold repair leaves out its 81 ps tree (-16 ps at SS and
       -20 ps at FF in run T7).
     - serious
     - The partition counts its ``core_clk`` west input from its ``core_clk``
       pin, plus the top's offset from that pin to the mean arrival and the
       strip buffer's delay at each corner, read off the top's hold paths with
       their derates and less 6 ps (``constraints/lagos_slice.sdc``).
     - the top's sign-off hold at SS and FF on ``scan_in[8]``, ``[17]``,
       ``[26]`` and ``[35]``, and flat timing at FF
     - fixed in run P7 and T9: hold +67.8 ps at SS and +18.9 ps at FF on the
       worst of the four (+1.0 ps at FF in run T8, before the partition took
       the measured offset)
   * - L2
     - The lane budget 941 - 28 - 470 = 443 ps counts from the mean arrival,
       but T9 may sit after it, and the late derate adds about 20 ps on 400 ps
       of insertion.
     - moderate
     - The budget is stated as 443 ps less T9's offset from the mean, and the
       sign-off's port-register check bounds that offset.
     - the top's sign-off clocks check and slack on ``cl_*``
     - holds in run T9: T9 within 31.0 ps of the mean at SS and 18.4 ps at FF
       (clocks check passed), ``cl_*`` setup slack +267.0 ps at SS
   * - E1
     - The ECO starts from release 1.0's filled top, so the new cells can only
       take filler sites. Each removed filler is a start cell, and "no start
       cell moved or removed" would fail on dozens of instances.
     - moderate
     - The ECO script removes the fill around the new cells' places, places
       them with every start cell locked, routes and fills again. Filler
       cells are left out of the comparison of start and final placement.
     - ``frozen`` in the ECO's sign-off run (ports, pins, pin order, outline,
       placement), with its cells-moved and cells-removed figures
     - holds in run C2: 127 cells added, none moved or removed, 631 filler
       cells taken out and 558 put in; the check leaves filler cells out by
       itself, so the frozen table needs no filler exception (one that
       matches no change fails)
   * - E2
     - Four one-slot clients whose JC slots lie on slices 0 to 3 are
       rejected in one multiframe. If the four JC sets were checked in one
       cycle, a set path with one strobe and one client number would keep one
       client and lose three.
     - serious
     - The demapper of release 1.0 checks the slices one a cycle, in slice
       order, and takes at most one client a cycle. The ECO sets each client's
       flag from its own decode of that cycle's client.
     - ``test=jc_reject`` (groups of four clients on slices 0 to 3, rejected
       in one frame, four bits and one ALARM.JC_CRC)
     - fixed in the plan, test passes
   * - E3
     - The plan's demapper section said Cm is held only on a bad CRC, while
       the interface and the released RTL also reject a correct CRC with Cm
       above 952. An ECO written from one text disagrees with the other on a
       set with Cm 953.
     - serious
     - The set event is exactly release 1.0's ALARM.JC_CRC event: a bad CRC,
       or a correct CRC with Cm above 952.
     - ``test=jc_reject`` (a bad CRC, a correct CRC with Cm 953, and one with
       Cm 952 that sets no bit)
     - fixed in the plan, test passes
   * - E4
     - At ``NUM_CLIENTS`` 12 bits 15:12 would be flops in the netlist and
       constants in the patched RTL, so equivalence fails, and write data
       bit 15 would stay unread.
     - moderate
     - The change is sized from the released ``NUM_CLIENTS``, 16: 16 flags,
       and write data bit 15 read (with its held and access flops added).
     - ``equiv``, ``rtl`` and ``structure`` in the ECO's sign-off run, and
       ``make eco1-equiv``
     - holds in run C2
   * - E5
     - A JC set taken in the cycle of a lost frame start is blocked in
       release 1.0 and raises no ALARM.JC_CRC. No run brought a take into
       that cycle, so a set path without release 1.0's guard (demapper
       reset, lost frame start, new JC round) passed every run, and it would
       set a bit that no alarm reports.
     - moderate
     - The set keeps the guard. Of its three terms only the lost frame start
       can meet a take from the ports ("LAGOS-DMX specification", section
       "ECO 1: JC rejection per client"), and the bench times a loss of
       alignment onto the cycles of a round.
     - ``test=jc_reject`` (``rx_rst_n<k>`` of an in-service slice timed to the
       ``core_clk`` cycle onto a round of four rejected clients, until the
       loss falls in slice 3's take cycle, beside a loss one cycle later that
       sets all four bits with ALARM.JC_CRC)
     - test passes; the set path without the guard fails it
   * - E6
     - The equivalence self-test's wrong edit set client 3's flag from client
       4's rejection, a difference that reaches a port only after a JC
       rejection behind an alignment. The checker gave no answer after 11
       minutes, which the self-test took as the expected failure, so a
       checker that never answers would also have passed it.
     - moderate
     - The wrong edit takes read data bit 15 from its register's inverted
       output, which the port shows from reset on, and the self-test passes
       only on "not equal".
     - ``make eco1-equiv-selftest``
     - holds: not equal on ``reg_rdata[15]``
   * - V1
     - The latency check counted from the deskew read with the shortest wait
       assumed, so a fault in the partition's share or the clock crossing, or
       a wait that the stamps leave out, would not show.
     - moderate
     - Every run also measures the last slice's words from ``rx_data<k>`` to
       the lane, and the specification states the partition's share (8
       ``rx_clk`` cycles) and the crossing's (3 to 4 ``core_clk`` cycles).
     - every bench run (``port_latency_ns``, top share at most 10 cycles)
     - holds: top share 9 cycles in every run, equal to ``latency_cycles``
   * - V2
     - No run stopped ``rx_clk<k>``. A slice out of service with its clock
       stopped, and a clock that stops in service, were specified by
       neither document.
     - moderate
     - "Stopped receive clock" in the specification, and the order that
       software keeps in "Service and datapath".
     - ``test=crossings`` (rx_stop)
     - passes; see V6 and V7
   * - V3
     - The resets were not stepped over the cycles of a slice FIFO transfer
       or of the snapshot's toggles, and no run started them from random
       flop and memory contents.
     - moderate
     - Runs that step each reset over every half cycle of a transfer on two
       slices of different phase and over every cycle of the toggles, and
       the reset run from three random starts.
     - ``test=crossings`` (fifo_resets, snapshot_resets), ``make
       own-random-start``
     - passes
   * - V4
     - A register request held high through ``reg_rst_n`` or ``core_rst_n``
       was described but not driven.
     - moderate
     - A run holds a BIP_COUNT read and an OH_CTRL write through each reset.
     - ``test=crossings`` (held_request)
     - passes
   * - V5
     - Six rows of "Concurrent requests" rested on the RTL alone (an ALARM
       clear in the raise cycle, OH_CTRL while BUSY, ENABLE in a mark's
       cycle, SLOTMAP of an active client, a write within a service
       sequence, ALARM_FRAMES with traffic), and the FIFO-full case had no
       check.
     - moderate
     - A run drives each row, and every run checks at the ports that each
       ``rx_clk<k>`` period is longer than the ``core_clk`` period.
     - ``test=crossings`` (concurrency), every run
     - passes. A write within a service sequence needs ``reg_clk`` above
       its specified rate, so it cannot occur at the specified clocks.
   * - V6
     - A slice whose ``rx_clk<k>`` stops in service and that leaves and
       returns while stopped is never reset, since the hold reaches the
       receive side only on its clock. Its FIFO write side keeps its pointer
       while the read side is reset, so up to 15 stale words can enter the
       deskew when it returns.
     - serious
     - Release 1.2 required ``rx_rst_n<k>`` with the clock running before
       such a slice returned to service. ECO 2 holds the FIFO read side in
       reset while a reset is owed to the write side after a reset, the hold
       or a lost receive clock, and requests the owed reset through the
       hold, so the slice is reset as soon as its clock runs. The rule is
       withdrawn.
     - ``test=crossings`` (rx_stop_before_leaving on slice 2, the rule not
       kept), and the partition bench ``make eco2-slice-bench``, which
       identifies every word at the FIFO output by epoch and sequence and
       also runs as an extra bench of the ECO 2 partition configuration
       (seven runs)
     - closed by ECO 2: no stale word in 126,668 checked on the patched
       partition, against 215 stale words on release 1.2's (V6's order 22
       stale and 15 repeated, stops under ``core_rst_n`` 11 and 4, under
       ``rx_rst_n`` 17, a stop in service 8, and more around the leaving
       and entering steps whenever the slice returned with its clock
       stopped)
   * - V7
     - A receive clock that stops in service does not show in STATUS. The
       slice keeps OOF 0 and RX_RESET 0, and software sees DESKEW_OVERFLOW
       and REALIGN once and ALIGNED clear.
     - moderate
     - ECO 2's receive clock monitor reports a stopped clock in RX_RESET,
       with the outcome of E9.
     - ``test=crossings`` (rx_stop_in_service, slice 1 stopped for 2.5
       frames)
     - closed by ECO 2: RX_RESET on the first STATUS read after the stop.
       Release 1.2's run checked only REALIGN (E12).
   * - V8
     - After ``core_rst_n``, SLICE reads 0, so BUSY shows only slice 0. For
       another slice whose acknowledge was left at 1, a write to OH_CTRL
       within about 2 frames completes at once with BUSY 0 and the older
       snapshot.
     - moderate
     - ECO 3: ``core_rst_n`` clears the request and the acknowledge
       together, and the receive resets and the hold leave both alone.
     - ``test=stale_snapshot`` (core_rst_n and rx_rst_n1 on slice 1),
       ``test=crossings`` (snapshot_resets)
     - fixed by ECO 3
   * - V9
     - BUSY of a slice whose receive clock is stopped is the request toggle
       against a constant, so it changes with each OH_CTRL write and never
       clears on its own.
     - moderate
     - ECO 3: the acknowledge keeps its value through the stop, so BUSY
       stays 1 until the slice serves the request.
     - ``test=stale_snapshot`` (rx_clk1 stopped, and core_rst_n while it
       is stopped), ``test=crossings`` (rx_stop)
     - fixed by ECO 3

ECO 2: receive clock monitor and write-side reset handshake
-----------------------------------------------------------

ECO 2 changes the partition's reset block (release 1.3). E7 to E10 come
from its plan, checked against release 1.2's RTL, specification, interface
and bench, and E11 and E12 from the work on the change. The handshake itself
was found sound. Provided that a set of the flag wins over a clear, no stop or
reset order releases the read side against a write side that was not reset
after the last event. ECO 3 later closed V8 and V9.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - E7
     - All clocks run, every slice is in frame, and ``core_rst_n`` is held for
       its minimum length. The flag, set by the synchronized reset, raised the
       hold request for the whole reset, so every aligner fell to OOF, against
       the interface's rule that the receive sides keep their framing state.
     - serious
     - The request takes the flag only once the synchronized resets that set it
       have been low for a cycle. With the clock running the write side's reset
       is still seen then and clears the flag, so no hold follows. A slice
       whose clock is stopped through the reset stays held until its clock
       runs.
     - ``test=resets`` and ``test=crossings`` (snapshot_resets) unchanged on
       the ECO, and ``test=crossings +part=rx_stop_core_reset`` (``core_rst_n``
       for 80 ns with ``rx_clk1`` stopped)
     - fixed in the plan, tests pass. The fix's timing margin is E11.
   * - E8
     - A divider without reset stays unknown in the four-state run, and so does
       everything after it. A divider reset with the receive side stops for
       about 34 ``rx_clk`` cycles in a minimum ``rx_rst_n``, while the count
       reaches 16 in 15 ns, so every reset would report a loss.
     - serious
     - The divider is reset by the receive side's synchronized resets, and the
       count is held at 0 while the core side's synchronized resets are
       asserted. The divider's first change is counted about 6.4 ns after a
       release.
     - the four-state run and the random-start run (seeds 1 to 3) on the
       patched design, and a check in every run of the top's bench: each STATUS
       read taken while a slice is in service with its clock running, 200 ns
       clear of its last reset, clock stop or service change, shows RX_RESET 0
       for it
     - checks pass, with 3 to 926 STATUS reads judged a run. The check
       cannot see between reads, and a false loss would also fail the client
       word checks.
   * - E9
     - Four slices are aligned with 20 words of skew and ``rx_clk2`` stops.
       RX_RESET rises within about 20 core cycles, the frozen top's deskew
       restarts on it and clears its fill counts, so only REALIGN is set, while
       release 1.2's outcome and bench expected DESKEW_OVERFLOW too.
     - moderate
     - The outcome is RX_RESET and REALIGN set and ALIGNED clear within about
       30 ns, and DESKEW_OVERFLOW only if a buffer already held more than 254
       words. The specification, the interface and the bench's rx_stop part say
       so.
     - ``test=crossings`` (rx_stop_in_service on slice 1 for 2.5 frames, and
       rx_stop_before_leaving)
     - test passes: RX_RESET on the first STATUS read, its request taken 12 ns
       after the stop (18.7 and 19.1 ns at the pin in the partition bench).
       DESKEW_OVERFLOW stayed 0 with leads of 16 and 3 words.
   * - E10
     - ``rx_clk1`` stops as slice 1 leaves service, the top's gate freezes the
       count at 14 or 15, the clock runs again while the slice is out, and the
       first edges of the entering step take the count to 16 before the
       synchronizer delivers a fresh sample. A loss is reported with the clock
       running.
     - serious
     - The count is held at 0 while ``cf_hold`` is set. The flag covers a stop
       under the hold, and a slice that returns with a stopped clock is caught
       16 cycles after it returns, while the write side's reset keeps its read
       side in reset.
     - ``test=crossings +part=rx_stop_leaving_step`` (``rx_clk2`` stopped 8, 16
       and 24 ns after the CONTROL write that takes slice 2 out, restarted
       while it is out, returned with the clock running), with the RX_RESET
       check of E8
     - fixed in the plan, test passes
   * - E11
     - E7's fix relies on the write side's synchronized reset still being seen
       on ``core_clk`` one cycle after the core side's synchronized resets
       fall. Nominally it lasts at least 3 ``rx_clk`` edges and 2 ``core_clk``
       edges after the release, against 2 ``core_clk`` edges, which leaves
       about 1.4 ns at 850 MHz. With a late core-side synchronizer the margin
       is about 0.47 ns at the 1.176 ns ``rx_clk`` period, and it vanishes as
       the ``rx_clk`` period approaches the ``core_clk`` period.
     - moderate
     - None in the RTL. A miss lets ``core_rst_n`` alone raise a hold, and the
       slice frames again from OOF with no stale word. The margin is stated in
       "LAGOS-DMX specification", section "Timing margin of the hold
       request".
     - none, since zero-delay simulation cannot show the case
     - listed, found by reasoning and not seen in simulation
   * - E12
     - Release 1.2's ``rx_stop_alarm_mask`` concatenated 33 bits into a 32-bit
       result, so the three bits meant for ALARM bits 14:12 sat at 15:13, and
       DESKEW_OVERFLOW was never checked in the rx_stop part. Release 1.2's
       outcome "DESKEW_OVERFLOW and REALIGN" was checked only for REALIGN.
     - moderate
     - The ECO 2 bench patch builds the mask from 32 bits, and the rx_stop part
       fails on DESKEW_OVERFLOW unless the largest lead in SKEW and the words
       written up to the loss could exceed 254.
     - ``test=crossings`` (rx_stop) on the ECO
     - fixed in ECO 2's bench

The 1.2 GHz speed grade
-----------------------

The grade lays release 1.3's RTL out again with ``core_clk`` at 0.833 ns
(release 1.4). G1 to G3 come from its plan, checked against the
requirements, the plan and release 1.3's records.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - G1
     - The partition core is 113.2 x 33.5 um and release 1.3 ends there at
       64.3% after repair from a 52.0% start. A synthesis at 0.833 ns with 6%
       more cells would start at 55.1%, and an outline derived again at 52%
       would exceed both die area goals (4,150 and 35,500 um2).
     - serious
     - Release 1.3's outline and pins are binding: each grade level reads
       release 1.3's pins back from its layout. Speed comes from threshold
       voltage first, then from the budgets between the levels, then from
       sizing.
     - the grade's stage reports (utilization at each step), ``goals``
       (die_area_um2) and ``frozen`` (ports, pins, pin order, outline) in
       both grade configurations
     - fixed in the plan, see "Runs", grade G1
   * - G2
     - The partition's ``st_rx_reset`` and ``st_oof`` feed the deskew's restart
       cone with no T0 register, at about -17 ps at 0.833 ns, and the core
       reset into the seven enable flops and the register read word start
       near zero. The partition's ``cf_`` budget leaves it -28 ps.
     - moderate
     - The partition keeps 220 ps of the ``st_`` outputs, split from release
       1.3's measured restart cone, and 345 ps of the ``cf_`` inputs, split
       from the top's measured launch path (435 ps to partition 3's pins).
     - the four families by name in the project's flat timing at SS and FF,
       and both grade configurations' ``slack``
     - fixed in the grade's constraints, see "Runs", grade G1
   * - G3
     - The four-state bench drove ``core_clk`` at fixed half periods of 0.470
       and 0.471 ns, and the random-start and partition bench runs were called
       at 0.941 ns, so no reset or stale-word run saw the grade's clock ratio.
     - moderate
     - The four-state bench takes ``+period_ns`` as the main bench does, with
       release 1.3's clock as its default, and the grade's own checks pass
       0.833 ns to all three runs. The partition bench joins the grade's own
       checks.
     - ``own-x-reset``, ``own-random-start`` and ``own-slice-bench`` with
       ``OWN_TOP=lagos_dmx_1200``, and the default four-state run against
       release 1.3's log
     - fixed, runs pass at both periods

ECO 3: repairs of release 1.5
-----------------------------

Release 1.5 repairs four faults of release 1.3's RTL (the JC take at a
client's first slot, the snapshot toggles across resets, BIP-8 counts while
DP_ENABLE is 0, and the MSI capture from the locked multiframe) and two eased
targets (the top's starting utilization and the partition's ``st_`` budget).
Both levels are synthesized from the repaired RTL and laid out again, the
partition in release 1.3's outline and pins and the top sized again at 52%.
F1 to F8 come from the review of that plan against the requirements.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 25 12

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
     - status
   * - F1
     - An OH_CTRL write held through ``core_rst_n`` can be performed twice
       by the register port after the reset. The second write toggles the
       new request back, so BUSY reads 0 and OH_DATA keeps the older
       snapshot.
     - serious
     - None in release 1.5. The double access of a request held through a
       reset is the register port's (release 1.0, "Resets and transfers"),
       and a second write while BUSY is 1 withdraws a request for any cause.
       The repair of the toggles makes a single write after a reset serve.
     - ``test=crossings`` (held_request) accepts either outcome and checks
       OH_DATA against the BUSY read after the write
     - listed
   * - F2
     - ``core_rst_n`` while ``rx_clk<k>`` is stopped leaves the acknowledge
       at 1 until the clock runs, and the request loaded from it would stop
       following it once RX_RESET read clear.
     - moderate
     - Not a fault. A core reset leaves a reset owed to the stopped write
       side, so RX_RESET reads 1 until the receive side has been reset after
       the restart, and the request follows the acknowledge until then.
     - ``test=stale_snapshot`` (core_rst_n with rx_clk1 stopped)
     - no fault
   * - F3
     - A slot moved mid-multiframe from active client D to active client C
       ahead of C's first slot gives C the JC that D's far end still sends
       there, so C runs the next multiframe with D's Cm. A shadow map taken
       at the OMFI 0 mark was proposed.
     - moderate
     - The interface leaves both clients' data undefined for the rest of
       that multiframe and the next, as in release 1.3. A shadow map would
       take an inactive client's JC from a slot that the far end no longer
       uses once a slot is added ahead of it, the case that the repair
       closes.
     - ``test=crossings`` (concurrency: a slot moved between two active
       clients), ``test=jc_first_slot``
     - stated in the interface
   * - F4
     - An MFAS 0 mark taken from the received byte would reload the count on
       one errored byte, and MSI reads nothing while DP_ENABLE is 0.
     - moderate
     - The mark is the partition's, which follows its locked multiframe
       count. MSI belongs to the datapath and reads 0 out of service, as in
       release 1.3. Capture waits for the first mark after each alignment.
     - ``test=msi_mfas_error``
     - no fault
   * - F5
     - The requirements ask for an ECO as a script on the frozen database,
       and the plan lays both levels out again and moves the top's east and
       north pins.
     - moderate
     - Release 1.5 may be a new run of both levels. The RTL and bench
       changes stay patches on release 1.0's locked sources, the partition
       keeps release 1.3's outline and pins, and sizing the top at 52% moves
       its east edge.
     - ``frozen`` in both configurations (partition: ports, pins, pin
       order, outline; top: ports)
     - accepted
   * - F6
     - The top's utilization tolerance of one site and one row (+/-0.22
       points) accepts a row step that its sizing never takes.
     - minor
     - The top's tolerance is one site of its width (+/-0.03 points), and
       the partition's one site and one row (+/-0.44). The die area goal is
       a maximum, which the smaller die meets.
     - ``own-floorplan``, ``goals``
     - fixed
   * - F7
     - If the locked limits gave ``st_*`` the 470 ps budget, the top's 542 ps
       restart cone would fail.
     - minor
     - Not a fault. The limits carry no port budgets. The configurations and
       constraints give ``st_*`` 693 ps at the top and 220 ps in the
       partition, with the reason written beside them.
     - ``slack`` of both configurations, flat timing (status outputs into
       the deskew restart)
     - no fault
   * - F8
     - The bench's comment said that BIP-8 errors count in or out of
       service, while a slice out of service counts nothing. On re-entry,
       the first cycles may sample ``sl_valid`` and ``sl_fs`` that the
       partition's gated clock left frozen.
     - minor
     - The comment names DP_ENABLE. A frame start frozen at the partition's
       outputs with BIP-8 errors could count once more on re-entry. This
       was not simulated.
     - ``test=bip_disabled``, ``test=crossings`` (concurrency)
     - comment fixed, re-entry listed


ECO 4: repairs of release 1.6
-----------------------------

Release 1.6 repairs two faults of release 1.5's RTL: after a change of MFAS
phase that kept the slices aligned, every MSI register held another slot's
PSI byte for up to 278 frames, and a receive clock that ran again while
``core_rst_n`` was asserted left its slice at a stale frame position. The top
keeps its own copy of slice 0's multiframe lock and writes a captured PSI byte
only when an MFAS byte confirms the count. The partition's clock monitor runs
through a core reset, and a new flag keeps the receive-side reset that a lost
clock owes. Both levels are laid out again. G1 to G7 come from the review of
that plan against the requirements.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 25 12

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
     - status
   * - G1
     - A core reset of 200 ns with every receive clock running would report
       every clock lost 15 ns into the reset, and restart every slice, if
       the core reset cleared the flops that sample the divider.
     - serious
     - Not a fault. The divider's synchronizer and its last value have no
       reset, so a running clock's changes are seen through a core reset,
       and no slice whose clock runs throughout sets the restart flag.
     - ``test=rx_restart_core_reset`` (the slices whose clocks run keep
       framing), ``test=resets``
     - no fault
   * - G2
     - ``rx_rst_n<k>`` pulsed while the clock is stopped clears the restart
       flag and the count, so RX_RESET could read 0 for about 15 ns before
       the monitor reports the loss again.
     - moderate
     - Not a fault. The reset synchronizers sample the raw reset on
       ``rx_clk``, so the receive side's write reset keeps the value it had at
       the stop. If it was 0, the write-side flag stays set. If it was 1, its
       synchronized copy keeps RX_RESET at 1. A set of the restart flag wins
       over a clear.
     - ``eco4-slice-bench`` (``rx_rst_n`` while the clock is stopped)
     - no fault
   * - G3
     - An alignment taken on an MFAS 0 mark that the partition sends while it
       rides out the misses of a phase change starts the top's lock with no
       misses. The top then unlocks and relocks to the new phase 7 frames
       after the alignment, and up to all 20 slots of each slice are
       captured later than 22 frames after the alignment, the last at 263
       frames.
     - minor
     - None. The top cannot see the partition's miss count without a new
       pin. The confirmation still writes no other slot's byte, and an
       alignment restart clears the lock, its misses and any held capture,
       so the mark sets the lock at every alignment. The interface's
       "Register map" states the capture time.
     - no bench run. Reasoned from the RTL, and seen in a simulation probe
       outside the bench, which the repository does not keep.
     - listed, stated in the interface
   * - G4
     - Errored MFAS bytes in the frames of counts 2 + k and 3 + k lose slot
       k's capture for that multiframe, while the interface's rule named the
       count alone.
     - moderate
     - The interface states the confirmation rule, so a bench written from it
       expects the lost capture.
     - ``test=msi_mfas_error`` (single errored bytes),
       ``test=msi_phase_change``
     - stated in the interface
   * - G5
     - A slice whose ``core_clk`` the top gates off while it is out of
       service cannot see a stop of its receive clock, and could return with
       its old framing.
     - moderate
     - Not a fault. ``cf_hold`` holds the receive side in reset whenever its
       clock runs, and the hold is removed only with the clock running, so a
       slice always returns to service from OOF.
     - ``test=crossings`` (rx_stop, OTUC3 and OTUC2 with a clock stopped,
       rx_stop_leaving_step)
     - no fault
   * - G6
     - At power-up with only ``core_rst_n`` asserted, the divider, the count
       and the restart flag stay unknown.
     - moderate
     - The receive side's registers are cleared only by ``rx_rst_n<k>`` or
       the hold, in release 1.5 as in 1.6, so every ``rx_rst_n<k>`` must be
       asserted at power-up. The interface's "Resets" now says so.
     - ``make own-x-reset``, ``make own-random-start``
     - stated in the interface
   * - G7
     - A stop shorter than the monitor's threshold inside a core reset is
       not seen, and the slice keeps its frame position.
     - minor
     - None. A stop shorter than 16 ``core_clk`` cycles is treated as a
       running clock in or out of a reset, as the specification states.
     - reasoned, not simulated
     - stated in the specification
