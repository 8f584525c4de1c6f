==============================
Talca-WFS block specification
==============================

Design
======

Talca-WFS is the slope, optical-gain and modal-reconstruction engine for the
pyramid wavefront sensor of an adaptive-optics real-time controller. It is an
ASAP7 hard macro of about 39,000 cells and seven SRAM macros. Eight identical
instances abut in a row on the controller chip. Every instance sees every
slope of the pupil and owns 256 of the 2,048 corrected modes.

For each frame the block forms two slopes from every pixel quad, multiplies
each slope into 256 modal accumulators, and at the end of the frame sends 256
compensated modal values along the result chain. A gain estimator measures the
optical gain of up to eight dithered probe modes and rewrites the per-mode
compensation between frames. Software reaches the block over a register ring
on its own clock.

The core clock runs at 1.0625 GHz (941 ps) at the SS corner (0.63 V, 100 C)
with 5% OCV. Ports, registers and the ring protocol are defined in the
Talca-WFS interface specification.

Data flow
---------

Pixel quads enter on the west edge and are forwarded east unchanged. The
slope unit turns each quad into an x and a y slope and packs the slopes of
four quads into a batch of eight. The coefficient stream enters on the north
edge and fills a buffer of four sweeps, where a sweep holds the 256 coefficient
words that one batch needs. The dot unit multiplies a batch with its sweep,
one mode per cycle, and the accumulator adds each product sum into the
mode's accumulator. After the last batch of a frame the output unit reads the
accumulators, removes the per-mode offset, applies the compensation and
inserts the results into the result chain.

.. list-table:: Units
   :header-rows: 1
   :widths: 16 20 18 46

   * - Unit
     - Module
     - Instance
     - Function
   * - Pixel port
     - talca_pixel_port
     - u_pixel_port
     - West pixel pins, east pass-through, realignment after a core reset
   * - Slope unit
     - talca_slope_unit
     - u_slope_unit
     - Sums and differences, frame flux, scaling, rounding, batch packing,
       batch queue of three entries
   * - Reciprocal
     - talca_reciprocal
     - u_reciprocal
     - Iterative divider shared by the slope unit and the gain estimator
   * - Coefficient buffer
     - talca_coef_buffer
     - u_coef_buffer
     - North coefficient pins, four banks used as a FIFO of sweeps, stage D1
   * - Dot unit
     - talca_dot_unit
     - u_dot_unit
     - Batch and sweep pairing, sweep control, stages D0 and D2 to D4
   * - Accumulator
     - talca_accumulator
     - u_accumulator
     - Read, add and write of 48-bit accumulators in stages D4 to D6
   * - Output unit
     - talca_output_unit
     - u_output_unit
     - Offset removal, compensation, rounding and saturation of each mode
   * - Result chain
     - talca_result_chain
     - u_result_chain
     - East pass-through of results and insertion of local results
   * - Mode table
     - talca_mode_table
     - u_table
     - Offset and compensation of each mode, table arbiter, table init
   * - Gain estimator
     - talca_gain_estimator
     - u_gain_estimator
     - Probe demodulation, gain filter, compensation interpolation
   * - Registers
     - talca_regs
     - u_regs
     - Control and status registers in the core domain
   * - Ring node
     - talca_ring_node
     - u_ring_node
     - Ring pass-through and the clock-domain crossing to the registers

Every macro and special cell sits behind a wrapper: talca_sram_256x128,
talca_regfile_128x64, talca_sram_256x64, talca_clock_gate, talca_sync and
talca_reset_sync. The two reset synchronizers are u_core_reset_sync and
u_ring_reset_sync.

Rates and sizes
===============

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Quantity
     - Value
     - Derivation
   * - Pixel quad
     - one every 64 cycles
     - pixel cadence of the sensor readout
   * - Slopes
     - one every 32 cycles
     - an x and a y slope from each quad
   * - Frame
     - 5,000 quads, 320,000 cycles, 301 us
     - a 3 kHz loop period of 333 us leaves about 32 us for the readout gap
   * - MAC demand
     - 8 per cycle
     - 2 slopes x 256 modes every 64 cycles
   * - Dot-product width
     - 8 lanes
     - equal to the demand
   * - Batch
     - 8 slopes, 4 quads, 256 cycles
     - one sweep of 256 modes at one mode per cycle
   * - Coefficient stream
     - 128 bits per cycle
     - 8 lanes x 16 bits, with no slack
   * - Product sum
     - 36 bits signed
     - 8 products of at most 2^30 in magnitude need 35 bits
   * - Accumulator
     - 48 bits exact
     - 32,768 slopes (16,384 quads) of at most 2^30 each stay within 2^45,
       which needs 47 bits
   * - Results
     - 256 per frame per instance, 2,048 on the chain
     - one per mode, 24-bit value with an 11-bit mode index

Dot-product width
-----------------

The dot-product width is the parameter DOT_WIDTH, and it is 8. A sweep
visits every mode once in 256 cycles whatever the width, so a width of W
lanes consumes W/2 quads in 256 cycles. A width of 6 takes three quads per
sweep while four arrive, so the block falls behind the pixel cadence and the
batch queue overflows within a frame. A width of 10 keeps up but needs a
160-bit coefficient word, which no longer matches the 128-bit coefficient
stream or the 128-bit coefficient banks and their four macros.

The first synthesis (OpenROAD-flow-scripts synthesis, hierarchical, before
scan insertion, timing repair and clock tree synthesis) gave 38,753 cells at
a width of 8, the one width that the 128-bit stream and the 256x128 banks
carry. The planned size is therefore about 39,000 cells, in place of the
requirement's estimate of 50,000, and neither padding nor a cut in function
moves it. The locked cell limit of 78,000 is twice the planned size, which
leaves room for synthesis settings. The outline and the floorplan check bound
the size more tightly (see `Floorplan`_). The cell count of each unit is given
in the trial synthesis run record.

Because the width equals the demand, a sweep that starts late is never made
up within a stream of frames. Only the gaps between frames absorb delay,
which gives the frame rules below.

Frame rules
===========

