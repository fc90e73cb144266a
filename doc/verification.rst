Verification plan
=================

The block is verified at the top level by one self-checking testbench
(``tb/hj_tb.sv``, module ``hj_tb``). It drives ``hj_top`` only through its
ports, as the Interface specification describes them, and it is written from
that specification, independently of the RTL. The reference model
(``model/hj_model.py``) implements the table format, the hashes and the insert
order of the Interface specification, and ``model/gen_cases.py`` writes six
cases from it into ``tests/cases/``: seeds, build rows with the displacements
that each must make, probe keys with their expected results, and a summary of
the counts. Where the rows that reach the table depend on timing (random
traffic, phase changes, resets), the testbench keeps its own copy of the same
table model and follows the rows that the ports actually accepted.

The slice is not tested on its own. Sign-off judges it where it stands in the
top's testbench (instance ``dut.u_slice_0``), and its power comes from the
top's sustained-probe workload. Every simulation uses the project's own model
of ``fakeram_256x64``, because the kit's model ORs writes into the array. The
project's model can give one instance a stuck-at bit, chosen by the plusargs
``+stuck_macro=``, ``+stuck_bit=`` and ``+stuck_value=``. The bit is stuck in
every word, or with ``+stuck_word=`` in that word alone. A second instance can
be given a stuck-at bit in every word that heals at a set simulation time
(``+second_stuck_macro=``, ``+second_stuck_bit=``, ``+second_stuck_value=``
and ``+second_stuck_until_ns=``), so that a later BIST run finds that macro
good again.

Results of the runs and checks below are kept in ``runs/`` (the run table and
its records) and in the README's table of targets. This document gives none.

How a run works
---------------

A run is chosen with ``+test=NAME``. It prints ``BENCH FAIL`` with the time,
the core cycle, what it expected and what it saw for each mismatch, and stops
after 12 of them (``+max_errors=N`` changes the count). A run that ends
without a failure prints ``BENCH PASS``. A watchdog ends a run that hangs,
after 40 us (``workload``, ``ahb``, ``duplicate``), 60 us (``build``), 200 us
(``bist_fail``) or 1.5 ms (the others). The three clocks run at 943.3 ps, 2 ns
and 20 ns from unrelated start offsets, and ``tck`` can be stopped. Lane inputs
change on the falling edge of ``clk_core``, AHB and JTAG inputs on the falling
edge of their clock.

Every run starts the same way. The three resets are asserted together for at
least 40 ns and released in the order ``trst_n``, ``hresetn``, ``rst_core_n``,
each on its own clock, and the run waits until ``PHASE_STATUS`` shows IDLE
after the automatic CLEAR. The testbench sets no flop values of its own before
that reset. Every ``PHASE_STATUS`` read of every run is held to the window of
``CORE_RESET`` that the Interface specification gives (section *Resets*),
counted in ``hclk`` edges from the edges of ``rst_core_n``. A bound may come
one edge later where the pin edge lies within 50 ps of an ``hclk`` edge, a
margin that the specification leaves open. While ``CORE_RESET`` reads 1,
``PHASE``, ``STATUS_VALID``, ``OVERFLOW`` and ``MISMATCH`` must read 0 and a
core-side write must get ERROR. Resets inside a run have these lengths:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Length in the runs
   * - ``rst_core_n``
     - Exactly 4 ``clk_core`` cycles, asserted just after a falling edge
   * - ``hresetn``
     - Exactly 2 ``hclk`` cycles, from one falling edge to the next but one.
       In ``reset_ahb`` the first transfer after the reset is driven at the
       falling edge of the release.
   * - ``trst_n``
     - 10 ns with ``tck`` stopped. With ``tck`` running, 10 ns where the
       release comes at least 3 ns before a rising edge of ``tck``, and
       otherwise 1 ns after the next falling edge (at most about 21 ns), for
       the recovery time. In ``tap``, once 12 ns with ``tck`` stopped and once
       4 ns with ``tck`` running, which is shorter than the minimum of the
       Interface specification.

The reset sweeps below are measured from a port event: the OKAY of the
request's write for a phase request or a snapshot, the rising ``tck`` edge
that leaves Update-IR for a BIST start, and the first read that shows the
delivered phase (IDLE, BIST, or the CLEAR after BIST) for the delivery of the
phase status. Where a sweep runs to a number of
cycles after ``REQ_PENDING`` or ``SNAP_PENDING`` falls, the run first makes
the same request without a reset, measures when the bit falls and prints the
span in its log.

Start states
~~~~~~~~~~~~

The bench is built by Verilator with ``--x-initial unique``. The RTL runs of
sign-off pass no ``+verilator+rand+reset`` argument, so every flop, memory
word and uninitialised bench variable starts at 0 there. The mutants check
runs the bench with ``+verilator+rand+reset+1`` (all ones). The gate-level
runs of sign-off repeat every run on the synthesized and the final netlist
from all ones and from three random starts (``+verilator+rand+reset+2`` with
seeds 1 to 3), which also fill the SRAM models and the bench's variables and
reseed ``$urandom``. No check looks at an output before the first reset has
acted: the lane, ready and egress checks start when ``rst_core_n`` is
released, and the TAP checks when ``trst_n`` is.

``reset_all`` adds a random start of its own before each of its six resets.
It shifts 2,048 cycles of random bits into all 16 scan channels, which leaves
every scan flop of the final netlist at a random value, and only then asserts
the three resets. In RTL and in the synthesized netlist a channel is only its
entry and exit latches, so there the start state is that of the random
traffic before the load.

