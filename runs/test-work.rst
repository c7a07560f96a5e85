Test work
=========

Release 1.2 adds bench runs and own checks for the cases that release 1.1's
interface listed as not tested: the resets over every transfer between
clocks, stopped receive clocks, the latency measured at the ports, the other
concurrent requests, and ECO 1's open cases. The RTL (``rtl/``, equal to the
lock), ECO 1's RTL patch and every layout script stay as released, so the
layouts of release 1.2 are release 1.1's, rebuilt byte for byte.

The bench has one new run, ``+test=crossings``, in the top's, the
partition's and the ECO's benches. Its five parts run in sequence, and
``+part=NAME`` runs one alone. The ECO's bench already held twelve runs, the
most that the sign-off's bench check takes, so its ``jc_reject`` run now ends
with the body of ``jc_reject_hold`` (``+test=jc_reject_hold`` still runs it
alone). The top and the partition have eleven runs and the ECO twelve.

Runs added
----------

===================  ====================================================  =========================================
part                 what it drives                                        outcome on the released RTL
===================  ====================================================  =========================================
``fifo_resets``      ``core_rst_n`` and ``rx_rst_n<k>`` at their minimum   pass: 36 steps, each slice in frame again
                     lengths, 9 steps each over one transfer (4            within 4 frames, the first access served,
                     ``rx_clk`` = 5 ``core_clk`` cycles) on slices 1 and   no word on a lane between steps, and after
                     3 (phases 0.52 ns apart), each placed midway          each sweep an alignment with every client
                     between neighbouring edges of the two clocks          starting at its multiframe, words checked
``snapshot_resets``  each reset landing on each edge of slice 0's          pass: BUSY set after a reset always ended
                     request toggle (-2 to +3) and acknowledge toggle      in a snapshot the slice took on its own
                     (-1 to +3)                                            about 2.14 us later; OH_DATA was the older
                                                                           snapshot or a whole new frame every time
``held_request``     a BIP_COUNT read and an OH_CTRL write held through    pass: the read cleared 16 errors and
                     ``reg_rst_n``, OH_CTRL and ALARM_FRAMES writes        returned 0, the OH_CTRL write withdrew
                     through ``core_rst_n``, each reset half a cycle       its request, every held request served
                     after the access cycle                                125.7 to 141 ns after the reset ended
``rx_stop``          OTUC2 and OTUC3 with the unused clocks stopped from   pass: 291 accesses, none slower than 6
                     reset, a clock stopped after leaving service and      ``reg_clk`` cycles; see V6 to V9 of the
                     restarted before returning, one stopped in service    design review for what the RTL does that
                     that leaves and returns while stopped, and one        is not sound
                     stopped in service for 2.5 frames
``concurrency``      an ALARM clear swept across a JC_CRC raise (13        pass: the same-cycle write left the bit
                     trials), OH_CTRL while BUSY (same slice and           set; ENABLE in the mark's cycle took
                     another), ENABLE in an OMFI 0 mark's cycle, SLOTMAP   effect one multiframe later; the moved and
                     of two active clients, SERVICE and DP_ENABLE within   cleared slots' clients restarted at the
                     a sequence (``reg_clk`` raised to 2 GHz),             next multiframe and nine others stayed
                     ALARM_FRAMES while LOM and LOF are counted            clean; the sequences completed
===================  ====================================================  =========================================

Every run also asserts at the ports that each ``rx_clk<k>`` period is longer
than the ``core_clk`` period, the condition under which a slice FIFO cannot
fill. A dropped word would also fail the lane checks.

The simulated times are about 131 us (fifo_resets), 52 us
(snapshot_resets), 24 us (held_request), 157 us (rx_stop) and 99 us
(concurrency), 465 us in all.

Each new check was seen to fail once on a bad input, in a temporary build
with its expectation inverted or with a bad stimulus, and was then restored:

=====================================  ==========================================  ===========================================
check                                  bad input                                   failure seen
=====================================  ==========================================  ===========================================
STATUS after ``core_rst_n`` steps      expected 0x1                                all 18 steps failed
slice in frame again after             limit of 0 frames                           all 18 ``rx_rst_n`` steps failed
``rx_rst_n``
lanes quiet after the final            no client allowed                           "must carry nothing now"
alignment
OH_DATA older or a whole new frame     the older snapshot refused                  6 steps failed
held BIP_COUNT read                    expected to return 16                       failed
held request served in its window      window moved up by 8 ns                     failed at 125.8 ns
second OH_CTRL of a stopped slice      BUSY required unchanged                     failed for slices 2 and 3
slice return while stopped             OOF required on return                      "STATUS reading 0x00080000"
words of a stopped clock               not skipped on restart                      not out of frame in 7 frames, not ALIGNED,
                                                                                   clients did not start
