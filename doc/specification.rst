Specification
=============

Lynchet-HJ is one join unit of the accelerator. It sits between a column-scan
unit to the west and an aggregation unit to the east, takes up to eight fact
rows (key and row ID) in every core cycle and returns one result per row (row
ID, payload and hit) a fixed number of cycles later. The results come from a
dimension table with unique keys, held as a cuckoo hash table. Each of the
eight lanes has its own copy of the table in a hardened slice (``hj_slice``),
so the block is eight identical slices stacked in one column under a top
(``hj_top``), with the top's logic in strips to the west, east and south.
Production test is part of the design from the first RTL: balanced scan, March
C- BIST of every SRAM and an IEEE 1149.1 TAP.

What is seen at the ports and registers (timing of rows and results, the
insert order, phase changes, the register map, the TAP instructions and the
resets) is given in the Interface specification, and is not repeated here.
This document describes how the block is built and derives its sizes and
budgets. The design is in ASAP7 and runs at 1.06 GHz. A figure that a flow
run has measured names that run (for example "run 002"), and the runs are
recorded in the project's run table. A figure taken before layout, or one that
rests on the SRAM's typical-only timing view, is marked as an estimate.

Names
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Name
   * - Levels
     - ``hj_slice`` (hardened, instances ``u_slice_0`` to ``u_slice_7``) and
       ``hj_top``
   * - Clocks
     - ``clk_core`` (943.3 ps, 1.0601 GHz), ``hclk`` (2 ns, AHB) and ``tck``
       (20 ns, JTAG), all mutually asynchronous
   * - Resets (top ports, active low)
     - ``rst_core_n``, ``hresetn``, ``trst_n``
   * - Modes
     - ``func``, ``bist``, ``shift``
   * - Corners
     - The kit's SS (setup and power, 0.63 V, 100 C), FF (hold) and TT
   * - Sizing parameter
     - ``WAYS``, the hash ways in a slice, 5 in this release (3 to 5 allowed).
       The plan had 4. Run 001 chose 5, the value in the allowed range that
       brings the slice nearest its estimate of 21,000 cells.
   * - Modules
     - Prefix ``hj_``, one module per file in ``rtl/``

Probe pipeline
--------------

A probe row goes through six registers between the west and east pins. The
table follows a row that is valid at the west pins in cycle ``n``.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Edge
     - Where
     - Work
   * - n
     - Top, west strip
     - Ingress register and phase check
   * - n+1
     - Slice, west edge
     - Slice input register (valid, key, row ID)
   * - n+2
     - Slice
     - The ``WAYS`` hashes drive the SRAM addresses. The stash compares the key
       with all 8 entries and registers hit and payload.
   * - n+3
     - Slice
     - Each way's read data is compared with the key and merged with the
       stash result. Hit and payload are registered.
   * - n+4
     - Slice, east edge
     - Slice output register
   * - n+5
     - Top, east strip
     - Egress register. The result is at the east pins in cycle n+6.

The latency is therefore 6 cycles for every lane, against the limit of 10. We
keep the 4 spare cycles for the floorplan. The aggregation unit aligns results
by cycle, so a stage added to one lane must be added to every lane, and the far
slices get no extra flops of their own.

Every probe reads all ``WAYS`` macros of its slice. In the sustained-probe
workload every lane takes a probe in every cycle, so all 40 macros are read in
every cycle. This workload sets the power budget below.

Insert engine
-------------

Build rows arrive on lane 0 only. The ingress register of lane 0 feeds the
broadcast pipeline (``hj_build_bcast``), whose middle stage is placed at
mid-column in the west strip. From there slice 0 and slice 7 are equally far
away, and every slice takes the same row in the same cycle. Each slice then
inserts the row into its own copy, and because the eight engines are
deterministic and start from the same state, the copies stay identical. The
order of the insert cases and the displacement rule are given in the Interface
specification (section *Build and insert*).

A row takes a read cycle and a write cycle. In the read cycle all ways are read
at the row's hashed addresses, and the stash compares the row's key through its
probe port, which is idle in BUILD. The stash compare is what finds a key that
an earlier displacement chain left in the stash, so the new payload overwrites
it instead of creating a second copy of the key. A displacement takes three
cycles. In the first, the registered victim key is hashed and drives the
address of the alternate way ``(v + 1) mod WAYS``. In the second the read data
is registered, and in the third the victim is written. A row therefore takes
``2 + 3d`` cycles for ``d`` displacements, and the next row starts in the
following cycle when one is queued, so the engine never idles while its queue
holds a row.

Each slice has an 8-entry build queue. The top holds lane 0 ready with a credit
counter that mirrors slice 0's queue. A row takes a credit only when it passes
the phase check, so rows dropped for a wrong phase bit never leak credits. The
credit round trip is about 8 cycles (ingress register, broadcast stage, slice
input register, queue write, dequeue, the dequeue pulse at the slice's east
edge, its return to the counter in the west strip, and the ready register). At
one row every two cycles the engine needs 8 / 2 = 4 credits to stay busy. The
queue of 8 entries gives twice that.

The top compares the insert status outputs (``ins_*``) of the eight slices in
every cycle and sets the sticky copy-mismatch flag on any difference. This is a
cheap check that the copies are still identical, since two copies that diverge
will soon displace or stash differently.

Phases
------

The core phase is IDLE, CLEAR, BUILD, PROBE or BIST, and it is held in
``hj_core_ctrl``. The phase code is carried to the ingress lanes and the slices
through pipelines of equal depth, so every lane and slice changes phase in the
same cycle.

A phase change runs as follows. The core takes a request only in IDLE, BUILD or
PROBE. A request that arrives during CLEAR is held until CLEAR, including its
seed load, has finished, and a request that arrives during BIST is held until
the CLEAR that follows BIST has finished. This keeps a request from cutting a
CLEAR short and leaving stale entries valid. Once the request is taken, the
core lowers every lane's ready through the phase pipeline and waits a fixed
drain count. The count covers the ready distribution, the probe latency and
the return of the slices' status, and it stays within the 40-cycle bound of the
Interface specification. In BUILD the core also waits until every build queue
is empty and every insert engine is idle. All slices then switch in the same
cycle and the new phase raises its readies. Rows accepted before ready fell are
handled in the old phase, so no row is accepted on the switching edge. Only
after the new phase has been delivered to the ``hclk`` domain (see `Clock
domain crossings`_) is the request acknowledged.

