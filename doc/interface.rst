Oboe-HHD interface
==================

The block ``hhd`` counts bytes and packets per source prefix for one 200GbE
port and gives the neighbouring policer one verdict for every descriptor it
accepts. This note specifies what is seen at the ports and registers, fully
enough to verify from. The pipeline, floorplan and clocking are derived in
the Oboe-HHD plan.

Ports
-----

All functional ports are on the west edge. Every output is driven from a
register, ANDed with its domain's synchronized reset where it is a ready or
valid.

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
     - Core clock, 1.1 GHz (909 ps)
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - Core reset, active low
   * - ``desc_valid``
     - in
     - 1
     - clk
     - Descriptor valid
   * - ``desc_data``
     - in
     - 64
     - clk
     - Descriptor, fields below
   * - ``desc_ready``
     - out
     - 1
     - clk
     - Descriptor ready
   * - ``verdict_valid``
     - out
     - 1
     - clk
     - Verdict valid, one cycle per verdict
   * - ``verdict_data``
     - out
     - 48
     - clk
     - Verdict, fields below
   * - ``axi_clk``
     - in
     - 1
     -
     - Register clock, 550 MHz, ``clk`` divided by two outside the block
   * - ``axi_rst_n``
     - in
     - 1
     - asynchronous
     - Register reset, active low
   * - ``s_axi_awaddr``, ``s_axi_awvalid``, ``s_axi_awready``
     - in, in, out
     - 16, 1, 1
     - axi_clk
     - AXI4-Lite write address
   * - ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_wvalid``, ``s_axi_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - axi_clk
     - AXI4-Lite write data
   * - ``s_axi_bresp``, ``s_axi_bvalid``, ``s_axi_bready``
     - out, out, in
     - 2, 1, 1
     - axi_clk
     - AXI4-Lite write response
   * - ``s_axi_araddr``, ``s_axi_arvalid``, ``s_axi_arready``
     - in, in, out
     - 16, 1, 1
     - axi_clk
     - AXI4-Lite read address
   * - ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rvalid``, ``s_axi_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - axi_clk
     - AXI4-Lite read data
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - both
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - both
     - Scan chain outputs, driven low in the RTL

The verdict has no ready, because the policer takes one verdict in every
cycle. ``axi_clk`` must be ``clk`` divided by two, with its rising edges
aligned with rising edges of ``clk`` at the ports. The skew between the two
clock ports is a chip-level check (see the integration notes).

A signal is high at an edge when that edge samples it high, so a register
that changes at an edge is first high at the next one. N cycles after an
edge or a pin change is the Nth rising edge of its clock after it.

Parameter
---------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Range
     - Default
     - Meaning
   * - ``LEVELS``
     - 5 to 7
     - 7
     - Prefix levels, /8 to /(4 x LEVELS + 4)

Level ``k`` (0 to ``LEVELS`` - 1) covers the top 8 + 4k bits of the source
address. The block has 2 x ``LEVELS`` - 1 counter lanes, each one
``fakeram_256x64`` macro. Lane 0 is level 0. Lanes 2k - 1 and 2k are rows 0
and 1 of level k.

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - [31:0]
     - Source address (IPv4)
     - Hashed and counted
   * - [47:32]
     - Frame length in bytes
     - Added to the byte counts
   * - [55:48]
     - Traffic class
     - Bits [55:50] go to the verdict as DSCP
   * - [63:56]
     - Reserved
     - Ignored

Bits [49:48] (the ECN bits of the traffic class) and [63:56] are never read,
because the policer acts on DSCP alone and the reserved byte carries nothing.
A descriptor is accepted at a rising edge of ``clk`` at which
``desc_valid`` and ``desc_ready`` are both high. ``desc_valid`` may be raised
or dropped in any cycle, and a descriptor may change while it waits.

Verdict
-------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - [31:0]
     - Masked prefix
     - Source address with all bits below the tightest flagged level
       cleared; 0 when no level is flagged
   * - [34:32]
     - Level
     - Tightest flagged level; 7 when no level is flagged
   * - [41:35]
     - Flag vector
     - Bit 35 + k is set when level k is flagged
   * - [47:42]
     - DSCP
     - Descriptor bits [55:50]

No level is flagged exactly when bit 35 is 0, because a level is flagged only
when every coarser level is. Level 7 names no level at any ``LEVELS`` setting,
so the policer can index its action table with the level field alone.

