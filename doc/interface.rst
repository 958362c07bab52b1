Interface specification
=======================

salmon_gbx takes flits from four D2D modules on their own forwarded clocks and delivers 116-sample blocks in sequence order on core_clk, with a retransmit request sideband back to the PHY and an AXI4-Lite slave for configuration and status. This document gives what is seen at the ports of salmon_gbx and of its partition module_receiver, and at every register. Clock periods, the floorplan and the derivations of the sizes are in the specification.

In the tables, m is a module (0 to 3), l a lane of that module (0 to 7) and w a word of a flit on one lane (0 to 3). Sequence numbers are 12 bits and all arithmetic on them is modulo 4096.

Ports of salmon_gbx
-------------------

Inputs captured on rxclk are taken on its falling edge. Every other register at the ports is clocked on the rising edge. The side is the edge of the die that carries the pin.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 24 7 34

   * - Port
     - Dir
     - Width
     - Clock and edge
     - Side
     - Function
   * - core_clk
     - in
     - 1
     - clock
     - north
     - Core clock, 1.125 GHz, from the chip PLL
   * - core_rst_n
     - in
     - 1
     - asynchronous
     - north
     - Core reset, active low
   * - cfg_clk
     - in
     - 1
     - clock
     - north
     - Configuration clock, core_clk divided by two
   * - cfg_rst_n
     - in
     - 1
     - asynchronous
     - north
     - Configuration reset, active low
   * - phy{m}_rxclk
     - in
     - 1
     - clock
     - south
     - Forwarded clock of module m, 1.000 GHz
   * - phy{m}_rst_n
     - in
     - 1
     - asynchronous
     - south
     - Receive reset of module m, active low
   * - phy{m}_rx_data
     - in
     - 256
     - phy{m}_rxclk, falling
     - south
     - One word per lane, lane l in bits 32l+31 to 32l
   * - phy{m}_rx_valid
     - in
     - 1
     - phy{m}_rxclk, falling
     - south
     - The cycle carries a word on every lane
   * - retx_valid
     - out
     - 1
     - core_clk, rising
     - south
     - One retransmit request in this cycle
   * - retx_seq
     - out
     - 12
     - core_clk, rising
     - south
     - Sequence number requested, valid with retx_valid
   * - dsp_block
     - out
     - 928
     - core_clk, rising
     - south
     - Sample k in bits 8k+7 to 8k, valid with dsp_valid
   * - dsp_valid
     - out
     - 1
     - core_clk, rising
     - south
     - One block in this cycle
   * - dsp_erasure
     - out
     - 1
     - core_clk, rising
     - south
     - The block was missing and is all zeros
   * - s_axil_awvalid, s_axil_awaddr[7:0]
     - in
     - 1, 8
     - cfg_clk, rising
     - north
     - Write address channel
   * - s_axil_awready
     - out
     - 1
     - cfg_clk, rising
     - north
     - Write address channel
   * - s_axil_wvalid, s_axil_wdata[31:0], s_axil_wstrb[3:0]
     - in
     - 1, 32, 4
     - cfg_clk, rising
     - north
     - Write data channel
   * - s_axil_wready
     - out
     - 1
     - cfg_clk, rising
     - north
     - Write data channel
   * - s_axil_bvalid, s_axil_bresp[1:0]
     - out
     - 1, 2
     - cfg_clk, rising
     - north
     - Write response channel
   * - s_axil_bready
     - in
     - 1
     - cfg_clk, rising
     - north
     - Write response channel
   * - s_axil_arvalid, s_axil_araddr[7:0]
     - in
     - 1, 8
     - cfg_clk, rising
     - north
     - Read address channel
   * - s_axil_arready
     - out
     - 1
     - cfg_clk, rising
     - north
     - Read address channel
   * - s_axil_rvalid, s_axil_rdata[31:0], s_axil_rresp[1:0]
     - out
     - 1, 32, 2
     - cfg_clk, rising
     - north
     - Read data channel
   * - s_axil_rready
     - in
     - 1
     - cfg_clk, rising
     - north
     - Read data channel
   * - scan_clk
     - in
     - 1
     - clock, shift mode only
     - west
     - Scan shift clock, 100 MHz
   * - scan_mode
     - in
     - 1
     - static
     - west
     - Selects scan_clk for every functional clock
   * - scan_en
     - in
     - 1
     - static in func, scan_clk in shift
     - west
     - Shift enable and clock gate test enable
   * - scan_in
     - in
     - 48
     - scan_clk, falling for the rxclk chains, rising for the others
     - west
     - Chain inputs, 10m to 10m+9 for partition m, 40 to 47 for the top
   * - scan_out
     - out
     - 48
     - scan_clk, rising
     - west
     - Chain outputs, same numbering, tied low in the RTL and connected by the stitching

The pin orders along each edge are given in the integration notes.

Ports of module_receiver
------------------------

