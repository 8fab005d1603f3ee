Hauerite-LAL interface specification
====================================

Hauerite-LAL is seen from outside through four SerDes lane interfaces, the
256-bit packet bus, an AHB-Lite slave with one interrupt, the core clock and
reset, and the scan ports. Inside, the top meets its four lane partitions at
their north edges. The design behind these interfaces is in the Hauerite-LAL
specification.

Top-level ports
---------------

Budgets count from the mean clock arrival at the registers, with minimum
delays of 0. Edges are those of the die.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - west, southwest corner
     -
     - core clock, 133 MHz
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - west
     -
     - core reset, active low
   * - ``rxclk0`` to ``rxclk3``
     - in
     - 1 each
     -
     - south, under lane N
     -
     - recovered clock of lane N, 26.5625 to 128.906 MHz, may stop
   * - ``rx_data0`` to ``rx_data3``
     - in
     - 40 each
     - ``rxclkN``
     - south, under lane N
     - input 3.1 ns
     - SerDes word of lane N
   * - ``rx_lock0`` to ``rx_lock3``
     - in
     - 1 each
     - asynchronous
     - south, under lane N
     -
     - CDR lock of lane N
   * - ``pkt_valid``
     - out
     - 1
     - ``clk_core``
     - north, centred
     - output 3.75 ns
     - a beat is presented
   * - ``pkt_data``
     - out
     - 256
     - ``clk_core``
     - north, centred
     - output 3.75 ns
     - beat data, byte i on bits 8i+7 to 8i
   * - ``pkt_be``
     - out
     - 32
     - ``clk_core``
     - north, centred
     - output 3.75 ns
     - byte enables
   * - ``pkt_sop``
     - out
     - 1
     - ``clk_core``
     - north, centred
     - output 3.75 ns
     - first beat of a packet
   * - ``pkt_eop``
     - out
     - 1
     - ``clk_core``
     - north, centred
     - output 3.75 ns
     - last beat of a packet
   * - ``pkt_ready``
     - in
     - 1
     - ``clk_core``
     - north, centred
     - input 4.0 ns
     - the sink takes the beat presented
   * - ``hclk``
     - in
     - 1
     -
     - west, top band
     -
     - fabric clock, 100 MHz
   * - ``hresetn``
     - in
     - 1
     - asynchronous
     - west, top band
     -
     - fabric reset, active low
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hwdata[31:0]``, ``hready``
     - in
     - 54
     - ``hclk``
     - west, top band
     - input 4.5 ns
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     - 34
     - ``hclk``
     - west, top band
     - output 5.0 ns
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - west, top band
     - output 5.0 ns
     - interrupt, active high
   * - ``scan_en``
     - in
     - 1
     - shift
     - north, west of the bus
     -
     - scan shift enable, holds the clock gates open
   * - ``test_mode``
     - in
     - 1
     - static
     - north, west of the bus
     -
     - bypasses reset synchronizers
   * - ``scan_in[9:0]``
     - in
     - 10
     - chain clock
     - north, west of the bus
     -
     - chain 2N lane N rxclk, 2N+1 lane N clk_core, 8 top clk_core, 9 top
       hclk
   * - ``scan_out[9:0]``
     - out
     - 10
     - chain clock
     - north, west of the bus
     -
     - chain outputs, same numbering

Every output of the packet bus and of the AHB-Lite slave comes from a flop,
and ``pkt_ready`` goes only into flops. In the RTL ``scan_out[9:8]`` are tied
low and the lanes' ``scan_out`` pass through. The chains are stitched in
layout.

Lane partition ports
--------------------

