Coriander-GBU specification
===========================

Coriander-GBU is the group-by aggregation unit that sits behind one column scanner in each query
slice. It takes four tuples a cycle, each a 32-bit group key and a 64-bit value, folds duplicate
keys within a beat, and keeps SUM, COUNT and either MIN or MAX for every group in ten banks of
SRAM. Eight direct banks hold a dense range of 1,024 keys, indexed by the key's offset from a base.
Two overflow banks hold the keys outside that range in a hashed table with linear probing. When
the column ends, a drain pass streams every non-empty group out on a 160-bit result port at up to
one group a cycle.

The unit is built flat in ASAP7 at 1.0 GHz from one top module, ``gbu``, with 22
``fakeregfile_128x64`` macros. The ports, registers and visible behaviour are defined in the
Coriander-GBU interface description. This document covers the column sequence, the pipeline and
its latency, the units, resets, clocking, floorplan and the derived budgets.

Column sequence
---------------

After reset the unit runs an init sweep that writes zeros to every row of all 22 macros. This
takes 128 cycles, after which the unit is idle. Software writes the column setup (CONFIG, BASE)
and then START. Configuration is captured when START is taken and stays fixed for the column.

The states are:

.. list-table::
   :header-rows: 1

   * - State
     - Code
     - Action
     - Ends
   * - INIT
     - 0
     - Zero all macro rows, one row a cycle in every macro
     - After row 127
   * - IDLE
     - 1
     - Wait for START
     - START taken
   * - SAMPLE
     - 2
     - Accept beats; present keys go to the sampler and are not aggregated
     - A beat with ``tuple_last`` is accepted
   * - DECIDE
     - 3
     - Choose the direct base or hash-only mode
     - At most 100 cycles
   * - AGGREGATE
     - 4
     - Accept beats and aggregate every present tuple
     - A beat with ``tuple_last`` is accepted
   * - FLUSH
     - 5
     - Wait until every accepted update has been written
     - Pipeline and crossbar empty
   * - DRAIN
     - 6
     - Emit every non-empty group and clear each row behind the read
     - The beat with ``result_last`` is taken

After DRAIN the unit sets the DONE status bit and returns to IDLE. With CONFIG.BASE_MODE set to a
forced base or to hash-only, START goes straight to AGGREGATE and SAMPLE and DECIDE are skipped.
``tuple_ready`` is low in every state other than SAMPLE and AGGREGATE, and also for the cycle
after a beat with ``tuple_last`` has been accepted, so that no beat of the next pass is taken
early.

Base choice
-----------

The sampler sees every present key of the sampling pass, in acceptance order and in lane order
within a beat. It keeps the plain minimum and maximum of all sampled keys and the sample count,
which software can read.

Two majority votes run side by side. Vote 0 works on 2,048-key blocks with index ``key[31:11]``.
Vote 1 works on blocks offset by 1,024 keys, with index ``(key + 1024)[31:11]`` taken modulo
2^32. Each vote is a Boyer-Moore majority vote with a candidate block and a 32-bit count that
saturates at 2^32 - 1: when the count is zero the key's block becomes the candidate with count
one, a key in the candidate block adds one, and any other key subtracts one. A dense range of
up to 1,024 keys always lies inside a single block of one of the two votes, so that vote keeps a
stable candidate even when the range crosses a 1,024-key boundary.

Each vote has a window of 4,096 keys that starts 1,024 keys below its candidate block
(``window_start = block_start - 1024``, modulo 2^32). Within the window it keeps a histogram of
64 buckets of 64 keys with 16-bit saturating counters, and the minimum and maximum of the keys
that fell inside the window. Keys outside the window are not counted. When a vote's candidate
changes, its histogram and window minimum and maximum are cleared before the key that caused the
change is counted. A key that brings the count to zero leaves the candidate as it is and is
counted in the old window.

In DECIDE the vote with the larger count is chosen (vote 0 on a tie). A count never exceeds the
number of keys sampled, so in a sampling pass of up to 2^32 - 1 keys, as many as SAMPLE_COUNT
holds before it wraps, no key is lost to the saturation and the choice is that of unbounded
counts. In a longer pass a count can stay at its limit while the other's candidate changes, and
a tie can then take the vote whose window lost part of a dense range. Let W be the chosen vote's
window and S the sample count. The base is then chosen as follows:

