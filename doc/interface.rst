=====================
Othrys-VBC interfaces
=====================

This chapter specifies what is seen at the ports and registers of the hub ``vbc_hub`` and of its partition ``ring_conc``. Every figure that a testbench needs is given here once. Words are 32 bits, transmitted and compared most significant bit first. Times are given in cycles of the named clock.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ns)
     - Rising edges
   * - clk_core
     - port ``clk_core`` (``clk_scan`` in shift mode)
     - 8.333 (releases 1.0 to 2.0), 7.5 (releases 2.1 and later)
     - every root edge
   * - clk_half
     - clock gate in ``clock_gen``
     - 16.667 (releases 1.0 to 2.0), 15.0 (releases 2.1 and later)
     - root edges 1, 3, 5, ... after reset release
   * - clk_ring
     - clock gate in ``clock_gen``
     - 33.333 (releases 1.0 to 2.0), 30.0 (releases 2.1 and later)
     - root edges 1, 5, 9, ... after reset release
   * - clk_scan
     - port ``clk_scan``
     - 40
     - shift mode only

The divided clocks are pulses of the root clock. A two-bit enable counter on the root clock counts 0, 1, 2, 3 and is held at 0 in reset. The clk_half gate is enabled while bit 0 of the count is 0 and the clk_ring gate while the count is 0, so clk_half and clk_ring rise on the same root edges as clk_core, in the same simulation time step. While the hub is in reset every clock pulses at every root edge. The first root edge after reset release is a rising edge of all three clocks.

A ring cycle is the time between two rising edges of clk_ring. Ring cycle N is the cycle in which the ring time (register ``TIME``) reads N, and it starts at the clk_core edge E(N) at which ``TIME`` becomes N. A ring input is sampled only at clk_ring rising edges, so a level that does not span an edge is never seen. A signal that one clk_core cycle launches on a clk_ring edge is first seen by clk_ring at the following clk_ring edge, four clk_core cycles later.

Top-level ports
===============

Every input is registered at the boundary before it is used, and every output comes from a register. No combinational path runs from an input to an output.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - north
     - core clock, 120 MHz (releases 1.0 to 2.0) or 133 MHz (7.5 ns, releases 2.1 and later)
   * - ``clk_scan``
     - in
     - 1
     -
     - north
     - scan shift clock, 25 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - hub reset, active low
   * - ``ring<n>_<d>_rx_data``
     - in
     - 32
     - clk_ring
     - west
     - ring word from the PHY of ring n (0 to 3), direction d (``cw``, ``ccw``)
   * - ``ring<n>_<d>_rx_valid``
     - in
     - 1
     - clk_ring
     - west
     - the word is valid
   * - ``ring<n>_<d>_rx_frame``
     - in
     - 1
     - clk_ring
     - west
     - the word holds the first bit of a frame's sync word
   * - ``ring<n>_<d>_tx_data``
     - out
     - 32
     - clk_ring
     - west
     - ring word to the PHY
   * - ``ring<n>_<d>_tx_valid``
     - out
     - 1
     - clk_ring
     - west
     - the word is valid
   * - ``ring<n>_<d>_tx_frame``
     - out
     - 1
     - clk_ring
     - west
     - the word is a frame's sync word
   * - ``vc_rec_data``
     - out
     - 64
     - clk_half
     - east
     - record beat
   * - ``vc_rec_valid``, ``vc_rec_last``
     - out
     - 1
     - clk_half
     - east
     - beat valid; last beat of a record
   * - ``vc_rec_ready``
     - in
     - 1
     - clk_half
     - east
     - the valve controller takes the beat
   * - ``vc_cmd_data``
     - in
     - 64
     - clk_half
     - east
     - firing command
   * - ``vc_cmd_valid``
     - in
     - 1
     - clk_half
     - east
     - command valid
   * - ``vc_cmd_ready``
     - out
     - 1
     - clk_half
     - east
     - the hub takes commands (low only in hub reset)
   * - ``vc_cmd_space``
     - out
     - 4
     - clk_half
     - east
     - bit n: ring n's top command queue has room for two more commands. It is low in hub reset and, for a ring in soft reset, from the clk_half edge after the setting write until the second clk_half edge after the reset's end.
   * - ``axi_*``
     - both
     -
     - clk_half
     - north
     - AXI4-Lite slave, 12-bit address, 32-bit data (below)
   * - ``ring_phase``
     - out
     - 1
     - clk_ring
     - west
     - toggles at every clk_ring rising edge, 0 after reset
   * - ``vc_phase``
     - out
     - 1
     - clk_half
     - east
     - toggles at every clk_half rising edge, 0 after reset
   * - ``axi_phase``
     - out
     - 1
     - clk_half
     - north
     - toggles at every clk_half rising edge, 0 after reset
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     - static, clk_scan
     - south
     - scan test mode; shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     - clk_scan
     - south
     - chains 0 to 15 in the partitions (four each, ring n owns 4n to 4n+3), 16 to 19 in the top

