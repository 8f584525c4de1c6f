======================
Talca-WFS verification
======================

Testbench
=========

The block is verified by a self-checking top-level testbench, talca_wfs_tb,
written from the block specification and the interface specification. It
drives one instance through the pixel stream, the coefficient stream, the
result chain and the register ring. clk_core runs at 941 ps and clk_ring at
5 ns, with a random phase between them. A run is selected with +test=NAME,
and +seed=N sets the random stream. Every run ends with BENCH PASS or BENCH
FAIL.

The testbench computes the results of every frame from the pixels,
coefficients and table entries that it sent, including the gain estimator's
updates, and compares every local result exactly and in order. Frames of a
directed case are also compared with the results that the reference model
wrote for the case. Each frame is marked as required (complete and exact),
optional (exact or absent, in runs that overflow on purpose) or forbidden
(no results).

The estimator model takes each probe's capture from the diff of its mode in
the frame's output pass. A probe whose mode is rewritten during a pass, to a
mode that the pass has already read, meets neither mode in that pass and
keeps its previous capture, as the specification's capture step states.
Other settings written during a window give results that depend on the
cycle of the write. ``+test=capture`` writes the probe mode in a window of
cycles where the outcome does not depend on the cycle.

Every run also checks the following:

- coef_ready, pix_out_valid and res_out_valid are low from the edge after
  the first rising edge of clk_core at which the core is in reset until the
  reset ends, and ring_out_valid likewise on clk_ring. At that first edge the
  outputs still show the cycle before and are checked as normal traffic.
  coef_ready is high in the second cycle after a core reset,
- no coefficient word is taken (coef_valid and coef_ready both 1 at a
  clk_core edge) from the edge after the first edge of a core reset until
  the reset ends,
- every quad, upstream result and ring slot leaves the east pins exactly two
  cycles of its own clock after it entered the west pins,
- the assertions of the RTL hold, among them that no accumulator bank gets
  two reads in one cycle. They are checked from the end of the first reset
  of both domains on ($assertoff until then): before it the registers hold
  their start state, random in a gate-level run, the domains' resets
  included.

When it starts the pixel stream after a reset, the testbench waits until
coef_seen reads 1 and then sends an alignment quad (a single quad with
pix_in_last = 1). The first frame follows about 1,100 cycles after the first
coefficient word, so the coefficient stream leads by about four sweeps. With
this lead the buffer holds the next frame's first sweep at a core reset
anywhere in the last 16 quads of a frame, which +test=realign needs.