Every output of the partition is launched from a core_clk register. The rx_data and rx_valid pins keep the order of the top's PHY pins.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 24 7 38

   * - Port
     - Dir
     - Width
     - Clock and edge
     - Side
     - Function
   * - rxclk
     - in
     - 1
     - clock
     - south
     - Forwarded clock, through the top's clock_mux
   * - rx_rst_n
     - in
     - 1
     - asynchronous
     - south
     - Receive reset, from phy{m}_rst_n
   * - rx_data
     - in
     - 256
     - rxclk, falling
     - south
     - Lane words, as phy{m}_rx_data
   * - rx_valid
     - in
     - 1
     - rxclk, falling
     - south
     - As phy{m}_rx_valid
   * - core_clk
     - in
     - 1
     - clock
     - north
     - Core clock, through the top's clock_mux
   * - core_rst_n
     - in
     - 1
     - asynchronous
     - north
     - Core reset, from the core_rst_n pin
   * - lane_enable
     - in
     - 8
     - asynchronous, synchronized on rxclk
     - north
     - Lane enables, bits 8m+7 to 8m of LANE_ENABLE
   * - hf_valid
     - out
     - 1
     - core_clk, rising
     - north
     - One half-flit in this cycle
   * - hf_data
     - out
     - 512
     - core_clk, rising
     - north
     - Half-flit, lanes 0 to 3 in bits 255 to 0 (west group), lanes 4 to 7 in bits 511 to 256 (east group)
   * - hf_second
     - out
     - 1
     - core_clk, rising
     - north
     - 0 for the first half (words 0 and 1), 1 for the second (words 2 and 3)
   * - hf_lane_error
     - out
     - 8
     - core_clk, rising
     - north
     - CRC failure of each lane, with the second half, zero with the first
   * - status_aligned
     - out
     - 1
     - core_clk, rising
     - north
     - The module is LOCKED
   * - event_realign
     - out
     - 1
     - core_clk, rising
     - north
     - One-cycle pulse per failed alignment or loss of lock
   * - event_overflow
     - out
     - 1
     - core_clk, rising
     - north
     - One-cycle pulse per flit lost to a full elastic buffer
   * - scan_en
     - in
     - 1
     - static in func
     - west
     - Test enable of the clock gates
   * - scan_in
     - in
     - 10
     - scan_clk through rxclk and core_clk
     - west
     - Chains 0 to 8 on rxclk (falling-edge heads), chain 9 on core_clk
   * - scan_out
     - out
     - 10
     - scan_clk, rising
     - west
     - Chain outputs, tied low in the RTL and connected by the stitching

The partition has no parameter override at the top, so DESKEW_DEPTH keeps its RTL default of 4. The RTL accepts values from 4 to 8.

Flit format
-----------

A flit is four words on each of a module's eight lanes, 1,024 bits. Lane l word w is rx_data[32l+31:32l] in the w-th cycle of the flit in which rx_valid is high. A cycle with rx_valid low carries no word on any lane and writes nothing into the deskew FIFOs, so it does not count in word or skew figures. The aligned read advances one word in the cycle after each write, whatever rx_valid does then, so a word received on all eight lanes goes on through the CRC check, the half-flit packing and the elastic buffer without waiting for rx_valid.

Header
~~~~~~

Lane 0 word 0 is the header.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Content
   * - 31:30
     - Type: 2'b01 data, 2'b10 marker, 2'b00 idle, 2'b11 reserved (handled as idle)
   * - 29:12
     - Reserved, sent as zero and ignored
   * - 11:0
     - Sequence number of a data flit

CRC-8
~~~~~

Each lane carries its own CRC-8 in word 3 bits 7:0. It is computed over the lane's other 120 bits in the order word 0 bits 31 to 0, word 1 bits 31 to 0, word 2 bits 31 to 0, word 3 bits 31 to 8, most significant bit first. The polynomial is 0x07 (x^8 + x^2 + x + 1), the initial value is 0x00, and there is no reflection and no final XOR (CRC-8/SMBUS, check value 0xF4 for the ASCII string "123456789"). The lane's CRC fails when the computed value differs from its word 3 bits 7:0.

Samples
~~~~~~~

The 116 samples fill the payload bytes in transmission order, which runs from word 0 bits 31:24 to word 3 bits 15:8 on each lane, leaving out lane 0's header and every lane's CRC byte. Lane 0 carries samples 0 to 10 and lane l (1 to 7) carries samples 11 + 15(l - 1) to 25 + 15(l - 1). Within a word the lowest-numbered sample is in bits 31:24.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 22 14

   * - Lane
     - Word 0
     - Word 1
     - Word 2
     - Word 3, bits 31:8
     - Word 3, bits 7:0
   * - 0
     - header
     - 0 to 3
     - 4 to 7
     - 8 to 10
     - CRC
   * - 1
     - 11 to 14
     - 15 to 18
     - 19 to 22
     - 23 to 25
     - CRC
   * - 2
     - 26 to 29
     - 30 to 33
     - 34 to 37
     - 38 to 40
     - CRC
   * - 3
     - 41 to 44
     - 45 to 48
     - 49 to 52
     - 53 to 55
     - CRC
   * - 4
     - 56 to 59
     - 60 to 63
     - 64 to 67
     - 68 to 70
     - CRC
   * - 5
     - 71 to 74
     - 75 to 78
     - 79 to 82
     - 83 to 85
     - CRC
   * - 6
     - 86 to 89
     - 90 to 93
     - 94 to 97
     - 98 to 100
     - CRC
   * - 7
     - 101 to 104
     - 105 to 108
     - 109 to 112
     - 113 to 115
     - CRC