The AXI4-Lite ports are ``axi_awaddr[11:0]``, ``axi_awvalid``, ``axi_awready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_wvalid``, ``axi_wready``, ``axi_bresp[1:0]``, ``axi_bvalid``, ``axi_bready``, ``axi_araddr[11:0]``, ``axi_arvalid``, ``axi_arready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``, ``axi_rvalid`` and ``axi_rready``. The protection signals are not implemented.

Phase outputs
-------------

Each phase output is a register of its own divided clock and toggles at every rising edge of that clock, starting from 0 at the first edge after reset release. The outside logic must register a phase output at the clk_core edge that follows the divided clock's edge, and no later. The constraints bound each phase output against clk_core as well as against its own clock, so that this capture edge is the same at every corner (see the constraints chapter).

Ring frames
===========

Every ring carries frames of 280 words, one word a ring cycle, in both directions. The hub is the timing master: its transmit ports present word j of a frame in ring cycle 280m + j, for m = 1, 2, 3 and so on, so the first frame after reset starts at ring time 280.

.. list-table::
   :header-rows: 1

   * - Words
     - Content
   * - 0
     - sync word ``0x1ACFFC1D``
   * - 1 to 16
     - eight command slots, two words each
   * - 17 to 272
     - 128 submodule slots, slot k in words 17 + 2k and 18 + 2k
   * - 273 to 279
     - fill, zero

The transmit port drives ``tx_valid`` high for all 280 words and ``tx_frame`` high with word 0. Both directions of a partition send the same frame in the same ring cycles. In reset ``tx_valid`` and ``tx_frame`` are low and ``tx_data`` is zero. Before its first frame after a reset a partition's transmit ports are idle, as in reset, and from that frame on they never stop.

Slots
-----

Each slot is two words, A then B. The CRC is CRC-16 with polynomial 0x1021, initial value 0xFFFF, no reflection and no final inversion, computed over the 48 bits of word A followed by bits 31:16 of word B, most significant bit first.

.. list-table::
   :header-rows: 1

   * - Slot
     - Word A
     - Word B
   * - command (hub to submodule)
     - command[31:0]
     - submodule[6:0] in 31:25, zero in 24:16, CRC in 15:0
   * - unused command slot
     - zero
     - zero
   * - submodule slot as sent by the hub
     - zero
     - zero
   * - submodule slot as returned
     - voltage[15:0] in 31:16, status[3:0] in 15:12, age[11:0] in 11:0
     - submodule[6:0] in 31:25, zero in 24:16, CRC in 15:0

A returned slot k is good when its CRC matches and its submodule field equals k. The voltage is unsigned. The age is the number of ring cycles from the submodule's sampling instant to the ring cycle in which the slot's last bit reaches the hub.

Word alignment
--------------

The receive port of each direction takes only words with ``rx_valid`` high. A word with ``rx_frame`` high is word w0 of a frame. With w1 the next valid word, the sync word lies at bit offset o of the 64-bit window {w0, w1}, so that {w0, w1}[63 - o -: 32] equals ``0x1ACFFC1D``. The lowest matching offset from 0 to 31 is taken. Every later aligned word j of the frame is {wj, wj+1}[63 - o -: 32], so each aligned word is complete only when the raw word after it has arrived. The raw word that holds a slot's last bit is called the slot's last ring word. Its arrival time is the ring time of the cycle in which the PHY presents it on ``rx_data``, so the clk_ring edge that samples it ends that cycle.

A frame marker whose window holds no sync word is a lost frame: it is counted, and words are ignored until the next frame marker. A frame marker that arrives while a frame is being received ends that frame, and the new frame is aligned afresh. Words after the 273rd aligned word of a frame are ignored. A frame whose marker is lost is not received.

Ring break
----------