The pair testbench, talca_wfs_pair_tb, is the same source compiled with
TALCA_PAIR defined. It drives talca_wfs_pair, two instances abutted west to
east, with one pixel stream, one result chain and one ring through both.
``+node=0`` puts the west instance under test and ``+node=1`` the east one.
The instance under test gets the coefficient stream, its register requests carry
its position as hop, and the checks above apply to it through the other
instance. Every chain then passes in four cycles, and forwarded ring words
change their hop by two. The other instance gets no coefficient words, so it
drops every quad and only passes traffic on, except in ``+test=workload``.
Both instances share their reset pins, so at this level the core and ring
resets can only be applied to both instances at once.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Run
     - Stimulus
     - Checks
   * - ``+test=workload``
     - Case workload, 8 back-to-back frames of N = 64 with coef_valid held
       at 1. The result chain is idle apart from four upstream results
       before the first output pass, which measure its pass-through.
     - Results exact, frame-end latency within 560 cycles in every frame,
       the three workload figures. The run also gives the switching activity
       for power analysis.
   * - ``+test=upstream``
     - 1,792 upstream results a frame. Frames with the 2,048-cycle gap, then
       frames without it, then a recovery frame.
     - With the gap, results exact. Without it, the overflow bit is set,
       every frame is exact or absent, and abandoned_frames equals the
       missing frames. The recovery frame is exact.
   * - ``+test=stalls``
     - Frames of N = 64 to 67 with gaps of 1,024 cycles plus the
       partial-batch gap. Upstream bursts at random phases during the final
       sweep and near the end of the output pass. Two probes with a window
       of one frame, so that a gain update follows every output pass. Then
       a frame of N = 64 after the 2,048-cycle gap, whose output pass runs
       while upstream results fill seven slots of every eight; once the pass
       has read mode 255 and before its pass_done, upstream results fill
       every slot until the next frame's final sweep has begun, so that
       frame's output pass is requested while the tail of the one before is
       held.
     - Results exact, overflow bit clear. The held frame's successor starts
       its pass only after the gain update raised by the held pass's
       pass_done (block specification, Output unit), so it uses the new
       compensations and gain_late reads 1. Probe gains and compensations
       read back. A hold that starts too early loses the next frame to an
       overflow, and one that starts too late leaves gain_late at 0, so a
       mistimed hold fails the run.
   * - ``+test=ring``
     - Register map. Eight probes with gains updated from the frames. Table
       writes during two gain updates. Requests at a busy node. Table init
       during an output pass and just before a final sweep. Ring reset while
       a table write waits for a table init, at eight points of the wait,
       3 to 10 ring cycles after the node took the write. Core reset with a transfer
       outstanding and a request during a core reset. Forwarded traffic with
       changing hop fields.
     - Reset values, field widths, read-only and unlisted addresses. Table
       writes read back and used by the next frame. Retry in the request's
       own slot. gain_late counted when the init holds the pass. The waiting
       write lost with the ring reset: the entry reads the init's value.
       The ring reset falls less than 247 cycles after the init was
       requested and no request follows until the init has ended, or the
       run fails. Status 10 for the outstanding transfer
       and for the request in reset. Probe gains and compensations read
       back. Every register in the map is read twice after its write, and
       the pair testbench also checks the map of the other instance.
   * - ``+test=cases``
     - Cases n33 (with the partial-batch gap) and basic. The quads of basic
       come in groups of four, one batch, two cycles apart, the slope unit's
       limit in the block specification (Slope unit), and the first quad of
       each group keeps its time at the pixel cadence.
     - Results exact, latency within 560 cycles in every frame, mode_base
       wrap (basic). The run fails when no quad follows the one before it
       by two cycles.
   * - ``+test=corners``
     - Cases offsets and slope_corners.
     - Offsets near plus and minus 2^46, output ties and saturation, slope
       ties and saturation.
   * - ``+test=realign``
     - Core reset in mid-sweep. Core reset within the last 16 quads of a
       frame with the next frame's first word buffered. Both streams run on,
       with coef_valid high at the first edge of each reset.
     - First processed frame with zero slopes, every later frame exact,
       coef_seen and pixel_running set. The run fails when coef_valid is low
       at the first edge of a reset, or when no reset takes a word there.
   * - ``+test=resets``
     - Ring reset alone, core reset alone and both, at their minimum
       lengths, in every ring cycle (0 to 17) of a transfer, with both
       streams running. A quad, an upstream result, a coefficient word and a
       ring request in the first cycle after each reset. Every core reset
       has coef_valid high at its first edge. Then a core reset whose first
       edge takes a coefficient word with coef_first = 1.
     - Port checks, outcome of the cut transfer, register contents after
       each reset. The run fails when coef_valid is low at the first edge of
       a core reset, or when no core reset takes a word there. The
       coefficient word offered in the first cycle after a core reset is
       taken one cycle later. The coef_first word taken at the first edge of
       the last reset leaves coef_seen at 0, so it starts no sweep, and the
       frames after the realignment are exact.
   * - ``+test=gain``
     - Cases gain and gain_window2.
     - Gains from frame N applied in frame N+1, probe_gain and probe_comp
       read back.
   * - ``+test=overflow``
     - Coefficient pauses that drop the first, a middle and the last batch
       of a frame. Then a pause 200 cycles shorter, which fills the batch
       queue with three batches and drops none. Then case A of the stream
       recovery bench: a frame whose stream has 10 sweeps for 16 batches,
       and a pause that drops its batch 10, followed by frames with gaps of
       4,096 cycles whose neighbours take their coefficients from different
       sources.
     - Overflow bit, abandoned_frames, clearing of both. The frame with the
       full queue is exact and is not counted as abandoned. Later frames
       exact. The frame with the short stream gives no results, the next
       one is exact or absent, and the three after it are exact.
   * - ``+test=pairing``
     - A frame with an extra sweep, one with a missing sweep and one with
       both. Then case B of the stream recovery bench: a frame with 17
       sweeps, the next frame right after it, and a pause that drops that
       frame's batch 0, with the sources alternating as in the overflow
       run.
     - Later frames exact, overflow bit clear until case B. The frame with
       17 sweeps and the three frames after the next one exact, the next
       one without results, abandoned_frames 1.
   * - ``+test=capture``
     - Six probes, window of one frame. Probe 5 starts on mode 255 and is
       moved to mode 84 during the first output pass after reset, after the
       pass has read mode 84 and before it reads mode 255. The output pass
       of the second frame runs while upstream results fill three slots of
       every four.
     - Every frame exact. Probe 5 enters the first update with its reset
       capture of 0. The second frame's last result leaves at least 900
       cycles after its last quad, and the block is complete. Probe gains
       and compensations read back.
   * - Pair testbench, every run above
     - The block's runs through the pair, six with the west instance under
       test (workload, stalls, cases, realign, gain, overflow) and six with
       the east one.
     - The block's checks, with four-cycle chains through the pair.
   * - Pair testbench ``+test=workload +node=0``
     - As the block's workload, with the east instance also running. The
       east one gets the same sweeps with their lanes rotated by one, three
       table entries of its own and a mode_base 1,024 above the west one,
       and is addressed through the ring with hop 1.
     - Every frame of the east instance exact against the frames that the
       west one completed, and its frame_count. The workload figures come
       from the west instance, and the pair prints its pass-through as a
       line of its own.

