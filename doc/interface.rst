Coriander-GBU interface
=======================

This note defines what can be seen at the ports and registers of ``gbu``. A testbench that
drives only the ports can check every result from it, with the behaviour of the Coriander-GBU
specification (sections Column sequence, Base choice, Key classification and Aggregation).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Main clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - ``clk`` domain reset, active low
   * - ``tuple_valid``
     - in
     - 1
     - ``clk``
     - A beat is on the tuple pins
   * - ``tuple_ready``
     - out
     - 1
     - ``clk``
     - The unit takes the beat at the next edge; driven by logic after flip-flops, with no path
       from any input other than ``rst_n``, so it may change during the cycle and settles within
       the output budget
   * - ``tuple_key``
     - in
     - 128
     - ``clk``
     - Lane i key at bits ``[32i+31:32i]``
   * - ``tuple_value``
     - in
     - 256
     - ``clk``
     - Lane i value at bits ``[64i+63:64i]``
   * - ``tuple_mask``
     - in
     - 4
     - ``clk``
     - Bit i set when lane i holds a tuple
   * - ``tuple_last``
     - in
     - 1
     - ``clk``
     - Last beat of a pass
   * - ``result_valid``
     - out
     - 1
     - ``clk``
     - A group is on ``result_data``
   * - ``result_ready``
     - in
     - 1
     - ``clk``
     - The consumer takes the group at the next edge
   * - ``result_data``
     - out
     - 160
     - ``clk``
     - ``{key[31:0], sum[63:0], count[31:0], minmax[31:0]}``, key in bits 159:128
   * - ``result_last``
     - out
     - 1
     - ``clk``
     - Last beat of the column
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - ``pclk`` domain reset, active low
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - Byte address; bits 1:0 are ignored
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - ``pclk``
     - APB controls
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - Write data
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - Read data, valid while ``pready`` is high in the access phase
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - Access complete
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - Access refused, valid with ``pready``
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - Level interrupt
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable; held low in functional use
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode; held low in functional use
   * - ``scan_in``
     - in
     - 17
     -
     - Scan chain inputs; chain 16 is on ``pclk``
   * - ``scan_out``
     - out
     - 17
     -
     - Scan chain outputs

Tuple stream
------------

A beat is taken at a rising edge of ``clk`` where ``tuple_valid`` and ``tuple_ready`` are both
high. The unit places no other rule on the source: ``tuple_valid`` may rise or fall at any edge
and the data may change while the beat is not taken. A lane whose mask bit is clear is ignored,
and a beat with a zero mask is legal (it may carry ``tuple_last``).

``tuple_ready`` is high only in SAMPLE and AGGREGATE, and falls for at least one cycle after a
beat with ``tuple_last`` is taken. It also falls when a bank would otherwise hold more than one
update ahead of the next beat (specification, section Admission). Every tuple of a pass is
either taken once or not at all; a source that holds ``tuple_valid`` high across a pass boundary
loses nothing.

Result stream
-------------

A group is taken at a rising edge where ``result_valid`` and ``result_ready`` are both high.
While ``result_valid`` is high and the group is not taken, ``result_data`` and ``result_last``
hold. Groups appear in drain order (specification, section Drain). With ``result_ready`` held
high the stream carries one group a cycle, except for gaps where empty entries are skipped.
Each group leaves once the drain has found the next non-empty entry or read the last entry, so
the last group leaves at the end of the scan.

A column with no groups produces exactly one beat with ``result_data`` zero and ``result_last``
set.

APB
---