1. If the window holds at least one key and its maximum minus its minimum is below 1,024, the
   base is the window minimum. Every sampled key of the window then falls in the direct range.
2. Otherwise the densest run of 16 adjacent buckets is found (49 positions, the lowest position
   on a tie). If its total T satisfies ``T * 256 >= SHARE * S``, the base is the start of the
   lowest non-empty bucket of that run.
3. Otherwise, and also when S is zero, the column runs in hash-only mode.

The offsets are taken modulo 2^32 throughout, so a window that wraps past the top of the key
space is handled like any other.

Key classification
------------------

For a column with base B, the offset of a key is ``(key - B) mod 2^32``. A key is direct when
its offset is below ``128 * DIRECT_BANKS`` (1,024). Its bank is ``offset mod DIRECT_BANKS`` and
its row ``offset / DIRECT_BANKS``. Every other key is an outlier, and in hash-only mode every key
is an outlier.

An outlier is hashed to one overflow bank and a slot pair. The hash is an exclusive-OR fold of
the key:

``h[6:0] = key[6:0] ^ key[13:7] ^ key[20:14] ^ key[27:21] ^ {3'b000, key[31:28]}``

The overflow bank is ``h[0]`` and the home pair is ``p = h[6:1]``.

Aggregation
-----------

Each group holds SUM (64 bits), COUNT (32 bits) and MIN or MAX (32 bits). SUM adds the 64-bit
value modulo 2^64. COUNT adds the number of tuples and saturates at 2^32 - 1, so that a group
with COUNT zero is always empty. MIN or MAX, chosen per column by CONFIG.AGG_MAX, compares the
low 32 bits of the value as a signed number. A group's first update sets MIN or MAX to its value.

Within a beat, present lanes with equal keys are folded before classification reaches the
banks. The first lane of each set of equal keys carries the merged SUM, a count of 1 to 4 and
the merged MIN or MAX, and the other lanes of the set are dropped. The result is the same as if
the tuples had been applied one at a time.

Pipeline and latency
--------------------

Edge 0 is the clock edge at which a beat is accepted (``tuple_valid`` and ``tuple_ready`` both
high). It loads the capture register C0 at the west pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Direct bank
     - Overflow bank
   * - 0
     - C0 capture
     - C0 capture
   * - 1
     - Classify and fold into C1
     - Classify and fold into C1
   * - 2
     - Crossbar issue: row to the S and C read address, payload to the bank register
     - Crossbar issue: key row to the K read address, payload to the probe register
   * - 3
     - Accumulate, write S and C
     - Probe: compare, claim and write K; S and C read
   * - 4
     -
     - Accumulate, write S and C (or the stash entry)

Edge 2 is the earliest issue. Each bank takes one update a cycle, from the oldest pending lane
first, so an update waits one cycle for every update queued ahead of it at its bank. The
acceptance-to-write latency is therefore ``3 + wait`` cycles at a direct bank and ``4 + wait``
at an overflow bank. It does not depend on where the bank sits on the floorplan.

Admission
~~~~~~~~~

The decision for the beat that may be taken at edge a+1 depends on the beat that edge a may
take, which is on the pins in the cycle before edge a. The admission unit compares that beat
with the base and registers the results at edge a. In the cycle after edge a it works out the
charges of the taken beat and checks them against the backlog, so ``tuple_ready`` is a few gates
after those registers. It counts charges:

- a present lane whose key is direct charges one update to its direct bank;
- every other present lane charges one update to each of the two overflow banks, because its
  hash cannot be computed in time at the pins;
- in hash-only mode every present lane charges both overflow banks;
- folding is ignored, so the charges never undercount.

The admission unit keeps, for each of the ten banks, the number of charged updates that have not
yet issued, and retires one charge a cycle per bank starting at edge a+2 for a beat accepted at
edge a. ``tuple_ready`` for edge a+1 is raised only when, at every bank, at most one charge of
the beats accepted up to edge a is still pending at edge a+3 (the first issue edge of a beat
taken at a+1). A beat taken at a+1 then has at most one update ahead of it at any bank, and its
fourth lane at one bank issues by edge a+7. This bounds the latency:

- direct bank: at most 3 + 4 = 7 cycles;
- overflow bank: at most 4 + 4 = 8 cycles.

Because the hardware folds and routes each outlier to a single overflow bank, a bank's real
queue is never longer than the charged one. A beat is admitted only when every lane of the
beats two or more ahead of it has issued by the edge at which it enters C1, so the crossbar
never holds pending lanes of more than two beats: C1 and the one before it.

In direct mode with uniform keys over 1,024 groups and 5% outliers, the rule sustains more than
3 tuples a cycle. In hash-only mode each lane charges both overflow banks, so the unit takes
about one tuple a cycle.

Direct bank
~~~~~~~~~~~

A direct bank has macro S (SUM) and macro C (``{COUNT, MIN or MAX}``, COUNT in the upper half).
The crossbar output drives the macros' read address directly at edge 2 and the payload is
registered in the bank. During the next cycle the read data, the payload and the column's
AGG_MAX setting form the new entry, which is written at edge 3 to the same row.

An update issued at edge e+1 to the row written at edge e+1 reads the old contents, because the
macros return the old word when a row is read and written at the same edge. The bank therefore
keeps the last written row and entry, and the accumulate stage takes the forwarded entry in place
of the read data when the rows match. An update issued two or more cycles later reads the
written entry from the macro. This is the only forwarding the direct bank needs, so back-to-back
updates to one group run at one a cycle.

Overflow bank
~~~~~~~~~~~~~

An overflow bank has 128 slots in 64 pairs; slot ``2q`` and ``2q+1`` form pair q. Each slot has
a valid bit in a flip-flop. The keys of even pairs are held in macro K, two keys a row (pair q in
row ``q/2``, slot 2q in the low half). The keys of odd pairs are held in flip-flops. Macros S and
C hold the aggregate of slot s in row s. A stash of four entries in flip-flops holds key,
SUM, COUNT and MIN or MAX for keys whose window is full.

The window of a key with home pair p is the four slots of pairs p and p+1 (modulo 64), probed in
the order 2p, 2p+1, 2p+2, 2p+3. One of the two pairs is even and the other odd, so one read of K
and the odd-pair flip-flops give all four keys in the same cycle, and every update probes in one
cycle. The probe, in the cycle after issue, compares the key with the four window slots and the
four stash entries:

1. a valid window slot with an equal key is a hit;
2. else a valid stash entry with an equal key is a hit;
3. else the first invalid window slot in probe order is claimed;
4. else the first free stash entry is claimed;
5. else the table is full: the update is dropped, its tuples are added to DROP_COUNT, and the
   ERROR status bit is set.

Slots are never freed during a column, so a key that reached the stash keeps a full window, and
the order above finds every key where it was placed. A claim sets the valid bit and writes the
key at edge 3, into macro K for an even pair or into the flip-flops for an odd pair. The K read
of the update issued at edge 3 sees the old row, so the claimed key and slot are forwarded into
the probe of the next update when it reads the same K row. The valid bits and odd-pair keys are
flip-flops and are current without forwarding.

S and C are read at edge 3 and written at edge 4, with the same one-deep forwarding as a direct
bank. A newly claimed slot or stash entry starts from an empty entry, whatever the macro holds.
Stash entries are updated in flip-flops at edge 4.

Because keys are claimed in issue order, the slot a key takes, and so the drain order, follows
acceptance order and then lane order.

Crossbar
~~~~~~~~

C1 holds the classified and folded beat: for each lane a valid bit, the bank, the row or home
pair, the key and the merged SUM, count and MIN or MAX. The crossbar keeps the one older beat that
can still have pending lanes. For each bank, every cycle, it issues the pending lane of the older
beat first, lowest lane first, and C1's lanes when no older lane is pending. Lanes that do not issue stay
pending. The update bus to each bank is registered in the bank.

Drain
~~~~~

The drain reads every entry once: the direct entries in offset order 0 to 1,023 (so it visits
bank ``offset mod 8`` at row ``offset / 8``), then overflow bank 0 slots 0 to 127 and its stash
entries 0 to 3, then overflow bank 1 in the same way. The group key of a direct entry is
``B + offset`` modulo 2^32. Each entry with a non-zero COUNT is emitted as one result beat, and
each entry read is then cleared: a direct row is written with zeros, an overflow slot's valid
bit, S and C are cleared, and a stash entry is freed. The last beat emitted carries
``result_last``. The drain holds each group until it has found the next non-empty entry or read
the last entry, since only then is it known whether the group is the last. A column with no
groups emits one beat with all data bits zero and ``result_last`` set, which the consumer treats
as the end of the column and not as a group.

``result_ready`` drives the load enable of the result register directly. A two-entry buffer
behind it absorbs the drain's read pipeline, so the stream carries one group a cycle while
``result_ready`` is held high.

Resets
------

Each clock domain has one active-low reset input. Both are asserted asynchronously and released
through ``gbu_reset_sync`` into their own domain, after which every flip-flop of the domain is
reset synchronously. Each reset is also synchronized into the other domain, where it clears the
half of the crossing that faces it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Other domain
   * - ``rst_n``
     - 4 cycles of ``clk``, with ``clk`` running
     - Column state, tables (by the init sweep that follows), counters, status, result and tuple
       handshakes
     - An APB access to a ``clk`` register waits with ``pready`` low until the init sweep has
       finished, then completes with the values after reset
   * - ``presetn``
     - 4 cycles of ``pclk``, with ``pclk`` and ``clk`` running
     - APB registers to their reset values (CONFIG and BASE from the second ``pclk`` edge of the
       reset), the APB access in progress, the crossing
     - A running column continues; its status stays in the ``clk`` domain
   * - both
     - the longer of the two
     - Everything
     -

The minimum length covers the two synchronizer stages, one cycle for the clock gates, whose
enables include the synchronized reset, and one cycle of margin. In test mode the synchronizers
are bypassed and the APB side samples ``rst_n`` only at ``pclk`` edges, so ``rst_n`` must then
be held for 4 cycles of ``pclk`` as well. No port takes a transfer while
the logic behind it is in reset: ``tuple_ready`` and ``result_valid`` are low from the assertion
of ``rst_n`` until the init sweep ends, and an APB access is not completed while either domain
behind it is in reset. Each stream port's handshake is gated by a reset synchronizer of its own,
so the gate closes as ``rst_n`` falls and adds one gate to the port's path. The synchronizer is
placed at the port's driver, or, when no other register of its clock lies within 25 um of the
driver, at the nearest such register, so that the clock tree reaches it with the registers
around it.

Clocking and crossings
----------------------

``clk`` (1.0 GHz) clocks everything but the APB registers, which run on ``pclk`` (100 MHz,
asynchronous). Commands and status cross by a four-phase request and acknowledge handshake. The
APB side raises a request with the register index and the write data held stable, the ``clk``
side samples the request through a two-stage synchronizer, acts on it, and returns an
acknowledge with the read data held stable. The data buses are qualified by the synchronized
control bit and are bounded in the constraints by a maximum delay. The configuration registers
are read by the ``clk`` side only when START is taken, while the START access holds the APB bus.
DONE and ERROR reach ``irq`` through two-stage synchronizers.

Clock gates (``gbu_clock_gate`` on ICGx1) gate each macro's read and write clock by that port's
access, and every register group that holds its value, or carries a value that nothing reads,
while it is idle. Each gate opens at every edge at which its registers take a value that is
read later, so no gate changes a value that is read. The gates that clock flip-flops are:

.. list-table::
   :header-rows: 1
   :widths: 18 26 30 26

   * - Unit
     - Gate
     - Registers
     - Enable, besides the reset
   * - ``gbu_ingress``
     - ``u_capture_gate``
     - C0 key, value, mask and last
     - ``accept_enable`` (SAMPLE or AGGREGATE), which holds whenever ``tuple_ready`` can be high
   * - ``gbu_admit``
     - ``u_base_gate``
     - base constants of the range check, ``direct_enable``
     - ``config_load``, set at the edge at which base or hash-only mode changes
   * - ``gbu_xbar``
     - ``g_slot[*].u_gate``
     - one beat slot
     - a beat enters the slot
   * - ``gbu_xbar``
     - ``g_bank[*].u_gate``
     - request, select and issue of one bank
     - a beat enters, or a request of the bank is pending
   * - ``gbu_direct_bank``
     - ``u_payload_gate``
     - payload row, SUM, count and MIN or MAX
     - ``update_valid``
   * - ``gbu_direct_bank``
     - ``u_zero_gate``
     - row of the next clear
     - ``clear_valid`` or a drain read
   * - ``gbu_direct_bank``
     - ``u_forward_gate``
     - forwarded row and entry
     - ``payload_valid``
   * - ``gbu_overflow_bank``
     - ``u_probe_gate``
     - probe key and payload
     - ``update_valid`` or a drain read
   * - ``gbu_overflow_bank``
     - ``u_table_gate``
     - slot and stash valid bits
     - ``probe_valid`` or ``drained``
   * - ``gbu_overflow_bank``
     - ``u_acc_gate``, ``u_key_forward_gate``
     - accumulate stage; forwarded key row
     - ``probe_valid``
   * - ``gbu_overflow_bank``
     - ``u_forward_gate``
     - forwarded slot and entry
     - a window write
   * - ``gbu_overflow_bank``
     - ``u_zero_gate``
     - row of the next clear, drained index
     - ``clear_valid`` or a drain read
   * - ``gbu_overflow_bank``
     - ``g_pair[*].u_low_gate``, ``u_high_gate``
     - one odd-pair key
     - a claim of that slot
   * - ``gbu_overflow_bank``
     - ``g_stash[*].u_key_gate``, ``u_entry_gate``
     - one stash key; its aggregate
     - a claim of the entry; a write of it
   * - ``gbu_sampler``
     - ``u_gate``
     - every register
     - SAMPLE, or the decision running
   * - ``gbu_drain``
     - ``u_gate``
     - every register
     - START of the drain, or the drain active or done
   * - ``gbu_ctrl``
     - ``u_sweep_gate``
     - ``clear_valid``, ``clear_row``
     - state INIT
   * - ``gbu_ctrl``
     - ``u_column_gate``
     - column configuration, sampled minimum, maximum and count
     - ``command_valid`` or ``decide_done``
   * - ``gbu_ctrl``
     - ``u_tuple_gate``
     - TUPLE_COUNT
     - a taken beat in AGGREGATE, or ``command_valid``
   * - ``gbu_ctrl``
     - ``u_event_gate``
     - GROUP_COUNT, DROP_COUNT
     - a group emitted, a drop, or ``command_valid``
   * - ``gbu_ctrl``
     - ``u_response_gate``
     - response data and error
     - ``command_valid``

The flip-flops left on the free clock change in most cycles or start a path that allows no gate:
the valid bit of each stage (``c0_valid``, ``payload_valid``, ``probe_valid`` and the like), the
column state, the crossbar's slot order, the crossing, the overflow banks' pair index
(``home_odd``, ``odd_index``), and the admission registers that take the beat on the pins and
count its charges. The admission registers end the tightest input paths, so their clock is left
as it is. The pair index launches the enables of the key register file's write gate and of the
odd-pair and stash key gates, the deepest enables of the design, and those paths meet setup
only because the pair index takes its clock up to three buffers earlier (Clock tree). Behind a
gate of its own it could be clocked no earlier than that gate's output.

A gate's clock pin is clocked up to about 190 ps before its registers (Clock tree), so no enable
is taken from the late data that it qualifies. The enables of the new gates come from flip-flops
through a few gates, except ``group_emitted`` (the drain's hand-over, about seven levels) and the
two that already drive macro gates (``update_valid`` and a drain read). The deepest enables are
older: those of the key write gate and the odd-pair and stash key gates, through a 32-way key
select and compare. The enable of every gate that clocks flip-flops
includes its domain's synchronized reset, so gated flip-flops see clock edges during reset. The
macro gates have no reset term, because the macros hold no state that a reset clears; the init
sweep clears them instead. In test mode the gates are forced open by ``scan_en`` and the reset
synchronizers are bypassed by ``test_mode``.

Full scan uses 16 chains on ``clk`` and one on ``pclk``, stitched by placement in the flow. The
reset synchronizers are the only flip-flops outside the chains.

Floorplan
---------

The block is a rectangle, wider east-west, with an aspect ratio near 1.2 and a starting
utilization of 48%. Macros stand upright. The direct banks 0 to 3 and overflow bank 0 form the
north band; direct banks 4 to 7 and overflow bank 1 form the south band. The two macros of a
direct bank face each other across a channel that holds the bank logic, and an overflow bank's
three macros leave two channels. The capture register and the lane pipelines sit at the west
edge, the crossbar between them and the centre, and the drain, result register and APB registers
at the east edge. ``clk`` and ``rst_n`` enter on the north edge near the centre and the scan
ports on the south edge.

The crossbar is placed where the placer puts it, west of the centre (its registers centred at
x = 53.2 um in the layouts of runs 11 to 16), near the classify stage that feeds it. The plan put
it at the centre so that the update buses to the east banks stay short. The per-bank slack of
run 16 shows that they do not need it: crossbar to bank is +196.6 ps at overflow bank 1, the
farthest bank (218.9 um from the crossbar), and at least +246.9 ps at every direct bank.

Because the crossbar issue stage and the accumulate stage are the same for every bank, the
farthest bank has the same latency as the nearest. Its update bus crosses up to half the block
inside the crossbar cycle, and its read data must meet the forwarding select and 64-bit add
inside the accumulate cycle.

Scan
----

Every flip-flop except the two stages of each reset synchronizer is a scan flip-flop (SDFH) with
its scan enable on ``scan_en``. The flow swaps the flip-flops after the floorplan and stitches
seventeen chains after global placement: chains 0 to 15 hold the ``clk`` flip-flops, cut into
sixteen stripes of equal count from west to east in the order of the scan pins on the south edge,
and chain 16 holds the ``pclk`` flip-flops. Each chain runs north through the west half of its
stripe and back south through the east half, so it starts and ends near its pins. No chain mixes
clocks, so no lock-up latch is needed, and no chain ends on the first stage of a synchronizer.
SDFH has only an inverted output, and the scan input of each flip-flop takes the output of the one
before, so a chain of N flip-flops inverts its data N times. Each scan port has a buffer beside its
pin. The ``clk`` chains hold 934 or 935 flip-flops and the ``pclk`` chain 97 (15,054 in all, runs 06 and 11).

During shift, ``test_mode`` is high (the reset synchronizers are bypassed, so ``rst_n`` and
``presetn`` are held high) and ``scan_en`` is high, which opens every clock gate. The shift
constraints hold ``test_mode``, ``rst_n`` and ``presetn`` at 1, run both clocks at 100 MHz in
phase, and leave ``scan_en`` free with its 2 ns budget on ``clk``. Sign-off therefore times
``scan_en`` to every scan enable and clock gate of both domains for setup and hold, every clock
gate passes the clock, and the functional paths are timed as well at the shift period.

Clock tree
----------

Each clock has one tree from its pin. The clock gates of the RTL are sinks of the tree, and the
register files' clock pins hang behind their own gates, so the register files and the flip-flops
are balanced by the same tree. The tree builder makes two branches of ``clk``, one to the
clock gates and one to the free-running flip-flops; a BUFx12 at the ``clk`` pin drives both, so
the pin sees one load and the two branches share their first cell. The tree is built from SLVT
buffers (BUFx4 to BUFx12) above the leaves and LVT BUFx12 at the leaves, without dummy loads,
with the clock wires modelled on M5. Timing is repaired after the tree with the port budgets counted from the
mean clock arrival at the registers.

Each register on a port path of the functional mode takes its clock within a window of the mean
arrival at the flip-flops of its clock: 5% of the period or 30 ps, whichever is wider (50 ps for
``clk``, 500 ps for ``pclk``), at every corner.

Aims of the tree, and why:

- Mean insertion at the flip-flops of ``clk`` at most 450 ps at SS. The 5% derate of the timing
  corners applies to the part of a launch and a capture clock path that they do not share, so
  every 100 ps of insertion costs up to 10 ps of setup and of hold between registers on distant
  branches.
- Port registers within 35 ps of the mean at every corner, 15 ps inside the window, since the
  arrivals move between the tree's estimate and the extracted layout.
- Clock slew at the registers at most 50 ps at typical, 10 ps inside the limit of 60 ps.
- A clock gate's clock pin sits above its gated branch, so it is clocked earlier than the
  registers that launch its enable by the gate's delay and the depth of the branch: about 190 ps
  at SS in the layout of run 06, where the overflow banks' pair-index registers launch the
  enables of the key register file's write gate and the odd-pair key gates through a 32-way
  select and compare. Those registers are clocked earlier (useful skew) rather than the gates
  later, since a later gate delays every register of its branch. After the tree, each register
  that launches a path to a gate's enable with negative slack takes its clock one buffer higher,
  up to three buffers, while the paths into it keep 100 ps at SS; port registers and the
  register files keep their clock (``flow/useful_skew.tcl``).
- SLVT rather than LVT buffers above the leaves: in a trial on run 06's placement (run 10) an
  all-SLVT tree took the mean insertion at SS from 498 to 433 ps and the spread between the 5th
  and 95th percentile of the flip-flops from 76 to 51 ps, as estimated after the tree.
- LVT leaves and no dummy loads, for power: the leaves drive most of the tree's load. On the
  trial placements of release 1.1 (run 19) the tree's power on the workload fell by about
  2.2 mW, as estimated after the tree, while the latest flip-flop's insertion at SS rose by 4 ps
  (492 to 496 ps). Swapping
  the leaves after the tree instead left the free branch 15 ps early against the gated ones,
  which the tree builder balances when it places LVT leaves itself.

The signed-off layout of release 1.0 (run 16, which repeats run 15's layout; the flow's tree, with the ECO) has 407.1 ps of mean
insertion and 126.0 ps between the earliest and the latest flip-flop of ``clk`` at SS, and port
registers within 44.3 ps of the mean at SS, 33.2 ps at TT and 27.5 ps at FF: it meets the
insertion aim and the window, but not the aim of 35 ps for the port registers at SS. Clock slew
at typical is 43.5 ps at worst. In run 14, before the ECO checked clock slew, one flip-flop,
``u_drain.read_source[3]``, hung on a branch net of the drain's gated tree rather than on a leaf
and saw 88.4 ps; the ECO now gives such a flip-flop a clock buffer of its own (below). The
signed-off layout of run 11, with run 06's tree, had 471.9 ps of mean insertion and port
registers within 45.8 ps at SS.

The flow has an ECO on the routed layout. Each of its steps reads the layout's SPEF before the
constraints, so that the port budgets count from the same reference register as in sign-off.
The clock step reads the arrivals at the slow corner and moves each port register that stands
more than the window less 5 ps from the mean. An early register gets a clock buffer in front of
its clock pin, and a late one the SLVT twin of the buffer that drives it. Where that buffer is
SLVT already, the register takes its clock from an earlier net of its own branch (the same clock
gate, or none) that passes within 25 um, directly or through one or two clock buffers of its own,
choosing the latest arrival that lands at least 15 ps inside the window. Taking the clock from
the leaf's input net instead hung a register 88 um from that net's driver, with about 150 ps of
slew at SS in a placement estimate. Then every flip-flop whose clock slew at SS is over 50 ps on
the base layout gets a clock buffer of its own. These pins are read before any change, since a
net that a change touches loses its extracted parasitics in that session. On run 20's base
layout 36 flip-flops were over, from 51.9 to 104.5 ps; 34 took a buffer, and the two that the
window step had moved kept their new taps.

On the extracted layout the repair step takes hold buffers out of each path that misses setup
while the endpoint keeps 10 ps of hold (a register taken earlier keeps the hold buffers of its
late clock), repairs hold where an endpoint misses, and slew and load where a pin is over its
limit by more than 10 ps or its driver has no SLVT twin. A net of eight loads or more whose
slowest load comes within 50 ps of the slew limit is split, and so is a buffer's net whose wire
adds 180 ps to its driver's slew, since such a net's slew comes from its wire and moves with the
route. The half of its loads farthest from the driver moves to a new buffer at their centre (the
driver's own master behind a buffer, a BUFx12f behind any other cell). The wire rule leaves other
drivers alone: in run 21 a BUFx4 behind an inverter on an overflow bank's pair-index select took
112 ps on the routed layout, and a clone of the inverter, tried on run 20's base layout, doubled the
load on the NOR2x1 in front of it. Hold misses
take buffers at their own pins to 10 ps of slack. If these changed any net, it routes every net
again from the guides, since routing only the changed nets stopped on pins without access point
in every run that tried it (runs 08, 10 and 12); if none, the routing stands.

The threshold-voltage step then swaps cells to their SLVT twins, which leaves the routing as it
is: first each clock gate whose output comes within 25 ps of the slew limit (the register files'
gates, an ICGx1 on a 25 fF clock pin, read 313 to 322 ps at SS in run 20), then the leaf driver of
any flip-flop whose clock slew at SS is over 50 ps after the route, then the cells on the paths
within 10 ps of failing at SS, and the drivers of pins within 25 ps of the slew limit. Setup is
mended by that swap alone: in run 11 a setup repair before the route was given away by the full
route. An endpoint that still misses hold takes a later launch clock: the SLVT buffers on its
launch register's clock path, up to the first clock gate, are tried one at a time at their LVT
twins, and the first that leaves fewer hold misses, no lower worst setup and no register clock
pin on its net over 60 ps at SS is kept. The full route had taken one scan link from +11.5 ps of
hold on the base layout to -5.7 ps in run 20 and -2.1 ps in run 22, each time from an earlier
launch clock on the free branch's upper nets. The power step swaps SLVT data cells back to LVT where every endpoint keeps 15 ps of setup
and 10 ps of hold, or the slack it had when that was less, less 0.5 ps while it stays positive.

Power grid and feed points
--------------------------

VDD and VSS run as M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, M7 straps at 10.8 um, and
the mesh on M8 and M9 at a 21.6 um pitch (1.6 um straps, a VSS and a VDD strap 2.0 um apart in
each pair). The mesh is centred on the core: nine pairs on M8 and ten on M9, with the outer pairs
2.8 um (M8) and 10.8 um (M9) inside the core edges, within half a pitch. Over each register file,
M5 straps at 2.16 um join the macro's M4 rails to the M6 straps. The block's supply pins are its
M9 straps.

Release 1.0's mesh started at the west and south core edges and had ten VDD and eleven VSS
straps on M9, the last VDD strap 20.5 um from the east edge. The count register files of both
overflow banks there drew VDD only over M8, and at the timer's default activity 16 of the 22 mV
of the worst VDD drop arose in the mesh.

The chip's grid above feeds the block on every M9 strap, where it crosses the same net's M8
straps. Sign-off takes feed points on every other such crossing, 43.2 um apart and centred on the
core: five points a strap, 50 for VDD and 50 for VSS, each on the via stack from M9 down to the
mesh. The points are generated from the floorplan database. In run 20's sign-off, points halfway
between a VDD and a VSS row (1.8 um off each net's via rows) gave 1.23% on VDD and 3.93% on VSS,
where the current of each VSS point ran 20 um along its strap to the next row; on the
crossings the same layout gave 1.10% on VSS. The static drop limit is 2.5% of the supply.

Derived budgets
---------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at SS
   * - Tuple pins to C0
     - 1,000 - 650 - 30 ps uncertainty, about 300 ps, with no logic in front of the flop
   * - Tuple pins to the admission registers
     - about 280 ps for the range compare and the bank match of each pair of lanes
   * - Admission registers to ``tuple_ready``
     - 1,000 - 650 - 30 ps, about 320 ps, for the charge count, the limit check, the port reset
       gate and the port buffer
   * - ``result_ready`` to the result register enable
     - 1,000 - 450 - 30 ps, about 500 ps, fanning out to 162 flops
   * - Crossbar issue
     - selection, 8:1 mux and up to 130 um of wire to the farthest macro pins
   * - Accumulate
     - macro clock-to-output 218 ps plus 10% derate, forwarding mux, 64-bit add, macro setup