A frame is the sequence of quads up to and including a quad with
pix_in_last = 1. Its length N is the number of quads. A gap is idle time added
to the pixel cadence, so after a gap of G cycles the next frame's first quad
arrives no earlier than 64 + G cycles after the previous frame's last quad.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Rule
     - Value
     - Reason
   * - Frame length N
     - 64 to 16,384 quads
     - The lower bound leaves the gain update a whole frame even in a row of
       eight. The upper bound keeps the accumulators, the frame flux and the
       quad count exact.
   * - Gap after a frame whose N is not a multiple of 4
     - at least 64 x (4 - N mod 4) cycles
     - The partial last batch still takes a full 256-cycle sweep. The gap
       gives back the quads that the batch lacks.
   * - Gap between frames in a row of eight
     - at least 2,048 cycles
     - The chain carries 2,048 results per frame. The last instance of the
       row can insert its own results only into slots that the upstream
       instances leave empty, so its output pass lasts up to 2,048 cycles
       and holds the next frame's first sweep for that long.
   * - Single instance, idle chain, N a multiple of 4
     - no gap
     - Frames can follow back to back. This is the throughput workload.

Both gap rules apply together, so in a row of eight the larger one governs.
A frame that breaks the rules can overflow the batch queue. The outcome is
defined in `Batch overflow`_.

Units
=====

Pixel port
----------

The pixel port registers pix_in_valid, pix_in_last and pix_in_data at the pin
and drives the east pins from a second register, exactly two cycles later.
One cycle after the input register it hands the quad to the slope unit. In
normal operation every quad goes to the slope unit. After a core reset the
port withholds quads until both streams are aligned (see
`Realignment after a core reset`_).

Slope unit
----------

A quad holds four unsigned 12-bit pixels p0 to p3, one from each pupil image.
The slope unit computes, for every quad::

    sum = p0 + p1 + p2 + p3                  14 bits unsigned
    dx  = (p1 + p3) - (p0 + p2)               -8190 to 8190
    dy  = (p0 + p1) - (p2 + p3)               -8190 to 8190

Over a frame it adds sum into the frame flux F (28 bits) and counts the quads
in N (15 bits). Both are exact for every frame length within the rules. At the
quad with pix_in_last = 1, with that quad included, the slope unit asks the
reciprocal unit for R = recip(N, F), the reciprocal of the mean flux F/N as an
unsigned Q0.24 value. R scales every quad of the next frame.

Each of dx and dy (written d) is scaled and rounded as follows::

    m     = |d| * R                          38 bits
    q     = (m + 2^12) >> 13
    slope = min(q, 32767)    for d >= 0
    slope = -min(q, 32768)   for d < 0

The slope is d * R / 2^13, that is d / (F/N) in Q5.11 computed with the
truncated reciprocal, rounded to nearest with ties away from zero and
saturated to signed 16 bits. It can be one LSB smaller in magnitude than
d / (F/N) rounded. The unit forms the signed product d * R, adds 2^12
(2^12 - 1 when d < 0) and shifts right arithmetically by 13 bits, which gives
the same result. R is 0 after a core reset, so the first frame after the reset
has all-zero slopes.

One multiplier scales x and then y, so quads must be at least two cycles
apart. The next frame's first quad waits inside the slope unit until R is
ready, which takes at most 54 cycles from the previous frame's last quad when
a division of the gain estimator holds the reciprocal unit. The unit holds
only one waiting quad, and a second quad that arrives while it waits is
dropped and flagged by an assertion. Quads at the pixel cadence of one in 64
cycles never meet either limit.

Quads of a frame are numbered i = 0 to N-1. Quad i goes to batch i/4
(rounded down). Its x slope fills lane 2(i mod 4) and its y slope lane
2(i mod 4) + 1. A batch is complete after its fourth quad or after the
frame's last quad, and lanes without a quad hold zero. Each batch carries a
first flag (batch 0 of the frame), a last flag (the batch holds the frame's
last quad), an abandon flag and a skip count, which are described under
`Batch overflow`_. A batch enters the three-entry batch queue 5 cycles after
its last quad reaches the slope unit. The head of the queue goes to the dot
unit, which pops it with a one-cycle pulse.

Reciprocal
----------

The reciprocal unit divides by restoring division, one quotient bit per cycle.
For a numerator n and a denominator d, both 28 bits, it returns a 24-bit
result::

    result = 2^24 - 1                 if n >= d (this includes d = 0)
    result = floor(n * 2^24 / d)      otherwise

The operands are sampled at the grant, and the done pulse comes 25 cycles
after it. The result is valid from the done pulse until the cycle after the
next grant. The slope unit (requester 0) and the gain estimator (requester 1)
share the unit. When both wait, the slope unit goes first. A division that has
started is never pre-empted.

Coefficient buffer
------------------

The coefficient buffer holds four banks of 256 words of 128 bits, used as a
FIFO of four sweeps and written in the order 0, 1, 2, 3, 0 and so on. Each
bank is empty, filling or full, and carries a first flag.

Word j of a sweep is written at address j of the write bank, and after word
255 the bank is full. A word with coef_first = 1 always starts a new sweep at
address 0 of the write bank and sets that bank's first flag. A partly filled
write bank is restarted, which discards its earlier words. The oldest full
bank is the head, which the dot unit reads. A bank is never read and written
in the same cycle, because the head is full and the write bank is not.

coef_ready falls when a word could not be stored, that is when every bank is
full or the last free address is already claimed by a word in flight between
the pin and the bank. The buffer also owns stage D1: the read data of the head
bank is selected and registered into a 128-bit word for the dot unit.

Four sweeps cover 16 quads of the pixel stream. This is how far the
coefficient stream can run ahead of the pixels.

Dot unit
--------

The dot unit pairs the head batch with the head sweep. In normal operation the
two first flags agree and the sweep runs. Other combinations occur only after
a reset or a dropped batch, and are described under
`Batch and sweep pairing`_.

A sweep issues modes 0 to 255 at stage D0, one per cycle. Bubbles are
inserted only at D0, when no sweep is available or when a sweep is held.
Stages D1 to D6 never stall. A sweep of a batch with the first flag set is a
first sweep and writes the accumulators without adding. A sweep of a batch
with the last flag set and the abandon flag clear is a final sweep.