These checks hold in every run, on every cycle, from the end of the first
reset:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Where
     - Check
   * - East pins
     - Every result has the row ID, hit and payload that the model gives for
       its probe, exactly 6 core cycles after the probe was accepted, on the
       same lane. No result comes without a probe and no probe goes without a
       result. ``egr*_valid`` is never unknown. Results that were already in
       the pipeline when a core reset started may be missing, but any that
       come out must be right.
   * - Ready
     - The readies show one of three patterns: no lane, lane 0 alone (only
       while BUILD is allowed) or every lane (only while PROBE is allowed).
       None is unknown, all are low during a core reset, none changes within
       the cycle after valid is driven, and in PROBE no lane is ever stalled.
   * - AHB
     - An OKAY transfer has no wait state (``PHASE_REQ`` writes one), ERROR
       takes exactly two cycles with ``hreadyout`` low in the first, and
       ``hreadyout`` is never unknown.
   * - Phase requests
     - When ``REQ_PENDING`` falls, ``PHASE`` already shows the requested phase
       (for CLEAR, CLEAR or IDLE). From IDLE, PROBE raises every ready
       within 48 core cycles of the request, which is the 40 of the Interface
       specification plus the crossing. A request for PROBE in PROBE
       lowers ready on the way.
   * - TAP
     - ``tdo`` and ``tdo_en`` change only on a falling edge of ``tck`` or when
       ``trst_n`` falls. ``tdo_en`` is high in every Shift-IR and Shift-DR
       cycle and low once the shift has ended. ``tdo`` is never unknown while
       enabled. Every instruction load shifts out 0001 from Capture-IR.
   * - BIST status
     - ``BIST_STATUS`` is exactly 42 bits long, and its fail bits read 0
       while done is 0.

Testbench runs
--------------