Verdicts leave in the order of their descriptors. ``verdict_valid`` is high
for exactly one cycle per accepted descriptor, and ``verdict_data`` is held
between verdicts. A core reset may change ``verdict_data`` while it acts.

Latency is counted from the edge that accepts the descriptor to the edge at
which the policer captures the verdict. It is exactly 8 cycles for every
descriptor. The specification's bound is 9.

Below seven levels, the flag bits of the missing levels are constant 0, and
so are the address bits finer than the finest level: at ``LEVELS`` = 6 bits
[3:0] and [41], at ``LEVELS`` = 5 bits [7:0] and [41:40].

Counting
--------

Each lane holds 256 counter words.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [25:0]
     - Packet count
   * - [57:26]
     - Byte count
   * - [59:58]
     - Epoch tag
   * - [63:60]
     - Unused, written 0

For each accepted descriptor, every lane reads its word, adds the frame length
to the byte count and one to the packet count, and writes the word back with
the current epoch tag. Lane 0 uses source bits [31:24] as its index. Every
other lane uses an 8-bit H3 hash of its level's prefix (the top 8 + 4k bits of
the source address): index bit ``j`` is the XOR of the prefix bits selected by
row ``j`` of the lane's own matrix. The matrices are constants in the package
``hhd_h3_pkg``, generated from a fixed seed by ``scripts/gen_h3.py``.

A word whose tag differs from the current tag reads as zero. Counts saturate
at all ones (0xFFFF_FFFF bytes, 0x3FF_FFFF packets) and never wrap.

Two descriptors that hit the same word in one lane, in any two slots, are both
counted: the second sees the first one's result, also when they are in
adjacent slots. The same holds for a packet against a sweep, a counter read or
a clear on the same word.

Flags
-----

Level k is raised when the minimum over its rows of the updated byte count
exceeds the level's byte limit, or the minimum of the updated packet count
exceeds its packet limit. "Exceeds" is strictly greater. Level 0 has one row.
Level k is flagged when it is raised and every coarser level is flagged. The
counts compared are those just written by the same descriptor, so a
descriptor is counted before it is judged.

The limits reset to all ones, which no count exceeds, so a block at its reset
values flags nothing.

Slots
-----

The block issues one slot operation every two cycles. ``desc_ready`` is high
only in the first cycle of a slot (the issue cycle), and then only when the
slot is free for a descriptor. A slot carries one of:

.. list-table::
   :header-rows: 1

   * - Operation
     - Taken when
     - Effect on each lane's word at the index
   * - Packet
     - A descriptor is accepted in the issue cycle
     - Adds the frame length and one
   * - Sweep
     - No descriptor is accepted, or the slot is forced, and a sweep pass
       is unfinished
     - Rewrites the word with the current tag (a stale word becomes zero)
   * - Counter read
     - No descriptor is accepted, or the slot is forced, no sweep pass is
       unfinished, and a counter read waits
     - In the addressed lane as sweep, and its updated word goes to the
       register side; every other lane as in releases up to 1.3, or as an
       idle slot from release 1.4 on (see Releases)
   * - Clear
     - Every slot of a clear pass, after a core reset or on a ``CONTROL``
       command
     - Writes zero with the current tag (0 after a core reset)

A slot is forced when the 63 slots before it all carried packets and a sweep
pass is unfinished or a counter read waits. ``desc_ready`` is low in a forced
slot. Sweep and clear use the same index in every lane, stepping from 0 to 255.

Slot timing
~~~~~~~~~~~

Issue cycles alternate with other cycles from the end of the core reset on,
and ``desc_ready`` is never high outside one. The operation of a slot is
chosen in its issue cycle from the state in that cycle:

#. a descriptor if ``desc_valid`` and ``desc_ready`` are both high;
#. else a clear while the clear pass runs;
#. else a sweep while a pass is unfinished;
#. else a counter read while one waits;
#. else nothing (an idle slot, which changes no word).

The run count holds the number of slots in a row that carried packets. It
is cleared by any other slot, and a slot is forced (``desc_ready`` low) when
the count is 63 and a sweep or counter read is due. A pass is unfinished from
the epoch change that starts it until the slot that sweeps index 255 has been
chosen.

Clear pass
~~~~~~~~~~