While an output pass is pending, every sweep other than a final one issues
mode m only after the pass has read mode m. This keeps the previous frame's
values until they are read, also when a sweep that adds follows a final
sweep because the next frame's first batch was dropped. A final sweep issues
its mode 0 only when no output pass is pending and then runs without a hold,
since its own pass follows behind it. For frames of 16 or more batches the
earlier pass has always ended by then. In the cycle after the final sweep's
mode 0 reaches D4, the dot unit raises final_start for one cycle, which
requests the frame's output pass.

When a sweep completes, the dot unit pops the batch and the sweep with
one-cycle pulses and takes the batch's skip count. It then discards as many
further sweeps as that count, whatever their flags, one per cycle as they
become available.

Dot product
~~~~~~~~~~~

Each lane multiplies a signed 16-bit slope with a signed 16-bit coefficient.
The eight products are not formed separately. They are merged into one
compressor tree and a single carry-propagate adder that produces the 36-bit
signed product sum::

    P = sum over k = 0..7 of slope[k] * coef[k]

The slope is the multiplier in radix-4 Booth form. Its eight digits per lane
are recoded once per sweep, when the sweep's mode 0 leaves D1, into 192 flops
(8 lanes, 8 digits, 3 bits each), which keeps the encoder out of D2. The batch
stays at the head of the queue until the sweep issues mode 255. Each digit
selects 0, 1 or 2 times the coefficient, inverted for a negative digit, which
gives 64 partial-product rows. The sign extension of those rows is folded
into one constant. The negation increments depend on the slopes alone, so
they are summed once per sweep into an 18-bit register, which is merged with
the constant into a ninth row.

The final adder is matched to the arrival profile of the tree's output bits
rather than built for uniform arrival. The low 8 bits settle early and are
added in D3, and the high 28 bits are added in D4 by a Sklansky prefix adder
that takes the low part's carry. This follows the treatment of the tree and
its final adder in the review record of MUL-GPT, an
internal-timing-structure-aware generative optimization framework for
multiplier circuits (sections "Paper summary" and "Critical strengths").

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Stage
     - Unit
     - Work
   * - D0
     - dot unit
     - Sweep control issues mode m and registers the bank read address.
   * - D1
     - coefficient buffer
     - The head bank returns word m, which is selected and registered.
   * - D2
     - dot unit
     - Booth selection of the 64 rows, three levels of 4:2 compressors down
       to eight rows (64, 32, 16, 8).
   * - D3
     - dot unit
     - The eight rows and the correction row, nine in all, go to two rows
       through two levels of 3:2 compressors and one of 4:2 (9, 6, 4, 2).
       The low 8 bits of the final adder.
   * - D4
     - dot unit, accumulator
     - The high 28 bits of the final adder into P. The accumulator read of
       mode m is issued.
   * - D5
     - accumulator
     - Accumulator data plus the sign-extended P, 48 bits.
   * - D6
     - accumulator
     - Write of the sum.

A tree from 72 rows to four with the Booth selection in front did not fit
one period on LVT at SS, while the next stage had time to spare. Closing it
with SLVT would have spent a large part of the SLVT allowance on one stage
(finding 10 of the design review). D2 therefore stops at eight rows after
three levels of 4:2 compressors, and the recoding and the negation increments,
which change only once per sweep, are kept out of it. D3 takes the nine rows
to two, and the final adder has a stage of its own. The split costs one cycle
of latency.

The timing of D1, D5 and D6 rests on the SRAM macros' Liberty models, which
exist at the typical corner only. Those paths are timed with the macro
timing derated by 10%, and their slack figures are estimates. At the trial
synthesis D5 is the tightest stage, at about 750 ps.

Accumulator
-----------

Modes are split into an even and an odd bank of 128 words of 64 bits. Mode m
lives at address m >> 1 of its bank, in bits 47:0, and bits 63:48 are
written as zero. For a sweep that is not a first sweep the read is issued at
D4, the data arrives at D5, and the sum acc + sext(P) modulo 2^48 is written
at D6. A first sweep writes sext(P) without a read. Each mode is visited once
every 256 cycles, so the two cycles between a mode's read and its write never
meet another access to that mode.

The sweep's reads alternate between the two banks. Each bank has a read
arbiter in which the sweep wins, and the output pass gets a read in a cycle
when the sweep does not read that bank. The output pass follows the final
sweep through written_ptr, the count of modes written by the most recent
final sweep. The count is cleared when that sweep writes mode 0 and holds 256
after it completes.

Output unit
-----------

The output pass of a frame is requested by final_start. It starts when
neither gain_busy nor the table's init busy is set, and no earlier than one
cycle after the previous pass_done, so that a gain update raised by that
pass already shows on gain_busy. A pass counts once in gain_late when the
final sweep had written mode 0 while either busy signal held the start.

The pass reads modes m = 0 to 255 in order. Mode m is read only after the
final sweep has written it, and only in a cycle in which the accumulator read
and the mode-table read are both granted. Read data that finds the first
stage held by a full result queue is dropped, and the mode is read again.
out_ptr counts the modes captured in the first stage, and pass_done follows
one cycle after the capture of mode 255. A table init or a ring write to an
entry during a pass is seen by the pass if it lands before the pass reads
that entry. For each mode::

    diff  = acc - offset                     49 bits signed
    diff  = clamp(diff, -2^37, 2^37 - 1)     38 bits signed
    prod  = diff * comp                      54 bits signed
    value = round_half_even(prod / 2^14)
    value = saturate(value, -2^23, 2^23 - 1)

The offset is signed 48 bits and comp is an unsigned Q2.14 compensation. The
clamp does not change any result, because a difference beyond 38 bits
saturates the value for every nonzero compensation. The result goes through
seven pipeline stages into the four-entry local queue of the result chain. A
full queue stalls the output unit without loss. The unit also sends each
mode's unclamped diff, saturated to signed 32 bits, to the gain estimator.
Each stage's registers are clocked only when a result moves into them.

Result chain
------------

Results from upstream enter res_in, are registered, and leave res_out from a
second register exactly two cycles later. An upstream result always passes.
The head of the local queue goes out in the first cycle whose input slot is
empty, with the global mode index (mode_base + m) mod 2,048. mode_base is
added when the result is inserted. The output of one instance therefore
leaves in ascending mode order, interleaved with upstream results. res_full
is registered and set while the queue holds four results.

Mode table
----------