Directed cases
==============

The directed cases are generated from the reference model with fixed seeds.
Each holds the register writes, the quads, the coefficient stream of one
frame (repeated for every frame), the expected results and the register
reads that follow the last frame. The testbench adds its own timing, which
must not change any result.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Case
     - Run
     - Content
   * - workload
     - ``+test=workload``
     - N = 64, 8 frames, random data, table init only, no probes
   * - n33
     - ``+test=cases``
     - N = 33, a last batch of one quad with nonzero coefficients in its
       unused lanes
   * - basic
     - ``+test=cases``
     - N = 64, random data, six table entries, mode_base 0x780 so that local
       modes 128 to 255 wrap to global modes 0 to 127
   * - offsets
     - ``+test=corners``
     - Offsets near plus and minus 2^46 and at -2^47, compensations from 0
       to 0xFFFF, both 24-bit limits, round-half-to-even ties
   * - slope_corners
     - ``+test=corners``
     - Slope ties and limits, a dark frame, frame flux below and equal to N
   * - gain
     - ``+test=gain``
     - 5 probes, window of one frame, alpha_shift 1
   * - gain_window2
     - ``+test=gain``
     - 6 probes, window of two frames, alpha_shift 2, a gain clamped at 0
       and captures saturated to 32 bits

Workload figures
================

``+test=workload`` prints three figures. N is the frame length (64) and F
the number of frames (8).

.. list-table::
   :header-rows: 1
   :widths: 24 54 10 12

   * - Figure
     - Definition
     - Limit
     - Value
   * - macs_per_cycle
     - 512 x N x (F - 1) multiply-accumulates, divided by the cycles from
       the last result of the first frame to the last result of the last
       frame
     - 8 (the run fails below 7.99)
     - 8.000
   * - frame_latency_cycles
     - The largest number of core cycles from a frame's last quad on the
       west pins to its last local result on the east pins
     - 560
     - 282
   * - passthrough_cycles
     - The largest delay from the west to the east pins of a quad, an
       upstream result or a ring slot, in cycles of its own clock
     - 3
     - 2

Four-state reset check
======================

The reset check simulates the RTL of talca_wfs and of talca_wfs_pair in
Icarus Verilog 13, where every flop and memory word starts unknown and
nothing is initialized. The testbench reset_xcheck_tb pulls both reset pins
low before the first clock edge, holds them for their minimum lengths (16
clk_core and 4 clk_ring rising edges) with both clocks running, releases
them and runs 2,000 more core cycles. Data pins stay unknown throughout,
pix_in_last is held at 0 and no valid is raised. The pair level is built
from the same file with the macro PAIR.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Output
     - During reset
     - After reset
   * - pix_out_valid, res_out_valid, coef_ready (coef_w_ready and
       coef_e_ready of the pair)
     - 0 while rst_core_n is low
     - 0 or 1
   * - ring_out_valid
     - 0 while rst_ring_n is low
     - 0 or 1
   * - scan_out (scan_out_w and scan_out_e of the pair)
     - 0
     - 0 or 1
   * - pix_out_last
     - not checked
     - 0 or 1

The check fails, and names the port, when an output is unknown or high
impedance, or when it is not 0 while its reset pin is low. It also fails
when an assertion of the RTL fails, because an assertion on an unknown value
fails in Icarus.