CLEAR sweeps the 256 addresses of every way, writing each entry invalid in one
cycle per address, empties the stash, resets the round-robin pointers and loads
the seed shadow into every slice. The core then goes to IDLE by itself. The core
also runs CLEAR by itself after ``rst_core_n`` and after BIST.

Seeds
~~~~~

Software writes the AHB seed registers (``hj_ahb_regs``) in IDLE and then
requests CLEAR. In the cycle of the switch to CLEAR the core captures the seed
registers once into a seed shadow in the top's core domain, and CLEAR then
broadcasts the shadow to all slices through a pipeline of equal depth, so
every slice loads the same bits in the same cycle (``cfg_seed_*``, one 32-bit
word per cycle). An automatic CLEAR broadcasts the shadow as it stands.

The seed registers must not change while the core copies them. The AHB slave
therefore refuses seed writes with ERROR from the phase request until its
acknowledge, and whenever the core is not IDLE or is in reset (the exact rule
is in the Interface specification, section *AHB registers*). The rule also
refuses a seed write whose address phase follows an accepted ``PHASE_REQ``
write. With AHB pipelining that address phase is decoded in the same cycle as
the request's data phase, before the pending flag is set.

The seed registers and the shadow have no reset, so a reset of one domain
cannot change a seed in the middle of a copy. Seeds are undefined until
software writes them. We chose this over a reset value because all-zero seeds
hash every key to address 0, and a table built with them holds only ``WAYS``
plus 8 keys.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Level
     - Unit
     - Job
   * - Slice
     - ``hj_insert``
     - Build queue, insert and displacement state machine, victim register,
       round-robin pointer, overflow and the CLEAR sweep
   * - Slice
     - ``hj_h3_hash``
     - One seeded H3 hash. A slice has ``WAYS`` of them, used by the probe,
       the row being inserted and the victim.
   * - Slice
     - ``hj_seed_regs``
     - The slice's copy of all seeds (``WAYS`` x 256 bits, 1,280 bits), written
       from the top's configuration bus
   * - Slice
     - ``hj_stash``
     - Eight entries with a probe compare port and an insert port
   * - Slice
     - ``hj_hit_merge``
     - The compare of each way's read data and the merge of the ``WAYS`` read
       ports and the stash
   * - Slice
     - ``hj_sram_way``
     - Wrapper of one ``fakeram_256x64`` with the mux between the functional
       and BIST inputs
   * - Slice
     - ``hj_bist``
     - March C- engine for the slice's macros, with a sticky fail flag for
       each macro
   * - Top
     - ``hj_ingress``
     - Ingress registers of each lane, phase check and ready
   * - Top
     - ``hj_build_bcast``
     - Broadcast pipeline of lane 0 and the credit counter
   * - Top
     - ``hj_egress``
     - Egress registers of each lane
   * - Top
     - ``hj_core_ctrl``
     - Phase state machine, CLEAR, seed shadow and copy-mismatch flag
   * - Top
     - ``hj_counters``
     - The counters of the register map (probe and hit counts 64 bits) and
       their snapshot
   * - Top
     - ``hj_ahb_regs``
     - AHB-Lite slave on ``hclk``: seeds, phase request and status, counter
       snapshot
   * - Top
     - ``hj_tap``
     - IEEE 1149.1 TAP with the IDCODE, BYPASS, BIST and BIST_STATUS
       instructions
   * - Top
     - ``hj_bist_ctrl``
     - BIST start to the slices and the collection of done and fail
   * - Both
     - ``hj_sync``, ``hj_reset_sync``, ``hj_clock_gate``, ``hj_lockup``
     - Wrappers for synchronizers, reset synchronizers, clock gates (ICG) and
       scan lockup latches

The slice datapath (``hj_insert``, ``hj_h3_hash`` and ``hj_hit_merge``) is the
hardest part and is written first.

Clocks, resets and crossings
----------------------------

Clocks and modes
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 16 30 40

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Drives
   * - ``clk_core``
     - 943.3 ps
     - 28 ps, 8 ps
     - Every slice, the west and east strips, phase control, counters and the
       seed shadow
   * - ``hclk``
     - 2,000 ps
     - 60 ps (3%), 8 ps
     - AHB slave and seed registers in the south strip
   * - ``tck``
     - 20,000 ps
     - 600 ps (3%), 8 ps
     - TAP in the south strip

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Mode
     - Setting
   * - ``func``
     - Mission mode. ``scan_en`` and ``test_mode`` are 0, and the clocks run as
       in the table above.
   * - ``bist``
     - The clocks of ``func``, with the SRAM wrappers' input mux held on the
       BIST side, so that the March C- paths are timed at 1.06 GHz. ``func``
       holds the mux on the functional side.
   * - ``shift``
     - ``scan_en`` and ``test_mode`` are 1. All three clocks run at 100 MHz
       (10 ns) with one waveform and are timed together, with 300 ps (3%)
       setup and 8 ps hold uncertainty, so paths through the lockup latches get
       setup and hold checks.

Resets
~~~~~~

Flip-flops have a synchronous reset or none, because the kit's scan flops have
no asynchronous reset. The exceptions are the reset synchronizers and the TAP
flops named below.

``rst_core_n`` is asserted asynchronously and is synchronized into
``clk_core`` by ``hj_reset_sync`` (asserted at once, released after two
edges). The synchronized reset resets the top's core domain and reaches the
slices' ``rst_n`` through a pipeline of equal depth, so all slices leave reset
in the same cycle. ``clk_core`` must run during the reset.