A clear pass runs after every core reset, and when software writes 1 to
``CONTROL`` bit 0. It takes 256 slots, one for each index, from index 0, with
``desc_ready`` low until it ends. Limits, epoch length and the epoch tag keep
their values, so software can restart the statistics after it changes the
limits without a reset.

The core takes a ``CONTROL`` request in the core cycle that begins at the edge
of the write handshake. From the next core cycle on, ``desc_ready`` is low and
``STATUS[3]`` is set. Descriptors accepted up to that cycle take their slots
ahead of the first clear slot and leave with their verdicts at the normal
latency, counted on the old words. The first clear slot is the first issue
cycle after the one in which the core takes the request, so the pass sets
``STATUS[3]`` for 512 or 513 core cycles, and ``desc_ready`` is high again in
the first issue cycle after it.

A clear pass ends an unfinished sweep pass, because every word then carries
the current tag. Counter reads are answered SLVERR during the pass, as
during the pass after a reset, and the held high half is dropped. A counter
read that waits, or whose slot has run but has not been answered, when a pass
starts is answered SLVERR. No slot runs for it later.

Epochs
------

The epoch timer is 0 in the first issue cycle after the clear pass and
counts up by one in every core cycle. At a rising edge of ``clk`` that ends a
cycle in which the timer is at or above the epoch length and no sweep pass is
unfinished, the tag advances by one (modulo 4), the timer restarts at 0 and a
sweep pass over all 256 indices starts. An operation carries the tag of its
issue cycle, so a slot whose issue cycle ends at that edge still carries the
old tag. An epoch therefore lasts ``EPOCH_LENGTH`` + 1 cycles when no pass
holds it back. The tag does not advance while a clear pass runs, and the
timer stays at 0 from the second cycle of the pass to its end, so the first
epoch after any clear pass is whole. The
tag never advances while a pass is unfinished, so a word cannot alias even
when a pass overruns. A shortened length takes effect at once: with the timer
already past a new, shorter length, the epoch ends in the next cycle in which
no pass is unfinished.

The epoch length has a floor of 65,536 cycles, because a pass under saturated
input needs at most 256 x 64 slots (32,768 cycles) and must finish within its
epoch.

Throughput
----------

The block accepts a descriptor in every issue cycle (550 Mpps at 909 ps) while
no sweep pass is unfinished and no counter read waits. While a pass is
unfinished it still accepts one in every issue cycle whenever the input leaves
one idle slot in every 64, which a 200GbE port at 298 Mpps always does. With
the input saturated across epoch changes the rate is 550 x (1 - 512 / E) Mpps
for an epoch of E cycles (545.7 Mpps at the floor), and lower while counters
are polled.

400G grade
~~~~~~~~~~

The 400G grade has exactly this function with ``clk`` at 0.826 ns and
``axi_clk`` at 1.652 ns. Its rates follow from one issue cycle in two, the
forced slot and the epoch formula above.

.. list-table::
   :header-rows: 1

   * - Input at 0.826 ns
     - Rate
     - From
   * - Saturated, no pass unfinished and no counter read waiting
     - 605.33 Mpps
     - 1 / (2 x 0.826 ns)
   * - Saturated across floor-length epochs
     - 600.6 Mpps
     - 605.33 x (1 - 512 / 65,537)
   * - Saturated with a counter read always waiting
     - 595.87 Mpps
     - 605.33 x 63 / 64
   * - 400GbE port at minimum frame size
     - 595.24 Mpps
     - one descriptor every 2.0339 cycles

The port's rate is below the lowest of the block's, so the parser's queue
stays short even while software polls counters. We count a descriptor's wait
from its arrival at the parser to the edge that accepts it. The parser
presents its queue head on ``desc_valid`` from the first rising edge of
``clk`` at or after the head's arrival and holds it until it is accepted.
At 595.24 Mpps every descriptor is then accepted within 5 cycles (4.13 ns) of
its arrival:

- Without a forced slot a descriptor waits less than 3 cycles. That is less
  than one cycle to the edge that presents it, one to the next edge, and one
  more when that edge does not end an issue cycle. Arrivals are more than 2
  cycles apart, so no two of them compete for one slot.
- A forced slot delays the descriptor that meets it, and every one queued
  behind it, by one slot (2 cycles).