The mode table is one 256 x 64 SRAM. Entry m holds the signed 48-bit offset
of mode m in bits 63:16 and its Q2.14 compensation in bits 15:0. An offset
that removes the reference slopes exactly needs 45 to 47 bits for 5,000 to
16,384 quads, which leaves no room in the word for anything else. The eight
probes' filter state is therefore kept in flops of the gain estimator. This
departs from the requirement, which places the filter state in the table.

The table contents are unknown after power-up. Software writes every entry
through the registers or starts a table init, which writes offset 0 and
compensation 0x4000 (1.0) into all 256 entries in ascending order from entry
0, one in each cycle that the output pass leaves free (256 cycles when no pass
runs). The table serves one access per cycle. The output pass comes first,
then the table init, then the gain estimator, and register accesses last. A
table init starts only when gain_busy is 0, and the gain estimator gets no
grant while an init runs, so the two never overlap. Register accesses wait
while a gain update or a table init runs, because a register write that fell
between the update's read and write of an entry would be lost.

Gain estimator
--------------

The estimator demodulates up to eight probe modes over a window of W frames
and turns each probe's gain into a compensation. Its settings are registers:
the probe count (0 disables the estimator), each probe's local mode and
16-bit scale, the window length W (1 to 24), a 24-bit dither pattern, the
filter shift a and the gain shift s. The register fields are given in the
interface specification.

Only frames with an output pass count. Frame n of the window (n = 0 to
W-1) uses the dither sign sign[n] = +1 when bit n of the dither pattern is 1
and -1 otherwise. The algorithm for every probe p below the probe count:

1. Capture. During each output pass, y[p] is the diff of mode
   probe_mode[p], saturated to signed 32 bits. A probe whose mode the pass
   does not meet, because its mode was rewritten during the pass to one
   already read, keeps its previous capture, which is 0 after a core reset.
2. Demodulation. D[p], signed 40 bits and cleared at the start of the
   window, accumulates sign[n] * y[p].
3. At the end of the window's last output pass, the raw gain is
   ``g[p] = clamp(floor(D[p] * probe_scale[p] / 2^s), 0, 65535)``, an
   unsigned Q2.14 value.
4. The filter state G[p] is unsigned Q2.22 in 24 bits and is 2^22 (1.0)
   after reset. It is updated as
   ``G[p] = clamp(G[p] + (((g[p] << 8) - G[p]) >>> a), 0, 2^24 - 1)``,
   where the difference is signed 26 bits and ``>>>`` is an arithmetic
   shift.
5. The compensation is ``c[p] = min(65535, recip(2^12, G[p]))``, an unsigned
   Q2.14 value close to 1/G[p], taken from the shared reciprocal unit.
6. The table is rewritten for m = 0 to 255 in ascending order. Each entry is
   read, its compensation replaced and its offset kept, and written back.

With K probes, the compensation of mode m is chosen by the first rule that
applies::

    m <= probe_mode[0]                 c[0]
    m >= probe_mode[K-1]               c[K-1]
    probe_mode[p] <= m < probe_mode[p+1], lowest such p:
        c[p] + floor((c[p+1] - c[p]) * (m - probe_mode[p])
                     / (probe_mode[p+1] - probe_mode[p]))

The division rounds toward minus infinity. With strictly ascending probe
modes exactly one rule applies. Probes at or above the probe count keep their
filter state and compensation. The clamp in step 4 never acts, because the
new G[p] lies between the old G[p] and g[p] << 8.

gain_busy is set while the estimator demodulates, for up to 8 cycles after
every output pass, and while an update runs. An update takes at most 1,072
cycles with eight probes in ascending modes. Probe modes that are not
ascending make it longer, by up to about 7 x 254 cycles. The output pass of
the next frame waits for the update. Ring writes to the estimator's settings
(addresses 0x08 to 0x1F) wait while gain_busy is set.

Gains measured in a window apply from the next output pass, so with W = 1 the
compensations computed from the pass of frame N are used by the pass of frame
N+1. Every update rewrites all 256 compensations, including any that software
wrote.

Frame-end latency
=================

The latency runs from a frame's last quad at the west pins to the instance's
last result at the east pins, with no upstream results on the chain. The last
batch of a frame holds r quads (r = 1 to 4).

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Step
     - Full batch (r = 4)
     - Partial batch (r = 1)
   * - West pins to the slope unit
     - 2
     - 2
   * - Slope unit to the batch queue
     - 5
     - 5
   * - Wait for the previous sweep, 256 - 64r cycles
     - 0
     - 192
   * - Batch queue to the write of mode 0 at D6
     - 7
     - 7
   * - Final sweep, write of mode 0 to write of mode 255
     - 255
     - 255
   * - Write of mode 255 to the result queue (output pass and its seven
       stages)
     - 11
     - 11
   * - Result chain to the east pins
     - 2
     - 2
   * - Total
     - 282
     - 474

Both figures stay within the 560-cycle limit, provided that the last batch's
sweep is already in the coefficient buffer when the batch enters the queue
and that no table init holds the output pass.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 20 20 16 22 22

   * - Instance
     - Macro
     - Size (um)
     - Use
     - Orientation
   * - u_coef_bank0 to u_coef_bank3
     - fakeram_256x128
     - 16.72 x 84.0
     - one sweep each
     - R180 and MX in mirrored pairs, pins facing the shared channel, clock
       pin to the south
   * - u_acc_even, u_acc_odd
     - fakeregfile_128x64
     - 8.36 x 33.6
     - accumulators of the even and odd modes
     - MX or R180, pins toward the accumulate logic
   * - u_mode_table
     - fakeram_256x64
     - 16.72 x 42.0
     - offset and compensation
     - pins toward the output unit

The wrappers are talca_sram_256x128, talca_regfile_128x64 and
talca_sram_256x64. Every macro has a read latency of one cycle. The register
file is one-read, one-write with both ports on the core clock and the write
mask tied to all ones. The SRAMs are single-port. Every macro has its pins on
one edge on M4 and blocks M1 to M4 over its whole area. The macro instances
are u_coef_buffer/u_coef_bankN/u_macro (N = 0 to 3),
u_accumulator/u_acc_even/u_macro, u_accumulator/u_acc_odd/u_macro and
u_table/u_mode_table/u_macro. The flow finds them by these names, so the
wrapper instance names must keep them.