``hresetn`` is released synchronously to ``hclk``, as AMBA requires, so it is
timed as an AHB input and used directly as the synchronous reset of the
``hclk`` domain. A synchronizer would cost two cycles, and a transfer in the
first cycle after the release would then be completed with OKAY by the reset
value of ``hreadyout`` and lost.

``trst_n`` resets the TAP controller (to Test-Logic-Reset), the instruction
register (to IDCODE), the BIST start flop and the ``tdo_en`` flop
asynchronously and directly, with or without ``tck`` running, as IEEE 1149.1
requires. These flops use the kit's asynchronous set-reset flop
(``DFFASRHQNx1``). ``tms`` is high when ``trst_n`` is released, and recovery
and removal of those flops are timed against
``tck``, so the controller follows ``tms`` from the first rising edge of
``tck``. A reset synchronizer here would make the TAP ignore the first two
edges after the release.

Each reset also reaches the other domains that share a handshake with it,
through an ``hj_reset_sync`` that asserts at once. ``rst_core_n`` goes into
``hclk`` (the AHB side of the phase, status and snapshot handshakes, and
through a further ``hj_sync`` ``CORE_RESET`` and the slave's decisions) and
into ``tck`` (the TAP, through a further ``hj_sync``). ``hresetn`` and
``trst_n`` go into ``clk_core``. Because assertion is immediate, even the
shortest allowed reset is seen in every domain, and the synchronized copy stays
asserted until two edges of the receiving clock after the release. The
minimum lengths in the Interface specification (section *Resets*) therefore
only have to give the resetting domain's own synchronous flops enough edges.
Four ``clk_core`` cycles cover the core domain and the reset pipeline to the
slices, and two ``hclk`` cycles cover the ``hclk`` domain, whose flops take
``hresetn`` directly. ``trst_n`` acts asynchronously, so 10 ns is enough with
or without ``tck``.

In ``test_mode`` each ``hj_reset_sync`` passes its reset pin straight through,
so scan controls every reset.

Clock domain crossings
~~~~~~~~~~~~~~~~~~~~~~

All crossings are in the top, because the slice has one clock. Every request
between domains is a four-phase level handshake through ``hj_sync``, and a
sender raises a new request only when its synchronized acknowledge is low. A
multi-bit value is held stable by its sender and captured once by the
receiver, qualified by the synchronized request or acknowledge. No multi-bit
code passes through a plain synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 12 12 38 38

   * - From
     - To
     - Signals
     - Scheme
   * - ``hclk``
     - ``clk_core``
     - Phase request, snapshot request
     - Four-phase request through ``hj_sync``
   * - ``hclk``
     - ``clk_core``
     - Phase code, seed registers
     - Held stable, no reset, captured once on the synchronized request (the
       seeds at the switch to CLEAR)
   * - ``clk_core``
     - ``hclk``
     - Phase and snapshot acknowledges
     - ``hj_sync``
   * - ``clk_core``
     - ``hclk``
     - Phase status (phase code, overflow and mismatch flags)
     - Held stable, with its own four-phase handshake that the core starts
       after every change
   * - ``clk_core``
     - ``hclk``
     - Counter snapshot
     - Held stable in the core with no reset, captured into ``hclk`` registers
       on the synchronized acknowledge
   * - ``clk_core``
     - ``hclk``, ``tck``
     - Core in reset
     - ``hj_reset_sync`` for the handshakes' resets, then ``hj_sync`` for
       every other use
   * - ``tck``
     - ``clk_core``
     - BIST start
     - Four-phase request through ``hj_sync``
   * - ``clk_core``
     - ``tck``
     - BIST done and running, fail flags
     - Done and running through ``hj_sync``. The fail flags change only at a
       start, while the start masks done, and as done rises. A core reset
       clears done but leaves them. They are read only with the
       synchronized done high.

Three rules keep a reset of one domain from corrupting a value that the other
domain is capturing. First, the held phase code and the held counter snapshot
have no reset, and each is loaded only while its handshake is idle and its
sender is out of reset, or, for the phase code, while the core is in reset. A
reset can then drop a request, but never change the value under a capture that
is already under way. The ``PHASE_REQ`` read-back, which resets to 0, is kept
in its own register for this reason. Second, the
phase status crosses as a held value with its own handshake rather than through
synchronizers. A 3-bit code through plain synchronizers can be read for one
cycle as a third code, for example IDLE on the way from BIST (4) to CLEAR (1).
If the status changes while a delivery is in flight, the core starts the next
delivery once the current one has completed. A phase request is acknowledged
only after the delivery that carries its phase has completed, so software
never sees ``REQ_PENDING`` fall before ``PHASE`` shows the new phase. After
``hresetn`` ends, the core delivers its status again. Third, a copy of another
domain's reset, which asserts at any time, is only the synchronous reset of a
handshake's flops. Where several flops must agree on it, as those that answer
an AHB transfer, hold the phase status or read the BIST status do, it passes an
``hj_sync`` first, so that all of them take it on the same edge. In the core
the status word's load enable takes the link's reset through one flop for the
same reason.

Every synchronizer input and every held value is bounded by a
``set_max_delay -ignore_clock_latency`` of one period of the faster clock, with
``set_false_path -hold``, so a held value settles before its qualifier has
passed two synchronizer flops.

Production test
---------------

Scan
~~~~

Every functional flop of both levels is a scan flop (``SDFHx1`` or larger),
except the flops with an asynchronous reset, because the kit has no scan flop
with one. These are the two flops of each of the five reset synchronizers and
the TAP's flops that ``trst_n`` clears (four controller state bits, four
instruction bits, the BIST start flop and the ``tdo_en`` flop), 20 in all, all
of them ``DFFASRHQNx1``. ``scripts/scan_channels.py`` found exactly these 20
outside the chains of run 009's final top, and none in the slice. The channel
definition lists them as ``nonscan``.