The lane ``lal_lane`` is placed four times as ``u_lane0`` to ``u_lane3``. The
top wires lane N to the SerDes ports with suffix N and to the lane-N slices of
its internal vectors. Only clk_core signals cross the lane's north edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Function
   * - ``rxclk``
     - in
     - 1
     -
     - south
     -
     - recovered clock
   * - ``rx_data``
     - in
     - 40
     - ``rxclk``
     - south
     - input 3.5 ns
     - SerDes word
   * - ``rx_lock``
     - in
     - 1
     - asynchronous
     - south
     -
     - CDR lock
   * - ``clk_core``
     - in
     - 1
     -
     - north
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - north
     -
     - core reset, synchronized inside the lane
   * - ``cfg_coding``
     - in
     - 1
     - ``clk_core``
     - north
     - input 3.0 ns
     - 0 8b/10b, 1 64b/66b
   * - ``cfg_protocol``
     - in
     - 1
     - ``clk_core``
     - north
     - input 3.0 ns
     - 0 Fibre Channel, 1 InfiniBand
   * - ``cfg_rate``
     - in
     - 2
     - ``clk_core``
     - north
     - input 3.0 ns
     - rate code
   * - ``seq_rx_reset``
     - in
     - 1
     - ``clk_core``
     - north
     - input 3.0 ns
     - 1 holds the receive side in reset, asserting it asynchronously
   * - ``seq_rd_clear``
     - in
     - 1
     - ``clk_core``
     - north
     - input 3.0 ns
     - 1 holds the read side clear and empty
   * - ``sts_rx_up``
     - out
     - 1
     - ``clk_core``
     - north
     - output 3.5 ns
     - rxclk flop set after release, synchronized
   * - ``sts_rx_toggle``
     - out
     - 1
     - ``clk_core``
     - north
     - output 3.5 ns
     - rxclk toggle flop, synchronized
   * - ``sts_rx_lock``
     - out
     - 1
     - ``clk_core``
     - north
     - output 3.5 ns
     - ``rx_lock`` synchronized
   * - ``sts_aligned``
     - out
     - 1
     - ``clk_core``
     - north
     - output 3.5 ns
     - comma alignment or block lock, synchronized
   * - ``sts_coding``, ``sts_protocol``, ``sts_rate``
     - out
     - 1, 1, 2
     - ``clk_core``
     - north
     - output 3.5 ns
     - applied configuration
   * - ``sts_code_errors``
     - out
     - 4
     - ``clk_core``
     - north
     - output 3.5 ns
     - Gray-coded running count of code errors, modulo 16
   * - ``sts_disp_errors``
     - out
     - 4
     - ``clk_core``
     - north
     - output 3.5 ns
     - Gray-coded running count of disparity errors
   * - ``sts_overflows``
     - out
     - 4
     - ``clk_core``
     - north
     - output 3.5 ns
     - Gray-coded running count of entries dropped on a full buffer
   * - ``rd_pop``
     - in
     - 1
     - ``clk_core``
     - north
     - input 3.0 ns
     - read the head entry
   * - ``rd_data``
     - out
     - 80
     - ``clk_core``
     - north
     - output 3.5 ns
     - read-data register (E1), meaningful only with ``rd_valid``
   * - ``rd_valid``
     - out
     - 1
     - ``clk_core``
     - north
     - output 3.5 ns
     - ``rd_data`` holds a popped entry in this cycle
   * - ``rd_count``
     - out
     - 9
     - ``clk_core``
     - north
     - output 3.5 ns
     - occupancy, 0 to 256
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - north
     -
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - chain clock
     - north
     -
     - chain 0 rxclk, chain 1 clk_core

Lane budgets are set at the lane's own pins for timing the lane alone, and
their derivation is in the Hauerite-LAL specification, section Port budgets.
Every clk_core output of the lane comes from a flop in the lane. The
configuration inputs are loaded into the applied copy in every clk_core cycle
while ``seq_rx_reset`` is 1. The applied copy resets to 8b/10b, Fibre Channel
and rate code 0.

Read port timing
~~~~~~~~~~~~~~~~

When ``rd_pop`` is high in cycle t, SRAM port B samples the head address at
the edge that ends cycle t (E0), ``rd_count`` shows the pop at that edge, and
``rd_data`` and ``rd_valid`` are loaded at the next edge (E1). ``rd_valid`` is
high for one cycle for each accepted pop. ``rd_data`` loads the SRAM output in
every cycle and holds the last popped entry, so it has a meaning only with
``rd_valid``, and in four-state simulation it is unknown until the first pop.
A pop does nothing when ``rd_count`` is 0 or while ``seq_rd_clear`` is 1. A
pop accepted in the cycle before ``seq_rd_clear`` rises still completes.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Latency
   * - 8b/10b word holding an entry's last byte
     - SRAM write edge
     - 11 rxclk edges, 12 when the entry passes the pending slot
   * - 64b/66b word completing a block
     - SRAM write edge
     - 5 or 6 rxclk edges
   * - SRAM write edge
     - ``rd_count``
     - 4th clk_core edge after it, 5th when a synchronizer resolves late
   * - ``rd_pop`` high in cycle t
     - ``rd_count``
     - E0, the edge that ends cycle t
   * - ``rd_pop`` high in cycle t
     - ``rd_data``, ``rd_valid``
     - E1, one edge after E0

``seq_rd_clear`` zeroes ``rd_count``, the read pointer, its Gray copy and the
read side's copy of the write pointer. The input of the write-pointer
synchronizer is held at zero by the receive reset, so ``seq_rd_clear``
and ``seq_rx_reset`` must be asserted together, and the clear must be
released no later than the receive reset.

