=================================
Talca-WFS interface specification
=================================

Ports
=====

Talca-WFS is built to abut its neighbours in a row of eight. The pixel
stream, the result chain and the register ring enter on the west edge and
leave on the east edge through pins at the same track and layer, so that the
east pins of one instance meet the west pins of the next. The coefficient
stream enters on the north edge. Clocks, resets and scan are on the south
edge, with clk_core at the south-west corner.

Every data input is registered in the first flop behind its pin, and every
output comes straight from a flop through its port buffer.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 10 10 45

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Description
   * - clk_core
     - in
     - 1
     -
     -
     - Core clock, pin at the south-west corner
   * - clk_ring
     - in
     - 1
     -
     -
     - Ring clock, asynchronous to clk_core
   * - rst_core_n
     - in
     - 1
     - async
     -
     - Core-domain reset, active low
   * - rst_ring_n
     - in
     - 1
     - async
     -
     - Ring-domain reset, active low
   * - scan_mode
     - in
     - 1
     - static
     -
     - 1 in shift mode. Bypasses the reset synchronizers and forces the clock
       gates on.
   * - scan_en
     - in
     - 1
     - static
     -
     - 1 in shift mode, selects the scan input of every scan flop
   * - scan_in
     - in
     - 9
     - per bit
     - 330 ps, bit 8 2.0 ns
     - Chain inputs. Bits 0 to 7 feed the clk_core chains, bit 8 the
       clk_ring chain.
   * - scan_out
     - out
     - 9
     - per bit
     - 330 ps, bit 8 2.0 ns
     - Chain outputs, bits and clocks as scan_in
   * - pix_in_valid
     - in
     - 1
     - clk_core
     - 330 ps
     - A quad is present
   * - pix_in_last
     - in
     - 1
     - clk_core
     - 330 ps
     - The quad is the last of its frame
   * - pix_in_data
     - in
     - 48
     - clk_core
     - 330 ps
     - Four unsigned 12-bit pixels: p0 in bits 11:0, p1 in 23:12, p2 in
       35:24, p3 in 47:36
   * - pix_out_valid, pix_out_last, pix_out_data
     - out
     - 1, 1, 48
     - clk_core
     - 330 ps
     - East copies of the pixel inputs
   * - res_in_valid
     - in
     - 1
     - clk_core
     - 330 ps
     - An upstream result is present
   * - res_in_mode
     - in
     - 11
     - clk_core
     - 330 ps
     - Global mode index of the upstream result
   * - res_in_value
     - in
     - 24
     - clk_core
     - 330 ps
     - Signed value of the upstream result
   * - res_out_valid, res_out_mode, res_out_value
     - out
     - 1, 11, 24
     - clk_core
     - 330 ps
     - Results leaving east, upstream and local
   * - ring_in_valid
     - in
     - 1
     - clk_ring
     - 2.0 ns
     - The ring slot holds a word
   * - ring_in_data
     - in
     - 40
     - clk_ring
     - 2.0 ns
     - Ring word
   * - ring_out_valid, ring_out_data
     - out
     - 1, 40
     - clk_ring
     - 2.0 ns
     - Ring slots leaving east
   * - coef_valid
     - in
     - 1
     - clk_core
     - 470 ps
     - A coefficient word is offered
   * - coef_first
     - in
     - 1
     - clk_core
     - 470 ps
     - The word is the first of a frame's coefficient stream
   * - coef_data
     - in
     - 128
     - clk_core
     - 470 ps
     - Eight signed 16-bit coefficients, lane k in bits 16k+15:16k
   * - coef_ready
     - out
     - 1
     - clk_core
     - 470 ps
     - A word offered while this is 1 is taken at the rising edge

The budget is the external input or output delay against the rising edge of
the port's clock, the same value for both directions. The outside of the
block owns the budget and the block owns the rest of the period.

.. list-table:: Pin timing environment
   :header-rows: 1
   :widths: 30 25 20 25

   * - Ports
     - Layers
     - Driver
     - Load
   * - pix, res (west and east)
     - M4, M6
     - BUFx4_ASAP7_75t_L
     - 3 fF
   * - ring (west and east)
     - M4, M6
     - BUFx4_ASAP7_75t_L
     - 3 fF
   * - coef (north)
     - M5, M7
     - BUFx4_ASAP7_75t_L
     - 10 fF