There are 16 top-level channels. Each slice has two segments whose lengths
differ by at most one flop. Channel ``i`` runs from ``scan_in[i]`` through a
share of the top's flops and the entry latch ``u_scan_entry_<i>`` into segment
``i mod 2`` of slice ``i div 2`` and from its exit latch straight to
``scan_out[i]``. For example, channel 5 enters segment 1 of ``u_slice_2``. The
top's flops are divided among the channels so that whole channels differ by
one flop at most, against the 5% limit. A slice holds 3,187 scan flops
(run 002, segments of 1,594 and 1,593) and the top 5,027 (run 009). A channel
is then 1,593 or 1,594 slice flops plus 314 or 315 top flops. In run 009 the
channels hold 1,907 or 1,908 flops, so a load takes 1,908 shift cycles, or
19.08 us at 100 MHz.

Within each channel's top share, flops are grouped by clock domain, with the
``clk_core`` group last so that the share ends on the entry latch's clock, and
each group is ordered by placement. The slice's segments are ordered by
placement as well, so that stitch wire stays under 10% of routed signal wire at
both levels. A lockup latch (``DLLx1``, transparent while its clock is
low) goes at every slice entry, every slice exit and every change of clock
domain in a chain. The latch is clocked by the launching side, so the entry
latch is placed in the top and the exit latch in the slice. A latch on the
capturing clock would close on the same edge as the launch and add no hold
margin.

``tdo`` and ``tdo_en`` are launched on the falling edge of ``tck``. The ``tdo``
flop is a falling-edge scan flop (``SDFLx1``) and is placed at the head of
channel 1, straight after ``scan_in[1]``. A falling-edge flop after a
rising-edge flop would take the same bit in the same shift cycle, while at the
head of the chain it takes its own, so channel 1 shifts in one cycle less than
its length. The ``tdo_en`` flop is cleared by ``trst_n`` so that the enable
falls at once when TRST is asserted, even with ``tck`` stopped, and it is
therefore one of the 20 flops outside the chains. Clock gates take
``scan_en`` on their test enable, so every flop is clocked during shift.

BIST
~~~~

Each slice has one March C- engine (``hj_bist``) that tests its ``WAYS``
macros in parallel at 1.06 GHz, with all-zero and all-one data. March C- makes
10 operations at each address, so a run takes 2,560 cycles, or 2.41 us. The
engine compares read data a cycle after the read and sets the sticky fail flag
of the macro on any mismatch.

A run starts from the TAP. Each Update-IR that loads ``BIST`` raises the BIST
start request in the ``tck`` domain. The request crosses into ``clk_core``,
waits for IDLE behind any pending phase request, and ``hj_bist_ctrl`` then
sends a one-cycle ``bist_start`` to all slices through a pipeline of equal
depth. Done, running and the fail flags are collected in the top and stay set
until the next start or a core reset, so a tester can read the status at any
time after the run. A run is never repeated without a new Update-IR. A fixed-time tester
pattern that starts BIST with the core in IDLE waits at least 128 ``tck``
cycles (2.56 us) in Run-Test/Idle after the Update-IR before it reads
``BIST_STATUS``. This covers the 2.41 us run and about 150 core cycles for the
crossing and the start pipeline.

The kit's model of ``fakeram_256x64`` ORs each write into the array and starts
unknown, so March C- would fail every macro with it. The project therefore has
its own model of the macro, in which a write overwrites, a read with chip
enable low returns unknown, and one chosen instance can carry a stuck-at bit,
in every word or in one. It is named as the macro's model for sign-off and
used in every simulation.

TAP
~~~

``hj_tap`` is a standard IEEE 1149.1 controller with a 4-bit instruction
register and the instructions of the Interface specification (section *TAP*).
``BIST`` selects the bypass register, and ``BIST_STATUS`` selects a register of
``2 + 8 WAYS`` bits (42 bits) that is loaded in Capture-DR. The TAP is clocked
by ``tck`` alone and meets the rest of the design only through the BIST start
and status crossings above.

Floorplan and clocking
----------------------

Slice
~~~~~

The slice is a 2:1 rectangle, long from west to east, with a die of
155.52 x 77.76 um and a core of 153.36 x 75.60 um, sized for 54% utilization
once routed (run 007, derived under `Budgets`_), and routed on M1 to M6. Its inputs are on the west
edge and are registered there, except ``rst_n``, which is the synchronous reset
of every flop. All its outputs leave from registers at the east edge.

.. figure:: images/hj_slice_placed.png
   :width: 100%

   The placed slice of run 002 (the smaller outline before run 007), north up. The five SRAMs stand along the north
   edge, and the probe pipeline fills the band below them.

The SRAM pins (139 signal pins on M4) are all on the macro's west edge. The
five macros are therefore placed along the north edge in way order from west
to east. Even ways are mirrored (``FN``, which OpenROAD calls ``MY``) and odd
ways are not (``R0``), so way 0 faces way 1 across a common channel and way 2
faces way 3 across a second one. Ways 1 and 2, and ways 3 and 4, sit back to
back with only their keep-outs of 1.08 um between them. Way 4 has no partner.
It is mirrored like the other even ways, so its pins face east into the logic
in front of the output registers.

Each channel holds the address and write-data muxes, the compare of each way
and the hold buffers that the macro pins need. The floorplan script sizes it
from those cells, five hold buffers and one mux cell for each of the 74 macro
inputs and one compare cell for each of the 64 outputs, at half fill. That is
47.9 um\ :sup:`2` for each macro, so a channel between two 42 um macros is
4.56 um of cells, or 6.75 um with both keep-outs (run 002). The macro row,
5 x 16.72 + 2 x 6.75 + 2 x 2.16 = 101.4 um wide, is centred and leaves about
26 um on each side for the input and output registers (run 007). The macros'
south edges are at y = 34.66 um, so the band below them is 32.5 um high from
the core's edge up to the keep-out. It carries the probe pipeline from the input registers through the
hashes and the stash to the merge and output registers. In run 002 the placed
density in the channels was 0.39 and the global router saw no overflow, so no
placement blockages were needed.