APB3 with wait states. An access to a register in the ``pclk`` domain completes in its first
access cycle, except that an access in the first two ``pclk`` cycles after ``presetn`` rises
waits up to two cycles, until the domain leaves reset. An access to a register in the ``clk``
domain crosses by handshake. With ``clk`` at 1.0 GHz and ``pclk`` at 100 MHz it holds
``pready`` low for 4 ``pclk`` cycles, at most 6 in the first access after ``presetn``, and until
the init sweep ends after ``rst_n``. An address that is not in the map completes at once with
``pslverr`` set; a read of it returns zero. A write to a read-only register completes without
``pslverr`` and has no effect.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Domain
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - ``pclk``
     - R
     - 0x47420108
     - [31:16] 0x4742, [15:8] version 1, [7:0] DIRECT_BANKS
   * - 0x004
     - CONFIG
     - ``pclk``
     - RW
     - 0x00008000
     - [0] AGG_MAX (0: MIN, 1: MAX); [2:1] BASE_MODE (0: sample, 1: forced base from BASE,
       2 and 3: hash-only); [15:8] SHARE, in 1/256 of the sample
   * - 0x008
     - BASE
     - ``pclk``
     - RW
     - 0
     - Direct base for BASE_MODE 1
   * - 0x00C
     - IRQ_ENABLE
     - ``pclk``
     - RW
     - 0
     - [0] DONE, [1] ERROR
   * - 0x010
     - COMMAND
     - ``clk``
     - W
     - 
     - [0] START; reads return 0
   * - 0x014
     - STATUS
     - ``clk``
     - R, W1C
     - 0x00000001
     - [3:0] STATE (state code), [4] HASH_ONLY, [8] DONE, [9] ERROR; writing 1 to bit 8 or 9
       clears it
   * - 0x018
     - COLUMN_BASE
     - ``clk``
     - R
     - 0
     - Base of the current or last column; zero for a hash-only column
   * - 0x01C
     - SAMPLE_MIN
     - ``clk``
     - R
     - 0
     - Smallest sampled key
   * - 0x020
     - SAMPLE_MAX
     - ``clk``
     - R
     - 0
     - Largest sampled key
   * - 0x024
     - SAMPLE_COUNT
     - ``clk``
     - R
     - 0
     - Sampled keys
   * - 0x028
     - TUPLE_COUNT
     - ``clk``
     - R
     - 0
     - Present tuples taken in AGGREGATE
   * - 0x02C
     - GROUP_COUNT
     - ``clk``
     - R
     - 0
     - Groups passed towards the result stream, up to four ahead of those taken; final once DONE
       is set
   * - 0x030
     - DROP_COUNT
     - ``clk``
     - R
     - 0
     - Tuples dropped because the overflow table was full

SAMPLE_MIN, SAMPLE_MAX and SAMPLE_COUNT read zero from START until DECIDE ends, and stay zero
when a column skips sampling. The counters are 32 bits and wrap. START clears the counters,
COLUMN_BASE, HASH_ONLY, DONE and ERROR. Signed fields do not exist; SAMPLE_MIN and SAMPLE_MAX
compare keys as unsigned numbers. In CONFIG, IRQ_ENABLE and STATUS, bits that the Fields column
does not name read as zero and ignore writes.

``irq`` is high while (DONE and IRQ_ENABLE[0]) or (ERROR and IRQ_ENABLE[1]). DONE and ERROR
reach it through a synchronizer, so it follows a change of those bits within three ``pclk``
cycles.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Same group in several lanes of one beat
     - Folded; the entry is the same as for the tuples one after another
   * - Same group in consecutive beats, or any order of beats
     - Every tuple is counted once; SUM, COUNT and MIN or MAX do not depend on order
   * - New overflow keys in one window
     - Claim slots in acceptance order, then lane order; slot order sets drain order
   * - New overflow key when its window and the stash are full
     - Dropped; DROP_COUNT adds its tuples; ERROR is set
   * - Same overflow key repeated, new or not, at any spacing
     - One slot; never a second entry
   * - START while not IDLE
     - ``pslverr``, no effect
   * - START during INIT or a ``clk`` reset
     - Waits with ``pready`` low, then is taken in IDLE
   * - CONFIG or BASE written while a column runs
     - Used from the next START
   * - Read of a ``clk`` register during a ``clk`` reset
     - Waits with ``pready`` low until the init sweep ends, then returns the value after reset
   * - ``presetn`` during a ``clk`` register access
     - The access is abandoned; a START or a STATUS write may or may not have taken effect
       (STATUS shows which); a START that was taken runs with the CONFIG and BASE written before
       ``presetn``
   * - ``presetn`` during a ``pclk`` register access
     - The access is abandoned and a write has no effect
   * - ``rst_n`` during a column
     - The column is lost; results already taken stand; ``tuple_ready`` and ``result_valid`` go
       low as ``rst_n`` falls
   * - ``presetn`` during a column
     - The column continues; IRQ_ENABLE returns to zero

Resets
------

``rst_n`` must be held low for at least 4 ``clk`` cycles with ``clk`` running, and ``presetn``
for at least 4 ``pclk`` cycles with both clocks running. ``tuple_ready`` and ``result_valid``
are low from the assertion of ``rst_n``, and ``pready`` from the assertion of ``presetn``. After
``rst_n`` rises, the init sweep takes 128 cycles plus the synchronizer delay. ``tuple_ready``
stays low until it ends, and a STATUS read waits for it, so STATE never reads INIT. The first
access after either reset is served normally.