.. list-table::
   :header-rows: 1
   :widths: 13 67 20

   * - Run
     - Stimulus and checks
     - Covers
   * - ``workload``
     - The case ``workload`` (400 rows, 32-bit seeds) is built with lane 0
       valid held high. Then every lane offers a probe in every cycle for
       2,200 cycles, from the case's 2,048 probe keys (about 60% hits) at a
       different offset on each lane, about 17,600 probes in all. Every
       result is checked, every latency must be 6 and no ready may fall. The
       counters are then read through a snapshot and compared with the
       testbench's counts, and the overflow and copy-mismatch flags with the
       model. The run prints ``probe_rate`` and ``probe_latency``, and
       ``probe_start_ns`` and ``probe_end_ns``, which bound the sustained-probe
       stretch that sign-off takes for power and IR drop.
     - R15, rate and latency goals
   * - ``build``
     - The case ``build`` uses seeds on the low six key bits only, so that
       its 214 rows make 320 displacements, more than eight chains of 32,
       8 stash entries and 2 overflows. The run fails if the case lacks a full
       chain, a stash entry or an overflow. The rows are sent on lane 0 with
       valid held high, and every displacement count of the testbench's model
       must match the case. Then all 214 keys and 64 absent keys are probed on
       every lane, the counters must match the model and the overflow flag
       must be set. The run prints ``build_extra_cycles``.
       Since that case's chains are all 0 or 32 moves long, the case
       ``chain`` follows after a new CLEAR (seeds on the low seven key bits,
       197 rows). Its chains end in a free slot, among them after 24, 25 and
       32 moves, so nothing may be stashed, and the run fails if the case
       lacks a chain of 25 to 31 moves or stashes. Its keys and 32 absent
       ones are probed on every lane, and the counters and flags must match
       the model. A displacement limit that ends a chain early, or a chain of
       32 whose last move fills a free slot and still stashes, is then seen.
     - R16
   * - ``duplicate``
     - The case ``duplicate`` (seeds on five key bits) builds until one key
       is stashed, then sends a key twice back to back, the stashed key again,
       a key that sits in a way twice, the stashed key once more, and 24 more
       rows so that a second copy of a key would change the chains. Every key
       is probed on every lane, and the three repeated keys four more times
       each. A probe must return the newest payload as a single hit.
       A second part writes seeds on key bits 7:0 alone, so that six keys
       with one low byte meet in all five ways and the sixth ends a
       32-displacement chain in the stash. Eight such groups fill stash
       entries 0 to 7 with chosen keys and payloads, PROBE is requested in
       the cycle after the last row is taken (ready must not rise before that
       row's insert can have ended), every entry's payload is then
       overwritten, as is a key held in a way with every other way occupied,
       and the fill is repeated after a new CLEAR with complemented keys, a
       ninth group overflowing the stash and IDLE requested right after the
       last row. Counters, flags and every key are checked after each step.
     - R4, R1
   * - ``phase``
     - First, 24 probe rows (three times the credits) are sent on lane 0 in
       BUILD and must all be accepted and counted as phase errors. A build of
       64 rows with lane 0 held high must then take no cycle beyond 2 a row
       and 3 a displacement, and the copies and counters are checked. Second,
       for 16 offsets, 0 to 15 core cycles after the previous request was
       seen acknowledged, requests are made against random traffic on all
       lanes: BUILD to PROBE, PROBE to BUILD, PROBE to PROBE, PROBE to IDLE
       and PROBE to CLEAR. The next request then meets rows of the new phase
       at every stage of the 6-cycle lane pipeline and the ready register.
       Every accepted row must give the model's result, and the copies are
       compared by probing the same key on every lane. Third, BUILD is requested while CLEAR runs,
       and again while BIST runs, and must wait until the CLEAR, or the CLEAR
       after BIST, has finished. Keys from before must then miss, and after
       BIST, ``BIST_STATUS`` must show done with no fail.
     - R1, R14, C1
   * - ``ahb``
     - Every register is read after reset and must hold its reset value
       (``ID`` and ``CONFIG`` included). Every ERROR case of the Interface
       specification is tried: ten unmapped addresses, unaligned reads and
       writes, every size but 32 bits, writes to each read-only register,
       ``PHASE_REQ`` codes 4 to 7 (one wait state, then ERROR), a second
       ``PHASE_REQ`` (ERROR with no wait state) or ``SNAPSHOT`` while one is
       pending, and seed writes during a request, in BUILD and in PROBE. Each
       refused transfer must change nothing. Transfers with ``hsel`` low or
       ``htrans`` IDLE or BUSY must be ignored. Five snapshots taken while
       every lane probes must each show ``PROBES`` and ``HITS`` as the
       testbench counted them in one cycle, the same distance apart every
       time.
     - Register map, access rules
   * - ``seeds``
     - In four rounds, 0 to 3 seed writes, a ``PHASE_REQ`` write of CLEAR
       and 100 seed writes follow back to back. The write right after the
       request must get ERROR, the later ones ERROR until the first OKAY and
       OKAY after it, and the first OKAY must come at least 256 core cycles
       after the request. Seeds must read back as accepted, writes in BUILD
       and PROBE must get ERROR, and a table of 48 rows built afterwards must
       hash with the seeds that were captured at the request, on every lane.
       Next, the case ``seeds_full`` builds 960 rows (three quarters of the
       1,280 entries) on seeds written once, with no cycle beyond 2 a row and
       3 a displacement, and probes 400 keys. Last, the case ``hash_bits``
       writes every seed row as 0xFF, so that every key of even parity hashes
       to address 0 in every way. Five such keys fill address 0 of the five
       ways and the sixth ends a chain of 32 in the stash. The generator
       draws the keys so that a table whose hash takes any one key bit as
       stuck at 0 or 1 in any address bit of any way ends with other counts.
       A slice with such a fault inserts differently from the others, which
       raises the copy-mismatch flag, so the flag must stay clear, and the
       counters must match the model.
     - R2, R13
   * - ``tap``
     - ``trst_n`` is pulsed and Shift-IR is reached from the first ``tck``
       edge after the release. IDCODE is read after a reset by TMS and through
       its instruction. Every other code must act as BYPASS (one bit,
       capturing 0). The ``BIST`` instruction is then held for 6,400 core
       cycles, twice the run time, while ``PHASE_STATUS`` is read in every
       ``hclk`` cycle. With ``STATUS_VALID`` set it must show IDLE, BIST,
       CLEAR and IDLE in that order and nothing else, so BIST runs exactly
       once and no phase is shown that the core did not pass through. A
       single read of ``BIST_STATUS`` must then show done, not running and
       no fail. Last, ``trst_n`` is pulsed with ``tck`` stopped, and IDCODE
       is shifted out straight after ``tck`` restarts.
     - R5, R6, C3, C4
   * - ``bist_fail``
     - One macro model is given a stuck-at bit, and every macro of a second
       slice one that heals. Sign-off uses slice 5, way 3, bit 17 at 1 in
       word 77 alone, and bit 40 at 0 in every word of the five macros of
       slice 6 until 5,000 ns. After the BIST start, ``BIST_STATUS`` must
       show running alone, and after the run, done and exactly the fail bits
       of those six macros (bit 2 + 5 s + w). Once the second fault has
       healed, a second run must again show running alone, and then done and
       the fail bit of slice 5 way 3 alone. A fail bit that is not cleared at
       the start of a run, or not set again, is then seen. Then a core reset
       is swept over the ``tck`` cycle before a Capture-DR of
       ``BIST_STATUS``, at 16 leads from 0.1 to 18.85 ns before the capture
       edge in steps of 1.25 ns, with lengths of 4 to 12 core cycles in turn,
       each after a fresh run that shows done and slice 5 way 3's bit. Each
       capture must give that run's status whole, or done 0 with every bit 0,
       and a read after the reset and its automatic CLEAR every bit 0, with
       no BIST run on the way. With the fault in
       one word, new
       seeds follow under which every other way ignores key bits 31:24. Keys
       that differ only in those bits then fill the lower ways at one set of
       addresses, and the last of them is built into the faulty way at the
       stuck word, with that bit at the other level. Every key and four
       absent ones are probed on every lane. The faulty slice's lane must
       return that key's payload with the stuck bit, and every other lane the
       payload as built, so a hash of the faulty way that is off by any
       address bit is seen.
     - R7
   * - ``reset_core``
     - After random build and probe traffic, ``rst_core_n`` is asserted in
       every core cycle of five transfers, one reset each. (1) A CLEAR
       request made in PROBE traffic after new seeds were written, from the
       OKAY of its write to 40 cycles after ``REQ_PENDING`` falls, which
       covers the return of the handshake and the seed load into the slices.
       Each reset starts, at the second ``hclk`` edge after the fall, a
       stream of back-to-back pairs of a ``PHASE_STATUS`` read and a
       ``PHASE_REQ`` write of BUILD, in turn behind a seed write or a
       ``SNAPSHOT`` write, placed at the fourth edge, that must get ERROR.
       Reads before the window of ``CORE_RESET`` must show the status as last
       delivered, every write after a read without it must be taken, and
       over the sweep some write must be taken in the first ``hclk`` cycle
       after ``CORE_RESET`` falls. The core must then
       reach BUILD through its automatic CLEAR. The new seeds are of the
       other kind than the shadow, low-byte seeds (as in ``duplicate``) or
       random ones, and six keys with one low byte are built, which make a
       32-displacement chain under low-byte seeds and none under random
       ones. ``DISPLACEMENTS`` must equal the count of one of the two seed
       sets, the probes on every lane and the other counters must follow
       that one, and the seed word written during the reset must read back
       unchanged. (2) A PROBE request made in BUILD while lane 0 offers a
       build row in every cycle, so that the build queues are full and the
       drain waits for the inserts, from the OKAY of its write to 20 cycles
       after ``REQ_PENDING`` falls. The same stream of reads and writes
       follows each reset, with the same checks, and the core must reach
       BUILD. Every eighth time 16 rows are then built and probed on every
       lane, and the counters are checked. (3) A snapshot in probe traffic,
       from its OKAY to 10 cycles after ``SNAP_PENDING`` falls. The counter registers must then hold the old
       copy, or a whole new one: ``PROBES`` equal to the bench's count in
       one cycle before the reset, ``HITS`` and ``PHASE_ERRORS`` within the 6
       cycles around it, and the other counters at the bench's counts. Every
       fourth time a new snapshot must match the counts since the reset.
       (4) A BIST start, in each of the 128 core cycles (six ``tck`` cycles)
       after the edge that raises it, which include the delivery of BIST to
       ``hclk``. No BIST may show in ``PHASE_STATUS``
       up to 60 core cycles after the automatic CLEAR. After every reset
       ``BIST_STATUS`` must read done and running 0, also where the reset's
       first ``clk_core`` edge meets the start in the broadcast register,
       and every 32nd time the whole register is read. (5) The delivery of
       IDLE at the end of the automatic CLEAR, from 16 core cycles before to
       15 after the first read that shows it, each reset in the CLEAR of the
       one before. ``PHASE_STATUS`` is read in every ``hclk`` cycle, and
       after each ``CORE_RESET`` it may show CLEAR and then IDLE only. Last,
       a BIST run and a table check must pass.
     - R2, R3, C2, C3
   * - ``reset_ahb``
     - ``hresetn`` is asserted in every ``hclk`` cycle of five transfers.
       (1) A BUILD request made in PROBE traffic, from the OKAY of its write
       to 6 cycles after ``REQ_PENDING`` falls. In the first cycle after the
       reset, an ``ID`` read, a ``PHASE_REQ`` write or a ``SNAPSHOT`` write
       must be taken, and the counter copy and ``PHASE_REQ`` must read 0.
       The core must end in PROBE or BUILD, and in BUILD after a request
       made straight after the reset. The copies and counters are then
       checked. (2) A CLEAR request in PROBE traffic after new seeds were
       written, over the same span. An ``ID`` read in the first cycle after
       the reset must be taken. The core must end in IDLE, when the CLEAR
       was carried out, or in PROBE. Six keys with one low byte are then
       built, with the seeds of the other kind as above, and they and the
       keys of before, probed on every lane, and the counters must follow
       the emptied table with the new seeds after IDLE, or the old table
       with the old seeds after PROBE. (3) The delivery of IDLE at the end
       of an automatic CLEAR after a core reset, from 8 reads before to 7
       after the first read that shows it, with ``PHASE_STATUS`` read in
       every ``hclk`` cycle through the reset. It
       may show CLEAR and then IDLE only, and IDLE must be delivered again.
       (4) A PROBE request made in BUILD with lane 0 at full rate, as in
       ``reset_core``, from the OKAY of its write to 6 cycles after
       ``REQ_PENDING`` falls, with the transfers of (1) in the first cycle
       after the reset. The core must end in PROBE or BUILD,
       and in PROBE after a request made straight after the reset. Every
       eighth time the copies and counters are checked and the table is
       cleared. (5) The deliveries of BIST and of the CLEAR after it, from 8
       reads before to 7 after the first read that shows each, with one BIST
       run for each of the 16 offsets and one reset in each delivery.
       ``PHASE_STATUS`` is read in every ``hclk`` cycle from the edge that
       raises the start and must show IDLE, BIST, CLEAR and IDLE in that
       order and nothing else, so each phase that a reset hit is delivered
       again. ``BIST_STATUS`` must then show done with no fail.
       Last, a snapshot is hit in every ``hclk`` cycle from its OKAY to 4
       cycles after ``SNAP_PENDING`` falls, and the counters are checked
       afterwards. The seeds must read back unchanged.
     - R2, R3, R5, C2, C3
   * - ``reset_tap``
     - ``trst_n`` is asserted in each of the 128 core cycles after the edge
       that raises a BIST start with ``tck`` running, and in each of the 48
       after it with ``tck`` stopped from that edge until 5 ns after the
       release. The TAP must reach Capture-IR from the first ``tck`` edge
       after the release and capture 0001, and IDCODE is read at offsets 0
       and 64. The start must run once or not at all. A run that shows in
       ``PHASE_STATUS`` is cut short by a core reset, after which no BIST may
       follow, except at offsets 15 and 79 (15 with ``tck`` stopped), where
       it must end, show no second run and read done with no fail. Then
       ``trst_n`` is asserted during a run, which must finish and report as
       usual, and a table check follows.
     - R3, R5, C4
   * - ``reset_all``
     - Six times, after random traffic (and in three of them an Update-IR
       of ``BIST``), random bits are shifted into the scan channels and the
       three resets are asserted together and released in one of the six
       orders, each on its own clock. The first to be released has its
       minimum length (``trst_n`` as in the table of lengths above), and each
       is first in two orders. The core must settle
       in IDLE, ``PHASE_REQ`` and ``SNAPSHOT`` must read 0, the TAP must
       give IDCODE, and new seeds and a CLEAR follow. Then a build of 96
       rows and probe traffic must work, with the copies, counters and flags
       checked.
     - R3

Surviving mutants
-----------------

The mutants check of sign-off draws mutants at each level and counts one as
caught when some run fails or hangs. At the slice level every instance of
``hj_slice`` carries the mutant, and at the top level the draw names one
instance. The table gives each survivor of the draw in run 020 and the run
that now catches it, or the reason why no sequence that the Interface
specification allows can show it.

.. list-table::
   :header-rows: 1
   :widths: 9 7 40 44

   * - Level
     - Mutant
     - Change
     - Test or reason
   * - ``hj_top``
     - 5
     - Bit 15 of ``key & column`` stuck at 0 in the hash of way 1 of
       ``u_slice_1``
     - ``seeds``, case ``hash_bits``. The keys that slice 1 places apart in
       way 1 change its insert counts, and the copy-mismatch flag rises.
   * - ``hj_top``
     - 26
     - The fail flag of way 0 in the BIST engine of ``u_slice_6`` cleared in
       every cycle
     - ``bist_fail``. The first run must name all five macros of slice 6.
   * - ``hj_top``
     - 93
     - Reset value of the acknowledge in the status handshake's receiver
       inverted (control draw)
     - No sequence shows it (below)
   * - ``hj_slice``
     - 96
     - Bit 3 of the displacement count's next value inverted (control draw)
     - No sequence shows it (below)
   * - ``hj_slice``
     - 1, 95
     - ``mode_bist`` stuck at 0, so each way's select follows the BIST chip
       enable alone
     - No sequence at the top's ports shows it (below)
   * - ``hj_slice``
     - 107
     - The BIST chip enable of a way stuck at 1 in its chip enable mux
       (control draw)
     - No sequence at the top's ports shows it (below)

Mutant 96 inverts bit 3 of the count's next value in every cycle outside
reset and CLEAR, and not only at the start of a chain. The count is read in
one place, the write cycle of a displacement, where it decides between
going on and stashing the victim. The write cycle of a row sets it to 1
(9 with the mutant), and each displacement takes exactly three cycles, so the
mutant's count in the write cycle of the k-th displacement depends on k
alone. For k = 1 to 9 it reads 9, 2, 11, 4, 13, 6, 15, 24 and 17. It first
reads 32 at the 32nd displacement, as the design's count does, so every chain
goes on and stops exactly as in the design. A scan capture would show the
changed count, but the Interface specification gives no outcome for one.

Mutants 1 and 95 leave a way's select following the BIST engine's chip
enable alone, and mutant 107 reads the macros in the idle cycles of BIST. At
the slice's ports 1 and 95 show only when ``cfg_clear`` pulses while
``cfg_phase`` is BIST, a sequence that the top never makes, and nothing uses
the data that 107 reads. The run record *016: shift clocks at the tree stage,
a full route after the ECO, and the slice signed off again* (section *BIST
mode compare*) gives the details. A monitor on each way's select would catch
1 and 95, but the bench may not reach inside ``dut``.

Survivor 93 of the top's control draw makes the acknowledge of the status
receiver in ``hj_ahb_regs`` (``u_status_receiver.ack``) reset to 0 instead
of 1. Both ends of the status handshake are reset by either reset. After
``hresetn`` the ``hclk`` end leaves reset first, and after ``rst_core_n`` the
core holds its status through the 13 edges of the drain before the switch to
CLEAR, longer than the ``hclk`` end takes to leave reset. The core therefore
never has a status to send while the receiver is in reset, and the mutant
only lets the first delivery after ``hresetn`` start up to two ``hclk``
cycles earlier, so ``STATUS_VALID`` rises earlier. The Interface
specification gives no time for that delivery, so no sequence at the ports
that it allows can tell the mutant from the design, and no run tests for it.

Reset checks seen to fail
-------------------------

Three checks of ``reset_core`` were reached by no mutant of the top's draw,
because the mutants that touch these handshakes fail earlier in the run, and
one check of ``reset_ahb`` is new. Each was seen to fail on a fault put into
the RTL of a scratch copy of the repository, which was then discarded. The
rows marked *sign-off* come from ``signoff run signoff/hj_top.toml -D
slice=rtl --only design,bench`` on the copy. The rows marked *by hand* come
from the bench built with sign-off's Verilator command and run alone, with
``+max_errors=2000`` for the last one, since with that fault ``reset_ahb``
reaches its twelfth error in earlier sweeps. The check of done and running
after every reset of ``reset_core`` (4) came later, for a fault that passed
every run before it: the BIST start in the broadcast register
(``hj_build_bcast``) without its reset value. A core reset whose first edge
meets that start then keeps it, the BIST collection takes it as the reset
ends, and ``BIST_STATUS`` reads running 1 until the next start, while the
slices, whose reset ends two edges later, never start.

.. list-table::
   :header-rows: 1
   :widths: 22 34 10 34

   * - Check
     - Fault
     - Run
     - Message
   * - Done and running read 0 after a core reset that hit a BIST start
     - The broadcast register's BIST start kept through a core reset (the
       line that resets it removed)
     - ``reset_core``, sign-off
     - ``core reset 16 cycles after a BIST start: BIST_STATUS done 0
       running 1 after the reset, both must read 0``, and the same at offset 17
   * - A ``PHASE_REQ`` write is taken in the first ``hclk`` cycle after
       ``CORE_RESET`` falls
     - ``PHASE_REQ`` writes refused for one more ``hclk`` cycle after the
       core's reset ends
     - ``reset_core``, sign-off
     - ``no PHASE_REQ write came in the first hclk cycle after CORE_RESET
       fell``
   * - The same
     - The phase request sender held in reset for two more ``hclk`` cycles,
       so a write taken in the first cycle gets OKAY and is lost
     - ``reset_core``, by hand
     - ``PHASE_REQ write got OKAY while a request was in progress``
   * - The counters show the old snapshot or a whole new one after a core
       reset hit a snapshot
     - The ``hclk`` counter copy reset by the core's reset as well as by
       ``hresetn``
     - ``reset_core``, sign-off
     - ``core reset 0 cycles into a snapshot: PROBES 0 is neither the old
       copy 136 nor a count of the traffic``
   * - No BIST after a core reset that hit its start
     - The phase controller keeps a BIST target across the core reset and
       runs BIST before the automatic CLEAR
     - ``reset_core`` and ``reset_tap``, sign-off
     - ``core reset 3 cycles after a BIST start: PHASE_STATUS 00000044 shows
       BIST after the core reset``
   * - A capture of ``BIST_STATUS`` across a core reset gives the run's
       status or done 0 with every bit 0
     - The RTL before the fix of design review D1 (the fail flags cleared by
       the core reset, the TAP's synchronizers reset from the asynchronous
       copy)
     - ``bist_fail``, sign-off
     - ``rst_core_n 0.1 ns before the capture of BIST_STATUS for 4 core
       cycles: BIST_STATUS 0...01 with done, expected 0...010...01`` (at
       every one of the 16 leads with ``+max_errors=500``)
   * - ``CORE_RESET`` within its window, and no phase or flag with it
     - The RTL before the fix (``CORE_RESET`` from the asynchronous copy),
       and ``CORE_RESET`` tied to 0
     - Every run, sign-off
     - ``AHB read: PHASE_STATUS 00000000 at the hclk edge 30 after rst_core_n
       fell, 2 after it rose, CORE_RESET must read 1`` (``ahb``, with the bit
       tied to 0)
   * - A core-side write inside the window gets ERROR
     - ``SNAPSHOT`` writes let through during a core reset
     - ``reset_core``, sign-off
     - ``AHB: write to 010 got OKAY at the hclk edge 4 after rst_core_n fell,
       2 after it rose, while CORE_RESET reads 1`` and ``SNAPSHOT write at
       the fourth hclk edge of a core reset got OKAY``
   * - Fail bits read 0 while done is 0
     - The TAP's fail bits not masked by done
     - ``bist_fail``, sign-off
     - ``BIST_STATUS 000000000001000000000000000000000000000000: fail bits
       set while done is 0`` and ``rst_core_n 0.1 ns before the capture of
       BIST_STATUS for 4 core cycles: BIST_STATUS 0000000000010...0 after the
       reset and its CLEAR, expected every bit 0``
   * - Each phase that ``hresetn`` hit during a BIST run is delivered again
     - The status word forced out again after a core reset only, not after
       ``hresetn``
     - ``reset_ahb``, by hand
     - ``hresetn at reads 12 and 1231 of a BIST run: BIST not delivered
       again after the first reset``