Signal pins are on M4, spread evenly over the core height in data-flow order,
179 on the west edge and 78 on the east edge. ``clk_core`` and ``rst_n`` are in
the middle of the west edge. The power grid has M1 and M2 rails at 0.54 um,
M5 straps (a VDD and VSS pair) every 2.7 um and M6 straps at 5.4 um. The M1
and M2 rails are thin, about 50 ohm/um together, so the M5 straps stand close:
at 5.4 um a clock buffer between two straps lost 5 mV along its rail. They run
to the die edge, and stop 0.54 um from the SRAMs, inside the keep-out, so that
the last rail below a macro still gets its via. The M6 straps, 0.288 um wide
with VDD and VSS alternating 2.7 um apart, are the supply pins. The macros'
own M4 supply bars are crossed by M5 straps at 2.7 um, which the M6 straps
join. The slice's own clock tree drives the flops from ``clk_core``. The five
macro clock pins leave the net while the tree is built and then each gets a
buffer beside it, fed like the nearest register leaf, so that the macros are
clocked with the flops around them (run 004).

Top
~~~

The eight slices are stacked in one column, slice 0 at the south, all in the
same orientation (``R0``), at a pitch of 86.4 um with channels of 8.64 um (run
008). The plan had 4 um channels. The pitch is rounded up to a whole number of
the 5.4 um strap pitch (15 pitches), so that the top's M8 straps lie over the
same M6 supply pins of every slice, and that widens each channel to 8.64 um,
still well within the 12 um limit. The west strip (12 um) holds the ingress
registers and the broadcast pipeline, the east strip (12 um) the egress
registers, and the south strip (30.24 um) the AHB slave with the seed registers,
the counters, phase control with the seed shadow, the collection of the slices'
insert and BIST status, the TAP and the scan ports. The broadcast's register
stage is held in a band 40 um high at the middle of the column in the west
strip, as far from slice 0 as from slice 7.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Position (um, from the south-west corner)
   * - Slice ``i``
     - x = 12.04, y = 30.24 + 86.4 i, each slice snapped to the M4 track grid
       (within 0.024 um)
   * - Die
     - 179.60 x 714.15
   * - ``clk_core``, ``rst_core_n``
     - West edge at mid-height (y about 333.1 and 333.6), inside the span of
       lane 3, whose west pins leave 2 um free for them

The ingress pins of lane ``i`` are on the west edge within the height of slice
``i``, and its egress pins on the east edge likewise, so no lane's path is
longer than another's. Both use M4. The AHB, JTAG and scan pins are on the
south edge, on M5.

Top signals route up to M7. M8 and M9 carry the power mesh, in straps 1.6 um
wide. The M8 straps run west to east at the slices' 5.4 um pitch, VDD over the
slices' VDD pins and VSS over their VSS pins. M7 connector straps (0.16 um
wide, a VDD and VSS pair every 10.8 um) join the slices' M6 pins to the M8
straps above them, and take about 3% of the M7 tracks over a slice. The M9
straps run south to north, a VDD and VSS pair every 10.8 um, and are the top's
supply pins. The strips have the slice's rails and M5 straps, joined to the
mesh. In run 003 the mesh passed ``check_power_grid`` on both nets. The supply
comes from one bump array at 50 um pitch over the whole block, VDD and VSS
alternating in a checkerboard, given to sign-off as source points on the M9
straps under each bump. Over 173.1 x 666.6 um that is 4 columns of 14 bumps,
56 bumps with 28 for each rail. Their positions are in the Integration notes.

Top clock tree
~~~~~~~~~~~~~~

The ``clk_core`` pin is at mid-height on the west edge, and a ``BUFx16f``
stands right at it, so that the input's driver sees one short net. In run 009
that driver drove the trunk nets directly, one of them 175 um long across the
column, and took 110 ps at SS before the first buffer.

The top's ``clk_core`` registers are cut into bands: eight bands of one slice
pitch (86.4 um) in each of the west and east strips, and four bands across the
width of the south strip. Each band has a tap buffer at the centroid of its
registers, and the clock gates of a band get a tap of their own. Below a gate
the tree builder adds the gate and two or three more levels, so registers on
the same tap as a gate were clocked up to 83 ps earlier than the gated ones
(run 009). In run 009 the south strip had two taps for its 2,100 registers,
and their local trees were two levels deeper than those in the side strips
(175 to 190 ps against 85 ps).

Three trunks join the taps, each a binary tree whose buffers stand at the
centroids of the taps that they drive, so that the branches are alike. The
west trunk starts at the pin and feeds the west and south taps. The east trunk
starts in the east strip level with the pin, and its first net crosses the
column in the channel there. The gated trunk starts at the pin and feeds the
taps of the clock gates, whose subtrees are the deepest. The tree builder then
makes only the local trees below the taps and behind the gates. Its own H-tree
was tried first and ran branch nets of 500 um along the thin strips, which
clocked some leaves 150 ps late (run 008).

The taps are balanced at SS and FF together, on the placement's parasitic
estimate. Each tap's mean register arrival at SS (late) and at FF (early) is
read in one session, and a tap that is early against the latest gets ``BUFx4``
delay cells in front of it, as many as make the larger of its two errors
smallest. A cell adds 25.7 ps at SS and 13.4 ps at FF (measured on run 009's
tree). A wire does not scale that way between the corners, so the counts for
SS and FF alone can differ. The target, the latest tap at the first round,
is then held, so that the rounds do not ratchet upwards as the new cells load
the trunks.

The slices' clock pins get a branch of their own from the pin's buffer, built
like a trunk. A slice's flops are taken at the arrival at its pin plus the
insertion of the slice's slow or fast timing view, and the branch is balanced
against the mean arrival of the top's ``clk_core`` registers by the same rule,
with the slices' latest flop aimed 38 ps (SS) and 42 ps (FF) after that mean
(``routed_block_allowance``). In run 019 the branch was balanced with none,
and flat timing of the routed block found the slices' latest flop 44.5 ps
(SS) and 19.2 ps (FF) before the top's mean, 28.3 and 32.6 ps earlier than the
estimate had it, with flat skew at 126.7 ps. The allowance is that drift plus
10 ps, which puts the slices' flops, 41 ps from first to last, in the middle
of the top's registers (67 ps at SS) at both corners (run 020).
The early side gets the delay cells, the slices' branch in front of its first
buffer and the top's registers one cell in front of each trunk. A single cell
after the pin's buffer drove the nets of all three trunks and cost 67 ps in
run 010, where about 26 ps was wanted.