The shipped Verilog model of fakeram_256x128 ORs a write into the old word,
and the shipped register-file model does not match its LEF pins. The
testbench uses the project's own write-replace models. In the register-file
model a read on the same edge as a write to the same word returns the old
word. The accumulator never does this, and an assertion checks it.

Floorplan
=========

The synthesized netlist has 4,902 um2 of standard cells, and the macros take
6,882 um2. Utilization is defined as cells plus macros over the core area.
The requirement's starting utilization is 54%. With a margin of 1.08 um
around the core and an outline aspect ratio of 1.3 (width to height), the
block is about 170 x 130 um. The height is a whole number of rows and the
width a whole number of 1.728 um, the least common multiple of the site width
and the M1 to M7 pitches, so that an instance abutted to the east lands on the
same sites and tracks. The width nearest to the target core area is taken,
which moves the aspect ratio by less than one step. At 54% this gave a die of
169.344 x 130.950 um (1.293) and a core of 167.184 x 128.790 um on the
netlist of the RTL freeze, the outline of the freeze.

From the RTL freeze on, that outline is stated in the floorplan stage
(DIE_OUTLINE in the flow settings) rather than derived, so a change of the
netlist can't move it. On the present netlist 54% derives a die of 171.072 x
131.490 um (22,494 um2), over the die goal of 22,200 um2 in the locked limits,
so the block keeps the outline of the freeze, whose starting utilization is
54.73%, and misses the requirement's 54%. The stage still derives the outline
from the synthesized area at 54% and keeps it in the database. The floorplan
check fails where the database's die or core differs from the stated outline,
and the outline check fails where the derivation differs from it or the
starting utilization is not 54%, as it does on this netlist. The goal of a
die area of at most 22,200 um2 in the locked limits holds the outline too.
Each memory is moved down by whole rows, at most seven, until its M4 pins lie
on the M4 tracks.

The four coefficient banks stand along the north edge as two mirrored pairs.
Each pair faces an 18.4 um channel that carries its pins, which leaves rows of
at least 14 um beside the macros after the 2 um halos, because shorter rows
get no tap cells. The coef pins sit above the two channels, with their input
registers in a strip under the north edge. The accumulator banks fill the
north-east corner across a third channel of the same width, the even bank to
the west with its pins east and the odd bank to the east with its pins west,
and the mode table stands under the odd bank with its pins west.

The south band carries the datapath from west to east: pixel port, slope unit
and reciprocal, the dot unit under the two channels, the accumulate logic,
the output unit and the result insertion. The ring node and the reset
synchronizers sit in the south-west corner next to the clock pins. Halos
around the macros are 2 um.

The west and east pins use M4 and M6 and the north pins M5 and M7. Every
west pin has its east twin on the same track and layer, so that abutted
instances connect directly.

Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 15 22 22 41

   * - Clock
     - Functional period
     - Shift period
     - Domain
   * - clk_core
     - 941 ps
     - 10 ns
     - every unit except the ring node
   * - clk_ring
     - 5 ns
     - 10 ns
     - ring node and the ring side of the crossing

The two clocks are asynchronous. Setup uncertainty is 28 ps and hold
uncertainty 8 ps on both clocks in both modes. Setup is checked at SS and hold
at SS and FF.

clk_core enters at the south-west corner, where the chip's tree taps the row.
The tree must reach every sink, including the far macros and the east port
registers, within 350 ps of the pin, with a skew of at most 80 ps. Registers
on port paths are kept near the mean arrival, because a pass-through path
meets the neighbour instance's registers across the abutment. The macros are
turned so that their clock pins face south.

clk_core is distributed by a tree of the flow's own design. A BUFx24 at the
south-west pin drives a trunk with one repeater to the middle of the die.
There four BUFx24, one for each quadrant, drive the four quadrant points, and
each quadrant's BUFx16f drives four region taps, all at the same wire length
from the pin. Every quadrant has a net of its own from the middle, and the
nets from the pin down to the taps are routed at twice the spacing (rule
clock_trunk). Wires of twice the width break the kit's rect-only rule at
their bends and vias. On one shared middle net, without the rule, the router
took the west branches round crowded tracks and through M2, and the west
quadrants came 30 to 35 ps after the east ones.

Each tap drives a copy of every clock gate that has two or more registers in
its region, and one buffer for the region's ungated registers, so that gated
and ungated registers pass the same number of stages. A gate's lone register
in a region goes to the nearest copy, because the clock tree builder puts no
buffer on a net with one sink. The builder adds only the leaf clusters below
the copies and buffers. A register more than 40 um from its leaf gets a
buffer of its own.

Registers that capture an input port hang from the quadrant buffer, one
stage early. Their inputs have no hold margin against the mean arrival,
while their setup has hundreds of picoseconds to spare. The port registers
have no clock gate of their own: the coefficient, pixel, result and ring
registers at the pins are loaded by enables or every cycle, so they stay on
the ungated branches and sit near the mean arrival as one group.