What the testbench does not do
------------------------------

The following are part of this plan and are not done yet:

* The seed write that ``reset_core`` makes inside the window of
  ``CORE_RESET`` comes outside IDLE, where a seed write gets ERROR anyway,
  so that check cannot fail. No run writes a seed in the window after IDLE
  with ``STATUS_VALID`` set.
* The bench checks that no core-side write gets OKAY while ``CORE_RESET``
  reads 1, and no answer to a write before that window. No check expects the
  ERROR of a ``PHASE_REQ`` write whose wait state ends at the third edge, or
  the OKAY of a seed write right after a ``PHASE_REQ`` write whose request
  the reset dropped (Interface specification, section Resets).
* The request sweeps cover a CLEAR request from PROBE and a PROBE request
  from BUILD with ``rst_core_n``, and a BUILD and a CLEAR request from PROBE
  and a PROBE request from BUILD with ``hresetn``. No reset is swept over a
  request for IDLE or a request made in IDLE. The handshake is the same for
  every code.
* The BIST start is swept over the 128 core cycles after the edge that
  raises it. The end of its handshake is not seen at the ports, so this
  window is not measured as the others are. Nor is the cycle in which the
  start stands in the broadcast register: in the RTL run two of the 128
  resets meet it, as a scratch copy of the bench that printed the register
  showed, at offsets 16 and 17, and which ones do depends on the
  phase of ``tck`` against ``clk_core`` at each start. A change of the
  bench's timing may move them, and no check would show that none was
  left.