``hclk`` and ``tck`` drive only the south strip from their pins on the south
edge and keep the tree builder's trees. Their roots are then delayed by a chain
of ``BUFx4`` cells to the mean arrival of the top's ``clk_core`` registers at
SS and FF. This is for ``shift``, where the three clocks are one waveform. In
run 009 the ``hclk`` registers were clocked at about 300 ps and the ``tck``
registers at about 270 ps at SS, against 690 ps for ``clk_core``, so every
scan path from them into ``clk_core`` missed hold. In ``func`` and ``bist``
those crossings are asynchronous, so the delay costs nothing there.

The tree stage repairs setup at SS and hold at FF on the ``func``
constraints. A second session (``flow/shift_hold.tcl``) then reads the
``shift`` constraints alone and repairs hold with the same 5 ps margin. The
two modes are repaired in separate sessions because OpenSTA crashed once the
``shift`` input delays were read beside those of ``func``.

With ``scan_en`` held high, OpenSTA passes no edge through a clock gate, so
the shift session reads run-time copies of the sequential libraries without
the gates' condition on that arc, as sign-off does. Every seed register in
``u_ahb_regs`` crosses only into its shadow in ``u_core_ctrl``, whose gated
taps in the south strip come latest once routed. Each of the 40 seed word
gates therefore gets ``BUFx4`` cells in front of its clock pin, as many as
its worst shift hold needs at SS and FF plus an allowance for routing (20 ps
and 15 ps, measured in run 015). The east taps get cells too where the port
registers would stand too far from the mean of the top's ``clk_core``
registers, with the south strip counted 52 ps and 35 ps later for routing.

After routing, the ECO stage measures both again on the extracted
parasitics (``flow/hj_top/eco_shift.tcl``) and adds what is still missing,
repairs shift hold, and then repairs slew, setup and hold in ``func``
(``flow/hj_top/eco_route.tcl``). Slew is repaired with 30% of the limit to
spare, because the full route that follows raised the slew of run 017's
pins by up to 1.41 times, and the nets that the repair rebuilds are
estimated with the wire RC that the west strip's extraction reads
(38.5 ohm/um and 0.235 fF/um, run 018). Every net is then routed again from its
guides, since a route of only the changed nets stopped with thousands of
markers in the strips (runs 015 and 016). In run 016 the seed gates needed
no more cells after routing and the east taps two each, and shift hold
passed at sign-off. A last session extracts that route again and moves the
cells of every path under the setup margin, and the drivers of pins over the
slew limit, to a faster threshold voltage, which moves no wire
(``flow/hj_top/eco_trim.tcl``). In run 017 it closed the one setup miss
(-41.9 to +17.9 ps) and left 4 slew pins open. In run 018 it took the
flow's setup from -35.3 to +11.2 ps, and no pin was left over the slew
limit. The full route also moves hold, by 4.2 to 7.4 ps from the 5 ps that
the repair leaves (runs 018 and 019), so the two last sessions trim hold as
well (``flow/hj_top/vt_trim.tcl``): a shift session and then the func
session move the cells of every hold path under 2 ps one flavour slower, the
launching flop first, while every setup check through the cell keeps the
setup margin. In run 019 they took hold from -2.35 to +2.90 ps in ``func``
and to +2.25 ps in ``shift`` with six flops, and the sign-off read +1.1 ps.

Run 020 added two things. On its main build the full route made one net
1.81 times slower than at the route stage (``u_slice_7/build_payload[2]``,
192.7 to 348.9 ps), beyond what the margin allows, with the fastest
``BUFx16f`` already driving it. Between the extraction of the full route and
the trims, ``flow/hj_top/eco_slew.tcl`` now gives each pin over the limit a
buffer of its own halfway along its wire, legalizes only the new buffers,
routes only the nets that changed, and ``eco_extract_slew.tcl`` extracts
again (that pin: 65.5 ps, routed clean). The hold trims count port paths
against the sign-off's references: the sign-off reads one corner a session,
so at FF its port budgets count from the register nearest FF's mean, while
the flow's sessions, with both corners, take the register nearest the mean
at both. On the main build ``hclk``'s register stood 8.1 ps later at FF than
that, and the trim read +4.4 ps at ``hwdata[11]`` where the sign-off read
-3.3 ps. A path from an input port now needs the margin plus that offset of
its clock, and a path into an output port the margin less it, where that
favours the flow.

Run 010 tried the new tree on run 009's placement. The figures below are the
flow's own, on the placement's parasitic estimate, except the sign-off figure
of run 009.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Run 009
     - Run 010, trial
   * - Top ``clk_core`` register arrival at SS (middle 90% in the trial)
     - 671 to 700 ps
     - 493 to 526 ps
   * - Slice flops against the top's registers, SS / FF
     - -2 ps / about -60 ps
     - -3 ps / +17 ps
   * - Hold in ``shift`` at FF
     - -474 ps at sign-off
     - -113.3 ps on 148 endpoints after the tree, +3.9 ps after 260 hold
       buffers

Budgets
-------

Slice outline
~~~~~~~~~~~~~