Port budgets apply in the functional mode. In the shift mode every data port,
scan_in and scan_out included, is timed at 3.0 ns. scan_mode and scan_en are
held at the value of the mode, and the reset pins are asynchronous to both
clocks. The clocks, their periods and the operating modes are given in the
Clocking and Operating modes sections of the Talca-WFS block specification.

Pixel stream
============

A quad is transferred at every rising edge of clk_core at which pix_in_valid
is 1. The stream has no ready signal. Quads arrive at the pixel cadence of at
most one in 64 cycles, and a frame ends with the quad that has
pix_in_last = 1. Frame lengths and the gaps between frames must follow the
frame rules of the block specification.

Every quad appears on pix_out_valid, pix_out_last and pix_out_data exactly two
cycles after it was on the west pins, whatever the state of the block apart
from reset. pix_out_last and pix_out_data are meaningful only while
pix_out_valid is 1.

After a core reset the block drops quads until it has accepted a coefficient
word with coef_first = 1, then drops quads up to and including the next quad
with pix_in_last = 1, and processes every quad after that. A quad with
pix_in_last = 1 that is on the pins after the edge that accepts the
coef_first word ends the dropped frame. One on the pins at that same edge may
or may not end it. When the pixel stream starts after the reset, as at
power-up, the source must send an alignment quad (a single quad with
pix_in_last = 1) after status bit coef_seen reads 1 and before the first
frame, so that the first frame is processed. The first processed frame has
all-zero slopes.

Coefficient stream
==================

A coefficient word is transferred at a rising edge of clk_core at which
coef_valid and coef_ready are both 1. The source can offer or withdraw a word
in any cycle. coef_ready comes from a register and falls before the buffer
runs out of space, so a word that has been transferred is always stored.

The coefficient stream of a frame of N quads is S sweeps of 256 words, where
S is N/4 rounded up. The source sends one stream for every frame that follows
the alignment quad, in order, and never omits or repeats one. Word m of sweep
b carries the coefficients of local mode m for batch b. Lane k of the word
(k = 0 to 7) multiplies slope lane k of the batch, which is the x slope of
quad 4b + k/2 for even k and its y slope for odd k (k/2 rounded down). Lanes
of a partial last batch without a quad multiply zero, so their coefficients
have no effect. The block treats the coefficients as signed integers, and
their scaling is the system's choice.

coef_first is 1 on word 0 of sweep 0 of every frame and 0 on every other
word. A word with coef_first = 1 restarts the sweep being written, which
discards the words of a sweep that was cut short.

The buffer holds four sweeps. The stream must lead the pixel stream:

- the sweep of a frame's last batch must be in the buffer when the batch is
  complete, or the frame-end latency grows by the delay,
- the first word of frame K+1 must be transferred before the last quad of
  frame K is on the west pins, which realignment after a core reset relies
  on,
- the lead must be longer than a core reset, because a reset in the last 16
  quads of a frame takes its own length off the lead (see Realignment after
  a core reset in the block specification).

After a core reset the block accepts words and drops them until the first
word with coef_first = 1. coef_ready is 1 from the second cycle after the
reset ends (the reset ends when the synchronizer releases the domain, see
the Resets section of the block specification), and a dropped word never
lowers it.

Result chain
============

An upstream result is transferred at every rising edge of clk_core at which
res_in_valid is 1. The chain has no ready signal, and the block never drops
an upstream result. Each one appears on the east pins exactly two cycles
after it was on the west pins.

The block inserts its own results into the slots that arrive empty. For each
frame with an output pass it sends 256 results, one per local mode m in
ascending order, with res_out_mode = (mode_base + m) mod 2,048 and
res_out_value a signed 24-bit value. mode_base is added when the result is
inserted. A frame that is abandoned after a batch overflow sends no results.
The block never changes or reorders upstream results. res_out_mode and
res_out_value are meaningful only while res_out_valid is 1.

Register ring
=============

A ring slot is transferred at every rising edge of clk_ring. The slot holds a
word while ring_in_valid is 1 and is free otherwise. Every slot leaves on the
east pins exactly two ring cycles after it was on the west pins. The node can
change its content as described below.