access time                            limit of 5 ``reg_clk`` cycles               the 6-cycle accesses failed
ALARM clear sweep                      bit after the write inverted                "JC_CRC still set", "JC_CRC lost"
OH_DATA after OH_CTRL while BUSY       both outcomes made false                    "neither the older snapshot nor a frame"
LOM and LOF deadlines                  200 written instead of the count            "STATUS bit 9 still 0 at frame 21", and the
                                                                                   lock and LOF cases
BIP_COUNT and RX_RESET in a sequence   expectations inverted or swapped            four failures
ENABLE in the mark's cycle             aimed one cycle early                       "client 12 starts at multiframe 4,
                                                                                   expected 5"
slice FIFO assertion                   ``+period_ns=1.5``                          "rx_clk2 period of 1.176 ns is not longer
                                                                                   than the core_clk period of 1.500 ns"
top share from the ports               limit lowered to 8                          38884 failures in the workload run
port words measured                    every word rejected                         "none of the last slice was measured"
ECO 1 loss cases                       prefix, alarm, REALIGN checks inverted;     each failed
                                       one attempt allowed
random start (own check)               register port state reset removed           all three seeds failed
=====================================  ==========================================  ===========================================

Latency from the ports
----------------------

Every run measures the words of the slice that arrives last from the
``rx_clk<k>`` edge that samples the port word with their first byte to the
lane ("LAGOS-DMX specification", section "Latency from the ports"). From the
bench check of commit b276981 (``signoff run signoff/lagos_dmx.toml --only
lock,design,bench,coverage``, seed 1); commit 7a0f992 changed only how a
source skips the words of a stopped clock:

============  ======  =================  ===================  =========  ===============
run           words   ``port_latency``   core cycles          partition  top share
                      min to max (ns)                         (rx_clk)   (core_clk)
============  ======  =================  ===================  =========  ===============
workload      38884   20.701 to 21.641   22.00 to 23.00       8          9
skew          19970   20.701 to 22.816   22.00 to 24.25       8 to 9     9
skew, seed 2  19971   20.701 to 22.813   22.00 to 24.24       8 to 9     9
realign       12611   20.701 to 21.641   22.00 to 23.00       8          9
service       20528   20.701 to 21.641   22.00 to 23.00       8          9
regs          67182   20.701 to 21.641   22.00 to 23.00       8          9
gmp           21388   20.701 to 22.815   22.00 to 24.25       8 to 9     9
omfi          16136   20.701 to 22.816   22.00 to 24.25       8 to 9     9
resets        10409   20.701 to 21.641   22.00 to 23.00       8          9
live_add      55920   20.701 to 21.641   22.00 to 23.00       8          9
crossings     48119   20.701 to 29.771   22.00 to 31.64       8 to 15    9
============  ======  =================  ===================  =========  ===============

The crossing took 2.824 to 3.764 ns in every run. The top's share is 9
cycles in every run, equal to the stamp figure ``latency_cycles``, so the
port figure and the stamp figure agree. Read literally, the partition's stage
table (R0 to R7) gives 7 ``rx_clk`` cycles and a derived top share of 10; the
missing cycle is the aligner waiting for the port word after the first byte's,
which the specification now states. Runs at the OTUC rate and the crossings
run's held-back sources add one ``rx_clk`` cycle for each cycle with
``rx_valid<k>`` low before that port word.

ECO 1's open cases
------------------

``jc_reject`` now times ``rx_rst_n<k>`` of an in-service slice onto a round
of four rejected clients, to the ``core_clk`` cycle, until the loss falls in
slice 3's take cycle (clients 0 to 2 set, no ALARM.JC_CRC) beside a loss one
cycle later that sets all four with the alarm. On the patched RTL it passed
on seeds 1 to 13 in 2 to 4 attempts. With the hand mutant that drops
``!(rst || lost || step[0])`` from the set (in a scratch copy of the patched
``dmx_gmp.sv``) it failed on seeds 1, 2, 3, 6, 10, 11, 12 and 13 with
"JC_REJECT 0x000f without ALARM.JC_CRC, client 3's JC set taken in the cycle
of the loss set its bit". Of the guard's other two terms, a new JC round
cannot meet a take, and a demapper reset meets one only while the register
block is itself in reset ("LAGOS-DMX specification", section "ECO 1: JC
rejection per client").

The equivalence self-test's wrong edit now takes read data bit 15 from its
register's inverted output. ``make eco1-equiv-selftest`` ended "not equal"
on ``reg_rdata[15]`` (about 20 s of checking), and the target passes only on
that verdict. ``make eco1-equiv`` still ends "equal".

Random start
------------

``make own-random-start`` runs the bench's ``resets`` run (all resets together
at their minimum lengths, the first access at once, the reset sweeps and
traffic) with every flop and memory word of the design drawn at random, for
seeds 1 to 3, on the released RTL and on ECO 1's patched copies. All six
passed. Its self-test removes the register port's state reset from a copy of
the RTL, and all three seeds fail ("reg_ack rose while reg_req was low").
A four-line probe showed that the simulator draws unreset flops and memory
words differently for each seed.