Utilization counts cells, taps and macros over the core area, and the target
of 54% applies to the routed slice. The plan's estimate of 21,000 cells (about
2,800 um\ :sup:`2`) with four macros gave a core of about 144 x 72 um. The
floorplan script computes the outline from the synthesized cell area instead,
with flops counted as the scan flops that they become: 2,260 um\ :sup:`2`. The
taps, the clock tree, the hold buffers and repair then add about 20% (2,260 to
2,717 um\ :sup:`2` in run 004), so the script sizes the core for
1.20 x 2,260 = 2,712 um\ :sup:`2` of cells. Five macros of 16.72 x 42 um add
5 x 702.2 = 3,511 um\ :sup:`2`, and at 54% the core must be
6,223 / 0.54 = 11,524 um\ :sup:`2`. The die is 2:1 and the core is inset by a
margin of 1.08 um (four rows) on every side, so a core of height h is
2 h + 2.16 um wide, and (2 h + 2.16) h = 11,524 gives h = 75.4 um. Snapped to
pairs of rows, so that the rails alternate correctly, the core is
153.36 x 75.60 um and the die 155.52 x 77.76 um. In run 007 the floorplan with
its taps was at 50.3%, the placed slice at 50.8% and the routed slice at 53.5%.

Top outline, strips and channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top is 12.04 + 155.52 + 12.04 = 179.6 um wide and
30.24 + 7 x 86.4 + 77.76 + 1.08 = 713.9 um high, 714.15 um on the row grid
(run 008), where 30.24 um is the south strip on the row grid and 1.08 um the
north margin. The plan's outline of about 168 x 630 um grows by the fifth way,
the wider channels and the south strip. The first top placement (run 003,
with a 24 um strip) found the south strip too small: before repair its units
filled 65% of its rows, so the strip was widened to 30 um. The channels are
8.64 um against the limit of 12 um. All slice pins are on the
west and east edges, so no signal runs between slices, and a channel holds only
the top's rows and taps and the buffers of long nets that cross the column.

The strip widths come from area in the south and from wiring at the sides. In
the run 003 floorplan the south strip's units hold 2,353 um\ :sup:`2` of cells,
with flops counted as scan flops, most of it in the seed registers, the seed
shadow and the counters. The strip's rows between the core margin and the
slices' halo are 171.0 x 22.4 um, or 3,830 um\ :sup:`2`, so the strip is 61%
full before any buffer is added, against a placement density of 60%. It is the
tightest part of the top and may have to grow when the top is placed. The west
strip holds 278 um\ :sup:`2` (ingress and broadcast) and the east strip
215 um\ :sup:`2` (egress), each in about 6,690 um\ :sup:`2` of rows, under 5%.
We keep them at 12 um so that each lane's registers sit within a few microns of
both its pins and its slice, and so that the vertical broadcast bus (about 110
wires) and the clock trunk have room beside the registers and their hold
buffers.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 60

   * - Level
     - Edge
     - Pins
     - Length and pitch
   * - Top
     - West
     - 538
     - 67 for each lane within the 74.5 um of its slice (about 1.1 um apart),
       plus ``clk_core`` and ``rst_core_n``
   * - Top
     - East
     - 520
     - 65 for each lane within the 74.5 um of its slice
   * - Top
     - South
     - 128
     - AHB 88, JTAG 6 and scan 34 on 171 um (about 1.34 um apart)
   * - Slice
     - West
     - 179
     - On 72.4 um (about 0.40 um apart, 8 M4 tracks)
   * - Slice
     - East
     - 78
     - On 72.4 um (about 0.93 um apart)

Port budgets
~~~~~~~~~~~~

The top's port delays count from the mean clock arrival at the port
registers. Every port is driven by ``BUFx2_ASAP7_75t_R`` and loaded with 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Ports
     - Delay outside
     - Left for the block
   * - ``ing*`` inputs
     - 425 ps
     - 943.3 - 425 - 28 = 490 ps to the ingress register
   * - ``ing*_ready``, ``egr*``
     - 375 ps
     - 943.3 - 375 - 28 = 540 ps from the register's clock to the pin
   * - AHB inputs and outputs, ``hresetn``
     - 1,000 ps
     - 2,000 - 1,000 - 60 = 940 ps
   * - ``tms``, ``tdi``
     - 10,000 ps
     - 20,000 - 10,000 - 600 = 9,400 ps
   * - ``tdo``, ``tdo_en``
     - 10,000 ps after the falling edge
     - 9,400 ps from the falling-edge launch to the pin
   * - ``rst_core_n``, ``trst_n``
     - None (asynchronous)
     - One ``clk_core`` period (943.3 ps) to every pin that they reach, and
       10,943.3 ps from ``trst_n`` to ``tdo_en``
   * - Scan ports in ``func`` and ``bist``
     - 189 ps (a fifth of the period)
     - ``scan_out`` is not timed in these modes, because the tester strobes it
       only during a shift
   * - AHB and JTAG ports in ``shift``
     - 5,000 ps
     - Half the 10 ns period
   * - Scan ports in ``shift``
     - 2,000 ps
     - 10,000 - 2,000 - 300 = 7,700 ps

``tdo`` and ``tdo_en`` have their output delay referenced to the falling edge
of ``tck`` (``-clock_fall``), because they are launched on that edge. Against
the rising edge, the capture at 20 ns less the 10 ns output delay would leave
no time after the launch at 10 ns, and the path would fail by about 0.7 ns at
SS. ``rst_core_n`` reaches only its reset synchronizers and, through a gate,
every ``ing*_ready``. ``trst_n`` clears the TAP's asynchronously reset flops
and turns ``tdo_en`` off through a gate. Both are bounded by
``set_max_delay`` so that the reset trees stay short.

The slice's ports are budgeted inside one ``clk_core`` period as well. Every
slice input but ``rst_n`` is captured at the west edge and every output leaves
a register at the east edge, so the slice needs little of the cycle at its
pins. At the first placement (run 002, clocks ideal) it used at most 225 ps
at an input and 215 ps at an output. ``rst_n`` fans out to every flop and used
380 ps. The top gets what its side of each path needs at SS, with the full
100 ps of skew between a top flop and a slice flop, and some margin. The
longest top legs are the broadcast, about 320 um from the mid-column stage to
slice 0 or slice 7, and the status outputs, up to about 620 um from slice 7 to
the south strip.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Slice ports
     - Budget for the top
     - Left in the slice
   * - ``probe_*``
     - 300 ps
     - 615 ps
   * - ``build_*``, ``cfg_*``, ``bist_start``
     - 500 ps
     - 415 ps
   * - ``rst_n``
     - 450 ps
     - 465 ps
   * - ``res_*``
     - 300 ps
     - 615 ps
   * - ``ins_*``, ``bist_done``, ``bist_fail``
     - 600 ps
     - 315 ps