Hold is repaired at placement (ideal clocks, for the memories' 50 ps hold),
after the tree and twice at global route, with a margin of 10 ps from the
tree on. The repair may use the HB delay cells (HB1xp67 to HB4xp67), which
the platform bars together with the other xp cells. One HB4xp67 gives about
the delay of three BUFx2 at FF in 1.4 times the area of one. Most of the
hold cells are on the input ports, whose budgets let the data change 16 ps
before the mean arrival, so that each input needs about 20 to 35 ps of delay
at FF even with its register one stage early.

The routed block passes an ECO stage in two passes, each on a fresh
extraction. Both passes only swap cells between the LVT and SLVT flavours,
which share footprint and pins, so no cell moves and no wire changes. The
stage then compares every net's wires and pins with its input and fails where
one has changed. The repair pass can also resize cells, add hold buffers and
route their nets with every other net held, but the flow sets this off
(ECO_ROUTE_REPAIR=0), because that route left corner-to-corner spacings
against held wires, which the router does not see and sign-off's drc fails.

The memory clock pins leave the net while the tree is built. Each then gets
a buffer of its own one level above the nearest ungated leaf, so that it
arrives with that leaf's registers. A leaf behind a clock gate is never used,
because the memory's clock would stop with the gate.

Clock gates (talca_clock_gate, built on ICGx2_ASAP7_75t_L) are placed per
register group in the slope unit, the coefficient buffer's D1 register, the
dot pipeline, the accumulate stages, the output unit and the gain estimator.
Control flops run on the free clock. Every gate enable is ORed with the
domain's reset, so that gated flops see clock edges while the reset is
asserted. The gate's test enable is scan_mode, so with scan_mode = 1 every
gated register loads in every cycle.

The ring node reaches the core registers through a four-phase handshake. The
ring side raises req with the address, write flag and write data held. The
core side sees req through two flops and latches the address, write flag and
data when req rises. It performs the access (which can wait for the mode
table) and raises ack with the read data held, but only while req is still
high. If req falls first, the core abandons the access, including one that
waits for the mode table. The ring side sees ack, captures the read data and
drops req. The core drops ack when it sees req low. The ring side waits one
more ring cycle after it sees ack low and then makes the response, so a
register read takes about 12 ring cycles from the taken request to the
response. Only req, ack and a core-in-reset flag cross, each through
talca_sync (two flops). The held data is qualified by the synchronized req
or ack and never synchronized bit by bit.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 40

   * - Signal
     - Direction
     - Reset value at the receiver
     - Meaning
   * - req
     - ring to core
     - 0
     - a transfer is requested
   * - ack
     - core to ring
     - 0
     - the core has performed the access
   * - core-in-reset flag
     - core to ring
     - 1
     - the core's timed reset (timed2)

Port budgets of the pair
------------------------

The level talca_wfs_pair has no registers of its own. Its data ports are
timed against two virtual clocks, clk_core_ports and clk_ring_ports, which
stand for clk_core and clk_ring as they arrive at the registers of the two
instances. The budgets of the interface (330 ps for the pixel stream and the
result chain, 470 ps for the coefficient stream, 2.0 ns for the register
ring) count from these clocks, so every port of the pair is held to the same
budget as the instance port behind it. The virtual clocks carry the
uncertainty of the clocks that they stand for (28 ps setup, 8 ps hold).

The latency of each virtual clock is the clock arrival at the registers of an
instance: the pair's clock tap up to the instance's clock pin, plus the
block's own insertion from that pin to its registers. Both are measured early
and late, in each mode and at each corner, by flat timing of the routed pair
with both instances' netlists and parasitics. The earlier early figure and the
later late figure of the two instances are used. A timing session that names
no corner takes the earliest and latest figures of all corners.

.. list-table:: Virtual clock latency in ps, early to late, equal in both modes (run 15b)
   :header-rows: 1

   * - Corner
     - Clock
     - Tap
     - Block insertion
     - Latency
   * - SS
     - clk_core
     - 150.5 to 172.5
     - 255.0 to 299.3
     - 405.5 to 471.8
   * - TT
     - clk_core
     - 123.5 to 141.6
     - 201.6 to 236.3
     - 325.1 to 378.0
   * - FF
     - clk_core
     - 107.8 to 123.5
     - 171.5 to 200.8
     - 279.2 to 324.4
   * - SS
     - clk_ring
     - 140.3 to 161.7
     - 86.1 to 101.4
     - 226.4 to 263.1
   * - TT
     - clk_ring
     - 114.1 to 131.7
     - 66.6 to 78.2
     - 180.6 to 210.0
   * - FF
     - clk_ring
     - 98.9 to 114.3
     - 55.7 to 64.9
     - 154.6 to 179.3

The latency is set for each corner because one figure would be kind at some
corner. The SS early figure used at FF would give every input's hold check
126.3 ps that the registers do not have, and the FF late figure used at SS
would do the same by 147.4 ps to input setup and output hold.

The block insertion counts from the instance's clock pin. The block's own
sign-off reads its mean arrival a few picoseconds later (280.8 ps against
277.1 ps for clk_core at SS, run 15b), because its constraints drive the clock pin
through a BUFx4. In the pair that buffer is the tap's leaf buffer, which the
tap figure already contains, so adding the block's own figure would count the
budgets from a point after the registers.

The table is written by ``make port-latency`` into the pair's constraints
and must be written again whenever the block or the pair's clock taps change.
Flat timing of the pair times the pair's outer ports against the registers
themselves at the same budgets, and fails when the table is more than 5 ps
from the registers of either instance.

Operating modes and scan
========================

The block has two operating modes: functional (scan_mode = 0, scan_en = 0) and
shift (scan_mode = 1, scan_en = 1). In shift mode scan_mode bypasses the reset
synchronizers, so each domain's reset follows its pin directly, and it forces
every clock gate on.

Scan uses mux-D scan flops (SDFHx). The ASAP7 scan flops have no reset pin,
which is why every flop uses a synchronous reset. The flow's own scan
replacement does not work with this kit, so the project's scan stage swaps
the flops after synthesis. Eight chains run on clk_core (scan_in and scan_out
bits 0 to 7) and one on clk_ring (bit 8). The chains are stitched in
placement order after global placement and restitched after the clock tree,
leaf by leaf and by location within a leaf, before hold repair. Consecutive
flops of a chain then share a clock leaf, so few shift paths need hold
buffers. No chain ends on the first stage of a synchronizer. In the RTL the scan outputs are tied to 0.

Power
=====

Rails run on M1 and M2. Straps on M5 and M6 cross the macros' M4 power pins.
M8 and M9 carry the straps that meet the chip grid, and the block's supply
pins are on M9. Signals stay on M1 to M7. Cells are LVT, and SLVT is used
only where timing repair needs it, for at most 25% of the cells.

Each memory has its own grid of M5 strap pairs over its M4 supply stripes,
with one pair centred on the macro. The pitch follows from the current of
one stripe. A fakeregfile_128x64 draws 8.9 mW in the workload (the 3 mW
below plus its Liberty power), which is 12.7 mA at 0.7 V over 44 stripes a
rail, or 0.29 mA a stripe. A fakeram_256x128 draws 8.0 mW over 109 stripes
(0.10 mA each), and the fakeram_256x64 5.0 mW over 55 stripes (0.13 mA
each). A stripe is 0.096 um wide, so it has 5.1 ohm/um at 0.487 ohm a
square, and each strap meets it through two V4 cuts of 11.8 ohm. The IR
analysis attaches a stripe's current at its midpoint on the macro's centre
line. From there a stripe sees 2.0 ohm into M5 with pairs every 0.54 um,
2.8 ohm at 1.08 um and 3.8 ohm at 2.16 um. Of the block's 3.5 mV, at most
0.6 mV is allowed in the stripes and their cuts. The register files
therefore get pairs every 0.54 um (0.59 mV) and the SRAMs every 1.08 um
(0.29 and 0.36 mV). The register files' current leaves M5 at the M6 straps,
which run every 2.7 um for that reason. The M9 pairs are placed so that a
VDD and a VSS strap lie over the even accumulator bank, whose rails are then
both fed from directly above. The memory grids have no halo, because a halo
also removes the core's M5 straps just outside it. The straps take 43% of
the M5 tracks over a register file, 22% over an SRAM and 9% elsewhere, and
21% of the M6 tracks.

VSS read worse than VDD in run 9 (0.92% against 0.72%) for two reasons of
the grid. The VDD M9 strap lay over the even bank while the VSS straps lay
beside it, so VSS came in sideways on M8, and the nearest VSS M5 strap was
0.69 um from the stripes' midpoint against 0.50 um for VDD. Centred pairs and
the placement of the M9 pairs remove both.

For IR analysis each fakeram_256x128 draws 5 mW, each fakeregfile_128x64
3 mW and the fakeram_256x64 2 mW. The static IR limit of 3% per rail is
shared between two levels, because their drops add. The block gets 0.5%,
analysed with its supply fed over its own M9 pins. The pair level
(talca_wfs_pair, two instances abutted west to east with their own clock tap
and grid) gets 2.5% and stands for the chip grid. A block fed over its own
top straps drops very little, while a grid fed from bumps drops most of the
budget, so the larger share goes to the pair (finding 11 of the design
review).

Each talca_wfs instance draws 66.8 mW at TT (95.5 mA at 0.7 V, run 15b) on
22,176 um2, so the pair draws 3.0 W/mm2 and each bump of a rail feeds about
7.5 mW on the chip's 50 um grid. The bumps of each rail stand on a 50 um
pitch, VSS half a pitch east of VDD, and each bump is a 16 um square pad that
feeds every M9 strap of its net under it, over the pad's length. M9 carries
a bump's current along the instances and M8 across them. Both have about
0.4 ohm a square, so the share is met by width. The pair's M9 strap over each
of the block's supply pins is 3.2 um wide, grown into the wider gap between
pin pairs, and its M8 straps are 1.44 um wide, two in each 6.0 um gap between
the block's own M8 straps.

The drop of the pair is judged with each instance's current drawn at its own
M8-to-M9 via arrays, in the shares that the block's own IR analysis finds
(``make pair-ir``). Sign-off's analysis of the pair draws an instance's
current at one node of each supply strap at the instance's mid-height, which
the middle row of pads covers, so its figure is close to the drop of the
pair's own cells and does not bound the drop into the instances.

Registers
=========

Software controls the block through registers in the core domain, reached
over the register ring. There are identification, control and status
registers, event counters, the gain estimator's settings and results, and a
window onto the mode table (address, data and command registers). The map,
fields, reset values and access rules are given in the Registers section of
the interface specification. A core reset returns every register to its
reset value.

Resets
======

Each domain has an active-low reset pin (rst_core_n, rst_ring_n) and a
talca_reset_sync. The pin clears the synchronizer's first two flops (stage1
and stage2) asynchronously, and they release after two rising edges of the
domain's clock. Two plain flops (timed1 and timed2) follow stage2, and timed2
is the domain's reset. Every other flop of the domain uses it as a
synchronous reset on a timed path, so the whole domain enters and leaves
reset at one clock edge: from the second or third rising edge after the pin
falls to the fourth after it rises. timed1 can go metastable when stage2
rises asynchronously, so it feeds timed2 alone. With scan_mode = 1 the reset
is the inverted pin.