- Forced slots are at least 64 slots apart, because each needs 63 packet
  slots before it. The 63 packet slots take 126 cycles and 63 arrivals take
  128.14, so the queue recovers 2.14 cycles between two forced slots, more
  than the 2 cycles that one of them costs. Delays therefore never add up.

While the parser keeps up, the input itself leaves an idle slot after about
59 packets, which clears the run count, so no slot is forced and waits stay
below 3 cycles. At 0.833 ns the descriptors arrive every 2.0168 cycles, and
each forced slot adds 0.94 cycles to the wait, so the bound is passed within a
few hundred cycles and the queue grows without limit.

Registers
---------

The register file is on ``axi_clk``. Addresses are byte addresses; every
register is 32 bits wide at an address that is a multiple of 4.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - ``ID``
     - RO
     - 0x4844_0300 + LEVELS
     - Block identifier, version 3, ``LEVELS`` in bits [7:0]
   * - 0x0004
     - ``STATUS``
     - RO
     - 0x0000_0008
     - [1:0] epoch tag, [2] sweep pass unfinished, [3] core in reset or
       clear pass
   * - 0x0008
     - ``EPOCH_LENGTH``
     - RW
     - 0x0010_0000
     - Epoch length in core cycles; a write below 0x0001_0000 stores
       0x0001_0000
   * - 0x000C
     - ``CONTROL``
     - WO
     - 0x0000_0000
     - [0] write 1 to start a clear pass; the other bits are reserved and
       ignored; reads return 0
   * - 0x0100 + 8k
     - ``BYTE_LIMIT_k``
     - RW
     - 0xFFFF_FFFF
     - Byte limit of level k (k below ``LEVELS``)
   * - 0x0104 + 8k
     - ``PACKET_LIMIT_k``
     - RW
     - 0x03FF_FFFF
     - Packet limit of level k; a write above 0x03FF_FFFF stores
       0x03FF_FFFF
   * - 0x8000 to 0xFFFC
     - ``COUNTER``
     - RO
     -
     - Counter read window, below

Write strobes select bytes. The clamps above apply to the value that the
strobes give. A write to an RW register is answered OKAY after the register
holds the new value, with ``s_axi_bvalid`` first high at the first edge after
the write handshake. A write to ``CONTROL`` is answered OKAY. A clear is
requested only when byte 0 is strobed and bit 0 is 1. The response to such a
write comes one ``axi_clk`` cycle later than that of an RW register, once the
core has taken the request, and a write that requests no clear is answered as
an RW register's write. A ``STATUS`` read accepted at or after the edge at
which that response is first valid shows bit 3 set until the pass ends, so
software can poll ``STATUS[3]`` for the end of the pass right after the
response. A read of ``CONTROL`` returns 0 with OKAY. Reads of ``STATUS`` see
the core with a fixed delay of at most 16 core cycles.

Every other address in 0x0000 to 0x7FFF, an address in either space whose
bits [1:0] are not 0, a write to an RO register, and a write to the counter
window is answered SLVERR and changes nothing. A read answered SLVERR returns
0, and so does a counter read refused during a core reset or clear pass. A read
taken in the same cycle as a write to the same register returns the old
value.

Handshakes
~~~~~~~~~~

The slave handles one write and one read at a time, independently.
``s_axi_awready`` and ``s_axi_wready`` are high together, for one cycle, in
the cycle after ``s_axi_awvalid`` and ``s_axi_wvalid`` are first both high
while no write response waits, so a master must offer address and data
together or hold the one it offers first. ``s_axi_arready`` is high for one
cycle in the cycle after ``s_axi_arvalid`` is first high while no read
response waits. A request offered while the synchronized reset acts is
accepted in the first cycle after it ends. ``s_axi_bvalid`` and
``s_axi_rvalid`` stay high, with their data, until taken. Responses are OKAY
(0) or SLVERR (2). A low-half counter read that waits for a slot is answered
as given under Counter read window, and a write that requests a clear as given
under Registers. Every other response, SLVERR responses and those given at
once included, is first high at the first ``axi_clk`` edge after its
handshake. Where this note counts cycles from a response, it counts from the
edge at which ``s_axi_bvalid`` or ``s_axi_rvalid`` is first high.

Counter read window
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address bits
     - Field
   * - [15]
     - 1
   * - [14:11]
     - Lane, 0 to 2 x LEVELS - 2
   * - [10:3]
     - Index
   * - [2]
     - Half: 0 low word [31:0], 1 high word [63:32]
   * - [1:0]
     - 0