The slice's scan ports are referenced to the falling edge, because the lockup
latches on either side are transparent while the clock is low. ``scan_in`` has
250 ps for the top's entry latch, which is placed beside the west edge.
``scan_out`` has 500 ps for the wire to the top's ``scan_out`` pin in the south
strip (up to 650 um) plus a fifth of the period for the tester, which is
689 ps in ``func`` and ``bist`` and 2,500 ps in ``shift``. The minimum delays
are 0, and hold across the boundary is judged by the project's flat timing
across the hierarchy. These budgets are estimates, checked by the same flat
timing.

Slice critical paths
~~~~~~~~~~~~~~~~~~~~

Each of these paths has 943.3 - 28 = 915 ps less the setup time of its end
point.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Path
     - Note
   * - Victim register, hash and address mux to the next way's SRAM address
     - A 32-input AND-XOR tree for each address bit, in the first cycle of a
       displacement
   * - SRAM read data through the compare and the merge to the hit register
     - Five 32-bit compares and a merge of the five ways and the stash, beside
       the path above
   * - SRAM read data to the insert write (case selection, write data and chip
       enable)
     - The worst path of run 002: 240 ps of SRAM clock-to-output, a compare
       tree and the insert engine's write decision, 12 cells in all, to the
       ``ce_in`` pin of way 1 at 870 ps, 5.0 ps short at placement with ideal
       clocks (estimate)

The SRAM's Liberty view exists only for one typical corner, so every path that
starts or ends at a macro is an estimate until it is timed with sign-off's
derate for typical-only views. Our SDC derates the macro by 10% instead of 5%
for the same reason.

Clock skew
~~~~~~~~~~

The core skew limit of 100 ps is measured flat through both levels, from the
top's strip flops to the flops inside every slice. The slice port budgets above
allow the whole 100 ps at the boundary.

Static IR drop
~~~~~~~~~~~~~~

The limit is 3% of the supply at 1.25 times the sustained-probe power. Static
drop is linear in current, so at the sustained-probe power itself the limit is
3% / 1.25 = 2.4%. The drops of the two levels add, so we share it out as 0.6%
in the slice and 1.8% in the top. At SS (0.63 V) that is 15.1 mV in all, 3.8 mV
in the slice and 11.3 mV in the top. The slice is judged from its M6 supply
pins and the top from the bumps. The power is that of the testbench's
sustained-probe workload at SS.

Macro power
~~~~~~~~~~~

Each macro read in every cycle counts 2.0 mW (estimate). In the sustained-probe
workload all 40 are read in every cycle, which gives 80 mW for the macros of
the block, 10 mW in each slice. The kit's SRAM Liberty already carries a
clock-pin energy of 1.345 pJ on each clock edge, which is
2 x 1.345 pJ x 1.06 GHz = 2.85 mW per macro, and sign-off adds its
``macro_mw`` on top. Without a fix each macro would count about 4.85 mW, and
both IR shares would be judged on about 114 mW that the 2.0 mW figure does not
contain. Sign-off therefore gets a copy of that Liberty, made at run time, with
the power groups removed and the timing unchanged. Each macro then counts
exactly 2.0 mW. The copy is made in ``build/`` and never committed.

Cells
~~~~~

The planned sizes are 21,000 cells for the slice and 15,000 for the top. The
sign-off ceilings (42,000 and 30,000) are twice those on purpose, because
synthesis settings alone move the count by about half. The planned size is held
by ``WAYS`` and by the project's own count against 21,000 and 15,000.

Run 001 synthesized the slice with a quick script at four and five ways (8,610
and 9,716 cells), both far below the estimate, so ``WAYS`` was set to 5. The
flow's synthesis gives 13,935 cells for the slice (run 002, 14,298 after
placement), a third under the estimate, and 17,064 cells for the top's own
logic (run 003), 14% over. The estimate assumed about 18,000 logic cells beside
the flops, and the hashes, compares and muxes map to fewer and larger ASAP7
cells than that. Nothing was added to reach a size. The flops of the
synthesized netlists are counted below.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Group
     - Flops
     - Made of
   * - Slice seeds
     - 1,280
     - ``WAYS`` x 256 bits
   * - Slice stash
     - 512
     - 8 entries of 64 bits
   * - Slice build queue
     - about 520
     - 8 entries of 63 bits and pointers
   * - Slice pipeline, insert engine and BIST
     - about 875
     - Input, stash, merge and output registers, row and victim registers,
       state, sweep and March C- counters
   * - **Slice total**
     - **3,187**
     - Run 002
   * - Top west strip
     - 532
     - Ingress registers of the eight lanes
   * - Top broadcast stage
     - 117
     - The broadcast stage at mid-column and the credit counter
   * - Top east strip
     - 520
     - Egress registers (8 x 65)
   * - Top south strip
     - 3,878
     - AHB slave with the seed registers (1,670), phase control with the seed
       shadow (1,412), counters and their snapshot (626), BIST control (94),
       TAP (66) and reset synchronizers (10)
   * - **Top total**
     - **5,047**
     - Run 003. In run 009, 20 of them have an asynchronous reset and stay
       out of scan.

Other targets
~~~~~~~~~~~~~

SLVT cells are at most 25% of the cells. Synthesis maps to LVT and RVT only,
because with SLVT allowed 28% to 36% of the slice's cells came out SLVT (run
002), and the later repairs may still use SLVT. Hold buffers are under 8% of
the cell area. The 16 scan channels are within 5% of their mean, and stitch
wire is under 10% of routed signal wire at each level. The limits of each level
are in ``signoff/hj_slice.limits.toml`` and ``signoff/hj_top.limits.toml``, and
the project's own scripts check the targets that sign-off does not measure (see
the Verification plan).