Submodule k fills its slot in both directions, and the hub keeps one of the two copies. In a healthy ring every slot arrives on both directions. At a break between submodules i and i+1 the submodule on the far side of the break regenerates the frame, so the clockwise port returns good slots only for submodules i+1 to 127 and the counterclockwise port only for 0 to i.

The break location B of a frame is the lowest k whose clockwise slot is good in that frame, or 128 when none is. It is updated when a clockwise frame's last slot has been received. The slot of submodule k is taken from the clockwise port when k >= B and from the counterclockwise port otherwise. The new B applies to every slot received after the update, those of a counterclockwise frame in flight included. The copy from the other direction is discarded. A taken slot that is not good is counted as a CRC error of its direction and writes nothing. After reset B is 0.

Sample history
--------------

Each taken good slot becomes one history sample, written within five ring cycles of the slot's last ring word's arrival:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - status from the slot
   * - 27:16
     - sample time: (arrival time of the slot's last ring word - age) modulo 4096, in ring cycles
   * - 15:0
     - voltage from the slot

Each submodule keeps its last eight samples. Its sample count (0 to 8) is cleared by reset and by staleness. A history write and a frame start in the same clk_core cycle count as a write after the frame start, so the write clears the submodule's staleness. A submodule is stale when three frame starts of the transmit ports pass with no history write for it. Its count is then cleared, so that it reads as missing until two new samples have arrived. The frame start of frame m falls in ring cycle 280m - 1. A strobe in ring cycle 280m or later sees the clear that it makes, and a sample counts before it when its slot's last ring word arrives in ring cycle 280m - 5 or earlier, and after it otherwise.

Interpolation
-------------

On each common-instant strobe with time t0 (ring time modulo 4096), every submodule is interpolated from its two newest samples as they stood at the strobe: only samples written before the strobe's clk_core cycle count. With newest sample (v2, s2, status2) and previous sample (v1, s1):

.. list-table::
   :header-rows: 1

   * - Step
     - Computation
   * - sample spacing
     - ds = (s2 - s1) mod 4096
   * - distance to the instant
     - d0 = (t0 - s2) mod 4096
   * - fraction, Q12
     - q = 0 when ds = 0, else min(floor(d0 * 4096 / ds), 65535)
   * - correction
     - delta = floor(((v2 - v1) * q + 2048) / 4096), signed
   * - result
     - v = v2 + delta, clamped to 0 to 65535

The result is present when the count was at least 2. It is saturated when ds is not 0 and floor(d0 * 4096 / ds) exceeded 65535, or when v was clamped.

Result word
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:23
     - submodule number 0 to 511 (128 x ring + slot)
   * - 22
     - zero
   * - 21
     - saturated
   * - 20
     - present
   * - 19:16
     - status of the newest sample
   * - 15:0
     - voltage at the common instant

A missing submodule's word holds only its number. The order in which a partition delivers its results is free.

Records
=======

Each strobe opens a record of all 512 submodules in one of two record buffers. The record is closed when all 512 result words have been written, or 300 clk_core cycles after the strobe, whichever is first. Submodules that have no result then (those of a partition in reset) read as missing. Every present submodule of a partition out of reset has its result in the record, whatever the slot traffic. This includes history-bank contention, in which both directions of a ring deliver slots for one history bank in the same ring cycles. A strobe finds a buffer only when ``vc_port`` has released it. Otherwise the record is dropped and counted.

The valve-controller port sends each closed record, oldest first, as 259 beats of 64 bits on clk_half with valid/ready:

.. list-table::
   :header-rows: 1

   * - Beat
     - bits 63:32
     - bits 31:0
   * - 0 to 255 (beat b)
     - result word of submodule 2b + 1
     - result word of submodule 2b
   * - 256
     - dropped records (16 bits, saturating) in 63:48, present count in 41:32
     - sum of present voltages
   * - 257
     - highest voltage's submodule in 56:48, highest voltage in 47:32
     - lowest voltage's submodule in 24:16, lowest voltage in 15:0
   * - 258
     - zero
     - record sequence number in 31:16, fill cycles in 15:0

``vc_rec_last`` is high on beat 258. Unlisted bits are zero. The statistics cover present submodules only. Among equal voltages the lowest submodule number is given. With no submodule present the lowest voltage reads 0xFFFF, the highest 0, and both submodule fields 511. The dropped count is that at the moment the record closed. The sequence number counts records, dropped ones included, from 0 after reset. The fill cycles are the clk_core cycles from the strobe's cycle to the cycle of the record's last result write, or 300 when the record closed at the window's end.

The beat's data and ``vc_rec_last`` are held while ``vc_rec_valid`` is high and ``vc_rec_ready`` low. The buffer is released after beat 258 is taken.

Commands
========

.. list-table::
   :header-rows: 1

   * - ``vc_cmd_data`` bits
     - Field
   * - 63:62
     - ring
   * - 61:55
     - submodule slot
   * - 54:32
     - ignored
   * - 31:0
     - command word

``vc_cmd_ready`` is high whenever the hub is out of reset, so one ring never blocks another. Each ring holds up to 18 commands: eight in its top queue and ten in its partition (eight for the frames and two at its command port). ``vc_cmd_space[n]`` is high when ring n's top queue can take two more commands, counting those accepted in the same cycle. A command for a ring whose top queue is full, or whose partition is in reset, is dropped and counted in that ring's ``RING_CMD`` register. Commands queued for a partition when its reset is asserted are discarded and counted too. Commands that a frame cut by the reset had already taken from the queue are neither sent in full nor counted.

Each downstream frame carries up to eight commands, the oldest first, in both directions in the same slots. A command is taken from the partition's queue at the start of the frame that carries it. A command taken 6 or more clk_core cycles before E(280m) goes out in frame m when fewer than eight older commands of its ring are still waiting, and one taken later waits for a later frame.

Hop latency
===========

For each direction, the hop latency is the number of clk_core cycles from the clk_ring edge at which the transmit port presents a sync word to the clk_ring edge at which the receive port samples the raw word holding that sync word's last bit. Each sync word sent is measured against the first sync word received after it. One received after that, before the next is sent, leaves the value as it is. 0xFFFF is read when no sync word returns within 65535 cycles. A round trip of 1120 clk_core cycles (one frame) or more reads modulo 1120.

Registers
=========

The AXI4-Lite register file decodes bits 11:2 of the address. Each byte strobe writes its own byte of a writable register. A write with no strobes changes nothing and arms no one-shot. Reads of an unmapped address return zero with SLVERR, and writes to it are ignored with SLVERR. Writes to read-only registers are ignored with OKAY. Bits outside the listed fields read 0. Counters saturate and are cleared only by reset: the ring counters by the hub reset and by that ring's soft reset, the others by the hub reset. A counter or status field shows an event in every read whose address is taken 40 clk_core cycles or more after it. The table gives each register's event.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
     - Event shown
   * - 0x000
     - ID
     - RO
     - 0x56424801
     - identifier
     -
   * - 0x004
     - CTRL
     - RW
     - 0
     - 3:0 soft reset of ring 3 to 0 (1 holds the partition in reset); 8 periodic strobe enable
     -
   * - 0x008
     - STROBE_PERIOD
     - RW
     - 280
     - 15:0 ring cycles between periodic strobes; values below 80 act as 80 and read back as written
     -
   * - 0x00C
     - STROBE_AT
     - RW
     - 0
     - 31:0 ring time of a one-shot strobe, armed by each write
     -
   * - 0x010
     - TIME
     - RO
     - 0
     - 31:0 ring time
     -
   * - 0x014
     - STATUS
     - RO
     - 0
     - 0 one-shot strobe armed; 1 record buffer 0 full; 2 record buffer 1 full. A buffer is full from the strobe that opens a record in it until ``vc_port`` releases it.
     - the strobe or the release
   * - 0x018
     - REC_DROPS
     - RO
     - 0
     - 15:0 records dropped; 31:16 strobes suppressed
     - the strobe
   * - 0x020 + 16n
     - RING_CRC
     - RO
     - 0
     - 15:0 clockwise CRC errors; 31:16 counterclockwise CRC errors
     - the clk_ring edge that samples the word completing the slot
   * - 0x024 + 16n
     - RING_HOP
     - RO
     - 0xFFFFFFFF
     - 15:0 clockwise hop latency; 31:16 counterclockwise hop latency
     - the clk_ring edge that samples the word completing the sync word
   * - 0x028 + 16n
     - RING_BREAK
     - RO
     - 0
     - 7:0 break location B; 23:16 clockwise lost frames; 31:24 counterclockwise lost frames
     - the clk_ring edge that samples the word completing the frame's last clockwise slot (B) or the marker window (lost frames)
   * - 0x02C + 16n
     - RING_CMD
     - RO
     - 0
     - 15:0 commands dropped; 31:16 commands sent
     - the take at ``vc_cmd_*`` (dropped); the frame's first clk_ring edge (sent)

Strobes
-------

The timebase counts ring time from 0 at reset release. A strobe is a one-cycle pulse in the first clk_core cycle of ring cycle t0. A periodic strobe fires when CTRL bit 8 is set, every STROBE_PERIOD ring cycles. The ring cycle after the one in which the write of the bit takes effect counts as 0, and the first strobe comes STROBE_PERIOD ring cycles after it. Only a write that sets bit 8 from 0 restarts the count. A new STROBE_PERIOD applies at once. The next strobe then comes that many ring cycles after the last periodic strobe, or in the next ring cycle when that point has passed. A one-shot strobe fires in the ring cycle whose time equals STROBE_AT, once for each write. A STROBE_AT at or before the ring cycle in which the write takes effect fires only when the 32-bit ring time next reaches it. A one-shot and a periodic strobe in the same ring cycle make one strobe, and neither is counted as suppressed. A strobe within 76 ring cycles of the previous strobe that fired is suppressed and counted, so records never overlap, and a suppressed one-shot is disarmed. The minimum strobe spacing is therefore 304 clk_core cycles. Under any slot traffic a partition's last result leaves it well before the next strobe, and the top takes results as fast as the partitions deliver them, so every strobe finds the partitions idle. The partition relies on both, because it restarts a running lane without clearing the results already on their way. The specification states this condition of use and the fuller restart that a top with slower result intake or closer strobes would need. Release 1.1 required strobes at least 89 ring cycles apart under history-bank contention, because there a strobe could find a lane still running, and the restart counted results twice in the trailer and slowed the partition until its reset (design review row 17).

Access order
============

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - AXI write and read of one register
     - a read whose address is taken at the clk_half edge that completes a write's address and data returns the value before the write, and a read taken at a later edge returns the new value
   * - AXI address and data phases
     - taken in either order; the write is done when both have arrived, and one write is open at a time
   * - AXI read and write channels
     - independent; one read is open at a time
   * - a slot write and a lane read on one history bank
     - the write takes the bank in a cycle in which no lane requests it, and a write that has waited three cycles takes it in any case, delaying that cycle's read. With one lane every write finds its bank free within three cycles, so the lane's reads never wait.
   * - two partitions' results for one record SRAM
     - one write a cycle for each SRAM, round robin over the partitions; the others wait
   * - a partition's soft reset and a command queued for it
     - the command is discarded and counted as dropped
   * - a strobe while a record is being read out
     - the new record goes to the other buffer if released, else it is dropped and counted
   * - a strobe within 76 ring cycles of the previous strobe that fired
     - suppressed and counted
   * - a command for a ring with a full top queue
     - dropped and counted; commands for other rings are taken
   * - ``STROBE_AT`` written while a one-shot is armed
     - the new time replaces the old one

Resets
======

.. list-table::
   :header-rows: 1

   * - Reset
     - Scope
     - Minimum length
     - Effect
   * - ``rst_n`` low
     - the whole hub
     - 4 clk_core cycles
     - asserted asynchronously; released through a two-stage synchronizer on the root clock. The first root edge at which the top's logic runs (root edge 1 of the clock table) is the third after ``rst_n`` rises. The partitions leave reset at edge 5, the second clk_ring edge, and their receive ports first sample there. Every port is idle and takes nothing in reset.
   * - CTRL bit n
     - partition n and its top command queue
     - while the bit is set, stretched by the top
     - the partition's history, queues, counters and break location are cleared; its transmit ports stop, its receive ports and command port take nothing, and its results are missing from records. The other partitions, the records and the AXI and valve-controller ports go on.

In the top a soft reset lasts while its CTRL bit is set and is stretched for exactly 7 clk_core cycles more, counted from the clk_half edge E at which the write that clears the bit takes effect (the edge that raises its write response). A command for the ring taken within those cycles is dropped, and one taken later is queued. Each write that sets a CTRL soft reset bit from 0 starts a soft reset of that ring and clears its counters, also while the stretch of an earlier one runs. The partition itself leaves reset at the first clk_ring edge after edge E + 8, and its receive ports sample from that edge on. It then sends from the first frame whose word 0 comes at least one clk_ring cycle after the partition left reset. Its submodules read as missing until each has two new samples.