Coverage and mutants
--------------------

Coverage from the bench checks, before (CI on commit ac9bb33, release 1.1's
bench) and after (CI on commit 7a0f992, the same as at commit b276981):

====================  =========================  =========================
configuration         lines before / after       branches before / after
====================  =========================  =========================
``lagos_slice``       100% / 100% (391)          98.82% / 98.82% (168/170)
``lagos_dmx``         99.46% / 99.46% (1111)     97.96% (481) / 98.78% (485)
``lagos_dmx_eco1``    99.47% / 99.47% (1122)     97.99% (487) / 98.79% (491)
====================  =========================  =========================

Mutants from the sign-off's ``mutants`` check, before (CI on commit ac9bb33)
and after (CI on commit 7a0f992), caught of the drawn ones:

====================  =================  =================  =====================================
configuration         all, before/after  control, before/   survivors, before and after
                                         after
====================  =================  =================  =====================================
``lagos_slice``       29/30 / 29/30      18/20 / 18/20      31, 98, 100
``lagos_dmx``         27/30 / 27/30      17/20 / 17/20      12, 29, 32, 91, 107, 111
``lagos_dmx_eco1``    27/30 / 27/30      17/20 / 17/20      12, 29, 32, 91, 107, 111
====================  =================  =================  =====================================

The draw follows the RTL's text, which did not change, so the same mutants
were drawn and no survivor is new. None of release 1.1's survivors was caught
by the new runs. Mutant 100 of the partition (the synchronized write-side
reset on the core side stuck at 0) leaves the FIFO's read side to leave reset
on ``rx_reset_core`` or ``core_reset_core`` alone. At the minimum reset
lengths the write side's reset has then long cleared its pointer, so the read
side finds both pointers at 0 and no run at a legal reset length can tell the
difference; the fifo_resets part does not reach it either. The hand mutant of
ECO 1's guard is caught by ``jc_reject`` (section "ECO 1's open cases").

What failed on the way
----------------------

The five parts were written side by side and first run together in one
build. Two tasks had the same name in two parts, and ECO 1's additions
clashed with two more; they were renamed. The bench patch of ECO 1 no longer
applied once the bench had its new run, and was rebased.

Run in sequence, the stopped-clock part failed ("client 2 starts at
multiframe 3, expected 4"): the earlier parts had left the bench's count of
OMFI marks from a line jump, and its sources' latency records held words that
the stopped clock skipped. Between parts the bench now stops the line and
starts its tables, sources and monitor again, and a source skips the words of
a stopped clock without recording them.

With all parts in, the simulator's C++ for the test process grew from 41 MB
to 104 MB and one compile took over 7 GB. Every task and function is inlined
into that process, and loops over clients and slots were unrolled around each
inlined call. With the test process's loops kept rolled it is 22 MB. The new
edge watchers slowed every run by about a fifth, and now run only in the run
that uses them. A wait on a value in every source (for the words of a stopped
clock) was tried again in every time step and cost about a third more; it
waits on an event now. The runs still took 95 to 111 s in all in CI's bench
checks at commit 7a0f992, beside the other checks and a sign-off run,
against 45 s for release 1.1's bench, above the 40 s that the check advises.

A make call with ``THREADS=4`` on the command line rebuilt the synthesis of
both levels, since the thread count is an input of their keys. The call was
stopped and the build redone at the default count; every DEF and netlist of
release 1.0 and of the ECO then equalled those of the release 1.1 build.

Not checked
-----------

The stale FIFO words of V6 were not seen at the ports: no run places the
stop within 8 words of an MFAS 0, where such a word could pair the deskew
early. The snapshot case of another slice after ``core_rst_n`` (V8) is not
driven. The crossing's fifth ``core_clk`` cycle, when the first synchronizer
flop resolves late, cannot show in zero-delay simulation. A write within a
SERVICE or DP_ENABLE sequence was driven only with ``reg_clk`` above its
specified rate, since it cannot occur at the specified clocks.