A reset that reached a unit's flops at different edges could leave part of
its control running while the rest is cleared, and a table write made from
such flops would land on a wrong entry or with wrong data. The timed reset
rules this out, and the mode table's chip enable and write enable are also
gated by the core reset, so no table access is made once the reset has
begun.

Every output port comes straight from a register through its port buffer.
The handshake outputs (coef_ready, pix_out_valid, res_out_valid and
ring_out_valid) are registers that the domain's reset clears at the first
rising edge of the domain's clock that samples the reset pin low, and they
stay low until the reset ends. Their reset is stage2 or timed2, so it is
asserted asynchronously and released with the domain. No gate after the register combines them with
the reset, because such a gate gives the output a second, faster launch path
from the synchronizer, and the block's timing view, which keeps one
clock-to-output arc a port, then hides that early arc from hold at the next
instance. The valid bit of every input register is cleared by the reset.
The data and flag bits of the input registers are not reset. After the pin
rises, the input registers take their first transfer at the fifth rising
edge, or the sixth when the synchronizer's first flop resolves late.
coef_ready resets to 0 and rises one cycle after the reset ends.

Start of a core reset at the coefficient port
---------------------------------------------

At the coefficient port a core reset starts at the first rising edge of
clk_core that samples rst_core_n low. At that edge coef_ready still holds the
value of the cycle before, so a word offered there completes its handshake.
The word can reach a bank before the timed reset, which then empties the
buffer. The word is discarded with every word up to the next coef_first after
the reset, so it never reaches the accumulators. From the next edge on
coef_ready is low until the reset ends, and no word is taken.

coef_ready is not gated with rst_core_n. The pin is asynchronous to clk_core,
so no gate can order its fall against the next clock edge. A fall shortly
before the edge reaches the fabric after the edge and still lets the word
through. A fall a little earlier changes coef_ready inside the setup and hold
window of the fabric's register that samples it, which has no synchronizer
and can go metastable. A gate would also bring back the second launch path
described above, and so would a register with an asynchronous clear.
coef_ready therefore stays a registered output that changes only after a
clk_core edge.

Minimum lengths
---------------

A reset pin must stay low for at least the number of rising edges of each
clock given below.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Reset
     - clk_core edges
     - clk_ring edges
     - Reason
   * - rst_core_n
     - 16
     - 4
     - The ring node must see the core-in-reset flag through its two flops
       while the core is still in reset. The 16 core edges clear the core's
       pipelines and its side of the crossing with margin.
   * - rst_ring_n
     - 8
     - 4
     - The core must see req fall through its two flops and return to idle
       before the ring side leaves reset.

