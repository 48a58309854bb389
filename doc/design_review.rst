Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan,
and later by a second reading of the plan. Each row is a fault shown with a failing case, the fix
now in the specification, and the test or run that covers it. The last six rows are faults of the
RTL and of the sign-off constraints found after run 22's layout. Bench runs are named by their
plusargs (``test=NAME``); the latency bench is ``make latency``.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A registered ``tuple_ready`` that does not see the beat on the pins admits a third beat to
       a hot bank (stride-8 keys), so a write lands 10 cycles after acceptance
     - Serious
     - The admission unit reads the beat on the pins and charges each lane to its bank; at most
       one charged update ahead of the next beat at any bank (specification, Admission)
     - ``make latency`` (workload and stride-8 streams, fails above 8 cycles); setup timing of the
       pins-to-admission and admission-to-``tuple_ready`` paths at SS
   * - With ``tuple_valid`` held high, the first aggregation beat is taken during DECIDE and lost
     - Serious
     - Ready falls in the cycle after a beat with ``tuple_last`` is taken
     - ``test=directed`` with ``tuple_valid`` held high across every pass boundary
   * - A registered ``result_ready`` halves the result rate or loses or repeats groups
     - Serious
     - ``result_ready`` drives the result register's load enable, with a two-entry buffer behind
     - ``test=workload`` (drain at one group a cycle), ``test=random`` (random ``result_ready``);
       setup timing of ``result_ready`` at SS
   * - A histogram anchored on the first sampled key sends a whole dense range to overflow when
       that key is an outlier
     - Serious
     - Majority votes centre the histogram; window minimum and maximum give an exact base
     - ``test=directed`` (outlier first, range off a 64-key boundary), ``test=sampler``
   * - A second probe of macro K breaks the admission schedule and the two-beat window
     - Serious
     - Odd-pair keys are held in flip-flops, so every probe takes one cycle and no second read
       exists
     - ``test=overflow`` (colliding keys, hash-only), ``make latency`` (outlier bursts)
   * - 64 outlier keys fill a four-slot window in about 15% of key sets
     - Serious
     - A four-entry stash per overflow bank; table-full only when window and stash are full
     - ``test=overflow`` (window and stash filled on purpose, expects DROP_COUNT, ERROR and
       ``irq``); ``test=workload`` (64 outlier keys)
   * - A clock gate latched closed at power-up blocks the synchronous reset of its flip-flops
     - Serious
     - Every gate's enable includes the domain's synchronized reset
     - ``make reset-xsim`` (four-state reset simulation); sign-off ``gatesim``, every bench run on
       the synthesis and final netlists from three random starts and from all ones (passed in
       run 16)
   * - An APB status read hangs when ``rst_n`` falls during its handshake
     - Serious
     - The access holds ``pready`` low through the reset and sends its request again
     - ``test=reset_access`` (each reset in each ``pclk`` cycle of a STATUS read and of a START,
       access right after)
   * - Macro clock power (1.345 pJ an edge on each clock) was left out of the IR-drop basis
     - Serious
     - Macro clocks are gated by each port's access; the grid is sized from the placed design's
       power
     - Sign-off ``power`` and ``ir`` on the routed layout (run 16: both pass, register files
       75.5 mW with their specification power, static drop 1.37%)
   * - At 4 direct banks the sustained rate falls below the required 3.0 tuples a cycle
     - Minor
     - 8 direct banks are built
     - Cell count at first synthesis
   * - An overflow bank takes one update every two cycles for keys that live in their second
       pair
     - Minor
     - Removed by the one-cycle probe (odd-pair keys in flip-flops)
     - ``test=overflow``
   * - COUNT wraps to zero after 2^32 tuples and the drain skips the group
     - Minor
     - COUNT saturates at 2^32 - 1
     - The reference model's self-test; ``test=table_full`` pushes COUNT past 2^14. A run of 2^32
       tuples is out of reach, so the saturation itself is checked only in the model
   * - The wire from C1 to the crossbar was in no timing budget
     - Minor
     - Counted in the crossbar issue budget
     - Per-bank setup slack report from the routed database (run 16: crossbar to bank at least
       +196.6 ps, at overflow bank 1, and at least +246.9 ps at a direct bank)
   * - A dense range that crosses a 1,024-key boundary splits the vote, and a late candidate
       change sets a base that sends most groups to overflow
     - Serious
     - Two votes on 2,048-key blocks offset by 1,024 keys; the larger count wins
     - ``test=directed`` (base choice and boundary columns: keys 1,536 to 2,559 and 2,560 to
       3,583, in order, shuffled, and with each vote emptied just before the last key; base must
       be the low end and no group may go to overflow)
   * - A new overflow key repeated two cycles later reads macro K before the first claim is
       visible and takes a second slot
     - Serious
     - Claim and K write one edge after issue, with the claimed key forwarded to the next probe
     - ``test=overflow`` (one new key repeated 1 to 4 cycles after its claim at the bank, in
       direct and hash-only mode, and two new keys of one K row back to back)
   * - A spilled overflow key sent every beat halves the bank's rate
     - Serious
     - One-cycle probe over pairs p and p+1 (odd-pair keys in flip-flops)
     - ``test=overflow`` (a key in the second pair of its window, and two such keys alternating,
       every beat with three direct keys; fails below 3.5 tuples a cycle, measured 4.00)
   * - Overflow writes could take 13 cycles, beyond the 8-cycle bound that all ten banks must
       meet
     - Serious
     - Admission range-checks the keys on the pins and charges each outlier to both overflow
       banks; overflow latency is at most 8 cycles
     - ``make latency`` (bursts of beats of four outliers of one overflow bank, hash-only,
       workload; both overflow banks reach exactly 8)
   * - A column with no groups never produces ``result_last``
     - Serious
     - Such a column emits one beat with zero data and ``result_last``
     - ``test=directed`` (empty column in sampled, forced-base and hash-only mode, and after a
       sampling pass with keys)
   * - With the limit check moved after the admission registers, ``tuple_ready`` comes from
       eight gates after about 45 flip-flops and arrives at 316 of the 320 ps that its output
       budget leaves at placement; a port register clocked late by the tree takes the rest
     - Minor
     - None in the RTL; the path is repaired with the others, and its launch registers count as
       port registers for the clock skew rule
     - Equivalence check and unchanged bench output (run 05); output timing after the tree and
       at global route (run 06); sign-off setup at SS, ``tuple_ready`` at +10.8 ps in run 16
   * - The interface description and the specification still called ``tuple_ready`` a
       flip-flop after that change
     - Minor
     - Both now say it is logic after flip-flops with no path from any input other than
       ``rst_n``
     - The interface description (ports) and the specification (Admission), as they stand at
       release 1.0.1
   * - A clock gate's clock pin sits above its gated branch, so the registers that launch its
       enable are clocked about 190 ps later than the gate at SS; the overflow banks'
       pair-index registers, through a 32-way key select and compare, missed setup at the key
       write gate and the odd-pair key gates by up to 35.2 ps (run 06)
     - Serious
     - After the tree the launch registers are clocked up to three buffers earlier where the
       paths into them keep 100 ps (specification, Clock tree; in the flow since run 12)
     - Sign-off setup at SS: met on the ECO's layouts of runs 11, 15 and 16; in run 14 no gate enable
       was among the misses (the three were admission inputs, below)
   * - Scan order by clock arrival over a whole chain joins flip-flops across the die; such links
       from overflow bank 0 to overflow bank 1 lost 30 to 40 ps of hold between global route and
       the extracted layout and missed hold at FF by up to 13.7 ps (runs 06 and 10)
     - Minor
     - Each chain is ordered by clock arrival within windows of 64 flip-flops of the stitched
       order, links under 10 ps are buffered after the tree (in the flow since run 12), and the
       ECO buffers the remaining misses at their pins on the extracted layout
     - Sign-off hold at every corner: +6.4 ps at FF in run 11, +7.7 ps at FF in run 14 (clean
       checkout), +5.9 ps at FF in run 15 and in run 16 (release 1.0, from an empty folder)
   * - The Liberty models of the hand-off kept the BUFx2 driving cell of the functional SDC, since
       ``set_drive 0`` does not remove ``set_driving_cell``: setup at ``tuple_key[0]`` read 41 ps
       worse at SS than the block's own
     - Minor
     - The models are written from the functional SDC without its ``set_driving_cell`` line
     - ``make views-check`` reads each model back and records its arcs
   * - The flow's timing of the port paths and sign-off's differ by 20 ps or more on the
       extracted layout: after the ECO the flow sees ``tuple_ready`` at -16.3 ps and the
       admission inputs passing, sign-off sees ``tuple_ready`` at +8.3 ps and three admission
       inputs at down to -10.7 ps (run 14)
     - Serious
     - Every ECO step reads the SPEF before the constraints, so that ``at_mean_arrival`` takes
       sign-off's reference register. Read first, the constraints took another register; the
       ECO's hold repair then saw the admission inputs' hold too short and buffered
       ``u_admit.lane_above[0]`` at its D pin, which cost that path the 20 ps that sign-off
       found missing (run 14). Without that buffer the path has +8.5 ps on the base layout
     - Sign-off setup at SS: +8.1 ps at ``tuple_key[4]`` to ``u_admit.lane_above[0]`` and
       ``tuple_ready`` at +10.8 ps in runs 15 and 16 (SIGNOFF PASS); run 14 failed at -10.7 ps
   * - One flip-flop of the drain's gated tree, ``u_drain.read_source[3]``, hangs on a branch net
       with eight loads and 32.7 fF of wire: 88.4 ps of clock slew at typical against the 60 ps
       limit (run 14)
     - Serious
     - The ECO's clock step gives any flip-flop whose clock slew at SS is over 55 ps a clock
       buffer at its own location (100.2 ps before, 14.2 ps estimated after, for this one)
     - Sign-off clock slew at TT: 43.5 ps at worst, none of 15,062 pins over, in runs 15 and 16; 88.4 ps
       in run 14
   * - The ECO leaves slew misses of up to 10 ps to the threshold-voltage swap, which has nothing
       to swap on an SLVT driver: ten loads of one net driven by an SLVT BUFx10 stay up to 10.5 ps
       over at FF after the full route (run 14)
     - Minor
     - The ECO's repair step splits each net of eight loads or more whose slowest load comes
       within 50 ps of the limit, the far half of its loads taking a buffer of their own (six
       nets on run 14's base layout, this one among them): such a net's slew comes from its
       wire and moved by 45 ps in run 14's route
     - Sign-off slew: none over at any corner in runs 15 and 16 (worst 297.9 ps at FF, 318.2 ps at SS on
       a clock gate's output, which the split leaves alone)
   * - On the workload the free clock branch draws 7.40 mW, 31.9% of the standard-cell power,
       for 2,516 flip-flops clocked every cycle: bank payload and probe registers, overflow
       valid bits, crossbar selection, the capture register, counters and configuration, most
       of which hold their value or carry one that nothing reads (power breakdown of run 16)
     - Serious
     - 39 more clock gates, one per such register group. Each opens at every edge at which its
       registers take a value that is read, and its enable includes the synchronized reset
       (specification, Clocking and crossings). About 170 ``clk`` flip-flops stay free, the
       admission registers on the tuple pins among them
     - Sign-off ``rtl`` on the synthesized netlist, bench, mutants, coverage, ``make latency``,
       ``make reset-xsim``; a lock-step simulation against release 1.0's RTL from random
       power-up states (16 seeds of a million cycles with resets of both domains, 0 output
       mismatches, outside the repository). Run 27's sign-off: 16.72 mW of standard cells on the
       workload at TT, setup +4.97 ps at SS
   * - The first version of that change put the overflow banks' pair index (``home_odd``,
       ``odd_index``) behind the probe gate. In run 16 these registers start all 102 gate-enable
       paths under 50 ps of setup at SS (the key write gate at +14.5 ps), which pass only
       because the useful skew clocks them up to three buffers earlier; behind a gate they
       could be clocked no earlier than its output, about 320 to 370 ps against 352.5 ps
     - Serious
     - The pair index stays on the free clock (12 flip-flops a bank, about 0.035 mW)
     - The lock-step simulation of the fix; run 27's sign-off setup at SS, met on every path (worst
       +4.97 ps, on an admission input)
   * - The specification's account of the enables left out the deepest ones, and its table put
       the pair index behind the probe gate while the clock tree section still gave it useful
       skew
     - Minor
     - Both sections name the pair index and the key gates' enables
     - The specification, Clocking and crossings and Clock tree, as they stand at release 1.1
   * - ``rst_n`` falls inside a cycle in which ``tuple_ready`` or ``result_valid`` is high, and
       the port stays high up to the next ``clk`` edge, where a beat or a group is taken in reset
     - Serious
     - Each stream handshake is gated by a reset synchronizer of ``rst_n`` of its own at its edge,
       which asserts with ``rst_n`` (specification, Resets)
     - ``test=reset_handshakes`` (in ``test=reset_clk``), with ``rst_n`` in each quarter of the
       cycle after an open beat or group; both ports are checked at every edge with ``rst_n`` low
   * - ``presetn`` falls in the cycle in which ``pready`` is high, and a master that keeps ``psel``
       and ``penable`` sees the access complete at the next edge, in reset
     - Serious
     - ``pready`` is gated by the ``pclk`` domain's synchronized reset, which asserts with
       ``presetn``
     - ``test=reset_completion`` (in ``test=reset_access``): twelve accesses to ``pclk`` and ``clk``
       registers and unmapped addresses
   * - After 2^20 keys of one block the 20-bit vote count wraps to zero, and the next key of
       another block takes the candidate over: a long sampling pass of a dense range gets a base
       among the outliers and drops tuples
     - Serious
     - The count saturates, key by key in lane order, and is 32 bits wide (specification, Base
       choice)
     - ``test=vote_limit``: an unsorted column in ``test=sampler`` and a sorted one in
       ``test=directed``, each checking COLUMN_BASE and the aggregation pass against the model
   * - With counts that saturate at 2^20 - 1, a long sorted pass of a dense range that straddles
       a vote 0 block boundary takes both counts to the limit after vote 0 has changed its
       candidate, and the tie chooses vote 0, whose window lost the start of the range: the base
       lies inside the range and tuples below it are dropped
     - Serious
     - 32-bit counts, which no pass of up to 2^32 - 1 keys (as many as SAMPLE_COUNT holds) can
       saturate (specification, Base choice)
     - ``test=vote_split``: both passes of 1,051,076 and 4,300,000 keys, the shorter one also in
       ``test=table_full``, checking COLUMN_BASE, DROP_COUNT and ERROR against the model
   * - A START that waits out the init sweep is taken at the first ``clk`` edge after ``presetn``
       falls, and a ``pclk`` edge before it has already reset CONFIG and BASE, so the column runs
       with values that were never written, or ``state`` takes a mix of two
     - Serious
     - CONFIG and BASE are cleared only from the second ``pclk`` edge of the reset, when the
       request has been withdrawn in ``clk``, and no write takes effect in reset
     - ``test=reset_waiting_start`` (in ``test=reset_both``), with ``presetn`` placed before each
       of the edges around the end of the sweep
   * - No sign-off mode timed ``scan_en``: shift mode held it at 1 and the functional mode at 0,
       so its paths to the scan enables and clock gates had no setup or hold check
     - Serious
     - The shift constraints leave ``scan_en`` free with its 2 ns budget against each clock
       (specification, Scan)
     - Sign-off ``slack`` in shift mode at every corner: passed on run 27's layout (setup
       +304.4 ps at SS, hold +8.12 ps at FF)