* In ``reset_tap`` a BIST run that a ``trst_n`` did not stop is cut short by
  a core reset, except at three offsets, so a second run after the first is
  looked for after 3 of the 176 resets only.
* ``rst_core_n`` is not swept over the delivery of the CLEAR after BIST,
  because each offset would need a whole BIST run of 2,560 cycles. A core
  reset there restarts the automatic CLEAR, whose delivery of IDLE is swept
  in ``reset_core`` (5). No reset is swept over the delivery of a flag
  change or over the automatic CLEAR's seed load after BIST.
* In RTL the six release orders of ``reset_all`` start from the state of
  random traffic, not from random flop values (see `Start states`_).
* No run sees a counter copy in ``hclk`` that is loaded in every cycle of
  the snapshot handshake instead of once at its end. In RTL the core's held
  snapshot changes in one cycle and does not change during a core reset, so
  every copy taken from it is whole, and ``reset_core`` (3) passes with that
  fault. No run reads the counter registers while ``SNAP_PENDING`` is set,
  and the Interface specification does not say which copy they show then.

Figures
-------

The testbench prints these lines, and sign-off holds them to the top's goals.

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - Line
     - Figure
     - Bound
   * - ``FIGURE probe_rate X``
     - In ``workload``, the smaller of the accepted probes per cycle (first to
       last acceptance) and the results per cycle (first to last result)
     - At least 8.0
   * - ``FIGURE probe_latency X``
     - Cycles from the west pins to the east pins, the same for every row
     - At most 10
   * - ``FIGURE build_extra_cycles X``
     - In ``build`` with lane 0 valid held high, in steady state (from the
       first acceptance that waited for a credit to the last), the measured
       cycles less 2 for each row and 3 for each displacement of the rows
       started in that span
     - At most 0
   * - ``FIGURE probe_start_ns X``, ``FIGURE probe_end_ns X``
     - In ``workload``, the times of the first result and the last
       acceptance, between which every stage of every lane holds a probe. The
       run fails if that stretch is under 1,000 cycles or a lane misses a
       probe in it.
     - Power window