``make reset-xcheck`` runs scripts/reset_xcheck.sh. ``make
reset-xcheck-test`` runs scripts/reset_xcheck_test.sh, which removes the
reset of the coefficient buffer's bank-full flags in a copy under
build/verif/ and passes only when the check then fails on coef_ready at both
levels.

The RTL is read unchanged with -g2012. Icarus 12 rejects the labelled
immediate assertions of the RTL, so the script requires version 13 or later.
Icarus warns that the always_comb blocks with constant part-selects in
talca_gain_estimator and talca_regs become sensitive to the whole vector,
which changes no result. The kit's models of fakeram_256x128 and
fakeram_256x64 hold an edge-sensitive path in their specify blocks that
Icarus cannot parse. The script therefore reads copies made under build/
with the specify block removed and with the write corrected to replace the
old word.

Stream recovery bench
=====================

The testbench stream_recovery_tb drives one talca_wfs through batch overflows
and compares every frame that gives results with its own model. Pixels and
coefficients are hashed from the seed, the frame and the position, so every
frame has a coefficient stream of its own, and a frame computed with the
stream of a neighbouring frame is reported as such. The model uses the
reciprocal, slope and output functions of the sign-off testbench's package.
Before the streams start, a table init runs, eight random entries are
written and mode_base is set. The estimator is off. Frames have 64 quads, and
the coefficient stream leads the first frame by about four sweeps.

Each frame is either required, and then its results must be exact, or
allowed to be lost, and then it is exact or gives no results. A case passes
when every required frame is exact, the coefficient stream reached the
planned pause before the pause ended, the first dropped batch is the planned
one, every dropped batch belongs to a frame allowed to be lost, and
abandoned_frames equals the number of frames with dropped batches. Dropped
batches are counted from the slope unit's overflow pulse.