A read of a low half puts a counter read into the next free slot (see Slots),
returns bits [31:0] of the lane's updated word, and holds bits [63:32] with
the lane and index. A read of the high half of the same lane and index then
returns the held bits at once, so that both halves come from one snapshot, and
the held half stays valid for further reads of it. The updated word is the
word after the stale check, so a stale word reads as zero with the current
tag in [59:58].

.. list-table::
   :header-rows: 1

   * - Read
     - Response
   * - Low half, lane below 2 x LEVELS - 1
     - OKAY with [31:0], once the slot has run; SLVERR during a core reset or
       clear pass
   * - Low half, lane out of range
     - SLVERR, 0
   * - High half matching the held lane and index
     - OKAY with the held [63:32]
   * - High half with nothing held, or another lane or index
     - SLVERR, 0

The held half is dropped by either reset (the register side drops it whenever
it sees the core in reset or clear), by a failed low read and by a successful
low read of another word. A failed high-half read leaves it as it was. An
address in the window whose bits [1:0] are not 0 is no counter read. It is
answered SLVERR and leaves the held half as it was. A low-half read during a
core reset or clear pass is answered SLVERR at once. One taken at the edge at
which the pass ends may be answered SLVERR or served, and a later one is
served. A high-half read taken 32 or more core cycles after ``rst_n`` falls is
answered SLVERR.

A counter read waits, in the sense of the slot rules, from the core cycle that
begins one ``clk`` edge after the edge that accepts its low-half read. While a
sweep pass is unfinished the sweep has priority, so a counter read waits for
at most 33,000 core cycles from its request to its slot, and ``s_axi_rvalid``
rises within 33,100 core cycles of the read address handshake.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Back-to-back packets to one word
     - Both are counted; the second adds to the first one's result
   * - Packet and sweep, counter read or clear on one word
     - Applied in slot order; each sees the other's result
   * - Limit write against packets in flight
     - A descriptor accepted at or after the edge at which the write
       response is first high sees the new limit, and one accepted in the 8
       cycles before that edge may see either value
   * - Epoch-length write against the timer
     - The core takes the new length in one cycle from the write handshake
       to the edge at which the response is first high. An epoch already
       past the new length ends as soon as no pass is unfinished
   * - Epoch change with operations in flight
     - Each operation carries the tag that is current when its slot is
       chosen. A word, read or forwarded, whose tag differs from the
       operation's reads as zero for it, so the first operation under a new
       tag starts from zero even on a word written one slot earlier
   * - AXI read and write in the same cycle
     - Both are taken, and their responses are independent
   * - Two writes, or a write and a read, to one register
     - In the order of their responses
   * - ``CONTROL`` command against packets
     - Descriptors accepted up to the cycle in which the core takes the
       request are counted on the old words and keep their latency; the
       first descriptor after the pass finds every word zero
   * - ``CONTROL`` command during a sweep pass
     - The sweep pass ends with the clear, which covers all 256 indices from
       index 0; ``STATUS[2]`` is 0 from the cycle after the core takes the
       request
   * - ``CONTROL`` command against a counter read
     - A read that waits for its slot, or whose slot has run and is not yet
       answered, is answered SLVERR with 0, and no slot runs for it later; a
       read during the pass is answered SLVERR at once; a read accepted after
       the pass ends is served from the cleared words
   * - ``CONTROL`` command against an epoch change
     - An epoch change in the cycle in which the core takes the request
       happens, and the pass writes the new tag, so no sweep pass follows.
       None happens during the pass, and the next one comes
       ``EPOCH_LENGTH`` + 1 cycles after it. (An epoch change held back by
       an unfinished sweep pass would not happen either, but cannot arise,
       because a pass ends within 32,768 cycles and an epoch lasts at least
       65,536.)
   * - A second ``CONTROL`` command, or one during the clear pass after a
       core reset
     - Answered OKAY; it starts no further pass, and the running pass keeps
       its end
   * - ``CONTROL`` command and ``STATUS`` read
     - A ``STATUS`` read accepted at the edge of the write handshake shows
       the core before the request; one accepted at or after the response
       shows bit 3 until the pass ends

Resets
------