In every run ``scan_in`` takes a new random value each core cycle while
``scan_en`` is low, so that every check of every run would also catch an
effect of the scan inputs outside a shift.

Sign-off
--------

The installed ``signoff`` command judges both levels with
``signoff/hj_slice.toml`` and ``signoff/hj_top.toml``. It runs the testbench on
the RTL, and on the netlists from three random starts and from all ones,
coverage and mutants, equivalence, clock domain crossings, timing in every mode
at the slow and fast corners, the electrical rules, the layout, the power grid
and static IR drop, and DRC and LVS. CI runs the lock, design and bench checks
on every landing, with the mutants and, since RTL freeze, coverage, and
``signoff run --early`` on each level. ``make signoff`` rebuilds both levels
from a clean checkout to GDS, runs the command in full on each with
``--record`` (the slice first, since the top counts the slice's own run), and
then the project's own checks. These sign-off checks cover review findings:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Check
     - Covers
   * - Setup and hold of ``tdo`` and ``tdo_en`` in ``func`` and ``bist``
     - R8
   * - Slice power, with 2.0 mW for each macro in the instance power report
     - R9
   * - Top static IR drop from the checkerboard bump sources
     - R10
   * - Hold in ``shift`` at FF across the slice boundary
     - R12

Project checks
--------------

The project's own scripts cover what the ``signoff`` command does not
measure. The first nine in the table are collected as ``own-checks`` in
``scripts/checks.mk``. Of these, ``sram_power_free_lib.py`` and
``bump_sources.py`` write views that sign-off reads, ``reset_uses.py`` reads
the top's RTL and also runs in CI, and the other six run on the final netlists
and databases after sign-off. ``scan_channels.py`` runs
when ``make views`` writes the hand-off, and no make target runs
``slice_liberty_check.py`` yet. A check whose input is missing fails.

.. list-table::
   :header-rows: 1
   :widths: 24 60 16

   * - Script
     - What it does
     - Covers
   * - ``reset_uses.py``
     - Holds the top's RTL to the third rule in the Specification (section
       *Clock domain crossings*). Yosys flattens the top, with the slice as a
       black box, and for each copy of another domain's reset
       (``u_ahb_reset_core``, ``u_tap_reset_core``, ``u_core_reset_ahb`` and
       ``u_core_reset_tap``) finds every flop that the copy's output reaches
       through gates alone. SAT must prove the flop's next state the same
       with the copy at 0 and at 1, or constant with the copy at 0, and a flop
       of the second kind must lie inside a handshake (``hj_handshake_sender``
       or ``hj_handshake_receiver``) or be one of four named flops that take
       the reset alone (the script gives each one's reason). The first stage
       of an ``hj_sync`` whose input is the copy itself passes without a
       proof. Any other flop, a clock, asynchronous reset or black-box pin
       that the copy reaches, a missing copy and a Yosys error fail the
       check. It reads each flop alone, and the core's own reset is not
       checked.
     - R3
   * - ``xcheck.py``
     - Four-state reset simulation (Icarus) of each level's final netlist.
       The resets are asserted together and each is released after its
       minimum length. For 1,000 core cycles no control output
       (``ing*_ready``, ``egr*_valid``, ``hreadyout``, ``hresp`` and
       ``tdo_en`` at the top, ``res_valid``, ``ins_*`` and ``bist_done`` in
       the slice) may be unknown on any clock edge after its reset ends.
     - R7
   * - ``flat_timing.tcl``
     - OpenSTA on ``hj_top`` with the eight slice netlists linked in and each
       level's extracted parasitics. Every mode of the top's configuration is
       timed at SS and at FF, with setup and hold at both, one session for
       each mode and corner. The check fails on any failing endpoint, on a
       driver with a load that neither SPEF annotates, and on a missing final
       netlist or SPEF. It reports the worst path across a slice boundary,
       and in ``func`` writes the ``clk_core`` arrival at every register for
       the skew target.
     - R12, port budgets
   * - ``targets.py``
     - Reads both final databases and sign-off reports and judges the targets
       that sign-off does not: SLVT share, hold-buffer area, slice utilization,
       top channels, core skew, macro power, the sum of both levels' IR drop,
       scan balance and stitch wire. It reports the cell counts against 21,000
       and 15,000.
     - R9, R11, targets
   * - ``sram_power_free_lib.py``
     - Writes the run-time copy of the kit's ``fakeram_256x64`` Liberty without
       its power groups, and checks that every timing group is unchanged and
       that OpenSTA then gives the macro no power.
     - R9
   * - ``bump_sources.py``
     - Lays the 50 um checkerboard bump array over the top's outline, turns
       each bump into feed points on the M9 straps of its rail under a 16 um
       pad, and fails if a bump has no strap of its rail. It writes the
       sign-off fragment of power sources and checks that the top's
       configuration still reads with it.
     - R10
   * - ``bist_netlist_sim.py``
     - Icarus simulation of the final netlists of both levels through the
       TAP, after each reset of its minimum length: IDCODE, eight bits
       through ``BYPASS``, then ``BIST``, 128 ``tck`` cycles in Run-Test/Idle
       and one read of ``BIST_STATUS``. Each run must read the IDCODE, shift
       out 0001 from Capture-IR in all three instruction loads, and return
       the bypass bits one cycle late behind a captured 0. It makes a clean
       run and three runs with one stuck bit each, in way 4 of ``u_slice_7``
       (bit 63 at 0), way 2 of ``u_slice_5`` (bit 17 at 1) and way 0 of
       ``u_slice_0`` (bit 0 at 1), so that the first and last fail bits are
       seen. The clean run must show done, not running and no fail bit, and
       each stuck run exactly the fail bit of its macro. A short census run
       checks that the simulated design holds one SRAM model at each of the
       40 slice and way places.
     - R6, R7
   * - ``scan_shift_sim.py``
     - Shifts random bits through every channel of a level's stitched netlist
       at 100 MHz, with the slice segments expanded at the top. Each
       ``scan_out`` is checked for 64 cycles after the channel's declared
       length, and four snapshots of every flop in successive cycles find a
       flop that is missing, extra or out of place. It also checks the channel
       file's own counts and inversions.
     - R8, R12
   * - ``bad_inputs.py``
     - Runs the checks on the damaged inputs listed below, and fails unless
       each is rejected with its own failure line
     - Own checks
   * - ``scan_channels.py``
     - Traces every scan channel in the two final databases, writes the
       hand-off channel definition and compares it, element by element, with
       the channel files that ``scan_shift_sim.py`` reads. It fails on a scan
       flop outside the chains, a scan enable or clock from the wrong port,
       or any difference.
     - Hand-off
   * - ``slice_liberty_check.py``
     - Holds the slice's timing views at SS and FF against the flat timing of
       the routed top, as the Integration notes (section *Timing views*)
       describe
     - Hand-off
   * - ``check_floorplan.tcl``
     - Holds a placed level and its flow settings to the floorplan targets:
       slice utilization 54% within 3 points, the 2:1 outline, routing and
       supply layers, pin edges and lane spans, clock and reset pins at
       mid-height, the SRAMs in way order on the north edge with even ways
       ``FN`` and odd ways ``R0``, keep-outs, and the top's column of slices
       with channels up to 12 um. CI runs it after the slice's placement and
       the top's floorplan.
     - Floorplan
   * - ``check_docs.py``
     - Parses every reStructuredText file under ``doc/`` and ``runs/`` and fails on any
       warning or on a toctree entry without a file. CI runs it as
       ``make docs-check``.
     - Documents

Damaged inputs
--------------

``bad_inputs.py`` runs each check as ``make signoff`` runs it, with one input
replaced by a damaged copy from ``tests/cases/checks/`` or one made from the
real input at run time. A case passes only when the check exits with an error
and prints the line below, so a crash or a missing file fails the case as
well. ``--only TEXT`` runs the cases whose name contains the text.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Check
     - Damaged input
     - Failure line
   * - ``xcheck.py``
     - A slice netlist whose result valid flop has no reset
       (``xcheck_slice_unreset.v``)
     - ``FAIL  hj_slice/res_valid: unknown ...``
   * - ``sram_power_free_lib.py --check``
     - The kit's SRAM view with a shorter read delay
       (``fakeram_timing_edit.sed``)
     - ``FAIL  timing: ... differ ...``
   * - ``bump_sources.py``
     - A top with one M9 strap for each rail (``bump_grid_sparse.def``)
     - ``FAIL  bumps: ... none under ...``
   * - ``targets.py``, scan balance
     - Top channels of which one is 300 flops longer
       (``scan_channels_unbalanced.txt``)
     - Any ``FAIL`` line
   * - ``targets.py``, IR drop
     - The top's configuration read with the slice as RTL, which gives no
       bump feed points
     - ``FAIL  ir_drop/feeds: no file that signoff/hj_top.toml reads gives
       power.sources``
   * - ``targets.py``, macro power
     - The slice's power table and report with the kit's 2.85 mW of
       internal power added to every SRAM
     - ``FAIL  macro_power/hj_slice: N macros (expected N) with at most X mW
       ...``, with X above 0
   * - ``bist_netlist_sim.py``
     - An SRAM model whose writes OR into the array
       (``fakeram_256x64_or_writes.v``)
     - ``FAIL  clean/status: done 1, running 0, fail bits: u_slice_0 way 0,
       ...``
   * - ``flat_timing.tcl``, ``func`` at SS
     - ``func`` constraints with a setup uncertainty of a whole period
       (``flat_timing_late_func.sdc``)
     - ``FAIL  func/SS/setup: worst slack -...``
   * - ``flat_timing.tcl``, ``func`` at SS
     - The slice's SS parasitics with their first 20 nets cut out
     - ``FAIL  func/SS/parasitics: N drivers with loads and no parasitics
       ...``, with N above 0
   * - ``scan_shift_sim.py hj_slice``
     - The slice's channel file with the first two flops of channel 0
       swapped
     - Any ``FAIL`` line
   * - ``scan_channels.py``
     - The same swapped file, as the slice's channel file of the shift
       simulation
     - ``FAIL  channel N: ...; element K is flop ..., simulated flop ...``
   * - ``slice_liberty_check.py``
     - The slice's slow view with its longest clock insertion 50 ps later
     - ``FAIL  SS/max_clock_tree_path: ... more than 10 ps off ...``
   * - ``check_floorplan.tcl``
     - The slice's placement held to settings with 60% utilization and M7
       for signals (``check_floorplan_bad_settings.tcl``)
     - ``check_floorplan: hj_slice FAILED ...``
   * - ``reset_uses.py``
     - A copy of the RTL in which the ``PHASE_REQ`` refusal takes the core
       reset's ``hclk`` copy instead of its synchronized value
       (``reset_uses_ahb_regs.sed``)
     - ``FAIL  u_core_reset_ahb reaches u_ahb_regs.hresp``
   * - ``check_docs.py``
     - A document folder with one title whose underline is too short, made
       at run time
     - ``broken.rst:2: (WARNING/2) Title underline too short`` and
       ``0 passed, 1 failed``