.. list-table::
   :header-rows: 1
   :widths: 8 64 28

   * - Case
     - Stimulus
     - Frames allowed to be lost
   * - A
     - Frames 0 to 3 back to back, then gaps of 4,096 cycles. The stream of
       frame K = 3 has 10 sweeps. It stops at the first word of K's sweep 7
       and resumes 376 cycles before K's batch 10 enters the batch queue
       (64 x 43 + 7 cycles after K's first quad), so batch 10 is dropped
       behind batches 7 to 9.
     - K and K+1
   * - B
     - Frames 0 to 4 back to back, then gaps of 4,096 cycles. The stream of
       frame K = 3 has 17 sweeps. It stops at the first word of K's sweep 13
       and resumes 376 cycles before batch 0 of K+1 enters the queue, so that
       batch is dropped behind K's batches 13 to 15. Six more batches of K+1
       are dropped while the stream catches up.
     - K+1
   * - C
     - Frames back to back. The stream stops at the first word of frame
       F = 3 while 514 frames pass, so three batches wait and 8,221 are
       dropped, and then sends every frame's stream. The pixel stream waits
       until the first word of frame F+514 has been taken and 1,100 cycles
       more (2.1 million cycles), or 2.3 million cycles at most. Four frames
       with gaps of 2,000 cycles follow.
     - F to F+513, and exactly 8,221 batches dropped

``make stream-recovery`` runs scripts/case_bench.sh, which builds the
testbench with Verilator (--binary --timing) and runs the three cases side
by side. Each case ends with CASE NAME PASS or CASE NAME FAIL, and a watchdog
stops case A or B after 200,000 cycles and case C after 5 million. The build
takes about 70 s and case C, the longest, about 15 s.

Partial reset bench
===================

The testbench reset_partial_tb checks that a core reset that reaches some
flops one clk_core edge later than the rest leaves the mode table unchanged.
Entry i of the table is loaded with offset 1000 + i and compensation 0x4000
through the macro's model. At a falling edge of clk_core the testbench forces
the core's reset net (the output of u_core_reset_sync) to 1 and pulls
rst_core_n low. E0 is the next rising edge. The chosen flops are then forced
to the values that they take without the reset and released before the next
edge (E1), where they take the reset too. The reset net is released after E1,
and the pin keeps the core in reset for 20 more edges. The table is copied
after E0 and compared with the macro's contents after the reset has ended,
so accesses made up to E0 count as completed.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Case
     - Access at E0
     - Flops that take the reset at E1
   * - estimator
     - A gain update (one probe, after the first frame's output pass)
       reads entry 5.
     - The estimator's state and entry_write. Its entry and comp_out are
       cleared at E0, so a write at E1 puts entry 5's offset with
       compensation 0 into entry 0.
   * - ring_update
     - A ring write of entry 200 waits for its grant behind a gain update.
     - The register block's transfer registers (state, addr, write and
       wdata). table_addr and the data registers are cleared at E0, so a
       write at E1 puts zeros into entry 0.
   * - ring_init
     - As ring_update, behind a table init.
     - As ring_update, and table_addr, so a write at E1 puts zeros into
       entry 200.

The register block's command registers are held with its state because a
cleared wdata turns the waiting write into a read, which writes nothing.
``make reset-partial`` runs the cases in Icarus Verilog, in about 2 s.
Verilator does not always carry a force on a flop inside the design to the
logic that reads it, and Icarus accepts the release of the reset net only in
a plain initial block, where the testbench makes every force.

``make stream-recovery reset-partial RTL_DIR=DIR`` runs both testbenches on
the RTL files in DIR in place of those under rtl/.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Result
     - Sign-off bar
   * - Top-level testbench runs
     - 12 of 12 pass
     - every run passes
   * - Line coverage, block and pair
     - 99.1% and 99.4%
     - 90%
   * - Branch coverage, block and pair
     - 97.6% and 97.8%
     - 90%
   * - Mutants over all modules, block and pair
     - 29 and 28 of 30 caught
     - 85%
   * - Mutants in control logic, block and pair
     - 20 and 20 of 20 caught
     - 70%
   * - Four-state reset check, block and pair
     - pass
     - every listed output known
   * - Reset check on the copy without the bank-full reset
     - fails on coef_ready at both levels
     - the check fails
   * - Testbench with coef_ready forced high after the first edge of each
       core reset
     - ``+test=resets`` and ``+test=realign`` fail at that edge
     - the check fails
   * - Testbench runs ``+test=overflow`` and ``+test=pairing`` with cases A
       and B, block and pair
     - pass on the RTL of commit 6563de9. On the RTL of commit 42ccc08 both
       fail, on the first exact frame after the lost ones
     - every run passes
   * - Stream recovery bench, cases A, B and C
     - 3 of 3 pass on the RTL of commit 6563de9. On the RTL of commit
       42ccc08 all three fail, with every frame after the lost ones computed
       with the next (A) or previous (B) frame's stream, and 8,238 batches
       dropped in C
     - every case passes
   * - Partial reset bench, three cases
     - 3 of 3 pass on the RTL of commit 6563de9. On the RTL of commit
       42ccc08 all three fail, with entry 0 (estimator, ring_update) or
       entry 200 (ring_init) written during the reset
     - every case passes

Mutants that survive the draw, by the numbers in mutants/mutants.csv:

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Level, mutant
     - Change
     - Why no run shows it
   * - block, 7
     - the constant 1 in ``take_next[i] && i == 1`` of the slope unit's
       counts of dropped batches inverted, so entry 0 takes the tail's
       counts on a pop
     - Only the count of dropped later batches differs. It decides which
       sweeps the rest of an abandoned frame meets, and that frame sends no
       results. It could show only in when the batch queue frees behind such
       a frame, which no run times.
   * - pair, 17
     - the write enable of coefficient bank 2 of the east instance stuck at
       1 at the macro's pin
     - No input shows it. The pin differs only in a cycle that reads the
       bank and writes none (bank_ce 1, writing 0). The macro's model then
       returns the word stored before that cycle, as without the mutant,
       and writes the pin register's word over it. That word is never read: the dot unit
       reads each address of the head bank once in a sweep (one rd_en pulse
       for each mode issued, modes 0 to 255 in order) and pops the bank
       with the issue of mode 255. The bank is read again only once it is
       full again, and it becomes full only with a store to address 255
       that ends stores to addresses 0 to 255 in order, because a store
       goes to address 0 on a coef_first word and otherwise to the address
       after the last one, and the write bank moves on only after address
       255. A core reset clears the full flags, the write bank and the
       address, so the same holds after it. Every word that the mutant
       writes is stored over before the next read of its address.
   * - pair, 26
     - the ring node's failed flag of the east instance written with 0 in
       place of 1 in ACK_LOW while core_in_reset is 1
     - No input within the minimum reset lengths shows it. failed is read
       only in the SETTLE cycle, as failed or core_in_reset, and the
       mutant changes it only in an ACK_LOW cycle with core_in_reset 1. The
       SETTLE cycle after such a cycle always has core_in_reset 1 as well.
       A core reset holds rst_core_n low for at least 4 clk_ring edges
       (block specification, Resets, Minimum lengths), and the core's
       timed reset rises at most three clk_core edges after the pin falls
       and falls after the pin rises, so the ring samples it high at three
       edges in a row and core_in_reset is 1 for at least three ring
       cycles, a to a + 2. The timed reset clears bus_ack at the next
       clk_core edge, less than a ring period after the ring first sampled
       the reset, so ack_sync is 0 from cycle a + 1. The node takes no
       request while core_in_reset is 1, it enters ACK_LOW only from
       REQUEST and it leaves ACK_LOW for SETTLE after a cycle with ack_sync
       0, so within the pulse it is in ACK_LOW only in cycles a and a + 1,
       and the SETTLE cycle that follows is a + 1 or a + 2, still within
       the pulse. A ring reset returns the node to IDLE with core_in_reset
       at 1. Only a core reset that the ring samples at one
       or two edges, shorter than the minimum, lets the status differ.

Two earlier survivors of the pair are caught now. Mutant 25 (``quad_go &&
quad_phase`` stuck at 0 in the slope unit's quad_free of the west instance)
holds the quad register one cycle longer, so of quads two cycles apart, the
slope unit's limit (block specification, Slope unit), every second one is
dropped. ``+test=cases +seed=5 +node=0`` sends the quads of case basic that
way and fails with it: case basic's frames give no results. Quads at least 64
cycles apart, the cadence that the interface specification (Pixel stream)
states, always find the register empty, because a quad leaves it two cycles
after it entered, or for a frame's first quad once R is ready, at most 54
cycles after the frame before ended, and the mutant would not show.
Mutant 102 (the output unit's draining flag of the west instance stuck at 0)
lets a pass start before the previous pass_done. ``+test=stalls +seed=3
+node=0`` requests a pass while the tail of the pass before is held and fails
with it: that frame's results carry the compensations before the gain update
(172 of 256 wrong) and gain_late reads 0. With frames of 64 quads or more
this needs upstream results in every slot for about 4,000 cycles, more than
a row of eight sends in a frame. The interface specification (Result chain)
sets no limit on upstream results.

A fault in the register unit, the condition ``!req_sync``
in the TABLE state of talca_regs inverted, so that the unit leaves the wait
for the mode table while req stays high and waits on when req falls, is
caught at the ports of talca_wfs by ``+test=ring +seed=4``. With req high
the unit goes round IDLE, EXECUTE and TABLE and takes the grant on a later
pass, so only the cut write shows it: once req has fallen in the TABLE
state, the unit writes the entry when the init ends. A new request also
ends that wait, so the run sends none until the init has ended, and the
unit sees req fall in the TABLE state at only some of the eight points.
With the fault, the run fails at two of the eight, where the entry reads
compensation 0xABCD and offset 0x000789123456 in place of the init's 0x4000
and 0. ``+test=ring +seed=4 +node=1`` of the pair testbench fails the same
way at two of its eight points. The two checks that guard the test were
each seen to fail once on a bad input: a ring reset 60 ring cycles after
the node took the write (415 cycles after the init request) failed the
timing check, and a wait of one cycle in place of 512 failed the check
that the init has ended.

These figures come from sign-off's bench, coverage and mutant checks on the
RTL, with the mutants that sign-off draws, from the two reset-check targets
and from the stream recovery and partial reset targets. No line or branch is
excluded from coverage. The workload figures above come from the same bench
runs. The run that produced them is named in
the README's results table.

The check that no coefficient word is taken after the first edge of a core
reset was seen to fail once on a fault planted in the testbench and then
removed. The fault forced coef_ready to 1 from the falling edge of clk_core
after the first edge of each core reset until just after the next rising
edge. ``+test=resets +seed=8`` then failed with "coefficient word taken while
the core is in reset" at the second edge of each of its 37 core resets, next
to the check of coef_ready itself, and ``+test=realign +seed=7`` failed in the
same way at both of its resets. With the check's window moved one edge
earlier instead, and no force, ``+test=realign +seed=7`` failed at the first
edge of both resets, which shows that the RTL does take the word offered at
that edge.