The two resets can be asserted alone or together, in any order.

Core reset
----------

A core reset clears the control state of every core unit, and all registers
return to their reset values, so software must write the settings again. The
batch queue, the coefficient buffer and the result queue are emptied, R
returns to 0, and the gain estimator's filter states return to 1.0. The mode
table keeps its contents. A gain update or table init cut short by the reset
leaves the entries it had not yet reached unchanged. The accumulators need no
clearing, because the first sweep of a frame writes without adding.

While the core is in reset the valid bits of the pixel and result pass-through
registers are cleared, so every instance east of this one sees no pixels and
no upstream results for that time. The ring node keeps running and answers
requests for the core with the core-in-reset status. A transfer that was
outstanding is abandoned on the ring side (req falls) and answered with the
same status. A write may already have taken effect when that status is given.
After the reset ends, requests still get that status until the flag has
crossed its two flops, which takes up to three ring cycles.

Realignment after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Neither stream stops during a core reset, so the block finds the next frame
that both streams deliver whole. The coefficient buffer drops words until it
accepts one with coef_first = 1, and from then on coef_seen is 1. The pixel
port goes through three states:

1. Wait for coefficients. Quads are dropped until coef_seen is 1. A quad
   with pix_in_last = 1 in this state does not count as a frame boundary.
2. Wait for a boundary. Quads are dropped up to and including the next quad
   with pix_in_last = 1.
3. Run. Every quad goes to the slope unit.

A quad with pix_in_last = 1 that is on the pins after the edge that accepts
the coef_first word counts as the boundary. One on the pins at that same edge
may or may not count. When the pixel stream starts after the reset, as at
power-up, no frame ends between the coef_first word and the first frame. The
source must then send an alignment quad, a single quad with pix_in_last = 1,
after coef_seen reads 1 and before the first frame. The port drops it and
runs from the next quad.

The rule relies on the coefficient stream leading the pixel stream, as the
interface specification requires. Waiting for coef_seen first matters when
the reset falls in the last 16 quads of frame K while the buffer already
holds the first sweep of frame K+1. That sweep is lost with the reset, so
frame K+1 cannot be processed, and the port skips it. The first word of frame
K+2 must then be accepted before the last quad of frame K+1 reaches the pins.
After the reset the buffer drops words as fast as the source offers them, at
most one per cycle, which is the rate at which back-to-back frames use
coefficient words. The stream therefore keeps the lead it had at the reset,
less the cycles that the reset held coef_ready low, and the lead must be
longer than the reset. A stream that keeps the buffer full, about four sweeps
ahead of the pixels, meets this for resets near the minimum length.

The first processed frame has all-zero slopes (R = 0), and every later frame
is exact. Status bits coef_seen and pixel_running show the progress.

Ring reset
----------

A ring reset clears the ring node and the ring side of the crossing. A request
that the node had taken is lost with its response. The core side completes
the handshake. If it had already performed the access, the write stands.
Otherwise it sees req fall, drops the access (including one that waits for
the mode table) and returns to idle. The core's registers are not affected.
While the ring is in reset the valid bits of its pass-through registers are
cleared, so the slots of the ring east of this node are empty. The node's
request fields (bus_addr, bus_we and bus_wdata) are not reset. The core can
still capture them on a request that it saw before req fell, so they hold
until the node takes its next request.

The ring side restarts with the core-in-reset flag set, so for up to two ring
cycles after a ring reset ends, requests addressed to the node get the
core-in-reset status.

Batch overflow
==============

pix_in has no ready signal, so a complete batch cannot wait. It is dropped
when the queue holds three batches and none is popped in the same cycle.
The slope unit then:

1. sets the sticky overflow status bit,
2. marks the frame abandoned and, on its first drop in that frame, counts
   it in abandoned_frames,
3. records the batch, with its first flag, behind the entry at the tail of
   the queue.

Each entry counts the first batches dropped behind it (48 bits) and the
later batches dropped since the last of them, or since the entry when there
is none (13 bits, saturating at 8,191). When the entry leaves the head of
the queue, the dot unit pairs these batches with the stream by the first-flag
rules that pair queued batches (see `Batch and sweep pairing`_), before the
next queued batch. A dropped first batch discards the stream up to and
including the next first sweep. A dropped later batch discards one later
sweep of its frame, or nothing where the head sweep is a first sweep. A
dropped batch's sweep is therefore discarded only where the stream holds
one, whether the stream is short, long or late. The frame count fills only
after 2^48 dropped frames, more than 34 years at the pixel cadence.

Later batches of an abandoned frame are still queued when there is room,
which keeps every later batch paired with its own sweep. The frame's last
batch, if it is queued, carries the abandon flag, so its sweep is not a final
sweep and the frame has no output pass and no results. A frame whose last
batch is dropped has no batch with the last flag, and so no final sweep
either. The dropped batch's sweep still passes through the coefficient stream,
so the delay that filled the queue remains. Frames that follow without gaps
long enough to make up the delay overflow as well (see `Dot-product width`_).
Every frame that sends results is exact, because its first sweep writes the
accumulators without adding.

Batch and sweep pairing
=======================

The dot unit compares the first flags of the head batch and the head sweep.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Batch first flag
     - Sweep first flag
     - Action
   * - 0
     - 0
     - The sweep runs with the batch.
   * - 1
     - 1
     - The sweep runs with the batch as a first sweep.
   * - 1
     - 0
     - The sweep is left over from an earlier frame. It is popped and
       discarded, and the batch stays.
   * - 0
     - 1
     - The batch belongs to a frame whose first sweep is gone. It is popped
       and discarded, and the sweep stays. The batches dropped behind it are
       paired next.

A first batch therefore always meets a first sweep. A frame whose coefficient
stream has more or fewer sweeps than the frame has batches loses at most
itself. After a core reset this holds as long as the first word of each
frame's stream is transferred before the last quad of the frame before it is
on the west pins, as the interface specification requires. Because only the
first flags are compared, a missing or repeated stream, or one that breaks
that rule across a core reset, goes unnoticed and leaves every later frame
paired with the coefficients of another frame.