Ring word
---------

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Bits
     - Request (kind 00 read, 01 write)
     - Response (kind 10)
   * - 39:38
     - kind
     - kind = 10
   * - 37:36
     - 00
     - status: 00 done, 01 retry (node busy), 10 core in reset
   * - 35:32
     - hop: number of nodes still to pass before the target
     - hop: number of nodes passed since the response was made, modulo 16
   * - 31:24
     - register address
     - register address of the request
   * - 23:0
     - write data (not used by a read)
     - read data, or for a write bits 23:0 of the request as sent

Kind 11 is reserved and forwarded unchanged. A request with bits 37:36 other
than 00 is handled as a request.

Addressing
----------

Identical instances have no address of their own. A node takes the request
that reaches it with hop = 0 and forwards any other request with hop reduced
by one. A response leaves the node that made it with hop = 0, and every
later node adds one. A controller at the west end of a row of eight therefore
reaches instance i (counted from the west, starting at 0) with hop = i, and
the response leaves the east end with hop = 7 - i.

For example, a read of address 0x22 in instance 3 is sent as
0x0322000000. Its response leaves instance 7 as 0x8422 followed by the six
hex digits of the read data.

Node behaviour
--------------

The node acts on the word in its input register.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Word in the input register
     - Slot on the east pins
   * - Request with hop not 0
     - The request with hop reduced by one
   * - Request with hop = 0, core in reset
     - Response with status 10 in the same slot
   * - Request with hop = 0, core running, node busy
     - Response with status 01 in the same slot
   * - Request with hop = 0, core running, node idle
     - Free. The node takes the request.
   * - Response
     - The response with hop increased by one
   * - Kind 11
     - Unchanged
   * - Free slot, own response waiting
     - The node's own response
   * - Free slot, no response waiting
     - Free

A taken request leaves as a free slot (ring_out_valid = 0) that still carries
the old data bits. The node is busy from the moment it takes a request until
its response has left in a free slot. It holds at most one request. The
node's own response leaves only in a free slot, so the controller must leave
free slots while a response is outstanding. The response to a taken request
always comes back, with status 00 once the core has performed the access, or
with status 10 when the node saw the core in reset before it made the
response. A write may already have taken effect when status 10 is given. The
data field of a response with status 01 or 10 is not defined, and the
request can be sent again.

A taken request is performed in the core by a four-phase handshake between
the clock domains. A read returns the register's value at the time of the
access. A write takes effect when the core performs it, before the response
is made. A register access keeps the node busy for about 12 ring cycles.
Access to the mode table through table_cmd completes only when the table
access is done, so its response can wait for a gain update or a table init.

Registers
=========