Sample k of a block is dsp_block[8k+7:8k], so sample 0 is in bits 7:0 at the west end of the DSP pins. Stated as a rule, sample k sits in byte b of its lane, with b = k + 4 on lane 0 and b = k - 11 - 15(l - 1) on lane l, and byte b is word b/4 (integer division), bits 31 - 8(b mod 4) down to 24 - 8(b mod 4).

Marker flit
~~~~~~~~~~~

Every lane of a marker flit carries the same 128 bits.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Word
     - Value
     - Note
   * - 0
     - 32'hB7C31A5E
     - On lane 0 also a header of type marker
   * - 1
     - 32'h48E2D39C
     -
   * - 2
     - 32'h6D15A7F0
     -
   * - 3
     - 32'h932C4B25
     - Bits 7:0 (8'h25) are the lane's correct CRC-8

A lane recognises a marker only on an exact match of all 128 bits in four consecutive words.

Idle flit
~~~~~~~~~

An idle flit has header type idle and every other bit zero apart from each lane's CRC. Note that the CRC of zero bits from a zero initial value is zero, so an idle flit is 1,024 zero bits.

Slots and sequence numbers
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each module sends a marker flit in every 32nd flit slot (MARKER_PERIOD, 32 flits, 128 words, 128 ns), and data or idle flits in the other 31. Data flit s always travels on module s mod 4, and the data flits of one module ascend by 4. A retransmitted flit travels on the same module in a free non-marker slot.

Lane alignment
--------------

Each lane of a module has a deskew FIFO of DESKEW_DEPTH + 1 words (D + 1, with D = 4 as built) and a registered aligned read, so a module tolerates up to D words (D ns) of skew between its lanes. One controller per module moves through three states.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - State
     - Behaviour
     - Leaves for
   * - SEARCH
     - Each lane looks for a marker in its own word stream. The first lane that matches opens a window of D words. Each other lane uses its first match inside the window. When all eight lanes match inside the window, the read delays are set so that every lane's marker word 0 leaves the aligned read in the same cycle.
     - CHECK when all eight lanes match in the window. Otherwise the attempt fails, event_realign pulses and the search restarts after the window.
   * - CHECK
     - Waits one marker period (32 flits) after the aligned marker. status_aligned is low and no half-flits leave.
     - LOCKED when all eight lanes show the marker on the aligned output in the same cycle. Otherwise SEARCH, with a pulse on event_realign.
   * - LOCKED
     - status_aligned is high. Flits are framed from the aligned marker with a word counter modulo 4 and a flit counter modulo 32, and data flits leave as half-flits. Marker matches away from the marker slot are ignored.
     - SEARCH when any lane fails to show the marker at an expected marker slot. status_aligned falls and event_realign pulses.

A skew of D + 1 words or more never aligns. status_aligned then stays low and event_realign pulses once for each failed attempt. A single bit error in a marker flit while LOCKED costs a realignment, because every lane must match exactly.

While any of the module's eight synchronized lane_enable bits is 0, the controller is held in SEARCH with status_aligned low and no half-flits leave. Disabling a lane gives no event_realign pulse. Enabling all eight lanes starts a fresh search. A search meets a marker within one marker period and CHECK takes one more, so a module locks within about 256 ns of the start of a search. The data flits between the two markers are not delivered.

Half-flit port
--------------

While LOCKED, the partition drops marker, idle and reserved flits, judged by the type in lane 0's header, and sends each data flit as two half-flits on hf_valid. The first half (hf_second = 0) carries words 0 and 1, the second (hf_second = 1) words 2 and 3, with

  hf_data[64l + 32j + 31 : 64l + 32j] = lane l, word 2h + j

for half h (0 or 1) and j (0 or 1). hf_data[255:0] therefore holds lanes 0 to 3 and hf_data[511:256] lanes 4 to 7. The header is hf_data[31:0] of the first half. hf_lane_error[l] is 1 with the second half when lane l's CRC failed, and all zero with the first half.

hf_valid is never high in two consecutive core cycles, so half-flits leave at least two core cycles apart, also between the second half of one flit and the first half of the next. The halves of one flit leave in order and may be separated by further idle cycles. At full rate a module delivers one half-flit per 2.25 core cycles on average, so the spacing costs no throughput. The top's flit writer relies on it (The flit writer).

The elastic buffer holds eight half-flits. After its write side leaves reset it discards half-flits until a first half, so its entries always start with a first half. A half-flit that finds the buffer full is dropped with the rest of its flit, and event_overflow pulses once for that flit. In normal use at most six entries are taken.

status_aligned is the LOCKED state through a two-flop synchronizer. event_realign and event_overflow are carried from rxclk as toggles and give one core_clk pulse for each event. Two events less than three core cycles apart may merge into one pulse. A reset gives no pulse of its own, because the toggles and their detectors are cleared together with the elastic buffer.

Reorder buffer
--------------

Flit s is stored in bank s[1:0] at row s[7:2], so bank m holds the flits of module m. Each bank is four 64x256 macros, and a row of the bank is one flit of 1,024 bits split by lane and half. The words are stored as received, with the header and CRC bytes.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Macro
     - Column, level
     - Write data
   * - 0
     - west, lower
     - hf_data[255:0] of the first half (lanes 0 to 3, words 0 and 1)
   * - 1
     - west, upper
     - hf_data[255:0] of the second half (lanes 0 to 3, words 2 and 3)
   * - 2
     - east, lower
     - hf_data[511:256] of the first half (lanes 4 to 7, words 0 and 1)
   * - 3
     - east, upper
     - hf_data[511:256] of the second half (lanes 4 to 7, words 2 and 3)

Lane l word w is in macro 2(l/4) + w/2 (integer division), bits 64(l mod 4) + 32(w mod 2) + 31 down to 64(l mod 4) + 32(w mod 2). The release stage takes the 928 sample bits out of the four read words by wiring, following the sample table above.

The flit writer
~~~~~~~~~~~~~~~

Each partition's half-flits enter a flit_writer through an input register. A first half is kept in a register with a first-half-held flag, and a second half merges with it into one 1,024-bit row. The flag is cleared after each merge, by core reset and whenever the module's status_aligned is low, which covers the partition's receive reset. A second half with no first half held is discarded. A first half that arrives while one is held replaces it, and the older one is discarded. Both count in DROPPED.

The writer writes its row in the cycle the flit is checked whenever the row's bitmap bit is clear and the bank is not being read, before the outcome of the check is known. Only the bitmap bit marks a row as holding its flit. When a release read takes the writer's bank in that cycle, or the flit waits for a head setting (below), the writer and its input register hold for one cycle and the row is written then. A half-flit that arrives in a hold cycle cannot be stored and is dropped and counted in DROPPED. This cannot happen in operation, because hf_valid is never high in two consecutive cycles (Half-flit port).

Tracking and release
--------------------

The tracker keeps the head (the next number to release), a bitmap of 256 received bits indexed by s[7:0], a request-pending bit for each of the same 256 entries, one expected number per module, a jump candidate and the head's timer. The head is either synchronized or unsynchronized. It is unsynchronized after core reset, after a confirmed jump and after the head stops (below), and STATUS bit 8 shows which.

A module is enabled in the tracker's view while all eight of its LANE_ENABLE bits are set and its status_aligned is high, taken through one core_clk register. The view decides the disabled-module release, the request mask and the reload of the expected number. An arriving flit is not checked against it. Flits reach the tracker only from a writer, whose first-half flag is cleared while status_aligned is low, so a module that has lost alignment delivers nothing. A flit that arrives after its LANE_ENABLE bits are cleared but before its partition's status_aligned falls (a few rxclk and core_clk cycles) is handled as from an enabled module.

A flit is good when all eight lane CRCs pass. Only a flit whose lane 0 CRC passes has a trusted sequence number, bits 1:0 included. A flit with a trusted number that does not belong to its module (s[1:0] differs from m) is dropped before any check and counted in DROPPED when its other lanes pass, or in CRC_ERRORS otherwise. It is not written, sets no head and moves no expected number. A flit whose lane 0 CRC fails is handled as the module's own, under the lane 0 rules of Retransmit requests.

Distance classes
~~~~~~~~~~~~~~~~

For an arriving flit with a trusted number the tracker takes d = (s - head) mod 4096, using the head as it will be after the current cycle's release.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - d
     - Class
     - Action
   * - 0 to 239
     - window
     - Accepted when the flit is good and its bitmap bit is clear, and the bit is set. A good flit whose bit is already set is dropped as a duplicate.
   * - 240 to 255
     - guard
     - Accepted as in the window. While the newest flit held is 240 or more past the head, the head is released one per cycle with no timer.
   * - 256 to 2047
     - jump
     - Dropped. A good flit becomes the jump candidate or confirms it.
   * - 2048 to 4095
     - behind
     - Dropped.

With the head at 100, for example, numbers 100 to 339 are in the window, 340 to 355 at the guard, 356 to 2147 a jump, and 2148 to 4095 with 0 to 99 behind.

A flit whose lane 0 CRC passes but another lane fails is never accepted. Its own number is requested if it is inside the window or the guard (d from 0 to 255) with its bit clear, and it moves the expected number as a good flit does. A flit whose lane 0 CRC fails has no trusted number. It is never accepted, never sets or moves the head, never moves the expected number and is never a jump candidate. It only causes the requests given under Retransmit requests.

Release
~~~~~~~

At most one block is released per core cycle, always the head, and the head then advances by one. The head is released:

#. As data, when its bitmap bit is set.
#. As an erasure, when its bit is clear and the newest flit held is 240 or more past the head (the guard).
#. As an erasure, when its bit is clear, its turn has begun and its module is disabled in the tracker's view.
#. As an erasure, when its bit is clear and its turn began 225 core cycles (200 ns) ago.

The turn of the head begins in the first cycle in which it is the head and a later flit is held, so an idle link never times out. The timer counts the cycles of the turn and restarts when the head advances. As an example, let the edge E0 leave the head missing with a later flit held. The erasure decision is taken in the 225th cycle after E0, the head advances at the edge that ends that cycle (E225), and dsp_valid with dsp_erasure is seen after E226. A flit of that number written at E224 or earlier is released as data. One that arrives in the decision cycle is behind the advanced head and is dropped.

The guard, timer and disabled-module rules use the distance of the newest flit held as registered in the cycle before, which can only delay these releases by one cycle. A flit accepted at the head is released from the cycle of its check, without waiting for its bitmap bit.

A release decision drives the SRAM read of the head's row in the same cycle. The read data, bank select and 928-bit output register complete in the next cycle. The released row and its bitmap and pending bits are free for number head + 256 from the cycle of the decision.

Head setting, jumps and head stop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While the head is unsynchronized, the first good flit sets the head to s - 3 and is accepted at distance 3, so that flits already in flight on the other modules land in the window. When several writers present good flits in that cycle, the lowest-numbered module's flit sets the head, and the others are held for one cycle and then classed against the new head. Flits with a CRC error are counted and otherwise ignored while the head is unsynchronized.

A good flit in the jump class is dropped and its number kept as the jump candidate. A good jump-class flit in a later cycle whose number is within 16 of the candidate in either direction (modulo 4096, equal numbers included) confirms the jump. Jump-class flits of the same cycle never confirm each other, and the lowest-numbered module's flit becomes the candidate. On a confirmed jump the head becomes unsynchronized, the confirming flit is dropped, the pending bits and the candidate are cleared, flits held under the old head are discarded without release, and JUMPS counts one. The next good flit then sets the head to s - 3 as above and clears the bitmap. A release already decided in the confirming cycle still takes place and leaves as an erasure. A jump-class flit that does not confirm replaces the candidate. Only good flits become or confirm candidates. The candidate is forgotten at core reset, at a confirmed jump and whenever the head is unsynchronized.

When no module is enabled in the tracker's view, and for 32 consecutive core cycles no flit is held, no writer presents a flit and no release takes place or is decided, the head stops and becomes unsynchronized, and the pending bits, expected numbers and candidate are cleared. The 32 cycles cover the time that status_aligned takes to fall after LANE_ENABLE is cleared (two rxclk synchronizer stages, the locked register and two core_clk stages, about 8 core cycles), so a flit that arrives in that time is accepted and released in order before the head stops. The first good flit after a module is enabled sets the head again.

Expected numbers and gaps
~~~~~~~~~~~~~~~~~~~~~~~~~

Each module keeps the number it expects next. The expected number moves only on flits whose lane 0 CRC passes and whose distance d is 0 to 255 (window or guard), including flits with a failed CRC on another lane. Flits in the jump and behind classes never move or load it. Let e = (s - expected) mod 4096.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - e
     - Effect
   * - 0
     - The flit is at the expected number, which advances to s + 4.
   * - 1 to 2047
     - A gap. Every skipped number of the module, from the expected number up to s - 4, is requested, the expected number moves to s + 4, and GAPS counts one.
   * - 2048 to 4095
     - A retransmission. It is handled by the distance classes and moves nothing.

The expected number also follows the head. When the head releases a module's expected number n, as data or as an erasure, the expected number moves to n + 4. A flit of the module checked in the cycle of that release is compared with n + 4, as the distance classes use the head after the release. A loaded expected number therefore lies 0 to 259 past the head after the cycle's release, and never behind it. A module whose numbers are erased while none of its flits arrive (for example when its rxclk stops for up to 1 us with status_aligned high) resumes with a gap from its first number at or after the head, however long it was silent. A first flit at exactly that number counts no gap, because the numbers before it were released and not skipped.

The expected number is unloaded after reset, after every cycle in which the head is unsynchronized and for as long as the module is disabled in the tracker's view. The first flit that would move it then loads it to s + 4 with no requests. A module is reloaded in this way after it is re-enabled or realigned and after every head setting, and a flit that arrives in the cycle of the re-enable causes no gap request. A flit checked under the old head in the cycle before the head becomes unsynchronized leaves the expected number unloaded as well.

Retransmit requests
~~~~~~~~~~~~~~~~~~~

Requests are kept as the request-pending bits, one for each entry of the window and guard (256 bits, 64 per bank). A number is requested by setting its pending bit, and only while its distance d is 0 to 255. A gap sets the bits of all its missing numbers at once.

The causes of requests are:

- A gap, for each skipped number as above.
- A flit with lane 0 good and another lane failed, for its own number when its bit is clear. When it is at or ahead of the module's expected number, the skipped numbers are requested too and the expected number moves past it.
- A flit with lane 0 failed, while the head is synchronized, as given below.

A flit whose lane 0 CRC fails may be a new flit of its module or a retransmission of any number that the module is missing, so the requests cover all of them. With the failure checked in cycle C, the head and the expected number E are taken as in cycle C + 1 after that cycle's release.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Module's expected number
     - Requests of one lane 0 failure
   * - Loaded, E at d from 0 to 255
     - E, set in C + 1. Every missing number of the module from its first number at or after the head up to E - 4, one row per cycle from C + 2, oldest first.
   * - Loaded, E at d from 256 to 259
     - Every missing number of the module at d from 0 to 255, one row per cycle from C + 2, oldest first (64 rows).
   * - Unloaded
     - The oldest missing number of the module at d from 0 to 239, found by a search of at most 60 rows from C + 2, which ends at the first missing row.

The search takes one row of the module's bank per cycle, so the last row of a full search is visited in C + 65. The search starts past a row released in C + 1, and the head moves at most one row of a bank in four cycles, so the search stays ahead of it. A new lane 0 failure of the module restarts its search from the head with its own E. With no expected number, every failure requests the same oldest missing number again until its flit arrives or it is released, so the PHY sees repeated requests for one number.

The requests are sent by a two-stage scan over groups of 16 entries (four rows of all four banks), starting from the head's group. The first stage registers the pending bits of one group, and the second sends the entry of that group nearest the head, one request per core cycle on retx_valid and retx_seq. A group with no pending bit takes two cycles. A gap, a flit's own number, the E of a lane 0 failure and the first row found by a search each restart the scan at the head's group. The first stage registers that group in the cycle after the restart, and the second stage takes it over one cycle later. In between, the second stage still holds the group registered before the restart and can send one more of its entries, but it does not move the first stage on. The pending number nearest the head then leaves next. In the head's group the entries 241 to 255 past the head are left out after a restart, and a later round that reaches the group without a restart sends them first. The later rows of a search do not restart it, because they lie further from the head, and a scan that has passed them picks them up on its next round of the 16 groups. A request leaves on retx_valid at the earliest four core cycles after the check of the flit that raised it.

Without a new restart, a pending request leaves within one round of the scan, which takes two cycles for each group and one more for each request sent. A request pending at a restart leaves on retx_valid at most 4 + 2G + N core cycles after the check that caused the restart. G is the number of groups that the scan passes before reaching the request (16 for an entry 241 to 255 past the head in the head's group), and N the number of requests sent before it. Each restart begins a new round at the head's group, so requests further from the head wait while new causes keep arriving.

A pending bit is cleared when its request is sent, when its flit is accepted, when the number is released, while the head is unsynchronized and while its module is disabled in the tracker's view. No request is sent for a disabled module. A request can leave in the cycle its flit is accepted, which sends one needless request. Its answer is dropped as a duplicate.

Note that after a lane 0 failure at the expected number, the next good flit of the module finds a gap and requests the same number again if its first request has already been sent. The sender answers both, and the second copy is dropped as a duplicate.

Timing of a check
~~~~~~~~~~~~~~~~~

The tracker acts on each merged flit in two cycles. C is the cycle in which the writer presents the flit.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Action
   * - Before C
     - The release of cycle C is decided, from the held bits of the head and the three numbers after it, a flit accepted at the head, and the guard, timer and disabled-module rules.
   * - C
     - The release reads the head's row. Every flit is classed against the head as after that release. Rows with a clear bit in banks not being read are written. With the head unsynchronized, the lowest-numbered good flit sets the head. A flit accepted at the head makes the next cycle's release.
   * - C + 1
     - Accepted flits set their bitmap bits and are forwarded to the release view, held writes are done, expected numbers move, pending bits are set, jump candidates are compared, and the events are raised.
   * - C + 1 and later
     - A lane 0 failure searches one row per cycle. The sender scans the pending bits.

Drops and counts
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Counted in
   * - Second half with any hf_lane_error bit set, from module m
     - CRC_ERRORS_m
   * - Duplicate (window or guard with the bit already set)
     - DROPPED
   * - Good flit in the behind or jump class, including a candidate and a confirming flit
     - DROPPED
   * - Second half with no first half held, or first half replaced
     - DROPPED
   * - Half-flit arriving while its writer holds a row
     - DROPPED
   * - Flit with a CRC error (not accepted)
     - CRC_ERRORS_m only
   * - Confirmed jump
     - JUMPS
   * - Gap
     - GAPS, once per gap
   * - Request sent
     - RETX_REQUESTS
   * - Erasure released
     - ERASURES

DSP output
----------

dsp_valid is high for one core cycle per block, with dsp_erasure and dsp_block in the same cycle. An erasure has dsp_erasure high and dsp_block all zeros. dsp_erasure is low whenever dsp_valid is low, and dsp_block is undefined then. The port has no backpressure, and blocks leave in sequence order with no gap in the numbers while the head is synchronized.

AXI4-Lite slave
---------------

The slave runs on cfg_clk. Addresses are 8-bit byte addresses of 32-bit registers, and addr[1:0] is ignored. bresp and rresp are always OKAY (2'b00). Unmapped reads return 0, and writes to read-only or unmapped addresses are ignored. wstrb is honoured per byte on LANE_ENABLE and COUNTER_CLEAR.

Each direction takes one transaction at a time. AW and W may arrive in either order or together, and the register is written at the cfg_clk edge that completes the later of the two handshakes. bvalid rises in the next cycle and stays high until bready. awready and wready stay low from the acceptance of their channel until the B handshake. A read is sampled at the edge that completes the AR handshake, rvalid rises in the next cycle with the data and stays high until rready, and arready stays low while rvalid is high. The ready signals do not depend on the valid signals, and all of them are low while the slave is in reset.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 14 46

   * - Offset
     - Name
     - Access
     - Reset
     - Content and clearing
   * - 0x00
     - ID
     - RO
     - 0x53474258
     - Constant ("SGBX")
   * - 0x04
     - LANE_ENABLE
     - RW
     - 0xFFFFFFFF
     - Bit 8m+l enables lane l of module m. Set to all ones by cfg_rst_n
   * - 0x08
     - STATUS
     - RO
     - 0
     - Bits 3:0 status_aligned of each module, bits 7:4 module enabled in the tracker's view, bit 8 head synchronized, bits 31:9 zero
   * - 0x0C
     - COUNTER_CLEAR
     - WO
     - 0
     - Writing 1 to bit n clears counter n. Reads return 0
   * - 0x10 + 4m
     - CRC_ERRORS_m
     - RO
     - 0
     - Flits from module m with any lane CRC error. Counter 0 to 3
   * - 0x20 + 4m
     - REALIGN_m
     - RO
     - 0
     - event_realign pulses of module m. Counter 4 to 7
   * - 0x30 + 4m
     - OVERFLOW_m
     - RO
     - 0
     - event_overflow pulses of module m. Counter 8 to 11
   * - 0x40
     - RETX_REQUESTS
     - RO
     - 0
     - Requests sent on retx_valid. Counter 12
   * - 0x44
     - ERASURES
     - RO
     - 0
     - Blocks released as erasures. Counter 13
   * - 0x48
     - DROPPED
     - RO
     - 0
     - Data flits dropped (see Drops and counts). Counter 14
   * - 0x4C
     - JUMPS
     - RO
     - 0
     - Head resynchronizations after a confirmed jump. Counter 15
   * - 0x50
     - GAPS
     - RO
     - 0
     - Sequence gaps detected. Counter 16

Counter n is at offset 0x10 + 4n, and COUNTER_CLEAR bit n clears it. Offsets 0x54 to 0xFC are unmapped.

Counters
~~~~~~~~

The counters are 16 bits, saturate at 0xFFFF and read as zero-extended 32-bit values. They count on core_clk, so no single-cycle event is missed, and they are read over the synchronous core_clk to cfg_clk path. When several events for one counter occur in the same core cycle (DROPPED and GAPS can take one from each module), all of them are counted. Core reset clears every counter. cfg_rst_n clears none.

A COUNTER_CLEAR write at cfg_clk edge E clears the selected counters at the second core_clk edge after E. An event counts at the core_clk edge that ends the cycle after its own, so an event of the cycle that ends with the first core_clk edge after E is lost, because the clear wins, and an event of the next cycle is counted. A request counts at the second core_clk edge after the one that raises its retx_valid, an erasure at the edge that raises its dsp_valid, and the events of a check in cycle C at the edge that ends C + 2. A read sampled at edge E returns the count after the core_clk edge before E.

Simultaneous requests
---------------------

Where two requests can meet on one address or resource, the outcome is fixed as below, except where the order is stated to be free.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - AXI read and write of one register accepted in the same cycle
     - The read returns the value before the write.
   * - AW before W, W before AW, or both together
     - The order is free. The write happens when both are accepted, and B follows one cycle later.
   * - A new AW or W while a write is outstanding
     - Not accepted until the B handshake completes.
   * - COUNTER_CLEAR and an event on one counter in the same core cycle
     - The clear wins and the event is not counted.
   * - Several events on one counter in one core cycle
     - All are counted, up to saturation.
   * - COUNTER_CLEAR together with core reset
     - Both clear, with the same result.
   * - LANE_ENABLE write during cfg reset
     - Not accepted. The register takes its reset value.
   * - Four arrivals and a release in one cycle
     - The release is decided first. Every arrival is classed against the head and bitmap after the release, each writer writes its own bank, and the writer of the bank being read holds its row one cycle. All four bitmap bits are set in the next cycle.
   * - Release read and a write in the same bank
     - The read goes first and the write follows in the next cycle. The next read of that bank is at least four cycles later, so the write is never held twice. The SRAM never sees a read and a write in one cycle.
   * - Arrival of a number in the cycle it is erased
     - The erasure stands, and the arrival is behind and dropped.
   * - Release of a module's expected number in the cycle a flit of that module is checked
     - The flit is compared with the moved expected number. A flit at the module's next number is no gap.
   * - Lane 0 failure of a module while a search of that module runs
     - The search starts again from the head, with the limits of the new failure.
   * - Arrival 255 past the head while the head's row is read
     - The flit is in the guard class and is written one cycle later. The read returns the old flit.
   * - Several flits that could set the head in one cycle
     - The lowest-numbered module's flit sets it. The other flits are held one cycle and classed against the new head.
   * - Several jump-class flits in one cycle
     - They do not confirm each other. The lowest-numbered module's flit becomes the candidate, unless one of them confirms an earlier candidate.
   * - Release decided in the cycle a jump is confirmed
     - The release takes place as an erasure, and the head becomes unsynchronized.
   * - Request sent in the cycle its flit is accepted or its number released
     - The request is sent, and its answer is dropped as a duplicate.
   * - Gap setting a pending bit in the cycle its earlier request is sent
     - The bit stays clear, and the number is requested once.
   * - Guard, timer and disabled-module rules on one head
     - One release per cycle, as an erasure.
   * - Second half arriving while status_aligned is low
     - Dropped and counted in DROPPED.
   * - Flit arriving after LANE_ENABLE disables its module but before status_aligned falls
     - Handled as from an enabled module. Its pending bits are cleared and its expected number is unloaded.
   * - Half-flit arriving while its writer holds a row
     - Dropped and counted in DROPPED. The hf_valid spacing prevents it.
   * - Lane disabled in the middle of a flit
     - The flit is lost. A first half already sent is cleared from the writer by the falling status_aligned.
   * - Elastic buffer write and read of one entry
     - Never happens, because each side works only on entries the other side's synchronized pointer has released. A write to a full buffer is dropped with event_overflow.

Resets
------

Every reset is active low and asserted asynchronously. In each domain it clears, a reset_sync makes both the assertion and the release synchronous. Its input clears the first two flops at once, and the following plain flop samples this change, so one edge may be lost to the synchronizer. The reset_sync output therefore asserts at the second or third edge of its clock, and the logic behind it is cleared at the latest by the fourth edge. After the release the output rises after the fourth edge, or the fifth when the first falls in the synchronizer's aperture, and the logic acts from the next edge. A reset acts only while the clocks of the domains it clears are running. A module whose rxclk is stopped needs phy{m}_rst_n as given in the integration notes (Reset sequencing).

No port accepts a transfer while the logic behind it is in reset. From the edge at which the reset takes effect until the logic leaves reset, dsp_valid, retx_valid and hf_valid are low, the AXI ready signals are low, and the PHY input is ignored. In the three cycles before the reset takes effect, a transfer already under way may still appear.

Each reset alone
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Clears
     - Keeps, and what follows
   * - phy{m}_rst_n
     - Module m's capture, deskew, CRC, framing and packing (on rxclk), the alignment controller (to SEARCH), both sides of its elastic buffer, its event toggles and halfflit_out.
     - The top and the other modules. status_aligned of module m falls, its writer's first-half flag is cleared and the tracker sees the module disabled, so its numbers at the head are erased as their turns begin. After the release the module searches, locks and is reloaded with no requests.
   * - core_rst_n
     - The tracker (head unsynchronized, bitmap, pending bits, expected numbers, candidate, timer), the flit writers, the release stage, all counters, and in every partition both sides of the elastic buffer, the event toggles and halfflit_out.
     - Alignment and status_aligned of every module, LANE_ENABLE and the AXI slave. STATUS bit 8 reads 0 and the counters read 0. After the release the first accepted flit sets the head. A late answer to a request made before the reset can be that flit. The head is then set behind the stream, and the numbers between are erased unless their flits arrive again. If the stream lies 256 or more past the new head, at least two of its flits are dropped as a jump before the head is set again.
   * - cfg_rst_n
     - The AXI slave state and LANE_ENABLE (to all ones).
     - The counters and everything on core_clk and rxclk. Modules whose lanes were disabled start a search. A transaction under way is abandoned, so the AXI master must be reset with the slave.

The write side of each elastic buffer is reset by rx_rst_n AND core_rst_n through a reset_sync on rxclk, and the read side by the same AND through a reset_sync on core_clk. The buffer is therefore cleared on both sides when either domain is reset, and each side stays in reset until both are released, in either order.

Minimum lengths
~~~~~~~~~~~~~~~

A reset must stay asserted until every domain it clears has taken it and every synchronizer that carries state from a cleared domain into another has settled to the cleared value. The first part takes four cycles of the domain's clock. The second takes the flight bound of the crossing (0.8 ns), one edge of the receiving clock that may be lost in the aperture, and the two synchronizer flops, so three cycles of the receiving clock. No credit is taken for the release delay of reset_sync.

.. list-table::
   :header-rows: 1
   :widths: 14 46 25 15

   * - Reset
     - Longest path to a settled state
     - Derivation
     - Minimum
   * - phy{m}_rst_n
     - Write pointer and event toggles cleared on rxclk, settled in the core_clk synchronizers
     - 4 x 1.000 + 0.8 + 3 x 0.889 = 7.47 ns
     - 8 ns
   * - core_rst_n
     - Same path, through the elastic buffers' write sides (the read pointer into rxclk takes 4 x 0.889 + 0.8 + 3 x 1.000 = 7.36 ns)
     - 4 x 1.000 + 0.8 + 3 x 0.889 = 7.47 ns
     - 8 ns
   * - cfg_rst_n
     - LANE_ENABLE set to all ones on cfg_clk, settled in the partitions' rxclk synchronizers
     - 4 x 1.778 + 0.8 + 3 x 1.000 = 10.91 ns
     - 12 ns

The tracker's copy of the lane enables crosses the synchronous cfg_clk to core_clk path and settles one core cycle after the register, well inside 12 ns. The minimum lengths hold alone and with the resets together, from any state.

Throughput and latency
----------------------

With every link at its full rate and only data flits in the non-marker slots, the block delivers 861 blocks per 1,000 core cycles, and the statement of work needs at least 814. The derivation is in the specification (Traffic and rates). The release never stalls, so no erasure occurs after start-up in that workload, also with the four rxclks in phase.

Latency is counted from the rxclk edge at the pins that presents a flit's last lane word to the core_clk edge at the pins after which dsp_valid of its block is high, in core cycles, with no loss or contention. The bound is 18 core cycles. The stage budget gives a worst case in the layout of about 15 core cycles, or 16 when a release holds the flit's write. In RTL simulation, with no clock insertion or flight time, bench run latency measured at most 12 core cycles over more than 40 flits. Of these, 3 core cycles run from the top's input register to dsp_valid. The stage budget is in the specification (Pipeline and latency).