The writer judges the buffer full from a copy of the read pointer that lags
by a few rxclk cycles, so it can drop an entry while ``rd_count`` shows fewer
than 256. Every dropped entry is counted in ``sts_overflows``.

Every code or disparity error counts one. A Gray count steps at most once in
each rxclk cycle, so one Gray step at a time crosses into clk_core. A word
can hold up to four errors, and the steps still to be taken wait in a backlog
that saturates at 15, so a count is exact only while its backlog stays
within 15. The registers turn the steps into the saturating counters of
``LANE_ERRORS`` and ``LANE_EVENTS``.

SerDes words
------------

``rx_data[0]`` is the first bit received of the word and ``rx_data[39]`` the
last. The lane decodes according to its applied coding bit. ``rx_lock`` is
asynchronous, and the SerDes must hold it low while its recovered clock is
not yet stable at the new rate. The recovered clock may stop at any time.

8b/10b lanes (rate codes 0 to 2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A 10-bit symbol is ``abcdei fghj`` with bit a received first. The comma
detector searches for the comma (``abcdeif`` = 0011111 or 1100000, as in
K28.5) at all 10 positions across the previous word's last bits and the
current word. The symbol boundary moves to every comma found, and when one
word holds commas at several offsets the earliest sets it. A move of the
boundary can corrupt one symbol. Nothing is written and no error is counted
before the first comma after reset, and ``sts_aligned`` is set once a comma
has been seen. A comma is taken only when every bit of it was received after
the receive reset's release, so one that begins in the word before the first
word taken is not seen. The bytes of the comma's word that come before the
comma are written.

Four decoders follow, one per symbol of the word. Running disparity is held
negative until the word that holds the first comma, so a first comma of
positive disparity reports one disparity error. After every symbol, an
invalid one included, each sub-block sets the running disparity as in
IEEE 802.3, clause 36: positive after more ones or after 000111 or 0011,
negative after more zeros or after 111000 or 1100, and unchanged otherwise.
A symbol that is not a valid 10-bit code is a code error, and a
valid symbol of the wrong disparity is a disparity error. A code error is
never also a disparity error. Either error turns the byte into
``CODE_ERROR`` and counts one.

.. list-table::
   :header-rows: 1

   * - Received
     - Becomes
   * - data character Dx.y
     - data byte
   * - K28.5 outside a set
     - ``CODE_IDLE``
   * - K27.7
     - ``CODE_START``
   * - K28.2
     - ``CODE_START`` when the protocol bit is 1 (InfiniBand), else
       ``CODE_ERROR``
   * - K29.7
     - ``CODE_END``
   * - any other K character
     - ``CODE_ERROR``, not counted
   * - K28.5 K28.3 K28.3 K28.3
     - align set, four ``CODE_ALIGN`` bytes starting a new entry
   * - K28.5 K28.0 K28.0 K28.0
     - skip set, dropped

A set is recognised from its first two symbols at any symbol position, and
both must be free of errors. The next two symbols belong to the set whatever
they are, and their errors are still counted. No new set can start inside a
set. A data character between packets is a data byte and opens a packet with
a framing error, so the link sends K28.5 alone between packets. A Fibre
Channel idle primitive (K28.5 D21.4 D21.5 D21.5) would decode as
``CODE_IDLE`` and three data bytes.

64b/66b lanes (rate code 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A 40-to-66 gearbox cuts the bit stream into 66-bit blocks in arrival order,
block bit 0 first. The sync header is block bits 0 and 1. Bits (0, 1) mark a
data block and (1, 0) a control block, and the other two values are invalid.

While unlocked, the gearbox slips one bit on each invalid header. Lock is
taken after 64 consecutive valid headers. Once locked, 16 invalid headers
within one window of 64 blocks lose the lock and slipping starts again. The
windows are counted from the lock and do not overlap. ``sts_aligned`` is the
block lock.

The descrambler is the self-synchronising x^58 + x^39 + 1 over the 64 payload
bits of every block in arrival order (payload bit k is block bit k + 2), with
out[n] = in[n] ^ in[n-39] ^ in[n-58] on the received bits. Payload byte i is
payload bits 8i to 8i+7, least significant bit first.

Each block becomes one entry. Whether a block is written depends on the
lock state before it, so the block whose header is the 64th valid one takes
the lock but is not written. The block that loses the lock is written as
eight ``CODE_ERROR`` with one code error, then one bit is slipped, and the
block extracted in a slip cycle is dropped. The descrambler runs on every
block, written or not. The type byte of a control block is payload byte 0.

.. list-table::
   :header-rows: 1

   * - Block
     - Entry
   * - data block
     - payload bytes 0 to 7 as data
   * - type 0x1E
     - eight 7-bit control characters, each 0x00 as ``CODE_IDLE`` and any
       other value as ``CODE_ERROR``, not counted
   * - type 0x78
     - ``CODE_START``, then payload bytes 1 to 7 as data
   * - types 0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF (k = 0 to 7)
     - payload bytes 1 to k as data bytes 0 to k-1, ``CODE_END`` at byte k,
       ``CODE_IDLE`` after it
   * - type 0x4B, payload byte 1 = 0x7C
     - align set, eight ``CODE_ALIGN``
   * - type 0x4B, payload byte 1 = 0x1C
     - skip set, dropped
   * - type 0x4B, other payload byte 1
     - eight ``CODE_IDLE``
   * - any other type, or an invalid header while locked
     - eight ``CODE_ERROR`` and one code error

64b/66b lanes report no disparity errors.

Link requirements
~~~~~~~~~~~~~~~~~

The transmitter sends ordered sets on all lanes at once and only between
packets. Align sets must be at least 128 entries apart, and the skew between
lanes must stay within 32 entries. Lanes of one port must use the same coding
and rate code to be grouped.

Packet bus
----------

A beat is transferred at a ``clk_core`` edge at which ``pkt_valid`` and
``pkt_ready`` are both 1. Once ``pkt_valid`` is 1 it stays 1, and
``pkt_data``, ``pkt_be``, ``pkt_sop`` and ``pkt_eop`` hold their values,
until that transfer. The only exception is ``rst_n``, which withdraws a
presented beat at once. ``pkt_ready`` may change in any cycle and may be 1
without ``pkt_valid``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``pkt_be[i]``
     - bus byte i (``pkt_data[8i+7:8i]``) is a data byte of the packet. Bytes
       with the enable low carry no meaning.
   * - ``pkt_sop``
     - the beat holds the first data byte of a packet
   * - ``pkt_eop``
     - the beat holds the last data byte of a packet

Bus byte 0 is the earliest byte of a beat. A beat holds bytes of one packet
only, and ``pkt_sop`` and ``pkt_eop`` can be set on the same beat, for example
when a framing error closes a short packet. The first data byte of a packet
lands on bus byte (o mod (32/P)), where o is its merged offset (0 to 31) and
P is ``ROT_POSITIONS``, and the enables below it are low. The following bytes
take the following bus bytes and beats in stream order. The enables above the
last data byte of the ``pkt_eop`` beat are low. While every group lane is
present, the enables of a packet are contiguous. Bytes of a lane that is not
in the group have their enables low and leave gaps from the beat after the
lane left. Every beat sent holds at least one data byte, so a beat with
``pkt_eop`` and no enabled byte is never sent. A packet whose remaining data
bytes all lie on lanes that have left, or that a framing error closes before
its first data byte, adds no beat. The bench checks every beat of every run
for this, and the framing test drives these cases (lanes leaving in
mid-packet until one is left, every lane leaving with a packet open, short
packets cut by bad headers, under a random sink).

While ``pkt_ready`` is high, each beat loads the output register at most 6
core cycles after the SRAM read of the entry that completes it, for packets
of at least 94 data bytes. Shorter packets sent back to back can take
longer, because one buffer entry can close a packet and open the next while
the bus loads one beat a cycle (40-byte packets read from a backlog give six
output beats from four merged beats). With ``pkt_ready`` high the worst
beats measured on back-to-back packets (run read-latency-sweep-3) are 8
cycles for 7 to 31 and for 32 to 63 data bytes and 7 for 64 to 93 bytes in
64b/66b at 5.15625 Gbaud, and 10 cycles for 1 to 31 bytes in 8b/10b at
2.5 Gbaud, which stays within 6 from 32 bytes. The bound of these shorter
packets is open.

The last beat of a packet is complete only when the byte that closes the
packet has been read, so it waits for the link to deliver that byte. When
every lane leaves the group, an open packet stays open, and its last beat
waits for the next present byte.

Back-to-back packets of at least 15 data bytes in 64b/66b at 5.15625 Gbaud,
or of at least 6 data bytes in 8b/10b at 2.5 Gbaud or slower, must be carried
at the line rate with ``pkt_ready`` high, with no buffer overflow, no lane
restart and no lost or duplicated byte. Shorter packets need more than one
bus beat a cycle (Hauerite-LAL specification, section Throughput), and for
them the buffers can fill as described below.

The lane buffers hold 256 entries, which last 436 core cycles at
5.15625 Gbaud. A sink that holds ``pkt_ready`` low for longer than that, less
the entries already held, fills the buffers. The full lanes are restarted and
the packets in flight are cut by the framing rules.

AHB-Lite slave
--------------

A transfer is taken in its address phase when ``hsel``, ``hready`` and
``htrans[1]`` are 1 (NONSEQ or SEQ). IDLE and BUSY transfers get an OKAY
response with no wait state. Only 32-bit accesses are supported
(``hsize`` = 2 and ``haddr[1:0]`` = 0). Any other NONSEQ or SEQ transfer gets
the two-cycle ERROR response (``hreadyout`` 0 and ``hresp`` 1, then
``hreadyout`` 1 and ``hresp`` 1), and a write of it has no effect. Unmapped
word addresses read 0 and ignore writes, with OKAY and no wait state.

.. list-table::
   :header-rows: 1

   * - Access
     - Wait states
     - While the core side is in reset
   * - read of ``ID``, ``PARAMS``, ``IRQ_STATUS``, ``IRQ_ENABLE``,
       ``LANE_CFG``, ``LANE_CMD``
     - none
     - OKAY
   * - write of ``IRQ_STATUS``, ``IRQ_ENABLE``, ``LANE_CFG``
     - none
     - OKAY
   * - write of a read-only register (``ID``, ``PARAMS``, ``LANE_STATUS``)
     - none, ignored
     - OKAY
   * - read of ``GROUP``, ``LANE_STATUS``, ``LANE_ERRORS``, ``LANE_EVENTS``
     - 9 to 10
     - ERROR
   * - write of ``LANE_CMD`` with bit 0 at 0
     - one, then ignored
     - OKAY
   * - write of ``LANE_CMD`` with bit 0 at 1
     - 9 to 10
     - ERROR
   * - write of ``GROUP``, ``LANE_ERRORS``, ``LANE_EVENTS``
     - 9 to 10
     - ERROR

Reads, commands and clears that need the core side pass a four-phase
handshake in each direction. At the rated clocks the handshake of a previous
access has finished when the next one starts, also right behind it, so every
such access takes 9 to 10 wait states, or 10 to 11 when its address phase
falls in the first hclk cycle after ``hresetn`` rises.
The bus side answers three hclk cycles after the clk_core snapshot arrives,
so a core reset that races the capture gives ERROR rather than corrupt data.
An access issued while the core side is seen in reset gets the two-cycle
ERROR at once, and one during which ``rst_n`` asserts ends in ERROR after some
wait states. ``hrdata`` is valid in the cycle that ends a read data phase with
OKAY. In pipelined transfers the next address phase is sampled at the edge
that ends the wait states.

A configuration write completes at once on hclk and is carried to the
clk_core copy by a handshake. It reaches the copy about 4 clk_core cycles
after its data phase, and up to 12 while another transfer is in flight. The
20-bit copy of the four ``LANE_CFG`` registers updates at one clk_core edge,
and a lane applies what the copy holds at its release. If a register is
written again before the previous value has crossed, only the last value
written is sure to arrive. A read that follows a write of the same register
returns the written value.

The core side counts as in reset while ``rst_n``, synchronized into hclk, is
low. That view lags the port by two to three hclk cycles at each edge. After
``hresetn`` the core side counts as up: an access in the first cycle after
the reset waits until the synchronized view is valid, two hclk cycles later,
and then takes its handshake.

Register map
------------

Offsets are byte addresses on ``haddr``. Lane N (0 to 3) has its registers at
0x100 + 0x20 x N. Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset value
   * - 0x000
     - ``ID``
     - RO
     - 0x4C41_4C01
   * - 0x004
     - ``PARAMS``
     - RO
     - 0x0100_2020 at ``ROT_POSITIONS`` = 32
   * - 0x008
     - ``IRQ_STATUS``
     - RW1C
     - 0
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0
   * - 0x010
     - ``GROUP``
     - RO, write clears [31:16]
     - 0
   * - 0x100 + 0x20 x N
     - ``LANE_CFG``
     - RW
     - 0
   * - 0x104 + 0x20 x N
     - ``LANE_CMD``
     - WO
     - reads 0
   * - 0x108 + 0x20 x N
     - ``LANE_STATUS``
     - RO
     - see fields
   * - 0x10C + 0x20 x N
     - ``LANE_ERRORS``
     - RO, write clears
     - 0
   * - 0x110 + 0x20 x N
     - ``LANE_EVENTS``
     - RO, write clears
     - 0

PARAMS
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - [5:0]
     - rotator positions
     - ``ROT_POSITIONS`` (8, 16 or 32)
   * - [15:8]
     - skew tolerance in entries
     - 32
   * - [27:16]
     - buffer entries
     - 256

IRQ_STATUS and IRQ_ENABLE
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Event
   * - [3:0]
     - lane N went down (every entry into DOWN from WAIT_UP or UP)
   * - [7:4]
     - lane N joined the group, by a join or in forming
   * - [11:8]
     - lane N lost alignment (full buffer, set mismatch or lost block lock)
   * - [12]
     - a group was formed
   * - [13]
     - framing error

A status bit is set by its event and cleared by writing 1 to it. Writing 0
leaves it. ``IRQ_ENABLE`` has the same bits. ``irq`` is the OR of
``IRQ_STATUS & IRQ_ENABLE``, registered on hclk, so it follows a change of
either register one hclk cycle later. Events are made on clk_core and reach
``IRQ_STATUS`` within 2 clk_core and 3 hclk cycles of the clk_core edge that
makes them, or one round of the event handshake later while the events of an
earlier edge are still crossing. A round crosses twice to hclk and twice
back, each crossing in 3 edges of the receiving clock, which is 10 to 12
clk_core cycles at the rated clocks. A synchronizer that takes a third edge
adds one cycle of its clock. Events of one bit that arrive before
the bit is cleared leave it set once. An event on its way to hclk when
``hresetn`` asserts, or made while it is low, is delivered after the reset.
When ``rst_n`` asserts, an event whose request has reached hclk is delivered
and one whose request has not is lost, and events waiting on the core side
when the configuration is reloaded after ``rst_n`` are lost (see Resets). No
other event is lost on the way: every event made after a write of 1 to its
bit sets that bit again (the bench's errors test, IRQ
rounds). The counters in ``LANE_EVENTS`` and ``GROUP`` give the numbers.

GROUP
~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [3:0]
     - group member mask, bit N for lane N
   * - [4]
     - group coding
   * - [9:8]
     - group rate code
   * - [31:16]
     - framing errors, saturating at 65,535

The coding and rate hold the values of the last group formed (0 after
reset) and have a meaning only while the mask is not zero. The framing error
count counts at most one error for each group beat, however many faults that
beat holds (Hauerite-LAL specification, section Framing). It is cleared by
``rst_n`` and by a write of any value to ``GROUP``. The write passes the same
clk_core handshake as a ``LANE_ERRORS`` write and has the same outcomes. The
clear acts at one clk_core edge, and the access ends with OKAY after the
handshake, or with ERROR while the core side is in reset. The written value
is ignored, and the mask, coding and rate do not change.

LANE_CFG
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Reset
   * - [0]
     - enable
     - 0
   * - [1]
     - coding, 0 8b/10b, 1 64b/66b
     - 0
   * - [2]
     - protocol, 0 Fibre Channel, 1 InfiniBand
     - 0
   * - [5:4]
     - rate code
     - 0

Coding, protocol and rate take effect at the lane's next restart. The enable
acts at once through the sequencer. Bits [5:4] and [2:0] read back, and the
other bits read 0.

LANE_CMD
~~~~~~~~

Writing 1 to bit 0 restarts the lane (a pass through DOWN). The register
reads 0.

LANE_STATUS
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Reset
   * - [1:0]
     - sequencer state, DOWN 0, WAIT_UP 1, UP 2
     - 0
   * - [5:4]
     - deskew state, OFF 0, ACQUIRE 1, HOLD 2, GROUP 3
     - 0
   * - [8]
     - ``rx_lock``, synchronized
     - 0, then the port two cycles later
   * - [9]
     - aligned (comma alignment or block lock)
     - 0
   * - [12]
     - applied coding
     - 0
   * - [13]
     - applied protocol
     - 0
   * - [15:14]
     - applied rate code
     - 0
   * - [24:16]
     - occupancy, 0 to 256
     - 0

LANE_ERRORS and LANE_EVENTS
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Counter
   * - ``LANE_ERRORS``
     - [15:0]
     - code errors
   * - ``LANE_ERRORS``
     - [31:16]
     - disparity errors
   * - ``LANE_EVENTS``
     - [7:0]
     - restarts (entries into DOWN from WAIT_UP or UP)
   * - ``LANE_EVENTS``
     - [15:8]
     - alignment losses
   * - ``LANE_EVENTS``
     - [23:16]
     - parity errors
   * - ``LANE_EVENTS``
     - [31:24]
     - overflows (entries dropped on a full buffer)

An alignment loss is counted once for each full buffer, each alignment check
that the lane fails, and each fall of its block lock while it is up
(Hauerite-LAL specification, section Deskew). Every counter saturates at its
largest value. A write of any value clears every counter of the register.
The counters live on clk_core and are reset by ``rst_n``. While a lane is DOWN the core side takes no count from that
lane's Gray counts, and it starts again from zero at release, because the
receive reset clears the lane's counts at once and a synchronizer could catch
them part way.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Status
   * - a ``LANE_CFG`` write while the sequencer restarts that lane
     - the value that reaches the clk_core copy before the cycle of release is
       applied, a later one at the next restart. ``LANE_STATUS`` shows the
       applied copy.
     - fixed
   * - a restart command meeting a detected clock stop, or any two causes of
       DOWN in one cycle
     - one entry into DOWN, one restart counted, one lane-down event
     - fixed
   * - a restart command or a deskew fault while the lane is DOWN
     - no effect, nothing counted, and the DOWN time is not restarted
     - fixed
   * - a counter read meeting its increment
     - the snapshot is taken at one clk_core edge and holds the value before
       that edge's increment. The increment is not lost and shows in the next
       read.
     - fixed
   * - a write-clear (``GROUP``, ``LANE_ERRORS``, ``LANE_EVENTS``) meeting an
       increment
     - the clear acts at one clk_core edge, and an increment at that same
       edge is lost. Later increments count from zero.
     - fixed
   * - a status read in the cycle the status changes
     - the old or the new value. Every field of one register comes from one
       snapshot edge. The deskew state and the occupancy follow the sequencer
       state by one clk_core cycle. Two registers read one after the other
       come from different edges.
     - fixed
   * - a write of 1 to an ``IRQ_STATUS`` bit in the hclk cycle its event
       arrives
     - the bit stays set
     - fixed
   * - a read of a register right after a write of it
     - the written value
     - fixed
   * - a pipelined transfer behind one with wait states
     - its address phase is sampled at the edge that ends the wait states
     - fixed
   * - events of two lanes, or of two kinds, in one cycle
     - each sets its own bit. The order in which bits appear is free.
     - fixed
   * - ``pkt_ready`` falling in the cycle a beat is presented
     - the beat is not taken and stays presented
     - fixed
   * - ``rd_pop`` with ``rd_count`` at 0, or while ``seq_rd_clear`` is 1
     - nothing is read
     - fixed
   * - ``lane_up`` falling in the pop at which the lane would join
     - the lane goes OFF, does not enter GROUP and counts no join. Its align
       entry is popped with the set, so the lane is present in that beat (in
       8b/10b with the data bytes of that entry), and its byte enables are
       low from the next beat on.
     - fixed (join-phase run, lane_up at the join pop)
   * - an align set at which a group lane fails the alignment check while a
       holder is offered the join
     - the failing lanes leave and count an alignment loss before the set is
       popped. The lanes that stay pop it in a later cycle, after the group
       wait if a lane of the group's coding and rate is in ACQUIRE. The
       holder is compared with those lanes alone and joins when within 36 of
       their smallest count, even if it lies more than 36 above a lane that
       left.
     - fixed (join test, leave before join)
   * - a command or clear (``LANE_CMD``, ``LANE_ERRORS``, ``LANE_EVENTS``,
       ``GROUP``) in flight when ``hresetn`` or ``rst_n`` asserts
     - done once or not at all, and no counter is left partly cleared. With
       ``hresetn`` it is done once if its request has reached the core side
       (from about the fourth hclk cycle of the access) and not at all
       otherwise. It never becomes another command or acts on another lane,
       and the access gets no response. With ``rst_n`` the access ends with
       ERROR after some wait states, or with OKAY when ``rst_n`` asserts in
       its last three hclk cycles, or four when the hclk synchronizer of
       ``rst_n`` takes a third edge, by which time it has acted.
     - fixed (resets test, reset in flight)
   * - an interrupt event crossing to hclk when ``hresetn`` asserts, or made
       on clk_core while it is low
     - set in ``IRQ_STATUS`` after the release, with the lane-down bits of
       the disable that follows. The event word keeps the events of an open
       request through ``hresetn``, and the bus side takes the request again
       after the release.
     - fixed (irqreset test, fabric reset rounds)
   * - an interrupt event whose request has reached hclk when ``rst_n``
       asserts
     - set in ``IRQ_STATUS``, because ``rst_n`` alone leaves the event word
       unchanged. Events still waiting on the core side are lost.
     - fixed (irqreset test, core reset rounds)

Resets
------

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` alone
   Every clk_core flop at both levels but the register block's event word
   resets at once. Every sequencer goes to
   DOWN and asserts ``seq_rx_reset`` and ``seq_rd_clear``, so every lane's
   receive side is reset asynchronously and every read side is cleared. The
   group empties, the beat on the bus is withdrawn (``pkt_valid`` 0), and the
   core-side copies of ``LANE_CFG`` and every counter are cleared. A reset entry
   into DOWN raises no lane-down event. The hclk side keeps running. Its
   configuration, ``IRQ_STATUS`` and ``IRQ_ENABLE`` keep their values, and
   accesses that need the core side get ERROR, including one that was waiting
   when the reset came, until the hclk side sees the core up 2 to 3 hclk
   cycles after release. The core copy of every ``LANE_CFG`` is then reloaded,
   about 11 clk_core cycles after release and so inside the 32-cycle DOWN,
   and enabled lanes come up through the sequencer. Events waiting on the
   core side at the reload are lost.

``hresetn`` alone
   Every hclk flop resets. ``LANE_CFG``, ``IRQ_STATUS`` and ``IRQ_ENABLE``
   read 0 and ``irq`` is 0. The core side and the datapath keep running with
   their copies until ``hresetn`` ends. About 7 clk_core cycles after release
   the core copy returns to the reset values, so every lane is disabled and
   taken down, which counts a restart and sets the lane-down bits, while
   ``irq`` stays low because ``IRQ_ENABLE`` is 0. An event on its way to hclk
   when ``hresetn`` asserted, or made while it was low, is delivered after
   the reset.

Lane receive reset alone
   The sequencer takes one lane DOWN. Every rxclk flop of that lane resets
   (comma alignment or block lock, running disparity, descrambler, writer,
   write pointer and the lane's counts), and its read side is cleared. The
   lane leaves the group, its byte enables are low from the next beat on, and
   the other lanes keep running without loss. The applied configuration is
   loaded from the core copy while the lane is DOWN. Counter values already
   in the registers are kept.

Ports in reset
~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Ports
     - While ``rst_n`` is low
     - While ``hresetn`` is low
     - While lane N's receive side is in reset
   * - packet bus
     - ``pkt_valid`` 0, ``pkt_ready`` ignored
     - unaffected
     - lane N's bytes absent
   * - AHB-Lite
     - accesses that need the core side get ERROR
     - ``hreadyout`` 1, ``hresp`` 0, ``hrdata`` 0, ``irq`` 0, no transfer
       taken
     - unaffected
   * - SerDes lane N
     - ignored
     - unaffected
     - ignored
   * - lane read port
     - ``rd_pop`` 0
     - unaffected
     - pops ignored (``seq_rd_clear`` 1)

The slave takes ``hresetn`` without a synchronizer. It is asserted
asynchronously and must be released synchronously to ``hclk``, as is usual
for AMBA, and it is timed as an hclk input with the AHB-Lite input budget. A
transfer in the first hclk cycle after ``hresetn`` rises is taken. An access
that needs the core side in the first two to three hclk cycles after
``rst_n`` rises gets ERROR. A later one waits for the core side, whose reset
synchronizers release two clk_core edges after ``rst_n`` rises.

Minimum lengths
~~~~~~~~~~~~~~~

Every flop but the lane's ``rx_coding_q`` has an asynchronous reset, so
asserting a reset needs no clock. ``rx_coding_q`` loads the applied coding
in every ``rxclk`` cycle of a receive reset and is read only after its
release.
The minimum lengths cover the synchronizers and handshakes that must see a
reset before it ends.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum
     - What it must cover
   * - ``rst_n``
     - 8 clk_core cycles (60.1 ns)
     - The hclk side must see it through its synchronizer and withdraw its
       request, which takes about 23 ns. The lanes need no share of it,
       because the sequencer then holds every receive side in reset for at
       least 32 more core cycles (see below).
   * - ``hresetn``
     - 4 hclk cycles (40 ns)
     - Under 10 ns is needed, because the hclk flops take the reset
       directly.
   * - lane receive reset
     - 32 clk_core cycles (240.6 ns), the DOWN minimum
     - The core-side synchronizers of ``sts_rx_up``, ``sts_rx_toggle`` and
       the counts must show their reset values (three cycles), and the
       entries in flight from the lane and in the reader must be flushed
       (three cycles). The length is 6.4 periods of the slowest lane clock
       (26.5625 MHz). The release then needs two rxclk edges, up to 75.3 ns,
       which falls in the 48-cycle window of WAIT_UP.

``hclk`` must run during ``rst_n`` and ``clk_core`` during ``hresetn`` for
the handshakes to settle, and ``clk_core`` must run for the core side to
leave reset.

Test ports
----------

``test_mode`` is held at 0 in the functional mode and at 1 in the shift mode.
With ``test_mode`` at 1, ``rst_n`` drives every flop directly, including the
lanes' receive sides. The tester drives ``rst_n`` synchronously to the shift
clocks. ``scan_en`` at 1 shifts every chain and holds every clock gate open
through its test enable. Each chain stays in one clock domain, and every clock runs at
25 MHz while shifting.