Registers hold 24-bit data. Unlisted addresses read 0 and ignore writes. Bits
outside the listed fields read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 9 18 10 11 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ident
     - RO
     - 0x570801
     - [23:0] block identifier
   * - 0x01
     - control
     - RW
     - 0
     - [0] table_init. Writing 1 requests a table init, which starts when
       gain_busy is 0. The bit reads 1 from the write until the init has
       finished.
   * - 0x02
     - mode_base
     - RW
     - 0
     - [10:0] global index of local mode 0
   * - 0x03
     - status
     - mixed
     - 0
     - [0] overflow, W1C, set when a batch is dropped.
       [1] gain_busy, RO, the gain estimator demodulates (up to 8 cycles
       after every output pass) or runs an update.
       [2] coef_seen, RO, a word with coef_first = 1 was accepted since the
       last core reset.
       [3] pixel_running, RO, the pixel port passes quads to the slope unit.
   * - 0x04
     - abandoned_frames
     - RO, WC
     - 0
     - [15:0] frames abandoned after a batch overflow, saturating
   * - 0x05
     - gain_late
     - RO, WC
     - 0
     - [15:0] output passes whose start was held by gain_busy or a table
       init after the final sweep had written mode 0, saturating
   * - 0x06
     - frame_count
     - RO
     - 0
     - [23:0] output passes completed, wrapping
   * - 0x08
     - probe_count
     - RW
     - 0
     - [3:0] number of probes. 0 disables the gain estimator. Values above 8
       read back as written and act as 8.
   * - 0x09
     - window_frames
     - RW
     - 1
     - [4:0] window length W in frames, 1 to 24. A write of 0 is stored
       as 1. Values 25 to 31 read back as written and act as 24.
   * - 0x0A
     - dither_pattern
     - RW
     - 0
     - [23:0] bit n gives the dither sign of frame n of the window
   * - 0x0B
     - alpha_shift
     - RW
     - 0
     - [3:0] filter shift
   * - 0x0C
     - gain_shift
     - RW
     - 0
     - [5:0] gain shift
   * - 0x10 + p
     - probe_mode[p]
     - RW
     - 0
     - [7:0] local mode of probe p (p = 0 to 7)
   * - 0x18 + p
     - probe_scale[p]
     - RW
     - 0
     - [15:0] unsigned scale of probe p
   * - 0x20 + p
     - probe_gain[p]
     - RO
     - 0x400000
     - [23:0] filter state of probe p, unsigned Q2.22
   * - 0x28 + p
     - probe_comp[p]
     - RO
     - 0x4000
     - [15:0] last compensation of probe p, unsigned Q2.14
   * - 0x30
     - table_addr
     - RW
     - 0
     - [7:0] mode-table entry for table_cmd
   * - 0x31
     - table_comp
     - RW
     - 0
     - [15:0] compensation, unsigned Q2.14
   * - 0x32
     - table_offset_lo
     - RW
     - 0
     - [23:0] offset bits 23:0
   * - 0x33
     - table_offset_hi
     - RW
     - 0
     - [23:0] offset bits 47:24 (the offset is signed)
   * - 0x34
     - table_cmd
     - WO
     -
     - [23:0] command. Writing 1 writes entry table_addr from table_comp,
       table_offset_lo and table_offset_hi. Writing 2 reads entry table_addr
       into those three registers. Other values have no effect. Reads
       return 0.

Access types: RO registers ignore writes. RW registers read back what was
written. W1C bits are cleared by writing 1 and kept by writing 0. WC
counters are cleared by a write of any value. WO registers read 0.

The algorithm that the gain estimator's registers control is given in the
block specification. A mode-table entry is written by setting table_addr,
table_comp, table_offset_lo and table_offset_hi and then writing 1 to
table_cmd. It is read by setting table_addr, writing 2 to table_cmd and then
reading the three data registers.

Shared resources
================