Each reset is asynchronous at its pin and passes a two-flop synchronizer. It
holds the logic in reset from the cycle that begins at the second or third
rising edge of its clock after the pin falls, and releases it in the same way
after the pin rises. Seen at the ports, ``desc_ready`` is first high 515 or
516 core cycles after ``rst_n`` rises, and the first AXI request is taken 3 or
4 ``axi_clk`` edges after ``axi_rst_n`` rises. Both clocks must run during
either reset, and each reset must be held for at least 16 cycles of its clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - While it acts
     - After it ends
   * - ``rst_n`` alone
     - ``desc_ready`` and ``verdict_valid`` are low; descriptors in flight
       are dropped with no verdict; epoch tag and timer are 0; a waiting
       counter read is answered SLVERR with 0, and a read whose slot has run
       and that is not yet answered is answered OKAY with that slot's word
       or SLVERR with 0; the register file keeps its values
     - The clear pass writes every word (256 slots) with ``desc_ready`` low
       and counter reads answered SLVERR. It ends, with ``STATUS[3]``, one
       cycle after the slot of index 255, so ``desc_ready`` is first high 513
       cycles after the synchronized reset ends
   * - ``rst_n`` during a commanded clear pass
     - The commanded pass ends, as everything in flight does
     - The reset's own pass follows, from index 0
   * - ``rst_n`` with a ``CONTROL`` command
     - The command is answered OKAY at the time of any ``CONTROL`` request
       (one ``axi_clk`` cycle later than an RW register's write) and starts
       no pass
     - The reset's own pass runs once
   * - ``axi_rst_n`` during a commanded clear pass, or between the write
       handshake of a ``CONTROL`` command and its response
     - A response still due is dropped; a pass that the core has taken runs
       to its end
     - Registers are at their reset values; a counter read accepted after
       the pass ends is served from the cleared words
   * - ``axi_rst_n`` alone
     - All AXI ready and valid outputs are low; the held high half and any
       waiting counter read are dropped; counting and verdicts go on. The
       limits and the epoch length hold their reset values from one
       ``axi_clk`` cycle after the reset starts to act, as if written with
       the response first high at that edge. A slot may still run for a
       waiting read in the core cycle that begins at the edge at which the
       reset starts to act, and none runs later
     - The first request is accepted in the cycle after the synchronized
       reset ends

Releases
--------

This note describes release 1.4, which reads as releases 1.2 and 1.3 and the
400G grade at every port, ``ID`` included. Release 1.1 added the ``CONTROL``
register and its clear pass, and release 1.2 gives the level field its own
code for a verdict with no level flagged. Release 1.0 answers SLVERR at
0x000C, as at any unused address. The releases differ at their ports only in
these points and in ``ID``. Releases 1.3 and 1.4 differ from 1.2 only inside:
release 1.3 clocks each SRAM only in the cycles that read or write it, and
release 1.4 runs a counter read slot in the addressed lane alone.

In a counter read slot, releases 1.0 to 1.3 read the word at the slot's index
in all 13 lanes and write it back as a sweep would, and release 1.3 clocks all
13 SRAMs for it. From release 1.4 on, only the lane that the read addresses
(the lane field of the counter address) does so and clocks its SRAM. Every
other lane treats the slot as an idle slot: it neither reads nor writes, and
the slot leaves no result in it for a later packet to forward. What a skipped
slot would have done changes no answer, because a stale word still reads as
zero and every word is swept once in every epoch. The answer, its latency and
the response codes are the same in every release. Scan capture differs between
1.3 and 1.4 (see the integration notes).

.. list-table::
   :header-rows: 1

   * - Release
     - ``ID``
     - Level field [34:32] with no level flagged
     - ``CONTROL`` at 0x000C
   * - 1.0
     - 0x4844_0100 + LEVELS (version 1)
     - 0
     - SLVERR
   * - 1.1
     - 0x4844_0200 + LEVELS (version 2)
     - 0
     - Clear pass
   * - 1.2
     - 0x4844_0300 + LEVELS (version 3)
     - 7
     - Clear pass
   * - 1.3
     - 0x4844_0300 + LEVELS (as 1.2)
     - 7
     - Clear pass
   * - 1.4
     - 0x4844_0300 + LEVELS (as 1.2)
     - 7
     - Clear pass

With a level flagged, every release gives the tightest flagged level. In
releases 1.0 and 1.1 a level field of 0 therefore stands for level 0 or for
no level, and only flag bit 35 tells them apart.
