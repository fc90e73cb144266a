Interface
=========

Lynchet-HJ joins up to eight fact rows per core cycle against a unique-key
dimension table. Each of the eight lanes has its own copy of the table in a
slice (``hj_slice``). This page gives everything that is seen at the ports and
registers of ``hj_top``, and the ports of ``hj_slice``, fully enough to write a
testbench from. Times are in cycles of the clock named. Unless stated otherwise
a "core cycle" is one ``clk_core`` period.

Table format
------------

A table entry is 64 bits: valid (bit 63), key (bits 62:31) and payload (bits
30:0). Each slice holds ``WAYS`` ways of 256 entries and a stash of 8 entries.
``WAYS`` is 5 in this release, so the block holds 40 macros. Key ``k`` can live in way ``w`` only at address
``H3_w(k)``, or in the stash.

``H3_w`` is an 8-bit H3 hash. Its seed is a 32 x 8 bit matrix, stored as 32
rows of 8 bits, one row for each key bit::

    H3_w(k) = XOR over i = 0..31 of (k[i] ? seed_w[i] : 8'h00)

For example, with ``seed_w[i] = i`` the key ``32'h0000_0006`` hashes to
``1 ^ 2 = 3``. Seeds are undefined until software writes them and requests
CLEAR. Every slice uses the same seeds.

Top-level ports
---------------

All inputs and outputs except the JTAG pins are timed to the rising edge of
their clock. West ports of lane ``i`` lie within the height of slice ``i``,
east ports likewise.

.. list-table:: West edge
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - Core clock, 1.06 GHz
   * - ``rst_core_n``
     - in
     - 1
     - Core reset, active low, asynchronous assertion
   * - ``ing<i>_valid``
     - in
     - 1
     - Row valid on lane ``i`` (i = 0 to 7)
   * - ``ing<i>_ready``
     - out
     - 1
     - Lane ``i`` accepts a row in this cycle; driven from a register
   * - ``ing<i>_key``
     - in
     - 32
     - Join key
   * - ``ing<i>_row``
     - in
     - 32
     - Probe: row ID. Build: ``row[30:0]`` is the payload, ``row[31]`` is ignored
   * - ``ing<i>_phase``
     - in
     - 1
     - 1 for a build row, 0 for a probe row

.. list-table:: East edge
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``egr<i>_valid``
     - out
     - 1
     - Result valid on lane ``i``, one cycle per result. Row, payload and hit
       have no meaning while ``egr<i>_valid`` is low.
   * - ``egr<i>_row``
     - out
     - 32
     - Row ID of the probe
   * - ``egr<i>_payload``
     - out
     - 31
     - Payload of the matching entry, 0 on a miss
   * - ``egr<i>_hit``
     - out
     - 1
     - 1 if the key is in the table

.. list-table:: South edge
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``hclk``
     - in
     - 1
     - AHB clock, 500 MHz
   * - ``hresetn``
     - in
     - 1
     - AHB reset, active low, released synchronously to ``hclk``
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - AHB-Lite slave outputs
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - in
     - 1
     - IEEE 1149.1 test access port; ``trst_n`` is asynchronous
   * - ``tdo``, ``tdo_en``
     - out
     - 1
     - Test data out and its output enable, launched on the falling edge of ``tck``
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16
     - Scan channels
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - Held high for the whole of a scan test; low in mission mode

``scan_en`` and ``test_mode`` must be low in mission mode and in BIST.

``hj_top`` has one parameter, which chip integration sets:

.. list-table::
   :header-rows: 1

   * - Parameter
     - Width
     - Default
     - Effect
   * - ``TAP_MANUFACTURER_ID``
     - 11
     - 0
     - The JEDEC manufacturer code in bits 11:1 of the IDCODE (see `TAP`_)

Lanes and phases
----------------

Ingress
~~~~~~~

A row is accepted on lane ``i`` in a cycle where ``ing<i>_valid`` and
``ing<i>_ready`` are both high at the rising edge. Ready does not depend on
valid in the same cycle. The core phase decides which lanes are ready:

.. list-table::
   :header-rows: 1

   * - Phase
     - Code
     - Ready
   * - IDLE
     - 0
     - No lane
   * - CLEAR
     - 1
     - No lane
   * - BUILD
     - 2
     - Lane 0 while it has a credit; lanes 1 to 7 never
   * - PROBE
     - 3
     - Every lane in every cycle
   * - BIST
     - 4
     - No lane

An accepted row whose phase bit disagrees with the core phase (a probe row in
BUILD, a build row in PROBE) is dropped. It produces no result, takes no credit
and increments the phase-error counter.

Probe results
~~~~~~~~~~~~~

A probe row accepted at the rising edge that ends cycle ``n`` gives its result
on the east pins of the same lane in cycle ``n + 6``, with ``egr<i>_valid``
high for that one cycle. The latency is exactly 6 core cycles for every row
and lane. In PROBE every lane can take a row in every cycle, so the engine
sustains 8 probes per cycle and never stalls.

The result is a hit when some way ``w`` holds a valid entry with the probe key
at ``H3_w(key)``, or a valid stash entry holds the key. The payload is that
entry's payload. On a miss, payload and hit are 0. Because the insert engine
keeps keys unique, at most one entry matches.

Build and insert
~~~~~~~~~~~~~~~~

Build rows enter on lane 0. Each accepted build row is sent to all eight slices
through a pipeline of equal depth, so every slice starts the same row in the
same cycle and the eight copies of the table stay identical.

Lane 0 ready follows a credit counter that mirrors the build queue of slice 0
(8 entries). A credit is taken by each accepted build row that passes the phase
check and is returned when slice 0 starts that row. Ready is never high
without a credit.

The insert engine of each slice handles one row at a time, in this order:

1. Read cycle. All ways are read at ``H3_w(k)``, and the stash compares ``k``.
2. Write cycle. The first case that applies is taken:

   a. A way holds a valid entry with key ``k``: its payload is overwritten.
   b. The stash holds ``k``: that stash entry's payload is overwritten.
   c. Some way has an invalid entry at ``H3_w(k)``: the row is written to the
      lowest such way.
   d. Otherwise the row is written to way ``v``, given by a round-robin
      pointer, and the resident entry of way ``v`` becomes the victim. The
      pointer then advances to ``(v + 1) mod WAYS``. The pointer is 0 after
      CLEAR and after reset.

3. Displacement, only in case d. The victim from way ``v`` moves to way
   ``a = (v + 1) mod WAYS`` at ``H3_a(victim key)`` in three cycles (read,
   register, write). If the entry that it replaces was valid, that entry is
   the next victim, from way ``a``. A row makes at most 32 displacements.
   The victim that is left after the 32nd is written into the lowest free
   stash entry in the third cycle of that displacement. With the stash full,
   it is dropped and the overflow flag and counter are set.

A row therefore takes exactly ``2 + 3 d`` core cycles, where ``d`` is its
number of displacements, and the next row starts in the following cycle when
one is queued. With lane 0 valid held high the engine is the only limit, so a
build of ``N`` rows with ``D`` displacements in all takes ``2 N + 3 D`` cycles
in steady state.

Phase changes
~~~~~~~~~~~~~

Software requests IDLE, CLEAR, BUILD or PROBE over AHB (``PHASE_REQ``). BIST is
entered only through the TAP. A phase change runs in this order:

1. The core takes the request. It does so only in IDLE, BUILD or PROBE. A
   request made during CLEAR waits until CLEAR, including its seed load, has
   finished. A request made during BIST waits until the CLEAR that follows the
   BIST has finished.
2. Every lane's ready falls. No row is accepted from then until the new phase
   raises ready again.
3. The core waits until every accepted row has been handled in the old phase.
   For PROBE this covers the probe latency. For BUILD it lasts until every
   build queue is empty and every insert engine is idle.
4. All slices switch to the new phase in the same cycle, and the new phase
   raises its readies.
5. The new phase is delivered to ``PHASE_STATUS``, and then the request is
   acknowledged.

The switch comes at most 40 core cycles after the request is taken, or in
BUILD at most 40 core cycles after the last insert finishes. A request for the
phase that is already current runs the same steps. Rows accepted before ready
falls are never lost, and no row is accepted on the switching edge.

CLEAR captures the seed registers into the core's seed shadow in the cycle of
the switch, writes every address of every way invalid in 256 cycles, empties
every stash, resets the round-robin pointers, loads the shadow into every
slice and clears the overflow and copy-mismatch flags. The core then goes to
IDLE by itself. The core also runs CLEAR by itself after ``rst_core_n`` and
after BIST. Such an automatic CLEAR loads the shadow as it stands and does not
capture the seed registers.

The top compares the insert status of the eight slices in every cycle and sets
the copy-mismatch flag on any difference.

AHB registers
-------------

The slave takes a transfer when ``hsel``, ``htrans[1]`` and ``hready`` are high.
An accepted transfer completes with no wait state and an OKAY response, or
with the two-cycle ERROR response (``hreadyout`` low and ``hresp`` high, then
both high). A transfer that gets ERROR has no effect. Reads return data in the
data phase. Writes take ``hwdata`` in the data phase.

A write to ``PHASE_REQ`` is the one exception: it takes one wait state, because
its response depends on the code in ``hwdata``, which arrives only in the data
phase. It then completes with OKAY, or with the two-cycle ERROR. A
``PHASE_REQ`` write of the wrong size or alignment, or refused because a
request is in progress or the core is in reset, gets ERROR with no wait state.

Every transfer must be a 32-bit access (``hsize`` = 2) to an aligned address.
Other sizes, unaligned addresses, unmapped addresses and writes to read-only
registers get ERROR. Bits that the tables do not name read 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x484A_0100
     - Block identity and version
   * - 0x004
     - ``CONFIG``
     - RO
     - 0x0020_0858
     - [3:0] lanes (8), [7:4] ``WAYS``, [15:8] stash entries (8), [23:16] displacement limit (32)
   * - 0x008
     - ``PHASE_REQ``
     - RW
     - 0
     - Write [2:0]: requested phase code (0 to 3); bits 31:3 are ignored. Read [2:0]: last code written with OKAY
   * - 0x00C
     - ``PHASE_STATUS``
     - RO
     - 0
     - See below
   * - 0x010
     - ``SNAPSHOT``
     - RW
     - 0
     - Write any value: take a counter snapshot. Read [0] pending, [1] valid:
       a snapshot has landed since ``hresetn``; a core reset keeps the last one.
   * - 0x020, 0x024
     - ``PROBES_LO``, ``PROBES_HI``
     - RO
     - 0
     - Probe rows accepted that passed the phase check (64 bits)
   * - 0x028, 0x02C
     - ``HITS_LO``, ``HITS_HI``
     - RO
     - 0
     - Results with hit = 1 that have left the egress registers (64 bits)
   * - 0x030
     - ``BUILDS``
     - RO
     - 0
     - Build rows accepted that passed the phase check
   * - 0x034
     - ``DISPLACEMENTS``
     - RO
     - 0
     - Displacements made (slice 0)
   * - 0x038
     - ``STASHED``
     - RO
     - 0
     - Victims written into the stash (slice 0)
   * - 0x03C
     - ``OVERFLOWS``
     - RO
     - 0
     - Victims dropped with the stash full (slice 0)
   * - 0x040
     - ``PHASE_ERRORS``
     - RO
     - 0
     - Rows dropped by the phase check, all lanes
   * - 0x100 + 4 (8 w + m)
     - ``SEED_<w>_<m>``
     - RW
     - none
     - Seed rows ``4m`` to ``4m+3`` of way ``w``; row ``4m+b`` is in bits ``8b+7:8b``

.. list-table:: ``PHASE_STATUS``
   :header-rows: 1

   * - Bits
     - Name
     - Description
   * - 2:0
     - ``PHASE``
     - Core phase as last delivered to ``hclk``
   * - 4
     - ``REQ_PENDING``
     - A phase request is in progress (from its OKAY write to its acknowledge)
   * - 5
     - ``CORE_RESET``
     - The core is in reset, as seen in the ``hclk`` domain
   * - 6
     - ``STATUS_VALID``
     - A phase has been delivered since the last ``hresetn`` or core reset.
       ``PHASE``, ``OVERFLOW`` and ``MISMATCH`` read 0 while ``STATUS_VALID``
       is 0.
   * - 7
     - ``SNAP_PENDING``
     - A snapshot request is in progress
   * - 8
     - ``OVERFLOW``
     - Sticky overflow flag of the core, cleared by CLEAR
   * - 9
     - ``MISMATCH``
     - Sticky copy-mismatch flag of the core, cleared by CLEAR

The counter registers read the ``hclk`` copy of the last snapshot. The core's
counters count from ``rst_core_n`` and wrap. A snapshot copies every counter in
one core cycle, so the values are consistent with each other.

Access rules:

* A ``PHASE_REQ`` write gets ERROR while a phase request is in progress, while
  the core is in reset, and for a code above 3.
* A ``SNAPSHOT`` write gets ERROR while a snapshot is in progress and while the
  core is in reset.
* A seed write gets OKAY only when ``PHASE`` is IDLE, ``STATUS_VALID`` is 1, no
  phase request is in progress, the core is not in reset, and the previous
  transfer was not an OKAY ``PHASE_REQ`` write that started a request.
  Otherwise it gets ERROR. Seeds read back as written.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register. ``trst_n``
resets the controller to Test-Logic-Reset and the instruction to IDCODE
asynchronously, with or without ``tck`` running. ``tms`` must be high when
``trst_n`` is released, and the controller follows ``tms`` from the first
rising edge of ``tck`` after the release. Capture-IR loads ``0001``. TDO and
``tdo_en`` change on the falling edge of ``tck``. ``tdo_en`` is high only in
Shift-IR and Shift-DR. Boundary scan is not implemented.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0001
     - ``IDCODE``
     - 32 bits, 0x1484_A001 with the default ``TAP_MANUFACTURER_ID`` of 0.
       [31:28] version 1, [27:12] part number 0x484A, [11:1]
       ``TAP_MANUFACTURER_ID``, [0] 1.
   * - 1000
     - ``BIST``
     - Bypass. Each Update-IR that loads this code starts one BIST run
   * - 1001
     - ``BIST_STATUS``
     - ``2 + 8 WAYS`` bits, captured in Capture-DR: [0] done, [1] running, [2 + WAYS s + w] fail of way ``w`` of slice ``s``
   * - 1111 and all others
     - ``BYPASS``
     - 1 bit, captures 0

A BIST start is taken by the core in IDLE only, after any phase request that
is already pending. A start made in another phase waits until software
returns the core to IDLE. Each slice then runs March C- on all its macros in
parallel (10 operations an address, 2,560 cycles), all slices in step. Done and
the fail bits stay set until the next start or a core reset, which clears them,
and a run is never repeated
without a new Update-IR. Running is high from the start until done. Fail bits
read 0 while done is 0. After the run the core runs an automatic CLEAR and
returns to IDLE. An Update-IR of ``BIST`` while an earlier start is still
crossing to the core is ignored.

Resets
------

Each reset may be asserted at any time. While a domain is in reset, no port of
that domain accepts a transfer: every ``ing<i>_ready`` is low during a core
reset, the AHB slave answers only with the reset values during ``hresetn``,
and the TAP stays in Test-Logic-Reset during ``trst_n``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it resets
     - Effect on the other domains
   * - ``rst_core_n``
     - 4 ``clk_core`` cycles
     - Core phase to CLEAR (automatic CLEAR, then IDLE), counters, flags,
       insert engines, pipelines and handshakes of the core domain. Not the
       seed shadow.
     - AHB keeps running. While ``CORE_RESET`` reads 1, core-side writes get
       ERROR. A phase or snapshot request in progress is dropped. A BIST start that has not reached the core is dropped, and a core reset
       abandons a running BIST and clears the status: done, running and the
       fail bits read 0.
   * - ``hresetn``
     - 2 ``hclk`` cycles
     - AHB registers, phase request, snapshot copy and ``PHASE_STATUS``. Not the
       seed registers.
     - The core keeps its phase and table. A phase or snapshot request in
       progress is either carried out or dropped, never corrupted. The core
       delivers its phase again after the reset ends.
   * - ``trst_n``
     - 10 ns
     - TAP controller, instruction register and the BIST start request.
     - The core keeps running. A start that has not reached the core is either
       carried out once or dropped. A running BIST goes on, and its status is
       read as usual afterwards.

A reset synchronizer with asynchronous assertion carries each reset into every
other domain that shares a handshake with it, so even the shortest allowed
reset is seen there. The first transfer after a reset may come in the first
cycle after the reset ends: an AHB transfer in the first ``hclk`` cycle after
``hresetn`` rises is taken, the TAP follows ``tms`` from the first ``tck`` edge,
and lanes become ready as soon as the automatic CLEAR has finished and
software has requested a phase.

In ``hclk`` and ``tck`` the core reset also decides transfers, the phase status
and the BIST status read, and for that it passes a two-flop synchronizer after
its reset synchronizer, so that every flop takes it on the same edge.
``CORE_RESET`` therefore reads 1 for the transfers whose address phase ends
from the third ``hclk`` edge after ``rst_core_n`` falls through the fourth edge
after it rises, or one edge later where a pin edge comes close to a clock
edge. While it reads 1, ``PHASE``, ``STATUS_VALID``, ``OVERFLOW`` and
``MISMATCH`` read 0. A transfer before that is answered as if the core were
running, except that a ``PHASE_REQ`` write is decided at the end of its wait
state and gets ERROR when that is the third edge or later. A phase or snapshot
request that such a transfer starts is dropped as one in progress, and the
dropped request does not refuse the seed write right after it. A seed write
stays.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Build row with a key that is already in a way or the stash
     - The payload of that entry is overwritten; no second copy is made
   * - Two build rows with the same key, back to back
     - Handled in order; the second payload stays
   * - Phase request during traffic
     - Rows accepted before ready falls are handled in the old phase; none is lost
   * - Phase request during CLEAR or BIST
     - Waits until CLEAR, or the CLEAR after BIST, has finished
   * - Phase request while another is in progress
     - ERROR
   * - Seed write during a copy (request to acknowledge) or outside IDLE
     - ERROR, seeds unchanged
   * - BIST start during BUILD or PROBE
     - Waits for IDLE
   * - BIST start and phase request both pending in IDLE
     - The phase request first
   * - Snapshot request while the counters count
     - All counters are copied in one cycle; the order against traffic is free
   * - Each reset alone
     - As in the table of resets above

Slice ports
-----------

The slice has one clock. Every input but ``rst_n`` is registered at its west
edge, and every output comes from a register at its east edge. ``rst_n`` is
the synchronous reset of the slice's flops and comes from a register of the
top's broadcast pipeline. The top drives all slices from
pipelines of equal depth, so all eight see the same build, configuration and
BIST inputs in the same cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, the same cycle in every slice
   * - ``probe_valid``, ``probe_key``, ``probe_row``
     - in
     - 1, 32, 32
     - Probe row; only in PROBE
   * - ``build_valid``, ``build_key``, ``build_payload``
     - in
     - 1, 32, 31
     - Build row into the build queue; only in BUILD
   * - ``cfg_phase``
     - in
     - 3
     - Core phase code
   * - ``cfg_clear``
     - in
     - 1
     - One-cycle pulse: start the 256-cycle CLEAR sweep
   * - ``cfg_seed_valid``, ``cfg_seed_addr``, ``cfg_seed_data``
     - in
     - 1, 6, 32
     - Seed write, word ``8 w + m`` as in the register map
   * - ``bist_start``
     - in
     - 1
     - One-cycle pulse: start March C-
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - in
     - 2, 1, 1
     - Scan segment inputs and test controls
   * - ``res_valid``, ``res_row``, ``res_payload``, ``res_hit``
     - out
     - 1, 32, 31, 1
     - Probe result, 3 cycles after the slice input register
   * - ``ins_dequeue``
     - out
     - 1
     - Pulse: a build row left the queue and started
   * - ``ins_busy``
     - out
     - 1
     - Queue not empty, insert engine busy or CLEAR sweep running
   * - ``ins_displacement``, ``ins_stash``, ``ins_overflow``
     - out
     - 1
     - Pulses: one displacement made, one victim stashed, one victim dropped
   * - ``bist_done``, ``bist_fail``
     - out
     - 1, ``WAYS``
     - March C- finished; sticky fail flag of each way, cleared at start
   * - ``scan_out``
     - out
     - 2
     - Scan segment outputs