The table gives the outcome wherever two requests can meet on one address or
resource. Where the order is free, either order is correct and a testbench
must accept both.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Resource
     - Requests
     - Outcome
   * - Mode table
     - Requests in one cycle
     - The output pass is served first, then the table init, then the gain
       update, and ring accesses last.
   * - Mode table
     - Output pass and gain update
     - They never overlap. The update starts after the output pass that ends
       its window, and the next output pass waits until the update has
       finished. The wait is counted in gain_late.
   * - Mode table
     - Output pass and table init
     - An output pass does not start while a table init runs, and waits
       until the init has finished (counted in gain_late). The order is free
       for an init started while a pass runs: each result of that pass uses
       either the old entry or the initialized one.
   * - Mode table
     - Gain update and table init
     - They never overlap. A table init starts only when gain_busy is 0, and
       the gain update gets no table access while an init runs.
   * - Mode table
     - Ring access and output pass
     - The output pass wins the cycle and the ring access waits for a cycle
       that the pass does not use. The order is free for a ring write to an
       entry that the running pass has not read yet.
   * - Mode table
     - Ring access and gain update or table init
     - The ring access waits until the update or init has finished, and its
       response is delayed accordingly. No ring write is lost.
   * - control.table_init
     - Write of 1 while an init runs
     - No effect. The running init completes.
   * - Accumulator bank
     - Sweep read and output-pass read
     - The sweep wins. The output pass reads in a cycle in which the sweep
       does not read that bank. Never two reads of one bank in one cycle.
   * - Accumulator entry
     - Final-sweep write and output-pass read of one mode
     - The output pass reads a mode no earlier than the cycle after the
       final sweep has written it. While the pass is pending, every later
       sweep other than a final one writes a mode only after the pass has
       read it, and a final sweep starts only when no pass is pending.
   * - Reciprocal
     - Slope unit and gain estimator
     - A division that has started finishes first. When both wait, the slope
       unit goes first.
   * - Coefficient banks
     - Write from the stream and read by a sweep
     - Never on one bank. A full FIFO lowers coef_ready instead.
   * - Result chain
     - Upstream result and local result
     - The upstream result always passes. The local result waits in its
       queue for an empty slot, and the output unit stalls when the queue is
       full.
   * - Status and counters
     - Hardware event and software clear in one cycle
     - The event wins. The overflow bit stays set, and a cleared counter
       reads 1.
   * - Estimator settings, mode_base
     - Register write while frames are processed
     - mode_base applies to results inserted after the write. A write to
       addresses 0x08 to 0x1F waits while gain_busy is 1, and its response
       is delayed accordingly. Estimator settings written during a window
       give results that depend on the cycle of the write, so software
       changes them with probe_count = 0 or between windows.
   * - Ring node
     - Request with hop = 0 at a busy node
     - Retry response (status 01) in the request's own slot. The node's own
       response keeps waiting for the next free slot.
   * - Ring node
     - Request with hop = 0 while the core is in reset
     - Response with status 10 in the request's own slot
   * - Core reset alone
     - Reset during traffic on any port
     - Transfers on pix, res and coef are not accepted while the core is in
       reset. A coefficient word offered at the first edge of the reset
       completes its handshake and is discarded (see Resets at the ports). A
       ring transfer in progress is answered with status 10, and a write may
       already have taken effect. Realignment and the reset's other effects
       are given in the block specification.
   * - Ring reset alone
     - Reset during a ring transfer
     - The taken request and its response are lost. The order is free for a
       write. It stands if the core had performed it before it saw req fall,
       and is dropped otherwise, also while it waits for the mode table.
       Core traffic on pix, res and coef goes on.

Resets at the ports
===================

Every output port is driven by one register through its port buffer, and
the domain's reset clears the registers of the handshake outputs. Their reset
is asserted asynchronously inside the block, but these registers are cleared
at the first rising edge of the domain's clock that samples the pin low.
Until that edge an output keeps the value of the cycle before, and from the
next edge on every handshake output is low until the reset ends. The input
registers and the rest of the domain take the reset two edges after the
handshake outputs (three when the synchronizer's flop resolves late; block
specification, Resets). A ring request on the pins at the first edge after
the pin falls, or the second when that flop resolves late, can still be
taken: it is lost with its response, and its write may stand. From then on,
pix, res and ring words on the pins are lost until the reset ends. The data
and flag bits of the input registers are not reset.

At the coefficient port a core reset starts at the first rising edge of
clk_core that samples rst_core_n low. coef_ready still holds the cycle
before at that edge, so a word offered there completes its handshake. The
word is discarded with every word before
the next coef_first (see the coefficient stream above). From the next edge
on coef_ready is low until the reset ends, and no word is taken.

coef_ready is not gated with rst_core_n. The pin is asynchronous, so a gate
cannot order its fall against the clock edge. A fall just before the edge
still lets the word through, and the fabric's register that samples
coef_ready, which has no synchronizer, can then see the change inside its
setup and hold window and go metastable. coef_ready is therefore a registered
output that changes only after a clk_core edge.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Output
     - Cleared by
     - In reset
   * - coef_ready
     - core reset
     - Cleared at the first edge of reset and low at every later edge until
       the reset ends. It rises in the second cycle after the reset ends, so
       a word offered in the first cycle is taken one cycle later.
   * - pix_out_valid
     - core reset
     - Low from the first edge of reset. Quads that enter after the reset
       ends leave two cycles later.
   * - res_out_valid
     - core reset
     - Low from the first edge of reset. Results that enter after the reset
       ends leave two cycles later.
   * - ring_out_valid
     - ring reset
     - Low from the first clk_ring edge of reset. Slots that enter after
       the reset ends leave two ring cycles later.

A reset of one instance therefore interrupts the pixel stream, the result
chain or the ring for every instance east of it. The minimum reset lengths
and the first edge at which the ports take a transfer after a reset are given
in the Resets section of the block specification.
